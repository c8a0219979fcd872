#!/usr/bin/env python3
"""Stuck enable mutants of the clock gates that release 3.0 adds, against the 3.0 benches."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]

# Holding these enables high changes no output, as it did for the same
# registers in release 2.1 (design review, Review of release 3.0).
EXPECTED_SURVIVORS = {
    "ponrx_sram_512x64.u_read_gate=1": "the macro output changes only on a read",
    "ponrx_sram_256x16.u_read_gate=1": "the macro output changes only on a read",
    "ponrx_out_arb.u_scan_gate=1": "the search results are read only in the state after the scan",
    "ponrx_out_arb.u_header_gate=1": "nothing else reads the collected bank while a pick is collected",
}

# release 2.1's runs beyond the sign-off bench
EXTRA_RUNS = [("lock_held", "+test=lock_held"), ("lock_held_false_offset", "+test=lock_held +false_offset")]

CLOSE_TOP = "ponrx_close_tb"


def fail(message):
    print(f"FAIL {message}")
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def crashed(kind, error, trace):
    sys.__excepthook__(kind, error, trace)
    print(f"CHECK FAIL the mutant check stopped on {kind.__name__}: {error}")


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"no {what} {path}")


def read_gate_enables(patch):
    """Return (file, instance, line, expression) for each added gate enable.

    Only lines of the new side count. A gate instance opens at its
    ponrx_clock_gate line and closes at the first ');'. An instance inside a
    generate block is named after the block's label."""
    enables = []
    path = None
    label = None
    instance = None
    added_instance = False
    enable_seen = False
    for number, raw in enumerate(patch.read_text().splitlines(), start=1):
        if raw.startswith("+++ "):
            path = raw[4:].split("\t")[0].strip()
            path = path[2:] if path.startswith("b/") else path
            label = None
            continue
        if raw.startswith("@@"):
            if instance:
                fail(f"{patch} line {number}: hunk ends inside gate {instance}")
            label = None
            continue
        if raw.startswith(("-", "diff ", "\\")) or not raw:
            continue
        added = raw.startswith("+")
        text = raw[1:]

        block = re.search(r"\bbegin\s*:\s*(\w+)", text)
        if block:
            label = block.group(1)
        elif instance is None and re.fullmatch(r"\s*end\s*", text):
            label = None

        if re.match(r"\s*ponrx_clock_gate\b", text):
            found = re.match(r"\s*ponrx_clock_gate\s+(?:#\s*\(.*\)\s*)?(\w+)\s*\(", text)
            if not found:
                fail(f"{patch} line {number}: cannot read the gate instance in '{text.strip()}'")
            instance = f"{label}.{found.group(1)}" if label else found.group(1)
            added_instance = added
            enable_seen = False
            continue
        if instance is None:
            continue

        if added and re.search(r"\.enable\b", text):
            found = re.fullmatch(r"\s*\.enable\s*\((.+)\)\s*,?\s*(//.*)?", text)
            if not found:
                fail(f"{patch} line {number}: cannot read the enable in '{text.strip()}'")
            enables.append((path, instance, text, found.group(1).strip()))
            enable_seen = True
        if ");" in text:
            if added_instance and not enable_seen:
                fail(f"{patch} line {number}: added gate {instance} in {path} has no enable line")
            instance = None
    if instance:
        fail(f"{patch} ends inside gate {instance}")
    return enables


def mutant_name(path, instance, value):
    return f"{Path(path).stem}.{instance}={value}"


def make_tree(source, destination, edit=None):
    """Copy the tree and hold one enable at a constant.

    The enable line must occur exactly once in its file, and the copy must
    differ from the source in that line alone."""
    if destination.exists():
        shutil.rmtree(destination)
    shutil.copytree(source, destination)
    if edit is None:
        return
    path, line, expression, value = edit
    target = destination / path
    if not target.is_file():
        raise RuntimeError(f"no file {path} in the tree")
    lines = target.read_text().split("\n")
    places = [index for index, text in enumerate(lines) if text == line]
    if len(places) != 1:
        raise RuntimeError(f"the enable line occurs {len(places)} times in {path}: '{line.strip()}'")
    index = places[0]
    lines[index] = lines[index].replace(f"({expression})", f"(1'b{value})", 1)
    target.write_text("\n".join(lines))
    original = (source / path).read_text().split("\n")
    changed = [number for number, (old, new) in enumerate(zip(original, lines)) if old != new]
    if changed != [index] or len(original) != len(lines):
        raise RuntimeError(f"the edit of {path} changed lines {changed}, not line {index + 1} alone")


def bench_runs(tree):
    """The sign-off bench's runs, 2.1's extra runs and the close bench, as (name, top, files, plusargs)."""
    design = json.loads((tree / "design.json").read_text())
    bench = design["bench"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    rtl = [f"{tree}/{name}" for name in rtl_files]
    bench_files = [f"{tree}/{name}" for name in bench["files"]]
    if Path(bench_files[-1]).name != "ponrx_tb.sv":
        raise RuntimeError(f"the bench's last file is {bench_files[-1]}, not its top")
    close_files = bench_files[:-1] + [str(args.close_bench)]

    runs = []
    for plusargs in bench["plusargs"]:
        name = shlex.split(plusargs)[0].removeprefix("+test=")
        runs.append((name, bench["top"], bench_files + rtl + cells, f"{plusargs} {period}"))
    for name, plusargs in EXTRA_RUNS:
        runs.append((name, bench["top"], bench_files + rtl + cells, f"{plusargs} {period}"))
    runs.append(("close", CLOSE_TOP, close_files + rtl + cells, period))
    return runs


def simulate(run, logs):
    """Return 'pass', 'fail' (the bench reported BENCH FAIL) or an error text."""
    name, top, files, plusargs = run
    for source in files:
        if not Path(source).is_file():
            return f"missing source {source}"
    command = []
    for word in simulator:
        if word == "{files}":
            command += files
        else:
            command.append(word.replace("{top}", top))
    command += shlex.split(plusargs)

    log = logs / f"{name}.log"
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return f"time-out after {args.timeout} s"

    # the bench's rule, with the simulators' own report lines left out
    text = log.read_text(errors="replace").splitlines()
    lines = [line for line in text if not line.startswith(tuple(args.ignore_prefix))]
    last = lines[-1] if lines else ""
    if status == 0 and last == "BENCH PASS":
        return "pass"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail"
    started = any(line.startswith("run ") for line in lines)
    return (f"exit {status}, last line '{last}', no BENCH FAIL"
            + ("" if started else ", the bench never started"))


def run_mutant(mutant):
    name, edit = mutant
    folder = args.build / "mutants" / name
    try:
        shutil.rmtree(folder, ignore_errors=True)
        make_tree(args.tree, folder / "tree", edit)
        logs = folder / "logs"
        logs.mkdir(parents=True, exist_ok=True)
        for run in bench_runs(folder / "tree"):
            outcome = simulate(run, logs)
            if outcome == "fail":
                return "caught", run[0], logs / f"{run[0]}.log"
            if outcome != "pass":
                return "undecided", run[0], outcome
        return "survived", None, None
    except Exception as error:
        return "undecided", None, f"{type(error).__name__}: {error}"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("tree", type=Path, help="the release 3.0 tree")
parser.add_argument("build", type=Path, help="folder for the mutant trees and logs")
parser.add_argument("--simulator", required=True,
                    help="simulator command, with {files} for the sources and {top} for the top module")
parser.add_argument("--ignore-prefix", action="append", default=[],
                    help="start of the simulators' own lines, left out when reading a log's last line")
parser.add_argument("--cells", required=True, help="the kit's simulation models")
parser.add_argument("--patch", type=Path, default=REPOSITORY / "flow/r3/rtl.patch")
parser.add_argument("--rtl-list", type=Path, default=REPOSITORY / "flow/rtl.f")
parser.add_argument("--close-bench", type=Path, default=REPOSITORY / "tests/r3/ponrx_close_tb.sv")
parser.add_argument("--no-expected-survivors", action="store_true",
                    help="empty the expected survivor list, for the negative case")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=300, help="seconds for one simulation")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)
sys.excepthook = crashed

start = time.time()
args.tree = args.tree.resolve()
args.build = args.build.resolve()
args.close_bench = args.close_bench.resolve()
simulator = shlex.split(args.simulator)
if "{files}" not in simulator or "{top}" not in args.simulator:
    fail(f"the simulator command has no {{files}} or no {{top}}: {args.simulator}")
expected = {} if args.no_expected_survivors else EXPECTED_SURVIVORS

# inputs
if not args.tree.is_dir():
    fail(f"no tree {args.tree}")
for path, what in ((args.patch, "RTL patch"), (args.rtl_list, "RTL list"), (args.close_bench, "close bench"),
                   (args.tree / "design.json", "design description")):
    need_file(path, what)
rtl_files = [line.strip() for line in args.rtl_list.read_text().splitlines() if line.strip()]
cells = shlex.split(args.cells)
for path in [args.tree / name for name in rtl_files] + cells:
    need_file(path, "source")

# mutants
enables = read_gate_enables(args.patch)
if not enables:
    fail(f"no gate enable found in {args.patch}")
mutants = []
seen = set()
for path, instance, line, expression in enables:
    if (path, instance) in seen:
        fail(f"gate {instance} of {path} appears twice in the patch")
    seen.add((path, instance))
    for value in (0, 1):
        name = mutant_name(path, instance, value)
        mutants.append((name, (path, line, expression, value)))
        print(f"mutant {name}: {path} .enable ({expression}) held at 1'b{value}")
names = [name for name, _ in mutants]
stale = sorted(set(expected) - set(names))
if stale:
    fail(f"expected survivors that are no mutant of the patch: {' '.join(stale)}")
print(f"{len(enables)} enable expressions, {len(mutants)} mutants, {len(expected)} expected survivors")

# baseline on an unchanged copy
baseline = args.build / "baseline"
shutil.rmtree(baseline, ignore_errors=True)
make_tree(args.tree, baseline / "tree")
(baseline / "logs").mkdir(parents=True, exist_ok=True)
runs = bench_runs(baseline / "tree")
print(f"{len(runs)} runs a mutant: {' '.join(run[0] for run in runs)}")
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outcomes = list(pool.map(lambda run: simulate(run, baseline / "logs"), runs))
broken = [f"{run[0]} ({outcome})" for run, outcome in zip(runs, outcomes) if outcome != "pass"]
if broken:
    fail(f"the unchanged tree fails {len(broken)} runs: {', '.join(broken)}, see {baseline / 'logs'}")
print(f"baseline passes all {len(runs)} runs in {time.time() - start:.0f} s")

# mutants, each stopping at its first failing run
caught = []
survived_expected = []
survived = []
undecided = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for (name, _), (verdict, run, detail) in zip(mutants, pool.map(run_mutant, mutants)):
        if verdict == "caught":
            caught.append(name)
            note = f" (listed as an expected survivor: {expected[name]})" if name in expected else ""
            print(f"caught {name} by {run}{note}")
        elif verdict == "survived" and name in expected:
            survived_expected.append(name)
            print(f"survived {name} (expected: {expected[name]})")
        elif verdict == "survived":
            survived.append(name)
            print(f"SURVIVED {name}")
        else:
            undecided.append(name)
            print(f"UNDECIDED {name}{f' at {run}' if run else ''}: {detail}")

print(f"all runs took {time.time() - start:.0f} s")
summary = (f"{len(mutants)} mutants: {len(caught)} caught, {len(survived_expected)} expected survivors, "
           f"{len(survived)} unexpected survivors, {len(undecided)} undecided")
if survived or undecided:
    print(f"CHECK FAIL {summary}")
    sys.exit(1)
print(f"CHECK PASS {summary}")
