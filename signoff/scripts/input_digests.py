"""List the files that the sign-off command reads for each configuration, with their sha256, or check such a list."""

import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

# configuration keys that name files
CONFIG_PATHS = {
    "include", "design",
    "files.synth", "files.def", "files.odb", "files.gds",
    "mode[].sdc",
    "extra_bench[].files", "extra_bench[].inc",
    "frozen.start",
    "macro[].lef", "macro[].gds", "macro[].lib", "macro[].model", "macro[].netlist",
    "platform.lef", "platform.gds", "platform.netlist",
    "corner[].lib", "corner[].extra_lib", "corner[].rcx",
    "rebuilt[].committed", "rebuilt[].built",
    "sim.models",
}

# configuration keys that name no file
# A key that the command knows but that is in neither set (fault, decks.own,
# power.sources and others) stops the script, because it may name a file.
CONFIG_VALUES = {
    "kind", "kit", "cells", "name", "patience", "related_clocks", "limits", "vars",
    "routing.top_layer", "routing.top_supply_layer",
    "timing.max_delay_ns", "timing.max_fanout", "timing.max_slew_ns",
    "timing.clock[].name", "timing.clock[].modes", "timing.clock[].period_ns", "timing.clock[].uncertainty_ns",
    "timing.clock[].optional",
    "timing.port[].name", "timing.port[].modes", "timing.port[].input_ns", "timing.port[].output_ns",
    "timing.port[].input_pct", "timing.port[].output_pct", "timing.port[].driver", "timing.port[].load_ff",
    "timing.port[].against", "timing.port[].both_edges", "timing.port[].optional",
    "timing.macro_pin[].name", "timing.macro_pin[].reason",
    "timing.offset[].name", "timing.offset[].reason",
    "timing.analog_port[].name", "timing.analog_port[].reason",
    "mode[].name", "mode[].corners",
    "corner[].name", "corner[].role", "corner[].rc",
    "macro[].name",
    "inserted[].hold", "inserted[].ports", "inserted[].reason", "inserted[].stage",
    "crossing[].scheme", "crossing[].from", "crossing[].to", "crossing[].modes", "crossing[].reason",
    "crossing[].stages", "crossing[].gated_by",
    "allow[].what", "allow[].names", "allow[].reason",
    "retimed[].registers", "retimed[].reason",
    "extra_bench[].top", "extra_bench[].plusargs", "extra_bench[].defines", "extra_bench[].timescale",
    "coverage.exclude[].module", "coverage.exclude[].signal", "coverage.exclude[].text", "coverage.exclude[].reason",
    "mutants.keep[].module", "mutants.keep[].reason",
    "frozen.keep", "frozen.except", "frozen.layers", "frozen.reason",
    "goal[].figure", "goal[].min", "goal[].max", "goal[].value",
    "power.corner", "power.mode", "power.workload", "power.from_ns", "power.to_ns", "power.volts",
    "power.macro_mw",
    "sim.delay_ps",
    "decks.extra_rules",
    "decks.waiver[].rule", "decks.waiver[].cell", "decks.waiver[].box", "decks.waiver[].reason",
}

# design description keys
# The specification is named there, but the command's own record of what a
# run read (the inputs of report.json in runs r3-4 and signoff-7) does not
# list it, and later releases add sections to it, so it is not digested.
DESIGN_PATHS = {
    "files", "inc", "verilog", "model", "flow.config", "flow.sdc",
    "bench.files", "bench.inc", "bench.data", "lineage.documents",
}
DESIGN_VALUES = {
    "spec", "top", "clocks", "reset", "more_resets", "defines", "language", "macros", "platform", "goal",
    "bench.top", "bench.seconds", "bench.plusargs", "bench.defines", "bench.timescale", "lineage.kind",
}

# Keys that may name a folder of include files or data: every file below it counts.
FOLDER_KEYS = {"extra_bench[].inc", "inc", "bench.inc", "bench.data"}

PENDING_FILES = ["signoff/pending", "tb/pending"]
RECORD_FILE = "runs/signoff.csv"
PENDING_ITEM = "signoff/pending and tb/pending rows"
VERSION_ITEM = "signoff --version"


class NotUnderstood(Exception):
    pass


def fail(message):
    print(f"CHECK FAIL input digests: {message}")
    sys.exit(1)


def sha256_file(path):
    with open(path, "rb") as data:
        return hashlib.file_digest(data, "sha256").hexdigest()


def sha256_gds(path):
    """sha256 of a GDS file with the dates of its library and structures cleared."""
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    offset = 0
    size = len(data)
    while offset < size:
        if offset + 4 > size:
            raise OSError(f"not a GDS stream: cut off at byte {offset}")
        length = data[offset] << 8 | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or offset + length > size:
            raise OSError(f"not a GDS stream: record at byte {offset} has length {length}")
        if kind == 0x01 or kind == 0x05:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        # Anything after ENDLIB is padding to a block.
        if kind == 0x04:
            break
    return hashlib.sha256(data).hexdigest()


def sha256_text(text):
    return hashlib.sha256(text.encode()).hexdigest()


def walk(table, prefix, paths, values):
    """Yield (key, value) for every leaf, with [] for each table of an array of tables."""
    for key, value in table.items():
        name = prefix + key
        if name in paths or name in values:
            yield name, value
        elif isinstance(value, dict):
            yield from walk(value, name + ".", paths, values)
        elif isinstance(value, list) and value and all(isinstance(item, dict) for item in value):
            for item in value:
                yield from walk(item, name + "[].", paths, values)
        else:
            yield name, value


def strings(value, key, where):
    """The path strings of a value: a string, a list of them or a table of them (by corner or role)."""
    if value is None:
        return []
    if isinstance(value, str):
        return [value]
    if isinstance(value, list) and all(isinstance(item, str) for item in value):
        return value
    if isinstance(value, dict) and all(isinstance(item, str) for item in value.values()):
        return list(value.values())
    raise NotUnderstood(f"value of {key} in {where} is not a path or a list of paths")


class Inputs:
    """The inputs of one configuration: sha256 by path or item, and the reason for each path that cannot be read."""

    def __init__(self, name, substitutes):
        self.name = name
        self.substitutes = substitutes
        self.digests = {}
        self.unreadable = {}
        self.routed = None

    def add_file(self, path, why):
        if path in self.digests or path in self.unreadable:
            return
        source = self.substitutes.get(path, path)
        try:
            if os.path.isdir(source):
                raise OSError("a folder, not a file")
            if path.lower().endswith(".gds"):
                self.digests[path] = sha256_gds(source)
            else:
                self.digests[path] = sha256_file(source)
        except OSError as error:
            reason = error.strerror or str(error)
            self.unreadable[path] = f"{reason} ({why})"

    def add_text(self, item, text):
        self.digests[item] = sha256_text(text)

    def add_paths(self, text, key, where, variables, folders_allowed):
        why = f"{key} in {where}"
        path = expand(text, variables, why)
        if any(mark in path for mark in "*?["):
            matches = sorted(glob.glob(path))
            if not matches:
                self.unreadable[path] = f"matches no file ({why})"
            for match in matches:
                self.add_one(os.path.normpath(match), why, folders_allowed)
        else:
            self.add_one(os.path.normpath(path), why, folders_allowed)

    def add_one(self, path, why, folders_allowed):
        if folders_allowed and os.path.isdir(path):
            found = False
            for folder, _, names in sorted(os.walk(path)):
                for name in sorted(names):
                    self.add_file(os.path.normpath(os.path.join(folder, name)), why)
                    found = True
            if not found:
                self.unreadable[path] = f"an empty folder ({why})"
        else:
            self.add_file(path, why)


def expand(text, variables, why):
    """Replace $NAME and ${NAME} by an entry of [vars], $PDK_ROOT or $FLOW_HOME."""
    def replace(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in ("PDK_ROOT", "FLOW_HOME"):
            value = os.environ.get(name)
            if not value:
                raise NotUnderstood(f"${name} in {why} is not set in the environment")
            return value
        raise NotUnderstood(f"${name} in {why} is neither an entry of [vars] nor $PDK_ROOT or $FLOW_HOME")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", replace, text)


def load_toml(path, why, substitutes):
    try:
        with open(substitutes.get(path, path), "rb") as source:
            return tomllib.load(source)
    except OSError as error:
        raise NotUnderstood(f"cannot read {path} ({why}): {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise NotUnderstood(f"cannot parse {path}: {error}")


def read_design(inputs, path, trees):
    """Add the design description's files, and the patches that make applied to make its tree."""
    if path in inputs.unreadable:
        return
    try:
        with open(inputs.substitutes.get(path, path)) as source:
            design = json.load(source)
    except json.JSONDecodeError as error:
        raise NotUnderstood(f"cannot parse {path}: {error}")
    for key, value in walk(design, "", DESIGN_PATHS, DESIGN_VALUES):
        if key in DESIGN_VALUES:
            continue
        if key not in DESIGN_PATHS:
            raise NotUnderstood(f"key {key} of {path} not understood")
        for text in strings(value, key, path):
            inputs.add_paths(text, key, path, {}, key in FOLDER_KEYS)

    # A description in build/ was written by make into a patched copy of the
    # sources, so the patches of that copy must be given.
    if path.startswith("build" + os.sep):
        if path not in trees:
            raise NotUnderstood(f"{path} is made by make from patches, and no --tree names them")
        for patch in trees[path]:
            inputs.add_file(patch, f"patch applied to make {path}")


def pending_rows(name, substitutes):
    """The open-item rows of both pending lists whose key covers the configuration."""
    rows = []
    for path in PENDING_FILES:
        source = substitutes.get(path, path)
        if not os.path.exists(source):
            continue
        with open(source) as pending:
            for line in pending:
                words = line.split()
                if not words or words[0].startswith("#") or ":" not in words[0]:
                    continue
                pattern = words[0].split(":", 1)[0]
                if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name, pattern + "-*"):
                    rows.append(f"{path}: {line.rstrip()}")
    return rows


def record_rows(name, substitutes):
    """The configuration's rows of the record that the record check compares with."""
    source = substitutes.get(RECORD_FILE, RECORD_FILE)
    if not os.path.exists(source):
        return []
    with open(source) as record:
        lines = record.read().splitlines()
    return lines[:1] + [line for line in lines[1:] if line.split(",", 1)[0] == name]


def read_config(config, defines, trees, substitutes, version):
    """Return the Inputs of one configuration."""
    top = load_toml(config, "the configuration", substitutes)
    variables = dict(top.get("vars", {}))
    variables.update(defines)
    name = expand(top["name"], variables, f"name in {config}") if "name" in top else \
        os.path.splitext(os.path.basename(config))[0]
    inputs = Inputs(name, substitutes)

    queue = [(config, top)]
    seen = set()
    while queue:
        path, table = queue.pop(0)
        if path in seen:
            continue
        seen.add(path)
        inputs.add_file(path, "configuration" if path == config else "included")
        for key, value in table.get("vars", {}).items():
            variables.setdefault(key, value)
        for key, value in walk(table, "", CONFIG_PATHS, CONFIG_VALUES):
            if key in CONFIG_VALUES:
                continue
            if key not in CONFIG_PATHS:
                raise NotUnderstood(f"key {key} of {path} not understood")
            for text in strings(value, key, path):
                if key == "include":
                    included = os.path.normpath(expand(text, variables, f"include in {path}"))
                    queue.append((included, load_toml(included, f"included by {path}", substitutes)))
                    continue
                inputs.add_paths(text, key, path, variables, key in FOLDER_KEYS)
                if key == "design":
                    read_design(inputs, os.path.normpath(expand(text, variables, f"design in {path}")), trees)
                if key == "files.def":
                    inputs.routed = os.path.normpath(expand(text, variables, f"files.def in {path}"))

    inputs.add_text(PENDING_ITEM, "\n".join(pending_rows(name, substitutes)))
    inputs.add_text(f"{RECORD_FILE} rows", "\n".join(record_rows(name, substitutes)))
    inputs.add_text(VERSION_ITEM, version)
    return inputs


def signoff_version():
    try:
        result = subprocess.run(["signoff", "--version"], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"signoff --version did not run: {error}")
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"signoff --version failed (exit {result.returncode}): {result.stderr.strip()}")
    return result.stdout.strip()


def read_list(path):
    """Return {(configuration, item): digest} of a digest list."""
    entries = {}
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except OSError as error:
        fail(f"cannot read the digest list {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) != 3 or not re.fullmatch(r"[0-9a-f]{64}", words[1]):
            fail(f"line {number} of {path} not understood: {line}")
        entries[(words[0], words[2])] = words[1]
    return entries


def write_list(path, configs, version, run, def_digests):
    width = max(len(inputs.name) for inputs in configs)
    lines = ["# Generated by signoff/scripts/input_digests.py (make kept-verdict-digests); not edited by hand.",
             f"# Sign-off version: {version}. A GDS file is digested with the dates of its library and",
             "# structures cleared, because every write stamps them."]
    if run:
        defs = ", ".join(f"{name} {digest[:8]}" for name, digest in def_digests)
        lines += [f"# It stands for the inputs of run {run}, whose routed DEFs were:", f"# {defs}."]
    lines.append("# configuration, sha256, input")
    for inputs in configs:
        for item in sorted(inputs.digests):
            lines.append(f"{inputs.name:<{width}}  {inputs.digests[item]}  {item}")
    text = "\n".join(lines) + "\n"
    if path:
        with open(path + ".new", "w") as listing:
            listing.write(text)
        os.replace(path + ".new", path)
    else:
        sys.stdout.write(text)


def check(listing, configs, version):
    """Compare the inputs with the list; name every input that differs, is missing, new or no longer read."""
    expected = read_list(listing)
    found = {}
    problems = []
    for inputs in configs:
        for item, digest in inputs.digests.items():
            found[(inputs.name, item)] = digest
        for item, reason in inputs.unreadable.items():
            found[(inputs.name, item)] = None
            problems.append(f"MISSING {inputs.name} {item}: {reason}")
    for key in sorted(expected):
        if key not in found:
            problems.append(f"NOT READ {key[0]} {key[1]}: in the list, but no longer an input")
        elif found[key] is not None and found[key] != expected[key]:
            now = f" (now {version})" if key[1] == VERSION_ITEM else ""
            problems.append(f"DIFFERS {key[0]} {key[1]}{now}")
    for key in sorted(found):
        if key not in expected and found[key] is not None:
            problems.append(f"NEW {key[0]} {key[1]}: an input that the list lacks")
    names = ", ".join(inputs.name for inputs in configs)
    if problems:
        for problem in problems:
            print(problem)
        print(f"CHECK FAIL kept verdicts: {len(problems)} of the inputs of {names} differ from {listing}, "
              "are missing, new or no longer read")
        return 1
    print(f"CHECK PASS kept verdicts: {len(found)} inputs of {names} identical to {listing}")
    return 0


def cross_check(report_path, configs):
    """Every path that a sign-off run lists as read must be in the configuration's inputs."""
    try:
        with open(report_path) as source:
            report = json.load(source)
        name = report["name"]
        listed = report["inputs"]
    except (OSError, json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"cannot read the name and inputs of {report_path}: {error}")
    ours = [inputs for inputs in configs if inputs.name == name]
    if not ours:
        fail(f"{report_path} is a run of {name}, which is not among the configurations given")
    known = set(ours[0].digests) | set(ours[0].unreadable)
    absent = sorted(path for path in listed if os.path.normpath(path) not in known)
    same = 0
    for path in sorted(listed):
        digest = ours[0].digests.get(os.path.normpath(path))
        if digest == listed[path]:
            same += 1
        elif digest is not None:
            cleared = ", whose digest here has its dates cleared" if path.lower().endswith(".gds") else ""
            print(f"NOTE {name} {path}: sha256 {listed[path][:12]} in the run, {digest[:12]} now{cleared}")
    for path in absent:
        print(f"ABSENT {name} {path}: read by the run, not in the list")
    if absent:
        print(f"CHECK FAIL input list of {name}: {len(absent)} of {len(listed)} inputs of {report_path} not in it")
        return 1
    print(f"CHECK PASS input list of {name}: all {len(listed)} inputs of {report_path} are in it "
          f"({same} with the same sha256 now, {len(known)} inputs listed)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("configs", nargs="+", metavar="CONFIG", help="sign-off configuration, signoff/NAME.toml")
    parser.add_argument("--tree", nargs=2, action="append", default=[], metavar=("DESIGN", "PATCHES"),
                        help="a design description that make writes into a patched copy, and the patches "
                             "applied, in one space-separated argument")
    parser.add_argument("--define", "-D", action="append", default=[], metavar="NAME=VALUE",
                        help="an entry of [vars], as signoff run -D gives it")
    parser.add_argument("--substitute", action="append", default=[], metavar="PATH=COPY",
                        help="digest COPY in place of PATH, to show the check failing without touching PATH")
    parser.add_argument("--out", help="write the list here (default: standard output)")
    parser.add_argument("--run", help="the sign-off run whose inputs the list stands for, named in its header")
    parser.add_argument("--def-prefix", action="append", default=[], metavar="NAME=PREFIX",
                        help="refuse to write the list unless the routed DEF of NAME has this sha256 prefix")
    parser.add_argument("--check", metavar="LIST", help="compare the inputs with this list instead of writing one")
    parser.add_argument("--against", metavar="REPORT",
                        help="a sign-off run's report.json; every input that it lists must be in ours")
    args = parser.parse_args()

    defines = dict(item.split("=", 1) for item in args.define if "=" in item)
    if len(defines) != len(args.define):
        fail("--define takes NAME=VALUE")
    trees = {}
    for design, patches in args.tree:
        trees[os.path.normpath(design)] = [os.path.normpath(patch) for patch in patches.split()]
        if not trees[os.path.normpath(design)]:
            fail(f"--tree {design} names no patch")
    substitutes = {}
    for item in args.substitute:
        if "=" not in item:
            fail("--substitute takes PATH=COPY")
        path, copy = item.split("=", 1)
        substitutes[os.path.normpath(path)] = copy

    version = signoff_version()
    configs = []
    try:
        for config in args.configs:
            configs.append(read_config(os.path.normpath(config), defines, trees, substitutes, version))
    except NotUnderstood as error:
        fail(str(error))
    if len({inputs.name for inputs in configs}) != len(configs):
        fail("two configurations have the same name")
    for path in substitutes:
        if path in PENDING_FILES or path == RECORD_FILE:
            continue
        if not any(path in inputs.digests or path in inputs.unreadable for inputs in configs):
            fail(f"--substitute names {path}, which no configuration reads")

    if args.against:
        sys.exit(cross_check(args.against, configs))
    if args.check:
        sys.exit(check(args.check, configs, version))

    unreadable = [(inputs.name, path, reason) for inputs in configs for path, reason in inputs.unreadable.items()]
    for name, path, reason in unreadable:
        print(f"MISSING {name} {path}: {reason}")
    if unreadable:
        fail(f"inputs that cannot be read: {len(unreadable)}, so no list is written")

    # routed DEFs of the run
    if any("=" not in item for item in args.def_prefix):
        fail("--def-prefix takes NAME=PREFIX")
    prefixes = dict(item.split("=", 1) for item in args.def_prefix)
    unknown = set(prefixes) - {inputs.name for inputs in configs}
    if unknown:
        fail(f"--def-prefix names {', '.join(sorted(unknown))}, which is not among the configurations given")
    def_digests = []
    for inputs in configs:
        if inputs.name not in prefixes:
            continue
        digest = inputs.digests.get(inputs.routed)
        if digest is None or not digest.startswith(prefixes[inputs.name]):
            fail(f"the routed DEF of {inputs.name} ({inputs.routed}) is {digest}, not run {args.run}'s "
                 f"{prefixes[inputs.name]}")
        def_digests.append((inputs.name, digest))
    write_list(args.out, configs, version, args.run, def_digests)


if __name__ == "__main__":
    main()
