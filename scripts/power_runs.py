#!/usr/bin/env python3
"""Power of the workload and MBIST runs"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tomllib

# Bench runs and the figures that bound their activity window
RUNS = {
    "workload": {"power_run": "test=workload", "power_from": "workload_start_ns", "power_to": "workload_end_ns"},
    "mbist": {"power_run": "test=mbist", "power_from": "mbist_start_ns", "power_to": "mbist_end_ns"},
}


def fail(message):
    print(f"power_runs: FAIL {message}")
    sys.exit(1)


def read_power(report_path):
    if not report_path.is_file():
        return None, f"{report_path} is missing"
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("power", {})
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        power = check.get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(power, (int, float)):
        return None, f"{report_path} has no power_mw (power check {check.get('status', 'not run')})"
    return float(power), check.get("status", "not run")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/gme.toml")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--reports", help="read the reports of earlier runs from this folder instead of running")
    parser.add_argument("--source", help="folder whose design.json the configuration must simulate")
    parser.add_argument("-j", "--jobs", default="3")
    parser.add_argument("-D", dest="defines", action="append", default=[], help="further [vars] entries")
    arguments = parser.parse_args()

    # Find the run that the configuration simulates by default
    config = tomllib.loads(pathlib.Path(arguments.config).read_text())
    variables = config.get("vars", {})
    workload = config.get("power", {}).get("workload")
    if "power_run" not in variables:
        fail(f"{arguments.config} has no [vars] power_run, so the MBIST run cannot be chosen by -D; "
             "its owner must add it and set [power] workload = \"$power_run\"")
    if workload != "$power_run":
        fail(f"{arguments.config} sets [power] workload = {workload!r}, not \"$power_run\"")
    default = next((name for name, run in RUNS.items() if run["power_run"] == variables["power_run"]), None)
    if default is None:
        fail(f"the default power_run {variables['power_run']!r} is neither of {[r['power_run'] for r in RUNS.values()]}")
    print(f"power_runs: {arguments.config} simulates {variables['power_run']} by default")

    # Pass on only the entries that the configuration has, since signoff stops on any other
    defines = []
    for define in arguments.defines:
        if define.split("=")[0] in variables:
            defines.append(define)
        else:
            print(f"power_runs: note: {arguments.config} has no [vars] entry for {define}, left out")

    # Hold the configuration to the sources of the database's release
    # The power check simulates the bench of the configuration's design, and a bench of another release reads other
    # identifiers and drives other logic.
    if arguments.source:
        values = {**variables, **dict(define.split("=", 1) for define in defines)}
        design = config.get("design")
        if not isinstance(design, str):
            fail(f"{arguments.config} names no design")
        design = re.sub(r"\$(\w+)", lambda found: str(values.get(found.group(1), found.group(0))), design)
        wanted = pathlib.Path(arguments.source) / "design.json"
        if pathlib.Path(design).resolve() != wanted.resolve():
            fail(f"{arguments.config} simulates {design}, not {wanted}")
        print(f"power_runs: {arguments.config} simulates {wanted}")

    # Run the power check once for each bench run
    # The window figures differ between the runs, so they are passed only where the configuration takes them.
    powers = {}
    for name, run in RUNS.items():
        folder = pathlib.Path(arguments.reports or arguments.out) / f"power_{name}"
        if not arguments.reports:
            command = ["signoff", "run", arguments.config, "--only", "power", "-j", arguments.jobs,
                       "--out", str(folder), "-D", f"power_run={run['power_run']}"]
            for key in ("power_from", "power_to"):
                if key in variables:
                    command += ["-D", f"{key}={run[key]}"]
            command += [word for define in defines for word in ("-D", define)]
            log_path = pathlib.Path(arguments.out) / f"power_{name}.log"
            print(f"power_runs: {name}: {' '.join(command)}, log in {log_path}", flush=True)
            with open(log_path, "w") as log:
                subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
            lines = log_path.read_text().strip().splitlines() or ["(empty log)"]
            for line in lines:
                if line.lstrip().lower().startswith("error"):
                    print(f"power_runs: {name}: {line.strip()}")
            print(f"power_runs: {name}: {lines[-1]}")
        power, status = read_power(folder / "report.json")
        if power is None:
            fail(f"{name}: {status}")
        print(f"power_runs: {name}: {power:.3f} mW, power check {status}")
        powers[name] = power

    # Compare the runs
    heavier = max(powers, key=powers.get)
    lighter = min(powers, key=powers.get)
    print(f"power_runs: {heavier} is the heavier run, {powers[heavier]:.3f} mW against {powers[lighter]:.3f} mW; "
          f"1.25 times it is {1.25 * powers[heavier]:.3f} mW")
    if default != heavier:
        fail(f"the configuration simulates {default} by default, but {heavier} is heavier")
    print(f"power_runs: PASS the default run {default} is the heavier")


if __name__ == "__main__":
    main()
