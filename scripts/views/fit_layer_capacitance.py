#!/usr/bin/env python3
"""Fit each routing layer's capacitance per micron to sign-off's extraction.

    python3 scripts/views/fit_layer_capacitance.py ROUTED.def \\
        slow=SS.spef typical=TT.spef fast=FF.spef --source TEXT > flow/layer_capacitance.tcl

For every net of the routed DEF the wire length on met1 to met4 is summed
from its ROUTED and NEW segments (vias and patches are left out), and each
corner's extracted total capacitance of that net (the *D_NET figure, ground
and coupling capacitance together, as static timing reads it without
crosstalk) is read from the SPEF. A least-squares fit over the nets with more
than 20 um of wire gives one capacitance per layer and corner, in pF/um. The
output is a Tcl file of those figures for flow/layer_rc.tcl; li1 and met5,
which carry no routed wire, are left out and keep the platform's figures.

Every figure in the output comes from one routed database, so the file says
which one (--source). The script stops on an unreadable line, on a net of the
DEF with no extraction, and on a fit with a negative or missing figure.
"""

import argparse
import re
import sys

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]
ALL_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
MIN_LENGTH_UM = 20.0


def wire_lengths(path):
    """Length per layer (um) of each net's routed wires."""
    lengths = {}
    scale = None
    inside = False
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            if layer not in ALL_LAYERS:
                raise SystemExit(f"{path}:{number}: unknown layer {layer}")
            if layer not in LAYERS or "RECT" in rest or "VIRTUAL" in rest:
                continue
            points = POINT.findall(rest)
            if len(points) < 2:
                continue
            if scale is None or net is None:
                raise SystemExit(f"{path}:{number}: wire before the units or a net")
            x, y = float(points[0][0]), float(points[0][1])
            for px, py in points[1:]:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                lengths[net][LAYERS.index(layer)] += (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
    if not lengths:
        raise SystemExit(f"{path}: no routed nets")
    return lengths


def net_capacitance(path):
    """Total capacitance (pF) of each net in a SPEF."""
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                factor = {"PF": 1.0, "FF": 1e-3}.get(name.upper())
                if factor is None:
                    raise SystemExit(f"{path}:{number}: unknown capacitance unit {name}")
                unit = float(value) * factor
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if unit is None:
                    raise SystemExit(f"{path}:{number}: a net before the capacitance unit")
                totals[names.get(fields[1], fields[1].replace("\\", ""))] = float(fields[2]) * unit
    if not totals:
        raise SystemExit(f"{path}: no nets")
    return totals


def fit(lengths, totals, label):
    rows = []
    values = []
    for net, per_layer in lengths.items():
        if sum(per_layer) <= MIN_LENGTH_UM:
            continue
        if net not in totals:
            raise SystemExit(f"{label}: net {net} has wires and no extraction")
        rows.append(per_layer)
        values.append(totals[net])
    matrix = numpy.array(rows)
    target = numpy.array(values)
    coefficients = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    for layer, value in zip(LAYERS, coefficients):
        if not value > 0:
            raise SystemExit(f"{label}: fitted capacitance of {layer} is {value}")
    error = (target - matrix @ coefficients) / target
    low, median, high = numpy.percentile(error, [5, 50, 95])
    return coefficients, len(values), (low, median, high)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("spefs", nargs="+", help="ROLE=FILE, ROLE one of slow, typical, fast")
    parser.add_argument("--source", required=True, help="the run and commit of the routed database")
    args = parser.parse_args()
    lengths = wire_lengths(args.def_file)
    # Every corner is fit before anything is written, so that a failed fit
    # leaves no partial file behind
    fitted = []
    for item in args.spefs:
        role, _, path = item.partition("=")
        if role not in ("slow", "typical", "fast") or not path:
            raise SystemExit(f"bad corner argument {item}")
        fitted.append((role, *fit(lengths, net_capacitance(path), role)))
    lines = [
        "# Generated by scripts/views/fit_layer_capacitance.py; do not edit.",
        f"# Source: {args.source}",
        "# Wire capacitance per layer (pF/um), ground and coupling together,",
        "# fit by least squares to sign-off's extraction of each corner over the",
        f"# nets with more than {MIN_LENGTH_UM:.0f} um of wire on met1 to met4.",
        "# Relative error of the fit per net: 5th, 50th and 95th percentile.",
        "namespace eval ::layer_rc {",
        "    variable fitted_capacitance {",
    ]
    for role, coefficients, count, (low, median, high) in fitted:
        lines.append(f"        # {role}: {count} nets, error {low:+.2f} {median:+.2f} {high:+.2f}")
        pairs = " ".join(f"{layer} {value:.4e}" for layer, value in zip(LAYERS, coefficients))
        lines.append(f"        {role} {{{pairs}}}")
    lines += ["    }", "}"]
    print("\n".join(lines))

if __name__ == "__main__":
    sys.exit(main())
