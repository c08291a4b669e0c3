# =============================================================================
# test_model.py : hand-worked checks of the reference model
# =============================================================================

import math
import random
import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import mcr_model as model
from mcr_model import BIDIRECTIONAL, INTRA, PREDICTED, RESAMPLED, OUTPUT, FORWARD, BACKWARD, Y, CB, CR

STRIDE = 64
SPACING = 0x2000


# =============================================================================
# Helpers
# =============================================================================

def base_of(picture, plane):
    return SPACING * (3 * picture + plane)


def run_picture(mb_words, residual_words=(), width_mb=1, height_mb=1, rounding=0, deblock=0,
                forward=None, backward=None, warp=None, strong=0, revision=model.BASE):
    """Run one small picture with 64-byte strides and return the block and a sample reader."""
    memory = bytearray(9 * SPACING)
    for picture, painter in ((FORWARD, forward), (BACKWARD, backward)):
        if painter is None:
            continue
        for plane in (Y, CB, CR):
            for y in range(SPACING // STRIDE):
                for x in range(STRIDE):
                    memory[base_of(picture, plane) + y * STRIDE + x] = painter(plane, x, y)

    commands = [model.picture_packet(width_mb, height_mb, STRIDE, STRIDE, rounding, deblock, strong)]
    commands += [model.base_packet(picture, plane, base_of(picture, plane))
                 for picture in (OUTPUT, FORWARD, BACKWARD) for plane in (Y, CB, CR)]
    if warp is not None:
        commands += model.warp_packets(*warp)
    commands += mb_words
    block = model.run(commands, residual_words, memory, revision=revision)

    def sample(plane, x, y):
        return block.memory[base_of(OUTPUT, plane) + y * STRIDE + x]

    return block, sample


def flat(value):
    return lambda plane, x, y: value


def small_plane(values, width, height):
    return model.Plane(bytearray(values), 0, width, width, height)


# =============================================================================
# Reconstruction
# =============================================================================

def test_average_before_residual():
    words = model.residual_words([60] * 384)
    _, sample = run_picture([model.mb_packet(BIDIRECTIONAL, 1, 4)], words,
                            forward=flat(100), backward=flat(200))
    assert {sample(plane, x, y) for plane in (Y, CB, CR) for x in range(8) for y in range(8)} == {210}


def test_bidirectional_clips_after_average():
    # Clipping each prediction plus residual first would give 143
    words = model.residual_words([20] * 384)
    _, sample = run_picture([model.mb_packet(BIDIRECTIONAL, 1, 4)], words,
                            forward=flat(250), backward=flat(10))
    assert sample(Y, 3, 3) == 150


def test_bidirectional_average_rounds_up():
    _, sample = run_picture([model.mb_packet(BIDIRECTIONAL, 0, 4)], forward=flat(100), backward=flat(201))
    assert sample(Y, 0, 0) == 151


def test_residual_clip_limits():
    values = [-512, -1, 0, 255, 256, 511] * 64
    _, sample = run_picture([model.mb_packet(INTRA, 1, 4)], model.residual_words(values))
    assert [sample(Y, x, 0) for x in range(6)] == [0, 0, 0, 255, 255, 255]


def test_residual_word_layout():
    word = 3 << 30 | 0x1FF << 20 | 0x200 << 10 | 0x3FF
    assert model.unpack_residuals([word]) == [-1, -512, 511]


def test_residual_order_luma_then_chroma():
    values = [0] * 384
    values[255] = 11
    values[256] = 22
    values[320] = 33
    _, sample = run_picture([model.mb_packet(INTRA, 1, 4)], model.residual_words(values))
    assert (sample(Y, 15, 15), sample(CB, 0, 0), sample(CR, 0, 0)) == (11, 22, 33)


def test_uncoded_macroblock_takes_no_residuals():
    words = model.residual_words([7] * 384)
    block, sample = run_picture([model.mb_packet(PREDICTED, 0, 4), model.mb_packet(INTRA, 0, 4)],
                                words, width_mb=2, forward=flat(90))
    assert (sample(Y, 0, 0), sample(Y, 16, 0), block.residual_index) == (90, 7, 128)


# =============================================================================
# Interpolation
# =============================================================================

@pytest.mark.parametrize("rnd", [0, 1])
def test_half_pel_matches_h263_rounding(rnd):
    generator = random.Random(rnd)
    for _ in range(2000):
        a, b, c, d = (generator.randrange(256) for _ in range(4))
        plane = small_plane([a, b, c, d], 2, 2)
        assert model.interpolate(plane, 8, 0, rnd) == (a + b + 1 - rnd) >> 1
        assert model.interpolate(plane, 0, 8, rnd) == (a + c + 1 - rnd) >> 1
        assert model.interpolate(plane, 8, 8, rnd) == (a + b + c + d + 2 - rnd) >> 2


def test_sixteenth_pel_weights():
    plane = small_plane([0, 160, 32, 192], 2, 2)
    assert model.interpolate(plane, 4, 0, 0) == 40
    assert model.interpolate(plane, 0, 0, 1) == 0
    assert model.interpolate(plane, 4, 12, 0) == 64


def test_taps_clamped_to_plane():
    plane = small_plane(range(16), 4, 4)
    assert model.interpolate(plane, -2032, -2032, 0) == 0
    assert model.interpolate(plane, 2032, -2032, 0) == 3
    assert model.interpolate(plane, -2032, 2032, 0) == 12
    assert model.interpolate(plane, 16 * 3 + 8, 16 * 3 + 8, 0) == 15


def test_chroma_vector_halved_toward_minus_infinity():
    # A vector of -1/16 pel stays -1/16 in chroma rather than rounding to 0
    _, sample = run_picture([model.mb_packet(PREDICTED, 0, 4, mvf=(-1, 0))],
                            forward=lambda plane, x, y: 16 * x & 255)
    assert sample(CB, 1, 0) == 15
    assert sample(Y, 1, 0) == 15
    assert sample(CB, 0, 0) == 0


def test_chroma_of_odd_half_pels_at_half_pel():
    assert [model.chroma_vector(mv) for mv in (8, 24, -8, -24, 16, 9, -20)] == [8, 8, -8, -8, 8, 4, -10]
    _, sample = run_picture([model.mb_packet(PREDICTED, 0, 4, mvf=(8, 0))],
                            forward=lambda plane, x, y: 160 if (plane, x, y) == (CB, 1, 0) else 0)
    assert sample(CB, 0, 0) == 80


def test_identity_warp_matches_vector():
    # An origin of 3.75 pel equals a forward vector of 60/16 in both planes.
    # An odd number of half-pels would not, because the vector's chroma moves
    # to the half pel and the origin's does not.
    texture = lambda plane, x, y: (37 * x + 91 * y + 50 * plane) & 255
    warp = (3 * 4096 + 3072, -(4096 + 1024), 4096, 0, 0, 4096)
    _, warped = run_picture([model.mb_packet(RESAMPLED, 0, 4)], forward=texture, warp=warp)
    _, moved = run_picture([model.mb_packet(PREDICTED, 0, 4, mvf=(60, -20))], forward=texture)
    for plane in (Y, CB, CR):
        for y in range(8):
            for x in range(8):
                assert warped(plane, x, y) == moved(plane, x, y)


# =============================================================================
# Resampling at extreme terms
# =============================================================================

def ramp(plane, x, y):
    return (3 * x + y) & 255


# Worked by hand on a 4 by 4 macroblock picture of the ramp 3x + y, so that
# P = 3·xi + yi + ((48·fx + 16·fy + 128 - rnd) >> 8) wherever no tap is clamped
HAND_SAMPLES = [
    # largest reduction along x: X16 = 98301 >> 8 = 383, xi 23, fx 15
    ((0, 0, 32767, 0, 0, 4096), Y, 3, 5, 77),
    # largest mirrored reduction: X16 = (247652 - 163840) >> 8 = 327, xi 20, fx 7
    ((247652, 0, -32768, 0, 0, 4096), Y, 5, 2, 63),
    # largest shear of x along y: X16 = (8192 + 196602) >> 8 = 799, xi 49, fx 15
    ((0, 0, 4096, 32767, 0, 4096), Y, 2, 6, 156),
    # largest negative shear of y along x: Y16 = (167168 - 98304 + 4096) >> 8 = 285, yi 17, fy 13
    ((0, 167168, 4096, 0, -32768, 4096), Y, 3, 1, 27),
    # enlargement by 4: X16 = 188 (xi 11, fx 12), Y16 = 372 (yi 23, fy 4)
    ((40960, 81920, 1024, 0, 0, 1024), Y, 7, 13, 59),
    # far outside: X16 = 8063 and Y16 = -128 clamp to column 63 and row 0
    ((0, 0, 32767, 0, 0, -32768), Y, 63, 1, 189),
    # chroma origin -4097 >>> 1 = -2049: X16 = 10239 >> 8 = 39, xi 2, fx 7, rows clamped to 0
    ((-4097, 0, 4096, 32767, -32768, 4096), CB, 3, 0, 7),
    # the same luma sample: X16 = 8191 >> 8 = 31, xi 1, fx 15
    ((-4097, 0, 4096, 32767, -32768, 4096), Y, 3, 0, 6),
]


def hand_sample_misses():
    misses = []
    for warp, plane, x, y, value in HAND_SAMPLES:
        mbs = [model.mb_packet(RESAMPLED, 0, 4)] * 16
        _, sample = run_picture(mbs, width_mb=4, height_mb=4, forward=ramp, warp=warp)
        if sample(plane, x, y) != value:
            misses.append((warp, plane, x, y, value, sample(plane, x, y)))
    return misses


def test_extreme_terms_match_hand_values():
    assert hand_sample_misses() == []


@pytest.mark.parametrize("shift", [7, 9])
def test_hand_values_catch_a_wrong_shift(monkeypatch, shift):
    monkeypatch.setattr(model, "WARP_SHIFT", shift)
    assert len(hand_sample_misses()) >= len(HAND_SAMPLES) - 1


@pytest.mark.parametrize("terms, corner, result", [
    ((-(1 << 23), -32768, -32768), 511, -163584),
    (((1 << 23) - 1, 32767, 32767), 511, 163580),
    ((-1, 0, 0), 0, -1),
])
def test_largest_coordinate_sums(terms, corner, result):
    # The luma sum reaches about 41.9 million at the last sample of a 512 by
    # 512 picture, beyond a 26-bit signed range
    wx0, wxx, wxy = terms
    config = model.Config(wx0=wx0, wxx=wxx, wxy=wxy, wy0=wx0, wyx=wxx, wyy=wxy)
    assert model.warp_coordinates(config, Y, corner, corner) == (result, result)


# =============================================================================
# Deblocking
# =============================================================================

@pytest.mark.parametrize("line, strength, result", [
    ((100, 100, 110, 110), 4, (101, 103, 107, 109)),
    ((100, 100, 116, 116), 4, (101, 102, 114, 115)),
    ((116, 116, 100, 100), 4, (115, 114, 102, 101)),
    ((50, 50, 150, 150), 4, (50, 50, 150, 150)),
    ((128, 255, 255, 0), 12, (124, 255, 247, 4)),
    ((0, 0, 0, 1), 1, (0, 0, 1, 1)),
])
def test_filter_line(line, strength, result):
    assert model.filter_line(*line, strength) == result


def test_strength_table():
    assert [model.STRENGTH[quant] for quant in (1, 3, 9, 10, 16, 17, 20, 31)] == [1, 2, 4, 5, 7, 8, 9, 12]
    assert len(model.STRENGTH) == 32


@pytest.mark.parametrize("quant, result", [
    ([[1, 31]], [101, 103, 107, 109]),
    ([[31, 1]], [100, 100, 110, 110]),
])
def test_strength_from_macroblock_holding_c(quant, result):
    samples = bytearray(100 if x < 16 else 110 for y in range(16) for x in range(32))
    model.deblock_plane(samples, 32, 16, 16, quant)
    assert list(samples[14:18]) == result


def test_vertical_edges_before_horizontal():
    quadrants = {(0, 0): 100, (1, 0): 110, (0, 1): 120, (1, 1): 120}
    samples = bytearray(quadrants[(x // 8, y // 8)] for y in range(16) for x in range(16))
    model.deblock_plane(samples, 16, 16, 16, [[8]])
    expected = {(6, 7): 102, (7, 6): 104, (7, 9): 119, (8, 6): 109, (8, 7): 111, (8, 9): 118,
                (0, 7): 101, (0, 8): 119, (0, 0): 100}
    assert {point: samples[point[1] * 16 + point[0]] for point in expected} == expected


def test_quant_zero_reported_and_used_as_one():
    values = [(x * 40) % 256 for x in range(384)]
    zero, zero_sample = run_picture([model.mb_packet(INTRA, 1, 0)], model.residual_words(values), deblock=1)
    one, one_sample = run_picture([model.mb_packet(INTRA, 1, 1)], model.residual_words(values), deblock=1)
    assert zero.errors == [model.ERR_QUANT] and one.errors == []
    assert all(zero_sample(Y, x, y) == one_sample(Y, x, y) for x in range(16) for y in range(16))


# =============================================================================
# Strong filter
# =============================================================================

# Lines p3 p2 p1 p0 q0 q1 q2 q3 worked by hand, at and beside each threshold
STRONG_LINES = [
    # strong, T = 12, step 10: corrections 1, 3 and 4
    ((100, 100, 100, 100, 110, 110, 110, 110), 9, (100, 101, 103, 104, 106, 107, 109, 110)),
    ((110, 110, 110, 110, 100, 100, 100, 100), 9, (110, 109, 107, 106, 104, 103, 101, 100)),
    # activity 11 against T = 12 is strong, 12 falls back to the normal filter (S = 4)
    ((101, 104, 104, 100, 110, 112, 110, 110), 9, (101, 105, 107, 104, 106, 109, 109, 110)),
    ((100, 104, 104, 100, 110, 112, 110, 110), 9, (100, 104, 106, 104, 106, 110, 110, 110)),
    # step 5 against 2T = 6 is strong, 6 falls back (S = 1, d = 2 gives no change)
    ((50, 50, 50, 50, 55, 55, 55, 55), 1, (50, 51, 51, 52, 53, 54, 54, 55)),
    ((50, 50, 50, 50, 56, 56, 56, 56), 1, (50, 50, 50, 50, 56, 56, 56, 56)),
    # top of the table, T = 40: step 79 is strong, 80 falls back (S = 12, d = 29 gives none)
    ((100, 100, 100, 100, 179, 179, 179, 179), 31, (100, 110, 120, 130, 149, 159, 169, 179)),
    ((100, 100, 100, 100, 180, 180, 180, 180), 31, (100, 100, 100, 100, 180, 180, 180, 180)),
    # clipping at both ends, T = 26
    ((240, 252, 252, 240, 255, 255, 255, 255), 16, (240, 254, 255, 246, 249, 251, 253, 255)),
    ((15, 3, 3, 15, 0, 0, 0, 0), 16, (15, 1, 0, 9, 6, 4, 2, 0)),
    # no step, no change
    ((7, 9, 9, 9, 9, 9, 9, 7), 20, (7, 9, 9, 9, 9, 9, 9, 7)),
]


@pytest.mark.parametrize("line, quant, result", STRONG_LINES)
def test_strong_line(line, quant, result):
    assert model.strong_line(line, quant) == result


def test_strong_strength_table():
    table = model.STRONG_STRENGTH
    assert len(table) == 32
    assert [table[quant] for quant in (1, 8, 9, 14, 20, 21, 22, 30, 31)] == [3, 10, 12, 22, 34, 35, 35, 39, 40]
    assert all(table[quant] <= table[quant + 1] for quant in range(1, 31))


def test_strong_lines_detect_a_table_off_by_one(monkeypatch):
    # The hand-worked lines must fail against a table shifted by one quantizer
    shifted = (0,) + model.STRONG_STRENGTH[2:] + (model.STRONG_STRENGTH[31],)
    monkeypatch.setattr(model, "STRONG_STRENGTH", shifted)
    misses = [line for line, quant, result in STRONG_LINES if model.strong_line(line, quant) != result]
    assert len(misses) >= 2


def test_strong_line_is_mirror_symmetric():
    generator = random.Random(5)
    strong = 0
    for _ in range(5000):
        quant = generator.randint(1, 31)
        level = generator.randint(0, 255)
        step = generator.randint(-80, 80)
        line = tuple(model.clip(level + generator.randint(-2, 2) + (step if index > 3 else 0))
                     for index in range(8))
        counts = Counter()
        forward = model.strong_line(line, quant, counts)
        if counts[("strong",)]:
            strong += 1
            assert model.strong_line(line[::-1], quant) == forward[::-1]
    assert strong > 1000


def test_strong_line_changes_three_samples_a_side():
    generator = random.Random(6)
    for _ in range(5000):
        line = tuple(generator.randint(0, 255) if generator.random() < 0.3 else 128 for _ in range(8))
        result = model.strong_line(line, generator.randint(1, 31))
        assert (result[0], result[7]) == (line[0], line[7])


def definition_deblock(samples, width, height, mb_size, quant, intra):
    """The two-step definition: every edge of a direction reads the picture as it was
    before that direction, and the results are written afterwards."""
    for vertical in (True, False):
        source = bytes(samples)
        across = width if vertical else height
        along = height if vertical else width
        for edge in range(8, across, 8):
            for position in range(along):
                x, y = (edge, position) if vertical else (position, edge)
                mbx, mby = x // mb_size, y // mb_size
                other = (mby, mbx - 1) if vertical else (mby - 1, mbx)
                step = 1 if vertical else width
                strong = edge % mb_size == 0 and (intra[mby][mbx] or intra[other[0]][other[1]])
                reach = 4 if strong else 2
                addresses = [y * width + x + step * offset for offset in range(-reach, reach)]
                line = [source[address] for address in addresses]
                if strong:
                    result = model.strong_line(line, quant[mby][mbx])
                else:
                    result = model.filter_line(*line, model.STRENGTH[quant[mby][mbx]])
                for address, value in zip(addresses, result):
                    samples[address] = value


@pytest.mark.parametrize("seed", range(6))
def test_in_place_filter_matches_definition(seed):
    generator = random.Random(seed)
    width_mb, height_mb = generator.randint(1, 4), generator.randint(1, 4)
    quant = [[generator.randint(1, 31) for _ in range(width_mb)] for _ in range(height_mb)]
    intra = [[generator.random() < 0.5 for _ in range(width_mb)] for _ in range(height_mb)]
    for mb_size in (16, 8):
        width, height = mb_size * width_mb, mb_size * height_mb
        levels = [generator.randint(60, 190) for _ in range(width_mb * height_mb * 4)]
        samples = bytearray(model.clip(levels[(y // 8) * 2 * width_mb + x // 8 if mb_size == 16 else
                                              (y // 8) * width_mb + x // 8] + generator.randint(-3, 3))
                            for y in range(height) for x in range(width))
        expected = bytearray(samples)
        definition_deblock(expected, width, height, mb_size, quant, intra)
        model.deblock_plane(samples, width, height, mb_size, quant, intra)
        assert samples == expected


def intra_beside_predicted(strong, revision, deblock=1, left=model.INTRA, right=PREDICTED,
                           left_quant=4, right_quant=9):
    """Two macroblocks, 100 on the left and 110 on the right, intra or
    predicted from a zero reference."""
    values = [100] * 256 + [100] * 128
    words = model.residual_words(values) + model.residual_words([value + 10 for value in values])
    return run_picture([model.mb_packet(left, 1, left_quant), model.mb_packet(right, 1, right_quant)],
                       words, width_mb=2, deblock=deblock, strong=strong, revision=revision,
                       forward=flat(0))


def test_strong_edge_next_to_intra():
    _, sample = intra_beside_predicted(1, model.FINAL)
    # Quantizer 9 on the right gives T = 12, and the chroma edge lies at x = 8
    assert [sample(Y, x, 5) for x in range(12, 20)] == [100, 101, 103, 104, 106, 107, 109, 110]
    assert [sample(CB, x, 5) for x in range(4, 12)] == [100, 101, 103, 104, 106, 107, 109, 110]


def test_strong_edge_when_only_the_right_is_intra():
    _, sample = intra_beside_predicted(1, model.FINAL, left=PREDICTED, right=model.INTRA)
    assert [sample(Y, x, 5) for x in range(12, 20)] == [100, 101, 103, 104, 106, 107, 109, 110]


def test_normal_edge_between_predicted_macroblocks():
    _, strong = intra_beside_predicted(1, model.FINAL, left=PREDICTED)
    _, normal = intra_beside_predicted(0, model.FINAL, left=PREDICTED)
    assert [strong(Y, x, 5) for x in range(12, 20)] == [normal(Y, x, 5) for x in range(12, 20)]
    assert [strong(Y, x, 5) for x in range(12, 20)] == [100, 100, 101, 103, 107, 109, 110, 110]


def test_strong_quantizer_from_macroblock_holding_q0():
    # Quantizer 1 on the right gives T = 3, so step 10 falls back to the normal filter
    _, sample = intra_beside_predicted(1, model.FINAL, left_quant=31, right_quant=1)
    assert [sample(Y, x, 5) for x in range(12, 20)] == [100, 100, 100, 100, 110, 110, 110, 110]


def test_strong_bit_ignored_by_base_revision():
    _, base = intra_beside_predicted(1, model.BASE)
    _, plain = intra_beside_predicted(0, model.FINAL)
    for plane, size in ((Y, 16), (CB, 8), (CR, 8)):
        for y in range(size):
            assert [base(plane, x, y) for x in range(2 * size)] == [plain(plane, x, y) for x in range(2 * size)]


def test_strong_needs_deblock():
    _, sample = intra_beside_predicted(1, model.FINAL, deblock=0)
    assert [sample(Y, x, 5) for x in range(12, 20)] == [100] * 4 + [110] * 4


def test_strong_horizontal_edge():
    values = [100] * 256 + [100] * 128
    words = model.residual_words(values) + model.residual_words([value + 10 for value in values])
    _, sample = run_picture([model.mb_packet(PREDICTED, 1, 4), model.mb_packet(model.INTRA, 1, 9)],
                            words, height_mb=2, deblock=1, strong=1, revision=model.FINAL,
                            forward=flat(0))
    assert [sample(Y, 3, y) for y in range(12, 20)] == [100, 101, 103, 104, 106, 107, 109, 110]
    assert [sample(CR, 3, y) for y in range(4, 12)] == [100, 101, 103, 104, 106, 107, 109, 110]


# =============================================================================
# Damaged pictures
# =============================================================================

REVISIONS = (model.BASE, model.FINAL, model.ECO1, model.ECO2, model.ECO3)
ECO_REVISIONS = model.ECO_REVISIONS
ECO_NAMES = ["eco1", "eco2", "eco3"]

# Events of one picture as (lost writes, failed writes, failed reads), and
# sts_pic_damaged on the base, final, ECO 1, ECO 2 and ECO 3 revisions
DAMAGE_RULE = [
    ("clean", (0, 0, 0), (False, False, False, False, False)),
    ("failed write", (0, 1, 0), (False, False, True, True, True)),
    ("failed read", (0, 0, 1), (False, False, True, True, True)),
    ("memory reset", (3, 0, 0), (True, True, True, True, True)),
    ("failed write and memory reset", (1, 1, 0), (True, True, True, True, True)),
    ("four failed beats of one fill", (0, 0, 4), (False, False, True, True, True)),
    ("failed write and failed read", (0, 2, 1), (False, False, True, True, True)),
]


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
@pytest.mark.parametrize("name, events, damaged", DAMAGE_RULE, ids=[row[0] for row in DAMAGE_RULE])
def test_picture_damaged(name, events, damaged, revision):
    assert model.picture_damaged(revision, *events) == damaged[revision]


def two_pictures(revision, first_events):
    commands = [model.picture_packet(1, 1, STRIDE, STRIDE, picture_id=7), model.mb_packet(PREDICTED, 0, 4),
                model.picture_packet(1, 1, STRIDE, STRIDE, picture_id=8), model.mb_packet(PREDICTED, 0, 4)]
    return model.run(commands, (), bytearray(4096), revision=revision, events={0: first_events})


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
@pytest.mark.parametrize("name, events, damaged", DAMAGE_RULE[1:], ids=[row[0] for row in DAMAGE_RULE[1:]])
def test_damage_stays_with_its_picture(name, events, damaged, revision):
    block = two_pictures(revision, model.PictureEvents(*events))
    assert block.picture_ids == [7, 8]
    assert block.damaged == [damaged[revision], False]


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
def test_clean_pictures_not_damaged(revision):
    assert two_pictures(revision, model.PictureEvents()).damaged == [False, False]


@pytest.mark.parametrize("revision", ECO_REVISIONS, ids=ECO_NAMES)
def test_eco_revision_reconstructs_as_final(revision):
    _, eco = intra_beside_predicted(1, revision)
    _, final = intra_beside_predicted(1, model.FINAL)
    for plane, size in ((Y, 16), (CB, 8), (CR, 8)):
        for y in range(size):
            assert [eco(plane, x, y) for x in range(2 * size)] == [final(plane, x, y) for x in range(2 * size)]


# =============================================================================
# Configuration
# =============================================================================

def test_reset_configuration():
    config = model.Block(bytes(64)).config
    assert (config.width_mb, config.height_mb, config.luma_stride, config.chroma_stride) == (1, 1, 64, 64)
    assert (config.wxx, config.wyy, config.wxy, config.wyx, config.wx0, config.wy0) == (4096, 4096, 0, 0, 0, 0)
    assert config.bases == [[0, 0, 0]] * 3


def test_configuration_errors_drop_packets():
    block = model.Block(bytes(64))
    packets = [
        (0x0123456789ABCDEF, model.ERR_OPCODE),
        (model.picture_packet(0, 9, 192, 128, rounding=1), model.ERR_SIZE),
        (model.picture_packet(11, 33, 192, 128, rounding=1), model.ERR_SIZE),
        (model.picture_packet(11, 9, 128, 128, rounding=1), model.ERR_STRIDE),
        (model.picture_packet(11, 9, 192, 64, rounding=1), model.ERR_STRIDE),
        (model.base_packet(OUTPUT, Y, 0x1020), model.ERR_BASE),
    ]
    for word, code in packets:
        block.command(word)
    assert block.errors == [code for _, code in packets]
    assert block.config == model.Config()


@pytest.mark.parametrize("lanes", [3, 4])
@pytest.mark.parametrize("terms", [
    (-32768, -32768, -32768, -32768),
    (32767, 32767, 32767, 32767),
    (-32768, 32767, 0, 1),
    (0, -32768, 32767, -1),
])
def test_every_warp_term_accepted(lanes, terms):
    block = model.Block(bytes(64), lanes=lanes)
    for word in model.warp_packets(-(1 << 23), (1 << 23) - 1, *terms):
        block.command(word)
    config = block.config
    assert block.errors == []
    assert (config.wx0, config.wy0, config.wxx, config.wxy, config.wyx, config.wyy) == \
        (-(1 << 23), (1 << 23) - 1, *terms)


@pytest.mark.parametrize("lanes, wxx, wyx, refused", [
    (5, 32767, 32767, True),
    (5, -31745, -23553, True),
    (5, 31744, 32767, False),
    (5, 32767, 23552, False),
    (5, -32768, 0, False),
    (6, 0, 31949, True),
    (6, 0, -31949, True),
    (6, 4096, 31948, False),
    (6, 25396, 18842, True),
    (6, -25396, -18842, True),
    (6, 25395, 31948, False),
    (6, -32768, 18841, False),
    (3, -32768, -32768, False),
    (4, 32767, 32767, False),
])
def test_warp1_refused_only_where_a_group_needs_too_many_tiles(lanes, wxx, wyx, refused):
    block = model.Block(bytes(64), lanes=lanes)
    block.command(model.warp_packets(0, 0, wxx, 1000, wyx, 4096)[1])
    terms = (block.config.wxx, block.config.wxy, block.config.wyx)
    if refused:
        assert block.errors == [model.ERR_WARP] and terms == (4096, 0, 0)
    else:
        assert block.errors == [] and terms == (wxx, 1000, wyx)


@pytest.mark.parametrize("lanes", [5, 6])
def test_warp2_never_refused(lanes):
    block = model.Block(bytes(64), lanes=lanes)
    block.command(model.warp_packets(0, 0, 4096, 0, 0, -32768)[2])
    assert block.errors == [] and block.config.wyy == -32768


def test_configuration_inside_picture_is_refused():
    block = model.Block(bytes(4096))
    block.command(model.picture_packet(2, 1, 64, 64))
    block.command(model.mb_packet(PREDICTED, 0, 4))
    with pytest.raises(model.StreamError):
        block.command(model.picture_packet(1, 1, 64, 64))


# =============================================================================
# Strong filter cases
# =============================================================================

CASES = Path(__file__).resolve().parent / "cases"


@pytest.mark.parametrize("name", ["strong", "strong_edges", "strong_base"])
def test_strong_case_matches_model(name):
    ok, summary = model.check_case(CASES / name)
    assert ok, summary


@pytest.mark.parametrize("name, revision", [("strong", model.BASE), ("strong_edges", model.BASE),
                                            ("strong_base", model.FINAL)])
def test_strong_case_tells_the_revisions_apart(name, revision):
    ok, summary = model.check_case(CASES / name, revision)
    assert not ok and "words differ" in summary


@pytest.mark.parametrize("revision", ECO_REVISIONS, ids=ECO_NAMES)
@pytest.mark.parametrize("name", ["strong", "strong_edges"])
def test_strong_case_matches_eco_revision(name, revision):
    ok, summary = model.check_case(CASES / name, revision)
    assert ok, summary


# =============================================================================
# BASE select 3
# =============================================================================

SELECTS = [
    ("picture 3", (3, Y)),
    ("plane 3", (FORWARD, 3)),
    ("both 3", (3, 3)),
]


def select_errors(revision, count=1):
    return [model.ERR_SELECT] * count if revision in (model.ECO2, model.ECO3) else []


def commands_on(revision, words):
    block = model.Block(bytes(64), revision=revision)
    for word in words:
        block.command(word)
    return block


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
@pytest.mark.parametrize("name, select", SELECTS, ids=[row[0] for row in SELECTS])
def test_select_three_dropped(name, select, revision):
    block = commands_on(revision, [model.base_packet(*select, 0x1000)])
    assert block.errors == select_errors(revision)
    assert block.config == model.Config()


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
@pytest.mark.parametrize("name, select", SELECTS, ids=[row[0] for row in SELECTS])
def test_misaligned_select_three_reports_alignment(name, select, revision):
    block = commands_on(revision, [model.base_packet(*select, 0x1020)])
    assert block.errors == [model.ERR_BASE]
    assert block.config == model.Config()


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
def test_good_base_after_bad(revision):
    block = commands_on(revision, [model.base_packet(FORWARD, CB, 0x1000),
                                   model.base_packet(FORWARD, 3, 0x2000),
                                   model.base_packet(3, CB, 0x2000)])
    kept = block.config.bases[FORWARD][CB]
    block.command(model.base_packet(FORWARD, CB, 0x3000))
    assert (kept, block.config.bases[FORWARD][CB]) == (0x1000, 0x3000)
    assert block.errors == select_errors(revision, 2)


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
def test_select_three_in_order_with_other_errors(revision):
    commands = [0x6000000000000001,
                model.base_packet(3, Y, 0x40),
                model.picture_packet(1, 1, STRIDE, STRIDE, picture_id=7),
                model.mb_packet(PREDICTED, 0, 0),
                model.base_packet(OUTPUT, 3, 0x40),
                model.picture_packet(1, 1, STRIDE, STRIDE, picture_id=8),
                model.mb_packet(PREDICTED, 0, 4)]
    block = model.run(commands, (), bytearray(4096), revision=revision)
    if revision in (model.ECO2, model.ECO3):
        assert block.errors == [model.ERR_OPCODE, model.ERR_SELECT, model.ERR_QUANT, model.ERR_SELECT]
    else:
        assert block.errors == [model.ERR_OPCODE, model.ERR_QUANT]
    assert block.picture_ids == [7, 8] and block.damaged == [False, False]


def test_select_three_changes_no_picture():
    # Select 3 packets that would move the output luma plane to 0x800
    commands = [model.picture_packet(1, 1, STRIDE, STRIDE),
                model.base_packet(OUTPUT, Y, 0x400),
                model.base_packet(OUTPUT, 3, 0x800),
                model.base_packet(3, Y, 0x800),
                model.mb_packet(INTRA, 1, 4)]
    words = model.residual_words([90] * 384)
    eco1 = model.run(commands, words, bytearray(4096), revision=model.ECO1)
    eco2 = model.run(commands, words, bytearray(4096), revision=model.ECO2)
    assert eco2.memory == eco1.memory
    assert eco2.memory[0x400] == 90 and eco2.memory[0x800] == 0


def case_block(name, revision):
    folder = CASES / name
    info = model.hex_values(folder / "info.hex")
    block = model.run(model.hex_values(folder / "cmd.hex"), model.hex_values(folder / "res.hex"),
                      model.load_memory(folder / "mem.hex", info[6]), revision=revision)
    return block, model.hex_values(folder / "errors.hex")


def test_errors_case_on_eco2():
    # The case sends its two select 3 packets right after its two misaligned
    # bases, and its expected errors are those of the base and final revisions
    eco1, expected = case_block("errors", model.ECO1)
    eco2, _ = case_block("errors", model.ECO2)
    after = len(expected) - expected[::-1].index(model.ERR_BASE)
    assert eco1.errors == expected
    assert eco2.errors == expected[:after] + [model.ERR_SELECT] * 2 + expected[after:]
    assert eco2.memory == eco1.memory


# =============================================================================
# Memory error reports
# =============================================================================

READ = model.ERR_READ_RESP
WRITE = model.ERR_WRITE_RESP
LOST = model.ERR_MEM_RESET
OPCODE = model.ERR_OPCODE


def quiet(count):
    return [{} for _ in range(count)]


def reports(revision, edges):
    return model.error_reports(revision, edges)


def codes(port):
    return [code for code in port.reports if code is not None]


def greedy_arrivals(limit, start, span):
    """Edges of the most arrivals that keep limit(n) over every n consecutive edges."""
    edges = []
    for edge in range(start, start + span):
        trial = edges + [edge]
        if all(sum(1 for taken in trial if taken > edge - n) <= limit(n)
               for n in range(1, edge - start + 2)):
            edges.append(edge)
    return edges


def read_limit(n):
    return math.floor(0.752 * n + 2)


def write_limit(n):
    return min(read_limit(n), math.floor(0.188 * n + 11))


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
def test_consecutive_failures_without_a_wait(revision):
    port = reports(revision, [{"read": True}, {"write": True}, {"read": True}] + quiet(2))
    assert port.reports == [None, READ, WRITE, READ, None]
    assert port.peak["total"] == 0


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
def test_command_error_at_edge_n_plus_3(revision):
    port = reports(revision, [{}, {"packet": OPCODE}] + quiet(4))
    assert port.reports == [None] * 4 + [OPCODE, None]
    assert port.ready == [False, True, False, True, True, True]


def test_eco2_merges_where_eco3_reports_every_beat():
    # A failed beat waits behind error 1 at edge 4 and a second one follows it
    edges = [{}, {"packet": OPCODE}, {}, {"read": True}, {"read": True}] + quiet(4)
    assert reports(model.ECO2, edges).reports[4:] == [OPCODE, READ, None, None, None]
    assert reports(model.ECO3, edges).reports[4:] == [OPCODE, READ, READ, None, None]


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
def test_order_in_one_cycle(revision):
    edges = [{}, {"packet": OPCODE}, {}, {"read": True, "write": True, "reset": True}] + quiet(5)
    assert reports(revision, edges).reports[4:] == [OPCODE, LOST, WRITE, READ, None]


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
def test_port_closed_while_an_error_waits(revision):
    # The error waits from edge 4, and is reported at 5 to 7 in order
    edges = [{}, {"packet": OPCODE}, {}, {"read": True, "write": True, "reset": True}] + quiet(5)
    port = reports(revision, edges)
    closed = revision == model.ECO3
    assert port.ready[4:] == [True, not closed, not closed, not closed, True]

    late_packet = edges[:5] + [{"packet": 0}] + quiet(3)
    if closed:
        with pytest.raises(model.StreamError, match="cmd_ready low"):
            reports(revision, late_packet)
    else:
        assert codes(reports(revision, late_packet)) == [OPCODE, LOST, WRITE, READ]


def worst_wait(revision):
    """Two bad packets, a memory reset and failed responses at the rates of the ports."""
    read_edges = greedy_arrivals(read_limit, 3, 40)
    write_edges = greedy_arrivals(write_limit, 3, 40)
    edges = [{"packet": OPCODE if edge in (1, 3) else None, "read": edge in read_edges,
              "write": edge in write_edges, "reset": edge == 4} for edge in range(80)]
    return reports(revision, edges), len(read_edges), len(write_edges)


def test_waiting_counts_reach_their_bounds():
    port, reads, writes = worst_wait(model.ECO3)
    assert port.peak["total"] == model.WAITING_BOUND
    assert port.peak[WRITE] == model.WRITE_WAITING_BOUND
    assert Counter(codes(port)) == {OPCODE: 2, LOST: 1, WRITE: writes, READ: reads}

    # The port stays closed from edge 5 to the last waiting report
    last = max(edge for edge, code in enumerate(port.reports) if code is not None)
    assert not any(port.ready[5:last + 1]) and all(port.ready[last + 1:])


def test_eco2_loses_reports_of_the_worst_wait():
    eco2, reads, writes = worst_wait(model.ECO2)
    assert Counter(codes(eco2))[READ] < reads and Counter(codes(eco2))[WRITE] < writes
    assert eco2.peak["total"] <= 3


def test_arrivals_beyond_the_port_rates_break_the_bound():
    edges = [{}, {"packet": OPCODE}] + [{"read": True, "write": True} for _ in range(30)]
    with pytest.raises(model.StreamError, match="beyond the rates"):
        reports(model.ECO3, edges)


def test_write_responses_behind_resets_break_the_bound():
    # Error 8 in every cycle is far beyond one a memory reset
    edges = [{"write": True, "reset": True} for _ in range(5)] + quiet(8)
    with pytest.raises(model.StreamError, match="beyond the rates"):
        reports(model.ECO3, edges)
    assert codes(reports(model.ECO3, edges[:3] + quiet(8))) == [LOST] * 3 + [WRITE] * 3


@pytest.mark.parametrize("revision", REVISIONS, ids=model.REVISION_NAMES)
def test_core_reset_clears_waiting_reports(revision):
    edges = [{}, {"packet": OPCODE}, {}, {"read": True, "write": True}, {"read": True},
             {}, {"core_reset": True}] + quiet(4)
    port = reports(revision, edges)
    assert port.reports == [None] * 4 + [OPCODE, WRITE, None] + [None] * 4
    assert port.ready[6:] == [False, False, True, True, True]

    # Without the reset, the waiting beats are reported at edges 6 and 7 in ECO 3
    kept = reports(revision, edges[:6] + quiet(5)).reports[6:8]
    assert kept == ([READ, READ] if revision == model.ECO3 else [READ, None])
    assert sum(port.waiting.values()) == 0


@pytest.mark.parametrize("revision, expected", [
    (model.ECO2, [OPCODE, WRITE, OPCODE, LOST, READ]),
    (model.ECO3, [OPCODE, WRITE, OPCODE, LOST, WRITE, READ, READ]),
], ids=["eco2", "eco3"])
def test_memory_reset_while_read_and_write_errors_wait(revision, expected):
    # Error 8 of edge 5 goes ahead of the write and read errors that wait
    edges = [{}, {"packet": OPCODE}, {}, {"packet": OPCODE, "read": True, "write": True},
             {"read": True, "write": True}, {"reset": True}] + quiet(6)
    port = reports(revision, edges)
    assert port.reports[4:11] == expected + [None] * (7 - len(expected))
