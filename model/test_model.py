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


if __name__ == "__main__":
    unittest.main()
