  // working banks through a reset, and the last reads of both rings

  localparam int CUT_HOP = 3;

  // the reset lands this many cycles before the end of a hop as long as the one before, which is
  // after the gain step and more than 520 cycles ahead of the overlap-add step, so inside the
  // inverse passes on buffer 1 with butterflies in flight
  localparam int CUT_BEFORE_END = 800;

  int cut_full_length = 0;

  task automatic cut_hop(input bit chip, input int offset, input string what);
    realtime target;
    wait (hold_start > 0);
    cut_full_length = busy_last;
    if (!chip) begin
      ctrl_write_held(CTRL_STREAM | CTRL_SOFT_RESET, offset, what);
      ctrl_write(CTRL_STREAM & ~CTRL_RUN);
      return;
    end
    if (busy_last < 2000 || busy_last > HOP_BUDGET)
      fail($sformatf("%s: the hop before lasted %0d cycles", what, busy_last));
    target = hold_start + (real'(busy_last + offset) + 0.25) * period_ns * 1ns;
    #(target - $realtime);
    if (busy !== 1'b1)
      fail($sformatf("%s: busy is low when the reset is asserted", what));
    chip_reset(20.0);
    first_frame_after_chip_reset(what);
  endtask

  task automatic rewrite_words(input int first, input int count);
    for (int k = 0; k < count; k++)
      burst[k] = case_mem[first + k];
    spi_write(mem_addr(first), count);
  endtask

  task automatic run_keep();
    string what;
    bit chip;
    int offset;
    watchdog_ns = 12.0e6;
    first_reset();
    twiddle_write_first();

    // core reset, then chip reset, each at two adjacent clk cycles
    for (int k = 0; k < 4; k++) begin
      chip = k >= 2;
      offset = -CUT_BEFORE_END + k % 2;
      what = $sformatf("%s reset %0d cycles before the end of hop %0d", chip ? "chip" : "core", -offset, CUT_HOP);

      // default program, hop CUT_HOP cut in its inverse passes
      read_case("gates");
      load_memories();
      reg_write(ADDR_HOP_ENTRY, case_expect[4]);
      start_epoch(CTRL_STREAM, 4, 2);
      wait_index(32 * CUT_HOP - 8);
      hold_start = 0;
      fork
        hold_for_hop();
        cut_hop(chip, offset, what);
      join
      if (busy_last > cut_full_length - 400)
        fail($sformatf("%s: hop %0d ran %0d cycles, the one before %0d", what, CUT_HOP, busy_last, cut_full_length));
      tdm_check_on = 1'b0;
      rcv_armed = 1'b0;
      check_receiver(0, case_strobes - 1, {what, ", before"});
      if (rcv_count != case_strobes)
        fail($sformatf("%s: %0d receiver words before the reset, expected %0d", what, rcv_count, case_strobes));
      wait_status(STATUS_RUNNING, 32'h0, 50000.0, what);

      // halted: host writes to twiddles and gains run the datapath clock before any step
      rewrite_words(1024 + 1, 8);
      rewrite_words(1280, 8);

      // a program that reads buffer 0 before any step writes it
      read_case("keep");
      load_memories();
      reg_write(ADDR_HOP_ENTRY, case_expect[4]);
      start_epoch(CTRL_STREAM, 3, 2);
      check_epoch(case_strobes, {what, ", after"});
      wait_clk(100);
      wait_busy_low(50000.0, what);
      check_counts(what);
      halt(what);
    end

    // resets in a forward pass and at the start of one, with no host access after them
    reset_then_unwritten_buffer();
    reset_at_pass_start();
  endtask
