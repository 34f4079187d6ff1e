#!/usr/bin/env python3
"""Antenna figures of the block's pins"""

import argparse
import re
import sys


def read_kit_areas(paths):
    """Largest gate and diffusion area of each (macro, pin) in the kit LEFs, in square microns"""
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None if words[1] == pin else pin
                    macro = None if words[1] == macro else macro
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry = areas[(macro, pin)]
                    entry[kind] = max(entry[kind], float(words[1]))
    return areas


def union_area(boxes):
    """Area covered by axis-parallel boxes, each counted once where they overlap"""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        total += covered * (right - left)
    return total


def read_shapes(path):
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[0] == "pin" and len(words) == 3:
                pins.append({"name": words[1], "direction": words[2], "shapes": {}, "cells": []})
            elif words[0] == "shape" and len(words) == 6 and pins:
                pins[-1]["shapes"].setdefault(words[1], []).append(tuple(int(value) for value in words[2:]))
            elif words[0] == "cell" and len(words) == 4 and pins:
                pins[-1]["cells"].append((words[1], words[2], words[3]))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Gate, diffusion, metal and cut areas of the block's signal pins")
    parser.add_argument("--shapes", required=True, help="pins, their nets' shapes and cell pins, from views_lef.tcl")
    parser.add_argument("--units", type=int, required=True, help="database units per micron")
    parser.add_argument("--layers", required=True, help="NAME:TYPE of every layer, bottom up, comma separated")
    parser.add_argument("--lef", action="append", required=True, help="a kit LEF with the cells' antenna areas")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layers = [entry.split(":") for entry in arguments.layers.split(",")]
    order = [name for name, _ in layers]
    kinds = dict(layers)
    kit = read_kit_areas(arguments.lef)
    pins = read_shapes(arguments.shapes)
    square = float(arguments.units) ** 2

    # Work out each pin's figures
    # Gate and diffusion areas add up over the cell pins on the net. The gate area carries no layer, so that a
    # reader checks it at every layer. The diffusion is only joined to the pin once the net's highest layer in the
    # block is made, so it is given at that layer alone, and a reader gives no diode credit below it. An input
    # that no cell reads gets a gate area of zero, which tells the reader that the block adds no gate.
    lines = []
    missing = []
    unread = []
    for pin in pins:
        unknown = [f"{master}/{term}" for _, master, term in pin["cells"] if (master, term) not in kit]
        if unknown:
            raise ValueError(f"pin {pin['name']}: no kit LEF pin for {unknown[:3]}")
        gate = sum(kit[(master, term)]["gate"] for _, master, term in pin["cells"])
        diff = sum(kit[(master, term)]["diff"] for _, master, term in pin["cells"])
        used = [name for name in order if name in pin["shapes"]]
        statements = []
        for name in used:
            area = union_area(pin["shapes"][name]) / square
            word = "ANTENNAPARTIALMETALAREA" if kinds[name] == "ROUTING" else "ANTENNAPARTIALCUTAREA"
            statements.append(f"{word} {area:.4f} LAYER {name} ;")
        routing = [name for name in used if kinds[name] == "ROUTING"]
        if diff > 0 and routing:
            statements.append(f"ANTENNADIFFAREA {diff:.4f} LAYER {routing[-1]} ;")
        if gate > 0 or pin["direction"] == "INPUT":
            statements.append("ANTENNAMODEL OXIDE1 ;")
            statements.append(f"ANTENNAGATEAREA {gate:.4f} ;")
        if pin["direction"] == "INPUT" and not pin["cells"]:
            unread.append(pin["name"])
        if (pin["direction"] != "INPUT" and diff <= 0) or not routing:
            missing.append(pin["name"])
        lines.extend(f"{pin['name']}\t{statement}" for statement in statements)
        pin["summary"] = (f"{pin['name']} {pin['direction']}: gate {gate:.4f} um2, diffusion {diff:.4f} um2, "
                          f"{len(pin['cells'])} cell pins, metal " +
                          ", ".join(f"{name} {union_area(pin['shapes'][name]) / square:.3f}" for name in routing))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for pin in pins[:3] + pins[-3:]:
        print(f"lef_antenna: {pin['summary']}")
    print(f"lef_antenna: {len(unread)} inputs read by no cell: {' '.join(unread)}")
    print(f"lef_antenna: wrote {arguments.output}, {len(pins)} pins, {len(missing)} outputs without a diffusion "
          f"area or pins without metal {missing[:5]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"lef_antenna: FAIL {error}")
        sys.exit(1)
