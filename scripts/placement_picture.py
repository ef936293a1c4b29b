#!/usr/bin/env python3
"""Draws a placed DEF as a PNG: blocks and macros in grey, cells as dots coloured by unit."""
import argparse
import re
import struct
import sys
import zlib

import numpy as np

# UNIT COLOURS
# The first pattern that matches a cell's name gives its colour; the rest are grey.
UNITS = {
    "lzd_top": [
        (r"^u_ctx_store\.column_\w+\\?\[0", (230, 25, 75)),
        (r"^u_ctx_store\.column_\w+\\?\[1", (245, 130, 48)),
        (r"^u_ctx_store\.column_\w+\\?\[2", (255, 200, 25)),
        (r"^u_ctx_store\.column_\w+\\?\[3", (210, 245, 60)),
        (r"^u_ctx_store\.", (128, 0, 0)),
        (r"^u_ctx_dma\.", (0, 130, 200)),
        (r"^u_sched\.", (145, 30, 180)),
        (r"^u_in_dist\.", (70, 240, 240)),
        (r"^u_regs\.", (240, 50, 230)),
        (r"^u_slice_part[13]_", (60, 180, 75)),
        (r"^u_slice_part[02]_", (0, 128, 128)),
        (r"^(restore_|capture_|skid_|spill_)", (170, 110, 40)),
        (r"^u_tok_merge\.", (0, 0, 128)),
        (r"^u_hist_arb\.", (128, 128, 0)),
        (r"^(clk_|clkbuf|link_)", (0, 0, 0)),
    ],
    "lzd_part": [
        (r"^g_lane\\?\[0\\?\]\.", (230, 25, 75)),
        (r"^g_lane\\?\[1\\?\]\.", (60, 180, 75)),
        (r"^g_lane\\?\[2\\?\]\.", (0, 130, 200)),
        (r"^g_lane\\?\[3\\?\]\.", (245, 130, 48)),
        (r"^g_set\\?\[\d+\\?\]\.", (145, 30, 180)),
        (r"^u_xbar\.", (70, 240, 240)),
        (r"^u_ctx_engine\.", (240, 50, 230)),
        (r"^u_ring_node\.", (170, 110, 40)),
        (r"^(clk_|clkbuf)", (0, 0, 0)),
    ],
}
OTHER = (225, 225, 225)
BLOCK = (110, 110, 110)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    text = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                text += line
                if line.rstrip().endswith(";"):
                    match = pattern.search(text)
                    if match:
                        components.append(match.groups())
                    text = ""
    if units is None or die is None or not components:
        sys.exit(f"{path}: no units, die area or placed components")
    return units, die, components


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", choices=sorted(UNITS), required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, components = read_def(args.def_path)
    scale = args.width / (die[0] / units)
    height = int(round(die[1] / units * scale))
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)
    rules = [(re.compile(pattern), colour) for pattern, colour in UNITS[args.level]]

    # BLOCKS AND MACROS
    counted = {"block": 0, "cell": 0, "coloured": 0}
    for name, master, x, y, orient in components:
        width, tall = sizes.get(master, (0.0, 0.0))
        if width < 5.0:
            continue
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0 = int(int(x) / units * scale)
        y0 = int(int(y) / units * scale)
        x1 = max(x0 + 1, int((int(x) / units + width) * scale))
        y1 = max(y0 + 1, int((int(y) / units + tall) * scale))
        image[height - y1:height - y0, x0:x1] = BLOCK
        image[height - y1:height - y0, x0] = 0
        image[height - y1:height - y0, x1 - 1] = 0
        image[height - y1, x0:x1] = 0
        image[height - y0 - 1, x0:x1] = 0
        counted["block"] += 1

    # CELLS
    # Cells without a unit in their name are drawn first and faintly, so that the registers,
    # which keep their unit's name, show each unit's place on top of them.
    coloured = []
    for name, master, x, y, orient in components:
        width, tall = sizes.get(master, (0.0, 0.0))
        if width >= 5.0 or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        px = min(args.width - 2, int(int(x) / units * scale))
        py = min(height - 2, height - 1 - int(int(y) / units * scale))
        colour = OTHER
        for rule, rule_colour in rules:
            if rule.search(name):
                colour = rule_colour
                break
        counted["cell"] += 1
        if colour == OTHER:
            if tuple(image[py, px]) == (255, 255, 255):
                image[py, px] = OTHER
        else:
            coloured.append((px, py, colour))
    for px, py, colour in coloured:
        image[py:py + 2, px:px + 2] = colour
    counted["coloured"] = len(coloured)

    if counted["block"] == 0 or counted["cell"] == 0:
        sys.exit(f"{args.def_path}: {counted['block']} blocks and {counted['cell']} cells drawn")
    write_png(args.out, image)
    print(f"PICTURE {args.out}: {counted['block']} blocks, {counted['cell']} cells, {counted['coloured']} by unit")


if __name__ == "__main__":
    main()
