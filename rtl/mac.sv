module mac (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step_start,
  input  logic [2:0]       step_kind,
  input  logic             mute,
  input  logic [4:0]       ola_shift,
  input  logic [8:0]       ola_base,
  input  logic             slot_valid,
  input  logic             slot_first,
  input  logic             slot_last,
  input  logic [7:0]       slot_index,
  input  logic [1:0]       slot_rot,
  input  logic [31:0]      hist_rdata,
  input  logic [31:0]      win_rdata,
  input  logic [15:0]      gain_rdata,
  input  logic [31:0]      ola_rdata,
  input  logic [3:0][31:0] bank_rdata,
  input  logic             ola_claim,
  input  logic             flush,
  output logic             wr_valid,
  output logic [7:0]       wr_index,
  output logic [1:0]       wr_rot,
  output logic [31:0]      wr_data,
  output logic             queue_valid,
  output logic [8:0]       queue_addr,
  output logic [31:0]      queue_data,
  output logic [1:0]       headroom,
  output logic             busy
);

  localparam logic [2:0] StepWindow = 3'd1;
  localparam logic [2:0] StepGain = 3'd3;
  localparam logic [2:0] StepOla = 3'd4;

  function automatic logic [15:0] saturate_acc(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      saturate_acc = 16'h7FFF;
    end else if (value < -40'sd32768) begin
      saturate_acc = 16'h8000;
    end else begin
      saturate_acc = value[15:0];
    end
  endfunction

  function automatic logic [15:0] saturate_sum(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      saturate_sum = 16'h7FFF;
    end else if (value < -17'sd32768) begin
      saturate_sum = 16'h8000;
    end else begin
      saturate_sum = value[15:0];
    end
  endfunction

  // bits 14 and 13 of the headroom mask, all that shift_of reads
  function automatic logic [1:0] headroom_of(input logic [2:0] top);
    headroom_of = top[2] ? ~top[1:0] : top[1:0];
  endfunction

  // slot tags, served at edge 0 with read data after edge 1
  logic       valid_q [7];
  logic       first_q [7];
  logic       last_q [7];
  logic [7:0] index_q [7];
  logic [1:0] rot_q [7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 7; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else if (flush) begin
      for (int s = 0; s < 7; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[0] <= slot_valid;
      for (int s = 1; s < 5; s++) begin
        valid_q[s] <= valid_q[s-1];
      end
      valid_q[5] <= valid_q[4] && last_q[4];
      valid_q[6] <= valid_q[5];
    end
  end

  always_ff @(posedge clk) begin
    first_q[0] <= slot_first;
    last_q[0] <= slot_last;
    index_q[0] <= slot_index;
    rot_q[0] <= slot_rot;
    for (int s = 1; s < 7; s++) begin
      first_q[s] <= first_q[s-1];
      last_q[s] <= last_q[s-1];
      index_q[s] <= index_q[s-1];
      rot_q[s] <= rot_q[s-1];
    end
  end

  // operands at edge 2
  logic signed [15:0] a_q [2];
  logic signed [15:0] b_q;
  logic [15:0]        tap_high_q;
  logic [31:0]        ring_q [2:6];
  logic [31:0]        bank_word;

  assign bank_word = bank_rdata[rot_q[1]];

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      if (step_kind == StepWindow) begin
        a_q[0] <= hist_rdata[15:0];
        a_q[1] <= hist_rdata[31:16];
        b_q <= first_q[1] ? win_rdata[15:0] : tap_high_q;
        if (first_q[1]) begin
          tap_high_q <= win_rdata[31:16];
        end
      end else begin
        a_q[0] <= bank_word[15:0];
        a_q[1] <= bank_word[31:16];
        b_q <= step_kind == StepGain ? (mute ? 16'd0 : gain_rdata) : win_rdata[15:0];
      end
      ring_q[2] <= ola_rdata;
    end
  end

  // products in two stages at edges 3 and 4
  logic signed [23:0] low_q [2];
  logic signed [23:0] high_q [2];
  logic signed [31:0] product_q [2];
  logic signed [8:0]  b_low;
  logic signed [7:0]  b_high;

  assign b_low = {1'b0, b_q[7:0]};
  assign b_high = b_q[15:8];

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      for (int c = 0; c < 2; c++) begin
        low_q[c] <= 24'(a_q[c] * b_low);
        high_q[c] <= 24'(a_q[c] * b_high);
      end
      ring_q[3] <= ring_q[2];
    end
    if (valid_q[3]) begin
      for (int c = 0; c < 2; c++) begin
        product_q[c] <= (32'(high_q[c]) <<< 8) + 32'(low_q[c]);
      end
      ring_q[4] <= ring_q[3];
    end
  end

  // 40-bit accumulate at edge 5, the rounding constant added with the first term
  logic signed [39:0] acc_q [2];
  logic [4:0]         shift_q;
  logic signed [39:0] round_const_q;
  logic [4:0]         shift;

  always_comb begin
    case (step_kind)
      StepWindow: shift = 5'd15;
      StepGain: shift = 5'd14;
      default: shift = ola_shift;
    endcase
  end

  // the step's shift is fixed, so it and its rounding constant are registered at the start
  always_ff @(posedge clk) begin
    if (step_start) begin
      shift_q <= shift;
      round_const_q <= shift == 5'd0 ? 40'sd0 : 40'sd1 <<< (shift - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      for (int c = 0; c < 2; c++) begin
        acc_q[c] <= (first_q[4] ? round_const_q : acc_q[c]) + 40'(product_q[c]);
      end
      ring_q[5] <= ring_q[4];
    end
  end

  // shift and saturate at edge 6
  logic [15:0] out_q [2];

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      for (int c = 0; c < 2; c++) begin
        out_q[c] <= saturate_acc(acc_q[c] >>> shift_q);
      end
      ring_q[6] <= ring_q[5];
    end
  end

  assign wr_valid = valid_q[6] && step_kind != StepOla;
  assign wr_index = index_q[6];
  assign wr_rot = rot_q[6];
  assign wr_data = {out_q[1], out_q[0]};

  logic [1:0]  headroom_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headroom_q <= 2'd0;
    end else if (step_start) begin
      headroom_q <= 2'd0;
    end else if (wr_valid) begin
      headroom_q <= headroom_q | headroom_of(out_q[0][15:13]) | headroom_of(out_q[1][15:13]);
    end
  end

  assign headroom = headroom_q;

  // ring sum at edge 7 into the write queue, whose head is offered to the overlap-add ring
  logic        head_valid_q;
  logic [8:0]  head_addr_q;
  logic [31:0] head_data_q;
  logic        tail_valid_q;
  logic [8:0]  tail_addr_q;
  logic [31:0] tail_data_q;
  logic        entry_valid;
  logic [8:0]  entry_addr;
  logic [31:0] entry_data;
  logic        head_free;

  assign entry_valid = valid_q[6] && step_kind == StepOla;
  assign entry_addr = ola_base + {1'b0, index_q[6]};
  assign entry_data = {saturate_sum(17'($signed(ring_q[6][31:16])) + 17'($signed(out_q[1]))),
                       saturate_sum(17'($signed(ring_q[6][15:0])) + 17'($signed(out_q[0])))};
  assign head_free = !head_valid_q || !ola_claim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (flush) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= tail_valid_q || entry_valid;
      tail_valid_q <= tail_valid_q && entry_valid;
    end else begin
      tail_valid_q <= tail_valid_q || entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (tail_valid_q) begin
        head_addr_q <= tail_addr_q;
        head_data_q <= tail_data_q;
      end else begin
        head_addr_q <= entry_addr;
        head_data_q <= entry_data;
      end
      if (entry_valid) begin
        tail_addr_q <= entry_addr;
        tail_data_q <= entry_data;
      end
    end else if (!tail_valid_q) begin
      tail_addr_q <= entry_addr;
      tail_data_q <= entry_data;
    end
  end

  assign queue_valid = head_valid_q;
  assign queue_addr = head_addr_q;
  assign queue_data = head_data_q;

  always_ff @(posedge clk) begin
    queue_check: assert ((tail_valid_q && entry_valid && !head_free) !== 1'b1)
      else $error("overlap-add write queue overflow");
  end

  always_comb begin
    busy = head_valid_q || tail_valid_q;
    for (int s = 0; s < 7; s++) begin
      busy = busy | valid_q[s];
    end
  end

endmodule
