# ----------------------------------------------------------------------------
# timing_inventory.py
# Near-critical endpoints by family across parasitics and periods
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

# ----------------------------------------------------------------------------
# Families
# ----------------------------------------------------------------------------

# Each rule matches the startpoint and the endpoint of the worst path into
# an endpoint. A family may hold several rules, and an endpoint that no
# family takes goes to "other".
FAMILIES = [
    ("Core reset recovery",
     r"^u_core_reset\.stage\[",
     r"^u_assembler\.(me_out_data|me_out_tag|output_tag)\[\d+\]\S*/RESET_B$"),
    ("Tracker CORDIC",
     r"^u_tracker\.cordic\.step\[",
     r"^u_tracker\.cordic\.[xyz]\[\d+\]\S*/D$"),
    ("CORDIC inputs and buffer select",
     r"^(u_tracker\.engine_buffer\$|u_parser\.)",
     r"^(u_tracker\.cordic\.sample_[iq]\[|u_tracker\.age\[|u_tracker\.delta_time\[|u_bank_controller\.state_valid\$)"),
    ("Epoch aligner",
     r"^u_parser\.word_data\[",
     r"^u_epoch\.report_stale\$"),
    ("Bank controller sweep",
     r"^u_registers\.age_limit\[",
     r"^u_bank_controller\.sweep_(low|high|wrap)[\[$]"),
    ("Bank controller sweep",
     r"^u_bank_controller\.commit_step\[",
     r"^u_bank_controller\.sweep_user\["),
    ("Rotator, predictor and tracker products",
     r"^rotator\[\d+\]\.u_rotator\.",
     r"^rotator\[\d+\]\.u_rotator\."),
    ("Rotator, predictor and tracker products",
     r"^u_predictor\.",
     r"^u_predictor\.(elapsed|delta|product_low|product_high)\["),
    ("Rotator, predictor and tracker products",
     r"^u_tracker\.",
     r"^u_tracker\.(product_low|product_high|phase_updated)\["),
    ("Predictor request base",
     r"^u_predictor\.round_trip_sample\[",
     r"^u_predictor\.request_base\["),
    ("Tracker status counters",
     r"^u_tracker\.engine_state\[",
     r"^u_registers\.counters\["),
]

OTHER = "other"

LABELS = {"signoff": "Sign-off", "flow": "Flow"}

ROW_FIELDS = ["kind", "group", "launch", "capture", "check", "slack", "start", "end"]
HEADER_KEYS = ["corner", "period", "parasitics", "slack_limit", "unannotated"]


class ReportError(Exception):
    pass


def family_of(start, end):
    names = []
    for name, start_rule, end_rule in FAMILIES:
        if re.search(start_rule, start) and re.search(end_rule, end) and name not in names:
            names.append(name)
    if len(names) > 1:
        raise ReportError(f"{start} to {end} matches the families {', '.join(names)}")
    return names[0] if names else OTHER


# ----------------------------------------------------------------------------
# Session reports
# ----------------------------------------------------------------------------

def read_report(label, path):
    if not path.is_file():
        raise ReportError(f"{label} report {path} is missing")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    header = {}
    rows = {"setup": {}, "hold": {}}
    listed = {"setup": 0, "hold": 0}
    closing = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path} line {number}"
        if closing is not None:
            raise ReportError(f"{where}: unparsed line after the closing line: {line!r}")
        if fields[0] in HEADER_KEYS and not rows["setup"] and not rows["hold"]:
            if fields[0] in header:
                raise ReportError(f"{where}: {fields[0]} given twice")
            header[fields[0]] = fields[1:]
            continue
        if fields[0] in rows and len(fields) == len(ROW_FIELDS):
            row = dict(zip(ROW_FIELDS, fields))
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                raise ReportError(f"{where}: unparsed slack: {line!r}") from None
            if not all(fields):
                raise ReportError(f"{where}: empty field: {line!r}")
            # An endpoint in two path groups keeps its worst path
            kept = rows[fields[0]].get(row["end"])
            if kept is None or row["slack"] < kept["slack"]:
                rows[fields[0]][row["end"]] = row
            listed[fields[0]] += 1
            continue
        if fields[0] == "end" and len(fields) == 3 and all(field.isdigit() for field in fields[1:]):
            closing = [int(field) for field in fields[1:]]
            continue
        raise ReportError(f"{where}: unparsed line: {line!r}")
    if closing is None:
        raise ReportError(f"{path}: no closing line, the report is truncated")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} in the header")
    for kind, count in zip(("setup", "hold"), closing):
        if listed[kind] != count:
            raise ReportError(f"{path}: {listed[kind]} {kind} lines where the closing line gives {count}")
    try:
        session = {
            "label": label,
            "path": path,
            "corner": header["corner"][0],
            "period": float(header["period"][0]),
            "parasitics": header["parasitics"][0],
            "slack_limit": float(header["slack_limit"][0]),
            "unannotated": int(header["unannotated"][0]),
            "partial": int(header["unannotated"][1]),
        }
    except (IndexError, ValueError):
        raise ReportError(f"{path}: unparsed header") from None
    session.update(rows)
    return session


def slack_text(session, kind, end):
    row = session[kind].get(end)
    if row is None:
        return f">{session['slack_limit']:.3f}"
    return f"{row['slack']:.3f}"


def worst_text(session, kind, ends):
    slacks = [session[kind][end]["slack"] for end in ends if end in session[kind]]
    if not slacks:
        return f">{session['slack_limit']:.3f}"
    return f"{min(slacks):.3f}"


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def literal(name):
    return f"``{name}``"


def rst_table(titles, rows):
    cells = [titles] + rows
    widths = [max(len(line[i]) for line in cells) for i in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(titles, widths)).rstrip(), rule]
    for line in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def section(title, underline="-"):
    return [title, underline * len(title), ""]


def paragraph(text):
    return [textwrap.fill(text, 79), ""]


def period_text(period):
    return f"{period:g}" if f"{period:g}" != f"{int(period)}" else f"{period:.1f}"


# ----------------------------------------------------------------------------
# Inventory
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT of one session each")
    parser.add_argument("--labels", nargs="+", default=["signoff", "flow"], help="parasitics labels, reference first")
    parser.add_argument("--periods", nargs="+", type=float, required=True, help="core periods in ns, reference first")
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corners", nargs="+", required=True)
    parser.add_argument("--threshold", type=float, required=True, help="setup slack bound at the reference period")
    parser.add_argument("--partial-limit", type=int, required=True, help="partly annotated drivers allowed")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", type=Path, required=True, help="output path without extension")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    args = parser.parse_args()

    try:
        sessions = {}
        for item in args.reports:
            label, _, path = item.partition("=")
            if label not in args.labels or not path:
                raise ReportError(f"{item!r} is not LABEL=REPORT with a label of {' '.join(args.labels)}")
            session = read_report(label, Path(path))
            period = next((p for p in args.periods if abs(p - session["period"]) < 5e-4), None)
            if period is None:
                raise ReportError(f"{path}: period {session['period']:.3f} ns is none of the periods asked for")
            key = (label, session["corner"], period)
            if key in sessions:
                raise ReportError(f"{path}: a second {label} report at {session['corner']} and {period:g} ns")
            sessions[key] = session
        corners = list(dict.fromkeys([args.setup_corner] + args.hold_corners))
        for label in args.labels:
            for corner in corners:
                for period in args.periods:
                    if (label, corner, period) not in sessions:
                        raise ReportError(f"no {label} report at {corner} and {period:g} ns")

        failures = []
        for session in sessions.values():
            if session["partial"] > args.partial_limit:
                failures.append(f"{session['path']}: {session['partial']} drivers partly annotated, "
                                f"over {args.partial_limit}, so the parasitics do not match the layout")
            if not session["hold"]:
                failures.append(f"{session['path']}: no half-cycle path")

        # Endpoints under the threshold at the reference period
        reference = args.periods[0]
        setup = {(label, period): sessions[(label, args.setup_corner, period)]
                 for label in args.labels for period in args.periods}
        under = {}
        for label in args.labels:
            session = setup[(label, reference)]
            if session["slack_limit"] < args.threshold:
                raise ReportError(f"{session['path']}: slack limit {session['slack_limit']:.3f} ns is below "
                                  f"the threshold {args.threshold:.3f} ns")
            under[label] = {end for end, row in session["setup"].items() if row["slack"] < args.threshold}
            if not under[label]:
                failures.append(f"{session['path']}: no endpoint under {args.threshold:.3f} ns")
        if failures:
            raise ReportError("\n".join(failures))

        # Family of each endpoint, from its worst path with the reference
        # parasitics, or with the first others that list it
        families = {}
        starts = {}
        checks = {}
        for end in set().union(*under.values()):
            row = next(setup[(label, reference)]["setup"][end] for label in args.labels
                       if end in setup[(label, reference)]["setup"])
            starts[end] = row["start"]
            checks[end] = row
            families.setdefault(family_of(row["start"], end), []).append(end)
    except ReportError as error:
        for line in str(error).split("\n"):
            print(f"FAIL timing inventory: {line}")
        return 1

    order = list(dict.fromkeys([name for name, _, _ in FAMILIES] + [OTHER]))
    columns = [(label, period) for label in args.labels for period in args.periods]
    column_titles = [f"{LABELS.get(label, label)} {period_text(period)}" for label, period in columns]

    def reference_slack(end):
        for label in args.labels:
            row = setup[(label, reference)]["setup"].get(end)
            if row:
                return (args.labels.index(label), row["slack"], end)
        return (len(args.labels), 0.0, end)

    # Per-endpoint table
    fields = ["family", "endpoint", "startpoint", "check", "path_group", "under_threshold"] + \
        [f"{label}_{period_text(period)}_ns" for label, period in columns]
    csv_rows = []
    for name in order:
        for end in sorted(families.get(name, []), key=reference_slack):
            row = checks[end]
            csv_rows.append([name, end, starts[end], row["check"], row["group"],
                             " ".join(label for label in args.labels if end in under[label])] +
                            [slack_text(setup[column], "setup", end) for column in columns])
    with args.out.with_suffix(".csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(fields)
        writer.writerows(csv_rows)

    hold_ends = {}
    for corner in args.hold_corners:
        ends = set()
        for label in args.labels:
            for period in args.periods:
                ends |= set(sessions[(label, corner, period)]["hold"])
        hold_ends[corner] = ends
    hold_fields = ["corner", "endpoint", "startpoint"] + \
        [f"{label}_{period_text(period)}_ns" for label, period in columns]
    with args.out.with_name(args.out.name + "_hold").with_suffix(".csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(hold_fields)
        for corner in args.hold_corners:
            hold = [sessions[(label, corner, period)] for label, period in columns]
            first = hold[0]["hold"]
            for end in sorted(hold_ends[corner], key=lambda end: (first[end]["slack"] if end in first else 0.0, end)):
                start = next(session["hold"][end]["start"] for session in hold if end in session["hold"])
                writer.writerow([corner, end, start] + [slack_text(session, "hold", end) for session in hold])

    # Record
    source = f"the layout {args.layout}"
    if args.run:
        source += f" of run {args.run}"
    if args.commit:
        source += f", written at commit {args.commit}"
    reference_text = period_text(reference)
    lines = ["Timing inventory", "================", ""]
    lines += paragraph(f"This record is generated by scripts/timing_inventory.py (make timing-inventory) "
                       f"from {source}.")
    lines += paragraph(
        f"Every functional-mode endpoint whose setup or recovery slack at {args.setup_corner} and a core period of "
        f"{reference_text} ns is under {args.threshold:.3f} ns with either set of parasitics is listed. Slacks "
        f"are in ns and are the worst path into each endpoint at {args.setup_corner}. A slack shown as greater "
        "than a figure lies above the bound of that session's report.")

    lines += section("Sessions")
    lines += paragraph("Each session timed one corner with one parasitics file at one core period.")
    session_rows = []
    for (label, corner, period), session in sorted(sessions.items(),
                                                   key=lambda item: (args.labels.index(item[0][0]),
                                                                     corners.index(item[0][1]),
                                                                     args.periods.index(item[0][2]))):
        session_rows.append([LABELS.get(label, label), corner, period_text(period), literal(session["parasitics"]),
                             str(session["unannotated"]), str(session["partial"])])
    lines += rst_table(["Parasitics", "Corner", "Period", "File", "Unannotated", "Partial"], session_rows)
    lines.append("")

    lines += section("Families")
    lines += paragraph(
        f"The families below count the endpoints under {args.threshold:.3f} ns at {reference_text} ns with each "
        "set of parasitics and give the worst slack of the family's endpoints in each session. The worst endpoint is "
        f"the one with the least {LABELS.get(args.labels[0], args.labels[0]).lower()} slack at {reference_text} ns.")
    family_rows = []
    for name in order:
        ends = families.get(name, [])
        if not ends and name != OTHER:
            family_rows.append([name] + ["0"] * len(args.labels) + ["none"] + ["" for _ in columns])
            continue
        worst = min(ends, key=reference_slack) if ends else None
        family_rows.append([name] + [str(len([end for end in ends if end in under[label]])) for label in args.labels] +
                           [literal(worst) if worst else "none"] +
                           [worst_text(setup[column], "setup", ends) if ends else "" for column in columns])
    everything = [end for ends in families.values() for end in ends]
    family_rows.append(["Total"] + [str(len(under[label])) for label in args.labels] + [""] +
                       [worst_text(setup[column], "setup", everything) for column in columns])
    lines += rst_table(["Family"] + [f"{LABELS.get(label, label)} count" for label in args.labels] +
                       ["Worst endpoint"] + column_titles, family_rows)
    lines.append("")

    lines += section("Half-cycle hold")
    lines += paragraph(
        "Paths launched by the falling edge of core_clk are captured half a period later, so their hold slack "
        "follows the period. The table gives the number of such endpoints and their worst hold slack at each "
        "corner.")
    hold_rows = []
    for corner in args.hold_corners:
        first = sessions[(args.labels[0], corner, args.periods[-1])]["hold"]
        worst = min(first, key=lambda end: (first[end]["slack"], end)) if first else None
        hold_rows.append([corner, str(len(hold_ends[corner])), literal(worst) if worst else "none"] +
                         [worst_text(sessions[(label, corner, period)], "hold", hold_ends[corner])
                          for label, period in columns])
    lines += rst_table(["Corner", "Endpoints", "Worst endpoint"] + column_titles, hold_rows)
    lines.append("")
    lines += paragraph(f"The worst endpoint is the one with the least "
                       f"{LABELS.get(args.labels[0], args.labels[0]).lower()} hold slack at "
                       f"{period_text(args.periods[-1])} ns.")

    lines += section("Endpoints")
    lines += paragraph("Each family's endpoints are listed with the startpoint of their worst path, its check and "
                       "the slack of each session.")
    for name in order:
        ends = sorted(families.get(name, []), key=reference_slack)
        if not ends:
            continue
        lines += section(name, "~")
        endpoint_rows = [[literal(end), literal(starts[end]), checks[end]["check"]] +
                         [slack_text(setup[column], "setup", end) for column in columns] for end in ends]
        lines += rst_table(["Endpoint", "Startpoint", "Check"] + column_titles, endpoint_rows)
        lines.append("")
    args.out.with_suffix(".rst").write_text("\n".join(lines))

    for name in order:
        ends = families.get(name, [])
        counts = ", ".join(f"{len([end for end in ends if end in under[label]])} {label}" for label in args.labels)
        worst = "  ".join(f"{title} {worst_text(setup[column], 'setup', ends)}"
                          for title, column in zip(column_titles, columns)) if ends else ""
        print(f"{name}: {counts}  {worst}".rstrip())
    for end in sorted(families.get(OTHER, []), key=reference_slack):
        print(f"  other: {starts[end]} to {end}")
    print(f"PASS timing inventory: {', '.join(f'{len(under[label])} {label}' for label in args.labels)} "
          f"endpoints under {args.threshold:.3f} ns at {reference_text} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
