`timescale 1ns/1ps

module mie_tb;

  import mie_tb_pkg::*;

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [1:0]   l2_req_op;
  logic [8:0]   l2_req_slot;
  logic [39:0]  l2_req_addr;
  logic [255:0] l2_req_data;
  logic [31:0]  l2_req_mask;
  logic [63:0]  l2_req_tag;
  logic         l2_rsp_valid;
  logic         l2_rsp_op;
  logic [8:0]   l2_rsp_slot;
  logic         l2_rsp_pass;
  logic         l2_rsp_rekey;
  logic         l2_rsp_retry;
  logic [63:0]  l2_rsp_tag;
  logic         cph_ctr_valid;
  logic         cph_ctr_ready;
  logic [127:0] cph_ctr_block;
  logic         cph_pad_valid;
  logic [127:0] cph_pad_data;
  logic         mdc_rd_valid;
  logic         mdc_rd_ready;
  logic [35:0]  mdc_rd_addr;
  logic         mdc_fill_valid;
  logic         mdc_fill_ready;
  logic [127:0] mdc_fill_data;
  logic         mdc_wb_valid;
  logic         mdc_wb_ready;
  logic [35:0]  mdc_wb_addr;
  logic [127:0] mdc_wb_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mie dut (.*);

  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00c;
  localparam logic [11:0] REG_REKEY_REGION_LO = 12'h010;
  localparam logic [11:0] REG_REKEY_REGION_HI = 12'h014;
  localparam logic [11:0] REG_REKEY_MASK = 12'h018;
  localparam logic [11:0] REG_KEY = 12'h100;
  localparam logic [11:0] REG_COUNTER = 12'h200;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_SWEEP = 1;
  localparam int STATUS_EXHAUSTED = 2;
  localparam int STATUS_REKEY = 3;
  localparam int STATUS_COLD = 4;

  localparam int COUNT_FILL_PASS = 0;
  localparam int COUNT_FILL_FAIL = 1;
  localparam int COUNT_EVICT = 2;
  localparam int COUNT_RETRY = 3;
  localparam int COUNT_MISS = 4;
  localparam int COUNT_WRITEBACK = 5;
  localparam int COUNT_FILL_DROP = 6;
  localparam int COUNT_PAD_DROP = 7;
  localparam int COUNT_PROTOCOL = 8;

  localparam logic [1:0] OP_FILL = 2'd0;
  localparam logic [1:0] OP_PARTIAL = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;
  localparam logic [1:0] OP_INVALID = 2'd3;

  localparam int QUEUE_ENTRIES = 32;
  localparam int RESULT_LIMIT = 6;
  localparam int RESULT_SPEC = 1;
  localparam int RESET_CORE_MIN = 16;
  localparam int RESET_CFG_MIN = 8;
  localparam int SWEEP_ROWS = 256;

  // time base
  int unsigned period_ps;
  int unsigned high_ps;
  int unsigned low_ps;
  localparam int unsigned SAMPLE_AHEAD_PS = 20;
  longint edge_count;
  longint next_edge;
  bit     cfg_edge;
  longint cycle_limit;

  string  test_name;
  int     errors;
  bit     checks_on;

  function automatic void error(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", next_edge, message);
    if (errors == 200) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  random_source source;

  function automatic logic [63:0] random64();
    return source.next();
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return source.below(limit);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic int unsigned between(input int unsigned low, input int unsigned high);
    return low + below(high - low + 1);
  endfunction

  function automatic logic [255:0] random256();
    return source.wide();
  endfunction

  function automatic logic [31:0] random_mask();
    case (below(6))
      0: return 32'hffffffff;
      1: return 32'h0;
      2: return 32'h1 << below(32);
      3: return 32'hff << (8 * below(4));
      default: return random64();
    endcase
  endfunction

  // reference state

  logic [255:0] key_model;
  logic [63:0]  accumulator [512];
  logic [63:0]  epoch;

  counters_t    counter_state [logic [35:0]];
  logic [127:0] metadata_store [logic [35:0]];
  bit           block_seen [logic [127:0]];

  bit           directory_valid [512];
  bit           directory_dirty [512];
  logic [35:0]  directory_region [512];

  bit           rekey_open;
  logic [35:0]  rekey_region;
  logic [34:0]  rekey_major;
  logic [63:0]  rekey_minors;
  logic [15:0]  rekey_mask;
  bit           exhausted_seen;
  bit           exhausted_maybe;

  typedef struct {
    bit           evict;
    logic [35:0]  region;
    bit           had_state;
    counters_t    previous;
    bit           rekey_open;
    logic [35:0]  rekey_region;
    logic [34:0]  rekey_major;
    logic [63:0]  rekey_minors;
    logic [15:0]  rekey_mask;
    bit           exhausted;
  } lookup_t;
  lookup_t lookups [$];

  function automatic logic [127:0] zero_entry(input logic [35:0] region);
    return {1'b1, 1'b0, region[35:9], 35'b0, 64'b0};
  endfunction

  function automatic counters_t stored_counters(input logic [35:0] region);
    if (metadata_store.exists(region))
      return counters_of(metadata_store[region]);
    return counters_of(zero_entry(region));
  endfunction

  function automatic counters_t counters_get(input logic [35:0] region);
    if (counter_state.exists(region))
      return counter_state[region];
    return stored_counters(region);
  endfunction

  function automatic bit under_old_counters(input logic [39:0] address);
    return rekey_open && rekey_region == address[39:4] && rekey_mask[address[3:0]];
  endfunction

  function automatic logic [127:0] fill_block(input logic [39:0] address);
    counters_t counters;
    if (under_old_counters(address))
      return counter_block(rekey_major, address, rekey_minors[4*address[3:0] +: 4]);
    counters = counters_get(address[39:4]);
    return counter_block(counters.major, address, minor_of(counters, address[3:0]));
  endfunction

  // pads of known-answer records replace the cipher stand-in for their blocks
  logic [127:0] pad_override [logic [127:0]];

  function automatic logic [127:0] pad_of(input logic [127:0] block);
    if (pad_override.exists(block))
      return pad_override[block];
    return pad_mix(block);
  endfunction

  // memory behind the L2 slice, and what the latest evict of each sector will write to it
  logic [255:0] memory_data [logic [39:0]];
  logic [63:0]  memory_tag [logic [39:0]];
  logic [255:0] predicted_data [logic [39:0]];
  logic [63:0]  predicted_tag [logic [39:0]];

  function automatic void memory_touch(input logic [39:0] address);
    logic [127:0] block;
    if (memory_data.exists(address))
      return;
    memory_data[address] = sector_seed(address, epoch);
    block = fill_block(address);
    memory_tag[address] = sector_hash(key_model, memory_data[address]) ^ 64'(address) ^ pad_of(block)[63:0];
  endfunction

  // counter cache, in lookup order

  typedef struct {
    logic [35:0] region;
    counters_t   expected;
    int          writebacks_before;
  } read_t;
  read_t expected_reads [$];

  typedef struct {
    logic [35:0]  region;
    logic [127:0] data;
  } writeback_t;
  writeback_t expected_writebacks [$];
  int writebacks_pushed;
  int writebacks_done;

  function automatic void directory_lookup(input logic [35:0] region);
    int index;
    read_t read;
    writeback_t writeback;
    index = int'(region[8:0]);
    if (directory_valid[index] && directory_region[index] == region)
      return;
    if (directory_valid[index] && directory_dirty[index]) begin
      writeback.region = directory_region[index];
      writeback.data = entry_of(1'b1, directory_region[index], counters_get(directory_region[index]));
      expected_writebacks.push_back(writeback);
      writebacks_pushed++;
    end
    read.region = region;
    read.expected = counters_get(region);
    read.writebacks_before = writebacks_pushed;
    expected_reads.push_back(read);
    directory_valid[index] = 1'b1;
    directory_dirty[index] = 1'b0;
    directory_region[index] = region;
  endfunction

  function automatic void directory_dirty_mark(input logic [35:0] region);
    directory_dirty[int'(region[8:0])] = 1'b1;
  endfunction

  function automatic lookup_t lookup_record(input bit evict, input logic [35:0] region);
    lookup_t record;
    record.evict = evict;
    record.region = region;
    record.had_state = counter_state.exists(region);
    record.previous = counters_get(region);
    record.rekey_open = rekey_open;
    record.rekey_region = rekey_region;
    record.rekey_major = rekey_major;
    record.rekey_minors = rekey_minors;
    record.rekey_mask = rekey_mask;
    record.exhausted = 1'b0;
    return record;
  endfunction

  // returns 0 for an evict that gets its counters, 1 for a retry and 2 for an exhausted major
  function automatic int counter_evict(input logic [39:0] address, output logic [127:0] block, output bit rekey);
    logic [35:0] region;
    logic [3:0]  sector;
    logic [3:0]  minor;
    counters_t   counters;
    region = address[39:4];
    sector = address[3:0];
    counters = counters_get(region);
    minor = minor_of(counters, sector);
    rekey = 1'b0;
    if (minor != 4'hf) begin
      counters.minors[4*sector +: 4] = minor + 4'd1;
      counter_state[region] = counters;
      directory_dirty_mark(region);
      block = counter_block(counters.major, address, minor + 4'd1);
      if (under_old_counters(address)) begin
        rekey_mask[sector] = 1'b0;
        if (rekey_mask == 16'h0)
          rekey_open = 1'b0;
      end
      return 0;
    end
    block = DUMMY_BLOCK;
    if (counters.major == MAJOR_MAX)
      return 2;
    if (rekey_open)
      return 1;
    rekey_open = 1'b1;
    rekey_region = region;
    rekey_major = counters.major;
    rekey_minors = counters.minors;
    rekey_mask = 16'hffff & ~(16'h1 << sector);
    counters.major = counters.major + 35'd1;
    counters.minors = '0;
    counter_state[region] = counters;
    directory_dirty_mark(region);
    block = counter_block(counters.major, address, 4'h0);
    rekey = 1'b1;
    return 0;
  endfunction

  // pad queue entries

  typedef struct {
    bit           evict;
    logic [8:0]   slot;
    logic [39:0]  address;
    logic [127:0] block;
    bit           pass;
    bit           rekey;
    bit           retry;
    logic [63:0]  tag;
    longint       accepted_edge;
    longint       pad_edge;
    int           kat;
  } entry_t;
  entry_t entries [$];
  int blocks_given;
  int pads_given;

  function automatic string request_name(input bit evict);
    if (evict)
      return "evict";
    return "fill-verify";
  endfunction

  // event counters, as bounds where a reset leaves the count open
  longint count_low [9];
  longint count_high [9];
  bit     count_low_frozen [9];
  longint clear_edge;

  // the engine counts a result at the edge that registers it, one edge before the bench sees it
  function automatic void count_event(input int number);
    if (!count_low_frozen[number] && next_edge > clear_edge + 4)
      count_low[number]++;
    count_high[number]++;
  endfunction

  // L2 slice model

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_FILLING,
    SLOT_HELD,
    SLOT_EVICTING
  } slot_state_t;

  slot_state_t  slot_state [512];
  bit           slot_reserved [512];
  logic [39:0]  slot_address [512];
  logic [255:0] slot_data [512];
  int           sector_slot [logic [39:0]];

  typedef struct {
    logic [1:0]   op;
    logic [8:0]   slot;
    logic [39:0]  address;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [63:0]  tag;
    int           gap;
    bit           from_memory;
    bit           bad_tag;
    bit           resend;
    bit           predicted;
    int           kat;
  } request_t;

  request_t request_queue [$];
  request_t request_now;
  bit       request_shown;
  longint   requests_accepted;
  longint   sectors_accepted;

  // traffic generator settings
  bit           traffic_on;
  int           weight_fill;
  int           weight_partial;
  int           weight_evict;
  int           weight_invalid;
  int           idle_percent;
  int           bad_tag_percent;
  bit           avoid_wrap;
  bit           walk_enabled;
  bit           strict_l2;
  logic [35:0]  pool_regions [$];
  int           slot_low;
  int           slot_high;
  int           pattern_step;
  bit           pattern_mix;
  int           slot_tries;
  int           sector_tries;

  // rekey walk of the L2 slice
  bit           walk_active;
  logic [35:0]  walk_region;
  logic [15:0]  walk_left;
  longint       walk_fills;
  longint       walk_fills_failed;

  // per-test observation counters
  longint       responses_seen;
  longint       fills_failed_seen;
  longint       retries_seen;
  longint       rekeys_seen;
  longint       exhausted_seen_count;
  longint       result_latency_max;
  longint       ready_low_edges;
  longint       partial_edge [512];
  logic [8:0]   distance_seen;
  int           occupancy_max;

  function automatic request_t blank_request();
    request_t request;
    request.op = OP_INVALID;
    request.slot = '0;
    request.address = '0;
    request.data = random256();
    request.mask = random64();
    request.tag = random64();
    request.gap = 0;
    request.from_memory = 1'b0;
    request.bad_tag = 1'b0;
    request.resend = 1'b0;
    request.predicted = 1'b0;
    request.kat = -1;
    return request;
  endfunction

  function automatic request_t fill_request(input int slot, input logic [39:0] address);
    request_t request;
    request = blank_request();
    request.op = OP_FILL;
    request.slot = slot[8:0];
    request.address = address;
    request.from_memory = 1'b1;
    return request;
  endfunction

  function automatic request_t partial_request(input int slot, input logic [255:0] data, input logic [31:0] mask);
    request_t request;
    request = blank_request();
    request.op = OP_PARTIAL;
    request.slot = slot[8:0];
    request.address = slot_address[slot];
    request.data = data;
    request.mask = mask;
    return request;
  endfunction

  function automatic request_t evict_request(input int slot);
    request_t request;
    request = blank_request();
    request.op = OP_EVICT;
    request.slot = slot[8:0];
    request.address = slot_address[slot];
    return request;
  endfunction

  function automatic bit sector_free(input logic [39:0] address);
    return !sector_slot.exists(address);
  endfunction

  function automatic int find_slot(input slot_state_t wanted, input bit allow_filling);
    int start;
    int span;
    int slot;
    span = slot_high - slot_low + 1;
    for (int attempt = 0; attempt < slot_tries; attempt++) begin
      slot = slot_low + int'(below(span));
      if (!slot_reserved[slot] && (slot_state[slot] == wanted || (allow_filling && slot_state[slot] == SLOT_FILLING)))
        return slot;
    end
    start = int'(below(span));
    for (int i = 0; i < span; i++) begin
      slot = slot_low + (start + i) % span;
      if (!slot_reserved[slot] && (slot_state[slot] == wanted || (allow_filling && slot_state[slot] == SLOT_FILLING)))
        return slot;
    end
    return -1;
  endfunction

  function automatic bit evict_would_wrap(input logic [39:0] address);
    return minor_of(counters_get(address[39:4]), address[3:0]) == 4'hf;
  endfunction

  // while a rekey walk is open the slice keeps one empty slot for it, because evicts that
  // would wrap are retried until the walk ends and could otherwise hold every slot
  function automatic bit walk_room_kept(input int taken);
    if (!(walk_enabled && walk_active))
      return 1'b1;
    for (int s = slot_low; s <= slot_high; s++)
      if (s != taken && slot_state[s] == SLOT_EMPTY && !slot_reserved[s])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit pick_fill(output request_t request);
    int slot;
    logic [35:0] region;
    logic [39:0] address;
    if (pool_regions.size() == 0)
      return 1'b0;
    slot = find_slot(SLOT_EMPTY, 1'b0);
    if (slot < 0 || !walk_room_kept(slot))
      return 1'b0;
    for (int attempt = 0; attempt < sector_tries; attempt++) begin
      region = pool_regions[below(pool_regions.size())];
      address = {region, 4'(below(16))};
      if (sector_free(address)) begin
        request = fill_request(slot, address);
        request.bad_tag = chance(bad_tag_percent);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit pick_partial(output request_t request);
    int slot;
    slot = find_slot(SLOT_HELD, 1'b1);
    if (slot < 0)
      return 1'b0;
    request = partial_request(slot, random256(), random_mask());
    return 1'b1;
  endfunction

  function automatic bit pick_evict(output request_t request);
    int slot;
    for (int attempt = 0; attempt < slot_tries; attempt++) begin
      slot = find_slot(SLOT_HELD, chance(10));
      if (slot < 0)
        return 1'b0;
      if (!(avoid_wrap && evict_would_wrap(slot_address[slot]))) begin
        request = evict_request(slot);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit pick_walk(output request_t request);
    logic [39:0] address;
    int start;
    int slot;
    start = int'(below(16));
    for (int i = 0; i < 16; i++) begin
      address = {walk_region, 4'((start + i) % 16)};
      if (!walk_left[address[3:0]])
        continue;
      if (sector_slot.exists(address)) begin
        slot = sector_slot[address];
        if (slot_state[slot] == SLOT_HELD || slot_state[slot] == SLOT_FILLING) begin
          request = evict_request(slot);
          return 1'b1;
        end
      end else begin
        slot = find_slot(SLOT_EMPTY, 1'b0);
        if (slot >= 0) begin
          request = fill_request(slot, address);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit pick_request(output request_t request);
    int total;
    int roll;
    if (walk_enabled && walk_active && (chance(60) || !traffic_on))
      if (pick_walk(request))
        return 1'b1;
    if (!traffic_on)
      return 1'b0;
    if (pattern_mix) begin
      // measured phase: fill, partial, evict, partial, repeated
      pattern_step = (pattern_step + 1) % 4;
      case (pattern_step)
        0: if (pick_fill(request)) return 1'b1;
        2: if (pick_evict(request)) return 1'b1;
        default: if (pick_partial(request)) return 1'b1;
      endcase
      pattern_step = (pattern_step + 3) % 4;
      return 1'b0;
    end
    total = weight_fill + weight_partial + weight_evict + weight_invalid;
    roll = int'(below(total));
    if (roll < weight_invalid) begin
      request = blank_request();
      request.op = OP_INVALID;
      request.slot = below(512);
      request.address = random64();
      return 1'b1;
    end
    roll = roll - weight_invalid;
    if (roll < weight_fill) begin
      if (pick_fill(request))
        return 1'b1;
    end else if (roll < weight_fill + weight_partial) begin
      if (pick_partial(request))
        return 1'b1;
    end else begin
      if (pick_evict(request))
        return 1'b1;
    end
    if (pick_partial(request))
      return 1'b1;
    if (pick_evict(request))
      return 1'b1;
    return pick_fill(request);
  endfunction

  // a fill takes its data and tag from memory when it is shown, so the tag matches the counters of that moment
  function automatic void request_prepare(inout request_t request);
    if (request.op == OP_FILL && request.predicted) begin
      request.data = predicted_data[request.address];
      request.tag = predicted_tag[request.address];
    end else if (request.op == OP_FILL && request.from_memory) begin
      memory_touch(request.address);
      request.data = memory_data[request.address];
      request.tag = memory_tag[request.address];
      if (request.bad_tag)
        request.tag = request.tag ^ (64'h1 << below(64));
    end
  endfunction

  // known-answer records

  typedef struct {
    logic [3:0]   op;
    logic [8:0]   slot;
    logic [39:0]  address;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [63:0]  tag;
    logic [127:0] pad;
    logic [7:0]   flags;
    logic [127:0] block;
    logic [63:0]  response_tag;
  } kat_t;
  kat_t kat_records [$];
  int   kat_checked;

  // requests at the L2 handshake

  function automatic void accept_request(input request_t request);
    entry_t      entry;
    lookup_t     record;
    logic [63:0] lane_sum;
    logic [63:0] value;
    logic [127:0] block;
    int          slot;
    int          outcome;
    bit          rekey;

    slot = int'(request.slot);
    requests_accepted++;
    if (request.op != OP_INVALID)
      sectors_accepted++;

    if (request.op == OP_INVALID) begin
      count_event(COUNT_PROTOCOL);
      return;
    end

    if (request.op == OP_PARTIAL) begin
      partial_edge[slot] = next_edge;
      lane_sum = sector_hash(key_model, request.data & expand_mask(request.mask));
      accumulator[slot] = accumulator[slot] ^ lane_sum;
      if (strict_l2 && !(slot_state[slot] inside {SLOT_HELD, SLOT_FILLING}))
        error($sformatf("L2 model wrote slot %0d that holds no sector", slot));
      slot_data[slot] = slot_data[slot] ^ (request.data & expand_mask(request.mask));
      return;
    end

    entry.evict = request.op == OP_EVICT;
    entry.slot = request.slot;
    entry.address = request.address;
    entry.accepted_edge = next_edge;
    entry.pad_edge = -1;
    entry.kat = request.kat;
    entry.rekey = 1'b0;
    entry.retry = 1'b0;
    record = lookup_record(entry.evict, request.address[39:4]);
    directory_lookup(request.address[39:4]);

    if (request.op == OP_FILL) begin
      lane_sum = sector_hash(key_model, request.data);
      accumulator[slot] = lane_sum;
      value = lane_sum ^ 64'(request.address) ^ request.tag;
      block = fill_block(request.address);
      entry.block = block;
      entry.pass = value == pad_of(block)[63:0];
      entry.tag = '0;
      if (strict_l2 && slot_state[slot] != SLOT_EMPTY && !(request.resend && slot_state[slot] == SLOT_FILLING))
        error($sformatf("L2 model reused slot %0d before its evict returned without retry", slot));
      if (sector_slot.exists(request.address) && strict_l2)
        if (sector_slot[request.address] != slot)
          error($sformatf("L2 model holds sector %h twice", request.address));
      slot_state[slot] = SLOT_FILLING;
      slot_reserved[slot] = 1'b0;
      slot_address[slot] = request.address;
      slot_data[slot] = request.data;
      sector_slot[request.address] = slot;
    end else begin
      if (next_edge - partial_edge[slot] <= 8)
        distance_seen[next_edge - partial_edge[slot]] = 1'b1;
      value = accumulator[slot] ^ 64'(request.address);
      outcome = counter_evict(request.address, block, rekey);
      entry.block = block;
      if (outcome == 0) begin
        entry.pass = 1'b1;
        entry.rekey = rekey;
        entry.tag = value ^ pad_of(block)[63:0];
        predicted_data[request.address] = slot_data[slot];
        predicted_tag[request.address] = entry.tag;
      end else begin
        entry.pass = 1'b0;
        entry.retry = outcome == 1;
        entry.tag = '0;
        if (outcome == 2) begin
          record.exhausted = 1'b1;
          exhausted_maybe = 1'b1;
        end
      end
      if (strict_l2 && !(slot_state[slot] inside {SLOT_HELD, SLOT_FILLING}))
        error($sformatf("L2 model evicted slot %0d that holds no sector", slot));
      slot_state[slot] = SLOT_EVICTING;
    end

    if (request.kat >= 0) begin
      kat_t kat;
      kat = kat_records[request.kat];
      if (kat.flags[0] && kat.block != entry.block)
        error($sformatf("bench reference disagrees with known-answer record %0d: block %h, case %h", request.kat, entry.block, kat.block));
      if (kat.flags[1] && (kat.flags[2] != entry.pass || kat.flags[3] != entry.rekey || kat.flags[4] != entry.retry || kat.response_tag != entry.tag))
        error($sformatf("bench reference disagrees with known-answer record %0d: pass %0d rekey %0d retry %0d tag %h", request.kat, entry.pass, entry.rekey, entry.retry, entry.tag));
    end

    lookups.push_back(record);
    entries.push_back(entry);
  endfunction

  // cipher pipeline model

  typedef struct {
    longint       due;
    logic [127:0] block;
    logic [127:0] data;
    bit           stale;
  } pad_t;
  pad_t   pad_queue [$];
  longint pad_last_due;
  int     pad_latency_low;
  int     pad_latency_high;
  int     ctr_ready_percent;
  bit     pad_now;
  pad_t   pad_shown;
  longint stray_pads_pending;

  // metadata controller model

  typedef struct {
    longint       due;
    logic [127:0] data;
    bit           answer;
    bit           stale;
  } fill_t;
  fill_t  fill_queue [$];
  bit     fill_shown;
  int     fill_latency_low;
  int     fill_latency_high;
  int     long_fill_latency;
  int     rd_ready_percent;
  int     wb_ready_percent;
  int     fill_gap_percent;
  longint reads_seen;
  longint writebacks_seen;
  int     writeback_count [logic [35:0]];
  longint writeback_first_edge [logic [35:0]];

  // AXI4-Lite master

  typedef struct {
    bit           write;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [3:0]   strobe;
  } axi_command_t;

  axi_command_t axi_command;
  bit           axi_busy;
  bit           axi_done;
  longint       count_at_start [9];
  longint       axi_read_edge;
  bit           axi_aborted;
  bit           axi_address_done;
  bit           axi_data_done;
  int           axi_address_wait;
  int           axi_data_wait;
  logic [1:0]   axi_response;
  logic [31:0]  axi_read_data;
  int           axi_bready_percent;
  int           axi_rready_percent;
  bit           control_enable;
  longint       control_changed_edge;

  // reset bookkeeping

  logic [7:0] core_pins;
  logic [7:0] cfg_pins;
  bit     core_in_reset;
  bit     cfg_in_reset;
  bit     cfg_was_in_reset;
  bit     axi_write_offered;
  bit     axi_read_offered;
  bit     axi_write_pending;
  bit     axi_read_pending;
  bit     axi_write_answer_due;
  bit     axi_read_answer_due;
  longint core_reset_start;
  longint core_reset_end;
  longint cfg_reset_start;
  longint cfg_reset_end;
  bit     episode_cold;
  bit     core_flushed;
  bit     cfg_flushed;
  bit     sweep_phase;
  bit     sweep_cold;
  longint core_released_edge;
  longint fills_waiting_sweep;
  longint core_reset_edges;
  longint resets_applied;
  longint cfg_resets_applied;
  bit     inject_on_release;
  bit     warm_pending;
  bit     rekey_read_valid;
  bit     rekey_read_open;
  logic [35:0] rekey_read_region;
  logic [15:0] rekey_read_mask;
  longint requests_at_release;

  // sampling before each rising edge

  function automatic void check_response();
    entry_t entry;
    longint latency;
    if (entries.size() == 0 || pads_given == 0) begin
      error($sformatf("response for slot %0d with no pad returned for it (op %0d pass %0d tag %h)", l2_rsp_slot, l2_rsp_op, l2_rsp_pass, l2_rsp_tag));
      return;
    end
    entry = entries.pop_front();
    blocks_given--;
    pads_given--;
    responses_seen++;
    latency = next_edge - 1 - entry.pad_edge;
    if (latency > result_latency_max)
      result_latency_max = latency;
    if (latency > RESULT_LIMIT)
      error($sformatf("result of slot %0d left %0d cycles after its pad (limit %0d)", entry.slot, latency, RESULT_LIMIT));
    else if (latency != RESULT_SPEC)
      error($sformatf("result of slot %0d left %0d cycles after its pad, specified %0d", entry.slot, latency, RESULT_SPEC));
    if (l2_rsp_op != entry.evict || l2_rsp_slot != entry.slot || l2_rsp_pass != entry.pass
        || l2_rsp_rekey != entry.rekey || l2_rsp_retry != entry.retry || l2_rsp_tag != entry.tag)
      error($sformatf("response mismatch for %s of slot %0d sector %h (accepted edge %0d, block %h): got op %0d slot %0d pass %0d rekey %0d retry %0d tag %h, expected pass %0d rekey %0d retry %0d tag %h",
                      request_name(entry.evict), entry.slot, entry.address, entry.accepted_edge, entry.block,
                      l2_rsp_op, l2_rsp_slot, l2_rsp_pass, l2_rsp_rekey, l2_rsp_retry, l2_rsp_tag,
                      entry.pass, entry.rekey, entry.retry, entry.tag));
    if (entry.kat >= 0)
      kat_checked++;

    if (!entry.evict) begin
      if (entry.pass)
        count_event(COUNT_FILL_PASS);
      else begin
        count_event(COUNT_FILL_FAIL);
        fills_failed_seen++;
      end
      if (walk_active && entry.address[39:4] == walk_region) begin
        walk_fills++;
        if (!entry.pass)
          walk_fills_failed++;
      end
    end else if (entry.retry) begin
      count_event(COUNT_RETRY);
      retries_seen++;
    end else if (entry.pass) begin
      count_event(COUNT_EVICT);
    end else begin
      exhausted_seen_count++;
    end
    l2_response(entry);
  endfunction

  // L2 slice reaction to a response it has checked
  function automatic void l2_response(input entry_t entry);
    int slot;
    slot = int'(entry.slot);
    if (!entry.evict) begin
      if (slot_state[slot] == SLOT_FILLING)
        slot_state[slot] = SLOT_HELD;
      return;
    end
    if (slot_state[slot] != SLOT_EVICTING || slot_address[slot] != entry.address)
      return;
    if (entry.retry) begin
      slot_state[slot] = SLOT_HELD;
      return;
    end
    if (entry.pass) begin
      memory_data[entry.address] = slot_data[slot];
      memory_tag[entry.address] = entry.tag;
    end
    slot_state[slot] = SLOT_EMPTY;
    if (sector_slot.exists(entry.address))
      if (sector_slot[entry.address] == slot)
        sector_slot.delete(entry.address);
    if (walk_active && entry.pass && entry.address[39:4] == walk_region) begin
      walk_left[entry.address[3:0]] = 1'b0;
      if (walk_left == 16'h0) begin
        walk_active = 1'b0;
        if (rekey_open && rekey_region == walk_region)
          error($sformatf("rekey walk of region %h done but the reference still has it open with mask %h", walk_region, rekey_mask));
      end
    end
    if (entry.rekey) begin
      rekeys_seen++;
      walk_active = 1'b1;
      walk_region = entry.address[39:4];
      walk_left = 16'hffff & ~(16'h1 << entry.address[3:0]);
    end
  endfunction

  function automatic void check_block();
    if (blocks_given >= entries.size()) begin
      error($sformatf("counter block %h with no request waiting for one", cph_ctr_block));
      return;
    end
    if (cph_ctr_block != entries[blocks_given].block)
      error($sformatf("counter block %h for %s of sector %h (accepted edge %0d), expected %h",
                      cph_ctr_block, request_name(entries[blocks_given].evict),
                      entries[blocks_given].address, entries[blocks_given].accepted_edge, entries[blocks_given].block));
    // an evict must use counters never sent before, while a fill-verify repeats those of its tag
    if (!cph_ctr_block[127]) begin
      if (entries[blocks_given].evict && block_seen.exists(cph_ctr_block))
        error($sformatf("evict counter block %h sent before", cph_ctr_block));
      block_seen[cph_ctr_block] = 1'b1;
    end else if (cph_ctr_block != DUMMY_BLOCK) begin
      error($sformatf("malformed dummy block %h", cph_ctr_block));
    end
    blocks_given++;
    if (lookups.size() > 0) begin
      if (lookups[0].exhausted)
        exhausted_seen = 1'b1;
      void'(lookups.pop_front());
    end
    schedule_pad(cph_ctr_block);
  endfunction

  function automatic void schedule_pad(input logic [127:0] block);
    pad_t pad;
    longint due;
    due = next_edge + longint'(between(pad_latency_low, pad_latency_high));
    if (due <= pad_last_due)
      due = pad_last_due + 1;
    pad.due = due;
    pad.block = block;
    pad.data = pad_of(block);
    pad.stale = 1'b0;
    pad_last_due = due;
    pad_queue.push_back(pad);
  endfunction


  function automatic void take_pad();
    // a pad that meets the core in reset is ignored
    if (core_in_reset)
      return;
    if (!pad_shown.stale && pads_given < blocks_given) begin
      if (entries[pads_given].block != pad_shown.block)
        error("bench cipher model out of step with the pad queue");
      entries[pads_given].pad_edge = next_edge;
      pads_given++;
      return;
    end
    count_event(COUNT_PAD_DROP);
  endfunction

  function automatic void take_read();
    read_t  read;
    fill_t  fill;
    counters_t stored;
    reads_seen++;
    count_event(COUNT_MISS);
    if (expected_reads.size() == 0) begin
      error($sformatf("metadata read of region %h with no miss expected", mdc_rd_addr));
    end else begin
      read = expected_reads.pop_front();
      if (read.region != mdc_rd_addr)
        error($sformatf("metadata read of region %h, expected %h", mdc_rd_addr, read.region));
      if (writebacks_done < read.writebacks_before)
        error($sformatf("metadata read of region %h before the write-back of its victim", mdc_rd_addr));
      stored = stored_counters(mdc_rd_addr);
      if (stored != read.expected)
        error($sformatf("metadata read of region %h finds major %h minors %h in memory, the counters in use are major %h minors %h",
                        mdc_rd_addr, stored.major, stored.minors, read.expected.major, read.expected.minors));
    end
    fill.due = next_edge + longint'(between(fill_latency_low, fill_latency_high));
    if (long_fill_latency > 0) begin
      fill.due = next_edge + long_fill_latency;
      long_fill_latency = 0;
    end
    if (metadata_store.exists(mdc_rd_addr))
      fill.data = metadata_store[mdc_rd_addr];
    else
      fill.data = zero_entry(mdc_rd_addr);
    fill.answer = 1'b1;
    fill.stale = 1'b0;
    fill_queue.push_back(fill);
  endfunction

  function automatic counters_t candidate_counters(input logic [35:0] region, input int depth);
    counters_t counters;
    counters = counters_get(region);
    for (int i = lookups.size() - 1; i >= depth; i--)
      if (lookups[i].region == region && lookups[i].evict)
        counters = lookups[i].previous;
    return counters;
  endfunction

  function automatic bit writeback_possible(input logic [35:0] region, input logic [127:0] data);
    counters_t counters;
    counters = counters_of(data);
    for (int depth = lookups.size(); depth >= 0; depth--)
      if (candidate_counters(region, depth) == counters)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_writeback();
    writeback_t writeback;
    logic [127:0] stored;
    writebacks_seen++;
    writebacks_done++;
    count_event(COUNT_WRITEBACK);
    if (writeback_count.exists(mdc_wb_addr)) begin
      writeback_count[mdc_wb_addr]++;
    end else begin
      writeback_count[mdc_wb_addr] = 1;
      writeback_first_edge[mdc_wb_addr] = next_edge;
    end
    if (sweep_phase && requests_accepted == requests_at_release) begin
      if (sweep_cold)
        error($sformatf("write-back of region %h during the sweep of a cold reset", mdc_wb_addr));
      else if (mdc_wb_data[127:126] != 2'b11 || mdc_wb_data[125:99] != mdc_wb_addr[35:9] || !counter_state.exists(mdc_wb_addr)
               || !writeback_possible(mdc_wb_addr, mdc_wb_data))
        error($sformatf("sweep write-back of region %h carries %h, which the region never held", mdc_wb_addr, mdc_wb_data));
    end else if (expected_writebacks.size() == 0) begin
      error($sformatf("write-back of region %h with no dirty victim expected", mdc_wb_addr));
    end else begin
      writeback = expected_writebacks.pop_front();
      if (writeback.region != mdc_wb_addr || writeback.data != mdc_wb_data)
        error($sformatf("write-back of region %h data %h, expected region %h data %h", mdc_wb_addr, mdc_wb_data, writeback.region, writeback.data));
    end
    stored = mdc_wb_data;
    stored[126] = 1'b0;
    metadata_store[mdc_wb_addr] = stored;
  endfunction

  function automatic void take_fill();
    fill_t fill;
    fill = fill_queue.pop_front();
    fill_shown = 1'b0;
    if (fill.stale || !fill.answer)
      count_event(COUNT_FILL_DROP);
    if (fill.stale && fill.answer)
      fills_waiting_sweep--;
  endfunction

  // events between the start of the clear's write and its handshake may or may not be counted
  function automatic void clear_taken();
    bit busy;
    busy = entries.size() > 0 || expected_reads.size() > 0 || request_shown;
    for (int number = 0; number < 9; number++) begin
      count_high[number] = count_high[number] - count_at_start[number];
      count_low[number] = 0;
      // a miss is counted when it is found, which may be well before its read
      count_low_frozen[number] = number == COUNT_MISS && busy;
    end
    exhausted_seen = 1'b0;
    exhausted_maybe = busy;
    clear_edge = next_edge;
  endfunction

  // register file handshakes, at clk_cfg edges, with the timing of the ready and response valids
  function automatic void take_axi();
    bit write_now;
    bit read_now;
    write_now = s_axi_awvalid && s_axi_awready;
    if (write_now != (s_axi_wvalid && s_axi_wready))
      error($sformatf("awready and wready did not rise together (awvalid %0d awready %0d wvalid %0d wready %0d)",
                      s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready));
    read_now = s_axi_arvalid && s_axi_arready;

    if (!cfg_in_reset) begin
      if ((s_axi_awready || s_axi_wready) && !(axi_write_offered && !axi_write_pending))
        error("awready or wready high without both write valids in the cycle before");
      if (axi_write_offered && !axi_write_pending && !cfg_was_in_reset && !(s_axi_awready && s_axi_wready))
        error("awready and wready not raised in the cycle after both write valids");
      if (s_axi_arready && !(axi_read_offered && !axi_read_pending))
        error("arready high without arvalid in the cycle before");
      if (axi_read_offered && !axi_read_pending && !cfg_was_in_reset && !s_axi_arready)
        error("arready not raised in the cycle after arvalid");
      if (axi_write_answer_due && !s_axi_bvalid)
        error("bvalid not high in the cycle after the write handshake, or dropped before bready");
      if (axi_read_answer_due && !s_axi_rvalid)
        error("rvalid not high in the cycle after the read handshake, or dropped before rready");
      if (s_axi_bvalid && !axi_write_pending)
        error("write response with no write outstanding");
      if (s_axi_rvalid && !axi_read_pending)
        error("read data with no read outstanding");
    end

    if (write_now) begin
      axi_address_done = 1'b1;
      axi_data_done = 1'b1;
      axi_write_pending = 1'b1;
      if (s_axi_awaddr[11:2] == REG_CONTROL[11:2] && s_axi_wstrb[0]) begin
        control_enable = s_axi_wdata[0];
        control_changed_edge = next_edge;
      end
      if (s_axi_awaddr[11:2] == REG_COMMAND[11:2] && s_axi_wstrb[0] && s_axi_wdata[0])
        clear_taken();
    end
    if (read_now) begin
      axi_address_done = 1'b1;
      axi_read_pending = 1'b1;
      axi_read_edge = next_edge;
    end
    axi_write_answer_due = (write_now || (s_axi_bvalid && !s_axi_bready)) && axi_write_pending;
    axi_read_answer_due = (read_now || (s_axi_rvalid && !s_axi_rready)) && axi_read_pending;
    if (s_axi_bvalid && s_axi_bready && axi_write_pending) begin
      axi_write_pending = 1'b0;
      axi_write_answer_due = 1'b0;
      if (axi_busy && axi_command.write) begin
        axi_response = s_axi_bresp;
        axi_busy = 1'b0;
        axi_done = 1'b1;
      end
    end
    if (s_axi_rvalid && s_axi_rready && axi_read_pending) begin
      axi_read_pending = 1'b0;
      axi_read_answer_due = 1'b0;
      if (axi_busy && !axi_command.write) begin
        axi_response = s_axi_rresp;
        axi_read_data = s_axi_rdata;
        axi_busy = 1'b0;
        axi_done = 1'b1;
      end
    end
    axi_write_offered = s_axi_awvalid && s_axi_wvalid && !write_now;
    axi_read_offered = s_axi_arvalid && !read_now;
    cfg_was_in_reset = cfg_in_reset;
  endfunction

  // what the engine loses in a reset of its core
  function automatic void core_flush(input bit cold);
    request_t resend [$];
    int slot;
    fills_waiting_sweep = 0;
    for (int i = 0; i < entries.size(); i++)
      if (i < pads_given) begin
        // its pad has arrived, so the engine may already have counted its result
        if (!entries[i].evict) begin
          count_high[COUNT_FILL_PASS]++;
          count_high[COUNT_FILL_FAIL]++;
        end else begin
          count_high[COUNT_EVICT]++;
          count_high[COUNT_RETRY]++;
        end
      end
    count_high[COUNT_MISS] += expected_reads.size();
    count_low_frozen[COUNT_MISS] = 1'b1;

    // the L2 slice sends again every fill-verify and evict whose response is lost
    if (!cold) begin
      for (int i = 0; i < entries.size(); i++) begin
        slot = int'(entries[i].slot);
        // a request held through the reset goes first, and an evict held there already frees the slot
        if (request_shown && request_now.slot == entries[i].slot
            && (request_now.op == OP_EVICT || request_now.op == (entries[i].evict ? OP_EVICT : OP_FILL)))
          continue;
        if (entries[i].evict && slot_state[slot] == SLOT_EVICTING) begin
          slot_state[slot] = SLOT_HELD;
          resend.push_back(evict_request(slot));
        end else if (!entries[i].evict && slot_state[slot] == SLOT_FILLING && slot_address[slot] == entries[i].address) begin
          resend.push_back(fill_request(slot, entries[i].address));
          resend[resend.size() - 1].resend = 1'b1;
        end
      end
      for (int i = resend.size() - 1; i >= 0; i--)
        request_queue.push_front(resend[i]);
    end

    entries.delete();
    blocks_given = 0;
    pads_given = 0;
    expected_reads.delete();
    expected_writebacks.delete();
    writebacks_pushed = writebacks_done;
    foreach (pad_queue[i])
      pad_queue[i].stale = 1'b1;
    for (int i = 0; i < fill_queue.size(); i++) begin
      if (fill_queue[i].answer && !fill_queue[i].stale)
        fills_waiting_sweep++;
      fill_queue[i].stale = 1'b1;
    end
    for (int index = 0; index < 512; index++)
      directory_valid[index] = 1'b0;
    warm_pending = !cold;
    if (cold)
      cold_clear();
  endfunction

  // a cold reset starts over with new memory contents, an empty metadata store and fresh counters
  function automatic void cold_clear();
    fill_t kept [$];
    epoch++;
    counter_state.delete();
    metadata_store.delete();
    memory_data.delete();
    memory_tag.delete();
    predicted_data.delete();
    predicted_tag.delete();
    block_seen.delete();
    sector_slot.delete();
    lookups.delete();
    for (int slot = 0; slot < 512; slot++) begin
      slot_state[slot] = SLOT_EMPTY;
      slot_reserved[slot] = 1'b0;
    end
    rekey_open = 1'b0;
    rekey_mask = '0;
    rekey_region = '0;
    walk_active = 1'b0;
    exhausted_seen = 1'b0;
    exhausted_maybe = 1'b0;
    request_shown = 1'b0;
    request_queue.delete();
    // the metadata controller cancels its reads, but fills that nobody asked for still arrive
    foreach (fill_queue[i])
      if (!fill_queue[i].answer)
        kept.push_back(fill_queue[i]);
    fill_queue = kept;
    fill_shown = 1'b0;
    fills_waiting_sweep = 0;
    // a core reset alone during a cold sweep keeps the cold flag but not the counter clear
    if (episode_cold)
      for (int number = 0; number < 9; number++) begin
        count_low[number] = 0;
        count_high[number] = 0;
        count_low_frozen[number] = 1'b0;
      end
  endfunction

  function automatic void sample_resets();
    core_pins = {core_pins[6:0], rst_core_n};
    if (!rst_core_n)
      core_reset_edges++;
    // core_rst_n in the cycle before this edge is the pin as sampled two edges ago
    core_in_reset = !core_pins[2];
    if (cfg_edge) begin
      cfg_pins = {cfg_pins[6:0], rst_cfg_n};
      cfg_in_reset = !cfg_pins[2];
    end

    if (!rst_core_n && !rst_cfg_n && !episode_cold) begin
      episode_cold = 1'b1;
      if (core_flushed)
        core_flush(1'b1);
    end
    if (core_in_reset && !core_flushed) begin
      core_flushed = 1'b1;
      core_flush(episode_cold || (sweep_phase && sweep_cold));
    end
    if (!core_in_reset && core_flushed) begin
      // the sweep starts in the cycle in which core_rst_n rises
      core_released_edge = next_edge;
      sweep_cold = episode_cold || (sweep_phase && sweep_cold);
      sweep_phase = 1'b1;
      requests_at_release = requests_accepted;
      episode_cold = 1'b0;
      core_flushed = 1'b0;
    end

    if (cfg_edge && cfg_in_reset && !cfg_flushed) begin
      // CONTROL and the AXI4-Lite state return to their defaults at this edge
      cfg_flushed = 1'b1;
      control_enable = 1'b0;
      control_changed_edge = next_edge;
      axi_write_pending = 1'b0;
      axi_read_pending = 1'b0;
      axi_write_answer_due = 1'b0;
      axi_read_answer_due = 1'b0;
      axi_write_offered = 1'b0;
      axi_read_offered = 1'b0;
      if (axi_busy) begin
        axi_busy = 1'b0;
        axi_done = 1'b1;
        axi_aborted = 1'b1;
      end
    end
    if (cfg_edge && !cfg_in_reset)
      cfg_flushed = 1'b0;
  endfunction

  function automatic void check_quiet();
    if (core_in_reset) begin
      if (l2_req_ready)
        error("l2_req_ready high while the core is in reset");
      if (l2_rsp_valid)
        error("l2_rsp_valid high while the core is in reset");
      if (cph_ctr_valid)
        error("cph_ctr_valid high while the core is in reset");
      if (mdc_rd_valid)
        error("mdc_rd_valid high while the core is in reset");
      if (mdc_wb_valid)
        error("mdc_wb_valid high while the core is in reset");
    end
    if (mdc_fill_ready != (core_pins[2] && core_pins[3]))
      error($sformatf("mdc_fill_ready is %0d, expected low only while core_rst_n is low and in the cycle after it rises", mdc_fill_ready));
    if (cfg_edge && cfg_in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        error("AXI ready high while the register file is in reset");
      if (s_axi_bvalid || s_axi_rvalid)
        error("AXI response valid while the register file is in reset");
    end
    if (l2_req_ready) begin
      if (!core_pins[3])
        error("l2_req_ready high in the cycle after core_rst_n rose");
      if (sweep_phase && next_edge <= core_released_edge + SWEEP_ROWS - 1)
        error($sformatf("l2_req_ready high %0d cycles after core_rst_n rose, during the sweep", next_edge - core_released_edge));
      if (sweep_phase && fills_waiting_sweep > 0)
        error("l2_req_ready high while a metadata fill requested before the reset is still outstanding");
      if (!control_enable && next_edge >= control_changed_edge + 2)
        error("l2_req_ready high while the engine is disabled");
      if (entries.size() - pads_given > QUEUE_ENTRIES - 2)
        error($sformatf("l2_req_ready high with %0d pad queue entries in use", entries.size() - pads_given));
    end
    if (sweep_phase && !core_in_reset) begin
      if (mdc_rd_valid && requests_accepted == requests_at_release)
        error("mdc_rd_valid high during the sweep");
      if (sweep_cold && mdc_wb_valid)
        error("mdc_wb_valid high during the sweep of a cold reset");
    end
  endfunction

  function automatic void sample_all();
    bit request_taken;
    next_edge = edge_count + 1;
    cfg_edge = clk_cfg == 1'b0;

    sample_resets();
    if (!checks_on)
      return;
    check_quiet();

    if (l2_rsp_valid)
      check_response();
    if (pad_now)
      take_pad();
    if (cph_ctr_valid && cph_ctr_ready)
      check_block();

    request_taken = l2_req_valid && l2_req_ready;
    if (request_shown && !l2_req_ready)
      ready_low_edges++;
    if (request_taken) begin
      if (warm_pending && sweep_phase)
        resolve_warm("first request after a warm reset");
      accept_request(request_now);
      request_shown = 1'b0;
    end

    if (mdc_wb_valid && mdc_wb_ready)
      take_writeback();
    if (mdc_rd_valid && mdc_rd_ready)
      take_read();
    if (mdc_fill_valid && mdc_fill_ready)
      take_fill();
    if (cfg_edge)
      take_axi();

    if (entries.size() - pads_given > occupancy_max)
      occupancy_max = entries.size() - pads_given;
    if (entries.size() - pads_given > QUEUE_ENTRIES)
      error("more than 32 requests waiting for pads");
  endfunction

  // inputs, driven after each falling edge

  function automatic void drive_resets();
    longint upcoming;
    upcoming = edge_count + 1;
    rst_core_n = !(upcoming >= core_reset_start && upcoming < core_reset_end);
    rst_cfg_n = !(upcoming >= cfg_reset_start && upcoming < cfg_reset_end);
  endfunction

  function automatic void drive_request();
    request_t request;
    if (!request_shown) begin
      if (request_queue.size() > 0) begin
        if (request_queue[0].gap > 0) begin
          request_queue[0].gap--;
        end else begin
          request_now = request_queue.pop_front();
          request_prepare(request_now);
          request_shown = 1'b1;
        end
      end else if ((traffic_on || (walk_enabled && walk_active)) && !sweep_phase && !chance(idle_percent)) begin
        if (pick_request(request)) begin
          request_now = request;
          request_prepare(request_now);
          request_shown = 1'b1;
        end
      end
    end
    if (request_shown) begin
      l2_req_valid = 1'b1;
      l2_req_op = request_now.op;
      l2_req_slot = request_now.slot;
      l2_req_addr = request_now.address;
      l2_req_data = request_now.data;
      l2_req_mask = request_now.mask;
      l2_req_tag = request_now.tag;
    end else begin
      l2_req_valid = 1'b0;
      l2_req_op = 2'(random64());
      l2_req_slot = 9'(random64());
      l2_req_addr = 40'(random64());
      l2_req_data = random256();
      l2_req_mask = 32'(random64());
      l2_req_tag = random64();
    end
  endfunction

  function automatic void drive_cipher();
    longint upcoming;
    upcoming = edge_count + 1;
    cph_ctr_ready = chance(ctr_ready_percent);
    pad_now = 1'b0;
    if (pad_queue.size() > 0 && pad_queue[0].due <= upcoming) begin
      pad_shown = pad_queue.pop_front();
      pad_now = 1'b1;
    end else if (stray_pads_pending > 0 && entries.size() == 0 && pad_queue.size() == 0) begin
      pad_shown.block = DUMMY_BLOCK;
      pad_shown.data = random256();
      pad_shown.stale = 1'b1;
      pad_now = 1'b1;
      stray_pads_pending--;
    end
    cph_pad_valid = pad_now;
    cph_pad_data = pad_now ? pad_shown.data : {random64(), random64()};
  endfunction

  function automatic void drive_metadata();
    longint upcoming;
    upcoming = edge_count + 1;
    mdc_rd_ready = chance(rd_ready_percent);
    mdc_wb_ready = chance(wb_ready_percent);
    if (!fill_shown && fill_queue.size() > 0 && fill_queue[0].due <= upcoming && !chance(fill_gap_percent))
      fill_shown = 1'b1;
    mdc_fill_valid = fill_shown;
    mdc_fill_data = fill_shown ? fill_queue[0].data : {random64(), random64()};
  endfunction

  function automatic void drive_axi();
    if (!rst_cfg_n) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      return;
    end
    if (axi_busy && axi_command.write) begin
      if (axi_address_wait > 0)
        axi_address_wait--;
      if (axi_data_wait > 0)
        axi_data_wait--;
      s_axi_awvalid = !axi_address_done && axi_address_wait == 0;
      s_axi_awaddr = axi_command.address;
      s_axi_wvalid = !axi_data_done && axi_data_wait == 0;
      s_axi_wdata = axi_command.data;
      s_axi_wstrb = axi_command.strobe;
      s_axi_bready = chance(axi_bready_percent);
      s_axi_arvalid = 1'b0;
      s_axi_rready = chance(50);
    end else if (axi_busy) begin
      s_axi_arvalid = !axi_address_done;
      s_axi_araddr = axi_command.address;
      s_axi_rready = axi_address_done ? chance(axi_rready_percent) : chance(50);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = chance(50);
    end else begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = chance(50);
      s_axi_rready = chance(50);
      s_axi_awaddr = 12'(random64());
      s_axi_araddr = 12'(random64());
      s_axi_wdata = 32'(random64());
      s_axi_wstrb = 4'(random64());
    end
  endfunction

  // a request, a stray pad and a stray fill in the first cycle after a core reset ends
  function automatic void release_injection();
    request_t request;
    fill_t fill;
    pad_t pad;
    if (!request_shown && pick_fill(request)) begin
      request_now = request;
      request_prepare(request_now);
      request_shown = 1'b1;
    end
    pad.due = edge_count + 1;
    pad.block = DUMMY_BLOCK;
    pad.data = {random64(), random64()};
    pad.stale = 1'b1;
    pad_queue.push_back(pad);
    fill.due = edge_count + 1;
    fill.data = {random64(), random64()};
    fill.answer = 1'b0;
    fill.stale = 1'b0;
    fill_queue.push_back(fill);
  endfunction

  function automatic void drive_all();
    bit core_was_low;
    core_was_low = !rst_core_n;
    drive_resets();
    if (core_was_low && rst_core_n && inject_on_release && checks_on)
      release_injection();
    drive_request();
    drive_cipher();
    drive_metadata();
    drive_axi();
  endfunction

  // the clock process does all per-cycle work, so that scripts only wait for its event. Scripts run
  // at the falling edge, a picosecond before the inputs for the next rising edge are driven
  event   falling;
  bit     clock_running = 1'b0;

  initial begin : clock
    wait (clock_running);
    forever begin
      #0.001;
      drive_all();
      #(real'(low_ps - SAMPLE_AHEAD_PS - 1) / 1000.0);
      sample_all();
      #(real'(SAMPLE_AHEAD_PS) / 1000.0);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      edge_count++;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
      if (edge_count > cycle_limit) begin
        $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, edge_count);
        $finish;
      end
      -> falling;
    end
  end

  task automatic cycle();
    @(falling);
  endtask

  task automatic run(input int cycles);
    repeat (cycles)
      cycle();
  endtask

  // register access

  task automatic axi_start(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    while (axi_busy)
      cycle();
    for (int number = 0; number < 9; number++)
      count_at_start[number] = count_high[number];
    axi_command.write = write;
    axi_command.address = address;
    axi_command.data = data;
    axi_command.strobe = strobe;
    axi_address_wait = 0;
    axi_data_wait = 0;
    if (write && chance(30)) begin
      if (chance(50))
        axi_address_wait = int'(between(1, 3));
      else
        axi_data_wait = int'(between(1, 3));
    end
    axi_address_done = 1'b0;
    axi_data_done = 1'b0;
    axi_done = 1'b0;
    axi_aborted = 1'b0;
    axi_busy = 1'b1;
  endtask

  task automatic axi_finish(output logic [1:0] response, output logic [31:0] data, output bit aborted);
    int waited;
    waited = 0;
    while (!axi_done) begin
      cycle();
      waited++;
      if (waited == 400) begin
        error($sformatf("AXI %s of %h got no response", axi_command.write ? "write" : "read", axi_command.address));
        axi_busy = 1'b0;
        axi_done = 1'b1;
        axi_aborted = 1'b1;
      end
    end
    response = axi_response;
    data = axi_read_data;
    aborted = axi_aborted;
  endtask

  task automatic do_axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    logic [31:0] unused;
    bit aborted;
    axi_start(1'b1, address, data, strobe);
    axi_finish(response, unused, aborted);
    if (!aborted && response != expected)
      error($sformatf("AXI write of %h to %h answered %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic do_axi_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit aborted;
    axi_start(1'b0, address, 32'h0, 4'h0);
    axi_finish(response, data, aborted);
    if (!aborted && response != RESP_OKAY)
      error($sformatf("AXI read of %h answered %0d", address, response));
  endtask

  task automatic do_expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] care, input string what);
    logic [31:0] data;
    do_axi_read(address, data);
    if ((data & care) != (expected & care))
      error($sformatf("%s: register %h reads %h, expected %h (bits %h)", what, address, data, expected, care));
  endtask

  task automatic do_write_keys(input logic [255:0] powers, input logic [1:0] expected);
    for (int k = 0; k < 4; k++) begin
      do_axi_write(REG_KEY + 12'(8 * k), powers[64*k +: 32], 4'hf, expected);
      do_axi_write(REG_KEY + 12'(8 * k + 4), powers[64*k + 32 +: 32], 4'hf, expected);
    end
    if (expected == RESP_OKAY)
      key_model = powers;
  endtask

  task automatic do_enable(input bit on);
    do_axi_write(REG_CONTROL, {31'b0, on}, 4'hf, RESP_OKAY);
  endtask

  task automatic do_wait_status(input int bit_number, input bit value, input int limit, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      do_axi_read(REG_STATUS, status);
      if (status[bit_number] == value)
        break;
      polls++;
      if (polls * 6 > limit) begin
        error($sformatf("%s: STATUS bit %0d still %0d", what, bit_number, status[bit_number]));
        break;
      end
      run(4);
    end
  endtask

  // draining and event counters

  function automatic bit outstanding();
    return request_shown || request_queue.size() > 0 || entries.size() > 0 || pad_queue.size() > 0
        || fill_queue.size() > 0 || expected_reads.size() > 0 || expected_writebacks.size() > 0
        || (walk_enabled && walk_active);
  endfunction

  task automatic do_drain(input int limit, input string what);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while (outstanding() && waited < limit) begin
      cycle();
      waited++;
    end
    if (outstanding())
      error($sformatf("%s: not drained after %0d cycles (request %0d, queued %0d, entries %0d with %0d blocks and %0d pads, pads %0d, fills %0d, reads %0d, write-backs %0d)",
                      what, limit, request_shown, request_queue.size(), entries.size(), blocks_given, pads_given,
                      pad_queue.size(), fill_queue.size(), expected_reads.size(), expected_writebacks.size()));
    run(4);
  endtask

  task automatic do_check_counters(input string what);
    logic [31:0] value;
    logic [31:0] status;
    for (int number = 0; number < 9; number++) begin
      do_axi_read(REG_COUNTER + 12'(4 * number), value);
      if (longint'(value) < count_low[number] || longint'(value) > count_high[number])
        error($sformatf("%s: COUNTER_%0d reads %0d, expected %0d to %0d", what, number, value, count_low[number], count_high[number]));
    end
    do_axi_read(REG_STATUS, status);
    if (!status[STATUS_IDLE])
      error($sformatf("%s: STATUS reads %h, not idle after the traffic drained", what, status));
    if (status[STATUS_SWEEP])
      error($sformatf("%s: STATUS reads %h, sweep busy", what, status));
    if (status[STATUS_REKEY] != rekey_open)
      error($sformatf("%s: STATUS rekey open reads %0d, expected %0d", what, status[STATUS_REKEY], rekey_open));
    if (status[31:5] != '0 || status[STATUS_COLD])
      error($sformatf("%s: STATUS reads %h", what, status));
    if (exhausted_seen && !status[STATUS_EXHAUSTED])
      error($sformatf("%s: STATUS does not show the exhausted major counter", what));
    if (!exhausted_maybe && status[STATUS_EXHAUSTED])
      error($sformatf("%s: STATUS shows an exhausted major counter that never occurred", what));
    // after a rekey closes the mask reads zero and the region registers keep the last region
    do_expect_read(REG_REKEY_REGION_LO, rekey_region[31:0], 32'hffffffff, what);
    do_expect_read(REG_REKEY_REGION_HI, {28'b0, rekey_region[35:32]}, 32'hffffffff, what);
    do_expect_read(REG_REKEY_MASK, {16'b0, rekey_mask}, 32'hffffffff, what);
  endtask

  task automatic do_clear_counters();
    do_axi_write(REG_COMMAND, 32'h1, 4'hf, RESP_OKAY);
    run(4);
  endtask

  // reset scheduling and recovery

  // the pin is low from delay edges after the next one, for length edges
  task automatic schedule_core_reset(input int delay, input int length);
    core_reset_start = edge_count + 1 + delay;
    core_reset_end = core_reset_start + length;
    episode_cold = 1'b0;
    core_flushed = 1'b0;
    resets_applied++;
  endtask

  task automatic schedule_cfg_reset(input int delay, input int length_cfg_cycles);
    cfg_resets_applied++;
    cfg_reset_start = edge_count + 1 + delay;
    cfg_reset_end = cfg_reset_start + 2 * length_cfg_cycles;
  endtask

  task automatic align_phase(input bit cfg_rises_next);
    // afterwards the next edge raises clk_cfg exactly when cfg_rises_next is set
    if ((clk_cfg == 1'b0) != cfg_rises_next)
      cycle();
  endtask

  function automatic void undo_lookup(input lookup_t record);
    if (record.evict) begin
      if (record.had_state)
        counter_state[record.region] = record.previous;
      else
        counter_state.delete(record.region);
    end
    rekey_open = record.rekey_open;
    rekey_region = record.rekey_region;
    rekey_major = record.rekey_major;
    rekey_minors = record.rekey_minors;
    rekey_mask = record.rekey_mask;
  endfunction

  // after a warm sweep every dirty entry is in the metadata store. Lookups that had no counter block
  // yet may or may not have bumped their counters, so the longest prefix of them that matches is taken
  function automatic void resolve_warm(input string what);
    int chosen;
    int reported;
    bit matched;
    warm_pending = 1'b0;
    chosen = -1;
    for (int depth = lookups.size(); depth >= 0; depth--) begin
      if (depth < lookups.size())
        undo_lookup(lookups[depth]);
      matched = 1'b1;
      foreach (counter_state[region])
        if (stored_counters(region) != counter_state[region]) begin
          matched = 1'b0;
          break;
        end
      if (matched) begin
        chosen = depth;
        break;
      end
    end
    if (chosen < 0) begin
      error($sformatf("%s: counters in the metadata store after the warm sweep match no prefix of the %0d lookups in flight",
                      what, lookups.size()));
      reported = 0;
      foreach (counter_state[region])
        if (stored_counters(region) != counter_state[region]) begin
          if (reported < 4)
            error($sformatf("%s: region %h stored major %h minors %h, reference major %h minors %h", what, region,
                            stored_counters(region).major, stored_counters(region).minors,
                            counter_state[region].major, counter_state[region].minors));
          reported++;
          counter_state[region] = stored_counters(region);
        end
    end
    lookups.delete();
    if (rekey_read_valid && (rekey_read_open != rekey_open
        || (rekey_open && (rekey_read_region != rekey_region || rekey_read_mask != rekey_mask))))
      error($sformatf("%s: rekey register after the warm reset reads open %0d region %h mask %h, expected open %0d region %h mask %h",
                      what, rekey_read_open, rekey_read_region, rekey_read_mask, rekey_open, rekey_region, rekey_mask));
    rekey_read_valid = 1'b0;
    if (rekey_open && walk_enabled) begin
      walk_active = 1'b1;
      walk_region = rekey_region;
      walk_left = rekey_mask;
    end else if (!rekey_open) begin
      walk_active = 1'b0;
    end
  endfunction

  // after a core reset the bench waits for the sweep, then lines the reference up with what the engine kept
  task automatic do_recover_core(input string what);
    logic [31:0] status;
    logic [31:0] region_low;
    logic [31:0] region_high;
    logic [31:0] mask_value;
    while (core_reset_end > edge_count + 1 || cfg_reset_end > edge_count + 1)
      cycle();
    do_axi_read(REG_STATUS, status);
    if (edge_count < core_reset_end + SWEEP_ROWS - 16) begin
      if (!status[STATUS_SWEEP])
        error($sformatf("%s: STATUS reads %h %0d cycles after the reset, sweep busy not set", what, status, edge_count - core_reset_end));
      if (status[STATUS_COLD] != sweep_cold)
        error($sformatf("%s: STATUS cold flag reads %0d after a %s reset", what, status[STATUS_COLD], sweep_cold ? "cold" : "warm"));
      if (status[STATUS_IDLE])
        error($sformatf("%s: STATUS reads idle during the sweep", what));
    end
    if (!sweep_cold) begin
      // the rekey register cannot change during the sweep, because no lookup is made
      do_axi_read(REG_REKEY_REGION_LO, region_low);
      do_axi_read(REG_REKEY_REGION_HI, region_high);
      do_axi_read(REG_REKEY_MASK, mask_value);
      do_axi_read(REG_STATUS, status);
      if (!status[STATUS_SWEEP])
        error($sformatf("%s: sweep over before the rekey register was read", what));
      rekey_read_open = status[STATUS_REKEY];
      rekey_read_region = {region_high[3:0], region_low};
      rekey_read_mask = mask_value[15:0];
      rekey_read_valid = 1'b1;
    end
    do_wait_status(STATUS_SWEEP, 1'b0, 8000, {what, ": sweep after reset"});
    if (sweep_cold) begin
      do_wait_status(STATUS_COLD, 1'b0, 200, {what, ": cold flag after the sweep"});
      sweep_phase = 1'b0;
      sweep_cold = 1'b0;
      warm_pending = 1'b0;
      lookups.delete();
      do_enable(1'b1);
      return;
    end
    if (warm_pending)
      resolve_warm(what);
    sweep_phase = 1'b0;
  endtask


  task automatic do_set_keys(input logic [63:0] h);
    logic [255:0] powers;
    powers = key_powers(h);
    do_drain(3000, "before a key change");
    do_enable(1'b0);
    do_wait_status(STATUS_IDLE, 1'b1, 200, "idle before a key change");
    do_write_keys(powers, RESP_OKAY);
    do_enable(1'b1);
  endtask

  task automatic do_wait_queue();
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || request_shown) && waited < 4000) begin
      cycle();
      waited++;
    end
    if (request_queue.size() > 0 || request_shown)
      error("scripted requests were not accepted");
  endtask

  task automatic do_settle();
    do_wait_queue();
    do_drain(4000, test_name);
  endtask

  // script steps that wait on the engine run in this one process. Verilator copies a task into
  // every caller, so the scripts only post a step here and wait for it to finish
  typedef enum int {
    STEP_WRITE,
    STEP_READ,
    STEP_EXPECT,
    STEP_WAIT_STATUS,
    STEP_SET_KEYS,
    STEP_WRITE_KEYS,
    STEP_DRAIN,
    STEP_COUNTERS,
    STEP_CLEAR,
    STEP_RECOVER,
    STEP_SETTLE,
    STEP_WAIT_QUEUE
  } step_kind_t;

  typedef struct {
    step_kind_t   kind;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [3:0]   strobe;
    logic [1:0]   expected;
    logic [31:0]  care;
    logic [255:0] wide;
    int           number;
    bit           value;
    string        what;
  } step_t;

  step_t       step_now;
  bit          step_posted = 1'b0;
  logic [31:0] step_result;

  function automatic step_t new_step(input step_kind_t kind);
    step_t step;
    step.kind = kind;
    step.address = '0;
    step.data = '0;
    step.strobe = 4'hf;
    step.expected = RESP_OKAY;
    step.care = '0;
    step.wide = '0;
    step.number = 0;
    step.value = 1'b0;
    step.what = "";
    return step;
  endfunction

  task automatic perform(input step_t step);
    step_now = step;
    step_posted = 1'b1;
    wait (!step_posted);
  endtask

  initial begin : steps
    forever begin
      wait (step_posted);
      case (step_now.kind)
        STEP_WRITE: do_axi_write(step_now.address, step_now.data, step_now.strobe, step_now.expected);
        STEP_READ: do_axi_read(step_now.address, step_result);
        STEP_EXPECT: do_expect_read(step_now.address, step_now.data, step_now.care, step_now.what);
        STEP_WAIT_STATUS: do_wait_status(step_now.number, step_now.value, int'(step_now.data), step_now.what);
        STEP_SET_KEYS: do_set_keys(step_now.wide[63:0]);
        STEP_WRITE_KEYS: do_write_keys(step_now.wide, step_now.expected);
        STEP_DRAIN: do_drain(step_now.number, step_now.what);
        STEP_COUNTERS: do_check_counters(step_now.what);
        STEP_CLEAR: do_clear_counters();
        STEP_RECOVER: do_recover_core(step_now.what);
        STEP_SETTLE: do_settle();
        STEP_WAIT_QUEUE: do_wait_queue();
        default: error("unknown script step");
      endcase
      step_posted = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    step_t step;
    step = new_step(STEP_WRITE);
    step.address = address;
    step.data = data;
    step.strobe = strobe;
    step.expected = expected;
    perform(step);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    step_t step;
    step = new_step(STEP_READ);
    step.address = address;
    perform(step);
    data = step_result;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] care, input string what);
    step_t step;
    step = new_step(STEP_EXPECT);
    step.address = address;
    step.data = expected;
    step.care = care;
    step.what = what;
    perform(step);
  endtask

  task automatic enable(input bit on);
    axi_write(REG_CONTROL, {31'b0, on}, 4'hf, RESP_OKAY);
  endtask

  task automatic wait_status(input int bit_number, input bit value, input int limit, input string what);
    step_t step;
    step = new_step(STEP_WAIT_STATUS);
    step.number = bit_number;
    step.value = value;
    step.data = 32'(limit);
    step.what = what;
    perform(step);
  endtask

  task automatic set_keys(input logic [63:0] h);
    step_t step;
    step = new_step(STEP_SET_KEYS);
    step.wide = 256'(h);
    perform(step);
  endtask

  task automatic write_keys(input logic [255:0] powers, input logic [1:0] expected);
    step_t step;
    step = new_step(STEP_WRITE_KEYS);
    step.wide = powers;
    step.expected = expected;
    perform(step);
  endtask

  task automatic drain(input int limit, input string what);
    step_t step;
    step = new_step(STEP_DRAIN);
    step.number = limit;
    step.what = what;
    perform(step);
  endtask

  task automatic check_counters(input string what);
    step_t step;
    step = new_step(STEP_COUNTERS);
    step.what = what;
    perform(step);
  endtask

  task automatic clear_counters();
    perform(new_step(STEP_CLEAR));
  endtask

  task automatic recover_core(input string what);
    step_t step;
    step = new_step(STEP_RECOVER);
    step.what = what;
    perform(step);
  endtask

  task automatic settle();
    perform(new_step(STEP_SETTLE));
  endtask

  task automatic wait_queue();
    perform(new_step(STEP_WAIT_QUEUE));
  endtask

  task automatic recover_cfg(input string what);
    while (cfg_reset_end > edge_count + 1 || cfg_in_reset)
      cycle();
  endtask

  `include "mie_tb_tests.svh"

  // counter clear against events on the edges around it

  // the COMMAND write is first offered delay + 1 edges ahead, on a clk_cfg edge, so that its
  // handshake edge is known before the events are placed. delay must be even
  task automatic start_clear(input int delay, output longint handshake);
    while (axi_busy)
      cycle();
    align_phase(1'b1);
    axi_start(1'b1, REG_COMMAND, 32'h1, 4'hf);
    axi_address_wait = delay + 1;
    axi_data_wait = delay + 1;
    handshake = edge_count + delay + 3;
  endtask

  task automatic finish_clear(input longint handshake, input string what);
    logic [1:0] response;
    logic [31:0] data;
    bit aborted;
    axi_finish(response, data, aborted);
    if (aborted || response != RESP_OKAY)
      error($sformatf("%s: COMMAND write answered %0d", what, response));
    if (clear_edge != handshake)
      error($sformatf("%s: COMMAND handshake at edge %0d, planned for %0d", what, clear_edge, handshake));
  endtask

  function automatic void place_stray_pad(input longint due);
    pad_t pad;
    pad.due = due;
    pad.block = DUMMY_BLOCK;
    pad.data = {random64(), random64()};
    pad.stale = 1'b1;
    pad_queue.push_back(pad);
  endfunction

  function automatic void place_stray_fill(input longint due);
    fill_t fill;
    fill.due = due;
    fill.data = {random64(), random64()};
    fill.answer = 1'b0;
    fill.stale = 1'b0;
    fill_queue.push_back(fill);
  endfunction

  task automatic expect_count(input int number, input longint expected, input string what);
    logic [31:0] value;
    axi_read(REG_COUNTER + 12'(4 * number), value);
    if (longint'(value) != expected)
      error($sformatf("%s: COUNTER_%0d reads %0d, expected %0d", what, number, value, expected));
  endtask

  // an op 3 request, a stray pad and a stray fill, each counted at edge c + offset
  task automatic clear_against_strays(input int offset);
    request_t request;
    longint handshake;
    longint request_edge;
    longint fill_edge;
    longint accepted;
    int fills;
    string what;
    what = $sformatf("events counted at clear handshake + %0d", offset);

    // earlier events, which the clear must remove
    request = blank_request();
    queue(request, 0);
    place_stray_pad(edge_count + 1);
    place_stray_fill(edge_count + 1);
    run(12);

    start_clear(4, handshake);
    request_edge = handshake + offset - 1;
    fill_edge = handshake + offset - 2;
    queue(blank_request(), int'(request_edge - edge_count - 1));
    place_stray_pad(fill_edge);
    place_stray_fill(fill_edge);

    accepted = requests_accepted;
    fills = fill_queue.size();
    while (edge_count < handshake + 6) begin
      cycle();
      if (requests_accepted != accepted && edge_count != request_edge)
        error($sformatf("%s: op 3 request taken at edge %0d, placed for %0d", what, edge_count, request_edge));
      if (fill_queue.size() != fills && edge_count != fill_edge)
        error($sformatf("%s: stray fill taken at edge %0d, placed for %0d", what, edge_count, fill_edge));
      accepted = requests_accepted;
      fills = fill_queue.size();
    end
    finish_clear(handshake, what);

    expect_count(COUNT_FILL_DROP, offset >= 2, what);
    expect_count(COUNT_PAD_DROP, offset >= 2, what);
    expect_count(COUNT_PROTOCOL, offset >= 2, what);
  endtask

  // a fill-verify whose response is counted at edge c + offset
  task automatic clear_against_response(input int offset);
    longint handshake;
    longint block_edge;
    longint pad_edge;
    logic [31:0] passed;
    logic [31:0] failed;
    int waited;
    int latency_low;
    int latency_high;
    string what;
    what = $sformatf("fill-verify response counted at clear handshake + %0d", offset);

    // the pad is first planned 24 edges after the counter block and then moved
    latency_low = pad_latency_low;
    latency_high = pad_latency_high;
    pad_latency_low = 24;
    pad_latency_high = 24;
    queue(fill_request(empty_slot(1), free_sector()), 0);
    waited = 0;
    while (pad_queue.size() == 0 && waited < 400) begin
      cycle();
      waited++;
    end
    pad_latency_low = latency_low;
    pad_latency_high = latency_high;
    if (pad_queue.size() == 0) begin
      error($sformatf("%s: no counter block", what));
      return;
    end
    block_edge = pad_queue[0].due - 24;

    start_clear(8, handshake);
    pad_edge = handshake + offset - 2;
    if (pad_edge < block_edge + 8 || pad_edge > block_edge + 24)
      error($sformatf("%s: pad at edge %0d is outside 8 to 24 cycles after the block at edge %0d", what, pad_edge, block_edge));
    pad_queue[0].due = pad_edge;
    pad_last_due = pad_edge;
    while (edge_count < handshake + 6)
      cycle();
    finish_clear(handshake, what);

    axi_read(REG_COUNTER + 12'(4 * COUNT_FILL_PASS), passed);
    axi_read(REG_COUNTER + 12'(4 * COUNT_FILL_FAIL), failed);
    if (longint'(passed) + longint'(failed) != longint'(offset >= 2))
      error($sformatf("%s: COUNTER_0 and COUNTER_1 read %0d and %0d, expected a sum of %0d", what, passed, failed, offset >= 2));
  endtask

  // a stray pad and a stray fill at an edge around the start of a core reset. Edge start + 1 is the last
  // edge whose inputs meet the logic out of reset, so a pad there is counted, and a fill is taken and
  // counted once whether it meets the logic before the reset or waits through it
  task automatic reset_against_strays(input int offset);
    logic [31:0] pads_before;
    logic [31:0] fills_before;
    longint due;
    string what;
    what = $sformatf("stray pad and fill at core reset start + %0d", offset + 1);
    traffic_on = 1'b0;
    inject_on_release = 1'b0;
    settle();
    axi_read(REG_COUNTER + 12'(4 * COUNT_PAD_DROP), pads_before);
    axi_read(REG_COUNTER + 12'(4 * COUNT_FILL_DROP), fills_before);
    schedule_core_reset(8, RESET_CORE_MIN);
    due = core_reset_start + 1 + offset;
    place_stray_pad(due);
    place_stray_fill(due);
    recover_core(what);
    settle();
    expect_count(COUNT_PAD_DROP, longint'(pads_before) + longint'(offset <= 0), what);
    expect_count(COUNT_FILL_DROP, longint'(fills_before) + 1, what);
  endtask

  task automatic test_reset_edges();
    for (int offset = -2; offset <= 1; offset++)
      reset_against_strays(offset);
    check_counters("reset edges");
  endtask

  task automatic test_clear_edges();
    for (int offset = -1; offset <= 3; offset++)
      clear_against_strays(offset);
    for (int offset = 1; offset <= 2; offset++)
      clear_against_response(offset);
    check_counters("clear edges");
  endtask

  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin : bench
    int unsigned seed;
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.889;
    period_ps = int'(period * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    source = new(64'(seed) ^ 64'h6d69652d62656e63);
    clock_running = 1'b1;
    bench_setup();
    if (test_name inside {"workload", "directed", "rekey", "miss", "random", "reset_core", "reset_cfg", "reset_cold", "regs"}) begin
      test_started = 1'b1;
      wait (test_finished);
      if (test_name == "regs")
        test_clear_edges();
      if (test_name == "reset_core")
        test_reset_edges();
    end else begin
      error($sformatf("unknown test %s", test_name));
    end
    finish_bench();
  end

endmodule
