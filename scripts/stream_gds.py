"""Stream a routed DEF and the cell layouts to one GDS."""

import os
import sys

import klayout.db as db


def main():
    design, def_path, gds_path = sys.argv[1:4]
    macros = sys.argv[4].split(",") if len(sys.argv) > 4 else []
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Read the DEF with the platform's layer map
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(platform, "lef")
    lefs = ["asap7_tech_1x_201209.lef"]
    lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [f"{macro}.lef" for macro in macros]
    options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs]
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"stream: {def_path} has no cell {design}")
    print(f"stream: read {def_path}, {layout.cells()} cells")

    # Replace the cell abstracts by their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for vt in ("L", "R", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Stop on a cell without layout, other than a macro
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in macros and not cell.name.startswith("VIA"):
            empty.append(cell.name)
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, first {empty[0]}")

    # Write the design's tree alone
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(design).copy_tree(top)
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    output.write(gds_path, save_options)
    print(f"stream: wrote {gds_path}, macros without layout: {', '.join(macros) or 'none'}")


if __name__ == "__main__":
    main()
