#!/usr/bin/env python3
"""Moves the first register clock pin of a leaf net onto the clock port's own net."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = re.split(r"(?m)^(?=\s*- )", text[start:end])

# Flops by name, from the components
components = text[text.index("\nCOMPONENTS "):start]
flops = set(re.findall(r"^\s*- (\S+) (?:DFF|SDF)\S*", components, re.M))

clock_pin = re.compile(r"\(\s*(\S+)\s+CLK\s*\)")
leaf, register = next((index, match.group(1)) for index, net in enumerate(nets)
                      if re.match(r"\s*- clknet_leaf_\S+", net)
                      for match in clock_pin.finditer(net) if match.group(1) in flops)
root = next(index for index, net in enumerate(nets) if re.match(r"\s*- clk\s", net))

nets[leaf] = re.sub(r"\(\s*" + re.escape(register) + r"\s+CLK\s*\)", "", nets[leaf], count=1)
name_end = re.match(r"\s*- \S+", nets[root]).end()
nets[root] = nets[root][:name_end] + f" ( {register} CLK )" + nets[root][name_end:]
open(target, "w").write(text[:start] + "".join(nets) + text[end:])
print(f"clock pin of {register} moved to the clock port's net", file=sys.stderr)
