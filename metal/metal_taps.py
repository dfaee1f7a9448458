"""Finds the nets of the ECO's final netlist that the check-disable bit reads and cuts, and writes them as
a Tcl table for the metal-only layout script. A tap that is not found, or whose function does not hold
on random vectors of its cut points, stops the script."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco'))
from find_taps import flop  # noqa: E402
from netlist import CUT_MASTERS, OUTPUT_PINS, Netlist  # noqa: E402

WIDTH = 64
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit('metal_taps: ' + message)


def vectors(cuts, ones, rounds=16, seed=7):
    """Random values of the cut points, each bit 1 with the probability that ONES gives for its cut."""
    generator = random.Random(seed)
    found = []
    for _ in range(rounds):
        inputs = {}
        for cut in cuts:
            chance = ones.get(cut, 0.5)
            value = 0
            for bit in range(WIDTH):
                if generator.random() < chance:
                    value |= 1 << bit
            inputs[cut] = value
        found.append(inputs)
    return found


def all_zero(netlist, net, others, cuts, ones):
    """True when NET is 0 on every vector, with the cut points of OTHERS drawn as well."""
    return all(netlist.value(net, inputs, MASK, {}) == 0 for inputs in vectors(sorted(cuts | others), ones))


def zero_detect(netlist, address, bits):
    """The net that is 1 exactly when the address bits BITS are all 0, found among the nets that read
    the address flops alone, with False; or, where synthesis left no such net, the net that is 0 exactly
    then, with True. The flops give their inverted outputs."""
    cuts = {netlist.cut_name(address[bit]) for bit in range(16)}
    ones = {cut: 0.85 for cut in cuts}
    tests = vectors(sorted(cuts), ones, rounds=24)
    wanted = []
    for inputs in tests:
        value = MASK
        for bit in bits:
            value &= inputs[netlist.cut_name(address[bit])]
        wanted.append(value)
    inverse = [value ^ MASK for value in wanted]
    found = {False: [], True: []}
    for net in sorted(netlist.driver):
        if netlist.is_cut(net):
            continue
        support = netlist.support(net)
        if not support or not support <= cuts:
            continue
        values = [netlist.value(net, inputs, MASK, {}) for inputs in tests]
        if values == wanted:
            found[False].append(net)
        elif values == inverse:
            found[True].append(net)
    for inverted in (False, True):
        if found[inverted]:
            frozen = [net for net in found[inverted] if not net.startswith('eco_')]
            return (frozen or found[inverted])[0], inverted
    fail('no net reads address bits %d to %d as zero, either way up' % (max(bits), min(bits)))


def clock_gate_enable(netlist, name):
    """The enable of the clock gate that clocks flop NAME, through any buffers on the gated clock."""
    net = netlist.instances[name][1]['CLK']
    for _ in range(16):
        if net not in netlist.driver:
            break
        driver, _ = netlist.driver[net]
        master, pins = netlist.instances[driver]
        if master.startswith('ICG'):
            return driver, pins['ENA']
        inputs = [other for pin, other in pins.items() if not OUTPUT_PINS.match(pin)]
        if len(inputs) != 1:
            break
        net = inputs[0]
    fail('no clock gate found behind the clock of %s' % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--tcl', required=True)
    arguments = parser.parse_args()
    netlist = Netlist(arguments.netlist, arguments.lib)

    # CTRL WRITE
    # The CTRL register's clock gate opens on the write strobe or on reset. Bit 1 of the aperture's high
    # word takes the write data's bit 1 and is cleared by reset, which is the new bit's loaded value.
    engine = flop(netlist, 'u_csr.engine_enable')
    gate, strobe = clock_gate_enable(netlist, engine)
    aperture = flop(netlist, 'u_csr.aperture_high[1]')
    write_bit = netlist.instances[aperture][1]['D']
    data_bit = flop(netlist, 'u_csr.write_data[1]')
    data_cut = (data_bit, 'QN')
    support = netlist.support(write_bit)
    if data_cut not in support:
        fail('the D input of %s does not read %s' % (aperture, data_bit))
    others = support - {data_cut}
    inputs_held = {cut: 0.9 for cut in others}
    # The write data's flop gives its inverted output, so a 1 there is a 0 of the bit.
    if not all_zero(netlist, write_bit, set(), support, {**inputs_held, data_cut: 1.0}):
        fail('the D input of %s is not 0 while write data bit 1 is 0' % aperture)
    if all_zero(netlist, write_bit, set(), support, {**inputs_held, data_cut: 0.0}):
        fail('the D input of %s never reads write data bit 1' % aperture)
    if any(cut[0].startswith(('u_csr.address', 'u_csr.state')) for cut in others):
        fail('the D input of %s reads the transfer state: %s' % (aperture, sorted(others)))

    # CTRL READ
    address = [netlist.instances[flop(netlist, 'u_csr.address[%d]' % bit)][1]['QN'] for bit in range(16)]
    low_zero, low_inverted = zero_detect(netlist, address, range(8))
    high_zero, high_inverted = zero_detect(netlist, address, range(8, 16))
    read_flop = flop(netlist, 'u_csr.response_data[1]')
    read_next = netlist.instances[read_flop][1]['D']

    # DOORBELL ENGINE
    # The doorbell flop's inverted output, and the inserted check's gated doorbell that took over its
    # functional loads.
    doorbell = flop(netlist, 'u_doorbell.rmw_doorbell')
    doorbell_n = netlist.instances[doorbell][1]['QN']
    applied_n = 'eco_net_doorbell_applied_n'
    if applied_n not in netlist.driver or not netlist.driver[applied_n][0].startswith('eco_'):
        fail('no inserted cell drives %s' % applied_n)
    if (doorbell, 'QN') not in netlist.support(applied_n):
        fail('%s does not read %s' % (applied_n, doorbell))

    # Drops reach the event flop and the slot count's correction through one gate that also reads the
    # doorbell engine's run term: the term's loads among the inserted cells are cut to the gated run.
    dropped = flop(netlist, 'u_doorbell.dropped_event')
    drop_gate = netlist.driver[netlist.instances[dropped][1]['D']][0]
    if not drop_gate.startswith('eco_'):
        fail('the D input of %s is not driven by an inserted cell' % dropped)
    run = None
    for pin, net in netlist.instances[drop_gate][1].items():
        if OUTPUT_PINS.match(pin):
            continue
        support = netlist.support(net)
        if support and all(cut[0] == 'port' or cut[0].startswith(('u_core_reset.', 'u_doorbell.reset')) for cut in support):
            run = net
    if run is None:
        fail('no reset term among the inputs of %s' % drop_gate)
    run_loads = sorted((name, pin) for name, pin in netlist.loads[run] if name.startswith('eco_'))
    for name, pin in run_loads:
        if netlist.instances[name][0].startswith(CUT_MASTERS):
            fail('the run term %s reaches flop %s straight' % (run, name))

    with open(arguments.tcl, 'w') as table:
        table.write('# Written by metal/metal_taps.py from %s\n' % arguments.netlist)
        table.write('set metal_taps [dict create]\n')
        entries = [
            ('strobe', strobe), ('write_bit', write_bit), ('low_zero', low_zero), ('high_zero', high_zero),
            ('read_next', read_next), ('doorbell_n', doorbell_n), ('applied_n', applied_n), ('run', run),
        ]
        for key, net in entries:
            table.write('dict set metal_taps %s {%s}\n' % (key, net))
        table.write('dict set metal_taps read_flop {%s}\n' % read_flop)
        table.write('dict set metal_taps low_inverted %d\n' % low_inverted)
        table.write('dict set metal_taps high_inverted %d\n' % high_inverted)
        table.write('dict set metal_taps strobe_gate {%s}\n' % gate)
        table.write('dict set metal_taps run_loads {%s}\n' % ' '.join('{{%s} %s}' % load for load in run_loads))
    for key, net in entries:
        print('metal_taps: %-10s %s' % (key, net))
    print('metal_taps: run loads %s' % ', '.join('%s/%s' % load for load in run_loads))
    print('metal_taps: low_zero %s, high_zero %s' % tuple('inverted' if flag else 'as is' for flag in (low_inverted, high_inverted)))


if __name__ == '__main__':
    main()
