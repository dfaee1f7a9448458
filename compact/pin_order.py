import argparse
import re
import sys

WEST_COUNT = 128


def read_pins(path):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    section = re.search(r'^PINS (\d+) ;\n(.*?)^END PINS', text, re.M | re.S)
    if not units or not die or not section:
        sys.exit('MISS pins: %s has no units, die area or PINS section' % path)
    scale = float(units.group(1))
    x_low, y_low, x_high, y_high = (int(value) for value in die.groups())
    pins = []
    for entry in re.split(r'^\s*- ', section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r'\+ USE (POWER|GROUND)', entry):
            continue
        layer = re.search(r'\+ LAYER (\S+)', entry)
        place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)', entry)
        if not layer or not place:
            sys.exit('MISS pins: pin %s in %s has no layer or place' % (name, path))
        x, y = int(place.group(1)), int(place.group(2))
        distances = {'south': y - y_low, 'north': y_high - y, 'west': x - x_low, 'east': x_high - x}
        side = min(distances, key=distances.get)
        pins.append((side, name, layer.group(1), x / scale, y / scale))
    if len(pins) != int(section.group(1)) - 2:
        sys.exit('MISS pins: %s declares %s pins and %d signal pins were read' % (path, section.group(1), len(pins)))
    return pins


def read_order(path):
    order = []
    for line in open(path):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit('MISS pins: unread line in %s: %s' % (path, line.rstrip()))
        order.append((int(words[0]), words[1], words[2]))
    if not order:
        sys.exit('MISS pins: %s lists no pins' % path)
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True, help='committed south-edge pin order')
    parser.add_argument('--def', dest='layout', required=True)
    arguments = parser.parse_args()

    pins = read_pins(arguments.layout)
    released = read_order(arguments.released)
    misses = []

    south = sorted((pin for pin in pins if pin[0] == 'south'), key=lambda pin: pin[3])
    found = [(position + 1, pin[1], pin[2]) for position, pin in enumerate(south)]
    if len(found) != len(released):
        misses.append('%d south pins, the released order lists %d' % (len(found), len(released)))
    for ours, theirs in zip(found, released):
        if ours != theirs:
            misses.append('south position %d holds %s on %s where the released order has %s on %s'
                          % (ours[0], ours[1], ours[2], theirs[1], theirs[2]))
            break

    west = [pin for pin in pins if pin[0] == 'west']
    off_layer = [pin[1] for pin in west if pin[2] != 'M4'] + [pin[1] for pin in south if pin[2] != 'M5']
    if len(west) != WEST_COUNT:
        misses.append('%d west pins where %d are due' % (len(west), WEST_COUNT))
    if off_layer:
        misses.append('%d pins off M5 (south) or M4 (west): %s' % (len(off_layer), ' '.join(off_layer[:4])))
    for side in ('north', 'east'):
        others = [pin[1] for pin in pins if pin[0] == side]
        if others:
            misses.append('%d pins on the %s edge: %s' % (len(others), side, ' '.join(others[:4])))

    for miss in misses:
        print('MISS pins: %s' % miss)
    span = '%.3f to %.3f um' % (south[0][3], south[-1][3]) if south else 'none'
    print('pins: %d south from %s, %d west, %d north, %d east; %d misses'
          % (len(south), span, len(west), sum(pin[0] == 'north' for pin in pins),
             sum(pin[0] == 'east' for pin in pins), len(misses)))
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
