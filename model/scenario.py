# Test case description and expected results

import os

import usb
import tarazona_model as tm
from tarazona_model import ACTIVE, IDLE, ModelError, Record, Time

HOLD = -1

# Bench operation codes, shared with tb/tarazona_usba_tb.sv
OP_PLAY = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_POLL = 0x04
OP_CAP_READY = 0x05
OP_WAIT = 0x06
OP_DRAIN = 0x07
OP_FE_RESET = 0x08
OP_CORE_RESET = 0x09
OP_REG_RESET = 0x0A
OP_TASK = 0x0B
OP_FIGURES = 0x0C
OP_PHASE = 0x0D
OP_END = 0x0E
OP_ALIGNED = 0x0F

CAP_LOW, CAP_HIGH, CAP_RANDOM = 0, 1, 2

# Register access as the bench allows it: csr_ack within 24 reg_clk cycles of the request and low
# again within 8 after it falls, plus one cycle to align
ACCESS_NS = (80.0, 33 * tm.REG_NS)
DRAIN_SETTLE_NS = 2500.0
RESET_DRAIN_NS = 4 * tm.FE_NS

# An access marked linger keeps csr_req high for this many reg_clk cycles after csr_ack rises
LINGER_CYCLES = 3

# Before a packet with a timed write the bench waits for the register port and then holds the line
# for up to this many fe_clk cycles, so that the packet's last word lands at the planned offset
ALIGN_HOLD_LIMIT = 16
ALIGN_WAIT_NS = ACCESS_NS[1] + (ALIGN_HOLD_LIMIT + 1) * tm.FE_NS


def word(valid, line_state, data=0):
    return (valid << 10) | (line_state << 8) | (data & 0xFF)


class Lane:

    def __init__(self, channel, line_state):
        self.channel = channel
        self.words = []
        self.spans = []
        self.line_state = line_state

    def hold(self, cycles):
        self.words.extend([HOLD] * cycles)
        return self

    def state(self, line_state, cycles=1):
        self.words.append(word(0, line_state))
        self.line_state = line_state
        return self.hold(cycles - 1)

    def packet(self, data, gap=88, sync=usb.SYNC_LENGTH, stuff_error_after=None, eop=True,
               cut_words=None, cut_state=IDLE, insert=None):
        line = usb.packet_line(data, sync_length=sync, stuff_error_after=stuff_error_after, eop=eop)
        pad = (-len(line)) % 8
        line = line + [line[-1]] * pad
        words = [word(1, ACTIVE, usb.bits_to_value(line[i:i + 8])) for i in range(0, len(line), 8)]
        if cut_words is not None:
            words = words[:cut_words] + [word(0, cut_state)]
            pad = 0
        for offset in sorted(insert or {}, reverse=True):
            words[offset:offset] = insert[offset]
        start = len(self.words)
        self.words.extend(words)
        self.spans.append((start, len(self.words) - 1, list(data)))
        self.line_state = (words[-1] >> 8) & 3
        if cut_words is None:
            self.words.append(word(0, IDLE))
            self.line_state = IDLE
            remaining = max(gap - pad - 8, 0)
            self.hold((remaining + 7) // 8)
        else:
            self.hold(max(gap // 8 - 1, 0))
        return self

    def length(self):
        return len(self.words)


class Case:

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.entries = []
        self.ops = []
        self.cycle = 0
        self.line_state = [IDLE] * tm.CHANNELS
        self.spans = []
        self.offered = 0
        self.barriers = 0
        self.registers = {}

    # Front end

    def lanes(self):
        return [Lane(c, self.line_state[c]) for c in range(tm.CHANNELS)]

    def play(self, lanes, align=None):
        length = max(lane.length() for lane in lanes)
        count = 0
        previous = [word(0, state) for state in self.line_state]
        run = 0
        for index in range(length):
            words = []
            for lane in lanes:
                value = lane.words[index] if index < lane.length() else HOLD
                if value == HOLD:
                    value = word(0, (previous[lane.channel] >> 8) & 3)
                words.append(value)
            steady = all(not (w >> 10) and (w >> 8) & 3 == (p >> 8) & 3 for w, p in zip(words, previous))
            if steady:
                run += 1
                continue
            if run:
                self.entries.append(("idle", run))
                count += 1
                run = 0
            self.entries.append(("words", tuple(words)))
            count += 1
            previous = words
        if run:
            self.entries.append(("idle", run))
            count += 1
        for lane in lanes:
            for start, end, data in lane.spans:
                self.spans.append((lane.channel, self.cycle + start, self.cycle + end, data))
                self.offered += 1
            self.line_state[lane.channel] = (previous[lane.channel] >> 8) & 3
        self.cycle += length
        self.ops.append({"op": OP_PLAY, "entries": count, "cycles": length})

    def play_aligned(self, lanes, channel, address, data, offset, packet=-1):
        # Play the lanes with a register write timed against one packet of lanes[channel], the last
        # unless packet names another: the bench places that packet's last word at core_clk edge
        # c = r + offset
        start = self.cycle
        _, last, _ = lanes[channel].spans[packet]
        self.play(lanes)
        self.ops[-1].update({"op": OP_ALIGNED, "address": address, "data": data, "offset": offset,
                             "channel": channel, "lead": last, "target": start + last})
        self.note_write(address, data)

    # Control

    def write(self, address, data, err=None, against_traffic=False, linger=False):
        self.ops.append({"op": OP_WRITE, "address": address, "data": data, "err": err,
                         "async": against_traffic, "linger": linger})
        self.note_write(address, data)

    def note_write(self, address, data):
        # Register values as written, for cases that plan from them
        mask = tm.register_mask(address)
        if mask is not None:
            self.registers[address] = data & mask

    def register(self, address):
        return self.registers.get(address, 0)

    def read(self, address, expect=None, mask=0xFFFFFFFF, err=None, check=True, linger=False):
        self.ops.append({"op": OP_READ, "address": address, "expect": expect, "mask": mask,
                         "err": err, "check": check, "linger": linger})

    def poll(self, address, value, mask, timeout_us=100, min_ns=0.0, effect=None):
        self.ops.append({"op": OP_POLL, "address": address, "value": value, "mask": mask,
                         "timeout_us": timeout_us, "min_ns": min_ns, "effect": effect})

    def wait_clear(self):
        self.poll(tm.REG_STATUS, 0, 1, timeout_us=20, effect="clear")

    def wait_sweep(self, channels=0xF):
        self.poll(tm.REG_STATUS, 0, channels << 4, timeout_us=200, min_ns=512 * tm.CORE_NS,
                  effect=("sweep", channels))

    def cap_ready(self, mode):
        self.ops.append({"op": OP_CAP_READY, "mode": mode})

    def wait(self, ns):
        self.ops.append({"op": OP_WAIT, "ns": ns})

    def drain(self):
        self.barriers += 1
        self.ops.append({"op": OP_DRAIN, "barrier": self.barriers})

    def fe_reset(self, length_ns=100.0, asynchronous=False):
        self.ops.append({"op": OP_FE_RESET, "length": length_ns, "async": asynchronous})

    def core_reset(self, length_ns=240.0):
        self.ops.append({"op": OP_CORE_RESET, "length": length_ns})

    def reg_reset(self, length_ns=240.0):
        self.ops.append({"op": OP_REG_RESET, "length": length_ns})

    def task(self, number, core_reset=False, min_ns=0.0):
        self.ops.append({"op": OP_TASK, "task": number, "a": 0, "b": 0, "min_ns": min_ns,
                         "core_reset": core_reset})

    def figures(self):
        self.ops.append({"op": OP_FIGURES})

    def phase(self, text):
        self.ops.append({"op": OP_PHASE, "text": text})

    def end(self):
        self.ops.append({"op": OP_END})

    # Common set-up

    def enable(self, channels=0xF):
        self.write(tm.REG_CONTROL, channels)

    def start(self, channels=0xF):
        self.wait_clear()
        self.enable(channels)


# Running the model over a case

class Runner:

    def __init__(self, case, capacity):
        self.case = case
        self.block = tm.Block(capacity)
        self.block.output = []
        self.previous = [word(0, IDLE)] * tm.CHANNELS
        self.entry = 0

    def access(self, op):
        extra = LINGER_CYCLES * tm.REG_NS if op["linger"] else 0.0
        self.block.pause(ACCESS_NS[0] + extra, ACCESS_NS[1] + extra)
        return extra

    def run(self):
        block = self.block
        for op in self.case.ops:
            kind = op["op"]
            if kind == OP_PLAY:
                self.play(op["entries"])
            elif kind == OP_ALIGNED:
                block.pause(0.0, ALIGN_WAIT_NS)
                write = block.write_timed(op["address"], op["data"], op["target"], op["channel"], op["offset"])
                self.play(op["entries"])
                if block.timed_writes:
                    raise ModelError("the packet of the timed write of 0x%04X never ended" % op["address"])
                op["fires"] = op["target"] in block.triggers
                op["new"] = write.new
            elif kind == OP_WRITE and op["async"]:
                op["err"] = False
                block.write_later(op["address"], op["data"], int(ACCESS_NS[1] / tm.FE_NS) + 2)
            elif kind == OP_WRITE:
                extra = self.access(op)
                err = not tm.mapped(op["address"]) or tm.read_only(op["address"])
                if op["err"] is not None:
                    err = op["err"]
                else:
                    op["err"] = err
                if not err:
                    block.write(op["address"], op["data"])
                    if op["address"] == tm.REG_SEQ_CTL and op["data"] & 1:
                        block.sequencer.entry = block.now.copy(lead=ACCESS_NS[1] + extra)
            elif kind == OP_READ:
                self.access(op)
                err = not tm.mapped(op["address"])
                if op["err"] is None:
                    op["err"] = err
                if op["check"] and not op["err"] and op["expect"] is None:
                    op["expect"] = block.read(op["address"])
            elif kind == OP_POLL:
                block.pause(max(op["min_ns"], ACCESS_NS[0]), float("inf"))
                effect = op["effect"]
                if effect == "clear":
                    block.clear_until = None
                elif isinstance(effect, tuple) and effect[0] == "sweep":
                    for channel in block.channels:
                        if effect[1] >> channel.number & 1:
                            if channel.sweep_waiting:
                                raise ModelError("polling a sweep that waits for room")
                            channel.sweep_until = None
            elif kind == OP_CAP_READY:
                if op["mode"] == CAP_LOW:
                    block.set_cap_ready(False)
                else:
                    block.set_cap_ready(True)
                    op["random"] = op["mode"] == CAP_RANDOM
            elif kind == OP_WAIT:
                block.pause(op["ns"])
            elif kind == OP_DRAIN:
                block.pause(DRAIN_SETTLE_NS, float("inf"))
                if block.stalled:
                    raise ModelError("drain with cap_ready low")
                block.drained()
                block.output.append(("barrier", op["barrier"]))
            elif kind == OP_FE_RESET:
                if op["async"]:
                    block.fe_reset(prefix=True)
                    block.fe_ignore_until = block.cycle + int(op["length"] / tm.FE_NS) + 8
                    block.resume_pending = True
                else:
                    block.pause(RESET_DRAIN_NS)
                    block.fe_reset(prefix=False)
                    block.pause(op["length"] + 2 * RESET_DRAIN_NS)
                    block.resume_idle()
            elif kind == OP_CORE_RESET:
                block.pause(RESET_DRAIN_NS)
                block.now.advance(0.0, float("inf"))
                block.core_reset()
                for channel, state in zip(block.channels, self.previous):
                    channel.decoder.line_state = (state >> 8) & 3
                block.pause(op["length"] + 8 * tm.REG_NS)
            elif kind == OP_REG_RESET:
                block.pause(op["length"] + 8 * tm.REG_NS)
            elif kind == OP_TASK:
                for channel in block.channels:
                    if channel.open is not None and not channel.open.ended:
                        raise ModelError("bench task with an open transaction")
                block.pause(op["min_ns"], float("inf"))
                if op.get("core_reset"):
                    block.core_reset()
            elif kind in (OP_FIGURES, OP_PHASE, OP_END):
                pass
        return block

    def play(self, count):
        block = self.block
        for _ in range(count):
            kind, value = self.case.entries[self.entry]
            self.entry += 1
            if kind == "idle":
                block.now.advance(value * tm.FE_NS)
                block.cycle += value
                continue
            block.fe_cycle(value, self.previous)
            self.previous = value
        block.now.advance(tm.FE_NS, 2 * tm.FE_NS)


def run_model(case):
    # The outcome must not depend on whether a buffer holds 511 or 512 words
    results = []
    for capacity in (tm.BUFFER_WORDS, tm.BUFFER_WORDS - 1):
        runner = Runner(case, capacity)
        block = runner.run()
        results.append((runner, block))
    outputs = [render_records(block, case) for _, block in results]
    if outputs[0] != outputs[1]:
        raise ModelError("%s: records depend on the exact buffer capacity" % case.name)
    return results[0]


def full_bytes(case, channel, cycle):
    for span_channel, start, end, data in case.spans:
        if span_channel == channel and start <= cycle <= end:
            return data
    raise ModelError("no packet span at cycle %d of channel %d" % (cycle, channel))


def render_records(block, case):
    lines = []
    for item in block.output:
        if isinstance(item, Record):
            words = list(item.words)
            if item.flags & tm.FLAG_PREFIX:
                data = full_bytes(case, item.channel, item.reference)
                if len(data) > tm.MAX_STORED_BYTES:
                    raise ModelError("prefix record longer than the stored limit")
                full = tm.Packet(item.channel, item.reference)
                full.data = list(data)
                full.finish(item.reference)
                record = tm.packet_record(full)
                words = [(words[0] & ~0x7FF) | len(data)] + record.words[1:]
            reference = 0xFFFFFFFF if item.reference is None else item.reference
            lines.append("E1%02X%04X" % (item.flags, len(words)))
            lines.append("%08X" % reference)
            lines.extend("%08X" % w for w in words)
        else:
            lines.append("E200%04X" % item[1])
    for cycle in block.triggers:
        lines.append("E3000000")
        lines.append("%08X" % cycle)
    lines.append("E4000000")
    return lines


def text_words(text):
    raw = text.encode("ascii")[:12].ljust(12, b"\0")
    return [int.from_bytes(raw[i:i + 4], "big") for i in range(0, 12, 4)]


def render_ops(case):
    lines = []
    for op in case.ops:
        kind = op["op"]
        flags = aux = a = b = c = 0
        if kind == OP_PLAY:
            a = op["entries"]
        elif kind == OP_ALIGNED:
            aux, a, b = op["entries"], op["address"], op["data"]
            c = (op["channel"] << 24) | ((op["offset"] & 0xFF) << 16) | op["lead"]
            flags = (1 if op["fires"] else 0) | (2 if op["new"] else 0)
        elif kind == OP_WRITE:
            a, b = op["address"], op["data"]
            flags = (1 if op["err"] else 0) | (2 if op["async"] else 0) | (4 if op["linger"] else 0)
        elif kind == OP_READ:
            a = op["address"]
            b = op["expect"] or 0
            c = op["mask"]
            flags = (1 if op["err"] else 0) | (0 if op["check"] and not op["err"] else 2)
            flags |= 4 if op["linger"] else 0
        elif kind == OP_POLL:
            a, b, c = op["address"], op["value"], op["mask"]
            aux = op["timeout_us"]
        elif kind == OP_CAP_READY:
            a = op["mode"]
        elif kind == OP_WAIT:
            a = int(op["ns"])
        elif kind == OP_DRAIN:
            a = op["barrier"]
        elif kind in (OP_FE_RESET, OP_CORE_RESET, OP_REG_RESET):
            a = int(op["length"])
            flags = 1 if op.get("async") else 0
        elif kind == OP_TASK:
            aux, a, b = op["task"], op["a"], op["b"]
        elif kind == OP_FIGURES:
            a = case.offered
        elif kind == OP_PHASE:
            chunks = [op["text"][i:i + 12] for i in range(0, len(op["text"]), 12)]
            for chunk in chunks[:-1]:
                lines.append("%02X%02X%04X%08X%08X%08X" % ((kind, 1, 0) + tuple(text_words(chunk))))
            a, b, c = text_words(chunks[-1])
        lines.append("%02X%02X%04X%08X%08X%08X" % (kind, flags, aux, a & 0xFFFFFFFF, b & 0xFFFFFFFF,
                                                  c & 0xFFFFFFFF))
    return lines


def render_entries(case):
    lines = []
    for kind, value in case.entries:
        if kind == "idle":
            lines.append("1%011X" % value)
        else:
            packed = 0
            for channel, w in enumerate(value):
                packed |= w << (11 * channel)
            lines.append("0%011X" % packed)
    return lines


def write_case(case, folder, command):
    runner, block = run_model(case)
    header = "// generated by: %s" % command
    files = {
        "fe": render_entries(case),
        "ops": render_ops(case),
        "exp": render_records(block, case),
    }
    for suffix, lines in files.items():
        path = os.path.join(folder, "%s.%s.hex" % (case.name, suffix))
        with open(path, "w") as handle:
            handle.write(header + "\n")
            handle.write("\n".join(lines) + "\n")
    records = sum(1 for item in block.output if isinstance(item, Record))
    return records, len(block.triggers), case.cycle
