#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

# FIELD LAYOUT
QID_W = 17
STATE_W = 128
RECORD_W = 64
PAYLOAD_W = 61
FORMAT_COUNT = 8
CLASS_COUNT = 8
CREDIT_W = 24

FIELDS = {
    "class": (0, 3),
    "pkt_count": (3, 18),
    "depth": (21, 26),
    "credit": (47, 24),
    "head": (71, 20),
    "tail": (91, 20),
    "qid": (111, 17),
}

ENQ_FIELDS = {"qid": (0, 17), "class": (17, 3), "length": (20, 14), "pointer": (34, 20)}
CRD_FIELDS = {"qid": (0, 17), "grant": (20, 20)}
RSP_FIELDS = {"qid": (0, 17), "grants": (17, 8), "fill": (25, 1), "credit": (26, 24), "pkt_count": (50, 14)}

GRANTS_MAX = 255
RSP_PKT_MAX = (1 << 14) - 1
PKT_COUNT_MAX = (1 << 18) - 1


def get(value, name, table=FIELDS):
    lsb, width = table[name]
    return (value >> lsb) & ((1 << width) - 1)


def put(value, name, x, table=FIELDS):
    lsb, width = table[name]
    mask = ((1 << width) - 1) << lsb
    return (value & ~mask) | ((x << lsb) & mask)


def make(table, **values):
    word = 0
    for name, x in values.items():
        word = put(word, name, x, table)
    return word


def sign_extend(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


# QUEUE HASH
def queue_hash(qid):
    return (qid & 0xFF) ^ ((qid >> 8) & 0xFF) ^ ((qid >> 16) & 1)


def queue_slice(qid):
    return queue_hash(qid) & 3


def queue_set(qid):
    return queue_hash(qid) >> 2


def qid_for(slice_index, set_index, upper):
    """Queue ID with the given upper nine bits that hashes to slice and set."""
    upper &= 0x1FF
    low = ((set_index << 2) | slice_index) ^ (upper & 0xFF) ^ (upper >> 8)
    return (upper << 8) | low


# CODEC
@dataclass
class Config:
    masks: list = field(default_factory=lambda: [0] * FORMAT_COUNT)
    bases: list = field(default_factory=lambda: [0] * CLASS_COUNT)


def zigzag(delta):
    delta &= (1 << CREDIT_W) - 1
    sign = (1 << CREDIT_W) - 1 if delta >> (CREDIT_W - 1) else 0
    return ((delta << 1) & ((1 << CREDIT_W) - 1)) ^ sign


def unzigzag(z):
    sign = (1 << CREDIT_W) - 1 if z & 1 else 0
    return (z >> 1) ^ sign


def pext(value, mask):
    result = 0
    position = 0
    for bit in range(STATE_W):
        if mask >> bit & 1:
            result |= (value >> bit & 1) << position
            position += 1
    return result


def pdep(value, mask):
    result = 0
    position = 0
    for bit in range(STATE_W):
        if mask >> bit & 1:
            result |= (value >> position & 1) << bit
            position += 1
    return result


def pack(state, config):
    """Returns (record, overflow) for a state under the configuration."""
    cls = get(state, "class")
    delta = (get(state, "credit") - config.bases[cls]) & ((1 << CREDIT_W) - 1)
    coded = put(put(state, "qid", 0), "credit", zigzag(delta))
    overflow = True
    fmt = FORMAT_COUNT - 1
    for candidate in range(FORMAT_COUNT):
        if coded & ~config.masks[candidate] == 0:
            fmt = candidate
            overflow = False
            break
    payload = pext(coded & config.masks[fmt], config.masks[fmt]) & ((1 << PAYLOAD_W) - 1)
    return (fmt << PAYLOAD_W) | payload, overflow


def unpack(record, qid, config):
    fmt = record >> PAYLOAD_W
    payload = record & ((1 << PAYLOAD_W) - 1)
    coded = pdep(payload, config.masks[fmt])
    cls = get(coded, "class")
    credit = (unzigzag(get(coded, "credit")) + config.bases[cls]) & ((1 << CREDIT_W) - 1)
    return put(put(coded, "credit", credit), "qid", qid)


# UPDATES
def apply_enqueue(state, data):
    pkt_count = get(state, "pkt_count")
    if pkt_count == 0:
        state = put(state, "head", get(data, "pointer", ENQ_FIELDS))
    state = put(state, "class", get(data, "class", ENQ_FIELDS))
    state = put(state, "pkt_count", min(pkt_count + 1, PKT_COUNT_MAX))
    state = put(state, "depth", get(state, "depth") + get(data, "length", ENQ_FIELDS))
    return put(state, "tail", get(data, "pointer", ENQ_FIELDS))


def apply_grant(state, data):
    grant = sign_extend(get(data, "grant", CRD_FIELDS), 20)
    return put(state, "credit", get(state, "credit") + grant)


def response(qid, grants, fill, state):
    return make(RSP_FIELDS, qid=qid, grants=grants, fill=1 if fill else 0,
                credit=get(state, "credit"), pkt_count=min(get(state, "pkt_count"), RSP_PKT_MAX))


# MISS ENTRY
@dataclass
class MissEntry:
    """Pending deltas of a queue whose record is being fetched."""
    qid: int
    enqueues: int = 0
    bytes: int = 0
    first_pointer: int = 0
    last_pointer: int = 0
    last_class: int = 0
    credit_sum: int = 0
    grants: int = 0

    def merge(self, kind, data):
        if kind == "enq":
            if self.enqueues == 0:
                self.first_pointer = get(data, "pointer", ENQ_FIELDS)
            self.enqueues += 1
            self.bytes += get(data, "length", ENQ_FIELDS)
            self.last_pointer = get(data, "pointer", ENQ_FIELDS)
            self.last_class = get(data, "class", ENQ_FIELDS)
        else:
            self.credit_sum += sign_extend(get(data, "grant", CRD_FIELDS), 20)
            self.grants += 1
        if max(self.enqueues, self.grants) > GRANTS_MAX:
            raise RuntimeError(f"merge count of {self.qid:05x} past {GRANTS_MAX}")

    def apply(self, fetched):
        """The fill: deltas on top of the fetched state, as the pipeline applies them."""
        state = fetched
        if self.enqueues:
            if get(fetched, "pkt_count") == 0:
                state = put(state, "head", self.first_pointer)
            state = put(state, "pkt_count", min(get(state, "pkt_count") + self.enqueues, PKT_COUNT_MAX))
            state = put(state, "depth", get(state, "depth") + self.bytes)
            state = put(state, "tail", self.last_pointer)
            state = put(state, "class", self.last_class)
        return put(state, "credit", get(state, "credit") + self.credit_sum)


# ENGINE
FILL_RSP_DEPTH = 4
SLICES = 4


class Engine:
    """Transaction-level engine: cache, miss entries, record memory, fill responses and port.

    The caller decides when reads return, when a slice sends a waiting fill response to its
    register at the top, when the output register is loaded and when the port takes it, so any
    ordering that the interface allows can be replayed. Timing is not modelled.
    """

    def __init__(self, config, ways=4, sets_per_slice=64, store_depth=FILL_RSP_DEPTH):
        self.config = config
        self.ways = ways
        self.sets_per_slice = sets_per_slice
        self.store_depth = store_depth
        self.lines = {}                 # (slice, set) -> list of qids, least recent first
        self.cache = {}                 # qid -> state
        self.miss = {}                  # qid -> MissEntry
        self.memory = {}                # qid -> record
        self.reads = []                 # qids whose record read is outstanding
        self.writes = []                # (qid, record) not yet accepted by the memory
        self.stores = [[] for _ in range(SLICES)]   # fill responses waiting in each slice, oldest first
        self.registers = [None] * SLICES            # each slice's fill response register at the top
        self.hits = []                  # hit response queue, oldest first
        self.output = None              # the response shown on rsp_data
        self.overflow_count = 0
        self.takeovers = 0

    def record(self, qid):
        return self.memory.get(qid, 0)

    def can_take(self, kind, qid):
        """A slice takes an update only while no merge count can pass 255 with it: its grants not
        yet answered beyond the slice, or its enqueues not yet applied to a line, are below 255."""
        slice_index = queue_slice(qid)
        entries = [entry for entry in self.miss.values() if queue_slice(entry.qid) == slice_index]
        if kind == "enq":
            return sum(entry.enqueues for entry in entries) < GRANTS_MAX
        waiting = self.stores[slice_index] + [word for word in [self.registers[slice_index]] if word is not None]
        counted = sum(entry.grants for entry in entries) + sum(get(word, "grants", RSP_FIELDS) for word in waiting)
        return counted < GRANTS_MAX

    def update(self, kind, data):
        qid = get(data, "qid", ENQ_FIELDS)
        if not self.can_take(kind, qid):
            raise RuntimeError(f"update of {qid:05x} past its slice's merge limit")
        if qid in self.cache:
            apply = apply_enqueue if kind == "enq" else apply_grant
            self.cache[qid] = apply(self.cache[qid], data)
            self._touch(qid)
            if kind == "crd":
                self._hit_response(qid)
            return "hit"
        if qid not in self.miss:
            self.miss[qid] = MissEntry(qid)
            if not any(pending == qid for pending, _ in self.writes):
                self.reads.append(qid)
        self.miss[qid].merge(kind, data)
        return "miss"

    def accept_write(self, index=0):
        qid, record = self.writes.pop(index)
        self.memory[qid] = record
        if qid in self.miss and qid not in self.reads and not any(pending == qid for pending, _ in self.writes):
            self.reads.append(qid)

    def can_fill(self, qid):
        """A fill issues only while its slice's store has room for its response."""
        store = self.stores[queue_slice(qid)]
        return len(store) < self.store_depth or any(get(word, "qid", RSP_FIELDS) == qid for word in store)

    def fill(self, qid):
        """The read of qid returns (data as of now) and its fill installs the line."""
        if not self.can_fill(qid):
            raise RuntimeError(f"fill of {qid:05x} with its slice's fill response store full")
        self.reads.remove(qid)
        entry = self.miss.pop(qid)
        fetched = unpack(self.record(qid), qid, self.config)
        state = entry.apply(fetched)
        key = (queue_slice(qid), queue_set(qid))
        line = self.lines.setdefault(key, [])
        if len(line) == self.ways:
            victim = line.pop(0)
            record, overflow = pack(self.cache.pop(victim), self.config)
            self.overflow_count += overflow
            self.writes.append((victim, record))
        line.append(qid)
        self.cache[qid] = state
        if entry.grants:
            self._store_fill_response(qid, entry.grants, state)

    def can_send_fill(self, slice_index):
        """The slice holds its fill credit while its fill response register at the top is empty."""
        return bool(self.stores[slice_index]) and self.registers[slice_index] is None

    def send_fill(self, slice_index):
        """The oldest waiting fill response leaves its slice for the slice's register at the top."""
        if not self.can_send_fill(slice_index):
            raise RuntimeError(f"slice {slice_index} cannot send a fill response")
        self.registers[slice_index] = self.stores[slice_index].pop(0)

    def can_show(self):
        return self.output is None and (bool(self.hits) or any(word is not None for word in self.registers))

    def show(self, slice_index=None):
        """Loads the output register: the oldest hit, or with no hit waiting a fill register."""
        if self.output is not None:
            raise RuntimeError("output register still holds a response")
        if self.hits:
            self.output = self.hits.pop(0)
            return
        if slice_index is None:
            slice_index = next(index for index, word in enumerate(self.registers) if word is not None)
        if self.registers[slice_index] is None:
            raise RuntimeError(f"fill response register of slice {slice_index} is empty")
        self.output, self.registers[slice_index] = self.registers[slice_index], None

    def take(self):
        """The port takes the response shown on rsp_data."""
        if self.output is None:
            raise RuntimeError("no response shown")
        word, self.output = self.output, None
        return word

    def flush(self):
        for key in list(self.lines):
            for qid in self.lines.pop(key):
                record, overflow = pack(self.cache.pop(qid), self.config)
                self.overflow_count += overflow
                self.writes.append((qid, record))

    def quiesced(self):
        return not (self.miss or self.reads or self.writes or self.hits or self.output is not None
                    or any(self.stores) or any(word is not None for word in self.registers))

    def _touch(self, qid):
        line = self.lines[(queue_slice(qid), queue_set(qid))]
        line.remove(qid)
        line.append(qid)

    def _limited(self, grants):
        if grants > GRANTS_MAX:
            raise RuntimeError(f"response answers {grants} grants, past {GRANTS_MAX}")
        return grants

    # A hit takes over the fill response of its queue while that response waits in the slice's
    # store or in the slice's register at the top, and carries its own state, the newer one.
    # A fill response already shown on rsp_data leaves first.
    def _hit_response(self, qid):
        slice_index = queue_slice(qid)
        grants = 1
        store = self.stores[slice_index]
        for word in list(store):
            if get(word, "qid", RSP_FIELDS) == qid:
                grants += get(word, "grants", RSP_FIELDS)
                store.remove(word)
                self.takeovers += 1
        register = self.registers[slice_index]
        if register is not None and get(register, "qid", RSP_FIELDS) == qid:
            grants += get(register, "grants", RSP_FIELDS)
            self.registers[slice_index] = None
            self.takeovers += 1
        self.hits.append(response(qid, self._limited(grants), False, self.cache[qid]))

    # A fill whose queue still has a response waiting in the store adds its grants there and
    # replaces the older state.
    def _store_fill_response(self, qid, grants, state):
        store = self.stores[queue_slice(qid)]
        for index, word in enumerate(store):
            if get(word, "qid", RSP_FIELDS) == qid:
                total = self._limited(get(word, "grants", RSP_FIELDS) + grants)
                store[index] = response(qid, total, True, state)
                return
        store.append(response(qid, grants, True, state))


# VECTORS
HEADER = "// Generated by model/vqc_model.py {command}; do not edit.\n"


def low_bits(name, count):
    lsb, width = FIELDS[name]
    count = min(count, width)
    return ((1 << count) - 1) << lsb


def field_mask(widths):
    mask = 0
    for name, count in widths.items():
        mask |= low_bits(name, count)
    return mask


def traffic_config():
    """Masks and bases for the traffic runs: low bits of each field, 61 ones at most."""
    shapes = [(1, 10, 11), (2, 11, 12), (3, 12, 13), (4, 13, 14), (5, 14, 15), (6, 15, 16), (6, 16, 16), (7, 15, 16)]
    masks = [field_mask({"class": 3, "pkt_count": p, "depth": d, "credit": z, "head": 10, "tail": 10})
             for p, d, z in shapes]
    bases = [base & 0xFFFFFF for base in (0, 100, -200, 300, -400, 500, -600, 700)]
    return Config(masks, bases)


def random_mask(rng, ones):
    bits = rng.sample(range(STATE_W - QID_W), ones)
    mask = 0
    for bit in bits:
        mask |= 1 << bit
    return mask


def codec_configs(rng):
    configs = []

    # field-aligned masks, mask 7 wider than a payload
    nested = [field_mask({"class": 3, "pkt_count": 2 + 2 * f, "depth": 6 + 2 * f, "credit": 4 + 2 * f,
                          "head": 4 + f, "tail": 4 + f}) for f in range(7)]
    nested.append(field_mask({"class": 3, "pkt_count": 18, "depth": 16, "credit": 24, "head": 10, "tail": 10}))
    configs.append(Config(nested, [rng.getrandbits(CREDIT_W) for _ in range(CLASS_COUNT)]))

    # sparse random masks, one empty and one of all 111 state bits
    sparse = [random_mask(rng, ones) for ones in (20, 35, 45, 55, 61, 61)]
    sparse.insert(1, 0)
    sparse.append((1 << (STATE_W - QID_W)) - 1)
    configs.append(Config(sparse, [rng.getrandbits(CREDIT_W) for _ in range(CLASS_COUNT)]))

    # interleaved bit patterns
    patterns = [0x5555, 0xAAAA, 0x3333, 0xCCCC, 0x0F0F, 0xF0F0, 0x00FF, 0xFF00]
    interleaved = []
    for pattern in patterns:
        word = 0
        for chunk in range(8):
            word |= pattern << (16 * chunk)
        interleaved.append(word & ((1 << (STATE_W - QID_W)) - 1) | low_bits("class", 3))
    configs.append(Config(interleaved, [rng.getrandbits(CREDIT_W) for _ in range(CLASS_COUNT)]))

    # narrow masks that leave most states in format 7, with small bases
    narrow = [field_mask({"class": 3, "pkt_count": 4, "credit": 6 + f}) for f in range(7)]
    narrow.append(field_mask({"class": 3, "pkt_count": 8, "depth": 12, "credit": 12, "head": 12, "tail": 12}))
    configs.append(Config(narrow, [rng.randrange(-64, 64) & 0xFFFFFF for _ in range(CLASS_COUNT)]))
    return configs


def random_record(rng, config, kind):
    if kind == "zero":
        return 0
    fmt = rng.randrange(FORMAT_COUNT)
    ones = bin(config.masks[fmt]).count("1")
    width = min(ones, PAYLOAD_W)
    if kind == "small":
        width = min(width, 12)
    payload = rng.getrandbits(width) if width else 0
    return (fmt << PAYLOAD_W) | payload


def random_enqueue(rng, qid, kind):
    pointer = rng.getrandbits(20) if kind == "wide" else rng.getrandbits(6)
    length = rng.randrange(1, 1 << 14) if kind == "wide" else rng.randrange(1, 64)
    return make(ENQ_FIELDS, qid=qid, **{"class": rng.randrange(CLASS_COUNT)}, length=length, pointer=pointer)


def random_grant(rng, qid, kind):
    if kind == "negative":
        grant = -rng.randrange(1, 40)
    elif kind == "wide":
        grant = rng.randrange(-(1 << 19), 1 << 19)
    else:
        grant = rng.randrange(-300, 300) or 1
    return make(CRD_FIELDS, qid=qid, grant=grant & 0xFFFFF)


CASES_PER_CONFIG = 32
CASE_WORDS = 8


def codec_cases(rng, configs):
    """Each case preloads one queue's record, applies an enqueue and a grant, and expects the flushed record."""
    rows = []
    for config_index, config in enumerate(configs):
        sets_used = rng.sample(range(256), CASES_PER_CONFIG)
        for case in range(CASES_PER_CONFIG):
            hashed = sets_used[case]
            qid = qid_for(hashed & 3, hashed >> 2, rng.getrandbits(9))
            record_kind = ("zero", "small", "random", "keep")[case % 4]
            update_kind = ("narrow", "negative", "wide", "narrow")[(case // 4) % 4]
            record = random_record(rng, config, record_kind)
            fetched = unpack(record, qid, config)
            if case % 8 == 5:
                fetched_zero = put(fetched, "pkt_count", 0)
                record, _ = pack(fetched_zero, config)
                fetched = unpack(record, qid, config)
            has_enqueue = case % 3 != 2 and record_kind != "keep"
            has_grant = case % 5 != 4 or record_kind == "keep"
            enqueue = random_enqueue(rng, qid, "wide" if update_kind == "wide" else "narrow") if has_enqueue else 0
            grant = random_grant(rng, qid, update_kind) if has_grant else 0
            if record_kind == "keep":
                grant = make(CRD_FIELDS, qid=qid, grant=0)
            state = fetched
            if has_enqueue:
                state = apply_enqueue(state, enqueue)
            if has_grant:
                state = apply_grant(state, grant)
            final_record, overflow = pack(state, config)
            flags = (has_enqueue << 1) | has_grant
            rows.append([(config_index << 24) | (flags << 20) | qid, record, enqueue, grant,
                         fetched, state, final_record, int(overflow)])
    return rows


def config_words(config):
    return list(config.masks) + list(config.bases)


def write_words(path, command, words):
    with open(path, "w") as out:
        out.write(HEADER.format(command=command))
        for word in words:
            out.write(f"{word:032x}\n")


def write_vectors(directory, seed):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    command = f"vectors --seed {seed}"
    rng = random.Random(seed)
    configs = codec_configs(rng)
    cases = codec_cases(rng, configs)
    write_words(directory / "traffic_config.hex", command, config_words(traffic_config()))
    write_words(directory / "codec_config.hex", command, [w for c in configs for w in config_words(c)])
    write_words(directory / "codec_cases.hex", command, [w for row in cases for w in row])
    return configs, cases


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the VOQ state cache and record codec.")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("vectors", help="write the bench's directed vectors")
    vectors.add_argument("--out", default="tests/cases")
    vectors.add_argument("--seed", type=int, default=1)

    packer = commands.add_parser("pack", help="pack a state under the traffic configuration")
    packer.add_argument("state", type=lambda text: int(text, 16))

    unpacker = commands.add_parser("unpack", help="unpack a record under the traffic configuration")
    unpacker.add_argument("record", type=lambda text: int(text, 16))
    unpacker.add_argument("qid", type=lambda text: int(text, 0))

    args = parser.parse_args(argv)
    if args.command == "vectors":
        configs, cases = write_vectors(args.out, args.seed)
        overflows = sum(row[7] for row in cases)
        print(f"{len(configs)} configurations, {len(cases)} cases, {overflows} overflow records, in {args.out}")
    elif args.command == "pack":
        record, overflow = pack(args.state, traffic_config())
        print(f"{record:016x}{' overflow' if overflow else ''}")
    else:
        state = unpack(args.record, args.qid, traffic_config())
        print(" ".join(f"{name}={get(state, name):#x}" for name in FIELDS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
