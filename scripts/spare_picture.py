"""Marks the groups of a cell table (spares, or an ECO's new cells) on a die picture and scales it down."""
import argparse
import csv
from collections import defaultdict

from PIL import Image, ImageDraw

parser = argparse.ArgumentParser()
parser.add_argument("source", help="picture of the whole die at --resolution um a pixel")
parser.add_argument("target")
parser.add_argument("--spares", required=True, help="spare table of the level")
parser.add_argument("--die-height", type=float, required=True, help="um")
parser.add_argument("--resolution", type=float, default=0.25)
parser.add_argument("--width", type=int, default=640)
arguments = parser.parse_args()

groups = defaultdict(list)
with open(arguments.spares) as table:
    for row in csv.DictReader(table):
        groups[row["group"]].append((float(row["x_um"]), float(row["y_um"])))
if not groups:
    raise SystemExit(f"FAIL spare picture: no spares in {arguments.spares}")

picture = Image.open(arguments.source).convert("RGB")
expected = round(arguments.die_height / arguments.resolution)
if abs(picture.height - expected) > 1:
    raise SystemExit(f"FAIL spare picture: {picture.height} pixels high, the die needs {expected}")

# Each group is a ring of 4 um radius around its cells' centre
draw = ImageDraw.Draw(picture)
radius = 4.0 / arguments.resolution
for points in groups.values():
    x = sum(point[0] for point in points) / len(points) / arguments.resolution
    y = picture.height - sum(point[1] for point in points) / len(points) / arguments.resolution
    draw.ellipse((x - radius, y - radius, x + radius, y + radius), outline=(255, 40, 40), width=6)

height = round(picture.height * arguments.width / picture.width)
small = picture.resize((arguments.width, height), Image.LANCZOS).quantize(colors=64)
small.save(arguments.target, optimize=True)
print(f"Picture: {len(groups)} groups of {arguments.spares} marked on {arguments.target}")
