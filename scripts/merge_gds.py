#!/usr/bin/env python3
# GDS merge of the routed block
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' GDS into one GDS file.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell, the design's name")
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout, such as a macro's abstract")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


# Take the LEF and DEF reader's options from the technology file, with the LEFs given in full
# The placement regions of the DEF have no layer in the platform's map, so they are left out.
def reader_options(lyt_path, lef_paths):
    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_regions = False
    options.lefdef_config.produce_placement_blockages = False
    return options


# Name the layer of each pin purpose, from the map in the technology file
def pin_layers(lyt_path):
    text = ElementTree.parse(lyt_path).getroot().findtext("reader-options/lefdef/layer-map") or ""
    pins = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.PIN : (\d+)/(\d+)'", text):
        metal = re.search(r"'%s : (\d+)/(\d+)'" % name, text)
        if metal:
            pins[(int(layer), int(datatype))] = (int(metal.group(1)), int(metal.group(2)))
    return pins


def main():
    arguments = parse_arguments()
    errors = 0

    # Read the routed design; its cells come in as empty abstracts
    print(f"merge_gds: reading {arguments.def_path}")
    layout = db.Layout()
    layout.read(arguments.def_path, reader_options(arguments.lyt, arguments.lef))
    top = layout.cell(arguments.top)
    if top is None:
        print(f"ERROR: the DEF has no cell {arguments.top}")
        return 1
    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA")]
    print(f"merge_gds: {len(vias)} via cells from the technology LEF")
    if not vias:
        print("ERROR: no via was read, so the routes would lose their cuts")
        errors += 1

    # Empty the abstracts of the cells, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Read the cells' layouts into the abstracts of the same name
    for path in arguments.gds:
        print(f"merge_gds: reading {path}")
        layout.read(path)

    # Draw each of the block's pins on its metal too
    # The DEF gives the block's pins on the pin purpose alone, and a wire that
    # ends at a pin would otherwise meet no metal in the GDS.
    copied = 0
    for pin_layer, metal_layer in pin_layers(arguments.lyt).items():
        source = layout.find_layer(*pin_layer)
        if source is None:
            continue
        target = layout.layer(*metal_layer)
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    print(f"merge_gds: {copied} pin shapes of the block drawn on their metal")

    # Keep the top and what it instantiates, as cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(layout.cell(arguments.top))

    # Check for cells without a layout and for cells that nothing uses
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays an empty abstract")
            else:
                print(f"ERROR: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is used by nothing")
            errors += 1

    instances = sum(1 for _ in merged_top.each_inst())
    print(f"merge_gds: {instances} instances in {arguments.top}, {merged.cells()} cells")
    merged.write(arguments.out)
    print(f"merge_gds: wrote {arguments.out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
