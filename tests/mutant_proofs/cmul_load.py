#!/usr/bin/env python3
# sign-off's mutant of the butterfly with two multipliers: the load of one unit stuck at 1
# (or at 0 for the run that must fail). Sign-off names it op_valid_q[0], and in its netlist
# it is the register loaded from valid_q[3] alone, op_valid_q[1] here, since Yosys numbers
# the unpacked array from its last element; the proof is run for both units.
import sys

butterfly_source, cmul_source, unit, stuck, gold_path, mutated_path = sys.argv[1:7]
if unit not in ("0", "1"):
    sys.exit(f"cmul-load proof: unit {unit!r} is neither 0 nor 1")
if stuck not in ("0", "1"):
    sys.exit(f"cmul-load proof: stuck value {stuck!r} is neither 0 nor 1")


def take(text, old, new, source):
    if text.count(old) != 1:
        sys.exit(f"cmul-load proof: expected one match of {old!r} in {source}")
    return text.replace(old, new)


# The two carry-save trees of each multiplier are cut out, and their rows come in as
# free inputs. The miter gives equal operands equal rows, between the copies in one cycle
# and within a copy from one cycle to the next. The real trees do the same, so a pass
# with the cut is a pass without it.
cmul = open(cmul_source).read()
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

butterfly = open(butterfly_source).read()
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

gold = take(butterfly, "module butterfly #(", "module butterfly_gold #(", butterfly_source)
open(gold_path, "w").write(gold + cmul)

# every reader of the register sees the stuck value
mutated = take(butterfly, "module butterfly #(", "module butterfly_mutated #(", butterfly_source)
mutated = take(mutated, "      .load    (op_valid_q[u]),\n",
               f"      .load    (u == {unit} ? 1'b{stuck} : op_valid_q[u]),\n", butterfly_source)
mutated = take(mutated, "        multiply_q[u] <= op_valid_q[u];\n",
               f"        multiply_q[u] <= u == {unit} ? 1'b{stuck} : op_valid_q[u];\n", butterfly_source)
open(mutated_path, "w").write(mutated)
