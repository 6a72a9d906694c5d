# ----------------------------------------------------------------------------
# slvsec_ref.py    Bit-exact reference model of the lane output
# ----------------------------------------------------------------------------

from dataclasses import dataclass

LINE_PIXELS = 4096
LINE_BEATS = 512
SLOT_ORDER = (0, 2, 4, 6, 1, 3, 5, 7)

DATA_TYPE_RAW12 = 0x2C
DATA_TYPE_RAW10 = 0x2B

K28_5 = 0xBC
K28_2 = 0x5C
K27_7 = 0xFB
K29_7 = 0xFD
K30_7 = 0xFE

RS_BLOCK = 64
RS_PARITY = 6
RS_B_OFFSET = 14
TAIL_WORDS = 6

SUPPORTED_LANES = (7, 8)

WORD_MASK = 0xFFFFF


# ============================================================================
# Configuration and lines
# ============================================================================

@dataclass
class Config:
    lanes: int = 8
    raw10: bool = False
    mirror: bool = False
    test_pattern: bool = False
    lane_enable: int = -1
    lane_invert: int = 0

    def enabled(self, lane):
        if self.lane_enable < 0:
            return True
        return bool((self.lane_enable >> lane) & 1)

    def inverted(self, lane):
        return bool((self.lane_invert >> lane) & 1)


@dataclass
class Line:
    pixels: list                    # input column order, 12 bits each
    number: int = 0
    frame_start: bool = False
    frame_end: bool = False


# ============================================================================
# Pixel bus
# ============================================================================

def beat_group(t):
    return 256 * (t % 2) + t // 2


def line_to_beats(pixels):
    """pix_data of beats 0..511 of a line, as 96-bit integers."""
    beats = []
    for t in range(LINE_BEATS):
        g = beat_group(t)
        word = 0
        for s, p in enumerate(SLOT_ORDER):
            word |= (pixels[8 * g + p] & 0xFFF) << (12 * s)
        beats.append(word)
    return beats


def beats_to_line(beats):
    pixels = [0] * LINE_PIXELS
    for t, word in enumerate(beats):
        g = beat_group(t)
        for s, p in enumerate(SLOT_ORDER):
            pixels[8 * g + p] = (word >> (12 * s)) & 0xFFF
    return pixels


def line_order(pixels, config):
    """Pixels in output position order, after test pattern and mirror."""
    if config.test_pattern:
        pixels = list(range(LINE_PIXELS))
    if config.mirror:
        return list(reversed(pixels))
    return list(pixels)


# ============================================================================
# Payload and header
# ============================================================================

def payload_bytes(ordered, raw10):
    out = bytearray()
    if raw10:
        for i in range(0, len(ordered), 4):
            q = [ordered[i + k] >> 2 for k in range(4)]
            out += bytes(v >> 2 for v in q)
            out.append((q[3] & 3) << 6 | (q[2] & 3) << 4 | (q[1] & 3) << 2 | (q[0] & 3))
    else:
        for i in range(0, len(ordered), 2):
            p0, p1 = ordered[i], ordered[i + 1]
            out += bytes((p0 >> 4, p1 >> 4, (p1 & 0xF) << 4 | (p0 & 0xF)))
    return bytes(out)


def crc16_ccitt_false(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def crc32_iso_hdlc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc ^ 0xFFFFFFFF


def header_bytes(line, config):
    flags = (0x80 if line.frame_start else 0) | (0x40 if line.frame_end else 0)
    data_type = DATA_TYPE_RAW10 if config.raw10 else DATA_TYPE_RAW12
    head = bytes(((line.number >> 8) & 0xFF, line.number & 0xFF, flags,
                  data_type, config.lanes, 0))
    crc = crc16_ccitt_false(head)
    return head + bytes((crc >> 8, crc & 0xFF))


def footer_bytes(payload):
    crc = crc32_iso_hdlc(payload)
    return bytes((crc & 0xFF, (crc >> 8) & 0xFF, (crc >> 16) & 0xFF, crc >> 24))


def stripe(payload, lanes):
    """Byte pair k of the line goes to lane k mod lanes."""
    per_lane = [bytearray() for _ in range(lanes)]
    for k in range(len(payload) // 2):
        per_lane[k % lanes] += payload[2 * k:2 * k + 2]
    return [bytes(b) for b in per_lane]


# ============================================================================
# Reed-Solomon over GF(2^8), primitive polynomial 0x11D
# ============================================================================

GF_EXP = [0] * 512
GF_LOG = [0] * 256

_x = 1
for _i in range(255):
    GF_EXP[_i] = _x
    GF_LOG[_x] = _i
    _x <<= 1
    if _x & 0x100:
        _x ^= 0x11D
for _i in range(255, 512):
    GF_EXP[_i] = GF_EXP[_i - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def rs_generator():
    """Coefficients of g(x) = (x - a^0)...(x - a^5), highest degree first."""
    g = [1]
    for i in range(RS_PARITY):
        root = GF_EXP[i]
        out = g + [0]
        for j, c in enumerate(g):
            out[j + 1] ^= gf_mul(c, root)
        g = out
    return g


RS_GENERATOR = rs_generator()


def rs_parity(data):
    """Remainder of d(x) x^6 mod g(x) as (r5, ..., r0), with data[0] the highest degree."""
    remainder = [0] * RS_PARITY
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for j in range(RS_PARITY):
                remainder[j] ^= gf_mul(feedback, RS_GENERATOR[j + 1])
    return remainder


def rs_syndromes(codeword):
    """c(a^i) for i = 0..5, codeword[0] the highest degree."""
    out = []
    for i in range(RS_PARITY):
        root = GF_EXP[i]
        acc = 0
        for c in codeword:
            acc = gf_mul(acc, root) ^ c
        out.append(acc)
    return out


# ============================================================================
# Lane schedule
# ============================================================================

def lane_schedule(lane_payload):
    """Payload and tail words of one lane as (slot 0, slot 1) byte pairs.

    Also returns the parity positions, a dict (block, code, index) -> (word, slot),
    for the checks.
    """
    n = len(lane_payload)
    if n % 2:
        raise ValueError("lane payload must hold whole byte pairs")
    blocks = [lane_payload[i:i + RS_BLOCK] for i in range(0, n, RS_BLOCK)]
    parity = [(rs_parity(b[0::2]), rs_parity(b[1::2])) for b in blocks]

    due = {}
    words = []
    positions = {}
    next_byte = 0
    block = 0
    j = 0
    while next_byte < n:
        slots = [None, None]
        if j in due:
            slots[0] = due.pop(j)
        for s in (0, 1):
            if slots[s] is not None or next_byte >= n:
                continue
            slots[s] = lane_payload[next_byte]
            next_byte += 1

            # block ends: schedule its parity after this word
            if next_byte == min(n, (block + 1) * RS_BLOCK):
                if next_byte < n:
                    code_a, code_b = parity[block]
                    for i in range(RS_PARITY):
                        for offset, value, code in ((1 + i, code_a[i], "A"),
                                                    (RS_B_OFFSET + i, code_b[i], "B")):
                            word = j + offset
                            if word in due:
                                raise ValueError("parity runs overlap")
                            due[word] = value
                            positions[(block, code, i)] = (word, 0)
                block += 1
        if slots[1] is None:
            raise ValueError("payload ends with a half-filled word")
        words.append(tuple(slots))
        j += 1

    if due:
        raise ValueError("parity of the previous block still due at the end of the payload")

    code_a, code_b = parity[-1]
    for i in range(TAIL_WORDS):
        positions[(len(blocks) - 1, "A", i)] = (j + i, 0)
        positions[(len(blocks) - 1, "B", i)] = (j + i, 1)
        words.append((code_a[i], code_b[i]))
    return words, positions


# ============================================================================
# 8b/10b, IEEE 802.3 clause 36
# ============================================================================

# RD- forms, bits in transmission order (abcdei, fghj)
_CODE_5B6B = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
_CODE_3B4B = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
_CODE_3B4B_K = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]
_K28_6B = "001111"
_A7 = "0111"
_VALID_K = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE}


def _complement(bits):
    return "".join("1" if b == "0" else "0" for b in bits)


def _disparity(bits):
    return 2 * bits.count("1") - len(bits)


def _sub_block(form, rd, alternates):
    """Sub-block for running disparity rd (-1 or +1), given its RD- form.

    A balanced form is sent as it is, unless it alternates with its complement.
    An unbalanced form is complemented under positive disparity and flips it.
    """
    if _disparity(form) == 0:
        return (_complement(form) if alternates and rd > 0 else form), rd
    return (form if rd < 0 else _complement(form)), -rd


def encode_symbol(byte, k, rd):
    """10-bit symbol (bit 'a' in bit 0) and the running disparity after it."""
    x = byte & 0x1F
    y = byte >> 5
    if k and byte not in _VALID_K:
        raise ValueError("no such K code: 0x%02X" % byte)

    six = _K28_6B if k and x == 28 else _CODE_5B6B[x]
    six, rd = _sub_block(six, rd, six == "111000")

    if k:
        four, rd = _sub_block(_CODE_3B4B_K[y], rd, True)
    else:
        # alternate D.x.7 to avoid a run of five equal bits
        if y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
            four = _A7
        else:
            four = _CODE_3B4B[y]
        four, rd = _sub_block(four, rd, four == "1100")
    return _pack(six + four), rd


def _pack(bits):
    value = 0
    for i, b in enumerate(bits):
        if b == "1":
            value |= 1 << i
    return value


class LaneEncoder:
    """Two chained encoders and the running disparity of one lane."""

    def __init__(self):
        self.rd = -1

    def word(self, slot0, slot1, k0=False, k1=False):
        low, self.rd = encode_symbol(slot0, k0, self.rd)
        high, self.rd = encode_symbol(slot1, k1, self.rd)
        return high << 10 | low


def idle_words():
    """Both encodings of the idle pair, from negative and from positive RD."""
    return frozenset(idle_word(rd) for rd in (-1, 1))


# ============================================================================
# Packets
# ============================================================================

START_CODE = ((K28_2, True), (K27_7, True))
END_CODE = ((K29_7, True), (K30_7, True))


def packet_symbols(line, config):
    """Each lane's code words of one packet, as ((byte, k), (byte, k)) pairs."""
    if config.lanes not in SUPPORTED_LANES:
        raise ValueError("unsupported lane count %d" % config.lanes)
    ordered = line_order(line.pixels, config)
    payload = payload_bytes(ordered, config.raw10)
    header = header_bytes(line, config)
    footer = footer_bytes(payload)

    lanes = []
    for lane_payload in stripe(payload, config.lanes):
        words = [START_CODE]
        words += [((header[2 * i], False), (header[2 * i + 1], False)) for i in range(4)]
        body, _ = lane_schedule(lane_payload)
        words += [((a, False), (b, False)) for a, b in body]
        words += [((footer[0], False), (footer[1], False)),
                  ((footer[2], False), (footer[3], False))]
        words.append(END_CODE)
        lanes.append(words)
    return lanes


def lane_streams(lines, config):
    """Each lane's code words of a run of packets, with the disparity after each.

    Idle pairs are left out. Every lane starts from the reset disparity, and a
    disabled lane has no code words. An inverted lane has all 20 bits of each
    word inverted, while the disparity given is still the encoder's.
    """
    encoders = [LaneEncoder() for _ in range(config.lanes)]
    out = [[] for _ in range(config.lanes)]
    for line in lines:
        for lane, words in enumerate(packet_symbols(line, config)):
            if not config.enabled(lane):
                continue
            mask = WORD_MASK if config.inverted(lane) else 0
            for (s0, k0), (s1, k1) in words:
                word = encoders[lane].word(s0, s1, k0, k1)
                out[lane].append((word ^ mask, encoders[lane].rd))
    return out


def transmit(lines, config):
    """Lane words of a run of packets with idle pairs dropped, per lane."""
    return [[word for word, _ in lane] for lane in lane_streams(lines, config)]


def idle_word(rd, inverted=False):
    """Idle pair sent at disparity rd. Inverted, it reads as the pair of the other disparity."""
    encoder = LaneEncoder()
    encoder.rd = rd
    word = encoder.word(K28_5, K28_5, True, True)
    return word ^ WORD_MASK if inverted else word
