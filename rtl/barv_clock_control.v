module barv_clock_control (
  input  wire          clk,              // always-on core clock
  input  wire          rst,              // core reset, registered once on this clock
  input  wire          por,              // power-on reset (both resets together)
  input  wire          cfg_rst,          // configuration reset, on this clock
  input  wire          test_mode,
  input  wire          mbist_mode,
  input  wire          mbist_start,

  // wake sources
  input  wire [7:0]    host_req_valid,
  input  wire [7:0]    host_cpl_pending, // a lane offers a completion to host h
  input  wire [7:0]    host_busy,
  input  wire [7:0]    host_tbl_wake,
  input  wire [3:0]    lane_slot_pending,  // some host has a request for lane k at R2 or queued
  input  wire [3:0]    lane_cpl_valid,
  input  wire [3:0]    lane_busy,
  input  wire [3:0]    lane_tbl_wake,
  input  wire          seq_busy,

  // gate enables, registered; also the awake state of each slice
  output wire [7:0]    host_clk_en,
  output wire [3:0]    lane_clk_en,
  output wire          host_block,       // every host_req_ready low
  output wire [7:0]    host_sleep,       // host_req_ready low ahead of the host gate closing
  // next value of each gate enable outside reset, for the local copies that the slices keep
  output wire [7:0]    host_clk_en_next,
  output wire [3:0]    lane_clk_en_next,

  // bist sequencing
  input  wire          bist_start_toggle,  // from the configuration block (cfg_clk)
  output wire          bist_run,         // opens every gate and selects the collars
  output wire          march_go,         // one-cycle start of the march run
  output wire          clear_go,         // one-cycle start of table clearing
  input  wire [3:0]    ctrl_done,        // controller finished its run or clearing
  output wire          table_block,
  output wire          tables_clean,
  output wire          bist_running,
  output wire          bist_done,
  output wire [15:0]   bist_cycles,
  output wire          mbist_done,
  output wire          mbist_fail,
  input  wire          bist_fail_any
);

  // A slice closes after this many idle cycles. A host sees its sleep signal for the last three
  // of them, so that its registered ready is low before the gate stops its clock and a request
  // accepted just before is seen as busy in time to keep the gate open.
  localparam [3:0] IDLE_CYCLES = 4'd8;
  localparam [3:0] SLEEP_FROM = IDLE_CYCLES - 4'd3;

  // sequencing states
  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_WAIT = 2'd1;
  localparam [1:0] STATE_RUN = 2'd2;
  localparam [1:0] STATE_CLEAR = 2'd3;

  // test_mode opens the gates through their test enables and needs nothing here
  wire unused_test_mode = test_mode;

  // start requests
  reg        toggle_seen;
  reg        mbist_start_seen;
  reg        mbist_request;

  // the configuration reset from a clock edge, like the core reset
  reg        cfg_reset;

  always @(posedge clk) begin
    cfg_reset <= cfg_rst;
  end

  wire axi_request = bist_start_toggle != toggle_seen && !cfg_reset;
  wire mbist_rise = mbist_mode && mbist_start && !mbist_start_seen;

  // Quiet must hold for two cycles inside the wait, because a host may still accept a request in
  // the first cycle of the wait and its busy flag follows one cycle later.
  reg        quiet_seen;
  reg  [3:0] done_seen;
  reg  [3:0] done_previous;

  wire       quiet = host_busy == 8'd0 && lane_busy == 4'd0 && !seq_busy;
  wire [3:0] done_rise = ctrl_done & ~done_previous;
  wire       all_done = (done_seen | done_rise) == 4'hf;

  // sequencing
  reg  [1:0] state;
  reg        need_clear;
  reg  [1:0] state_next;
  reg        need_clear_next;
  reg        march_start;
  reg        clear_start;
  reg        run_end;

  always @* begin
    state_next = state;
    need_clear_next = need_clear;
    march_start = 1'b0;
    clear_start = 1'b0;
    run_end = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (need_clear) begin
          state_next = STATE_CLEAR;
          clear_start = 1'b1;
        end else if (mbist_request) begin
          state_next = STATE_RUN;
          march_start = 1'b1;
          need_clear_next = 1'b1;
        end else if (axi_request) begin
          state_next = STATE_WAIT;
          need_clear_next = 1'b1;
        end
      end
      STATE_WAIT: begin
        if (quiet && quiet_seen) begin
          state_next = STATE_RUN;
          march_start = 1'b1;
        end
      end
      default: begin
        if (all_done) begin
          state_next = STATE_IDLE;
          run_end = state == STATE_RUN;
          need_clear_next = 1'b0;
        end
      end
    endcase

    // A core reset abandons the sequence. The clearing flag is set from the start of a run until
    // the run or a clearing completes, and it survives the reset, so an interrupted run is
    // followed by clearing.
    if (rst) begin
      state_next = STATE_IDLE;
      march_start = 1'b0;
      clear_start = 1'b0;
      run_end = 1'b0;
      need_clear_next = need_clear;
    end
  end

  wire running_next = state_next == STATE_RUN || state_next == STATE_CLEAR;

  always @(posedge clk) begin
    if (por) begin
      need_clear <= 1'b1;
    end else begin
      need_clear <= need_clear_next;
    end
  end

  always @(posedge clk) begin
    state <= state_next;
    quiet_seen <= quiet && state == STATE_WAIT;
    done_previous <= ctrl_done;
    mbist_start_seen <= mbist_start;
    if (march_start || clear_start) begin
      done_seen <= 4'd0;
    end else begin
      done_seen <= done_seen | done_rise;
    end
  end

  // Starts arriving during a run or clearing wait for it to end. While either domain is in reset
  // the seen value follows the toggle, so a start pending then is dropped.
  always @(posedge clk) begin
    if (rst || cfg_reset || (state == STATE_IDLE && !need_clear && !mbist_request && axi_request)) begin
      toggle_seen <= bist_start_toggle;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      mbist_request <= 1'b0;
    end else if (mbist_rise) begin
      mbist_request <= 1'b1;
    end else if (march_start) begin
      mbist_request <= 1'b0;
    end
  end

  // status and pulses
  reg        block_register;
  reg        table_block_register;
  reg        run_register;
  reg        running_register;
  reg        march_go_register;
  reg        clear_go_register;
  reg        done_register;
  reg        fail_register;
  reg [15:0] cycle_count;

  always @(posedge clk) begin
    block_register <= rst || need_clear_next || state_next != STATE_IDLE;
    table_block_register <= need_clear_next || state_next != STATE_IDLE;
    run_register <= running_next;
    running_register <= state_next == STATE_WAIT || state_next == STATE_RUN;
    march_go_register <= march_start;
    clear_go_register <= clear_start;
  end

  always @(posedge clk) begin
    if (rst || march_start || (state_next == STATE_WAIT && state == STATE_IDLE)) begin
      done_register <= 1'b0;
      fail_register <= 1'b0;
    end else if (run_end) begin
      done_register <= 1'b1;
      fail_register <= bist_fail_any;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      cycle_count <= 16'd0;
    end else if (march_start) begin
      cycle_count <= 16'd0;
    end else if (state == STATE_RUN && cycle_count != 16'hffff) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  assign host_block = block_register;
  assign table_block = table_block_register;
  assign tables_clean = !need_clear;
  assign bist_run = run_register;
  assign bist_running = running_register;
  assign march_go = march_go_register;
  assign clear_go = clear_go_register;
  assign bist_done = done_register;
  assign mbist_done = done_register;
  assign mbist_fail = fail_register;
  assign bist_cycles = cycle_count;

  // wake flops
  reg [7:0] host_request_seen;
  reg [3:0] lane_completion_seen;

  always @(posedge clk) begin
    host_request_seen <= host_req_valid;
    lane_completion_seen <= lane_cpl_valid;
  end

  // Gates stay open through a reset, a run and clearing. The reset comes through a register, so a
  // slice whose gate was closed first registers the synchronizer's output at the third edge after
  // it asserts, and a reset pin held low for two cycles still reaches every slice.
  wire force_open = running_next;

  wire [7:0] host_activity = host_request_seen | host_cpl_pending | host_busy | host_tbl_wake;
  wire [3:0] lane_activity = lane_slot_pending | lane_completion_seen | lane_busy | lane_tbl_wake;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : host_gate
      reg  [3:0] idle_count;
      reg        enable;
      reg        sleep;

      wire [3:0] idle_next = host_activity[index] ? 4'd0 :
                             (idle_count == IDLE_CYCLES) ? IDLE_CYCLES : idle_count + 4'd1;
      wire       enable_next = force_open || idle_next != IDLE_CYCLES;

      always @(posedge clk) begin
        if (rst) begin
          idle_count <= 4'd0;
          enable <= 1'b1;
          sleep <= 1'b0;
        end else begin
          idle_count <= idle_next;
          enable <= enable_next;
          sleep <= idle_next >= SLEEP_FROM;
        end
      end

      assign host_clk_en_next[index] = enable_next;
      assign host_clk_en[index] = enable;
      assign host_sleep[index] = sleep;
    end

    for (index = 0; index < 4; index = index + 1) begin : lane_gate
      reg  [3:0] idle_count;
      reg        enable;

      wire [3:0] idle_next = lane_activity[index] ? 4'd0 :
                             (idle_count == IDLE_CYCLES) ? IDLE_CYCLES : idle_count + 4'd1;
      wire       enable_next = force_open || idle_next != IDLE_CYCLES;

      always @(posedge clk) begin
        if (rst) begin
          idle_count <= 4'd0;
          enable <= 1'b1;
        end else begin
          idle_count <= idle_next;
          enable <= enable_next;
        end
      end

      assign lane_clk_en_next[index] = enable_next;
      assign lane_clk_en[index] = enable;
    end
  endgenerate

endmodule
