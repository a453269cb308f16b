#!/usr/bin/env python3
"""Renamed hand-off views against the originals: check_handoff_names.py FROM_DIR TO_DIR OLD NEW"""

import os
import re
import sys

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


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_handoff_names.py FROM_DIR TO_DIR OLD NEW")
    from_dir, to_dir = sys.argv[1:3]
    old, new = (name.encode() for name in sys.argv[3:])
    checks = [(suffix, check_text) for suffix in TEXT_VIEWS]
    checks += [(suffix, check_liberty) for suffix in LIBERTY_VIEWS]
    checks += [(".gds", check_gds)]

    failed = 0
    for suffix, check in checks:
        original_path = os.path.join(from_dir, old.decode() + suffix)
        renamed_path = os.path.join(to_dir, new.decode() + suffix)
        try:
            if not os.path.isfile(original_path):
                raise Failure(f"original {original_path} missing")
            detail = check(original_path, renamed_path, old, new, suffix)
            print(f"PASS {new.decode()}{suffix}  {detail}", flush=True)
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
