#!/usr/bin/env python3
"""Group a sign-off power table by class and by unit.

Reads the routed netlist, the sign-off run's power/instances.tsv and its
activity/activity.tcl, and prints reStructuredText tables.
"""
import argparse
import collections
import csv
import re
import sys

CLOCK_PORTS = ["core_clk", "hclk", "rx_clk[0]", "rx_clk[1]", "rx_clk[2]", "rx_clk[3]", "scan_clk"]
FLOP = re.compile(r"sg13g2_(sdf|df)")
LATCH = re.compile(r"sg13g2_dl")
GATE = re.compile(r"sg13g2_slgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
MACRO = re.compile(r"RM_IHPSG13")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*((?:sg13g2_|RM_)\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = value.strip().lstrip("\\").strip()
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        sys.exit("error: no cells read from " + path)
    return cells


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit("error: no activity read from " + path)
    return activity


def read_power(path):
    power = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = row
    if not power:
        sys.exit("error: no power rows read from " + path)
    return power


def unit_of(name):
    parts = name.split(".")
    if name.startswith("spare_"):
        return "spares"
    if len(parts) > 2 and parts[0] in ("u_queue_mgr", "u_report_extract") and not parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if len(parts) > 2:
        return ".".join(parts[:2])
    if len(parts) == 2:
        return parts[0]
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = read_power(args.power)
    activity = read_activity(args.activity)

    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit("error: %d netlist cells have no power row, first %s" % (len(missing), missing[0]))

    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    # clock network: forward from each clock port through buffers, muxes and gates
    clock_of = {}
    gated_by = {}
    for port in CLOCK_PORTS:
        todo = [(port, None)]
        seen = set()
        while todo:
            net, gate = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                cell, pins = cells[name]
                if FLOP.match(cell) or LATCH.match(cell) or MACRO.match(cell):
                    if pin in ("CLK", "GATE", "GATE_N", "A_CLK"):
                        clock_of.setdefault(name, port)
                        if gate:
                            gated_by[name] = gate
                    continue
                if GATE.match(cell) and pin == "CLK":
                    clock_of.setdefault(name, port)
                    todo.append((pins["GCLK"], name))
                    continue
                if BUFFER.match(cell) or cell.startswith("sg13g2_mux2"):
                    if cell.startswith("sg13g2_mux2") and pin not in ("A0", "A1"):
                        continue
                    if name.startswith(("hold", "rebuffer", "fanout", "spare_")):
                        continue
                    clock_of.setdefault(name, port)
                    if gate:
                        gated_by[name] = gate
                    out = pins.get("X", pins.get("Y"))
                    todo.append((out, gate))
    def watts(name, field="total_w"):
        return float(power[name][field])

    classes = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    flop_counts = collections.defaultdict(lambda: [0, 0])
    for name, (cell, pins) in cells.items():
        total = watts(name)
        unit = unit_of(name)
        if name.startswith("spare_"):
            key = "spare cells"
        elif MACRO.match(cell):
            key = "SRAM macros"
        elif GATE.match(cell):
            key = "clock gates"
        elif FLOP.match(cell):
            key = "flip-flops behind a gate" if name in gated_by else "flip-flops, free-running clock"
            flop_counts[unit][0 if name in gated_by else 1] += 1
        elif LATCH.match(cell):
            key = "lockup latches"
        elif name in clock_of:
            port = clock_of[name]
            level = "below a gate" if name in gated_by else "above the gates"
            key = "clock tree, %s, %s" % (port, level)
        elif name.startswith("hold"):
            key = hold_class(name, cells, loads)
        elif name.startswith(("rebuffer", "fanout", "load_slew", "split", "wire")):
            key = "repair buffers"
        elif name.startswith(("input", "output")):
            key = "port buffers"
        elif cell.startswith(("sg13g2_tiehi", "sg13g2_tielo", "sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            key = "ties, fill and antenna cells"
        else:
            key = "combinational logic"
        classes[key][0] += 1
        classes[key][1] += total
        units[unit][key] += total
        units[unit]["all"] += total

    grand = sum(value[1] for value in classes.values())
    print("Power by class%s" % (" (" + args.label + ")" if args.label else ""))
    print()
    table(["Class", "Cells", "mW"],
          [[key, str(value[0]), "%.3f" % (value[1] * 1e3)] for key, value in sorted(classes.items(), key=lambda item: -item[1][1])]
          + [["total", str(sum(v[0] for v in classes.values())), "%.3f" % (grand * 1e3)]])

    print("Power by unit")
    print()
    rows = []
    for unit, parts in sorted(units.items(), key=lambda item: -item[1]["all"]):
        if parts["all"] < 2e-5:
            continue
        flops = parts["flip-flops behind a gate"] + parts["flip-flops, free-running clock"]
        tree = sum(v for k, v in parts.items() if k.startswith("clock tree"))
        rows.append([unit, "%d / %d" % tuple(flop_counts[unit]), "%.3f" % (flops * 1e3),
                     "%.3f" % (parts["flip-flops, free-running clock"] * 1e3), "%.3f" % (tree * 1e3),
                     "%.3f" % (parts["SRAM macros"] * 1e3), "%.3f" % (parts["all"] * 1e3)])
    table(["Unit", "Flops gated / free", "Flops mW", "of which free", "Tree mW", "SRAM mW", "All mW"], rows)

    print("SRAM accesses in the workload")
    print()
    rows = []
    clock_rate = activity.get("core_clk", (0, 0))[0] / 2.0
    for name, (cell, pins) in sorted(cells.items()):
        if not MACRO.match(cell):
            continue
        duty = {}
        for pin in ("A_REN", "A_WEN", "A_MEN"):
            if name + "." + pin not in activity:
                sys.exit("error: no activity for " + name + "." + pin)
            duty[pin] = activity[name + "." + pin][1]
        # the wrapper drives A_REN with enable and not write
        read, enable = duty["A_REN"], duty["A_MEN"]
        rows.append([name.replace(".u_macro", ""), "%.3f" % read, "%.3f" % (enable - read), "%.3f" % (watts(name) * 1e3)])
    table(["Macro", "Reads per cycle", "Writes per cycle", "mW"], rows)
    if clock_rate == 0:
        sys.exit("error: no core_clk activity")


def hold_class(name, cells, loads):
    cell, pins = cells[name]
    net = pins.get("X", pins.get("Y"))
    todo = [net]
    seen = set()
    pins_reached = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads[net]:
            load_cell, load_pins = cells[load]
            if load.startswith("hold") or (BUFFER.match(load_cell) and not FLOP.match(load_cell)):
                todo.append(load_pins.get("X", load_pins.get("Y")))
            elif FLOP.match(load_cell) or LATCH.match(load_cell):
                pins_reached.add("scan input" if pin == "SCD" else "data input")
            elif MACRO.match(load_cell):
                pins_reached.add("SRAM input")
            else:
                pins_reached.add("logic")
    if pins_reached == {"scan input"}:
        return "hold buffers, shift paths"
    if "scan input" in pins_reached:
        return "hold buffers, shared shift and functional paths"
    if "SRAM input" in pins_reached:
        return "hold buffers, SRAM inputs"
    return "hold buffers, functional paths"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


if __name__ == "__main__":
    main()
