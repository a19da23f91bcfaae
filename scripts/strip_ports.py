#!/usr/bin/env python3
import argparse
import re
import sys


def strip(text, ports):
    for port in ports:
        name = re.escape(port)
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        if not header or not re.search(rf"(?<![\w\\]){name}(?![\w\[])", header.group(1)):
            raise SystemExit(f"port {port} is not in the module header")
        ports_text = re.sub(rf"\s*(?<![\w\\]){name}(?![\w\[])\s*,?", " ", header.group(1))
        ports_text = re.sub(r",\s*$", "", ports_text.rstrip())
        text = text[: header.start(1)] + ports_text + text[header.end(1):]
        text, count = re.subn(rf"\boutput(\s+(?:\[[^\]]*\]\s*)?){name}\s*;", rf"wire\1{port};", text, count=1)
        if count != 1:
            raise SystemExit(f"port {port} has no output declaration")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat gate netlist with some output ports turned into plain wires.")
    parser.add_argument("--port", action="append", required=True, dest="ports", help="an output port to turn into a wire")
    parser.add_argument("netlist", help="flat Verilog netlist")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        sys.stdout.write(strip(source.read(), arguments.ports))


if __name__ == "__main__":
    main()
