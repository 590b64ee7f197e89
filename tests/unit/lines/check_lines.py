#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import mce_model as model  # noqa: E402


def saturate(value):
    return np.clip(value, -32768, 32767)


def fake_map(level, band):
    height, width = band.shape
    y, x = np.mgrid[0:height, 0:width]
    if level == 0:
        return saturate(band + ((x * 7 + y * 13) & 1023) - 512)
    if level == 1:
        return saturate(3 * band + ((x * 5 + y * 3) & 2047) - 1024)
    return (band * 2 + (x & 63) + (y & 31)) & 0x7fff


def make_frame(rng, width, height, kind):
    if kind == "ramp":
        y, x = np.mgrid[0:height, 0:width]
        return (x * 37 + y * 101) % 16384
    if kind == "extreme":
        return rng.choice([0, 16383], size=(height, width))
    return rng.integers(0, 16384, size=(height, width))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("program")
    parser.add_argument("--width", type=int, default=128)
    parser.add_argument("--height", type=int, default=64)
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kind", default="random")
    parser.add_argument("--work", default="build/lines")
    parser.add_argument("--plusargs", nargs="*", default=[])
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    first = make_frame(rng, args.width, args.height, args.kind)
    second = make_frame(rng, args.width, args.height, args.kind)
    with open(work / "frame.hex", "w") as handle:
        for value in np.concatenate([first.ravel(), second.ravel()]):
            handle.write(f"{int(value):04x}\n")

    command = [args.program, f"+width={args.width}", f"+height={args.height}", f"+frames={args.frames}",
               f"+seed={args.seed}", f"+in={work / 'frame.hex'}", f"+counts={work / 'counts.txt'}",
               f"+out={work / 'out.txt'}"] + ["+" + item for item in args.plusargs]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0 or "TIMEOUT" in result.stdout or "%Error" in result.stdout + result.stderr:
        print(result.stderr[-3000:])
        print("FAIL: simulation")
        return 1

    failures = 0
    counted = model.bands(first)
    counts = {0: [], 1: [], 2: []}
    for line in open(work / "counts.txt"):
        level, x, y, value, last = (int(field) for field in line.split())
        counts[level].append((x, y, value, last))
    for level in range(3):
        band = counted[level]
        height, width = band.shape
        expected = [(x, y, int(band[y, x]), int(y == height - 1 and x == width - 1))
                    for y in range(height) for x in range(width)] * args.frames
        got = counts[level]
        if got != expected:
            failures += 1
            print(f"level {level} counts differ: {len(got)} against {len(expected)}")
            for index, (a, b) in enumerate(zip(got, expected)):
                if a != b:
                    print(f"  first difference at {index}: got {a} expected {b}")
                    break

    shown = model.bands(second)
    mapped = [fake_map(level, shown[level]) for level in range(3)]
    r1 = model.make_r1(mapped[1], mapped[2])
    expected_out = model.make_output(mapped[0], r1)
    rows = [tuple(int(field) for field in line.split()) for line in open(work / "out.txt")]
    got = np.array([row[0] for row in rows], dtype=np.int64)
    want = np.tile(expected_out.ravel(), args.frames)
    if got.shape != want.shape or np.any(got != want):
        failures += 1
        print(f"output differs: {got.size} pixels against {want.size}")
        if got.size == want.size:
            where = np.nonzero(got != want)[0]
            print(f"  {where.size} differ, first at {where[0]} (row {where[0] // args.width % args.height}, "
                  f"column {where[0] % args.width}): got {got[where[0]]} expected {want[where[0]]}")
    else:
        flags_ok = all(row[1] == (i % (args.width * args.height) == 0) and
                       row[2] == ((i + 1) % args.width == 0) and
                       row[3] == ((i + 1) % (args.width * args.height) == 0) for i, row in enumerate(rows))
        if not flags_ok:
            failures += 1
            print("output flags differ")
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
