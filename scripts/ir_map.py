#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser(prog="ir_map.py")
parser.add_argument("csv_file")
parser.add_argument("png_file")
parser.add_argument("--supply", type=float, required=True, help="nominal rail voltage in V")
parser.add_argument("--ground", action="store_true", help="the rail is VSS, so the drop is the voltage itself")
parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
parser.add_argument("--scale-pct", type=float, default=2.0,
                    help="drop shown in full red, in percent of the supply; maps that are compared keep the default")
parser.add_argument("--title", required=True, help="first line of the legend, naming the run")
arguments = parser.parse_args()


def fail(message):
    print(f"ir_map: FAIL {message}")
    sys.exit(1)


if arguments.supply <= 0 or arguments.pixel <= 0 or arguments.scale_pct <= 0:
    fail("supply, pixel and scale must be positive")

# columns by name: x and y in um, voltage in V
try:
    with open(arguments.csv_file) as file:
        rows = list(csv.DictReader(file))
except OSError as error:
    fail(str(error))
if not rows:
    fail(f"{arguments.csv_file} has no rows")
header = {name.lower(): name for name in rows[0]}
x_key = next((header[name] for name in header if name in ("x", "x_um", "x location")), None)
y_key = next((header[name] for name in header if name in ("y", "y_um", "y location")), None)
v_key = next((header[name] for name in header if "volt" in name or name in ("v", "v_v")), None)
if not (x_key and y_key and v_key):
    fail(f"cannot find x, y and voltage columns in {list(rows[0])}")
net_key = next((header[name] for name in header if name in ("terminal", "net")), None)

try:
    points = numpy.array([[float(row[x_key]), float(row[y_key]), float(row[v_key])] for row in rows])
except (TypeError, ValueError) as error:
    fail(f"{arguments.csv_file}: {error}")
drop = points[:, 2] if arguments.ground else arguments.supply - points[:, 2]
drop_pct = 100.0 * drop / arguments.supply

# rail name from the file where it has one
rail = "VSS" if arguments.ground else "VDD"
if net_key:
    nets = {row[net_key] for row in rows}
    if len(nets) != 1:
        fail(f"{arguments.csv_file} holds more than one net: {sorted(nets)[:4]}")
    rail = nets.pop()

# A VSS file read without --ground, or the wrong supply, gives drops near 100% or below zero.
if drop_pct.max() > 50.0 or drop_pct.min() < -1.0:
    fail(f"drop from {drop_pct.min():.2f}% to {drop_pct.max():.2f}% of {arguments.supply} V on {rail}; "
         f"check --supply and --ground")

# worst drop in each pixel
columns = int(numpy.ceil(points[:, 0].max() / arguments.pixel)) + 1
lines = int(numpy.ceil(points[:, 1].max() / arguments.pixel)) + 1
grid = numpy.full((lines, columns), numpy.nan)
for (x, y, _), value in zip(points, drop_pct):
    column = int(x / arguments.pixel)
    line = lines - 1 - int(y / arguments.pixel)
    if numpy.isnan(grid[line, column]) or value > grid[line, column]:
        grid[line, column] = value


# blue at no drop, green at half the scale, red at the scale
def colours(level):
    level = numpy.clip(level, 0.0, 1.0)
    red = numpy.clip(2.0 * level - 1.0, 0.0, 1.0)
    green = 1.0 - numpy.abs(2.0 * level - 1.0)
    blue = numpy.clip(1.0 - 2.0 * level, 0.0, 1.0)
    return (255 * numpy.stack([red, green, blue], axis=-1)).astype(numpy.uint8)


# white where nothing was read
layout = colours(numpy.nan_to_num(grid, nan=0.0) / arguments.scale_pct)
layout[numpy.isnan(grid)] = 255

# 5 x 7 glyphs from space to tilde, five columns each, bit 0 at the top
glyphs = (
    "0000000000 00005f0000 0007000700 147f147f14 242a7f2a12 2313086462 3649552250 0005030000 "
    "001c224100 0041221c00 082a1c2a08 08083e0808 0050300000 0808080808 0060600000 2010080402 "
    "3e5149453e 00427f4000 4261514946 2141454b31 1814127f10 2745454539 3c4a494930 0171090503 "
    "3649494936 064949291e 0036360000 0056360000 0814224100 1414141414 0041221408 0201510906 "
    "324979413e 7e1111117e 7f49494936 3e41414122 7f4141221c 7f49494941 7f09090101 3e41415132 "
    "7f0808087f 00417f4100 2040413f01 7f08142241 7f40404040 7f0204027f 7f0408107f 3e4141413e "
    "7f09090906 3e4151215e 7f09192946 4649494931 01017f0101 3f4040403f 1f2040201f 7f2018207f "
    "6314081463 0304780403 6151494543 007f414100 0204081020 0041417f00 0402010204 4040404040 "
    "0001020400 2054545478 7f48444438 3844444420 384444487f 3854545418 087e090102 485454543c "
    "7f08040478 00447d4000 2040443d00 007f102844 00417f4000 7c04180478 7c08040478 3844444438 "
    "7c14141408 081414187c 7c08040408 4854545420 043f444020 3c4040207c 1c2040201c 3c4030403c "
    "4428102844 0c5050503c 4464544c44 0008364100 00007f0000 0041360800 0804081008"
).split()
size = 2
advance = 6 * size
line_height = 10 * size


def text_width(text):
    return len(text) * advance - size


def draw_text(canvas, left, top, text):
    for index, character in enumerate(text):
        if not " " <= character <= "~":
            fail(f"cannot draw {character!r} in the legend")
        code = glyphs[ord(character) - 32]
        for column in range(5):
            bits = int(code[2 * column:2 * column + 2], 16)
            for row in range(7):
                if bits >> row & 1:
                    x = left + index * advance + column * size
                    y = top + row * size
                    canvas[y:y + size, x:x + size] = 0


# legend under the layout: title, rail and worst drop, colour bar with its labels
worst = int(numpy.argmax(drop_pct))
texts = [arguments.title,
         f"{rail} drop in % of {arguments.supply:g} V",
         f"worst {drop_pct[worst]:.3f}% at ({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um"]
step = arguments.scale_pct / 4
ticks = [step * index for index in range(5)]
labels = [f"{value:.{1 if step >= 0.1 else 2}f}" for value in ticks]
labels[-1] += "%"
margin = 10
bar_height = 16
width = max([columns] + [text_width(text) + 2 * margin for text in texts] + [420])
bar_left = margin + text_width(labels[0]) // 2
bar_width = width - bar_left - margin - text_width(labels[-1])
height = lines + margin + len(texts) * line_height + 6 * size + bar_height + 8 + line_height
canvas = numpy.full((height, width, 3), 255, numpy.uint8)
canvas[:lines, (width - columns) // 2:(width - columns) // 2 + columns] = layout

top = lines + margin
for text in texts:
    draw_text(canvas, margin, top, text)
    top += line_height

# the worst drop's place on the bar, clipped at full red
marker = bar_left + int(numpy.clip(drop_pct[worst] / arguments.scale_pct, 0.0, 1.0) * (bar_width - 1))
for row in range(3 * size):
    canvas[top + row, marker - row // 2:marker + row // 2 + 1] = 0
top += 3 * size
canvas[top:top + bar_height, bar_left:bar_left + bar_width] = colours(numpy.linspace(0.0, 1.0, bar_width))
canvas[top - 1, bar_left - 1:bar_left + bar_width + 1] = 0
canvas[top + bar_height, bar_left - 1:bar_left + bar_width + 1] = 0
canvas[top - 1:top + bar_height + 1, bar_left - 1] = 0
canvas[top - 1:top + bar_height + 1, bar_left + bar_width] = 0
top += bar_height
for value, label in zip(ticks, labels):
    x = bar_left + int(round(value / arguments.scale_pct * (bar_width - 1)))
    canvas[top:top + 6, x] = 0
    draw_text(canvas, x - text_width(label.rstrip("%")) // 2, top + 8, label)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + canvas[line].tobytes() for line in range(height))
with open(arguments.png_file, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    file.write(chunk(b"IEND", b""))
print(f"ir_map: {len(points)} points on {rail}, worst drop {drop_pct[worst]:.3f}% of {arguments.supply} V "
      f"at ({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um, {columns} x {lines} pixels of {arguments.pixel} um, "
      f"full red at {arguments.scale_pct}%")
