#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import mce_model as model  # noqa: E402


def expected_beats(control, words):
    expected = model.run_stream(control, words, lanes=model_lanes())
    if not expected:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.uint64)
    return (np.concatenate([np.asarray(c, dtype=np.int64) for c, _ in expected]),
            np.concatenate([np.asarray(w, dtype=np.uint64) for _, w in expected]))


def compare(name, control, want, seen, cycle_path=None):
    """Beat by beat, with the frame cycles of each status packet against the port cycles."""
    want_control, want_words = want
    seen_control, seen_words = seen
    failures = 0
    if cycle_path is None:
        if seen_control.size > want_control.size:
            print(f"FAIL {name}: {seen_control.size} beats seen, at most {want_control.size} expected")
            failures += 1
    elif seen_control.size != want_control.size:
        print(f"FAIL {name}: {seen_control.size} beats seen, {want_control.size} expected")
        failures += 1

    # the model leaves the frame cycles at zero, so they are compared with the
    # port cycles of the frame's first pass-one beat and last pixel beat instead
    starts = frame_starts(control)
    in_cycles, out_cycles = read_cycles(cycle_path) if cycle_path else (None, None)
    cycles = 0xFFFF_FFFF
    status = 0
    for number in range(min(seen_control.size, want_control.size)):
        seen_word = int(seen_words[number])
        want_word = int(want_words[number])
        if seen_control[number] == model.USER_CONFIG | model.LAST:
            start = starts[status] if status < len(starts) else None
            after_frame = not want_control[number - 2] & model.USER_CONFIG if number >= 2 else False
            want_cycles = 0
            if start is not None and after_frame and in_cycles is not None:
                want_cycles = out_cycles[number - 2] - in_cycles[start]
            if in_cycles is not None and seen_word & cycles != want_cycles:
                print(f"FAIL {name} beat {number}: status packet {status} reports {seen_word & cycles} frame cycles, "
                      f"the ports give {want_cycles}")
                failures += 1
            status += 1
            seen_word &= ~cycles
        if seen_control[number] != want_control[number] or seen_word != want_word:
            print(f"FAIL {name} beat {number}: seen {seen_control[number]:x} {seen_word:016x}, "
                  f"expected {want_control[number]:x} {want_word:016x}")
            failures += 1
        if failures > 10:
            break
    print(f"system {name}: {seen_control.size} beats, {status} status packets, {failures} mismatches")
    return failures


def main():
    parser = argparse.ArgumentParser(description="compare the control loop's output with the model's stream rules")
    parser.add_argument("beats")
    parser.add_argument("result")
    parser.add_argument("--resume", type=int, help="input beat at which the stream went on after a reset")
    args = parser.parse_args()

    # the loop returns pass two unchanged in place of the enhanced frame
    model.process_frame = lambda cfg, first, second: np.asarray(second, dtype=np.int64) & model.PIXEL_MAX

    control, words = model.read_beats(args.beats)
    name = pathlib.Path(args.result).stem
    failures = 0

    # before a reset the output must be a beginning of the stream's own output
    if args.resume is not None:
        before = model.read_beats(args.result + ".before")
        failures += compare(name + " before the reset", control, expected_beats(control, words), before)
        control, words = control[args.resume:], words[args.resume:]

    seen = model.read_beats(args.result)
    failures += compare(name, control, expected_beats(control, words), seen, args.result + ".cycles")
    return 1 if failures else 0


def frame_starts(control):
    """Input beat of each configuration packet's first pass-one beat, or None."""
    starts = []
    index = 0
    while index < control.size:
        if not control[index] & model.USER_CONFIG:
            index += 1
            continue
        while index < control.size and not control[index] & model.LAST:
            index += 1
        index += 1
        following = int(control[index]) if index < control.size else model.USER_CONFIG
        first = not following & model.USER_CONFIG and following & model.USER_FIRST
        starts.append(index if first else None)
    return starts


def read_cycles(path):
    taken = {"I": [], "O": []}
    with open(path) as source:
        for line in source:
            kind, cycle = line.split()
            taken[kind].append(int(cycle))
    return taken["I"], taken["O"]


def model_lanes():
    source = (pathlib.Path(__file__).resolve().parents[3] / "rtl" / "mce_pkg.sv").read_text()
    for line in source.splitlines():
        if "SWEEP_LANES" in line and "=" in line:
            return int(line.split("=")[1].strip(" ;"))
    raise ValueError("SWEEP_LANES not found in the package")


if __name__ == "__main__":
    sys.exit(main())
