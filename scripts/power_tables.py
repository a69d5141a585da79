# Readers of the sign-off power tables and the stage cell lists
import json
import os
import re
import sys
import tomllib

TOOL = os.path.basename(sys.argv[0]).removesuffix(".py")


def say(message):
    print(f"{TOOL}: {message}", flush=True)


def fail(message):
    print(f"{TOOL}: FAIL, {message}", flush=True)
    sys.exit(1)


def open_input(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return open(path)


def read_figures(path, names):
    with open_input(path) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    say(f"read {len(names)} figures of {report.get('name', '?')} from {path}")
    return figures


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open_input(path) as source:
        first = source.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path} line 1 is not the header {' '.join(header)}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            name, cell = fields[0], fields[1]
            try:
                total = float(fields[5])
                for field in fields[2:5]:
                    float(field)
            except ValueError:
                fail(f"{path} line {number} holds a power that is not a number")
            if name in instances:
                fail(f"{path} line {number} repeats instance {name}")
            instances[name] = (cell, total)
    if not instances:
        fail(f"{path} holds no instances")
    say(f"read {len(instances)} instances from {path}")
    return instances


def read_clock_groups(path, instances):
    groups = {"clock": set(), "sequential": set()}
    clocks = 0
    finished = False
    with open_input(path) as source:
        for number, line in enumerate(source, start=1):
            words = line.split()
            if finished:
                fail(f"{path} line {number} follows SCRIPT FINISHED")
            if len(words) == 3 and words[0] == "GROUP" and words[1] in groups:
                if words[2] not in instances:
                    fail(f"{path} line {number} names {words[2]}, which the power table lacks")
                groups[words[1]].add(words[2])
            elif len(words) == 4 and words[0] == "CLOCK":
                clocks += 1
            elif words == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                fail(f"{path} line {number} is not understood: {line.strip()[:80]}")
    if not finished:
        fail(f"{path} does not end with SCRIPT FINISHED")
    say(f"read {len(groups['clock'])} clock-network and {len(groups['sequential'])} sequential "
        f"instances of {clocks} clocks from {path}")
    return groups["clock"], groups["sequential"]


# Return the stages in flow order, each instance's first stage and the last stage's masters
def read_stages(paths):
    stages = []
    first = {}
    masters = {}
    for path in paths:
        stage = os.path.basename(path).removesuffix(".txt")
        masters = {}
        count = None
        with open_input(path) as source:
            for number, line in enumerate(source, start=1):
                words = line.split()
                if count is not None:
                    fail(f"{path} line {number} follows the END line")
                if len(words) == 2 and words[0] == "END":
                    count = int(words[1]) if words[1].isdigit() else -1
                elif len(words) == 2:
                    masters[words[0]] = words[1]
                    first.setdefault(words[0], stage)
                else:
                    fail(f"{path} line {number} is not understood: {line.strip()[:80]}")
        if count != len(masters):
            fail(f"{path} is cut short: {len(masters)} instances against its END line")
        say(f"read {len(masters)} instances of stage {stage}")
        stages.append(stage)
    if not stages:
        fail("no stage cell lists given")
    return stages, first, masters


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    block = []
    with open_input(path) as source:
        for number, line in enumerate(source, start=1):
            line = line.rstrip("\n")
            if block or line.startswith("foreach "):
                block.append(line)
                continue
            match = entry.match(line)
            if not match:
                fail(f"{path} line {number} is not understood: {line[:80]}")
            # Names keep the Tcl escapes of brackets, which the timer's names lack
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path} line {number} holds an activity that is not a number")
    # The lines after the table apply it, and must close every brace they open
    text = "\n".join(block)
    if not block or text.count("{") != text.count("}"):
        fail(f"{path} does not end with a complete annotation block")
    say(f"read the activity of {len(activity)} pins and ports from {path}")
    return activity


def read_macro_allowance(path):
    with open_input(path) as source:
        try:
            limits = tomllib.loads(source.read())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} is not TOML: {error}")
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict) or not allowance:
        fail(f"{path} has no [power.macro_mw] table")
    return allowance


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "demod (top level)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def family_of(master):
    return re.sub(r"_\d+$", "", master.split("__")[-1])


# Name the kind of a cell that the layout flow added, from its name
def kind_of(name, master):
    if "." in name:
        return f"{family_of(master)} named after a netlist cell"
    kind = re.match(r"[^0-9]*", name).group(0).rstrip("_")
    return kind or family_of(master)
