import argparse
import sys

import klayout.db as db
import klayout.lay as lay

PIN_LAYERS = ((8, 2), (10, 2), (30, 2), (50, 2), (67, 2))
ACTIVE = (1, 0)
PINS = (250, 0)
SRAMS = (251, 0)


def main():
    parser = argparse.ArgumentParser(description="draws a small picture of a layout: cells, SRAMs and pins")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--height", type=int, default=400)
    parser.add_argument("--sram", action="append", required=True, help="an SRAM's cell name")
    args = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    top = layout.top_cell()

    # the top cell's pins are grown so that they show at this scale
    pins = layout.layer(db.LayerInfo(*PINS))
    grow = int(12 / layout.dbu)
    for layer, datatype in PIN_LAYERS:
        found = layout.find_layer(layer, datatype)
        if found is not None:
            for shape in top.shapes(found).each():
                top.shapes(pins).insert(shape.bbox().enlarged(grow, grow))

    # each sram's outline, at any depth
    srams = layout.layer(db.LayerInfo(*SRAMS))
    shrink = int(2 / layout.dbu)
    count = 0
    masters = [layout.cell(name) for name in args.sram if layout.has_cell(name)]
    found = top.begin_instances_rec()
    found.targets = [cell.cell_index() for cell in masters]
    found.max_depth = 2
    while not found.at_end():
        box = found.inst_cell().bbox().transformed(found.trans() * found.inst_trans())
        top.shapes(srams).insert(box.enlarged(-shrink, -shrink))
        count += 1
        found.next()
    if count == 0 or top.shapes(pins).is_empty():
        print(f"{args.gds}: no SRAM or no top-level pin found")
        return 1

    # cells by their active area, then srams and pins on top; wires and straps stay hidden
    view.clear_layers()
    for (layer, datatype), color in ((ACTIVE, 0x707070), (SRAMS, 0x4060d0), (PINS, 0xffd020)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)
    print(f"{args.png}: {count} SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
