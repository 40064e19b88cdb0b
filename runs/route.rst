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

Open
----

No detailed route has finished yet, so there is no routed database, GDS,
extracted timing, ECO result or whole sign-off run of this block. The next
steps are a lower placement density over the tag array, so that its compare
logic spreads into the lightly used areas around it, and a layer assignment
that sends the long nets to M5 to M7. The RC correlation check
then compares the estimates with the first routed, extracted database.

The netlist of the cts-4 database does not compile in Icarus Verilog, because
the tree's delay buffers and their nets had the same names
(``u_snap_ram1_u_macro_clock_delay_1_19309``). The reset and scan shift
simulations therefore failed on it. flow/cts.tcl now names those nets
differently, and that change has not yet been carried through routing.
