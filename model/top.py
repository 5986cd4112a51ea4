from channel import CHANNEL_LATENCY, Channel

BANDS = 4
PACKER_DELAY = CHANNEL_LATENCY + 1
WRITE_DELAY = 16
READ_DELAY = 5
CREDITS = 8
SLOTS = 64
WORDS = 64
DATA_WORDS = WORDS - 1

ID_VALUE = 0x52504B01
TOP_ID = 0x00
TOP_CTRL = 0x04
TOP_BAND_MODES = 0x08
TOP_CMD = 0x0C
TOP_STATUS = 0x10
TOP_DROP_COUNT = 0x14


def header_word(timestamp, modes, sequence):
    return (timestamp % (1 << 48)) | (modes << 48) | ((sequence & 0xFF) << 56)


def instant_bits(bands, codes):
    """Pack one instant: bands in increasing order, I then Q, LSB first."""
    value = 0
    offset = 0
    for band, width in bands:
        if codes[band] is None:
            raise ValueError("band %d packed at an instant that is not valid" % band)
        i4, q4, i2, q2 = codes[band]
        if width == 4:
            value |= (i4 | (q4 << 4)) << offset
        else:
            value |= (i2 | (q2 << 2)) << offset
        offset += 2 * width
    return value


class Record:
    def __init__(self, sequence, first_instant, bands, slot):
        self.sequence = sequence
        self.first_instant = first_instant
        self.bands = bands
        self.bits = sum(2 * width for _, width in bands)
        self.per_word = 64 // self.bits
        self.instants = DATA_WORDS * self.per_word
        self.slot = slot
        self.modes = 0
        for band, width in bands:
            self.modes |= (1 << (2 * band)) | ((1 if width == 4 else 0) << (2 * band + 1))
        self.words = [header_word(first_instant, self.modes, sequence)]
        self.current = 0
        self.filled = 0
        self.taken = 0
        self.issued = 0

    def band_set(self):
        return {band for band, _ in self.bands}

    def add(self, codes):
        """Add the next instant; give the finished data word or None."""
        self.current |= instant_bits(self.bands, codes) << (self.filled * self.bits)
        self.filled += 1
        self.taken += 1
        if self.filled < self.per_word:
            return None
        word = self.current
        self.words.append(word)
        self.current = 0
        self.filled = 0
        return word

    def ended(self):
        return self.taken == self.instants


class TopModel:
    """The block from cycle 0, stepped once per cycle.

    adc[b][n] is the pair presented on band b in cycle n, ready[n] is rec_ready in cycle n, and
    operations are (kind, cycle, ...) tuples, each taking effect in its cycle:
      ("top_write", cycle, offset, data)
      ("channel_write", cycle, channel, register, data)
      ("window_write", cycle, word, half, data, strobe)
      ("window_read", cycle, word, half)
    """

    def __init__(self, taps, adc, ready, operations):
        self.taps = taps
        self.cycles = len(ready)
        self.ready = ready
        channel_writes = [[] for _ in range(BANDS)]
        self.operations = {}
        for operation in operations:
            if operation[0] == "channel_write":
                _, cycle, channel, register, data = operation
                channel_writes[channel].append((cycle, register, data))
            else:
                self.operations.setdefault(operation[1], []).append(operation)
        self.channels = [Channel(taps, adc[b], channel_writes[b]) for b in range(BANDS)]

        self.rec_enable = 0
        self.band_modes = 0
        self.drop_count = 0
        self.sequence = 0
        self.record = None
        self.band_enable = [0] * BANDS
        self.band_enable_before = [0] * BANDS
        self.channel_out = [None] * BANDS
        self.channel_next = [None] * BANDS

        self.slot_used = [False] * SLOTS
        self.next_slot = 0
        self.memory = [None] * (SLOTS * WORDS * 8)
        self.writes = {}

        self.queue = []
        self.commits = 0
        self.in_flight = {}
        self.flush_protected = set()

        self.trace = {name: [] for name in ("rec_valid", "rec_data", "rec_last", "band_enable",
                                            "ctrl", "band_modes", "status", "drop_count")}
        self.delivered = []
        self.window_results = {}

    # REGISTERS

    def top_write(self, offset, data):
        if offset == TOP_CTRL:
            self.rec_enable = data & 1
        elif offset == TOP_BAND_MODES:
            self.band_modes = data & 0xFF
        elif offset == TOP_CMD and data & 1:
            self.flush()
        elif offset == TOP_DROP_COUNT:
            self.drop_count = 0

    def status(self):
        committed = sum(1 for record in self.queue if record.issued == 0)
        open_record = self.record is not None
        busy = self.read_busy()
        idle = not self.rec_enable and not open_record and committed == 0 and not busy
        return (int(idle) | (int(bool(self.flush_protected)) << 1) | (int(open_record) << 2)
                | (int(busy) << 3) | (committed << 8) | (sum(self.slot_used) << 16)
                | ((self.sequence & 0xFF) << 24))

    def idle(self):
        return self.status() & 1

    # RECORD BUFFER

    def allocate(self):
        slot = self.next_slot
        if self.slot_used[slot]:
            return None
        self.slot_used[slot] = True
        self.next_slot = (slot + 1) % SLOTS
        return slot

    def release(self, slot):
        self.slot_used[slot] = False

    def schedule_write(self, cycle, record, word_index, value):
        self.writes[cycle + WRITE_DELAY - PACKER_DELAY] = (record, word_index, value)

    def bank_written_at(self, edge):
        entry = self.writes.get(edge)
        return None if entry is None else entry[1] % 16

    def land_write(self, edge):
        entry = self.writes.pop(edge, None)
        if entry is None:
            return
        record, word_index, value = entry
        if record.slot is None:
            return
        base = (record.slot * WORDS + word_index) * 8
        for byte in range(8):
            self.memory[base + byte] = (value >> (8 * byte)) & 0xFF
        if word_index == DATA_WORDS:
            record.order = self.commits * WORDS
            record.unissued = list(range(WORDS))
            self.commits += 1
            self.queue.append(record)

    def drop_open_record(self):
        record = self.record
        self.record = None
        if record.slot is None:
            return
        self.drop_count = min(0xFFFF, self.drop_count + 1)
        for edge in [edge for edge, entry in self.writes.items() if entry[0] is record]:
            del self.writes[edge]
        base = record.slot * WORDS * 8
        self.memory[base:base + WORDS * 8] = [None] * (WORDS * 8)
        self.release(record.slot)
        self.next_slot = record.slot
        record.slot = None

    def flush(self):
        for record in self.queue:
            if record.issued == 0:
                self.release(record.slot)
        self.queue = [record for record in self.queue if record.issued > 0]
        self.flush_protected = {entry[1] for entry in self.in_flight.values()} | set(self.queue)

    # PACKER

    def pack(self, cycle):
        """Give the bands that hold band_enable high in the next cycle."""
        instant = cycle - PACKER_DELAY
        if self.record is not None and not self.rec_enable:
            dropped = self.record.band_set()
            self.drop_open_record()
            return dropped
        if instant < 0:
            return set()

        # A band joins only when band_enable is high in this cycle and the one before, so that the instants after
        # this one are valid too.
        codes = self.channel_out
        if self.record is None:
            eligible = [b for b in range(BANDS) if (self.band_modes >> (2 * b)) & 1 and codes[b] is not None
                        and self.band_enable[b] and self.band_enable_before[b]]
            if self.rec_enable and eligible:
                bands = tuple((b, 4 if (self.band_modes >> (2 * b + 1)) & 1 else 2) for b in eligible)
                slot = self.allocate()
                self.record = Record(self.sequence, instant, bands, slot)
                self.sequence = (self.sequence + 1) & 0xFF
                if slot is None:
                    self.drop_count = min(0xFFFF, self.drop_count + 1)
                else:
                    self.schedule_write(cycle, self.record, 0, self.record.words[0])
        if self.record is None:
            return set()

        record = self.record
        word = record.add(codes)
        if word is not None and record.slot is not None:
            self.schedule_write(cycle, record, len(record.words) - 1, word)
        if record.ended():
            self.record = None
        return record.band_set()

    # READ ENGINE

    def read_busy(self):
        return bool(self.in_flight) or (bool(self.queue) and self.queue[0].issued > 0)

    def candidates(self):
        found = []
        for record in self.queue[:2]:
            for word_index in record.unissued[:2 - len(found)]:
                found.append((record, word_index))
            if len(found) == 2:
                break
        return found

    def issue(self, cycle):
        if len(self.in_flight) >= CREDITS or not self.queue:
            return
        taken = self.bank_written_at(cycle + 3)
        for record, word_index in self.candidates():
            if word_index % 16 != taken:
                record.unissued.remove(word_index)
                if not record.unissued:
                    self.queue.remove(record)
                record.issued += 1
                self.in_flight[record.order + word_index] = (cycle + READ_DELAY, record, word_index)
                if word_index == DATA_WORDS:
                    self.release(record.slot)
                return

    def offer(self, cycle):
        pending = list(self.in_flight)
        if self.queue:
            pending.append(self.queue[0].order + self.queue[0].unissued[0])
        head = min(pending) if pending else None
        if head is None or head not in self.in_flight or self.in_flight[head][0] > cycle:
            return None
        return head

    # WINDOW

    def window(self, operation):
        kind, cycle = operation[0], operation[1]
        ok = bool(self.idle())
        if kind == "window_write":
            _, _, word, half, data, strobe = operation
            if ok:
                for byte in range(4):
                    if (strobe >> byte) & 1:
                        self.memory[word * 8 + half * 4 + byte] = (data >> (8 * byte)) & 0xFF
            self.window_results[(cycle, word, half)] = (ok, None)
        else:
            _, _, word, half = operation
            value = None
            if ok:
                data = self.memory[word * 8 + half * 4:word * 8 + half * 4 + 4]
                if None not in data:
                    value = sum(b << (8 * i) for i, b in enumerate(data))
            self.window_results[(cycle, word, half)] = (ok, value)

    # CYCLE

    def step(self, cycle):
        self.land_write(cycle)
        for operation in self.operations.get(cycle, []):
            if operation[0] == "top_write":
                self.top_write(operation[2], operation[3])

        for b, channel in enumerate(self.channels):
            self.channel_out[b] = self.channel_next[b]
            self.channel_next[b] = channel.step(cycle, self.band_enable[b])

        contains = self.pack(cycle)
        for operation in self.operations.get(cycle, []):
            if operation[0].startswith("window"):
                self.window(operation)
        self.issue(cycle)

        head = self.offer(cycle)
        if head is None:
            self.trace["rec_valid"].append(0)
            self.trace["rec_data"].append(0)
            self.trace["rec_last"].append(0)
        else:
            _, record, word_index = self.in_flight[head]
            last = int(word_index == DATA_WORDS)
            self.trace["rec_valid"].append(1)
            self.trace["rec_data"].append(record.words[word_index])
            self.trace["rec_last"].append(last)
            if self.ready[cycle]:
                del self.in_flight[head]
                self.delivered.append((cycle, record.words[word_index], last))
                if last:
                    self.flush_protected.discard(record)

        self.trace["band_enable"].append(list(self.band_enable))
        self.band_enable_before = self.band_enable
        self.band_enable = [int((self.band_modes >> (2 * b)) & 1 or b in contains) for b in range(BANDS)]
        self.trace["ctrl"].append(self.rec_enable)
        self.trace["band_modes"].append(self.band_modes)
        self.trace["status"].append(self.status())
        self.trace["drop_count"].append(self.drop_count)

    def run(self):
        for cycle in range(self.cycles):
            self.step(cycle)
        return self

    # READBACK

    def top_read(self, cycle, offset, first=0, last=1):
        """Values that a top register read around this cycle may return."""
        span = range(max(0, cycle + first), min(self.cycles, cycle + last + 1))
        if offset == TOP_ID:
            return {ID_VALUE}
        if offset == TOP_CTRL:
            return {self.trace["ctrl"][c] for c in span}
        if offset == TOP_BAND_MODES:
            return {self.trace["band_modes"][c] for c in span}
        if offset == TOP_STATUS:
            return {self.trace["status"][c] for c in span}
        if offset == TOP_DROP_COUNT:
            return {self.trace["drop_count"][c] for c in span}
        return {0}
