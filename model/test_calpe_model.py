# ---------------------------------------------------------------------------
# test_calpe_model.py  Checks of the Calpe-ADM reference model
# ---------------------------------------------------------------------------

import random

import pytest

import calpe_model as cm
from calpe_model import CalpeModel, ConfigRequest, descriptor_word, profile_word

BIG = 0xFFFF


def configured(timed=False, pool=0, split=0, **options):
    model = CalpeModel(timed=timed, **options)
    assert not model.ahb_write(cm.CTRL, 1).error
    assert not model.ahb_write(cm.POOL_SIZE, pool).error
    assert not model.ahb_write(cm.SPLIT, split).error
    return model


def set_profile(model, port, queue, minimum, limit, alpha, spare=0):
    word = profile_word(minimum, limit, alpha, spare)
    assert not model.ahb_write(cm.queue_address(port, queue, cm.PROF_LO), word & cm.REGISTER_MASK).error
    assert not model.ahb_write(cm.queue_address(port, queue, cm.PROF_HI), word >> 32).error


def read_counter(model, port, queue):
    low = model.ahb_read(cm.queue_address(port, queue, cm.CNT_LO))
    high = model.ahb_read(cm.queue_address(port, queue, cm.CNT_HI))
    assert not low.error and not high.error
    return cm.counter_fields(high.data << 32 | low.data)


def ports(mask):
    return [port for port in range(32) if (mask >> port) & 1]


# ---------------------------------------------------------------------------
# Charge
# ---------------------------------------------------------------------------

def charge_violations(charge):
    failures = []
    for size in range(1, 128):
        packet = 64 * size
        for survivors in range(1, 33):
            total = charge(size, survivors, True) * survivors
            if not packet <= total < packet + survivors:
                failures.append((size, survivors, total))
    return failures


def floor_charge(size, survivors, split):
    return 64 * size // survivors if split else 64 * size


def padded_charge(size, survivors, split):
    return 64 * size // survivors + 1 if split else 64 * size


def unsplit_charge(size, survivors, split):
    return 64 * size


def test_split_charge_exhaustive():
    assert charge_violations(cm.charge_per_copy) == []


@pytest.mark.parametrize("wrong", [floor_charge, padded_charge, unsplit_charge])
def test_charge_check_fails_on_wrong_function(wrong):
    assert charge_violations(wrong)


def test_floor_rounding_counterexample():
    assert (1, 3, 63) in charge_violations(floor_charge)
    assert cm.charge_per_copy(1, 3, True) == 22


def test_full_charge_without_split():
    for size in range(1, 128):
        assert cm.charge_per_copy(size, 0, True) == 64 * size
        for survivors in (1, 7, 32):
            assert cm.charge_per_copy(size, survivors, False) == 64 * size
    assert cm.charge_per_copy(127, 1, True) == 8128


# ---------------------------------------------------------------------------
# Admission rules
# ---------------------------------------------------------------------------

def test_minimum_guarantee_ignores_limits():
    model = configured(pool=0)
    set_profile(model, 5, 2, minimum=10, limit=0, alpha=0)

    masks = [model.admit(descriptor_word(1 << 5, 4, 2, 0)) & cm.REGISTER_MASK for _ in range(3)]

    assert masks == [1 << 5, 1 << 5, 0]
    assert cm.counter_fields(model.counter(5, 2)) == (512, 2, 1)
    assert model.shared_used == 0


def test_static_limit_boundary():
    model = configured(pool=1000)
    set_profile(model, 9, 4, minimum=0, limit=10, alpha=15)

    masks = [model.admit(descriptor_word(1 << 9, 5, 4, 0)) & cm.REGISTER_MASK for _ in range(3)]

    assert masks == [1 << 9, 1 << 9, 0]
    assert cm.counter_fields(model.counter(9, 4)) == (640, 2, 1)
    assert model.shared_used == 640


@pytest.mark.parametrize("pool, alpha, size, survives", [
    (100, 7, 100, True),
    (100, 7, 101, False),
    (100, 0, 1, False),
    (128, 0, 1, True),
    (128, 0, 2, False),
    (0, 15, 1, False),
    (1, 15, 127, True),
])
def test_dynamic_limit(pool, alpha, size, survives):
    model = configured(pool=pool)
    set_profile(model, 3, 0, minimum=0, limit=BIG, alpha=alpha)

    decision = model.admit(descriptor_word(1 << 3, size, 0, 0))

    assert bool(decision & (1 << 3)) == survives


def test_dynamic_limit_counts_above_minimum():
    model = configured(pool=1)
    set_profile(model, 3, 1, minimum=2, limit=BIG, alpha=7)

    assert model.admit(descriptor_word(1 << 3, 3, 1, 0)) & (1 << 3)
    assert model.shared_used == 64
    assert not model.admit(descriptor_word(1 << 3, 1, 1, 0)) & (1 << 3)


def test_free_pool_shrinks_with_shared_usage():
    model = configured(pool=100)
    set_profile(model, 0, 0, minimum=0, limit=BIG, alpha=7)
    set_profile(model, 1, 0, minimum=0, limit=BIG, alpha=7)

    assert model.admit(descriptor_word(1 << 0, 60, 0, 31)) & 1
    assert not model.admit(descriptor_word(1 << 1, 41, 0, 31)) & 2
    assert model.admit(descriptor_word(1 << 1, 40, 0, 31)) & 2
    assert model.shared_used == 6400


def test_ingress_copy_and_hairpin():
    model = configured(pool=0)
    for port in range(3):
        set_profile(model, port, 6, minimum=BIG, limit=0, alpha=0)

    decision = model.admit(descriptor_word(0b111, 1, 6, 1, tag=0x1234))
    assert cm.decision_fields(decision) == (0b101, 0x1234, 0)
    assert model.counter(1, 6) == 0

    assert not model.ahb_write(cm.HAIRPIN, 1 << 1).error
    assert model.admit(descriptor_word(0b111, 1, 6, 1)) & cm.REGISTER_MASK == 0b111
    assert cm.counter_fields(model.counter(1, 6)) == (64, 1, 0)


def test_admission_disabled_clears_bitmap():
    model = configured(pool=0)
    set_profile(model, 4, 0, minimum=BIG, limit=0, alpha=0)
    model.ahb_write(cm.CTRL, 0)

    decision = model.admit(descriptor_word(1 << 4, 1, 0, 0, tag=77))

    assert cm.decision_fields(decision) == (0, 77, 0)
    assert model.counter(4, 0) == 0


def test_size_zero_sets_status():
    model = configured(pool=0)
    set_profile(model, 4, 0, minimum=BIG, limit=0, alpha=0)

    decision = model.admit(descriptor_word(1 << 4, 0, 0, 0, tag=5))

    assert cm.decision_fields(decision) == (0, 5, 0)
    assert model.counter(4, 0) == 0
    assert model.ahb_read(cm.STATUS).data == cm.STATUS_SIZE_ZERO
    model.ahb_write(cm.STATUS, cm.STATUS_UNDERFLOW)
    assert model.ahb_read(cm.STATUS).data == cm.STATUS_SIZE_ZERO
    model.ahb_write(cm.STATUS, cm.STATUS_SIZE_ZERO)
    assert model.ahb_read(cm.STATUS).data == 0


def test_split_charge_applied_to_survivors():
    model = configured(pool=0, split=1 << 2)
    for port in (0, 1, 2):
        set_profile(model, port, 2, minimum=BIG, limit=0, alpha=0)
    set_profile(model, 3, 2, minimum=0, limit=0, alpha=0)

    decision = model.admit(descriptor_word(0b1111, 1, 2, 31))

    assert cm.decision_fields(decision) == (0b0111, 0, 1)
    assert [model.depth[port][2] for port in range(4)] == [22, 22, 22, 0]
    assert model.dropped[3][2] == 1


def test_split_bit_clear_without_survivors():
    model = configured(pool=0, split=1 << 2)
    set_profile(model, 0, 2, minimum=0, limit=0, alpha=0)

    assert cm.decision_fields(model.admit(descriptor_word(1, 1, 2, 31))) == (0, 0, 0)


# ---------------------------------------------------------------------------
# Slot timing
# ---------------------------------------------------------------------------

def run(model, descriptors=None, releases=None, configs=None, until=None):
    descriptors = descriptors or {}
    releases = releases or {}
    configs = configs or {}
    last = max([*descriptors, *releases, *configs, 0]) + 30
    decisions = {}
    for edge in range(model.edge, until or last):
        cycle = model.step(descriptors.get(edge), releases.get(edge), configs.get(edge))
        if cycle.decision is not None:
            decisions[edge] = cycle.decision
    return decisions


def test_decision_latency():
    model = configured(timed=True)
    set_profile(model, 0, 0, minimum=BIG, limit=0, alpha=0)
    start = model.edge

    decisions = run(model, {start: descriptor_word(1, 1, 0, 31, tag=9),
                            start + 1: descriptor_word(1, 1, 0, 31, tag=10)})

    assert sorted(decisions) == [start + 8, start + 9]
    assert [cm.decision_fields(decisions[edge])[1] for edge in sorted(decisions)] == [9, 10]


def test_back_to_back_copies_see_in_flight_charges():
    model = configured(timed=True, pool=1000)
    set_profile(model, 2, 5, minimum=0, limit=10, alpha=15)
    start = model.edge

    decisions = run(model, {start + index: descriptor_word(1 << 2, 3, 5, 31) for index in range(5)})

    assert [decisions[start + 8 + index] for index in range(5)] == [4, 4, 4, 0, 0]
    assert cm.counter_fields(model.counter(2, 5)) == (576, 3, 2)


def test_in_flight_window_uses_full_charge():
    model = configured(timed=True, pool=1000, split=1)
    set_profile(model, 0, 0, minimum=0, limit=6, alpha=15)
    set_profile(model, 1, 0, minimum=BIG, limit=0, alpha=0)
    start = model.edge
    word = descriptor_word(0b11, 4, 0, 31)

    decisions = run(model, {start: word, start + 1: word, start + 9: word, start + 10: word})

    port0 = [decisions[start + 8 + offset] & 1 for offset in (0, 1, 9, 10)]
    assert port0 == [1, 0, 0, 1]
    assert model.depth[0][0] == 256

    exact = configured(pool=1000, split=1)
    set_profile(exact, 0, 0, minimum=0, limit=6, alpha=15)
    set_profile(exact, 1, 0, minimum=BIG, limit=0, alpha=0)
    assert [exact.admit(word) & 1 for _ in range(2)] == [1, 1]


def test_releases_in_window_not_subtracted():
    model = configured(timed=True, pool=1000)
    set_profile(model, 4, 1, minimum=0, limit=6, alpha=15)
    start = model.edge
    run(model, {start: descriptor_word(1 << 4, 5, 1, 31)})
    assert model.depth[4][1] == 320

    release_edge = model.edge
    decisions = run(model,
                    descriptors={release_edge + 1: descriptor_word(1 << 4, 3, 1, 31),
                                 release_edge + 9: descriptor_word(1 << 4, 3, 1, 31)},
                    releases={release_edge: {1: cm.release_word(0, 1, 320)}})

    assert decisions[release_edge + 9] == 0
    assert decisions[release_edge + 17] == 1 << 4
    assert cm.counter_fields(model.counter(4, 1)) == (192, 2, 1)


def test_pool_lag_of_seventeen_slots():
    model = configured(timed=True, pool=10)
    for port in range(3):
        set_profile(model, port, 0, minimum=0, limit=BIG, alpha=7)
    start = model.edge

    decisions = run(model, {start: descriptor_word(1, 10, 0, 31),
                            start + 16: descriptor_word(1 << 1, 1, 0, 31),
                            start + 17: descriptor_word(1 << 2, 1, 0, 31)})

    assert [decisions[start + offset] for offset in (8, 24, 25)] == [1, 2, 0]
    assert model.shared_used == 704


def test_release_takes_first_idle_slot():
    model = configured(timed=True, record_slots=True)
    set_profile(model, 0, 0, minimum=BIG, limit=0, alpha=0)
    start = model.edge
    run(model, {start: descriptor_word(1, 2, 0, 31)})
    model.slot_log.clear()

    edge = model.edge
    copy = descriptor_word(1, 1, 0, 31)
    run(model,
        descriptors={edge: copy, edge + 1: copy},
        releases={edge + 1: {0: cm.release_word(0, 0, 64)}, edge + 2: {0: cm.release_word(0, 0, 64)}},
        configs={edge + 3: ConfigRequest(cm.PROFILE_READ, 0, 3)})

    kinds = [(slot - edge, kind) for slot, port, kind, _ in model.slot_log if port == 0]
    assert kinds == [(3, "copy"), (4, "copy"), (5, "config"), (6, "release"), (7, "release")]
    assert model.depth[0][0] == 128


def test_configuration_waits_for_free_slot():
    model = configured(timed=True, record_slots=True)
    set_profile(model, 7, 0, minimum=BIG, limit=0, alpha=0)
    model.slot_log.clear()
    edge = model.edge
    request = ConfigRequest(cm.COUNTER_READ, 7, 0)
    busy = {edge + index: descriptor_word(1 << 7, 1, 0, 31) for index in range(6)}

    run(model, busy, configs={edge + 3: request})

    config_slots = [slot for slot, port, kind, _ in model.slot_log if kind == "config"]
    assert config_slots == [edge + 9]
    assert request.done_edge == edge + 19
    assert cm.counter_fields(request.result) == (384, 6, 0)


# ---------------------------------------------------------------------------
# Statistics
# ---------------------------------------------------------------------------

def test_statistics_saturate_and_clear_on_read():
    model = configured(pool=0)
    set_profile(model, 8, 3, minimum=0, limit=0, alpha=0)
    set_profile(model, 9, 3, minimum=BIG, limit=0, alpha=0)

    for _ in range(4100):
        model.admit(descriptor_word(0b11 << 8, 1, 3, 31))

    assert read_counter(model, 8, 3) == (0, 0, 4095)
    assert read_counter(model, 9, 3) == (4100 * 64, 4095, 0)
    assert read_counter(model, 8, 3) == (0, 0, 0)
    assert read_counter(model, 9, 3) == (4100 * 64, 0, 0)

    model.admit(descriptor_word(0b11 << 8, 1, 3, 31))
    assert read_counter(model, 8, 3) == (0, 0, 1)


def test_counter_read_returns_copies_in_pipeline():
    model = configured(timed=True)
    set_profile(model, 3, 7, minimum=5, limit=0, alpha=0)
    edge = model.edge
    first = ConfigRequest(cm.COUNTER_READ, 3, 7)
    second = ConfigRequest(cm.COUNTER_READ, 3, 7)
    copies = {edge + index: descriptor_word(1 << 3, 1, 7, 31) for index in (0, 1, 2, 3, 4, 5, 6, 8)}

    run(model, copies, configs={edge + 5: first, edge + 40: second})

    assert first.done_edge == edge + 20
    assert cm.counter_fields(first.result) == (320, 5, 2)
    assert cm.counter_fields(second.result) == (320, 0, 1)
    assert model.counter(3, 7) == cm.counter_word(320, 0, 0)


def test_peak_follows_shared_usage():
    model = configured(pool=1000)
    set_profile(model, 0, 0, minimum=1, limit=BIG, alpha=15)

    model.admit(descriptor_word(1, 10, 0, 31))
    model.release(0, 0, 512)

    assert model.ahb_read(cm.SHARED).data == 64
    assert model.ahb_read(cm.PEAK).data == 576
    assert not model.ahb_write(cm.PEAK, 0).error
    assert model.ahb_read(cm.PEAK).data == 64


# ---------------------------------------------------------------------------
# Shared pool under profile changes
# ---------------------------------------------------------------------------

def copy_charge(decision, size, split_classes, queue):
    mask, _, split = decision_fields_checked(decision, split_classes, queue)
    survivors = bin(mask).count("1")
    return -(-64 * size // survivors) if split else 64 * size


def decision_fields_checked(decision, split_classes, queue):
    mask, tag, split = cm.decision_fields(decision)
    assert split == int(bool(split_classes >> queue & 1) and mask != 0)
    return mask, tag, split


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_shared_used_returns_to_zero(seed):
    source = random.Random(seed)
    split_classes = 0b1010
    model = configured(timed=True, pool=300, split=split_classes)
    for port in range(8):
        for queue in range(4):
            set_profile(model, port, queue, source.randrange(0, 20), source.randrange(30, 90),
                        source.randrange(4, 10))

    sent = {}
    outstanding = [[] for _ in range(2)]
    request = None
    minimum_changes = 0
    traffic_end = model.edge + 1500

    while model.edge < traffic_end or any(outstanding) or not model.drained() or request is not None:
        edge = model.edge
        descriptor = config = None
        if edge < traffic_end:
            size = source.randrange(1, 9)
            queue = source.randrange(4)
            descriptor = descriptor_word(source.getrandbits(8), size, queue, 31, tag=edge & 0x7FFF)
            sent[edge] = (size, queue)

        # profile writes on busy queues
        if request is None and edge < traffic_end and edge % 40 == 0:
            port, queue = source.randrange(8), source.randrange(4)
            old = cm.profile_fields(model.profiles[port][queue])
            new_minimum = max(0, old[0] + source.choice((-15, -5, 5, 15)))
            if model.depth[port][queue] > 0:
                minimum_changes += 1
            request = ConfigRequest(cm.PROFILE_WRITE, port, queue, profile_word(new_minimum, old[1], old[2]))
            config = request

        # releases, one per quad and edge
        releases = {}
        for quad in range(2):
            if outstanding[quad] and model.release_ready(quad) and source.random() < 0.6:
                index = source.randrange(len(outstanding[quad]))
                releases[quad] = outstanding[quad].pop(index)

        cycle = model.step(descriptor, releases, config)

        if request is not None and request.result is not None:
            request = None
        if cycle.decision is not None:
            size, queue = sent.pop(edge - cm.DECISION_LATENCY)
            charge = copy_charge(cycle.decision, size, split_classes, queue)
            for port in ports(cycle.decision & 0xFF):
                outstanding[port // 4].append(cm.release_word(port % 4, queue, charge))
        assert model.shared_used == model.expected_shared_used()

    assert minimum_changes >= 10
    assert model.underflow == 0
    assert all(model.depth[port][queue] == 0 for port in range(32) for queue in range(32))
    assert model.ahb_read(cm.SHARED).data == 0
    assert model.ahb_read(cm.PEAK).data > 0


# ---------------------------------------------------------------------------
# Releases
# ---------------------------------------------------------------------------

def test_release_clamps_at_zero():
    model = configured(pool=0)
    set_profile(model, 6, 3, minimum=1, limit=0, alpha=0)
    model.admit(descriptor_word(1 << 6, 1, 3, 31))
    model.ahb_write(cm.queue_address(6, 3, cm.PROF_LO), profile_word(0, 0, 0))
    model.ahb_write(cm.queue_address(6, 3, cm.PROF_HI), 0)
    assert model.shared_used == 64

    model.release(6, 3, 40)
    assert (model.depth[6][3], model.shared_used, model.underflow) == (24, 24, 0)

    model.release(6, 3, 40)
    assert (model.depth[6][3], model.shared_used) == (0, 0)
    assert model.ahb_read(cm.STATUS).data == cm.STATUS_UNDERFLOW

    model.ahb_write(cm.STATUS, cm.STATUS_UNDERFLOW)
    assert model.ahb_read(cm.STATUS).data == 0


def test_release_after_core_reset_is_clamped():
    model = configured(pool=0)
    set_profile(model, 0, 0, minimum=BIG, limit=0, alpha=0)
    model.admit(descriptor_word(1, 2, 0, 31))

    model.core_reset()

    assert model.ahb_read(cm.CTRL).data == 0
    assert cm.profile_fields(model.profiles[0][0])[0] == BIG
    model.release(0, 0, 128)
    assert model.counter(0, 0) == 0
    assert model.shared_used == 0
    assert model.underflow == 1


# ---------------------------------------------------------------------------
# Release link
# ---------------------------------------------------------------------------

def release_slots(model):
    return sum(1 for _, _, kind, _ in model.slot_log if kind == "release")


def drain(model):
    while not model.drained():
        model.step()


@pytest.mark.parametrize("margin, absorbed", [(cm.READY_MARGIN, cm.REL_DEPTH), (cm.READY_MARGIN_1_0, 3)])
def test_blocked_port_absorbs_release_burst(margin, absorbed):
    model = configured(timed=True, ready_margin=margin, record_slots=True)
    set_profile(model, 0, 0, minimum=BIG, limit=0, alpha=0)
    copy = descriptor_word(1, 1, 0, 31)
    for _ in range(cm.SLOT_OFFSET):
        model.step(copy)

    # every slot of port 0 carries a copy
    accepted = []
    for _ in range(20):
        releases = None
        if model.release_ready(0):
            accepted.append(model.edge)
            releases = {0: cm.release_word(0, 0, 1)}
        model.step(copy, releases)

    assert accepted == list(range(accepted[0], accepted[0] + absorbed))
    assert model.release_held(0) == absorbed
    assert not model.release_ready(0)
    with pytest.raises(RuntimeError):
        model.step(copy, {0: cm.release_word(0, 0, 1)})

    drain(model)
    assert release_slots(model) == absorbed
    assert model.depth[0][0] == 64 * (cm.SLOT_OFFSET + 20) - absorbed
    assert model.release_ready(0)


@pytest.mark.parametrize("margin, pattern", [(cm.READY_MARGIN, [1, 1, 1, 1, 1]),
                                             (cm.READY_MARGIN_1_0, [1, 1, 1, 0, 0])])
def test_release_rate_with_free_slots(margin, pattern):
    model = configured(timed=True, ready_margin=margin, record_slots=True)
    set_profile(model, 0, 0, minimum=BIG, limit=0, alpha=0)
    run(model, {model.edge: descriptor_word(1, 127, 0, 31)})
    model.slot_log.clear()

    accepted = []
    for _ in range(100):
        ready = model.release_ready(0)
        accepted.append(int(ready))
        model.step(releases={0: cm.release_word(0, 0, 1)} if ready else None)

    assert accepted == pattern * 20
    drain(model)
    assert release_slots(model) == sum(accepted)
    assert model.depth[0][0] == 64 * 127 - sum(accepted)
    assert model.underflow == 0


def random_release_traffic(model, seed, edges=3000):
    """Offer a release whenever relQ0_ready is high, to ports of quad 0 whose
    slots are taken by copies at a load that changes every 200 edges."""
    source = random.Random(seed)
    for port in range(4):
        set_profile(model, port, 0, minimum=BIG, limit=0, alpha=0)
    model.slot_log.clear()

    accepted = 0
    most = 0
    for edge in range(edges):
        if edge % 200 == 0:
            load = source.choice((0.2, 0.6, 0.9, 1.0))
            favourite = source.randrange(4)
        bitmap = sum(1 << port for port in range(4) if source.random() < load)
        releases = None
        if model.release_ready(0) and source.random() < 0.9:
            port = favourite if source.random() < 0.5 else source.randrange(4)
            releases = {0: cm.release_word(port, 0, 1)}
            accepted += 1
        model.step(descriptor_word(bitmap, 1, 0, 31), releases)
        most = max(most, *(model.release_held(port) for port in range(4)))

    drain(model)
    return accepted, most, release_slots(model)


@pytest.mark.parametrize("seed", [4, 5, 6])
def test_random_releases_never_overflow(seed):
    model = configured(timed=True, record_slots=True)

    accepted, most, applied = random_release_traffic(model, seed)

    assert most == cm.REL_DEPTH
    assert applied == accepted > 1000


def test_release_bound_one_entry_short_overflows():
    model = configured(timed=True, ready_margin=cm.READY_MARGIN - 1, record_slots=True)

    with pytest.raises(OverflowError):
        random_release_traffic(model, 4)


# ---------------------------------------------------------------------------
# AHB-Lite
# ---------------------------------------------------------------------------

def test_counter_two_word_read():
    model = configured(pool=0)
    set_profile(model, 31, 31, minimum=BIG, limit=0, alpha=0)
    set_profile(model, 30, 0, minimum=0, limit=0, alpha=0)
    for _ in range(600):
        model.admit(descriptor_word(1 << 31 | 1 << 30, 127, 31, 0))
    model.admit(descriptor_word(1 << 30, 1, 0, 0))
    expected = model.counter(31, 31)

    low = model.ahb_read(cm.queue_address(31, 31, cm.CNT_LO)).data
    high = model.ahb_read(cm.queue_address(30, 0, cm.CNT_HI)).data

    assert high < 1 << 14
    assert high << 32 | low == expected
    assert cm.counter_fields(expected) == (516 * 8128, 516, 84)
    assert model.ahb_read(cm.queue_address(31, 31, cm.PROF_HI)).data == high
    assert model.dropped[30][0] == 1


def test_profile_two_word_write_and_read():
    model = configured(pool=0)
    word = profile_word(0x1234, 0xBEEF, 0xA, spare=0x2C5)
    low_address = cm.queue_address(17, 9, cm.PROF_LO)
    high_address = cm.queue_address(17, 9, cm.PROF_HI)

    assert not model.ahb_write(low_address, word & cm.REGISTER_MASK).error
    assert model.profiles[17][9] == 0
    assert not model.ahb_write(high_address, word >> 32 | 0xFFFFC000).error
    assert model.profiles[17][9] == word

    assert model.ahb_read(low_address).data == word & cm.REGISTER_MASK
    assert model.ahb_read(high_address).data == word >> 32


def test_profile_write_holding_register_is_shared():
    model = configured(pool=0)
    model.ahb_write(cm.queue_address(1, 1, cm.PROF_LO), 0x0005_0003)
    model.ahb_write(cm.queue_address(2, 2, cm.PROF_HI), 0x7)

    assert model.profiles[2][2] == 0x7_0005_0003
    assert model.profiles[1][1] == 0


def test_fabric_reset_clears_holding_registers():
    model = configured(pool=0)
    model.profiles[0][0] = 0x3FFF_0000_0001
    model.ahb_read(cm.queue_address(0, 0, cm.PROF_LO))
    model.ahb_write(cm.queue_address(0, 1, cm.PROF_LO), 0xFFFF)
    assert model.ahb_read(cm.queue_address(0, 0, cm.PROF_HI)).data == 0x3FFF

    model.fabric_reset()

    assert model.ahb_read(cm.queue_address(0, 0, cm.PROF_HI)).data == 0
    model.ahb_write(cm.queue_address(0, 1, cm.PROF_HI), 1)
    assert model.profiles[0][1] == 1 << 32
    assert model.ahb_read(cm.CTRL).data == 1


def test_fabric_reset_cuts_write_whole_or_not():
    model = configured(pool=0)
    old = profile_word(3, 40, 2, spare=0x11)
    new = profile_word(9, 70, 5, spare=0x2C5)
    set_profile(model, 6, 10, minimum=3, limit=40, alpha=2, spare=0x11)
    low_address = cm.queue_address(6, 10, cm.PROF_LO)
    high_address = cm.queue_address(6, 10, cm.PROF_HI)

    model.ahb_write(low_address, new & cm.REGISTER_MASK)
    model.cut_by_fabric_reset(high_address, write=True)
    assert model.profiles[6][10] == old
    model.ahb_write(high_address, 0x5)
    assert model.profiles[6][10] == 0x5 << 32

    model.ahb_write(low_address, new & cm.REGISTER_MASK)
    model.cut_by_fabric_reset(high_address, write=True, data=new >> 32, performed=True)
    assert model.profiles[6][10] == new
    model.cut_by_fabric_reset(cm.SPLIT, write=True, data=0x8001_1000, performed=True)
    assert model.ahb_read(cm.SPLIT).data == 0x8001_1000
    with pytest.raises(ValueError):
        model.cut_by_fabric_reset(cm.HAIRPIN, write=True, performed=True)


def test_fabric_reset_cuts_counter_read_whole_or_not():
    model = configured(pool=0)
    set_profile(model, 4, 2, minimum=BIG, limit=0, alpha=0)
    model.admit(descriptor_word(1 << 4, 2, 2, 31))
    address = cm.queue_address(4, 2, cm.CNT_LO)

    model.cut_by_fabric_reset(address)
    assert model.counter(4, 2) == cm.counter_word(128, 1, 0)

    model.cut_by_fabric_reset(address, performed=True)
    assert model.counter(4, 2) == cm.counter_word(128, 0, 0)
    assert model.ahb_read(cm.queue_address(4, 2, cm.CNT_HI)).data == 0


def test_top_registers_mask_unused_bits():
    model = configured(pool=0)
    model.ahb_write(cm.CTRL, 0xFFFF_FFFF)
    model.ahb_write(cm.POOL_SIZE, 0xFFFF_FFFF)
    model.ahb_write(cm.STATUS, 0xFFFF_FFFF)

    assert model.ahb_read(cm.CTRL).data == 1
    assert model.ahb_read(cm.POOL_SIZE).data == 0xFFFFF
    assert model.ahb_read(cm.STATUS).data == 0


@pytest.mark.parametrize("address, size", [
    (cm.CTRL, 0),
    (cm.CTRL, 1),
    (cm.CTRL + 2, 2),
    (cm.queue_address(3, 3, cm.PROF_LO) + 1, 2),
    (0x401C, 2),
    (0x8000, 2),
    (0xFFFC, 2),
])
def test_error_on_size_alignment_and_map(address, size):
    model = configured(pool=0)
    before = model.ahb_read(cm.CTRL).data

    assert model.ahb_write(address, 0, size).error
    assert model.ahb_read(address, size).error
    assert model.ahb_read(cm.CTRL).data == before


@pytest.mark.parametrize("address", [
    cm.queue_address(0, 0, cm.CNT_LO),
    cm.queue_address(0, 0, cm.CNT_HI),
    cm.SHARED,
])
def test_error_on_read_only_write(address):
    model = configured(pool=0)
    set_profile(model, 0, 0, minimum=BIG, limit=0, alpha=0)
    model.admit(descriptor_word(1, 1, 0, 31))

    assert model.ahb_write(address, 0).error
    assert model.counter(0, 0) == cm.counter_word(64, 1, 0)
    assert model.shared_used == 0


def test_error_while_core_in_reset():
    model = configured(pool=0)
    model.profiles[2][2] = 0x1_0000_0002
    model.ahb_read(cm.queue_address(2, 2, cm.PROF_LO))

    model.assert_core_reset()

    assert model.ahb_read(cm.queue_address(2, 2, cm.CNT_LO)).error
    assert model.ahb_read(cm.queue_address(2, 2, cm.PROF_LO)).error
    assert model.ahb_write(cm.CTRL, 1).error
    assert model.ahb_read(cm.POOL_SIZE).error
    assert not model.ahb_write(cm.queue_address(2, 2, cm.PROF_LO), 9).error
    assert model.ahb_write(cm.queue_address(2, 2, cm.PROF_HI), 0).error
    assert model.ahb_read(cm.queue_address(2, 2, cm.CNT_HI)).data == 1
    assert model.ahb_read(cm.STATUS).data == cm.STATUS_SWEEP
    with pytest.raises(RuntimeError):
        model.admit(descriptor_word(1, 1, 0, 31))

    model.release_core_reset()

    assert model.profiles[2][2] == 0x1_0000_0002
    assert model.ahb_read(cm.STATUS).data == 0
    assert model.ahb_read(cm.CTRL).data == 0


def test_timed_ahb_access_waits_for_response():
    model = configured(timed=True)
    set_profile(model, 12, 1, minimum=BIG, limit=0, alpha=0)
    run(model, {model.edge: descriptor_word(1 << 12, 3, 1, 31)})
    start = model.edge

    assert read_counter(model, 12, 1) == (192, 1, 0)
    assert model.edge - start == 12
