import argparse
import glob
import os
import re
import sys

MODES = ["func", "capture", "shift"]
CORNERS = ["ss", "ff"]
DOMAINS = ["tx", "trn", "fab"]
GROUPS = ["registers", "register files", "port registers"]
BEGIN = ".. Tables below are written by scripts/integration_tables.py."
END = ".. End of the written tables."


def read_rows(pattern, width):
    rows = []
    for path in sorted(glob.glob(pattern)):
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != width:
                    raise SystemExit(f"{path} line {number}: {len(fields)} fields, {width} expected")
                rows.append(fields)
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def order(value, sequence):
    return sequence.index(value) if value in sequence else len(sequence)


# INSERTION DELAY
def insertion_table(work, run):
    figures = {}
    for mode, corner, clock, domain, group, count, early, mean, late in read_rows(
            os.path.join(work, "*.arrival.tsv"), 9):
        figures.setdefault((mode, clock, domain, group), {})[corner] = (count, early, mean, late)
    missing = [key for key, corners in figures.items() if set(corners) != set(CORNERS)]
    if missing:
        raise SystemExit(f"arrivals missing at a corner for {', '.join(' '.join(key) for key in missing[:4])}")
    if not figures:
        raise SystemExit(f"no arrivals in {work}")
    rows = []
    for key in sorted(figures, key=lambda key: (order(key[0], MODES), order(key[2], DOMAINS), key[1],
                                                order(key[3], GROUPS))):
        mode, clock, domain, group = key
        count = figures[key]["ss"][0]
        row = [mode, clock, domain, group, count]
        for corner in CORNERS:
            row.extend(figures[key][corner][1:])
        rows.append(row)
    header = ["Mode", "Clock", "Domain", "Sinks", "Count", "SS min (ps)", "SS mean (ps)", "SS max (ps)",
              "FF min (ps)", "FF mean (ps)", "FF max (ps)"]
    return list_table(f"Clock arrival at the sinks, {run}", header, rows)


# PORT BUDGETS
def budget_table(work, run):
    budgets = {}
    for mode, corner, command, clock, side, budget, mean, slack, ports in read_rows(
            os.path.join(work, "*.budgets.tsv"), 9):
        entry = budgets.setdefault((mode, command, clock, ports), {"budget": {}, "mean": {}, "slack": {}})
        entry["budget"][side] = budget
        entry["mean"][corner] = mean
        entry["slack"][(side, corner)] = slack
    if not budgets:
        raise SystemExit(f"no port budgets in {work}")
    rows = []
    # Within a mode the rows keep the order of the constraints.
    for key in sorted(budgets, key=lambda key: order(key[0], MODES)):
        mode, command, clock, ports = key
        entry = budgets[key]
        direction = "input" if command == "set_input_delay" else "output"
        worst = []
        for side in ("max", "min"):
            slacks = [(float(entry["slack"][(side, corner)]), corner) for corner in CORNERS
                      if entry["slack"].get((side, corner), "-") != "-"]
            if slacks:
                value, corner = min(slacks)
                worst.append(f"{value:.1f} ({corner.upper()})")
            else:
                worst.append("no path")
        rows.append([mode, ports, clock, direction,
                     f"{float(entry['budget'].get('max', 'nan')):.0f}", f"{float(entry['budget'].get('min', 'nan')):.0f}",
                     entry["mean"].get("ss", "-"), entry["mean"].get("ff", "-")] + worst)
    header = ["Mode", "Ports", "Clock", "Direction", "Budget max (ps)", "Budget min (ps)",
              "Mean arrival SS (ps)", "Mean arrival FF (ps)", "Worst setup slack (ps)", "Worst hold slack (ps)"]
    return list_table(f"Port budgets as built, {run}", header, rows)


# SPARE ISLANDS
# From the spare stage's report and the floorplan check's reach lines.
def spare_table(report, check, run):
    rows = []
    with open(report) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 6 and fields[0].startswith("spare_"):
                name, grid_x, grid_y, x, y, offset = fields
                rows.append([name, f"{grid_x}, {grid_y}", f"{x}, {y}", offset])
    if not rows:
        raise SystemExit(f"no islands in {report}")
    reach = []
    with open(check) as source:
        for line in source:
            match = re.match(r"\s+reach (\w+)\s+([\d.]+) um, Manhattan\s+([\d.]+) um", line)
            if match:
                reach.append(list(match.groups()))
    if not reach:
        raise SystemExit(f"no reach lines in {check}")
    islands = list_table(f"Spare islands, {run}", ["Island", "Grid point (um)", "Lower left (um)", "Offset (um)"],
                         rows)
    kinds = list_table(f"Farthest row site from a spare of each kind, {run}",
                       ["Kind", "Distance (um)", "Manhattan (um)"], reach)
    return islands + "\n\n" + kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--run", required=True)
    parser.add_argument("--doc")
    parser.add_argument("--spares", nargs=2, metavar=("REPORT", "CHECK"))
    arguments = parser.parse_args()

    text = insertion_table(arguments.work, arguments.run) + "\n\n" + budget_table(arguments.work, arguments.run)
    if arguments.spares:
        text += "\n\n" + spare_table(*arguments.spares, arguments.run)
    if not arguments.doc:
        print(text)
        return
    with open(arguments.doc) as source:
        document = source.read()
    pattern = re.compile(re.escape(BEGIN) + r"\n.*?" + re.escape(END), re.S)
    if not pattern.search(document):
        sys.exit(f"{arguments.doc} has no place for the tables ({BEGIN})")
    document = pattern.sub(lambda match: f"{BEGIN}\n\n{text}\n\n{END}", document)
    with open(arguments.doc, "w") as output:
        output.write(document)


if __name__ == "__main__":
    main()
