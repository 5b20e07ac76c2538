module barv_lane #(
  parameter LANE_ID = 0,
  parameter FILTER_DEPTH = 16
) (
  input  wire          clk,              // lane slice gated clock
  input  wire          rst,              // core reset from the synchronizer, active high
  input  wire          por,              // power-on reset (both resets together): clears tags and epoch
  input  wire          awake,

  // lane input register (R3) from the arbiter
  input  wire          r3_valid,
  input  wire [118:0]  r3_data,
  input  wire          r3_waiting,       // a second granted request waits behind R3
  input  wire          r3_waiting_read,
  output wire          r3_take,
  output wire          admit,

  // lane port
  output wire          req_valid,
  input  wire          req_ready,
  output wire [127:0]  req_data,
  input  wire          cpl_valid,
  output wire          cpl_ready,
  input  wire [95:0]   cpl_data,

  // completion queue, first two entries offered to the hosts
  output wire [15:0]   cq_host,          // host of entry j, one-hot at [8j +: 8], zero when empty
  output wire [7:0]    cq_any,           // host h has entry 0 or entry 1
  output wire [191:0]  cq_data,
  input  wire [1:0]    cq_pop,

  // indirect ownership-table access (sequencer)
  input  wire          tbl_req,
  input  wire          tbl_we,
  input  wire [7:0]    tbl_index,
  input  wire [31:0]   tbl_wdata,
  output wire          tbl_ack,
  output wire [31:0]   tbl_rdata,

  // reassignment (sequencer)
  input  wire          hold_req,         // take a filter entry for hold_page
  input  wire [7:0]    hold_page,
  output wire          hold_ack,         // entry taken, hold_entry valid
  output wire [4:0]    hold_entry,
  output wire          hold_refused,     // filter full or the page already has an entry; retry later
  output wire [31:0]   drained,          // entry e: tag record empty and no older request at R6
  input  wire          release_req,      // release entry release_entry (after the ownership write)
  input  wire [4:0]    release_entry,
  output wire          release_ack,

  output wire          busy,             // any stage, filter entry, replay entry, tag or queue in use

  // bist and test: ownership table, replay queue, tag table
  input  wire [14:0]   own_bist_ctrl,
  output wire          own_bist_fail,
  input  wire [12:0]   replay_bist_ctrl,
  output wire          replay_bist_fail,
  input  wire [12:0]   tag_bist_ctrl,
  output wire          tag_bist_fail,
  input  wire          test_mode
);

  localparam CQ_DEPTH = 6;                // two offered entries and a backlog of four
  localparam ENTRY = 99;                  // completion queue entry with a one-hot host

  // lane input record fields
  localparam HOST  = 116;
  localparam WRITE = 115;

  // request stages
  reg          r5_valid;
  reg  [118:0] r5_record;
  reg          r5_replay;
  reg  [FILTER_DEPTH-1:0] r5_hit;
  reg          r5_saw_released;
  reg          r5_older;

  // lane output register and its second entry
  reg          out_valid;
  reg  [127:0] out_data;
  reg          out_older;
  reg          spare_valid;
  reg  [127:0] spare_data;
  reg          spare_older;

  // tags
  reg  [63:0]  allocated;
  reg          returned;
  reg  [5:0]   returned_tag;
  reg  [63:0]  stale;
  reg  [1:0]   epoch;
  reg          reset_seen;
  reg  [6:0]   free_tags;
  reg  [2:0]   freed_late;
  reg  [5:0]   next_tag;
  reg  [63:0]  next_one;

  // completion path
  reg          c0_valid;
  reg  [2:0]   c0_status;
  reg  [7:0]   c0_tag;
  reg  [63:0]  c0_read_data;
  reg          c1_valid;
  reg          c1_deliver;
  reg          c1_free;
  reg  [5:0]   c1_index;
  reg  [2:0]   c1_status;
  reg  [63:0]  c1_read_data;
  reg  [ENTRY-1:0] offer [0:1];
  reg  [5:0]   filled;
  reg  [7:0]   offer_hosts [0:1];
  reg  [7:0]   offer_any;
  reg  [ENTRY-1:0] backlog [0:3];
  reg  [1:0]   backlog_write;
  reg  [1:0]   backlog_read;
  reg          cpl_ready_reg;
  reg          error_room;

  reg          tbl_ack_reg;
  reg          admit_reg;
  reg          busy_reg;

  // The core reset and the power-on reset are registered in the slice, and only control state is
  // reset, so that the synchronizers drive one register per slice and no long reset net.
  (* keep *) reg slice_reset;
  (* keep *) reg slice_power_reset;

  always @(posedge clk) begin
    slice_reset       <= rst;
    slice_power_reset <= por;
  end

  // macros

  wire         own_ce;
  wire         own_we;
  wire [7:0]   own_addr;
  wire [31:0]  own_entry;

  barv_sram_256x32 u_ownership_table (
    .clk       (clk),
    .ce        (own_ce),
    .we        (own_we),
    .addr      (own_addr),
    .wdata     (tbl_wdata),
    .rdata     (own_entry),
    .bist_ctrl (own_bist_ctrl),
    .bist_fail (own_bist_fail),
    .test_mode (test_mode)
  );

  wire         queue_ce;
  wire         queue_we;
  wire [5:0]   queue_addr;
  wire [123:0] queue_wdata;
  wire [255:0] queue_rdata;

  barv_sram_64x256 u_replay_queue (
    .clk       (clk),
    .ce        (queue_ce),
    .we        (queue_we),
    .addr      (queue_addr),
    .wdata     ({132'd0, queue_wdata}),
    .rdata     (queue_rdata),
    .bist_ctrl (replay_bist_ctrl),
    .bist_fail (replay_bist_fail),
    .test_mode (test_mode)
  );

  wire         tag_write;
  wire [31:0]  tag_wdata;
  wire [63:0]  tag_rdata;

  barv_regfile_64x64 u_tag_table (
    .clk       (clk),
    .wen       (tag_write),
    .waddr     (next_tag),
    .wdata     ({32'd0, tag_wdata}),
    .ren       (c0_valid),
    .raddr     (c0_tag[5:0]),
    .rdata     (tag_rdata),
    .bist_ctrl (tag_bist_ctrl),
    .bist_fail (tag_bist_fail),
    .test_mode (test_mode)
  );

  // upper bits of the queue and tag words are not used
  wire unused_bits = &{1'b0, queue_rdata[255:124], tag_rdata[63:32], cpl_data[95:91], cpl_data[79:64]};

  // filter and replay queue

  wire [FILTER_DEPTH-1:0] hit;
  wire [FILTER_DEPTH-1:0] released;
  wire [FILTER_DEPTH-1:0] queued;
  wire                    hold_taken;
  wire                    older_in_flight;
  wire [FILTER_DEPTH-1:0] fresh_at_r4;
  wire [FILTER_DEPTH-1:0] marked_at_r5;
  wire [FILTER_DEPTH-1:0] held;
  wire [FILTER_DEPTH-1:0] replayed;
  wire [63:0]             tags_freed;
  wire                    replaying;
  wire                    filter_in_use;

  barv_filter #(
    .FILTER_DEPTH (FILTER_DEPTH)
  ) u_filter (
    .clk             (clk),
    .rst             (slice_reset),
    .hold_req        (hold_req),
    .hold_page       (hold_page),
    .hold_ack        (hold_ack),
    .hold_entry      (hold_entry),
    .hold_refused    (hold_refused),
    .drained         (drained),
    .release_req     (release_req),
    .release_entry   (release_entry),
    .release_ack     (release_ack),
    .compare_page    (r3_data[105:98]),
    .hit             (hit),
    .released        (released),
    .queued          (queued),
    .hold_taken      (hold_taken),
    .older_in_flight (older_in_flight),
    .fresh_at_r4     (fresh_at_r4),
    .marked_at_r5    (marked_at_r5),
    .held            (held),
    .replayed        (replayed),
    .tags_in_use     (allocated),
    .tags_freed      (tags_freed),
    .replaying       (replaying),
    .in_use          (filter_in_use)
  );

  wire         hold_push;
  wire [123:0] hold_record;
  wire         fetch;
  wire         head_valid;
  wire [123:0] head_record;
  wire         inject;
  wire [6:0]   free_slots;
  wire         replay_busy;

  barv_replay u_replay (
    .clk         (clk),
    .rst         (slice_reset),
    .push        (hold_push),
    .push_record (hold_record),
    .fetch       (fetch),
    .head_valid  (head_valid),
    .head_record (head_record),
    .take        (inject),
    .free_slots  (free_slots),
    .busy        (replay_busy),
    .ram_ce      (queue_ce),
    .ram_we      (queue_we),
    .ram_addr    (queue_addr),
    .ram_wdata   (queue_wdata),
    .ram_rdata   (queue_rdata[123:0])
  );

  // stalls

  wire r5_may_hold;
  wire r5_stall;
  wire r5_leave;
  wire r5_free;
  wire tbl_go;
  wire r4_advance;
  wire head_released;
  wire head_write;
  wire [1:0] reads_in_flight;
  wire [1:0] fresh_in_flight;
  wire tag_room_for_replay;

  // Every stall below comes from registers, so the R5 decision on the ownership entry feeds
  // no enable of the pipeline or of the ownership table.
  assign r5_may_hold = ~r5_replay & (r5_hit != {FILTER_DEPTH{1'b0}});
  assign r5_stall    = spare_valid | ~error_room | (r5_may_hold & fetch);
  assign r5_leave    = r5_valid & ~r5_stall & ~slice_reset;
  assign r5_free     = ~r5_valid | ~r5_stall;

  // the table access takes the ownership port ahead of R4
  assign tbl_go = tbl_req & ~tbl_ack_reg & ~slice_reset;

  // a replayed read comes in under the same tag credit as the lane input
  reg head_entry_released;
  integer e;
  always @* begin
    head_entry_released = 1'b0;
    for (e = 0; e < FILTER_DEPTH; e = e + 1) begin
      head_entry_released = head_entry_released | (released[e] & (head_record[123:119] == e[4:0]));
    end
  end

  assign head_released = head_entry_released;
  assign head_write    = head_record[WRITE];
  assign reads_in_flight = {1'b0, r3_valid & ~r3_data[WRITE]} + {1'b0, r3_waiting_read} + {1'b0, r5_valid & ~r5_record[WRITE]};
  assign fresh_in_flight = {1'b0, r3_valid} + {1'b0, r3_waiting} + {1'b0, r5_valid & ~r5_replay};
  assign tag_room_for_replay = (free_tags > ({5'd0, reads_in_flight} + {6'd0, admit_reg & ~r3_waiting}));

  // R4: ownership read and filter compare

  // R4 works on the lane input register, or on the replay head, which takes the slot while the
  // lane input register waits. The compare and the read are repeated until the request moves on.
  assign inject     = head_valid & head_released & r5_free & ~tbl_go & (head_write | tag_room_for_replay) & ~slice_reset;
  assign r3_take    = r3_valid & r5_free & ~tbl_go & ~inject & ~slice_reset;
  assign r4_advance = inject | r3_take;

  wire [7:0] r4_page = inject ? head_record[105:98] : r3_data[105:98];

  assign own_ce   = tbl_go | r4_advance;
  assign own_we   = tbl_go & tbl_we;
  assign own_addr = tbl_go ? tbl_index : r4_page;

  assign fresh_at_r4  = hit & {FILTER_DEPTH{r3_valid}};
  assign marked_at_r5 = r5_hit & {FILTER_DEPTH{r5_valid & ~r5_replay}};

  reg [FILTER_DEPTH-1:0] replay_hit;
  always @* begin
    for (e = 0; e < FILTER_DEPTH; e = e + 1) begin
      replay_hit[e] = (head_record[123:119] == e[4:0]);
    end
  end

  // R5: forward, hold or refuse

  // A request to the page that passed the compare before the hold is older than the hold, and
  // the tag record waits until it has left R5 and the lane output.
  wire hold_at_r4    = hold_taken & (r4_page == hold_page);
  wire hold_at_r5    = hold_taken & (r5_record[105:98] == hold_page);
  wire hold_at_out   = hold_taken & (out_data[21:14] == hold_page);
  wire hold_at_spare = hold_taken & (spare_data[21:14] == hold_page);

  always @(posedge clk) begin
    if (slice_reset) begin
      r5_valid <= 1'b0;
      r5_older <= 1'b0;
    end else if (r4_advance) begin
      r5_valid <= 1'b1;
      r5_older <= hold_at_r4;
    end else begin
      if (r5_leave) begin
        r5_valid <= 1'b0;
      end
      r5_older <= (r5_older | hold_at_r5) & ~r5_leave;
    end
  end

  always @(posedge clk) begin
    if (inject) begin
      r5_record <= head_record[118:0];
      r5_replay <= 1'b1;
      r5_hit    <= replay_hit;
    end else if (r3_take) begin
      r5_record       <= r3_data;
      r5_replay       <= 1'b0;
      r5_hit          <= hit;
      r5_saw_released <= ((hit & released) != {FILTER_DEPTH{1'b0}});
    end
  end

  // held while the entry holds, while it was still holding when compared at R4, or while an
  // older request of the page waits in the queue, the head register or a replay stage
  wire r5_hold = r5_may_hold & (~r5_saw_released | ((r5_hit & queued) != {FILTER_DEPTH{1'b0}}));

  // ownership check
  wire [2:0]  r5_host     = r5_record[HOST +: 3];
  wire        r5_write    = r5_record[WRITE];
  // A table access while R5 waits would overwrite the read data that R5 still needs, so the
  // data is kept in a register until the request leaves R5.
  reg         own_kept;
  reg  [31:0] own_saved;
  reg         saved_parity_bad;

  always @(posedge clk) begin
    if (slice_reset) begin
      own_kept <= 1'b0;
    end else if (r4_advance || r5_leave) begin
      own_kept <= 1'b0;
    end else if (tbl_go && r5_valid) begin
      own_kept <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (tbl_go && !own_kept) begin
      own_saved        <= own_entry;
      saved_parity_bad <= ^own_entry;
    end
  end

  // the parity tree works on the macro output alone, and the kept copy has its parity saved
  wire [31:0] ownership   = own_kept ? own_saved : own_entry;
  wire        parity_bad  = own_kept ? saved_parity_bad : ^own_entry;
  wire        share_ok    = ownership[4 + r5_host];
  wire        owner_ok    = ownership[3] & (ownership[2:0] == r5_host);
  wire        permitted   = ~parity_bad & (r5_write ? owner_ok : share_ok);
  wire [2:0]  refusal     = parity_bad ? 3'd5 : 3'd6;

  wire forward   = r5_leave & ~r5_hold & permitted;
  wire refuse    = r5_leave & ~r5_hold & ~permitted;

  // Every read that leaves R5 unheld takes the next tag, and a refused read gives it back in
  // the next cycle, so the tag logic does not wait on the ownership entry.
  wire allocate  = r5_leave & ~r5_hold & ~r5_write;

  assign hold_push   = r5_leave & r5_hold;
  assign held        = r5_hit & {FILTER_DEPTH{hold_push}};
  assign replayed    = r5_hit & {FILTER_DEPTH{r5_leave & r5_replay}};

  reg [4:0] hit_index;
  always @* begin
    hit_index = 5'd0;
    for (e = 0; e < FILTER_DEPTH; e = e + 1) begin
      hit_index = hit_index | ({5{r5_hit[e]}} & e[4:0]);
    end
  end

  assign hold_record = {hit_index, r5_record};

  assign tag_write = allocate;
  wire [7:0] r5_host_select = 8'd1 << r5_host;

  assign tag_wdata = {r5_host_select, r5_record[87:72], r5_record[95:88]};

  // lane request
  wire [7:0]   lane_tag     = r5_write ? 8'd0 : {epoch, next_tag};
  wire [127:0] lane_request = {r5_record[63:0], r5_record[71:64], r5_record[87:72], lane_tag,
                               10'd0, r5_record[105:96], r5_record[114:106], 2'd0, r5_write};

  // R6: lane output

  // The port is masked by the slice's reset register in the cycle that ends with the output
  // entries cleared, so that a read whose tag is freed with them never reached the endpoint.
  wire out_pop = out_valid & req_ready & ~slice_reset;

  always @(posedge clk) begin
    if (slice_reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_pop) begin
        out_valid   <= spare_valid | forward;
        spare_valid <= spare_valid & forward;
      end else if (forward) begin
        out_valid   <= 1'b1;
        spare_valid <= out_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (out_pop && spare_valid) begin
      out_data  <= spare_data;
      out_older <= spare_older | hold_at_spare;
    end else if (out_pop || !out_valid) begin
      out_data  <= lane_request;
      out_older <= r5_older | hold_at_r5;
    end else begin
      out_older <= out_older | hold_at_out;
    end
  end

  always @(posedge clk) begin
    if (!spare_valid) begin
      spare_data  <= lane_request;
      spare_older <= r5_older | hold_at_r5;
    end else begin
      spare_older <= spare_older | hold_at_spare;
    end
  end

  assign older_in_flight = (r5_valid & r5_older)
                         | (out_valid & out_older) | (spare_valid & spare_older);

  assign req_valid = out_valid & ~slice_reset;
  assign req_data  = out_data;

  // tags

  // lowest set bit of eight, one-hot, and its number
  function [7:0] lowest;
    input [7:0] vector;
    reg   [7:0] seen;
    begin
      seen = vector | (vector << 1);
      seen = seen | (seen << 2);
      seen = seen | (seen << 4);
      lowest = vector & ~(seen << 1);
    end
  endfunction

  function [2:0] encode;
    input [7:0] one_hot;
    integer     bit_index;
    begin
      encode = 3'd0;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        encode = encode | ({3{one_hot[bit_index]}} & bit_index[2:0]);
      end
    end
  endfunction

  // A read that never left the lane output is dropped by a core reset with its tag, since no
  // completion will come for it. Tags of reads already sent stay allocated and become stale.
  wire        out_read   = out_valid & ~out_data[0];
  wire        spare_read = spare_valid & ~spare_data[0];
  wire [63:0] unsent     = slice_reset ? (({63'd0, out_read} << out_data[37:32]) | ({63'd0, spare_read} << spare_data[37:32])) : 64'd0;
  wire [63:0] completed  = ({63'd0, c1_free} << c1_index) | ({63'd0, returned} << returned_tag);
  wire [63:0] taken      = next_one & {64{allocate}};

  assign tags_freed = completed | unsent;

  // The next tag moves on to another free tag in every cycle, taken or not, so that the choice
  // waits on no decision of R5. Tags freed in this cycle are left out of the choice, so the
  // free count takes them one cycle late as well. The tag is kept one-hot beside its number, so
  // the search needs no decoder.
  // The search runs over eight groups of eight tags, so that it stays a shallow tree.
  wire [63:0] other_tags     = ~allocated & ~next_one;
  reg  [7:0]  group_free;
  reg  [63:0] group_first;
  reg  [63:0] next_choice;
  reg  [7:0]  choice_in_group;
  integer     group;

  always @* begin
    for (group = 0; group < 8; group = group + 1) begin
      group_free[group] = other_tags[8*group +: 8] != 8'd0;
      group_first[8*group +: 8] = lowest(other_tags[8*group +: 8]);
    end
  end

  wire [7:0] first_group = lowest(group_free);

  always @* begin
    choice_in_group = 8'd0;
    for (group = 0; group < 8; group = group + 1) begin
      next_choice[8*group +: 8] = group_first[8*group +: 8] & {8{first_group[group]}};
      choice_in_group = choice_in_group | next_choice[8*group +: 8];
    end
  end
  wire [63:0] allocated_next = (allocated | taken) & ~tags_freed;
  wire [2:0]  freed_count    = {2'd0, c1_free} + {2'd0, returned} + {2'd0, out_read & slice_reset} + {2'd0, spare_read & slice_reset};

  always @(posedge clk) begin
    if (slice_power_reset) begin
      allocated  <= 64'd0;
      stale      <= 64'd0;
      free_tags  <= 7'd64;
      freed_late <= 3'd0;
      next_tag   <= 6'd0;
      next_one   <= 64'd1;
    end else begin
      allocated  <= allocated_next;
      stale      <= (stale & ~tags_freed) | (slice_reset ? allocated_next : 64'd0);
      free_tags  <= free_tags - {6'd0, allocate} + {4'd0, freed_late};
      freed_late <= freed_count;
      if (group_free != 8'd0) begin
        next_tag <= {encode(first_group), encode(choice_in_group)};
        next_one <= next_choice;
      end
    end
  end

  // tag of a refused read, given back one cycle later, also across a core reset
  always @(posedge clk) begin
    if (slice_power_reset) begin
      returned <= 1'b0;
    end else begin
      returned <= allocate & ~permitted;
    end
  end

  always @(posedge clk) begin
    returned_tag <= next_tag;
  end

  // the epoch moves on with the first clock edge after a core reset
  always @(posedge clk) begin
    if (slice_power_reset) begin
      epoch      <= 2'd0;
      reset_seen <= 1'b0;
    end else begin
      reset_seen <= slice_reset;
      if (reset_seen && !slice_reset) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  // completion path

  // C0 and C1 run through a core reset, so that a completion already taken frees its tag
  wire        cpl_take   = cpl_valid & cpl_ready;
  wire [5:0]  c0_index   = c0_tag[5:0];
  wire        c0_known   = allocated[c0_index];
  wire        c0_stale   = stale[c0_index];
  wire        c0_current = (c0_tag[7:6] == epoch);

  always @(posedge clk) begin
    if (slice_power_reset) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
    end else begin
      c0_valid <= cpl_take;
      c1_valid <= c0_valid;
    end
  end

  always @(posedge clk) begin
    if (cpl_take) begin
      c0_status    <= cpl_data[90:88];
      c0_tag       <= cpl_data[87:80];
      c0_read_data <= cpl_data[63:0];
    end
  end

  always @(posedge clk) begin
    c1_deliver   <= c0_valid & c0_known & ~c0_stale & c0_current;
    c1_free      <= c0_valid & c0_known & (c0_stale | c0_current);
    c1_index     <= c0_index;
    c1_status    <= c0_status;
    c1_read_data <= c0_read_data;
  end

  // completion queue entries: {host one-hot, status, host tag, requester id, read data}
  wire             push_data   = c1_valid & c1_deliver & ~slice_reset;
  wire [ENTRY-1:0] data_entry  = {tag_rdata[31:24], c1_status, tag_rdata[7:0], tag_rdata[23:8], c1_read_data};
  wire [ENTRY-1:0] error_entry = {r5_host_select, refusal, r5_record[95:88], r5_record[87:72], 64'd0};
  wire [1:0]       added       = {1'b0, push_data} + {1'b0, refuse};

  // The occupancy is a thermometer code over the six entries (filled[i]: more than i entries),
  // so that the new entries and the pops shift it instead of going through an adder. It is
  // worked out for both outcomes of R5, whose refusal comes late from the ownership parity.
  wire [7:0] grown_kept    = push_data ? {1'b0, filled, 1'b1} : {2'b00, filled};
  wire [7:0] grown_refused = push_data ? {filled, 2'b11} : {1'b0, filled, 1'b1};

  // New entries are written to the backlog even when they go straight on to an offered entry,
  // and the backlog is read at its write pointer less its count. That read pointer is kept in a
  // register, worked out with the occupancy below.
  wire [1:0]       error_write    = backlog_write + {1'b0, push_data};
  wire [ENTRY-1:0] backlog_first  = backlog[backlog_read];
  wire [ENTRY-1:0] backlog_second = backlog[backlog_read + 2'd1];
  wire [ENTRY-1:0] new_first      = push_data ? data_entry : error_entry;

  // first and second entries behind the offered ones, before this cycle's pops
  wire [ENTRY-1:0] behind_first  = filled[2] ? backlog_first : new_first;
  wire [ENTRY-1:0] behind_second = filled[3] ? backlog_second : filled[2] ? new_first : error_entry;

  // candidates for the offered entries, one per pop case, from registers and the new entries
  wire [ENTRY-1:0] first_kept     = filled[0] ? offer[0] : behind_first;
  wire [ENTRY-1:0] first_moved    = filled[1] ? offer[1] : behind_first;
  wire [ENTRY-1:0] second_kept    = filled[1] ? offer[1] : filled[0] ? behind_first : behind_second;
  wire [ENTRY-1:0] second_moved   = filled[1] ? behind_first : behind_second;

  // The pops come late, across the completion crossbar, so they only select among the
  // candidates above. A host takes only an entry whose host bit it sees, so a pop is never of an
  // empty entry, and a pop of entry 1 alone leaves entry 0 in place.
  wire pop_first   = cq_pop[0];
  wire pop_second  = cq_pop[1];
  wire case_none   = ~pop_first & ~pop_second;
  wire case_second = ~pop_first & pop_second;
  wire case_first  = pop_first & ~pop_second;
  wire case_both   = pop_first & pop_second;
  wire pop_one     = pop_first ^ pop_second;

  wire [ENTRY-1:0] first_next  = ({ENTRY{~pop_first}} & first_kept)
                               | ({ENTRY{case_first}} & first_moved)
                               | ({ENTRY{case_both}} & behind_first);
  wire [ENTRY-1:0] second_next = ({ENTRY{case_none}} & second_kept)
                               | ({ENTRY{case_second}} & behind_first)
                               | ({ENTRY{case_first}} & second_moved)
                               | ({ENTRY{case_both}} & behind_second);

  // backlog entries of an occupancy, from its bits 5:2, modulo four
  function [1:0] used;
    input [3:0] behind;
    begin
      used = {behind[1] ^ behind[3], behind[0] ^ behind[1] ^ behind[2] ^ behind[3]};
    end
  endfunction

  // Occupancy, backlog read pointer and host bits after the pops, {read, filled, first hosts,
  // second hosts, any}, for one outcome of R5. Both outcomes are prepared and the refusal
  // picks one at the end.
  function [31:0] outcome;
    input [1:0] write;
    input [7:0] grown;
    input [7:0] first_kept_hosts;
    input [7:0] first_moved_hosts;
    input [7:0] first_behind_hosts;
    input [7:0] second_kept_hosts;
    input [7:0] second_moved_hosts;
    input [7:0] second_behind_hosts;
    input       none;
    input       second;
    input       first;
    input       both;
    reg   [7:0] kept;
    reg   [7:0] moved;
    reg   [7:0] behind;
    reg   [7:0] kept_second;
    reg   [7:0] after_second;
    reg   [7:0] moved_second;
    reg   [7:0] last_second;
    reg   [7:0] first_hosts;
    reg   [7:0] second_hosts;
    begin
      kept         = first_kept_hosts & {8{grown[0]}};
      moved        = first_moved_hosts & {8{grown[1]}};
      behind       = first_behind_hosts & {8{grown[2]}};
      kept_second  = second_kept_hosts & {8{grown[1]}};
      after_second = first_behind_hosts & {8{grown[2]}};
      moved_second = second_moved_hosts & {8{grown[2]}};
      last_second  = second_behind_hosts & {8{grown[3]}};
      first_hosts  = ({8{none | second}} & kept) | ({8{first}} & moved) | ({8{both}} & behind);
      second_hosts = ({8{none}} & kept_second) | ({8{second}} & after_second)
                   | ({8{first}} & moved_second) | ({8{both}} & last_second);
      outcome[31:30] = ({2{none}} & (write - used(grown[5:2])))
                     | ({2{second | first}} & (write - used(grown[6:3])))
                     | ({2{both}} & (write - used(grown[7:4])));
      outcome[29:24] = ({6{none}} & grown[5:0]) | ({6{second | first}} & grown[6:1]) | ({6{both}} & grown[7:2]);
      outcome[23:16] = first_hosts;
      outcome[15:8]  = second_hosts;
      outcome[7:0]   = ({8{none}} & (kept | kept_second)) | ({8{second}} & (kept | after_second))
                     | ({8{first}} & (moved | moved_second)) | ({8{both}} & (behind | last_second));
    end
  endfunction

  // Every outcome is prepared from registers for each pop case and each result of R5, and kept
  // as a net, so that the pops and the refusal meet only in the final one-hot select.
  (* keep *) wire [31:0] none_kept;
  (* keep *) wire [31:0] second_kept_outcome;
  (* keep *) wire [31:0] first_kept_outcome;
  (* keep *) wire [31:0] both_kept;
  (* keep *) wire [31:0] none_refused;
  (* keep *) wire [31:0] second_refused;
  (* keep *) wire [31:0] first_refused;
  (* keep *) wire [31:0] both_refused;

  assign none_kept           = outcome(error_write, grown_kept,
                                       first_kept[98:91], first_moved[98:91], behind_first[98:91],
                                       second_kept[98:91], second_moved[98:91], behind_second[98:91],
                                       1'b1, 1'b0, 1'b0, 1'b0);
  assign second_kept_outcome = outcome(error_write, grown_kept,
                                       first_kept[98:91], first_moved[98:91], behind_first[98:91],
                                       second_kept[98:91], second_moved[98:91], behind_second[98:91],
                                       1'b0, 1'b1, 1'b0, 1'b0);
  assign first_kept_outcome  = outcome(error_write, grown_kept,
                                       first_kept[98:91], first_moved[98:91], behind_first[98:91],
                                       second_kept[98:91], second_moved[98:91], behind_second[98:91],
                                       1'b0, 1'b0, 1'b1, 1'b0);
  assign both_kept           = outcome(error_write, grown_kept,
                                       first_kept[98:91], first_moved[98:91], behind_first[98:91],
                                       second_kept[98:91], second_moved[98:91], behind_second[98:91],
                                       1'b0, 1'b0, 1'b0, 1'b1);
  assign none_refused        = outcome(error_write + 2'd1, grown_refused,
                                       first_kept[98:91], first_moved[98:91], behind_first[98:91],
                                       second_kept[98:91], second_moved[98:91], behind_second[98:91],
                                       1'b1, 1'b0, 1'b0, 1'b0);
  assign second_refused      = outcome(error_write + 2'd1, grown_refused,
                                       first_kept[98:91], first_moved[98:91], behind_first[98:91],
                                       second_kept[98:91], second_moved[98:91], behind_second[98:91],
                                       1'b0, 1'b1, 1'b0, 1'b0);
  assign first_refused       = outcome(error_write + 2'd1, grown_refused,
                                       first_kept[98:91], first_moved[98:91], behind_first[98:91],
                                       second_kept[98:91], second_moved[98:91], behind_second[98:91],
                                       1'b0, 1'b0, 1'b1, 1'b0);
  assign both_refused        = outcome(error_write + 2'd1, grown_refused,
                                       first_kept[98:91], first_moved[98:91], behind_first[98:91],
                                       second_kept[98:91], second_moved[98:91], behind_second[98:91],
                                       1'b0, 1'b0, 1'b0, 1'b1);

  wire [31:0] next_outcome = ({32{case_none & ~refuse}} & none_kept)
                           | ({32{case_second & ~refuse}} & second_kept_outcome)
                           | ({32{case_first & ~refuse}} & first_kept_outcome)
                           | ({32{case_both & ~refuse}} & both_kept)
                           | ({32{case_none & refuse}} & none_refused)
                           | ({32{case_second & refuse}} & second_refused)
                           | ({32{case_first & refuse}} & first_refused)
                           | ({32{case_both & refuse}} & both_refused);

  always @(posedge clk) begin
    offer[0] <= first_next;
    offer[1] <= second_next;
  end

  always @(posedge clk) begin
    if (slice_reset) begin
      filled         <= 6'd0;
      offer_hosts[0] <= 8'd0;
      offer_hosts[1] <= 8'd0;
      offer_any      <= 8'd0;
      backlog_write  <= 2'd0;
      backlog_read   <= 2'd0;
    end else begin
      filled         <= next_outcome[29:24];
      offer_hosts[0] <= next_outcome[23:16];
      offer_hosts[1] <= next_outcome[15:8];
      offer_any      <= next_outcome[7:0];
      backlog_write  <= backlog_write + added;
      backlog_read   <= next_outcome[31:30];
    end
  end

  // The error entry is written where it would go only while it has room, so that it never
  // overwrites a waiting entry when R5 does not refuse.
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : backlog_entry
      always @(posedge clk) begin
        if (push_data && backlog_write == g) begin
          backlog[g] <= data_entry;
        end else if (error_room && error_write == g) begin
          backlog[g] <= error_entry;
        end
      end
    end
  endgenerate

  // Room is counted from registers and this cycle's pops. An error completion from R5 is
  // given room one entry ahead of the lane port, so R5 never waits behind the endpoint.
  wire [2:0] cq_queued  = {2'd0, filled[0]} + {2'd0, filled[1]} + {2'd0, filled[2]}
                        + {2'd0, filled[3]} + {2'd0, filled[4]} + {2'd0, filled[5]};
  wire [3:0] cq_claimed = {1'b0, cq_queued} + {3'd0, c0_valid} + {3'd0, c1_valid & c1_deliver}
                        + {3'd0, cpl_ready_reg} + {3'd0, error_room};

  always @(posedge clk) begin
    if (slice_reset) begin
      cpl_ready_reg <= 1'b0;
      error_room    <= 1'b0;
    end else begin
      cpl_ready_reg <= (cq_claimed + 4'd2 <= CQ_DEPTH)
                     | (pop_one & (cq_claimed + 4'd1 <= CQ_DEPTH))
                     | (case_both & (cq_claimed <= CQ_DEPTH));
      error_room    <= (cq_claimed + 4'd1 <= CQ_DEPTH)
                     | (pop_one & (cq_claimed <= CQ_DEPTH))
                     | (case_both & (cq_claimed <= CQ_DEPTH + 1));
    end
  end

  // A ready register holds its value while the gate is closed, so the local copy of the gate
  // enable masks it. That copy is also cleared through a core reset, which covers the cycles in
  // which a slice woken by the reset has not yet cleared the register.
  assign cpl_ready = cpl_ready_reg & awake;

  assign cq_host  = {offer_hosts[1], offer_hosts[0]};
  assign cq_any   = offer_any;
  assign cq_data  = {5'd0, offer[1][90:0], 5'd0, offer[0][90:0]};

  // table access

  always @(posedge clk) begin
    if (slice_reset) begin
      tbl_ack_reg <= 1'b0;
    end else begin
      tbl_ack_reg <= tbl_go;
    end
  end

  assign tbl_ack   = tbl_ack_reg;
  assign tbl_rdata = own_entry;

  // credit and busy

  // Admission is computed one cycle ahead from registers, counting a grant that the current
  // credit may still make, so every request admitted finds a queue entry and a tag at R5.
  // It also pauses once a new request has been held behind the replays of a released page,
  // until no released page has requests left to replay. Under steady traffic to that page the
  // replays would otherwise never catch up, and its filter entry would never be freed.
  reg  follow_up;
  wire following = replaying & (follow_up | (hold_push & r5_saw_released));

  always @(posedge clk) begin
    if (slice_reset) begin
      follow_up <= 1'b0;
      admit_reg <= 1'b0;
    end else begin
      follow_up <= following;
      admit_reg <= (free_slots > {5'd0, fresh_in_flight} + {6'd0, admit_reg})
                 & (free_tags > {5'd0, reads_in_flight} + {6'd0, admit_reg} + {6'd0, head_valid & ~head_write})
                 & ~following;
    end
  end

  assign admit = admit_reg;

  always @(posedge clk) begin
    busy_reg <= r3_valid | r5_valid | out_valid | spare_valid | filter_in_use | replay_busy
              | (allocated != 64'd0) | filled[0] | c0_valid | c1_valid
              | tbl_req | tbl_ack_reg;
  end

  assign busy = busy_reg;

endmodule
