Routing
=======

Routing runs in three stages, each saving its database. The global route
stage (flow/global_route.tcl) routes M2 to M7 and times the result; the
detailed route stage (flow/detail_route.tcl) routes along its guides; the
finishing stage (flow/finish.tcl) fills the rows and writes the final
database, DEF, netlists, picture and SPEF. The ECO stage (flow/eco.tcl) then
repairs slew, setup and hold on the extracted parasitics and routes the
changed nets again. Runs route-1 to route-3 used one script for all of it
(flow/route.tcl, since split), with a 0.25 layer adjustment on every layer
and a setup repair at global route.

Runs route-1 and route-2: repair at global route
------------------------------------------------

Route-1 starts from the cts-3 database and route-2 from cts-4, both with the
routing script of commit eaf8577. Global routing converged in both, after 12
extra iterations, but timing on its parasitics read far below the clock tree
stage::

    route: global route, setup WNS -158.1 ps, TNS -23426.1 ps, hold WNS -47.9 ps   (route-1)
    route: global route, setup WNS -237.4 ps, TNS -91252.8 ps, hold WNS -78.7 ps   (route-2)

The same paths met by +47.3 and +31.2 ps after the tree. Global routes are
much longer than the placement's Steiner estimate on some nets. The skid
buffer's data net into ``u_store_pipe.s2_data[125]`` reads 18.9 fF of wire
on the placement estimate and 57.4 fF on its global route, and the maximum
slew misses rose from 4 after the tree to 342 at global route. Route-1's
repair met setup on these parasitics with 182 resizes (146 of them threshold
voltage swaps) and 2 buffers, and then inserted hold buffers at 398 endpoints.
Routing the changed nets again (``global_route -end_incremental``) ran for
more than 30 minutes without finishing, in both runs, and both were stopped.

Run route-3: threshold voltage repair, detailed route
-----------------------------------------------------

Route-3 (commit 394822a) repairs setup at global route only with threshold
voltage swaps and footprint-matched sizes, and leaves hold and slew to the
ECO stage on extracted parasitics. It starts from cts-4, which eight threads
rebuilt with the same figures as four. The repair resized 466 cells (336
threshold voltage swaps, 130 larger cells), and the changed nets were routed
again within minutes. The slack that the repair had reached on the old routes
(+25.3 ps) did not hold on the new ones::

    route: repaired, setup WNS -116.2 ps, TNS -25363.5 ps, hold WNS -82.8 ps

Detailed routing then converged slowly on M2 and M3. Violations after each
iteration, with eight threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13 to 16
     - 17
     - 18 to 20
   * - Violations
     - 37,181
     - 17,448
     - 18,005
     - 3,669
     - 1,656
     - 1,033
     - 797
     - 563
     - 284
     - 237
     - 111
     - 94
     - 46
     - 34 to 33
     - 339
     - 57 to 47

The first three iterations took about 18, 17 and 14 minutes. From iteration
13 to 16 the count stayed at 33 or 34 (M2 and M3 spacing, end-of-line and
shorts, and three V3 cut spacings), at about four minutes an iteration. The
router then widened its rip-up, which raised the count to 339 and brought it
back to 47 after iteration 20. The run was stopped there, unfinished, after
about 2 hours of detailed routing.

A padding of one site on each side of the 2,464 tag flops, set with
``set_placement_padding`` before global placement, was tried to spread the
tag array. It gave exactly the placement of place-5 (WNS -28.8 ps, TNS -52.7
ps, 57.5%), because the global placer does not read instance padding and the
padding is not saved in the database for the later stages. It was dropped.

Global route of route-3
-----------------------

Global routing used 46% of the resources after derating, unevenly by layer,
from ``build/tcu/logs/6_route.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              326617        163541           50.07%             0 /  0 /  0
    M3              447297        272802           60.99%             0 /  0 /  0
    M4              343234        163280           47.57%             0 /  0 /  0
    M5              347617        159866           45.99%             0 /  0 /  0
    M6              241346         89002           36.88%             0 /  0 /  0
    M7              256473         50749           19.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 625686 um

The total is 1.53 times the placement's 407,758 um of half-perimeter wire
length, but single long nets detour much more. The guides of the two-pin net
``net7495`` (108.8 um half perimeter) add up to 74 um on M2, 141 on M3, 70 on
M4, 99 on M5 and 34 on M6, and its wire capacitance on the global route is
three times the placement estimate. The removal of overflow in the 12 extra
iterations moves such nets off the crowded lower layers by long detours,
while M6 and M7 stay lightly used. That explains most of the 200 ps gap
between the post-CTS and global route slack.

The estimated congestion (RUDY) of the route-3 global route shows where the
lower layers crowd. The picture below was made from ``6_1_grt.odb`` with
OpenROAD's ``save_image`` and its RUDY heat map. The notch at the northeast is
outside the core and reads as full.

.. image:: route_congestion.png
   :width: 480
   :alt: Estimated routing congestion of route-3, hot west of the notch

The hot region lies west of the notch and north of the mask macros, about
x = 37 to 64 um and y = 62 to 126 um. It holds 8,156 cells of the cts-4
database, among them 520 of the 1,440 tag flops and the four compare ports
that read them, which the plan names as a known risk. The lines of the tag
array are placed there as densely as anywhere else, although each tag bit
fans out to the store, both load and the snoop compares and the drain's line
walk.

Global route trials grt-a to grt-c: layer adjustments
------------------------------------------------------

Route-3's global route crowded M2 and M3 (50% and 61% used) while M7 stayed
at 20%, and its overflow removal detoured long nets by up to three times
their half perimeter (15 extra iterations in its log). The layer adjustment
sets how much of each layer the global router may offer, so a higher figure
on M2 and M3, which also carry the cells' pin access, and a lower one on M5 to
M7 should send long nets up rather than around. Three trials routed the
cts-5 database globally (same database as route-4 below) with only the
adjustments changed, five threads each:

.. list-table::
   :header-rows: 1

   * - Trial
     - M2 / M3 / M4 / M5 to M7
     - Result
   * - route-3
     - 0.25 on every layer
     - converged after 15 extra iterations, 625,686 um, WNS -237.4 ps, TNS
       -91,252.8 ps, hold -78.7 ps
   * - grt-a
     - 0.5 / 0.4 / 0.15 / 0.15
     - not converged after 10 extra iterations in about 10 minutes, stopped
   * - grt-b
     - 0.4 / 0.3 / 0.2 / 0.1
     - converged after 7 extra iterations in 165 s, 594,464 um, WNS -54.9 ps,
       TNS -405.4 ps, hold -35.2 ps
   * - grt-c
     - 0.6 / 0.5 / 0.3 / 0.15
     - not converged after 9 extra iterations in about 10 minutes, stopped

The lines of grt-b's log::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              257155        125223           48.70%             0 /  0 /  0
    M3              411918        236701           57.46%             0 /  0 /  0
    M4              346176        158485           45.78%             0 /  0 /  0
    M5              393047        162929           41.45%             0 /  0 /  0
    M6              311668        106312           34.11%             0 /  0 /  0
    M7              335259         70350           20.98%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 594464 um
    TRIAL setup -54.9 tns -405.4 hold -35.2

Taking capacity from M2 to M4 alone (grt-a, grt-c) left the router short of
room in the crowded area; giving M5 to M7 more at the same time (grt-b) let
the long nets climb, and the WNS came within 86 ps of the post-CTS figure
instead of 269 ps. The figures of grt-b went into flow/global_route.tcl and
flow/eco.tcl.

Run route-4: repair at global route made timing worse
-----------------------------------------------------

Route-4 (commit before f036e92, grt-b's adjustments, eight threads) routed
the cts-5 database globally with the same result as grt-b, and then ran the
footprint-matched setup repair of route-3 with an incremental route::

    route: global route, setup WNS -54.9 ps, TNS -405.4 ps, hold WNS -35.2 ps
    [INFO RSZ-0051] Resized 35 instances: 8 up, 0 up match, 0 down, 27 VT
    route: repaired, setup WNS -75.4 ps, TNS -7737.6 ps, hold WNS -31.6 ps

The repair met setup on the old routes (WNS +25.1 ps in its own table), but
the incremental route of the nets around the 35 cells routed them again
longer, and the TNS grew nineteenfold. The repair was dropped: the global
route stage now only routes, checks antennas and times, and all repair is
done by the ECO stage on extracted parasitics. Route-4 was stopped in its
detailed route, and route-5 started from the unrepaired global route.

Run route-5: the first finished detailed route
----------------------------------------------

Route-5 (commits f036e92 and c04cf3f, eight threads) starts from the cts-5
database. The global route stage gave grt-b's result (594,464 um, 7 extra
iterations, WNS -54.9 ps, TNS -405.4 ps, hold -35.2 ps, 238 s). The detailed
route ran its 30 iterations in 1 h 31 min; the violation count after each::

    27124 12106 13979 2440 1160 682 473 368 259 144 44 29 26 26 9 9 6 26 7 7 5 5 5 5 5 5 5 5 5
    route: detailed route left 5 violations

Route-3 had 37,181 after iteration 0 and took 54 minutes for its first three
iterations against 41 here. The wire is 506,419 um (M2 59,992, M3 141,371,
M4 105,735, M5 94,921, M6 62,637, M7 41,761) with 634,485 vias.

All five violations lie at the inner corner of the L, within 3 um of
(70.2, 70.2): three shorts on M2 and M3 between ``snp_addr[0]``, ``net6552``,
``net9948`` and ``_06482_``, one short on M5, and one spacing of ``net6552``
to the notch's edge. The notch's first pins start 2 um from the corner and
the tag compare logic lies just west of it, so wires from both sides squeeze
round the corner. Keeping the pins further from the corner is a floorplan
change, left for the next pass; the ECO stage routes the nets of the last
violations again.

The finishing stage then met two problems, both found in a trial on a
detailed route stopped after two iterations (its own scratch build):
``filler_placement`` stopped with ``DPL-0050 No fillers found for RVTN``,
since each gap takes fillers of its neighbours' threshold voltage and only
the LVT fillers were offered; and sign-off's parasitics check found 829 nets
without parasitics and its power check stopped with ``the parasitics do not
fit the layout (pin cmp_single_thread_req[1]:20 not found)``. The 829 nets
are the nets of output ports driven by a register that synthesis named after
the port, so the register and the net share a name and a SPEF node
``name:20`` reads as a pin of the register. The finishing stage now offers
the fillers of all three flavours and renames those 829 nets (ports and
registers keep their names); on the renamed trial database, sign-off's
parasitics, power and equiv checks passed.

Extracted timing of route-5 (``build/tcu/reports/detailed_route_summary.txt``)::

    summary: cells 43456 setup_wns_ps -161.4 setup_tns_ps -26539.5 hold_wns_ps -17.3
             setup_wns_ff_ps 312.0 hold_wns_ss_ps -5.0 hold_tns_ps -434.0 drc 5

The extracted WNS is 106 ps below the global route's -54.9 ps. The worst
path ends at ``lsu_st_done``: an ``OR5x1`` drives 22.9 fF (358 ps slew) and
the path collects 1,312 ps of logic and wire. The second starts at
``u_tags.g_line[13].thread_q``, whose clock pin sees a 150 ps edge: the
register sits at y = 55 um, 65 um from the other 13 registers of its gated
clock leaf and from the leaf's buffer, which are at y = 120 to 139 um.
Sixteen clock leaves had register pins above 60 ps at SS (153 pins), all on
gated clocks of the store skid, the load pipes' stages and three tag lines.
The ECO stage repairs these.

Run eco-1: a routed ECO that rerouted the whole block
-----------------------------------------------------

The first ECO stage (now flow/eco_route.tcl, ``make eco-route``) read
route-5's final database and SPEF, removed the fill, buffered the nine scan
outputs, split the 28 clock nets whose register pins read over 55 ps at SS,
and repaired slew, setup and hold::

    eco: routed, setup WNS -161.4 ps, TNS -26539.5 ps, hold WNS -17.3 ps
    eco: 28 clock nets split
    [INFO RSZ-0051] Resized 78 instances: 20 up, 0 up match, 0 down, 58 VT
    [INFO RSZ-0032] Inserted 621 hold buffers.
    eco: 5 nets with router violations added
    eco: 799 cells changed, wires of 940 nets destroyed

(Its first try, without locking the unchanged cells during legalization,
changed 18,093 cells and destroyed the wires of 30,828 nets; it was stopped
and the lock added.) The splits alone took the setup WNS from -161.4 to
-134.6 ps, and the repair met setup on the old parasitics (+5.6 ps). Its
detailed route, though, did not route only the 940 nets: the first iteration
ran over the whole die as in a full route, with the violation count rising
to 87,268 at 80% of it, three times route-5's first iteration. The run was
stopped after 45 minutes, since it would not end within this pass. The
script stays in the repository as ``make eco-route``, outside the sign-off
chain; why the router treats the kept wires so is open.

Runs eco-2 to eco-4: threshold voltage swaps in place
------------------------------------------------------

A cell of another threshold voltage has the same outline and pins in the
kit, so swapping it changes no wire. The ECO stage (flow/eco.tcl) now only
runs ``repair_timing -setup -sequence vt_swap -skip_last_gasp`` on route-5's
extracted parasitics and checks that no cell was added, moved or resized.
Eco-2 and eco-3 then filled the rows again (the fillers follow their
neighbours' implant) and extracted; eco-4 keeps route-5's fill.
A trial on route-5 without ``-skip_last_gasp`` also sized up 7 cells, which
would have needed routing.

Eco-2 swapped registers too (188 swaps). Setup was met, but hold at FF fell
from -17.3 to -43.0 ps, since a faster register shortens the scan path to
the next register of its chain, which has no logic between::

    summary: cells 43456 setup_wns_ps 11.5 setup_tns_ps 0.0 hold_wns_ps -43.0 ...
    -43.0   slack (VIOLATED)   u_tags.g_line[13].thread_q (now SDFHx1_ASAP7_75t_SL) to u_tags.g_line[8].thread_q/SI

Eco-3 kept the 6,883 registers out of the swaps::

    [INFO RSZ-0051] Resized 152 instances: 0 up, 0 up match, 0 down, 152 VT
    summary: cells 43456 setup_wns_ps 11.3 setup_tns_ps 0.0 hold_wns_ps -13.5 setup_wns_ff_ps 312.2
             hold_wns_ss_ps -4.8 hold_tns_ps -422.2 drc 5 runtime_s 267

Its sign-off run found what the stage's own summary did not::

    FAIL  parasitics   0 of 3 items passed, 240 s
            fail SS: 393 of 44592 loaded nets have no or partial parasitics (unrouted or open?): _00008_, ...

In 7_eco.odb those 393 nets, the nets around the swapped cells, had no wire
left (6_final.odb: every signal net routed). The swaps were made by the
resizer with the global route opened, since without it the resizer crashes
in the global router's callback (``grt::GlobalRouter::addDirtyNet``, signal
11), and that callback dropped the wires. The stage's own timing read those
nets without wire capacitance, so its +11.3 ps was optimistic. That run was
stopped and its figures are not used.

Eco-4 (the committed stage) chooses the swaps in the same way, writes them
to a list, and applies them in a session of its own (scripts/eco_apply.py),
where no router is loaded; that script fails if any routed net loses its
wire. A third session writes the netlists, picture and SPEF. In a trial of
one swap (``_48822_`` to ``INVx1_ASAP7_75t_SL``) in such a session, both of
its nets kept their wires. Eco-4::

    eco: 152 threshold voltage swaps written to build/tcu/7_eco_swaps.txt
    eco_apply: 152 swaps applied, 44592 routed nets kept their wires
    summary: cells 43456 swaps 152 setup_wns_ps 4.2 setup_tns_ps 0.0 hold_wns_ps -17.3
             setup_wns_ff_ps 312.0 hold_wns_ss_ps -5.0 hold_tns_ps -434.0 drc 5 runtime_s 201

Setup is met at SS on the flow's own extraction (+4.2 ps from -161.4 ps);
hold is as after route-5. Given a swap list whose old master is wrong,
scripts/eco_apply.py stops with ``eco_apply: FAIL place8141 is
BUFx2_ASAP7_75t_L, not WRONG_MASTER``. The hold misses, the slow clock
edges, the scan output buffers and the five router violations remain for a
routed ECO; runs/signoff.rst gives the sign-off of this database.

Run eco-route-1: a routed ECO that keeps the other wires
--------------------------------------------------------

Eco-1 rerouted the whole block. Its steps, run again on eco-4's database,
showed the cause: ``global_route -end_incremental`` without
``-allow_congestion`` reroutes every net that crosses a full gcell and
destroys its detailed wire.

.. code-block:: text

   lost wires after end_incremental: 2830, outside touched: 2372

The reworked stage (``make eco-route``, commit 10fa1c5) repairs slew and hold
on the extracted parasitics, legalizes with the unchanged cells locked,
destroys only the changed nets' wires, routes globally with
``-allow_congestion``, and writes every other wire back as FIXED, so that the
detailed router leaves it. A check then compares each kept wire, shape by
shape, with the database before the ECO and fails on any difference; moving
one point of one kept wire by 36 nm makes it fail (``FAIL 1 nets outside the
changed set have another wire than before the ECO``). On eco-4's database (a
scratch build, four threads) it inserted 58 slew and 332 hold buffers,
changed 411 cells and 848 nets, and held 44,134 nets. The router's pin access
and track assignment still cover the whole die (15 minutes), and its
violations fell from 9,475 after iteration 0 to 205 after iteration 12. It
stopped in iteration 13 with ``DRT-1231 Pin tags[521]/SI does not have access
point`` on a held net, after 1 h 30 min. The stage is therefore not in the
sign-off chain, and no routed figure exists for it.

Run route-7: hold repair at global route
----------------------------------------

On cts-6's tree (runs/cts.rst) global route read -66.1 ps of setup and -87.1
ps of hold at FF (route-6), with the worst hold paths on the scan inputs of
the tags' thread registers, whose gated leaf reaches 65 um across the block.
Route-7 (commits e14029c to 004f439, fourteen threads) repairs hold at global
route. Four forms were tried in turn.

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - Router incremental, global route parasitics live
     - The resizer rerouted after each buffer; stopped after over 10 minutes
   * - Parasitics read back from a SPEF, router not incremental
     - The resizer still rerouted after each buffer
   * - SPEF and placement estimates, then ``global_route`` again
     - setup -54.1 ps, hold -7.9 ps, but the second call routed nothing new
       and 216 nets had pins without a route (EST-0026)
   * - SPEF and placement estimates, router incremental around the repair
     - 150 hold buffers; setup -137.9 ps, TNS -32,317.7 ps, hold -43.0 ps

The last form went on to detailed route. The incremental route detoured the
nets that legalization disturbed, as in route-4, and the worst setup path now
starts at ``u_tags.g_line[13].thread_q``, whose clock arrives at 385.1 ps
against 243.6 ps at the capturing clock gate. So the spread leaf costs setup
at launch as well as hold at capture.

Route-7's detailed route took 1 h 11 min on fourteen threads and ended after
30 iterations with one violation, an M2 spacing of ``_10888_`` to the notch's
edge at (70.19, 77.29) um, 7 um above the inner corner that route-5's five
violations crowded.

.. code-block:: text

   violations by iteration: 30672 13850 15237 3188 1435 806 411 236 138 114 39 27 27 1 ... 1

On the finishing stage's extraction the routed block read -57.4 ps of setup
at SS (TNS -1,880.0 ps) and -14.9 ps of hold at FF (-4.8 ps at SS), so
detailed route gained 80.5 ps of setup and 28.1 ps of hold over the global
route after the incremental hold repair.

Run eco-5: threshold voltage ECO on route-7
-------------------------------------------

The ECO stage (commit 004f439) chose 24 threshold voltage swaps with the
6,883 registers held, applied them without the router, and kept every one of
the 46,537 routed nets' wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 / eco-4
     - route-7 / eco-5
   * - Setup WNS at SS, routed (ps)
     - -161.4
     - -57.4
   * - Setup WNS at SS after the ECO (ps)
     - +4.2
     - +6.3
   * - Swaps
     - 152
     - 24
   * - Hold WNS at FF after the ECO (ps)
     - -17.3
     - -14.9
   * - Router violations
     - 5
     - 1
   * - Cells
     - 43,447
     - 45,409

.. image:: route.png
   :width: 480
   :alt: Routed layout of tcu after the threshold voltage ECO (run eco-5)

Run route-8: split clock leaves and a full second global route
---------------------------------------------------------------

Run route-8 starts from cts-9, the clock tree stage with split leaves and a
20 ps hold margin (runs/cts.rst), on the place-6 database. Its global route
first read a setup WNS of -75.8 ps and a hold WNS of -29.5 ps at FF. The
stage's hold repair and the incremental route after it then took setup to
-121.1 ps (TNS -2,905 to -19,907 ps) and hold to -33.2 ps, since the
incremental route detoured the nets around the moved cells. Two trials
started from the same cts-9 database:

.. list-table::
   :header-rows: 1

   * - Trial
     - After global route
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
     - Hold WNS at SS (ps)
   * - route-8 as first run
     - hold repair, incremental route
     - -121.1
     - -19,906.7
     - -33.2
     - 
   * - grt-9a
     - no hold repair
     - -75.8
     - -2,905.4
     - -29.5
     - -7.6
   * - grt-9b
     - hold repair, full second route
     - -77.2
     - -8,963.5
     - -20.6
     - +23.3

The flow's global route stage now routes the block again in full after the
hold repair, as in grt-9b, and route-8's detailed route starts from grt-9b's
database (made by the committed stage at 7 threads in a folder of its own).
Detailed route of route-8 took 30 iterations (6,148 s at 14 threads) and
left one violation, again an M2 spacing to the notch's edge obstruction, at
(70.19, 70.65) um just above the inner corner. Figures from each stage's
summary in build/tcu/reports, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7
     - route-8
   * - CTS: setup WNS, hold WNS (ps)
     - +51.9, +2.1
     - -10.9, +16.5
   * - Global route: setup WNS, TNS (ps)
     - -137.9, not recorded
     - -77.2, -8,963.5
   * - Global route: hold WNS (ps)
     - -43.0
     - -20.6
   * - Routed, extracted: setup WNS, TNS (ps)
     - -57.4, -1,880.0
     - -65.9, -436.8
   * - Routed, extracted: hold WNS, TNS at FF (ps)
     - -14.9, -568.0
     - -3.7, -5.7
   * - Routed: hold WNS at SS (ps)
     - -4.8
     - +12.4
   * - Router violations
     - 1
     - 1
   * - Cells
     - 45,409
     - 48,615

Run eco-7 is the ECO stage on route-8, with the hold swaps below. Three hold
swaps took hold at FF from -3.7 to -1.3 ps, and 26 setup swaps took setup at
SS from -65.9 to +9.5 ps, with every routed net keeping its wire. The one
hold miss left is a scan hop from ``u_store_pipe.s2_lines[17]``, already RVT,
to ``tag_parity[345]/SI``, whose clock arrives 64.7 ps later at FF. No cell
on that hop can be slowed further.

Run eco-8 is the ECO stage again on route-8, after sign-off (signoff-4) read
two input-port hold paths at -3.6 and -3.1 ps that the stage had not flagged:
``lsu_st_data[3]`` to ``store_head_data[3]/D`` and ``lsu_st_data[11]`` to
``store_tail_data[11]/D``. The hold swaps now take every register input within
5 ps of a miss, and where the walk finds no cell to slow, they slow the
capturing register, since an RVT ``SDFHx1`` has the shorter hold time (on the
scan hop into ``tag_parity[345]/SI`` at FF, LVT -1.3 ps, RVT +2.0 ps, SLVT
-4.9 ps). Twelve hold swaps took hold at FF from -3.7 to +2.0 ps on the stage's
parasitics, and 26 setup swaps took setup to +9.5 ps, with every routed net
keeping its wire (38 swaps in all).

Hold by threshold voltage (trial eco-6)
---------------------------------------

The resizer repairs hold only with buffers, and buffers need routing, which
the routed ECO could not yet do (eco-route-1). The ECO stage therefore also
repairs hold by slower threshold voltages. From each register input that
misses hold, it walks back along the input with the least hold slack to the
first cell with at least 40 ps of setup slack at SS, and swaps that cell to
the next slower flavour (SLVT to LVT, LVT to RVT). The launching register of
a scan hop is a candidate too, since the hop has no logic. On route-7's
routed database (trial eco-6), one round slowed 120 cells and took hold at FF
from -14.9 to -5.5 ps with setup unchanged. A second round found no further
cell within four stages of the remaining misses.

Slew by threshold voltage (trial eco-9)
---------------------------------------

Sign-off read 79 pins over the 320 ps slew limit at SS on eco-8, on long
register and hold-buffer nets that the clock tree stage had repaired on
placement parasitics. The ECO stage now first swaps the driver of every such
pin to SLVT, registers included, since a cell of another threshold voltage
keeps its outline and its wires. The hold repair that follows never slows a
cell swapped for slew. Run on route-8's routed database in a scratch build
(four threads), the stage read 83 pins over the limit on its own SPEF, and
19 swaps left 36 on eight drivers, every one now SLVT. The worst, on
``load_head_addr[24]``'s net, fell from 517.1 to 456.2 ps, so a long net that
the tree stage left unbuffered still needs a buffer and a routed ECO.
The hold swaps then took hold at FF from -3.7 to +2.0 ps as on eco-8, and the
setup swaps needed were 15 in place of 26.

.. code-block:: text

   eco: 83 pins over the slew limit
   eco: 19 drivers swapped to SLVT for slew, 36 pins left over the limit
   eco: hold round 1, 12 cells slowed, setup WNS -65.9 ps, hold WNS 2.0 ps

Repairs at global route (trials grt-10 and grt-11)
--------------------------------------------------

A clean build of commit ecd879c at twelve threads (place-7 and cts-10 below)
was taken through global route twice. Its first route read -75.0 ps of setup
(TNS -300.3 ps) and -9.1 ps of hold.

- Trial grt-10 added ``repair_design`` with 20% slew and capacitance margins
  on the global route's SPEF, before and after the hold repair, then routed
  again in full. Setup went to -411.4 ps (TNS -220,841.1 ps) and the pins
  over the slew limit from 37 to 83. A wire buffer (``BUFx12f``) stood 9 um
  from the driver of a 124 um net from the notch's west side to
  ``store_head_data[78]``, whose D pin then saw a 690 ps edge. On cts-9 the
  same change read -109.3 ps, against grt-9b's -77.2 ps.
- Trial grt-11 kept only the hold repair (53 buffers) and the second route.
  Setup went to -315.6 ps (TNS -114,105.6 ps). The worst path starts at
  ``u_tags.g_line[24].thread_q``, whose 59.3 fF output net gained 400 ps of
  wire on the second route.

.. code-block:: text

   route: global route, setup WNS -75.0 ps, TNS -300.3 ps, hold WNS -9.1 ps
   route: after hold repair, setup WNS -315.6 ps, TNS -114105.6 ps, hold WNS -24.1 ps

The stage therefore routes once and repairs nothing. The hold it had to mend
was within 10 ps after the tree stage's 20 ps margin, and the ECO stage's
threshold voltage swaps take the rest on the routed block.

Runs route-9 and eco-10: the clean build
----------------------------------------

``make signoff THREADS=12 SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` ran in a
clean clone with an empty build folder. It started at commit ecd879c and was
resumed three times in the same build, each time after a commit that changed
only the stage that had stopped or a later one, so make redid that stage and
the ones after it:

- 10a16b9 and 64056eb (global route), after trials grt-10 and grt-11 above;
- 24b38df (``scripts/gds.py``), when the ECO's GDS stream stopped on
  KLayout's warning that the new M2 and M3 obstructions (DEF purpose BLK) have
  no mask layer.

Synthesis, placement (place-7) and the clock tree (cts-10, runs/cts.rst) ran
once. Global route (grt-12) routed once and repaired nothing: setup -75.0 ps
(TNS -300.3 ps), hold -9.1 ps, 39 pins over the slew limit, in 4 minutes.
Detailed route (route-9) took 1 h 57 min at twelve threads and ended after 30
iterations with 8 violations.

.. code-block:: text

   violations by iteration: 32623 15874 17188 4250 2038 1247 835 617 500 412 238 166 130 68 40 36 36 51 32 30 28 17 17 17 17 19 15 15 8 8 8

Six of the eight lie at the lower edge of the new 0.5 um M3 obstruction along
the notch's south edge (y 69.70 to 69.92 um, x 84.8 to 121.9 um), where
route-8 had none: M3 wires that reach the notch's south pins from below now
end against it. The M2 strip along the west edge left no violation there. The
other two are M3 spacings inside the block. The M3 strip is therefore to be
dropped and the M2 strip kept; that change has not been run.

On the finishing stage's extraction, route-9 read -36.7 ps of setup at SS
(TNS -60.3 ps, against -436.8 ps on route-8) and -14.1 ps of hold at FF
(-8.4 ps at SS). Without the hold repair and second route at global route,
detailed route gained 38.3 ps of setup over global route and lost 5.0 ps of
hold.

Run eco-10 is the ECO stage on route-9: 7 slew swaps, 99 hold swaps in three
rounds and 2 setup swaps, 108 in all, with every routed net keeping its
wire. Setup at SS went to +7.0 ps on the stage's own parasitics.

.. code-block:: text

   eco: routed, setup WNS -36.7 ps, TNS -60.3 ps, hold WNS -14.1 ps
   eco: 30 pins over the slew limit
   eco: 7 drivers swapped to SLVT for slew, 7 pins left over the limit
   eco: hold round 1, 67 cells slowed, setup WNS -36.7 ps, hold WNS -6.0 ps
   eco: hold round 2, 31 cells slowed, setup WNS -36.7 ps, hold WNS -5.8 ps
   eco: 108 threshold voltage swaps written to build/tcu/7_eco_swaps.txt
   summary: cells 48985 swaps 108 setup_wns_ps 7.0 setup_tns_ps 0.0 hold_wns_ps -5.8

Hold stays at -5.8 ps at FF on four scan hops into the store skid's head
registers (worst ``u_store_pipe.s2_data[53]`` to ``store_head_data[32]/SI``).
Both registers are RVT already, and the capturing clock arrives 35.6 ps after
the launching one, so only a hold buffer, and with it the routed ECO, can
mend them.

Run eco-11: the launching leaf of a scan hop
--------------------------------------------

Where a scan hop still misses hold after the walk, the ECO stage now slows the
leaf buffer that clocks the launching register to RVT, and takes the swap
back if setup or hold ends worse. On route-9 the four hops of eco-10 hang on
two leaves of ``u_store_pipe.s2_clk`` (``BUFx8`` SLVT, 9 and 10 registers).
A scratch run first showed that the next slower flavour (LVT) gave -3.0 ps,
and RVT +0.9 ps, with setup unchanged. Run eco-11 is the stage in the clean
build at commit 347046d:

.. code-block:: text

   eco: clkbuf_leaf_19_u_store_pipe.s2_clk slowed to RVT, setup WNS -36.7 ps, hold WNS -1.4 ps
   eco: clkbuf_leaf_17_u_store_pipe.s2_clk slowed to RVT, setup WNS -36.7 ps, hold WNS 0.9 ps
   eco: 110 threshold voltage swaps written to build/tcu/7_eco_swaps.txt
   summary: cells 48985 swaps 110 setup_wns_ps 7.0 setup_tns_ps 0.0 hold_wns_ps 0.9

Runs grt-13 and grt-14: resistance-aware layers for critical nets
-----------------------------------------------------------------

Run grt-13 is the global route of cts-11 (runs/cts.rst) in the clean build of
commit ef2f033 at ten threads. It needed 10 extra iterations for overflow,
routed 626,378 um and read setup -147.3 ps (TNS -9,457.2 ps) with 91 pins over
the slew limit, against -75.0 ps and 39 on grt-12. The worst path runs from
``u_tags.g_line[8].thread_q`` at the north edge to ``store_head_data[94]`` at
the south edge, and two of its nets carry most of the loss:

.. code-block:: text

     7   37.8  157.6   52.3  522.1 ^ place8959/Y (BUFx3_ASAP7_75t_L)
     2    1.5   85.2  199.9  722.0 v _64383_/Y (INVx1_ASAP7_75t_R)
   ...
     1   44.4   18.0   33.9 1453.6 v place7104/Y (BUFx10_ASAP7_75t_L)
     1   13.6   41.9  255.5 1709.0 v place7103/Y (BUFx10_ASAP7_75t_L)
                            -147.3   slack (VIOLATED)

``net7104`` joins two placement buffers 80.8 um apart (half perimeter) and
read 44.4 fF, about twice its length's worth at the fitted 0.2 fF/um; its
guides run over every layer from M2 to M7. The slew misses sit on nets of the
same kind, 62 to 97 um long with 2 to 17 pins (``net10020``, ``net10483``,
``load_head_addr[59]``'s output), all under the clock tree stage's 100 um wire
limit. The congestion iterations detour them, and on M2 and M3, whose fitted
resistance is 4 to 6 times that of M6 and M7, the detour costs the most.

Two trials on the same tree, each at two threads in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Router options added
     - Wire (um)
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Slew pins
   * - grt-13
     - none
     - 626,378
     - -147.3
     - -9,457.2
     - -19.2
     - 91
   * - grt-13a
     - ``-critical_nets_percentage 10``
     - 626,378
     - -147.3
     - -9,457.2
     - -19.2
     - 91
   * - grt-13b
     - ``-critical_nets_percentage 10 -resistance_aware``
     - 621,753
     - -1.8
     - -3.2
     - -13.2
     - 45

The timing priority alone changed no wire. With resistance-aware layer
assignment the critical nets go to the upper layers and the loss from the
clock tree stage (+6.9 ps) to global route is 8.7 ps, against 154.2 ps. The
stage takes both options (commit 229fd63), and the detailed route of grt-13
was stopped after about 19 minutes, in pin access, before its first
iteration. Run grt-14 is
the stage at that commit in the same build, resumed from global route at ten
threads. It gave the figures of grt-13b to the last digit:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 621753 um
   route: global route, setup WNS -1.8 ps, TNS -3.2 ps, hold WNS -13.2 ps
   route: 45 pins over their slew limit

Run route-10: the detailed route of grt-14
------------------------------------------

Run route-10 is the detailed route of grt-14 in the same build at ten
threads. Its violations fell more slowly than route-9's from the fourth
iteration on, and the thirteenth to the seventeenth iteration took 8 to 17
minutes each, with one thread busy for most of it. The stage took 2 h 53 min
and ended after 30 iterations with 9 violations:

.. code-block:: text

   violations by iteration: 32273 17416 18942 5564 2988 1925 1267 884 653 481 251 188 177 157 112 101 88 92 43 34 32 31 31 28 28 28 28 20 11 9 9

The violations of the fifteenth iteration's report (metal spacing, end of
line keep-out, shorts and cut spacing on M2 to M4) lie in the region west of
the notch and north of the mask macros, x 30 to 60 um and y 65 to 100 um,
which the RUDY map of route-3 above already showed as the most crowded. On
grt-14 the rectangle x 30 to 64 um, y 62 to 126 um, 15% of the core L, holds
10,829 of the block's 51,745 instances (21%, tap cells included). The store
data ports (``lsu_st_data``) sit on the notch's west edge beside it, and the
two of them that the slew report names feed logic south of the notch, so
their nets cross the region. The net from ``lsu_st_data[60]``'s port buffer at
(68.1, 120.2) um to a repair buffer at (82.5, 67.8) um, 66.7 um in half
perimeter, has guides that add up to about 334 um over M2 to M7 and a 606 ps
edge at its sink, the worst slew of the
global route.

Eight of the nine final violations lie in the same region (x 38 to 62 um,
y 72 to 123 um): six M3 spacings, four of them against VDD, an M2 short and
an M3 short to VDD. The ninth is an M4 spacing of ``net7104`` at the notch's
west edge (70.18, 93.37 um). The M3 strip along the notch's south edge is
gone and left none there.

On the finishing stage's extraction, route-10 read +13.3 ps of setup at SS
(TNS 0), against -36.7 ps on route-9, and -13.8 ps of hold at FF (-10.7 ps at
SS, 185.0 ps in all). Detailed route gained 15.1 ps of setup over global
route (38.3 ps on route-9), and the extracted WNS is 6.4 ps above post-CTS.

Run eco-12: threshold voltage ECO on route-10
---------------------------------------------

Run eco-12 is the ECO stage on route-10 in the same build: 14 slew swaps,
hold rounds that slowed 73, 24, 6, 5 and 4 cells, and 7 launching leaf
buffers of scan hops slowed to RVT (3 more tries taken back), 121 swaps in
all, with every routed net keeping its wire:

.. code-block:: text

   eco: routed, setup WNS 13.3 ps, TNS 0.0 ps, hold WNS -13.8 ps
   eco: 42 pins over the slew limit
   eco: 14 drivers swapped to SLVT for slew, 3 pins left over the limit
   eco: hold round 1, 73 cells slowed, setup WNS 13.3 ps, hold WNS -6.6 ps
   eco: hold round 2, 24 cells slowed, setup WNS 13.3 ps, hold WNS -6.9 ps
   eco: 7 leaf buffers of scan hops slowed
   eco: 121 threshold voltage swaps written to build/tcu/7_eco_swaps.txt
   summary: cells 48678 swaps 121 setup_wns_ps 13.3 setup_tns_ps 0.0 hold_wns_ps -4.7

Hold stays at -4.7 ps at FF on three scan hops out of the store pipe into
SI pins (worst ``u_store_pipe.s2_line_addr[7]`` to
``parity_address[131]/SI``), and the slew at three pins, worst at the
``lsu_st_data[60]`` net above (428.7 ps in the stage's timing); both need the
routed ECO's buffers.

Runs eco-route-2 to eco-route-4: the routed ECO on eco-12
----------------------------------------------------------

The routed ECO (``make eco-route``, flow/eco_route.tcl) ran on eco-12's
database in a copy of the clean build, to add the hold and slew buffers that
the threshold voltage ECO cannot give and to route again the nets of
route-10's nine violations. It repairs slew with a 10% margin and hold at FF
with a 5 ps margin on the ECO's extracted parasitics, legalizes the new cells
with every other cell locked, and holds every other wire as FIXED.

.. code-block:: text

   eco_route: routed, setup WNS 13.3 ps, TNS 0.0 ps, hold WNS -4.7 ps, 3 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 12 buffers in 14 nets.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco_route: 30 cells added, removed, moved or resized, 59 nets changed
   eco_route: 10 signal nets of the routing stage's violations routed again: _05184_ _05299_ _11464_ _12753_ _16787_ _25302_ net10884 net7104 net8598 net8717
   eco_route: 49761 nets held with FIXED wires, 0 of them restored after the global router
   eco_route: 69 changed nets to route, listed with the others in build/tcu/8_eco_route_nets.txt

Pin access covers every cell of the block: 19 min 34 s on four threads, 7
min 38 s on ten. The violations by iteration were the same at both thread
counts:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Violations by iteration
     - End
   * - eco-route-2, 4 threads
     - 1,878 549 379 256 198 177 161 149 133 130 113 109 109 108
     - Stopped in iteration 14, not converging
   * - eco-route-3, 10 threads
     - Round 1: 1,878 to 133 in 8 iterations (24 min)
     - Stopped by the stage: ``FLW-0056`` on the escaped net name
       ``clknet_0_u_tags.g_line\[8\].tag_clk`` in the router's report,
       which the stage now looks up with and without the escapes
   * - eco-route-4, 10 threads
     - Round 1 as eco-route-3; 791 held nets released (86 named by a
       violation, the rest with a guide in a violation's gcell and layer).
       Round 2, 860 nets: 2,158 936 619 350 275 219 196 186 185 183 179 177
     - Stopped in round 3 (1,095 nets), not converging

After round 1, 125 of the 133 violations lay in the crowded region west of
the notch (x 30 to 70 um, y 60 to 130 um); after round 2, 169 of 177: 113
shorts, 27 end-of-line keep-outs, 13 cut spacings, 12 metal spacings, 9
end-of-line spacings and 3 cut shorts. The slew buffers that repair_design
placed all lie in or beside that region (x 43 to 86 um, y 68 to 127 um),
since the slew misses are on the long nets that cross it. The changed nets'
guides pass through gcells that route-10 had already filled, and the held
wires leave no track there; releasing the held nets in the marked gcells
gave the router more nets to place in the same space, and round 2 ended
above round 1. The cause is the crowding of that region, not the ECO's own steps.

A continuation of route-10's detailed route was also tried on the routed
database (``detailed_route -droute_end_iter 20`` with every net routed, ten
threads, a scratch script): the router kept the nine violations through each
of the four iterations read before it was stopped (9, 9, 9, 9, about 25 s an
iteration after 8 min of pin access).

Run eco-route-5: hold buffers only, in the sign-off chain
---------------------------------------------------------

The stage now repairs hold only and leaves the route's violation nets as
they are (commit b468fa9, ``make eco-route THREADS=10`` on eco-12's database
in the same copy of the clean build). Slew stays with the threshold voltage
ECO.
The hold buffers all land south of the notch and east of the crowded region
(x 70 to 107 um, y 11 to 59 um), beside the scan hops of the store pipe:

.. code-block:: text

   [INFO RSZ-0032] Inserted 15 hold buffers.
   eco_route: 15 cells added, removed, moved or resized, 30 nets changed
   eco_route: 49788 nets held with FIXED wires, 0 of them restored after the global router
   eco_route: round 1 left 0 violations after 1149 s
   eco_route: 49788 nets outside the changed set kept their wires exactly
   eco_route: 30 changed nets routed again
   eco_route: extracted, setup WNS 13.2 ps, TNS 0.0 ps, hold WNS 4.8 ps, 3 slew and 0 capacitance misses

The router went from 53 violations after iteration 0 to 1 and then 0, in 19
min with pin access (8 min 22 s). Every other wire is unchanged, shape for
shape, and the check fails when one kept wire moves (``make
checks-bad-eco-route``). Hold at FF went from -4.7 ps to +4.8 ps in the
stage's own timing, at 13.2 ps of setup. The route's nine violations stay in
their held wires. The routed ECO is now the last stage of the chain:
sign-off, the hand-off views and the own checks read build/tcu/8_eco_route.

Open
----

- Route-10's nine router violations, in the crowded region west of the
  notch, which the tag compare logic fills (runs/placement.rst); neither the routed ECO
  (eco-route-2 to eco-route-4) nor more iterations of the detailed route
  cleared them.
- The slew of long nets that the global route detours across that region:
  3 pins at sign-off on eco-route-5, worst on ``lsu_st_data[60]``'s net. Slew
  buffers there need the region less crowded (runs/placement.rst, place-9).
- Stage margins: the clock tree stage loses 84.5 ps against placement on
  cts-11 (35 allowed).
