#!/usr/bin/env python3
# ============================================================================
# pin_table.py : LEF abstract pins by edge and layer
# ============================================================================

import argparse
import glob
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

EDGES = ["west", "north", "east", "south", "area"]

# A pin shape drawn from the outline inward starts exactly on it. The
# tolerance only absorbs the rounding of coordinates written with 3 decimals.
TOLERANCE = 0.0005

# Top-level blocks of a LEF that end on "END <keyword>" or "END <name>"
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Tokens:
    def __init__(self, path, shown):
        self.shown = shown
        self.items = []
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                line = line.split("#", 1)[0]
                line = line.replace(";", " ; ")
                self.items.extend((word, number) for word in line.split())
        self.index = 0

    def fail(self, message, line=None):
        raise LefError(f"{self.shown}:{self.line() if line is None else line}: {message}")

    def done(self):
        return self.index >= len(self.items)

    def peek(self):
        return None if self.done() else self.items[self.index][0]

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def next(self, inside):
        if self.done():
            self.fail(f"file ends inside {inside}")
        word = self.items[self.index][0]
        self.index += 1
        return word

    def statement(self, inside):
        words = []
        while True:
            word = self.next(inside)
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, inside, closing):
        while True:
            word = self.next(inside)
            if word == "END" and self.peek() == closing:
                self.index += 1
                return


def number(tokens, text, what, line):
    try:
        return float(text)
    except ValueError:
        tokens.fail(f"{what}: '{text}' is not a number", line)


def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        line = tokens.line()
        word = tokens.next(f"a PORT of pin {pin}")
        if word == "END":
            if not shapes:
                tokens.fail(f"pin {pin} has a PORT without a shape", line)
            return shapes
        words = tokens.statement(f"a PORT of pin {pin}")
        if word == "LAYER":
            if not words:
                tokens.fail(f"pin {pin}: LAYER without a name", line)
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"pin {pin}: {word} before any LAYER", line)
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = [number(tokens, text, f"pin {pin} {word}", line) for text in words]
            if (word == "RECT" and len(values) != 4) or len(values) < 4 or len(values) % 2:
                tokens.fail(f"pin {pin}: {word} with {len(values)} coordinates", line)
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys), line))
        elif word == "VIA":
            tokens.fail(f"pin {pin}: a VIA in a PORT is not read", line)
        elif word != "CLASS":
            tokens.fail(f"pin {pin}: unknown PORT statement {word}", line)


def read_pin(tokens, name, start):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "ports": 0, "line": start}
    while True:
        line = tokens.line()
        word = tokens.next(f"pin {name}")
        if word == "END":
            closing = tokens.next(f"pin {name}")
            if closing != name:
                tokens.fail(f"pin {name} closes as END {closing}", line)
            break
        if word == "PORT":
            pin["shapes"].extend(read_port(tokens, name))
            pin["ports"] += 1
            continue
        words = tokens.statement(f"pin {name}")
        if word == "DIRECTION" and words:
            pin["direction"] = words[0].lower()
        elif word == "USE" and words:
            pin["use"] = words[0].upper()
    if pin["ports"] == 0:
        tokens.fail(f"pin {name} has no PORT", start)
    if pin["direction"] is None:
        tokens.fail(f"pin {name} has no DIRECTION", start)
    return pin


def read_macro(tokens, name, start):
    macro = {"name": name, "size": None, "pins": []}
    while True:
        line = tokens.line()
        word = tokens.next(f"macro {name}")
        if word == "END":
            closing = tokens.next(f"macro {name}")
            if closing != name:
                tokens.fail(f"macro {name} closes as END {closing}", line)
            break
        if word == "PIN":
            pin_name = tokens.next(f"macro {name}")
            macro["pins"].append(read_pin(tokens, pin_name, line))
        elif word == "OBS":
            skip_obs(tokens, name)
        else:
            words = tokens.statement(f"macro {name}")
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    tokens.fail(f"macro {name}: SIZE reads '{' '.join(words)}'", line)
                macro["size"] = (number(tokens, words[0], "SIZE", line), number(tokens, words[2], "SIZE", line))
    if macro["size"] is None:
        tokens.fail(f"macro {name} has no SIZE", start)
    if not macro["pins"]:
        tokens.fail(f"macro {name} has no PIN", start)
    return macro


def skip_obs(tokens, name):
    while True:
        word = tokens.next(f"the OBS of macro {name}")
        if word == "END":
            return
        tokens.statement(f"the OBS of macro {name}")


def read_lef(path, shown):
    tokens = Tokens(path, shown)
    macros = []
    while not tokens.done():
        line = tokens.line()
        word = tokens.next("the library")
        if word == "END":
            closing = tokens.next("the library")
            if closing != "LIBRARY":
                tokens.fail(f"END {closing} outside any block", line)
            break
        if word == "MACRO":
            name = tokens.next("the library")
            macros.append(read_macro(tokens, name, line))
        elif word in KEYWORD_BLOCKS:
            tokens.skip_block(word, word)
        elif word in NAMED_BLOCKS:
            tokens.skip_block(word, tokens.next(word))
        else:
            tokens.statement("the library")
    if len(macros) != 1:
        raise LefError(f"{shown}: {len(macros)} MACRO blocks, one expected")
    return macros[0]


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

def shape_edges(shape, width, height):
    layer, x0, y0, x1, y1, line = shape
    edges = set()
    if x0 <= TOLERANCE:
        edges.add("west")
    if x1 >= width - TOLERANCE:
        edges.add("east")
    if y0 <= TOLERANCE:
        edges.add("south")
    if y1 >= height - TOLERANCE:
        edges.add("north")
    return edges


# Supply pins of an abstract are straps over the core, on no edge, and are
# listed as "area".
def place_pin(pin, macro, path):
    width, height = macro["size"]
    touched = set()
    for shape in pin["shapes"]:
        layer, x0, y0, x1, y1, line = shape
        if x0 < -TOLERANCE or y0 < -TOLERANCE or x1 > width + TOLERANCE or y1 > height + TOLERANCE:
            raise LefError(f"{path}:{line}: pin {pin['name']} has a shape outside the {width:g} x {height:g} um outline")
        edges = shape_edges(shape, width, height)
        if len(edges) > 1:
            raise LefError(f"{path}:{line}: pin {pin['name']} sits on a corner ({', '.join(sorted(edges))})")
        touched |= edges or {"inside"}
    if len(touched) == 1 and "inside" not in touched:
        return touched.pop()
    if pin["use"] in ("POWER", "GROUND"):
        return "area"
    raise LefError(f"{path}:{pin['line']}: pin {pin['name']} lies on no single edge ({', '.join(sorted(touched))})")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def table_rows(macro, path):
    groups = {}
    for pin in macro["pins"]:
        edge = place_pin(pin, macro, path)
        layers = ", ".join(sorted({shape[0] for shape in pin["shapes"]}))
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        key = (base, pin["direction"], edge, layers)
        group = groups.setdefault(key, {"bits": [], "shapes": []})
        group["bits"].append(bit)
        group["shapes"].extend(pin["shapes"])

    rows = []
    for (base, direction, edge, layers), group in groups.items():
        bits = group["bits"]
        if len(set(bits)) != len(bits):
            raise LefError(f"{path}: pin {base} is given more than once")
        name = base if None in bits else f"{base}[{bit_ranges(bits)}]"
        shapes = group["shapes"]
        x0 = min(shape[1] for shape in shapes)
        y0 = min(shape[2] for shape in shapes)
        x1 = max(shape[3] for shape in shapes)
        y1 = max(shape[4] for shape in shapes)
        if edge in ("north", "south"):
            start, span = x0, f"{x0:.3f} to {x1:.3f}"
        elif edge in ("west", "east"):
            start, span = y0, f"{y0:.3f} to {y1:.3f}"
        else:
            start, span = y0, f"{len(shapes)} shapes, x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f}"
        rows.append((EDGES.index(edge), layers, start, name,
                     [name, str(len(bits)), direction, edge, layers, span]))
    rows.sort(key=lambda row: row[:4])
    return [row[4] for row in rows]


def rst_table(header, rows):
    widths = [max(len(cells[column]) for cells in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for cells in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def render(lef, run, source, banner, shown=None):
    shown = shown or lef
    macro = read_lef(lef, shown)
    rows = table_rows(macro, shown)
    header = ["Pin", "Bits", "Direction", "Edge", "Layer", "Span (um)"]
    lines = [
        f".. generated by flow/pin_table.py from {source or shown}, run {run}",
        ".. " + "=" * 76,
        f".. {banner} : {macro['name']} pins by edge and layer",
        ".. " + "=" * 76,
        "",
    ]
    lines.extend(rst_table(header, rows))
    return macro, rows, "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Each damaged case carries "# expect: MESSAGE" and must fail with it. A
# case with a .rst beside it must pass and give exactly that file.
def selftest(folder):
    cases = sorted(glob.glob(os.path.join(folder, "pin_table_*.lef")))
    if not cases:
        print(f"FAIL pin_table: no cases under {folder}")
        return 1
    failed = 0
    for case in cases:
        name = os.path.basename(case)[:-4]
        relative = os.path.relpath(case, ROOT)
        wanted_file = case[:-4] + ".rst"
        with open(case) as channel:
            expect = re.findall(r"^# expect: (.+)$", channel.read(), re.MULTILINE)
        try:
            macro, rows, text = render(case, "self-test", None, os.path.basename(wanted_file), relative)
            outcome, detail = "pass", f"{len(rows)} rows"
        except LefError as error:
            outcome, detail = "fail", str(error)

        if os.path.exists(wanted_file):
            with open(wanted_file) as channel:
                wanted = channel.read()
            if outcome != "pass":
                print(f"FAIL {name}: failed on a sound input: {detail}")
                failed += 1
            elif text != wanted:
                print(f"FAIL {name}: the table differs from {os.path.relpath(wanted_file, ROOT)}")
                failed += 1
            else:
                print(f"PASS {name}: {detail}, as in {os.path.relpath(wanted_file, ROOT)}")
        elif not expect:
            print(f"FAIL {name}: no expect line and no expected table")
            failed += 1
        elif outcome == "pass":
            print(f"FAIL {name}: passed on a bad input ({detail})")
            failed += 1
        elif expect[0] not in detail:
            print(f"FAIL {name}: failed without \"{expect[0]}\": {detail}")
            failed += 1
        else:
            print(f"PASS {name}: failed with \"{detail}\"")
    print(f"pin_table: {len(cases) - failed} of {len(cases)} cases behaved")
    return 1 if failed else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pins of a LEF abstract by edge and layer, as an RST table.")
    parser.add_argument("lef", nargs="?", help="LEF abstract with one MACRO")
    parser.add_argument("--run", help="run that made the LEF, for the first line")
    parser.add_argument("--source", help="how the LEF is named in the first line, instead of its path")
    parser.add_argument("--output", help="RST file to write; standard output without it")
    parser.add_argument("--selftest", action="store_true", help="run the pin_table_*.lef cases")
    parser.add_argument("--cases", default=CASES, help="folder of the self-test cases (tests/cases)")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.cases)
    if not args.lef or not args.run:
        parser.error("a LEF and --run are needed")
    try:
        banner = os.path.basename(args.output) if args.output else "pins"
        macro, rows, text = render(args.lef, args.run, args.source, banner)
    except (LefError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1
    if not args.output:
        sys.stdout.write(text)
        return 0

    # The table is written whole or not at all, so a failed run leaves the
    # last good one in place.
    with open(args.output + ".tmp", "w") as channel:
        channel.write(text)
    os.replace(args.output + ".tmp", args.output)
    supply = sum(1 for pin in macro["pins"] if pin["use"] in ("POWER", "GROUND"))
    width, height = macro["size"]
    print(f"pin_table: {macro['name']} {width:g} x {height:g} um, {len(macro['pins']) - supply} signal "
          f"and {supply} supply pins in {len(rows)} rows, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
