"""Cycle-stepped reference model of mlse_top at its ports."""

SURVIVOR_DEPTH = 12
LATENCY = 258
assert LATENCY == 246 + SURVIVOR_DEPTH

# phase 0 of slot k in cycle T(k)+2, select of symbol n in T(k)+8+n
PHASE_ZERO = 2
ENGINE_START = 8

SEGMENT_SYMBOLS = 256
PAYLOAD_FIRST = 16
PAYLOAD_SYMBOLS = 224
BEATS = 16
DECISIONS_PER_BEAT = 14
ENGINES = 16
DRAIN_SLOTS = 18
TABLE_LOAD_CYCLES = 64
REPORT_DELAY = 17 + SURVIVOR_DEPTH
BROADCAST_USE_AFTER_FRAME = 7
BROADCAST_USE_AFTER_RING = 4
FRAME_WRITE_AFTER_FRAME = 3
FRAME_PHASE = (REPORT_DELAY - PHASE_ZERO + PAYLOAD_FIRST) % 4

NOMINAL_MEANS = (-48, -16, 16, 48)
NOMINAL_VARIANCE_Q = 1024
RESET_THRESHOLDS = (-32, 0, 32)
VARIANCE_LIMIT = 16383
METRIC_LIMIT = 1023
PATH_MASK = 0xFFF
PATH_SIGN = 0x800
SURVIVOR_MASK = (1 << (2 * SURVIVOR_DEPTH)) - 1
OLDEST_SHIFT = 2 * (SURVIVOR_DEPTH - 1)

ID_VALUE = 0x4D4C5345
ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_THRESHOLDS = 0x02
ADDRESS_STATUS = 0x03
ADDRESS_CHANGE_SLOT = 0x04
ADDRESS_DROP_COUNT = 0x05
ADDRESS_TABLE_INDEX = 0x06
ADDRESS_TABLE_ENTRY = 0x07
KIND_READ = 0
KIND_WRITE = 1
KIND_REPLY = 2
KIND_ERROR = 3

IDLE = (0, 0, 0)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_samples(data):
    return [signed(data >> (7 * i), 7) for i in range(16)]


def pack_samples(samples):
    data = 0
    for i, sample in enumerate(samples):
        data |= (sample & 0x7F) << (7 * i)
    return data


def mark_symbols(slot):
    stagger = 4 * ((slot // 4) % 4)
    return tuple(16 + 64 * i + stagger for i in range(4))


def table_index(previous, current, context):
    return 16 * previous + 4 * current + context


def nominal_entry(index):
    return 64 * NOMINAL_MEANS[(index >> 2) & 3], NOMINAL_VARIANCE_Q


def update_entry(mean_q, var_q, sample):
    error = sample - (mean_q >> 6)
    new_mean_q = mean_q + ((64 * sample - mean_q) >> 6)
    new_var_q = var_q + ((64 * error * error - var_q) >> 6)
    return new_mean_q, min(VARIANCE_LIMIT, new_var_q)


def convert_entry(mean_q, var_q):
    if var_q < 64:
        shift = 0
        mantissa = 0
    else:
        leading = var_q.bit_length() - 1
        shift = leading - 6
        mantissa = (var_q >> (leading - 2)) & 3
    bias = (11 * (4 * shift + mantissa)) >> 6
    return mean_q >> 6, shift, bias


def entry_word(mean, shift, bias):
    return ((mean & 0xFF) << 10) | (shift << 7) | bias


def branch_metric(sample, mean, shift, bias):
    difference = sample - mean
    return min(METRIC_LIMIT, ((difference * difference) >> shift) + bias)


def slice_sample(sample, thresholds):
    t0, t1, t2 = thresholds
    return (sample >= t0) + (sample >= t1) + (sample >= t2)


def path_less(a, b):
    return ((a - b) & PATH_MASK) & PATH_SIGN != 0


def add_compare_select(metrics, branch):
    new_metrics = [0, 0, 0, 0]
    choices = [0, 0, 0, 0]
    for current in range(4):
        best = (metrics[0] + branch[0][current]) & PATH_MASK
        best_previous = 0
        for previous in range(1, 4):
            candidate = (metrics[previous] + branch[previous][current]) & PATH_MASK
            if path_less(candidate, best):
                best = candidate
                best_previous = previous
        new_metrics[current] = best
        choices[current] = best_previous
    return new_metrics, choices


def best_state(metrics):
    best = 0
    for state in range(1, 4):
        if path_less(metrics[state], metrics[best]):
            best = state
    return best


def beat_data(decisions, beat):
    data = 0
    first = PAYLOAD_FIRST + DECISIONS_PER_BEAT * beat
    for i in range(DECISIONS_PER_BEAT):
        data |= decisions[first + i] << (2 * i)
    return data


class MetricCache:
    def __init__(self):
        self.rows = {}

    def row(self, entry):
        row = self.rows.get(entry)
        if row is None:
            mean, shift, bias = entry
            row = [branch_metric(sample, mean, shift, bias) for sample in range(-64, 64)]
            self.rows[entry] = row
        return row


class Engine:
    def __init__(self, slot, start, thresholds):
        self.slot = slot
        self.start = start
        self.thresholds = thresholds
        self.words = [None] * 16
        self.kept = False
        self.metrics = None
        self.survivors = [0, 0, 0, 0]
        self.samples = [0] * SEGMENT_SYMBOLS
        self.slices = [0] * SEGMENT_SYMBOLS
        self.decisions = [0] * SEGMENT_SYMBOLS
        self.marks = mark_symbols(slot)

    def run_symbol(self, symbol, stats_file, cache, block):
        sample = self.words[symbol >> 4][symbol & 15]
        self.samples[symbol] = sample
        self.slices[symbol] = slice_sample(sample, self.thresholds)
        context = self.slices[symbol - 2] if symbol >= 2 else 0

        # select and branch metrics
        position = sample + 64
        branch = []
        for previous in range(4):
            base = 16 * previous + context
            branch.append([cache.row(stats_file[base + 4 * current])[position]
                           for current in range(4)])

        # add-compare-select
        if symbol == 0:
            self.metrics = [0, 0, 0, 0]
        self.metrics, choices = add_compare_select(self.metrics, branch)

        # register exchange and best state
        survivors = self.survivors
        self.survivors = [((survivors[choices[state]] << 2) | state) & SURVIVOR_MASK
                          for state in range(4)]
        best = best_state(self.metrics)

        # decision
        decided = symbol - SURVIVOR_DEPTH + 1
        if decided < 0:
            return
        self.decisions[decided] = (self.survivors[best] >> OLDEST_SHIFT) & 3
        if not self.kept:
            return
        if decided in self.marks:
            index = table_index(self.decisions[decided - 1], self.decisions[decided],
                                self.slices[decided - 2])
            block.post_report(self.start + REPORT_DELAY + decided, self.slot, decided,
                              index, self.samples[decided])
        beat, last = divmod(decided - PAYLOAD_FIRST + 1, DECISIONS_PER_BEAT)
        if last == 0 and 0 < beat <= BEATS:
            block.post_beat(self.start, beat - 1, self.decisions)


class Access:
    def __init__(self, kind, address, data):
        self.kind = kind
        self.address = address
        self.data = data
        self.reply = None
        self.cycle = None
        self.index = None

    def finish(self, cycle, kind, data=0):
        self.reply = (kind, data)
        self.cycle = cycle


class Block:
    def __init__(self):
        self.cycle = 0
        self.reset_window = [1, 1, 1]
        self.beats = {}
        self.cache = MetricCache()
        self.report_log = []
        self.update_log = []
        self.kept_log = []
        self.drop_log = []
        self.change_log = []
        self.arm_log = []
        self.reset_log = []
        self.boundary_log = []
        self.clear_log = []
        self.live = False
        self._reset(0)

    # reset state
    def _reset(self, first_cycle):
        self.epoch = first_cycle
        self.port = (0, 0, 0)
        self.grid_word = (0, 0, 0)
        self.phase = 0
        self.grid = "unarmed"
        self.drain_end = None
        self.slot = 0
        self.slot_flag = False
        self.slot_traffic = False
        self.slot_start = None
        self.slot_engine = None
        self.engines = []
        self.stats_file = [convert_entry(*nominal_entry(i)) for i in range(64)]
        self.table = [nominal_entry(i) for i in range(64)]
        self.broadcasts = []
        self.table_writes = []
        self.reports = {}
        self.pending_table = []
        self.staged_adapt = 0
        self.staged_rearm = False
        self.staged_thresholds = RESET_THRESHOLDS
        self.change_pending = False
        self.adapt = 0
        self.thresholds = RESET_THRESHOLDS
        self.change_slot = 0
        self.drop_count = 0
        self.drop_pulse = False
        self.table_selected = 0

    def load_done(self, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        return cycle >= self.epoch + TABLE_LOAD_CYCLES

    # engine callbacks
    def post_report(self, frame, slot, symbol, index, sample):
        if frame in self.reports:
            raise AssertionError("two reports in frame at cycle %d" % frame)
        self.reports[frame] = (index, sample)
        self.report_log.append((frame, slot, symbol, index, sample))

    def post_beat(self, start, beat, decisions):
        cycle = start + LATENCY + beat
        if cycle <= self.cycle:
            raise AssertionError("beat %d of slot at %d decided after its output cycle" % (beat, start))
        self.beats[cycle] = (1, int(beat == 0), beat_data(decisions, beat))

    # ring side
    def access(self, kind, address, data=0):
        request = Access(kind, address, data)
        cycle = self.cycle
        if address == ADDRESS_TABLE_ENTRY:
            if kind == KIND_WRITE and (self.staged_adapt or self.adapt):
                request.finish(cycle, KIND_ERROR)
            else:
                request.index = self.table_selected
                self.pending_table.append(request)
            return request
        if kind == KIND_READ:
            value = self.read_register(address)
            if value is None:
                request.finish(cycle, KIND_ERROR)
            else:
                request.finish(cycle, KIND_REPLY, value)
            return request
        if address == ADDRESS_CONTROL:
            self.staged_adapt = data & 1
            self.staged_rearm = self.staged_rearm or bool(data & 2)
            self.change_pending = True
        elif address == ADDRESS_THRESHOLDS:
            self.staged_thresholds = (signed(data, 7), signed(data >> 8, 7), signed(data >> 16, 7))
            self.change_pending = True
        elif address == ADDRESS_DROP_COUNT:
            self.clear_log.append((cycle, self.drop_pulse))
            self.drop_count = 0
        elif address == ADDRESS_TABLE_INDEX:
            self.table_selected = data & 0x3F
        else:
            request.finish(cycle, KIND_ERROR)
            return request
        request.finish(cycle, KIND_REPLY)
        return request

    def read_register(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return self.staged_adapt
        if address == ADDRESS_THRESHOLDS:
            t0, t1, t2 = self.staged_thresholds
            return (t0 & 0x7F) | ((t1 & 0x7F) << 8) | ((t2 & 0x7F) << 16)
        if address == ADDRESS_STATUS:
            return (self.adapt
                    | int(self.load_done()) << 1
                    | int(self.grid != "unarmed") << 2
                    | int(self.grid == "draining") << 3
                    | int(self.change_pending) << 4
                    | self.slot << 16)
        if address == ADDRESS_CHANGE_SLOT:
            return self.change_slot
        if address == ADDRESS_DROP_COUNT:
            return self.drop_count
        if address == ADDRESS_TABLE_INDEX:
            return self.table_selected
        return None

    def table_value(self, index):
        mean_q, var_q = self.table[index]
        return ((mean_q & 0x3FFF) << 14) | var_q

    # one clock cycle
    def step(self, rst_n, valid, sop, data):
        cycle = self.cycle
        output = self.beats.pop(cycle, IDLE)
        in_reset = not (rst_n and all(self.reset_window))
        self.reset_window = self.reset_window[1:] + [rst_n]
        if in_reset:
            if self.live:
                self.reset_log.append(cycle)
            self.live = False
            self._reset(cycle + 1)
            self.beats = {key: value for key, value in self.beats.items() if key <= cycle}
        else:
            self.live = True
            self._clock(cycle, valid, sop, data)
        self.cycle = cycle + 1
        return output

    def _clock(self, cycle, valid, sop, data):
        grid_valid, grid_sop, grid_data = self.grid_word

        # A drop is counted in the cycle after its boundary, after any clear
        # made in that cycle.
        if self.drop_pulse:
            self.drop_count = min(0xFFFF, self.drop_count + 1)
            self.drop_pulse = False

        # phase, arming and slot counter
        # The arm is decided from the port register and shows a cycle later,
        # when its start is in the grid register.
        phase = self.phase
        if self.grid == "unarmed" and grid_valid and grid_sop:
            self.grid = "armed"
            phase = 0
            self.slot = 0
            self.arm_log.append(cycle)
        elif self.grid != "unarmed" and phase == 0:
            self.slot = (self.slot + 1) & 0xFFFF

        # segment flag and words
        if self.grid != "unarmed":
            if phase == 0:
                self.slot_flag = bool(grid_valid and grid_sop) and self.grid == "armed"
                self.slot_traffic = bool(grid_valid)
                self.slot_start = cycle - PHASE_ZERO
                self.slot_engine = None
                if self.slot_flag:
                    self.slot_engine = Engine(self.slot, self.slot_start, self.thresholds)
                    self.engines.append(self.slot_engine)
            else:
                self.slot_traffic = self.slot_traffic or bool(grid_valid)
                if not grid_valid or grid_sop:
                    self.slot_flag = False
            if self.slot_engine is not None:
                if self.slot_flag:
                    self.slot_engine.words[phase] = unpack_samples(grid_data)
                else:
                    self.engines.remove(self.slot_engine)
                    self.slot_engine = None

        # broadcasts due
        if self.broadcasts:
            waiting = []
            for use, index, entry in self.broadcasts:
                if use <= cycle:
                    self.stats_file[index] = entry
                else:
                    waiting.append((use, index, entry))
            self.broadcasts = waiting

        # engines
        finished = []
        for engine in self.engines:
            symbol = cycle - engine.start - ENGINE_START
            if 0 <= symbol < SEGMENT_SYMBOLS:
                engine.run_symbol(symbol, self.stats_file, self.cache, self)
            if symbol >= SEGMENT_SYMBOLS - 1:
                finished.append(engine)
        for engine in finished:
            self.engines.remove(engine)

        # adaptation frame
        report = self.reports.pop(cycle, None)
        if report is not None and self.adapt and self.load_done(cycle):
            index, sample = report
            mean_q, var_q = update_entry(*self.table[index], sample)
            self.table_writes.append((cycle + FRAME_WRITE_AFTER_FRAME, index, (mean_q, var_q)))
            self.broadcasts.append((cycle + BROADCAST_USE_AFTER_FRAME, index,
                                    convert_entry(mean_q, var_q)))
            self.update_log.append((cycle, index, mean_q, var_q))

        # ring table slot
        if self.pending_table and phase % 4 == (FRAME_PHASE + 1) % 4 and self.load_done(cycle):
            request = self.pending_table.pop(0)
            if request.kind == KIND_READ:
                request.finish(cycle, KIND_REPLY, self.table_value(request.index))
            else:
                mean_q = signed(request.data >> 14, 14)
                var_q = request.data & 0x3FFF
                self.table[request.index] = (mean_q, var_q)
                self.broadcasts.append((cycle + BROADCAST_USE_AFTER_RING, request.index,
                                        convert_entry(mean_q, var_q)))
                request.finish(cycle, KIND_REPLY)

        # table writes of frames
        if self.table_writes:
            waiting = []
            for when, index, value in self.table_writes:
                if when <= cycle:
                    self.table[index] = value
                else:
                    waiting.append((when, index, value))
            self.table_writes = waiting

        # slot end and boundary
        if phase == 15:
            if self.grid != "unarmed":
                if self.slot_engine is not None and self.slot_flag:
                    self.slot_engine.kept = True
                    self.kept_log.append((self.slot, self.slot_start))
                else:
                    if self.slot_traffic:
                        self.drop_pulse = True
                    self.drop_log.append((self.slot, self.slot_start, self.slot_traffic))
                self.slot_engine = None
            self._boundary(cycle)

        self.grid_word = self.port
        self.port = (valid, sop, data)
        self.phase = (phase + 1) % 16

    def _boundary(self, cycle):
        self.boundary_log.append(cycle + 1)
        next_slot = (self.slot + 1) & 0xFFFF
        if self.grid == "draining" and next_slot == self.drain_end:
            self.grid = "unarmed"
        if not self.change_pending:
            return
        self.adapt = self.staged_adapt
        self.thresholds = self.staged_thresholds
        if self.staged_rearm and self.grid == "armed":
            self.grid = "draining"
            self.drain_end = (next_slot + DRAIN_SLOTS) & 0xFFFF
        self.staged_rearm = False
        self.change_pending = False
        self.change_slot = next_slot if self.grid != "unarmed" else self.slot
        self.change_log.append((cycle + 1, self.change_slot))


def simulate(stimulus, accesses=None):
    """Run a list of (rst_n, valid, sop, data) cycles; accesses maps cycle to requests."""
    block = Block()
    accesses = accesses or {}
    outputs = []
    requests = []
    for cycle, (rst_n, valid, sop, data) in enumerate(stimulus):
        for kind, address, value in accesses.get(cycle, ()):
            requests.append(block.access(kind, address, value))
        outputs.append(block.step(rst_n, valid, sop, data))
    return block, outputs, requests
