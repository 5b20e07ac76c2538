module barv_host #(
  parameter HOST_ID = 0
) (
  input  wire          clk,              // host slice gated clock
  input  wire          rst,              // core reset from the synchronizer, active high
  input  wire          awake,            // host gate enable register (clock control)
  input  wire          block,            // drop host_req_ready (bist, clearing, reset)

  input  wire          req_valid,
  output wire          req_ready,
  input  wire [127:0]  req_data,

  output wire          cpl_valid,
  input  wire          cpl_ready,
  output wire [95:0]   cpl_data,

  // output queues, one per lane: head entry
  output wire [3:0]    slot_valid,
  output wire [463:0]  slot_data,        // 4 x 116-bit slot record, lane k at [116*k +: 116]
  input  wire [3:0]    slot_pop,         // lane arbiter grant: pop the head of lane k's queue

  // lane completion queues, two offered entries per lane
  input  wire [7:0]    cq_valid,         // lane k entry j is addressed to this host, bit 2*k+j
  input  wire [3:0]    cq_any,           // lane k offers this host one entry or both
  input  wire [767:0]  cq_data,          // 96 bits per entry, same order
  output wire [7:0]    cq_take,          // this host takes lane k entry j

  // indirect page-table access (sequencer)
  input  wire          tbl_req,
  input  wire          tbl_we,
  input  wire [7:0]    tbl_index,
  input  wire [31:0]   tbl_wdata,
  output wire          tbl_ack,
  output wire [31:0]   tbl_rdata,

  output wire          busy,             // anything in flight or queued, registered

  // page-table bist and test
  input  wire [14:0]   bist_ctrl,
  output wire          bist_fail,
  input  wire          test_mode
);

  // completion queue entries behind the output register
  localparam CPL_ENTRIES = 4;
  localparam [2:0] CPL_LAST = CPL_ENTRIES - 1;

  // completion status codes
  localparam [2:0] STATUS_SUCCESS = 3'd0;
  localparam [2:0] STATUS_WINDOW = 3'd1;
  localparam [2:0] STATUS_INVALID = 3'd2;
  localparam [2:0] STATUS_PARITY = 3'd3;
  localparam [2:0] STATUS_PERMISSION = 3'd4;

  // table access states
  localparam [1:0] TABLE_IDLE = 2'd0;
  localparam [1:0] TABLE_CAPTURE = 2'd1;
  localparam [1:0] TABLE_ACK = 2'd2;

  // The core reset is registered in the slice and only control state is reset, so that the
  // synchronizer drives one register per slice and no long reset net crosses the die.
  (* keep *) reg slice_reset;

  always @(posedge clk) begin
    slice_reset <= rst;
  end

  // input register (R0 to R1) and skid register
  reg          ready;
  reg          input_valid;
  reg  [127:0] input_request;
  reg          skid_valid;
  reg  [127:0] skid_request;

  // check stage (R2)
  reg          check_valid;
  reg  [63:0]  check_write_data;
  reg  [7:0]   check_byte_enable;
  reg  [15:0]  check_requester;
  reg  [7:0]   check_tag;
  reg  [8:0]   check_word;
  reg          check_write;
  reg          check_window_error;

  // table access
  reg  [1:0]   table_state;
  reg          table_ack;
  reg  [31:0]  table_read_data;

  wire         stall;
  wire [31:0]  entry;

  // request handshake
  wire accept = req_valid && ready;
  wire table_port = table_state == TABLE_IDLE && tbl_req;
  wire table_access = table_port && !stall;
  wire advance = input_valid && !stall && !table_port;
  wire input_open = !input_valid || advance;
  wire skid_valid_next = skid_valid ? !input_open : accept && !input_open;

  always @(posedge clk) begin
    if (slice_reset) begin
      ready <= 1'b0;
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= !block && !skid_valid_next;
      if (input_open) begin
        input_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // The skid register follows the port while it is empty, so its load waits on no stall.
  always @(posedge clk) begin
    if (input_open) begin
      input_request <= skid_valid ? skid_request : req_data;
    end
    if (!skid_valid) begin
      skid_request <= req_data;
    end
  end

  assign req_ready = ready;

  // page table port: a table access goes ahead of the pipeline
  wire       ram_enable = !slice_reset && (table_access || advance);
  wire       ram_write = table_port && tbl_we;
  wire [7:0] ram_address = table_port ? tbl_index : input_request[19:12];

  barv_sram_256x32 u_page_table (
    .clk       (clk),
    .ce        (ram_enable),
    .we        (ram_write),
    .addr      (ram_address),
    .wdata     (tbl_wdata),
    .rdata     (entry),
    .bist_ctrl (bist_ctrl),
    .bist_fail (bist_fail),
    .test_mode (test_mode)
  );

  // R1 to R2
  always @(posedge clk) begin
    if (slice_reset) begin
      check_valid <= 1'b0;
    end else if (!stall) begin
      check_valid <= advance;
    end
  end

  always @(posedge clk) begin
    if (!stall) begin
      check_write_data <= input_request[127:64];
      check_byte_enable <= input_request[63:56];
      check_requester <= input_request[55:40];
      check_tag <= input_request[39:32];
      check_word <= input_request[11:3];
      check_write <= input_request[0];
      check_window_error <= input_request[31:20] != 12'd0 || input_request[2:1] != 2'd0;
    end
  end

  // table access sequence
  always @(posedge clk) begin
    if (slice_reset) begin
      table_state <= TABLE_IDLE;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_access) begin
            table_state <= TABLE_CAPTURE;
          end
        end
        TABLE_CAPTURE: begin
          table_state <= TABLE_ACK;
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  // The acknowledge has no reset, so that a write made just before a core reset is still
  // reported. The sequencer keeps that report for the write response.
  always @(posedge clk) begin
    table_ack <= table_state == TABLE_CAPTURE;
  end

  always @(posedge clk) begin
    if (table_state == TABLE_CAPTURE) begin
      table_read_data <= entry;
    end
  end

  assign tbl_ack = table_ack;
  assign tbl_rdata = table_read_data;

  // R2 checks, in the order of the status codes
  // The parity tree, the checks and the lane decode run side by side. Only the valid bits of the
  // output queues and of the error register wait for the result.
  wire [1:0] lane = entry[1:0];
  wire       permitted = check_write ? entry[11] : entry[10];
  wire       parity_error = ^entry;
  reg  [2:0] status;

  always @* begin
    if (check_window_error) begin
      status = STATUS_WINDOW;
    end else if (!entry[12]) begin
      status = STATUS_INVALID;
    end else if (parity_error) begin
      status = STATUS_PARITY;
    end else if (!permitted) begin
      status = STATUS_PERMISSION;
    end else begin
      status = STATUS_SUCCESS;
    end
  end

  wire refused = check_window_error || !entry[12] || parity_error || !permitted;

  wire [115:0] new_record = {check_write, check_word, entry[9:0], check_tag, check_requester,
                             check_byte_enable, check_write_data};

  // The stall looks only at the lane bits and the registered queue state, not at the checks or
  // at this cycle's pops, because it gates the page-table enable late in the SRAM read cycle.
  wire [3:0] queue_full;
  reg        error_valid;

  assign stall = check_valid && (queue_full[lane] || error_valid);

  // output queues, two entries per lane
  // The lane arbiter's grant is registered here (popped) and the granted head leaves the queue
  // one cycle later. While it waits, the queue offers the entry behind it and counts the head as
  // free, so the grant ends at one flop per lane and not at the load enables of both entries.
  wire [3:0]   head_write;
  wire [3:0]   queued;
  wire [463:0] offered_record;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : lane_queue
      localparam [1:0] LANE = k;

      reg          head_valid;
      reg  [115:0] head_record;
      reg          second_valid;
      reg  [115:0] second_record;
      reg          popped;

      // the refusal comes last, so each valid bit is prepared for a write and for none
      wire selected = check_valid && lane == LANE && !stall;
      wire pop = popped;
      wire head_kept = (head_valid && !pop) || second_valid;
      wire second_kept = second_valid && !pop;
      wire second_written = second_valid || (head_valid && !pop);

      always @(posedge clk) begin
        if (slice_reset) begin
          head_valid <= 1'b0;
          second_valid <= 1'b0;
          popped <= 1'b0;
        end else begin
          head_valid <= head_kept || (selected && !refused);
          second_valid <= second_kept || (selected && second_written && !refused);
          popped <= slot_pop[k];
        end
      end

      // A free entry loads whatever R2 holds, and its valid bit decides whether it counts, so the
      // page-table read data reaches no data enable.
      always @(posedge clk) begin
        if (!head_valid || pop) begin
          head_record <= second_valid ? second_record : new_record;
        end
        if (!second_valid || pop) begin
          second_record <= new_record;
        end
      end

      // A granted head still here holds no place: the queue is full only with two entries that
      // wait for a grant.
      assign queue_full[k] = second_valid && !popped;
      assign head_write[k] = offered_record[116*k + 115];
      assign queued[k] = head_valid;
      assign slot_valid[k] = popped ? second_valid : head_valid;
      assign offered_record[116*k +: 116] = popped ? second_record : head_record;
      assign slot_data[116*k +: 116] = offered_record[116*k +: 116];
    end
  endgenerate

  // local error completions wait here for the completion arbiter
  reg  [2:0]  error_status;
  reg  [7:0]  error_tag;
  reg  [15:0] error_requester;
  wire        error_take;
  wire        error_write = check_valid && !stall && refused;

  always @(posedge clk) begin
    if (slice_reset) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= (error_valid && !error_take) || error_write;
    end
  end

  always @(posedge clk) begin
    if (!error_valid && check_valid) begin
      error_status <= status;
      error_tag <= check_tag;
      error_requester <= check_requester;
    end
  end

  wire [95:0] error_completion = {5'd0, error_status, error_tag, error_requester, 64'd0};

  // completion arbiter
  reg  [2:0]  fifo_count;
  reg         room_one;
  reg         room_two;
  wire [1:0]  take_count;
  wire [1:0]  lane_take_count;
  wire [95:0] first_completion;
  wire [95:0] second_completion;

  barv_cpl_arbiter #(
    .HOST_ID (HOST_ID)
  ) u_cpl_arbiter (
    .clk             (clk),
    .rst             (slice_reset),
    .awake           (awake),
    .room_one        (room_one),
    .room_two        (room_two),
    .cq_valid        (cq_valid),
    .cq_any          (cq_any),
    .cq_data         (cq_data),
    .cq_take         (cq_take),
    .local_valid     (error_valid),
    .local_data      (error_completion),
    .local_take      (error_take),
    .take_count      (take_count),
    .lane_take_count (lane_take_count),
    .first_data      (first_completion),
    .second_data     (second_completion)
  );

  // Completion stage: the takes of a cycle are registered before they reach the queue, so the
  // crossbar from the lane offers ends at these registers and not at the queue's write enables.
  // The data registers load every cycle; the count says how many of them hold a completion.
  reg  [1:0]  stage_count;
  reg  [95:0] stage_first;
  reg  [95:0] stage_second;

  always @(posedge clk) begin
    if (slice_reset) begin
      stage_count <= 2'd0;
    end else begin
      stage_count <= take_count;
    end
  end

  always @(posedge clk) begin
    stage_first  <= first_completion;
    stage_second <= second_completion;
  end

  // Completion queue: an output register that drives the port, with a small queue behind it.
  // Every staged completion is written into the queue, and one that finds the queue empty and
  // the output register free is passed to the output register in the same cycle.
  reg          output_valid;
  reg  [95:0]  output_completion;
  wire [96*CPL_ENTRIES-1:0] fifo_completions;
  reg  [95:0]  fifo_head;
  reg  [2:0]   read_pointer;
  reg  [2:0]   write_pointer;

  function [2:0] following;
    input [2:0] pointer;
    begin
      following = (pointer == CPL_LAST) ? 3'd0 : pointer + 3'd1;
    end
  endfunction

  wire [2:0] second_pointer = following(write_pointer);
  wire       output_pop = output_valid && cpl_ready;
  wire       output_open = !output_valid || output_pop;
  wire       refill = output_open && (fifo_count != 3'd0 || stage_count != 2'd0);
  wire [2:0] fifo_count_next = fifo_count + {1'b0, stage_count} - {2'd0, refill};
  // Room for the takes of the next cycle counts the queue after this cycle and the completions
  // taken in this cycle, which reach the queue a cycle later; it ignores that cycle's refill.
  wire [3:0] fifo_claimed = {1'b0, fifo_count_next} + {2'd0, take_count};

  always @(posedge clk) begin
    if (slice_reset) begin
      output_valid <= 1'b0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      fifo_count <= 3'd0;
      room_one <= 1'b1;
      room_two <= 1'b1;
    end else begin
      output_valid <= refill || !output_open;
      if (refill) begin
        read_pointer <= following(read_pointer);
      end
      if (stage_count == 2'd1) begin
        write_pointer <= second_pointer;
      end
      if (stage_count == 2'd2) begin
        write_pointer <= following(second_pointer);
      end
      fifo_count <= fifo_count_next;
      room_one <= fifo_claimed <= {1'b0, CPL_LAST};
      room_two <= fifo_claimed <= {1'b0, CPL_LAST - 3'd1};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < CPL_ENTRIES; slot = slot + 1) begin : completion_slot
      localparam [2:0] POSITION = slot;

      reg [95:0] completion;

      always @(posedge clk) begin
        if (stage_count != 2'd0 && write_pointer == POSITION) begin
          completion <= stage_first;
        end else if (stage_count == 2'd2 && second_pointer == POSITION) begin
          completion <= stage_second;
        end
      end

      assign fifo_completions[96*slot +: 96] = completion;
    end
  endgenerate

  integer position;

  always @* begin
    fifo_head = fifo_completions[95:0];
    for (position = 1; position < CPL_ENTRIES; position = position + 1) begin
      if (read_pointer == position[2:0]) begin
        fifo_head = fifo_completions[96*position +: 96];
      end
    end
  end

  always @(posedge clk) begin
    if (refill) begin
      output_completion <= (fifo_count != 3'd0) ? fifo_head : stage_first;
    end
  end

  assign cpl_valid = output_valid;
  assign cpl_data = output_completion;

  // Reads handed to a lane count up and completions taken from a lane count down. A refused
  // write also returns a completion, so the count stops at zero rather than wrapping.
  reg  [3:0] read_pops;
  reg  [1:0] lane_takes;
  reg  [9:0] reads_outstanding;

  wire [2:0]  read_pop_count = {2'd0, read_pops[0]} + {2'd0, read_pops[1]} + {2'd0, read_pops[2]} + {2'd0, read_pops[3]};
  wire [10:0] reads_raised = {1'b0, reads_outstanding} + {8'd0, read_pop_count};

  always @(posedge clk) begin
    if (slice_reset) begin
      read_pops <= 4'd0;
      lane_takes <= 2'd0;
      reads_outstanding <= 10'd0;
    end else begin
      read_pops <= slot_pop & ~head_write;
      lane_takes <= lane_take_count;
      if (reads_raised < {9'd0, lane_takes}) begin
        reads_outstanding <= 10'd0;
      end else begin
        reads_outstanding <= reads_raised[9:0] - {8'd0, lane_takes};
      end
    end
  end

  // busy
  reg busy_register;

  always @(posedge clk) begin
    if (slice_reset) begin
      busy_register <= 1'b0;
    end else begin
      busy_register <= accept || input_valid || skid_valid || check_valid || queued != 4'd0 ||
                       error_valid || output_valid || stage_count != 2'd0 || fifo_count != 3'd0 || reads_outstanding != 10'd0 ||
                       read_pops != 4'd0 || table_state != TABLE_IDLE;
    end
  end

  assign busy = busy_register;

endmodule
