#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def root(net, drivers):
    """The net behind a chain of buffers and inverters, and the parity of the chain."""
    seen = set()
    inverted = False
    while net in drivers and net not in seen:
        seen.add(net)
        master, pins = drivers[net]
        if re.match(r"INVx", master):
            inverted = not inverted
        elif not re.match(r"BUFx", master):
            break
        net = pins["A"]
    return net, inverted


def main():
    source, target, pattern = sys.argv[1:]
    text = open(source).read()

    # NETLIST
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name.lstrip("\\")] = (master, pins, match.span())
        for output in ("Y", "GCLK"):
            if output in pins:
                drivers[pins[output]] = (master, pins)

    # COPIES
    # A copy is named after its original with a number appended, and must
    # take its clock, enable and test enable from the same nets as the
    # original, through buffers and inverter pairs alone.
    copies = []
    for name, (master, pins, span) in instances.items():
        found = re.fullmatch(r"(.*)_\d+", name)
        if not found or not re.fullmatch(pattern, master) or found.group(1) not in instances:
            continue
        original = instances[found.group(1)]
        for pin in ("CLK", "ENA", "SE"):
            if root(pins[pin], drivers) != root(original[1][pin], drivers):
                sys.exit(f"{source}: {name}/{pin} does not share its source with {found.group(1)}")
        copies.append((span, pins["GCLK"], original[1]["GCLK"]))

    # MERGE
    for span, _, _ in sorted(copies, reverse=True):
        text = text[:span[0]] + text[span[1]:]
    for _, copy_net, original_net in copies:
        text = re.sub(rf"\(\s*{re.escape(copy_net)}\s*\)", f"({original_net})", text)
    with open(target, "w") as out:
        out.write(text)
    print(f"{target}: {len(copies)} clock gate copies merged into their originals")


if __name__ == "__main__":
    main()
