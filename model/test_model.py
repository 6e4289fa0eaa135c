#!/usr/bin/env python3
"""Self-test of the reference model against properties of the design plan."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mlse_model as model  # noqa: E402

RESET_ROWS = 80
FIRST_ROW = RESET_ROWS + 3


def reset_rows():
    return [(0, 0, 0, 0)] * RESET_ROWS + [(1, 0, 0, 0)] * 3


def segment_rows(samples):
    return [(1, 1, int(word == 0), model.pack_samples(samples[16 * word:16 * word + 16]))
            for word in range(16)]


def idle_rows(count):
    return [(1, 0, 0, 0)] * count


def payload(outputs, first_beat):
    decisions = []
    for beat in range(model.BEATS):
        valid, sop, data = outputs[first_beat + beat]
        assert valid and sop == int(beat == 0)
        decisions += [(data >> (2 * i)) & 3 for i in range(model.DECISIONS_PER_BEAT)]
    return decisions


def random_symbols(generator):
    return [generator.getrandbits(2) for _ in range(model.SEGMENT_SYMBOLS)]


def full_rate(generator, segments, lead=40):
    rows = reset_rows() + idle_rows(lead)
    starts = []
    for _ in range(segments):
        starts.append(len(rows))
        rows += segment_rows([generator.randint(-64, 63) for _ in range(model.SEGMENT_SYMBOLS)])
    return rows + idle_rows(model.LATENCY + 40), starts


# noiseless segments
def test_noiseless_decode():
    generator = random.Random(11)
    for adapt in (0, 1):
        rows = reset_rows() + idle_rows(40)
        sent = []
        starts = []
        for _ in range(24):
            symbols = random_symbols(generator)
            sent.append(symbols)
            starts.append(len(rows))
            rows += segment_rows([model.NOMINAL_MEANS[symbol] for symbol in symbols])
        rows += idle_rows(model.LATENCY + 40)
        accesses = {FIRST_ROW + 10: [(model.KIND_WRITE, model.ADDRESS_CONTROL, adapt)]}
        block, outputs, _ = model.simulate(rows, accesses)
        assert len(block.update_log) == (96 if adapt else 0), len(block.update_log)
        for symbols, start in zip(sent, starts):
            assert payload(outputs, start + model.LATENCY) == symbols[16:240]


# ties
def test_tie_rules():
    metrics, choices = model.add_compare_select([7, 7, 7, 7], [[3] * 4 for _ in range(4)])
    assert choices == [0, 0, 0, 0] and metrics == [10] * 4
    assert model.best_state([5, 5, 5, 5]) == 0
    assert model.best_state([4095, 0, 0, 9]) == 0
    rows = reset_rows() + idle_rows(40) + segment_rows([0] * model.SEGMENT_SYMBOLS)
    rows += idle_rows(model.LATENCY + 40)
    _, outputs, _ = model.simulate(rows)
    assert payload(outputs, FIRST_ROW + 40 + model.LATENCY) == [1] * model.PAYLOAD_SYMBOLS


# variance update
def test_variance_saturation():
    mean_q = -16 * 64
    var_q = 200 * 64
    sample = -16 + 70
    unsaturated = var_q + ((64 * 70 * 70 - var_q) >> 6)
    assert unsaturated == 17500
    new_mean_q, new_var_q = model.update_entry(mean_q, var_q, sample)
    assert new_var_q == 16383 and new_var_q != unsaturated & 0x3FFF
    assert new_mean_q == mean_q + ((64 * sample - mean_q) >> 6)

    # both updates round down, negative steps too
    assert model.update_entry(10, 1024, 0) == (9, 1024 - 16)
    assert model.update_entry(0, 100, 0) == (0, 98)
    assert model.update_entry(-10, 1024, 1)[0] == -9

    # the same through a frame of the block
    index = model.table_index(3, 3, 3)
    rows = reset_rows() + idle_rows(300) + segment_rows([63] * model.SEGMENT_SYMBOLS)
    rows += idle_rows(model.LATENCY + 40)
    accesses = {
        FIRST_ROW + 10: [(model.KIND_WRITE, model.ADDRESS_TABLE_INDEX, index)],
        FIRST_ROW + 20: [(model.KIND_WRITE, model.ADDRESS_TABLE_ENTRY,
                          (((63 - 70) * 64 & 0x3FFF) << 14) | 200 * 64)],
        FIRST_ROW + 30: [(model.KIND_WRITE, model.ADDRESS_THRESHOLDS,
                          (-30 & 0x7F) | (1 << 8) | (63 << 16))],
        FIRST_ROW + 40: [(model.KIND_WRITE, model.ADDRESS_CONTROL, 1)],
    }
    block, _, replies = model.simulate(rows, accesses)
    assert all(reply.reply[0] == model.KIND_REPLY for reply in replies)
    first = [update for update in block.update_log if update[1] == index][0]
    assert first[3] == 16383, first


# conversion
def test_nominal_conversion():
    for level in model.NOMINAL_MEANS:
        assert model.convert_entry(64 * level, 1024) == (level, 4, 2)
    reset_file = model.Block().stats_file
    for index in range(64):
        assert model.convert_entry(*model.nominal_entry(index)) == reset_file[index]
    assert model.entry_word(-48, 4, 2) == 0x34202
    assert model.entry_word(48, 4, 2) == 0x0C202
    assert model.convert_entry(0, 63) == (0, 0, 0)
    assert model.convert_entry(0, 16383) == (0, 7, 5)


# report stagger
def test_report_stagger():
    generator = random.Random(12)
    rows, starts = full_rate(generator, 120)
    accesses = {FIRST_ROW + 10: [(model.KIND_WRITE, model.ADDRESS_CONTROL, 1)]}
    block, _, _ = model.simulate(rows, accesses)
    first_phase0 = starts[0] + 2
    frames = {}
    for frame, slot, symbol, _, _ in block.report_log:
        assert (frame - first_phase0) % 4 == model.FRAME_PHASE
        assert symbol in model.mark_symbols(slot)
        key = (frame - first_phase0) // 4
        frames[key] = frames.get(key, 0) + 1
    assert len(block.report_log) == 4 * len(starts)
    assert max(frames.values()) == 1

    # At full rate every frame in the steady state carries exactly one report.
    steady = range((starts[20] - first_phase0) // 4, (starts[100] - first_phase0) // 4)
    assert all(frames.get(key) == 1 for key in steady)


# latency
def test_latency():
    generator = random.Random(13)
    rows, starts = full_rate(generator, 60)
    block, outputs, _ = model.simulate(rows)
    first_beats = [cycle for cycle, output in enumerate(outputs) if output[1]]
    assert [start for _, start in block.kept_log] == starts
    assert first_beats == [start + model.LATENCY for start in starts]
    valid = [cycle for cycle, output in enumerate(outputs) if output[0]]
    assert len(valid) == 16 * len(starts)
    assert valid[-1] - valid[0] + 1 == len(valid)


# dropped slots
def test_dropped_slots():
    generator = random.Random(14)
    rows = reset_rows() + idle_rows(40)
    starts = []
    for slot in range(8):
        starts.append(len(rows))
        if slot == 3:
            rows += idle_rows(16)
        else:
            rows += segment_rows([generator.randint(-64, 63) for _ in range(model.SEGMENT_SYMBOLS)])
    broken = starts[5] + 9
    rows[broken] = (1, 0, 0, rows[broken][3])
    rows += idle_rows(model.LATENCY + 40)
    block, outputs, _ = model.simulate(rows)
    assert block.drop_count == 1
    assert [slot for slot, _, _ in block.drop_log[:2]] == [3, 5]
    for slot, start in enumerate(starts):
        window = outputs[start + model.LATENCY:start + model.LATENCY + model.BEATS]
        if slot in (3, 5):
            assert all(output == model.IDLE for output in window)
        else:
            assert all(output[0] for output in window)


# drop counter timing
def test_drop_count_timing():
    generator = random.Random(19)
    rows = reset_rows() + idle_rows(40)
    start = len(rows)
    rows += segment_rows([generator.randint(-64, 63) for _ in range(model.SEGMENT_SYMBOLS)])
    rows += [(1, 1, 0, 0)] * 16 + idle_rows(80)
    boundary = start + 2 + 16 + 15

    # A clear in the cycle after the boundary meets the drop pulse and leaves 1.
    for offset, count in ((0, 1), (1, 1), (2, 0)):
        block = model.Block()
        for cycle, row in enumerate(rows):
            if cycle == boundary + offset:
                block.access(model.KIND_WRITE, model.ADDRESS_DROP_COUNT, 0)
            block.step(*row)
        assert block.drop_count == count, (offset, block.drop_count)
        assert [met for _, met in block.clear_log] == [offset == 1]

    seen = []
    block = model.Block()
    for cycle, row in enumerate(rows):
        if boundary <= cycle <= boundary + 3:
            seen.append(block.read_register(model.ADDRESS_DROP_COUNT))
        block.step(*row)
    assert seen == [0, 0, 1, 1], seen


# first segment after a drain
def place(rows, start, samples):
    rows[start:start + 16] = segment_rows(samples)


def test_rearm_first_cycle():
    generator = random.Random(20)

    def samples():
        return [generator.randint(-64, 63) for _ in range(model.SEGMENT_SYMBOLS)]

    first = FIRST_ROW + 40
    arm = first + 2
    access = arm + 16 * 4 + 14
    last = access + 1 + 16 * model.DRAIN_SLOTS
    for shift, new_arm in ((0, last + 1), (-1, last + 16), (1, last + 2)):
        rows = reset_rows() + idle_rows(last + 400 - FIRST_ROW)
        for start in range(first, last - 16, 16):
            place(rows, start, samples())
        moved = last - 1 + shift
        place(rows, moved, samples())
        for start in range(new_arm - 2, new_arm + 46, 16):
            place(rows, start, samples())
        rows += idle_rows(model.LATENCY + 40)
        accesses = {access: [(model.KIND_WRITE, model.ADDRESS_CONTROL, 2)]}
        block, outputs, _ = model.simulate(rows, accesses)

        # The sop in the port register in the drain's last cycle still arms.
        assert block.arm_log == [arm, new_arm], (shift, block.arm_log)
        assert block.drop_count == model.DRAIN_SLOTS
        assert (0, new_arm - 2) in block.kept_log
        assert outputs[new_arm - 2 + model.LATENCY][:2] == (1, 1)
        if shift < 0:
            assert all(start != moved for _, start in block.kept_log)


# a write made in a boundary cycle
def test_write_in_boundary_cycle():
    generator = random.Random(21)
    rows, starts = full_rate(generator, 30)
    arm = starts[0] + 2
    for phase, slot in ((13, 6), (14, 6), (15, 7), (0, 7)):
        made = arm + 16 * 5 + phase + (16 if phase == 0 else 0)
        accesses = {made + 1: [(model.KIND_WRITE, model.ADDRESS_THRESHOLDS, 0x00100a79)]}
        block, _, _ = model.simulate(rows, accesses)
        assert block.change_log == [(arm + 16 * slot, slot)], (phase, block.change_log)


# engine against a plain decoder
class Collector:
    cycle = -1

    def __init__(self):
        self.reports = []

    def post_report(self, frame, slot, symbol, index, sample):
        self.reports.append((symbol, index, sample))

    def post_beat(self, start, beat, decisions):
        pass


def plain_decode(samples, stats_file, thresholds, depth):
    slices = [sum(sample >= threshold for threshold in thresholds) for sample in samples]
    metrics = [0, 0, 0, 0]
    paths = [[], [], [], []]
    decided = {}
    for n, sample in enumerate(samples):
        context = slices[n - 2] if n >= 2 else 0
        new_metrics = []
        new_paths = []
        for current in range(4):
            candidates = []
            for previous in range(4):
                mean, shift, bias = stats_file[16 * previous + 4 * current + context]
                metric = min(1023, ((sample - mean) ** 2 >> shift) + bias)
                candidates.append((metrics[previous] + metric) % 4096)
            winner = 0
            for previous in range(1, 4):
                if (candidates[previous] - candidates[winner]) % 4096 >= 2048:
                    winner = previous
            new_metrics.append(candidates[winner])
            new_paths.append((paths[winner] + [current])[-depth:])
        metrics = new_metrics
        paths = new_paths
        best = 0
        for state in range(1, 4):
            if (metrics[state] - metrics[best]) % 4096 >= 2048:
                best = state
        if n >= depth - 1:
            decided[n - depth + 1] = paths[best][0]
    return decided, slices


def test_engine_against_plain_decoder():
    generator = random.Random(15)
    for trial in range(12):
        stats_file = [(generator.randint(-128, 127), generator.randint(0, 7), generator.randint(0, 5))
                      for _ in range(64)]
        thresholds = tuple(sorted(generator.randint(-64, 63) for _ in range(3)))
        noise = 4 + 3 * trial
        samples = [max(-64, min(63, model.NOMINAL_MEANS[generator.getrandbits(2)]
                                + int(generator.gauss(0, noise))))
                   for _ in range(model.SEGMENT_SYMBOLS)]
        engine = model.Engine(trial, 0, thresholds)
        engine.kept = True
        engine.words = [samples[16 * j:16 * j + 16] for j in range(16)]
        collector = Collector()
        cache = model.MetricCache()
        for symbol in range(model.SEGMENT_SYMBOLS):
            engine.run_symbol(symbol, stats_file, cache, collector)
        decided, slices = plain_decode(samples, stats_file, thresholds, model.SURVIVOR_DEPTH)
        for symbol in range(model.SEGMENT_SYMBOLS - model.SURVIVOR_DEPTH + 1):
            assert engine.decisions[symbol] == decided[symbol], (trial, symbol)
        expected = [(m, 16 * decided[m - 1] + 4 * decided[m] + slices[m - 2], samples[m])
                    for m in model.mark_symbols(trial)]
        assert collector.reports == expected


# broadcast timing
def test_broadcast_timing():
    generator = random.Random(16)
    rows, _ = full_rate(generator, 40, lead=200)
    block = model.Block()
    snapshots = []
    for cycle, row in enumerate(rows):
        if cycle == FIRST_ROW + 100:
            block.access(model.KIND_WRITE, model.ADDRESS_CONTROL, 1)
        if cycle == FIRST_ROW + 14:
            block.access(model.KIND_WRITE, model.ADDRESS_TABLE_INDEX, 9)
        if cycle == FIRST_ROW + 16:
            ring_write = block.access(model.KIND_WRITE, model.ADDRESS_TABLE_ENTRY,
                                      ((5 * 64) << 14) | 3000)
        block.step(*row)
        snapshots.append(tuple(block.stats_file))

    # ring write waits for the load and its frame slot, and is used four cycles later
    written = ring_write.cycle
    assert ring_write.reply == (model.KIND_REPLY, 0)
    assert written >= FIRST_ROW + model.TABLE_LOAD_CYCLES
    assert (written - FIRST_ROW) % 4 == (model.FRAME_PHASE + 1) % 4
    assert snapshots[written + 3][9] == model.convert_entry(*model.nominal_entry(9))
    assert snapshots[written + 4][9] == model.convert_entry(5 * 64, 3000)

    # a frame's entry is used from f0 + 7 on
    moved = 0
    for frame, index, mean_q, var_q in block.update_log:
        entry = model.convert_entry(mean_q, var_q)
        assert snapshots[frame + 7][index] == entry
        if snapshots[frame + 6][index] != entry:
            moved += 1
    assert len(block.update_log) == 160 and moved > 10


# settings staged before the grid is armed
def test_settings_before_arming():
    generator = random.Random(18)
    rows, starts = full_rate(generator, 24, lead=37)
    arming = starts[0] + 2
    assert (arming - FIRST_ROW) % 16 not in (0, 1, 2, 3)
    accesses = {arming - 3: [(model.KIND_WRITE, model.ADDRESS_THRESHOLDS, 0x00100a79)]}
    block = model.Block()
    seen = {}
    for cycle, row in enumerate(rows):
        for kind, address, data in accesses.get(cycle, ()):
            block.access(kind, address, data)
        block.step(*row)
        for engine in block.engines:
            seen.setdefault(engine.slot, engine.thresholds)

    # The arming cycle restarts the phase, so the write waits for the end of slot 0.
    assert block.arm_log == [arming]
    assert block.change_log == [(arming + 16, 1)]
    assert seen[0] == model.RESET_THRESHOLDS
    assert all(seen[slot] == (-7, 10, 16) for slot in range(1, 24))


# settings at a slot boundary
def test_settings_boundary():
    generator = random.Random(17)
    rows, starts = full_rate(generator, 60)
    boundary_slot = 20
    boundary = starts[boundary_slot] + 2
    stage = boundary - 9
    new_thresholds = (-20, 3, 25)
    word = (new_thresholds[0] & 0x7F) | ((new_thresholds[1] & 0x7F) << 8) | ((new_thresholds[2] & 0x7F) << 16)
    accesses = {stage: [(model.KIND_WRITE, model.ADDRESS_THRESHOLDS, word),
                        (model.KIND_WRITE, model.ADDRESS_CONTROL, 1)]}
    block = model.Block()
    seen = {}
    for cycle, row in enumerate(rows):
        for kind, address, data in accesses.get(cycle, ()):
            block.access(kind, address, data)
        block.step(*row)
        for engine in block.engines:
            seen.setdefault(engine.slot, engine.thresholds)
    assert block.change_log == [(boundary, boundary_slot)]
    assert block.read_register(model.ADDRESS_CHANGE_SLOT) == boundary_slot
    for slot, thresholds in seen.items():
        assert thresholds == (new_thresholds if slot >= boundary_slot else model.RESET_THRESHOLDS)
    frames = [frame for frame, _, _, _, _ in block.report_log]
    updates = [frame for frame, _, _, _ in block.update_log]
    assert updates == [frame for frame in frames if frame >= boundary]
    assert any(frame < boundary for frame in frames)


TESTS = [
    test_noiseless_decode,
    test_tie_rules,
    test_variance_saturation,
    test_nominal_conversion,
    test_report_stagger,
    test_latency,
    test_dropped_slots,
    test_engine_against_plain_decoder,
    test_broadcast_timing,
    test_settings_boundary,
    test_settings_before_arming,
    test_drop_count_timing,
    test_rearm_first_cycle,
    test_write_in_boundary_cycle,
]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(TESTS) - failed, failed))
    if failed:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
