# GDS merge

import os
import re
import sys

import pya


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


def main():
    def_file = os.environ["GDS_DEF"]
    out_file = os.environ["GDS_FILE"]
    lefs = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
    cell_files = os.environ["GDS_CELLS"].split()
    allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")

    # Name the LEF files by absolute path. The technology file names them
    # relative to the DEF's folder, and a via that is not found is left out
    # with only a warning.
    technology = pya.Technology()
    technology.load(os.environ["GDS_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_name = layout.top_cell().name
    print(f"merge_gds: read {def_file}, top cell {top_name}")

    # Empty the cells that the LEF views made, then fill them from the
    # cells' own layouts. Vias stay as the DEF reader built them.
    top_index = layout.cell(top_name).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_files:
        print(f"merge_gds: cells from {path}")
        layout.read(path)

    # Keep the top and what it places.
    merged = pya.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(top_name)
    top.copy_tree(layout.cell(top_name))

    allowed = re.compile(allow_empty) if allow_empty else None
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty()]
    missing = [name for name in empty if not (allowed and allowed.match(name))]
    for name in empty:
        if name not in missing:
            print(f"merge_gds: {name} stays empty, as GDS_ALLOW_EMPTY allows")
    if missing:
        fail(f"{len(missing)} cells have no layout: {', '.join(sorted(missing)[:10])}")

    # Every via that the DEF's wires place must have come through.
    used = set()
    text = open(def_file).read()
    for section in ("NETS", "SPECIALNETS"):
        start = text.find(f"\n{section} ")
        end = text.find(f"\nEND {section}")
        if start < 0 or end < 0:
            fail(f"{def_file} has no {section} section")
        used |= set(re.findall(r"\)\s+([A-Za-z_][\w\[\].]*)\s*(?=\n|;|NEW)", text[start:end]))
    used -= {"RECT", "MASK", "VIRTUAL"}
    made = {cell.name[len("VIA_"):] for cell in merged.each_cell() if cell.name.startswith("VIA_")}
    lost = sorted(used - made)
    if lost:
        fail(f"vias of the DEF missing from the GDS: {', '.join(lost)}; check the LEF files")
    vias = len(made)
    via_instances = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))

    cells = sum(1 for instance in top.each_inst() if not instance.cell.name.startswith("VIA_"))
    merged.write(out_file)
    print(f"merge_gds: wrote {out_file}: {cells} cell instances, {via_instances} via placements, {vias} via kinds")


main()
