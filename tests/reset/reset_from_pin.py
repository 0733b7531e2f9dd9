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
rows = [line.split() for line in open(args.flops) if not line.startswith("#")]
rows = [words for words in rows if len(words) == 3]
flop = pin = None
for name, reset_pin, reset_net in rows:
    if reset_pin != "-" and reset_net != "-":
        flop, pin = name, reset_pin
        break

text = open(args.def_file).read()
swapped = None

# Where the fan-in flops take their reset through the data input, none has
# a reset pin. The first plain flop then becomes its twin with a clear.
if flop is None:
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = text[start:end]
    for name, reset_pin, reset_net in rows:
        match = re.search(r"^(\s*- %s )(sky130_fd_sc_hd__s?df)xtp(_\d+) " % re.escape(name), components, flags=re.M)
        if match is None:
            continue
        flop, pin = name, "RESET_B"
        swapped = match.group(2) + "rtp" + match.group(3)
        components = components[:match.start(2)] + swapped + components[match.end(3):]
        break
    if flop is None:
        sys.exit("no flop with a reset pin and no plain flop in %s" % args.flops)
    text = text[:start] + components + text[end:]

start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]

terminal = "( %s %s )" % (flop, pin)
if swapped is None:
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
if swapped is None:
    print("%s: %s %s moved onto %s, the net of port %s" % (args.out, flop, pin, port_net, args.port))
else:
    print("%s: %s made %s, its %s on %s, the net of port %s" % (args.out, flop, swapped, pin, port_net, args.port))
