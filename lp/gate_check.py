import argparse
import glob
import os
import re
import sys

MACRO_CLOCK_PINS = {
    'fakeram_256x128': ('clk',),
    'fakeram_256x64': ('clk',),
    'fakeregfile_64x64': ('rclk', 'wclk'),
}
PORT_GATES = {'rclk': 'u_read_gate', 'wclk': 'u_write_gate'}
FREE_MACRO = 'u_classifier.u_desc.u_macro'
PIN_COUNT = 23
GATE_REACH = 10.0  # um, Manhattan, centre to centre
DRIVER_REACH = 5.0  # um, Manhattan, driver centre to pin centre
DRIVER_PREFIX = 'sram_clock_driver_'
HALO = 2.0  # um
ROW_FLIPS = {'N': ('N', 'FN'), 'FS': ('FS', 'S'), 'S': ('S', 'FS'), 'FN': ('FN', 'N')}


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


# LIBRARY
def read_lefs(folder):
    masters = {}
    paths = sorted(glob.glob(os.path.join(folder, '*.lef')))
    if not paths:
        raise Unreadable('no LEF files in %s' % folder)
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) > 1:
                    master = {'size': None, 'block': False, 'directions': {}, 'shapes': {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == 'SIZE' and len(words) >= 4:
                    master['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'CLASS' and pin is None:
                    master['block'] = len(words) > 1 and words[1] == 'BLOCK'
                elif words[0] == 'PIN' and len(words) > 1:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin is not None:
                    master['directions'][pin] = words[1].rstrip(';')
                elif words[0] == 'RECT' and pin is not None and len(words) >= 5:
                    box = tuple(float(value) for value in words[1:5])
                    known = master['shapes'].get(pin, box)
                    master['shapes'][pin] = (min(known[0], box[0]), min(known[1], box[1]),
                                             max(known[2], box[2]), max(known[3], box[3]))
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# LAYOUT
class Layout:
    def __init__(self):
        self.scale = None
        self.rows = []
        self.components = {}
        self.port_directions = {}
        self.blockages = []
        self.net_pins = {}
        self.pin_net = {}
        self.sections = set()


def statements(lines, section):
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('END ' + section):
            if text:
                yield ' '.join(text)
            return
        if stripped.startswith('- ') and text:
            yield ' '.join(text)
            text = []
        if stripped:
            text.append(stripped)
    raise Unreadable('section %s has no END' % section)


def read_nets(lines, layout):
    name = None
    listing = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('END NETS'):
            return
        if stripped.startswith('- '):
            words = stripped.split()
            name = unescape(words[1])
            layout.net_pins[name] = []
            words = words[2:]
            listing = True
        elif listing:
            words = stripped.split()
        else:
            continue

        # Only the pin list ahead of the first option names pins, and the wiring that follows uses
        # the same brackets for points.
        index = 0
        while listing and index < len(words):
            word = words[index]
            if word in ('+', ';'):
                listing = False
            elif word == '(' and index + 3 < len(words) and words[index + 3] == ')':
                pin = (unescape(words[index + 1]), words[index + 2])
                layout.net_pins[name].append(pin)
                layout.pin_net[pin] = name
                index += 3
            index += 1
    raise Unreadable('section NETS has no END')


def read_def(path):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable('cannot read %s: %s' % (path, error.strerror))
    with handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == 'UNITS' and len(words) >= 4:
                layout.scale = float(words[3])
            elif keyword == 'ROW' and len(words) >= 12:
                layout.rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11]), words[1]))
            elif keyword == 'COMPONENTS':
                for text in statements(lines, 'COMPONENTS'):
                    words = text.split()
                    place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
                    status, x, y, orient = place.groups() if place else ('UNPLACED', 0, 0, 'N')
                    layout.components[unescape(words[1])] = (words[2], status, int(x), int(y), orient)
                layout.sections.add(keyword)
            elif keyword == 'PINS':
                for text in statements(lines, 'PINS'):
                    direction = re.search(r'\+ DIRECTION (\S+)', text)
                    layout.port_directions[unescape(text.split()[1])] = direction.group(1) if direction else 'INPUT'
                layout.sections.add(keyword)
            elif keyword == 'BLOCKAGES':
                for text in statements(lines, 'BLOCKAGES'):
                    box = re.search(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
                    if text.split()[1] == 'PLACEMENT' and box and '+ SOFT' not in text and '+ PARTIAL' not in text:
                        layout.blockages.append(tuple(int(value) for value in box.groups()))
                layout.sections.add(keyword)
            elif keyword == 'NETS':
                read_nets(lines, layout)
                layout.sections.add(keyword)
            elif keyword == 'END' and len(words) > 1 and words[1] == 'DESIGN':
                layout.sections.add('END DESIGN')
    missing = [name for name in ('COMPONENTS', 'PINS', 'BLOCKAGES', 'NETS', 'END DESIGN') if name not in layout.sections]
    if layout.scale is None:
        missing.insert(0, 'UNITS')
    if not layout.rows:
        missing.insert(0, 'ROW')
    if missing:
        raise Unreadable('%s has no %s' % (path, ', '.join(missing)))
    return layout


# CONNECTIVITY
class Design:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def master(self, instance):
        return self.layout.components[instance][0]

    def drives(self, pin):
        instance, name = pin
        if instance == 'PIN':
            return self.layout.port_directions.get(name, 'INPUT') == 'INPUT'
        master = self.masters.get(self.master(instance))
        if master is None or name not in master['directions']:
            raise Unreadable('no direction for pin %s of %s in the LEFs' % (name, self.master(instance)))
        return master['directions'][name] in ('OUTPUT', 'INOUT')

    def split(self, net):
        drivers, loads = [], []
        for pin in self.layout.net_pins.get(net, []):
            if pin[0] != 'PIN' and pin[0] not in self.layout.components:
                raise Unreadable('net %s names instance %s, which COMPONENTS lacks' % (net, pin[0]))
            (drivers if self.drives(pin) else loads).append(pin)
        return drivers, loads

    def box(self, instance):
        master, status, x, y, orient = self.layout.components[instance]
        if master not in self.masters or self.masters[master]['size'] is None:
            raise Unreadable('no size for %s in the LEFs' % master)
        width, height = self.masters[master]['size']
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        scale = self.layout.scale
        return (x / scale, y / scale, x / scale + width, y / scale + height)

    def pin_centre(self, instance, name):
        # Mirrored placements only: the macros are never rotated.
        master, status, x, y, orient = self.layout.components[instance]
        shape = self.masters[master]['shapes'].get(name)
        if shape is None:
            raise Unreadable('no shape for pin %s of %s in the LEFs' % (name, master))
        if orient not in ('N', 'S', 'FN', 'FS'):
            raise Unreadable('%s is placed %s, which the check does not read' % (instance, orient))
        width, height = self.masters[master]['size']
        px, py = (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2
        if orient in ('S', 'FN'):
            px = width - px
        if orient in ('S', 'FS'):
            py = height - py
        return (x / self.layout.scale + px, y / self.layout.scale + py)


def show(pin):
    return 'port %s' % pin[1] if pin[0] == 'PIN' else '%s/%s' % pin


def describe(design, pins):
    if not pins:
        return 'nothing'
    return ', '.join('%s (%s)' % (show(pin), design.master(pin[0])) if pin[0] != 'PIN' else show(pin) for pin in pins)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CHECKS
def seat(design, instance):
    x, y, orient = design.layout.components[instance][2:]
    box = design.box(instance)
    width = round((box[2] - box[0]) * design.layout.scale)
    for row_x, row_y, row_orient, count, step, name in design.layout.rows:
        if row_y == y and row_x <= x and x + width <= row_x + count * step and (x - row_x) % step == 0 \
                and orient in ROW_FLIPS.get(row_orient, (row_orient,)):
            return name
    return None


def placement_misses(design, instance, role, macro_boxes):
    misses = []
    scale = design.layout.scale
    box = design.box(instance)
    x, y, orient = design.layout.components[instance][2:]
    if seat(design, instance) is None:
        misses.append('%s %s at (%.3f, %.3f) %s sits on no row' % (role, instance, x / scale, y / scale, orient))
    for name, macro_box in macro_boxes:
        grown = (macro_box[0] - HALO, macro_box[1] - HALO, macro_box[2] + HALO, macro_box[3] + HALO)
        if overlaps(box, grown):
            misses.append('%s %s overlaps %s or its %.0f um halo' % (role, instance, name, HALO))
    for blockage in design.layout.blockages:
        if overlaps(box, tuple(value / scale for value in blockage)):
            misses.append('%s %s lies in the placement blockage (%.3f %.3f) (%.3f %.3f)'
                          % ((role, instance) + tuple(value / scale for value in blockage)))
    return misses


def check_driver(design, macro, port, net, macro_boxes):
    # Returns the misses, the closed-end driver (None if the pin has none), the net behind it and its
    # distance from the pin. A pin without a driver hands its own net back unchecked.
    drivers, loads = design.split(net)
    if len(drivers) != 1 or drivers[0][0] == 'PIN' or not drivers[0][0].startswith(DRIVER_PREFIX):
        return [], None, net, None
    driver = drivers[0][0]
    misses = []
    master = design.master(driver)
    if drivers[0][1] != 'Y' or not master.startswith('BUFx12f'):
        misses.append('closed-end driver %s drives the pin from %s/%s, not from a BUFx12f' % (driver, master, drivers[0][1]))
    if loads != [(macro, port)]:
        misses.append('closed-end driver %s is shared: its net %s loads %s' % (driver, net, describe(design, loads)))

    # place
    status = design.layout.components[driver][1]
    distance = None
    if status not in ('PLACED', 'FIXED'):
        misses.append('closed-end driver %s is %s' % (driver, status.lower()))
    else:
        if status != 'FIXED':
            misses.append('closed-end driver %s is %s, not fixed' % (driver, status.lower()))
        box = design.box(driver)
        middle, pin = centre(box), design.pin_centre(macro, port)
        distance = abs(middle[0] - pin[0]) + abs(middle[1] - pin[1])
        if distance > DRIVER_REACH:
            misses.append('closed-end driver %s is %.2f um from the pin, over %.0f um' % (driver, distance, DRIVER_REACH))

        # The channel is the one that the pin faces, so the driver must lie wholly on the pin's side of
        # its macro; the halo check below keeps it off the facing macro.
        macro_box = design.box(macro)
        west = pin[0] < (macro_box[0] + macro_box[2]) / 2
        if (box[2] > macro_box[0]) if west else (box[0] < macro_box[2]):
            misses.append('closed-end driver %s is not in the channel %s of %s' % (driver, 'west' if west else 'east', macro))
        misses += placement_misses(design, driver, 'closed-end driver', macro_boxes)

    # input
    source = design.layout.pin_net.get((driver, 'A'))
    if source is None:
        misses.append('closed-end driver %s has no input net' % driver)
        return misses, driver, None, distance
    others = [pin for pin in design.split(source)[1] if pin != (driver, 'A')]
    if others:
        misses.append('closed-end driver %s input net %s also loads %s' % (driver, source, describe(design, others)))
    return misses, driver, source, distance


def check_gated(design, macro, port, clock, macro_boxes):
    misses = []
    found = {'gate': '-', 'buffer': '-', 'driver': None, 'reach': None, 'distance': None}
    net = design.layout.pin_net.get((macro, port))
    if net is None:
        return ['is on no net'], found

    # closed-end driver
    drivers, loads = design.split(net)
    strays = [pin for pin in loads if pin[0] != macro or pin[1] not in MACRO_CLOCK_PINS[design.master(macro)]]
    if strays:
        misses.append('net %s also loads %s' % (net, describe(design, strays)))
    driver_misses, found['driver'], net, found['reach'] = check_driver(design, macro, port, net, macro_boxes)
    misses += driver_misses
    if net is None:
        return misses, found

    # channel buffer
    # The tree builder puts a root buffer (clkbuf_*) on a long channel net, as in the released designs.
    # It is reported and walked through, so that the channel buffer and gate behind are still checked.
    # Any other buffer there is a miss.
    drivers, loads = design.split(net)
    inserted = []
    while len(drivers) == 1 and drivers[0][0] != 'PIN' and drivers[0][1] == 'Y' \
            and re.match(r'(BUF|INV)', design.master(drivers[0][0])) \
            and not design.master(drivers[0][0]).startswith('BUFx12f') and len(inserted) < 8:
        inserted.append(drivers[0][0])
        source = design.layout.pin_net.get((drivers[0][0], 'A'))
        drivers, loads = design.split(source) if source else ([], [])
        if len(loads) > 1:
            misses.append('net %s also loads %s' % (source, describe(design, [pin for pin in loads if pin[0] != inserted[-1]])))
    if len(drivers) != 1 or drivers[0][0] == 'PIN' or drivers[0][1] != 'Y' \
            or not design.master(drivers[0][0]).startswith('BUFx12f'):
        misses.append('net %s is driven by %s, not by one BUFx12f' % (net, describe(design, drivers)))
        return misses, found
    buffer = drivers[0][0]
    found['buffer'] = buffer
    found['root'] = ' '.join(inserted) or '-'
    foreign = [name for name in inserted if not name.startswith('clkbuf_')]
    if foreign:
        misses.append('%s lies between the pin and buffer %s' % (
            ', '.join('%s (%s)' % (name, design.master(name)) for name in foreign), buffer))

    # gate
    source = design.layout.pin_net.get((buffer, 'A'))
    if source is None:
        misses.append('buffer %s has no input net' % buffer)
        return misses, found
    drivers, loads = design.split(source)
    if len(drivers) != 1 or drivers[0][0] == 'PIN' or drivers[0][1] != 'GCLK' \
            or not design.master(drivers[0][0]).startswith('ICG'):
        misses.append('buffer %s input net %s is driven by %s, not by a clock gate' % (buffer, source, describe(design, drivers)))
        return misses, found
    gate = drivers[0][0]
    found['gate'] = gate
    wrapper = macro[:-len('u_macro')]
    if not gate.startswith(wrapper):
        misses.append('gate %s lies outside the wrapper %s' % (gate, wrapper.rstrip('.')))
    elif port in PORT_GATES and '.%s.' % PORT_GATES[port] not in gate[len(wrapper) - 1:]:
        misses.append('gate %s is not the wrapper %s' % (gate, PORT_GATES[port]))
    others = [pin for pin in loads if pin != (buffer, 'A')]
    if others:
        misses.append('gate %s also drives %s' % (gate, describe(design, others)))
    miss = trace_clock(design, design.layout.pin_net.get((gate, 'CLK')), clock)[0]
    if miss:
        misses.append('gate %s clock input: %s' % (gate, miss))

    # gate placement
    if design.layout.components[gate][1] not in ('PLACED', 'FIXED'):
        misses.append('gate %s is %s' % (gate, design.layout.components[gate][1].lower()))
        return misses, found
    gate_centre, buffer_centre = centre(design.box(gate)), centre(design.box(buffer))
    distance = abs(gate_centre[0] - buffer_centre[0]) + abs(gate_centre[1] - buffer_centre[1])
    found['distance'] = distance
    if distance > GATE_REACH:
        misses.append('gate %s is %.2f um from buffer %s, over %.0f um' % (gate, distance, buffer, GATE_REACH))
    misses += placement_misses(design, gate, 'gate', macro_boxes)
    return misses, found


def trace_clock(design, net, clock):
    # Walk back through buffers and inverters to the clock port, so that a gate anywhere on the way is seen.
    stages = 0
    instance = None
    while True:
        if net is None:
            return ('%s has no input net' % instance if instance else 'no net'), stages
        drivers = design.split(net)[0]
        if len(drivers) != 1:
            return 'net %s is driven by %s' % (net, describe(design, drivers)), stages
        instance, pin = drivers[0]
        if instance == 'PIN':
            return (None if pin == clock else 'the clock comes from port %s, not %s' % (pin, clock)), stages
        master = design.master(instance)
        if master.startswith('ICG'):
            return 'gate %s lies on the way from %s' % (instance, clock), stages
        if not re.match(r'(BUF|INV)', master) or stages > 64:
            return '%s (%s) lies on the way from %s' % (instance, master, clock), stages
        stages += 1
        net = design.layout.pin_net.get((instance, 'A'))


def check_free(design, macro, port, clock, macro_boxes):
    misses = []
    found = {'gate': 'free', 'buffer': '-', 'driver': None, 'reach': None, 'distance': None}
    net = design.layout.pin_net.get((macro, port))
    if net is None:
        return ['is on no net'], found
    drivers, loads = design.split(net)
    strays = [pin for pin in loads if pin[0] != macro]
    if strays:
        misses.append('net %s also loads %s' % (net, describe(design, strays)))
    driver_misses, found['driver'], source, found['reach'] = check_driver(design, macro, port, net, macro_boxes)
    misses += driver_misses
    if source is None:
        return misses, found
    drivers = design.split(source)[0]
    if len(drivers) != 1 or drivers[0][0] == 'PIN' or not design.master(drivers[0][0]).startswith('BUF'):
        misses.append('net %s is driven by %s, not by one buffer' % (source, describe(design, drivers)))
        return misses, found
    found['buffer'] = drivers[0][0]
    miss, stages = trace_clock(design, net, clock)
    if miss:
        misses.append(miss)
    else:
        found['path'] = '%s through %d buffers' % (clock, stages)
    return misses, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--lef-dir', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef'))
    parser.add_argument('--clock', default='core_clk')
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef_dir)
        layout = read_def(arguments.layout)
        design = Design(layout, masters)
        for master, *_ in layout.components.values():
            if master in MACRO_CLOCK_PINS and master not in masters:
                raise Unreadable('macro %s is not in the LEFs' % master)

        macros = sorted(name for name, component in layout.components.items() if component[0] in MACRO_CLOCK_PINS)
        macro_boxes = [(name, design.box(name)) for name, component in layout.components.items()
                       if component[0] in masters and masters[component[0]]['block']]
        results = []
        for macro in macros:
            for port in MACRO_CLOCK_PINS[design.master(macro)]:
                if macro == FREE_MACRO:
                    results.append((macro, port) + check_free(design, macro, port, arguments.clock, macro_boxes))
                else:
                    results.append((macro, port) + check_gated(design, macro, port, arguments.clock, macro_boxes))
    except Unreadable as error:
        print('MISS gates: %s' % error)
        sys.exit(1)

    # REPORT
    for result in results:
        found = result[3]
        found['driver_text'] = '%s %.2f um' % (found['driver'], found['reach']) if found['reach'] is not None \
            else found['driver'] or '-'
    width = max([len(show(result[:2])) for result in results] + [10])
    gate_width = max([len(result[3]['gate']) for result in results] + [4])
    buffer_width = max([len(result[3]['buffer']) for result in results] + [6])
    driver_width = max([len(result[3]['driver_text']) for result in results] + [6])
    for macro, port, misses, found in results:
        distance = '%.2f um' % found['distance'] if found['distance'] is not None else found.get('path', '-')
        print('%-*s  %-*s  %-*s  %-*s  %s' % (width, show((macro, port)), gate_width, found['gate'], buffer_width,
                                              found['buffer'], driver_width, found['driver_text'], distance))

    misses = ['%s %s' % (show(result[:2]), miss) for result in results for miss in result[2]]
    free = [result for result in results if result[0] == FREE_MACRO]
    if len(results) != PIN_COUNT:
        misses.append('%d macro clock pins found, %d are due' % (len(results), PIN_COUNT))
    if len(free) != 1:
        misses.append('%d clock pins of the free macro %s found, 1 is due' % (len(free), FREE_MACRO))

    # one gate per pin
    reached = {}
    for result in results:
        if result[3]['gate'] not in ('-', 'free'):
            reached.setdefault(result[3]['gate'], []).append(show(result[:2]))
    for gate, pins in sorted(reached.items()):
        if len(pins) > 1:
            misses.append('gate %s reaches %d macro clock pins: %s' % (gate, len(pins), ', '.join(pins)))

    # A driver that no pin was traced to has lost its pin, for instance to another driver.
    traced = set(result[3]['driver'] for result in results)
    for name in sorted(name for name in layout.components if name.startswith(DRIVER_PREFIX)):
        if name not in traced:
            net = layout.pin_net.get((name, 'Y'))
            loads = [pin for pin in layout.net_pins.get(net, []) if pin != (name, 'Y')]
            misses.append('closed-end driver %s drives no macro clock pin of its own (net %s loads %s)'
                          % (name, net or 'none', describe(design, loads)))
    for miss in misses:
        print('MISS gates: %s' % miss)

    gated = [result for result in results if result[0] != FREE_MACRO]
    clean = sum(not result[2] for result in gated)
    distances = [result[3]['distance'] for result in gated if result[3]['distance'] is not None]
    farthest = '%.2f um' % max(distances) if distances else 'none measured'
    reaches = [result[3]['reach'] for result in results if result[3]['reach'] is not None]
    driven = sum(result[3]['driver'] is not None for result in results)
    farthest_driver = '%.2f um' % max(reaches) if reaches else 'none measured'
    print('gates: %d macro clock pins, %d of %d gated pins through their own gate and buffer, %d free; '
          'farthest gate %s from its buffer (limit %.0f um); %d pins through a closed-end driver, farthest %s '
          'from its pin (limit %.0f um); %d misses'
          % (len(results), clean, len(gated), len(free), farthest, GATE_REACH, driven, farthest_driver,
             DRIVER_REACH, len(misses)))
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
