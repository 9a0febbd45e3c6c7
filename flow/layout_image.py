#!/usr/bin/env python3
"""Small PNG of a placed DEF, drawn with KLayout from the cells' LEF abstracts."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", help="draw instances whose name matches this pattern in red")
    parser.add_argument("--routing", action="store_true", help="draw the signal wires too")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (1000/0)"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK (1001/0)"
    config.produce_obstructions = True
    config.produce_blockages = True
    config.produce_regions = False
    config.produce_special_routing = True
    config.produce_routing = True
    config.produce_pins = True
    config.produce_lef_pins = False
    config.produce_via_geometry = False
    config.instance_property_name = 1

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    layout = view.cellview(0).layout()

    # Cells as their outlines below the top level, macros by their M4
    # obstruction, the keep-out and the top straps.
    styles = {
        "OUTLINE": (0x9cc8f0, 0, " #1..*"),
        "M4.OBS": (0x505050, 0, ""),
        "PLACEMENT_BLK": (0xe02020, 5, ""),
        "M9": (0xc0a060, 1, ""),
    }
    if args.mark:
        mark_layer = layout.layer(db.LayerInfo(1002, 0, "MARK"))
        pattern = re.compile(args.mark)
        top = layout.top_cell()
        for inst in top.each_inst():
            name = inst.property(1)
            if name is not None and pattern.search(str(name)):
                top.shapes(mark_layer).insert(inst.bbox())
        styles["MARK"] = (0xe02020, 0, "")
    if args.routing:
        for layer, colour in (("M2", 0xb0d8b0), ("M3", 0xd8c8a0), ("M4", 0xa0b8e0),
                              ("M5", 0xe0a0c0), ("M6", 0xc0a0e0), ("M7", 0xa0d0d0)):
            styles[layer] = (colour, 1, "")

    view.clear_layers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == "OUTLINE":
            die = lay.LayerPropertiesNode()
            die.source = f"{info.layer}/{info.datatype}@1 #0..1"
            die.frame_color = 0x000000
            die.dither_pattern = 1
            die.width = 2
            view.insert_layer(view.end_layers(), die)
        if info.name not in styles:
            continue
        colour, pattern, levels = styles[info.name]
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1{levels}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        props.width = 1
        props.name = info.name
        view.insert_layer(view.end_layers(), props)

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    box = layout.top_cell().dbbox()
    view.zoom_box(box)
    height = int(args.width * box.height() / max(box.width(), 1e-9))
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
