#!/usr/bin/env python3
# Layout picture from a DEF

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--routed", action="store_true", help="show signal metal up to M7, hide M8 and M9")
    args = parser.parse_args()

    # Collect the kit's technology, cell and macro views
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7_tech_*.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_*.lef")))
    lefs += [os.path.join(platform, name) for name in ("fakeram_256x128.lef", "fakeram7_128x64.lef")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or not os.path.exists(args.def_file):
        print("layout_picture: FAIL missing", missing or args.def_file)
        return 1

    # Read the DEF with the LEF views
    print(f"layout_picture: reading {args.def_file}", flush=True)
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Draw every layer, macros and cells to two levels
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.add_missing_layers()

    # Hide the supply straps above M3 so that the cells and macros show, or only M8 and M9 for a routed design
    hidden = ("M4", "M5", "M6", "M7", "M8", "M9", "V3", "V4", "V5", "V6", "V7", "V8", "Pad")
    if args.routed:
        hidden = ("M8", "M9", "V7", "V8", "Pad")
    layers = view.begin_layers()
    while not layers.at_end():
        props = layers.current()
        name = props.source_name or props.source
        if any(str(name).startswith(prefix) for prefix in hidden):
            props.visible = False
            view.set_layer_properties(layers, props)
        layers.next()
    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = max(1, int(args.width * bbox.height() / bbox.width()))
    view.save_image(args.png_file, args.width, height)
    print(f"layout_picture: wrote {args.png_file} ({args.width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
