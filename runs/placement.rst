Placement
=========

Placement is judged at the SS corner in mode ``func`` with the scan flops
swapped in, clock gates in place, 5% OCV, 40 ps of setup uncertainty and ideal
clocks. The target is a WNS no worse than -62 ps (5% of the period). All runs
use the synth-2 netlist (RTL 3403d53, ``LINES`` 32) or the same RTL resynthesized.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clocks (ps)
     - Global-route overflow
     - Utilization of the L
   * - place-1
     - first complete run, before 1eb6b04
     - -70.1
     - -857.8
     - -2.6
     - not run
     - not recorded
   * - place-2
     - 1eb6b04, without routability-driven placement
     - not recorded
     - not recorded
     - not recorded
     - 849 (M2 to M4)
     - not recorded
   * - place-3
     - e518bcd
     - -32.1
     - -53.5
     - -19.2
     - 0
     - 57.3%

The attempts before place-1 were stopped because the timing-driven repair
inside global placement ran for over half an hour. The cause was the scan
enable, one net of about 6,900 flop pins, which the resizer reduced again at
every change of a flop. The flow now builds the scan enable tree on its own
before placement (flow/scan_enable.tcl), and repair then takes about 90 s.

place-2 left 849 overflows on M2 to M4 at global route without
routability-driven placement, so place-3 keeps it on. place-3's global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              326594        148518           45.47%             0 /  0 /  0
    M3              447297        248498           55.56%             0 /  0 /  0
    M4              343234        143879           41.92%             0 /  0 /  0
    Total          1962561        806235           41.08%             0 /  0 /  0

place-3, from ``build/tcu/logs/4_2_place.log``::

    place: 43800 instances, 8125.8 um2 in a core L of 14182.3 um2, utilization 57.3%
    tns max -53.5
    wns max -32.1

The 43,800 instances are 41,896 standard cells, 1,895 taps and end caps and
nine macros. The worst path of each group in place-3:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack (ps)
   * - clk
     - ``store_head_addr[19]`` to ``inject_armed``
     - -32.1
   * - from_inputs
     - ``cmp_ev_valid`` to ``store_head_sequence[3]``
     - +84.4
   * - from_macros
     - ``u_data_bank1`` to ``tag_parity[231]``
     - +58.3
   * - to_macros
     - ``drain_entry[0]`` to ``u_data_bank2``
     - +112.2
   * - to_outputs
     - worst output port
     - +159.5
   * - APB crossing
     - worst bounded path
     - +486.6

The worst clk endpoints are ``inject_armed`` (-32.1), ``tag_written[113]``
(-3.7), ``tag_written[117]`` (-3.4), ``tag_parity[120]`` (-3.0),
``tag_written[119]`` (-3.0), ``tag_parity[118]`` (-2.8), ``tag_written[115]``
(-2.3), ``allocated[9]`` (-2.1), ``tag_written[125]`` (-0.6) and
``tag_written[116]`` (-0.4). They share one path of about 20 levels: the store
buffer's head address, the tag compare, the allocation, then the write enables.
Its physical part is the slew of the address broadcast (15 loads on each
INVx4 or BUFx5, about 143 ps) and a weak AO21 driving the long wire to
``inject_armed`` in the northwest arm. Timing repair after the clock tree is
expected to fix these, and the RTL was left alone.

The picture (runs/place.png, written by flow/place_image.tcl) shows the four
data banks as two back-to-back pairs in the southeast arm, the three mask
macros in a column in the southwest quadrant and the two snapshot macros on
the west, with no cells in the notch.

Not checked at this stage: hold at the FF corner with a clock tree, IR drop
(the strap pitch of 21.6 um rests on a hand estimate of about 11 mV of the
21 mV allowed per rail), and the scan chains, which are stitched later.

Runs place-4 and place-5: the line list
---------------------------------------

Runs place-4 and place-5 place the RTL that sends the commit's line list to
the L2. In place-4 (RTL of commit 259780a, synth-3) the list had a walker of
its own, with a second 45-bit, 32-to-1 multiplexer over the tags, and a list
beat was dropped in the cycle of an abort. Synthesis gave 41,638 cells, 1,845
of them in that multiplexer, and placement missed by 88 ps on the L2 address
flops::

    Startpoint: store_head_addr[7] (rising edge-triggered flip-flop clocked by clk)
    Endpoint: l2_addr[27] (rising edge-triggered flip-flop clocked by clk)
                                 -88.4   slack (VIOLATED)

The path runs from the store's tag compare through the abort to the enable of
the list beat. Global routing of the placed block also needed more than 12
extra iterations, and the run was stopped. The fix (commit 8274d6d) sends each
line's list beat from the verify pass's own walker as it reaches the line, so
the tag register of the walker feeds ``l2_addr`` and the abort no longer gates
the beat. The specification now lets a list beat share the cycle of
``l2_commit_cancel``.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4 (259780a)
     - place-5 (8274d6d)
   * - Synthesized cells
     - 41,638
     - 39,630
   * - Placed instances, with taps
     - 46,753
     - 44,130
   * - Utilization of the L after placement
     - 57.7%
     - 57.5%
   * - Bounding box (um)
     - 142.56
     - 140.40
   * - Setup WNS at SS, ideal clocks (ps)
     - -88.4
     - -28.8
   * - Setup TNS (ps)
     - -6,980.5
     - -52.7
   * - Global route at placement
     - stopped after 12 extra iterations
     - no overflow after 9 extra iterations

The worst path of place-5 is the store's data into the skid head,
``store_head_data[79]`` at -28.8 ps, then ``held_lines[2]`` at -8.9 ps.

Trial: lower target density
---------------------------

To cool the congestion over the tag array (runs/route.rst), the placement of
place-5 was repeated from the same scan database with a target density of
uniform plus 0.03 (0.740) in place of uniform plus 0.10 (0.810), in a copy of
the flow outside the repository. It spread the cells but did not help the
routes, so the flow keeps 0.10.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5, density 0.810
     - Trial, density 0.740
   * - Setup WNS at SS, ideal clocks (ps)
     - -28.8
     - -67.7
   * - Setup TNS (ps)
     - -52.7
     - -2,788.1
   * - Extra global route iterations at placement
     - 9
     - 6
   * - Global route wire length at placement (um)
     - 572,859
     - 581,369
   * - M3 use at global route
     - 56.2%
     - 58.1%

Run place-6: repair to the placement margin on fitted RC
--------------------------------------------------------

Place-5 ran no setup repair, so the placement stage never held the 100 ps
margin that the stage margins give it, and its wire estimate was the kit's
(0.173 fF/um). Place-6 (commits 2758dac and 4be0747) uses the wire estimate
fitted to route-5's extraction (0.228 fF/um, runs/rc.rst), keeps the notch's
pins and cells 5.4 um off the inner corner, and repairs setup to the margin
after repair_design. On the fitted RC, global placement read a WNS of -58.0 ps
with 1,349 endpoints short of the margin; repair_timing resized 316 cells (261
of them by threshold voltage) and left the worst slack at +91.4 ps, with no
endpoint below zero.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - place-6
   * - Wire estimate (fF/um)
     - 0.173
     - 0.228
   * - Setup WNS at SS, ideal clocks (ps)
     - -28.8
     - +91.4
   * - Instances
     - 44,130
     - 45,151
   * - Utilization of the core L
     - 57.5%
     - 58.4%
   * - Global route at placement
     - no overflow after 9 extra iterations
     - no overflow after 11 extra iterations
   * - Global route wire length at placement (um)
     - 572,859
     - 572,832

Run place-9: a lower placement density in a trial
-------------------------------------------------

Route-10's violations, eco-route-2 to eco-route-4 and the slew misses all lie
in the crowded region west of the notch (runs/route.rst). Place-9 asks
whether a lower target density spreads that region. It is place-8's flow
with the global placement target at the uniform density plus 0.04 (0.750)
in place of plus 0.10 (0.810), run in a scratch copy of the clean build on
four threads through CTS (cts-12) and global route (grt-15). The change is
not committed. The region is x 30 to 64 um, y 62 to 126 um; its figures come
from the placed database and the global route's guides (a scratch script).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-8, cts-11, grt-14
     - place-9, cts-12, grt-15
   * - Cells in the region, share of all placed cells
     - 9,910, 23.6%
     - 9,083, 21.5%
   * - Cell area in the region, density of the region
     - 1,390.2 um2, 63.9%
     - 1,266.3 um2, 58.2%
   * - Global placement setup WNS, TNS at SS (ps)
     - -58.0, -1,494.5
     - -97.3, -12,426.7
   * - CTS setup WNS, hold WNS (ps)
     - +6.9, +15.5
     - +36.6, +14.2
   * - Hold buffers; insertion, skew (ps)
     - 5,338; 395.2, 105.1
     - 5,698; 383.1, 89.6
   * - Port registers beyond 30 ps; SRAM offsets (ps)
     - 29; -75.0 to -58.7
     - 176; -76.3 to -40.7
   * - Global route setup WNS, TNS, hold WNS (ps)
     - -1.8, -3.2, -13.2
     - -4.4, -4.4, -8.0
   * - Pins over the slew limit at global route; overflow
     - 45; 0
     - 47; 0
   * - Guides per gcell in the region, M2 to M7
     - 12.80, 14.47, 9.64, 9.91, 6.49, 6.07
     - 12.12, 13.90, 9.27, 9.82, 5.98, 5.83
   * - Guides in the block (gcells)
     - 1,493,529
     - 1,518,729

The region's cell density falls by 5.7 points, but its routing demand by
only 1 to 8% a layer, while the block's grows by 1.7%. Setup after global
route is 2.6 ps worse, the port registers lose their balance (176 beyond 30
ps against 29) and one SRAM moves to 40.7 ps ahead, against 60 to 80 ps. So
the density alone is not the fix, and the flow keeps plus 0.10. No detailed
route was run on place-9.

What fills the region was then read from grt-14's guides and place-8's
cells (scratch scripts). Of the 12,094 signal nets with a guide in the
region, 9,224 have every pin inside it, 2,801 some, and 69 none, so the
demand is the region's own logic, not nets that cross it. Its 9,982 cells
include 665 of the tag registers, 2,257 XOR2x2, 1,105 OR4x1 and 241 OR5x1:
the tag compare of the load and store pipes' lookups, where each tag bit
fans out to every compare. Spreading that logic (padding or a density limit
on those cells) is the next placement change to judge at global route. A
first trial padded the XOR2x2, OR4x1 and OR5x1 masters by one site on each
side with ``set_placement_padding`` before global placement (ten threads,
scratch copy): the placed database had place-8's figures exactly (45,151
instances, 8,281.1 um2, 9,910 cells and 63.9% in the region), so the global
placer does not read that padding, and the run was stopped at the clock
tree stage.

Run place-10: a density limit on the tag compare region
--------------------------------------------------------

Place-10 holds the tag compare region alone to a lower density, where
place-9 lowered the target of the whole block. Before global placement a
partial blockage over x 30 to 70 um, y 62 to 128 um lets the global placer
fill 75% of the region's sites (it fills the rest with its own fixed
dummies); the target density stays at 0.810, read before the blockage, and
the blockage is removed before legalization. The same change offered the
global route less M2 and M3 in that box (adjustments 0.55 and 0.45 against
0.4 and 0.3), but this run did not reach that stage. The run is a trial in a scratch copy of the clean build, from place-8's
scan database on ten threads; the change is not committed. Region figures
come from a scratch script over the box above.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-8
     - place-10
   * - Global placement setup WNS, TNS at SS (ps)
     - -58.0, -1,494.5
     - -289.5, -129,583.9
   * - Placement area growth in the routability passes
     - 
     - +8.54%
   * - Instances, cell area and utilization after placement
     - 45,151, 8,281.1 um2, 58.4%
     - 46,483, 8,418.2 um2, 59.4%
   * - Worst setup, hold after placement (ps)
     - +91.4, -9.2
     - +98.0, -9.4
   * - Cell density of the region
     - 63.0%
     - 54.7%
   * - Global route at placement (flat 0.25 on M2 to M7)
     - no overflow after 11 extra iterations
     - still overflowing after 32 extra iterations; stopped

The region's density fell by 8.3 points. The cells that left it crowded
their neighbours: the placement's global route still overflowed after 32
extra iterations where place-8 needed 11, and the setup repair resized
1,104 cells (946 of them to a lower threshold voltage) to reach its margin.
The run was stopped at that point, and no clock tree or detailed route was
run on it. The same region adjustment of the global route alone, on cts-11's
database (run grt-16, runs/route.rst), also kept overflowing. A density
limit on the region moves its congestion into the rest of the block, so it
is not the fix either.
