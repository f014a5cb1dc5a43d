#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# box_ports.py  Black boxes of a netlist cut out to top ports
# ----------------------------------------------------------------------------

"""Cuts every black-box cell of a flat Yosys JSON netlist out to top ports.

Each output pin of a box becomes a top input and each input pin a top
output, both named after the instance and pin. Two designs cut so share the
box outputs in a miter and are compared at the box inputs, which is the
usual reading of a macro in an equivalence proof.
"""

import argparse
import json
import re
import sys


def port_name(instance, pin):
    return "box__" + re.sub(r"[^A-Za-z0-9_]", "_", instance.lstrip("\\")) + "__" + pin


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat Yosys JSON netlist")
    parser.add_argument("out", help="JSON netlist to write")
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", action="append", required=True, help="cell type to cut out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    boxes = design["modules"]
    cells = module["cells"]
    cut = 0
    for name in sorted(n for n, c in cells.items() if c["type"] in args.box):
        cell = cells.pop(name)
        directions = cell.get("port_directions") or {
            pin: port["direction"] for pin, port in boxes[cell["type"]]["ports"].items()}
        for pin, bits in sorted(cell["connections"].items()):
            direction = "input" if directions[pin] == "output" else "output"
            port = port_name(name, pin)
            if direction == "input" and any(not isinstance(b, int) for b in bits):
                sys.exit(f"box_ports: {name} pin {pin} drives a constant")
            module["ports"][port] = {"direction": direction, "bits": bits}
        cut += 1
    # the boxes and the cells of a library go with the cut
    for other in [n for n in boxes if n != args.top]:
        boxes.pop(other)
    print(f"box_ports: {cut} boxes cut out")
    with open(args.out, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
