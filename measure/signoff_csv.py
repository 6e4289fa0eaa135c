#!/usr/bin/env python3
"""Writes runs/signoff.csv from the report.json of sign-off runs.

usage: signoff_csv.py OUT.csv RUN=build/signoff/DIR [RUN=DIR ...]
"""
import csv
import json
import os
import sys


def recorded_figures(report, folder):
    # the figures that sign-off's record check compares, as its checks flag them
    figures = []
    for check in report["checks"].values():
        for key, figure in (check.get("figures") or {}).items():
            if isinstance(figure, dict) and figure.get("recorded"):
                if key not in report["figures"]:
                    sys.exit(f"signoff_csv: {folder} flags {key} as recorded but has no value for it")
                figures.append(key)
    if not figures:
        sys.exit(f"signoff_csv: {folder} has no recorded figure")
    return figures


def main():
    out, runs = sys.argv[1], sys.argv[2:]
    if not runs:
        sys.exit(__doc__)
    rows = []
    for item in runs:
        run, folder = item.split("=", 1)
        report = json.load(open(os.path.join(folder, "report.json")))
        for key in recorded_figures(report, folder):
            rows.append((report["name"], run, report["verdict"], key, report["figures"][key]))
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("name", "run", "verdict", "figure", "value"))
        writer.writerows(rows)


if __name__ == "__main__":
    main()
