#!/usr/bin/env python3
"""Copy of a netlist with one scan connection changed, for the shift check's failing runs."""

import argparse
import re
import sys


def find_instance(text, name):
    """Span of the pin list of one instance, from its name to the closing semicolon."""
    match = re.search(r"(?<=\s)" + re.escape(name) + r"\s+\(", text)
    if not match:
        sys.exit(f"break_netlist: no instance {name}")
    end = text.index(";", match.end())
    return match.end(), end


def pin_net(text, span, pin):
    match = re.compile(r"\.%s\(([^)]*)\)" % pin).search(text, span[0], span[1])
    if not match:
        sys.exit(f"break_netlist: no pin {pin} in the instance at offset {span[0]}")
    return match


def set_pin(text, name, pin, net):
    span = find_instance(text, name)
    match = pin_net(text, span, pin)
    return text[:match.start(1)] + net + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("fault", choices=("swap-si", "si-from-d", "tie-se"))
    parser.add_argument("flops", nargs="+", help="instance names as in the netlist, with their backslash")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    first = arguments.flops[0]
    if arguments.fault == "swap-si":
        if len(arguments.flops) != 2:
            sys.exit("break_netlist: swap-si takes two flops")
        second = arguments.flops[1]
        first_net = pin_net(text, find_instance(text, first), "SI").group(1)
        second_net = pin_net(text, find_instance(text, second), "SI").group(1)
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        change = f"{first}.SI on {second_net}, {second}.SI on {first_net}"
    elif arguments.fault == "si-from-d":
        data_net = pin_net(text, find_instance(text, first), "D").group(1)
        text = set_pin(text, first, "SI", data_net)
        change = f"{first}.SI on its own D net {data_net}"
    else:
        text = set_pin(text, first, "SE", "1'b0")
        change = f"{first}.SE tied to 0"

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"break_netlist: {change}")


if __name__ == "__main__":
    main()
