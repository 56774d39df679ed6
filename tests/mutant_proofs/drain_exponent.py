#!/usr/bin/env python3
# sign-off's mutant of the Drain case match for buffer_exp_q: the block
# exponent follows drained_q in every state, not in Drain alone
import sys

source, gold_path, mutated_path = sys.argv[1:4]
text = open(source).read()


def take(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"drain-exponent proof: expected one match of {old!r} in {source}")
    return text.replace(old, new)


assertions = text[text.index("  always_ff @(posedge clk) begin\n    drop_count_check"):]
assertions = assertions[:assertions.index("  end\n") + len("  end\n")]
gold = take(text, assertions, "")
open(gold_path, "w").write(gold)

updates = [
    "                buffer_exp_q[wr_buffer_q] <= 5'd0;\n",
    "                buffer_exp_q[wr_buffer_q] <= buffer_exp_q[wr_buffer_q] + {3'd0, prescale_q};\n",
    "                buffer_exp_q[wr_buffer_q] <= buffer_exp_q[rd_buffer_q] + 5'd2;\n",
]
mutated = take(gold, "module sequencer #(", "module sequencer_mutated #(")
for line in updates:
    mutated = take(mutated, line, "")
mutated = take(mutated, """            state_q <= Waiting;
          end
        end
      endcase
""", """            state_q <= Waiting;
          end
        end
      endcase

      if (drained_q) begin
        case (step_kind_q)
          StepWindow: buffer_exp_q[wr_buffer_q] <= 5'd0;
          StepPass: buffer_exp_q[wr_buffer_q] <= buffer_exp_q[wr_buffer_q] + {3'd0, prescale_q};
          StepGain: buffer_exp_q[wr_buffer_q] <= buffer_exp_q[rd_buffer_q] + 5'd2;
          default: begin
          end
        endcase
      end
""")
open(mutated_path, "w").write(mutated)
