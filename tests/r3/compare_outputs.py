#!/usr/bin/env python3
"""Compare the port traces of two ponrx trees on every run of the bench."""

import argparse
import concurrent.futures
import itertools
import json
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

TRACE_MODULE = Path(__file__).resolve().parent / "port_trace.sv"


def fail(message):
    print(f"FAIL {message}")
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def crashed(kind, error, trace):
    sys.__excepthook__(kind, error, trace)
    print(f"CHECK FAIL the compare stopped on {kind.__name__}: {error}")


def read_design(tree):
    path = tree / "design.json"
    if not path.is_file():
        fail(f"no design description {path}")
    return json.loads(path.read_text())


def bench_runs(design, extra_config):
    bench = design["bench"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    runs = list(bench["plusargs"])

    # The extra benches must be the same testbench, or their runs would need
    # a build of their own.
    config = tomllib.loads(Path(extra_config).read_text())
    for extra in config.get("extra_bench", []):
        names = [Path(name).name for name in extra["files"]]
        if extra["top"] != bench["top"] or names != [Path(name).name for name in bench["files"]]:
            fail(f"an extra bench of {extra_config} is not the sign-off testbench: {extra['files']}")
        runs += extra["plusargs"]
    return [f"{plusargs} {period}" for plusargs in runs]


def build(label, tree, folder):
    design = read_design(tree)
    bench = reference["bench"]
    sources = [str(args.reference / name) for name in bench["files"]]
    sources.append(str(TRACE_MODULE))
    sources += [str(tree / name) for name in design["files"]]
    sources += cells
    includes = [f"+incdir+{args.reference / name}" for name in bench["inc"]]
    includes += [f"+incdir+{tree / name}" for name in design["inc"]]
    for source in sources:
        if not Path(source).is_file():
            fail(f"build {label}: missing source {source}")

    objects = folder / "obj"
    subprocess.run(["rm", "-rf", str(objects)], check=True)
    log = folder / "verilator.log"
    command = verilator + includes + ["-Mdir", str(objects)] + sources
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    binary = objects / f"V{bench['top']}"
    if status != 0 or not binary.is_file():
        print(f"FAIL build {label}: Verilator exit {status}, see {log}")
        print("\n".join(log.read_text().splitlines()[-10:]))
        print(f"CHECK FAIL build {label} failed")
        sys.exit(1)
    print(f"build {label} in {time.time() - start:.0f} s")
    return binary


def simulate(binary, folder, name, plusargs):
    folder.mkdir(parents=True, exist_ok=True)
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    trace.unlink(missing_ok=True)
    command = [str(binary)] + shlex.split(plusargs) + [f"+trace_file={trace}"]
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"time-out after {args.timeout} s", trace

    # The bench's rule, with Verilator's own report lines left out
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    if status != 0 or last != "BENCH PASS":
        return f"exit {status}, last line '{last}'", trace
    return None, trace


# Fields of a core line: name, edge, tvalid, tready, tdata, tkeep, tlast,
# tuser, rpt_valid, rpt_ready, rpt_data, rpt_last, core_rst_n
STREAM_PAYLOAD = {4, 5, 6, 7}
REPORT_PAYLOAD = {10, 11}


def tolerated(one, other, reset_seen):
    """A difference that a random start state explains.

    From a random start, storage without a reset begins with values that the
    simulator draws from each variable's name, and 3.0 renames some of it.
    Before the first reset any field may differ, and after it only a payload
    whose valid is low in both lines."""
    left, right = one.split(), other.split()
    if left[0] != right[0] or left[1] != right[1] or len(left) != len(right):
        return False
    if not reset_seen:
        return True
    if left[0] != "core":
        return False
    fields = {index for index in range(2, len(left)) if left[index] != right[index]}
    allowed = set()
    if left[2] == "0" and right[2] == "0":
        allowed |= STREAM_PAYLOAD
    if left[8] == "0" and right[8] == "0":
        allowed |= REPORT_PAYLOAD
    return fields <= allowed


def compare(reference, candidate, random_start):
    for trace in (reference, candidate):
        if not trace.is_file():
            return False, f"no trace {trace}", 0
        text = trace.read_text()
        if "\ncore " not in text or "\nhclk " not in text:
            return False, f"trace {trace} has no core_clk or no hclk line", 0

    differing = 0
    accepted = 0
    first = None
    total = 0
    reset_seen = {"core": False, "hclk": False}
    with open(reference) as left, open(candidate) as right:
        for number, (one, other) in enumerate(itertools.zip_longest(left, right), start=1):
            total = number
            if one is not None and not one.startswith("#"):
                words = one.split()
                clock = words[0]
                before = reset_seen[clock]
                if words[-1] == "0":
                    reset_seen[clock] = True
            else:
                before = True
            if one == other:
                continue
            if random_start and one is not None and other is not None and tolerated(one, other, before):
                accepted += 1
                continue
            differing += 1
            if first is None:
                first = (number, one, other)
    if differing == 0:
        return False, None, accepted
    number, one, other = first
    return True, (f"traces differ in {differing} of {total} lines, first at line {number}\n"
            f"    reference: {(one or '(end of trace)').rstrip()}\n"
            f"    candidate: {(other or '(end of trace)').rstrip()}"), accepted


def check_run(index, plusargs):
    name = f"{index:02d}_{shlex.split(plusargs)[0].removeprefix('+test=')}"
    try:
        return run_pair(name, plusargs)
    except Exception as error:
        return False, False, f"FAIL {name} ({plusargs}): {type(error).__name__}: {error}"


def run_pair(name, plusargs):
    reference_error, reference_trace = simulate(binaries["reference"], args.build / "reference" / "runs",
                                                name, plusargs)
    candidate_error, candidate_trace = simulate(binaries["candidate"], args.build / "candidate" / "runs",
                                                name, plusargs)
    problems = []
    if reference_error:
        problems.append(f"reference {reference_error}")
    if candidate_error:
        problems.append(f"candidate {candidate_error}")
    random_start = "+verilator+rand+reset+" in plusargs
    differs, difference, accepted = compare(reference_trace, candidate_trace, random_start)
    if difference:
        problems.append(difference)
    lines = sum(1 for _ in open(reference_trace)) if reference_trace.is_file() else 0
    if problems:
        return False, differs, f"FAIL {name} ({plusargs}): " + "; ".join(problems)
    if accepted:
        return True, False, (f"pass {name} ({plusargs}): {lines - accepted} of {lines} lines identical, "
                             f"{accepted} differ only before the first reset or in a payload with its valid "
                             f"low (random start)")
    return True, False, f"pass {name} ({plusargs}): {lines} lines identical"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("reference", type=Path)
parser.add_argument("candidate", type=Path)
parser.add_argument("build", type=Path)
parser.add_argument("--extra-bench", required=True, help="sign-off configuration with the extra benches")
parser.add_argument("--verilator", required=True, help="the bench's Verilator command")
parser.add_argument("--cells", required=True, help="the kit's simulation models")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)
sys.excepthook = crashed

names = f"{args.reference} against {args.candidate}"
args.reference = args.reference.resolve()
args.candidate = args.candidate.resolve()
args.build = args.build.resolve()

start = time.time()
for tree in (args.reference, args.candidate):
    if not tree.is_dir():
        fail(f"no tree {tree}")
reference = read_design(args.reference)
candidate = read_design(args.candidate)

# The testbench is locked, so the candidate must carry the same one.
if candidate["bench"] != reference["bench"]:
    fail(f"the bench entry of {args.candidate}/design.json differs from the reference")
for name in reference["bench"]["files"]:
    if not (args.candidate / name).is_file():
        fail(f"testbench file {name} is missing from the candidate")
    if (args.reference / name).read_bytes() != (args.candidate / name).read_bytes():
        fail(f"testbench file {name} differs between the trees")

runs = bench_runs(reference, args.extra_bench)
if not runs:
    fail("no runs listed")
verilator = shlex.split(args.verilator)
cells = args.cells.split()
binaries = {}
for label, tree in (("reference", args.reference), ("candidate", args.candidate)):
    folder = args.build / label
    folder.mkdir(parents=True, exist_ok=True)
    binaries[label] = build(label, tree, folder)

# Each job runs its two simulations one after the other, so at most
# args.jobs simulations run at once.
results = []
runs_start = time.time()
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for result in pool.map(check_run, range(1, len(runs) + 1), runs):
        print(result[2], flush=True)
        results.append(result)

print(f"{len(runs)} runs on both builds in {time.time() - runs_start:.0f} s")
failed = [result for result in results if not result[0]]
differing = [result for result in failed if result[1]]
elapsed = time.time() - start
if failed:
    print(f"CHECK FAIL {len(failed)} of {len(runs)} runs failed, {len(differing)} with a trace difference "
          f"({names}, {elapsed:.0f} s)")
    sys.exit(1)
print(f"CHECK PASS {len(runs)} of {len(runs)} runs with identical port traces "
      f"({names}, {elapsed:.0f} s)")
