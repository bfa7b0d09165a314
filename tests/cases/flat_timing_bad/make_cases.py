#!/usr/bin/env python3
"""Write broken copies of the flat timing inputs, each with one known fault."""

import argparse
import re
import sys


def cut_spef(source, target):
    # whole net sections are kept, so the reader takes the file and only the count of nets
    # without parasitics can tell
    text = open(source).read()
    first = text.index("*D_NET")
    ends = [match.end() for match in re.finditer(r"^\*END\s*$", text, re.M)]
    if len(ends) < 2:
        sys.exit(f"{source}: fewer than two nets")
    keep = ends[len(ends) // 2 - 1]
    open(target, "w").write(text[:keep] + "\n")
    print(f"{target}: {len(ends) // 2} of {len(ends)} nets, from {first} to {keep} of {len(text)} characters")


def engine_instance(text, module, instance):
    pattern = re.compile(rf"^(\s*){re.escape(module)}\s+(\\{re.escape(instance)}\s|{re.escape(instance)}\s)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no instance {instance} of {module}")
    end = text.index(");", match.end())
    return match, end


def rename_engine(source, target, module, instance):
    text = open(source).read()
    match, _ = engine_instance(text, module, instance)
    start = match.start() + len(match.group(1))
    text = text[:start] + f"{module}_unbuilt" + text[start + len(module):]
    open(target, "w").write(text)
    print(f"{target}: {instance} is an instance of {module}_unbuilt")


def misdrive_engine_clock(source, target, module, instance, pin, other):
    # the clock pin goes onto a driven data net, so that the netlist still links cleanly
    text = open(source).read()
    match, end = engine_instance(text, module, instance)
    ports = text[match.end():end]
    found = re.search(rf"\.{re.escape(other)}\(\s*([^()]*?)\s*\)", ports)
    if not found:
        sys.exit(f"{instance}: no connection of {other}")
    cut, count = re.subn(rf"\.{re.escape(pin)}\(\s*[^()]*?\s*\)", f".{pin}({found.group(1)})", ports)
    if count != 1:
        sys.exit(f"{instance}: {count} connections of {pin}")
    open(target, "w").write(text[:match.end()] + cut + text[end:])
    print(f"{target}: {instance}/{pin} is on {found.group(1)}, the net of {other}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["spef_cut", "unlinked", "clock_on_data"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--module", default="cabac_engine")
    parser.add_argument("--instance", default="g_engine[3].u_engine")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--other", default="clk_en")
    args = parser.parse_args()
    if args.case == "spef_cut":
        cut_spef(args.source, args.target)
    elif args.case == "unlinked":
        rename_engine(args.source, args.target, args.module, args.instance)
    else:
        misdrive_engine_clock(args.source, args.target, args.module, args.instance, args.pin, args.other)


if __name__ == "__main__":
    main()
