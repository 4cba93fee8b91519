#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports turned into wires, for eqcheck."""

import re
import sys


def main():
    netlist, top, *ports = sys.argv[1:]
    text = open(netlist).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text).start()
    header_end = text.index(";", start)
    header = text[start:header_end]
    body = text[header_end:]
    for port in ports:
        name = r"\s*\\?" + re.escape(port) + r"\s*"
        header, count = re.subn(r"," + name + r"(?=[,)])", "", header, count=1)
        if not count:
            header = re.sub(r"\(" + name + r",?", "(", header, count=1)
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
        if not count:
            sys.exit(f"strip_ports: no output {port} in {top}")
    sys.stdout.write(text[:start] + header + body)


if __name__ == "__main__":
    main()
