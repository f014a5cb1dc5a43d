#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# picture.py  Placement picture of a level, without wires
# ----------------------------------------------------------------------------

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Groups by instance name, or by master after "master:", first match wins.
# Synthesis keeps the hierarchy in register names only, so the logic between
# registers forms one group.
GROUPS = {
    "vpu_quad": [
        ("lanes", r"^u_lane\d$", 0xffffff),
        ("memories", r"master:fakeregfile", 0x707070),
        ("sequencer", r"^u_seq\.", 0x3a6fd8),
        ("load path", r"^u_load_path\.", 0x2ca02c),
        ("store path", r"^u_store_path\.", 0xff7f0e),
        ("AHB block", r"^u_ahb", 0x9467bd),
        ("operation input", r"^u_op_input\.", 0x17becf),
        ("other registers", r"\$_", 0x606060),
        ("logic and repair cells", r".", 0xc8c8c8),
    ],
    "vpu_lane": [
        ("memories", r"master:fakeregfile", 0x707070),
        ("FMA pipe 0", r"^g_pipe\[0\]\.", 0x3a6fd8),
        ("FMA pipe 1", r"^g_pipe\[1\]\.", 0x2ca02c),
        ("FMA pipe 2", r"^g_pipe\[2\]\.", 0xd62728),
        ("crossbar and buffers", r"^u_xbar\.", 0x17becf),
        ("write path", r"^u_write\.", 0xff7f0e),
        ("command decode", r"^u_cmd\.", 0x9467bd),
        ("ports and stations", r"^u_ports\.", 0x8c564b),
        ("other registers", r"\$_", 0x606060),
        ("logic and repair cells", r".", 0xc8c8c8),
    ],
}

SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die area, database units and the placed components."""
    units = 1000
    die = None
    components = []
    inside = False
    with open(path) as stream:
        pending = ""
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     pending)
                    if found:
                        name, master, x, y, orient = found.groups()
                        components.append((name.replace("\\", ""), master, int(x), int(y), orient))
                    pending = ""
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", required=True, choices=sorted(GROUPS))
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=DEF: draw that block's own placement inside each of its instances")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    units, die, components = read_def(arguments.definition)
    groups = GROUPS[arguments.top]

    # Cells of a hardened block, drawn in its instances in the groups of its
    # own picture. Instances stand in R0.
    for block in arguments.block:
        master, path = block.split("=", 1)
        block_units, block_die, block_components = read_def(path)
        if block_units != units:
            raise SystemExit(f"{path}: {block_units} units a micron, the top has {units}")
        inner = []
        for name, cell_master, x, y, orient in components:
            if cell_master != master:
                continue
            if orient != "N":
                raise SystemExit(f"{name}: orientation {orient}, only R0 blocks are drawn inside")
            for inner_name, inner_master, inner_x, inner_y, inner_orient in block_components:
                inner.append((f"{master}/{inner_name}", inner_master, x + inner_x - block_die[0],
                              y + inner_y - block_die[1], inner_orient))
        components += inner
        own = [(label, f"^{re.escape(master)}/" + (pattern[1:] if pattern.startswith("^") else pattern), colour)
               for label, pattern, colour in GROUPS[master] if not pattern.startswith("master:")]
        groups = groups[:2] + own + groups[2:]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(arguments.top)
    layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.Box(*die))

    counts = [0] * len(groups)
    missing = set()
    for name, master, x, y, orient in components:
        if SKIPPED.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        for index, (_, pattern, _) in enumerate(groups):
            if pattern.startswith("master:"):
                matched = master.startswith(pattern[len("master:"):])
            else:
                matched = re.search(pattern, name) is not None
            if matched:
                top.shapes(layers[index]).insert(box)
                counts[index] += 1
                break
    if missing:
        raise SystemExit("no size for masters: " + ", ".join(sorted(missing)))

    # ========================================================================
    # View
    # ========================================================================

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for position, (label, _, colour) in enumerate(groups):
        node = lay.LayerPropertiesNode()
        node.source = f"{position + 1}/0@{index + 1}"
        node.name = label
        node.fill_color = colour
        node.frame_color = 0x000000 if label in ("lanes", "memories") else colour
        node.dither_pattern = 1 if label == "lanes" else 0
        node.width = 2 if label == "lanes" else 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"100/0@{index + 1}"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png, arguments.width, height)

    for (label, _, _), count in zip(groups, counts):
        print(f"{label:<24} {count:>7} instances")
    print(f"wrote {arguments.png}, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
