module agu #(
  parameter int NUM_CMUL = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] step_kind,
  input  logic [1:0] pass,
  input  logic [3:0] frame,
  input  logic       prog,
  input  logic       issue_valid,
  input  logic [7:0] issue_index,
  input  logic       issue_phase,
  input  logic       hist_claim,
  input  logic       ola_claim,
  input  logic       queue_valid,
  input  logic       flush,
  output logic       stall,
  output logic       hist_served,
  output logic       bank_valid,
  output logic [7:0] bank_index,
  output logic [1:0] bank_rot,
  output logic       bf_valid,
  output logic [5:0] bf_order,
  output logic [1:0] bf_rot,
  output logic       slot_valid,
  output logic       slot_first,
  output logic       slot_last,
  output logic [7:0] slot_index,
  output logic [1:0] slot_rot,
  output logic       hist_men,
  output logic [8:0] hist_addr,
  output logic       win_men,
  output logic [8:0] win_addr,
  output logic       ola_men,
  output logic [8:0] ola_addr,
  output logic       gain_men,
  output logic [7:0] gain_addr,
  output logic       tw_men_a,
  output logic [7:0] tw_addr_a,
  output logic       tw_men_b,
  output logic [7:0] tw_addr_b,
  output logic       busy
);

  localparam logic [2:0] StepWindow = 3'd1;
  localparam logic [2:0] StepPass = 3'd2;
  localparam logic [2:0] StepGain = 3'd3;
  localparam logic [2:0] StepOla = 3'd4;

  function automatic logic [1:0] digit_sum(input logic [7:0] index);
    digit_sum = index[7:6] + index[5:4] + index[3:2] + index[1:0];
  endfunction

  function automatic logic [7:0] reverse4(input logic [7:0] index);
    reverse4 = {index[1:0], index[3:2], index[5:4], index[7:6]};
  endfunction

  function automatic logic [6:0] band(input logic [7:0] bin);
    if (bin[7] == 1'b0) begin
      band = bin[6:0];
    end else if (bin == 8'd128) begin
      band = 7'd127;
    end else begin
      band = 7'(9'd256 - {1'b0, bin});
    end
  endfunction

  // base point and twiddle step of butterfly number order
  logic [4:0] pair;
  logic [5:0] j;
  logic [7:0] base;
  logic [7:0] step;
  logic       set_start;

  assign pair = issue_index[5:1];

  always_comb begin
    if (issue_index[0]) begin
      j = pair == 5'd0 ? 6'd0 : 6'd0 - {1'b0, pair};
    end else begin
      j = pair == 5'd0 ? 6'd32 : {1'b0, pair};
    end
    case (pass)
      2'd0: begin
        base = {2'b00, j};
        step = {2'b00, j};
        set_start = !issue_index[0];
      end
      2'd1: begin
        base = {issue_index[1:0], 2'b00, issue_index[5:2]};
        step = {2'b00, issue_index[5:2], 2'b00};
        set_start = issue_index[1:0] == 2'd0;
      end
      2'd2: begin
        base = {issue_index[3:0], 2'b00, issue_index[5:4]};
        step = {2'b00, issue_index[5:4], 4'd0};
        set_start = issue_index[3:0] == 4'd0;
      end
      default: begin
        base = {issue_index[5:0], 2'b00};
        step = 8'd0;
        set_start = 1'b0;
      end
    endcase
  end

  // bank reads and the butterfly tag go straight to their registers in bank_port and butterfly
  logic is_pass;
  logic is_window;
  logic is_gain;
  logic is_ola;

  assign is_pass = step_kind == StepPass;
  assign is_window = step_kind == StepWindow;
  assign is_gain = step_kind == StepGain;
  assign is_ola = step_kind == StepOla;

  assign bank_valid = issue_valid && !is_window;
  assign bank_index = is_pass ? base : reverse4(issue_index);
  assign bank_rot = is_pass ? digit_sum(base) : digit_sum(issue_index);
  assign bf_valid = issue_valid && is_pass;
  assign bf_order = issue_index[5:0];
  assign bf_rot = digit_sum(base);

  // memory request registers, held while the slot they offer is not served
  logic       slot_valid_q;
  logic       slot_first_q;
  logic       slot_last_q;
  logic [7:0] slot_index_q;
  logic [1:0] slot_rot_q;
  logic       hist_men_q;
  logic [8:0] hist_addr_q;
  logic       win_men_q;
  logic [8:0] win_addr_q;
  logic       ola_men_q;
  logic [8:0] ola_addr_q;
  logic       gain_men_q;
  logic [7:0] gain_addr_q;
  logic [8:0] ola_base;

  assign ola_base = {frame - 4'd1, 5'd0};
  assign stall = (hist_men_q && hist_claim) || (ola_men_q && (ola_claim || queue_valid));
  assign hist_served = hist_men_q && !hist_claim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
      hist_men_q <= 1'b0;
      win_men_q <= 1'b0;
      ola_men_q <= 1'b0;
      gain_men_q <= 1'b0;
    end else if (flush) begin
      slot_valid_q <= 1'b0;
      hist_men_q <= 1'b0;
      win_men_q <= 1'b0;
      ola_men_q <= 1'b0;
      gain_men_q <= 1'b0;
    end else if (!stall) begin
      slot_valid_q <= issue_valid && !is_pass;
      hist_men_q <= issue_valid && is_window;
      win_men_q <= issue_valid && ((is_window && !issue_phase) || is_ola);
      ola_men_q <= issue_valid && is_ola;
      gain_men_q <= issue_valid && is_gain;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && issue_valid && !is_pass) begin
      slot_first_q <= !(is_window && issue_phase);
      slot_last_q <= !is_window || issue_phase;
      slot_index_q <= issue_index;
      slot_rot_q <= digit_sum(issue_index);
      hist_addr_q <= {frame, 5'd0} + {issue_phase, issue_index};
      win_addr_q <= {is_ola, issue_index};
      ola_addr_q <= ola_base + {1'b0, issue_index};
      gain_addr_q <= {prog, band(issue_index)};
    end
  end

  assign slot_valid = slot_valid_q && !stall;
  assign slot_first = slot_first_q;
  assign slot_last = slot_last_q;
  assign slot_index = slot_index_q;
  assign slot_rot = slot_rot_q;
  assign hist_men = hist_men_q;
  assign hist_addr = hist_addr_q;
  assign win_men = win_men_q;
  assign win_addr = win_addr_q;
  assign ola_men = ola_men_q;
  assign ola_addr = ola_addr_q;
  assign gain_men = gain_men_q;
  assign gain_addr = gain_addr_q;

  // twiddle fetches: W^m, W^2m and W^3m of a set, none for multiples of W^64
  logic [1:0] fetch_q;
  logic [7:0] step_q;
  logic [7:0] step_twice;
  logic [7:0] step_thrice;
  logic       tw_men_a_q;
  logic [7:0] tw_addr_a_q;
  logic       tw_men_b_q;
  logic [7:0] tw_addr_b_q;
  logic       fetch_start;

  assign fetch_start = issue_valid && is_pass && set_start && step != 8'd0;
  assign step_twice = {step_q[6:0], 1'b0};
  assign step_thrice = step_q + {step_q[6:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_q <= 2'd0;
      tw_men_a_q <= 1'b0;
      tw_men_b_q <= 1'b0;
    end else if (fetch_start) begin
      fetch_q <= 2'd1;
      tw_men_a_q <= step[5:0] != 6'd0;
      tw_men_b_q <= 1'b0;
    end else if (fetch_q == 2'd1) begin
      fetch_q <= NUM_CMUL == 3 ? 2'd0 : 2'd2;
      tw_men_a_q <= step_twice[5:0] != 6'd0;
      tw_men_b_q <= NUM_CMUL == 3 && step_thrice[5:0] != 6'd0;
    end else if (fetch_q == 2'd2) begin
      fetch_q <= 2'd0;
      tw_men_a_q <= step_thrice[5:0] != 6'd0;
      tw_men_b_q <= 1'b0;
    end else begin
      tw_men_a_q <= 1'b0;
      tw_men_b_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      step_q <= step;
      tw_addr_a_q <= step;
    end else if (fetch_q == 2'd1) begin
      tw_addr_a_q <= step_twice;
      tw_addr_b_q <= step_thrice;
    end else if (fetch_q == 2'd2) begin
      tw_addr_a_q <= step_thrice;
    end
  end

  assign tw_men_a = tw_men_a_q;
  assign tw_addr_a = tw_addr_a_q;
  assign tw_men_b = tw_men_b_q;
  assign tw_addr_b = tw_addr_b_q;

  assign busy = slot_valid_q || fetch_q != 2'd0 || tw_men_a_q || tw_men_b_q;

  // a set's fetches end before the next set starts, so each port reads at most once a cycle
  always_ff @(posedge clk) begin
    twiddle_port_check: assert ((fetch_start && fetch_q != 2'd0) !== 1'b1)
      else $error("twiddle fetch started while the last set is still fetching");
  end

endmodule
