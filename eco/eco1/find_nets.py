"""Find the nets that carry the signals the 1.1 change needs, in each lane.

Synthesis merged the elastic buffer's `empty` and the aligner's
`comma_take` into other gates, so no net carries their names. We evaluate
the fan-in of the registers that read them from random register values
and compare every net of it with the signal as the RTL computes it. A net
that matches in every sample is the one the ECO connects to.

empty is compared only where the 1.0 slip input is high, which is all the
change needs. comma_take is compared everywhere, because the ECO moves
every load of its net, and either polarity is taken.
"""

import argparse
import random
import re
import sys

SAMPLES = 1 << 15
MASK = (1 << SAMPLES) - 1
DEPTH = 12
SPAN = 2 * DEPTH
POS_BITS = 5
SKIP = ((1 << POS_BITS) - SPAN) // 2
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
registers = {re.sub(r"\$_.*$", "", name): (master, name, pins)
             for master, name, pins in instances if re.match(r"sg13g2_s?dfr", master)}


def find_register(name):
    if name not in registers:
        sys.exit(f"find_nets: no register {name}")
    return registers[name]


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
        sys.exit(f"find_nets: {net} has no driver")
    (master, name, pins), pin_name = drivers[net]
    if re.match(r"sg13g2_s?dfr", master):
        state = values.setdefault(pins["Q"], random.getrandbits(SAMPLES))
        values[net] = ~state & MASK if pin_name == "Q_N" else state
        return values[net]
    function = functions.get((master, pin_name))
    if function is None:
        sys.exit(f"find_nets: no function for {master}/{pin_name}")
    inputs = {p: evaluate(n, values, cone) for p, n in pins.items() if p not in OUTPUTS}
    values[net] = eval(to_python(function), {}, {"v": inputs}) & MASK
    cone.append(net)
    return values[net]


def samples_of(function, bits):
    """The bit vector of function(sample) over all samples."""
    vector = 0
    for sample in range(SAMPLES):
        if function(sample):
            vector |= 1 << sample
    return vector


def word(values, name, width, sample):
    return sum(((register_value(values, f"{name}[{k}]") >> sample) & 1) << k for k in range(width))


# empty of the elastic buffer, in RUN, where the limit is the write position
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


def find_empty(lane):
    prefix = f"g_lane[{lane}].u_elastic_buf"
    values = {}
    cone = []
    slip = evaluate(find_register(f"{prefix}.rd_slip")[2]["D"], values, cone)
    for name in ("u_wr_gray_sync.stage2", "rd_pos"):
        for k in range(POS_BITS):
            register_value(values, f"{prefix}.{name}[{k}]")
    cache = {}
    for sample in range(SAMPLES):
        seen = from_gray(word(values, f"{prefix}.u_wr_gray_sync.stage2", POS_BITS, sample))
        cache[sample] = distance(seen, word(values, f"{prefix}.rd_pos", POS_BITS, sample)) == 0
    empty = samples_of(lambda sample: cache[sample], None)

    slips = bin(slip).count("1")
    underflows = bin(slip & empty).count("1")
    if underflows == 0 or underflows == slips:
        sys.exit(f"find_nets: lane {lane} samples give {slips} slips with {underflows} underflows")
    matches = [net for net in cone if values[net] & slip == empty & slip]
    if not matches:
        sys.exit(f"find_nets: lane {lane}: no net of rd_slip's fan-in carries empty")
    print(f"lane {lane}: empty is net {matches[-1]} ({len(cone)} nets in the fan-in, "
          f"{slips} of {SAMPLES} samples slip, {underflows} of them empty)")
    return matches[-1], "true"


# comma_take of the aligner: a comma in the window, and not just after a
# sigdet rise
COMMAS = (0b1111100, 0b0000011)


def find_comma_take(lane):
    prefix = f"g_lane[{lane}].u_lane_rx"
    values = {}
    cone = []
    for name in ("hunt", "group_valid", "group_first"):
        evaluate(find_register(f"{prefix}.{name}")[2]["D"], values, cone)
    sigdet = register_value(values, f"{prefix}.u_sigdet_sync.stage2[0]") \
        if f"{prefix}.u_sigdet_sync.stage2[0]" in registers else register_value(values, f"{prefix}.u_sigdet_sync.stage2")
    age = register_value(values, f"{prefix}.sigdet_age[1]")
    for name in ("code_q", "code_prev"):
        for k in range(10):
            register_value(values, f"{prefix}.{name}[{k}]")

    def seen(sample):
        window = (word(values, f"{prefix}.code_q", 10, sample) << 10) | word(values, f"{prefix}.code_prev", 10, sample)
        return any(((window >> k) & 0x7F) in COMMAS for k in range(10))

    comma_seen = samples_of(seen, None)
    window_noisy = sigdet & ~age & MASK
    comma_take = comma_seen & ~window_noisy & MASK
    matches = [(net, "true") for net in cone if values[net] == comma_take] + \
              [(net, "inverted") for net in cone if values[net] == ~comma_take & MASK]
    if not matches:
        sys.exit(f"find_nets: lane {lane}: no net of the aligner's fan-in carries comma_take")
    net, polarity = matches[0]
    print(f"lane {lane}: comma_take is net {net}, {polarity} ({len(cone)} nets in the fan-in, "
          f"{bin(comma_take).count('1')} of {SAMPLES} samples take a comma)")
    return net, polarity


random.seed(1)
with open(args.out, "w") as out:
    for lane in range(4):
        net, polarity = find_empty(lane)
        out.write(f"empty {lane} {net} {polarity}\n")
        net, polarity = find_comma_take(lane)
        out.write(f"comma_take {lane} {net} {polarity}\n")
