module check_cache (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_walk,
  input  logic         scan_en,
  input  logic [28:0]  check_base,

  input  logic         lk_valid,
  input  logic         lk_host,
  input  logic [23:0]  lk_line,
  input  logic [2:0]   lk_slice,
  output logic         chk_valid,
  output logic [63:0]  chk_slice,

  input  logic         fb_valid,
  input  logic [7:0]   fb_tag,
  input  logic [255:0] fb_data,

  input  logic         sw_valid,
  output logic         sw_ready,
  input  logic [23:0]  sw_line,
  input  logic [2:0]   sw_slice,
  input  logic [63:0]  sw_data,
  input  logic         sw_resident,
  input  logic         sw_way,
  output logic         sw_busy,

  input  logic         hint_valid,
  input  logic [7:0]   hint_set,

  input  logic         rq_valid,
  input  logic [23:0]  rq_line,
  input  logic [2:0]   rq_slice,
  output logic         rq_done,
  output logic         rq_way,

  output logic [7:0]   pin_set,
  input  logic [1:0]   pin_ways,

  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [1:0]   cq_op,
  output logic [28:0]  cq_addr,
  output logic [7:0]   cq_tag,

  input  logic         cp_valid,
  input  logic [7:0]   cp_tag,
  output logic [255:0] cp_data,
  output logic [31:0]  cp_mask,

  input  logic         drain_req,
  input  logic         wp_idle,
  output logic         drain_done,
  output logic         walk_busy
);

  localparam int SLOTS = 8;
  localparam int BUFFERS = 2;

  localparam logic [1:0] OP_RD_FILL = 2'd1;
  localparam logic [1:0] OP_WR_CHECK = 2'd3;

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_NEW = 3'd1;
  localparam logic [2:0] SLOT_WAITV = 3'd2;
  localparam logic [2:0] SLOT_REQ0 = 3'd3;
  localparam logic [2:0] SLOT_REQ1 = 3'd4;
  localparam logic [2:0] SLOT_WAITD = 3'd5;
  localparam logic [2:0] SLOT_BEAT1 = 3'd6;

  localparam logic [3:0] C_IDLE = 4'd0;
  localparam logic [3:0] C_LSB = 4'd1;
  localparam logic [3:0] C_LSBCAP = 4'd2;
  localparam logic [3:0] C_EVAL = 4'd3;
  localparam logic [3:0] C_EVICT = 4'd4;
  localparam logic [3:0] C_COMMIT = 4'd5;
  localparam logic [3:0] C_SWMB = 4'd6;
  localparam logic [3:0] C_MBF = 4'd7;
  localparam logic [3:0] C_AROUND = 4'd8;
  localparam logic [3:0] C_DRAINWB = 4'd9;
  localparam logic [3:0] C_DRAINEND = 4'd10;

  localparam logic [1:0] OP_SW = 2'd0;
  localparam logic [1:0] OP_RQ = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_DRAIN = 2'd3;

  // byte k of slice j sits at beat byte 4k + (j mod 4)
  function automatic logic [63:0] beat_slice(input logic [255:0] beat, input logic [1:0] lane);
    logic [63:0] slice;
    for (int k = 0; k < 8; k++) begin
      slice[8*k +: 8] = beat[8*(4*k + int'(lane)) +: 8];
    end
    return slice;
  endfunction

  // macros

  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_addr;
  logic [63:0]  tag_wdata;
  logic [63:0]  tag_rdata;
  logic         tag_clk;

  clock_gate tag_gate (
    .clk       (clk),
    .enable    (tag_enable),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  sram_1p_256x64 tag_ram (
    .clk        (tag_clk),
    .enable     (tag_enable),
    .write_en   (tag_write),
    .addr       (tag_addr),
    .write_data (tag_wdata),
    .read_data  (tag_rdata)
  );

  logic [7:0]   row_enable;
  logic [7:0]   row_write;
  logic [7:0]   row_addr [8];
  logic [127:0] quarter_wdata [4];
  logic [127:0] row_rdata [8];

  for (genvar m = 0; m < 8; m++) begin : g_row
    logic row_clk;

    clock_gate row_gate (
      .clk       (clk),
      .enable    (row_enable[m]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    sram_1p_256x128 row_ram (
      .clk        (row_clk),
      .enable     (row_enable[m]),
      .write_en   (row_write[m]),
      .addr       (row_addr[m]),
      .write_data (quarter_wdata[m % 4]),
      .read_data  (row_rdata[m])
    );
  end

  // state

  logic [8:0]   walk_count;
  logic         walk_busy_copy;

  logic         line_state_valid [2];
  logic [7:0]   line_state_set [2];
  logic [63:0]  line_state_row [2];
  logic         line_state_dirty [2];
  logic         line_state_recent;

  logic         fetch_capture;
  logic         fetch_lookup;
  logic         fetch_entry;
  logic         fetch_target;
  logic [7:0]   fetch_set;
  logic [63:0]  s4_row;
  logic [63:0]  lookup_row;
  logic         ahead_want;
  logic [7:0]   ahead_set;

  logic         merge_valid;
  logic         merge_way;
  logic [2:0]   merge_row_copy [2];
  logic [1:0]   merge_quarter;
  logic [7:0]   merge_set;
  logic [127:0] merge_data;
  logic [1:0]   merge_new;
  logic [1:0]   merge_have;

  logic [2:0]   slot_state [SLOTS];
  logic [23:0]  slot_line [SLOTS];
  logic [2:0]   slot_slice [SLOTS];
  logic         slot_way [SLOTS];
  logic         slot_host [SLOTS];
  logic [63:0]  slot_row [SLOTS];
  logic         slot_row_valid [SLOTS];
  logic         slot_commit_pending [SLOTS];
  logic         tag_written;
  logic [7:0]   tag_written_set;
  logic [63:0]  tag_written_row;

  logic [1:0]   reserved_age [256][2];
  logic [1:0]   reserved_ways [256];
  logic [2:0]   reserved_slice [256][2];

  logic         victim_valid [BUFFERS];
  logic         victim_armed [BUFFERS];
  logic [23:0]  victim_line [BUFFERS];
  logic [7:0]   victim_dirty [BUFFERS];
  logic [63:0]  victim_data [BUFFERS][8];
  logic [1:0]   victim_request [BUFFERS];
  logic [1:0]   victim_pull [BUFFERS];
  logic         victim_older;

  logic         reader_busy;
  logic [3:0]   reader_need;
  logic [3:0]   reader_issued;
  logic         reader_way;
  logic [7:0]   reader_set;
  logic         reader_buffer;

  logic [255:0] lru;

  logic [3:0]   ctl_state;
  logic [3:0]   merge_return;
  logic [1:0]   op_kind;
  logic [23:0]  op_line;
  logic [2:0]   op_slice;
  logic [2:0]   op_slot;
  logic         op_way;
  logic [31:0]  op_entry;
  logic [1:0]   turn;
  logic [3:0]   starve;
  logic [4:0]   retry_timer;
  logic         retry_armed;

  logic [255:0] fill_first_beat;
  logic [255:0] fill_second_beat;

  // a row read from the tag macro, with the ways of committed fills as they will be once written. a commit
  // reaches the macro with the next tag write to its set, which for a fill taken without its line state is
  // often its own install.
  // the override is decided from registers first, so the row passes a single mux
  function automatic logic [63:0] with_commits(input logic [63:0] row, input logic [7:0] set);
    logic [63:0] result;
    logic [1:0]  take;
    logic [15:0] tag [2];
    take = 2'b00;
    tag[0] = '0;
    tag[1] = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int w = 0; w < 2; w++) begin
        if (slot_commit_pending[i] && slot_way[i] == w[0] && slot_line[i][7:0] == set) begin
          take[w] = 1'b1;
          tag[w] = slot_line[i][23:8];
        end
      end
    end
    result = row;
    for (int w = 0; w < 2; w++) begin
      if (take[w]) begin
        result[32*w +: 32] = {16'd0, tag[w]};
      end
    end
    return result;
  endfunction

  // lookups and fill beats are registered once more before they reach the macros
  logic         lk2_valid;
  logic         lk2_host;
  logic [23:0]  lk2_line;
  logic [2:0]   lk2_slice;
  logic [3:0]   lk2_quarter;
  logic         lk2_buffered;
  logic         lk_buffered;
  logic         fb2_valid;
  logic         fb2_valid_copy;
  logic         fb2_install;
  logic         fb2_second;
  logic [2:0]   fb2_index;
  logic         fb2_way;
  logic         fb2_way_tag;
  logic [3:0]   fb2_way_row;
  logic [23:0]  fb2_line;

  // macro ownership this cycle

  logic         lookup_go;
  logic         fill_beat;
  logic         fill_beat_copy;
  logic [2:0]   fill_index;
  logic         fill_read;
  logic         fill_install;
  logic [7:0]   fill_set;
  logic         fill_way;
  logic         tag_free;
  logic [7:0]   row_free;
  logic [7:0]   reader_read;
  logic [7:0]   row_free_ctl;
  logic         merge_read_go;
  logic         merge_read_pending;

  assign lookup_go = lk2_valid & ~walk_busy;
  assign fill_beat = fb2_valid & ~walk_busy;
  // the fill beat flag is kept twice, and the copy feeds only the row owners and the slice write's
  // readiness, which reach the write path in the same cycle through sw_ready
  assign fill_beat_copy = fb2_valid_copy & ~walk_busy_copy;
  assign fill_index = fb2_index;
  assign fill_read = fill_beat & ~fb2_second & (slot_state[fill_index] == SLOT_WAITD);
  // a second beat installs when the first beat of its slot was read in the cycle before, which is what
  // SLOT_BEAT1 records, so the decision is registered with the beat
  assign fill_install = fb2_install & ~walk_busy;
  assign fill_set = fb2_line[7:0];
  assign fill_way = fb2_way;

  // whether the lookup's set is in the line-state buffer is decoded a cycle ahead as well, from entries that
  // stay, so that the tag macro's owner is known from registers
  always_comb begin
    lk_buffered = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (line_state_valid[e] && line_state_set[e] == lk_line[7:0] && !(fetch_capture && fetch_entry == e[0])
          && !(ctl_state == C_LSBCAP && fetch_target == e[0]) && ctl_state != C_DRAINWB) begin
        lk_buffered = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lk2_valid <= 1'b0;
      lk2_buffered <= 1'b0;
      lk2_quarter <= '0;
      fb2_valid <= 1'b0;
      fb2_valid_copy <= 1'b0;
      fb2_install <= 1'b0;
    end else begin
      lk2_valid <= lk_valid;
      lk2_buffered <= lk_valid & lk_buffered;
      lk2_quarter <= lk_valid ? (4'b0001 << lk_slice[2:1]) : 4'b0000;
      fb2_valid <= fb_valid & (fb_tag[7:4] == 4'b1000);
      fb2_valid_copy <= fb_valid & (fb_tag[7:4] == 4'b1000);
      fb2_install <= fb_valid & (fb_tag[7:4] == 4'b1000) & fb_tag[0] & fill_read & (fill_index == fb_tag[3:1]);
    end
    lk2_host <= lk_host;
    lk2_line <= lk_line;
    lk2_slice <= lk_slice;
    fb2_second <= fb_tag[0];
    fb2_index <= fb_tag[3:1];
    fb2_way <= slot_way[fb_tag[3:1]];
    fb2_way_tag <= slot_way[fb_tag[3:1]];
    fb2_way_row <= {4{slot_way[fb_tag[3:1]]}};
    fb2_line <= slot_line[fb_tag[3:1]];
  end

  // the quarter that a lookup reads is decoded a cycle ahead, since it gates the merge flush and the fast
  // slice write
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      row_free[m] = ~walk_busy_copy;
      if (lk2_quarter[m[1:0]]) begin
        row_free[m] = 1'b0;
      end
      if (fill_beat_copy && fill_way == m[2]) begin
        row_free[m] = 1'b0;
      end
      reader_read[m] = reader_busy & (reader_way == m[2]) & reader_need[m[1:0]] & ~reader_issued[m[1:0]] & row_free[m];
      row_free_ctl[m] = row_free[m] & ~reader_read[m];
    end
  end

  // the other half of a merge buffer row is read as soon as the row opens
  assign merge_read_go = merge_valid & (merge_have != 2'b11) & ~merge_read_pending & row_free_ctl[{merge_way, merge_quarter}];

  // fill merge

  logic [1:0]   fill_line_state_hit;
  logic [63:0]  fill_base;
  logic [7:0]   fill_old_valid;
  logic [63:0]  fill_slice [8];
  logic [63:0]  fill_tag_row;

  always_comb begin
    fill_base = with_commits(tag_rdata, fill_set);
    if (fill_line_state_hit[0]) begin
      fill_base = line_state_row[0];
    end
    if (fill_line_state_hit[1]) begin
      fill_base = line_state_row[1];
    end
    // the fill's way is kept in six registers: one for the tag row and the valid bits, one for each
    // quarter's 128-bit row select, which feeds that quarter's row macros, and the first for the rest
    fill_old_valid = fb2_way_tag ? fill_base[55:48] : fill_base[23:16];
    for (int j = 0; j < 8; j++) begin
      logic [127:0] old_row;
      old_row = row_rdata[{fb2_way_row[j / 2], j[2:1]}];
      if (fill_old_valid[j]) begin
        fill_slice[j] = old_row[64*j[0] +: 64];
      end else if (j < 4) begin
        fill_slice[j] = beat_slice(fill_first_beat, j[1:0]);
      end else begin
        fill_slice[j] = beat_slice(fill_second_beat, j[1:0]);
      end
    end
    fill_tag_row = fill_base;
    if (fb2_way_tag) begin
      fill_tag_row[47:32] = fb2_line[23:8];
      fill_tag_row[55:48] = 8'hff;
    end else begin
      fill_tag_row[15:0] = fb2_line[23:8];
      fill_tag_row[23:16] = 8'hff;
    end
  end

  // the first beat of a fill is kept until the second has been registered
  always_ff @(posedge clk) begin
    if (fb_valid && !fb_tag[0]) begin
      fill_first_beat <= fb_data;
    end
    fill_second_beat <= fb_data;
  end

  // lookup cycle 2, macro read

  logic         s2_line_state_select;
  logic [63:0]  s2_line_state_row;
  logic [1:0]   s2_line_state_hit;
  logic [1:0]   s2_merge_select;

  always_comb begin
    s2_line_state_select = 1'b0;
    s2_line_state_row = line_state_row[0];
    for (int e = 0; e < 2; e++) begin
      if (line_state_valid[e] && line_state_set[e] == lk2_line[7:0]) begin
        s2_line_state_select = 1'b1;
        s2_line_state_row = line_state_row[e];
      end
    end
    for (int w = 0; w < 2; w++) begin
      s2_line_state_hit[w] = (s2_line_state_row[32*w +: 16] == lk2_line[23:8]) & s2_line_state_row[32*w + 16 + int'(lk2_slice)];
      s2_merge_select[w] = merge_valid & (merge_way == w[0]) & (merge_set == lk2_line[7:0]) & (merge_quarter == lk2_slice[2:1])
                        & merge_new[lk2_slice[0]];
    end
  end

  // tag macro owner
  // a lookup or fill beat has the macro in its own cycle, since the read latency is fixed. a lookup whose set is in
  // the line-state buffer and the first beat of a fill whose set is there do not need it, and the controller then
  // has it.
  logic         lookup_tag;
  logic         fill_tag_spare;

  assign lookup_tag = lookup_go & ~lk2_buffered;
  always_comb begin
    fill_tag_spare = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (fill_line_state_hit[e] && !(fetch_capture && fetch_entry == e[0]) && !(ctl_state == C_LSBCAP && fetch_target == e[0])) begin
        fill_tag_spare = fill_read & (ctl_state != C_DRAINWB);
      end
    end
  end
  assign tag_free = ~walk_busy & ~lookup_tag & ~(fill_beat & ~fill_tag_spare);

  // lookup cycle 3, tag compare and way select

  logic         s3_valid;
  logic         s3_host;
  logic [23:0]  s3_line;
  logic [2:0]   s3_slice;
  logic [2:0]   s3_slice_way [2];
  logic         s3_line_state_select;
  logic [1:0]   s3_line_state_hit;
  logic [1:0]   s3_merge_select;
  logic [63:0]  s3_merge_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= lookup_go;
    end
    s3_host <= lk2_host;
    s3_line <= lk2_line;
    s3_slice <= lk2_slice;
    s3_slice_way[0] <= lk2_slice;
    s3_slice_way[1] <= lk2_slice;
    s3_line_state_select <= s2_line_state_select;
    s3_line_state_hit <= s2_line_state_hit;
    s3_merge_select <= s2_merge_select;
    s3_merge_data <= lk2_slice[0] ? merge_data[127:64] : merge_data[63:0];
  end

  logic [1:0]   s3_hit;
  logic [63:0]  s3_data [2];
  logic [1:0]   s3_way_replaced;

  // a way that a committed fill has taken still shows its victim in the macro until the install, and the
  // victim's writes since the commit have gone around the cache, so the victim does not hit there
  always_comb begin
    s3_way_replaced = 2'b00;
    for (int i = 0; i < SLOTS; i++) begin
      for (int w = 0; w < 2; w++) begin
        if (slot_state[i] >= SLOT_REQ0 && slot_way[i] == w[0] && slot_line[i][7:0] == s3_line[7:0]
            && slot_line[i][23:8] != s3_line[23:8]) begin
          s3_way_replaced[w] = 1'b1;
        end
      end
    end
  end

  // each way's 512-bit row select has its own copy of the slice number, and the tag compare the first
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [127:0] row;
      logic         macro_hit;
      row = row_rdata[{w[0], s3_slice_way[w][2:1]}];
      macro_hit = (tag_rdata[32*w +: 16] == s3_line[23:8]) & tag_rdata[32*w + 16 + int'(s3_slice)] & ~s3_way_replaced[w];
      s3_hit[w] = s3_line_state_select ? s3_line_state_hit[w] : macro_hit;
      s3_data[w] = s3_merge_select[w] ? s3_merge_data : (s3_slice_way[w][0] ? row[127:64] : row[63:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_valid <= 1'b0;
    end else begin
      chk_valid <= s3_valid & (|s3_hit);
    end
    chk_slice <= s3_hit[1] ? s3_data[1] : s3_data[0];
  end

  // lookup cycle 4, lru and fill slots

  logic         s4_valid;
  logic         s4_host;
  logic [23:0]  s4_line;
  logic [2:0]   s4_slice;
  logic [1:0]   s4_hit;
  logic         s4_row_kept;
  logic         ctl_fetch_miss;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_host <= s3_host;
    s4_line <= s3_line;
    s4_slice <= s3_slice;
    s4_hit <= s3_hit;
    // the row that a lookup read from the macro, held for a fill of its set while no write has changed it
    s4_row_kept <= ~s3_line_state_select & ~(tag_enable & tag_write & (tag_addr == s3_line[7:0]));
    // the row is kept two cycles, since the capture of a missing lookup's row comes a cycle after the
    // decision, and an enable from that decision was too slow for its 64 flops
    s4_row <= tag_rdata;
    lookup_row <= s4_row;
  end

  // operation under evaluation in the controller

  logic [23:0]  eval_line;
  logic [2:0]   eval_slice;
  logic [7:0]   eval_set;
  logic [15:0]  eval_tag;

  assign eval_line = op_line;
  assign eval_slice = op_slice;
  assign eval_set = eval_line[7:0];
  assign eval_tag = eval_line[23:8];

  // the controller decides from the evaluation of the cycle before, and waits while what it read changes

  logic         evq_fresh;
  logic         evq_pin_ok;
  logic         evq_present;
  logic         evq_hit_way;
  logic         evq_victim_found;
  logic         evq_victim_way;
  logic         evq_other_waiting;
  logic         evq_set_waiting;
  logic         evq_slice_valid;
  logic         evq_all_valid;
  logic         evq_line_slot;
  logic         evq_line_filled;
  logic [2:0]   evq_line_index;
  logic [15:0]  evq_tag [2];
  logic [7:0]   evq_dirty [2];

  // pin answer and recent grants
  // pin_ways answers for the pin_set of the cycle before, and a grant reaches it three cycles later, so the
  // granted way is held here until then

  logic [7:0]   pin_answer_set;
  logic [1:0]   grant_age;
  logic [7:0]   grant_set;
  logic         grant_way;
  logic         rq_live;

  assign rq_live = rq_valid & ~rq_done;

  // fill slot matches

  logic         slot_free_any;
  logic         slot_free_two;
  logic [2:0]   slot_free_index;
  logic [2:0]   slot_free_high;
  logic         lookup_line_slot;
  logic         lookup_set_waiting;
  logic         lookup_want;
  logic         lookup_create;
  logic         ctl_slot_free;
  logic         eval_line_slot;
  logic [2:0]   eval_line_index;
  logic [2:0]   eval_line_state;
  logic         eval_set_waiting;
  logic         eval_other_waiting;
  logic [1:0]   eval_way_held;
  logic [SLOTS-1:0] rq_block_slot;
  logic         rq_blocked;
  logic         fill_pending;
  logic [2:0]   fill_pending_index;
  logic         fill_unbuffered;
  logic [7:0]   fill_unbuffered_set;
  logic [1:0]   entry_pending;
  logic         lookup_line_pending;
  logic         slots_quiet;
  logic         ctl_slot_create;
  logic [2:0]   ctl_slot_state;

  always_comb begin
    slot_free_any = 1'b0;
    slot_free_two = 1'b0;
    slot_free_index = 3'd0;
    slot_free_high = 3'd0;
    lookup_line_slot = 1'b0;
    lookup_set_waiting = 1'b0;
    eval_line_slot = 1'b0;
    eval_line_index = 3'd0;
    eval_line_state = SLOT_FREE;
    eval_set_waiting = 1'b0;
    eval_other_waiting = 1'b0;
    eval_way_held = 2'b00;
    rq_block_slot = '0;
    fill_pending = 1'b0;
    fill_pending_index = 3'd0;
    fill_unbuffered = 1'b0;
    fill_unbuffered_set = 8'd0;
    entry_pending = 2'b00;
    lookup_line_pending = 1'b0;
    slots_quiet = 1'b1;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      logic busy;
      logic held;
      logic pending;
      logic buffered;
      busy = slot_state[i] != SLOT_FREE;
      held = slot_state[i] >= SLOT_REQ0;
      pending = (slot_state[i] == SLOT_NEW) || (slot_state[i] == SLOT_WAITV && retry_armed);
      buffered = 1'b0;
      for (int e = 0; e < 2; e++) begin
        if (line_state_valid[e] && line_state_set[e] == slot_line[i][7:0] && !(fetch_capture && fetch_entry == e[0])) begin
          buffered = 1'b1;
          entry_pending[e] = entry_pending[e] | (pending & ~slot_row_valid[i]);
        end
      end
      if (!busy) begin
        if (slot_free_any) begin
          slot_free_two = 1'b1;
        end else begin
          slot_free_high = 3'(i);
        end
        slot_free_any = 1'b1;
        slot_free_index = 3'(i);
      end
      if (busy && slot_line[i] == s4_line) begin
        lookup_line_slot = 1'b1;
      end
      if (slot_state[i] == SLOT_WAITV && slot_line[i][7:0] == s4_line[7:0]) begin
        lookup_set_waiting = 1'b1;
      end
      if (busy && slot_line[i] == eval_line) begin
        eval_line_slot = 1'b1;
        eval_line_index = 3'(i);
        eval_line_state = slot_state[i];
      end
      if (slot_state[i] == SLOT_WAITV && slot_line[i][7:0] == eval_set) begin
        eval_set_waiting = 1'b1;
        if (slot_line[i] != eval_line) begin
          eval_other_waiting = 1'b1;
        end
      end
      if (held && slot_line[i][7:0] == eval_set) begin
        eval_way_held[slot_way[i]] = 1'b1;
      end
      if (slot_state[i] == SLOT_WAITV && slot_line[i][7:0] == rq_line[7:0]) begin
        rq_block_slot[i] = 1'b1;
      end
      if (slot_line[i] == rq_line && (slot_state[i] == SLOT_NEW || slot_state[i] == SLOT_REQ0 || slot_state[i] == SLOT_REQ1)) begin
        rq_block_slot[i] = 1'b1;
      end
      // a fill is taken once its set's line state is in the buffer, or with the row that its miss read
      if (pending && (buffered || slot_row_valid[i])) begin
        fill_pending = 1'b1;
        fill_pending_index = 3'(i);
      end
      if (pending && !buffered && !slot_row_valid[i]) begin
        fill_unbuffered = 1'b1;
        fill_unbuffered_set = slot_line[i][7:0];
      end
      if ((slot_state[i] == SLOT_NEW || slot_state[i] == SLOT_WAITV) && slot_line[i] == s4_line) begin
        lookup_line_pending = 1'b1;
      end
      if (busy) begin
        slots_quiet = 1'b0;
      end
    end
    eval_way_held = eval_way_held | reserved_ways[eval_set];
  end

  // a host miss has the lowest free slot, and the controller creates in another one or waits
  assign lookup_want = s4_valid & s4_host & ~(|s4_hit) & ~drain_req & ~lookup_line_slot & ~lookup_set_waiting & slot_free_any;
  assign lookup_create = lookup_want & ~(ctl_slot_create & ((op_line == s4_line)
                                                           | ((ctl_slot_state == SLOT_WAITV) & (op_line[7:0] == s4_line[7:0]))));
  assign ctl_slot_free = slot_free_two | (slot_free_any & ~lookup_want);

  // line state of the evaluated set

  logic         eval_found;
  logic         eval_entry;
  logic [63:0]  eval_row;
  logic [15:0]  eval_way_tag [2];
  logic [7:0]   eval_valid [2];
  logic [7:0]   eval_dirty [2];
  logic [1:0]   eval_present;
  logic         eval_hit_way;
  logic [1:0]   eval_blocked;
  logic         victim_found;
  logic         victim_way;

  always_comb begin
    eval_found = 1'b0;
    eval_entry = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (line_state_valid[e] && line_state_set[e] == eval_set && !(fetch_capture && fetch_entry == e[0])) begin
        eval_found = 1'b1;
        eval_entry = e[0];
      end
    end
    eval_row = line_state_row[eval_entry];
    if (!eval_found && op_kind == OP_FILL) begin
      eval_row = with_commits((tag_written && tag_written_set == eval_set) ? tag_written_row : slot_row[op_slot], eval_set);
    end
    for (int w = 0; w < 2; w++) begin
      eval_way_tag[w] = eval_row[32*w +: 16];
      eval_valid[w] = eval_row[32*w + 16 +: 8];
      eval_dirty[w] = eval_row[32*w + 24 +: 8];
      eval_present[w] = (eval_way_tag[w] == eval_tag) & (|eval_valid[w]);
      if (eval_line_slot && eval_line_state >= SLOT_REQ0 && slot_way[eval_line_index] == w[0]) begin
        eval_present[w] = 1'b1;
      end
      eval_blocked[w] = pin_ways[w] | eval_way_held[w] | (pin_answer_set != eval_set)
                        | ((grant_age != 2'd0) & (grant_set == eval_set) & (grant_way == w[0]));
    end
    eval_hit_way = eval_present[1];
    victim_found = 1'b1;
    if (eval_valid[0] == 8'd0 && !eval_blocked[0]) begin
      victim_way = 1'b0;
    end else if (eval_valid[1] == 8'd0 && !eval_blocked[1]) begin
      victim_way = 1'b1;
    end else if (!eval_blocked[lru[eval_set]]) begin
      victim_way = lru[eval_set];
    end else if (!eval_blocked[~lru[eval_set]]) begin
      victim_way = ~lru[eval_set];
    end else begin
      victim_way = 1'b0;
      victim_found = 1'b0;
    end
  end

  // victim buffer choice

  logic         victim_free_any;
  logic         victim_free_index;
  logic         victim_all_free;

  always_comb begin
    victim_free_any = 1'b0;
    victim_free_index = 1'b0;
    victim_all_free = 1'b1;
    for (int e = BUFFERS - 1; e >= 0; e--) begin
      if (!victim_valid[e]) begin
        victim_free_any = 1'b1;
        victim_free_index = e[0];
      end else begin
        victim_all_free = 1'b0;
      end
    end
  end

  // merge buffer readiness

  logic         merge_blocked;
  logic         merge_can_flush;
  logic         merge_row_match;

  // a row write may follow its victim read by one cycle, since the read data holds across the write
  assign merge_blocked = reader_busy & reader_need[merge_quarter] & ~reader_issued[merge_quarter] & (merge_way == reader_way) & (merge_set == reader_set);
  assign merge_can_flush = (merge_have == 2'b11) & row_free_ctl[{merge_way, merge_quarter}] & ~merge_blocked & ~fill_beat_copy;
  assign merge_row_match = merge_valid & (merge_set == eval_set) & ({merge_way, merge_quarter} == {op_way, eval_slice[2:1]});

  // slice write stage
  // a staged slice write is applied from flags evaluated the cycle before. they are taken again while it
  // waits, and are stale when the line state they read changed in that cycle.

  logic         x_valid;
  logic         x_resident;
  logic         x_stale;
  logic [23:0]  x_line;
  logic [2:0]   x_slice;
  logic [63:0]  x_data;
  logic         x_found;
  logic         x_entry;
  logic         x_hit;
  logic         x_way;
  logic         x_alloc;
  logic         x_victim_clean;
  logic [15:0]  x_victim_tag;
  logic [7:0]   x_victim_dirty;
  logic [7:0]   x_set;

  assign x_set = x_line[7:0];

  logic [23:0]  cand_line [2];
  logic         cand_found [2];
  logic         cand_entry [2];
  logic         cand_hit [2];
  logic         cand_hit_way [2];
  logic         cand_alloc [2];
  logic         cand_victim_way [2];
  logic [15:0]  cand_victim_tag [2];
  logic [7:0]   cand_victim_dirty [2];

  assign cand_line[0] = sw_line;
  assign cand_line[1] = x_line;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    always_comb begin
      logic [7:0]  set;
      logic [15:0] tag;
      logic [63:0] row;
      logic [1:0]  held;
      logic [1:0]  filling;
      logic        waiting;
      logic [1:0]  present;
      logic [1:0]  blocked;
      logic        found_victim;
      logic        way;
      set = cand_line[c][7:0];
      tag = cand_line[c][23:8];
      cand_found[c] = 1'b0;
      cand_entry[c] = 1'b0;
      for (int e = 0; e < 2; e++) begin
        if (line_state_valid[e] && line_state_set[e] == set && !(fetch_capture && fetch_entry == e[0])) begin
          cand_found[c] = 1'b1;
          cand_entry[c] = e[0];
        end
      end
      row = line_state_row[cand_entry[c]];
      held = 2'b00;
      filling = 2'b00;
      waiting = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_state[i] >= SLOT_REQ0 && slot_line[i][7:0] == set) begin
          held[slot_way[i]] = 1'b1;
          if (slot_line[i][23:8] == tag) begin
            filling[slot_way[i]] = 1'b1;
          end
        end
        if (slot_state[i] == SLOT_WAITV && slot_line[i][7:0] == set && slot_line[i][23:8] != tag) begin
          waiting = 1'b1;
        end
      end
      held = held | reserved_ways[set];
      for (int w = 0; w < 2; w++) begin
        present[w] = ((row[32*w +: 16] == tag) & (|row[32*w + 16 +: 8])) | filling[w];
        blocked[w] = pin_ways[w] | held[w] | (pin_answer_set != set) | ((grant_age != 2'd0) & (grant_set == set) & (grant_way == w[0]));
      end
      found_victim = 1'b1;
      if (row[23:16] == 8'd0 && !blocked[0]) begin
        way = 1'b0;
      end else if (row[55:48] == 8'd0 && !blocked[1]) begin
        way = 1'b1;
      end else if (!blocked[lru[set]]) begin
        way = lru[set];
      end else if (!blocked[~lru[set]]) begin
        way = ~lru[set];
      end else begin
        way = 1'b0;
        found_victim = 1'b0;
      end
      cand_hit[c] = |present;
      cand_hit_way[c] = present[1];
      cand_alloc[c] = ~(|present) & found_victim & ~waiting;
      cand_victim_way[c] = way;
      cand_victim_tag[c] = way ? row[47:32] : row[15:0];
      cand_victim_dirty[c] = way ? row[63:56] : row[31:24];
    end
  end

  // fast path for the staged slice write

  logic         x_merge_match;
  logic         x_merge_ready;
  logic         x_holds_victim;
  logic         x_ready;
  logic         fast_hit;
  logic         fast_alloc;

  assign x_merge_ready = ~merge_valid | x_merge_match | merge_can_flush;
  // a resident entry's slice is valid and dirty since its grant and its line is pinned, so it needs no line state
  assign x_ready = x_valid & (x_resident | (~x_stale & x_found & ~(fetch_capture & (fetch_entry == x_entry)))) & ~fill_beat_copy
                   & ~starve[3] & x_merge_ready;
  assign fast_hit = x_ready & (x_hit | x_resident);
  assign fast_alloc = x_ready & ~x_resident & ~x_hit & x_alloc & ~x_holds_victim & (x_victim_clean | (victim_free_any & ~reader_busy));

  // residency request against the line-state buffer

  logic         rq_found;
  logic         rq_entry;
  logic         rq_valid_now;
  logic         rq_hit_way;
  logic         r_ready;
  logic         r_stale;
  logic [1:0]   rq_unfound;
  logic         r_found;
  logic         r_entry;
  logic         r_way;

  always_comb begin
    logic [63:0] row;
    logic [1:0]  hit;
    rq_found = 1'b0;
    rq_entry = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (line_state_valid[e] && line_state_set[e] == rq_line[7:0] && !(fetch_capture && fetch_entry == e[0])) begin
        rq_found = 1'b1;
        rq_entry = e[0];
      end
    end
    row = line_state_row[rq_entry];
    for (int w = 0; w < 2; w++) begin
      hit[w] = (row[32*w +: 16] == rq_line[23:8]) & row[32*w + 16 + int'(rq_slice)];
    end
    rq_hit_way = hit[1];
    rq_valid_now = rq_live & rq_found & (|hit);
  end

  // line-state fetch ahead of the controller

  logic         ahead_target;
  logic         wb_entry;
  logic         fetch_for_sw;
  logic         fetch_for_rq;
  logic         fetch_for_fill;
  logic         fetch_kept;
  logic         ahead_yield;
  logic         ahead_loaded;
  logic [7:0]   fetch_next;

  // a hint of this cycle is fetched at once, and held for a later cycle when the tag macro is busy
  logic         ahead_now;
  logic [7:0]   ahead_now_set;

  assign ahead_now = hint_valid | ahead_want;
  assign ahead_now_set = hint_valid ? hint_set : ahead_set;

  always_comb begin
    fetch_target = ~line_state_recent;
    // fetches outside the controller go to the entry that the waiting request or slice write does not read
    if (rq_live && rq_found) begin
      ahead_target = ~rq_entry;
    end else if (x_valid && !x_resident && cand_found[1]) begin
      ahead_target = ~cand_entry[1];
    end else begin
      ahead_target = ~line_state_recent;
    end
    wb_entry = line_state_dirty[ahead_target] ? ahead_target : ~ahead_target;
    ahead_loaded = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (line_state_valid[e] && line_state_set[e] == ahead_now_set) begin
        ahead_loaded = 1'b1;
      end
    end
    fetch_for_sw = x_valid & ~x_resident & ~cand_found[1];
    // a hint waits while a slice write is still to find its own line state, which it would displace
    ahead_yield = (x_valid & ~x_resident & ~x_found) | (sw_valid & ~sw_resident & ~cand_found[0]);
    fetch_for_rq = rq_live & ~rq_found & ~fetch_capture;
    fetch_for_fill = fill_unbuffered & ~fetch_capture;
    // the entries that the staged slice write, the residency request and waiting fills read are not replaced
    fetch_kept = (x_valid & ~x_resident & cand_found[1] & (cand_entry[1] == ahead_target))
                 | (rq_live & rq_found & (rq_entry == ahead_target)) | entry_pending[ahead_target];
    if (fetch_for_sw) begin
      fetch_next = x_set;
    end else if (fetch_for_rq) begin
      fetch_next = rq_line[7:0];
    end else if (fetch_for_fill) begin
      fetch_next = fill_unbuffered_set;
    end else begin
      fetch_next = ahead_now_set;
    end
  end

  // controller

  logic [3:0]   ctl_next;
  logic         ctl_tag_read;
  logic         ctl_tag_write;
  logic [7:0]   ctl_tag_addr;
  logic         ctl_wb_entry;
  logic         ctl_row_write;
  logic [7:0]   ctl_row_set;
  logic         ctl_take_sw;
  logic         ctl_take_rq;
  logic         ctl_take_fill;
  logic         ctl_take_drain;
  logic         ctl_fast;
  logic         ctl_line_state_capture;
  logic         ctl_line_state_clean;
  logic         ctl_line_state_entry;
  logic         ctl_line_state_mark;
  logic         ctl_line_state_drop;
  logic         ctl_merge_open;
  logic         ctl_merge_way;
  logic         ctl_merge_flushed;
  logic         ctl_merge_return;
  logic         ctl_slot_set;
  logic [2:0]   ctl_slot_index;
  logic         ctl_slot_way;
  logic         ctl_evict;
  logic         ctl_evict_way;
  logic         ctl_victim_around;
  logic         ctl_lru_touch;
  logic         ctl_lru_way;
  logic         ctl_drain_next;
  logic         ctl_drain_done;
  logic [31:0]  ctl_entry;
  logic         ctl_entry_way;
  logic         ctl_entry_load;
  logic         ctl_way_load;
  logic         ctl_way_value;
  logic         ctl_fetch;
  logic         ctl_sw_done;
  logic         ctl_rq_grant;
  logic         ctl_grant_fast;
  logic         ctl_grant_mark;
  logic         ctl_grant_entry;
  logic         ctl_grant_way;
  logic [2:0]   ctl_grant_slice;
  logic         ctl_rq_no_slot;
  logic         sw_turn_wait;
  logic [2:0]   x_wait;
  logic         fetch_open;
  logic         rq_slot_wait;
  logic         drain_ready;
  logic         others_waiting;
  logic         wb_go;
  logic         lsb_row_known;
  logic         lsb_write_back;

  // in C_LSB the operation is evaluated without a tag access when its set is in the buffer, or when
  // it is a fill whose slot keeps the row that its miss read; else a dirty fetch_target is written
  // back first. The tag write data below is chosen from the same signal.
  assign lsb_row_known = eval_found | (op_kind == OP_FILL & slot_row_valid[op_slot]);
  assign lsb_write_back = ~lsb_row_known & line_state_valid[fetch_target] & line_state_dirty[fetch_target];

  assign fetch_open = ~fetch_capture & (tag_free | (lookup_tag & (lk2_line[7:0] == fetch_next))) & ~line_state_dirty[ahead_target]
                      & ~fetch_kept;
  assign drain_ready = drain_req & ~drain_done & wp_idle & ~sw_valid & ~x_valid & ~rq_valid & slots_quiet;
  assign others_waiting = fill_pending | (rq_live & ~rq_blocked & (~rq_slot_wait | slot_free_any | fill_install));

  always_comb begin
    ctl_next = ctl_state;
    ctl_tag_read = 1'b0;
    ctl_tag_write = 1'b0;
    ctl_tag_addr = eval_set;
    ctl_wb_entry = fetch_target;
    ctl_row_write = 1'b0;
    ctl_row_set = merge_set;
    ctl_take_sw = 1'b0;
    ctl_take_rq = 1'b0;
    ctl_take_fill = 1'b0;
    ctl_take_drain = 1'b0;
    ctl_fast = 1'b0;
    ctl_line_state_capture = 1'b0;
    ctl_line_state_clean = 1'b0;
    ctl_line_state_entry = 1'b0;
    ctl_line_state_mark = 1'b0;
    ctl_line_state_drop = 1'b0;
    ctl_merge_open = 1'b0;
    ctl_merge_way = op_way;
    ctl_merge_flushed = 1'b0;
    ctl_merge_return = 1'b0;
    ctl_slot_set = 1'b0;
    ctl_slot_index = op_slot;
    ctl_slot_state = SLOT_FREE;
    ctl_slot_way = op_way;
    ctl_slot_create = 1'b0;
    ctl_evict = 1'b0;
    ctl_evict_way = op_way;
    ctl_victim_around = 1'b0;
    ctl_lru_touch = 1'b0;
    ctl_lru_way = op_way;
    ctl_drain_next = 1'b0;
    ctl_drain_done = 1'b0;
    ctl_entry = op_entry;
    ctl_entry_way = op_way;
    ctl_entry_load = 1'b0;
    ctl_way_load = 1'b0;
    ctl_way_value = op_way;
    ctl_fetch = 1'b0;
    ctl_sw_done = 1'b0;
    ctl_rq_grant = 1'b0;
    ctl_grant_fast = 1'b0;
    ctl_grant_mark = 1'b0;
    ctl_grant_entry = r_entry;
    ctl_grant_way = r_way;
    ctl_grant_slice = rq_slice;
    ctl_rq_no_slot = 1'b0;
    sw_turn_wait = 1'b0;

    case (ctl_state)
      C_IDLE: begin
        if (walk_busy_copy) begin
          ctl_next = C_IDLE;
        end else begin
          // a staged slice write keeps the drain from starting, so the fast path need not wait for drain_ready
          if (fast_hit || fast_alloc) begin
            ctl_fast = 1'b1;
            ctl_line_state_mark = ~x_resident;
            ctl_lru_touch = 1'b1;
            ctl_lru_way = x_way;
            ctl_merge_open = 1'b1;
            ctl_merge_way = x_way;
            ctl_row_write = merge_valid & ~x_merge_match;
            if (fast_alloc) begin
              ctl_line_state_entry = 1'b1;
              ctl_entry = {16'd0, x_line[23:8]};
              ctl_entry_way = x_way;
              ctl_evict = ~x_victim_clean;
              ctl_evict_way = x_way;
            end
          end else if (r_ready && !r_stale && rq_live && !rq_blocked && !fill_beat && !(fetch_capture && fetch_entry == r_entry)) begin
            // a request whose slice is valid in the buffer is granted here, and its slice is marked dirty
            ctl_grant_fast = 1'b1;
            ctl_rq_grant = 1'b1;
            ctl_grant_mark = 1'b1;
          end else if (drain_ready) begin
            ctl_take_drain = 1'b1;
            ctl_next = merge_valid ? C_MBF : C_LSB;
          end else begin
            // the staged slice write's turn goes to its line-state fetch while it has none, or, once it has waited
            // seven cycles, is left idle while its flags are stale, so that a run of fills taken from their own
            // rows does not hold it back
            for (int k = 0; k < 3; k++) begin
              logic [1:0] pick;
              pick = 2'((int'(turn) + k) % 3);
              if (!ctl_take_sw && !ctl_take_rq && !ctl_take_fill && !sw_turn_wait) begin
                if (pick == OP_SW && x_valid && !x_stale && x_found && !x_hit) begin
                  ctl_take_sw = 1'b1;
                end else if (pick == OP_SW && ((fetch_for_sw && fetch_open) || (x_valid && !x_resident && x_stale && x_wait == 3'd7))) begin
                  sw_turn_wait = 1'b1;
                end else if (pick == OP_RQ && rq_live && !rq_blocked && (!rq_slot_wait || slot_free_any || fill_install) && !r_ready && (r_found || rq_unfound == 2'd3)) begin
                  ctl_take_rq = 1'b1;
                end else if (pick == OP_FILL && fill_pending) begin
                  ctl_take_fill = 1'b1;
                end
              end
            end
            if (ctl_take_sw || ctl_take_rq || ctl_take_fill) begin
              ctl_next = C_LSB;
            end
          end
          // a read of the set that this cycle's lookup reads comes with the lookup
          if (!ctl_take_sw && !ctl_take_rq && !ctl_take_fill && !ctl_take_drain && fetch_open
              && !(ctl_grant_mark && ctl_grant_entry == ahead_target)
              && (fetch_for_sw || fetch_for_rq || fetch_for_fill || (ahead_now && !ahead_loaded && !ahead_yield))) begin
            ctl_fetch = 1'b1;
            ctl_tag_read = 1'b1;
            ctl_tag_addr = fetch_next;
          end
        end
      end

      C_LSB: begin
        if (lsb_row_known) begin
          ctl_next = C_EVAL;
        end else if (lsb_write_back) begin
          if (tag_free) begin
            ctl_tag_write = 1'b1;
            ctl_tag_addr = line_state_set[fetch_target];
            ctl_line_state_clean = 1'b1;
          end
        end else if (tag_free || (lookup_tag && lk2_line[7:0] == eval_set)) begin
          ctl_tag_read = 1'b1;
          ctl_next = C_LSBCAP;
        end
      end

      C_LSBCAP: begin
        ctl_line_state_capture = 1'b1;
        ctl_next = C_EVAL;
      end

      C_EVAL: begin
        if (!fill_beat && evq_fresh && (evq_present || evq_pin_ok || op_kind == OP_DRAIN)) begin
          ctl_next = C_IDLE;
          case (op_kind)
            OP_SW: begin
              if (evq_present) begin
                ctl_way_load = 1'b1;
                ctl_way_value = evq_hit_way;
                ctl_next = C_SWMB;
              end else if (evq_victim_found && !evq_other_waiting) begin
                ctl_way_load = 1'b1;
                ctl_way_value = evq_victim_way;
                ctl_entry_load = 1'b1;
                ctl_entry = {16'd0, eval_tag};
                ctl_next = C_EVICT;
              end else begin
                // with no victim the slice is written around the cache, so a write never waits on pinned lines
                ctl_next = C_AROUND;
              end
            end
            OP_RQ: begin
              if (evq_set_waiting) begin
                ctl_next = C_IDLE;
              end else if (evq_present) begin
                // a new slot is tested first, because it never follows from the fill request in flight
                if (!evq_slice_valid && !evq_line_slot && ctl_slot_free) begin
                  ctl_slot_set = 1'b1;
                  ctl_slot_create = 1'b1;
                  ctl_slot_index = slot_free_high;
                  ctl_slot_state = SLOT_REQ0;
                  ctl_slot_way = evq_hit_way;
                end else if (eval_found
                             && (evq_slice_valid
                                 || (evq_line_slot && evq_line_filled
                                     && !(cq_valid && cq_tag[7:6] == 2'b10 && cq_tag[3:1] == evq_line_index)))) begin
                  ctl_rq_grant = 1'b1;
                  ctl_grant_mark = 1'b1;
                  ctl_grant_entry = eval_entry;
                  ctl_grant_way = evq_hit_way;
                  ctl_grant_slice = eval_slice;
                  ctl_lru_touch = 1'b1;
                  ctl_lru_way = evq_hit_way;
                end else if (!evq_slice_valid && !evq_line_slot) begin
                  ctl_rq_no_slot = 1'b1;
                end
              end else if (!evq_line_slot && ctl_slot_free) begin
                ctl_slot_set = 1'b1;
                ctl_slot_create = 1'b1;
                ctl_slot_index = slot_free_high;
                ctl_slot_state = SLOT_WAITV;
                if (evq_victim_found) begin
                  ctl_slot_state = SLOT_NEW;
                  ctl_way_load = 1'b1;
                  ctl_way_value = evq_victim_way;
                  ctl_entry_load = 1'b1;
                  ctl_entry = {16'd0, eval_tag};
                  ctl_next = C_EVICT;
                end
              end else if (!evq_line_slot) begin
                ctl_rq_no_slot = 1'b1;
              end
            end
            OP_FILL: begin
              ctl_slot_set = 1'b1;
              if (evq_present) begin
                ctl_slot_state = evq_all_valid ? SLOT_FREE : SLOT_REQ0;
                ctl_slot_way = evq_hit_way;
              end else if (evq_victim_found) begin
                ctl_slot_set = 1'b0;
                ctl_way_load = 1'b1;
                ctl_way_value = evq_victim_way;
                ctl_entry_load = 1'b1;
                ctl_entry = {16'd0, eval_tag};
                ctl_next = C_EVICT;
              end else begin
                ctl_slot_state = SLOT_WAITV;
              end
            end
            default: begin
              ctl_way_load = 1'b1;
              ctl_way_value = 1'b0;
              ctl_entry_load = 1'b1;
              ctl_entry = 32'd0;
              ctl_next = C_EVICT;
            end
          endcase
        end
      end

      C_EVICT: begin
        if (!evq_fresh) begin
          ctl_next = C_EVICT;
        end else if (merge_valid && merge_set == eval_set && merge_way == op_way) begin
          ctl_merge_return = 1'b1;
          ctl_next = C_MBF;
        end else if (evq_dirty[op_way] == 8'd0) begin
          ctl_next = C_COMMIT;
        end else if (victim_free_any && !reader_busy) begin
          ctl_evict = 1'b1;
          ctl_next = C_COMMIT;
        end
      end

      // a fill evaluated from its miss's row commits in its slot alone, and waits while a capture, which could
      // bring its set into the buffer without the commit, completes
      C_COMMIT: begin
        if (!fill_beat && !(op_kind == OP_FILL && !eval_found && fetch_capture)) begin
          ctl_line_state_entry = eval_found | (op_kind != OP_FILL);
          case (op_kind)
            OP_SW: begin
              ctl_lru_touch = 1'b1;
              ctl_next = C_SWMB;
            end
            OP_RQ, OP_FILL: begin
              ctl_lru_touch = 1'b1;
              ctl_slot_set = 1'b1;
              ctl_slot_state = SLOT_REQ0;
              ctl_next = C_IDLE;
            end
            default: begin
              ctl_drain_next = 1'b1;
              if (op_way == 1'b0) begin
                ctl_way_load = 1'b1;
                ctl_way_value = 1'b1;
                ctl_next = C_EVICT;
              end else if (eval_set == 8'hff) begin
                ctl_next = C_DRAINWB;
              end else begin
                ctl_way_load = 1'b1;
                ctl_way_value = 1'b0;
                ctl_next = C_LSB;
              end
            end
          endcase
        end
      end

      C_SWMB: begin
        if (!fill_beat) begin
          if (!merge_valid || merge_row_match || merge_can_flush) begin
            ctl_row_write = merge_valid & ~merge_row_match;
            ctl_merge_open = 1'b1;
            ctl_line_state_mark = 1'b1;
            ctl_sw_done = 1'b1;
            ctl_next = C_IDLE;
          end else begin
            ctl_merge_return = 1'b1;
            ctl_next = C_MBF;
          end
        end
      end

      C_MBF: begin
        if (!merge_valid) begin
          ctl_next = merge_return;
        end else if (merge_can_flush) begin
          ctl_row_write = 1'b1;
          ctl_merge_flushed = 1'b1;
          ctl_next = merge_return;
        end
      end

      C_AROUND: begin
        if (victim_free_any) begin
          ctl_victim_around = 1'b1;
          ctl_sw_done = 1'b1;
          ctl_next = C_IDLE;
        end
      end

      C_DRAINWB: begin
        if (line_state_valid[0] && line_state_dirty[0]) begin
          ctl_wb_entry = 1'b0;
          if (tag_free) begin
            ctl_tag_write = 1'b1;
            ctl_tag_addr = line_state_set[0];
            ctl_line_state_clean = 1'b1;
          end
        end else if (line_state_valid[1] && line_state_dirty[1]) begin
          ctl_wb_entry = 1'b1;
          if (tag_free) begin
            ctl_tag_write = 1'b1;
            ctl_tag_addr = line_state_set[1];
            ctl_line_state_clean = 1'b1;
          end
        end else begin
          ctl_line_state_drop = 1'b1;
          ctl_next = C_DRAINEND;
        end
      end

      C_DRAINEND: begin
        if (victim_all_free && !cq_valid) begin
          ctl_drain_done = 1'b1;
          ctl_next = C_IDLE;
        end
      end

      default: begin
        ctl_next = C_IDLE;
      end
    endcase
  end

  // line state of a host miss
  // the row that the missing lookup read goes into the buffer for the fill of its line, as a fetch that needs no
  // macro cycle. it is taken only while nothing can have written the set since the read and no other capture
  // runs, and the controller is not about to read into the buffer.
  logic         miss_set_buffered;

  always_comb begin
    miss_set_buffered = 1'b0;
    for (int e = 0; e < 2; e++) begin
      if (line_state_valid[e] && line_state_set[e] == s4_line[7:0]) begin
        miss_set_buffered = 1'b1;
      end
    end
    ctl_fetch_miss = s4_valid & s4_host & ~(|s4_hit) & s4_row_kept & (lookup_create | lookup_line_pending) & ~miss_set_buffered
                     & ~drain_req & ~walk_busy_copy & ~ctl_tag_read & ~fetch_capture
                     & ~(tag_enable & tag_write & (tag_addr == s4_line[7:0])) & ~(fb_valid & (fb_tag[7:4] == 4'b1000))
                     & (ctl_state != C_LSB) & (ctl_state != C_LSBCAP) & (ctl_next != C_LSB)
                     & ~line_state_dirty[ahead_target] & ~fetch_kept & ~(ctl_grant_mark & (ctl_grant_entry == ahead_target))
                     & ~((ctl_state != C_IDLE) & eval_found & (eval_entry == ahead_target));
  end

  // background write-back of the line-state entry not in use
  // either entry is written back when the tag macro is free, so that the next fetch finds its target clean
  assign wb_go = tag_free & ~ctl_tag_read & ~ctl_tag_write & line_state_valid[wb_entry] & line_state_dirty[wb_entry];

  // controller registers

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_state <= C_IDLE;
      merge_return <= C_IDLE;
      op_kind <= OP_SW;
      op_line <= '0;
      op_slice <= '0;
      op_slot <= '0;
      op_way <= 1'b0;
      op_entry <= '0;
      turn <= 2'd0;
      starve <= 4'd0;
      retry_timer <= 5'd0;
      retry_armed <= 1'b0;
      pin_set <= 8'd0;
      drain_done <= 1'b0;
      ahead_want <= 1'b0;
      ahead_set <= 8'd0;
    end else begin
      ctl_state <= ctl_next;
      retry_timer <= retry_timer + 5'd1;
      if (retry_timer == 5'd31) begin
        retry_armed <= 1'b1;
      end else if (ctl_take_fill && slot_state[fill_pending_index] == SLOT_WAITV) begin
        retry_armed <= 1'b0;
      end

      if (!others_waiting || ctl_take_rq || ctl_take_fill || ctl_grant_fast) begin
        starve <= 4'd0;
      end else if (ctl_fast && !starve[3]) begin
        starve <= starve + 4'd1;
      end

      // point the pin query at the set that the next slice write is likely to need
      if (ctl_state == C_IDLE) begin
        if (ctl_fast) begin
          pin_set <= x_set + 8'd1;
        end else if (x_valid) begin
          pin_set <= x_set;
        end else if (rq_live) begin
          pin_set <= rq_line[7:0];
        end else if (sw_valid) begin
          pin_set <= sw_line[7:0];
        end
      end

      if (ctl_fetch && !fetch_for_sw && !fetch_for_rq && !fetch_for_fill) begin
        ahead_want <= 1'b0;
      end else if (hint_valid) begin
        ahead_want <= 1'b1;
        ahead_set <= hint_set;
      end

      if (sw_turn_wait) begin
        turn <= OP_RQ;
      end
      if (ctl_take_sw) begin
        op_kind <= OP_SW;
        op_line <= x_line;
        op_slice <= x_slice;
        pin_set <= x_set;
        turn <= OP_RQ;
      end
      if (ctl_take_rq) begin
        op_kind <= OP_RQ;
        op_line <= rq_line;
        op_slice <= rq_slice;
        pin_set <= rq_line[7:0];
        turn <= OP_FILL;
      end
      if (ctl_take_fill) begin
        op_kind <= OP_FILL;
        op_line <= slot_line[fill_pending_index];
        op_slice <= slot_slice[fill_pending_index];
        op_slot <= fill_pending_index;
        pin_set <= slot_line[fill_pending_index][7:0];
        turn <= OP_SW;
      end
      if (ctl_take_drain) begin
        op_kind <= OP_DRAIN;
        op_line <= '0;
        op_way <= 1'b0;
      end
      if (ctl_slot_create) begin
        op_slot <= ctl_slot_index;
      end
      if (ctl_merge_return) begin
        merge_return <= ctl_state;
      end
      if (ctl_take_drain && merge_valid) begin
        merge_return <= C_LSB;
      end
      if (ctl_way_load) begin
        op_way <= ctl_way_value;
      end
      if (ctl_entry_load) begin
        op_entry <= ctl_entry;
      end
      if (ctl_drain_next && op_way) begin
        op_line[7:0] <= op_line[7:0] + 8'd1;
      end

      if (ctl_drain_done) begin
        drain_done <= 1'b1;
      end else if (!drain_req) begin
        drain_done <= 1'b0;
      end
    end
  end

  // line acted on: the staged slice write while idle, else the controller's operation

  logic         act_idle;
  logic [7:0]   act_set;
  logic [2:0]   act_slice;
  logic         act_entry;
  logic         act_merge_match;
  logic [15:0]  evict_tag;
  logic [7:0]   evict_dirty;

  assign act_idle = (ctl_state == C_IDLE);
  assign act_set = act_idle ? x_set : eval_set;
  assign act_slice = act_idle ? x_slice : eval_slice;
  assign act_entry = act_idle ? x_entry : eval_entry;
  assign act_merge_match = act_idle ? x_merge_match : merge_row_match;
  assign evict_tag = act_idle ? x_victim_tag : evq_tag[op_way];
  assign evict_dirty = act_idle ? x_victim_dirty : evq_dirty[op_way];

  // pin answer, residency grants and slice write stage

  logic         x_load;
  logic         x_leave;
  logic         x_same;
  logic         x_pick;
  logic [1:0]   touched;
  logic         fast_touch;
  logic         stale_next;

  assign x_leave = ctl_fast | ctl_sw_done;
  assign sw_ready = ~x_valid | x_leave;
  assign sw_busy = x_valid;
  assign x_load = sw_valid & sw_ready;
  assign x_same = sw_valid & ctl_fast & (sw_line == x_line);
  assign x_pick = ~x_load;

  // the merge buffer row is compared a cycle ahead, as it will be after an open or a flush of this cycle
  logic         next_way;
  logic [7:0]   next_set;
  logic [1:0]   next_quarter;
  logic         next_merge_match;
  logic         next_holds_victim;

  always_comb begin
    next_set = x_load ? sw_line[7:0] : x_set;
    next_quarter = x_load ? sw_slice[2:1] : x_slice[2:1];
    if (x_load && sw_resident) begin
      next_way = sw_way;
    end else if (x_load && x_same) begin
      next_way = x_way;
    end else if (!x_load && x_resident) begin
      next_way = x_way;
    end else begin
      next_way = cand_hit[x_pick] ? cand_hit_way[x_pick] : cand_victim_way[x_pick];
    end
    if (ctl_merge_open) begin
      next_holds_victim = (next_set == act_set) & (next_way == ctl_merge_way);
      next_merge_match = next_holds_victim & (next_quarter == act_slice[2:1]);
    end else begin
      next_holds_victim = merge_valid & ~ctl_merge_flushed & (next_set == merge_set) & (next_way == merge_way);
      next_merge_match = next_holds_victim & (next_quarter == merge_quarter);
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      touched[e] = (fill_install & fill_line_state_hit[e]) | (fetch_capture & (fetch_entry == e[0]));
    end
    // a fast slice write changes only its own way, and a next write to its line keeps the way it took
    fast_touch = ctl_fast & ~x_resident & ~x_same & (next_way == x_way);
    stale_next = (ctl_state != C_IDLE) | ctl_line_state_drop | ctl_rq_grant;
    if (cand_found[x_pick]) begin
      stale_next = stale_next | touched[cand_entry[x_pick]] | (fast_touch & (cand_entry[x_pick] == x_entry));
    end else begin
      stale_next = stale_next | fetch_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_answer_set <= 8'd0;
      grant_age <= 2'd0;
      rq_done <= 1'b0;
      x_valid <= 1'b0;
      x_resident <= 1'b0;
      x_wait <= 3'd0;
    end else begin
      pin_answer_set <= pin_set;
      if (ctl_rq_grant) begin
        grant_age <= 2'd3;
      end else if (grant_age != 2'd0) begin
        grant_age <= grant_age - 2'd1;
      end
      rq_done <= ctl_rq_grant;
      if (x_load) begin
        x_valid <= 1'b1;
      end else if (x_leave) begin
        x_valid <= 1'b0;
      end
      if (x_load) begin
        x_resident <= sw_resident;
      end
      if (x_load || !x_valid) begin
        x_wait <= 3'd0;
      end else if (x_wait != 3'd7) begin
        x_wait <= x_wait + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_rq_grant) begin
      grant_set <= ctl_grant_fast ? rq_line[7:0] : eval_set;
      grant_way <= ctl_grant_way;
      rq_way <= ctl_grant_way;
    end
    if (x_load) begin
      x_line <= sw_line;
      x_slice <= sw_slice;
      x_data <= sw_data;
    end
    x_stale <= stale_next;
    r_ready <= rq_valid_now;
    r_found <= rq_found;
    // a request that found every slot taken is taken again only in the cycle of an install or with a slot
    // free, so that the fetches of the waiting fills get the controller's idle cycles
    if (rst || !rq_live || ctl_take_rq) begin
      rq_slot_wait <= 1'b0;
    end else if (ctl_rq_no_slot) begin
      rq_slot_wait <= 1'b1;
    end
    // the controller takes a request whose line state is not in the buffer only after it has waited for it
    if (rst || !rq_live || rq_found) begin
      rq_unfound <= 2'd0;
    end else if (rq_unfound != 2'd3) begin
      rq_unfound <= rq_unfound + 2'd1;
    end
    r_entry <= rq_entry;
    r_way <= rq_hit_way;
    // a request is evaluated again after every fast slice write to its entry, whatever the next slice write is
    r_stale <= (ctl_state != C_IDLE) | ctl_line_state_drop | ctl_rq_grant | rq_done | touched[rq_entry]
               | (ctl_fast & ~x_resident & (x_entry == rq_entry));
    x_found <= cand_found[x_pick];
    x_entry <= cand_entry[x_pick];
    x_alloc <= cand_alloc[x_pick];
    x_victim_clean <= (cand_victim_dirty[x_pick] == 8'd0);
    x_victim_tag <= cand_victim_tag[x_pick];
    x_victim_dirty <= cand_victim_dirty[x_pick];
    x_merge_match <= next_merge_match;
    x_holds_victim <= next_holds_victim;
    if (x_load && sw_resident) begin
      x_hit <= 1'b1;
      x_way <= sw_way;
    end else if (x_load && x_same) begin
      x_hit <= 1'b1;
    end else if (x_load || !x_resident) begin
      x_hit <= cand_hit[x_pick];
      x_way <= cand_hit[x_pick] ? cand_hit_way[x_pick] : cand_victim_way[x_pick];
    end
  end

  always_ff @(posedge clk) begin
    evq_fresh <= ~(fill_install | fetch_capture | ctl_line_state_capture | ctl_line_state_entry | ctl_line_state_mark | ctl_grant_mark
                   | ctl_line_state_drop | ctl_slot_set | lookup_create);
    evq_pin_ok <= (pin_answer_set == eval_set);
    evq_present <= |eval_present;
    evq_hit_way <= eval_hit_way;
    evq_victim_found <= victim_found;
    evq_victim_way <= victim_way;
    evq_other_waiting <= eval_other_waiting;
    evq_set_waiting <= eval_set_waiting;
    evq_slice_valid <= eval_valid[eval_hit_way][eval_slice];
    evq_all_valid <= (eval_valid[eval_hit_way] == 8'hff);
    evq_line_slot <= eval_line_slot;
    evq_line_filled <= (eval_line_state >= SLOT_WAITD);
    evq_line_index <= eval_line_index;
    evq_tag <= eval_way_tag;
    evq_dirty <= eval_dirty;
  end

  // victim reader

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_busy <= 1'b0;
      reader_need <= 4'd0;
      reader_issued <= 4'd0;
      reader_way <= 1'b0;
      reader_set <= 8'd0;
      reader_buffer <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        reader_issued[q] <= reader_read[{reader_way, 2'(q)}];
        if (reader_issued[q]) begin
          reader_need[q] <= 1'b0;
        end
      end
      if (reader_busy && reader_need == 4'd0) begin
        reader_busy <= 1'b0;
      end
      if (ctl_evict) begin
        reader_busy <= 1'b1;
        reader_way <= ctl_evict_way;
        reader_set <= act_set;
        reader_buffer <= victim_free_index;
        for (int q = 0; q < 4; q++) begin
          reader_need[q] <= evict_dirty[2*q] | evict_dirty[2*q + 1];
        end
      end
    end
  end

  // reset walk

  always_ff @(posedge clk) begin
    if (rst_walk) begin
      walk_count <= 9'd0;
    end else if (walk_busy) begin
      walk_count <= walk_count + 9'd1;
    end
  end

  assign walk_busy = ~walk_count[8];

  // a copy of the walk flag serves the row owners and the controller's fast path, which reach sw_ready
  always_ff @(posedge clk) begin
    walk_busy_copy <= rst_walk || (walk_busy && (walk_count[7:0] != 8'hff));
  end

  // the line-state match of a fill beat is taken a cycle ahead, from the line state as it will be
  logic [1:0]   fill_hit_next;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic capture;
      logic valid_next;
      logic [7:0] set_next;
      capture = (fetch_capture && fetch_entry == e[0]) || (ctl_line_state_capture && fetch_target == e[0]);
      valid_next = !rst && !ctl_line_state_drop && (capture || line_state_valid[e]);
      set_next = capture ? (fetch_capture ? fetch_set : eval_set) : line_state_set[e];
      fill_hit_next[e] = valid_next && (set_next == slot_line[fb_tag[3:1]][7:0]);
    end
  end

  always_ff @(posedge clk) begin
    fill_line_state_hit <= fill_hit_next;
  end

  // line-state buffer

  always_ff @(posedge clk) begin
    if (rst) begin
      line_state_recent <= 1'b0;
      fetch_capture <= 1'b0;
      fetch_lookup <= 1'b0;
      fetch_entry <= 1'b0;
      fetch_set <= 8'd0;
    end else begin
      fetch_capture <= ctl_fetch | ctl_fetch_miss;
      fetch_lookup <= ctl_fetch_miss;
      if (ctl_fetch) begin
        fetch_entry <= ahead_target;
        fetch_set <= fetch_next;
      end
      if (ctl_fetch_miss) begin
        fetch_entry <= ahead_target;
        fetch_set <= s4_line[7:0];
      end
      if ((ctl_fetch && (fetch_for_sw || fetch_for_rq || fetch_for_fill)) || ctl_fetch_miss) begin
        line_state_recent <= ahead_target;
      end
      if (ctl_grant_mark) begin
        line_state_recent <= ctl_grant_entry;
      end
      if ((ctl_fast && !x_resident) || (ctl_state == C_LSB && eval_found)) begin
        line_state_recent <= act_entry;
      end
      if (ctl_line_state_capture) begin
        line_state_recent <= fetch_target;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (rst) begin
        line_state_valid[e] <= 1'b0;
        line_state_set[e] <= 8'd0;
        line_state_row[e] <= '0;
        line_state_dirty[e] <= 1'b0;
      end else begin
        if (fill_install && fill_line_state_hit[e]) begin
          line_state_row[e] <= fill_tag_row;
          line_state_dirty[e] <= 1'b0;
        end
        if ((fetch_capture && fetch_entry == e[0]) || (ctl_line_state_capture && fetch_target == e[0])) begin
          line_state_valid[e] <= 1'b1;
          line_state_set[e] <= fetch_capture ? fetch_set : eval_set;
          line_state_row[e] <= with_commits((fetch_capture && fetch_lookup) ? lookup_row : tag_rdata, fetch_capture ? fetch_set : eval_set);
          line_state_dirty[e] <= 1'b0;
        end
        if ((ctl_line_state_clean && ctl_wb_entry == e[0]) || (wb_go && wb_entry == e[0])) begin
          line_state_dirty[e] <= 1'b0;
        end
        // the way is picked with constant offsets. Yosys writes a variable-offset select on the left as a select
        // with a negative base, which Verilator reads as zero.
        if (ctl_line_state_entry && act_entry == e[0]) begin
          for (int w = 0; w < 2; w++) begin
            if (ctl_entry_way == w[0]) begin
              line_state_row[e][32*w +: 32] <= ctl_entry;
            end
          end
          line_state_dirty[e] <= 1'b1;
        end
        if (ctl_line_state_mark && act_entry == e[0]) begin
          line_state_row[e][32*ctl_lru_way + 16 + int'(act_slice)] <= 1'b1;
          line_state_row[e][32*ctl_lru_way + 24 + int'(act_slice)] <= 1'b1;
          line_state_dirty[e] <= 1'b1;
        end
        // a granted slice is marked dirty and not valid, since a fill may still have to install it
        if (ctl_grant_mark && ctl_grant_entry == e[0]) begin
          line_state_row[e][32*ctl_grant_way + 24 + int'(ctl_grant_slice)] <= 1'b1;
          line_state_dirty[e] <= 1'b1;
        end
        if (ctl_line_state_drop) begin
          line_state_valid[e] <= 1'b0;
        end
      end
    end
  end

  // merge buffer

  // a fill into the buffered row drops the half read earlier, which is then read again
  logic         merge_fill_hit;

  assign merge_fill_hit = fill_install & merge_valid & (merge_set == fill_set) & (merge_way == fill_way);

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
      merge_way <= 1'b0;
      merge_quarter <= 2'd0;
      merge_set <= 8'd0;
      merge_new <= 2'b00;
      merge_have <= 2'b00;
      merge_read_pending <= 1'b0;
      merge_row_copy[0] <= 3'd0;
      merge_row_copy[1] <= 3'd0;
    end else begin
      merge_read_pending <= merge_read_go;
      if (merge_fill_hit) begin
        merge_have <= merge_new;
      end
      if (merge_read_pending) begin
        merge_have <= 2'b11;
      end
      if (ctl_merge_flushed) begin
        merge_valid <= 1'b0;
      end
      if (ctl_merge_open) begin
        if (act_merge_match) begin
          merge_new[act_slice[0]] <= 1'b1;
          merge_have[act_slice[0]] <= 1'b1;
        end else begin
          merge_valid <= 1'b1;
          merge_way <= ctl_merge_way;
          merge_quarter <= act_slice[2:1];
          merge_row_copy[0] <= {ctl_merge_way, act_slice[2:1]};
          merge_row_copy[1] <= {ctl_merge_way, act_slice[2:1]};
          merge_set <= act_set;
          merge_new <= 2'b01 << act_slice[0];
          merge_have <= 2'b01 << act_slice[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (merge_read_pending && !merge_have[h]) begin
        // each half takes its row through its own copy of the buffered row's way and quarter
        merge_data[64*h +: 64] <= row_rdata[merge_row_copy[h]][64*h +: 64];
      end
      if (ctl_merge_open && act_slice[0] == h[0]) begin
        merge_data[64*h +: 64] <= x_data;
      end
    end
  end

  // fill slots

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_written <= 1'b0;
    end else begin
      tag_written <= tag_enable & tag_write;
    end
    tag_written_set <= tag_addr;
    tag_written_row <= tag_wdata;
  end

  logic         cq_load;
  logic         cq_pick_fill;
  logic [2:0]   cq_fill_index;
  logic         cq_fill_beat;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        slot_state[i] <= SLOT_FREE;
        slot_row_valid[i] <= 1'b0;
        slot_commit_pending[i] <= 1'b0;
      end else begin
        // the row that a host miss read stands for its set's line state while every tag write to the set
        // is applied to it. the row is copied a cycle after the write, from registers, and the evaluation
        // takes the written row itself in that cycle.
        if (tag_enable && tag_write && tag_addr == slot_line[i][7:0]) begin
          slot_commit_pending[i] <= 1'b0;
        end
        if (tag_written && tag_written_set == slot_line[i][7:0]) begin
          slot_row[i] <= tag_written_row;
        end
        // the rows are loaded on conditions known from registers, and only the valid flags wait for this
        // cycle's tag write and the controller. a row loaded in a tag write's cycle is replaced by the
        // written row in the next.
        if (s4_valid && s4_host && !(|s4_hit) && s4_row_kept
            && (slot_state[i] == SLOT_NEW || slot_state[i] == SLOT_WAITV) && slot_line[i] == s4_line) begin
          slot_row[i] <= s4_row;
          if (!(tag_enable && tag_write && tag_addr == s4_line[7:0])) begin
            slot_row_valid[i] <= 1'b1;
          end
        end
        if (lookup_want && slot_free_index == 3'(i)) begin
          slot_row[i] <= s4_row;
        end
        if (lookup_create && slot_free_index == 3'(i)) begin
          slot_state[i] <= SLOT_NEW;
          slot_line[i] <= s4_line;
          slot_slice[i] <= s4_slice;
          slot_host[i] <= 1'b1;
          slot_row_valid[i] <= s4_row_kept & ~(tag_enable & tag_write & (tag_addr == s4_line[7:0]));
          slot_commit_pending[i] <= 1'b0;
        end
        if (ctl_slot_set && ctl_slot_index == 3'(i)) begin
          slot_state[i] <= ctl_slot_state;
          slot_way[i] <= ctl_slot_way;
          slot_commit_pending[i] <= (ctl_state == C_COMMIT);
          if (ctl_slot_create) begin
            slot_line[i] <= op_line;
            slot_slice[i] <= op_slice;
            slot_host[i] <= 1'b0;
            slot_row_valid[i] <= 1'b0;
          end
        end
        if (cq_load && cq_pick_fill && cq_fill_index == 3'(i)) begin
          slot_state[i] <= cq_fill_beat ? SLOT_WAITD : SLOT_REQ1;
        end
        if (fill_read && fill_index == 3'(i)) begin
          slot_state[i] <= SLOT_BEAT1;
        end
        if (slot_state[i] == SLOT_BEAT1 && !(fill_install && fill_index == 3'(i))) begin
          slot_state[i] <= SLOT_WAITD;
        end
        if (fill_install && fill_index == 3'(i)) begin
          slot_state[i] <= SLOT_FREE;
        end
      end
    end
  end

  // reservations of filled lines
  // each line has its own place, whose age counts the ends of 256-cycle periods from 1 at the install. the
  // third end frees it, 513 to 768 cycles after the install, so that a read issued again within 512 cycles
  // still finds it.

  logic         reserve_take;
  logic [7:0]   period_clock;
  logic         period_end;

  assign reserve_take = fill_install & slot_host[fill_index];
  assign period_end = (period_clock == 8'hff);

  always_ff @(posedge clk) begin
    if (rst) begin
      period_clock <= 8'd0;
    end else begin
      period_clock <= period_clock + 8'd1;
    end
  end

  for (genvar set = 0; set < 256; set++) begin : g_reserved
    assign reserved_ways[set] = {|reserved_age[set][1], |reserved_age[set][0]};
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 256; set++) begin
      for (int w = 0; w < 2; w++) begin
        if (rst || drain_req) begin
          reserved_age[set][w] <= 2'd0;
        end else if (reserve_take && fill_set == 8'(set) && fill_way == w[0]) begin
          reserved_age[set][w] <= 2'd1;
        end else if (s4_valid && s4_host && s4_hit[w] && s4_line[7:0] == 8'(set) && reserved_slice[set][w] == s4_slice) begin
          reserved_age[set][w] <= 2'd0;
        end else if (period_end && reserved_age[set][w] != 2'd0) begin
          reserved_age[set][w] <= reserved_age[set][w] + 2'd1;
        end
        if (reserve_take && fill_set == 8'(set) && fill_way == w[0]) begin
          reserved_slice[set][w] <= slot_slice[fill_index];
        end
      end
    end
  end

  // LRU, one bit per set naming the way to replace

  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= '0;
    end else begin
      if (s4_valid && |s4_hit) begin
        lru[s4_line[7:0]] <= ~s4_hit[1];
      end
      if (ctl_lru_touch) begin
        lru[act_set] <= ~ctl_lru_way;
      end
    end
  end

  // victim buffer

  logic         cq_pick_buffer;
  logic         cq_buffer_index;
  logic         cq_buffer_beat;
  logic         pull_hit;
  logic         pull_index;
  logic         pull_beat;

  assign pull_hit = cp_valid & (cp_tag[7:2] == 6'b110000);
  assign pull_index = cp_tag[1];
  assign pull_beat = cp_tag[0];

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFERS; e++) begin
      if (rst) begin
        victim_valid[e] <= 1'b0;
        victim_armed[e] <= 1'b0;
        victim_request[e] <= 2'b00;
        victim_pull[e] <= 2'b00;
      end else begin
        if (ctl_evict && victim_free_index == e[0]) begin
          victim_valid[e] <= 1'b1;
          victim_armed[e] <= 1'b0;
          victim_line[e] <= {evict_tag, act_set};
          victim_dirty[e] <= evict_dirty;
        end
        if (ctl_victim_around && victim_free_index == e[0]) begin
          victim_valid[e] <= 1'b1;
          victim_armed[e] <= 1'b1;
          victim_line[e] <= op_line;
          victim_dirty[e] <= 8'd1 << op_slice;
          victim_request[e] <= {op_slice[2], ~op_slice[2]};
          victim_pull[e] <= {op_slice[2], ~op_slice[2]};
        end
        if (reader_busy && reader_need == 4'd0 && reader_buffer == e[0]) begin
          victim_armed[e] <= 1'b1;
          victim_request[e] <= {|victim_dirty[e][7:4], |victim_dirty[e][3:0]};
          victim_pull[e] <= {|victim_dirty[e][7:4], |victim_dirty[e][3:0]};
        end
        if (cq_load && cq_pick_buffer && cq_buffer_index == e[0]) begin
          victim_request[e][cq_buffer_beat] <= 1'b0;
        end
        if (pull_hit && pull_index == e[0] && victim_armed[e]) begin
          victim_pull[e][pull_beat] <= 1'b0;
          if (victim_pull[e] == (2'b01 << pull_beat) && victim_request[e] == 2'b00) begin
            victim_valid[e] <= 1'b0;
            victim_armed[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_older <= 1'b0;
    end else if (ctl_evict || ctl_victim_around) begin
      victim_older <= victim_valid[~victim_free_index] ? ~victim_free_index : victim_free_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFERS; e++) begin
      for (int q = 0; q < 4; q++) begin
        if (reader_issued[q] && reader_buffer == e[0]) begin
          victim_data[e][2*q] <= row_rdata[{reader_way, 2'(q)}][63:0];
          victim_data[e][2*q + 1] <= row_rdata[{reader_way, 2'(q)}][127:64];
        end
      end
      if (ctl_victim_around && victim_free_index == e[0]) begin
        victim_data[e][op_slice] <= x_data;
      end
    end
  end

  // pull data

  always_ff @(posedge clk) begin
    if (pull_hit) begin
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 4; i++) begin
          cp_data[8*(4*k + i) +: 8] <= victim_data[pull_index][{pull_beat, 2'(i)}][8*k +: 8];
          cp_mask[4*k + i] <= ~victim_dirty[pull_index][{pull_beat, 2'(i)}];
        end
      end
    end
  end

  // memory requests
  // the two RD_FILL beats of a line leave back to back. write-backs go ahead of new fills so that a later fill
  // of the same line reads the written data, and no fill is requested while victim rows are being read,
  // because a quick return could overwrite them.

  logic [1:0]   cq_buffer_ready;
  logic         cq_want;
  logic [23:0]  cq_line;
  logic         cq_beat;

  always_comb begin
    for (int e = 0; e < BUFFERS; e++) begin
      cq_buffer_ready[e] = victim_valid[e] & victim_armed[e] & (|victim_request[e]);
    end
    cq_pick_buffer = 1'b0;
    cq_buffer_index = 1'b0;
    if (cq_buffer_ready[victim_older]) begin
      cq_pick_buffer = 1'b1;
      cq_buffer_index = victim_older;
    end else if (cq_buffer_ready[~victim_older] && !(victim_valid[victim_older] && !victim_armed[victim_older])) begin
      cq_pick_buffer = 1'b1;
      cq_buffer_index = ~victim_older;
    end
    cq_buffer_beat = ~victim_request[cq_buffer_index][0];
    cq_pick_fill = 1'b0;
    cq_fill_index = 3'd0;
    cq_fill_beat = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_state[i] == SLOT_REQ0 && !reader_busy) begin
        cq_pick_fill = 1'b1;
        cq_fill_index = 3'(i);
      end
    end
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (slot_state[i] == SLOT_REQ1) begin
        cq_pick_fill = 1'b1;
        cq_fill_index = 3'(i);
        cq_fill_beat = 1'b1;
      end
    end
    if (cq_fill_beat) begin
      cq_pick_buffer = 1'b0;
    end else if (cq_pick_buffer) begin
      cq_pick_fill = 1'b0;
    end
    cq_want = cq_pick_buffer | cq_pick_fill;
    cq_load = cq_want & (~cq_valid | cq_ready);
    cq_line = cq_pick_buffer ? victim_line[cq_buffer_index] : slot_line[cq_fill_index];
    cq_beat = cq_pick_buffer ? cq_buffer_beat : cq_fill_beat;
  end

  // residency request block, a cycle late
  // the slot compares are kept out of the controller's choice, so the flag is worked out for the next cycle
  // a slot of the request's set that is created or set, or a request that may be new, blocks for one cycle
  logic [SLOTS-1:0] slot_leaving;
  logic [7:0]       changed_set;
  logic             slot_event;

  for (genvar i = 0; i < SLOTS; i++) begin : g_leaving
    assign slot_leaving[i] = cq_load & cq_pick_fill & cq_fill_beat & (cq_fill_index == 3'(i));
  end

  assign changed_set = ctl_slot_create ? op_line[7:0] : slot_line[ctl_slot_index][7:0];
  assign slot_event = (lookup_create & (s4_line[7:0] == rq_line[7:0])) | (ctl_slot_set & (changed_set == rq_line[7:0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_blocked <= 1'b1;
    end else begin
      rq_blocked <= (|(rq_block_slot & ~slot_leaving)) | slot_event | ~rq_live;
    end
  end

  logic [23:0]  cq_line_q;
  logic         cq_beat_q;

  // the address is added after the register, where the arbiter and the request register leave time for it
  assign cq_addr = check_base + {4'd0, cq_line_q, cq_beat_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_valid <= 1'b0;
      cq_op <= 2'd0;
      cq_line_q <= '0;
      cq_beat_q <= 1'b0;
      cq_tag <= '0;
    end else if (cq_load) begin
      cq_valid <= 1'b1;
      cq_op <= cq_pick_buffer ? OP_WR_CHECK : OP_RD_FILL;
      cq_line_q <= cq_line;
      cq_beat_q <= cq_beat;
      if (cq_pick_buffer) begin
        cq_tag <= {2'b11, 4'd0, cq_buffer_index, cq_buffer_beat};
      end else begin
        cq_tag <= {2'b10, 2'd0, cq_fill_index, cq_fill_beat};
      end
    end else if (cq_ready) begin
      cq_valid <= 1'b0;
    end
  end

  // macro ports

  // The tag macro's write data does not wait for the controller's decision, whose cone reaches
  // back through the row owners to the fill and merge registers. A line-state row is written by
  // the controller only in C_LSB, from fetch_target where lsb_write_back holds, and in C_DRAINWB,
  // from entry 0 while it is dirty and else from entry 1; the buffer's own write-back (wb_go) takes
  // wb_entry in every free tag cycle that the controller leaves, in any state, C_LSB included
  // where the row is known without a tag access. In the two cases of C_LSB and C_DRAINWB above the
  // controller takes every free tag cycle, so wb_go cannot come, and tag_write_entry names the row
  // of every write that is not the walk's or a fill's.
  logic tag_write_entry;

  always_comb begin
    if (ctl_state == C_DRAINWB) begin
      tag_write_entry = ~(line_state_valid[0] & line_state_dirty[0]);
    end else if (ctl_state == C_LSB && lsb_write_back) begin
      tag_write_entry = fetch_target;
    end else begin
      tag_write_entry = wb_entry;
    end
  end

  always_comb begin
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_addr = ctl_tag_addr;
    if (walk_busy) begin
      tag_wdata = '0;
    end else if (fill_install) begin
      tag_wdata = fill_tag_row;
    end else begin
      tag_wdata = line_state_row[tag_write_entry];
    end
    if (walk_busy) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_addr = walk_count[7:0];
    end else if (lookup_tag) begin
      tag_enable = 1'b1;
      tag_addr = lk2_line[7:0];
    end else if ((fill_read && !fill_tag_spare) || fill_install) begin
      tag_enable = 1'b1;
      tag_write = fill_install;
      tag_addr = fill_set;
    end else if (ctl_tag_read || ctl_tag_write) begin
      tag_enable = 1'b1;
      tag_write = ctl_tag_write;
    end else if (wb_go) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_addr = line_state_set[wb_entry];
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_wdata[q] = merge_data;
      if (fill_install) begin
        quarter_wdata[q] = {fill_slice[2*q + 1], fill_slice[2*q]};
      end
    end
    for (int m = 0; m < 8; m++) begin
      row_enable[m] = 1'b0;
      row_write[m] = 1'b0;
      row_addr[m] = ctl_row_set;
      if (lookup_go && lk2_slice[2:1] == m[1:0]) begin
        row_enable[m] = 1'b1;
        row_addr[m] = lk2_line[7:0];
      end else if ((fill_read || fill_install) && fill_way == m[2]) begin
        row_enable[m] = 1'b1;
        row_write[m] = fill_install;
        row_addr[m] = fill_set;
      end else if (reader_read[m]) begin
        row_enable[m] = 1'b1;
        row_addr[m] = reader_set;
      end else if (merge_read_go && {merge_way, merge_quarter} == m[2:0]) begin
        row_enable[m] = 1'b1;
      end else if (ctl_row_write && {merge_way, merge_quarter} == m[2:0]) begin
        row_enable[m] = 1'b1;
        row_write[m] = 1'b1;
      end
    end
  end

endmodule
