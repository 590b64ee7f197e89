#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

BINS = 64
TILES = 8
LEVELS = 3
MAP_MAX = 4095
PIXEL_MAX = 16383
RECIPROCAL_SCALE = 4095 << 14
WEIGHT_SCALE = 1 << 23

ERROR_SIZE = 1 << 0
ERROR_CONFIG_LENGTH = 1 << 1
ERROR_LINE_LENGTH = 1 << 2
ERROR_START_IN_FRAME = 1 << 3
ERROR_START_MISSING = 1 << 4
ERROR_CONFIG_IN_FRAME = 1 << 5

USER_CONFIG = 4
USER_FIRST = 2
LAST = 1
END_LINE = "F0000000000000000"


@dataclass
class Config:
    width: int
    height: int
    tag: int = 0
    clip: list = field(default_factory=lambda: [48, 48, 48])
    shift: list = field(default_factory=lambda: [6, 6, 8])
    gain: list = field(default_factory=lambda: [64, 64, 64])


def shift_round(value, k):
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def mirror(index, length):
    index = np.asarray(index, dtype=np.int64)
    index = np.where(index < 0, -index, index)
    return np.where(index >= length, 2 * length - 2 - index, index)


def level_size(cfg, level):
    return cfg.width >> level, cfg.height >> level


def tile_size(cfg, level):
    width, height = level_size(cfg, level)
    return width // TILES, height // TILES


# pyramid

REDUCE_TAPS = (1, 4, 6, 4, 1)


def reduce_axis(image, axis):
    length = image.shape[axis]
    centre = 2 * np.arange(length // 2)
    total = 0
    for offset, weight in zip(range(-2, 3), REDUCE_TAPS):
        total = total + weight * np.take(image, mirror(centre + offset, length), axis=axis)
    return total


def reduce(image):
    image = np.asarray(image, dtype=np.int64)
    total = reduce_axis(reduce_axis(image, 0), 1)
    return (total + 128) >> 8


def expand_axis(image, axis):
    length = image.shape[axis]
    coarse = np.arange(length)
    before = np.take(image, mirror(coarse - 1, length), axis=axis)
    here = np.take(image, coarse, axis=axis)
    after = np.take(image, mirror(coarse + 1, length), axis=axis)
    even = before + 6 * here + after
    odd = 4 * here + 4 * after
    shape = list(image.shape)
    shape[axis] = 2 * length
    result = np.empty(shape, dtype=np.int64)
    even_slot = [slice(None)] * image.ndim
    odd_slot = [slice(None)] * image.ndim
    even_slot[axis] = slice(0, None, 2)
    odd_slot[axis] = slice(1, None, 2)
    result[tuple(even_slot)] = even
    result[tuple(odd_slot)] = odd
    return result


def expand(image):
    image = np.asarray(image, dtype=np.int64)
    total = expand_axis(expand_axis(image, 0), 1)
    return (total + 32) >> 6


def bands(frame):
    g0 = np.asarray(frame, dtype=np.int64)
    g1 = reduce(g0)
    g2 = reduce(g1)
    b0 = g0 - expand(g1)
    b1 = g1 - expand(g2)
    return b0, b1, g2


def histogram_value(level, band):
    if level == LEVELS - 1:
        return np.asarray(band, dtype=np.int64)
    return np.abs(np.asarray(band, dtype=np.int64))


# histograms

def bin_index(value, shift):
    value = np.asarray(value, dtype=np.int64)
    return np.minimum(BINS - 1, shift_round(value, shift))


def tile_of(position, tile):
    return np.asarray(position, dtype=np.int64) // tile


def tile_histograms(band, level, shift):
    height, width = band.shape
    tile_width = width // TILES
    tile_height = height // TILES
    bins = bin_index(histogram_value(level, band), shift)
    rows = tile_of(np.arange(height), tile_height)[:, None]
    columns = tile_of(np.arange(width), tile_width)[None, :]
    slot = (rows * TILES + columns) * BINS + bins
    counts = np.bincount(slot.ravel(), minlength=TILES * TILES * BINS)
    counts = counts.reshape(TILES, TILES, BINS)
    assert counts.max() <= 0xFFFF
    assert np.all(counts.sum(axis=2) == tile_width * tile_height)
    return counts


# clip and cumulate sweep

def clip_limit(clip, pixels):
    return (clip * pixels + 512) >> 10


def sweep(histogram, pixels, clip):
    histogram = np.asarray(histogram, dtype=np.int64)
    limit = clip_limit(clip, pixels)
    clipped = np.minimum(histogram, limit)
    excess = pixels - clipped.sum(axis=-1)
    share = excess >> 6
    rest = excess & 63
    bins = np.arange(BINS)
    spread = clipped + share[..., None] + (bins < rest[..., None])
    cdf = np.cumsum(spread, axis=-1)
    first = cdf[..., 0]
    span = pixels - first
    reciprocal = np.where(span > 0, RECIPROCAL_SCALE // np.maximum(span, 1), 0)
    mapping = ((cdf - first[..., None]) * reciprocal[..., None] + (1 << 13)) >> 14
    mapping = np.where(span[..., None] > 0, mapping, 0)

    assert np.all(excess >= 0)
    assert np.all(spread.sum(axis=-1) == pixels)
    assert np.all(cdf[..., -1] == pixels)
    assert np.all(mapping <= MAP_MAX)
    assert np.all(mapping[..., 0] == 0)
    return {
        "limit": limit,
        "clipped": clipped,
        "excess": excess,
        "share": share,
        "rest": rest,
        "spread": spread,
        "cdf": cdf,
        "span": span,
        "reciprocal": reciprocal,
        "map": mapping,
    }


def level_maps(cfg, level, band):
    tile_width, tile_height = tile_size(cfg, level)
    counts = tile_histograms(band, level, cfg.shift[level])
    return sweep(counts, tile_width * tile_height, cfg.clip[level])["map"]


def bank_words(table):
    table = np.asarray(table, dtype=np.int64)
    banks = []
    for parity in range(2):
        words = []
        for pair in range(TILES // 2):
            row = table[2 * pair + parity]
            for bin_ in range(BINS):
                word = 0
                for column in range(TILES):
                    word |= int(row[column, bin_]) << (16 * column)
                words.append(word)
        banks.append(words)
    return banks


# blend

def axis_weights(length, tile):
    position = np.arange(length, dtype=np.int64)
    offset = 2 * position + 1 - tile
    low = offset <= 0
    high = offset >= 14 * tile
    inner = ~(low | high)
    safe = np.where(inner, offset, 0)
    near = np.where(inner, safe // (2 * tile), np.where(high, TILES - 1, 0))
    far = np.where(inner, near + 1, near)
    remainder = safe % (2 * tile)
    step = WEIGHT_SCALE // tile
    weight_far = np.where(inner, (remainder * step + (1 << 15)) >> 16, 0)
    weight_near = 256 - weight_far
    assert np.all(weight_far <= 255)
    return near, far, weight_near, weight_far


def tile_weights(position, tile):
    near, far, weight_near, weight_far = axis_weights(position + 1, tile)
    return int(near[-1]), int(far[-1]), int(weight_near[-1]), int(weight_far[-1])


def blend_value(m00, m01, m10, m11, wx0, wx1, wy0, wy1):
    top = m00 * wx0 + m01 * wx1
    bottom = m10 * wx0 + m11 * wx1
    return (top * wy0 + bottom * wy1 + (1 << 15)) >> 16


def apply_gain(value, gain, band, residual):
    amplitude = (np.asarray(value, dtype=np.int64) * gain + 32) >> 6
    if residual:
        return np.minimum(amplitude, 32767)
    signed = np.sign(np.asarray(band, dtype=np.int64)) * amplitude
    return np.clip(signed, -32768, 32767)


def mapped_band(cfg, level, band, maps):
    band = np.asarray(band, dtype=np.int64)
    height, width = band.shape
    tile_width, tile_height = tile_size(cfg, level)
    bins = bin_index(histogram_value(level, band), cfg.shift[level])
    ky0, ky1, wy0, wy1 = axis_weights(height, tile_height)
    kx0, kx1, wx0, wx1 = axis_weights(width, tile_width)
    rows0 = ky0[:, None]
    rows1 = ky1[:, None]
    columns0 = kx0[None, :]
    columns1 = kx1[None, :]
    value = blend_value(
        maps[rows0, columns0, bins],
        maps[rows0, columns1, bins],
        maps[rows1, columns0, bins],
        maps[rows1, columns1, bins],
        wx0[None, :], wx1[None, :], wy0[:, None], wy1[:, None])
    assert np.all((value >= 0) & (value <= MAP_MAX))
    return apply_gain(value, cfg.gain[level], band, level == LEVELS - 1)


# reconstruct

def make_r1(m1, m2):
    return np.clip(np.asarray(m1, dtype=np.int64) + expand(m2), -32768, 32767)


def output_sum(m0, r1):
    return np.asarray(m0, dtype=np.int64) + expand(r1)


def make_output(m0, r1):
    return np.clip(output_sum(m0, r1), 0, PIXEL_MAX)


# a sum of exactly 0 or 16383 passes the clamp unchanged, so it does not count
def clamp_flag(total):
    total = np.asarray(total, dtype=np.int64)
    return bool(np.any((total < 0) | (total > PIXEL_MAX)))


def check_size(width, height):
    return (128 <= width <= 1024 and width % 32 == 0
            and 64 <= height <= 768 and height % 32 == 0)


def frame_sums(cfg, pass1_image, pass2_image):
    assert check_size(cfg.width, cfg.height)
    shape = (cfg.height, cfg.width)
    first = np.asarray(pass1_image, dtype=np.int64) & PIXEL_MAX
    second = np.asarray(pass2_image, dtype=np.int64) & PIXEL_MAX
    assert first.shape == shape and second.shape == shape

    counted = bands(first)
    maps = [level_maps(cfg, level, counted[level]) for level in range(LEVELS)]

    shown = bands(second)
    mapped = [mapped_band(cfg, level, shown[level], maps[level]) for level in range(LEVELS)]
    r1 = make_r1(mapped[1], mapped[2])
    return output_sum(mapped[0], r1)


def process_frame(cfg, pass1_image, pass2_image):
    return np.clip(frame_sums(cfg, pass1_image, pass2_image), 0, PIXEL_MAX)


# stream encoding

def pack_pixels(pixels):
    lanes = np.asarray(pixels, dtype=np.uint64).reshape(-1, 4) & np.uint64(0xFFFF)
    word = np.zeros(lanes.shape[0], dtype=np.uint64)
    for lane in range(4):
        word |= lanes[:, lane] << np.uint64(16 * lane)
    return word


def unpack_pixels(words):
    words = np.asarray(words, dtype=np.uint64)
    lanes = [(words >> np.uint64(16 * lane)) & np.uint64(PIXEL_MAX) for lane in range(4)]
    return np.stack(lanes, axis=-1).reshape(-1).astype(np.int64)


def config_beats(cfg):
    beat0 = (cfg.width & 0xFFFF) | (cfg.height & 0xFFFF) << 16 | (cfg.tag & 0xFFFF) << 32

    def level_bits(level):
        return (cfg.clip[level] & 0xFF) | (cfg.shift[level] & 0xF) << 8 | (cfg.gain[level] & 0x3FF) << 16

    beat1 = level_bits(0) | level_bits(1) << 32
    beat2 = level_bits(2)
    return [(USER_CONFIG, beat0), (USER_CONFIG, beat1), (USER_CONFIG | LAST, beat2)]


def decode_config(words):
    beat0 = words[0]
    cfg = Config(width=beat0 & 0xFFFF, height=(beat0 >> 16) & 0xFFFF, tag=(beat0 >> 32) & 0xFFFF)
    if len(words) >= 3:
        fields = [words[1] & 0xFFFFFFFF, words[1] >> 32, words[2] & 0xFFFFFFFF]
        cfg.clip = [bits & 0xFF for bits in fields]
        cfg.shift = [(bits >> 8) & 0xF for bits in fields]
        cfg.gain = [(bits >> 16) & 0x3FF for bits in fields]
    return cfg


def frame_beats(image):
    image = np.asarray(image)
    height, width = image.shape
    per_line = width // 4
    words = pack_pixels(image.reshape(-1))
    control = np.zeros(height * per_line, dtype=np.int64)
    control[per_line - 1::per_line] |= LAST
    control[0] |= USER_FIRST
    return control, words


def status_beats(tag, errors, lanes, cycles, dropped, clamp=False):
    beat0 = (tag & 0xFFFF) | (errors & 0xFFFF) << 16 | (lanes & 0xFF) << 32 | int(clamp) << 40
    beat1 = (cycles & 0xFFFFFFFF) | (dropped & 0xFFFF) << 32
    return [(USER_CONFIG, beat0), (USER_CONFIG | LAST, beat1)]


def read_beats(path):
    control = []
    words = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line:
                continue
            if line.upper() == END_LINE:
                break
            if len(line) != 17:
                raise ValueError(f"{path}:{number}: beat is not 17 hex digits")
            control.append(int(line[0], 16))
            words.append(int(line[1:], 16))
        else:
            raise ValueError(f"{path}: no end line {END_LINE}")
    return np.array(control, dtype=np.int64), np.array(words, dtype=np.uint64)


def write_beats(path, chunks):
    with open(path, "w") as sink:
        for control, words in chunks:
            lines = [f"{c:X}{w:016X}\n" for c, w in zip(np.asarray(control).tolist(), np.asarray(words).tolist())]
            sink.writelines(lines)
        sink.write(END_LINE + "\n")


# ingress rules

class StreamModel:

    def __init__(self, lanes):
        self.lanes = lanes
        self.outputs = []
        self.dropped = 0
        self.frame = None

    def count_drop(self, beats=1):
        self.dropped = min(0xFFFF, self.dropped + beats)

    def take_dropped(self):
        dropped = self.dropped
        self.dropped = 0
        return dropped

    def emit_status(self, tag, errors, dropped, clamp=False):
        control, words = zip(*status_beats(tag, errors, self.lanes, 0, dropped, clamp))
        self.outputs.append((np.array(control), np.array(words, dtype=np.uint64)))

    def close_config(self, words):
        cfg = decode_config(words)
        errors = 0
        if not check_size(cfg.width, cfg.height):
            errors |= ERROR_SIZE
        if len(words) != 3:
            errors |= ERROR_CONFIG_LENGTH
        dropped = self.take_dropped()
        if errors:
            self.emit_status(cfg.tag, errors, dropped)
            return
        shape = (cfg.height, cfg.width)
        self.frame = {
            "cfg": cfg,
            "dropped": dropped,
            "errors": 0,
            "images": [np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)],
            "pass": 0,
            "line": 0,
            "beat": 0,
        }

    def close_frame(self, errors=0):
        frame = self.frame
        self.frame = None
        frame["errors"] |= errors
        cfg = frame["cfg"]
        total = frame_sums(cfg, frame["images"][0], frame["images"][1])
        self.outputs.append(frame_beats(np.clip(total, 0, PIXEL_MAX)))
        self.emit_status(cfg.tag, frame["errors"], frame["dropped"], clamp_flag(total))

    def store(self, frame, words):
        per_line = frame["cfg"].width // 4
        start = frame["beat"] * 4
        pixels = unpack_pixels(words)
        frame["images"][frame["pass"]][frame["line"], start:start + pixels.size] = pixels
        frame["beat"] += len(words)
        if frame["beat"] == per_line:
            frame["beat"] = 0
            frame["line"] += 1
            if frame["line"] == frame["cfg"].height:
                frame["line"] = 0
                frame["pass"] += 1

    def line_fast(self, control, words, index):
        frame = self.frame
        per_line = frame["cfg"].width // 4
        if frame["beat"] != 0 or index + per_line > control.size:
            return 0
        expected = np.zeros(per_line, dtype=np.int64)
        expected[-1] = LAST
        if frame["line"] == 0:
            expected[0] |= USER_FIRST
        if not np.array_equal(control[index:index + per_line], expected):
            return 0
        self.store(frame, words[index:index + per_line])
        if frame["pass"] == 2:
            self.close_frame()
        return per_line

    def pixel_beat(self, user, last, word):
        frame = self.frame
        per_line = frame["cfg"].width // 4
        pass_start = frame["line"] == 0 and frame["beat"] == 0
        if pass_start and not user:
            self.close_frame(ERROR_START_MISSING)
            self.count_drop()
            return
        if user and not pass_start:
            self.close_frame(ERROR_START_IN_FRAME)
            self.count_drop()
            return
        final = frame["beat"] == per_line - 1
        self.store(frame, np.array([word], dtype=np.uint64))
        if last != final:
            self.close_frame(ERROR_LINE_LENGTH)
        elif frame["pass"] == 2:
            self.close_frame()

    def run(self, control, words):
        config = None
        index = 0
        total = control.size
        while index < total:
            if self.frame is not None and config is None:
                taken = self.line_fast(control, words, index)
                if taken:
                    index += taken
                    continue
            bits = int(control[index])
            word = int(words[index])
            index += 1
            last = bool(bits & LAST)
            if config is not None:
                config.append(word)
                if last:
                    self.close_config(config)
                    config = None
                continue
            if bits & USER_CONFIG:
                if self.frame is not None:
                    self.close_frame(ERROR_CONFIG_IN_FRAME)
                config = [word]
                if last:
                    self.close_config(config)
                    config = None
                continue
            if self.frame is None:
                self.count_drop()
                continue
            self.pixel_beat(bool(bits & USER_FIRST), last, word)
        return self.outputs


def run_stream(control, words, lanes=8):
    return StreamModel(lanes).run(control, words)


def main(argv=None):
    parser = argparse.ArgumentParser(description="bit-exact model of the contrast enhancement engine")
    parser.add_argument("--lanes", type=int, default=8, choices=(4, 8), help="SWEEP_LANES reported in status packets")
    parser.add_argument("input", help="input beat file")
    parser.add_argument("output", help="expected output beat file")
    args = parser.parse_args(argv)

    control, words = read_beats(args.input)
    write_beats(args.output, run_stream(control, words, args.lanes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
