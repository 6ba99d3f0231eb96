"""Gives the written views of a level its own cell name: the LEF macro, the GDS structure, the
Verilog module and the SPEF design named OLD become NEW. Each file must hold OLD exactly once
in that role, and no macro, structure or module named NEW. With OLD equal to NEW the files are
only read.

usage: $PYTHON_EXE scripts/views_rename.py OLD NEW FILE.lef|FILE.gds|FILE.v|FILE.spef [...]
"""
import os
import re
import struct
import sys

ENDLIB = 0x04
STRNAME = 0x06
SNAME = 0x12


def rename_lef(path, old, new):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if macros != [old]:
        raise SystemExit(f"views_rename: {path} holds macros {macros}, expected {old} alone")
    text = re.sub(rf"^MACRO {re.escape(old)}$", f"MACRO {new}", text, flags=re.M)
    text = re.sub(rf"^  FOREIGN {re.escape(old)} ", f"  FOREIGN {new} ", text, flags=re.M)
    text, ends = re.subn(rf"^END {re.escape(old)}$", f"END {new}", text, flags=re.M)
    if ends != 1:
        raise SystemExit(f"views_rename: {path} has {ends} lines 'END {old}'")
    return text.encode()


def rename_verilog(path, old, new):
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules.count(old) != 1 or (new != old and new in modules):
        raise SystemExit(f"views_rename: {path} declares modules {modules[:5]}, expected one {old} and no {new}")
    text = re.sub(rf"^(\s*module\s+){re.escape(old)}\b", rf"\g<1>{new}", text, flags=re.M)
    return text.encode()


def rename_spef(path, old, new):
    # the design name stands in the header; the rest of the file is copied as it is
    data = open(path, "rb").read()
    header = re.compile(rb'^\*DESIGN "([^"]*)"\r?$', re.M)
    found = header.search(data, 0, 4096)
    if not found or found.group(1) != old.encode():
        raise SystemExit(f"views_rename: {path} has no '*DESIGN \"{old}\"' in its header")
    return data[:found.start(1)] + new.encode() + data[found.end(1):]


def gds_string(value):
    value = value.encode()
    return value + b"\0" * (len(value) % 2)


def rename_gds(path, old, new):
    """the STRNAME of structure OLD and every SNAME that refers to it, record by record, so that
    every other byte of the stream stays as it was"""
    data = open(path, "rb").read()
    pieces, start, position, structures = [], 0, 0, 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"views_rename: {path} ends inside a record header at byte {position}")
        length, kind, _ = struct.unpack_from(">HBB", data, position)
        if length < 4:
            raise SystemExit(f"views_rename: {path} has a record of length {length} at byte {position}")
        if kind in (STRNAME, SNAME):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            if kind == STRNAME and name == new != old:
                raise SystemExit(f"views_rename: {path} already holds a structure {new}")
            if name == old:
                body = gds_string(new)
                pieces += [data[start:position], struct.pack(">HBB", 4 + len(body), kind, 6), body]
                start = position + length
                structures += kind == STRNAME
        position += length
        # padding after ENDLIB
        if kind == ENDLIB:
            break
    if structures != 1:
        raise SystemExit(f"views_rename: {path} holds {structures} structures named {old}, expected one")
    pieces.append(data[start:])
    return b"".join(pieces)


def main(old, new, paths):
    for path in paths:
        extension = os.path.splitext(path)[1]
        rename = {".lef": rename_lef, ".gds": rename_gds, ".v": rename_verilog, ".spef": rename_spef}.get(extension)
        if rename is None:
            raise SystemExit(f"views_rename: no rule for {path}")
        renamed = rename(path, old, new)
        if old == new:
            print(f"views_rename: {path} names {old}")
            continue
        temporary = path + ".renaming"
        with open(temporary, "wb") as channel:
            channel.write(renamed)
        os.replace(temporary, path)
        print(f"views_rename: {path}: {old} renamed {new}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
