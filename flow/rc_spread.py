#!/usr/bin/env python3
# ============================================================================
# rc_spread.py : spread of the capacitance estimate against OpenRCX
# ============================================================================

import argparse
import csv
import math
import re
import statistics
import sys

MIN_LENGTH = 20.0
TOLERANCE = 0.10
GOAL = 0.90
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
BIN = 5.0


class InputError(Exception):
    pass


def read_rc(paths):
    values = {}
    for path in paths:
        with open(path) as channel:
            for line in channel:
                match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
                if match:
                    values[match[1]] = float(match[3])
    missing = [layer for layer in FIT_LAYERS if layer not in values]
    if missing:
        raise InputError(f"no capacitance for {' '.join(missing)} in {' '.join(paths)}")
    return values


def read_table(path, level):
    with open(path) as channel:
        reader = csv.DictReader(channel)
        needed = ["net", "kind", "length_um", "c_rcx_ff", "x0_um", "y0_um", "x1_um", "y1_um", "over_macro"]
        needed += [f"L_{layer}" for layer in LAYERS]
        absent = [name for name in needed if name not in (reader.fieldnames or [])]
        if absent:
            raise InputError(f"{path}: no column {' '.join(absent)}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                net = {
                    "level": level,
                    "name": row["net"],
                    "kind": row["kind"],
                    "length": float(row["length_um"]),
                    "lengths": {layer: float(row[f"L_{layer}"]) for layer in LAYERS},
                    "vias": sum(int(row[name]) for name in row if name.startswith("N_V")),
                    "c_rcx": float(row["c_rcx_ff"]),
                    "box": tuple(float(row[name]) for name in ("x0_um", "y0_um", "x1_um", "y1_um")),
                    "over": float(row["over_macro"]),
                }
            except (TypeError, ValueError) as error:
                raise InputError(f"{path}, line {number}: {error}")
            rows.append(net)
    if not rows:
        raise InputError(f"{path} holds no nets")
    return rows


def main_layer(net):
    return max(LAYERS, key=lambda layer: net["lengths"][layer])


# Routed length of every net, spread evenly over its box, on a 5 um grid by
# layer. A net's neighbourhood is the mean density of its main layer over
# its box, less its own share.
def add_density(nets):
    grids = {}
    for net in nets:
        x0, y0, x1, y1 = net["box"]
        cells = [(i, j) for i in range(int(x0 // BIN), int(x1 // BIN) + 1)
                 for j in range(int(y0 // BIN), int(y1 // BIN) + 1)]
        net["cells"] = cells
        for layer, length in net["lengths"].items():
            if length <= 0:
                continue
            grid = grids.setdefault((net["level"], layer), {})
            share = length / len(cells)
            for cell in cells:
                grid[cell] = grid.get(cell, 0.0) + share
    for net in nets:
        layer = net["layer"]
        grid = grids.get((net["level"], layer), {})
        own = net["lengths"][layer] / len(net["cells"])
        total = sum(grid.get(cell, 0.0) - own for cell in net["cells"])
        net["density"] = total / (len(net["cells"]) * BIN * BIN)


def estimate(net, values):
    return sum(length * values.get(layer, 0.0) for layer, length in net["lengths"].items() if length > 0)


def errors(nets, values):
    return [estimate(net, values) / net["c_rcx"] - 1.0 for net in nets if net["c_rcx"] > 0]


def share_within(errs):
    return sum(1 for error in errs if abs(error) <= TOLERANCE) / max(1, len(errs))


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(round(fraction * (len(ordered) - 1)))]


def row(label, errs):
    if not errs:
        return f"{label:<24} {0:>6}"
    return (f"{label:<24} {len(errs):>6} {100 * share_within(errs):>7.1f}% "
            f"{100 * percentile(errs, 0.1):>+7.1f} {100 * percentile(errs, 0.5):>+7.1f} "
            f"{100 * percentile(errs, 0.9):>+7.1f}")


def header(title):
    return [f"\n{title}", f"{'group':<24} {'nets':>6} {'in 10%':>8} {'p10':>7} {'p50':>7} {'p90':>7}"]


# Least squares of relative error, as the flow's fit does
def least_squares(nets, layers):
    size = len(layers)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for net in nets:
        x = [net["lengths"][layer] for layer in layers]
        weight = 1.0 / (net["c_rcx"] ** 2)
        for i in range(size):
            right[i] += weight * x[i] * net["c_rcx"]
            for j in range(size):
                normal[i][j] += weight * x[i] * x[j]
    for i in range(size):
        if normal[i][i] == 0:
            raise InputError(f"no net runs on {layers[i]}")
    rows = [normal[i][:] + [right[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                for index in range(column, size + 1):
                    rows[r][index] -= factor * rows[column][index]
    return {layers[i]: rows[i][size] / rows[i][i] for i in range(size)}


# Each layer's value is scaled until the median error of the nets that run
# mostly on it is zero, so that the values are centred on the extraction.
def median_fit(nets, start):
    values = dict(start)
    for _ in range(20):
        for layer in FIT_LAYERS:
            group = [net for net in nets if net["layer"] == layer and net["c_rcx"] > 0]
            if len(group) < 20:
                continue
            ratio = statistics.median(net["c_rcx"] / estimate(net, values) for net in group)
            values[layer] *= ratio
    return values


def length_bin(net):
    for bound in (40, 80, 160, 320):
        if net["length"] < bound:
            return f"length < {bound} um"
    return "length >= 320 um"


def via_bin(net):
    rate = 10.0 * net["vias"] / net["length"]
    for bound in (2, 4, 8):
        if rate < bound:
            return f"vias/10um < {bound}"
    return "vias/10um >= 8"


def over_bin(net):
    if net["over"] <= 0.0:
        return "over macros 0"
    return "over macros <= 50%" if net["over"] <= 0.5 else "over macros > 50%"


def spread(nets, values, title):
    lines = header(f"C error by group, {title} (error in %)")
    lines.append(row("all", errors(nets, values)))
    for kind in ("signal", "clock"):
        lines.append(row(kind, errors([n for n in nets if n["kind"] == kind], values)))
    for layer in LAYERS:
        group = [n for n in nets if n["layer"] == layer]
        if group:
            lines.append(row(f"main layer {layer}", errors(group, values)))
    for name, key in (("length", length_bin), ("vias", via_bin), ("over", over_bin)):
        labels = sorted({key(n) for n in nets})
        for label in labels:
            lines.append(row(label, errors([n for n in nets if key(n) == label], values)))
    densities = sorted(n["density"] for n in nets)
    bounds = [percentile(densities, q) for q in (0.25, 0.5, 0.75)]
    for index, label in enumerate(["density q1", "density q2", "density q3", "density q4"]):
        low = bounds[index - 1] if index else -math.inf
        high = bounds[index] if index < 3 else math.inf
        group = [n for n in nets if low <= n["density"] < high]
        lines.append(row(f"{label} ({low if index else 0:.2f}-)", errors(group, values)))
    return lines


def values_line(label, values):
    return f"{label:<24} " + " ".join(f"{layer} {values[layer]:.4f}" for layer in FIT_LAYERS)


def main():
    parser = argparse.ArgumentParser(description="Spread of the C estimate against OpenRCX, and centred fits.")
    parser.add_argument("--rc", action="append", required=True, help="RC file, read in order")
    parser.add_argument("--report", required=True)
    parser.add_argument("tables", nargs="+", help="LEVEL=TABLE, as rc_correlation.tcl writes it")
    args = parser.parse_args()
    try:
        current = read_rc(args.rc)
        nets = []
        for item in args.tables:
            if "=" not in item:
                raise InputError(f"table {item} is not LEVEL=PATH")
            level, path = item.split("=", 1)
            nets += read_table(path, level)
    except (InputError, OSError) as error:
        sys.exit(f"rc_spread: {error}")

    for net in nets:
        net["layer"] = main_layer(net)
    add_density(nets)
    judged = [net for net in nets if net["length"] > MIN_LENGTH and net["c_rcx"] > 0]
    levels = sorted({net["level"] for net in judged})

    lines = [f"C estimate against OpenRCX, nets over {MIN_LENGTH:.0f} um, {len(judged)} nets",
             "tables " + " ".join(args.tables),
             "values " + " ".join(args.rc)]
    fits = [("current", {level: current for level in levels})]
    present = [layer for layer in FIT_LAYERS if any(n["lengths"][layer] > 0 for n in judged)]
    try:
        both = least_squares(judged, present)
    except InputError as error:
        sys.exit(f"rc_spread: {error}")
    fits.append(("least squares, both", {level: {**current, **both} for level in levels}))
    centred = median_fit(judged, current)
    fits.append(("centred, both", {level: centred for level in levels}))
    by_level = {level: median_fit([n for n in judged if n["level"] == level], current) for level in levels}
    fits.append(("centred, by level", by_level))
    signal = {level: median_fit([n for n in judged if n["level"] == level and n["kind"] == "signal"], current)
              for level in levels}
    fits.append(("centred, by level, signal", signal))

    lines += header("Share within 10% for each set of values")
    for label, sets in fits:
        for level in levels:
            group = [n for n in judged if n["level"] == level]
            lines.append(row(f"{label[:16]} {level}", errors(group, sets[level])))
    lines.append("\nValues (fF/um)")
    for label, sets in fits:
        for level in levels:
            lines.append(values_line(f"{label[:16]} {level}", sets[level]))
    for level in levels:
        group = [n for n in judged if n["level"] == level]
        lines += spread(group, current, f"{level}, current values")
        lines += spread(group, by_level[level], f"{level}, centred by level")

    with open(args.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
