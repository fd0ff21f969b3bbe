# ----------------------------------------------------------------------
# merge_gds.py
# Final DEF streamed to GDS with the kit's cells
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[],
                        help="cells that may stay without layout (glob patterns)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # DEF with the technology's layer map; every LEF path is absolute, so
    # nothing depends on the DEF's folder
    technology = kdb.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    reader = options.lefdef_config
    reader.lef_files = [os.path.abspath(path) for path in arguments.lef]
    reader.read_lef_with_def = False
    options.lefdef_config = reader

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cell layouts from the kit's libraries
    library_cells = {}
    libraries = []
    for path in arguments.gds:
        library = kdb.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            library_cells.setdefault(cell.name, cell)

    missing = []
    empty = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = library_cells.get(cell.name)
        if source is None:
            # Vias of the DEF carry their own shapes
            if cell.name.startswith("VIA_"):
                continue
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.empty):
                cell.clear()
                empty.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)

    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

    # Cells of the libraries that no instance uses are dropped
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    layout.write(arguments.out)
    print(f"GDS: {arguments.out}, {len(used) - 1} cells, {len(empty)} without layout "
          f"({', '.join(sorted(empty))})")


if __name__ == "__main__":
    main()
