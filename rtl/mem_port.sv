module mem_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [1:0]  mem_sel,
  input  logic [8:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic [31:0] mem_rdata,
  output logic        mem_rvalid,
  input  logic [31:0] code_rdata,
  input  logic [31:0] win_rdata,
  input  logic [31:0] twiddle_rdata,
  input  logic [15:0] gain_rdata,
  output logic [3:0]  host_men,
  output logic        host_we,
  output logic [8:0]  host_addr,
  output logic [31:0] host_wdata,
  output logic [3:0]  host_open
);

  logic [3:0]  men_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  sel_q;
  logic [3:0]  read_q;
  logic        rvalid_q;
  logic        reset_open_q;
  logic        access_active;
  logic        clk_access;

  // open through the chip reset, and from a request until its read data is given back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open_q <= 1'b1;
    end else begin
      reset_open_q <= 1'b0;
    end
  end

  assign access_active = reset_open_q || mem_req || men_q != 4'd0 || read_q != 4'd0 || rvalid_q;

  clock_gate u_gate_access (
    .clk    (clk),
    .enable (access_active),
    .scan_en(scan_en),
    .gclk   (clk_access)
  );

  // request registers, offered to the memory for one cycle
  always_ff @(posedge clk_access or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 4'd0;
      rvalid_q <= 1'b0;
      sel_q <= 2'd0;
    end else begin
      read_q <= we_q ? 4'd0 : men_q;
      rvalid_q <= read_q != 4'd0;
      if (mem_req) begin
        sel_q <= mem_sel;
      end
    end
  end

  // The enables also select the memories' address and data, so the chip reset clears them
  // at a clock edge, which the gate above gives while reset. host_open closes the memories'
  // clock gates at once instead.
  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      men_q <= 4'd0;
    end else begin
      men_q <= mem_req ? 4'b0001 << mem_sel : 4'd0;
    end
  end

  always_ff @(posedge clk_access) begin
    if (mem_req) begin
      we_q <= mem_we;
      addr_q <= mem_addr;
      wdata_q <= mem_wdata;
    end
  end

  // read data from the memory's read register
  always_comb begin
    case (sel_q)
      2'd0: mem_rdata = code_rdata;
      2'd1: mem_rdata = win_rdata;
      2'd2: mem_rdata = twiddle_rdata;
      default: mem_rdata = {16'd0, gain_rdata};
    endcase
  end

  assign mem_rvalid = rvalid_q;
  assign host_men = men_q;
  assign host_we = we_q;
  assign host_addr = addr_q;
  assign host_wdata = wdata_q;
  assign host_open = rst_n ? men_q | read_q : 4'd0;

endmodule
