#!/usr/bin/env python3
"""Moves one macro's clock pin from its gate's output net to the net that feeds the gate."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = re.split(r"(?m)^(?=\s*- )", text[start:end])

# The first macro clock pin and the net that holds it
macro_pin = re.compile(r"\(\s*(\S+\.u_macro)\s+clk\s*\)")
gated = next(index for index, net in enumerate(nets) if macro_pin.search(net))
macro = macro_pin.search(nets[gated]).group(1)
gate = macro[: -len("u_macro")] + "u_clock_gate.u_icg"
feed = next(index for index, net in enumerate(nets)
            if re.search(r"\(\s*" + re.escape(gate) + r"\s+CLK\s*\)", net))

nets[gated] = macro_pin.sub("", nets[gated], count=1)
name_end = re.match(r"\s*- \S+", nets[feed]).end()
nets[feed] = nets[feed][:name_end] + f" ( {macro} clk )" + nets[feed][name_end:]
open(target, "w").write(text[:start] + "".join(nets) + text[end:])
print(f"clock pin of {macro} moved ahead of {gate}", file=sys.stderr)
