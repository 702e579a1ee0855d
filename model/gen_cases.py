#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import sys

import usb
import tarazona_model as tm
from scenario import CAP_HIGH, CAP_LOW, CAP_RANDOM, Case, word, write_case

# Packet bytes

def token(name, address, endpoint):
    return usb.token_bytes(name, address, endpoint)


def data(pid, payload):
    return usb.data_bytes(pid, payload)


def handshake(name):
    return usb.handshake_bytes(name)


def sof(frame):
    return usb.sof_bytes(frame & 0x7FF)


def split(hub, port, complete, endpoint_type):
    return usb.split_bytes(hub, complete, port, 0, 0, endpoint_type)


def payload(length, seed):
    generator = random.Random(seed)
    return [generator.randint(0, 255) for _ in range(length)]


# Common transactions on one lane

def nak_in(lane, address, endpoint, times=1):
    for _ in range(times):
        lane.packet(token("IN", address, endpoint)).packet(handshake("NAK"))
    return lane


def bulk_in(lane, address, endpoint, pid, length, seed=0):
    lane.packet(token("IN", address, endpoint)).packet(data(pid, payload(length, seed)))
    return lane.packet(handshake("ACK"))


def bulk_out(lane, address, endpoint, pid, length, answer="ACK", seed=0):
    lane.packet(token("OUT", address, endpoint)).packet(data(pid, payload(length, seed)))
    return lane.packet(handshake(answer))


def set_comparator(case, channel, comparator, values, masks):
    values = (list(values) + [0] * 16)[:16]
    masks = (list(masks) + [0] * 16)[:16]
    for word_index in range(4):
        value = sum(values[4 * word_index + i] << (8 * i) for i in range(4))
        mask = sum(masks[4 * word_index + i] << (8 * i) for i in range(4))
        case.write(tm.comparator_address(channel, comparator, word_index), value)
        case.write(tm.comparator_address(channel, comparator, word_index, mask=True), mask)


def set_state(case, state, condition, count=0, next_state=0, fire=False, timer=0, timeout_state=0):
    case.write(tm.state_address(state, "cond_lo"), condition & 0xFFFFFFFF)
    case.write(tm.state_address(state, "count"), count)
    case.write(tm.state_address(state, "next"), next_state | (timeout_state << 4) | (fire << 8))
    if timer:
        case.write(tm.state_address(state, "timer"), timer)


def match_bit(channel, comparator):
    return 1 << (channel * tm.COMPARATORS + comparator)


def read_lost(case):
    for channel in range(tm.CHANNELS):
        case.read(tm.REG_LOST + channel)


def comparator_words(channel, comparator):
    words = []
    for word_index in range(4):
        words.append(tm.comparator_address(channel, comparator, word_index))
        words.append(tm.comparator_address(channel, comparator, word_index, mask=True))
    return words


# Words written against traffic at a planned cycle (Trigger words written during traffic). The offset
# is c - r in core_clk edges, c the edge that samples the packet's last word and r the last edge at or
# before the reg_clk edge that takes the request, so dec_end is in cycle c + 6. Each test packet is a
# lone ACK, a transaction of its own that nothing folds or times out, so the held cycles that the
# bench inserts before it change no record.
COMPARATOR_OFFSETS = (-2, -1, 0)
SEQUENCER_OFFSETS = (-4, -3, -2)
FIRE = 0x100
TEST_PACKET = handshake("ACK")

# A packet played after a timed write stays clear of the window in which the bench counts the
# trigger pulses of the write's own packet
SETTLE_CYCLES = 20


def rotated(offsets, turn):
    turn %= len(offsets)
    return offsets[turn:] + offsets[:turn]


def timed_write(case, channel, address, value, offset):
    lanes = case.lanes()
    lanes[channel].packet(TEST_PACKET, gap=16)
    case.play_aligned(lanes, channel, address, value, offset)


def test_packets(case, channel, count):
    lanes = case.lanes()
    for _ in range(count):
        lanes[channel].hold(SETTLE_CYCLES).packet(TEST_PACKET, gap=16)
    case.play(lanes)


def packet_word(word_index):
    # Bytes 4j to 4j + 3 of the test packet as a comparator sees them, zero beyond its end
    data = (TEST_PACKET + [0] * 16)[:16]
    return sum(data[4 * word_index + i] << (8 * i) for i in range(4))


def write_changed(case, address, value):
    if address not in case.registers or case.register(address) != value:
        case.write(address, value)


def condition_words(case, state, condition):
    write_changed(case, tm.state_address(state, "cond_lo"), condition & 0xFFFFFFFF)
    write_changed(case, tm.state_address(state, "cond_hi"), condition >> 32)


def fire_on_every_hit(case):
    # State 0 fires on each hit of its condition and stays in state 0
    case.write(tm.REG_SEQ_CTL, 0)
    for field, value in (("cond_lo", 0), ("cond_hi", 0), ("count", 0), ("next", FIRE), ("timer", 0)):
        case.write(tm.state_address(0, field), value)
    case.write(tm.REG_SEQ_CTL, 1)


def comparator_load_times(case, channel):
    # Every VALUE and MASK word of the channel's comparators at each offset. The comparator under test
    # is the only bit of state 0's condition, so each of its hits fires. With its masks clear and
    # each value differing from the test packet, a MASK word of all ones turns a hit into a miss,
    # and with that mask set the VALUE word decides.
    case.phase("load times channel %d" % channel)
    fire_on_every_hit(case)
    for comparator in range(tm.COMPARATORS):
        condition_words(case, 0, match_bit(channel, comparator))
        for word_index in range(4):
            mask_address = tm.comparator_address(channel, comparator, word_index, mask=True)
            write_changed(case, mask_address, 0)
        for word_index in range(4):
            value_address = tm.comparator_address(channel, comparator, word_index)
            if case.register(value_address) == packet_word(word_index):
                case.write(value_address, ~packet_word(word_index) & 0xFFFFFFFF)
        for word_index in range(4):
            value_address = tm.comparator_address(channel, comparator, word_index)
            mask_address = tm.comparator_address(channel, comparator, word_index, mask=True)
            other = case.register(value_address)
            masks = (0xFFFFFFFF, 0, 0xFFFFFFFF)
            for offset, mask in zip(rotated(COMPARATOR_OFFSETS, comparator + 2 * word_index), masks):
                timed_write(case, channel, mask_address, mask, offset)
            values = (packet_word(word_index), other, packet_word(word_index))
            for offset, value in zip(rotated(COMPARATOR_OFFSETS, comparator + 2 * word_index + 1), values):
                timed_write(case, channel, value_address, value, offset)
    case.write(tm.REG_SEQ_CTL, 0)


def sequencer_load_times(case):
    # Comparator 9 of channel 0 (match bit 9, in COND_LO) and of channel 3 (bit 39, in COND_HI) hit
    # every test packet of their channel
    set_comparator(case, 0, 9, TEST_PACKET, [0xFF])
    set_comparator(case, 3, 9, TEST_PACKET, [0xFF])
    low = match_bit(0, 9)
    high = match_bit(3, 9) >> 32

    # Arming judges the packet from dec_end r + 4 on
    case.phase("load times arming")
    case.write(tm.REG_SEQ_CTL, 0)
    for field, value in (("cond_lo", low), ("cond_hi", 0), ("count", 0), ("next", FIRE), ("timer", 0)):
        case.write(tm.state_address(0, field), value)
    for offset in (-3, -2):
        timed_write(case, 0, tm.REG_SEQ_CTL, 1, offset)
        case.write(tm.REG_SEQ_CTL, 0)

    # Re-arming as state 0 completes, with dec_end at r + 2 to r + 5: the completing packet still
    # fires and is marked. The test packet sits among others about ten core cycles apart, so that
    # the packets on either side meet the sequencer just before and just after the restart.
    case.phase("load times re-arm")
    case.write(tm.state_address(0, "count"), 1)
    case.write(tm.REG_SEQ_CTL, 1)
    for offset in (-4, -3, -2, -1):
        lanes = case.lanes()
        for _ in range(7):
            lanes[0].packet(TEST_PACKET, sync=12, gap=8)
        case.play_aligned(lanes, 0, tm.REG_SEQ_CTL, 1, offset, packet=3)
    case.write(tm.REG_SEQ_CTL, 0)
    case.write(tm.state_address(0, "count"), 0)

    # COUNT of state 1, written while state 0 waits: the packet's decision enters state 1, and its
    # second test packet fires with the new count of 2, its first with the old count of 1
    case.phase("load times count")
    case.write(tm.state_address(0, "next"), 1)
    for field, value in (("cond_lo", low), ("cond_hi", 0), ("count", 1), ("next", 2 | FIRE), ("timer", 0)):
        case.write(tm.state_address(1, field), value)
    for field, value in (("cond_lo", 0), ("cond_hi", 0), ("count", 0), ("next", 2), ("timer", 0)):
        case.write(tm.state_address(2, field), value)
    for offset in (-3, -2):
        case.write(tm.REG_SEQ_CTL, 1)
        timed_write(case, 0, tm.state_address(1, "count"), 2, offset)
        test_packets(case, 0, 2)
        case.write(tm.REG_SEQ_CTL, 0)
        case.write(tm.state_address(1, "count"), 1)

    # TIMER of state 1: with the new limit of 40 cycles the state times out into state 2 before the
    # next test packet, with the old limit of 0 that packet fires
    case.phase("load times timer")
    case.write(tm.state_address(1, "count"), 0)
    case.write(tm.state_address(1, "next"), 2 | (2 << 4) | FIRE)
    for offset in (-3, -2):
        case.write(tm.REG_SEQ_CTL, 1)
        timed_write(case, 0, tm.state_address(1, "timer"), 40, offset)
        lanes = case.lanes()
        lanes[0].hold(120).packet(TEST_PACKET, gap=16)
        case.play(lanes)
        case.write(tm.REG_SEQ_CTL, 0)
        case.write(tm.state_address(1, "timer"), 0)

    # COND_LO, COND_HI and NEXT of every state, each state firing on every hit and staying put until
    # a packet moves it to the next one
    case.phase("load times conditions")
    for state in range(tm.SEQUENCER_STATES):
        for field, value in (("cond_lo", low), ("cond_hi", 0), ("count", 0), ("next", state | FIRE), ("timer", 0)):
            write_changed(case, tm.state_address(state, field), value)
    case.write(tm.REG_SEQ_CTL, 1)
    for state in range(tm.SEQUENCER_STATES):
        address = tm.state_address(state, "cond_lo")
        for offset, value in zip(rotated(SEQUENCER_OFFSETS, state), (0, low, 0)):
            timed_write(case, 0, address, value, offset)
        address = tm.state_address(state, "cond_hi")
        for offset, value in zip(rotated(SEQUENCER_OFFSETS, state + 1), (high, 0, high)):
            timed_write(case, 3, address, value, offset)
        address = tm.state_address(state, "next")
        for offset, value in zip(rotated(SEQUENCER_OFFSETS, state + 2), (state, state | FIRE, state)):
            timed_write(case, 3, address, value, offset)
        if state + 1 < tm.SEQUENCER_STATES:
            case.write(address, (state + 1) | FIRE)
            test_packets(case, 3, 1)
    case.write(tm.REG_SEQ_CTL, 0)


# COND_HI holds match bits 63:32, of which only those below 4 x COMPARATORS exist, so a read is
# checked on those alone
def defined_bits(address):
    offset = address - tm.REG_STATE
    if 0 <= offset < 8 * tm.SEQUENCER_STATES and offset % 8 == 1:
        return (1 << (tm.CHANNELS * tm.COMPARATORS - 32)) - 1
    return 0xFFFFFFFF


# Runs

def workload():
    case = Case("workload", "four links of back-to-back minimum-size packets")
    case.phase("set-up")
    case.start()
    case.phase("traffic")
    lanes = case.lanes()
    for channel, lane in enumerate(lanes):
        generator = random.Random(100 + channel)
        lane.hold(3 * channel)
        address = 10 + channel
        frame = 40 * channel
        packets = 0
        while packets < 520:
            choice = generator.random()
            if packets % 60 == 0:
                lane.packet(sof(frame))
                frame += 1
                packets += 1
            elif choice < 0.35:
                nak_in(lane, address, 1)
                packets += 2
            elif choice < 0.55:
                lane.packet(token("OUT", address, 2)).packet(data("DATA0" if packets % 4 else "DATA1", []))
                lane.packet(handshake("ACK" if choice < 0.5 else "NYET"))
                packets += 3
            elif choice < 0.75:
                lane.packet(token("IN", address, 3)).packet(data("DATA1" if packets % 4 else "DATA0", []))
                lane.packet(handshake("ACK"))
                packets += 3
            elif choice < 0.9:
                lane.packet(token("PING", address, 2)).packet(handshake("ACK" if choice < 0.85 else "NAK"))
                packets += 2
            else:
                nak_in(lane, address, 4)
                packets += 2
    case.play(lanes)
    case.phase("drain")
    case.drain()
    case.figures()
    case.end()
    return case


def errors():
    case = Case("errors", "decoder errors, line events and valid gaps")
    case.phase("set-up")
    case.start()
    case.phase("packet errors")
    lanes = case.lanes()
    lane = lanes[0]
    bad_token = token("IN", 20, 1)
    bad_token[2] ^= 0x08
    lane.packet(bad_token, gap=2400)
    bad_data = data("DATA0", payload(24, 1))
    bad_data[5] ^= 0x10
    lane.packet(token("OUT", 20, 2)).packet(bad_data).packet(handshake("ACK"), gap=2400)
    lane.packet([0x69 ^ 0x10, 0x14, 0x20], gap=2400)
    lane.packet(data("DATA1", payload(30, 2)), stuff_error_after=45, gap=2400)
    lane.packet(token("OUT", 20, 3))
    lane.packet(data("DATA0", payload(60, 3)), cut_words=30, gap=2400)
    lane.packet(handshake("ACK") + [0x55], gap=2400)
    lane.packet([0xF0, 0x12, 0x34], gap=2400)
    lane.packet([], gap=2400)
    lane.packet(token("IN", 20, 5)).packet(data("DATA1", payload(1026, 4))).packet(handshake("ACK"))
    lane.packet(token("IN", 20, 5)).packet(data("DATA0", payload(1025, 5))).packet(handshake("ACK"))
    lane.packet(token("SETUP", 20, 0)).packet(data("DATA0", payload(8, 6)), gap=88)
    lane.packet(handshake("ACK"))

    # Line events on this channel as well, one of them ending an IN that has no answer yet
    lane.state(tm.RESET, 120).state(tm.IDLE, 30)
    lane.packet(token("IN", 20, 6)).state(tm.RESET, 80).state(tm.CHIRP, 30).state(tm.IDLE, 40)
    nak_in(lane, 20, 6)

    lane = lanes[1]
    lane.hold(50)
    lane.state(tm.RESET, 150).state(tm.IDLE, 20)
    lane.state(tm.RESET, 200).state(tm.CHIRP, 60).state(tm.RESET, 4).state(tm.CHIRP, 60).state(tm.IDLE, 40)
    lane.packet(token("OUT", 21, 1)).packet(data("DATA0", payload(40, 7)), cut_words=12, cut_state=tm.RESET)
    lane.state(tm.RESET, 100).state(tm.IDLE, 40)
    nak_in(lane, 21, 2)
    lane.state(tm.CHIRP, 30).state(tm.IDLE, 200)
    nak_in(lane, 21, 2)

    lane = lanes[2]
    lane.hold(20)
    gap_words = {4: [word(0, tm.ACTIVE)] * 3, 9: [word(0, tm.ACTIVE)]}
    lane.packet(token("OUT", 22, 1)).packet(data("DATA0", payload(20, 8)), insert=gap_words)
    lane.packet(handshake("ACK"), insert={1: [word(0, tm.ACTIVE)] * 2})
    lane.packet(token("OUT", 22, 1)).packet(data("DATA1", payload(20, 9)),
                                             insert={10: [word(0, tm.IDLE)]}, gap=2400)
    lane.packet(token("OUT", 22, 1)).packet(data("DATA1", payload(20, 10)),
                                             insert={8: [word(0, tm.RESET)], 9: [word(0, tm.IDLE)] * 5}, gap=2400)
    nak_in(lane, 22, 2)
    lane.state(tm.CHIRP, 60).state(tm.IDLE, 30)

    # The line enters ACTIVE with a word that carries no bits, so NRZI starts from J all the same
    lane.packet(token("OUT", 22, 3), insert={0: [word(0, tm.ACTIVE)] * 2})
    lane.packet(data("DATA1", payload(12, 12)), insert={0: [word(0, tm.ACTIVE)]}).packet(handshake("ACK"))

    lane = lanes[3]
    lane.hold(10)
    lane.packet(token("IN", 23, 1), sync=12).packet(handshake("NAK"), sync=12)
    lane.packet(token("IN", 23, 2), sync=20).packet(data("DATA0", payload(12, 11)), sync=12)
    lane.packet(handshake("ACK"), sync=16)
    lane.packet(token("IN", 23, 1), sync=12).packet(handshake("NAK"), sync=12)
    lane.state(tm.RESET, 100).state(tm.IDLE, 30).state(tm.CHIRP, 40).state(tm.IDLE, 30)
    nak_in(lane, 23, 1)
    case.play(lanes)
    case.phase("drain")
    case.drain()
    read_lost(case)
    case.end()
    return case


def transactions():
    case = Case("transactions", "pairing, folding and data toggles")
    case.phase("set-up")
    case.start()
    case.phase("transactions")
    lanes = case.lanes()

    # Control transfer, bulk toggles with a retry, PING, STALL and NYET
    lane = lanes[0]
    lane.packet(token("SETUP", 9, 0)).packet(data("DATA0", [0x80, 6, 0, 1, 0, 0, 18, 0])).packet(handshake("ACK"))
    bulk_in(lane, 9, 0, "DATA1", 18, seed=20)
    bulk_out(lane, 9, 0, "DATA1", 0)
    bulk_out(lane, 9, 2, "DATA0", 64, seed=21)
    bulk_out(lane, 9, 2, "DATA1", 64, seed=22)
    bulk_out(lane, 9, 2, "DATA1", 64, seed=22)
    bulk_out(lane, 9, 2, "DATA0", 64, answer="NAK", seed=23)
    lane.packet(token("PING", 9, 2)).packet(handshake("NAK"))
    lane.packet(token("PING", 9, 2)).packet(handshake("NAK"))
    lane.packet(token("PING", 9, 2)).packet(handshake("ACK"))
    bulk_out(lane, 9, 2, "DATA0", 64, answer="NYET", seed=23)
    lane.packet(token("IN", 9, 3)).packet(handshake("STALL"))
    lane.packet(token("IN", 9, 3)).packet(handshake("ERR"))
    bulk_in(lane, 9, 1, "DATA0", 5, seed=24)
    bulk_in(lane, 9, 1, "DATA0", 5, seed=24)

    # NAK runs of two endpoints, interleaved
    lane = lanes[1]
    nak_in(lane, 5, 1, 6)
    for _ in range(4):
        nak_in(lane, 5, 1)
        nak_in(lane, 5, 2)
    bulk_in(lane, 5, 1, "DATA0", 16, seed=25)
    nak_in(lane, 5, 2, 3)
    bulk_in(lane, 5, 2, "DATA1", 3, seed=26)
    nak_in(lane, 5, 1, 2)

    # SOF run, isochronous transfers without handshake, one ended by the turnaround timeout
    lane = lanes[2]
    for frame in range(100, 108):
        lane.packet(sof(frame), gap=600)
    lane.packet(token("IN", 6, 1)).packet(data("DATA0", payload(200, 27)))
    lane.packet(token("OUT", 6, 2)).packet(data("DATA0", payload(188, 28)))
    lane.packet(token("IN", 6, 3)).packet(data("DATA2", payload(100, 29)))
    lane.packet(token("IN", 6, 3)).packet(data("DATA1", payload(100, 30)))
    lane.packet(token("IN", 6, 3)).packet(data("DATA0", payload(100, 31)), gap=2400)
    for frame in range(108, 112):
        lane.packet(sof(frame), gap=600)
    lane.packet(token("OUT", 6, 4)).packet(data("MDATA", payload(50, 32)))
    lane.packet(token("OUT", 6, 4)).packet(data("DATA1", payload(50, 33)), gap=2400)

    # A SOF with a CRC error inside a SOF run is committed with the count
    damaged = sof(114)
    damaged[2] ^= 0x08
    for frame in range(112, 114):
        lane.packet(sof(frame), gap=600)
    lane.packet(damaged, gap=600)
    nak_in(lane, 6, 5)

    # Test_Packet-like stream of DATA0 packets, each its own transaction
    lane = lanes[3]
    test_packet = payload(53, 34)
    for _ in range(12):
        lane.packet(data("DATA0", test_packet))
    lane.hold(200)
    nak_in(lane, 7, 1, 3)

    # Stray packets have no endpoint, so the NAK run of endpoint index 0 goes on across them
    lane.packet(token("PING", 0, 0)).packet(handshake("NAK"))
    lane.packet(handshake("NAK"))
    lane.packet(token("PING", 0, 0)).packet(handshake("NAK"))
    lane.packet(token("PING", 0, 0)).packet(handshake("NAK"))
    lane.packet(data("DATA0", payload(4, 35)))
    lane.packet(token("PING", 0, 0)).packet(handshake("NAK"))
    lane.packet(token("PING", 0, 0)).packet(handshake("ACK"))
    case.play(lanes)
    case.phase("drain")
    case.drain()
    case.end()
    return case


def split_transactions():
    case = Case("split", "start and complete splits through hubs")
    case.phase("set-up")
    case.start()
    case.phase("splits")
    lanes = case.lanes()

    # Bulk OUT through a hub, NYET then ACK on the complete-split
    lane = lanes[0]
    lane.packet(split(3, 2, 0, 2)).packet(token("OUT", 20, 1)).packet(data("DATA0", payload(32, 40)))
    lane.packet(handshake("ACK"))
    lane.packet(split(3, 2, 1, 2)).packet(token("OUT", 20, 1)).packet(handshake("NYET"))
    lane.packet(split(3, 2, 1, 2)).packet(token("OUT", 20, 1)).packet(handshake("ACK"))

    # Interrupt IN through a hub in a NAK run: folded start-splits, flag on the ending complete-split
    lane.packet(split(3, 4, 0, 3)).packet(token("IN", 21, 1), gap=400)
    lane.packet(split(3, 4, 1, 3)).packet(token("IN", 21, 1)).packet(handshake("NAK"), gap=400)
    for _ in range(5):
        lane.packet(split(3, 4, 0, 3)).packet(token("IN", 21, 1), gap=400)
        lane.packet(split(3, 4, 1, 3)).packet(token("IN", 21, 1)).packet(handshake("NAK"), gap=400)
    lane.packet(split(3, 4, 0, 3)).packet(token("IN", 21, 1), gap=400)
    lane.packet(split(3, 4, 1, 3)).packet(token("IN", 21, 1)).packet(data("DATA0", payload(8, 41)), gap=400)

    # Bulk IN through a hub, start-splits acknowledged by the hub
    lane = lanes[1]
    lane.packet(split(5, 1, 0, 2)).packet(token("IN", 22, 1)).packet(handshake("ACK"))
    lane.packet(split(5, 1, 1, 2)).packet(token("IN", 22, 1)).packet(handshake("NAK"))
    for _ in range(3):
        lane.packet(split(5, 1, 0, 2)).packet(token("IN", 22, 1)).packet(handshake("ACK"))
        lane.packet(split(5, 1, 1, 2)).packet(token("IN", 22, 1)).packet(handshake("NAK"))
    lane.packet(split(5, 1, 0, 2)).packet(token("IN", 22, 1)).packet(handshake("ACK"))
    lane.packet(split(5, 1, 1, 2)).packet(token("IN", 22, 1)).packet(handshake("NYET"))
    lane.packet(split(5, 1, 1, 2)).packet(token("IN", 22, 1)).packet(data("DATA1", payload(16, 42)), gap=400)

    # Control SETUP and OUT start-splits in a NAK run carry data and are committed
    lane = lanes[2]
    lane.packet(split(6, 3, 0, 0)).packet(token("SETUP", 23, 0)).packet(data("DATA0", payload(8, 43)))
    lane.packet(handshake("ACK"))
    lane.packet(split(6, 3, 1, 0)).packet(token("SETUP", 23, 0)).packet(handshake("NAK"))
    lane.packet(split(6, 3, 1, 0)).packet(token("SETUP", 23, 0)).packet(handshake("NAK"))
    lane.packet(split(6, 3, 0, 0)).packet(token("SETUP", 23, 0)).packet(data("DATA0", payload(8, 43)))
    lane.packet(handshake("ACK"))
    lane.packet(split(6, 3, 1, 0)).packet(token("SETUP", 23, 0)).packet(handshake("ACK"))
    lane.packet(split(6, 3, 0, 2)).packet(token("OUT", 23, 2)).packet(data("DATA0", payload(64, 44)))
    lane.packet(handshake("ACK"))
    lane.packet(split(6, 3, 1, 2)).packet(token("OUT", 23, 2)).packet(handshake("NAK"))
    lane.packet(split(6, 3, 1, 2)).packet(token("OUT", 23, 2)).packet(handshake("NAK"))
    lane.packet(split(6, 3, 0, 2)).packet(token("OUT", 23, 2)).packet(data("DATA0", payload(64, 44)))
    lane.packet(handshake("ACK"))
    lane.packet(split(6, 3, 1, 2)).packet(token("OUT", 23, 2)).packet(handshake("ACK"))

    # Complete-split with no start-split, and periodic isochronous start-splits
    lane = lanes[3]
    lane.packet(split(7, 2, 1, 3)).packet(token("IN", 24, 1)).packet(data("DATA0", payload(4, 45)), gap=400)
    lane.packet(split(7, 5, 0, 1)).packet(token("OUT", 24, 2)).packet(data("DATA0", payload(188, 46)))
    lane.packet(split(7, 5, 0, 1)).packet(token("OUT", 24, 2)).packet(data("DATA0", payload(188, 47)))
    lane.packet(sof(300), gap=400)
    lane.packet(split(7, 5, 0, 1)).packet(token("IN", 24, 3), gap=400)
    lane.packet(split(7, 5, 1, 1)).packet(token("IN", 24, 3)).packet(data("DATA0", payload(100, 48)), gap=2400)
    case.play(lanes)

    case.phase("split answers")
    lanes = case.lanes()

    # Interrupt IN: NYET, no answer, a damaged answer and MDATA keep the start-split flag
    lane = lanes[0]
    lane.packet(split(3, 6, 0, 3)).packet(token("IN", 25, 1), gap=400)
    lane.packet(split(3, 6, 1, 3)).packet(token("IN", 25, 1)).packet(handshake("NYET"), gap=400)
    lane.packet(split(3, 6, 1, 3)).packet(token("IN", 25, 1)).packet(data("DATA0", payload(6, 49)), gap=400)
    lane.packet(split(3, 6, 0, 3)).packet(token("IN", 25, 1), gap=400)
    lane.packet(split(3, 6, 1, 3)).packet(token("IN", 25, 1), gap=2400)
    lane.packet(split(3, 6, 1, 3)).packet(token("IN", 25, 1)).packet(data("DATA0", payload(6, 50)), gap=2400)
    damaged = data("DATA1", payload(6, 54))
    damaged[3] ^= 0x04
    lane.packet(split(3, 6, 0, 3)).packet(token("IN", 25, 1), gap=400)
    lane.packet(split(3, 6, 1, 3)).packet(token("IN", 25, 1)).packet(damaged, gap=400)
    lane.packet(split(3, 6, 1, 3)).packet(token("IN", 25, 1)).packet(data("MDATA", payload(6, 55)), gap=400)
    lane.packet(split(3, 6, 1, 3)).packet(token("IN", 25, 1)).packet(data("DATA1", payload(6, 54)), gap=400)
    lane.packet(split(3, 6, 1, 3)).packet(token("IN", 25, 1)).packet(data("DATA0", payload(6, 56)), gap=400)

    # Bulk IN: start-splits answered NAK by the hub fold under the NAK rule and set the folded flag
    lane = lanes[1]
    lane.packet(split(5, 2, 0, 2)).packet(token("IN", 26, 1)).packet(handshake("ACK"))
    lane.packet(split(5, 2, 1, 2)).packet(token("IN", 26, 1)).packet(handshake("NAK"))
    lane.packet(split(5, 2, 0, 2)).packet(token("IN", 26, 1)).packet(handshake("NAK"))
    lane.packet(split(5, 2, 0, 2)).packet(token("IN", 26, 1)).packet(handshake("NAK"))
    lane.packet(split(5, 2, 0, 2)).packet(token("IN", 26, 1)).packet(handshake("ACK"))
    lane.packet(split(5, 2, 1, 2)).packet(token("IN", 26, 1)).packet(data("DATA1", payload(12, 51)), gap=2400)

    # Bulk OUT: a start-split answered NAK in a NAK run folds without the folded flag
    lane = lanes[2]
    lane.packet(split(6, 5, 0, 2)).packet(token("OUT", 27, 1)).packet(data("DATA1", payload(16, 52)))
    lane.packet(handshake("NAK"))
    lane.packet(split(6, 5, 0, 2)).packet(token("OUT", 27, 1)).packet(data("DATA1", payload(16, 52)))
    lane.packet(handshake("NAK"))
    lane.packet(split(6, 5, 0, 2)).packet(token("OUT", 27, 1)).packet(data("DATA1", payload(16, 52)))
    lane.packet(handshake("ACK"))
    lane.packet(split(6, 5, 1, 2)).packet(token("OUT", 27, 1)).packet(handshake("ACK"))

    # Bulk OUT: complete-splits answered NAK form a run that folds
    lane = lanes[3]
    lane.packet(split(7, 6, 0, 2)).packet(token("OUT", 28, 1)).packet(data("DATA0", payload(24, 53)))
    lane.packet(handshake("ACK"))
    for _ in range(3):
        lane.packet(split(7, 6, 1, 2)).packet(token("OUT", 28, 1)).packet(handshake("NAK"))
    lane.packet(split(7, 6, 0, 2)).packet(token("OUT", 28, 1)).packet(data("DATA0", payload(24, 53)))
    lane.packet(handshake("ACK"))
    lane.packet(split(7, 6, 1, 2)).packet(token("OUT", 28, 1)).packet(handshake("ACK"))
    case.play(lanes)

    # Start-split INs in a NAK run answered outside the hub's set (STALL, ERR, or with a data
    # packet) are committed; one answered ACK and one with no answer then still fold
    case.phase("split answers kept")
    lanes = case.lanes()
    answers = ([handshake("STALL")], [handshake("ERR")], [data("DATA0", payload(8, 57)), handshake("ACK")],
               [data("DATA1", payload(8, 58))])
    for channel, (lane, answer) in enumerate(zip(lanes, answers)):
        address = 29 + channel
        nak_in(lane, address, 1, 2)
        lane.packet(split(8, channel + 1, 0, 2)).packet(token("IN", address, 1))
        for packet in answer:
            lane.packet(packet)
        bulk_in(lane, address, 1, "DATA0", 8, seed=59 + channel)
        nak_in(lane, address, 1)
        lane.packet(split(8, channel + 1, 0, 2)).packet(token("IN", address, 1)).packet(handshake("ACK"))
        lane.packet(split(8, channel + 1, 0, 2)).packet(token("IN", address, 1), gap=400)
        bulk_in(lane, address, 1, "DATA1", 8, seed=63 + channel)
    case.play(lanes)

    case.phase("drain")
    case.drain()
    case.end()
    return case


def trigger():
    case = Case("trigger", "comparators, sequencer, timer and marks")
    case.phase("set-up")
    case.start()

    # Comparators: channel 0 IN to 30.1 (PID and address bits), NAK; channel 1 SOF; channel 2 a data pattern
    in_token = token("IN", 30, 1)
    set_comparator(case, 0, 0, in_token[:2] + [in_token[2] & 0x07], [0xFF, 0xFF, 0x07])
    set_comparator(case, 0, 1, [0x5A], [0xFF])
    set_comparator(case, 1, 2, [0xA5], [0xFF])
    set_comparator(case, 2, 3, [0x4B, 0xDE, 0xAD], [0xFF, 0xFF, 0xFF])
    set_comparator(case, 3, 7, [0x69, 0, 0, 0, 0, 0x12], [0xFF, 0, 0, 0, 0, 0xFF])
    set_comparator(case, 3, 6, [0xE1, 0, 0, 0, 0, 0], [0xFF, 0, 0, 0, 0, 0xFF])
    set_comparator(case, 3, 5, [0x78], [0xFF])
    set_comparator(case, 2, 4, [0xA5], [0xFF])

    # Sequence: the third IN to 30.1 fires, then one SOF, then two data patterns fire, then a
    # timer state that times out into a state waiting for a token on channel 3
    set_state(case, 0, match_bit(0, 0), count=3, next_state=1, fire=True)
    set_state(case, 1, match_bit(1, 2), count=0, next_state=2)
    set_state(case, 2, match_bit(2, 3), count=2, next_state=3, fire=True)
    set_state(case, 3, match_bit(3, 7), count=1, next_state=5, timer=500, timeout_state=4)
    set_state(case, 4, match_bit(3, 6) | match_bit(3, 7), count=1, next_state=5, fire=True)
    set_state(case, 5, match_bit(0, 1) | match_bit(3, 5), count=4, next_state=6, fire=True)
    set_state(case, 6, match_bit(1, 2) | match_bit(2, 4), count=1, next_state=7, fire=True)
    set_state(case, 7, 0)
    case.read(tm.REG_SEQ_STAT)
    case.write(tm.REG_SEQ_CTL, 1)
    case.read(tm.REG_SEQ_STAT)

    case.phase("nak run mark")
    lanes = case.lanes()
    nak_in(lanes[0], 30, 1, 5)
    bulk_in(lanes[0], 30, 1, "DATA0", 8, seed=50)
    case.play(lanes)
    case.read(tm.REG_SEQ_STAT)

    case.phase("sof and data")
    lanes = case.lanes()
    for frame in range(10, 14):
        lanes[1].packet(sof(frame), gap=800)
    lanes[2].hold(500)
    for _ in range(3):
        lanes[2].packet(token("OUT", 31, 1)).packet(data("DATA1", [0xDE, 0xAD, 0xBE, 0xEF])).packet(handshake("ACK"))
    case.play(lanes)
    case.read(tm.REG_SEQ_STAT)

    case.phase("timer")
    lanes = case.lanes()
    lanes[3].hold(300)
    lanes[3].packet(token("OUT", 32, 1)).packet(data("DATA0", [1, 2, 3, 4, 0x12])).packet(handshake("ACK"))
    case.play(lanes)
    case.read(tm.REG_SEQ_STAT)

    case.phase("two channels")
    lanes = case.lanes()
    for _ in range(2):
        nak_in(lanes[0], 33, 1)
        lanes[3].packet(split(2, 1, 0, 2)).packet(token("IN", 34, 1)).packet(handshake("ACK"))
    case.play(lanes)

    # Equal packets in equal cycles end in one core cycle: one occurrence, one pulse, both marked
    case.phase("same cycle")
    lanes = case.lanes()
    for lane in (lanes[1], lanes[2]):
        lane.hold(20)
        lane.packet(sof(55), gap=400)
    case.play(lanes)
    case.read(tm.REG_SEQ_STAT)

    case.phase("re-arm")
    case.write(tm.REG_SEQ_CTL, 0)
    case.write(tm.REG_SEQ_CTL, 1)
    case.read(tm.REG_SEQ_STAT)
    lanes = case.lanes()
    for frame in range(60, 66):
        lanes[1].packet(sof(frame), gap=500)
    nak_in(lanes[0], 30, 1, 3)
    case.play(lanes)
    case.read(tm.REG_SEQ_STAT)

    # A timeout into a state whose count is 0, which then completes on its first hit
    case.phase("timeout to count 0")
    case.write(tm.REG_SEQ_CTL, 0)
    set_state(case, 0, match_bit(2, 3), count=5, next_state=7, timer=300, timeout_state=1)
    set_state(case, 1, match_bit(0, 1), count=0, next_state=2, fire=True)
    set_state(case, 2, 0)
    case.write(tm.REG_SEQ_CTL, 1)
    lanes = case.lanes()
    lanes[0].hold(300)
    nak_in(lanes[0], 36, 1)
    case.play(lanes)
    case.read(tm.REG_SEQ_STAT)

    # Trigger words written against traffic at a planned cycle
    sequencer_load_times(case)
    for channel in (0, 1):
        comparator_load_times(case, channel)
    case.phase("drain")
    case.drain()
    case.end()
    return case


def overflow():
    case = Case("overflow", "back-pressure, full buffer and lost records")
    case.phase("set-up")
    case.start()

    # Every channel fills its own buffer. The second long packet has another length on each
    # channel, so records are dropped at different steps: at the head, at a stamp, in the payload
    # and at the last word.
    case.phase("stalled")
    case.cap_ready(CAP_LOW)
    second_fill = [887, 960, 871, 863]
    lanes = case.lanes()
    for channel, lane in enumerate(lanes):
        address = 12 + 4 * channel
        lane.hold(5 * channel)
        lane.packet(data("DATA0", payload(1021, 60 + channel)))
        nak_in(lane, address, 2)
        nak_in(lane, address, 1)
        nak_in(lane, address, 1, 3)
        nak_in(lane, address, 2, 2)
        lane.packet(data("DATA0", payload(second_fill[channel], 61 + 10 * channel)))
        nak_in(lane, address, 2)
        bulk_in(lane, address, 1, "DATA1", 64, seed=62 + channel)
        nak_in(lane, address, 1)
        lane.state(tm.RESET, 40).state(tm.IDLE, 20)
        lane.packet(handshake("ACK"))
    case.play(lanes)
    case.wait(3000)
    read_lost(case)
    case.phase("release")
    case.cap_ready(CAP_HIGH)
    case.drain()
    lanes = case.lanes()
    for channel, lane in enumerate(lanes):
        address = 12 + 4 * channel
        nak_in(lane, address, 1, 2)
        bulk_in(lane, address, 1, "DATA0", 8, seed=63 + channel)
        nak_in(lane, address, 2, 2)
    case.play(lanes)
    case.drain()
    read_lost(case)

    case.phase("random ready")
    case.cap_ready(CAP_RANDOM)
    lanes = case.lanes()
    for channel, lane in enumerate(lanes):
        for step in range(12):
            address = 40 + channel
            bulk_out(lane, address, 1, "DATA0" if step % 2 else "DATA1", 40 + 8 * channel, seed=step)
            nak_in(lane, address, 2)
            lane.hold(60)
    case.play(lanes)
    case.cap_ready(CAP_HIGH)
    case.drain()
    read_lost(case)

    # Fill channel 0 to 505 words so that the first SOF just fits and the next one and its
    # transaction record are lost. The short records in front are read ahead by the merger and
    # must still count as occupied. The SOF after the release carries the loss flag in a SOF run.
    case.phase("loss in a SOF run")
    case.cap_ready(CAP_LOW)
    lanes = case.lanes()
    lane = lanes[0]
    nak_in(lane, 13, 2)
    lane.packet(data("DATA0", payload(1021, 64)))
    lane.packet(data("DATA1", payload(910, 65)))
    for frame in range(700, 702):
        lane.packet(sof(frame), gap=600)
    case.play(lanes)
    case.wait(3000)
    read_lost(case)
    case.cap_ready(CAP_HIGH)
    case.drain()
    lanes = case.lanes()
    for frame in range(702, 705):
        lanes[0].packet(sof(frame), gap=600)
    nak_in(lanes[0], 13, 1)
    case.play(lanes)
    case.drain()
    read_lost(case)
    case.end()
    return case


def enable():
    case = Case("enable", "enable, disable and the sweep")
    case.phase("clear")
    case.read(tm.REG_STATUS, 1, 1)
    case.enable(0xF)
    case.read(tm.REG_CONTROL)
    case.wait_clear()
    case.read(tm.REG_CONTROL)
    case.phase("quiet enable")
    case.enable(0x1)
    lanes = case.lanes()
    lanes[0].packet(token("IN", 50, 1)).packet(handshake("NAK"))
    case.play(lanes)
    case.enable(0xF)

    # Pending NAK counts in rows 17, 33 and 289 of banks 0, 1 and 3, which the sweep visits in
    # another order than that of the endpoint indices
    case.phase("runs and split")
    lanes = case.lanes()
    nak_in(lanes[0], 97, 1, 3)
    for address in (97, 33):
        for _ in range(3):
            lanes[0].packet(token("PING", address, 1)).packet(handshake("NAK"))
    nak_in(lanes[0], 2, 1, 4)
    nak_in(lanes[0], 50, 1, 4)
    for frame in range(200, 205):
        lanes[1].packet(sof(frame), gap=500)

    # A complete-split answered NAK starts a run, and the folded start-split leaves its flag with a
    # zero count for the sweep
    lanes[2].packet(split(4, 2, 0, 3)).packet(token("IN", 57, 1), gap=400)
    lanes[2].packet(split(4, 2, 1, 3)).packet(token("IN", 57, 1)).packet(handshake("NAK"), gap=400)
    lanes[2].packet(split(4, 2, 0, 3)).packet(token("IN", 57, 1), gap=2400)
    lanes[2].packet(split(4, 1, 0, 3)).packet(token("IN", 51, 1), gap=2400)
    lanes[3].packet(token("OUT", 52, 1))
    lanes[3].packet(data("DATA0", payload(300, 70)), cut_words=120, cut_state=tm.ACTIVE)
    case.play(lanes)

    case.phase("disable")
    case.enable(0x0)
    case.read(tm.REG_STATUS, 0xF0, 0xF0)
    case.enable(0x2)
    case.read(tm.REG_CONTROL)
    lanes = case.lanes()
    lanes[3].words.extend(case_words_after(data("DATA0", payload(300, 70)), 120))
    lanes[3].state(tm.IDLE, 12)
    case.play(lanes)
    case.wait_sweep()
    case.read(tm.REG_STATUS, 0, 0xF1)
    case.enable(0xF)
    case.read(tm.REG_CONTROL)

    case.phase("after re-enable")
    lanes = case.lanes()
    nak_in(lanes[0], 50, 1, 3)
    lanes[1].packet(sof(205), gap=500).packet(sof(206), gap=500)
    lanes[2].packet(split(4, 1, 1, 3)).packet(token("IN", 51, 1)).packet(data("DATA0", payload(6, 71)), gap=400)
    lanes[3].packet(token("OUT", 52, 1)).packet(data("DATA1", payload(30, 72))).packet(handshake("ACK"))
    case.play(lanes)
    case.drain()

    case.phase("disable stalled")
    case.cap_ready(CAP_LOW)
    lanes = case.lanes()
    lane = lanes[1]
    lane.packet(data("DATA0", payload(1021, 73)))
    nak_in(lane, 53, 1, 4)
    lane.packet(data("DATA1", payload(470, 74)))
    lanes[2].packet(data("DATA0", payload(500, 75)))
    nak_in(lanes[2], 54, 1, 3)
    case.play(lanes)
    case.enable(0xD)
    case.wait(6000)
    lanes = case.lanes()
    nak_in(lanes[2], 54, 2, 2)
    case.play(lanes)
    case.cap_ready(CAP_HIGH)
    case.drain()
    case.wait_sweep(0x2)
    case.read(tm.REG_STATUS, 0, 0xF1)

    case.phase("sweep waits")
    case.cap_ready(CAP_LOW)
    lanes = case.lanes()
    lane = lanes[2]
    lane.packet(data("DATA0", payload(1021, 76)))
    nak_in(lane, 55, 1, 3)
    lane.packet(data("DATA1", payload(934, 77)))
    case.play(lanes)
    case.enable(0x9)
    case.wait(8000)
    case.read(tm.REG_STATUS, 0x40, 0x40)
    case.cap_ready(CAP_HIGH)
    case.drain()
    case.wait_sweep()
    case.enable(0xF)
    case.read(tm.REG_CONTROL)
    lanes = case.lanes()
    for lane in lanes:
        nak_in(lane, 56, 1, 2)
    case.play(lanes)
    case.drain()

    # A sweep whose only record is a SOF count waits at its end while the buffer is full. The
    # acknowledged IN first takes the pending NAK count out of the way. The last packet fills the
    # buffer to 511 words, so its transaction record is lost and the SOF count stays pending.
    case.phase("sof count waits")
    lanes = case.lanes()
    bulk_in(lanes[1], 56, 1, "DATA0", 4, seed=78)
    case.play(lanes)
    case.drain()
    case.cap_ready(CAP_LOW)
    lanes = case.lanes()
    lane = lanes[1]
    lane.packet(data("DATA0", payload(1021, 79)))
    for frame in range(300, 303):
        lane.packet(sof(frame), gap=600)
    lane.packet(data("DATA1", payload(958, 80)))
    case.play(lanes)
    case.enable(0xD)
    case.wait(8000)
    case.read(tm.REG_STATUS, 0x20, 0x20)
    case.cap_ready(CAP_HIGH)
    case.drain()
    case.wait_sweep()
    case.enable(0xF)

    # Each channel alone: a disable on an idle line with counts pending, one of them in row 511, an
    # enable while a packet is on the line, which must wait for IDLE, and a disable in mid-packet.
    # The payload after the cut holds zero bytes, which look like a SYNC to a decoder that starts
    # too early.
    for channel in range(tm.CHANNELS):
        others = 0xF & ~(1 << channel)
        sweep_bit = 0x10 << channel
        address = 100 + channel
        case.phase("channel %d idle disable" % channel)
        lanes = case.lanes()
        nak_in(lanes[channel], address, 1, 3)
        for _ in range(3):
            lanes[channel].packet(token("PING", 127 - 32 * channel, 15)).packet(handshake("NAK"))
        case.play(lanes)
        case.enable(others)
        case.read(tm.REG_STATUS, sweep_bit, sweep_bit)
        case.wait_sweep(1 << channel)

        case.phase("channel %d enable on a packet" % channel)
        lanes = case.lanes()
        zeros = data("DATA0", payload(24, 110 + channel) + [0] * 4 + payload(40, 114 + channel))
        lanes[channel].packet(token("OUT", address, 2)).packet(zeros, cut_words=12, cut_state=tm.ACTIVE)
        case.play(lanes)
        case.enable(0xF)
        lanes = case.lanes()
        lanes[channel].words.extend(case_words_after(zeros, 12))
        lanes[channel].state(tm.IDLE, 12)
        nak_in(lanes[channel], address, 1)
        case.play(lanes)

        case.phase("channel %d disable in a packet" % channel)
        lanes = case.lanes()
        long_data = data("DATA1", payload(200, 120 + channel))
        lanes[channel].packet(token("OUT", address, 3)).packet(long_data, cut_words=50, cut_state=tm.ACTIVE)
        case.play(lanes)
        case.enable(others)
        lanes = case.lanes()
        lanes[channel].words.extend(case_words_after(long_data, 50))
        lanes[channel].state(tm.IDLE, 12)
        case.play(lanes)
        case.wait_sweep(1 << channel)
        case.enable(0xF)
        lanes = case.lanes()
        nak_in(lanes[channel], address, 1, 2)
        case.play(lanes)
    case.drain()
    read_lost(case)
    case.end()
    return case


def registers():
    case = Case("registers", "register kinds and the handshake")
    case.phase("identity")
    case.read(tm.REG_ID)
    case.read(tm.REG_PARAMS)
    case.wait_clear()

    # All ones show the width of every field, on the sequencer and on the first and last comparator
    # of every channel
    case.phase("read-write")
    fields = ["cond_lo", "count", "next", "timer"]
    if tm.CHANNELS * tm.COMPARATORS > 32:
        fields.insert(1, "cond_hi")
    sequencer_words = [tm.REG_SEQ_CTL]
    for state in range(tm.SEQUENCER_STATES):
        for field in fields:
            sequencer_words.append(tm.state_address(state, field))
    addresses = list(sequencer_words)
    for channel in range(tm.CHANNELS):
        for comparator in (0, tm.COMPARATORS - 1):
            addresses.extend(comparator_words(channel, comparator))
    for address in addresses:
        case.write(address, 0xFFFFFFFF)
    for address in addresses:
        case.read(address, mask=defined_bits(address))

    # Distinct random words in every word of every comparator on every channel, all read back after
    # the last write, so that a word that misses its own write or takes another's shows
    case.phase("every word")
    generator = random.Random(80)
    every_word = list(sequencer_words)
    for channel in range(tm.CHANNELS):
        for comparator in range(tm.COMPARATORS):
            every_word.extend(comparator_words(channel, comparator))
    for address in every_word:
        case.write(address, generator.getrandbits(32))
    for address in every_word:
        case.read(address, mask=defined_bits(address))
    case.write(tm.REG_SEQ_CTL, 0)

    case.phase("read-only")
    for address in (tm.REG_ID, tm.REG_PARAMS, tm.REG_STATUS, tm.REG_TIME_LO, tm.REG_TIME_HI,
                    tm.REG_SEQ_STAT, tm.REG_LOST, tm.REG_LOST + 3):
        case.write(address, 0xFFFFFFFF)
    case.read(tm.REG_ID)
    case.read(tm.REG_PARAMS)
    case.read(tm.REG_SEQ_STAT)
    read_lost(case)
    case.read(tm.REG_TIME_LO, check=False)
    case.read(tm.REG_TIME_HI, check=False)

    case.phase("unmapped")
    unmapped = [0x0006, 0x0007, 0x000C, 0x000F, 0x0012, 0x001F, 0x0025, 0x0026, 0x0027, 0x005D,
                0x0060, 0x0100, 0x0FFF, 0x1000 + 8 * tm.COMPARATORS, 0x10FF, 0x1400, 0x2000, 0x8000, 0xFFFF]
    if tm.CHANNELS * tm.COMPARATORS <= 32:
        unmapped += [tm.state_address(0, "cond_hi"), tm.state_address(7, "cond_hi")]
    for address in unmapped:
        case.read(address)
        case.write(address, 0xA5A5A5A5)
    for address in addresses[:6] + addresses[-4:]:
        case.read(address, mask=defined_bits(address))

    # A slow requester keeps csr_req high after csr_ack, and the answer must hold until it falls
    case.phase("slow requester")
    case.read(tm.REG_ID, linger=True)
    case.write(tm.state_address(3, "timer"), 0x00C0FFEE, linger=True)
    case.read(tm.state_address(3, "timer"), linger=True)
    case.write(tm.REG_PARAMS, 0x1, linger=True)
    case.read(0x0006, linger=True)

    # Comparator words rewritten while matching packets stream: old and new words both match every
    # IN token, so the third state fires on exactly the twelfth one
    case.phase("writes against traffic")
    set_comparator(case, 0, 2, [0x69], [0xFF])
    set_state(case, 0, match_bit(0, 2), count=12, next_state=1, fire=True)
    set_state(case, 1, 0)
    case.write(tm.REG_SEQ_CTL, 1)
    case.enable(0x1)
    lanes = case.lanes()
    nak_in(lanes[0], 71, 1, 4)
    case.play(lanes)
    case.write(tm.comparator_address(0, 2, 0), 0x5A5A0069, against_traffic=True)
    lanes = case.lanes()
    nak_in(lanes[0], 71, 2, 4)
    case.play(lanes)
    case.write(tm.comparator_address(0, 2, 1, mask=True), 0xFF00FF00, against_traffic=True)
    lanes = case.lanes()
    nak_in(lanes[0], 71, 3, 4)
    lanes[0].hold(120)
    case.play(lanes)
    case.read(tm.REG_SEQ_STAT)
    case.write(tm.REG_SEQ_CTL, 0)
    case.enable(0x0)
    case.wait_sweep()
    case.drain()

    # Comparator words written against traffic at a planned cycle, on the channels that the trigger
    # run leaves out
    case.enable(0xC)
    for channel in (2, 3):
        comparator_load_times(case, channel)
    case.enable(0x0)
    case.wait_sweep()
    case.drain()

    case.phase("control")
    case.write(tm.REG_CONTROL, 0xFFFFFFF5)
    case.read(tm.REG_CONTROL)
    case.write(tm.REG_CONTROL, 0x5)
    case.read(tm.REG_CONTROL)
    case.wait_sweep()
    case.write(tm.REG_CONTROL, 0xA)
    case.read(tm.REG_CONTROL)
    case.read(tm.REG_STATUS, 0x50, 0xF1)
    case.wait_sweep()
    case.write(tm.REG_CONTROL, 0x0)
    case.wait_sweep()
    case.read(tm.REG_STATUS, 0, 0xFF)
    case.end()
    return case


def resets():
    case = Case("resets", "every reset alone, together and within transfers")
    case.phase("set-up")
    case.start()

    # fe_rst_n alone at byte 200 of a 512-byte OUT on every channel, while the words stream
    case.phase("fe_rst_n at byte 200 of 512-byte OUTs")
    lanes = case.lanes()
    packets = [data("DATA0", payload(509, 90 + channel)) for channel in range(tm.CHANNELS)]
    for channel, lane in enumerate(lanes):
        lane.packet(token("OUT", 60 + channel, 1))
        lane.packet(packets[channel], cut_words=207, cut_state=tm.ACTIVE)
    case.play(lanes)
    case.fe_reset(100.0, asynchronous=True)
    lanes = case.lanes()
    for channel, lane in enumerate(lanes):
        lane.words.extend(case_words_after(packets[channel], 207))
        lane.state(tm.IDLE, 12)
        nak_in(lane, 60 + channel, 2, 2)
        bulk_out(lane, 60 + channel, 1, "DATA1", 20, seed=channel)
    case.play(lanes)
    case.drain()

    # fe_rst_n asserted k fe_clk cycles after a token's last word, while it crosses the FIFO
    case.phase("fe_rst_n across a FIFO word")
    for k in range(6):
        lanes = case.lanes()
        lanes[0].packet(token("IN", 68, 1), gap=8)
        lanes[0].words = lanes[0].words[:lanes[0].spans[-1][1] + 1 + k]
        case.play(lanes)
        case.fe_reset(100.0, asynchronous=True)
        lanes = case.lanes()
        lanes[0].state(tm.IDLE, 40)
        nak_in(lanes[0], 68, 2)
        case.play(lanes)
    case.drain()

    # fe_rst_n while the words of a packet are held, so the cut is known to the byte
    case.phase("fe_rst_n with the line held")
    lanes = case.lanes()
    held = data("DATA1", payload(100, 91))
    lanes[2].packet(token("IN", 62, 1)).packet(held, cut_words=40, cut_state=tm.ACTIVE)
    nak_in(lanes[3], 63, 1, 2)
    case.play(lanes)
    case.fe_reset(100.0)
    lanes = case.lanes()
    lanes[2].words.extend(case_words_after(held, 40))
    lanes[2].state(tm.IDLE, 12)
    bulk_in(lanes[2], 62, 1, "DATA1", 10, seed=92)
    nak_in(lanes[3], 63, 1, 2)
    case.play(lanes)
    case.drain()

    case.phase("reg_rst_n in an open transaction")
    lanes = case.lanes()
    nak_in(lanes[0], 64, 1, 3)
    lanes[0].packet(token("IN", 64, 2))
    case.play(lanes)
    case.reg_reset()
    lanes = case.lanes()
    lanes[0].packet(data("DATA0", payload(20, 93))).packet(handshake("ACK"))
    case.play(lanes)
    case.drain()
    case.task(1)
    read_lost(case)

    case.phase("core_rst_n in mid-traffic")
    set_comparator(case, 1, 0, [0x69], [0xFF])
    set_state(case, 2, match_bit(1, 0), count=7, next_state=5, fire=True, timer=0x1234)
    lanes = case.lanes()
    nak_in(lanes[1], 65, 1, 4)
    held = data("DATA0", payload(80, 94))
    lanes[1].packet(token("OUT", 65, 2)).packet(held, cut_words=30, cut_state=tm.ACTIVE)
    case.play(lanes)
    case.core_reset()
    case.read(tm.REG_STATUS, 1, 1)
    lanes = case.lanes()
    lanes[1].words.extend(case_words_after(held, 30))
    lanes[1].state(tm.IDLE, 12)
    case.play(lanes)
    for address in (tm.REG_CONTROL, tm.REG_SEQ_CTL, tm.REG_SEQ_STAT):
        case.read(address)
    for state in range(tm.SEQUENCER_STATES):
        for field in ("cond_lo", "count", "next", "timer"):
            case.read(tm.state_address(state, field))
    for channel in range(tm.CHANNELS):
        for comparator in (0, tm.COMPARATORS - 1):
            case.read(tm.comparator_address(channel, comparator, 0))
            case.read(tm.comparator_address(channel, comparator, 3, mask=True))
    read_lost(case)
    case.start()
    lanes = case.lanes()
    nak_in(lanes[1], 65, 1, 3)
    bulk_out(lanes[2], 66, 1, "DATA0", 12, seed=95)
    case.play(lanes)
    case.drain()

    case.phase("core_rst_n in every cycle of a read")
    case.task(2, core_reset=True)
    case.phase("access right after each reset")
    case.task(3, core_reset=True)
    case.start()
    lanes = case.lanes()
    for lane in lanes:
        nak_in(lane, 67, 1, 2)
        bulk_in(lane, 67, 1, "DATA0", 4, seed=96)
    case.play(lanes)
    case.drain()
    read_lost(case)
    case.end()
    return case


def case_words_after(packet_data, cut_words):
    # Line words of a packet from word cut_words on, as Lane.packet would drive them
    from scenario import Lane
    lane = Lane(0, tm.IDLE)
    lane.packet(packet_data)
    return [w for w in lane.words[cut_words:] if w >= 0 and (w >> 8) & 3 == tm.ACTIVE]


def mixed():
    case = Case("mixed", "isochronous, interrupt, SOF and split traffic on every channel")
    case.phase("set-up")
    case.start()
    case.phase("microframes")
    lanes = case.lanes()
    for channel, lane in enumerate(lanes):
        lane.hold(7 * channel)
        address = 70 + channel
        frame = 500 + 16 * channel
        nak_in(lane, address, 2)
        for microframe in range(3):
            lane.packet(sof(frame + microframe))
            if channel in (0, 2):
                lane.packet(token("IN", address, 1)).packet(data("DATA0", payload(1024, channel + 10 * microframe)))
                nak_in(lane, address, 2)
            if channel in (1, 2, 3):
                lane.packet(split(9, 1, 0, 3)).packet(token("IN", address, 3))
                lane.packet(split(9, 1, 1, 3)).packet(token("IN", address, 3)).packet(handshake("NAK"))
            if channel == 3:
                lane.packet(token("OUT", address, 4)).packet(data("DATA0", payload(600, 200 + microframe)))
                nak_in(lane, address, 2)
            if channel == 1:
                bulk_out(lane, address, 5, "DATA0" if microframe % 2 == 0 else "DATA1", 512, seed=300 + microframe)
            nak_in(lane, address, 2)
            lane.hold(120)
        bulk_in(lane, address, 2, "DATA1", 8, seed=400 + channel)
        lane.packet(split(9, 1, 1, 3)).packet(token("IN", address, 3)).packet(data("DATA0", payload(8, 500)), gap=400)
    case.play(lanes)
    case.phase("drain")
    case.drain()
    read_lost(case)
    case.end()
    return case


CASES = {
    "workload": workload,
    "errors": errors,
    "transactions": transactions,
    "split": split_transactions,
    "trigger": trigger,
    "overflow": overflow,
    "enable": enable,
    "registers": registers,
    "resets": resets,
    "mixed": mixed,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases and their expected records.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    os.makedirs(arguments.out, exist_ok=True)
    command = "python3 model/gen_cases.py"
    failed = 0
    for name in names:
        try:
            case = CASES[name]()
            records, triggers, cycles = write_case(case, arguments.out, command)
        except tm.ModelError as problem:
            print("%-13s model error: %s" % (name, problem))
            failed += 1
            continue
        print("%-13s %5d fe cycles, %5d packets, %4d records, %2d triggers  (%s)"
              % (name, cycles, case.offered, records, triggers, case.title))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
