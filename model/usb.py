# USB 2.0 line coding

J = 1
K = 0

SYNC_LENGTH = 32
EOP_BITS = [0, 1, 1, 1, 1, 1, 1, 1]

CRC5_RESIDUE = 0b01100
CRC16_RESIDUE = 0x800D

PID = {
    "OUT": 0xE1, "IN": 0x69, "SOF": 0xA5, "SETUP": 0x2D,
    "DATA0": 0xC3, "DATA1": 0x4B, "DATA2": 0x87, "MDATA": 0x0F,
    "ACK": 0xD2, "NAK": 0x5A, "STALL": 0x1E, "NYET": 0x96, "ERR": 0x3C,
    "SPLIT": 0x78, "PING": 0xB4, "RESERVED": 0xF0,
}
PID_NAME = {value: name for name, value in PID.items()}

TOKENS = ("OUT", "IN", "SETUP", "PING", "SOF")
DATA = ("DATA0", "DATA1", "DATA2", "MDATA")
HANDSHAKES = ("ACK", "NAK", "STALL", "NYET", "ERR")


# Bit and byte order

def byte_bits(value):
    return [(value >> i) & 1 for i in range(8)]


def bytes_to_bits(data):
    bits = []
    for value in data:
        bits.extend(byte_bits(value))
    return bits


def bits_to_value(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return value


def bits_to_bytes(bits):
    return [bits_to_value(bits[i:i + 8]) for i in range(0, len(bits) - 7, 8)]


def field_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


# CRC5 and CRC16, register form, bits in transmission order

def crc5_register(bits, register=0x1F):
    for bit in bits:
        feedback = ((register >> 4) & 1) ^ bit
        register = (register << 1) & 0x1F
        if feedback:
            register ^= 0x05
    return register


def crc16_register(bits, register=0xFFFF):
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ bit
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x8005
    return register


def crc5_bits(bits):
    complement = crc5_register(bits) ^ 0x1F
    return [(complement >> (4 - i)) & 1 for i in range(5)]


def crc16_bits(bits):
    complement = crc16_register(bits) ^ 0xFFFF
    return [(complement >> (15 - i)) & 1 for i in range(16)]


def crc5_field(bits):
    return bits_to_value(crc5_bits(bits))


def crc5_check(bits):
    return crc5_register(bits) == CRC5_RESIDUE


def crc16_check(bits):
    return crc16_register(bits) == CRC16_RESIDUE


# Packet bytes from the PID on

def pid_byte(name):
    return PID[name] if isinstance(name, str) else name


def token_bytes(pid, address, endpoint):
    fields = field_bits(address, 7) + field_bits(endpoint, 4)
    return [pid_byte(pid)] + bits_to_bytes(fields + crc5_bits(fields))


def sof_bytes(frame):
    fields = field_bits(frame, 11)
    return [PID["SOF"]] + bits_to_bytes(fields + crc5_bits(fields))


def split_bytes(hub, complete, port, start_bit, end_bit, endpoint_type):
    fields = (field_bits(hub, 7) + [complete] + field_bits(port, 7) + [start_bit]
              + [end_bit] + field_bits(endpoint_type, 2))
    return [PID["SPLIT"]] + bits_to_bytes(fields + crc5_bits(fields))


def data_bytes(pid, payload):
    bits = bytes_to_bits(payload)
    return [pid_byte(pid)] + list(payload) + bits_to_bytes(crc16_bits(bits))


def handshake_bytes(pid):
    return [pid_byte(pid)]


# Line coding

def stuff(bits, ones=1):
    out = []
    for bit in bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 6:
            out.append(0)
            ones = 0
    return out


def unstuff(bits, ones=1):
    # Drop stuffed zeros up to the first stuff violation; returns the bits and the violation's index
    out = []
    for position, bit in enumerate(bits):
        if ones == 6:
            if bit:
                return out, position
            ones = 0
            continue
        out.append(bit)
        ones = ones + 1 if bit else 0
    return out, None


def nrzi_encode(bits, previous=J):
    line = []
    for bit in bits:
        if bit == 0:
            previous ^= 1
        line.append(previous)
    return line


def nrzi_decode(line, previous=J):
    bits = []
    for level in line:
        bits.append(1 if level == previous else 0)
        previous = level
    return bits


def sync_bits(length=SYNC_LENGTH):
    return [0] * (length - 1) + [1]


def sync_end(bits):
    # Index after the first 1 that follows at least 11 zeros, or None
    zeros = 0
    for position, bit in enumerate(bits):
        if bit == 0:
            zeros += 1
            continue
        if zeros >= 11:
            return position + 1
        zeros = 0
    return None


def is_eop(bits):
    # The bits of the current byte at a stuff violation: a 0 and six 1s end the packet
    return list(bits) == EOP_BITS[:7]


def packet_bits(data, sync_length=SYNC_LENGTH, stuff_error_after=None, eop=True):
    # Decoded bits of a whole packet: SYNC, stuffed body and EOP.
    # stuff_error_after=N puts seven ones after N body bits instead of a stuffed zero.
    body = bytes_to_bits(data)
    if stuff_error_after is not None:
        body = body[:stuff_error_after] + [1] * 7 + body[stuff_error_after:]
        stuffed = []
        ones = 1
        for position, bit in enumerate(body):
            stuffed.append(bit)
            ones = ones + 1 if bit else 0
            inside_error = stuff_error_after <= position < stuff_error_after + 7
            if ones == 6 and not inside_error:
                stuffed.append(0)
                ones = 0
    else:
        stuffed = stuff(body)
    bits = sync_bits(sync_length) + stuffed
    if eop:
        bits += EOP_BITS
    return bits


def packet_line(data, **options):
    return nrzi_encode(packet_bits(data, **options))


def describe(data):
    if not data:
        return "empty"
    name = PID_NAME.get(data[0], "0x%02X" % data[0])
    return "%s(%d)" % (name, len(data))
