#!/usr/bin/env python3
# Cells and cell area of each unit, from the flow's hierarchical synthesis report.
import collections
import re
import sys

KIT_PREFIX = "sky130_fd_sc_hd__"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: unit_cells.py SYNTH_STAT")
    with open(sys.argv[1]) as f:
        text = f.read()
    parts = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    cells = collections.Counter()
    area = collections.Counter()
    registers = collections.Counter()
    for name, body in zip(parts[1::2], parts[2::2]):
        if name == "design hierarchy":
            continue
        unit = re.search(r"\$grackle_ier\.(u_\w+)", name)
        unit = unit.group(1) if unit else "top level"
        for count, cell_area, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", body, re.M):
            if not cell.startswith(KIT_PREFIX):
                continue
            cells[unit] += int(count)
            area[unit] += float(cell_area)
            if re.match(r"(s?e?df|sdf)", cell[len(KIT_PREFIX):]):
                registers[unit] += int(count)
    if not cells:
        raise SystemExit("no kit cells found; is this a synthesis report of sky130hd?")
    print(f"{'unit':24s} {'cells':>8s} {'registers':>10s} {'area um2':>11s}")
    for unit, count in cells.most_common():
        print(f"{unit:24s} {count:8d} {registers[unit]:10d} {area[unit]:11.0f}")
    print(f"{'total':24s} {sum(cells.values()):8d} {sum(registers.values()):10d} {sum(area.values()):11.0f}")


if __name__ == "__main__":
    main()
