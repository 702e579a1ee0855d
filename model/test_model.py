# Reference model checks

import unittest

import usb
import tarazona_model as tm
from scenario import Case, run_model


def records(block, channel=0):
    return [item for item in block.output if isinstance(item, tm.Record) and item.channel == channel]


def kinds(block, channel=0):
    return [(r.words[0] >> 28) for r in records(block, channel)]


class DecoderTest(unittest.TestCase):

    def decode(self, lane):
        decoder = tm.Decoder(0)
        decoder.start_capture()
        packets = []
        previous = tm.IDLE
        for cycle, value in enumerate(lane.words):
            if value < 0:
                continue
            for event in decoder.word(cycle, value >> 10, (value >> 8) & 3, value & 0xFF):
                packets.append(event[1] if event[0] == "packet" else event)
        return packets

    def lane(self):
        case = Case("unit", "")
        return case.lanes()[0]

    def test_clean_packets(self):
        lane = self.lane()
        sent = [usb.token_bytes("IN", 0x15, 0xE), usb.data_bytes("DATA1", list(range(64))),
                usb.handshake_bytes("ACK"), usb.data_bytes("DATA0", [0xFF] * 40)]
        for data in sent:
            lane.packet(data)
        packets = self.decode(lane)
        self.assertEqual([p.data for p in packets], sent)
        self.assertTrue(all(p.status() == 0 for p in packets))

    def test_short_sync(self):
        lane = self.lane().packet(usb.handshake_bytes("NAK"), sync=12)
        packets = self.decode(lane)
        self.assertEqual(len(packets), 1)
        self.assertEqual(packets[0].status(), 0)

    def test_stuff_error(self):
        lane = self.lane().packet(usb.data_bytes("DATA0", [1, 2, 3, 4]), stuff_error_after=13)
        packet = self.decode(lane)[0]
        self.assertTrue(packet.stuff_error)
        self.assertEqual(packet.data, [0xC3, 0xE1])

    def test_truncation(self):
        lane = self.lane().packet(usb.data_bytes("DATA0", list(range(20))), cut_words=10)
        packet = self.decode(lane)[0]
        self.assertTrue(packet.truncated)
        self.assertTrue(packet.crc_error)

    def test_crc_error(self):
        data = usb.token_bytes("OUT", 3, 1)
        data[2] ^= 0x80
        packet = self.decode(self.lane().packet(data))[0]
        self.assertTrue(packet.crc_error)


class TrackerTest(unittest.TestCase):

    def run_case(self, build):
        case = Case("unit", "")
        case.start(1)
        lanes = case.lanes()
        build(lanes[0])
        case.play(lanes)
        case.drain()
        case.end()
        return run_model(case)[1]

    def test_nak_run_folds(self):
        def build(lane):
            for _ in range(5):
                lane.packet(usb.token_bytes("IN", 5, 1)).packet(usb.handshake_bytes("NAK"))
            lane.packet(usb.token_bytes("IN", 5, 1)).packet(usb.data_bytes("DATA1", [1]))
            lane.packet(usb.handshake_bytes("ACK"))
        block = self.run_case(build)
        self.assertEqual(kinds(block), [1, 1, 2, 1, 1, 1, 2])
        last = records(block)[-1]
        self.assertEqual(last.words[1] & 0xFFFF, 4)

    def test_sof_run_folds(self):
        def build(lane):
            for frame in range(6):
                lane.packet(usb.sof_bytes(frame), gap=400)
            lane.packet(usb.token_bytes("OUT", 2, 2)).packet(usb.data_bytes("DATA0", []))
            lane.packet(usb.handshake_bytes("ACK"))
        block = self.run_case(build)
        self.assertEqual(kinds(block), [1, 2, 1, 1, 1, 2])
        self.assertEqual(records(block)[-1].words[1] >> 16, 5)

    def test_isochronous_commits_at_next_token(self):
        def build(lane):
            lane.packet(usb.token_bytes("OUT", 7, 3)).packet(usb.data_bytes("DATA0", [9] * 30))
            lane.packet(usb.token_bytes("IN", 7, 4)).packet(usb.handshake_bytes("NAK"))
        block = self.run_case(build)
        self.assertEqual(kinds(block), [1, 1, 2, 1, 1, 2])

    def test_start_split_ack_is_one_transaction(self):
        def build(lane):
            lane.packet(usb.split_bytes(3, 0, 1, 0, 0, 2)).packet(usb.token_bytes("IN", 4, 1))
            lane.packet(usb.handshake_bytes("ACK"))
        block = self.run_case(build)
        self.assertEqual(kinds(block), [1, 1, 1, 2])
        self.assertEqual(records(block)[-1].words[0] >> 16 & 0x1F, (1 << 3) | 1)

    def test_start_split_in_folds_only_on_hub_answers(self):
        # In a NAK run a start-split IN folds when it ends with ACK or no answer and holds no data
        answers = {"ACK": [usb.handshake_bytes("ACK")], "none": [],
                   "STALL": [usb.handshake_bytes("STALL")], "ERR": [usb.handshake_bytes("ERR")],
                   "DATA0 and ACK": [usb.data_bytes("DATA0", [1]), usb.handshake_bytes("ACK")],
                   "DATA1": [usb.data_bytes("DATA1", [2])]}
        folded = {}
        for name, answer in answers.items():
            def build(lane):
                for _ in range(2):
                    lane.packet(usb.token_bytes("IN", 4, 1)).packet(usb.handshake_bytes("NAK"))
                lane.packet(usb.split_bytes(3, 0, 1, 0, 0, 2)).packet(usb.token_bytes("IN", 4, 1), gap=400)
                for packet in answer:
                    lane.packet(packet)
                lane.packet(usb.token_bytes("IN", 4, 1)).packet(usb.data_bytes("DATA0", [3]))
                lane.packet(usb.handshake_bytes("ACK"))
            block = self.run_case(build)
            split_records = [r for r in records(block) if r.words[0] >> 28 == 2 and r.words[0] >> 19 & 3 == 1]
            last = records(block)[-1]
            folded[name] = (not split_records, last.words[0] >> 15 & 1)
        self.assertEqual(folded, {"ACK": (True, 1), "none": (True, 1), "STALL": (False, 0), "ERR": (False, 0),
                                  "DATA0 and ACK": (False, 0), "DATA1": (False, 0)})

    def test_complete_split_flag(self):
        # NYET and a complete-split with no answer keep the flag, a DATA0 clears it
        def build(lane):
            start = usb.split_bytes(3, 0, 1, 0, 0, 3)
            complete = usb.split_bytes(3, 1, 1, 0, 0, 3)
            lane.packet(start).packet(usb.token_bytes("IN", 4, 1), gap=400)
            lane.packet(complete).packet(usb.token_bytes("IN", 4, 1)).packet(usb.handshake_bytes("NYET"))
            lane.packet(complete).packet(usb.token_bytes("IN", 4, 1), gap=2400)
            lane.packet(complete).packet(usb.token_bytes("IN", 4, 1)).packet(usb.data_bytes("DATA0", [1]), gap=400)
            lane.packet(complete).packet(usb.token_bytes("IN", 4, 1)).packet(usb.data_bytes("DATA0", [2]), gap=400)
        block = self.run_case(build)
        flags = [r.words[0] >> 13 & 1 for r in records(block) if r.kind == "transaction"]
        self.assertEqual(flags, [0, 0, 0, 0, 1])

    def test_damaged_sof_is_committed(self):
        def build(lane):
            damaged = usb.sof_bytes(3)
            damaged[2] ^= 0x08
            for frame in range(3):
                lane.packet(usb.sof_bytes(frame), gap=400)
            lane.packet(damaged, gap=400)
        block = self.run_case(build)
        self.assertEqual(kinds(block), [1, 2, 1, 2])
        self.assertEqual(records(block)[-1].words[1] >> 16, 2)

    def test_sweep_order_and_folded_start_split(self):
        case = Case("unit", "")
        case.start(1)
        lanes = case.lanes()
        lane = lanes[0]
        for address in (2, 97, 33):
            for _ in range(2):
                lane.packet(usb.token_bytes("IN", address, 1)).packet(usb.handshake_bytes("NAK"))
        lane.packet(usb.split_bytes(3, 0, 1, 0, 0, 3)).packet(usb.token_bytes("IN", 5, 1), gap=400)
        lane.packet(usb.split_bytes(3, 1, 1, 0, 0, 3)).packet(usb.token_bytes("IN", 5, 1))
        lane.packet(usb.handshake_bytes("NAK"), gap=400)
        lane.packet(usb.split_bytes(3, 0, 1, 0, 0, 3)).packet(usb.token_bytes("IN", 5, 1), gap=2400)
        case.play(lanes)
        case.enable(0)
        case.wait_sweep(1)
        case.drain()
        case.end()
        block = run_model(case)[1]
        sweep = [(r.words[0] & 0xFFF, r.words[0] >> 15 & 1, r.words[1]) for r in records(block) if r.kind == "count"]
        index = {address: (address << 5) | (1 << 1) | 1 for address in (2, 5, 33, 97)}
        self.assertEqual(sweep, [(index[33], 0, 1), (index[97], 0, 1), (index[2], 0, 1), (index[5], 1, 0)])

    def test_saturation_clears_folded_flag(self):
        block = tm.Block()
        channel = block.channels[0]
        index = (6 << 5) | (1 << 1) | 1
        state = channel.states[index]
        state.nak_run = True
        state.split_folded = True
        state.nak_count = tm.COUNT_LIMIT - 1
        txn = tm.Transaction()
        txn.token = tm.TOKEN_CODE["IN"]
        txn.handshake = tm.HANDSHAKE_CODE["NAK"]
        txn.index = index
        channel.decide(txn)
        count = records(block)[-1]
        self.assertEqual(count.words, [(3 << 28) | (1 << 15) | index, tm.COUNT_LIMIT])
        self.assertEqual((state.nak_count, state.split_folded), (0, False))


class TriggerTest(unittest.TestCase):

    ACK = usb.handshake_bytes("ACK")

    def armed_case(self, state_words):
        # State words as (state, field, value); comparator 0 of channel 0 hits every ACK
        case = Case("unit", "")
        case.start(1)
        case.write(tm.comparator_address(0, 0, 0), self.ACK[0])
        case.write(tm.comparator_address(0, 0, 0, mask=True), 0xFF)
        for state, field, value in state_words:
            case.write(tm.state_address(state, field), value)
        case.write(tm.REG_SEQ_CTL, 1)
        return case

    def finish(self, case):
        case.drain()
        case.end()
        return run_model(case)

    def timed(self, case, address, value, offset):
        lanes = case.lanes()
        lanes[0].packet(self.ACK)
        case.play_aligned(lanes, 0, address, value, offset)
        return case.ops[-1]

    def test_value_word_from_dec_end_r_plus_6(self):
        # A VALUE word that stops the hit: dec_end in r + 5 still sees the old word, r + 6 the new one
        results = []
        for offset in (-1, 0):
            case = self.armed_case([(0, "cond_lo", 1), (0, "next", 0x100)])
            op = self.timed(case, tm.comparator_address(0, 0, 0), 0x5A, offset)
            self.finish(case)
            results.append((op["new"], op["fires"]))
        self.assertEqual(results, [(False, True), (True, False)])

    def test_condition_word_from_dec_end_r_plus_4(self):
        results = []
        for offset in (-3, -2):
            case = self.armed_case([(0, "cond_lo", 1), (0, "next", 0x100)])
            op = self.timed(case, tm.state_address(0, "cond_lo"), 0, offset)
            self.finish(case)
            results.append((op["new"], op["fires"]))
        self.assertEqual(results, [(False, True), (True, False)])

    def test_rearm_keeps_a_completing_packet(self):
        # Re-arming as state 0 completes keeps the pulse and the mark, with the old or the new start
        results = []
        for offset in (-3, -2):
            case = self.armed_case([(0, "cond_lo", 1), (0, "count", 1), (0, "next", 0x100)])
            op = self.timed(case, tm.REG_SEQ_CTL, 1, offset)
            block = self.finish(case)[1]
            marks = [r.words[0] >> 25 & 1 for r in records(block)]
            results.append((op["new"], op["fires"], marks))
        self.assertEqual(results, [(False, True, [1, 1]), (True, True, [1, 1])])

    def test_rearm_refused_without_a_pulse(self):
        case = self.armed_case([(0, "cond_lo", 0), (0, "next", 0x100)])
        self.timed(case, tm.REG_SEQ_CTL, 1, -3)
        with self.assertRaises(tm.ModelError):
            self.finish(case)

    def test_count_loads_at_state_entry(self):
        # COUNT written while its state waits acts only from the next entry
        case = self.armed_case([(0, "cond_lo", 1), (0, "count", 3), (0, "next", 0x100)])
        lanes = case.lanes()
        lanes[0].packet(self.ACK)
        case.play(lanes)
        case.write(tm.state_address(0, "count"), 1)
        lanes = case.lanes()
        for _ in range(3):
            lanes[0].packet(self.ACK)
        case.play(lanes)
        block = self.finish(case)[1]
        marks = [r.words[0] >> 25 & 1 for r in records(block) if r.kind == "packet"]
        self.assertEqual(marks, [0, 0, 1, 1])

    def test_arming_restarts_an_armed_sequencer(self):
        case = self.armed_case([(0, "cond_lo", 1), (0, "next", 1), (1, "cond_lo", 0)])
        lanes = case.lanes()
        lanes[0].packet(self.ACK)
        case.play(lanes)
        case.write(tm.REG_SEQ_CTL, 1)
        case.read(tm.REG_SEQ_STAT)
        self.finish(case)
        self.assertEqual(case.ops[-3]["expect"], 0)


if __name__ == "__main__":
    unittest.main()
