#!/usr/bin/env python3
"""Uneven streams of the kind that the uneven bench run measures, drawn at random.

Every footprint is {handle 0x042 (BC1), mip 0, y, x} inside the 128 x 128 texel region at
the origin. Lane 0 sits at x = y = 3 mod 4 and needs four blocks, lanes 1 to 3 sit inside
one block each, so a quad needs seven blocks. In each 64-quad pass every footprint occurs
once, lanes 1 to 3 never use a block twice, and lane 0 uses a block again only eight or
more quads later (the pass wraps round), so the L0 never hits.
"""

import argparse
import random

QUADS = 64
BLOCKS = 32
LANE0_GAP = 8


def lane0_blocks(x, y):
    return {(x // 4 + dx, y // 4 + dy) for dx in (0, 1) for dy in (0, 1)}


def draw(seed):
    rng = random.Random(seed)
    while True:
        quads = try_draw(rng)
        if quads:
            return quads


def try_draw(rng):
    corners = [(4 * bx + 3, 4 * by + 3) for bx in range(BLOCKS - 1) for by in range(BLOCKS - 1)]
    rng.shuffle(corners)
    lane0 = []
    for corner in corners:
        blocks = lane0_blocks(*corner)
        recent = lane0[-(LANE0_GAP - 1):]
        wrap = lane0[:max(0, LANE0_GAP - 1 - (QUADS - 1 - len(lane0)))]
        if any(blocks & lane0_blocks(*other) for other in recent + wrap):
            continue
        lane0.append(corner)
        if len(lane0) == QUADS:
            break
    if len(lane0) < QUADS:
        return None

    others = []
    for _lane in range(3):
        blocks = rng.sample([(bx, by) for bx in range(BLOCKS) for by in range(BLOCKS)], QUADS)
        others.append([(4 * bx + rng.randrange(3), 4 * by + rng.randrange(3)) for bx, by in blocks])
    return [[lane0[quad]] + [others[lane][quad] for lane in range(3)] for quad in range(QUADS)]


def write_hex(quads, path, title):
    with open(path, "w") as out:
        out.write(f"// {title}\n")
        out.write("// x and y of lanes 0 to 3 (3 digits each), one quad a line\n")
        for index, quad in enumerate(quads):
            points = " ".join(f"{x:03X} {y:03X}" for x, y in quad)
            out.write(f"{points}  // {index}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("seed", type=int)
    parser.add_argument("path")
    args = parser.parse_args()
    write_hex(draw(args.seed), args.path, f"uneven stream drawn by tests/cases/uneven_streams.py, seed {args.seed}")


if __name__ == "__main__":
    main()
