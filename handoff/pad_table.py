#!/usr/bin/env python3

import argparse
import csv
import sys

COLUMNS = [
    ("edge", "edge"),
    ("order", "order"),
    ("pad", "pad"),
    ("cell", "cell"),
    ("net", "net"),
    ("bond_x_um", "bond pad x um"),
    ("bond_y_um", "bond pad y um"),
    ("group", "group"),
]


def main():
    parser = argparse.ArgumentParser(description="Write the pad list CSV as a reStructuredText table.")
    parser.add_argument("csv_file")
    args = parser.parse_args()

    with open(args.csv_file, newline="") as pads:
        rows = list(csv.DictReader(pads))
    if not rows or any(key not in rows[0] for key, _ in COLUMNS):
        sys.exit(f"{args.csv_file}: not a pad list")

    # Net names in double back quotes keep their brackets literal.
    cells = [[row[key] if key != "net" else f"``{row[key]}``" for key, _ in COLUMNS] for row in rows]
    widths = [max(len(title), *(len(cell[index]) for cell in cells)) for index, (_, title) in enumerate(COLUMNS)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for (_, title), width in zip(COLUMNS, widths)).rstrip())
    print(rule)
    for cell in cells:
        print("  ".join(value.ljust(width) for value, width in zip(cell, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
