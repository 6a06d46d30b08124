"""Picture of the spare cells of a metal revision, with the used ones marked.

Usage: $PYTHON_EXE scripts/spare_picture.py INSTANCE_LIST USED_LIST PICTURE SUMMARY

INSTANCE_LIST is written by scripts/instance_list.tcl from the revision's
final database, and USED_LIST by eco/metal.tcl (one used spare a line:
name and master). The picture draws the die, the macros in dark grey, the
other cells in light grey, every free spare as a blue square of at least
MARK um and every used one in red. SUMMARY gets the counts by master. A
line that can't be read, a used spare that the list lacks, or a list with
no spares stops the script with an error.
"""

import sys
from collections import Counter

import klayout.db as kdb
import klayout.lay as klay

MARK_UM = 12.0
USED_MARK_UM = 24.0
WIDTH_PX = 2400

COLOURS = {
    "die": 0x000000,
    "macro": 0x7f7f7f,
    "cell": 0xe4e4e4,
    "spare": 0x2060e0,
    "used": 0xe00000,
}


def read_instances(path):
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
                insts[fields[1]] = (fields[2], fields[3], tuple(float(value) for value in fields[4:]))
            else:
                sys.exit(f"spare_picture: {path}:{number}: line not understood: {line.strip()}")
    if die is None or not insts:
        sys.exit(f"spare_picture: {path} has no die line or no instances")
    return die, insts


def read_used(path, insts):
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].startswith("spare_"):
                sys.exit(f"spare_picture: {path}:{number}: line not understood: {line.strip()}")
            name, master = fields
            if name not in insts:
                sys.exit(f"spare_picture: {path}:{number}: {name} is not in the instance list")
            if insts[name][0] != master:
                sys.exit(f"spare_picture: {path}:{number}: {name} is {insts[name][0]}, not {master}")
            used[name] = master
    return used


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    instance_list, used_list, picture, summary = sys.argv[1:]
    die, insts = read_instances(instance_list)
    used = read_used(used_list, insts)
    spares = {name: value for name, value in insts.items() if name.startswith("spare_")}
    if not spares:
        sys.exit(f"spare_picture: {instance_list} has no spare cells")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fme_spares")
    layers = {key: layout.layer(number, 0) for number, key in enumerate(COLOURS, 1)}

    x0, y0, x1, y1 = die
    die_box = kdb.DBox(x0, y0, x1, y1)
    frame = kdb.DPolygon(die_box)
    frame.insert_hole(die_box.enlarged(-4, -4))
    top.shapes(layers["die"]).insert(frame)
    for name, (master, kind, box) in insts.items():
        if name not in spares:
            top.shapes(layers["macro" if kind == "BLOCK" else "cell"]).insert(kdb.DBox(*box))
    for name, (master, kind, box) in spares.items():
        key = "used" if name in used else "spare"
        half = (USED_MARK_UM if key == "used" else MARK_UM) / 2
        centre = kdb.DBox(*box).center()
        top.shapes(layers[key]).insert(kdb.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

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

    clusters = {name.split("_")[1] for name in spares}
    by_master = Counter(master for master, _kind, _box in spares.values())
    used_by_master = Counter(used.values())
    lines = [f"spare clusters: {len(clusters)}", f"spare cells: {len(spares)}", f"used: {len(used)}"]
    lines += [f"{master}: {used_by_master[master]} used of {by_master[master]}" for master in sorted(by_master)]
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for name in sorted(used):
            handle.write(f"used {name} {used[name]}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
