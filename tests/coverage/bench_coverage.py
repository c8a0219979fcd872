#!/usr/bin/env python3
"""Line, branch and toggle coverage of a ponrx tree on the bench's runs, in Verilator."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path.cwd()


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def crashed(kind, error, trace):
    sys.__excepthook__(kind, error, trace)
    print(f"CHECK FAIL the coverage run stopped on {kind.__name__}: {error}")


def find_config(tree):
    """The sign-off configuration whose design description sits beside the tree.

    Releases that share a design (3.0 and 4.0) must also share their benches."""
    design = (tree.parent / "design.json").resolve()
    found = {}
    for path in sorted((ROOT / "signoff").glob("*.toml")):
        config = tomllib.loads(path.read_text())
        if "design" in config and (ROOT / config["design"]).resolve() == design:
            found[path] = config.get("extra_bench", [])
    if not found:
        fail(f"no configuration in signoff/ has the design {design}")
    if any(benches != next(iter(found.values())) for benches in found.values()):
        fail(f"the configurations with design {design} list different benches: "
             f"{', '.join(path.name for path in found)}; name one with --config")
    return next(iter(found))


def read_benches(config_path):
    config = tomllib.loads(config_path.read_text())
    design_path = ROOT / config["design"]
    if not design_path.is_file():
        fail(f"no design description {design_path}")
    design = json.loads(design_path.read_text())
    period = f"+period_ns={design['clocks'][0]['period_ns']}"

    # Runs of a bench with the same top and files share one build.
    benches = {}
    main = design["bench"]
    entries = [(main["top"], main["files"], main.get("inc", []), main["plusargs"])]
    for extra in config.get("extra_bench", []):
        entries.append((extra["top"], extra["files"], extra.get("inc", []), extra["plusargs"]))
    for top, files, inc, plusargs in entries:
        key = (top, tuple(files))
        if key not in benches:
            benches[key] = {"top": top, "files": files, "inc": inc, "runs": []}
        benches[key]["runs"] += [f"{args} {period}".strip() for args in plusargs]
    return design, list(benches.values())


def build(bench, design, folder):
    sources = [ROOT / name for name in bench["files"]] + [ROOT / name for name in design["files"]]
    sources += [Path(name) for name in cells]
    for source in sources:
        if not source.is_file():
            fail(f"build {bench['top']}: missing source {source}")
    includes = [f"+incdir+{ROOT / name}" for name in bench["inc"] + design["inc"]]

    # Any other --top-module in the bench command gives way to this bench's top.
    command = []
    words = iter(verilator)
    for word in words:
        if word == "--top-module":
            next(words, None)
        else:
            command.append(word)
    objects = folder / "obj"
    command += ["--coverage-line", "--coverage-toggle", "--top-module", bench["top"]]
    command += includes + ["-Mdir", str(objects)] + [str(source) for source in sources]

    # A build is kept while its command and sources are unchanged.
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = folder / "stamp"
    binary = objects / f"V{bench['top']}"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"build {bench['top']}: kept from {folder}")
        return binary

    folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    subprocess.run(["rm", "-rf", str(objects)], check=True)
    log = folder / "verilator.log"
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.is_file():
        print("\n".join(log.read_text(errors="replace").splitlines()[-10:]))
        fail(f"build {bench['top']}: Verilator exit {status}, see {log}")
    stamp.write_text(digest.hexdigest())
    print(f"build {bench['top']} in {time.time() - start:.0f} s")
    return binary


def simulate(job):
    binary, name, plusargs, folder = job
    data = folder / f"{name}.dat"
    log = folder / f"{name}.log"
    data.unlink(missing_ok=True)
    command = [str(binary)] + shlex.split(plusargs) + [f"+verilator+coverage+file+{data}"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        return name, plusargs, f"time-out after {options.timeout} s", data

    # The bench's rule, with Verilator's own report lines left out
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    if status != 0 or last != "BENCH PASS":
        return name, plusargs, f"exit {status}, last line '{last}'", data
    if not data.is_file():
        return name, plusargs, f"no coverage file {data}", data
    return name, plusargs, None, data


def read_points(path, rtl):
    """Coverage points of the RTL files, keyed without the instance."""
    points = {}
    with open(path, errors="replace") as source:
        header = source.readline()
        if not header.startswith("# SystemC::Coverage"):
            fail(f"{path} is not a Verilator coverage file")
        for number, line in enumerate(source, start=2):
            if not line.startswith("C '"):
                fail(f"{path}:{number}: unread line {line.strip()[:60]}")
            body, _, count = line.rstrip("\n").rpartition("' ")
            fields = dict(item.split("\x02", 1) for item in body[3:].split("\x01") if item)
            if not count.isdigit() or "f" not in fields or "page" not in fields:
                fail(f"{path}:{number}: unread point {line.strip()[:60]}")
            file = os.path.normpath(ROOT / fields["f"])
            if file not in rtl:
                continue
            key = (fields["page"], file, fields.get("l"), fields.get("n"), fields.get("o"), fields.get("S", ""))
            points[key] = points.get(key, 0) + int(count)
    return points


def lines_of(spans, first):
    lines = set()
    for span in (spans or first or "").split(","):
        if "-" in span:
            low, high = span.split("-")
            lines.update(range(int(low), int(high) + 1))
        elif span:
            lines.add(int(span))
    return lines


def figures(points):
    """Lines, branch arms and toggle bits reached, with what was missed."""
    line_hit = defaultdict(bool)
    arms = {}
    toggles = defaultdict(dict)
    for (page, file, line, column, comment, spans), count in points.items():
        kind, _, module = page.partition("/")
        relative = os.path.relpath(file, ROOT)
        if kind in ("v_line", "v_branch"):
            for number in lines_of(spans, line):
                line_hit[(relative, number)] |= count > 0
            if kind == "v_branch" or comment in ("if", "else", "elsif", "case"):
                arms[(relative, line, column, comment)] = count > 0
        elif kind == "v_toggle":
            # Verilator names each parameter set of a module apart (ponrx_elastic_buf__Dc).
            signal, _, direction = comment.rpartition(":")
            key = (re.sub(r"__D[0-9a-z]+$", "", module), signal)
            toggles[key][direction] = toggles[key].get(direction, False) or count > 0

    bits = {key: value.get("0->1", False) and value.get("1->0", False) for key, value in toggles.items()}
    result = {}
    for kind, table in (("line", line_hit), ("branch", arms), ("toggle", bits)):
        if not table:
            fail(f"no {kind} coverage points in the RTL files")
        reached = sum(1 for hit in table.values() if hit)
        missed = sorted(key for key, hit in table.items() if not hit)
        result[kind] = (reached, len(table), missed)
    return result


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("tree", type=Path)
parser.add_argument("build", type=Path)
parser.add_argument("--config", type=Path,
                    help="sign-off configuration; default: one whose design sits beside the tree")
parser.add_argument("--verilator", required=True, help="the bench's Verilator command")
parser.add_argument("--cells", required=True, help="the kit's simulation models")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
parser.add_argument("--add-run", action="append", default=[],
                    help="plusargs of a run beyond the configuration's")
parser.add_argument("--results", default="runs", help="folder under the build folder for runs and figures")
options = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)
sys.excepthook = crashed

start = time.time()
tree = options.tree.resolve()
if not tree.is_dir():
    fail(f"no tree {tree}")
config_path = options.config.resolve() if options.config else find_config(tree)
design, benches = read_benches(config_path)
for name in design["files"]:
    if not (ROOT / name).resolve().is_relative_to(tree):
        fail(f"{config_path.name} takes {name} from outside {tree}")
period = f"+period_ns={design['clocks'][0]['period_ns']}"
benches[0]["runs"] += [f"{plusargs} {period}" for plusargs in options.add_run]
verilator = shlex.split(options.verilator)
cells = options.cells.split()
rtl = {os.path.normpath(ROOT / name) for name in design["files"]}
print(f"tree {options.tree}, configuration {config_path.relative_to(ROOT)}, "
      f"{sum(len(bench['runs']) for bench in benches)} runs on {len(benches)} benches")

build_root = options.build.resolve()
results = build_root / options.results
results.mkdir(parents=True, exist_ok=True)
jobs = []
for bench in benches:
    binary = build(bench, design, build_root / bench["top"])
    for plusargs in bench["runs"]:
        words = shlex.split(plusargs)
        test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), "default")
        name = f"{len(jobs) + 1:02d}_{bench['top']}_{test}"
        jobs.append((binary, name, plusargs, results))

failed = []
files = []
with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
    for name, plusargs, error, data in pool.map(simulate, jobs):
        if error:
            print(f"FAIL {name} ({plusargs}): {error}")
            failed.append(name)
        else:
            print(f"pass {name} ({plusargs})")
            files.append(data)
if failed:
    fail(f"{len(failed)} of {len(jobs)} runs failed: {', '.join(failed)}")

points = {}
for data in files:
    for key, count in read_points(data, rtl).items():
        points[key] = points.get(key, 0) + count
silent = sorted(os.path.relpath(file, ROOT) for file in rtl - {key[1] for key in points})
if silent:
    fail(f"no coverage point in {len(silent)} RTL files: {', '.join(silent)}")
result = figures(points)

with open(results / "uncovered.txt", "w") as report:
    for kind, (reached, total, missed) in result.items():
        report.write(f"# {kind}: {total - reached} of {total} not reached\n")
        for item in missed:
            report.write(" ".join(str(part) for part in item if part is not None) + "\n")
for kind, (reached, total, missed) in result.items():
    print(f"FIGURE coverage_{kind}_pct {100.0 * reached / total:.2f} ({reached} of {total})")
uncovered = options.build / options.results / "uncovered.txt"
print(f"CHECK PASS {len(jobs)} runs passed and their coverage was read "
      f"({options.tree}, {time.time() - start:.0f} s, missed points in {uncovered})")
