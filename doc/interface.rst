Interface
=========

The transaction checkpoint unit (TCU) sits beside the L1 data cache of one
core of two threads. It holds the registers that a transaction saves at its
outermost begin, gathers the transaction's stores by 128-byte line, answers
load lookups from the gathered bytes, and on commit drains the lines to the L2
at 32 bytes a cycle. This document gives everything that you see at the ports
and in the APB registers. It is written so that a testbench can be built from
it alone.

All ports except the APB ports are in the ``clk`` domain and are sampled on the
rising edge. Cycle 0 is the cycle in which a transfer is on a port. Every input
lands in a flop and every output leaves a flop. An output that a valid or
request qualifies (``rsp_data`` by ``rsp_valid``, ``l2_data`` by ``l2_valid``,
``rf_wr_data`` by ``rf_wr_valid``, ``cmp_abort_cause`` by ``cmp_abort`` and so
on) is zero in every cycle in which its qualifier is low.

Parameters
----------

========== ======= ==========================================================
Name       Value   Meaning
========== ======= ==========================================================
LINES      32      Store-cache lines shared by both threads (24 to 32)
THREADS    2       Hardware threads
PA_BITS    52      Physical byte address width
L2_CREDITS 8       Drain beats that the L2 can take before it returns a credit
========== ======= ==========================================================

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== =====================================================
Port           Dir Width Description
============== === ===== =====================================================
clk            in  1     Core clock, 800 MHz
rst_n          in  1     Reset of the ``clk`` domain, active low, asynchronous
                         assertion
pclk           in  1     APB clock, 100 MHz, asynchronous to ``clk``
presetn        in  1     Reset of the ``pclk`` domain, active low
scan_en        in  1     Scan shift enable. Held at 0 in functional operation
test_mode      in  1     Bypasses the reset synchronizers. Held at 0 in
                         functional operation
scan_in        in  9     Scan chain inputs. Chains 0 to 7 are in ``clk``,
                         chain 8 in ``pclk``
scan_out       out 9     Scan chain outputs
============== === ===== =====================================================

Store port
~~~~~~~~~~

=================== === ===== ================================================
Port                Dir Width Description
=================== === ===== ================================================
lsu_st_valid        in  1     A store is offered
lsu_st_ready        out 1     The unit takes the store at this edge if valid
lsu_st_thread       in  1     Thread of the store
lsu_st_addr         in  52    Byte address of the first byte
lsu_st_size         in  4     Number of bytes less one (0 is one byte)
lsu_st_data         in  128   Store data, byte lane i holds the byte at
                              quadword offset i
lsu_st_done         out 1     A store has been written into the store cache
lsu_st_done_thread  out 1     Thread of the written store
=================== === ===== ================================================

A store covers bytes ``addr`` to ``addr + size``, which must lie in one aligned
16-byte quadword. Byte lane ``i`` of ``lsu_st_data`` (bits ``8i+7:8i``) holds
the byte at quadword offset ``i``, so lanes outside the store are ignored.

Load ports
~~~~~~~~~~

There are two identical load ports, ``lsu_ld0_`` and ``lsu_ld1_``. The table
names the signals of port 0.

===================== === ===== ==============================================
Port                  Dir Width Description
===================== === ===== ==============================================
lsu_ld0_valid         in  1     A lookup is offered
lsu_ld0_ready         out 1     The unit takes the lookup at this edge if
                                valid
lsu_ld0_thread        in  1     Thread of the lookup
lsu_ld0_id            in  6     Tag of the lookup, returned with its answer
lsu_ld0_addr          in  52    Byte address of the first byte
lsu_ld0_size          in  4     Number of bytes less one
lsu_ld0_rsp_valid     out 1     An answer is on the response signals
lsu_ld0_rsp_id        out 6     Tag of the answered lookup
lsu_ld0_rsp_retry     out 1     The lookup hit but was refused a bank. Send it
                                again
lsu_ld0_rsp_data      out 128   Bytes held by the unit, in request order
lsu_ld0_rsp_hit       out 16    Byte ``j`` of ``rsp_data`` is held by the unit
===================== === ===== ==============================================

A lookup covers bytes ``addr`` to ``addr + size`` in one aligned quadword.
Byte ``j`` of the answer (bits ``8j+7:8j`` of ``rsp_data``) is the byte at
``addr + j``. Bytes beyond ``size``, and bytes that the unit does not hold, have
their ``rsp_hit`` bit clear and read as zero.

Snoop port
~~~~~~~~~~

=========== === ===== ========================================================
Port        Dir Width Description
=========== === ===== ========================================================
snp_valid   in  1     A snoop from the L1 is on the port
snp_addr    in  45    Line address, bits 51:7 of the byte address
snp_threads in  2     Threads whose lines the snoop is checked against
=========== === ===== ========================================================

A snoop has no ready. It is compared in the cycle after it is on the port.

Register file port
~~~~~~~~~~~~~~~~~~

=============== === ===== ====================================================
Port            Dir Width Description
=============== === ===== ====================================================
rf_rd_req       out 1     One-cycle request to send the registers named by
                          ``rf_rd_mask``
rf_rd_thread    out 1     Thread of the request
rf_rd_mask      out 16    Save mask, one bit for each register pair
rf_cap_valid    in  1     A register pair is on the capture signals
rf_cap_thread   in  1     Thread of the pair
rf_cap_pair     in  4     Pair number ``k`` (registers ``2k`` and ``2k+1``)
rf_cap_data     in  128   Register ``2k`` in bits 63:0, ``2k+1`` in 127:64
rf_wr_valid     out 1     A restored pair is on the write signals
rf_wr_thread    out 1     Thread of the pair
rf_wr_pair      out 4     Pair number
rf_wr_data      out 128   Register ``2k`` in bits 63:0, ``2k+1`` in 127:64
=============== === ===== ====================================================

L2 port
~~~~~~~

================ === ===== ===================================================
Port             Dir Width Description
================ === ===== ===================================================
l2_commit_req    out 1     One-cycle request to hold the thread's lines
                           exclusive for a commit
l2_commit_thread out 1     Thread of the request or cancel
l2_commit_cancel out 1     One-cycle cancel of the open request
l2_commit_ack    in  1     One-cycle answer: the L2 holds every line of the
                           request exclusive and defers snoops to them
l2_commit_done   in  1     One-cycle answer: the L2 holds every beat of the
                           commit and the L1's copies are current or invalid
l2_valid         out 1     A drain beat is on the port
l2_addr          out 47    Address of the beat, bits 51:5 of the byte address
l2_data          out 256   Data, byte lane ``i`` at byte address
                           ``{l2_addr, i}``
l2_be            out 32    Byte enables
l2_last          out 1     Last beat of the commit
l2_poison        out 1     The beat's data failed its parity check
l2_credit        in  1     One-cycle return of one beat credit
================ === ===== ===================================================

Completion port
~~~~~~~~~~~~~~~

====================== === ===== =============================================
Port                   Dir Width Description
====================== === ===== =============================================
cmp_ev_valid           in  1     A transaction event is offered
cmp_ev_ready           out 1     The unit takes the event at this edge if
                                 valid
cmp_ev_type            in  2     0 begin, 1 end, 2 abort, 3 abort taken
cmp_ev_thread          in  1     Thread of the event
cmp_ev_mask            in  16    Save mask of a begin
cmp_ev_constrained     in  1     The begun transaction is constrained
cmp_ev_code            in  8     Software abort code of an abort event
cmp_ev_iaddr           in  64    Instruction address of the event
cmp_core_id            in  4     Number of the core in the processor. Read only
                                 in reset, and stable from the cycle before
                                 ``rst_n`` rises until the reset ends
cmp_abort              out 2     One-cycle pulse for each aborted thread
cmp_abort_cause        out 6     Cause of thread ``t`` in bits ``3t+2:3t``,
                                 valid with ``cmp_abort[t]``
cmp_commit_done        out 2     One-cycle pulse: thread ``t`` has committed
cmp_retry              out 2     One-cycle pulse: thread ``t`` may begin its
                                 constrained transaction again
cmp_single_thread_req  out 2     Thread ``t`` asks for single-thread mode
====================== === ===== =============================================

APB port
~~~~~~~~

============ === ===== =======================================================
Port         Dir Width Description
============ === ===== =======================================================
apb_psel     in  1     APB select
apb_penable  in  1     APB enable
apb_pwrite   in  1     Write
apb_paddr    in  12    Byte address, bits 1:0 ignored
apb_pwdata   in  32    Write data
apb_prdata   out 32    Read data
apb_pready   out 1     Transfer ends at this edge
apb_pslverr  out 1     Transfer error, valid with ``apb_pready``
============ === ===== =======================================================

The APB port follows the AMBA APB protocol in the ``pclk`` domain. Every
transfer takes at least four ``clk`` cycles and four ``pclk`` cycles, since it
crosses to the ``clk`` domain and back.

Store cache
-----------

Address map
~~~~~~~~~~~

A line address is bits 51:7 of a byte address. Doubleword ``d`` (0 to 15) of a
line is bits 6:3. The store cache holds up to ``LINES`` lines, each with a tag,
a thread, an allocated bit, a visible bit, and a parity bit and a written bit
for each doubleword. Lines are shared by both threads. The same line address
can be held by both threads in two separate lines, and conflicts between the
two threads of the core are not detected by the unit.

A line is allocated to a thread by that thread's first store to it and is
freed by an abort of the thread or by the end of its commit.

Store
~~~~~

The store port takes a store when ``lsu_st_valid`` and ``lsu_st_ready`` are
both high. ``lsu_st_ready`` is low during reset and while the store pipe is
held, and is otherwise high. The port has a two-entry buffer, so a store
offered while ready is high is never lost.

A store of thread ``t`` is written only while ``t`` has an open transaction
that has not reached its end event. A store sent after a begin event of its thread,
nested or not, was taken at the completion port is held until that begin has been
handled, and is then written. A store on the store port in the same cycle in
which its begin is taken counts as sent after that begin. The load-store unit
must not send stores of a thread outside a transaction or after the end event
of its transaction, and completion sends the end event at the earliest in the
cycle after the transaction's last store was taken.
Stores that are on their way when the thread aborts are dropped, and so are
stores that the load-store unit sends before it learns of the abort (see
Abort).

A store hits the line of its own thread with the same line address. Otherwise
the lowest free line is allocated to it. If no line is free the thread aborts
with cause overflow, and the store is dropped.

Each written store is reported once on ``lsu_st_done`` with its thread, in the
order of the stores. A store is written at least three cycles after it is taken,
and a store that is dropped is not reported. When a thread aborts, the
load-store unit must discard its own copies of that thread's unreported stores.

Load lookup
~~~~~~~~~~~

A load port takes a lookup when ``valid`` and ``ready`` are both high.
``ready`` is low only during reset. Every lookup taken in cycle 0 is answered
in cycle 5 with ``rsp_valid`` and its ``rsp_id``. The answer of port 0 and of
port 1 are independent.

The lookup compares its line address with the visible lines of its own thread,
and with the visible lines of a thread that has passed its commit point. From
the commit point until the lines are freed, both threads therefore see the
committed bytes, and a lookup of the other thread never finds an L1 copy that
is older than one it found before.

- A lookup that matches both a line of its own thread and a committing line of
  the other thread answers with ``rsp_retry``, every ``rsp_hit`` bit clear and
  ``rsp_data`` zero, until the committing line is freed. It takes no bank, and
  it does not count as a refusal for the arbitration below.

- On a miss the answer has ``rsp_retry`` low and every ``rsp_hit`` bit clear.
- On a hit that is granted its banks, the answer has ``rsp_retry`` low and
  gives the bytes that the line holds.
- On a hit that is refused a bank (a conflict), the answer has ``rsp_retry``
  high, every ``rsp_hit`` bit clear and ``rsp_data`` zero. The load-store unit
  sends the lookup again.

A lookup taken at least one cycle after ``lsu_st_done`` reports a store sees
that store's bytes. In a lookup taken earlier the store's bytes are undefined:
each may read as held or not held, old or new, and the load-store unit replaces
them from its own queue.

A line becomes visible to lookups in the cycle in which its first store is
reported. It stays visible until its thread aborts, or until the end of its
commit: a lookup taken in the cycle in which ``l2_commit_done`` is on the port
still sees the line, and one taken in any later cycle does not.

Banks
~~~~~

Doubleword ``d`` of line ``L`` is in data bank ``d[1:0]``. The byte mask of a
line is in three mask macros, bytes 0 to 45, 46 to 91 and 92 to 127. A lookup
needs the bank of each doubleword that it covers and each mask macro that holds
one of its bytes. Every bank and mask macro has one read port, which is granted
each cycle in this order:

1. the drain pass of a commit,
2. the merge read of a store (below),
3. the verify pass of a commit,
4. the two load pipes, in turn.

A lookup takes all the read ports it needs in one cycle, or none. If both load
pipes need a common read port, the pipe other than the one last granted alone
wins. A load pipe whose hit has been refused four times in a row is granted
ahead of the store's merge read and the verify pass once. Two lookups of the same line on different ports
that need a common bank therefore answer one with its bytes and the other with
``rsp_retry``. Lookups that need different banks are both granted.

Merge read
~~~~~~~~~~

A store that covers part of a doubleword that is already written must read
that doubleword, merge its own bytes, compute the parity of the whole word and
write it back. A store of whole doublewords, or of a doubleword not yet written
since its line was allocated, does not read. A store waiting for a merge read
holds the store pipe, and ``lsu_st_ready`` falls.

Two stores to one doubleword can follow each other in consecutive cycles. The
later one always sees the earlier one's bytes, whatever their spacing. A
doubleword that the store ahead writes at the edge where the later store decides
whether to read counts as written, and the later store merges from the word
that the store ahead wrote.

Parity
~~~~~~

Each doubleword of a data bank has one even-parity bit. Parity is checked on
every read of a written doubleword: lookup, merge read, verify pass and drain
pass. A parity error in a lookup or merge read, or in the verify pass, aborts
the thread of the line with cause parity, unless the thread has passed its
commit point. A lookup with a parity error answers as a miss. A parity error in the drain pass sets ``l2_poison`` on that beat
and the error status bit (register ``ERROR``).

A write of 1 to bit 0 of register ``INJECT`` flips the parity of the next
doubleword written by a store (the lower one of a store that writes two). That store's later reads then find a parity
error. A write of 1 to bit 1 makes the next drain beat that holds a written
doubleword fail its parity check, so that the poison path can be tested. The
stored parity is not changed by bit 1.

Snoop
~~~~~

A snoop on the port in cycle 0 is compared in cycle 1 with every allocated line
of the threads named by ``snp_threads``, and with the line addresses of that
thread's stores that are taken but not yet in the tags. A hit aborts the thread
with cause snoop, and ``cmp_abort`` rises in cycle 2. A snoop that hits a line of
a thread that has passed its commit point does not abort it. Snoops are ignored
during reset.

Transactions
------------

Events
~~~~~~

The completion port takes one event when ``cmp_ev_valid`` and ``cmp_ev_ready``
are both high. Events are handled in order. An event waits at the head of the
port, and holds ``cmp_ev_ready`` low, while its thread cannot take it.

============= ============================================================
Event         Effect
============= ============================================================
begin         At depth 0 it opens a transaction: the unit records the save
              mask, the constrained bit and the instruction address, and
              captures the registers. Otherwise it only increments the depth.
              A begin at depth 15 aborts with cause nest
end           Decrements the depth. At depth 0 the transaction commits
abort         Aborts the transaction with cause explicit and the event's code
abort taken   Ends the discard window of the thread's last abort (see Abort)
============= ============================================================

Thread states
~~~~~~~~~~~~~

Each thread has one of these states.

========== ==================================================================
State      Meaning
========== ==================================================================
idle       No transaction
capture    Open, and the register pairs of the save mask are arriving
active     Open, captured
flush      End received at depth 1. Waiting until none of the ending
           transaction's stores remains in the port buffer or the store
           pipe, and the commit engine is free
verify     ``l2_commit_req`` sent. Reading back every written doubleword and
           waiting for ``l2_commit_ack``
drain      Past the commit point. Sending the lines to the L2
wait_done  Every beat sent. Waiting for ``l2_commit_done``
restore    Aborted. Writing the diagnostic record, then restoring registers
backoff    Aborted constrained transaction waiting for its retry
========== ==================================================================

The events that each state takes:

=========== ========== ============= ============= ============================
State       begin      end           abort         Abort by snoop, overflow,
                                                   parity or yield
=========== ========== ============= ============= ============================
idle        open       discarded     discarded     none
capture     depth + 1  waits for     abort         abort, restore waits for the
                       capture end                 end of the capture
active      depth + 1  depth - 1     abort         abort
flush       waits      waits         waits         abort
verify      waits      waits         waits         abort, ``l2_commit_cancel``
drain       waits      waits         waits         no abort
wait_done   waits      waits         waits         no abort
restore     waits      discarded     discarded     none
backoff     waits (1)  discarded     discarded     none
=========== ========== ============= ============= ============================

(1) Refused with an abort of cause yield while the thread waits for the other
thread's single-thread request (see Retry and single-thread mode).

An end or abort event of a thread that has no open transaction is discarded,
because completion may send one in the cycle in which the unit aborts. An event
of type abort taken is discarded in every state when no discard window of its
thread is open. A discarded event is taken from the port like any other.

Abort
~~~~~

An abort of thread ``t`` in cycle ``n``:

- clears the allocated and visible bits of every line of ``t`` at the end of
  cycle ``n``,
- drops the stores of ``t`` that are taken but not written,
- raises ``cmp_abort[t]`` with its cause in cycle ``n + 1``,
- sends ``l2_commit_cancel`` in cycle ``n + 1`` if ``t`` was in state verify,
- writes the diagnostic record of ``t``, then sends each pair of the save mask
  to ``rf_wr`` in ascending order, one pair a cycle at most.
- opens the discard window of ``t``.

A refused begin in backoff (see Retry and single-thread mode) has no transaction
to end, so its abort only drops the stores, raises ``cmp_abort[t]`` and opens
the discard window.

The load-store unit and completion learn of the abort only from
``cmp_abort[t]``, so stores and events of the aborted transaction can still
arrive after it. While the discard window of ``t`` is open, the unit drops every
store of ``t`` that it takes, without a report on ``lsu_st_done``, and discards
every event of ``t`` except abort taken, whatever the thread's state. An event
that was taken before the abort and is still waiting in the port buffer is
discarded too. A stale
nested begin therefore never opens a transaction, and a stale store never
reaches a line of the retried transaction. The window closes at the edge at
which the unit takes the abort-taken event of ``t``. A store of ``t`` taken at
that edge is still dropped, and one taken at any later edge is handled as usual.

Completion sends exactly one abort-taken event for each ``cmp_abort[t]`` pulse.
It sends it after the load-store unit has handed over or discarded every store
of ``t`` that it sent before it saw the pulse, and before any event of the
thread's next transaction. The abort-taken event is taken in every state, so
it never waits at the head of the port. Every event that completion sent
before it saw the pulse is part of the aborted work and is discarded, even a
begin of a later transaction that followed the aborted transaction's end.
Completion sends such a begin again after the abort-taken event if the thread
still executes it.

When several causes meet in one cycle, the reported one is the first of this
list.

===== ======== =============================================================
Code  Cause    Raised by
===== ======== =============================================================
3     parity   A parity error in a lookup, merge read or verify pass
1     snoop    A snoop hit on an allocated line or a store not yet in the tags
2     overflow A store that finds no free line
4     explicit An abort event
6     nest     A begin at depth 15
5     yield    The other thread raised its single-thread request
===== ======== =============================================================

Diagnostic record
~~~~~~~~~~~~~~~~~

The record has 32 doublewords and is written for every abort that has a
restore, before the restore. Doublewords 5 to 31 are written as zero.

===== =========================================================================
DW    Contents
===== =========================================================================
0     Bits 2:0 cause, 15:8 code, 19:16 depth, 23:20 retry count after this
      abort, 24 constrained, 25 thread
1     Instruction address of the transaction's begin
2     Instruction address of the abort event, or zero
3     Address of the conflict: the snoop's line address or the overflowing
      store's line address (byte address, bits 6:0 zero), or the byte address
      of the doubleword that failed parity (bits 2:0 zero), or zero
4     Bits 15:0 save mask, 21:16 lines held by the thread when it aborted
===== =========================================================================

Retry and single-thread mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An abort of an unconstrained transaction ends in state idle after the restore.
An abort of a constrained transaction increments the thread's retry count and
enters backoff after the restore. The backoff lasts ``1 + (lfsr & mask)``
cycles, where ``lfsr`` is the 16-bit LFSR of register ``LFSR`` and ``mask`` has
``min(count + 1, limit)`` low bits set, where ``count`` is the retry count
after this abort and ``limit`` comes from register ``CTRL``. The delay therefore
at most doubles with each abort.

At the end of the backoff the unit pulses ``cmp_retry[t]`` and returns to idle.
If the retry count is above the threshold in ``CTRL``, the unit also raises
``cmp_single_thread_req[t]`` in the same cycle, and aborts the other thread's
transaction with cause yield if that thread is in capture, active, flush or
verify. Only one thread's request is raised at a time. A thread whose count is
above the threshold waits in backoff while the other thread's request is
raised. The request falls when the thread's next transaction commits or aborts.

A begin of the waiting thread at the head of the completion port would hold
the port, and the store port behind it, against the other thread's events, so
that transaction could never end and lower its request. The unit therefore
refuses such a begin. It takes the begin and aborts the thread with cause
yield, without a restore or a diagnostic record and with the retry count
unchanged, and the thread stays in backoff. The discard window drops the begin
and the stores and events behind it, and completion sends the begin again after
the abort-taken event, as after any abort. A begin that waits in restore, or in
backoff before the delay has run out, is not refused, since that wait ends by
itself.

The retry count clears when a transaction of the thread commits, and stops at
15.

Commit
~~~~~~

One commit is handled at a time. At the end event at depth 1 the thread enters
flush. When none of the ending transaction's stores remains in the port buffer
or the store pipe, and no other commit is in progress, the commit starts. A
store of the thread that was sent after a later begin waits in the port buffer
until that begin is handled, and does not delay the commit (it would otherwise
wait for itself). Then:

- A thread that holds no line commits at once, even while a cancelled request
  waits for its done. ``cmp_commit_done[t]`` pulses
  and the thread returns to idle without an L2 handshake.
- Otherwise the unit pulses ``l2_commit_req`` and starts the verify pass, which
  reads every written doubleword of the thread's lines, four cycles a line.

The commit point is the first cycle in which the verify pass is complete and
clean, ``l2_commit_ack`` has been received (in that cycle or before), and no
abort of the thread is raised. An abort of the thread before the commit point,
in the cycle of the acknowledge too, sends ``l2_commit_cancel``.

The L2 must answer every cancel with ``l2_commit_done`` once it has released the
request's lines, and must send any acknowledge of that request before that
done. The unit ignores ``l2_commit_ack`` after a cancel and starts no new
request until that done has arrived, because an acknowledge carries no thread
and a late one would otherwise pass for the next request's. ``l2_commit_ack``
and ``l2_commit_done`` always belong to the one open request.

The L2 learns the lines of the request from the line list, which the unit sends
on the drain signals after ``l2_commit_req``. The list has one beat for each
line of the thread, in line order, with ``l2_addr`` set to ``{line address,
2'b00}``, ``l2_data``, ``l2_be`` and ``l2_poison`` zero, and ``l2_last`` on the
last line. The verify pass sends a line's list beat when it reaches the line,
and reads the line only after that beat. List beats are therefore at least four
cycles apart, and exactly four with credits available, no merge read and no
such load. Each list beat takes a credit like a drain beat. A beat on the drain signals between
``l2_commit_req`` and the commit point is always a list beat, and one after the
commit point a drain beat. A cancel stops the list. A list beat can still be on
the port in the cycle of ``l2_commit_cancel``, and none follows it. The L2 then
releases the lines listed so far.

The L2 sends ``l2_commit_ack`` at the earliest in the cycle after the list's
last beat, once it holds every listed line exclusive. Before the acknowledge
the L2 may still give such a line to another core, and the snoop that follows
aborts the thread. From the acknowledge until ``l2_commit_done`` the L2 defers
every access to those lines.

After the commit point the drain pass sends four beats for each line of the
thread, in line order. Beat ``b`` of a line has address ``{line, b}``, the data
of doublewords ``4b`` to ``4b+3``, and byte enables from the line's byte mask.
Bytes whose enable is clear are sent as zero. Each beat takes a credit. The
unit starts with eight credits and gets one back for each ``l2_credit`` pulse.
With credits available the drain sends one beat a cycle, and it keeps that rate
while the L2 returns each credit within six cycles of the beat. ``l2_last`` marks the last beat of the commit.

When ``l2_commit_done`` is on the port in cycle 0 for a thread in wait_done,
the thread's lines are freed at the end of cycle 1, its retry count and
single-thread request clear, ``cmp_commit_done[t]`` pulses in cycle 2, and the
thread returns to idle. An ``l2_commit_done`` or ``l2_commit_ack`` that no
request is waiting for is ignored.

Until ``cmp_commit_done[t]``, the thread's lines still hold the committed bytes
and answer its lookups ahead of the L1. Completion therefore releases no store
of the thread to the L1 before that pulse, because a lookup would return the
line's older bytes in place of the store's. A begin of the thread's next
transaction may be sent earlier. It waits at the head of the port until the
thread is idle, and the stores sent after it wait behind it, so they allocate
new lines once the old ones are freed.

Snapshot
--------

Capture
~~~~~~~

At the begin that opens a transaction with a non-zero save mask, the unit
pulses ``rf_rd_req`` with the thread and mask. The register file then sends one
``rf_cap_valid`` transfer for each pair of the mask, in any order and with any
gaps, at most one a cycle. The register file must not send a pair that was not
asked for. The capture ends when every pair of the mask has arrived. A begin
with a zero save mask goes straight to active.

The pair is stored in snapshot entry ``{thread, 0, pair}``: register ``2k`` in
snapshot macro 0 and ``2k+1`` in snapshot macro 1. Diagnostic record entry
``{thread, 1, k}`` holds doubleword ``2k`` in macro 0 and ``2k+1`` in macro 1.

Restore
~~~~~~~

After the record is written, the unit reads each pair of the save mask in
ascending order and sends it on ``rf_wr``. Capture writes take the write port
before record writes, and restore reads take the read port before APB reads.
An APB read of a snapshot entry of a thread in restore therefore waits, with
``apb_pready`` low, until the restore has ended or leaves the port idle. The
order of an APB read and a capture of the same entry is free: the read returns
the old or the new pair.

Registers
---------

Registers are 32 bits wide. A read or write of an address that no register or
window holds ends with ``apb_pslverr`` high, and a read returns zero. A write to a read-only register
is ignored without an error.

====== =========== ==== ======= ===============================================
Offset Name        Type Reset   Fields
====== =========== ==== ======= ===============================================
0x000  CTRL        RW   0x0084  3:0 retry threshold, 7:4 backoff limit (1 to
                                15, 0 reads as 1)
0x004  STATUS      RO   0       1:0 open transaction of each thread
                                (states capture to wait_done), 3:2
                                single-thread request, 9:4 lines allocated
0x008  ERROR       W1C  0       0 a beat was sent with ``l2_poison``
0x00C  INJECT      RW   0       0 store armed: flip the parity of the next
                                written doubleword. 1 drain armed: fail the
                                check of the next drain beat that holds a
                                written doubleword. Each bit clears when used
0x010  LFSR        RW   \-      15:0 backoff LFSR. A write of zero is ignored
0x020  COMMITS0    RO   0       15:0 commits of thread 0, wrapping
0x024  COMMITS1    RO   0       15:0 commits of thread 1
0x028  ABORTS0     RO   0       15:0 aborts of thread 0, wrapping
0x02C  ABORTS1     RO   0       15:0 aborts of thread 1
0x030  RETRIES     RO   0       3:0 retry count of thread 0, 7:4 of thread 1
0x800  SNAPSHOT    RO   \-      Window over the snapshot macros, below
====== =========== ==== ======= ===============================================

The LFSR is a 16-bit Galois LFSR with taps x^16 + x^14 + x^13 + x^11 + 1 that
advances every ``clk`` cycle. It is seeded from the core number, so that the ten
units of the processor, which leave a common reset in the same cycle, draw
different backoff delays and two cores that abort each other do not retry in
step. In the first ``clk`` cycle after the reset ends the LFSR holds 0xACE1 XOR
``{cmp_core_id, 12'h000}``, which is nonzero and different for each core
number.

The snapshot window spans 0x800 to 0xBFF. Address bit 9 is the thread, bit 8
the region (0 snapshot, 1 diagnostic record), bits 7:4 the entry and bits 3:2
the word: word 0 and 1 are the low and high half of macro 0's doubleword,
words 2 and 3 of macro 1's.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is
asserted asynchronously and released through a reset synchronizer, two
``clk`` (or ``pclk``) edges after it rises. While the ``clk`` domain is in
reset, every ready output of the ``clk`` ports is low, and snoops are ignored.
The readies fall as soon as ``rst_n`` falls. Every other ``clk`` output is low
from the first ``clk`` edge after ``rst_n`` falls until the reset ends. The load-store unit, register file, L2 and
completion are reset with ``rst_n`` and hold nothing of the unit's from before
it. After the reset the unit holds no lines, no transaction is open, it has
eight credits, and the registers hold their reset values.

A reset of the ``clk`` domain alone, during an APB transfer, holds the transfer
with ``apb_pready`` low. The access is performed after the reset ends, on the
reset state of the registers. A transfer whose access was performed before the
reset can still end during the reset, with the result of that access.

A reset of the ``pclk`` domain alone abandons the APB transfer in progress. The
``clk`` domain is not reset: a write that was already handed to it may still
take effect, and a read may still take place. The next transfer waits until
the ``clk`` domain has finished the abandoned one.

A transfer offered in the first cycle after a reset ends is taken once the
port's ready rises, and is handled like any other.
