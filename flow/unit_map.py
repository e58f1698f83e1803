"""Registers of the placed design, coloured by unit."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "u_job_stop": 0x1f77b4,
    "u_result_stop": 0xff7f0e,
    "u_job_queue": 0x2ca02c,
    "u_result_queue": 0xd62728,
    "u_engine.u_batch_unit": 0x9467bd,
    "u_engine.u_mau": 0x8c564b,
    "u_engine.u_sequencer": 0xe377c2,
    "u_engine.u_result_stage": 0xbcbd22,
    "u_regs": 0x17becf,
    "u_axi_slave": 0xffff00,
    "memory": 0xaaaaaa,
    "other": 0x555555,
}


def unit_of(name):
    for unit in COLOURS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return "other"


def main(table, image):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("modinv")
    layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(COLOURS)}
    outline = layout.layer(100, 0)

    print(f"Reading {table}")
    centres = {}
    with open(table) as rows:
        for row in rows:
            kind, name, x0, y0, x1, y1 = row.split()
            box = db.DBox(float(x0), float(y0), float(x1), float(y1))
            if kind == "die":
                frame = db.Region(box.to_itype(layout.dbu)) - db.Region(box.enlarged(-0.3, -0.3).to_itype(layout.dbu))
                top.shapes(outline).insert(frame)
            elif kind == "macro":
                top.shapes(layers["memory"]).insert(box)
            else:
                unit = unit_of(name)
                top.shapes(layers[unit]).insert(box)
                centres.setdefault(unit, []).append(box.center())

    # label each unit at the centre of its registers
    labels = layout.layer(101, 0)
    for unit, points in centres.items():
        x = sum(point.x for point in points) / len(points)
        y = sum(point.y for point in points) / len(points)
        top.shapes(labels).insert(db.DText(unit.split(".")[-1], db.DTrans(x, y)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", "3")
    view.set_config("text-visible", "true")
    index = view.show_layout(layout, False)
    for unit, layer in layers.items():
        node = lay.LayerProperties()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = COLOURS[unit]
        node.frame_color = COLOURS[unit]
        node.dither_pattern = 0
        node.name = unit
        view.insert_layer(view.end_layers(), node)
    for source in ("100/0", "101/0"):
        node = lay.LayerProperties()
        node.source = f"{source}@{index + 1}"
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 900, 1150)
    print(f"Unit map in {image}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
