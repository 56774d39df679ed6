  // resets at the start of a pass and in a forward pass, then the datapath clock runs again with
  // no host access in between; the design's own assertions judge the steps that follow

  localparam int UNWRITTEN_ENTRY = 100;

  // after power-up and the chip reset, the first datapath clock edges come from a twiddle write
  task automatic twiddle_write_first();
    burst[0] = pattern(0, 5);
    spi_write(BASE_TWID + 16'd200, 1);
    shadow_mem[1024 + 200] = burst[0];
    shadow_ok[1024 + 200] = 1'b1;
    verify_memories(1024 + 200, 1024 + 200, "first twiddle write after power-up");
  endtask

  // one hop of the standard program cut by a reset at offset clk cycles after busy rose
  task automatic cut_first_hop(input bit chip, input int offset, input string what);
    read_case("workload");
    load_memories();
    reg_write(ADDR_HOP_ENTRY, 32'h0);
    start_epoch(CTRL_STREAM, 4, 2);
    tdm_check_on = 1'b0;
    pair_count = 32;
    hold_start = 0;
    if (chip) begin
      wait (busy === 1'b0);
      @(posedge busy);
      wait_clk(offset);
      wait_ns(period_ns * 0.25);
      chip_reset(20.0);
      first_frame_after_chip_reset(what);
    end else begin
      fork
        hold_for_hop();
        begin
          ctrl_write_held(CTRL_STREAM | CTRL_SOFT_RESET, offset, what);
          ctrl_write(CTRL_STREAM & ~CTRL_RUN);
        end
      join
    end
    rcv_armed = 1'b0;
    strobe_period = 0;
  endtask

  // run again from the cut: hops at a strobe every 3 converter cycles, counted to the end
  task automatic run_after_cut(input logic [31:0] entry, input int period, input int strobes, input string what);
    logic [31:0] hops;
    logic [31:0] drops;
    reg_write(ADDR_HOP_ENTRY, entry);
    start_epoch(CTRL_STREAM, period, 2);
    tdm_check_on = 1'b0;
    pair_count = strobes;
    wait_pairs(strobes, what);
    // a pending hop starts as the running one ends, so busy may fall for a cycle between them
    wait_clk(3000);
    wait_busy_low(50000.0, what);
    reg_read(ADDR_HOP_COUNT, hops);
    reg_read(ADDR_DROP_COUNT, drops);
    if (hops + drops != strobes / 32 || hops == 0)
      fail($sformatf("%s: HOP_COUNT %0d and DROP_COUNT %0d for %0d due hops", what, hops, drops, strobes / 32));
    halt(what);
  endtask

  // a chip or core reset in the cycle in which a forward pass starts
  task automatic reset_at_pass_start();
    string what;
    for (int k = 0; k < 14; k++) begin
      bit chip = k < 3;
      int offset = chip ? 816 + k : 803 + k;
      what = $sformatf("%s reset %0d cycles into a hop, then a strobe every 3 converter cycles", chip ? "chip" : "core", offset);
      cut_first_hop(chip, offset, what);
      run_after_cut(32'h0, 3, 64, what);
    end
  endtask

  // a reset in a forward pass, then a program whose first pass works on buffer 2, which no step wrote
  task automatic reset_then_unwritten_buffer();
    logic [31:0] words [11] = '{32'h20020000, 32'h24020000, 32'h28020000, 32'h2C020000, 32'h300B0000,
                                  32'h20130000, 32'h24130000, 32'h28130000, 32'h2C130000, 32'h400C0000,
                                  32'h00000000};
    string what;
    for (int k = 0; k < 2; k++) begin
      what = $sformatf("%s reset in a forward pass, then passes on an unwritten buffer", k == 0 ? "chip" : "core");
      cut_first_hop(k == 0, 700, what);
      halt(what);
      for (int i = 0; i < 11; i++) begin
        burst[i] = words[i];
        case_mem[UNWRITTEN_ENTRY + i] = words[i];
        shadow_mem[UNWRITTEN_ENTRY + i] = words[i];
        shadow_ok[UNWRITTEN_ENTRY + i] = 1'b1;
      end
      spi_write(BASE_CODE + 16'(UNWRITTEN_ENTRY), 11);
      run_after_cut(UNWRITTEN_ENTRY, 4, 64, what);
    end
  endtask
