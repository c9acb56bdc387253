"""Stream the final layout from its DEF, with the cells' layout merged in.

usage: gds.py FINAL_DEF OUT_GDS   (KIT_DIR and PLATFORM_DIR from the environment)
"""

import os
import re
import sys
from pathlib import Path

import klayout.db as db

TOP = "ems"

# The kit ships no layout for its SRAM models, so their cells stay empty.
EMPTY_ALLOWED = re.compile(r"^(fakeram7_|fakeregfile_)")


def main(def_path, gds_path):
    kit = Path(os.environ["KIT_DIR"]).absolute()
    platform = Path(os.environ["PLATFORM_DIR"]).absolute()

    # Every LEF is named by its absolute path. The technology file's own LEF
    # paths count from the DEF's folder, and a DEF read from elsewhere then
    # loses its vias with only a warning.
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", Path(def_path).read_text(), re.M))
    lefs = [platform / "tech.lef"]
    lefs += [kit / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += sorted(kit / f"lef/{name}.lef" for name in masters if (kit / f"lef/{name}.lef").is_file())
    for lef in lefs:
        if not lef.is_file():
            print(f"ERROR missing LEF {lef}")
            return 1

    technology = db.Technology()
    technology.load(str(platform / "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        print(f"ERROR no cell {TOP} in {def_path}")
        return 1

    # drop the LEF views of the cells, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    for vt in ("L", "R", "SL"):
        layout.read(str(kit / f"gds/asap7sc7p5t_28_{vt}_220121a.gds"))

    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(TOP).copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                print(f"WARNING {cell.name} has no layout in the kit and stays empty")
            else:
                print(f"ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != TOP and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1

    # the vias must have come through
    for number in range(1, 7):
        layer = final.find_layer(db.LayerInfo(*map(int, via_layer(platform, f"V{number}").split("/"))))
        if layer is None or final.top_cell().begin_shapes_rec(layer).at_end():
            print(f"ERROR no shapes on V{number}")
            errors += 1

    final.write(gds_path)
    print(f"wrote {gds_path} with {errors} errors")
    return 1 if errors else 0


def via_layer(platform, name):
    text = (platform / "asap7.lyt").read_text()
    return re.search(rf"'{name}\s*:\s*(\d+/\d+)'", text).group(1)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
