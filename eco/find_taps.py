"""Finds the frozen netlist's nets that the inserted logic reads and drives, and writes them as a Tcl
table for the layout script.

Most taps are flop outputs and macro pins, found by their register's or macro's name. The reset terms
are found by their function, proved on random vectors of their cut points. A tap that is not found
stops the script.
"""
import argparse
import random
import sys

from netlist import CUT_MASTERS, OUTPUT_PINS, Netlist

ROW_BITS = 51


def flop(netlist, pattern):
    return netlist.find(pattern.replace('[', r'\[').replace(']', r'\]').replace('.', r'\.') + r'\$\S+')


def output_net(netlist, name):
    return netlist.instances[name][1]['QN']


def run_net(netlist, anchor):
    """The net that reads 1 while the unit is out of reset, in the D input of a flop reset to 0.

    Among the nets of the D cone that depend on the reset ports and synchroniser alone, it is the one
    that D implies (D is 0 whenever the net is 0), and that is 1 on some vector.
    """
    data = netlist.instances[anchor][1]['D']
    cuts = sorted(netlist.support(data))
    reset_cuts = {cut for cut in cuts if cut[0] == 'port' or cut[0].startswith('u_core_reset.')}
    found = []
    for net in netlist_nets_in_cone(netlist, data):
        support = set(netlist.support(net))
        if not support or not support <= reset_cuts:
            continue
        if netlist.matches(net, lambda inputs, mask: 0, cuts) == 1:
            continue
        def implied(inputs, mask, net=net):
            return netlist.value(data, inputs, mask, {}) & (mask ^ netlist.value(net, inputs, mask, {}))
        if all_zero(netlist, implied, cuts):
            ones = sum(bin(netlist.value(net, {cut: value for cut, value in zip(cuts, sample)}, (1 << 64) - 1, {})).count('1')
                       for sample in samples(cuts))
            found.append((ones, -len(support), net))
    if not found:
        sys.exit('find_taps: no reset term found in the D input of %s' % anchor)
    return sorted(found)[0][2]


def samples(cuts, rounds=4):
    generator = random.Random(3)
    return [[generator.getrandbits(64) for _ in cuts] for _ in range(rounds)]


def all_zero(netlist, function, cuts, rounds=8, width=64):
    generator = random.Random(2)
    mask = (1 << width) - 1
    for _ in range(rounds):
        inputs = {cut: generator.getrandbits(width) for cut in cuts}
        if function(inputs, mask):
            return False
    return True


def scan_anchor(netlist, names):
    """The first flop of the list whose own output drives the next flop's scan input straight."""
    for name in names:
        output = netlist.instances[name][1]['QN']
        if any(pin == 'SI' for _, pin in netlist.loads[output]):
            return name
    sys.exit('find_taps: no flop among %d drives a scan input straight' % len(names))


def endpoints(netlist, net, memo):
    """Flop, gate and macro pins that a net reaches through combinational cells."""
    if net in memo:
        return memo[net]
    memo[net] = set()
    found = set()
    for name, pin in netlist.loads.get(net, []):
        master, pins = netlist.instances[name]
        if master.startswith(CUT_MASTERS):
            found.add((name, pin))
            continue
        for other_pin, other in pins.items():
            if OUTPUT_PINS.match(other_pin):
                found |= endpoints(netlist, other, memo)
    memo[net] = found
    return found


def reserved_cone(netlist, doorbell_output, reserved_flops):
    """Gates between the doorbell flop and the slot count, split into those that feed only the slot
    count and those that feed other endpoints as well."""
    targets = {(name, 'D') for name in reserved_flops}
    backward = set()
    frontier = [netlist.instances[name][1]['D'] for name in reserved_flops]
    while frontier:
        net = frontier.pop()
        if netlist.is_cut(net) or netlist.driver[net][0] in backward:
            continue
        name = netlist.driver[net][0]
        backward.add(name)
        frontier += [other for pin, other in netlist.instances[name][1].items() if not OUTPUT_PINS.match(pin)]
    memo = {}
    exclusive = []
    shared = []
    for name in sorted(backward):
        master, pins = netlist.instances[name]
        if doorbell_output not in netlist.cone_nets(name):
            continue
        reached = set()
        for pin, net in pins.items():
            if OUTPUT_PINS.match(pin):
                reached |= endpoints(netlist, net, memo)
        if reached <= targets:
            exclusive.append(name)
        else:
            shared.append(name)
    return exclusive, shared


def netlist_nets_in_cone(netlist, net, seen=None):
    seen = set() if seen is None else seen
    if net in seen or netlist.is_cut(net):
        return []
    seen.add(net)
    found = [net]
    name, _ = netlist.driver[net]
    for pin, other in netlist.instances[name][1].items():
        if pin not in ('Y', 'QN', 'SN', 'CON'):
            found += netlist_nets_in_cone(netlist, other, seen)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    arguments = parser.parse_args()
    netlist = Netlist(arguments.netlist, arguments.lib)

    # DOORBELL ENGINE
    queues = ['u_doorbell.u_queue[%d].u_sram.u_macro' % q for q in range(4)]
    selects = [flop(netlist, 'u_doorbell.rmw_read_select[%d]' % q) for q in range(4)]
    bypass = flop(netlist, 'u_doorbell.rmw_bypass')
    doorbell = flop(netlist, 'u_doorbell.rmw_doorbell')
    event = flop(netlist, 'u_doorbell.doorbell_event')
    doorbell_run = run_net(netlist, event)
    producer = [output_net(netlist, flop(netlist, 'u_doorbell.rmw_data[%d]' % bit)) for bit in range(16)]
    reserved = [netlist.instances[flop(netlist, 'u_doorbell.reserved[%d]' % bit)][1]['D'] for bit in range(3)]
    reserved_flops = [flop(netlist, 'u_doorbell.reserved[%d]' % bit) for bit in range(3)]
    exclusive, shared = reserved_cone(netlist, output_net(netlist, doorbell), reserved_flops)
    doorbell_clock = netlist.instances[event][1]['CLK']

    # CSR
    state = [flop(netlist, 'u_csr.state[%d]' % bit) for bit in range(2)]
    address = [output_net(netlist, flop(netlist, 'u_csr.address[%d]' % bit)) for bit in range(16)]
    write = output_net(netlist, flop(netlist, 'u_csr.write'))
    response_flops = [flop(netlist, 'u_csr.response_data[%d]' % bit) for bit in range(16)]
    response = [netlist.instances[name][1]['D'] for name in response_flops]
    csr_run = run_net(netlist, state[0])
    csr_clock = netlist.instances[state[0]][1]['CLK']

    with open(arguments.tcl, 'w') as table:
        table.write('# Written by eco/find_taps.py from %s\n' % arguments.netlist)
        entries = {
            **{'queue%d_read' % q: [netlist.instances[queue][1]['rd_out[%d]' % bit] for bit in range(ROW_BITS)]
               for q, queue in enumerate(queues)},
            'last_row_n': [output_net(netlist, flop(netlist, 'u_doorbell.last_row[%d]' % bit)) for bit in range(ROW_BITS)],
            'read_select_n': [output_net(netlist, name) for name in selects],
            'bypass_n': [output_net(netlist, bypass)],
            'producer_n': producer,
            'doorbell_n': [output_net(netlist, doorbell)],
            'doorbell_run_tap': [doorbell_run],
            'reserved_next': reserved,
            'reserved_n': [output_net(netlist, name) for name in reserved_flops],
            'upper_arming_n': [output_net(netlist, flop(netlist, 'u_doorbell.rmw_upper_arming'))],
            'lower_write_n': [output_net(netlist, flop(netlist, 'u_doorbell.rmw_lower_write'))],
            'address_n': address,
            'write_n': [write],
            'state_n': [output_net(netlist, name) for name in state],
            'csr_run_tap': [csr_run],
            'response_next': response,
            'clk_doorbell': [doorbell_clock],
            'clk_csr': [csr_clock],
        }
        table.write('set eco_taps [dict create]\n')
        for port, nets in entries.items():
            table.write('dict set eco_taps %s {%s}\n' % (port, ' '.join('{%s}' % net for net in nets)))
        doorbell_flops = sorted(name for name in netlist.instances
                                if name.startswith('u_doorbell.') and netlist.instances[name][0].startswith('SDF'))
        table.write('set eco_doorbell_anchor {%s}\n' % scan_anchor(netlist, [event] + doorbell_flops))
        table.write('set eco_csr_anchor {%s}\n' % scan_anchor(netlist, response_flops))
        table.write('set eco_reserved_exclusive {%s}\n' % ' '.join('{%s}' % name for name in exclusive))
        table.write('set eco_reserved_shared {%s}\n' % ' '.join('{%s}' % name for name in shared))
        table.write('set eco_reserved_flops {%s}\n' % ' '.join('{%s}' % name for name in reserved_flops))
        table.write('set eco_response_flops {%s}\n' % ' '.join('{%s}' % name for name in response_flops))
    print('find_taps: slot count cone of %d gates, %d of them shared' % (len(exclusive) + len(shared), len(shared)))
    print('find_taps: doorbell run %s, CSR run %s' % (doorbell_run, csr_run))


if __name__ == '__main__':
    main()
