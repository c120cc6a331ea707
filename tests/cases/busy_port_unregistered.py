#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+|\w+) *\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def stop(text):
    print(f"busy_port_unregistered: {text}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    stop("usage: busy_port_unregistered.py CORE_NETLIST OUT_NETLIST")
text = open(sys.argv[1]).read()
if text.count("\nmodule ") + text.startswith("module ") != 1:
    stop("the core netlist must hold one module")

# PORT BUFFER CHAIN
instances = [(m, m.group(1), dict(PIN.findall(m.group(3)))) for m in INSTANCE.finditer(text)]
driver = {}
for match, cell, pins in instances:
    for pin in ("X", "Y", "Q"):
        if pin in pins:
            driver[pins[pin].strip()] = (match, cell, pins)
buffers = 0
net = "reg_busy"
while net in driver and driver[net][1].startswith("sg13g2_buf_"):
    buffers += 1
    net = driver[net][2]["A"].strip()
if net not in driver or "dfrbp" not in driver[net][1]:
    stop(f"reg_busy is not driven through buffers from a register ({buffers} buffers, then {net})")

# The register gives way to a buffer from its D to its Q, which is the port's
# drive before the register was added.
match, cell, pins = driver[net]
buffer = f" sg13g2_buf_1 {match.group(2)} (.A({pins['D'].strip()}),\n    .X({pins['Q'].strip()}));"
open(sys.argv[2], "w").write(text[:match.start()] + buffer + text[match.end():])
print(f"busy_port_unregistered: {match.group(2)} ({cell}) replaced by a buffer from {pins['D'].strip()} "
      f"to {pins['Q'].strip()}, {buffers} port buffers")
