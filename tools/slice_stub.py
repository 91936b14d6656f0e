#!/usr/bin/env python3
# Slice black box

import json
import sys

ports_file, module = sys.argv[1], sys.argv[2]
ports = json.load(open(ports_file))["modules"][module]["ports"]

lines = []
for name, port in ports.items():
    width = len(port["bits"])
    low = port.get("offset", 0)
    if width == 1 and low == 0:
        span = ""
    elif port.get("upto", 0):
        span = f"[{low}:{low + width - 1}] "
    else:
        span = f"[{low + width - 1}:{low}] "
    lines.append(f"  {port['direction']} wire {span}{name}")

print(f"// Ports of {module}, written by tools/slice_stub.py for the top's synthesis")
print(f"module {module} (")
print(",\n".join(lines))
print(");")
print("endmodule")
