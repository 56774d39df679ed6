#!/usr/bin/env python3
# sign-off's mutant of bank port 2: the rotation match of rd_hit stuck at 1, so bank 2
# reads for every point of a gain or overlap-add step (stuck at 0 for the run that must fail)
import re
import sys

stuck = sys.argv[1]
sequencer_source, agu_source, butterfly_source, cmul_source, booth_sum_source, mac_source = sys.argv[2:8]
bank_port_source, units_path, gold_path, mutated_path = sys.argv[8:12]
if stuck not in ("0", "1"):
    sys.exit(f"bank-read-hit proof: stuck value {stuck!r} is neither 0 nor 1")


def take(text, old, new, source):
    if text.count(old) != 1:
        sys.exit(f"bank-read-hit proof: expected one match of {old!r} in {source}")
    return text.replace(old, new)


# Each gated clock becomes the core clock with its gate's enable, which is what the
# latch-based gate passes at a rising edge. The units' own assertions are left out, as
# sign-off leaves them out of its mutants.
def prepare(source):
    text = open(source).read()
    text, count = re.subn(r"\n  always_ff @\(posedge clk\) begin\n    \w+: assert .*?\n  end\n", "\n", text,
                          flags=re.S)
    text, more = re.subn(r"\n  \w+: assert property \(.*?\);\n", "\n", text, flags=re.S)
    if "assert" in text:
        sys.exit(f"bank-read-hit proof: an assertion is left in {source}")
    text = re.sub(r"(\n  input  logic +clk,\n)", r"\1  input  logic clock_enable,\n", text, count=1)
    if "clock_enable" not in text:
        sys.exit(f"bank-read-hit proof: no clk port in {source}")
    text = text.replace("@(posedge clk", "@(posedge clk iff clock_enable")
    return text


# the butterfly and the MAC give out the cycle in which they load bank read data
butterfly = prepare(butterfly_source)
butterfly = take(butterfly, "  output logic             busy\n);\n", """  output logic             busy,
  output logic             bank_sample
);
""", butterfly_source)
butterfly = take(butterfly, "\nendmodule\n", """
  assign bank_sample = valid_q[1];

endmodule
""", butterfly_source)

mac = prepare(mac_source)
mac = take(mac, "  output logic             busy\n);\n", """  output logic             busy,
  output logic             bank_sample,
  output logic [1:0]       bank_sample_rot
);
""", mac_source)
mac = take(mac, "\nendmodule\n", """
  assign bank_sample = valid_q[1];
  assign bank_sample_rot = rot_q[1];

endmodule
""", mac_source)

# the multipliers reach no comparison, so they keep the ungated clock
multipliers = open(cmul_source).read() + open(booth_sum_source).read()
open(units_path, "w").write(prepare(sequencer_source) + prepare(agu_source) + butterfly + multipliers + mac)

bank_port = prepare(bank_port_source)
open(gold_path, "w").write(take(bank_port, "module bank_port #(", "module bank_port_gold #(", bank_port_source))

mutated = take(bank_port, "module bank_port #(", "module bank_port_mutated #(", bank_port_source)
mutated = take(mutated, "(pass_mode || rd_rot == BANK)", f"(pass_mode || 1'b{stuck})", bank_port_source)
open(mutated_path, "w").write(mutated)
