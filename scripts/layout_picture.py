# ============================================================================
# layout_picture.py : PNG of a placed layout, cells coloured by unit
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_fit_engine", "#d62728"),
    ("u_context_table", "#ff7f0e"),
    ("u_injection_detector", "#2ca02c"),
    ("u_phase_divider", "#9467bd"),
    ("u_slot_estimator", "#8c564b"),
    ("u_sample_input", "#e377c2"),
    ("u_axi_registers", "#17becf"),
    ("u_result_fifo", "#bcbd22"),
    ("bclk_", "#000000"),
    ("aclk_", "#000000"),
    ("adc_clk_", "#000000"),
    ("dclk_", "#000000"),
    ("", "#7f7f7f"),
]


def unit_of(name):
    for index, (prefix, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return len(UNITS) - 1


# Cells that BASE_BOXES, the boxes of an earlier database, does not hold,
# or whose names match MARK_NAMES (a regular expression, such as the clock
# gates' gate_cell), are drawn again as squares of this size in um, so that
# a few cells show at the picture's scale of about 2.4 um a pixel.
MARK_SIZE = 14.0
MARK_COLOUR = 0xff00ff


def main(boxes_path, png_path, title):
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("ipm")
    cell_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    mark_layer = layout.layer(102, 0)

    base_names = None
    if os.environ.get("BASE_BOXES"):
        base_names = set()
        with open(os.environ["BASE_BOXES"]) as handle:
            for line in handle:
                fields = line.split()
                if fields[0] != "die":
                    base_names.add(fields[1])
    mark_names = re.compile(os.environ["MARK_NAMES"]) if os.environ.get("MARK_NAMES") else None
    marked = 0

    die = []
    with open(boxes_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die.append(db.DPoint(float(fields[1]), float(fields[2])))
                continue
            box = db.DBox(*(float(value) for value in fields[2:6]))
            if fields[0] == "macro":
                top.shapes(macro_layer).insert(box)
            else:
                top.shapes(cell_layers[unit_of(fields[1])]).insert(box)
                if ((base_names is not None and fields[1] not in base_names)
                        or (mark_names is not None and mark_names.search(fields[1]))):
                    centre = box.center()
                    half = MARK_SIZE / 2
                    top.shapes(mark_layer).insert(
                        db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
                    marked += 1
    top.shapes(die_layer).insert(db.DPolygon(die))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (_, colour) in enumerate(UNITS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour, dither in (("100/0", 0x1f3b73, 5), ("101/0", 0x000000, 1), ("102/0", MARK_COLOUR, 0)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image_with_options(png_path, 900, 900, 0, 0, 0, db.DBox(), False)
    if base_names is not None or mark_names is not None:
        print(f"{png_path}: {marked} cells marked")
    print(f"{png_path}: {title}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], " ".join(sys.argv[3:]))
