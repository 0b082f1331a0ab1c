#!/usr/bin/env python3
import argparse
import pathlib
import sys
from dataclasses import replace

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bayadere_model as model  # noqa: E402

GENERATOR = "model/gen_cases.py"
CASE_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
LINES = model.LINES

# Sixteen distinct entries with 0 and 255, permuted so that neighbouring indices differ by 119 or 153
PERMUTED_WEIGHTS = tuple((7 * e % 16) * 17 for e in range(16))
FALLING_WEIGHTS = tuple(240 - 16 * e for e in range(16))


# FIELDS

def sample(field, y4, x4):
    """Bilinear sample of field at quarter-sample positions, edges replicated."""
    iy, fy = y4 >> 2, y4 & 3
    ix, fx = x4 >> 2, x4 & 3
    height, width = field.shape
    top, bottom = np.clip(iy, 0, height - 1), np.clip(iy + 1, 0, height - 1)
    left, right = np.clip(ix, 0, width - 1), np.clip(ix + 1, 0, width - 1)
    f = field.astype(np.int64)
    value = ((4 - fy) * (4 - fx) * f[top, left] + (4 - fy) * fx * f[top, right]
             + fy * (4 - fx) * f[bottom, left] + fy * fx * f[bottom, right] + 8) >> 4
    return value.astype(np.uint8)


def speckle(rng, height, width, low=0, high=255):
    """Random field with a grain of about two samples, values in low..high."""
    coarse = rng.integers(low, high + 1, (height // 2 + 2, width // 2 + 2))
    y, x = np.indices((height, width))
    return sample(coarse, 2 * y, 2 * x)


def moved(field, rows, vx4, vy4, offset=0):
    """Frame whose sample (y, x) is field at (y + offset + vy, x + offset + vx)."""
    y, x = np.indices((rows, LINES))
    return sample(field, 4 * (y + offset) + vy4, 4 * (x + offset) + vx4)


def quadrants(rows, motions):
    """Per-sample motion arrays from four (vx4, vy4) pairs, top-left first."""
    y, x = np.indices((rows, LINES))
    lower = (y >= rows // 2).astype(int)
    east = (x >= LINES // 2).astype(int)
    table = np.array(motions)
    chosen = table[2 * lower + east]
    return chosen[..., 0], chosen[..., 1]


# CASES

def case_speckle_motion():
    rng = np.random.default_rng(1001)
    rows, margin = 64, 16
    field = speckle(rng, rows + 2 * margin, LINES + 2 * margin)
    prior = field[margin:margin + rows, margin:margin + LINES]
    cur = moved(field, rows, vx4=9, vy4=-14, offset=margin)     # +2.25, -3.5 samples
    return model.Config(rows=rows, sad_shift=9, weights=FALLING_WEIGHTS), prior, cur


def case_mirror_tie():
    rows = 64
    y, x = np.indices((rows, LINES))
    prior = np.where(x % 2 == 1, 200, 0).astype(np.uint8)
    cur = prior[:, np.clip(np.arange(LINES) + 1, 0, LINES - 1)]
    return model.Config(rows=rows, sad_shift=8, weights=FALLING_WEIGHTS), prior, cur


def case_flat():
    rows = 64
    prior = np.full((rows, LINES), 90, np.uint8)
    cur = np.full((rows, LINES), 150, np.uint8)
    return model.Config(rows=rows, sad_shift=11, weights=FALLING_WEIGHTS), prior, cur


def case_weight_index():
    rng = np.random.default_rng(1004)
    rows = 64
    cur = rng.integers(0, 236, (rows, LINES)).astype(np.uint8)
    tile = np.arange(rows // 8 * 16).reshape(rows // 8, 16)
    offset = tile * 20 // tile.size                              # 0..19, beyond index 15
    per_sample = np.repeat(np.repeat(offset, 8, axis=0), 8, axis=1)
    prior = (cur.astype(np.int64) + per_sample).astype(np.uint8)
    return model.Config(rows=rows, sad_shift=8, weights=PERMUTED_WEIGHTS), prior, cur


def case_lateral_edges():
    rng = np.random.default_rng(1005)
    rows = 64
    prior = speckle(rng, rows, LINES, 30, 220)
    prior[:, 0] = 255
    prior[:, LINES - 1] = 0
    y, x = np.indices((rows, LINES))
    vx4 = np.where(x < LINES // 2, -13, 13)                      # toward the nearer edge
    cur = sample(prior, 4 * y + 5, 4 * x + vx4)
    return model.Config(rows=rows, sad_shift=9, weights=PERMUTED_WEIGHTS), prior, cur


def case_range_edges():
    rng = np.random.default_rng(1006)
    rows, margin = 64, 24
    field = speckle(rng, rows + 2 * margin, LINES + 2 * margin)
    prior = field[margin:margin + rows, margin:margin + LINES]

    # Two quadrants sit on the range corners, two lie beyond them
    vx4, vy4 = quadrants(rows, [(16, 32), (-16, -32), (18, -34), (-19, 33)])
    cur = moved(field, rows, vx4, vy4, offset=margin)
    return model.Config(rows=rows, sad_shift=9, weights=FALLING_WEIGHTS), prior, cur


def case_den_zero():
    rng = np.random.default_rng(1007)
    rows = 64
    lateral = speckle(rng, 1, LINES)[0]
    axial = speckle(rng, rows, 1)[:, 0]
    y, x = np.indices((rows, LINES))

    # West half varies across lines only, east half along depth only
    prior = np.where(x < LINES // 2, lateral[x], axial[y]).astype(np.uint8)
    vx4 = np.where(x < LINES // 2, 5, 0)
    vy4 = np.where(x < LINES // 2, 0, -10)
    cur = sample(prior, 4 * y + vy4, 4 * x + vx4)
    return model.Config(rows=rows, sad_shift=8, weights=FALLING_WEIGHTS), prior, cur


def case_bypass():
    rng = np.random.default_rng(1008)
    rows = 64
    prior = speckle(rng, rows, LINES)
    cur = speckle(rng, rows, LINES)
    return model.Config(rows=rows, sad_shift=8, bypass=True, weights=PERMUTED_WEIGHTS), prior, cur


def case_motion_off():
    rng = np.random.default_rng(1012)
    rows, margin = 64, 16
    field = speckle(rng, rows + 2 * margin, LINES + 2 * margin)
    prior = field[margin:margin + rows, margin:margin + LINES]
    cur = moved(field, rows, vx4=-10, vy4=13, offset=margin)    # -2.5, +3.25 samples
    config = model.Config(rows=rows, sad_shift=10, weights=FALLING_WEIGHTS, motion_off=True)
    return config, prior, cur


def tiled(tile, rows, columns=LINES):
    """Frame that repeats a 16x16 tile, so that every kernel inside it sees the same SADs."""
    return np.tile(tile, (rows // 16 + 1, columns // 16 + 1))[:rows, :columns].astype(np.uint8)


# Candidate offsets of the 16x16 tile, [dy + 8, dx + 4, y, x]
TILE_Y, TILE_X = np.indices((16, 16))
OFFSET_Y, OFFSET_X = np.meshgrid(np.arange(-8, 9), np.arange(-4, 5), indexing="ij")
TILE_ROWS = (TILE_Y + OFFSET_Y[..., None, None]) % 16
TILE_COLUMNS = (TILE_X + OFFSET_X[..., None, None]) % 16


def tile_sads(cur, prior):
    """SAD table [dy + 8, dx + 4] of a repeated tile."""
    return np.abs(cur.astype(np.int64) - prior.astype(np.int64)[TILE_ROWS, TILE_COLUMNS]).sum(axis=(2, 3))


def onto_threshold(prior, cur, dx, dy):
    """Set samples of cur one at a time until 4 num = den on the axial axis, with S(dy-1) the larger side and bit 1 set."""
    cur = cur.copy()
    seen = np.stack([prior[(TILE_Y + dy + step) % 16, (TILE_X + dx) % 16].ravel() for step in (-1, 0, 1)], axis=1)
    value = np.arange(256)[None, :, None]
    for _ in range(32):
        sads = tile_sads(cur, prior)
        now = sads[dy + 7:dy + 10, dx + 4]
        new = now + np.abs(value - seen[:, None]) - np.abs(cur.ravel()[:, None, None] - seen[:, None])
        excess = 3 * new[..., 0] - 5 * new[..., 2] + 2 * new[..., 1]          # 4 num - den
        score = 4 * np.abs(excess) + (new[..., 0] & 2 == 0) + 10**6 * (new[..., 0] <= new[..., 2])
        for choice in np.argsort(score, axis=None, kind="stable")[:64]:
            position, sample = divmod(int(choice), 256)
            trial = cur.copy()
            trial.flat[position] = sample
            if tuple(int(c) for c in model.find_minimum(tile_sads(trial, prior))[:2]) == (dx, dy):
                break
        cur = trial
        if score.flat[choice] == 0:
            return cur
    raise AssertionError(f"no rounding threshold found at ({dx}, {dy})")


# Blocks of 56 rows by 40 lines keep one tile's whole median neighbourhood inside a block
ROUNDING_ROWS = (0, 56, 112)
ROUNDING_LINES = (0, 40, 80)


def case_axial_rounding():
    rng = np.random.default_rng(1010)
    rows = 168
    prior = np.empty((rows, LINES), np.uint8)
    cur = np.empty((rows, LINES), np.uint8)
    for block in range(9):
        dx, dy = block - 4, (-3, 2, 5)[block // 3]
        tile = rng.integers(0, 256, (16, 16))
        shifted = np.roll(tile, (-dy, -dx), axis=(0, 1))
        moved_tile = (11 * shifted + 5 * np.roll(shifted, -1, axis=0)) // 16     # dy + 0.3125
        moved_tile = onto_threshold(tile, moved_tile, dx, dy)
        top, left = ROUNDING_ROWS[block // 3], ROUNDING_LINES[block % 3]
        height = 56
        width = LINES - left if block % 3 == 2 else 40
        prior[top:top + height, left:left + width] = tiled(tile, height, width)
        cur[top:top + height, left:left + width] = tiled(moved_tile, height, width)
    return model.Config(rows=rows, sad_shift=10, weights=FALLING_WEIGHTS), prior, cur


def case_axial_tie():
    rng = np.random.default_rng(1011)
    rows = 64
    half = rng.integers(0, 256, (8, 16))
    tile = np.concatenate([half, 255 - half])

    # The upper half of each kernel matches one row up and the lower half one
    # row down. The tile's second half is the first one inverted, so the two
    # halves mismatch by the same amount.
    y = np.arange(16)[:, None]
    cur_tile = np.where(y < 8, tile[(y - 1) % 16, np.arange(16)], tile[(y + 1) % 16, np.arange(16)])
    return model.Config(rows=rows, sad_shift=11, weights=FALLING_WEIGHTS), tiled(tile, rows), tiled(cur_tile, rows)


def case_rows16():
    rng = np.random.default_rng(1009)
    rows, margin = 16, 16
    field = speckle(rng, rows + 2 * margin, LINES + 2 * margin)
    prior = field[margin:margin + rows, margin:margin + LINES]
    cur = moved(field, rows, vx4=-7, vy4=6, offset=margin)
    return model.Config(rows=rows, sad_shift=9, weights=PERMUTED_WEIGHTS), prior, cur


CASES = {
    "speckle_motion": case_speckle_motion,
    "mirror_tie": case_mirror_tie,
    "flat": case_flat,
    "weight_index": case_weight_index,
    "lateral_edges": case_lateral_edges,
    "range_edges": case_range_edges,
    "den_zero": case_den_zero,
    "bypass": case_bypass,
    "rows16": case_rows16,
    "axial_rounding": case_axial_rounding,
    "axial_tie": case_axial_tie,
    "motion_off": case_motion_off,
}


# PURPOSE CHECKS

def unforced_fractions(result):
    """Refinement fractions of each tile as if the range-edge rule did not exist."""
    sads = result.sads
    dx, dy, minimum = model.find_minimum(sads)
    a, lateral = dy + 8, dx + 4
    i, j = np.indices(dx.shape)
    qx = model.quarter_fraction(sads[i, j, a, np.clip(lateral - 1, 0, 8)], minimum,
                                sads[i, j, a, np.clip(lateral + 1, 0, 8)])
    qy = model.quarter_fraction(sads[i, j, np.clip(a - 1, 0, 16), lateral], minimum,
                                sads[i, j, np.clip(a + 1, 0, 16), lateral])
    return dx, dy, qx, qy


def check_purpose(name, config, result, prior, cur):
    """Raise when a case no longer exercises what tests/cases/README.rst says it does."""
    def require(condition, text):
        if not condition:
            raise AssertionError(f"case {name}: {text}")

    if config.bypass:
        require(name == "bypass", "BYPASS set")
        return
    require(config.motion_off == (name == "motion_off"), "MOTION_OFF set in its own case alone")
    if name == "motion_off":
        warped = model.run_frame(cur, prior, replace(config, motion_off=False))
        inner_x, inner_y = warped.median_vx[1:-1, 1:-1], warped.median_vy[1:-1, 1:-1]
        require(np.all(np.abs(inner_x + 10) <= 1) and np.all(np.abs(inner_y - 13) <= 1),
                "inner medians within a quarter sample of the built motion without MOTION_OFF")
        require(np.all(result.median_vx == 0) and np.all(result.median_vy == 0), "zero median vectors")
        require(np.array_equal(result.index, warped.index), "weight indices as without MOTION_OFF")
        alpha = np.repeat(np.repeat(np.asarray(config.weights)[result.index], 8, axis=0), 8, axis=1)
        require(np.array_equal(result.out, model.blend(prior, cur, alpha)), "unwarped blend of the prior frame")
        require(np.mean(result.out != warped.out) > 0.5, "output differs from the warped blend in half the samples")
    sads = result.sads
    if name == "speckle_motion":
        require(np.mean(result.vx % 4 != 0) > 0.25 and np.mean(result.vy % 4 != 0) > 0.25,
                "fractions on both axes in a quarter of the tiles")
        inner_x, inner_y = result.median_vx[1:-1, 1:-1], result.median_vy[1:-1, 1:-1]
        require(np.all(np.abs(inner_x - 9) <= 1) and np.all(np.abs(inner_y + 14) <= 1),
                "inner medians within a quarter sample of the built motion")
    if name == "mirror_tie":
        interior = result.sads[:, 1:-1]
        require(np.all(interior[..., 8, 3] == interior[..., 8, 5]), "SAD(-1, 0) equals SAD(+1, 0)")
        require(np.all(interior[..., 8, 3] == result.min_sad[:, 1:-1]), "tie at the minimum")
        require(np.all(result.vx[:, 1:-1] == -4), "tie resolved to the lower lateral offset")
    if name == "flat":
        require(np.all(sads == sads[..., :1, :1]), "every candidate ties")
        require(np.all(result.vx == 0) and np.all(result.vy == 0), "zero vectors")
    if name == "weight_index":
        require(len(set(config.weights)) == 16, "sixteen distinct weights")
        require(set(result.index.ravel()) == set(range(16)), "every index used")
        require(np.any(result.min_sad >> config.sad_shift > 15), "index saturates")
    if name == "lateral_edges":
        require(np.all(result.median_vx[:, 0] < 0) and np.all(result.median_vx[:, -1] > 0),
                "motion toward both lateral edges")
    if name == "range_edges":
        dx, dy, qx, qy = unforced_fractions(result)
        require(np.any((np.abs(dx) == 4) & (qx != 0)), "lateral fraction forced to 0 against its in-range neighbour")
        require(np.any((np.abs(dy) == 8) & (qy != 0)), "axial fraction forced to 0 against its in-range neighbour")
        corners = set(zip(dx.ravel().tolist(), dy.ravel().tolist()))
        require({(4, 8), (-4, -8), (4, -8), (-4, 8)} <= corners, "all four range corners")
    if name == "den_zero":
        dx, dy, minimum = model.find_minimum(sads)
        i, j = np.indices(dx.shape)
        a, lateral = dy + 8, dx + 4
        below, above = np.clip(a - 1, 0, 16), np.clip(a + 1, 0, 16)
        left, right = np.clip(lateral - 1, 0, 8), np.clip(lateral + 1, 0, 8)
        axial_den = sads[i, j, below, lateral] + sads[i, j, above, lateral] - 2 * minimum
        lateral_den = sads[i, j, a, left] + sads[i, j, a, right] - 2 * minimum
        require(np.any((axial_den == 0) & (result.vx % 4 != 0)), "axial den = 0 beside a lateral fraction")
        require(np.any((lateral_den == 0) & (result.vy % 4 != 0)), "lateral den = 0 beside an axial fraction")
    if name == "axial_rounding":
        for block in range(9):
            i = ROUNDING_ROWS[block // 3] // 8 + 3
            j = ROUNDING_LINES[block % 3] // 8 + 2
            inner = sads[i - 1:i + 2, j - 1:j + 2]
            require(np.all(inner == inner[1, 1]), f"block {block}: one SAD table over the median neighbourhood")
            table = inner[1, 1]
            dx, dy, minimum = (int(value) for value in model.find_minimum(table))
            minus, plus = int(table[dy + 7, dx + 4]), int(table[dy + 9, dx + 4])
            require(dx == block - 4, f"block {block}: minimum at dx = {block - 4}")
            require(minus > plus and 4 * (minus - plus) == minus + plus - 2 * minimum,
                    f"block {block}: 4|num| = den on the axial axis, S(dy-1) the larger side")
            require(minus & 2 and model.quarter_fraction(minus & ~2, minimum, plus) != model.quarter_fraction(minus, minimum, plus),
                    f"block {block}: bit 1 of S(dy-1) decides the axial fraction")
            require(result.median_vy[i, j] == result.vy[i, j] == 4 * dy + 1, f"block {block}: median takes the threshold vector")
            require(config.weights[result.index[i, j]] > 0, f"block {block}: the warp shows in the output")
    if name == "axial_tie":
        inner = sads[2:-2, 1:-1]
        require(np.all(inner == inner[:1, :1]), "one SAD table for every tile clear of the edges")
        table = inner[0, 0]
        dx, dy, minimum = (int(value) for value in model.find_minimum(table))
        require(table[7, 4] == table[9, 4] == minimum and (dx, dy) == (0, -1), "SAD(0, -1) equals SAD(0, +1) at the minimum")
        require(np.sum(table == minimum) == 2, "no other candidate ties")
        require(np.all(result.median_vy[3:-3, 2:14] == -4), "tie resolved to the smaller axial offset")
        require(np.all(np.asarray(config.weights)[result.index[3:-3, 2:14]] > 0), "the warp shows in the output")
    if name == "rows16":
        require(config.rows == 16, "N = 16")


# OUTPUT

def generate(directory):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    written = []
    for name, build in CASES.items():
        config, prior, cur = build()
        result = model.run_frame(cur, prior, config)
        check_purpose(name, config, result, prior, cur)

        files = {
            f"{name}_cfg.hex": (model.config_words(config), 8),
            f"{name}_prior.hex": (model.frame_beats(prior), 16),
            f"{name}_cur.hex": (model.frame_beats(cur), 16),
            f"{name}_out.hex": (model.frame_beats(result.out), 16),
        }
        if not config.bypass:
            files[f"{name}_vec.hex"] = (model.vector_words(result), 16)
        for file_name, (words, digits) in files.items():
            model.write_hex(directory / file_name, words, digits, GENERATOR)
            written.append(file_name)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the directed test cases and their expected outputs.")
    parser.add_argument("--out", default=str(CASE_DIRECTORY), help="case directory")
    args = parser.parse_args()
    for file_name in generate(args.out):
        print(pathlib.Path(args.out) / file_name)


if __name__ == "__main__":
    main()
