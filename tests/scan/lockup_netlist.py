"""Netlist copies with lockup latches taken out or added, for the scan bench"""

import argparse
import re
import sys

LATCH = "sg13g2_dllrq_1"


def verilog_name(name):
    """The netlist's spelling of a name from the chain list."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def find_instance(text, name):
    pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"error: no instance {name.strip()} in the netlist")
    return match


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S)
    if match is None:
        sys.exit(f"error: no pin {pin} in ({connections.strip()[:80]})")
    return match.group(1)


def spelled(net):
    """An escaped name ends at white space, so one is added."""
    return net + " " if net.startswith("\\") else net


def net_pattern(net):
    return re.compile(r"\(\s*" + re.escape(net) + r"\s*\)")


# Every latch is taken out and its D net drives its loads, as if the
# stitch had left the latches out.
def bypass(text):
    count = 0
    pattern = re.compile(r"^\s*" + LATCH + r"\s+(\S+\s?)\s*\((.*?)\);\n", re.M | re.S)
    while True:
        match = pattern.search(text)
        if match is None:
            break
        data = pin_net(match.group(2), "D")
        output = pin_net(match.group(2), "Q")
        text = text[:match.start()] + text[match.end():]
        text, loads = net_pattern(output).subn(lambda _: "(" + spelled(data) + ")", text)
        if loads == 0:
            sys.exit(f"error: latch {match.group(1).strip()} drives nothing")
        count += 1
    return text, count


# On a netlist whose chains keep to one domain, the first flops of one chain
# move to the clock net of another chain's first flop, so that the chain
# changes domain once. Only the scan path stays meaningful, which is all
# that the shift bench uses.
def reclock(text, chains, chain, count, clock_chain, latch):
    members = {}
    for line in chains:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"error: cannot parse chain list line: {line.rstrip()}")
        members.setdefault(fields[0], []).append(fields[2])
    if chain not in members or clock_chain not in members:
        sys.exit(f"error: chain {chain} or {clock_chain} is not in the chain list")
    if not 0 < count < len(members[chain]):
        sys.exit(f"error: chain {chain} has {len(members[chain])} flops, cannot move {count}")

    clock = pin_net(find_instance(text, verilog_name(members[clock_chain][0])).group(2), "CLK")

    # the first flops onto the other tree
    for name in members[chain][:count]:
        match = find_instance(text, verilog_name(name))
        pin = re.search(r"\.CLK\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(2), re.S)
        if pin is None:
            sys.exit(f"error: {name} has no CLK pin")
        start = match.start(2) + pin.start(1)
        text = text[:start] + spelled(clock) + text[match.start(2) + pin.end(1):]

    # latch, if any, between the last moved flop and the next one
    last = find_instance(text, verilog_name(members[chain][count - 1]))
    source = pin_net(last.group(2), "Q")
    first = find_instance(text, verilog_name(members[chain][count]))
    pin = re.search(r"\.SCD\(\s*(.*?)\s*\)\s*(?:,|$)", first.group(2), re.S)
    if pin is None:
        sys.exit("error: the flop after the cut has no SCD pin")
    if latch == "none":
        return text
    cell, gate = (LATCH, "GATE_N") if latch == "low" else ("sg13g2_dlhrq_1", "GATE")
    added = (f"wire lockup_probe_q;\n {cell} lockup_probe (.D({spelled(source)}), .{gate}({spelled(clock)}), "
             f".RESET_B(1'b1), .Q(lockup_probe_q));\n ")
    start = first.start(2) + pin.start(1)
    text = text[:start] + "lockup_probe_q" + text[first.start(2) + pin.end(1):]
    # The latch and its net go just before the flop after the cut, the net's
    # first use.
    return text[:first.start(1)] + added + text[first.start(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["bypass", "reclock"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--chain", default="0")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--clock-chain", default="5")
    parser.add_argument("--latch", choices=["none", "low", "high"], default="low")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.mode == "bypass":
        text, count = bypass(text)
        if count == 0:
            sys.exit(f"error: no {LATCH} in {arguments.netlist}")
        print(f"bypassed {count} lockup latches")
    else:
        if not arguments.chains:
            sys.exit("error: reclock needs --chains")
        with open(arguments.chains) as handle:
            chains = [line for line in handle if line.strip()]
        text = reclock(text, chains, arguments.chain, arguments.count, arguments.clock_chain, arguments.latch)
        print(f"the first {arguments.count} flops of chain {arguments.chain} moved to the clock of chain "
              f"{arguments.clock_chain}, latch {arguments.latch}")
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
