module write_path #(
  parameter int PENDING_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [28:0]  region_base,
  input  logic [28:0]  region_limit,

  input  logic         host_valid,
  input  logic [28:0]  host_addr,
  input  logic [255:0] host_data,
  input  logic [31:0]  host_be,
  output logic         host_ready,
  output logic         port_ready,

  input  logic         rd_valid,
  input  logic [1:0]   rd_kind,
  input  logic [28:0]  rd_addr,
  input  logic [7:0]   rd_tag,

  input  logic [255:0] dec_data,
  input  logic [2:0]   dec_status,

  output logic         hazard_valid,

  output logic         drop_valid,
  output logic [28:0]  drop_addr,
  output logic [7:0]   drop_count,

  output logic         sw_valid,
  input  logic         sw_ready,
  output logic [23:0]  sw_line,
  output logic [2:0]   sw_slice,
  output logic [63:0]  sw_data,
  output logic         sw_resident,
  output logic         sw_way,
  input  logic         sw_busy,

  output logic         hint_valid,
  output logic [7:0]   hint_set,

  output logic         rq_valid,
  output logic [23:0]  rq_line,
  output logic [2:0]   rq_slice,
  input  logic         rq_done,
  input  logic         rq_way,

  input  logic [7:0]   pin_set,
  output logic [1:0]   pin_ways,

  output logic         mrq_valid,
  input  logic         mrq_ready,
  output logic [1:0]   mrq_op,
  output logic [28:0]  mrq_addr,
  output logic [7:0]   mrq_tag,
  output logic [7:0]   mrq_count,
  output logic [5:0]   mrq_entry,
  input  logic         data_sent,
  input  logic [5:0]   sent_entry,
  input  logic [5:0]   sent_row,

  input  logic         pull_valid,
  input  logic [5:0]   pull_row,
  output logic [255:0] pull_data,
  output logic [31:0]  pull_mask,

  output logic         idle
);

  localparam int ENTRIES = PENDING_ENTRIES + 16;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int RING_DEPTH = 1 << ENTRY_W;
  localparam int ENCODE_DEPTH = 8;
  localparam int ENCODE_W = $clog2(ENCODE_DEPTH);
  localparam int ROWS = 64;
  // from a WR_DATA request register load to its pull's store read, with a front end that takes and pulls at once
  localparam int PULL_DELAY = 4;

  localparam logic [1:0] KIND_HOST = 2'd0;
  localparam logic [1:0] KIND_OLD = 2'd1;
  localparam logic [1:0] OP_RD_OLD = 2'd0;
  localparam logic [1:0] OP_WR_DATA = 2'd2;
  localparam logic [2:0] STATUS_ERASED = 3'd2;

  function automatic logic [ENTRY_W:0] first_entry(input logic [ENTRIES-1:0] candidates);
    first_entry = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (candidates[index]) begin
        first_entry = {1'b1, ENTRY_W'(index)};
      end
    end
  endfunction

  function automatic logic [6:0] first_row(input logic [ROWS-1:0] candidates);
    first_row = '0;
    for (int index = ROWS - 1; index >= 0; index--) begin
      if (candidates[index]) begin
        first_row = {1'b1, 6'(index)};
      end
    end
  endfunction

  // a < b for 32-bit operands, as a less flag and an equal flag for each byte
  function automatic logic [7:0] below_bytes(input logic [31:0] a, input logic [31:0] b);
    for (int index = 0; index < 4; index++) begin
      below_bytes[2*index] = a[8*index +: 8] < b[8*index +: 8];
      below_bytes[2*index+1] = a[8*index +: 8] == b[8*index +: 8];
    end
  endfunction

  function automatic logic below_merge(input logic [7:0] bytes);
    below_merge = 1'b0;
    for (int index = 0; index < 4; index++) begin
      below_merge = bytes[2*index] | (bytes[2*index+1] & below_merge);
    end
  endfunction

  // pending table
  logic [ENTRIES-1:0]         entry_live;
  logic [ENTRIES-1:0]         entry_closed;
  logic [ENTRIES-1:0]         entry_plain;
  logic [ENTRIES-1:0]         entry_drop;
  logic [ENTRIES-1:0]         entry_resident;
  logic [ENTRIES-1:0]         entry_asked;
  logic [ENTRIES-1:0]         entry_way;
  logic [28:0]                entry_addr [ENTRIES];
  logic [26:0]                entry_rel [ENTRIES];
  logic [31:0]                entry_mask [ENTRIES];
  logic [7:0]                 entry_count [ENTRIES];
  logic [5:0]                 entry_row [ENTRIES];
  logic [ENTRIES-1:0]         entry_allocate;
  logic [ENTRIES-1:0]         entry_merge;

  // open entries
  logic [ENTRY_W:0] open_count;
  logic             open_room;
  logic             open_room_next;

  // row pool
  logic [ROWS-1:0] row_busy;
  logic [ROWS-1:0] row_sent;
  logic [31:0]     row_mask [ROWS];

  // merge stage
  logic                       w2_valid;
  logic [28:0]                w2_addr;
  logic [255:0]               w2_data;
  logic [31:0]                w2_be;
  logic [26:0]                w2_rel;
  logic                       w2_region;
  logic                       w2_full;
  logic [ENTRIES-1:0]         w2_match_low;
  logic [ENTRIES-1:0]         w2_match_high;
  logic [ENTRIES-1:0]         w2_waits_high;
  logic [ENTRIES-1:0]         w2_moves_high;
  logic [ENTRIES-1:0]         w2_match;
  logic                       w2_same;
  logic                       w2_same_moves;
  logic                       w2_same_waits;
  logic [ENTRIES-1:0]         w2_allocated;
  logic [ENTRIES-1:0]         w2_hits;
  logic                       w2_advance;

  // free entry and row, picked a cycle ahead
  logic                       free_entry_ok;
  logic [ENTRY_W-1:0]         free_entry;
  logic [ENTRIES-1:0]         free_slot;
  logic                       free_row_ok;
  logic [5:0]                 free_row;
  logic                       free_entry_ok_next;
  logic                       free_row_ok_next;

  // old data
  logic                       old_stage_valid [2:10];
  logic [ENTRY_W-1:0]         old_stage_entry [2:10];
  logic                       old_go;
  logic [ENTRY_W-1:0]         old_entry;
  logic [ENTRIES-1:0]         old_slot;
  logic [ENTRIES-1:0]         old_next;
  logic [31:0]                old_mask_next;
  logic [5:0]                 old_row;
  logic                       old_arrive;

  // store ports
  logic         store_write_en;
  logic [5:0]   store_write_row;
  logic [255:0] store_write_data;
  logic [31:0]  store_write_byte_en;
  logic         store_read_en;
  logic [5:0]   store_read_row;
  logic [255:0] store_read_data;

  // residency and old-data request order
  logic [ENTRY_W-1:0] ring [RING_DEPTH];
  logic [ENTRY_W:0]   ring_tail;
  logic [ENTRY_W:0]   ring_request;
  logic [ENTRY_W:0]   ring_done;
  logic [ENTRY_W:0]   ring_old;
  logic [ENTRY_W-1:0] request_entry;
  logic [ENTRY_W-1:0] done_entry;
  logic [ENTRY_W-1:0] asked_entry;
  logic               old_pending;

  // read-back and encoding
  logic               readback_pop;
  logic [ENTRY_W-1:0] readback_head;
  logic [5:0]         readback_head_row;
  logic               readback_head_drop;
  logic               readback_not_empty;
  logic               readback_go;
  logic               readback_waits;
  logic [3:0]         readback_age;
  logic               data_hold;
  logic [ENTRY_W-1:0] readback_entry;
  logic [ENCODE_W:0]  encode_reserved;
  logic               encode_credit;
  logic               encoder_free;
  logic               encode_in_valid;
  logic [255:0]       encode_in_data;
  logic [ENTRY_W-1:0] encode_in_entry;
  logic               encode_out_valid;
  logic [63:0]        encode_out_slice;
  logic [ENTRY_W-1:0] encode_out_entry;
  logic               slice_pop;
  logic               slice_direct;
  logic               slice_take;
  logic               stage_free;
  logic [ENTRY_W-1:0] take_entry;
  logic [63:0]        take_slice;
  logic [ENTRY_W+63:0] slice_head;
  logic               slice_not_empty;
  logic [ENTRY_W-1:0] slice_entry;
  logic               slice_needs_write;

  // write-data requests
  logic               data_pop;
  logic [ENTRY_W-1:0] data_entry;
  logic               data_not_empty;
  logic               prefer_data;
  logic               select_data;
  logic               request_load;
  logic [5:0]         data_row;

  // merge decisions
  logic                       hit_live;
  logic                       hit_open;
  logic                       count_full;
  logic                       new_closed;
  logic                       merge_go;
  logic                       alloc_go;
  logic                       old_same;
  logic                       old_merge_new;
  logic [31:0]                old_fill;
  logic [31:0]                merge_bytes;
  logic                       w2_takes;
  logic                       old_drop;
  // a count of 255 is kept as a flag, since it gates the old-data merge into the store's byte enables
  logic [ENTRIES-1:0]         entry_at_max;
  logic [5:0]                 hit_row;

  // address match in the cycle of acceptance
  logic [29:0]                region_span_end;
  logic [29:0]                region_end;
  logic [ENTRIES-1:0]         host_match_low;
  logic [ENTRIES-1:0]         host_match_high;
  logic [ENTRIES-1:0]         host_blocked;
  logic                       alloc_blocked;
  logic [7:0]                 w2_base_bytes;
  logic [7:0]                 w2_end_bytes;

  // ready state, registered in every cycle
  logic                       taken;
  logic                       ready_idle;
  logic                       alloc_blocked_q;
  logic                       open_short_q;
  logic                       taken_full;
  logic                       place_blocked;
  logic                       bypass_waits;
  logic                       hit_moves;
  logic                       hit_waits;

  // the region ends at its limit or 2^27 beats above its base, whichever is lower
  assign region_span_end = {1'b0, region_base} + 30'h0800_0000;
  assign region_end = ({1'b0, region_limit} < region_span_end) ? {1'b0, region_limit} : region_span_end;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign host_match_low[entry] = (entry_addr[entry][13:0] == host_addr[13:0]);
    assign host_match_high[entry] = entry_live[entry] && (entry_addr[entry][28:14] == host_addr[28:14]);
    assign host_blocked[entry] = entry_closed[entry] || (entry_count[entry] >= 8'd254) || old_slot[entry] || (old_stage_valid[9] && (old_stage_entry[9] != ENTRY_W'(entry)));
  end

  assign alloc_blocked = !free_entry_ok_next || !free_row_ok_next || old_stage_valid[9] || readback_pop || (encode_reserved > (ENCODE_W+1)'(ENCODE_DEPTH - 4));
  assign bypass_waits = new_closed || old_stage_valid[9];

  // the pins give the address late in the cycle, so only compares are registered from it, each in two
  // halves that are joined after the register, with the entry's state folded into the upper half
  always_ff @(posedge clk) begin
    if (rst) begin
      w2_valid <= 1'b0;
    end else if (host_valid) begin
      w2_valid <= 1'b1;
    end else if (w2_advance) begin
      w2_valid <= 1'b0;
    end
  end

  // the stage loads whenever ready is high, which it is only while the stage empties, so the wide
  // enable does not wait for fe_wr_valid
  always_ff @(posedge clk) begin
    if (host_ready) begin
      w2_addr <= host_addr;
      w2_data <= host_data;
      w2_be <= host_be;
      w2_full <= &host_be;
      w2_base_bytes <= below_bytes({3'b000, host_addr}, {3'b000, region_base});
      w2_end_bytes <= below_bytes({3'b000, host_addr}, {2'b00, region_end});
      w2_match_low <= host_match_low;
      w2_match_high <= host_match_high;
      w2_waits_high <= host_match_high & host_blocked;
      w2_moves_high <= host_match_high & ~host_blocked;
      w2_same <= (w2_addr == host_addr);
      w2_same_moves <= (w2_addr == host_addr) && alloc_go && !bypass_waits;
      w2_same_waits <= (w2_addr == host_addr) && alloc_go && bypass_waits;
      w2_allocated <= entry_allocate;
    end
  end

  assign w2_match = w2_match_low & w2_match_high;

  // a write allocating in the merge stage is not in the table yet
  assign w2_hits = w2_match | (w2_same ? w2_allocated : '0);

  // ready falls after every write that may wait in the merge stage
  // it is worked out a cycle late, from the registered matches and the table state of the cycle in which
  // the write was taken, so that the address from the pins reaches nothing but compares
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      ready_idle <= 1'b1;
    end else begin
      taken <= host_valid;
      ready_idle <= !w2_valid || w2_advance;
    end
  end

  // the byte enables from the pins reach only a register, and the open place joins the test after it
  always_ff @(posedge clk) begin
    alloc_blocked_q <= alloc_blocked;
    open_short_q <= !open_room_next;
    taken_full <= &host_be;
  end

  assign place_blocked = alloc_blocked_q || (open_short_q && !taken_full);

  // at most one entry matches, and never along with the write allocating in the merge stage
  assign hit_moves = (|(w2_match_low & w2_moves_high)) || w2_same_moves;
  assign hit_waits = (|(w2_match_low & w2_waits_high)) || w2_same_waits;

  always_comb begin
    if (!taken) begin
      host_ready = ready_idle;
    end else if (place_blocked) begin
      host_ready = hit_moves;
    end else begin
      host_ready = !hit_waits;
    end
  end

  // the pin's ready is decoded the same way from copies of these registers, because host_ready also
  // enables every register of the merge stage, and its buffer tree was too slow for the west-edge budget
  logic                       taken_copy;
  logic                       ready_idle_copy;
  logic                       alloc_blocked_copy;
  logic                       open_short_copy;
  logic                       taken_full_copy;
  logic [ENTRIES-1:0]         match_low_copy;
  logic [ENTRIES-1:0]         moves_high_copy;
  logic [ENTRIES-1:0]         waits_high_copy;
  logic                       same_moves_copy;
  logic                       same_waits_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_copy <= 1'b0;
      ready_idle_copy <= 1'b1;
    end else begin
      taken_copy <= host_valid;
      ready_idle_copy <= !w2_valid || w2_advance;
    end
  end

  always_ff @(posedge clk) begin
    alloc_blocked_copy <= alloc_blocked;
    open_short_copy <= !open_room_next;
    taken_full_copy <= &host_be;
    if (host_ready) begin
      match_low_copy <= host_match_low;
      moves_high_copy <= host_match_high & ~host_blocked;
      waits_high_copy <= host_match_high & host_blocked;
      same_moves_copy <= (w2_addr == host_addr) && alloc_go && !bypass_waits;
      same_waits_copy <= (w2_addr == host_addr) && alloc_go && bypass_waits;
    end
  end

  always_comb begin
    if (!taken_copy) begin
      port_ready = ready_idle_copy;
    end else if (alloc_blocked_copy || (open_short_copy && !taken_full_copy)) begin
      port_ready = (|(match_low_copy & moves_high_copy)) || same_moves_copy;
    end else begin
      port_ready = !((|(match_low_copy & waits_high_copy)) || same_waits_copy);
    end
  end

  // merge or allocate
  assign w2_rel = 27'(w2_addr - region_base);
  assign w2_region = !below_merge(w2_base_bytes) && below_merge(w2_end_bytes);
  assign hit_live = |(w2_hits & entry_live);
  assign hit_open = |(w2_hits & entry_live & ~entry_closed);
  assign count_full = |(w2_hits & entry_at_max);
  assign new_closed = !w2_region || w2_full;
  assign old_same = |(w2_hits & old_slot);
  assign encoder_free = !readback_go && encode_credit;

  assign merge_go = w2_valid && hit_open && !count_full && (!old_go || old_same);
  assign alloc_go = w2_valid && !hit_live && free_entry_ok && free_row_ok && !old_go && (new_closed ? encoder_free : open_room);
  assign w2_advance = merge_go || alloc_go;

  always_comb begin
    hit_row = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (w2_hits[entry]) begin
        hit_row = hit_row | entry_row[entry];
      end
    end
  end

  // old data
  assign old_arrive = rd_valid && (rd_kind == KIND_OLD) && (rd_tag[7:ENTRY_W] == '0) && (32'(rd_tag[ENTRY_W-1:0]) < ENTRIES);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 2; stage <= 10; stage++) begin
        old_stage_valid[stage] <= 1'b0;
      end
    end else begin
      old_stage_valid[2] <= old_arrive;
      for (int stage = 3; stage <= 9; stage++) begin
        old_stage_valid[stage] <= old_stage_valid[stage-1];
      end
      old_stage_valid[10] <= old_stage_valid[9] && entry_live[old_stage_entry[9]] && !entry_closed[old_stage_entry[9]] && entry_asked[old_stage_entry[9]];
    end
  end

  always_ff @(posedge clk) begin
    old_stage_entry[2] <= rd_tag[ENTRY_W-1:0];
    for (int stage = 3; stage <= 10; stage++) begin
      old_stage_entry[stage] <= old_stage_entry[stage-1];
    end
    old_row <= entry_row[old_stage_entry[9]];
  end

  assign old_go = old_stage_valid[10];
  assign old_entry = old_stage_entry[10];

  // the merging entry and the bytes its old data fills are registered a cycle ahead, with a merge of that
  // cycle included
  assign old_next = old_stage_valid[9] ? ((ENTRIES'(1) << old_stage_entry[9]) & entry_live & ~entry_closed & entry_asked) : '0;

  always_comb begin
    old_mask_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (old_next[entry]) begin
        old_mask_next = old_mask_next | entry_mask[entry] | (entry_merge[entry] ? w2_be : 32'h0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      old_slot <= '0;
      old_fill <= '0;
    end else begin
      old_slot <= old_next;
      old_fill <= (old_next != '0) ? ~old_mask_next : '0;
    end
  end

  // the merging entry is open, so a write that hits it merges unless its count is full
  // the test is made a cycle ahead from the merging entry's next state, because its result selects every
  // byte of the store write; a write taken in that cycle is compared with the entry's address directly, a
  // held one keeps its hit, and a newly allocated entry is never the merging one
  logic [28:0] old_addr_next;
  logic        old_hit_low;
  logic        old_hit_high;
  logic        old_hit_held;
  logic        old_from_host;
  logic        old_w2_valid;
  logic        old_at_max;

  assign old_addr_next = entry_addr[old_stage_entry[9]];

  always_ff @(posedge clk) begin
    old_hit_low <= (old_addr_next[13:0] == host_addr[13:0]);
    old_hit_high <= (old_addr_next[28:14] == host_addr[28:14]);
    old_hit_held <= w2_hits[old_stage_entry[9]];
    old_from_host <= host_ready;
    old_w2_valid <= host_valid || (w2_valid && !w2_advance);
    old_at_max <= entry_merge[old_stage_entry[9]] ? (entry_count[old_stage_entry[9]] == 8'd254) : entry_at_max[old_stage_entry[9]];
  end

  assign old_merge_new = old_w2_valid && (old_from_host ? (old_hit_low && old_hit_high) : old_hit_held) && !old_at_max;
  assign w2_takes = !old_go || old_merge_new;
  assign merge_bytes = w2_takes ? w2_be : 32'h0;

  // a full mask never reads the old status
  assign old_drop = !(&(~old_fill | merge_bytes)) && (dec_status > STATUS_ERASED);

  // store write port, with the old data in the bytes that it fills and the merge stage's write elsewhere
  assign store_write_en = old_go || w2_advance;

  always_comb begin
    if (old_go) begin
      store_write_row = old_row;
    end else if (merge_go) begin
      store_write_row = hit_row;
    end else begin
      store_write_row = free_row;
    end
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      store_write_byte_en[byte_index] = old_fill[byte_index] || merge_bytes[byte_index];
      store_write_data[8*byte_index +: 8] = (old_fill[byte_index] && !merge_bytes[byte_index]) ? dec_data[8*byte_index +: 8] : w2_data[8*byte_index +: 8];
    end
  end

  // store read port, pulls first
  assign readback_pop = readback_not_empty && encode_credit && (readback_head_drop || !pull_valid);
  assign store_read_en = pull_valid || (readback_pop && !readback_head_drop);
  assign store_read_row = pull_valid ? pull_row : readback_head_row;

  // pulls may come in every cycle, so a read-back that they keep from the port leaves out one WR_DATA
  // request after PULL_DELAY cycles, and holds back every request once that gap has had time to reach the
  // port, after which only pulls already requested can come ahead of it
  always_ff @(posedge clk) begin
    if (rst) begin
      readback_waits <= 1'b0;
      readback_age <= '0;
    end else begin
      readback_waits <= (readback_waits || (readback_not_empty && !readback_head_drop && pull_valid)) && !readback_pop;
      if (!readback_waits || readback_pop) begin
        readback_age <= '0;
      end else if (readback_age != '1) begin
        readback_age <= readback_age + 1'b1;
      end
    end
  end

  assign data_hold = readback_waits && ((readback_age == 4'(PULL_DELAY)) || (readback_age > 4'(2 * PULL_DELAY)));

  write_path_store u_store (
    .clk           (clk),
    .rst           (rst),
    .write_en      (store_write_en),
    .write_row     (store_write_row),
    .write_data    (store_write_data),
    .write_byte_en (store_write_byte_en),
    .read_en       (store_read_en),
    .read_row      (store_read_row),
    .read_data     (store_read_data)
  );

  // pending table update
  logic [ENTRIES-1:0]         entry_close;
  logic [ENTRIES-1:0]         entry_settle;
  logic [ENTRIES-1:0]         entry_ask;
  logic [ENTRIES-1:0]         entry_release;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign entry_allocate[entry] = alloc_go && free_slot[entry];
    assign entry_merge[entry] = w2_valid && w2_hits[entry] && entry_live[entry] && !entry_closed[entry] && !entry_at_max[entry] && (!old_go || old_slot[entry]);
    assign entry_close[entry] = old_slot[entry];
    assign entry_settle[entry] = rq_done && (done_entry == ENTRY_W'(entry));
    assign entry_ask[entry] = request_load && !select_data && (asked_entry == ENTRY_W'(entry));
    assign entry_release[entry] = data_sent && (sent_entry == 6'(entry));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_live <= '0;
    end else begin
      entry_live <= (entry_live | entry_allocate) & ~entry_release;
    end
  end

  // the free entry's fields follow the merge stage in every cycle, so only entry_live waits for alloc_go
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (free_slot[entry]) begin
        entry_closed[entry] <= new_closed;
        entry_plain[entry] <= !w2_region;
        entry_drop[entry] <= 1'b0;
        entry_resident[entry] <= 1'b0;
        entry_asked[entry] <= 1'b0;
        entry_addr[entry] <= w2_addr;
        entry_rel[entry] <= w2_rel;
        entry_mask[entry] <= w2_be;
        entry_count[entry] <= 8'd1;
        entry_at_max[entry] <= 1'b0;
        entry_row[entry] <= free_row;
      end
      if (entry_merge[entry]) begin
        entry_mask[entry] <= entry_mask[entry] | w2_be;
        entry_count[entry] <= entry_count[entry] + 8'd1;
        entry_at_max[entry] <= (entry_count[entry] == 8'd254);
      end
      if (entry_close[entry]) begin
        entry_closed[entry] <= 1'b1;
        entry_drop[entry] <= old_drop;
      end
      if (entry_settle[entry]) begin
        entry_resident[entry] <= 1'b1;
        entry_way[entry] <= rq_way;
      end
      if (entry_ask[entry]) begin
        entry_asked[entry] <= 1'b1;
      end
    end
  end

  // open entries, counted down at the old-data merge
  // the room for the next cycle leaves out a merge of this cycle, which only delays a write by a cycle
  assign open_room = (open_count < (ENTRY_W+1)'(PENDING_ENTRIES));
  assign open_room_next = ((open_count + (ENTRY_W+1)'(alloc_go && !new_closed)) < (ENTRY_W+1)'(PENDING_ENTRIES));

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= '0;
    end else begin
      open_count <= open_count + (ENTRY_W+1)'(alloc_go && !new_closed) - (ENTRY_W+1)'(old_go);
    end
  end

  // free entry and row picks
  logic [ENTRY_W:0]           entry_pick_all;
  logic [ENTRY_W:0]           entry_pick_other;
  logic [6:0]                 row_pick_all;
  logic [6:0]                 row_pick_other;
  logic [ROWS-1:0]            row_taken;

  assign entry_pick_all = first_entry(~entry_live);
  assign entry_pick_other = first_entry(~entry_live & ~free_slot);
  assign row_taken = ROWS'(1) << free_row;
  assign row_pick_all = first_row(~row_busy);
  assign row_pick_other = first_row(~row_busy & ~row_taken);

  assign free_entry_ok_next = alloc_go ? entry_pick_other[ENTRY_W] : entry_pick_all[ENTRY_W];
  assign free_row_ok_next = alloc_go ? row_pick_other[6] : row_pick_all[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_entry_ok <= 1'b0;
      free_entry <= '0;
      free_slot <= '0;
      free_row_ok <= 1'b0;
      free_row <= '0;
    end else if (alloc_go) begin
      free_entry_ok <= entry_pick_other[ENTRY_W];
      free_entry <= entry_pick_other[ENTRY_W-1:0];
      free_slot <= entry_pick_other[ENTRY_W] ? (ENTRIES'(1) << entry_pick_other[ENTRY_W-1:0]) : '0;
      free_row_ok <= row_pick_other[6];
      free_row <= row_pick_other[5:0];
    end else begin
      free_entry_ok <= entry_pick_all[ENTRY_W];
      free_entry <= entry_pick_all[ENTRY_W-1:0];
      free_slot <= entry_pick_all[ENTRY_W] ? (ENTRIES'(1) << entry_pick_all[ENTRY_W-1:0]) : '0;
      free_row_ok <= row_pick_all[6];
      free_row <= row_pick_all[5:0];
    end
  end

  // row pool
  assign data_row = sent_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_busy <= '0;
      row_sent <= '0;
    end else begin
      if (pull_valid && row_sent[pull_row]) begin
        row_busy[pull_row] <= 1'b0;
        row_sent[pull_row] <= 1'b0;
      end
      if (alloc_go) begin
        row_busy[free_row] <= 1'b1;
      end
      if (data_sent) begin
        row_sent[data_row] <= 1'b1;
      end
    end
  end

  // residency and old-data request order
  assign request_entry = ring[ring_request[ENTRY_W-1:0]];
  assign done_entry = ring[ring_done[ENTRY_W-1:0]];
  assign asked_entry = ring[ring_old[ENTRY_W-1:0]];
  assign old_pending = (ring_old != ring_done) || rq_done;

  // residency request register
  logic rq_load;

  assign rq_load = (ring_request != ring_tail) && (!rq_valid || rq_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= 1'b0;
    end else if (rq_load) begin
      rq_valid <= 1'b1;
    end else if (rq_done) begin
      rq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_load) begin
      rq_line <= entry_rel[request_entry][26:3];
      rq_slice <= entry_rel[request_entry][2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_tail <= '0;
      ring_request <= '0;
      ring_done <= '0;
      ring_old <= '0;
    end else begin
      if (alloc_go && !new_closed) begin
        ring_tail <= ring_tail + 1'b1;
      end
      if (rq_load) begin
        ring_request <= ring_request + 1'b1;
      end
      if (rq_done) begin
        ring_done <= ring_done + 1'b1;
      end
      if (request_load && !select_data) begin
        ring_old <= ring_old + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_go && !new_closed) begin
      ring[ring_tail[ENTRY_W-1:0]] <= free_entry;
    end
  end

  // line-state hint for the cache: the set of the residency request after the one on offer, else of the
  // write in the merge stage, which may be waiting there for an open place
  logic [ENTRY_W:0]   hint_index;
  logic               hint_queued;
  logic [ENTRY_W-1:0] hint_entry;

  logic               hint_pick;
  logic [ENTRY_W-1:0] hint_pick_entry;

  assign hint_index = ring_request + (ENTRY_W+1)'(rq_load);
  assign hint_queued = (hint_index != ring_tail);
  assign hint_entry = ring[hint_index[ENTRY_W-1:0]];

  // a queued request's entry is picked in one cycle and its set read in the next, since the two table reads
  // did not fit in one
  always_ff @(posedge clk) begin
    if (rst) begin
      hint_pick <= 1'b0;
      hint_valid <= 1'b0;
    end else begin
      hint_pick <= hint_queued;
      hint_valid <= hint_pick || (w2_valid && w2_region);
    end
  end

  always_ff @(posedge clk) begin
    hint_pick_entry <= hint_entry;
    hint_set <= hint_pick ? entry_rel[hint_pick_entry][10:3] : w2_rel[10:3];
  end

  // read-back queue of closed entries
  // an entry joins the queue a cycle after its old data merges, since the store writes the row a cycle late,
  // with its row and drop flag, so that the store's read address needs no table read
  logic               readback_push;
  logic [ENTRY_W-1:0] readback_push_entry;
  logic [5:0]         readback_push_row;
  logic               readback_push_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_push <= 1'b0;
    end else begin
      readback_push <= old_go;
    end
  end

  always_ff @(posedge clk) begin
    readback_push_entry <= old_entry;
    readback_push_row <= old_row;
    readback_push_drop <= old_drop;
  end

  write_path_fifo #(
    .WIDTH (ENTRY_W + 7),
    .DEPTH (RING_DEPTH)
  ) u_readback (
    .clk       (clk),
    .rst       (rst),
    .push      (readback_push),
    .push_data ({readback_push_drop, readback_push_row, readback_push_entry}),
    .pop       (readback_pop),
    .head      ({readback_head_drop, readback_head_row, readback_head}),
    .not_empty (readback_not_empty)
  );

  // four copies of the read-back flag select the encoder's input, a quarter of its 256 bits each, so
  // that each copy can sit by its part of the select
  logic [3:0]         readback_go_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_go <= 1'b0;
      readback_go_copy <= '0;
    end else begin
      readback_go <= readback_pop;
      readback_go_copy <= {4{readback_pop}};
    end
  end

  always_ff @(posedge clk) begin
    readback_entry <= readback_head;
  end

  // encoder slots, two may be taken in one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      encode_reserved <= '0;
    end else begin
      encode_reserved <= encode_reserved + (ENCODE_W+1)'(readback_pop) + (ENCODE_W+1)'(alloc_go && new_closed) - (ENCODE_W+1)'(slice_take);
    end
  end

  assign encode_credit = (encode_reserved <= (ENCODE_W+1)'(ENCODE_DEPTH - 2));

  assign encode_in_valid = readback_go || (alloc_go && new_closed);
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_encode_in
    assign encode_in_data[64*quarter +: 64] = readback_go_copy[quarter] ? store_read_data[64*quarter +: 64] : w2_data[64*quarter +: 64];
  end
  assign encode_in_entry = readback_go ? readback_entry : free_entry;

  rs_encoder #(
    .SIDE_W (ENTRY_W)
  ) u_encoder (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (encode_in_valid),
    .in_data   (encode_in_data),
    .in_side   (encode_in_entry),
    .out_valid (encode_out_valid),
    .out_slice (encode_out_slice),
    .out_side  (encode_out_entry)
  );

  // slice writes to the cache
  // an encoded slice goes straight to the output stage when the queue is empty, and is pushed and popped
  // in the same cycle so that the queue's slots are written from the encoder's valid alone
  write_path_fifo #(
    .WIDTH (ENTRY_W + 64),
    .DEPTH (ENCODE_DEPTH)
  ) u_slices (
    .clk       (clk),
    .rst       (rst),
    .push      (encode_out_valid),
    .push_data ({encode_out_entry, encode_out_slice}),
    .pop       (slice_take),
    .head      (slice_head),
    .not_empty (slice_not_empty)
  );

  assign slice_entry = slice_head[ENTRY_W+63:64];

  // slice write register
  // the slice data alternates between two places and only the place that is not on offer loads, in every
  // cycle, so that the cache's late sw_ready reaches the enables of the line and flags alone
  logic               stage_valid;
  logic               stage_write;
  logic [ENTRY_W-1:0] stage_entry;
  logic               stage_leave;
  logic [ENTRY_W-1:0] cache_entry;
  logic [63:0]        data_place [2];
  logic               data_head;

  assign stage_leave = stage_valid && (!stage_write || sw_ready);
  assign stage_free = !stage_valid || stage_leave;
  assign slice_pop = slice_not_empty && stage_free;
  assign slice_direct = encode_out_valid && !slice_not_empty && stage_free;
  assign slice_take = slice_pop || slice_direct;
  assign take_entry = slice_not_empty ? slice_entry : encode_out_entry;
  assign take_slice = slice_not_empty ? slice_head[63:0] : encode_out_slice;
  assign slice_needs_write = !entry_plain[take_entry] && !entry_drop[take_entry];
  assign sw_valid = stage_valid && stage_write;
  assign sw_data = data_place[data_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (slice_take) begin
      stage_valid <= 1'b1;
    end else if (stage_leave) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_head <= 1'b0;
    end else if (slice_take) begin
      data_head <= !data_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < 2; place++) begin
      if (data_head != 1'(place)) begin
        data_place[place] <= take_slice;
      end
    end
    if (slice_take) begin
      stage_write <= slice_needs_write;
      stage_entry <= take_entry;
      sw_resident <= entry_resident[take_entry];
      sw_way <= entry_way[take_entry];
      sw_line <= entry_rel[take_entry][26:3];
      sw_slice <= entry_rel[take_entry][2:0];
    end
    if (sw_valid && sw_ready) begin
      cache_entry <= stage_entry;
    end
  end

  // write-data requests wait for their slice to reach the cache
  write_path_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (RING_DEPTH)
  ) u_data (
    .clk       (clk),
    .rst       (rst),
    .push      (stage_leave),
    .push_data (stage_entry),
    .pop       (data_pop),
    .head      (data_entry),
    .not_empty (data_not_empty)
  );

  // memory requests
  // the cache holds the last slice it took until it is in the line state, and its WR_DATA is requested
  // from the cycle after the slice leaves, which is decided from registers because sw_ready comes late
  logic data_ready;

  assign data_ready = data_not_empty && !data_hold && !(sw_busy && (data_entry == cache_entry));
  assign select_data = data_ready && (!old_pending || prefer_data);
  assign request_load = (data_ready || old_pending) && (!mrq_valid || mrq_ready);
  assign data_pop = request_load && select_data;

  // request register
  always_ff @(posedge clk) begin
    if (rst) begin
      mrq_valid <= 1'b0;
      prefer_data <= 1'b0;
    end else begin
      if (request_load) begin
        mrq_valid <= 1'b1;
        prefer_data <= !select_data;
      end else if (mrq_ready) begin
        mrq_valid <= 1'b0;
      end
    end
  end

  // fields are read after the register, since the entry holds them until the request is taken
  logic               request_data;
  logic [ENTRY_W-1:0] request_entry_q;

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_data <= select_data;
      request_entry_q <= select_data ? data_entry : asked_entry;
    end
  end

  // a row's pull mask is worked out as its WR_DATA is requested and written a cycle later, before any pull
  // of the row can come, because the entry select at the release fanned out to 2,048 mask bits too late
  logic [5:0]  request_row;
  logic [31:0] request_mask;
  logic        request_mask_write;

  always_ff @(posedge clk) begin
    if (request_load && select_data) begin
      request_row <= entry_row[data_entry];
      if (entry_drop[data_entry]) begin
        request_mask <= 32'hffff_ffff;
      end else if (entry_plain[data_entry]) begin
        request_mask <= ~entry_mask[data_entry];
      end else begin
        request_mask <= 32'h0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_mask_write <= 1'b0;
    end else begin
      request_mask_write <= request_load && select_data;
    end
  end

  always_ff @(posedge clk) begin
    if (request_mask_write) begin
      row_mask[request_row] <= request_mask;
    end
  end

  assign mrq_op = request_data ? OP_WR_DATA : OP_RD_OLD;
  assign mrq_addr = entry_addr[request_entry_q];
  assign mrq_tag = request_data ? 8'(request_row) : 8'(request_entry_q);
  assign mrq_entry = 6'(request_entry_q);
  assign mrq_count = request_data ? entry_count[request_entry_q] : 8'd0;

  // pulls, data from the macro in the cycle after the read
  // the mask is selected by a one-hot register, because the row number fanned out to 2,048 mask bits
  // was too slow in the cycle of the pull
  logic [ROWS-1:0] pull_select;

  always_ff @(posedge clk) begin
    pull_select <= ROWS'(1) << pull_row;
  end

  always_comb begin
    pull_mask = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (pull_select[row]) begin
        pull_mask = pull_mask | row_mask[row];
      end
    end
  end

  assign pull_data = store_read_data;

  // host read hazard
  logic [ENTRIES-1:0]         read_match;
  logic                       read_hazard;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_hazard
    assign read_match[entry] = entry_live[entry] && (entry_addr[entry] == rd_addr);
  end

  assign read_hazard = (|read_match) || (w2_valid && (w2_addr == rd_addr));

  always_ff @(posedge clk) begin
    if (rst) begin
      hazard_valid <= 1'b0;
    end else begin
      hazard_valid <= rd_valid && (rd_kind == KIND_HOST) && read_hazard;
    end
  end

  // dropped writes are reported once their WR_DATA has been taken
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= data_sent && entry_drop[sent_entry[ENTRY_W-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    drop_addr <= entry_addr[sent_entry[ENTRY_W-1:0]];
    drop_count <= entry_count[sent_entry[ENTRY_W-1:0]];
  end

  // pin query
  logic [ENTRIES-1:0]         pinned;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_pin
    assign pinned[entry] = entry_live[entry] && entry_resident[entry] && (entry_rel[entry][10:3] == pin_set);
  end

  always_ff @(posedge clk) begin
    pin_ways[0] <= |(pinned & ~entry_way);
    pin_ways[1] <= |(pinned & entry_way);
  end

  // idle is registered, which is safe because no write is taken while a drain waits for it
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !w2_valid && (entry_live == '0) && (row_busy == '0);
    end
  end

endmodule
