Bench: line address width
=========================

The line address is 45 bits, bits 51 to 7 of the 52-bit physical address
(``LINE_ADDR_BITS`` in the RTL package). Every address of the other bench
sequences has the top bits of the line address clear, so none of them can
show a tag, compare or drain path that is one bit short.

Sequence ``address_bits``
-------------------------

The sequence runs inside run ``snoop``, since sign-off allows twelve runs,
and alone with ``+test=address_bits``. It works from two base lines, all ones
and all zeros, and each neighbour differs from its base in one bit of the
line address.

1. One store to the base line, then a snoop of each of the 45 neighbours
   (both must leave the transaction active) and a lookup of each (each must
   miss), and a lookup of the base line (it must hit with the store's bytes).
   The commit must drain exactly the four beats of the base line.
2. Three transactions, each with stores to the base line and to the
   neighbours of 15 bits (bits 0 to 14, 15 to 29, 30 to 44). STATUS must count
   sixteen lines, and the drain must send 64 beats, each of the base line or
   of one of those neighbours.
3. A snoop of a stored base line must abort the thread, and word 3 of its
   diagnostic record, the conflict address, must be the base line.
4. A store to the base line as the 33rd line must overflow, with the base
   line as the conflict address.

The bench's own scoreboard also judges every lookup answer, drain beat and
abort of the sequence against its model of the unit.

Runs
----

All on commit 5590c5c in this machine's build folder.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Result
   * - ``make sim``
     - All twelve runs pass. Run ``address_bits`` alone also passes.
   * - ``signoff run signoff/tcu.toml -j 12 --only lock,design,bench,coverage,mutants``
       (run fn-3)
     - Lock, design, bench (16 of 16 items), coverage (786 of 786 lines, 374
       of 374 branches) and mutants (29 of 30, and 19 of 20 in control logic,
       survivors 20 and 98 as before) pass. The bench's twelve runs take
       2.1 s of simulation.
   * - ``make sim-faults``
     - The fault of tests/cases/faults/line_addr_bits.txt, ``LINE_ADDR_BITS``
       of 44 in a scratch copy of the RTL: run ``address_bits`` passes on the
       RTL and fails on the fault with ``cmp_abort of thread 0 with cause 1
       (snoop), which nothing raised in state active (cycle 98, run
       address_bits)``.
   * - ``make sim-faults-bad``
     - The check fails, as it should, on a change to a comment
       (tests/cases/faults_bad): ``run address_bits does not fail on the
       fault``.

Each part alone
---------------

To see that each part of the sequence shows the fault by itself, four scratch
copies of the bench had the other parts taken out (not committed) and ran
``address_bits`` on the same faulty RTL. Each failed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Parts kept
     - First ``BENCH FAIL``
   * - 1 without the snoops
     - ``port 0: lookup id 22 thread 0 addr 7ffffffffff90 size 15 taken in
       cycle 96: got hit ffff ..., expected hit 0000``
   * - 1 without the snoops and lookups (drain only)
     - ``line list beat 0 is line 0fffffffffff, expected line 1fffffffffff``
   * - 2
     - ``line list beat 0 is line 0fffffffffff, expected line 1fffffffffff``
   * - 3 and 4
     - ``record of thread 0 word 3 is 0007ffffffffff80, expected
       000fffffffffff80``

Part 1's snoops fail first on the full sequence. Parts 3 and 4 were not run
apart from each other.
