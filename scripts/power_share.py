#!/usr/bin/env python3
"""Idle and two-busy shares of standard-cell power against the full-load run.

Each level's standard-cell power on each run is read from a report of the sign-off command's power
check on the final layout (signoff/power/RUN.toml gives the run and its window). The engine's check
measures the engine at instance 0 of the top's bench, so each copy is counted as that one:

  full load  top(workload) + N * engine(workload)          every engine decodes
  idle       top(idle)     + N * engine(idle)              no slice queued
  two busy   top(two_busy) + 2 * engine(two_busy)          engines 0 and 1 decode
                           + (N - 2) * engine(idle)        the others have no slice, as in idle

Standard-cell power is the check's total less its macro and pad power. Every report must come from
the slow corner, at which the specification sets its targets.
"""

import argparse
import json
import re
import sys

CORNER = "SS"
IDLE_SHARE_PCT = 15.0
TWO_BUSY_SHARE_PCT = 45.0
RUNS = ("idle", "two_busy", "workload")
LEVELS = ("ENGINE", "TOP")


class Failed(Exception):
    pass


def figure(figures, name, where):
    entry = figures.get(name)
    if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
        raise Failed(f"{where}: no figure {name}")
    return float(entry["value"])


def cell_power(label, run, path):
    where = f"{label} {run}"
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failed(f"{where}: {path} unread: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise Failed(f"{where}: {path} has no power check")
    if check.get("status") != "pass":
        raise Failed(f"{where}: the power check says {check.get('status')}")
    texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    found = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", texts[0]) if len(texts) == 1 else None
    if not found:
        raise Failed(f"{where}: no total item naming the run")
    if found.group(1) != f"test={run}":
        raise Failed(f"{where}: the power check measured {found.group(1)}")
    if found.group(3) != CORNER:
        raise Failed(f"{where}: the power check ran at corner {found.group(3)}, not {CORNER}")
    figures = check.get("figures", {})
    total = figure(figures, "power_mw", where)
    macro = figure(figures, "macro_power_mw", where)
    pad = figure(figures, "pad_power_mw", where)
    window = figure(figures, "workload_ns", where)
    if not window > 0:
        raise Failed(f"{where}: window of {window} ns")
    cells = total - macro - pad
    if not cells > 0:
        raise Failed(f"{where}: standard-cell power {cells} mW")
    return {"cells": cells, "macro": macro, "window": window, "mode": found.group(2), "corner": found.group(3)}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL:RUN=REPORT",
                        help="a power report for each of ENGINE and TOP on each of idle, two_busy and workload")
    args = parser.parse_args()

    try:
        reports = {}
        for entry in args.report:
            found = re.match(r"^(\w+):(\w+)=(.+)$", entry)
            if not found or found.group(1) not in LEVELS or found.group(2) not in RUNS:
                raise Failed(f"unread --report {entry}")
            reports[found.group(1), found.group(2)] = found.group(3)
        missing = [f"{level}:{run}" for level in LEVELS for run in RUNS if (level, run) not in reports]
        if missing:
            raise Failed(f"no report for {', '.join(missing)}")
        if args.engines < 2:
            raise Failed(f"{args.engines} engines, at least 2 needed for the two-busy run")

        failures = 0
        power = {}
        print(f"{'level':<7} {'run':<9} {'window ns':>10} {'cells mW':>9} {'macros mW':>10}  corner")
        for level in LEVELS:
            for run in RUNS:
                try:
                    power[level, run] = cell_power(level, run, reports[level, run])
                except Failed as error:
                    print(f"FAIL  {error}")
                    failures += 1
                    continue
                entry = power[level, run]
                print(f"{level:<7} {run:<9} {entry['window']:>10.1f} {entry['cells']:>9.3f} {entry['macro']:>10.3f}  "
                      f"{entry['corner']}, mode {entry['mode']}")
        if failures:
            raise Failed(f"{failures} reports unread")

        engines = args.engines
        totals = {
            "workload": power["TOP", "workload"]["cells"] + engines * power["ENGINE", "workload"]["cells"],
            "idle": power["TOP", "idle"]["cells"] + engines * power["ENGINE", "idle"]["cells"],
            "two_busy": power["TOP", "two_busy"]["cells"] + 2 * power["ENGINE", "two_busy"]["cells"]
                        + (engines - 2) * power["ENGINE", "idle"]["cells"],
        }
        full = totals["workload"]
        print(f"full load standard-cell power {full:.3f} mW ({engines} engines)")
        for run, limit in (("idle", IDLE_SHARE_PCT), ("two_busy", TWO_BUSY_SHARE_PCT)):
            share = 100.0 * totals[run] / full
            passed = share <= limit
            print(f"{'pass' if passed else 'FAIL'}  {run} standard-cell power {totals[run]:.3f} mW is {share:.1f}% "
                  f"of full load (at most {limit:.0f}%)")
            failures += not passed
        print(f"power shares: {failures} failures")
        return 1 if failures else 0
    except Failed as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
