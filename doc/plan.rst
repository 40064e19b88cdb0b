Design plan
===========

The transaction checkpoint unit (TCU) keeps the state that a hardware
transaction needs only for a rollback, for one core of two threads. At the
outermost begin of a transaction it saves the registers named by the save mask
into a snapshot of that thread. It gathers the transaction's stores by 128-byte
line in a store cache, and the two load pipes look the cache up beside the L1,
so that bytes the transaction has stored replace the L1's. A snoop hit on a
gathered line, an overflow or a parity error aborts the transaction. The unit
then clears the thread's lines and restores its registers, and it retries a
constrained transaction after a randomized, growing delay. On commit the lines
drain to the L2 at 32 bytes a cycle while the L2 holds them exclusive, which
makes the update atomic.

The snapshot, the store-cache lookup beside the L1 and the parity protection
follow *Exploring Hardware Transaction Processing for Reliable Computing in
Chip-Multiprocessors Against Soft Errors*, sections III.B (Microarchitecture of
Transactional Processor), III.C (Microarchitecture of TxCMP) and IV.A (Reliable
Computing based on TxCMP). The paired redundant execution of that paper is left
out.

You will find the ports, the registers and the outcome of requests that meet on
one line, bank or thread in the interface specification, and they are not
repeated here. The unit is built flat as one level, ``tcu``, of about 50,000
placed cells and nine macros, and it is closed at 800 MHz at the slow corner
(SS, 0.63 V, 100 C).

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Name
     - Value
     - Meaning
   * - ``LINES``
     - 32, from 24 to 32
     - Store-cache lines shared by both threads. You set it after the first
       synthesis to come nearest 50,000 placed cells. The macros keep their
       full size, and their entries above ``LINES`` are unused.
   * - ``THREADS``
     - 2
     - Hardware threads of the core
   * - ``PA_BITS``
     - 52
     - Physical byte address. A line address is bits 51:7 (45 bits).
   * - ``L2_CREDITS``
     - 8
     - Drain beats that the L2 can take before it returns a credit

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Contents
   * - ``tcu``
     - Top level with the port flops, clock gates and reset synchronizers
   * - ``tcu_tags``
     - For each line the tag, thread, allocated bit, visible bit, and a parity
       bit and a written bit for each doubleword, all in flops. Four compare
       ports (store, load 0, load 1, snoop). The allocated bit is set in store
       cycle 1 and is seen by stores and snoops. The visible bit is set in
       store cycle 3 and is seen by lookups. Both clear for all lines of a
       thread in one cycle.
   * - ``tcu_store_pipe``
     - Line hit or allocation, overflow, merge read of partly covered
       doublewords, byte-mask and data write, parity generation
   * - ``tcu_load_pipe``
     - One for each load port. Tag compare, bank request, macro read, parity
       check, rotate to request order, response.
   * - ``tcu_bank_arbiter``
     - Grants the read ports of the four data banks and three mask macros each
       cycle, in the order given by the interface specification
   * - ``tcu_drain``
     - Verify pass, L2 handshake, and the drain pass with its credit counter
   * - ``tcu_snapshot``
     - Register capture, diagnostic record, restore, and APB reads of both
   * - ``tcu_abort_ctl``
     - A state machine for each thread, abort cause priority, backoff LFSR,
       retry and the single-thread request
   * - ``tcu_apb_bridge``
     - APB slave in the ``pclk`` domain and its handshake into ``clk``
   * - ``tcu_regs``
     - Control, status, counters and error injection in the ``clk`` domain
   * - ``tcu_rf2p_128x64``, ``tcu_rf2p_32x46``, ``tcu_rf2p_64x64``
     - Wrappers of the three macro types
   * - ``tcu_clock_gate``, ``tcu_sync``, ``tcu_reset_sync``
     - Wrappers of the ICG cell, the two-flop synchronizer and the reset
       synchronizer

Pipelines
---------

Port inputs land in flops and outputs leave flops. Because a ready is
registered, each valid/ready input has a two-entry skid buffer behind its port
flop. The readies are also gated by the synchronized reset and fall as soon as
a reset is asserted. Cycle 0 is the cycle in which a request is on the port.

Load lookup
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The lookup is on the port and is taken into the port flop.
   * - 1
     - The line address is compared with the visible tags of the same thread.
   * - 2
     - A hit requests the banks and mask macros that its bytes need. If they
       are granted, their read addresses are driven to the macros, and the
       parity and written bits of those doublewords are sampled.
   * - 3
     - The macros are read and parity is checked.
   * - 4
     - The bytes are rotated to request order and the response flops are
       loaded.
   * - 5
     - The answer is on the port.

A miss needs no bank and answers in cycle 5 with no bytes held. A hit that is
refused any bank or mask macro in cycle 2 answers in cycle 5 with
``rsp_retry``, and the load-store unit sends it again. Because nothing waits
inside a load pipe, each lookup is answered in cycle 5, one cycle inside the
limit of 6 cycles that the L1 hit pipeline sets, and no lookup delays another.

Store
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The store is on the port and is taken into the port flop, or into the
       skid buffer while the pipe is held.
   * - 1
     - The tags are compared. On a miss the lowest free line is allocated and
       its tag written. With no free line the thread aborts with cause
       overflow.
   * - 2
     - Doublewords that the store covers only in part are read. The store is
       held here until the banks are granted, and the skid buffer takes the
       back-pressure.
   * - 3
     - The bytes are merged and parity is computed. The data banks, the mask
       macros, and the parity and written flops are written at the edge that
       ends this cycle.
   * - 4
     - ``lsu_st_done`` reports the store.

A store of whole doublewords skips the read. A store that allocates a line
writes all three mask macros in full, which clears the bits of the line's
previous owner, and the line becomes visible to lookups at the same edge. A
merge read registered at the edge at which an earlier store writes that entry
gets the old word from the macro. The store pipe therefore keeps a one-cycle
history of its writes and takes the word from it. A word taken from the history
is not parity checked.

The load-store unit keeps each store in its own queue and forwards from it
until ``lsu_st_done`` reports the store. The unit gives no bypass from the
store pipe to the load pipes.

Snoop
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The snoop is on the port.
   * - 1
     - The registered snoop is compared with the allocated tags of the threads
       it names, and with the line addresses of stores in the skid buffer and
       in store cycle 1, which are not in the tags yet. A hit clears all valid
       bits of that thread at the end of the cycle.
   * - 2
     - ``cmp_abort`` is raised with cause snoop.

Stores of the aborted thread that are still in the skid buffer or the store
pipe are dropped. The path from the snoop flop through the tag compare to the
valid clear must close in one cycle, and it is one of the paths that bind the
stage budget.

Parity
~~~~~~

One even-parity bit covers each 64-bit word of a data bank, and a written bit
marks the doublewords stored since the line was allocated. Parity is checked
whenever a written doubleword is read by a lookup, a merge read, the verify
pass or the drain pass. The ``INJECT`` register flips the parity of the next
doubleword written, which lets the testbench reach the error paths over APB.

Commit
~~~~~~

One commit runs at a time. The drain engine takes the thread through these
phases.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Phase
     - Work
   * - flush
     - Entered at the end event at depth 1, which completion sends only after
       the load-store unit has handed over all stores of the transaction. The
       engine waits until no store of the thread remains in the skid buffer or
       the store pipe, and until no other commit is running.
   * - verify
     - ``l2_commit_req`` is sent. As the verify pass reaches each line it sends
       the line's address to the L2 as a list beat, under the drain credits,
       so that the L2 knows which lines to hold. Each written doubleword of the
       thread is then read once, all four banks at a time, which is 4 cycles a
       line. The verify pass gives way to store merge reads, since it has no
       rate target. The engine waits for ``l2_commit_ack``, which the L2 sends
       after the list's last beat.
   * - commit point
     - The first cycle in which the verify pass is complete and clean, the
       acknowledge has arrived, and no abort of the thread is raised. An abort
       before this cycle, in the cycle of the acknowledge too, sends
       ``l2_commit_cancel``.
   * - drain
     - Beat ``b`` of line ``L`` reads entry ``{L, b}`` of all four banks, which
       is doublewords ``4b`` to ``4b+3``, with byte enables from the line's
       mask. One beat leaves each cycle while credits last. A credit counts
       in the cycle in which it lands in its port flop, and the banks are read
       one beat ahead of the credits. A checked beat that finds no credit
       waits in a hold register and leaves ahead of the beats behind it. A parity error sets ``l2_poison`` on its beat.
   * - wait_done
     - All beats are sent. From the commit point until ``l2_commit_done`` the
       lines answer the lookups of both threads, so that the sibling thread
       never mixes new bytes with an older L1 copy. The valid bits then clear,
       and ``cmp_commit_done`` follows.

A thread that holds no line at its end commits at once, without the L2
handshake.

Abort and retry
~~~~~~~~~~~~~~~

An abort clears the thread's valid bits at once, reports the cause to
completion, writes the diagnostic record, and then streams the saved pairs back
to the register file. An abort during the capture restores after the capture
ends. A constrained transaction is then retried after a delay drawn from the
LFSR under a mask that doubles with each abort up to the limit in ``CTRL``.
Past the retry threshold the thread raises ``cmp_single_thread_req``, and the
other thread's open transaction is aborted with cause yield, which frees its
lines. Nested begins only count depth, and the snapshot is taken at the
outermost one.

The load-store unit and completion hear of an abort a cycle after it, so old
stores and events can still arrive. Each abort therefore opens a discard window
for the thread, in which its stores are dropped and its events discarded,
until completion sends the abort-taken event. The LFSR is seeded from the
static input ``cmp_core_id``, so the ten units of the processor do not draw
equal delays after a common reset.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 19 13 20 28

   * - Instances
     - Macro
     - Size (um)
     - Holds
     - Address
   * - ``u_data_bank0`` to ``3``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - Store data, interleaved by doubleword
     - Doubleword ``d`` of line ``L`` is in bank ``d[1:0]`` at entry ``{L,
       d[3:2]}``.
   * - ``u_mask_ram0`` to ``2``
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - Byte masks, one entry a line
     - Bytes 0 to 45, 46 to 91 and 92 to 127 of line ``L`` at entry ``L``
   * - ``u_snap_ram0``, ``1``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - Snapshot and diagnostic record
     - Entry ``{thread, region, index}``. Region 0 holds the 16 register pairs
       (even register in macro 0, odd in macro 1), region 1 the 32 doublewords
       of the record.

The sizes are those of the kit's LEF. Each macro has one read port and one
bit-masked write port, each with its own clock pin (``rclk``, ``wclk``). All
its signal pins are on one vertical edge on M4, and its supply pins are M4
stripes across it. The kit's Liberty of these macros is a typical view only,
with 218 ps from clock to output and 50 ps of setup and hold. Their arcs are
derated by 10% instead of 5%, and timing figures that rest on them are
estimates. The kit's simulation models have the wrong ports and are not used,
and the wrappers carry models written for the project. A read registered at the
edge of a write to the same entry returns the old word, in the models and in
all pipelines. The ten spare bits of ``u_mask_ram2`` are written as zero.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 1.25 ns
     - Everything except the APB slave
   * - ``pclk``
     - 10 ns
     - The APB slave, asynchronous to ``clk``

The uncertainty is 40 ps for setup and 8 ps for hold. Only the APB handshake
crosses between the clocks. It is a four-phase handshake of a request level and
an acknowledge level, each through a two-flop synchronizer, so that idle is the
reset value on both sides. The address, write data and direction are held
stable while the request is high, and the read data while the acknowledge is
high. A new request waits for a low acknowledge.

The macros' clock pins are driven from a branch of the ``clk`` tree that
arrives 60 to 80 ps ahead of the flops. The macros need 50 ps of hold on 1,172
inputs, and at the fast corner the fastest flop reaches them about 27 ps after
its clock. Without the early branch each input would need about five delay
cells, about 5,900 cells in all. The early branch covers the hold with about 20
ps to spare and costs the flop-to-macro paths the same 60 to 80 ps of setup,
which they can give because they carry little logic. The macro-to-flop paths
gain it.

Clock gates are ``ICGx*`` cells behind ``tcu_clock_gate``, one for each
register group with a common enable, such as the tag and parity group of a line
or the data register of a pipeline stage.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a ``tcu_reset_sync``, two edges
of its clock after it rises. All other flops are reset synchronously and can
therefore be scan flops. What a reset of each domain alone does at the ports is
given in the interface specification.

Test
----

Scan is full. ``SDFHx*`` flops are swapped in after synthesis and stitched by
location into nine chains, eight in the ``clk`` domain and one in the ``pclk``
domain. No chain crosses a clock domain or ends on the first stage of a
synchronizer. The clock gates have ``SE`` on ``scan_en``, so that gated flops
shift. ``test_mode`` bypasses the reset synchronizers and gives the tester
direct control of the resets. The macros are not on the chains.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en`` and ``test_mode``
   * - ``func``
     - 1.25 ns
     - 10 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

About 7,800 flops in the ``clk`` domain make chains of about 1,000 flops, which
shift in 10 us at 100 MHz. The ``pclk`` chain holds the APB slave's flops,
about 100.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a square bounding box of side ``S`` with its northeast
quarter removed for the L1 data array. The core is the die inset by 1.08 um on
every edge, the notch's two inner edges included. The core L then has an area
of ``(S - 2.16)^2 - (S/2)^2``. Utilization is counted against the core L, not
the bounding box.

The nine macros take 1,898 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 14 22

   * - Macro
     - Count
     - Size (um)
     - um2 each
     - um2 in all
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 280.9
     - 1,123.6
   * - ``fakeregfile_32x46``
     - 3
     - 6.08 x 16.8
     - 102.1
     - 306.4
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 234.1
     - 468.2

Until the first synthesis the standard cells are estimated at 6,300 um2. About
7,900 flops (2,560 of them in the 32 lines of tags at 80 bits a line, about
2,300 in the port flops and skid buffers, about 2,000 in the pipeline stages
and about 1,000 in control) take about 2,900 um2 as ``SDFHx1`` scan flops of
0.365 um2. The other 42,000 cells, at a mean of 0.08 um2 between a ``NAND2xp5``
(0.058 um2) and an ``XNOR2xp5`` (0.131 um2), take about 3,400 um2.

At 52% the core L needs (6,300 + 1,898) / 0.52 = 15,766 um2. The floorplan step
solves the area formula for ``S`` on a grid of 1.08 um, which is four rows and
twenty sites, and gets ``S`` = 147.96 um, a notch of 73.98 um square and 51.9%
utilization. It repeats the calculation from the synthesized area on each run,
and the outline joins the limits at RTL freeze. The synthesized netlist of
run synth-2 has 5,430 um2 of standard cells with the scan flops counted, which
gives (5,430 + 1,898) / 0.52 = 14,092 um2, ``S`` = 140.40 um and a notch of
70.20 um square (run place-3).

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - Southeast arm, below the notch
     - The four data banks in one row, the load pipes above them near the
       notch's south edge, and the drain datapath below them near the south
       edge
   * - Southwest quadrant
     - The three mask macros in a column facing bank 0, and the drain
       control
   * - Around the inner corner
     - Tags and their compare logic, between the store and snoop pins and the
       load pins
   * - West
     - The two snapshot macros facing the register-file pins, and the snapshot
       datapath
   * - Northwest arm
     - Abort controller, registers and APB slave, next to the completion and
       APB pins

The southeast arm is about 73 um wide inside the core. The four banks stand in
one row across it as two back-to-back pairs, banks 0 and 2 in R0 with their
pins to the west and banks 1 and 3 in MY with their pins to the east. They take
4 x 8.36 = 33.4 um, which leaves two channels of about 19.7 um, one between the
pairs and one between bank 3 and the east edge. Bank 0 faces west into the
channel in front of the mask macros. A channel is about 10 um wide between the
halos, or 340 um2 along a bank's pin edge. The middle channel holds the
interface flops of banks 1 and 2, about 420 flops in 150 um2, which fills 45%
of it. Vertically the banks leave about 19 um above them for the load pipes and
19 um below for the drain datapath. The three mask macros stand in the
southwest quadrant, because in the arm they would leave under 4 um for each of
the six gaps.

The macros' pins are on their west edge in R0. You can therefore place a macro
in R0 or MX (pins west) or in MY or R180 (pins east), but not rotated by 90
degrees. The macros stand on a grid of 2.16 um in y, where the row height and
the M4 pitch meet, so that their pins fall on M4 tracks. The snapshot macros
are 28 um high, which is not a whole number of M4 pitches, so they are not
mirrored about the x axis.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Macros
     - Orientation
     - Pins face
   * - ``u_data_bank0``, ``u_data_bank2``
     - R0
     - West
   * - ``u_data_bank1``, ``u_data_bank3``
     - MY
     - East
   * - ``u_mask_ram0`` to ``2``
     - MY
     - East, across a 20 um channel to bank 0
   * - ``u_snap_ram0``, ``u_snap_ram1``
     - R0
     - West, toward the register-file pins

Each macro has a placement halo of 5 um.

Pins
~~~~

Signal pins on the west edge and the notch's west edge use M4 and M6, and pins
on the north, south and notch south edges use M5 and M7, in turn. Each edge's
pins are spread evenly over its span, one pin to a track, and kept at least 2
um from the outer corners. The notch's edges start 5.4 um from the inner
corner, and a placement blockage keeps cells off the 5.4 um square inside it.
Route-5 had pins 2 um from that corner, and its five router violations and
both LVS short groups lay within 3 um of it, where the wires of both edges and
the tag logic met. The 5.4 um is that 3 um plus the 1.08 um core margin,
rounded up to 20 rows, and it also keeps the first 18 pins of the densest edge
(0.29 um a layer on the notch's south edge) off the corner. Route-7 and
route-8 still left one M2 spacing violation each against the notch's west
edge, from a wire end 13 nm short of it in the cell-free strip between the
core and the die edge. M2 is therefore obstructed in a 0.5 um strip along the
notch's west edge, and M3 in one along its south edge. The notch pins lie on
M4 to M7 and keep their access. On route-9 the M2 strip left no violation,
but the M3 strip left six M3 shorts at its lower edge, where wires reach the
notch's south pins from below. The M3 strip is therefore to be dropped, which
has not been run yet. The counts follow
from the port widths of the interface specification. The pitch is given for
``S`` = 140.40 um and for each layer, since the layers alternate.

.. list-table::
   :header-rows: 1
   :widths: 15 27 8 16 16 18

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Pitch (um)
     - Tracks a pin
   * - Notch west
     - ``lsu_st_`` (189), ``snp_`` (48)
     - 237
     - 62.8
     - 0.53
     - 11.0 M4, 8.3 M6
   * - Notch south
     - ``lsu_ld0_``, ``lsu_ld1_`` (217 each)
     - 434
     - 62.8
     - 0.29
     - 6.0 M5, 4.5 M7
   * - South
     - ``l2_`` (344)
     - 344
     - 103.3 (from ``S/4`` east)
     - 0.60
     - 12.5 M5, 9.4 M7
   * - West
     - ``rf_`` (286)
     - 286
     - 84.2 (middle 60%)
     - 0.59
     - 12.3 M4, 9.2 M6
   * - North
     - ``cmp_`` (108), ``apb_`` (81), clocks, resets and test (28)
     - 217
     - 66.2
     - 0.61
     - 12.7 M5, 9.5 M7

Even at the densest edge, the notch's south edge, pins of one layer are four or
more tracks apart, so you can keep them off the power straps and still leave
the router room.

Power grid
~~~~~~~~~~

The standard-cell rails are on M1 and M2. Straps run on M5 and M6, and M5 also
runs over the macros to reach their M4 supply pins. M8 and M9 straps carry the
current across the block, and its supply pins are on M9. Signals are routed on
M1 to M7 only.

Static IR drop is judged at the typical corner (0.7 V), where 3% is 21 mV on
each of VDD and VSS. Because the unit is one flat level, the whole drop belongs
to it and is measured from its M9 pins. The plan first assumed 2.5 mW a macro,
but on the workload the nine macros draw 62.5 mW (run signoff-2), about 10 mA
each, and with M7 to M9 straps at 21.6 um the drop reached 3.08% at the mask
macros by the south edge. M7 between M8 crossings and M6 between M7 straps
take most of the drop, so the M7, M8 and M9 straps run at 10.8 um. On eco-4's
routed block with its grid rebuilt that way, sign-off read 1.91% (13.4 mV),
which leaves about a third of the limit for the ECO and for the levels above.

Timing budget
-------------

At the slow corner a stage of flop to flop leaves about 1,044 ps for logic and
wire, or about 30 gate levels at 35 ps each with their wire.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,250
   * - Setup uncertainty
     - 40
   * - Setup of ``SDFHx1`` (SS, LVT, 20 to 40 ps slews)
     - 30
   * - 5% derate of the remaining 1,180 ps
     - 56
   * - Clock to output of ``SDFHx1`` (SS, LVT, about 3 fF)
     - 80
   * - Logic and wire
     - 1,044

A path from a macro gains at least 60 ps from the early branch and spends 240
ps in the macro's derated clock to output, which leaves about 950 ps. A path
into a macro loses up to 80 ps and meets a derated setup of 55 ps, which leaves
about 940 ps. The paths expected to bind are these:

- the snoop compare to the valid clear, which must take one cycle,
- the tag broadcast of four ports to 4 x ``LINES`` comparators,
- the bank outputs through parity and rotate to the load response flops across
  the southeast arm,
- the mask macro outputs in the southwest quadrant to the load pipes.

Because placed cells include the hold, repair and clock buffers, you set
``LINES`` against the placed count, not the synthesized one. SLVT cells stay at
or below 32% of the cells.

Port budgets
~~~~~~~~~~~~

Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output drives 10 fF.
The external delay of an interface is the same for its inputs and outputs. The
minimum delay is 0 ns against the mean clock arrival, which means that the unit
meets hold at its ports by itself. The clock skew at port flops must stay
within 30 ps of the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - Ports
     - External (ps)
     - Inside (ps)
     - Input path (ps)
     - Output path (ps)
   * - ``lsu_``, ``snp_``, and in ``func`` also ``scan_*`` and ``test_mode``
     - 500
     - 710
     - 650
     - 596
   * - ``rf_``
     - 560
     - 650
     - 590
     - 536
   * - ``l2_``
     - 625
     - 585
     - 525
     - 471
   * - ``cmp_``
     - 680
     - 530
     - 470
     - 416
   * - ``apb_`` (``pclk``), and all ports in ``shift``
     - 5,000
     - 4,960
     - 4,900
     - 4,846

The time inside is the period less the uncertainty and the external delay. An
input path also gives up the skew allowance and the flop's setup, and an output
path the skew allowance and the derated clock to output of 84 ps. Each port
path is a buffer and a short wire to a flop beside the pin, and the ready
outputs add the reset gate, which leaves each interface more than 400 ps in
hand.

Layer RC and stage margins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing before routing is only as good as its wire model. The kit's layer
capacitance read 2 to 33% below OpenRCX on route-5, so every stage before
routing timed too kindly. The flow therefore takes M2 to M7, the vias and the
wire estimates from a fit to the extraction of a routed run (``make rc-fit``
writes ``flow/rc_fit.toml``). A layer's figure is its extracted resistance and
capacitance, coupling included, over the centre-line length of its wires. The
estimates used before global routing are the least-squares slopes of each
net's routed resistance and capacitance against its Steiner length at
placement, so that they carry the router's detours (8% on route-5) and its
choice of layers.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Kit C (fF/um)
     - Fitted C (fF/um)
     - Kit R (ohm/um)
     - Fitted R (ohm/um)
   * - M2
     - 0.185
     - 0.189
     - 46
     - 78
   * - M3
     - 0.154
     - 0.181
     - 36
     - 56
   * - M4
     - 0.189
     - 0.212
     - 20
     - 29
   * - M5
     - 0.172
     - 0.206
     - 19
     - 24
   * - M6
     - 0.176
     - 0.216
     - 12
     - 15
   * - M7
     - 0.147
     - 0.219
     - 13
     - 14
   * - Signal estimate
     - 0.173
     - 0.228
     - 32
     - 35
   * - Clock estimate
     - 0.172 (M5)
     - 0.198
     - 19 (M5)
     - 32

Each stage repairs setup to its margin, and a stage may lose at most the
difference between the margin before it and its own. Global route keeps 25 ps,
the difference between global-route and extracted slack that the correlation
allows. CTS keeps 40 ps more for the router's detours and layers beyond the
fitted average: route-5's long nets ran on M2 and M3, whose resistance is 1.6
to 2.2 times the signal estimate's, and with the kit's figures route-5 lost
86.1 ps from CTS to global route, of which the fit takes up the detours and
the missing capacitance. Placement keeps 35 ps more than CTS for the tree. Its
skew at the port flops is held within 30 ps of the mean, and the derate on the
uncommon part of a 300 ps tree costs at most 30 ps, which partly cancel on
flop-to-flop paths. Hold is repaired at CTS with a margin of 20 ps at FF,
because route-5 lost 21.6 ps of hold from CTS (+4.3 ps) to the routed block
(-17.3 ps). The tree stage repairs setup to 50 ps only, since a repair to its
65 ps did not finish its first pass in 17 minutes (trial cts-8r), and the hold
buffers that follow cost it about 30 ps more (cts-8m). Global route repairs
nothing. Its hold repair needed a second route, which on cts-10 took setup from
-75.0 to -315.6 ps (trial grt-11), and the hold it was to mend was only -9.1 ps
after the tree stage's 20 ps margin. The ECO stage takes the remaining setup,
hold and slew misses by threshold voltage on the routed block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Margin (ps)
     - Loss allowed to the next (ps)
   * - Placement, ideal clocks
     - 100
     - 35
   * - CTS
     - 65
     - 40
   * - Global route
     - 25
     - 25
   * - Detailed route, extracted
     - 0
     -

Capacity and throughput
-----------------------

``LINES`` moves only the flops and compare logic of the tags. Each line costs
about 350 cells (80 flops, 184 compare bits over four ports, and its control).
The range from 24 to 32 lines therefore spans about 2,800 cells, or 6% of the
block.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``LINES``
     - 24
     - 32
   * - Store-cache capacity
     - 3 KB
     - 4 KB
   * - Tag flops
     - 1,920
     - 2,560
   * - Compare bits (45 address bits and the thread, four ports)
     - 4,416
     - 5,888
   * - Cycles of a full verify pass, and of a full drain
     - 96
     - 128

A drain beat carries 256 bits, which is 32 bytes. A 128-byte line drains in 4
cycles and 32 lines in 128 cycles. A full store cache of 4,096 bytes therefore
drains at 32 bytes a cycle, counted over the cycles from the first beat to the
last, both included. With eight credits the drain keeps one beat a cycle as
long as the L2 returns each credit within about six cycles of receiving its
beat, since the beat and the credit each spend a cycle in a port flop. A full
commit spends at least 128 cycles in the verify pass before the commit point and 128 in
the drain.

A lookup without a bank conflict is answered in cycle 5, against the limit of
6.

Measured
--------

These figures come only from the runs named. They stay open until the run has
been made and its record is in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 38 18 16 28

   * - Figure
     - Planned
     - Measured
     - Filled by
   * - Standard-cell area after synthesis
     - 6,300 um2
     - 5,631 um2 (7,529 um2 with the macros)
     - synth-5
   * - Side ``S`` of the outline
     - 147.96 um
     - 140.40 um, kept from the RTL freeze
     - place-11
   * - Placed cells
     - 50,000
     - 47,026 standard cells, before the clock tree
     - place-11
   * - ``LINES``
     - 32
     - 32
     - synth-5 and place-11
   * - Utilization of the core L after placement
     - 52%
     - 53.1% at floorplan, 60.1% after placement
     - place-11
   * - Flops in the longest ``clk`` chain
     - 1,000
     - 882
     - place-11
   * - Hold buffers after the clock tree
     - far below 5,900
     - 6,072
     - cts-15
   * - Drain bytes a cycle
     - 32
     - 32
     - Testbench, workload run
   * - Load latency (cycles)
     - 5
     - 5
     - Testbench, workload run
   * - Static IR drop, worst rail
     - 21 mV or less
     - not yet run
     - Sign-off
