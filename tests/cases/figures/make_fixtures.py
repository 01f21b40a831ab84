#!/usr/bin/env python3
# ============================================================================
# make_fixtures.py : RC fixture cut from a routed partition
# ============================================================================
# Writes rc_part.def. Its parasitics are extracted at test time by
# extract_fixture.tcl, and tamper_spef.py makes the faulty copy.
# ============================================================================

import argparse
import csv
import re
from pathlib import Path

HERE = Path(__file__).resolve().parent

LONG_NETS = 24
SHORT_NETS = 6
MAX_PINS = 6


def bare(name):
    return name.replace("\\", "")


def pick_nets(table):
    """Every k-th net over 20 um and a few short ones, in name order, so that
    the choice repeats on the same data. Wide nets are dropped later."""
    with open(table) as channel:
        rows = sorted(csv.DictReader(channel), key=lambda row: row["net"])
    long_rows = [row for row in rows if float(row["length_um"]) > 20.0]
    short_rows = [row for row in rows if 2.0 < float(row["length_um"]) <= 20.0]
    chosen = long_rows[::max(1, len(long_rows) // LONG_NETS)]
    chosen += short_rows[::max(1, len(short_rows) // SHORT_NETS)]
    return [row["net"] for row in chosen]


def read_def(path):
    sections = {}
    header = []
    current = None
    with open(path) as channel:
        for line in channel:
            word = line.split(" ", 1)[0].strip()
            if current is None and word in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS"):
                current = word
                sections[current] = []
            elif current and line.startswith(f"END {current}"):
                current = None
            elif current:
                sections[current].append(line)
            elif word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                header.append(line)
    return header, sections


def blocks(lines):
    """DEF items: each starts with '- ' and ends with ';'."""
    block = []
    for line in lines:
        if line.lstrip().startswith("- ") and block:
            yield block
            block = []
        block.append(line)
    if block:
        yield block


def main():
    parser = argparse.ArgumentParser(description="Cut RC fixtures from a routed partition.")
    parser.add_argument("--def", dest="def_file", required=True, help="6_final.def of csm_part")
    parser.add_argument("--table", required=True, help="net table of flow/rc_correlation.tcl")
    args = parser.parse_args()

    wanted = set(pick_nets(args.table))
    header, sections = read_def(args.def_file)

    # Nets without ports, and the cells they reach
    nets = []
    instances = set()
    for block in blocks(sections["NETS"]):
        name = block[0].split()[1]
        if bare(name) not in wanted:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", "".join(block).split(" + ", 1)[0])
        if "PIN" in connections or len(connections) > MAX_PINS:
            wanted.discard(bare(name))
            continue
        instances.update(connections)
        nets.append(block)
    components = [block for block in blocks(sections["COMPONENTS"]) if block[0].split()[1] in instances]

    lines = ["# Cut from the routed csm_part by tests/cases/figures/make_fixtures.py\n"]
    lines += header
    lines.append(f"VIAS {len(list(blocks(sections['VIAS'])))} ;\n")
    lines += sections["VIAS"] + ["END VIAS\n"]
    lines.append(f"NONDEFAULTRULES {len(list(blocks(sections['NONDEFAULTRULES'])))} ;\n")
    lines += sections["NONDEFAULTRULES"] + ["END NONDEFAULTRULES\n"]
    lines.append(f"COMPONENTS {len(components)} ;\n")
    lines += [line for block in components for line in block] + ["END COMPONENTS\n"]
    lines.append(f"NETS {len(nets)} ;\n")
    lines += [line for block in nets for line in block] + ["END NETS\n", "END DESIGN\n"]
    (HERE / "rc_part.def").write_text("".join(lines))

    print(f"make_fixtures: {len(nets)} nets, {len(components)} cells")


if __name__ == "__main__":
    main()
