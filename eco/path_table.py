"""Prints the paths that eco/path_stages.tcl wrote as tables, one row a pin, with its place and the
wire distance from the pin before it."""
import argparse
import json
import sys


def kind(instance):
    if instance.startswith('eco_spare_'):
        return 'spare'
    if instance.startswith('eco_'):
        return 'ECO'
    if instance.startswith(('u_csr.dropped_doorbells', 'u_doorbell.dropped_event')):
        return 'ECO'
    if instance.startswith('hold'):
        return 'hold'
    return ''


def table(check, scale):
    lines = ['%s to %s, slack %.1f ps' % (check['startpoint'], check['endpoint'], check['slack'] * scale)]
    lines.append('%9s %9s %8s %8s %8s  %-5s  %s' % ('arrival', 'delay', 'x', 'y', 'wire', 'kind', 'pin (cell)'))
    previous = None
    last_arrival = None
    for stage in check['source_path']:
        x = stage['x'] * 1e6
        y = stage['y'] * 1e6
        arrival = stage['arrival'] * scale
        delay = 0.0 if last_arrival is None else arrival - last_arrival
        wire = '' if previous is None or stage['pin'].endswith(('/Y', '/QN', '/Q', '/CON', '/SN')) \
            else '%.1f' % (abs(x - previous[0]) + abs(y - previous[1]))
        lines.append('%9.1f %9.1f %8.1f %8.1f %8s  %-5s  %s (%s)' % (arrival, delay, x, y, wire, kind(stage['instance']),
                                                                     stage['pin'], stage['cell']))
        previous = (x, y)
        last_arrival = arrival
    lines.append('%9.1f  required' % (check['required_time'] * scale))
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reports', nargs='+')
    parser.add_argument('--count', type=int, default=1)
    arguments = parser.parse_args()
    for path in arguments.reports:
        checks = json.load(open(path)).get('checks')
        if not checks:
            sys.exit('path_table: no path in %s' % path)
        print('== %s' % path)
        for check in checks[:arguments.count]:
            print(table(check, 1e12))
            print()


if __name__ == '__main__':
    main()
