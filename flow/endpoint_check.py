#!/usr/bin/env python3
# ============================================================================
# endpoint_check.py : global-route endpoints against sign-off slack
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

# The flow's reports are in the ASAP7 Liberty unit (ps), sign-off's in ns.
NS_TO_PS = 1000.0

ROW = re.compile(r"^(\S+) \((.+?)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group (.+)$")
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")
LAYOUT = {
    "",
    "Required  Actual",
    "Endpoint                               Delay   Delay   Slack",
    "-" * 60,
}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

def route_margins(route_tcl, level):
    """Evaluates the margin lines of the routing script for one level."""
    lines = [line for line in Path(route_tcl).read_text().splitlines()
             if re.match(r"^set (setup|hold)_margin\s", line)]
    if len(lines) != 2:
        raise InputError(f"{route_tcl}: expected one setup_margin and one hold_margin line, found {len(lines)}")
    script = "\n".join([f"set level {level}"] + lines + ['puts "$setup_margin $hold_margin"'])
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"{route_tcl}: cannot evaluate the margins: {result.stderr.strip()}")
    setup, hold = (float(value) for value in result.stdout.split())
    return setup, hold


# ----------------------------------------------------------------------------
# Global-route reports
# ----------------------------------------------------------------------------

def read_route_report(path, check):
    """Worst slack in ps of each endpoint in a report_checks -format end file."""
    side = "max" if check == "setup" else "min"
    slacks = {}
    warnings = []
    groups = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        row = ROW.match(line)
        if row:
            if not groups:
                raise InputError(f"{path}:{number}: endpoint before any path group")
            name = plain(row.group(1))
            slack = float(row.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
            continue
        group = GROUP.match(line)
        if group:
            if group.group(1) != side:
                raise InputError(f"{path}:{number}: {group.group(1)}_delay group in the {check} report")
            groups += 1
            continue
        if text in LAYOUT:
            continue
        if WARNING.match(line):
            warnings.append(text)
            continue
        raise InputError(f"{path}:{number}: cannot read \"{line}\"")
    if not slacks:
        raise InputError(f"{path}: no endpoints")
    return slacks, warnings


# ----------------------------------------------------------------------------
# Sign-off facts
# ----------------------------------------------------------------------------

def read_signoff(path, side):
    """Worst slack in ps of each endpoint of one side, and the instances and
    ports of the layout as sign-off lists them."""
    slacks = {}
    instances = set()
    ports = set()
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{path}:{number}: cannot read \"{line}\"")
            try:
                slack = float(fields[4]) * NS_TO_PS
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read the slack in \"{line}\"") from None
            if fields[1] == side:
                name = plain(fields[5])
                slacks[name] = min(slack, slacks.get(name, slack))
        elif kind == "cell":
            instances.update(plain(name) for name in fields[3:])
        elif kind == "port" and len(fields) > 1:
            ports.add(plain(fields[1]))
        elif kind == "end":
            ended = True
    if not ended:
        raise InputError(f"{path}: no end line, the sign-off run did not finish it")
    if not slacks:
        raise InputError(f"{path}: no {side} slack lines")
    return slacks, instances, ports


def reason(endpoint, instances, ports):
    if not instances and not ports:
        return "not in sign-off's timing"
    owner = endpoint.rsplit("/", 1)[0] if "/" in endpoint else None
    present = owner in instances if owner else endpoint in ports
    if present:
        return "not timed in sign-off's func mode"
    return "not in sign-off's layout (removed or renamed)"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(check, margin, route, signoff, instances, ports):
    matched = {name: slack for name, slack in route.items() if name in signoff}
    meeting = {name: slack for name, slack in matched.items() if slack >= margin}
    failing = sorted((signoff[name], name, slack) for name, slack in meeting.items() if signoff[name] < 0)
    below = sum(1 for name, slack in matched.items() if slack < margin and signoff[name] < 0)
    unmatched = sorted((reason(name, instances, ports), name, slack)
                       for name, slack in route.items() if name not in signoff)
    return {
        "check": check,
        "margin": margin,
        "route": len(route),
        "matched": len(matched),
        "meeting": len(meeting),
        "failing": failing,
        "below_failing": below,
        "unmatched": unmatched,
        "signoff_only": sum(1 for name in signoff if name not in route),
    }


def write_report(path, level, sources, results, warnings):
    lines = [f"endpoint check of {level}: global route against sign-off, func mode", ""]
    for label, value in sources:
        lines.append(f"{label:<34} {value}")
    lines.append("")
    lines.append(f"{'check':<6} {'margin':>7} {'at global':>10} {'matched':>8} {'meeting':>8} "
                 f"{'failing':>8} {'unmatched':>10} {'sign-off':>9}")
    lines.append(f"{'':<6} {'(ps)':>7} {'route':>10} {'':>8} {'margin':>8} "
                 f"{'sign-off':>8} {'':>10} {'only':>9}")
    for result in results:
        lines.append(f"{result['check']:<6} {result['margin']:>7.1f} {result['route']:>10} {result['matched']:>8} "
                     f"{result['meeting']:>8} {len(result['failing']):>8} {len(result['unmatched']):>10} "
                     f"{result['signoff_only']:>9}")
    lines.append("")
    for result in results:
        lines.append(f"{result['check']} endpoints below the margin that also fail sign-off: {result['below_failing']}")

    lines.append("")
    lines.append("endpoints that met the global-route margin and fail sign-off")
    failing = [(result["check"], item) for result in results for item in result["failing"]]
    if not failing:
        lines.append("  none")
    for check, (signoff, name, route) in failing:
        lines.append(f"  {check:<6} {name}  global route {route:.2f} ps, sign-off {signoff:.2f} ps")

    lines.append("")
    lines.append("endpoints of the global route without a sign-off slack")
    unmatched = [(result["check"], item) for result in results for item in result["unmatched"]]
    if not unmatched:
        lines.append("  none")
    for result in results:
        counts = {}
        for why, _, _ in result["unmatched"]:
            counts[why] = counts.get(why, 0) + 1
        for why, count in sorted(counts.items()):
            lines.append(f"  {result['check']:<6} {count:>7}  {why}")
    for check, (why, name, route) in unmatched:
        lines.append(f"  {check:<6} {name}  global route {route:.2f} ps, {why}")

    if warnings:
        lines.append("")
        lines.append("warnings in the global-route reports")
        lines.extend(f"  {warning}" for warning in sorted(set(warnings)))

    text = "\n".join(lines) + "\n"
    if path:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)
    return text


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Every endpoint that met its global-route margin must meet sign-off.")
    parser.add_argument("level", choices=["csm_part", "csm_top"])
    parser.add_argument("--setup-report", help="global-route setup endpoints (build/LEVEL/5_2_endpoints.setup.rpt)")
    parser.add_argument("--hold-report", help="global-route hold endpoints (build/LEVEL/5_2_endpoints.hold.rpt)")
    parser.add_argument("--setup-tsv", help="sign-off facts of func at SS")
    parser.add_argument("--hold-tsv", help="sign-off facts of func at FF")
    parser.add_argument("--route", default="flow/route.tcl", help="routing script that sets the margins")
    parser.add_argument("--setup-margin", type=float, help="setup margin in ps, instead of the routing script's")
    parser.add_argument("--hold-margin", type=float, help="hold margin in ps, instead of the routing script's")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    level = args.level
    setup_report = args.setup_report or f"build/{level}/5_2_endpoints.setup.rpt"
    hold_report = args.hold_report or f"build/{level}/5_2_endpoints.hold.rpt"
    setup_tsv = args.setup_tsv or f"build/signoff/{level}/timing/func/SS/sta.tsv"
    hold_tsv = args.hold_tsv or f"build/signoff/{level}/timing/func/FF/sta.tsv"

    try:
        for path in (setup_report, hold_report, setup_tsv, hold_tsv):
            if not Path(path).is_file():
                raise InputError(f"missing input {path}")

        setup_margin, hold_margin = args.setup_margin, args.hold_margin
        setup_origin = hold_origin = "given"
        if setup_margin is None or hold_margin is None:
            if not Path(args.route).is_file():
                raise InputError(f"missing input {args.route}")
            route_setup_margin, route_hold_margin = route_margins(args.route, level)
            if setup_margin is None:
                setup_margin, setup_origin = route_setup_margin, args.route
            if hold_margin is None:
                hold_margin, hold_origin = route_hold_margin, args.route

        route_setup, setup_warnings = read_route_report(setup_report, "setup")
        route_hold, hold_warnings = read_route_report(hold_report, "hold")
        signoff_setup, instances, ports = read_signoff(setup_tsv, "max")
        signoff_hold, hold_instances, hold_ports = read_signoff(hold_tsv, "min")
    except InputError as error:
        print(f"[ERROR] endpoint_check {level}: {error}")
        return 1

    instances |= hold_instances
    ports |= hold_ports
    results = [
        compare("setup", setup_margin, route_setup, signoff_setup, instances, ports),
        compare("hold", hold_margin, route_hold, signoff_hold, instances, ports),
    ]
    sources = [
        ("global route", f"{setup_report}, {hold_report}"),
        ("sign-off", f"{setup_tsv}, {hold_tsv}"),
        ("margins", f"setup {setup_margin:g} ps ({setup_origin}), hold {hold_margin:g} ps ({hold_origin})"),
    ]
    text = write_report(args.report, level, sources, results, setup_warnings + hold_warnings)

    # The table and the first entries of each list go to the console
    shown = text.splitlines()
    print("\n".join(shown[:40]))
    if len(shown) > 40:
        print(f"... {len(shown) - 40} more lines in {args.report or 'the report'}")

    faults = sum(len(result["failing"]) for result in results)
    for result in results:
        if not result["matched"]:
            print(f"[ERROR] endpoint_check {level}: no {result['check']} endpoint of the global route is in sign-off")
            faults += 1
    for check, (signoff, name, route) in [(result["check"], item) for result in results for item in result["failing"]]:
        print(f"[ERROR] endpoint_check {level}: {check} endpoint {name} met the margin at global route "
              f"({route:.2f} ps) and fails sign-off ({signoff:.2f} ps)")
    if faults:
        return 1
    print(f"endpoint_check {level}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
