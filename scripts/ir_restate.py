#!/usr/bin/env python3
"""Static IR drop of both levels, added per rail and restated at 1.25 times full-load power."""

import argparse
import json
import re
import sys

LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
LEVELS = {"engine": ("cabac_engine", 0.4), "top": ("cabac_top", 2.0)}


class Failed(Exception):
    pass


def rail_drops(path, name):
    """Drop in percent of the supply on each rail, from the items of the report's ir check."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failed(f"{path}: {error}")
    if report.get("name") != name:
        raise Failed(f"{path}: report of {report.get('name')!r}, {name} expected")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Failed(f"{path}: no ir check in the report")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        found = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise Failed(f"{path}: no drop measured on {rail}: {item.get('text')!r}")
        drops[rail] = float(found.group(1))
    if not drops:
        raise Failed(f"{path}: the ir check has no drop item ({check.get('status')}: {'; '.join(check.get('notes', []))})")

    # the report's own figure is the worst rail
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise Failed(f"{path}: no figure ir_drop_pct")
    if abs(max(drops.values()) - figure) > 1e-4 * max(1.0, abs(figure)):
        raise Failed(f"{path}: figure ir_drop_pct {figure} is not the worst rail {max(drops.values())}")
    return drops, check.get("status")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="report.json of the engine's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    args = parser.parse_args()

    try:
        levels = {level: rail_drops(getattr(args, level), name) for level, (name, _) in LEVELS.items()}
        rails = sorted(set(levels["engine"][0]) | set(levels["top"][0]))
        missing = [f"{rail} at the {level}" for rail in rails for level in LEVELS if rail not in levels[level][0]]
        if missing:
            raise Failed(f"no drop for {', '.join(missing)}")
    except Failed as error:
        print(f"FAIL  {error}")
        return 1

    for level, (name, share) in LEVELS.items():
        drops, status = levels[level]
        print(f"{name}: ir check {status}, worst rail {max(drops.values()):.4g}% at full load (own share {share}%)")

    failures = 0
    print(f"{'rail':<8} {'engine %':>9} {'top %':>8} {'sum %':>8} {'x1.25 %':>9}")
    for rail in rails:
        engine = levels["engine"][0][rail]
        top = levels["top"][0][rail]
        restated = LOAD_FACTOR * (engine + top)
        passed = restated <= LIMIT_PCT
        failures += not passed
        print(f"{rail:<8} {engine:>9.4f} {top:>8.4f} {engine + top:>8.4f} {restated:>9.4f}  "
              f"{'pass' if passed else 'FAIL'} (at most {LIMIT_PCT}%)")
    print(f"ir restated: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
