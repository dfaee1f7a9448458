"""Compares the macros of two DEFs (the frozen and the ECO design) and fails on any macro that moved, turned,
changed its master, or is missing in either."""
import argparse
import re
import sys


def macros(path, prefix):
    found = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
        if match and match.group(2).startswith(prefix):
            name, master, status, x, y, orient = match.groups()
            found[name] = (master, int(x), int(y), orient, status)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--prefix', default='fake', help='master names of the macros')
    arguments = parser.parse_args()
    frozen = macros(arguments.frozen, arguments.prefix)
    eco = macros(arguments.eco, arguments.prefix)
    misses = 0
    if not frozen:
        print('MISS macros: the frozen DEF has no macro')
        misses += 1
    for name in sorted(set(frozen) | set(eco)):
        if name not in eco:
            print('MISS macros: %s is missing in the ECO design' % name)
            misses += 1
        elif name not in frozen:
            print('MISS macros: %s is new in the ECO design' % name)
            misses += 1
        elif frozen[name] != eco[name]:
            print('MISS macros: %s was %s, is %s' % (name, frozen[name], eco[name]))
            misses += 1
    print('MACROS %s: %d macros compared, %d misses' % ('PASS' if misses == 0 else 'FAIL', len(frozen), misses))
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
