#!/usr/bin/env python3
"""Behavioural models of the standard cells that a netlist uses, from their Liberty functions."""
import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
EMPTY_INSTANCE = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*\)\s*;\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Liberty parsing
def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = braced(text, match.end() - 1)
            cells[name] = parse_cell(name, body)
    return cells


def braced(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise ValueError("unbalanced braces")


def groups(body, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        yield match.group(1), braced(body, match.end() - 1)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_level(body):
    """The body with every nested group removed, so attributes of inner groups are not seen."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def parse_cell(name, body):
    pins = []
    for pin_name, pin_body in groups(body, "pin"):
        own = top_level(pin_body)
        pins.append({
            "name": pin_name.strip().strip('"'),
            "direction": attribute(own, "direction"),
            "function": attribute(own, "function"),
        })
    state = None
    for kind in ("latch", "statetable", "ff_bank", "latch_bank"):
        if re.search(r"\b" + kind + r"\s*\(", body):
            state = {"kind": kind}
    for variables, ff_body in groups(body, "ff"):
        own = top_level(ff_body)
        state = {
            "kind": "ff",
            "variables": [v.strip().strip('"') for v in variables.split(",")],
            "clocked_on": attribute(own, "clocked_on"),
            "next_state": attribute(own, "next_state"),
            "clear": attribute(own, "clear"),
            "preset": attribute(own, "preset"),
        }
    return {"name": name, "pins": pins, "state": state}


# Boolean functions of Liberty into Verilog
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def tokens(text):
    out = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            out.append(("id", match.group(1)))
        elif match.group(2):
            out.append(("const", match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            out.append(("op", match.group(3)))
    return out


def to_verilog(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else (None, None)

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    # Liberty binds ^ tighter than AND, and AND tighter than OR
    def expression():
        left = and_term()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = f"({left} | {and_term()})"
        return left

    def and_term():
        left = xor_term()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
                left = f"({left} & {xor_term()})"
            elif kind in ("id", "const") or (kind, value) in (("op", "("), ("op", "!")):
                left = f"({left} & {xor_term()})"
            else:
                return left

    def xor_term():
        left = factor()
        while peek() == ("op", "^"):
            take()
            left = f"({left} ^ {factor()})"
        return left

    def factor():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            result = f"(~{factor()})"
        elif (kind, value) == ("op", "("):
            result = expression()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in '{text}'")
        elif kind == "id":
            result = value
        elif kind == "const":
            result = "1'b" + value
        else:
            raise ValueError(f"unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            result = f"(~{result})"
        return result

    result = expression()
    if position != len(items):
        raise ValueError(f"trailing text in '{text}'")
    return result


def model(cell):
    pins = cell["pins"]
    state = cell["state"]
    names = [pin["name"] for pin in pins]
    lines = [f"module {cell['name']} ({', '.join(names)});"]
    for pin in pins:
        if pin["direction"] not in ("input", "output"):
            raise ValueError(f"{cell['name']}: pin {pin['name']} is {pin['direction']}")
        lines.append(f"  {pin['direction']} {pin['name']};")
    if state is not None:
        if state["kind"] != "ff" or state["clear"] or state["preset"]:
            raise ValueError(f"{cell['name']}: no model for a {state['kind']} with this state")
        clock = state["clocked_on"].replace("(", "").replace(")", "").strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip()
        current, inverse = state["variables"]
        lines.append(f"  reg {current};")
        lines.append(f"  wire {inverse} = ~{current};")
        lines.append(f"  always @({edge} {clock}) {current} <= {to_verilog(state['next_state'])};")
    for pin in pins:
        if pin["direction"] == "output":
            if pin["function"] is None:
                raise ValueError(f"{cell['name']}: output {pin['name']} has no function")
            lines.append(f"  assign {pin['name']} = {to_verilog(pin['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def defined_modules(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            found.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(), re.M))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-out", required=True, help="copy without physical-only instances")
    parser.add_argument("--models", required=True)
    parser.add_argument("--known", action="append", default=[], help="Verilog files whose modules are not generated")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    used = set()
    modules = set()
    dropped = 0
    with open(args.netlist) as source, open(args.netlist_out, "w") as copy:
        for line in source:
            if EMPTY_INSTANCE.match(line):
                dropped += 1
                continue
            copy.write(line)
            if line.lstrip().startswith("module "):
                modules.add(line.split()[1].split("(")[0])
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                used.add(match.group(1))

    wanted = used - modules - defined_modules(args.known)
    cells = read_cells(args.libs, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        print("FAIL cell_models: no Liberty cell for " + " ".join(missing))
        return 1
    with open(args.models, "w") as out:
        out.write("// Generated by tests/scan/cell_models.py from the kit's Liberty functions\n")
        for name in sorted(cells):
            out.write(model(cells[name]))
    sequential = sum(1 for cell in cells.values() if cell["state"])
    print(f"cell models: {len(cells)} cells ({sequential} sequential), {dropped} physical-only instances dropped")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL cell_models: {error}")
        sys.exit(1)
