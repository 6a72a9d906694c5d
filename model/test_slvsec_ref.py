# ----------------------------------------------------------------------------
# test_slvsec_ref.py    Checks of the reference model
# ----------------------------------------------------------------------------

import random
import unittest

import slvsec_ref as ref


def symbol_bits(value):
    return [(value >> i) & 1 for i in range(10)]


def decode_table():
    table = {}
    for rd in (-1, 1):
        for byte in range(256):
            for k in (False, True):
                if k and byte not in ref._VALID_K:
                    continue
                symbol, _ = ref.encode_symbol(byte, k, rd)
                table.setdefault(symbol, set()).add((byte, k))
    return table


def random_line(seed, number=0, frame_start=False, frame_end=False):
    rng = random.Random(seed)
    pixels = [rng.getrandbits(12) for _ in range(ref.LINE_PIXELS)]
    return ref.Line(pixels, number, frame_start, frame_end)


# ============================================================================
# CRC
# ============================================================================

class CrcTest(unittest.TestCase):

    def test_check_values(self):
        self.assertEqual(ref.crc16_ccitt_false(b"123456789"), 0x29B1)
        self.assertEqual(ref.crc32_iso_hdlc(b"123456789"), 0xCBF43926)

    def test_header_crc_covers_six_bytes(self):
        line = ref.Line([0] * ref.LINE_PIXELS, 0x1234, True, False)
        header = ref.header_bytes(line, ref.Config())
        self.assertEqual(header[:6], bytes((0x12, 0x34, 0x80, 0x2C, 8, 0)))
        crc = ref.crc16_ccitt_false(header[:6])
        self.assertEqual(header[6:], bytes((crc >> 8, crc & 0xFF)))

    def test_footer_byte_order(self):
        footer = ref.footer_bytes(b"123456789")
        self.assertEqual(footer, bytes((0x26, 0x39, 0xF4, 0xCB)))


# ============================================================================
# Reed-Solomon
# ============================================================================

class ReedSolomonTest(unittest.TestCase):

    def test_generator_roots(self):
        for i in range(ref.RS_PARITY):
            root = ref.GF_EXP[i]
            acc = 0
            for c in ref.RS_GENERATOR:
                acc = ref.gf_mul(acc, root) ^ c
            self.assertEqual(acc, 0, "alpha^%d is not a root" % i)
        self.assertNotEqual(ref.rs_syndromes([1] + [0] * 6), [0] * 6)

    def test_field(self):
        self.assertEqual(ref.gf_mul(0x80, 0x02), 0x1D)
        self.assertEqual(len(set(ref.GF_EXP[:255])), 255)

    def test_syndromes_of_codewords(self):
        rng = random.Random(1)
        for length in (32, 31, 23, 13, 1):
            data = [rng.getrandbits(8) for _ in range(length)]
            codeword = data + ref.rs_parity(data)
            self.assertEqual(ref.rs_syndromes(codeword), [0] * 6)

            damaged = list(codeword)
            damaged[rng.randrange(len(damaged))] ^= 1 << rng.randrange(8)
            self.assertNotEqual(ref.rs_syndromes(damaged), [0] * 6)

    def test_parity_of_zero_data(self):
        self.assertEqual(ref.rs_parity([0] * 32), [0] * 6)


# ============================================================================
# 8b/10b
# ============================================================================

class EightBTenBTest(unittest.TestCase):

    def test_known_symbols(self):
        cases = [
            (0xBC, True, -1, "0011111010"), (0xBC, True, 1, "1100000101"),
            (0x5C, True, -1, "0011110101"), (0xFB, True, -1, "1101101000"),
            (0xFD, True, -1, "1011101000"), (0xFE, True, -1, "0111101000"),
            (0x00, False, -1, "1001110100"), (0x00, False, 1, "0110001011"),
            (0xF1, False, -1, "1000110111"), (0xEB, False, 1, "1101001000"),
        ]
        for byte, k, rd, bits in cases:
            symbol, _ = ref.encode_symbol(byte, k, rd)
            self.assertEqual("".join(map(str, symbol_bits(symbol))), bits, hex(byte))

    def test_disparity_of_every_symbol(self):
        for rd in (-1, 1):
            for byte in range(256):
                for k in (False, True):
                    if k and byte not in ref._VALID_K:
                        continue
                    symbol, rd_after = ref.encode_symbol(byte, k, rd)
                    ones = sum(symbol_bits(symbol))
                    self.assertIn(ones, (4, 5, 6))
                    if ones == 5:
                        self.assertEqual(rd_after, rd)
                    else:
                        # an unbalanced symbol always moves toward the other side
                        self.assertEqual(2 * ones - 10, 2 * rd_after)

    def test_symbols_decode_uniquely(self):
        for symbol, sources in decode_table().items():
            self.assertEqual(len(sources), 1, bin(symbol))

    def test_stream_balance_and_run_length(self):
        rng = random.Random(2)
        encoder = ref.LaneEncoder()
        bits = []
        for _ in range(20000):
            k = rng.random() < 0.05
            if k:
                byte = rng.choice(sorted(ref._VALID_K))
            else:
                byte = rng.getrandbits(8)
            word = encoder.word(byte, rng.getrandbits(8), k, False)
            bits += symbol_bits(word & 0x3FF) + symbol_bits(word >> 10)
        # digital sum of the bits, starting from the negative reset disparity
        total = -1
        run = 0
        previous = None
        for b in bits:
            total += 1 if b else -1
            self.assertLessEqual(abs(total), 3)
            run = run + 1 if b == previous else 1
            previous = b
            self.assertLessEqual(run, 5)

    def test_idle_pair_is_neutral(self):
        for rd in (-1, 1):
            encoder = ref.LaneEncoder()
            encoder.rd = rd
            encoder.word(ref.K28_5, ref.K28_5, True, True)
            self.assertEqual(encoder.rd, rd)
        self.assertEqual(len(ref.idle_words()), 2)

    def test_reset_idle_word(self):
        encoder = ref.LaneEncoder()
        word = encoder.word(ref.K28_5, ref.K28_5, True, True)
        self.assertEqual(word & 0x3FF, ref.encode_symbol(0xBC, True, -1)[0])
        self.assertEqual(word >> 10, ref.encode_symbol(0xBC, True, 1)[0])


# ============================================================================
# Pixel order and payload
# ============================================================================

class PixelTest(unittest.TestCase):

    def test_beats_round_trip(self):
        line = random_line(3)
        beats = ref.line_to_beats(line.pixels)
        self.assertEqual(len(beats), 512)
        self.assertEqual(ref.beats_to_line(beats), line.pixels)

    def test_beat_layout(self):
        pixels = list(range(ref.LINE_PIXELS))
        beats = ref.line_to_beats(pixels)
        # beat 1 holds group 256, slot 1 holds column 8g + 2
        self.assertEqual((beats[1] >> 12) & 0xFFF, 8 * 256 + 2)
        self.assertEqual((beats[2] >> 84) & 0xFFF, 8 * 1 + 7)

    def test_mirror_and_test_pattern(self):
        line = random_line(4)
        mirrored = ref.line_order(line.pixels, ref.Config(mirror=True))
        self.assertEqual(mirrored[0], line.pixels[4095])
        pattern = ref.line_order(line.pixels, ref.Config(test_pattern=True, mirror=True))
        self.assertEqual(pattern[:3], [4095, 4094, 4093])

    def test_payload_packing(self):
        raw12 = ref.payload_bytes([0xABC, 0x123] * 2048, False)
        self.assertEqual(len(raw12), 6144)
        self.assertEqual(raw12[:3], bytes((0xAB, 0x12, 0x3C)))
        raw10 = ref.payload_bytes([0xABC, 0x124, 0x008, 0xFFF] * 1024, True)
        self.assertEqual(len(raw10), 5120)
        # Q = 0x2AF, 0x049, 0x002, 0x3FF
        self.assertEqual(raw10[:5], bytes((0xAB, 0x12, 0x00, 0xFF, 0b11100111)))

    def test_stripe(self):
        payload = bytes(range(32))
        lanes = ref.stripe(payload, 8)
        self.assertEqual(lanes[0], bytes((0, 1, 16, 17)))
        self.assertEqual(lanes[7], bytes((14, 15, 30, 31)))


# ============================================================================
# Lane schedule
# ============================================================================

class ScheduleTest(unittest.TestCase):

    def check_schedule(self, lane_payload):
        words, positions = ref.lane_schedule(lane_payload)
        blocks = [lane_payload[i:i + 64] for i in range(0, len(lane_payload), 64)]
        parity_slots = set(positions.values())
        self.assertEqual(len(parity_slots), 12 * len(blocks))

        # payload bytes fill every other slot, in order
        body = [words[j][s] for j in range(len(words)) for s in (0, 1)
                if (j, s) not in parity_slots]
        self.assertEqual(bytes(body), lane_payload)

        # each block's codewords, gathered as a receiver would, check
        for k, block in enumerate(blocks):
            for code, data in (("A", block[0::2]), ("B", block[1::2])):
                parity = [words[j][s] for j, s in
                          (positions[(k, code, i)] for i in range(6))]
                self.assertEqual(ref.rs_syndromes(list(data) + parity), [0] * 6)
        return words, positions

    def last_byte_word(self, words, positions, count):
        """Word that carries payload byte count - 1."""
        parity_slots = set(positions.values())
        seen = 0
        for j in range(len(words)):
            for s in (0, 1):
                if (j, s) in parity_slots:
                    continue
                seen += 1
                if seen == count:
                    return j
        raise AssertionError("byte not found")

    def test_parity_positions(self):
        rng = random.Random(5)
        lane_payload = bytes(rng.getrandbits(8) for _ in range(768))
        words, positions = self.check_schedule(lane_payload)
        for k in range(11):
            end = self.last_byte_word(words, positions, 64 * (k + 1))
            for i in range(6):
                self.assertEqual(positions[(k, "A", i)], (end + 1 + i, 0))
                self.assertEqual(positions[(k, "B", i)], (end + 14 + i, 0))
        last = len(words) - 6
        for i in range(6):
            self.assertEqual(positions[(11, "A", i)], (last + i, 0))
            self.assertEqual(positions[(11, "B", i)], (last + i, 1))
        self.assertEqual(len(words), (768 + 11 * 12) // 2 + 6)

    def test_supported_lane_counts(self):
        for raw10 in (False, True):
            payload = ref.payload_bytes(random_line(6).pixels, raw10)
            for lanes in ref.SUPPORTED_LANES:
                for lane_payload in ref.stripe(payload, lanes):
                    self.check_schedule(lane_payload)

    def test_six_lanes_raw10_is_refused(self):
        payload = ref.payload_bytes(random_line(7).pixels, True)
        with self.assertRaises(ValueError):
            for lane_payload in ref.stripe(payload, 6):
                ref.lane_schedule(lane_payload)
        with self.assertRaises(ValueError):
            ref.packet_symbols(random_line(7), ref.Config(lanes=6))


# ============================================================================
# Packets
# ============================================================================

class PacketTest(unittest.TestCase):

    def test_packet_frame(self):
        line = random_line(8, number=5, frame_start=True)
        lanes = ref.packet_symbols(line, ref.Config())
        header = ref.header_bytes(line, ref.Config())
        payload = ref.payload_bytes(line.pixels, False)
        footer = ref.footer_bytes(payload)
        for words in lanes:
            self.assertEqual(words[0], ref.START_CODE)
            self.assertEqual(words[-1], ref.END_CODE)
            self.assertEqual(bytes(b for w in words[1:5] for b, _ in w), header)
            self.assertEqual(bytes(b for w in words[-3:-1] for b, _ in w), footer)
            self.assertEqual(len(words), 1 + 4 + 456 + 2 + 1)

    def test_transmit_drops_disabled_lanes(self):
        lines = [random_line(9, number=0, frame_start=True)]
        out = ref.transmit(lines, ref.Config(lane_enable=0xFE))
        self.assertEqual(out[0], [])
        self.assertEqual(len(out[1]), 464)
        self.assertFalse(set(out[1]) & ref.idle_words())

    def test_disparity_carries_across_packets(self):
        lines = [random_line(10, n, n == 0, n == 1) for n in range(2)]
        both = ref.transmit(lines, ref.Config())
        first = ref.transmit(lines[:1], ref.Config())
        self.assertEqual(both[3][:464], first[3])
        self.assertEqual(len(both[3]), 928)


# ============================================================================
# Lane inversion
# ============================================================================

class InversionTest(unittest.TestCase):

    def test_off_by_default(self):
        lines = [random_line(11, number=0, frame_start=True, frame_end=True)]
        plain = ref.transmit(lines, ref.Config())
        self.assertEqual(ref.Config().lane_invert, 0)
        self.assertEqual(ref.transmit(lines, ref.Config(lane_invert=0)), plain)

    def test_inverted_lanes_carry_complements(self):
        lines = [random_line(12, n, n == 0, n == 1) for n in range(2)]
        plain = ref.lane_streams(lines, ref.Config())
        inverted = ref.lane_streams(lines, ref.Config(lane_invert=0x25))
        for lane in range(8):
            for (word, rd), (other, other_rd) in zip(plain[lane], inverted[lane]):
                self.assertEqual(other_rd, rd)
                self.assertEqual(other, word ^ 0xFFFFF if lane in (0, 2, 5) else word)

    def test_inverted_stream_decodes_after_inversion(self):
        table = decode_table()
        line = random_line(13, number=3, frame_start=True)
        config = ref.Config(lane_invert=0x80)
        words = ref.transmit([line], config)[7]
        symbols = []
        for word in words:
            word ^= 0xFFFFF
            symbols += [next(iter(table[word & 0x3FF])), next(iter(table[word >> 10]))]
        expected = [symbol for pair in ref.packet_symbols(line, config)[7] for symbol in pair]
        self.assertEqual(symbols, expected)

    def test_inverted_idle_pair(self):
        for rd in (-1, 1):
            self.assertEqual(ref.idle_word(rd, inverted=True), ref.idle_word(-rd))
        self.assertEqual(ref.idle_word(-1), 0xA0D7C)
        self.assertEqual(ref.idle_word(-1, inverted=True), 0x5F283)

    def test_disabled_lane_has_no_words_when_inverted(self):
        lines = [random_line(14, number=0, frame_start=True)]
        out = ref.transmit(lines, ref.Config(lane_enable=0xF7, lane_invert=0x08))
        self.assertEqual(out[3], [])


if __name__ == "__main__":
    unittest.main()
