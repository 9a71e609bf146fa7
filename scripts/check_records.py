#!/usr/bin/env python3
# ======================================================================
# check_records.py
# Field counts of the run tables
# ======================================================================

import csv
import sys

TABLES = ["runs/runs.csv", "runs/signoff.csv"]


def check(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows:
        return [f"{path}: empty"]
    width = len(rows[0])
    return [f"{path}:{number}: {len(row)} fields, the header has {width}"
            for number, row in enumerate(rows[1:], start=2) if len(row) != width]


def main(paths):
    errors = []
    for path in paths:
        errors += check(path)
    for error in errors:
        print(error)
    print(f"records: {len(paths)} tables, {len(errors)} bad rows: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:] or TABLES))
