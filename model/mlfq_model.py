# Demoter reference model

import re
import zlib
from collections import deque
from pathlib import Path

# sizes
SETS = 128
PARTITIONS = 4
CLASSES = 4
THRESHOLDS = 7
SLOTS = CLASSES * THRESHOLDS
BINS = 256
FIFO_DEPTH = 16
HOLD_LEVEL = 8
EPOCH_FLOOR = 1024
EPOCH_RESET = 65536
EPOCH_MOD = 64
HOLD_OVERRIDE = 32
PART_INIT_EDGES = 64
TOP_INIT_EDGES = 257
REGISTER_HOLD_OFF = 48
# scan timeline from its start at B+2: compares from B+119, BINNED clear at B+629,
# broadcast at B+630 to B+657
SCAN_COMPARE = 117
SCAN_CLEAR = 627
COUNT_MAX = (1 << 32) - 1
TCP = 6
FLAG_FIN = 1
FLAG_RST = 4

# register map
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_CONTROL = 0x0008
REG_INJECT = 0x000C
REG_EPOCH_LENGTH = 0x0010
REG_EPOCH_COUNT = 0x0014
REG_REVISION = 0x0018
REG_DROP_COUNT = 0x0020
REG_PARITY_COUNT = 0x0030
REG_BINNED = 0x0040
REG_QUANTILE = 0x0100
REG_THRESHOLD = 0x0200
BLOCK_ID = 0x4D4C4651
# base revision 1, metal revision 0
REVISION = 0x00000100
CONTROL_RESET = 0x00000401
CONTROL_MASK = 0x00001F03
CONTROL_HOLD = 0x00000002

RESET_THRESHOLDS = [1 << (10 + 2 * (slot % THRESHOLDS)) for slot in range(SLOTS)]
RESET_QUANTILES = [((slot % THRESHOLDS) + 1) * 8192 for slot in range(SLOTS)]


def package_ways(path=None):
    """WAYS as the RTL package sets it."""
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "mlfq_pkg.sv"
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+WAYS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise RuntimeError(f"no WAYS in {path}")
    return int(match.group(1))


# hash
def flow_hash(src_ip, dst_ip, src_port, dst_port, protocol):
    data = (src_ip.to_bytes(4, "big") + dst_ip.to_bytes(4, "big")
            + src_port.to_bytes(2, "big") + dst_port.to_bytes(2, "big")
            + bytes([protocol]))
    crc = zlib.crc32(data)
    return crc & 0x7F, (crc >> 7) & 0x1FFFFF


# histogram bins
def size_bin(size):
    if size <= 1:
        return 0
    log = size.bit_length() - 1
    if log >= 3:
        mantissa = (size >> (log - 3)) & 7
    else:
        mantissa = (size << (3 - log)) & 7
    return 8 * log + mantissa


def bin_low(index):
    return (((8 + (index & 7)) << (index >> 3)) + 7) >> 3


# descriptor
class Descriptor:
    __slots__ = ("handle", "src_ip", "dst_ip", "src_port", "dst_port",
                 "protocol", "length", "cls", "flags")

    def __init__(self, handle, src_ip, dst_ip, src_port, dst_port, protocol,
                 length, cls, flags=0):
        self.handle = handle
        self.src_ip = src_ip
        self.dst_ip = dst_ip
        self.src_port = src_port
        self.dst_port = dst_port
        self.protocol = protocol
        self.length = length
        self.cls = cls
        self.flags = flags

    def encode(self):
        return (self.handle | self.src_ip << 16 | self.dst_ip << 48
                | self.src_port << 80 | self.dst_port << 96
                | self.protocol << 112 | self.length << 120
                | self.cls << 134 | self.flags << 136)

    @classmethod
    def decode(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFFFFFF,
                   (word >> 48) & 0xFFFFFFFF, (word >> 80) & 0xFFFF,
                   (word >> 96) & 0xFFFF, (word >> 112) & 0xFF,
                   (word >> 120) & 0x3FFF, (word >> 134) & 3,
                   (word >> 136) & 0xFF)


# entry word
def make_entry(count, tag, cls, stamp, finished, invert_parity=False):
    word = (count | tag << 32 | cls << 53 | stamp << 55 | finished << 61
            | 1 << 63)
    parity = bin(word).count("1") & 1
    if invert_parity:
        parity ^= 1
    return word | parity << 62


def parity_bad(word):
    return bin(word).count("1") & 1


def entry_count(word):
    return word & COUNT_MAX


def entry_tag(word):
    return (word >> 32) & 0x1FFFFF


def entry_class(word):
    return (word >> 53) & 3


def entry_stamp(word):
    return (word >> 55) & 0x3F


def entry_finished(word):
    return (word >> 61) & 1


def entry_valid(word):
    return word >> 63


def encode_result(handle, queue, cls, new_flow, finished, error):
    return (handle | queue << 16 | cls << 19 | new_flow << 21
            | finished << 22 | error << 23)


class ModelError(AssertionError):
    pass


class TopOutputs:
    """Top registers that feed one partition."""
    __slots__ = ("sweep_enable", "idle", "inject", "final_hold", "thr_valid",
                 "thr_index", "thr_value", "epoch_swap", "epoch_id")

    def __init__(self):
        self.sweep_enable = 0
        self.idle = 0
        self.inject = 0
        self.final_hold = 0
        self.thr_valid = 0
        self.thr_index = 0
        self.thr_value = 0
        self.epoch_swap = 0
        self.epoch_id = 0


class Operation:
    __slots__ = ("kind", "index", "set", "tag", "cls", "desc", "start",
                 "read", "entries", "errors", "epoch", "hit", "best",
                 "second", "same_key", "candidate", "more",
                 "result", "new_count")

    def __init__(self, kind, index, set_index, start):
        self.kind = kind
        self.index = index
        self.set = set_index
        self.start = start
        self.tag = 0
        self.cls = 0
        self.desc = None
        self.result = None


class Record:
    __slots__ = ("set", "way", "data", "valid_entry")

    def __init__(self, set_index, way, data, valid_entry):
        self.set = set_index
        self.way = way
        self.data = data
        self.valid_entry = valid_entry


PACKET = 1
SWEEP = 2


class Partition:
    def __init__(self, number, ways, events=None, check_age=True):
        self.number = number
        self.ways = ways
        self.events = events
        self.check_age = check_age
        self.max_age = 0
        # macro reads and writes over the whole run, by way and depth bank
        self.bank_reads = [[0, 0] for _ in range(ways)]
        self.bank_writes = [[0, 0] for _ in range(ways)]
        self.reset()

    def reset_edge(self):
        """First partition edge inside a core reset: the macros still take the read and the
        write that the registers asked for before it, and then everything clears."""
        if self.index >= 0:
            self.count_access(self.index + 1)
        self.reset()

    def count_access(self, n):
        """Macro accesses at partition edge n: the read of the op three ahead, the write of the
        op seven ahead, and an init write to every bank at e5 to e68."""
        reading = self.operations.get(n - 3)
        if reading is not None:
            for way in range(self.ways):
                self.bank_reads[way][reading.set >> 6] += 1
        record = self.records.get(n - 7)
        if record is not None:
            self.bank_writes[record.way][record.set >> 6] += 1
        if 1 <= n <= PART_INIT_EDGES:
            for way in range(self.ways):
                self.bank_writes[way][0] += 1
                self.bank_writes[way][1] += 1

    def reset(self):
        self.memory = [[0] * SETS for _ in range(self.ways)]
        self.operations = {}
        self.records = {}
        self.index = -1
        self.ready = 0
        self.epoch = 0
        self.active = list(RESET_THRESHOLDS)
        self.shadow = list(RESET_THRESHOLDS)
        self.pointer = 0
        self.hold_count = 0
        self.armed = 0
        self.inputs = TopOutputs()
        self.result = None
        self.final = None
        self.pass_pulse = 0
        self.parity_pulse = 0
        self.last_sweep = -100

    # event log for coverage and tests
    def log(self, name, **fields):
        if self.events is not None:
            fields["partition"] = self.number
            fields["index"] = self.index
            self.events.append((name, fields))

    def step(self, desc_word, top):
        self.index += 1
        n = self.index
        inputs = self.inputs

        # intake
        operation = None
        if desc_word is not None and self.ready:
            desc = Descriptor.decode(desc_word)
            set_index, tag = flow_hash(desc.src_ip, desc.dst_ip, desc.src_port,
                                       desc.dst_port, desc.protocol)
            operation = Operation(PACKET, n, set_index, n % self.ways)
            operation.tag = tag
            operation.cls = desc.cls
            operation.desc = desc
        elif desc_word is not None:
            self.log("ignored")
        elif inputs.sweep_enable and self.ready and n - self.last_sweep >= 7:
            operation = Operation(SWEEP, n, self.pointer, n % self.ways)
            self.last_sweep = n
        if operation is not None:
            self.operations[n] = operation

        # P7 logic
        final = None
        pass_pulse = 0
        parity_pulse = 0
        op7 = self.operations.get(n - 6)
        if op7 is not None:
            final, pass_pulse, parity_pulse = self.decide_late(op7, inputs)

        # P6 logic
        op6 = self.operations.get(n - 5)
        if op6 is not None:
            self.decide_early(op6, inputs)

        # P8 demote
        op8 = self.operations.get(n - 7)
        if op8 is not None and op8.kind == PACKET:
            base = op8.cls * THRESHOLDS
            queue = 0
            for i in range(THRESHOLDS):
                if op8.new_count >= self.active[base + i]:
                    queue += 1
            op8.result = op8.result | queue << 16
            if self.events is not None:
                self.log("demote", cls=op8.cls, count=op8.new_count)
            if self.events is not None and self.active != RESET_THRESHOLDS:
                plain = sum(op8.new_count >= t for t in RESET_THRESHOLDS[:THRESHOLDS])
                if plain != queue:
                    self.log("queue_changed", queue=queue, plain=plain)

        # macro read and write
        self.count_access(n)
        op4 = self.operations.get(n - 3)
        if op4 is not None:
            op4.read = [self.memory[way][op4.set] for way in range(self.ways)]
        record = self.records.get(n - 7)
        if record is not None:
            self.memory[record.way][record.set] = record.data

        # outputs
        op12 = self.operations.pop(n - 11, None)
        self.result = op12.result if op12 is not None and op12.kind == PACKET else None
        self.final = final
        self.pass_pulse = pass_pulse
        self.parity_pulse = parity_pulse
        self.records.pop(n - 12, None)

        # registers
        if inputs.epoch_swap:
            self.active = list(self.shadow)
            self.epoch = inputs.epoch_id
            self.log("swap", active=tuple(self.active))
        if inputs.thr_valid:
            self.shadow[inputs.thr_index] = inputs.thr_value
        if inputs.inject:
            self.armed = 1
        if n == PART_INIT_EDGES:
            self.ready = 1
        self.inputs = top

    def overlay(self, operation, entries, errors, indices):
        for j in indices:
            record = self.records.get(j)
            if record is not None and record.set == operation.set:
                entries[record.way] = record.data
                errors[record.way] = 0

    def decide_early(self, operation, inputs):
        k = operation.index
        entries = list(operation.read)
        errors = [parity_bad(word) for word in entries]
        self.overlay(operation, entries, errors, (k - 4, k - 3, k - 2))
        epoch = self.epoch
        idle = inputs.idle or 1
        operation.entries = entries
        operation.errors = errors
        operation.epoch = epoch

        ways = self.ways
        ranks = []
        hits = []
        candidates = []
        for way in range(ways):
            word = entries[way]
            valid = word >> 63
            age = (epoch - entry_stamp(word)) % EPOCH_MOD
            finished = entry_finished(word)
            rotated = (way - operation.start) % ways
            if errors[way]:
                ranks.append((0, 0, rotated, way))
                candidates.append(way)
                continue
            if not valid:
                ranks.append((1, 0, rotated, way))
                continue
            if age > self.max_age:
                self.max_age = age
            if self.check_age and age > idle + 1:
                raise ModelError(
                    f"partition {self.number} set {operation.set} way {way}: "
                    f"age {age} above idle {idle} + 1 at index {k}")
            expired = age >= idle
            if finished:
                ranks.append((2, 0, rotated, way))
            elif expired:
                ranks.append((3, 0, rotated, way))
            else:
                ranks.append((4, -age, rotated, way))
            if expired or (finished and entry_stamp(word) != epoch):
                candidates.append(way)
            if (operation.kind == PACKET and entry_class(word) == operation.cls
                    and entry_tag(word) == operation.tag):
                hits.append(way)

        if operation.kind == PACKET:
            if len(hits) > 1:
                raise ModelError(f"partition {self.number} set {operation.set}: "
                                 f"key in ways {hits}")
            operation.hit = hits[0] if hits else None
            ranks.sort()
            operation.best = ranks[0][3]
            operation.second = ranks[1][3]
            ahead = self.operations.get(k - 1)
            operation.same_key = (ahead is not None and ahead.kind == PACKET
                                  and ahead.set == operation.set
                                  and ahead.cls == operation.cls
                                  and ahead.tag == operation.tag)
        else:
            operation.candidate = candidates[0] if candidates else None
            operation.more = len(candidates) > 1

    def is_candidate(self, word, error, epoch, idle):
        if error:
            return True
        if not word >> 63:
            return False
        stamp = entry_stamp(word)
        return ((epoch - stamp) % EPOCH_MOD >= idle
                or (entry_finished(word) and stamp != epoch))

    def decide_late(self, operation, inputs):
        k = operation.index
        entries = list(operation.entries)
        errors = list(operation.errors)
        ahead = self.records.get(k - 1)
        wrote = None
        if ahead is not None and ahead.set == operation.set:
            entries[ahead.way] = ahead.data
            errors[ahead.way] = 0
            wrote = ahead.way
        error = 1 if any(errors) else 0
        epoch = operation.epoch
        final = None
        pass_pulse = 0

        if operation.kind == PACKET:
            desc = operation.desc
            closing = desc.protocol == TCP and bool(desc.flags & (FLAG_FIN | FLAG_RST))
            if operation.same_key:
                way = ahead.way
                old = ahead.data
                hit = True
                self.log("forward", set=operation.set, way=way)
            elif operation.hit is not None and wrote != operation.hit:
                way = operation.hit
                old = entries[way]
                hit = True
            else:
                if operation.hit is not None:
                    self.log("hit_rewritten", set=operation.set, way=operation.hit)
                way = operation.best
                excluded = False
                if ahead is not None and not ahead.valid_entry and ahead.set == operation.set:
                    self.log("after_invalidate", set=operation.set, freed=ahead.way, way=way)
                if (ahead is not None and ahead.valid_entry
                        and ahead.set == operation.set and ahead.way == way):
                    way = operation.second
                    excluded = True
                    self.log("one_ahead", set=operation.set, way=way)
                old = entries[way]
                hit = False
                if errors[way]:
                    self.log("parity_victim", set=operation.set, way=way, second=excluded)
                elif old >> 63:
                    final = (entry_class(old), entry_count(old), "victim")
                    self.log("evict", set=operation.set, way=way, second=excluded,
                             cls=entry_class(old), size=entry_count(old),
                             expired=(epoch - entry_stamp(old)) % EPOCH_MOD
                             >= (inputs.idle or 1),
                             finished=entry_finished(old))
            if hit:
                count = min(entry_count(old) + desc.length, COUNT_MAX)
                finished = entry_finished(old) | closing
                data = make_entry(count, entry_tag(old), entry_class(old),
                                  epoch, finished, self.armed)
            else:
                count = desc.length
                finished = int(closing)
                data = make_entry(count, operation.tag, operation.cls, epoch,
                                  finished, self.armed)
            if self.armed:
                self.log("inject", set=operation.set, way=way)
                self.armed = 0
            self.records[k] = Record(operation.set, way, data, 1)
            operation.new_count = count
            operation.result = encode_result(desc.handle, 0, desc.cls,
                                             0 if hit else 1, finished, error)
            if error:
                self.log("table_error", set=operation.set)
        else:
            candidate = operation.candidate
            idle = inputs.idle or 1
            if candidate is None:
                self.hold_count = 0
                advance = True
            else:
                still = self.is_candidate(entries[candidate], errors[candidate],
                                          epoch, idle)
                override = self.hold_count >= HOLD_OVERRIDE
                if still and (not inputs.final_hold or override):
                    old = entries[candidate]
                    if errors[candidate]:
                        self.log("scrub", set=operation.set, way=candidate,
                                 override=override and inputs.final_hold)
                    elif old >> 63:
                        final = (entry_class(old), entry_count(old),
                                 "override" if override and inputs.final_hold else "sweep")
                        self.log("sweep", set=operation.set, way=candidate,
                                 cls=entry_class(old), size=entry_count(old),
                                 finished=entry_finished(old),
                                 rewritten=wrote == candidate,
                                 override=override and inputs.final_hold)
                    self.records[k] = Record(operation.set, candidate, 0, 0)
                    self.hold_count = 0
                    advance = not operation.more
                elif still:
                    self.hold_count = min(self.hold_count + 1, HOLD_OVERRIDE)
                    self.log("held", set=operation.set)
                    advance = False
                else:
                    self.log("recheck", set=operation.set, way=candidate)
                    advance = False
            if advance:
                if self.pointer == SETS - 1:
                    pass_pulse = 1
                    self.log("pass")
                self.pointer = (self.pointer + 1) % SETS
        return final, pass_pulse, error


class Top:
    def __init__(self, events=None):
        self.events = events
        self.reset()

    def reset(self):
        self.index = -1
        self.edge = 0
        self.ready = 0
        self.control = CONTROL_RESET
        self.epoch_length = EPOCH_RESET
        self.quantile = list(RESET_QUANTILES)
        self.threshold = list(RESET_THRESHOLDS)
        self.binned = [[0, 0] for _ in range(CLASSES)]
        self.drop = [0] * PARTITIONS
        self.parity = [0] * PARTITIONS
        self.epoch_count = 0
        self.inject_pulse = 0
        self.capture_final = [None] * PARTITIONS
        self.capture_pass = [0] * PARTITIONS
        self.capture_parity = [0] * PARTITIONS
        self.capture_ready = [0] * PARTITIONS
        self.fifo = [deque() for _ in range(PARTITIONS)]
        self.hold = [1] * PARTITIONS
        self.binner_phase = 0
        self.last_served = PARTITIONS - 1
        self.timer = 0
        self.bank = 0
        self.epoch_id = 0
        self.flags = [0] * PARTITIONS
        self.histogram = [[[0] * BINS for _ in range(2)] for _ in range(CLASSES)]
        self.scan_at = None
        self.scan_bank = 0
        self.scan_busy = 0
        self.broadcast = deque()
        self.broadcast_held = 0
        self.set_pending = 0
        self.clear_at = None
        self.updates = {}
        self.out_sweep_enable = 0
        self.out_idle = 0
        self.out_inject = 0
        self.out_thr = None
        self.out_swap = 0
        self.boundaries = []

    def log(self, name, **fields):
        if self.events is not None:
            fields["index"] = self.index
            fields.setdefault("edge", self.edge)
            self.events.append((name, fields))

    def outputs(self):
        result = []
        for p in range(PARTITIONS):
            out = TopOutputs()
            out.sweep_enable = self.out_sweep_enable
            out.idle = self.out_idle
            out.inject = (self.out_inject >> p) & 1
            out.final_hold = self.hold[p]
            if self.out_thr is not None:
                out.thr_valid = 1
                out.thr_index, out.thr_value = self.out_thr
            out.epoch_swap = self.out_swap
            out.epoch_id = self.epoch_id
            result.append(out)
        return result

    def step(self, partitions, writes, edge):
        self.edge = edge
        self.index += 1
        t = self.index
        initializing = not self.ready
        counts = [len(f) for f in self.fifo]

        # binner issue
        if self.binner_phase != 1 and not initializing and any(counts):
            for d in range(1, PARTITIONS + 1):
                p = (self.last_served + d) % PARTITIONS
                if counts[p]:
                    break
            cls, size, _ = self.fifo[p].popleft()
            self.last_served = p
            index = size_bin(size)
            bins = self.histogram[cls][self.bank]
            bins[index] = min(bins[index] + 1, COUNT_MAX)
            self.binned[cls][self.bank] = min(self.binned[cls][self.bank] + 1, COUNT_MAX)
            self.log("binned", partition=p, cls=cls, size=size, bank=self.bank, edge=edge)
            self.binner_phase = 1
        else:
            self.binner_phase = 2 if self.binner_phase == 1 else 0

        # final-size intake
        for p in range(PARTITIONS):
            if self.capture_final[p] is not None:
                if counts[p] >= FIFO_DEPTH:
                    self.drop[p] = min(self.drop[p] + 1, COUNT_MAX)
                    origin = self.capture_final[p][2]
                    if origin == "sweep":
                        raise ModelError(f"partition {p}: swept size dropped at edge {edge}")
                    self.log("drop", partition=p, edge=edge, origin=origin)
                else:
                    self.fifo[p].append(self.capture_final[p])
            if self.capture_parity[p]:
                self.parity[p] = min(self.parity[p] + 1, COUNT_MAX)

        # final hold
        self.hold = [1 if counts[p] >= HOLD_LEVEL or initializing else 0
                     for p in range(PARTITIONS)]

        # epoch timer
        length = max(self.epoch_length, EPOCH_FLOOR)
        if self.timer >= length - 1 and not initializing:
            self.timer = 0
            done = all(self.flags[p] or self.capture_pass[p] for p in range(PARTITIONS))
            if done:
                self.epoch_id = (self.epoch_id + 1) % EPOCH_MOD
                self.flags = [0] * PARTITIONS
            else:
                self.flags = [self.flags[p] | self.capture_pass[p]
                              for p in range(PARTITIONS)]
            self.scan_bank = self.bank
            self.bank ^= 1
            self.epoch_count = min(self.epoch_count + 1, COUNT_MAX)
            self.out_swap = 1
            self.scan_at = t + 2
            self.boundaries.append(edge)
            self.log("boundary", edge=edge, epoch_id=self.epoch_id, advanced=done)
        else:
            self.timer += 1
            self.flags = [self.flags[p] | self.capture_pass[p]
                          for p in range(PARTITIONS)]
            self.out_swap = 0

        # scan and broadcast
        self.out_thr = None
        for slot, value in self.updates.pop(t, ()):
            self.threshold[slot] = value
        if self.broadcast:
            # The hold is sampled at the first edge of the broadcast, before this edge's writes.
            if len(self.broadcast) == SLOTS:
                self.broadcast_held = (self.control & CONTROL_HOLD) >> 1
                self.set_pending = 1 - self.broadcast_held
                self.log("broadcast", edge=edge, held=self.broadcast_held)
            item = self.broadcast.popleft()
            if not self.broadcast_held:
                self.out_thr = item
            if not self.broadcast:
                self.scan_busy = 0
        if self.clear_at == t:
            for cls in range(CLASSES):
                self.binned[cls][self.scan_bank] = 0
            self.clear_at = None
            self.broadcast.extend(enumerate(self.next_thresholds))
        if self.scan_at == t:
            self.scan_at = None
            self.scan_busy = 1
            self.set_pending = 0
            self.next_thresholds = self.scan(self.scan_bank)
            self.clear_at = t + SCAN_CLEAR

        # top outputs
        self.out_sweep_enable = self.control & 1
        self.out_idle = (self.control >> 8) & 0x1F
        self.out_inject = self.inject_pulse
        self.inject_pulse = 0

        # captures
        for p, part in enumerate(partitions):
            self.capture_final[p] = part["final"]
            self.capture_pass[p] = part["pass"]
            self.capture_parity[p] = part["parity"]
            self.capture_ready[p] = part["ready"]

        # init
        if t == TOP_INIT_EDGES:
            self.ready = 1

        # register writes
        for address, value in writes:
            self.write(address, value)

    def scan(self, bank):
        """Thresholds of a scan starting now, with THRESHOLD's updates at their compares."""
        start = self.index
        thresholds = list(self.threshold)
        self.updates = {}
        for cls in range(CLASSES):
            total = self.binned[cls][bank]
            bins = self.histogram[cls][bank]
            if total:
                targets = [-(-self.quantile[cls * THRESHOLDS + i] * total // 65536)
                           for i in range(THRESHOLDS)]
                found = [None] * THRESHOLDS
                running = 0
                for index in range(BINS):
                    running = (running + bins[index]) & ((1 << 40) - 1)
                    for i in range(THRESHOLDS):
                        if found[i] is None and running >= targets[i]:
                            found[i] = index
                for i in range(THRESHOLDS):
                    if found[i] is None:
                        raise ModelError(f"class {cls} target {targets[i]} not reached")
                    thresholds[cls * THRESHOLDS + i] = bin_low(found[i])
                    at = start + SCAN_COMPARE + 2 * found[i]
                    self.updates.setdefault(at, []).append((cls * THRESHOLDS + i, bin_low(found[i])))
            self.histogram[cls][bank] = [0] * BINS
        self.log("scan", bank=bank, totals=[self.binned[c][bank] for c in range(CLASSES)],
                 thresholds=thresholds)
        return thresholds

    def write(self, address, value):
        if address == REG_CONTROL:
            self.control = value & CONTROL_MASK
        elif address == REG_INJECT:
            self.inject_pulse = value & 0xF
        elif address == REG_EPOCH_LENGTH:
            self.epoch_length = value & 0xFFFFFFFF
        elif REG_QUANTILE <= address < REG_QUANTILE + 4 * SLOTS and address % 4 == 0:
            self.quantile[(address - REG_QUANTILE) // 4] = value & 0xFFFF

    def read(self, address):
        ready = all(self.capture_ready)
        if address == REG_ID:
            return BLOCK_ID
        if address == REG_STATUS:
            parts = sum(self.capture_ready[p] << p for p in range(PARTITIONS))
            return ((1 if ready and self.ready else 0) | self.ready << 1 | parts << 2
                    | self.epoch_id << 8 | self.scan_busy << 16 | self.bank << 17
                    | self.set_pending << 18)
        if address == REG_CONTROL:
            return self.control
        if address == REG_EPOCH_LENGTH:
            return self.epoch_length
        if address == REG_EPOCH_COUNT:
            return self.epoch_count
        if address == REG_REVISION:
            return REVISION
        if address % 4:
            return 0
        if REG_DROP_COUNT <= address < REG_DROP_COUNT + 16:
            return self.drop[(address - REG_DROP_COUNT) // 4]
        if REG_PARITY_COUNT <= address < REG_PARITY_COUNT + 16:
            return self.parity[(address - REG_PARITY_COUNT) // 4]
        if REG_BINNED <= address < REG_BINNED + 32:
            slot = (address - REG_BINNED) // 4
            return self.binned[slot // 2][slot % 2]
        if REG_QUANTILE <= address < REG_QUANTILE + 4 * SLOTS:
            return self.quantile[(address - REG_QUANTILE) // 4]
        if REG_THRESHOLD <= address < REG_THRESHOLD + 4 * SLOTS:
            return self.threshold[(address - REG_THRESHOLD) // 4]
        return 0


class Block:
    """The demoter at its core-domain pins, one call per core edge."""

    def __init__(self, ways=None, writes=None, probes=None, events=None,
                 check_age=True):
        self.ways = ways if ways is not None else package_ways()
        self.events = events
        self.partitions = [Partition(p, self.ways, events, check_age)
                           for p in range(PARTITIONS)]
        self.top = Top(events)
        self.sync_first = 0
        self.sync_out = 0
        self.part_rst_n = 0
        self.edge = 0
        self.writes = dict(writes or {})
        self.pending = []
        self.hold_off = 0
        self.probes = probes or {}
        self.samples = {}
        self.top_resets = 0

    def step(self, rst_n, descriptors):
        self.edge += 1
        n = self.edge
        top_reset = rst_n == 0 or self.sync_out == 0
        part_reset = self.part_rst_n == 0

        # values held before the edge
        top_outputs = self.top.outputs()
        part_outputs = [{"final": part.final, "pass": part.pass_pulse,
                         "parity": part.parity_pulse, "ready": part.ready}
                        for part in self.partitions]

        for p, part in enumerate(self.partitions):
            if part_reset:
                part.reset_edge()
            else:
                part.step(descriptors[p], top_outputs[p])

        # register writes wait out a core reset and the register file's hold-off after it
        self.pending.extend(self.writes.pop(n, []))
        if top_reset:
            self.top.reset()
            self.hold_off = REGISTER_HOLD_OFF
        elif self.hold_off:
            self.top.step(part_outputs, [], n)
            self.hold_off -= 1
        else:
            self.top.step(part_outputs, self.pending, n)
            self.pending = []

        if rst_n == 0:
            self.sync_first = 0
            self.sync_out = 0
        else:
            self.sync_out = self.sync_first
            self.sync_first = 1
        self.part_rst_n = 0 if top_reset else 1

        for address in self.probes.get(n, ()):
            self.samples[(n, address)] = self.top.read(address)

        return [part.result for part in self.partitions]


# vector lines
def stim_line(rst_n, descriptors):
    word = rst_n << 580
    for p, desc in enumerate(descriptors):
        if desc is not None:
            word |= (1 << 144 | desc) << (145 * p)
    return word


def split_stim(word):
    rst_n = (word >> 580) & 1
    descriptors = []
    for p in range(PARTITIONS):
        lane = (word >> (145 * p)) & ((1 << 145) - 1)
        descriptors.append(lane & ((1 << 144) - 1) if lane >> 144 else None)
    return rst_n, descriptors


def expect_line(check, results):
    word = check << 100
    for p, result in enumerate(results):
        if result is not None:
            word |= (1 << 24 | result) << (25 * p)
    return word


def run(stim, ways=None, writes=None, probes=None, events=None, check_age=True):
    """Expected result words per cycle: entry c holds the pins after edge c."""
    block = Block(ways, writes, probes, events, check_age)
    outputs = [None]
    for word in stim[:-1]:
        rst_n, descriptors = split_stim(word)
        outputs.append(block.step(rst_n, descriptors))
    return outputs, block


def compare(expected, observed):
    """Mismatching cycles between two result streams, bench style."""
    misses = []
    for cycle, (want, got) in enumerate(zip(expected, observed)):
        if not (want >> 100) & 1:
            continue
        for p in range(PARTITIONS):
            a = (want >> (25 * p)) & ((1 << 25) - 1)
            b = (got >> (25 * p)) & ((1 << 25) - 1)
            if a >> 24 != b >> 24 or (a >> 24 and a != b):
                misses.append((cycle, p, a, b))
    return misses
