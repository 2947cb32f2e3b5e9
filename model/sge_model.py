# =============================================================================
# sge_model.py
# Alee-SGE reference model
# =============================================================================

from collections import namedtuple

POLY = 0x82F63B78
MASK32 = 0xFFFFFFFF
BEAT_BYTES = 32

STATUS_OK = 0
STATUS_FAULT = 1
STATUS_ABORT = 2

RING_READ = 0
RING_WRITE = 1
RING_READ_RESPONSE = 2
RING_WRITE_ACK = 3


# -----------------------------------------------------------------------------
# CRC32C
# -----------------------------------------------------------------------------

def _make_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ POLY if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _make_table()


def crc_update(register, data):
    for byte in data:
        register = (register >> 8) ^ CRC_TABLE[(register ^ byte) & 0xFF]
    return register


def crc32c(data):
    return crc_update(MASK32, data) ^ MASK32


def gf2_multiply(a, b):
    # Bit 31 holds x^0 in the reflected form, so walk a from its top bit
    # while b is multiplied by x at each step.
    product = 0
    mask = 1 << 31
    while mask:
        if a & mask:
            product ^= b
        mask >>= 1
        b = (b >> 1) ^ POLY if b & 1 else b >> 1
    return product


X_POWER_ZERO = 1 << 31


def x_power_bytes(count):
    result = X_POWER_ZERO
    square = 1 << 23          # x^8
    while count:
        if count & 1:
            result = gf2_multiply(result, square)
        square = gf2_multiply(square, square)
        count >>= 1
    return result


def combine(residue, folded, length):
    return gf2_multiply(residue, x_power_bytes(length)) ^ folded


# -----------------------------------------------------------------------------
# Source memory
# -----------------------------------------------------------------------------

def source_byte(address, seed):
    value = (address ^ (address >> 32) ^ seed) & MASK32
    value = (value * 0x9E3779B1) & MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    return value & 0xFF


def source_bytes(address, length, seed):
    return bytes(source_byte(address + index, seed) for index in range(length))


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

Fragment = namedtuple("Fragment", "source length")
Beat = namedtuple("Beat", "address stream_start stream_end")
Outcome = namedtuple("Outcome", "status crc bytes residue consumed fault_address")


def fragment_beats(fragments):
    beats = []
    position = 0
    for fragment in fragments:
        offset = fragment.source % BEAT_BYTES
        count = (offset + fragment.length + BEAT_BYTES - 1) // BEAT_BYTES
        first_address = fragment.source // BEAT_BYTES
        for index in range(count):
            low = max(0, index * BEAT_BYTES - offset)
            high = min(fragment.length, (index + 1) * BEAT_BYTES - offset)
            beats.append(Beat(first_address + index, position + low, position + high))
        position += fragment.length
    return beats


def stream_bytes(fragments, seed):
    return b"".join(source_bytes(f.source, f.length, seed) for f in fragments)


def remaining_fragments(fragments, consumed):
    rest = []
    for fragment in fragments:
        if consumed >= fragment.length:
            consumed -= fragment.length
            continue
        rest.append(Fragment(fragment.source + consumed, fragment.length - consumed))
        consumed = 0
    return rest


def run_segment(fragments, seed, faulting, start=0, residue=None):
    """Run one job or resume while the beats in faulting fault on every read."""
    fault_address = None
    consumed = sum(f.length for f in fragments)
    for beat in fragment_beats(fragments):
        if beat.address in faulting:
            fault_address = beat.address
            consumed = beat.stream_start
            break

    data = stream_bytes(fragments, seed)[:consumed]
    if residue is None:
        register = crc_update(MASK32, data)
    else:
        register = combine(residue, crc_update(0, data), len(data))
        assert register == crc_update(residue, data)

    status = STATUS_OK if fault_address is None else STATUS_FAULT
    return Outcome(status, register ^ MASK32, start + consumed, register, consumed,
                   fault_address)


def destination_image(base, start, data):
    return {base + start + index: value for index, value in enumerate(data)}


# -----------------------------------------------------------------------------
# Port formats
# -----------------------------------------------------------------------------

def pack_descriptor(source, length, dst_a=0, dst_b=0, tag=0, first=False, last=False,
                    fence=False, resume=False):
    assert 1 <= length <= 0xFFFF
    word = source & ((1 << 48) - 1)
    word |= length << 48
    word |= (dst_a & ((1 << 48) - 1)) << 64
    word |= (dst_b & ((1 << 48) - 1)) << 112
    word |= (tag & 0xFF) << 160
    word |= int(first) << 168
    word |= int(last) << 169
    word |= int(fence) << 170
    word |= int(resume) << 171
    return word


def pack_completion(tag, status, crc, byte_count):
    return (tag & 0xFF) | (status << 8) | ((crc & MASK32) << 16) | ((byte_count & MASK32) << 48)


def pack_ring(op, node, register, data):
    return (op << 30) | ((node & 0xF) << 26) | ((register & 0x3F) << 20) | (data & 0xFFFF)
