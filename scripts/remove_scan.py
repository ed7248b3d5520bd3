#!/usr/bin/env python3

import argparse
import re
import sys


def top_module(text, top):
    header = re.compile(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_scan: module {top} not found")
    end = text.find("endmodule", match.end())
    return match, end


def drop_outputs(text, top, ports):
    match, end = top_module(text, top)
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_scan: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    header = match.group(0).replace(match.group(1), kept)
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_scan: output {port} of {top} is not declared once")
    return text[:match.start()] + header + body + text[end:]


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("remove_scan: unbalanced parentheses")


def reconnect(text, top, connection):
    target, net = connection.split("=", 1)
    instance, pin = target.rsplit(".", 1)
    match, end = top_module(text, top)
    found = re.compile(r"\s\\?" + re.escape(instance) + r"\s*\(").search(text, match.end(), end)
    if not found:
        sys.exit(f"remove_scan: instance {instance} not found in {top}")
    instance_end = closing(text, found.end() - 1)
    pin_match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, found.end(), instance_end)
    if not pin_match:
        sys.exit(f"remove_scan: {instance} has no pin {pin}")
    pin_end = closing(text, pin_match.end() - 1)
    return text[:pin_match.end()] + net + text[pin_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a structural netlist with the scan wiring of its top taken off.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], help="an output that becomes a wire")
    parser.add_argument("--connect", action="append", default=[], metavar="INSTANCE.PIN=NET",
                        help="put a pin back on the net that the RTL gives it, as for the scan inputs of a stitched block")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    if args.port:
        text = drop_outputs(text, args.top, args.port)
    for connection in args.connect:
        text = reconnect(text, args.top, connection)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
