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
