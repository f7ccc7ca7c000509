#!/usr/bin/env python3
"""Cell count by module."""

import json
import re
import sys
from collections import defaultdict

NOT_COUNTED = re.compile(r"^sg13g2_(buf_\d+|tiehi|tielo)$")


def module_name(name):
    return name.lstrip("\\").split("$")[0]


def main(stat_json, report):
    with open(stat_json) as stream:
        modules = json.load(stream)["modules"]

    # Count each elaborated module's own cells, buffers and ties aside
    submodules = {name.lstrip("\\") for name in modules}
    rows = defaultdict(lambda: {"instances": 0, "cells": 0, "buffers": 0, "flops": 0})
    for name, data in modules.items():
        row = rows[module_name(name)]
        row["instances"] += 1
        for cell, count in data["num_cells_by_type"].items():
            cell = cell.lstrip("\\")
            if cell in submodules:
                continue
            if NOT_COUNTED.match(cell):
                row["buffers"] += count
                continue
            row["cells"] += count
            if re.match(r"sg13g2_s?df", cell):
                row["flops"] += count

    total = {key: sum(row[key] for row in rows.values()) for key in ("cells", "buffers", "flops")}
    lines = [
        "Cells by RTL module after synthesis (hierarchy kept), without buffers and ties",
        "",
        f"{'module':<20} {'instances':>9} {'cells':>8} {'flops':>7} {'buf/tie':>8}",
    ]
    for name in sorted(rows, key=lambda key: -rows[key]["cells"]):
        row = rows[name]
        lines.append(f"{name:<20} {row['instances']:>9} {row['cells']:>8} {row['flops']:>7} {row['buffers']:>8}")
    lines.append(f"{'total':<20} {'':>9} {total['cells']:>8} {total['flops']:>7} {total['buffers']:>8}")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
