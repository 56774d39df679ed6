module host_bridge (
  input  logic        clk_free,
  input  logic        clk_host,
  input  logic        rst_chip_n,
  input  logic        scan_en,
  input  logic [15:0] spi_req_addr,
  input  logic [31:0] spi_req_wdata,
  input  logic        spi_req_we,
  input  logic        spi_req_tgl,
  output logic [31:0] spi_rd_word,
  output logic        spi_rd_ack_tgl,
  output logic        en_host,
  output logic        mem_req,
  output logic        mem_we,
  output logic [1:0]  mem_sel,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [31:0] mem_rdata,
  input  logic        mem_rvalid,
  output logic        ctrl_run,
  output logic        ctrl_soft_reset,
  output logic        ctrl_afe_enable,
  output logic        ctrl_tdm_enable,
  output logic        ctrl_rx_mix,
  output logic [8:0]  hop_entry,
  input  logic        seq_running,
  input  logic        seq_busy,
  input  logic        clear_done,
  input  logic        ring_clear,
  input  logic        hop_done,
  input  logic        hop_dropped,
  input  logic        tx_slip,
  input  logic [4:0]  exponent,
  output logic        irq
);

  localparam logic [31:0] IdValue = 32'h574F4C41;

  // clk_free registers
  logic        reset_open_q;
  logic        irq_q;

  // clk_status registers
  logic        req_seen_q;
  logic        decode_q;
  logic        wait_q;
  logic        mem_req_q;
  logic [3:0]  sticky_q;
  logic [15:0] hop_count_q;
  logic [15:0] drop_count_q;
  logic [15:0] slip_count_q;
  logic [4:0]  exponent_q;

  // clk_host registers
  logic [15:0] addr_q;
  logic        we_q;
  logic [31:0] wdata_q;
  logic [4:0]  ctrl_q;
  logic [3:0]  irq_en_q;
  logic [8:0]  hop_entry_q;
  logic [31:0] rd_word_q;
  logic        ack_q;

  logic        req_sync;
  logic        new_req;
  logic        reg_hit;
  logic        mem_hit;
  logic        mem_grant;
  logic        mem_denied;
  logic        reg_write;
  logic        answer_now;
  logic        answer_mem;
  logic [3:0]  sticky_clear;
  logic [3:0]  sticky_set;
  logic [31:0] reg_rdata;
  logic [31:0] mem_rdata_masked;
  logic        status_active;
  logic        clk_status;

  // request from the spi side
  sync_2ff u_sync_req (
    .clk  (clk_free),
    .rst_n(rst_chip_n),
    .d    (spi_req_tgl),
    .q    (req_sync)
  );

  assign new_req = req_sync != req_seen_q && !decode_q && !wait_q;

  // the gate stays open through the chip reset, so that the clk_host registers also see clock
  // edges while reset and not only its falling edge
  assign en_host = new_req || decode_q || wait_q || reset_open_q;

  // The sequencing, status and counter registers load only through the chip reset and for
  // a host request, a memory request, a ring clear or a status event. A register write and
  // a denied memory access both come with decode_q, which en_host holds.
  assign status_active = en_host || mem_req_q || ring_clear || hop_done || hop_dropped || tx_slip;

  clock_gate u_gate_status (
    .clk    (clk_free),
    .enable (status_active),
    .scan_en(scan_en),
    .gclk   (clk_status)
  );

  // address decode
  assign reg_hit = addr_q[15:4] == 12'h000;
  assign mem_hit = addr_q[15:9] == 7'h08
                || addr_q[15:9] == 7'h10
                || addr_q[15:8] == 8'h30
                || addr_q[15:8] == 8'h40;
  assign mem_grant = decode_q && mem_hit && !seq_running;
  assign mem_denied = decode_q && mem_hit && seq_running;
  assign reg_write = decode_q && reg_hit && we_q;
  assign answer_now = decode_q && !(mem_grant && !we_q);
  assign answer_mem = wait_q && mem_rvalid;

  // sequencing
  always_ff @(posedge clk_free or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      reset_open_q <= 1'b1;
    end else begin
      reset_open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_status or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      req_seen_q <= 1'b0;
      decode_q <= 1'b0;
      wait_q <= 1'b0;
      mem_req_q <= 1'b0;
    end else begin
      if (new_req) begin
        req_seen_q <= req_sync;
      end
      decode_q <= new_req;
      wait_q <= (wait_q && !mem_rvalid) || (mem_grant && !we_q);
      mem_req_q <= mem_grant;
    end
  end

  // request capture and register writes
  always_ff @(posedge clk_host or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      addr_q <= 16'd0;
      we_q <= 1'b0;
      wdata_q <= 32'd0;
      ctrl_q <= 5'd0;
      irq_en_q <= 4'd0;
      hop_entry_q <= 9'd0;
    end else begin
      if (new_req) begin
        addr_q <= spi_req_addr;
        we_q <= spi_req_we;
        wdata_q <= spi_req_wdata;
      end
      if (reg_write && addr_q[3:0] == 4'd1) begin
        ctrl_q <= wdata_q[4:0];
      end
      if (reg_write && addr_q[3:0] == 4'd3) begin
        irq_en_q <= wdata_q[11:8];
      end
      if (reg_write && addr_q[3:0] == 4'd4) begin
        hop_entry_q <= wdata_q[8:0];
      end
    end
  end

  // register read
  always_comb begin
    case (addr_q[3:0])
      4'd0: reg_rdata = IdValue;
      4'd1: reg_rdata = {27'd0, ctrl_q};
      4'd2: reg_rdata = {20'd0, sticky_q, 5'd0, clear_done, seq_busy, seq_running};
      4'd3: reg_rdata = {20'd0, irq_en_q, 8'd0};
      4'd4: reg_rdata = {23'd0, hop_entry_q};
      4'd5: reg_rdata = {16'd0, hop_count_q};
      4'd6: reg_rdata = {16'd0, drop_count_q};
      4'd7: reg_rdata = {16'd0, slip_count_q};
      4'd8: reg_rdata = {27'd0, exponent_q};
      default: reg_rdata = 32'd0;
    endcase
  end

  // gains are 16 bits wide
  assign mem_rdata_masked = addr_q[14] ? {16'd0, mem_rdata[15:0]} : mem_rdata;

  // answer to the spi side
  always_ff @(posedge clk_host or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      rd_word_q <= 32'd0;
      ack_q <= 1'b0;
    end else begin
      if (answer_now && !we_q) begin
        rd_word_q <= reg_hit ? reg_rdata : 32'd0;
      end else if (answer_mem) begin
        rd_word_q <= mem_rdata_masked;
      end
      if (answer_now || answer_mem) begin
        ack_q <= req_seen_q;
      end
    end
  end

  // status, counters and interrupt
  assign sticky_clear = reg_write && addr_q[3:0] == 4'd2 ? wdata_q[11:8] : 4'd0;
  assign sticky_set = {tx_slip, mem_denied, hop_dropped, hop_done};

  always_ff @(posedge clk_status or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      sticky_q <= 4'd0;
      hop_count_q <= 16'd0;
      drop_count_q <= 16'd0;
      slip_count_q <= 16'd0;
      exponent_q <= 5'd0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
      if (ring_clear) begin
        hop_count_q <= 16'd0;
        drop_count_q <= 16'd0;
        slip_count_q <= 16'd0;
        exponent_q <= 5'd0;
      end else begin
        if (hop_done) begin
          hop_count_q <= hop_count_q + 16'd1;
          exponent_q <= exponent;
        end
        if (hop_dropped) begin
          drop_count_q <= drop_count_q + 16'd1;
        end
        if (tx_slip) begin
          slip_count_q <= slip_count_q + 16'd1;
        end
      end
    end
  end

  // irq is a pad register on the free-running clock, and it follows a write of irq_en_q one
  // cycle later, when the status gate can already be closed
  always_ff @(posedge clk_free or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(sticky_q & irq_en_q);
    end
  end

  assign spi_rd_word = rd_word_q;
  assign spi_rd_ack_tgl = ack_q;
  assign mem_req = mem_req_q;
  assign mem_we = we_q;
  assign mem_sel = addr_q[13:12] - 2'd1;
  assign mem_addr = addr_q[8:0];
  assign mem_wdata = wdata_q;
  assign ctrl_run = ctrl_q[0];
  assign ctrl_soft_reset = ctrl_q[1];
  assign ctrl_afe_enable = ctrl_q[2];
  assign ctrl_tdm_enable = ctrl_q[3];
  assign ctrl_rx_mix = ctrl_q[4];
  assign hop_entry = hop_entry_q;
  assign irq = irq_q;

endmodule
