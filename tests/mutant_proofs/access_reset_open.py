#!/usr/bin/env python3
# the memory port's access gate without reset_open_q in its enable (without read_q != 4'd0
# for the run that must fail)
import re
import sys

term, mem_port_source, clock_gate_source, gold_path, mutated_path = sys.argv[1:6]
terms = {"reset_open": "reset_open_q || ", "read": " || read_q != 4'd0"}
if term not in terms:
    sys.exit(f"access-reset-open proof: term {term!r} is neither reset_open nor read")
if "sg13g2_slgcp_1" not in open(clock_gate_source).read():
    sys.exit(f"access-reset-open proof: {clock_gate_source} no longer holds the latch-based gate")


def take(text, old, new, source):
    if text.count(old) != 1:
        sys.exit(f"access-reset-open proof: expected one match of {old!r} in {source}")
    return text.replace(old, new)


# A latch-based gate passes a rising edge exactly when its enable is high before the
# edge, so clk_access becomes clk with that enable. scan_en opens the gate in both copies.
mem_port = open(mem_port_source).read()
mem_port, count = re.subn(r"\n  clock_gate u_gate_access \(.*?\n  \);\n", "\n", mem_port, flags=re.S)
if count != 1:
    sys.exit(f"access-reset-open proof: expected one access gate in {mem_port_source}")
if "@(posedge clk_access" not in mem_port:
    sys.exit(f"access-reset-open proof: nothing on clk_access in {mem_port_source}")
mem_port = mem_port.replace("@(posedge clk_access", "@(posedge clk iff (access_active || scan_en)")

open(gold_path, "w").write(take(mem_port, "module mem_port (", "module mem_port_gold (", mem_port_source))

enable = "  assign access_active = reset_open_q || mem_req || men_q != 4'd0 || read_q != 4'd0 || rvalid_q;\n"
mutated = take(mem_port, "module mem_port (", "module mem_port_mutated (", mem_port_source)
mutated = take(mutated, enable, enable.replace(terms[term], ""), mem_port_source)
open(mutated_path, "w").write(mutated)
