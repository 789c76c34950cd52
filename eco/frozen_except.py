#!/usr/bin/env python3
"""Write the [frozen] except list of an ECO configuration from its patch."""
import argparse
import csv
import re

BEGIN = "# except list written by eco/frozen_except.py from the patch's cell list, do not edit"
END = "# end of the written except list"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def toml_string(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="the patch's eco_cells.csv (name, change, master)")
    parser.add_argument("config", help="the sign-off configuration to update")
    parser.add_argument("--clock-cells", help="the new clock leaf buffers (eco_clock_cells.txt), one name a line")
    args = parser.parse_args()

    # CELLS
    # Placement counts a removed cell and the clock tree an added flop, so
    # those are excepted. New logic cells are new to both checks anyway.
    names = []
    with open(args.cells) as handle:
        for row in csv.DictReader(handle, fieldnames=["name", "change", "master"]):
            if row["name"] == "cell":
                continue
            if row["change"] == "removed" or (row["change"] == "added" and SEQUENTIAL.match(row["master"])):
                names.append(row["name"])
    if not names:
        raise SystemExit(f"{args.cells}: no removed cell and no added flop")

    # CLOCK LEAVES
    # The buffers that take new flops off a crowded leaf are new cells of
    # the clock tree.
    if args.clock_cells:
        with open(args.clock_cells) as handle:
            names += [line.strip() for line in handle if line.strip()]

    # BLOCK
    lines = [BEGIN, "except = ["]
    row = []
    for name in names:
        row.append(toml_string(name))
        if len(", ".join(row)) > 90:
            lines.append("  " + ", ".join(row) + ",")
            row = []
    if row:
        lines.append("  " + ", ".join(row) + ",")
    lines += ["]", END]

    with open(args.config) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit(f"{args.config}: expected one written except list between its marker lines")
    start = text.index(BEGIN)
    stop = text.index(END) + len(END)
    with open(args.config, "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + text[stop:])
    print(f"{args.config}: {len(names)} names in the except list")


if __name__ == "__main__":
    main()
