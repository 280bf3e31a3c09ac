#!/usr/bin/env python3
# ============================================================================
# wire_changes.py  Nets whose wire changed between two routed blocks
# ============================================================================
# Not a flow step. Reads two outputs of wire_signatures.tcl (BEFORE and
# AFTER, each with its .cells file beside it) and prints how many nets with
# wire in both (by name) changed their wire, how many of those have a cell
# that is new or changed master or place, and how many have none
# ("untouched"). Filler and decap cells (FILLER*, DECAP*), which the filler
# stage adds, are left out of the cells compared. With
# --list FILE the untouched nets are written there, one a line.
import argparse
import sys


def read_rows(path, width):
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                sys.exit(f"FAIL wire_changes: unread line in {path}: {line!r}")
            yield fields


def read_nets(path):
    return {name: (wire, cells.split(" ") if cells else [])
            for name, wire, cells in read_rows(path, 3)}


def read_cells(path):
    return {fields[0]: tuple(fields[1:]) for fields in read_rows(path, 4)
            if not fields[1].startswith(("FILLER", "DECAP"))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list")
    args = parser.parse_args()
    before, after = read_nets(args.before), read_nets(args.after)
    cells_before = read_cells(args.before + ".cells")
    cells_after = read_cells(args.after + ".cells")
    changed_cells = {name for name, cell in cells_after.items() if cells_before.get(name) != cell}
    common = [name for name in before if name in after]
    changed = [name for name in common if before[name][0] != after[name][0]]
    untouched = [name for name in changed if not any(c in changed_cells for c in after[name][1])]
    print(f"cells new or changed: {len(changed_cells)}")
    print(f"nets with wire in both: {len(common)}; wire changed: {len(changed)}; "
          f"on a new or changed cell: {len(changed) - len(untouched)}; untouched: {len(untouched)}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(name + "\n" for name in untouched))


if __name__ == "__main__":
    main()
