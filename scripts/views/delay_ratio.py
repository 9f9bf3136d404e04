#!/usr/bin/env python3
"""Median ratio of clock-to-Q and buffer delays between two sky130_fd_sc_hd corners.

    python3 scripts/views/delay_ratio.py tt_025C_1v80 ss_100C_1v60
"""

import bisect
import os
import re
import statistics
import sys

LIB_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")

# buffers and flops of the sizes that the flow uses most
CELLS = [f"buf_{n}" for n in (1, 2, 4, 6, 8, 12, 16)] + \
        [f"clkbuf_{n}" for n in (1, 2, 4, 8, 16)] + \
        [f"dfxtp_{n}" for n in (1, 2, 4)] + \
        [f"dfrtp_{n}" for n in (1, 2, 4)] + \
        [f"sdfxtp_{n}" for n in (1, 2, 4)] + \
        [f"sdfrtp_{n}" for n in (1, 2, 4)]

# operating point of the comparison: input or clock slew (ns), load (pF)
SLEW = 0.1
LOAD = 0.01


def cell_body(text, name):
    start = text.find(f'cell ("sky130_fd_sc_hd__{name}")')
    if start < 0:
        raise SystemExit(f"cell {name} not found")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise SystemExit(f"cell {name} is not closed")


def numbers(field):
    return [float(value) for value in re.sub(r'[\\"\s]', "", field).split(",") if value]


def lookup(table):
    slews = numbers(re.search(r"index_1\(([^)]*)\)", table).group(1))
    loads = numbers(re.search(r"index_2\(([^)]*)\)", table).group(1))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\((.*?)\);", table, re.S).group(1))]

    def bracket(axis, value):
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    i0, i1, fi = bracket(slews, SLEW)
    j0, j1, fj = bracket(loads, LOAD)
    low = rows[i0][j0] * (1 - fj) + rows[i0][j1] * fj
    high = rows[i1][j0] * (1 - fj) + rows[i1][j1] * fj
    return low * (1 - fi) + high * fi


def arc_delays(text, name):
    body = cell_body(text, name)
    delays = {}
    for pin in re.finditer(r'pin \("(Q|X)"\)', body):
        for timing in re.finditer(r'related_pin : "(\w+)";(.*?)timing_type : "(\w+)"', body[pin.end():], re.S):
            related, arc, kind = timing.groups()
            if kind not in ("combinational", "rising_edge"):
                continue
            for edge in ("cell_rise", "cell_fall"):
                table = re.search(edge + r' \("[^"]*"\) \{(.*?)\}', arc, re.S)
                if table:
                    delays[(related, kind, edge)] = lookup(table.group(1))
            break
    return delays


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base, other = (open(os.path.join(LIB_DIR, f"sky130_fd_sc_hd__{corner}.lib")).read() for corner in sys.argv[1:])
    ratios = []
    for name in CELLS:
        reference = arc_delays(base, name)
        for arc, delay in arc_delays(other, name).items():
            if arc in reference:
                ratios.append(delay / reference[arc])
                print(f"{name:10s} {arc[0]:4s} {arc[2]:9s} {reference[arc]:.4f} -> {delay:.4f}  {delay / reference[arc]:.3f}")
    print(f"arcs {len(ratios)}  min {min(ratios):.3f}  median {statistics.median(ratios):.3f}  max {max(ratios):.3f}")


if __name__ == "__main__":
    main()
