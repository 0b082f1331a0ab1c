#!/usr/bin/env python3
import argparse
from dataclasses import dataclass, field, replace

import numpy as np

LINES = 128
TILE = 8
TILE_COLUMNS = LINES // TILE
LATERAL_RANGE = 4
AXIAL_RANGE = 8
BEATS_PER_ROW = LINES // 8


@dataclass(frozen=True)
class Config:
    rows: int
    sad_shift: int = 8
    bypass: bool = False
    weights: tuple = (128,) * 16
    motion_off: bool = False


@dataclass
class FrameResult:
    out: np.ndarray
    vx: np.ndarray = None           # raw tile vectors, quarter samples
    vy: np.ndarray = None
    min_sad: np.ndarray = None
    index: np.ndarray = None
    median_vx: np.ndarray = None
    median_vy: np.ndarray = None
    sads: np.ndarray = field(default=None, repr=False)


def check_rows(rows):
    if rows % TILE or not 16 <= rows <= 512:
        raise ValueError(f"frame rows {rows} not a multiple of 8 from 16 to 512")


# MOTION SEARCH

def sad_volume(cur, prior):
    """SADs of every tile, indexed [i, j, dy + 8, dx + 4]."""
    rows = cur.shape[0]
    tile_rows = rows // TILE
    kernel_y = np.arange(-4, rows + 4)
    kernel_x = np.arange(-4, LINES + 4)
    kernel = cur[np.clip(kernel_y, 0, rows - 1)][:, np.clip(kernel_x, 0, LINES - 1)].astype(np.int32)

    # Each kernel covers a 2x2 group of 8x8 blocks of the padded grid
    sads = np.empty((tile_rows, TILE_COLUMNS, 2 * AXIAL_RANGE + 1, 2 * LATERAL_RANGE + 1), np.int64)
    for dy in range(-AXIAL_RANGE, AXIAL_RANGE + 1):
        prior_rows = prior[np.clip(kernel_y + dy, 0, rows - 1)].astype(np.int32)
        for dx in range(-LATERAL_RANGE, LATERAL_RANGE + 1):
            displaced = prior_rows[:, np.clip(kernel_x + dx, 0, LINES - 1)]
            difference = np.abs(kernel - displaced)
            blocks = difference.reshape(tile_rows + 1, TILE, TILE_COLUMNS + 1, TILE).sum(axis=(1, 3))
            sads[:, :, dy + AXIAL_RANGE, dx + LATERAL_RANGE] = (
                blocks[:-1, :-1] + blocks[1:, :-1] + blocks[:-1, 1:] + blocks[1:, 1:])
    return sads


def candidate_rank():
    """Tie order of the candidates, indexed [dy + 8, dx + 4]; rank 0 wins."""
    candidates = [(dy, dx)
                  for dy in range(-AXIAL_RANGE, AXIAL_RANGE + 1)
                  for dx in range(-LATERAL_RANGE, LATERAL_RANGE + 1)]
    order = sorted(candidates, key=lambda c: (abs(c[0]) + abs(c[1]), c[0], c[1]))
    rank = np.empty((2 * AXIAL_RANGE + 1, 2 * LATERAL_RANGE + 1), np.int64)
    for position, (dy, dx) in enumerate(order):
        rank[dy + AXIAL_RANGE, dx + LATERAL_RANGE] = position
    return rank


CANDIDATE_RANK = candidate_rank()


def find_minimum(sads):
    """Minimum of SAD tables [..., 17, 9] with the tie rule: (dx, dy, S0)."""
    sads = np.asarray(sads, np.int64)
    key = sads * 256 + CANDIDATE_RANK
    flat = key.reshape(sads.shape[:-2] + (-1,)).argmin(axis=-1)
    a, lateral = np.divmod(flat, 2 * LATERAL_RANGE + 1)
    minimum = np.take_along_axis(sads.reshape(sads.shape[:-2] + (-1,)), flat[..., None], axis=-1)[..., 0]
    return lateral - LATERAL_RANGE, a - AXIAL_RANGE, minimum


# QUARTER-SAMPLE REFINEMENT

def quarter_fraction(minus, centre, plus):
    minus = np.asarray(minus, np.int64)
    centre = np.asarray(centre, np.int64)
    plus = np.asarray(plus, np.int64)
    num = minus - plus
    den = minus + plus - 2 * centre
    magnitude = np.where(4 * np.abs(num) >= 3 * den, 2, np.where(4 * np.abs(num) >= den, 1, 0))
    return np.where(den == 0, 0, np.sign(num) * magnitude)


def tile_vector(sads, sad_shift):
    """Vectors of SAD tables [..., 17, 9]: (vx, vy, S0, index)."""
    sads = np.asarray(sads, np.int64)
    dx, dy, minimum = find_minimum(sads)
    a = dy + AXIAL_RANGE
    lateral = dx + LATERAL_RANGE

    # Neighbours are clipped into the table, and the edge rule then discards them
    flat = sads.reshape(sads.shape[:-2] + (-1,))

    def at(a_index, lateral_index):
        position = np.clip(a_index, 0, 2 * AXIAL_RANGE) * (2 * LATERAL_RANGE + 1) \
            + np.clip(lateral_index, 0, 2 * LATERAL_RANGE)
        return np.take_along_axis(flat, position[..., None], axis=-1)[..., 0]

    qx = quarter_fraction(at(a, lateral - 1), minimum, at(a, lateral + 1))
    qx = np.where(np.abs(dx) == LATERAL_RANGE, 0, qx)
    qy = quarter_fraction(at(a - 1, lateral), minimum, at(a + 1, lateral))
    qy = np.where(np.abs(dy) == AXIAL_RANGE, 0, qy)

    index = np.minimum(15, minimum >> sad_shift)
    return 4 * dx + qx, 4 * dy + qy, minimum, index


# VECTOR MEDIAN

def median_vectors(vx, vy):
    def median(component):
        padded = np.pad(np.asarray(component, np.int64), 1, mode="edge")
        tile_rows, columns = component.shape
        stack = np.stack([padded[r:r + tile_rows, c:c + columns] for r in range(3) for c in range(3)])
        return np.sort(stack, axis=0)[4]
    return median(vx), median(vy)


# WARP AND BLEND

def warp_frame(prior, median_vx, median_vy):
    rows = prior.shape[0]
    per_sample = lambda tiles: np.repeat(np.repeat(np.asarray(tiles, np.int64), TILE, axis=0), TILE, axis=1)
    mvx = per_sample(median_vx)
    mvy = per_sample(median_vy)
    ix, fx = mvx >> 2, mvx & 3
    iy, fy = mvy >> 2, mvy & 3

    y, x = np.indices((rows, LINES))
    top = np.clip(y + iy, 0, rows - 1)
    bottom = np.clip(y + iy + 1, 0, rows - 1)
    left = np.clip(x + ix, 0, LINES - 1)
    right = np.clip(x + ix + 1, 0, LINES - 1)
    p = prior.astype(np.int64)
    a, b, c, d = p[top, left], p[top, right], p[bottom, left], p[bottom, right]
    return ((4 - fy) * (4 - fx) * a + (4 - fy) * fx * b + fy * (4 - fx) * c + fy * fx * d + 8) >> 4


def blend(warped, cur, alpha):
    warped = np.asarray(warped, np.int64)
    cur = np.asarray(cur, np.int64)
    alpha = np.asarray(alpha, np.int64)
    return (alpha * warped + (256 - alpha) * cur + 128) >> 8


# WHOLE FRAME

def run_frame(cur, prior, config):
    check_rows(config.rows)
    cur = np.asarray(cur, np.uint8)
    if cur.shape != (config.rows, LINES):
        raise ValueError(f"current frame shape {cur.shape}, expected {(config.rows, LINES)}")
    if config.bypass:
        return FrameResult(out=cur.copy())

    prior = np.asarray(prior, np.uint8)
    if prior.shape != cur.shape:
        raise ValueError(f"prior frame shape {prior.shape}, expected {cur.shape}")
    sads = sad_volume(cur, prior)
    vx, vy, minimum, index = tile_vector(sads, config.sad_shift)
    mvx, mvy = median_vectors(vx, vy)

    # MOTION_OFF holds the median registers at zero, so the warp and the prior
    # rows that it reads see a zero vector in every tile
    if config.motion_off:
        mvx, mvy = np.zeros_like(mvx), np.zeros_like(mvy)
    warped = warp_frame(prior, mvx, mvy)
    weights = np.asarray(config.weights, np.int64)
    alpha = np.repeat(np.repeat(weights[index], TILE, axis=0), TILE, axis=1)
    out = blend(warped, cur, alpha).astype(np.uint8)
    return FrameResult(out=out, vx=vx, vy=vy, min_sad=minimum, index=index,
                       median_vx=mvx, median_vy=mvy, sads=sads)


# REGISTERS
CTRL = 0x004
FRAME_ROWS = 0x010
SAD_SHIFT = 0x014
WEIGHT0 = 0x018
OKAY, SLVERR = 0, 2


class Block:
    """Shadow set, core copy and frame starts, as seen through CTRL and the shadow registers.

    MOTION_OFF (CTRL bit 4) exists in the metal revision alone. With metal=False
    the bit is not stored and reads 0, as in the other revisions.
    """

    def __init__(self, metal=True):
        self.metal = metal
        self.axil_reset()
        self.core_reset()

    def axil_reset(self):
        self.shadow = Config(rows=512)
        self.start = False
        self.continuous = False
        self.apply_pending = False

    def core_reset(self):
        self.active = Config(rows=512)
        self.first_frame = True
        self.start = False

    def write(self, offset, value, strobe=0xF):
        if offset == CTRL:
            if not strobe & 1:
                return OKAY
            self.start = self.start or bool(value & 1)
            self.apply_pending = self.apply_pending or bool(value & 3)
            self.continuous = bool(value & 4)
            self.shadow = replace(self.shadow, bypass=bool(value & 8),
                                  motion_off=self.metal and bool(value & 16))
            return OKAY
        if offset == FRAME_ROWS:
            # The whole word after the byte strobes is checked
            merged = 0
            for b in range(4):
                source = value if strobe >> b & 1 else self.shadow.rows
                merged |= source & 0xFF << 8 * b
            if merged % TILE or not 16 <= merged <= 512:
                return SLVERR
            self.shadow = replace(self.shadow, rows=merged)
            return OKAY
        if offset == SAD_SHIFT:
            if strobe & 1:
                self.shadow = replace(self.shadow, sad_shift=value & 0xF)
            return OKAY
        if WEIGHT0 <= offset < WEIGHT0 + 16 and offset % 4 == 0:
            weights = list(self.shadow.weights)
            base = 4 * ((offset - WEIGHT0) // 4)
            for b in range(4):
                if strobe >> b & 1:
                    weights[base + b] = (value >> 8 * b) & 0xFF
            self.shadow = replace(self.shadow, weights=tuple(weights))
            return OKAY
        raise NotImplementedError(f"register 0x{offset:03x} is not modelled")

    def read(self, offset):
        if offset == CTRL:
            return (int(self.shadow.motion_off) << 4 | int(self.shadow.bypass) << 3
                    | int(self.continuous) << 2 | int(self.start))
        if offset == FRAME_ROWS:
            return self.shadow.rows
        if offset == SAD_SHIFT:
            return self.shadow.sad_shift
        if WEIGHT0 <= offset < WEIGHT0 + 16 and offset % 4 == 0:
            return words_from_weights(self.shadow.weights)[(offset - WEIGHT0) // 4]
        raise NotImplementedError(f"register 0x{offset:03x} is not modelled")

    def frame_start(self):
        """Start a frame: the shadow set is copied if APPLY is pending or after a core reset."""
        if self.apply_pending or self.first_frame:
            self.active = self.shadow
            self.apply_pending = False
            self.first_frame = False
        self.start = False
        return self.active

    def run_frame(self, cur, prior):
        return run_frame(cur, prior, self.frame_start())


# FILE FORMATS

def weights_from_words(words):
    return tuple((word >> (8 * e)) & 0xFF for word in words for e in range(4))


def words_from_weights(weights):
    return [sum(weights[4 * w + e] << (8 * e) for e in range(4)) for w in range(4)]


def config_words(config):
    flags = int(config.bypass) | int(config.motion_off) << 1
    return [config.rows, config.sad_shift, flags] + words_from_weights(config.weights)


def config_from_words(words):
    if len(words) != 7:
        raise ValueError(f"configuration has {len(words)} words, expected 7")
    return Config(rows=words[0], sad_shift=words[1] & 0xF, bypass=bool(words[2] & 1),
                  weights=weights_from_words(words[3:7]), motion_off=bool(words[2] & 2))


def frame_beats(frame):
    samples = np.asarray(frame, np.uint64).reshape(-1, 8)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    return [int(beat) for beat in (samples << shifts).sum(axis=1, dtype=np.uint64)]


def beats_frame(beats, rows):
    if len(beats) != rows * BEATS_PER_ROW:
        raise ValueError(f"{len(beats)} beats, expected {rows * BEATS_PER_ROW}")
    words = np.array(beats, np.uint64)[:, None]
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    return ((words >> shifts) & np.uint64(0xFF)).astype(np.uint8).reshape(rows, LINES)


def signed_byte(value):
    return int(value) & 0xFF


def vector_words(result):
    """Vector file words in tile order, bit layout as in tests/cases/README.rst."""
    words = []
    for i in range(result.vx.shape[0]):
        for j in range(TILE_COLUMNS):
            words.append(signed_byte(result.median_vx[i, j])
                         | signed_byte(result.median_vy[i, j]) << 8
                         | int(result.index[i, j]) << 16
                         | signed_byte(result.vx[i, j]) << 32
                         | signed_byte(result.vy[i, j]) << 40
                         | int(result.min_sad[i, j]) << 48)
    return words


def read_hex(path):
    words = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex word: {line.strip()!r}") from None
    return words


def write_hex(path, words, digits, generator):
    with open(path, "w") as stream:
        stream.write(f"// generated by {generator}\n")
        for word in words:
            stream.write(f"{word:0{digits}x}\n")


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Bayadere-MCP reference model: one frame from hex files.")
    parser.add_argument("--cfg", required=True, help="seven configuration words")
    parser.add_argument("--cur", required=True, help="current frame beats")
    parser.add_argument("--prior", help="prior frame beats (not read with BYPASS)")
    parser.add_argument("--out", required=True, help="blended frame beats to write")
    parser.add_argument("--vectors", help="tile vector words to write")
    args = parser.parse_args()

    config = config_from_words(read_hex(args.cfg))
    check_rows(config.rows)
    cur = beats_frame(read_hex(args.cur), config.rows)
    prior = None
    if not config.bypass:
        if args.prior is None:
            parser.error("--prior is needed unless BYPASS is set")
        prior = beats_frame(read_hex(args.prior), config.rows)
    result = run_frame(cur, prior, config)

    write_hex(args.out, frame_beats(result.out), 16, "model/bayadere_model.py")
    if args.vectors:
        if config.bypass:
            parser.error("no tile vectors with BYPASS set")
        write_hex(args.vectors, vector_words(result), 16, "model/bayadere_model.py")


if __name__ == "__main__":
    main()
