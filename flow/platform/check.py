#!/usr/bin/env python3
"""Fail if any view names a layer above M7.

usage: check.py FILE_OR_DIR...
Directories are searched for LEF, Tcl, OpenRCX rules, KLayout technology and
layer-property files, and GDS.
"""

import re
import struct
import sys
from pathlib import Path

NAMES = r"(?:V7|M8|V8|M9|V9|Pad)"
GDS_LAYERS = {75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}
SUFFIXES = {".lef", ".tcl", ".rules", ".lyt", ".lyp", ".gds"}

TEXT_RULES = {
    ".lef": [rf"^\s*LAYER\s+{NAMES}\s*;?\s*$", rf"^(?:VIA|VIARULE)\s+\S*(?:78|89|9Pad|M8|M9)\S*\b"],
    ".tcl": [rf"-(?:layer|via)\s+{NAMES}\b", rf"^\s*make_tracks\s+{NAMES}\b"],
    ".rules": [r"^LayerCount\s+(?:[89]|\d\d)\b", r"^Metal\s+(?:[89]|\d\d)\s", r"\bUNDER\s+(?:[89]|\d\d)\b"],
    ".lyt": [rf"'{NAMES}(?:\.\w+)?\s*:", rf"<connection>[^<]*\b{NAMES}\b", rf"<symbols>{NAMES}="],
    ".lyp": [r"<source>(?:75|80|85|90|95)/"],
}


def gds_layers(path):
    found = set()
    data = path.read_bytes()
    offset = 0
    while offset + 4 <= len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        if record == 0x0D02:
            found.add(struct.unpack(">h", data[offset + 4:offset + 6])[0])
        offset += length
    return found


def check(path):
    faults = []
    if path.suffix == ".gds":
        for layer in sorted(gds_layers(path) & GDS_LAYERS.keys()):
            faults.append(f"GDS layer {layer} ({GDS_LAYERS[layer]})")
        return faults
    rules = [re.compile(rule, re.M) for rule in TEXT_RULES[path.suffix]]
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if any(rule.search(line) for rule in rules):
            faults.append(f"line {number}: {line.strip()[:100]}")
    return faults


def main():
    files = []
    for argument in sys.argv[1:]:
        path = Path(argument)
        if path.is_dir():
            files.extend(sorted(p for p in path.rglob("*") if p.suffix in SUFFIXES))
        elif path.is_file():
            files.append(path)
        else:
            print(f"FAIL {path}: missing")
            return 1
    if not files:
        print("FAIL no views to check")
        return 1
    failed = 0
    for path in files:
        faults = check(path)
        if faults:
            failed += 1
            print(f"FAIL {path}: {len(faults)} entries above M7")
            for fault in faults[:8]:
                print(f"     {fault}")
            if len(faults) > 8:
                print(f"     ... {len(faults) - 8} more")
        else:
            print(f"PASS {path}")
    print(f"{len(files) - failed} of {len(files)} views hold nothing above M7")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
