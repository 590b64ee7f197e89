# python3 flow/route_heat.py ROUTE.guide OUT.png

import subprocess
import sys

import numpy as np

guide_file, out_file = sys.argv[1:3]

# gcells and tracks
gcell = 570
die_width, die_height = 354240, 177120
pitches = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
horizontal = ("M2", "M4", "M6")
vertical = ("M3", "M5", "M7")
columns, rows = die_width // gcell + 1, die_height // gcell + 1

# each guide segment counts once in every gcell that it crosses
usage = {layer: np.zeros((rows, columns)) for layer in pitches}
with open(guide_file) as guides:
    for line in guides:
        words = line.split()
        if len(words) != 5 or words[4] not in pitches:
            continue
        x0, y0, x1, y1 = (int(value) for value in words[:4])
        left, right = x0 // gcell, (x1 - 1) // gcell
        bottom, top = y0 // gcell, (y1 - 1) // gcell
        if left == right and bottom == top:
            continue
        usage[words[4]][bottom:top + 1, left:right + 1] += 1
if not any(layer.any() for layer in usage.values()):
    sys.exit(f"route heat: no guides in {guide_file}")

# load against the nominal tracks of each direction, the M2 rails and pins taking six
capacity_h = sum(gcell / pitches[layer] for layer in horizontal) - 6
capacity_v = sum(gcell / pitches[layer] for layer in vertical)
load = np.maximum(sum(usage[layer] for layer in horizontal) / capacity_h, sum(usage[layer] for layer in vertical) / capacity_v)

# tiles of four by four gcells, 2.28 um a side
tile = 4
tile_rows, tile_columns = rows // tile, columns // tile
tiles = load[:tile_rows * tile, :tile_columns * tile].reshape(tile_rows, tile, tile_columns, tile).mean(axis=(1, 3))
print(f"route heat: {np.mean(tiles > 0.9) * 100:.1f}% of tiles over 90% of the tracks, {np.mean(tiles > 1.0) * 100:.1f}% over 100%, the fullest at {tiles.max() * 100:.0f}%")
order = np.argsort(tiles, axis=None)[-5:][::-1]
for row, column in zip(*np.unravel_index(order, tiles.shape)):
    print(f"route heat: tile at x {column * tile * gcell / 1000:.1f} um, y {row * tile * gcell / 1000:.1f} um, {tiles[row, column] * 100:.0f}%")

# blue at no load, yellow at 60%, red at 120% and over
level = np.clip(tiles / 1.2, 0, 1)
image = np.zeros((tile_rows, tile_columns, 3), dtype=np.uint8)
image[..., 0] = (255 * np.clip(2 * level, 0, 1)).astype(np.uint8)
image[..., 1] = (255 * np.where(level > 0.5, 2 - 2 * level, 2 * level)).astype(np.uint8)
image[..., 2] = (255 * np.clip(1 - 2 * level, 0, 1)).astype(np.uint8)
with open(out_file + ".ppm", "wb") as raw:
    raw.write(b"P6 %d %d 255\n" % (tile_columns, tile_rows))
    raw.write(image[::-1].tobytes())
subprocess.run(["convert", out_file + ".ppm", "-scale", "400%", out_file], check=True)
