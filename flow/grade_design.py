#!/usr/bin/env python3
"""Write a speed grade's design descriptions from the 83.3 MHz ones.

A grade is the same design at another core period. Its description is the
base's with clk's period and target changed, and, for the change order, its
patched sources taken from the grade's own build folder. The files written
here are committed; `make grade-designs-check` rebuilds them and fails on
any difference.
"""
import argparse
import json
import sys


def grade(source, period, build_from, build_to):
    with open(source) as handle:
        design = json.load(handle)
    found = 0
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period
            clock["target_ns"] = period
            found += 1
    if found != 1:
        sys.exit(f"{source}: {found} clk entries, expected one")
    if build_from:
        if not all(name.startswith(build_from) for name in design["files"]):
            sys.exit(f"{source}: not every source lies under {build_from}")
        design = move(design, build_from, build_to)
    return design


def move(value, build_from, build_to):
    """Every path under build_from, in sources, bench and flow alike."""
    if isinstance(value, str):
        return build_to + value[len(build_from):] if value.startswith(build_from) else value
    if isinstance(value, list):
        return [move(item, build_from, build_to) for item in value]
    if isinstance(value, dict):
        return {key: move(item, build_from, build_to) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--build-from", default="")
    parser.add_argument("--build-to", default="")
    args = parser.parse_args()
    design = grade(args.source, args.period, args.build_from, args.build_to)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
