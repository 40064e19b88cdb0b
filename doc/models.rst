Protocol models
===============

The commit protocol, the abort discard window and the store pipeline are each
checked with a small Murphi model, sized so that requests collide, using Rumur.
The models run outside CI. You run them with::

   make model

The target generates each verifier in ``build/model``, compiles it, runs it on
four threads with a limit of 300 s, and fails unless the verifier finishes and
reports no error. Every model also has cover points, and a cover point that is
never reached counts as an error. The log of each run is kept beside its
verifier.

Each model found one case in which the specification as written was unsafe.
Each holds a constant that turns the fix off (``CANCEL_ENDS_WITH_DONE``,
``DISCARD_WINDOW`` and ``MERGE_HISTORY_ALWAYS``). ``make model-as-written``
builds every model with the fix off and fails unless each still finds its
counterexample.

Lookups of committing lines by the other thread and the seed of the backoff
LFSR are not protocol rules and have no model.

Commit protocol
---------------

The commit model (``model/murphi/commit.m``) holds the unit's two thread
contexts, the commit engine, the L2, and another core whose accesses reach the
unit as L1 snoops. It is a message model, not a cycle model. Every pulse on the
L2 port is a message on a wire that keeps its order, one wire for each
direction, and a message can take any time to arrive. Snoops travel on a third
wire, so a snoop can overtake or follow any L2 message.

A thread begins, stores to lines, and then ends or aborts. The commit engine
takes one flushing thread at a time. It sends ``l2_commit_req``, then the line
list with one list beat for each line of the thread in ascending order, and
runs the verify pass. The verify pass is either clean or finds a parity error,
which aborts the thread. An abort before the commit point sends
``l2_commit_cancel`` and stops the list. The commit point needs a clean verify
pass and the acknowledge. Past it the engine sends four beats for each line.
List beats and drain beats take their credits from one pool. The L2 takes each
listed line exclusive, acknowledges once it has the last list beat and holds
every listed line, takes the drain beats, returns credits, and sends
``l2_commit_done`` after the last beat. An access by another core snoops the
unit unless the L2 holds the line for an acknowledged commit, in which case it
waits until ``l2_commit_done``. Before the acknowledge, such an access takes the
line back from the L2, which must take it again before it can acknowledge.

A list beat and drain beat 0 of the same line have the same address, so the L2
reads a beat by its own state. A beat before its acknowledge is a list beat,
and one after it a drain beat. Each beat in the model also records which kind
the unit sent, and the L2 checks its reading against it.

A message that the receiving state does not expect stops the check. This holds
for every message at the L2, and for ``l2_commit_ack`` and ``l2_commit_done``
at the unit.

============================ ====== ======
Size                         Model  Design
============================ ====== ======
Threads                      2      2
Line addresses               2      2^45
Store-cache lines            2      32
Beats a line                 4      4
L2_CREDITS                   2      8
Messages in flight each way  8      \-
============================ ====== ======

With the fix four messages each way are enough. Without it the unit can send
requests faster than the L2 takes them, and eight are needed so that the run
with the fix off reaches the late acknowledge before a wire overflows. With
L2_CREDITS set to 1 the model also passes, with 35,055 states.

=============== ===========================================================
Check           Property
=============== ===========================================================
Ownership       When the unit takes the acknowledge, and again at the commit
                point, the L2 has the whole list and holds exactly the
                thread's lines, each exclusive. The L2 holds only lines of
                its open request. It holds no line for a commit that the unit
                has cancelled or finished, except while the cancel is on its
                way. Every line that the unit drains is held by the L2 for
                that thread.
Data            Every drain beat belongs to a line of the commit and arrives
                once. ``l2_last`` marks exactly the final drain beat. The L2
                never reads a list beat as a drain beat, or the reverse.
Order           The list and the drain send lines in ascending order, and
                beats 0 to 3 go in order within a line.
Credits         Credits held by the unit, beats of either kind in flight,
                beats buffered in the L2 and credits in flight always add up
                to L2_CREDITS.
Deadlock        No state is stuck, and from every state the unit, the L2 and
                the wires can return to rest with full credits.
=============== ===========================================================

The cover points reached are an abort after the acknowledge and before the
commit point, an abort that stops the list after its first beat, a late
acknowledge that is ignored, a snoop after the commit point, a list and a drain
that wait for a credit, a list and a drain of two lines, a cancel during the
list, after it and after the acknowledge, a line taken back from the L2 before
the acknowledge, and an overflow.

The model leaves out the store pipe and the wait in flush for the thread's own
stores, which the store pipeline model covers. It also leaves out capture,
restore and backoff (an aborted thread is idle at once, which is the fastest
case), the data of the verify pass, the causes nest and yield (they abort like
an abort event or a parity error), and single-thread mode. Because it is a
message model, it checks the order of the list but not its timing (the first
beat in the cycle after the request, one beat a cycle) or the rule that the L2
acknowledges at the earliest in the cycle after the last list beat.

Abort discard window
--------------------

The discard window model (``model/murphi/abort_window.m``) follows one thread
cycle by cycle, with completion and the load-store unit taken together as the
core. One rule is one clock cycle. In it the environment chooses whether a
snoop, overflow or parity error aborts the thread, whether the restore, the
commit point or the end of the commit is reached, and whether ``lsu_st_ready``
is high in the next cycle. The core chooses the event and the store that it
offers next, and holds each offer until it is taken.

The core runs transactions nested to depth 2. It sends a begin, stores once the
outermost begin is taken, nested begins and ends, and an end at depth 1 only
when no store is on the port. It may send an abort event, and the begin of its
next transaction before the unit has finished the commit of the last one. It
learns of an abort only from ``cmp_abort``, which rises in the cycle after the
abort, so whatever it offers up to that cycle belongs to the aborted
transaction. It then sends nothing more for that transaction and may withdraw
the store on the port. It offers the abort-taken event once the event port is
free and no old store remains, except one that the port takes at the same edge.

The unit has the states idle, active, flush (for flush and verify), drain (for
drain and wait_done) and restore (for restore and backoff), the depth, the
discard window and ``cmp_abort``. It takes events as the table of thread states
gives, and takes every event at once while the window is open. A store or event
taken in the cycle of an abort belongs to the aborted transaction and has no
effect. A store is written only if the thread is active and the window was
closed in the cycle in which the store is taken.

Each store and event carries a flag, set when the unit aborts while the item is
on the port or in the cycle in which the core offers it. The unit never reads
the flag. It marks the stale items that the checks follow.

============================ ====== ======
Size                         Model  Design
============================ ====== ======
Threads                      1      2
Nesting depth                2      15
Stores offered at a time     1      \-
Events offered at a time     1      \-
============================ ====== ======

=============== ===========================================================
Check           Property
=============== ===========================================================
Stale store     No store sent for an aborted transaction is written. Every
                store of the open transaction is written.
Stale event     No event sent for an aborted transaction opens, nests, ends
                or aborts a transaction. No event of the open or the next
                transaction is discarded, and no abort-taken event finds the
                window closed.
Window          The window is open only while the thread is idle or in
                restore, and no abort is raised while it is open.
Agreement       Outside an abort, the core and the unit agree on the depth.
Deadlock        From every state the thread can return to idle with the
                window closed and both ports empty.
=============== ===========================================================

The cover points reached are an abort in flush, a store taken in the cycle of an
abort, a stale store dropped in the window and one dropped at the edge at which
the window closes, a stale nested begin discarded, a stale begin of the next
transaction discarded, and a begin that waits for a commit.

The window never overlaps an open transaction, so a store taken at the edge at
which it closes finds no open transaction and is dropped in any case. The model
does not depend on the rule that such a store is dropped, and it also passes
when that store is judged against the closed window.

The model leaves out the second thread, which shares the event and store ports
with this one and can only delay them. It also leaves out the capture (a begin
at depth 0 makes the thread active at once), the store pipe (a store taken is
written or dropped at once, since an abort drops every store between the port
and the write), the L2 handshake, the causes nest and yield, and the reports on
``lsu_st_done``. The rule that holds a store until its begin
is handled is not needed, because the core sends no store of a transaction
before its begin is taken.

Store pipeline
--------------

The store pipeline model (``model/murphi/store_pipe.m``) follows the pipeline
cycle by cycle as the design plan states it (Pipelines, sections Store and
Snoop). One rule is one clock cycle, in which the
environment chooses a store on the port, a snoop, and whether a drain takes the
bank read port. The model holds the two-entry skid buffer with its registered
ready, store cycles 1 to 3, the tags with their allocated, visible and written
bits, the byte masks, and the one-cycle write history.

Store cycle 1 compares the tags of the store's thread, or allocates the lowest
free line and writes its tag. Store cycle 2 reads the doubleword if the store
covers it in part and its written bit is set, and holds while a drain has the
read port. Store cycle 3 merges, and writes the data, mask, parity and written
bits at one edge. A read registered at the edge of a write to the same entry
returns the old word. The snoop is compared with the allocated tags, the skid
buffer and store cycle 1 of the threads that it names. An abort drops the
thread's stores in the skid buffer and in every store cycle.

A store carries no data in the model. The model takes the data bank to hold
the newest value of every byte in the line's mask, and checks that at every
write. For a word read from the bank it tracks which bytes a write at the same
edge made old. A kept byte taken from an old read or merged as zero fails the
check, and so does a parity check of a read that is old in any byte.

============================ ===================== ============
Size                         Model                 Design
============================ ===================== ============
Threads                      2                     2
Store-cache lines            2                     32
Line addresses               2                     2^45
Doublewords a line           1                     16
Bytes a doubleword           2                     8
Store shapes                 byte 0, byte 1, both  1 to 16 bytes
Skid buffer entries          2                     2
============================ ===================== ============

=============== ===========================================================
Check           Property
=============== ===========================================================
Data            A store keeps every byte that earlier stores wrote to its
                doubleword, at any spacing, with or without a drain holding
                it. A merge read that is parity checked is not old.
No lost store   The skid buffer never overflows. When a commit ends, the mask
                of every line of the thread equals the bytes that its stores
                covered, and the line is visible.
Snoop (O3)      A snoop that names a thread with a store of that line anywhere
                in the pipe hits.
Tags            A thread holds at most one line for each address.
Deadlock        In every cycle in which the bank read port is free, the oldest
                store moves on or is dropped. Only a drain holds the pipe.
=============== ===========================================================

The cover points reached are a snoop that hits only a store in the skid buffer,
one that hits only store cycle 1, a merge read held by a drain, a same-edge
merge read taken from the history, a store without a read taken from the
history, a full skid buffer, an overflow, and a store of an aborting thread
dropped at the port.

The model leaves out load lookups. A load pipe refused four times in a row
takes the read port from the store once, which the pipeline sees like one cycle
of a drain, so the busy input covers it. It also leaves out the verify pass,
which gives way to store reads, parity injection, reset, and the timing of
``lsu_st_done``. A snoop names one thread at a time, because the compares of
the two threads share nothing. Deadlock is checked as progress in every cycle
and not as a liveness property, because Rumur's liveness proof does not finish
within the limit at this size.

Results
-------

====================== ========= ========== ===== ===========================
Run                    States    Rules      Time  Result
====================== ========= ========== ===== ===========================
commit                 80,550    502,034    2 s   No error, 13 covers
abort_window           86        3,040      0 s   No error, 7 covers
store_pipe             2,672,689 45,087,446 135 s No error, 8 covers
commit, fix off        20,916    85,007     0 s   Acknowledge before the L2
                                                  holds the listed lines
abort_window, fix off  82        1,100      0 s   Stale begin opens a
                                                  transaction
store_pipe, fix off    9,851     32,762     0 s   Store loses a byte
====================== ========= ========== ===== ===========================

The runs with the fix off stop at their first error. Which trace is found first,
and so the count of states, can change from run to run, because the verifier
runs on four threads. Thirty runs of the commit model with the fix off all found
the late acknowledge.

Late acknowledge taken for the next request
-------------------------------------------

Thread 0 requests a commit of one line, and the L2 takes the line and
acknowledges. Before the acknowledge arrives, the verify pass finds a parity
error, so thread 0 aborts and ``l2_commit_cancel`` is sent. The engine is free
again, and thread 1, which had ended, sends its own ``l2_commit_req`` and line
list for another line. The acknowledge of thread 0's request then arrives, and
the unit takes it for thread 1's request before the L2 holds thread 1's line,
or even has its list. The unit would then drain a line that the L2 does not
hold.
``l2_commit_ack`` carries no thread, and the specification puts no bound on how
late it can come, so the unit cannot tell the two apart.

The proposed fix is that the L2 answers every ``l2_commit_cancel`` with
``l2_commit_done`` once it has released the lines, and sends any acknowledge of
the cancelled request before that done. The unit sends no new request until
that done, and ignores an acknowledge while it waits. The model passes with
this rule. A fixed quiet time after the cancel is safe only if the L2 promises
that its acknowledge comes no later than that after the cancel, and the
specification would then have to state the bound.

The testbench, acting as completion, load-store unit, L1 and L2, applies the
following. Thread 0 begins and stores one byte to line A, and thread 1 begins
and stores one byte to line B, both with a save mask of zero. After both stores
are reported on ``lsu_st_done``, the end event of thread 0 is sent, followed by
the end event of thread 1. Cycle r is the cycle in which ``l2_commit_req`` with
thread 0 is seen.

======= ===================================== ===================================
Cycle   Testbench drives                      Testbench expects
======= ===================================== ===================================
r                                             ``l2_commit_req``, thread 0
r+1     ``snp_valid``, ``snp_addr`` A,        list beat of line A, ``l2_be``
        ``snp_threads`` 01                    zero, ``l2_last``
r+3                                           ``cmp_abort[0]``, cause 1 (snoop),
                                              ``l2_commit_cancel``, thread 0
r+4     ``l2_commit_ack`` (the late one),
        ``l2_credit``
r+6     ``l2_commit_done`` (answer to the
        cancel)
q                                             ``l2_commit_req``, thread 1, with q
                                              after r+6
q+1                                           list beat of line B, ``l2_be``
                                              zero, ``l2_last``
q+2     ``l2_commit_ack``, ``l2_credit``      no other ``l2_valid`` before this
after   one ``l2_credit`` for each beat       four beats of line B, ``l2_last``
                                              on the fourth
later   ``l2_commit_done``                    ``cmp_commit_done[1]`` two cycles
                                              later
======= ===================================== ===================================

Repeat the run with the late acknowledge in each cycle from r+2 to r+5. In the
cycles up to the one in which the snoop is compared, the abort must win in the
same way. A second run
replaces the snoop with a parity error in the verify pass, by writing 1 to
``INJECT`` before thread 0's store.

Stale begin opens a transaction
-------------------------------

Thread 0 holds a line, and completion offers the end event at depth 1. In the
same cycle a snoop of the line is compared and aborts the thread, so the end is
taken but has no effect. Completion, which does not yet know of the abort,
offers the begin of its next transaction in the next cycle, as it may during a
commit. Without the discard window the begin waits at the head of the
port while the thread restores, and then opens a transaction. The begin that
completion sends to retry the aborted transaction only nests in it, so the
retry never commits. With the begin check taken out, the model with the fix off
also finds a stale store written. A nested begin is taken in the cycle of the
abort, a store offered in the next cycle waits behind a low ``lsu_st_ready``,
and the port takes it after the retry's begin has opened a transaction.

The fix is the discard window (Interface, section Abort). Completion sends one
abort-taken event for each ``cmp_abort`` pulse, once the load-store unit has
handed over or discarded its old stores. Until the unit takes that event, it
drops every store of the thread and discards every other event of the thread.
The model passes with this rule.

The testbench applies the following. Thread 0 begins with a save mask of zero
and stores one byte to line A, and the store is reported on ``lsu_st_done``.
Cycle s is the cycle in which the snoop is compared.

======= ===================================== ===================================
Cycle   Testbench drives                      Testbench expects
======= ===================================== ===================================
s-1     ``snp_valid``, ``snp_addr`` A,
        ``snp_threads`` 01
s       end event, thread 0                   ``cmp_ev_ready``
s+1     begin event, thread 0, save mask      ``cmp_abort[0]``, cause 1 (snoop),
        zero, held until taken                ``cmp_ev_ready`` (begin discarded)
s+2     abort-taken event, thread 0           ``cmp_ev_ready``
s+3     begin event, thread 0, save mask
        zero, held until taken
later   end event, thread 0                   ``cmp_commit_done[0]``, and no
                                              ``l2_commit_req`` in the whole run
======= ===================================== ===================================

A second run checks the stores and a nested begin in the window. Thread 0
begins with a save mask of zero and stores address A, size 0, byte lane 0 =
8'h11, which is reported. The store in cycle s+20 stands for an old store that
a low ``lsu_st_ready`` held back.

======= ===================================== ===================================
Cycle   Testbench drives                      Testbench expects
======= ===================================== ===================================
s-1     ``snp_valid``, ``snp_addr`` A,
        ``snp_threads`` 01
s+1     begin event, thread 0, held until     ``cmp_abort[0]``, cause 1 (snoop),
        taken. Store, thread 0, address A+1,  ``cmp_ev_ready``, ``lsu_st_ready``
        size 0, byte lane 1 = 8'h22
s+20    abort-taken event, thread 0. Store,   ``cmp_ev_ready``, ``lsu_st_ready``
        thread 0, address A+2, size 0, byte
        lane 2 = 8'h33
s+21    begin event, thread 0, save mask
        zero, held until taken
later   store, thread 0, address A+3, size 0, ``lsu_st_done`` for this store only
        byte lane 3 = 8'h44, then the end
        event
commit  ``l2_commit_ack``, one ``l2_credit``  list beat of line A, then beat 0 of
        for each beat                         line A with only ``l2_be`` bit 3
                                              set and byte 3 = 8'h44, and no
                                              byte enable on beats 1 to 3
======= ===================================== ===================================

Merge without a read loses a byte
---------------------------------

A thread stores byte 1 of a doubleword that no store has written since its line
was allocated, and in the next cycle byte 0 of the same doubleword. The second
store is in cycle 2 while the first is in cycle 3. The written bit is still
clear in that cycle, since it is set at the edge at which the first store
writes, so the second store makes no merge read. As planned, only a store that
made a read looks at the write history, so cycle 3 merges zeros and byte 1 is
lost. The same happens whenever a store follows another to an unwritten
doubleword one cycle behind, whether the first store is partial or whole.

The proposed fix is that store cycle 3 takes the word from the write history
whenever the history holds a write of the same entry at the previous edge,
whether or not the store made a read. Counting the doubleword as written in
cycle 2 when store cycle 3 writes it in that cycle has the same effect, because
the read is then registered at the edge of that write and is replaced by the
history. The model passes with the first form.

The testbench applies the following. Thread 0 has an open transaction that does
not yet hold the line at byte address L, and nothing else is on the store port.

======= =========================================== =============================
Cycle   Testbench drives                            Testbench expects
======= =========================================== =============================
0       store, thread 0, address L+9, size 0, byte
        lane 9 = 8'hA1
1       store, thread 0, address L+8, size 0, byte
        lane 8 = 8'hB2
later                                               both stores on
                                                    ``lsu_st_done``
after   lookup, thread 0, address L+8, size 1       ``rsp_hit`` 16'h0003,
                                                    bytes 0 and 1 = B2, A1
commit  end event, ``l2_commit_ack``                beat 0 of line L with
                                                    ``l2_be`` bits 8 and 9 set and
                                                    bytes 8 and 9 = B2, A1
======= =========================================== =============================

Repeat the run with the first store replaced by a whole doubleword (address
L+8, size 7), where the lookup of L+8 with size 7 must return the first store's
bytes 1 to 7. Repeat both with the line already held through an earlier store
to doubleword 0, and with spacings of 2 and 3 cycles.

Decisions for the specification
-------------------------------

Writing the models needed the following choices, which the specification
should state.

Commit:

- The L2 answers ``l2_commit_cancel`` with ``l2_commit_done`` after it has
  released the lines, and any acknowledge of the cancelled request comes
  before that done. The unit starts no other request until then, and ignores an
  acknowledge while it waits.
- ``l2_commit_ack`` and ``l2_commit_done`` carry no thread. They belong to the
  one open request, or to the cancel that is waiting for its done.
- A list beat and drain beat 0 of a line have the same address. The L2 takes
  every beat before its acknowledge as a list beat and every beat after it as a
  drain beat. This is safe because the list ends before the acknowledge and
  the drain starts after it.
- The lines of the thread cannot change between ``l2_commit_req`` and the end
  of the commit, so the list, the verify pass and the drain cover the same
  lines.
- Credits taken by the list beats of a cancelled request come back like any
  other, and may come back after the ``l2_commit_done`` that answers the cancel.
- Before the acknowledge, the L2 may give a line of the request to another core,
  and the unit then sees a snoop and aborts. From the acknowledge until
  ``l2_commit_done`` the L2 defers every access to the commit's lines.
- A snoop sent before the acknowledge can reach the unit after the commit
  point, and it does not abort.
- The L2 releases the lines when it sends ``l2_commit_done``, not at the last
  beat.
- Credits carry over from one commit to the next. The L2 may return credits
  after ``l2_commit_done``, and the unit holds at most L2_CREDITS.

Abort discard window:

- A store or event taken in the cycle in which the thread aborts belongs to the
  aborted transaction and has no effect.
- Completion may send the begin of the next transaction before the commit ends.
  If the ending transaction then aborts in flush or verify, that begin was sent
  before the abort-taken event and the window discards it. Completion counts it
  as part of the aborted transaction and sends it again after the abort-taken
  event.
- The load-store unit may withdraw an old store from the port once it has seen
  ``cmp_abort``, or leave it to be taken and dropped.
- An abort-taken event that finds no open window means that completion sent
  more than one for a pulse. The unit discards it, and the model counts it as
  an error.

Store pipeline:

- Store cycle 3 takes the word from the write history whenever the history
  holds a write of the same entry at the previous edge, whether or not the store
  made a merge read.
- The written bits of a line are cleared when the line is allocated, at the tag
  write of store cycle 1.
- ``lsu_st_ready`` is high in cycle n+1 when the skid buffer was empty in cycle
  n. With this rule two entries are enough.
- The tag compare or allocation of store cycle 1 takes effect in the cycle in
  which the store leaves cycle 1. A line is free only if its allocated bit is
  clear in that cycle, so a line freed by an abort at the end of the same cycle
  is not yet free, and the store may overflow.
- An abort at the end of cycle n drops the thread's stores in the skid buffer and
  in store cycles 1 to 3. A store in cycle 3 in cycle n is neither written nor
  reported. A store of the thread that is taken from the port in cycle n, or
  later while the thread has no open transaction, is dropped.
- A snoop compared in cycle n sees the stores taken up to the end of cycle n-1.
  A store on the port in cycle n is ordered after the snoop.
- The parity bit of a merge read is sampled in store cycle 3, and a word taken
  from the history is not checked.
