#!/usr/bin/env python3
"""Merge a routed DEF with the cell layouts into one GDS."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("--pin-layers", default="19,20,30,40,50,60,70,80,90")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the technology's layer map
    # LEF files are given with full paths, because the technology file counts its own from the
    # DEF's folder, and a missing via LEF only warns.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.paths_relative_to_cwd = True
    layout = db.Layout()
    print(f"def_to_gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Read the cell layouts
    library = db.Layout()
    for path in arguments.gds:
        print(f"def_to_gds: reading {path}")
        library.read(path)

    # Put each cell's layout in place of its abstract
    # The DEF's own vias are cells that keep their shapes. A cell that the allow-empty pattern
    # names keeps the abstract that the LEF gave it, and is left to the decks as a black box.
    allow_empty = re.compile(arguments.allow_empty)
    replaced = 0
    empty = set()
    missing = set()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        source = library.cell(cell.name)
        if source is None:
            if allow_empty.search(cell.name):
                empty.add(cell.name)
            else:
                missing.add(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"def_to_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    print(f"def_to_gds: {replaced} cells from the libraries, {len(empty)} left as abstracts: "
          f"{' '.join(sorted(empty))}")

    # Copy the block's pins onto the drawn metal
    # The DEF's pin shapes land on the pin datatype, which the DRC deck does not read as metal, so
    # a wire that ends at a pin would look cut short.
    copied = 0
    for number in (int(text) for text in arguments.pin_layers.split(",")):
        source = layout.find_layer(number, arguments.pin_datatype)
        if source is None:
            continue
        target = layout.layer(number, 0)
        shapes = top.shapes(source)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    print(f"def_to_gds: {copied} pin shapes copied to datatype 0")

    # Write the merged layout
    layout.write(arguments.out)
    print(f"def_to_gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
