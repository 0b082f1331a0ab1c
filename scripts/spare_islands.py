#!/usr/bin/env python3

import argparse
import bisect
import math
import sys

import numpy

CANDIDATE_STEP_UM = 10.0
CANDIDATE_ROW_STEP = 4
ISLAND_ROWS = (-1, 0, 1)
ISLAND_GAP_UM = 40.0
SHIFT_STEPS_UM = [0, -10, 10, -20, 20, -30, 30, -40, 40, -60, 60]


def read_table(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True)
    parser.add_argument("--rows", required=True)
    parser.add_argument("--fixed", required=True)
    parser.add_argument("--masters", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--dbu", type=int, required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="um kept inside each spacing for legalization")
    parser.add_argument("--cluster", default="", help="registers, by a name prefix, that need extra islands near")
    parser.add_argument("--cluster-islands", type=int, default=0, help="islands within --cluster-reach of them")
    parser.add_argument("--cluster-reach", type=float, default=100.0)
    parser.add_argument("--placements", required=True)
    parser.add_argument("--islands", required=True)
    args = parser.parse_args()
    dbu = args.dbu

    registers = [(name, int(x), int(y), float(spacing), clock)
                 for name, x, y, spacing, clock in read_table(args.registers)]
    if not registers:
        sys.exit("spare_islands: no registers given")
    rows = [(int(x1), int(y1), int(x2), int(y2), orient, int(site))
            for x1, y1, x2, y2, orient, site in read_table(args.rows)]
    fixed = [tuple(int(value) for value in row) for row in read_table(args.fixed)]
    masters = {name: (int(width), int(height)) for name, width, height in read_table(args.masters)}
    for cell in args.cells:
        if cell not in masters:
            sys.exit(f"spare_islands: no size for {cell}")

    # ROWS BY LEVEL
    levels = sorted({row[1] for row in rows})
    row_height = rows[0][3] - rows[0][1]
    by_level = {level: sorted((row[0], row[2], row[4], row[5]) for row in rows if row[1] == level)
                for level in levels}
    level_index = {level: index for index, level in enumerate(levels)}

    def spans(level):
        return [(x1, x2) for x1, x2, _, _ in by_level.get(level, [])]

    def covered(level, x1, x2):
        return any(a <= x1 and x2 <= b for a, b in spans(level))

    # Global placement leaves a few registers over a macro, from where legalization takes them to the nearest row
    boxes = numpy.array([(x1, y1, x2, y2) for x1, y1, x2, y2, _, _ in rows], dtype=float)
    for number, (name, x, y, spacing, clock) in enumerate(registers):
        inside = (boxes[:, 0] <= x) & (x <= boxes[:, 2]) & (boxes[:, 1] <= y) & (y <= boxes[:, 3])
        if inside.any():
            continue
        near_x = numpy.clip(x, boxes[:, 0], boxes[:, 2])
        near_y = numpy.clip(y, boxes[:, 1], boxes[:, 3])
        nearest = int(numpy.argmin(numpy.hypot(near_x - x, near_y - y)))
        registers[number] = (name, int(near_x[nearest]), int(near_y[nearest]), spacing, clock)

    # CANDIDATES
    # Centres on every fourth row whose neighbours above and below reach 20 um either side
    margin = round(20.0 * dbu)
    step = round(CANDIDATE_STEP_UM * dbu)
    candidates = []
    for index, level in enumerate(levels):
        if index % CANDIDATE_ROW_STEP != 2 or index == 0 or index == len(levels) - 1:
            continue
        below, above = levels[index - 1], levels[index + 1]
        if below != level - row_height or above != level + row_height:
            continue
        for x1, x2 in spans(level):
            x = x1 + margin
            while x <= x2 - margin:
                if covered(below, x - margin, x + margin) and covered(above, x - margin, x + margin):
                    candidates.append((x, level + row_height // 2))
                x += step
    if not candidates:
        sys.exit("spare_islands: no candidate centres")

    # GREEDY COVER
    centre = numpy.array(candidates, dtype=float) / dbu
    place = numpy.array([(x, y) for _, x, y, _, _ in registers], dtype=float) / dbu
    reach = numpy.array([spacing for _, _, _, spacing, _ in registers])
    distance = numpy.hypot(centre[:, None, 0] - place[None, :, 0], centre[:, None, 1] - place[None, :, 1])
    cover = distance <= reach[None, :] - args.margin
    uncovered = numpy.ones(len(registers), dtype=bool)
    chosen = []
    while uncovered.any():
        gain = cover[:, uncovered].sum(axis=1)
        best = int(numpy.argmax(gain))
        if gain[best] == 0:
            names = [registers[index][0] for index in numpy.nonzero(uncovered)[0][:5]]
            sys.exit(f"spare_islands: {int(uncovered.sum())} registers out of reach, for example {names}")
        chosen.append(best)
        uncovered &= ~cover[best]

    # An island whose registers all lie within reach of others is dropped, latest first
    for best in list(reversed(chosen)):
        others = [index for index in chosen if index != best]
        if others and cover[others].any(axis=0)[cover[best]].all():
            chosen.remove(best)
    # The registers named by --cluster get islands of their own beside them until enough lie within reach, each
    # at the candidate nearest to one of them and at least ISLAND_GAP_UM from the islands before
    if args.cluster:
        members = [index for index, register in enumerate(registers) if register[0].startswith(args.cluster)]
        if not members:
            sys.exit(f"spare_islands: no register named {args.cluster}*")
        nearest = distance[:, members].min(axis=1)

        def near_count():
            return int((nearest[chosen] <= args.cluster_reach - args.margin).sum())

        while near_count() < args.cluster_islands:
            taken = centre[chosen]
            clear = numpy.hypot(centre[:, None, 0] - taken[None, :, 0],
                                centre[:, None, 1] - taken[None, :, 1]).min(axis=1) >= ISLAND_GAP_UM
            order = [index for index in numpy.argsort(nearest, kind="stable") if clear[index]]
            if not order or nearest[order[0]] > args.cluster_reach - args.margin:
                sys.exit(f"spare_islands: no room for {args.cluster_islands} islands by the {args.cluster}* registers")
            chosen.append(int(order[0]))
    chosen.sort(key=lambda index: (candidates[index][1], candidates[index][0]))

    # CELL SITES
    occupied = {level: [] for level in levels}
    for x1, y1, x2, y2 in fixed:
        for level in levels[bisect.bisect_left(levels, y1 - row_height + 1):]:
            if level >= y2:
                break
            occupied[level].append((x1, x2))

    groups = {-1: [], 0: [], 1: []}
    flops = [index for index, cell in enumerate(args.cells) if cell.startswith("sdf")]
    others = [index for index, cell in enumerate(args.cells) if not cell.startswith("sdf")]
    # One flop in each outer row, and the tie between gates of its own island
    groups[-1].append(flops[0])
    groups[1].append(flops[1])
    for position, index in enumerate(others):
        groups[(-1, 0, 1)[position % 3]].append(index)
    for group in groups.values():
        for index in [index for index in group if args.cells[index] == "conb_1"]:
            group.remove(index)
            group.insert(len(group) // 2, index)

    def place_row(level, order, centre_x):
        row = [entry for entry in by_level[level]]
        site = row[0][3]
        pads = [1 if args.cells[index] == "conb_1" else 0 for index in order]
        total = sum(masters[args.cells[index]][0] + 2 * pad * site for index, pad in zip(order, pads))
        taken = list(occupied[level])
        for shift in SHIFT_STEPS_UM:
            start = centre_x - total // 2 + round(shift * dbu)
            result = []
            cursor = start
            trial = list(taken)
            for index, pad in zip(order, pads):
                width = masters[args.cells[index]][0]
                placed = None
                for x1, x2, orient, site_width in row:
                    if x2 < cursor:
                        continue
                    x = max(cursor, x1)
                    x = x1 + math.ceil((x - x1) / site_width) * site_width
                    while x + width + pad * site_width <= x2:
                        low, high = x - pad * site_width, x + width + pad * site_width
                        clash = [b for a, b in trial if a < high and low < b]
                        if not clash:
                            placed = (x, orient)
                            break
                        clear = max(clash) + pad * site_width
                        x = max(x + site_width, x1 + math.ceil((clear - x1) / site_width) * site_width)
                    if placed:
                        break
                if placed is None or placed[0] - cursor > round(15.0 * dbu):
                    result = None
                    break
                x, orient = placed
                result.append((index, x, orient))
                trial.append((x - pad * site_width, x + width + pad * site_width))
                cursor = x + width + pad * site_width
            if result:
                occupied[level][:] = trial
                return result
        return None

    placements = []
    islands = []

    def place_island(number, best):
        cx, cy = candidates[best]
        level = cy - row_height // 2
        cells = []
        for offset in ISLAND_ROWS:
            row_level = levels[level_index[level] + offset]
            placed = place_row(row_level, groups[offset], cx)
            if placed is None:
                sys.exit(f"spare_islands: island {number} at ({cx / dbu:.1f}, {cy / dbu:.1f}) um does not fit")
            for index, x, orient in placed:
                cells.append((index, x, row_level, orient))
        x_low = min(x for _, x, _, _ in cells)
        x_high = max(x + masters[args.cells[index]][0] for index, x, _, _ in cells)
        y_low = min(y for _, _, y, _ in cells)
        y_high = max(y for _, _, y, _ in cells) + row_height
        island_x = (x_low + x_high) / 2 / dbu
        island_y = (y_low + y_high) / 2 / dbu
        served = cover[best]
        spacing = 100 if (served & (reach <= 100)).any() else 150
        nearest = int(numpy.argmin(numpy.hypot(place[:, 0] - island_x, place[:, 1] - island_y)))
        islands.append((number, island_x, island_y, spacing, registers[nearest][4]))
        for index, x, y, orient in sorted(cells):
            placements.append((f"spare_{number:02d}_{index:02d}", args.cells[index], x, y, orient))

    for number, best in enumerate(chosen):
        place_island(number, best)

    # An island whose sites are taken is shifted along its rows by up to 60 um, which can leave a register that
    # its candidate centre covered out of reach. Registers beyond their spacing get further islands, chosen by the
    # same cover. Held to the spacing less the margin, as the cover is, the repaired RTL's spare layout took six
    # more islands and no longer routed.
    def actual_distance():
        centres = numpy.array([(x, y) for _, x, y, _, _ in islands])
        return numpy.hypot(centres[:, None, 0] - place[None, :, 0], centres[:, None, 1] - place[None, :, 1])

    while True:
        missed = ~(actual_distance() <= reach[None, :]).any(axis=0)
        if not missed.any():
            break
        gain = cover[:, missed].sum(axis=1)
        gain[chosen] = 0
        best = int(numpy.argmax(gain))
        if gain[best] == 0:
            names = [registers[index][0] for index in numpy.nonzero(missed)[0][:5]]
            sys.exit(f"spare_islands: {int(missed.sum())} registers out of reach of the placed islands, for example {names}")
        chosen.append(best)
        place_island(len(islands), best)

    with open(args.placements, "w") as handle:
        for name, cell, x, y, orient in placements:
            handle.write(f"{name} {cell} {x} {y} {orient}\n")
    with open(args.islands, "w") as handle:
        handle.write("# island index, centre x and y (um), spacing (um), clock of its flops\n")
        for number, x, y, spacing, clock in islands:
            handle.write(f"island {number:02d} {x:.2f} {y:.2f} {spacing} {clock}\n")

    worst = {}
    for spacing in (100, 150):
        members = reach == spacing
        if members.any():
            nearest = actual_distance()[:, members].min(axis=0)
            worst[spacing] = nearest.max()
    print(f"spare_islands: {len(islands)} islands, {len(placements)} cells, {len(candidates)} candidate centres; "
          + ", ".join(f"farthest register {value:.1f} um (spacing {spacing})" for spacing, value in worst.items()))


if __name__ == "__main__":
    main()
