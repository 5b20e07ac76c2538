module barv_cfg (
  input  wire          clk,              // cfg_clk
  input  wire          rst,              // cfg reset, synchronous, active high

  // axi4-lite slave
  input  wire          awvalid,
  output wire          awready,
  input  wire [15:0]   awaddr,
  input  wire          wvalid,
  output wire          wready,
  input  wire [31:0]   wdata,
  input  wire [3:0]    wstrb,
  output wire          bvalid,
  input  wire          bready,
  output wire [1:0]    bresp,
  input  wire          arvalid,
  output wire          arready,
  input  wire [15:0]   araddr,
  output wire          rvalid,
  input  wire          rready,
  output wire [31:0]   rdata,
  output wire [1:0]    rresp,

  // to the sequencer (core_clk), four-phase handshake
  output wire          seq_req,
  output wire [1:0]    seq_op,
  output wire [3:0]    seq_table,
  output wire [7:0]    seq_index,
  output wire [31:0]   seq_wdata,
  output wire [9:0]    seq_page,
  input  wire          seq_ack,
  input  wire [31:0]   seq_rdata,
  input  wire          seq_err,
  input  wire          seq_written,      // the sequencer's record of the current table write
  input  wire          reassign_busy,

  // core-domain status, read as it stands (core_clk registers)
  input  wire          core_in_reset,    // the sequencer's registered core reset
  input  wire          tables_clean,
  input  wire          table_block,      // table accesses end with SLVERR at once
  input  wire [11:0]   gate_open,
  output wire          bist_start_toggle,  // flips on each write of BIST_CTRL.start
  input  wire          bist_running,
  input  wire          bist_done,
  input  wire          bist_fail_any,
  input  wire [19:0]   bist_fail,
  input  wire [15:0]   bist_cycles
);

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam [1:0] OP_READ = 2'd0;
  localparam [1:0] OP_WRITE = 2'd1;
  localparam [1:0] OP_REASSIGN = 2'd2;

  // register offsets, address bits 5:2
  localparam [3:0] ID = 4'h0;
  localparam [3:0] STATUS = 4'h1;
  localparam [3:0] REASSIGN_PAGE = 4'h4;
  localparam [3:0] REASSIGN_OWNER = 4'h5;
  localparam [3:0] REASSIGN_CTRL = 4'h6;
  localparam [3:0] REASSIGN_STATUS = 4'h7;
  localparam [3:0] BIST_CTRL = 4'h8;
  localparam [3:0] BIST_STATUS = 4'h9;
  localparam [3:0] BIST_FAIL = 4'hA;
  localparam [3:0] BIST_CYCLES = 4'hB;
  localparam [3:0] CLOCK_STATUS = 4'hC;

  localparam [31:0] BLOCK_ID = 32'h42415256;

  // Address bits 1:0 and the write strobes are ignored, since every access is a whole word.
  wire unused_inputs = &{1'b0, awaddr[1:0], araddr[1:0], wstrb};

  // side states
  localparam [1:0] SIDE_IDLE = 2'd0;
  localparam [1:0] SIDE_WAIT = 2'd1;
  localparam [1:0] SIDE_RESPOND = 2'd2;
  localparam [1:0] SIDE_SETTLE = 2'd3;

  // sequencer channel states and owners
  localparam [1:0] CHANNEL_IDLE = 2'd0;
  localparam [1:0] CHANNEL_REQUEST = 2'd1;
  localparam [1:0] CHANNEL_RELEASE = 2'd2;
  localparam [1:0] OWNER_WRITE = 2'd0;
  localparam [1:0] OWNER_READ = 2'd1;
  localparam [1:0] OWNER_SYNC = 2'd2;

  // reassignment states
  localparam [1:0] REASSIGN_IDLE = 2'd0;
  localparam [1:0] REASSIGN_COMMAND = 2'd1;
  localparam [1:0] REASSIGN_RUNNING = 2'd2;

  // write address and data
  reg         aw_held;
  reg         w_held;
  reg         awready_q;
  reg         wready_q;
  reg [15:2]  write_address;
  reg [31:0]  write_data;
  reg [1:0]   write_state;
  reg         bvalid_q;
  reg [1:0]   bresp_q;

  wire aw_accept = awvalid && awready_q;
  wire w_accept = wvalid && wready_q;
  wire write_finish = bvalid_q && bready;
  wire aw_held_next = (aw_held && !write_finish) || aw_accept;
  wire w_held_next = (w_held && !write_finish) || w_accept;

  wire write_register = write_address[15:6] == 10'd0;
  wire write_page_table = write_address[15:13] == 3'b001;
  wire write_owner_table = write_address[15:12] == 4'b0100;
  wire write_table = write_page_table || write_owner_table;
  wire [3:0] write_table_number = write_page_table ? {1'b0, write_address[12:10]} : {2'b10, write_address[11:10]};
  wire write_start = write_state == SIDE_IDLE && aw_held && w_held;

  // read address
  reg         ar_held;
  reg         arready_q;
  reg [15:2]  read_address;
  reg [1:0]   read_state;
  reg         rvalid_q;
  reg [1:0]   rresp_q;
  reg [31:0]  rdata_q;

  wire ar_accept = arvalid && arready_q;
  wire read_finish = rvalid_q && rready;
  wire ar_held_next = (ar_held && !read_finish) || ar_accept;

  wire read_register = read_address[15:6] == 10'd0;
  wire read_page_table = read_address[15:13] == 3'b001;
  wire read_owner_table = read_address[15:12] == 4'b0100;
  wire read_table = read_page_table || read_owner_table;
  wire [3:0] read_table_number = read_page_table ? {1'b0, read_address[12:10]} : {2'b10, read_address[11:10]};
  wire read_start = read_state == SIDE_IDLE && ar_held;

  // registers
  reg [9:0]   reassign_page;
  reg [31:0]  reassign_owner;
  reg [1:0]   reassign_state;
  reg         reassign_done;
  reg         reassign_error;
  reg         start_toggle;

  wire reassign_busy_any = reassign_state != REASSIGN_IDLE || reassign_busy;
  wire register_write = write_start && write_register;
  wire reassign_start = register_write && write_address[5:2] == REASSIGN_CTRL && write_data[0];
  wire reassign_accept = reassign_start && !reassign_busy_any;
  wire bist_start = register_write && write_address[5:2] == BIST_CTRL && write_data[0];

  // sequencer channel
  reg [1:0]   channel_state;
  reg [1:0]   channel_owner;
  reg         last_read;
  reg         seq_req_q;
  reg [1:0]   seq_op_q;
  reg [3:0]   seq_table_q;
  reg [7:0]   seq_index_q;
  reg         synchronize;
  reg         write_reassign;            // the waiting write is a reassignment command

  wire write_granted = channel_state == CHANNEL_REQUEST && channel_owner == OWNER_WRITE;
  wire read_granted = channel_state == CHANNEL_REQUEST && channel_owner == OWNER_READ;
  wire sync_granted = channel_state == CHANNEL_REQUEST && channel_owner == OWNER_SYNC;

  // A waiting table access ends with SLVERR once the core is in reset or the tables are blocked.
  // A reassignment command is not a table access and is only dropped by a core reset.
  wire write_enters = write_start && (write_table || reassign_accept);
  wire write_command = write_state == SIDE_WAIT ? write_reassign : reassign_accept;
  wire write_blocked = core_in_reset || (table_block && !write_command);
  wire read_enters = read_start && read_table;
  wire read_blocked = core_in_reset || table_block;
  wire write_wants = (write_enters || (write_state == SIDE_WAIT && !write_granted)) && !write_blocked;
  wire read_wants = (read_enters || (read_state == SIDE_WAIT && !read_granted)) && !read_blocked;
  wire channel_free = channel_state == CHANNEL_IDLE && !seq_ack;
  wire grant_sync = channel_free && synchronize && !core_in_reset;
  wire grant_read = channel_free && !synchronize && read_wants && (!write_wants || !last_read);
  wire grant_write = channel_free && !synchronize && write_wants && !grant_read;
  wire channel_abort = channel_state == CHANNEL_REQUEST && core_in_reset;
  wire channel_answer = channel_state == CHANNEL_REQUEST && seq_ack && !core_in_reset;

  // After a cfg reset the sequencer may still be working on a request that the reset withdrew,
  // and its late acknowledge would answer the next request. The channel therefore first runs one
  // handshake of its own, a read of entry 0 of host 0's page table whose answer is dropped. Once
  // that handshake is over the sequencer is idle, whichever request it answered. A core reset
  // idles the sequencer too and makes the handshake unnecessary.
  always @(posedge clk) begin
    if (core_in_reset)
      synchronize <= 1'b0;
    else if (rst)
      synchronize <= 1'b1;
    else if (sync_granted && channel_answer)
      synchronize <= 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      channel_state <= CHANNEL_IDLE;
      channel_owner <= OWNER_WRITE;
      last_read <= 1'b0;
      seq_req_q <= 1'b0;
      seq_op_q <= OP_READ;
      seq_table_q <= 4'd0;
      seq_index_q <= 8'd0;
    end else begin
      case (channel_state)
        CHANNEL_IDLE: begin
          if (grant_sync || grant_read || grant_write) begin
            channel_state <= CHANNEL_REQUEST;
            seq_req_q <= 1'b1;
          end
          if (grant_read || grant_write)
            last_read <= grant_read;
          if (grant_sync) begin
            channel_owner <= OWNER_SYNC;
            seq_op_q <= OP_READ;
            seq_table_q <= 4'd0;
            seq_index_q <= 8'd0;
          end else if (grant_read) begin
            channel_owner <= OWNER_READ;
            seq_op_q <= OP_READ;
            seq_table_q <= read_table_number;
            seq_index_q <= read_address[9:2];
          end else if (grant_write) begin
            channel_owner <= OWNER_WRITE;
            seq_op_q <= write_command ? OP_REASSIGN : OP_WRITE;
            seq_table_q <= write_table_number;
            seq_index_q <= write_address[9:2];
          end
        end
        CHANNEL_REQUEST: begin
          if (channel_abort || channel_answer) begin
            channel_state <= CHANNEL_RELEASE;
            seq_req_q <= 1'b0;
          end
        end
        default: begin
          if (!seq_ack)
            channel_state <= CHANNEL_IDLE;
        end
      endcase
    end
  end

  assign seq_req = seq_req_q;
  assign seq_op = seq_op_q;
  assign seq_table = seq_table_q;
  assign seq_index = seq_index_q;
  // data and page are zero where the operation has no use for them, so they stay unchanged with the request
  assign seq_wdata = seq_op_q == OP_WRITE ? write_data : seq_op_q == OP_REASSIGN ? reassign_owner : 32'd0;
  assign seq_page = seq_op_q == OP_REASSIGN ? reassign_page : 10'd0;

  // write side
  always @(posedge clk) begin
    if (aw_accept)
      write_address <= awaddr[15:2];
    if (w_accept)
      write_data <= wdata;
  end

  always @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      write_state <= SIDE_IDLE;
      write_reassign <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      awready_q <= !aw_held_next;
      wready_q <= !w_held_next;
      case (write_state)
        SIDE_IDLE: begin
          if (write_start) begin
            if (write_table && (core_in_reset || table_block)) begin
              write_state <= SIDE_RESPOND;
              bvalid_q <= 1'b1;
              bresp_q <= SLVERR;
            end else if (write_enters) begin
              write_state <= SIDE_WAIT;
              write_reassign <= reassign_accept;
            end else begin
              write_state <= SIDE_RESPOND;
              bvalid_q <= 1'b1;
              bresp_q <= OKAY;
            end
          end
        end
        SIDE_WAIT: begin
          if (write_granted && channel_answer) begin
            write_state <= SIDE_RESPOND;
            bvalid_q <= 1'b1;
            bresp_q <= seq_err && !write_reassign ? SLVERR : OKAY;
          end else if (write_granted && channel_abort && !write_reassign) begin
            write_state <= SIDE_SETTLE;
          end else if (write_granted ? channel_abort : write_blocked) begin
            write_state <= SIDE_RESPOND;
            bvalid_q <= 1'b1;
            bresp_q <= write_reassign ? OKAY : SLVERR;
          end
        end
        // A table write that a core reset cuts short may already be in the table. It is answered
        // once the channel is free again, at least two cycles after the abort, when the
        // sequencer's record holds every write that the slices made for it.
        SIDE_SETTLE: begin
          if (channel_state == CHANNEL_IDLE) begin
            write_state <= SIDE_RESPOND;
            bvalid_q <= 1'b1;
            bresp_q <= seq_written ? OKAY : SLVERR;
          end
        end
        default: begin
          if (write_finish) begin
            write_state <= SIDE_IDLE;
            bvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign awready = awready_q;
  assign wready = wready_q;
  assign bvalid = bvalid_q;
  assign bresp = bresp_q;

  // read side
  always @(posedge clk) begin
    if (ar_accept)
      read_address <= araddr[15:2];
  end

  reg [31:0] register_data;

  always @(*) begin
    register_data = 32'd0;
    if (read_register) begin
      case (read_address[5:2])
        ID: register_data = BLOCK_ID;
        STATUS: register_data = {30'd0, core_in_reset, tables_clean};
        REASSIGN_PAGE: register_data = {22'd0, reassign_page};
        REASSIGN_OWNER: register_data = reassign_owner;
        REASSIGN_STATUS: register_data = {29'd0, reassign_error, reassign_done, reassign_busy_any};
        BIST_STATUS: register_data = {29'd0, bist_fail_any, bist_done, bist_running};
        BIST_FAIL: register_data = {12'd0, bist_fail};
        BIST_CYCLES: register_data = {16'd0, bist_cycles};
        CLOCK_STATUS: register_data = {20'd0, gate_open};
        default: register_data = 32'd0;
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ar_held <= 1'b0;
      arready_q <= 1'b0;
      read_state <= SIDE_IDLE;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
      rdata_q <= 32'd0;
    end else begin
      ar_held <= ar_held_next;
      arready_q <= !ar_held_next;
      case (read_state)
        SIDE_IDLE: begin
          if (read_start) begin
            if (read_table && read_blocked) begin
              read_state <= SIDE_RESPOND;
              rvalid_q <= 1'b1;
              rresp_q <= SLVERR;
              rdata_q <= 32'd0;
            end else if (read_enters) begin
              read_state <= SIDE_WAIT;
            end else begin
              read_state <= SIDE_RESPOND;
              rvalid_q <= 1'b1;
              rresp_q <= OKAY;
              rdata_q <= register_data;
            end
          end
        end
        SIDE_WAIT: begin
          if (read_granted && channel_answer) begin
            read_state <= SIDE_RESPOND;
            rvalid_q <= 1'b1;
            rresp_q <= seq_err ? SLVERR : OKAY;
            rdata_q <= seq_err ? 32'd0 : seq_rdata;
          end else if (read_granted ? channel_abort : read_blocked) begin
            read_state <= SIDE_RESPOND;
            rvalid_q <= 1'b1;
            rresp_q <= SLVERR;
            rdata_q <= 32'd0;
          end
        end
        default: begin
          if (read_finish) begin
            read_state <= SIDE_IDLE;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign arready = arready_q;
  assign rvalid = rvalid_q;
  assign rresp = rresp_q;
  assign rdata = rdata_q;

  // register writes and the reassignment status
  wire command_answered = write_granted && channel_answer && write_reassign;
  wire command_dropped = write_reassign && write_state == SIDE_WAIT && (write_granted ? channel_abort : write_blocked);
  wire command_releasing = channel_state == CHANNEL_RELEASE && channel_owner == OWNER_WRITE;

  always @(posedge clk) begin
    if (rst) begin
      reassign_page <= 10'd0;
      reassign_owner <= 32'd0;
      reassign_state <= REASSIGN_IDLE;
      reassign_done <= 1'b0;
      reassign_error <= 1'b0;
    end else begin
      if (register_write && write_address[5:2] == REASSIGN_PAGE)
        reassign_page <= write_data[9:0];
      if (register_write && write_address[5:2] == REASSIGN_OWNER)
        reassign_owner <= write_data;
      if (reassign_start && reassign_busy_any)
        reassign_error <= 1'b1;
      if (reassign_accept) begin
        reassign_state <= REASSIGN_COMMAND;
        reassign_done <= 1'b0;
        reassign_error <= 1'b0;
      end
      if (reassign_state == REASSIGN_COMMAND) begin
        if (command_answered)
          reassign_state <= seq_err ? REASSIGN_IDLE : REASSIGN_RUNNING;
        else if (command_dropped)
          reassign_state <= REASSIGN_IDLE;
      end
      if (reassign_state == REASSIGN_RUNNING) begin
        if (core_in_reset) begin
          reassign_state <= REASSIGN_IDLE;
        end else if (!reassign_busy && !command_releasing) begin
          reassign_state <= REASSIGN_IDLE;
          reassign_done <= 1'b1;
        end
      end
    end
  end

  // The toggle keeps its value through a cfg reset alone, so the clock control sees no false
  // start, and is cleared only when both resets are asserted together.
  always @(posedge clk) begin
    if (rst && core_in_reset)
      start_toggle <= 1'b0;
    else if (bist_start && !rst)
      start_toggle <= !start_toggle;
  end

  assign bist_start_toggle = start_toggle;

endmodule
