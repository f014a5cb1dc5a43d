#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py  Static drop map of one supply rail
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import struct
import tomllib
import zlib

import numpy as np

# Colour ramp from no drop to the full scale
RAMP = np.array([
    (0.00, 20, 30, 110),
    (0.25, 30, 120, 200),
    (0.50, 60, 190, 120),
    (0.75, 240, 210, 40),
    (1.00, 220, 40, 30),
])
OVER = (230, 0, 230)
EMPTY = (90, 90, 90)
BAR_HEIGHT = 14


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    result = np.zeros(fraction.shape + (3,))
    for channel in range(3):
        result[..., channel] = np.interp(fraction, RAMP[:, 0], RAMP[:, 1 + channel])
    return result.astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_voltages(path):
    names, points, volts = [], [], []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            names.append(row["Instance"])
            points.append((float(row["X location"]), float(row["Y location"])))
            volts.append(float(row["Voltage"]))
    return names, np.array(points), np.array(volts)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Die box and the boxes of the blocks whose supply enters at their pins only
def read_def(path, sizes):
    units, die, blocks = 1000.0, None, {}
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = placed.match(line)
                if found and found.group(2) in sizes:
                    width, height = sizes[found.group(2)]
                    if found.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    blocks[found.group(1)] = (x, y, x + width, y + height)
    if die is None:
        raise SystemExit(f"no DIEAREA in {path}")
    return die, blocks


def read_sources(path, net):
    with open(path, "rb") as handle:
        power = tomllib.load(handle)["power"]
    return [(x, y) for _, x, y in power["sources"][net]]


def main():
    parser = argparse.ArgumentParser(description="Draws a rail's static drop from the sign-off voltage file.")
    parser.add_argument("voltages", help="NET.voltage.csv of the drop check")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block drawn as one box")
    parser.add_argument("--sources", help="TOML with [power] sources.NET")
    parser.add_argument("--net", help="rail name; default from the file name")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--full-scale", type=float, default=17.5, help="drop in mV at the top of the ramp")
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()

    net = options.net or re.sub(r"\..*$", "", options.voltages.split("/")[-1])
    names, points, volts = read_voltages(options.voltages)
    ground = np.all(volts < options.supply / 2)
    drops = 1000 * (volts if ground else options.supply - volts)
    die, blocks = read_def(options.def_path, lef_sizes(options.lef))

    # Grid of the worst drop per pixel
    scale = options.width / die[0]
    height = int(round(die[1] * scale))
    columns = np.clip((points[:, 0] * scale).astype(int), 0, options.width - 1)
    rows = np.clip(height - 1 - (points[:, 1] * scale).astype(int), 0, height - 1)
    worst = np.full((height, options.width), np.nan)
    order = np.argsort(drops)
    worst[rows[order], columns[order]] = drops[order]

    image = np.empty((height, options.width, 3), dtype=np.uint8)
    image[:] = EMPTY
    filled = ~np.isnan(worst)
    image[filled] = colours(worst[filled] / options.full_scale)
    image[filled & (worst > options.full_scale)] = OVER

    def box(x0, y0, x1, y1):
        left, right = max(0, int(x0 * scale)), min(options.width - 1, int(x1 * scale))
        top, bottom = max(0, height - 1 - int(y1 * scale)), min(height - 1, height - 1 - int(y0 * scale))
        return left, right, top, bottom

    # Blocks in the colour of their pin node
    index = {name: position for position, name in enumerate(names)}
    for name, corners in blocks.items():
        left, right, top, bottom = box(*corners)
        if name in index:
            image[top:bottom + 1, left:right + 1] = colours(np.array(drops[index[name]] / options.full_scale))
        image[top, left:right + 1] = image[bottom, left:right + 1] = 0
        image[top:bottom + 1, left] = image[top:bottom + 1, right] = 0

    # Bump pads of this rail
    if options.sources:
        pads = {}
        for x, y in read_sources(options.sources, net):
            pads.setdefault((x, int(y // 50)), []).append(y)
        for (x, _), heights in pads.items():
            y = sum(heights) / len(heights)
            left, right, top, bottom = box(x - 8, y - 8, x + 8, y + 8)
            image[top, left:right + 1] = image[bottom, left:right + 1] = 255
            image[top:bottom + 1, left] = image[top:bottom + 1, right] = 255

    # Worst node
    peak = int(np.argmax(drops))
    column, row = columns[peak], rows[peak]
    for step in range(-6, 7):
        image[np.clip(row + step, 0, height - 1), column] = 255
        image[row, np.clip(column + step, 0, options.width - 1)] = 255

    bar = colours(np.tile(np.linspace(0, 1, options.width), (BAR_HEIGHT, 1)))
    for tick in range(1, int(options.full_scale / 2.5) + 1):
        bar[:, min(options.width - 1, int(tick * 2.5 / options.full_scale * options.width))] = 0
    write_png(options.output, np.concatenate([image, np.full((4, options.width, 3), 255, np.uint8), bar]))

    print(f"{net}: worst {drops[peak]:.2f} mV ({100 * drops[peak] / 1000 / options.supply:.2f}%) at "
          f"{points[peak][0]:.2f}, {points[peak][1]:.2f} ({names[peak]}), mean {drops.mean():.2f} mV")
    for name in sorted(blocks):
        if name in index:
            print(f"  {name:40s} {drops[index[name]]:6.2f} mV")


if __name__ == "__main__":
    main()
