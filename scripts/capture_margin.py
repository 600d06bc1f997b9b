# ----------------------------------------------------------------------------
# capture_margin.py
# Capture-margin table of both lanes and its verdict
# ----------------------------------------------------------------------------

import argparse
import csv
import sys
import textwrap
from pathlib import Path

MEASURED = ["data_rise_ns", "data_fall_ns", "clock_ns", "setup_slack_ns", "hold_slack_ns"]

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
    ("setup_slack_ns", "Setup slack"),
    ("hold_slack_ns", "Hold slack"),
    ("result", "Result"),
]


def judge(row, window):
    if any(row[name] == "" for name in MEASURED):
        row["difference_ns"] = ""
        row["result"] = "FAIL"
        row["reason"] = "no path"
        return
    clock = float(row["clock_ns"])
    differences = [float(row[name]) - clock for name in ("data_rise_ns", "data_fall_ns")]
    difference = max(differences, key=abs)
    row["difference_ns"] = f"{difference:.3f}"
    reasons = []
    if abs(difference) > window:
        reasons.append("window")
    if float(row["setup_slack_ns"]) < 0.0:
        reasons.append("setup")
    if float(row["hold_slack_ns"]) < 0.0:
        reasons.append("hold")
    row["result"] = "FAIL" if reasons else "PASS"
    row["reason"] = " ".join(reasons)


def rst_table(rows):
    cells = [[title for _, title in COLUMNS]]
    cells += [[row[name] for name, _ in COLUMNS] for row in rows]
    widths = [max(len(line[i]) for line in cells) for i in range(len(COLUMNS))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", type=Path, help="measurements of one corner each")
    parser.add_argument("--window", type=float, required=True, help="data minus clock limit in ns")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", type=Path, required=True, help="output path without extension")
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
        f"The layout is {args.layout}. Delays are in ns and count from each edge at the pins. "
        "Data rise and data fall are the late delays from the pin to the flop's D pin, clock is "
        "the late insertion to its CLK pin, and data - clock is the larger of the two differences. "
        f"The difference must lie within plus or minus {args.window:.1f} ns, and the slacks are "
        "the setup and hold checks against the pin window as the constraints time them."
    )
    lines = ["Lane capture margin", "===================", "", textwrap.fill(introduction, 79), ""]
    verdicts = []
    for corner in corners:
        corner_rows = [row for row in rows if row["corner"] == corner]
        parasitics = corner_rows[0]["parasitics"]
        source = PARASITICS.get(parasitics, f"the parasitics in {parasitics}")
        lines += [corner, "-" * len(corner), ""]
        lines += [textwrap.fill(f"Every bit at {corner}, timed with {source}, is listed below.", 79), ""]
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
            verdict = "FAIL" if failed or len(lane_rows) != 18 else "PASS"
            verdicts.append(f"{verdict} lane {lane} at {corner}: {len(lane_rows)} flops, {len(failed)} failed, {figures}")
            for row in failed:
                verdicts.append(f"  {row['flop'] or row['bit'] + ' ' + row['edge']}: {row['reason']}")

    lines += ["Verdict", "-------", "", "::", ""]
    lines += ["  " + verdict for verdict in verdicts]
    lines.append("")
    args.out.with_suffix(".rst").write_text("\n".join(lines))

    for verdict in verdicts:
        print(verdict)
    return 1 if any(verdict.startswith("FAIL") for verdict in verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
