"""Reference model of tsc_top, cycle by cycle at its pins.

The records are bit-exact to the Interface specification. The output block
(packer, write queue, FIFO and read side) is followed register by register,
with no data, so that the model also gives the cycle of every output word, the
crossings that find no free FIFO slot, and the records that a reset cuts.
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
# Headers at the pins in the 56 cycles from the start of crossing 3444 on, while
# the gap's copy runs, are outside the window (after the first swap only).
COPY_CYCLES = 56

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

# Pin edge of a tower word to its rec_ word at the output block's inputs: the
# tower input register, then the tile's record latency. Sums, the cut pulse and
# the error pulses take the same delay.
RECORD_DELAY = 9
# Pin edge of a crossing's phase 27 to the first leader at the output block
LEADER_DELAY = 13
SLOTS = 4
QUEUE_DEPTH = 15
SLOT_WRITES = 21


class TscModel:
    """Drive with ``step`` once a cycle. ``records`` holds every record made
    (28 words each), ``sent`` the records whose header left the unit, and
    ``beats`` every word that left, as (record, word, offered, taken): the
    first edge at which it was on ``out_data`` with ``out_valid`` high and the
    edge at which it was taken. ``offers`` adds the words that a reset took
    back, as (record, word, offered, last edge, taken). Edges count ``step``
    calls from 0."""

    def __init__(self, leaders_k=15):
        if not 4 <= leaders_k <= 16:
            raise ValueError(f"LEADERS_K {leaders_k} is outside 4 to 16")
        self.leaders_k = leaders_k
        self.records = []

        # SRAM contents survive reset; the written bits make sure that a
        # stale word is never used after one.
        self.banks = [[[0] * WORDS for _ in range(2)] for _ in range(BANKS)]

        # The two-flop synchronizer and the registered reset put three
        # cycles between rst_n at the pin and the logic.
        self.reset_pipeline = [0, 0, 0]

        # Output side
        self.edge = 0
        self.known_from = None
        self.output = OutputBlock()
        self.schedule = {}
        self.serial = 0
        self.made = {}
        self.sent = []
        self.beats = []
        self.offers = []
        self.cut_records = []
        self.fifo_drops = []
        self.names = {}
        self.counted_drops = set()
        self.offered = None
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
        self.copy_edge = None

        self.counts = {"dropped": 0, "phase_errors": 0, "packet_errors": 0}
        self.events = set()
        self.tag = None
        self.tile_phase = None
        self.tile_tag = None
        self.schedule.clear()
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
        else:
            self.pins(et, valid, start, orbit)
        self.output_edge(in_reset, out_ready)
        self.edge += 1

    def pins(self, et, valid, start, orbit):
        passing = 0
        forwarded = False
        cut_flag = False
        if not self.synchronized:
            if not (start[0] and orbit):
                self.tile_edge(False, 0, False)
                return
            self.synchronized = True
            self.first_start = True

        self.events = set()
        if any(bool(bit) != bool(start[0]) for bit in start[1:]):
            self.events.add("phase_errors")

        if start[0]:
            cutting = self.running and self.phase < CYCLES - 1 and self.crossing < GAP_FIRST
            self.begin_crossing(bool(orbit))
            forwarded = self.crossing < GAP_FIRST
            cut_flag = cutting and not forwarded
        elif self.running and self.phase == CYCLES - 1:
            self.events.add("phase_errors")
            self.running = False
        elif self.running:
            self.phase += 1

        if self.running and self.crossing < GAP_FIRST:
            passing = self.take_towers(et, valid)
        elif self.running and valid[0]:
            self.take_packet_word(et[0])

        self.count_events()
        self.tile_edge(forwarded, passing, cut_flag)
        if self.running and self.phase == CYCLES - 1:
            self.end_crossing()

    def count_events(self):
        for name in self.events:
            self.counts[name] = min(COUNT_LIMIT, self.counts[name] + 1)

    # Tiles, as seen from the output block

    def tile_edge(self, forwarded, passing, cut_flag):
        """The tiles run their own phase from each forwarded start, and every
        word of it reaches the output block RECORD_DELAY edges later."""
        if forwarded:
            self.tile_phase = 0
            self.tile_tag = self.tag
        elif self.tile_phase is not None:
            self.tile_phase = self.tile_phase + 1 if self.tile_phase < CYCLES - 1 else None

        arrival = self.edge + RECORD_DELAY
        inputs = self.schedule.setdefault(arrival, {})
        inputs["cut"] = cut_flag
        if self.tile_phase is None:
            return
        inputs["rec"] = (self.tile_phase == 0, min(RECORDS_PER_CYCLE, passing), self.tile_tag)
        if self.tile_phase % 2 == 1:
            inputs["sum"] = self.tile_phase == 1
        if self.tile_phase == CYCLES - 1:
            self.schedule.setdefault(self.edge + LEADER_DELAY, {})["lead"] = True

    def output_edge(self, in_reset, out_ready):
        if in_reset and self.edge >= len(self.reset_pipeline) and self.known_from is None:
            self.known_from = self.edge + 1
        inputs = self.schedule.pop(self.edge, {})
        on_offer = (self.output.slot_tag[self.output.out_slot], self.output.out_word) if self.output.out_valid else None
        result = self.output.step(inputs, bool(out_ready), in_reset)

        if result["no_slot"] is not None:
            self.drop(result["no_slot"])
        if on_offer and (result["taken"] or in_reset):
            self.offers.append((*on_offer, self.offered, self.edge, bool(result["taken"])))
        if result["taken"] is not None:
            tag, word = result["taken"]
            self.beats.append((tag, word, self.offered, self.edge))
            if word == 0:
                self.sent.append(self.made.get(tag))
        if result["offered"]:
            self.offered = self.edge + 1
        if in_reset and self.beats and self.beats[-1][1] != WORDS - 1 and self.beats[-1][0] not in self.cut_records:
            self.cut_records.append(self.beats[-1][0])

    def drop(self, tag):
        """A crossing that found no free slot at the packer is counted once,
        even when it is also cut short."""
        self.fifo_drops.append(self.names[tag])
        if tag in self.counted_drops:
            return
        self.counted_drops.add(tag)
        self.counts["dropped"] = min(COUNT_LIMIT, self.counts["dropped"] + 1)
        if tag == self.tag:
            self.fifo_dropped = True

    # Crossing numbers and phase

    def begin_crossing(self, orbit_marker):
        if self.running and self.phase < CYCLES - 1:
            self.events.add("phase_errors")
            if self.crossing < GAP_FIRST and self.tag not in self.counted_drops:
                self.counted_drops.add(self.tag)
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
        if number == 0:
            self.copy_edge = None
        if number == GAP_FIRST and self.swapped:
            self.copy()
            self.copy_edge = self.edge

        self.running = True
        self.phase = 0
        self.serial += 1
        self.tag = self.serial
        self.names[self.tag] = (self.orbit, number)
        self.clear_crossing()

    def end_crossing(self):
        if self.crossing >= GAP_FIRST or self.fifo_dropped:
            return
        record = self.make_record()
        self.records.append(record)
        self.made[self.tag] = record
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
        return len(passing)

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
            "in_window": WINDOW_FIRST <= self.crossing <= WINDOW_LAST and not self.copy_running(),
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

    def copy_running(self):
        return self.copy_edge is not None and self.edge - self.copy_edge < COPY_CYCLES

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


class OutputBlock:
    """The output block's control registers, one ``step`` an edge: packer,
    record accumulator, write queue, sum collector, leader merge steps, slot
    state and FIFO read side. Register names follow the RTL. Words carry only
    their slot, and each slot the tag of its crossing."""

    def __init__(self):
        # registers without reset start at zero; reset makes every one of
        # them a don't-care until it is loaded
        self.count_line = [0] * 4
        self.tag_in = None
        self.word_index = 0
        self.current_slot = 0
        self.stage_first = [False] * 3
        self.stage_last = [False] * 3
        self.stage_slot = [0] * 3
        self.pack_slot = 0
        self.phase = 0
        self.fill = 0
        self.full_words = 0
        self.zero_number = 0
        self.tail_slot = 0
        self.tail_words = 0
        self.tail_fill = 0
        self.tail_zero_number = 0
        self.leader_slot = 0
        self.leader_kept = False
        self.written_slot = 0
        self.write_count = [0] * SLOTS
        self.sums_done = [False] * SLOTS
        self.slot_tag = [None] * SLOTS
        self.next_region = 0
        self.sum_slot = 0
        self.held_last = False
        self.held_slot = 0
        self.held_word = 0
        self.out_slot = 0
        self.out_word = 0
        self.reset()

    def reset(self):
        self.valid_in = False
        self.first_in = False
        self.cut_in = False
        self.in_crossing = False
        self.current_kept = False
        self.allocate_slot = 0
        self.stage_live = [False] * 3
        self.active = False
        self.queue = []
        self.header_pending = False
        self.partial_open = False
        self.tail_new = False
        self.tail_zero_count = 0
        self.leader_valid = False
        self.leader_first_pending = False
        self.leader_second_pending = False
        self.written_counts = False
        self.written_last_sum = False
        self.slot_used = [False] * SLOTS
        self.lead_valid_in = False
        self.lead_first_in = False
        self.leader_step = 0
        self.sum_valid_in = False
        self.sum_first_in = False
        self.sum_live = False
        self.read_slot = 0
        self.read_word = 0
        self.held_valid = False
        self.out_valid = False
        self.out_last = False

    def step(self, inputs, out_ready, reset):
        """``inputs`` may hold "rec" (first, count, tag), "sum" (first),
        "lead" and "cut" for this edge. Returns the tag of a crossing that
        found no slot, whether a word was loaded into the output register, and
        the (tag, word) taken at this edge."""
        rec = inputs.get("rec")

        # packer: crossing boundaries and slot allocation
        start = self.valid_in and self.first_in
        next_word = self.valid_in and not self.first_in and self.in_crossing
        last_word = next_word and self.word_index == CYCLES - 2
        cut = self.cut_in and not start and self.in_crossing and self.current_kept
        discard = (start and self.in_crossing and self.current_kept) or cut
        discard_slot = self.current_slot
        allocate_at = self.allocate_slot
        slot_free = not self.slot_used[allocate_at]
        allocate = start and not discard and slot_free
        no_slot = start and not discard and not slot_free
        crossing_slot = allocate_at if allocate else self.current_slot
        crossing_kept = not no_slot if start else self.current_kept and not cut

        # record accumulator on the merged lists
        live = self.stage_live[2]
        first = self.stage_first[2]
        pack_valid = live and not (discard and self.stage_slot[2] == discard_slot)
        packing_slot = self.stage_slot[2] if live and first else self.pack_slot
        pack_cancel = discard and packing_slot == discard_slot
        finish = pack_valid and self.stage_last[2]
        count = min(RECORDS_PER_CYCLE, self.count_line[3])
        base_fill = 0 if first else self.fill
        base_words = 0 if first else self.full_words
        capped = base_words == 18
        total = base_fill + count
        emit = not capped and total >= RECORDS_PER_CYCLE
        word_push = pack_valid and emit
        if capped or (emit and base_words == 17):
            final_fill = 0
        elif emit:
            final_fill = (total - RECORDS_PER_CYCLE) & 15
        else:
            final_fill = total & 15
        final_words = (base_words + emit) & 31
        record_cycle = 0 if first else (self.phase + 1) & 31
        zero_floor = (37 + self.full_words - self.phase + (self.fill != 0)) & 63
        zero_ready = self.active and self.zero_number >= zero_floor

        # sum collector
        region = 0 if self.sum_first_in else self.next_region
        sum_write = self.sum_valid_in and region % 2 == 1 and self.sum_live
        sum_number = ((region >> 1) + 1) & 7

        # leader words
        leader_first_done = self.leader_step == 11
        leader_second_done = self.leader_step == 17
        leader_ready = self.leader_valid and (self.leader_first_pending or self.leader_second_pending)
        leader_write = leader_ready and self.leader_kept and not sum_write
        leader_consumed = leader_write or (leader_ready and not self.leader_kept)
        leader_done = leader_consumed and not self.leader_first_pending

        # write arbitration, oldest crossing first
        head = self.queue[0] if self.queue else None
        head_live = head is not None and head["live"]
        head_ended = head_live and head["ended"]
        partial_number = (self.tail_words + 10) & 31
        partial_pending = self.partial_open and self.tail_fill != 0
        tail_pending = self.header_pending or partial_pending or self.tail_zero_count != 0
        busy = sum_write or leader_write
        queue_ended_write = head_ended and not busy
        tail_write = tail_pending and not head_ended and not busy
        queue_write = head_live and not head_ended and not tail_pending and not busy
        zero_write = zero_ready and not head_live and not tail_pending and not busy
        queue_pop = (head is not None and not head_live) or queue_ended_write or queue_write
        header_taken = tail_write and self.header_pending
        partial_taken = tail_write and not self.header_pending and partial_pending
        tail_zero_taken = tail_write and not self.header_pending and not partial_pending
        any_write = sum_write or leader_write or queue_ended_write or tail_write or queue_write or zero_write
        if sum_write:
            write_slot = self.sum_slot
        elif leader_write:
            write_slot = self.leader_slot
        elif queue_ended_write or queue_write:
            write_slot = head["slot"]
        elif tail_write:
            write_slot = self.tail_slot
        else:
            write_slot = self.pack_slot
        write_counts = any_write and not sum_write and not (discard and write_slot == discard_slot)
        final_zero_number = (self.zero_number - zero_write) & 31

        # read side
        take = self.out_valid and out_ready
        load = self.held_valid and (not self.out_valid or take)
        complete = [
            self.slot_used[s] and self.write_count[s] == SLOT_WRITES and self.sums_done[s] for s in range(SLOTS)
        ]
        issue = complete[self.read_slot] and (not self.held_valid or load)
        slot_release = take and self.out_last
        result = {
            "no_slot": self.tag_in if no_slot else None,
            "offered": load and not reset,
            "taken": (self.slot_tag[self.out_slot], self.out_word) if take else None,
        }

        # packer registers
        if start and not no_slot:
            self.slot_tag[crossing_slot] = self.tag_in
        stage_live = [
            (start and not no_slot) or (next_word and self.current_kept and not cut),
            self.stage_live[0] and not (discard and self.stage_slot[0] == discard_slot),
            self.stage_live[1] and not (discard and self.stage_slot[1] == discard_slot),
        ]
        self.stage_live = stage_live
        self.stage_first = [start] + self.stage_first[:2]
        self.stage_last = [last_word] + self.stage_last[:2]
        self.stage_slot = [crossing_slot] + self.stage_slot[:2]
        self.pack_slot = packing_slot
        if start:
            self.in_crossing = True
        elif last_word:
            self.in_crossing = False
        if last_word:
            self.leader_slot = self.current_slot
            self.leader_kept = self.current_kept and not cut
        self.current_kept = crossing_kept
        self.current_slot = crossing_slot
        if allocate:
            self.allocate_slot = (self.allocate_slot + 1) % SLOTS
        elif cut:
            self.allocate_slot = (self.allocate_slot - 1) % SLOTS
        if start:
            self.word_index = 0
        elif next_word:
            self.word_index = (self.word_index + 1) & 31
        self.count_line = [rec[1] if rec else 0] + self.count_line[:3]
        self.valid_in = rec is not None
        self.first_in = bool(rec and rec[0])
        self.tag_in = rec[2] if rec else None
        self.cut_in = inputs.get("cut", False)

        # accumulator
        self.active = (not finish if pack_valid else self.active) and not pack_cancel
        if pack_valid:
            self.phase = record_cycle
            self.fill = final_fill
            self.full_words = final_words
        self.zero_number = 27 if pack_valid and first else final_zero_number

        # write queue
        for entry in self.queue:
            if discard and entry["slot"] == discard_slot:
                entry["live"] = False
            if finish and entry["slot"] == packing_slot:
                entry["ended"] = True
        if queue_pop:
            self.queue.pop(0)
        if word_push:
            if len(self.queue) == QUEUE_DEPTH:
                raise AssertionError("write queue overflow")
            self.queue.append(
                {"slot": packing_slot, "live": not (discard and packing_slot == discard_slot), "ended": finish}
            )

        # tail of the finished crossing
        if self.tail_new:
            self.tail_zero_count = (self.tail_zero_number + 1 - partial_number - (self.tail_fill != 0)) & 31
        elif tail_zero_taken:
            self.tail_zero_count = (self.tail_zero_count - 1) & 31
        if finish:
            self.tail_zero_number = final_zero_number
            self.tail_slot = packing_slot
            self.tail_words = final_words
            self.tail_fill = final_fill
            self.header_pending = True
            self.partial_open = True
        else:
            if tail_zero_taken:
                self.tail_zero_number = (self.tail_zero_number - 1) & 31
            if header_taken:
                self.header_pending = False
            if partial_taken:
                self.partial_open = False
        self.tail_new = finish

        # leader words
        if last_word:
            self.leader_valid = True
        elif leader_done:
            self.leader_valid = False
        if leader_first_done:
            self.leader_first_pending = True
        elif leader_consumed and self.leader_first_pending:
            self.leader_first_pending = False
        if leader_second_done:
            self.leader_second_pending = True
        elif leader_done:
            self.leader_second_pending = False
        lead_start = self.lead_valid_in and self.lead_first_in
        if lead_start:
            self.leader_step = 1
        elif self.leader_step == 17:
            self.leader_step = 0
        elif self.leader_step:
            self.leader_step += 1
        self.lead_valid_in = self.lead_first_in = bool(inputs.get("lead"))

        # sum collector
        if self.sum_valid_in and self.sum_first_in:
            self.sum_live = crossing_kept
            self.sum_slot = crossing_slot
        elif discard and self.sum_slot == discard_slot:
            self.sum_live = False
        if self.sum_valid_in:
            self.next_region = (region + 1) & 15
        self.sum_valid_in = "sum" in inputs
        self.sum_first_in = bool(inputs.get("sum"))

        # slots
        for s in range(SLOTS):
            if allocate and allocate_at == s:
                self.slot_used[s] = True
            elif slot_release and self.out_slot == s:
                self.slot_used[s] = False
            elif cut and discard_slot == s:
                self.slot_used[s] = False
            if (allocate and allocate_at == s) or (discard and discard_slot == s):
                self.write_count[s] = 0
                self.sums_done[s] = False
            elif self.written_slot == s:
                if self.written_counts:
                    self.write_count[s] = (self.write_count[s] + 1) & 31
                if self.written_last_sum:
                    self.sums_done[s] = True
        self.written_counts = write_counts
        self.written_last_sum = sum_write and sum_number == 7
        self.written_slot = write_slot

        # read side
        if load:
            self.out_slot = self.held_slot
            self.out_word = self.held_word
            self.out_valid = True
            self.out_last = self.held_last
        elif take:
            self.out_valid = False
            self.out_last = False
        if issue:
            self.held_last = self.read_word == WORDS - 1
            self.held_slot = self.read_slot
            self.held_word = self.read_word
            if self.read_word == WORDS - 1:
                self.read_slot = (self.read_slot + 1) % SLOTS
                self.read_word = 0
            else:
                self.read_word += 1
        self.held_valid = issue or (self.held_valid and not load)

        if reset:
            self.reset()
        return result
