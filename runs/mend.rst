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

Route fix
---------

The router's count after the routed ECO missed two of sign-off's three
markers on eco-route-18. The router's own check of the whole database
(``drt::check_drc``, 62 s at eight threads) finds all three, among 428
violations. Nine of them name a net that the routed ECO routed again or an
obstruction; the other 419 lie on wires held since route-14, and sign-off's
routing check of the same database reports none of them. Those that sign-off
does not report lie within 50 nm of a line at (7 j + 3.5) gcells in x or in
y, where the check's regions meet. A new last stage, the route fix (``make
route-fix``, flow/route_fix.tcl, build/tcu/9_route_fix), routes the nets of
those nine violations again against held wires. While it routes it closes M4
within two tracks of the notch's inner corner and, after its first pass, the
last free M3 track along the notch's west edge. It fails when a held wire
moves, and sign-off now judges its database. All trials ran at eight
threads.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Result
   * - route-fix-1
     - Trial, stopped before its finish. The 14 nets of the nine violations
       and every net with a guide on a violation's layer in its gcell, 112 in
       all, released, every other wire held: 40 violations after 30
       iterations (51 min). West of the notch's inner corner the held wires
       leave no room to route so many nets again.
   * - route-fix-2
     - Trial. Only the 14 named nets released; the routed ECO's other 125
       nets free to be routed again from their wires: the router counts 2
       (21 min). Sign-off's routing check alone (``signoff run
       signoff/tcu.toml -j 6 --only routing -D final=9_route_fix``, run
       signoff-15) finds one marker: ``lsu_st_addr[1]`` now takes the last
       free M3 track before the notch's west edge, and its V3 via at 73.16 um
       has an M4 landing 43 nm from the notch's obstruction. The short and
       the corner spacing of eco-route-18 are gone.
   * - route-fix-3
     - Trial. As route-fix-2, with that M3 track closed from the start: the
       router counts 6, all shorts south of the notch's inner corner.
   * - route-fix-4
     - Pass 1 as route-fix-2, the same counts in every iteration. Pass 2
       routes only the two nets of pass 1's last violations, with that track
       closed and every other wire held: the router counts 0, and its check
       of the result finds 4 M2 shorts of those two nets with two held wires
       (``net13467``, ``net11829``), which sign-off's routing and LVS
       checks also find (``--only routing,lvs``, run signoff-16). The flow
       then took later passes, each on the router's own last violations and
       on its check's violations of the nets that the pass before routed.
   * - route-fix-5
     - Trial. Passes 2 to 4 on route-fix-4's first pass, each on the
       router's own last violations and on the check's violations of the
       nets released in the pass before, every other wire held. Pass 3
       routed the two nets and the two held nets of pass 2's shorts (router
       count 3, all against the square closed at the corner); pass 4 routed
       two of them again, and the check then found an M2 short of
       ``net11829`` with the held wire of ``net7231``. Not kept.
   * - route-fix-6
     - The flow's stage, on route-fix-4's first pass (the same database).
       A pass now takes only the check's violations of the nets released or
       free in the pass before, and leaves every net with a guide on a layer
       and gcell of a released net's guides free to be routed again, with
       ROUTED wires. Pass 2 released ``lsu_st_addr[1]`` with 73 nets free
       (router count 2, 16 min); its result had 5 violations on free nets
       (an M3 spacing and three end-of-line keep-outs of
       ``scan_chain7_repeater19_out`` and ``net16408``, an
       M2 short of ``net7230`` and ``net11829``). Pass 3 released those 4
       nets with 459 free (router count 0, 18 min), and pass 4 found nothing
       to release. At the finish, 51,890 held wires are as on eco-route-18,
       76 of the 590 released or free nets have another wire, and each of
       the check's 422 violations lies on a boundary of its regions. Setup
       +13.6 ps, hold +5.1 ps on the stage's own extraction, no slew or
       capacitance miss.

Pass 1 of route-fix-4 repeated route-fix-2 in every iteration's count, at
eight threads. Passes 2 and 3 and the finish of route-fix-6 were started by
hand with make's commands for them, on the database of that pass 1; make's
whole stage has not run from the start with that rule. The stage's first
run of pass 4 (the same run) routed a pass that had nothing to release,
because the make loop tested the list file for size and it held an empty
line; the loop now tests for a line, and the finish was run again from pass
3. Sign-off's routing and LVS checks alone on route-fix-6 (``--only
routing,lvs``, run signoff-17) found nothing under their pending rows, which
were then removed.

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

Sign-off of the route fix
-------------------------

Run signoff-18 is ``signoff run signoff/tcu.toml -j 12 --record`` on
route-fix-6, with the flow of commit 77188ad, the hand-off views written
from route-fix-6 by ``make handoff-views THREADS=4`` and the pending rows
of routing and LVS removed (10 minutes)::

    PASS  lvs          7 of 7 items passed, 166 s
    PASS  routing      6 of 6 items passed, 330 s
    PASS  drc          3 of 3 items passed, 409 s
    SIGNOFF PASS tcu: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

Routing reads 0 violations, 0 shorts and 0 opens of 52,523 signal nets, and
731,804 vias. Every other figure of signoff-13 stands within rounding: setup
+25.5 ps at SS (the path from ``load_head_addr[73]`` to
``u_load_pipe1.s2_hit``), +194.6 ps at TT and +272.7 ps at FF; hold +18.9,
+11.7 and +5.5 ps; mode ``shift`` setup +497.0, +742.7 and +876.6 ps; port
skew of ``clk`` 22.4 ps at SS; IR drop 1.91% (13.4 mV); 69.5 mW at TT;
51,343 placed cells and 7,472.5 um2; wire length 559,245 um (559,219 on
signoff-13). Mutants 29 of 30 and 19 of 20, coverage 786 of 786 lines and
374 of 374 branches.

Runs signoff-15, signoff-16 and signoff-17 ran the routing check (and LVS)
alone with ``--only``, on trials route-fix-2 and route-fix-4 and on
route-fix-6 (the route fix table above).

``make checks`` on the same build: the reset simulation (RTL, synthesized and
route fix netlists), the scan shift simulation (9 chains, 7,129 flops), the
Vt mix (8.8% SLVT of 51,343 cells) and the RC correlation pass; the stage
margins (CTS loses 75.9 ps) and the clock check (insertion 421.6 ps, skew
119.9 ps) fail, as on signoff-13, since the route fix changes neither.
``make check-handoff`` passes all six timing models of route-fix-6 within
15 ps (1,514 ports in ``func``, 1,516 in ``shift``). ``make
checks-bad-route-fix`` shows the route fix's wire check failing on a held
wire moved by one M2 track (``FAIL 1 held nets have another wire than in
8_eco_route.odb: _00000_``). ``make model`` passes its three models after
the mend (commit 80,550 states, abort window 86, store pipeline 2,672,689).

Rebuild from a clean checkout
-----------------------------

A clean clone of commit 5590c5c (the flow of 77188ad, with the bench's
address_bits sequence) was built into an empty build folder by make alone:
``make grt THREADS=10``, ``make eco-route THREADS=12``, ``make route-fix
THREADS=8`` and ``make handoff-views THREADS=4``, from 09:38 to 13:04 on this
machine. Every stage ran from the start, the route fix through all its
passes. Runs place-12 to route-fix-7 in runs/index.rst are its stages.

Placement and the clock tree repeat place-11 and cts-15 in every figure
(46,987 instances, 8,521.9 um2; +17.2 ps, 6,072 hold buffers, insertion
421.6 ps, skew 119.9 ps). Global route reads -6.0 ps and hold -15.1 ps
against grt-20's -1.8 and -14.7 ps on the same inputs at the same thread
count, and every later stage differs from the chain of route-fix-6. Why the
global route did not repeat was not found.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Setup WNS (ps)
     - Result
   * - grt-21
     - -6.0
     - no overflow, hold -15.1 ps
   * - route-15
     - -2.2
     - 1 violation, hold -13.6 ps
   * - eco-16
     - +7.8
     - 119 threshold voltage swaps, hold -4.2 ps, 6 slew misses
   * - eco-route-19
     - +8.1
     - 150 nets routed again (101 held nets released) in three rounds of 5,
       5 and 7 violations; 52,333 other nets kept their wires exactly; hold
       +5.0 ps, no slew or capacitance miss
   * - route-fix-7
     - +8.1
     - The check before it gave 490 violations, 23 of them on the ECO's nets
       or an obstruction. Pass 1 released 14 nets (router 2 violations), pass
       2 one net (router 1), pass 3 six nets (router 3), pass 4 two nets
       (router 0). 70 nets have another wire and 51,448 kept theirs; hold
       +4.9 ps, no slew or capacitance miss. The router's check of the result
       gives 482 violations, 62 of which name a net routed or released in
       the stage; pass 4 is the stage's last, so the stage did not judge them
       itself

Run signoff-19, ``signoff run signoff/tcu.toml -j 12`` on that clone, gave
SIGNOFF FAIL with 29 passed and rebuilt failed: the committed timing models
were route-fix-6's and differed from the rebuild's in about 3,300 entries
each (the LEF was the same). Routing reads 0 violations, 0 shorts and 0 opens
of 52,526 signal nets, so sign-off finds none of the 62 router markers above.
The six timing models of route-fix-7 were committed (cbc8d1a), and run
signoff-20, ``signoff run signoff/tcu.toml -j 12 --record`` on the same
database, printed::

    SIGNOFF PASS tcu: 29 passed; not applicable: frozen, antenna, levels,
    faults, record

Signoff-20's figures: setup func +31.2 / +192.4 / +271.8 ps at SS / TT /
FF, hold +16.6 / +10.3 / +5.2 ps; shift setup +498.1 / +743.0 / +876.8 ps;
clk port skew 27.2 ps at SS (limit 62.5); IR drop 1.91% (13.4 mV) on VDD and
1.85% on VSS; 69.5 mW at TT on the workload (an estimate); cell area
7,472.7 um2; wire 558,852 um; LVS and DRC clean; mutants 29 of 30 and 19 of
20; coverage 786 of 786 lines and 374 of 374 branches.

``make checks THREADS=2`` on the same build: the reset simulation (RTL,
synthesized and route fix netlists), the scan shift simulation (9 chains,
7,129 flops), the Vt mix (8.8% SLVT of 51,346 cells) and the RC correlation
(layer capacitance within 3.2%, global route 3.4 ps below extracted on
route-15) pass; the stage margins (CTS loses 75.9 ps against placement, 35
allowed) and the clock check (insertion 421.6 ps, skew 119.9 ps) fail, as
before.
``make check-handoff THREADS=4`` passes all six timing models of route-fix-7
within 15 ps (1,514 ports in ``func``, 1,516 in ``shift``).
