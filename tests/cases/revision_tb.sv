`timescale 1ns / 1ps

module revision_tb;
  import rs_code_pkg::*;

  // interface codes

  localparam int KIND_HOST = 0;
  localparam int KIND_OLD = 1;
  localparam int KIND_FILL = 2;
  localparam int KIND_PLAIN = 3;

  localparam int OP_RD_OLD = 0;
  localparam int OP_RD_FILL = 1;
  localparam int OP_WR_DATA = 2;
  localparam int OP_WR_CHECK = 3;

  localparam int REG_REGION_BASE = 0;
  localparam int REG_REGION_LIMIT = 1;
  localparam int REG_CHECK_BASE = 2;
  localparam int REG_FLUSH = 5;

  localparam int REPORT_READ_UNCORRECTABLE = 1;
  localparam int REPORT_WRITE_DROPPED = 2;
  localparam int REPORT_HOST_READ_HAZARD = 4;

  // engine figures from the specification

  localparam int OPEN_PLACES = 16;
  localparam int TABLE_ENTRIES = 32;
  localparam int READ_LATENCY = 11;
  localparam int MERGE_OFFSET = 10;
  localparam int MERGE_WINDOW = 3;
  localparam int PULL_TO_BEAT = 4;
  localparam int LIVE_AFTER_RELEASE = 262;

  // The plan's pipeline for a resident slice: allocation a cycle after the merge frees the place, RD_OLD
  // taken 5 cycles after the allocation. The bounds below leave a few cycles over those figures.
  localparam int READY_AFTER_MERGE = 8;
  localparam int RD_OLD_AFTER_MERGE = 12;

  // front end and clocks

  localparam int ROUND_TRIP = 120;
  localparam int RESPONSE_TIMEOUT = 32;
  localparam int MC_RESET_CYCLES = 40;
  localparam real MC_PERIOD_NS = 1.111;
  localparam real SAFE_PERIOD_NS = 10.0;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real SAFE_RESET_NS = 60.0;

  // region, check area and the addresses outside the region

  localparam int REGION_BASE = 29'h004_0000;
  localparam int REGION_SIZE = 29'h000_8000;
  localparam int CHECK_BASE = 29'h1008_0000;
  localparam int OUTSIDE_BASE = 29'h006_0000;
  localparam logic [31:0] ALL_BYTES = 32'hffff_ffff;

  // bench limits

  localparam int RETRY_FALLBACK = 300;
  localparam int RETRY_LIMIT = 12;
  localparam int READBACK_LINES = 8;
  localparam int DRAIN_LIMIT = 20000;
  localparam int REPORT_WAIT = 3000;
  localparam int FLUSH_HOLD = 4000;
  localparam int SCATTER_LINES = 128;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 20;

  // read response checks

  localparam int EXPECT_DECODE = 0;
  localparam int EXPECT_HIT = 1;
  localparam int EXPECT_UNCORRECTABLE = 2;
  localparam int EXPECT_PLAIN = 3;
  localparam int EXPECT_MISS = 4;
  localparam int EXPECT_HAZARD = 5;

  // ports

  logic ck_mc;
  logic ck_safe;
  logic ck_shift;
  logic rst_mc_n;
  logic rst_safe_n;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic [255:0] dfi_rddata;
  logic dfi_rddata_valid;
  wire [255:0] dfi_wrdata;
  wire [31:0] dfi_wrdata_mask;
  wire dfi_wrdata_en;
  logic fe_rdd_valid;
  logic [1:0] fe_rdd_kind;
  logic [28:0] fe_rdd_addr;
  logic [7:0] fe_rdd_tag;
  wire fe_rsp_valid;
  logic fe_rsp_ready;
  wire [255:0] fe_rsp_data;
  wire [7:0] fe_rsp_tag;
  wire [2:0] fe_rsp_status;
  logic fe_wr_valid;
  wire fe_wr_ready;
  logic fe_wr_cfg;
  logic [28:0] fe_wr_addr;
  logic [255:0] fe_wr_data;
  logic [31:0] fe_wr_be;
  wire fe_mrq_valid;
  logic fe_mrq_ready;
  wire [1:0] fe_mrq_op;
  wire [28:0] fe_mrq_addr;
  wire [7:0] fe_mrq_tag;
  wire [7:0] fe_mrq_count;
  logic fe_wdp_valid;
  logic [7:0] fe_wdp_tag;
  wire safe_rpt_valid;
  logic safe_rpt_ack;
  wire [2:0] safe_rpt_kind;
  wire [28:0] safe_rpt_addr;
  wire [15:0] safe_rpt_info;

  fellfield_ecc dut (
    .ck_mc(ck_mc),
    .ck_safe(ck_safe),
    .ck_shift(ck_shift),
    .rst_mc_n(rst_mc_n),
    .rst_safe_n(rst_safe_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_wrdata_en(dfi_wrdata_en),
    .fe_rdd_valid(fe_rdd_valid),
    .fe_rdd_kind(fe_rdd_kind),
    .fe_rdd_addr(fe_rdd_addr),
    .fe_rdd_tag(fe_rdd_tag),
    .fe_rsp_valid(fe_rsp_valid),
    .fe_rsp_ready(fe_rsp_ready),
    .fe_rsp_data(fe_rsp_data),
    .fe_rsp_tag(fe_rsp_tag),
    .fe_rsp_status(fe_rsp_status),
    .fe_wr_valid(fe_wr_valid),
    .fe_wr_ready(fe_wr_ready),
    .fe_wr_cfg(fe_wr_cfg),
    .fe_wr_addr(fe_wr_addr),
    .fe_wr_data(fe_wr_data),
    .fe_wr_be(fe_wr_be),
    .fe_mrq_valid(fe_mrq_valid),
    .fe_mrq_ready(fe_mrq_ready),
    .fe_mrq_op(fe_mrq_op),
    .fe_mrq_addr(fe_mrq_addr),
    .fe_mrq_tag(fe_mrq_tag),
    .fe_mrq_count(fe_mrq_count),
    .fe_wdp_valid(fe_wdp_valid),
    .fe_wdp_tag(fe_wdp_tag),
    .safe_rpt_valid(safe_rpt_valid),
    .safe_rpt_ack(safe_rpt_ack),
    .safe_rpt_kind(safe_rpt_kind),
    .safe_rpt_addr(safe_rpt_addr),
    .safe_rpt_info(safe_rpt_info)
  );

  // records

  typedef struct {
    bit cfg;
    int address;
    beat_t data;
    logic [31:0] enables;
  } write_request_t;

  typedef struct {
    longint taken;
    bit partial;
    bit plain;
    bit dropped;
    bit requested;
    logic [31:0] enables;
    beat_t version;
  } held_write_t;

  typedef held_write_t held_queue_t [$];

  typedef struct {
    int op;
    int address;
    int tag;
    longint taken;
    beat_t data;
    logic [31:0] mask;
    longint beat_cycle;
  } memory_write_t;

  typedef struct {
    int op;
    int address;
    int tag;
    longint taken;
    bit paired;
    int address2;
    int tag2;
    longint taken2;
  } engine_read_t;

  typedef struct {
    int address;
    int tag;
    longint beat_cycle;
    beat_t expected;
    beat_t delivered;
    int outcome;
  } host_read_t;

  typedef struct {
    int address;
    longint cycle;
    int outcome;
  } directed_read_t;

  typedef struct {
    int address;
    int fill_mark;
    longint fallback;
    int outcome;
  } retry_t;

  typedef struct {
    int kind;
    int address;
    int info;
    bit optional;
  } report_t;

  // run state

  longint cycle;
  int errors;
  string test_name;
  int run_seed;
  longint unsigned random_state;
  bit released;
  bit running;
  bit safe_running;
  bit trace;

  // configuration in force

  int region_base;
  int region_limit;
  int check_base;
  bit barrier_active;
  longint barrier_taken;
  longint barrier_rise;

  // dram, phy faults and codeword models

  beat_t dram [int];
  beat_t phy_error [int];
  beat_t model [int];
  beat_t ended [int];
  bit dropping [int];
  held_queue_t held [int];
  int unlanded [int];
  int reads_in_flight [int];
  int fills_done [int];
  int retries_of [int];
  bit slice_written [int];
  longint writes_held;

  // events at the pins, by codeword

  longint rd_old_cycle [int];
  longint old_beat_cycle [int];
  longint merge_cycle [int];
  longint wr_data_cycle [int];
  int answer_status [int];
  longint answer_cycle [int];
  int wr_data_count [int];
  longint rd_old_total;
  longint rd_fill_total;
  longint wr_data_total;
  longint wr_check_total;
  longint old_beats_total;
  longint last_old_beat;
  longint writes_taken;
  longint last_write_taken;
  bit last_taken_partial_outside;
  int writes_inside_max;

  // front end and phy queues

  write_request_t write_queue [$];
  bit write_presented;
  write_request_t presented;
  engine_read_t engine_reads [$];
  bit fill_pair_open;
  bit fill_second_due;
  engine_read_t fill_second;
  memory_write_t pulls [$];
  memory_write_t beats [$];
  host_read_t responses [$];
  int read_queue [$];
  bit plain_kind [int];
  retry_t retries [$];
  retry_t retry_owner [$];
  directed_read_t directed_reads [$];
  bit pending_host_beat;
  bit request_waiting;
  int waiting_request [4];
  int pending_host_address;
  bit read_tag_busy [256];
  bit write_tag_busy [256];
  bit host_tag_busy [256];
  int next_host_tag;
  report_t expected_reports [$];
  int reports_seen;

  // front-end controls of the directed tests
  // return_budget: engine read beats that may still be returned, -1 for no limit
  // mrq_hold: fe_mrq_ready low; hold_after_rd_old: the codeword whose RD_OLD sets mrq_hold
  // mrq_look: take a request only in a cycle after it was seen, and no WR_DATA while data_hold is set
  // data_pull_hold: no WR_DATA pulled; old_extra_delay: cycles added to the round trip of RD_OLD
  // guard_codeword: no WR_CHECK of its line while a write of it is inside the engine
  // idle_hold: the write pins keep the last packet while fe_wr_valid is low

  int return_budget;
  bit mrq_hold;
  int hold_after_rd_old;
  bit mrq_look;
  bit data_hold;
  bit data_pull_hold;
  int old_extra_delay;
  int guard_codeword;
  bit idle_hold;

  // read-back, a few lines at a time

  int readback_lines [$];
  int line_reads_left [int];
  int lines_active;

  // utilities

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic beat_t random_beat();
    beat_t beat;
    for (int k = 0; k < 8; k++) beat[32*k +: 32] = random32();
    return beat;
  endfunction

  function automatic logic [31:0] random_partial_enables();
    logic [31:0] enables;
    case (random_range(0, 3))
      0: enables = 32'(1) << random_range(0, 31);
      1: enables = 32'h0000_ffff << (8 * random_range(0, 2));
      2: enables = ~(32'(1) << random_range(0, 31));
      default: enables = random32();
    endcase
    if (enables == 0 || enables == ALL_BYTES) enables = 32'h0000_00f0;
    return enables;
  endfunction

  // address map

  function automatic bit in_region(int address);
    return address >= region_base && address < region_limit;
  endfunction

  function automatic int line_of(int address);
    return (address - region_base) >> 3;
  endfunction

  function automatic int codeword(int line, int slice_number);
    return region_base + 8 * line + slice_number;
  endfunction

  function automatic int check_beat_of(int address);
    return check_base + 2 * line_of(address) + (((address - region_base) & 7) >> 2);
  endfunction

  // dram content before any write, with check beats that match the data

  function automatic beat_t background_data(int address);
    /* verilator no_inline_task */
    logic [63:0] z;
    beat_t data;
    for (int k = 0; k < 4; k++) begin
      z = 64'h9e37_79b9_7f4a_7c15 * (64'(address) * 4 + 64'(k) + 1);
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      data[64*k +: 64] = z ^ (z >> 31);
    end
    return data;
  endfunction

  function automatic beat_t background_beat(int address);
    int offset;
    beat_t beat;
    offset = address - CHECK_BASE;
    if (offset >= 0 && offset < REGION_SIZE / 4) begin
      beat = 0;
      for (int q = 0; q < 4; q++)
        beat = put_slice(beat, q, encode(background_data(REGION_BASE + 8 * (offset >> 1) + 4 * (offset & 1) + q)));
      return beat;
    end
    return background_data(address);
  endfunction

  function automatic beat_t dram_read(int address);
    if (dram.exists(address)) return dram[address];
    return background_beat(address);
  endfunction

  // a read through the phy, with the symbol errors of a faulty codeword
  function automatic beat_t phy_read(int address);
    if (phy_error.exists(address)) return dram_read(address) ^ phy_error[address];
    return dram_read(address);
  endfunction

  function automatic beat_t model_value(int address);
    if (model.exists(address)) return model[address];
    return background_data(address);
  endfunction

  function automatic bit write_inside(int address);
    return held.exists(address) && held[address].size() > 0;
  endfunction

  function automatic bit quiet(int address);
    if (write_inside(address)) return 0;
    if (unlanded.exists(address) && unlanded[address] > 0) return 0;
    if (reads_in_flight.exists(address) && reads_in_flight[address] > 0) return 0;
    return 1;
  endfunction

  function automatic void count_up(ref int counts [int], input int key, input int step);
    if (counts.exists(key)) counts[key] += step;
    else counts[key] = step;
  endfunction

  // ck_mc side: the outputs of cycle `now` are judged at its closing edge and the inputs of the next cycle are driven

  always @(posedge ck_mc) begin
    cycle_end(cycle);
    cycle++;
  end

  function automatic void cycle_end(longint now);
    if (!running) begin
      if (released && fe_wr_ready === 1'b1) running = 1;
    end else begin
      check_barrier(now);
      observe_write_port(now);
      observe_request(now);
      observe_host_beat(now);
      observe_response(now);
      observe_write_beat(now);
    end
    drive(now + 1);
  endfunction

  // When fe_wr_ready rises after a barrier or FLUSH, every write taken before it has been pulled.
  function automatic void check_barrier(longint now);
    if (barrier_active && now > barrier_taken && fe_wr_ready === 1'b1) begin
      barrier_active = 0;
      barrier_rise = now;
      if (writes_held != 0) fail($sformatf("fe_wr_ready rose after the drain with %0d writes still inside the engine", writes_held));
      if (pulls.size() != 0) fail($sformatf("fe_wr_ready rose after the drain with %0d WR_DATA or WR_CHECK not pulled", pulls.size()));
      if (engine_reads.size() != 0 || fill_second_due) fail("fe_wr_ready rose after the drain with engine reads not returned");
    end
  endfunction

  // write port

  function automatic void observe_write_port(longint now);
    if (!write_presented) return;
    if (fe_wr_ready === 1'b0) begin
      if (trace) $display("trace %0d: write to %h refused, %0d writes inside", now, presented.address, writes_held);
      return;
    end
    if (fe_wr_ready !== 1'b1) begin
      fail($sformatf("fe_wr_ready is %b", fe_wr_ready));
      return;
    end
    write_presented = 0;
    if (presented.cfg) take_config(presented, now);
    else take_write(presented, now);
  endfunction

  function automatic void take_config(write_request_t request, longint now);
    int register;
    register = request.address & 15;
    case (register)
      REG_REGION_BASE: region_base = int'(request.data[28:0]);
      REG_REGION_LIMIT: region_limit = int'(request.data[28:0]);
      REG_CHECK_BASE: check_base = int'(request.data[28:0]);
      default: ;
    endcase
    if (register inside {REG_REGION_BASE, REG_REGION_LIMIT, REG_CHECK_BASE, REG_FLUSH}) begin
      barrier_active = 1;
      barrier_taken = now;
    end
  endfunction

  function automatic void take_write(write_request_t request, longint now);
    held_write_t write;
    int in_engine;
    if (reads_in_flight.exists(request.address) && reads_in_flight[request.address] > 0)
      fail($sformatf("testbench: write to %h taken while a host read of it is in flight", request.address));
    write.taken = now;
    write.plain = !in_region(request.address);
    write.partial = !write.plain && request.enables != ALL_BYTES;
    write.dropped = write.partial && dropping.exists(request.address);
    write.requested = 0;
    write.enables = request.enables;
    if (write.dropped) write.version = model_value(request.address);
    else write.version = merge_bytes(model_value(request.address), request.data, request.enables);
    model[request.address] = write.version;
    held[request.address].push_back(write);
    writes_held++;
    writes_taken++;
    last_write_taken = now;
    last_taken_partial_outside = write.plain && request.enables != ALL_BYTES;
    in_engine = int'(writes_held);
    if (in_engine > writes_inside_max) writes_inside_max = in_engine;
  endfunction

  // memory requests

  function automatic void observe_request(longint now);
    int op;
    int address;
    int tag;
    int count;
    if (fe_mrq_valid === 1'b0) begin
      if (request_waiting) fail("fe_mrq_valid fell before its request was taken");
      request_waiting = 0;
      return;
    end
    if (fe_mrq_valid !== 1'b1) begin
      fail($sformatf("fe_mrq_valid is %b", fe_mrq_valid));
      return;
    end
    op = int'(fe_mrq_op);
    address = int'(fe_mrq_addr);
    tag = int'(fe_mrq_tag);
    count = int'(fe_mrq_count);
    if (request_waiting && (op != waiting_request[0] || address != waiting_request[1] || tag != waiting_request[2] || count != waiting_request[3]))
      fail($sformatf("request changed from op %0d to %h before it was taken", waiting_request[0], waiting_request[1]));
    request_waiting = fe_mrq_ready !== 1'b1;
    if (trace && !request_waiting) $display("trace %0d: op %0d to %h count %0d taken", now, op, address, count);
    waiting_request = '{op, address, tag, count};
    if (request_waiting) return;
    if (op != OP_WR_DATA && count != 0) fail($sformatf("op %0d to %h has count %0d", op, address, count));
    if (((op == OP_RD_FILL || op == OP_WR_CHECK) ? 1 : 0) != ((tag >> 7) & 1))
      fail($sformatf("op %0d to %h has tag %h, whose bit 7 does not name its source", op, address, tag));
    if (fill_pair_open && op != OP_RD_FILL) fail($sformatf("op %0d to %h between the two RD_FILL of a line", op, address));
    case (op)
      OP_RD_OLD: take_rd_old(address, tag, now);
      OP_RD_FILL: take_rd_fill(address, tag, now);
      OP_WR_DATA: take_wr_data(address, tag, count, now);
      default: take_wr_check(address, tag, now);
    endcase
  endfunction

  // An RD_OLD is due only for a partial write with no earlier write of its codeword inside the engine: an
  // earlier open entry takes the write, and a closed one holds it until its WR_DATA has been taken.
  function automatic void take_rd_old(int address, int tag, longint now);
    int first;
    first = -1;
    if (held.exists(address)) begin
      foreach (held[address][i]) if (first < 0 && held[address][i].partial && !held[address][i].requested) first = i;
    end
    if (first < 0) begin
      fail($sformatf("RD_OLD to %h with no partial write waiting for its old data", address));
    end else if (first > 0) begin
      fail($sformatf("RD_OLD to %h while an earlier write of it, taken in cycle %0d, is inside the engine", address, held[address][0].taken));
      for (int i = first; i < held[address].size(); i++) held[address][i].requested = 1;
    end else begin
      foreach (held[address][i]) held[address][i].requested = 1;
    end
    if (address == hold_after_rd_old) begin
      mrq_hold = 1;
      hold_after_rd_old = -1;
    end
    rd_old_cycle[address] = now;
    push_engine_read(OP_RD_OLD, address, tag, now);
    rd_old_total++;
  endfunction

  function automatic void take_rd_fill(int address, int tag, longint now);
    int offset;
    offset = address - check_base;
    if (offset < 0 || offset >= (region_limit - region_base) / 4) fail($sformatf("RD_FILL to %h outside the check area", address));
    if ((offset & 1) == 0) begin
      if (fill_pair_open) fail($sformatf("RD_FILL to %h before the second beat of the fill before it", address));
      push_engine_read(OP_RD_FILL, address, tag, now);
      fill_pair_open = 1;
    end else begin
      if (!fill_pair_open || engine_reads.size() == 0 || engine_reads[$].address + 1 != address) begin
        fail($sformatf("RD_FILL of check beat %h without the beat before it", address));
      end else begin
        if (read_tag_busy[tag]) fail($sformatf("read tag %h already in use", tag));
        read_tag_busy[tag] = 1;
        engine_reads[$].paired = 1;
        engine_reads[$].address2 = address;
        engine_reads[$].tag2 = tag;
        engine_reads[$].taken2 = now;
      end
      fill_pair_open = 0;
    end
    rd_fill_total++;
  endfunction

  function automatic void push_engine_read(int op, int address, int tag, longint now);
    if (read_tag_busy[tag]) fail($sformatf("read tag %h already in use", tag));
    read_tag_busy[tag] = 1;
    engine_reads.push_back('{op: op, address: address, tag: tag, taken: now, paired: 0, address2: 0, tag2: 0, taken2: 0});
  endfunction

  // A write taken more than MERGE_WINDOW cycles after its entry's merge must not be in the entry's count,
  // and one taken more than MERGE_WINDOW cycles before it must be.
  function automatic void take_wr_data(int address, int tag, int count, longint now);
    memory_write_t write;
    held_write_t first;
    logic [31:0] enables;
    write = '{op: OP_WR_DATA, address: address, tag: tag, taken: now, data: 0, mask: 0, beat_cycle: 0};
    if (!held.exists(address) || count < 1 || count > held[address].size()) begin
      fail($sformatf("WR_DATA to %h ends %0d writes, but %0d are inside", address, count,
                     held.exists(address) ? held[address].size() : 0));
      write.data = model_value(address);
      write.mask = 32'hxxxx_xxxx;
    end else begin
      first = held[address][0];
      if (first.partial && !first.requested)
        fail($sformatf("WR_DATA to %h ends a partial write that made no RD_OLD", address));
      if (!first.partial && count != 1)
        fail($sformatf("WR_DATA to %h ends %0d writes, but its first write was closed from the start", address, count));
      if (first.partial && merge_cycle.exists(address)) begin
        for (int i = 1; i < count; i++) begin
          if (held[address][i].taken > merge_cycle[address] + MERGE_WINDOW)
            fail($sformatf("WR_DATA to %h counts a write taken in cycle %0d, after the merge in cycle %0d", address,
                           held[address][i].taken, merge_cycle[address]));
        end
        if (held[address].size() > count && held[address][count].taken < merge_cycle[address] - MERGE_WINDOW)
          fail($sformatf("WR_DATA to %h leaves out a write taken in cycle %0d, before the merge in cycle %0d", address,
                         held[address][count].taken, merge_cycle[address]));
      end
      enables = 0;
      for (int i = 0; i < count; i++) enables |= held[address][i].enables;
      write.data = held[address][count - 1].version;
      if (first.dropped && enables != ALL_BYTES) write.mask = ALL_BYTES;
      else if (first.plain) write.mask = ~enables;
      else write.mask = 0;
      if (first.dropped && enables != ALL_BYTES) expect_report(REPORT_WRITE_DROPPED, address, count, 0);
      ended[address] = write.data;
      repeat (count) void'(held[address].pop_front());
      writes_held -= count;
    end
    wr_data_cycle[address] = now;
    wr_data_count[address] = count;
    push_pull(write);
    wr_data_total++;
  endfunction

  function automatic void take_wr_check(int address, int tag, longint now);
    int offset;
    offset = address - check_base;
    if (offset < 0 || offset >= (region_limit - region_base) / 4) fail($sformatf("WR_CHECK to %h outside the check area", address));
    if (guard_codeword >= 0 && offset >> 1 == line_of(guard_codeword) && write_inside(guard_codeword))
      fail($sformatf("WR_CHECK of check beat %h while the write of %h is inside the engine", address, guard_codeword));
    push_pull('{op: OP_WR_CHECK, address: address, tag: tag, taken: now, data: 0, mask: 0, beat_cycle: 0});
    wr_check_total++;
  endfunction

  function automatic void push_pull(memory_write_t write);
    if (write_tag_busy[write.tag]) fail($sformatf("write tag %h reused before its pull", write.tag));
    write_tag_busy[write.tag] = 1;
    count_up(unlanded, write.address, 1);
    pulls.push_back(write);
  endfunction

  // host beats: the writes seen are those inside the engine in the beat's cycle 0, taken in that cycle or
  // before it and not ended by a WR_DATA taken before it

  function automatic void observe_host_beat(longint now);
    bit hazard;
    int address;
    if (!pending_host_beat) return;
    pending_host_beat = 0;
    address = pending_host_address;
    hazard = write_inside(address) || (wr_data_cycle.exists(address) && wr_data_cycle[address] == now);
    if (hazard) begin
      responses[$].outcome = EXPECT_HAZARD;
      expect_report(REPORT_HOST_READ_HAZARD, address, responses[$].tag, 0);
    end else if (responses[$].outcome == EXPECT_HAZARD) begin
      fail($sformatf("testbench: the read of %h in cycle %0d was meant to meet a write inside the engine", address, now));
      responses[$].outcome = EXPECT_DECODE;
    end
  endfunction

  // read responses

  function automatic void observe_response(longint now);
    host_read_t read;
    int status;
    int latency;
    if (fe_rsp_valid === 1'b1) begin
      if (responses.size() == 0) begin
        fail($sformatf("response with tag %h and no read", fe_rsp_tag));
        return;
      end
      read = responses.pop_front();
      latency = int'(now - read.beat_cycle);
      status = int'(fe_rsp_status);
      answer_status[read.address] = status;
      answer_cycle[read.address] = now;
      if (latency != READ_LATENCY) fail($sformatf("response for %h in cycle %0d of its beat, expected %0d", read.address, latency, READ_LATENCY));
      if (fe_rsp_tag !== 8'(read.tag)) fail($sformatf("response for %h has tag %h, expected %h", read.address, fe_rsp_tag, read.tag));
      finish_read(read);
      judge_response(read, status, now);
    end else begin
      if (fe_rsp_valid !== 1'b0) fail($sformatf("fe_rsp_valid is %b", fe_rsp_valid));
      if (responses.size() > 0 && now - responses[0].beat_cycle >= RESPONSE_TIMEOUT) begin
        read = responses.pop_front();
        fail($sformatf("no response for the read of %h (beat in cycle %0d)", read.address, read.beat_cycle));
        finish_read(read);
      end
    end
  endfunction

  function automatic void judge_response(host_read_t read, int status, longint now);
    case (read.outcome)
      EXPECT_HAZARD: begin
        // data and status are undefined, and an UNCORRECTABLE one may still be reported
        if (status == STATUS_UNCORRECTABLE) expect_report(REPORT_READ_UNCORRECTABLE, read.address, read.tag, 1);
      end
      EXPECT_PLAIN: begin
        if (status != STATUS_PLAIN) fail($sformatf("status %0d for %h outside the region, expected PLAIN", status, read.address));
        else if (fe_rsp_data !== read.delivered) fail($sformatf("PLAIN data for %h is %h, expected %h", read.address, fe_rsp_data, read.delivered));
        read_done(read.address);
      end
      EXPECT_MISS: begin
        if (status != STATUS_RETRY) fail($sformatf("status %0d for %h, expected RETRY because every set is invalid", status, read.address));
        else schedule_retry(read, now, EXPECT_DECODE);
      end
      EXPECT_UNCORRECTABLE: begin
        if (status == STATUS_RETRY) schedule_retry(read, now, EXPECT_UNCORRECTABLE);
        else if (status != STATUS_UNCORRECTABLE) fail($sformatf("status %0d for %h, expected UNCORRECTABLE", status, read.address));
        else begin
          if (fe_rsp_data !== read.delivered) fail($sformatf("UNCORRECTABLE data for %h is not the data as read", read.address));
          expect_report(REPORT_READ_UNCORRECTABLE, read.address, read.tag, 0);
          read_done(read.address);
        end
      end
      default: begin
        if (status == STATUS_RETRY && read.outcome != EXPECT_HIT) schedule_retry(read, now, read.outcome);
        else if (status != STATUS_CLEAN) fail($sformatf("status %0d for %h, expected CLEAN", status, read.address));
        else begin
          if (fe_rsp_data !== read.expected) fail($sformatf("data for %h is %h, expected %h", read.address, fe_rsp_data, read.expected));
          read_done(read.address);
        end
      end
    endcase
  endfunction

  function automatic void schedule_retry(host_read_t read, longint now, int outcome);
    count_up(retries_of, read.address, 1);
    if (retries_of[read.address] > RETRY_LIMIT) fail($sformatf("read of %h got RETRY %0d times", read.address, retries_of[read.address]));
    retries.push_back('{address: read.address, fill_mark: fills_done.exists(line_of(read.address)) ? fills_done[line_of(read.address)] : 0,
                        fallback: now + RETRY_FALLBACK, outcome: outcome});
  endfunction

  function automatic void read_done(int address);
    if (line_reads_left.exists(line_of(address))) begin
      line_reads_left[line_of(address)]--;
      if (line_reads_left[line_of(address)] == 0) begin
        line_reads_left.delete(line_of(address));
        lines_active--;
      end
    end
  endfunction

  function automatic void finish_read(host_read_t read);
    host_tag_busy[read.tag] = 0;
    reads_in_flight[read.address]--;
  endfunction

  // write beats on DFI

  function automatic void observe_write_beat(longint now);
    bit due;
    memory_write_t write;
    due = beats.size() > 0 && beats[0].beat_cycle == now;
    if (dfi_wrdata_en === 1'b1) begin
      if (!due) begin
        fail($sformatf("write beat with mask %h and no pull %0d cycles before", dfi_wrdata_mask, PULL_TO_BEAT));
        return;
      end
      write = beats.pop_front();
      if (write.op == OP_WR_DATA) judge_data_beat(write);
      else judge_check_beat(write);
      dram[write.address] = merge_bytes(dram_read(write.address), dfi_wrdata, ~dfi_wrdata_mask);
      if (dfi_wrdata_mask == 0 && phy_error.exists(write.address)) phy_error.delete(write.address);
      unlanded[write.address]--;
    end else begin
      if (dfi_wrdata_en !== 1'b0) fail($sformatf("dfi_wrdata_en is %b", dfi_wrdata_en));
      if (due) begin
        write = beats.pop_front();
        fail($sformatf("no write beat %0d cycles after the pull of tag %h (op %0d to %h)", PULL_TO_BEAT, write.tag, write.op, write.address));
        unlanded[write.address]--;
      end
    end
  endfunction

  function automatic void judge_data_beat(memory_write_t write);
    beat_t written;
    if (dfi_wrdata_mask !== write.mask) begin
      fail($sformatf("WR_DATA to %h has mask %h, expected %h", write.address, dfi_wrdata_mask, write.mask));
      return;
    end
    written = byte_bits(~write.mask);
    if ((dfi_wrdata & written) !== (write.data & written))
      fail($sformatf("WR_DATA to %h writes %h, expected %h", write.address, dfi_wrdata & written, write.data & written));
  endfunction

  // A written-back slice must encode the codeword as of its last WR_DATA or of a write still inside the engine.
  function automatic void judge_check_beat(memory_write_t write);
    int offset;
    int slice_number;
    int address;
    logic [31:0] slice_bits;
    slice_t check;
    bit matched;
    offset = write.address - check_base;
    for (int q = 0; q < 4; q++) begin
      slice_number = 4 * (offset & 1) + q;
      slice_bits = slice_byte_mask(slice_number);
      if ((dfi_wrdata_mask & slice_bits) == slice_bits) continue;
      if ((dfi_wrdata_mask & slice_bits) != 0) begin
        fail($sformatf("WR_CHECK to %h masks part of slice %0d (mask %h)", write.address, slice_number, dfi_wrdata_mask));
        continue;
      end
      address = codeword(offset >> 1, slice_number);
      slice_written[address] = 1;
      if (!model.exists(address)) begin
        fail($sformatf("WR_CHECK to %h writes slice %0d of codeword %h, which was never written", write.address, slice_number, address));
        continue;
      end
      check = slice_of_beat(dfi_wrdata, slice_number);
      matched = ended.exists(address) && check === encode(ended[address]);
      if (held.exists(address)) begin
        foreach (held[address][i]) if (!matched && check === encode(held[address][i].version)) matched = 1;
      end
      if (!matched) fail($sformatf("WR_CHECK to %h writes slice %h for codeword %h, which encodes none of its versions", write.address, check, address));
    end
  endfunction

  // safety manager, acknowledging at once

  function automatic void expect_report(int kind, int address, int info, bit optional);
    expected_reports.push_back('{kind: kind, address: address, info: info, optional: optional});
  endfunction

`ifdef TAG_WRITE_CHECK
  // The tag macro's write data is chosen ahead of the cache controller's decision (check_cache.sv,
  // tag_write_entry). In every cycle that writes a line-state row to the tag macro, the row must be
  // the one that the decision names: the controller's write-back entry when the controller writes,
  // else the buffer's own write-back entry. The check reads the cache's own signals, so it is built
  // only by scripts/tag_write_check.py: the sign-off command's mutant check builds this bench on a
  // flattened netlist.
  int tag_row_writes;
  int tag_row_writes_controller;

  always @(posedge ck_mc) begin
    if (running && dut.u_cache.tag_write && !dut.u_cache.walk_busy && !dut.u_cache.fill_install) begin
      automatic logic entry = dut.u_cache.ctl_tag_write ? dut.u_cache.ctl_wb_entry : dut.u_cache.wb_entry;
      tag_row_writes++;
      if (dut.u_cache.ctl_tag_write) tag_row_writes_controller++;
      if (dut.u_cache.tag_wdata !== dut.u_cache.line_state_row[entry]) begin
        fail($sformatf("tag macro write of set %0d carries line-state entry %0d's row, not entry %0d's",
                       dut.u_cache.tag_addr, dut.u_cache.tag_write_entry, entry));
      end
    end
  end

  final $display("TAG ROW WRITES %0d, %0d by the controller", tag_row_writes, tag_row_writes_controller);
`endif

  always @(posedge ck_safe) begin
    if (safe_running && safe_rpt_valid === 1'b1 && safe_rpt_ack === 1'b1) take_report();
  end

  function automatic void take_report();
    int index;
    index = -1;
    foreach (expected_reports[i]) begin
      if (index < 0 && expected_reports[i].kind == int'(safe_rpt_kind) && expected_reports[i].address == int'(safe_rpt_addr)
          && expected_reports[i].info == int'(safe_rpt_info)) index = i;
    end
    if (index < 0) begin
      fail($sformatf("unexpected safety report kind %0d address %h info %h", safe_rpt_kind, safe_rpt_addr, safe_rpt_info));
    end else begin
      expected_reports.delete(index);
      reports_seen++;
    end
  endfunction

  function automatic int reports_due();
    int due;
    due = 0;
    foreach (expected_reports[i]) if (!expected_reports[i].optional) due++;
    return due;
  endfunction

  // inputs of the next cycle

  function automatic bit write_blocked(memory_write_t write);
    foreach (engine_reads[i]) begin
      if (engine_reads[i].taken < write.taken && engine_reads[i].address == write.address) return 1;
      if (engine_reads[i].paired && engine_reads[i].taken2 < write.taken && engine_reads[i].address2 == write.address) return 1;
    end
    if (fill_second_due && fill_second.address2 == write.address) return 1;
    return 0;
  endfunction

  function automatic bit read_behind_write(int address, longint taken);
    foreach (pulls[i]) if (pulls[i].address == address && pulls[i].taken < taken) return 1;
    foreach (beats[i]) if (beats[i].address == address && beats[i].taken < taken) return 1;
    return 0;
  endfunction

  function automatic int allocate_host_tag();
    for (int k = 0; k < 256; k++) begin
      next_host_tag = (next_host_tag + 1) & 255;
      if (!host_tag_busy[next_host_tag]) begin
        host_tag_busy[next_host_tag] = 1;
        return next_host_tag;
      end
    end
    return -1;
  endfunction

  function automatic bit request_ready(longint now);
    if (mrq_hold) return 0;
    if (!mrq_look) return 1;
    if (fe_mrq_valid !== 1'b1 || fe_mrq_ready === 1'b1) return 0;
    return !(data_hold && int'(fe_mrq_op) == OP_WR_DATA);
  endfunction

  function automatic void drive(longint next);
    bit beat;
    int beat_kind;
    int beat_address;
    int beat_tag;
    int beat_expect;
    beat_t beat_data;
    bit pull;
    int pull_tag;
    int index;
    int tag;
    longint due;
    engine_read_t read;

    fe_rsp_ready <= 1'b1;
    fe_mrq_ready <= running ? request_ready(next - 1) : 1'b0;

    // read beats: the second FILL beat, then a directed host read in its cycle, then engine reads in request order
    beat = 0;
    beat_kind = 0;
    beat_address = 0;
    beat_tag = 0;
    beat_expect = EXPECT_DECODE;
    if (running && fill_second_due) begin
      beat = 1;
      beat_kind = KIND_FILL;
      beat_address = fill_second.address2;
      beat_tag = fill_second.tag2;
      read_tag_busy[beat_tag] = 0;
      fill_second_due = 0;
      count_up(fills_done, (beat_address - check_base) >> 1, 1);
    end
    if (running && directed_reads.size() > 0 && directed_reads[0].cycle <= next) begin
      if (beat || directed_reads[0].cycle < next) begin
        fail($sformatf("testbench: the directed read of %h missed its cycle %0d", directed_reads[0].address, directed_reads[0].cycle));
        void'(directed_reads.pop_front());
      end else begin
        tag = allocate_host_tag();
        beat = 1;
        beat_kind = KIND_HOST;
        beat_address = directed_reads[0].address;
        beat_tag = tag;
        beat_expect = directed_reads[0].outcome;
        void'(directed_reads.pop_front());
      end
    end
    if (running && !beat && engine_reads.size() > 0 && return_budget != 0) begin
      read = engine_reads[0];
      due = read.taken + ROUND_TRIP + ((read.op == OP_RD_OLD) ? old_extra_delay : 0);
      if (read.op == OP_RD_FILL && read.taken2 + ROUND_TRIP - 1 > due) due = read.taken2 + ROUND_TRIP - 1;
      if ((read.op == OP_RD_OLD || read.paired) && due <= next && !read_behind_write(read.address, read.taken)) begin
        void'(engine_reads.pop_front());
        if (return_budget > 0) return_budget--;
        beat = 1;
        beat_kind = (read.op == OP_RD_OLD) ? KIND_OLD : KIND_FILL;
        beat_address = read.address;
        beat_tag = read.tag;
        read_tag_busy[beat_tag] = 0;
        if (read.op == OP_RD_FILL) begin
          fill_second_due = 1;
          fill_second = read;
        end else begin
          old_beat_cycle[read.address] = next;
          merge_cycle[read.address] = next + MERGE_OFFSET;
          last_old_beat = next;
          old_beats_total++;
        end
      end
    end

    // write port
    if (running && !write_presented && !barrier_active && write_queue.size() > 0) begin
      presented = write_queue.pop_front();
      write_presented = 1;
    end

    // front-end reads that keep rule 1
    if (running && !beat && !barrier_active) begin
      feed_readback(next);
      if (read_queue.size() > 0 && quiet(read_queue[0])) begin
        tag = allocate_host_tag();
        if (tag >= 0) begin
          beat = 1;
          beat_kind = KIND_HOST;
          beat_address = read_queue.pop_front();
          beat_tag = tag;
          beat_expect = retry_expect(beat_address);
          if (plain_kind.exists(beat_address)) begin
            beat_kind = KIND_PLAIN;
            plain_kind.delete(beat_address);
          end
        end
      end
    end

    if (beat && beat_kind == KIND_HOST) host_beat(beat_address, beat_tag, next, beat_expect, beat_data);
    else if (beat && beat_kind == KIND_PLAIN) plain_beat(beat_address, beat_tag, next, beat_data);
    else if (beat) beat_data = phy_read(beat_address);
    dfi_rddata_valid <= beat;
    fe_rdd_valid <= beat;
    dfi_rddata <= beat ? beat_data : random_beat();
    fe_rdd_kind <= beat ? 2'(beat_kind) : 2'(random32());
    fe_rdd_addr <= beat ? 29'(beat_address) : 29'(random32());
    fe_rdd_tag <= beat ? 8'(beat_tag) : 8'(random32());

    if (write_presented) begin
      fe_wr_valid <= 1'b1;
      fe_wr_cfg <= presented.cfg;
      fe_wr_addr <= 29'(presented.address);
      fe_wr_data <= presented.data;
      fe_wr_be <= presented.enables;
    end else if (idle_hold) begin
      fe_wr_valid <= 1'b0;
    end else begin
      fe_wr_valid <= 1'b0;
      fe_wr_cfg <= 1'(random32());
      fe_wr_addr <= 29'(random32());
      fe_wr_data <= random_beat();
      fe_wr_be <= random32();
    end

    // one pull a cycle, oldest first, after any earlier read of its address has returned
    pull = 0;
    pull_tag = random32() & 255;
    if (running) begin
      index = -1;
      foreach (pulls[i]) if (index < 0 && pulls[i].taken < next && !write_blocked(pulls[i]) && !(data_pull_hold && pulls[i].op == OP_WR_DATA)) index = i;
      if (index >= 0) begin
        pull = 1;
        pull_tag = pulls[index].tag;
        write_tag_busy[pull_tag] = 0;
        pulls[index].beat_cycle = next + PULL_TO_BEAT;
        beats.push_back(pulls[index]);
        pulls.delete(index);
      end
    end
    fe_wdp_valid <= pull;
    fe_wdp_tag <= 8'(pull_tag);
  endfunction

  // The data a host read returns: the codeword as written, since the front end orders every earlier WR_DATA
  // of it to DRAM first, with the phy's errors. A read that meets a write gets DRAM as it stands.
  function automatic void host_beat(input int address, input int tag, input longint next, input int outcome, output beat_t delivered);
    if (phy_error.exists(address)) outcome = EXPECT_UNCORRECTABLE;
    if (!in_region(address)) outcome = EXPECT_PLAIN;
    if (outcome == EXPECT_HAZARD) delivered = phy_read(address);
    else if (phy_error.exists(address)) delivered = model_value(address) ^ phy_error[address];
    else delivered = model_value(address);
    responses.push_back('{address: address, tag: tag, beat_cycle: next, expected: model_value(address), delivered: delivered, outcome: outcome});
    count_up(reads_in_flight, address, 1);
    pending_host_beat = 1;
    pending_host_address = address;
  endfunction

  // a PLAIN beat is returned as read and is never a hazard
  function automatic void plain_beat(input int address, input int tag, input longint next, output beat_t delivered);
    delivered = phy_read(address);
    responses.push_back('{address: address, tag: tag, beat_cycle: next, expected: delivered, delivered: delivered, outcome: EXPECT_PLAIN});
    count_up(reads_in_flight, address, 1);
  endfunction

  function automatic int retry_expect(int address);
    int outcome;
    foreach (retry_owner[i]) begin
      if (retry_owner[i].address == address) begin
        outcome = retry_owner[i].outcome;
        retry_owner.delete(i);
        return outcome;
      end
    end
    return EXPECT_DECODE;
  endfunction


  function automatic void feed_readback(longint next);
    int line;
    for (int i = retries.size() - 1; i >= 0; i--) begin
      line = line_of(retries[i].address);
      if ((fills_done.exists(line) && fills_done[line] > retries[i].fill_mark) || next >= retries[i].fallback) begin
        read_queue.push_back(retries[i].address);
        if (retries[i].outcome != EXPECT_DECODE) retry_owner.push_back(retries[i]);
        retries.delete(i);
      end
    end
    while (lines_active < READBACK_LINES && readback_lines.size() > 0) begin
      line = readback_lines.pop_front();
      line_reads_left[line] = 0;
      for (int slice_number = 0; slice_number < 8; slice_number++) begin
        if (model.exists(codeword(line, slice_number))) begin
          read_queue.push_back(codeword(line, slice_number));
          line_reads_left[line]++;
        end
      end
      if (line_reads_left[line] > 0) lines_active++;
      else line_reads_left.delete(line);
    end
  endfunction

  // test steps, at falling edges

  task automatic tick(int count);
    repeat (count) @(negedge ck_mc);
  endtask

  // returns at the falling edge inside cycle `target`
  task automatic wait_cycle(longint target);
    while (cycle < target) tick(1);
  endtask

  function automatic bit engine_idle();
    return write_queue.size() == 0 && !write_presented && !barrier_active && writes_held == 0 && pulls.size() == 0
        && beats.size() == 0 && engine_reads.size() == 0 && !fill_second_due && responses.size() == 0
        && read_queue.size() == 0 && retries.size() == 0 && readback_lines.size() == 0 && directed_reads.size() == 0;
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (!engine_idle()) begin
      tick(1);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("traffic did not drain within %0d cycles: %0d writes inside, %0d pulls, %0d engine reads, %0d reads queued, %0d retries",
                       DRAIN_LIMIT, writes_held, pulls.size() + beats.size(), engine_reads.size(), read_queue.size(), retries.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_reports();
    int waited;
    waited = 0;
    while (reports_due() > 0 && waited < REPORT_WAIT) begin
      tick(1);
      waited++;
    end
    foreach (expected_reports[i]) begin
      if (!expected_reports[i].optional)
        fail($sformatf("no safety report kind %0d address %h info %h", expected_reports[i].kind, expected_reports[i].address, expected_reports[i].info));
    end
    expected_reports.delete();
  endtask

  task automatic offer(int address, beat_t data, logic [31:0] enables);
    write_queue.push_back('{cfg: 0, address: address, data: data, enables: enables});
  endtask

  task automatic configure(int register, int value);
    write_request_t request;
    request.cfg = 1;
    request.address = register;
    request.data = 0;
    request.data[28:0] = 29'(value);
    request.enables = 0;
    write_queue.push_back(request);
    wait_idle();
  endtask

  task automatic read_back(int address);
    read_queue.push_back(address);
    wait_idle();
  endtask

  task automatic power_up();
    rst_mc_n = 1'b0;
    rst_safe_n = 1'b0;
    fork
      begin
        #(SAFE_RESET_NS);
        rst_safe_n = 1'b1;
      end
      begin
        tick(MC_RESET_CYCLES);
        rst_mc_n = 1'b1;
      end
    join
    released = 1;
    tick(LIVE_AFTER_RELEASE + 8);
    if (!running) begin
      fail("fe_wr_ready did not rise after the reset");
      finish_run();
    end
    safe_running = 1;
    safe_rpt_ack = 1'b1;
    configure(REG_CHECK_BASE, CHECK_BASE);
    configure(REG_REGION_BASE, REGION_BASE);
    configure(REG_REGION_LIMIT, REGION_BASE + REGION_SIZE);
  endtask

  // full writes to every codeword of the lines, which leaves them resident and dirty
  task automatic make_resident(int first_line, int lines);
    for (int line = first_line; line < first_line + lines; line++) begin
      for (int slice_number = 0; slice_number < 8; slice_number++) offer(codeword(line, slice_number), random_beat(), ALL_BYTES);
    end
    wait_idle();
  endtask

  task automatic wait_rd_old(int address, longint after, int limit);
    int waited;
    waited = 0;
    while (!(rd_old_cycle.exists(address) && rd_old_cycle[address] > after)) begin
      tick(1);
      if (++waited > limit) begin
        fail($sformatf("no RD_OLD of %h within %0d cycles", address, limit));
        return;
      end
    end
  endtask

  // every open place used

  // Sixteen partial writes hold every open place while their old data is held back. Full writes and writes
  // outside the region are then taken one a cycle, and a seventeenth partial write waits for a merge. The
  // writes outside the region carry all byte enables, or some of them in the second run.
  task automatic test_open_places(bit outside_partial);
    int partials [$];
    int waiting;
    int behind;
    longint first_offer;
    longint offered;
    longint taken_first;
    longint rd_old_mark;
    int allowed;
    int refusals_after_partial;
    int refusals_other;
    longint old_beats_before;
    longint old_beat;
    longint merge;
    longint ready_rise;
    int stream_count;

    // the idle write pins keep the last packet, so the merge stage's registers keep matching an open entry
    idle_hold = 1;
    make_resident(0, 17);
    make_resident(20, 6);

    return_budget = 0;
    rd_old_mark = rd_old_total;
    for (int i = 0; i < OPEN_PLACES; i++) begin
      partials.push_back(codeword(i, i % 8));
      offer(partials[i], random_beat(), random_partial_enables());
    end
    tick(200);
    if (rd_old_total - rd_old_mark != OPEN_PLACES)
      fail($sformatf("%0d RD_OLD for %0d partial writes on resident lines", rd_old_total - rd_old_mark, OPEN_PLACES));

    // full writes in the region and writes outside it, one offered in every cycle
    // A write outside the region with some bytes enabled may cost one cycle, since the region compare is
    // not decoded before the register; every other write must be taken in the cycle after the one before.
    stream_count = 0;
    allowed = 0;
    for (int i = 0; i < 48; i++) begin
      offer(codeword(20 + i / 8, i % 8), random_beat(), ALL_BYTES);
      if (outside_partial && i % 3 != 0) begin
        offer(OUTSIDE_BASE + i, random_beat(), random_partial_enables());
        allowed++;
      end else begin
        offer(OUTSIDE_BASE + i, random_beat(), ALL_BYTES);
      end
      stream_count += 2;
    end
    first_offer = cycle + 1;
    offered = writes_taken;
    refusals_after_partial = 0;
    refusals_other = 0;
    while (writes_taken - offered < stream_count && cycle < first_offer + 4 * stream_count) begin
      tick(1);
      if (write_presented && fe_wr_ready === 1'b0 && writes_taken > offered) begin
        if (last_taken_partial_outside && cycle == last_write_taken + 1) refusals_after_partial++;
        else refusals_other++;
      end
    end
    if (writes_taken - offered != stream_count)
      fail($sformatf("%0d of %0d full and outside writes taken in %0d cycles", writes_taken - offered, stream_count, 4 * stream_count));
    else if (refusals_other != 0 || last_write_taken - first_offer + 1 > stream_count + allowed)
      fail($sformatf("%0d full and outside writes offered from cycle %0d took %0d cycles with every open place used, %0d refused cycles not in the cycle after an outside write with some bytes enabled (%0d such writes)",
                     stream_count, first_offer, last_write_taken - first_offer + 1, refusals_other, allowed));
    $display("open_full: %0d full and outside writes, %0d of them outside with some bytes enabled, taken in %0d cycles beside %0d open entries",
             stream_count, allowed, last_write_taken - first_offer + 1, OPEN_PLACES);
    while (writes_held > OPEN_PLACES || pulls.size() > 0 || beats.size() > 0) tick(1);

    // a seventeenth partial write, and a full write behind it
    waiting = codeword(16, 5);
    behind = codeword(20, 0);
    offer(waiting, random_beat(), 32'h0000_ff00);
    offer(behind, random_beat(), ALL_BYTES);
    offered = writes_taken;
    while (writes_taken == offered) tick(1);
    taken_first = last_write_taken;
    // a host read of the waiting write's codeword meets a write inside the engine
    directed_reads.push_back('{address: waiting, cycle: cycle + 4, outcome: EXPECT_HAZARD});
    tick(30);
    if (rd_old_cycle.exists(waiting)) fail($sformatf("RD_OLD of a seventeenth partial write with %0d entries open", OPEN_PLACES));
    if (writes_taken != offered + 1) fail("a write was taken behind a partial write waiting for an open place");

    // one old beat, whose merge frees one place
    old_beats_before = old_beats_total;
    return_budget = 1;
    while (old_beats_total == old_beats_before && cycle < last_write_taken + 400) tick(1);
    if (old_beats_total == old_beats_before) begin
      fail("the released old beat was not returned");
      finish_run();
    end
    old_beat = last_old_beat;
    merge = old_beat + MERGE_OFFSET;
    ready_rise = -1;
    for (longint at = cycle; at <= merge + 3 * READY_AFTER_MERGE && ready_rise < 0; at++) begin
      wait_cycle(at);
      if (fe_wr_ready === 1'b1) ready_rise = at;
    end
    if (ready_rise < 0) fail($sformatf("fe_wr_ready still low %0d cycles after the merge in cycle %0d", 3 * READY_AFTER_MERGE, merge));
    else if (ready_rise <= merge) fail($sformatf("fe_wr_ready rose in cycle %0d, before the merge in cycle %0d freed an open place", ready_rise, merge));
    else if (ready_rise > merge + READY_AFTER_MERGE) fail($sformatf("fe_wr_ready rose in cycle %0d, %0d cycles after the merge", ready_rise, ready_rise - merge));
    wait_rd_old(waiting, 0, 4 * RD_OLD_AFTER_MERGE);
    if (rd_old_cycle.exists(waiting)) begin
      if (rd_old_cycle[waiting] <= merge)
        fail($sformatf("RD_OLD of the seventeenth partial write in cycle %0d, before the merge in cycle %0d", rd_old_cycle[waiting], merge));
      else if (rd_old_cycle[waiting] > merge + RD_OLD_AFTER_MERGE)
        fail($sformatf("RD_OLD of the seventeenth partial write %0d cycles after the merge that freed its place", rd_old_cycle[waiting] - merge));
      $display("open_full: write taken in cycle %0d, old beat %0d, merge %0d, fe_wr_ready high %0d, RD_OLD %0d", taken_first, old_beat, merge,
               ready_rise, rd_old_cycle[waiting]);
    end
    while (writes_taken < offered + 2) tick(1);
    if (last_write_taken < ready_rise) fail("the full write behind the waiting partial write was taken before fe_wr_ready rose");

    return_budget = -1;
    wait_idle();
    consecutive_writes();
  endtask

  // With one open place left, two partial writes to one new codeword in consecutive cycles share an entry,
  // and of two partial writes to two new codewords the second waits for a merge.
  task automatic consecutive_writes();
    int same;
    int first;
    int second;
    longint rd_old_mark;
    longint waited_from;
    make_resident(24, 3);
    return_budget = 0;
    rd_old_mark = rd_old_total;
    for (int i = 0; i < OPEN_PLACES - 1; i++) offer(codeword(i, (i + 3) % 8), random_beat(), random_partial_enables());
    while (rd_old_total - rd_old_mark < OPEN_PLACES - 1 && cycle < last_write_taken + 200) tick(1);
    tick(20);
    rd_old_mark = rd_old_total;
    same = codeword(24, 6);
    offer(same, random_beat(), 32'h0000_00f0);
    offer(same, random_beat(), 32'h0000_0f00);
    while (writes_held < OPEN_PLACES + 1) tick(1);
    tick(30);
    if (rd_old_total - rd_old_mark != 1) fail($sformatf("%0d RD_OLD for two writes to %h in consecutive cycles", rd_old_total - rd_old_mark, same));
    return_budget = -1;
    wait_idle();
    if (!wr_data_count.exists(same) || wr_data_count[same] != 2) fail($sformatf("the two writes to %h did not share an entry", same));

    return_budget = 0;
    rd_old_mark = rd_old_total;
    for (int i = 0; i < OPEN_PLACES - 1; i++) offer(codeword(i, (i + 5) % 8), random_beat(), random_partial_enables());
    while (rd_old_total - rd_old_mark < OPEN_PLACES - 1 && cycle < last_write_taken + 200) tick(1);
    tick(20);
    first = codeword(25, 1);
    second = codeword(26, 2);
    offer(first, random_beat(), 32'h0000_00f0);
    offer(second, random_beat(), 32'h0000_0f00);
    offer(codeword(26, 7), random_beat(), ALL_BYTES);
    while (writes_held < OPEN_PLACES + 1) tick(1);
    waited_from = last_write_taken;
    tick(40);
    if (rd_old_cycle.exists(second)) fail($sformatf("RD_OLD of %h with every open place used", second));
    if (writes_held != OPEN_PLACES + 1) fail("a write was taken behind a partial write waiting for an open place");
    return_budget = -1;
    wait_idle();
    $display("open_full: consecutive writes to %h shared an entry, and %h, taken in cycle %0d, had its RD_OLD in cycle %0d", same, second,
             waited_from, rd_old_cycle[second]);
  endtask

  // closed entry in the compares

  // A partial write merges, and its WR_DATA is taken `hold` cycles after the merge (held back from its RD_OLD
  // on) or at once (hold < 0). A second partial write arrives `offset` cycles after the merge, unless the
  // offset is absent, and a host read of the codeword may come at `read_at` cycles after the merge.
  task automatic closed_case(int address, bit second, int offset, int hold, bit read, int read_at, output int write_out);
    longint merge;
    longint release_cycle;
    longint arrival;
    longint read_cycle;
    beat_t first_data;
    logic [31:0] first_enables;
    logic [31:0] second_enables;

    first_enables = 32'h0f0f_00ff;
    second_enables = 32'h00ff_0ff0;
    first_data = random_beat();
    if (rd_old_cycle.exists(address)) rd_old_cycle.delete(address);
    if (wr_data_cycle.exists(address)) wr_data_cycle.delete(address);
    if (merge_cycle.exists(address)) merge_cycle.delete(address);
    hold_after_rd_old = (hold >= 0) ? address : -1;
    offer(address, first_data, first_enables);
    wait_rd_old(address, 0, 200);
    while (!merge_cycle.exists(address)) tick(1);
    merge = merge_cycle[address];
    release_cycle = merge + hold;
    arrival = merge + offset;
    read_cycle = merge + read_at;
    if (read) directed_reads.push_back('{address: address, cycle: read_cycle, outcome: EXPECT_HAZARD});
    for (longint at = cycle + 1; at <= merge + 40; at++) begin
      wait_cycle(at - 1);
      if (hold >= 0 && at == release_cycle) mrq_hold = 0;
      if (second && at == arrival) begin
        if (write_presented || write_queue.size() > 0) fail("testbench: the second write could not be offered in its cycle");
        offer(address, random_beat(), second_enables);
      end
    end
    if (hold >= 0 && wr_data_cycle.exists(address) && wr_data_cycle[address] != release_cycle)
      fail($sformatf("WR_DATA of %h taken in cycle %0d, expected in cycle %0d when fe_mrq_ready rose", address, wr_data_cycle[address], release_cycle));
    write_out = wr_data_cycle.exists(address) ? int'(wr_data_cycle[address] - merge) : -1;
    wait_idle();
    read_back(address);
    $display("closed_entry: %h, WR_DATA %0d cycles after the merge%s%s%s", address, write_out,
             second ? $sformatf(", second write at %0d", offset) : "",
             second ? ((rd_old_cycle[address] > merge) ? $sformatf(" waited, its RD_OLD at %0d", rd_old_cycle[address] - merge) : " merged into the entry") : "",
             read ? $sformatf(", host read at %0d", read_at) : "");
  endtask

  // Host reads at the edges of the window in which the closed entry is inside the engine: after the merge,
  // in the cycle of its WR_DATA (a hazard), and one and two cycles later (decoded against the new slice).
  task automatic test_closed_entry();
    localparam int HOLD = 16;
    int line;
    int write_out;
    int unheld;
    int reads [$];

    make_resident(100, 40);
    make_resident(151, 18);
    line = 100;

    reads = '{1, 5, HOLD - 1, HOLD};
    foreach (reads[i]) begin
      closed_case(codeword(line, 1), 0, 0, HOLD, 1, reads[i], write_out);
      line++;
    end
    for (int after = 1; after <= 2; after++) begin
      int address;
      address = codeword(line, 1);
      directed_reads.delete();
      closed_case_after(address, HOLD, after);
      line++;
    end

    // second write in each cycle from one before the merge to one after the WR_DATA, WR_DATA held back
    for (int offset = -1; offset <= HOLD + 1; offset++) begin
      int read_at;
      if (offset >= 13) read_at = 1;
      else read_at = (offset + 1 > 1) ? offset + 1 : 1;
      closed_case(codeword(line, 2), 1, offset, HOLD, 1, read_at, write_out);
      line++;
    end

    // entries closed from the start
    for (int offset = 1; offset <= 8; offset++) begin
      closed_start_case(codeword(150 + offset, 4), ALL_BYTES, 32'h0000_ff00, offset);
      closed_start_case(codeword(160 + offset, 4), ALL_BYTES, ALL_BYTES, offset);
      closed_start_case(OUTSIDE_BASE + 256 + offset, 32'h0ff0_0ff0, 32'h00ff_00ff, offset);
    end

    // the same with the WR_DATA taken as soon as it is offered
    closed_case(codeword(line, 3), 0, 0, -1, 0, 0, unheld);
    line++;
    if (unheld < 0) fail("no WR_DATA seen for the probe of the write-out time");
    $display("closed_entry: WR_DATA taken %0d cycles after the merge when not held back", unheld);
    for (int offset = -1; offset <= unheld + 1; offset++) begin
      closed_case(codeword(line, 3), 1, offset, -1, 0, 0, write_out);
      line++;
      if (line >= 140) line = 100;
    end
  endtask

  // A full write, or a write outside the region, is closed from the start. Its WR_DATA is held back 24
  // cycles, and a second write to the codeword arrives 1 to 8 cycles after it, with a host read between.
  task automatic closed_start_case(int address, logic [31:0] first_enables, logic [31:0] second_enables, int offset);
    longint taken_at;
    mrq_hold = 1;
    offer(address, random_beat(), first_enables);
    while (!write_inside(address)) tick(1);
    taken_at = last_write_taken;
    wait_cycle(taken_at + offset - 1);
    offer(address, random_beat(), second_enables);
    if (offset >= 3) directed_reads.push_back('{address: address, cycle: taken_at + offset + 13, outcome: EXPECT_HAZARD});
    else directed_reads.push_back('{address: address, cycle: taken_at + offset + 2, outcome: EXPECT_HAZARD});
    wait_cycle(taken_at + 24 + 13);
    if (wr_data_cycle.exists(address) && wr_data_cycle[address] > taken_at) fail($sformatf("WR_DATA of %h taken while fe_mrq_ready was low", address));
    mrq_hold = 0;
    wait_idle();
    read_back(address);
  endtask

  task automatic closed_case_after(int address, int hold, int after);
    longint merge;
    longint release_cycle;
    if (merge_cycle.exists(address)) merge_cycle.delete(address);
    hold_after_rd_old = address;
    offer(address, random_beat(), 32'h0000_0ff0);
    wait_rd_old(address, 0, 200);
    while (!merge_cycle.exists(address)) tick(1);
    merge = merge_cycle[address];
    release_cycle = merge + hold;
    directed_reads.push_back('{address: address, cycle: release_cycle + after, outcome: EXPECT_HIT});
    wait_cycle(release_cycle - 1);
    mrq_hold = 0;
    wait_cycle(release_cycle + 1);
    if (!wr_data_cycle.exists(address) || wr_data_cycle[address] != release_cycle)
      fail($sformatf("WR_DATA of %h not taken in cycle %0d when fe_mrq_ready rose", address, release_cycle));
    wait_idle();
  endtask

  // open places reused while write-outs wait

  // Every WR_DATA is held back while partial writes go on merging, so entries close and their open places
  // take new writes. More than 16 writes then wait closed, and the 32 entries of the table fill.
  task automatic test_reuse();
    int addresses [$];
    int merged_waiting;
    int most_waiting;
    longint rd_old_mark;
    longint full_since;
    longint limit;

    make_resident(40, 48);
    for (int i = 0; i < 48; i++) addresses.push_back(codeword(40 + i, (3 * i) % 8));

    writes_inside_max = 0;
    mrq_look = 1;
    data_hold = 1;
    return_budget = 0;
    rd_old_mark = rd_old_total;
    foreach (addresses[i]) offer(addresses[i], random_beat(), random_partial_enables());
    while (rd_old_total - rd_old_mark < OPEN_PLACES && cycle < last_write_taken + 400) tick(1);
    tick(20);
    return_budget = -1;

    most_waiting = 0;
    full_since = -1;
    limit = cycle + 1500;
    while (cycle < limit) begin
      tick(1);
      merged_waiting = 0;
      foreach (addresses[i]) begin
        if (write_inside(addresses[i]) && merge_cycle.exists(addresses[i]) && merge_cycle[addresses[i]] < cycle) merged_waiting++;
      end
      if (merged_waiting > most_waiting) most_waiting = merged_waiting;
      if (writes_held == TABLE_ENTRIES + 1 && fe_wr_ready === 1'b0) begin
        if (full_since < 0) full_since = cycle;
      end else begin
        full_since = -1;
      end
      if (most_waiting > OPEN_PLACES && full_since >= 0 && cycle - full_since >= 50 && cycle > last_write_taken + 50) break;
    end
    $display("reuse: %0d merged writes waiting for WR_DATA at most, %0d writes inside the engine at most, %0d WR_DATA taken",
             most_waiting, writes_inside_max, wr_data_total);
    if (most_waiting <= OPEN_PLACES)
      fail($sformatf("only %0d merged writes waited for their WR_DATA, so no open place was reused", most_waiting));
    if (full_since < 0) fail($sformatf("fe_wr_ready did not stay low with %0d writes inside the engine", TABLE_ENTRIES + 1));
    if (writes_inside_max != TABLE_ENTRIES + 1)
      fail($sformatf("%0d writes inside the engine at most, expected %0d entries and one waiting write", writes_inside_max, TABLE_ENTRIES + 1));

    data_hold = 0;
    mrq_look = 0;
    wait_idle();
    if (writes_inside_max != TABLE_ENTRIES + 1)
      fail($sformatf("%0d writes inside the engine at most after the release", writes_inside_max));
  endtask

  // UNCORRECTABLE old codeword

  // Two partial writes merge into one entry over a codeword with three symbol errors. The entry is dropped,
  // the check slice that its grant marked dirty is written back unchanged by a FLUSH, and a later read is
  // still UNCORRECTABLE. The line is first resident and clean, then missing.
  task automatic drop_case(int line, bit resident);
    int address;
    int other;
    beat_t check_before;
    beat_t data_before;
    beat_t error;
    int positions [$];

    address = codeword(line, 5);
    other = codeword(line, 2);
    if (resident) begin
      read_back(other);
      if (!fills_done.exists(line)) fail($sformatf("testbench: line %0d was not filled by its read", line));
    end
    check_before = dram_read(check_beat_of(address));
    data_before = dram_read(address);

    error = 0;
    positions = '{3, 17, 30};
    foreach (positions[i]) error[8 * positions[i] +: 8] = 8'(random_range(1, 255));
    if (decode(data_before ^ error, slice_of_beat(check_before, 5), MODE_NORMAL, 0).status != STATUS_UNCORRECTABLE)
      fail("testbench: three symbol errors do not decode as UNCORRECTABLE");
    phy_error[address] = error;
    dropping[address] = 1;

    offer(address, random_beat(), 32'h0000_000f);
    offer(address, random_beat(), 32'hf000_0f00);
    wait_idle();
    wait_reports();
    if (!wr_data_count.exists(address) || wr_data_count[address] != 2)
      fail($sformatf("the dropped entry of %h ended %0d writes, expected both", address, wr_data_count.exists(address) ? wr_data_count[address] : 0));

    slice_written.delete();
    configure(REG_FLUSH, 0);
    wait_idle();
    if (!slice_written.exists(address)) fail($sformatf("the FLUSH wrote no check slice of the dropped codeword %h", address));
    if (dram_read(address) !== data_before) fail($sformatf("DRAM data of the dropped codeword %h changed", address));
    if (slice_of_beat(dram_read(check_beat_of(address)), 5) !== slice_of_beat(check_before, 5))
      fail($sformatf("the check slice of the dropped codeword %h changed", address));

    read_back(address);
    wait_reports();
    dropping.delete(address);
  endtask

  // A full write to the faulty codeword in each cycle from 4 before to 4 after the merge. Taken before or
  // in the merge it fills the mask and the entry is encoded, after it the partial write is dropped and the
  // full write takes a new entry, so every offset ends with the full write's data in DRAM.
  task automatic full_over_drop(int line, int offset);
    int address;
    beat_t error;
    longint merge;
    address = codeword(line, 6);
    error = 0;
    error[8 * 1 +: 8] = 8'h5a;
    error[8 * 12 +: 8] = 8'hc3;
    error[8 * 27 +: 8] = 8'h0f;
    phy_error[address] = error;
    dropping[address] = 1;
    if (merge_cycle.exists(address)) merge_cycle.delete(address);
    offer(address, random_beat(), 32'h0000_0f00);
    while (!merge_cycle.exists(address)) tick(1);
    merge = merge_cycle[address];
    wait_cycle(merge + offset - 1);
    offer(address, random_beat(), ALL_BYTES);
    wait_idle();
    wait_reports();
    dropping.delete(address);
    if (phy_error.exists(address)) fail($sformatf("the full write to %h did not reach DRAM", address));
    read_back(address);
    $display("uncorrectable: full write at %0d from the merge, WR_DATA counts %0d", offset, wr_data_count[address]);
  endtask

  task automatic test_drop();
    drop_case(300, 1);
    drop_case(301, 0);
    make_resident(310, 9);
    for (int offset = -4; offset <= 4; offset++) full_over_drop(310 + offset + 4, offset);
  endtask

  // FLUSH while resident entries wait for their old data

  // Partial writes on resident lines wait for their old data, and full writes and writes outside the region
  // for the pulls of their WR_DATA, when a FLUSH is taken. The old data is returned after longer than the
  // cache alone takes to drain, and the pulls later still, and fe_wr_ready must stay low until both are done.
  task automatic test_flush();
    int addresses [$];
    int others [$];
    longint flush_taken;
    longint last_old;
    longint pulls_released;

    make_resident(210, 5);
    for (int i = 0; i < 8; i++) addresses.push_back(codeword(210 + i / 2, (5 * i) % 8));
    for (int i = 0; i < 4; i++) others.push_back(codeword(214, 2 * i));
    for (int i = 0; i < 4; i++) others.push_back(OUTSIDE_BASE + 64 + i);

    return_budget = 0;
    data_pull_hold = 1;
    foreach (addresses[i]) offer(addresses[i], random_beat(), random_partial_enables());
    foreach (others[i]) offer(others[i], random_beat(), (in_region(others[i]) || i % 2 == 0) ? ALL_BYTES : random_partial_enables());
    tick(100);
    if (writes_held != addresses.size()) fail("testbench: the writes did not all reach fe_mrq");
    if (rd_old_total == 0) fail("no RD_OLD for the partial writes");

    write_queue.push_back('{cfg: 1, address: REG_FLUSH, data: 0, enables: 0});
    while (!barrier_active) tick(1);
    flush_taken = barrier_taken;

    // the old data is held back for longer than the drain of the cache takes alone, then the pulls
    tick(FLUSH_HOLD);
    if (!barrier_active) fail($sformatf("fe_wr_ready rose in cycle %0d after the FLUSH while entries waited for their old data", barrier_rise));
    return_budget = -1;
    while (writes_held > 0 && cycle < flush_taken + 3 * FLUSH_HOLD) tick(1);
    tick(FLUSH_HOLD);
    if (!barrier_active) fail($sformatf("fe_wr_ready rose in cycle %0d after the FLUSH with %0d WR_DATA not pulled", barrier_rise, pulls.size()));
    pulls_released = cycle;
    data_pull_hold = 0;
    while (barrier_active) begin
      tick(1);
      if (cycle > flush_taken + DRAIN_LIMIT) begin
        fail("the FLUSH did not end");
        finish_run();
      end
    end
    last_old = 0;
    foreach (addresses[i]) if (old_beat_cycle.exists(addresses[i]) && old_beat_cycle[addresses[i]] > last_old) last_old = old_beat_cycle[addresses[i]];
    if (barrier_rise <= last_old + MERGE_OFFSET)
      fail($sformatf("fe_wr_ready rose in cycle %0d after the FLUSH, before the last merge in cycle %0d", barrier_rise, last_old + MERGE_OFFSET));
    $display("flush: taken in cycle %0d, last old beat %0d, WR_DATA pulls from %0d, fe_wr_ready high again %0d", flush_taken, last_old,
             pulls_released, barrier_rise);
    tick(PULL_TO_BEAT + 2);
    compare_image("after the FLUSH");

    // every set is invalid, so a read of a line that was resident misses once
    for (int i = 0; i < 3; i++) begin
      directed_reads.push_back('{address: addresses[i], cycle: cycle + 2 + 2 * i, outcome: EXPECT_MISS});
    end
    wait_idle();
  endtask

  // counterexamples of the protocol models

  // model_hazard_in_release_cycle: the WR_DATA of a full write is taken in cycle T alone, and a host beat of
  // the codeword in cycle T + k is a hazard for k <= 0 and decoded as usual for k = +1.
  task automatic test_hazard_release();
    int address;
    longint taken_at;
    longint write_out;
    for (int k = -2; k <= 1; k++) begin
      address = codeword(20 + k + 2, 4);
      mrq_hold = 1;
      data_pull_hold = 1;
      offer(address, random_beat(), ALL_BYTES);
      while (!write_inside(address)) tick(1);
      taken_at = last_write_taken;
      write_out = taken_at + 40;
      directed_reads.push_back('{address: address, cycle: write_out + k, outcome: (k <= 0) ? EXPECT_HAZARD : EXPECT_HIT});
      wait_cycle(write_out - 1);
      if (fe_mrq_valid !== 1'b1 || int'(fe_mrq_op) != OP_WR_DATA || int'(fe_mrq_addr) != address)
        fail($sformatf("testbench: the WR_DATA of %h is not on offer", address));
      mrq_hold = 0;
      wait_cycle(write_out);
      mrq_hold = 1;
      wait_cycle(write_out + 1);
      if (!wr_data_cycle.exists(address) || wr_data_cycle[address] != write_out)
        fail($sformatf("WR_DATA of %h not taken in cycle %0d", address, write_out));
      mrq_hold = 0;
      data_pull_hold = 0;
      wait_idle();
      wait_reports();
      $display("model_hazard_in_release_cycle: WR_DATA of %h in cycle %0d, host beat in cycle %0d (k = %0d)", address, write_out, write_out + k, k);
    end
  endtask

  // model_flush_before_merge: a partial write on a missing line, a FLUSH behind it, and the OLD beat held
  // back 60 cycles past the FILL beats. No WR_CHECK of the line may leave before the write's WR_DATA, and
  // the check line in DRAM must hold the merged slice when fe_wr_ready rises.
  task automatic test_flush_before_merge();
    int address;
    beat_t data;
    address = codeword(2, 0);
    data = random_beat();
    data[7:0] = 8'ha5;
    guard_codeword = address;
    old_extra_delay = 60;
    offer(address, data, 32'h0000_0001);
    write_queue.push_back('{cfg: 1, address: REG_FLUSH, data: 0, enables: 0});
    while (!barrier_active) tick(1);
    while (barrier_active) begin
      tick(1);
      if (cycle > barrier_taken + DRAIN_LIMIT) begin
        fail("the FLUSH did not end");
        finish_run();
      end
    end
    tick(PULL_TO_BEAT + 2);
    compare_image("after the FLUSH behind the partial write");
    directed_reads.push_back('{address: address, cycle: cycle + 2, outcome: EXPECT_MISS});
    wait_idle();
    $display("model_flush_before_merge: old beat in cycle %0d, WR_DATA in cycle %0d, fe_wr_ready high again in cycle %0d",
             old_beat_cycle[address], wr_data_cycle[address], barrier_rise);
    guard_codeword = -1;
    old_extra_delay = 0;
  endtask

  // every place of the table

  // With the WR_DATA requests held back, n full writes fill n entries, for n from 0 to 30, so that the next
  // write can take each place of the table in turn. That write is a full write followed 3 cycles later by
  // a partial write to its codeword, which must wait for the first WR_DATA, or a partial write whose packet
  // stays on the idle write pins, which must end with a count of 1.
  task automatic test_entry_sweep();
    int fillers [$];
    int address;
    longint taken_at;
    make_resident(170, 4);
    make_resident(180, 62);
    for (int i = 0; i < 32; i++) fillers.push_back(codeword(170 + i / 8, i % 8));
    idle_hold = 1;
    for (int kind = 0; kind < 2; kind++) begin
      for (int n = 0; n <= 30; n++) begin
        address = codeword(180 + n * 2 + kind, 1 + kind);
        mrq_hold = 1;
        for (int i = 0; i < n; i++) offer(fillers[i], random_beat(), ALL_BYTES);
        while (writes_held < n) tick(1);
        if (kind == 0) begin
          offer(address, random_beat(), ALL_BYTES);
          while (!write_inside(address)) tick(1);
          taken_at = last_write_taken;
          wait_cycle(taken_at + 2);
          offer(address, random_beat(), 32'h00f0_0000);
        end else begin
          offer(address, random_beat(), 32'h0000_0ff0);
        end
        tick(40);
        mrq_hold = 0;
        wait_idle();
        if (!wr_data_count.exists(address) || wr_data_count[address] != 1)
          fail($sformatf("the write to %h behind %0d entries ended with a count of %0d", address, n, wr_data_count.exists(address) ? wr_data_count[address] : 0));
        read_back(address);
      end
    end
    idle_hold = 0;
  endtask

  // residency grant against a victim choice

  // Lines A and B fill both ways of a set, A the least recently used. A partial write to A is granted its
  // residency while a full write to a third line C of the set needs a victim, with the full write taken
  // from 2 cycles before to 10 cycles after the partial write. The granted way must not be evicted, so the
  // read-back and the DRAM image after the FLUSH hold both writes.
  task automatic test_grant_evict();
    int set;
    int partial;
    int full;
    longint base;
    for (int offset = -2; offset <= 10; offset++) begin
      set = 60 + offset + 2;
      make_resident(set, 1);
      make_resident(set + 256, 1);
      partial = codeword(set, 3);
      full = codeword(set + 512, 5);
      base = cycle + 4;
      for (longint at = base - 2; at <= base + 10; at++) begin
        wait_cycle(at - 1);
        if (at == base) offer(partial, random_beat(), 32'h00ff_0000);
        if (at == base + offset) offer(full, random_beat(), ALL_BYTES);
      end
      wait_idle();
      read_back(partial);
      read_back(full);
    end
  endtask

  // full writes through resident lines

  // The lines are taken in a shuffled order, eight writes each, which the plan's access budget allows at one
  // write a cycle in any set order.
  task automatic test_scatter();
    int lines [$];
    int other;
    int kept;
    longint first_offer;
    longint offered;
    int count;

    for (int line = 0; line < SCATTER_LINES; line++) lines.push_back(line);
    make_resident(0, SCATTER_LINES);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = lines.size() - 1; i > 0; i--) begin
        other = random_range(0, i);
        kept = lines[i];
        lines[i] = lines[other];
        lines[other] = kept;
      end
      count = 0;
      foreach (lines[i]) begin
        for (int slice_number = 0; slice_number < 8; slice_number++) begin
          offer(codeword(lines[i], slice_number), random_beat(), ALL_BYTES);
          count++;
        end
      end
      first_offer = cycle + 1;
      offered = writes_taken;
      while (writes_taken - offered < count && cycle < first_offer + 4 * count) tick(1);
      if (writes_taken - offered != count)
        fail($sformatf("%0d of %0d full writes taken in %0d cycles", writes_taken - offered, count, 4 * count));
      else if (last_write_taken != first_offer + count - 1)
        fail($sformatf("%0d full writes through resident lines in a shuffled order took %0d cycles, expected one a cycle", count,
                       last_write_taken - first_offer + 1));
      $display("scatter: pass %0d, %0d full writes taken in %0d cycles", pass, count, last_write_taken - first_offer + 1);
      wait_idle();
    end
  endtask

  // residency on a clean line that a full write evicts

  // Lines L and M of a set are filled by host reads, L the least recently used. Full writes to codewords of
  // a third line N of the set are taken in the cycles of a pattern around the partial write to L: one full
  // write 1 to 8 cycles before it, runs of two or three ending in the cycle before it, and full writes in
  // the cycles after it. Whether N's slice takes L's way before the grant or the grant keeps it, the partial
  // write must end as the merged codeword, written with mask 0 and with no report.
  task automatic test_grant_clean();
    int patterns [$][$];
    int set;
    int partial;
    int full;
    longint base;
    longint partial_taken;
    longint fills_before;
    string taken;

    for (int ahead = 1; ahead <= 8; ahead++) patterns.push_back('{-ahead});
    patterns.push_back('{-2, -1});
    patterns.push_back('{-3, -2, -1});
    patterns.push_back('{-1, 1});
    patterns.push_back('{-1, 1, 2});
    patterns.push_back('{1});
    patterns.push_back('{1, 2});

    configure(REG_FLUSH, 0);
    set = 100;
    foreach (patterns[p]) begin
      read_back(codeword(set, 2));
      read_back(codeword(set + 256, 6));
      if (!fills_done.exists(set) || !fills_done.exists(set + 256))
        fail($sformatf("testbench: lines %0d and %0d were not filled by their reads", set, set + 256));
      partial = codeword(set, 3);
      full = codeword(set + 512, 0);
      fills_before = rd_fill_total;
      partial_taken = -1;
      taken = "";
      base = cycle + 10;
      for (longint at = base - 8; at <= base + 4; at++) begin
        wait_cycle(at - 1);
        foreach (patterns[p][k]) if (at == base + patterns[p][k]) offer(full + k, random_beat(), ALL_BYTES);
        if (at == base) offer(partial, random_beat(), 32'h00ff_ff00);
        if (partial_taken < 0 && write_inside(partial)) partial_taken = held[partial][0].taken;
      end
      wait_idle();
      if (!wr_data_count.exists(partial) || wr_data_count[partial] != 1)
        fail($sformatf("the partial write to %h ended with a count of %0d", partial, wr_data_count.exists(partial) ? wr_data_count[partial] : 0));
      if (dram_read(partial) !== model[partial])
        fail($sformatf("dram holds %h at %h after the partial write to the evicted line, expected %h", dram_read(partial), partial, model[partial]));
      foreach (patterns[p][k]) taken = {taken, $sformatf(" %0d", patterns[p][k])};
      $display("grant_clean: partial write to line %0d taken in cycle %0d (offered in %0d), full writes to line %0d at%s, %0d RD_FILL", set,
               partial_taken, base, set + 512, taken, rd_fill_total - fills_before);
      read_back(partial);
      for (int k = 0; k < patterns[p].size(); k++) read_back(full + k);
      set++;
    end
  endtask

  // merged slices of a resident line beside slow-path slice writes

  // Two dirty lines hold a set S, and a line P of another set is filled by a host read. Partial writes to
  // P's eight codewords get their old data 40 cycles after each RD_OLD, so their entries merge a few cycles
  // apart. From `lead` cycles before P's last merge, full writes one a cycle go to slice 4 of 24 absent
  // lines of S, each of which evicts a dirty line. After a FLUSH every slice must be in its own place.
  task automatic test_slice_place();
    localparam int OLD_TRIP = 40;
    int set;
    int line;
    int partials [$];
    longint rd_old_mark;
    longint last_rd_old;
    longint last_merge;
    longint start;

    for (int lead = 4; lead <= 20; lead++) begin
      set = 16 + lead;
      line = 128 + lead;
      make_resident(set, 1);
      make_resident(set + 256, 1);
      read_back(codeword(line, 0));

      old_extra_delay = OLD_TRIP - ROUND_TRIP;
      partials.delete();
      rd_old_mark = rd_old_total;
      for (int slice_number = 0; slice_number < 8; slice_number++) begin
        partials.push_back(codeword(line, slice_number));
        offer(partials[slice_number], random_beat(), random_partial_enables());
      end
      while (rd_old_total - rd_old_mark < 8 && cycle < last_write_taken + 200) tick(1);
      if (rd_old_total - rd_old_mark < 8) begin
        fail($sformatf("%0d RD_OLD for 8 partial writes to line %0d", rd_old_total - rd_old_mark, line));
        finish_run();
      end
      last_rd_old = 0;
      foreach (partials[i]) if (rd_old_cycle[partials[i]] > last_rd_old) last_rd_old = rd_old_cycle[partials[i]];
      last_merge = last_rd_old + OLD_TRIP + MERGE_OFFSET;
      start = last_merge - lead;
      if (cycle >= start) fail($sformatf("testbench: the full writes could not start in cycle %0d", start));
      wait_cycle(start - 1);
      for (int i = 0; i < 24; i++) offer(codeword(set + 256 * (2 + i % 14), 4), random_beat(), ALL_BYTES);
      wait_idle();
      old_extra_delay = 0;

      last_merge = 0;
      foreach (partials[i]) if (merge_cycle[partials[i]] > last_merge) last_merge = merge_cycle[partials[i]];
      $display("slice_place: lead %0d, last merge of line %0d in cycle %0d, full writes to set %0d offered from cycle %0d", lead, line,
               last_merge, set, start);
      configure(REG_FLUSH, 0);
    end
    compare_image("after the FLUSH of every lead");
  endtask

  // Partial writes to 16 resident lines, with old data returned 20 to 60 cycles after each RD_OLD, are
  // mixed at random with full writes to absent lines of four sets whose victims are dirty. Each round offers
  // a few partial writes and, after a random delay, a run of full writes. Each of eight phases ends with a
  // FLUSH and a compare of the DRAM image, and later partial writes of a codeword whose slice went astray
  // meet it in the cache first.
  task automatic test_slice_place_mix();
    int next_line [4];
    int set;
    int address;
    int written;

    for (int phase = 0; phase < 8; phase++) begin
      make_resident(64, 16);
      for (set = 0; set < 4; set++) begin
        make_resident(set, 1);
        make_resident(set + 256, 1);
        next_line[set] = 2;
      end
      written = 0;
      while (written < 500) begin
        old_extra_delay = random_range(20, 60) - ROUND_TRIP;
        for (int i = random_range(1, 8); i > 0; i--) begin
          offer(codeword(64 + random_range(0, 15), random_range(0, 7)), random_beat(), random_partial_enables());
          written++;
        end
        tick(random_range(0, 60));
        for (int i = random_range(4, 32); i > 0; i--) begin
          set = random_range(0, 3);
          address = codeword(set + 256 * next_line[set], random_range(0, 7));
          next_line[set] = (next_line[set] + 1) % 16;
          offer(address, random_beat(), ALL_BYTES);
          written++;
        end
        while (write_queue.size() > 0 || write_presented) tick(1);
        tick(random_range(0, 30));
      end
      wait_idle();
      old_extra_delay = 0;
      configure(REG_FLUSH, 0);
      compare_image($sformatf("after the FLUSH of phase %0d", phase));
    end
  endtask

  // full writes through both lines of each set in turn

  // With all 512 lines resident, each line's eight codewords are written in turn, the lines in the order
  // s + 256, s for sets 0 to 63 and then s, s + 256 for sets 64 to 127. The plan's access budget allows one
  // codeword a cycle in any set order, so no cycle may be refused.
  task automatic test_set_pairs();
    int lines [$];
    longint first_offer;
    longint offered;
    longint first_refused;
    int refused;

    make_resident(0, 512);
    for (int pass = 0; pass < 2; pass++) begin
      lines.delete();
      for (int set = 64 * pass; set < 64 * pass + 64; set++) begin
        if (pass == 0) lines.push_back(set + 256);
        lines.push_back(set);
        if (pass == 1) lines.push_back(set + 256);
      end
      foreach (lines[i]) begin
        for (int slice_number = 0; slice_number < 8; slice_number++) offer(codeword(lines[i], slice_number), random_beat(), ALL_BYTES);
      end
      first_offer = cycle + 1;
      offered = writes_taken;
      refused = 0;
      first_refused = -1;
      while (writes_taken - offered < 8 * lines.size() && cycle < first_offer + 32 * lines.size()) begin
        tick(1);
        if (write_presented && fe_wr_ready === 1'b0) begin
          if (first_refused < 0) first_refused = cycle;
          refused++;
        end
      end
      if (writes_taken - offered != 8 * lines.size())
        fail($sformatf("%0d of %0d full writes taken in %0d cycles", writes_taken - offered, 8 * lines.size(), 32 * lines.size()));
      else if (refused != 0 || last_write_taken != first_offer + 8 * lines.size() - 1)
        fail($sformatf("%0d full writes through both lines of each set took %0d cycles with %0d refused, the first in cycle %0d of the stream",
                       8 * lines.size(), last_write_taken - first_offer + 1, refused, first_refused - first_offer));
      $display("set_pairs: pass %0d, %0d full writes taken in %0d cycles, %0d refused", pass, 8 * lines.size(),
               last_write_taken - first_offer + 1, refused);
      wait_idle();
    end
  endtask

  // reservation of a filled line

  // In each of eight sets, a HOST miss fills line A while line B holds the other way. The reads are issued
  // again only after lookups of other codewords on the sets and full writes to two absent lines C and D of
  // each set, each of which needs a victim. A must still hit, and
  // a read of C just after it must miss. Once the read has looked A up, full writes to two more absent lines F
  // and G must leave A absent. The bits of `lookups` select the other lookups: hits on the other codewords of A,
  // hits on B, HOST reads outside the region at the offsets of the set, PLAIN reads of the codewords of A, a
  // miss on a line E of the set with its own fill, and the OLD beat of a partial write to B.
  localparam int RESERVE_HITS_A = 1;
  localparam int RESERVE_HITS_B = 2;
  localparam int RESERVE_OUTSIDE = 4;
  localparam int RESERVE_PLAIN = 8;
  localparam int RESERVE_MISS = 16;
  localparam int RESERVE_OLD = 32;
  localparam int RESERVE_SETS = 8;
  localparam int RESERVE_FILL_WAIT = 400;

  // The reads come back within 480 cycles of the first second FILL beat, and where the traffic allows within
  // 400, so that F and G are taken inside the 512 cycles that would end a reservation which the lookup left in
  // place.
  localparam int RESERVE_REISSUE = 480;
  localparam int RESERVE_LATEST = 400;

  function automatic int retry_count(int address);
    return retries_of.exists(address) ? retries_of[address] : 0;
  endfunction

  // HOST reads that must miss, whose RETRY the test answers itself after the second FILL beat of each line
  task automatic reserve_misses(input int addresses [$], output longint second_beats [$]);
    int marks [$];
    bit retried [$];
    int line;
    int left;
    longint start;
    second_beats = {};
    foreach (addresses[i]) begin
      line = line_of(addresses[i]);
      marks.push_back(fills_done.exists(line) ? fills_done[line] : 0);
      retried.push_back(0);
      second_beats.push_back(-1);
      issue_read(addresses[i], EXPECT_DECODE);
    end
    left = addresses.size();
    start = cycle;
    while (left > 0 && cycle < start + RESERVE_FILL_WAIT) begin
      tick(1);
      foreach (addresses[i]) begin
        for (int k = retries.size() - 1; k >= 0; k--) begin
          if (retries[k].address == addresses[i]) begin
            retries.delete(k);
            retried[i] = 1;
          end
        end
        line = line_of(addresses[i]);
        if (retried[i] && second_beats[i] < 0 && fills_done.exists(line) && fills_done[line] > marks[i]) begin
          second_beats[i] = cycle;
          left--;
        end
      end
    end
    foreach (addresses[i]) begin
      if (!retried[i]) fail($sformatf("no RETRY for the read of %h on absent line %0d", addresses[i], line_of(addresses[i])));
      else if (second_beats[i] < 0)
        fail($sformatf("no FILL beats of line %0d within %0d cycles of the read of %h", line_of(addresses[i]), RESERVE_FILL_WAIT, addresses[i]));
    end
  endtask

  // HOST reads from cycle `at` on, one a cycle, whose first responses must be RETRY when `absent` is set,
  // and must not be otherwise
  task automatic reserve_reads(int addresses [$], longint at, bit absent, string what);
    int marks [$];
    foreach (addresses[i]) begin
      marks.push_back(retry_count(addresses[i]));
      directed_reads.push_back('{address: addresses[i], cycle: at + i, outcome: EXPECT_DECODE});
    end
    wait_idle();
    foreach (addresses[i]) begin
      if (absent && retry_count(addresses[i]) == marks[i]) fail($sformatf("%s: the read of %h hit, expected RETRY", what, addresses[i]));
      if (!absent && retry_count(addresses[i]) != marks[i]) fail($sformatf("%s: the read of %h got RETRY", what, addresses[i]));
    end
  endtask

  task automatic reserve_case(int first_set, int lookups);
    int set;
    int slices [RESERVE_SETS];
    int targets [$];
    int spares [$];
    int evicted [$];
    int target_marks [$];
    int evicted_marks [$];
    int reads [$];
    int other;
    int kept;
    bit paired;
    longint second_beats [$];
    longint spare_beats [$];
    longint first_beat;
    longint at;
    string name;

    name = "";
    if (lookups & RESERVE_HITS_A) name = {name, ", hits on A"};
    if (lookups & RESERVE_HITS_B) name = {name, ", hits on B"};
    if (lookups & RESERVE_OUTSIDE) name = {name, ", reads outside the region"};
    if (lookups & RESERVE_PLAIN) name = {name, ", PLAIN reads of A"};
    if (lookups & RESERVE_MISS) name = {name, ", miss on E"};
    if (lookups & RESERVE_OLD) name = {name, ", OLD beat on B"};
    name = (lookups == 0) ? "no other lookup" : name.substr(2, name.len() - 1);
    for (int p = 0; p < RESERVE_SETS; p++) begin
      slices[p] = random_range(0, 7);
      targets.push_back(codeword(first_set + p, slices[p]));
    end
    make_resident(first_set + 256, RESERVE_SETS);
    reserve_misses(targets, second_beats);
    first_beat = second_beats[0];
    foreach (second_beats[p]) begin
      if (second_beats[p] < 0) return;
      if (second_beats[p] < first_beat) first_beat = second_beats[p];
    end

    // other lookups on the sets
    for (int p = 0; p < RESERVE_SETS; p++) begin
      set = first_set + p;
      if (lookups & RESERVE_OLD) offer(codeword(set + 256, slices[p]), random_beat(), 32'h00ff_ff00);
      for (int k = 0; k < 8; k++) begin
        if ((lookups & RESERVE_HITS_A) && k != slices[p]) reads.push_back(codeword(set, k));
        if (lookups & RESERVE_HITS_B) reads.push_back(codeword(set + 256, k));
        if (lookups & RESERVE_OUTSIDE) reads.push_back(OUTSIDE_BASE + 8 * set + k);
        if (lookups & RESERVE_PLAIN) begin
          reads.push_back(codeword(set, k));
          plain_kind[codeword(set, k)] = 1;
        end
      end
      if (lookups & RESERVE_MISS) spares.push_back(codeword(set + 1024, slices[p]));
    end
    for (int i = reads.size() - 1; i > 0; i--) begin
      other = random_range(0, i);
      kept = reads[i];
      reads[i] = reads[other];
      reads[other] = kept;
    end
    foreach (reads[i]) issue_read(reads[i], (in_region(reads[i]) && !plain_kind.exists(reads[i])) ? EXPECT_HIT : EXPECT_DECODE);
    if (spares.size() > 0) begin
      reserve_misses(spares, spare_beats);
      foreach (spares[p]) if (spare_beats[p] >= 0) issue_read(spares[p], EXPECT_HIT);
    end
    wait_idle();

    // two allocations in each set while A is reserved
    paired = random_range(0, 1);
    for (int p = 0; p < RESERVE_SETS; p++) begin
      evicted.push_back(codeword(first_set + p + 512, random_range(0, 7)));
      offer(evicted[p], random_beat(), ALL_BYTES);
      if (paired) offer(codeword(first_set + p + 768, random_range(0, 7)), random_beat(), ALL_BYTES);
    end
    wait_idle();
    for (int p = 0; p < RESERVE_SETS && !paired; p++) offer(codeword(first_set + p + 768, random_range(0, 7)), random_beat(), ALL_BYTES);
    wait_idle();

    if (cycle + 2 + RESERVE_SETS > first_beat + RESERVE_REISSUE) begin
      fail($sformatf("testbench: the traffic on sets %0d to %0d ended %0d cycles after the first second FILL beat", first_set,
                     first_set + RESERVE_SETS - 1, cycle - first_beat));
      return;
    end
    at = random_range(int'(cycle) + 2, int'(first_beat) + RESERVE_LATEST - RESERVE_SETS);
    name = $sformatf("sets %0d to %0d (%s), full writes to C and D %s", first_set, first_set + RESERVE_SETS - 1, name,
                     paired ? string'("in consecutive cycles") : string'("one set after another"));
    $display("reservation: %s, second FILL beats from cycle %0d, reads issued again %0d cycles later", name, first_beat, at - first_beat);
    foreach (targets[p]) begin
      target_marks.push_back(retry_count(targets[p]));
      evicted_marks.push_back(retry_count(evicted[p]));
      directed_reads.push_back('{address: targets[p], cycle: at + p, outcome: EXPECT_DECODE});
    end
    foreach (evicted[p]) directed_reads.push_back('{address: evicted[p], cycle: at + RESERVE_SETS + p, outcome: EXPECT_DECODE});

    // free again after its lookup
    wait_cycle(at + 2 * RESERVE_SETS + READ_LATENCY);
    for (int p = 0; p < RESERVE_SETS; p++) offer(codeword(first_set + p + 1280, random_range(0, 7)), random_beat(), ALL_BYTES);
    while (write_queue.size() > 0 || write_presented || writes_held > 0) tick(1);
    for (int p = 0; p < RESERVE_SETS; p++) offer(codeword(first_set + p + 1536, random_range(0, 7)), random_beat(), ALL_BYTES);
    wait_idle();
    foreach (targets[p]) begin
      if (retry_count(targets[p]) != target_marks[p])
        fail($sformatf("%s, reads issued again from %0d cycles after the first second FILL beat: the read of %h got RETRY", name, at - first_beat, targets[p]));
      if (retry_count(evicted[p]) == evicted_marks[p])
        fail($sformatf("%s, line C after the full write to D: the read of %h hit, expected RETRY", name, evicted[p]));
    end
    reserve_reads(targets, cycle + 2, 1, $sformatf("%s, line A after full writes to F and G", name));
  endtask

  task automatic test_reservation();
    int cases [$];
    int first_set;
    cases = '{0, RESERVE_HITS_A, RESERVE_HITS_B, RESERVE_OUTSIDE, RESERVE_PLAIN, RESERVE_MISS, RESERVE_OLD};
    first_set = random_range(0, 256 - RESERVE_SETS * cases.size());
    foreach (cases[i]) reserve_case(first_set + RESERVE_SETS * i, cases[i]);
  endtask

  // dram image of every codeword written, data and check slice

  task automatic compare_image(string when);
    beat_t check_beat;
    int mismatches;
    mismatches = 0;
    foreach (model[address]) begin
      if (dram_read(address) !== model[address]) begin
        if (mismatches++ < 4) fail($sformatf("dram holds %h at %h %s, expected %h", dram_read(address), address, when, model[address]));
      end else if (in_region(address)) begin
        check_beat = dram_read(check_beat_of(address));
        if (slice_of_beat(check_beat, (address - region_base) & 7) !== encode(model[address])) begin
          if (mismatches++ < 4) fail($sformatf("dram holds a check slice for %h that does not encode its data %s", address, when));
        end
      end
    end
    $display("image %s: %0d codewords compared, %0d mismatches", when, model.size(), mismatches);
  endtask

  // fill starts, read streams and write-out under load

  // A fill slot puts its RD_FILL pair on fe_mrq 9 cycles after the controller takes the request, and
  // eight pairs take 16 cycles of fe_mrq (plan, Pending entries). FILL_START_LIMIT leaves room for both.
  localparam int FILL_START_LIMIT = 64;
  localparam int FILL_SLOTS = 8;

  // an install follows the second FILL beat by 3 cycles
  localparam int INSTALL_DELAY = 3;

  // Eight slots of 132 cycles start one fill every 16.5 cycles (plan, Pending entries), about 1,200
  // cycles for the 64 lines of the stream with their round trips.
  localparam int STREAM_LINES = 64;
  localparam int STREAM_END_LIMIT = 4000;
  localparam int HIT_READS = 1000;

  // A resident partial write has its RD_OLD 7 cycles after its allocation, its merge in cycle 10 of the
  // OLD beat and its WR_DATA about 10 cycles later (plan, Pending entries and Write path).
  localparam int RD_OLD_LIMIT = 32;
  localparam int WRITE_OUT_LIMIT = 48;

  localparam int EAGER_WAIT = 8;
  localparam int PACED_GAP = 4;
  localparam int MISS_SPACING = 20;
  localparam int FIRST_TRIP = 150;
  localparam int TRIP_STEP = 20;
  localparam int INSTALL_TO_MISS = 30;
  localparam int RESERVED_REISSUE = 480;

  // front-end retry policies that replace the bench's own for the addresses in retry_policy
  // hold: the test issues the read again itself
  // eager: again 8 to 16 cycles after no RD_FILL of the line has followed the RETRY within 8 cycles
  // paced: after the line's fill or the fallback, one read every PACED_GAP cycles

  localparam int RETRY_HOLD = 1;
  localparam int RETRY_EAGER = 2;
  localparam int RETRY_PACED = 3;

  typedef struct {
    int address;
    longint retry;
    int fill_mark;
    int outcome;
    bit fill_seen;
    longint reissue;
  } stream_retry_t;

  int retry_policy [int];
  stream_retry_t stream_retries [$];
  longint last_paced_reissue;
  longint fill_request_cycle [int];
  longint first_retry [int];

  always @(negedge ck_mc) begin
    if (running) begin
      watch_fills(cycle);
      reissue_reads(cycle);
    end
  end

  function automatic void watch_fills(longint now);
    int offset;
    offset = int'(fe_mrq_addr) - check_base;
    if (fe_mrq_valid === 1'b1 && fe_mrq_ready === 1'b1 && int'(fe_mrq_op) == OP_RD_FILL && (offset & 1) == 0)
      fill_request_cycle[offset >> 1] = now;
    if (fe_rsp_valid === 1'b1 && int'(fe_rsp_status) == STATUS_RETRY && responses.size() > 0 && !first_retry.exists(responses[0].address))
      first_retry[responses[0].address] = now;
  endfunction

  function automatic bit fill_since(int line, longint beat_cycle);
    return fill_request_cycle.exists(line) && fill_request_cycle[line] >= beat_cycle;
  endfunction

  function automatic void issue_read(int address, int outcome);
    if (outcome != EXPECT_DECODE) retry_owner.push_back('{address: address, fill_mark: 0, fallback: 0, outcome: outcome});
    read_queue.push_back(address);
  endfunction

  function automatic void reissue_reads(longint now);
    int address;
    int line;
    bit due;
    int i;
    for (int k = retries.size() - 1; k >= 0; k--) begin
      address = retries[k].address;
      if (!retry_policy.exists(address)) continue;
      if (retry_policy[address] != RETRY_HOLD)
        stream_retries.push_back('{address: address, retry: retries[k].fallback - RETRY_FALLBACK, fill_mark: retries[k].fill_mark,
                                   outcome: retries[k].outcome, fill_seen: 0, reissue: -1});
      retries_of.delete(address);
      retries.delete(k);
    end
    i = 0;
    while (i < stream_retries.size()) begin
      address = stream_retries[i].address;
      line = line_of(address);
      due = fills_done.exists(line) && fills_done[line] > stream_retries[i].fill_mark;
      if (retry_policy.exists(address) && retry_policy[address] == RETRY_EAGER) begin
        if (!stream_retries[i].fill_seen && stream_retries[i].reissue < 0 && now >= stream_retries[i].retry + EAGER_WAIT) begin
          if (fill_since(line, stream_retries[i].retry - READ_LATENCY)) stream_retries[i].fill_seen = 1;
          else stream_retries[i].reissue = now + random_range(8, 16);
        end
        due = due || (stream_retries[i].reissue >= 0 && now >= stream_retries[i].reissue);
      end else begin
        due = (due || now >= stream_retries[i].retry + RETRY_FALLBACK) && now >= last_paced_reissue + PACED_GAP;
        if (due) last_paced_reissue = now;
      end
      if (due) begin
        issue_read(address, stream_retries[i].outcome);
        stream_retries.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic bit reads_ended();
    return read_queue.size() == 0 && stream_retries.size() == 0 && retries.size() == 0 && responses.size() == 0;
  endfunction

  // A read beat in every cycle: 64 HOST reads of absent lines in distinct sets, each issued again soon
  // after a RETRY that no RD_FILL follows. The first eight misses find free slots and must start their
  // fills, and every read must end. Then a partial write amid hits, one a cycle, must make its RD_OLD and
  // WR_DATA within the plan's bounds.
  task automatic test_read_stream();
    int addresses [$];
    int line;
    int late;
    int first_late;
    int started;
    int address;
    longint start;
    longint first_delay;
    longint taken;
    longint rd_old_delay;
    longint write_out;
    longint stream_end;

    configure(REG_FLUSH, 0);
    for (int i = 0; i < STREAM_LINES; i++) begin
      addresses.push_back(codeword(1024 + i, i % 8));
      retry_policy[addresses[i]] = RETRY_EAGER;
      read_queue.push_back(addresses[i]);
    end
    start = cycle + 1;
    while (!reads_ended() && cycle < start + STREAM_END_LIMIT) tick(1);

    // first misses against free slots
    late = 0;
    first_late = -1;
    first_delay = -1;
    started = 0;
    for (int i = 0; i < STREAM_LINES; i++) begin
      line = line_of(addresses[i]);
      if (fill_request_cycle.exists(line)) started++;
      if (i >= FILL_SLOTS) continue;
      if (!first_retry.exists(addresses[i])) begin
        fail($sformatf("no RETRY for the read of %h on absent line %0d", addresses[i], line));
      end else if (!fill_since(line, first_retry[addresses[i]] - READ_LATENCY)
                   || fill_request_cycle[line] > first_retry[addresses[i]] + FILL_START_LIMIT) begin
        late++;
        if (first_late < 0) first_late = i;
      end else if (i == 0) begin
        first_delay = fill_request_cycle[line] - first_retry[addresses[i]];
      end
    end
    if (late > 0)
      fail($sformatf("%0d of the first %0d misses of a read stream had no RD_FILL within %0d cycles of the RETRY (line %0d: RETRY in cycle %0d, %s)",
                     late, FILL_SLOTS, FILL_START_LIMIT, line_of(addresses[first_late]), first_retry[addresses[first_late]],
                     fill_request_cycle.exists(line_of(addresses[first_late]))
                       ? $sformatf("RD_FILL in cycle %0d", fill_request_cycle[line_of(addresses[first_late])]) : "no RD_FILL"));
    if (!reads_ended()) begin
      fail($sformatf("%0d HOST reads of absent lines, issued again after each RETRY without a fill, not all ended in %0d cycles (%0d fills started)",
                     STREAM_LINES, STREAM_END_LIMIT, started));
      foreach (addresses[i]) retry_policy[addresses[i]] = RETRY_PACED;
    end
    $display("read_stream: %0d reads of absent lines from cycle %0d, %s, %0d fills started, first RD_FILL %s", STREAM_LINES, start,
             reads_ended() ? $sformatf("all ended by cycle %0d", cycle) : "not ended", started,
             (first_delay >= 0) ? $sformatf("%0d cycles after its RETRY", first_delay) : "late");
    wait_idle();
    foreach (addresses[i]) retry_policy.delete(addresses[i]);

    // partial write amid hits
    // the written line is made resident first, so its set is no longer in the line-state buffer
    configure(REG_FLUSH, 0);
    make_resident(STREAM_LINES, 1);
    make_resident(0, STREAM_LINES);
    address = codeword(STREAM_LINES, 5);
    rd_old_cycle.delete(address);
    old_beat_cycle.delete(address);
    wr_data_cycle.delete(address);
    for (int i = 0; i < HIT_READS; i++) read_queue.push_back(codeword(i % STREAM_LINES, (i / STREAM_LINES) % 8));
    start = cycle + 1;
    tick(100);
    offer(address, random_beat(), 32'h00ff_ff00);
    while (!write_inside(address)) tick(1);
    taken = last_write_taken;
    stream_end = -1;
    while (!wr_data_cycle.exists(address) && cycle < taken + HIT_READS + 2000) begin
      tick(1);
      if (stream_end < 0 && read_queue.size() == 0) stream_end = cycle;
    end
    rd_old_delay = rd_old_cycle.exists(address) ? rd_old_cycle[address] - taken : -1;
    write_out = (wr_data_cycle.exists(address) && old_beat_cycle.exists(address)) ? wr_data_cycle[address] - old_beat_cycle[address] : -1;
    if (rd_old_delay < 0 || rd_old_delay > RD_OLD_LIMIT)
      fail($sformatf("RD_OLD of a partial write amid hits, one a cycle, %0d cycles after its take in cycle %0d, bound %0d (hits from cycle %0d, last one queued in cycle %0d)",
                     rd_old_delay, taken, RD_OLD_LIMIT, start, stream_end));
    if (write_out < 0 || write_out > WRITE_OUT_LIMIT)
      fail($sformatf("WR_DATA of a partial write amid hits %0d cycles after its OLD beat, bound %0d", write_out, WRITE_OUT_LIMIT));
    $display("read_stream: partial write taken in cycle %0d amid %0d hits from cycle %0d, RD_OLD %0d cycles later, WR_DATA %0d cycles after the OLD beat",
             taken, HIT_READS, start, rd_old_delay, write_out);
    wait_idle();
  endtask

  // A partial write to a resident codeword, then full writes through resident lines offered one a cycle,
  // each WR_DATA pulled in the cycle after its take. The partial write's WR_DATA must follow its OLD beat
  // within the same bound for a short and a long stream.
  task automatic test_readback_pulls();
    int lengths [2];
    int address;
    longint offered;
    longint write_out;
    lengths = '{500, 1500};
    make_resident(0, 128);
    foreach (lengths[pass]) begin
      address = codeword(0, 3 + 3 * pass);
      old_beat_cycle.delete(address);
      wr_data_cycle.delete(address);
      offer(address, random_beat(), 32'h00ff_ff00);
      for (int i = 0; i < lengths[pass]; i++) offer(codeword(1 + (i / 8) % 127, i % 8), random_beat(), ALL_BYTES);
      offered = writes_taken;
      while (!wr_data_cycle.exists(address) && cycle < last_write_taken + 2 * lengths[pass] + 1000) tick(1);
      write_out = (wr_data_cycle.exists(address) && old_beat_cycle.exists(address)) ? wr_data_cycle[address] - old_beat_cycle[address] : -1;
      if (write_out < 0 || write_out > WRITE_OUT_LIMIT)
        fail($sformatf("WR_DATA of a partial write %0d cycles after its OLD beat beside a stream of %0d full writes, bound %0d (%0d of them taken by then)",
                       write_out, lengths[pass], WRITE_OUT_LIMIT, writes_taken - offered));
      $display("readback_pulls: %0d full writes, WR_DATA of the partial write %0d cycles after its OLD beat, %0d writes taken by then",
               lengths[pass], write_out, writes_taken - offered);
      wait_idle();
    end
  endtask

  // Eight HOST misses start eight fills whose beats return after round trips of 150 to 290 cycles, and each
  // read is issued again 480 cycles after its second FILL beat. A ninth line's miss, 30 cycles after the
  // k-th install, finds a free slot and must start its fill.
  task automatic slot_case(int installs);
    int lines [FILL_SLOTS];
    int addresses [FILL_SLOTS];
    longint second_beat [FILL_SLOTS];
    bit reissued [FILL_SLOTS];
    int ninth_line;
    int ninth;
    int line;
    int trip;
    longint start;
    longint ninth_at;
    longint fill_delay;
    bit ninth_judged;
    bit done;

    configure(REG_FLUSH, 0);
    for (int i = 0; i < FILL_SLOTS; i++) begin
      lines[i] = 2048 + 16 * installs + i;
      addresses[i] = codeword(lines[i], i);
      retry_policy[addresses[i]] = RETRY_HOLD;
      second_beat[i] = -1;
      reissued[i] = 0;
    end
    ninth_line = 2048 + 16 * installs + FILL_SLOTS;
    ninth = codeword(ninth_line, 2);
    ninth_at = -1;
    ninth_judged = 0;
    fill_delay = -1;
    return_budget = 0;
    start = cycle + 1;
    done = 0;
    while (!done && cycle < start + 3000) begin
      tick(1);
      for (int i = 0; i < FILL_SLOTS; i++) if (cycle == start + MISS_SPACING * i) issue_read(addresses[i], EXPECT_MISS);

      // the eight fills return after their own round trips, everything else after the usual one
      if (return_budget == 0 && engine_reads.size() > 0) begin
        line = (engine_reads[0].address - check_base) >> 1;
        trip = ROUND_TRIP;
        for (int i = 0; i < FILL_SLOTS; i++) if (engine_reads[0].op == OP_RD_FILL && line == lines[i]) trip = FIRST_TRIP + TRIP_STEP * i;
        if (cycle + 1 >= engine_reads[0].taken + trip) return_budget = 1;
      end

      for (int i = 0; i < FILL_SLOTS; i++) begin
        if (second_beat[i] < 0 && fills_done.exists(lines[i])) second_beat[i] = cycle;
        if (!reissued[i] && second_beat[i] >= 0 && cycle >= second_beat[i] + RESERVED_REISSUE) begin
          issue_read(addresses[i], EXPECT_HIT);
          reissued[i] = 1;
        end
      end
      if (ninth_at < 0 && second_beat[installs - 1] >= 0) ninth_at = second_beat[installs - 1] + INSTALL_DELAY + INSTALL_TO_MISS;
      if (cycle == ninth_at) issue_read(ninth, EXPECT_MISS);

      if (!ninth_judged && first_retry.exists(ninth)) begin
        if (fill_since(ninth_line, first_retry[ninth] - READ_LATENCY)) begin
          fill_delay = fill_request_cycle[ninth_line] - first_retry[ninth];
          ninth_judged = 1;
        end else if (cycle > first_retry[ninth] + FILL_START_LIMIT) begin
          fail($sformatf("no RD_FILL of line %0d within %0d cycles of the RETRY of its miss in cycle %0d, %0d cycles after the second FILL beat of fill %0d of %0d",
                         ninth_line, FILL_START_LIMIT, first_retry[ninth], first_retry[ninth] - second_beat[installs - 1], installs, FILL_SLOTS));
          ninth_judged = 1;
        end
      end
      done = ninth_judged;
      foreach (reissued[i]) done = done && reissued[i];
    end
    if (!done) fail($sformatf("testbench: the fill-slot case after install %0d did not finish", installs));
    return_budget = -1;
    wait_idle();
    foreach (addresses[i]) retry_policy.delete(addresses[i]);
    $display("slot_free: ninth miss after install %0d of %0d, RETRY %0d cycles after its second FILL beat, %s", installs, FILL_SLOTS,
             first_retry.exists(ninth) ? first_retry[ninth] - second_beat[installs - 1] : -1,
             (fill_delay >= 0) ? $sformatf("RD_FILL %0d cycles after the RETRY", fill_delay) : "no RD_FILL");
  endtask

  task automatic test_slot_free();
    for (int installs = 1; installs <= FILL_SLOTS; installs++) slot_case(installs);
  endtask

  // After a FLUSH, a partial write (bytes 8 to 23) to an absent line taken in cycle T, and a HOST read of
  // an absent line of another set in cycle T + offset. Every such miss must start its fill.
  task automatic test_miss_sweep();
    int write_line;
    int read_line;
    int partial;
    int read;
    longint base;
    for (int offset = -6; offset <= 20; offset++) begin
      configure(REG_FLUSH, 0);
      write_line = 3072 + 2 * (offset + 6);
      read_line = write_line + 1;
      partial = codeword(write_line, 2);
      read = codeword(read_line, 5);
      base = cycle + 10;
      directed_reads.push_back('{address: read, cycle: base + offset, outcome: EXPECT_MISS});
      wait_cycle(base - 1);
      offer(partial, random_beat(), 32'h00ff_ff00);
      wait_cycle(base + 1);
      if (last_write_taken != base) fail($sformatf("testbench: the partial write to %h was taken in cycle %0d, not %0d", partial, last_write_taken, base));
      while (!first_retry.exists(read) && cycle < base + offset + 2 * READ_LATENCY) tick(1);
      if (!first_retry.exists(read)) begin
        fail($sformatf("no RETRY for the read of %h on absent line %0d", read, read_line));
      end else begin
        while (!fill_since(read_line, first_retry[read] - READ_LATENCY) && cycle <= first_retry[read] + FILL_START_LIMIT) tick(1);
        if (!fill_since(read_line, first_retry[read] - READ_LATENCY))
          fail($sformatf("no RD_FILL of line %0d within %0d cycles of the RETRY of its miss, read in cycle %0d, %0d cycles after a partial write to line %0d",
                         read_line, FILL_START_LIMIT, base + offset, offset, write_line));
        else
          $display("miss_sweep: read at %0d from the partial write, RD_FILL %0d cycles after its RETRY", offset,
                   fill_request_cycle[read_line] - first_retry[read]);
      end
      wait_idle();
    end
  endtask

  // fill slots beside slice writes

  // After a FLUSH, lines La and Lb of two sets are filled by host reads and left clean. Full writes to La
  // and Lb are taken in cycles T and T + 1, HOST misses on absent lines of eight other sets come one a cycle
  // from T + 2, and a partial write (bytes 8 to 23) to an absent line of an eleventh set is taken in T + 6.
  // The test issues each read that got RETRY again FETCH_REISSUE cycles later.
  localparam int FETCH_LINE = 600;
  localparam int FETCH_REISSUE = 3000;

  // eight slots created 5 cycles apart, each pair on fe_mrq 4 cycles later, beside the writes' requests (plan, Pending entries)
  localparam int FETCH_FILL_LIMIT = 64;
  // a full write holds its entry about 7 cycles, and its slice may wait behind the slot creations and one line-state fetch
  localparam int FETCH_FULL_LIMIT = 64;
  // the first miss's slot frees a round trip and an install after its RD_FILL, and the write's own fill then starts as a miss's would
  localparam int FETCH_RD_OLD_LIMIT = 2 * FETCH_FILL_LIMIT + ROUND_TRIP + 32;
  // a read whose RETRY found no slot free starts its fill when it is issued again, and hits the next time
  localparam int FETCH_END_LIMIT = 2 * FETCH_REISSUE + 500;

  // random mix after a FLUSH
  localparam int MIX_CYCLES = 400;
  localparam int MIX_FIRST_SET = 160;
  localparam int MIX_SETS = 32;
  localparam int MIX_WAYS = 2;
  localparam int MIX_READ_PERCENT = 48;
  localparam int MIX_WRITE_PERCENT = 10;
  localparam int MIX_IDLE = 0;
  localparam int MIX_READ = 1;
  localparam int MIX_WRITE = 2;
  // 64 lines through eight slots of 132 cycles take about 1,060 cycles, and a read left without a fill waits RETRY_FALLBACK each time
  localparam int MIX_DRAIN_LIMIT = 3000;

  function automatic string delay_text(bit seen, longint delay);
    return seen ? $sformatf("%0d", delay) : "none";
  endfunction

  task automatic test_fill_fetch();
    int resident [2];
    int misses [$];
    int retry_counts [$];
    longint reissue_at [$];
    longint second_beat [$];
    longint taken [3];
    int partial;
    int partial_line;
    int line;
    int index;
    int late;
    int first_late;
    int allowed;
    int again;
    longint base;
    longint first_install;
    bit settled;
    bit seen;
    string delays;

    configure(REG_FLUSH, 0);
    for (int k = 0; k < 2; k++) begin
      resident[k] = codeword(FETCH_LINE + k, 3);
      read_back(codeword(FETCH_LINE + k, 6));
      if (!fills_done.exists(FETCH_LINE + k)) fail($sformatf("testbench: line %0d was not filled by its read", FETCH_LINE + k));
      wr_data_cycle.delete(resident[k]);
    end
    for (int i = 0; i < FILL_SLOTS; i++) begin
      misses.push_back(codeword(FETCH_LINE + 10 + i, i));
      retry_counts.push_back(0);
      reissue_at.push_back(-1);
      second_beat.push_back(-1);
    end
    partial_line = FETCH_LINE + 20;
    partial = codeword(partial_line, 4);

    // writes in T, T + 1 and T + 6, misses from T + 2
    base = cycle + 10;
    foreach (misses[i]) directed_reads.push_back('{address: misses[i], cycle: base + 2 + i, outcome: EXPECT_MISS});
    taken = '{-1, -1, -1};
    for (longint at = base - 1; at <= base + 10; at++) begin
      wait_cycle(at - 1);
      if (at == base) begin
        offer(resident[0], random_beat(), ALL_BYTES);
        offer(resident[1], random_beat(), ALL_BYTES);
      end
      if (at == base + 6) offer(partial, random_beat(), 32'h00ff_ff00);
      for (int k = 0; k < 2; k++) if (taken[k] < 0 && write_inside(resident[k])) taken[k] = held[resident[k]][0].taken;
      if (taken[2] < 0 && write_inside(partial)) taken[2] = held[partial][0].taken;
    end
    if (taken[0] != base || taken[1] != base + 1 || taken[2] != base + 6)
      fail($sformatf("testbench: the writes were taken in cycles %0d, %0d and %0d, not %0d, %0d and %0d", taken[0], taken[1], taken[2],
                     base, base + 1, base + 6));

    // RETRYs answered by the test
    settled = 0;
    while (cycle < base + FETCH_END_LIMIT) begin
      tick(1);
      for (int k = retries.size() - 1; k >= 0; k--) begin
        index = -1;
        foreach (misses[i]) if (retries[k].address == misses[i]) index = i;
        if (index >= 0) begin
          retry_counts[index]++;
          reissue_at[index] = retries[k].fallback - RETRY_FALLBACK + FETCH_REISSUE;
          retries.delete(k);
        end
      end
      foreach (misses[i]) begin
        if (second_beat[i] < 0 && fills_done.exists(line_of(misses[i]))) second_beat[i] = cycle;
        if (reissue_at[i] >= 0 && cycle >= reissue_at[i]) begin
          issue_read(misses[i], EXPECT_DECODE);
          reissue_at[i] = -1;
        end
      end
      settled = directed_reads.size() == 0 && read_queue.size() == 0 && responses.size() == 0 && writes_held == 0;
      foreach (reissue_at[i]) settled = settled && reissue_at[i] < 0;
      if (settled) break;
    end

    // fills of the misses, one of which may find no slot when the partial write's fill took one first
    first_install = -1;
    foreach (second_beat[i]) begin
      if (second_beat[i] >= 0 && (first_install < 0 || second_beat[i] + INSTALL_DELAY < first_install)) first_install = second_beat[i] + INSTALL_DELAY;
    end
    allowed = (fill_request_cycle.exists(partial_line) && first_install >= 0 && fill_request_cycle[partial_line] < first_install) ? 1 : 0;
    late = 0;
    first_late = -1;
    delays = "";
    foreach (misses[i]) begin
      line = line_of(misses[i]);
      if (!first_retry.exists(misses[i])) begin
        fail($sformatf("no RETRY for the read of %h on absent line %0d", misses[i], line));
        continue;
      end
      seen = fill_since(line, first_retry[misses[i]] - READ_LATENCY);
      delays = {delays, " ", delay_text(seen, seen ? fill_request_cycle[line] - first_retry[misses[i]] : 0)};
      if (!seen || fill_request_cycle[line] > first_retry[misses[i]] + FETCH_FILL_LIMIT) begin
        late++;
        if (first_late < 0) first_late = i;
      end
    end
    if (late > allowed)
      fail($sformatf("%0d of %0d HOST misses after full writes to two resident lines had no RD_FILL within %0d cycles of the RETRY (line %0d: RETRY in cycle %0d, %s), the partial write's fill %s",
                     late, FILL_SLOTS, FETCH_FILL_LIMIT, line_of(misses[first_late]), first_retry[misses[first_late]],
                     fill_request_cycle.exists(line_of(misses[first_late])) ? $sformatf("RD_FILL in cycle %0d", fill_request_cycle[line_of(misses[first_late])]) : "no RD_FILL",
                     allowed ? "took a slot first" : "took no slot of theirs"));

    // the three writes
    for (int k = 0; k < 2; k++) begin
      if (!wr_data_cycle.exists(resident[k]))
        fail($sformatf("no WR_DATA of the full write to %h of resident line %0d, taken in cycle %0d", resident[k], line_of(resident[k]), taken[k]));
      else if (wr_data_cycle[resident[k]] - taken[k] > FETCH_FULL_LIMIT)
        fail($sformatf("WR_DATA of the full write to %h %0d cycles after its take, bound %0d", resident[k], wr_data_cycle[resident[k]] - taken[k], FETCH_FULL_LIMIT));
    end
    if (!rd_old_cycle.exists(partial))
      fail($sformatf("no RD_OLD of the partial write to %h on absent line %0d, taken in cycle %0d", partial, partial_line, taken[2]));
    else if (rd_old_cycle[partial] - taken[2] > FETCH_RD_OLD_LIMIT)
      fail($sformatf("RD_OLD of the partial write to %h %0d cycles after its take, bound %0d", partial, rd_old_cycle[partial] - taken[2], FETCH_RD_OLD_LIMIT));
    if (!wr_data_cycle.exists(partial))
      fail($sformatf("no WR_DATA of the partial write to %h, taken in cycle %0d", partial, taken[2]));
    else if (old_beat_cycle.exists(partial) && wr_data_cycle[partial] - old_beat_cycle[partial] > WRITE_OUT_LIMIT)
      fail($sformatf("WR_DATA of the partial write to %h %0d cycles after its OLD beat, bound %0d", partial,
                     wr_data_cycle[partial] - old_beat_cycle[partial], WRITE_OUT_LIMIT));

    // every read ends decoded
    again = 0;
    foreach (retry_counts[i]) if (retry_counts[i] > 1) again += retry_counts[i] - 1;
    if (!settled)
      fail($sformatf("the %0d HOST misses and three writes did not all end within %0d cycles, %0d RETRYs for reads issued again, %0d writes inside",
                     FILL_SLOTS, FETCH_END_LIMIT, again, writes_held));
    $display("fill_fetch: full writes taken in cycles %0d and %0d, WR_DATA %s and %s cycles later; misses from cycle %0d, RD_FILL%s cycles after the RETRY; partial write taken in cycle %0d, RD_OLD %s cycles later, WR_DATA %s; %0d RETRYs of reads issued again",
             taken[0], taken[1], delay_text(wr_data_cycle.exists(resident[0]), wr_data_cycle.exists(resident[0]) ? wr_data_cycle[resident[0]] - taken[0] : 0),
             delay_text(wr_data_cycle.exists(resident[1]), wr_data_cycle.exists(resident[1]) ? wr_data_cycle[resident[1]] - taken[1] : 0), base + 2, delays,
             taken[2], delay_text(rd_old_cycle.exists(partial), rd_old_cycle.exists(partial) ? rd_old_cycle[partial] - taken[2] : 0),
             wr_data_cycle.exists(partial) ? $sformatf("%0d cycles later", wr_data_cycle[partial] - taken[2]) : "none", again);

    // a hung engine cannot take the FLUSH of the mix
    if (settled) fill_mix();
  endtask

  // Reads of slices 0 to 3 and partial and full writes to slices 4 to 7 of two lines in each of 32 sets,
  // offered at random for MIX_CYCLES cycles just after a FLUSH, so that no read meets a write of its
  // codeword. Each codeword is read once, since the bench counts RETRYs by address, and reads that get
  // RETRY are issued again by the bench's own front end. The mix is drawn in full from the run's seed
  // before it starts, so that it does not depend on how many cycles the engine took before it.
  task automatic fill_mix();
    int unread [$];
    int kinds [$];
    int addresses [$];
    beat_t values [$];
    logic [31:0] enables [$];
    int other;
    int kept;
    int line;
    int choice;
    int reads;
    int partials;
    int fulls;
    longint start;
    longint stop;
    longint fills_before;

    // the script
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(run_seed) << 17) ^ 64'(run_seed);
    for (int set = MIX_FIRST_SET; set < MIX_FIRST_SET + MIX_SETS; set++) begin
      for (int way = 0; way < MIX_WAYS; way++) begin
        for (int slice_number = 0; slice_number < 4; slice_number++) unread.push_back(codeword(set + 256 * way, slice_number));
      end
    end
    for (int i = unread.size() - 1; i > 0; i--) begin
      other = random_range(0, i);
      kept = unread[i];
      unread[i] = unread[other];
      unread[other] = kept;
    end
    reads = 0;
    partials = 0;
    fulls = 0;
    for (int step = 0; step < MIX_CYCLES; step++) begin
      line = MIX_FIRST_SET + random_range(0, MIX_SETS - 1) + 256 * random_range(0, MIX_WAYS - 1);
      choice = random_range(0, 99);
      values.push_back(random_beat());
      if (choice < MIX_READ_PERCENT && unread.size() > 0) begin
        kinds.push_back(MIX_READ);
        addresses.push_back(unread.pop_back());
        enables.push_back(0);
        reads++;
      end else if (choice >= MIX_READ_PERCENT && choice < MIX_READ_PERCENT + MIX_WRITE_PERCENT) begin
        kinds.push_back(MIX_WRITE);
        addresses.push_back(codeword(line, random_range(4, 7)));
        if (choice < MIX_READ_PERCENT + MIX_WRITE_PERCENT / 2) begin
          enables.push_back(ALL_BYTES);
          fulls++;
        end else begin
          enables.push_back(random_partial_enables());
          partials++;
        end
      end else begin
        kinds.push_back(MIX_IDLE);
        addresses.push_back(0);
        enables.push_back(0);
      end
    end

    configure(REG_FLUSH, 0);
    fills_before = rd_fill_total;
    start = cycle + 1;
    foreach (kinds[step]) begin
      if (kinds[step] == MIX_READ) read_queue.push_back(addresses[step]);
      if (kinds[step] == MIX_WRITE) offer(addresses[step], values[step], enables[step]);
      tick(1);
    end
    stop = cycle;
    while (!engine_idle() && cycle < stop + MIX_DRAIN_LIMIT) tick(1);
    if (!engine_idle()) begin
      fail($sformatf("a mix of %0d reads, %0d partial and %0d full writes from cycle %0d after a FLUSH did not end within %0d cycles: %0d writes inside, %0d engine reads, %0d reads queued, %0d retries, %0d fills started",
                     reads, partials, fulls, start, MIX_DRAIN_LIMIT, writes_held, engine_reads.size(), read_queue.size(), retries.size(),
                     (rd_fill_total - fills_before) / 2));
    end else begin
      $display("fill_fetch: mix of %0d reads, %0d partial and %0d full writes from cycle %0d, engine idle %0d cycles after the last offer", reads,
               partials, fulls, start, cycle - stop);
    end
  endtask

  // reservations beyond the eight places

  // After a FLUSH, HOST misses fill lines A1 to A8 of eight sets, and once those fills are in, misses fill
  // B1 to B8 of eight more sets while A's reservations hold every place. A's reads are issued again
  // SPILL_A_REISSUE cycles after their second FILL beats and hit, and SPILL_GAP cycles after the last of
  // them a HOST read misses on line C of another set. Full writes to two absent lines of each B set then
  // want a victim there, and B's reads, issued again SPILL_B_REISSUE cycles after their second FILL beats,
  // must still hit.
  localparam int SPILL_SET = 200;
  localparam int SPILL_A_REISSUE = 400;
  localparam int SPILL_B_REISSUE = 480;
  localparam int SPILL_GAP = 20;
  localparam int RESERVATION_LIFE = 512;

  // one fill with every slot free: 5 cycles in the controller and 4 to fe_mrq (plan, Pending entries), with room for a line-state fetch
  localparam int SPILL_FILL_LIMIT = 24;

  function automatic bit read_outstanding(int address);
    if (reads_in_flight.exists(address) && reads_in_flight[address] > 0) return 1;
    foreach (read_queue[i]) if (read_queue[i] == address) return 1;
    return 0;
  endfunction

  task automatic test_reservation_spill();
    int reads_a [$];
    int reads_b [$];
    int marks_a [$];
    int marks_b [$];
    bit issued_a [$];
    longint issued_b [$];
    longint beats_a [$];
    longint beats_b [$];
    int read_c;
    int line_c;
    longint at_c;
    longint limit;
    longint evictions_done;
    longint last_b;
    bit judged_c;
    bit late_c;
    bit evictions_offered;
    bit done;

    configure(REG_FLUSH, 0);
    for (int p = 0; p < RESERVE_SETS; p++) begin
      reads_a.push_back(codeword(SPILL_SET + p, p));
      reads_b.push_back(codeword(SPILL_SET + RESERVE_SETS + p, 7 - p));
      marks_a.push_back(0);
      marks_b.push_back(0);
      issued_a.push_back(0);
      issued_b.push_back(-1);
    end
    line_c = SPILL_SET + 2 * RESERVE_SETS;
    read_c = codeword(line_c, 3);

    reserve_misses(reads_a, beats_a);
    reserve_misses(reads_b, beats_b);
    foreach (beats_a[p]) if (beats_a[p] < 0) return;
    foreach (beats_b[p]) if (beats_b[p] < 0) return;
    last_b = beats_b[0];
    foreach (beats_b[p]) if (beats_b[p] > last_b) last_b = beats_b[p];
    foreach (beats_a[p]) begin
      if (last_b + INSTALL_DELAY >= beats_a[p] + SPILL_A_REISSUE)
        fail($sformatf("testbench: the fills of B ended in cycle %0d, after the read of %h was due again", last_b, reads_a[p]));
    end

    at_c = -1;
    judged_c = 0;
    late_c = 0;
    evictions_offered = 0;
    evictions_done = -1;
    done = 0;
    limit = last_b + SPILL_B_REISSUE + 400;
    while (!done && cycle < limit) begin
      tick(1);

      // A again, then C
      foreach (reads_a[p]) begin
        if (!issued_a[p] && cycle >= beats_a[p] + SPILL_A_REISSUE) begin
          marks_a[p] = retry_count(reads_a[p]);
          issue_read(reads_a[p], EXPECT_DECODE);
          issued_a[p] = 1;
        end
      end
      if (at_c < 0) begin
        done = 1;
        foreach (reads_a[p]) done = done && issued_a[p] && !read_outstanding(reads_a[p]);
        if (done) begin
          at_c = cycle + SPILL_GAP;
          directed_reads.push_back('{address: read_c, cycle: at_c, outcome: EXPECT_MISS});
        end
        done = 0;
      end
      if (cycle == at_c && (engine_reads.size() != 0 || fill_second_due)) fail("testbench: a fill was in flight at the miss on C");

      // C's fill
      if (!judged_c && first_retry.exists(read_c)) begin
        if (fill_since(line_c, first_retry[read_c] - READ_LATENCY)) begin
          judged_c = 1;
        end else if (cycle > first_retry[read_c] + SPILL_FILL_LIMIT) begin
          fail($sformatf("no RD_FILL of line %0d within %0d cycles of the RETRY in cycle %0d of its miss, read %0d cycles after the reads of A hit, with no fill in flight and the reservations of B live",
                         line_c, SPILL_FILL_LIMIT, first_retry[read_c], SPILL_GAP));
          judged_c = 1;
          late_c = 1;
        end
      end

      // victims wanted on B's sets
      if (judged_c && !evictions_offered) begin
        foreach (reads_b[p]) offer(codeword(line_of(reads_b[p]) + 512, p), random_beat(), ALL_BYTES);
        foreach (reads_b[p]) offer(codeword(line_of(reads_b[p]) + 768, p), random_beat(), ALL_BYTES);
        evictions_offered = 1;
      end
      if (evictions_offered && evictions_done < 0 && write_queue.size() == 0 && !write_presented && writes_held == 0) evictions_done = cycle;

      // B again
      foreach (reads_b[p]) begin
        if (issued_b[p] < 0 && cycle >= beats_b[p] + SPILL_B_REISSUE) begin
          if (evictions_done < 0) fail($sformatf("testbench: the full writes on the sets of B had not ended when the read of %h was due again", reads_b[p]));
          marks_b[p] = retry_count(reads_b[p]);
          issue_read(reads_b[p], EXPECT_DECODE);
          issued_b[p] = cycle;
        end
      end
      done = judged_c && evictions_done >= 0;
      foreach (reads_b[p]) done = done && issued_b[p] >= 0 && !read_outstanding(reads_b[p]);
    end
    if (!done) fail("testbench: the reservation case did not finish");

    foreach (reads_a[p]) begin
      if (retry_count(reads_a[p]) != marks_a[p])
        fail($sformatf("the read of %h issued again %0d cycles after its second FILL beat got RETRY", reads_a[p], SPILL_A_REISSUE));
    end
    foreach (reads_b[p]) begin
      if (issued_b[p] - beats_b[p] + 2 > RESERVATION_LIFE)
        fail($sformatf("testbench: the read of %h was issued again %0d cycles after its second FILL beat", reads_b[p], issued_b[p] - beats_b[p]));
      else if (retry_count(reads_b[p]) != marks_b[p])
        fail($sformatf("the read of %h issued again %0d cycles after its second FILL beat got RETRY, the fill made while every reservation place was in use",
                       reads_b[p], issued_b[p] - beats_b[p]));
    end
    wait_idle();
    $display("reservation_spill: second FILL beats of A from cycle %0d, of B up to %0d, miss on C in cycle %0d, RETRY in %0d, RD_FILL %s",
             beats_a[0], last_b, at_c, first_retry.exists(read_c) ? first_retry[read_c] : -1,
             fill_request_cycle.exists(line_c) ? $sformatf("in cycle %0d%s", fill_request_cycle[line_c], late_c ? ", late" : "") : "none");
  endtask

  // a read beat in every cycle

  // After a FLUSH, one line in each of sets 0 to 49 is made resident by full writes. HOST beats then come in
  // every cycle for STREAM_BEATS cycles: misses on absent lines of eight other sets in cycles 0, 5, 10 and so
  // on to 35 of the stream, and hits that go round the resident lines in every other cycle. Every miss finds a slot
  // free and must start its fill within FILL_START_LIMIT cycles of its RETRY, however long the stream.
  localparam int STREAM_SETS = 50;
  localparam int STREAM_BEATS = 300;
  localparam int STREAM_MISS_GAP = 5;

  task automatic test_stream_fills();
    int misses [$];
    int hits;
    int line;
    int late;
    int first_late;
    longint start;
    bit seen;
    string delays;

    configure(REG_FLUSH, 0);
    make_resident(0, STREAM_SETS);
    for (int i = 0; i < FILL_SLOTS; i++) misses.push_back(codeword(256 + STREAM_SETS + i, i));
    start = cycle + 10;
    hits = 0;
    for (int slot = 0; slot < STREAM_BEATS; slot++) begin
      if (slot % STREAM_MISS_GAP == 0 && slot / STREAM_MISS_GAP < FILL_SLOTS) begin
        directed_reads.push_back('{address: misses[slot / STREAM_MISS_GAP], cycle: start + slot, outcome: EXPECT_MISS});
      end else begin
        directed_reads.push_back('{address: codeword(hits % STREAM_SETS, (hits / STREAM_SETS) % 8), cycle: start + slot, outcome: EXPECT_HIT});
        hits++;
      end
    end
    wait_cycle(start + STREAM_BEATS);

    late = 0;
    first_late = -1;
    delays = "";
    foreach (misses[i]) begin
      line = line_of(misses[i]);
      if (!first_retry.exists(misses[i])) begin
        fail($sformatf("no RETRY for the read of %h on absent line %0d", misses[i], line));
        continue;
      end
      seen = fill_since(line, first_retry[misses[i]] - READ_LATENCY);
      delays = {delays, " ", delay_text(seen, seen ? fill_request_cycle[line] - first_retry[misses[i]] : 0)};
      if (!seen || fill_request_cycle[line] > first_retry[misses[i]] + FILL_START_LIMIT) begin
        late++;
        if (first_late < 0) first_late = i;
      end
    end
    if (late > 0)
      fail($sformatf("%0d of %0d misses amid a HOST beat in every cycle had no RD_FILL within %0d cycles of the RETRY (line %0d: RETRY in cycle %0d of the stream, %s; RD_FILL after each RETRY:%s by cycle %0d of the stream)",
                     late, FILL_SLOTS, FILL_START_LIMIT, line_of(misses[first_late]), first_retry[misses[first_late]] - start,
                     fill_request_cycle.exists(line_of(misses[first_late])) ? $sformatf("RD_FILL in cycle %0d", fill_request_cycle[line_of(misses[first_late])] - start) : "no RD_FILL",
                     delays, STREAM_BEATS));
    $display("stream_fills: %0d HOST beats from cycle %0d, %0d misses, RD_FILL after each RETRY:%s", STREAM_BEATS, start, FILL_SLOTS, delays);
    wait_idle();
  endtask

  // HOST hits one a cycle for GRANT_READS cycles on the resident lines of sets 0 to 49, and a partial write
  // to a resident codeword of a further line taken GRANT_WRITE_AT cycles in. The further line was written
  // first, so its set is not in the line-state buffer. The RD_OLD and WR_DATA must keep the bounds of a
  // resident partial write, however long the stream. The front end returns the OLD beat ahead of its reads.
  localparam int GRANT_READS = 3000;
  localparam int GRANT_WRITE_AT = 100;

  task automatic test_stream_grant();
    int address;
    longint start;
    longint taken;
    longint rd_old_delay;
    longint write_out;
    int hits_left;

    configure(REG_FLUSH, 0);
    make_resident(STREAM_SETS, 1);
    make_resident(0, STREAM_SETS);
    address = codeword(STREAM_SETS, 5);
    rd_old_cycle.delete(address);
    old_beat_cycle.delete(address);
    wr_data_cycle.delete(address);
    for (int i = 0; i < GRANT_READS; i++) read_queue.push_back(codeword(i % STREAM_SETS, (i / STREAM_SETS) % 8));
    start = cycle + 1;
    wait_cycle(start + GRANT_WRITE_AT - 1);
    offer(address, random_beat(), 32'h00ff_ff00);
    while (!write_inside(address)) tick(1);
    taken = held[address][0].taken;
    hits_left = -1;
    while (!wr_data_cycle.exists(address) && cycle < taken + GRANT_READS + 2000) begin
      tick(1);
      if (hits_left < 0 && rd_old_cycle.exists(address)) hits_left = read_queue.size();
    end
    rd_old_delay = rd_old_cycle.exists(address) ? rd_old_cycle[address] - taken : -1;
    write_out = (wr_data_cycle.exists(address) && old_beat_cycle.exists(address)) ? wr_data_cycle[address] - old_beat_cycle[address] : -1;
    if (rd_old_delay < 0 || rd_old_delay > RD_OLD_LIMIT)
      fail($sformatf("RD_OLD of a partial write to a resident codeword amid %0d hits, one a cycle, %0d cycles after its take in cycle %0d, bound %0d (hits from cycle %0d, %0d still queued at the RD_OLD)",
                     GRANT_READS, rd_old_delay, taken, RD_OLD_LIMIT, start, hits_left));
    if (write_out < 0 || write_out > WRITE_OUT_LIMIT)
      fail($sformatf("WR_DATA of a partial write amid hits %0d cycles after its OLD beat, bound %0d", write_out, WRITE_OUT_LIMIT));
    $display("stream_grant: partial write taken in cycle %0d amid %0d hits from cycle %0d, RD_OLD %0d cycles later, WR_DATA %0d cycles after the OLD beat and %0d after the take",
             taken, GRANT_READS, start, rd_old_delay, write_out, wr_data_cycle.exists(address) ? wr_data_cycle[address] - taken : -1);
    wait_idle();
  endtask

  // end of a reservation by time

  // A line filled for a HOST miss whose read is not issued again stays reserved for 513 to 768 cycles after
  // its second FILL beat. A write whose WR_DATA is taken within RESERVATION_LIFE cycles of that beat must
  // still find the line reserved. A write meant to find it free is taken more than RESERVATION_END cycles
  // after the install, which follows the beat by INSTALL_DELAY cycles.
  localparam int RESERVATION_END = 768;
  localparam int ANSWER_WAIT = 400;
  localparam int EXPIRY_SETS = 8;
  localparam int EXPIRY_SPACING = 64;
  localparam int LONE_WRITE_FIRST = 8;
  localparam int LONE_WRITE_LAST = 460;
  localparam int LONE_REISSUE = 64;
  localparam int LATE_SPREAD = 32;
  localparam int PAIR_MISS_FIRST = 170;
  localparam int PAIR_MISS_LAST = 300;
  localparam int PAIR_WRITE_OUT = 24;

  // status of the first response to a HOST read of `address` after cycle `after`, -1 for none
  task automatic await_answer(input int address, input longint after, output int status);
    longint limit;
    limit = after + ANSWER_WAIT;
    while (!(answer_cycle.exists(address) && answer_cycle[address] > after) && cycle < limit) tick(1);
    status = (answer_cycle.exists(address) && answer_cycle[address] > after) ? answer_status[address] : -1;
  endtask

  // a HOST read that the test issues again itself after a RETRY
  task automatic read_status(input int address, output int status);
    longint issued;
    issued = cycle;
    retry_policy[address] = RETRY_HOLD;
    issue_read(address, EXPECT_DECODE);
    await_answer(address, issued, status);
    if (status < 0) fail($sformatf("no response to the read of %h within %0d cycles", address, ANSWER_WAIT));
  endtask

  // HOST misses on `address` until one starts a fill of its line, issued again when no RD_FILL follows the
  // RETRY. Gives the cycle of the second FILL beat, or -1.
  task automatic fill_for_miss(input int address, input string what, output longint beat);
    int line;
    int mark;
    int status;
    longint issued;
    longint limit;
    line = line_of(address);
    mark = fills_done.exists(line) ? fills_done[line] : 0;
    beat = -1;
    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      issued = cycle;
      read_status(address, status);
      if (status != STATUS_RETRY) begin
        if (status >= 0) fail($sformatf("%s: the read of %h on absent line %0d got status %0d, expected RETRY", what, address, line, status));
        return;
      end
      while (!fill_since(line, issued) && cycle <= answer_cycle[address] + FILL_START_LIMIT) tick(1);
      if (fill_since(line, issued)) begin
        limit = cycle + 2 * ROUND_TRIP;
        while (!(fills_done.exists(line) && fills_done[line] > mark) && cycle < limit) tick(1);
        if (fills_done.exists(line) && fills_done[line] > mark) beat = cycle;
        else fail($sformatf("%s: no FILL beats of line %0d within %0d cycles of its RD_FILL", what, line, 2 * ROUND_TRIP));
        return;
      end
    end
    fail($sformatf("%s: %0d reads of %h got RETRY and none started a fill of line %0d", what, RETRY_LIMIT, address, line));
  endtask

  // full writes offered together, and the cycle in which the last WR_DATA is taken (-1 for none)
  task automatic full_writes(input int addresses [$], output longint write_out);
    longint offered;
    offered = cycle;
    foreach (addresses[i]) offer(addresses[i], random_beat(), ALL_BYTES);
    write_out = -1;
    foreach (addresses[i]) begin
      while (!(wr_data_cycle.exists(addresses[i]) && wr_data_cycle[addresses[i]] > offered) && cycle < offered + ANSWER_WAIT) tick(1);
      if (!(wr_data_cycle.exists(addresses[i]) && wr_data_cycle[addresses[i]] > offered)) begin
        fail($sformatf("no WR_DATA of the full write to %h within %0d cycles", addresses[i], ANSWER_WAIT));
        write_out = -1;
        return;
      end
      write_out = wr_data_cycle[addresses[i]];
    end
  endtask

  // Line A of the set is filled for a HOST miss whose read is not issued again, and a full write to line P
  // then leaves A's way the least recently used. Full writes to absent lines B and C, written out within
  // RESERVATION_LIFE cycles of A's second FILL beat, must pass A over, so C hits and B gets RETRY. B's read
  // is issued again after the fill that its RETRY starts. Full writes to absent lines D and E taken after A's
  // reservation has run out must then evict A.
  task automatic lone_set(int set, int delay);
    int a;
    int p;
    int b;
    int c;
    int d;
    int e;
    int mark;
    int status;
    longint beat_a;
    longint beat_b;
    longint early;
    longint late;
    longint issued;
    longint write_out;
    string name;

    a = codeword(set, random_range(0, 7));
    p = codeword(set + 256, random_range(0, 7));
    b = codeword(set + 512, random_range(0, 7));
    c = codeword(set + 768, random_range(0, 7));
    d = codeword(set + 1024, random_range(0, 7));
    e = codeword(set + 1280, random_range(0, 7));
    tick(delay);
    fill_for_miss(a, $sformatf("set %0d, line A", set), beat_a);
    if (beat_a < 0) return;

    // A passed over
    wait_cycle(beat_a + INSTALL_DELAY + 1);
    offer(p, random_beat(), ALL_BYTES);
    early = beat_a + random_range(LONE_WRITE_FIRST, LONE_WRITE_LAST);
    wait_cycle(early);
    full_writes('{b, c}, write_out);
    if (write_out < 0) return;
    name = $sformatf("set %0d, full writes to absent lines B and C offered %0d cycles after the second FILL beat of line A, which a HOST miss filled",
                     set, early - beat_a);
    if (write_out > beat_a + RESERVATION_LIFE) begin
      fail($sformatf("testbench: %s, WR_DATA of C %0d cycles after that beat", name, write_out - beat_a));
      return;
    end
    read_status(c, status);
    if (status == STATUS_RETRY) fail($sformatf("%s: the read of C (%h) got RETRY", name, c));
    issued = cycle;
    mark = fills_done.exists(line_of(b)) ? fills_done[line_of(b)] : 0;
    read_status(b, status);
    if (status != STATUS_RETRY) begin
      if (status >= 0) fail($sformatf("%s: the read of B (%h) hit, expected RETRY because C's only victim was B while A was reserved", name, b));
    end else begin
      while (!fill_since(line_of(b), issued) && cycle <= answer_cycle[b] + FILL_START_LIMIT) tick(1);
      if (fill_since(line_of(b), issued)) begin
        while (!(fills_done.exists(line_of(b)) && fills_done[line_of(b)] > mark) && cycle < answer_cycle[b] + 3 * ROUND_TRIP) tick(1);
        if (!(fills_done.exists(line_of(b)) && fills_done[line_of(b)] > mark)) begin
          fail($sformatf("set %0d: no FILL beats of line B within %0d cycles of its RETRY", set, 3 * ROUND_TRIP));
          return;
        end
        beat_b = cycle;
        wait_cycle(beat_b + random_range(1, LONE_REISSUE));
        issued = cycle;
        read_status(b, status);
        if (status == STATUS_RETRY)
          fail($sformatf("set %0d: the read of B (%h), issued again %0d cycles after the second FILL beat that its miss started, got RETRY", set, b,
                         issued - beat_b));
      end
    end

    // A evicted
    late = beat_a + INSTALL_DELAY + RESERVATION_END + random_range(1, LATE_SPREAD);
    if (cycle >= late) begin
      fail($sformatf("testbench: set %0d, the reads of B ended %0d cycles after the second FILL beat of A", set, cycle - beat_a));
      return;
    end
    wait_cycle(late);
    full_writes('{d, e}, write_out);
    if (write_out < 0) return;
    name = $sformatf("set %0d, full writes to absent lines D and E offered %0d cycles after the second FILL beat of line A, whose read was not issued again",
                     set, late - beat_a);
    read_status(d, status);
    if (status == STATUS_RETRY) fail($sformatf("%s: the read of D (%h) got RETRY", name, d));
    read_status(e, status);
    if (status == STATUS_RETRY) fail($sformatf("%s: the read of E (%h) got RETRY", name, e));
    read_status(a, status);
    if (status >= 0 && status != STATUS_RETRY) fail($sformatf("%s: the read of A (%h) hit, expected RETRY because its reservation had ended", name, a));
    $display("reservation_expiry: set %0d, A filled in cycle %0d, B and C offered %0d cycles later, D and E %0d cycles later", set, beat_a,
             early - beat_a, late - beat_a);
  endtask

  // Line X of the set is filled for a HOST miss whose read is not issued again, and a miss on line Y some
  // 300 cycles later fills the other way. A full write to an absent line Z, taken after X's reservation has
  // run out and written out while Y's still holds, must evict X: Z and Y hit, and X gets RETRY.
  task automatic pair_set(int set, int delay);
    int x;
    int y;
    int z;
    int status;
    longint beat_x;
    longint beat_y;
    longint early;
    longint latest;
    longint at;
    longint write_out;
    string name;

    x = codeword(set, random_range(0, 7));
    y = codeword(set + 256, random_range(0, 7));
    z = codeword(set + 512, random_range(0, 7));
    tick(delay);
    fill_for_miss(x, $sformatf("set %0d, line X", set), beat_x);
    if (beat_x < 0) return;
    wait_cycle(beat_x + random_range(PAIR_MISS_FIRST, PAIR_MISS_LAST));
    fill_for_miss(y, $sformatf("set %0d, line Y", set), beat_y);
    if (beat_y < 0) return;

    early = beat_x + INSTALL_DELAY + RESERVATION_END + 1;
    latest = beat_y + RESERVATION_LIFE - PAIR_WRITE_OUT;
    if (latest < early || cycle >= latest) begin
      fail($sformatf("testbench: set %0d, second FILL beats of X and Y %0d cycles apart leave no room for the write to Z", set, beat_y - beat_x));
      return;
    end
    at = (cycle + 1 > early) ? cycle + 1 : early + random_range(0, ORDER_SPREAD);
    if (at > latest) at = latest;
    wait_cycle(at);
    full_writes('{z}, write_out);
    if (write_out < 0) return;
    name = $sformatf("set %0d, line X filled for a HOST miss whose read was not issued again, line Y filled %0d cycles later, full write to absent line Z offered %0d cycles after X's second FILL beat and written out %0d cycles after Y's",
                     set, beat_y - beat_x, at - beat_x, write_out - beat_y);
    if (write_out > beat_y + RESERVATION_LIFE) begin
      fail($sformatf("testbench: %s", name));
      return;
    end
    read_status(z, status);
    if (status == STATUS_RETRY) fail($sformatf("%s: the read of Z (%h) got RETRY, expected a hit because X's reservation had ended", name, z));
    read_status(y, status);
    if (status == STATUS_RETRY) fail($sformatf("%s: the read of Y (%h) got RETRY", name, y));
    read_status(x, status);
    if (status >= 0 && status != STATUS_RETRY) fail($sformatf("%s: the read of X (%h) hit, expected RETRY", name, x));
    $display("reservation_expiry: set %0d, X filled in cycle %0d, Y %0d cycles later, Z offered %0d cycles after X and written out %0d after Y", set,
             beat_x, beat_y - beat_x, at - beat_x, write_out - beat_y);
  endtask

  // Lone and pair sets alternate, each starting at a random offset in its own step of EXPIRY_SPACING
  // cycles, so that the installs fall at various points of the engine's count.
  task automatic test_reservation_expiry();
    int sets [$];
    int delays [EXPIRY_SETS];
    int set;
    int finished;
    bit taken;

    while (sets.size() < EXPIRY_SETS) begin
      set = random_range(0, 255);
      taken = 0;
      foreach (sets[i]) if (sets[i] == set) taken = 1;
      if (!taken) sets.push_back(set);
    end
    foreach (delays[i]) delays[i] = EXPIRY_SPACING * i + random_range(0, EXPIRY_SPACING - 1);
    finished = 0;
    for (int i = 0; i < EXPIRY_SETS; i++) begin
      fork
        automatic int index = i;
        begin
          if (index % 2 == 0) lone_set(sets[index], delays[index]);
          else pair_set(sets[index], delays[index]);
          finished++;
        end
      join_none
    end
    while (finished < EXPIRY_SETS) tick(1);
    wait_idle();
    retry_policy.delete();
  endtask

  // every line reserved, passed over and evicted

  // Sets are taken in random order by a pool of workers, one set at a time each. The misses of all workers
  // together hold at most FILL_SLOTS fills, counted until a cycle after the install, so that the RETRY of a
  // first read finds a free slot. A write that must fall inside a reservation has the cycle of its WR_DATA
  // checked, and fails as a testbench error when the traffic has pushed it out.
  //
  // The second FILL beat of Y is aimed ORDER_GAP_FIRST to ORDER_GAP_LAST cycles after that of X, because Z
  // is offered no sooner than 772 cycles after X's beat and must be written out within RESERVATION_LIFE cycles
  // of Y's. That needs 260 cycles plus the write's own latency, which under this load reaches some 80 cycles.
  localparam int HOLD_WORKERS = 28;
  localparam int ORDER_WORKERS = 24;
  localparam int WORKER_STAGGER = 64;
  localparam int AROUND_WAIT = 100;
  localparam int ORDER_GAP_FIRST = 340;
  localparam int ORDER_GAP_LAST = 370;
  localparam int ORDER_WRITE_OUT = 16;
  localparam int ORDER_SPREAD = 8;

  int fills_open;
  longint figure_low [string];
  longint figure_high [string];
  longint check_request_cycle [int];

  always @(negedge ck_mc) begin
    if (running && fe_mrq_valid === 1'b1 && fe_mrq_ready === 1'b1 && int'(fe_mrq_op) == OP_WR_CHECK)
      check_request_cycle[int'(fe_mrq_addr)] = cycle;
  end

  function automatic void note(string name, longint value);
    if (!figure_low.exists(name) || value < figure_low[name]) figure_low[name] = value;
    if (!figure_high.exists(name) || value > figure_high[name]) figure_high[name] = value;
  endfunction

  function automatic void show_figures(string run);
    foreach (figure_low[name]) $display("%s: %s from %0d to %0d", run, name, figure_low[name], figure_high[name]);
    figure_low.delete();
    figure_high.delete();
  endfunction

  task automatic release_slot();
    fork
      begin
        tick(INSTALL_DELAY + 1);
        fills_open--;
      end
    join_none
  endtask

  // Misses wait for a slot in the order they come, and those that must follow an earlier fill closely go first.
  int slot_waiting [2][$];
  int slot_tickets;

  task automatic take_slot(input bit urgent, output longint taken);
    int ticket;
    ticket = slot_tickets++;
    slot_waiting[urgent].push_back(ticket);
    while (!(fills_open < FILL_SLOTS && slot_waiting[urgent][0] == ticket && (urgent || slot_waiting[1].size() == 0))) tick(1);
    void'(slot_waiting[urgent].pop_front());
    fills_open++;
    taken = cycle;
  endtask

  // fill_for_miss with a slot held from the first read to the install
  task automatic slot_fill(input int address, input string what, input bit urgent, output longint beat, output longint lead);
    longint taken;
    take_slot(urgent, taken);
    fill_for_miss(address, what, beat);
    lead = beat - taken;
    if (beat >= 0) note("cycles from a first read to its second FILL beat", lead);
    release_slot();
  endtask

  task automatic random_sets(output int sets [$]);
    int other;
    int kept;
    sets.delete();
    for (int set = 0; set < 256; set++) sets.push_back(set);
    for (int i = 255; i > 0; i--) begin
      other = random_range(0, i);
      kept = sets[i];
      sets[i] = sets[other];
      sets[other] = kept;
    end
  endtask

  // Lines A0 and A1 fill both ways of the set, one after the other, for HOST misses whose reads wait, and reads
  // of other codewords of the two lines, which end no reservation, must hit. A full write to an absent line Z,
  // written out within RESERVATION_LIFE cycles of the earlier second FILL beat, then finds no victim and must go
  // around the cache as a WR_CHECK of its slice, and the waiting reads of A0 and A1 must hit. Lines B0 and B1 then fill both
  // ways again for misses whose reads are never issued again. Once both reservations have run out, full writes
  // to Z and another absent line W must take both ways, so that Z and W hit.
  task automatic hold_set(int set);
    int first [2];
    int other [2];
    int later [2];
    int z;
    int w;
    int pick;
    int status;
    longint beats [2];
    longint ends [2];
    longint start;
    longint last;
    longint lead;
    longint offered;
    longint write_out;
    string name;

    for (int k = 0; k < 2; k++) begin
      pick = random_range(0, 7);
      first[k] = codeword(set + 256 * k, pick);
      other[k] = codeword(set + 256 * k, (pick + random_range(1, 7)) % 8);
      later[k] = codeword(set + 768 + 256 * k, random_range(0, 7));
    end
    z = codeword(set + 512, random_range(0, 7));
    w = codeword(set + 1280, random_range(0, 7));

    // both ways reserved
    for (int k = 0; k < 2; k++) begin
      slot_fill(first[k], $sformatf("set %0d, line A%0d", set, k), k == 1, beats[k], lead);
      if (beats[k] < 0) return;
    end
    start = (beats[0] < beats[1]) ? beats[0] : beats[1];
    name = $sformatf("set %0d, lines A0 and A1 filled for HOST misses whose reads wait, second FILL beats in cycles %0d and %0d", set, beats[0], beats[1]);
    for (int k = 0; k < 2; k++) begin
      read_status(other[k], status);
      if (status == STATUS_RETRY) fail($sformatf("%s: the read of %h, another codeword of A%0d, got RETRY", name, other[k], k));
    end

    // Z around the cache
    offered = cycle;
    full_writes('{z}, write_out);
    if (write_out < 0) return;
    if (write_out > start + RESERVATION_LIFE) begin
      fail($sformatf("testbench: %s, WR_DATA of the full write to Z %0d cycles after the earlier one", name, write_out - start));
      return;
    end
    note("cycles from the earlier second FILL beat to the WR_DATA of Z", write_out - start);
    while (!(check_request_cycle.exists(check_beat_of(z)) && check_request_cycle[check_beat_of(z)] > offered) && cycle < write_out + AROUND_WAIT) tick(1);
    if (!(check_request_cycle.exists(check_beat_of(z)) && check_request_cycle[check_beat_of(z)] > offered))
      fail($sformatf("%s: no WR_CHECK of the full write to absent line Z (%h), WR_DATA %0d cycles after the earlier beat, within %0d cycles, so Z took a reserved way",
                     name, z, write_out - start, AROUND_WAIT));
    else note("cycles from the WR_DATA of Z to its WR_CHECK", check_request_cycle[check_beat_of(z)] - write_out);
    for (int k = 0; k < 2; k++) begin
      read_status(first[k], status);
      if (status == STATUS_RETRY)
        fail($sformatf("%s: after a full write to absent line Z %0d cycles after the earlier beat, the read of A%0d (%h) issued again got RETRY",
                       name, write_out - start, k, first[k]));
    end

    // both ways reserved again, ended by time
    for (int k = 0; k < 2; k++) begin
      slot_fill(later[k], $sformatf("set %0d, line B%0d", set, k), 0, ends[k], lead);
      if (ends[k] < 0) return;
    end
    last = (ends[0] > ends[1]) ? ends[0] : ends[1];
    wait_cycle(last + INSTALL_DELAY + RESERVATION_END + 1 + random_range(0, LATE_SPREAD));
    offered = cycle;
    full_writes('{z, w}, write_out);
    if (write_out < 0) return;
    note("cycles from the later second FILL beat of B0 and B1 to the offer of Z and W", offered - last);
    name = $sformatf("set %0d, lines B0 and B1 filled for HOST misses whose reads were not issued again, second FILL beats in cycles %0d and %0d, full writes to absent lines Z and W offered %0d cycles after the later one",
                     set, ends[0], ends[1], offered - last);
    read_status(z, status);
    if (status == STATUS_RETRY) fail($sformatf("%s: the read of Z (%h) got RETRY, so a reservation had not ended", name, z));
    read_status(w, status);
    if (status == STATUS_RETRY) fail($sformatf("%s: the read of W (%h) got RETRY, so a reservation had not ended", name, w));
  endtask

  // Line X is filled for a HOST miss whose read is not issued again, and line Y about ORDER_GAP_FIRST to
  // ORDER_GAP_LAST cycles later for another. A full write to the absent line Z, offered after X's reservation
  // has run out and written out while Y's still holds, must evict X, so Z and Y hit.
  task automatic order_pair(input int set, input string what, input int x, input int y, input int z);
    int status;
    longint beat_x;
    longint beat_y;
    longint lead;
    longint early;
    longint latest;
    longint at;
    longint write_out;
    string name;

    slot_fill(x, $sformatf("set %0d, %s, line X", set, what), 0, beat_x, lead);
    if (beat_x < 0) return;
    wait_cycle(beat_x + random_range(ORDER_GAP_FIRST, ORDER_GAP_LAST) - lead);
    slot_fill(y, $sformatf("set %0d, %s, line Y", set, what), 1, beat_y, lead);
    if (beat_y < 0) return;
    note("cycles between the second FILL beats of X and Y", beat_y - beat_x);

    early = beat_x + INSTALL_DELAY + RESERVATION_END + 1;
    latest = beat_y + RESERVATION_LIFE - ORDER_WRITE_OUT;
    if (latest < early || cycle >= latest) begin
      fail($sformatf("testbench: set %0d, %s, second FILL beats of X and Y %0d cycles apart leave no room for the write to Z", set, what, beat_y - beat_x));
      return;
    end
    at = (cycle + 1 > early) ? cycle + 1 : early + random_range(0, ORDER_SPREAD);
    if (at > latest) at = latest;
    wait_cycle(at);
    full_writes('{z}, write_out);
    if (write_out < 0) return;
    note("cycles from the offer of Z to its WR_DATA", write_out - at);
    name = $sformatf("set %0d, %s: line X filled for a HOST miss whose read was not issued again, line Y filled %0d cycles later, full write to absent line Z offered %0d cycles after X's second FILL beat and written out %0d cycles after Y's",
                     set, what, beat_y - beat_x, at - beat_x, write_out - beat_y);
    if (write_out > beat_y + RESERVATION_LIFE) begin
      fail($sformatf("testbench: %s", name));
      return;
    end
    note("cycles from X's second FILL beat to the offer of Z", at - beat_x);
    note("cycles from Y's second FILL beat to the WR_DATA of Z", write_out - beat_y);
    read_status(y, status);
    if (status == STATUS_RETRY) fail($sformatf("%s: the read of Y (%h) got RETRY", name, y));
    read_status(z, status);
    if (status == STATUS_RETRY) fail($sformatf("%s: the read of Z (%h) got RETRY, expected a hit because X's reservation had ended", name, z));
  endtask

  // A full write to line P leaves it in a way of the empty set, so that X1 takes the other way and Y1 evicts P.
  // Z is then P again, and with Y1 read before it, the least recently used way is Y1's. X2 therefore takes Y1's
  // way and Y2 the way of X1, and the second pair is reserved in the opposite order.
  task automatic order_set(int set);
    int p;
    longint write_out;
    p = codeword(set, random_range(0, 7));
    full_writes('{p}, write_out);
    if (write_out < 0) return;
    order_pair(set, "first order", codeword(set + 256, random_range(0, 7)), codeword(set + 512, random_range(0, 7)), p);
    order_pair(set, "second order", codeword(set + 768, random_range(0, 7)), codeword(set + 1024, random_range(0, 7)), p);
  endtask

  // The workers are separate initial blocks rather than forks of one task, because Verilator can share the locals
  // of a task between processes forked in a loop.
  int sweep_sets_left [$];
  int sweep_workers;
  int sweep_finished;
  bit sweep_ordered;

  for (genvar worker = 0; worker < ((ORDER_WORKERS > HOLD_WORKERS) ? ORDER_WORKERS : HOLD_WORKERS); worker++) begin : sweep_worker
    initial begin
      int set;
      forever begin
        wait (worker < sweep_workers);
        tick(random_range(0, WORKER_STAGGER));
        while (sweep_sets_left.size() > 0) begin
          set = sweep_sets_left.pop_front();
          if (sweep_ordered) order_set(set);
          else hold_set(set);
        end
        sweep_finished++;
        wait (sweep_workers == 0);
      end
    end
  end

  task automatic sweep_sets(bit ordered);
    random_sets(sweep_sets_left);
    sweep_ordered = ordered;
    sweep_finished = 0;
    sweep_workers = ordered ? ORDER_WORKERS : HOLD_WORKERS;
    while (sweep_finished < sweep_workers) tick(1);
    sweep_workers = 0;
    wait_idle();
    retry_policy.delete();
  endtask

  task automatic test_reservation_sweep();
    longint start;
    start = cycle;
    sweep_sets(0);
    show_figures("reservation_sweep");
    $display("reservation_sweep: 256 sets from cycle %0d to %0d", start, cycle);
  endtask

  task automatic test_reservation_order();
    longint start;
    start = cycle;
    sweep_sets(1);
    show_figures("reservation_order");
    $display("reservation_order: 256 sets from cycle %0d to %0d", start, cycle);
  endtask

  // every line's own reservation place

  // Both ways of every set are filled for HOST misses, two sets at a time with four different slice numbers
  // (lines A and B of each set), while at most FILL_SLOTS fills of the run are in flight. While the four
  // lines are reserved, each gets hits on its codewords of the other three slice numbers, which are also
  // hits with the same slice numbers in the other set, and a full write to an absent line C of each set
  // must go around the cache, so A must hit. That hit ends A's reservation, so a full write to line D must
  // evict A while B is reserved, and B must hit. After a hit on D a full write to C's codeword must evict B.
  // Every step ends within RELEASE_WINDOW cycles of the pair's first second FILL beat, so only the lookups
  // can have ended the reservations. A and B are read once every pair of the round is done and must get
  // RETRY. Each set has line P written before its misses in one of the two rounds, which installs its two
  // ways in one order in one round and in the other order in the other.
  localparam int RELEASE_WORKERS = 4;
  localparam int RELEASE_PAIRS = 128;
  localparam int RELEASE_WINDOW = 480;
  localparam int RELEASE_FILL_WAIT = 2000;

  int release_fills;
  longint release_longest;
  int release_spare [256];
  bit release_early [256];
  int release_absent [$];

  // HOST misses on the codewords, each issued while fewer than FILL_SLOTS fills of the run are in flight
  // and again while no RD_FILL follows its RETRY. Gives the cycle of each line's second FILL beat, or -1.
  task automatic release_misses(input int addresses [4], output longint beats [4]);
    int marks [4];
    int attempts [4];
    int state [4];
    longint issued [4];
    int address;
    int line;
    int left;
    longint start;

    foreach (addresses[i]) begin
      line = line_of(addresses[i]);
      marks[i] = fills_done.exists(line) ? fills_done[line] : 0;
      attempts[i] = 0;
      state[i] = 0;
      issued[i] = -1;
      beats[i] = -1;
      retry_policy[addresses[i]] = RETRY_HOLD;
    end
    left = 4;
    start = cycle;
    while (left > 0 && cycle < start + RELEASE_FILL_WAIT) begin
      foreach (addresses[i]) begin
        address = addresses[i];
        line = line_of(address);
        if (state[i] == 0 && release_fills < FILL_SLOTS) begin
          release_fills++;
          state[i] = 1;
          attempts[i] = 1;
          issued[i] = cycle;
          issue_read(address, EXPECT_DECODE);
        end else if (state[i] == 1 && fills_done.exists(line) && fills_done[line] > marks[i]) begin
          beats[i] = cycle;
          state[i] = 2;
        end else if (state[i] == 1 && answer_cycle.exists(address) && answer_cycle[address] > issued[i] && !fill_since(line, issued[i])) begin
          if (answer_status[address] != STATUS_RETRY) begin
            fail($sformatf("the read of %h on absent line %0d (set %0d) got status %0d, expected RETRY", address, line, line % 256,
                           answer_status[address]));
            state[i] = 2;
          end else if (cycle > answer_cycle[address] + FILL_START_LIMIT) begin
            if (attempts[i]++ >= RETRY_LIMIT) begin
              fail($sformatf("%0d reads of %h got RETRY and none started a fill of line %0d", RETRY_LIMIT, address, line));
              state[i] = 2;
            end else begin
              issued[i] = cycle;
              issue_read(address, EXPECT_DECODE);
            end
          end
        end
        if (state[i] == 2) begin
          release_fills--;
          state[i] = 3;
          left--;
        end
      end
      if (left > 0) tick(1);
    end
    foreach (addresses[i]) begin
      if (state[i] < 3) begin
        fail($sformatf("no FILL beats of line %0d within %0d cycles of the misses of its pair", line_of(addresses[i]), RELEASE_FILL_WAIT));
        if (state[i] == 1) release_fills--;
      end
    end
  endtask

  // Messages are built in a function at the failure, because Verilator keeps the strings of a waiting task
  // in one place for all of its calls, and the pairs run side by side.
  function automatic string release_name(int round, int sets [2], int slices [8], int step);
    string written [2];
    string steps [4];
    steps = '{"hits on other codewords of the four lines", "line A after those hits and a full write to absent line C",
              "lines B and D after A's hit and a full write to absent line D", "full writes to lines D and C"};
    foreach (sets[p]) written[p] = (release_early[sets[p]] == (round == 0)) ? string'(" (P written first)") : string'("");
    return $sformatf("round %0d, sets %0d%s and %0d%s, lines A and B reserved for slices %0d, %0d and %0d, %0d, %s", round, sets[0], written[0],
                     sets[1], written[1], slices[0], slices[1], slices[2], slices[3], steps[step]);
  endfunction

  // HOST reads issued together, each of which must hit
  task automatic release_hits(input int addresses [$], input int round, input int sets [2], input int slices [8], input int step);
    longint issued;
    int status;
    issued = cycle;
    foreach (addresses[i]) begin
      retry_policy[addresses[i]] = RETRY_HOLD;
      issue_read(addresses[i], EXPECT_DECODE);
    end
    foreach (addresses[i]) begin
      await_answer(addresses[i], issued, status);
      if (status < 0)
        fail($sformatf("%s: no response to the read of %h within %0d cycles", release_name(round, sets, slices, step), addresses[i], ANSWER_WAIT));
      else if (status == STATUS_RETRY)
        fail($sformatf("%s: the read of %h (line %0d, set %0d, slice %0d) got RETRY, expected a hit", release_name(round, sets, slices, step),
                       addresses[i], line_of(addresses[i]), line_of(addresses[i]) % 256, (addresses[i] - region_base) & 7));
    end
  endtask

  task automatic release_pair(int round, int first_set, int second_set);
    int sets [2];
    int slices [8];
    int a [2];
    int b [2];
    int c [2];
    int d [2];
    int lines [4];
    int others [$];
    int other;
    int kept;
    longint beats [4];
    longint first_beat;
    longint write_out;

    sets = '{first_set, second_set};
    foreach (slices[k]) slices[k] = k;
    for (int k = 7; k > 0; k--) begin
      other = random_range(0, k);
      kept = slices[k];
      slices[k] = slices[other];
      slices[other] = kept;
    end
    foreach (sets[p]) begin
      a[p] = codeword(sets[p], slices[2 * p]);
      b[p] = codeword(sets[p] + 256, slices[2 * p + 1]);
      c[p] = release_spare[sets[p]] + 8 * 256;
      d[p] = release_spare[sets[p]];
    end
    lines = '{a[0], b[0], a[1], b[1]};
    release_misses(lines, beats);
    first_beat = beats[0];
    foreach (beats[i]) begin
      if (beats[i] < 0) return;
      if (beats[i] < first_beat) first_beat = beats[i];
    end

    // hits on other codewords of the lines
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) if (k != i) others.push_back(codeword(line_of(lines[i]), slices[k]));
      others.push_back(codeword(line_of(lines[i]), slices[4 + random_range(0, 3)]));
    end
    for (int i = others.size() - 1; i > 0; i--) begin
      other = random_range(0, i);
      kept = others[i];
      others[i] = others[other];
      others[other] = kept;
    end
    release_hits(others, round, sets, slices, 0);

    // both ways reserved, so C goes around
    full_writes('{c[0], c[1]}, write_out);
    if (write_out < 0) return;
    release_hits('{a[0], a[1]}, round, sets, slices, 1);

    // A free after its hit, B still reserved
    full_writes('{d[0], d[1]}, write_out);
    if (write_out < 0) return;
    if (write_out > first_beat + RELEASE_WINDOW) begin
      fail($sformatf("testbench: %s, WR_DATA of line D %0d cycles after the first second FILL beat", release_name(round, sets, slices, 3),
                     write_out - first_beat));
      return;
    end
    release_hits('{b[0], b[1], d[0], d[1]}, round, sets, slices, 2);

    // B free after its hit
    full_writes('{c[0], c[1]}, write_out);
    if (write_out < 0) return;
    if (write_out > first_beat + RELEASE_WINDOW) begin
      fail($sformatf("testbench: %s, WR_DATA of line C again %0d cycles after the first second FILL beat", release_name(round, sets, slices, 3),
                     write_out - first_beat));
      return;
    end
    if (write_out - first_beat > release_longest) release_longest = write_out - first_beat;
    foreach (sets[p]) begin
      release_absent.push_back(a[p]);
      release_absent.push_back(b[p]);
    end
  endtask

  task automatic test_reservation_release();
    int sets [256];
    int other;
    int kept;
    int next;
    int finished;
    int present;
    int address;
    int written;
    longint start;
    longint reads_from;

    foreach (sets[set]) begin
      sets[set] = set;
      release_spare[set] = codeword(set + 512, random_range(0, 7));
      release_early[set] = random_range(0, 1);
    end
    release_fills = 0;
    release_longest = 0;
    for (int round = 0; round < 2; round++) begin
      if (round > 0) configure(REG_FLUSH, 0);
      for (int i = 255; i > 0; i--) begin
        other = random_range(0, i);
        kept = sets[i];
        sets[i] = sets[other];
        sets[other] = kept;
      end

      // line P in about half of the sets
      start = cycle;
      written = 0;
      for (int set = 0; set < 256; set++) begin
        if (release_early[set] == (round == 0)) begin
          offer(release_spare[set], random_beat(), ALL_BYTES);
          written++;
        end
      end
      wait_idle();

      release_absent.delete();
      next = 0;
      finished = 0;
      for (int w = 0; w < RELEASE_WORKERS; w++) begin
        fork
          begin
            automatic int index;
            while (next < RELEASE_PAIRS) begin
              index = next++;
              release_pair(round, sets[2 * index], sets[2 * index + 1]);
            end
            finished++;
          end
        join_none
      end
      while (finished < RELEASE_WORKERS) tick(1);

      // A and B of every set absent
      reads_from = cycle;
      foreach (release_absent[i]) issue_read(release_absent[i], EXPECT_DECODE);
      wait_idle();
      present = 0;
      foreach (release_absent[i]) begin
        address = release_absent[i];
        if (!(answer_cycle.exists(address) && answer_cycle[address] > reads_from)) begin
          fail($sformatf("no response to the read of %h", address));
        end else if (answer_status[address] != STATUS_RETRY) begin
          if (present++ < 4)
            fail($sformatf("round %0d, set %0d, line %s (%h, slice %0d) after its own hit and full writes to absent lines D and C: the read hit, expected RETRY",
                           round, line_of(address) % 256, (line_of(address) < 256) ? string'("A") : string'("B"), address, (address - region_base) & 7));
        end
      end
      if (present > 0) fail($sformatf("round %0d: %0d of %0d lines still present after their hits and two full writes in their sets", round, present,
                                      release_absent.size()));
      $display("reservation_release: round %0d, %0d sets with line P written first, %0d lines filled and released from cycle %0d, read again from cycle %0d, last full write of a pair at most %0d cycles after its first second FILL beat",
               round, written, release_absent.size(), start, reads_from, release_longest);
    end
    retry_policy.delete();
  endtask

  // line-state write-back beside a fetch

  // After a FLUSH, the eight codewords of lines 150 to 199, 1322 (set 42) and 1618 (set 82) are written in
  // full, and codeword 0 of line 1618 once more. HOST beats come one a cycle from cycle -20 to 60, hits on
  // lines 150 to 199 apart from a hit on line 1322 in cycle 2, a miss on the absent line 890 (set 122) in
  // cycle 7 and no beat in cycle 11. A partial write to the absent line 810 of set 42 is taken in cycle 0
  // and a full write to line 1618 in cycle 6. After a FLUSH every slice of line 1618 must be in DRAM.
  localparam int WRITEBACK_HIT_FIRST = 150;
  localparam int WRITEBACK_HIT_LINES = 50;
  localparam int WRITEBACK_SET_LINE = 1322;
  localparam int WRITEBACK_DIRTY_LINE = 1618;
  localparam int WRITEBACK_PARTIAL_LINE = 810;
  localparam int WRITEBACK_MISS_LINE = 890;
  localparam int WRITEBACK_LEAD = 20;
  localparam int WRITEBACK_BEATS = 60;
  localparam int WRITEBACK_SET_AT = 2;
  localparam int WRITEBACK_FULL_AT = 6;
  localparam int WRITEBACK_MISS_AT = 7;
  localparam int WRITEBACK_GAP_AT = 11;

  task automatic test_lsb_writeback();
    int partial;
    int full;
    int miss;
    int set_read;
    longint start;
    longint partial_taken;
    longint full_taken;
    longint miss_fill;
    longint partial_fill;

    configure(REG_FLUSH, 0);
    make_resident(WRITEBACK_HIT_FIRST, WRITEBACK_HIT_LINES);
    make_resident(WRITEBACK_SET_LINE, 1);
    make_resident(WRITEBACK_DIRTY_LINE, 1);
    offer(codeword(WRITEBACK_DIRTY_LINE, 0), random_beat(), ALL_BYTES);
    wait_idle();

    partial = codeword(WRITEBACK_PARTIAL_LINE, 1);
    full = codeword(WRITEBACK_DIRTY_LINE, 2);
    miss = codeword(WRITEBACK_MISS_LINE, 4);
    set_read = codeword(WRITEBACK_SET_LINE, 3);
    fill_request_cycle.delete(WRITEBACK_PARTIAL_LINE);
    fill_request_cycle.delete(WRITEBACK_MISS_LINE);
    start = cycle + WRITEBACK_LEAD + 10;
    for (longint at = start - WRITEBACK_LEAD; at <= start + WRITEBACK_BEATS; at++) begin
      if (at == start + WRITEBACK_SET_AT) directed_reads.push_back('{address: set_read, cycle: at, outcome: EXPECT_HIT});
      else if (at == start + WRITEBACK_MISS_AT) directed_reads.push_back('{address: miss, cycle: at, outcome: EXPECT_MISS});
      else if (at != start + WRITEBACK_GAP_AT)
        directed_reads.push_back('{address: codeword(WRITEBACK_HIT_FIRST + random_range(0, WRITEBACK_HIT_LINES - 1), random_range(0, 7)),
                                   cycle: at, outcome: EXPECT_HIT});
    end

    wait_cycle(start - 1);
    offer(partial, random_beat(), 32'h00ff_ff00);
    wait_cycle(start + WRITEBACK_FULL_AT - 1);
    offer(full, random_beat(), ALL_BYTES);
    wait_cycle(start + WRITEBACK_FULL_AT + 1);
    partial_taken = write_inside(partial) ? held[partial][0].taken - start : -1;
    full_taken = write_inside(full) ? held[full][0].taken - start : -1;
    if (partial_taken != 0 || full_taken != WRITEBACK_FULL_AT)
      fail($sformatf("testbench: the partial write to line %0d was taken in cycle %0d and the full write to line %0d in cycle %0d, meant for 0 and %0d",
                     WRITEBACK_PARTIAL_LINE, partial_taken, WRITEBACK_DIRTY_LINE, full_taken, WRITEBACK_FULL_AT));

    wait_cycle(start + WRITEBACK_BEATS + FILL_START_LIMIT);
    miss_fill = fill_request_cycle.exists(WRITEBACK_MISS_LINE) ? fill_request_cycle[WRITEBACK_MISS_LINE] - start : -1;
    partial_fill = fill_request_cycle.exists(WRITEBACK_PARTIAL_LINE) ? fill_request_cycle[WRITEBACK_PARTIAL_LINE] - start : -1;
    if (!first_retry.exists(miss) || miss_fill < 0 || miss_fill + start > first_retry[miss] + FILL_START_LIMIT)
      fail($sformatf("the miss on line %0d in cycle %0d had no RD_FILL of its line within %0d cycles of its RETRY", WRITEBACK_MISS_LINE, WRITEBACK_MISS_AT,
                     FILL_START_LIMIT));
    if (partial_fill < 0 || (miss_fill >= 0 && partial_fill > miss_fill))
      fail($sformatf("testbench: the RD_FILL of line %0d for the partial write came in cycle %0d, meant to come ahead of line %0d's in cycle %0d",
                     WRITEBACK_PARTIAL_LINE, partial_fill, WRITEBACK_MISS_LINE, miss_fill));
    $display("lsb_writeback: cycle 0 is %0d, partial write to line %0d taken in cycle %0d, full write to line %0d in cycle %0d, RD_FILL of line %0d in cycle %0d and of line %0d in cycle %0d",
             start, WRITEBACK_PARTIAL_LINE, partial_taken, WRITEBACK_DIRTY_LINE, full_taken, WRITEBACK_PARTIAL_LINE, partial_fill,
             WRITEBACK_MISS_LINE, miss_fill);

    wait_idle();
    configure(REG_FLUSH, 0);
    compare_image("after the FLUSH");
  endtask

  // read back every written codeword, then flush and compare the dram image with the model

  task automatic finish_run();
    if (errors == 0) begin
      foreach (model[address]) begin
        if (in_region(address) && (readback_lines.size() == 0 || readback_lines[$] != line_of(address))) readback_lines.push_back(line_of(address));
        if (!in_region(address)) read_queue.push_back(address);
      end
      wait_idle();
      configure(REG_FLUSH, 0);
      compare_image("after the last FLUSH");
      wait_reports();
    end
    $display("summary %s: %0d cycles, writes %0d, RD_OLD %0d, RD_FILL %0d, WR_DATA %0d, WR_CHECK %0d, old beats %0d, reports %0d",
             test_name, cycle, writes_taken, rd_old_total, rd_fill_total, wr_data_total, wr_check_total, old_beats_total, reports_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // run selection

  function automatic void init_state(int seed);
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) << 17) ^ 64'(seed);
    for (int k = 0; k < 8; k++) void'(random32());
    cycle = 0;
    errors = 0;
    released = 0;
    running = 0;
    safe_running = 0;
    region_base = 0;
    region_limit = 0;
    check_base = 0;
    barrier_active = 0;
    barrier_taken = 0;
    barrier_rise = 0;
    writes_held = 0;
    write_presented = 0;
    fill_pair_open = 0;
    fill_second_due = 0;
    pending_host_beat = 0;
    pending_host_address = 0;
    request_waiting = 0;
    next_host_tag = 0;
    for (int t = 0; t < 256; t++) begin
      read_tag_busy[t] = 0;
      write_tag_busy[t] = 0;
      host_tag_busy[t] = 0;
    end
    lines_active = 0;
    return_budget = -1;
    mrq_hold = 0;
    hold_after_rd_old = -1;
    mrq_look = 0;
    data_hold = 0;
    data_pull_hold = 0;
    old_extra_delay = 0;
    guard_codeword = -1;
    idle_hold = 0;
    rd_old_total = 0;
    rd_fill_total = 0;
    wr_data_total = 0;
    wr_check_total = 0;
    old_beats_total = 0;
    writes_taken = 0;
    last_write_taken = 0;
    writes_inside_max = 0;
    reports_seen = 0;

    ck_mc = 0;
    ck_safe = 0;
    ck_shift = 0;
    rst_mc_n = 0;
    rst_safe_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    dfi_rddata = 0;
    dfi_rddata_valid = 0;
    fe_rdd_valid = 0;
    fe_rdd_kind = 0;
    fe_rdd_addr = 0;
    fe_rdd_tag = 0;
    fe_rsp_ready = 1;
    fe_wr_valid = 0;
    fe_wr_cfg = 0;
    fe_wr_addr = 0;
    fe_wr_data = 0;
    fe_wr_be = 0;
    fe_mrq_ready = 0;
    fe_wdp_valid = 0;
    fe_wdp_tag = 0;
    safe_rpt_ack = 0;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "open_full";
    init_state(seed);
    run_seed = seed;
    trace = $test$plusargs("trace");
    fork
      forever #(MC_PERIOD_NS / 2.0) ck_mc = ~ck_mc;
      begin
        #3.3;
        forever #(SAFE_PERIOD_NS / 2.0) ck_safe = ~ck_safe;
      end
      forever #(SHIFT_PERIOD_NS / 2.0) ck_shift = ~ck_shift;
      begin
        #(CYCLE_LIMIT * MC_PERIOD_NS);
        $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, CYCLE_LIMIT);
        $finish;
      end
      begin
        power_up();
        case (test_name)
          "open_full": test_open_places(0);
          "outside_partial": test_open_places(1);
          "closed_entry": test_closed_entry();
          "reuse": test_reuse();
          "uncorrectable": test_drop();
          "flush": test_flush();
          "scatter": test_scatter();
          "grant_evict": test_grant_evict();
          "entry_sweep": test_entry_sweep();
          "hazard_release": test_hazard_release();
          "flush_resident": test_flush_before_merge();
          "grant_clean": test_grant_clean();
          "slice_place": test_slice_place();
          "slice_place_mix": test_slice_place_mix();
          "set_pairs": test_set_pairs();
          "read_stream": test_read_stream();
          "readback_pulls": test_readback_pulls();
          "slot_free": test_slot_free();
          "miss_sweep": test_miss_sweep();
          "reservation": test_reservation();
          "fill_fetch": test_fill_fetch();
          "reservation_spill": test_reservation_spill();
          "stream_fills": test_stream_fills();
          "stream_grant": test_stream_grant();
          "reservation_expiry": test_reservation_expiry();
          "reservation_sweep": test_reservation_sweep();
          "reservation_order": test_reservation_order();
          "reservation_release": test_reservation_release();
          "lsb_writeback": test_lsb_writeback();
          default: fail($sformatf("no test named %s", test_name));
        endcase
        finish_run();
      end
    join_none
  end

endmodule
