module fellfield_ecc #(
  parameter int PENDING_ENTRIES = 16
) (
  input  logic         ck_mc,
  input  logic         ck_safe,
  input  logic         ck_shift,
  input  logic         rst_mc_n,
  input  logic         rst_safe_n,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic [255:0] dfi_rddata,
  input  logic         dfi_rddata_valid,
  output logic [255:0] dfi_wrdata,
  output logic [31:0]  dfi_wrdata_mask,
  output logic         dfi_wrdata_en,

  input  logic         fe_rdd_valid,
  input  logic [1:0]   fe_rdd_kind,
  input  logic [28:0]  fe_rdd_addr,
  input  logic [7:0]   fe_rdd_tag,

  output logic         fe_rsp_valid,
  input  logic         fe_rsp_ready,
  output logic [255:0] fe_rsp_data,
  output logic [7:0]   fe_rsp_tag,
  output logic [2:0]   fe_rsp_status,

  input  logic         fe_wr_valid,
  output logic         fe_wr_ready,
  input  logic         fe_wr_cfg,
  input  logic [28:0]  fe_wr_addr,
  input  logic [255:0] fe_wr_data,
  input  logic [31:0]  fe_wr_be,

  output logic         fe_mrq_valid,
  input  logic         fe_mrq_ready,
  output logic [1:0]   fe_mrq_op,
  output logic [28:0]  fe_mrq_addr,
  output logic [7:0]   fe_mrq_tag,
  output logic [7:0]   fe_mrq_count,

  input  logic         fe_wdp_valid,
  input  logic [7:0]   fe_wdp_tag,

  output logic         safe_rpt_valid,
  input  logic         safe_rpt_ack,
  output logic [2:0]   safe_rpt_kind,
  output logic [28:0]  safe_rpt_addr,
  output logic [15:0]  safe_rpt_info
);

  localparam logic [1:0] KIND_HOST = 2'd0;
  localparam logic [1:0] KIND_OLD = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;
  localparam logic [1:0] KIND_PLAIN = 2'd3;
  localparam logic [1:0] OP_RD_FILL = 2'd1;
  localparam logic [1:0] OP_WR_DATA = 2'd2;
  localparam logic [2:0] STATUS_CORRECTED = 3'd1;
  localparam logic [2:0] STATUS_UNCORRECTABLE = 3'd3;
  localparam logic [2:0] EVENT_READ_UNCORRECTABLE = 3'd1;
  localparam logic [2:0] EVENT_WRITE_DROPPED = 3'd2;
  localparam logic [2:0] EVENT_HOST_READ_HAZARD = 3'd4;
  localparam logic [2:0] EVENT_RESPONSE_LOST = 3'd5;
  localparam int SIDE_W = 19;

  logic clk;
  logic clk_safe;
  logic rst;
  logic rst_safe;

  // clock roots
  clock_mux u_ck_mc_mux (
    .clk_func    (ck_mc),
    .clk_test    (ck_shift),
    .select_test (scan_mode),
    .clk_out     (clk)
  );

  clock_mux u_ck_safe_mux (
    .clk_func    (ck_safe),
    .clk_test    (ck_shift),
    .select_test (scan_mode),
    .clk_out     (clk_safe)
  );

  // resets
  reset_sync u_rst_mc (
    .clk   (clk),
    .rst_n (rst_mc_n),
    .rst   (rst)
  );

  // the cache and the write path take the reset from registers of their own, one edge later, because rst
  // must reach fe_wr_ready within the west-edge budget and those two units hold most of its load, and
  // neither acts on a port until the tag walk, which starts from rst, has ended
  logic cache_reset;
  logic write_path_reset;

  always_ff @(posedge clk) begin
    cache_reset <= rst;
    write_path_reset <= rst;
  end

  reset_sync u_rst_safe (
    .clk   (clk_safe),
    .rst_n (rst_safe_n),
    .rst   (rst_safe)
  );

  // chains are stitched on the placed database
  assign scan_out = 16'h0;

  // configuration
  logic [28:0] region_base;
  logic [28:0] region_limit;
  logic [28:0] check_base;
  logic        marked_valid;
  logic        marked_rank;
  logic [1:0]  marked_die;
  logic [15:0] ce_threshold;
  logic        drain_req;
  logic        drain_done;
  logic        cfg_busy;
  logic        cfg_valid;
  logic [3:0]  cfg_register;
  logic [28:0] cfg_value;
  logic        barrier_accepted;

  logic        walk_busy;
  logic        engine_busy;
  logic        host_ready;
  logic        port_ready;
  logic        wr_open;
  logic        wr_accept;
  logic        cache_drain_done;
  logic        wp_idle;

  // rst goes to the pin alone, because every register that an accepted packet loads is cleared by it
  // anyway, and the reset tree is too deep for the west-edge budget with the accept logic behind it
  assign engine_busy = rst || walk_busy;
  assign wr_open = host_ready && !cfg_busy && !barrier_accepted && !walk_busy;
  assign fe_wr_ready = port_ready && !cfg_busy && !barrier_accepted && !walk_busy && !rst;
  assign wr_accept = fe_wr_valid && wr_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      barrier_accepted <= 1'b0;
    end else begin
      cfg_valid <= wr_accept && fe_wr_cfg;
      barrier_accepted <= wr_accept && fe_wr_cfg && ((fe_wr_addr[3:0] <= 4'd2) || (fe_wr_addr[3:0] == 4'd5));
    end
  end

  always_ff @(posedge clk) begin
    cfg_register <= fe_wr_addr[3:0];
    cfg_value <= fe_wr_data[28:0];
  end

  config_regs u_config (
    .clk          (clk),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .cfg_register (cfg_register),
    .cfg_value    (cfg_value),
    .region_base  (region_base),
    .region_limit (region_limit),
    .check_base   (check_base),
    .marked_valid (marked_valid),
    .marked_rank  (marked_rank),
    .marked_die   (marked_die),
    .ce_threshold (ce_threshold),
    .drain_req    (drain_req),
    .drain_done   (drain_done),
    .cfg_busy     (cfg_busy)
  );

  assign drain_done = cache_drain_done && wp_idle;

  // east and west capture, cycle 1
  logic         rd1_valid;
  logic [255:0] rd1_data;
  logic [1:0]   rd1_kind;
  logic [28:0]  rd1_addr;
  logic [7:0]   rd1_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd1_valid <= 1'b0;
    end else begin
      rd1_valid <= dfi_rddata_valid && fe_rdd_valid && !walk_busy;
    end
  end

  always_ff @(posedge clk) begin
    rd1_data <= dfi_rddata;
    rd1_kind <= fe_rdd_kind;
    rd1_addr <= fe_rdd_addr;
    rd1_tag <= fe_rdd_tag;
  end

  // region test and decode mode
  logic [28:0] rd1_offset;
  logic        rd1_region;
  logic        rd1_checked;
  logic [1:0]  rd1_mode;

  assign rd1_offset = rd1_addr - region_base;
  assign rd1_region = (rd1_addr >= region_base) && (rd1_addr < region_limit) && (rd1_offset[28:27] == 2'b00);
  assign rd1_checked = rd1_region && ((rd1_kind == KIND_HOST) || (rd1_kind == KIND_OLD));

  always_comb begin
    if (!rd1_checked) begin
      rd1_mode = 2'd3;
    end else if (marked_valid && (rd1_addr[28] == marked_rank)) begin
      rd1_mode = 2'd1;
    end else if (marked_valid && (rd1_offset[1:0] == marked_die)) begin
      rd1_mode = 2'd2;
    end else begin
      rd1_mode = 2'd0;
    end
  end

  // read decoder
  logic              out_valid;
  logic [255:0]      out_data;
  logic [2:0]        out_status;
  logic [19:0]       out_meta;
  logic [SIDE_W-1:0] out_side;
  logic              chk_valid;
  logic [63:0]       chk_slice;
  logic [1:0]        out_kind;
  logic [7:0]        out_tag;
  logic [28:0]       out_addr;

  read_decoder #(
    .SIDE_W (SIDE_W)
  ) u_decoder (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (rd1_valid && (rd1_kind != KIND_FILL)),
    .in_data    (rd1_data),
    .in_meta    (rd1_addr[19:0]),
    .in_side    ({rd1_kind, rd1_tag, rd1_addr[28:20]}),
    .in_mode    (rd1_mode),
    .in_die     (marked_die),
    .chk_valid  (chk_valid),
    .chk_slice  (chk_slice),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_status (out_status),
    .out_meta   (out_meta),
    .out_side   (out_side)
  );

  assign out_kind = out_side[18:17];
  assign out_tag = out_side[16:9];
  assign out_addr = {out_side[8:0], out_meta};

  // check-line cache
  logic         pull1_valid;
  logic [7:0]   pull1_tag;
  logic         pull1_force;
  logic         pull2_valid;
  logic         pull2_cache;
  logic         pull2_force;
  logic         pull3_valid;
  logic         pull3_force;
  logic [255:0] pull3_data;
  logic [31:0]  pull3_mask;
  logic         sw_valid;
  logic         sw_ready;
  logic         sw_busy;
  logic [23:0]  sw_line;
  logic [2:0]   sw_slice;
  logic [63:0]  sw_data;
  logic         sw_resident;
  logic         sw_way;
  logic         hint_valid;
  logic [7:0]   hint_set;
  logic         rq_valid;
  logic [23:0]  rq_line;
  logic [2:0]   rq_slice;
  logic         rq_done;
  logic         rq_way;
  logic [7:0]   pin_set;
  logic [1:0]   pin_ways;
  logic         cq_valid;
  logic         cq_ready;
  logic [1:0]   cq_op;
  logic [28:0]  cq_addr;
  logic [7:0]   cq_tag;
  logic         cp_valid;
  logic [255:0] cp_data;
  logic [31:0]  cp_mask;

  check_cache u_cache (
    .clk         (clk),
    .rst         (cache_reset),
    .rst_walk    (rst),
    .scan_en     (scan_en),
    .check_base  (check_base),
    .lk_valid    (rd1_valid && rd1_checked && !rd1_mode[1]),
    .lk_host     (rd1_kind == KIND_HOST),
    .lk_line     (rd1_offset[26:3]),
    .lk_slice    (rd1_offset[2:0]),
    .chk_valid   (chk_valid),
    .chk_slice   (chk_slice),
    .fb_valid    (rd1_valid && (rd1_kind == KIND_FILL)),
    .fb_tag      (rd1_tag),
    .fb_data     (rd1_data),
    .sw_valid    (sw_valid),
    .sw_ready    (sw_ready),
    .sw_line     (sw_line),
    .sw_slice    (sw_slice),
    .sw_data     (sw_data),
    .sw_resident (sw_resident),
    .sw_way      (sw_way),
    .sw_busy     (sw_busy),
    .hint_valid  (hint_valid),
    .hint_set    (hint_set),
    .rq_valid    (rq_valid),
    .rq_line     (rq_line),
    .rq_slice    (rq_slice),
    .rq_done     (rq_done),
    .rq_way      (rq_way),
    .pin_set     (pin_set),
    .pin_ways    (pin_ways),
    .cq_valid    (cq_valid),
    .cq_ready    (cq_ready),
    .cq_op       (cq_op),
    .cq_addr     (cq_addr),
    .cq_tag      (cq_tag),
    .cp_valid    (cp_valid),
    .cp_tag      (pull1_tag),
    .cp_data     (cp_data),
    .cp_mask     (cp_mask),
    .drain_req   (drain_req),
    .wp_idle     (wp_idle),
    .drain_done  (cache_drain_done),
    .walk_busy   (walk_busy)
  );

  // write path
  logic         hazard_valid;
  logic         drop_valid;
  logic [28:0]  drop_addr;
  logic [7:0]   drop_count;
  logic         wq_valid;
  logic         wq_ready;
  logic [1:0]   wq_op;
  logic [28:0]  wq_addr;
  logic [7:0]   wq_tag;
  logic [7:0]   wq_count;
  logic [5:0]   wq_entry;
  logic         data_sent;
  logic [5:0]   sent_entry;
  logic [5:0]   sent_row;
  logic         wp_pull_valid;
  logic [255:0] wp_pull_data;
  logic [31:0]  wp_pull_mask;

  write_path #(
    .PENDING_ENTRIES (PENDING_ENTRIES)
  ) u_write_path (
    .clk          (clk),
    .rst          (write_path_reset),
    .region_base  (region_base),
    .region_limit (region_limit),
    .host_valid   (wr_accept && !fe_wr_cfg),
    .host_addr    (fe_wr_addr),
    .host_data    (fe_wr_data),
    .host_be      (fe_wr_be),
    .host_ready   (host_ready),
    .port_ready   (port_ready),
    .rd_valid     (rd1_valid),
    .rd_kind      (rd1_kind),
    .rd_addr      (rd1_addr),
    .rd_tag       (rd1_tag),
    .dec_data     (out_data),
    .dec_status   (out_status),
    .hazard_valid (hazard_valid),
    .drop_valid   (drop_valid),
    .drop_addr    (drop_addr),
    .drop_count   (drop_count),
    .sw_valid     (sw_valid),
    .sw_ready     (sw_ready),
    .sw_line      (sw_line),
    .sw_slice     (sw_slice),
    .sw_data      (sw_data),
    .sw_resident  (sw_resident),
    .sw_way       (sw_way),
    .sw_busy      (sw_busy),
    .hint_valid   (hint_valid),
    .hint_set     (hint_set),
    .rq_valid     (rq_valid),
    .rq_line      (rq_line),
    .rq_slice     (rq_slice),
    .rq_done      (rq_done),
    .rq_way       (rq_way),
    .pin_set      (pin_set),
    .pin_ways     (pin_ways),
    .mrq_valid    (wq_valid),
    .mrq_ready    (wq_ready),
    .mrq_op       (wq_op),
    .mrq_addr     (wq_addr),
    .mrq_tag      (wq_tag),
    .mrq_count    (wq_count),
    .mrq_entry    (wq_entry),
    .data_sent    (data_sent),
    .sent_entry   (sent_entry),
    .sent_row     (sent_row),
    .pull_valid   (wp_pull_valid),
    .pull_row     (pull1_tag[5:0]),
    .pull_data    (wp_pull_data),
    .pull_mask    (wp_pull_mask),
    .idle         (wp_idle)
  );

  // west-edge response registers, pins in cycle 11
  logic [1:0]  rsp_kind;
  logic [28:0] rsp_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_rsp_valid <= 1'b0;
    end else begin
      fe_rsp_valid <= out_valid && ((out_kind == KIND_HOST) || (out_kind == KIND_PLAIN));
    end
  end

  always_ff @(posedge clk) begin
    fe_rsp_data <= out_data;
    fe_rsp_tag <= out_tag;
    fe_rsp_status <= out_status;
    rsp_kind <= out_kind;
    rsp_addr <= out_addr;
  end

  // memory request arbiter and output queue
  logic        grant_cache;
  logic        last_cache;
  logic        fill_lock;
  logic        mrq_space;
  logic        mrq_push;
  logic        mrq_pop;
  logic [1:0]  push_op;
  logic [28:0] push_addr;
  logic [7:0]  push_tag;
  logic [7:0]  push_count;
  logic        push_data;
  logic        head_data;
  logic [5:0]  head_entry;
  logic        spare_data;
  logic [5:0]  spare_entry;
  logic        spare_valid;
  logic [1:0]  spare_op;
  logic [28:0] spare_addr;
  logic [7:0]  spare_tag;
  logic [7:0]  spare_count;

  // round robin when both wait, each source keeps its own order
  // the two RD_FILL beats of a line leave back to back, so nothing is granted between them
  assign grant_cache = cq_valid && (fill_lock || !wq_valid || !last_cache);
  assign mrq_space = !spare_valid;
  assign mrq_push = mrq_space && (cq_valid || (wq_valid && !fill_lock));
  assign cq_ready = mrq_space && grant_cache;
  assign wq_ready = mrq_space && !grant_cache && !fill_lock;
  assign mrq_pop = fe_mrq_valid && fe_mrq_ready;

  assign push_op = grant_cache ? cq_op : wq_op;
  assign push_addr = grant_cache ? cq_addr : wq_addr;
  assign push_tag = grant_cache ? cq_tag : wq_tag;
  assign push_count = grant_cache ? 8'd0 : wq_count;
  assign push_data = !grant_cache && (wq_op == OP_WR_DATA);

  // an entry is released in the cycle after the front end takes its WR_DATA, because fe_mrq_ready arrives
  // too late in the cycle to address the write path's tables
  // the row comes from the tag on the pins, which is the store row for WR_DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      data_sent <= 1'b0;
    end else begin
      data_sent <= mrq_pop && head_data;
    end
    sent_entry <= head_entry;
    sent_row <= fe_mrq_tag[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_cache <= 1'b0;
      fill_lock <= 1'b0;
    end else if (mrq_push) begin
      last_cache <= grant_cache;
      if (grant_cache) begin
        fill_lock <= (cq_op == OP_RD_FILL) && !cq_tag[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fe_mrq_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!fe_mrq_valid || mrq_pop) begin
        fe_mrq_valid <= spare_valid || mrq_push;
        spare_valid <= 1'b0;
      end else if (mrq_push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fe_mrq_valid || mrq_pop) begin
      fe_mrq_op <= spare_valid ? spare_op : push_op;
      fe_mrq_addr <= spare_valid ? spare_addr : push_addr;
      fe_mrq_tag <= spare_valid ? spare_tag : push_tag;
      fe_mrq_count <= spare_valid ? spare_count : push_count;
      head_data <= spare_valid ? spare_data : push_data;
      head_entry <= spare_valid ? spare_entry : wq_entry;
    end
    if (fe_mrq_valid && !mrq_pop && mrq_push) begin
      spare_op <= push_op;
      spare_addr <= push_addr;
      spare_tag <= push_tag;
      spare_count <= push_count;
      spare_data <= push_data;
      spare_entry <= wq_entry;
    end
  end

  // write-data pulls
  // no reset on the pull valids, because a pull taken during reset must still leave with an all-ones mask
  always_ff @(posedge clk) begin
    pull1_valid <= fe_wdp_valid;
    pull1_tag <= fe_wdp_tag;
    pull1_force <= engine_busy;
    pull2_valid <= pull1_valid;
    pull2_cache <= pull1_tag[7];
    pull2_force <= pull1_force || rst;
    pull3_valid <= pull2_valid;
    pull3_force <= pull2_force || rst;
    pull3_data <= pull2_cache ? cp_data : wp_pull_data;
    pull3_mask <= pull2_cache ? cp_mask : wp_pull_mask;
  end

  assign wp_pull_valid = pull1_valid && !pull1_tag[7] && !pull1_force;
  assign cp_valid = pull1_valid && pull1_tag[7] && !pull1_force;

  // DFI write output registers
  always_ff @(posedge clk) begin
    dfi_wrdata_en <= pull3_valid;
    dfi_wrdata <= pull3_data;
    dfi_wrdata_mask <= (pull3_force || rst) ? 32'hffff_ffff : pull3_mask;
  end

  // safety events
  logic [12:3] hazard_stage;
  logic        event_uncorrectable;
  logic        event_lost;
  logic        event_hazard;
  logic [28:0] event_addr;
  logic [7:0]  event_tag;
  logic        held_hazard;
  logic [28:0] held_hazard_addr;
  logic [7:0]  held_hazard_tag;
  logic        held_drop;
  logic [28:0] held_drop_addr;
  logic [7:0]  held_drop_count;
  logic        hazard_waits;
  logic        drop_waits;
  logic [1:0]  missed_valid;
  logic [1:0]       event_valid;
  logic [1:0][2:0]  event_kind;
  logic [1:0][28:0] event_slot_addr;
  logic [1:0][15:0] event_info;
  logic        corrected_valid;
  logic [28:0] corrected_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      hazard_stage <= '0;
      event_uncorrectable <= 1'b0;
      event_lost <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      hazard_stage <= {hazard_stage[11:3], hazard_valid};
      event_uncorrectable <= fe_rsp_valid && (rsp_kind == KIND_HOST) && (fe_rsp_status == STATUS_UNCORRECTABLE);
      event_lost <= fe_rsp_valid && !fe_rsp_ready;
      corrected_valid <= out_valid && (out_status == STATUS_CORRECTED) && ((out_kind == KIND_HOST) || (out_kind == KIND_OLD));
    end
  end

  always_ff @(posedge clk) begin
    event_addr <= rsp_addr;
    event_tag <= fe_rsp_tag;
    corrected_addr <= out_addr;
  end

  // the hazard flag travels with its beat to the response
  assign event_hazard = hazard_stage[12];

  // slot 0 takes READ_UNCORRECTABLE, else a dropped write
  // slot 1 takes RESPONSE_LOST, else a hazard
  // a dropped write or hazard that finds its slot taken waits in one register
  always_comb begin
    event_valid[0] = event_uncorrectable || held_drop || drop_valid;
    event_kind[0] = event_uncorrectable ? EVENT_READ_UNCORRECTABLE : EVENT_WRITE_DROPPED;
    event_slot_addr[0] = event_uncorrectable ? event_addr : (held_drop ? held_drop_addr : drop_addr);
    event_info[0] = {8'h0, event_uncorrectable ? event_tag : (held_drop ? held_drop_count : drop_count)};
    event_valid[1] = event_lost || held_hazard || event_hazard;
    event_kind[1] = event_lost ? EVENT_RESPONSE_LOST : EVENT_HOST_READ_HAZARD;
    event_slot_addr[1] = event_lost ? event_addr : (held_hazard ? held_hazard_addr : event_addr);
    event_info[1] = {8'h0, event_lost ? event_tag : (held_hazard ? held_hazard_tag : event_tag)};
  end

  // a report that finds both its slot and its register taken is counted as lost, and the held one is kept
  assign missed_valid[0] = drop_valid && event_uncorrectable && held_drop;
  assign missed_valid[1] = event_hazard && event_lost && held_hazard;
  assign drop_waits = drop_valid && (event_uncorrectable || held_drop) && !missed_valid[0];
  assign hazard_waits = event_hazard && (event_lost || held_hazard) && !missed_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_drop <= 1'b0;
      held_hazard <= 1'b0;
    end else begin
      if (drop_waits) begin
        held_drop <= 1'b1;
      end else if (!event_uncorrectable) begin
        held_drop <= 1'b0;
      end
      if (hazard_waits) begin
        held_hazard <= 1'b1;
      end else if (!event_lost) begin
        held_hazard <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_waits) begin
      held_drop_addr <= drop_addr;
      held_drop_count <= drop_count;
    end
    if (hazard_waits) begin
      held_hazard_addr <= event_addr;
      held_hazard_tag <= event_tag;
    end
  end

  safety_report u_safety (
    .clk             (clk),
    .rst             (rst),
    .clk_safe        (clk_safe),
    .rst_safe        (rst_safe),
    .event_valid     (event_valid),
    .event_kind      (event_kind),
    .event_addr      (event_slot_addr),
    .event_info      (event_info),
    .missed_valid    (missed_valid),
    .corrected_valid (corrected_valid),
    .corrected_addr  (corrected_addr),
    .ce_threshold    (ce_threshold),
    .safe_rpt_valid  (safe_rpt_valid),
    .safe_rpt_ack    (safe_rpt_ack),
    .safe_rpt_kind   (safe_rpt_kind),
    .safe_rpt_addr   (safe_rpt_addr),
    .safe_rpt_info   (safe_rpt_info)
  );

endmodule
