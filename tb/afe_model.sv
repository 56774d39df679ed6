module afe (
  input               clk,
  input               enable,
  output logic [15:0] mic0_data,
  output logic [15:0] mic1_data,
  output logic        mic_strobe,
  input        [15:0] rcv_data,
  input               rcv_strobe,
  inout               mic0_p,
  inout               mic0_n,
  inout               mic1_p,
  inout               mic1_n,
  inout               vref,
  inout               mic_bias,
  inout               rcv_p,
  inout               rcv_n
);

  int unsigned wait_cycles = 0;
  int unsigned gap = 0;
  bit pause_next = 1'b0;
  logic strobe_next;
  logic [31:0] pair_next;

  initial begin
    mic0_data = 16'h0000;
    mic1_data = 16'h0000;
    mic_strobe = 1'b0;
  end

  // clock period, for the divider check
  always @(posedge clk) begin
    if (wola_tb_pkg::adc_rise_time > 0)
      wola_tb_pkg::adc_period = $realtime - wola_tb_pkg::adc_rise_time;
    wola_tb_pkg::adc_rise_time = $realtime;
    wola_tb_pkg::adc_cycle++;
    wola_tb_pkg::enable_level = enable;
  end

  always @(clk)
    wola_tb_pkg::adc_level = clk;

  // receiver words, sampled at the rising edge as the converter does
  always @(posedge clk) begin
    if (wola_tb_pkg::rcv_armed && rcv_strobe === 1'b1) begin
      if (wola_tb_pkg::rcv_count < wola_tb_pkg::RCV_DEPTH) begin
        wola_tb_pkg::rcv_words[wola_tb_pkg::rcv_count] = rcv_data;
        wola_tb_pkg::rcv_cycle[wola_tb_pkg::rcv_count] = wola_tb_pkg::adc_cycle;
        wola_tb_pkg::rcv_time[wola_tb_pkg::rcv_count] = $realtime;
      end
      wola_tb_pkg::rcv_count++;
    end
  end

  // converter inputs: launched at the falling edge of clk, 40 ns setup and 5 ns hold
  realtime fall_time = -1.0;
  realtime input_change_time = -1.0;

  always @(negedge clk)
    fall_time = $realtime;

  function automatic void launch_fault(input string message);
    wola_tb_pkg::launch_fault = $sformatf("converter %s at %0.1f ns", message, $realtime / 1ns);
    wola_tb_pkg::launch_faults++;
  endfunction

  // A clock edge or the chip reset in the same time step may be seen after the change, so the
  // change is judged 1 ps later. The chip reset may change the inputs at any time while rst_n
  // is low, since a netlist can take it through more than one event.
  always @(rcv_data or rcv_strobe or enable)
    if (wola_tb_pkg::pin_check)
      fork
        judge_input_change($realtime);
      join_none

  task automatic judge_input_change(input realtime changed);
    #1ps;
    if (changed != wola_tb_pkg::chip_reset_time && !wola_tb_pkg::chip_reset_low) begin
      input_change_time = changed;
      if (changed != fall_time)
        launch_fault($sformatf("inputs changed %0.1f ns after a rising edge of its clock, not at a falling edge (rcv_strobe %b, rcv_data 0x%04h, enable %b)",
                               (changed - wola_tb_pkg::adc_rise_time) / 1ns, rcv_strobe, rcv_data, enable));
      else if (changed - wola_tb_pkg::adc_rise_time < 5ns)
        launch_fault("inputs changed within the 5 ns hold time");
    end
  endtask

  always @(posedge clk)
    if (wola_tb_pkg::pin_check && input_change_time >= 0 && $realtime - input_change_time < 40ns)
      launch_fault($sformatf("inputs changed %0.1f ns before a rising edge of its clock, inside the 40 ns setup time",
                             ($realtime - input_change_time) / 1ns));

  // microphone pairs, one every strobe_period cycles while enabled, from pair later_first on
  // every later_period cycles when that is set
  always @(posedge clk) begin
    strobe_next = 1'b0;
    if (enable === 1'b1 && wola_tb_pkg::strobe_period != 0
        && wola_tb_pkg::pair_index < wola_tb_pkg::pair_count) begin
      wait_cycles++;
      gap = wola_tb_pkg::strobe_period;
      if (pause_next)
        gap = wola_tb_pkg::pause_period;
      else if (wola_tb_pkg::later_period != 0 && wola_tb_pkg::pair_index >= wola_tb_pkg::later_first)
        gap = wola_tb_pkg::later_period;
      if (wait_cycles >= gap) begin
        wait_cycles = 0;
        strobe_next = 1'b1;
        pair_next = wola_tb_pkg::mic_pairs[wola_tb_pkg::pair_index];
        wola_tb_pkg::strobe_cycle[wola_tb_pkg::pair_index] = wola_tb_pkg::adc_cycle;
        wola_tb_pkg::pair_index++;
        // bursts: a longer gap after the first burst and after each following one
        pause_next = wola_tb_pkg::burst_length != 0 && wola_tb_pkg::pair_index >= wola_tb_pkg::burst_first
                     && (wola_tb_pkg::pair_index - wola_tb_pkg::burst_first) % wola_tb_pkg::burst_length == 0;
      end
    end else begin
      wait_cycles = 0;
      pause_next = 1'b0;
    end

    // outputs settle 50 ns after the edge, inside the 60 ns valid time
    #50ns;
    mic_strobe = strobe_next;
    if (strobe_next) begin
      mic0_data = pair_next[15:0];
      mic1_data = pair_next[31:16];
    end
  end

endmodule
