# ============================================================================
# walk_bench.py : bench copy with another rclk period, and its runs
# ============================================================================

import argparse
import difflib
import json
import re
import shlex
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Clock block of the bench
# ----------------------------------------------------------------------------
# Only the half period inside this block changes. Any other shape of the
# block, or a second copy of it, stops the derivation.
RCLK_BLOCK = re.compile(
    r"(rclk = 1'b0;\s*\n\s*#7\.3;\s*\n\s*forever begin\s*\n\s*#)25\.0(;\s*\n\s*rclk = ~rclk;)")
RCLK_TOGGLE = re.compile(r"\brclk\s*=\s*~\s*rclk\s*;")

# Bench delays are taken on a 1 ps grid
PRECISION_NS = 0.001


def fail(text):
    print(f"walk_bench: ERROR, {text}", file=sys.stderr)
    sys.exit(1)


def half_period_text(period_ns):
    half = period_ns / 2.0
    steps = round(half / PRECISION_NS)
    if steps <= 0 or abs(steps * PRECISION_NS - half) > PRECISION_NS * 1e-6:
        fail(f"half of {period_ns} ns is not on the {PRECISION_NS * 1000:.0f} ps grid of the bench")
    text = f"{steps * PRECISION_NS:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def load_design(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run is named after its plusargs: the test alone, other words as key-value
def run_name(entry):
    words = []
    for word in shlex.split(entry):
        key, _, value = word.lstrip("+").partition("=")
        words.append(value if key == "test" else f"{key}-{value}" if value else key)
    return "_".join(words)


def runs(design):
    table = {}
    for entry in design["bench"]["plusargs"]:
        name = run_name(entry)
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", name) or name in table:
            fail(f"plusargs '{entry}' give no usable or a repeated run name '{name}'")
        table[name] = entry
    return table


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------
def bench_file(design):
    top = design["bench"]["top"]
    found = [name for name in design["bench"]["files"]
             if Path(name).is_file()
             and re.search(rf"^\s*module\s+{re.escape(top)}\b", Path(name).read_text(), re.M)]
    if len(found) != 1:
        fail(f"module {top} found in {len(found)} bench files, expected one")
    return found[0]


def derive(design, period_ns, monitor, out, source=None):
    missing = [name for name in design["files"] + design["bench"]["files"] + design["bench"]["inc"]
               + [monitor] if not Path(name).exists()]
    if missing:
        fail("missing " + " ".join(missing))

    replaced = bench_file(design)
    source = source or replaced
    original = Path(source).read_text()

    # The clock block exactly once, and no other rclk toggle
    blocks = RCLK_BLOCK.findall(original)
    toggles = RCLK_TOGGLE.findall(original)
    if len(blocks) != 1 or len(toggles) != 1:
        fail(f"{source}: rclk clock block with '#25.0;' found {len(blocks)} times and rclk toggled "
             f"{len(toggles)} times, expected once each; the bench has changed")
    half = half_period_text(period_ns)
    derived = RCLK_BLOCK.sub(lambda match: match.group(1) + half + match.group(2), original)

    # One line changed, or none for the bench's own period
    changed = [line for line in difflib.unified_diff(original.splitlines(), derived.splitlines(), lineterm="", n=0)
               if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    if len(changed) != (0 if half == "25.0" else 2):
        fail(f"{source}: derivation changed {len(changed)} lines")

    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    target = out / Path(replaced).name
    target.write_text(derived)

    # Argument file: sources in the design's order, the copy in place of the bench
    lines = list(design["files"])
    lines += [str(target) if name == replaced else name for name in design["bench"]["files"]]
    lines += [monitor]
    lines += [f"+incdir+{name}" for name in design["bench"]["inc"]]
    (out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"{target}: rclk half period #25.0 -> #{half} ({period_ns} ns)")
    for line in changed:
        print("  " + line.strip())


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Bench copy with another rclk period, and its runs")
    commands = parser.add_subparsers(dest="command", required=True)

    names = commands.add_parser("runs", help="run names of the bench")
    names.add_argument("design")

    bench = commands.add_parser("bench", help="bench top and the file that holds it")
    bench.add_argument("design")

    plusargs = commands.add_parser("plusargs", help="plusargs of one run")
    plusargs.add_argument("design")
    plusargs.add_argument("name")

    copy = commands.add_parser("derive", help="bench copy and argument file")
    copy.add_argument("design")
    copy.add_argument("--period", type=float, required=True, help="rclk period in ns")
    copy.add_argument("--monitor", required=True, help="phase monitor source")
    copy.add_argument("--out", required=True, help="folder of the copy")
    copy.add_argument("--bench", help="bench file to derive from, instead of the design's")

    args = parser.parse_args()
    design = load_design(args.design)
    if args.command == "runs":
        print(" ".join(runs(design)))
    elif args.command == "bench":
        print(design["bench"]["top"], bench_file(design))
    elif args.command == "plusargs":
        table = runs(design)
        if args.name not in table:
            fail(f"no run {args.name} in {args.design}")
        print(table[args.name])
    else:
        derive(design, args.period, args.monitor, args.out, args.bench)


if __name__ == "__main__":
    main()
