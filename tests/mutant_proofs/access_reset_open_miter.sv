module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [1:0]  mem_sel,
  input  logic [8:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  input  logic [31:0] code_rdata,
  input  logic [31:0] win_rdata,
  input  logic [31:0] twiddle_rdata,
  input  logic [15:0] gain_rdata
);
  logic [31:0] gold_rdata;
  logic [31:0] gate_rdata;
  logic        gold_rvalid;
  logic        gate_rvalid;
  logic [3:0]  gold_men;
  logic [3:0]  gate_men;
  logic        gold_we;
  logic        gate_we;
  logic [8:0]  gold_addr;
  logic [8:0]  gate_addr;
  logic [31:0] gold_wdata;
  logic [31:0] gate_wdata;
  logic [3:0]  gold_open;
  logic [3:0]  gate_open;

  // every input is free, so the host bridge, the chip reset and the memories can do
  // anything they can do in the chip, and more
  mem_port_gold u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_sel      (mem_sel),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (gold_rdata),
    .mem_rvalid   (gold_rvalid),
    .code_rdata   (code_rdata),
    .win_rdata    (win_rdata),
    .twiddle_rdata(twiddle_rdata),
    .gain_rdata   (gain_rdata),
    .host_men     (gold_men),
    .host_we      (gold_we),
    .host_addr    (gold_addr),
    .host_wdata   (gold_wdata),
    .host_open    (gold_open)
  );

  mem_port_mutated u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .mem_req      (mem_req),
    .mem_we       (mem_we),
    .mem_sel      (mem_sel),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (gate_rdata),
    .mem_rvalid   (gate_rvalid),
    .code_rdata   (code_rdata),
    .win_rdata    (win_rdata),
    .twiddle_rdata(twiddle_rdata),
    .gain_rdata   (gain_rdata),
    .host_men     (gate_men),
    .host_we      (gate_we),
    .host_addr    (gate_addr),
    .host_wdata   (gate_wdata),
    .host_open    (gate_open)
  );

  always_comb begin
    assert (gold_rdata == gate_rdata);
    assert (gold_rvalid == gate_rvalid);
    assert (gold_men == gate_men);
    assert (gold_we == gate_we);
    assert (gold_addr == gate_addr);
    assert (gold_wdata == gate_wdata);
    assert (gold_open == gate_open);
  end

endmodule
