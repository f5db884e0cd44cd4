#!/usr/bin/env python3
"""Self-checks of the reference model against hand-worked examples."""

import os
import random
import sys
import traceback

import fbc_model as model

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def field(word, base, width):
    return (word >> base) & ((1 << width) - 1)


def channel_zero_block(values):
    samples = [0] * model.SAMPLES
    for p, h in enumerate(values):
        samples[4 * p] = h
    return samples


# Channel 0 holds 2.0, 1.0, 1.0 + 16/1024 and -(1.0 + 48/1024) in pixels 0 to 3,
# everything else is +0. Pixels 0 and 1 form quad 0, pixels 2 and 3 quad 1.
HAND_BLOCK = channel_zero_block([0x4000, 0x3C00, 0x3C10, 0xBC30])


def test_rne():
    assert model.rne(5, 1) == 2
    assert model.rne(7, 1) == 4
    assert model.rne(6, 2) == 2
    assert model.rne(10, 2) == 2
    assert model.rne(9, 2) == 2
    assert model.rne(11, 2) == 3
    assert model.rne(16, 5) == 0
    assert model.rne(48, 5) == 2
    assert model.rne(49, 5) == 2
    assert model.rne(47, 5) == 1
    assert model.rne(12345, 0) == 12345
    assert model.rne(2047, 5) == 64


def test_norm():
    assert model.norm(1024, 15) == 15360
    assert model.norm(512, 15) == 14336
    assert model.norm(2016, 30) == 31712
    assert model.norm(32, 1) == 32
    assert model.norm(32, 3) == 128
    assert model.norm(0, 20) == 0


def test_clamp_and_fields():
    assert model.clamp(0x7C00) == 0x7BFF
    assert model.clamp(0xFC00) == 0xFBFF
    assert model.clamp(0x7E00) == 0x7BFF
    assert model.clamp(0xFFFF) == 0xFBFF
    assert model.clamp(0x7BFF) == 0x7BFF
    assert model.clamp(0x8000) == 0x8000
    assert model.clamp(0x0001) == 0x0001
    assert model.ordered(0x8000) == 0
    assert model.ordered(0x8001) == -1
    assert (model.exponent(0x8001), model.significand(0x8001)) == (1, 1)
    assert (model.exponent(0x0400), model.significand(0x0400)) == (1, 1024)
    assert (model.exponent(0x3C00), model.significand(0x3C00)) == (15, 1024)
    assert model.magnitude(0xBC30) == 15408


def test_mode0():
    word, reconstruction = model.encode_mode0(HAND_BLOCK)
    assert field(word, 0, 2) == 0
    assert [field(word, 2 + 5 * c, 5) for c in range(4)] == [16, 1, 1, 1]
    assert [field(word, 22 + 7 * i, 7) for i in (0, 4, 8, 12)] == [32, 16, 16, 64 + 17]
    assert reconstruction[:16:4] == [16384, 15360, 15360, -15424]
    assert word >> 470 == 0
    assert model.error(HAND_BLOCK, reconstruction) == 32


def test_mode1():
    word, reconstruction = model.encode_mode1(HAND_BLOCK)
    assert field(word, 0, 2) == 1
    assert [field(word, 2 + 5 * c, 5) for c in range(4)] == [16, 1, 1, 1]
    assert [field(word, 22 + 2 * q, 2) for q in range(4)] == [0, 1, 3, 3]
    assert [field(word, 22 + 2 * (4 + q), 2) for q in range(4)] == [0, 0, 0, 0]
    assert [field(word, 54 + 7 * i, 7) for i in (0, 4, 8, 12)] == [32, 16, 32, 64 + 34]
    assert reconstruction[:16:4] == [16384, 15360, 15360, -15424]
    assert word >> 502 == 0
    assert model.error(HAND_BLOCK, reconstruction) == 32


def test_mode2():
    word, reconstruction = model.encode_mode2(HAND_BLOCK)
    assert field(word, 0, 2) == 2
    assert field(word, 2, 20) == (9 << 16) | (0x10000 - 15408)
    assert [field(word, 2 + 20 * c, 20) for c in (1, 2, 3)] == [0, 0, 0]
    assert [field(word, 82 + 6 * i, 6) for i in (0, 4, 8, 12, 16, 60)] == [62, 60, 60, 0, 30, 30]
    assert reconstruction[:20:4] == [16336, 15312, 15312, -15408, -48]
    assert word >> 466 == 0
    assert model.error(HAND_BLOCK, reconstruction) == 48 + 48 + 64 + 0 + 12 * 48


def test_mode2_shift_limits():
    small = model.code_block(channel_zero_block(list(range(16))))
    assert model.mode2_shift(small.range, 0) == 0
    assert small.errors[2] == 0

    largest = channel_zero_block([0x7BFF, 0xFBFF])
    word, reconstruction = model.encode_mode2(largest)
    assert field(word, 2, 20) == (10 << 16) | 0x8401
    assert field(word, 82, 6) == 62
    assert reconstruction[0] == 31743
    assert reconstruction[4] == -31743


def test_mode3():
    word, reconstruction = model.encode_mode3(HAND_BLOCK)
    assert field(word, 0, 2) == 3
    assert [field(word, 2 + 7 * i, 7) for i in (0, 4, 8, 12)] == [32, 30, 30, 64 + 30]
    assert model.error(HAND_BLOCK, reconstruction) == 64
    assert word >> 450 == 0

    saturated = channel_zero_block([0x7BFF, 0x7B00, 0xFAFF, 0x7A00, 0x7900])
    word, reconstruction = model.encode_mode3(saturated)
    assert [field(word, 2 + 7 * i, 7) for i in (0, 4, 8, 12, 16)] == [61, 61, 64 + 61, 61, 60]
    assert reconstruction[:20:4] == [31232, 31232, -31232, 31232, 30720]


def test_decision():
    result = model.code_block(HAND_BLOCK)
    assert result.errors == [32, 32, 736, 64]
    assert result.mode(0xF) == 0
    assert result.mode(0xE) == 1
    assert result.mode(0xC) == 3
    assert result.mode(0x4) == 3
    assert result.mode(0x0) == 3
    assert model.decide([5, 5, 5, 5]) == 0
    assert model.decide([9, 5, 5, 7]) == 1
    assert model.decide([9, 6, 5, 5]) == 2
    assert model.decide([9, 9, 9, 5], 0x0) == 3
    assert model.decide([0, 0, 0, 0], 0x0) == 3
    assert model.decide([4, 3, 2, 2], 0x3) == 3
    assert model.decide([4, 2, 1, 2], 0x3) == 1


def test_error_bound():
    # Every term is at most 63486, so a block sums below 2^22.
    extreme = [(0x7BFF, 0xFBFF)[(i // 4) % 2] for i in range(model.SAMPLES)]
    rng = random.Random(5)
    blocks = [extreme] + [[rng.randrange(65536) for _ in range(model.SAMPLES)] for _ in range(200)]
    for samples in blocks:
        result = model.code_block(samples)
        for reconstruction in result.reconstructions:
            terms = [abs(model.ordered(h) - v) for h, v in zip(result.samples, reconstruction)]
            assert max(terms) <= 63486
        assert max(result.errors) < 1 << 22


def test_tile_order():
    tile = [(x, y, 0, 0) for y in range(32) for x in range(32)]
    blocks = model.tile_blocks(tile)
    assert blocks[0][:8] == [0, 0, 0, 0, 1, 0, 0, 0]
    assert blocks[9][4 * 6:4 * 6 + 2] == [4 + 2, 4 + 1]
    assert blocks[63][4 * 15:4 * 15 + 2] == [31, 31]
    assert model.tile_from_blocks(blocks) == tile


def test_beats():
    tile = [(0, 0, 0, 0)] * model.TILE_PIXELS
    tile[32 * 1 + 5] = (0x1234, 0x5678, 0x9ABC, 0xDEF0)
    beats = model.tile_beats(tile)
    assert beats[9] == 0xDEF09ABC56781234 << 64
    assert sum(1 for beat in beats if beat) == 1
    assert model.beats_to_tiles(beats) == [tile]


def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines.read().split()]


def test_case_files():
    # The committed vectors must match the model.
    names = sorted(name[:-len(".pixels.hex")] for name in os.listdir(CASES_DIRECTORY)
                   if name.endswith(".pixels.hex"))
    assert names
    for name in names:
        beats = read_hex(os.path.join(CASES_DIRECTORY, name + ".pixels.hex"))
        words = read_hex(os.path.join(CASES_DIRECTORY, name + ".words.hex"))
        errors = read_hex(os.path.join(CASES_DIRECTORY, name + ".errors.hex"))
        results = model.code_tiles(model.beats_to_tiles(beats))
        assert len(words) == 4 * len(results), name
        assert len(errors) == len(results), name
        for n, result in enumerate(results):
            assert words[4 * n:4 * n + 4] == result.words, (name, n)
            assert [(errors[n] >> (24 * m)) & 0xFFFFFF for m in range(4)] == result.errors, (name, n)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("pass", name)
        except Exception:
            failures += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d of %d checks failed" % (failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
