#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import mce_model as model  # noqa: E402


def random_band(rng, level, height, width, spread):
    if level == 2:
        return rng.integers(0, 16384, size=(height, width))
    values = np.rint(rng.normal(0, spread, size=(height, width))).astype(np.int64)
    return np.clip(values, -16383, 16383)


def block_band(rng, level, height, width, tile_height, tile_width):
    # constant blocks give long runs of updates to one bank word, and zero blocks
    # fill whole tiles into bin 0
    band = np.zeros((height, width), dtype=np.int64)
    for row in range(8):
        for column in range(8):
            kind = rng.integers(0, 4)
            if kind == 0:
                value = 0
            elif kind == 1:
                value = 16383 if level == 2 else rng.choice([-16383, 16383])
            else:
                value = rng.integers(0, 16384) if level == 2 else rng.integers(-16383, 16384)
            band[row * tile_height:(row + 1) * tile_height,
                 column * tile_width:(column + 1) * tile_width] = value
    return band


def full_scale_band(rng, level, height, width):
    low = 0 if level == 2 else -16383
    choices = np.array([low, 16383, 0, 1, 16382, (16383 if level == 2 else -1)])
    band = rng.integers(low, 16384, size=(height, width))
    pick = rng.random((height, width)) < 0.5
    band[pick] = rng.choice(choices, size=int(pick.sum()))
    return band


def frame_list(rng, suite):
    frames = []
    frames.append(dict(width=128, height=64, clip=[48, 32, 64], shift=[6, 6, 8],
                       gain=[64, 100, 40], kind="random", spread=[900, 1500, 0]))
    frames.append(dict(width=256, height=128, clip=[48, 48, 48], shift=[8, 7, 9],
                       gain=[64, 64, 64], kind="block"))
    shifts = list(range(16)) + [8, 0]
    for index in range(6):
        frames.append(dict(width=128, height=64,
                           clip=[int(rng.integers(0, 256)) for _ in range(3)],
                           shift=shifts[3 * index:3 * index + 3],
                           gain=[1023, int(rng.integers(0, 1024)), 1023 if index % 2 else 64],
                           kind="full"))
    frames.append(dict(width=160, height=96, clip=[0, 255, 16], shift=[5, 5, 7],
                       gain=[128, 64, 512], kind="random", spread=[300, 3000, 0]))
    frames.append(dict(width=1024, height=64, clip=[40, 60, 80], shift=[6, 7, 8],
                       gain=[64, 64, 64], kind="random", spread=[600, 2000, 0]))
    frames.append(dict(width=128, height=768, clip=[48, 24, 96], shift=[7, 6, 8],
                       gain=[96, 64, 32], kind="block"))
    if suite == "full":
        frames.append(dict(width=1024, height=768, clip=[48, 48, 48], shift=[6, 6, 8],
                           gain=[64, 80, 64], kind="block"))
        frames.append(dict(width=1024, height=768, clip=[48, 20, 200], shift=[4, 6, 9],
                           gain=[70, 64, 90], kind="random", spread=[400, 1200, 0]))
    return frames


def pack_config(frame, tag):
    value = frame["width"]
    value = (value << 10) | frame["height"]
    value = (value << 16) | tag
    for level in (2, 1, 0):
        entry = (frame["clip"][level] << 14) | (frame["shift"][level] << 10) | frame["gain"][level]
        value = (value << 22) | entry
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--suite", default="quick", choices=["quick", "full"])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    frames = frame_list(rng, args.suite)
    configs = []
    counts = [[], [], []]
    maps = [[], [], []]
    responses = 0
    for index, frame in enumerate(frames):
        cfg = model.Config(frame["width"], frame["height"], index, frame["clip"],
                           frame["shift"], frame["gain"])
        configs.append(pack_config(frame, index))
        for level in range(3):
            width, height = model.level_size(cfg, level)
            tile_width, tile_height = model.tile_size(cfg, level)
            if frame["kind"] == "random":
                band = random_band(rng, level, height, width, frame["spread"][level])
            elif frame["kind"] == "block":
                band = block_band(rng, level, height, width, tile_height, tile_width)
            else:
                band = full_scale_band(rng, level, height, width)
            histogram = model.tile_histograms(band, level, cfg.shift[level])
            level_maps = model.sweep(histogram, tile_width * tile_height, cfg.clip[level])["map"]
            expected = model.mapped_band(cfg, level, band, level_maps)
            for y in range(height):
                for x in range(width):
                    last = int(y == height - 1 and x == width - 1)
                    value = int(band[y, x]) & 0xFFFF
                    counts[level].append((last << 36) | (x << 26) | (y << 16) | value)
                    result = int(expected[y, x]) & 0xFFFF
                    maps[level].append((last << 52) | (x << 42) | (y << 32) | (value << 16) | result)
                    responses += 1

    (out / "frames.hex").write_text("".join(f"{value:026x}\n" for value in configs))
    for level in range(3):
        (out / f"count{level}.hex").write_text("".join(f"{value:010x}\n" for value in counts[level]))
        (out / f"map{level}.hex").write_text("".join(f"{value:014x}\n" for value in maps[level]))
    sizes = [len(frames)] + [len(counts[level]) for level in range(3)]
    (out / "sizes.txt").write_text(" ".join(str(size) for size in sizes) + "\n")
    print(f"{len(frames)} frames, {responses} map responses expected")


if __name__ == "__main__":
    main()
