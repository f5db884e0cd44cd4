#!/usr/bin/env python3
"""Writes the fbc test vectors in tests/cases from the reference model."""

import bisect
import itertools
import math
import os
import random
import struct
import sys

import fbc_model as model

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

POSITIVE_INFINITY = 0x7C00
NEGATIVE_INFINITY = 0xFC00
NANS = (0x7C01, 0x7D55, 0x7E00, 0x7FFF, 0xFC01, 0xFEAA, 0xFE00, 0xFFFF)
POSITIVE_ZERO = 0x0000
NEGATIVE_ZERO = 0x8000
DENORMALS = (0x0001, 0x0002, 0x0155, 0x0200, 0x03FF, 0x8001, 0x8002, 0x8200, 0x83FF)
SMALLEST_NORMALS = (0x0400, 0x8400)
LARGEST_FINITES = (0x7BFF, 0xFBFF)
SPECIALS = ((POSITIVE_INFINITY, NEGATIVE_INFINITY, POSITIVE_ZERO, NEGATIVE_ZERO)
            + NANS + DENORMALS + SMALLEST_NORMALS + LARGEST_FINITES)


def half(x):
    if math.isnan(x):
        return 0x7E00
    if abs(x) >= 65520.0:
        return NEGATIVE_INFINITY if x < 0 else POSITIVE_INFINITY
    return struct.unpack("<H", struct.pack("<e", x))[0]


def make_half(s, e, g):
    # Field form: exponent field e (0 for denormals), significand g with its hidden bit.
    if e == 0:
        assert g < 1024
        return (s << 15) | g
    assert 1024 <= g < 2048
    return (s << 15) | (e << 10) | (g - 1024)


def from_code(v):
    # Half whose sign-ordered value is v.
    if v < 0:
        return 0x8000 | -v
    return v


def image_tile(function):
    return [tuple(half(value) for value in function(x, y))
            for y in range(model.TILE_SIZE) for x in range(model.TILE_SIZE)]


# Workload tiles

def sky_tile(rng):
    hue = [rng.uniform(0.5, 1.5) for _ in range(3)]
    scale = rng.uniform(0.5, 6.0)

    def pixel(x, y):
        height = 1.0 - y / 31.0
        level = scale * (0.15 + height * height + 0.2 * x / 31.0)
        return (level * hue[0], level * hue[1], level * hue[2], 1.0)
    return image_tile(pixel)


def grain_tile(rng):
    scale = rng.uniform(0.02, 0.5)
    strength = rng.uniform(0.01, 0.08)

    def pixel(x, y):
        base = scale * (1.0 + 0.5 * math.sin(0.2 * x + 0.1 * y))
        return tuple(base * (1.0 + strength * rng.gauss(0.0, 1.0)) for _ in range(3)) + (1.0,)
    return image_tile(pixel)


def highlight_tile(rng):
    suns = [(rng.uniform(0, 31), rng.uniform(0, 31), rng.uniform(200.0, 4.0e5), rng.uniform(0.5, 2.5))
            for _ in range(rng.randint(2, 4))]
    ambient = rng.uniform(0.005, 0.05)

    def pixel(x, y):
        glow = 0.0
        for sun_x, sun_y, power, radius in suns:
            distance = math.hypot(x - sun_x, y - sun_y)
            glow += power / (1.0 + (distance / radius) ** 4)
        level = ambient * (1.0 + 0.3 * rng.random()) + glow
        return (level, 0.9 * level, 0.7 * level + ambient, 1.0 if glow < 10.0 else 0.5)
    return image_tile(pixel)


def signed_tile(rng):
    frequency = rng.uniform(0.05, 0.2)
    amplitude = rng.uniform(0.6, 3.0)

    def pixel(x, y):
        angle = frequency * (x + 2.0 * y) + 0.3 * math.sin(0.4 * x)
        tilt = 0.7 + 0.25 * math.cos(frequency * y)
        return (amplitude * math.cos(angle), amplitude * math.sin(angle), -amplitude * tilt, 1.0)
    return image_tile(pixel)


def ripple_tile(rng):
    # Signed values whose sign flips between neighbours but whose magnitude stays within an octave.
    amplitude = 2.0 ** rng.uniform(-6.0, 8.0)
    frequency = rng.uniform(2.0, 3.0)

    def pixel(x, y):
        values = []
        for c in range(3):
            wave = math.cos(frequency * (x + c) + 0.7 * y)
            sign = 1.0 if wave >= 0.0 else -1.0
            values.append(amplitude * sign * (0.55 + 0.4 * abs(wave)))
        return tuple(values) + (1.0,)
    return image_tile(pixel)


def dark_tile(rng):
    level = rng.uniform(2.0e-6, 4.0e-5)

    def pixel(x, y):
        base = level * (1.0 + 0.5 * x / 31.0)
        return tuple(max(0.0, base + level * 0.2 * rng.gauss(0.0, 1.0)) for _ in range(3)) + (0.0,)
    return image_tile(pixel)


def texture_tile(rng):
    def pixel(x, y):
        luminance = 2.0 ** rng.uniform(-14.0, 12.0)
        return (luminance * rng.uniform(0.5, 1.0), luminance * rng.uniform(0.5, 1.0),
                luminance * rng.uniform(-1.0, 1.0), rng.choice((0.0, 1.0)))
    return image_tile(pixel)


def mosaic_tile(rng):
    # 2x2 cells of different exposure over a signed smooth base, so quads differ.
    exposures = [[2.0 ** rng.randint(-3, 0) for _ in range(16)] for _ in range(16)]

    def pixel(x, y):
        exposure = exposures[y // 2][x // 2]
        angle = 0.15 * x + 0.05 * y
        return (exposure * (1.0 + 0.5 * math.cos(angle)), exposure * math.sin(angle + 1.0),
                exposure * -(0.8 + 0.15 * math.sin(angle)), exposure)
    return image_tile(pixel)


TILE_GENERATORS = (sky_tile, grain_tile, highlight_tile, signed_tile, ripple_tile, dark_tile, texture_tile,
                   mosaic_tile)


def collage_tile(rng):
    sources = [rng.choice(TILE_GENERATORS)(rng) for _ in range(4)]
    regions = [[rng.randrange(4) for _ in range(4)] for _ in range(4)]
    tile = []
    for y in range(model.TILE_SIZE):
        for x in range(model.TILE_SIZE):
            source = sources[regions[y // 8][x // 8]]
            tile.append(source[model.TILE_SIZE * y + x])
    return tile


def workload_tiles():
    rng = random.Random(1)
    generators = (grain_tile, highlight_tile, signed_tile, ripple_tile, dark_tile, texture_tile, mosaic_tile,
                  collage_tile)
    return [generator(rng) for generator in generators]


# Edge-case blocks

def block_of(values):
    samples = list(values)
    assert len(samples) == model.SAMPLES
    return samples


def channel_block(channels):
    # channels[c] holds the 16 samples of channel c, in pixel order.
    samples = []
    for p in range(model.PIXELS):
        samples.extend(channels[c][p] for c in range(model.CHANNELS))
    return samples


def pixels_of_quad(q):
    return [p for p in range(model.PIXELS) if model.quad_of_pixel(p) == q]


def special_blocks(rng):
    blocks = [
        block_of([POSITIVE_INFINITY] * 64),
        block_of([NEGATIVE_INFINITY] * 64),
        block_of(rng.choice(NANS) for _ in range(64)),
        block_of([POSITIVE_ZERO] * 64),
        block_of([NEGATIVE_ZERO] * 64),
        block_of((POSITIVE_ZERO, NEGATIVE_ZERO)[i % 2] for i in range(64)),
        block_of(rng.choice(DENORMALS) for _ in range(64)),
        block_of(rng.randrange(1, 1024) for _ in range(64)),
        block_of([0x7BFF] * 64),
        block_of([0xFBFF] * 64),
        block_of(rng.choice(LARGEST_FINITES) for _ in range(64)),
        block_of(rng.choice((POSITIVE_INFINITY, NEGATIVE_INFINITY, 0x7BFF, 0xFBFF)) for _ in range(64)),
        block_of(rng.choice((POSITIVE_ZERO, NEGATIVE_ZERO, 0x0001, 0x8001, POSITIVE_INFINITY, NEGATIVE_INFINITY))
                 for _ in range(64)),
    ]
    for _ in range(8):
        blocks.append(block_of(rng.choice(SPECIALS) for _ in range(64)))

    # extreme ranges within one channel
    blocks.append(channel_block([
        [0x7BFF] + [0x0001] * 15,
        [0xFBFF] + [0x7BFF] * 15,
        [0x0001, 0x8001] * 8,
        [POSITIVE_INFINITY, NEGATIVE_INFINITY, POSITIVE_ZERO, 0x0400] * 4,
    ]))
    blocks.append(channel_block([
        [rng.choice((0x7BFF, 0xFBFF, 0x0000, 0x8000, 0x3C00)) for _ in range(16)] for _ in range(4)
    ]))
    return blocks


def mode0_tie_channel(rng, top):
    # One sample sets E; the others sit exactly halfway between two mode 0 steps.
    samples = [make_half(0, top, 1024 + 32 * rng.randrange(32))]
    while len(samples) < 16:
        e = max(1, top - rng.randrange(5))
        step = 1 << (top - e + 5)
        g = step * rng.randrange(2048 // step) + step // 2
        if g >= 1024:
            samples.append(make_half(rng.randrange(2), e, g))
        elif e == 1:
            samples.append(make_half(rng.randrange(2), 0, g))
    rng.shuffle(samples)
    return samples


def mode1_tie_channel(rng):
    # Quad exponents E, E-1, E-3 and E-6 (offset saturated at 3); ties at each quad's step.
    top = rng.randrange(10, 29)
    samples = [None] * 16
    for q, drop in enumerate((0, 1, 3, 6)):
        quad_exponent = top - drop
        pixels = pixels_of_quad(q)
        samples[pixels[0]] = make_half(0, quad_exponent, 1024 + 64 * rng.randrange(16))
        for p in pixels[1:]:
            e = quad_exponent - rng.randrange(2)
            f = max(top - 3, quad_exponent)
            step = 1 << (f - e + 5)
            g = 1024 + step * rng.randrange(1024 // step) + step // 2
            samples[p] = make_half(rng.randrange(2), e, g)
    return samples


def mode2_tie_channel(rng, shift):
    # Range of 2^(shift+5) to 2^(shift+6)-1; every sample but the two ends is a rounding tie.
    span = rng.randrange(1 << (shift + 5), min(1 << (shift + 6), 63487))
    low = rng.randrange(-31743, 31744 - span)
    values = [low, low + span]
    while len(values) < 16:
        offset = (rng.randrange(span >> shift) << shift) + ((1 << shift) >> 1)
        values.append(low + min(offset, span))
    rng.shuffle(values)
    return [from_code(v) for v in values]


def mode3_tie_channel(rng):
    return [(rng.randrange(2) << 15) | (512 * rng.randrange(61) + 256) for _ in range(16)]


def rounding_blocks(rng):
    blocks = []
    for _ in range(3):
        blocks.append(channel_block([mode0_tie_channel(rng, rng.randrange(1, 31)) for _ in range(4)]))
    blocks.append(channel_block([mode0_tie_channel(rng, top) for top in (1, 2, 5, 30)]))
    for _ in range(3):
        blocks.append(channel_block([mode1_tie_channel(rng) for _ in range(4)]))
    for shift in range(1, 11):
        blocks.append(channel_block([mode2_tie_channel(rng, shift) for _ in range(4)]))
    for _ in range(3):
        blocks.append(channel_block([mode3_tie_channel(rng) for _ in range(4)]))

    # mode 3 ties at 0.5 ulp, both parities
    blocks.append(block_of([0x0100, 0x0300, 0x8100, 0x8300] * 16))
    return blocks


def saturation_blocks(rng):
    blocks = []

    # mode 0: significand rounds up to 64
    blocks.append(channel_block([
        [make_half(0, 20, 2047)] * 8 + [make_half(1, 20, 2032)] * 8,
        [make_half(0, 1, 2047)] * 8 + [make_half(0, 0, 1023)] * 8,
        [make_half(rng.randrange(2), 30, rng.randrange(2016, 2048)) for _ in range(16)],
        [make_half(0, 15, 2031), make_half(0, 15, 2032), make_half(0, 15, 2033), make_half(0, 15, 2016)] * 4,
    ]))

    # mode 1: quad offsets 0 to 3 and offsets saturated at 3
    for drops in ((0, 1, 2, 3), (0, 4, 7, 12), (3, 0, 9, 29), (0, 3, 4, 5)):
        channels = []
        for _ in range(4):
            top = rng.randrange(max(drops) + 1, 31)
            samples = [None] * 16
            for q, drop in enumerate(drops):
                e = max(top - drop, 1)
                for p in pixels_of_quad(q):
                    g = rng.randrange(1024, 2048) if e > 1 else rng.randrange(0, 2048)
                    samples[p] = make_half(rng.randrange(2), 0 if g < 1024 else e, g)
            channels.append(samples)
        blocks.append(channel_block(channels))

    # mode 2: shift 0 (ranges 0, 1, 63) and 1 (range 64)
    for spans in ((0, 1, 63, 64), (63, 63, 0, 2), (64, 65, 127, 127)):
        channels = []
        for span in spans:
            low = rng.randrange(-31743, 31743 - span)
            values = [low, low + span] + [low + rng.randrange(span + 1) for _ in range(14)]
            if span == 127:
                values[2:6] = [low + 126, low + 125, low + 1, low + 3]
            rng.shuffle(values)
            channels.append([from_code(v) for v in values])
        blocks.append(channel_block(channels))

    # mode 2: shift 10, including a reconstruction above the largest code
    blocks.append(channel_block([
        [0x7BFF, 0xFBFF] + [from_code(rng.randrange(-31743, 31744)) for _ in range(14)],
        [0x7BFF, 0x8000] + [from_code(rng.randrange(-512, 31744)) for _ in range(14)],
        [POSITIVE_INFINITY, NEGATIVE_INFINITY] + [rng.choice(SPECIALS) for _ in range(14)],
        [0x7BFF, from_code(-1025)] + [from_code(31743 - 1024 * j) for j in range(14)],
    ]))
    blocks.append(channel_block([
        [from_code(-16384), from_code(16383)] + [from_code(rng.randrange(-16384, 16384)) for _ in range(14)],
        [from_code(-16385), from_code(16383)] + [from_code(rng.randrange(-16384, 16384)) for _ in range(14)],
        [0x7BFF, from_code(-1)] + [from_code(31743 - 512 * j - 511) for j in range(14)],
        [0x7BFF] * 8 + [0xFBFF] * 8,
    ]))

    # mode 3: u saturates at 61
    tops = (30976, 31231, 31232, 31487, 31488, 31489, 31743, 31744)
    blocks.append(block_of((rng.randrange(2) << 15) | tops[i % 8] for i in range(64)))
    blocks.append(block_of((rng.randrange(2) << 15) | rng.randrange(31400, 31744) for i in range(64)))
    return blocks


# Blocks whose errors tie between modes

def channel_errors(samples):
    result = model.code_block(channel_block([samples, [0] * 16, [0] * 16, [0] * 16]))
    return tuple(result.errors)


def tie_channel(rng):
    # Anchors that every mode codes exactly (0 and steps of every grid), plus a few probes between.
    top = rng.choice((12288, 13312, 14336, 15360, 16384, 17408, 18432))
    samples = [0, top] + [0] * 14
    if rng.random() < 0.5:
        samples[1] = 512 * rng.randrange(1, top // 512)
    rng.shuffle(samples)
    if rng.random() < 0.5:
        # a top-exponent anchor in every quad makes modes 0 and 1 code alike
        for q in range(model.QUADS):
            samples[pixels_of_quad(q)[rng.randrange(4)]] = top - 512 * rng.randrange(2)
    for _ in range(rng.randint(1, 3)):
        position = rng.randrange(16)
        if samples[position] == 0:
            samples[position] = rng.randrange(1, top)
    if rng.random() < 0.3:
        samples = [0x8000 | s if s and rng.random() < 0.5 else s for s in samples]
    return samples


def tie_sets(errors):
    found = set()
    for mask in range(8, 16):
        allowed = [m for m in range(model.MODES) if mask >> m & 1]
        least = min(errors[m] for m in allowed)
        winners = frozenset(m for m in allowed if errors[m] == least)
        if len(winners) > 1:
            found.add((winners, least > 0))
    return found


def tie_blocks(rng):
    library = []
    for _ in range(1500):
        samples = tie_channel(rng)
        library.append((samples, channel_errors(samples)))
    wanted = {frozenset(s) for size in (2, 3, 4) for s in itertools.combinations(range(4), size)}
    blocks = {}
    for _ in range(200000):
        chosen = [rng.choice(library) for _ in range(4)]
        errors = [sum(entry[1][m] for entry in chosen) for m in range(model.MODES)]
        for winners, nonzero in tie_sets(errors):
            if nonzero and winners in wanted and winners not in blocks:
                blocks[winners] = channel_block([entry[0] for entry in chosen])
        if len(blocks) == len(wanted):
            break
    missing = wanted - set(blocks)
    for winners in sorted(blocks, key=lambda s: (len(s), sorted(s))):
        result = model.code_block(blocks[winners])
        assert (winners, True) in tie_sets(result.errors)
    return [blocks[w] for w in sorted(blocks, key=lambda s: (len(s), sorted(s)))], missing


def filler_block(rng):
    values = []
    for _ in range(64):
        kind = rng.randrange(4)
        if kind == 0:
            values.append(rng.choice(SPECIALS))
        elif kind == 1:
            values.append(rng.randrange(65536))
        elif kind == 2:
            values.append(make_half(rng.randrange(2), rng.choice((1, 2, 29, 30)), rng.randrange(1024, 2048)))
        else:
            values.append(from_code(rng.choice((-1, 1)) * rng.randrange(31000, 31744)))
    return values


def edges_tiles():
    rng = random.Random(2)
    blocks = special_blocks(rng) + rounding_blocks(rng) + saturation_blocks(rng)
    ties, missing = tie_blocks(rng)
    blocks += ties
    blocks.append(block_of([0x3C00] * 64))
    while len(blocks) % model.TILE_BLOCKS:
        blocks.append(filler_block(rng))
    tiles = [model.tile_from_blocks(blocks[start:start + model.TILE_BLOCKS])
             for start in range(0, len(blocks), model.TILE_BLOCKS)]
    return tiles, ties, missing


# Alternating modes

def alternating_tiles():
    rng = random.Random(3)
    pools = [[] for _ in range(model.MODES)]
    while min(len(pool) for pool in pools) < 64:
        tile = rng.choice(TILE_GENERATORS + (collage_tile,))(rng)
        for samples in model.tile_blocks(tile):
            mode = model.code_block(samples).mode()
            if len(pools[mode]) < 64:
                pools[mode].append(samples)
    sequence = []
    for _ in range(64):
        group = list(range(model.MODES))
        rng.shuffle(group)
        while sequence and group[0] == sequence[-1]:
            rng.shuffle(group)
        sequence.extend(group)
    blocks = [pools[mode].pop() for mode in sequence]
    return [model.tile_from_blocks(blocks[start:start + model.TILE_BLOCKS])
            for start in range(0, len(blocks), model.TILE_BLOCKS)]


# Every pixel distinct: the alpha channel alone counts the pixels.

def distinct_tiles():
    rng = random.Random(4)
    tile = []
    for y in range(model.TILE_SIZE):
        for x in range(model.TILE_SIZE):
            index = model.TILE_SIZE * y + x
            tile.append((half(0.25 + x / 16.0), half(0.5 + y / 8.0), rng.randrange(0x7C00), 0x3C00 + index))
    assert len(set(tile)) == model.TILE_PIXELS
    return [tile]


# Near ties and sums just past a power of two
#
# A wrong error sum shows at the ports only through the mode it chooses. Where the best two errors lie
# within 8, a small move of either sum changes the mode; where a sum lies just past 2^k, the carry into
# bit k has rippled up from low bits, and losing it changes the mode. Channels are coded apart, so a
# block's errors are the sums of its four channels' errors.

def window_channel(rng):
    top = rng.randrange(1, 31)
    spread = rng.choice((0, 1, 2, 4, 6, 9))
    negative = rng.choice((0.0, 0.3, 0.5))
    samples = []
    for _ in range(16):
        e = max(0, top - rng.randrange(spread + 1))
        g = rng.randrange(1024, 2048) if e else rng.randrange(1024)
        samples.append(make_half(int(rng.random() < negative), e, g))
    return samples


def flush_channel(rng):
    # One sample sets a high exponent; mode 0 flushes the others to zero or one step.
    top = rng.randrange(18, 31)
    samples = [make_half(0, top, rng.randrange(1024, 2048))]
    for _ in range(15):
        e = max(1, top - rng.randrange(5, 10))
        samples.append(make_half(rng.randrange(2), e, rng.randrange(1024, 2048)))
    rng.shuffle(samples)
    return samples


def quad_channel(rng):
    top = rng.randrange(8, 31)
    samples = [None] * 16
    for q in range(model.QUADS):
        quad_top = max(1, top - rng.choice((0, 1, 2, 3, 5, 8)))
        for p in pixels_of_quad(q):
            e = max(1, quad_top - rng.randrange(3))
            samples[p] = make_half(rng.randrange(2), e, rng.randrange(1024, 2048))
    return samples


def range_channel(rng):
    span = rng.randrange(1, 1 << rng.randrange(1, 16))
    low = rng.randrange(-31743, 31744 - span)
    return [from_code(low + rng.randrange(span + 1)) for _ in range(16)]


def nudge(rng, samples):
    # A few samples moved off their grid by a little, so that the errors can be small.
    for position in rng.sample(range(16), rng.randrange(5)):
        a = samples[position] & 0x7FFF
        a = min(max(a + rng.choice((-1, 1)) * rng.randrange(1, 20), 0), 31743)
        samples[position] = (samples[position] & 0x8000) | a
    return samples


def fallback_grid_channel(rng):
    # Mode 3 codes these exactly; the modes with a shared exponent lose the small ones.
    return nudge(rng, [(rng.randrange(2) << 15) | 512 * rng.randrange(1, 62) for _ in range(16)])


def exponent_grid_channel(rng):
    # Mode 0 codes these exactly, since all share the largest exponent.
    e = rng.randrange(1, 31)
    return nudge(rng, [make_half(rng.randrange(2), e, 1024 + 32 * rng.randrange(32)) for _ in range(16)])


def spike_channel(rng):
    # Samples on every grid but one or two, which modes 0 and 1 flush, so that a single pixel's (and
    # often the first row's) error sum is large; the first pixels are chosen half the time.
    top = rng.randrange(16, 31)
    samples = [make_half(rng.randrange(2), top, 1024 + 512 * rng.randrange(2)) if rng.random() < 0.3 else 0
               for _ in range(16)]
    samples[rng.randrange(16)] = make_half(0, top, 1024)
    for _ in range(rng.randrange(1, 3)):
        position = rng.randrange(2) if rng.random() < 0.5 else rng.randrange(16)
        e = max(1, top - rng.randrange(7, 12))
        samples[position] = make_half(rng.randrange(2), e, rng.randrange(1024, 2048))
    return samples


def near_tie_library(rng):
    styles = (window_channel, flush_channel, quad_channel, range_channel, lambda r: tie_channel(r),
              fallback_grid_channel, exponent_grid_channel, spike_channel, spike_channel)
    library = [[0] * 16]
    while len(library) < 700:
        library.append(rng.choice(styles)(rng))
    return [(samples, channel_errors(samples)) for samples in library]


def channel_pairs(library):
    pairs = []
    for first in range(len(library)):
        for second in range(first, len(library)):
            errors = tuple(a + b for a, b in zip(library[first][1], library[second][1]))
            pairs.append(((first, second), errors))
    return pairs


def pair_block(rng, library, first, second):
    channels = [library[index][0] for index in first + second]
    rng.shuffle(channels)
    return channel_block(channels)


def near_tie_blocks(rng, library, pairs, count_per_target):
    # Targets: winner, loser, margin (0 only where ties go to the winner) and the winner's bit length.
    # The two are the best modes under the mask that allows them and mode 3, and the length is
    # given up if no block has it. Modes 0, 1 and 3 reconstruct even codes, so their errors differ
    # by even amounts only.
    by_difference = {}
    for winner, loser in itertools.permutations(range(model.MODES), 2):
        index = {}
        for number, (_, errors) in enumerate(pairs):
            index.setdefault(errors[loser] - errors[winner], []).append(number)
        by_difference[winner, loser] = index
    blocks = []
    lengths = itertools.cycle(range(3, 16))
    for winner, loser in itertools.permutations(range(model.MODES), 2):
        index = by_difference[winner, loser]
        others = [m for m in (model.FALLBACK_MODE,) if m not in (winner, loser)]
        for margin in range(0 if winner < loser else 1, 9):
            if margin % 2 and 2 not in (winner, loser):
                continue
            for _ in range(count_per_target):
                length = next(lengths)
                for attempt in range(4000):
                    first, first_errors = rng.choice(pairs)
                    candidates = index.get(margin - (first_errors[loser] - first_errors[winner]))
                    if not candidates:
                        continue
                    second, second_errors = pairs[rng.choice(candidates)]
                    errors = [a + b for a, b in zip(first_errors, second_errors)]
                    if attempt < 3000 and abs(errors[winner].bit_length() - length) > 1:
                        continue
                    if all(errors[m] > errors[loser] for m in others):
                        blocks.append(pair_block(rng, library, first, second))
                        break
    return blocks


def power_crossing_blocks(rng, library, pairs):
    # One mode's sum lies in [2^k, 2^k + 64) and loses, and every other mode's sum is above the
    # remainder, so a lost carry into bit k makes that mode win.
    tops = {0: 20, 1: 20, 2: 15, 3: 14}
    blocks = []
    for mode, top in tops.items():
        ordered_pairs = sorted(pairs, key=lambda entry: entry[1][mode])
        keys = [entry[1][mode] for entry in ordered_pairs]
        for k in range(7, top + 1):
            found = 0
            for _ in range(200000):
                first, first_errors = rng.choice(pairs)
                low = (1 << k) - first_errors[mode]
                if low < 0:
                    continue
                start = bisect.bisect_left(keys, low)
                end = bisect.bisect_left(keys, low + 64)
                if start == end:
                    continue
                second, second_errors = ordered_pairs[rng.randrange(start, end)]
                errors = [a + b for a, b in zip(first_errors, second_errors)]
                remainder = errors[mode] - (1 << k)
                if model.decide(errors) != mode and all(errors[m] > remainder for m in range(model.MODES) if m != mode):
                    blocks.append(pair_block(rng, library, first, second))
                    found += 1
                    if found == 2:
                        break
    return blocks


def near_ties_tiles():
    rng = random.Random(5)
    library = near_tie_library(rng)
    pairs = channel_pairs(library)
    blocks = near_tie_blocks(rng, library, pairs, 4) + power_crossing_blocks(rng, library, pairs)
    while len(blocks) % model.TILE_BLOCKS:
        blocks += near_tie_blocks(rng, library, pairs, 1)[:model.TILE_BLOCKS - len(blocks) % model.TILE_BLOCKS]
    rng.shuffle(blocks)
    return [model.tile_from_blocks(blocks[start:start + model.TILE_BLOCKS])
            for start in range(0, len(blocks), model.TILE_BLOCKS)]


# Files

def write_case(name, tiles):
    results = model.code_tiles(tiles)
    with open(os.path.join(CASES_DIRECTORY, name + ".pixels.hex"), "w") as pixels:
        for tile in tiles:
            for beat in model.tile_beats(tile):
                pixels.write("%064x\n" % beat)
    with open(os.path.join(CASES_DIRECTORY, name + ".words.hex"), "w") as words:
        for result in results:
            for word in result.words:
                words.write("%0128x\n" % word)
    with open(os.path.join(CASES_DIRECTORY, name + ".errors.hex"), "w") as errors:
        for result in results:
            errors.write("".join("%06x" % result.errors[m] for m in reversed(range(model.MODES))) + "\n")
    return results


def mode_changes(results):
    modes = [result.mode() for result in results]
    return sum(1 for before, after in zip(modes, modes[1:]) if before != after)


def main():
    os.makedirs(CASES_DIRECTORY, exist_ok=True)
    edges, ties, missing = edges_tiles()
    cases = (
        ("workload", workload_tiles()),
        ("edges", edges),
        ("alternating", alternating_tiles()),
        ("distinct", distinct_tiles()),
        ("near_ties", near_ties_tiles()),
    )
    print("%-12s %5s %5s %6s %6s %6s %6s %7s" % ("case", "tiles", "blocks", "mode0", "mode1", "mode2", "mode3", "changes"))
    for name, tiles in cases:
        results = write_case(name, tiles)
        counts = model.count_modes(results)
        print("%-12s %5d %6d %6d %6d %6d %6d %7d" % ((name, len(tiles), len(results)) + tuple(counts)
                                                  + (mode_changes(results),)))
    print("edges: %d blocks with nonzero error ties" % len(ties))
    for winners in missing:
        print("edges: no block found where modes %s tie" % sorted(winners))
    return 0


if __name__ == "__main__":
    sys.exit(main())
