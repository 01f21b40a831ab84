#!/usr/bin/env python3
# ============================================================================
# fit_rc.py : layer RC fitted to OpenRCX net totals
# ============================================================================

import argparse
import csv
import re
import sys

MIN_LENGTH = 20.0
FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# A layer is fitted only when this many nets carry at least MIN_SHARE of
# their length on it. Otherwise it keeps the current value.
MIN_NETS = 20
MIN_SHARE = 0.25


def read_rc(path):
    values = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                values[match[1]] = (float(match[2]), float(match[3]))
                continue
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                values[match[1]] = (float(match[2]), 0.0)
                continue
            match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                values[match[1]] = (float(match[2]), float(match[3]))
    return values


def read_table(path):
    with open(path) as channel:
        rows = list(csv.DictReader(channel))
    if not rows:
        sys.exit(f"fit_rc: {path} holds no nets")
    return rows


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            sys.exit("fit_rc: the layer lengths are linearly dependent")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for index in range(column, size + 1):
                    rows[row][index] -= factor * rows[column][index]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def least_squares(samples):
    """Fits y = sum(a_k x_k) to (x, y, scale) samples, each residual divided
    by its scale, so that relative error is what is minimised."""
    size = len(samples[0][0])
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for x, y, scale in samples:
        weight = 1.0 / (scale * scale)
        for i in range(size):
            right[i] += weight * x[i] * y
            for j in range(size):
                normal[i][j] += weight * x[i] * x[j]
    return solve(normal, right)


def main():
    parser = argparse.ArgumentParser(description="Fit layer RC to OpenRCX net totals.")
    parser.add_argument("--rc", required=True, help="current RC file (vias and unfitted layers)")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("tables", nargs="+", help="net tables written by flow/rc_correlation.tcl")
    args = parser.parse_args()

    current = read_rc(args.rc)
    rows = []
    for path in args.tables:
        rows += [dict(row, table=path) for row in read_table(path)]
    rows = [row for row in rows if float(row["length_um"]) > MIN_LENGTH]

    wire_columns = [name[2:] for name in rows[0] if name.startswith("L_")]
    via_columns = [name[2:] for name in rows[0] if name.startswith("N_")]

    # Layers with enough nets to fit
    signal = [row for row in rows if row["kind"] == "signal"]
    clock = [row for row in rows if row["kind"] == "clock"]
    fitted = []
    for layer in FIT_LAYERS:
        count = sum(1 for row in signal
                    if float(row[f"L_{layer}"]) >= MIN_SHARE * float(row["length_um"]))
        if count >= MIN_NETS:
            fitted.append(layer)
    if not fitted:
        sys.exit("fit_rc: no layer has enough nets to fit")
    fixed = [layer for layer in wire_columns if layer not in fitted]

    # Per-layer fit on signal nets. Vias and unfitted layers keep their
    # current values and are taken off the extracted figures first.
    r_samples = []
    c_samples = []
    for row in signal:
        lengths = [float(row[f"L_{layer}"]) for layer in fitted]
        r_known = sum(float(row[f"N_{via}"]) * current[via][0] * 1e3 for via in via_columns if via in current)
        r_known += sum(float(row[f"L_{layer}"]) * current[layer][0] * 1e3 for layer in fixed if layer in current)
        c_known = sum(float(row[f"L_{layer}"]) * current[layer][1] for layer in fixed if layer in current)
        r_rcx = float(row["r_rcx_ohm"])
        c_rcx = float(row["c_rcx_ff"])
        if r_rcx > 0:
            r_samples.append((lengths, r_rcx - r_known, r_rcx))
        if c_rcx > 0:
            c_samples.append((lengths, c_rcx - c_known, c_rcx))
    r_fit = least_squares(r_samples)
    c_fit = least_squares(c_samples)

    # One value for all wires of a kind, vias lumped in, as placement uses
    def wire_fit(group):
        r = least_squares([([float(row["length_um"])], float(row["r_rcx_ohm"]), float(row["r_rcx_ohm"]))
                           for row in group if float(row["r_rcx_ohm"]) > 0])[0]
        c = least_squares([([float(row["length_um"])], float(row["c_rcx_ff"]), float(row["c_rcx_ff"]))
                           for row in group if float(row["c_rcx_ff"]) > 0])[0]
        return r, c

    signal_wire = wire_fit(signal)
    clock_wire = wire_fit(clock) if len(clock) >= MIN_NETS else None

    for layer, r, c in zip(fitted, r_fit, c_fit):
        if r <= 0 or c <= 0:
            sys.exit(f"fit_rc: {layer} fits to R {r:.4g} ohm/um, C {c:.4g} fF/um")

    # Output
    lines = [
        "# " + "=" * 76,
        "# rc_fit.tcl : generated by flow/fit_rc.py from OpenRCX extraction",
        "# " + "=" * 76,
        "",
        "# Data, the databases and SPEF named in the reports beside the tables:",
    ]
    for path in args.tables:
        lines.append(f"#   {path}")
        report = re.sub(r"\.csv$", ".rpt", path)
        try:
            with open(report) as channel:
                for line in channel:
                    if line.startswith(("database", "extraction")):
                        lines.append(f"#     {line.strip()}")
        except OSError:
            pass
    lines += [
        f"# {len(signal)} signal and {len(clock)} clock nets over {MIN_LENGTH:.0f} um, least squares of",
        "# relative error. Values in kohm/um and fF/um. The lines are read after the",
        "# platform's, so vias and M1 keep the platform's values.",
        "",
    ]
    kept = [layer for layer in FIT_LAYERS if layer not in fitted]
    if kept:
        verb = "keeps" if len(kept) == 1 else "keep"
        lines.append(f"# {', '.join(kept)} {verb} the current values, since fewer than {MIN_NETS} nets")
        lines.append("# run a quarter of their length there.")
    for layer in FIT_LAYERS:
        if layer in fitted:
            index = fitted.index(layer)
            r, c = r_fit[index] / 1e3, c_fit[index]
        elif layer in current:
            r, c = current[layer]
        else:
            continue
        lines.append(f"set_layer_rc -layer {layer} -resistance {r:.5E} -capacitance {c:.5E}")
    lines.append("")
    lines.append("# Placement estimates, vias lumped into the wire")
    lines.append(f"set_wire_rc -signal -resistance {signal_wire[0] / 1e3:.5E} -capacitance {signal_wire[1]:.5E}")
    if clock_wire:
        lines.append(f"set_wire_rc -clock  -resistance {clock_wire[0] / 1e3:.5E} -capacitance {clock_wire[1]:.5E}")
    else:
        r, c = current["clock"]
        lines.append(f"set_wire_rc -clock  -resistance {r:.5E} -capacitance {c:.5E}")

    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
