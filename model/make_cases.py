#!/usr/bin/env python3
# Workload cases for the testbench

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tcu_model as tm  # noqa: E402

OP_BEGIN = 0x01
OP_END = 0x02
OP_ABORT = 0x03
OP_STORE = 0x04
OP_LOOKUP = 0x05
OP_SNOOP = 0x06
OP_SYNC = 0x07
OP_STEP = 0x08
OP_MEASURE = 0x09
OP_WAIT_IDLE = 0x0A
OP_LOOKUP_EXPECT = 0x0B
OP_WAIT_TAKEN = 0x0C
OP_HEADER = 0x0D
OP_WAIT_ABORT = 0x0E

TAG_COMMIT = 0xC0
TAG_BEAT = 0xB0
TAG_ABORT = 0xA0

# line numbers of each use, kept apart so that snoops hit only where they are meant to
FULL_LINES = range(0x1000, 0x1020)
THREAD_LINES = (range(0x2000, 0x2010), range(0x3000, 0x3010))
QUIET_LINES = range(0x4000, 0x4040)
LINE_BASE = 0x00_5A3C_0000


def line_address(number):
    return (LINE_BASE + number * 0x1_0003) << 7


class Program:
    def __init__(self):
        self.words = []

    def op(self, code, thread=0, a16=0, b8=0, addr=0, data=0):
        word = (code << 248) | (thread << 240) | (a16 << 224) | (b8 << 216) | (addr << 128) | data
        self.words.append(word)


class Cases:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = tm.Tcu()
        self.program = Program()
        self.outcomes = []
        self.stored = [[], []]

    def data(self):
        return self.rng.getrandbits(128)

    # outcomes in the order the model reaches them

    def commit(self, thread):
        self.model.end(thread)
        beats = self.model.commit(thread)
        self.model.commit_done(thread)
        self.outcomes.append((TAG_COMMIT, thread, beats))

    def abort(self, thread, cause):
        self.outcomes.append((TAG_ABORT, thread, cause))
        self.model.restore(thread)
        if not self.model.abort_taken(thread):
            raise RuntimeError(f"abort of thread {thread} opened no discard window")

    # operations on the program and the model together

    def begin(self, thread, mask):
        self.program.op(OP_BEGIN, thread, mask)
        self.model.begin(thread, mask)
        for pair in range(16):
            if (mask >> pair) & 1:
                self.model.capture(thread, pair, 0)

    def store(self, thread, line, quadword=None, offset=None, size=None):
        quadword = self.rng.randrange(8) if quadword is None else quadword
        if size is None:
            size = self.rng.choice([0, 1, 3, 7, 15, self.rng.randrange(16)])
        if offset is None:
            offset = self.rng.randrange(16 - size)
        addr = line_address(line) + quadword * 16 + offset
        data = self.data()
        self.program.op(OP_STORE, thread, size, addr=addr, data=data)
        self.model.store(thread, addr, size, data)
        self.stored[thread].append((line, quadword))

    def lookup(self, port, thread, addr, size):
        self.program.op(OP_LOOKUP, port, size, thread, addr)

    def quiet_snoop(self):
        line = self.rng.choice(QUIET_LINES)
        self.program.op(OP_SNOOP, 0, 3, addr=line_address(line))

    def step(self, cycles=1):
        self.program.op(OP_STEP, 0, cycles)

    # the full store cache, drained with credits returned at once

    def full_drain(self):
        program = self.program
        self.begin(0, 0x00FF)
        for q in range(8):
            for n, line in enumerate(FULL_LINES):
                self.store(0, line, quadword=q, offset=0, size=15)
                if len(self.stored[0]) > 4:
                    for port in range(2):
                        old_line, old_quadword = self.rng.choice(self.stored[0][:-4])
                        self.lookup(port, 0, line_address(old_line) + old_quadword * 16, 15)
                if n % 8 == 0:
                    self.quiet_snoop()
                self.step()
        program.op(OP_SYNC)
        for port in range(2):
            line = self.rng.choice(FULL_LINES)
            self.expect_quadword(port, 0, line, self.rng.randrange(8))
        program.op(OP_MEASURE, 0, 1)
        program.op(OP_END, 0)
        program.op(OP_WAIT_IDLE, 0)
        program.op(OP_MEASURE, 0, 0)
        self.commit(0)

    # an expected lookup always reads a whole quadword, and a16 carries the expected hit bits
    def expect_quadword(self, port, thread, line, quadword):
        addr = line_address(line) + quadword * 16
        retry, hit, data = self.model.lookup(thread, addr, 15)
        if retry:
            raise RuntimeError("an expected lookup meets a committing line")
        self.program.op(OP_LOOKUP_EXPECT, port, hit, thread, addr, data)

    # one transaction of each thread at a time, their operations interleaved cycle by cycle

    def transaction(self, thread, serial):
        """Yield the operations of one transaction, one cycle at a time."""
        rng = self.rng
        kind = rng.choices(["commit", "explicit", "snoop", "empty", "nested"], [60, 12, 14, 4, 10])[0]
        mask = rng.choice([0x0000, 0x0003, 0x0101, 0x00F0, 0xFFFF])
        yield ("begin", mask)
        if kind == "empty":
            yield ("end",)
            return
        if kind == "nested":
            yield ("nest",)
        lines = rng.sample(THREAD_LINES[thread], rng.randrange(1, 6))
        touched = []
        for k in range(rng.randrange(4, 24)):
            touched.append(rng.choice(lines))
            yield ("store", touched[-1])
            if k % 3 == 0:
                yield ("lookup", rng.choice(lines))
            if kind == "nested" and k == 2:
                yield ("unnest",)
        if kind == "explicit":
            yield ("abort", serial & 0xFF)
        elif kind == "snoop":
            yield ("snoop", rng.choice(touched))
        else:
            if serial % 4 == 0:
                yield ("check", rng.choice(touched))
            yield ("end",)

    def run_op(self, thread, item):
        program = self.program
        model = self.model
        kind = item[0]
        if kind == "begin":
            self.begin(thread, item[1])
        elif kind == "nest":
            program.op(OP_BEGIN, thread, 0, 2)
            model.begin(thread, 0)
        elif kind == "unnest":
            program.op(OP_END, thread)
            model.end(thread)
        elif kind == "store":
            self.store(thread, item[1])
        elif kind == "lookup":
            port = self.rng.randrange(2)
            addr = line_address(item[1]) + self.rng.randrange(8) * 16
            self.lookup(port, thread, addr, self.rng.choice([3, 7, 15]))
        elif kind == "abort":
            program.op(OP_ABORT, thread, item[1])
            program.op(OP_WAIT_ABORT, thread)
            model.abort_event(thread, item[1])
            self.abort(thread, tm.CAUSE_EXPLICIT)
        elif kind == "snoop":
            program.op(OP_WAIT_TAKEN, thread)
            program.op(OP_SNOOP, 0, 1 << thread, addr=line_address(item[1]))
            if model.snoop(line_address(item[1]) >> 7, 1 << thread) != [thread]:
                raise RuntimeError("snoop of the workload missed its line")
            program.op(OP_WAIT_ABORT, thread)
            self.abort(thread, tm.CAUSE_SNOOP)
        elif kind == "check":
            program.op(OP_SYNC)
            self.expect_quadword(self.rng.randrange(2), thread, item[1], self.rng.randrange(8))
        elif kind == "end":
            program.op(OP_END, thread)
            self.commit(thread)

    def mixed(self, transactions):
        scripts = [self.transaction(t, 0) for t in range(2)]
        counts = [1, 1]
        serial = 1
        while min(counts) <= transactions:
            for t in range(2):
                item = next(scripts[t], None)
                if item is None:
                    counts[t] += 1
                    serial += 1
                    scripts[t] = self.transaction(t, serial)
                    item = next(scripts[t])
                self.run_op(t, item)
            if self.rng.randrange(6) == 0:
                self.quiet_snoop()
            self.step()
        for t in range(2):
            for item in scripts[t]:
                self.run_op(t, item)
        self.program.op(OP_SYNC)

    # files

    def write(self, out, seed):
        os.makedirs(out, exist_ok=True)
        header = f"// generated by model/make_cases.py, seed {seed}; do not edit\n"
        words = [(OP_HEADER << 248) | seed] + self.program.words + [0]
        with open(os.path.join(out, "workload_ops.hex"), "w") as f:
            f.write(header)
            for word in words:
                f.write(f"{word:064x}\n")
        image = []
        for outcome in self.outcomes:
            if outcome[0] == TAG_COMMIT:
                beats = outcome[2]
                image.append((TAG_COMMIT << 376) | (outcome[1] << 368) | ((len(beats) // 4) << 352))
                for beat in beats:
                    image.append((TAG_BEAT << 376) | (beat["slot"] << 368) | (beat["addr"] << 320) | (beat["be"] << 288)
                                 | beat["data"])
            else:
                image.append((TAG_ABORT << 376) | (outcome[1] << 368) | (outcome[2] << 352))
        image.append(0)
        with open(os.path.join(out, "workload_image.hex"), "w") as f:
            f.write(header)
            for word in image:
                f.write(f"{word:096x}\n")
        return len(words), len(image)


def main():
    parser = argparse.ArgumentParser(description="Write the workload program and the model's commit images.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=20240611)
    parser.add_argument("--transactions", type=int, default=36)
    args = parser.parse_args()
    cases = Cases(args.seed)
    print("make_cases: full store cache")
    cases.full_drain()
    print(f"make_cases: {args.transactions} transactions of each thread")
    cases.mixed(args.transactions)
    program_words, image_words = cases.write(args.out, args.seed)
    commits = sum(1 for outcome in cases.outcomes if outcome[0] == TAG_COMMIT)
    print(f"make_cases: {program_words} program words, {image_words} image words, "
          f"{commits} commits, {len(cases.outcomes) - commits} aborts")


if __name__ == "__main__":
    main()
