"""Bit-exact reference model of the fbc tile and code-word arithmetic."""

MODES = 4
SAMPLES = 64
PIXELS = 16
CHANNELS = 4
QUADS = 4
TILE_SIZE = 32
TILE_PIXELS = TILE_SIZE * TILE_SIZE
TILE_BLOCKS = 64
TILE_BEATS = 256
PIXELS_PER_BEAT = 4
WORD_BITS = 512
ERROR_BITS = 22

LARGEST_FINITE = 0x7BFF
LARGEST_CODE = 31743
FULL_MASK = 0xF
FALLBACK_MODE = 3


# Sample values

def clamp(h):
    if (h >> 10) & 0x1F == 31:
        return (h & 0x8000) | LARGEST_FINITE
    return h


def sign(h):
    return h >> 15


def magnitude(h):
    return h & 0x7FFF


def ordered(h):
    if sign(h):
        return -magnitude(h)
    return magnitude(h)


def exponent(h):
    return max((h >> 10) & 0x1F, 1)


def significand(h):
    if (h >> 10) & 0x1F == 0:
        return h & 0x3FF
    return 1024 + (h & 0x3FF)


def rne(x, k):
    t = x >> k
    if k == 0:
        return t
    r = x & ((1 << k) - 1)
    half = 1 << (k - 1)
    if r > half or (r == half and t & 1):
        return t + 1
    return t


def norm(g, e):
    while g < 1024 and e > 1:
        g *= 2
        e -= 1
    return 1024 * (e - 1) + g


# Block geometry

def quad_of_pixel(p):
    y, x = divmod(p, 4)
    return 2 * (y // 2) + (x // 2)


def quad_of_sample(i):
    return quad_of_pixel(i // CHANNELS)


def channel_of_sample(i):
    return i % CHANNELS


# Range analysis

class BlockRange:
    def __init__(self, samples):
        self.exponent = [1] * CHANNELS
        self.quad_exponent = [[1] * QUADS for _ in range(CHANNELS)]
        self.low = [None] * CHANNELS
        self.high = [None] * CHANNELS
        for i, h in enumerate(samples):
            c = channel_of_sample(i)
            q = quad_of_sample(i)
            e = exponent(h)
            v = ordered(h)
            self.exponent[c] = max(self.exponent[c], e)
            self.quad_exponent[c][q] = max(self.quad_exponent[c][q], e)
            if self.low[c] is None or v < self.low[c]:
                self.low[c] = v
            if self.high[c] is None or v > self.high[c]:
                self.high[c] = v


def analyze(samples):
    return BlockRange(samples)


# Modes
#
# Each mode returns (word, reconstruction): the 512-bit code word as an int and
# the 64 reconstructed sign-ordered values v'.

def put(word, value, base, width):
    assert 0 <= value < (1 << width)
    return word | (value << base)


def signed_value(sign_bit, magnitude_code):
    if sign_bit:
        return -magnitude_code
    return magnitude_code


def encode_mode0(samples, block_range=None):
    r = block_range or analyze(samples)
    word = 0
    for c in range(CHANNELS):
        word = put(word, r.exponent[c], 2 + 5 * c, 5)
    reconstruction = []
    for i, h in enumerate(samples):
        c = channel_of_sample(i)
        s = sign(h)
        m = min(63, rne(significand(h), r.exponent[c] - exponent(h) + 5))
        word = put(word, (s << 6) | m, 22 + 7 * i, 7)
        reconstruction.append(signed_value(s, norm(32 * m, r.exponent[c])))
    return word, reconstruction


def quad_exponents(block_range):
    r = block_range
    return [[max(r.quad_exponent[c][q], r.exponent[c] - 3) for q in range(QUADS)]
            for c in range(CHANNELS)]


def encode_mode1(samples, block_range=None):
    r = block_range or analyze(samples)
    f = quad_exponents(r)
    word = 1
    for c in range(CHANNELS):
        word = put(word, r.exponent[c], 2 + 5 * c, 5)
        for q in range(QUADS):
            word = put(word, r.exponent[c] - f[c][q], 22 + 2 * (4 * c + q), 2)
    reconstruction = []
    for i, h in enumerate(samples):
        c = channel_of_sample(i)
        quad_exponent = f[c][quad_of_sample(i)]
        s = sign(h)
        m = min(63, rne(significand(h), quad_exponent - exponent(h) + 5))
        word = put(word, (s << 6) | m, 54 + 7 * i, 7)
        reconstruction.append(signed_value(s, norm(32 * m, quad_exponent)))
    return word, reconstruction


def mode2_shift(block_range, c):
    n = (block_range.high[c] - block_range.low[c]).bit_length()
    return max(0, n - 6)


def encode_mode2(samples, block_range=None):
    r = block_range or analyze(samples)
    shift = [mode2_shift(r, c) for c in range(CHANNELS)]
    word = 2
    for c in range(CHANNELS):
        word = put(word, (shift[c] << 16) | (r.low[c] & 0xFFFF), 2 + 20 * c, 20)
    reconstruction = []
    for i, h in enumerate(samples):
        c = channel_of_sample(i)
        o = min(63, rne(ordered(h) - r.low[c], shift[c]))
        word = put(word, o, 82 + 6 * i, 6)
        reconstruction.append(min(r.low[c] + (o << shift[c]), LARGEST_CODE))
    return word, reconstruction


def encode_mode3(samples, block_range=None):
    word = 3
    reconstruction = []
    for i, h in enumerate(samples):
        s = sign(h)
        u = min(61, rne(magnitude(h), 9))
        word = put(word, (s << 6) | u, 2 + 7 * i, 7)
        reconstruction.append(signed_value(s, 512 * u))
    return word, reconstruction


ENCODERS = (encode_mode0, encode_mode1, encode_mode2, encode_mode3)


# Error and decision

def error(samples, reconstruction):
    return sum(abs(ordered(h) - v) for h, v in zip(samples, reconstruction))


def decide(errors, mask=FULL_MASK):
    allowed = mask | (1 << FALLBACK_MODE)
    best = None
    for mode in range(MODES):
        if allowed >> mode & 1 and (best is None or errors[mode] < errors[best]):
            best = mode
    return best


class BlockResult:
    def __init__(self, raw_samples):
        self.samples = [clamp(h) for h in raw_samples]
        self.range = analyze(self.samples)
        self.words = []
        self.reconstructions = []
        self.errors = []
        for encode in ENCODERS:
            word, reconstruction = encode(self.samples, self.range)
            assert word >> WORD_BITS == 0
            self.words.append(word)
            self.reconstructions.append(reconstruction)
            self.errors.append(error(self.samples, reconstruction))
        assert max(self.errors) >> ERROR_BITS == 0

    def mode(self, mask=FULL_MASK):
        return decide(self.errors, mask)

    def word(self, mask=FULL_MASK):
        return self.words[self.mode(mask)]


def code_block(raw_samples):
    return BlockResult(raw_samples)


# Tiles, blocks and beats
#
# A tile is a list of 1024 pixels, index 32Y + X, each pixel a tuple of four
# raw halves (R, G, B, A).

def block_pixel_position(n, p):
    y, x = divmod(p, 4)
    return 4 * (n % 8) + x, 4 * (n // 8) + y


def tile_blocks(tile):
    blocks = []
    for n in range(TILE_BLOCKS):
        samples = []
        for p in range(PIXELS):
            x, y = block_pixel_position(n, p)
            samples.extend(tile[TILE_SIZE * y + x])
        blocks.append(samples)
    return blocks


def tile_from_blocks(blocks):
    assert len(blocks) == TILE_BLOCKS
    tile = [None] * TILE_PIXELS
    for n, samples in enumerate(blocks):
        for p in range(PIXELS):
            x, y = block_pixel_position(n, p)
            tile[TILE_SIZE * y + x] = tuple(samples[CHANNELS * p:CHANNELS * p + CHANNELS])
    return tile


def pixel_word(pixel):
    return sum(h << (16 * c) for c, h in enumerate(pixel))


def pixel_from_word(word):
    return tuple((word >> (16 * c)) & 0xFFFF for c in range(CHANNELS))


def tile_beats(tile):
    beats = []
    for b in range(TILE_BEATS):
        y = b // 8
        x0 = 4 * (b % 8)
        beat = 0
        for p in range(PIXELS_PER_BEAT):
            beat |= pixel_word(tile[TILE_SIZE * y + x0 + p]) << (64 * p)
        beats.append(beat)
    return beats


def beats_to_tiles(beats):
    assert len(beats) % TILE_BEATS == 0
    tiles = []
    for start in range(0, len(beats), TILE_BEATS):
        tile = [None] * TILE_PIXELS
        for b in range(TILE_BEATS):
            beat = beats[start + b]
            y = b // 8
            x0 = 4 * (b % 8)
            for p in range(PIXELS_PER_BEAT):
                word = (beat >> (64 * p)) & ((1 << 64) - 1)
                tile[TILE_SIZE * y + x0 + p] = pixel_from_word(word)
        tiles.append(tile)
    return tiles


def code_tiles(tiles):
    results = []
    for tile in tiles:
        results.extend(code_block(samples) for samples in tile_blocks(tile))
    return results


def count_modes(results, mask=FULL_MASK):
    counts = [0] * MODES
    for result in results:
        counts[result.mode(mask)] += 1
    return counts

