Sign-off runs
=============

Each run is ``signoff run signoff/tcu.toml`` in full, in both modes, unless
it says otherwise. The figures of a run made with ``--record`` are in
runs/signoff.csv.

Trial sign-off on an unfinished route
-------------------------------------

To learn every class of miss and the tools' run times before the first
finished route, a scratch build routed the global route of route-4 in detail
for two iterations only (12,958 router violations left), filled it and ran
the whole sign-off on it with ``-D final=6_final`` and three cores. It took
about 42 minutes. The result, from its last line::

    SIGNOFF FAIL tcu (not signed off): 19 passed; failed: routing, power, ir, drc,
    lvs, parasitics, slack, clocks, electrical, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

Lock, placement, grid, size, structure, design, equiv, crossings, corners,
coverage, macros, bench, exceptions, constrained, sdc, gatesim, mutants, rtl
and goals passed. Of the misses, routing, drc and lvs (513 shorts) follow
from the unfinished route. The others, with the fix each led to:

- parasitics: 829 of 44,592 nets without parasitics; power and ir: ``the
  parasitics do not fit the layout (pin cmp_single_thread_req[1]:20 not
  found)``. The 829 nets are those of output ports driven by registers of the
  port's name (runs/route.rst, route-5). Fixed in the finishing stage: on a
  copy of the trial database with those nets renamed, ``--only
  parasitics,power,ir,equiv`` passed parasitics (3 of 3), power (68.9 mW)
  and equiv, and ir failed by a little::

      FAIL  ir           0 of 2 items passed, 673 s
              fail drop/VDD: 3.0124 % (at most 3), 21.1 mV at u_mask_ram0.u_macro (47.212, 10.704)
              fail drop/VSS: 3.077 % (at most 3), 21.5 mV at u_mask_ram0.u_macro (47.212, 9.936)

- electrical: ``port_buffers: 9 ports meet logic with no buffer or pad
  between: scan_out[0] ...``. The stitch drives each scan output from its
  gating AND. Fixed in the ECO stage, which puts a buffer beside each scan
  output port.
- clocks: ``slew/func/TT: 184.67 ps (at most 60),
  u_tags.g_line[13].thread_q/CLK; 139 of 6795 pins over``. Fixed in the ECO
  stage, which gives the slow register pins of a clock net a buffer of their
  own (runs/route.rst, route-5).
- slack and electrical slew: setup -176.3 ps and hold -20.1 ps at FF on the
  unfinished route, 310 slew misses at SS. These are the ECO stage's work.
- record: no row in runs/signoff.csv yet.

The run also showed what sign-off's DRC reads: the deck runs on 45 of the
die's 225 windows (another draw with ``--seed``), and 31,837 markers of 20
rules that the kit's own blocks also break are not judged.

Run signoff-1: route-5
----------------------

``signoff run signoff/tcu.toml -D final=6_final -j 6 --record`` on route-5's
final database (commit c04cf3f), before any ECO::

    SIGNOFF FAIL tcu (not signed off): 22 passed; failed: routing, ir, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Parasitics and power passed, so the renamed port nets cured the trial's
misses. Setup missed at SS (-161.4 ps, 484 endpoints, snoop_line_addr[43] to
lsu_st_done), the same figure as the flow's own extraction; drc passed. Its
figures were written to runs/signoff.csv and then replaced by signoff-2's.

Run signoff-2: eco-4
--------------------

``signoff run signoff/tcu.toml -j 8 --record`` on the ECO database of
eco-4 (commit c649195), the default ``final = "7_eco"``, both modes, SS, TT
and FF, extracted by sign-off itself::

    SIGNOFF FAIL tcu (not signed off): 22 passed; failed: routing, ir, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending rows of the six failed checks were written after this run
started, so it read FAIL rather than OPEN. Slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0042
     - +0.2359
     - +0.3124
     - -0.0069
     - -0.0121
     - -0.0173
   * - shift
     - +0.4825
     - +0.7300
     - +0.8640
     - -0.0069
     - -0.0121
     - -0.0173

Failed items, from its output::

    fail hold/func/FF: -0.017289 ns (at least 0), u_drain.cur_tag[5]/QN to u_tags.g_line[4].thread_q/SI; 134 of 14448 endpoints miss, by 0.4455 ns in all
    fail slew/func/TT: 159.88 ps (at most 60), u_tags.g_line[4].thread_q/CLK; 139 of 6795 pins over
    fail slew/func/SS: 222 pins over; worst scan_out6_gate/A 0.5751 ns (at most 0.32), scan_out7_gate/A 0.5693 ns (at most 0.32)
    fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[0], ...
    fail shorts: 4 shorts: net6552 to snp_addr[0] on M2 at 70.191 70.119 um, _06482_ to net9948 on M3 ..., _06216_ to _06419_ on M5 at 67.932 69.804 um
    fail shorts: 2 shorts: _06482_ to net6552 to net9948 to snp_addr[0], _06216_ to _06419_     (lvs)
    fail drop/VDD: 3.0123 % (at most 3), 21.1 mV at u_mask_ram0.u_macro (47.212, 10.704)
    fail drop/VSS: 3.0769 % (at most 3), 21.5 mV at u_mask_ram0.u_macro (47.212, 9.936)

Figures: 43,447 placed cells, 6,571.8 um2 of cells and 1,898.2 um2 of
macros, 506,420 um of signal wire and 634,485 vias, power 68.9 mW at TT on
the workload (macros 62.5 mW), IR drop 3.08%, port skew 28.1 ps at SS, DRC 0
judged markers (45 of 225 windows, 32,808 markers in rules that stock blocks
break too), no antenna rules in the kit. The run took about 27 minutes on
eight cores.

Run signoff-3: eco-5
--------------------

``signoff run signoff/tcu.toml -j 8 --record`` on eco-5's database (commit
681ed58, flow stages from 2758dac to 004f439), both modes, SS, TT and FF,
about 27 minutes. It ran beside ``make handoff`` and ``make checks`` in the
same build.

.. code-block:: text

   SIGNOFF FAIL tcu (not signed off): 21 passed; failed: ir, lvs, electrical, rebuilt; open: routing, slack, clocks; not applicable: lock, frozen, antenna, levels, faults, record

Ir, lvs and port buffers failed only because their pending rows from
signoff-2 had nothing left under them; the rows were removed. Rebuilt ran
before ``make handoff`` had written the abstract; with the new views
committed, ``--only rebuilt`` passed 7 of 7. Lock was not applicable because
the run started from a worktree beside the repository, which has no lock
folder next to it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0093
     - +0.2279
     - +0.3026
     - -0.0042 (5)
     - -0.0051 (17)
     - -0.0142 (110)
   * - shift
     - +0.4751
     - +0.7297
     - +0.8659
     - -0.0042
     - -0.0051
     - -0.0142

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (eco-4)
     - signoff-3 (eco-5)
   * - Hold WNS at FF (ns)
     - -0.0173 (134 endpoints)
     - -0.0142 (110 endpoints)
   * - Register clock pins over 60 ps at TT
     - 139, worst 159.9 ps
     - 152, worst 193.7 ps
   * - Pins over the slew limit at SS
     - 222, worst 575 ps
     - 81, worst 516.7 ps
   * - Scan outputs without a port buffer
     - 9
     - 0
   * - Router violations
     - 5
     - 1
   * - LVS shorts
     - 2 groups
     - 0
   * - Static IR drop
     - 3.08%
     - 1.91%
   * - Placed cells
     - 43,447
     - 45,400
   * - Signal wire (um)
     - 506,420
     - 518,020
   * - Power at TT (mW)
     - 68.9
     - 69.3

Failed items, from its output::

    fail hold/func/FF: -0.014188 ns (at least 0), tag_written[13]/QN to tag_written[178]/SI; 110 of 14448 endpoints miss, by 0.5077 ns in all
    fail slew/func/TT: 193.72 ps (at most 60), u_tags.g_line[24].thread_q/CLK; 152 of 6795 pins over
    fail slew/func/SS: 81 pins over; worst place10043/A 0.5167 ns (at most 0.32), _63801_/A 0.5149 ns (at most 0.32)
    fail rules/Metal_Spacing/M2: 1 in routing/violations.txt: _10888_ and obstruction

Own checks on the same build (``make checks``): reset simulation, scan
shift simulation and Vt mix (9.1% SLVT) pass; the RC check passes on every
layer (within 1%) but fails on global route slack (80.7 ps below
extracted); the stage margins and the clock check fail (runs/rc.rst,
runs/cts.rst, signoff/pending).

With the pending rows updated and the eco-5 views committed (commit
c757d8a), ``signoff run signoff/tcu.toml --only rebuilt,ir,lvs,electrical,slack,routing``
on the same database read::

    SIGNOFF PARTIAL tcu (not signed off): 3 passed; open: routing, slack, electrical

Rebuilt, IR drop and LVS pass; routing, slack and electrical are open on
their rows. With clocks open on its row in signoff-3, every check that fails
is on the pending list. Lock, run in the repository, passes.

Run signoff-4
-------------

``signoff run signoff/tcu.toml -j 8 --record`` on eco-7's database (commit
1f5fc9f, route-8 with the split clock leaves and the ECO's hold swaps) read::

    SIGNOFF OPEN tcu (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Every failing item lies under a pending row. Rebuilt ran before ``make
handoff`` had written eco-7's models, against the eco-5 views still in the
build. Once the eco-7 views were committed (commit c052ad2), ``signoff run
signoff/tcu.toml --only rebuilt --out build/signoff/rebuilt`` passed 7 of 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (eco-5)
     - signoff-4 (eco-7)
   * - Setup WNS at SS (ns)
     - +0.0093
     - +0.0124
   * - Hold WNS at SS, TT, FF (ns)
     - -0.0042, -0.0051, -0.0142
     - +0.0127, +0.0030, -0.0036
   * - Hold misses at FF
     - 110 endpoints
     - 3 endpoints
   * - Register clock pins over 60 ps at TT
     - 152, worst 193.7 ps
     - 3, worst 86.1 ps
   * - Port skew of ``clk`` at SS (ns)
     - 0.0192
     - 0.0445
   * - Pins over the slew limit at SS
     - 81, worst 516.7 ps
     - 79, worst 517.1 ps
   * - Router violations
     - 1
     - 1
   * - Static IR drop
     - 1.91%
     - 1.91%
   * - Placed cells
     - 45,400
     - 48,606
   * - Signal wire (um)
     - 518,020
     - 534,785
   * - Power at TT (mW)
     - 69.3
     - 69.3

Failed items, from its output::

    fail hold/func/FF: -0.003581 ns (at least 0), lsu_st_data[3] to store_head_data[3]/D; 3 of 14448 endpoints miss, by 0.006973 ns in all
    fail slew/func/TT: 86.064 ps (at most 60), u_tags.g_line[16].thread_q/CLK; 3 of 6795 pins over
    fail slew/func/SS: 79 pins over; worst place10205/A 0.5171 ns (at most 0.32), place10204/A 0.5153 ns (at most 0.32)
    fail rules/Metal_Spacing/M2: 1 in routing/violations.txt: net9593 and obstruction

The shift mode fails the same items. Mutants pass at 90% (27 of 30 caught,
18 of 20 control), and the log lists the five survivors, which have no better
test yet.

Own checks on the same build (``make checks``): the reset simulation, the scan
shift simulation, the Vt mix (8.6% SLVT) and the RC correlation pass, the last
with every layer within 1.6% of extraction and global route 11.2 ps from
extracted. The stage margins and the clock check fail (signoff/pending).
``make check-handoff`` passes all six timing models.

Run signoff-5
-------------

``signoff run signoff/tcu.toml -j 8 --record`` on eco-8's database (commit
d579a81, the same route with the ECO's hold swaps to a 5 ps margin) read::

    SIGNOFF FAIL tcu (not signed off): 25 passed; failed: slack; open: routing, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Slack failed only because nothing was left under the hold row of
signoff/pending: hold passes at every corner in both modes, at +12.8 ps at SS,
+9.7 ps at TT and +2.3 ps at FF (``lsu_st_data[3]`` to ``store_head_data[3]/D``).
Setup is unchanged from signoff-4 (+12.4 ps at SS). Clocks, electrical and
routing give the figures of signoff-4, on their rows. With the row removed and
eco-8's views committed (commit 10c4994), ``signoff run signoff/tcu.toml
--only slack,rebuilt --out build/signoff/recheck5`` (recheck-5) read the
result below. ``make check-handoff`` passes all six models of eco-8.

::

    PASS  rebuilt      7 of 7 items passed
    PASS  slack        39 of 39 items passed
    SIGNOFF PARTIAL tcu (not signed off): 2 passed; not run: lock, design, ...

With slack passing, every check that fails on eco-8 is open on its row:
routing, clocks and electrical.

``make checks`` on eco-8 gives the results of signoff-4's build: the reset
simulation, the scan shift simulation, the Vt mix (8.6% SLVT) and the RC
correlation pass, and the stage margins and the clock check fail.

Run signoff-6: the clean build
------------------------------

``make signoff THREADS=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` in a clean
clone (runs/route.rst, route-9 and eco-10) ran ``signoff run signoff/tcu.toml
-j 12 --record`` on eco-10's database at commit 24b38df and read::

    SIGNOFF FAIL tcu (not signed off): 24 passed; failed: clocks, rebuilt; open: routing, slack, electrical; not applicable: frozen, antenna, levels, faults, record

Rebuilt failed because the committed views were still eco-8's; eco-10's are
committed since 310b4e9, and ``signoff run signoff/tcu.toml --only
clocks,rebuilt -j 6 --out build/signoff/recheck6`` (recheck-6) then gave
rebuilt 7 of 7 and clocks open on the port-skew row alone. Clocks failed on two items: the port skew of ``clk``
at SS in mode ``func`` is 63.2 ps against 62.5 ps (13 of 1,717 port
registers, worst ``u_snapshot.capture_data[2]``), and the clock-edge row of
signoff/pending had nothing left under it. No register clock pin is over 60 ps
at TT any more: the worst is 38.4 ps, against 86.1 ps on eco-8. Make stopped
at the failed verdict, so the own checks ran after it, on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (eco-8)
     - signoff-6 (eco-10)
   * - Setup WNS at SS, TT, FF (ns)
     - +0.0124, +0.2248, +0.3017
     - +0.0092, +0.2075, +0.2898
   * - Hold WNS at SS, TT, FF (ns)
     - +0.0128, +0.0097, +0.0023
     - +0.0014, +0.0059, -0.0048
   * - Hold misses at FF
     - 0
     - 4 scan hops, 9.6 ps in all
   * - Register clock pins over 60 ps at TT
     - 3, worst 86.1 ps
     - 0, worst 38.4 ps
   * - Port skew of ``clk`` at SS, TT, FF (ns)
     - 0.0445, 0.0372, 0.0338
     - 0.0632, 0.0404, 0.0287
   * - Pins over the slew limit at SS
     - 79, worst 517.1 ps
     - 5, worst 376.2 ps
   * - Router violations
     - 1
     - 8 (6 at the M3 strip along the notch's south edge)
   * - Static IR drop, VDD and VSS
     - 1.91%, 1.85%
     - 1.91%, 1.85%
   * - Cell area (um2)
     - 7,126.0
     - 7,162.8
   * - Signal wire (um)
     - 534,785
     - 533,967
   * - Power at TT (mW)
     - 69.3
     - 69.4
   * - Mutants caught, all and control
     - 90%, 90%
     - 96.7%, 95%

Mutants 19, 29 and 110 are now caught by the testbench's new sequences; 21
and 98 survive. From reading the RTL (no simulation shows it), survivor 21
differs only when ``l2_commit_ack`` comes in the first or second cycle of a
commit, before the first list beat, which the interface specification does
not allow an L2 to do. Survivor 98, read the same way, returns ``apb_pready``
one ``pclk`` cycle later on a back-to-back transfer, and the interface gives
the APB latency a lower bound only. Every bench run passes with either
mutant. Reading the RTL for survivor 21 also showed that an ``l2_commit_ack`` in the cycle that a commit
starts is counted, although the interface says that an acknowledge with no
request waiting is ignored. No test shows it, since a legal L2 never does
that, and the RTL is frozen.

Own checks on the same build (``make checks THREADS=4``): the four-state
reset simulation, the scan shift simulation (9 chains, 6,791 flops) and the
Vt mix (9.1% SLVT) pass. The RC correlation fails on slack alone: every layer
is within 1.6% of extraction, but global route reads -75.1 ps against -36.5 ps
extracted, 38.6 ps apart against 25 ps, since global route now routes once
without repair and detailed route gains 38.3 ps over it. The stage margins
fail (CTS loses 76.3 ps against placement and global route 76.0 ps against
CTS), and so does the clock check (insertion 431.9 ps, skew 133.2 ps, seven
macro clock pins 53.7 to 57.7 ps early). ``make check-handoff THREADS=3``
passes all six timing models of eco-10, inputs within 0.6 ps and outputs
within 9.2 ps of flat timing.

Release run
-----------

``signoff run signoff/tcu.toml --release -j 8 --out build/signoff/release``
on the same build at commit 310b4e9 (eco-10's views committed) read::

    SIGNOFF FAIL tcu (not signed off): 26 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

The release bars fail every open item, and the failed items are exactly the
pending rows: 8 router violations, hold at FF on four scan hops, the port
skew of ``clk`` at SS and 5 slew pins at SS. Rebuilt passes 7 of 7, and record
passes 17 of 17, so signoff-6's recorded figures are repeated within the
record's tolerance. Release 1.0 is therefore not made. The views of eco-10
in handoff/ are released as they stand, with these items open.

Run signoff-7: eco-11
---------------------

``make signoff`` resumed in the same clean build at commit 564bade, which
redid the ECO stage (eco-11, runs/route.rst) and the views, and ran
``signoff run signoff/tcu.toml -j 12 --record``::

    SIGNOFF OPEN tcu (not signed off): 26 passed; open: routing, clocks, electrical; not applicable: frozen, antenna, levels, faults, record

Every failing item is on its pending row: the port skew of ``clk`` at SS
(63.2 ps), 5 slew pins at SS and 8 router violations. Slack passes 39 of 39,
and rebuilt passes 7 of 7, since eco-11's timing models equal eco-10's byte
for byte (the two leaf buffers clock no port register).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (eco-10)
     - signoff-7 (eco-11)
   * - Setup WNS at SS, TT, FF (ns)
     - +0.0092, +0.2075, +0.2898
     - +0.0092, +0.2073, +0.2897
   * - Hold WNS at SS, TT, FF (ns)
     - +0.0014, +0.0059, -0.0048
     - +0.0010, +0.0071, +0.0015
   * - Worst hold path at FF
     - ``u_store_pipe.s2_data[53]`` to ``store_head_data[32]/SI``
     - ``u_drain.cur_tag[12]`` to ``u_drain.check_tag[12]/D``
   * - Port skew of ``clk`` at SS (ns)
     - 0.0632
     - 0.0632

The other figures are those of signoff-6. With the verdict OPEN, ``make
signoff`` went on to ``make checks`` in the same command, which gave the
results of signoff-6's build: reset simulation, scan shift and Vt mix (9.1%
SLVT) pass, and the RC correlation (global route 38.6 ps from extracted),
the stage margins and the clock check fail.

Runs so-quick-12, signoff-8 and recheck-8: eco-12
-------------------------------------------------

The clean build at commit 229fd63 (runs place-8, cts-11, grt-14, route-10 and
eco-12; runs/cts.rst and runs/route.rst) wrote its views, which were committed
(010a5be). Before the whole sign-off, ``signoff run signoff/tcu.toml --only
clocks,slack,electrical,routing`` (run so-quick-12, 12 min 39 s at ten
cores) showed which pending rows still had something under them: the port
skew of ``clk`` passed (its row was removed), and hold at FF failed on three
scan hops (a row was added).

Run signoff-8 is ``make signoff SIGNOFF_ARGS=--record`` in the same build at
commit cb4b028; make found every stage up to date and ran ``signoff run
signoff/tcu.toml -j 12 --record``::

    SIGNOFF FAIL tcu (not signed off): 25 passed; failed: lvs; open: routing, slack, electrical; not applicable: frozen, antenna, levels, faults, record

LVS found two shorts, ``VDD`` to ``net8717`` and ``_05184_`` to ``_11464_``,
the nets of two of route-10's nine router violations, and had no pending row.
With the row added (commit c233040), ``signoff run --only lvs`` (run
recheck-8) read::

    OPEN  lvs          6 of 7 items passed, 170 s
    SIGNOFF PARTIAL tcu (not signed off): 0 passed; open: lvs; not run: lock, design, ...


.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7 (eco-11)
     - signoff-8 (eco-12)
   * - Setup WNS at SS, TT, FF (ns)
     - +0.0092, +0.2073, +0.2897
     - +0.0151, +0.2286, +0.3049
   * - Hold WNS at SS, TT, FF (ns)
     - +0.0010, +0.0071, +0.0015
     - +0.0151, +0.0061, -0.0041
   * - Hold misses at FF
     - 0
     - 3 scan hops, 6.6 ps in all (worst ``u_store_pipe.s2_line_addr[7]`` to ``parity_address[131]/SI``)
   * - Port skew of ``clk`` at SS, TT, FF (ns)
     - 0.0632, 0.0404, 0.0287
     - 0.0529, 0.0415, 0.0349
   * - Worst register clock edge at TT (ps)
     - 38.4
     - 43.7
   * - Pins over the slew limit at SS
     - 5, worst 376.2 ps
     - 3, worst 424.9 ps (``wire11361/A``)
   * - Router violations
     - 8
     - 9
   * - LVS shorts
     - 0
     - 2
   * - Static IR drop, VDD and VSS
     - 1.91%, 1.85%
     - 1.91%, 1.85%
   * - Cell area (um2)
     - 7,162.8
     - 7,141.8
   * - Signal wire (um)
     - 533,967
     - 526,914
   * - Power at TT (mW)
     - 69.4
     - 69.3

Make stopped at the FAIL verdict, so ``make checks`` ran after it on the same
build: 4 passed and 2 failed. The reset simulation (RTL, synthesized and
ECO netlists), the scan shift of all nine chains (6,791 flops), the Vt mix
(8.6% SLVT) and the RC correlation pass; the stage margins fail at the clock
tree stage (84.5 ps lost against placement, 35 allowed) and the clock check
on insertion (395.2 ps), skew (105.1 ps) and ``u_data_bank3``'s offset
(58.7 ps). ``make check-handoff`` then passed all six timing models of
eco-12 against flat timing (1,514 ports in ``func``, 1,516 in ``shift``,
within 15 ps).

.. code-block:: text

   check_rc_correlation: layer   length um  estimated fF  extracted fF  error %
   check_rc_correlation: M2        62291.8       11758.5       11932.7     -1.5
   check_rc_correlation: M3       147451.7       26761.3       27076.0     -1.2
   check_rc_correlation: M4       111222.7       23626.7       23943.4     -1.3
   check_rc_correlation: M5        96306.9       19793.3       19735.3     +0.3
   check_rc_correlation: M6        66110.5       14257.7       14256.9     +0.0
   check_rc_correlation: M7        43440.8        9502.5        9289.5     +2.3
   check_rc_correlation: slack at global route is -15.0 ps from extracted
   check_rc_correlation: PASS

On route-9 the layers were within 1.6% as well, and the global route's slack
was 38.6 ps from extracted. With resistance-aware layer assignment at global
route (grt-14) the two agree within the 25 ps.

``signoff run signoff/tcu.toml --release -j 6`` then ran on the same build at
commit c233040 (eco-12) and read::

    SIGNOFF FAIL tcu (not signed off): 26 passed; failed: routing, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults

The release judges open items as failures, so the four classes with pending
rows fail: the router violations, the two LVS shorts, hold at FF and the
slew of 3 pins. Release 1.0 is not made.

Runs so-quick-13 and signoff-9: the routed ECO (eco-route-5)
------------------------------------------------------------

The routed ECO joined the chain (commit b468fa9) and ran on eco-12 in a copy
of the clean build (eco-route-5, runs/route.rst); its timing models were
committed (29593dc). ``signoff run signoff/tcu.toml --only
clocks,slack,electrical,routing,lvs -j 6`` (run so-quick-13) then read slack
as failing only on its pending row, with nothing under it::

    FAIL  slack        39 of 40 items passed, 288 s
            fail pending/hold/*: nothing fails under the pending row tcu:slack:hold/*: remove the row

The row was removed and the others were given the new database (6a1291b).
Run signoff-9 is ``make signoff SIGNOFF_ARGS=--record THREADS=10
SIGNOFF_CORES=12`` in the same build at 6a1291b; make found every stage up
to date and ran ``signoff run signoff/tcu.toml -j 12 --record`` (19 min)::

    SIGNOFF OPEN tcu (not signed off): 26 passed; open: routing, lvs, electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8 (eco-12)
     - signoff-9 (eco-route-5)
   * - Setup WNS at SS, TT, FF (ns)
     - +0.0151, +0.2286, +0.3049
     - +0.0151, +0.2271, +0.3049
   * - Hold WNS at SS, TT, FF (ns)
     - +0.0151, +0.0061, -0.0041
     - +0.0151, +0.0120, +0.0053
   * - Port skew of ``clk`` at SS, TT, FF (ns)
     - 0.0529, 0.0415, 0.0349
     - 0.0529, 0.0415, 0.0349
   * - Worst register clock edge at TT (ps)
     - 43.7
     - 43.7
   * - Pins over the slew limit at SS
     - 3, worst 424.9 ps (``wire11361/A``)
     - 3, worst 424.9 ps (``wire11361/A``)
   * - Router violations; LVS shorts
     - 9; 2
     - 9; 2
   * - Static IR drop, VDD and VSS
     - 1.91%, 1.85%
     - 1.91%, 1.85%
   * - Cell area (um2)
     - 7,141.8
     - 7,143.4
   * - Signal wire (um)
     - 526,914
     - 527,088
   * - Power at TT (mW)
     - 69.3
     - 69.3

Setup in mode ``shift`` is +0.4692, +0.7251 and +0.8628 ns at SS, TT and FF,
and hold is as in ``func``. The 15 hold buffers moved hold at FF by 9.4 ps
and cost no setup at SS. The slew, routing and LVS items are the same nets
as on eco-12, each on its pending row.

Make went on to ``make checks`` on the same build, since the verdict was not
FAIL: 4 passed and 2 failed, with the figures of signoff-8. The reset
simulation (RTL, synthesized and routed ECO netlists), the scan shift of
all nine chains (6,791 flops, routed ECO netlist), the Vt mix (8.6% SLVT on
the routed ECO's database) and the RC correlation (route-10) pass; the stage
margins fail at the clock tree stage (84.5 ps lost against placement, 35
allowed) and the clock check on insertion (395.2 ps), skew (105.1 ps) and
``u_data_bank3``'s offset (58.7 ps), both on cts-11, which the routed ECO
does not change. ``make check-handoff`` then passed all six timing models of
eco-route-5 against flat timing (1,514 ports in ``func``, 1,516 in
``shift``, within 15 ps), and ``make checks-bad-eco-route`` showed the routed
ECO's wire check failing on one kept wire moved on this database::

    checks-bad: eco_route_moved_wire failed as it should: [ERROR FLW-0052] FAIL 1 nets outside the changed set have another wire than before the ECO: _00000_

``signoff run signoff/tcu.toml --release --out build/signoff/release -j 10``
then ran on the same build at commit 6a1291b (eco-route-5, 20 min) and read::

    SIGNOFF FAIL tcu (not signed off): 27 passed; failed: routing, lvs, electrical; not applicable: frozen, antenna, levels, faults

The release judges open items as failures, so the three classes with
pending rows fail: the router violations, the two LVS shorts and the slew of
3 pins. Its record check passes 17 of 17, with signoff-9's figures in
runs/signoff.csv. Release 1.0 is not made.

Run signoff-11: the chain of route-13
-------------------------------------

``make eco-route handoff-views`` (route-13, eco-14, eco-route-12 and the
views, runs/route.rst) ended at ten threads in the main build, at commit
d035bca. The views' LEF and Liberty models were copied into handoff/, and
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` ran the sign-off on
eco-route-12's database. It read::

    SIGNOFF FAIL tcu (not signed off): 26 passed; failed: routing, lvs; open: electrical; not applicable: frozen, antenna, levels, faults, record

Routing and LVS failed only on their pending rows, which named nothing that
failed any more::

    fail pending/*: nothing fails under the pending row tcu:routing:*: remove the row
    fail pending/shorts: nothing fails under the pending row tcu:lvs:shorts: remove the row

The two rows were removed from signoff/pending, the slew row took the new
figures, and ``signoff run signoff/tcu.toml -j 12 --record`` ran again on the
same build (signoff-11, about 18 min)::

    SIGNOFF OPEN tcu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-9 (eco-route-5)
     - signoff-11 (eco-route-12)
   * - Setup WNS at SS, TT, FF in ``func`` (ns)
     - +0.0151, +0.2271, +0.3049
     - +0.0118, +0.2307, +0.3070
   * - Hold WNS at SS, TT, FF (ns)
     - +0.0151, +0.0120, +0.0053
     - +0.0185, +0.0121, +0.0043
   * - Setup WNS at SS, TT, FF in ``shift`` (ns)
     - +0.4692, +0.7251, +0.8628
     - +0.4718, +0.7269, +0.8641
   * - Port skew of ``clk`` at SS, TT, FF (ns)
     - 0.0529, 0.0415, 0.0349
     - 0.0530, 0.0420, 0.0356
   * - Worst register clock edge at TT (ps)
     - 43.7
     - 43.2
   * - Pins over the slew limit at SS
     - 3, worst 424.9 ps (``wire11361/A``)
     - 2, worst 472.2 ps (``wire11361/A``)
   * - Router violations; LVS shorts; opens
     - 9; 2; 0
     - 0; 0; 0
   * - Static IR drop, VDD and VSS
     - 1.91%, 1.85%
     - 1.91%, 1.85%
   * - Cell area (um2)
     - 7,143.4
     - 7,144.0
   * - Signal wire (um)
     - 527,088
     - 527,208
   * - Power at TT (mW)
     - 69.3
     - 69.3

DRC passes (258 rules of the deck), and so do the port buffers and every
capacitance limit (worst 18.5 fF against 23.0 fF). The one open class is
the slew of 2 pins at SS and 1 at TT and FF, worst ``wire11361/A``, the net
of ``lsu_st_data[60]`` across the crowded region west of the notch, as on
eco-route-5 (tcu:electrical:slew/* in signoff/pending).

The first ``make signoff`` stopped at the sign-off's failure, so ``make
checks`` ran by itself on the same build before the second sign-off
finished: 4 passed and 2 failed. The reset simulation, the scan shift of all
nine chains (6,791 flops), the Vt mix (8.6% SLVT) and the RC correlation on
route-13 pass::

    check_rc_correlation: worst setup slack at global route -1.7 ps
    check_rc_correlation: worst setup slack extracted 9.3 ps
    check_rc_correlation: M2 -1.3, M3 -1.2, M4 -1.3, M5 +0.3, M6 -0.0, M7 +2.3 (error %)
    check_rc_correlation: slack at global route is -11.0 ps from extracted

The stage margins fail at the clock tree stage (placement +91.4, CTS +6.9,
global route -1.8, detailed route +9.4 ps: CTS loses 84.5 ps against 35
allowed; detailed route gains 11.2 ps and the extracted WNS is 2.5 ps above
post-CTS) and the clock check fails on cts-11 as before (insertion 395.2 ps,
skew 105.1 ps, ``u_data_bank3`` 58.7 ps ahead).

``make check-handoff`` then passed all six timing models of eco-route-12
against flat timing (1,514 ports in ``func``, 1,516 in ``shift``, within 15
ps).

``signoff run signoff/tcu.toml --release --out build/signoff/release -j 10``
ran on the same build at commit 35a9325 (eco-route-12, about 25 min beside
other runs) and read::

    SIGNOFF FAIL tcu (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

The release judges the open slew row as a failure; everything else passes,
routing and LVS included. Its record check passes 17 of 17, with
signoff-11's figures in runs/signoff.csv. Release 1.0 is not made.

Run signoff-12: the routed ECO with slew buffers (eco-route-17)
---------------------------------------------------------------

Eco-route-17 (runs/route.rst) was copied into the main build with its
content stamp, ``make handoff-views THREADS=10`` wrote the views from it,
their LEF and Liberty models were copied into handoff/, the slew row was
removed from signoff/pending, and ``signoff run signoff/tcu.toml -j 12
--record`` ran on the build at commit eeeedef (about 20 min beside other
runs)::

    SIGNOFF PASS tcu: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-11 (eco-route-12)
     - signoff-12 (eco-route-17)
   * - Setup WNS at SS, TT, FF in ``func`` (ns)
     - +0.0118, +0.2307, +0.3070
     - +0.0117, +0.2303, +0.3066
   * - Hold WNS at SS, TT, FF (ns)
     - +0.0185, +0.0121, +0.0043
     - +0.0185, +0.0115, +0.0039
   * - Setup WNS at SS, TT, FF in ``shift`` (ns)
     - +0.4718, +0.7269, +0.8641
     - +0.4718, +0.7269, +0.8641
   * - Port skew of ``clk`` at SS (ns)
     - 0.0530
     - 0.0530
   * - Worst register clock edge at TT (ps)
     - 43.2
     - 43.2
   * - Electrical (slew, capacitance, port buffers)
     - open, 2 pins over the slew limit at SS
     - 13 of 13 pass
   * - Router violations
     - 0
     - 0
   * - Static IR drop, worse rail
     - 1.91%
     - 1.91% (13.4 mV)
   * - Placed cells; cell area (um2)
     - 48,690; 7,144.0
     - 48,692; 7,144.2
   * - Signal wire (um)
     - 527,208
     - 527,235
   * - Power at TT (mW)
     - 69.3
     - 69.3

``make checks THREADS=2`` ran on the same build beside the sign-off: 4
passed and 2 failed, as on signoff-11. The reset simulation, the scan shift
of all nine chains (6,791 flops), the Vt mix (8.6% SLVT) and the RC
correlation pass; the stage margins fail at the clock tree stage (CTS loses
84.5 ps against 35 allowed) and the clock check fails on cts-11 (insertion
395.2 ps, skew 105.1 ps, ``u_data_bank3`` 58.7 ps ahead). Both stay in
signoff/pending.

Run rebuild-14 (runs/index.rst) is ``make grt THREADS=5`` and ``make
signoff THREADS=10 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` in a clean clone
at commit cfee3ed with an empty build folder. It read SIGNOFF OPEN with 28
passed, open electrical, as signoff-11, its record left runs/signoff.csv as
committed, and its ``make checks`` gave 4 passed and 2 failed, as above.

``make check-handoff THREADS=3`` then passed all six timing models of
eco-route-17 against flat timing (1,514 ports in ``func``, 1,516 in
``shift``, within 15 ps).

Release run: ``signoff run signoff/tcu.toml --release --out
build/signoff/release -j 12`` on the same build, with the files of commit
eeeedef (about 22 min beside other runs), read::

    SIGNOFF PASS tcu: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check passes with signoff-12's figures in runs/signoff.csv. This
is release 1.0 of ``tcu``: the flow, views and pending rows of commit
eeeedef and this record. The own checks of the stage margins and the clock
tree still fail on this build (above); they stay in signoff/pending.
