# ==============================================================================
# fic_model.py : reference model of Cunene-FIC
# ==============================================================================

from collections import deque
from dataclasses import dataclass

MASK64  = (1 << 64) - 1
MASK128 = (1 << 128) - 1

# ------------------------------------------------------------------------------
# Field GF(2^64)
# ------------------------------------------------------------------------------

FIELD_POLY = (1 << 64) | 0x1B


def clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def gf_mul(a, b, poly=FIELD_POLY):
    if poly >> 64 != 1:
        raise ValueError(f"field polynomial {poly:#x} is not of degree 64")
    product = clmul(a, b)
    for bit in range(product.bit_length() - 1, 63, -1):
        if product >> bit & 1:
            product ^= poly << (bit - 64)
    return product


# ------------------------------------------------------------------------------
# Line hash
# ------------------------------------------------------------------------------

ADDRESS_BITS = 34


def key_powers(key, poly=FIELD_POLY):
    powers = [key]
    while len(powers) < 8:
        powers.append(gf_mul(powers[-1], key, poly))
    return powers


def check_line(address, chunks):
    if not 0 <= address < 1 << ADDRESS_BITS:
        raise ValueError(f"line address {address:#x} is wider than 34 bits")
    if len(chunks) != 8 or any(not 0 <= chunk <= MASK64 for chunk in chunks):
        raise ValueError("a line is exactly eight 64-bit chunks")


def hash_with_powers(powers, address, chunks, poly=FIELD_POLY):
    check_line(address, chunks)
    value = chunks[7]
    terms = [address] + list(chunks[:7])
    for term, power in zip(terms, reversed(powers)):
        value ^= gf_mul(term, power, poly)
    return value


def hash_power(key, address, chunks, poly=FIELD_POLY):
    return hash_with_powers(key_powers(key, poly), address, chunks, poly)


def hash_horner(key, address, chunks, poly=FIELD_POLY):
    check_line(address, chunks)
    value = address
    for chunk in chunks:
        value = gf_mul(value, key, poly) ^ chunk
    return value


def beats_to_chunks(beats):
    chunks = []
    for beat in beats:
        chunks += [beat & MASK64, beat >> 64 & MASK64]
    return chunks


def chunks_to_beats(chunks):
    return [chunks[2 * b] | chunks[2 * b + 1] << 64 for b in range(4)]


# ------------------------------------------------------------------------------
# Window and table places
# ------------------------------------------------------------------------------

BASE_MASK   = (1 << 22) - 1
TABLE_WORDS = 2048


def fill_in_window(address, base):
    return address >> 12 == base


def branch_in_window(target, base):
    return target >> 17 == base


def tag_place(address):
    index = address & 0xFFF
    return index >> 1, index & 1


def slot_place(target):
    slot = target & 0x1FFFF
    return slot >> 6, slot & 0x3F


def bank_row(word):
    return word >> 8, word & 0xFF


# ------------------------------------------------------------------------------
# Main domain
# ------------------------------------------------------------------------------

FILL_ALARM     = 0
BRANCH_ALARM   = 1
PROTOCOL_ALARM = 2
COUNTER_MAX    = 0xFFFF


@dataclass
class Line:
    fill_id: int
    passed:  bool
    alarm:   int | None


class FicModel:

    def __init__(self):
        self.tags   = [0] * TABLE_WORDS
        self.bitmap = [0] * TABLE_WORDS
        self.main_reset()

    # resets and timed steps

    def main_reset(self):
        self.key            = 0
        self.base           = 0
        self.base_written   = False
        self.enable_request = False
        self.active         = False
        self.clear_done     = False
        self.powers         = None
        self.held_write     = None
        self.counters       = [0, 0, 0]
        self.lines          = deque()

    def ring_reset(self):
        self.held_write = None

    def finish_clear(self):
        self.tags       = [0] * TABLE_WORDS
        self.bitmap     = [0] * TABLE_WORDS
        self.clear_done = True
        if self.held_write is not None:
            group, index, data = self.held_write
            self.held_write = None
            self.write_table(group, index, data)

    def finish_expansion(self):
        if self.enable_request:
            self.active = True

    def count(self, counter):
        self.counters[counter] = min(self.counters[counter] + 1, COUNTER_MAX)

    # ring writes

    def apply_write(self, group, index, data):
        if self.held_write is not None or self.enable_request:
            self.count(PROTOCOL_ALARM)
        elif group == 0:
            self.control(data & 1)
        elif group == 1:
            self.key = data & MASK64
        elif group == 2:
            self.base         = data & BASE_MASK
            self.base_written = True
        elif group in (3, 4) and not self.clear_done:
            self.held_write = (group, index, data)
        elif group in (3, 4):
            self.write_table(group, index, data)
        else:
            raise ValueError(f"group {group} has no write")

    def control(self, enable):
        if not enable:
            return
        if self.key and self.base_written and self.clear_done:
            self.enable_request = True
            self.powers         = key_powers(self.key)
        else:
            self.count(PROTOCOL_ALARM)

    def write_table(self, group, index, data):
        word = index & 0x7FF
        if group == 3:
            self.tags[word] = data & MASK128
        else:
            self.bitmap[word] = data & MASK64

    # ring reads

    def status(self):
        flags = [self.enable_request, self.active, self.clear_done,
                 self.base_written, self.key != 0, self.held_write is not None]
        return sum(int(flag) << bit for bit, flag in enumerate(flags))

    def read_word(self, group, index):
        if group == 0:
            return self.status()
        if group == 2:
            return self.base
        if group == 5:
            return self.counters[index] if index <= 2 else 0
        return 0

    # fills

    def accept_line(self, address, fill_id, chunks):
        if not self.active:
            raise RuntimeError("fill line taken while the block is not active")
        if any(line.fill_id == fill_id for line in self.lines):
            line = Line(fill_id, False, PROTOCOL_ALARM)
        elif not fill_in_window(address, self.base):
            line = Line(fill_id, True, None)
        else:
            word, half = tag_place(address)
            tag = self.tags[word] >> 64 * half & MASK64
            passed = hash_with_powers(self.powers, address, chunks) == tag
            line = Line(fill_id, passed, None if passed else FILL_ALARM)
        self.lines.append(line)

    # A line stays in flight through the edge before the one at which its
    # verdict is sampled. At one sampled edge, retire the verdict first and
    # then take the first beat, so the freed ID is not seen as a duplicate.
    def present_fill_verdict(self):
        if not self.lines:
            raise RuntimeError("fill verdict with no line in flight")
        line = self.lines.popleft()
        if line.alarm is not None:
            self.count(line.alarm)
        return line.fill_id, line.passed

    # branches

    def accept_branch(self, target, tag):
        if not self.active:
            raise RuntimeError("branch check taken while the block is not active")
        passed = True
        if branch_in_window(target, self.base):
            word, bit = slot_place(target)
            passed = bool(self.bitmap[word] >> bit & 1)
            if not passed:
                self.count(BRANCH_ALARM)
        return tag, passed


# ------------------------------------------------------------------------------
# Ring frames
# ------------------------------------------------------------------------------

GROUP_PAYLOAD = {0: 1, 1: 8, 2: 3, 3: 16, 4: 8, 5: 2}


@dataclass
class Frame:
    write:    bool
    group:    int
    reserved: int
    node:     int
    index:    int | None
    payload:  list

    @property
    def data(self):
        return sum(byte << 8 * k for k, byte in enumerate(self.payload))


def encode_frame(write, group, node, index=0, data=0, length=None, reserved=0):
    if length is None:
        length = GROUP_PAYLOAD.get(group, 0)
    header = int(write) << 7 | group << 4 | reserved << 2 | node
    payload = [data >> 8 * k & 0xFF for k in range(length)]
    return [header, index & 0xFF, index >> 8 & 0xFF] + payload


def decode_frame(frame):
    header = frame[0]
    index = frame[1] | frame[2] << 8 if len(frame) >= 3 else None
    return Frame(bool(header >> 7), header >> 4 & 7, header >> 2 & 3,
                 header & 3, index, list(frame[3:]))


def frame_fault(frame):
    if frame.reserved:
        return "reserved"
    if frame.group not in GROUP_PAYLOAD or frame.write and frame.group == 5:
        return "group"
    if frame.index is None or len(frame.payload) != GROUP_PAYLOAD[frame.group]:
        return "length"
    return None


# ------------------------------------------------------------------------------
# Ring node
# ------------------------------------------------------------------------------

class RingNode:

    def __init__(self, node_id, model):
        self.node_id = node_id
        self.model   = model
        self.events  = []
        self.reset()

    def reset(self):
        self.armed  = False
        self.frame  = []
        self.buffer = []
        self.model.ring_reset()

    def reads_here(self, header):
        frame = decode_frame([header])
        return (frame.node == self.node_id and not frame.write
                and not frame.reserved and frame.group in GROUP_PAYLOAD)

    # One ring_clk edge. Returns ring_out_valid and ring_out after the edge,
    # with None for a byte that is not valid.
    def clock(self, valid, byte):
        if not self.armed:
            self.armed = not valid
            return 0, None
        if not valid:
            if self.frame:
                self.end_frame()
            self.frame  = []
            self.buffer = []
            return 0, None

        position = len(self.frame)
        self.frame.append(byte)
        if position == 2 and self.reads_here(self.frame[0]):
            group = self.frame[0] >> 4 & 7
            word = self.model.read_word(group, self.frame[1] | byte << 8)
            self.buffer = [word >> 8 * k & 0xFF for k in range(GROUP_PAYLOAD[group])]
        if 3 <= position < 3 + len(self.buffer):
            return 1, self.buffer[position - 3]
        return 1, byte

    def end_frame(self):
        frame = decode_frame(self.frame)
        if frame.node != self.node_id:
            return
        fault = frame_fault(frame)
        if fault:
            self.events.append(("drop", fault))
            self.model.count(PROTOCOL_ALARM)
        elif frame.write:
            self.events.append(("write", frame.group, frame.index, frame.data))
            self.model.apply_write(frame.group, frame.index, frame.data)
        else:
            self.events.append(("read", frame.group, frame.index))

    def run(self, stream):
        return [self.clock(valid, byte) for valid, byte in stream]


def frames_to_stream(frames, gap=1):
    stream = [(0, 0)]
    for frame in frames:
        stream += [(1, byte) for byte in frame] + [(0, 0)] * gap
    return stream
