#!/usr/bin/env python3
# ============================================================================
# damage.py : netlist with one cell output tied off
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK"}


def fail(message):
    print(f"damage: {message}")
    sys.exit(1)


def read_instances(text, module):
    match = re.search(rf"^module\s+{module}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {module}")
    instances = []
    for found in INSTANCE.finditer(text, match.start(), match.end()):
        master, name, body = found.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
        instances.append({"master": master, "name": name.strip(), "pins": pins,
                          "start": found.start(), "end": found.end()})
    return match, instances


def buffered(port, instances):
    """The port's net and every net that a chain of buffers copies it to."""
    nets = {port}
    grown = True
    while grown:
        grown = False
        for instance in instances:
            if instance["master"].startswith("BUF") and instance["pins"].get("A") in nets:
                output = instance["pins"].get("Y")
                if output and output not in nets:
                    nets.add(output)
                    grown = True
    return nets


def main():
    parser = argparse.ArgumentParser(description="tie off one cell output of a netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", default="", help="regular expression on the instance name")
    parser.add_argument("--reads", default="", help="ports, comma-separated, that the cell reads, also through buffers")
    parser.add_argument("--value", choices=("0", "1"), default="0")
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as channel:
        text = channel.read()
    module, instances = read_instances(text, arguments.module)

    candidates = [instance for instance in instances if not instance["master"].startswith("BUF")
                  and OUTPUTS & set(instance["pins"])]
    if arguments.instance:
        candidates = [instance for instance in candidates if re.search(arguments.instance, instance["name"])]
    for port in filter(None, arguments.reads.split(",")):
        nets = buffered(port, instances)
        candidates = [instance for instance in candidates
                      if any(net in nets for pin, net in instance["pins"].items() if pin not in OUTPUTS)]
    if not candidates:
        fail(f"no cell in {arguments.module} matches")
    victim = sorted(candidates, key=lambda instance: instance["name"])[0]

    pin = next(pin for pin in victim["pins"] if pin in OUTPUTS)
    net = victim["pins"][pin]
    if not net:
        fail(f"{victim['name']} pin {pin} is unconnected")

    # The output pin is left open and its net driven by a constant instead.
    block = text[victim["start"]:victim["end"]]
    block = PIN.sub(lambda found: f".{pin}()" if found.group(1) == pin else found.group(0), block)
    ending = module.end() - len("endmodule")
    damaged = (text[:victim["start"]] + block + text[victim["end"]:ending]
               + f"  assign {net} = 1'b{arguments.value};\n" + text[ending:])
    with open(arguments.out, "w") as channel:
        channel.write(damaged)
    print(f"damage: {victim['master']} {victim['name']} pin {pin}, net {net} tied to {arguments.value}")


if __name__ == "__main__":
    main()
