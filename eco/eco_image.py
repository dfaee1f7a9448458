"""Draws the ECO's placement from its final DEF: frozen cells grey, macros outlined, and the cells that
the ECO added or changed in red, so that the picture shows where the change landed."""
import argparse
import re
import struct
import zlib


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            found = re.match(r'\s*MACRO\s+(\S+)', line)
            if found:
                macro = found.group(1)
            found = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def components(path):
    units = 1000.0
    area = None
    placed = []
    inside = False
    for line in open(path):
        found = re.match(r'\s*UNITS DISTANCE MICRONS (\d+)', line)
        if found:
            units = float(found.group(1))
        found = re.match(r'\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
        if found:
            area = [int(value) / units for value in found.groups()]
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside:
            found = re.match(r'\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if found:
                name, master, x, y, orient = found.groups()
                placed.append((name.replace('\\', ''), master, int(x) / units, int(y) / units, orient))
    return area, placed


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as image:
        image.write(b'\x89PNG\r\n\x1a\n')
        image.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        image.write(chunk(b'IEND', b''))


class Canvas:
    """A picture of the die at a given width in pixels, in um from the die's lower left corner."""

    def __init__(self, area, width):
        self.x0, self.y0, x1, y1 = area
        self.scale = width / (x1 - self.x0)
        self.width = width
        self.height = int((y1 - self.y0) * self.scale) + 1
        self.pixels = bytearray(width * self.height * 3)

    def fill(self, left, bottom, right, top, colour, outline=False):
        c0 = max(0, int((left - self.x0) * self.scale))
        c1 = min(self.width - 1, int((right - self.x0) * self.scale))
        r0 = max(0, self.height - 1 - int((top - self.y0) * self.scale))
        r1 = min(self.height - 1, self.height - 1 - int((bottom - self.y0) * self.scale))
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                if outline and r0 < row < r1 and c0 < column < c1:
                    continue
                index = (row * self.width + column) * 3
                self.pixels[index:index + 3] = bytes(colour)

    def write(self, path):
        write_png(path, self.width, self.height, self.pixels)


def cell_box(master, x, y, orient, sizes):
    """The placed outline of a standard cell or macro, or None for fill, taps and unknown masters."""
    if master.startswith(('FILLER', 'TAPCELL')) or master not in sizes:
        return None
    w, h = sizes[master]
    if orient in ('E', 'W', 'FE', 'FW'):
        w, h = h, w
    return x, y, w, h


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--frozen', required=True, help='DEF of the frozen design')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    area, placed = components(arguments.def_file)
    _, frozen = components(arguments.frozen)
    frozen_masters = {name: master for name, master, *_ in frozen}
    canvas = Canvas(area, arguments.width)

    changed = []
    for name, master, x, y, orient in placed:
        box = cell_box(master, x, y, orient, sizes)
        if box is None:
            continue
        x, y, w, h = box
        if master.startswith('fake'):
            canvas.fill(x, y, x + w, y + h, (200, 200, 80), outline=True)
        elif frozen_masters.get(name) == master:
            canvas.fill(x, y, x + w, y + h, (90, 90, 90))
        else:
            changed.append((x, y, w, h))
    for x, y, w, h in changed:
        pad = 0.8
        canvas.fill(x - pad, y - pad, x + w + pad, y + h + pad, (230, 40, 40))
    canvas.fill(*area, (160, 160, 160), outline=True)
    canvas.write(arguments.output)
    print('eco_image: %d cells added or changed of %d' % (len(changed), len(placed)))


if __name__ == '__main__':
    main()
