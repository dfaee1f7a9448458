"""Names the spare flop that the metal revision connected after the register that the patched RTL's
synthesis gives it, in the equivalence check's copy of the final netlist. The checker pairs registers
by name before it searches, and the database keeps the spare's own name. The register is the one flop of
the patched synthesis that the ECO's synthesis lacks, and the spare is the one spare flop whose data
input has left its tie net."""
import argparse
import re
import sys

FLOP = re.compile(r'^\s*(?:SDFH|DFFHQN)\w*\s+(\\\S+|[\w$.\[\]]+)\s*\(', re.M)


def flops(path):
    return {name.lstrip('\\') for name in FLOP.findall(open(path).read())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--synth', required=True, help="the patched RTL's synthesised netlist")
    parser.add_argument('--base-synth', required=True, help="the ECO's synthesised netlist")
    arguments = parser.parse_args()

    new = sorted(flops(arguments.synth) - flops(arguments.base_synth))
    if len(new) != 1:
        sys.exit('eq_names: %d new registers in %s, expected one: %s' % (len(new), arguments.synth, new[:4]))
    text = open(arguments.netlist).read()
    used = []
    for match in re.finditer(r'^ SDFHx\w+ (eco_spare_\w+) \((.*?)\);', text, re.S | re.M):
        data = re.search(r'\.D\(([^)]*)\)', match.group(2))
        if data and '_low_' not in data.group(1):
            used.append(match.group(1))
    if len(used) != 1:
        sys.exit('eq_names: %d spare flops with their data input connected, expected one: %s' % (len(used), used))
    renamed, count = re.subn(r'^ (SDFHx\w+) %s \(' % re.escape(used[0]), lambda m: ' %s \\%s  (' % (m.group(1), new[0]), text,
                             flags=re.M)
    if count != 1:
        sys.exit('eq_names: %s not found once in %s' % (used[0], arguments.netlist))
    open(arguments.netlist, 'w').write(renamed)
    print('eq_names: %s named %s' % (used[0], new[0]))


if __name__ == '__main__':
    main()
