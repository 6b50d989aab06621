import argparse
import collections
import dataclasses
import math
import sys

ROWS = 352
BANKS = 6
QUEUE_DEPTH = 2
PIPELINE = 6            # ep01 (read capture) .. ep06 (write data into the queue)
PIVOT_LATENCY = 5       # pivot scaler, after L[j+1][j] leaves ep06
RECIP_LATENCY = 8       # reciprocal, exponent and shifts into the bc_ registers
READ_LATENCY = 2        # macro plus capture, for the Gram and MF banks
CYCLE_LIMIT = 36000


# FACTOR-BANK MAP

def word_index(row, word):
    return 16 * row + word


def bank_of(row, word, block=48):
    n = word_index(row, word)
    return (n + 2 * (n // block)) % BANKS


def address_of(row, word):
    return word_index(row, word) // BANKS


# COLUMN JOBS

@dataclasses.dataclass
class Job:
    kind: str           # "z" or "el"
    row: int            # element row, or the field for a z job
    terms: int


def column_jobs(j):
    jobs = [Job("z", field, min(j, 31)) for field in range(2)]
    for i in range(j + 1, min(j + 32, ROWS)):
        jobs.append(Job("el", i, min(j, 31 - (i - j))))
    jobs.sort(key=lambda job: (-job.terms, job.kind != "z", job.row))
    return jobs


def gram_words_of_column(j):
    count = 0
    for i in range(j, min(j + 32, ROWS)):
        if (i >> 4) <= (j >> 4) + 1:
            count += 1
    return count


class ScheduleError(AssertionError):
    pass


@dataclasses.dataclass
class Counts:
    lanes: int
    factor: int = 0
    back: int = 0
    total: int = 0
    stalls: collections.Counter = dataclasses.field(default_factory=collections.Counter)
    violations: dict = dataclasses.field(default_factory=dict)
    violation_counts: collections.Counter = dataclasses.field(
        default_factory=collections.Counter)
    column_waits: int = 0
    back_extra: int = 0
    max_queue: int = 0
    reads: int = 0
    writes: int = 0
    binding: collections.Counter = dataclasses.field(default_factory=collections.Counter)

    def note(self, rule, case):
        self.violation_counts[rule] += 1
        self.violations.setdefault(rule, case)

    def goal(self):
        return self.total - self.factor * (1 - self.lanes / 8)


# FACTORIZATION WITH THE FOLDED FORWARD SUBSTITUTION

class Factorization:
    """Cycle-by-cycle run of the column schedule over the six factor banks."""

    def __init__(self, lanes, counts, block=48, forward=False):
        self.lanes = lanes
        self.block = block
        self.forward = forward
        self.counts = counts
        self.cycle = 0
        self.pipe_clock = 0
        self.queues = [collections.deque() for _ in range(BANKS)]
        self.in_flight = collections.deque()     # (arrival pipe clock, kind, row or field, column)
        self.recip_writes = collections.deque()  # (due cycle, row) diagonal words
        self.produced = {}                       # (row, offset) -> cycle it reached a queue
        self.in_bank = set()
        self.recip_ready = {}                    # column -> first cycle it may issue
        self.z_ready = {}
        self.mf_busy = set()
        self.bank_log = collections.Counter()    # (cycle, bank) accesses
        self.forwarded = []

    def bank(self, row, word):
        return bank_of(row, word, self.block)

    # single MF port, first come first served
    def mf_access(self, earliest):
        cycle = earliest
        while cycle in self.mf_busy:
            cycle += 1
        self.mf_busy.add(cycle)
        return cycle

    def stall_reason(self, reads):
        for key in self.forwarded:
            if key not in self.produced:
                self.counts.note("read of an element still in the lanes",
                                 f"cycle {self.cycle}: window entry L[{key[0]}]"
                                 f"[{key[0] - key[1]}]")
                return "pending"
        for bank, address, keys in reads:
            if any(entry[0] == address for entry in self.queues[bank]):
                return "hit"
            for key in keys:
                if key not in self.produced:
                    self.counts.note("read of an element still in the lanes",
                                     f"cycle {self.cycle}: L[{key[0]}][{key[0] - key[1]}]")
                    return "pending"
        if any(len(queue) >= QUEUE_DEPTH for queue in self.queues):
            return "full"
        return None

    def step(self, reads=()):
        read_banks = {bank for bank, _, _ in reads}
        for bank in read_banks:
            self.bank_log[(self.cycle, bank)] += 1
        room = [QUEUE_DEPTH - len(self.queues[bank]) + (0 if bank in read_banks else 1)
                for bank in range(BANKS)]
        self.pipe_clock += 1
        held = []
        while self.in_flight and self.in_flight[0][0] <= self.pipe_clock:
            item = self.in_flight.popleft()
            _, kind, row, column = item
            if kind == "z":
                self.mf_access(self.cycle)
                self.z_ready[column] = self.cycle + 1
                continue
            offset = row - column
            bank = self.bank(row, offset // 2)
            if room[bank] <= 0:
                # more results than the queue takes: held in ep06 for a cycle
                self.counts.note("results overflow a bank's write queue",
                                 f"cycle {self.cycle}, column {column}: L[{row}][{column}] "
                                 f"to bank {bank}")
                self.counts.stalls["overflow hold"] += 1
                held.append((self.pipe_clock + 1, kind, row, column))
                continue
            room[bank] -= 1
            self.enqueue(row, offset)
            if offset == 1:
                # L[j+1][j] left the lanes: pivot vector, then reciprocal of column j+1
                self.post_pivot(row, self.cycle)
        self.in_flight.extendleft(reversed(held))
        while self.recip_writes and self.recip_writes[0][0] <= self.cycle:
            _, row = self.recip_writes[0]
            if room[self.bank(row, 0)] <= 0:
                break
            self.recip_writes.popleft()
            room[self.bank(row, 0)] -= 1
            self.enqueue(row, 0)
        for bank in range(BANKS):
            if self.queues[bank] and bank not in read_banks:
                _, key = self.queues[bank].popleft()
                self.in_bank.add(key)
                self.bank_log[(self.cycle, bank)] += 1
                self.counts.writes += 1
            if len(self.queues[bank]) > QUEUE_DEPTH:
                raise ScheduleError(f"cycle {self.cycle}: write queue of bank {bank} overflows")
            self.counts.max_queue = max(self.counts.max_queue, len(self.queues[bank]))
        for bank in range(BANKS):
            if self.bank_log[(self.cycle, bank)] > 1:
                raise ScheduleError(f"cycle {self.cycle}: bank {bank} accessed twice")
        self.cycle += 1

    def enqueue(self, row, offset):
        self.queues[self.bank(row, offset // 2)].append((address_of(row, offset // 2),
                                                       (row, offset)))
        self.produced[(row, offset)] = self.cycle

    def post_pivot(self, row, cycle):
        ready = cycle + PIVOT_LATENCY + RECIP_LATENCY
        self.recip_ready[row] = ready + 1
        self.recip_writes.append((ready, row))

    def idle(self):
        self.step()

    def element_reads(self, group, column, step):
        reads = []
        self.forwarded = []
        for job in group:
            if job.kind != "el" or step >= job.terms:
                continue
            offset = job.row - column + 1 + step
            if step == 0 and self.forward and offset % 2:
                self.forwarded.append((job.row, offset))
            elif step == 0 or offset % 2 == 0:
                used = [offset]
                if offset % 2 == 0 and step + 1 < job.terms:
                    used.append(offset + 1)
                word = offset // 2
                reads.append((self.bank(job.row, word), address_of(job.row, word),
                              [(job.row, o) for o in used]))
        return reads

    def run(self):
        counts = self.counts

        # Amax pre-pass (16 diagonal reads), then column 0's Gram words and y values
        gram_cursor = 16 + gram_words_of_column(0)
        inputs_ready = max(gram_cursor + READ_LATENCY,
                           max(self.mf_access(0), self.mf_access(0)) + READ_LATENCY)
        self.post_pivot(0, 16 + READ_LATENCY - PIVOT_LATENCY)

        for j in range(ROWS):
            jobs = column_jobs(j)
            groups = [jobs[first:first + self.lanes] for first in range(0, len(jobs), self.lanes)]

            lanes_free = self.cycle
            while j not in self.recip_ready:
                self.idle()
                counts.column_waits += 1
            start = max(inputs_ready, self.recip_ready[j], lanes_free)
            if start == lanes_free:
                counts.binding["lanes"] += 1
            elif start == self.recip_ready[j]:
                counts.binding["pivot and reciprocal"] += 1
            else:
                counts.binding["Gram or MF reads"] += 1
            while self.cycle < start:
                self.idle()
                counts.column_waits += 1
            column_start = self.cycle
            if j > 0 and self.z_ready.get(j - 1, math.inf) > column_start:
                raise ScheduleError(f"column {j}: z_{j - 1} not in the window at {column_start}")

            # Gram words and y values of column j+1 are fetched during column j
            if j + 1 < ROWS:
                gram_cursor = max(gram_cursor, column_start) + gram_words_of_column(j + 1)
                y_done = max(self.mf_access(column_start), self.mf_access(column_start))
                next_inputs = max(gram_cursor, y_done) + READ_LATENCY

            for group in groups:
                length = max(1, max(job.terms for job in group))
                for step in range(length):
                    remaining = self.element_reads(group, j, step)
                    by_bank = collections.defaultdict(list)
                    for read in remaining:
                        by_bank[read[0]].append(read)
                    if any(len(items) > 1 for items in by_bank.values()):
                        counts.note("two reads of one factor bank in a cycle",
                                    f"column {j}, step {step}, cycle {self.cycle}: " + "; ".join(
                                        f"bank {bank}: " + ", ".join(
                                            f"L[{keys[0][0]}][{keys[0][0] - keys[0][1]}]"
                                            for _, _, keys in items)
                                        for bank, items in by_bank.items() if len(items) > 1))
                    first = True
                    while first or remaining:
                        # conflicting reads go one per bank and cycle while the lanes hold
                        issue = []
                        seen = set()
                        for read in remaining:
                            if read[0] not in seen:
                                seen.add(read[0])
                                issue.append(read)
                        reason = self.stall_reason(issue)
                        if reason:
                            # the lanes hold their issue while the pipeline and queues drain
                            counts.stalls[reason] += 1
                            self.step()
                            continue
                        if not first:
                            counts.stalls["conflict"] += 1
                        first = False
                        remaining = [read for read in remaining if read not in issue]
                        counts.reads += len(issue)
                        self.forwarded = []
                        if not remaining:
                            for job in group:
                                if step == max(job.terms, 1) - 1:
                                    self.in_flight.append((self.pipe_clock + PIPELINE + 1,
                                                           job.kind, job.row, j))
                        self.step(issue)
            if j + 1 < ROWS:
                inputs_ready = next_inputs

        while self.in_flight or self.recip_writes or any(self.queues):
            self.idle()
        return max([self.cycle] + [cycle + 1 for cycle in self.mf_busy])


# BACK SUBSTITUTION

def back_substitution(lanes, start, counts, in_bank, block=48):
    per_cycle = lanes // 2
    window = math.ceil(31 / per_cycle)
    tree = max(1, math.ceil(math.log2(per_cycle)))
    loop_offset = READ_LATENCY + 1 + tree + 1 + 1
    def bank_of_block(row, word):
        return bank_of(row, word, block)

    decided = {}            # row -> cycle its decision is usable by the lanes
    cycle = start
    last_loop = start
    for i in range(ROWS - 1, -1, -1):
        reads = [(i, 0)] + [(k, (k - i) // 2) for k in range(min(i + 31, ROWS - 1), i + 2, -1)]
        newest = (i + 2, 1) if i + 2 < ROWS else None
        for row, word in reads + ([newest] if newest else []):
            offset = 0 if row == i else row - i
            if (row, offset) not in in_bank:
                raise ScheduleError(f"back substitution row {i}: L[{row}][{i}] not in its bank")
        length = window
        while True:
            slots = [collections.Counter() for _ in range(length)]
            banks = [set() for _ in range(length)]
            placed = {}
            ok = True
            for row, word in reads:
                bank = bank_of(row, word)
                for c in range(length):
                    if slots[c]["n"] < per_cycle and bank not in banks[c]:
                        slots[c]["n"] += 1
                        banks[c].add(bank)
                        placed[(row, word)] = c
                        break
                else:
                    ok = False
                    break
            if ok and newest:
                bank = bank_of(i + 2, 1)
                for c in range(length - 1, -1, -1):
                    if slots[c]["n"] < per_cycle and bank not in banks[c]:
                        placed[newest] = c
                        break
                else:
                    ok = False
            if ok and newest:
                # x_(i+2) must be in the decision window when its product is formed
                need = decided[i + 2] - READ_LATENCY
                if cycle + placed[newest] < need:
                    ok = False
                    cycle += 1
                    counts.back_extra += 1
                    continue
            if ok:
                break
            length += 1
            counts.back_extra += 1
        last_read = cycle + max(placed.values())
        loop = max(last_read + loop_offset, last_loop + 1)
        decided[i] = loop + 1
        last_loop = loop
        counts.reads += len(placed)
        cycle += length
    # soft value register and the output FIFO
    return last_loop + 2


def run(lanes, block=48, forward=False):
    """Run one timeslot's schedule; block=48 and forward=False are the specification's first rules."""
    counts = Counts(lanes=lanes)
    factor = Factorization(lanes, counts, block, forward)
    factor_end = factor.run()
    counts.factor = factor_end
    end = back_substitution(lanes, factor_end, counts, factor.in_bank, block)
    counts.back = end - factor_end
    counts.total = end
    return counts


def report(counts):
    lines = [
        f"LANES {counts.lanes}",
        f"  factorization with forward substitution  {counts.factor:6d} cycles",
        f"  back substitution                        {counts.back:6d} cycles",
        f"  timeslot                                 {counts.total:6d} cycles",
        f"  goal figure (timeslot - factor*(1 - LANES/8)) {counts.goal():9.1f}"
        f"  limit {CYCLE_LIMIT}",
        f"  stall cycles: bank read conflict {counts.stalls['conflict']}, "
        f"queued-address read {counts.stalls['hit']}, queue full {counts.stalls['full']}, "
        f"element still in the lanes {counts.stalls['pending']}",
        f"  back-substitution extra cycles {counts.back_extra}",
        f"  idle cycles waiting for a column's inputs {counts.column_waits}",
        "  column start bound by: " + ", ".join(f"{name} {number}" for name, number
                                                 in sorted(counts.binding.items())),
        f"  factor-bank reads {counts.reads}, writes {counts.writes}, "
        f"deepest write queue {counts.max_queue}",
    ]
    for rule, case in counts.violations.items():
        lines.append(f"  SCHEDULE RULE BROKEN: {rule}, {counts.violation_counts[rule]} times; "
                     f"first: {case}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.schedule_first",
                                     description="Cycle counts of the column schedule under its first rules.")
    parser.add_argument("lanes", nargs="*", type=int, default=[4, 8, 12])
    parser.add_argument("--proposal", action="store_true",
                        help="bank (n + 2 floor(n/6)) mod 6, and the first term of a job "
                             "with an odd first offset taken from the newest-column window")
    args = parser.parse_args(argv)
    options = {"block": 6, "forward": True} if args.proposal else {}
    status = 0
    for lanes in args.lanes:
        try:
            counts = run(lanes, **options)
        except ScheduleError as error:
            print(f"LANES {lanes}: schedule violation: {error}")
            status = 1
            continue
        print(report(counts))
        if counts.violations:
            status = 1
        if lanes == 8 and counts.total > CYCLE_LIMIT:
            print(f"  LIMIT MISSED: {counts.total} > {CYCLE_LIMIT}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
