#!/usr/bin/env python3
"""Copies a netlist with one scan chain broken (bypass, enable or an inferred gate tied off, as the README says)."""
import re
import sys


def flops_of(chains_path, chain):
    names = []
    current = None
    with open(chains_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                current = int(fields[1])
            elif current == chain:
                names.append(fields[0].replace("\\", ""))
    return names


def instance_span(lines, name):
    pattern = re.compile(r"^\s*\w+\s+(?:\\" + re.escape(name) + r"\s|" + re.escape(name) + r"\s*\()")
    for start, line in enumerate(lines):
        if pattern.match(line):
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return start, end
    raise SystemExit(f"instance {name} not found")


def pin_net(lines, span, pin):
    text = "".join(lines[span[0]:span[1] + 1])
    match = re.search(r"\." + pin + r"\((\\\S+ |[^)]+)\)", text)
    if not match:
        raise SystemExit(f"pin {pin} not found")
    return match.group(1)


def set_pin(lines, span, pin, net):
    for index in range(span[0], span[1] + 1):
        changed = re.sub(r"\." + pin + r"\((\\\S+ |[^)]+)\)", lambda _: f".{pin}({net})", lines[index])
        if changed != lines[index]:
            lines[index] = changed
            return
    raise SystemExit(f"pin {pin} not found")


def gate_to_tie(lines, chains):
    """The first clock gate that synthesis inferred, by name; the gates of the RTL's wrapper are left."""
    for line in lines:
        match = re.match(r"^\s*ICG\w+\s+\\(\S*clockgate\S*)\s", line)
        if match:
            return match.group(1)
    raise SystemExit("no inferred clock gate in the netlist")


def main():
    netlist, chains, out, mode = sys.argv[1:5]
    with open(netlist) as handle:
        lines = handle.readlines()
    if mode == "bypass":
        flops = flops_of(chains, 5)
        skipped = instance_span(lines, flops[199])
        target = instance_span(lines, flops[200])
        set_pin(lines, target, "SI", pin_net(lines, skipped, "SI"))
        print(f"chain 5: {flops[200]} now bypasses {flops[199]}")
    elif mode == "enable":
        flops = flops_of(chains, 9)
        target = instance_span(lines, flops[300])
        set_pin(lines, target, "SE", "1'b0")
        print(f"chain 9: scan enable of {flops[300]} tied low")
    elif mode == "gate":
        gate = gate_to_tie(lines, chains)
        set_pin(lines, instance_span(lines, gate), "SE", "1'b0")
        print(f"test input of clock gate {gate} tied low")
    else:
        raise SystemExit(f"mode is bypass, enable or gate, not {mode}")
    with open(out, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
