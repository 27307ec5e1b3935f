# ==============================================================================
# test_fic_model.py : unit tests of the reference model
# ==============================================================================

import random
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from fic_model import (
    COUNTER_MAX, FIELD_POLY, FILL_ALARM, MASK64, PROTOCOL_ALARM,
    FicModel, RingNode, bank_row, beats_to_chunks, branch_in_window, chunks_to_beats,
    decode_frame, encode_frame, fill_in_window, frame_fault, frames_to_stream,
    gf_mul, hash_horner, hash_power, key_powers, slot_place, tag_place,
)

ROOT  = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
KEY   = 0x0123456789ABCDEF
BASE  = 0x2A5A5A


def shift_add_mul(a, b):
    product = 0
    for bit in range(64):
        if b >> bit & 1:
            product ^= a
        a <<= 1
        if a >> 64:
            a ^= FIELD_POLY
    return product


def poly_mod(a, m):
    while a.bit_length() >= m.bit_length():
        a ^= m << (a.bit_length() - m.bit_length())
    return a


def poly_gcd(a, b):
    while b:
        a, b = b, poly_mod(a, b)
    return a


def run_script(name, *args):
    return subprocess.run([sys.executable, str(ROOT / "tests" / name), *args],
                          capture_output=True, text=True, timeout=60)


def booted(key=KEY, base=BASE):
    model = FicModel()
    model.finish_clear()
    model.apply_write(1, 0, key)
    model.apply_write(2, 0, base)
    model.apply_write(0, 0, 1)
    model.finish_expansion()
    return model


def loaded_line(model, rng, line_index, good=True):
    address = BASE << 12 | line_index
    chunks = [rng.getrandbits(64) for _ in range(8)]
    tag = hash_power(KEY, address, chunks) ^ (0 if good else 1 << rng.randrange(64))
    word, half = tag_place(address)
    model.tags[word] = model.tags[word] & ~(MASK64 << 64 * half) | tag << 64 * half
    return address, chunks


# ------------------------------------------------------------------------------
# Field
# ------------------------------------------------------------------------------

class FieldTest(unittest.TestCase):

    def test_reduction_of_top_bits(self):
        self.assertEqual(gf_mul(1 << 63, 2), 0x1B)
        self.assertEqual(gf_mul(1 << 63, 1 << 63), 0xC00000000000005A)

    def test_identity_and_zero(self):
        rng = random.Random(1)
        for _ in range(50):
            a = rng.getrandbits(64)
            self.assertEqual(gf_mul(a, 1), a)
            self.assertEqual(gf_mul(0, a), 0)

    def test_against_shift_and_add(self):
        rng = random.Random(2)
        for _ in range(300):
            a, b = rng.getrandbits(64), rng.getrandbits(64)
            self.assertEqual(gf_mul(a, b), shift_add_mul(a, b))

    def test_ring_laws(self):
        rng = random.Random(3)
        for _ in range(100):
            a, b, c = (rng.getrandbits(64) for _ in range(3))
            self.assertEqual(gf_mul(a, b), gf_mul(b, a))
            self.assertEqual(gf_mul(gf_mul(a, b), c), gf_mul(a, gf_mul(b, c)))
            self.assertEqual(gf_mul(a, b ^ c), gf_mul(a, b) ^ gf_mul(a, c))

    # Rabin test for degree 64: x^(2^64) = x mod p, and p shares no factor
    # with x^(2^32) - x.
    def test_polynomial_is_irreducible(self):
        power = 2
        for step in range(1, 65):
            power = gf_mul(power, power)
            if step == 32:
                self.assertEqual(poly_gcd(FIELD_POLY, power ^ 2), 1)
        self.assertEqual(power, 2)

    def test_product_file(self):
        count = 0
        for line in (CASES / "gf_mul_kat.txt").read_text().splitlines():
            if line.startswith("#"):
                continue
            a, b, product = (int(field, 16) for field in line.split())
            self.assertEqual(gf_mul(a, b), product)
            count += 1
        self.assertEqual(count, 64)


# ------------------------------------------------------------------------------
# Hash
# ------------------------------------------------------------------------------

class HashTest(unittest.TestCase):

    def test_power_and_horner_agree(self):
        rng = random.Random(4)
        for _ in range(200):
            key, address = rng.getrandbits(64), rng.getrandbits(34)
            chunks = [rng.getrandbits(64) for _ in range(8)]
            self.assertEqual(hash_power(key, address, chunks),
                             hash_horner(key, address, chunks))

    def test_key_powers(self):
        powers = key_powers(KEY)
        self.assertEqual(len(powers), 8)
        value = 1
        for power in powers:
            value = gf_mul(value, KEY)
            self.assertEqual(power, value)

    def test_key_one_is_plain_xor(self):
        chunks = list(range(1, 9))
        expected = 0x155
        for chunk in chunks:
            expected ^= chunk
        self.assertEqual(hash_power(1, 0x155, chunks), expected)

    def test_address_term_only(self):
        address = (1 << 34) - 1
        self.assertEqual(hash_power(KEY, address, [0] * 8),
                         gf_mul(address, key_powers(KEY)[7]))

    def test_line_width_checked(self):
        with self.assertRaises(ValueError):
            hash_power(KEY, 1 << 34, [0] * 8)
        with self.assertRaises(ValueError):
            hash_horner(KEY, 0, [0] * 7)

    def test_beat_order(self):
        chunks = [0x1111 * (k + 1) for k in range(8)]
        beats = chunks_to_beats(chunks)
        self.assertEqual(beats[1], chunks[3] << 64 | chunks[2])
        self.assertEqual(beats_to_chunks(beats), chunks)

    def test_hash_file(self):
        words = [int(line, 16) for line in (CASES / "hash_kat.hex").read_text().split()]
        self.assertEqual(len(words), 16 * 11)
        records = [words[k:k + 11] for k in range(0, len(words), 11)]
        for key, address, *chunks, tag in records:
            self.assertEqual(hash_power(key, address, chunks), tag)
            self.assertEqual(hash_horner(key, address, chunks), tag)
        keys = {record[0] for record in records}
        addresses = {record[1] for record in records}
        self.assertTrue({1, 1 << 63} <= keys)
        self.assertTrue({0, (1 << 34) - 1} <= addresses)
        self.assertTrue(any(record[2:10] == [MASK64] * 8 for record in records))


# ------------------------------------------------------------------------------
# Window and tables
# ------------------------------------------------------------------------------

class PlaceTest(unittest.TestCase):

    def test_fill_window_edges(self):
        self.assertTrue(fill_in_window(BASE << 12, BASE))
        self.assertTrue(fill_in_window(BASE << 12 | 0xFFF, BASE))
        self.assertFalse(fill_in_window((BASE << 12) - 1, BASE))
        self.assertFalse(fill_in_window((BASE + 1) << 12, BASE))
        self.assertFalse(fill_in_window((BASE ^ 1 << 21) << 12, BASE))

    def test_branch_window_edges(self):
        self.assertTrue(branch_in_window(BASE << 17, BASE))
        self.assertTrue(branch_in_window(BASE << 17 | 0x1FFFF, BASE))
        self.assertFalse(branch_in_window((BASE << 17) - 1, BASE))
        self.assertFalse(branch_in_window((BASE + 1) << 17, BASE))
        self.assertFalse(branch_in_window((BASE ^ 1 << 21) << 17, BASE))

    def test_tag_place(self):
        self.assertEqual(tag_place(BASE << 12 | 0xABC), (0x55E, 0))
        self.assertEqual(tag_place(BASE << 12 | 0xABD), (0x55E, 1))
        self.assertEqual(bank_row(0x55E), (5, 0x5E))

    def test_slot_place(self):
        word, bit = slot_place(BASE << 17 | 0x1ABCD)
        self.assertEqual((word, bit), (0x6AF, 0x0D))
        self.assertEqual(bank_row(word), (6, 0xAF))


# ------------------------------------------------------------------------------
# Verdicts and counters
# ------------------------------------------------------------------------------

class VerdictTest(unittest.TestCase):

    def setUp(self):
        self.model = booted()
        self.rng = random.Random(5)

    def test_tag_match_and_mismatch(self):
        good_address, good_chunks = loaded_line(self.model, self.rng, 0x101)
        bad_address, bad_chunks = loaded_line(self.model, self.rng, 0x100, good=False)
        self.model.accept_line(good_address, 1, good_chunks)
        self.model.accept_line(bad_address, 2, bad_chunks)
        self.assertEqual(self.model.present_fill_verdict(), (1, True))
        self.assertEqual(self.model.present_fill_verdict(), (2, False))
        self.assertEqual(self.model.counters, [1, 0, 0])

    def test_outside_window_passes(self):
        chunks = [self.rng.getrandbits(64) for _ in range(8)]
        self.model.accept_line((BASE + 1) << 12, 4, chunks)
        self.assertEqual(self.model.present_fill_verdict(), (4, True))
        self.assertEqual(self.model.counters, [0, 0, 0])

    def test_cleared_table_aborts(self):
        address, chunks = BASE << 12 | 7, [0] * 8
        self.model.accept_line(address, 0, [1] + chunks[1:])
        self.assertEqual(self.model.present_fill_verdict(), (0, False))

    # Lines A to D of ID 3: B and C start while A is in flight, D after A's
    # verdict but while B and C are still in flight.
    def test_repeated_id(self):
        lines = [loaded_line(self.model, self.rng, k) for k in range(4)]
        for address, chunks in lines[:3]:
            self.model.accept_line(address, 3, chunks)
        self.assertEqual(self.model.present_fill_verdict(), (3, True))
        address, chunks = lines[3]
        self.model.accept_line(address, 3, chunks)
        verdicts = [self.model.present_fill_verdict() for _ in range(3)]
        self.assertEqual(verdicts, [(3, False)] * 3)
        self.assertEqual(self.model.counters, [0, 0, 3])

    def test_id_in_flight_behind_others(self):
        lines = [loaded_line(self.model, self.rng, k) for k in range(3)]
        for (address, chunks), fill_id in zip(lines, [1, 2, 1]):
            self.model.accept_line(address, fill_id, chunks)
        verdicts = [self.model.present_fill_verdict() for _ in range(3)]
        self.assertEqual(verdicts, [(1, True), (2, True), (1, False)])

    def test_id_free_after_verdict(self):
        address, chunks = loaded_line(self.model, self.rng, 9)
        self.model.accept_line(address, 6, chunks)
        self.model.present_fill_verdict()
        self.model.accept_line(address, 6, chunks)
        self.assertEqual(self.model.present_fill_verdict(), (6, True))

    def test_duplicate_counts_protocol_only(self):
        first_address, first_chunks = loaded_line(self.model, self.rng, 20)
        bad_address, bad_chunks = loaded_line(self.model, self.rng, 21, good=False)
        self.model.accept_line(first_address, 5, first_chunks)
        self.model.accept_line(bad_address, 5, bad_chunks)
        self.model.accept_line((BASE + 3) << 12, 5, [0] * 8)
        verdicts = [self.model.present_fill_verdict() for _ in range(3)]
        self.assertEqual(verdicts, [(5, True), (5, False), (5, False)])
        self.assertEqual(self.model.counters, [0, 0, 2])

    def test_branch_bitmap(self):
        slot = 0x0ABCD
        word, bit = slot_place(slot)
        self.model.bitmap[word] = 1 << bit
        target = BASE << 17 | slot
        self.assertEqual(self.model.accept_branch(target, 9), (9, True))
        self.assertEqual(self.model.accept_branch(target ^ 1, 10), (10, False))
        self.assertEqual(self.model.accept_branch(target ^ 1 << 17, 11), (11, True))
        self.assertEqual(self.model.counters, [0, 1, 0])

    def test_counters_saturate(self):
        self.model.counters = [COUNTER_MAX - 1, COUNTER_MAX - 1, 0]
        for _ in range(3):
            self.model.accept_branch(BASE << 17, 0)
            self.model.count(FILL_ALARM)
        self.assertEqual(self.model.counters, [COUNTER_MAX, COUNTER_MAX, 0])

    def test_fill_not_active_refused(self):
        model = FicModel()
        with self.assertRaises(RuntimeError):
            model.accept_line(0, 0, [0] * 8)
        with self.assertRaises(RuntimeError):
            model.accept_branch(0, 0)
        with self.assertRaises(RuntimeError):
            model.present_fill_verdict()


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

class RegisterTest(unittest.TestCase):

    def test_boot_status(self):
        model = FicModel()
        self.assertEqual(model.status(), 0)
        model.finish_clear()
        model.apply_write(1, 0, KEY)
        model.apply_write(2, 0, 0xC00000 | BASE)
        self.assertEqual(model.base, BASE)
        self.assertEqual(model.read_word(2, 0), BASE)
        self.assertEqual(model.status(), 0b011100)
        model.apply_write(0, 0, 0xFF)
        self.assertEqual(model.status(), 0b011101)
        model.finish_expansion()
        self.assertEqual(model.status(), 0b011111)
        self.assertEqual(model.powers, key_powers(KEY))
        self.assertEqual(model.counters, [0, 0, 0])

    def test_refused_enables(self):
        model = FicModel()
        model.apply_write(1, 0, KEY)
        model.apply_write(2, 0, BASE)
        model.apply_write(0, 0, 1)
        model.finish_clear()
        model.apply_write(1, 0, 0)
        model.apply_write(0, 0, 1)
        model.apply_write(1, 0, KEY)
        model.apply_write(0, 0, 0)
        self.assertEqual(model.counters[PROTOCOL_ALARM], 2)
        self.assertFalse(model.enable_request)
        model.apply_write(0, 0, 1)
        self.assertTrue(model.enable_request)

    def test_enable_needs_base_after_reset(self):
        model = booted()
        model.main_reset()
        model.finish_clear()
        model.apply_write(1, 0, KEY)
        model.apply_write(0, 0, 1)
        self.assertFalse(model.enable_request)
        self.assertEqual(model.counters[PROTOCOL_ALARM], 1)

    def test_main_reset_clears_key(self):
        model = booted()
        model.main_reset()
        model.finish_clear()
        model.apply_write(2, 0, BASE)
        model.apply_write(0, 0, 1)
        self.assertFalse(model.enable_request)
        self.assertEqual(model.key, 0)

    def test_writes_after_enable_dropped(self):
        model = FicModel()
        model.finish_clear()
        model.apply_write(1, 0, KEY)
        model.apply_write(2, 0, BASE)
        model.apply_write(0, 0, 1)
        for group, data in [(1, 5), (2, 5), (3, 5), (4, 5), (0, 1), (0, 0)]:
            model.apply_write(group, 0, data)
        self.assertEqual((model.key, model.base), (KEY, BASE))
        self.assertEqual((model.tags[0], model.bitmap[0]), (0, 0))
        self.assertEqual(model.counters[PROTOCOL_ALARM], 6)

    def test_table_write_held_during_clear(self):
        model = FicModel()
        model.tags[3] = 0x77
        model.apply_write(3, 0xF803, 1 << 127 | 1)
        self.assertEqual(model.status() >> 5 & 1, 1)
        model.apply_write(4, 1, 1)
        model.apply_write(1, 0, KEY)
        self.assertEqual(model.counters[PROTOCOL_ALARM], 2)
        self.assertEqual(model.key, 0)
        model.finish_clear()
        self.assertEqual(model.tags[3], 1 << 127 | 1)
        self.assertEqual(model.bitmap[1], 0)
        self.assertEqual(model.status() >> 5 & 1, 0)

    def test_reload_after_main_reset(self):
        model = booted()
        rng = random.Random(6)
        address, chunks = loaded_line(model, rng, 0x3FF)
        model.bitmap[7] = MASK64
        model.main_reset()
        model.finish_clear()
        self.assertEqual(model.tags, [0] * 2048)
        self.assertEqual(model.bitmap, [0] * 2048)
        model.apply_write(1, 0, KEY)
        model.apply_write(2, 0, BASE)
        model.apply_write(0, 0, 1)
        model.finish_expansion()
        model.accept_line(address, 0, chunks)
        self.assertEqual(model.present_fill_verdict(), (0, False))

    def test_ring_reset_loses_held_write(self):
        model = FicModel()
        model.apply_write(4, 2, 0xF0)
        model.ring_reset()
        model.finish_clear()
        self.assertEqual(model.bitmap[2], 0)

    def test_counter_reads(self):
        model = booted()
        model.counters = [1, 2, 3]
        self.assertEqual([model.read_word(5, k) for k in range(4)], [1, 2, 3, 0])
        self.assertEqual(model.read_word(1, 0), 0)
        self.assertEqual(model.read_word(3, 0), 0)
        self.assertEqual(model.read_word(2, 9), BASE)
        model.main_reset()
        self.assertEqual(model.counters, [0, 0, 0])


# ------------------------------------------------------------------------------
# Ring frames and node
# ------------------------------------------------------------------------------

class RingTest(unittest.TestCase):

    def setUp(self):
        self.model = FicModel()
        self.model.finish_clear()
        self.node = RingNode(2, self.model)

    def test_frame_round_trip(self):
        frame = encode_frame(True, 3, 2, 0x0123, 0x00112233445566778899AABBCCDDEEFF)
        self.assertEqual(len(frame), 19)
        self.assertEqual(frame[:4], [0xB2, 0x23, 0x01, 0xFF])
        decoded = decode_frame(frame)
        self.assertEqual((decoded.write, decoded.group, decoded.node, decoded.index),
                         (True, 3, 2, 0x0123))
        self.assertEqual(decoded.data, 0x00112233445566778899AABBCCDDEEFF)
        self.assertIsNone(frame_fault(decoded))

    def test_group_lengths(self):
        lengths = {group: len(encode_frame(True, group, 0)) for group in range(6)}
        self.assertEqual(lengths, {0: 4, 1: 11, 2: 6, 3: 19, 4: 11, 5: 5})

    def test_forwarding_is_one_cycle_late(self):
        frame = encode_frame(True, 1, 1, 0, KEY)
        stream = frames_to_stream([frame])
        out = self.node.run(stream)
        self.assertEqual(out[1:1 + len(frame)], [(1, byte) for byte in frame])
        self.assertEqual(self.node.events, [])

    def test_other_node_unchecked(self):
        bad = encode_frame(True, 7, 3, 0, 0, length=5, reserved=3)
        out = self.node.run(frames_to_stream([bad]))
        self.assertEqual([byte for valid, byte in out if valid], bad)
        self.assertEqual(self.model.counters, [0, 0, 0])

    def test_write_applied_at_frame_end(self):
        frame = encode_frame(True, 1, 2, 0, KEY)
        self.node.run(frames_to_stream([frame], gap=0))
        self.assertEqual(self.model.key, 0)
        self.node.clock(0, 0)
        self.assertEqual(self.model.key, KEY)

    # Interface section 8.2: the node runs through a main reset, so a key
    # frame started in the reset and ended after it is applied at once in
    # the table clear, and the base that follows it too
    def test_frame_started_in_main_reset(self):
        key_frame = encode_frame(True, 1, 2, 0, KEY)
        stream = frames_to_stream([key_frame, encode_frame(True, 2, 2, 0, BASE)], gap=2)
        self.node.run(stream[:5])
        self.model.main_reset()
        self.node.run(stream[5:])
        self.assertEqual(self.node.events, [("write", 1, 0, KEY), ("write", 2, 0, BASE)])
        self.assertEqual((self.model.key, self.model.base), (KEY, BASE))
        self.assertEqual(self.model.status(), 0b011000)
        self.model.finish_clear()
        self.assertEqual(self.model.status(), 0b011100)
        self.assertEqual(self.model.counters, [0, 0, 0])

    def test_read_substitution(self):
        self.model.apply_write(2, 0, BASE)
        self.model.counters = [0, 0, 0x1234]
        frames = [encode_frame(False, 2, 2, 0, 0xA5A5A5),
                  encode_frame(False, 5, 2, 2, 0xA5A5),
                  encode_frame(False, 5, 2, 3, 0xA5A5),
                  encode_frame(False, 5, 2, 0x0102, 0xA5A5),
                  encode_frame(False, 1, 2, 0, 0xA5A5A5A5A5A5A5A5),
                  encode_frame(False, 0, 2, 0, 0xA5),
                  encode_frame(False, 5, 1, 2, 0xA5A5)]
        out = self.node.run(frames_to_stream(frames))
        payloads = [decode_frame(frame).payload for frame in self.split(out)]
        self.assertEqual(payloads[0], [0x5A, 0x5A, 0x2A])
        self.assertEqual(payloads[1], [0x34, 0x12])
        self.assertEqual(payloads[2], [0, 0])
        self.assertEqual(payloads[3], [0, 0])
        self.assertEqual(payloads[4], [0] * 8)
        self.assertEqual(payloads[5], [0b01100])
        self.assertEqual(payloads[6], [0xA5, 0xA5])

    def test_read_is_not_torn(self):
        self.model.counters = [0, 0, 0x00FF]
        frame = encode_frame(False, 5, 2, 2)
        stream = frames_to_stream([frame])
        out = []
        for cycle, (valid, byte) in enumerate(stream):
            if cycle == 5:
                self.model.count(PROTOCOL_ALARM)
            out.append(self.node.clock(valid, byte))
        self.assertEqual(decode_frame(self.split(out)[0]).payload, [0xFF, 0x00])
        self.assertEqual(self.model.counters[PROTOCOL_ALARM], 0x0100)

    def test_dropped_frames(self):
        frames = [encode_frame(True, 1, 2, 0, KEY, length=7),
                  encode_frame(True, 1, 2, 0, KEY, length=9),
                  encode_frame(True, 2, 2, 0, BASE, reserved=1),
                  encode_frame(True, 5, 2, 0, 0),
                  encode_frame(True, 6, 2, 0, 0),
                  encode_frame(False, 7, 2, 0, 0, length=2),
                  encode_frame(False, 0, 2, 0, 0, length=2),
                  [0x92, 0x00]]
        out = self.node.run(frames_to_stream(frames))
        self.assertEqual(self.model.counters[PROTOCOL_ALARM], len(frames))
        self.assertEqual([event[1] for event in self.node.events],
                         ["length", "length", "reserved", "group", "group",
                          "group", "length", "length"])
        self.assertEqual((self.model.key, self.model.base_written), (0, False))
        self.assertEqual(sum(valid for valid, _ in out), sum(map(len, frames)))

    def test_long_read_substitutes_only_group_length(self):
        self.model.apply_write(2, 0, BASE)
        frame = encode_frame(False, 2, 2, 0, 0xEEDDCCBBAA, length=5)
        out = self.node.run(frames_to_stream([frame]))
        self.assertEqual(decode_frame(self.split(out)[0]).payload,
                         [0x5A, 0x5A, 0x2A, 0xDD, 0xEE])
        self.assertEqual(self.model.counters[PROTOCOL_ALARM], 1)

    # A ring reset at every byte of a tag write: the tail must be neither
    # forwarded nor decoded, and the next frame must work.
    def test_ring_reset_cuts_frame(self):
        frame = encode_frame(True, 3, 2, 5, (1 << 128) - 1)
        key_frame = encode_frame(True, 1, 2, 0, KEY)
        for cut in range(1, len(frame)):
            model = FicModel()
            model.finish_clear()
            node = RingNode(2, model)
            node.run(frames_to_stream([frame[:cut]], gap=0))
            node.reset()
            tail = [(1, byte) for byte in frame[cut:]]
            out = node.run(tail + frames_to_stream([key_frame]))
            self.assertEqual(out[:len(tail) + 1], [(0, None)] * (len(tail) + 1))
            self.assertEqual(model.tags[5], 0)
            self.assertEqual(model.counters, [0, 0, 0])
            self.assertEqual(model.key, KEY)
            self.assertEqual(node.events, [("write", 1, 0, KEY)])

    def test_node_waits_for_idle_after_reset(self):
        frame = encode_frame(True, 1, 2, 0, KEY)
        out = self.node.run([(1, byte) for byte in frame] + [(0, 0)])
        self.assertFalse(any(valid for valid, _ in out))
        self.assertEqual(self.model.key, 0)

    @staticmethod
    def split(out):
        frames, current = [], []
        for valid, byte in out:
            if valid:
                current.append(byte)
            elif current:
                frames.append(current)
                current = []
        return frames + ([current] if current else [])


# ------------------------------------------------------------------------------
# Scripts and vector files
# ------------------------------------------------------------------------------

class ScriptTest(unittest.TestCase):

    def test_product_check_passes(self):
        result = run_script("check_gf_kat.py")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("PASS: 64 products", result.stdout)

    def test_product_check_fails_on_wrong_polynomial(self):
        result = run_script("check_gf_kat.py", "--poly", "1d")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL:", result.stderr)
        self.assertIn("products differ with x^64 + x^4 + x^3 + x^2 + 1", result.stderr)

    def test_product_check_fails_on_bad_files(self):
        with tempfile.TemporaryDirectory() as folder:
            text = (CASES / "gf_mul_kat.txt").read_text().splitlines()
            wrong = text[:-1] + [text[-1][:-1] + ("0" if text[-1][-1] != "0" else "1")]
            cases = {"wrong.txt": "\n".join(wrong) + "\n",
                     "garbled.txt": "\n".join(text + ["12 34"]) + "\n",
                     "empty.txt": "# nothing\n"}
            for name, content in cases.items():
                path = Path(folder) / name
                path.write_text(content)
                result = run_script("check_gf_kat.py", "--kat", str(path))
                self.assertNotEqual(result.returncode, 0, name)
                self.assertIn("FAIL:", result.stderr, name)
            result = run_script("check_gf_kat.py", "--kat", str(Path(folder) / "missing.txt"))
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("FAIL: cannot read", result.stderr)

    def test_vectors_are_reproduced(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_script("gen_vectors.py", "--out", folder)
            self.assertEqual(result.returncode, 0, result.stderr)
            for name in ("hash_kat.hex", "gf_mul_kat.txt"):
                self.assertEqual((Path(folder) / name).read_text(),
                                 (CASES / name).read_text(), name)


if __name__ == "__main__":
    unittest.main()
