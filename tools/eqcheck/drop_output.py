#!/usr/bin/env python3
"""Copy a netlist with one output of its top module turned into a plain wire."""
import re
import sys

netlist, top, port, copy = sys.argv[1:]
text = open(netlist).read()

start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
if not start:
    sys.exit(f"{netlist}: no module {top}")
header_end = text.index(";", start.end())
header = text[start.end():header_end]
names = [name.strip() for name in header.rstrip(") \n").split(",")]
if port not in names:
    sys.exit(f"{netlist}: {top} has no port {port}")
names.remove(port)
body_end = text.index("endmodule", header_end)
body = text[header_end:body_end]

# The declaration keeps its range and becomes a wire, so the drivers stay connected.
body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
if count != 1:
    sys.exit(f"{netlist}: no single output declaration of {port}")

header = "\n    " + ", ".join(names) + ")"
open(copy, "w").write(text[:start.end()] + header + body + text[body_end:])
