"""Reference model of tsc_top, cycle by cycle at its pins.

The model is bit-exact to the Interface specification for every record that
the unit sends, but it keeps no FIFO timing, so two things are left to the
case that drives it:

* ``out_ready`` is only counted (``stall_cycles``). A stall that fills the FIFO
  drops crossings at a time that depends on the pipeline, so such a case must
  name the dropped crossings in ``fifo_drops`` as (orbit, crossing) pairs, or
  mask the dropped count of the headers that follow.
* A record that was made before a reset is taken as sent. A case must reset
  the unit only once every record made so far has left it.
"""

CYCLES = 28
STREAMS = 8
LANES = 8
REGIONS = 14
WORDS = 28
BANKS = 8

GAP_FIRST = 3444
WINDOW_FIRST = 3446
WINDOW_LAST = 3562
LAST_CROSSING = 3563

RECORDS_PER_CYCLE = 10
RECORDS_PER_CROSSING = 180
LEADERS = 16
MARKER = 0x7C5AE1B3
START_CODE = 0xA5
COUNT_LIMIT = 255
ORBIT_MASK = (1 << 32) - 1

CALIBRATION_WORD = 1
SETTINGS = 2
ARM = 3


class TscModel:
    """Drive with ``step`` once a cycle, then read ``records`` (28 words each)."""

    def __init__(self, leaders_k=15, fifo_drops=()):
        if not 4 <= leaders_k <= 16:
            raise ValueError(f"LEADERS_K {leaders_k} is outside 4 to 16")
        self.leaders_k = leaders_k
        self.fifo_drops = set(fifo_drops)
        self.records = []
        self.stall_cycles = 0

        # SRAM contents survive reset; the written bits make sure that a
        # stale word is never used after one.
        self.banks = [[[0] * WORDS for _ in range(2)] for _ in range(BANKS)]

        # The two-flop synchronizer and the registered reset put three
        # cycles between rst_n at the pin and the logic.
        self.reset_pipeline = [0, 0, 0]
        self.reset()

    def reset(self):
        self.synchronized = False
        self.first_start = False
        self.running = False
        self.phase = 0
        self.crossing = 0
        self.orbit = 0

        self.calibrated = False
        self.swapped = False
        self.armed = False
        self.active_set = 0
        self.active_settings = (0, 0, 0, 0)
        self.shadow_settings = (0, 0, 0, 0)
        self.written_words = set()
        self.settings_written = False
        self.packet = None

        self.counts = {"dropped": 0, "phase_errors": 0, "packet_errors": 0}
        self.events = set()
        self.clear_crossing()

    def clear_crossing(self):
        self.fifo_dropped = False
        self.crossing_calibrated = self.calibrated
        self.crossing_set = self.active_set
        self.cycle_records = []
        self.region_sums = [[0] * REGIONS for _ in range(STREAMS)]

    # Cycle

    def step(self, et, valid, start, orbit, rst_n, out_ready=1):
        """One rising edge: ``et`` holds the eight 96-bit stream words,
        ``valid`` and ``start`` eight bits each, the rest single bits."""
        in_reset = not self.reset_pipeline.pop(0)
        self.reset_pipeline.append(1 if rst_n else 0)
        if in_reset:
            self.reset()
            return
        if not out_ready:
            self.stall_cycles += 1

        if not self.synchronized:
            if not (start[0] and orbit):
                return
            self.synchronized = True
            self.first_start = True

        self.events = set()
        if any(bool(bit) != bool(start[0]) for bit in start[1:]):
            self.events.add("phase_errors")

        if start[0]:
            self.begin_crossing(bool(orbit))
        elif self.running and self.phase == CYCLES - 1:
            self.events.add("phase_errors")
            self.running = False
        elif self.running:
            self.phase += 1

        if self.running and self.crossing < GAP_FIRST:
            self.take_towers(et, valid)
        elif self.running and valid[0]:
            self.take_packet_word(et[0])

        self.count_events()
        if self.running and self.phase == CYCLES - 1:
            self.end_crossing()

    def count_events(self):
        for name in self.events:
            self.counts[name] = min(COUNT_LIMIT, self.counts[name] + 1)

    # Crossing numbers and phase

    def begin_crossing(self, orbit_marker):
        if self.running and self.phase < CYCLES - 1:
            self.events.add("phase_errors")
            if self.crossing < GAP_FIRST:
                self.events.add("dropped")

        previous = self.crossing
        if self.first_start:
            self.first_start = False
            number = 0
        elif orbit_marker or previous == LAST_CROSSING:
            if orbit_marker != (previous == LAST_CROSSING):
                self.events.add("phase_errors")
            number = 0
            self.orbit = (self.orbit + 1) & ORBIT_MASK
        else:
            number = previous + 1

        if previous == WINDOW_LAST or number == 0:
            self.close_window()
        self.crossing = number
        if number == 0 and self.armed:
            self.swap()
        if number == GAP_FIRST and self.swapped:
            self.copy()

        self.running = True
        self.phase = 0
        self.clear_crossing()
        if number < GAP_FIRST and (self.orbit, number) in self.fifo_drops:
            self.fifo_dropped = True
            self.events.add("dropped")

    def end_crossing(self):
        if self.crossing >= GAP_FIRST or self.fifo_dropped:
            return
        self.records.append(self.make_record())
        for name in self.counts:
            self.counts[name] = 0

    # Calibration

    def calibrate(self, tile, cycle, lane, et):
        """Calibrated ET of a tower, or 0 when it does not pass."""
        if not self.crossing_calibrated:
            return 0
        edge0, edge1, edge2, threshold = self.active_settings
        bin_number = (et >= edge0) + (et >= edge1) + (et >= edge2)
        word = self.banks[tile][self.active_set][cycle]
        coefficient = (word >> (8 * (4 * lane + bin_number))) & 0xFF
        cal = min(4095, (et * coefficient + 64) >> 7)
        return cal if cal > threshold else 0

    def take_towers(self, et, valid):
        passing = []
        for stream in range(STREAMS):
            word = et[stream] if valid[stream] else 0
            for lane in range(LANES):
                raw = (word >> (12 * lane)) & 0xFFF
                cal = self.calibrate(stream, self.phase, lane, raw)
                if cal:
                    index = 64 * self.phase + 8 * stream + lane
                    passing.append((index, cal))
                    self.region_sums[stream][self.phase // 2] += cal
        self.cycle_records.append(passing)

    # Packets

    def take_packet_word(self, word):
        if self.packet is not None:
            self.packet["data"].append(word)
            if len(self.packet["data"]) == 3:
                packet, self.packet = self.packet, None
                self.finish_packet(packet)
            return

        code = (word >> 88) & 0xFF
        kind = (word >> 84) & 0xF
        number = word & 0x1F
        if code != START_CODE or kind not in (CALIBRATION_WORD, SETTINGS, ARM):
            self.events.add("packet_errors")
            return
        if kind == CALIBRATION_WORD and number >= WORDS:
            self.events.add("packet_errors")
            return

        packet = {
            "kind": kind,
            "header": word,
            "in_window": WINDOW_FIRST <= self.crossing <= WINDOW_LAST,
            "data": [],
        }
        if kind == CALIBRATION_WORD:
            self.packet = packet
        else:
            self.finish_packet(packet)

    def finish_packet(self, packet):
        if not packet["in_window"]:
            self.events.add("packet_errors")
            return
        header = packet["header"]
        shadow = 1 - self.active_set

        if packet["kind"] == CALIBRATION_WORD:
            first, second, third = packet["data"]
            low = (1 << 96) - 1
            data = (first & low) | (second & low) << 96 | (third & ((1 << 64) - 1)) << 192
            bank = (header >> 8) & 0x7
            number = header & 0x1F
            self.banks[bank][shadow][number] = data
            self.written_words.add((bank, number))
        elif packet["kind"] == SETTINGS:
            self.shadow_settings = tuple((header >> (12 * field)) & 0xFFF for field in range(4))
            self.settings_written = True
        elif self.swapped or (len(self.written_words) == BANKS * WORDS and self.settings_written):
            self.armed = True
        else:
            self.events.add("packet_errors")

    def close_window(self):
        if self.packet is not None:
            self.packet = None
            self.events.add("packet_errors")

    # Calibration sets

    def swap(self):
        self.active_set = 1 - self.active_set
        self.active_settings, self.shadow_settings = self.shadow_settings, self.active_settings
        self.calibrated = True
        self.swapped = True
        self.armed = False

    def copy(self):
        shadow = 1 - self.active_set
        for bank in self.banks:
            bank[shadow] = list(bank[self.active_set])
        self.shadow_settings = self.active_settings

    # Output record

    def make_record(self):
        kept = []
        cycle_overflow = False
        for passing in self.cycle_records:
            cycle_overflow |= len(passing) > RECORDS_PER_CYCLE
            kept += passing[:RECORDS_PER_CYCLE]
        crossing_overflow = len(kept) > RECORDS_PER_CROSSING
        sent = kept[:RECORDS_PER_CROSSING]

        header = (
            self.crossing
            | self.orbit << 12
            | len(sent) << 44
            | cycle_overflow << 52
            | crossing_overflow << 53
            | self.crossing_set << 54
            | self.crossing_calibrated << 55
            | self.counts["dropped"] << 64
            | self.counts["phase_errors"] << 72
            | self.counts["packet_errors"] << 80
            | MARKER << 224
        )

        sums = []
        for pair in range(REGIONS // 2):
            word = 0
            for tile in range(STREAMS):
                low = self.region_sums[tile][2 * pair]
                high = self.region_sums[tile][2 * pair + 1]
                word |= (low | high << 16) << (32 * tile)
            sums.append(word)

        leaders = self.leaders()
        return [
            header,
            *sums,
            pack_records(leaders[:10]),
            pack_records(leaders[10:]),
            *(pack_records(sent[first:first + 10]) for first in range(0, RECORDS_PER_CROSSING, 10)),
        ]

    def leaders(self):
        lists = [[] for _ in range(STREAMS)]
        for passing in self.cycle_records:
            for index, cal in passing:
                lists[(index // LANES) % STREAMS].append((index, cal))
        union = []
        for towers in lists:
            union += sorted(towers, key=rank)[: self.leaders_k]
        return sorted(union, key=rank)[:LEADERS]


def rank(record):
    index, cal = record
    return (-cal, index)


def pack_records(records):
    word = 0
    for position, (index, cal) in enumerate(records):
        word |= (index << 12 | cal) << (24 * position)
    return word
