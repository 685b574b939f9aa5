# Static IR drop map

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="voltage file of analyze_power_grid")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--supply", type=float, default=0.0,
                    help="rail voltage for a power net, 0 for ground")
parser.add_argument("--scale", type=float, default=0.0,
                    help="drop in mV at the top of the colour scale, else the worst drop")
parser.add_argument("--die", type=float, nargs=2, default=[3923.04, 2668.68],
                    metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--bin", type=float, default=8.0, help="pixel size in um")
args = parser.parse_args()

# Keep the worst drop in each bin
columns = int(args.die[0] / args.bin) + 1
rows = int(args.die[1] / args.bin) + 1
worst = [[-1.0] * columns for _ in range(rows)]
count = 0
with open(args.voltages) as source:
    for record in csv.DictReader(source):
        x = float(record["X location"])
        y = float(record["Y location"])
        volts = float(record["Voltage"])
        drop = (args.supply - volts if args.supply else volts) * 1000.0
        column = min(max(int(x / args.bin), 0), columns - 1)
        row = min(max(int(y / args.bin), 0), rows - 1)
        worst[row][column] = max(worst[row][column], drop)
        count += 1
if count == 0:
    sys.exit(f"ir_map: no pins in {args.voltages}")
peak = max(max(line) for line in worst)
scale = args.scale if args.scale > 0 else peak
print(f"ir_map: {count} pins, worst drop {peak:.3f} mV, colour scale 0 to {scale:.3f} mV")


# Map a drop to blue, green, yellow and red
def colour(drop):
    if drop < 0:
        return (40, 40, 40)
    share = min(drop / scale, 1.0) if scale > 0 else 0.0
    stops = [(0.0, (20, 40, 160)), (0.35, (20, 170, 90)), (0.7, (240, 210, 30)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(first, second))
    return stops[-1][1]


# Draw the die with north up, and a colour bar under it
bar = [colour(scale * column / (columns - 1)) for column in range(columns)]
lines = []
for row in reversed(range(rows)):
    lines.append(b"".join(bytes(colour(drop)) for drop in worst[row]))
lines.append(bytes((255, 255, 255)) * columns)
for _ in range(12):
    lines.append(b"".join(bytes(pixel) for pixel in bar))


# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + line for line in lines)
with open(args.picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, len(lines), 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"ir_map: wrote {args.picture}, {columns} x {len(lines)} pixels")
