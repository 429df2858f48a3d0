#!/usr/bin/env python3
"""Copy a flat gate netlist without some of its top-level output ports.

usage: drop_ports.py IN.v OUT.v PORT...

The port leaves the module header and its declaration, and every pin that
drove it is left open, so the netlist can be compared with a reference whose
scan outputs were removed.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[2])
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    for port in ports:
        name = re.escape(port)
        declaration = re.compile(rf"^\s*output\s+(\[[^\]]*\]\s*)?{name}\s*;\s*\n", re.M)
        text, found = declaration.subn("", text, count=1)
        if not found:
            sys.exit(f"drop_ports: no output {port} in {source}")
        text = re.sub(rf",\s*{name}(?=\s*[,)])", "", text, count=1)
        text = re.sub(rf"(\.\w+)\(\s*{name}(\[\d+\])?\s*\)", r"\1()", text)
        text = re.sub(rf"^\s*assign\s+{name}(\[\d+\])?\s*=[^;]*;\s*\n", "", text, flags=re.M)
        if re.search(rf"\b{name}\b", text):
            sys.exit(f"drop_ports: {port} is still used in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
