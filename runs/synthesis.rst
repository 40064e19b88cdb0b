First synthesis and sizing
==========================

The first full synthesis decides ``LINES``, the number of store-cache lines,
which the specification allows between 24 and 32 and sets to come nearest
50,000 placed cells. Both runs below synthesize the whole RTL with
``make synth`` (flow/synth.tcl, Yosys with ABC mapping for 1,250 ps at the SS
corner, LVT flops).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - LINES
     - Cells
     - Flops
     - Clock gates
     - Area (um2, macros included)
     - SLVT
     - Unplaced WNS, clk
   * - synth-1
     - c1a0c55
     - 32
     - 38,750
     - 6,875
     - 90
     - 7,213
     - 14.0%
     - +160 ps
   * - synth-2
     - 3403d53
     - 32
     - 39,317
     - 6,780
     - 88
     - 7,230
     - 13.7%
     - not timed

Cell counts leave out the nine macros. The synth-2 counts are from
``build/tcu/reports/synth_stat.txt``::

    cells                  39317
    buffers                3617
    flops                  6780
    clock gates            88
    area um2               7230.209460
    Vt share               LVT 19.2%, RVT 67.1%, SLVT 13.7%

Placement (see the placement record) added 2,579 cells of buffering and
repair to reach 41,896 placed standard cells, and the clock tree and hold
repair will add more. Even at 32 lines the block stays below 50,000 placed
cells, so ``LINES`` stays at 32, the largest value allowed. At 24 lines the
generic synthesis of the RTL gave 41,432 cells against 50,552 at 32, so every
line costs about 1,100 generic cells, and a smaller setting would move the
block further from the planned size.

The unplaced figure of synth-1 has no wire delay and is an estimate. Its worst
path ran from a data bank's read data through the parity tree to
``tag_parity``, which stays among the worst paths after placement.
