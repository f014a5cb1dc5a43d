#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_enables.py  Kit clock gates of a netlist as flop enables
# ----------------------------------------------------------------------------

"""Replaces every clock gate cell of a flat Yosys JSON netlist by enables.

A flip-flop on a gate's output is clocked by the gate's clock instead and
takes the gate's enable or test enable as its enable. The kit's gate latches
its enable while the clock is low, so in a cycle-based model the two forms
load the same values at the same edges.

A black box has no enable to take. Its clock pin on a gate's output is
clocked by the gate's clock, and the gate's enable becomes a top output
named after the box and pin, so that the pin is still compared: two gated
clocks of one source tick alike exactly when their enables are equal.
"""

import argparse
import json
import re
import sys


def bit_list(bits):
    return list(bits) if isinstance(bits, list) else [bits]


def enable_port(instance, pin):
    return "box__" + re.sub(r"[^A-Za-z0-9_]", "_", instance.lstrip("\\")) + "__" + pin + "_enable"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat Yosys JSON netlist")
    parser.add_argument("out", help="JSON netlist to write")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_R", help="clock gate cell")
    parser.add_argument("--pins", default="CLK,ENA,SE,GCLK",
                        help="clock, enable, test enable and gated clock pins")
    parser.add_argument("--box", action="append", default=None,
                        help="black box that may take a gated clock (default fakeregfile_128x64)")
    args = parser.parse_args()
    clock_pin, enable_pin, test_pin, gated_pin = args.pins.split(",")
    boxes = set(args.box or ["fakeregfile_128x64"])

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = [m for m in design["modules"].values()
               if any(c["type"] == args.gate for c in m.get("cells", {}).values())]
    if len(modules) > 1:
        sys.exit("clock_enables: gates in more than one module, flatten first")

    for module in modules:
        cells = module["cells"]
        next_bit = 1 + max((b for n in module["netnames"].values() for b in n["bits"]
                            if isinstance(b, int)), default=1)

        # enable of each gated clock: gate enable OR test enable
        gated = {}
        for name in [n for n, c in cells.items() if c["type"] == args.gate]:
            gate = cells.pop(name)
            pins = gate["connections"]
            enable = next_bit
            next_bit += 1
            cells[name + ".enable_or"] = {
                "hide_name": 0, "type": "$or", "attributes": {},
                "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins[enable_pin], "B": pins[test_pin], "Y": [enable]},
            }
            module["netnames"][name + ".enable"] = {"hide_name": 0, "bits": [enable], "attributes": {}}
            gated[pins[gated_pin][0]] = (pins[clock_pin][0], enable)

        # flip-flops on a gated clock
        moved = 0
        for name, cell in list(cells.items()):
            pins = cell["connections"]
            clock = bit_list(pins.get("CLK", []))
            if cell["type"] not in ("$dff", "$dffe") or len(clock) != 1 or clock[0] not in gated:
                continue
            source, enable = gated[clock[0]]
            pins["CLK"] = [source]
            if cell["type"] == "$dff":
                cell["type"] = "$dffe"
                cell["parameters"]["EN_POLARITY"] = 1
                cell["port_directions"]["EN"] = "input"
                pins["EN"] = [enable]
            else:
                joined = next_bit
                next_bit += 1
                old = pins["EN"][0]
                if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                    sys.exit(f"clock_enables: {name} has a low enable behind a gate")
                cells[name + ".enable_and"] = {
                    "hide_name": 0, "type": "$and", "attributes": {},
                    "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
                    "port_directions": {"A": "input", "B": "input", "Y": "output"},
                    "connections": {"A": [old], "B": [enable], "Y": [joined]},
                }
                pins["EN"] = [joined]
            moved += 1

        # box clock pins on a gated clock
        pinned = 0
        for name, cell in sorted(cells.items()):
            if cell["type"] not in boxes:
                continue
            pins = cell["connections"]
            for pin, bits in sorted(pins.items()):
                if not any(b in gated for b in bit_list(bits)):
                    continue
                if len(bits) != 1:
                    sys.exit(f"clock_enables: gated clock in the bus {name} pin {pin}")
                source, enable = gated[bits[0]]
                pins[pin] = [source]
                module["ports"][enable_port(name, pin)] = {"direction": "output", "bits": [enable]}
                pinned += 1

        # a gated clock that reaches anything but a flip-flop stays unsupported
        for name, cell in cells.items():
            directions = cell.get("port_directions") or {
                pin: port["direction"]
                for pin, port in design["modules"].get(cell["type"], {}).get("ports", {}).items()}
            for pin, bits in cell["connections"].items():
                if directions.get(pin, "input") != "output" and any(
                        b in gated for b in bit_list(bits)):
                    sys.exit(f"clock_enables: gated clock reaches {name} pin {pin}")
        print(f"clock_enables: {len(gated)} gates, {moved} flip-flops on enables, "
              f"{pinned} box clock pins with their enables compared")

    with open(args.out, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
