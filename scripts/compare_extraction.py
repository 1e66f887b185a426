#!/usr/bin/env python3
"""Flow's extraction against the sign-off's, path by path.

endpoints STA_TSV COUNT [PIN ...]
    the COUNT worst setup endpoints of the sign-off's timing facts, then the pins given
compare ENDPOINTS STA_TSV FLOW_REPORT SIGNOFF_REPORT FLOW_SPEF SIGNOFF_SPEF [ALONE_REPORT]
    slack of each endpoint by the sign-off, and by the flow's timer with each extraction, with the
    clock and data parts of the gap and the wire capacitance of the data nets in both extractions;
    with ALONE_REPORT, the flow's timer on the sign-off's extraction with the inputs of a gate that
    one net drives timed one at a time, the share of those joint inputs in the gap (joint) and what
    is left between the two timers (timers)
"""
import re
import sys


def signoff_slacks(path):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip('\n').split('\t')
            if fields[:3] == ['slack', 'max', 'setup'] and len(fields) >= 7:
                pin = fields[5]
                slack = float(fields[4]) * 1000.0
                if pin not in slacks or slack < slacks[pin][0]:
                    slacks[pin] = (slack, fields[6])
    if not slacks:
        sys.exit(f'{path}: no setup slack in the sign-off timing facts')
    return slacks


def endpoints(args):
    table, count = args[0], int(args[1])
    slacks = signoff_slacks(table)
    worst = sorted(slacks.items(), key=lambda item: item[1][0])[:count]
    for pin, (slack, start) in worst:
        print(f'{pin}\t{slack:.1f}\t{start}')
    for pin in args[2:]:
        if pin not in slacks:
            sys.exit(f'{pin}: not among the sign-off setup endpoints')
        slack, start = slacks[pin]
        print(f'{pin}\t{slack:.1f}\t{start}')


def paths(report):
    """Per endpoint: slack, launch clock arrival, capture clock arrival, data arrival and the data nets."""
    result = {}
    current = None
    with open(report) as text:
        lines = text.read().split('\n')
    section = None
    for line in lines:
        if line.startswith('endpoint '):
            current = line.split(None, 1)[1]
            result[current] = {'nets': [], 'clock_pins': []}
            section = 'launch'
            continue
        if current is None:
            continue
        entry = result[current]
        fields = line.split()
        if 'data arrival time' in line and len(fields) >= 4 and 'arrival' not in entry:
            entry['arrival'] = float(fields[0])
            section = 'capture'
        elif line.strip().endswith('slack (MET)') or line.strip().endswith('slack (VIOLATED)'):
            entry['slack'] = float(fields[0])
        elif fields and fields[-1] == '(net)' and section == 'launch':
            entry['nets'].append(fields[-2])
        elif re.search(r'/CLK \(|/clk \(', line) and len(fields) >= 3:
            time = float(fields[1])
            if section == 'launch':
                entry['launch'] = time
            else:
                entry['capture'] = time
    for pin, entry in result.items():
        for key in ('slack', 'arrival', 'launch', 'capture'):
            if key not in entry:
                sys.exit(f'{report}: no {key} for {pin}')
        clocks = {'clk', 'ring_clk'}
        entry['data_nets'] = [net for net in entry['nets'] if 'clk' not in net and net not in clocks]
    return result


def net_capacitance(spef, wanted):
    names = {}
    caps = {}
    wanted = set(wanted)
    with open(spef) as text:
        in_map = False
        for line in text:
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                match = re.match(r'(\*\d+)\s+(\S+)', line)
                if match:
                    name = match.group(2).replace('\\', '')
                    if name in wanted:
                        names[match.group(1)] = name
                    continue
                if line.strip():
                    in_map = False
            if line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                name = names.get(key, key.replace('\\', ''))
                if name in wanted:
                    caps[name] = float(total)
    missing = wanted - set(caps)
    if missing:
        sys.exit(f'{spef}: no parasitics for {sorted(missing)[:5]}')
    return caps


def compare(args):
    if len(args) not in (6, 7):
        sys.exit(__doc__)
    endpoint_file, table, flow_report, signoff_report, flow_spef, signoff_spef = args[:6]
    slacks = signoff_slacks(table)
    flow = paths(flow_report)
    signoff = paths(signoff_report)
    alone = paths(args[6]) if len(args) == 7 else None
    with open(endpoint_file) as listing:
        pins = [line.split('\t')[0] for line in listing if line.strip()]
    nets = set()
    for pin in pins:
        nets.update(flow[pin]['data_nets'])
    flow_caps = net_capacitance(flow_spef, nets)
    signoff_caps = net_capacitance(signoff_spef, nets)
    print('slack in ps at SS, func; gap = sign-off minus flow; extraction = the flow timer with the sign-off\'s SPEF minus with its own')
    if alone:
        print('joint = the flow timer on the sign-off\'s SPEF with the inputs that one net drives timed alone, minus '
              'with them together; timers = sign-off minus the former')
    print(f'{"endpoint":58s} {"sign-off":>8s} {"flow":>7s} {"flow+so":>7s} {"gap":>6s} {"extr":>6s} {"launch":>6s} '
          f'{"capture":>7s} {"data":>6s} {"nets":>4s} {"wire C":>7s}' + (f' {"joint":>6s} {"timers":>6s}' if alone else ''))
    for pin in pins:
        if pin not in slacks or pin not in flow or pin not in signoff or (alone and pin not in alone):
            sys.exit(f'{pin}: missing from a report')
        ours, theirs = flow[pin], signoff[pin]
        data_nets = ours['data_nets']
        before = sum(flow_caps[net] for net in data_nets)
        after = sum(signoff_caps[net] for net in data_nets)
        change = 100.0 * (after - before) / before if before else 0.0
        print(f'{pin[:58]:58s} {slacks[pin][0]:+8.1f} {ours["slack"]:+7.1f} {theirs["slack"]:+7.1f} '
              f'{slacks[pin][0] - ours["slack"]:+6.1f} {theirs["slack"] - ours["slack"]:+6.1f} '
              f'{theirs["launch"] - ours["launch"]:+6.1f} {theirs["capture"] - ours["capture"]:+7.1f} '
              f'{(theirs["arrival"] - theirs["launch"]) - (ours["arrival"] - ours["launch"]):+6.1f} '
              f'{len(data_nets):4d} {change:+6.1f}%'
              + (f' {alone[pin]["slack"] - theirs["slack"]:+6.1f} {slacks[pin][0] - alone[pin]["slack"]:+6.1f}'
                 if alone else ''))


if __name__ == '__main__':
    if len(sys.argv) < 2 or sys.argv[1] not in ('endpoints', 'compare'):
        sys.exit(__doc__)
    {'endpoints': endpoints, 'compare': compare}[sys.argv[1]](sys.argv[2:])
