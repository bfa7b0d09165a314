"""SRAM power for the IR analysis: the specification's estimates scaled by enable duty."""
import argparse
import collections
import re
import sys

# mW at 800 MHz with the enable high every cycle (specification, power targets)
ESTIMATE_MW = {"fakeram_256x128": 2.0, "fakeregfile_128x64": 1.2, "fakeregfile_64x64": 0.9}

parser = argparse.ArgumentParser()
parser.add_argument("log")
args = parser.parse_args()

duties = collections.defaultdict(list)
for line in open(args.log):
    match = re.match(r"DUTY (\S+) (\S+) (\d+) (\d+)$", line.strip())
    if match:
        kind, instance, active, total = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if total == 0:
            sys.exit(f"no core cycles counted for {instance}")
        duties[kind].append((active / total, instance))

missing = set(ESTIMATE_MW) - set(duties)
if missing:
    sys.exit(f"no duty for {', '.join(sorted(missing))} in {args.log}")

print(f"{'memory':20} {'instances':>9} {'mean duty':>9} {'max duty':>9} {'mW':>7}")
for kind in sorted(ESTIMATE_MW):
    values = sorted(duties[kind])
    mean = sum(value for value, _ in values) / len(values)
    top = values[-1][0]
    print(f"{kind:20} {len(values):9d} {mean:9.3f} {top:9.3f} {ESTIMATE_MW[kind] * top:7.3f}")
print("macro_mw at the highest duty of each kind:")
for kind in sorted(ESTIMATE_MW):
    print(f"macro_mw.{kind} = {ESTIMATE_MW[kind] * max(value for value, _ in duties[kind]):.3f}")
