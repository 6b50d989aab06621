import argparse
import copy
import dataclasses
import functools
import pathlib
import sys

ROWS = 352
LAST_ROW = ROWS - 1
BANKS = 6
QUEUE_DEPTH = 2
FIFO_DEPTH = 8
CYCLE_LIMIT = 36000
FIGURES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "cycle_counts.txt"

# Back-substitution read order by lane pairs: offset of each pair in each
# step, None for an empty slot. The same table is generated into the RTL by
# scripts/gen_back_order.py.
BACK_ORDER = {
    2: [[28, 23], [22, 29], [31, 20], [15, 19], [14, 17], [13, 18], [11, 21], [12, 10],
        [8, 26], [7, 25], [6, 9], [5, 24], [4, 27], [30, 3], [2, 16]],
    3: [[21, 30, 19], [18, 24, 22], [23, 14, 11], [27, 28, 10], [9, 12, 26], [25, 8, 15],
        [6, 20, 31], [4, 13, 16], [3, 29, 7], [2, 17, 5]],
    4: [[24, 26, 22, 28], [19, 23, None, 21], [8, 14, 12, None], [9, 18, 15, 6],
        [10, 7, 5, 16], [27, 4, 29, 31], [3, 30, 17, 20], [2, 25, 13, 11]],
    5: [[27, 13, 30, 17, 18], [26, 14, 23, 8, 25], [21, 9, 12, 10, 7], [22, 5, 31, 19, 24],
        [15, 29, 20, 6, 3], [2, 16, 28, 11, 4]],
    6: [[25, 16, None, 23, 11, 28], [31, 20, 22, None, 8, None], [5, 18, 6, 9, 30, None],
        [13, 10, 7, None, 19, 4], [27, 3, None, 17, 29, 15], [2, 24, 14, 12, 26, 21]],
}

IDLE, PREPASS, FACTOR, DRAIN, BACK, FLUSH = range(6)
ELEMENT, Z, BACK_MODE = range(3)


class ScheduleError(AssertionError):
    pass


# FACTOR-BANK MAP

def bank_of_word(address, residue):
    return (residue + 2 * ((address >> 3) % 3)) % BANKS


def word_map(row, word):
    index = 16 * row + word
    address = index // BANKS
    residue = index % BANKS
    return bank_of_word(address, residue), address, residue


def next_word(address, residue):
    if residue == BANKS - 1:
        address, residue = address + 1, 0
    else:
        residue += 1
    return bank_of_word(address, residue), address, residue


# COLUMN JOBS

def column_jobs(col):
    return LAST_ROW + 2 - col if col > LAST_ROW - 31 else 33


def column_groups(col, lanes):
    return -(-column_jobs(col) // lanes)


def job_lane(slot, jobs, lanes):
    full, remainder = divmod(jobs, lanes)
    if slot // lanes == full and full != 0:
        return lanes - remainder + slot - full * lanes
    return slot % lanes


@dataclasses.dataclass(frozen=True)
class Job:
    active: bool
    z: bool
    offset: int
    length: int
    bank: int
    address: int
    residue: int
    result_bank: int
    result_address: int


@functools.lru_cache(maxsize=None)
def group_jobs(col, group, lanes):
    """The lane jobs of one group and its length, right-aligned in the last group."""
    jobs = column_jobs(col)
    full, remainder = divmod(jobs, lanes)
    loaded = []
    longest = 0
    for lane in range(lanes):
        if group == full and full != 0:
            slot = full * lanes + lane - (lanes - remainder)
            active = lane >= lanes - remainder
        else:
            slot = group * lanes + lane
            active = slot < jobs
        z = slot < 2
        offset = 0 if z else slot - 1
        limit = 31 if z else 31 - offset
        length = min(col, limit) if active else 0
        longest = max(longest, length)
        offset &= 31
        word = 15 if offset == 31 else (offset + 1) >> 1
        bank, address, residue = word_map((col + offset) & 511, word)

        # result word: the first word read, or the one before it on a high half
        if offset & 1 and offset != 31:
            result_address = address - 1 if residue == 0 else address
            result_residue = BANKS - 1 if residue == 0 else residue - 1
        else:
            result_address, result_residue = address, residue
        loaded.append(Job(active, z, offset, length, bank, address, residue,
                          bank_of_word(result_address, result_residue), result_address))
    return tuple(loaded), max(longest, 1)


def back_steps(pairs):
    return 6 if pairs == 6 else (30 + pairs - 1) // pairs


def row_room(row):
    return 63 if row < LAST_ROW - 63 else (LAST_ROW - row) & 63


def first_step(pairs, room):
    order = BACK_ORDER[pairs]
    step = 0
    for index, offsets in enumerate(order[:-1]):
        if room < min(o for o in offsets if o is not None):
            step = index + 1
    return step


# COUNTS

@dataclasses.dataclass
class Counts:
    lanes: int
    active: int
    factor: int = 0
    total: int = 0
    reads: int = 0
    early_reads: int = 0
    writes: int = 0
    max_queue: int = 0
    held: dict = dataclasses.field(default_factory=dict)

    @property
    def back(self):
        return self.total - self.factor

    def goal(self):
        return self.total - self.factor * (1 - self.lanes / 8)

    def hold(self, reason):
        self.held[reason] = self.held.get(reason, 0) + 1


# ONE TIMESLOT, CYCLE BY CYCLE

class Timeslot:
    """The detector core from slot start to the last symbol word, one core cycle a step."""

    def __init__(self, lanes, active=0xFFFF):
        if lanes % 2 or not 4 <= lanes <= 12:
            raise ValueError(f"LANES must be even and 4 to 12, not {lanes}")
        self.lanes = lanes
        self.pairs = lanes // 2
        self.steps = back_steps(self.pairs)
        self.active = active
        self.counts = Counts(lanes=lanes, active=active)
        lanes_range = range(lanes)

        # sequencer
        self.phase = IDLE
        self.cycle_count = 0
        self.slot_cycles = None
        self.factor_cycles = None
        self.last_seen = False
        self.col = self.grp = self.step = 0
        self.grp_len = 1
        self.grp_valid = False
        self.next_col = self.next_grp = 0
        self.nxt = None
        self.nxt_len = 1
        self.nxt_ok = False
        self.nxt_fetched = [False] * lanes
        self.job = [None] * lanes
        self.job_act = [False] * lanes
        self.job_z = [False] * lanes
        self.word = [(0, 0, 0)] * lanes                 # bank, address, residue
        self.word_early = [False] * lanes
        self.hold_ready = [False] * lanes
        self.res_pending = [False] * lanes
        self.res_parity = [0] * lanes
        self.res_offset = [0] * lanes
        self.res_bank = [0] * lanes
        self.res_address = [0] * lanes
        self.res_pivot = [False] * lanes
        self.a_credit = [0] * lanes
        self.done_mask = [0, 0]
        self.out_count = [0, 0]
        self.zbuf = 0
        self.rd_en = [False] * BANKS
        empty = ((False,) * lanes, (False,) * lanes, (ELEMENT,) * lanes, False)
        self.issue = [empty, empty, empty]              # s1, s2, s3

        # back-substitution rows and walkers
        self.back_row = 0
        self.back_active = False
        self.back_more = False
        self.back_step = 0
        self.back_first = 0
        self.back_inflight = 0
        self.back_diag_done = False
        self.back_mf_pending = 0
        self.diag_next_row = 0
        self.diag_bank = 0
        self.walk_row = [0] * self.pairs
        self.walk_step = [0] * self.pairs
        self.walk_run = [False] * self.pairs
        self.walk_queue = [[] for _ in range(self.pairs)]

        # lanes and result bus
        self.a_fill = [0] * lanes
        self.ep02 = [(False, False, ELEMENT) for _ in lanes_range]   # first, finish, mode
        self.ep03 = [(False, ELEMENT) for _ in lanes_range]          # finish, mode
        self.ep04_valid = [False] * lanes
        self.z_valid = False
        self.grant = None                               # ("diag",) or (lane,), with bank, address, pivot
        self.ep05 = None
        self.ep06 = None
        self.queues = [[] for _ in range(BANKS)]

        # reciprocal unit
        self.pivot_col = 0
        self.pivot_active = False
        self.pivot_final = [False] * 4                  # ps0 .. ps3
        self.d_done = False
        self.d_row = 0
        self.recip = [None] * 7                         # r1 .. r7, row or None
        self.pend_valid = False
        self.diag_req = False
        self.diag_row = 0
        self.z_count = 0

        # Gram expander
        self.prepass_run = False
        self.prepass_code = 0
        self.prepass_done = False
        self.walk_on = False
        self.walk_col = 0
        self.walk_slot = 0
        self.items = [None, None, None]                 # x1 .. x3: lane, or "diag" with code

        # slice unit and output FIFO
        self.slice_valid = [False] * 4                  # sa, rz, sb, sc
        self.slice_rows = [0] * 4
        self.row_next = LAST_ROW
        self.slice_count = 0
        self.row_done = False
        self.tree = [False] * 3                         # row_end_operand, row_end_acc, tree_valid
        self.fifo = []

        self.cycle = 0

    # SLOT START AND RUN

    def run(self, until=IDLE, limit=200000):
        if self.phase == IDLE:
            self.start()
        while self.phase != until:
            self.tick()
            if self.cycle > limit:
                raise ScheduleError(f"LANES {self.lanes}: no timeslot end after {limit} cycles")
        self.counts.factor = self.factor_cycles
        self.counts.total = self.slot_cycles
        return self.counts

    def start(self):
        # the start_now cycle: the sequencer leaves Idle, the units clear
        self.phase = PREPASS
        self.cycle_count = 1
        self.next_col = 0
        self.next_grp = 0
        self.grp_valid = False
        self.job_act = [False] * self.lanes
        self.nxt_ok = False
        self.nxt_fetched = [False] * self.lanes
        self.nxt, self.nxt_len = group_jobs(0, 0, self.lanes)
        self.prepass_run = True
        self.prepass_code = 0
        self.cycle = 1

    # CYCLE

    def tick(self):
        lanes = self.lanes
        counts = self.counts
        phase = self.phase
        factor = phase == FACTOR and self.grp_valid
        back = phase == BACK and self.back_active
        grp_valid = self.grp_valid
        back_more = self.back_more

        # Gram expander requests
        pivot0_start = phase == PREPASS and self.prepass_done
        mf_grant = phase in (FACTOR, PREPASS) and self.zbuf == 0
        walk_jobs = column_jobs(self.walk_col)
        item_lane = job_lane(self.walk_slot, walk_jobs, lanes)
        item_mf = self.walk_slot < 2
        lane_load = self.a_fill[item_lane] + sum(1 for item in self.items
                                                 if item is not None and item[0] == item_lane)
        walk_issue = self.walk_on and lane_load < 2 and (not item_mf or mf_grant)
        a_push = self.items[2][0] if self.items[2] is not None and self.items[2][0] != "diag" else None

        # requests of the pending step
        lane_term = [False] * lanes
        lane_first = [False] * lanes
        lane_finish = [False] * lanes
        lane_needs = [False] * lanes
        lane_first_half = [False] * lanes
        lane_req = [False] * lanes
        hazard = False
        stall = None
        requests = []                                   # (index, bank, address)
        if factor:
            step = self.step
            done_previous = self.done_mask[1 - (self.col & 1)]
            for lane in range(lanes):
                job = self.job[lane]
                act = self.job_act[lane]
                z = self.job_z[lane]
                offset_sum = (job.offset + 1 + step) & 63
                lane_term[lane] = act and step < job.length
                lane_first[lane] = act and step == 0
                lane_finish[lane] = act and (step == 0 if job.length == 0 else step == job.length - 1)
                lane_needs[lane] = lane_term[lane] and not z and (step == 0 or not offset_sum & 1)
                lane_first_half[lane] = step == 0 and not job.offset & 1
                lane_req[lane] = lane_needs[lane] and (not self.hold_ready[lane] if lane_first_half[lane]
                                                       else not self.word_early[lane])
                lane_hazard = (lane_req[lane] and lane_first[lane]
                               and not (done_previous >> ((job.offset + 1) & 31)) & 1)
                hazard = hazard or lane_hazard
                if lane_finish[lane] and not z and self.res_pending[lane]:
                    stall = stall or "result not yet on the bus"
                if lane_first[lane] and self.a_credit[lane] == 0:
                    stall = stall or "Gram value not yet in the lane"
                if lane_finish[lane] and z and self.zbuf != 0:
                    stall = stall or "z write buffer full"
                if lane_req[lane] and not lane_hazard:
                    bank, address, _ = self.word[lane]
                    requests.append((lane, bank, address))
        elif back:
            for pair in range(self.pairs):
                queue = self.walk_queue[pair]
                if queue and queue[0][0] and not self.word_early[pair]:
                    lane_req[pair] = True
                    requests.append((pair, queue[0][1], None))
            if not self.back_diag_done:
                requests.append((lanes, self.diag_bank, None))

        # bank arbitration: the lowest requester whose address is not queued takes the bank
        def clash(bank, address):
            queue = self.queues[bank]
            return (len(queue) == QUEUE_DEPTH or address in queue
                    or (self.ep06 is not None and self.ep06[1] == bank and self.ep06[2] == address)
                    or (self.ep05 is not None and self.ep05[1] == bank and self.ep05[2] == address))

        granted = set()
        mandatory = set()
        bank_read = [False] * BANKS
        for index, bank, address in requests:
            mandatory.add(bank)
            if bank_read[bank] or clash(bank, address):
                continue
            bank_read[bank] = True
            granted.add(index)
        all_granted = all(not lane_req[lane] or lane in granted for lane in range(lanes))

        # step
        step_go = False
        col_first_step = self.grp == 0 and self.step == 0
        next_exists = self.next_col <= LAST_ROW
        back_last_step = self.back_step == self.steps - 1
        if factor:
            col_ok = (not col_first_step
                      or (self.pend_valid and self.z_count >= self.col
                          and self.out_count[self.col & 1] == 0))
            next_ok = self.step + 1 != self.grp_len or not next_exists or self.nxt_ok
            step_go = all_granted and not hazard and stall is None and col_ok and next_ok
            if not step_go:
                if stall is not None:
                    counts.hold(stall)
                elif not col_ok:
                    counts.hold("column not ready")
                elif hazard:
                    counts.hold("element of the previous column not yet on the bus")
                elif not all_granted:
                    counts.hold("bank conflict or queued address")
                else:
                    counts.hold("next group not yet mapped")
        elif back:
            diag_granted = lanes in granted
            back_ok = (not back_last_step
                       or ((self.back_diag_done or diag_granted)
                           and self.back_row + 2 + self.slice_count >= ROWS))
            step_go = (all_granted and back_ok
                       and all(self.walk_queue[pair] for pair in range(self.pairs)))
            if not step_go:
                counts.hold("back-substitution step")
        grp_end = step_go and self.step + 1 == self.grp_len
        col_start = factor and step_go and col_first_step

        # early reads into banks that no step reads
        opt_step = [False] * lanes
        opt_next = [False] * lanes
        if factor:
            previous_parity = 1 - (self.next_col & 1)
            for bank in range(BANKS):
                if bank in mandatory:
                    continue
                winner = None
                for lane in range(lanes):
                    job = self.job[lane]
                    if (lane_term[lane] and not self.job_z[lane] and not self.word_early[lane]
                            and self.step + 1 < job.length
                            and (not lane_needs[lane] or (lane_first_half[lane] and self.hold_ready[lane]))):
                        if self.word[lane][0] == bank:
                            winner = (lane, False, self.word[lane][1])
                            break
                        continue
                    upcoming = self.nxt[lane]
                    idle = not self.job_act[lane] or self.job_z[lane] or self.step >= job.length
                    if (self.nxt_ok and next_exists and idle and upcoming.active and not upcoming.z
                            and upcoming.length != 0 and not self.nxt_fetched[lane]
                            and (self.done_mask[previous_parity] >> ((upcoming.offset + 1) & 31)) & 1
                            and (self.next_col == self.col or self.out_count[1 - (self.col & 1)] == 0)
                            and upcoming.bank == bank):
                        winner = (lane, True, upcoming.address)
                        break
                if winner is not None and not clash(bank, winner[2]):
                    bank_read[bank] = True
                    if winner[1]:
                        opt_next[winner[0]] = True
                    else:
                        opt_step[winner[0]] = True
                    counts.early_reads += 1
        counts.reads += sum(bank_read)

        # result bus: the diagonal word first, then a lane that holds its step, then the lowest lane
        def bank_full(bank):
            load = len(self.queues[bank])
            load += self.ep06 is not None and self.ep06[1] == bank
            load += self.ep05 is not None and self.ep05[1] == bank
            load += self.grant is not None and self.grant[1] == bank
            return load >= QUEUE_DEPTH

        granted_lane = self.grant[0] if self.grant is not None else None
        diag_bank = word_map(self.diag_row, 0)[0]
        diag_ready = self.diag_req and granted_lane != "diag" and not bank_full(diag_bank)
        pick = None
        if diag_ready:
            pick = ("diag", diag_bank, word_map(self.diag_row, 0)[1], False)
        else:
            ready = [lane for lane in range(lanes)
                     if self.ep04_valid[lane] and granted_lane != lane
                     and not bank_full(self.res_bank[lane])]
            urgent = [lane for lane in ready
                      if lane_finish[lane] and self.res_pending[lane] and not self.job_z[lane]]
            chosen = (urgent or ready or [None])[0]
            if chosen is not None:
                pick = (chosen, self.res_bank[chosen], self.res_address[chosen], self.res_pivot[chosen])
        res_take = granted_lane if granted_lane != "diag" else None
        diag_take = granted_lane == "diag"

        # back-substitution rows
        back_row_end = back and step_go and back_last_step
        back_can_start = (self.back_more and self.back_inflight < 3
                          and FIFO_DEPTH - len(self.fifo)
                          >= 2 * (self.back_inflight + self.back_active + 1)
                          and self.back_mf_pending == 0)
        back_row_start = phase == BACK and back_can_start and (not self.back_active or back_row_end)
        walk_pop = back and step_go
        drain_done = (not any(self.res_pending) and self.out_count == [0, 0]
                      and not any(self.queues) and self.ep06 is None and self.ep05 is None
                      and self.grant is None and self.zbuf == 0 and self.z_count == ROWS
                      and not self.diag_req)
        back_start = phase == DRAIN and drain_done

        # output FIFO
        sc_valid = self.slice_valid[3]
        sc_row = self.slice_rows[3]
        row_active = sc_valid and (self.active >> (sc_row & 15)) & 1
        last_code = next((code for code in range(16) if (self.active >> code) & 1), 0)
        popped = self.fifo[0] if self.fifo else None
        sym_last = popped is True
        flush_done = self.back_inflight == 0 and (self.active == 0 or self.last_seen)

        # registers at the clock edge

        # lanes, stage 2 to 4
        s3_first, s3_finish, s3_mode, s3_row_end = self.issue[2]
        job_done = [self.ep03[lane][0] and self.ep03[lane][1] != BACK_MODE for lane in range(lanes)]
        for lane in range(lanes):
            first, _, mode = self.ep02[lane]
            pop = first and mode != BACK_MODE
            self.a_fill[lane] += (a_push == lane) - pop
            if self.a_fill[lane] < 0 or self.a_fill[lane] > 2:
                raise ScheduleError(f"cycle {self.cycle}: Gram FIFO of lane {lane} at {self.a_fill[lane]}")
        z_valid_next = job_done[0] and self.ep03[0][1] == Z
        for lane in range(lanes):
            if job_done[lane] and self.ep03[lane][1] != Z:
                if self.ep04_valid[lane] and res_take != lane:
                    raise ScheduleError(f"cycle {self.cycle}: lane {lane} result overwritten")
                self.ep04_valid[lane] = True
            elif res_take == lane:
                self.ep04_valid[lane] = False
        self.ep03 = [(self.ep02[lane][1], self.ep02[lane][2]) for lane in range(lanes)]
        self.ep02 = [(s3_first[lane], s3_finish[lane], s3_mode[lane]) for lane in range(lanes)]

        # result bus, ep05, ep06 and the write queues
        ep06 = self.ep06
        self.ep06 = self.ep05
        self.ep05 = self.grant
        self.grant = pick
        for bank in range(BANKS):
            queue = self.queues[bank]
            if queue and not self.rd_en[bank]:
                queue.pop(0)
                counts.writes += 1
            if ep06 is not None and ep06[1] == bank:
                queue.append(ep06[2])
            if len(queue) > QUEUE_DEPTH:
                raise ScheduleError(f"cycle {self.cycle}: write queue of bank {bank} overflows")
            counts.max_queue = max(counts.max_queue, len(queue))
        last_valid = ep06 is not None and ep06[0] != "diag" and ep06[3]
        self.rd_en = bank_read

        # reciprocal unit
        ps3_final = self.pivot_final[3]
        self.pivot_final = [last_valid and self.pivot_active] + self.pivot_final[:3]
        r7 = self.recip[6]
        self.recip = [self.d_row if self.d_done else None] + self.recip[:6]
        self.d_done = pivot0_start or ps3_final
        self.d_row = 0 if pivot0_start else self.pivot_col
        if r7 is not None:
            if self.pend_valid and not col_start:
                raise ScheduleError(f"cycle {self.cycle}: pending column overwritten")
            if self.diag_req and not diag_take:
                raise ScheduleError(f"cycle {self.cycle}: diagonal word overwritten")
            self.pend_valid = True
            self.diag_req = True
            self.diag_row = r7
        else:
            if col_start:
                self.pend_valid = False
            if diag_take:
                self.diag_req = False
        if pivot0_start:
            self.pivot_col = 0
            self.pivot_active = False
        elif col_start:
            self.pivot_col = self.col + 1
            self.pivot_active = self.col != LAST_ROW
        if self.z_valid:
            self.z_count += 1

        # matched-filter port: z values are written first
        if self.z_valid and self.zbuf:
            raise ScheduleError(f"cycle {self.cycle}: z write buffer overwritten")
        if self.zbuf & 1:
            self.zbuf &= 2
        elif self.zbuf & 2:
            self.zbuf = 0
        if self.z_valid:
            self.zbuf = 3
        self.z_valid = z_valid_next

        # Gram expander
        x3 = self.items[2]
        self.items = [None] + self.items[:2]
        if self.prepass_run:
            self.items[0] = ("diag", self.prepass_code)
            self.prepass_code += 1
            if self.prepass_code == 16:
                self.prepass_run = False
        elif walk_issue:
            self.items[0] = (item_lane,)
            if self.walk_slot == walk_jobs - 1:
                self.walk_slot = 0
                if self.walk_col == LAST_ROW:
                    self.walk_on = False
                self.walk_col += 1
            else:
                self.walk_slot += 1
        if self.prepass_done:
            self.walk_on = True
        self.prepass_done = x3 is not None and x3[0] == "diag" and x3[1] == 15

        # scoreboard, credits and results
        for lane in range(lanes):
            if res_take == lane:
                parity = self.res_parity[lane]
                self.out_count[parity] -= 1
                self.done_mask[parity] |= 1 << self.res_offset[lane]
        if col_start:
            self.done_mask[self.col & 1] = 0
        for lane in range(lanes):
            if factor and step_go and lane_first[lane]:
                self.a_credit[lane] -= 1
            if a_push == lane:
                self.a_credit[lane] += 1
            if factor and step_go and lane_finish[lane] and not self.job_z[lane]:
                job = self.job[lane]
                self.out_count[self.col & 1] += 1
                self.res_pending[lane] = True
                self.res_parity[lane] = self.col & 1
                self.res_offset[lane] = job.offset
                self.res_bank[lane] = job.result_bank
                self.res_address[lane] = job.result_address
                self.res_pivot[lane] = job.offset == 1
            elif res_take == lane:
                self.res_pending[lane] = False

        # step issue pipeline
        if factor:
            s1 = (tuple(lane_first) if step_go else (False,) * lanes,
                  tuple(lane_finish) if step_go else (False,) * lanes,
                  tuple(Z if self.job_z[lane] else ELEMENT for lane in range(lanes)),
                  False)
        elif phase == BACK:
            s1 = ((False,) * lanes, (False,) * lanes, (BACK_MODE,) * lanes,
                  back and step_go and back_last_step)
        else:
            s1 = ((False,) * lanes, (False,) * lanes,
                  tuple(Z if self.job_z[lane] else ELEMENT for lane in range(lanes)), False)
        self.issue = [s1] + self.issue[:2]

        # read pointers of the lanes
        group_load = pivot0_start or (factor and grp_end and next_exists)
        if phase in (FACTOR, PREPASS):
            for lane in range(lanes):
                granted_lane_read = lane in granted
                if group_load:
                    upcoming = self.nxt[lane]
                    if self.nxt_fetched[lane] or opt_next[lane]:
                        self.word[lane] = next_word(upcoming.address, upcoming.residue)
                        self.word_early[lane] = bool(upcoming.offset & 1)
                        self.hold_ready[lane] = not upcoming.offset & 1
                    else:
                        self.word[lane] = (upcoming.bank, upcoming.address, upcoming.residue)
                        self.word_early[lane] = False
                        self.hold_ready[lane] = False
                else:
                    if granted_lane_read or opt_step[lane]:
                        self.word[lane] = next_word(self.word[lane][1], self.word[lane][2])
                    if granted_lane_read and not step_go:
                        if lane_first_half[lane]:
                            self.hold_ready[lane] = True
                        else:
                            self.word_early[lane] = True
                    elif opt_step[lane]:
                        self.word_early[lane] = True
                    if step_go and lane_needs[lane]:
                        if lane_first_half[lane]:
                            self.hold_ready[lane] = False
                        else:
                            self.word_early[lane] = False
        elif phase == BACK:
            self.hold_ready = [False] * lanes
            for pair in range(self.pairs):
                if step_go:
                    self.word_early[pair] = False
                elif pair in granted:
                    self.word_early[pair] = True
        else:
            self.word_early = [False] * lanes
            self.hold_ready = [False] * lanes

        # next group, registered
        if group_load:
            self.nxt_fetched = [False] * lanes
        else:
            self.nxt_fetched = [self.nxt_fetched[lane] or opt_next[lane] for lane in range(lanes)]
        self.nxt_ok = not group_load and phase in (PREPASS, FACTOR)
        next_jobs = group_jobs(self.next_col, self.next_grp, lanes) if self.next_col <= LAST_ROW else None

        # column and group
        if pivot0_start or (factor and grp_end and next_exists):
            self.grp_valid = True
            self.col = self.next_col
            self.grp = self.next_grp
            self.step = 0
            self.grp_len = self.nxt_len
            self.job = list(self.nxt)
            self.job_act = [job.active for job in self.nxt]
            self.job_z = [job.z for job in self.nxt]
            if self.next_grp + 1 == column_groups(self.next_col, lanes):
                self.next_grp = 0
                self.next_col += 1
            else:
                self.next_grp += 1
        elif factor and grp_end:
            self.step = 0
            self.grp_valid = False
            self.job_act = [False] * lanes
        elif factor and step_go:
            self.step += 1
        if next_jobs is not None:
            self.nxt, self.nxt_len = next_jobs

        # back-substitution rows
        self.back_inflight += back_row_end - self.row_done
        if self.back_mf_pending and phase == BACK:
            self.back_mf_pending -= 1
        if back_start:
            self.back_more = True
            self.back_active = False
            self.back_row = LAST_ROW
            self.diag_next_row = LAST_ROW
            self.back_inflight = 0
            self.back_mf_pending = 0
        elif phase == BACK:
            if lanes in granted and self.back_active:
                self.back_diag_done = True
            if back_row_start:
                self.back_active = True
                self.back_first = first_step(self.pairs, row_room(self.diag_next_row))
                self.back_step = self.back_first
                self.back_row = self.diag_next_row
                self.back_diag_done = False
                self.diag_bank = word_map(self.diag_next_row, 0)[0]
                self.back_mf_pending = 2
                if self.diag_next_row == 0:
                    self.back_more = False
                else:
                    self.diag_next_row -= 1
            elif back_row_end:
                self.back_active = False
            elif back and step_go:
                self.back_step += 1

        # walkers and their request queues
        for pair in range(self.pairs):
            queue = self.walk_queue[pair]
            if back_start:
                self.walk_row[pair] = LAST_ROW
                self.walk_step[pair] = self.steps - 1
                self.walk_run[pair] = True
                queue.clear()
                continue
            push = self.walk_run[pair] and (len(queue) != 2 or walk_pop)
            entry = None
            if push:
                row = self.walk_row[pair]
                offset = BACK_ORDER[self.pairs][self.walk_step[pair]][pair] or 0
                entry = (offset >= 2 and row + offset <= LAST_ROW,
                         word_map((row + offset) & 511, offset >> 1)[0])
                if self.walk_step[pair] == self.steps - 1:
                    if row == 0:
                        self.walk_run[pair] = False
                    else:
                        self.walk_row[pair] = row - 1
                        self.walk_step[pair] = first_step(self.pairs, row_room((row - 1) & 511))
                else:
                    self.walk_step[pair] += 1
            if walk_pop:
                queue.pop(0)
            if entry is not None:
                queue.append(entry)

        # slice unit
        take = self.tree[2]
        self.tree = [s3_row_end] + self.tree[:2]
        if back_start:
            self.slice_valid = [False] * 4
            self.slice_count = 0
            self.row_next = LAST_ROW
        else:
            if self.slice_valid[2]:
                self.slice_count += 1
            self.slice_valid = [take, self.slice_valid[0], self.slice_valid[1], self.slice_valid[2]]
        self.slice_rows = [self.row_next if take else self.slice_rows[0]] + self.slice_rows[:3]
        if take and not back_start:
            self.row_next -= 1
        self.row_done = sc_valid

        # output FIFO, with sym_ready held high
        if back_start:
            self.fifo = []
        else:
            if popped is not None:
                self.fifo.pop(0)
            if row_active:
                self.fifo += [False, sc_row == last_code]
            if len(self.fifo) > FIFO_DEPTH:
                raise ScheduleError(f"cycle {self.cycle}: output FIFO overflows")

        # phases and the cycle counters
        if sym_last:
            self.last_seen = True
            self.slot_cycles = self.cycle_count + 1
        if pivot0_start:
            self.phase = FACTOR
        elif phase == FACTOR and not grp_valid:
            self.phase = DRAIN
        elif back_start:
            self.phase = BACK
            self.factor_cycles = self.cycle_count
        elif phase == BACK and not back_more and not back:
            self.phase = FLUSH
        elif phase == FLUSH and flush_done:
            self.phase = IDLE
            if self.active == 0:
                self.slot_cycles = self.cycle_count
        self.cycle_count += 1
        self.cycle += 1


def run(lanes, active=0xFFFF):
    return Timeslot(lanes, active).run()


def run_sets(lanes, actives):
    """Counts for several active sets, which differ only from the back substitution on."""
    factor = Timeslot(lanes)
    factor.run(until=BACK)
    results = {}
    for active in actives:
        timeslot = copy.deepcopy(factor)
        timeslot.active = active
        timeslot.counts.active = active
        results[active] = timeslot.run()
    return results


# FIGURE FILES

@dataclasses.dataclass
class Figure:
    lanes: int
    case: str
    active: int
    factor: int
    total: int
    missed: bool = False


def read_figures(path):
    figures = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        try:
            if len(fields) != 5:
                raise ValueError(f"{len(fields)} fields")
            figures.append(Figure(int(fields[0]), fields[1], int(fields[2], 16),
                                  int(fields[3]), int(fields[4])))
        except ValueError as error:
            raise ValueError(f"{path}:{number}: cannot read '{line}' ({error})") from None
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def compare(figures, case_active=None):
    """Model against measured figures: a table and the misses of each figure."""
    model = {}
    for lanes in sorted({figure.lanes for figure in figures}):
        actives = {figure.active for figure in figures if figure.lanes == lanes}
        model[lanes] = run_sets(lanes, sorted(actives))
    lines = [f"{'lanes':>5}  {'case':<16} {'active':>6}  {'factor RTL':>10} {'model':>6}"
             f"  {'timeslot RTL':>12} {'model':>6}"]
    misses = []
    for figure in figures:
        counts = model[figure.lanes][figure.active]
        lines.append(f"{figure.lanes:>5}  {figure.case:<16}     {figure.active:04x}  "
                     f"{figure.factor:>10} {counts.factor:>6}  {figure.total:>12} {counts.total:>6}")
        found = []
        if counts.factor != figure.factor:
            found.append(f"factorization {counts.factor}, measured {figure.factor}")
        if counts.total != figure.total:
            found.append(f"timeslot {counts.total}, measured {figure.total}")
        if case_active is not None and case_active(figure.case) != figure.active:
            found.append(f"active set {figure.active:04x}, the case file has "
                         f"{case_active(figure.case):04x}")
        misses += [f"{figure.lanes} lanes, {figure.case}: {text}" for text in found]
        figure.missed = bool(found)
    return lines, misses


def report(counts):
    lines = [
        f"LANES {counts.lanes}, active codes {counts.active:04x}",
        f"  factorization with forward substitution  {counts.factor:6d} cycles",
        f"  back substitution and output             {counts.back:6d} cycles",
        f"  timeslot                                 {counts.total:6d} cycles",
        f"  goal figure (timeslot - factor*(1 - LANES/8)) {counts.goal():9.1f}  limit {CYCLE_LIMIT}",
        f"  factor-bank reads {counts.reads} ({counts.early_reads} early), writes {counts.writes}, "
        f"deepest write queue {counts.max_queue}",
        "  cycles without a step:",
    ]
    lines += [f"    {reason:<52s} {number:6d}" for reason, number in sorted(counts.held.items())]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.schedule",
                                     description="Cycle counts of one timeslot under the RTL's schedule.")
    parser.add_argument("lanes", nargs="*", type=int, default=[4, 8, 12])
    parser.add_argument("--active", type=lambda text: int(text, 16), default=0xFFFF,
                        help="active codes, hexadecimal (default ffff)")
    parser.add_argument("--check", metavar="FIGURES", nargs="?", const=str(FIGURES),
                        help="compare with measured figures (default tests/cases/cycle_counts.txt)")
    args = parser.parse_args(argv)
    if args.check:
        from model import vectors
        try:
            figures = read_figures(args.check)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            return 1
        lines, misses = compare(figures, lambda name: vectors.load_case(name).config.active)
        print("\n".join(lines))
        for miss in misses:
            print(f"MISS: {miss}")
        failed = sum(figure.missed for figure in figures)
        print(f"{len(figures)} figures, {len(figures) - failed} equal to the model, {failed} not")
        return 1 if misses else 0
    status = 0
    for lanes in args.lanes:
        try:
            counts = run(lanes, args.active)
        except ScheduleError as error:
            print(f"LANES {lanes}: {error}")
            status = 1
            continue
        print(report(counts))
        if lanes == 8 and counts.total > CYCLE_LIMIT:
            print(f"  LIMIT MISSED: {counts.total} > {CYCLE_LIMIT}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
