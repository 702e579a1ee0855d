# Line coding checks

import random
import unittest

import usb


class CrcTest(unittest.TestCase):

    def test_token_check_value(self):
        fields = usb.field_bits(0x15, 7) + usb.field_bits(0xE, 4)
        complement = usb.crc5_register(fields) ^ 0x1F
        self.assertEqual(complement, 0x17)
        self.assertEqual(usb.token_bytes("IN", 0x15, 0xE), [0x69, 0x15, 0xEF])

    def test_sof_check_value(self):
        self.assertEqual(usb.sof_bytes(0x710), [0xA5, 0x10, 0x2F])

    def test_crc5_residue(self):
        generator = random.Random(5)
        for _ in range(200):
            fields = [generator.randint(0, 1) for _ in range(generator.choice((11, 19)))]
            self.assertEqual(usb.crc5_register(fields + usb.crc5_bits(fields)), 0b01100)

    def test_crc16_residue(self):
        generator = random.Random(16)
        for length in range(0, 40):
            payload = [generator.randint(0, 255) for _ in range(length)]
            packet = usb.data_bytes("DATA0", payload)
            self.assertTrue(usb.crc16_check(usb.bytes_to_bits(packet[1:])))
            self.assertEqual(usb.crc16_register(usb.bytes_to_bits(packet[1:])), 0x800D)

    def test_zero_length_data(self):
        self.assertEqual(usb.data_bytes("DATA0", []), [0xC3, 0x00, 0x00])


class LineTest(unittest.TestCase):

    def test_nrzi_round_trip(self):
        generator = random.Random(1)
        bits = [generator.randint(0, 1) for _ in range(500)]
        self.assertEqual(usb.nrzi_decode(usb.nrzi_encode(bits)), bits)

    def test_stuffing_limits_ones(self):
        stuffed = usb.stuff([1] * 40)
        run = longest = 0
        for bit in [1] + stuffed:
            run = run + 1 if bit else 0
            longest = max(longest, run)
        self.assertEqual(longest, 6)

    def test_unstuff_and_eop(self):
        generator = random.Random(2)
        data = [generator.randint(0, 255) for _ in range(30)] + [0xFF, 0xFF, 0x7F]
        decoded = usb.nrzi_decode(usb.packet_line(data))
        start = usb.sync_end(decoded)
        self.assertEqual(start, usb.SYNC_LENGTH)
        body, violation = usb.unstuff(decoded[start:])
        self.assertIsNotNone(violation)
        self.assertEqual(len(body) % 8, 7)
        self.assertTrue(usb.is_eop(body[-7:]))
        self.assertEqual(usb.bits_to_bytes(body[:-7]), data)

    def test_short_sync(self):
        self.assertEqual(usb.sync_end(usb.sync_bits(12) + [0, 1]), 12)
        self.assertIsNone(usb.sync_end(usb.sync_bits(11) + [0, 1]))

    def test_sync_starts_with_k(self):
        line = usb.packet_line([0xD2])
        self.assertEqual(line[:4], [usb.K, usb.J, usb.K, usb.J])
        self.assertEqual(line[30:32], [usb.K, usb.K])


if __name__ == "__main__":
    unittest.main()
