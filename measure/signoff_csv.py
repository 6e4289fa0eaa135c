#!/usr/bin/env python3
"""Writes runs/signoff.csv from the report.json of sign-off runs.

usage: signoff_csv.py OUT.csv RUN=build/signoff/DIR [RUN=DIR ...]
"""
import csv
import json
import os
import sys

KEEP = (
    "bench_decisions_per_cycle", "bench_latency_cycles", "bench_latency_spread_cycles",
    "synth_cells", "die_area_um2", "core_area_um2", "cell_area_um2", "wire_length_um",
    "power_mw", "period_ns", "setup_slack_ns", "hold_slack_ns", "timed_endpoints",
    "exceptions", "excepted_endpoints", "ir_drop_pct", "drc_violations",
)


def main():
    out, runs = sys.argv[1], sys.argv[2:]
    if not runs:
        sys.exit(__doc__)
    rows = []
    for item in runs:
        run, folder = item.split("=", 1)
        report = json.load(open(os.path.join(folder, "report.json")))
        for key in KEEP:
            if key not in report["figures"]:
                sys.exit(f"signoff_csv: {folder} has no figure {key}")
            rows.append((report["name"], run, report["verdict"], key, report["figures"][key]))
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("name", "run", "verdict", "figure", "value"))
        writer.writerows(rows)


if __name__ == "__main__":
    main()
