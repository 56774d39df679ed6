module sequencer #(
  parameter int NUM_CMUL = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sram_n,
  input  logic        ctrl_run,
  input  logic [8:0]  hop_entry,
  input  logic        sample_strobe,
  input  logic [8:0]  sample_count,
  input  logic        clear_done,
  input  logic        prog_sel,
  input  logic        mute_n,
  input  logic [31:0] code_rdata,
  output logic        code_men,
  output logic [8:0]  code_addr,
  input  logic        stall,
  input  logic        hist_served,
  input  logic        agu_busy,
  input  logic        bfly_busy,
  input  logic        mac_busy,
  input  logic        bank_busy,
  input  logic [1:0]  bfly_headroom,
  input  logic [1:0]  mac_headroom,
  input  logic [3:0]  host_open,
  output logic        issue_valid,
  output logic [7:0]  issue_index,
  output logic        issue_phase,
  output logic [2:0]  step_kind,
  output logic        step_start,
  output logic [1:0]  pass,
  output logic        inverse,
  output logic [1:0]  rd_buffer,
  output logic [1:0]  wr_buffer,
  output logic [1:0]  prescale,
  output logic [4:0]  ola_shift,
  output logic [3:0]  frame,
  output logic        prog,
  output logic        mute,
  output logic        seq_running,
  output logic        seq_busy,
  output logic        hop_done,
  output logic        hop_dropped,
  output logic [4:0]  exponent,
  output logic        en_dp,
  output logic        en_seq,
  output logic        en_mac,
  output logic        step_stop
);

  localparam logic [3:0] FuncEnd = 4'd0;
  localparam logic [3:0] FuncWindow = 4'd1;
  localparam logic [3:0] FuncPass = 4'd2;
  localparam logic [3:0] FuncGain = 4'd3;
  localparam logic [3:0] FuncOla = 4'd4;
  localparam logic [2:0] StepNone = 3'd0;
  localparam logic [2:0] StepWindow = 3'd1;
  localparam logic [2:0] StepPass = 3'd2;
  localparam logic [2:0] StepGain = 3'd3;
  localparam logic [2:0] StepOla = 3'd4;
  localparam logic [1:0] IssueGap = NUM_CMUL == 1 ? 2'd2 : NUM_CMUL == 2 ? 2'd1 : 2'd0;

  typedef enum logic [2:0] {
    Halted,
    Waiting,
    Fetch,
    FetchWait,
    Decode,
    Run,
    Drain,
    HopEnd
  } state_t;

  function automatic logic [1:0] shift_of(input logic [1:0] mask_top);
    shift_of = mask_top[1] ? 2'd2 : mask_top[0] ? 2'd1 : 2'd0;
  endfunction

  state_t      state_q;
  logic        running_q;
  logic        busy_q;
  logic [8:0]  pc_q;
  logic        code_men_q;
  logic [3:0]  frame_q;
  logic        prog_q;
  logic        mute_q;
  logic        marked_q;
  logic        hop_cleared_q;
  logic        replaced_q;
  logic [9:0]  served_q;
  logic        pending_q;
  logic [3:0]  pending_frame_q;
  logic        pending_marked_q;
  logic        ended_done_q;
  logic        hop_done_q;
  logic        hop_dropped_q;
  logic [1:0]  drops_owed_q;
  logic [4:0]  exponent_q;
  logic [2:0]  step_kind_q;
  logic        step_start_q;
  logic [1:0]  pass_q;
  logic        inverse_q;
  logic [1:0]  rd_buffer_q;
  logic [1:0]  wr_buffer_q;
  logic [1:0]  prescale_q;
  logic [4:0]  ola_shift_q;
  logic [7:0]  index_q;
  logic [1:0]  sub_q;
  logic [4:0]  buffer_exp_q [4];
  logic [1:0]  buffer_shift_q [4];

  // hop due, and where the history writer wrote
  logic        due;
  logic [3:0]  due_frame;
  logic [8:0]  written;
  logic [8:0]  frame_offset;
  logic        read_before;
  logic        overwrite;
  logic        replaced;

  assign due = sample_strobe && sample_count[4:0] == 5'd0;
  assign due_frame = sample_count[8:5];
  assign written = sample_count - 9'd1;
  assign frame_offset = written - {frame_q, 5'd0};

  // A write marks the hop unless the running window step has already read the sample that it
  // replaces. That sample is still new to a later window step, which replaced_q marks.
  assign read_before = step_kind_q == StepWindow && served_q > {1'b0, frame_offset[7:0], frame_offset[8]};
  assign overwrite = sample_strobe && busy_q && !read_before;
  assign replaced = sample_strobe && busy_q && read_before;

  // pending hop after this cycle's strobe
  logic        hop_open;
  logic        replace;
  logic        pending_next;
  logic [3:0]  pending_frame_next;
  logic        pending_marked_next;

  assign hop_open = busy_q || state_q == HopEnd;
  assign replace = due && hop_open && pending_q;

  always_comb begin
    pending_next = pending_q;
    pending_frame_next = pending_frame_q;
    pending_marked_next = pending_marked_q;
    if (due && hop_open) begin
      pending_next = 1'b1;
      pending_frame_next = due_frame;
      pending_marked_next = 1'b0;
    end else if (sample_strobe && pending_q) begin
      pending_marked_next = 1'b1;
    end
    if (!clear_done) begin
      pending_next = 1'b0;
    end
  end

  // macrocode word
  logic [3:0] func;
  logic [1:0] word_pass;
  logic       word_inverse;
  logic [1:0] word_src;
  logic [1:0] word_dst;
  logic       hop_stale;
  logic       decode_abandon;

  assign func = code_rdata[31:28];
  assign word_pass = code_rdata[27:26];
  assign word_inverse = code_rdata[20];
  assign word_src = code_rdata[19:18];
  assign word_dst = code_rdata[17:16];

  // a hop that was running or pending when a ring clear began never reaches the new ring
  assign hop_stale = hop_cleared_q || !clear_done;
  assign decode_abandon = hop_stale || (func == FuncOla && pending_next);
  assign step_stop = step_kind_q == StepOla && !clear_done;

  // step loop
  logic slot_open;
  logic slot_final;
  logic run_advance;

  always_comb begin
    case (step_kind_q)
      StepPass: begin
        slot_open = sub_q == 2'd0;
        slot_final = index_q[5:0] == 6'd63;
      end
      StepWindow: begin
        slot_open = 1'b1;
        slot_final = index_q == 8'd255 && sub_q[0];
      end
      StepOla: begin
        slot_open = sub_q == 2'd0;
        slot_final = index_q == 8'd255;
      end
      default: begin
        slot_open = 1'b1;
        slot_final = index_q == 8'd255;
      end
    endcase
  end

  assign run_advance = state_q == Run && !stall;

  // The units' busy flags come from across the die, so the drain test is
  // registered: drained_q is set in the cycle after one in Drain with every
  // unit idle. No issue is made in Drain, so a unit that is idle stays idle.
  logic drained;
  logic drained_q;

  assign drained = !agu_busy && !bfly_busy && !mac_busy && !bank_busy;

  // drop pulses, at most two new ones a cycle
  logic       abandon;
  logic       halt_drop;
  logic       clear_drop;
  logic [1:0] drop_events;

  assign abandon = (state_q == Decode && decode_abandon)
                || step_stop
                || (state_q == Drain && drained_q && step_kind_q == StepWindow && marked_q);
  assign halt_drop = state_q == HopEnd && !ctrl_run && pending_next;
  assign clear_drop = !clear_done && pending_q;
  assign drop_events = 2'(replace) + 2'(abandon) + 2'(halt_drop) + 2'(clear_drop);

  // hop control
  logic start_now;
  logic [3:0] start_frame;
  logic start_marked;

  always_comb begin
    start_now = 1'b0;
    start_frame = due_frame;
    start_marked = 1'b0;
    if (state_q == Waiting && ctrl_run && due) begin
      start_now = 1'b1;
    end else if (state_q == HopEnd && ctrl_run && pending_next) begin
      start_now = 1'b1;
      start_frame = pending_frame_next;
      start_marked = pending_marked_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= Halted;
      running_q <= 1'b0;
      busy_q <= 1'b0;
      frame_q <= 4'd0;
      prog_q <= 1'b0;
      mute_q <= 1'b0;
      marked_q <= 1'b0;
      hop_cleared_q <= 1'b0;
      replaced_q <= 1'b0;
      served_q <= 10'd0;
      drained_q <= 1'b0;
      pending_q <= 1'b0;
      pending_frame_q <= 4'd0;
      pending_marked_q <= 1'b0;
      ended_done_q <= 1'b0;
      hop_done_q <= 1'b0;
      hop_dropped_q <= 1'b0;
      drops_owed_q <= 2'd0;
      exponent_q <= 5'd0;
      step_kind_q <= StepNone;
      step_start_q <= 1'b0;
      pass_q <= 2'd0;
      inverse_q <= 1'b0;
      rd_buffer_q <= 2'd0;
      wr_buffer_q <= 2'd0;
      prescale_q <= 2'd0;
      ola_shift_q <= 5'd0;
      index_q <= 8'd0;
      sub_q <= 2'd0;
      for (int b = 0; b < 4; b++) begin
        buffer_exp_q[b] <= 5'd0;
        buffer_shift_q[b] <= 2'd0;
      end
    end else begin
      step_start_q <= 1'b0;
      hop_done_q <= 1'b0;
      drained_q <= state_q == Drain && drained;

      // pending hop and marking
      pending_q <= pending_next;
      pending_frame_q <= pending_frame_next;
      pending_marked_q <= pending_marked_next;
      if (overwrite) begin
        marked_q <= 1'b1;
      end
      if (replaced) begin
        replaced_q <= 1'b1;
      end
      if (busy_q && !clear_done) begin
        hop_cleared_q <= 1'b1;
      end
      if (hist_served && step_kind_q == StepWindow) begin
        served_q <= served_q + 10'd1;
      end

      // Drops owed are held until the clear is done, because the counters are
      // kept at zero while the rings are cleared.
      drops_owed_q <= drops_owed_q + drop_events - 2'(drops_owed_q != 2'd0 && clear_done);
      hop_dropped_q <= drops_owed_q != 2'd0 && clear_done;

      case (state_q)
        Halted: begin
          if (ctrl_run) begin
            running_q <= 1'b1;
            exponent_q <= 5'd0;
            state_q <= Waiting;
          end
        end

        Waiting: begin
          if (!ctrl_run) begin
            running_q <= 1'b0;
            state_q <= Halted;
          end
        end

        Fetch: begin
          state_q <= FetchWait;
        end

        FetchWait: begin
          state_q <= Decode;
        end

        Decode: begin
          if (decode_abandon) begin
            ended_done_q <= 1'b0;
            busy_q <= 1'b0;
            state_q <= HopEnd;
          end else begin
            case (func)
              FuncEnd: begin
                ended_done_q <= 1'b1;
                busy_q <= 1'b0;
                state_q <= HopEnd;
              end
              FuncWindow, FuncPass, FuncGain, FuncOla: begin
                step_kind_q <= func[2:0];
                step_start_q <= 1'b1;
                pass_q <= word_pass;
                inverse_q <= word_inverse;
                rd_buffer_q <= func == FuncPass ? word_dst : word_src;
                wr_buffer_q <= word_dst;
                prescale_q <= buffer_shift_q[word_dst];
                ola_shift_q <= 5'd23 - buffer_exp_q[word_src];
                if (func == FuncOla) begin
                  exponent_q <= buffer_exp_q[word_src];
                end
                if (func == FuncWindow) begin
                  served_q <= 10'd0;
                  if (replaced_q) begin
                    marked_q <= 1'b1;
                  end
                end
                index_q <= 8'd0;
                sub_q <= 2'd0;
                state_q <= Run;
              end
              default: begin
                state_q <= Fetch;
              end
            endcase
          end
        end

        Run: begin
          if (run_advance) begin
            if (slot_open && slot_final) begin
              state_q <= Drain;
            end
            case (step_kind_q)
              StepPass: begin
                if (sub_q == IssueGap) begin
                  sub_q <= 2'd0;
                  index_q <= index_q + 8'd1;
                end else begin
                  sub_q <= sub_q + 2'd1;
                end
              end
              StepWindow, StepOla: begin
                sub_q <= {1'b0, !sub_q[0]};
                if (sub_q[0]) begin
                  index_q <= index_q + 8'd1;
                end
              end
              default: begin
                index_q <= index_q + 8'd1;
              end
            endcase
          end
        end

        Drain: begin
          if (drained_q) begin
            case (step_kind_q)
              StepWindow: begin
                buffer_exp_q[wr_buffer_q] <= 5'd0;
                buffer_shift_q[wr_buffer_q] <= shift_of(mac_headroom);
              end
              StepPass: begin
                buffer_exp_q[wr_buffer_q] <= buffer_exp_q[wr_buffer_q] + {3'd0, prescale_q};
                buffer_shift_q[wr_buffer_q] <= shift_of(bfly_headroom);
              end
              StepGain: begin
                buffer_exp_q[wr_buffer_q] <= buffer_exp_q[rd_buffer_q] + 5'd2;
                buffer_shift_q[wr_buffer_q] <= shift_of(mac_headroom);
              end
              default: begin
              end
            endcase
            step_kind_q <= StepNone;
            if (step_kind_q == StepWindow && marked_q) begin
              ended_done_q <= 1'b0;
              busy_q <= 1'b0;
              state_q <= HopEnd;
            end else begin
              state_q <= Fetch;
            end
          end
        end

        default: begin
          hop_done_q <= ended_done_q;
          if (!ctrl_run) begin
            running_q <= 1'b0;
            state_q <= Halted;
          end else begin
            state_q <= Waiting;
          end
        end
      endcase

      // The overlap-add step stops in the clear's first cycle, while the clear still
      // holds the ring port, and step_stop empties the address and MAC pipelines.
      if (step_stop) begin
        step_kind_q <= StepNone;
        ended_done_q <= 1'b0;
        busy_q <= 1'b0;
        state_q <= HopEnd;
      end

      // a hop starts with its first macrocode fetch
      if (start_now) begin
        busy_q <= 1'b1;
        frame_q <= start_frame;
        marked_q <= start_marked;
        hop_cleared_q <= 1'b0;
        replaced_q <= 1'b0;
        served_q <= 10'd0;
        prog_q <= prog_sel;
        mute_q <= !mute_n;
        state_q <= Fetch;
      end
      if (state_q == HopEnd) begin
        pending_q <= 1'b0;
      end

      // A ring clear clears the exponent, at the start of a run above and here for a clear
      // that meets a running hop, so that an overlap-add step that it stopped leaves none.
      if (!clear_done && state_q != Halted) begin
        exponent_q <= 5'd0;
      end
    end
  end

  // macrocode fetch, reset through rst_sram_n because it drives the code memory's pins
  logic fetch_next;

  assign fetch_next = (state_q == Decode && !decode_abandon && func > FuncOla)
                   || (state_q == Drain && drained_q && !(step_kind_q == StepWindow && marked_q));

  always_ff @(posedge clk or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      pc_q <= 9'd0;
      code_men_q <= 1'b0;
    end else if (start_now) begin
      pc_q <= hop_entry;
      code_men_q <= 1'b1;
    end else begin
      code_men_q <= fetch_next && !step_stop;
      if (fetch_next) begin
        pc_q <= pc_q + 9'd1;
      end
    end
  end

  // macrocode request
  assign code_men = code_men_q;
  assign code_addr = pc_q;

  // issue slot
  assign issue_valid = state_q == Run && slot_open;
  assign issue_index = index_q;
  assign issue_phase = sub_q[0];

  assign step_kind = step_kind_q;
  assign step_start = step_start_q;
  assign pass = pass_q;
  assign inverse = inverse_q;
  assign rd_buffer = rd_buffer_q;
  assign wr_buffer = wr_buffer_q;
  assign prescale = prescale_q;
  assign ola_shift = ola_shift_q;
  assign frame = frame_q;
  assign prog = prog_q;
  assign mute = mute_q;

  assign seq_running = running_q;
  assign seq_busy = busy_q;
  assign hop_done = hop_done_q;
  assign hop_dropped = hop_dropped_q;
  assign exponent = exponent_q;

  // root clock gate enables
  logic step_active;
  logic awake;

  assign step_active = state_q == Run || state_q == Drain;
  assign awake = state_q != Halted && state_q != Waiting;
  // a due hop, a run change or a macrocode access opens the gate of a waiting sequencer
  assign en_seq = awake || hop_done_q || hop_dropped_q || drops_owed_q != 2'd0
               || due || ctrl_run != running_q || host_open[0];
  assign en_dp = step_active || host_open[2] || host_open[3];
  assign en_mac = (step_active && step_kind_q != StepPass) || host_open[1];

  always_ff @(posedge clk) begin
    drop_count_check: assert ((drops_owed_q == 2'd3 && drop_events != 2'd0) !== 1'b1)
      else $error("more drops owed than the pulse register can hold");
    drain_stays_idle: assert ((state_q == Drain && drained_q && !drained) !== 1'b1)
      else $error("a unit turned busy again after the drain test");
  end

endmodule
