#!/usr/bin/env python3
# sign-off's mutant of the gain memory wrapper: wen stuck at 0 in A_REN's '!wen', so the
# macro reads during a host write and its output takes the written word (stuck at 1, the
# run that must fail, never reads)
import re
import sys

stuck = sys.argv[1]
sources = sys.argv[2:10]
units_path, gold_path, mutated_path = sys.argv[10:13]
sequencer_source, agu_source, mac_source, host_bridge_source = sources[0:4]
mem_port_source, sync_source, clock_gate_source, wrapper_source = sources[4:8]
if stuck not in ("0", "1"):
    sys.exit(f"gain-write-through proof: stuck value {stuck!r} is neither 0 nor 1")
if "sg13g2_slgcp_1" not in open(clock_gate_source).read():
    sys.exit(f"gain-write-through proof: {clock_gate_source} no longer holds the latch-based gate")


def take(text, old, new, source):
    if text.count(old) != 1:
        sys.exit(f"gain-write-through proof: expected one match of {old!r} in {source}")
    return text.replace(old, new)


def strip_assertions(text, source):
    text = re.sub(r"\n  always_ff @\(posedge clk\) begin\n    \w+: assert .*?\n  end\n", "\n", text, flags=re.S)
    text = re.sub(r"\n  \w+: assert property \(.*?\);\n", "\n", text, flags=re.S)
    if "assert" in text:
        sys.exit(f"gain-write-through proof: an assertion is left in {source}")
    return text


# A latch-based gate passes a rising edge exactly when its enable is high before the
# edge, so each gated clock becomes its source clock with that enable (scan_en held at 0).
def gate_clock(text, source):
    text = strip_assertions(text, source)
    text = re.sub(r"(\n  input  logic +clk,\n)", r"\1  input  logic clock_enable,\n", text, count=1)
    if "clock_enable" not in text:
        sys.exit(f"gain-write-through proof: no clk port in {source}")
    return text.replace("@(posedge clk", "@(posedge clk iff clock_enable")


def local_gates(text, source, gates, clocks):
    text, count = re.subn(r"\n  clock_gate u_gate_\w+ \(.*?\n  \);\n", "\n", text, flags=re.S)
    if count != gates:
        sys.exit(f"gain-write-through proof: expected {gates} clock gates in {source}")
    for clock, source_clock, enable in clocks:
        if f"@(posedge {clock}" not in text:
            sys.exit(f"gain-write-through proof: nothing on {clock} in {source}")
        text = text.replace(f"@(posedge {clock}", f"@(posedge {source_clock} iff {enable}")
    return strip_assertions(text, source)


# the MAC gives out the cycle in which it loads its operands
mac = gate_clock(open(mac_source).read(), mac_source)
mac = take(mac, "  output logic             busy\n);\n", """  output logic             busy,
  output logic             operand_sample
);
""", mac_source)
mac = take(mac, "\nendmodule\n", """
  assign operand_sample = valid_q[1];

endmodule
""", mac_source)

# the host bridge gives out the cycle in which it takes memory read data, and the memory
# port which memory that read data come from
host_bridge = local_gates(open(host_bridge_source).read(), host_bridge_source, 1,
                          [("clk_status", "clk_free", "status_active"), ("clk_host", "clk_free", "en_host")])
host_bridge = take(host_bridge, "  output logic        irq\n);\n", """  output logic        irq,
  output logic        read_answer
);
""", host_bridge_source)
host_bridge = take(host_bridge, "\nendmodule\n", """
  assign read_answer = answer_mem;

endmodule
""", host_bridge_source)

mem_port = local_gates(open(mem_port_source).read(), mem_port_source, 1, [("clk_access", "clk", "access_active")])
mem_port = take(mem_port, "  output logic [3:0]  host_open\n);\n", """  output logic [3:0]  host_open,
  output logic [1:0]  read_sel
);
""", mem_port_source)
mem_port = take(mem_port, "\nendmodule\n", """
  assign read_sel = sel_q;

endmodule
""", mem_port_source)

units = (gate_clock(open(sequencer_source).read(), sequencer_source)
         + gate_clock(open(agu_source).read(), agu_source)
         + mac + host_bridge + mem_port + open(sync_source).read())
open(units_path, "w").write(units)

# the macro becomes the miter's model, which is given the addressed word
wrapper = gate_clock(open(wrapper_source).read(), wrapper_source)
wrapper = take(wrapper, "  output logic [15:0] rdata\n);\n", """  output logic [15:0] rdata,
  input  logic [15:0] word
);
""", wrapper_source)
wrapper = take(wrapper, "  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (\n", "  gain_macro_model u_macro (\n", wrapper_source)
wrapper = take(wrapper, "    .A_CLK      (clk),\n", """    .A_CLK      (clk),
    .A_CLK_EN   (clock_enable),
    .A_WORD     (word),
""", wrapper_source)

open(gold_path, "w").write(take(wrapper, "module sram_1p_256x16 (", "module sram_gold (", wrapper_source))
mutated = take(wrapper, "module sram_1p_256x16 (", "module sram_mutated (", wrapper_source)
mutated = take(mutated, "    .A_REN      (!wen),\n", f"    .A_REN      (!1'b{stuck}),\n", wrapper_source)
open(mutated_path, "w").write(mutated)
