#!/usr/bin/env python3
"""Chain definition replay include"""

import argparse
import pathlib
import re
import sys

SCAN_PORTS = 16
NAME = re.compile(r"[!-~]+$")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
BITS = re.compile(r"[01]+$")
NUMBER = re.compile(r"[0-9]+(\.[0-9]+)?$")

# Fields after the keyword
FIELD_COUNTS = {"tap": 5, "clock": 2, "enable": 2, "inputs": 2, "strobe": 2, "hold": 2, "domain": 4, "reset": 5,
                "unscanned": 2, "chain": 6, "flop": 6, "lockup": 6}
SINGLE_RECORDS = ["tap", "clock", "enable", "inputs", "strobe"]


class DefinitionError(Exception):
    pass


def progress(message):
    print(f"chain_replay: {message}")


def integer(text, where, what, lowest=0):
    if not re.fullmatch(r"-?[0-9]+", text) or int(text) < lowest:
        raise DefinitionError(f"{where}: {what} '{text}' is not an integer of at least {lowest}")
    return int(text)


def number(text, where, what):
    if not NUMBER.match(text):
        raise DefinitionError(f"{where}: {what} '{text}' is not a number")
    return float(text)


def level(text, where, what):
    if text not in ("0", "1"):
        raise DefinitionError(f"{where}: {what} '{text}' is neither 0 nor 1")
    return int(text)


def port(text, where, what):
    if not IDENTIFIER.match(text):
        raise DefinitionError(f"{where}: {what} '{text}' is not a port name")
    return text


def scan_port(text, base, where):
    found = re.fullmatch(re.escape(base) + r"\[([0-9]+)\]", text)
    if not found or int(found.group(1)) >= SCAN_PORTS:
        raise DefinitionError(f"{where}: '{text}' is not one of {base}[0] to {base}[{SCAN_PORTS - 1}]")
    return int(found.group(1))


# Netlist reference of a flat instance name
# Write-out of the netlist escapes every name that is not a simple identifier, and an escaped identifier ends at
# the first white space, so the space before the dot belongs to the reference.
def reference(name):
    if SIMPLE_NAME.match(name):
        return f"dut.{name}.Q"
    return f"dut.\\{name} .Q"


def quoted(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def read_definition(path):
    if not path.is_file():
        raise DefinitionError(f"cannot read {path}")
    records = {}
    chains = []
    names = set()
    for number_of_line, raw in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        where = f"{path}:{number_of_line}"
        fields = raw.split("#", 1)[0].split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword not in FIELD_COUNTS:
            raise DefinitionError(f"{where}: unknown record '{keyword}'")
        if len(fields) - 1 != FIELD_COUNTS[keyword]:
            raise DefinitionError(
                f"{where}: {keyword} has {len(fields) - 1} fields, {FIELD_COUNTS[keyword]} expected")
        values = fields[1:]

        # Set-up records
        if keyword in SINGLE_RECORDS and keyword in records:
            raise DefinitionError(f"{where}: second {keyword} record")
        if keyword == "tap":
            instruction, code, instruction_length, register_length, scan_bit = values
            if instruction != "TEST_MODE":
                raise DefinitionError(f"{where}: tap names {instruction}, not TEST_MODE")
            instruction_length = integer(instruction_length, where, "instruction length", 2)
            register_length = integer(register_length, where, "register length", 1)
            scan_bit = integer(scan_bit, where, "scan mode bit")
            if not BITS.match(code) or len(code) != instruction_length:
                raise DefinitionError(f"{where}: code '{code}' is not {instruction_length} bits")
            if instruction_length > 32 or register_length > 32 or scan_bit >= register_length:
                raise DefinitionError(f"{where}: lengths or scan mode bit out of range")
            records["tap"] = (code, instruction_length, register_length, scan_bit)
        elif keyword == "clock":
            period = number(values[1], where, "period")
            if period <= 0:
                raise DefinitionError(f"{where}: period {period} is not positive")
            records["clock"] = (port(values[0], where, "clock"), period)
        elif keyword == "enable":
            records["enable"] = (port(values[0], where, "enable"), level(values[1], where, "shift level"))
        elif keyword in ("inputs", "strobe"):
            earliest = number(values[0], where, "earliest time")
            latest = number(values[1], where, "latest time")
            if latest < earliest:
                raise DefinitionError(f"{where}: {keyword} window ends before it starts")
            records[keyword] = (earliest, latest)
        elif keyword == "hold":
            records.setdefault("hold", []).append((port(values[0], where, "held port"),
                                                  level(values[1], where, "held level")))
        elif keyword == "domain":
            integer(values[3], where, "flops")
        elif keyword == "reset":
            level(values[3], where, "active level")
            integer(values[4], where, "flops")
        elif keyword == "unscanned":
            integer(values[1], where, "registers")

        # Chains and their elements
        elif keyword == "chain":
            index = integer(values[0], where, "chain index")
            if index != len(chains):
                raise DefinitionError(f"{where}: chain {index} follows chain {len(chains) - 1}")
            chains.append({"index": index, "where": where, "input": scan_port(values[1], "scan_in", where),
                           "output": scan_port(values[2], "scan_out", where),
                           "flops": integer(values[3], where, "flop count", 1),
                           "lockups": integer(values[4], where, "lockup count"),
                           "inversions": level(values[5], where, "inversions"), "elements": []})
        else:
            if not chains:
                raise DefinitionError(f"{where}: {keyword} before the first chain record")
            chain = chains[-1]
            position, name, cell, root, edge, polarity = values
            position = integer(position, where, "position", -1)
            flops_so_far = sum(1 for element in chain["elements"] if element["kind"] == "flop")
            if not NAME.match(name):
                raise DefinitionError(f"{where}: instance '{name}' cannot be written as a Verilog name")
            if name in names:
                raise DefinitionError(f"{where}: {name} is listed twice")
            names.add(name)

            # Accept only what the replay models
            # The testbench stops with test_clk low after rising edges, so a falling-edge flop or a latch that
            # is open while test_clk is high would hold a different bit than the one compared.
            if keyword == "flop":
                if position != flops_so_far:
                    raise DefinitionError(f"{where}: flop at position {position}, {flops_so_far} expected")
                if edge != "rise":
                    raise DefinitionError(f"{where}: {name} shifts on edge '{edge}', the replay handles rise only")
            else:
                if position != flops_so_far - 1:
                    raise DefinitionError(
                        f"{where}: lockup after position {position}, the flop before it is {flops_so_far - 1}")
                if edge != "low":
                    raise DefinitionError(
                        f"{where}: {name} is transparent at '{edge}', the replay handles low only")
            chain["elements"].append({"kind": keyword, "position": position, "name": name, "cell": cell,
                                      "polarity": level(polarity, where, "inversions")})

    # Whole-file rules
    for keyword in SINGLE_RECORDS:
        if keyword not in records:
            raise DefinitionError(f"{path}: no {keyword} record")
    if not chains:
        raise DefinitionError(f"{path}: no chain record")
    for chain in chains:
        flops = sum(1 for element in chain["elements"] if element["kind"] == "flop")
        lockups = len(chain["elements"]) - flops
        if flops != chain["flops"] or lockups != chain["lockups"]:
            raise DefinitionError(f"{chain['where']}: chain {chain['index']} lists {flops} flops and {lockups} "
                                  f"lockups, its record gives {chain['flops']} and {chain['lockups']}")
    for direction in ("input", "output"):
        used = [chain[direction] for chain in chains]
        if len(set(used)) != len(used):
            raise DefinitionError(f"{path}: two chains share a scan {direction}")
    period = records["clock"][1]
    if records["inputs"][1] >= period:
        raise DefinitionError(f"{path}: inputs window ends after the {period} ns period")
    return records, chains


def write_include(records, chains, definition, path):
    code, instruction_length, register_length, scan_bit = records["tap"]
    clock, period = records["clock"]
    enable, shift_level = records["enable"]
    input_change = sum(records["inputs"]) / 2.0
    elements = [element for chain in chains for element in chain["elements"]]
    lines = [
        f"// Generated by scripts/sim/chain_replay.py from {definition}. Run the script again rather than editing.",
        "",
        "// Set-up",
        f"localparam DEFINITION = {quoted(str(definition))};",
        f"localparam logic [31:0] TEST_MODE_CODE = 32'b{code};",
        f"localparam int INSTRUCTION_LENGTH = {instruction_length};",
        f"localparam int TEST_MODE_LENGTH = {register_length};",
        f"localparam int SCAN_MODE_BIT = {scan_bit};",
        f"localparam real SCAN_PERIOD_NS = {period};",
        f"localparam real INPUT_CHANGE_NS = {input_change};",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(chain['flops'] for chain in chains)};",
        f"localparam int ELEMENTS = {len(elements)};",
        "",
        "task automatic drive_scan_clock(logic value);",
        f"  {clock} = value;",
        "endtask",
        "",
        "task automatic drive_scan_enable(bit shift);",
        f"  {enable} = shift ? 1'b{shift_level} : 1'b{1 - shift_level};",
        "endtask",
        "",
        "task automatic hold_ports;",
    ]
    lines += [f"  {name} = 1'b{value};" for name, value in records.get("hold", [])]
    lines += ["endtask", "", "// Chains", "task automatic load_chains;"]
    for chain in chains:
        index = chain["index"]
        lines += [f"  chain_length[{index}] = {chain['flops']};",
                  f"  chain_input[{index}] = {chain['input']};",
                  f"  chain_output[{index}] = {chain['output']};",
                  f"  chain_inversions[{index}] = 1'b{chain['inversions']};"]
    lines += ["endtask", "", "// Elements in shift order", "task automatic compare_elements(int pass);"]
    element_index = 0
    for chain in chains:
        for element in chain["elements"]:
            lines.append(f"  compare({element_index}, {chain['index']}, {element['position']}, "
                         f"{int(element['kind'] == 'lockup')}, 1'b{element['polarity']}, {quoted(element['name'])}, "
                         f"pass, {reference(element['name'])});")
            element_index += 1
    lines.append("endtask")
    temporary = path.with_name(path.name + ".new")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition", type=pathlib.Path)
    parser.add_argument("include", type=pathlib.Path)
    arguments = parser.parse_args()

    # Remove an old include
    # A definition that fails here leaves nothing for the testbench to build from.
    arguments.include.unlink(missing_ok=True)

    progress(f"reading {arguments.definition}")
    try:
        records, chains = read_definition(arguments.definition)
    except DefinitionError as error:
        progress(f"FAIL {error}")
        sys.exit(1)
    flops = sum(chain["flops"] for chain in chains)
    lockups = sum(chain["lockups"] for chain in chains)
    lengths = [chain["flops"] for chain in chains]
    latches = "lockup latch" if lockups == 1 else "lockup latches"
    progress(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {flops} flops and {lockups} {latches}")

    arguments.include.parent.mkdir(parents=True, exist_ok=True)
    write_include(records, chains, arguments.definition, arguments.include)
    progress(f"wrote {arguments.include}")


if __name__ == "__main__":
    main()
