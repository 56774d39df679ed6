module bank_port #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pass_mode,
  input  logic [1:0]      pass,
  input  logic [1:0]      rd_buffer,
  input  logic [1:0]      wr_buffer,
  input  logic            hold,
  input  logic            rd_valid,
  input  logic [7:0]      rd_index,
  input  logic [1:0]      rd_rot,
  input  logic            bf_wr_valid,
  input  logic [7:0]      bf_wr_index,
  input  logic [1:0]      bf_wr_rot,
  input  logic [3:0][31:0] bf_wr_data,
  input  logic            mac_wr_valid,
  input  logic [7:0]      mac_wr_index,
  input  logic [1:0]      mac_wr_rot,
  input  logic [31:0]     mac_wr_data,
  output logic            b_men,
  output logic [7:0]      b_addr,
  output logic            a_men,
  output logic [7:0]      a_addr,
  output logic [31:0]     a_din,
  output logic            busy
);

  // address of butterfly point k, with base point index and digit k in the pass's digit
  function automatic logic [5:0] pass_address(input logic [7:0] index, input logic [1:0] pass_number,
                                              input logic [1:0] k);
    case (pass_number)
      2'd0: pass_address = {k, index[5:2]};
      2'd1: pass_address = {index[7:6], k, index[3:2]};
      2'd2: pass_address = {index[7:4], k};
      default: pass_address = index[7:2];
    endcase
  endfunction

  logic       rd_men_q;
  logic [7:0] rd_addr_q;
  logic       wr_men_q;
  logic [7:0] wr_addr_q;
  logic [31:0] wr_data_q;

  logic [1:0] rd_k;
  logic [1:0] wr_k;
  logic       rd_hit;
  logic       mac_hit;

  assign rd_k = BANK - rd_rot;
  assign wr_k = BANK - bf_wr_rot;
  assign rd_hit = rd_valid && (pass_mode || rd_rot == BANK);
  assign mac_hit = mac_wr_valid && mac_wr_rot == BANK;

  // read address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_men_q <= 1'b0;
      rd_addr_q <= 8'd0;
    end else if (!hold) begin
      rd_men_q <= rd_hit;
      if (rd_hit) begin
        rd_addr_q <= {rd_buffer, pass_mode ? pass_address(rd_index, pass, rd_k) : rd_index[7:2]};
      end
    end
  end

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_men_q <= 1'b0;
      wr_addr_q <= 8'd0;
      wr_data_q <= 32'd0;
    end else begin
      wr_men_q <= bf_wr_valid || mac_hit;
      if (bf_wr_valid) begin
        wr_addr_q <= {wr_buffer, pass_address(bf_wr_index, pass, wr_k)};
        wr_data_q <= bf_wr_data[wr_k];
      end else if (mac_hit) begin
        wr_addr_q <= {wr_buffer, mac_wr_index[7:2]};
        wr_data_q <= mac_wr_data;
      end
    end
  end

  assign b_men = rd_men_q;
  assign b_addr = rd_addr_q;
  assign a_men = wr_men_q;
  assign a_addr = wr_addr_q;
  assign a_din = wr_data_q;
  assign busy = wr_men_q;

  // port A never writes the word that port B reads in the same cycle of a pass
  always_ff @(posedge clk) begin
    same_word_check: assert ((pass_mode && wr_men_q && rd_men_q && wr_addr_q == rd_addr_q) !== 1'b1)
      else $error("bank %0d: write and read of word %0d in one cycle", BANK, wr_addr_q);
  end

  // The clock stops in a reset, so the checks below look back only over edges
  // since the last reset. In the first 11 edges no pass write may come.
  logic [3:0] history_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q <= 4'd0;
    end else if (history_q != 4'd11) begin
      history_q <= history_q + 4'd1;
    end
  end

  // every pass read is written back exactly 11 edges after the bank sampled its address
  loop_latency_check: assert property (@(posedge clk)
    !pass_mode || wr_men_q == (history_q == 4'd11 && $past(pass_mode && rd_men_q, 11)));

  loop_address_check: assert property (@(posedge clk)
    !(pass_mode && wr_men_q) || (history_q == 4'd11 && wr_addr_q == $past(rd_addr_q, 11)));

endmodule
