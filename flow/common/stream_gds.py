#!/usr/bin/env python3
# ==============================================================================
# stream_gds.py : GDS of a routed block with the kit's cells
# ==============================================================================
"""Stream a routed DEF to GDS and merge the layouts of the kit's cells.

Exit status 0 when the GDS is written, 1 when a cell used by the design has
no layout and is not allowed to stay empty, when a hardened block's GDS does
not fit its shell, or when the DEF lost its vias.
"""

import argparse
import glob
import os
import re
import sys
import tempfile

import klayout.db as db

# Metal layers of the kit's map, with the pin datatype that the DEF reader
# gives to port shapes and the drawn datatype that the DRC deck reads.
METAL_LAYERS = [19, 20, 30, 40, 50, 60, 70, 80, 90]
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
VIA_LAYERS = [21, 25, 35, 45, 55]


def read_options(platform, lefs):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The LEF paths of the technology file count from the DEF's folder, so they
    # are given again in full, or the GDS loses its vias.
    config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + lefs
    # Cells come as empty shells, filled from the kit's GDS below.
    config.macro_resolution_mode = 2
    return options


def merge_block(layout, path):
    """Fill the shell of a hardened block from its own GDS. The kit's cells are
    already there and are emptied in the block's copy, so that their shapes
    are not added twice. Its other cells (vias, fill) take the block's name as
    a prefix, because the top's DEF may give cells of the same name another
    layout."""
    block = db.Layout()
    block.read(path)
    top = block.top_cell()
    if layout.cell(top.name) is None:
        print(f"error: the DEF places no {top.name}, the top cell of {path}")
        return False
    for cell in list(block.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if re.search(r"_ASAP7_75t_\w+$", cell.name):
            cell.clear_shapes()
            cell.clear_insts()
        elif layout.cell(cell.name) is not None and not layout.cell(cell.name).is_empty():
            cell.name = f"{top.name}_{cell.name}"
    if abs(block.dbu - layout.dbu) > 1e-12:
        print(f"error: {path} has a database unit of {block.dbu} um, the DEF {layout.dbu} um")
        return False
    with tempfile.TemporaryDirectory() as folder:
        stream = os.path.join(folder, "block.gds")
        block.write(stream)
        layout.read(stream)
    print(f"merged {path}: {top.name}, {sum(1 for _ in top.each_child_cell())} child cells")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros")
    parser.add_argument("--gds", nargs="*", default=[], help="GDS of the hardened blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("-o", dest="output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_path, read_options(args.platform, [os.path.abspath(p) for p in args.lef]))
    top = layout.top_cell()
    print(f"read {args.def_path}: top cell {top.name}, {top.child_instances()} instances")

    # Cell layouts
    for flavor in ("L", "R", "SL"):
        gds = os.path.join(args.platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
        layout.read(gds)
        print(f"merged {gds}")
    for path in args.gds:
        if not merge_block(layout, os.path.abspath(path)):
            return 1
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).is_empty())
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if empty:
        print(f"empty cells: {len(empty)} ({', '.join(empty[:4])})")
    if missing:
        print(f"error: no layout for {', '.join(missing[:10])}")
        return 1

    # Port shapes are also drawn metal, so that a wire of the level above that
    # ends on a pin joins this block's metal.
    copied = 0
    for number in METAL_LAYERS:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN_DATATYPE)
        for shape in top.shapes(pins).each():
            top.shapes(drawn).insert(shape.polygon)
            copied += 1
    print(f"port shapes copied to the drawn metal: {copied}")

    # Vias of the routing, outside the kit's cells
    vias = 0
    for cell in layout.each_cell():
        if re.search(r"_ASAP7_75t_\w+$", cell.name):
            continue
        vias += sum(cell.shapes(layout.layer(number, DRAWN_DATATYPE)).size() for number in VIA_LAYERS)
    print(f"via shapes of the routing: {vias}")
    if vias == 0:
        print("error: the DEF's vias were not read")
        return 1

    # Without timestamps the same layout gives the same file, whose checksum
    # the top's sign-off compares with the block's own run.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
