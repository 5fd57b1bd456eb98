import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import cpr_ref as ref

BACKGROUND = 0x10203040
KEEP = ref.RegisterSet(enable=1, rate_enable=1, mode=ref.MODE_KEEP, clear=0)
SUM = ref.RegisterSet(enable=1, rate_enable=1, mode=ref.MODE_SUM, clear=0)
COLORS = [0xA0000001, 0xA0000002, 0xA0000003, 0xA0000004]


def written(image):
    return {(x, y): image[y][x] for y in range(64) for x in range(64) if image[y][x] != BACKGROUND}


def test_single_4x4_quad():
    lane = ref.Lane(13, 21, 0xA, COLORS, [0xFFFF] * 4)
    image = ref.resolve_tile([ref.Beat([lane, None])], [0] * 64, KEEP, BACKGROUND)
    pixels = written(image)

    # origin aligned down to (8, 16), coarse pixels 4 x 4 each
    assert len(pixels) == 64
    assert pixels[(8, 16)] == COLORS[0]
    assert pixels[(11, 19)] == COLORS[0]
    assert pixels[(12, 16)] == COLORS[1]
    assert pixels[(15, 19)] == COLORS[1]
    assert pixels[(8, 20)] == COLORS[2]
    assert pixels[(15, 23)] == COLORS[3]
    assert (7, 16) not in pixels
    assert (16, 16) not in pixels
    assert (8, 24) not in pixels


def test_sum_combined_quad():
    record = [0] * 64
    record[13] = 0x6
    lane = ref.Lane(40, 9, 0x4, COLORS, [0x0001, 0x8000, 0x0000, 0xFFFF])

    # 2x1 draw plus 2x4 entry sums to 4x4 at (40, 8)
    pixels = written(ref.resolve_tile([ref.Beat([lane, None])], record, SUM, BACKGROUND))
    expected = {(40, 8): COLORS[0], (47, 11): COLORS[1]}
    for y in range(12, 16):
        for x in range(44, 48):
            expected[(x, y)] = COLORS[3]
    assert pixels == expected

    # kept as 2x1 the bit of fine pixel (3, 3) lies outside the footprint
    pixels = written(ref.resolve_tile([ref.Beat([lane, None])], record, KEEP, BACKGROUND))
    assert pixels == {(40, 8): COLORS[0], (42, 9): COLORS[3], (43, 9): COLORS[3]}


def test_aspect_reduction():
    assert ref.combined_rate(0x8, 0, KEEP) == (1, 0)
    assert ref.combined_rate(0x2, 0, KEEP) == (0, 1)
    assert ref.combined_rate(0xC, 0, KEEP) == (1, 0)
    assert ref.combined_rate(0xF, 0, KEEP) == (2, 2)
    assert ref.combined_rate(0x0, 0x8, ref.RegisterSet(1, 1, ref.MODE_REPLACE, 0)) == (1, 0)
    assert ref.combined_rate(0x9, 0x6, ref.RegisterSet(1, 1, ref.MODE_MIN, 0)) == (1, 1)
    assert ref.combined_rate(0x4, 0x2, ref.RegisterSet(1, 1, ref.MODE_MAX, 0)) == (1, 2)
    assert ref.combined_rate(0x4, 0x2, ref.RegisterSet(1, 1, 6, 0)) == (1, 0)
    assert ref.combined_rate(0x4, 0xA, ref.RegisterSet(1, 0, ref.MODE_SUM, 0)) == (1, 0)


def test_overdraw_in_program_order():
    lane_a = ref.Lane(0, 0, 0x5, [1, 2, 3, 4], [0xFFFF] * 4)
    lane_b = ref.Lane(1, 1, 0x0, [5, 6, 7, 8], [0, 0, 0, 1])
    lane_c = ref.Lane(0, 0, 0x0, [9, 10, 11, 12], [1, 0, 0, 0])
    beats = [ref.Beat([lane_a, lane_b]), ref.Beat([lane_c, None])]
    image = ref.resolve_tile(beats, [0] * 64, KEEP, BACKGROUND)

    # lane 1 over lane 0, then the later beat over both
    assert image[1][1] == 8
    assert image[0][1] == 1
    assert image[0][0] == 9
    assert image[2][2] == 4
    assert image[0][4] == BACKGROUND


def test_background_follows_clear_rule():
    unit = ref.Unit()
    unit.apply(ref.RegisterSet(1, 0, 0, 0x11111111))
    assert unit.run_tile([], [0] * 64)[0][0] == 0x11111111

    # applied before tile 1 opens, first seen in tile 2
    unit.apply(ref.RegisterSet(1, 0, 0, 0x22222222))
    assert unit.run_tile([], [0] * 64)[0][0] == 0x11111111
    assert unit.run_tile([], [0] * 64)[63][63] == 0x22222222

    unit.gpu_reset()
    unit.apply(ref.RegisterSet(1, 0, 0, 0x33333333))
    assert unit.run_tile([], [0] * 64)[5][5] == 0x33333333


def test_slot_cycles():
    def beat(rate_0, rate_1):
        lanes = [ref.Lane(0, 0, rate_0, COLORS, [0xFFFF] * 4), ref.Lane(8, 0, rate_1, COLORS, [0xFFFF] * 4)]
        return ref.Beat(lanes)

    assert ref.slot_cycles(beat(0xA, 0xA), [0] * 64, KEEP) == 4
    assert ref.slot_cycles(beat(0x6, 0x9), [0] * 64, KEEP) == 2
    assert ref.slot_cycles(beat(0x5, 0x5), [0] * 64, KEEP) == 1
    assert ref.slot_cycles(ref.Beat([None, ref.Lane(0, 0, 0xA, COLORS, [0] * 4)]), [0] * 64, KEEP) == 2
    assert ref.slot_cycles(ref.Beat([None, None], store=1), [0] * 64, KEEP) == 1


def test_bank_mapping():
    assert (ref.bank_of(0, 0), ref.address_of(0, 0)) == (0, 0)
    assert (ref.bank_of(2, 0), ref.address_of(2, 0)) == (1, 0)
    assert (ref.bank_of(16, 0), ref.address_of(16, 0)) == (0, 2)
    assert (ref.bank_of(9, 5), ref.address_of(9, 5)) == (0b0010, 9)

    # aligned blocks and drain segments hit distinct banks
    for y in range(0, 64, 4):
        for word in range(0, 29):
            banks = {ref.bank_of(2 * (word + i), y + j) for i in range(4) for j in range(4)}
            assert len(banks) == 16
    for y in range(0, 64, 8):
        for word in range(0, 31):
            assert len({ref.bank_of(2 * (word + i), y + j) for i in range(2) for j in range(8)}) == 16
    for y in range(64):
        for segment in range(4):
            assert len({ref.bank_of(16 * segment + 2 * i, y) for i in range(8)}) == 8


def test_drain_order():
    image = [[(y << 8) | x for x in range(64)] for y in range(64)]
    beats = ref.drain_beats(image)
    assert len(beats) == 256
    assert beats[0] == list(range(16))
    assert beats[5] == [(1 << 8) | x for x in range(16, 32)]
    assert beats[255][15] == (63 << 8) | 63


def test_record_halves():
    record = [0] * 64
    record[0] = 0x1
    record[31] = 0x9
    record[33] = 0xF
    low, high = ref.record_halves(record)
    assert low == 0x1 | (0x9 << 124)
    assert high == 0xF << 4


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
