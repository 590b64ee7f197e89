#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import mce_model as model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="compare the control loop's output with the model's stream rules")
    parser.add_argument("beats")
    parser.add_argument("result")
    args = parser.parse_args()

    # the loop returns pass two unchanged in place of the enhanced frame
    model.process_frame = lambda cfg, first, second: np.asarray(second, dtype=np.int64) & model.PIXEL_MAX

    control, words = model.read_beats(args.beats)
    expected = model.run_stream(control, words, lanes=model_lanes())
    want_control = np.concatenate([np.asarray(c, dtype=np.int64) for c, _ in expected])
    want_words = np.concatenate([np.asarray(w, dtype=np.uint64) for _, w in expected])
    seen_control, seen_words = model.read_beats(args.result)

    failures = 0
    if seen_control.size != want_control.size:
        print(f"FAIL beats: {seen_control.size} seen, {want_control.size} expected")
        failures += 1

    # the cycle count is not modelled, so only its presence is checked
    cycles = np.uint64(0xFFFF_FFFF)
    status = 0
    for number in range(min(seen_control.size, want_control.size)):
        seen_word = int(seen_words[number])
        want_word = int(want_words[number])
        if seen_control[number] == model.USER_CONFIG | model.LAST:
            status += 1
            after_frame = number >= 2 and not want_control[number - 2] & model.USER_CONFIG
            if bool(seen_word & int(cycles)) != after_frame:
                print(f"FAIL beat {number}: frame cycles {seen_word & int(cycles)} in a status packet "
                      f"{'after a frame' if after_frame else 'with no frame'}")
                failures += 1
            seen_word &= ~int(cycles)
        if seen_control[number] != want_control[number] or seen_word != want_word:
            print(f"FAIL beat {number}: seen {seen_control[number]:x} {seen_word:016x}, "
                  f"expected {want_control[number]:x} {want_word:016x}")
            failures += 1
            if failures > 10:
                break

    print(f"system {pathlib.Path(args.result).stem}: {seen_control.size} beats, {status} status packets, "
          f"{failures} mismatches")
    return 1 if failures else 0


def model_lanes():
    source = (pathlib.Path(__file__).resolve().parents[3] / "rtl" / "mce_pkg.sv").read_text()
    for line in source.splitlines():
        if "SWEEP_LANES" in line and "=" in line:
            return int(line.split("=")[1].strip(" ;"))
    raise ValueError("SWEEP_LANES not found in the package")


if __name__ == "__main__":
    sys.exit(main())
