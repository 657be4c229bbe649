# LAMBARENE-ECP reference model

import bisect
import math
from dataclasses import dataclass, field

FRAME_ROWS = 130
OWN_ROWS = 128
COLUMNS = 128
BEATS = 32
FRAME_BEATS = FRAME_ROWS * BEATS
OVERLAP_ROWS = (0, FRAME_ROWS - 1)
OVERLAP_OWN_ROWS = {0: 0, OWN_ROWS - 1: FRAME_ROWS - 1}

RESIDUAL_MIN = -4096
RESIDUAL_MAX = 4095
OFFSET_MAX = 16383
VARIANCE_MAX = 1023
COUNT_MAX = 255
CLUSTER_MAX = 65535
RESERVED_HALO = 0x1000

ID_VALUE = 0x4C450001
ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_TAU = 0x008
ADDR_SHIFT = 0x00C
ADDR_FRAMES = 0x010
ADDR_COMMIT = 0x014
ADDR_STATUS = 0x018
ADDR_HOLD = 0x024
ADDR_GAIN = 0x200

STATUS_CORE_READY = 1 << 0
STATUS_CONFIGURED = 1 << 1
STATUS_COMMIT_PENDING = 1 << 2
STATUS_FRAME_ERROR = 1 << 8
STATUS_HALO_ERROR = 1 << 9
STATUS_EVENT_DROPPED = 1 << 10
STATUS_TRAILER_LOST = 1 << 11
STATUS_STICKY = STATUS_FRAME_ERROR | STATUS_HALO_ERROR | STATUS_EVENT_DROPPED | STATUS_TRAILER_LOST
STATUS_DEFINED = STATUS_CORE_READY | STATUS_CONFIGURED | STATUS_COMMIT_PENDING | STATUS_STICKY

OP_WRITE = 1
OP_READ = 2
OP_POLL = 3
OP_RESET_ASSERT = 4
OP_RESET_RELEASE = 5
OP_WAIT = 6

# Timing windows in clk cycles, wide enough for any legal pipeline depth
PCLK_RATIO = 5
PCLK_PHASE = 1.3
COMMIT_NEVER_EDGES = 1
COMMIT_TAKEN_EDGES = 6
CORE_READY_FALL = (1, 30)
CORE_READY_RISE = (250, 330)
COMMIT_CANCEL = (1, 45)
APPLY_SEEN = (0, 30)
PENDING_FALL_PCLK = 4
TRAILER_SEEN = (1, 110)
STRAY_SEEN = (1, 40)
DROP_SEEN = (0, 30)
APB_RESET_READY = (5, 30)
RESET_HALO_SETTLE = 12
HALO_DELAY = 9
POLL_LIMIT_PCLK = 2000

# A frame start this soon after a frame error in frame row 2 or 3 may read top overlap words from before
# the old frame's update of them
TOP_RACE_CYCLES = 48
TOP_RACE_ROWS = (2, 3)


class ModelError(Exception):
    pass


# Arithmetic

def saturate(value, low, high):
    return low if value < low else high if value > high else value


def correct(code, offset, gain):
    difference = 16 * code - offset
    product = difference * gain
    quotient = product >> 11
    fraction = product - (quotient << 11)
    if fraction > 1024:
        rounded = quotient + 1
    elif fraction == 1024:
        rounded = quotient + (quotient & 1)
    else:
        rounded = quotient
    return saturate(rounded, RESIDUAL_MIN, RESIDUAL_MAX)


def is_candidate(residual, tau, variance):
    return residual > 0 and 256 * residual * residual > tau * variance


def update_offset(offset, code, k):
    return saturate(offset + ((16 * code - offset) >> k), 0, OFFSET_MAX)


def update_variance(variance, residual, k):
    return saturate(variance + ((16 * residual * residual - variance) >> k), 0, VARIANCE_MAX)


def halo_encode(residual, flag):
    return ((1 if flag else 0) << 13) | (residual & 0x1FFF)


def halo_decode(value):
    residual = value & 0x1FFF
    if residual & 0x1000:
        residual -= 0x2000
    return residual, (value >> 13) & 1


def halo_is_reserved(value):
    return (value & 0x1FFF) == RESERVED_HALO


def completing_beat(column):
    return 31 if column in (0, COLUMNS - 1) else (column + 1) // 4


DECISION_COLUMNS = list(range(1, COLUMNS)) + [0]


def event_word(row, column, residual, cluster, frame):
    return ((row & 0x7F) << 56) | ((column & 0x7F) << 49) | ((residual & 0x1FFF) << 36) \
        | ((cluster & 0xFFFF) << 20) | (frame & 0xFFFF)


def trailer_word(frame, written, dropped, error, halo_error, learn, dump, resume=0):
    return (1 << 63) | (int(error) << 62) | (int(halo_error) << 61) | (int(learn) << 60) \
        | (int(dump) << 59) | ((resume & 0x7FF) << 48) | ((dropped & 0xFFFF) << 32) | ((written & 0xFFFF) << 16) \
        | (frame & 0xFFFF)


def count_word(counts):
    return counts[0] | (counts[1] << 8) | (counts[2] << 16) | (counts[3] << 24)


# Statistics words in the order of their write-backs: words 1 to 15 of a row, then its word 0
MAP_WORDS = OWN_ROWS * COLUMNS // 8
WRITE_BACK_ORDER = list(range(1, COLUMNS // 8)) + [0]


# Words that a frame writes back: one for each even beat of frame rows 2 to 129 that it used
def words_written(used):
    return min(MAP_WORDS, max(0, (used - 2 * BEATS + 1) // 2))


# Clocks

def pclk_edge_at_or_after(time):
    index = math.ceil((time - PCLK_PHASE) / PCLK_RATIO - 1e-9)
    return PCLK_PHASE + PCLK_RATIO * max(index, 0)


def pclk_edge_at_or_before(time):
    index = math.floor((time - PCLK_PHASE) / PCLK_RATIO + 1e-9)
    return PCLK_PHASE + PCLK_RATIO * max(index, 0)


@dataclass
class Settings:
    tau: int = 0x10
    k: int = 4
    frames: int = 1
    learn: int = 0
    gains: list = field(default_factory=lambda: [0x80] * COLUMNS)
    hold: int = 0

    def copy(self):
        return Settings(self.tau, self.k, self.frames, self.learn, list(self.gains), self.hold)


class Coverage:
    def __init__(self):
        self.counters = {}
        self.values = {}

    def add(self, name, amount=1):
        self.counters[name] = self.counters.get(name, 0) + amount

    def note(self, name, value):
        self.values.setdefault(name, set()).add(value)

    def merge(self, other):
        for name, amount in other.counters.items():
            self.add(name, amount)
        for name, values in other.values.items():
            self.values.setdefault(name, set()).update(values)

    def summary(self):
        parts = [f"{name}={self.counters[name]}" for name in sorted(self.counters)]
        parts += [f"{name}={sorted(self.values[name])}" for name in sorted(self.values)]
        return " ".join(parts)


# Stimulus

class Stimulus:
    def __init__(self, cycles=0):
        self.rst_n = [0] * cycles
        self.valid = [0] * cycles
        self.first = [0] * cycles
        self.last = [0] * cycles
        self.ready = [1] * cycles
        self.data = [0] * cycles
        self.halo_w = [0] * cycles
        self.halo_e = [0] * cycles

    def __len__(self):
        return len(self.rst_n)

    def append(self, rst_n=1, valid=0, first=0, last=0, ready=1, data=0, halo_w=0, halo_e=0):
        self.rst_n.append(rst_n)
        self.valid.append(valid)
        self.first.append(first)
        self.last.append(last)
        self.ready.append(ready)
        self.data.append(data)
        self.halo_w.append(halo_w)
        self.halo_e.append(halo_e)

    def held(self, values, cycle):
        return values[cycle] if cycle < len(values) else values[-1]

    def word(self, cycle):
        return (self.rst_n[cycle] | (self.valid[cycle] << 1) | (self.first[cycle] << 2)
                | (self.last[cycle] << 3) | (self.ready[cycle] << 4) | (self.data[cycle] << 5)
                | (self.halo_w[cycle] << 53) | (self.halo_e[cycle] << 67))

    def reset_intervals(self):
        intervals = []
        start = None
        for cycle, level in enumerate(self.rst_n):
            if level == 0 and start is None:
                start = cycle
            elif level == 1 and start is not None:
                intervals.append((start, cycle))
                start = None
        if start is not None:
            raise ModelError(f"rst_n still low at the end of the stimulus (from cycle {start})")
        return intervals


@dataclass
class Attempt:
    start: int
    beat_cycle: list
    data: list
    used: int = 0
    kind: str = "open"
    error_cycle: int = None
    end_cycle: int = None


@dataclass
class LooseBeat:
    cycle: int
    context: str


def parse_stream(stimulus):
    attempts = []
    loose = []
    current = None
    state = "none"
    for cycle in range(len(stimulus)):
        if stimulus.rst_n[cycle] == 0:
            if current is not None:
                current.kind = "killed"
                current.end_cycle = cycle
                attempts.append(current)
                current = None
            state = "none"
            continue
        valid = stimulus.valid[cycle]
        if valid and stimulus.first[cycle]:
            if current is not None:
                current.kind = "frame_start"
                current.error_cycle = cycle
                current.end_cycle = cycle
                attempts.append(current)
            current = Attempt(cycle, [None] * FRAME_BEATS, [0] * FRAME_BEATS)
        if current is None:
            if valid:
                loose.append(LooseBeat(cycle, state))
            continue
        index = current.used
        if not valid:
            if index % BEATS != 0:
                current.kind = "gap"
                current.error_cycle = cycle
                current.end_cycle = cycle
                attempts.append(current)
                current = None
                state = "after_error"
            continue
        beat = index % BEATS
        if stimulus.last[cycle] != (1 if beat == BEATS - 1 else 0):
            current.kind = "missing_tlast" if beat == BEATS - 1 else "early_tlast"
            current.error_cycle = cycle
            current.end_cycle = cycle
            attempts.append(current)
            current = None
            state = "after_error"
            continue
        current.beat_cycle[index] = cycle
        current.data[index] = stimulus.data[cycle]
        current.used = index + 1
        if current.used == FRAME_BEATS:
            current.kind = "complete"
            current.end_cycle = cycle
            attempts.append(current)
            current = None
            state = "after_frame"
    if current is not None:
        raise ModelError(f"frame starting at cycle {current.start} is still open when the stimulus ends")
    return attempts, loose


# Halo output waveform

class HaloWave:
    def __init__(self):
        self.starts = []
        self.values = []
        self.settles = []
        self.checkable = []

    def add(self, start, value, settle=None, checkable=True):
        if self.starts and start < self.starts[-1]:
            raise ModelError(f"halo output change at cycle {start} is earlier than the one at {self.starts[-1]}")
        if self.starts and start == self.starts[-1]:
            self.values[-1] = value
            self.settles[-1] = max(self.settles[-1], start if settle is None else settle)
            self.checkable[-1] = False
            return
        self.starts.append(start)
        self.values.append(value)
        self.settles.append(start if settle is None else settle)
        self.checkable.append(checkable)

    def value_at(self, cycle):
        index = bisect.bisect_right(self.starts, cycle) - 1
        if index < 0 or cycle < self.settles[index]:
            raise ModelError(f"halo output at cycle {cycle} is not settled")
        return self.values[index]

    def checks(self, limit):
        cycles = []
        for index, start in enumerate(self.starts):
            end = self.starts[index + 1] if index + 1 < len(self.starts) else limit
            end = min(end, limit)
            settle = self.settles[index]
            first = max(start, settle) if self.checkable[index] else None
            if first is not None and first < end:
                cycles.append((first, self.values[index]))
            if end - 1 >= settle and end - 1 > start and end - 1 != first:
                cycles.append((end - 1, self.values[index]))
        return cycles


# Sticky and live status bits with uncertain transition times

class BitTimeline:
    def __init__(self, initial=0):
        self.initial = initial
        self.changes = []
        self.settled = []

    def add(self, low, high, value, certain=True):
        self.changes.append((low, high, value, certain))

    # A poll that saw the bit at value has outlived the changes that it waited for
    def settle(self, after, value, first_possible, matched):
        done = {index for index, (start, end, change_value, _) in enumerate(self.changes)
                if end <= first_possible or (change_value == value and start <= matched)}
        self.settled.append((after, value, done))

    def value_over(self, low, high):
        initial = self.initial
        changes = self.changes
        for after, value, done in reversed(self.settled):
            if after <= low:
                initial = value
                changes = [change for index, change in enumerate(self.changes) if index not in done]
                break
        possible = {initial}
        ordered = sorted(changes, key=lambda change: change[0])
        for index, (start, end, value, certain) in enumerate(ordered):
            if start > high:
                break
            # A change that ends on the pclk edge where the read begins is already seen by it
            overlaps_read = end > low
            overlaps_other = any(
                other_start <= end and other_end >= start and other_value != value and other_start <= high
                for position, (other_start, other_end, other_value, _) in enumerate(ordered) if position != index)
            if certain and not overlaps_read and not overlaps_other:
                possible = {value}
            else:
                possible.add(value)
        if len(possible) > 1:
            return None
        return possible.pop()


# FIFO analysis over the range of legal pipeline timings

FIFO_DEPTHS = (16, 33)
DECISION_LATENCIES = (4, 12, 24)
COLUMN0_EXTRA = (0, 8)
TRAILER_LATENCIES = ("early", 64)


@dataclass
class FifoWord:
    frame: int
    kind: str
    cycle: int
    column0: bool = False
    killed_at: int = None
    order: int = 0


def fifo_outcomes(words, ready, resets):
    frames = {}
    for word in words:
        frames.setdefault(word.frame, []).append(word)
    results = []
    for depth in FIFO_DEPTHS:
        for latency in DECISION_LATENCIES:
            for extra in COLUMN0_EXTRA:
                for trailer_latency in TRAILER_LATENCIES:
                    results.append(simulate_fifo(frames, ready, resets, depth, latency, extra, trailer_latency))
    return results


def simulate_fifo(frames, ready, resets, depth, latency, extra, trailer_latency):
    arrivals = []
    for frame, words in frames.items():
        last_event = None
        for word in words:
            if word.kind == "event":
                arrival = word.cycle + latency + (extra if word.column0 else 0)
                last_event = arrival if last_event is None else max(last_event, arrival)
                arrivals.append((arrival, word.order, word))
            else:
                delay = latency + extra + 1 if trailer_latency == "early" else trailer_latency
                arrival = word.cycle + delay
                if last_event is not None:
                    arrival = max(arrival, last_event + 1)
                arrivals.append((arrival, word.order, word))
    arrivals.sort(key=lambda item: (item[0], item[1]))
    reset_starts = sorted(start for start, _ in resets)
    dropped = {}
    lost = set()
    drop_cycles = {}
    lost_cycles = {}
    leaked = []
    flushed = []
    queue = []
    cycle = arrivals[0][0] if arrivals else 0
    position = 0
    reset_index = 0
    while position < len(arrivals) or queue:
        while reset_index < len(reset_starts) and reset_starts[reset_index] + 2 <= cycle:
            flushed.extend(word for word in queue if word.killed_at is None)
            queue = []
            reset_index += 1
        occupancy = len(queue)
        free = depth - occupancy
        while position < len(arrivals) and arrivals[position][0] == cycle:
            word = arrivals[position][2]
            position += 1
            if word.killed_at is not None and cycle >= word.killed_at:
                continue
            needed = 2 if word.kind == "event" else 1
            if free >= needed:
                queue.append(word)
                free -= 1
            elif word.kind == "event":
                dropped[word.frame] = dropped.get(word.frame, 0) + 1
                drop_cycles.setdefault(word.frame, []).append(cycle)
            else:
                lost.add(word.frame)
                lost_cycles[word.frame] = cycle
        if occupancy > 0 and (ready[cycle] if cycle < len(ready) else ready[-1]):
            word = queue.pop(0)
            if word.killed_at is not None:
                leaked.append(word)
        cycle += 1
        if cycle >= len(ready) and not ready[-1] and position == len(arrivals):
            break
        if not queue and position < len(arrivals):
            cycle = max(cycle, arrivals[position][0])
    return {"dropped": dropped, "lost": lost, "drop_cycles": drop_cycles,
            "lost_cycles": lost_cycles, "leaked": leaked, "flushed": flushed}


# One copy of the block

@dataclass
class FrameResult:
    number: int
    settings: Settings
    dump: bool
    events: list
    counts: list
    error: bool
    halo_error: bool
    resumed: bool = False
    resume: int = None


class Copy:
    def __init__(self, name):
        self.name = name
        self.coverage = Coverage()
        self.clear_state()
        self.words = []
        self.counts = []
        self.frames = []
        self.fifo_words = []
        self.halo_w = HaloWave()
        self.halo_e = HaloWave()
        self.status = {bit: BitTimeline() for bit in (STATUS_FRAME_ERROR, STATUS_HALO_ERROR,
                                                     STATUS_EVENT_DROPPED, STATUS_TRAILER_LOST)}
        self.core_ready = BitTimeline()
        self.configured_seen = BitTimeline()
        self.pending = BitTimeline()

    def clear_state(self):
        self.offsets = [[0] * COLUMNS for _ in range(OWN_ROWS)]
        self.variances = [[0] * COLUMNS for _ in range(OWN_ROWS)]
        self.counters = [[0] * COLUMNS for _ in range(OWN_ROWS)]
        self.overlap_offsets = {row: [0] * COLUMNS for row in OVERLAP_ROWS}
        self.overlap_variances = {row: [0] * COLUMNS for row in OVERLAP_ROWS}
        self.working = Settings()
        self.configured = False
        self.frame_number = 0
        self.batch = 0
        self.resume = None
        self.top_race = None

    # Correction of every beat that the frame used. With top_before, frame row 0 reads the top overlap
    # words as they stood before the last frame's update.
    def correct(self, attempt, settings, top_before=None):
        residuals = [[None] * COLUMNS for _ in range(FRAME_ROWS)]
        flags = [[0] * COLUMNS for _ in range(FRAME_ROWS)]
        codes = [[None] * COLUMNS for _ in range(FRAME_ROWS)]
        gains = settings.gains
        tau = settings.tau
        for index in range(attempt.used):
            row, beat = divmod(index, BEATS)
            if row == 0 and top_before is not None:
                offsets, variances = top_before
            elif row in OVERLAP_ROWS:
                offsets = self.overlap_offsets[row]
                variances = self.overlap_variances[row]
            else:
                offsets = self.offsets[row - 1]
                variances = self.variances[row - 1]
            word = attempt.data[index]
            for lane in range(4):
                column = 4 * beat + lane
                code = (word >> (12 * lane)) & 0xFFF
                product = (16 * code - offsets[column]) * gains[column]
                residual = correct(code, offsets[column], gains[column])
                if product - ((product >> 11) << 11) == 1024:
                    self.coverage.add("ties_to_even")
                if residual == RESIDUAL_MAX and (product + 1024) >> 11 > RESIDUAL_MAX:
                    self.coverage.add("residual_saturated")
                codes[row][column] = code
                residuals[row][column] = residual
                flags[row][column] = 1 if is_candidate(residual, tau, variances[column]) else 0
        return codes, residuals, flags

    def halo_outputs(self, attempt, residuals, flags, learn=0):
        for row in range(FRAME_ROWS):
            first = row * BEATS
            last = first + BEATS - 1
            if first < attempt.used and (attempt.kind != "killed" or attempt.beat_cycle[first] + HALO_DELAY < attempt.end_cycle):
                self.halo_w.add(attempt.beat_cycle[first] + HALO_DELAY,
                                RESERVED_HALO if learn else halo_encode(residuals[row][0], flags[row][0]))
            if last < attempt.used and (attempt.kind != "killed" or attempt.beat_cycle[last] + HALO_DELAY < attempt.end_cycle):
                self.halo_e.add(attempt.beat_cycle[last] + HALO_DELAY,
                                RESERVED_HALO if learn else halo_encode(residuals[row][COLUMNS - 1], flags[row][COLUMNS - 1]))
        if attempt.error_cycle is not None:
            self.halo_w.add(attempt.error_cycle + HALO_DELAY, RESERVED_HALO)
            self.halo_e.add(attempt.error_cycle + HALO_DELAY, RESERVED_HALO)

    # Windows, events, statistics and counts
    def resolve(self, attempt, settings, codes, residuals, flags, halo_west, halo_east):
        resumed = self.resume is not None
        dump = resumed or self.batch >= settings.frames
        first_word = self.resume if resumed else 0
        written = words_written(attempt.used)
        number = self.frame_number
        coverage = self.coverage
        if settings.learn:
            coverage.add("learn_frames")
        if settings.hold:
            coverage.add("held_frames")
        if dump:
            coverage.add("dump_frames")
        coverage.note("k", settings.k)
        coverage.note("tau", settings.tau)
        if resumed:
            coverage.add("resumed_maps")

        # A dump pass sends and clears each word of the map at its write-back,
        # with the counts that it read, from the resume position on
        count_beats = []
        dumped = set()
        reached = first_word
        if dump:
            reached = max(first_word, written)
            for own_row in range(OWN_ROWS):
                for word in WRITE_BACK_ORDER:
                    index = own_row * (COLUMNS // 8) + word
                    if first_word <= index < written:
                        dumped.add(index)
                        counters = self.counters[own_row]
                        count_beats.append((count_word(counters[8 * word:8 * word + 4]), 0))
                        count_beats.append((count_word(counters[8 * word + 4:8 * word + 8]), 0))
                        counters[8 * word:8 * word + 8] = [0] * 8
            if reached == MAP_WORDS:
                count_beats[-1] = (count_beats[-1][0], 1)
            elif attempt.kind != "killed":
                coverage.add("interrupted_maps")

        west = []
        east = []
        for row in range(FRAME_ROWS):
            values = []
            for side in (halo_west, halo_east):
                value = side[row]
                if value is None:
                    values.append((0, 0, False))
                elif halo_is_reserved(value):
                    values.append((0, 0, True))
                else:
                    residual, flag = halo_decode(value)
                    values.append((residual, flag, False))
            west.append(values[0])
            east.append(values[1])

        events = []
        halo_error = False
        k = settings.k
        learn = settings.learn
        for own_row in range(OWN_ROWS):
            window_rows = (own_row, own_row + 1, own_row + 2)
            if (own_row + 2) * BEATS >= attempt.used:
                break
            row_events = []
            triple = {}
            for column in DECISION_COLUMNS:
                if (own_row + 2) * BEATS + completing_beat(column) >= attempt.used:
                    continue
                centre_row = own_row + 1
                centre_residual = residuals[centre_row][column]
                centre_flag = flags[centre_row][column]
                cells = []
                window_halo_error = False
                reserved_rows = set()
                for frame_row in window_rows:
                    for neighbour in (column - 1, column, column + 1):
                        if neighbour < 0:
                            residual, flag, reserved = west[frame_row]
                            window_halo_error |= reserved
                            if reserved:
                                reserved_rows.add(frame_row)
                        elif neighbour >= COLUMNS:
                            residual, flag, reserved = east[frame_row]
                            window_halo_error |= reserved
                            if reserved:
                                reserved_rows.add(frame_row)
                        else:
                            residual = residuals[frame_row][neighbour]
                            flag = flags[frame_row][neighbour]
                        cells.append((frame_row, neighbour, residual, flag))
                quiet = not any(cell[3] for cell in cells)
                cluster = sum(cell[2] for cell in cells if cell[3])
                event = False
                if centre_flag and not learn:
                    event = True
                    tied = False
                    halo_tie = False
                    for frame_row, neighbour, residual, flag in cells:
                        if frame_row == centre_row and neighbour == column:
                            continue
                        if residual > centre_residual:
                            event = False
                        elif residual == centre_residual:
                            tied = True
                            halo_tie |= neighbour < 0 or neighbour >= COLUMNS
                            if (frame_row, neighbour) < (centre_row, column):
                                event = False
                    if tied:
                        coverage.add("tie_windows")
                        coverage.add("tie_won" if event else "tie_lost")
                        if halo_tie:
                            coverage.add("halo_tie_won" if event else "halo_tie_lost")
                # A learn frame takes a reserved halo value as a quiet zero and still updates
                if window_halo_error and learn:
                    window_halo_error = False
                    coverage.add("halo_reserved_learn_windows")
                if window_halo_error:
                    halo_error = True
                    coverage.add("halo_error_windows")
                if learn:
                    quiet = True
                if own_row in OVERLAP_OWN_ROWS:
                    self.update_overlap(own_row, column, cells, reserved_rows, codes, residuals, settings)
                offset = self.offsets[own_row][column]
                variance = self.variances[own_row][column]
                count = self.counters[own_row][column]
                if event:
                    cluster = min(cluster, CLUSTER_MAX)
                    row_events.append((own_row, column, centre_residual, cluster))
                    beat = completing_beat(column)
                    triple[beat] = triple.get(beat, 0) + (1 if column != 0 else 0)
                    if column in (0, COLUMNS - 1):
                        coverage.add("events_edge_column")
                    if own_row in (0, OWN_ROWS - 1):
                        coverage.add("events_edge_row")
                    if window_halo_error:
                        coverage.add("halo_error_events")
                    if own_row * (COLUMNS // 8) + column // 8 in dumped:
                        self.counters[own_row][column] = 1
                    else:
                        if count == COUNT_MAX - 1:
                            coverage.add("count_reached_255")
                        if count == COUNT_MAX:
                            coverage.add("count_held_255")
                        self.counters[own_row][column] = min(count + 1, COUNT_MAX)
                else:
                    if quiet and settings.hold:
                        coverage.add("quiet_kept_hold")
                    elif quiet and not window_halo_error:
                        code = codes[centre_row][column]
                        new_offset = update_offset(offset, code, k)
                        new_variance = update_variance(variance, centre_residual, k)
                        if offset + ((16 * code - offset) >> k) > OFFSET_MAX:
                            coverage.add("offset_saturated")
                        if variance + ((16 * centre_residual * centre_residual - variance) >> k) > VARIANCE_MAX:
                            coverage.add("variance_saturated")
                        if (16 * code - offset) < 0 and (16 * code - offset) % (1 << k):
                            coverage.add("offset_floor_shift")
                        if new_offset != offset:
                            coverage.note("k_changed_offset", k)
                        self.offsets[own_row][column] = new_offset
                        self.variances[own_row][column] = new_variance
                        coverage.add("quiet_updates")
                        if own_row == OWN_ROWS - 1 and column == 0:
                            coverage.add("quiet_row127_column0")
                    elif quiet:
                        coverage.add("quiet_kept_halo_error")
            if triple.get(BEATS - 1, 0) >= 2 and any(event[1] == 0 for event in row_events):
                coverage.add("three_event_cycles")
            for own, column, residual, cluster in row_events:
                events.append((own, column, residual, cluster))
                if column == 0:
                    cycle = attempt.beat_cycle[(own + 2) * BEATS + BEATS - 1]
                else:
                    cycle = attempt.beat_cycle[(own + 2) * BEATS + completing_beat(column)]
                self.fifo_words.append(FifoWord(number, "event", cycle, column == 0,
                                                attempt.end_cycle if attempt.kind == "killed" else None,
                                                len(self.fifo_words)))
        error = attempt.kind not in ("complete",)
        resume = reached if dump and reached < MAP_WORDS else None
        return FrameResult(number, settings, dump, events, count_beats, error, halo_error, resumed, resume)

    # The overlap pixel beside own row 0 or 127 is decided with that row's window, from the two frame rows
    # that the sector reads
    def update_overlap(self, own_row, column, cells, reserved_rows, codes, residuals, settings):
        frame_row = OVERLAP_OWN_ROWS[own_row]
        partial_rows = (frame_row, 1) if frame_row == 0 else (OWN_ROWS, frame_row)
        quiet = settings.learn or not any(cell[3] for cell in cells if cell[0] in partial_rows)
        halo_error = not settings.learn and any(row in reserved_rows for row in partial_rows)
        if settings.hold:
            self.coverage.add("overlap_kept_hold")
            return
        if not quiet:
            self.coverage.add("overlap_kept_candidate")
            return
        if halo_error:
            self.coverage.add("overlap_kept_halo_error")
            return
        offsets = self.overlap_offsets[frame_row]
        variances = self.overlap_variances[frame_row]
        code = codes[frame_row][column]
        if offsets[column] + ((16 * code - offsets[column]) >> settings.k) > OFFSET_MAX:
            self.coverage.add("overlap_offset_saturated")
        offsets[column] = update_offset(offsets[column], code, settings.k)
        variances[column] = update_variance(variances[column], residuals[frame_row][column], settings.k)
        self.coverage.add("overlap_updates")

    def finish_frame(self, attempt, result):
        settings = result.settings
        if attempt.kind == "killed":
            if result.counts:
                raise ModelError(f"{self.name}: frame {result.number} is a dump pass cut by rst_n, its count beats are unpredictable")
            return
        for own, column, residual, cluster in result.events:
            self.words.append((event_word(own, column, residual, cluster, result.number), 0, result.number))
        self.words.append((trailer_word(result.number, len(result.events), 0, result.error, result.halo_error,
                                        settings.learn, result.dump, result.resume or 0), 1, result.number))
        self.counts.extend(result.counts)
        self.fifo_words.append(FifoWord(result.number, "trailer", attempt.end_cycle, False, None, len(self.fifo_words)))
        self.frames.append((attempt, result))
        if result.error:
            self.coverage.add("frame_error_" + attempt.kind)
            self.status[STATUS_FRAME_ERROR].add(attempt.end_cycle + TRAILER_SEEN[0], attempt.end_cycle + TRAILER_SEEN[1], 1)
        if result.halo_error:
            self.coverage.add("halo_error_frames")
            self.status[STATUS_HALO_ERROR].add(attempt.end_cycle + TRAILER_SEEN[0], attempt.end_cycle + TRAILER_SEEN[1], 1)
        # A frame that resumes a map adds to the batch that the interrupted pass began
        self.resume = result.resume
        self.batch = 1 if result.dump and not result.resumed else min(self.batch + 1, 255)
        self.frame_number = (self.frame_number + 1) & 0xFFFF


# APB side of one copy

class ApbSide:
    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = Settings()
        self.commit = None
        self.racing = None


@dataclass
class Commit:
    low: float
    high: float
    settings: Settings
    state: str = "pending"
    deadline: int = None


@dataclass
class ApbCommand:
    at: int
    op: int
    addr: int = 0
    strb: int = 0xF
    wdata: int = 0
    exp_data: int = 0
    exp_mask: int = 0
    exp_err: int = 0
    start: tuple = None
    end: tuple = None
    note: str = ""
    expect_err: int = None
    expect_data: int = None
    mask: int = None
    copies: int = 0

    # Bits [2:1] name the copy that takes a transfer in a two-copy run: 0 both, 1 west, 2 east
    def word(self):
        return ((self.at & 0xFFFFFFFF) << 120) | ((self.op & 0xF) << 116) | ((self.addr & 0xFFF) << 104) \
            | ((self.strb & 0xF) << 100) | ((self.wdata & 0xFFFFFFFF) << 68) \
            | ((self.exp_data & 0xFFFFFFFF) << 36) | ((self.exp_mask & 0xFFFFFFFF) << 4) \
            | ((self.copies & 0x3) << 1) | (self.exp_err & 0x1)


SHADOW_ADDRESSES = (ADDR_CONTROL, ADDR_TAU, ADDR_SHIFT, ADDR_FRAMES, ADDR_HOLD)
REVISIONS = ("A", "B", "C")
HOLD_REVISIONS = ("B", "C")


# Revision A has no HOLD register and answers its address with pslverr
def register_kind(addr, revision="C"):
    addr &= 0xFFC
    if addr in (ADDR_ID, ADDR_CONTROL, ADDR_TAU, ADDR_SHIFT, ADDR_FRAMES, ADDR_COMMIT, ADDR_STATUS):
        return addr
    if addr == ADDR_HOLD and revision in HOLD_REVISIONS:
        return addr
    if ADDR_GAIN <= addr < ADDR_GAIN + 4 * COLUMNS:
        return ADDR_GAIN
    return None


# The whole bench: one or two copies, one APB command list

class System:
    # A commit that presetn meets is applied whole in the "taken" outcome, and cancelled in the "kept" one.
    # A list gives the outcome of each such commit in turn.
    def __init__(self, stimuli, commands, names=None, racing_outcome="taken", revision="C"):
        if revision not in REVISIONS:
            raise ModelError(f"unknown revision {revision}")
        self.revision = revision
        self.racing_outcome = racing_outcome
        self.racing_count = 0
        self.top_racing_count = 0
        self.stimuli = stimuli
        self.commands = commands
        self.names = names or [f"copy{index}" for index in range(len(stimuli))]
        self.copies = [Copy(name) for name in self.names]
        self.apb = [ApbSide() for _ in stimuli]
        self.attempts = []
        self.loose = []
        self.resets = []
        for stimulus in stimuli:
            attempts, loose = parse_stream(stimulus)
            self.attempts.append(attempts)
            self.loose.append(loose)
            self.resets.append(stimulus.reset_intervals())
        self.events = []
        self.next_event = 0
        self.build_core_events()
        release = PCLK_PHASE + 4 * PCLK_RATIO
        self.apb_reset_intervals = [(0.0, release + APB_RESET_READY[0], release + APB_RESET_READY[1])]
        self.presetn_assert = None
        self.apb_blind = []
        self.fifo_cache = {}

    def build_core_events(self):
        events = []
        for index in range(len(self.stimuli)):
            for start, end in self.resets[index]:
                events.append((start, 0, index, ("reset", start, end)))
            for attempt in self.attempts[index]:
                events.append((attempt.start + 1, 1, index, ("attempt", attempt)))
            for beat in self.loose[index]:
                events.append((beat.cycle + 1, 2, index, ("loose", beat)))
        events.sort(key=lambda item: (item[0], item[1], item[2]))
        self.events = events
        for index, copy in enumerate(self.copies):
            for start, end in self.resets[index]:
                copy.core_ready.add(start + CORE_READY_FALL[0], start + CORE_READY_FALL[1], 0)
                copy.core_ready.add(end + CORE_READY_RISE[0], end + CORE_READY_RISE[1], 1)

    def in_reset_or_clearing(self, index, edge):
        for start, end in self.resets[index]:
            if start < edge <= end + CORE_READY_RISE[1]:
                return True
        return False

    # Core side, in time order
    def advance(self, time):
        while self.next_event < len(self.events) and self.events[self.next_event][0] <= time:
            edge = self.events[self.next_event][0]
            group = []
            while self.next_event < len(self.events) and self.events[self.next_event][0] == edge:
                group.append(self.events[self.next_event])
                self.next_event += 1
            attempts = []
            for _, _, index, item in group:
                if item[0] == "reset":
                    self.core_reset(index, item[1], item[2])
                elif item[0] == "loose":
                    self.loose_beat(index, item[1])
                else:
                    attempts.append((index, item[1]))
            if attempts:
                self.frame_group(edge, attempts)

    def core_reset(self, index, start, end):
        copy = self.copies[index]
        copy.clear_state()
        copy.configured_seen.add(start + CORE_READY_FALL[0], start + CORE_READY_FALL[1], 0)
        copy.halo_w.add(start, RESERVED_HALO, settle=start + RESET_HALO_SETTLE)
        copy.halo_e.add(start, RESERVED_HALO, settle=start + RESET_HALO_SETTLE)
        commit = self.apb[index].commit
        if commit is not None and commit.state == "pending" and commit.high < start:
            commit.state = "cancelled"
            copy.pending.add(start + COMMIT_CANCEL[0], start + COMMIT_CANCEL[1], 0)
        elif commit is not None and commit.state == "pending":
            raise ModelError(f"COMMIT write completing at {commit.low}..{commit.high} overlaps rst_n at {start}")

    # Ignore every beat until the first commit has been applied
    def loose_beat(self, index, beat):
        copy = self.copies[index]
        if not copy.configured:
            copy.coverage.add("ignored_loose_beats")
            return
        certain = beat.context == "after_frame"
        copy.status[STATUS_FRAME_ERROR].add(beat.cycle + STRAY_SEEN[0], beat.cycle + STRAY_SEEN[1], 1, certain)
        if certain:
            copy.coverage.add("stray_beats")

    def frame_group(self, edge, attempts):
        prepared = []
        for index, attempt in attempts:
            copy = self.copies[index]
            side = self.apb[index]
            commit = side.commit
            clearing = self.in_reset_or_clearing(index, edge)
            racing = side.racing
            if racing is not None and not clearing:
                side.racing = None
                outcome = self.racing_outcome
                if not isinstance(outcome, str):
                    outcome = outcome[self.racing_count % len(outcome)]
                self.racing_count += 1
                if edge <= racing.deadline and outcome == "taken":
                    racing.state = "applied"
                    copy.working = racing.settings.copy()
                    if not copy.configured:
                        copy.configured = True
                        copy.configured_seen.add(edge + APPLY_SEEN[0], edge + APPLY_SEEN[1], 1)
                    copy.coverage.add("commits_taken_over_presetn")
                else:
                    racing.state = "cancelled"
                    copy.coverage.add("commits_cancelled_by_presetn")
            if clearing and commit is not None and commit.state == "pending" \
                    and edge > math.floor(commit.low) + COMMIT_NEVER_EDGES:
                raise ModelError(f"{copy.name}: frame start at edge {edge} meets a commit near the clearing sweep")
            if commit is not None and commit.state == "pending" and not clearing:
                if edge >= math.floor(commit.high) + COMMIT_TAKEN_EDGES:
                    commit.state = "applied"
                    copy.working = commit.settings.copy()
                    copy.configured = True
                    copy.configured_seen.add(edge + APPLY_SEEN[0], edge + APPLY_SEEN[1], 1)
                    copy.pending.add(edge + APPLY_SEEN[0],
                                     pclk_edge_at_or_before(edge + PENDING_FALL_PCLK * PCLK_RATIO), 0)
                    copy.coverage.add("commits_applied")
                elif edge > math.floor(commit.low) + COMMIT_NEVER_EDGES:
                    raise ModelError(f"{copy.name}: frame start captured at edge {edge} is inside the uncertain "
                                     f"window of the COMMIT write completing at {commit.low}..{commit.high}")
            if not copy.configured or clearing:
                copy.coverage.add("ignored_frames")
                continue
            settings = copy.working.copy()
            codes, residuals, flags = copy.correct(attempt, settings, self.top_race_words(copy, attempt))
            copy.halo_outputs(attempt, residuals, flags, settings.learn)
            prepared.append((index, attempt, settings, codes, residuals, flags))
        for index, attempt, settings, codes, residuals, flags in prepared:
            copy = self.copies[index]
            west, east = self.halo_inputs(index, attempt)
            top_before = (list(copy.overlap_offsets[0]), list(copy.overlap_variances[0]))
            result = copy.resolve(attempt, settings, codes, residuals, flags, west, east)
            copy.finish_frame(attempt, result)
            error_row = attempt.used // BEATS
            if attempt.kind not in ("complete", "killed") and error_row in TOP_RACE_ROWS:
                copy.top_race = (attempt.error_cycle, top_before)
            else:
                copy.top_race = None

    # The top overlap words that a frame start soon after a frame error reads: as written by the old
    # frame ("taken"), or as they stood before its update ("kept"). Each such frame start takes the next
    # outcome of a list in turn, counted apart from the commits that presetn meets.
    def top_race_words(self, copy, attempt):
        race = copy.top_race
        copy.top_race = None
        if race is None or attempt.start - race[0] > TOP_RACE_CYCLES:
            return None
        copy.coverage.add("top_overlap_races")
        outcome = self.racing_outcome
        if not isinstance(outcome, str):
            outcome = outcome[self.top_racing_count % len(outcome)]
        self.top_racing_count += 1
        return race[1] if outcome == "kept" else None

    def halo_inputs(self, index, attempt):
        west = [None] * FRAME_ROWS
        east = [None] * FRAME_ROWS
        stimulus = self.stimuli[index]
        paired = len(self.copies) > 1
        for row in range(FRAME_ROWS):
            first = row * BEATS
            last = first + BEATS - 1
            if last < attempt.used:
                cycle = attempt.beat_cycle[last] + HALO_DELAY
                if paired:
                    west[row] = self.neighbour_halo(index - 1, self.copies[index - 1].halo_e, cycle) if index > 0 else 0
                else:
                    west[row] = stimulus.held(stimulus.halo_w, cycle)
            if first < attempt.used:
                cycle = attempt.beat_cycle[first] + HALO_DELAY
                if paired:
                    east[row] = self.neighbour_halo(index + 1, self.copies[index + 1].halo_w, cycle) \
                        if index + 1 < len(self.copies) else 0
                else:
                    east[row] = stimulus.held(stimulus.halo_e, cycle)
        return west, east

    # A neighbour's reset in the middle of a frame is not yet in its halo waveform
    def neighbour_halo(self, neighbour, wave, cycle):
        value = wave.value_at(cycle)
        changed = wave.starts[bisect.bisect_right(wave.starts, cycle) - 1]
        for start, _ in self.resets[neighbour]:
            if changed < start <= cycle:
                if cycle < start + RESET_HALO_SETTLE:
                    raise ModelError(f"halo input captured at cycle {cycle} meets the neighbour's reset at {start}")
                value = RESERVED_HALO
        return value

    # APB side
    def fifo_status(self, index):
        copy = self.copies[index]
        key = len(copy.fifo_words)
        cached = self.fifo_cache.get(index)
        if cached and cached[0] == key:
            return cached[1]
        outcomes = fifo_outcomes(copy.fifo_words, self.stimuli[index].ready, self.resets[index])
        self.fifo_cache[index] = (key, outcomes)
        return outcomes

    def sticky_timeline(self, index, bit):
        copy = self.copies[index]
        timeline = copy.status[bit]
        if bit not in (STATUS_EVENT_DROPPED, STATUS_TRAILER_LOST):
            return timeline
        outcomes = self.fifo_status(index)
        merged = BitTimeline()
        merged.changes = list(timeline.changes)
        frames = set()
        for outcome in outcomes:
            frames.update(outcome["drop_cycles"] if bit == STATUS_EVENT_DROPPED else outcome["lost_cycles"])
        for frame in sorted(frames):
            if bit == STATUS_EVENT_DROPPED:
                firsts = [min(outcome["drop_cycles"][frame]) for outcome in outcomes if frame in outcome["drop_cycles"]]
            else:
                firsts = [outcome["lost_cycles"][frame] for outcome in outcomes if frame in outcome["lost_cycles"]]
            merged.add(min(firsts) + DROP_SEEN[0], max(firsts) + DROP_SEEN[1], 1, len(firsts) == len(outcomes))
        return merged

    def status_value(self, index, low, high):
        copy = self.copies[index]
        value = 0
        unknown = 0
        timelines = [(STATUS_CORE_READY, copy.core_ready), (STATUS_CONFIGURED, copy.configured_seen),
                     (STATUS_COMMIT_PENDING, copy.pending)]
        timelines += [(bit, self.sticky_timeline(index, bit)) for bit in
                      (STATUS_FRAME_ERROR, STATUS_HALO_ERROR, STATUS_EVENT_DROPPED, STATUS_TRAILER_LOST)]
        for bit, timeline in timelines:
            level = timeline.value_over(low, high)
            if bit in (STATUS_CORE_READY, STATUS_CONFIGURED) and level != 0:
                for blind_start, blind_set, blind_clear, blind_end in self.apb_blind:
                    if blind_set <= low and high < blind_clear:
                        level = 0
                    elif low <= blind_end and high >= blind_start:
                        level = None
            if level is None:
                unknown |= bit
            elif level:
                value |= bit
        return value, unknown

    def read_value(self, index, addr, low, high):
        side = self.apb[index]
        kind = register_kind(addr, self.revision)
        if kind is None:
            return 0, 0, 1
        if kind == ADDR_ID:
            return ID_VALUE, 0, 0
        if kind == ADDR_CONTROL:
            return side.shadow.learn, 0, 0
        if kind == ADDR_TAU:
            return side.shadow.tau, 0, 0
        if kind == ADDR_SHIFT:
            return side.shadow.k, 0, 0
        if kind == ADDR_FRAMES:
            return side.shadow.frames, 0, 0
        if kind == ADDR_HOLD:
            return side.shadow.hold, 0, 0
        if kind == ADDR_GAIN:
            return side.shadow.gains[((addr & 0xFFC) - ADDR_GAIN) // 4], 0, 0
        value, unknown = self.status_value(index, low, high)
        if kind == ADDR_COMMIT:
            return (value >> 2) & 1, (unknown >> 2) & 1, 0
        return value, unknown, 0

    def completion(self, start, late=False):
        edge = start + 2 * PCLK_RATIO
        for low, early_end, late_end in self.apb_reset_intervals:
            end = late_end if late else early_end
            if low < edge < end:
                edge = pclk_edge_at_or_after(end)
        return edge

    def run(self):
        end = (0.0, self.apb_reset_intervals[0][2])
        for number, command in enumerate(self.commands):
            start_low = pclk_edge_at_or_after(max(command.at, end[0]))
            start_high = pclk_edge_at_or_after(max(command.at, end[1] + 0.01))
            command.start = (start_low, start_high)
            try:
                end = self.execute(command, start_low, start_high)
            except ModelError as error:
                raise ModelError(f"APB command {number} at cycle {command.at} ({command.note}): {error}") from None
            command.end = end
        self.advance(float("inf"))
        self.check_fifo()
        return self

    def execute(self, command, start_low, start_high):
        op = command.op
        if op in (OP_RESET_ASSERT, OP_RESET_RELEASE, OP_WAIT):
            self.advance(start_high)
            if op == OP_RESET_ASSERT:
                for index, side in enumerate(self.apb):
                    racing = None
                    if side.commit is not None and side.commit.state == "pending":
                        if side.commit.high + COMMIT_TAKEN_EDGES > start_low:
                            raise ModelError("presetn asserted before the pending commit is settled")
                        # The request clears at the second pclk edge with presetn low, the shadow set two edges later
                        racing = side.commit
                        racing.state = "racing"
                        racing.deadline = math.floor(start_high + 2 * PCLK_RATIO) + COMMIT_TAKEN_EDGES
                        self.copies[index].pending.add(start_low + PCLK_RATIO, start_high + 2 * PCLK_RATIO, 0)
                    side.reset()
                    side.racing = racing
                self.apb_reset_intervals.append((start_low, float("inf"), float("inf")))
                self.presetn_assert = (start_low, start_high)
            elif op == OP_RESET_RELEASE:
                if self.presetn_assert is None:
                    raise ModelError("presetn released without an assert")
                low, _, _ = self.apb_reset_intervals.pop()
                ready_late = start_high + APB_RESET_READY[1]
                self.apb_reset_intervals.append((low, start_low + APB_RESET_READY[0], ready_late))
                for index, copy in enumerate(self.copies):
                    for bit in copy.status:
                        copy.status[bit].add(self.presetn_assert[0], ready_late, 0)
                self.apb_blind.append((self.presetn_assert[0], self.presetn_assert[1],
                                       start_low + APB_RESET_READY[0], ready_late + 2 * PCLK_RATIO))
                self.presetn_assert = None
            return (start_low, start_high)

        complete_low = self.completion(start_low)
        complete_high = self.completion(start_high, late=True)
        if op == OP_POLL:
            return self.poll(command, start_low, start_high)

        is_commit = op == OP_WRITE and register_kind(command.addr, self.revision) == ADDR_COMMIT and (command.strb & 1) \
            and (command.wdata & 1)
        waiting = any(side.commit is not None and side.commit.state == "pending" for side in self.apb)
        self.advance(math.floor(complete_low) if is_commit and not waiting else complete_high)
        results = [self.transfer(index, command, start_low, complete_low, complete_high)
                   for index in self.selected(command)]
        first = results[0]
        for other in results[1:]:
            if other[2] != first[2]:
                raise ModelError("the copies disagree on pslverr")
        value, unknown, error = first
        if op == OP_READ:
            mask = STATUS_DEFINED if register_kind(command.addr, self.revision) == ADDR_STATUS else 0xFFFFFFFF
            if register_kind(command.addr, self.revision) == ADDR_COMMIT:
                mask = 1
            if command.mask is not None:
                mask &= command.mask
            if error:
                mask = 0
            if unknown & mask:
                raise ModelError(f"read of 0x{command.addr:03x} has uncertain bits 0x{unknown & mask:x}")
            command.exp_data = value & mask
            command.exp_mask = mask
            if command.expect_data is not None and (command.expect_data & mask) != (value & mask):
                raise ModelError(f"read of 0x{command.addr:03x} gives 0x{value & mask:x}, "
                                 f"the case expects 0x{command.expect_data & mask:x}")
        command.exp_err = error
        if command.expect_err is not None and command.expect_err != error:
            raise ModelError(f"pslverr is {error}, the case expects {command.expect_err}")
        return (complete_low, complete_high)

    def selected(self, command):
        if command.copies == 0:
            return list(range(len(self.copies)))
        if len(self.copies) != 2 or command.copies > 2:
            raise ModelError(f"APB command selects copy {command.copies} of {len(self.copies)}")
        return [command.copies - 1]

    def transfer(self, index, command, start_low, complete_low, complete_high):
        side = self.apb[index]
        copy = self.copies[index]
        kind = register_kind(command.addr, self.revision)
        if command.op == OP_READ:
            value, unknown, error = self.read_value(index, command.addr, start_low, complete_high)
            return value, unknown, error
        if kind is None or kind == ADDR_ID:
            return 0, 0, 1
        lane0 = command.strb & 1
        lane1 = (command.strb >> 1) & 1
        data = command.wdata
        # The slave decides a write in its access phase, one pclk cycle after the setup phase
        pending = copy.pending.value_over(start_low + PCLK_RATIO, complete_high)
        if kind in SHADOW_ADDRESSES or kind == ADDR_GAIN:
            if pending is None:
                raise ModelError("shadow write meets an uncertain commit state")
            if pending:
                copy.coverage.add("shadow_write_while_pending")
                return 0, 0, 1
            if not lane0:
                return 0, 0, 0
            if kind == ADDR_SHIFT and not 3 <= (data & 0xF) <= 8:
                return 0, 0, 1
            if kind == ADDR_FRAMES and (data & 0xFF) == 0:
                return 0, 0, 1
            if kind == ADDR_CONTROL:
                side.shadow.learn = data & 1
            elif kind == ADDR_TAU:
                side.shadow.tau = data & 0xFF
            elif kind == ADDR_SHIFT:
                side.shadow.k = data & 0xF
            elif kind == ADDR_FRAMES:
                side.shadow.frames = data & 0xFF
            elif kind == ADDR_HOLD:
                side.shadow.hold = data & 1
            else:
                side.shadow.gains[((command.addr & 0xFFC) - ADDR_GAIN) // 4] = data & 0xFF
            return 0, 0, 0
        if kind == ADDR_STATUS:
            if lane1:
                for bit in copy.status:
                    if data & bit:
                        copy.status[bit].add(complete_low, complete_high, 0)
                        copy.coverage.add("status_clears")
            return 0, 0, 0
        if kind == ADDR_COMMIT:
            if not (lane0 and data & 1):
                return 0, 0, 0
            ready = copy.core_ready.value_over(start_low + PCLK_RATIO, complete_high)
            if ready == 0 or pending == 1:
                copy.coverage.add("commit_rejected")
                return 0, 0, 1
            if ready is None or pending is None:
                raise ModelError("COMMIT write meets an uncertain CORE_READY or pending state")
            if pending or not ready:
                copy.coverage.add("commit_rejected")
                return 0, 0, 1
            side.commit = Commit(complete_low, complete_high, side.shadow.copy())
            copy.pending.add(complete_low, complete_high, 1)
            return 0, 0, 0
        return 0, 0, 0

    def poll(self, command, start_low, start_high):
        mask = command.exp_mask
        wanted = command.exp_data
        if wanted & ~mask:
            raise ModelError("poll value has bits outside its mask")
        time = start_low
        first_possible = None
        limit = start_low + POLL_LIMIT_PCLK * PCLK_RATIO
        while time <= limit:
            self.advance(time + 2 * PCLK_RATIO)
            values = [self.read_value(index, command.addr, time, time + 2 * PCLK_RATIO)
                      for index in self.selected(command)]
            value, unknown, error = values[0]
            if error:
                raise ModelError("poll of an address that ends with pslverr")
            if unknown & mask:
                if first_possible is None:
                    first_possible = time
            elif (value & mask) == wanted:
                if first_possible is None:
                    first_possible = time
                if time < start_high:
                    time = start_high
                    continue
                command.exp_err = 0
                end = (self.completion(first_possible), self.completion(time, late=True) + 3 * PCLK_RATIO)
                self.settle_after_poll(command, end[0], first_possible, time)
                return end
            else:
                first_possible = None
            time += PCLK_RATIO
        raise ModelError(f"poll of 0x{command.addr:03x} never sees 0x{wanted:x} under mask 0x{mask:x}")

    # The bench reads the first selected copy, so only its bits are known once the poll ends
    def settle_after_poll(self, command, after, first_possible, matched):
        copy = self.copies[self.selected(command)[0]]
        kind = register_kind(command.addr, self.revision)
        if kind == ADDR_COMMIT:
            timelines = [(1, copy.pending)]
        elif kind == ADDR_STATUS:
            timelines = [(STATUS_CORE_READY, copy.core_ready), (STATUS_CONFIGURED, copy.configured_seen),
                         (STATUS_COMMIT_PENDING, copy.pending)]
        else:
            return
        for bit, timeline in timelines:
            if command.exp_mask & bit:
                timeline.settle(after, 1 if command.exp_data & bit else 0, first_possible, matched + 2 * PCLK_RATIO)

    def check_fifo(self):
        for index, copy in enumerate(self.copies):
            outcomes = self.fifo_status(index)
            for outcome in outcomes:
                if outcome["flushed"]:
                    word = outcome["flushed"][0]
                    raise ModelError(f"{copy.name}: a word of frame {word.frame} could still be in the FIFO "
                                     f"when rst_n empties it")
                if outcome["leaked"]:
                    word = outcome["leaked"][0]
                    raise ModelError(f"{copy.name}: an event of frame {word.frame}, cut by rst_n, could leave "
                                     f"the FIFO before the reset (decided near cycle {word.cycle})")
            copy.drops_possible = any(outcome["dropped"] or outcome["lost"] for outcome in outcomes)

    # Outputs
    def halo_checks(self, index, limit):
        copy = self.copies[index]
        checks = []
        for side, wave in ((0, copy.halo_w), (1, copy.halo_e)):
            for cycle, value in wave.checks(limit):
                checks.append((cycle, side, value))
        checks.sort()
        return checks
