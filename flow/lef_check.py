"""Check the openings of the LEF abstract: supply pins on TopMetal1, signal pins to the edge on their own layer."""

import argparse
import re
import sys

import klayout.db as kdb


def parse_tech(path):
    """Return the minimum width and spacing of every routing layer."""
    layers = {}
    current = None
    routing = False
    table = False
    with open(path) as tech:
        for line in tech:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = words[1]
                routing = False
                table = False
                width = spacing = None
            elif current is None:
                continue
            elif words[0] == "END" and len(words) >= 2 and words[1] == current:
                if routing:
                    layers[current] = (width, spacing)
                current = None
            elif words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif words[0] == "SPACINGTABLE":
                table = True
            elif words[0] == "WIDTH" and table:
                # first row of the table: the spacing at zero width and run length
                if spacing is None:
                    spacing = float(words[2])
                table = False
            elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                width = float(words[1])
            elif words[0] == "SPACING" and len(words) == 3 and words[2] == ";" and spacing is None:
                spacing = float(words[1])
    return layers


def parse_abstract(path):
    """Return the outline, the pins' shapes by layer and use, and the obstructions by layer."""
    dbu = 1000
    size = None
    pins = {}
    obstructions = {}
    pin = None
    use = "SIGNAL"
    section = None
    layer = None
    unparsed = []
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            keyword = words[0]
            if keyword == "DATABASE":
                dbu = int(float(words[2]))
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and section is None:
                pin = words[1]
                use = "SIGNAL"
                pins[pin] = {"use": use, "shapes": []}
            elif keyword == "USE" and pin is not None and section is None:
                pins[pin]["use"] = words[1]
            elif keyword == "PORT" and pin is not None:
                section = "port"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and section is not None and len(words) == 1:
                section = None
                layer = None
            elif keyword == "END" and pin is not None and len(words) >= 2 and words[1] == pin:
                pin = None
            elif section is not None and keyword == "LAYER":
                layer = words[1]
            elif section is not None and keyword == "RECT":
                numbers = [w for w in words[1:] if re.fullmatch(r"-?[0-9.]+", w)]
                if "MASK" in words or len(numbers) != 4:
                    unparsed.append((number, raw.rstrip()))
                    continue
                x1, y1, x2, y2 = (round(float(v) * dbu) for v in numbers)
                box = kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "port":
                    pins[pin]["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, kdb.Region()).insert(box)
            elif section is not None:
                unparsed.append((number, raw.rstrip()))
    if unparsed:
        for number, text in unparsed[:5]:
            print(f"unparsed line {number}: {text}")
        sys.exit(f"CHECK FAIL LEF abstract: {len(unparsed)} geometry lines of {path} not understood")
    if size is None:
        sys.exit(f"CHECK FAIL LEF abstract: {path} has no SIZE")
    outline = kdb.Box(0, 0, round(size[0] * dbu), round(size[1] * dbu))
    return dbu, outline, pins, obstructions


def edge_channel(box, outline):
    """Return the pin shape drawn out to the nearest edge of the outline."""
    gaps = [
        (box.left - outline.left, "west"),
        (outline.right - box.right, "east"),
        (box.bottom - outline.bottom, "south"),
        (outline.top - box.top, "north"),
    ]
    edge = min(gaps, key=lambda gap: gap[0])[1]
    if edge == "west":
        return kdb.Box(outline.left, box.bottom, box.right, box.top)
    if edge == "east":
        return kdb.Box(box.left, box.bottom, outline.right, box.top)
    if edge == "south":
        return kdb.Box(box.left, outline.bottom, box.right, box.top)
    return kdb.Box(box.left, box.bottom, box.right, outline.top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' width and spacing")
    parser.add_argument("--layer", default="TopMetal1", help="layer of the supply pins")
    parser.add_argument("--blocked", default="Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1",
                        help="layers that must be obstructed everywhere but round the pins")
    args = parser.parse_args()

    tech = parse_tech(args.tech)
    blocked_layers = args.blocked.split(",")
    for layer in set(blocked_layers + [args.layer]):
        if layer not in tech or None in tech[layer]:
            sys.exit(f"CHECK FAIL LEF abstract: {args.tech} has no WIDTH or SPACING for {layer}")
    width, spacing = tech[args.layer]
    dbu, outline, pins, obstructions = parse_abstract(args.lef)
    area = 1.0 / (dbu * dbu)
    print(f"{args.lef}: outline {outline.width() / dbu:.2f} by {outline.height() / dbu:.2f} um")

    failures = []
    must_open = {}
    supply = kdb.Region()
    for net in ("POWER", "GROUND"):
        names = sorted(name for name, pin in pins.items() if pin["use"] == net)
        shapes = [box for name in names for layer, box in pins[name]["shapes"] if layer == args.layer]
        print(f"{net.lower():6} pins {' '.join(names) or 'none'}: {len(shapes)} shapes on {args.layer}")
        if not shapes:
            failures.append(f"no {net.lower()} pin shape on {args.layer}")
        for box in shapes:
            supply.insert(box)
    must_open[args.layer] = supply.sized(round(spacing * dbu))

    blocked = obstructions.get(args.layer, kdb.Region())
    print(f"{args.layer} obstruction: {blocked.count()} rectangles, {blocked.area() * area:.1f} um2 "
          f"of {outline.area() * area:.1f} um2")
    if blocked.is_empty():
        failures.append(f"no {args.layer} obstruction")

    # supply pins under the obstruction
    covered_shapes = 0
    covered_area = 0
    for shape in supply.each():
        overlap = kdb.Region(shape) & blocked
        if not overlap.is_empty():
            covered_shapes += 1
            covered_area += overlap.area()
    print(f"supply pin shapes overlapped by the obstruction: {covered_shapes} of {supply.count()}, "
          f"{covered_area * area:.1f} um2")
    if covered_shapes:
        failures.append(f"{covered_shapes} supply pin shapes lie under the {args.layer} obstruction")

    # clearance between the obstruction and the pins
    reach = round(10 * spacing * dbu)
    distances = [pair.distance() for pair in blocked.separation_check(supply, reach).each()]
    close = sum(1 for distance in distances if distance < round(spacing * dbu))
    clearance = f"{min(distances) / dbu:.3f} um" if distances else f"over {reach / dbu:.2f} um"
    if covered_shapes:
        clearance = "none where they overlap"
    print(f"closest obstruction edge to a supply pin: {clearance} (spacing {spacing:.2f} um), "
          f"{close} edges closer than the spacing")
    if close:
        failures.append(f"{close} obstruction edges closer than {spacing:.2f} um to a supply pin")

    # signal pins and their channels to the edge
    # Each signal pin shape, drawn out to the nearest edge of the outline,
    # must be free of its layer's obstruction by one spacing of that layer
    # all round, so that a chip wire can come in on the pin's own layer.
    signal = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            failures.append(f"signal pin {name} has no shape")
        for layer, box in pin["shapes"]:
            signal.setdefault(layer, []).append((name, box))
    if not signal:
        failures.append("no signal pin shape")
    for layer in sorted(signal):
        if layer not in tech or None in tech[layer]:
            failures.append(f"signal pins on {layer}, which has no WIDTH or SPACING in {args.tech}")
            continue
        layer_spacing = round(tech[layer][1] * dbu)
        layer_blocked = obstructions.get(layer, kdb.Region())
        under = []
        in_channel = []
        near = []
        channels = kdb.Region()
        for name, box in signal[layer]:
            channel = kdb.Region(edge_channel(box, outline))
            channels += channel
            if not (kdb.Region(box) & layer_blocked).is_empty():
                under.append(name)
            elif not (channel & layer_blocked).is_empty():
                in_channel.append(name)
            elif not (channel.sized(layer_spacing) & layer_blocked).is_empty():
                near.append(name)
        opening = channels.sized(layer_spacing)
        must_open[layer] = must_open.get(layer, kdb.Region()) + opening
        print(f"{layer} signal pins: {len(signal[layer])} shapes, {len(under)} under the obstruction, "
              f"{len(in_channel)} with it between pin and edge, {len(near)} with it closer than "
              f"{layer_spacing / dbu:.2f} um, opening {opening.area() * area:.1f} um2")
        if under:
            failures.append(f"{len(under)} signal pin shapes lie under the {layer} obstruction, first {under[0]}")
        if in_channel:
            failures.append(f"{len(in_channel)} signal pins have the {layer} obstruction between them and the edge, "
                            f"first {in_channel[0]}")
        if near:
            failures.append(f"{len(near)} signal pins have the {layer} obstruction closer than "
                            f"{layer_spacing / dbu:.2f} um to them or their channel, first {near[0]}")

    # room left for a wire of the chip
    # Beyond one spacing from every pin and channel the whole outline must
    # stay blocked on each listed layer, so that no wire of the chip fits
    # over the block below TopMetal2.
    for layer in blocked_layers:
        layer_blocked = obstructions.get(layer, kdb.Region())
        if layer_blocked.is_empty():
            failures.append(f"no {layer} obstruction")
        open_area = kdb.Region(outline) - layer_blocked - must_open.get(layer, kdb.Region())
        print(f"{layer} open beyond one spacing from a pin or channel: {open_area.area() * area:.3f} um2 "
              f"(minimum wire {tech[layer][0]:.2f} um)")
        if not open_area.is_empty():
            first = open_area.bbox()
            failures.append(f"{open_area.area() * area:.3f} um2 of {layer} left open, within "
                            f"({first.left / dbu:.2f} {first.bottom / dbu:.2f}) ({first.right / dbu:.2f} {first.top / dbu:.2f})")

    for failure in failures:
        print(f"MISS {failure}")
    if failures:
        print(f"CHECK FAIL LEF abstract: {len(failures)} misses in {args.lef}")
        return 1
    print(f"CHECK PASS LEF abstract: every supply pin of {args.lef} open on {args.layer}, every signal pin open "
          f"to the edge on its own layer, the rest of the outline blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
