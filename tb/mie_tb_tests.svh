  // setup

  function automatic void traffic_defaults();
    traffic_on = 1'b0;
    weight_fill = 1;
    weight_partial = 2;
    weight_evict = 1;
    weight_invalid = 0;
    idle_percent = 0;
    bad_tag_percent = 0;
    avoid_wrap = 1'b0;
    walk_enabled = 1'b1;
    strict_l2 = 1'b1;
    pattern_mix = 1'b0;
    pattern_step = 3;
    slot_tries = 12;
    sector_tries = 16;
    slot_low = 0;
    slot_high = 511;
    pad_latency_low = 8;
    pad_latency_high = 24;
    ctr_ready_percent = 100;
    rd_ready_percent = 100;
    wb_ready_percent = 100;
    fill_latency_low = 4;
    fill_latency_high = 24;
    fill_gap_percent = 0;
    long_fill_latency = 0;
    axi_bready_percent = 100;
    axi_rready_percent = 100;
  endfunction

  function automatic logic [35:0] region_at(input int index, input int tag);
    return {27'(tag) ^ 27'h5a5a5a5, 9'(index)};
  endfunction

  // regions with distinct cache indices, so that every lookup after the first hits
  function automatic void pool_distinct(input int count, input int tag);
    pool_regions.delete();
    for (int i = 0; i < count; i++)
      pool_regions.push_back(region_at((i * 37 + 5) % 512, tag + i));
  endfunction

  // several regions on each of a few indices, so that lookups miss and evict dirty entries
  function automatic void pool_colliding(input int indices, input int per_index, input int tag);
    pool_regions.delete();
    for (int i = 0; i < indices; i++)
      for (int j = 0; j < per_index; j++)
        pool_regions.push_back(region_at((i * 91 + 11) % 512, tag + 16 * i + j));
  endfunction

  task automatic bench_setup();
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    l2_req_valid = 1'b0;
    l2_req_op = '0;
    l2_req_slot = '0;
    l2_req_addr = '0;
    l2_req_data = '0;
    l2_req_mask = '0;
    l2_req_tag = '0;
    cph_ctr_ready = 1'b0;
    cph_pad_valid = 1'b0;
    cph_pad_data = '0;
    mdc_rd_ready = 1'b0;
    mdc_fill_valid = 1'b0;
    mdc_fill_data = '0;
    mdc_wb_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    edge_count = 0;
    next_edge = 0;
    errors = 0;
    checks_on = 1'b0;
    clear_edge = -100;
    cycle_limit = 60000;
    epoch = random64();
    key_model = '0;
    for (int slot = 0; slot < 512; slot++) begin
      accumulator[slot] = '0;
      slot_state[slot] = SLOT_EMPTY;
      slot_reserved[slot] = 1'b0;
      slot_address[slot] = '0;
      slot_data[slot] = '0;
    end
    for (int index = 0; index < 512; index++) begin
      directory_valid[index] = 1'b0;
      directory_dirty[index] = 1'b0;
      directory_region[index] = '0;
    end
    rekey_open = 1'b0;
    rekey_region = '0;
    rekey_major = '0;
    rekey_minors = '0;
    rekey_mask = '0;
    exhausted_seen = 1'b0;
    exhausted_maybe = 1'b0;
    for (int number = 0; number < 9; number++) begin
      count_low[number] = 0;
      count_high[number] = 0;
    end
    blocks_given = 0;
    pads_given = 0;
    writebacks_pushed = 0;
    writebacks_done = 0;
    request_shown = 1'b0;
    requests_accepted = 0;
    sectors_accepted = 0;
    walk_active = 1'b0;
    walk_region = '0;
    walk_left = '0;
    walk_fills = 0;
    walk_fills_failed = 0;
    responses_seen = 0;
    fills_failed_seen = 0;
    retries_seen = 0;
    rekeys_seen = 0;
    exhausted_seen_count = 0;
    result_latency_max = 0;
    ready_low_edges = 0;
    kat_checked = 0;
    pad_last_due = 0;
    pad_now = 1'b0;
    stray_pads_pending = 0;
    fill_shown = 1'b0;
    reads_seen = 0;
    writebacks_seen = 0;
    axi_busy = 1'b0;
    axi_done = 1'b0;
    axi_aborted = 1'b0;
    axi_address_done = 1'b0;
    axi_data_done = 1'b0;
    axi_response = '0;
    axi_read_data = '0;
    control_enable = 1'b0;
    control_changed_edge = 0;
    core_pins = '0;
    cfg_pins = '0;
    core_in_reset = 1'b1;
    cfg_in_reset = 1'b1;
    cfg_was_in_reset = 1'b1;
    axi_write_offered = 1'b0;
    axi_read_offered = 1'b0;
    axi_write_pending = 1'b0;
    axi_read_pending = 1'b0;
    axi_write_answer_due = 1'b0;
    axi_read_answer_due = 1'b0;
    for (int number = 0; number < 9; number++)
      count_low_frozen[number] = 1'b0;
    episode_cold = 1'b0;
    core_flushed = 1'b0;
    cfg_flushed = 1'b0;
    sweep_phase = 1'b0;
    sweep_cold = 1'b0;
    warm_pending = 1'b0;
    rekey_read_valid = 1'b0;
    core_released_edge = 0;
    fills_waiting_sweep = 0;
    core_reset_edges = 0;
    resets_applied = 0;
    cfg_resets_applied = 0;
    inject_on_release = 1'b0;
    traffic_defaults();

    // power-on with both resets together, longer than either minimum
    core_reset_start = 1;
    core_reset_end = 1 + 2 * RESET_CORE_MIN;
    cfg_reset_start = 1;
    cfg_reset_end = 1 + 2 * RESET_CORE_MIN;
    run(6);
    checks_on = 1'b1;
    recover_core("power-on");
    set_keys(random64() | 64'h1);
  endtask

  task automatic finish_bench();
    run(8);
    $display("FIGURE cycles %0d", edge_count);
    $display("summary: %0d requests, %0d responses, %0d failed fills, %0d retries, %0d rekeys, %0d exhausted, %0d metadata reads, %0d write-backs, worst result latency %0d, %0d known-answer results, %0d core and %0d configuration resets, core reset %0d of %0d cycles",
             requests_accepted, responses_seen, fills_failed_seen, retries_seen, rekeys_seen, exhausted_seen_count,
             reads_seen, writebacks_seen, result_latency_max, kat_checked, resets_applied, cfg_resets_applied, core_reset_edges, edge_count);
    if (2 * core_reset_edges >= edge_count)
      error("the core reset was applied for half of the run or more");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // scripted requests

  task automatic queue(input request_t request, input int gap);
    request.gap = gap;
    request_queue.push_back(request);
  endtask

  // a fill of the sector into a free slot of the bank, unless a slot holds it already
  task automatic hold_sector(input logic [39:0] address, input int bank, output int slot);
    slot = -1;
    if (sector_slot.exists(address)) begin
      slot = sector_slot[address];
      return;
    end
    for (int i = 0; i < 128; i++) begin
      int candidate;
      candidate = 128 * bank + (i * 29 + int'(address[7:0])) % 128;
      if (slot_state[candidate] == SLOT_EMPTY && !slot_reserved[candidate]) begin
        slot = candidate;
        break;
      end
    end
    if (slot < 0) begin
      error("no free slot for a scripted fill");
      return;
    end
    slot_reserved[slot] = 1'b1;
    queue(fill_request(slot, address), 0);
  endtask

  // a free slot for a fill that the script queues at once
  function automatic int empty_slot(input int bank);
    for (int i = 0; i < 128; i++)
      if (slot_state[128 * bank + i] == SLOT_EMPTY && !slot_reserved[128 * bank + i]) begin
        slot_reserved[128 * bank + i] = 1'b1;
        return 128 * bank + i;
      end
    error($sformatf("no empty slot in bank %0d", bank));
    return 128 * bank;
  endfunction

  // known-answer cases

  localparam logic [255:0] UNREAD = {64{4'hd}};

  task automatic check_gf_cases();
    logic [63:0] words [0:191];
    for (int i = 0; i < 192; i++)
      words[i] = UNREAD[63:0];
    $readmemh("tests/cases/gf_mul.hex", words);
    for (int i = 0; i < 192; i += 3) begin
      if (words[i + 2] == UNREAD[63:0])
        error($sformatf("tests/cases/gf_mul.hex ends before product %0d of 64", i / 3));
      else if (gf_mul(words[i], words[i + 1]) != words[i + 2])
        error($sformatf("bench GF product of %h and %h disagrees with tests/cases/gf_mul.hex", words[i], words[i + 1]));
    end
  endtask

  task automatic run_hash_cases();
    logic [255:0] words [0:127];
    logic [63:0]  h;
    logic [63:0]  current;
    int           slot;
    logic [39:0]  address;
    for (int i = 0; i < 128; i++)
      words[i] = UNREAD;
    $readmemh("tests/cases/sector_hash.hex", words);
    current = '0;
    for (int i = 0; i < 128; i += 4) begin
      if (words[i + 3] == UNREAD) begin
        error($sformatf("tests/cases/sector_hash.hex ends before case %0d of 32", i / 4));
        break;
      end
      h = words[i][63:0];
      if (sector_hash(key_powers(h), words[i + 1] & expand_mask(words[i + 2][31:0])) != words[i + 3][63:0])
        error($sformatf("bench sector hash of case %0d disagrees with tests/cases/sector_hash.hex", i / 4));
      if (h != current || i == 0) begin
        settle();
        set_keys(h);
        current = h;
      end
      // each case enters the engine as a partial write under its own key
      address = {region_at(300 + i, 4000 + i), 4'(i / 4)};
      hold_sector(address, (i / 4) % 4, slot);
      wait_queue();
      queue(partial_request(slot, words[i + 1], words[i + 2][31:0]), 0);
      queue(evict_request(slot), 0);
    end
    settle();
  endtask

  task automatic run_tag_cases();
    logic [255:0] words [0:1279];
    kat_t kat;
    int expected_results;
    request_t request;
    for (int i = 0; i < 1280; i++)
      words[i] = UNREAD;
    $readmemh("tests/cases/tags.hex", words);
    kat_records.delete();
    for (int i = 0; i < 1280; i += 10) begin
      if (words[i] == UNREAD) begin
        error("tests/cases/tags.hex has no end record");
        return;
      end
      kat.op = words[i][3:0];
      if (kat.op == 4'hf)
        break;
      kat.slot = words[i + 1][8:0];
      kat.address = words[i + 2][39:0];
      kat.data = words[i + 3];
      kat.mask = words[i + 4][31:0];
      kat.tag = words[i + 5][63:0];
      kat.pad = words[i + 6][127:0];
      kat.flags = words[i + 7][7:0];
      kat.block = words[i + 8][127:0];
      kat.response_tag = words[i + 9][63:0];
      kat_records.push_back(kat);
    end
    if (kat_records.size() == 0 || kat_records[0].op != 4'h4) begin
      error("tests/cases/tags.hex has no key load at its start");
      return;
    end

    settle();
    enable(1'b0);
    drain(3000, "before the known-answer keys");
    wait_status(STATUS_IDLE, 1'b1, 200, "idle before the known-answer keys");
    write_keys(kat_records[0].data, RESP_OKAY);
    enable(1'b1);

    strict_l2 = 1'b0;
    walk_enabled = 1'b0;
    expected_results = 0;
    for (int i = 1; i < kat_records.size(); i++) begin
      kat = kat_records[i];
      if (kat.op == 4'h5) begin
        metadata_store[kat.address[39:4]] = kat.data[127:0];
        continue;
      end
      if (kat.flags[0])
        pad_override[kat.block] = kat.pad;
      if (kat.flags[1])
        expected_results++;
      request = blank_request();
      request.op = kat.op[1:0];
      request.slot = kat.slot;
      request.address = kat.address;
      request.data = kat.data;
      request.mask = kat.mask;
      request.tag = kat.tag;
      request.kat = i;
      queue(request, int'(below(3)));
    end
    settle();
    if (kat_checked != expected_results)
      error($sformatf("known-answer sequence gave %0d checked results, expected %0d", kat_checked, expected_results));
    check_counters("after the known-answer sequence");
    strict_l2 = 1'b1;
    walk_enabled = 1'b1;
  endtask

  // cold restart between scripted parts

  task automatic cold_restart(input string what);
    drain(3000, what);
    schedule_core_reset(0, RESET_CORE_MIN);
    schedule_cfg_reset(0, RESET_CORE_MIN / 2);
    recover_core(what);
    pad_override.delete();
    set_keys(random64() | 64'h1);
  endtask

  // a held slot with no request offered or in flight for it
  function automatic int quiet_slot();
    bit busy;
    for (int s = slot_low; s <= slot_high; s++) begin
      if (slot_state[s] != SLOT_HELD || (request_shown && int'(request_now.slot) == s))
        continue;
      busy = 1'b0;
      foreach (entries[i])
        if (int'(entries[i].slot) == s)
          busy = 1'b1;
      if (!busy)
        return s;
    end
    return -1;
  endfunction

  function automatic logic [39:0] free_sector();
    foreach (pool_regions[i])
      for (int k = 0; k < 16; k++)
        if (sector_free({pool_regions[i], 4'(k)}))
          return {pool_regions[i], 4'(k)};
    error("no free sector in the pool");
    return '0;
  endfunction

  function automatic void push_bad_fill(input logic [127:0] data);
    fill_t fill;
    fill.due = edge_count + 1;
    fill.data = data;
    fill.answer = 1'b0;
    fill.stale = 1'b0;
    if (fill_shown)
      fill_queue.insert(1, fill);
    else
      fill_queue.push_front(fill);
  endfunction

  function automatic void preset_region(input logic [35:0] region, input logic [34:0] major, input logic [63:0] minors);
    counters_t preset;
    preset.major = major;
    preset.minors = minors;
    metadata_store[region] = entry_of(1'b0, region, preset);
  endfunction

  // sustained workload

  task automatic test_workload();
    longint start_edge;
    longint start_sectors;
    longint start_reads;
    longint rate;
    logic [31:0] config_value;
    int lanes;

    cycle_limit = 20000;
    pool_distinct(64, 100);
    avoid_wrap = 1'b1;

    // the lane count scales the required rate
    axi_read(REG_CONFIG, config_value);
    lanes = int'(config_value[2:0]);
    if (config_value[31:3] != '0 || !(lanes inside {3, 4})) begin
      error($sformatf("CONFIG reads %h, expected 3 or 4 lanes", config_value));
      lanes = 4;
    end

    // one sector of every region first, so that the measured phase only hits
    foreach (pool_regions[i])
      queue(fill_request(i, {pool_regions[i], 4'(i % 16)}), 0);
    settle();
    weight_fill = 1;
    weight_partial = 0;
    weight_evict = 0;
    traffic_on = 1'b1;
    run(200);
    weight_fill = 1;
    weight_partial = 2;
    weight_evict = 1;
    run(400);

    start_edge = edge_count;
    start_sectors = sectors_accepted;
    start_reads = reads_seen;
    pattern_mix = 1'b1;
    run(4000);
    rate = (sectors_accepted - start_sectors) * 1000 / (edge_count - start_edge);
    pattern_mix = 1'b0;
    traffic_on = 1'b0;
    if (reads_seen != start_reads)
      error($sformatf("%0d counter misses in the measured phase, which should only hit", reads_seen - start_reads));
    $display("FIGURE sectors_per_kcycle %0d", rate);
    $display("FIGURE lanes %0d", lanes);
    if (rate * 4 / lanes < 990)
      error($sformatf("sustained rate %0d sectors per 1000 cycles with %0d lanes, %0d scaled to four, at least 990 required",
                      rate, lanes, rate * 4 / lanes));
    // more than lanes / 4 would mean that CONFIG reports too few lanes
    if (rate * 4 > lanes * 1010)
      error($sformatf("sustained rate %0d sectors per 1000 cycles is above what %0d lanes can take", rate, lanes));
    settle();
    check_counters("workload");
  endtask

  // requests that meet

  // an evict of the same slot 1 to 8 cycles after a partial write covers it
  task automatic meet_partial_then_evict();
    int slot;
    int other;
    logic [39:0] address;
    distance_seen = '0;
    for (int distance = 1; distance <= 8; distance++) begin
      for (int variant = 0; variant < 2; variant++) begin
        address = {region_at(20 + distance, 500), 4'(variant)};
        hold_sector(address, (distance + variant) % 4, slot);
        wait_queue();
        queue(partial_request(slot, random256(), random_mask()), 0);
        if (variant == 0) begin
          queue(evict_request(slot), distance - 1);
        end else begin
          // partial writes to another slot of the same bank in between
          hold_sector({region_at(40 + distance, 500), 4'(variant)}, (distance + variant) % 4, other);
          wait_queue();
          queue(partial_request(slot, random256(), random_mask()), 0);
          for (int filler = 1; filler < distance; filler++)
            queue(partial_request(other, random256(), random_mask()), 0);
          queue(evict_request(slot), 0);
          queue(evict_request(other), 0);
        end
        settle();
      end
    end
    if (distance_seen[8:1] != 8'hff)
      error($sformatf("partial write to evict distances covered %b, expected all of 1 to 8", distance_seen[8:1]));
  endtask

  // partial writes to one slot at consecutive edges, after a fill, and to other slots and banks
  task automatic meet_partial_writes();
    int a;
    int b;
    int c;
    int d;
    hold_sector({region_at(60, 501), 4'h1}, 0, a);
    hold_sector({region_at(61, 501), 4'h2}, 0, b);
    hold_sector({region_at(62, 501), 4'h3}, 1, c);
    wait_queue();
    d = (a + 128) % 512;
    if (slot_state[d] == SLOT_EMPTY)
      queue(fill_request(d, {region_at(63, 501), 4'h4}), 0);
    for (int i = 0; i < 3; i++)
      queue(partial_request(a, random256(), random_mask()), 0);
    queue(partial_request(a, random256(), 32'hffffffff), 0);
    queue(partial_request(b, random256(), random_mask()), 0);
    queue(partial_request(a, random256(), random_mask()), 0);
    queue(partial_request(b, random256(), random_mask()), 0);
    queue(partial_request(c, random256(), random_mask()), 0);
    queue(partial_request(a, random256(), random_mask()), 0);
    queue(partial_request(d, random256(), random_mask()), 0);
    queue(partial_request(a, random256(), random_mask()), 0);
    queue(evict_request(a), 0);
    queue(partial_request(b, random256(), random_mask()), 0);
    queue(evict_request(b), 0);
    queue(evict_request(c), 0);
    queue(evict_request(d), 0);
    settle();
    // the evicted slots are filled again at once, then written and evicted back to back
    queue(fill_request(a, {region_at(64, 501), 4'h5}), 0);
    queue(partial_request(a, random256(), random_mask()), 0);
    queue(partial_request(a, random256(), random_mask()), 0);
    queue(evict_request(a), 0);
    queue(fill_request(b, {region_at(65, 501), 4'h6}), 0);
    queue(evict_request(b), 0);
    settle();
  endtask

  // STATUS idle shows that a partial write alone has left the hash path, and so landed, by edge 8
  task automatic lone_partial_writes();
    int slot;
    int checked;
    logic [31:0] status;
    hold_sector({region_at(70, 503), 4'h0}, 1, slot);
    settle();
    checked = 0;
    for (int delay = 4; delay < 12; delay++) begin
      queue(partial_request(slot, random256(), random_mask()), 0);
      wait_queue();
      run(delay);
      axi_read(REG_STATUS, status);
      if (axi_read_edge >= partial_edge[slot] + 9) begin
        checked++;
        if (!status[STATUS_IDLE])
          error($sformatf("partial write taken at edge %0d still in the hash path at edge %0d", partial_edge[slot], axi_read_edge));
      end
    end
    if (checked == 0)
      error("no STATUS read fell after the landing limit of a partial write");
    queue(evict_request(slot), 0);
    settle();
  endtask

  // a fill right after the evict of its sector, two evicts of one region, and a fill and an evict of one region together
  task automatic meet_one_region();
    logic [35:0] region;
    int slot [4];
    request_t request;
    region = region_at(90, 502);
    for (int k = 0; k < 4; k++)
      hold_sector({region, 4'(k)}, k % 4, slot[k]);
    settle();
    queue(evict_request(slot[0]), 0);
    request = fill_request(empty_slot(3), {region, 4'h0});
    request.predicted = 1'b1;
    strict_l2 = 1'b0;
    queue(request, 0);
    queue(evict_request(slot[1]), 0);
    queue(evict_request(slot[2]), 0);
    queue(fill_request(empty_slot(2), {region, 4'h7}), 0);
    queue(evict_request(slot[3]), 0);
    queue(fill_request(empty_slot(1), {region, 4'h8}), 0);
    settle();
    strict_l2 = 1'b1;
    for (int s = 0; s < 512; s++)
      if (slot_state[s] == SLOT_HELD && slot_address[s][39:4] == region)
        queue(evict_request(s), 0);
    settle();
  endtask

  // a miss followed at once by a hit on the other bank, and regions that share an index
  task automatic meet_miss_then_hit();
    int hit_slot;
    int miss_slot;
    int conflict_slot;
    logic [35:0] hit_region;
    logic [35:0] miss_region;
    logic [35:0] conflict_region;
    for (int round = 0; round < 4; round++) begin
      hit_region = region_at(200 + 2 * round + 1, 600 + round);
      miss_region = region_at(200 + 2 * round, 610 + round);
      conflict_region = region_at(200 + 2 * round, 620 + round);
      ctr_ready_percent = round < 2 ? 100 : 50;
      hold_sector({hit_region, 4'h0}, 0, hit_slot);
      hold_sector({miss_region, 4'h1}, 1, miss_slot);
      settle();
      // a dirty entry, then a region with its index that writes it back
      queue(evict_request(miss_slot), 0);
      settle();
      hold_sector({miss_region, 4'h1}, 1, miss_slot);
      hold_sector({conflict_region, 4'h2}, 2, conflict_slot);
      settle();
      if (round % 2 == 0) begin
        queue(evict_request(miss_slot), 0);
        queue(evict_request(hit_slot), 0);
      end else begin
        queue(fill_request(empty_slot(3), {miss_region, 4'h3}), 0);
        queue(evict_request(hit_slot), 0);
        queue(evict_request(miss_slot), 0);
      end
      queue(evict_request(conflict_slot), 0);
      settle();
      for (int s = 0; s < 512; s++)
        if (slot_state[s] == SLOT_HELD && (slot_address[s][39:4] == hit_region
            || slot_address[s][39:4] == miss_region || slot_address[s][39:4] == conflict_region))
          queue(evict_request(s), 0);
      settle();
    end
    ctr_ready_percent = 100;
  endtask

  // a long miss with traffic behind it, so that ready drops once only two pad queue entries are free
  task automatic long_miss(input int latency, input int cycles);
    longint start_ready_low;
    logic [35:0] region;
    int slot;
    pool_distinct(16, 950);
    foreach (pool_regions[i])
      hold_sector({pool_regions[i], 4'h0}, i % 4, slot);
    settle();
    region = region_at(500, 960 + latency);
    long_fill_latency = latency;
    hold_sector({region, 4'h0}, 0, slot);
    wait_queue();
    start_ready_low = ready_low_edges;
    occupancy_max = 0;
    idle_percent = 0;
    weight_fill = 2;
    weight_partial = 2;
    weight_evict = 2;
    traffic_on = 1'b1;
    run(cycles);
    traffic_on = 1'b0;
    settle();
    if (ready_low_edges == start_ready_low)
      error("l2_req_ready never dropped while a long miss held the pad queue");
    $display("long miss: pad queue held up to %0d entries, l2_req_ready low for %0d cycles", occupancy_max, ready_low_edges - start_ready_low);
    if (occupancy_max < QUEUE_ENTRIES - 2)
      error($sformatf("pad queue reached only %0d entries during the long miss", occupancy_max));
    for (int s = 0; s < 512; s++)
      if (slot_state[s] == SLOT_HELD)
        queue(evict_request(s), 0);
    settle();
  endtask

  // a wrap that opens a rekey, a second wrap while it is open, and a wrap at the largest major
  task automatic meet_wraps();
    logic [35:0] opener;
    logic [35:0] second;
    logic [35:0] maximum;
    int opener_slot;
    int second_slot;
    int maximum_slot;
    longint retries_before;
    longint exhausted_before;
    opener = region_at(300, 700);
    second = region_at(301, 701);
    maximum = region_at(302, 702);
    preset_region(opener, 35'd9, 64'hf);
    preset_region(second, 35'd3, 64'hf << 4);
    preset_region(maximum, MAJOR_MAX, 64'hf << 8);
    walk_enabled = 1'b0;
    hold_sector({opener, 4'h0}, 0, opener_slot);
    hold_sector({second, 4'h1}, 1, second_slot);
    hold_sector({maximum, 4'h2}, 2, maximum_slot);
    settle();
    retries_before = retries_seen;
    exhausted_before = exhausted_seen_count;
    queue(evict_request(opener_slot), 0);
    queue(evict_request(second_slot), 0);
    queue(evict_request(maximum_slot), 0);
    settle();
    if (retries_seen != retries_before + 1 || exhausted_seen_count != exhausted_before + 1)
      error("wraps while a rekey was open: expected one retry and one exhausted refusal");
    check_counters("wraps while a rekey is open");
    // the L2 slice walks the region, then the refused evict succeeds and opens its own rekey
    walk_enabled = 1'b1;
    settle();
    queue(evict_request(second_slot), 0);
    settle();
    hold_sector({maximum, 4'h2}, 2, maximum_slot);
    settle();
  endtask

  task automatic meet_strays();
    int slot;
    request_t request;
    logic [39:0] address;
    logic [35:0] region;
    counters_t odd;
    address = {region_at(310, 710), 4'h7};
    hold_sector(address, 3, slot);
    wait_queue();
    for (int i = 0; i < 3; i++) begin
      request = blank_request();
      request.op = OP_INVALID;
      request.slot = slot[8:0];
      request.address = address;
      queue(request, 0);
      queue(partial_request(slot, random256(), random_mask()), 0);
    end
    queue(evict_request(slot), 0);
    settle();

    // a fill whose tag does not match
    request = fill_request(slot, address);
    request.bad_tag = 1'b1;
    queue(request, 0);
    settle();
    queue(evict_request(slot), 0);
    settle();

    // a pad and a fill that nothing asked for
    stray_pads_pending = 2;
    push_bad_fill(entry_of(1'b0, region_at(311, 711), '0));
    run(40);

    // fills that do not match an open miss
    region = region_at(312, 712);
    long_fill_latency = 60;
    queue(fill_request(empty_slot(1), {region, 4'h2}), 0);
    wait_queue();
    while (fill_queue.size() == 0)
      cycle();
    run(4);
    // other counters than the real answer, so that taking one would show in the counter blocks
    odd.major = 35'h33;
    odd.minors = 64'h0123456789abcdef;
    push_bad_fill({1'b0, entry_of(1'b0, region, odd)[126:0]});
    push_bad_fill(entry_of(1'b1, region, odd));
    push_bad_fill(entry_of(1'b0, region, odd) ^ (128'h1 << 99));
    push_bad_fill(entry_of(1'b0, region, odd) ^ (128'h1 << 125));
    settle();
  endtask

  // a warm reset with dirty entries in both banks, and fills and pads that arrive in the sweep
  task automatic meet_sweep();
    pool_colliding(4, 2, 720);
    slot_low = 0;
    slot_high = 511;
    inject_on_release = 1'b1;
    traffic_on = 1'b1;
    run(400);
    schedule_core_reset(0, RESET_CORE_MIN);
    recover_core("warm reset in the directed cases");
    run(100);
    traffic_on = 1'b0;
    inject_on_release = 1'b0;
    settle();
  endtask

  task automatic test_directed();
    cycle_limit = 40000;
    check_gf_cases();
    run_tag_cases();
    cold_restart("after the known-answer sequence");
    run_hash_cases();
    meet_partial_then_evict();
    meet_partial_writes();
    lone_partial_writes();
    meet_one_region();
    meet_miss_then_hit();
    long_miss(160, 200);
    meet_wraps();
    meet_strays();
    check_counters("directed cases");
    axi_write(REG_KEY, 32'(random64()), 4'hf, RESP_SLVERR);
    pool_distinct(8, 730);
    traffic_on = 1'b1;
    run(100);
    clear_counters();
    run(100);
    traffic_on = 1'b0;
    settle();
    check_counters("clear in traffic");
    meet_sweep();
    check_counters("directed");
  endtask

  // rekey

  // the slice walks a rekey through four slots while it keeps evicting sectors of two other
  // regions whose minors are all at 15, so that each of those evicts is retried
  task automatic walk_through_few_slots();
    logic [35:0] opener;
    logic [35:0] blocked [2];
    int first;
    bit empty;
    longint retries_before;
    int waited;

    opener = region_at(407, 817);
    blocked[0] = region_at(408, 818);
    blocked[1] = region_at(409, 819);
    preset_region(opener, 35'd31, 64'hf);
    preset_region(blocked[0], 35'd33, {64{1'b1}});
    preset_region(blocked[1], 35'd35, {64{1'b1}});
    traffic_on = 1'b0;
    walk_enabled = 1'b1;
    settle();

    first = -1;
    for (int s = 0; s + 3 < 512 && first < 0; s++) begin
      empty = 1'b1;
      for (int k = 0; k < 4; k++)
        if (slot_state[s + k] != SLOT_EMPTY || slot_reserved[s + k])
          empty = 1'b0;
      if (empty)
        first = s;
    end
    if (first < 0) begin
      error("no four empty slots in a row for the walk through few slots");
      return;
    end

    // three slots hold sectors that cannot be evicted while the rekey is open
    queue(fill_request(first, {opener, 4'h0}), 0);
    queue(fill_request(first + 1, {blocked[0], 4'h0}), 0);
    queue(fill_request(first + 2, {blocked[1], 4'h0}), 0);
    queue(fill_request(first + 3, {blocked[0], 4'h1}), 0);
    settle();

    pool_regions.delete();
    pool_regions.push_back(blocked[0]);
    pool_regions.push_back(blocked[1]);
    slot_low = first;
    slot_high = first + 3;
    weight_fill = 2;
    weight_partial = 1;
    weight_evict = 2;
    idle_percent = 0;
    retries_before = retries_seen;
    queue(evict_request(first), 0);
    wait_queue();
    traffic_on = 1'b1;
    for (waited = 0; waited < 200 && !walk_active; waited++)
      cycle();
    if (!walk_active)
      error("the wrapping evict did not start a rekey walk");
    for (waited = 0; waited < 4000 && walk_active; waited++)
      cycle();
    if (walk_active)
      error($sformatf("rekey walk of region %h through four slots still open after 4000 cycles, %0d sectors left",
                      walk_region, $countones(walk_left)));
    else
      $display("walk through four slots: done in %0d cycles with %0d evicts retried", waited, retries_seen - retries_before);
    if (retries_seen == retries_before)
      error("no evict was retried during the walk through four slots");
    traffic_on = 1'b0;
    settle();
    slot_low = 0;
    slot_high = 511;
    weight_fill = 1;
    weight_partial = 2;
    weight_evict = 1;
  endtask

  // thirty-two refused evicts in a row put an exhausted status on every pad queue entry
  task automatic exhausted_every_entry();
    logic [35:0] region [2];
    int slot [32];
    longint exhausted_before;
    for (int r = 0; r < 2; r++) begin
      region[r] = region_at(410 + r, 820 + r);
      preset_region(region[r], MAJOR_MAX, {64{1'b1}});
    end
    for (int i = 0; i < 32; i++)
      hold_sector({region[i / 16], 4'(i % 16)}, i % 4, slot[i]);
    settle();
    exhausted_before = exhausted_seen_count;
    for (int i = 0; i < 32; i++)
      queue(evict_request(slot[i]), 0);
    settle();
    if (exhausted_seen_count != exhausted_before + 32)
      error($sformatf("%0d of 32 evicts at the maximum major counter were refused as exhausted", exhausted_seen_count - exhausted_before));
  endtask

  // thirty-two evicts refused with retry in a row put a retry status on every pad queue entry
  task automatic retry_every_entry();
    logic [35:0] opener;
    logic [35:0] region [2];
    int opener_slot;
    int slot [32];
    longint retries_before;
    longint rekeys_before;

    opener = region_at(413, 823);
    preset_region(opener, 35'd17, 64'hf << 28);
    for (int r = 0; r < 2; r++) begin
      region[r] = region_at(414 + r, 824 + r);
      preset_region(region[r], 35'd50 + 35'(r), {64{1'b1}});
    end
    walk_enabled = 1'b0;
    hold_sector({opener, 4'h7}, 0, opener_slot);
    for (int i = 0; i < 32; i++)
      hold_sector({region[i / 16], 4'(i % 16)}, i % 4, slot[i]);
    settle();

    // the opener wraps, and every evict behind it would open a second rekey
    retries_before = retries_seen;
    rekeys_before = rekeys_seen;
    queue(evict_request(opener_slot), 0);
    for (int i = 0; i < 32; i++)
      queue(evict_request(slot[i]), 0);
    settle();
    if (rekeys_seen != rekeys_before + 1 || retries_seen != retries_before + 32)
      error($sformatf("retry on every entry: %0d rekeys and %0d retries, expected 1 and 32",
                      rekeys_seen - rekeys_before, retries_seen - retries_before));
    check_counters("retry on every pad queue entry");

    // the refused sectors stay in their slots and are sent again after the walk. Each region
    // then wraps once, and its own evicts close its rekey
    walk_enabled = 1'b1;
    settle();
    walk_enabled = 1'b0;
    retries_before = retries_seen;
    rekeys_before = rekeys_seen;
    for (int i = 0; i < 32; i++)
      queue(evict_request(slot[i]), 0);
    settle();
    if (rekeys_seen != rekeys_before + 2 || retries_seen != retries_before)
      error($sformatf("refused evicts sent again: %0d rekeys and %0d retries, expected 2 and 0",
                      rekeys_seen - rekeys_before, retries_seen - retries_before));
    walk_enabled = 1'b1;
  endtask

  task automatic test_rekey();
    logic [35:0] region;
    logic [35:0] busy_region;
    logic [35:0] waiting_region;
    logic [35:0] maximum_region;
    logic [35:0] opener;
    logic [35:0] refused;
    logic [35:0] normal;
    int slot;
    int other;
    int opener_slot;
    int refused_slot [4];
    int normal_slot [4];
    longint retries_before;
    longint exhausted_before;

    cycle_limit = 30000;
    pool_distinct(12, 800);
    idle_percent = 60;
    traffic_on = 1'b1;
    run(200);

    // sixteen evicts of one sector wrap its minor counter, then the L2 slice walks the region
    region = region_at(400, 810);
    for (int k = 0; k < 6; k++)
      hold_sector({region, 4'(k)}, k % 4, other);
    walk_fills = 0;
    walk_fills_failed = 0;
    for (int round = 0; round < 16; round++) begin
      hold_sector({region, 4'h9}, round % 4, slot);
      wait_queue();
      queue(evict_request(slot), 0);
      wait_queue();
      while (sector_slot.exists({region, 4'h9}))
        cycle();
    end
    if (!walk_active)
      error("sixteenth evict of one sector did not start a rekey");
    for (int waited = 0; waited < 3000 && walk_active; waited++)
      cycle();
    if (walk_active)
      error($sformatf("rekey walk of region %h still open after 3000 cycles", walk_region));
    settle();
    if (walk_fills == 0 || walk_fills_failed != 0)
      error($sformatf("rekey walk: %0d fills, %0d failed", walk_fills, walk_fills_failed));
    check_counters("after the first rekey walk");

    // a second wrap while the rekey is open is refused, and succeeds once the walk ends
    busy_region = region_at(401, 811);
    waiting_region = region_at(402, 812);
    preset_region(busy_region, 35'h12345, 64'hf << 12);
    preset_region(waiting_region, 35'h12345, 64'hf << 20);
    walk_enabled = 1'b0;
    hold_sector({busy_region, 4'h3}, 0, slot);
    hold_sector({waiting_region, 4'h5}, 1, other);
    wait_queue();
    retries_before = retries_seen;
    queue(evict_request(slot), 0);
    queue(evict_request(other), 0);
    settle();
    if (retries_seen != retries_before + 1)
      error("a second minor wrap while a rekey was open was not refused");
    check_counters("second wrap refused");
    walk_enabled = 1'b1;
    settle();
    queue(evict_request(other), 0);
    settle();
    check_counters("after the second rekey");

    // a major counter at its maximum never wraps
    maximum_region = region_at(403, 813);
    preset_region(maximum_region, MAJOR_MAX, (64'hf << 8) | (64'h3 << 20));
    hold_sector({maximum_region, 4'h2}, 2, slot);
    hold_sector({maximum_region, 4'h5}, 3, other);
    wait_queue();
    exhausted_before = exhausted_seen_count;
    queue(evict_request(other), 0);
    queue(evict_request(slot), 0);
    settle();
    if (exhausted_seen_count != exhausted_before + 1)
      error("an evict that would wrap the maximum major counter was not refused");
    hold_sector({maximum_region, 4'h2}, 2, slot);
    settle();
    exhausted_every_entry();
    check_counters("after the exhausted major counter");
    clear_counters();
    check_counters("after clearing the counters");

    // refused evicts between real ones with the shortest pad latency, then sent again later
    opener = region_at(404, 814);
    refused = region_at(405, 815);
    normal = region_at(406, 816);
    preset_region(opener, 35'd9, 64'hf);
    preset_region(refused, 35'd3, 64'hffff);
    traffic_on = 1'b0;
    settle();
    walk_enabled = 1'b0;
    hold_sector({opener, 4'h0}, 0, opener_slot);
    for (int i = 0; i < 4; i++) begin
      hold_sector({refused, 4'(i)}, i, refused_slot[i]);
      hold_sector({normal, 4'(i)}, (i + 1) % 4, normal_slot[i]);
    end
    settle();
    pad_latency_low = 8;
    pad_latency_high = 8;
    retries_before = retries_seen;
    queue(evict_request(opener_slot), 0);
    queue(evict_request(normal_slot[0]), 0);
    queue(evict_request(refused_slot[0]), 0);
    queue(evict_request(normal_slot[1]), 0);
    queue(evict_request(refused_slot[1]), 0);
    queue(evict_request(refused_slot[2]), 0);
    queue(evict_request(normal_slot[2]), 0);
    queue(evict_request(refused_slot[3]), 0);
    queue(evict_request(normal_slot[3]), 0);
    settle();
    if (retries_seen - retries_before != 4)
      error($sformatf("%0d retries while a rekey was open, expected 4", retries_seen - retries_before));
    check_counters("refused evicts");
    pad_latency_high = 24;
    walk_enabled = 1'b1;
    settle();
    for (int i = 0; i < 4; i++)
      queue(evict_request(refused_slot[i]), 0);
    settle();
    check_counters("refused evicts sent again");
    retry_every_entry();
    check_counters("after a retry on every pad queue entry");

    walk_through_few_slots();
    check_counters("rekey");
  endtask

  // counter misses

  task automatic test_miss();
    cycle_limit = 30000;
    pool_colliding(4, 4, 900);
    rd_ready_percent = 60;
    wb_ready_percent = 50;
    fill_latency_low = 2;
    fill_latency_high = 60;
    fill_gap_percent = 20;
    ctr_ready_percent = 80;
    idle_percent = 10;
    slot_low = 64;
    slot_high = 191;
    traffic_on = 1'b1;
    run(3000);
    traffic_on = 1'b0;
    settle();
    check_counters("miss traffic");

    rd_ready_percent = 100;
    wb_ready_percent = 100;
    fill_gap_percent = 0;
    ctr_ready_percent = 100;
    slot_low = 0;
    slot_high = 511;
    long_miss(400, 450);
    meet_strays();
    check_counters("miss");
  endtask

  // random traffic

  // regions close to a minor wrap, and one at the largest major
  function automatic void pool_random(input int tag);
    logic [63:0] minors;
    logic [35:0] region;
    pool_regions.delete();
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        pool_regions.push_back(region_at(40 + i, tag + 3 * i + j));
    for (int i = 0; i < 8; i++)
      pool_regions.push_back(region_at(100 + 13 * i, tag + 20 + i));
    for (int i = 0; i < 3; i++) begin
      region = region_at(300 + i, tag + 40 + i);
      for (int k = 0; k < 16; k++)
        minors[4*k +: 4] = 4'(between(12, 15));
      preset_region(region, i == 2 ? MAJOR_MAX : 35'(random64()), minors);
      pool_regions.push_back(region);
    end
  endfunction

  task automatic random_register_access();
    logic [31:0] data;
    logic [11:0] address;
    case (below(6))
      0: axi_read(REG_STATUS, data);
      1: axi_read(REG_COUNTER + 12'(4 * below(9)), data);
      2: axi_read(REG_REKEY_REGION_LO + 12'(4 * below(3)), data);
      3: begin
        address = 12'h020 + 12'(4 * below(56));
        axi_write(address, 32'(random64()), 4'(random64()), RESP_OKAY);
        expect_read(address, 32'h0, 32'hffffffff, "unused offset");
      end
      4: axi_write(REG_KEY + 12'(4 * below(8)), 32'(random64()), 4'hf, RESP_SLVERR);
      default: expect_read(REG_CONTROL, 32'h1, 32'hffffffff, "engine enabled");
    endcase
  endtask

  task automatic test_random();
    cycle_limit = 40000;
    pool_random(1000);
    weight_fill = 3;
    weight_partial = 4;
    weight_evict = 3;
    weight_invalid = 1;
    idle_percent = 20;
    bad_tag_percent = 5;
    ctr_ready_percent = 70;
    rd_ready_percent = 60;
    wb_ready_percent = 60;
    fill_latency_low = 2;
    fill_latency_high = 40;
    fill_gap_percent = 10;
    axi_bready_percent = 60;
    axi_rready_percent = 60;
    for (int phase = 0; phase < 3; phase++) begin
      slot_low = 128 * phase;
      slot_high = slot_low + 48 + 40 * phase;
      pad_latency_low = phase == 1 ? 8 : 8 + phase;
      pad_latency_high = phase == 1 ? 10 : 24;
      traffic_on = 1'b1;
      for (int chunk = 0; chunk < 20; chunk++) begin
        run(int'(between(60, 180)));
        random_register_access();
      end
      traffic_on = 1'b0;
      settle();
      stray_pads_pending = 1;
      run(10);
      check_counters($sformatf("random phase %0d", phase));
    end
  endtask

  // resets

  function automatic void random_traffic_settings();
    weight_fill = 3;
    weight_partial = 4;
    weight_evict = 3;
    weight_invalid = 1;
    idle_percent = 15;
    ctr_ready_percent = 80;
    rd_ready_percent = 70;
    wb_ready_percent = 70;
    fill_latency_low = 2;
    fill_latency_high = 40;
    slot_low = 0;
    slot_high = 127;
  endfunction

  // an evict whose counter block was taken loses its response in a core reset. The slice sends
  // the evict again and keeps the sector, so a later fill-verify must pass. With wrap set the lost
  // response carries rekey = 1, and the slice learns of the open rekey from the rekey registers
  task automatic lose_evict_response(input bit wrap);
    logic [35:0] region;
    logic [39:0] address;
    int slot;
    longint failures_before;
    longint rekeys_before;

    region = region_at(405 + wrap, 1180 + wrap);
    address = {region, 4'h3};
    if (wrap)
      preset_region(region, 35'd21, 64'hf << 12);
    hold_sector(address, 1 + wrap, slot);
    queue(partial_request(slot, random256(), random_mask()), 0);
    settle();

    pad_latency_low = 20;
    pad_latency_high = 24;
    rekeys_before = rekeys_seen;
    queue(evict_request(slot), 0);
    wait_queue();
    while (blocks_given == 0)
      cycle();
    if (entries.size() != 1 || pads_given != 0 || pad_queue.size() != 1 || pad_queue[0].due <= edge_count + 6)
      error("lost evict response: the counter block was not the only one in flight, or its pad comes too soon");
    schedule_core_reset(0, RESET_CORE_MIN);
    recover_core(wrap ? "core reset losing a rekey response" : "core reset losing an evict response");
    pad_latency_low = 8;
    pad_latency_high = 24;
    if (!(slot_state[slot] == SLOT_HELD || slot_state[slot] == SLOT_EVICTING) || slot_address[slot] != address)
      error($sformatf("slot %0d gave up sector %h when the response of its evict was lost", slot, address));
    if (wrap && !walk_active)
      error("the rekey left open by the reset was not taken up from the rekey registers");
    settle();
    if (!sector_free(address))
      error($sformatf("the evict of sector %h was not sent again after the reset", address));
    if (wrap && rekeys_seen != rekeys_before)
      error("the evict sent again after the reset started a second rekey");

    failures_before = fills_failed_seen;
    hold_sector(address, 3, slot);
    settle();
    if (fills_failed_seen != failures_before)
      error($sformatf("fill-verify of sector %h failed after its evict was sent again", address));
    queue(evict_request(slot), 0);
    settle();
  endtask

  logic [35:0] sweep_regions [$];

  // a core reset alone that takes effect at the offset from the first write-back of a warm sweep
  // (0 is the handshake edge). The entry is written invalid in the cycle after its handshake, so
  // only a reset at offset 0 may make the next sweep repeat it, and no write-back may be lost
  task automatic interrupted_sweep(input int offset, input int index, input int tag);
    logic [35:0] region [3];
    logic [35:0] dirty [$];
    logic [35:0] first_region;
    int slot [3];
    int allowed;
    int count;
    bit expected;
    longint handshake_edge;
    longint reset_edge;
    longint failures_before;
    longint reads_before;
    int waited;

    // two dirty entries in one bank, and a clean one at the next index in the other bank
    region[0] = region_at(index, tag);
    region[1] = region_at(index + 1, tag + 1);
    region[2] = region_at(index + 40, tag + 2);
    for (int r = 0; r < 3; r++)
      sweep_regions.push_back(region[r]);
    for (int r = 0; r < 3; r++)
      hold_sector({region[r], 4'h1}, r, slot[r]);
    settle();
    queue(evict_request(slot[0]), 0);
    queue(evict_request(slot[2]), 0);
    settle();
    for (int i = 0; i < 512; i++)
      if (directory_valid[i] && directory_dirty[i])
        dirty.push_back(directory_region[i]);
    writeback_count.delete();
    writeback_first_edge.delete();

    // the first write-back waits for ready, which comes at a known edge
    wb_ready_percent = 0;
    schedule_core_reset(0, RESET_CORE_MIN);
    while (edge_count <= core_reset_end)
      cycle();
    for (waited = 0; waited < 2000 && !mdc_wb_valid; waited++)
      cycle();
    if (!mdc_wb_valid) begin
      error("no write-back offered in the warm sweep after dirty entries");
      wb_ready_percent = 100;
      return;
    end
    first_region = mdc_wb_addr;
    handshake_edge = edge_count + 3;
    schedule_core_reset(offset + 1, RESET_CORE_MIN);
    reset_edge = core_reset_start + 1;
    run(2);
    wb_ready_percent = 100;
    recover_core($sformatf("core reset %0d cycles after a sweep write-back", offset));

    if (offset >= 0 && !(writeback_first_edge.exists(first_region) && writeback_first_edge[first_region] == handshake_edge))
      error($sformatf("sweep write-back of region %h did not take place at edge %0d", first_region, handshake_edge));
    foreach (dirty[i]) begin
      allowed = 1;
      if (writeback_first_edge.exists(dirty[i]) && writeback_first_edge[dirty[i]] == reset_edge)
        allowed = 2;
      count = writeback_count.exists(dirty[i]) ? writeback_count[dirty[i]] : 0;
      if (count == 0)
        error($sformatf("dirty region %h lost its write-back in sweeps cut by a core reset at offset %0d", dirty[i], offset));
      else if (count > allowed)
        error($sformatf("region %h written back %0d times in sweeps cut by a core reset at offset %0d, first handshake at edge %0d, core_rst_n low from cycle %0d",
                        dirty[i], count, offset, writeback_first_edge[dirty[i]], reset_edge));
    end
    foreach (writeback_count[written]) begin
      expected = 1'b0;
      foreach (dirty[i])
        if (dirty[i] == written)
          expected = 1'b1;
      if (!expected)
        error($sformatf("sweep wrote back region %h, which was not dirty", written));
    end

    // every entry is invalid after the sweep, so each fill misses, and the counters came back
    failures_before = fills_failed_seen;
    reads_before = reads_seen;
    hold_sector({region[0], 4'h1}, 3, slot[0]);
    hold_sector({region[1], 4'h2}, 3, slot[1]);
    hold_sector({region[2], 4'h1}, 3, slot[2]);
    settle();
    if (reads_seen != reads_before + 3)
      error($sformatf("%0d metadata reads for fills of three regions after the sweep", reads_seen - reads_before));
    if (fills_failed_seen != failures_before)
      error($sformatf("fill-verify failed after sweeps cut by a core reset at offset %0d", offset));
  endtask

  // the sectors stay in their slots until every round is done, so that each round starts with clean entries only
  task automatic interrupted_sweeps();
    for (int round = 0; round < 10; round++)
      interrupted_sweep(round / 2 - 1, 2 + round % 2, 1500 + 3 * round);
    for (int s = 0; s < 512; s++)
      if (slot_state[s] == SLOT_HELD)
        foreach (sweep_regions[i])
          if (slot_address[s][39:4] == sweep_regions[i]) begin
            queue(evict_request(s), 0);
            break;
          end
    settle();
  endtask

  task automatic test_reset_core();
    int slot;
    longint rekeys_before;
    int delayed_slot;
    logic [35:0] region;
    logic [39:0] held [$];
    logic [39:0] evicted [$];
    longint failures_before;
    counters_t counters;

    cycle_limit = 70000;
    pool_random(1100);
    random_traffic_settings();
    inject_on_release = 1'b1;
    traffic_on = 1'b1;

    // in mid-traffic, in both halves of the clk_cfg cycle
    for (int round = 0; round < 6; round++) begin
      run(int'(between(150, 500)));
      align_phase(round % 2 == 0);
      slot = -1;
      if (round == 2) begin
        // partial writes taken in the cycles just before the reset must still land
        slot = quiet_slot();
        if (slot >= 0)
          for (int i = 0; i < 6; i++)
            queue(partial_request(slot, random256(), random_mask()), 0);
        run(1);
      end
      schedule_core_reset(0, RESET_CORE_MIN + (round / 2) % 2);
      recover_core($sformatf("core reset %0d", round));
      if (slot >= 0 && slot_state[slot] == SLOT_HELD)
        queue(evict_request(slot), 0);
    end
    run(200);
    traffic_on = 1'b0;
    settle();
    check_counters("core resets in traffic");

    // dirty entries, then a core reset alone, which writes each back so that later fills verify
    walk_enabled = 1'b0;
    pool_colliding(2, 3, 1150);
    slot_low = 128;
    slot_high = 255;
    traffic_on = 1'b1;
    run(800);
    traffic_on = 1'b0;
    settle();
    for (int s = 128; s < 256; s++)
      if (slot_state[s] == SLOT_HELD) begin
        held.push_back(slot_address[s]);
        queue(evict_request(s), 0);
      end
    settle();
    schedule_core_reset(0, RESET_CORE_MIN);
    recover_core("warm reset with dirty entries");
    wait_queue();
    foreach (held[i])
      if (sector_free(held[i]))
        evicted.push_back(held[i]);
    failures_before = fills_failed_seen;
    for (int i = 0; i < evicted.size() && i < 64; i++)
      hold_sector(evicted[i], 2, slot);
    settle();
    if (evicted.size() == 0 || fills_failed_seen != failures_before)
      error($sformatf("%0d of the fills of %0d sectors evicted before the warm reset failed", fills_failed_seen - failures_before, evicted.size()));
    for (int s = 256; s < 384; s++)
      if (slot_state[s] == SLOT_HELD)
        queue(evict_request(s), 0);
    walk_enabled = 1'b1;
    settle();

    // a fill delayed across a core reset alone is dropped and not taken for a later miss. The
    // second one comes after the sweep would otherwise have ended, so the sweep must wait for it
    for (int late = 0; late < 2; late++) begin
      region = region_at(503 + late, 1163 + 30 * late);
      long_fill_latency = late ? 2400 : 700;
      delayed_slot = empty_slot(3);
      queue(fill_request(delayed_slot, {region, 4'h4}), 0);
      wait_queue();
      while (fill_queue.size() == 0)
        cycle();
      counters.major = 35'd5;
      counters.minors = 64'h5555;
      fill_queue[0].data = entry_of(1'b0, region, counters);
      run(6);
      schedule_core_reset(0, RESET_CORE_MIN);
      recover_core("core reset with a fill outstanding");
      if (fills_waiting_sweep != 0)
        error($sformatf("sweep ended %0d cycles after the reset with a fill still owed for a read made before it", edge_count - core_reset_end));
      settle();
      hold_sector({region, 4'h5}, 3, slot);
      settle();
      queue(evict_request(delayed_slot), 0);
      queue(evict_request(slot), 0);
      settle();
    end

    // a core reset alone during a rekey walk keeps the rekey register, and the walk completes
    region = region_at(404, 1164);
    preset_region(region, 35'd77, 64'hf << 4);
    for (int k = 0; k < 5; k++)
      hold_sector({region, 4'(k)}, k % 4, slot);
    settle();
    walk_fills = 0;
    walk_fills_failed = 0;
    pool_distinct(8, 1170);
    traffic_on = 1'b1;
    queue(evict_request(sector_slot[{region, 4'h1}]), 0);
    for (int waited = 0; waited < 200 && !walk_active; waited++)
      cycle();
    if (!walk_active)
      error("the wrapping evict before the reset did not start a rekey");
    run(12);
    schedule_core_reset(0, RESET_CORE_MIN);
    recover_core("core reset during a rekey walk");
    for (int waited = 0; waited < 3000 && walk_active; waited++)
      cycle();
    if (walk_active)
      error($sformatf("rekey walk of region %h still open after 3000 cycles", walk_region));
    traffic_on = 1'b0;
    settle();
    if (walk_fills_failed != 0)
      error($sformatf("rekey walk across a core reset: %0d of %0d fills failed", walk_fills_failed, walk_fills));

    // a wrap that opens a rekey is the first request after a core reset, so it takes pad queue entry 0
    region = region_at(460, 1190);
    preset_region(region, 35'd41, 64'hf << 8);
    hold_sector({region, 4'h2}, 0, slot);
    settle();
    inject_on_release = 1'b0;
    wb_ready_percent = 100;
    schedule_core_reset(0, RESET_CORE_MIN);
    recover_core("core reset before a wrap");
    rekeys_before = rekeys_seen;
    queue(evict_request(slot), 0);
    settle();
    if (rekeys_seen != rekeys_before + 1)
      error("the wrap sent first after a core reset did not start a rekey");

    // core resets around a write-back of the warm sweep, in each bank, from an empty cache
    schedule_core_reset(0, RESET_CORE_MIN);
    recover_core("core reset before the interrupted sweeps");
    interrupted_sweeps();
    wb_ready_percent = 70;
    inject_on_release = 1'b1;

    // responses lost in a core reset, that of an evict and that of an evict that opens a rekey
    lose_evict_response(1'b0);
    lose_evict_response(1'b1);
    check_counters("reset_core");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    cycle_limit = 30000;
    pool_random(1200);
    random_traffic_settings();
    traffic_on = 1'b1;

    // in mid-traffic, in both halves of the clk_cfg cycle, with a register access right after
    for (int round = 0; round < 4; round++) begin
      run(int'(between(100, 300)));
      align_phase(round % 2 == 0);
      if (round >= 2) begin
        // in the middle of a register write, the second time a clear
        axi_start(1'b1, round == 2 ? REG_COMMAND + 12'h4 : REG_COMMAND, 32'h1, 4'hf);
        run(round == 2 ? 1 : 3);
      end
      schedule_cfg_reset(round % 2, RESET_CFG_MIN);
      while (edge_count + 1 < cfg_reset_end)
        cycle();
      if (round >= 2)
        axi_finish(response, data, aborted);
      expect_read(REG_CONTROL, 32'h0, 32'hffffffff, "first access after a configuration reset");
      run(40);
      enable(1'b1);
    end
    traffic_on = 1'b0;
    settle();
    check_counters("configuration resets in traffic");

    // with no register traffic before it, the reset must still disable the engine
    run(200);
    schedule_cfg_reset(0, RESET_CFG_MIN);
    recover_cfg("configuration reset with no register traffic");
    queue(fill_request(empty_slot(0), free_sector()), 0);
    run(100);
    if (!request_shown)
      error("a request was taken after a configuration reset left the engine disabled");
    enable(1'b1);
    settle();

    // a key write is the first access after a reset with the engine idle
    schedule_cfg_reset(1, RESET_CFG_MIN);
    while (edge_count + 1 < cfg_reset_end)
      cycle();
    write_keys(key_powers(random64() | 64'h1), RESP_OKAY);
    enable(1'b1);
    traffic_on = 1'b1;
    run(200);
    traffic_on = 1'b0;
    settle();

    // a configuration reset leaves the event counters alone, after one clear or two
    for (int clears = 1; clears <= 2; clears++) begin
      for (int i = 0; i < clears; i++)
        clear_counters();
      traffic_on = 1'b1;
      run(300);
      traffic_on = 1'b0;
      settle();
      schedule_cfg_reset(int'(below(2)), RESET_CFG_MIN);
      recover_cfg("configuration reset after clears");
      run(10);
      check_counters($sformatf("configuration reset after %0d clears", clears));
      enable(1'b1);
    end
    traffic_on = 1'b1;
    run(300);
    traffic_on = 1'b0;
    settle();
    check_counters("reset_cfg");
  endtask

  task automatic test_reset_cold();
    cycle_limit = 30000;
    random_traffic_settings();
    slot_high = 255;
    inject_on_release = 1'b1;
    for (int round = 0; round < 5; round++) begin
      pool_random(1300 + 100 * round);
      traffic_on = 1'b1;
      run(int'(between(200, 500)));
      align_phase(round % 2 == 0);
      if (round == 3) begin
        // the core first, then the register file, overlapping for the minimum
        schedule_core_reset(0, 2 * RESET_CORE_MIN);
        schedule_cfg_reset(8 + round % 2, RESET_CORE_MIN / 2);
      end else begin
        schedule_core_reset(0, RESET_CORE_MIN);
        schedule_cfg_reset(0, RESET_CORE_MIN / 2);
      end
      if (round == 4) begin
        // a core reset alone in the middle of the cold sweep writes nothing back either
        while (core_reset_end > edge_count + 1 || cfg_reset_end > edge_count + 1 || core_in_reset)
          cycle();
        run(80);
        schedule_core_reset(0, RESET_CORE_MIN);
      end
      recover_core($sformatf("cold reset %0d", round));
      if (round % 2 == 1)
        set_keys(random64() | 64'h1);
      traffic_on = 1'b1;
      run(200);
    end
    traffic_on = 1'b0;
    settle();
    check_counters("reset_cold");
  endtask

  // register file

  task automatic test_regs();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    logic [35:0] region;
    int slot;
    cycle_limit = 20000;
    pool_distinct(8, 1400);

    expect_read(REG_CONTROL, 32'h1, 32'hffffffff, "CONTROL after enable");
    expect_read(REG_STATUS, 32'h1, 32'hffffffff, "STATUS when idle");
    expect_read(REG_COMMAND, 32'h0, 32'hffffffff, "COMMAND reads zero");
    for (int k = 0; k < 8; k++)
      expect_read(REG_KEY + 12'(4 * k), 32'h0, 32'hffffffff, "keys are write-only");
    for (int address = 12'h01c; address < 12'h100; address += 12'h24)
      expect_read(12'(address), 32'h0, 32'hffffffff, "unused offset");
    expect_read(12'h224, 32'h0, 32'hffffffff, "past the counters");
    expect_read(12'hffc, 32'h0, 32'hffffffff, "last offset");
    expect_read(REG_CONTROL + 12'h3, 32'h1, 32'hffffffff, "address bits 1:0 are ignored");
    check_counters("after power-on");

    // CONFIG holds the lane count and ignores writes
    axi_read(REG_CONFIG, data);
    if (data[31:3] != '0 || !(data[2:0] inside {3'd3, 3'd4}))
      error($sformatf("CONFIG reads %h, expected 3 or 4 in bits 2:0 and zero above", data));
    axi_write(REG_CONFIG, ~data, 4'hf, RESP_OKAY);
    expect_read(REG_CONFIG, data, 32'hffffffff, "CONFIG after a write");
    axi_write(REG_CONFIG, 32'h0, 4'hf, RESP_OKAY);
    expect_read(REG_CONFIG + 12'h2, data, 32'hffffffff, "CONFIG after a write of zero");

    // a write without byte 0 leaves the enable bit alone
    axi_write(REG_CONTROL, 32'h0, 4'b1110, RESP_OKAY);
    expect_read(REG_CONTROL, 32'h1, 32'hffffffff, "CONTROL write without byte 0");
    axi_write(REG_CONTROL, 32'hfffffffe, 4'b0001, RESP_OKAY);
    control_enable = 1'b0;
    expect_read(REG_CONTROL, 32'h0, 32'hffffffff, "CONTROL write of byte 0");
    axi_write(REG_CONTROL, 32'h1, 4'b0001, RESP_OKAY);
    control_enable = 1'b1;
    axi_write(REG_STATUS, 32'hffffffff, 4'hf, RESP_OKAY);
    axi_write(12'h0f0, 32'hffffffff, 4'hf, RESP_OKAY);
    axi_write(REG_COUNTER, 32'hffffffff, 4'hf, RESP_OKAY);
    expect_read(REG_CONTROL, 32'h1, 32'hffffffff, "CONTROL after writes to other offsets");
    check_counters("after writes to read-only registers");

    // write address before write data, data before address, and slow response ready
    for (int order = 0; order < 4; order++) begin
      axi_start(1'b1, REG_CONTROL, 32'h1, 4'hf);
      axi_address_wait = order == 0 ? 3 : 0;
      axi_data_wait = order == 1 ? 3 : 0;
      axi_bready_percent = order >= 2 ? 25 : 100;
      axi_rready_percent = order >= 2 ? 25 : 100;
      axi_finish(response, data, aborted);
      if (response != RESP_OKAY)
        error($sformatf("CONTROL write with channel order %0d answered %0d", order, response));
      expect_read(REG_CONTROL, 32'h1, 32'hffffffff, "CONTROL after ordered write");
    end
    axi_bready_percent = 100;
    axi_rready_percent = 100;

    // key writes are refused while enabled, while busy, and without all strobes
    for (int k = 0; k < 8; k++)
      axi_write(REG_KEY + 12'(4 * k), 32'(random64()), 4'hf, RESP_SLVERR);
    traffic_on = 1'b1;
    run(300);
    traffic_on = 1'b0;
    settle();
    check_counters("traffic after refused key writes");

    region = region_at(450, 1410);
    long_fill_latency = 120;
    queue(fill_request(empty_slot(0), {region, 4'h1}), 0);
    wait_queue();
    enable(1'b0);
    expect_read(REG_STATUS, 32'h0, 32'h1, "STATUS not idle during a miss");
    axi_write(REG_KEY, 32'(random64()), 4'hf, RESP_SLVERR);
    settle();
    wait_status(STATUS_IDLE, 1'b1, 200, "idle after the miss");
    axi_write(REG_KEY + 12'h8, 32'(random64()), 4'b0111, RESP_SLVERR);
    write_keys(key_powers(random64() | 64'h1), RESP_OKAY);
    enable(1'b1);
    traffic_on = 1'b1;
    run(300);
    traffic_on = 1'b0;
    settle();

    // status bits with a rekey open and an exhausted major counter
    preset_region(region_at(451, 1411), MAJOR_MAX, 64'hf);
    preset_region(region_at(452, 1412), 35'd40, 64'hf0);
    walk_enabled = 1'b0;
    hold_sector({region_at(451, 1411), 4'h0}, 0, slot);
    wait_queue();
    queue(evict_request(slot), 0);
    hold_sector({region_at(452, 1412), 4'h1}, 1, slot);
    wait_queue();
    queue(evict_request(slot), 0);
    settle();
    check_counters("rekey open and major exhausted");
    expect_read(REG_STATUS, 32'h0d, 32'hffffffff, "STATUS with rekey open and major exhausted");
    walk_enabled = 1'b1;
    settle();
    clear_counters();
    check_counters("after clear");
    expect_read(REG_STATUS, 32'h1, 32'hffffffff, "STATUS after clear");
  endtask

  // one process per test, so that Verilator makes each its own function
  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_directed
    wait (test_started);
    if (test_name == "directed") begin
      test_directed();
      test_finished = 1'b1;
    end
  end

  initial begin : run_rekey
    wait (test_started);
    if (test_name == "rekey") begin
      test_rekey();
      test_finished = 1'b1;
    end
  end

  initial begin : run_miss
    wait (test_started);
    if (test_name == "miss") begin
      test_miss();
      test_finished = 1'b1;
    end
  end

  initial begin : run_random
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_core
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_cfg
    wait (test_started);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_cold
    wait (test_started);
    if (test_name == "reset_cold") begin
      test_reset_cold();
      test_finished = 1'b1;
    end
  end

  initial begin : run_regs
    wait (test_started);
    if (test_name == "regs") begin
      test_regs();
      test_finished = 1'b1;
    end
  end
