#!/usr/bin/env python3
"""Hand-off views under another top cell name: handoff_rename.py FROM_DIR TO_DIR OLD NEW"""

import os
import re
import sys

import klayout.db as db

VIEWS = [".v", ".def", ".lef", ".spef", "_SS.lib", "_FF.lib", "_func.sdc", "_shift.sdc", ".gds"]

# A name goes on through these characters, so u_txdpd/x, txdpd_core or txdpd[3] are other objects.
NAME_BYTES = frozenset(b"ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz0123456789_$\\/.[]")


class RenameError(Exception):
    pass


def word_positions(data, name):
    position = data.find(name)
    while position >= 0:
        end = position + len(name)
        if (position == 0 or data[position - 1] not in NAME_BYTES) and (end == len(data) or data[end] not in NAME_BYTES):
            yield position
        position = data.find(name, position + 1)


def line_around(data, position):
    start = data.rfind(b"\n", 0, position) + 1
    end = data.find(b"\n", position)
    return start, len(data) if end < 0 else end


# Text views
# Every whole-word use of the old name must sit where a statement names the design. Any other use is
# an object of that name, which the rename must leave and the check could not tell from the design,
# so the view is refused. A statement without a name group (a comment) may hold the name anywhere.
def rename_words(data, old, new, statements, what):
    pieces = []
    copied = 0
    named = 0
    for position in word_positions(data, old):
        start, end = line_around(data, position)
        line = data[start:end]
        for statement in statements:
            match = statement.fullmatch(line)
            if match and ("name" not in statement.groupindex or match.start("name") == position - start):
                named += "name" in statement.groupindex
                break
        else:
            number = data.count(b"\n", 0, position) + 1
            raise RenameError(f"line {number} names an object {old.decode()}: {line.decode(errors='replace').strip()}")
        pieces += [data[copied:position], new]
        copied = position + len(old)
    if named != 1:
        raise RenameError(f"{what} {old.decode()}: found {named}, expected 1")
    return b"".join(pieces) + data[copied:]


def statement(pattern, old):
    return re.compile(pattern.replace(b"NAME", rb"(?P<name>" + re.escape(old) + rb")"))


def rename_verilog(data, old, new):
    return rename_words(data, old, new, [statement(rb"\s*module\s+NAME(?:[\s(;].*)?", old)], "module")


def rename_def(data, old, new):
    return rename_words(data, old, new, [statement(rb"\s*DESIGN\s+NAME\s*;\s*", old)], "DESIGN")


def rename_spef(data, old, new):
    return rename_words(data, old, new, [statement(rb'\*DESIGN\s+"?NAME"?\s*', old)], "*DESIGN")


# The library is named after the design and the corner (txdpd_SS), so its new name keeps the corner.
def rename_liberty(data, old, new):
    library = rb'(?m)^(\s*library\s*\(\s*"?)' + re.escape(old) + rb'(?=(_\w+)?"?\s*\))'
    data, count = re.subn(library, lambda match: match.group(1) + new, data)
    if count != 1:
        raise RenameError(f"library {old.decode()}: found {count}, expected 1")
    return rename_words(data, old, new, [statement(rb'\s*cell\s*\(\s*"?NAME"?\s*\)\s*\{?\s*', old)], "cell")


# current_design and comments are renamed. A bare word elsewhere could be an object query.
def rename_sdc(data, old, new):
    statements = [statement(rb"\s*current_design\s+NAME\s*;?\s*", old), re.compile(rb"\s*#.*")]
    return rename_words(data, old, new, statements, "current_design")


# The macro ends at END OLD outside its PIN, PORT and OBS groups.
def rename_lef(data, old, new):
    lines = data.splitlines(keepends=True)
    macro_line = re.compile(rb"(\s*MACRO\s+)" + re.escape(old) + rb"(\s*)")
    foreign_line = re.compile(rb"(\s*FOREIGN\s+)" + re.escape(old) + rb"([\s;].*)", re.DOTALL)
    end_line = re.compile(rb"(\s*END\s+)" + re.escape(old) + rb"(\s*)")
    macros = 0
    inside = False
    groups = []
    for index, line in enumerate(lines):
        fields = line.split()
        keyword = fields[0] if fields else b""
        match = None
        if not inside:
            match = macro_line.fullmatch(line)
            inside = match is not None
            macros += inside
        elif keyword == b"PIN":
            groups.append(fields[1] if len(fields) > 1 else b"")
        elif keyword in (b"PORT", b"OBS"):
            groups.append(b"")
        elif keyword == b"END" and groups:
            if groups.pop() != (fields[1] if len(fields) > 1 else b""):
                raise RenameError(f"line {index + 1}: {line.decode().strip()} closes no open group")
        elif keyword == b"END":
            match = end_line.fullmatch(line)
            inside = match is None
        elif keyword == b"FOREIGN" and not groups:
            match = foreign_line.fullmatch(line)
        if match:
            lines[index] = match.group(1) + new + match.group(2)
        elif any(word_positions(line, old)):
            raise RenameError(f"line {index + 1} names an object {old.decode()}: {line.decode().strip()}")
    if macros != 1 or inside:
        raise RenameError(f"MACRO {old.decode()}: found {macros}{', not closed' if inside else ''}")
    return b"".join(lines)


# GDS
# The stream is edited record by record so that every other byte, the library's dates included, stays
# as signed off. KLayout's writer would stamp new dates and could reorder the cells.
STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04


def gds_string(name):
    return name + (b"\0" if len(name) % 2 else b"")


def rename_gds(data, old, new):
    old_body = gds_string(old)
    old_length = len(old_body) + 4
    new_body = gds_string(new)
    pieces = []
    copied = 0
    position = 0
    structures = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise RenameError(f"record cut short at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        record_type = data[position + 2]
        if length < 4 or position + length > size:
            raise RenameError(f"bad record length {length} at byte {position}")
        if (record_type == STRNAME or record_type == SNAME) and length == old_length \
                and data[position + 4:position + length] == old_body:
            header = (len(new_body) + 4).to_bytes(2, "big") + data[position + 2:position + 4]
            pieces += [data[copied:position], header, new_body]
            copied = position + length
            structures += record_type == STRNAME
        position += length
        if record_type == ENDLIB:
            break
    if structures != 1:
        raise RenameError(f"structure {old.decode()}: found {structures}, expected 1")
    return b"".join(pieces) + data[copied:]


def confirm_gds_top(path, new):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [new.decode()]:
        raise RenameError(f"top cells after the rename: {', '.join(tops)}")


RENAMERS = {
    "v": rename_verilog,
    "def": rename_def,
    "lef": rename_lef,
    "spef": rename_spef,
    "lib": rename_liberty,
    "sdc": rename_sdc,
    "gds": rename_gds,
}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: handoff_rename.py FROM_DIR TO_DIR OLD NEW")
    from_dir, to_dir, old, new = sys.argv[1:]
    if not all(re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) for name in (old, new)) or old == new:
        sys.exit("the names must be two different plain identifiers")
    missing = [old + suffix for suffix in VIEWS if not os.path.isfile(os.path.join(from_dir, old + suffix))]
    if missing:
        sys.exit(f"missing in {from_dir}: {' '.join(missing)}")
    os.makedirs(to_dir, exist_ok=True)

    for suffix in VIEWS:
        source = os.path.join(from_dir, old + suffix)
        target = os.path.join(to_dir, new + suffix)
        with open(source, "rb") as stream:
            data = stream.read()
        try:
            renamed = RENAMERS[suffix.rsplit(".", 1)[1]](data, old.encode(), new.encode())
            with open(target, "wb") as stream:
                stream.write(renamed)
            if suffix == ".gds":
                confirm_gds_top(target, new.encode())
        except (RenameError, OSError, RuntimeError) as error:
            if os.path.exists(target):
                os.remove(target)
            sys.exit(f"{source}: {error}")
        print(f"{target}: {len(data)} to {len(renamed)} bytes")


if __name__ == "__main__":
    main()
