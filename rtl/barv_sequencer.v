module barv_sequencer #(
  parameter FILTER_DEPTH = 16
) (
  input  wire          clk,              // always-on core clock
  input  wire          rst,              // core reset from the synchronizer

  // request from the configuration block (cfg_clk registers, four-phase handshake)
  input  wire          cfg_req,
  input  wire [1:0]    cfg_op,           // 0 table read, 1 table write, 2 reassignment
  input  wire [3:0]    cfg_table,        // 0-7 page table of host h, 8-11 ownership table of lane k
  input  wire [7:0]    cfg_index,
  input  wire [31:0]   cfg_wdata,        // table entry, or the new ownership entry
  input  wire [9:0]    cfg_page,         // device page to move
  output wire          cfg_ack,
  output wire [31:0]   cfg_rdata,
  output wire          cfg_err,          // with cfg_ack: SLVERR
  output wire          cfg_written,      // a table write of the current request was made
  output wire          in_reset,         // registered core reset of this unit
  output wire          reassign_busy,

  input  wire          table_block,      // bist or clearing pending or running: table accesses fail

  // page tables
  output wire [7:0]    host_tbl_req,
  output wire          host_tbl_we,
  output wire [7:0]    host_tbl_index,
  output wire [31:0]   host_tbl_wdata,
  input  wire [7:0]    host_tbl_ack,
  input  wire [255:0]  host_tbl_rdata,

  // ownership tables and reassignment, lane k
  output wire [3:0]    lane_tbl_req,
  output wire          lane_tbl_we,
  output wire [7:0]    lane_tbl_index,
  output wire [31:0]   lane_tbl_wdata,
  input  wire [3:0]    lane_tbl_ack,
  input  wire [127:0]  lane_tbl_rdata,
  output wire [3:0]    hold_req,
  output wire [7:0]    hold_page,
  input  wire [3:0]    hold_ack,
  input  wire [19:0]   hold_entry,
  input  wire [3:0]    hold_refused,
  input  wire [127:0]  drained,
  output wire [3:0]    release_req,
  output wire [4:0]    release_entry,
  input  wire [3:0]    release_ack,

  // wake the slice that holds the table
  output wire [7:0]    host_wake,
  output wire [3:0]    lane_wake,
  output wire          busy
);

  localparam [1:0] OP_WRITE    = 2'd1;
  localparam [1:0] OP_REASSIGN = 2'd2;

  localparam [1:0] ACCESS_IDLE = 2'd0;
  localparam [1:0] ACCESS_HOST = 2'd1;
  localparam [1:0] ACCESS_LANE = 2'd2;
  localparam [1:0] ACCESS_DONE = 2'd3;

  localparam [2:0] MOVE_IDLE    = 3'd0;
  localparam [2:0] MOVE_HOLD    = 3'd1;
  localparam [2:0] MOVE_RETRY   = 3'd2;
  localparam [2:0] MOVE_DRAIN   = 3'd3;
  localparam [2:0] MOVE_WRITE   = 3'd4;
  localparam [2:0] MOVE_RELEASE = 3'd5;

  (* keep *) reg unit_reset;

  always @(posedge clk) begin
    unit_reset <= rst;
  end

  // table access from the configuration block
  reg  [1:0]   access_state;
  reg          access_we;
  reg  [1:0]   access_lane;
  reg  [7:0]   access_index;
  reg  [31:0]  access_wdata;
  reg          ack_reg;
  reg          err_reg;
  reg  [31:0]  rdata_reg;

  // reassignment
  reg  [2:0]   move_state;
  reg  [1:0]   move_lane;
  reg  [7:0]   move_page;
  reg  [31:0]  move_owner;
  reg  [4:0]   move_entry;
  reg  [3:0]   hold_req_reg;
  reg  [3:0]   release_req_reg;

  // shared ownership-table port
  reg  [7:0]   host_req_reg;
  reg  [3:0]   lane_req_reg;
  reg          lane_port_we;
  reg  [7:0]   lane_port_index;
  reg  [31:0]  lane_port_wdata;
  reg          lane_port_move;

  wire         take;
  wire         take_host;
  wire         take_lane;
  wire         take_move;
  wire         host_done;
  wire         lane_done;
  wire         lane_port_free;
  wire         access_claim;
  wire         move_claim;
  wire [3:0]   move_lane_select;
  reg  [31:0]  host_rdata_selected;
  reg  [31:0]  lane_rdata_selected;
  reg          move_drained;

  assign take      = cfg_req & ~ack_reg & (access_state == ACCESS_IDLE);
  assign take_host = take & ~table_block & ~cfg_op[1] & ~cfg_table[3];
  assign take_lane = take & ~table_block & ~cfg_op[1] & (cfg_table[3:2] == 2'b10);
  assign take_move = take & ~table_block & (cfg_op == OP_REASSIGN) & (move_state == MOVE_IDLE);

  assign host_done      = (access_state == ACCESS_HOST) & ((host_tbl_ack & host_req_reg) != 8'd0);
  assign lane_done      = (access_state == ACCESS_LANE) & ~lane_port_move & ((lane_tbl_ack & lane_req_reg) != 4'd0);
  assign lane_port_free = (lane_req_reg == 4'd0);
  assign access_claim   = (access_state == ACCESS_LANE) & lane_port_free;
  assign move_claim     = (move_state == MOVE_WRITE) & lane_port_free & ~access_claim;

  assign move_lane_select = 4'd1 << move_lane;

  // read data of the unit that answered
  integer unit;
  always @* begin
    host_rdata_selected = 32'd0;
    for (unit = 0; unit < 8; unit = unit + 1) begin
      if (host_req_reg[unit]) begin
        host_rdata_selected = host_rdata_selected | host_tbl_rdata[32*unit +: 32];
      end
    end
  end

  always @* begin
    lane_rdata_selected = 32'd0;
    for (unit = 0; unit < 4; unit = unit + 1) begin
      if (lane_req_reg[unit]) begin
        lane_rdata_selected = lane_rdata_selected | lane_tbl_rdata[32*unit +: 32];
      end
    end
  end

  // drained flag of the held entry
  integer entry;
  always @* begin
    move_drained = 1'b0;
    for (entry = 0; entry < FILTER_DEPTH; entry = entry + 1) begin
      move_drained = move_drained | (drained[32*move_lane + entry] & (move_entry == entry[4:0]));
    end
  end

  // handshake with the configuration block
  always @(posedge clk) begin
    if (unit_reset) begin
      access_state <= ACCESS_IDLE;
      ack_reg      <= 1'b0;
      err_reg      <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (take) begin
            if (take_host) begin
              access_state <= ACCESS_HOST;
            end else if (take_lane) begin
              access_state <= ACCESS_LANE;
            end else begin
              access_state <= ACCESS_DONE;
              ack_reg      <= 1'b1;
              rdata_reg    <= 32'd0;
              err_reg      <= table_block | ((cfg_op == OP_REASSIGN) & ~take_move);
            end
          end
        end
        ACCESS_HOST: begin
          if (host_done) begin
            access_state <= ACCESS_DONE;
            ack_reg      <= 1'b1;
            err_reg      <= 1'b0;
            rdata_reg    <= access_we ? 32'd0 : host_rdata_selected;
          end
        end
        ACCESS_LANE: begin
          if (lane_done) begin
            access_state <= ACCESS_DONE;
            ack_reg      <= 1'b1;
            err_reg      <= 1'b0;
            rdata_reg    <= access_we ? 32'd0 : lane_rdata_selected;
          end
        end
        default: begin
          if (!cfg_req) begin
            access_state <= ACCESS_IDLE;
            ack_reg      <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (take) begin
      access_we    <= (cfg_op == OP_WRITE);
      access_lane  <= cfg_table[1:0];
      access_index <= cfg_index;
      access_wdata <= cfg_wdata;
    end
  end

  // page-table port
  always @(posedge clk) begin
    if (unit_reset) begin
      host_req_reg <= 8'd0;
    end else if (take_host) begin
      host_req_reg <= 8'd1 << cfg_table[2:0];
    end else if (host_done) begin
      host_req_reg <= 8'd0;
    end
  end

  // ownership-table port, shared by table accesses and the reassignment write
  always @(posedge clk) begin
    if (unit_reset) begin
      lane_req_reg <= 4'd0;
    end else if (access_claim) begin
      lane_req_reg <= 4'd1 << access_lane;
    end else if (move_claim) begin
      lane_req_reg <= move_lane_select;
    end else if ((lane_tbl_ack & lane_req_reg) != 4'd0) begin
      lane_req_reg <= 4'd0;
    end
  end

  // The owner of the port is kept through a core reset, so that an acknowledge that arrives after
  // the reset is still told apart.
  always @(posedge clk) begin
    if (access_claim) begin
      lane_port_move  <= 1'b0;
      lane_port_we    <= access_we;
      lane_port_index <= access_index;
      lane_port_wdata <= access_wdata;
    end else if (move_claim) begin
      lane_port_move  <= 1'b1;
      lane_port_we    <= 1'b1;
      lane_port_index <= move_page;
      lane_port_wdata <= move_owner;
    end
  end

  // Record of the current request's table write. A slice acknowledges every write that it has
  // made, also when a core reset follows at once, and this record has no reset, so that the
  // configuration block can answer a write that a reset cut short. The record is cleared when
  // the next request is raised.
  reg request_seen;
  reg written;

  always @(posedge clk) begin
    request_seen <= cfg_req;
    if (cfg_req && !request_seen) begin
      written <= 1'b0;
    end else if (access_we && ((host_tbl_ack != 8'd0) || (!lane_port_move && lane_tbl_ack != 4'd0))) begin
      written <= 1'b1;
    end
  end

  // reassignment steps
  always @(posedge clk) begin
    if (unit_reset) begin
      move_state      <= MOVE_IDLE;
      hold_req_reg    <= 4'd0;
      release_req_reg <= 4'd0;
    end else begin
      case (move_state)
        MOVE_IDLE: begin
          if (take_move) begin
            move_state   <= MOVE_HOLD;
            hold_req_reg <= 4'd1 << cfg_page[1:0];
          end
        end
        MOVE_HOLD: begin
          if ((hold_ack & move_lane_select) != 4'd0) begin
            move_state   <= MOVE_DRAIN;
            hold_req_reg <= 4'd0;
          end else if ((hold_refused & move_lane_select) != 4'd0) begin
            move_state   <= MOVE_RETRY;
            hold_req_reg <= 4'd0;
          end
        end
        MOVE_RETRY: begin
          move_state   <= MOVE_HOLD;
          hold_req_reg <= move_lane_select;
        end
        MOVE_DRAIN: begin
          if (move_drained) begin
            move_state <= MOVE_WRITE;
          end
        end
        MOVE_WRITE: begin
          if (lane_port_move & ((lane_tbl_ack & lane_req_reg) != 4'd0)) begin
            move_state      <= MOVE_RELEASE;
            release_req_reg <= move_lane_select;
          end
        end
        MOVE_RELEASE: begin
          if ((release_ack & move_lane_select) != 4'd0) begin
            move_state      <= MOVE_IDLE;
            release_req_reg <= 4'd0;
          end
        end
        default: begin
          move_state <= MOVE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (take_move) begin
      move_lane  <= cfg_page[1:0];
      move_page  <= cfg_page[9:2];
      move_owner <= cfg_wdata;
    end
  end

  always @(posedge clk) begin
    if ((move_state == MOVE_HOLD) && ((hold_ack & move_lane_select) != 4'd0)) begin
      move_entry <= hold_entry[5*move_lane +: 5];
    end
  end

  assign cfg_ack       = ack_reg;
  assign cfg_rdata     = rdata_reg;
  assign cfg_err       = err_reg;
  assign cfg_written   = written;
  assign in_reset      = unit_reset;
  assign reassign_busy = (move_state != MOVE_IDLE);

  assign host_tbl_req   = host_req_reg;
  assign host_tbl_we    = access_we;
  assign host_tbl_index = access_index;
  assign host_tbl_wdata = access_wdata;

  assign lane_tbl_req   = lane_req_reg;
  assign lane_tbl_we    = lane_port_we;
  assign lane_tbl_index = lane_port_index;
  assign lane_tbl_wdata = lane_port_wdata;

  assign hold_req      = hold_req_reg;
  assign hold_page     = move_page;
  assign release_req   = release_req_reg;
  assign release_entry = move_entry;

  // the lane stays awake for the whole move, because hold, drain and release all need its clock
  assign host_wake = host_req_reg;
  assign lane_wake = lane_req_reg | ((move_state != MOVE_IDLE) ? move_lane_select : 4'd0);
  assign busy      = (access_state != ACCESS_IDLE) | (move_state != MOVE_IDLE);

endmodule
