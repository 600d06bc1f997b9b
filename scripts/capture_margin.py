# ----------------------------------------------------------------------------
# capture_margin.py
# Capture-margin table of both lanes and its verdict
# ----------------------------------------------------------------------------

import argparse
import csv
import difflib
import sys
import textwrap
from pathlib import Path

MEASURED = [
    "data_rise_ns", "data_fall_ns", "clock_ns", "setup_slack_ns", "hold_slack_ns",
    "setup_rise_ns", "setup_fall_ns", "hold_rise_ns", "hold_fall_ns",
    "data_slew_rise_ns", "data_slew_fall_ns", "clock_slew_ns",
]

PARASITICS = {
    "placement": "wires estimated from the placement",
    "extract": "parasitics extracted from the routed wires",
}

COLUMNS = [
    ("lane", "Lane"),
    ("bit", "Bit"),
    ("edge", "Flop edge"),
    ("data_rise_ns", "Data rise"),
    ("data_fall_ns", "Data fall"),
    ("clock_ns", "Clock"),
    ("difference_ns", "Data - clock"),
    ("margin_ns", "Margin"),
    ("setup_ns", "Setup"),
    ("hold_ns", "Hold"),
    ("setup_slack_ns", "Setup slack"),
    ("hold_slack_ns", "Hold slack"),
    ("result", "Result"),
]


def judge(row, window):
    if any(row.get(name, "") == "" for name in MEASURED):
        for name in ("difference_ns", "margin_ns", "setup_ns", "hold_ns"):
            row[name] = ""
        row["result"] = "FAIL"
        row["reason"] = "no path"
        return
    clock = float(row["clock_ns"])
    differences = [float(row[name]) - clock for name in ("data_rise_ns", "data_fall_ns")]
    difference = max(differences, key=abs)
    row["difference_ns"] = f"{difference:.3f}"
    row["margin_ns"] = f"{window - abs(difference):.3f}"
    row["setup_ns"] = f"{max(float(row['setup_rise_ns']), float(row['setup_fall_ns'])):.3f}"
    row["hold_ns"] = f"{max(float(row['hold_rise_ns']), float(row['hold_fall_ns'])):.3f}"
    reasons = []
    if abs(difference) > window:
        reasons.append("window")
    if float(row["setup_slack_ns"]) < 0.0:
        reasons.append("setup")
    if float(row["hold_slack_ns"]) < 0.0:
        reasons.append("hold")
    row["result"] = "FAIL" if reasons else "PASS"
    row["reason"] = " ".join(reasons)


def shown(row, name):
    value = row[name]
    if name.endswith("_ns") and value:
        return f"{float(value):.3f}"
    return value


def rst_table(rows):
    cells = [[title for _, title in COLUMNS]]
    cells += [[shown(row, name) for name, _ in COLUMNS] for row in rows]
    widths = [max(len(line[i]) for line in cells) for i in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


# The header, the title and the generator's note name the layout and the
# commit, so the comparison starts at the paragraph that follows them.
def compare(body, document):
    if not document.is_file():
        return [f"FAIL capture margin: {document} not found"]
    committed = document.read_text().splitlines()
    if body[0] not in committed:
        return [f"FAIL capture margin: no table in {document}"]
    committed = committed[committed.index(body[0]):]
    if body == committed:
        return [f"PASS capture margin: the table equals the one in {document}"]
    changed = [line for line in difflib.unified_diff(committed, body, str(document), "generated", lineterm="", n=0)]
    differing = sum(1 for line in changed[2:] if line.startswith(("+", "-")))
    return [f"FAIL capture margin: the table differs from the one in {document} in {differing} lines"] + \
        ["  " + line for line in changed[:24]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", type=Path, help="measurements of one corner each")
    parser.add_argument("--window", type=float, required=True, help="data minus clock limit in ns")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", type=Path, required=True, help="output path without extension")
    parser.add_argument("--corners", nargs="*", default=[], help="corners that must be present")
    parser.add_argument("--allow-estimates", action="store_true", help="accept wires estimated from placement")
    parser.add_argument("--doc", type=Path, help="copy of the table for the documents")
    parser.add_argument("--compare", type=Path, help="document whose table this one must equal")
    parser.add_argument("--run", default="", help="run label of the layout")
    parser.add_argument("--commit", default="", help="commit label of the checkout")
    args = parser.parse_args()

    rows = []
    for table in args.tables:
        with table.open() as handle:
            rows += list(csv.DictReader(handle))
    if not rows:
        print("FAIL capture margin: no measurements")
        return 1
    for row in rows:
        judge(row, args.window)

    fields = list(rows[0].keys())
    with args.out.with_suffix(".csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)

    # Table
    corners = list(dict.fromkeys(row["corner"] for row in rows))
    introduction = (
        "Delays are in ns and count from each edge at the pins. "
        "Data rise and data fall are the late delays from the pin to the flop's D pin, clock is "
        "the late insertion to its CLK pin, and data - clock is the larger of the two differences. "
        f"The difference must lie within plus or minus {args.window:.1f} ns, and margin is what "
        "is left of that window. Setup and hold are the window that the block needs around the "
        "clock edge at its pins, the larger of the two data transitions, without the constraints' "
        "uncertainty. The slacks are the setup and hold checks against the pin window as the "
        "constraints time them."
    )
    source = f"the layout {args.layout}"
    if args.run:
        source += f" of run {args.run}"
    if args.commit:
        source += f", written at commit {args.commit}"
    note = f"This table is generated by scripts/capture_margin.py (make capture-margin) from {source}."
    lines = ["Lane capture margin", "===================", "", textwrap.fill(note, 79), ""]
    body_start = len(lines)
    lines += [textwrap.fill(introduction, 79), ""]
    verdicts = []
    for corner in args.corners:
        if corner not in corners:
            verdicts.append(f"FAIL {corner}: no measurements")
    for corner in corners:
        corner_rows = [row for row in rows if row["corner"] == corner]
        parasitics = corner_rows[0]["parasitics"]
        wires = PARASITICS.get(parasitics, f"the parasitics in {parasitics}")
        lines += [corner, "-" * len(corner), ""]
        lines += [textwrap.fill(f"Every bit at {corner}, timed with {wires}, is listed below.", 79), ""]
        lines += rst_table(corner_rows)
        lines.append("")
        for lane in dict.fromkeys(row["lane"] for row in corner_rows):
            lane_rows = [row for row in corner_rows if row["lane"] == lane]
            failed = [row for row in lane_rows if row["result"] == "FAIL"]
            differences = [float(row["difference_ns"]) for row in lane_rows if row["difference_ns"]]
            setups = [float(row["setup_slack_ns"]) for row in lane_rows if row["setup_slack_ns"]]
            holds = [float(row["hold_slack_ns"]) for row in lane_rows if row["hold_slack_ns"]]
            figures = ""
            if differences and setups and holds:
                figures = (f"data - clock {min(differences):.3f} to {max(differences):.3f} ns, "
                           f"setup slack {min(setups):.3f} ns, hold slack {min(holds):.3f} ns")
            estimated = parasitics == "placement" and not args.allow_estimates
            verdict = "FAIL" if failed or len(lane_rows) != 18 or estimated else "PASS"
            verdicts.append(f"{verdict} lane {lane} at {corner}: {len(lane_rows)} flops, {len(failed)} failed, {figures}")
            if estimated:
                verdicts.append("  wires estimated from the placement, not extracted")
            for row in failed:
                verdicts.append(f"  {row['flop'] or row['bit'] + ' ' + row['edge']}: {row['reason']}")

    lines += ["Verdict", "-------", "", "::", ""]
    lines += ["  " + verdict for verdict in verdicts]
    lines.append("")
    args.out.with_suffix(".rst").write_text("\n".join(lines))

    # Copy for the documents
    if args.doc:
        header = [f".. Generated by scripts/capture_margin.py from {source}", ""]
        args.doc.write_text("\n".join(header + lines))
    if args.compare:
        verdicts += compare("\n".join(lines[body_start:]).splitlines(), args.compare)

    for verdict in verdicts:
        print(verdict)
    return 1 if any(verdict.startswith("FAIL") for verdict in verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
