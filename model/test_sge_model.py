# =============================================================================
# test_sge_model.py
# Self-tests of the reference model
# =============================================================================

import random
import unittest

import sge_model as model


class CrcTest(unittest.TestCase):

    # Check values from the CRC32C (Castagnoli) definition and from the
    # iSCSI test patterns of RFC 3720, appendix B.4
    def test_check_value(self):
        self.assertEqual(model.crc32c(b"123456789"), 0xE3069283)

    def test_rfc3720_patterns(self):
        self.assertEqual(model.crc32c(bytes(32)), 0x8A9136AA)
        self.assertEqual(model.crc32c(bytes([0xFF] * 32)), 0x62A8AB43)
        self.assertEqual(model.crc32c(bytes(range(32))), 0x46DD794E)
        self.assertEqual(model.crc32c(bytes(range(31, -1, -1))), 0x113FDB5C)

    def test_empty(self):
        self.assertEqual(model.crc32c(b""), 0)

    def test_multiply_by_one(self):
        for value in (0, 1, 0x12345678, model.MASK32):
            self.assertEqual(model.gf2_multiply(value, model.X_POWER_ZERO), value)
            self.assertEqual(model.gf2_multiply(model.X_POWER_ZERO, value), value)

    def test_power_matches_zero_fold(self):
        generator = random.Random(7)
        for length in (0, 1, 2, 15, 16, 17, 100, 4096):
            residue = generator.getrandbits(32)
            self.assertEqual(model.gf2_multiply(residue, model.x_power_bytes(length)),
                             model.crc_update(residue, bytes(length)))

    def test_power_adds_exponents(self):
        for a, b in ((3, 5), (100, 1000), (65535, 1)):
            self.assertEqual(model.gf2_multiply(model.x_power_bytes(a), model.x_power_bytes(b)),
                             model.x_power_bytes(a + b))

    def test_combine_identity(self):
        generator = random.Random(11)
        for _ in range(50):
            whole = bytes(generator.getrandbits(8) for _ in range(generator.randint(0, 300)))
            cut = generator.randint(0, len(whole))
            residue = model.crc_update(model.MASK32, whole[:cut])
            folded = model.crc_update(0, whole[cut:])
            register = model.combine(residue, folded, len(whole) - cut)
            self.assertEqual(register ^ model.MASK32, model.crc32c(whole))


class JobTest(unittest.TestCase):

    def setUp(self):
        self.fragments = [model.Fragment(0x1007, 64), model.Fragment(0x2101, 100),
                          model.Fragment(0x301D, 68)]
        self.seed = 0x5A5A
        self.whole = model.stream_bytes(self.fragments, self.seed)

    def test_beats(self):
        beats = model.fragment_beats(self.fragments)
        self.assertEqual(len(beats), 3 + 4 + 4)
        self.assertEqual(beats[0], model.Beat(0x1007 // 32, 0, 25))
        self.assertEqual(beats[-1].stream_end, len(self.whole))
        for before, after in zip(beats, beats[1:]):
            self.assertEqual(before.stream_end, after.stream_start)

    def test_clean_job(self):
        outcome = model.run_segment(self.fragments, self.seed, set())
        self.assertEqual(outcome.status, model.STATUS_OK)
        self.assertEqual(outcome.crc, model.crc32c(self.whole))
        self.assertEqual(outcome.bytes, len(self.whole))

    def test_double_fault_and_resume(self):
        beats = model.fragment_beats(self.fragments)
        armed = {beats[4].address}
        first = model.run_segment(self.fragments, self.seed, armed)
        self.assertEqual(first.status, model.STATUS_FAULT)
        self.assertEqual(first.bytes, beats[4].stream_start)
        self.assertEqual(first.crc, model.crc32c(self.whole[:first.bytes]))

        rest = model.remaining_fragments(self.fragments, first.bytes)
        armed = {beats[-1].address}
        second = model.run_segment(rest, self.seed, armed, first.bytes, first.residue)
        self.assertEqual(second.status, model.STATUS_FAULT)
        self.assertEqual(second.bytes, beats[-1].stream_start)
        self.assertEqual(second.crc, model.crc32c(self.whole[:second.bytes]))

        rest = model.remaining_fragments(self.fragments, second.bytes)
        last = model.run_segment(rest, self.seed, set(), second.bytes, second.residue)
        self.assertEqual(last.status, model.STATUS_OK)
        self.assertEqual(last.crc, model.crc32c(self.whole))
        self.assertEqual(last.bytes, len(self.whole))

    def test_fault_on_first_beat(self):
        armed = {self.fragments[0].source // 32}
        outcome = model.run_segment(self.fragments, self.seed, armed)
        self.assertEqual((outcome.status, outcome.bytes, outcome.crc),
                         (model.STATUS_FAULT, 0, 0))
        self.assertEqual(outcome.residue, model.MASK32)

    def test_formats(self):
        word = model.pack_descriptor(0x123456789ABC, 65, 0x1111, 0x2222, 0x5A,
                                     first=True, last=True, fence=True)
        self.assertEqual(word & ((1 << 48) - 1), 0x123456789ABC)
        self.assertEqual((word >> 48) & 0xFFFF, 65)
        self.assertEqual((word >> 160) & 0xFF, 0x5A)
        self.assertEqual((word >> 168) & 0xF, 0b0111)
        self.assertEqual(model.pack_ring(2, 3, 1, 0xBEEF), 0x8C10BEEF)


if __name__ == "__main__":
    unittest.main()
