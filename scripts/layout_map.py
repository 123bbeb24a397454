#!/usr/bin/env python3
"""Small picture of a placed or routed DEF: macros by kind, cell density, pins, and with a start DEF as third
argument the cells that it lacks (an ECO's) in yellow. Writes a PNG through ImageMagick."""
import os
import re
import subprocess
import sys

import numpy as np

def_file, png_file = sys.argv[1], sys.argv[2]
start_names = None
if len(sys.argv) > 3:
    start_names = set()
    with open(sys.argv[3]) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s", line)
                if found:
                    start_names.add(found.group(1))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
scale = 1.5

sizes = {}
for name in os.listdir(platform):
    if name.endswith(".lef"):
        master = None
        for line in open(os.path.join(platform, name)):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))

colours = {"fakeram7_256x256": (70, 110, 200), "fakeram_256x128": (60, 170, 90), "fakeram_256x64": (200, 150, 40), "fakeregfile_64x64": (190, 60, 160)}
# the state memory uses the weight macro, so it is told apart by instance name, as in the floorplan
state_colour = (70, 200, 210)
units, die, cells, pins = 1000.0, None, [], []
section = None
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(v) for v in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
            section = None
        elif section == "components":
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found:
                cells.append((found.group(1), found.group(2), float(found.group(3)) / units, float(found.group(4)) / units,
                              found.group(5)))
        elif section == "pins":
            found = re.search(r"\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                pins.append((float(found.group(1)) / units, float(found.group(2)) / units))

width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
image = np.zeros((height, width, 3), dtype=np.uint8)
density = np.zeros((height, width))
for name, master, x, y, orient in cells:
    if master in colours:
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        x0, y0, x1, y1 = int(x * scale), int(y * scale), int((x + w) * scale), int((y + h) * scale)
        state = master == "fakeram7_256x256" and "state" in name
        image[height - y1:height - y0, x0:x1] = state_colour if state else colours[master]
        image[height - y1:height - y0, [x0, max(x0, x1 - 1)]] = (20, 20, 20)
        image[[height - y1, height - y0 - 1], x0:x1] = (20, 20, 20)
    elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
        density[min(height - 1, height - 1 - int(y * scale)), min(width - 1, int(x * scale))] += 1
level = np.clip(density * 60, 0, 220).astype(np.uint8)
empty = image.sum(axis=2) == 0
for channel in range(3):
    image[..., channel] = np.where(empty, level, image[..., channel])
if start_names is not None:
    for name, master, x, y, orient in cells:
        if name not in start_names and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            row, column = min(height - 1, height - 1 - int(y * scale)), min(width - 1, int(x * scale))
            image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = (250, 220, 30)
for x, y in pins:
    image[max(0, height - 1 - int(y * scale) - 1):height - int(y * scale) + 1, max(0, int(x * scale) - 1):int(x * scale) + 2] = (230, 40, 40)

ppm = png_file + ".ppm"
with open(ppm, "wb") as out:
    out.write(b"P6 %d %d 255\n" % (width, height))
    out.write(image.tobytes())
subprocess.run(["convert", ppm, "-strip", png_file], check=True)
os.remove(ppm)
