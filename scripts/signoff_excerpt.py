#!/usr/bin/env python3
"""Sign-off and flat timing excerpts"""

import argparse
import json
import os
import re
import subprocess
import sys

FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns",
    "utilisation_pct", "placed_cells", "logic_cells", "power_mw", "ir_drop_pct",
    "drc_violations", "lines_percent", "branches_percent", "mutants_percent",
    "control_mutants_percent", "bench_flit_bits_per_cycle", "bench_compared_bits_per_cycle",
]

# Paths taken from a sign-off run: mode, check and the kind of corner that binds it
SIGNOFF_PATHS = [
    ("func", "setup", "slow"), ("func", "hold", "slow"), ("func", "hold", "fast"),
    ("shift", "setup", "slow"), ("shift", "hold", "fast"),
]

# Sessions of the flat timing check, as checks/checks.mk runs them
FLAT_MODES = ["func", "shift"]
FLAT_CORNERS = ["SS", "FF"]

LARGEST_INCREMENTS = 3

# The SRAM macros' timing views are typical only, so their paths are estimates
SRAM_CELL = re.compile(r"fakeram")

# Labelled rows of report_checks
LABELS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "clock uncertainty",
    "clock reconvergence pessimism", "library setup time", "library hold time",
    "library recovery time", "library removal time", "max_delay", "min_delay",
    "data arrival time", "data required time", "slack (MET)", "slack (VIOLATED)",
}
CAPTURE_ADJUSTMENTS = {
    "clock uncertainty": "uncertainty", "clock reconvergence pessimism": "pessimism",
    "library setup time": "library setup", "library hold time": "library hold",
    "library recovery time": "library recovery", "library removal time": "library removal",
    "output external delay": "output external delay",
}
CLOCK_EDGE = re.compile(r"clock (\S+) \((rise|fall) edge\)$")
PIN_ROW = re.compile(r"([\^v]) (\S+) \(([^()]+)\)$")
EDGE_LABEL = re.compile(r"[\^v] (.+)$")


class ExcerptError(Exception):
    pass


class Row:
    def __init__(self, numbers, text, where):
        self.numbers = numbers
        self.pin = self.cell = self.label = None
        pin = PIN_ROW.match(text)
        edge_label = EDGE_LABEL.match(text)
        if pin:
            self.pin, self.cell = pin.group(2), pin.group(3)
            if len(numbers) not in (1, 3, 5):
                raise ExcerptError(f"{where}: pin row with {len(numbers)} figures: {text}")
        elif CLOCK_EDGE.match(text) or text in LABELS:
            self.label = text
        elif edge_label and edge_label.group(1) in LABELS:
            self.label = edge_label.group(1)
        else:
            raise ExcerptError(f"{where}: unparsed row: {text}")
        if not numbers:
            raise ExcerptError(f"{where}: row without a time: {text}")
        self.time = numbers[-1]
        self.delay = numbers[-2] if len(numbers) >= 2 else None

    def is_clock_edge(self):
        return self.label is not None and CLOCK_EDGE.match(self.label) is not None


class Path:
    def __init__(self, where):
        self.where = where
        self.start = self.start_text = self.end = self.end_text = None
        self.group = self.type = None
        self.arrival = []
        self.required = []
        self.slack = None


def read_paths(filename):
    """Every path of a report_checks report, in order"""
    if not os.path.isfile(filename):
        raise ExcerptError(f"no report {filename}")
    with open(filename) as handle:
        lines = handle.read().split("\n")
    paths = []
    index = 0

    def where():
        return f"{filename}:{index + 1}"

    def endpoint_line(keyword):
        nonlocal index
        match = re.match(rf"{keyword}: (\S+)(?: \((.*)\))?$", lines[index])
        if not match:
            raise ExcerptError(f"{where()}: expected '{keyword}:', read: {lines[index]}")
        name, text = match.group(1), match.group(2)
        index += 1
        if text is None:
            follow = re.match(r"\s+\((.*)\)$", lines[index]) if index < len(lines) else None
            if not follow:
                raise ExcerptError(f"{where()}: no description of the {keyword.lower()} {name}")
            text = follow.group(1)
            index += 1
        return name, text

    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        path = Path(where())
        path.start, path.start_text = endpoint_line("Startpoint")
        path.end, path.end_text = endpoint_line("Endpoint")
        for keyword in ("Path Group", "Path Type"):
            match = re.match(rf"{keyword}: (.+)$", lines[index]) if index < len(lines) else None
            if not match:
                raise ExcerptError(f"{where()}: expected '{keyword}:'")
            if keyword == "Path Group":
                path.group = match.group(1)
            else:
                path.type = match.group(1)
            index += 1
        if path.type not in ("max", "min"):
            raise ExcerptError(f"{where()}: path type {path.type}")

        # Header, then rows up to the slack
        while index < len(lines) and not lines[index].strip():
            index += 1
        if index >= len(lines) or lines[index].split() != ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
            raise ExcerptError(f"{where()}: no column header")
        index += 1
        section = path.arrival
        while path.slack is None:
            if index >= len(lines):
                raise ExcerptError(f"{filename}: the path from {path.start} at {path.where} ends without a slack")
            line = lines[index]
            if not line.strip() or re.fullmatch(r"-+", line.strip()):
                index += 1
                continue
            fields = line.split()
            numbers = []
            while fields and re.fullmatch(r"-?\d+(\.\d+)?", fields[0]):
                numbers.append(float(fields.pop(0)))
            row = Row(numbers, " ".join(fields), where())
            index += 1
            if row.label and row.label.startswith("slack"):
                path.slack = row.time
            elif section is None:
                continue
            elif row.label == "data arrival time" and section is path.arrival:
                section = path.required
            elif row.label == "data required time" and section is path.required:
                section = None
            else:
                section.append(row)
        if not path.arrival or not path.required:
            raise ExcerptError(f"{path.where}: the path from {path.start} lacks its arrival or required section")
        paths.append(path)
    if not paths:
        raise ExcerptError(f"{filename} holds no path")
    return paths


def pin_of(name, row):
    return row.pin is not None and (row.pin == name or row.pin.startswith(name + "/"))


def edge_text(row, ps):
    clock, edge = CLOCK_EDGE.match(row.label).groups()
    return f"{clock} {edge} at {ps(row.time)}"


def describe(path, scale):
    """Start, end, clock arrival at both ends and the largest increments of a path"""
    def ps(value):
        return f"{value * scale:.1f} ps"

    port_start = path.start_text.startswith("input port")
    external = next((i for i, row in enumerate(path.arrival) if row.label == "input external delay"), None)
    if port_start:
        first = next((i for i, row in enumerate(path.arrival) if pin_of(path.start, row)), None)
        if first is None:
            raise ExcerptError(f"{path.where}: no row of the input port {path.start}")
        clock_rows = path.arrival[:external if external is not None else first]
        data = [row for row in path.arrival[first:] if row.pin]
    else:
        first = next((i for i, row in enumerate(path.arrival) if pin_of(path.start, row)), None)
        if first is None:
            raise ExcerptError(f"{path.where}: no clock pin row of the startpoint {path.start}")
        clock_rows = path.arrival[:first + 1]
        data = [row for row in path.arrival[first + 1:] if row.pin]
    if not data or not pin_of(path.end, data[-1]):
        raise ExcerptError(f"{path.where}: the data path does not end at {path.end}")

    # Launch clock
    edge = next((row for row in clock_rows if row.is_clock_edge()), None)
    parts = [edge_text(edge, ps) if edge else "no clock edge (path delay)"]
    ends = [row for row in clock_rows if row.pin or row.label and row.label.startswith("clock network delay")]
    if ends and ends[-1].pin:
        kind = "reference pin" if port_start else "clock pin"
        parts.append(f"{kind} {ends[-1].pin} at {ps(ends[-1].time)}")
    elif ends:
        parts.append(f"network delay to {ps(ends[-1].time)}")
    if external is not None:
        parts.append(f"input external delay {ps(path.arrival[external].delay)}")

    # Capture clock, up to the first adjustment
    head = path.required[0]
    capture_rows = []
    for row in path.required:
        if row.label in CAPTURE_ADJUSTMENTS or row.pin and len(row.numbers) == 1:
            break
        capture_rows.append(row)
    if head.is_clock_edge():
        capture = [edge_text(head, ps)]
        pins = [row for row in capture_rows if row.pin]
        delays = [row for row in capture_rows if row.label and row.label.startswith("clock network delay")]
        named = [row.pin for row in path.required if row.pin and pin_of(path.end, row)]
        if pins:
            capture.append(f"clock pin {pins[-1].pin} at {ps(pins[-1].time)}")
        elif delays and named:
            capture.append(f"clock pin {named[0]} at {ps(delays[-1].time)}")
        elif delays:
            capture.append(f"network delay to {ps(delays[-1].time)}")
    elif head.label in ("max_delay", "min_delay"):
        capture = [f"no clock, {head.label} {ps(head.time)}"]
    else:
        raise ExcerptError(f"{path.where}: the required section starts with neither a clock edge nor a path delay")
    adjustments = [f"{CAPTURE_ADJUSTMENTS[row.label]} {ps(row.delay)}" for row in path.required
                   if row.label in CAPTURE_ADJUSTMENTS and row.delay]
    arrival_time = data[-1].time
    required_time = path.required[-1].time

    # Hold the parsed figures to the report's own slack, within its rounding
    margin = required_time - arrival_time if path.type == "max" else arrival_time - required_time
    if abs(margin - path.slack) > 0.2 / scale:
        raise ExcerptError(f"{path.where}: arrival {arrival_time} and required {required_time} do not give the slack {path.slack}")

    # Largest increments of the data path
    steps = [row for row in data if len(row.numbers) in (3, 5)]
    largest = sorted(steps, key=lambda row: -row.delay)[:LARGEST_INCREMENTS]
    lines = [
        f"  start    {data[0].pin} ({data[0].cell}), {path.start_text}",
        f"  end      {data[-1].pin} ({data[-1].cell}), {path.end_text}",
        f"  launch   {', '.join(parts)}",
        f"  capture  {', '.join(capture)}",
        f"  arrival  {ps(arrival_time)}, required {ps(required_time)}"
        + (f" ({', '.join(adjustments)})" if adjustments else ""),
    ]
    for row in largest:
        kind = "wire" if len(row.numbers) == 3 else "port" if row.cell == "in" else "cell"
        lines.append(f"  {kind:8} {ps(row.delay):>9}  {row.pin} ({row.cell}), at {ps(row.time)}")

    # SRAM ends, whose timing view is typical only
    ends_cells = [row.cell for row in (clock_rows[-1:] if not port_start else []) + [data[0], data[-1]] if row.cell]
    srams = sorted({cell for cell in ends_cells if SRAM_CELL.search(cell)})
    return lines, srams


def excerpt_path(title, path, scale):
    lines, srams = describe(path, scale)
    estimate = f" (estimate: {', '.join(srams)} has a typical-only timing view)" if srams else ""
    return [f"{title}: slack {path.slack * scale:+.1f} ps{estimate}"] + lines


def need(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        raise ExcerptError(f"{where} has no '{key}'")
    return mapping[key]


def item_path(item, where):
    match = re.match(r"(-?[0-9.eE+-]+) ns \([^)]*\), (\S+) to (\S+)$", item.get("text", ""))
    if not match:
        raise ExcerptError(f"{where}: unparsed item text: {item.get('text')}")
    return float(match.group(1)), match.group(2), match.group(3)


def signoff_paths(report, timing):
    """Worst setup and hold paths of a sign-off run, from its timing reports"""
    checks = need(report, "checks", "report.json")
    figures = need(report, "figures", "report.json")
    items = {item["name"]: item for item in need(need(checks, "slack", "checks"), "items", "slack check")}

    # Corner kinds from the corners check
    kinds = {}
    for item in need(need(checks, "corners", "checks"), "items", "corners check"):
        match = re.match(r"files/(\S+)$", item["name"])
        if match:
            kind = re.search(r"suit an? (slow|fast|typical) corner", item.get("text", ""))
            if not kind:
                raise ExcerptError(f"corners check: unparsed item text: {item.get('text')}")
            kinds[match.group(1)] = kind.group(1)
    if not kinds:
        raise ExcerptError("the corners check names no corner")

    lines = []
    for mode, check, kind in SIGNOFF_PATHS:
        timed = [corner for corner in kinds if f"setup/{mode}/{corner}" in items]
        corners = [corner for corner in timed if kinds[corner] == kind]
        if len(corners) != 1:
            raise ExcerptError(f"mode {mode} is timed at {timed}, not at exactly one {kind} corner")
        corner = corners[0]
        figure = need(figures, f"{check}_slack_{mode}_{corner}_ns", "figures")

        # The item that sets the figure, then its path in the report
        chosen = None
        for name in (f"{check}/{mode}/{corner}", f"output_{check}/{mode}/{corner}"):
            if name in items:
                slack, start, end = item_path(items[name], name)
                if abs(slack - figure) <= 1e-5:
                    chosen = (name, slack, start, end)
                    break
        if chosen is None:
            raise ExcerptError(f"no slack item matches {check}_slack_{mode}_{corner}_ns = {figure}")
        name, slack, start, end = chosen
        report_file = os.path.join(timing, mode, corner, f"{check}.rpt")
        wanted = "max" if check == "setup" else "min"
        found = [path for path in read_paths(report_file)
                 if path.type == wanted and (start == path.start or start.startswith(path.start + "/"))
                 and (end == path.end or end.startswith(path.end + "/")) and abs(path.slack - slack) <= 6e-5]
        if not found:
            raise ExcerptError(f"{report_file} holds no path from {start} to {end} with slack {slack} ns ({name})")
        title = f"{check}, mode {mode} at {corner} ({name}, {os.path.relpath(report_file, os.path.dirname(timing))})"
        lines += excerpt_path(title, found[0], 1000.0) + [""]
    return lines


def flat_paths(folder):
    """Figures of each session of the flat timing check and its worst setup and hold paths"""
    lines = ["mode   corner  setup WNS     hold WNS      verdict", ""]
    worst = {}
    for mode in FLAT_MODES:
        for corner in FLAT_CORNERS:
            log = os.path.join(folder, f"timing_{mode}_{corner}.log")
            if not os.path.isfile(log):
                raise ExcerptError(f"no log {log}")
            with open(log) as handle:
                text = handle.read()
            match = re.search(rf"^flat timing: {mode} {corner} setup WNS (\S+) ps TNS \S+ ps, "
                              rf"hold WNS (\S+) ps TNS \S+ ps$", text, re.M)
            verdict = re.search(rf"^flat timing: (PASS|FAIL) {mode} {corner}", text, re.M)
            if not match or not verdict:
                raise ExcerptError(f"{log} holds no figures or verdict of mode {mode} at {corner}")
            setup, hold = float(match.group(1)), float(match.group(2))
            lines.insert(-1, f"{mode:6} {corner:7} {setup:+8.1f} ps   {hold:+8.1f} ps   {verdict.group(1)}")

            # Paths of the session whose slack is the log's figure
            report_file = os.path.join(folder, f"paths_{mode}_{corner}.rpt")
            paths = read_paths(report_file)
            for check, wanted, figure in (("setup", "max", setup), ("hold", "min", hold)):
                found = [path for path in paths if path.type == wanted and abs(path.slack - figure) <= 0.006]
                if not found:
                    raise ExcerptError(f"{report_file} holds no {wanted} path with the log's slack {figure} ps")
                if (mode, check) not in worst or figure < worst[mode, check][0]:
                    worst[mode, check] = (figure, corner, report_file, found[0])
    lines.pop()
    lines.append("")
    for mode in FLAT_MODES:
        for check in ("setup", "hold"):
            figure, corner, report_file, path = worst[mode, check]
            title = f"{check}, mode {mode} at {corner} ({os.path.basename(report_file)})"
            lines += excerpt_path(title, path, 1.0) + [""]
    return lines


def signoff_excerpt(source, run, commit):
    try:
        with open(source) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ExcerptError(f"cannot read {source}: {error}")
    timing = os.path.join(os.path.dirname(source), "timing")
    name = need(report, "name", "report.json")

    # Write one line a check, its failing items, then the main figures
    lines = [
        f"Excerpt of sign-off run {run} on {name}, written by scripts/signoff_excerpt.py",
        f"from its report.json and timing reports; tree at commit {commit} when the excerpt was written.",
        "",
        f"verdict: {need(report, 'verdict', 'report.json')}",
    ]
    for check_name, check in need(report, "checks", "report.json").items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = need(check, "status", f"check {check_name}")
        if status == "n/a":
            lines.append(f"N/A   {check_name:12} {'; '.join(check.get('notes', []))}")
            continue
        lines.append(f"{status.upper():5} {check_name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                lines.append(f"      {item['status']} {item['name']}: {item.get('text', '')}")
    if report.get("not_run"):
        lines.append("not run: " + ", ".join(report["not_run"]))
    lines.append("")
    figures = need(report, "figures", "report.json")
    for figure in FIGURES:
        if figure in figures:
            lines.append(f"{figure} {figures[figure]}")

    # Worst paths at the corners that bind
    lines += [
        "",
        f"Worst paths of run {run} from the sign-off's own reports on the final layout: setup at the slow",
        "corner of each mode, hold at the slow and fast corners in mode func and at the fast corner in mode",
        "shift, each the path that sets the run's slack figure there. Times are in ps, and a cell's",
        "increment holds the wire into it, since the reports list no input pins.",
        "",
    ]
    return lines + signoff_paths(report, timing)[:-1]


def flat_excerpt(source, run, commit):
    lines = [
        f"Excerpt of the flat timing check (checks/flat_timing.tcl) of run {run}, written by",
        f"scripts/signoff_excerpt.py from its logs and path reports; tree at commit {commit} when the",
        "excerpt was written. The check times setup and hold across the hierarchy in each mode at SS and",
        "FF. Below its figures are the worst setup and the worst hold path of each mode over both corners.",
        "Times are in ps, and a cell's increment holds the wire into it, since the reports list no input pins.",
        "",
    ]
    return lines + flat_paths(source)[:-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="report.json of a sign-off run, or with --flat the flat timing check's folder")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="name of the run in runs/")
    parser.add_argument("--flat", action="store_true", help="excerpt the flat timing check")
    args = parser.parse_args()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=False).stdout.strip() or "unknown"

    # Read everything before the excerpt is written
    try:
        if args.flat:
            lines = flat_excerpt(args.source, args.run, commit)
        else:
            lines = signoff_excerpt(args.source, args.run, commit)
    except ExcerptError as error:
        sys.exit(f"signoff_excerpt: FAIL, {error}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"signoff_excerpt: {args.output}")


if __name__ == "__main__":
    main()
