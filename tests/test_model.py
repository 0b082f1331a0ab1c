import pathlib
import subprocess
import sys
from fractions import Fraction

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import bayadere_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"


def sad_table(fill=1000, **entries):
    table = np.full((17, 9), fill, np.int64)
    for key, value in entries.items():
        dx, dy = parse_candidate(key)
        table[dy + 8, dx + 4] = value
    return table


def parse_candidate(key):
    """'p1_m3' is dx = +1, dy = -3."""
    def number(text):
        return int(text[1:]) * (-1 if text[0] == "m" else 1)
    lateral, axial = key.split("_")
    return number(lateral), number(axial)


def vector(table, sad_shift=8):
    vx, vy, minimum, index = model.tile_vector(table, sad_shift)
    return int(vx), int(vy), int(minimum), int(index)


# MINIMUM AND TIE ORDER

@pytest.mark.parametrize("entries, expected", [
    ({"p4_p8": 5, "p0_p0": 6}, (4, 8)),
    ({}, (0, 0)),
    ({"m1_p0": 7, "p1_p0": 7}, (-1, 0)),
    ({"p1_p0": 7, "m1_p0": 7, "p0_p1": 7, "p0_m1": 7}, (0, -1)),
    ({"p3_m2": 7, "m1_m1": 7}, (-1, -1)),
    ({"m1_p2": 7, "p2_m1": 7}, (2, -1)),
    ({"m4_p0": 7, "p0_m4": 7, "p4_p0": 7}, (0, -4)),
    ({"p4_m8": 7, "m4_m8": 7, "m4_p8": 7}, (-4, -8)),
])
def test_minimum_tie_order(entries, expected):
    dx, dy, minimum = model.find_minimum(sad_table(**entries))
    assert (int(dx), int(dy)) == expected


def test_minimum_over_tiles_at_once():
    tables = np.stack([sad_table(m1_p0=3, p1_p0=3), sad_table(p2_p5=0)])
    dx, dy, minimum = model.find_minimum(tables)
    assert dx.tolist() == [-1, 2]
    assert dy.tolist() == [0, 5]
    assert minimum.tolist() == [3, 0]


# REFINEMENT ROUNDING

@pytest.mark.parametrize("minus, plus, expected", [
    (105, 103, 1),      # 2 num / den = 0.5 exactly
    (103, 105, -1),
    (103, 102, 0),      # 0.4
    (102, 103, 0),
    (107, 101, 2),      # 1.5 exactly
    (101, 107, -2),
    (106, 101, 1),      # 1.43
    (101, 106, -1),
    (104, 100, 2),      # 2, one neighbour equal to the minimum
    (100, 100, 0),      # den = 0
])
def test_quarter_fraction_thresholds(minus, plus, expected):
    assert int(model.quarter_fraction(minus, 100, plus)) == expected


def test_quarter_fraction_is_rounded_vertex():
    for minus in range(0, 41):
        for plus in range(0, 41):
            den = minus + plus
            if den == 0:
                expected = 0
            else:
                ratio = Fraction(2 * (minus - plus), den)
                magnitude = int(abs(ratio) + Fraction(1, 2))
                expected = magnitude if ratio >= 0 else -magnitude
            assert int(model.quarter_fraction(minus, 0, plus)) == expected, (minus, plus)


def test_refinement_in_tile_vector():
    table = sad_table(p0_p0=100, m1_p0=105, p1_p0=103, p0_m1=101, p0_p1=107)
    assert vector(table)[:2] == (1, -2)


# DEN = 0 AND RANGE EDGES

def test_lateral_den_zero():
    table = sad_table(p0_p5=10, m1_p5=10, p1_p5=10, p0_p4=20, p0_p6=30)
    assert vector(table)[:2] == (0, 19)


def test_axial_den_zero():
    table = sad_table(p3_p0=10, p3_m1=10, p3_p1=10, p2_p0=40, p4_p0=20)
    assert vector(table)[:2] == (13, 0)


def test_all_candidates_equal():
    assert vector(sad_table(fill=77)) == (0, 0, 77, 0)


def test_lateral_range_edge_forces_zero():
    table = sad_table(p4_p2=10, p3_p2=500, p4_p1=20, p4_p3=40)
    assert vector(table)[:2] == (16, 7)
    table = sad_table(m4_m8=10, m3_m8=11, m4_m7=11)
    assert vector(table)[:2] == (-16, -32)


def test_axial_range_edge_forces_zero():
    table = sad_table(p0_p8=10, p0_p7=11, m1_p8=50, p1_p8=50)
    assert vector(table)[:2] == (0, 32)
    table = sad_table(m2_m8=10, m2_m7=400, m3_m8=30, m1_m8=20)
    assert vector(table)[:2] == (-7, -32)


@pytest.mark.parametrize("minimum, shift, expected", [
    (0, 8, 0), (255, 8, 0), (256, 8, 1), (3839, 8, 14), (4095, 8, 15),
    (4096, 8, 15), (65280, 8, 15), (65280, 15, 1), (15, 0, 15), (16, 0, 15),
])
def test_weight_index(minimum, shift, expected):
    assert vector(sad_table(fill=65280, p0_p0=minimum), shift)[3] == expected


# SAD DEFINITION

def direct_sad(cur, prior, i, j, dx, dy):
    rows = cur.shape[0]
    def cy(y):
        return min(rows - 1, max(0, y))
    def cx(x):
        return min(127, max(0, x))
    total = 0
    for q in range(16):
        for n in range(16):
            total += abs(int(cur[cy(8 * i - 4 + q), cx(8 * j - 4 + n)])
                         - int(prior[cy(8 * i - 4 + q + dy), cx(8 * j - 4 + n + dx)]))
    return total


def test_sad_volume_matches_definition():
    rng = np.random.default_rng(7)
    cur = rng.integers(0, 256, (16, 128)).astype(np.uint8)
    prior = rng.integers(0, 256, (16, 128)).astype(np.uint8)
    sads = model.sad_volume(cur, prior)
    assert sads.shape == (2, 16, 17, 9)
    for i, j in [(0, 0), (1, 15), (1, 7)]:
        for dy in range(-8, 9):
            for dx in range(-4, 5):
                assert sads[i, j, dy + 8, dx + 4] == direct_sad(cur, prior, i, j, dx, dy), (i, j, dx, dy)


def test_sad_clamps_displaced_coordinate():
    cur = np.zeros((16, 128), np.uint8)
    prior = np.zeros((16, 128), np.uint8)
    prior[2, :] = 1
    sads = model.sad_volume(cur, prior)
    # Kernel row -2 displaced by +2 reads row 0, not row 2
    assert sads[0, 0, 2 + 8, 4] == 16
    prior = np.zeros((16, 128), np.uint8)
    prior[:, 2] = 1
    sads = model.sad_volume(cur, prior)
    assert sads[0, 0, 8, 2 + 4] == 16


def test_integer_motion_found():
    rng = np.random.default_rng(8)
    prior = rng.integers(0, 256, (32, 128)).astype(np.uint8)
    y, x = np.indices(prior.shape)
    cur = prior[np.clip(y - 3, 0, 31), np.clip(x + 2, 0, 127)]
    result = model.run_frame(cur, prior, model.Config(rows=32))
    assert np.all(result.vx == 8)
    assert np.all(result.vy == -12)
    assert np.all(result.min_sad[:-1, 1:] == 0)


# MEDIAN

def test_median_edge_replication():
    vx = np.zeros((2, 16), np.int64)
    vx[0, 0], vx[0, 1], vx[1, 0], vx[1, 1] = 7, 9, 1, 1
    vx[1, 15], vx[1, 14], vx[0, 15], vx[0, 14] = -5, 3, -7, 8
    mvx, mvy = model.median_vectors(vx, np.zeros_like(vx))
    assert mvx[0, 0] == 7
    assert mvx[1, 15] == -5
    assert np.all(mvy == 0)


def test_median_duplicates():
    vx = np.zeros((3, 16), np.int64)
    vx[0:3, 4:7] = [[3, 3, 3], [3, -2, -2], [-2, -2, 5]]
    mvx, _ = model.median_vectors(vx, vx)
    assert mvx[1, 5] == 3


def test_median_component_wise():
    vx = np.zeros((3, 16), np.int64)
    vy = np.zeros((3, 16), np.int64)
    values = np.arange(9)
    vx[0:3, 4:7] = values.reshape(3, 3)
    vy[0:3, 4:7] = (2 * values % 9 + 10).reshape(3, 3)
    mvx, mvy = model.median_vectors(vx, vy)
    assert (mvx[1, 5], mvy[1, 5]) == (4, 14)


# WARP

def test_warp_negative_fraction():
    prior = np.zeros((16, 128), np.uint8)
    prior[8, 7] = 200
    mvx = np.zeros((2, 16), np.int64)
    mvy = np.zeros((2, 16), np.int64)
    mvx[1, 1], mvy[1, 1] = -5, -1          # ix = -2, fx = 3, iy = -1, fy = 3
    warped = model.warp_frame(prior, mvx, mvy)
    assert warped[8, 8] == 113             # 9/16 of 200 is 112.5
    assert warped[9, 9] == 13
    assert warped[8, 9] == 38
    assert warped[9, 8] == 38
    assert warped[10, 10] == 0


def test_warp_clamps_at_edges():
    rng = np.random.default_rng(9)
    prior = rng.integers(0, 256, (16, 128)).astype(np.uint8)
    mvx = np.zeros((2, 16), np.int64)
    mvy = np.zeros((2, 16), np.int64)
    mvx[0, 0], mvy[0, 0] = -16, -32
    mvx[1, 15], mvy[1, 15] = 16, 32
    warped = model.warp_frame(prior, mvx, mvy)
    for y in range(8):
        for x in range(8):
            assert warped[y, x] == prior[0, max(0, x - 4)]
    for y in range(8, 16):
        for x in range(120, 128):
            assert warped[y, x] == prior[15, min(127, x + 4)]


def test_warp_fraction_across_edges():
    prior = np.zeros((16, 128), np.uint8)
    prior[:, 0], prior[:, 1] = 160, 40
    prior[:, 127] = 160
    prior[0, 40:48], prior[1, 40:48] = 200, 40
    mvx = np.zeros((2, 16), np.int64)
    mvy = np.zeros((2, 16), np.int64)
    mvx[:, 15] = 3                         # ix = 0, fx = 3
    mvx[:, 0] = -1                         # ix = -1, fx = 3
    mvy[0, 5] = -1                         # iy = -1, fy = 3
    warped = model.warp_frame(prior, mvx, mvy)
    assert warped[0, 126] == 120
    assert warped[0, 127] == 160
    assert warped[0, 0] == 160
    assert warped[0, 1] == 70
    assert warped[0, 40] == 200
    assert warped[1, 40] == 80


# BLEND

@pytest.mark.parametrize("alpha, warped, cur, expected", [
    (255, [255, 0, 100, 37], [0, 255, 200, 99], [254, 1, 100, 37]),
    (0, [255, 0, 100, 37], [0, 255, 200, 99], [0, 255, 200, 99]),
    (128, [255, 1, 0], [0, 0, 1], [128, 1, 1]),
])
def test_blend_formula(alpha, warped, cur, expected):
    assert model.blend(warped, cur, alpha).tolist() == expected


def test_blend_weight_lookup():
    prior = np.full((16, 128), 90, np.uint8)
    cur = np.full((16, 128), 150, np.uint8)
    weights = tuple([255] + [0] * 15)
    result = model.run_frame(cur, prior, model.Config(rows=16, sad_shift=15, weights=weights))
    assert np.all(result.index == 0)
    assert np.all(result.out == 90)
    result = model.run_frame(cur, prior, model.Config(rows=16, sad_shift=0, weights=weights))
    assert np.all(result.index == 15)
    assert np.all(result.out == 150)


def test_blend_uses_own_tile_index():
    rng = np.random.default_rng(11)
    cur = rng.integers(0, 200, (16, 128)).astype(np.uint8)
    offset = np.repeat(np.repeat(np.arange(32).reshape(2, 16) % 5 * 9, 8, axis=0), 8, axis=1)
    prior = (cur + offset).astype(np.uint8)
    weights = tuple((7 * e % 16) * 17 for e in range(16))
    result = model.run_frame(cur, prior, model.Config(rows=16, sad_shift=9, weights=weights))
    assert len(set(result.index.ravel())) > 4
    warped = model.warp_frame(prior, result.median_vx, result.median_vy)
    for i in range(2):
        for j in range(16):
            rows, columns = slice(8 * i, 8 * i + 8), slice(8 * j, 8 * j + 8)
            alpha = weights[result.index[i, j]]
            assert np.array_equal(result.out[rows, columns], model.blend(warped[rows, columns], cur[rows, columns], alpha))


# BYPASS

def test_bypass():
    rng = np.random.default_rng(10)
    cur = rng.integers(0, 256, (16, 128)).astype(np.uint8)
    prior = rng.integers(0, 256, (16, 128)).astype(np.uint8)
    config = model.Config(rows=16, bypass=True, weights=(255,) * 16)
    assert np.array_equal(model.run_frame(cur, prior, config).out, cur)
    assert np.array_equal(model.run_frame(cur, None, config).out, cur)


# MOTION_OFF

def motion_frames(rows=32, seed=12):
    """Speckle moved by (+1.5, -2.25) samples, with new speckle entering at the edges."""
    rng = np.random.default_rng(seed)
    field = gen_cases.speckle(rng, rows + 32, 128 + 32)
    prior = field[16:16 + rows, 16:16 + 128]
    cur = gen_cases.moved(field, rows, vx4=6, vy4=-9, offset=16)
    return prior, cur


def test_motion_off_reset_and_read_back():
    block = model.Block()
    assert block.read(model.CTRL) == 0
    assert not block.frame_start().motion_off
    block.write(model.CTRL, 0x10)
    assert block.read(model.CTRL) == 0x10
    block.write(model.CTRL, 0x1C)
    assert block.read(model.CTRL) == 0x1C
    block.write(model.CTRL, 0x10, strobe=0xE)
    assert block.read(model.CTRL) == 0x1C
    block.write(model.CTRL, 0x08)
    assert block.read(model.CTRL) == 0x08
    block.write(model.CTRL, 0x10)
    block.core_reset()
    assert block.read(model.CTRL) == 0x10
    block.axil_reset()
    assert block.read(model.CTRL) == 0
    other = model.Block(metal=False)
    other.write(model.CTRL, 0x1E)
    assert other.read(model.CTRL) == 0x0C
    assert not other.frame_start().motion_off


def test_motion_off_takes_effect_at_next_frame_start():
    prior, cur = motion_frames()
    block = model.Block()
    block.write(model.FRAME_ROWS, 32)
    first = block.run_frame(cur, prior)
    assert np.any(first.median_vx != 0) and np.any(first.median_vy != 0)

    # Without APPLY the shadow bit waits, with APPLY it is taken at the next start
    block.write(model.CTRL, 0x10)
    assert block.active.motion_off is False
    held = block.run_frame(cur, prior)
    assert np.array_equal(held.out, first.out)
    block.write(model.CTRL, 0x12)
    assert block.active.motion_off is False
    off = block.run_frame(cur, prior)
    assert np.all(off.median_vx == 0) and np.all(off.median_vy == 0)
    assert not np.array_equal(off.out, first.out)

    # A core reset clears the copy and the first frame after it copies again
    block.core_reset()
    assert block.active.motion_off is False
    assert np.array_equal(block.run_frame(cur, prior).out, off.out)

    # An AXI4-Lite reset leaves the copy and clears the shadow bit
    block.axil_reset()
    assert block.active.motion_off is True
    block.write(model.FRAME_ROWS, 32)
    block.write(model.CTRL, 0x01)
    assert np.array_equal(block.run_frame(cur, prior).out, first.out)


def test_motion_off_is_unwarped_blend():
    prior, cur = motion_frames()
    weights = gen_cases.PERMUTED_WEIGHTS
    config = model.Config(rows=32, sad_shift=10, weights=weights)
    warped = model.run_frame(cur, prior, config)
    off = model.run_frame(cur, prior, model.Config(rows=32, sad_shift=10, weights=weights, motion_off=True))
    assert np.array_equal(off.index, warped.index)
    assert np.array_equal(off.vx, warped.vx) and np.array_equal(off.vy, warped.vy)
    assert np.array_equal(off.min_sad, warped.min_sad)
    assert np.all(off.median_vx == 0) and np.all(off.median_vy == 0)
    alpha = np.repeat(np.repeat(np.asarray(weights)[off.index], 8, axis=0), 8, axis=1)
    assert np.array_equal(off.out, model.blend(prior, cur, alpha))
    assert np.mean(off.out != warped.out) > 0.5


def test_motion_off_with_bypass():
    prior, cur = motion_frames()
    block = model.Block()
    block.write(model.FRAME_ROWS, 32)
    block.write(model.CTRL, 0x1A)
    assert block.read(model.CTRL) == 0x18
    result = block.run_frame(cur, None)
    assert block.active.bypass and block.active.motion_off
    assert np.array_equal(result.out, cur)
    assert np.array_equal(model.run_frame(cur, prior, block.active).out, cur)

    # Clearing BYPASS alone gives the unwarped blend
    block.write(model.CTRL, 0x12)
    result = block.run_frame(cur, prior)
    alpha = np.repeat(np.repeat(np.asarray(block.active.weights)[result.index], 8, axis=0), 8, axis=1)
    assert np.array_equal(result.out, model.blend(prior, cur, alpha))


def test_motion_off_config_word():
    config = model.Config(rows=64, sad_shift=10, bypass=False, weights=tuple(range(16)), motion_off=True)
    words = model.config_words(config)
    assert words[2] == 2
    assert model.config_from_words(words) == config
    assert model.config_words(model.Config(rows=64, bypass=True, motion_off=True))[2] == 3


def test_shadow_registers_copied_together():
    block = model.Block()
    block.write(model.FRAME_ROWS, 0x40)
    block.write(model.SAD_SHIFT, 10)
    block.write(model.WEIGHT0 + 4, 0x11223344, strobe=0x5)
    assert block.write(model.FRAME_ROWS, 0x44) == model.SLVERR
    assert block.write(model.FRAME_ROWS, 0x0200_0000 | 0x20, strobe=0x1) == model.OKAY
    assert block.read(model.FRAME_ROWS) == 0x20
    assert block.read(model.WEIGHT0 + 4) == 0x80228044
    block.write(model.CTRL, 0x10)
    active = block.frame_start()
    assert (active.rows, active.sad_shift, active.motion_off) == (0x20, 10, True)
    assert active.weights[4:8] == (0x44, 0x80, 0x22, 0x80)


# FILE FORMATS

def test_beat_layout():
    y, x = np.indices((16, 128))
    frame = ((x + 3 * y) & 0xFF).astype(np.uint8)
    beats = model.frame_beats(frame)
    assert len(beats) == 256
    assert beats[0] == 0x0706050403020100
    assert beats[15] == 0x7F7E7D7C7B7A7978
    assert beats[16] == 0x0A09080706050403
    assert np.array_equal(model.beats_frame(beats, 16), frame)


def test_config_words():
    config = model.Config(rows=64, sad_shift=9, bypass=True, weights=tuple(range(16)))
    words = model.config_words(config)
    assert words == [64, 9, 1, 0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C]
    assert model.config_from_words(words) == config


def test_vector_word_packing():
    result = model.FrameResult(
        out=None,
        vx=np.array([[-16] + [0] * 15]), vy=np.array([[32] + [0] * 15]),
        min_sad=np.array([[65280] + [0] * 15]), index=np.array([[15] + [0] * 15]),
        median_vx=np.array([[16] + [0] * 15]), median_vy=np.array([[-32] + [0] * 15]))
    words = model.vector_words(result)
    assert len(words) == 16
    assert words[0] == 0xFF00_20F0_000F_E010
    assert words[1] == 0


# GENERATED CASES

def test_cases_match_generator(tmp_path):
    written = gen_cases.generate(tmp_path)
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert committed == sorted(written)
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_command_line_reproduces_case(tmp_path):
    out = tmp_path / "out.hex"
    vectors = tmp_path / "vec.hex"
    subprocess.run([sys.executable, str(ROOT / "model" / "bayadere_model.py"),
                    "--cfg", str(CASES / "rows16_cfg.hex"), "--prior", str(CASES / "rows16_prior.hex"),
                    "--cur", str(CASES / "rows16_cur.hex"), "--out", str(out), "--vectors", str(vectors)],
                   check=True)
    assert model.read_hex(out) == model.read_hex(CASES / "rows16_out.hex")
    assert model.read_hex(vectors) == model.read_hex(CASES / "rows16_vec.hex")
