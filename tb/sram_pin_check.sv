module sram_pin_check #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input logic                 men,
  input logic                 wen,
  input logic [ADDR_BITS-1:0] addr,
  input logic [DATA_BITS-1:0] din
);

  // the clk edge of the same time step may be seen after the change, so it is judged 1 ps later
  always @(men or wen or addr or din)
    if (wola_tb_pkg::pin_check)
      fork
        judge_change($realtime);
      join_none

  task automatic judge_change(input realtime changed);
    #1ps;
    if (changed != wola_tb_pkg::clk_rise_time) begin
      wola_tb_pkg::sram_fault = $sformatf("%m: SRAM pins changed %0.2f ns after a rising edge of clk (MEN %b WEN %b ADDR 0x%0h)",
                                          (changed - wola_tb_pkg::clk_rise_time) / 1ns, men, wen, addr);
      wola_tb_pkg::sram_faults++;
    end
  endtask

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_pin_check #(.ADDR_BITS(9), .DATA_BITS(32)) u_pin_check (
  .men(A_MEN), .wen(A_WEN), .addr(A_ADDR), .din(A_DIN));

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_pin_check #(.ADDR_BITS(8), .DATA_BITS(32)) u_pin_check (
  .men(A_MEN), .wen(A_WEN), .addr(A_ADDR), .din(A_DIN));

bind RM_IHPSG13_1P_256x16_c2_bm_bist sram_pin_check #(.ADDR_BITS(8), .DATA_BITS(16)) u_pin_check (
  .men(A_MEN), .wen(A_WEN), .addr(A_ADDR), .din(A_DIN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_pin_check #(.ADDR_BITS(8), .DATA_BITS(32)) u_pin_check_a (
  .men(A_MEN), .wen(A_WEN), .addr(A_ADDR), .din(A_DIN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_pin_check #(.ADDR_BITS(8), .DATA_BITS(32)) u_pin_check_b (
  .men(B_MEN), .wen(B_WEN), .addr(B_ADDR), .din(B_DIN));
