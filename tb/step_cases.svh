  // a program with two window steps, and EXPONENT after a clear

  // busy pulse lengths of the hops since hop_record was set, one a hop in order
  bit hop_record = 1'b0;
  int hop_lengths [$];

  always @(busy_pulses)
    if (hop_record)
      hop_lengths.push_back(busy_last);

  // the standard program with a second WINDOW dst 0 after the first, at HOP_ENTRY 0; its outputs
  // are those of the standard program, since each window step writes the whole of buffer 0
  task automatic load_second_window();
    read_case("fullscale");
    for (int i = 511; i >= 1; i--)
      case_mem[i] = case_mem[i - 1];
    load_memories();
    reg_write(ADDR_HOP_ENTRY, 32'h0);
  endtask

  // hop h adds into the output pairs 32h + 32 to 32h + 287; a pair whose hops all completed must be
  // the case's, and a pair whose hops were all abandoned must be zero
  task automatic check_hop_outcomes(input int strobes, input string what);
    int hops = strobes / 32;
    int completed = 0;
    int errors = 0;
    bit done [$];
    logic [31:0] word;
    for (int h = 1; h <= hops; h++) begin
      if (h > hop_lengths.size()) begin
        fail($sformatf("%s: %0d busy pulses for %0d due hops", what, hop_lengths.size(), hops));
        return;
      end
      done.push_back(hop_lengths[h - 1] > 2000);
      completed += hop_lengths[h - 1] > 2000;
    end
    foreach (hop_lengths[h])
      note($sformatf("%s: hop %0d ran %0d cycles", what, h + 1, hop_lengths[h]));
    expect_reg(ADDR_HOP_COUNT, 32'(completed), '1, {what, ": HOP_COUNT against the completed hops"});
    expect_reg(ADDR_DROP_COUNT, 32'(hops - completed), '1, {what, ": DROP_COUNT against the abandoned hops"});
    for (int s = 0; s < strobes && s < int'(rcv_count); s++) begin
      int first = (s - 64 - 255 + 31) / 32 + 1;
      int last = s >= 64 ? (s - 64) / 32 + 1 : 0;
      bit all_done = 1'b1;
      bit none_done = 1'b1;
      logic [15:0] expected;
      if (first < 1)
        first = 1;
      for (int h = first; h <= last; h++) begin
        all_done &= done[h - 1];
        none_done &= !done[h - 1];
      end
      if (!all_done && !none_done)
        continue;
      expected = all_done ? case_out[s][15:0] : 16'h0;
      if (rcv_words[s] !== expected) begin
        errors++;
        if (errors <= 6)
          fail($sformatf("%s: receiver word %0d is 0x%04h, expected 0x%04h from hops %0d to %0d %s", what, s,
                         rcv_words[s], expected, first, last, all_done ? "completed" : "abandoned"));
      end
    end
    if (errors > 6)
      fail($sformatf("%s: %0d receiver words differ", what, errors));
  endtask

  task automatic stream_hops(input int strobes, input int period, input string what);
    hop_lengths.delete();
    hop_record = 1'b1;
    start_epoch(CTRL_STREAM, period, 2);
    tdm_check_on = 1'b0;
    pair_count = strobes;
    wait_pairs(strobes, what);
    wait_clk(100);
    wait_busy_low(50000.0, what);
    hop_record = 1'b0;
    check_hop_outcomes(strobes, what);
    halt(what);
  endtask

  // two window steps: with a strobe every 6 converter cycles the second one starts after frame
  // samples have been replaced, so each hop completes with its own frame or is abandoned; with no
  // strobe in a hop, every hop completes
  task automatic second_window();
    load_second_window();
    stream_hops(192, 6, "two window steps, a strobe every 6 converter cycles");
    burst_first = 32;
    burst_length = 32;
    pause_period = 200;
    stream_hops(128, 1, "two window steps, 200 converter cycles after each due strobe");
    burst_first = 0;
    burst_length = 0;
    pause_period = 0;
    foreach (hop_lengths[h])
      if (hop_lengths[h] < 2000)
        fail($sformatf("two window steps with no strobe in a hop: hop %0d lasted %0d cycles", h + 1, hop_lengths[h]));
    read_case("workload");
    load_memories();
  endtask

  // EXPONENT is E of the last overlap-add step since the clear, 0 when there was none
  task automatic exponent_after_clear();
    logic [31:0] exponent;
    logic [31:0] words [3] = '{32'h10000000, 32'h20000000, 32'h00000000};
    read_case("workload");
    load_memories();
    reg_write(ADDR_HOP_ENTRY, 32'h0);
    start_epoch(CTRL_STREAM, 4, 2);
    tdm_check_on = 1'b0;
    pair_count = 96;
    wait_pairs(96, "three hops of the standard program");
    wait_clk(100);
    wait_busy_low(50000.0, "three hops of the standard program");
    expect_reg(ADDR_HOP_COUNT, 32'd3, '1, "three hops of the standard program");
    reg_read(ADDR_EXPONENT, exponent);
    if (exponent == 0)
      fail("three hops of the standard program: EXPONENT is 0, so the check after the clear is too weak");
    halt("three hops of the standard program");

    for (int i = 0; i < 3; i++) begin
      burst[i] = words[i];
      case_mem[200 + i] = words[i];
      shadow_mem[200 + i] = words[i];
      shadow_ok[200 + i] = 1'b1;
    end
    spi_write(BASE_CODE + 16'd200, 3);
    reg_write(ADDR_HOP_ENTRY, 32'd200);
    start_epoch(CTRL_STREAM, 4, 2);
    tdm_check_on = 1'b0;
    expect_reg(ADDR_EXPONENT, 32'h0, '1, "EXPONENT after the clear");
    pair_count = 64;
    wait_pairs(64, "two hops with no overlap-add step");
    wait_clk(100);
    wait_busy_low(50000.0, "two hops with no overlap-add step");
    expect_reg(ADDR_HOP_COUNT, 32'd2, '1, "two hops with no overlap-add step");
    expect_reg(ADDR_EXPONENT, 32'h0, '1, "EXPONENT after two hops with no overlap-add step");
    check_zero_words(0, "two hops with no overlap-add step");
    halt("two hops with no overlap-add step");
    reg_write(ADDR_HOP_ENTRY, 32'h0);
  endtask
