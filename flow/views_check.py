#!/usr/bin/env python3
# ============================================================================
# views_check.py : open each hand-off view in its reader
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

BLOCK = "csm_partition"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Lines that a reader prints when it rejects or drops part of a view
COMPLAINT = re.compile(r"^(\[(WARNING|ERROR) [A-Z]+-\d+\]|Warning\b|Error\b|ERROR:)")


class CheckError(Exception):
    pass


# ============================================================================
# Tools
# ============================================================================

def run(command, log, timeout, script=None, suffix=".tcl"):
    """Runs a tool, with SCRIPT written beside its log, and returns its output."""
    if script is not None:
        script_path = os.path.splitext(log)[0] + suffix
        with open(script_path, "w") as handle:
            handle.write(script)
        command = [part.replace("{script}", script_path) for part in command]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not on the PATH")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log, "w") as handle:
            handle.write(output)
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode < 0:
        raise CheckError(f"{os.path.basename(command[0])} crashed (signal {-result.returncode}), "
                         f"{first_complaint(result.stdout) or 'no message'}")
    return result.returncode, result.stdout


def first_complaint(output, after="VIEWCHECK begin"):
    """The first warning or error that the reader printed after the marker."""
    lines = output.splitlines()
    if after is not None:
        if after not in lines:
            return None
        lines = lines[lines.index(after) + 1:]
    for line in lines:
        if COMPLAINT.match(line.strip()):
            return line.strip()
    return None


def values(output):
    """The VIEWCHECK key value lines of a check script."""
    found = {}
    for line in output.splitlines():
        parts = line.split()
        if len(parts) >= 2 and parts[0] == "VIEWCHECK" and parts[1] != "begin":
            found[parts[1]] = parts[2:]
    return found


def read_tcl_lists(path, names):
    """Reads 'set NAME {...}' lines of the technology set-up."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    found = {}
    for name in names:
        match = re.search(r"^set\s+::" + re.escape(name) + r"\s+(\{[^}]*\}|\S+)\s*$", text, re.M)
        if not match:
            raise CheckError(f"{path} sets no ::{name}")
        found[name] = match.group(1).strip("{}").split()
    return found


# ============================================================================
# Checks
# ============================================================================

class Checker:
    def __init__(self, args):
        self.args = args
        self.module = args.module
        self.check_dir = os.path.join(args.views, "check")
        os.makedirs(self.check_dir, exist_ok=True)
        self.die_cache = None

    def log(self, name):
        return os.path.join(self.check_dir, name + ".log")

    def tech(self):
        names = ["tech_lef", "cell_lefs", "macro_lefs"] + [f"lib_files({c})" for c in CORNERS]
        return read_tcl_lists(os.path.join(self.args.tech_dir, "setup.tcl"), names)

    def block(self, name):
        if not self.args.block_views:
            return []
        path = os.path.join(self.args.block_views, name)
        if not os.path.isfile(path):
            raise CheckError(f"missing block view {path}")
        return [path]

    def die(self):
        """Die of the final database in um: x0 y0 x1 y1."""
        if self.die_cache is None:
            script = (f"read_db {{{self.args.db}}}\n"
                      "set block [ord::get_db_block]\n"
                      "set dbu [$block getDbUnitsPerMicron]\n"
                      "set box [$block getDieArea]\n"
                      "puts \"VIEWCHECK die [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
                      " [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]\"\n")
            status, output = run(["openroad", "-no_init", "-exit", "{script}"], self.log("die"),
                                 self.args.timeout, script)
            found = values(output)
            if status != 0 or "die" not in found:
                raise CheckError(f"no die from {self.args.db}: "
                                 f"{first_complaint(output, None) or 'see check/die.log'}")
            self.die_cache = [float(value) for value in found["die"]]
        return self.die_cache

    # ------------------------------------------------------------------------
    # LEF, in OpenROAD
    # ------------------------------------------------------------------------

    def lef(self, path, name):
        tech = self.tech()
        script = (f"read_lef {{{tech['tech_lef'][0]}}}\n"
                  "puts \"VIEWCHECK begin\"\n"
                  f"if {{[catch {{read_lef {{{path}}}}} message]}} {{ puts \"VIEWCHECK failed $message\"; exit 1 }}\n"
                  f"set master [[ord::get_db] findMaster {self.module}]\n"
                  "if {$master eq \"NULL\"} { puts \"VIEWCHECK missing\"; exit 1 }\n"
                  "set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]\n"
                  "puts \"VIEWCHECK pins [llength [$master getMTerms]]\"\n"
                  "puts \"VIEWCHECK obstructions [llength [$master getObstructions]]\"\n"
                  "puts \"VIEWCHECK size [expr {[$master getWidth] / double($dbu)}]"
                  " [expr {[$master getHeight] / double($dbu)}]\"\n")
        status, output = run(["openroad", "-no_init", "-exit", "{script}"], self.log(name),
                             self.args.timeout, script)
        found = values(output)
        complaint = first_complaint(output)
        if complaint:
            raise CheckError(f"read_lef: {complaint}")
        if "missing" in found:
            raise CheckError(f"read_lef: no macro {self.module}")
        if status != 0 or "pins" not in found:
            raise CheckError(f"read_lef did not finish, see check/{name}.log")
        pins = int(found["pins"][0])
        obstructions = int(found["obstructions"][0])
        width, height = (float(value) for value in found["size"])
        if pins == 0:
            raise CheckError("read_lef: the macro has no pins")
        if obstructions == 0:
            raise CheckError("read_lef: the macro has no obstructions")
        x0, y0, x1, y1 = self.die()
        if abs(width - (x1 - x0)) > 1e-3 or abs(height - (y1 - y0)) > 1e-3:
            raise CheckError(f"read_lef: size {width:g} x {height:g} um, die {x1 - x0:g} x {y1 - y0:g} um")
        return f"read_lef: {pins} pins, {obstructions} obstructions, {width:g} x {height:g} um as the die"

    # ------------------------------------------------------------------------
    # Liberty, in OpenROAD
    # ------------------------------------------------------------------------

    def liberty(self, path, name):
        script = ("puts \"VIEWCHECK begin\"\n"
                  f"if {{[catch {{read_liberty {{{path}}}}} message]}} {{ puts \"VIEWCHECK failed $message\"; exit 1 }}\n"
                  "puts \"VIEWCHECK cells [llength [get_lib_cells */*]]\"\n"
                  f"puts \"VIEWCHECK pins [llength [get_lib_pins */{self.module}/*]]\"\n")
        status, output = run(["openroad", "-no_init", "-exit", "{script}"], self.log(name),
                             self.args.timeout, script)
        found = values(output)
        complaint = first_complaint(output)
        if complaint:
            raise CheckError(f"read_liberty: {complaint}")
        if status != 0 or "pins" not in found:
            raise CheckError(f"read_liberty did not finish, see check/{name}.log")
        cells = int(found["cells"][0])
        pins = int(found["pins"][0])
        if cells != 1 or pins == 0:
            raise CheckError(f"read_liberty: {cells} cells, {pins} pins of {self.module}")
        return f"read_liberty: cell {self.module}, {pins} pins"

    # ------------------------------------------------------------------------
    # GDS, in KLayout
    # ------------------------------------------------------------------------

    def gds(self, path, name):
        python = os.environ.get("PYTHON_EXE")
        if not python:
            raise CheckError("PYTHON_EXE is not set, so KLayout cannot be run")
        script = ("import sys\n"
                  "import klayout.db as db\n"
                  "layout = db.Layout()\n"
                  "try:\n"
                  "    layout.read(sys.argv[1])\n"
                  "except RuntimeError as error:\n"
                  "    print('VIEWCHECK failed', str(error).splitlines()[0])\n"
                  "    sys.exit(1)\n"
                  "print('VIEWCHECK tops', *[cell.name for cell in layout.top_cells()])\n"
                  "for cell in layout.top_cells():\n"
                  "    box = cell.dbbox()\n"
                  "    print('VIEWCHECK box', cell.name, box.left, box.bottom, box.right, box.top, layout.dbu)\n")
        status, output = run([python, "{script}", path], self.log(name), self.args.timeout,
                             script, suffix=".py")
        found = values(output)
        if "failed" in found:
            raise CheckError("klayout: " + " ".join(found["failed"]))
        if status != 0 or "tops" not in found:
            raise CheckError(f"klayout did not finish, see check/{name}.log")
        if found["tops"] != [self.module]:
            raise CheckError(f"klayout: top cells {' '.join(found['tops']) or 'none'}, not {self.module}")
        box = [float(value) for value in found["box"][1:5]]
        dbu = float(found["box"][5])
        die = self.die()
        if any(abs(a - b) > dbu for a, b in zip(box, die)):
            raise CheckError("klayout: bounding box {:g} {:g} {:g} {:g}, die {:g} {:g} {:g} {:g} um"
                             .format(*box, *die))
        return "klayout: top cell {}, bounding box {:g} {:g} {:g} {:g} um as the die".format(self.module, *box)

    # ------------------------------------------------------------------------
    # Netlists, in Yosys
    # ------------------------------------------------------------------------

    def yosys(self, path, name, preamble):
        script = preamble + f"read_verilog {path}\nhierarchy -check -top {self.module}\nstat\n"
        status, output = run(["yosys", "-s", "{script}"], self.log(name), self.args.timeout,
                             script, suffix=".ys")
        error = next((line.strip() for line in output.splitlines() if "ERROR:" in line), None)
        if error:
            raise CheckError(f"yosys: {error}")

        # A port resized to fit its cell is only a warning in Yosys.
        warning = next((line.strip() for line in output.splitlines() if "Warning:" in line), None)
        if warning:
            raise CheckError(f"yosys: {warning}")
        if status != 0:
            raise CheckError(f"yosys stopped, see check/{name}.log")
        match = re.search(r"=== " + re.escape(self.module) + r" ===.*?^\s*(\d+)\s+cells\s*$", output, re.S | re.M)
        if not match:
            raise CheckError(f"yosys: no cell count of {self.module} in check/{name}.log")
        cells = int(match.group(1))
        if cells == 0:
            raise CheckError(f"yosys: {self.module} has no cells")
        return cells

    def netlist(self, path, name):
        libraries = self.tech()["lib_files(TT)"] + self.block(f"{BLOCK}_TT.lib")
        preamble = "".join(f"read_liberty -lib {library}\n" for library in libraries)
        cells = self.yosys(path, name, preamble)
        return f"yosys hierarchy -check on the TT Liberty: {cells} cells"

    def physical_netlist(self, path, name):
        tech = self.tech()
        lefs = tech["cell_lefs"] + tech["macro_lefs"] + self.block(f"{BLOCK}.lef")
        stubs = os.path.join(self.check_dir, "lef_cells.v")
        with open(stubs, "w") as handle:
            handle.write("// generated by flow/views_check.py from the LEF macros\n")
            for lef in lefs:
                handle.write(lef_stubs(lef))
        cells = self.yosys(path, name, f"read_verilog {stubs}\n")
        return f"yosys hierarchy -check on LEF blackboxes: {cells} cells"

    # ------------------------------------------------------------------------
    # SDC and SPEF, in OpenSTA on the final netlist
    # ------------------------------------------------------------------------

    def sta(self, name, body):
        netlist = os.path.join(self.args.views, f"{self.module}.v")
        if not os.path.isfile(netlist):
            raise CheckError(f"missing netlist {netlist}")
        libraries = self.tech()["lib_files(SS)"] + self.block(f"{BLOCK}_SS.lib")
        script = "".join(f"read_liberty {{{library}}}\n" for library in libraries)
        script += (f"read_verilog {{{netlist}}}\n"
                   f"link_design {self.module}\n"
                   "puts \"VIEWCHECK begin\"\n" + body)
        status, output = run(["sta", "-no_init", "-no_splash", "-exit", "{script}"], self.log(name),
                             self.args.timeout, script)
        if "VIEWCHECK begin" not in output.splitlines():
            raise CheckError(f"sta did not link {netlist}: {first_complaint(output, None) or 'see check/' + name + '.log'}")
        return status, output

    def sdc(self, path, name):
        body = (f"if {{[catch {{read_sdc {{{path}}}}} message]}} {{ puts \"VIEWCHECK failed $message\"; exit 1 }}\n"
                "puts \"VIEWCHECK clocks [llength [all_clocks]]\"\n")
        status, output = self.sta(name, body)
        found = values(output)
        complaint = first_complaint(output)
        if complaint:
            raise CheckError(f"read_sdc: {complaint}")
        if "failed" in found:
            raise CheckError("read_sdc: " + " ".join(found["failed"]))
        if status != 0 or "clocks" not in found:
            raise CheckError(f"read_sdc did not finish, see check/{name}.log")
        clocks = int(found["clocks"][0])
        if clocks == 0:
            raise CheckError("read_sdc: no clock defined")
        return f"sta read_sdc on {self.module}.v: {clocks} clock(s), no warning"

    def spef(self, path, name):
        body = (f"if {{[catch {{read_spef {{{path}}}}} message]}} {{ puts \"VIEWCHECK failed $message\"; exit 1 }}\n"
                "puts \"VIEWCHECK read\"\n"
                "report_parasitic_annotation\n")
        status, output = self.sta(name, body)
        found = values(output)
        complaint = first_complaint(output)
        if complaint:
            raise CheckError(f"read_spef: {complaint}")
        if "failed" in found:
            raise CheckError("read_spef: " + " ".join(found["failed"]))
        match = re.search(r"Found (\d+) unannotated drivers", output)
        if status != 0 or "read" not in found or not match:
            raise CheckError(f"read_spef did not finish, see check/{name}.log")
        with open(path, errors="replace") as handle:
            nets = sum(1 for line in handle if line.startswith("*D_NET"))
        if nets == 0:
            raise CheckError("read_spef: no *D_NET in the file")
        return f"sta read_spef on {self.module}.v: {nets} nets, {match.group(1)} drivers unannotated"


def lef_stubs(path):
    """Verilog blackboxes of a LEF's macros, with every pin, supplies included."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    kinds = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    stubs = []
    for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        ports = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            kind = kinds.get(direction.group(1) if direction else "INOUT", "inout")
            bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            base, index = (bit.group(1), int(bit.group(2))) if bit else (pin, None)
            entry = ports.setdefault(base, [kind, []])
            if index is not None:
                entry[1].append(index)
        declarations = []
        for base, (kind, indices) in ports.items():
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            declarations.append(f"  {kind} {width}{base};")
        stubs.append(f"(* blackbox *)\nmodule {macro} ({', '.join(ports)});\n"
                     + "\n".join(declarations) + "\nendmodule\n")
    if not stubs:
        raise CheckError(f"no MACRO in {path}")
    return "".join(stubs)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Opens each hand-off view of one level in its reader.")
    parser.add_argument("--module", required=True)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--db", required=True, help="final database, for the die")
    parser.add_argument("--tech-dir", required=True)
    parser.add_argument("--block-views", default="", help="the partition's views, for the top")
    parser.add_argument("--report", required=True)
    parser.add_argument("--only", nargs="*", default=None, help="check these files only")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    module = args.module
    views = [(f"{module}.gds", "gds"), (f"{module}.lef", "lef")]
    views += [(f"{module}_{corner}.lib", "liberty") for corner in CORNERS]
    views += [(f"{module}.v", "netlist"), (f"{module}.physical.v", "physical_netlist")]
    views += [(f"{module}.{corner}.spef", "spef") for corner in CORNERS]
    views += [(f"{module}.{mode}.sdc", "sdc") for mode in MODES]
    if args.only is not None:
        views = [view for view in views if view[0] in args.only]
        if not views:
            sys.exit("views_check: --only names no view of " + module)

    checker = Checker(args)
    rows = []
    failed = 0
    for file_name, kind in views:
        path = os.path.join(args.views, file_name)
        start = time.time()
        if not os.path.isfile(path):
            size, passed, detail = "-", False, f"missing file {path}"
        else:
            size = os.path.getsize(path)
            try:
                detail = getattr(checker, kind)(path, file_name)
                passed = True
            except CheckError as error:
                passed, detail = False, str(error)
        seconds = time.time() - start
        failed += not passed
        rows.append((file_name, size, "passed" if passed else "FAILED", f"{seconds:.0f}", detail))
        print(f"{'passed' if passed else 'FAILED'} {file_name}: {detail}", flush=True)

    lines = [f"hand-off views of {module} from {args.db}", ""]
    lines.append(f"{'file':<28} {'bytes':>11} {'result':<7} {'s':>4}  check")
    for file_name, size, result, seconds, detail in rows:
        lines.append(f"{file_name:<28} {size:>11} {result:<7} {seconds:>4}  {detail}")
    lines += ["", f"{len(rows) - failed} of {len(rows)} views pass"]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views_check {module}: {len(rows) - failed} of {len(rows)} views pass, report in {args.report}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
