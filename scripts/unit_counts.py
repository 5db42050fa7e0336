#!/usr/bin/env python3
"""Table of cells and flops by unit from the stat -json of scripts/unit_counts.tcl."""

import json
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
MACRO = re.compile(r"^fake(ram|regfile)")


def strip(name):
    return name.lstrip("\\")


def main():
    stat = json.load(open(sys.argv[1]))
    modules = {strip(name): body for name, body in stat["modules"].items()}

    # Own cells of each module, and the submodules it instantiates
    own = {}
    children = {}
    for name, body in modules.items():
        cells = flops = macros = gates = 0
        subs = {}
        for kind, count in body.get("num_cells_by_type", {}).items():
            kind = strip(kind)
            if kind in modules:
                subs[kind] = count
            elif MACRO.match(kind):
                macros += count
            else:
                cells += count
                if FLOP.match(kind):
                    flops += count
                if kind.startswith("ICG"):
                    gates += count
        own[name] = (cells, flops, gates, macros)
        children[name] = subs

    def total(name):
        cells, flops, gates, macros = own[name]
        for sub, count in children[name].items():
            sub_total = total(sub)
            cells += count * sub_total[0]
            flops += count * sub_total[1]
            gates += count * sub_total[2]
            macros += count * sub_total[3]
        return cells, flops, gates, macros

    def row(label, figures):
        cells, flops, gates, macros = figures
        print(f"{label:<52} {cells:>8} {flops:>7} {gates:>5} {macros:>6}")

    def walk(name, parent_path, depth, count):
        # Modules are named per instance, as module$top.path
        module, _, path = name.partition("$")
        instance = path[len(parent_path) + 1:] if parent_path else module
        row("  " * depth + f"{instance} ({module})" + (f" x{count}" if count > 1 else ""), total(name))
        if children[name]:
            row("  " * (depth + 1) + "own logic", own[name])
        for sub, sub_count in sorted(children[name].items()):
            walk(sub, path or module, depth + 1, sub_count)

    print(f"{'unit':<52} {'cells':>8} {'flops':>7} {'gates':>5} {'macros':>6}")
    walk("amiens_rmu", "", 0, 1)


if __name__ == "__main__":
    main()
