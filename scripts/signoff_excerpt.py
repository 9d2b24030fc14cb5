#!/usr/bin/env python3
"""Signoff report excerpt"""

import argparse
import json
import subprocess
import sys

FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns",
    "utilisation_pct", "placed_cells", "logic_cells", "power_mw", "ir_drop_pct",
    "drc_violations", "lines_percent", "branches_percent", "mutants_percent",
    "control_mutants_percent", "bench_flit_bits_per_cycle", "bench_compared_bits_per_cycle",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="name of the run in runs/")
    args = parser.parse_args()

    # Read the run's verdict, checks and figures
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"signoff_excerpt: cannot read {args.report}: {error}")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=False).stdout.strip() or "unknown"

    # Write one line a check, its failing items, then the main figures
    lines = [
        f"Excerpt of sign-off run {args.run} on {report['name']}, written by scripts/signoff_excerpt.py",
        f"from its report.json; tree at commit {commit} when the excerpt was written.",
        "",
        f"verdict: {report['verdict']}",
    ]
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        if check["status"] == "n/a":
            lines.append(f"N/A   {name:12} {'; '.join(check.get('notes', []))}")
            continue
        lines.append(f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") not in ("pass", "n/a"):
                lines.append(f"      {item['status']} {item['name']}: {item.get('text', '')}")
    if report.get("not_run"):
        lines.append("not run: " + ", ".join(report["not_run"]))
    lines.append("")
    for figure in FIGURES:
        if figure in report["figures"]:
            lines.append(f"{figure} {report['figures'][figure]}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"signoff_excerpt: {args.output}")


if __name__ == "__main__":
    main()
