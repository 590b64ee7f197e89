#!/usr/bin/env python3
import sys

import numpy as np

import mce_model as model

rng = np.random.default_rng(7)
failures = []


def check(name, condition):
    if not condition:
        failures.append(name)
        print(f"FAIL {name}")


def mirror_scalar(index, length):
    if index < 0:
        return -index
    if index >= length:
        return 2 * length - 2 - index
    return index


def reduce_scalar(image):
    height, width = image.shape
    taps = (1, 4, 6, 4, 1)
    result = np.zeros((height // 2, width // 2), dtype=np.int64)
    for y in range(height // 2):
        for x in range(width // 2):
            total = 0
            for i in range(-2, 3):
                for j in range(-2, 3):
                    row = mirror_scalar(2 * y + i, height)
                    column = mirror_scalar(2 * x + j, width)
                    total += taps[i + 2] * taps[j + 2] * int(image[row, column])
            result[y, x] = (total + 128) >> 8
    return result


def expand_taps(fine, length):
    coarse = fine // 2
    if fine % 2 == 0:
        return [(mirror_scalar(coarse - 1, length), 1), (coarse, 6), (mirror_scalar(coarse + 1, length), 1)]
    return [(coarse, 4), (mirror_scalar(coarse + 1, length), 4)]


def expand_scalar(image):
    height, width = image.shape
    result = np.zeros((2 * height, 2 * width), dtype=np.int64)
    for y in range(2 * height):
        for x in range(2 * width):
            total = 0
            for row, weight_row in expand_taps(y, height):
                for column, weight_column in expand_taps(x, width):
                    total += weight_row * weight_column * int(image[row, column])
            result[y, x] = (total + 32) >> 6
    return result


def weights_scalar(position, tile):
    offset = 2 * position + 1 - tile
    if offset <= 0:
        return 0, 0, 256, 0
    if offset >= 14 * tile:
        return 7, 7, 256, 0
    near = offset // (2 * tile)
    remainder = offset % (2 * tile)
    step = (1 << 23) // tile
    far_weight = (remainder * step + (1 << 15)) >> 16
    return near, near + 1, 256 - far_weight, far_weight


def sweep_scalar(histogram, pixels, clip):
    limit = (clip * pixels + 512) >> 10
    clipped = [min(count, limit) for count in histogram]
    excess = pixels - sum(clipped)
    share = excess >> 6
    rest = excess & 63
    cdf = []
    running = 0
    for index, count in enumerate(clipped):
        running += count + share + (1 if index < rest else 0)
        cdf.append(running)
    span = pixels - cdf[0]
    if span == 0:
        return [0] * 64
    reciprocal = (4095 * 2 ** 14) // span
    return [((value - cdf[0]) * reciprocal + 2 ** 13) >> 14 for value in cdf]


# pyramid against direct sums

image = rng.integers(0, 16384, (32, 48))
check("reduce", np.array_equal(model.reduce(image), reduce_scalar(image)))
coarse = rng.integers(-32768, 32768, (16, 24))
check("expand signed", np.array_equal(model.expand(coarse), expand_scalar(coarse)))
check("expand unsigned", np.array_equal(model.expand(image), expand_scalar(image)))

# bin index

check("bin full scale", int(model.bin_index(16383, 8)) == 63)
check("bin rounding", int(model.bin_index(383, 3)) == 48 and int(model.bin_index(380, 3)) == 48)
check("bin shift zero", int(model.bin_index(70, 0)) == 63 and int(model.bin_index(5, 0)) == 5)
check("bin shifts", all(int(model.bin_index(16383, shift)) == min(63, (16383 + (1 << (shift - 1))) >> shift)
                        for shift in range(1, 16)))

# sweep against direct sums

for trial in range(200):
    pixels = int(rng.choice([2 * 4, 16 * 12, 128 * 96, 64 * 48, 5 * 2]))
    clip = int(rng.integers(0, 256))
    histogram = np.bincount(rng.integers(0, int(rng.integers(1, 65)), pixels), minlength=64)
    expected = sweep_scalar(histogram.tolist(), pixels, clip)
    check(f"sweep {trial}", model.sweep(histogram, pixels, clip)["map"].tolist() == expected)

single = np.zeros(64, dtype=np.int64)
single[0] = 3072
result = model.sweep(single, 3072, 48)
check("one-bin tile excess", int(result["excess"]) == 2928 and int(result["share"]) == 45 and int(result["rest"]) == 48)
check("one-bin tile top", int(result["map"][63]) == 4095)
full = model.sweep(single, 3072, 255)
check("largest clip factor", int(full["limit"]) == 765 and int(full["map"][63]) == 4095)

# bank word layout

table = rng.integers(0, 4096, (8, 8, 64))
even, odd = model.bank_words(table)
check("bank words", len(even) == 256 and (odd[2 * 64 + 5] >> 48) & 0xFFFF == table[5, 3, 5]
      and even[3 * 64 + 63] & 0xFFFF == table[6, 0, 63])

# bilinear weights

for tile in (2, 4, 5, 7, 16, 96, 128):
    near, far, weight_near, weight_far = model.axis_weights(8 * tile, tile)
    expected = [weights_scalar(position, tile) for position in range(8 * tile)]
    got = list(zip(near.tolist(), far.tolist(), weight_near.tolist(), weight_far.tolist()))
    check(f"weights tile {tile}", got == expected)

# one frame, blend at chosen pixels

cfg = model.Config(width=160, height=96, tag=5, clip=[30, 50, 200], shift=[4, 5, 9], gain=[100, 70, 1023])
first = rng.integers(0, 16384, (96, 160))
second = rng.integers(0, 16384, (96, 160))
output = model.process_frame(cfg, first, second)
check("output range", output.min() >= 0 and output.max() <= 16383)

shown = model.bands(second)
maps = [model.level_maps(cfg, level, model.bands(first)[level]) for level in range(3)]
for level in range(3):
    mapped = model.mapped_band(cfg, level, shown[level], maps[level])
    height, width = shown[level].shape
    tile_width, tile_height = model.tile_size(cfg, level)
    for _ in range(40):
        y = int(rng.integers(0, height))
        x = int(rng.integers(0, width))
        value = int(shown[level][y, x])
        magnitude = value if level == 2 else abs(value)
        shift = cfg.shift[level]
        bin_ = min(63, magnitude if shift == 0 else (magnitude + (1 << (shift - 1))) >> shift)
        ky0, ky1, wy0, wy1 = weights_scalar(y, tile_height)
        kx0, kx1, wx0, wx1 = weights_scalar(x, tile_width)
        table = maps[level]
        top = int(table[ky0, kx0, bin_]) * wx0 + int(table[ky0, kx1, bin_]) * wx1
        bottom = int(table[ky1, kx0, bin_]) * wx0 + int(table[ky1, kx1, bin_]) * wx1
        blended = (top * wy0 + bottom * wy1 + (1 << 15)) >> 16
        amplitude = (blended * cfg.gain[level] + 32) >> 6
        if level == 2:
            expected = min(amplitude, 32767)
        else:
            sign = (value > 0) - (value < 0)
            expected = max(-32768, min(32767, sign * amplitude))
        check(f"blend level {level} at {y},{x}", int(mapped[y, x]) == expected)

# stream rules


def config_chunk(cfg):
    control, words = zip(*model.config_beats(cfg))
    return np.array(control), np.array(words, dtype=np.uint64)


def pixel_chunk(image):
    return model.frame_beats(image)


def stream(chunks):
    control = np.concatenate([np.asarray(c, dtype=np.int64) for c, _ in chunks])
    words = np.concatenate([np.asarray(w, dtype=np.uint64) for _, w in chunks])
    return model.run_stream(control, words, lanes=4)


def status(cfg_tag, errors, dropped, clamp=False):
    control, words = zip(*model.status_beats(cfg_tag, errors, 4, 0, dropped, clamp))
    return np.array(control), np.array(words, dtype=np.uint64)


def same(outputs, expected):
    if len(outputs) != len(expected):
        return False
    return all(np.array_equal(a[0], b[0]) and np.array_equal(np.asarray(a[1], dtype=np.uint64),
                                                              np.asarray(b[1], dtype=np.uint64))
               for a, b in zip(outputs, expected))


def expected_frame(cfg, first, second, errors=0, dropped=0):
    total = model.frame_sums(cfg, first, second)
    return [model.frame_beats(np.clip(total, 0, 16383)), status(cfg.tag, errors, dropped, model.clamp_flag(total))]


small = model.Config(width=128, height=64, tag=0xBEEF, clip=[40, 48, 64], shift=[5, 6, 8], gain=[96, 80, 64])
other = model.Config(width=256, height=96, tag=0x0042, clip=[20, 90, 30], shift=[3, 7, 10], gain=[64, 200, 32])
image_a = rng.integers(0, 16384, (64, 128))
image_b = rng.integers(0, 16384, (64, 128))
image_c = rng.integers(0, 16384, (96, 256))
per_line = 32
zero = np.zeros((64, 128), dtype=np.int64)

# clean frames back to back, with dropped beats between
outputs = stream([config_chunk(small), pixel_chunk(image_a), pixel_chunk(image_a),
                  (np.zeros(5, dtype=np.int64), np.zeros(5, dtype=np.uint64)),
                  config_chunk(other), pixel_chunk(image_c), pixel_chunk(image_c)])
check("two frames", same(outputs, expected_frame(small, image_a, image_a) + expected_frame(other, image_c, image_c, dropped=5)))

# bits 15:14 of each lane ignored
control, words = pixel_chunk(image_a)
outputs = stream([config_chunk(small), (control, words | np.uint64(0xC000C000C000C000)), pixel_chunk(image_a)])
check("high bits ignored", same(outputs, expected_frame(small, image_a, image_a)))

# size error, then beats dropped until the next packet
bad = model.Config(width=100, height=64, tag=0x0777)
outputs = stream([config_chunk(bad), pixel_chunk(image_a), config_chunk(small), pixel_chunk(image_a), pixel_chunk(image_b)])
check("size error", same(outputs, [status(0x0777, model.ERROR_SIZE, 0)] + expected_frame(small, image_a, image_b, dropped=64 * 32)))

# short and long configuration packets
control, words = config_chunk(small)
short = (np.array([control[0], control[1] | model.LAST]), words[:2])
long = (np.concatenate([control[:2], [model.USER_CONFIG, 0, model.LAST]]),
        np.concatenate([words[:3], np.zeros(2, dtype=np.uint64)]))
outputs = stream([short, long, config_chunk(small), pixel_chunk(image_a), pixel_chunk(image_b)])
check("config length", same(outputs, [status(0xBEEF, model.ERROR_CONFIG_LENGTH, 0),
                                      status(0xBEEF, model.ERROR_CONFIG_LENGTH, 0)]
                            + expected_frame(small, image_a, image_b)))

# short line in pass one: the tlast beat is used, the rest of the frame is zero
control, words = pixel_chunk(image_a)
cut = 3 * per_line + 10
control_short = control[:cut + 1].copy()
control_short[cut] |= model.LAST
first = zero.copy()
first.reshape(-1)[:4 * (cut + 1)] = image_a.reshape(-1)[:4 * (cut + 1)]
rest = (control[cut + 1:], words[cut + 1:])
outputs = stream([config_chunk(small), (control_short, words[:cut + 1]), rest, pixel_chunk(image_b),
                  config_chunk(small), pixel_chunk(image_a), pixel_chunk(image_b)])
dropped = len(control) - cut - 1 + len(control)
check("short line", same(outputs, expected_frame(small, first, zero, model.ERROR_LINE_LENGTH)
                         + expected_frame(small, image_a, image_b, dropped=dropped)))

# missing tlast at the end of a line in pass two
control, words = pixel_chunk(image_b)
cut = 10 * per_line + per_line - 1
broken = control.copy()
broken[cut] &= ~model.LAST
second = zero.copy()
second.reshape(-1)[:4 * (cut + 1)] = image_b.reshape(-1)[:4 * (cut + 1)]
outputs = stream([config_chunk(small), pixel_chunk(image_a), (broken, words), config_chunk(small),
                  pixel_chunk(image_a), pixel_chunk(image_b)])
check("missing tlast", same(outputs, expected_frame(small, image_a, second, model.ERROR_LINE_LENGTH)
                            + expected_frame(small, image_a, image_b, dropped=len(control) - cut - 1)))

# start in frame: the beat is not used and counts as dropped
control, words = pixel_chunk(image_a)
cut = 5 * per_line
broken = control.copy()
broken[cut] |= model.USER_FIRST
first = zero.copy()
first.reshape(-1)[:4 * cut] = image_a.reshape(-1)[:4 * cut]
outputs = stream([config_chunk(small), (broken, words), config_chunk(other), pixel_chunk(image_c), pixel_chunk(image_c)])
check("start in frame", same(outputs, expected_frame(small, first, zero, model.ERROR_START_IN_FRAME)
                             + expected_frame(other, image_c, image_c, dropped=len(control) - cut)))

# start missing on pass two
control, words = pixel_chunk(image_b)
broken = control.copy()
broken[0] &= ~model.USER_FIRST
outputs = stream([config_chunk(small), pixel_chunk(image_a), (broken, words), config_chunk(small),
                  pixel_chunk(image_a), pixel_chunk(image_a)])
check("start missing", same(outputs, expected_frame(small, image_a, zero, model.ERROR_START_MISSING)
                            + expected_frame(small, image_a, image_a, dropped=len(control))))

# configuration packet inside pass one, then taken for the next frame
control, words = pixel_chunk(image_a)
cut = 20 * per_line + 7
first = zero.copy()
first.reshape(-1)[:4 * cut] = image_a.reshape(-1)[:4 * cut]
outputs = stream([config_chunk(small), (control[:cut], words[:cut]), config_chunk(other),
                  pixel_chunk(image_c), pixel_chunk(image_c)])
check("config in frame", same(outputs, expected_frame(small, first, zero, model.ERROR_CONFIG_IN_FRAME)
                              + expected_frame(other, image_c, image_c)))

# configuration packet between the passes
outputs = stream([config_chunk(small), pixel_chunk(image_a), config_chunk(other), pixel_chunk(image_c), pixel_chunk(image_c)])
check("config between passes", same(outputs, expected_frame(small, image_a, zero, model.ERROR_CONFIG_IN_FRAME)
                                    + expected_frame(other, image_c, image_c)))

# stream ends mid-frame
outputs = stream([config_chunk(small), pixel_chunk(image_a), pixel_chunk(image_a), config_chunk(other), pixel_chunk(image_c)])
check("end mid-frame", same(outputs, expected_frame(small, image_a, image_a)))

# dropped count saturates
many = 70000
outputs = stream([(np.zeros(many, dtype=np.int64), np.zeros(many, dtype=np.uint64)), config_chunk(bad)])
check("dropped saturates", same(outputs, [status(0x0777, model.ERROR_SIZE, 0xFFFF)]))

# clamp flag, from the sums ahead of the output clamp


def direct_sums(cfg, first, second):
    counted = model.bands(first)
    shown = model.bands(second)
    mapped = [model.mapped_band(cfg, level, shown[level], model.level_maps(cfg, level, counted[level]))
              for level in range(3)]
    r1 = np.clip(mapped[1] + expand_scalar(mapped[2]), -32768, 32767)
    return mapped[0] + expand_scalar(r1)


def flag_of(outputs):
    return [int(words[0]) >> 40 & 1 for control, words in outputs if control[0] == model.USER_CONFIG]


check("flag at the clamp limits", not model.clamp_flag([[0, 16383]]) and model.clamp_flag([[0, -1]])
      and model.clamp_flag([[16384, 5]]))

# band gains 0 leave E(E(M2)), which is never negative, and a residual gain of 1023 saturates M2
high = model.Config(width=128, height=64, tag=0x0c11, clip=[48, 48, 48], shift=[5, 6, 8], gain=[0, 0, 1023])
total = direct_sums(high, image_a, image_a)
check("clamp high case", total.max() > 16383 and total.min() >= 0)
check("clamp high sums", np.array_equal(model.frame_sums(high, image_a, image_a), total))
outputs = stream([config_chunk(high), pixel_chunk(image_a), pixel_chunk(image_a)])
check("clamp high flag", flag_of(outputs) == [1] and same(outputs, expected_frame(high, image_a, image_a)))

# a residual gain of 0 leaves M0 + E(M1), at most 8190 either way at unit gains
low = model.Config(width=128, height=64, tag=0x0c12, clip=[48, 48, 48], shift=[5, 6, 8], gain=[64, 64, 0])
total = direct_sums(low, image_b, image_b)
check("clamp low case", total.min() < 0 and total.max() <= 16383)
outputs = stream([config_chunk(low), pixel_chunk(image_b), pixel_chunk(image_b)])
check("clamp low flag", flag_of(outputs) == [1] and same(outputs, expected_frame(low, image_b, image_b)))

# a flat frame maps every pixel to 4095 at unit gains, and to a sum of exactly 0 with a residual gain of 0
flat = np.full((64, 128), 9000, dtype=np.int64)
unit = model.Config(width=128, height=64, tag=0x0c13, clip=[48, 48, 48], shift=[5, 6, 8], gain=[64, 64, 64])
dark = model.Config(width=128, height=64, tag=0x0c14, clip=[48, 48, 48], shift=[5, 6, 8], gain=[64, 64, 0])
check("no clamp cases", np.all(direct_sums(unit, flat, flat) == 4095) and np.all(direct_sums(dark, flat, flat) == 0))
outputs = stream([config_chunk(unit), pixel_chunk(flat), pixel_chunk(flat),
                  config_chunk(dark), pixel_chunk(flat), pixel_chunk(flat)])
check("no clamp flags", flag_of(outputs) == [0, 0])

# status-only packet between two clamping frames
outputs = stream([config_chunk(high), pixel_chunk(image_a), pixel_chunk(image_a), config_chunk(bad),
                  config_chunk(low), pixel_chunk(image_b), pixel_chunk(image_b)])
check("status-only flag", flag_of(outputs) == [1, 0, 1] and same(outputs[2:3], [status(0x0777, model.ERROR_SIZE, 0)]))

# file round trip
path = "/tmp/mce_model_check.hex" if len(sys.argv) < 2 else sys.argv[1]
chunks = [config_chunk(small), pixel_chunk(image_a), pixel_chunk(image_b)]
model.write_beats(path, chunks)
control, words = model.read_beats(path)
check("file round trip", same(model.run_stream(control, words, 4), expected_frame(small, image_a, image_b)))

if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("all model checks passed")
