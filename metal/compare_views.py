"""Compares the abstract and the south-edge pin order of two designs: macro size, origin, every pin's
direction, use and shapes, and the pin order must be equal. Obstructions may differ where wires were
routed again, and are counted."""
import argparse
import re
import sys


def read_lef(path):
    text = open(path).read()
    body = re.sub(r'^#.*\n', '', text, flags=re.M)
    start = body.find('\nMACRO ')
    obstruction = body.find('\n  OBS')
    if start < 0 or obstruction < 0:
        sys.exit('MISS views: %s has no macro or no obstruction section' % path)
    pins = {}
    for match in re.finditer(r'^  PIN (\S+)\n(.*?)^  END \1\n', body[start:obstruction], re.S | re.M):
        pins[match.group(1)] = match.group(2)
    head = re.search(r'^MACRO (\S+)\n(.*?)^  PIN ', body[start:], re.S | re.M)
    if not pins or head is None:
        sys.exit('MISS views: %s has no pins' % path)
    shapes = set()
    layer = None
    for line in body[obstruction:].splitlines():
        words = line.split()
        if words[:1] == ['LAYER']:
            layer = words[1]
        elif words[:1] == ['RECT']:
            shapes.add((layer, ' '.join(words[1:])))
    return head.group(1), head.group(2), pins, shapes


def read_order(path):
    lines = [line.split() for line in open(path) if line.strip() and not line.startswith('#')]
    if not lines:
        sys.exit('MISS views: %s lists no pins' % path)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', nargs=2, metavar=('LEF', 'PINS'), required=True)
    parser.add_argument('--revision', nargs=2, metavar=('LEF', 'PINS'), required=True)
    arguments = parser.parse_args()
    misses = 0

    base = read_lef(arguments.base[0])
    revision = read_lef(arguments.revision[0])
    if base[0] != revision[0] or base[1] != revision[1]:
        print('MISS views: macro name, class, size or origin differ')
        misses += 1
    for name in sorted(set(base[2]) | set(revision[2])):
        if name not in revision[2]:
            print('MISS views: pin %s is missing in the revision' % name)
            misses += 1
        elif name not in base[2]:
            print('MISS views: pin %s is new in the revision' % name)
            misses += 1
        elif base[2][name] != revision[2][name]:
            print('MISS views: pin %s differs' % name)
            misses += 1

    base_order = read_order(arguments.base[1])
    revision_order = read_order(arguments.revision[1])
    if base_order != revision_order:
        for index, (left, right) in enumerate(zip(base_order, revision_order)):
            if left != right:
                print('MISS views: pin order differs at line %d: %s against %s' % (index + 1, ' '.join(left), ' '.join(right)))
                break
        else:
            print('MISS views: pin order lists %d pins against %d' % (len(base_order), len(revision_order)))
        misses += 1

    removed = len(set(base[3]) - set(revision[3]))
    added = len(set(revision[3]) - set(base[3]))
    print('views: %d pins and %d pin-order lines compared, %d misses; obstruction shapes %d gone, %d new'
          % (len(base[2]), len(base_order), misses, removed, added))
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
