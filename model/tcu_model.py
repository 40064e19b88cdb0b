# TCU reference model

LINES = 32
THREADS = 2
L2_CREDITS = 8

CAUSE_SNOOP = 1
CAUSE_OVERFLOW = 2
CAUSE_PARITY = 3
CAUSE_EXPLICIT = 4
CAUSE_YIELD = 5
CAUSE_NEST = 6

# reported cause when several meet in one cycle, first wins
CAUSE_PRIORITY = [CAUSE_PARITY, CAUSE_SNOOP, CAUSE_OVERFLOW, CAUSE_EXPLICIT, CAUSE_NEST, CAUSE_YIELD]

IDLE = "idle"
CAPTURE = "capture"
ACTIVE = "active"
FLUSH = "flush"
VERIFY = "verify"
DRAIN = "drain"
WAIT_DONE = "wait_done"
RESTORE = "restore"
BACKOFF = "backoff"

OPEN_STATES = (CAPTURE, ACTIVE, FLUSH, VERIFY, DRAIN, WAIT_DONE)
ABORTABLE_STATES = (CAPTURE, ACTIVE, FLUSH, VERIFY)

CTRL_RESET = 0x84
LFSR_BASE = 0xACE1


def lfsr_next(value):
    return (value >> 1) ^ 0xB400 if value & 1 else value >> 1


def lfsr_seed(core_id):
    """LFSR value in the first clk cycle after the reset ends."""
    return LFSR_BASE ^ ((core_id & 0xF) << 12)


def parity64(word):
    return bin(word).count("1") & 1


class Line:
    def __init__(self, slot, thread, line_addr):
        self.slot = slot
        self.thread = thread
        self.addr = line_addr
        self.data = bytearray(128)
        self.held = [False] * 128
        self.written = [False] * 16
        self.bad_parity = [False] * 16

    def mask_bits(self, first, count):
        value = 0
        for i in range(count):
            if self.held[first + i]:
                value |= 1 << i
        return value


class Thread:
    def __init__(self, index):
        self.index = index
        self.state = IDLE
        self.depth = 0
        self.save_mask = 0
        self.constrained = False
        self.begin_iaddr = 0
        self.retries = 0
        self.single_req = False
        self.capture_left = 0
        self.snapshot = [0] * 16
        self.record = [0] * 32
        self.commits = 0
        self.aborts = 0
        self.discard = False


class Abort(Exception):
    def __init__(self, thread, cause, conflict=0):
        super().__init__(f"thread {thread} aborts, cause {cause}")
        self.thread = thread
        self.cause = cause
        self.conflict = conflict


class Tcu:
    """Transaction-level model of the unit as the interface specification describes it."""

    def __init__(self, lines=LINES, core_id=0):
        self.lines = lines
        self.slots = [None] * lines
        self.threads = [Thread(0), Thread(1)]
        self.ctrl = CTRL_RESET
        self.lfsr = lfsr_seed(core_id)
        self.inject = False
        self.inject_drain = False
        self.error = False
        self.credits = L2_CREDITS
        self.commit_thread = None
        self.line_list = []

    # registers

    @property
    def threshold(self):
        return self.ctrl & 0xF

    @property
    def limit(self):
        return (self.ctrl >> 4) & 0xF or 1

    def write_register(self, offset, value):
        """Return pslverr of an APB write."""
        if offset == 0x000:
            self.ctrl = value & 0xFF
        elif offset == 0x008:
            if value & 1:
                self.error = False
        elif offset == 0x00C:
            self.inject = bool(value & 1)
            self.inject_drain = bool(value & 2)
        elif offset == 0x010:
            if value & 0xFFFF:
                self.lfsr = value & 0xFFFF
        elif offset not in (0x004, 0x020, 0x024, 0x028, 0x02C, 0x030) and not 0x800 <= offset <= 0xBFF:
            return True
        return False

    def read_register(self, offset):
        """Return (data, pslverr) of an APB read."""
        t0, t1 = self.threads
        if offset == 0x000:
            return ((self.limit << 4) | self.threshold, False)
        if offset == 0x004:
            value = 0
            for t in self.threads:
                value |= int(t.state in OPEN_STATES) << t.index
                value |= int(t.single_req) << (2 + t.index)
            value |= self.lines_used() << 4
            return (value, False)
        if offset == 0x008:
            return (int(self.error), False)
        if offset == 0x00C:
            return (int(self.inject) | (int(self.inject_drain) << 1), False)
        if offset == 0x010:
            return (self.lfsr, False)
        if offset == 0x020:
            return (t0.commits & 0xFFFF, False)
        if offset == 0x024:
            return (t1.commits & 0xFFFF, False)
        if offset == 0x028:
            return (t0.aborts & 0xFFFF, False)
        if offset == 0x02C:
            return (t1.aborts & 0xFFFF, False)
        if offset == 0x030:
            return ((t1.retries << 4) | t0.retries, False)
        if 0x800 <= offset <= 0xBFF:
            return (self.window(offset), False)
        return (0, True)

    def window(self, offset):
        thread = self.threads[(offset >> 9) & 1]
        region = (offset >> 8) & 1
        entry = (offset >> 4) & 0xF
        word = (offset >> 2) & 3
        if region == 0:
            pair = thread.snapshot[entry]
        else:
            pair = thread.record[2 * entry] | (thread.record[2 * entry + 1] << 64)
        return (pair >> (32 * word)) & 0xFFFFFFFF

    def step_lfsr(self, cycles=1):
        for _ in range(cycles):
            self.lfsr = lfsr_next(self.lfsr)

    # store cache

    def lines_used(self):
        return sum(1 for line in self.slots if line is not None)

    def lines_of(self, thread):
        return [line for line in self.slots if line is not None and line.thread == thread]

    def find(self, thread, line_addr):
        for line in self.slots:
            if line is not None and line.thread == thread and line.addr == line_addr:
                return line
        return None

    def free(self, thread):
        for i, line in enumerate(self.slots):
            if line is not None and line.thread == thread:
                self.slots[i] = None

    def store(self, thread, addr, size, data):
        """Write a store of thread; raise Abort on overflow or a merge read parity error.

        A store taken while the thread's discard window is open is dropped and None is returned.
        """
        t = self.threads[thread]
        if t.discard or t.state not in (CAPTURE, ACTIVE):
            return None
        offset = addr & 0x7F
        lane = addr & 0xF
        if lane + size > 15:
            raise ValueError("store crosses a quadword")
        line = self.find(thread, addr >> 7)
        if line is None:
            free = [i for i, slot in enumerate(self.slots) if slot is None]
            if not free:
                self.abort(thread, CAUSE_OVERFLOW, (addr >> 7) << 7)
                raise Abort(thread, CAUSE_OVERFLOW, (addr >> 7) << 7)
            line = Line(free[0], thread, addr >> 7)
            self.slots[free[0]] = line
        words = sorted({(offset + j) // 8 for j in range(size + 1)})
        for d in words:
            covered = sum(1 for j in range(size + 1) if (offset + j) // 8 == d)
            if covered < 8 and line.written[d] and line.bad_parity[d]:
                conflict = (line.addr << 7) | (d << 3)
                self.abort(thread, CAUSE_PARITY, conflict)
                raise Abort(thread, CAUSE_PARITY, conflict)
        for j in range(size + 1):
            line.data[offset + j] = (data >> (8 * (lane + j))) & 0xFF
            line.held[offset + j] = True
        for d in words:
            line.written[d] = True
            line.bad_parity[d] = self.inject and d == words[0]
        self.inject = False
        return line.slot

    def committing(self, thread):
        return self.threads[thread].state in (DRAIN, WAIT_DONE)

    def lookup(self, thread, addr, size):
        """Return (retry, hit mask, data) of a lookup.

        A lookup also sees the lines of the other thread once that thread has passed its commit point. A match
        of both its own line and such a line answers with retry. A parity error aborts and answers as a miss.
        """
        line = self.find(thread, addr >> 7)
        other = 1 - thread
        committed = self.find(other, addr >> 7) if self.committing(other) else None
        if line is not None and committed is not None:
            return (True, 0, 0)
        if line is None and committed is not None:
            hit, data = self.read_bytes(committed, addr, size)
            return (False, hit, data)
        if line is None:
            return (False, 0, 0)
        offset = addr & 0x7F
        for d in sorted({(offset + j) // 8 for j in range(size + 1)}):
            if line.written[d] and line.bad_parity[d]:
                if not self.committing(thread):
                    self.abort(thread, CAUSE_PARITY, (line.addr << 7) | (d << 3))
                return (False, 0, 0)
        hit, data = self.read_bytes(line, addr, size)
        return (False, hit, data)

    @staticmethod
    def read_bytes(line, addr, size):
        offset = addr & 0x7F
        hit = 0
        data = 0
        for j in range(size + 1):
            if line.held[offset + j]:
                hit |= 1 << j
                data |= line.data[offset + j] << (8 * j)
        return (hit, data)

    def snoop(self, line_addr, threads):
        """Return the threads that a snoop aborts."""
        aborted = []
        for t in self.threads:
            if not (threads >> t.index) & 1 or t.state not in ABORTABLE_STATES:
                continue
            if self.find(t.index, line_addr) is not None:
                self.abort(t.index, CAUSE_SNOOP, line_addr << 7)
                aborted.append(t.index)
        return aborted

    # transactions

    def begin(self, thread, mask, constrained=False, iaddr=0):
        """Return the register pairs that the unit asks for, or None when the begin only nests or is discarded."""
        t = self.threads[thread]
        if t.discard:
            return None
        if t.state == IDLE:
            t.depth = 1
            t.save_mask = mask
            t.constrained = constrained
            t.begin_iaddr = iaddr
            t.capture_left = mask
            t.state = CAPTURE if mask else ACTIVE
            return [k for k in range(16) if (mask >> k) & 1]
        if t.state in (CAPTURE, ACTIVE):
            if t.depth == 15:
                self.abort(thread, CAUSE_NEST)
                raise Abort(thread, CAUSE_NEST)
            t.depth += 1
            return None
        raise RuntimeError(f"begin of thread {thread} in state {t.state} must wait")

    def capture(self, thread, pair, value):
        t = self.threads[thread]
        t.snapshot[pair] = value
        t.capture_left &= ~(1 << pair)
        if t.capture_left == 0 and t.state == CAPTURE:
            t.state = ACTIVE

    def end(self, thread):
        """Return True when the end reaches depth 0 and the thread enters flush."""
        t = self.threads[thread]
        if t.discard or t.state in (IDLE, RESTORE, BACKOFF):
            return False
        if t.state != ACTIVE:
            raise RuntimeError(f"end of thread {thread} in state {t.state} must wait")
        t.depth -= 1
        if t.depth == 0:
            t.state = FLUSH
            return True
        return False

    def abort_event(self, thread, code, iaddr=0):
        t = self.threads[thread]
        if not t.discard and t.state in (CAPTURE, ACTIVE):
            self.abort(thread, CAUSE_EXPLICIT, code=code, event_iaddr=iaddr)
            return True
        return False

    def abort_taken(self, thread):
        """Close the thread's discard window; return False when none was open and the event is discarded."""
        t = self.threads[thread]
        was_open = t.discard
        t.discard = False
        return was_open

    def abort(self, thread, cause, conflict=0, code=0, event_iaddr=0):
        t = self.threads[thread]
        if t.discard:
            raise RuntimeError(f"thread {thread} aborts with its discard window open")
        held = len(self.lines_of(thread))
        depth = 0 if t.state in (FLUSH, VERIFY) else t.depth
        if t.constrained:
            t.retries = min(t.retries + 1, 15)
        record = [0] * 32
        record[0] = (cause | (code << 8) | (depth << 16) | (t.retries << 20) | (int(t.constrained) << 24)
                     | (thread << 25))
        record[1] = t.begin_iaddr
        record[2] = event_iaddr if cause == CAUSE_EXPLICIT else 0
        record[3] = conflict
        record[4] = t.save_mask | (held << 16)
        t.record = record
        t.aborts += 1
        t.state = RESTORE
        t.discard = True
        t.single_req = False
        self.free(thread)
        if self.commit_thread == thread:
            self.commit_thread = None

    def restore(self, thread):
        """Return the restored pairs in order, and move on to backoff or idle."""
        t = self.threads[thread]
        pairs = [(k, t.snapshot[k]) for k in range(16) if (t.save_mask >> k) & 1]
        t.state = BACKOFF if t.constrained else IDLE
        return pairs

    def backoff_cycles(self, thread):
        t = self.threads[thread]
        bits = min(t.retries + 1, self.limit)
        return 1 + (self.lfsr & ((1 << bits) - 1))

    def retry(self, thread):
        """End the backoff; return the thread that yields, if the request is raised."""
        t = self.threads[thread]
        other = self.threads[1 - thread]
        t.state = IDLE
        if t.retries > self.threshold and not other.single_req:
            t.single_req = True
            if other.state in ABORTABLE_STATES:
                self.abort(other.index, CAUSE_YIELD)
                return other.index
        return None

    @staticmethod
    def list_beats(lines):
        """Beats of the line list that follows l2_commit_req, in line order."""
        beats = [{"addr": line.addr << 2, "data": 0, "be": 0, "last": False, "poison": False, "slot": line.slot}
                 for line in lines]
        beats[-1]["last"] = True
        return beats

    def commit(self, thread):
        """Verify and drain a thread in flush; return the drain beats, or raise Abort on a verify parity error.

        The line list sent ahead of the acknowledge is left in line_list.
        """
        t = self.threads[thread]
        if t.state != FLUSH:
            raise RuntimeError(f"commit of thread {thread} in state {t.state}")
        lines = self.lines_of(thread)
        if not lines:
            self.commit_done(thread)
            return []
        t.state = VERIFY
        self.commit_thread = thread
        self.line_list = self.list_beats(lines)
        for line in lines:
            for d in range(16):
                if line.written[d] and line.bad_parity[d]:
                    conflict = (line.addr << 7) | (d << 3)
                    self.abort(thread, CAUSE_PARITY, conflict)
                    raise Abort(thread, CAUSE_PARITY, conflict)
        t.state = DRAIN
        beats = []
        for line in lines:
            for b in range(4):
                data = int.from_bytes(bytes(line.data[32 * b:32 * b + 32]), "little")
                poison = any(line.written[4 * b + k] and line.bad_parity[4 * b + k] for k in range(4))
                if self.inject_drain and any(line.written[4 * b:4 * b + 4]):
                    poison = True
                    self.inject_drain = False
                beats.append({"addr": (line.addr << 2) | b, "data": data, "be": line.mask_bits(32 * b, 32),
                              "last": False, "poison": poison, "slot": line.slot})
                self.error |= poison
        beats[-1]["last"] = True
        t.state = WAIT_DONE
        return beats

    def commit_done(self, thread):
        t = self.threads[thread]
        self.free(thread)
        t.retries = 0
        t.single_req = False
        t.commits += 1
        t.state = IDLE
        if self.commit_thread == thread:
            self.commit_thread = None
