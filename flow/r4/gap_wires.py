#!/usr/bin/env python3
"""Wires that cross the gaps of the macro rows in a routed DEF."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_macros(path):
    macros = []
    with open(path) as listing:
        for line in listing:
            name, master, orient, x0, y0, x1, y1 = line.split()
            macros.append((name, master, float(x0), float(y0), float(x1), float(y1)))
    return macros


def gaps_of(macros, core_x0, core_x1):
    """Gaps between the macros of each row, and at its ends, as (row, x0, x1, y)."""
    rows = {}
    for name, master, x0, y0, x1, y1 in macros:
        if master.endswith("512x64_c2_bm_bist"):
            rows.setdefault((y0, y1), []).append((x0, x1))
    gaps = []
    for (y0, y1), spans in sorted(rows.items()):
        spans.sort()
        edges = [core_x0] + [edge for span in spans for edge in span] + [core_x1]
        row = "S" if y0 == min(key[0] for key in rows) else "N"
        for index in range(0, len(edges), 2):
            left, right = edges[index], edges[index + 1]
            if right - left > 1.0:
                gaps.append((row, left, right, (y0 + y1) / 2))
    return gaps


def routed_segments(def_path):
    """Yield (net, layer, x0, y0, x1, y1) in DEF units for every routed segment."""
    with open(def_path) as stream:
        in_nets = False
        net = None
        statement = ""
        for line in stream:
            if not in_nets:
                if re.match(r"^NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)", statement)
            if not match:
                raise ValueError("cannot read net statement: " + statement[:120])
            net = match.group(1)
            for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", statement)[1:]:
                tokens = part.strip().split(None, 1)
                if len(tokens) < 2:
                    continue
                layer, rest = tokens[0], tokens[1]
                previous = None
                for x_text, y_text in POINT.findall(rest):
                    if previous is None:
                        x, y = int(x_text), int(y_text)
                    else:
                        x = previous[0] if x_text == "*" else int(x_text)
                        y = previous[1] if y_text == "*" else int(y_text)
                    if previous is not None and (x, y) != previous:
                        yield net, layer, previous[0], previous[1], x, y
                    previous = (x, y)
            statement = ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macros", required=True, help="macros.txt of the breakdown")
    parser.add_argument("--core", required=True, help="core x0,x1 in um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--pitch", type=float, default=0.48, help="vertical track pitch in um")
    args = parser.parse_args()

    core_x0, core_x1 = (float(value) for value in args.core.split(","))
    gaps = gaps_of(read_macros(args.macros), core_x0, core_x1)
    if not gaps:
        print("CHECK FAIL no macro row gaps found")
        return 1
    crossing = {gap: {} for gap in gaps}
    segments = 0
    for net, layer, x0, y0, x1, y1 in routed_segments(args.def_path):
        segments += 1
        if x0 != x1:
            continue
        low, high = min(y0, y1) / args.dbu, max(y0, y1) / args.dbu
        x = x0 / args.dbu
        for gap in gaps:
            row, left, right, y = gap
            if left <= x <= right and low <= y <= high:
                crossing[gap].setdefault(layer, set()).add(net)
    if segments == 0:
        print("CHECK FAIL no routed segments in " + args.def_path)
        return 1
    print("row gap x0 x1 width_um tracks_per_layer nets_by_layer nets")
    for gap in gaps:
        row, left, right, y = gap
        tracks = int((right - left) / args.pitch)
        layers = crossing[gap]
        nets = set().union(*layers.values()) if layers else set()
        by_layer = ",".join(f"{layer}:{len(names)}" for layer, names in sorted(layers.items())) or "none"
        print(f"{row} {left:.2f} {right:.2f} {right - left:.2f} {tracks} {by_layer} {len(nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
