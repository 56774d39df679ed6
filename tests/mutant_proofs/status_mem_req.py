#!/usr/bin/env python3
# the host bridge's status gate without mem_req_q in its enable (without en_host for the
# run that must fail), with the units that the extra memory request reaches on clk_seq,
# clk_dp and clk_mac
import re
import sys

term = sys.argv[1]
sources = sys.argv[2:14]
units_path, units_bad_path, cut_path, cut_bad_path, cut_twiddle_path, cut_accumulate_path = sys.argv[14:20]
spi_bad_path, gold_path, mutated_path = sys.argv[20:23]
sequencer_source, agu_source, host_bridge_source, mem_port_source, sync_source, clock_gate_source = sources[0:6]
mac_source, butterfly_source, cmul_source, booth_source, bank_port_source, spi_source = sources[6:12]
terms = {"mem_req": " || mem_req_q", "en_host": "en_host || "}
if term not in terms:
    sys.exit(f"status-mem-req proof: term {term!r} is neither mem_req nor en_host")
if "sg13g2_slgcp_1" not in open(clock_gate_source).read():
    sys.exit(f"status-mem-req proof: {clock_gate_source} no longer holds the latch-based gate")


def take(text, old, new, source):
    if text.count(old) != 1:
        sys.exit(f"status-mem-req proof: expected one match of {old!r} in {source}")
    return text.replace(old, new)


def strip_assertions(text, source):
    text = re.sub(r"\n  always_ff @\(posedge clk\) begin\n    \w+: assert .*?\n  end\n", "\n", text, flags=re.S)
    text = re.sub(r"\n  \w+: assert property \(.*?\);\n", "\n", text, flags=re.S)
    if "assert" in text:
        sys.exit(f"status-mem-req proof: an assertion is left in {source}")
    return text


# A latch-based gate passes a rising edge exactly when its enable is high before the
# edge, so each gated clock becomes its source clock with that enable (scan_en held at 0).
def gate_clock(text, source):
    text = strip_assertions(text, source)
    text = re.sub(r"(\n  input  logic +clk,\n)", r"\1  input  logic clock_enable,\n", text, count=1)
    if "clock_enable" not in text:
        sys.exit(f"status-mem-req proof: no clk port in {source}")
    return text.replace("@(posedge clk", "@(posedge clk iff clock_enable")


def local_gates(text, source, gates, clocks):
    text, count = re.subn(r"\n  clock_gate u_gate_\w+ \(.*?\n  \);\n", "\n", text, flags=re.S)
    if count != gates:
        sys.exit(f"status-mem-req proof: expected {gates} clock gates in {source}")
    for clock, source_clock, enable in clocks:
        if f"@(posedge {clock}" not in text:
            sys.exit(f"status-mem-req proof: nothing on {clock} in {source}")
        text = text.replace(f"@(posedge {clock}", f"@(posedge {source_clock} iff {enable}")
    return strip_assertions(text, source)


# the sequencer gives out whether it is halted
sequencer = gate_clock(open(sequencer_source).read(), sequencer_source)
sequencer = take(sequencer, "  output logic        step_stop\n);\n", """  output logic        step_stop,
  output logic        halted
);
""", sequencer_source)
sequencer = take(sequencer, "\nendmodule\n", """
  assign halted = state_q == Halted;

endmodule
""", sequencer_source)

mem_port = local_gates(open(mem_port_source).read(), mem_port_source, 1, [("clk_access", "clk", "access_active")])

others = gate_clock(open(agu_source).read(), agu_source) + mem_port + open(sync_source).read()
open(units_path, "w").write(sequencer + others)

# the run that must fail leaves owed drops out of the sequencer's gate enable
owed = "  assign en_seq = awake || hop_done_q || hop_dropped_q || drops_owed_q != 2'd0\n"
sequencer_bad = take(sequencer, owed, owed.replace(" || drops_owed_q != 2'd0", ""), sequencer_source)
open(units_bad_path, "w").write(sequencer_bad + others)

butterfly = gate_clock(open(butterfly_source).read(), butterfly_source)
butterfly = take(butterfly, "      .clk   (clk),\n", "      .clk   (clk),\n      .clock_enable(clock_enable),\n", butterfly_source)

# For the two-copy datapath, the butterfly's carry-save trees and the MAC's products are
# cut out and come in as free inputs, which the miter makes equal for equal operands.
cmul = gate_clock(open(cmul_source).read(), cmul_source)
cmul = take(cmul, "module cmul (\n", "module cmul_cut (\n", cmul_source)
cmul = take(cmul, "  output logic signed [34:0] p_im\n);\n", """  output logic signed [34:0] p_im,
  output logic [83:0]        tree_operands,
  input  logic [139:0]       tree_rows
);
""", cmul_source)
trees = cmul[cmul.index("  // the real part subtracts"):cmul.index("  // multiples of W^64")]
cmul = take(cmul, trees, """  assign tree_operands = {y_re_q, y_im_q, re_one_q, re_two_q, re_negative_q,
                          im_one_q, im_two_q, im_negative_q};
  assign {tree_sum_re, tree_carry_re, tree_sum_im, tree_carry_im} = tree_rows;

""", cmul_source)

butterfly = take(butterfly, "module butterfly #(", "module butterfly_cut #(", butterfly_source)
butterfly = take(butterfly, "  output logic             busy\n);\n", """  output logic             busy,
  output logic [NUM_CMUL-1:0][83:0]  tree_operands,
  input  logic [NUM_CMUL-1:0][139:0] tree_rows
);
""", butterfly_source)
butterfly = take(butterfly, "    cmul u_cmul (\n", "    cmul_cut u_cmul (\n", butterfly_source)
butterfly = take(butterfly, "      .p_im  (p_im[u])\n", """      .p_im  (p_im[u]),
      .tree_operands(tree_operands[u]),
      .tree_rows(tree_rows[u])
""", butterfly_source)

mac = gate_clock(open(mac_source).read(), mac_source)
mac = take(mac, "module mac (", "module mac_cut (", mac_source)
mac = take(mac, "  output logic             busy\n);\n", """  output logic             busy,
  output logic [47:0]       product_operands,
  input  logic [3:0][23:0]  products
);
""", mac_source)
mac = take(mac, "        low_q[c] <= 24'(a_q[c] * b_low);\n", "        low_q[c] <= products[2 * c];\n", mac_source)
mac = take(mac, "        high_q[c] <= 24'(a_q[c] * b_high);\n", "        high_q[c] <= products[2 * c + 1];\n", mac_source)
mac = take(mac, "\nendmodule\n", """
  assign product_operands = {a_q[1], a_q[0], b_q};

endmodule
""", mac_source)
others = butterfly + cmul + gate_clock(open(bank_port_source).read(), bank_port_source)
open(cut_path, "w").write(mac + others)

# the run that must fail keeps the MAC's slot tags through a flush
flush = """    end else if (flush) begin
      for (int s = 0; s < 7; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[0] <= slot_valid;
"""
mac_bad = take(mac, flush, """    end else begin
      valid_q[0] <= slot_valid;
""", mac_source)
open(cut_bad_path, "w").write(mac_bad + others)

# The runs that must fail for the butterfly and the MAC alone load a register on a tag
# whose valid flag is clear: the two-multiplier butterfly's first twiddle word, and the
# MAC's accumulators.
two_start = butterfly.index("  end else if (NUM_CMUL == 2) begin : g_two\n")
two_end = butterfly.index("  end else begin : g_one\n")
twiddle = "      if (valid_q[1] && first_of_set(order_q[1][3:0], pass)) begin\n"
two = take(butterfly[two_start:two_end], twiddle, twiddle.replace("valid_q[1] && ", ""), butterfly_source)
open(cut_twiddle_path, "w").write(mac + butterfly[:two_start] + two + butterfly[two_end:] + cmul
                                  + gate_clock(open(bank_port_source).read(), bank_port_source))
accumulate = "    if (valid_q[4]) begin\n      for (int c = 0; c < 2; c++) begin\n        acc_q[c]"
mac_accumulate = take(mac, accumulate, accumulate.replace("valid_q[4]", "valid_q[4] || first_q[4]"), mac_source)
open(cut_accumulate_path, "w").write(mac_accumulate + others)

# the run that must fail loads a read frame's word one SCLK edge after its address
read_load = "  assign read_load = header_done_q && read_frame_q && bit_count_q == 5'd31;\n"
spi = open(spi_source).read()
open(spi_bad_path, "w").write(take(spi, read_load, read_load.replace("5'd31", "5'd24"), spi_source))

host_bridge = local_gates(open(host_bridge_source).read(), host_bridge_source, 1,
                          [("clk_status", "clk_free", "status_active"), ("clk_host", "clk_free", "en_host")])
open(gold_path, "w").write(take(host_bridge, "module host_bridge (", "module host_bridge_gold (", host_bridge_source))

enable = "  assign status_active = en_host || mem_req_q || ring_clear || hop_done || hop_dropped || tx_slip;\n"
mutated = take(host_bridge, "module host_bridge (", "module host_bridge_mutated (", host_bridge_source)
mutated = take(mutated, enable, enable.replace(terms[term], ""), host_bridge_source)
open(mutated_path, "w").write(mutated)
