#!/usr/bin/env python3
"""Abstract LEF check"""

import argparse
import re
import sys

# Pins by edge, as the floorplan plans them
PLAN = {
    "west": [("core_clk", 1), ("core_rst_n", 1), ("vec_valid", 1), ("vec_ready", 1), ("vec_data", 32),
             ("seed_valid", 1), ("seed_ready", 1), ("seed_data", 32)],
    "north": [("hclk", 1), ("hresetn", 1), ("hsel", 1), ("haddr", 12), ("htrans", 2), ("hwrite", 1), ("hsize", 3),
              ("hwdata", 32), ("hready", 1), ("hreadyout", 1), ("hresp", 1), ("hrdata", 32)],
    "south": [("tck", 1), ("trst_n", 1), ("tms", 1), ("tdi", 1), ("tdo", 1), ("tdo_en", 1), ("test_clk", 1),
              ("scan_en", 1), ("scan_in", 16), ("scan_out", 16)],
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TAPS_PER_EDGE = 3
CHIP_LAYER = "TopMetal2"

failures = []


def report(passed, text):
    print(f"check_lef: {'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(text)


def planned_pins():
    edges = {}
    for edge, ports in PLAN.items():
        for name, width in ports:
            bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            for bit in bits:
                edges[bit] = edge
    return edges


class Reader:
    """Statement reader over the LEF's tokens"""

    def __init__(self, text):
        text = re.sub(r"#[^\n]*", "", text)
        self.tokens = text.split()
        self.at = 0

    def next(self):
        if self.at >= len(self.tokens):
            raise ValueError("the LEF ends inside a statement")
        self.at += 1
        return self.tokens[self.at - 1]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def done(self):
        return self.at >= len(self.tokens)


def read_geometry(reader, end_word):
    """LAYER and RECT statements up to END; anything else is an error."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement()
        if word == "LAYER":
            layer = words[0]
        elif word == "RECT" and layer is not None and len(words) == 4:
            shapes.append((layer, tuple(float(value) for value in words)))
        else:
            raise ValueError(f"unparsed {word} {' '.join(words)} in {end_word}")


def read_lef(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    macro = None
    while not reader.done():
        word = reader.next()
        if word == "MACRO":
            if macro is not None:
                raise ValueError("the LEF holds more than one macro")
            macro = {"name": reader.next(), "pins": {}, "obstructions": [], "size": None, "class": None}
            read_macro(reader, macro)
        elif word == "END":
            reader.next()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            continue
        else:
            reader.statement()
    if macro is None:
        raise ValueError("the LEF holds no macro")
    return macro


def read_macro(reader, macro):
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != macro["name"]:
                raise ValueError(f"macro {macro['name']} ends under another name")
            return
        if word == "PIN":
            name = reader.next()
            macro["pins"][name] = read_pin(reader, name)
        elif word == "OBS":
            macro["obstructions"] = read_geometry(reader, "OBS")
        else:
            words = reader.statement()
            if word == "SIZE":
                macro["size"] = (float(words[0]), float(words[2]))
            elif word == "CLASS":
                macro["class"] = words[0]


def read_pin(reader, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": [], "antenna": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise ValueError(f"pin {name} ends under another name")
            return pin
        if word == "PORT":
            pin["ports"].append(read_geometry(reader, f"pin {name}"))
            continue
        words = reader.statement()
        if word == "DIRECTION":
            pin["direction"] = words[0]
        elif word == "USE":
            pin["use"] = words[0]
        elif word.startswith("ANTENNA"):
            pin["antenna"].append((word, words))


def read_netlist_ports(path):
    """Ports and directions of the netlist's module gme"""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+gme\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path} has no module gme")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (item.strip() for item in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise ValueError(f"{path} declares no ports in module gme")
    return ports


def edges_touched(box, width, height):
    x1, y1, x2, y2 = box
    touched = set()
    if x1 == 0:
        touched.add("west")
    if x2 == width:
        touched.add("east")
    if y1 == 0:
        touched.add("south")
    if y2 == height:
        touched.add("north")
    return touched


def uncovered(boxes, area):
    """Parts of area that no box covers, as cells of the grid of all box edges"""
    x1, y1, x2, y2 = area
    xs = sorted({x1, x2} | {min(max(value, x1), x2) for box in boxes for value in (box[0], box[2])})
    ys = sorted({y1, y2} | {min(max(value, y1), y2) for box in boxes for value in (box[1], box[3])})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                gaps.append((left, bottom, right, top))
    return gaps


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def antenna_figures(pin):
    """Partial metal area by layer, gate area and diffusion area of a pin; a figure that is absent is None"""
    metal = {}
    gate = diff = None
    for word, words in pin["antenna"]:
        if word == "ANTENNAMODEL":
            continue
        value = float(words[0])
        if value < 0:
            raise ValueError(f"negative {word} {value}")
        if word == "ANTENNAPARTIALMETALAREA":
            if len(words) != 3 or words[1] != "LAYER":
                raise ValueError(f"{word} without a layer")
            metal[words[2]] = metal.get(words[2], 0.0) + value
        elif word == "ANTENNAGATEAREA":
            gate = (gate or 0.0) + value
        elif word == "ANTENNADIFFAREA":
            diff = (diff or 0.0) + value
    return metal, gate, diff


def check_antenna(signals):
    """Every signal pin gives its metal, inputs their gate area and outputs their driver's diffusion area"""
    lacking = {"INPUT": [], "OUTPUT": []}
    uncounted = []
    for name, pin in sorted(signals.items()):
        try:
            metal, gate, diff = antenna_figures(pin)
        except (ValueError, IndexError) as error:
            lacking.setdefault(pin["direction"], []).append(f"{name} ({error})")
            continue
        needed = gate if pin["direction"] == "INPUT" else diff
        if not any(layer in SIGNAL_LAYERS and value > 0 for layer, value in metal.items()) or needed is None \
                or (pin["direction"] != "INPUT" and needed <= 0):
            lacking.setdefault(pin["direction"], []).append(name)
            continue
        # The pin's own shapes are metal of the net, so the partial area on their layer covers them.
        pin_area = {}
        for port in pin["ports"]:
            for layer, (x1, y1, x2, y2) in port:
                pin_area[layer] = pin_area.get(layer, 0.0) + (x2 - x1) * (y2 - y1)
        if any(metal.get(layer, 0.0) < area - 1e-4 for layer, area in pin_area.items()):
            uncounted.append(name)
    for direction, figure in (("INPUT", "gate area"), ("OUTPUT", "diffusion area")):
        pins = [name for name, pin in signals.items() if pin["direction"] == direction]
        report(not lacking.get(direction), f"{len(pins)} {direction.lower()} pins with partial metal areas and "
                                           f"their {figure}, {len(lacking.get(direction, []))} without "
                                           f"{lacking.get(direction, [])[:5]}")
    others = [name for direction, names in lacking.items() if direction not in ("INPUT", "OUTPUT") for name in names]
    report(not others, f"{len(others)} pins of another direction without antenna figures {others[:5]}")
    report(not uncounted, f"{len(uncounted)} pins whose partial metal area is smaller than their own shapes "
                          f"{uncounted[:5]}")


def main():
    parser = argparse.ArgumentParser(description="Hold the block's abstract LEF to the floorplan and grid plan")
    parser.add_argument("lef")
    parser.add_argument("--netlist", help="the hand-off netlist, whose ports the LEF must match")
    parser.add_argument("--antenna", action="store_true",
                        help="also require antenna figures on every signal pin")
    arguments = parser.parse_args()

    # Read the LEF
    print(f"check_lef: reading {arguments.lef}")
    macro = read_lef(arguments.lef)
    report(macro["name"] == "gme" and macro["class"] == "BLOCK" and macro["size"] is not None,
           f"macro {macro['name']}, class {macro['class']}, size {macro['size']}")
    if macro["size"] is None:
        return 1
    width, height = macro["size"]
    block = (0.0, 0.0, width, height)

    # Check the signal pins against the plan
    plan = planned_pins()
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    missing = sorted(set(plan) - set(signals))
    extra = sorted(set(signals) - set(plan))
    report(not missing and not extra,
           f"{len(signals)} signal pins against {len(plan)} planned, missing {missing[:5]}, unplanned {extra[:5]}")
    for edge in PLAN:
        names = [name for name in signals if plan.get(name) == edge]
        misplaced = []
        for name in names:
            shapes = [shape for port in signals[name]["ports"] for shape in port]
            if not shapes or any(edge not in edges_touched(box, width, height) or layer not in SIGNAL_LAYERS
                                 for layer, box in shapes):
                misplaced.append(name)
        report(not misplaced, f"{len(names)} pins planned on the {edge} edge, {len(misplaced)} off it or off "
                              f"Metal1 to Metal5 {misplaced[:5]}")

    # Compare directions with the netlist
    if arguments.netlist:
        ports = read_netlist_ports(arguments.netlist)
        differ = sorted(name for name in set(ports) | set(signals)
                        if name not in ports or name not in signals or signals[name]["direction"] != ports[name])
        report(not differ, f"{len(ports)} netlist ports, {len(differ)} missing or with another direction in the "
                           f"LEF {differ[:5]}")

    # Check the supply taps
    taps = []
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        shapes = [shape for port in pin["ports"] for shape in port] if pin else []
        on_layer = [box for layer, box in shapes if layer == SUPPLY_LAYER]
        north = [box for box in on_layer if "north" in edges_touched(box, width, height)]
        south = [box for box in on_layer if "south" in edges_touched(box, width, height)]
        taps.extend(on_layer)
        report(pin is not None and pin["use"] == use and len(shapes) == 2 * TAPS_PER_EDGE
               and len(on_layer) == len(shapes) and len(north) == TAPS_PER_EDGE and len(south) == TAPS_PER_EDGE,
               f"{name} USE {pin['use'] if pin else None}, {len(on_layer)} of {len(shapes)} shapes on "
               f"{SUPPLY_LAYER}, {len(north)} on the north edge and {len(south)} on the south edge")

    # Check the obstructions
    obstructions = macro["obstructions"]
    for layer in SIGNAL_LAYERS:
        gaps = uncovered([box for name, box in obstructions if name == layer], block)
        report(not gaps, f"{layer} obstructed over the block, {len(gaps)} gaps {gaps[:2]}")
    supply_obstructions = [box for name, box in obstructions if name == SUPPLY_LAYER]
    covered_taps = [tap for tap in taps if any(overlaps(tap, box) for box in supply_obstructions)]
    gaps = uncovered(supply_obstructions + taps, block)
    report(not covered_taps and not gaps, f"{SUPPLY_LAYER} obstructed over the block except at the taps, "
                                          f"{len(covered_taps)} taps under an obstruction, {len(gaps)} gaps {gaps[:2]}")

    # Check the antenna figures
    if arguments.antenna:
        check_antenna(signals)

    # Check the chip's layer
    chip_shapes = [box for name, box in obstructions if name == CHIP_LAYER]
    chip_shapes += [box for pin in macro["pins"].values() for port in pin["ports"] for name, box in port
                    if name == CHIP_LAYER]
    report(not chip_shapes, f"{len(chip_shapes)} shapes on {CHIP_LAYER}")

    if failures:
        print(f"check_lef: FAIL {arguments.lef}, {len(failures)} checks failed")
        return 1
    print(f"check_lef: PASS {arguments.lef}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"check_lef: FAIL cannot read the views: {error}")
        sys.exit(1)
