# ============================================================================
# reset_from_pin.py : DEF copy with one select flop reset from the pin
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--flops", required=True, help="flop list of the reset check on the same layout")
parser.add_argument("--port", default="rst_n")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# First flop of the list with a reset pin on a net
flop = pin = None
for line in open(args.flops):
    words = line.split()
    if len(words) == 3 and not line.startswith("#") and words[1] != "-" and words[2] != "-":
        flop, pin = words[0], words[1]
        break
if flop is None:
    sys.exit("no flop with a reset pin in %s" % args.flops)

text = open(args.def_file).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

terminal = "( %s %s )" % (flop, pin)
if nets.count(terminal) != 1:
    sys.exit("%s found %d times in the nets of %s" % (terminal, nets.count(terminal), args.def_file))
nets = nets.replace(" " + terminal, "", 1)

# The port's own net, as the PINS section names it
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
match = re.search(r"^\s*- %s \+ NET (\S+)" % re.escape(args.port), pins, flags=re.M)
if match is None:
    sys.exit("no port %s in %s" % (args.port, args.def_file))
port_net = match.group(1)
match = re.search(r"^\s*- %s( |$)" % re.escape(port_net), nets, flags=re.M)
if match is None:
    sys.exit("no net %s in %s" % (port_net, args.def_file))
position = match.start(1)
nets = nets[:position] + " " + terminal + nets[position:]

open(args.out, "w").write(text[:start] + nets + text[end:])
print("%s: %s %s moved onto %s, the net of port %s" % (args.out, flop, pin, port_net, args.port))
