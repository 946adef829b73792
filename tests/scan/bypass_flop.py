# ==============================================================================
# bypass_flop.py : netlist with one scan flop taken out of its chain
# ==============================================================================

# Usage: bypass_flop.py NETLIST OUTPUT

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    source, output = sys.argv[1:3]
    with open(source) as stream:
        text = stream.read()

    flops = {}
    buffer_input = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if master.startswith("SDFH"):
            flops[name] = (match, pins)
        elif re.match(r"(BUF|HB)", master) and "A" in pins and "Y" in pins:
            buffer_input[pins["Y"]] = pins["A"]

    def origin(net):
        for _ in range(100):
            if net not in buffer_input:
                return net
            net = buffer_input[net]
        sys.exit("buffer loop at " + net)

    by_output = {pins["QN"]: name for name, (_, pins) in flops.items() if "QN" in pins}
    predecessor = {}
    for name, (_, pins) in flops.items():
        driver = by_output.get(origin(pins.get("SI", "")))
        if driver is not None:
            predecessor[name] = driver

    # Flops A, B and C in a row: C then shifts from A, so that B's chain is one
    # flop short.
    for last, middle in sorted(predecessor.items()):
        first = predecessor.get(middle)
        if first is None:
            continue
        match, pins = flops[last]
        body = match.group(0)
        new_body, count = re.subn(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)",
                                  lambda _: ".SI(" + flops[first][1]["QN"] + " )", body)
        if count != 1:
            sys.exit("cannot rewrite the scan input of " + last)
        text = text[:match.start()] + new_body + text[match.end():]
        with open(output, "w") as stream:
            stream.write(text)
        print("bypassed " + middle + ": " + last + " now shifts from " + first)
        return
    sys.exit("no three scan flops in a row found")


if __name__ == "__main__":
    main()
