Scan stitch and clock tree
==========================

Run cts-1 starts from the place-3 database. The scan stitch (scripts/scan_stitch.py)
threads the 6,776 swapped flops into nine chains by location, and the clock
tree stage (flow/cts.tcl) builds the trees of ``clk`` and ``pclk``, hangs the
macros' clock pins on an early branch, sources the constraints again with the
tree built, and repairs setup and hold at SS and FF together.

Scan stitch, from ``build/tcu/reports/scan_stitch_summary.txt``::

    chains 9
    chain_min 837
    chain_max 838
    chain_pclk 73
    chain_wire_um 10305

Every ``clk`` chain holds 837 or 838 flops and the ``pclk`` chain 73. Each
synchronizer's first stage is followed in its chain by its own second stage,
so no chain ends on a first stage.

The tree stage balances the clock gates in three rounds::

    cts: round 1, mean 333.2 ps, latest 372.2 ps, skew 88.1 ps, 44 clock gates advanced, 14 delayed
    cts: round 2, mean 337.1 ps, latest 364.5 ps, skew 64.6 ps, 32 clock gates advanced, 5 delayed
    cts: round 3, mean 335.8 ps, latest 360.6 ps, skew 60.7 ps, 0 clock gates advanced, 0 delayed
    cts: before repair, setup WNS -117.7 ps, TNS -7505.6 ps, hold WNS -50.4 ps

After repair, from ``build/tcu/reports/cts_summary.txt``. Run cts-1 was the
first tree. Run cts-2 (commit 3a77486) builds the trees in SLVT without
spacing rules, balances the clock gates to within 12 ps of the register mean
and puts the SRAM clocks on early branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1 before repair
     - cts-1 after repair
     - cts-2 after repair
   * - Setup WNS at SS (ps)
     - -117.7
     - +54.4
     - -1.5
   * - Setup TNS at SS (ps)
     - -7,505.6
     - 0
     - -1.5
   * - Hold WNS (ps)
     - -50.4
     - -1.4
     - -1.4
   * - Hold buffers
     - 
     - 1,602
     - 1,595
   * - ``clk`` insertion delay (ps)
     - 
     - 364.4
     - 365.0
   * - ``clk`` skew over registers (ps)
     - 
     - 110.4
     - 50.7
   * - Macro clock pins against the register mean (ps)
     - 
     - -82.3 to -52.4
     - -79.7 to -60.4
   * - Port registers beyond 30 ps of the mean
     - 
     - 1
     - 0
   * - Cells
     - 
     - 43,354
     - 43,350

In cts-2 the macros' clock pins arrive 60 to 80 ps ahead of the register mean,
as planned, and the hold repair needed 1,595 buffers against the 5,900 that
the plan estimated for macros clocked with the registers. The register skew of
cts-1 (110.4 ps) came from clock gates left unbalanced, which cts-2 fixes.

Still open after cts-2: setup and hold are each 1.5 ps short, and the
insertion delay of 365 ps is above the 300 ps of the project's clock check
(flow/check_limits.toml). Global routing of the cts-1 database did not
converge: its overflow was still not removed after 50 extra iterations, and
the run was stopped. The routing stage (flow/route.tcl) has not completed on
this block, so there is no routed database, GDS or sign-off run yet.

Runs cts-3 and cts-4: late port registers
-----------------------------------------

Run cts-3 builds the tree on place-5. Setup and hold were met after repair,
but 18 port registers of the store's skid head arrived 30.1 to 34.9 ps after
the register mean, from ``build/tcu/reports/cts_arrivals.rpt``::

    port register store_head_data[36]/CLK                         +34.9
    1716 port registers of clk, offsets -16.3 to +34.9 ps, 18 beyond 30 ps

They hang at the far end of the skid head's clock gate, whose mean is within
12 ps of the register mean. Run cts-4 (commit d6c3a56) feeds the leaf buffer
of each port register that is more than 25 ps late from the net one stage
further up its own subtree, which skips one buffer and never crosses a clock
gate. Two leaf buffers moved. Run cts-4 ran with four threads, cts-3 with
eight.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-3
     - cts-4
   * - Setup WNS at SS (ps)
     - +47.3
     - +31.2
   * - Hold WNS at FF (ps)
     - +4.5
     - +4.3
   * - Hold buffers
     - 1,417
     - 1,386
   * - ``clk`` insertion delay (ps)
     - 317.1
     - 301.5
   * - ``clk`` skew over all registers (ps)
     - 57.1
     - 41.6
   * - Port registers beyond 30 ps of the mean
     - 18
     - 0
   * - SRAM clock pins against the register mean (ps)
     - -75.5 to -45.3
     - -75.5 to -45.3
   * - Cells
     - 43,487
     - 43,456

Run cts-5: netlist names
------------------------

The netlist of the cts-4 database did not compile in Icarus Verilog, because
the tree's delay buffers and their nets had the same names::

    5_cts.v:200585: error: 'u_snap_ram1_u_macro_clock_delay_1_19309' has already been declared in this scope.

Run cts-5 (commit dc295a4, four threads) names the nets apart and otherwise
gives the figures of cts-4. On its netlist, written without taps and fill, the
own checks ran as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on cts-5
   * - Four-state reset simulation (``scripts/check_reset_sim.py``)
     - PASS, 28 control outputs known in reset and after each reset, with the
       scan outputs gated by ``scan_en``
   * - Scan shift simulation (``scripts/check_scan_shift.py``)
     - PASS, 9 chains of 6,791 flops, flush and pattern
   * - Clock check (``make check-clock``, on cts-4)
     - FAIL, insertion 301.5 ps against 300 ps, and the clock pins of
       ``u_data_bank1`` and ``u_mask_ram0`` to ``u_mask_ram2`` 45.3 to 57.0 ps
       ahead of the register mean against 60 to 80 ps

Run cts-6: the same tree on fitted RC
-------------------------------------

Cts-6 (commit 2758dac, six threads) ran the cts-5 stage unchanged on place-6,
with the clock wire estimate fitted to route-5 (runs/rc.rst) and the CTS
margin of 65 ps from flow/stage_margins.toml.

.. code-block:: text

   cts: clk mean 334.4 ps, insertion 374.6 ps, skew 84.4 ps, 20 port registers beyond 30 ps
   summary: cells 44804 setup_wns_ps 51.9 hold_wns_ps 2.1 hold_buffers 1635

Its global route (route-6) read a setup WNS of -66.1 ps and a hold WNS of
-87.1 ps at FF. The worst hold paths end on the tag lines' thread registers,
whose clock arrived at 366.5 ps at FF on global route parasitics against
about 210 ps at their launching flops: the gated leaves that hold one thread
register 65 um from the rest of its line, the cause of route-5's clock edge
misses. Its detailed route was stopped after global route, since hold and the
clock edges could not close on that tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-4 (kit RC)
     - cts-6 (fitted RC)
   * - Mean clk arrival (ps)
     -
     - 334.4
   * - Insertion (ps)
     - 301.5
     - 374.6
   * - Skew (ps)
     - 41.6
     - 84.4
   * - Port registers beyond 30 ps of the mean
     - 0
     - 20
   * - Hold buffers
     - 1,386
     - 1,635
   * - Global route setup / hold WNS (ps)
     - -54.9 / not recorded (route-5)
     - -66.1 / -87.1

Runs cts-7a to cts-7i: gates beside their registers
---------------------------------------------------

The cause of route-5's slow clock edges is a gated leaf whose registers are
spread out, such as ``u_tags.g_line[4].thread_q`` 65 um from the rest of its
line. A reworked clock tree stage was tried in a scratch build on place-6's
database (six to three threads each, not committed). It groups each clock
gate's registers by location (20 um link, at most 80 um across), moves the
gate to its largest group and clones it for each other group, builds the tree
with a 40 ps slew target and leaves of at most 12 registers within 30 um,
balances the gated branches in rounds, and trims each SRAM branch to 66 to 74
ps ahead of the register mean.

On eco-4's placement with the kit's RC (cts-7a) it held every register clock
edge under 30 ps at SS and met the SRAM offsets (-78.1 to -63.9 ps), but read
337.3 ps of insertion, 85.4 ps of skew, 51 port registers beyond 30 ps and
5,213 hold buffers. On place-6 with the fitted RC the balancing reached 57.4
ps of skew at 355.1 ps, and then the setup repair stalled:

.. code-block:: text

   cts: before repair, setup WNS -309.1 ps, TNS -3506.0 ps, hold WNS -71.9 ps
          0* | ... | -309.129 | -301221.0 | -3506.0 | 460 | u_store_skid.u_head_gate.u_icg_clone_1/ENA

A moved or cloned gate's enable now has to cross the block to it, and the
gate's clock arrives early, so the enable path misses by up to 309 ps. The
resizer tried and undid moves on that path for over 20 minutes without
finishing its first pass. The variants that followed changed one thing each.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - cts-7c
     - repair 50% of endpoints, at most 10 passes
     - stalled on the same endpoint
   * - cts-7d
     - repair_design first
     - WNS -225.9 ps, stalled
   * - cts-7e, cts-7f
     - clock gates held before repair_design
     - stopped, RSZ-3006 on the gate's enable net
   * - cts-7g
     - clock gates held after repair_design
     - stalled
   * - cts-7h
     - no clones, gates moved only
     - finished: insertion 405.9 ps, skew 135.3 ps, 632 port registers beyond
       30 ps, worst register edge 191.9 ps at SS, 5,894 hold buffers, setup
       -9.1 ps
   * - cts-7i
     - no gates moved
     - stalled at -156.7 ps on ``u_store_skid.u_head_gate.u_icg/ENA``

None beat cts-6, so the flow keeps cts-6's stage and its global route repairs
the hold misses of the spread leaf (route-7). The spread gated leaves, and with
them the clock edge misses, stay open. Placing each gate's registers together
at placement, or cloning gates with their enable registers, are the next
steps.

Split clock leaves (cts-8 trials)
---------------------------------

The clock pins over 60 ps at TT on the routed block are already visible on
placement parasitics. The cts-6 database gives 178 pins over 60 ps at TT with
the fitted wire RC (worst 189.8 ps at ``u_load_pipe1.s2_lines[14]/CLK``), the
same count as sign-off on eco-5 when the 26 clock gates' own pins are added.
Every one hangs on a leaf net whose buffer sits far from part of its loads.
A leaf of ``u_store_skid.head_clk`` has 24 registers over 31 by 54 um, and
``u_tags.g_line[24]``'s thread register hangs 65 um from the rest of its line.
The trials started from the place-6 database. Their slews were read at TT on
placement parasitics and the fitted RC.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - cts-8a, cts-8b
     - sink clusters of 12 registers within 25 um, and 16 within 35 um, with
       setup repaired to 65 ps
     - the setup repair stayed in its first pass for over 20 minutes and was
       stopped
   * - cts-8e
     - clusters of 8 within 15 um
     - leaves unchanged, 178 pins over 60 ps (worst 189.6 ps): the clustering
       does not reach the gated trees' leaves
   * - cts-8c
     - far loads of every slow clock net buffered, before the gates are
       balanced, at 65 ps at SS
     - five nets got a chain of buffers, one each round, and the skew went
       to 287.1 ps; stopped
   * - cts-8d
     - one split a net, a lone far load buffered halfway
     - no pin over 60 ps (worst 58.6 ps), but the gate balancing no longer
       converged (skew 155.5 ps)
   * - cts-8h
     - register leaves buffered after the balancing, at 55 ps at SS
     - no pin over 60 ps (worst 56.1 ps), but the far registers of
       ``u_store_skid.head_clk`` were 66 ps later
   * - cts-8m
     - the leaf buffer copied beside the far registers on the same input,
       register leaves only, at 55 ps at SS
     - no pin over 60 ps (worst 50.3 ps), mean arrival 1.9 ps later, each
       register within -19.2 and +24.2 ps of cts-6
   * - cts-8g
     - clusters of 8 within 15 um, hold repaired to 20 ps
     - 5,721 hold buffers (+6.8% area), setup -16.1 ps after the hold repair
   * - cts-8r
     - cts-8m's tree, setup repaired to 65 ps
     - stayed in its first pass for 17 minutes and was stopped

A copy of the root buffer, which an early form of cts-8m made too, hung a
second 70 um wire on the clock port and delayed every register by 36 ps. The
copies are therefore limited to nets that drive registers.

cts-8m with hold repaired to the stage's 20 ps, from its own
``cts_summary.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-6
     - cts-8m
   * - Setup WNS at SS before repair (ps)
     - -113.2
     - -113.2
   * - Hold WNS at FF before repair (ps)
     - -77.2
     - -63.6
   * - Setup WNS at SS after repair (ps)
     - +51.9
     - +20.5
   * - Hold WNS at FF after repair (ps)
     - +2.1 (5 ps margin)
     - +15.3 (20 ps margin)
   * - Hold buffers
     - 1,635
     - 5,307
   * - Insertion, skew (ps)
     - 374.6, 84.4
     - 395.2, 105.1
   * - Port registers beyond 30 ps of the mean
     - 20 (-20.8 to +34.2 ps)
     - 65 (-21.6 to +51.6 ps)
   * - Runtime (s)
     - 883
     - 1,280

The setup lost between the repairs (+50.4 to +20.5 ps) comes from the hold
buffers. The flow's clock tree stage takes cts-8m's split, the slew and
capacitance repair with a 20% margin, and the 20 ps hold margin.

Run cts-10: far loads split by distance
---------------------------------------

On route-8 the worst clock edge (86.1 ps at TT, signoff-5) was at
``u_tags.g_line[16].thread_q``, 52 um from its ``BUFx16f`` leaf buffer. Its
edge read under 55 ps at SS on placement parasitics, so the split missed it.
A register clock pin more than 40 um from its leaf driver now counts as slow
whatever its estimate (at 30 um, 42 more leaves of cts-9 would have been
split, most of whose far loads routed within the limit).

Run cts-10 is the stage in a clean build of commit ecd879c at twelve threads,
on its own placement (place-7: 58.4% of the core L, setup +85.9 ps after the
placement repair, against +91.4 ps on place-6). The first round of splits
copied 22 leaf buffers and added 18 buffers, and 15 of the 32 thread registers
now have a copy of their leaf buffer within 1 um. The tree itself came out
longer than cts-9's before any split: 17 leaf buffers of late port registers
were fed one stage earlier, against 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-9
     - cts-10
   * - Setup WNS at SS before repair (ps)
     - -113.2
     - -115.3
   * - Hold WNS before repair (ps)
     - -63.6
     - -77.7
   * - Setup WNS at SS after repair (ps)
     - -10.9
     - +1.0
   * - Hold WNS after repair (ps)
     - +16.5
     - +13.1
   * - Hold buffers
     - 5,308
     - 5,692
   * - Insertion, skew (ps)
     - 395.2, 105.1
     - 431.9, 133.2
   * - Port registers beyond 30 ps of the mean
     - 65
     - 161
   * - Cells
     - 48,521
     - 48,985

Runs cts-11a, cts-11b and cts-11: port registers balanced after the splits
--------------------------------------------------------------------------

Sign-off's port skew of ``clk`` read 63.2 ps at SS on eco-11 (signoff-7),
against 62.5 ps. On cts-10 the step that feeds late port registers one stage
earlier had moved all 16 leaves of ``u_snapshot.u_capture_gate`` onto the
gate's output: 28.2 fF, a 175.5 ps edge and 100.8 ps of delay on that net,
which put the gate's registers 77.8 ps late. The balancing of the gates also
ran its last rounds on a widening skew (115.3, 80.2, 131.3, 137.5 and
120.7 ps over rounds 1 to 5).

Two trials on cts-10's placement (place-7), in scratch builds:

- cts-11a moved one gate per source in each round. The port spread grew from
  64.8 to 129.1 ps, and the change was dropped.
- cts-11b took a round back when the port spread did not shrink. It stopped
  after round 3 at a skew of 131.3 ps; the stage ended at 144.5 ps of skew
  and -22.4 ps of setup, from a 166 ps ``HB4`` hold cell on a path to a tag
  line's clock gate enable, with 22 port registers beyond 30 ps (161 on
  cts-10).

The stage at commit ef2f033 therefore:

- takes a round back when the register skew, not the port spread, did not
  shrink (it reconnects the moved gates and removes the round's delay
  buffers);
- balances the port registers after the gate rounds and again after the leaf
  splits, moving at most one leaf onto a gate's output per net;
- sizes a clock gate whose output edge is over 40 ps at SS to the first of
  ``ICGx3``, ``ICGx4`` and ``ICGx5`` (SL) under 40 ps, before the SRAM clock
  branch is built (on cts-11b the capture gate went from 48.7 to 31.2 ps);
- repairs slew and capacitance with a 20% margin and buffers wires over
  100 um. On route-9 the 5 slew pins at sign-off sat on two nets that the
  placement estimate put at 111 and 163 um and that routed at 197 and
  230 um.

Sign-off's ``equiv`` check passed (6 of 6) on a netlist with every clock gate
swapped to ``ICGx4`` (SL), run with ``--only equiv`` in a scratch folder.

Run cts-11 is the stage in a clean build of commit ef2f033 at ten threads, on
its own placement (place-8: 45,151 instances, 58.4% of the core L; the
floorplan no longer has the M3 strip along the notch's south edge). The gate
rounds gave skews of 119.0, 102.4 and 99.2 ps; round 3 did not shrink it and
was taken back. The leaf splits copied 22 leaf buffers and added 21 buffers.
No clock gate was over 40 ps, so none was sized.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-10
     - cts-11
   * - Setup WNS at SS before repair (ps)
     - -115.3
     - -113.2
   * - Hold WNS before repair (ps)
     - -77.7
     - -63.6
   * - Setup WNS at SS after repair (ps)
     - +1.0
     - +6.9
   * - Hold WNS after repair (ps)
     - +13.1
     - +15.5
   * - Hold buffers
     - 5,692
     - 5,338
   * - Insertion, skew (ps)
     - 431.9, 133.2
     - 395.2, 105.1
   * - Port registers beyond 30 ps of the mean
     - 161
     - 29
   * - SRAM clock pins ahead of their registers (ps)
     - 53.7 to 65.0
     - 58.7 to 75.0
   * - Cells
     - 48,985
     - 48,678

The tree still misses the specification's insertion (300 ps) and skew
(60 ps), and one SRAM clock pin is 58.7 ps ahead against 60 to 80 ps
(clock_tree in signoff/pending).

Trials cts-14a and cts-14b: leaf buffers beyond the data banks
--------------------------------------------------------------

The arrivals of cts-11's tree were read again on the clock tree database of
the grt-19 build (``make check-clock``: placement parasitics, fitted clock
RC, SS): 6,720 registers from 290.1 to 395.2 ps, mean 335.5 ps. A script in
a scratch folder (not committed) split each register's arrival at its first
clock gate:

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Registers
     - Min, mean, max (ps)
   * - Port to the clock gate's clock pin
     - 5,524
     - 199.0, 244.0, 281.1
   * - Clock gate and the subtree below it
     - 5,524
     - 61.6, 93.3, 182.4
   * - Port to an ungated register
     - 1,196
     - 290.1, 327.4, 340.5

The ungated registers hang below six delay buffers of the tree builder
(``delaybuf_43_clk`` to ``delaybuf_48_clk``, about 100 ps), which balance
them against the gated branches. 189 registers arrive later than 355 ps; 166
of them hang on the stage's ``clock_split`` buffers, 17 on leaf copies and 6
on a tree leaf. Those leaves were placed on the far side of the data banks
from their registers, for example ``clkbuf_4_6_0_u_store_skid.head_clk`` at
(121.8, 58.0) um with its 24 registers around (94.6, 9.2) um. The leaf split
then put a buffer halfway along the wire, a whole stage in front of them.

Two trials on the same placement, in a scratch copy at five threads (flow
d035bca with the change, not committed):

- cts-14a moves a tree buffer all of whose registers are far (over 40 um or
  over 55 ps of edge) to their centre, in place of the halfway buffer. 17
  leaves moved, no buffer was added (cts-11: 21 buffers).
- cts-14b adds to cts-14a the two port register steps (a buffer in front of
  an early register, the leaf of a late one fed one stage earlier), run twice
  on every clk register at 28 ps from the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-11
     - cts-14a
     - cts-14b
   * - Insertion, skew (ps)
     - 395.2, 105.1
     - 381.0, 90.7
     - 390.3, 82.1
   * - Registers later than 360 ps
     - 143
     - 37
     - 65
   * - Port registers beyond 30 ps of the mean
     - 29
     - 0
     - 0
   * - SRAM clock pins ahead of the register mean (ps)
     - 58.7 to 75.0
     - 58.4 to 74.6
     - 58.4 to 74.6
   * - Setup WNS, TNS at SS after repair (ps)
     - +6.9, 0
     - -20.3, -30.1
     - -4.5, -4.5
   * - Hold WNS after repair (ps), hold buffers
     - +15.5, 5,338
     - +13.7, 5,254
     - +12.4, 5,271

The global route of cts-14a (grt-20, five threads) read setup -0.0 ps, TNS
-0.0 ps, hold -12.5 ps and 72 pins over the slew limit, on 621,955 um of
wire (grt-19: -1.8 ps, -3.2 ps, -13.2 ps, 45 pins, 621,753 um). Its worst
slews are long data nets around the notch's west edge, such as the net from
``input397`` at (68, 119) um to its load at (94, 47) um with 55.5 fF of wire.

Moving the leaves takes the late tail from 143 registers over 360 ps to 37,
but the registers that sat late on those leaves and closed setup by it now
arrive earlier: ``store_head_data[33]`` at 357.4 ps where cts-11 had 386.8
ps (late arrivals, as above). It ends the worst path of both runs, from
``store_head_addr[21]`` through a 131 ps hold buffer of the repair, whose
capture clock the setup report reads at 308.7 ps in cts-14a and 334.9 ps in
cts-11. The clock tree stage's margin
would then be further from its target, so neither trial is kept. The tail
left in cts-14b is one gate's subtree, ``u_load_pipe1.u_s3_gate`` (70
registers from the west of the notch to the data banks, 367.5 to 390.3 ps);
feeding its late leaves one stage earlier slowed their siblings. The
insertion target needs the gated branches shorter as a whole: the path to
the gate pins (mean 244.0 ps) holds the centre of the die 70 um from the
port, two levels, a leaf and the balancing buffers before each gate.
