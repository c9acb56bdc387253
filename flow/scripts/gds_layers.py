"""Fail if a GDS holds any shape above M7.

usage: gds_layers.py GDS KIT_LYT PLATFORM_LYT
       gds_layers.py --add-m8 COPY GDS KIT_LYT PLATFORM_LYT

The layers above M7 are those that the kit's layer map gives and the
seven-metal map has dropped (V7, M8, V8, M9, V9), every datatype of them.
With --add-m8 a copy of the GDS is written with one shape added on M8, for
the check to fail on.
"""

import re
import sys
from pathlib import Path

import klayout.db as db


def layer_map(lyt):
    text = Path(lyt).read_text()
    entries = re.findall(r"'([A-Za-z0-9]+)\s*:\s*(\d+)/\d+'", text)
    return {name: int(number) for name, number in entries}


def removed_layers(kit_lyt, platform_lyt):
    kit = layer_map(kit_lyt)
    kept = set(layer_map(platform_lyt))
    removed = {number: name for name, number in kit.items() if name not in kept}
    if not removed or "M8" not in removed.values():
        raise SystemExit(f"FAIL no layers above M7 found between {kit_lyt} and {platform_lyt}")
    return removed


def add_m8(copy, gds, removed):
    layout = db.Layout()
    layout.read(gds)
    m8 = next(number for number, name in removed.items() if name == "M8")
    top = layout.top_cell()
    box = top.bbox()
    top.shapes(layout.layer(m8, 0)).insert(db.Box(box.left, box.bottom, box.left + 1000, box.bottom + 1000))
    layout.write(copy)
    print(f"wrote {copy} with one shape on M8 ({m8}/0)")


def check(gds, removed):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].bbox().empty():
        print(f"FAIL {gds}: {len(tops)} top cells, or an empty one")
        return 1
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in removed:
            continue
        shapes = sum(layout.cell(cell).shapes(index).size() for cell in layout.each_cell_top_down())
        if shapes:
            found[f"{removed[info.layer]} ({info.layer}/{info.datatype})"] = shapes
    for layer, shapes in sorted(found.items()):
        print(f"FAIL {gds}: {shapes} shapes on {layer}")
    if found:
        return 1
    names = ", ".join(sorted(removed.values()))
    print(f"PASS {gds}: nothing on {names}")
    return 0


def main(arguments):
    if arguments[:1] == ["--add-m8"]:
        copy, gds, kit_lyt, platform_lyt = arguments[1:5]
        add_m8(copy, gds, removed_layers(kit_lyt, platform_lyt))
        return 0
    gds, kit_lyt, platform_lyt = arguments[:3]
    if not Path(gds).is_file():
        print(f"FAIL {gds}: missing")
        return 1
    return check(gds, removed_layers(kit_lyt, platform_lyt))


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
