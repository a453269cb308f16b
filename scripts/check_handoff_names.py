#!/usr/bin/env python3
"""Renamed hand-off views against the originals: check_handoff_names.py FROM_DIR TO_DIR OLD NEW"""

import os
import re
import shlex
import subprocess
import sys
import tempfile

import klayout.db as db

TEXT_VIEWS = [".v", ".def", ".lef", ".spef", "_func.sdc", "_shift.sdc"]
LIBERTY_VIEWS = ["_SS.lib", "_FF.lib"]
NAME_CHARS = rb"A-Za-z0-9_$\\/.\[\]"

# The statement that names the design in each view
DESIGN_STATEMENTS = {
    ".v": ("module", rb"(?m)^\s*module\s+([^\s(;]+)"),
    ".def": ("DESIGN", rb"(?m)^\s*DESIGN\s+(\S+)\s*;"),
    ".lef": ("MACRO", rb"(?m)^\s*MACRO\s+(\S+)"),
    ".spef": ("*DESIGN", rb'(?m)^\*DESIGN\s+"?([^"\s]+)"?'),
    "_func.sdc": ("current_design", rb"(?m)^\s*current_design\s+([^\s;]+)"),
    "_shift.sdc": ("current_design", rb"(?m)^\s*current_design\s+([^\s;]+)"),
}

class Failure(Exception):
    pass


# The literal leads the pattern so that the search skips ahead; the lookbehind then tests the byte
# before the name.
def word(name):
    escaped = re.escape(name)
    return re.compile(escaped + rb"(?<![" + NAME_CHARS + rb"]" + escaped + rb")(?![" + NAME_CHARS + rb"])")


def read_view(path):
    if not os.path.isfile(path):
        raise Failure("missing")
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise Failure(f"unreadable: {error}")
    return data


def read_text(path):
    data = read_view(path)
    try:
        data.decode("utf-8")
    except UnicodeDecodeError as error:
        raise Failure(f"unreadable: not text ({error})")
    if not data.strip():
        raise Failure("unreadable: empty")
    return data


def line_text(data, position):
    start = data.rfind(b"\n", 0, position) + 1
    end = data.find(b"\n", position)
    text = data[start:end if end >= 0 else len(data)].decode(errors="replace").strip()
    return data.count(b"\n", 0, position) + 1, text[:100]


def first_difference(left, right):
    chunk = 1 << 20
    for start in range(0, max(len(left), len(right)), chunk):
        if left[start:start + chunk] != right[start:start + chunk]:
            for position in range(start, start + chunk):
                if left[position:position + 1] != right[position:position + 1]:
                    return position
    return None


def no_old_words(data, old):
    match = word(old).search(data)
    if match:
        number, text = line_text(data, match.start())
        raise Failure(f"still names {old.decode()} at line {number}: {text}")


def same_after_mapping(mapped, renamed, original_name):
    position = first_difference(mapped, renamed)
    if position is not None:
        number, text = line_text(renamed, min(position, len(renamed) - 1))
        raise Failure(f"differs from {original_name} beyond the name at line {number}: {text}")


def check_text(original_path, renamed_path, old, new, suffix):
    original = read_text(original_path)
    renamed = read_text(renamed_path)
    keyword, pattern = DESIGN_STATEMENTS[suffix]
    names = re.findall(pattern, renamed)
    if old in names:
        raise Failure(f"still names the cell {old.decode()} ({keyword} {old.decode()})")
    if names != [new]:
        shown = ", ".join(name.decode(errors="replace") for name in names) or "none"
        raise Failure(f"{keyword} names {shown}, expected {new.decode()}")
    no_old_words(renamed, old)
    mapped, count = word(old).subn(new, original)
    same_after_mapping(mapped, renamed, os.path.basename(original_path))
    return f"same as {os.path.basename(original_path)} but for the name, {count} time{'s' if count != 1 else ''}"


def check_liberty(original_path, renamed_path, old, new, suffix):
    original = read_text(original_path)
    renamed = read_text(renamed_path)
    corner = suffix[1:-len(".lib")]
    library = rb'(?m)^(\s*library\s*\(\s*"?)([^"\s)]+)'
    cell = rb'(?m)^(\s*cell\s*\(\s*"?)([^"\s)]+)'
    libraries = [match.group(2) for match in re.finditer(library, renamed)]
    cells = [match.group(2) for match in re.finditer(cell, renamed)]
    if old in cells:
        raise Failure(f"still names the cell {old.decode()}")
    if cells != [new]:
        raise Failure(f"cells named {', '.join(name.decode() for name in cells) or 'none'}, expected {new.decode()}")
    if libraries != [new + b"_" + corner.encode()]:
        shown = ", ".join(name.decode() for name in libraries) or "none"
        raise Failure(f"library named {shown}, expected {new.decode()}_{corner}")
    no_old_words(renamed, old)
    old_library = old + b"_" + corner.encode()
    new_library = new + b"_" + corner.encode()
    mapped = re.sub(library, lambda match: match.group(1) + (new_library if match.group(2) == old_library else match.group(2)),
                    original)
    mapped = word(old).sub(new, mapped)
    same_after_mapping(mapped, renamed, os.path.basename(original_path))
    return f"library {libraries[0].decode()}, cell {new.decode()}, same as {os.path.basename(original_path)} otherwise"


def check_gds(original_path, renamed_path, old, new, suffix):
    read_view(original_path)
    read_view(renamed_path)
    layouts = []
    for path in (original_path, renamed_path):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise Failure(f"unreadable {os.path.basename(path)}: {error}")
        layouts.append(layout)
    original, renamed = layouts
    if renamed.has_cell(old.decode()):
        raise Failure(f"still names the cell {old.decode()} (structure)")
    tops = [cell.name for cell in renamed.top_cells()]
    if tops != [new.decode()]:
        raise Failure(f"top structures {', '.join(tops) or 'none'}, expected {new.decode()}")
    top = original.cell(old.decode())
    if top is None:
        raise Failure(f"{os.path.basename(original_path)} has no structure {old.decode()}")
    top.name = new.decode()
    if not db.LayoutDiff().compare(original, renamed, db.LayoutDiff.Silent):
        raise Failure(f"structures or shapes differ from {os.path.basename(original_path)}")
    original_info = [(info.name, str(info.value)) for info in original.each_meta_info()]
    renamed_info = [(info.name, str(info.value)) for info in renamed.each_meta_info()]
    if original_info != renamed_info:
        raise Failure(f"library header differs: {original_info} against {renamed_info}")
    shapes = sum(cell.shapes(layer).size() for cell in renamed.each_cell() for layer in renamed.layer_indexes())
    return f"{renamed.cells()} structures and {shapes} shapes as in {os.path.basename(original_path)}, top {new.decode()}"


# Routed database
# Python cannot open the database, so a Tcl helper run by the layout tool (LAYOUT_TOOL holds the command
# that runs a script) prints a summary of it and writes it back as DEF.
DATABASE_HELPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_database.tcl")
DATABASE_TIMEOUT = 1800

# Summary entries that DEF has no place for, so the database read back from it cannot hold them. They
# are reported, not compared.
NOT_CARRIED = {"guides": "route guides", "markers": "marker categories", "access_points": "pin access points"}


def database_summary(path, def_path):
    command = shlex.split(os.environ.get("LAYOUT_TOOL", ""))
    if not command:
        raise Failure("LAYOUT_TOOL is not set, so the database cannot be read")
    environment = dict(os.environ, CHECK_ODB=path, CHECK_DEF=def_path)
    try:
        run = subprocess.run(command + [DATABASE_HELPER], env=environment, capture_output=True, text=True,
                             timeout=DATABASE_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"summary of {os.path.basename(path)} not written: {error}")
    summary = {}
    for line in run.stdout.splitlines():
        if line.startswith("database "):
            fields = line.split(" ", 2)
            summary[fields[1]] = fields[2] if len(fields) > 2 else ""
    if run.returncode != 0 or summary.get("end") != "1":
        lines = (run.stdout + run.stderr).strip().splitlines()
        raise Failure(f"{os.path.basename(path)} unreadable (exit {run.returncode}): {lines[-1][:200] if lines else 'no output'}")
    return summary


def shown(value):
    return value if len(value) <= 60 else value[:57] + "..."


def same_def(written, reference, what):
    position = first_difference(written, reference)
    if position is not None:
        number, text = line_text(written, min(position, len(written) - 1))
        raise Failure(f"DEF written back differs from {what} at line {number}: {text}")


def check_database(original_path, renamed_path, old, new, suffix):
    read_view(original_path)
    read_view(renamed_path)
    renamed_def_path = os.path.join(os.path.dirname(renamed_path), new.decode() + ".def")
    handed_def = read_text(renamed_def_path)
    with tempfile.TemporaryDirectory(prefix="handoff_odb_") as folder:
        renamed = database_summary(renamed_path, os.path.join(folder, "renamed.def"))
        if renamed["block"] == old.decode():
            raise Failure(f"still names the block {old.decode()}")
        if renamed["block"] != new.decode():
            raise Failure(f"block named {renamed['block']}, expected {new.decode()}")
        original = database_summary(original_path, os.path.join(folder, "original.def"))
        if original["block"] != old.decode():
            raise Failure(f"{os.path.basename(original_path)} names the block {original['block']}, expected {old.decode()}")

        differences = []
        compared = [key for key in original if key not in NOT_CARRIED and key not in ("block", "end")]
        for key in compared:
            value = original[key]
            expected = word(old).sub(new, value.encode()).decode()
            if renamed.get(key) != expected:
                differences.append(f"{key} {shown(expected or 'none')} against {shown(renamed.get(key) or 'none')}")
        if differences:
            raise Failure(f"differs from {os.path.basename(original_path)} in " + "; ".join(differences))

        with open(os.path.join(folder, "renamed.def"), "rb") as stream:
            written = stream.read()
        same_def(written, handed_def, os.path.basename(renamed_def_path))
        with open(os.path.join(folder, "original.def"), "rb") as stream:
            original_def = word(old).sub(new, stream.read())
        same_def(written, original_def, f"that of {os.path.basename(original_path)} beyond the name")

    detail = (f"block {new.decode()}, {renamed['instances']} instances, {renamed['nets']} nets "
              f"({renamed['routed_nets']} routed), {renamed['do_not_touch_instances']} dont-touch instances and "
              f"{renamed['do_not_touch_nets']} nets, {renamed['block_properties']} block properties, "
              f"{len(compared)} summary entries as in {os.path.basename(original_path)}, DEF written back same as "
              f"{os.path.basename(renamed_def_path)} and as that of {os.path.basename(original_path)} but for the name")
    notes = [f"not carried: {label} {original[key] or 'none'} in {os.path.basename(original_path)}, {renamed[key] or 'none'} here"
             for key, label in NOT_CARRIED.items() if original[key] != renamed[key]]
    return detail, notes


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_handoff_names.py FROM_DIR TO_DIR OLD NEW")
    from_dir, to_dir = sys.argv[1:3]
    old, new = (name.encode() for name in sys.argv[3:])
    checks = [(suffix, check_text) for suffix in TEXT_VIEWS]
    checks += [(suffix, check_liberty) for suffix in LIBERTY_VIEWS]
    checks += [(".gds", check_gds), (".odb", check_database)]

    failed = 0
    for suffix, check in checks:
        original_path = os.path.join(from_dir, old.decode() + suffix)
        renamed_path = os.path.join(to_dir, new.decode() + suffix)
        try:
            if not os.path.isfile(original_path):
                raise Failure(f"original {original_path} missing")
            detail = check(original_path, renamed_path, old, new, suffix)
            detail, notes = detail if isinstance(detail, tuple) else (detail, [])
            print(f"PASS {new.decode()}{suffix}  {detail}", flush=True)
            for note in notes:
                print(f"NOTE {new.decode()}{suffix}  {note}", flush=True)
        except Failure as error:
            print(f"FAIL {new.decode()}{suffix}  {error}", flush=True)
            failed += 1
        except Exception as error:
            print(f"FAIL {new.decode()}{suffix}  check crashed: {type(error).__name__}: {error}", flush=True)
            failed += 1
    print(f"{len(checks) - failed} of {len(checks)} views PASS" if not failed else f"{failed} of {len(checks)} views FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
