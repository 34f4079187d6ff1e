"""Compare the signal routes of two DEF files, net by net."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of the start database")
parser.add_argument("end", help="DEF of the routed ECO database")
parser.add_argument("changes", help="the ECO's list of changed nets")
parser.add_argument("report", help="report to write")
parser.add_argument("--detour", type=float, default=1.10, help="length ratio above which a net counts as detoured")
args = parser.parse_args()


# Read each net's routing statements and wire length from a DEF's NETS section
def read_routes(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"rerouted: FAIL {path} has no NETS section")
    routes = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        wiring = ""
        position = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
        if position:
            wiring = re.sub(r"\+ (USE|WEIGHT|SOURCE|NONDEFAULTRULE)\s+\S+", "", statement[position.start():])
            wiring = " ".join(wiring.split())
        routes[name] = (wiring, wire_length(wiring))
    if len(routes) < 1000:
        sys.exit(f"rerouted: FAIL read only {len(routes)} nets from {path}")
    return routes


# Sum the lengths of a net's wire segments in database units
def wire_length(wiring):
    length = 0
    for path in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", wiring):
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", re.sub(r"RECT\s*\([^)]*\)", "", path)):
            point = [previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)] if previous else [int(x), int(y)]
            if previous:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length


start = read_routes(args.start)
end = read_routes(args.end)
changed = set()
for line in open(args.changes):
    fields = line.split()
    if fields and fields[0] == "net":
        changed.add(fields[1])
units = 1000.0

# Sort the nets into kept, changed and rerouted
kept = 0
rerouted = []
changed_rows = []
for name, (wiring, length) in sorted(end.items()):
    if name in changed or name not in start:
        changed_rows.append((name, start.get(name, ("", 0))[1], length))
        continue
    if start[name][0] == wiring:
        kept += 1
    else:
        rerouted.append((name, start[name][1], length))
gone = sorted(set(start) - set(end))
detoured = [row for row in rerouted if row[2] > args.detour * row[1] + 2 * units]

with open(args.report, "w") as report:
    report.write("Signal routes of the ECO against the start\n")
    report.write(f"start {args.start}\nend   {args.end}\n\n")
    report.write(f"nets in the end database     {len(end)}\n")
    report.write(f"nets changed by the ECO      {len(changed_rows)}\n")
    report.write(f"nets removed by the ECO      {len(gone)}\n")
    report.write(f"unchanged nets kept as routed {kept}\n")
    report.write(f"unchanged nets rerouted      {len(rerouted)}\n")
    report.write(f"unchanged nets detoured      {len(detoured)} (longer than {args.detour:.2f} x start + 2 um)\n\n")
    report.write("unchanged nets rerouted: name, start um, end um\n")
    for name, before, after in rerouted:
        report.write(f"  {name} {before / units:.1f} {after / units:.1f}\n")
    report.write("\nchanged nets: name, start um, end um\n")
    for name, before, after in changed_rows:
        report.write(f"  {name} {before / units:.1f} {after / units:.1f}\n")
print(f"rerouted: {len(changed_rows)} nets changed, {kept} kept, {len(rerouted)} unchanged nets rerouted, "
      f"{len(detoured)} detoured, report in {args.report}")
if detoured:
    print("rerouted: FAIL unchanged nets detoured: " + " ".join(row[0] for row in detoured[:10]))
    sys.exit(1)
