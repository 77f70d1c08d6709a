"""Stream a routed DEF to GDS, with the cells' own layouts in place of their LEF views.

Run by KLayout: klayout -zz -r def2gds.py -rd def=... -rd lyt=... -rd lefs="..." -rd gds="..."
-rd allow_empty=REGEX -rd out=...
"""

import re
import sys

import pya


def via_cell_names(layout, top):
    """Cells that the DEF's own vias make: those not placed as instances of the DEF's components."""
    component_masters = set()
    with open(def_file) as stream:
        in_components = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                component_masters.add(line.split()[2])
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in component_masters:
            yield cell.name


def main():
    lefs = lefs_text.split()
    cell_gds = gds.split()
    empty_ok = re.compile(allow_empty) if allow_empty else None

    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # The DEF reader gives each cell its LEF abstract. Every cell but the
    # vias that the reader built from the DEF is emptied, and those that the
    # cell libraries hold are filled again from them by name. A cell with no
    # layout, such as an SRAM of the kit, stays empty: its abstract's
    # blockages are no drawn metal, and the DRC deck would read them as such.
    via_cells = set(via_cell_names(layout, top))
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in via_cells:
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if empty_ok and empty_ok.fullmatch(cell.name):
            continue
        missing.append(cell.name)
    if missing:
        print(f"gds: {len(missing)} cells have no layout, such as {missing[:5]}")
        sys.exit(1)

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.delete()

    layout.write(out)
    print(f"gds: {out} written, top {top.name}, {layout.cells()} cells")


def_file = globals()["def"]
lefs_text = globals()["lefs"]
main()
