#!/usr/bin/env python3
"""Congestion map of a globally routed top as a PNG: the router's congested
gcells, red by overflow, over the macros' outlines."""
import argparse
import re
import struct
import zlib


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                name = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def def_layout(path, sizes):
    units = 1000.0
    die = None
    macros = []
    for line in open(path):
        match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            units = float(match.group(1))
        match = re.match(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if match:
            die = [int(value) / units for value in match.groups()]
        match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', line)
        if match and match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(5) in ('R90', 'R270', 'MXR90', 'MYR90'):
                width, height = height, width
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            macros.append((x, y, x + width, y + height))
    if die is None:
        raise SystemExit(f'FAIL  no DIEAREA in {path}')
    return die, macros


def congestion(path):
    cells = []
    text = open(path).read()
    for match in re.finditer(r'congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', text):
        cells.append((int(match.group(1)), *[float(value) for value in match.groups()[1:]]))
    return cells


def png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--report', required=True, help="the router's congestion report")
    parser.add_argument('--scale', type=float, default=2.5, help='um per pixel')
    parser.add_argument('output')
    args = parser.parse_args()

    die, macros = def_layout(args.def_file, lef_sizes(args.lef))
    cells = congestion(args.report)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray([24] * (width * height * 3))

    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = [int((value - die[index % 2]) / args.scale) for index, value in enumerate(box)]
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in range(max(0, x0), min(width, x1 + 1)):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = bytes(colour)

    for box in macros:
        fill(box, (70, 90, 120))
    worst = max((cell[0] for cell in cells), default=1)
    for value, *box in cells:
        level = 110 + int(145 * min(1.0, value / worst))
        fill(box, (level, 40, 30))
    for box in macros:
        fill(box, (200, 200, 200), outline=True)
    png(args.output, pixels, width, height)
    print(f'{len(cells)} congested gcells, worst overflow {worst}, {len(macros)} macros, {width} x {height} pixels')


if __name__ == '__main__':
    main()
