#!/usr/bin/env python3
"""Reset-domain crossings of the RTL in functional mode, held to a list."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tomllib

SOURCES = ["core_rst_n", "rx_lock[0]", "rx_lock[1]", "rx_lock[2]", "rx_lock[3]", "hrst_n"]
CONSTANTS = {"test_mode": 0, "scan_en": 0}
CLASSES = {"synchronizer first stage", "dead until rewritten", "mended", "unmended"}

GATE_CELL = "sg13g2_slgcp_1"
MUX_CELL = "sg13g2_mux2_2"
MACRO_PREFIX = "RM_IHPSG13_"

# fine gates after techmap, by output function of their inputs
LOGIC = {
    "$_BUF_": lambda p: p["A"],
    "$_NOT_": lambda p: None if p["A"] is None else 1 - p["A"],
    "$_AND_": lambda p: 0 if 0 in (p["A"], p["B"]) else (1 if p["A"] == p["B"] == 1 else None),
    "$_OR_": lambda p: 1 if 1 in (p["A"], p["B"]) else (0 if p["A"] == p["B"] == 0 else None),
    "$_XOR_": lambda p: None if None in (p["A"], p["B"]) else p["A"] ^ p["B"],
    "$_MUX_": lambda p: p["A"] if p["S"] == 0 else (p["B"] if p["S"] == 1 else
                        (p["A"] if p["A"] == p["B"] and p["A"] is not None else None)),
}
MUX_SELECT = {"$_MUX_": ("S", "A", "B"), MUX_CELL: ("S", "A0", "A1")}


def run_yosys(files, work, liberty):
    script = os.path.join(work, "reset_paths.ys")
    netlist = os.path.join(work, "ponrx_flat.json")
    hierarchy = os.path.join(work, "ponrx_hierarchy.json")
    with open(script, "w") as handle:
        for lib in liberty:
            handle.write(f"read_liberty -lib {lib}\n")
        handle.write("read_verilog -sv " + " ".join(files) + "\n")
        handle.write(f"hierarchy -check -top ponrx\nproc -norom\nwrite_json {hierarchy}\nflatten\nmemory -nordff\nopt_dff -nosdff\nopt_clean\n")
        handle.write(f"techmap\nopt_clean\nwrite_json {netlist}\n")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"CHECK FAIL reset-paths: yosys exited {result.returncode}, see {log}")
    with open(netlist) as handle:
        flat = json.load(handle)["modules"]["ponrx"]
    with open(hierarchy) as handle:
        return flat, json.load(handle)["modules"]


def port_direction(modules, name):
    """Direction of the port that a flattened wire name stands for, and its depth."""
    module = modules["ponrx"]
    depth = 0
    rest = name
    while True:
        prefix = max((cell for cell in module["cells"] if rest.startswith(cell + ".")), key=len, default=None)
        if prefix is None or module["cells"][prefix]["type"] not in modules:
            break
        module = modules[module["cells"][prefix]["type"]]
        rest = rest[len(prefix) + 1:]
        depth += 1
    port = module["ports"].get(rest)
    return (port["direction"] if port else None), depth


class Netlist:
    def __init__(self, module, modules):
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if name.startswith("$") or net.get("hide_name"):
                rank = (0, 0)
            else:
                direction, depth = port_direction(modules, name)
                rank = ({"input": 1, "output": 2}.get(direction, 3), depth)
            source = net.get("attributes", {}).get("src", "").split(":")[0]
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names[bit].append((rank, source, label, name))
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.ports[label] = (bit, port["direction"])
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

    def pin(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def best(self, bit, cell_name=None):
        """Name of a net, from the file that declares the register that drives it where known."""
        if not self.names.get(bit):
            return (None, None, f"net{bit}", f"net{bit}")
        home = ""
        if cell_name is not None:
            home = self.cells[cell_name].get("attributes", {}).get("src", "").split(":")[0]
        return max(self.names[bit], key=lambda item: (item[0][0] > 0 and item[1] == home, item[0]))

    def label(self, bit, cell_name=None):
        return self.best(bit, cell_name)[2]

    def group(self, bit, cell_name=None):
        return self.best(bit, cell_name)[3]


def is_flop(cell):
    return cell["type"].startswith("$_DFF") or cell["type"].startswith("$_SDFF")


def is_latch(cell):
    return cell["type"].startswith("$_DLATCH")


def is_logic(cell):
    return cell["type"] in LOGIC or cell["type"] == MUX_CELL


def constant_bits(net):
    """Constant value of every bit that test_mode = 0 and scan_en = 0 fix."""
    value = {}
    for name, level in CONSTANTS.items():
        if name not in net.ports:
            sys.exit(f"CHECK FAIL reset-paths: port {name} is missing")
        value[net.ports[name][0]] = level
    queue = list(value)
    while queue:
        bit = queue.pop()
        for cell_name, _, _ in net.loads.get(bit, []):
            cell = net.cells[cell_name]
            if not is_logic(cell):
                continue
            pins = {}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    source = bits[0]
                    pins[pin] = int(source) if source in ("0", "1") else value.get(source)
            if cell["type"] == MUX_CELL:
                pins = {"A": pins["A0"], "B": pins["A1"], "S": pins["S"]}
                level = LOGIC["$_MUX_"](pins)
                out = cell["connections"]["X"][0]
            else:
                level = LOGIC[cell["type"]](pins)
                out = cell["connections"]["Y"][0]
            if level is not None and out not in value:
                value[out] = level
                queue.append(out)
    return value


def live_inputs(net, cell_name, constant):
    """Input pins of a logic cell that can still reach its output."""
    cell = net.cells[cell_name]
    connections = cell["connections"]
    inputs = [pin for pin in connections if cell["port_directions"][pin] == "input"]
    if cell["type"] in MUX_SELECT:
        select, low, high = MUX_SELECT[cell["type"]]
        level = constant.get(connections[select][0])
        if level == 0:
            return [low]
        if level == 1:
            return [high]
    live = []
    for pin in inputs:
        bit = connections[pin][0]
        if bit in ("0", "1", "x", "z") or bit in constant:
            continue
        live.append(pin)
    return live


def output_bit(net, cell_name):
    cell = net.cells[cell_name]
    pin = "X" if cell["type"] == MUX_CELL else "Y"
    return cell["connections"][pin][0]


def input_cone(net, bit, constant):
    """Flop outputs and input ports that reach bit through logic alone."""
    seen = set()
    stack = [bit]
    found = set()
    while stack:
        current = stack.pop()
        if current in seen or current in constant or not isinstance(current, int):
            continue
        seen.add(current)
        driver = net.driver.get(current)
        if driver is None:
            found.add(("port", current))
            continue
        cell_name, pin, _ = driver
        cell = net.cells[cell_name]
        if is_logic(cell):
            for live in live_inputs(net, cell_name, constant):
                stack.append(cell["connections"][live][0])
        elif is_flop(cell) or is_latch(cell):
            found.add(("flop", cell_name))
        else:
            found.add(("macro", cell_name))
    return found


def reset_pin(cell):
    if cell["type"].startswith("$_SDFF"):
        return None
    for pin in ("R", "S"):
        if pin in cell["connections"]:
            return pin
    return None


def clearing_sources(net, constant):
    """Source pins that clear each flop asynchronously, through flops that they clear."""
    port_of = {bit: label for label, (bit, direction) in net.ports.items() if direction == "input"}
    memo = {}

    def clears(cell_name, depth=0):
        if cell_name in memo:
            return memo[cell_name]
        memo[cell_name] = set()
        cell = net.cells[cell_name]
        pin = reset_pin(cell)
        result = set()
        if pin is not None and depth < 16:
            for kind, item in input_cone(net, cell["connections"][pin][0], constant):
                if kind == "port":
                    name = port_of.get(item)
                    if name in SOURCES:
                        result.add(name)
                    elif name is not None:
                        sys.exit(f"CHECK FAIL reset-paths: {name} reaches the reset of "
                                 f"{net.label(net.pin(cell_name, 'Q'), cell_name)} and is no reset source")
                elif kind == "flop":
                    result |= clears(item, depth + 1)
        memo[cell_name] = result
        return result

    return {name: clears(name) for name, cell in net.cells.items() if is_flop(cell) or is_latch(cell)}


def clocked_registers(net, gate_name, constant):
    """Flops and macros behind a clock gate, through further gates and buffers."""
    registers = set()
    stack = [net.pin(gate_name, "GCLK")]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell_name, pin, _ in net.loads.get(bit, []):
            cell = net.cells[cell_name]
            if is_logic(cell):
                if pin in live_inputs(net, cell_name, constant):
                    stack.append(output_bit(net, cell_name))
            elif cell["type"] == GATE_CELL and pin == "CLK":
                stack.append(net.pin(cell_name, "GCLK"))
            elif (is_flop(cell) or is_latch(cell)) and pin in ("C", "E"):
                registers.add(cell_name)
            elif cell["type"].startswith(MACRO_PREFIX):
                registers.add(cell_name)
    return registers


def destination_kind(cell, pin):
    if cell["type"] == GATE_CELL:
        return "clock gate" if pin == "GATE" else None
    if cell["type"].startswith(MACRO_PREFIX):
        return "macro pin" if not pin.startswith("A_BIST") else None
    if is_flop(cell) or is_latch(cell):
        return {"D": "data", "E": "enable"}.get(pin)
    return None


def find_crossings(net, constant):
    clears = clearing_sources(net, constant)

    # A clock gate holds nothing of its own past the cycle, so it counts as
    # cleared by a source that clears every register behind it.
    gate_clears = {}
    for name, cell in net.cells.items():
        if cell["type"] == GATE_CELL:
            behind = clocked_registers(net, name, constant)
            sets = [clears.get(register, set()) for register in behind]
            gate_clears[name] = set.intersection(*sets) if sets else set()

    def group_of(cell_name):
        cell = net.cells[cell_name]
        if is_flop(cell) or is_latch(cell):
            return net.group(net.pin(cell_name, "Q"), cell_name)
        if cell["type"] == GATE_CELL:
            return cell_name.rsplit(".", 1)[0]
        return cell_name

    # fanout of each net through logic, and the register inputs that it reaches
    forward = collections.defaultdict(list)
    ends = collections.defaultdict(list)
    for bit, loads in net.loads.items():
        for cell_name, pin, _ in loads:
            cell = net.cells[cell_name]
            if is_logic(cell):
                if pin in live_inputs(net, cell_name, constant):
                    forward[bit].append(output_bit(net, cell_name))
                continue
            kind = destination_kind(cell, pin)
            if kind is not None:
                ends[bit].append((cell_name, kind))

    reach = {}

    def reached(bit):
        if bit in reach:
            return reach[bit]
        reach[bit] = frozenset()
        result = set(ends.get(bit, ()))
        for following in forward.get(bit, ()):
            result |= reached(following)
        reach[bit] = frozenset(result)
        return reach[bit]

    crossings = collections.defaultdict(set)
    for source_cell, sources in clears.items():
        if not sources:
            continue
        start = net.pin(source_cell, "Q")
        for cell_name, kind in reached(start):
            cell = net.cells[cell_name]
            if cell["type"] == GATE_CELL:
                cleared = gate_clears[cell_name]
            elif cell["type"].startswith(MACRO_PREFIX):
                cleared = set()
            else:
                cleared = clears.get(cell_name, set())
            for source in sources - cleared:
                key = (source, net.group(start, source_cell), group_of(cell_name), kind)
                crossings[key].add(net.label(start, source_cell))
    return crossings


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def load_list(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    entries = data.get("crossing", [])
    if not entries:
        sys.exit(f"CHECK FAIL reset-paths: {path} lists no crossing")
    for number, entry in enumerate(entries, 1):
        missing = {"source", "from", "to", "kind", "class", "reason"} - set(entry)
        if missing:
            sys.exit(f"CHECK FAIL reset-paths: entry {number} of {path} lacks {', '.join(sorted(missing))}")
        if entry["class"] not in CLASSES:
            sys.exit(f"CHECK FAIL reset-paths: entry {number} of {path} has class '{entry['class']}'")
        entry["number"] = number
        entry["match"] = [pattern(entry[field]) for field in ("source", "from", "to", "kind")]
    return entries


def judge(crossings, entries):
    failures = 0
    used = collections.Counter()
    lines = []
    for key in sorted(crossings):
        entry = next((e for e in entries if all(m.match(k) for m, k in zip(e["match"], key))), None)
        source, start, end, kind = key
        text = f"{source}  {start} -> {end}  ({kind})"
        if entry is None:
            lines.append(f"FAIL unlisted  {text}")
            failures += 1
            continue
        used[entry["number"]] += 1
        verdict = entry["class"]
        if verdict == "unmended":
            lines.append(f"FAIL unmended  {text}  [entry {entry['number']}]")
            failures += 1
        elif verdict == "mended":
            lines.append(f"FAIL mended path still present  {text}  [entry {entry['number']}]")
            failures += 1
        else:
            lines.append(f"ok   {verdict}  {text}  [entry {entry['number']}]")
    for entry in entries:
        if not used[entry["number"]] and entry["class"] != "mended":
            lines.append(f"note entry {entry['number']} ({entry['from']} -> {entry['to']}) matches no crossing")
    return failures, lines


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, help="RTL file list")
    parser.add_argument("--list", required=True, help="classified crossings (TOML)")
    parser.add_argument("--liberty", action="append", default=[], help="cell and macro Liberty, for pin directions")
    parser.add_argument("--build", required=True)
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    if not os.path.isfile(args.files):
        sys.exit(f"CHECK FAIL reset-paths: file list {args.files} is missing")
    with open(args.files) as handle:
        files = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for path in files + args.liberty + [args.list]:
        if not os.path.isfile(path):
            sys.exit(f"CHECK FAIL reset-paths: {path} is missing")
    entries = load_list(args.list)

    net = Netlist(*run_yosys(files, args.build, args.liberty))
    for name in SOURCES:
        if name not in net.ports:
            sys.exit(f"CHECK FAIL reset-paths: reset source {name} is not a port")
    constant = constant_bits(net)

    clears = clearing_sources(net, constant)
    cleared = collections.Counter()
    for sources in clears.values():
        for source in sources:
            cleared[source] += 1
    for source in SOURCES:
        if not cleared[source]:
            sys.exit(f"CHECK FAIL reset-paths: {source} clears no flop")
    crossings = find_crossings(net, constant)

    table = os.path.join(args.build, "crossings.tsv")
    with open(table, "w") as handle:
        handle.write("source\tfrom\tto\tkind\tbits\n")
        for key in sorted(crossings):
            handle.write("\t".join(key) + "\t" + " ".join(sorted(crossings[key])) + "\n")

    flops = sum(1 for cell in net.cells.values() if is_flop(cell))
    print(f"reset-paths: {flops} flops, " + ", ".join(f"{s} clears {cleared[s]}" for s in SOURCES))
    failures, lines = judge(crossings, entries)
    for line in lines:
        print(line)
    if failures:
        print(f"CHECK FAIL reset-paths: {failures} of {len(crossings)} crossings unlisted or unmended")
        return 1
    print(f"CHECK PASS reset-paths: {len(crossings)} crossings, each listed and none unmended")
    return 0


if __name__ == "__main__":
    sys.exit(main())
