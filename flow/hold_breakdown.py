#!/usr/bin/env python3
# ============================================================================
# hold_breakdown.py : hold buffers by stage, class, margin and drift
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

from endpoint_check import InputError, plain, read_route_report, read_signoff  # noqa: E402

TCL = ROOT / "flow" / "hold_breakdown.tcl"
SESSION_TIMEOUT = 1800
LONG_SESSION = 900

STAGES = ["cts", "shift", "route", "eco", "signoff"]

# Database written by each stage, and the one it started from
DATABASES = {
    "place": "4_place.odb",
    "cts":   "5_1_cts.odb",
    "shift": "5_1_shift.odb",
    "route": "5_2_route.odb",
    "eco":   "5_3_eco.odb",
}
BEFORE = {"cts": "place", "shift": "cts", "route": "shift", "eco": "route"}

# Clock-tree cells by the names that the tree builder and the clock-tree
# stage give them; their nets are also marked CLOCK.
TREE_NAMES = re.compile(r"^(clkbuf|clkload|delaybuf|scan_delay|clknet|cts_)")
BUFFER_MASTERS = re.compile(r"^(BUF|HB)")
HOLD_NAMES = re.compile(r"^hold\d+$")
MACRO_MASTERS = re.compile(r"^fake(ram|regfile)")

# The scan enable's paths into the SE pins are port paths, kept apart from
# the others because they are many and share one net.
CLASSES = ["scan hop", "register to register", "port", "port, scan_en", "SRAM", "other"]
LEAVES = ["same leaf", "different leaves", "no leaf"]


def fail(message):
    print(f"[ERROR] hold_breakdown: {message}", flush=True)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

def tcl_values(script, names, origin):
    text = script + "\nputs \"" + " ".join(f"${name}" for name in names) + "\"\n"
    result = subprocess.run(["tclsh"], input=text, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"{origin}: cannot evaluate {', '.join(names)}: {result.stderr.strip()}")
    return [float(value) for value in result.stdout.split()]


def cts_hold_margin(level):
    path = ROOT / "flow" / "cts.tcl"
    lines = [line for line in path.read_text().splitlines() if re.match(r"^set hold_margin\s", line)]
    if len(lines) != 1:
        raise InputError(f"{path}: expected one hold_margin line, found {len(lines)}")
    return tcl_values(f"set level {level}\n" + lines[0], ["hold_margin"], path)[0]


def shift_hold_margins(level):
    path = ROOT / "flow" / "shift_hold.tcl"
    block = re.search(r"^if \{\$level eq \"csm_top\"\} \{\n(?:  set \w+_margin +\d+\n)+\} else \{\n"
                      r"(?:  set \w+_margin +\d+\n)+\}\n", path.read_text(), re.M)
    if not block:
        raise InputError(f"{path}: no block of shift-mode margins by level")
    names = ["base_margin", "cross_margin", "port_margin"]
    return dict(zip(names, tcl_values(f"set level {level}\n" + block.group(0), names, path)))


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

class Sessions:
    def __init__(self, args):
        self.args = args
        self.times = []

    # A session is taken as done when its outputs are newer than its inputs
    # and its stamp names the same settings. The stamp keeps the session's
    # run time for the report.
    def fresh(self, stamp, settings, outputs, inputs):
        if self.args.again or not stamp.is_file() or not all(path.is_file() for path in outputs):
            return None
        lines = stamp.read_text().splitlines()
        if lines[:-1] != settings or not lines[-1].startswith("seconds "):
            return None
        newest = max(path.stat().st_mtime for path in inputs if path.is_file())
        if min(path.stat().st_mtime for path in outputs) <= newest:
            return None
        return float(lines[-1].split()[1])

    def run(self, label, outputs, inputs, **settings):
        level = self.args.level
        inputs = [TCL, ROOT / "flow" / "checks.tcl", ROOT / "flow" / f"{level}.cfg.tcl",
                  self.args.tech / "setup.tcl", *inputs]
        settings = {key: str(value) for key, value in settings.items()}
        settings.update(LEVEL=level, TECH_DIR=str(self.args.tech), THREADS=str(self.args.threads))
        listed = [f"{key}={value}" for key, value in sorted(settings.items())]
        stamp = self.args.out / f"{label}.stamp"
        earlier = self.fresh(stamp, listed, outputs, inputs)
        if earlier is not None:
            self.times.append((label, earlier, True))
            return

        stamp.unlink(missing_ok=True)
        log = self.args.out / f"{label}.log"
        start = time.time()
        print(f"hold_breakdown: session {label}", flush=True)
        try:
            with open(log, "w") as channel:
                status = subprocess.run(["openroad", "-no_init", "-exit", str(TCL)], stdout=channel,
                                        stderr=subprocess.STDOUT, env=dict(os.environ, **settings), cwd=ROOT,
                                        timeout=SESSION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            fail(f"session {label} ran over {SESSION_TIMEOUT} s, log {log}")
        seconds = time.time() - start
        if status != 0:
            tail = [line for line in log.read_text().splitlines() if "STA-1212" not in line][-10:]
            print("\n".join(tail))
            fail(f"session {label} ended with status {status}, log {log}")
        for path in outputs:
            if not path.is_file() or path.stat().st_mtime < start - 1:
                fail(f"session {label} wrote no {path}")
        stamp.write_text("\n".join(listed + [f"seconds {seconds:.0f}"]) + "\n")
        self.times.append((label, seconds, False))

    def cells(self, stage):
        database = self.args.build / DATABASES[stage]
        output = self.args.out / f"{stage}.cells.tsv"
        core = self.args.out / f"{stage}.core.txt"
        self.run(f"cells_{stage}", [output, core], [database], STEP="cells", INPUT_DB=database,
                 OUT_PREFIX=self.args.out / stage)
        rows = read_table(output)
        for row in rows:
            row["area"] = float(row["area"])
        return rows, float(core.read_text())

    def timing(self, label, stage, mode, trace=None, remove=None):
        database = self.args.build / DATABASES[stage]
        prefix = self.args.out / label
        outputs = [Path(f"{prefix}.endpoints.tsv"), Path(f"{prefix}.summary.txt")]
        if trace and not remove:
            outputs.append(Path(f"{prefix}.trace.tsv"))
        sdc = ROOT / "constraints" / f"{self.args.level}.{mode}.sdc"
        self.run(label, outputs, [database, sdc, *(path for path in (trace, remove) if path)],
                 STEP="timing", MODE=mode, INPUT_DB=database, OUT_PREFIX=prefix,
                 TRACE=trace or "", REMOVE=remove or "")
        endpoints = {plain(row["endpoint"]): row for row in read_table(outputs[0])}
        for row in endpoints.values():
            row["slack"] = float(row["slack"])
            row["buffer_delay"] = float(row["buffer_delay"])
        summary = dict(re.split(r"\s{2,}", line.strip(), maxsplit=1)
                       for line in outputs[1].read_text().splitlines() if line.strip())
        traces = read_table(outputs[2]) if len(outputs) > 2 else []
        return endpoints, traces, summary


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        fail(f"empty table {path}")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        rows.append(dict(zip(header, fields)))
    return rows


# A list that did not change keeps its time stamp, so that the sessions
# that read it stay up to date.
def write_names(path, names):
    text = "".join(f"{name}\n" for name in names)
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)
    return path


# ----------------------------------------------------------------------------
# Added cells
# ----------------------------------------------------------------------------

def kind_of(row):
    if not BUFFER_MASTERS.match(row["master"]):
        return "other cell"
    if TREE_NAMES.match(row["name"]) or row["net_type"] == "CLOCK":
        return "clock tree"
    if HOLD_NAMES.match(row["name"]):
        return "hold"
    return "other buffer"


# The repairer's prefix of a name (hold, rebuffer, load_slew), or the first
# word of a clock-tree cell's (clkbuf, clkload).
def name_family(name):
    found = re.match(r"^([A-Za-z]+_[A-Za-z]+)(?=\d+$)|^[A-Za-z]+", name)
    return found.group(0) if found else name


def stage_changes(before, after):
    names = {row["name"] for row in before}
    kept = {row["name"] for row in after}
    added = [row for row in after if row["name"] not in names]
    kinds, families = {}, {}
    for row in added:
        kind = kind_of(row)
        kinds.setdefault(kind, []).append(row["name"])
        key = (kind, name_family(row["name"]))
        count, area = families.get(key, (0, 0.0))
        families[key] = (count + 1, area + row["area"])
    removed = [row for row in before if row["name"] not in kept]
    return {"kinds": kinds, "families": families, "removed": removed}


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def endpoint_class(row):
    start, end = row["start_master"], row["end_master"]
    pin = row["endpoint"].rsplit("/", 1)[-1]
    if MACRO_MASTERS.match(start) or MACRO_MASTERS.match(end):
        return "SRAM"
    if start == "port" and pin == "SE":
        return "port, scan_en"
    if start == "port" or end == "port":
        return "port"
    if pin == "SI" and end.startswith("SDFH"):
        return "scan hop"
    if pin == "D" or (pin == "ENA" and end.startswith("ICG")):
        return "register to register"
    return "other"


def endpoint_leaf(row):
    if row["start_leaf"] == "-" or row["end_leaf"] == "-":
        return "no leaf"
    return "same leaf" if row["start_leaf"] == row["end_leaf"] else "different leaves"


# ----------------------------------------------------------------------------
# Buffers and the margin they serve
# ----------------------------------------------------------------------------

def serve(traces, with_buffers, without_buffers, margin):
    """One row for each hold buffer: the endpoint that needs it most, that
    endpoint's slack with and without the stage's buffers, and the verdict."""
    served = {}
    cut = set()
    for row in traces:
        if row["master"] == "cut":
            cut.add(row["buffer"])
        served.setdefault(row["buffer"], [])
        if row["endpoint"] != "-" and row["master"] != "cut":
            served[row["buffer"]].append(plain(row["endpoint"]))

    rows = []
    for buffer, endpoints in served.items():
        timed = [name for name in endpoints if name in with_buffers and name in without_buffers]
        row = {"buffer": buffer, "endpoints": len(set(endpoints)), "cut": buffer in cut}
        if not timed:
            row.update({"endpoint": "-", "class": "untimed", "leaf": "no leaf", "verdict": "untimed",
                        "with": math.nan, "without": math.nan, "estimate": math.nan})
            rows.append(row)
            continue
        need = min(timed, key=lambda name: (without_buffers[name]["slack"], name))
        found = with_buffers[need]
        without = without_buffers[need]["slack"]
        if without < 0:
            verdict = "miss"
        elif without < margin:
            verdict = "margin"
        else:
            verdict = "above margin"
        row.update({"endpoint": need, "class": endpoint_class(found), "leaf": endpoint_leaf(found),
                    "verdict": verdict, "with": min(with_buffers[name]["slack"] for name in timed),
                    "without": without, "estimate": found["slack"] - found["buffer_delay"]})
        rows.append(row)
    return rows


# ----------------------------------------------------------------------------
# Drift
# ----------------------------------------------------------------------------

def statistics(values):
    """Mean, 5th percentile (nearest rank) and worst of a list of drifts."""
    if not values:
        return None
    ordered = sorted(values)
    rank = max(1, math.ceil(0.05 * len(ordered)))
    return len(ordered), sum(ordered) / len(ordered), ordered[rank - 1], ordered[0]


def drift_rows(base, later, fixes):
    """Drift of each endpoint from the base slack to a later one, as read and
    with the later stages' hold-buffer delay on its path taken off, and the
    later slack itself."""
    rows = {}
    for name, row in base.items():
        if name not in later:
            continue
        fix = sum(table[name]["buffer_delay"] for table in fixes if name in table)
        rows[name] = (later[name] - row["slack"], later[name] - fix - row["slack"], fix > 0, later[name])
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def fmt(value, digits=1):
    return "-" if value is None or (isinstance(value, float) and math.isnan(value)) else f"{value:.{digits}f}"


def stats_cells(values):
    found = statistics(values)
    if not found:
        return ["0", "-", "-", "-"]
    count, mean, p5, worst = found
    return [str(count), fmt(mean), fmt(p5), fmt(worst)]


def table(lines, header, rows, widths):
    lines.append("  ".join(f"{cell:<{width}}" if index < 2 else f"{cell:>{width}}"
                           for index, (cell, width) in enumerate(zip(header, widths))))
    lines.append("-" * (sum(widths) + 2 * (len(widths) - 1)))
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" if index < 2 else f"{cell:>{width}}"
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append("")


def groups(items, key):
    found = {}
    for item in items:
        found.setdefault(key(item), []).append(item)
    return found


def buffer_table(lines, mode, buffers, margin):
    header = ["class", "leaf", "buffers", "endpoints", "miss", "margin", "above", "untimed",
              "with min", "w/o mean", "w/o worst"]
    widths = [20, 16, 8, 9, 6, 6, 6, 7, 8, 8, 9]
    rows = []
    keyed = groups(buffers, lambda row: (row["class"], row["leaf"]))
    order = [(klass, leaf) for klass in CLASSES + ["untimed"] for leaf in LEAVES]
    for key in order + [("all", "")]:
        members = buffers if key == ("all", "") else keyed.get(key, [])
        if not members:
            continue
        timed = [row for row in members if row["verdict"] != "untimed"]
        verdicts = groups(members, lambda row: row["verdict"])
        without = [row["without"] for row in timed]
        rows.append([key[0], key[1], str(len(members)),
                     str(len({row["endpoint"] for row in timed})),
                     *(str(len(verdicts.get(name, []))) for name in ("miss", "margin", "above margin", "untimed")),
                     fmt(min((row["with"] for row in timed), default=None)),
                     fmt(sum(without) / len(without) if without else None),
                     fmt(min(without, default=None))])
    lines.append(f"Hold buffers of the {mode} by the endpoint that needs each most. A miss has negative")
    lines.append(f"slack without the stage's buffers, a margin buffer 0 to {margin:g} ps. Slacks are in ps.")
    lines.append("")
    table(lines, header, rows, widths)


def drift_table(lines, title, classified, drifts):
    header = ["class", "leaf", "n", "mean", "p5", "worst", "mean", "p5", "worst", "repaired", "least", "below 0"]
    widths = [20, 16, 6, 7, 7, 7, 7, 7, 7, 8, 7, 7]
    lines.append(title)
    lines.append("")
    spans = "  ".join(f"{'':<{width}}" for width in widths[:2])
    lines.append(f"{spans}  {'drift as read':^{sum(widths[2:6]) + 6}}  {'before later repair':^{sum(widths[6:9]) + 4}}"
                 f"  {'':>{widths[9]}}  {'later slack':^{sum(widths[10:]) + 2}}")
    rows = []
    for klass in CLASSES + ["all"]:
        for leaf in LEAVES + [""]:
            if (klass == "all") != (leaf == ""):
                continue
            names = [name for name, key in classified.items()
                     if name in drifts and (klass == "all" or key == (klass, leaf))]
            if not names:
                continue
            raw = [drifts[name][0] for name in names]
            bare = [drifts[name][1] for name in names]
            later = [drifts[name][3] for name in names]
            repaired = sum(1 for name in names if drifts[name][2])
            rows.append([klass, leaf, *stats_cells(raw), *stats_cells(bare)[1:], str(repaired),
                         fmt(min(later)), str(sum(1 for value in later if value < 0))])
    table(lines, header, rows, widths)

    lost = groups([name for name in classified if name not in drifts], lambda name: classified[name][0])
    for klass, names in sorted(lost.items()):
        lines.append(f"{len(names)} {klass} endpoints have no later slack, such as {names[0]}")
    if lost:
        lines.append("")


def summary_table(lines, mode, buffers, classes, route, signoff):
    header = ["class", "leaf", "buffers", "miss", "margin", "p5", "worst", "mean", "p5", "worst"]
    widths = [20, 16, 8, 6, 6, 7, 7, 7, 7, 7]
    rows = []
    for klass in CLASSES + ["untimed"]:
        for leaf in LEAVES:
            members = [row for row in buffers if (row["class"], row["leaf"]) == (klass, leaf)]
            names = [name for name, key in classes.items() if key == (klass, leaf)]
            if not members and not names:
                continue
            later = []
            for drifts in (route, signoff):
                found = statistics([drifts[name][1] for name in names if name in drifts]) if drifts else None
                later.append(found)
            rows.append([klass, leaf, str(len(members)),
                         str(sum(1 for row in members if row["verdict"] == "miss")),
                         str(sum(1 for row in members if row["verdict"] == "margin")),
                         *([fmt(later[0][2]), fmt(later[0][3])] if later[0] else ["-", "-"]),
                         *([fmt(later[1][1]), fmt(later[1][2]), fmt(later[1][3])] if later[1] else ["-", "-", "-"])])
    lines.append(f"{mode}")
    spans = "  ".join(f"{'':<{width}}" for width in widths[:5])
    lines.append(f"{spans}  {'to route':^{sum(widths[5:7]) + 2}}  {'to sign-off':^{sum(widths[7:]) + 4}}")
    table(lines, header, rows, widths)


def stage_section(lines, label, changes, free_area):
    kinds = changes["kinds"]
    lines.append(f"{label}: " + ", ".join(f"{len(kinds.get(kind, []))} {kind}"
                                          for kind in ("hold", "clock tree", "other buffer", "other cell"))
                 + f", {len(changes['removed'])} cells removed")
    for (kind, family), (count, area) in sorted(changes["families"].items()):
        lines.append(f"    {kind:<14} {family + '*':<14} {count:>6} {area:>9.1f} um2 {100 * area / free_area:>6.2f} %")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a run by stage, class and margin, "
                                                 "and the drift of endpoint hold slack after the clock tree.")
    parser.add_argument("--level", default="csm_part", choices=["csm_part", "csm_top"])
    parser.add_argument("--build", type=Path, help="the run's folder of the level (build/LEVEL)")
    parser.add_argument("--signoff", type=Path, help="sign-off's folder of the level (build/signoff/LEVEL)")
    parser.add_argument("--tech", type=Path, default=Path("build/tech"))
    parser.add_argument("--out", type=Path, help="output folder (build/reports/holdbuf/LEVEL)")
    parser.add_argument("--upto", choices=STAGES, default="signoff",
                        help="last stage whose outputs are read; every earlier one is required")
    parser.add_argument("--route-report", type=Path,
                        help="global-route hold endpoints (build/LEVEL/5_2_endpoints.hold.rpt)")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--again", action="store_true", help="run every session again")
    args = parser.parse_args()

    level = args.level
    args.build = (args.build or Path("build") / level).resolve()
    args.signoff = (args.signoff or Path("build/signoff") / level).resolve()
    args.out = (args.out or Path("build/reports/holdbuf") / level).resolve()
    args.tech = args.tech.resolve()
    route_report = (args.route_report or args.build / "5_2_endpoints.hold.rpt").resolve()
    func_tsv = args.signoff / "timing" / "func" / "FF" / "sta.tsv"
    shift_tsv = args.signoff / "timing" / "shift" / "FF" / "sta.tsv"
    upto = STAGES.index(args.upto)

    # Inputs, all checked before the first session
    needed = [args.tech / "setup.tcl", args.build / DATABASES["place"], args.build / DATABASES["cts"]]
    if upto >= 1:
        needed.append(args.build / DATABASES["shift"])
    if upto >= 2:
        needed += [args.build / DATABASES["route"], route_report]
    if upto >= 3:
        needed.append(args.build / DATABASES["eco"])
    if upto >= 4:
        needed += [func_tsv, shift_tsv]
    for path in needed:
        if not path.is_file():
            fail(f"missing input {path}")
    try:
        margin = cts_hold_margin(level)
        shift_margins = shift_hold_margins(level)
        route_hold = read_route_report(route_report, "hold")[0] if upto >= 2 else {}
        signoff_func = read_signoff(func_tsv, "min")[0] if upto >= 4 else {}
        signoff_shift = read_signoff(shift_tsv, "min")[0] if upto >= 4 else {}
    except InputError as error:
        fail(str(error))
    shift_margin = max(shift_margins.values())

    args.out.mkdir(parents=True, exist_ok=True)
    sessions = Sessions(args)
    started = time.time()

    # Cells that each stage added
    cells, cores = {}, {}
    for stage in ("place", "cts", "shift", "route", "eco")[:2 + max(0, upto)]:
        cells[stage], cores[stage] = sessions.cells(stage)
    changes = {stage: stage_changes(cells[BEFORE[stage]], cells[stage]) for stage in cells if stage != "place"}
    hold = {stage: change["kinds"].get("hold", []) for stage, change in changes.items()}
    if not hold["cts"]:
        fail(f"no hold buffers added between {DATABASES['place']} and {DATABASES['cts']}")

    # Functional mode on the clock tree, with and without its hold buffers
    cts_list = write_names(args.out / "cts.hold.txt", hold["cts"])
    func_with, func_traces, func_summary = sessions.timing("func_cts", "cts", "func", trace=cts_list)
    func_without, _, func_removed = sessions.timing("func_cts_bare", "cts", "func", remove=cts_list)
    func_buffers = serve(func_traces, func_with, func_without, margin)

    # Shift mode after the shift-hold stage. The clock-tree stage's buffers
    # are judged there too, because the scan hops they serve carry data in
    # this mode only.
    shift_with, shift_summary = {}, {}
    shift_buffers, shift_tree_buffers, shift_removed = [], [], {}
    if upto >= 1:
        shift_cells = {row["name"] for row in cells["shift"]}
        tree_kept = [name for name in hold["cts"] if name in shift_cells]
        traced = write_names(args.out / "shift.traced.txt", tree_kept + hold["shift"])
        shift_with, shift_traces, shift_summary = sessions.timing("shift_shift", "shift", "shift", trace=traced)
        if tree_kept:
            tree_list = write_names(args.out / "shift.cts_hold.txt", tree_kept)
            tree_without, _, shift_removed = sessions.timing("shift_shift_bare_cts", "shift", "shift",
                                                             remove=tree_list)
            shift_tree_buffers = serve([row for row in shift_traces if row["buffer"] in set(tree_kept)],
                                       shift_with, tree_without, margin)
        if hold["shift"]:
            shift_list = write_names(args.out / "shift.hold.txt", hold["shift"])
            shift_without, _, _ = sessions.timing("shift_shift_bare", "shift", "shift", remove=shift_list)
            shift_buffers = serve([row for row in shift_traces if row["buffer"] in set(hold["shift"])],
                                  shift_with, shift_without, shift_margin)

    # Later repair on each endpoint's path
    fixes = {}
    for stage in ("route", "eco")[:max(0, upto - 1)]:
        if hold[stage]:
            names = write_names(args.out / f"{stage}.hold.txt", hold[stage])
            fixes[stage] = sessions.timing(f"func_{stage}", stage, "func", trace=names)[0]
        else:
            fixes[stage] = {}

    # Classes of every endpoint, and of those the buffers serve
    func_classes = {name: (endpoint_class(row), endpoint_leaf(row)) for name, row in func_with.items()}
    shift_classes = {name: (endpoint_class(row), endpoint_leaf(row)) for name, row in shift_with.items()}
    func_served = {row["endpoint"] for row in func_buffers if row["endpoint"] != "-"}
    shift_served = {row["endpoint"] for row in shift_tree_buffers + shift_buffers if row["endpoint"] != "-"}

    route_fix = [fixes["route"]] if "route" in fixes else []
    eco_fix = route_fix + ([fixes["eco"]] if "eco" in fixes else [])
    drifts = {}
    if route_hold:
        drifts["func route"] = drift_rows(func_with, route_hold, route_fix)
    if signoff_func:
        drifts["func signoff"] = drift_rows(func_with, signoff_func, eco_fix)
        drifts["shift signoff"] = drift_rows(shift_with, signoff_shift, eco_fix)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    lines = [f"hold buffers of {level}: {args.build}", ""]
    lines.append(f"{'clock-tree hold margin':<34} {margin:g} ps (flow/cts.tcl)")
    lines.append(f"{'shift-mode hold margins':<34} " + ", ".join(f"{name.split('_')[0]} {value:g} ps"
                                                                 for name, value in shift_margins.items())
                 + " (flow/shift_hold.tcl)")
    lines.append(f"{'func hold WNS at FF, clock tree':<34} {func_summary['hold WNS at FF, ps']} ps with its "
                 f"buffers, {func_removed['hold WNS at FF, ps']} ps with "
                 f"{func_removed['buffers removed']} of {len(hold['cts'])} removed")
    if shift_summary:
        lines.append(f"{'shift hold WNS at FF, shift stage':<34} {shift_summary['hold WNS at FF, ps']} ps")
    if shift_removed:
        lines.append(f"{'shift hold WNS at FF, without':<34} {shift_removed['hold WNS at FF, ps']} ps with "
                     f"{shift_removed['buffers removed']} clock-tree hold buffers removed")
    lines.append("")

    lines.append("Summary")
    lines.append("")
    lines.append("The clock-tree stage's hold buffers by mode, class and leaf, with the drift of every")
    lines.append("endpoint of the class before later repair (section 3), in ps.")
    lines.append("")
    summary_table(lines, "functional mode", func_buffers, func_classes,
                  drifts.get("func route"), drifts.get("func signoff"))
    if upto >= 1:
        added = f"and the shift-hold stage's {len(hold['shift'])}" if hold["shift"] else "the shift-hold stage added none"
        summary_table(lines, f"shift mode (clock-tree stage's buffers timed in shift mode, {added})",
                      shift_tree_buffers + shift_buffers, shift_classes, None, drifts.get("shift signoff"))

    lines.append("1 Cells added by stage")
    lines.append("")
    macro_area = sum(row["area"] for row in cells["cts"] if MACRO_MASTERS.match(row["master"]))
    free_area = cores["cts"] - macro_area
    lines.append(f"Cells that each stage added, by name. Areas are also given as a share of the core less")
    lines.append(f"the macros ({free_area:,.1f} um2), the base of the utilization.")
    lines.append("")
    for stage in ("cts", "shift", "route", "eco"):
        if stage in changes:
            stage_section(lines, f"{DATABASES[BEFORE[stage]]} to {DATABASES[stage]}", changes[stage], free_area)
    masters = {}
    for row in cells["cts"]:
        if row["name"] in set(hold["cts"]):
            masters[row["master"]] = masters.get(row["master"], 0) + 1
    lines.append("masters of the clock-tree hold buffers: " + ", ".join(
        f"{master} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])))
    survivors = set(hold["cts"])
    for stage in ("shift", "route", "eco"):
        if stage in cells:
            survivors &= {row["name"] for row in cells[stage]}
            lines.append(f"clock-tree hold buffers still in {DATABASES[stage]}: {len(survivors)} of {len(hold['cts'])}")
    lines.append("")

    lines.append("2 Hold buffers by class, leaf and margin")
    lines.append("")
    buffer_table(lines, "clock-tree stage, functional mode,", func_buffers, margin)
    if shift_tree_buffers:
        buffer_table(lines, "clock-tree stage, timed in shift mode,", shift_tree_buffers, margin)
    if shift_buffers:
        buffer_table(lines, "shift-hold stage, shift mode,", shift_buffers, shift_margin)
    elif upto >= 1:
        lines.append("The shift-hold stage added no hold buffers.")
        lines.append("")
    via = groups(func_traces, lambda row: row["via"])
    cut = {row["buffer"] for row in func_traces if row["master"] == "cut"}
    lines.append(f"clock-tree buffers traced through buffers only: "
                 f"{len({row['buffer'] for row in via.get('buffers', [])})}, through logic: "
                 f"{len({row['buffer'] for row in via.get('logic', [])})}, traces cut: {len(cut)}")
    known = [row for row in func_buffers if row["verdict"] != "untimed"]
    errors = [row["without"] - row["estimate"] for row in known]
    if errors:
        lines.append(f"slack without buffers, removal against the path's buffer delay: mean "
                     f"{fmt(sum(errors) / len(errors))} ps, worst {fmt(min(errors))} ps")
    lines.append("")

    lines.append("3 Drift of endpoint hold slack from the clock tree")
    lines.append("")
    lines.append("Drift is the later slack less the slack after the clock tree, in ps, so a loss is negative.")
    lines.append("Before later repair, the delay of the route and ECO stages' hold buffers on the endpoint's")
    lines.append("worst path is taken off first. p5 is the 5th percentile by nearest rank, and worst the least.")
    lines.append("")
    titles = {
        "func route": "functional, clock tree to global route (5_2_endpoints.hold.rpt)",
        "func signoff": "functional, clock tree to sign-off (func FF)",
        "shift signoff": "shift, shift-hold stage to sign-off (shift FF)",
    }
    if not drifts:
        lines.append(f"not measured: the run read up to {args.upto}")
        lines.append("")
    for key, rows in drifts.items():
        mode = key.split()[0]
        classes = func_classes if mode == "func" else shift_classes
        served = func_served if mode == "func" else shift_served
        if served:
            drift_table(lines, f"{titles[key]}, endpoints served by hold buffers",
                        {name: classes[name] for name in served if name in classes}, rows)
        drift_table(lines, f"{titles[key]}, every endpoint", classes, rows)

    lines.append("4 Sessions")
    lines.append("")
    lines.append("One openroad session at a time. A session that was up to date shows the time of its run.")
    lines.append("")
    for label, seconds, earlier in sessions.times:
        note = "  (earlier run)" if earlier else ""
        if seconds > LONG_SESSION:
            note += f"  over {LONG_SESSION // 60} minutes"
        lines.append(f"{label:<22} {seconds:6.0f} s{note}")
    lines.append(f"{'this run, in all':<22} {time.time() - started:6.0f} s")

    text = "\n".join(lines) + "\n"
    (args.out / "hold_breakdown.rpt").write_text(text)

    columns = ["buffer", "class", "leaf", "verdict", "endpoint", "endpoints", "with", "without", "estimate", "cut"]
    with open(args.out / "hold_buffers.tsv", "w") as channel:
        channel.write("stage\tmode\t" + "\t".join(columns) + "\n")
        for stage, mode, rows in (("cts", "func", func_buffers), ("cts", "shift", shift_tree_buffers),
                                  ("shift", "shift", shift_buffers)):
            for row in rows:
                channel.write(f"{stage}\t{mode}\t" + "\t".join(fmt(row[key], 3) if isinstance(row[key], float)
                                                      else str(row[key]) for key in columns) + "\n")
    with open(args.out / "hold_drift.tsv", "w") as channel:
        channel.write("step\tendpoint\tclass\tleaf\tserved\tdrift\tbefore_repair\trepaired\n")
        for key, rows in drifts.items():
            classes = func_classes if key.startswith("func") else shift_classes
            served = func_served if key.startswith("func") else shift_served
            for name, (raw, bare, repaired, _) in sorted(rows.items()):
                klass, leaf = classes[name]
                channel.write(f"{key}\t{name}\t{klass}\t{leaf}\t{int(name in served)}\t{raw:.3f}\t{bare:.3f}\t{int(repaired)}\n")

    print(text, end="")
    print(f"hold_breakdown {level}: report in {args.out / 'hold_breakdown.rpt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
