"""Check that the LEF abstract leaves the supply pins open on TopMetal1."""

import argparse
import re
import sys

import klayout.db as kdb


def parse_tech(path, layer):
    width = spacing = None
    current = None
    with open(path) as tech:
        for line in tech:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                current = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == current:
                current = None
            elif current == layer and len(words) >= 2 and words[0] in ("WIDTH", "SPACING"):
                value = float(words[1])
                if words[0] == "WIDTH":
                    width = value
                elif spacing is None:
                    spacing = value
    if width is None or spacing is None:
        sys.exit(f"CHECK FAIL LEF abstract: {path} has no WIDTH or SPACING for {layer}")
    return width, spacing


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer's width and spacing")
    parser.add_argument("--layer", default="TopMetal1")
    args = parser.parse_args()

    width, spacing = parse_tech(args.tech, args.layer)
    dbu, outline, pins, obstructions = parse_abstract(args.lef)
    area = 1.0 / (dbu * dbu)
    print(f"{args.lef}: outline {outline.width() / dbu:.2f} by {outline.height() / dbu:.2f} um")

    failures = []
    supply = kdb.Region()
    for net in ("POWER", "GROUND"):
        names = sorted(name for name, pin in pins.items() if pin["use"] == net)
        shapes = [box for name in names for layer, box in pins[name]["shapes"] if layer == args.layer]
        print(f"{net.lower():6} pins {' '.join(names) or 'none'}: {len(shapes)} shapes on {args.layer}")
        if not shapes:
            failures.append(f"no {net.lower()} pin shape on {args.layer}")
        for box in shapes:
            supply.insert(box)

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

    # room left for a wire of the chip
    # Beyond one spacing from every supply pin the whole outline must stay
    # blocked, so that no TopMetal1 wire of the chip fits over the block.
    open_area = kdb.Region(outline) - blocked - supply.sized(round(spacing * dbu))
    print(f"{args.layer} open beyond one spacing from a supply pin: {open_area.area() * area:.3f} um2 "
          f"(minimum wire {width:.2f} um)")
    if not open_area.is_empty():
        first = open_area.bbox()
        failures.append(f"{open_area.area() * area:.3f} um2 of {args.layer} left open, within "
                        f"({first.left / dbu:.2f} {first.bottom / dbu:.2f}) ({first.right / dbu:.2f} {first.top / dbu:.2f})")

    for failure in failures:
        print(f"MISS {failure}")
    if failures:
        print(f"CHECK FAIL LEF abstract: {len(failures)} misses in {args.lef}")
        return 1
    print(f"CHECK PASS LEF abstract: every supply pin of {args.lef} open on {args.layer}, the rest of the outline blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
