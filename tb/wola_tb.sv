module wola_tb;

  import wola_tb_pkg::*;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_EN = 16'h0003;
  localparam logic [15:0] ADDR_HOP_ENTRY = 16'h0004;
  localparam logic [15:0] ADDR_HOP_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0006;
  localparam logic [15:0] ADDR_SLIP_COUNT = 16'h0007;
  localparam logic [15:0] ADDR_EXPONENT = 16'h0008;
  localparam logic [15:0] BASE_CODE = 16'h1000;
  localparam logic [15:0] BASE_WIN = 16'h2000;
  localparam logic [15:0] BASE_TWID = 16'h3000;
  localparam logic [15:0] BASE_GAIN = 16'h4000;
  localparam logic [31:0] ID_VALUE = 32'h574F4C41;

  localparam logic [31:0] CTRL_RUN = 32'h01;
  localparam logic [31:0] CTRL_SOFT_RESET = 32'h02;
  localparam logic [31:0] CTRL_AFE_ENABLE = 32'h04;
  localparam logic [31:0] CTRL_TDM_ENABLE = 32'h08;
  localparam logic [31:0] CTRL_RX_MIX = 32'h10;
  localparam logic [31:0] CTRL_STREAM = CTRL_RUN | CTRL_AFE_ENABLE | CTRL_TDM_ENABLE;

  localparam logic [31:0] STATUS_RUNNING = 32'h001;
  localparam logic [31:0] STATUS_BUSY = 32'h002;
  localparam logic [31:0] STATUS_CLEAR_DONE = 32'h004;
  localparam logic [31:0] STATUS_HOP_DONE = 32'h100;
  localparam logic [31:0] STATUS_HOP_DROPPED = 32'h200;
  localparam logic [31:0] STATUS_HOST_ERROR = 32'h400;
  localparam logic [31:0] STATUS_TX_SLIP = 32'h800;

  localparam int MEM_WORDS = 1536;
  localparam int HOP_BUDGET = 2600;

  // chip ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic tdm_bclk = 1'b0;
  logic tdm_fsync = 1'b0;
  logic tdm_din = 1'b0;
  wire tdm_dout;
  wire irq;
  wire busy;
  logic prog_sel = 1'b0;
  logic mute_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in0 = 1'b0;
  logic scan_in1 = 1'b0;
  logic scan_in2 = 1'b0;
  logic scan_in3 = 1'b0;
  wire scan_out0;
  wire scan_out1;
  wire scan_out2;
  wire scan_out3;
  wire mic0_p;
  wire mic0_n;
  wire mic1_p;
  wire mic1_n;
  wire vref;
  wire mic_bias;
  wire rcv_p;
  wire rcv_n;
  wire avdd;
  wire avss;

  wola_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .tdm_bclk(tdm_bclk),
    .tdm_fsync(tdm_fsync),
    .tdm_din(tdm_din),
    .tdm_dout(tdm_dout),
    .irq(irq),
    .busy(busy),
    .prog_sel(prog_sel),
    .mute_n(mute_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in0(scan_in0),
    .scan_in1(scan_in1),
    .scan_in2(scan_in2),
    .scan_in3(scan_in3),
    .scan_out0(scan_out0),
    .scan_out1(scan_out1),
    .scan_out2(scan_out2),
    .scan_out3(scan_out3),
    .mic0_p(mic0_p),
    .mic0_n(mic0_n),
    .mic1_p(mic1_p),
    .mic1_n(mic1_n),
    .vref(vref),
    .mic_bias(mic_bias),
    .rcv_p(rcv_p),
    .rcv_n(rcv_n),
    .avdd(avdd),
    .avss(avss)
  );

  string test_name = "workload";
  bit trace = 1'b0;
  int period_override = 0;
  int unsigned seed = 1;
  int fail_count = 0;
  bit armed = 1'b0;

  // clocks
  real period_ns = 8.68;
  real tdm_period_ns = 651.04;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(tdm_period_ns * 0.5 * 1ns);
      tdm_bclk = 1'b1;
      #(tdm_period_ns * 0.5 * 1ns);
      tdm_bclk = 1'b0;
    end
  end

  // reporting
  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  task automatic finish_run();
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, fail_count);
    $finish;
  endtask

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL %s at %0.1f ns: %s", test_name, now_ns(), message);
    if (fail_count >= 40) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, fail_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note %0.1f ns: %s", now_ns(), message);
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ns(input real delay);
    #(delay * 1ns);
  endtask

  function automatic logic [15:0] sat16(input int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // watchdog in simulated time
  real watchdog_ns = 20.0e6;

  initial begin
    #1us;
    while (now_ns() < watchdog_ns)
      #10us;
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // spi host, mode 0
  real spi_half_ns = 50.0;
  real cs_tail_ns = 20.0;
  real cs_gap_ns = 100.0;
  logic [31:0] burst [1024];
  int unsigned spi_rises = 0;
  realtime spi_rise_time = 0;
  realtime cs_rise_time = 0;

  // a frame can be cut after spi_bit_limit bits, for the frame reset checks
  int spi_bit_limit = -1;
  int spi_frame_bits = 0;

  task automatic spi_bits(input logic [31:0] value, input int count, output logic [31:0] sampled);
    sampled = '0;
    for (int i = count - 1; i >= 0; i--) begin
      if (spi_bit_limit >= 0 && spi_frame_bits >= spi_bit_limit)
        return;
      spi_frame_bits++;
      spi_mosi = value[i];
      wait_ns(spi_half_ns);
      sampled = {sampled[30:0], spi_miso};
      spi_sclk = 1'b1;
      spi_rises++;
      spi_rise_time = $realtime;
      wait_ns(spi_half_ns);
      spi_sclk = 1'b0;
    end
  endtask

  task automatic spi_open();
    spi_frame_bits = 0;
    spi_cs_n = 1'b0;
  endtask

  task automatic spi_close();
    spi_bit_limit = -1;
    wait_ns(cs_tail_ns);
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
    spi_mosi = 1'b0;
    wait_ns(cs_gap_ns);
  endtask

  task automatic spi_write_command(input logic [7:0] command, input logic [15:0] addr, input int count);
    logic [31:0] sampled;
    spi_open();
    spi_bits({24'h0, command}, 8, sampled);
    spi_bits({16'h0000, addr}, 16, sampled);
    for (int k = 0; k < count; k++)
      spi_bits(burst[k], 32, sampled);
    spi_close();
  endtask

  // one write word, with spi_cs_n rising early_ns after its last rising edge while SCLK is still high
  task automatic spi_write_close_high(input logic [15:0] addr, input logic [31:0] value, input real early_ns);
    logic [31:0] sampled;
    spi_open();
    spi_bits(32'h02, 8, sampled);
    spi_bits({16'h0000, addr}, 16, sampled);
    spi_bits(value >> 1, 31, sampled);
    spi_mosi = value[0];
    wait_ns(spi_half_ns);
    spi_sclk = 1'b1;
    spi_rises++;
    spi_rise_time = $realtime;
    wait_ns(early_ns);
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
    wait_ns(spi_half_ns - early_ns);
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    wait_ns(cs_gap_ns);
  endtask

  task automatic spi_write(input logic [15:0] addr, input int count);
    spi_write_command(8'h02, addr, count);
  endtask

  task automatic spi_read(input logic [15:0] addr, input int count);
    logic [31:0] sampled;
    spi_open();
    spi_bits(32'h03, 8, sampled);
    spi_bits({16'h0000, addr}, 16, sampled);
    spi_bits(32'h0, 8, sampled);
    if (spi_bit_limit < 0 && sampled[7:0] != 8'h00)
      fail($sformatf("spi_miso not 0 in the turnaround of a read of 0x%04h (%02h)", addr, sampled[7:0]));
    for (int k = 0; k < count; k++) begin
      spi_bits(32'h0, 32, sampled);
      burst[k] = sampled;
    end
    spi_close();
  endtask

  // registers
  logic [31:0] ctrl_value = '0;

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    burst[0] = value;
    spi_write(addr, 1);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    spi_read(addr, 1);
    value = burst[0];
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] word;
    reg_read(addr, word);
    if ((word & mask) !== (value & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, word, value, mask));
  endtask

  task automatic ctrl_write(input logic [31:0] value);
    ctrl_value = value;
    reg_write(ADDR_CTRL, value);
    mix_log_add(value[4], din_slot0[31:16]);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input real limit_ns, input string what);
    logic [31:0] word;
    real start = now_ns();
    forever begin
      reg_read(ADDR_STATUS, word);
      if ((word & mask) == value)
        break;
      if (now_ns() - start > limit_ns) begin
        fail($sformatf("%s: STATUS 0x%08h after %0.0f ns", what, word, limit_ns));
        break;
      end
    end
  endtask

  task automatic wait_busy_low(input real limit_ns, input string what);
    real start = now_ns();
    while (busy !== 1'b0) begin
      wait_clk(16);
      if (now_ns() - start > limit_ns) begin
        fail($sformatf("%s: busy still high after %0.0f ns", what, limit_ns));
        break;
      end
    end
  endtask

  // memories: code, windows, twiddles and gains in one flat index
  logic [31:0] case_mem [MEM_WORDS];
  logic [31:0] shadow_mem [MEM_WORDS];
  bit shadow_ok [MEM_WORDS];

  function automatic logic [15:0] mem_addr(input int index);
    if (index < 512)
      return BASE_CODE + 16'(index);
    if (index < 1024)
      return BASE_WIN + 16'(index - 512);
    if (index < 1280)
      return BASE_TWID + 16'(index - 1024);
    return BASE_GAIN + 16'(index - 1280);
  endfunction

  function automatic int mem_end(input int index);
    if (index < 512)
      return 512;
    if (index < 1024)
      return 1024;
    if (index < 1280)
      return 1280;
    return 1536;
  endfunction

  function automatic logic [31:0] mem_mask(input int index);
    return index >= 1280 ? 32'h0000FFFF : 32'hFFFFFFFF;
  endfunction

  function automatic void shadow_forget();
    for (int i = 0; i < MEM_WORDS; i++)
      shadow_ok[i] = 1'b0;
  endfunction

  // words that the hops of a case read: the macrocode words reached from HOP_ENTRY, every window
  // word, the twiddles T(m), T(2m) and T(3m) for m < 64, and the gains of the programs that its
  // hops select; the rest need no load
  bit load_all = 1'b0;
  bit needed [MEM_WORDS];

  function automatic void mark_needed(input int entry);
    int address = entry;
    bit programs [2] = '{1'b0, 1'b0};
    for (int i = 0; i < MEM_WORDS; i++)
      needed[i] = load_all || (i >= 512 && i < 1024);
    for (int k = 0; k < 512; k++) begin
      needed[address] = 1'b1;
      if (case_mem[address][31:28] == 4'd0)
        break;
      address = (address + 1) % 512;
    end
    for (int j = 0; j < 64; j++)
      for (int k = 1; k <= 3; k++)
        needed[1024 + j * k] = 1'b1;
    for (int h = 0; h < case_strobes / 32; h++)
      programs[case_hops[h][4]] = 1'b1;
    for (int b = 0; b < 256; b++)
      if (programs[b / 128])
        needed[1280 + b] = 1'b1;
  endfunction

  function automatic bit must_write(input int index);
    return needed[index] && !(shadow_ok[index] && ((shadow_mem[index] ^ case_mem[index]) & mem_mask(index)) == 0);
  endfunction

  // write every needed word of case_mem that the chip may not hold yet, in bursts
  task automatic load_memories();
    int i = 0;
    int count;
    mark_needed(int'(case_expect[4]) % 512);
    while (i < MEM_WORDS) begin
      if (!must_write(i)) begin
        i++;
        continue;
      end
      count = 0;
      while (i + count < mem_end(i) && count < 256 && must_write(i + count)) begin
        burst[count] = case_mem[i + count];
        count++;
      end
      spi_write(mem_addr(i), count);
      for (int k = 0; k < count; k++) begin
        shadow_mem[i + k] = case_mem[i + k] & mem_mask(i + k);
        shadow_ok[i + k] = 1'b1;
      end
      i += count;
    end
  endtask

  // read back a range of the flat index and compare with the shadow
  task automatic verify_memories(input int first, input int last, input string what);
    int i = first;
    int count;
    int errors = 0;
    while (i <= last) begin
      count = mem_end(i) - i;
      if (count > 256)
        count = 256;
      if (i + count > last + 1)
        count = last + 1 - i;
      spi_read(mem_addr(i), count);
      for (int k = 0; k < count; k++) begin
        if (shadow_ok[i + k] && burst[k] !== shadow_mem[i + k]) begin
          errors++;
          if (errors <= 8)
            fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, mem_addr(i + k), burst[k], shadow_mem[i + k]));
        end
      end
      i += count;
    end
    if (errors > 8)
      fail($sformatf("%s: %0d words differ in all", what, errors));
  endtask

  // test case files
  logic [31:0] case_out [PAIR_DEPTH];
  logic [31:0] case_expect [16];
  logic [31:0] case_hops [PAIR_DEPTH / 32];
  int case_strobes = 0;
  string case_name = "";

  task automatic read_case(input string name);
    string dir = {"tests/cases/", name, "/"};
    tdm_check_on = 1'b0;
    case_name = name;
    for (int k = 0; k < 16; k++)
      case_expect[k] = '0;
    $readmemh({dir, "expect.hex"}, case_expect);
    $readmemh({dir, "code.hex"}, case_mem, 0, 511);
    $readmemh({dir, "win.hex"}, case_mem, 512, 1023);
    $readmemh({dir, "twid.hex"}, case_mem, 1024, 1279);
    $readmemh({dir, "gain.hex"}, case_mem, 1280, 1535);
    case_strobes = int'(case_expect[0]);
    if (case_strobes <= 0 || case_strobes > PAIR_DEPTH) begin
      fail($sformatf("case %s gives %0d strobes", name, case_strobes));
      finish_run();
    end
    $readmemh({dir, "mic.hex"}, mic_pairs, 0, case_strobes - 1);
    $readmemh({dir, "out.hex"}, case_out, 0, case_strobes - 1);
    $readmemh({dir, "hops.hex"}, case_hops, 0, case_strobes / 32 - 1);
    pair_count = case_strobes;
    burst_first = case_expect[6];
    burst_length = case_expect[7];
    pause_period = case_expect[8] / 24;
    later_period = case_expect[9] / 24;
    later_first = case_expect[10];
    note($sformatf("case %s: %0d strobes, HOP_COUNT %0d, DROP_COUNT %0d, EXPONENT %0d", name,
                   case_strobes, case_expect[1], case_expect[2], case_expect[3]));
  endtask

  // receiver mix state, logged for the receiver check
  logic [31:0] din_slot0 = 32'h0;
  logic [31:0] din_slot1 = 32'h0;
  realtime mix_time [$];
  bit mix_on [$];
  logic [15:0] mix_din [$];

  function automatic void mix_log_add(input bit on, input logic [15:0] din);
    mix_time.push_back($realtime);
    mix_on.push_back(on);
    mix_din.push_back(din);
  endfunction

  task automatic set_din_slot0(input logic [31:0] value);
    din_slot0 = value;
    mix_log_add(ctrl_value[4], value[31:16]);
  endtask

  // a receiver word may follow any mix state of the last frames before it
  function automatic bit rcv_matches(input int index, input logic [15:0] word);
    realtime t = rcv_time[index];
    realtime window = 3 * 64 * tdm_period_ns * 1ns;
    logic [15:0] ch0 = case_out[index][15:0];
    if (mix_time.size() == 0)
      return word == ch0;
    for (int k = 0; k < mix_time.size(); k++) begin
      realtime start = mix_time[k];
      realtime stop = (k + 1 < mix_time.size()) ? mix_time[k + 1] : t + 1ns;
      if (start > t || stop < t - window)
        continue;
      if (mix_on[k]) begin
        if (word == sat16(int'($signed(ch0)) + int'($signed(mix_din[k]))))
          return 1'b1;
      end else if (word == ch0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // receiver words of the current epoch against the case
  task automatic check_receiver(input int first, input int last, input string what);
    int errors = 0;
    if (last >= int'(rcv_count))
      last = int'(rcv_count) - 1;
    for (int i = first; i <= last; i++) begin
      if (!rcv_matches(i, rcv_words[i])) begin
        errors++;
        if (errors <= 6)
          fail($sformatf("%s: receiver word %0d at %0.1f ns is 0x%04h, expected 0x%04h (case %s)",
                         what, i, rcv_time[i] / 1ns, rcv_words[i], case_out[i][15:0], case_name));
      end
      if (i < int'(pair_index) && rcv_cycle[i] - strobe_cycle[i] > 4)
        fail($sformatf("%s: receiver word %0d came %0d converter cycles after its strobe", what, i,
                       rcv_cycle[i] - strobe_cycle[i]));
    end
    if (errors > 6)
      fail($sformatf("%s: %0d of %0d receiver words differ", what, errors, last - first + 1));
  endtask

  // tdm side of the soc: drives on the falling edge, samples on the rising edge
  int soc_pos = 62;
  int soc_jump = -1;
  bit fsync_on = 1'b1;
  bit soc_hold = 1'b0;
  bit frame_whole = 1'b0;
  logic [63:0] frame_bits = '0;
  logic [63:0] din_frame = '0;
  // frames cut by a realignment, and pairs cleared from the buffer by a port reset
  int tdm_unseen = 0;
  realtime frame_start = 0;
  int unsigned frame_rcv_start = 0;
  int unsigned frames_seen = 0;

  always @(negedge tdm_bclk) begin
    if (soc_jump >= 0) begin
      soc_pos = soc_jump;
      soc_jump = -1;
      frame_whole = 1'b0;
    end else begin
      soc_pos = (soc_pos + 1) % 64;
    end
    if (soc_pos == 0) begin
      frame_whole = 1'b1;
      frame_start = $realtime;
      frame_rcv_start = rcv_count;
      din_frame = {din_slot0, din_slot1};
    end
    if (!soc_hold) begin
      tdm_fsync = fsync_on && soc_pos == 63;
      tdm_din = din_frame[63 - soc_pos];
    end
  end

  always @(posedge tdm_bclk) begin
    frame_bits[63 - soc_pos] = tdm_dout;
    if (soc_pos == 63 && frame_whole) begin
      frames_seen++;
      tdm_frame_check(frame_bits[63:32], frame_bits[31:0], frame_start, frame_rcv_start);
    end else if (soc_pos == 63 && tdm_check_on) begin
      tdm_unseen++;
    end
  end

  // tdm frame check: each frame carries a whole pair made before its start and newer than the last
  // one, at most two frames old, or repeats the last pair when no new one was made in the frame
  // before; pairs are counted against SLIP_COUNT
  bit tdm_check_on = 1'b0;
  int tdm_lenient = 0;
  int tdm_last_index = -1;
  logic [31:0] tdm_last_pair = '0;
  bit tdm_zero_only = 1'b0;
  int unsigned tdm_made [3] = '{0, 0, 0};
  int tdm_new_frames = 0;
  int tdm_repeats = 0;
  int tdm_zero_frames = 0;
  int tdm_slack = 5;
  realtime tdm_epoch_time = 0;

  task automatic tdm_epoch_begin(input int lenient);
    tdm_epoch_time = $realtime;
    tdm_check_on = 1'b1;
    tdm_lenient = lenient;
    tdm_zero_only = 1'b0;
    tdm_last_index = -1;
    tdm_made = '{0, 0, 0};
    tdm_new_frames = 0;
    tdm_repeats = 0;
    tdm_zero_frames = 0;
    tdm_unseen = 0;
  endtask

  function automatic void tdm_frame_check(input logic [31:0] slot0, input logic [31:0] slot1,
                                          input realtime start, input int unsigned rcv_at_start);
    logic [31:0] pair = {slot1[31:16], slot0[31:16]};
    int low = tdm_last_index + 1;
    int high = int'(rcv_at_start) + tdm_slack;
    int found = -1;
    if (!armed || !tdm_check_on || start < tdm_epoch_time)
      return;
    if (slot0[15:0] != 16'h0 || slot1[15:0] != 16'h0)
      fail($sformatf("tdm frame from %0.1f ns has low halves 0x%04h 0x%04h", start / 1ns, slot0[15:0], slot1[15:0]));
    if (int'(tdm_made[1]) - tdm_slack > low)
      low = int'(tdm_made[1]) - tdm_slack;
    if (high > case_strobes - 1)
      high = case_strobes - 1;
    for (int s = low; s <= high; s++) begin
      if (case_out[s] == pair) begin
        found = s;
        break;
      end
    end
    if (found >= 0) begin
      tdm_last_index = found;
      tdm_new_frames++;
    end else if (tdm_lenient > 0 && (!tdm_zero_only || pair == 32'h0)) begin
      // the first frames of an epoch may still carry pairs held from before it; after a port
      // reset the cleared pair is sent until a new one arrives
      tdm_zero_frames++;
    end else if (pair == tdm_last_pair) begin
      tdm_repeats++;
      if (int'(rcv_at_start) > int'(tdm_made[0]) + tdm_slack)
        fail($sformatf("tdm frame from %0.1f ns repeats 0x%08h although pairs %0d to %0d were made in the frame before",
                       start / 1ns, pair, tdm_made[0], rcv_at_start - 1));
    end else begin
      fail($sformatf("tdm frame from %0.1f ns carries 0x%08h, no pair of %0d to %0d (case %s) matches",
                     start / 1ns, pair, low, high, case_name));
    end
    if (trace)
      $display("trace %0.1f ns: frame 0x%08h index %0d, %0d pairs made", start / 1ns, pair, found, rcv_at_start);
    if (tdm_lenient > 0)
      tdm_lenient--;
    tdm_last_pair = pair;
    tdm_made[1] = tdm_made[0];
    tdm_made[0] = rcv_at_start;
  endfunction

  task automatic wait_frames(input int count);
    int unsigned target = frames_seen + count;
    while (frames_seen < target)
      @(posedge tdm_bclk);
  endtask

  // move the frame start: the soc raises fsync after the given bit of the current frame
  task automatic tdm_realign();
    @(negedge tdm_bclk);
    soc_jump = 62;
  endtask

  // monitors
  int busy_run = 0;
  int busy_pulses = 0;
  int busy_max = 0;
  int busy_last = 0;
  bit busy_measure = 1'b0;
  realtime busy_fall_time = 0;
  realtime first_busy_rise = 0;

  always @(posedge clk) begin
    if (armed) begin
      if (busy === 1'b1) begin
        if (busy_run == 0 && busy_measure && first_busy_rise == 0)
          first_busy_rise = $realtime;
        busy_run++;
      end else if (busy_run > 0) begin
        busy_last = busy_run;
        busy_pulses++;
        busy_fall_time = $realtime;
        if (busy_measure && busy_run > busy_max)
          busy_max = busy_run;
        busy_run = 0;
      end
    end
  end

  // a CTRL write whose last rising edge of SCLK is held until offset clk cycles after hold_start,
  // or before the end of a hop as long as the last one when offset is negative
  realtime hold_start = 0;

  task automatic ctrl_write_held(input logic [31:0] value, input int offset, input string what);
    logic [31:0] sampled;
    realtime target;
    ctrl_value = value;
    spi_open();
    spi_bits(32'h02, 8, sampled);
    spi_bits({16'h0000, ADDR_CTRL}, 16, sampled);
    spi_bits(value >> 1, 31, sampled);
    spi_mosi = value[0];
    wait (hold_start > 0);
    if (offset < 0) begin
      if (busy_last < 2000 || busy_last > HOP_BUDGET)
        fail($sformatf("%s: the hop before lasted %0d cycles", what, busy_last));
      offset = busy_last + offset;
    end
    target = hold_start + real'(offset) * period_ns * 1ns;
    if ($realtime + spi_half_ns * 1ns > target)
      fail($sformatf("%s: CTRL write could not be held to %0d cycles into the hop", what, offset));
    else
      #(target - $realtime - spi_half_ns * 1ns);
    wait_ns(spi_half_ns);
    spi_sclk = 1'b1;
    spi_rises++;
    spi_rise_time = $realtime;
    wait_ns(spi_half_ns);
    spi_sclk = 1'b0;
    spi_close();
    mix_log_add(value[4], din_slot0[31:16]);
  endtask

  // the start of the next hop sets hold_start
  task automatic hold_for_hop();
    wait (busy === 1'b0);
    @(posedge busy);
    hold_start = $realtime;
  endtask

  // spi_miso must be 0 while spi_cs_n is high
  always @(posedge clk)
    if (armed && spi_cs_n === 1'b1 && $realtime - cs_rise_time > 20ns && spi_miso !== 1'b0)
      fail("spi_miso is not 0 while spi_cs_n is high");

  // chip reset and start
  task automatic chip_reset(input real width_ns);
    rst_n = 1'b0;
    wait_ns(width_ns * 0.5);
    // the divider is cleared with every other register, so the converter clock is low at once
    if (armed && adc_level !== 1'b0)
      fail("converter clock not low in the chip reset");
    wait_ns(width_ns * 0.5);
    rst_n = 1'b1;
    ctrl_value = '0;
    mix_log_add(1'b0, din_slot0[31:16]);
  endtask

  task automatic first_reset();
    spi_cs_n = 1'b1;
    wait_ns(100.0);
    chip_reset(200.0);
    wait_clk(8);
    armed = 1'b1;
    cs_rise_time = $realtime;
  endtask

  // start the sequencer, wait for the ring clear, then stream the case from pair 0
  task automatic start_epoch(input logic [31:0] ctrl, input int period, input int lenient);
    strobe_period = 0;
    rcv_armed = 1'b0;
    ctrl_write(ctrl | CTRL_RUN);
    wait_ns(6000.0);
    wait_status(STATUS_CLEAR_DONE | STATUS_RUNNING, STATUS_CLEAR_DONE | STATUS_RUNNING, 50000.0, "ring clear after start");
    rcv_count = 0;
    pair_index = 0;
    pair_count = case_strobes;
    rcv_armed = 1'b1;
    tdm_epoch_begin(lenient);
    strobe_period = period;
  endtask

  task automatic wait_pairs(input int count, input string what);
    real limit = now_ns() + real'(count - int'(pair_index) + 8) * real'(strobe_period + 8) * 24.0 * period_ns + 20000.0;
    while (pair_index < count || rcv_count < count) begin
      wait_clk(64);
      if (now_ns() > limit) begin
        fail($sformatf("%s: %0d strobes and %0d receiver words, waiting for %0d", what, pair_index, rcv_count, count));
        break;
      end
    end
  endtask

  task automatic halt(input string what);
    strobe_period = 0;
    tdm_check_on = 1'b0;
    ctrl_write(ctrl_value & ~CTRL_RUN);
    wait_busy_low(100000.0, what);
    wait_status(STATUS_RUNNING, 32'h0, 100000.0, what);
  endtask

  task automatic check_counts(input string what);
    expect_reg(ADDR_HOP_COUNT, case_expect[1], 32'hFFFFFFFF, {what, ": HOP_COUNT"});
    expect_reg(ADDR_DROP_COUNT, case_expect[2], 32'hFFFFFFFF, {what, ": DROP_COUNT"});
    expect_reg(ADDR_EXPONENT, case_expect[3], 32'hFFFFFFFF, {what, ": EXPONENT"});
  endtask

  // prog_sel and mute_n for each hop, set between hops and toggled while one runs (review finding 9)
  bit hop_driver_on = 1'b0;
  bit hop_toggle = 1'b0;
  int driver_hop = 0;

  function automatic void set_hop_inputs(input int hop);
    logic [31:0] word = hop >= 1 && hop <= case_strobes / 32 ? case_hops[hop - 1] : case_hops[0];
    prog_sel = word[4];
    mute_n = ~word[5];
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (hop_driver_on && busy === 1'b1) begin
        driver_hop++;
        wait_clk(40);
        while (busy === 1'b1) begin
          if (hop_toggle) begin
            prog_sel = 1'($urandom);
            mute_n = 1'($urandom);
          end
          wait_clk(20 + $urandom % 40);
        end
        set_hop_inputs(driver_hop + 1);
      end
    end
  end

  // a whole case: load, start, stream every pair, compare, halt
  task automatic run_case(input string name, input int period, input bit toggle);
    int pulses;
    read_case(name);
    load_memories();
    reg_write(ADDR_HOP_ENTRY, case_expect[4]);
    if (period == 0)
      period = int'(case_expect[5]) / 24;
    if (period_override != 0)
      period = period_override;
    set_hop_inputs(1);
    driver_hop = 0;
    hop_toggle = toggle;
    hop_driver_on = 1'b1;
    busy_max = 0;
    busy_measure = 1'b1;
    start_epoch(CTRL_STREAM, period, 2);
    pulses = busy_pulses;
    wait_pairs(case_strobes, name);
    wait_clk(100);
    wait_busy_low(200000.0, name);
    wait_clk(100);
    check_receiver(0, case_strobes - 1, name);
    if (rcv_count != pair_index)
      fail($sformatf("%s: %0d strobes gave %0d receiver words", name, pair_index, rcv_count));
    check_counts(name);
    if (busy_pulses - pulses < int'(case_expect[1]))
      fail($sformatf("%s: %0d busy pulses for %0d completed hops", name, busy_pulses - pulses, case_expect[1]));
    hop_driver_on = 1'b0;
    busy_measure = 1'b0;
    halt(name);
  endtask

  // runs
  function automatic logic [31:0] pattern(input int index, input int salt);
    logic [31:0] x = 32'(index) * 32'h9E3779B1 + 32'(salt) * 32'h85EBCA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  task automatic check_divider();
    wait_ns(3000.0);
    if (adc_period / 1ns < 24.0 * period_ns * 0.999 || adc_period / 1ns > 24.0 * period_ns * 1.001)
      fail($sformatf("converter clock period %0.2f ns, expected 24 clk periods", adc_period / 1ns));
  endtask

  task automatic check_enable(input logic level, input string what);
    wait_ns(800.0);
    if (enable_level !== level)
      fail($sformatf("%s: converter enable is %b, CTRL.afe_enable is %b", what, enable_level, level));
  endtask

  // resume streaming from pair 0 after a clear that the chip started by itself
  task automatic resume_epoch(input int period, input int lenient, input string what);
    wait_status(STATUS_CLEAR_DONE, STATUS_CLEAR_DONE, 50000.0, what);
    rcv_count = 0;
    pair_index = 0;
    pair_count = case_strobes;
    rcv_armed = 1'b1;
    tdm_epoch_begin(lenient);
    strobe_period = period;
  endtask

  task automatic wait_index(input int count);
    while (pair_index < count)
      wait_clk(2);
  endtask

  task automatic slip_check(input string what);
    logic [31:0] slips;
    int expected;
    reg_read(ADDR_SLIP_COUNT, slips);
    expected = int'(rcv_count) - tdm_new_frames;
    if (int'(slips) < expected - 3 - tdm_unseen || int'(slips) > expected + 3)
      fail($sformatf("%s: SLIP_COUNT %0d, but %0d pairs were made and %0d taken", what, slips, rcv_count, tdm_new_frames));
    note($sformatf("%s: %0d pairs, %0d frames took a new pair, %0d repeated, SLIP_COUNT %0d", what, rcv_count,
                   tdm_new_frames, tdm_repeats, slips));
  endtask

  // workload: hops back to back, then the converter streams at 24 kHz while the sequencer waits
  task automatic run_workload();
    int extra;
    int due;
    int pulses;
    realtime full_end;
    realtime idle_start;
    realtime idle_end;
    watchdog_ns = 12.0e6;
    first_reset();
    check_divider();
    check_enable(1'b0, "after reset");
    read_case("workload");
    load_memories();

    // a first stretch leaves both rings dirty, so the next start must clear them (review finding 2)
    start_epoch(CTRL_STREAM, 4, 2);
    check_enable(1'b1, "workload");
    wait (busy === 1'b1);
    expect_reg(ADDR_STATUS, STATUS_RUNNING | STATUS_BUSY | STATUS_CLEAR_DONE, 32'h7, "STATUS during a hop");
    wait_pairs(96, "workload first stretch");
    halt("workload first stretch");
    check_receiver(0, 95, "workload first stretch");

    busy_measure = 1'b1;
    start_epoch(CTRL_STREAM, 4, 2);
    pulses = busy_pulses;
    due = case_strobes;
    while (due % 32 != 31)
      due++;
    extra = due - case_strobes;
    if (extra > 8)
      extra = 8;
    for (int k = 0; k < extra; k++)
      mic_pairs[case_strobes + k] = mic_pairs[case_strobes - 64 + k];
    wait_index(case_strobes);
    strobe_period = 200;
    pair_count = case_strobes + extra;
    slip_check("workload");
    tdm_check_on = 1'b0;
    wait_pairs(case_strobes, "workload");
    wait_clk(400);
    wait_busy_low(100000.0, "workload last hop");
    full_end = busy_fall_time;
    busy_measure = 1'b0;
    if (busy_pulses - pulses != int'(case_expect[1]))
      fail($sformatf("workload: %0d busy pulses, expected %0d hops", busy_pulses - pulses, case_expect[1]));

    // idle: converter streaming, sequencer waiting
    pulses = busy_pulses;
    wait_ns(1000.0);
    idle_start = $realtime;
    wait_index(case_strobes + extra);
    wait_ns(2000.0);
    idle_end = $realtime;
    if (busy_pulses != pulses || busy !== 1'b0)
      fail("workload: busy rose in the idle stretch");
    if (extra == 0)
      fail("workload: the case leaves no strobes for the idle stretch");

    check_receiver(0, case_strobes - 1, "workload");
    check_counts("workload");
    $display("FIGURE hop_cycles %0d", busy_max);
    $display("FIGURE full_start_ns %0.0f", first_busy_rise / 1ns);
    $display("FIGURE full_end_ns %0.0f", full_end / 1ns);
    $display("FIGURE idle_start_ns %0.0f", idle_start / 1ns);
    $display("FIGURE idle_end_ns %0.0f", idle_end / 1ns);
    // review finding 1: hop budget with two complex multipliers
    if (busy_max > HOP_BUDGET || busy_max == 0)
      fail($sformatf("workload: longest hop %0d cycles, budget %0d", busy_max, HOP_BUDGET));
    halt("workload");

    // halted, each strobe still gives a receiver word, and it is zero
    rcv_count = 0;
    pair_index = 0;
    pair_count = 8;
    strobe_period = 4;
    wait_ns(8000.0);
    if (rcv_count != 8)
      fail($sformatf("workload: 8 strobes while halted gave %0d receiver words", rcv_count));
    check_zero_words(0, "halted");
  endtask

  // regs: every register and memory over spi at 10 MHz, access while running, sticky bits, irq
  task automatic run_regs();
    logic [31:0] word;
    logic [31:0] expected [16];
    logic [15:0] unmapped [26] = '{16'h0009, 16'h000F, 16'h0010, 16'h0011, 16'h0012, 16'h0081, 16'h0101,
                                   16'h0801, 16'h1200, 16'h13FF, 16'h1800, 16'h2200, 16'h2400, 16'h3100,
                                   16'h3200, 16'h4100, 16'h4200, 16'h5000, 16'h6001, 16'h7000, 16'h8001,
                                   16'h9000, 16'hA000, 16'hC002, 16'hF000, 16'hFFFF};
    int first_length;
    watchdog_ns = 30.0e6;
    first_reset();
    wait_clk(800);

    // values after the chip reset
    for (int k = 0; k < 16; k++)
      expected[k] = '0;
    expected[0] = ID_VALUE;
    expected[2] = STATUS_CLEAR_DONE;
    spi_read(ADDR_ID, 16);
    for (int k = 0; k < 16; k++)
      if (burst[k] !== expected[k])
        fail($sformatf("after reset: register 0x%04h reads 0x%08h, expected 0x%08h", k, burst[k], expected[k]));
    if (irq !== 1'b0 || busy !== 1'b0)
      fail($sformatf("after reset: irq %b busy %b", irq, busy));

    // read-write fields and their unused bits
    reg_write(ADDR_IRQ_EN, 32'hFFFFFFFF);
    expect_reg(ADDR_IRQ_EN, 32'h00000F00, '1, "IRQ_EN");
    reg_write(ADDR_IRQ_EN, 32'h5A5A5A5A);
    expect_reg(ADDR_IRQ_EN, 32'h00000A00, '1, "IRQ_EN");
    reg_write(ADDR_HOP_ENTRY, 32'hFFFFFFFF);
    expect_reg(ADDR_HOP_ENTRY, 32'h000001FF, '1, "HOP_ENTRY");
    reg_write(ADDR_HOP_ENTRY, 32'h0000A5A5);
    expect_reg(ADDR_HOP_ENTRY, 32'h000001A5, '1, "HOP_ENTRY");
    ctrl_write(32'hFFFFFFE0);
    expect_reg(ADDR_CTRL, 32'h0, '1, "CTRL unused bits");
    ctrl_write(CTRL_AFE_ENABLE | CTRL_TDM_ENABLE | CTRL_RX_MIX);
    expect_reg(ADDR_CTRL, 32'h1C, '1, "CTRL");
    check_enable(1'b1, "CTRL.afe_enable set");
    ctrl_write(CTRL_SOFT_RESET);
    expect_reg(ADDR_CTRL, 32'h02, '1, "CTRL.soft_reset");
    ctrl_write(32'h0);
    expect_reg(ADDR_CTRL, 32'h0, '1, "CTRL");
    check_enable(1'b0, "CTRL.afe_enable clear");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFFFFFF);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    for (logic [15:0] a = ADDR_HOP_COUNT; a <= ADDR_EXPONENT; a++)
      reg_write(a, 32'hFFFFFFFF);
    wait_clk(800);
    expected[3] = 32'h00000A00;
    expected[4] = 32'h000001A5;
    spi_read(ADDR_ID, 9);
    for (int k = 0; k < 9; k++)
      if (burst[k] !== expected[k])
        fail($sformatf("after writes to read-only registers: 0x%04h reads 0x%08h, expected 0x%08h", k, burst[k], expected[k]));
    reg_write(ADDR_IRQ_EN, 32'h0);
    reg_write(ADDR_HOP_ENTRY, 32'h0);

    // every memory word written and read back in bursts (review finding 13)
    for (int i = 0; i < MEM_WORDS; i++)
      case_mem[i] = pattern(i, 1);
    load_all = 1'b1;
    load_memories();
    verify_memories(0, MEM_WORDS - 1, "memory read back");

    // bursts that run past the end of a memory stop there
    for (int k = 0; k < 4; k++)
      burst[k] = pattern(k, 2);
    spi_write(BASE_CODE + 16'h01FE, 4);
    shadow_mem[510] = pattern(0, 2);
    shadow_mem[511] = pattern(1, 2);
    spi_read(BASE_CODE + 16'h01FE, 4);
    if (burst[0] !== shadow_mem[510] || burst[1] !== shadow_mem[511] || burst[2] !== 32'h0 || burst[3] !== 32'h0)
      fail($sformatf("burst over the end of the macrocode reads %08h %08h %08h %08h", burst[0], burst[1], burst[2], burst[3]));
    for (int k = 0; k < 4; k++)
      burst[k] = pattern(k, 3);
    spi_write(BASE_GAIN + 16'h00FE, 4);
    shadow_mem[1534] = pattern(0, 3) & 32'hFFFF;
    shadow_mem[1535] = pattern(1, 3) & 32'hFFFF;
    spi_read(BASE_GAIN + 16'h00FE, 4);
    if (burst[0] !== shadow_mem[1534] || burst[1] !== shadow_mem[1535] || burst[2] !== 32'h0 || burst[3] !== 32'h0)
      fail($sformatf("burst over the end of the gains reads %08h %08h %08h %08h", burst[0], burst[1], burst[2], burst[3]));

    // unmapped addresses read 0, ignore writes and alias nothing
    for (int k = 0; k < 26; k++) begin
      burst[0] = 32'hDEAD0000 | 32'(k);
      spi_write(unmapped[k], 1);
    end
    for (int k = 0; k < 26; k++)
      expect_reg(unmapped[k], 32'h0, '1, "unmapped address");
    expected[3] = 32'h0;
    expected[4] = 32'h0;
    spi_read(ADDR_ID, 9);
    for (int k = 0; k < 9; k++)
      if (burst[k] !== expected[k])
        fail($sformatf("after writes to unmapped addresses: 0x%04h reads 0x%08h, expected 0x%08h", k, burst[k], expected[k]));
    verify_memories(0, 3, "after unmapped writes");
    verify_memories(508, 515, "after unmapped writes");
    verify_memories(1020, 1027, "after unmapped writes");
    verify_memories(1276, 1283, "after unmapped writes");
    verify_memories(1532, 1535, "after unmapped writes");

    // the address wraps from 0xFFFF to 0x0000
    spi_read(16'hFFFE, 3);
    if (burst[0] !== 32'h0 || burst[1] !== 32'h0 || burst[2] !== ID_VALUE)
      fail($sformatf("read burst over 0xFFFF gives %08h %08h %08h", burst[0], burst[1], burst[2]));
    burst[0] = 32'h12345678;
    burst[1] = 32'h9ABCDEF0;
    burst[2] = CTRL_AFE_ENABLE;
    spi_write(16'hFFFF, 3);
    ctrl_value = CTRL_AFE_ENABLE;
    expect_reg(ADDR_CTRL, CTRL_AFE_ENABLE, '1, "write burst over 0xFFFF");
    expect_reg(ADDR_ID, ID_VALUE, '1, "write burst over 0xFFFF");
    ctrl_write(32'h0);

    // any other command byte makes the rest of the frame be ignored
    burst[0] = 32'h00000F00;
    spi_write_command(8'h06, ADDR_IRQ_EN, 1);
    spi_write_command(8'h82, ADDR_IRQ_EN, 1);
    spi_write_command(8'h00, ADDR_IRQ_EN, 1);
    expect_reg(ADDR_IRQ_EN, 32'h0, '1, "write frames with other command bytes");

    // small programs for the sequencer checks
    case_mem['h100] = 32'h00000000;
    for (int k = 0; k < 8; k++)
      case_mem['h120 + k] = 32'h50000000;
    case_mem['h128] = 32'h00000000;
    for (int k = 0; k < 8; k++)
      case_mem['h1F8 + k] = 32'hF0000000;
    for (int k = 0; k < 3; k++)
      case_mem[k] = 32'h60000000;
    case_mem[3] = 32'h00000000;
    for (int k = 0; k < 3; k++)
      case_mem['h140 + k] = 32'h10000000;
    case_mem['h143] = 32'h00000000;
    case_mem[510] = shadow_mem[510];
    case_mem[511] = shadow_mem[511];
    case_mem[1534] = shadow_mem[1534];
    case_mem[1535] = shadow_mem[1535];
    load_memories();
    reg_write(ADDR_HOP_ENTRY, 32'h100);

    // memory access while running is dropped and flagged, registers stay reachable
    ctrl_write(CTRL_RUN | CTRL_AFE_ENABLE);
    wait_ns(6000.0);
    wait_status(STATUS_CLEAR_DONE | STATUS_RUNNING, STATUS_CLEAR_DONE | STATUS_RUNNING, 50000.0, "start");
    burst[0] = ~shadow_mem[5];
    spi_write(BASE_CODE + 16'd5, 1);
    wait_clk(20);
    expect_reg(ADDR_STATUS, STATUS_HOST_ERROR | STATUS_RUNNING, 32'hF01, "code write while running");
    if (irq !== 1'b0)
      fail("irq high with IRQ_EN clear");
    reg_write(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_STATUS, STATUS_HOST_ERROR, STATUS_HOST_ERROR, "STATUS written with 0");
    reg_write(ADDR_STATUS, STATUS_HOP_DONE | STATUS_TX_SLIP);
    expect_reg(ADDR_STATUS, STATUS_HOST_ERROR, STATUS_HOST_ERROR, "STATUS written with other sticky bits");
    reg_write(ADDR_STATUS, STATUS_HOST_ERROR);
    expect_reg(ADDR_STATUS, 32'h0, 32'hF00, "host_error written with 1");
    spi_read(BASE_WIN + 16'd3, 1);
    if (burst[0] !== 32'h0)
      fail($sformatf("window read while running returns 0x%08h", burst[0]));
    expect_reg(ADDR_STATUS, STATUS_HOST_ERROR, 32'hF00, "window read while running");
    reg_write(ADDR_IRQ_EN, STATUS_HOST_ERROR);
    wait_clk(20);
    if (irq !== 1'b1)
      fail("irq low with host_error set and enabled");
    reg_write(ADDR_STATUS, STATUS_HOST_ERROR);
    wait_clk(20);
    if (irq !== 1'b0)
      fail("irq high after host_error was cleared");
    burst[0] = ~shadow_mem[1031];
    spi_write(BASE_TWID + 16'd7, 1);
    burst[0] = ~shadow_mem[1289];
    spi_write(BASE_GAIN + 16'd9, 1);
    expect_reg(ADDR_STATUS, STATUS_HOST_ERROR, 32'hF00, "twiddle and gain writes while running");
    reg_write(ADDR_STATUS, STATUS_HOST_ERROR);
    expect_reg(ADDR_HOP_ENTRY, 32'h100, '1, "HOP_ENTRY read while running");

    // a read fetches one word past its end: ending at 0x0FFF touches the macrocode, 0x0008 not
    reg_read(ADDR_EXPONENT, word);
    expect_reg(ADDR_STATUS, 32'h0, STATUS_HOST_ERROR, "register read ending at 0x0008 while running");
    reg_read(16'h0FFF, word);
    expect_reg(ADDR_STATUS, STATUS_HOST_ERROR, STATUS_HOST_ERROR, "read ending at 0x0FFF while running");
    reg_write(ADDR_STATUS, STATUS_HOST_ERROR);

    // one hop of an END program sets hop_done
    reg_write(ADDR_IRQ_EN, STATUS_HOP_DONE);
    for (int s = 0; s < 512; s++) begin
      mic_pairs[s] = pattern(s, 4);
      case_out[s] = 32'h0;
    end
    case_strobes = 512;
    case_name = "regs";
    rcv_count = 0;
    pair_index = 0;
    rcv_armed = 1'b1;
    pair_count = 32;
    strobe_period = 1;
    wait_pairs(32, "END program");
    wait_clk(200);
    wait_busy_low(10000.0, "END program");
    first_length = busy_last;
    expect_reg(ADDR_HOP_COUNT, 32'd1, '1, "END program");
    expect_reg(ADDR_STATUS, STATUS_HOP_DONE, STATUS_HOP_DONE | STATUS_HOP_DROPPED | STATUS_HOST_ERROR, "END program");
    if (irq !== 1'b1)
      fail("irq low with hop_done set and enabled");
    reg_write(ADDR_STATUS, STATUS_HOP_DONE);
    wait_clk(20);
    if (irq !== 1'b0)
      fail("irq high after hop_done was cleared");

    // HOP_ENTRY written while running is read at the next hop start
    reg_write(ADDR_HOP_ENTRY, 32'h120);
    pair_count = 64;
    wait_pairs(64, "no-operation program");
    wait_clk(200);
    wait_busy_low(10000.0, "no-operation program");
    if (busy_last < first_length + 8)
      fail($sformatf("hop of 8 no-operation words and END is %0d cycles, END alone %0d", busy_last, first_length));
    expect_reg(ADDR_HOP_COUNT, 32'd2, '1, "no-operation program");

    // a program that runs off the end of the macrocode wraps to address 0
    reg_write(ADDR_HOP_ENTRY, 32'h1F8);
    pair_count = 96;
    wait_pairs(96, "wrapping program");
    wait_clk(200);
    wait_busy_low(10000.0, "wrapping program");
    if (busy_last < first_length + 10)
      fail($sformatf("wrapping hop of 11 no-operation words and END is %0d cycles, END alone %0d", busy_last, first_length));
    expect_reg(ADDR_HOP_COUNT, 32'd3, '1, "wrapping program");
    expect_reg(ADDR_DROP_COUNT, 32'd0, '1, "short hops");

    // hops that overlap are dropped or abandoned, and pairs that find the mailbox full slip
    reg_write(ADDR_HOP_ENTRY, 32'h140);
    reg_write(ADDR_IRQ_EN, STATUS_HOP_DROPPED);
    ctrl_write(CTRL_STREAM);
    tdm_epoch_begin(1);
    pair_count = 512;
    wait_pairs(512, "overlapping hops");
    wait_clk(400);
    wait_busy_low(50000.0, "overlapping hops");
    check_receiver(0, 511, "overlapping hops");
    reg_read(ADDR_DROP_COUNT, word);
    if (word == 0 || word > 16)
      fail($sformatf("overlapping hops: DROP_COUNT %0d for 16 due hops", word));
    reg_read(ADDR_SLIP_COUNT, word);
    if (word == 0)
      fail("overlapping hops: SLIP_COUNT 0 with a pair every converter cycle");
    expect_reg(ADDR_STATUS, STATUS_HOP_DROPPED | STATUS_TX_SLIP, STATUS_HOP_DROPPED | STATUS_TX_SLIP, "overlapping hops");
    if (irq !== 1'b1)
      fail("irq low with hop_dropped set and enabled");
    reg_write(ADDR_STATUS, 32'hF00);
    expect_reg(ADDR_STATUS, 32'h0, 32'hF00, "sticky bits written with 1");
    wait_clk(20);
    if (irq !== 1'b0)
      fail("irq high after hop_dropped was cleared");
    reg_write(ADDR_IRQ_EN, 32'h0);

    // halted: the words written while running are unchanged, and a new start clears the counters
    halt("regs");
    tdm_check_on = 1'b0;
    verify_memories(5, 5, "code word written while running");
    verify_memories(515, 515, "window word");
    verify_memories(1031, 1031, "twiddle word written while running");
    verify_memories(1289, 1289, "gain word written while running");
    ctrl_write(CTRL_RUN);
    wait_ns(6000.0);
    wait_status(STATUS_CLEAR_DONE, STATUS_CLEAR_DONE, 50000.0, "restart");
    spi_read(ADDR_HOP_COUNT, 4);
    for (int k = 0; k < 4; k++)
      if (burst[k] !== 32'h0)
        fail($sformatf("after restart: register 0x%04h reads 0x%08h, expected 0", ADDR_HOP_COUNT + 16'(k), burst[k]));
    halt("regs");
  endtask

  // tdm: slips at a fast and a slow bit clock, receiver mix, frame realignment
  task automatic run_tdm();
    logic [31:0] status;
    int repeats;
    logic [31:0] slips;
    logic [31:0] slips_before;
    logic [31:0] mix_values [4] = '{32'h7F00A5A5, 32'h81005A5A, 32'h0123FFFF, 32'hFEDC0000};
    watchdog_ns = 12.0e6;
    first_reset();
    read_case("workload");
    load_memories();
    din_slot1 = 32'hC3C3C3C3;
    start_epoch(CTRL_STREAM, 4, 2);
    wait_pairs(300, "tdm start");

    // surplus pairs at a slow bit clock are discarded whole and counted
    reg_read(ADDR_SLIP_COUNT, slips_before);
    tdm_period_ns = 651.04 * 1.005;
    strobe_period = 170;
    wait_frames(10);
    reg_read(ADDR_SLIP_COUNT, slips);
    if (slips - slips_before == 0)
      fail("tdm slow bit clock: no pair was discarded with pairs 18% faster than frames");

    // missing pairs at a fast bit clock repeat the last one
    repeats = tdm_repeats;
    tdm_period_ns = 651.04 * 0.995;
    strobe_period = 260;
    wait_frames(10);
    if (tdm_repeats == repeats)
      fail("tdm fast bit clock: no frame repeated a pair with frames 30% faster than pairs");

    // equal rates, each pair made just before a frame start: every pair must get through,
    // as the interface allows a repeat only about once in 10,000 frames at 100 ppm
    tdm_period_ns = 651.04;
    strobe_period = 0;
    wait_frames(1);
    @(negedge tdm_bclk);
    wait (soc_pos == 0);
    wait_ns(62.8 * tdm_period_ns);
    strobe_period = 200;
    wait_frames(3);
    reg_read(ADDR_SLIP_COUNT, slips_before);
    repeats = tdm_repeats;
    wait_frames(8);
    reg_read(ADDR_SLIP_COUNT, slips);
    if (slips != slips_before || tdm_repeats != repeats)
      fail($sformatf("tdm at equal rates: %0d pairs discarded and %0d repeated in 8 frames",
                     slips - slips_before, tdm_repeats - repeats));
    // port resets with a pair every second frame, so the buffer is mostly empty: the acknowledge
    // toggle must survive them, or the port takes the last pair again
    strobe_period = 400;
    for (int k = 0; k < 4; k++) begin
      wait (soc_pos == 20);
      tdm_check_on = 1'b0;
      ctrl_write(ctrl_value & ~CTRL_TDM_ENABLE);
      ctrl_write(ctrl_value | CTRL_TDM_ENABLE);
      tdm_unseen++;
      tdm_fsync_soon(3);
      tdm_resync(1);
      wait_frames(3);
    end
    strobe_period = 0;
    wait_frames(2);
    slip_check("tdm slips");
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_TX_SLIP) == 0)
      fail("tdm: STATUS.tx_slip not set after discarded pairs");

    // slot 0 of tdm_din mixed into the receiver, with saturation
    tdm_period_ns = 651.04;
    strobe_period = 8;
    ctrl_write(CTRL_STREAM | CTRL_RX_MIX);
    for (int k = 0; k < 4; k++) begin
      set_din_slot0(mix_values[k]);
      wait_frames(2);
    end
    ctrl_write(CTRL_STREAM);
    wait_frames(1);

    // frame realignment and frames without fsync
    tdm_realign();
    wait_frames(2);
    fsync_on = 1'b0;
    wait_frames(3);
    fsync_on = 1'b1;
    wait_frames(1);
    @(negedge tdm_bclk);
    wait (soc_pos == 20);
    tdm_realign();
    wait_frames(2);
    strobe_period = 0;
    wait_frames(2);
    check_receiver(0, int'(rcv_count) - 1, "tdm");
    repeats = 0;
    for (int i = 0; i < int'(rcv_count); i++)
      if (rcv_words[i] == 16'h7FFF || rcv_words[i] == 16'h8000)
        repeats++;
    if (repeats == 0)
      fail("tdm: no receiver word saturated, the mix check is too weak");
    slip_check("tdm end");
    if (tdm_new_frames < 20)
      fail($sformatf("tdm: only %0d frames carried new pairs", tdm_new_frames));
    tdm_reset_at_slot_end("tdm port reset at the end of slot 0");
    strobe_period = 8;
    wait_frames(2);
    tdm_clear_on_one("tdm enable cleared while a 1 goes out");
    halt("tdm");
    test_mode_capture();
  endtask

  // clocks change source only while clk, tdm_bclk and the divider are low; the divider runs on in
  // test mode, so its phase follows from the last converter clock edge
  task automatic set_test_mode(input logic level);
    real phase;
    forever begin
      @(negedge clk);
      phase = (now_ns() - adc_rise_time / 1ns) / period_ns;
      phase = phase - 24.0 * real'(int'(phase / 24.0 - 0.5));
      if (tdm_bclk == 1'b0 && phase > 13.0 && phase < 22.0)
        break;
    end
    test_mode = level;
  endtask

  // test mode without scan_en: every register runs on clk with its reset following rst_n, so a
  // tdm frame clocked by clk is captured and its slot 0 reaches the receiver mix
  task automatic test_mode_capture();
    logic [31:0] word = 32'h2345A5A5;
    set_din_slot0(32'h0);
    ctrl_write(CTRL_AFE_ENABLE | CTRL_TDM_ENABLE | CTRL_RX_MIX);
    wait_frames(3);
    soc_hold = 1'b1;
    tdm_fsync = 1'b0;
    tdm_din = 1'b0;
    set_test_mode(1'b1);
    for (int f = 0; f < 3; f++) begin
      @(negedge clk);
      tdm_fsync = 1'b1;
      tdm_din = 1'b0;
      for (int b = 0; b < (f < 2 ? 64 : 2); b++) begin
        @(negedge clk);
        tdm_fsync = 1'b0;
        tdm_din = b < 32 ? word[31 - b] : 1'b0;
      end
    end
    set_test_mode(1'b0);
    tdm_din = 1'b0;
    rcv_count = 0;
    pair_index = 0;
    pair_count = 4;
    rcv_armed = 1'b1;
    strobe_period = 1;
    wait_ns(4000.0);
    strobe_period = 0;
    if (rcv_count != 4)
      fail($sformatf("test mode: 4 strobes after it gave %0d receiver words", rcv_count));
    for (int i = 0; i < 4 && i < int'(rcv_count); i++)
      if (rcv_words[i] !== word[31:16])
        fail($sformatf("test mode: receiver word %0d is 0x%04h, expected slot 0 of the frame sent on clk, 0x%04h",
                       i, rcv_words[i], word[31:16]));
    soc_hold = 1'b0;
    ctrl_write(32'h0);
  endtask

  // a reset pulse on rst_n at a given rising edge of spi_sclk
  realtime reset_pulse_time = 0;

  int unsigned pulse_rise = 0;
  real pulse_offset_ns = 0.0;
  real pulse_width_ns = 20.0;
  bit pulse_armed = 1'b0;

  initial begin
    forever begin
      wait (pulse_armed && spi_rises >= pulse_rise);
      wait_ns(pulse_offset_ns);
      reset_pulse_time = $realtime;
      rst_n = 1'b0;
      wait_ns(pulse_width_ns);
      rst_n = 1'b1;
      pulse_armed = 1'b0;
    end
  end

  task automatic reset_at_rise(input int unsigned rise, input real offset_ns, input real width_ns);
    pulse_rise = rise;
    pulse_offset_ns = offset_ns;
    pulse_width_ns = width_ns;
    pulse_armed = 1'b1;
  endtask

  // receiver words launched after a reset took hold must be zero
  task automatic check_zero_words(input realtime after, input string what);
    for (int i = 0; i < int'(rcv_count) && i < RCV_DEPTH; i++)
      if (rcv_time[i] > after && rcv_words[i] !== 16'h0) begin
        fail($sformatf("%s: receiver word %0d at %0.1f ns is 0x%04h in reset", what, i, rcv_time[i] / 1ns, rcv_words[i]));
        break;
      end
  endtask

  // tdm_dout stays 0 while the port is disabled
  bit tdm_zero_check = 1'b0;

  always @(posedge tdm_bclk)
    if (armed && tdm_zero_check && tdm_dout !== 1'b0)
      fail("tdm_dout is not 0 with the tdm port in reset");

  // after a port reset the first frame may carry the word held since then
  task automatic tdm_resync(input int lenient);
    tdm_epoch_time = $realtime;
    tdm_check_on = 1'b1;
    tdm_made = '{0, 0, 0};
    tdm_lenient = lenient;
    tdm_zero_only = 1'b1;
  endtask

  // the soc starts a frame in the first bit clocks after the port leaves reset
  task automatic tdm_fsync_soon(input int cycles);
    repeat (cycles) @(negedge tdm_bclk);
    soc_jump = 63;
    frame_whole = 1'b0;
  endtask

  task automatic tdm_port_reset(input string what);
    int news;
    tdm_check_on = 1'b0;
    ctrl_write(ctrl_value & ~CTRL_TDM_ENABLE);
    // review: dout falls within 3 bit clocks of the enable clearing
    repeat (3) @(posedge tdm_bclk);
    tdm_zero_check = 1'b1;
    ctrl_write(ctrl_value | CTRL_TDM_ENABLE);
    tdm_zero_check = 1'b0;
    tdm_fsync_soon(3);
    news = tdm_new_frames;
    tdm_resync(0);
    wait_frames(3);
    if (tdm_new_frames - news < 2)
      fail($sformatf("%s: %0d new pairs in the 3 frames after the tdm enable", what, tdm_new_frames - news));
  endtask

  // tdm port reset at the bit clock that completes slot 0 and raises the request for its word
  task automatic tdm_reset_at_slot_end(input string what);
    logic [15:0] words [3] = '{16'h0A00, 16'hF300, 16'h0480};
    logic [31:0] din_before = din_slot0;
    logic [15:0] channel0;
    logic [15:0] with_held;
    logic [15:0] with_new;
    realtime sclk_edge;
    realtime enable_first;
    realtime enable_last;
    realtime before_edge;
    realtime slot_edge;
    int first;
    int last;
    int errors = 0;

    strobe_period = 6;
    ctrl_write(CTRL_STREAM | CTRL_RX_MIX);

    // a new slot 0 word in each frame
    for (int k = 0; k < 2; k++) begin
      wait (soc_pos == 39);
      wait (soc_pos == 40);
      set_din_slot0({words[k], 16'h5A5A});
    end
    first = int'(rcv_count);

    // The write ends at bit 30 of the frame that carries words[1], so CTRL.tdm_enable falls in the
    // bit clock before the edge that samples bit 31. The enable synchronizer then takes the port
    // into reset at that edge, after the edge has completed the slot and raised its request.
    tdm_check_on = 1'b0;
    midreset_ctrl_on(CTRL_RUN | CTRL_AFE_ENABLE | CTRL_RX_MIX, 1, 30, sclk_edge);
    @(posedge tdm_bclk);
    before_edge = $realtime;
    @(posedge tdm_bclk);
    slot_edge = $realtime;
    tdm_zero_check = 1'b1;

    // the register takes the write at the fourth clk edge after the SCLK edge, or at the fifth
    enable_first = sclk_edge + 3.0 * period_ns * 1ns;
    enable_last = sclk_edge + 5.0 * period_ns * 1ns;
    if (soc_pos != 31 || enable_first < before_edge - (slot_edge - before_edge) + 1ns || enable_last > before_edge - 1ns)
      fail($sformatf("%s: CTRL.tdm_enable falls between %0.1f and %0.1f ns, not wholly inside the bit clock that ends at %0.1f ns, so the port reset misses the edge that samples bit 31 (the edge at %0.1f ns samples bit %0d)",
                     what, enable_first / 1ns, enable_last / 1ns, before_edge / 1ns, slot_edge / 1ns, soc_pos));

    // the disabled port must take nothing from the next frame
    wait (soc_pos == 40);
    set_din_slot0({words[2], 16'h5A5A});
    wait (soc_pos == 39);
    wait (soc_pos == 40);
    last = int'(rcv_count) - 1;

    ctrl_write(CTRL_STREAM);
    tdm_zero_check = 1'b0;
    set_din_slot0(din_before);
    tdm_fsync_soon(3);
    tdm_resync(1);

    // channel 0 plus the word held before the reset or the one completed at its edge, never alone
    for (int i = first; i <= last; i++) begin
      channel0 = case_out[i][15:0];
      with_held = sat16(int'($signed(channel0)) + int'($signed(words[0])));
      with_new = sat16(int'($signed(channel0)) + int'($signed(words[1])));
      if (rcv_words[i] != with_held && rcv_words[i] != with_new) begin
        errors++;
        if (errors <= 6)
          fail($sformatf("%s: receiver word %0d at %0.1f ns is 0x%04h, expected 0x%04h or 0x%04h%s", what, i,
                         rcv_time[i] / 1ns, rcv_words[i], with_held, with_new,
                         rcv_words[i] == channel0 ? ", channel 0 alone as if a slot 0 word of 0 was received" : ""));
      end
    end
    if (errors > 6)
      fail($sformatf("%s: %0d of %0d receiver words differ", what, errors, last - first + 1));
    if (last < first || rcv_time[last] < slot_edge || rcv_words[last] != with_new)
      fail($sformatf("%s: the last receiver word with the port disabled does not carry the slot 0 word 0x%04h completed at %0.1f ns",
                     what, words[1], slot_edge / 1ns));
  endtask

  // the first spi frame after a chip reset: spi_cs_n falls 4 clk cycles after the release
  task automatic first_frame_after_chip_reset(input string what);
    wait_ns(4.0 * period_ns);
    expect_reg(ADDR_ID, ID_VALUE, '1, {what, ": first frame after the chip reset"});
  endtask

  task automatic expect_cleared(input string what);
    logic [31:0] expected [9] = '{ID_VALUE, 32'h0, STATUS_CLEAR_DONE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    wait_clk(700);
    spi_read(ADDR_ID, 9);
    for (int k = 0; k < 9; k++)
      if (burst[k] !== expected[k])
        fail($sformatf("%s: register 0x%04h reads 0x%08h after the chip reset, expected 0x%08h", what, k, burst[k], expected[k]));
  endtask

  task automatic check_epoch(input int count, input string what);
    wait_pairs(count, what);
    check_receiver(0, count - 1, what);
  endtask

  // resets: each reset alone in mid-traffic, and an access right after it ends
  task automatic run_resets();
    realtime reset_time;
    logic [31:0] old_gain [2];
    logic [31:0] values [4] = '{32'hFFFFF1FF, 32'h00000200, 32'h00000C00, 32'h00000000};
    real tails [4] = '{0.0, 1.0, 10.0, 45.0};
    // adjacent cycles in the window step, a forward pass, the gain step and the overlap-add step
    int step_offsets [8] = '{300, 301, 800, 801, 1250, 1251, 2300, 2301};
    watchdog_ns = 15.0e6;
    first_reset();

    // chip reset while the converter clock is high
    wait (adc_level === 1'b1);
    wait_ns(20.0);
    chip_reset(20.0);
    first_frame_after_chip_reset("chip reset with the converter clock high");

    read_case("workload");
    load_memories();

    // chip reset in mid-traffic and in mid-frame; the rest of the frame must be ignored (second review)
    start_epoch(CTRL_STREAM, 4, 2);
    check_epoch(150, "before chip reset");
    reg_write(ADDR_IRQ_EN, 32'h0F00);
    // the data bits after the reset spell a write of HOP_ENTRY, for a slave that would start
    // decoding at the first rising edge after the release; the reset ends either while SCLK is
    // high after edge 25 or while it is low before edge 25
    for (int k = 0; k < 2; k++) begin
      logic [95:0] rest = k == 0 ? {1'b1, 8'h02, 16'h0004, 32'h000000AB, 39'h0}
                                 : {8'h02, 16'h0004, 32'h000000CD, 40'h0};
      burst[0] = rest[95:64];
      burst[1] = rest[63:32];
      burst[2] = rest[31:0];
      if (k == 0)
        reset_at_rise(spi_rises + 25, 20.0, 20.0);
      else
        reset_at_rise(spi_rises + 24, 55.0, 20.0);
      spi_write(ADDR_IRQ_EN, 3);
      ctrl_value = '0;
      mix_log_add(1'b0, din_slot0[31:16]);
      tdm_check_on = 1'b0;
      tdm_zero_check = 1'b1;
      // review finding 4: the first frame after the reset is served at 10 MHz
      expect_reg(ADDR_ID, ID_VALUE, '1, "first frame after the chip reset in mid-frame");
      expect_cleared("chip reset in mid-frame");
      check_zero_words(reset_pulse_time + 1us, "chip reset");
      tdm_zero_check = 1'b0;
      if (k == 0) begin
        start_epoch(CTRL_STREAM, 4, 2);
        check_epoch(100, "between the chip resets");
      end
    end
    start_epoch(CTRL_STREAM, 4, 2);
    check_epoch(200, "after chip reset");

    // chip reset in each step of a hop, then a normal stream: nothing left in the pipelines of the
    // cut step may reach the first hop after the reset. Sixteen hops of the full-scale case fill the
    // frame and reach its second tone, whose band gain of -8 makes the overlap-add terms large. The
    // stream after each reset is checked from pair 0 and then builds up the frame for the next one.
    halt("before the chip resets in a step");
    read_case("fullscale");
    load_memories();
    foreach (step_offsets[k]) begin
      start_epoch(CTRL_STREAM, 4, 2);
      if (k > 0)
        check_epoch(320, $sformatf("stream after a chip reset %0d cycles into a hop", step_offsets[k - 1]));
      check_epoch(16 * 32 + 8, "before a chip reset in a step");
      wait (busy === 1'b0);
      @(posedge busy);
      wait_clk(step_offsets[k]);
      chip_reset(20.0);
      tdm_check_on = 1'b0;
      first_frame_after_chip_reset("chip reset in a step");
    end
    start_epoch(CTRL_STREAM, 4, 2);
    check_epoch(320, $sformatf("stream after a chip reset %0d cycles into a hop", step_offsets[7]));
    halt("stream after a chip reset in a step");
    read_case("workload");
    load_memories();
    start_epoch(CTRL_STREAM, 4, 2);
    check_epoch(70, "after the chip resets in a step");

    // core reset in mid-hop: the hop stops at once, registers and memories stay, the rings are cleared
    reg_write(ADDR_IRQ_EN, 32'h0A00);
    @(posedge busy);
    wait_clk(200);
    ctrl_write(CTRL_STREAM | CTRL_SOFT_RESET);
    reset_time = $realtime;
    // the hop stops at once: busy falls within 16 cycles of the last bit of the write
    if (busy !== 1'b0 || busy_fall_time - spi_rise_time > 16 * period_ns * 1ns || busy_fall_time < spi_rise_time)
      fail($sformatf("core reset: busy fell %0.1f ns after the last bit of the CTRL.soft_reset write",
                     (busy_fall_time - spi_rise_time) / 1ns));
    note($sformatf("core reset: busy fell %0.1f ns after the last bit of the write", (busy_fall_time - spi_rise_time) / 1ns));
    wait_ns(3000.0);
    check_zero_words(reset_time + 1us, "core reset");
    ctrl_write(CTRL_STREAM);
    strobe_period = 0;
    expect_reg(ADDR_CTRL, CTRL_STREAM, '1, "first frame after the core reset");
    expect_reg(ADDR_IRQ_EN, 32'h0A00, '1, "IRQ_EN through the core reset");
    wait_clk(700);
    spi_read(ADDR_HOP_COUNT, 4);
    for (int k = 0; k < 4; k++)
      if (burst[k] !== 32'h0)
        fail($sformatf("core reset: register 0x%04h reads 0x%08h after the clear", ADDR_HOP_COUNT + 16'(k), burst[k]));
    rcv_armed = 1'b0;
    resume_epoch(4, 2, "after core reset");
    check_epoch(200, "after core reset");

    // frame reset: a partial word is discarded, the next frame 50 ns later is served
    spi_bit_limit = 24 + 20;
    burst[0] = 32'h00000500;
    cs_gap_ns = 50.0;
    spi_write(ADDR_IRQ_EN, 1);
    expect_reg(ADDR_IRQ_EN, 32'h0A00, '1, "frame reset in mid-word");
    spi_bit_limit = 24 + 8 + 13;
    spi_read(ADDR_ID, 1);
    expect_reg(ADDR_ID, ID_VALUE, '1, "frame reset in mid-read");
    cs_gap_ns = 100.0;

    // spi_cs_n raised right after a write word: exactly one write (second review)
    for (int k = 0; k < 4; k++) begin
      cs_tail_ns = tails[k];
      reg_write(ADDR_IRQ_EN, values[k]);
      cs_tail_ns = 20.0;
      expect_reg(ADDR_IRQ_EN, values[k] & 32'hF00, '1, "write word ended by spi_cs_n");
      expect_reg(ADDR_HOP_ENTRY, 32'h0, '1, "register after a write word ended by spi_cs_n");
    end

    // the word is complete at its last rising edge, so it is written once even when spi_cs_n rises
    // 5 ns later, before clk can have taken the held words
    for (int k = 0; k < 2; k++) begin
      spi_write_close_high(ADDR_IRQ_EN, values[k + 1], 5.0);
      expect_reg(ADDR_IRQ_EN, values[k + 1] & 32'hF00, '1, "write word ended by spi_cs_n while SCLK is high");
    end

    // tdm port reset in mid-frame: dout falls, the first frame after the enable is served
    wait (soc_pos == 20);
    tdm_port_reset("tdm port reset");
    check_epoch(400, "after the tdm port reset");
    halt("resets");

    // halted, the same on memory: a word ended by spi_cs_n is written once, a cut word not at all
    old_gain[0] = shadow_mem[1280 + 32];
    old_gain[1] = shadow_mem[1280 + 33];
    burst[0] = ~old_gain[0] & 32'hFFFF;
    cs_tail_ns = 0.0;
    spi_write(BASE_GAIN + 16'd32, 1);
    cs_tail_ns = 20.0;
    shadow_mem[1280 + 32] = burst[0];
    verify_memories(1280 + 32, 1280 + 33, "gain word ended by spi_cs_n");
    spi_bit_limit = 24 + 31;
    burst[0] = 32'h00001234;
    spi_write(BASE_GAIN + 16'd33, 1);
    verify_memories(1280 + 32, 1280 + 34, "gain word cut by spi_cs_n");
  endtask

  // random host traffic and converter streaming, for a random start state
  task automatic random_traffic(input int actions);
    int choice;
    strobe_period = 1 + $urandom % 4;
    pair_index = $urandom % 256;
    pair_count = case_strobes;
    rcv_armed = 1'b0;
    tdm_check_on = 1'b0;
    ctrl_write(CTRL_STREAM | ($urandom % 2 == 0 ? CTRL_RX_MIX : 32'h0));
    for (int j = 0; j < actions; j++) begin
      choice = $urandom % 7;
      case (choice)
        0: begin
          burst[0] = $urandom;
          spi_write_command(8'($urandom % 2 == 0 ? 8'h01 : 8'h04 + 8'($urandom % 250)), 16'($urandom), 1);
        end
        1: reg_write(16'(2 + $urandom % 3), $urandom);
        2: spi_read(16'($urandom), 1 + $urandom % 3);
        3: begin
          spi_bit_limit = 1 + $urandom % 60;
          burst[0] = $urandom;
          burst[1] = $urandom;
          spi_write(16'(3 + $urandom % 2), 2);
        end
        4: begin
          prog_sel = 1'($urandom);
          mute_n = 1'($urandom);
        end
        5: begin
          set_din_slot0($urandom);
          tdm_realign();
        end
        default: wait_ns(real'($urandom % 20000));
      endcase
    end
  endtask

  task automatic restore_and_start(input string what);
    prog_sel = 1'b0;
    mute_n = 1'b1;
    if ((ctrl_value & CTRL_RUN) != 0)
      halt(what);
    reg_write(ADDR_HOP_ENTRY, 32'h0);
    reg_write(ADDR_IRQ_EN, 32'h0);
    reg_write(ADDR_STATUS, 32'hF00);
    start_epoch(CTRL_STREAM, 4, 3);
  endtask

  // minreset: every reset at its minimum length, alone and together, from a random start state
  task automatic run_minreset();
    logic [31:0] word;
    int first;
    watchdog_ns = 15.0e6;
    first_reset();
    read_case("fullscale");
    load_memories();

    // chip reset alone: 20 ns low at a random phase of clk
    random_traffic(4 + $urandom % 4);
    wait_ns(real'($urandom % 1000) * period_ns / 1000.0);
    first = rcv_count;
    chip_reset(20.0);
    tdm_zero_check = 1'b1;
    first_frame_after_chip_reset("chip reset alone");
    expect_cleared("chip reset alone");
    tdm_zero_check = 1'b0;
    restore_and_start("chip reset alone");
    check_epoch(160, "after chip reset alone");

    // core reset alone: two frames back to back, 50 ns apart
    random_traffic(4 + $urandom % 4);
    word = ctrl_value | CTRL_RUN;
    cs_gap_ns = 50.0;
    ctrl_write(word | CTRL_SOFT_RESET);
    ctrl_write(word);
    cs_gap_ns = 100.0;
    strobe_period = 0;
    prog_sel = 1'b0;
    mute_n = 1'b1;
    reg_write(ADDR_HOP_ENTRY, 32'h0);
    reg_write(ADDR_STATUS, 32'hF00);
    expect_reg(ADDR_CTRL, word, '1, "core reset alone");
    ctrl_write(CTRL_STREAM);
    rcv_armed = 1'b0;
    resume_epoch(4, 3, "after core reset alone");
    check_epoch(160, "after core reset alone");

    // frame reset alone: a frame cut at a random bit, 50 ns high, then the next frame
    random_traffic(4 + $urandom % 4);
    reg_read(ADDR_IRQ_EN, word);
    spi_bit_limit = 1 + $urandom % 55;
    burst[0] = ~word;
    cs_gap_ns = 50.0;
    spi_write(ADDR_IRQ_EN, 1);
    expect_reg(ADDR_ID, ID_VALUE, '1, "first frame after a frame reset of 50 ns");
    cs_gap_ns = 100.0;
    expect_reg(ADDR_IRQ_EN, word, '1, "IRQ_EN after a cut frame");
    restore_and_start("frame reset alone");
    check_epoch(160, "after frame reset alone");

    // tdm port reset alone: enable low for two frames back to back
    wait (soc_pos == 40);
    tdm_check_on = 1'b0;
    cs_gap_ns = 50.0;
    ctrl_write(ctrl_value & ~CTRL_TDM_ENABLE);
    ctrl_write(ctrl_value | CTRL_TDM_ENABLE);
    cs_gap_ns = 100.0;
    tdm_fsync_soon(3);
    first = tdm_new_frames;
    tdm_resync(0);
    wait_frames(3);
    if (tdm_new_frames - first < 2)
      fail($sformatf("tdm port reset alone: %0d new pairs in the 3 frames after the enable", tdm_new_frames - first));
    check_epoch(300, "after tdm port reset alone");

    // all together from a random state: core and tdm resets set, then rst_n inside a 50 ns frame reset
    random_traffic(4 + $urandom % 4);
    ctrl_write((ctrl_value | CTRL_SOFT_RESET) & ~CTRL_TDM_ENABLE);
    spi_bit_limit = 1 + $urandom % 50;
    burst[0] = $urandom;
    cs_tail_ns = 0.0;
    cs_gap_ns = 0.0;
    spi_write(ADDR_IRQ_EN, 1);
    cs_tail_ns = 20.0;
    cs_gap_ns = 100.0;
    chip_reset(20.0);
    tdm_zero_check = 1'b1;
    first_frame_after_chip_reset("all resets together");
    expect_cleared("all resets together");
    tdm_zero_check = 1'b0;
    restore_and_start("all resets together");
    tdm_check_on = 1'b0;
    tdm_fsync_soon(1);
    tdm_resync(2);
    check_epoch(200, "after all resets together");
    tdm_port_reset("after all resets together");
    halt("minreset");
  endtask

  // sweep: reset release over the cycles of one spi word hand-over and one tdm mailbox hand-over
  task automatic run_sweep();
    logic [31:0] old_value;
    logic [31:0] new_value;
    int index;
    int first;
    watchdog_ns = 15.0e6;
    first_reset();
    read_case("fullscale");
    load_memories();

    // chip reset of 20 ns from 0 to 80 ns after the rising edge that completes a write word
    for (int k = 0; k < 20; k++) begin
      index = 1280 + 64 + 2 * k;
      old_value = shadow_mem[index];
      new_value = ~old_value & 32'hFFFF;
      burst[0] = new_value;
      burst[1] = ~shadow_mem[index + 1] & 32'hFFFF;
      reset_at_rise(spi_rises + 56, real'(k) * period_ns * 0.5, 20.0);
      spi_write(BASE_GAIN + 16'(index - 1280), 2);
      ctrl_value = '0;
      expect_reg(ADDR_ID, ID_VALUE, '1, "first frame after a chip reset in a hand-over");
      spi_read(BASE_GAIN + 16'(index - 1280), 2);
      if (burst[0] !== old_value && burst[0] !== new_value)
        fail($sformatf("chip reset %0.2f ns after a gain word: 0x%04h reads 0x%08h, neither 0x%08h nor 0x%08h",
                       real'(k) * period_ns * 0.5, index - 1280, burst[0], old_value, new_value));
      if (burst[1] !== shadow_mem[index + 1])
        fail($sformatf("chip reset %0.2f ns after a gain word: the next word 0x%08h was written after the reset",
                       real'(k) * period_ns * 0.5, burst[1]));
      shadow_mem[index] = burst[0];
      reset_at_rise(spi_rises + 56, real'(k) * period_ns * 0.5, 20.0);
      burst[0] = 32'h00000F00;
      burst[1] = 32'h000001FF;
      spi_write(ADDR_IRQ_EN, 2);
      expect_reg(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN written just before a chip reset");
      expect_reg(ADDR_HOP_ENTRY, 32'h0, '1, "HOP_ENTRY written after a chip reset");
    end
    mix_log_add(1'b0, din_slot0[31:16]);
    load_memories();

    // chip reset around the frame start, where the buffered pair moves out, and around the next
    // rising edge, where the port takes the held pair and toggles the acknowledge back to clk
    for (int k = 0; k < 14; k++) begin
      real offset = k < 6 ? real'(k - 1) * period_ns * 0.5 : real'(k - 7) * period_ns * 0.5;
      start_epoch(CTRL_STREAM, 4, 3);
      check_epoch(100, "before a chip reset in the mailbox hand-over");
      first = tdm_new_frames;
      wait_frames(4);
      if (tdm_new_frames - first < 3 || tdm_last_pair == 32'h0)
        fail("mailbox hand-over sweep: pairs stopped crossing after the last chip reset");
      @(negedge tdm_bclk);
      wait (soc_pos == (k < 6 ? 63 : 0));
      wait_ns(tdm_period_ns * 0.5 + offset);
      chip_reset(20.0);
      tdm_check_on = 1'b0;
      first_frame_after_chip_reset("chip reset in the mailbox hand-over");
    end
    start_epoch(CTRL_STREAM, 4, 3);
    check_epoch(200, "after the chip resets in the mailbox hand-over");

    // tdm port reset released in each bit clock around the frame start
    strobe_period = 8;
    for (int k = 0; k < 8; k++) begin
      tdm_check_on = 1'b0;
      ctrl_write(CTRL_STREAM & ~CTRL_TDM_ENABLE);
      wait (soc_pos == 40);
      // the enable write ends at bit 58 + k of the frame, 5.6 us after it starts
      wait_ns((real'(k) + 18.0 - 8.6) * tdm_period_ns);
      ctrl_write(CTRL_STREAM);
      first = tdm_new_frames;
      tdm_resync(1);
      wait_frames(3);
      if (tdm_new_frames - first < 1)
        fail($sformatf("tdm port reset ending at bit %0d: no new pair in the next 3 frames", 58 + k));
    end
    check_epoch(pair_index, "after the tdm port resets");
    halt("sweep");
  endtask

  // progmute: listening program and mute as sampled at hop start, toggled while hops run; 32
  // strobes every 4 converter cycles (3,072 clk) outlast a hop, so the hops run back to back
  task automatic run_progmute();
    watchdog_ns = 25.0e6;
    first_reset();
    run_case("progsel", 4, 1'b1);
    run_case("mute", 4, 1'b1);
    // hop program at HOP_ENTRY 505, wrapping past the end of the macrocode
    run_case("entry", 4, 1'b1);
  endtask

  // drops: strobes every 3 converter cycles, 3 then 4, and every cycle, against the model's drop rule
  // (review finding 8, second review on the release of abandoned hops)
  task automatic run_drops();
    logic [31:0] status;
    string marked_cases [2] = '{"drops_mark", "drops_wait"};
    watchdog_ns = 15.0e6;
    first_reset();
    reg_write(ADDR_STATUS, 32'hF00);
    run_case("drops_72", 0, 1'b0);
    note($sformatf("drops_72: longest hop %0d cycles", busy_max));
    reg_read(ADDR_STATUS, status);
    if ((status & STATUS_HOP_DROPPED) == 0)
      fail("drops_72: STATUS.hop_dropped not set");
    // marks that no overlap-add abandonment hides: a pending hop marked by the strobe after its due
    // time, then running hops whose window step starts after that strobe
    foreach (marked_cases[k]) begin
      reg_write(ADDR_STATUS, 32'hF00);
      run_case(marked_cases[k], 0, 1'b0);
      note($sformatf("%s: longest hop %0d cycles", marked_cases[k], busy_max));
      reg_read(ADDR_STATUS, status);
      if ((status & (STATUS_HOP_DROPPED | STATUS_HOP_DONE)) != (STATUS_HOP_DROPPED | STATUS_HOP_DONE))
        fail($sformatf("%s: STATUS 0x%08h, expected hop_dropped and hop_done", marked_cases[k], status));
    end
    later_period = 0;
    reg_write(ADDR_STATUS, 32'hF00);
    run_case("drops_24", 0, 1'b0);
    reg_read(ADDR_STATUS, status);
    if ((status & (STATUS_HOP_DROPPED | STATUS_HOP_DONE)) != STATUS_HOP_DROPPED)
      fail($sformatf("drops_24: STATUS 0x%08h, expected hop_dropped and no hop_done", status));
    burst_first = 0;
    burst_length = 0;
    second_window();
  endtask

  // tones: one microphone through one band (review finding 3), full-scale tones at bins 0, 64
  // and 128 (review finding 10), and the smallest exponents, with hops back to back
  task automatic run_tones();
    watchdog_ns = 20.0e6;
    first_reset();
    run_case("tone_split", 4, 1'b0);
    for (int s = 0; s < case_strobes; s++)
      if (case_out[s][31:16] != 16'h0)
        fail("tone_split: the case itself has output on channel 1");
    run_case("fullscale", 4, 1'b0);
    run_case("quiet", 4, 1'b0);
  endtask

  // CTRL.run cleared and set again while hop `hop` runs, with no strobe after the one that made it
  // due; the stream then restarts from pair 0 on a freshly cleared ring
  task automatic rerun_in_hop(input int hop, input int clear_offset, input int set_offset, input string what);
    logic [31:0] ctrl = ctrl_value;
    reg_write(ADDR_STATUS, 32'hF00);
    pair_count = 32 * hop;
    wait_index(32 * hop - 8);
    hold_start = 0;
    fork
      hold_for_hop();
      begin
        ctrl_write_held(ctrl & ~CTRL_RUN, clear_offset, what);
        ctrl_write_held(ctrl | CTRL_RUN, set_offset, what);
      end
    join
    note($sformatf("%s: CTRL.run cleared %0d and set %0d cycles into hop %0d", what, clear_offset, set_offset, hop));
    check_receiver(0, 32 * hop - 1, {what, ", before"});
    tdm_check_on = 1'b0;
    rcv_armed = 1'b0;
    strobe_period = 0;

    // counts are read once the abandoned hop can no longer run, whenever it is counted
    wait_busy_low(50000.0, what);
    wait_status(STATUS_CLEAR_DONE | STATUS_RUNNING, STATUS_CLEAR_DONE | STATUS_RUNNING, 50000.0, what);
    expect_reg(ADDR_DROP_COUNT, 32'd1, '1, {what, ": DROP_COUNT after the clear"});
    expect_reg(ADDR_HOP_COUNT, 32'd0, '1, {what, ": HOP_COUNT after the clear"});
    expect_reg(ADDR_STATUS, STATUS_HOP_DROPPED, STATUS_HOP_DROPPED, {what, ": STATUS.hop_dropped"});
    rcv_count = 0;
    pair_index = 0;
    pair_count = case_strobes;
    rcv_armed = 1'b1;
    tdm_epoch_begin(2);
    strobe_period = 4;
  endtask

  // rerun: CTRL.run set again in the forward passes of a hop, then in its overlap-add step
  task automatic run_rerun();
    watchdog_ns = 8.0e6;
    first_reset();
    read_case("workload");
    load_memories();
    start_epoch(CTRL_STREAM, 4, 2);

    // the 512-cycle clear ends long before the hop would reach its overlap-add step
    rerun_in_hop(3, 100, 860, "run set again in the forward passes");

    // the overlap-add step is the last 520 cycles of a hop, as long as the hop before
    pair_count = 32 * 13;
    wait_pairs(32 * 12, "rerun second stream");
    check_receiver(0, 32 * 12 - 1, "after run set again in the forward passes");
    rerun_in_hop(13, -1060, -300, "run set again in the overlap-add step");

    pair_count = 32 * 13;
    wait_pairs(32 * 13, "rerun third stream");
    wait_clk(200);
    wait_busy_low(50000.0, "rerun third stream");
    check_receiver(0, 32 * 13 - 1, "after run set again in the overlap-add step");
    expect_reg(ADDR_HOP_COUNT, 32'd13, '1, "rerun: HOP_COUNT after the third stream");
    expect_reg(ADDR_DROP_COUNT, 32'd1, '1, "rerun: DROP_COUNT after the third stream");
    halt("rerun");
    exponent_after_clear();
  endtask

  `include "reset_cases.svh"
  `include "bank_cases.svh"
  `include "launch_cases.svh"
  `include "pass_reset_cases.svh"
  `include "step_cases.svh"
  `include "sram_cases.svh"

  task automatic dispatch();
    case (test_name)
      "workload": run_workload();
      "regs": run_regs();
      "tdm": run_tdm();
      "progmute": run_progmute();
      "drops": run_drops();
      "tones": run_tones();
      "resets": run_resets();
      "minreset": run_minreset();
      "sweep": run_sweep();
      "rerun": run_rerun();
      "midreset": run_midreset();
      "keep": run_keep();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("strobe=%d", period_override));
    void'($urandom(seed));
    shadow_forget();
    dispatch();
    finish_run();
  end

endmodule
