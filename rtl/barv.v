module barv #(
  parameter FILTER_DEPTH = 8
) (
  // clocks and resets
  input  wire          core_clk,
  input  wire          cfg_clk,
  input  wire          core_rst_n,
  input  wire          cfg_rst_n,

  // host requests
  input  wire [7:0]    host_req_valid,
  output wire [7:0]    host_req_ready,
  input  wire [1023:0] host_req_data,

  // host completions
  output wire [7:0]    host_cpl_valid,
  input  wire [7:0]    host_cpl_ready,
  output wire [767:0]  host_cpl_data,

  // lane requests
  output wire [3:0]    lane_req_valid,
  input  wire [3:0]    lane_req_ready,
  output wire [511:0]  lane_req_data,

  // lane completions
  input  wire [3:0]    lane_cpl_valid,
  output wire [3:0]    lane_cpl_ready,
  input  wire [383:0]  lane_cpl_data,

  // axi4-lite
  input  wire          axi_awvalid,
  output wire          axi_awready,
  input  wire [15:0]   axi_awaddr,
  input  wire [2:0]    axi_awprot,
  input  wire          axi_wvalid,
  output wire          axi_wready,
  input  wire [31:0]   axi_wdata,
  input  wire [3:0]    axi_wstrb,
  output wire          axi_bvalid,
  input  wire          axi_bready,
  output wire [1:0]    axi_bresp,
  input  wire          axi_arvalid,
  output wire          axi_arready,
  input  wire [15:0]   axi_araddr,
  input  wire [2:0]    axi_arprot,
  output wire          axi_rvalid,
  input  wire          axi_rready,
  output wire [31:0]   axi_rdata,
  output wire [1:0]    axi_rresp,

  // test
  input  wire [11:0]   scan_in,
  output wire [11:0]   scan_out,
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire          mbist_mode,
  input  wire          mbist_start,
  output wire          mbist_done,
  output wire          mbist_fail
);

  // resets
  wire rst;
  wire cfg_rst;
  wire por;

  barv_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (rst)
  );

  barv_reset_sync u_cfg_reset_sync (
    .clk         (core_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst)
  );

  // power-on reset: both port resets low together
  wire por_n_async = core_rst_n | cfg_rst_n;

  barv_reset_sync u_por_reset_sync (
    .clk         (core_clk),
    .rst_n_async (por_n_async),
    .rst         (por)
  );

  // The clock control and the local copies of the gate enables take the core reset from one
  // register, so that no gate enable sees the synchronizer's asynchronous assert.
  (* keep *) reg control_reset;

  always @(posedge core_clk) begin
    control_reset <= rst;
  end

  // clock control and gates
  wire [7:0]   host_clk_en;
  wire [3:0]   lane_clk_en;
  wire [7:0]   host_clk_en_next;
  wire [3:0]   lane_clk_en_next;
  wire [7:0]   host_awake_local;     // local copies of the enables, below
  wire [3:0]   lane_awake_local;
  wire [31:0]  arbiter_host_awake;
  wire [3:0]   arbiter_lane_awake;
  wire [7:0]   host_clk;
  wire [3:0]   lane_clk;
  wire         host_block;
  wire [7:0]   host_sleep;
  wire [7:0]   host_cpl_pending;
  wire [7:0]   host_busy;
  wire [3:0]   lane_slot_pending;
  wire [3:0]   lane_busy;
  wire [7:0]   host_wake;
  wire [3:0]   lane_wake;
  wire         seq_busy;
  wire         bist_start_toggle;
  wire         bist_run;
  wire         march_go;
  wire         clear_go;
  wire [3:0]   ctrl_done;
  wire         table_block;
  wire         tables_clean;
  wire         bist_running;
  wire         bist_done;
  wire [15:0]  bist_cycles;
  wire [19:0]  bist_fail;
  wire         bist_fail_any = |bist_fail;

  barv_clock_control u_clock_control (
    .clk               (core_clk),
    .rst               (control_reset),
    .por               (por),
    .cfg_rst           (cfg_rst),
    .test_mode         (test_mode),
    .mbist_mode        (mbist_mode),
    .mbist_start       (mbist_start),
    .host_req_valid    (host_req_valid),
    .host_cpl_pending  (host_cpl_pending),
    .host_busy         (host_busy),
    .host_tbl_wake     (host_wake),
    .lane_slot_pending (lane_slot_pending),
    .lane_cpl_valid    (lane_cpl_valid),
    .lane_busy         (lane_busy),
    .lane_tbl_wake     (lane_wake),
    .seq_busy          (seq_busy),
    .host_clk_en       (host_clk_en),
    .lane_clk_en       (lane_clk_en),
    .host_block        (host_block),
    .host_sleep        (host_sleep),
    .host_clk_en_next  (host_clk_en_next),
    .lane_clk_en_next  (lane_clk_en_next),
    .bist_start_toggle (bist_start_toggle),
    .bist_run          (bist_run),
    .march_go          (march_go),
    .clear_go          (clear_go),
    .ctrl_done         (ctrl_done),
    .table_block       (table_block),
    .tables_clean      (tables_clean),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_cycles       (bist_cycles),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .bist_fail_any     (bist_fail_any)
  );

  barv_clock_gate u_host_gate0 (
    .clk         (core_clk),
    .enable      (host_clk_en[0]),
    .test_enable (test_mode),
    .gated_clk   (host_clk[0])
  );

  barv_clock_gate u_host_gate1 (
    .clk         (core_clk),
    .enable      (host_clk_en[1]),
    .test_enable (test_mode),
    .gated_clk   (host_clk[1])
  );

  barv_clock_gate u_host_gate2 (
    .clk         (core_clk),
    .enable      (host_clk_en[2]),
    .test_enable (test_mode),
    .gated_clk   (host_clk[2])
  );

  barv_clock_gate u_host_gate3 (
    .clk         (core_clk),
    .enable      (host_clk_en[3]),
    .test_enable (test_mode),
    .gated_clk   (host_clk[3])
  );

  barv_clock_gate u_host_gate4 (
    .clk         (core_clk),
    .enable      (host_clk_en[4]),
    .test_enable (test_mode),
    .gated_clk   (host_clk[4])
  );

  barv_clock_gate u_host_gate5 (
    .clk         (core_clk),
    .enable      (host_clk_en[5]),
    .test_enable (test_mode),
    .gated_clk   (host_clk[5])
  );

  barv_clock_gate u_host_gate6 (
    .clk         (core_clk),
    .enable      (host_clk_en[6]),
    .test_enable (test_mode),
    .gated_clk   (host_clk[6])
  );

  barv_clock_gate u_host_gate7 (
    .clk         (core_clk),
    .enable      (host_clk_en[7]),
    .test_enable (test_mode),
    .gated_clk   (host_clk[7])
  );

  barv_clock_gate u_lane_gate0 (
    .clk         (core_clk),
    .enable      (lane_clk_en[0]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[0])
  );

  barv_clock_gate u_lane_gate1 (
    .clk         (core_clk),
    .enable      (lane_clk_en[1]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[1])
  );

  barv_clock_gate u_lane_gate2 (
    .clk         (core_clk),
    .enable      (lane_clk_en[2]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[2])
  );

  barv_clock_gate u_lane_gate3 (
    .clk         (core_clk),
    .enable      (lane_clk_en[3]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[3])
  );

  // table port of the sequencer
  wire [7:0]   host_tbl_req;
  wire         host_tbl_we;
  wire [7:0]   host_tbl_index;
  wire [31:0]  host_tbl_wdata;
  wire [7:0]   host_tbl_ack;
  wire [255:0] host_tbl_rdata;
  wire [3:0]   lane_tbl_req;
  wire         lane_tbl_we;
  wire [7:0]   lane_tbl_index;
  wire [31:0]  lane_tbl_wdata;
  wire [3:0]   lane_tbl_ack;
  wire [127:0] lane_tbl_rdata;

  // reassignment
  wire [3:0]   hold_req;
  wire [7:0]   hold_page;
  wire [3:0]   hold_ack;
  wire [19:0]  hold_entry;
  wire [3:0]   hold_refused;
  wire [127:0] drained;
  wire [3:0]   release_req;
  wire [4:0]   release_entry;
  wire [3:0]   release_ack;

  // bist buses, one region controller per quarter of the floorplan
  wire         bist_sel = mbist_mode | bist_run;
  wire [119:0] host_bist_ctrl;
  wire [59:0]  own_bist_ctrl;
  wire [51:0]  replay_bist_ctrl;
  wire [51:0]  tag_bist_ctrl;
  wire [7:0]   host_bist_fail;
  wire [3:0]   own_bist_fail;
  wire [3:0]   replay_bist_fail;
  wire [3:0]   tag_bist_fail;
  wire [59:0]  unused_own_ctrl;
  wire [51:0]  unused_replay_ctrl;
  wire [51:0]  unused_tag_ctrl;

  assign bist_fail = {tag_bist_fail, replay_bist_fail, own_bist_fail, host_bist_fail};

  // request crossbar: host h queue for lane k, regrouped by lane
  wire [31:0]   host_slot_valid;
  wire [3711:0] host_slot_data;
  wire [31:0]   host_slot_pop;
  wire [31:0]   lane_slot_valid;
  wire [3711:0] lane_slot_data;
  wire [31:0]   lane_slot_pop;
  wire [3:0]    r3_valid;
  wire [475:0]  r3_data;
  wire [3:0]    r3_waiting;
  wire [3:0]    r3_waiting_read;
  wire [3:0]    r3_take;
  wire [3:0]    admit;

  // A lane's credit register is frozen while its gate is closed, so the arbiter may grant only
  // while the gate is open. Otherwise a host would pop a record that R3 never captures.
  wire [3:0]    lane_admit = admit & arbiter_lane_awake;

  genvar host;
  genvar lane;
  generate
    for (host = 0; host < 8; host = host + 1) begin : request_host
      for (lane = 0; lane < 4; lane = lane + 1) begin : request_lane
        assign lane_slot_valid[8*lane+host] = host_slot_valid[4*host+lane];
        assign lane_slot_data[928*lane+116*host +: 116] = host_slot_data[464*host+116*lane +: 116];
        assign host_slot_pop[4*host+lane] = lane_slot_pop[8*lane+host];
      end
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin : slot_pending
      assign lane_slot_pending[lane] = lane_slot_valid[8*lane +: 8] != 8'd0;
    end
  endgenerate

  // Completion crossbar: the first two entries of every lane queue go to every host. Each lane
  // sends its entries' hosts one-hot, so a host sees only its own bits and compares nothing.
  wire [63:0]  lane_cq_host;
  wire [31:0]  lane_cq_any;
  wire [767:0] cq_data;
  wire [63:0]  host_cq_valid;
  wire [31:0]  host_cq_any;
  wire [63:0]  host_cq_take;
  reg  [7:0]   cq_pop;
  integer      index;

  generate
    for (host = 0; host < 8; host = host + 1) begin : completion_host
      for (lane = 0; lane < 4; lane = lane + 1) begin : completion_lane
        assign host_cq_valid[8*host+2*lane]   = lane_cq_host[16*lane+host];
        assign host_cq_valid[8*host+2*lane+1] = lane_cq_host[16*lane+8+host];
        assign host_cq_any[4*host+lane]       = lane_cq_any[8*lane+host];
      end

      assign host_cpl_pending[host] = host_cq_any[4*host +: 4] != 4'd0;
    end
  endgenerate

  always @* begin
    cq_pop = 8'd0;
    for (index = 0; index < 8; index = index + 1) begin
      cq_pop = cq_pop | host_cq_take[8*index +: 8];
    end
  end

  // host slices

  // host_block follows control_reset one edge later, so a host whose gate opens at the edge that
  // ends the reset's first cycle would load a high ready at its first gated edge. control_reset
  // holds every host's ready low from that edge on.
  wire [7:0] host_hold = {8{host_block}} | host_sleep | {8{control_reset}};

  barv_host #(
    .HOST_ID (0)
  ) u_host0 (
    .clk        (host_clk[0]),
    .rst        (rst),
    .awake      (host_awake_local[0]),
    .block      (host_hold[0]),
    .req_valid  (host_req_valid[0]),
    .req_ready  (host_req_ready[0]),
    .req_data   (host_req_data[127:0]),
    .cpl_valid  (host_cpl_valid[0]),
    .cpl_ready  (host_cpl_ready[0]),
    .cpl_data   (host_cpl_data[95:0]),
    .slot_valid (host_slot_valid[3:0]),
    .slot_data  (host_slot_data[463:0]),
    .slot_pop   (host_slot_pop[3:0]),
    .cq_valid   (host_cq_valid[7:0]),
    .cq_any     (host_cq_any[3:0]),
    .cq_data    (cq_data),
    .cq_take    (host_cq_take[7:0]),
    .tbl_req    (host_tbl_req[0]),
    .tbl_we     (host_tbl_we),
    .tbl_index  (host_tbl_index),
    .tbl_wdata  (host_tbl_wdata),
    .tbl_ack    (host_tbl_ack[0]),
    .tbl_rdata  (host_tbl_rdata[31:0]),
    .busy       (host_busy[0]),
    .bist_ctrl  (host_bist_ctrl[14:0]),
    .bist_fail  (host_bist_fail[0]),
    .test_mode  (test_mode)
  );

  barv_host #(
    .HOST_ID (1)
  ) u_host1 (
    .clk        (host_clk[1]),
    .rst        (rst),
    .awake      (host_awake_local[1]),
    .block      (host_hold[1]),
    .req_valid  (host_req_valid[1]),
    .req_ready  (host_req_ready[1]),
    .req_data   (host_req_data[255:128]),
    .cpl_valid  (host_cpl_valid[1]),
    .cpl_ready  (host_cpl_ready[1]),
    .cpl_data   (host_cpl_data[191:96]),
    .slot_valid (host_slot_valid[7:4]),
    .slot_data  (host_slot_data[927:464]),
    .slot_pop   (host_slot_pop[7:4]),
    .cq_valid   (host_cq_valid[15:8]),
    .cq_any     (host_cq_any[7:4]),
    .cq_data    (cq_data),
    .cq_take    (host_cq_take[15:8]),
    .tbl_req    (host_tbl_req[1]),
    .tbl_we     (host_tbl_we),
    .tbl_index  (host_tbl_index),
    .tbl_wdata  (host_tbl_wdata),
    .tbl_ack    (host_tbl_ack[1]),
    .tbl_rdata  (host_tbl_rdata[63:32]),
    .busy       (host_busy[1]),
    .bist_ctrl  (host_bist_ctrl[29:15]),
    .bist_fail  (host_bist_fail[1]),
    .test_mode  (test_mode)
  );

  barv_host #(
    .HOST_ID (2)
  ) u_host2 (
    .clk        (host_clk[2]),
    .rst        (rst),
    .awake      (host_awake_local[2]),
    .block      (host_hold[2]),
    .req_valid  (host_req_valid[2]),
    .req_ready  (host_req_ready[2]),
    .req_data   (host_req_data[383:256]),
    .cpl_valid  (host_cpl_valid[2]),
    .cpl_ready  (host_cpl_ready[2]),
    .cpl_data   (host_cpl_data[287:192]),
    .slot_valid (host_slot_valid[11:8]),
    .slot_data  (host_slot_data[1391:928]),
    .slot_pop   (host_slot_pop[11:8]),
    .cq_valid   (host_cq_valid[23:16]),
    .cq_any     (host_cq_any[11:8]),
    .cq_data    (cq_data),
    .cq_take    (host_cq_take[23:16]),
    .tbl_req    (host_tbl_req[2]),
    .tbl_we     (host_tbl_we),
    .tbl_index  (host_tbl_index),
    .tbl_wdata  (host_tbl_wdata),
    .tbl_ack    (host_tbl_ack[2]),
    .tbl_rdata  (host_tbl_rdata[95:64]),
    .busy       (host_busy[2]),
    .bist_ctrl  (host_bist_ctrl[44:30]),
    .bist_fail  (host_bist_fail[2]),
    .test_mode  (test_mode)
  );

  barv_host #(
    .HOST_ID (3)
  ) u_host3 (
    .clk        (host_clk[3]),
    .rst        (rst),
    .awake      (host_awake_local[3]),
    .block      (host_hold[3]),
    .req_valid  (host_req_valid[3]),
    .req_ready  (host_req_ready[3]),
    .req_data   (host_req_data[511:384]),
    .cpl_valid  (host_cpl_valid[3]),
    .cpl_ready  (host_cpl_ready[3]),
    .cpl_data   (host_cpl_data[383:288]),
    .slot_valid (host_slot_valid[15:12]),
    .slot_data  (host_slot_data[1855:1392]),
    .slot_pop   (host_slot_pop[15:12]),
    .cq_valid   (host_cq_valid[31:24]),
    .cq_any     (host_cq_any[15:12]),
    .cq_data    (cq_data),
    .cq_take    (host_cq_take[31:24]),
    .tbl_req    (host_tbl_req[3]),
    .tbl_we     (host_tbl_we),
    .tbl_index  (host_tbl_index),
    .tbl_wdata  (host_tbl_wdata),
    .tbl_ack    (host_tbl_ack[3]),
    .tbl_rdata  (host_tbl_rdata[127:96]),
    .busy       (host_busy[3]),
    .bist_ctrl  (host_bist_ctrl[59:45]),
    .bist_fail  (host_bist_fail[3]),
    .test_mode  (test_mode)
  );

  barv_host #(
    .HOST_ID (4)
  ) u_host4 (
    .clk        (host_clk[4]),
    .rst        (rst),
    .awake      (host_awake_local[4]),
    .block      (host_hold[4]),
    .req_valid  (host_req_valid[4]),
    .req_ready  (host_req_ready[4]),
    .req_data   (host_req_data[639:512]),
    .cpl_valid  (host_cpl_valid[4]),
    .cpl_ready  (host_cpl_ready[4]),
    .cpl_data   (host_cpl_data[479:384]),
    .slot_valid (host_slot_valid[19:16]),
    .slot_data  (host_slot_data[2319:1856]),
    .slot_pop   (host_slot_pop[19:16]),
    .cq_valid   (host_cq_valid[39:32]),
    .cq_any     (host_cq_any[19:16]),
    .cq_data    (cq_data),
    .cq_take    (host_cq_take[39:32]),
    .tbl_req    (host_tbl_req[4]),
    .tbl_we     (host_tbl_we),
    .tbl_index  (host_tbl_index),
    .tbl_wdata  (host_tbl_wdata),
    .tbl_ack    (host_tbl_ack[4]),
    .tbl_rdata  (host_tbl_rdata[159:128]),
    .busy       (host_busy[4]),
    .bist_ctrl  (host_bist_ctrl[74:60]),
    .bist_fail  (host_bist_fail[4]),
    .test_mode  (test_mode)
  );

  barv_host #(
    .HOST_ID (5)
  ) u_host5 (
    .clk        (host_clk[5]),
    .rst        (rst),
    .awake      (host_awake_local[5]),
    .block      (host_hold[5]),
    .req_valid  (host_req_valid[5]),
    .req_ready  (host_req_ready[5]),
    .req_data   (host_req_data[767:640]),
    .cpl_valid  (host_cpl_valid[5]),
    .cpl_ready  (host_cpl_ready[5]),
    .cpl_data   (host_cpl_data[575:480]),
    .slot_valid (host_slot_valid[23:20]),
    .slot_data  (host_slot_data[2783:2320]),
    .slot_pop   (host_slot_pop[23:20]),
    .cq_valid   (host_cq_valid[47:40]),
    .cq_any     (host_cq_any[23:20]),
    .cq_data    (cq_data),
    .cq_take    (host_cq_take[47:40]),
    .tbl_req    (host_tbl_req[5]),
    .tbl_we     (host_tbl_we),
    .tbl_index  (host_tbl_index),
    .tbl_wdata  (host_tbl_wdata),
    .tbl_ack    (host_tbl_ack[5]),
    .tbl_rdata  (host_tbl_rdata[191:160]),
    .busy       (host_busy[5]),
    .bist_ctrl  (host_bist_ctrl[89:75]),
    .bist_fail  (host_bist_fail[5]),
    .test_mode  (test_mode)
  );

  barv_host #(
    .HOST_ID (6)
  ) u_host6 (
    .clk        (host_clk[6]),
    .rst        (rst),
    .awake      (host_awake_local[6]),
    .block      (host_hold[6]),
    .req_valid  (host_req_valid[6]),
    .req_ready  (host_req_ready[6]),
    .req_data   (host_req_data[895:768]),
    .cpl_valid  (host_cpl_valid[6]),
    .cpl_ready  (host_cpl_ready[6]),
    .cpl_data   (host_cpl_data[671:576]),
    .slot_valid (host_slot_valid[27:24]),
    .slot_data  (host_slot_data[3247:2784]),
    .slot_pop   (host_slot_pop[27:24]),
    .cq_valid   (host_cq_valid[55:48]),
    .cq_any     (host_cq_any[27:24]),
    .cq_data    (cq_data),
    .cq_take    (host_cq_take[55:48]),
    .tbl_req    (host_tbl_req[6]),
    .tbl_we     (host_tbl_we),
    .tbl_index  (host_tbl_index),
    .tbl_wdata  (host_tbl_wdata),
    .tbl_ack    (host_tbl_ack[6]),
    .tbl_rdata  (host_tbl_rdata[223:192]),
    .busy       (host_busy[6]),
    .bist_ctrl  (host_bist_ctrl[104:90]),
    .bist_fail  (host_bist_fail[6]),
    .test_mode  (test_mode)
  );

  barv_host #(
    .HOST_ID (7)
  ) u_host7 (
    .clk        (host_clk[7]),
    .rst        (rst),
    .awake      (host_awake_local[7]),
    .block      (host_hold[7]),
    .req_valid  (host_req_valid[7]),
    .req_ready  (host_req_ready[7]),
    .req_data   (host_req_data[1023:896]),
    .cpl_valid  (host_cpl_valid[7]),
    .cpl_ready  (host_cpl_ready[7]),
    .cpl_data   (host_cpl_data[767:672]),
    .slot_valid (host_slot_valid[31:28]),
    .slot_data  (host_slot_data[3711:3248]),
    .slot_pop   (host_slot_pop[31:28]),
    .cq_valid   (host_cq_valid[63:56]),
    .cq_any     (host_cq_any[31:28]),
    .cq_data    (cq_data),
    .cq_take    (host_cq_take[63:56]),
    .tbl_req    (host_tbl_req[7]),
    .tbl_we     (host_tbl_we),
    .tbl_index  (host_tbl_index),
    .tbl_wdata  (host_tbl_wdata),
    .tbl_ack    (host_tbl_ack[7]),
    .tbl_rdata  (host_tbl_rdata[255:224]),
    .busy       (host_busy[7]),
    .bist_ctrl  (host_bist_ctrl[119:105]),
    .bist_fail  (host_bist_fail[7]),
    .test_mode  (test_mode)
  );

  // Local copies of the gate enables. Each slice and each request arbiter keeps its own copy of
  // the awake state, on the always-on clock, with the same next value and the same reset as the
  // clock control's enable register, so that the copy equals that register in every cycle while
  // the placer puts it beside the logic that reads it. The enable registers themselves drive only
  // the root-level gates and the status register. keep stops synthesis from merging the copies.
  // The lane's own copy only masks lane_cpl_ready, and a core reset clears it instead. A lane
  // whose gate was closed clears its ready register only at its second edge after the reset
  // opens the gate, and until then the register holds its value from before the gate closed.
  generate
    for (host = 0; host < 8; host = host + 1) begin : host_awake_copy
      (* keep *) reg awake_q;
      always @(posedge core_clk) begin
        if (control_reset) awake_q <= 1'b1;
        else               awake_q <= host_clk_en_next[host];
      end
      assign host_awake_local[host] = awake_q;
    end
    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_awake_copy
      (* keep *) reg       awake_q;
      (* keep *) reg       arbiter_awake_q;
      (* keep *) reg [7:0] arbiter_host_awake_q;
      always @(posedge core_clk) begin
        if (control_reset) begin
          awake_q <= 1'b0;
          arbiter_awake_q <= 1'b1;
          arbiter_host_awake_q <= 8'hff;
        end else begin
          awake_q <= lane_clk_en_next[lane];
          arbiter_awake_q <= lane_clk_en_next[lane];
          arbiter_host_awake_q <= host_clk_en_next;
        end
      end
      assign lane_awake_local[lane] = awake_q;
      assign arbiter_lane_awake[lane] = arbiter_awake_q;
      assign arbiter_host_awake[8*lane +: 8] = arbiter_host_awake_q;
    end
  endgenerate

  // lane slices
  barv_req_arbiter #(
    .LANE_ID (0)
  ) u_req_arbiter0 (
    .clk             (lane_clk[0]),
    .rst             (rst),
    .slot_valid      (lane_slot_valid[7:0]),
    .slot_data       (lane_slot_data[927:0]),
    .host_awake      (arbiter_host_awake[7:0]),
    .slot_pop        (lane_slot_pop[7:0]),
    .r3_valid        (r3_valid[0]),
    .r3_data         (r3_data[118:0]),
    .r3_waiting      (r3_waiting[0]),
    .r3_waiting_read (r3_waiting_read[0]),
    .r3_take         (r3_take[0]),
    .admit           (lane_admit[0])
  );

  barv_req_arbiter #(
    .LANE_ID (1)
  ) u_req_arbiter1 (
    .clk             (lane_clk[1]),
    .rst             (rst),
    .slot_valid      (lane_slot_valid[15:8]),
    .slot_data       (lane_slot_data[1855:928]),
    .host_awake      (arbiter_host_awake[15:8]),
    .slot_pop        (lane_slot_pop[15:8]),
    .r3_valid        (r3_valid[1]),
    .r3_data         (r3_data[237:119]),
    .r3_waiting      (r3_waiting[1]),
    .r3_waiting_read (r3_waiting_read[1]),
    .r3_take         (r3_take[1]),
    .admit           (lane_admit[1])
  );

  barv_req_arbiter #(
    .LANE_ID (2)
  ) u_req_arbiter2 (
    .clk             (lane_clk[2]),
    .rst             (rst),
    .slot_valid      (lane_slot_valid[23:16]),
    .slot_data       (lane_slot_data[2783:1856]),
    .host_awake      (arbiter_host_awake[23:16]),
    .slot_pop        (lane_slot_pop[23:16]),
    .r3_valid        (r3_valid[2]),
    .r3_data         (r3_data[356:238]),
    .r3_waiting      (r3_waiting[2]),
    .r3_waiting_read (r3_waiting_read[2]),
    .r3_take         (r3_take[2]),
    .admit           (lane_admit[2])
  );

  barv_req_arbiter #(
    .LANE_ID (3)
  ) u_req_arbiter3 (
    .clk             (lane_clk[3]),
    .rst             (rst),
    .slot_valid      (lane_slot_valid[31:24]),
    .slot_data       (lane_slot_data[3711:2784]),
    .host_awake      (arbiter_host_awake[31:24]),
    .slot_pop        (lane_slot_pop[31:24]),
    .r3_valid        (r3_valid[3]),
    .r3_data         (r3_data[475:357]),
    .r3_waiting      (r3_waiting[3]),
    .r3_waiting_read (r3_waiting_read[3]),
    .r3_take         (r3_take[3]),
    .admit           (lane_admit[3])
  );

  barv_lane #(
    .LANE_ID      (0),
    .FILTER_DEPTH (FILTER_DEPTH)
  ) u_lane0 (
    .clk              (lane_clk[0]),
    .rst              (rst),
    .por              (por),
    .awake            (lane_awake_local[0]),
    .r3_valid         (r3_valid[0]),
    .r3_data          (r3_data[118:0]),
    .r3_waiting       (r3_waiting[0]),
    .r3_waiting_read  (r3_waiting_read[0]),
    .r3_take          (r3_take[0]),
    .admit            (admit[0]),
    .req_valid        (lane_req_valid[0]),
    .req_ready        (lane_req_ready[0]),
    .req_data         (lane_req_data[127:0]),
    .cpl_valid        (lane_cpl_valid[0]),
    .cpl_ready        (lane_cpl_ready[0]),
    .cpl_data         (lane_cpl_data[95:0]),
    .cq_host          (lane_cq_host[15:0]),
    .cq_any           (lane_cq_any[7:0]),
    .cq_data          (cq_data[191:0]),
    .cq_pop           (cq_pop[1:0]),
    .tbl_req          (lane_tbl_req[0]),
    .tbl_we           (lane_tbl_we),
    .tbl_index        (lane_tbl_index),
    .tbl_wdata        (lane_tbl_wdata),
    .tbl_ack          (lane_tbl_ack[0]),
    .tbl_rdata        (lane_tbl_rdata[31:0]),
    .hold_req         (hold_req[0]),
    .hold_page        (hold_page),
    .hold_ack         (hold_ack[0]),
    .hold_entry       (hold_entry[4:0]),
    .hold_refused     (hold_refused[0]),
    .drained          (drained[31:0]),
    .release_req      (release_req[0]),
    .release_entry    (release_entry),
    .release_ack      (release_ack[0]),
    .busy             (lane_busy[0]),
    .own_bist_ctrl    (own_bist_ctrl[14:0]),
    .own_bist_fail    (own_bist_fail[0]),
    .replay_bist_ctrl (replay_bist_ctrl[12:0]),
    .replay_bist_fail (replay_bist_fail[0]),
    .tag_bist_ctrl    (tag_bist_ctrl[12:0]),
    .tag_bist_fail    (tag_bist_fail[0]),
    .test_mode        (test_mode)
  );

  barv_lane #(
    .LANE_ID      (1),
    .FILTER_DEPTH (FILTER_DEPTH)
  ) u_lane1 (
    .clk              (lane_clk[1]),
    .rst              (rst),
    .por              (por),
    .awake            (lane_awake_local[1]),
    .r3_valid         (r3_valid[1]),
    .r3_data          (r3_data[237:119]),
    .r3_waiting       (r3_waiting[1]),
    .r3_waiting_read  (r3_waiting_read[1]),
    .r3_take          (r3_take[1]),
    .admit            (admit[1]),
    .req_valid        (lane_req_valid[1]),
    .req_ready        (lane_req_ready[1]),
    .req_data         (lane_req_data[255:128]),
    .cpl_valid        (lane_cpl_valid[1]),
    .cpl_ready        (lane_cpl_ready[1]),
    .cpl_data         (lane_cpl_data[191:96]),
    .cq_host          (lane_cq_host[31:16]),
    .cq_any           (lane_cq_any[15:8]),
    .cq_data          (cq_data[383:192]),
    .cq_pop           (cq_pop[3:2]),
    .tbl_req          (lane_tbl_req[1]),
    .tbl_we           (lane_tbl_we),
    .tbl_index        (lane_tbl_index),
    .tbl_wdata        (lane_tbl_wdata),
    .tbl_ack          (lane_tbl_ack[1]),
    .tbl_rdata        (lane_tbl_rdata[63:32]),
    .hold_req         (hold_req[1]),
    .hold_page        (hold_page),
    .hold_ack         (hold_ack[1]),
    .hold_entry       (hold_entry[9:5]),
    .hold_refused     (hold_refused[1]),
    .drained          (drained[63:32]),
    .release_req      (release_req[1]),
    .release_entry    (release_entry),
    .release_ack      (release_ack[1]),
    .busy             (lane_busy[1]),
    .own_bist_ctrl    (own_bist_ctrl[29:15]),
    .own_bist_fail    (own_bist_fail[1]),
    .replay_bist_ctrl (replay_bist_ctrl[25:13]),
    .replay_bist_fail (replay_bist_fail[1]),
    .tag_bist_ctrl    (tag_bist_ctrl[25:13]),
    .tag_bist_fail    (tag_bist_fail[1]),
    .test_mode        (test_mode)
  );

  barv_lane #(
    .LANE_ID      (2),
    .FILTER_DEPTH (FILTER_DEPTH)
  ) u_lane2 (
    .clk              (lane_clk[2]),
    .rst              (rst),
    .por              (por),
    .awake            (lane_awake_local[2]),
    .r3_valid         (r3_valid[2]),
    .r3_data          (r3_data[356:238]),
    .r3_waiting       (r3_waiting[2]),
    .r3_waiting_read  (r3_waiting_read[2]),
    .r3_take          (r3_take[2]),
    .admit            (admit[2]),
    .req_valid        (lane_req_valid[2]),
    .req_ready        (lane_req_ready[2]),
    .req_data         (lane_req_data[383:256]),
    .cpl_valid        (lane_cpl_valid[2]),
    .cpl_ready        (lane_cpl_ready[2]),
    .cpl_data         (lane_cpl_data[287:192]),
    .cq_host          (lane_cq_host[47:32]),
    .cq_any           (lane_cq_any[23:16]),
    .cq_data          (cq_data[575:384]),
    .cq_pop           (cq_pop[5:4]),
    .tbl_req          (lane_tbl_req[2]),
    .tbl_we           (lane_tbl_we),
    .tbl_index        (lane_tbl_index),
    .tbl_wdata        (lane_tbl_wdata),
    .tbl_ack          (lane_tbl_ack[2]),
    .tbl_rdata        (lane_tbl_rdata[95:64]),
    .hold_req         (hold_req[2]),
    .hold_page        (hold_page),
    .hold_ack         (hold_ack[2]),
    .hold_entry       (hold_entry[14:10]),
    .hold_refused     (hold_refused[2]),
    .drained          (drained[95:64]),
    .release_req      (release_req[2]),
    .release_entry    (release_entry),
    .release_ack      (release_ack[2]),
    .busy             (lane_busy[2]),
    .own_bist_ctrl    (own_bist_ctrl[44:30]),
    .own_bist_fail    (own_bist_fail[2]),
    .replay_bist_ctrl (replay_bist_ctrl[38:26]),
    .replay_bist_fail (replay_bist_fail[2]),
    .tag_bist_ctrl    (tag_bist_ctrl[38:26]),
    .tag_bist_fail    (tag_bist_fail[2]),
    .test_mode        (test_mode)
  );

  barv_lane #(
    .LANE_ID      (3),
    .FILTER_DEPTH (FILTER_DEPTH)
  ) u_lane3 (
    .clk              (lane_clk[3]),
    .rst              (rst),
    .por              (por),
    .awake            (lane_awake_local[3]),
    .r3_valid         (r3_valid[3]),
    .r3_data          (r3_data[475:357]),
    .r3_waiting       (r3_waiting[3]),
    .r3_waiting_read  (r3_waiting_read[3]),
    .r3_take          (r3_take[3]),
    .admit            (admit[3]),
    .req_valid        (lane_req_valid[3]),
    .req_ready        (lane_req_ready[3]),
    .req_data         (lane_req_data[511:384]),
    .cpl_valid        (lane_cpl_valid[3]),
    .cpl_ready        (lane_cpl_ready[3]),
    .cpl_data         (lane_cpl_data[383:288]),
    .cq_host          (lane_cq_host[63:48]),
    .cq_any           (lane_cq_any[31:24]),
    .cq_data          (cq_data[767:576]),
    .cq_pop           (cq_pop[7:6]),
    .tbl_req          (lane_tbl_req[3]),
    .tbl_we           (lane_tbl_we),
    .tbl_index        (lane_tbl_index),
    .tbl_wdata        (lane_tbl_wdata),
    .tbl_ack          (lane_tbl_ack[3]),
    .tbl_rdata        (lane_tbl_rdata[127:96]),
    .hold_req         (hold_req[3]),
    .hold_page        (hold_page),
    .hold_ack         (hold_ack[3]),
    .hold_entry       (hold_entry[19:15]),
    .hold_refused     (hold_refused[3]),
    .drained          (drained[127:96]),
    .release_req      (release_req[3]),
    .release_entry    (release_entry),
    .release_ack      (release_ack[3]),
    .busy             (lane_busy[3]),
    .own_bist_ctrl    (own_bist_ctrl[59:45]),
    .own_bist_fail    (own_bist_fail[3]),
    .replay_bist_ctrl (replay_bist_ctrl[51:39]),
    .replay_bist_fail (replay_bist_fail[3]),
    .tag_bist_ctrl    (tag_bist_ctrl[51:39]),
    .tag_bist_fail    (tag_bist_fail[3]),
    .test_mode        (test_mode)
  );

  // reassignment sequencer and configuration
  wire         seq_req;
  wire [1:0]   seq_op;
  wire [3:0]   seq_table;
  wire [7:0]   seq_index;
  wire [31:0]  seq_wdata;
  wire [9:0]   seq_page;
  wire         seq_ack;
  wire [31:0]  seq_rdata;
  wire         seq_err;
  wire         seq_written;
  wire         seq_in_reset;
  wire         reassign_busy;

  barv_sequencer #(
    .FILTER_DEPTH (FILTER_DEPTH)
  ) u_sequencer (
    .clk            (core_clk),
    .rst            (rst),
    .cfg_req        (seq_req),
    .cfg_op         (seq_op),
    .cfg_table      (seq_table),
    .cfg_index      (seq_index),
    .cfg_wdata      (seq_wdata),
    .cfg_page       (seq_page),
    .cfg_ack        (seq_ack),
    .cfg_rdata      (seq_rdata),
    .cfg_err        (seq_err),
    .cfg_written    (seq_written),
    .in_reset       (seq_in_reset),
    .reassign_busy  (reassign_busy),
    .table_block    (table_block),
    .host_tbl_req   (host_tbl_req),
    .host_tbl_we    (host_tbl_we),
    .host_tbl_index (host_tbl_index),
    .host_tbl_wdata (host_tbl_wdata),
    .host_tbl_ack   (host_tbl_ack),
    .host_tbl_rdata (host_tbl_rdata),
    .lane_tbl_req   (lane_tbl_req),
    .lane_tbl_we    (lane_tbl_we),
    .lane_tbl_index (lane_tbl_index),
    .lane_tbl_wdata (lane_tbl_wdata),
    .lane_tbl_ack   (lane_tbl_ack),
    .lane_tbl_rdata (lane_tbl_rdata),
    .hold_req       (hold_req),
    .hold_page      (hold_page),
    .hold_ack       (hold_ack),
    .hold_entry     (hold_entry),
    .hold_refused   (hold_refused),
    .drained        (drained),
    .release_req    (release_req),
    .release_entry  (release_entry),
    .release_ack    (release_ack),
    .host_wake      (host_wake),
    .lane_wake      (lane_wake),
    .busy           (seq_busy)
  );

  barv_cfg u_cfg (
    .clk               (cfg_clk),
    .rst               (cfg_rst),
    .awvalid           (axi_awvalid),
    .awready           (axi_awready),
    .awaddr            (axi_awaddr),
    .wvalid            (axi_wvalid),
    .wready            (axi_wready),
    .wdata             (axi_wdata),
    .wstrb             (axi_wstrb),
    .bvalid            (axi_bvalid),
    .bready            (axi_bready),
    .bresp             (axi_bresp),
    .arvalid           (axi_arvalid),
    .arready           (axi_arready),
    .araddr            (axi_araddr),
    .rvalid            (axi_rvalid),
    .rready            (axi_rready),
    .rdata             (axi_rdata),
    .rresp             (axi_rresp),
    .seq_req           (seq_req),
    .seq_op            (seq_op),
    .seq_table         (seq_table),
    .seq_index         (seq_index),
    .seq_wdata         (seq_wdata),
    .seq_page          (seq_page),
    .seq_ack           (seq_ack),
    .seq_rdata         (seq_rdata),
    .seq_err           (seq_err),
    .seq_written       (seq_written),
    .reassign_busy     (reassign_busy),
    .core_in_reset     (seq_in_reset),
    .tables_clean      (tables_clean),
    .table_block       (table_block),
    .gate_open         ({lane_clk_en, host_clk_en}),
    .bist_start_toggle (bist_start_toggle),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_fail_any     (bist_fail_any),
    .bist_fail         (bist_fail),
    .bist_cycles       (bist_cycles)
  );

  // memory bist controllers
  barv_mbist_controller #(
    .REGION (0)
  ) u_mbist0 (
    .clk            (core_clk),
    .rst            (rst),
    .march_go       (march_go),
    .clear_go       (clear_go),
    .bist_sel       (bist_sel),
    .done           (ctrl_done[0]),
    .ram256x32_ctrl (host_bist_ctrl[59:0]),
    .ram64x256_ctrl (unused_replay_ctrl[25:0]),
    .regfile_ctrl   (unused_tag_ctrl[25:0])
  );

  barv_mbist_controller #(
    .REGION (1)
  ) u_mbist1 (
    .clk            (core_clk),
    .rst            (rst),
    .march_go       (march_go),
    .clear_go       (clear_go),
    .bist_sel       (bist_sel),
    .done           (ctrl_done[1]),
    .ram256x32_ctrl (host_bist_ctrl[119:60]),
    .ram64x256_ctrl (unused_replay_ctrl[51:26]),
    .regfile_ctrl   (unused_tag_ctrl[51:26])
  );

  barv_mbist_controller #(
    .REGION (2)
  ) u_mbist2 (
    .clk            (core_clk),
    .rst            (rst),
    .march_go       (march_go),
    .clear_go       (clear_go),
    .bist_sel       (bist_sel),
    .done           (ctrl_done[2]),
    .ram256x32_ctrl ({unused_own_ctrl[29:0], own_bist_ctrl[29:0]}),
    .ram64x256_ctrl (replay_bist_ctrl[25:0]),
    .regfile_ctrl   (tag_bist_ctrl[25:0])
  );

  barv_mbist_controller #(
    .REGION (3)
  ) u_mbist3 (
    .clk            (core_clk),
    .rst            (rst),
    .march_go       (march_go),
    .clear_go       (clear_go),
    .bist_sel       (bist_sel),
    .done           (ctrl_done[3]),
    .ram256x32_ctrl ({unused_own_ctrl[59:30], own_bist_ctrl[59:30]}),
    .ram64x256_ctrl (replay_bist_ctrl[51:26]),
    .regfile_ctrl   (tag_bist_ctrl[51:26])
  );

  // The protection bits are ignored, and the scan chains are stitched in the netlist, so the
  // RTL leaves the scan inputs open and drives the scan outputs low.
  wire unused_inputs = &{1'b0, axi_awprot, axi_arprot, scan_in, scan_en};

  assign scan_out = 12'd0;

endmodule
