"""Compares the wiring of the metal revision's final DEF with the ECO's, prints the nets routed again and
the layers of the wires and vias that changed, and draws the revision: cells grey, macros outlined, the
spares it connected red and the changed wires blue."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco'))
from eco_image import Canvas, cell_box, components, lef_sizes  # noqa: E402


def wiring(path):
    """Each net's connections and its routed segments, with the DEF's units."""
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    nets = {}
    for match in re.finditer(r'^\s*- (\S+)(.*?);\s*$', text[start:end], re.S | re.M):
        body = match.group(2)
        parts = body.split('+ ROUTED', 1)
        pins = tuple(re.findall(r'\( (\S+) (\S+) \)', parts[0]))
        segments = []
        if len(parts) > 1:
            routed = re.split(r'\+ (?:USE|SOURCE|WEIGHT|PROPERTY)', parts[1])[0]
            segments = [' '.join(piece.split()) for piece in re.split(r'\bNEW\b', routed) if piece.strip()]
        nets[match.group(1)] = (pins, segments)
    return units, nets


def segment_layers(segment):
    words = segment.split()
    layers = {words[0]}
    for word in words[1:]:
        found = re.fullmatch(r'VIA(\d)(\d)\S*', word)
        if found:
            layers.add('V%s' % found.group(1))
    return layers


def segment_points(segment, units):
    points = []
    x = y = None
    for match in re.finditer(r'\( (\S+) (\S+)(?: \S+)? \)', segment):
        x = x if match.group(1) == '*' else int(match.group(1)) / units
        y = y if match.group(2) == '*' else int(match.group(2)) / units
        points.append((x, y))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--base', required=True, help='final DEF of the ECO design')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--width', type=int, default=1200)
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    units, revision = wiring(arguments.def_file)
    _, base = wiring(arguments.base)
    rerouted = []
    layers = collections.Counter()
    changed_segments = []
    for name in sorted(set(base) | set(revision)):
        old = base.get(name, ((), []))
        new = revision.get(name, ((), []))
        if old == new:
            continue
        rerouted.append(name)
        gone = set(old[1]) - set(new[1])
        added = set(new[1]) - set(old[1])
        for segment in gone | added:
            for layer in segment_layers(segment):
                layers[layer] += 1
        changed_segments += sorted(added)
    print('metal_image: %d nets with new connections or wires, of %d' % (len(rerouted), len(revision)))
    print('metal_image: segments changed by layer: %s' % ', '.join(
        '%s %d' % (layer, layers[layer]) for layer in sorted(layers, key=lambda name: (name[1:], name[0]))))
    print('metal_image: nets: %s' % ' '.join(rerouted))

    sizes = lef_sizes(arguments.lef)
    area, placed = components(arguments.def_file)
    canvas = Canvas(area, arguments.width)

    used = {inst for name in rerouted if name.startswith('metal_net_') for inst, _ in revision[name][0]}
    spares = []
    for name, master, x, y, orient in placed:
        box = cell_box(master, x, y, orient, sizes)
        if box is None:
            continue
        x, y, w, h = box
        if master.startswith('fake'):
            canvas.fill(x, y, x + w, y + h, (200, 200, 80), outline=True)
        else:
            canvas.fill(x, y, x + w, y + h, (90, 90, 90))
        if name in used and name.startswith('eco_spare_'):
            spares.append((x, y, w, h))
    for segment in changed_segments:
        points = segment_points(segment, units)
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            canvas.fill(min(ax, bx) - 0.3, min(ay, by) - 0.3, max(ax, bx) + 0.3, max(ay, by) + 0.3, (60, 140, 255))
    for x, y, w, h in spares:
        pad = 1.2
        canvas.fill(x - pad, y - pad, x + w + pad, y + h + pad, (230, 40, 40))
    canvas.fill(*area, (160, 160, 160), outline=True)
    canvas.write(arguments.output)
    print('metal_image: %d spares connected' % len(spares))


if __name__ == '__main__':
    main()
