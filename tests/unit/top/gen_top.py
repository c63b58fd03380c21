#!/usr/bin/env python3
# ============================================================================
# gen_top.py    Beats and expected output of the top-level smoke test
# ============================================================================
"""Writes input beats and the expected output beats of the top's own test.

The partitions are replaced by a model that returns each kept tile
unchanged, so the output is the model's windowed tile, in arrival order.
Files go to the build folder given on the command line.
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import fkns_model as model  # noqa: E402
from gen_ingress import tile_beats  # noqa: E402

BEATS = model.BEATS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=2)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # first run: tiles in rotation with one short tile; second run after a reset
    first = []
    for n, fiber in enumerate([0, 2, 4, 6, 1, 3, 5, 7, 0, 6, 3, 5]):
        first += tile_beats(rng, fiber, 0x4000 + n)
        if n == 5:
            first += tile_beats(rng, 2, 0x4F00, count=37, last_at=37)
    second = tile_beats(rng, 5, 0x5000) + tile_beats(rng, 2, 0x5001)

    os.makedirs(args.out_dir, exist_ok=True)
    for name, beats in (("first", first), ("second", second)):
        ingress = model.Ingress()
        tiles = ingress.run(beats)
        with open(os.path.join(args.out_dir, f"top_{name}_in.hex"), "w") as f:
            for beat in beats:
                gap = int(rng.integers(0, 3)) if rng.random() < 0.2 else 0
                f.write(f"{gap:02x}{beat.last:01x}{beat.fiber:01x}{beat.tile:04x}{beat.data:016x}\n")
        with open(os.path.join(args.out_dir, f"top_{name}_out.hex"), "w") as f:
            for fiber, tag, tile in tiles:
                words = model.tile_to_beats(model.window_tile(tile))
                for b, word in enumerate(words):
                    f.write(f"{int(b == BEATS - 1):01x}{fiber:01x}{tag:04x}{word:016x}\n")
        with open(os.path.join(args.out_dir, f"top_{name}_count.hex"), "w") as f:
            for value in (len(beats), len(tiles) * BEATS, ingress.tiles_in, ingress.tiles_dropped, ingress.errors):
                f.write(f"{value:08x}\n")


if __name__ == "__main__":
    main()
