#!/usr/bin/env python3
"""No SRAM enable in the run proper of +test=idle: every memory's last access lies before the window.

Reads the log of the bench run with the enable monitors of tests/power/memory_duty.sv bound in.
"""
import argparse
import re
import sys

KINDS = {"fakeram_256x128": 2, "fakeregfile_128x64": 2, "fakeregfile_64x64": 1}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--engines", type=int, required=True)
    args = parser.parse_args()

    text = open(args.log).read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        print(f"FAIL  {args.log}: the run did not pass")
        return 1
    start = re.findall(r"^FIGURE window_start_ns (\S+)$", text, re.M)
    end = re.findall(r"^FIGURE window_end_ns (\S+)$", text, re.M)
    if len(start) != 1 or len(end) != 1:
        print(f"FAIL  {args.log}: {len(start)} window starts and {len(end)} window ends, one of each expected")
        return 1
    start_ns, end_ns = float(start[0]), float(end[0])
    if end_ns <= start_ns:
        print(f"FAIL  window {start_ns} to {end_ns} ns")
        return 1

    accesses = re.findall(r"^LAST_ACCESS (\S+) (\S+) (\S+)$", text, re.M)
    counts = {kind: 0 for kind in KINDS}
    late = []
    for kind, instance, last in accesses:
        if kind not in counts:
            print(f"FAIL  unknown memory kind {kind} at {instance}")
            return 1
        counts[kind] += 1
        if float(last) >= start_ns:
            late.append(f"{instance} ({kind}) enabled at {float(last):.3f} ns")
    failures = 0
    for kind, each in KINDS.items():
        if counts[kind] != each * args.engines:
            print(f"FAIL  {counts[kind]} instances of {kind} seen, {each * args.engines} expected")
            failures += 1
    for line in late[:10]:
        print(f"FAIL  {line}")
    if late:
        print(f"FAIL  {len(late)} memories enabled in the idle window {start_ns:.3f} to {end_ns:.3f} ns")
        failures += 1
    else:
        print(f"pass  no enable of {len(accesses)} memories in the idle window {start_ns:.3f} to {end_ns:.3f} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
