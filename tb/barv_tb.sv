`timescale 1ns/1ps

module barv_tb;
  import barv_ref_pkg::*;

  // register map
  localparam bit [15:0] ID_REGISTER = 16'h0000;
  localparam bit [15:0] STATUS_REGISTER = 16'h0004;
  localparam bit [15:0] REASSIGN_PAGE = 16'h0010;
  localparam bit [15:0] REASSIGN_OWNER = 16'h0014;
  localparam bit [15:0] REASSIGN_CTRL = 16'h0018;
  localparam bit [15:0] REASSIGN_STATUS = 16'h001c;
  localparam bit [15:0] BIST_CTRL = 16'h0020;
  localparam bit [15:0] BIST_STATUS = 16'h0024;
  localparam bit [15:0] BIST_FAIL = 16'h0028;
  localparam bit [15:0] BIST_CYCLES = 16'h002c;
  localparam bit [15:0] CLOCK_STATUS = 16'h0030;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  // not an AXI code: the transfer was cut short by a cfg reset
  localparam bit [1:0] ABORTED = 2'd3;

  // The bench takes a reassignment's hold as in place this many cycles after the write
  // response of REASSIGN_CTRL, when the filter has a free entry and the page is not held.
  localparam int HOLD_MARGIN = 32;

  localparam int BIST_LIMIT = 20000;
  // mbist_done follows march_go by this much in a lane region
  localparam int MARCH_TO_DONE = 7683;
  localparam int REQUEST_LATENCY_LIMIT = 8;
  localparam int COMPLETION_LATENCY_LIMIT = 6;
  localparam int ZEROING_CYCLES = 256;
  localparam int FILTER_ENTRIES = 8;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  real period_ns = 0.9434;

  // ports
  logic [7:0] host_req_valid = '0;
  wire [7:0] host_req_ready;
  logic [1023:0] host_req_data = '0;
  wire [7:0] host_cpl_valid;
  logic [7:0] host_cpl_ready = '0;
  wire [767:0] host_cpl_data;
  wire [3:0] lane_req_valid;
  logic [3:0] lane_req_ready = '0;
  wire [511:0] lane_req_data;
  logic [3:0] lane_cpl_valid = '0;
  wire [3:0] lane_cpl_ready;
  logic [383:0] lane_cpl_data = '0;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [15:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b0;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire mbist_fail;

  barv dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_data(host_req_data),
    .host_cpl_valid(host_cpl_valid),
    .host_cpl_ready(host_cpl_ready),
    .host_cpl_data(host_cpl_data),
    .lane_req_valid(lane_req_valid),
    .lane_req_ready(lane_req_ready),
    .lane_req_data(lane_req_data),
    .lane_cpl_valid(lane_cpl_valid),
    .lane_cpl_ready(lane_cpl_ready),
    .lane_cpl_data(lane_cpl_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // cfg_clk rises with every second core_clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  barv_reference model = new();

  // bench state
  string test_name = "";
  longint cycle = 0;
  bit monitor_active = 1'b0;
  int core_reset_cycles = 0;
  int cfg_reset_cycles = 0;
  int cfg_reset_core_cycles = 0;
  longint last_traffic_cycle = 0;
  longint first_accept_cycle = -1;
  longint no_accept_after = -1;

  // host drivers
  bit [127:0] host_queue[HOSTS][$];
  bit host_presenting[HOSTS];
  bit [12:0] host_sequence[HOSTS];
  int host_ready_percent[HOSTS];
  int generator_rate[HOSTS];
  int generator_pages[HOSTS][$];
  int generator_write_pages[HOSTS][$];
  int generator_write_percent[HOSTS];

  // endpoint
  typedef struct packed {
    bit [95:0] completion;
    longint due;
    bit [9:0] page;
  } endpoint_entry_t;

  endpoint_entry_t endpoint_pending[LANES][$];
  bit endpoint_presenting[LANES];
  bit endpoint_freeze[LANES];
  int lane_ready_percent[LANES];
  int endpoint_delay_min = 2;
  int endpoint_delay_max = 6;
  bit endpoint_hold[DEVICE_PAGES];
  bit endpoint_error[DEVICE_PAGES];

  // output stability
  bit lane_waiting[LANES];
  bit [127:0] lane_waiting_data[LANES];
  bit host_waiting[HOSTS];
  bit [95:0] host_waiting_data[HOSTS];

  // figures and counters
  bit measure_latency = 1'b0;
  bit latency_awake = 1'b0;
  int worst_request_latency = 0;
  int worst_awake_request_latency = 0;
  int worst_completion_latency = 0;
  int worst_host_error_latency = 0;
  int worst_lane_error_latency = 0;
  bit count_window = 1'b0;
  longint window_requests = 0;
  longint window_completions = 0;
  longint lane_forwards[LANES];
  longint host_completions[HOSTS];
  longint page_write_forwards[DEVICE_PAGES];
  longint page_read_forwards[DEVICE_PAGES];
  longint output_activity = 0;
  bit mbist_done_seen = 1'b0;
  longint bist_done_cycle = -1;
  longint traffic_at_bist_done = 0;
  int axi_ar_count = 0;
  bit axi_skew = 1'b0;
  longint axi_latency = 0;
  bit failed = 1'b0;
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;
  int order_lane = -1;
  int lane_host_order[$];

  initial begin
    for (int h = 0; h < HOSTS; h++) begin
      host_presenting[h] = 1'b0;
      host_sequence[h] = '0;
      host_ready_percent[h] = 100;
      generator_rate[h] = 0;
      generator_write_percent[h] = 0;
      host_waiting[h] = 1'b0;
      host_waiting_data[h] = '0;
      host_completions[h] = 0;
    end
    for (int k = 0; k < LANES; k++) begin
      endpoint_presenting[k] = 1'b0;
      endpoint_freeze[k] = 1'b0;
      lane_ready_percent[k] = 100;
      lane_waiting[k] = 1'b0;
      lane_waiting_data[k] = '0;
      lane_forwards[k] = 0;
    end
    for (int p = 0; p < DEVICE_PAGES; p++) begin
      endpoint_hold[p] = 1'b0;
      endpoint_error[p] = 1'b0;
      page_write_forwards[p] = 0;
      page_read_forwards[p] = 0;
    end
  end

  // failure
  function automatic void fail(string reason);
    if (!failed) begin
      show_state();
      $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, cycle);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void show_state();
    $display("state: host_req_valid %b ready %b, host_cpl_valid %b ready %b, lane_req_valid %b ready %b, lane_cpl_valid %b ready %b",
             host_req_valid, host_req_ready, host_cpl_valid, host_cpl_ready, lane_req_valid, lane_req_ready, lane_cpl_valid, lane_cpl_ready);
    for (int k = 0; k < LANES; k++)
      $display("state: lane %0d endpoint holds %0d answers%s", k, endpoint_pending[k].size(), endpoint_freeze[k] ? ", frozen" : "");
    $display("state: %0d requests open", model.pending);
    model.report_pending(8);
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition)
      fail(reason);
  endfunction

  // request builders
  function automatic bit [127:0] read_request(int page, int word);
    return host_request(1'b0, window_address(page, word), 64'b0, 8'h00);
  endfunction

  function automatic bit [127:0] write_request(int page, int word, bit [63:0] data, bit [7:0] enables);
    return host_request(1'b1, window_address(page, word), data, enables);
  endfunction

  function automatic bit [127:0] generated_request(int host);
    int page;
    bit [8:0] word;
    word = 9'($urandom);
    if (generator_write_pages[host].size() > 0 && $urandom_range(99) < generator_write_percent[host]) begin
      page = generator_write_pages[host][$urandom_range(generator_write_pages[host].size() - 1)];
      return write_request(page, int'(word), {$urandom, $urandom}, 8'($urandom));
    end
    page = generator_pages[host][$urandom_range(generator_pages[host].size() - 1)];
    return read_request(page, int'(word));
  endfunction

  function automatic void send(int host, bit [127:0] request);
    host_queue[host].push_back(request);
  endfunction

  function automatic bit [9:0] device_page(int index, int lane);
    return {8'(index), 2'(lane)};
  endfunction

  // endpoint model
  function automatic void endpoint_schedule(int lane, bit [127:0] request);
    endpoint_entry_t entry;
    bit [2:0] status;
    entry.page = request[21:12];
    entry.due = cycle + longint'($urandom_range(endpoint_delay_max, endpoint_delay_min));
    status = endpoint_error[entry.page] ? ENDPOINT : SUCCESS;
    entry.completion = {5'b0, status, request[39:32], 16'($urandom), endpoint_data(lane, {request[31:3], 3'b0})};
    endpoint_pending[lane].push_back(entry);
  endfunction

  function automatic void endpoint_present(int lane);
    int candidates[$];
    int pick;
    if (!endpoint_freeze[lane])
      for (int i = 0; i < endpoint_pending[lane].size(); i++)
        if (endpoint_pending[lane][i].due <= cycle && !endpoint_hold[endpoint_pending[lane][i].page])
          candidates.push_back(i);
    if (candidates.size() == 0) begin
      lane_cpl_valid[lane] = 1'b0;
      return;
    end
    pick = candidates[$urandom_range(candidates.size() - 1)];
    lane_cpl_data[96*lane +: 96] = endpoint_pending[lane][pick].completion;
    endpoint_pending[lane].delete(pick);
    lane_cpl_valid[lane] = 1'b1;
    endpoint_presenting[lane] = 1'b1;
  endfunction

  function automatic void endpoint_reset();
    for (int k = 0; k < LANES; k++) begin
      endpoint_pending[k].delete();
      endpoint_presenting[k] = 1'b0;
      lane_cpl_valid[k] = 1'b0;
    end
  endfunction

  function automatic int endpoint_backlog();
    int total;
    total = 0;
    for (int k = 0; k < LANES; k++)
      total += endpoint_pending[k].size() + (endpoint_presenting[k] ? 1 : 0);
    return total;
  endfunction

  // drive inputs half a cycle ahead of the sampling edge
  always @(negedge core_clk) begin
    for (int h = 0; h < HOSTS; h++) begin
      if (!host_presenting[h]) begin
        bit [127:0] next;
        bit have;
        have = 1'b0;
        next = '0;
        if (host_queue[h].size() > 0) begin
          next = host_queue[h].pop_front();
          have = 1'b1;
        end else if (generator_rate[h] > 0 && generator_pages[h].size() > 0 && $urandom_range(99) < generator_rate[h]) begin
          next = generated_request(h);
          have = 1'b1;
        end
        if (have) begin
          next[55:40] = {3'(h), host_sequence[h]};
          next[39:32] = 8'($urandom);
          host_sequence[h] = host_sequence[h] + 13'd1;
          host_req_data[128*h +: 128] = next;
          host_presenting[h] = 1'b1;
        end
        host_req_valid[h] = have;
      end
      host_cpl_ready[h] = $urandom_range(99) < host_ready_percent[h];
    end
    for (int k = 0; k < LANES; k++) begin
      lane_req_ready[k] = $urandom_range(99) < lane_ready_percent[k];
      if (!endpoint_presenting[k])
        endpoint_present(k);
    end
  end

  // monitor
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    model.now = cycle;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    cfg_reset_core_cycles = cfg_rst_n ? 0 : cfg_reset_core_cycles + 1;
    if (monitor_active) begin
      watch_resets();
      watch_stability();
      watch_bist();
      take_host_requests();
      take_lane_requests();
      take_lane_completions();
      take_host_completions();
      remember_outputs();
      if (model.mismatches > 0)
        fail($sformatf("%0d mismatches against the reference model", model.mismatches));
    end
  end

  always @(posedge cfg_clk) begin
    cfg_reset_cycles = cfg_rst_n ? 0 : cfg_reset_cycles + 1;
    if (monitor_active && (cfg_reset_cycles == 0 || cfg_reset_cycles > 3)) begin
      if (axi_rvalid && !axi_read_busy)
        fail("AXI4-Lite read response with no read in progress");
      if (axi_bvalid && !axi_write_busy)
        fail("AXI4-Lite write response with no write in progress");
    end
  end

  // A reset count is 1 at the edge that ends cycle f, in which the pin fell, so the readies are
  // checked from cycle f+2. The bench moves a reset pin only between rising edges.
  function automatic void watch_resets();
    if (core_reset_cycles > 2 && host_req_ready != 8'b0)
      fail($sformatf("host_req_ready %b in cycle f+%0d of a core reset", host_req_ready, core_reset_cycles - 1));
    if (core_reset_cycles > 2 && lane_cpl_ready != 4'b0)
      fail($sformatf("lane_cpl_ready %b in cycle f+%0d of a core reset", lane_cpl_ready, core_reset_cycles - 1));
    if (cfg_reset_core_cycles > 2 && {axi_awready, axi_wready, axi_arready} != 3'b0)
      fail($sformatf("axi_awready %b axi_wready %b axi_arready %b in cycle f+%0d of a cfg reset",
                     axi_awready, axi_wready, axi_arready, cfg_reset_core_cycles - 1));
  endfunction

  // a valid output is held with its data unchanged until it is taken
  function automatic void watch_stability();
    if (!core_rst_n)
      return;
    for (int k = 0; k < LANES; k++)
      if (lane_waiting[k] && !(lane_req_valid[k] && lane_req_data[128*k +: 128] == lane_waiting_data[k]))
        fail($sformatf("lane %0d request %h changed before it was taken", k, lane_waiting_data[k]));
    for (int h = 0; h < HOSTS; h++)
      if (host_waiting[h] && !(host_cpl_valid[h] && host_cpl_data[96*h +: 96] == host_waiting_data[h]))
        fail($sformatf("host %0d completion %h changed before it was taken", h, host_waiting_data[h]));
  endfunction

  function automatic void remember_outputs();
    for (int k = 0; k < LANES; k++) begin
      lane_waiting[k] = core_rst_n && lane_req_valid[k] && !lane_req_ready[k];
      lane_waiting_data[k] = lane_req_data[128*k +: 128];
    end
    for (int h = 0; h < HOSTS; h++) begin
      host_waiting[h] = core_rst_n && host_cpl_valid[h] && !host_cpl_ready[h];
      host_waiting_data[h] = host_cpl_data[96*h +: 96];
    end
    if (lane_req_valid != 4'b0 || host_cpl_valid != 8'b0)
      output_activity++;
  endfunction

  // The model zeroes its tables before this cycle's acceptances, since a request
  // accepted once the run has ended sees the zeroed tables.
  function automatic void watch_bist();
    if (mbist_done && !mbist_done_seen) begin
      bist_done_cycle = cycle;
      traffic_at_bist_done = last_traffic_cycle;
      no_accept_after = -1;
      model.bist_done();
    end
    mbist_done_seen = mbist_done;
  endfunction

  function automatic void take_host_requests();
    for (int h = 0; h < HOSTS; h++)
      if (host_req_valid[h] && host_req_ready[h]) begin
        void'(model.accept(h, host_req_data[128*h +: 128]));
        host_presenting[h] = 1'b0;
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
        if (no_accept_after >= 0 && cycle > no_accept_after)
          fail($sformatf("host %0d request accepted after the BIST start", h));
      end
  endfunction

  function automatic void take_lane_requests();
    for (int k = 0; k < LANES; k++)
      if (lane_req_valid[k] && lane_req_ready[k]) begin
        request_record r;
        r = model.lane_request(k, lane_req_data[128*k +: 128]);
        last_traffic_cycle = cycle;
        lane_forwards[k]++;
        if (k == order_lane)
          lane_host_order.push_back(int'(lane_req_data[128*k + 53 +: 3]));
        if (count_window)
          window_requests++;
        if (r != null) begin
          if (r.write) begin
            page_write_forwards[r.device_page]++;
          end else begin
            page_read_forwards[r.device_page]++;
            endpoint_schedule(k, lane_req_data[128*k +: 128]);
          end
          if (measure_latency) begin
            $display("latency: %s reached lane %0d after %0d cycles", r.describe(), k, cycle - r.accept_cycle);
            if (cycle - r.accept_cycle > worst_request_latency)
              worst_request_latency = int'(cycle - r.accept_cycle);
            if (latency_awake && cycle - r.accept_cycle > worst_awake_request_latency)
              worst_awake_request_latency = int'(cycle - r.accept_cycle);
          end
        end
      end
  endfunction

  function automatic void take_lane_completions();
    for (int k = 0; k < LANES; k++)
      if (lane_cpl_valid[k] && lane_cpl_ready[k]) begin
        void'(model.lane_completion(k, lane_cpl_data[96*k +: 96]));
        endpoint_presenting[k] = 1'b0;
        last_traffic_cycle = cycle;
      end
  endfunction

  function automatic void take_host_completions();
    for (int h = 0; h < HOSTS; h++)
      if (host_cpl_valid[h] && host_cpl_ready[h]) begin
        request_record r;
        r = model.host_completion(h, host_cpl_data[96*h +: 96]);
        last_traffic_cycle = cycle;
        host_completions[h]++;
        if (count_window)
          window_completions++;
        if (r != null && measure_latency) begin
          int latency;
          $display("latency: %s completed at cycle %0d, %0d cycles after %s", r.describe(), cycle,
                   r.forwarded ? cycle - r.answer_cycle : cycle - r.accept_cycle, r.forwarded ? "the lane answer" : "acceptance");
          if (r.host_status != SUCCESS) begin
            latency = int'(cycle - r.accept_cycle);
            if (latency > worst_host_error_latency)
              worst_host_error_latency = latency;
          end else if (r.forwarded) begin
            latency = int'(cycle - r.answer_cycle);
            if (latency > worst_completion_latency)
              worst_completion_latency = latency;
          end else begin
            latency = int'(cycle - r.accept_cycle);
            if (latency > worst_lane_error_latency)
              worst_lane_error_latency = latency;
          end
        end
      end
  endfunction

  // AXI4-Lite master: inputs change at the core_clk falling edge after a cfg_clk rising edge
  function automatic longint core_cycles_since(realtime start);
    return longint'(($realtime - start) / period_ns + 0.5);
  endfunction

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] response,
                           input bit [3:0] strobe = 4'hf);
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    int response_delay;
    int waited;
    int answered;
    realtime taken;
    address_done = 1'b0;
    data_done = 1'b0;
    address_delay = axi_skew ? $urandom_range(2) : 0;
    data_delay = axi_skew ? $urandom_range(2) : 0;
    response_delay = axi_skew ? $urandom_range(2) : 0;
    waited = 0;
    answered = 0;
    taken = 0;
    response = ABORTED;
    wait (!axi_write_busy);
    axi_write_busy = 1'b1;
    @(posedge cfg_clk);
    @(negedge core_clk);
    axi_awaddr = address;
    axi_awprot = 3'($urandom);
    axi_awvalid = address_delay == 0;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = data_delay == 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n)
        break;
      if (axi_bvalid && address_done && data_done) begin
        if (answered == 0)
          axi_latency = core_cycles_since(taken);
        answered++;
      end
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        break;
      end
      if (axi_bvalid && !(address_done && data_done))
        fail($sformatf("write response before the write to %h was taken", address));
      if (axi_awvalid && axi_awready) begin
        address_done = 1'b1;
        taken = $realtime;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1'b1;
        taken = $realtime;
      end
      waited++;
      if (waited > 4000)
        fail($sformatf("AXI4-Lite write to %h got no response", address));
      @(negedge core_clk);
      axi_awvalid = !address_done && waited >= address_delay;
      axi_wvalid = !data_done && waited >= data_delay;
      axi_bready = address_done && data_done && (response_delay == 0 || answered > response_delay);
    end
    @(negedge core_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_write_busy = 1'b0;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                          input bit immediate = 1'b0);
    bit address_done;
    int response_delay;
    int waited;
    int answered;
    realtime taken;
    address_done = 1'b0;
    response_delay = axi_skew ? $urandom_range(2) : 0;
    waited = 0;
    answered = 0;
    taken = 0;
    response = ABORTED;
    data = '0;
    wait (!axi_read_busy);
    axi_read_busy = 1'b1;
    if (!immediate) begin
      @(posedge cfg_clk);
      @(negedge core_clk);
    end
    axi_araddr = address;
    axi_arprot = 3'($urandom);
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n)
        break;
      if (axi_rvalid && address_done) begin
        if (answered == 0)
          axi_latency = core_cycles_since(taken);
        answered++;
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      if (axi_rvalid && !address_done)
        fail($sformatf("read data before the read of %h was taken", address));
      if (axi_arvalid && axi_arready) begin
        address_done = 1'b1;
        taken = $realtime;
        axi_ar_count++;
      end
      waited++;
      if (waited > 4000)
        fail($sformatf("AXI4-Lite read of %h got no response", address));
      @(negedge core_clk);
      axi_arvalid = !address_done;
      axi_rready = address_done && (response_delay == 0 || answered > response_delay);
    end
    @(negedge core_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    axi_read_busy = 1'b0;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    bit [1:0] response;
    axi_write(address, data, response, strobe);
    check(response == OKAY, $sformatf("write of %h to %h returned response %0d", data, address, response));
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read of %h returned response %0d", address, response));
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    read_register(address, data);
    check((data & mask) == (value & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h",
                                                       what, address, data, value, mask));
  endtask

  // tables
  function automatic bit [15:0] page_address(int host, int index);
    return 16'h2000 + 16'(host) * 16'h400 + 16'(index) * 16'd4;
  endfunction

  function automatic bit [15:0] owner_address(bit [9:0] page);
    return 16'h4000 + 16'(page[1:0]) * 16'h400 + 16'(page[9:2]) * 16'd4;
  endfunction

  task automatic set_page(int host, int index, bit [31:0] entry);
    write_register(page_address(host, index), entry);
    model.set_page(host, index, entry);
  endtask

  task automatic set_owner(bit [9:0] page, bit [31:0] entry);
    write_register(owner_address(page), entry);
    model.set_owner(page, entry);
  endtask

  // waits
  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic bit hosts_quiet();
    for (int h = 0; h < HOSTS; h++)
      if (host_queue[h].size() > 0 || host_presenting[h] || generator_rate[h] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic settle(int open, int limit, string label);
    longint start;
    start = cycle;
    forever begin
      @(negedge core_clk);
      if (hosts_quiet() && model.pending <= open)
        break;
      if (cycle - start > limit) begin
        model.report_pending(10);
        fail($sformatf("%s: requests still open after %0d cycles", label, limit));
      end
    end
  endtask

  task automatic drain(int limit, string label);
    settle(0, limit, label);
    model.check_class_order();
    check(model.mismatches == 0, $sformatf("%s: order check failed", label));
  endtask

  task automatic wait_tables_clean(int limit);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_register(STATUS_REGISTER, status);
      if (status[0])
        break;
      check(cycle - start < limit, "STATUS.tables_clean did not rise");
    end
  endtask

  function automatic void generators_off();
    for (int h = 0; h < HOSTS; h++)
      generator_rate[h] = 0;
  endfunction

  function automatic void clear_generators();
    for (int h = 0; h < HOSTS; h++) begin
      generator_rate[h] = 0;
      generator_pages[h].delete();
      generator_write_pages[h].delete();
      generator_write_percent[h] = 0;
    end
  endfunction

  // resets
  task automatic power_on(bit wait_clean = 1'b1);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    endpoint_reset();
    cycles(2);
    endpoint_reset();
    model.power_reset();
    cycles(6);
    monitor_active = 1'b1;
    mbist_done_seen = mbist_done;
    @(posedge cfg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    if (wait_clean)
      wait_tables_clean(2000);
  endtask

  // Requests may still be taken in cycles f and f+1, so the model drops what is open in the
  // middle of cycle f+2.
  task automatic core_reset(int low_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cycles(2);
    model.drop_open();
    cycles(low_cycles - 2);
    core_rst_n = 1'b1;
    model.advance_epoch();
  endtask

  // reassignment
  task automatic reassign(bit [9:0] page, bit [31:0] entry, bit include_in_flight, bit hold_in_place, output int class_index);
    write_register(REASSIGN_PAGE, 32'(page));
    write_register(REASSIGN_OWNER, entry);
    class_index = model.reassign_start(page, entry, include_in_flight);
    write_register(REASSIGN_CTRL, 32'd1);
    if (hold_in_place) begin
      cycles(HOLD_MARGIN);
      model.settle_class(page, class_index);
    end
  endtask

  task automatic reassign_wait_done(bit [9:0] page, int class_index, int limit);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_register(REASSIGN_STATUS, status);
      if (status[1] && !status[0])
        break;
      check(cycle - start < limit, $sformatf("reassignment of page %h not done after %0d cycles", page, limit));
    end
    model.settle_class(page, class_index);
  endtask

  // BIST
  task automatic wait_bist_done(longint after, int limit);
    longint start;
    start = cycle;
    while (bist_done_cycle < after) begin
      @(negedge core_clk);
      check(cycle - start < limit, $sformatf("BIST not done after %0d cycles", limit));
    end
  endtask

  function automatic bit [19:0] macro_fail_bit(string name);
    for (int h = 0; h < HOSTS; h++)
      if (name == $sformatf("u_host%0d.u_page_table", h))
        return 20'(1) << h;
    for (int k = 0; k < LANES; k++) begin
      if (name == $sformatf("u_lane%0d.u_ownership_table", k))
        return 20'(1) << (8 + k);
      if (name == $sformatf("u_lane%0d.u_replay_queue", k))
        return 20'(1) << (12 + k);
      if (name == $sformatf("u_lane%0d.u_tag_table", k))
        return 20'(1) << (16 + k);
    end
    fail($sformatf("no BIST fail bit known for stuck macro %s", name));
    return 20'b0;
  endfunction

  function automatic bit [19:0] stuck_fail_mask();
    string text;
    string name;
    bit [19:0] mask;
    if (!$value$plusargs("stuck_macro=%s", text))
      return 20'b0;
    mask = 20'b0;
    name = "";
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        mask |= macro_fail_bit(name);
        name = "";
      end else
        name = {name, string'(text[i])};
    return mask;
  endfunction

  // the common read pages: host page 16+k maps to device page 4+k (lane k), readable by all
  task automatic program_shared_reads(int first_host, int last_host);
    for (int k = 0; k < LANES; k++)
      set_owner(device_page(1, k), owner_entry(3'd0, 1'b1, 8'hff));
    for (int h = first_host; h <= last_host; h++)
      for (int k = 0; k < LANES; k++)
        set_page(h, 16 + k, page_entry(device_page(1, k), 1'b1, 1'b0, 1'b1));
  endtask

  function automatic void shared_read_generators(int rate);
    for (int h = 0; h < HOSTS; h++) begin
      generator_pages[h].delete();
      for (int k = 0; k < LANES; k++)
        generator_pages[h].push_back(16 + k);
      generator_rate[h] = rate;
    end
  endfunction

  task automatic run_workload();
    longint start;
    power_on();

    // two device pages per lane, eight window pages per host
    for (int j = 0; j < 2; j++)
      for (int k = 0; k < LANES; k++)
        set_owner(device_page(2 + j, k), owner_entry(3'd0, 1'b1, 8'hff));
    for (int h = 0; h < HOSTS; h++) begin
      generator_pages[h].delete();
      for (int i = 0; i < 8; i++) begin
        int page;
        page = (37 * i + 11 * h + 5) % 256;
        set_page(h, page, page_entry(device_page(2 + (i + h) % 2, i % 4), 1'b1, 1'b0, 1'b1));
        generator_pages[h].push_back(page);
      end
    end

    endpoint_delay_min = 2;
    endpoint_delay_max = 6;
    for (int h = 0; h < HOSTS; h++)
      generator_rate[h] = 100;
    cycles(1000);

    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    start = cycle;
    window_requests = 0;
    window_completions = 0;
    count_window = 1'b1;
    cycles(4000);
    count_window = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE req_per_kcycle %0d", window_requests * 1000 / (cycle - start));
    $display("FIGURE cpl_per_kcycle %0d", window_completions * 1000 / (cycle - start));

    generators_off();
    drain(2000, "workload");
  endtask

  task automatic latency_read(int host, int page);
    send(host, read_request(page, $urandom_range(511)));
    drain(200, $sformatf("single read of host %0d", host));
  endtask

  task automatic latency_tables();
    program_shared_reads(0, HOSTS - 1);
    set_owner(device_page(3, 1), owner_entry(3'd0, 1'b1, 8'h00));
    set_page(0, 40, page_entry(device_page(3, 1), 1'b1, 1'b1, 1'b1));
    for (int k = 0; k < LANES; k++) begin
      set_owner(device_page(2, k), owner_entry(3'd0, 1'b1, 8'hff));
      set_page(7, 24 + k, page_entry(device_page(2, k), 1'b1, 1'b0, 1'b1));
    end
  endtask

  // single reads while a withheld read of host 7 keeps every lane awake
  task automatic awake_reads(bit with_errors);
    measure_latency = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      endpoint_hold[device_page(2, k)] = 1'b1;
      send(7, read_request(24 + k, 0));
    end
    settle(LANES, 200, "withheld reads");
    cycles(20);
    expect_register(CLOCK_STATUS, 32'hf00, 32'hf00, "lanes awake with a read outstanding");
    measure_latency = 1'b1;
    latency_awake = 1'b1;
    for (int i = 0; i < 12; i++) begin
      send(i % 3, read_request(16 + i % 4, i));
      settle(LANES, 200, "single read to an awake lane");
    end
    for (int i = 0; i < 4 && with_errors; i++) begin
      send(0, read_request(200, 3));
      settle(LANES, 200, "host error");
      send(0, read_request(40, 2));
      settle(LANES, 200, "lane error");
    end
    latency_awake = 1'b0;
    measure_latency = 1'b0;
    for (int k = 0; k < LANES; k++)
      endpoint_hold[device_page(2, k)] = 1'b0;
    drain(200, "withheld reads");
  endtask

  task automatic run_latency();
    power_on();
    latency_tables();

    // every host and lane woken from sleep
    measure_latency = 1'b1;
    for (int h = 0; h < HOSTS; h++) begin
      cycles(25);
      expect_register(CLOCK_STATUS, 32'hfff, 32'h0, "gates closed after 25 idle cycles");
      latency_read(h, 16 + h % 4);
    end

    awake_reads(1'b0);

    // a lane idle for 100 cycles while another lane is busy
    measure_latency = 1'b1;
    generator_pages[1].delete();
    generator_pages[1].push_back(16);
    generator_rate[1] = 50;
    cycles(100);
    send(2, read_request(19, 7));
    cycles(50);
    generators_off();
    drain(300, "idle lane woken");
    measure_latency = 1'b0;

    $display("FIGURE req_latency_cycles %0d", worst_request_latency);
    $display("FIGURE cpl_latency_cycles %0d", worst_completion_latency);
    check(worst_request_latency <= REQUEST_LATENCY_LIMIT, "request latency above the limit of 8 cycles");
    check(worst_completion_latency <= COMPLETION_LATENCY_LIMIT, "completion latency above the limit of 6 cycles");
    check(worst_request_latency <= 7, "request later than n+7 after acceptance");
  endtask

  // Reads of hosts 0 and 2 answered in successive cycles meet refused reads of hosts 1 and 3
  // in the completion queue of lane 3. Each completion goes to its own host, which takes it at
  // once, so none may take longer than on the uncontended path. The offset between the pairs is
  // swept, since the cycle in which they meet is not seen at the ports.
  task automatic lane_completion_pairs();
    set_owner(device_page(3, 3), owner_entry(3'd0, 1'b1, 8'h00));
    set_page(1, 41, page_entry(device_page(3, 3), 1'b1, 1'b0, 1'b1));
    set_page(3, 41, page_entry(device_page(3, 3), 1'b1, 1'b0, 1'b1));

    // withheld reads keep lane 3 and hosts 0 to 3 awake
    endpoint_hold[device_page(2, 3)] = 1'b1;
    endpoint_hold[device_page(1, 0)] = 1'b1;
    send(7, read_request(27, 0));
    for (int h = 0; h < 4; h++)
      send(h, read_request(16, h));
    settle(5, 200, "withheld reads on lanes 0 and 3");
    cycles(20);

    endpoint_delay_min = 2;
    endpoint_delay_max = 2;
    measure_latency = 1'b1;
    for (int offset = 2; offset < 18; offset++) begin
      send(0, read_request(19, offset));
      cycles(1);
      send(2, read_request(19, offset));
      cycles(offset - 1);
      send(1, read_request(41, offset));
      cycles(1);
      send(3, read_request(41, offset));
      settle(5, 200, "completion pairs on lane 3");
      cycles(4);
    end
    measure_latency = 1'b0;
    endpoint_delay_max = 6;
    endpoint_hold[device_page(2, 3)] = 1'b0;
    endpoint_hold[device_page(1, 0)] = 1'b0;
    drain(200, "withheld reads on lanes 0 and 3");
  endtask

  // the cycle counts that the interface document gives for the uncontended paths
  task automatic run_timing();
    power_on();
    latency_tables();
    awake_reads(1'b1);
    lane_completion_pairs();
    $display("FIGURE awake_req_latency_cycles %0d", worst_awake_request_latency);
    $display("FIGURE awake_cpl_latency_cycles %0d", worst_completion_latency);
    $display("FIGURE host_error_latency_cycles %0d", worst_host_error_latency);
    $display("FIGURE lane_error_latency_cycles %0d", worst_lane_error_latency);
    check(worst_awake_request_latency <= 6, "request to an awake lane later than n+6");
    check(worst_completion_latency <= 5, "completion to a host with a read outstanding later than n+5");
    check(worst_host_error_latency <= 5, "host error completion later than n+5");
    check(worst_lane_error_latency <= 8, "lane error completion later than n+8");
  endtask

  // Every controller runs the checkerboard and then the solid background over one shape before
  // it moves on to the next (256x32 from operation cycle 0, 64x256 from 5,120 and 64x64 from
  // 6,400), and a stuck read bit fails the first read of the word after M0 has written it.
  // A sampled fail flag is judged only outside a margin that covers the sampling delay.
  function automatic void check_fail_flags(longint march, bit [19:0] expected, longint sample_cycles[$],
                                           bit [19:0] sample_flags[$]);
    localparam int MARGIN = 24;
    for (int i = 0; i < sample_cycles.size(); i++)
      for (int b = 0; b < 20; b++) begin
        longint operation;
        int first;
        int words;
        operation = sample_cycles[i] - march;
        first = b < 12 ? 0 : b < 16 ? 5120 : 6400;
        words = b < 12 ? 256 : 64;
        if (!expected[b] || operation < first - MARGIN)
          check(!sample_flags[i][b], $sformatf("BIST_FAIL bit %0d set %0d cycles into the run", b, operation));
        else if (operation > first + words + MARGIN)
          check(sample_flags[i][b], $sformatf("BIST_FAIL bit %0d clear %0d cycles into the run", b, operation));
      end
  endfunction

  task automatic run_mbist();
    bit [19:0] expected;
    bit [31:0] value;
    longint sample_cycles[$];
    bit [19:0] sample_flags[$];
    bit [1:0] response;
    longint start;
    longint activity;
    int length;
    expected = stuck_fail_mask();

    // The run reads back and uses host 0's page table and lane 0's ownership and tag tables, where
    // a stuck bit would fail the table and request checks instead of the BIST ones.
    check((expected & 20'h10101) == 20'b0, "a stuck macro carries the run's own traffic (host 0 page table, lane 0 ownership or tag table)");

    power_on();
    set_page(0, 16, page_entry(device_page(1, 0), 1'b1, 1'b0, 1'b1));

    @(negedge core_clk);
    mbist_mode = 1'b1;
    cycles(10);
    mbist_start = 1'b1;
    start = cycle + 1;
    activity = output_activity;
    cycles(200);
    mbist_start = 1'b0;

    // a table access while the run goes on is refused
    axi_read(page_address(0, 16), value, response);
    check(response == SLVERR, $sformatf("page-table read during BIST returned response %0d", response));
    axi_write(page_address(0, 17), 32'h1234, response);
    check(response == SLVERR, $sformatf("page-table write during BIST returned response %0d", response));
    expect_register(BIST_STATUS, 32'h3, 32'h1, "BIST_STATUS during the run");

    wait_bist_done(start, 30000);
    length = int'(bist_done_cycle - start);
    $display("FIGURE mbist_cycles %0d", length);
    check(output_activity == activity, "host or lane output active during BIST with idle hosts");
    check(length < BIST_LIMIT, $sformatf("BIST run of %0d cycles", length));

    cycles(20);
    check(mbist_done == 1'b1, "mbist_done fell before the next start");
    check(mbist_fail == (expected != 0), $sformatf("mbist_fail %b with expected fail bits %h", mbist_fail, expected));
    expect_register(BIST_FAIL, 32'hfffff, 32'(expected), "BIST_FAIL");
    expect_register(BIST_STATUS, 32'h7, {29'b0, expected != 0, 2'b10}, "BIST_STATUS after the run");
    read_register(BIST_CYCLES, value);
    check(value > 0 && value <= length, $sformatf("BIST_CYCLES %0d against %0d measured", value, length));

    // the run leaves every table zero
    @(negedge core_clk);
    mbist_mode = 1'b0;
    cycles(10);
    expect_register(page_address(0, 16), 32'hffffffff, 32'h0, "page-table entry after BIST");
    expect_register(owner_address(device_page(1, 0)), 32'hffffffff, 32'h0, "ownership entry after BIST");
    send(0, read_request(16, 9));
    drain(200, "request after BIST");
    set_owner(device_page(1, 0), owner_entry(3'd0, 1'b1, 8'hff));
    set_page(0, 16, page_entry(device_page(1, 0), 1'b1, 1'b0, 1'b1));
    send(0, read_request(16, 10));
    drain(200, "request after rewriting the tables");

    // mbist_start does nothing outside the mbist mode
    @(negedge core_clk);
    mbist_start = 1'b1;
    cycles(20);
    mbist_start = 1'b0;
    expect_register(BIST_STATUS, 32'h1, 32'h0, "BIST_STATUS after mbist_start in the functional mode");
    send(0, read_request(16, 11));
    drain(200, "request after mbist_start in the functional mode");

    // a second run started over AXI4-Lite clears mbist_done until it ends
    start = cycle;
    write_register(BIST_CTRL, 32'd1);
    cycles(20);
    check(mbist_done == 1'b0, "mbist_done still high after the next start");
    expect_register(BIST_STATUS, 32'h3, 32'h1, "BIST_STATUS during the second run");
    while (bist_done_cycle < start) begin
      read_register(BIST_FAIL, value);
      sample_cycles.push_back(cycle);
      sample_flags.push_back(value[19:0]);
      check(cycle - start < 30000, "BIST not done after 30000 cycles");
    end
    check_fail_flags(bist_done_cycle - MARCH_TO_DONE, expected, sample_cycles, sample_flags);
    check(bist_done_cycle - start < BIST_LIMIT, $sformatf("second BIST run of %0d cycles", bist_done_cycle - start));
    expect_register(BIST_FAIL, 32'hfffff, 32'(expected), "BIST_FAIL after the second run");
    check(mbist_fail == (expected != 0), "mbist_fail after the second run");
    send(0, read_request(16, 12));
    drain(200, "request after the second run");

    // a core reset ends mbist_done
    core_reset(6);
    cycles(6);
    check(mbist_done == 1'b0, "mbist_done still high after a core reset");
  endtask

  task automatic run_bist_traffic();
    bit [31:0] value;
    bit [1:0] response;
    bit [9:0] held_page;
    int class_index;
    longint start;
    power_on();

    // a posted write waits at a stalled lane while BIST is started
    set_owner(device_page(10, 1), owner_entry(3'd2, 1'b1, 8'hff));
    set_page(2, 1, page_entry(device_page(10, 1), 1'b1, 1'b1, 1'b1));
    lane_ready_percent[1] = 0;
    send(2, write_request(1, 5, 64'h0123_4567_89ab_cdef, 8'hf0));
    send(2, read_request(1, 6));
    send(2, write_request(1, 7, 64'hfedc_ba98_7654_3210, 8'h0f));
    cycles(30);
    check(lane_req_valid[1] == 1'b1, "the write does not wait at lane 1");
    start = cycle;
    write_register(BIST_CTRL, 32'd1);
    expect_register(BIST_STATUS, 32'h3, 32'h1, "BIST waiting for the write");
    axi_read(page_address(2, 1), value, response);
    check(response == SLVERR, $sformatf("table read while BIST waits to start returned response %0d", response));
    cycles(200);
    check(bist_done_cycle < start, "BIST ran while a write waited at lane 1");
    check(lane_req_valid[1] == 1'b1, "the waiting write left lane 1 with lane_req_ready low");
    lane_ready_percent[1] = 100;
    wait_bist_done(start, 25000);
    read_register(BIST_CYCLES, value);
    check(bist_done_cycle - longint'(value) + 2 >= traffic_at_bist_done,
          $sformatf("March started at cycle %0d before the traffic ended at cycle %0d",
                    bist_done_cycle - longint'(value), traffic_at_bist_done));
    expect_register(BIST_FAIL, 32'hfffff, 32'h0, "BIST_FAIL after the run with a waiting write");
    drain(200, "requests before BIST");
    send(2, read_request(1, 8));
    drain(200, "request after BIST");

    // BIST under traffic with a page held by a reassignment
    program_shared_reads(0, HOSTS - 1);
    held_page = device_page(12, 2);
    set_owner(held_page, owner_entry(3'd0, 1'b1, 8'hff));
    set_page(0, 8, page_entry(held_page, 1'b1, 1'b1, 1'b1));
    set_page(1, 8, page_entry(held_page, 1'b1, 1'b1, 1'b1));
    endpoint_delay_min = 2;
    endpoint_delay_max = 10;
    shared_read_generators(60);
    cycles(100);

    endpoint_hold[held_page] = 1'b1;
    send(1, read_request(8, 1));
    cycles(20);
    reassign(held_page, owner_entry(3'd1, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
    for (int i = 0; i < 4; i++) begin
      send(0, write_request(8, 16 + i, {32'h0, 32'(i)}, 8'hff));
      send(1, write_request(8, 32 + i, {32'h1, 32'(i)}, 8'hff));
    end
    send(0, read_request(8, 2));
    cycles(50);

    host_ready_percent[3] = 0;
    write_register(BIST_CTRL, 32'd1);
    start = cycle;
    no_accept_after = cycle + 3;
    cycles(300);
    check(bist_done_cycle < start, "BIST ran while a read was outstanding");
    expect_register(BIST_STATUS, 32'h3, 32'h1, "BIST waiting for the held page");
    endpoint_hold[held_page] = 1'b0;
    cycles(200);
    check(bist_done_cycle < start, "BIST ran while host 3 had completions to take");
    host_ready_percent[3] = 100;
    wait_bist_done(start, 25000);
    read_register(BIST_CYCLES, value);
    check(bist_done_cycle - longint'(value) + 2 >= traffic_at_bist_done,
          $sformatf("March started at cycle %0d before the traffic ended at cycle %0d",
                    bist_done_cycle - longint'(value), traffic_at_bist_done));
    expect_register(BIST_FAIL, 32'hfffff, 32'h0, "BIST_FAIL after the run under traffic");
    expect_register(REASSIGN_STATUS, 32'h3, 32'h2, "reassignment finished before BIST");

    // every request after the run gets INVALID until the tables are written again
    cycles(200);
    generators_off();
    drain(1000, "requests after BIST");
    set_owner(device_page(1, 0), owner_entry(3'd0, 1'b1, 8'hff));
    set_page(3, 16, page_entry(device_page(1, 0), 1'b1, 1'b0, 1'b1));
    send(3, read_request(16, 4));
    send(4, read_request(16, 4));
    drain(200, "requests after rewriting one entry");
  endtask

  task automatic run_reassign();
    longint release_cycle;
    bit [9:0] page;
    bit [9:0] other;
    bit [9:0] second;
    bit [31:0] entry_a;
    bit [31:0] entry_b;
    int class_index;
    power_on();

    page = device_page(5, 2);
    other = device_page(6, 2);
    second = device_page(7, 2);
    set_owner(page, owner_entry(3'd0, 1'b1, 8'hff));
    set_owner(other, owner_entry(3'd0, 1'b1, 8'hff));
    set_owner(second, owner_entry(3'd0, 1'b1, 8'hff));
    for (int h = 0; h < HOSTS; h++) begin
      set_page(h, 10, page_entry(page, 1'b1, 1'b1, 1'b1));
      set_page(h, 11, page_entry(other, 1'b1, 1'b1, 1'b1));
      set_page(h, 12, page_entry(second, 1'b1, 1'b1, 1'b1));
    end

    // a full replay queue: eight hosts write to the held page, then release
    endpoint_hold[page] = 1'b1;
    send(0, read_request(10, 0));
    cycles(20);
    reassign(page, owner_entry(3'd5, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
    for (int j = 0; j < 16; j++)
      for (int h = 0; h < HOSTS; h++) begin
        send(h, write_request(10, 16 * h + j, {8'(h), 24'h0, 32'(j)}, 8'hff));
        if ((h == 1 || h == 3) && j % 3 == 0)
          send(h, read_request(11, j));
      end
    cycles(100);
    lane_ready_percent[2] = 0;
    cycles(100);
    lane_ready_percent[2] = 100;
    cycles(200);
    expect_register(REASSIGN_STATUS, 32'h3, 32'h1, "reassignment waiting for the held read");
    check(page_write_forwards[page] == 0, "a write to the held page left the lane before the release");
    check(!hosts_quiet(), "the hosts never stopped behind the full replay queue");
    release_cycle = cycle;
    endpoint_hold[page] = 1'b0;
    cycles(20);
    lane_ready_percent[2] = 0;
    cycles(30);
    lane_ready_percent[2] = 100;
    reassign_wait_done(page, class_index, 3000);
    drain(3000, "full replay queue");
    $display("full replay queue drained %0d cycles after the release", cycle - release_cycle);
    check(cycle - release_cycle < 600, "the lane stalled while it replayed the full queue");
    check(page_write_forwards[page] == 16, $sformatf("%0d writes to the held page left the lane, expected 16",
                                                     page_write_forwards[page]));

    // a hold that starts while requests to the page are in flight, and releases under traffic
    entry_a = owner_entry(3'd4, 1'b1, 8'hff);
    entry_b = owner_entry(3'd6, 1'b1, 8'hf7);
    set_owner(page, entry_a);
    endpoint_delay_min = 10;
    endpoint_delay_max = 40;
    generator_pages[3].push_back(10);
    generator_rate[3] = 30;
    for (int h = 4; h <= 6; h += 2) begin
      generator_pages[h].push_back(11);
      generator_write_pages[h].push_back(10);
      generator_write_percent[h] = 50;
      generator_rate[h] = 20;
    end
    for (int trial = 0; trial < 16; trial++) begin
      cycles(20 + 3 * trial);
      reassign(page, trial % 2 == 0 ? entry_b : entry_a, 1'b1, 1'b0, class_index);
      reassign_wait_done(page, class_index, 5000);
      cycles(40);
    end
    generators_off();
    drain(3000, "hold and release under traffic");
    clear_generators();
    endpoint_delay_min = 2;
    endpoint_delay_max = 6;

    // two reassignments in a row, the second started while held requests are queued
    endpoint_hold[second] = 1'b1;
    send(0, read_request(12, 0));
    cycles(20);
    reassign(second, owner_entry(3'd1, 1'b1, 8'hfe), 1'b1, 1'b1, class_index);
    for (int j = 0; j < 5; j++)
      for (int h = 0; h < HOSTS; h++)
        send(h, j % 2 == 0 ? write_request(12, 8 * h + j, {8'(h), 56'(j)}, 8'hff) : read_request(12, 8 * h + j));
    cycles(100);
    lane_ready_percent[2] = 0;
    endpoint_hold[second] = 1'b0;
    reassign_wait_done(second, class_index, 2000);
    reassign(second, owner_entry(3'd2, 1'b1, 8'hfd), 1'b0, 1'b0, class_index);
    expect_register(REASSIGN_STATUS, 32'h7, 32'h1, "second reassignment waiting");
    for (int j = 0; j < 3; j++)
      for (int h = 0; h < HOSTS; h++)
        send(h, j % 2 == 0 ? write_request(12, 64 + 8 * h + j, {8'(h), 56'(j)}, 8'hff) : read_request(12, 64 + 8 * h + j));
    cycles(100);
    endpoint_delay_min = 20;
    endpoint_delay_max = 60;
    lane_ready_percent[2] = 100;
    reassign_wait_done(second, class_index, 3000);
    drain(2000, "second reassignment");
    endpoint_delay_min = 2;
    endpoint_delay_max = 6;
    for (int h = 0; h < HOSTS; h++)
      send(h, write_request(12, 200 + h, 64'(h), 8'hff));
    drain(300, "writes after the second reassignment");

    // a reassignment does not wait for a request to another page stuck at the lane output
    set_owner(device_page(40, 2), owner_entry(3'd1, 1'b1, 8'hff));
    set_page(1, 100, page_entry(device_page(40, 2), 1'b1, 1'b1, 1'b1));
    set_owner(device_page(41, 2), owner_entry(3'd0, 1'b1, 8'hff));
    lane_ready_percent[2] = 0;
    send(1, write_request(100, 0, 64'h40, 8'hff));
    cycles(30);
    check(lane_req_valid[2] == 1'b1, "the write does not wait at lane 2");
    reassign(device_page(41, 2), owner_entry(3'd0, 1'b1, 8'h7f), 1'b1, 1'b0, class_index);
    cycles(100);
    expect_register(REASSIGN_STATUS, 32'h3, 32'h2,
                    "reassignment of a page with nothing outstanding while another page stalls the lane output");
    model.settle_class(device_page(41, 2), class_index);
    lane_ready_percent[2] = 100;
    drain(200, "write that stalled the lane output");

    successive_moves(2, 130);
    successive_moves(3, 160);
    move_behind_output();
    reassign_cases();
    for (int k = 0; k < LANES; k++)
      full_filter(k);
  endtask

  // More moves on one lane than the filter has entries. Each move is released with the lane
  // output stopped, so that its replay is still queued when the next move starts.
  task automatic successive_moves(int lane, int first);
    localparam int MOVES = 12;
    bit [9:0] page;
    int class_index;
    for (int i = 0; i < MOVES; i++) begin
      set_owner(device_page(100 + i, lane), owner_entry(3'd0, 1'b1, 8'hff));
      for (int h = 0; h < 4; h++)
        set_page(h, first + i, page_entry(device_page(100 + i, lane), 1'b1, 1'b1, 1'b1));
    end

    endpoint_hold[device_page(100, lane)] = 1'b1;
    send(2, read_request(first, 0));
    settle(1, 200, "read keeping the first hold");
    for (int i = 0; i < MOVES; i++) begin
      int neighbour;
      longint answered;
      page = device_page(100 + i, lane);
      reassign(page, owner_entry(3'd3, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
      lane_ready_percent[lane] = 100;
      send(3, write_request(first + i, 1, 64'(i), 8'hff));
      send(0, write_request(first + i, 2, 64'(i), 8'hff));
      send(2, read_request(first + i, 3));
      send(3, write_request(first + i, 4, 64'(i), 8'hff));

      // the page differing in index bit 1 is not held
      neighbour = ((100 + i) ^ 2) - 100;
      answered = host_completions[1];
      send(1, read_request(first + neighbour, i));
      cycles(40);
      check(host_completions[1] == answered + 1,
            $sformatf("read to page %h waited while page %h was held", device_page(100 + neighbour, lane), page));
      expect_register(REASSIGN_STATUS, 32'h3, 32'h1, "move held by a withheld read");

      // next hold, then release
      if (i + 1 < MOVES) begin
        endpoint_hold[device_page(101 + i, lane)] = 1'b1;
        send(2, read_request(first + 1 + i, 0));
        cycles(20);
      end
      lane_ready_percent[lane] = 0;
      endpoint_hold[page] = 1'b0;
      reassign_wait_done(page, class_index, 1000);
    end
    lane_ready_percent[lane] = 100;
    drain(1000, "successive moves");
  endtask

  task automatic wait_read_forwarded(bit [9:0] page, int limit, string what);
    longint start;
    start = cycle;
    while (page_read_forwards[page] == 0) begin
      check(cycle - start < limit, what);
      @(negedge core_clk);
    end
  endtask

  // Every filter entry of a lane in use. The first move is held while a long queue of writes
  // builds up behind it, and each later move is released with the lane output stopped, so the
  // replays of the earlier pages still wait when the next move takes an entry. Each moved page
  // has index bit 1 clear, and the neighbour of the seventh has it set.
  task automatic full_filter(int lane);
    localparam int BACKLOG = 52;
    bit [9:0] page[FILTER_ENTRIES + 1];
    int window[FILTER_ENTRIES + 1];
    int class_index[FILTER_ENTRIES + 1];
    bit [9:0] neighbour;
    int neighbour_window;
    longint answered;
    longint refused;

    for (int i = 0; i <= FILTER_ENTRIES; i++) begin
      page[i] = device_page(192 + 4 * i, lane);
      window[i] = 180 + 9 * lane + i;
      set_owner(page[i], owner_entry(3'd0, 1'b1, 8'hff));
      for (int h = 1; h <= 2; h++)
        set_page(h, window[i], page_entry(page[i], 1'b1, 1'b1, 1'b1));
    end
    neighbour = device_page(192 + 4 * (FILTER_ENTRIES - 2) + 2, lane);
    neighbour_window = 220 + lane;
    set_owner(neighbour, owner_entry(3'd0, 1'b1, 8'hff));
    set_page(3, neighbour_window, page_entry(neighbour, 1'b1, 1'b1, 1'b1));

    // first move and its queue
    endpoint_hold[page[0]] = 1'b1;
    send(2, read_request(window[0], 0));
    settle(1, 200, "read keeping the first hold");
    reassign(page[0], owner_entry(3'd1, 1'b1, 8'hff), 1'b1, 1'b1, class_index[0]);
    refused = host_completions[1];
    for (int j = 0; j < BACKLOG; j++)
      send(1, write_request(window[0], j, 64'(j), 8'hff));
    endpoint_hold[page[1]] = 1'b1;
    send(2, read_request(window[1], 0));
    cycles(BACKLOG + 30);

    for (int i = 1; i <= FILTER_ENTRIES; i++) begin
      // release with the lane output stopped
      lane_ready_percent[lane] = 0;
      cycles(8);
      check(page_write_forwards[page[i - 1]] == 0 && host_completions[1] == refused,
            $sformatf("a write to page %h left lane %0d or was refused before its move released it", page[i - 1], lane));
      endpoint_hold[page[i - 1]] = 1'b0;
      reassign_wait_done(page[i - 1], class_index[i - 1], 1000);
      if (i == FILTER_ENTRIES)
        break;

      // next move, one held write, and the withheld read for the move after it
      reassign(page[i], owner_entry(3'd1, 1'b1, 8'hff), 1'b1, 1'b1, class_index[i]);
      refused = host_completions[1];
      send(1, write_request(window[i], 0, 64'(i), 8'hff));
      if (i + 1 < FILTER_ENTRIES) begin
        endpoint_hold[page[i + 1]] = 1'b1;
        send(2, read_request(window[i + 1], 0));
      end
      if (i == FILTER_ENTRIES - 2) begin
        answered = host_completions[3];
        send(3, read_request(neighbour_window, 0));
      end
      cycles(8);
      lane_ready_percent[lane] = 100;
      if (i + 1 < FILTER_ENTRIES)
        wait_read_forwarded(page[i + 1], 40, $sformatf("read to page %h did not leave lane %0d", page[i + 1], lane));
      if (i == FILTER_ENTRIES - 2)
        wait_read_forwarded(neighbour, 40, $sformatf("read to page %h waited while page %h was held", neighbour, page[i]));
      cycles(3);
    end

    // one move more than the filter has entries waits
    reassign(page[FILTER_ENTRIES], owner_entry(3'd1, 1'b1, 8'hff), 1'b1, 1'b0, class_index[FILTER_ENTRIES]);
    cycles(100);
    expect_register(REASSIGN_STATUS, 32'h3, 32'h1, "move waiting for a filter entry");
    check(host_completions[3] == answered + 1, $sformatf("read to page %h was not answered", neighbour));
    lane_ready_percent[lane] = 100;
    reassign_wait_done(page[FILTER_ENTRIES], class_index[FILTER_ENTRIES], 2000);
    drain(2000, "full filter");
    for (int i = 0; i < FILTER_ENTRIES; i++)
      check(page_write_forwards[page[i]] == (i == 0 ? BACKLOG : 1),
            $sformatf("%0d writes to page %h left lane %0d", page_write_forwards[page[i]], page[i], lane));
  endtask

  // two writes wait in the output register and the spare entry of a stopped lane
  task automatic move_behind_output();
    bit [9:0] page;
    bit [9:0] other;
    int class_index;
    longint forwarded;
    page = device_page(120, 3);
    other = device_page(121, 3);
    set_owner(page, owner_entry(3'd0, 1'b1, 8'hff));
    set_owner(other, owner_entry(3'd0, 1'b1, 8'hff));
    set_page(0, 150, page_entry(page, 1'b1, 1'b1, 1'b1));
    set_page(0, 151, page_entry(other, 1'b1, 1'b1, 1'b1));

    // both to another page: the move does not wait
    lane_ready_percent[3] = 0;
    send(0, write_request(151, 1, 64'h1, 8'hff));
    send(0, write_request(151, 2, 64'h2, 8'hff));
    cycles(30);
    check(lane_req_valid[3] == 1'b1, "the writes to another page do not wait at lane 3");
    reassign(page, owner_entry(3'd0, 1'b1, 8'h7f), 1'b1, 1'b0, class_index);
    cycles(100);
    expect_register(REASSIGN_STATUS, 32'h3, 32'h2, "move with writes to another page at the lane output");
    model.settle_class(page, class_index);
    lane_ready_percent[3] = 100;
    drain(300, "writes to another page at the lane output");

    // three to another page, and one leaves before the move: it still does not wait
    lane_ready_percent[3] = 0;
    forwarded = lane_forwards[3];
    send(0, write_request(151, 3, 64'h3, 8'hff));
    send(0, write_request(151, 4, 64'h4, 8'hff));
    send(0, write_request(151, 5, 64'h5, 8'hff));
    cycles(30);
    lane_ready_percent[3] = 100;
    cycles(1);
    lane_ready_percent[3] = 0;
    cycles(10);
    check(lane_forwards[3] == forwarded + 1 && lane_req_valid[3] == 1'b1,
          $sformatf("%0d writes left lane 3 in one cycle of lane_req_ready, expected one", lane_forwards[3] - forwarded));
    reassign(page, owner_entry(3'd0, 1'b1, 8'hbf), 1'b1, 1'b0, class_index);
    cycles(100);
    expect_register(REASSIGN_STATUS, 32'h3, 32'h2, "move with writes to another page moving through the lane output");
    model.settle_class(page, class_index);
    lane_ready_percent[3] = 100;
    drain(300, "writes to another page moving through the lane output");

    // both to the moved page: the move waits until they leave
    lane_ready_percent[3] = 0;
    send(0, write_request(150, 1, 64'h1, 8'hff));
    send(0, write_request(150, 2, 64'h2, 8'hff));
    cycles(30);
    check(lane_req_valid[3] == 1'b1, "the writes do not wait at lane 3");
    reassign(page, owner_entry(3'd1, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
    send(0, write_request(150, 3, 64'h3, 8'hff));
    cycles(60);
    expect_register(REASSIGN_STATUS, 32'h3, 32'h1, "move with older writes at the lane output");
    lane_ready_percent[3] = 100;
    reassign_wait_done(page, class_index, 500);
    drain(300, "move behind the lane output");
    check(page_write_forwards[page] == 2, $sformatf("%0d writes to page %h left lane 3, expected the two older ones",
                                                    page_write_forwards[page], page));
  endtask

  // starts a reassignment and sends a request a given number of cycles after the start is
  // written, or before it for a negative delay
  task automatic reassign_and_send(bit [9:0] page, bit [31:0] entry, int delay, int host, bit [127:0] request,
                                   output int class_index);
    write_register(REASSIGN_PAGE, 32'(page));
    write_register(REASSIGN_OWNER, entry);
    class_index = model.reassign_start(page, entry, 1'b1);
    if (delay < 0) begin
      send(host, request);
      cycles(-delay);
    end
    fork
      write_register(REASSIGN_CTRL, 32'd1);
      begin
        cycles(delay < 0 ? 0 : delay);
        if (delay >= 0)
          send(host, request);
      end
    join
  endtask

  // The cycle in which a hold, an ownership write or a release takes effect is not seen at
  // the ports, so each case is repeated with its critical request at every offset of a window.
  // Each case takes fresh device pages, since the model numbers at most 64 ownership entries a page.
  task automatic case_pages(int section, output bit [9:0] page, output bit [9:0] other, output bit [9:0] third);
    page = device_page(60 + 3 * section, 1);
    other = device_page(61 + 3 * section, 1);
    third = device_page(62 + 3 * section, 1);
    for (int h = 0; h < HOSTS; h++) begin
      set_page(h, 60, page_entry(page, 1'b1, 1'b1, 1'b1));
      set_page(h, 61, page_entry(other, 1'b1, 1'b1, 1'b1));
      set_page(h, 62, page_entry(third, 1'b1, 1'b1, 1'b1));
    end
    set_owner(page, owner_entry(3'd0, 1'b1, 8'hff));
    set_owner(other, owner_entry(3'd0, 1'b1, 8'hff));
    set_owner(third, owner_entry(3'd0, 1'b1, 8'hff));
  endtask

  task automatic reassign_cases();
    bit [9:0] page;
    bit [9:0] other;
    bit [9:0] third;
    int class_index;
    case_pages(0, page, other, third);

    // replay order: a held read A and a read B of the same host accepted around the release
    for (int offset = 0; offset < 20; offset++) begin
      set_owner(page, owner_entry(3'd0, 1'b1, 8'hff));
      endpoint_hold[page] = 1'b1;
      send(2, read_request(60, 0));
      settle(1, 200, "read keeping the hold");
      reassign(page, owner_entry(3'd1, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
      send(0, read_request(60, 1));
      cycles(10);
      fork
        endpoint_hold[page] = 1'b0;
        begin
          cycles(offset);
          send(0, read_request(60, 2));
        end
      join
      reassign_wait_done(page, class_index, 1000);
      drain(300, "replay order");
    end

    // the hold taken around a read whose answer is withheld for 200 cycles
    case_pages(1, page, other, third);
    for (int offset = -12; offset < 8; offset++) begin
      bit [31:0] status;
      set_owner(page, owner_entry(3'd0, 1'b1, 8'hff));
      endpoint_hold[page] = 1'b1;
      reassign_and_send(page, owner_entry(3'd0, 1'b1, 8'hf7), offset, 3, read_request(60, offset + 12), class_index);
      cycles(HOLD_MARGIN);
      model.settle_class(page, class_index);
      send(3, read_request(60, 100 + offset));
      send(4, write_request(60, 100 + offset, 64'(offset), 8'hff));
      send(0, write_request(60, 100 + offset, 64'(offset), 8'hff));
      cycles(150);
      read_register(REASSIGN_STATUS, status);
      if (endpoint_backlog() > 0)
        $display("hold at offset %0d: the read left before the hold", offset);
      else
        $display("hold at offset %0d: the read was held", offset);
      if (endpoint_backlog() > 0)
        check(!status[1], "REASSIGN_STATUS.done rose while a read from before the hold was unanswered");
      endpoint_hold[page] = 1'b0;
      reassign_wait_done(page, class_index, 1000);
      drain(300, "hold around a withheld read");
    end

    // a write to a page whose ownership write is under way while the replay read-ahead is busy
    case_pages(2, page, other, third);
    for (int offset = -12; offset < 8; offset++) begin
      set_owner(page, owner_entry(3'd0, 1'b1, 8'hff));
      set_owner(other, owner_entry(3'd0, 1'b1, 8'hff));
      endpoint_hold[page] = 1'b1;
      send(2, read_request(60, 0));
      settle(1, 200, "read keeping the hold");
      reassign(page, owner_entry(3'd0, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
      for (int i = 0; i < 3; i++)
        send(0, read_request(60, 1 + i));
      cycles(10);
      endpoint_hold[page] = 1'b0;
      reassign_wait_done(page, class_index, 1000);
      reassign_and_send(other, owner_entry(3'd1, 1'b1, 8'hff), offset, 0, write_request(61, offset + 12, 64'(offset), 8'hff),
                        class_index);
      cycles(4);
      lane_ready_percent[1] = 0;
      cycles(1);
      lane_ready_percent[1] = 100;
      reassign_wait_done(other, class_index, 1000);
      drain(300, "write during an ownership write");
    end

    // a write that reaches R4 around the ownership write, with the lane output stopped for two cycles
    case_pages(3, page, other, third);
    for (int offset = 0; offset < 20; offset++) begin
      set_owner(other, owner_entry(3'd0, 1'b1, 8'hff));
      endpoint_hold[other] = 1'b1;
      send(2, read_request(61, 0));
      settle(1, 200, "read keeping the hold");
      reassign(other, owner_entry(3'd1, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
      fork
        endpoint_hold[other] = 1'b0;
        begin
          cycles(offset);
          send(0, read_request(62, offset));
          send(0, write_request(62, offset, 64'(offset), 8'hff));
          send(0, write_request(61, offset, 64'(offset), 8'hff));
          cycles(4);
          lane_ready_percent[1] = 0;
          cycles(2);
          lane_ready_percent[1] = 100;
        end
      join
      reassign_wait_done(other, class_index, 1000);
      drain(300, "write around the ownership write");
    end

    // two tags free when the held read is replayed, and two new reads take them
    case_pages(4, page, other, third);
    for (int offset = 0; offset < 16; offset++) begin
      set_owner(page, owner_entry(3'd0, 1'b1, 8'hff));
      endpoint_hold[page] = 1'b1;
      send(2, read_request(60, 0));
      settle(1, 200, "read keeping the hold");
      reassign(page, owner_entry(3'd0, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
      send(0, read_request(60, 1));
      endpoint_hold[other] = 1'b1;
      for (int i = 0; i < 61; i++)
        send(4 + i % 4, read_request(61, i));
      settle(63, 1000, "reads filling the tags");
      fork
        endpoint_hold[page] = 1'b0;
        begin
          cycles(offset);
          send(1, read_request(62, offset));
          send(1, read_request(62, offset + 1));
        end
      join
      cycles(60);
      endpoint_hold[other] = 1'b0;
      reassign_wait_done(page, class_index, 1000);
      drain(1000, "tag credit at replay");
    end

    // two entries in use, one page replaying behind a stopped output while the other is held
    case_pages(5, page, other, third);
    endpoint_hold[page] = 1'b1;
    send(2, read_request(60, 0));
    settle(1, 200, "read keeping the hold");
    reassign(page, owner_entry(3'd0, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
    for (int i = 0; i < 4; i++)
      send(0, write_request(60, i, 64'(i), 8'hff));
    cycles(20);
    lane_ready_percent[1] = 0;
    endpoint_hold[page] = 1'b0;
    reassign_wait_done(page, class_index, 1000);
    reassign(other, owner_entry(3'd0, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
    for (int i = 0; i < 4; i++) begin
      send(0, write_request(61, 10 + i, 64'(i), 8'hff));
      send(0, write_request(60, 10 + i, 64'(i), 8'hff));
    end
    cycles(50);
    reassign_wait_done(other, class_index, 1000);
    lane_ready_percent[1] = 100;
    drain(500, "two entries in use");
  endtask

  task automatic run_errors();
    bit [9:0] good;
    bit [9:0] bad_owner;
    bit [9:0] alias_page;
    bit [9:0] private_page;
    bit [9:0] unowned;
    bit [9:0] failing;
    bit [9:0] held;
    int hosts[2];
    int class_index;
    longint baseline;
    longint refused_before;
    power_on();

    good = device_page(2, 0);
    bad_owner = device_page(3, 1);
    alias_page = device_page(4, 2);
    private_page = device_page(5, 3);
    unowned = device_page(6, 0);
    failing = device_page(7, 1);
    set_owner(bad_owner, owner_entry(3'd0, 1'b1, 8'hff) ^ 32'h8000_0000);
    set_owner(alias_page, owner_entry(3'd1, 1'b1, 8'hff));
    set_owner(private_page, owner_entry(3'd0, 1'b1, 8'hbe));
    set_owner(unowned, owner_entry(3'd0, 1'b0, 8'hff));
    set_owner(failing, owner_entry(3'd0, 1'b1, 8'hff));
    set_owner(good, owner_entry(3'd0, 1'b1, 8'hff));
    endpoint_error[failing] = 1'b1;

    // every check in two host slices
    hosts[0] = 0;
    hosts[1] = 6;
    foreach (hosts[n]) begin
      int h;
      h = hosts[n];
      set_owner(device_page(12 + n, 0), owner_entry(3'(h), 1'b1, 8'hff));
      set_page(h, 1, page_entry(device_page(12 + n, 0), 1'b1, 1'b1, 1'b1));
      set_page(h, 2, page_entry(good, 1'b1, 1'b1, 1'b0) ^ 32'h8000_0000);
      set_page(h, 3, page_entry(good, 1'b1, 1'b1, 1'b1) ^ 32'h8000_0000);
      set_page(h, 4, page_entry(good, 1'b1, 1'b0, 1'b1));
      set_page(h, 5, page_entry(good, 1'b0, 1'b1, 1'b1));
      set_page(h, 6, page_entry(bad_owner, 1'b1, 1'b1, 1'b1));
      set_page(h, 7, page_entry(alias_page, 1'b1, 1'b1, 1'b1));
      set_page(h, 8, page_entry(private_page, 1'b1, 1'b1, 1'b1));
      set_page(h, 9, page_entry(unowned, 1'b1, 1'b1, 1'b1));
      set_page(h, 10, page_entry(failing, 1'b1, 1'b1, 1'b1));
      set_page(h, 11, page_entry(good, 1'b0, 1'b0, 1'b0));
    end
    foreach (hosts[n]) begin
      int h;
      h = hosts[n];
      for (int page = 0; page <= 11; page++) begin
        send(h, read_request(page, page));
        send(h, write_request(page, page, {32'(h), 32'(page)}, 8'h3c));
      end
      send(h, host_request(1'b0, 32'h0010_0000, 64'b0, 8'hff));
      send(h, host_request(1'b1, 32'h8000_1000, 64'h1, 8'hff));
      send(h, host_request(1'b0, window_address(1, 3) | 32'h2, 64'b0, 8'hff));
      send(h, host_request(1'b1, window_address(1, 3) | 32'h4, 64'h2, 8'hff));
    end
    drain(1000, "each check");

    // the same cases in random order with completion back-pressure
    foreach (hosts[n]) begin
      generator_pages[hosts[n]].delete();
      for (int page = 0; page <= 11; page++) begin
        generator_pages[hosts[n]].push_back(page);
        generator_write_pages[hosts[n]].push_back(page);
      end
      generator_write_percent[hosts[n]] = 40;
      generator_rate[hosts[n]] = 70;
      host_ready_percent[hosts[n]] = 60;
    end
    for (int k = 0; k < LANES; k++)
      lane_ready_percent[k] = 80;
    cycles(4000);
    for (int k = 0; k < LANES; k++)
      lane_ready_percent[k] = 100;
    generators_off();
    drain(1000, "random checks");
    clear_generators();
    foreach (hosts[n])
      host_ready_percent[hosts[n]] = 100;

    // a refused write, then a quiet host while another reads on the same lane
    set_owner(device_page(8, 3), owner_entry(3'd2, 1'b1, 8'hff));
    set_page(1, 1, page_entry(device_page(8, 3), 1'b1, 1'b1, 1'b1));
    set_page(2, 1, page_entry(device_page(8, 3), 1'b1, 1'b1, 1'b1));
    set_page(2, 3, page_entry(device_page(9, 3), 1'b1, 1'b1, 1'b1));
    set_owner(device_page(9, 3), owner_entry(3'd2, 1'b1, 8'hff));
    generator_pages[2].push_back(3);
    generator_rate[2] = 50;
    cycles(50);
    send(1, write_request(1, 9, 64'h1111, 8'hff));
    baseline = host_completions[2];
    cycles(100);
    check(host_completions[1] > 0, "host 1 got no completion for its refused write");
    expect_register(CLOCK_STATUS, 32'h802, 32'h800, "host 1 asleep and lane 3 awake");
    cycles(900);
    check(host_completions[2] - baseline > 300, "host 2 reads on lane 3 stalled behind the refused write");

    // the same with the write held across a reassignment
    held = device_page(10, 3);
    set_owner(held, owner_entry(3'd1, 1'b1, 8'hff));
    set_page(1, 2, page_entry(held, 1'b1, 1'b1, 1'b1));
    set_page(2, 2, page_entry(held, 1'b1, 1'b1, 1'b1));
    endpoint_hold[held] = 1'b1;
    send(2, read_request(2, 1));
    cycles(20);
    reassign(held, owner_entry(3'd2, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
    refused_before = host_completions[1];
    send(1, write_request(2, 5, 64'h2222, 8'hff));
    cycles(300);
    check(host_completions[1] == refused_before, "the held write was answered before the release");
    endpoint_hold[held] = 1'b0;
    reassign_wait_done(held, class_index, 2000);
    baseline = host_completions[2];
    cycles(1000);
    check(host_completions[1] == refused_before + 1, "host 1 got no completion for its held and refused write");
    check(host_completions[2] - baseline > 300, "host 2 reads on lane 3 stalled behind the held write");
    generators_off();
    drain(500, "held refused write");

    // a reassignment that writes an entry with a parity error
    set_owner(device_page(11, 0), owner_entry(3'd0, 1'b1, 8'hff));
    set_page(0, 12, page_entry(device_page(11, 0), 1'b1, 1'b1, 1'b1));
    send(0, write_request(12, 1, 64'h3333, 8'hff));
    drain(200, "write before the reassignment");
    reassign(device_page(11, 0), owner_entry(3'd0, 1'b1, 8'hff) ^ 32'h8000_0000, 1'b1, 1'b0, class_index);
    reassign_wait_done(device_page(11, 0), class_index, 2000);
    send(0, read_request(12, 2));
    send(0, write_request(12, 3, 64'h4444, 8'hff));
    drain(200, "requests after a reassignment to an entry with a parity error");
  endtask

  // ready of a closed host around a table access
  task automatic table_wake_window(int host, bit write, bit [31:0] entry);
    localparam int WINDOW = 40;
    bit [7:0] ready_trace[$];
    bit response_trace[$];
    bit [31:0] value;
    bit [1:0] response;
    bit [7:0] expected;
    bit as_expected;
    int first;
    string seen;
    expect_register(CLOCK_STATUS, 32'hfff, 32'h0, $sformatf("gates closed before a table access to host %0d", host));
    fork
      if (write) begin
        set_page(host, 250, entry);
      end else begin
        axi_read(page_address(host, 250), value, response);
        check(response == OKAY && value == entry,
              $sformatf("page-table read of host %0d: response %0d value %h", host, response, value));
      end
      repeat (WINDOW) begin
        @(posedge core_clk);
        ready_trace.push_back(host_req_ready);
        response_trace.push_back(write ? axi_bvalid : axi_rvalid);
      end
    join

    first = -1;
    foreach (response_trace[i])
      if (first < 0 && response_trace[i])
        first = i;
    check(first >= 3 && first + 8 < WINDOW,
          $sformatf("page-table access of host %0d: response in cycle %0d of the %0d watched", host, first, WINDOW));
    as_expected = 1'b1;
    seen = "";
    foreach (ready_trace[i]) begin
      expected = (i >= first - 3 && i <= first + 5) ? 8'(1 << host) : 8'h00;
      if (ready_trace[i] != expected)
        as_expected = 1'b0;
      if (ready_trace[i] != 8'h00)
        seen = {seen, $sformatf(" %0d:%b", i - first, ready_trace[i])};
    end
    check(as_expected,
          $sformatf("page-table %s of closed host %0d: host_req_ready by cycle from the first response cycle m was%s, expected %b from m-3 to m+5 only",
                    write ? "write" : "read", host, seen, 8'(1 << host)));
  endtask

  task automatic run_program();
    bit [15:0] unlisted[6] = '{16'h0008, 16'h0040, 16'h1000, 16'h5000, 16'h6000, 16'hfffc};
    bit [31:0] value;
    bit [1:0] response;
    bit [9:0] idle_page;
    bit [9:0] busy_page;
    int class_index;
    power_on();

    // register map
    expect_register(ID_REGISTER, 32'hffffffff, 32'h4241_5256, "ID");
    expect_register(STATUS_REGISTER, 32'h3, 32'h1, "STATUS after zeroing");
    expect_register(REASSIGN_STATUS, 32'h7, 32'h0, "REASSIGN_STATUS after reset");
    expect_register(BIST_STATUS, 32'h7, 32'h0, "BIST_STATUS after reset");
    write_register(ID_REGISTER, 32'h0);
    expect_register(ID_REGISTER, 32'hffffffff, 32'h4241_5256, "ID after a write");
    write_register(REASSIGN_PAGE, 32'h2a5);
    expect_register(REASSIGN_PAGE, 32'h3ff, 32'h2a5, "REASSIGN_PAGE");
    write_register(REASSIGN_OWNER, 32'h1234_5678, 4'h1);
    expect_register(REASSIGN_OWNER, 32'hffffffff, 32'h1234_5678, "REASSIGN_OWNER after a partial-strobe write");
    expect_register(REASSIGN_CTRL, 32'hffffffff, 32'h0, "REASSIGN_CTRL");
    expect_register(BIST_CTRL, 32'hffffffff, 32'h0, "BIST_CTRL");
    expect_register(16'h0003, 32'hffffffff, 32'h4241_5256, "ID at an address with bits 1:0 set");
    foreach (unlisted[i])
      expect_register(unlisted[i], 32'hffffffff, 32'h0, "unlisted address");
    for (int offset = 'h34; offset < 'h100; offset += 4)
      expect_register(16'(offset), 32'hffffffff, 32'h0, "unlisted address after the registers");
    write_register(16'h0044, 32'hdead_beef);
    expect_register(16'h0044, 32'hffffffff, 32'h0, "unlisted address after a write");
    write_register(STATUS_REGISTER, 32'hffff_ffff);
    write_register(REASSIGN_STATUS, 32'hffff_ffff);
    write_register(BIST_STATUS, 32'hffff_ffff);
    write_register(BIST_FAIL, 32'hffff_ffff);
    write_register(BIST_CYCLES, 32'hffff_ffff);
    write_register(REASSIGN_CTRL, 32'h0);
    write_register(BIST_CTRL, 32'h0);
    expect_register(STATUS_REGISTER, 32'h3, 32'h1, "STATUS after a write");
    expect_register(REASSIGN_STATUS, 32'h7, 32'h0, "REASSIGN_STATUS after writes");
    expect_register(BIST_STATUS, 32'h7, 32'h0, "BIST_STATUS after writes");
    expect_register(BIST_FAIL, 32'hfffff, 32'h0, "BIST_FAIL after a write");
    expect_register(BIST_CYCLES, 32'hffffffff, 32'h0, "BIST_CYCLES after a write");

    // a read and a write in progress together, with skewed channels
    axi_skew = 1'b1;
    for (int i = 0; i < 8; i++) begin
      bit [31:0] entry;
      entry = page_entry(device_page(20 + i, i % 4), 1'b1, i[0], 1'b1);
      fork
        set_page(i, 200 + i, entry);
        expect_register(REASSIGN_PAGE, 32'h3ff, 32'h2a5, "REASSIGN_PAGE beside a table write");
      join
      fork
        write_register(REASSIGN_OWNER, 32'(i));
        expect_register(page_address(i, 200 + i), 32'hffffffff, entry, "page-table entry beside a register write");
      join
    end
    expect_register(REASSIGN_OWNER, 32'hffffffff, 32'd7, "REASSIGN_OWNER after the last write");
    axi_skew = 1'b0;

    // a table access without contention takes at most 12 core cycles
    for (int h = 0; h < HOSTS; h += 3) begin
      set_page(h, 210, page_entry(device_page(30, h % 4), 1'b1, 1'b0, 1'b1));
      check(axi_latency <= 12, $sformatf("page-table write took %0d core cycles", axi_latency));
      expect_register(page_address(h, 210), 32'hffffffff, page_entry(device_page(30, h % 4), 1'b1, 1'b0, 1'b1), "page-table entry");
      check(axi_latency <= 12, $sformatf("page-table read took %0d core cycles", axi_latency));
    end
    set_owner(device_page(30, 3), owner_entry(3'd5, 1'b1, 8'h20));
    check(axi_latency <= 12, $sformatf("ownership write took %0d core cycles", axi_latency));
    expect_register(owner_address(device_page(30, 3)), 32'hffffffff, owner_entry(3'd5, 1'b1, 8'h20), "ownership entry");
    check(axi_latency <= 12, $sformatf("ownership read took %0d core cycles", axi_latency));

    // table access from reset with every gate closed
    cycles(30);
    expect_register(CLOCK_STATUS, 32'hfff, 32'h0, "gates closed before the table writes");
    set_page(3, 7, page_entry(device_page(9, 1), 1'b1, 1'b1, 1'b1));
    expect_register(page_address(3, 7), 32'hffffffff, page_entry(device_page(9, 1), 1'b1, 1'b1, 1'b1), "page-table entry");
    expect_register(page_address(3, 7) | 16'h2, 32'hffffffff, page_entry(device_page(9, 1), 1'b1, 1'b1, 1'b1),
                    "page-table entry at an address with bit 1 set");
    set_owner(device_page(9, 1), owner_entry(3'd3, 1'b1, 8'h08));
    expect_register(owner_address(device_page(9, 1)), 32'hffffffff, owner_entry(3'd3, 1'b1, 8'h08), "ownership entry");
    write_register(page_address(5, 9), 32'h0000_1234, 4'h2);
    model.set_page(5, 9, 32'h0000_1234);
    expect_register(page_address(5, 9), 32'hffffffff, 32'h0000_1234, "page-table entry after a partial-strobe write");
    send(3, read_request(7, 100));
    send(3, write_request(7, 101, 64'h5555_aaaa_5555_aaaa, 8'h81));
    drain(200, "first read");

    // reassignment on an idle lane
    idle_page = device_page(4, 3);
    set_owner(idle_page, owner_entry(3'd0, 1'b1, 8'hff));
    set_page(3, 20, page_entry(idle_page, 1'b1, 1'b1, 1'b1));
    cycles(30);
    expect_register(CLOCK_STATUS, 32'hfff, 32'h0, "gates closed before the reassignment");
    reassign(idle_page, owner_entry(3'd3, 1'b1, 8'h18), 1'b1, 1'b0, class_index);
    reassign_wait_done(idle_page, class_index, 2000);
    expect_register(owner_address(idle_page), 32'hffffffff, owner_entry(3'd3, 1'b1, 8'h18), "ownership entry after the reassignment");
    send(3, write_request(20, 1, 64'h77, 8'hff));
    send(3, read_request(20, 2));
    drain(200, "requests after the idle reassignment");

    // a start while busy is ignored and flagged
    busy_page = device_page(5, 0);
    set_owner(busy_page, owner_entry(3'd0, 1'b1, 8'hff));
    set_page(0, 30, page_entry(busy_page, 1'b1, 1'b1, 1'b1));
    endpoint_hold[busy_page] = 1'b1;
    send(0, read_request(30, 1));
    cycles(20);
    reassign(busy_page, owner_entry(3'd4, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
    expect_register(REASSIGN_STATUS, 32'h7, 32'h1, "busy reassignment");
    write_register(REASSIGN_PAGE, 32'(idle_page));
    write_register(REASSIGN_OWNER, owner_entry(3'd7, 1'b1, 8'hff));
    write_register(REASSIGN_CTRL, 32'd1);
    expect_register(REASSIGN_STATUS, 32'h7, 32'h5, "start while busy");
    endpoint_hold[busy_page] = 1'b0;
    cycles(100);
    expect_register(REASSIGN_STATUS, 32'h3, 32'h2, "first reassignment done");
    model.settle_class(busy_page, class_index);
    expect_register(owner_address(idle_page), 32'hffffffff, owner_entry(3'd3, 1'b1, 8'h18), "ignored start left the page");
    reassign(busy_page, owner_entry(3'd0, 1'b1, 8'hff), 1'b1, 1'b0, class_index);
    reassign_wait_done(busy_page, class_index, 2000);
    expect_register(REASSIGN_STATUS, 32'h7, 32'h2, "error cleared by the next start");
    send(3, write_request(20, 3, 64'h78, 8'hff));
    send(0, write_request(30, 3, 64'h79, 8'hff));
    drain(200, "requests after the reassignments");

    // a table access of a sleeping host slice
    cycles(30);
    axi_read(page_address(6, 255), value, response);
    check(response == OKAY && value == 32'h0, $sformatf("read of an unwritten entry: response %0d value %h", response, value));

    // ready around a table access, every host from a closed gate
    for (int h = 0; h < HOSTS; h++) begin
      bit [31:0] entry;
      entry = page_entry(device_page(40 + h, h % 4), 1'b1, 1'b0, 1'b1);
      cycles(20);
      table_wake_window(h, 1'b1, entry);
      cycles(20);
      table_wake_window(h, 1'b0, entry);
    end

    // a request accepted just after a table write's response uses the new entry
    program_shared_reads(0, HOSTS - 1);
    for (int k = 0; k < LANES; k++)
      set_owner(device_page(6, k), owner_entry(3'd0, 1'b1, 8'h00));
    for (int h = 0; h < HOSTS; h++) begin
      generator_pages[h].delete();
      generator_pages[h].push_back(16 + h % 4);
      generator_rate[h] = 30;
      set_page(h, 70, page_entry(device_page(1, h % 4), 1'b1, 1'b0, 1'b1));
      set_page(h, 71, page_entry(device_page(6, (h + 1) % 4), 1'b1, 1'b0, 1'b1));
    end
    cycles(50);
    for (int h = 0; h < HOSTS; h++) begin
      set_page(h, 70, page_entry(device_page(1, (h + 2) % 4), 1'b1, 1'b0, 1'b1));
      send(h, read_request(70, 1));
      set_owner(device_page(6, (h + 1) % 4), owner_entry(3'd0, 1'b1, 8'(1 << h)));
      send(h, read_request(71, 2));
      cycles(10);
    end
    generators_off();
    drain(500, "requests after table writes");
  endtask

  // core_rst_n falls at a fraction of the cycle after a rising edge
  task automatic core_reset_between_edges(real fraction, int low_cycles);
    realtime edge_time;
    realtime period;
    longint start;
    bit [7:0] host_ready;
    bit [3:0] lane_ready;
    bit [2:0] axi_ready;
    bit [3:0] lane_valid;
    bit [7:0] host_valid;

    // a cycle with completions offered to awake lanes
    @(posedge core_clk);
    edge_time = $realtime;
    @(posedge core_clk);
    period = $realtime - edge_time;
    start = cycle;
    forever begin
      edge_time = $realtime;
      #(fraction * period);
      if (lane_cpl_ready != 4'b0 && lane_cpl_valid != 4'b0)
        break;
      check(cycle - start < 200, "no completion offered to an awake lane for a core reset between clock edges");
      @(posedge core_clk);
    end
    host_ready = host_req_ready;
    lane_ready = lane_cpl_ready;
    axi_ready = {axi_awready, axi_wready, axi_arready};
    lane_valid = lane_req_valid;
    host_valid = host_cpl_valid;
    core_rst_n = 1'b0;

    // registered outputs hold until the next rising edge
    while ($realtime < edge_time + period - 0.01) begin
      #0.005;
      if (host_req_ready != host_ready || lane_cpl_ready != lane_ready || lane_req_valid != lane_valid ||
          host_cpl_valid != host_valid || {axi_awready, axi_wready, axi_arready} != axi_ready)
        fail($sformatf("output moved before the next edge after core_rst_n fell at %0.2f of the cycle: %s", fraction,
                       $sformatf("host_req_ready %b to %b, lane_cpl_ready %b to %b, lane_req_valid %b to %b, host_cpl_valid %b to %b, axi ready %b to %b",
                                 host_ready, host_req_ready, lane_ready, lane_cpl_ready, lane_valid, lane_req_valid,
                                 host_valid, host_cpl_valid, axi_ready, {axi_awready, axi_wready, axi_arready})));
    end

    // Transfers may complete at the next two edges and at none after.
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    model.drop_open();
    @(posedge core_clk);
    check(host_req_ready == 8'b0 && lane_cpl_ready == 4'b0,
          $sformatf("host_req_ready %b lane_cpl_ready %b in the second cycle after core_rst_n fell", host_req_ready, lane_cpl_ready));
    cycles(low_cycles - 2);
    core_rst_n = 1'b1;
    model.advance_epoch();
  endtask

  // Hosts with closed gates offer a read in cycle f-1 and core_rst_n falls in cycle f, so their
  // gates open at the edge that ends cycle f. With wake_lane set, a read of host 0 accepted in
  // cycle f-3 wakes lane 1 at that same edge.
  task automatic wake_into_core_reset(bit [7:0] hosts, bit wake_lane, real fraction, int low_cycles);
    longint answered[HOSTS];
    longint start;

    // every gate closed
    start = cycle;
    while (endpoint_backlog() > 0) begin
      @(negedge core_clk);
      check(cycle - start < 200, "the endpoint still holds answers before hosts wake into a core reset");
    end
    cycles(12);
    expect_register(CLOCK_STATUS, 32'hfff, 32'h0, "gates closed before hosts wake into a core reset");
    for (int h = 0; h < HOSTS; h++)
      answered[h] = host_completions[h];

    if (wake_lane) begin
      send(0, read_request(17, $urandom_range(511)));
      start = cycle;
      do begin
        @(posedge core_clk);
        check(cycle - start < 50, "host 0 did not wake for its read");
      end while (!(host_req_valid[0] && host_req_ready[0]));
    end
    @(posedge core_clk);
    for (int h = 0; h < HOSTS; h++)
      if (hosts[h])
        send(h, read_request(16 + h % 4, $urandom_range(511)));
    @(posedge core_clk);
    check((host_req_ready & hosts) == 8'b0, $sformatf("host_req_ready %b from a closed gate", host_req_ready));
    #(fraction * period_ns);
    core_rst_n = 1'b0;

    // Transfers may complete at the next two edges. The reads wait out the reset.
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    model.drop_open();
    for (int i = 2; i <= low_cycles; i++) begin
      if (i == low_cycles) begin
        core_rst_n = 1'b1;
        model.advance_epoch();
      end
      @(posedge core_clk);
      check(host_req_ready == 8'b0 && lane_cpl_ready == 4'b0,
            $sformatf("host_req_ready %b lane_cpl_ready %b in cycle f+%0d of a core reset that hosts %b woke into",
                      host_req_ready, lane_cpl_ready, i, hosts));
      @(negedge core_clk);
    end

    drain(300, "reads offered through a core reset");
    for (int h = 0; h < HOSTS; h++)
      check(host_completions[h] == answered[h] + longint'(hosts[h]),
            $sformatf("host %0d has %0d completions after offering %0d reads through a core reset",
                      h, host_completions[h] - answered[h], hosts[h]));
  endtask

  // table write with core_rst_n falling a given number of cycles after the write is offered
  task automatic table_write_across_reset(bit [15:0] address, bit [31:0] entry, int offset, int low_cycles,
                                          output bit [1:0] response);
    fork
      axi_write(address, entry, response);
      begin
        wait (axi_awvalid && axi_wvalid);
        repeat (offset) @(negedge core_clk);
        core_rst_n = 1'b0;
        cycles(2);
        model.drop_open();
        cycles(low_cycles - 2);
        core_rst_n = 1'b1;
        model.advance_epoch();
      end
    join
  endtask

  // A core reset falls in every cycle from the write's offer to its response. SLVERR must leave
  // the old entry and OKAY the new one, so every trial writes a value not used before.
  task automatic table_write_reset_sweep(bit [15:0] address, bit [31:0] first_entry);
    bit [31:0] entry;
    bit [31:0] previous;
    bit [31:0] read_back;
    bit [31:0] status;
    bit [1:0] response;
    longint start;
    int span;
    int refused;

    entry = first_entry;
    fork
      write_register(address, entry);
      begin
        wait (axi_awvalid && axi_wvalid);
        start = cycle;
        wait (axi_bvalid);
        span = int'(cycle - start);
      end
    join
    expect_register(address, 32'hffffffff, entry, "table entry before the reset sweep");
    previous = entry;
    refused = 0;

    for (int offset = 0; offset <= span + 1; offset++) begin
      bit [1:0] read_response;
      entry = with_parity(entry + 32'd1);
      table_write_across_reset(address, entry, offset, 5 + 3 * (offset % 4), response);

      // the core out of reset and the tables clean before the read-back
      start = cycle;
      do begin
        read_register(STATUS_REGISTER, status);
        check(cycle - start < 200, "core still in reset or tables not clean after a core reset");
      end while (status[1:0] != 2'b01);
      axi_read(address, read_back, read_response);
      check(read_response == OKAY, $sformatf("read of %h after a core reset returned response %0d", address, read_response));

      if (response == OKAY)
        check(read_back == entry,
              $sformatf("write of %h to %h with core_rst_n falling %0d cycles after the offer: OKAY, and the entry reads %h",
                        entry, address, offset, read_back));
      else if (response == SLVERR)
        check(read_back == previous,
              $sformatf("write of %h to %h with core_rst_n falling %0d cycles after the offer: SLVERR, and the entry reads %h, was %h",
                        entry, address, offset, read_back, previous));
      else
        fail($sformatf("write of %h to %h with core_rst_n falling %0d cycles after the offer: response %0d",
                       entry, address, offset, response));
      refused += response == SLVERR;
      previous = read_back;
    end
    check(refused > 0 && refused <= span + 1,
          $sformatf("%0d of %0d table writes to %h across a core reset returned SLVERR", refused, span + 2, address));
    if (address >= 16'h4000)
      model.set_owner({address[9:2], address[11:10]}, previous);
    else
      model.set_page(int'(address[12:10]), int'(address[9:2]), previous);
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    bit [31:0] kept;
    bit [1:0] response;
    bit [9:0] stuck_page;
    int reads_before;
    longint release_cycle;
    power_on();
    program_shared_reads(0, HOSTS - 1);
    kept = page_entry(device_page(1, 2), 1'b1, 1'b0, 1'b1);

    // reads outstanding on every lane, late answers after the reset
    endpoint_delay_min = 20;
    endpoint_delay_max = 60;
    shared_read_generators(50);
    cycles(300);
    for (int k = 0; k < LANES; k++)
      endpoint_freeze[k] = 1'b1;
    cycles(5);
    check(endpoint_backlog() > 8, "too few reads outstanding at the reset");
    core_reset(6);
    for (int k = 0; k < LANES; k++) begin
      endpoint_freeze[k] = 1'b0;
      if (!endpoint_presenting[k])
        endpoint_present(k);
    end
    check(lane_cpl_valid != 4'b0, "no late completion offered in the first cycle after the reset");
    endpoint_delay_min = 2;
    endpoint_delay_max = 8;
    cycles(400);
    generators_off();
    drain(1000, "traffic after a core reset");
    check(model.stale_discarded > 0, "no late completion reached the block");

    // core_rst_n falling between clock edges under traffic
    shared_read_generators(50);
    for (int i = 0; i < 4; i++) begin
      cycles(100);
      core_reset_between_edges(0.1 + 0.25 * i, 4 + 2 * i);
    end
    cycles(100);
    generators_off();
    drain(1000, "traffic after core resets between clock edges");

    // closed hosts woken by reads in the cycle before a core reset
    wake_into_core_reset(8'b0000_0100, 1'b0, 0.3, 7);
    wake_into_core_reset(8'hff, 1'b0, 0.7, 7);
    wake_into_core_reset(8'b0010_0000, 1'b1, 0.6, 5);

    // an indirect read spanning a core reset
    reads_before = axi_ar_count;
    fork
      begin
        axi_read(page_address(2, 18), value, response);
        check(response == SLVERR, $sformatf("table read spanning a core reset returned response %0d", response));
      end
      begin
        wait (axi_ar_count > reads_before);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        cycles(2);
        model.drop_open();
      end
    join
    cycles(3);
    axi_write(page_address(2, 18), 32'h0, response);
    check(response == SLVERR, $sformatf("table write during a core reset returned response %0d", response));
    expect_register(STATUS_REGISTER, 32'h2, 32'h2, "STATUS.core_reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    model.advance_epoch();
    expect_register(page_address(2, 18), 32'hffffffff, kept, "table kept through a core reset");

    // four core resets with one old read unanswered, then its completion
    stuck_page = device_page(1, 2);
    endpoint_hold[stuck_page] = 1'b1;
    send(3, read_request(18, 5));
    cycles(30);
    for (int i = 0; i < 4; i++) begin
      core_reset(6);
      cycles(12);
    end
    endpoint_hold[stuck_page] = 1'b0;
    endpoint_freeze[2] = 1'b1;
    for (int h = 0; h < HOSTS; h++) begin
      generator_pages[h].delete();
      generator_pages[h].push_back(16 + (h % 2) * 2);
      generator_rate[h] = 60;
    end
    cycles(200);
    endpoint_freeze[2] = 1'b0;
    cycles(200);
    generators_off();
    drain(1000, "traffic after four core resets");
    check(endpoint_backlog() == 0, "the endpoint still holds answers");

    // table writes with a core reset in every cycle up to the response
    table_write_reset_sweep(page_address(5, 200), page_entry(device_page(200, 1), 1'b1, 1'b1, 1'b1));
    table_write_reset_sweep(owner_address(device_page(200, 3)), owner_entry(3'd5, 1'b1, 8'h20));

    // a reset during BIST leaves the tables to be zeroed
    clear_generators();
    write_register(BIST_CTRL, 32'd1);
    cycles(1000);
    expect_register(BIST_STATUS, 32'h3, 32'h1, "BIST running");
    send(5, read_request(16, 1));
    core_reset(6);
    model.clear_tables();
    release_cycle = cycle;
    first_accept_cycle = -1;
    expect_register(STATUS_REGISTER, 32'h1, 32'h0, "tables not clean after a reset during BIST");
    drain(2000, "request after a reset during BIST");
    check(first_accept_cycle - release_cycle >= ZEROING_CYCLES,
          $sformatf("request accepted %0d cycles after the reset, before the tables were zeroed", first_accept_cycle - release_cycle));
    expect_register(STATUS_REGISTER, 32'h1, 32'h1, "tables clean");
    expect_register(page_address(2, 18), 32'hffffffff, 32'h0, "table zeroed after a reset during BIST");
  endtask

  task automatic run_cfg_reset();
    bit [31:0] value;
    bit [1:0] response;
    bit [9:0] held;
    int class_index;
    int reads_before;
    longint release_cycle;

    // power-up: requests wait for the zeroing and then get INVALID
    for (int h = 0; h < HOSTS; h++) begin
      send(h, read_request(h, 1));
      send(h, write_request(h + 8, 2, 64'h3, 8'hff));
    end
    first_accept_cycle = -1;
    power_on(1'b0);
    release_cycle = cycle;
    expect_register(STATUS_REGISTER, 32'h1, 32'h0, "tables clean during the zeroing");
    axi_read(page_address(0, 0), value, response);
    check(response == SLVERR, $sformatf("table read during the zeroing returned response %0d", response));
    drain(2000, "requests during the zeroing");
    check(first_accept_cycle - release_cycle >= ZEROING_CYCLES,
          $sformatf("request accepted %0d cycles after power-on, before the tables were zeroed", first_accept_cycle - release_cycle));
    wait_tables_clean(100);

    // a cfg reset alone in mid-traffic
    program_shared_reads(0, HOSTS - 1);
    for (int h = 0; h < 4; h++) begin
      set_owner(device_page(8 + h, h), owner_entry(3'(h), 1'b1, 8'hff));
      set_page(h, 40, page_entry(device_page(8 + h, h), 1'b1, 1'b1, 1'b1));
      generator_write_pages[h].push_back(40);
      generator_write_percent[h] = 30;
    end
    write_register(REASSIGN_PAGE, 32'h155);
    shared_read_generators(50);
    cycles(100);
    reads_before = axi_ar_count;
    fork
      begin
        axi_read(page_address(0, 16), value, response);
        check(response == ABORTED, "a table read in progress at a cfg reset was answered");
      end
      begin
        wait (axi_ar_count > reads_before);
        @(negedge core_clk);
        cfg_rst_n = 1'b0;
      end
    join
    cycles(10);
    @(posedge cfg_clk);
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    axi_read(ID_REGISTER, value, response, 1'b1);
    check(response == OKAY && value == 32'h4241_5256, $sformatf("first read after a cfg reset: response %0d value %h", response, value));
    expect_register(REASSIGN_PAGE, 32'h3ff, 32'h0, "REASSIGN_PAGE after a cfg reset");
    cycles(200);

    // a cfg reset during a reassignment
    held = device_page(12, 1);
    set_owner(held, owner_entry(3'd0, 1'b1, 8'hff));
    set_page(0, 41, page_entry(held, 1'b1, 1'b1, 1'b1));
    set_page(1, 41, page_entry(held, 1'b1, 1'b1, 1'b1));
    endpoint_hold[held] = 1'b1;
    send(1, read_request(41, 0));
    cycles(20);
    reassign(held, owner_entry(3'd1, 1'b1, 8'hff), 1'b1, 1'b1, class_index);
    send(0, write_request(41, 1, 64'h10, 8'hff));
    send(1, write_request(41, 2, 64'h11, 8'hff));
    cycles(20);
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    cycles(10);
    cfg_rst_n = 1'b1;
    endpoint_hold[held] = 1'b0;
    cycles(300);
    model.settle_class(held, class_index);
    send(0, write_request(41, 3, 64'h12, 8'hff));
    send(1, write_request(41, 4, 64'h13, 8'hff));
    cycles(200);

    // both resets together in mid-traffic, the endpoint with them
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    endpoint_reset();
    cycles(2);
    endpoint_reset();
    model.power_reset();
    first_accept_cycle = -1;
    cycles(6);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_cycle = cycle;
    cycles(400);
    generators_off();
    drain(2000, "requests after both resets");
    check(first_accept_cycle - release_cycle >= ZEROING_CYCLES,
          $sformatf("request accepted %0d cycles after both resets, before the tables were zeroed", first_accept_cycle - release_cycle));
    program_shared_reads(0, 1);
    send(0, read_request(16, 1));
    send(1, read_request(17, 2));
    drain(200, "reads after rewriting the tables");
  endtask

  task automatic run_idle();
    longint activity;
    bit [31:0] status;
    power_on();
    program_shared_reads(0, HOSTS - 1);
    shared_read_generators(50);
    cycles(100);
    generators_off();
    drain(500, "traffic before idle");
    cycles(40);
    expect_register(CLOCK_STATUS, 32'hfff, 32'h0, "gates before the idle window");
    activity = output_activity;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    cycles(3000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check(output_activity == activity, "outputs active in the idle window");
    expect_register(CLOCK_STATUS, 32'hfff, 32'h0, "gates after the idle window");

    // After a core reset with nothing in flight every slice is idle from the same cycle, so the
    // lane gates close together and so do the host gates. The reset length and the first read
    // are varied so that the reads sample every cycle around the closing.
    for (int offset = 0; offset < 8; offset++) begin
      core_reset(4 + offset % 2);
      cycles(2 * (offset / 2));
      for (int i = 0; i < 5; i++) begin
        read_register(CLOCK_STATUS, status);
        check(status[11:8] == 4'h0 || status[11:8] == 4'hf,
              $sformatf("lane gates %b after a quiet core reset, expected all open or all closed", status[11:8]));
        check(status[7:0] == 8'h00 || status[7:0] == 8'hff,
              $sformatf("host gates %b after a quiet core reset, expected all open or all closed", status[7:0]));
      end
    end
    expect_register(CLOCK_STATUS, 32'hfff, 32'h0, "gates after quiet core resets");
  endtask

  // round-robin among hosts writing to own pages on one lane
  // A host is judged only after its first grant, because a host whose clock gate was closed
  // reaches the arbiter a few cycles late.
  task automatic lane_fairness(int lane, int count);
    int remaining[HOSTS];
    int passed[HOSTS][HOSTS];
    bit granted_once[HOSTS];
    order_lane = lane;
    lane_host_order.delete();
    for (int h = 0; h < HOSTS; h++) begin
      remaining[h] = count;
      granted_once[h] = 1'b0;
      for (int i = 0; i < count; i++)
        send(h, write_request(32 + lane, i, {32'(h), 32'(i)}, 8'hff));
    end
    drain(20 * HOSTS * count, "contending writes");
    order_lane = -1;
    check(lane_host_order.size() == HOSTS * count,
          $sformatf("%0d writes left lane %0d, expected %0d", lane_host_order.size(), lane, HOSTS * count));
    for (int a = 0; a < HOSTS; a++)
      for (int b = 0; b < HOSTS; b++)
        passed[a][b] = 0;
    foreach (lane_host_order[i]) begin
      int granted;
      granted = lane_host_order[i];
      remaining[granted]--;
      for (int a = 0; a < HOSTS; a++) begin
        if (a == granted || remaining[a] == 0 || !granted_once[a])
          continue;
        passed[a][granted]++;
        check(passed[a][granted] < 2, $sformatf("host %0d passed over twice by host %0d on lane %0d at write %0d",
                                                 a, granted, lane, i));
      end
      for (int b = 0; b < HOSTS; b++)
        passed[granted][b] = 0;
      granted_once[granted] = 1'b1;
    end
  endtask

  // random traffic of every kind with back-pressure on every port and reassignments under way
  task automatic run_stress();
    int class_index;
    power_on();
    program_shared_reads(0, HOSTS - 1);
    for (int h = 0; h < HOSTS; h++)
      for (int k = 0; k < LANES; k++) begin
        set_owner(device_page(248 + h, k), owner_entry(3'(h), 1'b1, 8'hff));
        set_page(h, 32 + k, page_entry(device_page(248 + h, k), 1'b1, 1'b1, 1'b1));
      end
    for (int h = 0; h < HOSTS; h++) begin
      set_page(h, 48, page_entry(device_page(248 + (h + 1) % HOSTS, 0), 1'b1, 1'b1, 1'b1));
      set_page(h, 50, page_entry(device_page(248 + (h + 3) % HOSTS, 2), 1'b1, 1'b1, 1'b1));
      set_page(h, 60, page_entry(device_page(1, 1), 1'b1, 1'b0, 1'b1));
      generator_pages[h] = {16, 17, 18, 19, 32, 33, 34, 35, 48, 50, 61};
      generator_write_pages[h] = {32, 33, 34, 35, 48, 50, 60};
      generator_write_percent[h] = 40;
    end
    lane_fairness(0, 24);
    lane_fairness(1, 16);
    lane_fairness(3, 16);

    endpoint_error[device_page(1, 3)] = 1'b1;
    endpoint_delay_min = 1;
    endpoint_delay_max = 30;
    axi_skew = 1'b1;

    for (int round = 0; round < 30; round++) begin
      int host;
      int lane;
      int owner;
      bit [9:0] page;
      for (int h = 0; h < HOSTS; h++) begin
        generator_rate[h] = $urandom_range(80, 30);
        host_ready_percent[h] = $urandom_range(100, 60);
      end
      host_ready_percent[round % HOSTS] = 0;
      if (round % 5 == 4)
        for (int h = 0; h < HOSTS; h += 2)
          host_ready_percent[h] = 0;
      for (int k = 0; k < LANES; k++)
        lane_ready_percent[k] = $urandom_range(100, 70);
      cycles(200);
      for (int h = 0; h < HOSTS; h++)
        if (host_ready_percent[h] == 0)
          host_ready_percent[h] = 80;
      host = $urandom_range(HOSTS - 1);
      lane = $urandom_range(LANES - 1);
      owner = $urandom_range(HOSTS - 1);
      page = device_page(248 + host, lane);
      if (round % 3 == 0)
        endpoint_hold[page] = 1'b1;
      reassign(page, owner_entry(3'(owner), $urandom_range(3) != 0, 8'($urandom)), 1'b1, 1'b0, class_index);
      cycles(100);
      endpoint_hold[page] = 1'b0;
      reassign_wait_done(page, class_index, 5000);
      cycles(200);
    end

    generators_off();
    for (int h = 0; h < HOSTS; h++)
      host_ready_percent[h] = 100;
    for (int k = 0; k < LANES; k++)
      lane_ready_percent[k] = 100;
    drain(3000, "stress");
  endtask

  initial begin
    int seed;
    int watchdog;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog = 120000;
    fork
      begin
        repeat (watchdog) @(posedge core_clk);
        fail($sformatf("watchdog after %0d cycles", watchdog));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "timing": run_timing();
      "mbist": run_mbist();
      "bist_traffic": run_bist_traffic();
      "reassign": run_reassign();
      "errors": run_errors();
      "program": run_program();
      "resets": begin
        run_cfg_reset();
        run_core_reset();
      end
      "idle": run_idle();
      "stress": run_stress();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(10);
    check(model.mismatches == 0, "mismatches against the reference model");
    check(model.pending == 0, "requests still open at the end");
    $display("summary: %s", model.summary());
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
