# ============================================================================
# gate_clock_pin.py : DEF copy with one flop behind a clock gate
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--flop", required=True, help="flop as the DEF writes it")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

# The flop's clock pin leaves its leaf and joins the output net of the first
# clock gate in the DEF, as a wrong rewire onto a gated leaf would.
pin = "( %s CLK )" % args.flop
if nets.count(pin) != 1:
    sys.exit("%s found %d times in the nets of %s" % (pin, nets.count(pin), args.def_file))
nets = nets.replace(" " + pin, "", 1)

match = re.search(r"^\s*- (\S+)((?: \( \S+ \S+ \))*? \( (\S+) GCLK \))", nets, flags=re.M)
if match is None:
    sys.exit("no clock gate output in %s" % args.def_file)
gated_net, gate = match.group(1), match.group(3)
nets = nets[:match.end(1)] + " " + pin + nets[match.end(1):]

open(args.out, "w").write(text[:start] + nets + text[end:])
print("%s: %s moved onto %s, the output of %s" % (args.out, args.flop, gated_net, gate))
