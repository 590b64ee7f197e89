#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import mce_model as model  # noqa: E402

CONFIG = model.USER_CONFIG
FIRST = model.USER_FIRST
LAST = model.LAST


def config(width, height, tag, seed=0, user=CONFIG):
    rng = np.random.default_rng(seed + tag)
    cfg = model.Config(width=width, height=height, tag=tag,
                       clip=[int(v) for v in rng.integers(0, 256, 3)],
                       shift=[int(v) for v in rng.integers(0, 16, 3)],
                       gain=[int(v) for v in rng.integers(0, 1024, 3)])
    beats = model.config_beats(cfg)
    control = np.array([user | (c & LAST) for c, _ in beats], dtype=np.int64)
    words = np.array([w for _, w in beats], dtype=np.uint64)
    # reserved bits are set so that the decoder is seen to ignore them
    words[0] |= np.uint64(0xABCD) << np.uint64(48)
    words[1] |= np.uint64(0xFC00_F000_FC00_F000)
    words[2] |= np.uint64(0xFFFF_FFFF_FC00_F000)
    return control, words


def image(width, height, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 1 << 16, (height, width), dtype=np.int64)


def frame(width, height, seed):
    return model.frame_beats(image(width, height, seed))


def drops(count, seed):
    rng = np.random.default_rng(seed)
    control = rng.integers(0, 4, count).astype(np.int64) & (FIRST | LAST)
    return control, rng.integers(0, 1 << 63, count, dtype=np.int64).astype(np.uint64)


def good(width, height, tag):
    return [config(width, height, tag), frame(width, height, tag), frame(width, height, tag + 1000)]


def join(chunks):
    control = np.concatenate([np.asarray(c, dtype=np.int64) for c, _ in chunks])
    words = np.concatenate([np.asarray(w, dtype=np.uint64) for _, w in chunks])
    return control, words


def cut(chunk, start, stop=None):
    control, words = chunk
    return control[start:stop].copy(), words[start:stop].copy()


def case_frames():
    chunks = [drops(5, 1)]
    chunks += good(128, 64, 1)
    chunks += good(1024, 64, 2)
    chunks += good(128, 768, 3)
    chunks += good(256, 96, 4)
    chunks += good(128, 64, 5)
    chunks += [config(160, 64, 6, user=CONFIG | FIRST), frame(160, 64, 6), frame(160, 64, 7)]
    return chunks


def case_large():
    return good(1024, 768, 20)


def case_errors():
    line = 32
    chunks = good(128, 64, 30)

    # size errors, each followed by dropped beats
    for tag, (width, height) in enumerate([(100, 64), (2048, 64), (1056, 64), (128, 800), (128, 48),
                                           (128, 80), (0x8080, 64), (96, 64), (128, 32)], 31):
        chunks += [config(width, height, tag), drops(tag % 4, tag)]
    chunks += good(128, 64, 40)

    # configuration packets of the wrong length
    short = config(128, 64, 41)
    chunks += [(np.array([CONFIG | LAST]), short[1][:1])]
    chunks += [(np.array([CONFIG, CONFIG | LAST]), short[1][:2])]
    long = config(128, 64, 42)
    chunks += [(np.array([CONFIG, CONFIG, CONFIG, CONFIG | LAST]), np.concatenate([long[1], long[1][:1]]))]
    odd = config(256, 64, 43)
    chunks += [(np.array([CONFIG, 0, FIRST, 0, CONFIG, LAST]), np.concatenate([odd[1], odd[1]]))]
    chunks += [drops(3, 44)]
    chunks += good(128, 64, 45)

    # a line that ends early in pass one, then the sender carries on
    pass_one = frame(128, 64, 46)
    control, words = pass_one
    control = control.copy()
    control[3 * line + 20] |= LAST
    chunks += [config(128, 64, 46), cut((control, words), 0, 3 * line + 21), cut((control, words), 3 * line + 21, 4 * line)]

    # a line that ends early on its first beat, in pass two
    chunks += [config(128, 64, 47), frame(128, 64, 47)]
    control, words = frame(128, 64, 48)
    control = control.copy()
    control[9 * line] |= LAST
    chunks += [(control[:9 * line + 1], words[:9 * line + 1])]

    # a line end without tlast, in pass two
    chunks += [config(128, 64, 49), frame(128, 64, 49)]
    control, words = frame(128, 64, 50)
    control = control.copy()
    control[10 * line + line - 1] &= ~LAST
    chunks += [(control[:11 * line], words[:11 * line])]

    # the last beat of the frame without tlast
    chunks += [config(128, 64, 51), frame(128, 64, 51)]
    control, words = frame(128, 64, 52)
    control = control.copy()
    control[-1] &= ~LAST
    chunks += [(control, words), drops(2, 52)]

    # tuser[0] inside a pass
    control, words = frame(128, 64, 53)
    control = control.copy()
    control[7 * line + 5] |= FIRST
    chunks += [config(128, 64, 53), (control[:8 * line], words[:8 * line])]

    # tuser[0] missing at the start of pass one, then of pass two
    control, words = frame(128, 64, 54)
    control = control.copy()
    control[0] &= ~FIRST
    chunks += [config(128, 64, 54), (control[:2 * line], words[:2 * line])]
    control, words = frame(128, 64, 56)
    control = control.copy()
    control[0] &= ~FIRST
    chunks += [config(128, 64, 55), frame(128, 64, 55), (control[:line], words[:line])]

    # configuration packets inside pass one, between the passes and inside pass two
    chunks += [config(128, 64, 57), cut(frame(128, 64, 57), 0, 5 * line + 3)]
    chunks += [config(256, 96, 58), frame(256, 96, 58)]
    chunks += [config(128, 64, 59), frame(128, 64, 59), frame(128, 64, 60)]
    chunks += [config(128, 64, 61), frame(128, 64, 61), cut(frame(128, 64, 62), 0, 40 * line)]
    chunks += [config(128, 64, 63), cut(frame(128, 64, 63), 0, 1)]
    chunks += good(128, 64, 64)

    # two packets with size errors in a row, then frames on both sets
    chunks += [config(64, 64, 65), config(128, 64, 66), frame(128, 64, 66), frame(128, 64, 67)]
    chunks += good(128, 64, 68)
    return chunks


def case_saturation():
    return [drops(70000, 70)] + good(128, 64, 71) + [drops(3, 72)] + good(128, 64, 73)


def case_random(seed):
    rng = np.random.default_rng(seed)
    chunks = []
    for step in range(40):
        tag = int(rng.integers(0, 1 << 16))
        width = int(rng.choice([128, 160, 256]))
        height = int(rng.choice([64, 96]))
        kind = rng.integers(0, 10)
        if kind == 0:
            chunks.append(drops(int(rng.integers(1, 20)), tag))
            continue
        if kind == 1:
            width = int(rng.choice([100, 128, 2048]))
            height = int(rng.choice([64, 40]))
        packet = config(width, height, tag)
        if kind == 2:
            length = int(rng.integers(1, 6))
            words = np.resize(packet[1], length)
            control = np.full(length, CONFIG, dtype=np.int64)
            control[-1] |= LAST
            packet = (control, words)
        chunks.append(packet)
        body = join([frame(width, height, tag) if width <= 1024 and height <= 768 else drops(4, tag),
                     frame(width, height, tag + 1) if width <= 1024 and height <= 768 else drops(4, tag)])
        control, words = body
        control = control.copy()
        if kind >= 7:
            for _ in range(int(rng.integers(1, 3))):
                position = int(rng.integers(0, control.size))
                control[position] ^= int(rng.choice([FIRST, LAST, CONFIG]))
        stop = control.size
        if kind == 6:
            stop = int(rng.integers(1, control.size))
        chunks.append((control[:stop], words[:stop]))
    chunks += good(128, 64, 99)
    return chunks


def case_reset():
    # the reset comes in pass two of the second frame, and the stream goes on
    # with the last beats of a line, which are dropped, then a frame
    chunks = good(128, 64, 80) + good(256, 64, 81) + good(128, 96, 82) + good(128, 64, 83)
    return chunks


def reset_points(chunks):
    lengths = np.cumsum([np.asarray(c).size for c, _ in chunks])
    reset_beat = int(lengths[4] + 1500)
    resume = int(lengths[5] - 5)
    return reset_beat, resume


CASES = {
    "frames": case_frames,
    "large": case_large,
    "errors": case_errors,
    "saturation": case_saturation,
    "reset": case_reset,
    "random1": lambda: case_random(1),
    "random2": lambda: case_random(2),
    "random3": lambda: case_random(3),
}


def main():
    parser = argparse.ArgumentParser(description="input streams for the control unit tests")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("output")
    args = parser.parse_args()
    chunks = CASES[args.case]()
    model.write_beats(args.output, [join(chunks)])
    if args.case == "reset":
        reset_beat, resume = reset_points(chunks)
        pathlib.Path(args.output + ".reset").write_text(f"{reset_beat} {resume}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
