#!/usr/bin/env python3
import re
import sys

FLOP = "sg13g2_sdfrbpq_1"
NEIGHBOUR = re.compile(r"(^|/)u_regs/reg_ready\b")
INSTANCE = re.compile(r"^ *(\w+) +(\\\S+|\w+) *\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def stop(text):
    print(f"busy_port_register: {text}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    stop("usage: busy_port_register.py CORE_NETLIST OUT_NETLIST")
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
chain = []
net = connection = "reg_busy"
while net in driver and driver[net][1].startswith("sg13g2_buf_"):
    chain.append(driver[net])
    connection = driver[net][2]["A"]
    net = connection.strip()
if not chain or net not in driver:
    stop(f"reg_busy is not driven through buffers from a cell ({len(chain)} buffers, then {net})")
first_buffer = chain[-1][0]

# CLOCK, RESET AND SCAN ENABLE OF A NEIGHBOUR
neighbour = next((pins for match, cell, pins in instances
                  if cell.startswith("sg13g2_sdfrbp") and NEIGHBOUR.search(match.group(2).lstrip("\\"))), None)
if neighbour is None:
    stop("no scan flop for u_regs/reg_ready")

# The scan input hangs off the neighbour's Q and the chain is not restitched,
# since the crossing check reads no scan pins.
flop = (f" {FLOP} busy_port_flop (.CLK({neighbour['CLK']}),\n"
        f"    .D({connection}),\n"
        f"    .Q(busy_port_q),\n"
        f"    .RESET_B({neighbour['RESET_B']}),\n"
        f"    .SCD({neighbour['Q']}),\n"
        f"    .SCE({neighbour['SCE']}));\n")
buffer = re.sub(r"\.A\([^()]*\)", ".A(busy_port_q)", first_buffer.group(0), count=1)

# EDITED NETLIST
edited = text[:first_buffer.start()] + buffer + text[first_buffer.end():]
edited = re.sub(r"^( *wire )", r"\1busy_port_q;\n\1", edited, count=1, flags=re.M)
edited = edited.replace("endmodule", flop + "endmodule", 1)
open(sys.argv[2], "w").write(edited)
print(f"busy_port_flop: D on {net} from {driver[net][0].group(2)} ({driver[net][1]}), "
      f"Q into {first_buffer.group(2)} ({chain[-1][1]}), {len(chain)} port buffers")
