Integration
===========

The chip takes the transaction checkpoint unit as a hardened block, ``tcu``,
once for each of its ten cores. The block is an L on ASAP7, closed at 800 MHz
at the slow corner (SS, 0.63 V, 100 C), with nine SRAM macros inside and the
L1 data array of the core in its notch. This guide gives you what you need to
place, connect, time and power the block in the chip. What you see at the
ports and in the registers is specified in the interface specification.

The committed views in handoff/ come from the route fix's database of run
route-fix-7 (the chain synth-5, place-12, cts-16, grt-21, route-15, eco-16,
eco-route-19 and route-fix-7, built by make from a clean clone of commit
5590c5c), judged by the sign-off run signoff-20 (SIGNOFF PASS). Figures
marked *signoff-20* come from that run. Figures marked *signoff-18* come
from the earlier layout of the same RTL and flow (route-fix-6), and figures
marked *signoff-12* or earlier from the databases of release 1.0 and before,
built from the RTL before its last change; neither has been measured again
on route-fix-7 unless a *signoff-20* figure stands beside it. Figures
marked with another run name come from that run of the flow.
Every figure that rests on the typical-only SRAM model is an estimate and
says so.

Views
-----

``make handoff`` writes the views into build/handoff from the database that
sign-off judges, build/tcu/9_route_fix.odb (``FINAL=9_route_fix``, the
route fix, the last stage). The database must be built first (``make
route-fix``). Give ``FINAL`` to write the
views of another stage. On two threads the views take about 14 minutes and
their checks about 6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make handoff``
     - Writes every view below, checks the abstract against the database and
       compares each timing model with flat timing
   * - ``make check-handoff``
     - Compares each timing model with flat timing of the routed block
   * - ``make check-handoff-bad``
     - Shows that both checks fail on their bad inputs

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Contents
     - In the repository
   * - ``tcu.gds``
     - The layout that sign-off judged, a copy of build/tcu/9_route_fix.gds
     - No
   * - ``tcu.v``
     - Netlist without taps and fill, for timing and equivalence
     - No
   * - ``tcu_pg.v``
     - Netlist of every cell with the supply pins, for the chip's LVS
     - No
   * - ``tcu.spef``
     - Parasitics extracted by OpenRCX from the routed block
     - No
   * - ``tcu_func.sdc``, ``tcu_shift.sdc``
     - The constraints of each mode as signed off, read with the clock tree
       built
     - No
   * - ``tcu.lef``
     - Abstract with the L, pins, obstructions and supply straps
     - handoff/
   * - ``tcu_func_ss.lib``, ``tcu_func_tt.lib``, ``tcu_func_ff.lib``
     - Timing models of mode ``func`` at SS, TT and FF
     - handoff/
   * - ``tcu_shift_ss.lib``, ``tcu_shift_tt.lib``, ``tcu_shift_ff.lib``
     - Timing models of mode ``shift`` at SS, TT and FF
     - handoff/

The abstract and the models are committed under handoff/ so that you can
start from a checkout. They must equal what ``make handoff`` builds, which
sign-off's ``rebuilt`` check compares. The netlists, GDS and SPEF are never
committed, so build them when you need them.

Each SDC counts its port budgets from the register nearest the mean clock
arrival, as OpenSTA finds it over SS, TT and FF. In mode ``shift`` OpenSTA
leaves the registers behind clock gates out of that mean (280.0 ps at SS,
against 286.6 ps in ``func``), because it passes no edge through a clock gate
whose ``SE`` is held at 1. The budgets of ``tcu_shift.sdc`` therefore count
from a register about 7 ps earlier than sign-off's in that mode.

The kit has one set of extraction rules, so the flow extracts one SPEF and
times SS, TT and FF on it, as sign-off does. The SPEF of the eco-4 database
equals the one sign-off extracted for each corner in run signoff-2, apart
from its date line.

Outline and notch
-----------------

The block's bounding box is 140.40 um square, and its northeast quarter,
70.20 um square, is removed. The L1 data array fills that notch. The block's
core is inset by 1.08 um from every edge of the L, the notch's two inner
edges included, so no cell of the block comes closer than 1.08 um to the
array. Inside the core the nine macros have halos of 5 um.

The abstract has ``SIZE 140.4 BY 140.4``, and two ``OVERLAP`` rectangles
that trace the L. The kit's technology LEF leaves the ``OVERLAP`` layer out,
so OpenROAD reports ODB-0176 and drops those rectangles. They are therefore
the last shapes of the ``OBS`` section, because OpenROAD also drops every
obstruction that follows them. A placer that reads only the size sees the
array overlap the block, so place both by hand and fix them.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Layers
     - Obstruction in the abstract
   * - M1 to M3, V1 to V7
     - The whole L, and nothing over the notch
   * - M4 to M7
     - The whole L, cut back one track pitch beside and behind each pin (to
       0.132 um from the edge on M4 and M5, 0.136 um on M6 and M7)
   * - M8, M9
     - None. The block's straps on these layers are supply pins

The notch holds no shape of the block. Over the L your signals may use M8
and M9 between the block's straps only. The notch's edges carry 671 pins on
M4 to M7, so leave the array a routing channel along them. The pins start
5.4 um from the inner corner of the L on both notch edges, and the block keeps
its cells off the 5.4 um square inside that corner, where the wires of both
edges turn. Route-5, with pins 2 um from the corner, had all five of its router
violations there.

Pins
----

Every signal pin is on the edge of the L, one pin to a track, and the layers
alternate along each edge. The abstract's check, which ``make handoff`` runs,
counts them on the eco-4 database as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 10 14 20

   * - Ports
     - Edge
     - Layers
     - Pins
     - Budget (ps)
     - Clock
   * - ``lsu_st_``, ``snp_``
     - Notch west
     - M4, M6
     - 189 + 48
     - 500
     - ``clk``
   * - ``lsu_ld0_``, ``lsu_ld1_``
     - Notch south
     - M5, M7
     - 217 + 217
     - 500
     - ``clk``
   * - ``l2_``
     - South
     - M5, M7
     - 344
     - 625
     - ``clk``
   * - ``rf_``
     - West
     - M4, M6
     - 286
     - 560
     - ``clk``
   * - ``cmp_``
     - North
     - M5, M7
     - 112
     - 680
     - ``clk``
   * - ``apb_``
     - North
     - M5, M7
     - 81
     - 5,000
     - ``pclk``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - North
     - M5, M7
     - 20
     - 500
     - ``clk``, ``pclk`` for chain 8
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - North
     - M5, M7
     - 4
     -
     -

The budget is the external delay of each input and output in mode ``func``.
In mode ``shift`` every port has 5,000 ps. Each input is assumed to be driven
by a ``BUFx2_ASAP7_75t_L`` and each output to drive 10 fF. Budgets count from
the mean arrival of the clock at the block's registers, not from the clock
pin, so the chip meets them when its own registers at the far end are clocked
at that mean arrival. The minimum external delay is 0 ps, so the block meets
hold at its ports by itself.

The timing models carry the block's side of each budget. An input has setup
and hold constraints against ``clk`` or ``pclk``, and an output has a
clock-to-output delay that counts from the edge at the clock pin and includes
the clock tree. The models were written from the signed-off SDC with the
assumed driver on every data input, so that each arc starts from the slew that
the driver gives into the extracted port net. The driver's own delay into the
model's pin capacitance was then taken out of the setup and hold arcs, because
your tool adds it again for your driver. The clock ports were written without
their driver, which would otherwise count into every arc, and the models carry
no derates, uncertainty or port budgets, which your own constraints supply.
Each model was written in a session with its corner alone. The ``shift``
models add the scan outputs' clock-to-output, which ``func`` holds at 0
through ``scan_en``, and give the resets and ``test_mode`` no arcs, since
shift holds them at 1.

The models differ from flat timing of the routed block as follows. An input
agrees with flat timing when it is driven by the assumed driver. A stronger or
weaker driver of yours sees arcs measured at the assumed driver's slew. An
output's clock-to-output drives its net as a lumped load, which misses up to
9.2 ps of wire delay on the longest output nets at FF. An output carries its
latest clock-to-output only, and flat timing at SS shows ports that can change
up to 327 ps earlier (the load readies). For hold at the chip, time the block
flat or keep that margin. The checks below give these figures for every model.

Clocks
------

``clk`` runs at 800 MHz and ``pclk`` at 100 MHz, asynchronous to ``clk``.
Only the APB bridge's handshake crosses between them, inside the block. The
models carry the block's clock tree at each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``. Balance your tree so
that the block's clock pin gets its edge earlier than your own registers by
the mean arrival below, which is the point that the port budgets count
from.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - Mean arrival of ``clk`` at the port registers (*signoff-8*)
     - 292.3
     - 230.4
     - 198.1
   * - Mean arrival of ``pclk`` at the port registers (*signoff-8*)
     - 60.4
     - 45.8
     - 38.0
   * - Skew of the ``clk`` port registers from the mean (*signoff-8*)
     - 52.9
     - 41.5
     - 34.9
   * - ``clk`` tree in the models, earliest to latest (eco-10)
     - 241.2 to 390.3
     - 194.7 to 298.5
     - 170.1 to 251.3
   * - ``pclk`` tree in the models, earliest to latest (eco-10)
     - 38.6 to 44.2
     - 30.6 to 35.3
     - 26.6 to 30.8

After the tree stage the registers of ``clk`` spread over 105.1 ps (run
cts-11). Sign-off holds the port registers within 62.5 ps of the mean, 5% of
the period, and at SS they reach 52.9 ps (*signoff-8*; 63.2 ps on eco-11,
*signoff-7*). The tree rows in the models are those of eco-10 and have not
been read again from eco-12's models.

The macros' clock pins hang on an early branch of the ``clk`` tree, 58.7 to
75.0 ps ahead of the register mean (run cts-11), ``u_data_bank3`` 1.3 ps
short of the plan's 60 ps. The macros' own timing at SS and FF
comes from their typical Liberty view, derated by 10%, so every macro path in
the models is an estimate.

Power
-----

The block's supply pins are its M9 straps, which run north to south,
thirteen for ``VDD`` and thirteen for ``VSS``. Each is 1.6 um wide, at a
pitch of 10.8 um for each net. The M8 straps, which run east to west at the same width and
pitch, are pins too. Beside the notch both stop about 1 um short of its
edges. Your grid joins the block on these straps, and the block needs nothing
else from it.

Static IR drop is judged at TT, where 3% of 0.7 V is 21 mV for each rail.
Fed at its thirteen M9 pins per net (M7 to M9 straps at 10.8 um), the block
alone drops 1.91% on VDD (13.4 mV) and 1.85% on VSS (*signoff-8*, the same
as *signoff-6*), at ``u_mask_ram0``, which
leaves 1.09 points of the 3%
for the levels above. With the straps at 21.6 um it dropped 3.08%
(*signoff-2*). The figure is an estimate, because it rests on the SRAM
macros' typical Liberty power. The block draws 69.3 mW at TT on the workload
run (*signoff-8*), of which about 62.5 mW is in the macros by their typical
Liberty view (*signoff-4*), which is an estimate too.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is asserted asynchronously and released through a synchronizer, two
edges of its clock after it rises. While ``rst_n`` is low, every ready output
of the ``clk`` ports is low. The block bounds each reset to one period of its
clock with no hold check, and the ``func`` models give each reset a setup arc
against its clock and no hold arc. Constrain the resets at the chip in the
same way. In ``shift`` both are held at 1 and have no arcs. What a reset of
each domain alone does at the ports is given in the interface
specification.

``cmp_core_id`` must be tied to the number of the core, 0 to 9, in each copy.
It is read only in reset and seeds the abort controller's backoff LFSR, so
that the ten units do not retry in step after a common reset.

Scan
----

The block has nine scan chains, eight in the ``clk`` domain and one in the
``pclk`` domain (``scan_in[8]``, ``scan_out[8]``), with 6,791 flops in all
(run cts-5). The macros are not on the chains. In mode ``shift``
``scan_en`` and ``test_mode`` are 1 and both resets are held released, and
``clk`` and ``pclk`` run at 100 MHz. In functional operation hold
``scan_en`` and ``test_mode`` at 0. ``test_mode`` bypasses the reset
synchronizers so that the tester controls the resets directly.

Checks
------

``make handoff`` checks the abstract against the final database. It reads the
abstract as the chip's tools will and requires the size of the die, the L on
the ``OVERLAP`` layer, a pin for every port with the port's shapes and
layers, every signal pin on an edge of the L, the M8 and M9 straps in the
supply pins, and obstructions on M1 to M7 that cover the L, stay out of the
notch and leave every pin clear.

It then compares each timing model with flat timing of the routed block in
OpenSTA, on the hand-off netlist and SPEF at the model's corner. Both sides
get the same clocks, case analysis and exceptions, with every port budget
set to 0 ps against its clock at the clock pin, and with the assumed drivers
and loads. Setup at every input and the latest clock-to-output at every
output must agree within 15 ps, which allows for the lumped output loads.
Since the check's top uses the same assumed driver that the model step takes
out, the inputs mostly confirm that bookkeeping. The check fails on a port
that has a path on one side only.
In mode ``shift`` both sides hold the scan flops' ``SE`` pins at 1 instead
of ``scan_en``, because OpenSTA passes no clock edge through a clock gate
whose ``SE`` is held at 1 and would leave the gated registers untimed.

On the route-fix-7 database every model passes, over 1,514 ports in
``func`` and 1,516 in ``shift`` (``make check-handoff`` after signoff-20). The table gives the figures of eco-10 and has
not been redone since.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Model
     - Largest setup difference at an input (ps)
     - Largest clock-to-output difference (ps)
   * - ``func`` SS
     - 0.0
     - 6.7
   * - ``func`` TT
     - 0.0
     - 7.8
   * - ``func`` FF
     - 0.0
     - 9.2
   * - ``shift`` SS
     - 0.6
     - 6.7
   * - ``shift`` TT
     - 0.6
     - 7.8
   * - ``shift`` FF
     - 0.6
     - 9.2

``make check-handoff-bad`` gives each check a bad input from
tests/cases/handoff. The abstract with the tool's own obstructions, one
rectangle over the whole bounding box, fails because the obstructions reach
into the notch and cover the pins, and the ``OVERLAP`` shapes are missing. An
FF model written with SS loaded in the same session fails at 851 of 1,514
ports, with clock-to-output up to 172 ps later than flat timing
(``lsu_st_done``).

Flow correlation
----------------

The flow fits its layer RC to extraction and holds each stage to a setup
margin, and its own checks hold both against extraction. On the final route
(route-13, ``make checks`` after signoff-11) the layer capacitance and the
global route's slack hold, and the stage margins fail at the clock tree
stage.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Measured (run route-13)
   * - Layer capacitance, estimated against extracted
     - within 10% on M2 to M7
     - M2 -1.3%, M3 -1.2%, M4 -1.3%, M5 +0.3%, M6 -0.0%, M7 +2.3%
   * - Worst slack at global route against extracted
     - within 25 ps
     - 11.0 ps below
   * - CTS against placement
     - 35 ps lost at most
     - 84.5 ps lost
   * - Global route against CTS
     - 40 ps lost at most
     - 8.7 ps lost
   * - Detailed route against global route
     - 25 ps lost at most
     - 11.2 ps gained
   * - Extracted WNS against post-CTS WNS
     - 65 ps lost at most
     - 2.5 ps gained

The setup slack at SS of mode ``func`` is +31.2 ps after the ECOs, and hold
is met with +16.6 ps at SS, +10.3 ps at TT and +5.2 ps at FF (*signoff-20*,
on route-fix-7). Hold has little margin, so time hold flat at the top.

Estimates from the SRAM model
-----------------------------

The kit gives the SRAM macros a typical Liberty view only (218 ps clock to
output, 50 ps setup and hold). The block times them at SS and FF with that
view and a 10% derate instead of 5%. These results are therefore estimates:

- every path into or out of a macro in the timing models and in sign-off,
- the block's power and the macros' share of it,
- the static IR drop, which also assumes 2.5 mW for each macro.
