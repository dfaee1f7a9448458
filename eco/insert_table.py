"""Turns the synthesised ECO logic into a Tcl table of cells for the layout script.

Each register takes the name that the whole patched RTL gives it in synthesis, so that the equivalence
proof pairs it with the RTL's register.
"""
import argparse
import re

from netlist import read_netlist

UNITS = {'dropped_event': 'u_doorbell', 'dropped_doorbells': 'u_csr'}


def base(name):
    return name.split('$')[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('insert')
    parser.add_argument('--patched', required=True, help='netlist of the whole patched RTL')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    cells = read_netlist(arguments.insert)
    patched_registers = {}
    for line in open(arguments.patched):
        found = re.match(r'\s*\w+\s+\\?((u_doorbell|u_csr)\.dropped\S*\$\S+)\s*\(', line)
        if found:
            patched_registers[base(found.group(1))] = found.group(1)

    with open(arguments.output, 'w') as table:
        table.write('# Written by eco/insert_table.py from %s\n' % arguments.insert)
        table.write('set eco_cells {\n')
        registers = 0
        for name in sorted(cells):
            master, pins = cells[name]
            if master.startswith('DFF'):
                stem = base(name)
                unit = UNITS[re.sub(r'\[\d+\]$', '', stem)]
                full = patched_registers.get('%s.%s' % (unit, stem))
                if full is None:
                    raise SystemExit('insert_table: the patched netlist has no register %s.%s' % (unit, stem))
                name = full
                registers += 1
            connections = ' '.join('%s {%s}' % (pin, net) for pin, net in sorted(pins.items()))
            table.write('  {%s {%s} {%s}}\n' % (master, name, connections))
        table.write('}\n')
    if registers != len(patched_registers):
        raise SystemExit('insert_table: %d registers inserted, %d in the patched netlist'
                         % (registers, len(patched_registers)))
    print('insert_table: %d cells, %d registers' % (len(cells), registers))


if __name__ == '__main__':
    main()
