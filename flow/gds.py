"""GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF and merge the cell and macro layouts into it.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--block", nargs="*", default=[], help="hardened blocks, as NAME=GDS")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with the kit's layer map and every LEF given by path
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    print(f"gds: read {args.def_file}, {top.child_instances()} instances")

    # Empty every cell that the LEFs made, keeping the vias, so that the
    # libraries' layouts take their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Hardened blocks are copied in as whole trees, so that their own vias
    # and cells never merge with same-named cells of this level.
    blocks = dict(entry.split("=", 1) for entry in args.block)
    for name, path in blocks.items():
        source = db.Layout()
        source.read(path)
        target = layout.cell(name)
        if target is None:
            print(f"gds: block {name} is not used in {args.design}")
            return 1
        target.copy_tree(source.cell(name))
        print(f"gds: merged block {name} from {path}")

    for path in args.gds:
        layout.read(path)
        print(f"gds: merged {path}")

    # copy the design's tree alone, leaving unused library cells behind
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.design).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout, allowed")
            else:
                print(f"gds: error: {cell.name} has no layout")
                errors += 1
        elif cell.name != args.design and cell.parent_cells() == 0:
            print(f"gds: error: {cell.name} is not used")
            errors += 1
    if errors:
        return 1

    # Leave the dates out of the library and cell headers, so that the same
    # layout always gives the same file and digest.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.out, options)
    print(f"gds: wrote {args.out}, {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
