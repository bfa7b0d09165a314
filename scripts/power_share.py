#!/usr/bin/env python3
"""Idle and two-busy shares of standard-cell power against the full-load run."""

import argparse
import json
import re
import sys
from pathlib import Path

IDLE_SHARE_PCT = 15.0
TWO_BUSY_SHARE_PCT = 45.0
ANNOTATED_PCT = 95.0
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")
ENABLE_PINS = ("ce_in", "ren_in", "wen_in")
RUNS = ("idle", "two_busy", "workload")
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


class Failed(Exception):
    pass


def macro_instances(netlist):
    text = Path(netlist).read_text()
    pattern = rf"^\s*({'|'.join(MACROS)})\s+(\\\S+|\S+)\s*\("
    return sorted(name.lstrip("\\") for _, name in re.findall(pattern, text, re.M))


def read_window(log):
    text = Path(log).read_text()
    for line in text.splitlines():
        if re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed", line):
            raise Failed(f"{log}: the run failed before its window closed: {line.strip()}")
    found = re.search(r"^POWER WINDOW (\S+) (\S+) ns, (\d+) clk cycles, (\d+) of (\d+) slices done, "
                      r"engine (\d+), (\d+) mismatches", text, re.M)
    if not found:
        raise Failed(f"{log}: no POWER WINDOW line, so the window never closed")
    start, end = float(found.group(1)), float(found.group(2))
    cycles, done, total, engine, mismatches = (int(value) for value in found.group(3, 4, 5, 6, 7))
    if end <= start or done != total:
        raise Failed(f"{log}: window {start} to {end} ns with {done} of {total} slices done")
    if mismatches:
        raise Failed(f"{log}: the engine netlist's outputs differ from engine {engine}'s in {mismatches} cycles")
    return start, end, cycles, engine


# The activity file is written as the simulator's tracer lays it out: one NET entry a line,
# INSTANCE and NET groups opened on a line of their own and closed by a lone parenthesis.
NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(.*)\(TC (\d+)\)\)\s*$")


def rewrite_activity(source, target, start_ns, end_ns, kept):
    """The tracer counts DURATION and T0 from time zero although it opens at the window, so both
    are set to the window's length here. Returns the children of every instance path, and the
    nets of the paths that end in a name of kept."""
    children = {}
    scopes = {}
    path = []
    kinds = []
    length = None
    timescale_ps = None
    # the reader takes no '/' inside a name, so instances and nets named so in a flattened
    # level are left out, and their pins get the activity that report_power propagates
    skipped = 0
    skip_depth = 0
    with open(source) as stream, open(target, "w") as out:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if skip_depth:
                if stripped.startswith("(INSTANCE "):
                    skip_depth += 1
                elif stripped == "(NET":
                    skip_depth += 1
                elif stripped == ")":
                    skip_depth -= 1
                continue
            if stripped.startswith("(INSTANCE ") and "/" in stripped:
                skipped += 1
                skip_depth = 1
                continue
            if NET_LINE.match(line) and "/" in NET_LINE.match(line).group(2):
                continue
            if stripped.startswith("(TIMESCALE"):
                found = re.match(r"\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$", stripped)
                if not found:
                    raise Failed(f"{source}:{number}: unread timescale {stripped}")
                timescale_ps = int(found.group(1)) * UNITS_PS[found.group(2)]
            elif stripped.startswith("(DURATION"):
                if timescale_ps is None:
                    raise Failed(f"{source}:{number}: DURATION before TIMESCALE")
                recorded = int(re.match(r"\(DURATION (\d+)\)$", stripped).group(1))
                if abs(recorded * timescale_ps - end_ns * 1e3) > timescale_ps:
                    raise Failed(f"{source}: DURATION {recorded} does not end at the window's {end_ns} ns")
                length = round((end_ns - start_ns) * 1e3 / timescale_ps)
                line = f"(DURATION {length})\n"
            elif stripped.startswith("(INSTANCE "):
                name = stripped.split(None, 1)[1]
                children.setdefault("/".join(path), set()).add(name)
                path.append(name)
                kinds.append("instance")
            elif stripped == "(NET":
                kinds.append("net")
            elif stripped == ")":
                if kinds and kinds.pop() == "instance":
                    path.pop()
            elif NET_LINE.match(line):
                indent, name, _, high, middle, toggles = NET_LINE.match(line).groups()
                if length is None or not kinds or kinds[-1] != "net":
                    raise Failed(f"{source}:{number}: net outside a NET group")
                if int(high) > length:
                    raise Failed(f"{source}:{number}: {name} is high for {high}, longer than the window's {length}")
                if path and path[-1] in kept:
                    scopes.setdefault("/".join(path), {})[name.replace("\\", "")] = (int(high), int(toggles))
                line = f"{indent}({name} (T0 {length - int(high)}) (T1 {high}){middle}(TC {toggles}))\n"
            elif not (stripped.startswith("//") or stripped in ("(SAIFILE",) or re.match(
                    r'\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DESIGN|DATE|VENDOR|VERSION) ', stripped)):
                raise Failed(f"{source}:{number}: unread line {stripped[:80]}")
            out.write(line)
    if length is None:
        raise Failed(f"{source}: no DURATION")
    if skipped:
        print(f"note: {skipped} instances with '/' in their names left out of the activity")
    return children, scopes, length


def engine_scope(children, engine_macros):
    found = [scope for scope, names in children.items() if engine_macros and set(engine_macros) <= names]
    if len(found) != 1:
        raise Failed(f"{len(found)} engine netlists found in the activity, 1 expected: {found}")
    return found[0]


def window(args):
    start, end, cycles, engine = read_window(args.log)
    engine_macros = macro_instances(args.engine_netlist)
    if len(engine_macros) != 5:
        raise Failed(f"{args.engine_netlist}: {len(engine_macros)} memory instances, 5 expected")
    top_macros = macro_instances(args.top_netlist)
    children, scopes, length = rewrite_activity(args.activity, args.out, start, end,
                                                {"dut", *engine_macros, *top_macros})
    shadow = engine_scope(children, engine_macros)
    dut = args.design_scope
    if dut not in children:
        raise Failed(f"no scope {dut} in the activity")

    # the window is checked against the clock at the design's port
    clock = scopes.get(dut, {}).get("clk")
    if clock is None:
        raise Failed(f"no activity of clk at {dut}")
    if abs(clock[1] - 2 * cycles) > 2:
        raise Failed(f"clk toggles {clock[1]} times in a window of {cycles} cycles")
    print(f"{args.run}: engine {engine}, window {start:.3f} to {end:.3f} ns, {cycles} clk cycles")

    rows = [(f"engine{engine}", shadow)] + [("top", dut)] * (engine == 0)
    Path(args.scopes).write_text("".join(f"{label} {scope} {args.run}\n" for label, scope in rows))

    if not args.check_enables:
        return 0
    places = [f"{shadow}/{name}" for name in engine_macros] + [f"{dut}/{name}" for name in top_macros] * (engine == 0)
    asserted = []
    for place in places:
        nets = scopes.get(place)
        if nets is None:
            raise Failed(f"memory {place} has no activity")
        enables = [pin for pin in ENABLE_PINS if pin in nets]
        if not enables:
            raise Failed(f"memory {place} has none of {', '.join(ENABLE_PINS)} in the activity")
        asserted += [f"{place}/{pin} high for {nets[pin][0]} of {length}" for pin in enables if nets[pin] != (0, 0)]
    if asserted:
        for text in asserted[:10]:
            print(f"FAIL  {text}")
        print(f"FAIL  SRAM enable asserted in the {args.run} window at {len(asserted)} pins of engine {engine}")
        return 1
    print(f"pass  no SRAM enable asserted in the {args.run} window, engine {engine} ({len(places)} memories)")
    return 0


def cell_power(path):
    groups = json.loads(Path(path).read_text())
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise Failed(f"{path}: groups {sorted(groups)}")
    power = {part: sum(groups[group][part] for group in ("Sequential", "Combinational", "Clock"))
             for part in ("internal", "switching", "leakage", "total")}
    if abs(power["total"] + groups["Macro"]["total"] + groups["Pad"]["total"] - groups["Total"]["total"]) \
            > 0.01 * groups["Total"]["total"]:
        raise Failed(f"{path}: the groups do not add up to the total")
    return power


def annotation(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*(\S+)\s+(\d+)\s*$", line)
        if found:
            counts[found.group(1)] = int(found.group(2))
    if "unannotated" not in counts:
        raise Failed(f"{path}: no count of unannotated pins")
    return counts


def sim_netlist(args):
    """A copy of a netlist for the simulator, which takes no net named as an instance is. Layout
    names its delay buffers after the nets that they drive; the nets are renamed, so that the
    instances keep the names that power analysis reads."""
    text = Path(args.netlist).read_text()
    statements = text.split(";")
    wires = set()
    instances = set()
    for statement in statements:
        declared = re.match(r"\s*(?:wire|input|output|inout)\b(?:\s*\[[^]]*\])?\s*(.*)$", statement, re.S)
        if declared:
            wires.update(name.strip() for name in declared.group(1).split(","))
            continue
        instance = re.match(r"\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(", statement)
        if instance:
            instances.add(instance.group(1))
    clashes = wires & instances
    if clashes:
        pattern = re.compile(r"(?<![\w\\$])(" + "|".join(sorted(map(re.escape, clashes))) + r")(?![\w$])")
        for index, statement in enumerate(statements):
            instance = re.match(r"(\s*[A-Za-z_]\w*\s+[A-Za-z_]\w*\s*\()(.*)$", statement, re.S)
            if instance and not re.match(r"\s*(wire|input|output|inout|module)\b", statement):
                statements[index] = instance.group(1) + pattern.sub(r"\1_net", instance.group(2))
            else:
                statements[index] = pattern.sub(r"\1_net", statement)
    Path(args.out).write_text(";".join(statements))
    print(f"{args.netlist}: {len(clashes)} nets renamed for the simulator")
    return 0


def judge(args):
    folder = Path(args.folder)
    failures = 0
    totals = {}
    labels = ["top"] + [f"engine{index}" for index in range(args.engines)]
    for level in ("engine", "top"):
        parasitics = (folder / f"{level}.parasitics").read_text().strip()
        if parasitics == "none":
            print(f"FAIL  the {level} level was measured without parasitics, so its figures are estimates")
            failures += 1
    print(f"{'run':<10} {'level':<9} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>10} {'annotated':>10}")
    for run in RUNS:
        totals[run] = 0.0
        for label in labels:
            power = cell_power(folder / f"{run}.{label}.json")
            counts = annotation(folder / f"{run}.{label}.annotation")
            annotated = sum(value for key, value in counts.items() if key != "unannotated")
            share = 100.0 * annotated / max(1, annotated + counts["unannotated"])
            print(f"{run:<10} {label:<9} {1e3 * power['internal']:>12.4f} {1e3 * power['switching']:>13.4f} "
                  f"{1e3 * power['leakage']:>11.4f} {1e3 * power['total']:>10.4f} {share:>9.1f}%")
            if share < ANNOTATED_PCT:
                print(f"FAIL  {run} {label}: {share:.1f}% of pins annotated from the simulation, {ANNOTATED_PCT}% needed")
                failures += 1
            totals[run] += power["total"]

    full = totals["workload"]
    if not full > 0:
        raise Failed(f"full-load standard-cell power is {full}")
    for run, limit in (("idle", IDLE_SHARE_PCT), ("two_busy", TWO_BUSY_SHARE_PCT)):
        share = 100.0 * totals[run] / full
        passed = share <= limit
        print(f"{'pass' if passed else 'FAIL'}  {run} standard-cell power {1e3 * totals[run]:.3f} mW is {share:.1f}% "
              f"of full load {1e3 * full:.3f} mW (at most {limit:.0f}%)")
        failures += not passed
    print(f"power shares: {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("window", help="set a run's activity to its window and find the levels in it")
    step.add_argument("--run", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--activity", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--scopes", required=True)
    step.add_argument("--engine-netlist", required=True)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--design-scope", default="power_window/bench/dut")
    step.add_argument("--check-enables", action="store_true")

    step = commands.add_parser("sim-netlist", help="a netlist copy that the simulator takes")
    step.add_argument("--netlist", required=True)
    step.add_argument("--out", required=True)

    step = commands.add_parser("judge", help="shares of the measured runs")
    step.add_argument("--folder", required=True)
    step.add_argument("--engines", type=int, required=True)

    args = parser.parse_args()
    try:
        return {"window": window, "sim-netlist": sim_netlist, "judge": judge}[args.command](args)
    except (Failed, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
