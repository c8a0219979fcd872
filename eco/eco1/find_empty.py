"""Find the net that carries each lane's elastic-buffer `empty` in a netlist.

The 1.1 change needs `empty`, which synthesis merged into other gates, so
no net carries its name. We evaluate the fan-in of rd_slip's D input from
random register values and compare every net of it with `empty` as the RTL
computes it, in the cycles where the 1.0 slip input is high. A net that
matches in all of them is the one the ECO gates with the code error bit.
"""

import argparse
import random
import re
import sys

SAMPLES = 1 << 15
DEPTH = 12
SPAN = 2 * DEPTH
POS_BITS = 5
SKIP = ((1 << POS_BITS) - SPAN) // 2
MASK = (1 << SAMPLES) - 1
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Liberty functions of every output pin
functions = {}
cell = None
pin = None
for line in open(args.liberty):
    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if match:
        cell = match.group(1)
        continue
    match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
    if match and cell and pin:
        functions[(cell, pin)] = match.group(1)


def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", text)


# netlist instances
instances = []
drivers = {}
text = open(args.netlist).read()
for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
    master, name, body = match.groups()
    pins = {p: n.strip() for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instance = (master, name.lstrip("\\"), pins)
    instances.append(instance)
    for pin_name, net in pins.items():
        if pin_name in OUTPUTS:
            drivers[net] = (instance, pin_name)


def is_register(master):
    return re.match(r"sg13g2_s?dfr", master) is not None


def register_name(name):
    return re.sub(r"\$_.*$", "", name)


def find_register(name):
    for instance in instances:
        if is_register(instance[0]) and register_name(instance[1]) == name:
            return instance
    sys.exit(f"find_empty: no register {name}")


def register_value(values, name):
    # A register that resets to 1 holds its complement in a reset flop.
    master, full_name, pins = find_register(name)
    value = values.setdefault(pins["Q"], random.getrandbits(SAMPLES))
    return ~value & MASK if "_PP1" in full_name else value


def evaluate(net, values, cone):
    if net in values:
        return values[net]
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return MASK
    if net not in drivers:
        sys.exit(f"find_empty: {net} has no driver")
    (master, name, pins), pin_name = drivers[net]
    if is_register(master):
        state = values.setdefault(pins["Q"], random.getrandbits(SAMPLES))
        values[net] = ~state & MASK if pin_name == "Q_N" else state
        return values[net]
    function = functions.get((master, pin_name))
    if function is None:
        sys.exit(f"find_empty: no function for {master}/{pin_name}")
    inputs = {p: evaluate(n, values, cone) for p, n in pins.items() if p not in OUTPUTS}
    values[net] = eval(to_python(function), {}, {"v": inputs}) & MASK
    cone.append(net)
    return values[net]


def bit(value, sample):
    return (value >> sample) & 1


def position(values, prefix, name):
    return [register_value(values, f"{prefix}.{name}[{k}]") for k in range(POS_BITS)]


def word(bits, sample):
    return sum(bit(bits[k], sample) << k for k in range(POS_BITS))


def from_gray(gray):
    code = 0
    for k in range(POS_BITS):
        code |= (bin(gray >> k).count("1") & 1) << k
    return (code - SKIP) & ((1 << POS_BITS) - 1)


def distance(to, start):
    difference = to - start
    if difference < 0:
        difference += SPAN
    return difference & ((1 << POS_BITS) - 1)


random.seed(1)
results = []
for lane in range(4):
    prefix = f"g_lane[{lane}].u_elastic_buf"
    slip = find_register(f"{prefix}.rd_slip")
    values = {}
    cone = []
    slip_input = evaluate(slip[2]["D"], values, cone)

    # empty as the RTL has it, in RUN, where the limit is the write position
    gray_seen = position(values, prefix, "u_wr_gray_sync.stage2")
    read_position = position(values, prefix, "rd_pos")
    empty = 0
    for sample in range(SAMPLES):
        seen = from_gray(word(gray_seen, sample))
        if distance(seen, word(read_position, sample)) == 0:
            empty |= 1 << sample

    slips = bin(slip_input).count("1")
    underflows = bin(slip_input & empty).count("1")
    if underflows == 0 or underflows == slips:
        sys.exit(f"find_empty: lane {lane} samples give {slips} slips with {underflows} underflows")
    matches = [net for net in cone if values[net] & slip_input == empty & slip_input]
    if not matches:
        sys.exit(f"find_empty: lane {lane}: no net of rd_slip's fan-in carries empty")
    # the match nearest to the flop
    results.append((lane, matches[-1], slips, underflows, len(cone)))

with open(args.out, "w") as out:
    for lane, net, slips, underflows, size in results:
        out.write(f"{lane} {net}\n")
        print(f"lane {lane}: empty is net {net} ({size} nets in the fan-in, "
              f"{slips} of {SAMPLES} samples slip, {underflows} of them empty)")
