#!/usr/bin/env python3
"""Memory BIST record of a build"""

import argparse
import hashlib
import pathlib
import re
import sys

MACROS = ["u_field0_bank0", "u_field0_bank1", "u_field0_bank2", "u_field0_bank3", "u_field1_bank0",
          "u_field1_bank1", "u_field1_bank2", "u_field1_bank3", "u_histogram0", "u_histogram1", "u_candidate0",
          "u_candidate1", "u_hypothesis"]
PORTS = ["BIST port", "functional port"]

# Bench lines of the gate-level sign-off runs
CLEAN_LINES = {
    ("BIST port", "during"): re.compile(r"BIST during the BIST-port run: done ([01]), fail flags ([01]{13})$"),
    ("BIST port", "after"): re.compile(r"BIST after the BIST-port run: done ([01]), fail flags ([01]{13})$"),
    ("functional port", "during"): re.compile(
        r"BIST during the functional-port run: done ([01]), fail flags ([01]{13})$"),
    ("functional port", "after"): re.compile(
        r"BIST after the functional-port run: done ([01]), fail flags ([01]{13})$"),
}
FAULT_LINES = {
    ("BIST port", "after"): re.compile(r"BIST BIST port, planted fault: done ([01]), fail flags ([01]{13})$"),
    ("functional port", "during"): re.compile(
        r"BIST functional port, during the run: done ([01]), fail flags ([01]{13})$"),
    ("functional port", "after"): re.compile(
        r"BIST functional port, planted fault: done ([01]), fail flags ([01]{13})$"),
}
STARTED = re.compile(r"BIST run on the (BIST|functional) port started at ([0-9.]+) ns$")
PLANTED = re.compile(r"fault planted in (u_\w+) \(macro (\d+)\) at address (\d+)$")
INVERTED = re.compile(r"(\S+): bit (\d+) of word (\d+) inverted on every write$")
FIGURE = re.compile(r"FIGURE (\w+) ([0-9.]+)$")
CORE_CLOCK = re.compile(r"SIGNOFF clock core_clk ([0-9.]+) (\d+)$")
VERILATOR = re.compile(r"- Verilator: .*")

# Lines of the own netlist simulation
OWN_LINES = {
    "netlist": re.compile(r"netlist (\S+)$"),
    "clean": re.compile(r"expecting no fault$"),
    "expect": re.compile(r"expecting a fault in (u_\w+) \(macro (\d+)\) at address (\d+)$"),
    "idcode": re.compile(r"IDCODE ([0-9a-f]{8})$"),
    "expected_idcode": re.compile(r"expecting IDCODE ([0-9a-f]{8})$"),
    "started": re.compile(r"(BIST port|functional port) run started at ([0-9.]+) ns$"),
    "length": re.compile(r"(BIST port|functional port) run: run bit at core edge (\d+), done at core edge (\d+), "
                         r"(\d+) core cycles$"),
    "status": re.compile(r"(BIST port|functional port) status: done ([01]), fail flags ([01]{13})$"),
    "macro": re.compile(r"(BIST port|functional port) macro (\d+) (u_\w+): fail ([01]), first failing address (\d+), "
                        r"(\d+) accesses on the BIST pins, (\d+) on the functional pins$"),
    "fail": re.compile(r"FAIL\b.*"),
    "pass": re.compile(r"PASS$"),
}
ICARUS = re.compile(r"\S+:\d+: \$finish called at \d+ \(\w+\)$")


class RecordError(Exception):
    pass


def progress(message):
    print(f"mbist_record: {message}", file=sys.stderr)


def flags_of(text):
    # The bench prints the 13 flags with macro 12 first
    return [text[12 - m] == "1" for m in range(13)]


def read_text(path):
    if not path.is_file():
        raise RecordError(f"{path} is missing")
    return path.read_text(errors="replace")


def plusargs(command):
    return dict(re.findall(r"\+(\w+)=(\S+)", command))


# Netlist of the sign-off's gate-level runs
def signoff_netlist(signoff):
    flatten = read_text(signoff / "gatesim" / "final" / "flatten.log.cmd")
    found = re.search(r'read_verilog "([^"]+)"', flatten)
    if not found:
        raise RecordError(f"no read_verilog in {signoff / 'gatesim' / 'final' / 'flatten.log.cmd'}")
    netlist = pathlib.Path(found.group(1))
    export = read_text(signoff / "layout" / "export.tcl")
    database = re.search(r'set ::so::odb "([^"]+)"', export)
    if not database:
        raise RecordError(f"no database in {signoff / 'layout' / 'export.tcl'}")
    if netlist.name != "final.v" or netlist.parent.name != "layout":
        raise RecordError(f"the final gate-level runs read {netlist}, not the layout's netlist")
    return netlist, database.group(1)


# Macro instances of a netlist
def netlist_macros(netlist):
    instances = {}
    for master, instance in re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\(u_memories\.(?:\w+)\.g_macro\.u_macro)\s",
                                       read_text(netlist), re.M):
        instances[instance.split(".")[1]] = (master, instance)
    missing = [name for name in MACROS if name not in instances]
    if missing or len(instances) != len(MACROS):
        raise RecordError(f"{netlist} holds macros {sorted(instances)}, expected {MACROS}")
    return instances


# One gate-level sign-off run
def read_bench_run(log, patterns):
    text = read_text(log)
    run = {"log": log, "flags": {}, "done": {}, "started": {}, "figures": {}, "tool": []}
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("ERROR") or line.startswith("BENCH FAIL"):
            raise RecordError(f"{log}: {line}")
        if line == "BENCH PASS":
            run["pass"] = True
            continue
        if VERILATOR.match(line):
            run["tool"].append(line)
            continue
        if line.startswith("BIST run on the "):
            found = STARTED.match(line)
            if not found:
                raise RecordError(f"{log}: cannot parse '{line}'")
            run["started"][f"{found.group(1)} port"] = float(found.group(2))
            continue
        if line.startswith("BIST "):
            for key, pattern in patterns.items():
                found = pattern.match(line)
                if found:
                    if key in run["flags"]:
                        raise RecordError(f"{log}: a second line for {key[0]} {key[1]}: {line}")
                    run["done"][key] = found.group(1) == "1"
                    run["flags"][key] = flags_of(found.group(2))
                    break
            else:
                raise RecordError(f"{log}: cannot parse '{line}'")
            continue
        if line.startswith("FIGURE "):
            found = FIGURE.match(line)
            if not found:
                raise RecordError(f"{log}: cannot parse '{line}'")
            run["figures"][found.group(1)] = float(found.group(2))
            continue
        if line.startswith("SIGNOFF clock core_clk"):
            found = CORE_CLOCK.match(line)
            if not found:
                raise RecordError(f"{log}: cannot parse '{line}'")
            run["core_period_ns"] = float(found.group(1))
            run["core_cycles"] = int(found.group(2))
            continue
        if line.startswith("fault planted in"):
            found = PLANTED.match(line)
            if not found:
                raise RecordError(f"{log}: cannot parse '{line}'")
            run["planted"] = (found.group(1), int(found.group(2)), int(found.group(3)))
            continue
        if "inverted on every write" in line:
            found = INVERTED.match(line)
            if not found:
                raise RecordError(f"{log}: cannot parse '{line}'")
            run["inverted"] = (found.group(1), int(found.group(2)), int(found.group(3)))
    missing = [f"{port} {when}" for port, when in patterns if (port, when) not in run["flags"]]
    if missing:
        raise RecordError(f"{log}: no line for {', '.join(missing)}")
    if not run.get("pass"):
        raise RecordError(f"{log}: no BENCH PASS")
    if "core_period_ns" not in run:
        raise RecordError(f"{log}: no core_clk line")
    run["command"] = read_text(log.with_name(log.name + ".cmd"))
    return run


def read_bench_runs(signoff):
    folder = signoff / "gatesim" / "final"
    clean_logs = sorted(folder.glob("run.test=mbist.*.log"))
    fault_logs = sorted(folder.glob("run.test=mbist_fault,*.log"))
    if not clean_logs:
        raise RecordError(f"no run.test=mbist logs in {folder}")
    if not fault_logs:
        raise RecordError(f"no run.test=mbist_fault logs in {folder}")
    clean = [read_bench_run(log, CLEAN_LINES) for log in clean_logs]
    fault = [read_bench_run(log, FAULT_LINES) for log in fault_logs]

    # Check what each run says of itself
    for run in clean:
        for (port, when), done in run["done"].items():
            if done != (when == "after") or any(run["flags"][(port, when)]):
                raise RecordError(f"{run['log']}: {port} {when} the run: done {int(done)}, fail flags set")
        if sorted(run["started"]) != sorted(PORTS):
            raise RecordError(f"{run['log']}: started the {sorted(run['started'])} runs, expected both ports")
        for name in ("mbist_start_ns", "mbist_end_ns"):
            if name not in run["figures"]:
                raise RecordError(f"{run['log']}: no FIGURE {name}")
    for run in fault:
        arguments = plusargs(run["command"])
        for name in ("sram_fault_instance", "sram_fault_address", "sram_fault_bit"):
            if name not in arguments:
                raise RecordError(f"{run['log']}.cmd has no +{name}")
        if "planted" not in run or "inverted" not in run:
            raise RecordError(f"{run['log']}: no line of the planted fault")
        name, macro, address = run["planted"]
        if name not in MACROS:
            raise RecordError(f"{run['log']}: planted in {name}, which is no BIST macro")
        if name != arguments["sram_fault_instance"] or address != int(arguments["sram_fault_address"]) \
                or MACROS.index(name) != macro:
            raise RecordError(f"{run['log']}: planted {run['planted']}, the command asks for {arguments}")
        if run["inverted"][1] != int(arguments["sram_fault_bit"]) or f".{name}." not in run["inverted"][0] + ".":
            raise RecordError(f"{run['log']}: the model inverted {run['inverted']}, the command asks for {arguments}")
        run["fault"] = (name, macro, address, int(arguments["sram_fault_bit"]))
        for (port, when), done in run["done"].items():
            wanted = [m == macro and when == "after" for m in range(13)]
            if done != (when == "after") or run["flags"][(port, when)] != wanted:
                raise RecordError(f"{run['log']}: {port} {when}: done {int(done)}, flags not those of macro {macro}")

    # Require the same fault in every start state
    faults = {run["fault"] for run in fault}
    if len(faults) != 1:
        raise RecordError(f"the planted-fault runs plant different faults: {sorted(faults)}")
    progress(f"{len(clean)} clean runs and {len(fault)} planted-fault runs of the sign-off bench, all BENCH PASS")
    return clean, fault


# The own netlist simulation
def read_own_run(log):
    text = read_text(log)
    run = {"log": log, "length": {}, "status": {}, "macros": {}, "tool": [], "failures": []}
    for line in text.splitlines():
        line = line.strip()
        if ICARUS.match(line):
            run["tool"].append(line)
            continue
        if "inverted on every write" in line:
            found = INVERTED.match(line)
            if not found:
                raise RecordError(f"{log}: cannot parse '{line}'")
            run["inverted"] = (found.group(1), int(found.group(2)), int(found.group(3)))
            continue
        if not line.startswith("mbist_netlist: "):
            continue
        body = line[len("mbist_netlist: "):]
        for key, pattern in OWN_LINES.items():
            found = pattern.match(body)
            if found:
                break
        else:
            raise RecordError(f"{log}: cannot parse '{line}'")
        if key == "netlist":
            run["netlist"] = pathlib.Path(found.group(1))
        elif key == "clean":
            run["expect"] = None
        elif key == "expect":
            run["expect"] = (found.group(1), int(found.group(2)), int(found.group(3)))
        elif key == "length":
            run["length"][found.group(1)] = (int(found.group(2)), int(found.group(3)), int(found.group(4)))
        elif key == "status":
            run["status"][found.group(1)] = (found.group(2) == "1", flags_of(found.group(3)))
        elif key == "macro":
            port, index, name = found.group(1), int(found.group(2)), found.group(3)
            if index >= len(MACROS) or MACROS[index] != name:
                raise RecordError(f"{log}: macro {index} is {name}, expected {MACROS[min(index, 12)]}")
            run["macros"][(port, index)] = {"fail": found.group(4) == "1", "address": int(found.group(5)),
                                            "bist_accesses": int(found.group(6)),
                                            "functional_accesses": int(found.group(7))}
        elif key == "fail":
            run["failures"].append(body)
        elif key == "pass":
            run["pass"] = True
    if run["failures"]:
        raise RecordError(f"{log}: {run['failures'][0]}")
    if not run.get("pass"):
        raise RecordError(f"{log}: no mbist_netlist: PASS")
    for name in ("netlist", "expect"):
        if name not in run:
            raise RecordError(f"{log}: no {name} line")
    for port in PORTS:
        if port not in run["length"] or port not in run["status"]:
            raise RecordError(f"{log}: no run length or status of the {port} run")
        missing = [m for m in range(13) if (port, m) not in run["macros"]]
        if missing:
            raise RecordError(f"{log}: no line for macros {missing} of the {port} run")
    if not run["tool"]:
        raise RecordError(f"{log}: no $finish line of the simulator")
    return run


def read_own_runs(folder):
    clean = read_own_run(folder / "clean.log")
    fault = read_own_run(folder / "fault.log")
    if clean["expect"] is not None:
        raise RecordError(f"{clean['log']} expects a fault")
    if fault["expect"] is None or "inverted" not in fault:
        raise RecordError(f"{fault['log']} plants no fault")
    progress(f"own netlist runs {clean['log']} and {fault['log']}, both PASS")
    return clean, fault


def digest(path):
    return hashlib.sha256(read_text(path).encode()).hexdigest()


def simple_table(header, rows, groups=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]

    # Widen the last column of a group whose label is longer than its columns
    spans = []
    column = 0
    for label, span in groups or []:
        extra = len(label) - (sum(widths[column:column + span]) + 2 * (span - 1))
        if extra > 0:
            widths[column + span - 1] += extra
        spans.append((label, column, span))
        column += span

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    if groups:
        labels = []
        underline = []
        for label, column, span in spans:
            width = sum(widths[column:column + span]) + 2 * (span - 1)
            labels.append(label.ljust(width))
            underline.append(("-" if label else " ") * width)
        lines += ["  ".join(labels).rstrip(), "  ".join(underline).rstrip()]
    lines += [line(header), rule]
    lines += [line(row) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder of the block, build/signoff/gme")
    parser.add_argument("--netlist-run", type=pathlib.Path,
                        help="folder of the own netlist simulation, build/checks/gme_final/mbist_netlist")
    arguments = parser.parse_args()

    try:
        # Read the sign-off's gate-level runs
        netlist, database = signoff_netlist(arguments.signoff)
        progress(f"the final gate-level runs read {netlist}, written from {database}")
        instances = netlist_macros(netlist)
        progress(f"{len(instances)} macro instances in {netlist}")
        bench_clean, bench_fault = read_bench_runs(arguments.signoff)
        name, macro, address, bit_index = bench_fault[0]["fault"]

        # The sign-off bench checks the first failing address and the run length but prints neither
        if arguments.netlist_run is None:
            raise RecordError("the sign-off logs print no first failing address and no run length; "
                              "give the own netlist simulation with --netlist-run")
        own_clean, own_fault = read_own_runs(arguments.netlist_run)

        # Hold both sources to the same netlist and fault
        for run in (own_clean, own_fault):
            if digest(run["netlist"]) != digest(netlist):
                raise RecordError(f"{run['log']} simulated {run['netlist']}, which differs from {netlist}")
        if own_fault["expect"] != (name, macro, address) or own_fault["inverted"][1:] != (bit_index, address):
            raise RecordError(f"{own_fault['log']} plants {own_fault['inverted']}, the sign-off runs plant "
                              f"bit {bit_index} of word {address} in {name}")
        progress(f"both sources simulate the same netlist and plant bit {bit_index} of word {address} in {name}")
        for port in PORTS:
            for m in range(13):
                for bench, own in ((bench_clean, own_clean), (bench_fault, own_fault)):
                    for run in bench:
                        if run["flags"][(port, "after")][m] != own["macros"][(port, m)]["fail"]:
                            raise RecordError(f"{run['log']} and {own['log']} disagree on macro {m} on the {port}")
        lengths = {port: own_clean["length"][port][2] for port in PORTS}
        for port in PORTS:
            if own_fault["length"][port][2] != lengths[port]:
                raise RecordError(f"the {port} run takes {lengths[port]} core cycles clean and "
                                  f"{own_fault['length'][port][2]} with the fault")
    except RecordError as error:
        progress(f"FAIL {error}")
        sys.exit(1)

    # Print the macro table
    def result(fail):
        return "fail" if fail else "pass"

    rows = []
    for m, macro_name in enumerate(MACROS):
        instance = instances[macro_name][1]
        accesses = own_clean["macros"][("BIST port", m)]["bist_accesses"]
        first = own_fault["macros"][("BIST port", m)]
        second = own_fault["macros"][("functional port", m)]
        if not (first["fail"] or second["fail"]):
            found = "none"
        elif first["address"] == second["address"]:
            found = str(first["address"])
        else:
            found = f"{first['address']} (BIST port), {second['address']} (functional port)"
        rows.append([m, macro_name, instance, accesses,
                     result(bench_clean[0]["flags"][("BIST port", "after")][m]),
                     result(bench_clean[0]["flags"][("functional port", "after")][m]),
                     result(bench_fault[0]["flags"][("BIST port", "after")][m]),
                     result(bench_fault[0]["flags"][("functional port", "after")][m]),
                     found])
    header = ["Index", "Macro", "Instance", "Accesses per pass", "BIST port", "Functional port", "BIST port",
              "Functional port", "First failing address"]
    groups = [("", 1), ("", 1), ("", 1), ("", 1), ("Clean run", 2), ("Planted fault", 2), ("", 1)]
    print(simple_table(header, rows, groups))
    print()

    # Print the run figures
    period = bench_clean[0]["core_period_ns"]
    window = bench_clean[0]["figures"]["mbist_end_ns"] - bench_clean[0]["figures"]["mbist_start_ns"]
    other = {port: max(own["macros"][(port, m)]["functional_accesses" if port == "BIST port" else "bist_accesses"]
                       for own in (own_clean, own_fault) for m in range(13)) for port in PORTS}
    rows = [
        ["Run length, run bit to done (core cycles)", lengths["BIST port"], lengths["functional port"]],
        [f"Run length at {period:g} ns (us)", f"{lengths['BIST port'] * period / 1000:.2f}",
         f"{lengths['functional port'] * period / 1000:.2f}"],
        ["Most accesses of one macro on the other pin set", other["BIST port"], other["functional port"]],
    ]
    print(simple_table(["Figure", "BIST port", "Functional port"], rows))
    print()

    # Print the sources
    def variant(run):
        return run["log"].name.rsplit(".", 2)[-2]

    print(f"Planted fault: bit {bit_index} of word {address} of {name} (macro {macro}).")
    print(f"Sign-off bench: BENCH PASS in {len(bench_clean)} clean runs and {len(bench_fault)} planted-fault runs "
          f"(start states {', '.join(variant(run) for run in bench_clean)}).")
    print(f"Sign-off power window: {window:.1f} ns ({window / period:.0f} core cycles), a fixed wait of the bench.")
    print(f"Netlist: {netlist}, written from {database}.")
    print(f"Own runs: {own_clean['log']} and {own_fault['log']} on {own_clean['netlist']}, the same text.")
    for line in bench_clean[0]["tool"] + own_clean["tool"]:
        print(f"Tool: {line}")
    progress("PASS")


if __name__ == "__main__":
    main()
