"""Hand-worked examples from the Interface specification, run on the model."""

import copy
import functools

import pytest

from tsc_model import GAP_FIRST, LAST_CROSSING, START_CODE, WINDOW_FIRST, TscModel

ZERO = [0] * 8
ALL = [1] * 8

# Coefficients by bin (0.5, 1.0078, 1.0, 1.992), edges out of order
COEFFICIENTS = (0x40, 0x81, 0x80, 0xFF)
SETTINGS = (1000, 200, 3000, 1)


# Pins

def cycle(model, et=ZERO, valid=ALL, start=False, orbit=False, starts=None, rst_n=1, out_ready=1):
    model.step(et, valid, starts or [int(start)] * 8, int(orbit), rst_n, out_ready)


def reset(model):
    for _ in range(10):
        cycle(model, rst_n=0)
    for _ in range(3):
        cycle(model)


def run_crossing(model, towers=None, stream0=None, orbit=None, length=28, out_ready=1):
    """One crossing from its start. ``towers`` maps index to raw ET and
    ``stream0`` maps phase to a packet word."""
    towers = towers or {}
    stream0 = stream0 or {}
    if orbit is None:
        orbit = model.crossing == LAST_CROSSING
    gap = not orbit and GAP_FIRST <= model.crossing + 1 <= LAST_CROSSING
    for phase in range(length):
        et = [0] * 8
        for index, raw in towers.items():
            if index // 64 == phase:
                et[(index // 8) % 8] |= raw << (12 * (index % 8))
        valid = ALL
        if phase in stream0:
            et[0] = stream0[phase]
        elif gap:
            valid = [0] + ALL[1:]
        cycle(model, et, valid, start=phase == 0, orbit=orbit and phase == 0, out_ready=out_ready)


def skip_to(model, number):
    """Start a crossing every cycle until the next start begins ``number``."""
    while model.crossing != number - 1:
        cycle(model, valid=ZERO, start=True)


# Packets

def calibration_packet(bank, number, data):
    mask = (1 << 96) - 1
    header = START_CODE << 88 | 1 << 84 | bank << 8 | number
    return [header, data & mask, (data >> 96) & mask, data >> 192]


def settings_packet(edge0, edge1, edge2, threshold):
    return [START_CODE << 88 | 2 << 84 | threshold << 36 | edge2 << 24 | edge1 << 12 | edge0]


def arm_packet():
    return [START_CODE << 88 | 3 << 84]


def uniform_word(coefficients):
    word = 0
    for lane in range(8):
        for bin_number, coefficient in enumerate(coefficients):
            word |= coefficient << (8 * (4 * lane + bin_number))
    return word


def full_load(coefficients=COEFFICIENTS, settings=SETTINGS):
    words = settings_packet(*settings)
    data = uniform_word(coefficients)
    for bank in range(8):
        for number in range(28):
            words += calibration_packet(bank, number, data)
    return words


def send(model, words):
    """Packet words on stream 0, 28 to a crossing, in full crossings."""
    while words:
        run_crossing(model, stream0=dict(enumerate(words[:28])))
        words = words[28:]


def to_window(leaders_k=8):
    model = TscModel(leaders_k)
    reset(model)
    cycle(model, start=True, orbit=True)
    skip_to(model, WINDOW_FIRST)
    return model


def finish_gap(model):
    skip_to(model, LAST_CROSSING)
    run_crossing(model)


@functools.lru_cache
def calibrated_once(leaders_k=8):
    model = to_window(leaders_k)
    send(model, full_load() + arm_packet())
    finish_gap(model)
    return model


def calibrated(leaders_k=8):
    return copy.deepcopy(calibrated_once(leaders_k))


# Record fields

def header(record, name):
    low, width = {
        "crossing": (0, 12),
        "orbit": (12, 32),
        "records": (44, 8),
        "cycle_overflow": (52, 1),
        "crossing_overflow": (53, 1),
        "active_set": (54, 1),
        "calibrated": (55, 1),
        "dropped": (64, 8),
        "phase_errors": (72, 8),
        "packet_errors": (80, 8),
        "marker": (224, 32),
    }[name]
    return (record[0] >> low) & ((1 << width) - 1)


def towers_of(words):
    """(index, et) of every nonzero 24-bit position, in order."""
    found = []
    for word in words:
        for position in range(10):
            value = (word >> (24 * position)) & 0xFFFFFF
            if value:
                found.append((value >> 12, value & 0xFFF))
    return found


def region(record, tile, number):
    word = record[1 + number // 2]
    return (word >> (32 * tile + 16 * (number % 2))) & 0xFFFF


def last_record(model, towers):
    count = len(model.records)
    run_crossing(model, towers)
    assert len(model.records) == count + 1
    return model.records[-1]


# Tests

def test_calibration_rounds_half_up_and_saturates():
    # 1: 0.5 rounds to 1, not above threshold 1. 3: 1.5 rounds to 2.
    # 500: bin 1, 500 x 129 / 128 = 503.9. 3500: bin 3, 6972.7 saturates.
    model = calibrated()
    record = last_record(model, {0: 1, 1: 3, 2: 500, 3: 1500, 4: 3500, 5: 0})
    assert header(record, "calibrated") == 1
    assert header(record, "active_set") == 1
    assert header(record, "orbit") == 1 and header(record, "crossing") == 0
    assert header(record, "marker") == 0x7C5AE1B3
    assert towers_of(record[10:]) == [(1, 2), (2, 504), (3, 1500), (4, 4095)]
    assert region(record, 0, 0) == 2 + 504 + 1500 + 4095


def test_bin_rule_with_edges_out_of_order():
    # Edges 1000, 200, 3000: 500 is in bin 1 although it is below edge0.
    model = calibrated()
    towers = {8: 199, 9: 200, 10: 999, 11: 1000, 12: 2999, 13: 3000}
    record = last_record(model, towers)
    assert towers_of(record[10:]) == [
        (8, 100),
        (9, 202),
        (10, 1007),
        (11, 1000),
        (12, 2999),
        (13, 4095),
    ]


def test_index_order_across_tiles_and_cycles():
    # Tile 0 in cycle 1 is index 64, tile 1 in cycle 0 is index 8.
    model = calibrated()
    record = last_record(model, {64: 1500, 8: 1600})
    assert towers_of(record[10:]) == [(8, 1600), (64, 1500)]
    assert region(record, 0, 0) == 1500
    assert region(record, 1, 0) == 1600


def test_ten_and_eleven_in_a_cycle():
    model = calibrated()
    ten = last_record(model, {index: 1500 for index in range(10)})
    assert header(ten, "records") == 10
    assert header(ten, "cycle_overflow") == 0

    eleven = last_record(model, {index: 1500 for index in range(11)})
    assert header(eleven, "records") == 10
    assert header(eleven, "cycle_overflow") == 1
    assert [index for index, _ in towers_of(eleven[10:])] == list(range(10))
    assert region(eleven, 1, 0) == 3 * 1500


def test_180_and_181_in_a_crossing():
    full = {64 * cycle_number + lane: 1500 for cycle_number in range(18) for lane in range(10)}
    model = calibrated()
    record = last_record(model, full)
    assert header(record, "records") == 180
    assert header(record, "crossing_overflow") == 0
    assert header(record, "cycle_overflow") == 0
    assert towers_of(record[27:])[-1] == (64 * 17 + 9, 1500)

    record = last_record(model, {**full, 64 * 18: 1500})
    assert header(record, "records") == 180
    assert header(record, "crossing_overflow") == 1
    assert (64 * 18, 1500) not in towers_of(record[10:])


def test_leader_tie_goes_to_lower_index():
    model = calibrated()
    record = last_record(model, {100: 1500, 37: 1500, 500: 1600})
    assert towers_of(record[8:10]) == [(500, 1600), (37, 1500), (100, 1500)]


def test_leading_16_take_k_per_tile():
    # Tile 2 holds twelve of the highest towers, but only its eight best
    # reach the union, so lower towers of tile 5 fill the list.
    towers = {
        64 * cycle_number + 16 + lane: 2000 + 10 * cycle_number + lane
        for cycle_number in range(2)
        for lane in range(6)
    }
    towers.update({64 * cycle_number + 40: 1200 + cycle_number for cycle_number in range(10)})
    model = calibrated()
    record = last_record(model, towers)
    leaders = towers_of(record[8:10])
    assert len(leaders) == 16
    assert sum(1 for index, _ in leaders if (index // 8) % 8 == 2) == 8
    assert leaders[0] == (64 + 16 + 5, 2015)
    assert leaders[8:] == [(64 * number + 40, 1200 + number) for number in range(9, 1, -1)]

    wide = calibrated(leaders_k=16)
    assert sum(1 for index, _ in towers_of(last_record(wide, towers)[8:10]) if (index // 8) % 8 == 2) == 12


@pytest.mark.parametrize("late", [False, True])
def test_packet_at_the_last_allowed_cycle(late):
    # Word 0 of bank 3 with every coefficient 0x20 (0.25), ending in phase 27
    # of crossing 3562, or one cycle later in phase 0 of crossing 3563.
    model = to_window()
    send(model, full_load() + arm_packet())
    skip_to(model, 3562)
    packet = calibration_packet(3, 0, uniform_word((0x20,) * 4))
    first = 25 if late else 24
    run_crossing(model, stream0={first + offset: word for offset, word in enumerate(packet[:28 - first])})
    run_crossing(model, stream0={0: packet[3]} if late else None)

    record = last_record(model, {24: 1500})
    assert towers_of(record[10:]) == [(24, 1500 if late else 375)]
    assert header(record, "packet_errors") == (1 if late else 0)


def test_arm_refused_before_first_swap():
    model = to_window()
    load = full_load()
    send(model, load[:-4] + arm_packet())
    finish_gap(model)
    record = last_record(model, {0: 1500})
    assert header(record, "calibrated") == 0
    assert header(record, "active_set") == 0
    assert header(record, "packet_errors") == 1
    assert towers_of(record[10:]) == []


def test_starts_27_and_29_cycles_apart():
    model = TscModel()
    reset(model)
    run_crossing(model, orbit=True)
    run_crossing(model, length=27)
    run_crossing(model)
    run_crossing(model, length=29)
    run_crossing(model)

    crossings = [header(record, "crossing") for record in model.records]
    assert crossings == [0, 2, 3, 4]
    assert [header(record, "dropped") for record in model.records] == [0, 1, 0, 0]
    assert [header(record, "phase_errors") for record in model.records] == [0, 1, 0, 1]


def test_orbit_marker_misplaced_and_missing():
    model = TscModel()
    reset(model)
    run_crossing(model, orbit=True)
    run_crossing(model, orbit=True)
    assert [(header(record, "orbit"), header(record, "phase_errors")) for record in model.records] == [(0, 0), (1, 1)]

    # Full-length crossings from 3443 on, so that the missing marker is the
    # only phase error in the next header.
    skip_to(model, GAP_FIRST - 1)
    run_crossing(model)
    assert header(model.records[-1], "phase_errors") == 255
    for _ in range(GAP_FIRST, LAST_CROSSING + 1):
        run_crossing(model)
    run_crossing(model, orbit=False)
    record = model.records[-1]
    assert (header(record, "orbit"), header(record, "crossing")) == (2, 0)
    assert header(record, "phase_errors") == 1
    assert header(record, "dropped") == 0


def test_start_taken_from_third_edge_after_reset():
    for wait, taken in [(2, False), (3, True)]:
        model = TscModel()
        for _ in range(10):
            cycle(model, rst_n=0)
        for _ in range(wait):
            cycle(model)
        run_crossing(model, orbit=True)
        assert len(model.records) == int(taken)


def test_fifo_drop_counted_at_next_header():
    # With the receiver stopped, crossings 0 to 3 take the four slots and
    # crossings 4 and 5 find none.
    model = TscModel()
    reset(model)
    for number in range(6):
        run_crossing(model, orbit=number == 0, out_ready=0)
    for _ in range(150):
        cycle(model)
    run_crossing(model, length=29)
    for _ in range(60):
        cycle(model)
    assert model.fifo_drops == [(0, 4), (0, 5)]
    assert [header(record, "crossing") for record in model.sent] == [0, 1, 2, 3, 6]
    assert header(model.sent[4], "dropped") == 2


def test_dropped_crossing_cut_short_counts_once():
    # Crossing 4 finds no slot and is then cut at phase 13, and crossing 5
    # finds none either: two crossings lost, and two phase errors (the cut
    # and the missing start after crossing 5).
    model = TscModel()
    reset(model)
    for number in range(4):
        run_crossing(model, orbit=number == 0, out_ready=0)
    run_crossing(model, length=14, out_ready=0)
    run_crossing(model, length=29, out_ready=0)
    for _ in range(150):
        cycle(model)
    run_crossing(model, length=29)
    for _ in range(60):
        cycle(model)
    assert model.fifo_drops == [(0, 4), (0, 5)]
    record = model.sent[-1]
    assert header(record, "crossing") == 6
    assert (header(record, "dropped"), header(record, "phase_errors")) == (2, 2)


def test_header_36_cycles_after_phase_27():
    # The leader merge sets the pace: with out_ready high a header is on
    # out_data 36 cycles after its crossing's phase 27 at the pins, and the
    # other 27 words follow one a cycle.
    model = calibrated()
    ends = []
    for towers in ({}, {index: 1500 for index in range(0, 1792, 7)}):
        run_crossing(model, towers)
        ends.append(model.edge - 1)
    for _ in range(80):
        cycle(model)
    headers = [beat for beat in model.beats if beat[1] == 0][-2:]
    assert [beat[2] - end for beat, end in zip(headers, ends)] == [36, 36]
    last = model.beats[-28:]
    assert [beat[3] for beat in last] == list(range(last[0][3], last[0][3] + 28))
    assert all(offered == taken for _, _, offered, taken in last)


def test_words_wait_for_out_ready():
    # A word is taken only at an edge with out_ready high, stays on offer
    # until then, and the next word follows at the edge after.
    model = TscModel()
    reset(model)
    pattern = [1, 0, 0, 1, 1, 0, 1]
    ready = []
    run_crossing(model, orbit=True)
    for count in range(120):
        ready.append(pattern[count % len(pattern)])
        cycle(model, out_ready=ready[-1])
    first = model.edge - 120
    assert len(model.beats) == 28
    previous = None
    for _, _, offered, taken in model.beats:
        assert ready[taken - first] == 1
        assert not any(ready[edge - first] for edge in range(offered, taken))
        if previous is not None:
            assert offered == previous + 1
        previous = taken


def test_reset_takes_back_the_word_on_offer():
    model = TscModel()
    reset(model)
    run_crossing(model, orbit=True)
    while len(model.beats) < 5:
        cycle(model)
    for _ in range(8):
        cycle(model, rst_n=0, out_ready=0)
    for _ in range(60):
        cycle(model)
    assert len(model.beats) == 5
    assert len(model.cut_records) == 1
    tag, word, _, last, taken = model.offers[-1]
    assert (word, taken) == (5, False)
    assert last == model.edge - 60 - 8 + 3


def test_copy_keeps_the_active_set():
    # A second gap writes one word and arms again: the copy makes the new
    # set the old one plus that word, not the set of two orbits before.
    model = calibrated()
    run_crossing(model)
    skip_to(model, GAP_FIRST)
    run_crossing(model)
    run_crossing(model)
    send(model, calibration_packet(0, 0, uniform_word((0x20,) * 4)) + arm_packet())
    finish_gap(model)
    record = last_record(model, {0: 1500, 64: 1500})
    assert header(record, "active_set") == 0
    assert towers_of(record[10:]) == [(0, 375), (64, 1500)]


@pytest.mark.parametrize("offset", [2, 55, 56])
def test_copy_holds_headers_after_first_swap(offset):
    # Crossings 3444 and 3445 last one cycle each, so crossing 3446 starts two
    # cycles after 3444 (t0). A settings packet whose header is at the pins at
    # t0+2 or t0+55 comes while the copy runs and is dropped; at t0+56 it is
    # taken. Its threshold of 4000 would stop tower 0. An arm follows at t0+57.
    model = calibrated()
    run_crossing(model)
    skip_to(model, GAP_FIRST)
    run_crossing(model, length=1)
    run_crossing(model, length=1)
    settings = settings_packet(*SETTINGS[:3], 4000)[0]
    if offset == 2:
        run_crossing(model, stream0={0: settings})
        run_crossing(model, stream0={27: arm_packet()[0]})
    else:
        run_crossing(model)
        run_crossing(model, stream0={offset - 30: settings, 27: arm_packet()[0]})
    finish_gap(model)
    record = last_record(model, {0: 1500})
    assert header(record, "active_set") == 0
    assert header(record, "packet_errors") == (0 if offset == 56 else 1)
    assert towers_of(record[10:]) == ([] if offset == 56 else [(0, 1500)])


def test_copy_hold_not_before_first_swap():
    # Before the first swap there is no copy: the same packets from t0+2 on
    # are taken (to_window reaches crossing 3446 two cycles after 3444 starts).
    model = to_window()
    assert model.copy_edge is None
    send(model, full_load() + arm_packet())
    finish_gap(model)
    record = last_record(model, {0: 1500})
    assert header(record, "calibrated") == 1
    assert header(record, "packet_errors") == 0
