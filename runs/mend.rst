RTL mend and rebuild
====================

Four faults were found in the RTL of release 1.0 (commit eeeedef) against the
interface specification and the plan. The RTL was mended, the testbench got
one check for each fault, and the block was laid out again from the mended
RTL in an empty build folder. No database of release 1.0 was kept, so the
rebuild replaced an ECO of it.

Faults and their tests
----------------------

Each check sits inside an existing run, since sign-off allows twelve. Every
line below is the first ``BENCH FAIL`` of the run with the testbench of commit
60e792b and the RTL of commit 844869a (a scratch worktree with rtl/ taken from
844869a, ``make sim``). The same testbench passes all twelve runs on the
mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - Fault
     - Run
     - Failure on the RTL of 844869a
     - Mend
   * - A begin of a thread that waits in backoff for the other thread's
       single-thread request holds the completion port, and the store port
       behind it, for good
     - retry
     - ``thread 0 did not abort with cause yield by cycle 3687 (state
       backoff)``. Before the bench modelled the mend, the check read
       ``thread 1's next transaction did not commit in 2000 cycles, 3 events
       and 1 stores not taken``
     - The begin is refused with an abort of cause yield, with no restore
       (tcu_abort_ctl)
   * - A snoop misses a store of the next transaction held behind its begin
       while the thread is in verify or flush
     - snoop
     - ``thread 0 did not abort with cause snoop by cycle 502 (state verify)``
     - Held stores are matched in every state that can abort (tcu,
       tcu_abort_ctl)
   * - A clk reset while the APB acknowledge crosses ends the transfer inside
       the reset with a cleared response
     - reset_clk
     - ``APB transfer to 000 (write 0) ended in a clk reset with data 00000000
       and pslverr 0, not 00000021 and 0 from before the reset``
     - The acknowledge and response are held through the reset until the
       request falls; the request synchronizer has no clk reset (tcu_regs)
   * - The drain keeps one beat a cycle only while each credit returns
       within four cycles
     - commit
     - ``32 drain beats took 35 cycles with credits 5 cycles late, 38 cycles
       with credits 6 cycles late, expected 32``
     - A landed credit counts at once, and reads run one beat ahead into a
       hold register (tcu_drain)

The reset check sweeps ``rst_n`` over every clk cycle of a transfer, from its
setup edge to a ``pclk`` cycle after its end, for a read of CTRL, a read of an
unmapped address and a write of CTRL, and the APB monitor now judges every
``apb_pready`` inside a clk reset. A write of CTRL done before the reset ends
in the reset on both RTLs, which the Resets section allows.

The first mend of the first fault (commit e3358d6) let the waiting thread
retry at once without its request when its begin reached the head of the port.
That ended the hang, but the waiting thread then ran beside the thread that
had asked for single-thread mode, and the retry run's order check failed
(``thread 0 retried above the threshold while thread 1 holds its request``).
Commit d3c2791 replaced it with the refusal, under which thread 1 commits,
lowers its request, and then thread 0 retries.

``signoff run signoff/tcu.toml -j 3 --only lock,design,bench,coverage,mutants``
on commit 60e792b (run fn-2): lock, design, bench, coverage (786 of 786 lines,
374 of 374 branches) and mutants pass. Mutants catch 29 of 30 and 19 of 20 in
control logic. Two survive, and no test was added for them. From reading the
RTL (no simulation shows it), survivor 20, ``!(|remaining)`` stuck at 1 in
``u_drain.walk_done``, differs only when ``l2_commit_ack`` arrives before the
first list beat, which the interface does not allow an L2 to do. Survivor 98,
``!enable_q`` stuck at 0 in ``u_apb_bridge.state``, is on the line of
signoff-9's survivor 98 and delays ``apb_pready`` of a back-to-back transfer,
for which the interface gives a lower bound only (runs/signoff.rst).

Synthesis and floorplan
-----------------------

The mended RTL synthesizes to 40,990 cells and 7,437.9 um2 (synth-5), against
39,630 before; the hold register of the drain adds 337 flops. At 52%
utilization the floorplan script would have drawn a 142.56 um bounding box
(20,323 um2), beyond the die area limit of 19,713 um2, so the floorplan now
keeps the RTL freeze's 140.40 um outline and takes 53.1% utilization of the
core L at floorplan (commit 6a079ff), 53.7% with the tap cells. The floorplan
check of CI counted the tap cells and failed on 4262049 (53.7% against 52 +/-
1.5); it now counts cells and macros as the floorplan sizes the L, with the
same bound (commit 5668967).

Layout of the mended RTL
------------------------

The flow ran in this machine's build folder, at ten threads to global route
(``make grt``) and at twelve after it (``make eco-route handoff-views``).
Every stage ran again, since the content of its inputs had changed.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Setup WNS (ps)
     - Result
   * - place-11
     - +93.1
     - 46,987 instances, 8,521.9 um2, 60.1% of the core L (58.4% on place-8)
   * - cts-15
     - +17.2
     - 6,072 hold buffers; insertion 421.6 ps, register skew 119.9 ps, the
       nine macros 64.9 to 71.6 ps ahead of the register mean
   * - grt-20
     - -1.8
     - no overflow, hold -14.7 ps, 73 pins over the slew limit
   * - route-14
     - +15.6
     - 3 violations after 30 iterations (35 min), hold -15.5 ps; the mending
       stage found no place beside a supply via stack to close
   * - eco-15
     - +15.6
     - 149 threshold voltage swaps, hold +0.4 ps
   * - eco-route-18
     - +13.6
     - 4 slew buffers, 132 nets routed again (89 held nets released), hold
       +5.1 ps, no slew or capacitance miss, 1 violation left

Route-14's three violations were M4 spacings of 43 nm to the notch's
obstruction, at the M4 landings of V3 vias on the last free M3 track before
the notch's west edge (x 70.137 um), on ``lsu_st_addr[12]`` and ``net7667``.
Closing that track and routing the whole database again in the mending stage
stopped with DRT-1231 on ``tag_written[391]/SE``, far from the edge. The
routed ECO now routes the nets of the detailed route's last violations again
against the held wires, and closes that M3 track while it routes (no held
wire uses it along the notch's height). Its first round stopped twice more
with DRT-1231 on the same pin, since the held wires leave it no access point;
make now starts the stage again with the nets of such pins among the changed
ones. Two trials of the stage were stopped: one whose box from a slew buffer
to its wire lay on M1 to M4 only and ended with DRT-0218 on ``net14811``,
and one without the closed track, whose first round put both nets on that
track again at other places along the edge.

Eco-route-18 ran three rounds (6, 5 and 1 violations). Its last violation is
an M4 spacing of ``lsu_st_addr[1]`` to the notch's obstruction at the notch's
inner corner. Sign-off's router check found two more there that the router's
own count did not include (signoff-13, below).

Sign-off
--------

Run signoff-13 is ``signoff run signoff/tcu.toml -j 12 --record`` on
eco-route-18, with the views and pending rows of commit c89bc05 (13 minutes)::

    FAIL  lvs          6 of 7 items passed, 185 s
            fail shorts: 1 shorts: _17850_ to net11773
    OPEN  routing      4 of 8 items passed, 369 s
            fail rules/Corner_Spacing/M4: 1 ... _06561_ and net11826 at 62.395 69.540 um
            fail rules/Metal_Spacing/M4: 1 ... lsu_st_addr[1] and obstruction ...
            fail rules/Short/M3: 1 ... _17850_ and net11773 at 61.137 70.389 um
    SIGNOFF FAIL tcu (not signed off): 27 passed; failed: lvs; open: routing;
    not applicable: frozen, antenna, levels, faults, record

The router's own count after the routed ECO's third round was 1, the spacing
of ``lsu_st_addr[1]``; the corner spacing and the short were not in its
report. Both involve a net that the round routed again beside a held wire.
Why the router did not count them was not found in this run. The rows of
routing and LVS now stand in signoff/pending, and run signoff-14 (the same
command without ``--record``, on the same database, with those rows) printed::

    SIGNOFF OPEN tcu (not signed off): 28 passed; open: routing, lvs;
    not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (signoff-12)
     - Mended RTL (signoff-13)
   * - Setup at SS, TT, FF, mode ``func`` (ps)
     - +11.7, +230.3, +306.6
     - +25.5, +194.6, +272.6
   * - Hold at SS, TT, FF (ps)
     - +18.5, +11.5, +3.9
     - +18.9, +11.7, +5.5
   * - Port skew of ``clk`` at SS (ps)
     - 53.0
     - 22.4
   * - Synthesized and placed cells
     - 39,630 and 48,692
     - 40,990 and 51,343
   * - Cell area, wire length
     - 7,144.2 um2, 527,235 um
     - 7,472.5 um2, 559,219 um
   * - Router markers, LVS shorts
     - 0, 0
     - 3, 1
   * - IR drop, power at TT
     - 1.91%, 69.3 mW
     - 1.91%, 69.5 mW

``make checks`` on the same build: the reset simulation (RTL, synthesized and
routed ECO netlists), the scan shift simulation (9 chains, 7,129 flops), the
Vt mix (8.8% SLVT) and the RC correlation pass; the stage margins (CTS loses
75.9 ps) and the clock check (insertion 421.6 ps, skew 119.9 ps) fail.
``make check-handoff`` passes all six timing models within 15 ps.
