"""Picture and count of the automotive stepping's changes.

Usage: $PYTHON_EXE scripts/eco_picture.py BASE_LIST ECO_LIST PICTURE SUMMARY

BASE_LIST and ECO_LIST are written by scripts/instance_list.tcl from the
base's and the stepping's final databases. An instance is added when only
the stepping has its name, removed when only the base has it, resized when
its master differs, and moved when its master is the same and its box is
not. The picture draws the die, the macros in dark grey, the base's cells
in light grey, and every changed cell as a square of at least MARK um
centred on it: added in red, resized in blue, moved in green, removed in
black. SUMMARY gets the counts. Any line that can't be read stops the
script with an error, and so does a list without a die line or cells.
"""

import sys

import klayout.db as kdb
import klayout.lay as klay

MARK_UM = 16.0
WIDTH_PX = 2400

COLOURS = {
    "die": 0x000000,
    "macro": 0x7f7f7f,
    "cell": 0xd9d9d9,
    "added": 0xe00000,
    "resized": 0x0040e0,
    "moved": 0x00a000,
    "removed": 0x000000,
}


def read_list(path):
    die = None
    insts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die" and len(fields) == 5:
                die = tuple(float(value) for value in fields[1:])
            elif fields[0] == "inst" and len(fields) == 8:
                name, master, kind = fields[1:4]
                box = tuple(float(value) for value in fields[4:])
                insts[name] = (master, kind, box)
            else:
                sys.exit(f"eco_picture: {path}:{number}: line not understood: {line.strip()}")
    if die is None or not insts:
        sys.exit(f"eco_picture: {path} has no die line or no instances")
    return die, insts


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base_list, eco_list, picture, summary = sys.argv[1:]
    base_die, base = read_list(base_list)
    eco_die, eco = read_list(eco_list)
    if base_die != eco_die:
        sys.exit(f"eco_picture: the die differs: {base_die} against {eco_die}")

    changes = {"added": [], "resized": [], "moved": [], "removed": []}
    for name, (master, _kind, box) in eco.items():
        if name not in base:
            changes["added"].append((name, master, box))
        elif base[name][0] != master:
            changes["resized"].append((name, master, box))
        elif base[name][2] != box:
            changes["moved"].append((name, master, box))
    for name, (master, _kind, box) in base.items():
        if name not in eco:
            changes["removed"].append((name, master, box))

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fme_eco_changes")
    layers = {}
    for number, key in enumerate(COLOURS, 1):
        layers[key] = layout.layer(number, 0)

    def box_um(box):
        return kdb.DBox(*box)

    x0, y0, x1, y1 = base_die
    die_box = kdb.DBox(x0, y0, x1, y1)
    frame = kdb.DPolygon(die_box)
    frame.insert_hole(die_box.enlarged(-4, -4))
    top.shapes(layers["die"]).insert(frame)
    for master, kind, box in base.values():
        top.shapes(layers["macro" if kind == "BLOCK" else "cell"]).insert(box_um(box))
    for key, items in changes.items():
        for _name, _master, box in items:
            centre = box_um(box).center()
            half = MARK_UM / 2
            mark = kdb.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
            top.shapes(layers[key]).insert(mark + box_um(box))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for number, key in enumerate(COLOURS, 1):
        node = klay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = key
        node.fill_color = 0xff000000 | COLOURS[key]
        node.frame_color = 0xff000000 | COLOURS[key]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(die_box.enlarged(20, 20))
    height_px = int(WIDTH_PX * (die_box.height() + 40) / (die_box.width() + 40))
    view.save_image(picture, WIDTH_PX, height_px)

    changed = sum(len(items) for items in changes.values())
    counts = [
        f"base instances (no fill): {len(base)}",
        f"stepping instances (no fill): {len(eco)}",
    ]
    counts += [f"{key}: {len(items)}" for key, items in changes.items()]
    counts.append(f"changed: {changed} ({100.0 * changed / len(base):.3f}% of the base's instances)")
    with open(summary, "w") as handle:
        handle.write("\n".join(counts) + "\n")
        for key, items in changes.items():
            for name, master, _box in sorted(items):
                handle.write(f"{key} {name} {master}\n")
    print("\n".join(counts))


if __name__ == "__main__":
    main()
