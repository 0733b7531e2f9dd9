# ============================================================================
# move_pin.py : a DEF copy with one signal pin moved along its edge
# ============================================================================
#
# The pin check must fail on such a copy, on the moved pin alone.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--shift", type=float, required=True, help="um along the edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M).group(1))
    start = re.search(r"^\s*- %s \+ NET " % re.escape(args.pin), text, flags=re.M)
    if not start:
        sys.exit("no pin %s in %s" % (args.pin, args.def_file))
    place = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    match = place.search(text, start.end())
    x, y = int(match.group(2)), int(match.group(3))
    shift = round(args.shift * units)
    # Pins on the west and east edges move in y, those on the south and
    # north edges in x
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M)
    die_x0, die_x1 = int(die.group(1)), int(die.group(3))
    if abs(x - die_x0) < units or abs(x - die_x1) < units:
        y += shift
    else:
        x += shift
    moved = "+ %s ( %d %d )" % (match.group(1), x, y)
    open(args.out, "w").write(text[:match.start()] + moved + text[match.end():])
    print("%s moved by %g um in %s" % (args.pin, args.shift, args.out))


if __name__ == "__main__":
    main()
