"""Scales a layout picture down for the README and the run records."""
import argparse

from PIL import Image

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--width", type=int, default=640)
arguments = parser.parse_args()

picture = Image.open(arguments.source).convert("RGB")
height = round(picture.height * arguments.width / picture.width)
small = picture.resize((arguments.width, height), Image.LANCZOS)
small = small.quantize(colors=64)
small.save(arguments.target, optimize=True)
