"""Sorts the setup endpoints that speed/paths_1ghz.tcl wrote (those under 100 ps of slack) into the
classes of the plan, section Speed grade at 1 GHz, and prints for each class its failing endpoints, its
worst slack and its worst paths stage by stage. Each endpoint falls into one class: the first rule of
cls() that matches decides."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco'))
from path_table import table  # noqa: E402

READY_PORTS = ('host_cpl_ready', 'db_notify_ready', 'mbox_out_ready')
CLASSES = ['ready input %s' % port for port in READY_PORTS] + [
    'other input mbox_in_valid', 'other inputs', 'macro to macro in RMW',
    'register to macro input in RMW', 'DESC and classification', 'clock-gate enables',
    'slot count and index check', 'crossings', 'others']
MACRO = re.compile(r'\.u_macro/')


def pins(check):
    return [stage['pin'] for stage in check['source_path']]


def cls(check):
    start = check['startpoint']
    end = check['endpoint']
    if check['source_clock'] != check['target_clock']:
        return 'crossings'
    if start in READY_PORTS:
        return 'ready input ' + start
    if '/' not in start and '.' not in start:
        return 'other input mbox_in_valid' if start == 'mbox_in_valid' else 'other inputs'
    if end.endswith('/ENA'):
        return 'clock-gate enables'
    through = ' '.join(pins(check))
    if re.search(r'u_doorbell\.(reserved|slot_count)|eco_|dropped', end) or \
            (re.search(r'u_doorbell\.u_slot', end) and 'eco_' in through):
        return 'slot count and index check'
    start_macro = MACRO.search(through.split(' ')[0]) is not None or 'u_macro/clk' in start
    if start_macro and MACRO.search(end) and re.search(r'u_(shadow|doorbell)\.', end):
        return 'macro to macro in RMW'
    if MACRO.search(end) and re.search(r'u_(shadow|doorbell)\.', end) and not end.startswith('u_classifier'):
        return 'register to macro input in RMW'
    if start.startswith('u_classifier') or 'u_desc.u_macro' in start or end.startswith('u_classifier'):
        return 'DESC and classification'
    if 'eco_' in through:
        return 'slot count and index check'
    return 'others'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('paths', help='JSON of report_checks -format json')
    parser.add_argument('--stages', type=int, default=1, help='worst paths printed stage by stage per class')
    args = parser.parse_args()
    checks = json.load(open(args.paths)).get('checks')
    if checks is None:
        sys.exit('path_classes: no checks in %s' % args.paths)
    classes = {name: [] for name in CLASSES}
    for check in checks:
        classes.setdefault(cls(check), []).append(check)
    failing = [check for check in checks if check['slack'] < 0]
    print('%d failing endpoints, %d more within 100 ps' % (len(failing), len(checks) - len(failing)))
    print('%-40s %9s %10s %10s' % ('class', 'failing', 'worst ps', 'total ps'))
    for name, group in classes.items():
        misses = [c['slack'] for c in group if c['slack'] < 0]
        worst = '%10.1f' % (min(c['slack'] for c in group) * 1e12) if group else '%10s' % 'over 100'
        print('%-40s %9d %s %10.1f' % (name, len(misses), worst, sum(misses) * 1e12))
    for name, group in classes.items():
        group = sorted((c for c in group if c['slack'] < 0), key=lambda c: c['slack'])
        if not group:
            continue
        print('\n## %s' % name)
        ends = {}
        for check in group:
            key = re.sub(r'\[\d+\]', '[*]', check['endpoint'])
            ends.setdefault(key, []).append(check['slack'])
        for key, slacks in sorted(ends.items(), key=lambda item: min(item[1])):
            print('  %4d  %8.1f ps  %s' % (len(slacks), min(slacks) * 1e12, key))
        for check in group[:args.stages]:
            print()
            print(table(check, 1e12))


if __name__ == '__main__':
    main()
