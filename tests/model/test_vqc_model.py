import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import vqc_model as m  # noqa: E402


def random_state(rng, config, fmt):
    """A state whose packed form is exactly covered by mask fmt."""
    coded = m.pdep(rng.getrandbits(m.PAYLOAD_W), config.masks[fmt])
    cls = m.get(coded, "class")
    credit = (m.unzigzag(m.get(coded, "credit")) + config.bases[cls]) & 0xFFFFFF
    return m.put(coded, "credit", credit)


def lowest_cover(coded, config):
    for fmt in range(8):
        if coded & ~config.masks[fmt] == 0:
            return fmt
    return None


# ZIGZAG
def test_zigzag_small_deltas_have_low_bits():
    assert m.zigzag(0) == 0
    assert m.zigzag(-1 & 0xFFFFFF) == 1
    assert m.zigzag(1) == 2
    assert m.zigzag(-2 & 0xFFFFFF) == 3
    assert m.zigzag(-(1 << 23) & 0xFFFFFF) == 0xFFFFFF


def test_zigzag_round_trip():
    rng = random.Random(3)
    for delta in list(range(-600, 600)) + [rng.getrandbits(24) for _ in range(2000)]:
        delta &= 0xFFFFFF
        assert m.unzigzag(m.zigzag(delta)) == delta


# PARALLEL EXTRACT AND DEPOSIT
def test_pext_pdep_round_trip():
    rng = random.Random(5)
    for _ in range(500):
        mask = rng.getrandbits(128) & rng.getrandbits(128)
        value = rng.getrandbits(128)
        gathered = m.pext(value, mask)
        assert gathered < 1 << bin(mask).count("1")
        assert m.pdep(gathered, mask) == value & mask


def test_pext_takes_lowest_bit_first():
    assert m.pext(0b1010_0000, 0b1111_0000) == 0b1010
    assert m.pdep(0b01, 0b1001_0000) == 0b0001_0000


# CODEC
def test_record_zero_is_zero_state_with_class_zero_base():
    config = m.traffic_config()
    config.bases[0] = 0x123456
    state = m.unpack(0, 77, config)
    assert m.get(state, "credit") == 0x123456
    assert m.get(state, "qid") == 77
    assert m.put(m.put(state, "credit", 0), "qid", 0) == 0


@pytest.mark.parametrize("fmt", range(8))
def test_covered_state_round_trips_in_lowest_format(fmt):
    rng = random.Random(fmt)
    config = m.traffic_config()
    for _ in range(200):
        state = m.put(random_state(rng, config, fmt), "qid", rng.getrandbits(17))
        record, overflow = m.pack(state, config)
        assert not overflow
        coded = m.put(m.put(state, "qid", 0), "credit",
                      m.zigzag(m.get(state, "credit") - config.bases[m.get(state, "class")]))
        assert record >> 61 == lowest_cover(coded, config)
        assert m.unpack(record, m.get(state, "qid"), config) == state


def test_negative_delta_packs_in_low_format():
    config = m.traffic_config()
    state = m.put(m.put(0, "class", 2), "credit", (config.bases[2] - 5) & 0xFFFFFF)
    record, overflow = m.pack(state, config)
    assert not overflow and record >> 61 == 0
    assert m.unpack(record, 0, config) == state


def test_uncovered_state_overflows_into_format_seven():
    config = m.traffic_config()
    state = m.put(m.put(0, "tail", 1 << 19), "pkt_count", 1)
    record, overflow = m.pack(state, config)
    assert overflow and record >> 61 == 7
    restored = m.unpack(record, 0, config)
    assert m.get(restored, "tail") == 0
    assert m.get(restored, "pkt_count") == 1


def test_mask_wider_than_payload_loses_upper_bits():
    wide = ((1 << 47) - 1) | (((1 << 30) - 1) << 71)
    config = m.Config([0] * 7 + [wide], [0] * 8)
    state = (1 << 85) | (1 << 80) | 0b101
    record, overflow = m.pack(state, config)
    assert not overflow and record >> 61 == 7
    assert m.unpack(record, 0, config) == (1 << 80) | 0b101


def test_empty_mask_covers_only_zero():
    config = m.Config([0, (1 << 111) - 1] + [0] * 6, [0] * 8)
    assert m.pack(0, config) == (0, False)
    record, overflow = m.pack(1 << 5, config)
    assert record >> 61 == 1 and not overflow


# UPDATES AND MERGES
def random_update(rng, qid):
    if rng.random() < 0.5:
        return "enq", m.make(m.ENQ_FIELDS, qid=qid, **{"class": rng.randrange(8)},
                             length=rng.randrange(1, 1 << 14), pointer=rng.getrandbits(20))
    return "crd", m.make(m.CRD_FIELDS, qid=qid, grant=rng.getrandbits(20))


def sequential(state, updates):
    for kind, data in updates:
        state = m.apply_enqueue(state, data) if kind == "enq" else m.apply_grant(state, data)
    return state


def test_enqueue_sets_head_only_on_empty_queue():
    first = m.make(m.ENQ_FIELDS, qid=1, length=10, pointer=0x111)
    second = m.make(m.ENQ_FIELDS, qid=1, length=20, pointer=0x222)
    state = m.apply_enqueue(m.apply_enqueue(0, first), second)
    assert m.get(state, "head") == 0x111 and m.get(state, "tail") == 0x222
    assert m.get(state, "pkt_count") == 2 and m.get(state, "depth") == 30


def test_pkt_count_holds_at_its_largest_value():
    pointers = [0x300 + index for index in range(5)]
    fetched = m.put(m.put(m.put(m.put(0, "pkt_count", m.PKT_COUNT_MAX - 2), "head", 0x111), "tail", 0x222), "depth", 10)
    updates = [("enq", m.make(m.ENQ_FIELDS, qid=5, length=1, pointer=pointer)) for pointer in pointers]
    state = sequential(fetched, updates)
    assert m.get(state, "pkt_count") == m.PKT_COUNT_MAX
    assert m.get(state, "head") == 0x111 and m.get(state, "tail") == 0x304 and m.get(state, "depth") == 15
    entry = m.MissEntry(5)
    for kind, data in updates:
        entry.merge(kind, data)
    assert entry.apply(fetched) == state


def test_grant_is_sign_extended():
    state = m.apply_grant(m.put(0, "credit", 10), m.make(m.CRD_FIELDS, qid=0, grant=(-25) & 0xFFFFF))
    assert m.get(state, "credit") == (-15) & 0xFFFFFF


def test_merged_deltas_equal_sequential_updates():
    rng = random.Random(11)
    for trial in range(300):
        count = rng.choice([0, 1, rng.getrandbits(12), m.PKT_COUNT_MAX - rng.randrange(12), m.PKT_COUNT_MAX])
        fetched = m.put(rng.getrandbits(111), "pkt_count", count)
        updates = [random_update(rng, 9) for _ in range(rng.randrange(1, 12))]
        entry = m.MissEntry(9)
        for kind, data in updates:
            entry.merge(kind, data)
        assert entry.apply(fetched) == sequential(fetched, updates), trial


def test_merge_count_past_255_is_refused():
    entry = m.MissEntry(3)
    for _ in range(255):
        entry.merge("crd", m.make(m.CRD_FIELDS, qid=3, grant=1))
    with pytest.raises(RuntimeError):
        entry.merge("crd", m.make(m.CRD_FIELDS, qid=3, grant=1))


# ENGINE
def run_engine(seed, operations=3000, queues=40, store_depth=m.FILL_RSP_DEPTH):
    """Random updates, returns, writes, fill sends and port steps in any order the interface allows."""
    rng = random.Random(seed)
    config = m.traffic_config()
    engine = m.Engine(config, ways=2, sets_per_slice=64, store_depth=store_depth)
    qids = [m.qid_for(rng.randrange(4), rng.randrange(2), rng.getrandbits(9)) for _ in range(queues)]
    truth = {}
    credits = {}
    responses = []
    for _ in range(operations):
        action = rng.random()
        if action < 0.45:
            qid = rng.choice(qids)
            kind = "enq" if rng.random() < 0.5 else "crd"
            if kind == "enq":
                data = m.make(m.ENQ_FIELDS, qid=qid, **{"class": rng.randrange(8)},
                              length=rng.randrange(1, 30), pointer=rng.getrandbits(10))
            else:
                data = m.make(m.CRD_FIELDS, qid=qid, grant=rng.randrange(1, 50))
            if not engine.can_take(kind, qid):
                continue
            state = truth.get(qid, m.unpack(0, qid, config))
            truth[qid] = m.apply_enqueue(state, data) if kind == "enq" else m.apply_grant(state, data)
            if kind == "crd":
                credits.setdefault(qid, []).append(m.get(truth[qid], "credit"))
            engine.update(kind, data)
        elif action < 0.6:
            ready = [qid for qid in engine.reads if engine.can_fill(qid)]
            if ready:
                engine.fill(rng.choice(ready))
        elif action < 0.7 and engine.writes:
            engine.accept_write(0)
        elif action < 0.8:
            senders = [index for index in range(m.SLICES) if engine.can_send_fill(index)]
            if senders:
                engine.send_fill(rng.choice(senders))
        elif action < 0.9:
            if engine.can_show():
                loaded = [index for index, word in enumerate(engine.registers) if word is not None]
                engine.show(rng.choice(loaded) if loaded else None)
        elif engine.output is not None:
            responses.append(engine.take())
    drain_engine(engine, responses)
    engine.flush()
    while engine.writes:
        engine.accept_write(0)
    assert engine.quiesced()
    return engine, config, truth, credits, responses


def drain_engine(engine, responses):
    while not engine.quiesced():
        if engine.writes:
            engine.accept_write(0)
        elif engine.output is not None:
            responses.append(engine.take())
        elif engine.can_show():
            engine.show()
        elif any(engine.can_send_fill(index) for index in range(m.SLICES)):
            engine.send_fill(next(index for index in range(m.SLICES) if engine.can_send_fill(index)))
        elif engine.reads:
            engine.fill(next(qid for qid in engine.reads if engine.can_fill(qid)))


def check_answers(credits, responses):
    """Every grant answered exactly once, in stream order, with the credit after its last grant."""
    answered = {}
    for word in responses:
        qid = m.get(word, "qid", m.RSP_FIELDS)
        count = m.get(word, "grants", m.RSP_FIELDS)
        assert 1 <= count <= 255
        done = answered.get(qid, 0) + count
        assert done <= len(credits[qid])
        assert m.get(word, "credit", m.RSP_FIELDS) == credits[qid][done - 1]
        answered[qid] = done
    assert answered == {qid: len(values) for qid, values in credits.items()}


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_engine_final_records_hold_every_update(seed):
    engine, config, truth, _, _ = run_engine(seed)
    for qid, state in truth.items():
        assert m.unpack(engine.record(qid), qid, config) == state


@pytest.mark.parametrize("seed,depth", [(1, 4), (2, 4), (3, 4), (4, 1), (5, 2)])
def test_engine_answers_every_grant_in_order(seed, depth):
    engine, _, _, credits, responses = run_engine(seed, store_depth=depth)
    check_answers(credits, responses)
    assert engine.takeovers > 0


def grant(qid, value):
    return m.make(m.CRD_FIELDS, qid=qid, grant=value)


def test_engine_holds_grants_at_the_merge_limit():
    """A slice takes no more grants while 255 of them wait in it or in its fill response register."""
    engine = m.Engine(m.traffic_config())
    qid = m.qid_for(1, 5, 7)
    other = m.qid_for(1, 6, 7)
    taken = 0
    for _ in range(300):
        if engine.can_take("crd", qid):
            engine.update("crd", grant(qid, 1))
            taken += 1
    assert taken == m.GRANTS_MAX
    assert not engine.can_take("crd", other) and engine.can_take("enq", other)
    engine.fill(qid)
    engine.send_fill(1)
    assert not engine.can_take("crd", other)
    engine.show(1)
    assert engine.can_take("crd", other)
    assert m.get(engine.take(), "grants", m.RSP_FIELDS) == m.GRANTS_MAX


def fetched_with_grants(engine, qid, values):
    for value in values:
        engine.update("crd", grant(qid, value))
    engine.fill(qid)


def test_hit_takes_over_fill_response_waiting_in_its_slice():
    engine = m.Engine(m.traffic_config())
    qid = m.qid_for(1, 5, 3)
    fetched_with_grants(engine, qid, (5, 7))
    assert len(engine.stores[1]) == 1 and not engine.hits
    engine.update("crd", grant(qid, 11))
    assert not engine.stores[1] and len(engine.hits) == 1
    word = engine.hits[0]
    assert m.get(word, "grants", m.RSP_FIELDS) == 3
    assert m.get(word, "fill", m.RSP_FIELDS) == 0
    assert m.get(word, "credit", m.RSP_FIELDS) == 23


def test_hit_takes_over_fill_response_in_its_register_at_the_top():
    engine = m.Engine(m.traffic_config())
    qid = m.qid_for(2, 9, 4)
    fetched_with_grants(engine, qid, (5, 7))
    engine.send_fill(2)
    engine.update("crd", grant(qid, 11))
    assert engine.registers[2] is None and engine.can_send_fill(2) is False
    assert [m.get(word, "grants", m.RSP_FIELDS) for word in engine.hits] == [3]


def test_fill_response_shown_leaves_before_a_later_hit():
    engine = m.Engine(m.traffic_config())
    qid = m.qid_for(2, 9, 4)
    fetched_with_grants(engine, qid, (5, 7))
    engine.send_fill(2)
    engine.show(2)
    engine.update("crd", grant(qid, 11))
    first = engine.take()
    engine.show()
    second = engine.take()
    assert (m.get(first, "fill", m.RSP_FIELDS), m.get(first, "grants", m.RSP_FIELDS)) == (1, 2)
    assert (m.get(second, "fill", m.RSP_FIELDS), m.get(second, "credit", m.RSP_FIELDS)) == (0, 23)


def test_hits_go_first():
    engine = m.Engine(m.traffic_config())
    cached = m.qid_for(0, 1, 5)
    missed = m.qid_for(0, 2, 5)
    fetched_with_grants(engine, cached, (1,))
    engine.send_fill(0)
    engine.show(0)
    engine.take()
    fetched_with_grants(engine, missed, (2,))
    engine.send_fill(0)
    engine.update("crd", grant(cached, 3))
    engine.show(0)
    assert m.get(engine.take(), "qid", m.RSP_FIELDS) == cached
    engine.show(0)
    assert m.get(engine.take(), "qid", m.RSP_FIELDS) == missed


@pytest.mark.parametrize("step", ["store", "register", "shown"])
def test_take_over_and_send_answer_each_grant_once(step):
    engine = m.Engine(m.traffic_config())
    qid = m.qid_for(0, 3, 8)
    credits = {qid: []}
    total = 0
    for value in (4, 6, 9):
        engine.update("crd", grant(qid, value))
        total += value
        credits[qid].append(total)
    engine.fill(qid)
    if step in ("register", "shown"):
        engine.send_fill(0)
    if step == "shown":
        engine.show(0)
    engine.update("crd", grant(qid, 2))
    credits[qid].append(total + 2)
    responses = []
    drain_engine(engine, responses)
    check_answers(credits, responses)
    assert len(responses) == (2 if step == "shown" else 1)


def test_one_slice_sends_one_fill_response_at_a_time():
    engine = m.Engine(m.traffic_config())
    first = m.qid_for(3, 1, 10)
    second = m.qid_for(3, 2, 10)
    for qid in (first, second):
        fetched_with_grants(engine, qid, (1,))
    engine.send_fill(3)
    assert not engine.can_send_fill(3)
    with pytest.raises(RuntimeError):
        engine.send_fill(3)
    engine.show(3)
    assert engine.can_send_fill(3)


def test_store_full_holds_fills():
    engine = m.Engine(m.traffic_config(), store_depth=2)
    qids = [m.qid_for(1, index, 20) for index in range(3)]
    for qid in qids:
        engine.update("crd", grant(qid, 1))
    engine.fill(qids[0])
    engine.fill(qids[1])
    assert not engine.can_fill(qids[2])
    with pytest.raises(RuntimeError):
        engine.fill(qids[2])
    engine.send_fill(1)
    assert engine.can_fill(qids[2])


def test_refill_adds_to_the_waiting_response_of_its_queue():
    engine = m.Engine(m.traffic_config(), ways=1)
    qid = m.qid_for(0, 0, 1)
    other = m.qid_for(0, 0, 2)
    fetched_with_grants(engine, qid, (3,))
    fetched_with_grants(engine, other, (1,))
    engine.update("crd", grant(qid, 5))
    engine.accept_write(0)
    engine.fill(qid)
    store = engine.stores[0]
    assert [m.get(word, "qid", m.RSP_FIELDS) for word in store] == [qid, other]
    assert m.get(store[0], "grants", m.RSP_FIELDS) == 2
    assert m.get(store[0], "credit", m.RSP_FIELDS) == 8


def test_miss_on_pending_writeback_waits_for_the_write():
    config = m.traffic_config()
    engine = m.Engine(config, ways=1)
    first = m.qid_for(0, 0, 1)
    second = m.qid_for(0, 0, 2)
    engine.update("crd", m.make(m.CRD_FIELDS, qid=first, grant=3))
    engine.fill(first)
    engine.update("crd", m.make(m.CRD_FIELDS, qid=second, grant=4))
    engine.fill(second)
    engine.update("crd", m.make(m.CRD_FIELDS, qid=first, grant=5))
    assert first not in engine.reads
    engine.accept_write(0)
    assert first in engine.reads
    engine.fill(first)
    assert m.get(engine.cache[first], "credit") == 8


# HASH AND VECTORS
def test_qid_for_hashes_to_slice_and_set():
    rng = random.Random(2)
    for _ in range(1000):
        slice_index, set_index, upper = rng.randrange(4), rng.randrange(64), rng.getrandbits(9)
        qid = m.qid_for(slice_index, set_index, upper)
        assert m.queue_slice(qid) == slice_index and m.queue_set(qid) == set_index and qid >> 8 == upper


def test_committed_vectors_match_the_generator(tmp_path):
    m.write_vectors(tmp_path, 1)
    for name in ("traffic_config.hex", "codec_config.hex", "codec_cases.hex"):
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / name).read_text(), name


def test_vector_cases_are_consistent():
    rng = random.Random(1)
    configs = m.codec_configs(rng)
    for row in m.codec_cases(rng, configs):
        config = configs[row[0] >> 24]
        qid = row[0] & 0x1FFFF
        assert m.unpack(row[1], qid, config) == row[4]
        assert m.pack(row[5], config) == (row[6], bool(row[7]))
