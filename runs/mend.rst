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
RTL (no simulation shows it), survivor 20, '!(|remaining)' stuck at 1 in
``u_drain.walk_done``, differs only when ``l2_commit_ack`` arrives before the
first list beat, which the interface does not allow an L2 to do. Survivor 98,
'!enable_q' stuck at 0 in ``u_apb_bridge.state``, is on the line of
signoff-9's survivor 98 and delays ``apb_pready`` of a back-to-back transfer,
for which the interface gives a lower bound only (runs/signoff.rst).

Synthesis and floorplan
-----------------------

The mended RTL synthesizes to 40,990 cells and 7,437.9 um2 (synth-5), against
39,630 before; the hold register of the drain adds 337 flops. At 52%
utilization the floorplan script would have drawn a 142.56 um bounding box
(20,323 um2), beyond the die area limit of 19,713 um2, so the floorplan now
keeps the RTL freeze's 140.40 um outline and takes 53.1% utilization of the
core L at floorplan (commit 6a079ff).
