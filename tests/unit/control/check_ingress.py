#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import mce_model as model  # noqa: E402


class IngressRecord(model.StreamModel):
    """What the ingress must hand on, as the model's stream rules imply it."""

    def __init__(self):
        super().__init__(8)
        self.loads = []
        self.starts = []
        self.errors = []
        self.pixels = []
        self.next_set = 0
        self.frame_set = 0

    def close_config(self, words):
        cfg = model.decode_config(words)
        dropped = self.dropped
        super().close_config(words)
        status_only = self.frame is None
        errors = 0
        if not model.check_size(cfg.width, cfg.height):
            errors |= model.ERROR_SIZE
        if len(words) != 3:
            errors |= model.ERROR_CONFIG_LENGTH
        fields = None if status_only else (cfg.width, cfg.height, cfg.tag,
                                           cfg.clip[0], cfg.shift[0], cfg.gain[0],
                                           cfg.clip[1], cfg.shift[1], cfg.gain[1],
                                           cfg.clip[2], cfg.shift[2], cfg.gain[2])
        self.loads.append((self.next_set, cfg.tag, fields, errors, dropped))
        if not status_only:
            self.frame_set = self.next_set
        self.next_set ^= 1

    def store(self, frame, words):
        if frame["pass"] == 0 and frame["line"] == 0 and frame["beat"] == 0:
            self.starts.append(self.frame_set)
        super().store(frame, words)

    def close_frame(self, errors=0):
        frame = self.frame
        self.frame = None
        if errors:
            self.errors.append((self.frame_set, errors))
        cfg = frame["cfg"]
        for number, picture in enumerate(frame["images"]):
            for y in range(cfg.height):
                for x in range(cfg.width):
                    first = int(x == 0 and y == 0)
                    last = int(x == cfg.width - 1 and y == cfg.height - 1)
                    self.pixels.append((int(picture[y, x]) & model.PIXEL_MAX, x, y, number, self.frame_set, first, last))


def read_log(path):
    loads, starts, errors, pixels = [], [], [], []
    with open(path) as log:
        for line in log:
            kind, *values = line.split()
            values = [int(v) for v in values]
            if kind == "L":
                loads.append(values)
            elif kind == "S":
                starts.append(values[0])
            elif kind == "E":
                errors.append(tuple(values))
            elif kind == "P":
                pixels.append(tuple(values))
    return loads, starts, errors, pixels


def main():
    parser = argparse.ArgumentParser(description="compare the ingress log with the model's stream rules")
    parser.add_argument("beats")
    parser.add_argument("log")
    args = parser.parse_args()

    control, words = model.read_beats(args.beats)
    expected = IngressRecord()
    expected.run(control, words)
    loads, starts, errors, pixels = read_log(args.log)
    failures = 0

    if len(loads) != len(expected.loads):
        print(f"FAIL loads: {len(loads)} seen, {len(expected.loads)} expected")
        failures += 1
    for number, (seen, want) in enumerate(zip(loads, expected.loads)):
        load_set, tag, fields, flags, dropped = want
        same = seen[0] == load_set and seen[3] == tag and seen[13] == flags and seen[14] == dropped
        if fields is not None:
            same = same and tuple(seen[1:13]) == fields
        if not same:
            print(f"FAIL load {number}: seen {seen}, expected {want}")
            failures += 1

    if starts != expected.starts:
        print(f"FAIL frame starts: seen {starts}, expected {expected.starts}")
        failures += 1
    if errors != expected.errors:
        print(f"FAIL frame errors: seen {errors}, expected {expected.errors}")
        failures += 1

    if len(pixels) != len(expected.pixels):
        print(f"FAIL pixels: {len(pixels)} seen, {len(expected.pixels)} expected")
        failures += 1
    for number, (seen, want) in enumerate(zip(pixels, expected.pixels)):
        if seen != want:
            print(f"FAIL pixel {number}: seen {seen}, expected {want}")
            failures += 1
            break

    print(f"ingress {pathlib.Path(args.beats).stem}: {len(loads)} packets, {len(starts)} frames, "
          f"{len(errors)} abandoned, {len(pixels)} pixels, {failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
