`timescale 1ns / 1ps

module write_rate_tb;
  import rs_code_pkg::*;

  parameter int PENDING_ENTRIES = 16;

  // interface codes

  localparam int KIND_HOST = 0;
  localparam int KIND_OLD = 1;
  localparam int KIND_FILL = 2;

  localparam int OP_RD_OLD = 0;
  localparam int OP_RD_FILL = 1;
  localparam int OP_WR_DATA = 2;
  localparam int OP_WR_CHECK = 3;

  localparam int REG_REGION_BASE = 0;
  localparam int REG_REGION_LIMIT = 1;
  localparam int REG_CHECK_BASE = 2;
  localparam int REG_FLUSH = 5;

  // timing at the pins

  localparam int ROUND_TRIP = 120;
  localparam int READ_LATENCY = 11;
  localparam int RESPONSE_TIMEOUT = 32;
  localparam int PULL_TO_BEAT = 4;
  localparam int MC_RESET_CYCLES = 40;
  localparam int LIVE_AFTER_RELEASE = 262;
  localparam real MC_PERIOD_NS = 1.111;
  localparam real SAFE_PERIOD_NS = 10.0;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real SAFE_RESET_NS = 60.0;

  // region and cache

  localparam int REGION_BASE = 29'h004_0000;
  localparam int REGION_SIZE = 29'h000_8000;
  localparam int CHECK_BASE = 29'h1008_0000;
  localparam int CACHE_SETS = 256;
  localparam int CACHE_LINES = 512;
  localparam int FRESH_LINE = 1024;
  localparam logic [31:0] ALL_BYTES = 32'hffff_ffff;
  localparam int CODEWORD_BYTES = 32;
  localparam int CLOCK_MHZ = 900;

  // run lengths

  localparam int PARTIAL_LEAD = 1000;
  localparam int PARTIAL_WINDOW = 3000;
  localparam int STREAM_LEAD = 200;
  localparam int EVICT_LEAD = 500;
  localparam int STREAM_WINDOW = 3000;
  localparam longint OPEN_END = 64'h7fff_ffff_ffff_ffff;
  localparam int CROSS_LINES = 96;
  localparam int MIX_FULL_WRITES = 64;
  localparam int MIX_LEAD_BURSTS = 6;
  localparam int MIX_WINDOW_BURSTS = 12;

  // Partial writes to fresh lines stop within 512 lines at one every 4.25 cycles, because every later fill
  // evicts a line that an earlier write made dirty, and its write-back adds a fifth request on fe_mrq.
  localparam int MISS_LEAD = 600;
  localparam int MISS_WINDOW = 1500;
  localparam int READ_SHARE = 75;
  localparam int READ_CLEARANCE = 64;
  localparam int READBACK_LINES = 8;
  localparam int RETRY_FALLBACK = 300;
  localparam int RETRY_LIMIT = 12;
  localparam int DRAIN_LIMIT = 40000;
  localparam int CYCLE_LIMIT = 300000;
  localparam int ERROR_LIMIT = 20;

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

  fellfield_ecc #(.PENDING_ENTRIES(PENDING_ENTRIES)) dut (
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
    bit requested;
    beat_t version;
  } held_write_t;

  typedef held_write_t held_queue_t [$];

  typedef int codeword_list_t [$];

  typedef struct {
    int op;
    int address;
    int tag;
    longint taken;
    beat_t data;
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
  } host_read_t;

  typedef struct {
    int address;
    int fill_mark;
    longint fallback;
  } retry_t;

  // run state

  longint cycle;
  int errors;
  string test_name;
  longint unsigned random_state;
  bit released;
  bit running;
  bit safe_running;

  // configuration in force

  int region_base;
  int region_limit;
  int check_base;
  bit barrier_active;
  longint barrier_taken;

  // dram and codeword models

  beat_t dram [int];
  beat_t model [int];
  beat_t ended [int];
  held_queue_t held [int];
  int unlanded [int];
  int reads_in_flight [int];
  int fills_done [int];
  int retries_of [int];
  longint writes_held;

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
  retry_t retries [$];
  bit read_tag_busy [256];
  bit write_tag_busy [256];
  bit host_tag_busy [256];
  int next_host_tag;

  // read-back, a few lines at a time

  int readback_lines [$];
  int line_reads_left [int];
  int lines_active;

  // traffic sources

  bit partial_on;
  bit partial_fresh;
  int partial_lines [$];
  bit stream_on;
  int stream_codewords [$];
  int stream_position;
  int stream_read_share;
  bit mix_on;
  int mix_position;
  int mix_partials [$];
  int mix_partial_next;
  int mix_fulls [$];
  int mix_full_next;

  // window counters

  longint window_from;
  longint window_to;
  longint window_length;
  bit pass_window;
  int stream_lead;
  longint window_writes;
  longint window_refused;
  longint window_refused_full;
  longint window_refused_partial;
  longint window_rd_old;
  longint window_rd_fill;
  longint window_wr_data;
  longint window_wr_check;
  longint window_write_beats;
  longint window_reads;
  longint window_retries;
  longint window_idle;
  longint rd_old_span_sum;
  longint rd_old_span_count;
  longint merged_writes;

  // run totals

  longint writes_taken;
  longint rd_old_total;
  longint rd_fill_total;
  longint wr_data_total;
  longint wr_check_total;
  longint reads_decoded;
  longint retry_total;
  int latency_max;
  int latency_min;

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
    case (random_range(0, 4))
      0: enables = 32'(1) << random_range(0, 31);
      1: enables = 32'h0000_ffff << (8 * random_range(0, 2));
      2: enables = 32'h5555_5555 << random_range(0, 1);
      3: enables = ~(32'(1) << random_range(0, 31));
      default: enables = random32();
    endcase
    if (enables == 0 || enables == ALL_BYTES) enables = 32'h0000_00f0;
    return enables;
  endfunction

  function automatic void shuffle(ref int items [$]);
    int other;
    int kept;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = random_range(0, i);
      kept = items[i];
      items[i] = items[other];
      items[other] = kept;
    end
  endfunction

  function automatic bit in_window(longint at);
    return at >= window_from && at < window_to;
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

  function automatic beat_t model_value(int address);
    if (model.exists(address)) return model[address];
    return background_data(address);
  endfunction

  function automatic bit quiet(int address);
    if (held.exists(address) && held[address].size() > 0) return 0;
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
      observe_response(now);
      observe_write_beat(now);
    end
    drive(now + 1);
  endfunction

  function automatic void check_barrier(longint now);
    if (barrier_active && now > barrier_taken && fe_wr_ready === 1'b1) barrier_active = 0;
  endfunction

  // write port

  function automatic void observe_write_port(longint now);
    if (!write_presented) return;
    if (fe_wr_ready === 1'b0) begin
      if (in_window(now)) begin
        window_refused++;
        if (presented.enables == ALL_BYTES) window_refused_full++;
        else window_refused_partial++;
      end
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
    if (!in_region(request.address)) fail($sformatf("testbench: write to %h outside the region", request.address));
    if (reads_in_flight.exists(request.address) && reads_in_flight[request.address] > 0)
      fail($sformatf("testbench: write to %h taken while a host read of it is in flight", request.address));
    write.taken = now;
    write.partial = request.enables != ALL_BYTES;
    write.requested = 0;
    write.version = merge_bytes(model_value(request.address), request.data, request.enables);
    model[request.address] = write.version;
    held[request.address].push_back(write);
    writes_held++;
    writes_taken++;
    if (in_window(now)) window_writes++;
  endfunction

  // memory requests, always taken

  function automatic void observe_request(longint now);
    int op;
    int address;
    int tag;
    int count;
    if (fe_mrq_valid === 1'b0) return;
    if (fe_mrq_valid !== 1'b1) begin
      fail($sformatf("fe_mrq_valid is %b", fe_mrq_valid));
      return;
    end
    op = int'(fe_mrq_op);
    address = int'(fe_mrq_addr);
    tag = int'(fe_mrq_tag);
    count = int'(fe_mrq_count);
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

  function automatic void take_rd_old(int address, int tag, longint now);
    int first;
    held_queue_t writes;
    first = -1;
    if (held.exists(address)) writes = held[address];
    foreach (writes[i]) if (first < 0 && writes[i].partial && !writes[i].requested) first = i;
    if (first < 0) begin
      fail($sformatf("RD_OLD to %h with no partial write waiting for its old data", address));
    end else begin
      for (int i = 0; i < held[address].size(); i++) if (i >= first) held[address][i].requested = 1;
      if (in_window(now)) begin
        rd_old_span_sum += now - held[address][first].taken;
        rd_old_span_count++;
      end
    end
    push_engine_read(OP_RD_OLD, address, tag, now);
    rd_old_total++;
    if (in_window(now)) window_rd_old++;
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
    if (in_window(now)) window_rd_fill++;
  endfunction

  function automatic void push_engine_read(int op, int address, int tag, longint now);
    if (read_tag_busy[tag]) fail($sformatf("read tag %h already in use", tag));
    read_tag_busy[tag] = 1;
    engine_reads.push_back('{op: op, address: address, tag: tag, taken: now, paired: 0, address2: 0, tag2: 0, taken2: 0});
  endfunction

  function automatic void take_wr_data(int address, int tag, int count, longint now);
    memory_write_t write;
    write = '{op: OP_WR_DATA, address: address, tag: tag, taken: now, data: 0, beat_cycle: 0};
    if (!held.exists(address) || count < 1 || count > held[address].size()) begin
      fail($sformatf("WR_DATA to %h ends %0d writes, but %0d are inside", address, count,
                     held.exists(address) ? held[address].size() : 0));
      write.data = model_value(address);
    end else begin
      if (held[address][0].partial && !held[address][0].requested)
        fail($sformatf("WR_DATA to %h ends a partial write that made no RD_OLD", address));
      write.data = held[address][count - 1].version;
      ended[address] = write.data;
      if (in_window(now)) merged_writes += count - 1;
      repeat (count) void'(held[address].pop_front());
      writes_held -= count;
    end
    push_pull(write);
    wr_data_total++;
    if (in_window(now)) window_wr_data++;
  endfunction

  function automatic void take_wr_check(int address, int tag, longint now);
    int offset;
    offset = address - check_base;
    if (offset < 0 || offset >= (region_limit - region_base) / 4) fail($sformatf("WR_CHECK to %h outside the check area", address));
    push_pull('{op: OP_WR_CHECK, address: address, tag: tag, taken: now, data: 0, beat_cycle: 0});
    wr_check_total++;
    if (in_window(now)) window_wr_check++;
  endfunction

  function automatic void push_pull(memory_write_t write);
    if (write_tag_busy[write.tag]) fail($sformatf("write tag %h reused before its pull", write.tag));
    write_tag_busy[write.tag] = 1;
    count_up(unlanded, write.address, 1);
    pulls.push_back(write);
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
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (latency != READ_LATENCY) fail($sformatf("response for %h in cycle %0d of its beat, expected %0d", read.address, latency, READ_LATENCY));
      if (fe_rsp_tag !== 8'(read.tag)) fail($sformatf("response for %h has tag %h, expected %h", read.address, fe_rsp_tag, read.tag));
      finish_read(read);
      if (status == STATUS_RETRY) begin
        retry_total++;
        if (in_window(read.beat_cycle)) window_retries++;
        count_up(retries_of, read.address, 1);
        if (retries_of[read.address] > RETRY_LIMIT) fail($sformatf("read of %h got RETRY %0d times", read.address, retries_of[read.address]));
        retries.push_back('{address: read.address, fill_mark: fills_done.exists(line_of(read.address)) ? fills_done[line_of(read.address)] : 0,
                            fallback: now + RETRY_FALLBACK});
        return;
      end
      if (status != STATUS_CLEAN) fail($sformatf("status %0d for %h, expected CLEAN", status, read.address));
      else if (fe_rsp_data !== read.expected) fail($sformatf("data for %h is %h, expected %h", read.address, fe_rsp_data, read.expected));
      reads_decoded++;
      if (in_window(read.beat_cycle)) window_reads++;
      if (line_reads_left.exists(line_of(read.address))) begin
        line_reads_left[line_of(read.address)]--;
        if (line_reads_left[line_of(read.address)] == 0) begin
          line_reads_left.delete(line_of(read.address));
          lines_active--;
        end
      end
    end else begin
      if (fe_rsp_valid !== 1'b0) fail($sformatf("fe_rsp_valid is %b", fe_rsp_valid));
      if (responses.size() > 0 && now - responses[0].beat_cycle >= RESPONSE_TIMEOUT) begin
        read = responses.pop_front();
        fail($sformatf("no response for the read of %h (beat in cycle %0d)", read.address, read.beat_cycle));
        finish_read(read);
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
      if (in_window(now)) window_write_beats++;
      if (!due) begin
        fail($sformatf("write beat with mask %h and no pull %0d cycles before", dfi_wrdata_mask, PULL_TO_BEAT));
        return;
      end
      write = beats.pop_front();
      if (write.op == OP_WR_DATA) judge_data_beat(write);
      else judge_check_beat(write);
      dram[write.address] = merge_bytes(dram_read(write.address), dfi_wrdata, ~dfi_wrdata_mask);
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
    if (dfi_wrdata_mask !== 32'h0) fail($sformatf("WR_DATA to %h has mask %h, expected 0", write.address, dfi_wrdata_mask));
    else if (dfi_wrdata !== write.data) fail($sformatf("WR_DATA to %h writes %h, expected %h", write.address, dfi_wrdata, write.data));
  endfunction

  // A written-back slice must encode the codeword as of its last WR_DATA or of a write still inside the engine.
  function automatic void judge_check_beat(memory_write_t write);
    int offset;
    int slice_number;
    int address;
    logic [31:0] slice_bits;
    slice_t check;
    bit matched;
    held_queue_t writes;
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
      if (!model.exists(address)) begin
        fail($sformatf("WR_CHECK to %h writes slice %0d of codeword %h, which was never written", write.address, slice_number, address));
        continue;
      end
      check = slice_of_beat(dfi_wrdata, slice_number);
      matched = ended.exists(address) && check === encode(ended[address]);
      if (held.exists(address)) writes = held[address];
      else writes.delete();
      foreach (writes[i]) if (!matched && check === encode(writes[i].version)) matched = 1;
      if (!matched) fail($sformatf("WR_CHECK to %h writes slice %h for codeword %h, which encodes none of its versions", write.address, check, address));
    end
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

  function automatic void drive(longint next);
    bit beat;
    int beat_kind;
    int beat_address;
    int beat_tag;
    beat_t beat_data;
    bit pull;
    int pull_tag;
    int index;
    int tag;
    longint due;
    engine_read_t read;

    fe_rsp_ready <= 1'b1;
    fe_mrq_ready <= 1'b1;
    safe_rpt_ack <= 1'b1;

    // read beat of the engine, in request order
    beat = 0;
    beat_kind = 0;
    beat_address = 0;
    beat_tag = 0;
    beat_data = 0;
    if (running && fill_second_due) begin
      beat = 1;
      beat_kind = KIND_FILL;
      beat_address = fill_second.address2;
      beat_tag = fill_second.tag2;
      read_tag_busy[beat_tag] = 0;
      fill_second_due = 0;
      count_up(fills_done, (beat_address - check_base) >> 1, 1);
    end else if (running && engine_reads.size() > 0) begin
      read = engine_reads[0];
      due = read.taken + ROUND_TRIP;
      if (read.op == OP_RD_FILL && read.taken2 + ROUND_TRIP - 1 > due) due = read.taken2 + ROUND_TRIP - 1;
      if ((read.op == OP_RD_OLD || read.paired) && due <= next) begin
        void'(engine_reads.pop_front());
        if (read_behind_write(read.address, read.taken)) fail($sformatf("testbench: read beat of %h before an earlier write of it", read.address));
        beat = 1;
        beat_kind = (read.op == OP_RD_OLD) ? KIND_OLD : KIND_FILL;
        beat_address = read.address;
        beat_tag = read.tag;
        read_tag_busy[beat_tag] = 0;
        if (read.op == OP_RD_FILL) begin
          fill_second_due = 1;
          fill_second = read;
        end
      end
    end

    // write port and host reads
    if (running && !write_presented && !barrier_active) begin
      if (write_queue.size() > 0) begin
        presented = write_queue.pop_front();
        write_presented = 1;
      end else if (partial_on) begin
        present_partial();
      end else if (mix_on) begin
        present_mix(next);
      end else if (stream_on) begin
        if (stream_read_share > 0 && random_range(0, 99) < stream_read_share) begin
          if (!beat && stream_read(beat_address, beat_tag)) begin
            beat = 1;
            beat_kind = KIND_HOST;
          end else if (in_window(next)) begin
            window_idle++;
          end
        end else begin
          present_stream_write(next);
        end
      end
    end
    if (running && !beat && !barrier_active) begin
      feed_readback(next);
      if (read_queue.size() > 0 && quiet(read_queue[0])) begin
        tag = allocate_host_tag();
        if (tag >= 0) begin
          beat = 1;
          beat_kind = KIND_HOST;
          beat_address = read_queue.pop_front();
          beat_tag = tag;
        end
      end
    end
    if (beat) begin
      beat_data = dram_read(beat_address);
      if (beat_kind == KIND_HOST) begin
        responses.push_back('{address: beat_address, tag: beat_tag, beat_cycle: next, expected: model_value(beat_address)});
        count_up(reads_in_flight, beat_address, 1);
      end
    end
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
      foreach (pulls[i]) if (index < 0 && pulls[i].taken < next && !write_blocked(pulls[i])) index = i;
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

  // traffic sources

  function automatic void present_partial();
    int line;
    if (partial_fresh) begin
      if (partial_lines.size() == 0) begin
        fail("testbench: no fresh line left for partial writes");
        partial_on = 0;
        return;
      end
      line = partial_lines.pop_front();
    end else begin
      line = partial_lines[random_range(0, partial_lines.size() - 1)];
    end
    presented = '{cfg: 0, address: codeword(line, random_range(0, 7)), data: random_beat(), enables: random_partial_enables()};
    write_presented = 1;
  endfunction

  function automatic void present_stream_write(longint next);
    int position;
    if (pass_window && stream_position == stream_lead) begin
      window_from = next;
      window_to = OPEN_END;
    end
    if (pass_window && stream_position == stream_lead + stream_codewords.size()) begin
      window_to = next;
      window_length = next - window_from;
      stream_on = 0;
      return;
    end
    position = stream_position % stream_codewords.size();
    presented = '{cfg: 0, address: stream_codewords[position], data: random_beat(), enables: ALL_BYTES};
    write_presented = 1;
    stream_position++;
  endfunction

  // The window opens at the first partial write of a burst and closes at the first one of a later burst,
  // so that it holds whole bursts.
  function automatic void present_mix(longint next);
    int period;
    int phase;
    int burst;
    period = PENDING_ENTRIES + MIX_FULL_WRITES;
    phase = mix_position % period;
    burst = mix_position / period;
    if (phase == 0 && burst == MIX_LEAD_BURSTS) begin
      window_from = next;
      window_to = OPEN_END;
    end
    if (phase == 0 && burst == MIX_LEAD_BURSTS + MIX_WINDOW_BURSTS) begin
      window_to = next;
      window_length = next - window_from;
      mix_on = 0;
      return;
    end
    if (phase < PENDING_ENTRIES) begin
      presented = '{cfg: 0, address: mix_partials[mix_partial_next % mix_partials.size()], data: random_beat(),
                    enables: random_partial_enables()};
      mix_partial_next++;
    end else begin
      presented = '{cfg: 0, address: mix_fulls[mix_full_next % mix_fulls.size()], data: random_beat(), enables: ALL_BYTES};
      mix_full_next++;
    end
    write_presented = 1;
    mix_position++;
  endfunction

  // Reads keep clear of the next writes of the stream, because a write must not be given while a read of
  // its codeword is in flight.
  function automatic bit stream_read(output int address, output int tag);
    int size;
    int position;
    address = 0;
    tag = 0;
    size = stream_codewords.size();
    for (int tries = 0; tries < 64; tries++) begin
      position = random_range(0, size - 1);
      if ((position - stream_position % size + size) % size < READ_CLEARANCE) continue;
      address = stream_codewords[position];
      if (!quiet(address)) continue;
      tag = allocate_host_tag();
      return tag >= 0;
    end
    return 0;
  endfunction

  function automatic void feed_readback(longint next);
    int line;
    for (int i = retries.size() - 1; i >= 0; i--) begin
      line = line_of(retries[i].address);
      if ((fills_done.exists(line) && fills_done[line] > retries[i].fill_mark) || next >= retries[i].fallback) begin
        read_queue.push_back(retries[i].address);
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

  // safety side: no test here makes a report

  always @(posedge ck_safe) begin
    if (safe_running && safe_rpt_valid === 1'b1)
      fail($sformatf("safety report kind %0d address %h info %h", safe_rpt_kind, safe_rpt_addr, safe_rpt_info));
  end

  // test steps, at falling edges

  task automatic tick(int count);
    repeat (count) @(negedge ck_mc);
  endtask

  function automatic bit engine_idle();
    return write_queue.size() == 0 && !write_presented && !barrier_active && writes_held == 0 && pulls.size() == 0
        && beats.size() == 0 && engine_reads.size() == 0 && !fill_second_due && responses.size() == 0
        && read_queue.size() == 0 && retries.size() == 0 && readback_lines.size() == 0 && !partial_on && !stream_on
        && !mix_on;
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
    configure(REG_CHECK_BASE, CHECK_BASE);
    configure(REG_REGION_BASE, REGION_BASE);
    configure(REG_REGION_LIMIT, REGION_BASE + REGION_SIZE);
  endtask

  function automatic codeword_list_t line_order(int lines [$]);
    codeword_list_t codewords;
    foreach (lines[i]) begin
      for (int slice_number = 0; slice_number < 8; slice_number++) codewords.push_back(codeword(lines[i], slice_number));
    end
    return codewords;
  endfunction

  task automatic make_resident();
    for (int line = 0; line < CACHE_LINES; line++) begin
      for (int slice_number = 0; slice_number < 8; slice_number++)
        write_queue.push_back('{cfg: 0, address: codeword(line, slice_number), data: random_beat(), enables: ALL_BYTES});
    end
    wait_idle();
  endtask

  task automatic open_window(int lead, int length);
    tick(lead);
    window_from = cycle + 1;
    window_to = window_from + length;
    window_length = length;
    tick(length + 1);
  endtask

  function automatic real interval(longint events);
    return events > 0 ? real'(window_length) / real'(events) : real'(window_length);
  endfunction

  function automatic real gigabytes(longint codewords);
    return real'(codewords) * CODEWORD_BYTES * CLOCK_MHZ / (1000.0 * real'(window_length));
  endfunction

  task automatic window_summary();
    $display("window %s: %0d cycles from cycle %0d, writes %0d (refused cycles %0d, merged into open entries %0d), RD_OLD %0d, RD_FILL %0d, WR_DATA %0d, WR_CHECK %0d, write beats %0d, reads %0d, RETRY %0d, cycles without an offer %0d",
             test_name, window_length, window_from, window_writes, window_refused, merged_writes, window_rd_old, window_rd_fill, window_wr_data,
             window_wr_check, window_write_beats, window_reads, window_retries, window_idle);
  endtask

  task automatic run_partial(string name, bit fresh);
    partial_lines.delete();
    if (fresh) begin
      for (int pass = 0; FRESH_LINE + CACHE_SETS * (pass + 1) <= REGION_SIZE / 8; pass++) begin
        int sets [$];
        for (int set = 0; set < CACHE_SETS; set++) sets.push_back(FRESH_LINE + CACHE_SETS * pass + set);
        shuffle(sets);
        partial_lines = {partial_lines, sets};
      end
    end else begin
      make_resident();
      for (int line = 0; line < CACHE_LINES; line++) partial_lines.push_back(line);
    end
    partial_fresh = fresh;
    partial_on = 1;
    if (fresh) open_window(MISS_LEAD, MISS_WINDOW);
    else open_window(PARTIAL_LEAD, PARTIAL_WINDOW);
    partial_on = 0;
    wait_idle();
    window_summary();
    if (window_rd_old == 0) fail("no RD_OLD taken in the window");
    $display("FIGURE %s_rd_old_interval_cycles %0.3f", name, interval(window_rd_old));
    $display("FIGURE %s_write_interval_cycles %0.3f", name, interval(window_writes));
    $display("FIGURE %s_write_to_rd_old_cycles %0.2f", name, rd_old_span_count > 0 ? real'(rd_old_span_sum) / real'(rd_old_span_count) : 0.0);
    $display("FIGURE %s_rd_fill_requests %0d", name, window_rd_fill);
    $display("FIGURE %s_wr_check_requests %0d", name, window_wr_check);
  endtask

  // The window of a pass opens at the write numbered `lead` and closes when the pass has written every
  // codeword of its lines once.
  task automatic run_stream(string name, int codewords [$], int read_share, int lead, bit pass);
    stream_codewords = codewords;
    stream_position = 0;
    stream_read_share = read_share;
    stream_lead = lead;
    pass_window = pass;
    stream_on = 1;
    if (pass) begin
      while (stream_on) tick(1);
    end else begin
      open_window(lead, STREAM_WINDOW);
      stream_on = 0;
    end
    wait_idle();
    window_summary();
    $display("FIGURE %s_gbps %0.2f", name, gigabytes(window_writes + window_reads));
    $display("FIGURE %s_refused_cycles %0d", name, window_refused);
  endtask

  task automatic test_evict();
    int lines [$];
    make_resident();
    for (int line = CACHE_LINES; line < 2 * CACHE_LINES; line++) lines.push_back(line);
    run_stream("evict", line_order(lines), 0, EVICT_LEAD, 0);
    $display("FIGURE evict_dfi_write_share %0.3f", real'(window_write_beats) / real'(window_length));
    if (window_wr_check == 0) fail("no WR_CHECK in the window, so no dirty line was evicted");
  endtask

  task automatic test_mixed();
    int lines [$];
    make_resident();
    for (int line = 0; line < CACHE_LINES; line++) lines.push_back(line);
    run_stream("mixed", line_order(lines), READ_SHARE, STREAM_LEAD, 0);
    if (window_reads == 0) fail("no read decoded in the window");
  endtask

  // two lines at a time, codeword by codeword
  task automatic test_interleave();
    int lines [$];
    int codewords [$];
    make_resident();
    for (int line = 0; line < CACHE_LINES; line++) lines.push_back(line);
    shuffle(lines);
    for (int pair = 0; pair < CROSS_LINES / 2; pair++) begin
      for (int slice_number = 0; slice_number < 8; slice_number++) begin
        codewords.push_back(codeword(lines[2 * pair], slice_number));
        codewords.push_back(codeword(lines[2 * pair + 1], slice_number));
      end
    end
    run_stream("interleave", codewords, 0, STREAM_LEAD, 1);
  endtask

  // one codeword of each line in set order, then the next codeword of each
  task automatic test_stride();
    int first;
    int codewords [$];
    make_resident();
    first = random_range(0, CACHE_LINES - 1);
    for (int slice_number = 0; slice_number < 8; slice_number++) begin
      for (int step = 0; step < CROSS_LINES; step++) codewords.push_back(codeword((first + step) % CACHE_LINES, slice_number));
    end
    run_stream("stride", codewords, 0, STREAM_LEAD, 1);
  endtask

  // Bursts of partial writes to lines 256 to 511, each as long as the open places, alternate with full writes
  // through lines 0 to 255, so that every burst finds the places of the burst before it in use.
  task automatic test_partial_full();
    longint expected;
    make_resident();
    mix_partials.delete();
    mix_fulls.delete();
    for (int line = CACHE_SETS; line < CACHE_LINES; line++) begin
      for (int slice_number = 0; slice_number < 8; slice_number++) mix_partials.push_back(codeword(line, slice_number));
    end
    shuffle(mix_partials);
    for (int line = 0; line < CACHE_SETS; line++) begin
      for (int slice_number = 0; slice_number < 8; slice_number++) mix_fulls.push_back(codeword(line, slice_number));
    end
    mix_position = 0;
    mix_partial_next = 0;
    mix_full_next = 0;
    mix_on = 1;
    while (mix_on) tick(1);
    wait_idle();
    window_summary();
    expected = longint'(MIX_WINDOW_BURSTS) * (PENDING_ENTRIES + MIX_FULL_WRITES);
    if (window_writes != expected) fail($sformatf("%0d writes taken in the window, expected %0d", window_writes, expected));
    if (window_rd_old == 0) fail("no RD_OLD taken in the window");
    $display("FIGURE partial_full_gbps %0.2f", gigabytes(window_writes));
    $display("FIGURE partial_full_refused_cycles %0d", window_refused);
    $display("FIGURE partial_full_refused_full_cycles %0d", window_refused_full);
    $display("FIGURE partial_full_refused_partial_cycles %0d", window_refused_partial);
    $display("FIGURE partial_full_burst_cycles %0.2f", real'(window_length) / real'(MIX_WINDOW_BURSTS));
    $display("FIGURE partial_full_rd_old_interval_cycles %0.3f", interval(window_rd_old));
  endtask

  // read back every written codeword, then flush and compare the dram image with the model

  task automatic finish_run();
    beat_t check_beat;
    int mismatches;
    partial_on = 0;
    stream_on = 0;
    mix_on = 0;
    if (errors == 0) begin
      foreach (model[address]) begin
        if (readback_lines.size() == 0 || readback_lines[$] != line_of(address)) readback_lines.push_back(line_of(address));
      end
      wait_idle();
      configure(REG_FLUSH, 0);
      mismatches = 0;
      foreach (model[address]) begin
        check_beat = dram_read(check_beat_of(address));
        if (dram_read(address) !== model[address]) begin
          if (mismatches++ < 4) fail($sformatf("dram holds %h at %h after the flush, expected %h", dram_read(address), address, model[address]));
        end else if (slice_of_beat(check_beat, (address - region_base) & 7) !== encode(model[address])) begin
          if (mismatches++ < 4) fail($sformatf("dram holds a check slice for %h that does not encode its data", address));
        end
      end
      $display("readback %s: %0d codewords read and compared after the flush, %0d RETRY, %0d mismatches", test_name, model.size(), retry_total, mismatches);
    end
    if (latency_max > 0) $display("FIGURE read_latency_cycles %0d", latency_max);
    $display("summary %s: PENDING_ENTRIES %0d, %0d cycles, writes %0d, RD_OLD %0d, RD_FILL %0d, WR_DATA %0d, WR_CHECK %0d, reads %0d, latency %0d to %0d",
             test_name, PENDING_ENTRIES, cycle, writes_taken, rd_old_total, rd_fill_total, wr_data_total, wr_check_total, reads_decoded,
             latency_min, latency_max);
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
    writes_held = 0;
    write_presented = 0;
    fill_pair_open = 0;
    fill_second_due = 0;
    next_host_tag = 0;
    for (int t = 0; t < 256; t++) begin
      read_tag_busy[t] = 0;
      write_tag_busy[t] = 0;
      host_tag_busy[t] = 0;
    end
    lines_active = 0;
    partial_on = 0;
    partial_fresh = 0;
    stream_on = 0;
    stream_position = 0;
    stream_read_share = 0;
    mix_on = 0;
    mix_position = 0;
    mix_partial_next = 0;
    mix_full_next = 0;
    window_from = -1;
    window_to = -1;
    window_length = 1;
    pass_window = 0;
    stream_lead = 0;
    window_writes = 0;
    window_refused = 0;
    window_refused_full = 0;
    window_refused_partial = 0;
    window_rd_old = 0;
    window_rd_fill = 0;
    window_wr_data = 0;
    window_wr_check = 0;
    window_write_beats = 0;
    window_reads = 0;
    window_retries = 0;
    window_idle = 0;
    rd_old_span_sum = 0;
    rd_old_span_count = 0;
    merged_writes = 0;
    writes_taken = 0;
    rd_old_total = 0;
    rd_fill_total = 0;
    wr_data_total = 0;
    wr_check_total = 0;
    reads_decoded = 0;
    retry_total = 0;
    latency_max = 0;
    latency_min = 1000;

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
    int lines [$];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "partial";
    init_state(seed);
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
          "partial": run_partial("partial", 0);
          "partial_miss": run_partial("partial_miss", 1);
          "stream": begin
            make_resident();
            for (int line = 0; line < CACHE_LINES; line++) lines.push_back(line);
            run_stream("stream", line_order(lines), 0, STREAM_LEAD, 1);
          end
          "scatter": begin
            make_resident();
            for (int line = 0; line < CACHE_LINES; line++) lines.push_back(line);
            shuffle(lines);
            run_stream("scatter", line_order(lines), 0, STREAM_LEAD, 1);
          end
          "evict": test_evict();
          "mixed": test_mixed();
          "interleave": test_interleave();
          "stride": test_stride();
          "partial_full": test_partial_full();
          default: fail($sformatf("no test named %s", test_name));
        endcase
        finish_run();
      end
    join_none
  end

endmodule
