#!/usr/bin/env python3
"""Write the input beat files of the testbench cases described in cases.toml.

Each line of NAME.in.hex is one beat: a digit with tuser[1], tuser[0] and
tlast (weights 4, 2 and 1), then tdata in 16 hex digits. The last line is
F0000000000000000.
"""

import argparse
import pathlib
import sys
import tomllib
import zlib

import numpy as np

PIXEL_MAX = 16383
END_LINE = "F0000000000000000"


# scenes

def thermal(width, height, rng):
    y, x = np.mgrid[0:height, 0:width].astype(np.float64)
    image = 2600.0 + 1400.0 * y / height + 700.0 * x / width
    for _ in range(int(rng.integers(4, 9))):
        cx = rng.uniform(0, width)
        cy = rng.uniform(0, height)
        sigma = rng.uniform(2.0, max(4.0, width / 12.0))
        peak = rng.uniform(2500.0, 11000.0)
        image += peak * np.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2.0 * sigma * sigma))

    # a few hard-edged warm objects
    for _ in range(int(rng.integers(1, 4))):
        left = int(rng.integers(0, width - 8))
        top = int(rng.integers(0, height - 8))
        right = min(width, left + int(rng.integers(4, max(6, width // 6))))
        bottom = min(height, top + int(rng.integers(4, max(6, height // 4))))
        image[top:bottom, left:right] = rng.uniform(9000.0, 15500.0)

    image += rng.normal(0.0, 45.0, image.shape)
    return image


def mosaic(width, height, rng):
    image = np.zeros((height, width))
    tile_w = width // 8
    tile_h = height // 8
    for row in range(8):
        for col in range(8):
            kind = int(rng.integers(0, 6))
            y, x = np.mgrid[0:tile_h, 0:tile_w]
            if kind == 0:
                tile = np.full((tile_h, tile_w), rng.uniform(0, PIXEL_MAX))
            elif kind == 1:
                tile = np.where((x + y) % 2 == 0, 0, PIXEL_MAX)
            elif kind == 2:
                tile = np.where((x % 4 == 0) & (y % 4 == 0), PIXEL_MAX, 0)
            elif kind == 3:
                tile = rng.uniform(0, PIXEL_MAX, (tile_h, tile_w))
            elif kind == 4:
                tile = rng.uniform(0, 4000) + x * rng.uniform(-200, 200) + y * rng.uniform(-200, 200)
            else:
                tile = np.where(x < tile_w // 2, rng.uniform(0, 3000), rng.uniform(12000, PIXEL_MAX))
            image[row * tile_h:(row + 1) * tile_h, col * tile_w:(col + 1) * tile_w] = tile
    return image


def extremes(width, height, rng):
    """Full-scale bands and residual: black, white, isolated dots and 1 px checks in blocks."""
    y, x = np.mgrid[0:height, 0:width]
    block = (y // 16) * (width // 16) + x // 16
    pick = rng.integers(0, 5, int(block.max()) + 1)[block]
    image = np.zeros((height, width))
    image[pick == 1] = PIXEL_MAX
    dots = (x % 4 == 0) & (y % 4 == 0)
    image[(pick == 2) & dots] = PIXEL_MAX
    image[(pick == 3) & ((x + y) % 2 == 0)] = PIXEL_MAX
    inverse = (pick == 4)
    image[inverse] = PIXEL_MAX
    image[inverse & dots] = 0
    return image


def scene(description, width, height):
    kind = description["type"]
    rng = np.random.default_rng(description.get("seed", 0))
    y, x = np.mgrid[0:height, 0:width]
    if kind == "thermal":
        image = thermal(width, height, rng)
    elif kind == "mosaic":
        image = mosaic(width, height, rng)
    elif kind == "extremes":
        image = extremes(width, height, rng)
    elif kind == "flat":
        image = np.full((height, width), description["value"])
    elif kind == "noise":
        image = rng.uniform(description["low"], description["high"], (height, width))
    elif kind == "dots":
        spacing = description["spacing"]
        image = np.where((x % spacing == 0) & (y % spacing == 0), description["high"], description["low"])
    elif kind == "bands":
        values = description["values"]
        image = np.array(values)[(y // description["height"]) % len(values)]
    elif kind == "ramp":
        position = x / (width - 1) if description["axis"] == "x" else y / (height - 1)
        image = description["start"] + (description["stop"] - description["start"]) * position
    else:
        raise SystemExit(f"unknown scene type {kind}")

    # a block of one value pasted over the scene, as top, left, height, width, value
    if "patch" in description:
        top, left, rows, columns, value = description["patch"]
        image[top:top + rows, left:left + columns] = value
    return np.clip(np.rint(image), 0, PIXEL_MAX).astype(np.int64)


# beats

def beat(data, user=0, last=False):
    return f"{user * 2 + int(last):X}{data & (2**64 - 1):016X}"


def config_words(item, rng, junk):
    width, height = item["size"]
    levels = item["levels"]
    words = [width | height << 16 | item["tag"] << 32, 0, 0]
    for level, (clip, shift, gain) in enumerate(levels):
        field = clip | shift << 8 | gain << 16
        if level == 0:
            words[1] |= field
        elif level == 1:
            words[1] |= field << 32
        else:
            words[2] |= field
    if junk:
        # reserved bits of every beat
        words[0] |= int(rng.integers(1, 2**16)) << 48
        words[1] |= int(rng.integers(0, 2**64, dtype=np.uint64)) & 0xfc00f000_fc00f000
        words[2] |= int(rng.integers(0, 2**64, dtype=np.uint64)) & 0xffffffff_fc00f000
    return words


def config_packet(item, rng, junk=False, length=3):
    words = config_words(item, rng, junk)
    words += [int(rng.integers(0, 2**64, dtype=np.uint64)) for _ in range(max(0, length - 3))]
    return [beat(words[index], user=2, last=index == length - 1) for index in range(length)]


def pixel_beats(image, rng, junk):
    height, width = image.shape
    lanes = image.reshape(height, width // 4, 4)
    if junk:
        lanes = lanes | (rng.integers(0, 4, lanes.shape) << 14)
    words = lanes[:, :, 0] | lanes[:, :, 1] << 16 | lanes[:, :, 2] << 32 | lanes[:, :, 3] << 48
    return [[int(word) for word in row] for row in words]


def frame_lines(item, rng):
    width, height = item["size"]
    junk = item.get("junk", False)
    image = scene(item["scene"], width, height)
    lines = config_packet(item, rng, junk)
    rows = pixel_beats(image, rng, junk)
    fault = item.get("fault", {})
    kind = fault.get("type")

    for number in (1, 2):
        for line, row in enumerate(rows):
            for index, word in enumerate(row):
                first = line == 0 and index == 0
                last = index == len(row) - 1
                here = fault.get("pass") == number and fault.get("line", 0) == line
                if kind == "start_missing" and here and first:
                    lines.append(beat(word, 0, last))
                    return lines
                if kind == "start_in_frame" and here and index == fault["beat"]:
                    lines.append(beat(word, 1, last))
                    return lines
                if kind == "config_in_frame" and here and index == fault["beat"]:
                    return lines
                if kind == "line_short" and here and index == fault["beat"]:
                    lines.append(beat(word, int(first), True))
                    return lines
                if kind == "line_long" and here and last:
                    lines.append(beat(word, int(first), False))
                    return lines
                lines.append(beat(word, int(first), last))
    if kind:
        raise SystemExit(f"fault {kind} of frame {item['tag']:#06x} lies outside the frame")
    return lines


def stray_lines(count, rng):
    words = rng.integers(0, 2**64, count, dtype=np.uint64)
    return [beat(int(word), 0, index % 4 == 3) for index, word in enumerate(words)]


def case_lines(items, seed):
    rng = np.random.default_rng(seed)
    lines = []
    for item in items:
        kind = item["kind"]
        if kind == "frame":
            lines += frame_lines(item, rng)
            lines += stray_lines(item.get("leftover", 0), rng)
        elif kind == "config":
            lines += config_packet(item, rng, length=item.get("beats", 3))
        elif kind == "stray":
            lines += stray_lines(item["beats"], np.random.default_rng(item["seed"]))
        else:
            raise SystemExit(f"unknown item kind {kind}")
    return lines + [END_LINE]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, nargs="?", default=pathlib.Path("build/cases"))
    parser.add_argument("names", nargs="*", help="cases to write (default: every bench case)")
    parser.add_argument("--list", action="store_true", help="print the bench cases and write nothing")
    arguments = parser.parse_args()

    cases = tomllib.loads((pathlib.Path(__file__).parent / "cases.toml").read_text())
    names = arguments.names or [name for name, case in cases.items() if case.get("bench", True)]
    if arguments.list:
        print(" ".join(names))
        return
    unknown = set(names) - set(cases)
    if unknown:
        sys.exit(f"no such case: {' '.join(sorted(unknown))}")

    arguments.folder.mkdir(parents=True, exist_ok=True)
    for name in names:
        text = "\n".join(case_lines(cases[name]["item"], zlib.crc32(name.encode()))) + "\n"
        path = arguments.folder / f"{name}.in.hex"

        # unchanged files keep their time stamps
        if not path.exists() or path.read_text() != text:
            path.write_text(text)
            print(f"wrote {path} ({text.count(chr(10)) - 1} beats)")


if __name__ == "__main__":
    main()
