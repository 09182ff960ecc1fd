#!/usr/bin/env python3
"""Copy of a tree's design.json with its paths pointing into the tree"""

import json
import os
import sys


def fail(message):
    print(f"tree_design: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco/tree_design.py TREE OUT_JSON")
    tree, out = sys.argv[1:]
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)

    # Prefix every path that the design names
    def move(path):
        moved = os.path.join(tree, path)
        if not os.path.exists(moved):
            fail(f"{moved} does not exist")
        return moved

    def move_list(table, key):
        if table.get(key):
            table[key] = [move(path) for path in table[key]]

    def move_one(table, key):
        if table.get(key):
            table[key] = move(table[key])

    for key in ("files", "inc", "verilog"):
        move_list(design, key)
    move_one(design, "spec")
    move_one(design, "model")
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        move_list(bench, key)
    flow = design.get("flow") or {}
    move_one(flow, "config")
    move_list(flow, "sdc")
    move_list(design.get("lineage") or {}, "documents")

    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"tree_design: wrote {out} with {len(design['files'])} RTL files from {tree}")


main()
