# Tarazona-USBA reference model

import copy
from collections import defaultdict

import usb

CHANNELS = 4
COMPARATORS = 10
SEQUENCER_STATES = 8

CORE_NS = 8.0
FE_NS = 16.667
REG_NS = 40.0

TURNAROUND_NS = 216 * CORE_NS
CLEAR_NS = 512 * CORE_NS
MARGIN_NS = 80.0
MAX_STORED_BYTES = 1028
BUFFER_WORDS = 512
COUNT_LIMIT = 0xFFFF

# A front-end reset that asserts while words cross the FIFO may cut a packet that ended this many
# fe_clk cycles before it
RESET_REACH_CYCLES = 6

IDLE, ACTIVE, RESET, CHIRP = 0, 1, 2, 3

TOKEN_CODE = {"OUT": 1, "IN": 2, "SETUP": 3, "PING": 4, "SOF": 5}
HANDSHAKE_CODE = {"ACK": 1, "NAK": 2, "STALL": 3, "NYET": 4, "ERR": 5}

# Record flags for the testbench
FLAG_PREFIX = 0x01
FLAG_GROUP = 0x02
FLAG_OPTIONAL = 0x04
FLAG_PREFIX_OR_FULL = 0x08

# Register map
ID_VALUE = 0x55534241
REG_ID = 0x0000
REG_PARAMS = 0x0001
REG_CONTROL = 0x0002
REG_STATUS = 0x0003
REG_TIME_LO = 0x0004
REG_TIME_HI = 0x0005
REG_LOST = 0x0008
REG_SEQ_CTL = 0x0010
REG_SEQ_STAT = 0x0011
REG_STATE = 0x0020
REG_COMPARATOR = 0x1000

# Line events are taken as transactions of their own, so each is followed by a transaction record.
EVENT_TRANSACTION_RECORD = True


class ModelError(Exception):
    pass


def state_address(state, field):
    offsets = {"cond_lo": 0, "cond_hi": 1, "count": 2, "next": 3, "timer": 4}
    return REG_STATE + 8 * state + offsets[field]


def comparator_address(channel, comparator, word, mask=False):
    return REG_COMPARATOR + 256 * channel + 8 * comparator + (4 if mask else 0) + word


def register_mask(address):
    # Writable bits of every RW register, None for RO or unmapped
    if address == REG_CONTROL:
        return 0xF
    if address == REG_SEQ_CTL:
        return 0x1
    if REG_STATE <= address < REG_STATE + 8 * SEQUENCER_STATES:
        field = (address - REG_STATE) % 8
        if field == 0:
            return 0xFFFFFFFF
        if field == 1 and CHANNELS * COMPARATORS > 32:
            return 0xFFFFFFFF
        if field == 2:
            return 0xFFFF
        if field == 3:
            return 0x177
        if field == 4:
            return 0xFFFFFFFF
        return None
    if REG_COMPARATOR <= address < REG_COMPARATOR + 256 * CHANNELS:
        if (address - REG_COMPARATOR) % 256 < 8 * COMPARATORS:
            return 0xFFFFFFFF
    return None


# A word written against traffic loads at core_clk edge r + 6, where r is the last core_clk edge at or
# before the reg_clk edge that takes the request. Offsets are c - r, with c the edge that samples the
# packet's last word, so dec_end is in cycle c + 6 (Trigger words written during traffic).
def sees_new_word(address, offset):
    # VALUE and MASK are read at dec_end, from cycle r + 6 on
    if REG_COMPARATOR <= address < REG_COMPARATOR + 256 * CHANNELS:
        return offset >= 0
    # COND_LO, COND_HI and NEXT are read two cycles after dec_end, a state takes COUNT and TIMER from
    # a decision in that cycle, and an arming write judges from dec_end r + 4 on
    state_word = REG_STATE <= address < REG_STATE + 8 * SEQUENCER_STATES and (address - REG_STATE) % 8 < 5
    if address == REG_SEQ_CTL or state_word:
        return offset >= -2
    raise ModelError("register 0x%04X is not a trigger word" % address)


def entry_word(address):
    # COUNT and TIMER act only at the next state entry, not on the packet that meets the write
    return REG_STATE <= address < REG_STATE + 8 * SEQUENCER_STATES and (address - REG_STATE) % 8 in (2, 4)


def read_only(address):
    if address in (REG_ID, REG_PARAMS, REG_STATUS, REG_TIME_LO, REG_TIME_HI, REG_SEQ_STAT):
        return True
    return REG_LOST <= address < REG_LOST + CHANNELS


def mapped(address):
    return read_only(address) or register_mask(address) is not None


# Time as an interval, because register accesses and waits have no exact length

class Time:
    # A point in time as the sum of sure durations (floor) and of the spread of every bounded wait
    # since the start (slack). lead widens a point that may lie that much earlier. An open-ended
    # wait starts a new epoch, and times before it are then only known to be long ago.

    def __init__(self, floor=0.0, slack=0.0, epoch=0, lead=0.0):
        self.floor = floor
        self.slack = slack
        self.epoch = epoch
        self.lead = lead

    def copy(self, lead=0.0):
        return Time(self.floor, self.slack, self.epoch, lead)

    def advance(self, low, high=None):
        high = low if high is None else high
        self.floor += low
        if high == float("inf"):
            self.epoch += 1
        else:
            self.slack += high - low

    def since(self, earlier):
        low = self.floor - earlier.floor
        if self.epoch != earlier.epoch:
            return Gap(low, float("inf"))
        return Gap(low, low + self.slack - earlier.slack + earlier.lead)

    def plus(self, duration):
        return Time(self.floor + duration, self.slack, self.epoch, self.lead)


class Gap:

    def __init__(self, low, high):
        self.low = low
        self.high = high


def after(gap, limit_ns, what):
    # True when the gap is surely past the limit, False when surely short of it
    if gap.low > limit_ns + MARGIN_NS:
        return True
    if gap.high < limit_ns - MARGIN_NS:
        return False
    raise ModelError("%s: gap of %.0f to %.0f ns is too close to %.0f ns" % (what, gap.low, gap.high, limit_ns))


def within(now, span, what):
    # True while a process of uncertain length that started at span[0] surely runs
    start, shortest, longest = span
    gap = now.since(start)
    if gap.high < shortest:
        return True
    if gap.low > longest:
        return False
    raise ModelError("%s: %.0f to %.0f ns after its start, which may or may not be its end"
                     % (what, gap.low, gap.high))


# Decoded packets and their checks

def packet_status(data):
    pid_error = not data or (data[0] >> 4) != (~data[0] & 0xF)
    crc_error = False
    if not pid_error:
        name = usb.PID_NAME[data[0]]
        bits = usb.bytes_to_bits(data[1:])
        if name in usb.TOKENS:
            crc_error = len(data) != 3 or not usb.crc5_check(bits)
        elif name == "SPLIT":
            crc_error = len(data) != 4 or not usb.crc5_check(bits)
        elif name in usb.DATA:
            crc_error = len(data) < 3 or not usb.crc16_check(bits)
        elif name in usb.HANDSHAKES:
            crc_error = len(data) != 1
    return pid_error, crc_error


class Packet:

    def __init__(self, channel, start_cycle):
        self.channel = channel
        self.start_cycle = start_cycle
        self.end_cycle = None
        self.data = []
        self.truncated = False
        self.stuff_error = False
        self.prefix = False
        self.marked = False

    def finish(self, end_cycle):
        self.end_cycle = end_cycle
        self.pid_error, self.crc_error = packet_status(self.data)

    @property
    def name(self):
        if self.pid_error:
            return None
        return usb.PID_NAME[self.data[0]]

    @property
    def error(self):
        return self.truncated or self.stuff_error or self.pid_error or self.crc_error

    @property
    def long(self):
        return len(self.data) > MAX_STORED_BYTES

    def status(self):
        return ((self.truncated << 4) | (self.stuff_error << 3) | (self.crc_error << 2)
                | (self.pid_error << 1) | self.long)

    def endpoint_index(self):
        data = self.data + [0, 0, 0]
        address = data[1] & 0x7F
        endpoint = (data[1] >> 7) | ((data[2] & 0x7) << 1)
        direction = 1 if self.name == "IN" else 0
        return (address << 5) | (endpoint << 1) | direction

    def comparator_bytes(self):
        return (self.data[:16] + [0] * 16)[:16]


class Decoder:

    def __init__(self, channel):
        self.channel = channel
        self.line_state = IDLE
        self.capture = False
        self.wait_idle = True
        self.phase = "none"
        self.previous_line = usb.J
        self.zeros = 0
        self.ones = 0
        self.byte_bits = []
        self.packet = None

    def start_capture(self):
        self.capture = self.line_state == IDLE
        self.wait_idle = not self.capture
        self.phase = "none"
        self.packet = None

    def stop(self, cycle):
        # End a packet in progress as truncated, for a disable or a front-end reset
        events = []
        if self.packet is not None:
            self.packet.truncated = True
            self.packet.finish(cycle)
            events.append(("packet", self.packet))
            self.packet = None
        self.phase = "none"
        return events

    def word(self, cycle, valid, line_state, data):
        events = []
        if line_state != self.line_state:
            old = self.line_state
            self.line_state = line_state
            if self.capture and self.packet is not None:
                self.packet.truncated = True
                self.packet.finish(cycle)
                events.append(("packet", self.packet))
                self.packet = None
            if self.capture and (old in (RESET, CHIRP) or line_state in (RESET, CHIRP)):
                events.append(("event", cycle, line_state))
            if line_state == ACTIVE:
                self.phase = "sync"
                self.previous_line = usb.J
                self.zeros = 0
            else:
                self.phase = "none"
            if self.wait_idle and line_state == IDLE:
                self.wait_idle = False
                self.capture = True
        if not (valid and line_state == ACTIVE and self.capture):
            return events
        for position in range(8):
            level = (data >> position) & 1
            bit = 1 if level == self.previous_line else 0
            self.previous_line = level
            if self.phase == "sync":
                if bit == 0:
                    self.zeros += 1
                    continue
                if self.zeros >= 11:
                    self.phase = "packet"
                    self.ones = 1
                    self.byte_bits = []
                    self.packet = Packet(self.channel, cycle)
                self.zeros = 0
            elif self.phase == "packet":
                if self.ones == 6:
                    if bit == 0:
                        self.ones = 0
                        continue
                    eop = len(self.byte_bits) == 7 and self.byte_bits == [0, 1, 1, 1, 1, 1, 1]
                    self.packet.stuff_error = not eop
                    self.packet.finish(cycle)
                    events.append(("packet", self.packet))
                    self.packet = None
                    self.phase = "ignore"
                    continue
                self.ones = self.ones + 1 if bit else 0
                self.byte_bits.append(bit)
                if len(self.byte_bits) == 8:
                    self.packet.data.append(usb.bits_to_value(self.byte_bits))
                    self.byte_bits = []
        return events


# Records

class Record:

    def __init__(self, channel, words, flags=0, reference=None, kind="packet"):
        self.channel = channel
        self.words = words
        self.flags = flags
        self.reference = reference
        self.kind = kind
        self.stored = False

    @property
    def size(self):
        return len(self.words)


def packet_record(packet):
    stored = packet.data[:MAX_STORED_BYTES]
    header = ((1 << 28) | (packet.channel << 26) | (packet.marked << 25)
              | (packet.status() << 19) | len(stored))
    words = [header, 0, 0]
    for offset in range(0, len(stored), 4):
        chunk = stored[offset:offset + 4] + [0, 0, 0]
        words.append(chunk[0] | (chunk[1] << 8) | (chunk[2] << 16) | (chunk[3] << 24))
    flags = FLAG_PREFIX if packet.prefix else 0
    return Record(packet.channel, words, flags, packet.start_cycle)


def event_record(channel, cycle, line_state):
    return Record(channel, [(4 << 28) | (channel << 26) | (line_state << 16), 0, 0], 0, cycle, "event")


class EndpointState:

    def __init__(self):
        self.nak_count = 0
        self.nak_run = False
        self.split_folded = False
        self.split_seen = False
        self.toggle_known = False
        self.toggle = 0


class Transaction:

    def __init__(self):
        self.records = []
        self.phase = "ended"
        self.token = 0
        self.split = 0
        self.handshake = 0
        self.index = 0
        self.marked = False
        self.data_pid = None
        self.event = False
        self.error = False
        self.ended = False
        self.last_end = None


def sweep_position(index):
    # Row order, then bank 0 to 3, then the lower half of the row
    return ((index >> 1) & 0x1FF, index >> 10, index & 1)


def split_finished(txn):
    # Only a final answer to a complete-split clears the start-split flag: the host repeats one that
    # got NYET, MDATA, a damaged packet or no answer
    if txn.error:
        return False
    if txn.handshake in (HANDSHAKE_CODE["ACK"], HANDSHAKE_CODE["NAK"], HANDSHAKE_CODE["STALL"],
                         HANDSHAKE_CODE["ERR"]):
        return True
    return txn.handshake == 0 and txn.data_pid in ("DATA0", "DATA1")


# Trigger

class Sequencer:

    def __init__(self):
        self.reset()

    def reset(self):
        self.cond = [0] * SEQUENCER_STATES
        self.count = [0] * SEQUENCER_STATES
        self.next = [0] * SEQUENCER_STATES
        self.timeout_state = [0] * SEQUENCER_STATES
        self.fire = [False] * SEQUENCER_STATES
        self.timer = [0] * SEQUENCER_STATES
        self.armed = False
        self.state = 0
        self.occurrences = 0
        self.fired = False
        self.entry = Time()
        self.count_limit = 0
        self.timer_limit = 0

    def arm(self, now):
        self.armed = True
        self.fired = False
        self.enter(0, now.copy())

    def enter(self, state, when):
        # A state loads its count and timer limit when it is entered
        self.state = state
        self.occurrences = 0
        self.entry = when
        self.count_limit = self.count[state]
        self.timer_limit = self.timer[state]

    def run_timer(self, now):
        # Follow timeouts up to now
        for _ in range(SEQUENCER_STATES + 1):
            limit = self.timer_limit
            if not self.armed or limit == 0:
                return
            expiry = limit * CORE_NS
            if not after(now.since(self.entry), expiry, "sequencer timer of state %d" % self.state):
                return
            when = self.entry.plus(expiry)
            self.enter(self.timeout_state[self.state], when)

    def check_idle_wait(self):
        if self.armed and self.timer_limit:
            raise ModelError("open-ended wait while the timer of state %d runs" % self.state)

    def matches(self, now, vector):
        # One cycle of match bits; returns the channels to mark and whether trig_out pulses
        self.run_timer(now)
        if not self.armed:
            return set(), False
        hits = vector & self.cond[self.state]
        if not hits:
            return set(), False
        self.occurrences += 1
        if self.occurrences < max(self.count_limit, 1):
            return set(), False
        fire = self.fire[self.state]
        self.enter(self.next[self.state], now.copy())
        if not fire:
            return set(), False
        self.fired = True
        channels = {c for c in range(CHANNELS) if (hits >> (c * COMPARATORS)) & ((1 << COMPARATORS) - 1)}
        return channels, True


# One channel: tracker, capture buffer and loss accounting

class Channel:

    def __init__(self, block, number):
        self.block = block
        self.number = number
        self.decoder = Decoder(number)
        self.values = [[0] * 16 for _ in range(COMPARATORS)]
        self.masks = [[0] * 16 for _ in range(COMPARATORS)]
        self.reset_state()

    def reset_state(self):
        self.states = defaultdict(EndpointState)
        self.sof_run = False
        self.sof_count = 0
        self.loss_since_commit = False
        self.loss_flag = False
        self.lost = 0
        self.open = None
        self.enabled = False
        self.sweep_until = None
        self.sweep_waiting = []
        self.occupancy = 0
        self.records = []
        self.last_packet = (-1, None)

    # Comparators

    def match_bits(self, packet):
        data = packet.comparator_bytes()
        bits = 0
        for k in range(COMPARATORS):
            if all(((data[i] ^ self.values[k][i]) & self.masks[k][i]) == 0 for i in range(16)):
                bits |= 1 << k
        return bits

    # Capture buffer

    def store(self, record, sweep=False):
        block = self.block
        if block.backlog and not block.stalled and not sweep:
            raise ModelError("channel %d stores a record before the backlog was drained" % self.number)
        # Words that the merger has read ahead stay in the free-space count until their beat is
        # accepted, so with cap_ready low the occupancy only grows
        fits = True
        if block.stalled:
            fits = self.occupancy + record.size <= block.capacity
        if not fits:
            self.lost = min(self.lost + 1, 0xFFFF)
            self.loss_since_commit = True
            self.loss_flag = True
            return False
        if self.loss_flag:
            record.words[0] |= 1 << 24
            self.loss_flag = False
        record.stored = True
        self.occupancy += record.size
        self.records.append(record)
        block.output.append(record)
        if not block.stalled and self.occupancy > 400:
            raise ModelError("channel %d holds %d words with cap_ready high" % (self.number, self.occupancy))
        return True

    def release(self, records):
        # Committed records leave the buffer at once while cap_ready is high
        if not self.block.stalled:
            for record in records:
                if record.stored:
                    self.occupancy -= record.size

    def remove(self, records):
        for record in records:
            if record.stored:
                self.occupancy -= record.size
                self.block.output.remove(record)
                self.records.remove(record)

    # Transactions

    def check_timeout(self, now):
        txn = self.open
        if txn is None or txn.ended or txn.last_end is None or self.decoder.packet is not None:
            return
        if after(now.since(txn.last_end), TURNAROUND_NS, "turnaround of channel %d" % self.number):
            self.decide(txn)

    def continues(self, txn, name):
        if txn is None or txn.ended:
            return False
        if txn.phase == "split":
            return name in ("IN", "OUT", "SETUP")
        if txn.phase == "out":
            if txn.split == 2:
                return name in usb.HANDSHAKES
            return name in usb.DATA
        if txn.phase == "in":
            if txn.split == 1 and name == "ACK":
                return True
            if txn.split == 2 and name == "NYET":
                return True
            return name in usb.DATA or name in ("NAK", "STALL", "ERR")
        if txn.phase == "ping":
            return name in usb.HANDSHAKES
        if txn.phase == "data":
            return name in usb.HANDSHAKES
        return False

    def packet(self, packet, now):
        name = packet.name
        if not self.continues(self.open, name):
            if self.open is not None and not self.open.ended:
                self.decide(self.open)
            self.open = Transaction()
            txn = self.open
            if name == "SPLIT":
                txn.phase = "split"
                txn.split = 2 if (len(packet.data) > 1 and packet.data[1] & 0x80) else 1
            elif name in ("OUT", "SETUP", "IN", "PING"):
                txn.phase = {"OUT": "out", "SETUP": "out", "IN": "in", "PING": "ping"}[name]
                txn.token = TOKEN_CODE[name]
                txn.index = packet.endpoint_index()
            elif name == "SOF":
                txn.token = TOKEN_CODE[name]
            elif name in usb.HANDSHAKES:
                txn.handshake = HANDSHAKE_CODE[name]
        else:
            txn = self.open
            if name in ("IN", "OUT", "SETUP"):
                txn.phase = {"OUT": "out", "SETUP": "out", "IN": "in"}[name]
                txn.token = TOKEN_CODE[name]
                txn.index = packet.endpoint_index()
            elif name in usb.DATA:
                txn.phase = "data"
                txn.data_pid = name
            elif name in usb.HANDSHAKES:
                txn.handshake = HANDSHAKE_CODE[name]
                txn.phase = "ended"
        record = packet_record(packet)
        txn.records.append(record)
        txn.marked |= packet.marked
        txn.error |= packet.error
        self.store(record)
        self.last_packet = (packet.end_cycle, record)
        txn.last_end = now.copy()
        if packet.error or txn.phase == "ended":
            self.decide(txn)

    def line_event(self, cycle, line_state):
        if self.open is not None and not self.open.ended:
            self.decide(self.open)
        txn = Transaction()
        txn.event = True
        self.open = txn
        record = event_record(self.number, cycle, line_state)
        txn.records.append(record)
        self.store(record)
        self.decide(txn)

    def decide(self, txn, forced=False):
        # A transaction without an OUT, IN, SETUP or PING token has no endpoint, so it neither reads
        # nor changes an endpoint state
        txn.ended = True
        endpoint = txn.token in (1, 2, 3, 4)
        state = self.states[txn.index] if endpoint else EndpointState()
        flagged = any(record.words[0] >> 24 & 1 for record in txn.records if record.stored)
        split_in = txn.split == 1 and txn.token == TOKEN_CODE["IN"]
        sof_fold = nak_fold = split_fold = False
        if not (forced or txn.marked or txn.error or txn.event or flagged or self.loss_since_commit):
            sof_fold = txn.token == TOKEN_CODE["SOF"] and self.sof_run
            nak_fold = endpoint and txn.handshake == HANDSHAKE_CODE["NAK"] and state.nak_run
            # A hub answers a start-split IN with ACK, NAK or nothing, so only those fold
            split_fold = (endpoint and split_in and txn.data_pid is None and state.nak_run
                          and txn.handshake in (0, HANDSHAKE_CODE["ACK"]))

        without_start = False
        if endpoint and txn.split == 1:
            state.split_seen = True
        elif endpoint and txn.split == 2:
            without_start = not state.split_seen
            if split_finished(txn):
                state.split_seen = False

        # Fold: free the records first, so a saturated count always finds room
        if sof_fold or nak_fold or split_fold:
            self.remove(txn.records)
            if sof_fold:
                self.sof_count = self.add_count(self.sof_count, 0, True, False)
            # A start-split IN folded under the NAK rule sets the flag as well
            if split_fold or (nak_fold and split_in):
                state.split_folded = True
            if nak_fold:
                state.nak_count = self.add_count(state.nak_count, txn.index, False, state.split_folded)
                if state.nak_count == 0:
                    state.split_folded = False
            return

        self.loss_since_commit = False
        retry = False
        if txn.data_pid in ("DATA0", "DATA1") and txn.handshake == HANDSHAKE_CODE["ACK"]:
            toggle = 0 if txn.data_pid == "DATA0" else 1
            if txn.token == TOKEN_CODE["SETUP"]:
                state.toggle = 0
            else:
                retry = state.toggle_known and state.toggle == toggle
                state.toggle = toggle
            state.toggle_known = True
        if txn.records and (not txn.event or EVENT_TRANSACTION_RECORD):
            header = ((2 << 28) | (self.number << 26) | (txn.marked << 25) | (txn.token << 21)
                      | (txn.split << 19) | (txn.handshake << 16) | (state.split_folded << 15)
                      | (retry << 14) | (without_start << 13) | txn.index)
            record = Record(self.number, [header, (self.sof_count << 16) | state.nak_count], kind="transaction")
            txn.records.append(record)
            if self.store(record):
                state.nak_count = 0
                state.split_folded = False
                self.sof_count = 0
        state.nak_run = txn.handshake == HANDSHAKE_CODE["NAK"]
        self.sof_run = txn.token == TOKEN_CODE["SOF"]
        self.release(txn.records)

    def add_count(self, count, index, is_sof, split_folded):
        count += 1
        if count < COUNT_LIMIT:
            return count
        header = ((3 << 28) | (self.number << 26) | (is_sof << 22) | (split_folded << 15) | index)
        word = count << 16 if is_sof else count
        record = Record(self.number, [header, word], kind="count")
        if not self.store(record):
            raise ModelError("channel %d: no room for the count record at saturation" % self.number)
        self.release([record])
        return 0

    # Enable and disable

    def disable(self, cycle, now):
        for _, packet in self.decoder.stop(cycle):
            self.packet(packet, now)
        if self.open is not None and not self.open.ended:
            self.decide(self.open, forced=True)
        self.open = None
        self.decoder.capture = False
        self.decoder.wait_idle = False
        # The SOF count record may come at any point of the sweep, so it leads the others as a
        # group record
        records = []
        if self.sof_count:
            header = (3 << 28) | (self.number << 26) | (1 << 23) | (1 << 22)
            records.append(Record(self.number, [header, self.sof_count << 16], FLAG_GROUP, kind="count"))
        for index in sorted(self.states, key=sweep_position):
            state = self.states[index]
            if state.nak_count or state.split_folded:
                header = ((3 << 28) | (self.number << 26) | (1 << 23) | (state.split_folded << 15) | index)
                records.append(Record(self.number, [header, state.nak_count], kind="count"))
        self.states = defaultdict(EndpointState)
        self.sof_run = False
        self.sof_count = 0
        self.sweep_waiting = records
        self.flush_sweep()
        # The sweep has no upper bound on its length, so only a poll of STATUS ends it here
        duration = 512 * CORE_NS + 2 * CORE_NS * len(records)
        self.sweep_until = (now.copy(), duration, float("inf"))
        self.enabled = False

    def flush_sweep(self):
        while self.sweep_waiting:
            record = self.sweep_waiting[0]
            if self.block.stalled and self.occupancy + record.size > self.block.capacity:
                return
            self.store(record, sweep=True)
            self.release([record])
            self.sweep_waiting.pop(0)

    def sweeping(self, now):
        if self.sweep_until is None:
            return False
        if within(now, self.sweep_until, "sweep of channel %d" % self.number):
            return True
        self.sweep_until = None
        return False


class TimedWrite:

    def __init__(self, address, data, cycle, channel, new):
        self.address = address
        self.data = data
        self.cycle = cycle
        self.channel = channel
        self.new = new


class Block:

    def __init__(self, capacity=BUFFER_WORDS):
        self.capacity = capacity
        self.output = []
        self.triggers = []
        self.channels = [Channel(self, c) for c in range(CHANNELS)]
        self.sequencer = Sequencer()
        self.now = Time()
        self.cycle = 0
        self.stalled = False
        self.backlog = False
        self.clear_until = None
        self.registers = {}
        self.fe_ignore_until = -1
        self.resume_pending = False
        self.pending_writes = []
        self.timed_writes = []
        self.core_reset()

    # Resets

    def core_reset(self):
        # Records not yet known to be delivered may or may not come out
        for item in reversed(self.output):
            if not isinstance(item, Record):
                break
            item.flags |= FLAG_OPTIONAL
        for channel in self.channels:
            channel.reset_state()
            channel.decoder = Decoder(channel.number)
            channel.values = [[0] * 16 for _ in range(COMPARATORS)]
            channel.masks = [[0] * 16 for _ in range(COMPARATORS)]
        self.sequencer.reset()
        self.registers = {}
        self.stalled = False
        self.backlog = False
        self.clear_until = (self.now.copy(), CLEAR_NS, CLEAR_NS + 1000.0)

    def clearing(self):
        if self.clear_until is None:
            return False
        if within(self.now, self.clear_until, "bank clear"):
            return True
        self.clear_until = None
        return False

    def fe_reset(self, prefix):
        for channel in self.channels:
            end_cycle, record = channel.last_packet
            if prefix and record is not None and end_cycle >= self.cycle - RESET_REACH_CYCLES:
                record.flags |= FLAG_PREFIX_OR_FULL
            if channel.enabled:
                for _, packet in channel.decoder.stop(self.cycle):
                    packet.prefix = prefix
                    channel.packet(packet, self.now)
                if channel.open is not None and not channel.open.ended:
                    channel.decide(channel.open, forced=True)
                channel.decoder.capture = False
                channel.decoder.wait_idle = True
                channel.decoder.phase = "none"

    def resume_idle(self):
        # The first word after a front-end reset carries the line state, so an idle line captures at once
        for channel in self.channels:
            decoder = channel.decoder
            if channel.enabled and decoder.wait_idle and decoder.line_state == IDLE:
                decoder.wait_idle = False
                decoder.capture = True

    # Front-end words, one fe_clk cycle of all channels

    def fe_cycle(self, words, previous):
        self.now.advance(FE_NS)
        cycle = self.cycle
        self.cycle += 1
        ends = []
        for channel, word, old in zip(self.channels, words, previous):
            valid = (word >> 10) & 1
            line_state = (word >> 8) & 3
            if cycle <= self.fe_ignore_until:
                # The line state after the reset reaches the core in the first word the FIFO writes
                if line_state != (old >> 8) & 3 and {line_state, (old >> 8) & 3} & {RESET, CHIRP}:
                    raise ModelError("line event while a front-end reset is uncertain")
                channel.decoder.line_state = line_state
                continue
            if self.resume_pending:
                self.resume_pending = False
                self.resume_idle()
            if not (valid or line_state != (old >> 8) & 3):
                continue
            decoder = channel.decoder
            if not channel.enabled:
                decoder.line_state = line_state
                continue
            had_packet = decoder.packet is not None
            events = decoder.word(cycle, valid, line_state, word & 0xFF)
            if decoder.packet is not None and not had_packet:
                channel.check_timeout(self.now)
            for event in events:
                if event[0] == "packet":
                    ends.append((channel, event[1]))
                else:
                    channel.check_timeout(self.now)
                    ends.append((channel, event))
        timed = [write for write in self.timed_writes if write.cycle == cycle]
        for write in timed:
            self.check_timed(write, ends)
            if write.new:
                self.write(write.address, write.data)
        vector = self.match_vector(ends, cycle)
        if any(isinstance(item, Packet) for _, item in ends):
            marked, fire = self.sequencer.matches(self.now, vector)
            for channel, item in ends:
                if isinstance(item, Packet) and channel.number in marked:
                    item.marked = True
            if fire:
                last = max(item.end_cycle for _, item in ends if isinstance(item, Packet))
                self.triggers.append(last)
        for channel, item in ends:
            if isinstance(item, Packet):
                channel.packet(item, self.now)
            else:
                channel.line_event(item[1], item[2])
        for write in timed:
            if not write.new:
                self.write(write.address, write.data)
            self.timed_writes.remove(write)

    # Writes timed against a packet

    def write_timed(self, address, data, cycle, channel, offset):
        # The write meets the packet of this channel whose last word is in fe_clk cycle cycle, with
        # that word sampled at core_clk edge c = r + offset
        write = TimedWrite(address, data, cycle, channel, sees_new_word(address, offset))
        if self.pending_writes:
            raise ModelError("a timed write while a write against traffic is in flight")
        self.timed_writes.append(write)
        return write

    def check_timed(self, write, ends):
        packets = [item for channel, item in ends if isinstance(item, Packet)]
        if len(ends) != 1 or len(packets) != 1 or packets[0].channel != write.channel:
            raise ModelError("the timed write of 0x%04X meets %d packet ends in cycle %d, not one on channel %d"
                             % (write.address, len(packets), write.cycle, write.channel))
        if entry_word(write.address):
            return

        # A re-arm must keep the pulse of a state that completes, so its packet must fire either way
        if write.address == REG_SEQ_CTL and write.data & 1 and self.sequencer.armed:
            if not (self.trial(ends, write) and self.trial(ends, None)):
                raise ModelError("the re-arm in cycle %d meets a packet that does not fire" % write.cycle)
            return
        if self.trial(ends, write) == self.trial(ends, None):
            raise ModelError("the timed write of 0x%04X does not change trig_out for its packet in cycle %d"
                             % (write.address, write.cycle))

    def trial(self, ends, write):
        # trig_out for this cycle's packet, with or without the write, leaving the block as it was
        sequencer = self.sequencer
        words = [([list(v) for v in c.values], [list(m) for m in c.masks]) for c in self.channels]
        registers = dict(self.registers)
        self.sequencer = copy.deepcopy(sequencer)
        if write is not None:
            self.write(write.address, write.data)
        vector = 0
        for channel, item in ends:
            vector |= channel.match_bits(item) << (channel.number * COMPARATORS)
        fire = self.sequencer.matches(self.now, vector)[1]
        self.sequencer = sequencer
        for channel, (values, masks) in zip(self.channels, words):
            channel.values, channel.masks = values, masks
        self.registers = registers
        return fire

    def match_vector(self, ends, cycle):
        # A comparator word written against traffic may meet a packet with its old or its new
        # value, so a packet that ends while the write is in flight must match alike under both
        for write in list(self.pending_writes):
            if write[2] < cycle:
                self.write(write[0], write[1])
                self.pending_writes.remove(write)
        vector = 0
        for channel, item in ends:
            if isinstance(item, Packet):
                vector |= channel.match_bits(item) << (channel.number * COMPARATORS)
        if self.pending_writes and vector is not None:
            saved = [([list(v) for v in c.values], [list(m) for m in c.masks]) for c in self.channels]
            for address, data, _ in self.pending_writes:
                self.write(address, data)
            other = 0
            for channel, item in ends:
                if isinstance(item, Packet):
                    other |= channel.match_bits(item) << (channel.number * COMPARATORS)
            for channel, (values, masks) in zip(self.channels, saved):
                channel.values, channel.masks = values, masks
            if other != vector:
                raise ModelError("a packet in cycle %d matches differently under the old and new words" % cycle)
        return vector

    def write_later(self, address, data, cycles):
        if address < REG_COMPARATOR:
            raise ModelError("only comparator words are written against traffic")
        self.pending_writes.append((address, data, self.cycle + cycles))

    # Control

    def pause(self, low, high=None):
        high = low if high is None else high
        if high == float("inf"):
            self.sequencer.check_idle_wait()
        if self.pending_writes:
            if low < 1500.0:
                raise ModelError("a write against traffic is still in flight")
            for address, data, _ in self.pending_writes:
                self.write(address, data)
            self.pending_writes = []
        self.now.advance(low, high)
        for channel in self.channels:
            channel.check_timeout(self.now)
        self.sequencer.run_timer(self.now)

    def write(self, address, data):
        if not mapped(address) or read_only(address):
            return True
        mask = register_mask(address)
        if address == REG_CONTROL:
            data = self.write_control(data & mask)
        self.registers[address] = data & mask
        if address == REG_SEQ_CTL:
            # Arming restarts state 0 also when the sequencer is armed already
            if data & 1:
                self.sequencer.arm(self.now)
            elif not data & 1:
                self.sequencer.armed = False
        elif REG_STATE <= address < REG_STATE + 8 * SEQUENCER_STATES:
            state, field = divmod(address - REG_STATE, 8)
            sequencer = self.sequencer
            if field == 0:
                sequencer.cond[state] = (sequencer.cond[state] & ~0xFFFFFFFF) | data
            elif field == 1:
                sequencer.cond[state] = (sequencer.cond[state] & 0xFFFFFFFF) | (data << 32)
            elif field == 2:
                sequencer.count[state] = data & 0xFFFF
            elif field == 3:
                sequencer.next[state] = data & 7
                sequencer.timeout_state[state] = (data >> 4) & 7
                sequencer.fire[state] = bool(data & 0x100)
            elif field == 4:
                sequencer.timer[state] = data
        elif address >= REG_COMPARATOR:
            channel, offset = divmod(address - REG_COMPARATOR, 256)
            comparator, word = divmod(offset, 8)
            target = self.channels[channel].masks if word >= 4 else self.channels[channel].values
            for i in range(4):
                target[comparator][4 * (word % 4) + i] = (data >> (8 * i)) & 0xFF
        return False

    def write_control(self, data):
        result = 0
        clearing = self.clearing()
        for channel in self.channels:
            bit = 1 << channel.number
            if data & bit:
                if channel.enabled:
                    result |= bit
                    continue
                if clearing or channel.sweeping(self.now):
                    continue
                channel.enabled = True
                channel.decoder.start_capture()
                result |= bit
            elif channel.enabled:
                channel.disable(self.cycle, self.now)
        return result

    def read(self, address):
        if not mapped(address):
            return None
        if address == REG_ID:
            return ID_VALUE
        if address == REG_PARAMS:
            return (CHANNELS << 8) | COMPARATORS
        if REG_LOST <= address < REG_LOST + CHANNELS:
            return self.channels[address - REG_LOST].lost
        if address == REG_SEQ_STAT:
            self.sequencer.run_timer(self.now)
            return self.sequencer.state | (self.sequencer.fired << 8)
        if address == REG_CONTROL:
            return sum(1 << c.number for c in self.channels if c.enabled)
        if address in (REG_STATUS, REG_TIME_LO, REG_TIME_HI):
            raise ModelError("register 0x%04X has no model value" % address)
        return self.registers.get(address, 0)

    def set_cap_ready(self, high):
        if not high:
            for channel in self.channels:
                if channel.occupancy:
                    raise ModelError("cap_ready falls with records in channel %d" % channel.number)
                if channel.open is not None and not channel.open.ended:
                    raise ModelError("cap_ready falls with an open transaction on channel %d" % channel.number)
            self.stalled = True
            return
        self.stalled = False
        self.backlog = False
        for channel in self.channels:
            txn = channel.open
            pending = sum(r.size for r in txn.records if r.stored) if txn and not txn.ended else 0
            self.backlog |= channel.occupancy > pending
            channel.occupancy = pending
            channel.flush_sweep()

    def drained(self):
        self.backlog = False

