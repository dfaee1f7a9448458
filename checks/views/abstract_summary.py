import argparse
import re
import sys
from decimal import Decimal

HEAD_KEYS = ['MACRO', 'FOREIGN', 'CLASS', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE']
REQUIRED_KEYS = ['MACRO', 'FOREIGN', 'CLASS', 'SIZE']
NUMBER = re.compile(r'[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$')


class ParseError(Exception):
    pass


def number(token, where):
    if not NUMBER.match(token):
        raise ParseError('%s: %s is not a number' % (where, token))
    return Decimal(token)


def value(text):
    return tuple(Decimal(word) if NUMBER.match(word) else word for word in text.split())


# LEF READER
# A statement is read up to its semicolon, and blocks are closed by END. Any statement the summary does
# not know stops the read, so an abstract with new constructs can never pass unread.
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        for line_number, line in enumerate(open(path), 1):
            line = line.split('#', 1)[0].replace(';', ' ; ')
            self.items.extend((word, line_number) for word in line.split())
        self.position = 0

    def where(self):
        line = self.items[min(max(self.position - 1, 0), len(self.items) - 1)][1] if self.items else 0
        return '%s line %d' % (self.path, line)

    def next(self):
        if self.position >= len(self.items):
            raise ParseError('%s ends inside a section' % self.path)
        word = self.items[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ';':
                return words
            words.append(word)

    def done(self):
        return self.position >= len(self.items)


def read_lef(path):
    tokens = Tokens(path)
    macro = None
    while not tokens.done():
        keyword = tokens.next()
        if keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE'):
            tokens.statement()
        elif keyword in ('UNITS', 'PROPERTYDEFINITIONS'):
            while tokens.next() != 'END':
                tokens.statement()
            if tokens.next() != keyword:
                raise ParseError('%s: %s is not closed' % (tokens.where(), keyword))
        elif keyword == 'MACRO':
            if macro is not None:
                raise ParseError('%s: a second macro' % tokens.where())
            macro = read_macro(tokens, tokens.next())
        elif keyword == 'END':
            if tokens.next() != 'LIBRARY':
                raise ParseError('%s: END outside a section' % tokens.where())
        else:
            raise ParseError('%s: unknown statement %s' % (tokens.where(), keyword))
    if macro is None:
        raise ParseError('%s has no MACRO section' % path)
    return macro


def read_macro(tokens, name):
    macro = {'head': {'MACRO': name}, 'pins': {}, 'shapes': {}, 'obstructions': None}
    while True:
        keyword = tokens.next()
        if keyword == 'END':
            if tokens.next() != name:
                raise ParseError('%s: macro %s is not closed' % (tokens.where(), name))
            break
        if keyword in HEAD_KEYS:
            if keyword in macro['head']:
                raise ParseError('%s: a second %s' % (tokens.where(), keyword))
            macro['head'][keyword] = ' '.join(tokens.statement())
        elif keyword == 'PIN':
            read_pin(tokens, tokens.next(), macro)
        elif keyword == 'OBS':
            macro['obstructions'] = read_obstructions(tokens)
        else:
            raise ParseError('%s: unknown statement %s in macro %s' % (tokens.where(), keyword, name))

    # SECTIONS
    for key in REQUIRED_KEYS:
        if key not in macro['head']:
            raise ParseError('%s: macro %s has no %s' % (tokens.path, name, key))
    if not macro['pins']:
        raise ParseError('%s: macro %s has no PIN section' % (tokens.path, name))
    if macro['obstructions'] is None:
        raise ParseError('%s: macro %s has no OBS section' % (tokens.path, name))
    size = macro['head']['SIZE'].split()
    if len(size) != 3 or size[1] != 'BY':
        raise ParseError('%s: SIZE %s is not WIDTH BY HEIGHT' % (tokens.path, macro['head']['SIZE']))
    for word in size[0::2]:
        number(word, tokens.path)
    return macro


def read_pin(tokens, name, macro):
    if name in macro['pins']:
        raise ParseError('%s: pin %s is written twice' % (tokens.where(), name))
    attributes = {}
    shapes = []
    while True:
        keyword = tokens.next()
        if keyword == 'END':
            if tokens.next() != name:
                raise ParseError('%s: pin %s is not closed' % (tokens.where(), name))
            break
        if keyword in ('DIRECTION', 'USE', 'SHAPE'):
            attributes[keyword] = ' '.join(tokens.statement())
        elif keyword == 'PORT':
            shapes.extend(read_port(tokens, name))
        else:
            raise ParseError('%s: unknown statement %s in pin %s' % (tokens.where(), keyword, name))
    macro['pins'][name] = ' '.join('%s %s' % (key, attributes.get(key, 'none')) for key in ('DIRECTION', 'USE')) \
        + (' SHAPE %s' % attributes['SHAPE'] if 'SHAPE' in attributes else '')
    macro['shapes'][name] = shapes


def read_port(tokens, name):
    shapes = []
    layer = None
    while True:
        keyword = tokens.next()
        if keyword == 'END':
            return shapes
        words = tokens.statement()
        where = '%s pin %s' % (tokens.where(), name)
        if keyword == 'LAYER' and len(words) == 1:
            layer = words[0]
        elif keyword == 'RECT' and len(words) == 4:
            if layer is None:
                raise ParseError('%s: RECT before any LAYER' % where)
            for word in words:
                number(word, where)
            shapes.append(tuple([layer] + words))
        else:
            raise ParseError('%s: unknown statement %s' % (where, ' '.join([keyword] + words)))


def read_obstructions(tokens):
    count = 0
    while True:
        keyword = tokens.next()
        if keyword == 'END':
            return count
        tokens.statement()
        count += keyword == 'RECT'


# SOUTH PIN ORDER
# A pin is on the south edge when one of its shapes starts at the die's lower y, which is minus the
# ORIGIN's y. Pins are ordered by the west end of their westmost south shape.
def south_order(macro):
    origin = macro['head'].get('ORIGIN', '0 0').split()
    if len(origin) != 2:
        raise ParseError('ORIGIN %s is not X Y' % macro['head']['ORIGIN'])
    edge = -number(origin[1], 'ORIGIN')
    order = []
    for name, shapes in macro['shapes'].items():
        south = [shape for shape in shapes if min(Decimal(shape[2]), Decimal(shape[4])) == edge]
        if south:
            shape = min(south, key=lambda shape: min(Decimal(shape[1]), Decimal(shape[3])))
            order.append((min(Decimal(shape[1]), Decimal(shape[3])), name, shape[0], shape[1], shape[3]))
    order.sort()
    return [entry[1:] for entry in order]


# SUMMARY
def summary_lines(macro, south):
    lines = ['%s %s' % (key, macro['head'][key]) for key in HEAD_KEYS if key in macro['head']]
    for name in sorted(macro['pins']):
        lines.append('PIN %s %s' % (name, macro['pins'][name]))
        for shape in sorted(macro['shapes'][name], key=lambda shape: (shape[0],) + value(' '.join(shape[1:]))):
            lines.append('RECT %s %s' % (name, ' '.join(shape)))
    for position, entry in enumerate(south, 1):
        lines.append('SOUTH %d %s' % (position, ' '.join(entry)))
    return lines


def read_summary(path):
    macro = {'head': {}, 'pins': {}, 'shapes': {}}
    south = []
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        where = '%s line %d' % (path, line_number)
        if words[0] in HEAD_KEYS and len(words) > 1:
            macro['head'][words[0]] = ' '.join(words[1:])
        elif words[0] == 'PIN' and len(words) > 2:
            macro['pins'][words[1]] = ' '.join(words[2:])
            macro['shapes'][words[1]] = []
        elif words[0] == 'RECT' and len(words) == 7 and words[1] in macro['shapes']:
            macro['shapes'][words[1]].append(tuple(words[2:]))
        elif words[0] == 'SOUTH' and len(words) == 6 and words[1] == str(len(south) + 1):
            south.append(tuple(words[2:]))
        else:
            raise ParseError('%s: unknown line %s' % (where, line.strip()))
    for key in REQUIRED_KEYS:
        if key not in macro['head']:
            raise ParseError('%s has no %s line' % (path, key))
    if not macro['pins'] or not south:
        raise ParseError('%s has no pins or no south pin order' % path)
    return macro, south


def check_pin_list(south, path):
    listed = [line.split() for line in open(path) if line.strip() and not line.startswith('#')]
    misses = []
    if len(listed) != len(south):
        misses.append('%d pins on the south edge where %s lists %d' % (len(south), path, len(listed)))
    for entry, words in zip(south, listed):
        name, layer, west, east = entry
        if len(words) != 4:
            raise ParseError('%s: unknown line %s' % (path, ' '.join(words)))
        middle = (Decimal(west) + Decimal(east)) / 2
        if (words[1], words[2]) != (name, layer) or abs(middle - number(words[3], path)) > Decimal('0.001'):
            misses.append('south position %s holds %s on %s at x %s where %s has %s' % (
                words[0], name, layer, middle, path, ' '.join(words[1:])))
    return misses


# COMPARISON
def compare(reference, reference_south, macro, south):
    misses = []
    for key in HEAD_KEYS:
        old = reference['head'].get(key)
        new = macro['head'].get(key)
        if (old and value(old)) != (new and value(new)):
            misses.append('%s: %s where the reference has %s' % (key, new or 'none', old or 'none'))

    for name in sorted(set(reference['pins']) | set(macro['pins'])):
        if name not in macro['pins']:
            misses.append('pin %s: missing from the abstract' % name)
            continue
        if name not in reference['pins']:
            misses.append('pin %s: not in the reference' % name)
            continue
        if reference['pins'][name] != macro['pins'][name]:
            misses.append('pin %s: %s where the reference has %s' % (name, macro['pins'][name], reference['pins'][name]))
        old = {(shape[0],) + value(' '.join(shape[1:])): shape for shape in reference['shapes'][name]}
        new = {(shape[0],) + value(' '.join(shape[1:])): shape for shape in macro['shapes'][name]}
        for key in sorted(set(old) - set(new)):
            misses.append('shape %s: %s of the reference is missing' % (name, ' '.join(old[key])))
        for key in sorted(set(new) - set(old)):
            misses.append('shape %s: %s is not in the reference' % (name, ' '.join(new[key])))

    if len(south) != len(reference_south):
        misses.append('south order: %d pins on the south edge where the reference has %d' % (len(south), len(reference_south)))
    for position, (entry, old) in enumerate(zip(south, reference_south), 1):
        if entry[0] != old[0]:
            misses.append('south order: position %d holds %s where the reference has %s' % (position, entry[0], old[0]))
    return misses


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    summary = commands.add_parser('summary')
    summary.add_argument('lef')
    summary.add_argument('--pins', help='pin order of the same views, which must match the south edge')
    summary.add_argument('--header', action='append', default=[])
    summary.add_argument('-o', '--output', required=True)
    comparison = commands.add_parser('compare')
    comparison.add_argument('lef')
    comparison.add_argument('reference')
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        south = south_order(macro)
        if arguments.command == 'summary':
            misses = check_pin_list(south, arguments.pins) if arguments.pins else []
            for miss in misses:
                print('MISS pins: %s' % miss)
            if misses:
                sys.exit(1)
            with open(arguments.output, 'w') as output:
                output.writelines('# %s\n' % line for line in arguments.header)
                output.writelines('%s\n' % line for line in summary_lines(macro, south))
            print('abstract summary: %s with %d pins and %d on the south edge written to %s' % (
                arguments.lef, len(macro['pins']), len(south), arguments.output))
            return
        reference, reference_south = read_summary(arguments.reference)
    except ParseError as error:
        print('MISS parse: %s' % error)
        sys.exit(1)
    except (OSError, ArithmeticError) as error:
        print('MISS read: %s' % error)
        sys.exit(1)

    misses = compare(reference, reference_south, macro, south)
    for miss in misses:
        print('MISS %s' % miss)
    shapes = sum(len(shapes) for shapes in macro['shapes'].values())
    print('abstract %s: %s against %s, %d pins with %d shapes, %d on the south edge, %d %s; '
          'obstructions not compared (%d shapes)' % ('FAIL' if misses else 'PASS', arguments.lef, arguments.reference,
                                                     len(macro['pins']), shapes, len(south), len(misses),
                                                     'miss' if len(misses) == 1 else 'misses', macro['obstructions']))
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
