Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
writing it and were given only the requirements and the plan. They worked
concrete cases through it cycle by cycle, recomputed its area, pin and timing
budgets, and reported only faults that they could show with a failing case.
Every finding below changed the plan as stated, and no requirement was eased.
A later change to the architecture is reviewed the same way.

The testbench runs are selected with ``+test=NAME``. The three Murphi models, of
the commit protocol, the abort discard window and the store pipeline, are run
by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A store and a lookup of the same bytes are taken in one cycle. The
       lookup waits in its cycle 2 for the store's cycles 2 and 3 and answers
       after 7 cycles. A miss queued behind a hit that waits for a drain
       answers after about 130.
     - High
     - No lookup waits inside a load pipe. A hit refused a bank answers in
       cycle 5 with ``rsp_retry``. The unit reports each written store on
       ``lsu_st_done``, and the load-store unit forwards from its own queue
       until then.
     - ``store_lookup``, with the store and lookup from 2 cycles before to 4
       after each other. The ``load_latency_cycles`` figure of ``workload``.
   * - O2
     - Two byte stores to one doubleword are taken two cycles apart. The later
       merge read is registered at the edge of the earlier write, reads the old
       word and loses the earlier byte. A word taken from a bypass can also
       fail its parity check.
     - High
     - A read at the edge of a write to the same entry returns the old word.
       The merge takes the word from a one-cycle write history, and a word
       taken from it is not parity checked.
     - ``merge``, with spacings of 1, 2 and 3 cycles. The store pipeline
       model.
   * - O3
     - During a drain, a store to a new line waits in the skid buffer. A snoop
       to that line finds no tag and does not abort the thread.
     - High
     - Snoops are also compared with the stores in the skid buffer and in
       store cycle 1.
     - ``snoop``, asserting the abort in the cycle after the compare. The
       store pipeline model.
   * - O4
     - A thread's last store, a partial one, waits in store cycle 2 behind the
       other thread's drain. The end of the transaction overtakes it, and the
       drain sends its byte enables with old data.
     - High
     - Completion sends the end only after every store is handed over, and the
       verify pass starts only when no store of the thread remains in the skid
       buffer or the store pipe.
     - ``commit``, checked against the reference model's memory image
   * - O5
     - An abort with save mask ``16'hFFFF`` streams 16 register pairs into the
       diagnostic record, which fills all 32 doublewords and leaves no room for
       its header.
     - Medium
     - The register file no longer streams at abort. The unit writes the whole
       32-doubleword record itself.
     - ``snapshot``, reading the record and the snapshot over APB
   * - L1
     - With a toggle handshake on APB, ``rst_n`` alone returns the acknowledge
       toggle to 0 while the request toggle stays 1, and the last write is
       replayed after the reset.
     - High
     - A four-phase level handshake whose idle state is the reset value on
       both sides. A new request waits for a low acknowledge.
     - ``reset_clk`` and ``reset_pclk``, each resetting one domain in the
       middle of an APB write and read, with an access in the first cycle
       after the reset
   * - L2
     - A parity error in the verify pass aborts the thread. The L2 then
       acknowledges the commit request, and nothing releases the snoops it
       defers.
     - High
     - Any abort between the request and the commit point sends
       ``l2_commit_cancel``. In the acknowledge cycle the abort wins.
     - ``aborts``, cancelling by parity, snoop and abort event before, in and
       after the acknowledge cycle. ``commit``. The commit protocol model.
   * - L3
     - Thread 1 holds 30 lines. Thread 0's constrained transaction overflows
       on every retry, and its single-thread request stops thread 1 without
       freeing its lines.
     - High
     - Raising a thread's single-thread request aborts the other thread's open
       transaction with cause yield. Only one request is raised at a time, and
       only while that constrained transaction is open.
     - ``retry``, with ``LINES`` at 32 and at 24
   * - L4
     - A lookup waiting for a drain reads a line that was freed and allocated
       to the other thread, and returns that thread's bytes.
     - High
     - Removed with O1, since no lookup waits. The lines of a commit stay
       visible until ``l2_commit_done``.
     - ``store_lookup``, which also allocates a line again in the cycle after
       ``l2_commit_done``
   * - L5
     - A transaction begin sent in the first cycle after ``rst_n`` rises is
       dropped by input flops still in reset. Readies accept transfers during
       reset.
     - Medium
     - ``cmp_ev_ready`` is added, and every ready is gated by the synchronized
       reset so that it falls with ``rst_n``.
     - ``reset_clk``, sending every port's first transfer in the first cycle
       after the reset and checking that nothing is taken during it
   * - B1
     - Byte masks written two cycles ahead of the data let a lookup see a
       store's mask bits with old data, or meet a mask write at the same edge.
     - High
     - Masks, data and parity are written at one edge in store cycle 3, and a
       new line becomes visible to lookups at that edge.
     - ``store_lookup`` and ``merge``
   * - B2
     - Four banks and three mask macros with their halos in the southeast arm
       leave under 4 um for each pin channel. The macros' 50 ps hold would
       also take about 5,900 delay cells.
     - High
     - The mask macros move to the southwest quadrant. The macros are clocked
       from a branch 60 to 80 ps early.
     - Placement run place-3 and its picture (runs/placement.rst), with
       17.84 um bank channels. Clock tree run cts-1 (runs/cts.rst), with the
       macro clock pins 52 to 82 ps early and 1,602 hold buffers.
   * - B3
     - The verify and drain passes take every bank, and a merge read during
       the other thread's commit merges whatever the bank outputs hold.
     - High
     - A store waits in cycle 2 until its banks are granted, with the skid
       buffer taking the back-pressure. The verify pass gives way to store
       reads.
     - ``merge``, with partial stores of one thread during the other thread's
       full commit
   * - B4
     - Two refused grants in a row hold a later lookup without a conflict to 7
       cycles.
     - High
     - Removed with O1. A load pipe refused four times in a row is granted
       ahead of the store read once.
     - ``conflicts``. The ``load_latency_cycles`` figure of ``workload``,
       which the locked goal holds to 6.
   * - B5
     - Counting the snapshot macros' entries shows the same fault as O5. A
       region of 16 entries in two macros gives the record 32 doublewords, all
       of which 16 pairs would fill.
     - Medium
     - As O5
     - ``snapshot``

Second review
-------------

A second reading of the plan against the requirements worked six more cases
through it. Each held for the plan as written. The table gives the change and
the testbench sequence that shows it. The bench is limited to twelve runs, so
these sequences run inside four of them, and each can also be run alone with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A snoop aborts thread 0 in cycle 1. In cycle 2 the load-store unit,
       which cannot know yet, hands over an old store to line X, and
       completion sends a nested begin. After the clear the store allocates X
       for the retry, and the begin at depth 0 opens a transaction over the
       snapshot being restored.
     - High
     - Every abort opens a discard window, in which the thread's stores are
       dropped and its events discarded. Completion closes it with the new
       abort-taken event once the load-store unit holds no old store.
     - Sequence ``stale_after_abort`` of run ``aborts``. Abort window model.
   * - R2
     - Thread 0's request is cancelled while thread 1's end waits. The L2's
       acknowledge for thread 0 crosses the cancel and arrives when thread 1's
       request is out, and it carries no thread.
     - High
     - Already in the specification. The L2 answers every cancel with
       ``l2_commit_done``, and no new request is sent before it.
     - Sequence ``late_ack`` of run ``commit``. Commit model.
   * - R3
     - The L2 must hold every line of the transaction before it acknowledges,
       but only the drain, after the acknowledge, carries line addresses.
     - High
     - The verify pass sends each line's address on the drain signals as it
       reaches the line, under the same credits. The L2 acknowledges after the
       list's last beat.
     - Sequence ``line_list`` of run ``commit``. Commit model with the line
       list.
   * - R4
     - The ten units leave one reset with equal LFSRs. Two cores that abort
       each other in one cycle draw equal delays and collide again.
     - Medium
     - The LFSR is seeded from the new static input ``cmp_core_id``.
     - Sequence ``lfsr_seed`` of run ``retry``
   * - R5
     - After X drains, the sibling thread loads X from the L1 and gets the new
       value, then hits the old L1 copy of Y, which drains later.
     - High
     - From the commit point until the lines are freed, lookups of both
       threads hit the committing lines. A lookup that also hits its own line
       of the same address answers with ``rsp_retry``.
     - Sequence ``sibling_commit`` of run ``store_lookup``
   * - R6
     - A store of the thread to the L1 during its drain is hidden by the held
       line, and a store of its next transaction would hit the old line.
     - Medium
     - ``cmp_commit_done`` follows the freeing of the lines. Completion sends
       no store of the thread to the L1 before it, and a next begin waits with
       its stores behind it.
     - Sequence ``store_after_end`` of run ``commit``
