# Reference model unit tests

import re
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mlfq_model as m  # noqa: E402
import gen_cases as g  # noqa: E402

WAYS = 8
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mlfq_pkg.sv"


def crc_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


# hash
FIVE_TUPLES = [
    (0x0A000001, 0x0A000002, 1000, 80, 6),
    (0xC0A80101, 0x08080808, 53124, 53, 17),
    (0x00000000, 0x00000000, 0, 0, 0),
    (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFF, 0xFF),
    (0x12345678, 0x9ABCDEF0, 0x1357, 0x2468, 6),
]


@pytest.mark.parametrize("five_tuple", FIVE_TUPLES)
def test_hash_matches_zlib(five_tuple):
    src, dst, sport, dport, proto = five_tuple
    data = bytes([src >> 24, (src >> 16) & 255, (src >> 8) & 255, src & 255,
                  dst >> 24, (dst >> 16) & 255, (dst >> 8) & 255, dst & 255,
                  sport >> 8, sport & 255, dport >> 8, dport & 255, proto])
    crc = zlib.crc32(data)
    assert crc == crc_bitwise(data)
    assert m.flow_hash(*five_tuple) == (crc & 0x7F, (crc >> 7) & 0x1FFFFF)


def test_hash_known_value():
    # check value of CRC-32 on "123456789"
    assert crc_bitwise(b"123456789") == 0xCBF43926
    crc = zlib.crc32(bytes([10, 0, 0, 1, 10, 0, 0, 2, 0x03, 0xE8, 0x00, 0x50, 6]))
    assert m.flow_hash(0x0A000001, 0x0A000002, 1000, 80, 6) == (crc & 127, (crc >> 7) & 0x1FFFFF)


def test_descriptor_fields():
    desc = m.Descriptor(0xBEEF, 0x01020304, 0x05060708, 0x090A, 0x0B0C, 6, 0x3FFF, 3, 0x11)
    word = desc.encode()
    assert word & 0xFFFF == 0xBEEF
    assert (word >> 16) & 0xFFFFFFFF == 0x01020304
    assert (word >> 120) & 0x3FFF == 0x3FFF
    assert (word >> 134) & 3 == 3
    assert word >> 136 == 0x11
    back = m.Descriptor.decode(word)
    assert back.encode() == word


# bins
def test_bin_values():
    assert m.size_bin(0) == 0
    assert m.size_bin(1) == 0
    assert m.size_bin(2) == 8
    assert m.size_bin(3) == 12
    assert m.size_bin(7) == 22
    assert m.size_bin(8) == 24
    assert m.size_bin(1024) == 80
    assert m.size_bin(1500) == 83
    assert m.size_bin((1 << 32) - 1) == 255


def test_bin_low_is_smallest_size():
    assert m.bin_low(0) == 1
    assert m.bin_low(52) == 96
    assert m.bin_low(79) == 960
    assert m.bin_low(255) == 0xF0000000
    sizes = list(range(2, 5000)) + [1 << k for k in range(13, 32)] + [(1 << 32) - 1]
    for size in sizes:
        index = m.size_bin(size)
        assert m.bin_low(index) <= size
        assert m.size_bin(m.bin_low(index)) == index
    for index in range(24, 256):
        assert m.size_bin(m.bin_low(index)) == index
        assert m.size_bin(m.bin_low(index) - 1) < index


# entries
def test_entry_parity():
    word = m.make_entry(1234, 0x1ABCDE, 2, 17, 1)
    assert not m.parity_bad(word)
    assert m.parity_bad(m.make_entry(1234, 0x1ABCDE, 2, 17, 1, True))
    assert not m.parity_bad(0)
    assert m.entry_count(word) == 1234
    assert m.entry_tag(word) == 0x1ABCDE
    assert m.entry_class(word) == 2
    assert m.entry_stamp(word) == 17
    assert m.entry_finished(word) == 1
    assert m.entry_valid(word) == 1


# victim rank
def rank_operation(entries, start, epoch=10, idle=3, cls=0, tag=5):
    part = m.Partition(0, WAYS)
    part.epoch = epoch
    inputs = m.TopOutputs()
    inputs.idle = idle
    op = m.Operation(m.PACKET, 100, 7, start)
    op.cls = cls
    op.tag = tag
    op.read = list(entries)
    part.operations[100] = op
    part.decide_early(op, inputs)
    return op


def fresh(tag, stamp=10, finished=0):
    return m.make_entry(100, tag, 1, stamp, finished)


def test_rank_classes():
    entries = [fresh(10 + w) for w in range(WAYS)]
    entries[6] = fresh(16, stamp=9)
    entries[5] = fresh(15, stamp=6)
    entries[4] = fresh(14, finished=1)
    entries[3] = 0
    entries[2] = m.make_entry(1, 12, 1, 10, 0, True)
    order = []
    for _ in range(5):
        op = rank_operation(entries, 0)
        order.append(op.best)
        entries[op.best] = fresh(30 + op.best)
    # parity error, invalid, finished, expired, oldest
    assert order == [2, 3, 4, 5, 6]


def test_rank_age_within_class_four():
    entries = [fresh(10 + w, stamp=10 - (w % 3)) for w in range(WAYS)]
    op = rank_operation(entries, 0)
    assert op.best == 2
    assert op.second == 5


@pytest.mark.parametrize("start", range(WAYS))
def test_rank_rotated_tie_break(start):
    op = rank_operation([fresh(10 + w) for w in range(WAYS)], start)
    assert op.best == start
    assert op.second == (start + 1) % WAYS
    op = rank_operation([0] * WAYS, start)
    assert op.best == start


def test_hit_needs_class_and_tag():
    entries = [fresh(10 + w) for w in range(WAYS)]
    assert rank_operation(entries, 0, cls=1, tag=13).hit == 3
    assert rank_operation(entries, 0, cls=0, tag=13).hit is None
    entries[3] = m.make_entry(100, 13, 1, 10, 0, True)
    assert rank_operation(entries, 0, cls=1, tag=13).hit is None


# block-level helpers
def idle_lines(count, rst_n=1):
    return [m.stim_line(rst_n, [None] * 4) for _ in range(count)]


def packet(handle, length, flow=(0x0A000001, 0x0A000002, 1000, 80, 17), cls=0, flags=0):
    return m.Descriptor(handle, *flow, length, cls, flags).encode()


def test_reset_timeline_and_latency():
    stim = idle_lines(8, 0) + idle_lines(67)
    stim.append(m.stim_line(1, [packet(1, 100)] * 4))
    stim.append(m.stim_line(1, [packet(2, 100)] * 4))
    stim += idle_lines(30)
    outputs, _ = m.run(stim, WAYS)
    valid = [c for c, out in enumerate(outputs) if out and out[0] is not None]
    # line 75 is sampled at e68 and ignored, line 76 at e69
    assert valid == [88]
    assert outputs[88][0] & 0xFFFF == 2
    assert (outputs[88][0] >> 21) & 1 == 1


@pytest.mark.parametrize("gap", range(6))
def test_forwarding_at_gap(gap):
    lengths = [900, 700, 1500, 3000, 60, 9000, 16383, 16383, 16383, 200]
    stim = idle_lines(8, 0) + idle_lines(80)
    for index, length in enumerate(lengths):
        stim.append(m.stim_line(1, [packet(index, length)] + [None] * 3))
        stim += idle_lines(gap)
    stim += idle_lines(40)
    outputs, _ = m.run(stim, WAYS)
    results = [out[0] for out in outputs if out and out[0] is not None]
    assert len(results) == len(lengths)
    total = 0
    for index, (result, length) in enumerate(zip(results, lengths)):
        total += length
        queue = sum(total >= t for t in m.RESET_THRESHOLDS[:7])
        assert result & 0xFFFF == index
        assert (result >> 16) & 7 == queue
        assert (result >> 21) & 1 == (1 if index == 0 else 0)


def test_two_flows_one_set_interleaved():
    rng = g.Run("unit", 0, 5, WAYS)
    first = rng.flow(set_index=9, cls=2, protocol=17)
    second = rng.flow(set_index=9, cls=2, protocol=17)
    rng.hold_reset(0, 8)
    line = g.FIRST_LINE
    for index in range(12):
        rng.send(line, 0, first if index % 2 == 0 else second, 1000)
        line += 1 + index % 3
    rng.extend(line + 40)
    _, outputs, _ = g.simulate(rng)
    results = [out[0] for out in outputs if out and out[0] is not None]
    queues = [(r >> 16) & 7 for r in results]
    # counts 1000 .. 6000 per flow cross 1024 and 4096
    assert queues == [0, 0, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2]
    assert [(r >> 21) & 1 for r in results] == [1, 1] + [0] * 10


# sweep
def sweep_after(entries, candidate_epoch=10, idle=2, hold=0, hold_count=0, pointer=5):
    part = m.Partition(0, WAYS)
    part.epoch = candidate_epoch
    part.pointer = pointer
    part.hold_count = hold_count
    inputs = m.TopOutputs()
    inputs.idle = idle
    inputs.final_hold = hold
    op = m.Operation(m.SWEEP, 100, pointer, 0)
    op.read = list(entries)
    part.operations[100] = op
    part.decide_early(op, inputs)
    final, pulse, error = part.decide_late(op, inputs)
    return part, op, final, pulse


def test_sweep_no_candidate_advances():
    part, op, final, pulse = sweep_after([fresh(w) for w in range(WAYS)])
    assert op.candidate is None
    assert part.pointer == 6 and final is None and pulse == 0


def test_sweep_single_candidate_acts_and_advances():
    entries = [fresh(w) for w in range(WAYS)]
    entries[4] = fresh(4, stamp=7)
    part, op, final, pulse = sweep_after(entries)
    assert op.candidate == 4 and not op.more
    assert final == (1, 100, "sweep")
    assert part.records[100].way == 4 and part.records[100].data == 0
    assert part.pointer == 6


def test_sweep_more_candidates_stays():
    entries = [fresh(w) for w in range(WAYS)]
    entries[4] = fresh(4, stamp=7)
    entries[6] = fresh(6, stamp=9, finished=1)
    part, op, final, pulse = sweep_after(entries)
    assert op.candidate == 4 and op.more
    assert part.pointer == 5


def test_sweep_finished_same_epoch_is_kept():
    entries = [fresh(w) for w in range(WAYS)]
    entries[1] = fresh(1, finished=1)
    part, op, final, pulse = sweep_after(entries)
    assert op.candidate is None


def test_sweep_parity_scrub_without_final():
    entries = [fresh(w) for w in range(WAYS)]
    entries[2] = m.make_entry(55, 2, 1, 10, 0, True)
    part, op, final, pulse = sweep_after(entries)
    assert op.candidate == 2 and final is None
    assert part.records[100].data == 0


def test_sweep_hold_and_override():
    entries = [fresh(w) for w in range(WAYS)]
    entries[3] = fresh(3, stamp=7)
    part, op, final, pulse = sweep_after(entries, hold=1, hold_count=0)
    assert final is None and part.hold_count == 1 and part.pointer == 5
    part, op, final, pulse = sweep_after(entries, hold=1, hold_count=31)
    assert final is None and part.hold_count == 32
    part, op, final, pulse = sweep_after(entries, hold=1, hold_count=32)
    assert final == (1, 100, "override") and part.hold_count == 0 and part.pointer == 6


def sweep_behind(entries, written, way, idle=1, epoch=10):
    """A sweep whose op one ahead (k-1) wrote 'written' to 'way' of the same set."""
    part = m.Partition(0, WAYS)
    part.epoch = epoch
    part.pointer = 5
    inputs = m.TopOutputs()
    inputs.idle = idle
    op = m.Operation(m.SWEEP, 100, 5, 0)
    op.read = list(entries)
    part.operations[100] = op
    part.decide_early(op, inputs)
    part.records[99] = m.Record(5, way, written, 1)
    final, pulse, error = part.decide_late(op, inputs)
    return part, op, final


def test_sweep_recheck_same_epoch_keeps_way():
    entries = [0] * WAYS
    entries[2] = fresh(2, stamp=8)
    part, op, final = sweep_behind(entries, fresh(2, stamp=10), 2)
    assert op.candidate == 2 and final is None and 99 in part.records
    assert 100 not in part.records


def test_sweep_recheck_across_epoch_takes_way():
    # the op ahead kept the old epoch's stamp, so the entry it wrote is already idle
    entries = [0] * WAYS
    entries[2] = fresh(2, stamp=8)
    part, op, final = sweep_behind(entries, fresh(2, stamp=9), 2)
    assert op.candidate == 2 and final == (1, 100, "sweep")
    assert part.records[100].way == 2 and part.records[100].data == 0


def test_key_bit_differences():
    import random
    rng = random.Random(3)
    columns, _ = g.key_solver()
    for bit in (0, 6, 7, 9, 27):
        differences = g.single_key_bit(rng, bit)
        covered = 0
        for difference in differences:
            value = rng.getrandbits(g.TUPLE_BITS)
            keys = []
            for tuple_value in (value, value ^ difference):
                flow = g.Flow(tuple_value >> 72, (tuple_value >> 40) & 0xFFFFFFFF,
                              (tuple_value >> 24) & 0xFFFF, (tuple_value >> 8) & 0xFFFF,
                              tuple_value & 0xFF, 0)
                keys.append(flow.set | flow.tag << 7)
            assert keys[0] ^ keys[1] == 1 << bit
            covered |= difference
        needed = sum(1 << j for j in range(g.TUPLE_BITS) if columns[j] >> bit & 1)
        assert covered & needed == needed


def test_sweep_pass_pulse_at_wrap():
    part, op, final, pulse = sweep_after([0] * WAYS, pointer=127)
    assert part.pointer == 0 and pulse == 1


# scan
def test_threshold_targets_by_hand():
    top = m.Top()
    sizes = [100] * 3 + [1000] * 3 + [5000] * 4
    for size in sizes:
        top.histogram[0][1][m.size_bin(size)] += 1
    top.binned[0][1] = len(sizes)
    thresholds = top.scan(1)
    # targets ceil(10 * (i + 1) / 8) = 2, 3, 4, 5, 7, 8, 9
    assert thresholds[:7] == [96, 96, 960, 960, 4608, 4608, 4608]
    assert thresholds[7:] == m.RESET_THRESHOLDS[7:]
    assert sum(top.histogram[0][1]) == 0


def test_threshold_target_rounds_up():
    top = m.Top()
    top.quantile[0] = 1
    top.histogram[0][0][m.size_bin(10)] = 1
    top.histogram[0][0][m.size_bin(20)] = 1
    top.binned[0][0] = 2
    # ceil(1 * 2 / 65536) = 1, met at the first size
    assert top.scan(0)[0] == m.bin_low(m.size_bin(10))


# epochs
def test_first_boundary():
    stim = idle_lines(8, 0) + idle_lines(1100)
    events = []
    outputs, block = m.run(stim, WAYS, events=events)
    boundaries = [f["edge"] for n, f in events if n == "boundary"]
    # e3 is edge 11 and the floor length applies
    assert boundaries == []
    writes = {100: [(m.REG_EPOCH_LENGTH, 5)]}
    events = []
    outputs, block = m.run(stim, WAYS, writes, events=events)
    boundaries = [f["edge"] for n, f in events if n == "boundary"]
    assert boundaries == [11 + 1023]


# comparison sees a wrong expectation
def test_compare_catches_wrong_expectation():
    stim = idle_lines(8, 0) + idle_lines(68) + [m.stim_line(1, [packet(7, 100)] * 4)] + idle_lines(20)
    outputs, _ = m.run(stim, WAYS)
    good = [m.expect_line(1 if c >= 3 else 0, out or [None] * 4) for c, out in enumerate(outputs)]
    assert m.compare(good, good) == []
    wrong = list(good)
    wrong[88] ^= 1 << 16
    misses = m.compare(wrong, good)
    assert len(misses) == 1 and misses[0][0] == 88
    late = list(good)
    late[88], late[89] = good[89], good[88]
    assert len(m.compare(late, good)) == 8


def test_coverage_requirement_can_fail():
    run = g.Run("unit", 0, 1, WAYS)
    g.start(run)
    run.extend(200)
    run.require("a result that never comes", lambda r: r.count("forward") > 0)
    with pytest.raises(RuntimeError, match="coverage missed"):
        g.build(run)


# package agreement
def package_value(name):
    text = PACKAGE.read_text()
    match = re.search(rf"localparam\s+(?:int|logic\s*\[[^]]*\])\s+{name}\s*=\s*([^;]+);", text)
    assert match, name
    value = match.group(1).strip()
    if "'h" in value:
        return int(value.split("'h")[1], 16)
    if "'d" in value:
        return int(value.split("'d")[1])
    return int(value)


def test_package_agrees():
    assert package_value("SETS") == m.SETS
    assert package_value("BINS") == m.BINS
    assert package_value("FINAL_FIFO_DEPTH") == m.FIFO_DEPTH
    assert package_value("FINAL_HOLD_LEVEL") == m.HOLD_LEVEL
    assert package_value("HOLD_OVERRIDE_SWEEPS") == m.HOLD_OVERRIDE
    assert package_value("EPOCH_LENGTH_FLOOR") == m.EPOCH_FLOOR
    assert package_value("EPOCH_LENGTH_RESET") == m.EPOCH_RESET
    assert package_value("REG_STATUS") == m.REG_STATUS
    assert package_value("REG_QUANTILE") == m.REG_QUANTILE
    assert package_value("REG_THRESHOLD") == m.REG_THRESHOLD
    assert package_value("REG_BINNED") == m.REG_BINNED
    assert package_value("BLOCK_ID") == m.BLOCK_ID
    assert package_value("REG_REVISION") == m.REG_REVISION
    assert package_value("BASE_REVISION") == m.REVISION >> 8
    assert package_value("WAYS") == m.package_ways()


# invariants fail on bad state
def test_age_invariant_trips():
    entries = [fresh(w) for w in range(WAYS)]
    entries[1] = fresh(1, stamp=5)
    with pytest.raises(m.ModelError, match="age"):
        rank_operation(entries, 0, epoch=10, idle=3)


def test_swept_size_drop_trips():
    top = m.Top()
    top.ready = 1
    top.index = 300
    for _ in range(m.FIFO_DEPTH):
        top.fifo[2].append((0, 100, "victim"))
    top.binner_phase = 1
    top.capture_final[2] = (1, 500, "victim")
    quiet = [{"final": None, "pass": 0, "parity": 0, "ready": 1}] * 4
    top.step(quiet, [], 1000)
    assert top.drop[2] == 1
    top.binner_phase = 1
    top.capture_final[2] = (1, 500, "sweep")
    with pytest.raises(m.ModelError, match="swept size dropped"):
        top.step(quiet, [], 1001)


# top rules
def quiet_partitions(passes=(0, 0, 0, 0), finals=(None,) * 4):
    return [{"final": finals[p], "pass": passes[p], "parity": 0, "ready": 1} for p in range(4)]


def running_top(timer=0):
    top = m.Top()
    top.ready = 1
    top.index = 1000
    top.timer = timer
    top.epoch_length = m.EPOCH_FLOOR
    return top


def test_lower_epoch_length_gives_next_edge_boundary():
    top = running_top(timer=3000)
    top.epoch_length = 8000
    top.step(quiet_partitions(), [(m.REG_EPOCH_LENGTH, 2000)], 5000)
    assert top.epoch_count == 0
    top.step(quiet_partitions(), [], 5001)
    assert top.epoch_count == 1 and top.timer == 0 and top.bank == 1


def test_pass_captured_at_boundary_counts_next_time():
    top = running_top(timer=m.EPOCH_FLOOR - 1)
    top.flags = [1, 1, 1, 0]
    # partition 3's pass is captured at the boundary edge itself
    top.step(quiet_partitions(passes=(0, 0, 0, 1)), [], 100)
    top.step(quiet_partitions(), [], 101)
    assert top.epoch_count == 1 and top.epoch_id == 0
    assert top.flags == [1, 1, 1, 1]
    # a pass captured one edge before the boundary counts for it
    top = running_top(timer=m.EPOCH_FLOOR - 2)
    top.flags = [1, 1, 1, 0]
    top.step(quiet_partitions(passes=(0, 0, 0, 1)), [], 100)
    top.step(quiet_partitions(), [], 101)
    assert top.epoch_count == 1 and top.epoch_id == 1 and top.flags == [0, 0, 0, 0]


def test_binner_round_robin_and_rate():
    top = running_top()
    for p in (0, 2, 3):
        for size in (10, 20):
            top.fifo[p].append((p, size + p, "victim"))
    top.last_served = 2
    order = []
    for edge in range(12):
        before = [len(f) for f in top.fifo]
        top.step(quiet_partitions(), [], edge)
        after = [len(f) for f in top.fifo]
        served = [p for p in range(4) if after[p] < before[p]]
        order.append(served[0] if served else None)
    # one size every two edges, round robin after the last served
    assert order == [3, None, 0, None, 2, None, 3, None, 0, None, 2, None]
    assert top.binned[0][0] == 2 and top.binned[3][0] == 2


def test_hold_follows_fifo_count():
    top = running_top()
    top.binner_phase = 1
    for _ in range(8):
        top.fifo[1].append((0, 5, "victim"))
    top.step(quiet_partitions(), [], 10)
    assert top.hold == [0, 1, 0, 0]


def test_write_during_reset_waits_for_hold_off():
    # reset on lines 0..7: e1 is edge 9, so the top's first non-reset edge e3 is edge 11
    stim = [m.stim_line(0 if line < 8 else 1, [None] * 4) for line in range(120)]
    probes = {edge: [m.REG_CONTROL] for edge in range(1, 120)}
    _, block = m.run(stim, WAYS, {3: [(m.REG_CONTROL, 0x1F00)]}, probes)
    values = [block.samples[(edge, m.REG_CONTROL)] for edge in range(1, 120)]
    landed = 1 + values.index(0x1F00)
    assert landed == 11 + m.REGISTER_HOLD_OFF
    assert set(values[:landed - 1]) == {m.CONTROL_RESET}


def test_revision_is_read_only_and_fixed():
    # REVISION reads the same in reset, before and after writes to it and to 0x001C beside it
    writes = {200: [(m.REG_REVISION, 0xFFFFFFFF), (0x001C, 0xFFFFFFFF)],
              300: [(m.REG_REVISION, 0x00000000)]}
    edges = (4, 20, 199, 201, 301, 400)
    probes = {edge: [m.REG_REVISION, 0x001C, m.REG_EPOCH_COUNT] for edge in edges}
    stim = [m.stim_line(0 if line < 8 else 1, [None] * 4) for line in range(420)]
    _, block = m.run(stim, WAYS, writes, probes)
    assert [block.samples[(edge, m.REG_REVISION)] for edge in edges] == [0x00000100] * len(edges)
    assert [block.samples[(edge, 0x001C)] for edge in edges] == [0] * len(edges)
    assert block.samples[(400, m.REG_EPOCH_COUNT)] == 0


# bank activity of the workload run
ROOT = Path(__file__).resolve().parent.parent


def read_banks(path):
    edges = None
    counts = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("//"):
            continue
        words = line.split()
        if words[0] == "edges":
            edges = int(words[1])
        else:
            partition, way, bank, reads, writes = (int(word) for word in words)
            counts[(partition, way, bank)] = (reads, writes)
    return edges, counts


def test_workload_bank_counts_match_specification():
    # The committed counts come from the model. The table holds the specification's figures.
    edges, counts = read_banks(ROOT / "tests" / "cases" / "workload" / "banks.txt")
    table = dict(line.split() for line in (ROOT / "scripts" / "activity" / "workload_counts.txt")
                 .read_text().splitlines() if line.strip() and not line.startswith("#"))
    table = {key: int(value) for key, value in table.items()}
    ways = m.package_ways()
    assert edges == table["core_clock_edges"]
    assert len(counts) == m.PARTITIONS * ways * 2
    way_reads = table["way_reads_bank0"] + table["way_reads_bank1"]
    for partition in range(m.PARTITIONS):
        mine = [counts[(partition, way, bank)] for way in range(ways) for bank in range(2)]
        assert sum(reads for reads, _ in mine) == table["partition_reads"]
        assert sum(writes for _, writes in mine) == table["partition_writes"]
        for way in range(ways):
            assert counts[(partition, way, 0)][0] + counts[(partition, way, 1)][0] == way_reads
    first = [counts[(0, way, bank)] for way in range(ways) for bank in range(2)]
    assert {counts[(0, way, 0)][0] for way in range(ways)} == {table["way_reads_bank0"]}
    assert {counts[(0, way, 1)][0] for way in range(ways)} == {table["way_reads_bank1"]}
    assert min(writes for _, writes in first) == table["bank_writes_min"]
    assert max(writes for _, writes in first) == table["bank_writes_max"]


def packet_accesses(reset_line):
    """Macro reads and writes that one packet adds, with a 4-line core reset from reset_line on.
    Sweeps stay off, before and after the reset, so that nothing else moves."""
    def accesses(with_packet):
        stim = idle_lines(8, 0) + idle_lines(68)
        stim.append(m.stim_line(1, [packet(1, 100) if with_packet else None] + [None] * 3))
        stim += idle_lines(200)
        writes = {20: [(m.REG_CONTROL, 0x400)]}
        if reset_line is not None:
            for line in range(reset_line, reset_line + 4):
                stim[line] = m.stim_line(0, [None] * 4)
            writes[reset_line + 5] = [(m.REG_CONTROL, 0x400)]
        _, block = m.run(stim, WAYS, writes)
        part = block.partitions[0]
        return sum(map(sum, part.bank_reads)), sum(map(sum, part.bank_writes))
    (reads, writes), (idle_reads, idle_writes) = accesses(True), accesses(False)
    return reads - idle_reads, writes - idle_writes


def test_reset_edge_takes_pending_accesses():
    # The packet on line 76 is loaded at partition index 65 (edge 77), reads every way at index
    # 68 and writes at index 72. A reset line L reaches the partitions at index L - 10, where
    # the macros still take what was asked for before that edge.
    assert packet_accesses(None) == (WAYS, 1)
    assert packet_accesses(82) == (WAYS, 1)
    assert packet_accesses(81) == (WAYS, 0)
    assert packet_accesses(78) == (WAYS, 0)
    assert packet_accesses(77) == (0, 0)


# threshold hold
HOLD_CONTROL = m.CONTROL_RESET | m.CONTROL_HOLD
FIRST_BOUNDARY = 11 + 1023
SECOND_BOUNDARY = FIRST_BOUNDARY + m.EPOCH_FLOOR
THIRD_BOUNDARY = SECOND_BOUNDARY + m.EPOCH_FLOOR


class HoldBench:
    """Idle block with 1,024-cycle epochs, exact write edges and sizes placed in the histograms."""

    def __init__(self, writes=None, probes=None):
        writes = dict(writes or {})
        writes.setdefault(100, []).insert(0, (m.REG_EPOCH_LENGTH, m.EPOCH_FLOOR))
        self.events = []
        self.block = m.Block(WAYS, writes, probes, self.events)
        self.top = self.block.top

    def run_to(self, edge, rst_n=1):
        while self.block.edge < edge:
            self.block.step(0 if self.block.edge < 8 else rst_n, [None] * 4)

    def place(self, cls, size, count):
        """Sizes binned into the active bank, as the binner would."""
        bank = self.top.bank
        self.top.histogram[cls][bank][m.size_bin(size)] += count
        self.top.binned[cls][bank] += count

    def active(self, partition=0):
        return self.block.partitions[partition].active[:m.THRESHOLDS]

    def shadow(self, partition=0):
        return self.block.partitions[partition].shadow[:m.THRESHOLDS]

    def broadcasts(self):
        return [(f["edge"], f["held"]) for n, f in self.events if n == "broadcast"]

    def sample(self, edge, address):
        return self.block.samples[(edge, address)]


RESET_CLASS0 = m.RESET_THRESHOLDS[:m.THRESHOLDS]
SET_1408 = [m.bin_low(m.size_bin(1500))] * m.THRESHOLDS
SET_4608 = [m.bin_low(m.size_bin(5000))] * m.THRESHOLDS


def test_hold_bit_reads_back_and_reset_value():
    writes = {200: [(m.REG_CONTROL, 0xFFFFFFFF)], 300: [(m.REG_CONTROL, 0x00000002)]}
    probes = {199: [m.REG_CONTROL], 200: [m.REG_CONTROL], 300: [m.REG_CONTROL, m.REG_STATUS]}
    bench = HoldBench(writes, probes)
    bench.run_to(320)
    assert bench.sample(199, m.REG_CONTROL) == m.CONTROL_RESET
    assert bench.sample(200, m.REG_CONTROL) == 0x1F03
    assert bench.sample(300, m.REG_CONTROL) == 0x2
    assert not (bench.sample(300, m.REG_STATUS) >> 18) & 1


@pytest.mark.parametrize("offset, held", [(-500, True), (-1, True), (0, False), (1, False),
                                          (14, False), (27, False)])
def test_hold_sampled_at_broadcast_first_edge(offset, held):
    # A hold set at B+629 or earlier stops the broadcast at B+630. One applied at B+630 or later
    # acts at the next scan. A sample at B+2 would let the set of the broadcast go out at
    # offset -500.
    first = FIRST_BOUNDARY + 630
    probes = {first - 1: [m.REG_STATUS], first: [m.REG_STATUS],
              SECOND_BOUNDARY + 1: [m.REG_STATUS], SECOND_BOUNDARY + 2: [m.REG_STATUS]}
    bench = HoldBench({first + offset: [(m.REG_CONTROL, HOLD_CONTROL)]}, probes)
    bench.run_to(500)
    bench.place(0, 1500, 10)
    valid = 0
    while bench.block.edge < first + 40:
        bench.run_to(bench.block.edge + 1)
        valid += bench.top.out_thr is not None
    assert bench.broadcasts() == [(first, int(held))]
    assert valid == (0 if held else m.SLOTS)
    bench.run_to(SECOND_BOUNDARY + 3)
    pending = [(bench.sample(edge, m.REG_STATUS) >> 18) & 1
               for edge in (first - 1, first, SECOND_BOUNDARY + 1, SECOND_BOUNDARY + 2)]
    assert pending == ([0, 0, 0, 0] if held else [0, 1, 1, 0])
    assert bench.active() == (RESET_CLASS0 if held else SET_1408)
    # the next scan samples the hold that is now set
    bench.run_to(SECOND_BOUNDARY + 631)
    assert bench.broadcasts()[-1] == (SECOND_BOUNDARY + 630, 1)


def test_hold_cleared_at_broadcast_first_edge_keeps_it_held():
    first = FIRST_BOUNDARY + 630
    writes = {200: [(m.REG_CONTROL, HOLD_CONTROL)],
              first: [(m.REG_CONTROL, m.CONTROL_RESET)]}
    bench = HoldBench(writes)
    bench.run_to(500)
    bench.place(0, 1500, 10)
    bench.run_to(SECOND_BOUNDARY + 631)
    assert bench.broadcasts() == [(first, 1), (SECOND_BOUNDARY + 630, 0)]
    assert bench.active() == RESET_CLASS0
    bench.run_to(THIRD_BOUNDARY + 3)
    assert bench.active() == SET_1408


def test_threshold_changes_at_its_compare_not_at_broadcast():
    # THRESHOLD is the last computed set. During every scan it differs from the set last
    # broadcast, which the partitions hold in their shadow set until B+630.
    compare = FIRST_BOUNDARY + 119 + 2 * m.size_bin(1500)
    probes = {edge: [m.REG_THRESHOLD] for edge in (compare - 1, compare, FIRST_BOUNDARY + 629)}
    bench = HoldBench(probes=probes)
    bench.run_to(500)
    bench.place(0, 1500, 10)
    bench.run_to(FIRST_BOUNDARY + 629)
    assert bench.sample(compare - 1, m.REG_THRESHOLD) == 1024
    assert bench.sample(compare, m.REG_THRESHOLD) == SET_1408[0]
    assert bench.top.threshold[:m.THRESHOLDS] == SET_1408
    assert bench.shadow() == RESET_CLASS0
    bench.run_to(FIRST_BOUNDARY + 660)
    assert bench.shadow() == SET_1408


def test_threshold_keeps_measuring_under_hold():
    # Under the hold THRESHOLD still takes each scan's thresholds while the partitions keep
    # the set in use, so THRESHOLD reads the traffic and not the partitions.
    bench = HoldBench({200: [(m.REG_CONTROL, HOLD_CONTROL)]})
    bench.run_to(500)
    bench.place(0, 1500, 10)
    bench.run_to(SECOND_BOUNDARY - 200)
    assert bench.top.threshold[:m.THRESHOLDS] == SET_1408
    bench.place(0, 5000, 10)
    bench.run_to(THIRD_BOUNDARY + 3)
    assert bench.top.threshold[:m.THRESHOLDS] == SET_4608
    assert bench.active() == RESET_CLASS0 and bench.shadow() == RESET_CLASS0
    assert [held for _, held in bench.broadcasts()] == [1, 1]
    assert bench.top.binned[0] == [0, 0]


def test_scan_timeline_with_and_without_hold():
    for control in (m.CONTROL_RESET, HOLD_CONTROL):
        probes = {edge: [m.REG_STATUS, m.REG_BINNED]
                  for edge in (FIRST_BOUNDARY + 1, FIRST_BOUNDARY + 2, FIRST_BOUNDARY + 628,
                               FIRST_BOUNDARY + 629, FIRST_BOUNDARY + 656, FIRST_BOUNDARY + 657)}
        bench = HoldBench({200: [(m.REG_CONTROL, control)]}, probes)
        bench.run_to(500)
        bench.place(0, 1500, 10)
        bench.run_to(FIRST_BOUNDARY + 700)
        busy = [(bench.sample(edge, m.REG_STATUS) >> 16) & 1
                for edge in (FIRST_BOUNDARY + 1, FIRST_BOUNDARY + 2, FIRST_BOUNDARY + 656,
                             FIRST_BOUNDARY + 657)]
        assert busy == [0, 1, 1, 0]
        assert bench.sample(FIRST_BOUNDARY + 628, m.REG_BINNED) == 10
        assert bench.sample(FIRST_BOUNDARY + 629, m.REG_BINNED) == 0


def test_hold_set_while_pending_keeps_pending_set():
    first = FIRST_BOUNDARY + 630
    probes = {first + 100: [m.REG_STATUS], SECOND_BOUNDARY + 2: [m.REG_STATUS]}
    bench = HoldBench({first + 100: [(m.REG_CONTROL, HOLD_CONTROL)]}, probes)
    bench.run_to(500)
    bench.place(0, 1500, 10)
    bench.run_to(SECOND_BOUNDARY - 200)
    bench.place(0, 5000, 10)
    assert (bench.sample(first + 100, m.REG_STATUS) >> 18) & 1
    bench.run_to(SECOND_BOUNDARY + 3)
    assert bench.active() == SET_1408
    assert not (bench.sample(SECOND_BOUNDARY + 2, m.REG_STATUS) >> 18) & 1
    bench.run_to(THIRD_BOUNDARY + 3)
    assert bench.active() == SET_1408
    assert bench.top.threshold[:m.THRESHOLDS] == SET_4608


def test_hold_cleared_broadcasts_next_scan():
    writes = {200: [(m.REG_CONTROL, HOLD_CONTROL)],
              SECOND_BOUNDARY + 100: [(m.REG_CONTROL, m.CONTROL_RESET)]}
    bench = HoldBench(writes)
    bench.run_to(500)
    bench.place(0, 1500, 10)
    bench.run_to(SECOND_BOUNDARY + 629)
    # clearing sends nothing at once
    assert bench.active() == RESET_CLASS0 and bench.shadow() == RESET_CLASS0
    bench.run_to(THIRD_BOUNDARY - 5)
    assert bench.active() == RESET_CLASS0 and bench.shadow() == SET_1408
    bench.run_to(THIRD_BOUNDARY + 3)
    assert bench.active() == SET_1408


def test_core_reset_clears_hold_and_pending():
    first = FIRST_BOUNDARY + 630
    bench = HoldBench({first + 50: [(m.REG_CONTROL, HOLD_CONTROL)]})
    bench.run_to(500)
    bench.place(0, 1500, 10)
    bench.run_to(first + 100)
    assert bench.top.control == HOLD_CONTROL and bench.top.set_pending == 1
    reset_edge = bench.block.edge
    bench.run_to(reset_edge + 4, rst_n=0)
    bench.run_to(reset_edge + 20)
    assert bench.top.control == m.CONTROL_RESET and bench.top.set_pending == 0
    assert bench.top.threshold == m.RESET_THRESHOLDS and bench.active() == RESET_CLASS0
    # the first scan after the reset broadcasts as in release 1.0
    bench.block.pending.append((m.REG_EPOCH_LENGTH, m.EPOCH_FLOOR))
    bench.run_to(reset_edge + 200)
    bench.place(0, 5000, 10)
    bench.run_to(reset_edge + 2800)
    assert bench.broadcasts()[-1][1] == 0
    assert bench.active() == SET_4608


# edge-exact register writes
def test_exact_cycle_lands_on_its_edge():
    found = 0
    for edge in range(2000, 3000):
        cycle = g.exact_cycle(edge)
        if cycle is None:
            continue
        found += 1
        assert g.exact_landing(cycle) == edge
        assert g.LAUNCH_GAP[0] <= g.launch(cycle)[1] <= g.LAUNCH_GAP[1]
        assert g.exact_landing(cycle) - g.first_core_edge(cycle) in (10, 11)
    # one mgmt cycle in 8.4 core cycles, about half of them with a safe gap
    assert 50 <= found <= 119


def timed_run(gap):
    run = g.Run("unit", 0, 1, WAYS)
    g.start(run)
    run.write(20, m.REG_QUANTILE, 5)
    edge = next(e for e in range(g.first_core_edge(20) + gap, 5000) if g.exact_cycle(e))
    op = g.RegisterOp(g.exact_cycle(edge), True, m.REG_CONTROL, HOLD_CONTROL)
    op.timed = True
    run.registers.append(op)
    run.extend(edge + 400)
    return run, edge


def test_timed_write_keeps_its_edge_under_shift():
    run, edge = timed_run(300)
    probes = {edge - 1: [m.REG_CONTROL], edge: [m.REG_CONTROL]}
    for shift in (0,) + g.WRITE_SHIFTS:
        _, _, block = g.simulate(run, shift, probes)
        assert block.samples[(edge - 1, m.REG_CONTROL)] == m.CONTROL_RESET
        assert block.samples[(edge, m.REG_CONTROL)] == HOLD_CONTROL


def test_timed_write_behind_a_running_operation_is_refused():
    run, _ = timed_run(60)
    with pytest.raises(RuntimeError, match="edge-exact operation"):
        g.landing_windows(run)
