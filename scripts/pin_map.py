#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

EDGES = ["west", "south", "east", "north"]
TOLERANCE = 0.001


class LefError(Exception):
    pass


# LEF
# The block's size and, for each pin, its direction, use and shapes. Every
# statement inside a pin must be one of these, so that a pin is never read
# in part.
def read_lef(path):
    if not path.is_file():
        raise LefError(f"{path}: no such file")
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if pin is None:
            if words[0] == "SIZE":
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if not match:
                    raise LefError(f"{path}:{number}: cannot read '{line.strip()}'")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
            if not pin["shapes"] or pin["direction"] is None:
                raise LefError(f"{path}:{number}: pin {pin['name']} has no shape or no direction")
            pins[pin["name"]] = pin
            pin = None
        elif words[0] == "DIRECTION" and len(words) == 3:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and len(words) == 3:
            pin["use"] = words[1]
        elif words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and layer is not None:
            try:
                box = [float(value) for value in words[1:5]]
            except ValueError:
                raise LefError(f"{path}:{number}: cannot read '{line.strip()}'") from None
            pin["shapes"].append((layer, box))
        elif words[0] in ("PORT", "END", "SHAPE"):
            continue
        else:
            raise LefError(f"{path}:{number}: unexpected '{line.strip()}' in pin {pin['name']}")
    if size is None:
        raise LefError(f"{path}: no SIZE")
    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} has no END")
    if not pins:
        raise LefError(f"{path}: no pins")
    return size, pins


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if abs(x0) < TOLERANCE:
        return "west", (y0 + y1) / 2
    if abs(x1 - width) < TOLERANCE:
        return "east", (y0 + y1) / 2
    if abs(y0) < TOLERANCE:
        return "south", (x0 + x1) / 2
    if abs(y1 - height) < TOLERANCE:
        return "north", (x0 + x1) / 2
    return None, None


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# GROUPS
# A bus, or a single port, on one edge: its bits, layers and span along the
# edge, measured from the south end of a side edge or the west end of the
# south and north edges.
def group_pins(size, pins):
    groups = {}
    supplies = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"pin {name} has {len(pin['shapes'])} shapes, not one")
        layer, box = pin["shapes"][0]
        edge, position = edge_of(box, size)
        if edge is None:
            raise LefError(f"pin {name} at {box} is on no edge of the {size[0]} x {size[1]} um block")
        base, bit = bus_of(name)
        group = groups.setdefault((base, edge), {"bits": [], "layers": set(), "positions": [], "direction": set()})
        if bit is not None:
            group["bits"].append(bit)
        group["layers"].add(layer)
        group["positions"].append(position)
        group["direction"].add(pin["direction"])
    if not supplies:
        raise LefError("no supply pins")
    return groups, supplies


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="pin map by edge and layer from a block's LEF")
    parser.add_argument("lef", type=Path)
    parser.add_argument("--run", required=True, help="the layout run that wrote the LEF")
    parser.add_argument("--out", required=True, type=Path, help="reStructuredText table to write")
    args = parser.parse_args()

    try:
        size, pins = read_lef(args.lef)
        groups, supplies = group_pins(size, pins)
    except LefError as problem:
        print(f"PIN MAP FAIL: {problem}", file=sys.stderr)
        return 1

    rows = []
    order = sorted(groups.items(), key=lambda item: (EDGES.index(item[0][1]), min(item[1]["positions"])))
    for (base, edge), group in order:
        bits = sorted(group["bits"])
        if bits and bits != list(range(bits[0], bits[-1] + 1)):
            print(f"PIN MAP FAIL: {base} on the {edge} edge has bits missing", file=sys.stderr)
            return 1
        name = f"``{base}[{bits[-1]}:{bits[0]}]``" if bits else f"``{base}``"
        direction = "/".join(sorted(group["direction"]))
        rows.append([edge, name, direction, len(group["positions"]), ", ".join(sorted(group["layers"])),
                     f"{min(group['positions']):.1f}", f"{max(group['positions']):.1f}"])

    supply_rows = []
    for name, pin in sorted(supplies.items()):
        layers = {}
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
        supply_rows.append(f"{name} ({', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))})")

    lines = [f".. Generated by scripts/pin_map.py from the LEF of swq_top, layout run {args.run}; do not edit.", ""]
    lines.append(f".. table:: Signal pins of swq_top ({size[0]:g} x {size[1]:g} um), layout run {args.run}")
    lines.append("")
    lines.extend("   " + line for line in table(rows, ["edge", "ports", "dir", "pins", "layers", "from um", "to um"]))
    lines.append("")
    lines.append("Positions run from the south end of the west and east edges and from the west end of "
                 "the south edge. The buses of one group take their pins bit by bit in turn, so their "
                 "spans overlap. Supply pins: " + "; ".join(supply_rows) + ".")
    lines.append("")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.out.with_name(args.out.name + ".part")
    temporary.write_text("\n".join(lines))
    os.replace(temporary, args.out)
    print(f"PIN MAP PASS: {sum(row[3] for row in rows)} signal pins in {len(rows)} groups, from run {args.run}")
    return 0


sys.exit(main())
