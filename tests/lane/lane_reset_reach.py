#!/usr/bin/env python3
"""Registers outside each lane reset that the flops it clears can load"""
import argparse
import collections
import json
import re
import sys

FLOPS = ('$adff', '$aldff', '$dff', '$dffe', '$adffe', '$dffsr')

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('--top', default='ponrx')
parser.add_argument('--settle', action='append', default=[], help='register name within g_lane[p]')
parser.add_argument('--sample', action='append', default=[],
                    help='register within g_lane[p] that may take rx_lock[p] at its data input')
parser.add_argument('--gate', default='sg13g2_slgcp_1')
args = parser.parse_args()

module = json.load(open(args.netlist))['modules'][args.top]
cells = module['cells']

loads = collections.defaultdict(list)
flops = {}
gates = {}
for name, cell in cells.items():
    for port, bits in cell['connections'].items():
        if cell['port_directions'].get(port) == 'input':
            for b in bits:
                if isinstance(b, int):
                    loads[b].append((name, port))
    if cell['type'] in FLOPS:
        flops[name] = cell
    elif cell['type'] == args.gate:
        gates[name] = cell


def pin(cell, port):
    return cell['connections'][port][0]


def reset_of(flop):
    for port in ('ARST', 'ALOAD'):
        if port in flop['connections']:
            return pin(flop, port)
    return None


def register(name):
    return re.sub(r'^\$driver\$', '', name)


gated = collections.defaultdict(list)
clocked_by_gate = set()
for name, gate in gates.items():
    for flop_name, flop in flops.items():
        if pin(flop, 'CLK') == pin(gate, 'GCLK'):
            gated[name].append(flop_name)
            clocked_by_gate.add(flop_name)


def reach(names, start=None):
    """Registers whose data, enable or clock gate the outputs of these flops reach through logic."""
    if start is None:
        start = [b for n in names for b in flops[n]['connections']['Q'] if isinstance(b, int)]
    seen = set(start)
    todo = list(start)
    hits = set()
    while todo:
        b = todo.pop()
        for name, port in loads[b]:
            cell = cells[name]
            if name in flops:
                if port not in ('ARST', 'ALOAD', 'AD'):
                    hits.add((name, port))
                continue
            if name in gates:
                if port == 'GATE':
                    for flop_name in gated[name]:
                        hits.add((flop_name, 'clock gate enable'))
                continue
            for out_port, bits in cell['connections'].items():
                if cell['port_directions'].get(out_port) == 'output':
                    for out in bits:
                        if isinstance(out, int) and out not in seen:
                            seen.add(out)
                            todo.append(out)
    return hits


lane_resets = {}
for net, info in module['netnames'].items():
    match = re.fullmatch(r'g_lane\[(\d)\]\.rx_lane_rst_n', net)
    if match:
        lane_resets[int(match.group(1))] = info['bits'][0]
if len(lane_resets) != 4:
    print(f"CHECK FAIL lane reset reach: found {len(lane_resets)} lane resets, expected 4")
    sys.exit(1)

# A flop cleared by a lane reset may load, through logic alone, a core_clk
# synchronizer's first stage, the register named by --settle, or registers
# without a reset whose own loads are the same, flops of the lane reset, or
# registers clocked through a clock gate, at their data input. A pointer or
# a gate enable fails.
faults = []
for lane, reset in sorted(lane_resets.items()):
    prefix = f"g_lane[{lane}]."
    cleared = [n for n, f in flops.items() if reset_of(f) == reset]
    if not cleared:
        faults.append(f"lane {lane}: no flop is cleared by its lane reset")
        continue
    hits = {(n, p) for n, p in reach(cleared) if reset_of(flops[n]) != reset}
    settle = {prefix + s for s in args.settle}
    data = set()
    for name, port in sorted(hits):
        reg = register(name)
        if re.search(r'_sync\.stage1$', reg):
            continue
        if reg in settle:
            continue
        if reset_of(flops[name]) is None and name not in clocked_by_gate and port == 'D':
            data.add(name)
            continue
        faults.append(f"lane {lane}: {reg} ({port}) is loaded from the lane reset's flops")
    for name, port in sorted(reach(data)):
        reg = register(name)
        if name in data or reset_of(flops[name]) == reset:
            continue
        if (name in clocked_by_gate and reset_of(flops[name]) is None and port == 'D'):
            continue
        faults.append(f"lane {lane}: {reg} ({port}) is loaded from {', '.join(sorted(register(d) for d in data))}")
    # rx_lock itself may reach a data input only at the named sample or a
    # synchronizer
    lock_bit = module['ports']['rx_lock']['bits'][lane]
    samples = {prefix + s for s in args.sample}
    for name, port in sorted(reach([], [lock_bit])):
        if register(name) not in samples and not re.search(r'_sync\.stage1$', register(name)):
            faults.append(f"lane {lane}: {register(name)} ({port}) takes rx_lock[{lane}] through logic")

    print(f"lane {lane}: {len(cleared)} flops cleared by the lane reset, "
          f"reaching {', '.join(sorted({register(n) for n, _ in hits}))}")

for fault in faults:
    print(f"CHECK FAIL {fault}")
if faults:
    sys.exit(1)
print("CHECK PASS lane reset reach")
