import os
import re
import sys

import pya


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    def_file = os.environ["GDS_DEF"]
    out_file = os.environ["GDS_OUT"]
    lefs = os.environ["GDS_LEFS"].split()
    cell_files = os.environ["GDS_CELLS"].split()
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", r"fake.*"))

    # The technology's own LEF list counts from the DEF's folder, so every
    # LEF is named here with its full path, or the vias would be lost.
    technology = pya.Technology()
    technology.load(os.environ["GDS_LAYERS"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Cells of the LEF views are replaced by their layouts. Via cells that the
    # DEF defines keep the shapes that the reader gave them.
    macros = lef_macros(lefs)
    library = pya.Layout()
    for path in cell_files:
        library.read(path)
    missing = []
    merged = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            if not allow_empty.fullmatch(cell.name):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    if missing:
        print("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))
        return 1

    # Only the top and what it places are written.
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
    # Without time stamps the same layout gives the same bytes.
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out_file, save)
    print("merged %d cell layouts into %s (top %s)" % (merged, out_file, top.name))
    return 0


sys.exit(main())
