#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into a wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    modules = re.findall(r"^module\s", text, flags=re.M)
    if len(modules) != 1:
        sys.exit(f"{args.netlist}: expected one module, found {len(modules)}")

    # Port list and declaration
    header_end = text.index(";")
    header, body = text[:header_end], text[header_end:]
    port = re.escape(args.port)
    header, listed = re.subn(rf",\s*{port}(?=\s*[,)])", "", header)
    body, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?{port}\s*;)", r"\1wire\2", body,
                             count=1, flags=re.M)
    if listed != 1 or declared != 1:
        sys.exit(f"{args.netlist}: output {args.port} found {listed} times in the port list and "
                 f"{declared} times as a declaration")
    with open(args.output, "w") as stream:
        stream.write(header + body)


if __name__ == "__main__":
    main()
