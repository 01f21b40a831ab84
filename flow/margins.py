#!/usr/bin/env python3
# ============================================================================
# margins.py : worst slack by stage against the written margins
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

LEVELS = ("csm_part", "csm_top")
NS_TO_PS = 1000.0

# OpenSTA gives an untimed design a worst slack of about 1e30 s, which the
# flow prints as a number. Anything past a microsecond is read as no path.
NO_PATH_PS = 1.0e6

VALUE = r"(-?\d+\.\d+)"
SECTION = "Timing margins by stage"
NOT_REPORTED = "not reported"
NOT_CHECKED = "not checked"
NONE = "-"


class Errors:
    def __init__(self):
        self.messages = []

    def add(self, path, text):
        self.messages.append(f"{path}: {text}")


# ============================================================================
# Plan
# ============================================================================

def section_lines(path, errors):
    lines = path.read_text().splitlines()
    titles = [index for index in range(len(lines) - 1)
              if lines[index].strip() and re.fullmatch(r"([=\-~^])\1{2,}", lines[index + 1].strip())
              and len(lines[index + 1].strip()) >= len(lines[index].strip())]
    for position, index in enumerate(titles):
        if re.fullmatch(rf"(\d+(\.\d+)*\s+)?{SECTION}", lines[index].strip()):
            end = titles[position + 1] if position + 1 < len(titles) else len(lines)
            return [(number + 1, lines[number]) for number in range(index + 2, end)]
    errors.add(path, f"no section '{SECTION}'")
    return None


def list_table(path, lines, errors):
    """Rows of the first list-table in the lines, each a list of cell texts."""
    start = next((position for position, (_, line) in enumerate(lines)
                  if line.strip().startswith(".. list-table::")), None)
    if start is None:
        errors.add(path, f"no list-table in section '{SECTION}'")
        return None
    indent = len(lines[start][1]) - len(lines[start][1].lstrip())
    rows = []
    for number, line in lines[start + 1:]:
        text = line.strip()
        if not text or (text.startswith(":") and not rows):
            continue
        depth = len(line) - len(line.lstrip())
        if depth <= indent:
            break
        if text.startswith("* - "):
            rows.append([text[4:]])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:])
        elif rows:
            rows[-1][-1] += " " + text
        else:
            errors.add(path, f"line {number}: cannot read the table row '{text}'")
            return None
    return rows


def shift_classes(body):
    """(base, cross, port) margins of one level's text in the shift-mode row."""
    margins = {}
    for clause in body.strip().rstrip(".").split(";"):
        match = re.fullmatch(r"(\d+) ps(?: on (.+))?", clause.strip())
        if not match:
            raise ValueError(clause.strip())
        where = match[2] or ""
        if not where:
            kind = "base"
        elif "from input ports" in where:
            kind = "port"
        elif "into ports" in where or "between the trees" in where:
            kind = "cross"
        else:
            raise ValueError(clause.strip())
        if kind in margins:
            raise ValueError(clause.strip())
        margins[kind] = int(match[1])
    if "base" not in margins:
        raise ValueError(body.strip())
    if len(margins) == 1:
        return (margins["base"],) * 3
    if len(margins) != 3:
        raise ValueError(body.strip())
    return (margins["base"], margins["cross"], margins["port"])


def margin_cell(text):
    """{level: margin}; a margin is None (not checked), ps, or (base, cross, port)."""
    text = " ".join(text.split())
    if re.fullmatch(rf"{NOT_CHECKED}( \(.+\))?", text):
        return dict.fromkeys(LEVELS)
    match = re.fullmatch(r"(\d+) ps", text) or re.fullmatch(r"\d+(?:\.\d+)?% \((\d+) ps\)", text)
    if match:
        return dict.fromkeys(LEVELS, int(match[1]))
    match = re.fullmatch(r"(\d+) ps in (\w+), (\d+) ps in (\w+)", text)
    if match and {match[2], match[4]} == set(LEVELS):
        return {match[2]: int(match[1]), match[4]: int(match[3])}
    parts = re.split(r"\b(csm_\w+): ", text)
    if len(parts) == 1 + 2 * len(LEVELS) and not parts[0].strip() and set(parts[1::2]) == set(LEVELS):
        return {level: shift_classes(body) for level, body in zip(parts[1::2], parts[2::2])}
    raise ValueError(text)


def plan_margins(path, errors):
    """{plan row: (setup, hold)}, each {level: margin}."""
    if not path.is_file():
        errors.add(path, "missing")
        return None
    lines = section_lines(path, errors)
    rows = list_table(path, lines, errors) if lines is not None else None
    if not rows:
        if rows is not None:
            errors.add(path, f"an empty list-table in section '{SECTION}'")
        return None
    header = [cell.strip().lower() for cell in rows[0]]
    columns = {}
    for name in ("stage", "setup margin", "hold margin"):
        if name not in header:
            errors.add(path, f"no column '{name}' in the table of section '{SECTION}'")
            return None
        columns[name] = header.index(name)
    margins = {}
    for row in rows[1:]:
        if len(row) != len(header):
            errors.add(path, f"the row '{row[0]}' has {len(row)} cells, the header {len(header)}")
            continue
        stage = " ".join(row[columns["stage"]].split())
        pair = []
        for name in ("setup margin", "hold margin"):
            try:
                pair.append(margin_cell(row[columns[name]]))
            except ValueError as error:
                errors.add(path, f"row '{stage}': cannot read the {name} '{error}'")
                pair.append(None)
        margins[stage] = tuple(pair)
    return margins


# ============================================================================
# Flow scripts
# ============================================================================

MARGIN_NAMES = ("setup_margin", "hold_margin", "base_margin", "cross_margin", "port_margin")


def script_margins(path, errors):
    """{name: ({level: ps}, {level: line number})} from a stage script's set lines."""
    if not path.is_file():
        errors.add(path, "missing")
        return None
    found = {}
    context = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.fullmatch(r'\s*if \{\$level eq "(\w+)"\} \{\s*', line):
            context = {match[1]}
            continue
        if context and re.fullmatch(r"\s*\} else \{\s*", line):
            context = set(LEVELS) - context
            continue
        if context and re.fullmatch(r"\s*\}\s*", line):
            context = None
            continue
        match = re.fullmatch(r"\s*set (\w+)\s+(.+?)\s*", line)
        if not match or match[1] not in MARGIN_NAMES:
            continue
        name, text = match[1], match[2]
        levels = sorted(context) if context else LEVELS
        if value := re.fullmatch(r"-?\d+", text):
            values = dict.fromkeys(levels, int(value[0]))
        elif value := re.fullmatch(r'\[expr \{\$(?:level|::env\(LEVEL\)) eq "(\w+)" \? (-?\d+) : (-?\d+)\}\]', text):
            if value[1] not in LEVELS:
                errors.add(path, f"line {number}: no level {value[1]} in '{line.strip()}'")
                continue
            values = {level: int(value[2] if level == value[1] else value[3]) for level in levels}
        else:
            errors.add(path, f"line {number}: cannot read '{line.strip()}'")
            continue
        values_before, numbers = found.get(name, ({}, {}))
        if set(values_before) & set(values):
            errors.add(path, f"line {number}: {name} is set a second time")
            continue
        found[name] = ({**values_before, **values}, {**numbers, **dict.fromkeys(values, number)})
    for name, (values, _) in found.items():
        if set(values) != set(LEVELS):
            errors.add(path, f"{name} is set for {', '.join(sorted(values))} only")
    return found


# ============================================================================
# Stage reports
# ============================================================================

class Report:
    """The lines of one report; every figure must stand on exactly one line."""

    def __init__(self, path, title, level, errors):
        self.path = path
        self.errors = errors
        self.lines = None
        self.top = None
        self.title = ""
        if not path.is_file():
            errors.add(path, "missing")
            return
        lines = path.read_text(errors="replace").splitlines()
        if title is not None:
            match = re.match(rf"{title} (\S+) \((\w+)\)(.*)", lines[0] if lines else "")
            if not match:
                errors.add(path, f"line 1 is not '{title} TOP (LEVEL)...'")
                return
            if match[2] != level:
                errors.add(path, f"line 1 names level {match[2]}, not {level}")
                return
            self.top = match[1]
            self.title = match[3].lstrip(", ")
        self.lines = lines

    def figure(self, label, tail, description, convert=True):
        """The values on the line that starts with label, as floats (or as text)."""
        if self.lines is None:
            return None
        hits = [(number, line.strip()) for number, line in enumerate(self.lines, 1)
                if line.strip().startswith(label) and line.strip()[len(label):len(label) + 1].isspace()]
        if not hits:
            self.errors.add(self.path, f"no line '{description}'")
            return None
        read = [(number, line, match) for number, line in hits
                if (match := re.fullmatch(r"\s+" + tail, line[len(label):]))]
        if not read:
            number, line = hits[0]
            self.errors.add(self.path, f"line {number}: cannot read '{line}' as '{description}'")
            return None
        if len(read) > 1:
            numbers = ", ".join(str(hit[0]) for hit in read)
            self.errors.add(self.path, f"{len(read)} lines '{description}' (lines {numbers})")
            return None
        number, line, match = read[0]
        if not convert:
            return list(match.groups())
        values = [float(value) for value in match.groups()]
        if any(abs(value) >= NO_PATH_PS for value in values):
            self.errors.add(self.path, f"line {number}: '{line}' holds no timed path")
            return None
        return values

    def has(self, pattern):
        return self.lines is not None and any(re.fullmatch(pattern, line.strip()) for line in self.lines)


def first(values, index=0):
    return None if values is None else values[index]


def signoff_figures(path, top, errors):
    """{(mode, side): ps} at SS for setup and FF for hold, and the verdict."""
    if not path.is_file():
        errors.add(path, "missing")
        return None, None
    try:
        data = json.loads(path.read_text())
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        errors.add(path, f"cannot be read as JSON ({error})")
        return None, None
    if not isinstance(data, dict) or not isinstance(data.get("figures"), dict):
        errors.add(path, "no 'figures' object")
        return None, None
    if data.get("early"):
        errors.add(path, "is an early run, which times no routed layout")
    if top is not None and data.get("top") != top:
        errors.add(path, f"'top' is {data.get('top')!r}, the stage reports' top is {top}")
    figures = {}
    for mode in ("func", "shift"):
        for side, corner in (("setup", "SS"), ("hold", "FF")):
            key = f"{side}_slack_{mode}_{corner}_ns"
            value = data["figures"].get(key)
            if isinstance(value, bool) or not isinstance(value, (int, float)):
                errors.add(path, f"no figure '{key}' under 'figures'")
                continue
            figures[(mode, side)] = value * NS_TO_PS
    return figures, data.get("verdict")


# ============================================================================
# Rows
# ============================================================================

class Row:
    def __init__(self, stage, mode, report, plan_row):
        self.stage = stage
        self.mode = mode
        self.report = report
        self.plan_row = plan_row
        self.slack = {"setup": None, "hold": None}
        self.first = {"setup": None, "hold": None}
        self.margin = {"setup": None, "hold": None}
        self.met = {}
        self.before = {}
        self.signoff = {}
        self.ran = {}
        self.classes = None


def stage_rows(level, stages, signoff_path, errors, notes):
    rows = []

    def row(stage, mode, report, plan_row):
        rows.append(Row(stage, mode, report, plan_row))
        return rows[-1]

    # Synthesis
    synth = Report(stages / "1_synth.stat.txt", None, level, errors)
    target = first(synth.figure("abc_target", r"(\d+) ps", "abc_target N ps"))
    if target is not None:
        notes.append(f"Synthesis writes no slack; ABC mapped against a target of {target:.0f} ps.")
    row("synthesis", "func", synth.path.name, "synthesis")

    # Placement
    place = Report(stages / "4_place.rpt", "placement of", level, errors)
    top = place.top
    if top is not None and synth.lines is not None and not synth.has(rf"Summary of {re.escape(top)}"):
        errors.add(synth.path, f"no line 'Summary of {top}'")
    current = row("placement", "func", place.path.name, "placement")
    current.slack["setup"] = first(place.figure("WNS", VALUE + " ps", "WNS N ps"))

    # Clock tree
    cts = Report(stages / "5_1_cts.rpt", "clock tree of", level, errors)
    current = row("clock tree", "func", cts.path.name, "clock tree")
    ran = {}
    for side, label in (("setup", "setup WNS at SS"), ("hold", "hold WNS at FF")):
        values = cts.figure(label, VALUE + r" ps \(margin (\d+)\)", f"{label} N ps (margin N)")
        current.slack[side] = first(values)
        ran[side] = None if values is None else int(values[1])
    current.ran = ran

    # Shift-mode hold
    shift = Report(stages / "5_1_shift.rpt", "shift-mode hold of", level, errors)
    current = row("shift hold", "shift", shift.path.name, "shift-mode hold, after the clock tree")
    current.slack["hold"] = first(shift.figure("hold WNS at FF, ps", VALUE + r"\s+" + VALUE,
                                               "hold WNS at FF, ps BEFORE AFTER"), 1)
    classes = [first(shift.figure(f"{kind} hold margin, ps", r"(\d+)", f"{kind} hold margin, ps N"))
               for kind in ("base", "cross", "port")]
    current.ran = {"hold": None if None in classes else tuple(int(value) for value in classes)}
    # Worst slack of each class of path at SS and FF; "none" stands for no
    # path of the class under the highest margin, which then meets them all.
    worst = {}
    for kind in CLASSES:
        values = shift.figure(f"{kind} hold WNS at SS, FF, ps", r"(-?\d+\.\d+|none)\s+(-?\d+\.\d+|none)",
                              f"{kind} hold WNS at SS, FF, ps SS FF", convert=False)
        if values is not None:
            read = [float("inf") if value == "none" else float(value) for value in values]
            worst[kind] = min(read)
    current.classes = worst if len(worst) == len(CLASSES) else None

    # Global route, first route and after repair
    route = Report(stages / "5_2_route.rpt", "routing of", level, errors)
    current = row("global route", "func", route.path.name, "global route")
    ran = {}
    for side, label in (("setup", "setup WNS at SS"), ("hold", "hold WNS at FF")):
        current.first[side] = first(route.figure(f"{label}, first route", VALUE + " ps", f"{label}, first route N ps"))
        values = route.figure(label, VALUE + r" ps \(margin (\d+)\)", f"{label} N ps (margin N)")
        current.slack[side] = first(values)
        ran[side] = None if values is None else int(values[1])
    current.ran = ran
    if route.has(r"stopped before detailed routing:"):
        errors.add(route.path, "the stage stopped before detailed routing")

    # Detailed route and ECO, both from the ECO stage's report
    eco = Report(stages / "5_3_eco.rpt", "ECO on the routed", level, errors)
    routed = row("detailed route", "func", eco.path.name + ", before", "detailed route (ECO stage)")
    repaired = row("ECO", "func", eco.path.name + ", after", "detailed route (ECO stage)")
    for side, label in (("setup", "setup WNS at SS, ps"), ("hold", "hold WNS at FF, ps")):
        values = eco.figure(label, VALUE + r"\s+" + VALUE, f"{label} BEFORE AFTER")
        routed.slack[side] = first(values)
        repaired.slack[side] = first(values, 1)
    if eco.lines is not None:
        notes.append(f"Parasitics of the detailed route and ECO rows: {eco.title or 'not named in the report'}.")

    # Final views
    final = Report(stages / "6_final.rpt", "final views of", level, errors)
    current = row("final", "func", final.path.name, "detailed route (ECO stage)")
    for side, label in (("setup", "setup WNS at SS"), ("hold", "hold WNS at FF")):
        current.slack[side] = first(final.figure(label, VALUE + " ps", f"{label} N ps"))

    tops = {report.top for report in (place, cts, shift, route, eco, final) if report.top}
    if len(tops) > 1:
        errors.add(stages, f"the reports name different tops: {', '.join(sorted(tops))}")

    # Sign-off, worst of both modes and each mode
    figures, verdict = signoff_figures(signoff_path, top, errors)
    worst = row("sign-off", "both", "report.json", "sign-off")
    by_mode = {mode: row("sign-off", mode, "report.json", "sign-off") for mode in ("func", "shift")}
    if figures is not None:
        for side in ("setup", "hold"):
            values = [figures.get((mode, side)) for mode in by_mode]
            for mode, value in zip(by_mode, values):
                by_mode[mode].slack[side] = value
            worst.slack[side] = None if None in values else min(values)
    if verdict is not None:
        notes.append(f"Sign-off's verdict in report.json is {verdict}.")

    # Reports older than the stage before
    paths = [synth.path, place.path, cts.path, shift.path, route.path, eco.path, final.path, signoff_path]
    present = [path for path in paths if path.is_file()]
    for earlier, later in zip(present, present[1:]):
        if later.stat().st_mtime < earlier.stat().st_mtime:
            notes.append(f"{later.name} is older than {earlier.name}, so it may time an earlier database.")
    return rows, top


# ============================================================================
# Judgement
# ============================================================================

def margin_text(margin):
    if margin is None:
        return NOT_CHECKED
    if isinstance(margin, tuple):
        return str(margin[0]) if len(set(margin)) == 1 else "/".join(str(value) for value in margin)
    return str(margin)


def judge(slack, margin, classes=None):
    if margin is None:
        return NOT_CHECKED
    if isinstance(margin, tuple):
        # A margin by class is judged on each class's worst slack.
        if classes is None:
            return NOT_REPORTED
        return "yes" if all(classes[kind] >= value for kind, value in zip(CLASSES, margin)) else "no"
    if slack is None:
        return NOT_REPORTED
    return "yes" if slack >= margin else "no"


CLASS_NAMES = ("base_margin", "cross_margin", "port_margin")
CLASSES = ("base", "cross", "port")


# Stages whose scripts repair against the plan's margins, so that a margin
# that the plan gives them must stand in a set line of the script.
MARGIN_STAGES = ("clock tree", "shift-mode hold, after the clock tree", "global route",
                 "detailed route (ECO stage)")


def compare(level, plan, plan_path, flow_dir, errors, comparison):
    """Holds the plan's margins of this level to the stage scripts' set lines."""
    scripts = {
        "synthesis": "synth.tcl",
        "placement": "place.tcl",
        "clock tree": "cts.tcl",
        "shift-mode hold, after the clock tree": "shift_hold.tcl",
        "global route": "route.tcl",
        "detailed route (ECO stage)": "eco_route.tcl",
    }
    for plan_row, name in scripts.items():
        pair = plan.get(plan_row)
        path = flow_dir / name
        found = script_margins(path, errors) if pair is not None else None
        if found is None:
            continue
        for index, side in enumerate(("setup", "hold")):
            if pair[index] is None:
                continue
            written = pair[index][level]
            names = (f"{side}_margin",)
            if side == "hold" and any(kind in found for kind in CLASS_NAMES):
                if "hold_margin" in found or not all(kind in found for kind in CLASS_NAMES):
                    errors.add(path, f"sets hold_margin or only some of {', '.join(CLASS_NAMES)}")
                    continue
                names = CLASS_NAMES
            if not any(kind in found for kind in names):
                if plan_row in MARGIN_STAGES and written is not None:
                    errors.add(path, f"no {side} margin line, which the plan's row '{plan_row}' needs")
                    continue
                comparison.append((plan_row, side, margin_text(written), f"no margin line in {name}", NONE))
                continue
            values = tuple(found[kind][0].get(level) for kind in names)
            script = values if len(values) == 3 else values[0]
            if isinstance(script, tuple) and isinstance(written, int):
                written = (written,) * 3
            lines = ",".join(str(found[kind][1].get(level, "?")) for kind in names)
            agree = script == written
            comparison.append((plan_row, side, margin_text(written), f"{margin_text(script)} ({name}:{lines})",
                               "yes" if agree else "no"))
            if not agree:
                errors.add(f"{path}:{lines}", f"sets the {side} margin of {level} to {margin_text(script)} ps,"
                                              f" but {plan_path} gives {margin_text(written)} for '{plan_row}'"
                                              f" in section '{SECTION}'")


def fill(rows, plan, level, errors, notes, plan_path):
    for plan_row in sorted({row.plan_row for row in rows} - set(plan)):
        errors.add(plan_path, f"no row '{plan_row}' in the table of section '{SECTION}'")
    for row in rows:
        pair = plan.get(row.plan_row)
        if pair is None:
            continue
        for index, side in enumerate(("setup", "hold")):
            row.margin[side] = None if pair[index] is None else pair[index][level]
            row.met[side] = judge(row.slack[side], row.margin[side], row.classes)
            # The plan holds the result of the ECO stage to the detailed
            # route's margins; the routed figures before it show the drift.
            if row.stage == "detailed route" and row.met[side] in ("yes", "no"):
                row.met[side] = "before ECO"
        if row.classes is not None:
            text = ", ".join(f"{kind} {'no path under the highest margin' if value == float('inf') else number(value) + ' ps'}"
                             for kind, value in row.classes.items())
            notes.append(f"The {row.stage} stage's worst hold by class of path, of SS and FF: {text}.")
        for side, ran in row.ran.items():
            written = row.margin[side]
            if isinstance(written, tuple) and not isinstance(ran, tuple):
                ran = None if ran is None else (ran,) * 3
            if ran is not None and written is not None and ran != written:
                notes.append(f"The {row.stage} stage ran with a {side} margin of {margin_text(ran)} ps,"
                             f" the plan gives {margin_text(written)} ps.")

    # Drift from the last figure of the same mode and to sign-off's figure
    signoff = {row.mode: row for row in rows if row.stage == "sign-off"}
    for side in ("setup", "hold"):
        last = {}
        for row in rows:
            value = row.slack[side]
            if value is None:
                row.before[side] = row.signoff[side] = None
                continue
            row.before[side] = value - last[row.mode] if row.mode in last else None
            last[row.mode] = value
            target = signoff.get(row.mode)
            if row.stage != "sign-off" and target is not None and target.slack[side] is not None:
                row.signoff[side] = target.slack[side] - value
            else:
                row.signoff[side] = None


# ============================================================================
# Output
# ============================================================================

def number(value, signed=True):
    """One decimal as the flow prints, two where one would read as zero."""
    if value is None:
        return NONE
    digits = 2 if round(value, 1) == 0 and round(value, 2) != 0 else 1
    value = value if round(value, digits) else 0.0
    return f"{value:+.{digits}f}" if signed else f"{value:.{digits}f}"


def slack_text(row, side):
    if row.slack[side] is None:
        return NOT_REPORTED
    text = number(row.slack[side])
    if row.first[side] is not None:
        text += f" (first {number(row.first[side])})"
    return text


def columns(table):
    widths = [max(len(str(line[index])) for line in table) for index in range(len(table[0]))]
    return [("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths))).rstrip() for line in table]


def write_outputs(level, rows, comparison, notes, sources, out_dir):
    lines = [
        f"margins by stage of {sources['top']} ({level}), written by flow/margins.py",
        "",
        f"stage reports  {sources['stages']}",
        f"sign-off       {sources['signoff']}",
        f"margins        {sources['plan']}, section '{SECTION}'",
        "",
    ]
    for side, title in (("setup", "setup at SS, ps"), ("hold", "hold at FF, ps")):
        table = [("stage", "mode", "report", "slack", "margin", "met", "from before", "to sign-off")]
        for row in rows:
            table.append((row.stage, row.mode, row.report, slack_text(row, side), margin_text(row.margin[side]),
                          row.met[side], number(row.before[side]), number(row.signoff[side])))
        lines += [title, ""] + columns(table) + [""]

    # The worst of both modes at sign-off repeats a mode's row, so it is not counted twice.
    counted = [row for row in rows if row.mode != "both"]
    misses = []
    for row in counted:
        for side in ("setup", "hold"):
            if row.met.get(side) != "no":
                continue
            name = row.stage if row.stage == "shift hold" else f"{row.stage} {side}"
            misses.append(name + (f" ({row.mode})" if row.stage == "sign-off" else ""))
    judged = sum(1 for row in counted for side in ("setup", "hold") if row.met.get(side) in ("yes", "no"))
    lines.append(f"{judged - len(misses)} of {judged} judged figures meet their margins"
                 + (f", missed: {'; '.join(misses)}" if misses else ""))
    lines += [
        "",
        "A drift from before is taken from the last earlier figure of the same mode, and a drift to",
        "sign-off against sign-off's figure of that mode. The ECO and final rows are held to the",
        "plan's detailed route (ECO stage) margins, which the plan sets for the routed database once",
        "the ECO stage has repaired it; the detailed route row shows the routed database before that",
        "stage, for its drift, and is not judged ('before ECO'). A shift-mode margin of three figures",
        "gives the base, cross and port margins, each judged on the worst slack of its class of path",
        "at SS and FF, as the stage's report gives them (see the notes).",
        "",
        "plan against flow scripts, ps",
        "",
    ]
    lines += columns([("plan row", "figure", "plan", "script", "agree")] + comparison)
    if notes:
        lines += ["", "notes", ""] + [f"* {note}" for note in notes]
    text = "\n".join(lines) + "\n"

    out_dir.mkdir(parents=True, exist_ok=True)
    report = out_dir / f"{level}.margins.rpt"
    table = out_dir / f"{level}.margins.csv"
    partial = report.with_suffix(".rpt.part")
    partial.write_text(text)
    partial_table = table.with_suffix(".csv.part")
    with partial_table.open("w", newline="") as channel:
        writer = csv.writer(channel)
        header = ["stage", "mode", "report"]
        for side in ("setup", "hold"):
            header += [f"{side}_ps", f"{side}_first_ps", f"{side}_margin_ps", f"{side}_met",
                       f"{side}_from_before_ps", f"{side}_to_signoff_ps"]
        writer.writerow(header)
        for row in rows:
            cells = [row.stage, row.mode, row.report]
            for side in ("setup", "hold"):
                cells += [NOT_REPORTED if row.slack[side] is None else number(row.slack[side], False),
                          number(row.first[side], False), margin_text(row.margin[side]), row.met[side],
                          number(row.before[side], False), number(row.signoff[side], False)]
            writer.writerow(cells)
    os.replace(partial, report)
    os.replace(partial_table, table)
    return text, report, table


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Worst slack by stage against the plan's margins.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--stages", required=True, type=Path, help="folder of the level's stage reports")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's report.json of the level")
    parser.add_argument("--plan", default=Path("doc/plan.rst"), type=Path)
    parser.add_argument("--flow", default=Path(__file__).resolve().parent, type=Path,
                        help="folder of the stage scripts")
    parser.add_argument("--out", required=True, type=Path, help="folder for LEVEL.margins.rpt and .csv")
    args = parser.parse_args()

    # A failed run leaves no report of an earlier one behind.
    for suffix in ("rpt", "csv"):
        (args.out / f"{args.level}.margins.{suffix}").unlink(missing_ok=True)

    errors = Errors()
    notes = []
    comparison = []
    plan = plan_margins(args.plan, errors)
    rows, top = stage_rows(args.level, args.stages, args.signoff, errors, notes)
    if plan is not None:
        compare(args.level, plan, args.plan, args.flow, errors, comparison)
        fill(rows, plan, args.level, errors, notes, args.plan)
    if errors.messages:
        for message in errors.messages:
            print(f"margins {args.level}: {message}", file=sys.stderr)
        count = len(errors.messages)
        print(f"margins {args.level}: failed with {count} fault{'s' * (count != 1)}, no report written",
              file=sys.stderr)
        return 1

    sources = {"top": top, "stages": args.stages, "signoff": args.signoff, "plan": args.plan}
    text, report, table = write_outputs(args.level, rows, comparison, notes, sources, args.out)
    print(text, end="")
    print(f"margins {args.level}: written to {report} and {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
