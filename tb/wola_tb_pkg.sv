package wola_tb_pkg;

  localparam int PAIR_DEPTH = 4096;
  localparam int RCV_DEPTH = 16384;

  // converter stimulus, set by the bench
  int unsigned strobe_period = 0;
  int unsigned burst_first = 0;
  int unsigned burst_length = 0;
  int unsigned pause_period = 0;
  int unsigned later_period = 0;
  int unsigned later_first = 0;
  int unsigned pair_count = 0;
  int unsigned pair_index = 0;
  logic [31:0] mic_pairs [PAIR_DEPTH];
  longint unsigned strobe_cycle [PAIR_DEPTH];

  // converter state, seen by the bench
  longint unsigned adc_cycle = 0;
  realtime adc_rise_time = 0;
  realtime adc_period = 0;
  logic adc_level = 1'b0;
  logic enable_level = 1'b0;

  // receiver words, recorded while armed
  bit rcv_armed = 1'b0;
  int unsigned rcv_count = 0;
  logic [15:0] rcv_words [RCV_DEPTH];
  longint unsigned rcv_cycle [RCV_DEPTH];
  realtime rcv_time [RCV_DEPTH];

  // pin timing checks, armed by the bench; the chip reset may change pins at any time
  bit pin_check = 1'b0;
  realtime chip_reset_time = -1.0;
  bit chip_reset_low = 1'b0;
  realtime clk_rise_time = -1.0;
  int unsigned launch_faults = 0;
  string launch_fault = "";
  int unsigned sram_faults = 0;
  string sram_fault = "";

endpackage
