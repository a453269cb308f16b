#!/usr/bin/env python3
"""Scan chains of a netlist against the chain list: trace, shift pattern and judgement."""
import argparse
import os
import random
import re
import sys

CHAIN_COUNT = 16
WALK_CYCLES = 64
RANDOM_CYCLES = 1024
SEED = 7

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


# Netlist reading
def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield "id", escaped
        elif name is not None:
            yield "id", name
        elif number is not None:
            yield "num", number
        else:
            yield "op", other


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and assigns as {target: source}."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    instances = {}
    assigns = {}
    position = 0

    def reference(start):
        """A net reference at start: name or name[bit]; returns (text, next position)."""
        kind, value = stream[start]
        if kind == "num":
            return value, start + 1
        if kind != "id":
            raise ValueError(f"net expected, found '{value}'")
        if start + 3 < len(stream) and stream[start + 1] == ("op", "[") and stream[start + 3] == ("op", "]"):
            return f"{value}[{stream[start + 2][1]}]", start + 4
        return value, start + 1

    while position < len(stream):
        kind, value = stream[position]
        if kind == "id" and value in ("module", "input", "output", "wire", "inout", "endmodule"):
            while position < len(stream) and stream[position] != ("op", ";") and value != "endmodule":
                position += 1
            position += 1
            continue
        if kind == "id" and value == "assign":
            target, position = reference(position + 1)
            if stream[position] != ("op", "="):
                raise ValueError(f"assign to {target} is not a plain copy")
            source, position = reference(position + 1)
            if stream[position] != ("op", ";"):
                raise ValueError(f"assign to {target} is not a plain copy")
            assigns[target] = source
            position += 1
            continue
        if kind == "id" and stream[position + 1][0] == "id" and stream[position + 2] == ("op", "("):
            cell, name = value, stream[position + 1][1]
            position += 3
            pins = {}
            while stream[position] != ("op", ")"):
                if stream[position] == ("op", ","):
                    position += 1
                    continue
                if stream[position] != ("op", ".") or stream[position + 2] != ("op", "("):
                    raise ValueError(f"instance {name}: named connection expected")
                pin = stream[position + 1][1]
                position += 3
                if stream[position] == ("op", ")"):
                    pins[pin] = None
                elif stream[position] == ("op", "{"):
                    bits = []
                    position += 1
                    while stream[position] != ("op", "}"):
                        if stream[position] == ("op", ","):
                            position += 1
                            continue
                        bit, position = reference(position)
                        bits.append(bit)
                    pins[pin] = bits
                    position += 1
                else:
                    pins[pin], position = reference(position)
                if stream[position] != ("op", ")"):
                    raise ValueError(f"instance {name}: pin {pin} is not a single net")
                position += 1
            position += 2
            instances[name] = (cell, pins)
            continue
        raise ValueError(f"unexpected '{value}' in the netlist")
    return instances, assigns


def read_models(paths):
    """Output pins of every model, and the single-input cells that buffer (False) or invert (True)."""
    outputs = {}
    single = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.groups()
            outs = re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
            ins = re.findall(r"\binput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)
            outputs[name] = set(outs)
            if len(outs) == 1 and len(ins) == 1 and "always" not in body:
                function = re.search(r"assign\s+" + outs[0] + r"\s*=\s*(.*?);", body)
                if function:
                    expression = function.group(1).replace(" ", "")
                    if expression in (ins[0], f"({ins[0]})"):
                        single[name] = (ins[0], False)
                    elif expression in (f"~{ins[0]}", f"(~{ins[0]})"):
                        single[name] = (ins[0], True)
    return outputs, single


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 5:
                    raise ValueError(f"{path}:{number}: unparsed chain line")
                current = int(fields[1])
                chains[current] = {"length": int(fields[4]), "flops": [],
                                   "scan_in": fields[2], "scan_out": fields[3]}
            elif current is not None and len(fields) == 1:
                chains[current]["flops"].append(fields[0].replace("\\", ""))
            else:
                raise ValueError(f"{path}:{number}: unparsed line")
    return chains


def trace(chain, instances, assigns, drivers, single):
    """Walk from scan_out[chain] back to scan_in[chain]: flops from scan_in to scan_out and inversions."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    gates = 0
    for _ in range(len(instances) + len(assigns) + 1):
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return flops, inversions, gates
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("SDF") and pin in ("Q", "QN"):
            flops.append(name)
            inversions += pin == "QN"
            net = pins.get("SI")
        elif cell in single:
            input_pin, inverting = single[cell]
            gates += 1
            inversions += inverting
            net = pins.get(input_pin)
        else:
            raise ValueError(f"chain {chain}: net {net} is driven by {cell} {name}, not by a scan flop or buffer")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has an open input")
    raise ValueError(f"chain {chain}: the trace does not end at scan_in[{chain}]")


def prepare(args):
    chains = read_chain_list(args.chains)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        print(f"FAIL chain_list: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
        return 1
    instances, assigns = read_netlist(args.netlist)
    outputs, single = read_models(args.models)
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise ValueError(f"no model for {cell}")
        for pin, net in pins.items():
            if pin in outputs[cell] and net is not None:
                for bit in net if isinstance(net, list) else [net]:
                    drivers[bit] = (name, pin)

    failures = 0
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "expected.txt"), "w") as expected:
        expected.write("# chain length inversion_parity\n")
        for chain in range(CHAIN_COUNT):
            listed = chains[chain]
            problems = []
            try:
                flops, inversions, gates = trace(chain, instances, assigns, drivers, single)
            except ValueError as error:
                # Judged on the list alone, with a QN link for every listed flop
                problems.append(str(error))
                flops, inversions, gates = [], listed["length"], 0
            traced = not problems
            if listed["length"] != len(listed["flops"]):
                problems.append(f"list says {listed['length']} but names {len(listed['flops'])} flops")
            if traced and len(flops) != listed["length"]:
                problems.append(f"netlist has {len(flops)} flops, list says {listed['length']}")
            elif traced and flops != listed["flops"]:
                first = next(i for i, (a, b) in enumerate(zip(flops, listed["flops"])) if a != b)
                problems.append(f"order differs from the list at position {first} ({flops[first]})")
            status = "FAIL" if problems else "ok"
            failures += bool(problems)
            print(f"chain {chain:2d} {status:4s} netlist {len(flops)} flops, list {listed['length']}, "
                  f"{gates} buffers or inverters, {inversions} inversions" +
                  ("" if not problems else ": " + "; ".join(problems)))
            expected.write(f"{chain} {listed['length']} {inversions % 2}\n")

    generator = random.Random(SEED)
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + WALK_CYCLES + RANDOM_CYCLES
    with open(os.path.join(args.out, "pattern.hex"), "w") as pattern:
        for cycle in range(cycles):
            if cycle < WALK_CYCLES:
                value = 1 << (cycle % CHAIN_COUNT)
            else:
                value = generator.getrandbits(CHAIN_COUNT)
            pattern.write(f"{value:04x}\n")
    with open(os.path.join(args.out, "cycles.txt"), "w") as handle:
        handle.write(f"{cycles}\n")
    if failures:
        print(f"FAIL chain_trace: {failures} chains differ from the chain list")
        return 1
    print(f"chain trace: {CHAIN_COUNT} chains match the list, pattern of {cycles} cycles")
    return 0


def judge(args):
    expected = {}
    with open(os.path.join(args.dir, "expected.txt")) as handle:
        for line in handle:
            if not line.startswith("#"):
                chain, length, parity = map(int, line.split())
                expected[chain] = (length, parity)
    with open(os.path.join(args.dir, "pattern.hex")) as handle:
        pattern = [int(line, 16) for line in handle if line.strip()]
    with open(os.path.join(args.dir, "shift_out.txt")) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != len(pattern) or any(not re.fullmatch(r"[01xzXZ]{16}", line) for line in lines):
        print(f"FAIL shift_out: {len(lines)} lines of 16 bits expected {len(pattern)}, or unparsed lines")
        return 1

    failures = 0
    cycles = len(pattern)
    for chain in range(CHAIN_COUNT):
        length, parity = expected[chain]
        # observed[n] is scan_out after n rising edges, n from 1
        observed = "".join(line[CHAIN_COUNT - 1 - chain] for line in lines).lower()
        shifted = "".join(str((value >> chain) & 1) for value in pattern)
        inverted = shifted.translate(str.maketrans("01", "10"))
        first_known = next((n + 1 for n, bit in enumerate(observed) if bit in "01"), None)
        unknown_after = sum(1 for bit in observed[length:] if bit not in "01") if first_known else None
        matches = []
        for delay in range(1, cycles - RANDOM_CYCLES // 2):
            window = observed[delay - 1:]
            if window == shifted[:cycles - delay + 1]:
                matches.append((delay, 0))
            if window == inverted[:cycles - delay + 1]:
                matches.append((delay, 1))
        problems = []
        if matches != [(length, parity)]:
            found = ", ".join(f"{d} {'inverted' if p else 'true'}" for d, p in matches) or "none"
            problems.append(f"pattern seen at: {found}")
        if first_known != length:
            problems.append(f"first known bit after {first_known} edges")
        if unknown_after:
            problems.append(f"{unknown_after} unknown bits after the flush")
        status = "FAIL" if problems else "PASS"
        failures += bool(problems)
        print(f"{status} chain {chain:2d}: length {length}, {'inverted' if parity else 'true'}" +
              (": " + "; ".join(problems) if problems else f", pattern seen after exactly {length} edges"))
    print(f"{CHAIN_COUNT - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("netlist")
    step.add_argument("chains")
    step.add_argument("models", nargs="+")
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("dir")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL scan_chains: {type(error).__name__}: {error}")
        sys.exit(1)
