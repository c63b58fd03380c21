#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# strip_ports.py   Removes output ports from a flat gate netlist
# ------------------------------------------------------------------------------
"""strip_ports.py IN.v OUT.v TOP PORT...

The ports become plain wires, so that eqcheck compares the netlist with a
reference from which gatesyn ref --remove-port took the same outputs."""

import re
import sys


def main():
    source, target, top, *ports = sys.argv[1:]
    text = open(source).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if start is None:
        sys.exit(f"module {top} not found in {source}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    header_end = module.index(");") + 2
    header, body = module[:header_end], module[header_end:]
    for port in ports:
        name = r"\\?" + re.escape(port) + r"\s*"
        header, count = re.subn(r",\s*" + name + r"(?=[,)])", "", header)
        if count == 0:
            header, count = re.subn(r"\(\s*" + name + r",\s*", "(", header)
        if count != 1:
            sys.exit(f"port {port} not found in the header of {top}")
        declaration = r"\boutput(\s+(wire|logic|reg))?(\s*\[[^\]]*\])?\s+\\?" + re.escape(port) + r"\s*;"
        body, count = re.subn(declaration, lambda found: "wire" + (found.group(3) or "") + " " + port + ";", body)
        if count != 1:
            sys.exit(f"output declaration of {port} not found in {top}")

    open(target, "w").write(text[:start.start()] + header + body + text[end:])


if __name__ == "__main__":
    main()
