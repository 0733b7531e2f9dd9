# ============================================================================
# move_clock_pin.py : DEF copy with one flop on a new clock net
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--flop", required=True, help="instance name as the DEF writes it")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The flop's clock pin leaves its net and gets a net of its own, driven by
# nothing, as a new clock net would be.
pin = "( %s CLK )" % args.flop
text = open(args.def_file).read()
if text.count(pin) != 1:
    sys.exit("%s found %d times in %s" % (pin, text.count(pin), args.def_file))
text = text.replace(pin, "")
match = re.search(r"^NETS (\d+) ;$", text, flags=re.M)
count = int(match.group(1))
text = text.replace(match.group(0), "NETS %d ;" % (count + 1))
text = text.replace("\nEND NETS", "\n    - eco_moved_clock %s + USE CLOCK ;\nEND NETS" % pin, 1)
open(args.out, "w").write(text)
print("%s: %s moved to net eco_moved_clock" % (args.out, args.flop))
