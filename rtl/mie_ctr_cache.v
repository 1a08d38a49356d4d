module mie_ctr_cache (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         core_rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire         cfg_rst_n,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         cold_rst_n,
    input  wire         lookup_push,
    input  wire         lookup_evict,
    input  wire [39:0]  lookup_addr,
    output wire         cph_ctr_valid,
    input  wire         cph_ctr_ready,
    output wire [127:0] cph_ctr_block,
    output wire         status_valid,
    output wire         status_retry,
    output wire         status_exhausted,
    output wire         status_rekey,
    output wire         mdc_rd_valid,
    input  wire         mdc_rd_ready,
    output wire [35:0]  mdc_rd_addr,
    input  wire         mdc_fill_valid,
    output wire         mdc_fill_ready,
    input  wire [127:0] mdc_fill_data,
    output wire         mdc_wb_valid,
    input  wire         mdc_wb_ready,
    output wire [35:0]  mdc_wb_addr,
    output wire [127:0] mdc_wb_data,
    output wire         sweep_busy,
    output wire         counter_idle,
    output wire         cold_flag,
    output wire         rekey_open,
    output wire [35:0]  rekey_region,
    output wire [15:0]  rekey_mask,
    output wire         event_hit,
    output wire         event_miss,
    output wire         event_writeback,
    output wire         event_fill_drop,
    output wire         event_retry,
    output wire         event_exhausted
);

    localparam MISS_IDLE = 2'd0;
    localparam MISS_WRITE = 2'd1;
    localparam MISS_READ = 2'd2;
    localparam MISS_WAIT = 2'd3;

    localparam SWEEP_START = 4'd0;
    localparam SWEEP_COLD = 4'd1;
    localparam SWEEP_READ = 4'd2;
    localparam SWEEP_CAPTURE = 4'd3;
    localparam SWEEP_CHECK = 4'd4;
    localparam SWEEP_WRITEBACK = 4'd5;
    localparam SWEEP_ZERO = 4'd6;
    localparam SWEEP_DRAIN = 4'd7;
    localparam SWEEP_DONE = 4'd8;

    reg          read_valid;
    reg          read_evict;
    reg  [39:0]  read_addr;
    reg          compare_valid;
    reg          compare_evict;
    reg  [39:0]  compare_addr;
    reg  [127:0] compare_entry;
    reg          compare_hit;
    reg  [3:0]   compare_minor;
    reg  [34:0]  compare_major_plus_one;
    reg          compare_major_full;

    reg  [1:0]   miss_state;
    reg  [35:0]  miss_region;
    reg          rd_valid;
    reg          wb_valid;
    reg  [35:0]  wb_addr;
    reg  [127:0] wb_data;
    reg          outstanding;
    reg          fill_ready;
    reg          fill_valid;
    reg  [127:0] fill_entry;

    reg  [3:0]   sweep_state;
    reg  [8:0]   sweep_index;
    reg          cold;

    reg  [15:0]  mask;
    reg          rekey_active;
    reg  [35:0]  old_region;
    reg  [34:0]  old_major;
    reg  [63:0]  old_minors;

    wire [127:0] ram0_read_data;
    wire [127:0] ram1_read_data;

    // lookup queue
    wire        issue_valid;
    wire        issue_evict;
    wire [39:0] issue_addr;
    wire        queue_empty;
    wire        issue;
    wire        retire;
    wire        kill;

    mie_ctr_lookup_queue u_lookup_queue (
        .clk         (clk),
        .scan_en     (scan_en),
        .rst_n       (core_rst_n),
        .push        (lookup_push),
        .push_evict  (lookup_evict),
        .push_addr   (lookup_addr),
        .issue       (issue),
        .retire      (retire),
        .replay      (kill),
        .issue_valid (issue_valid),
        .issue_evict (issue_evict),
        .issue_addr  (issue_addr),
        .empty       (queue_empty)
    );

    // compare and bump
    wire         retry;
    wire         exhausted;
    wire         rekey_start;
    wire         bump;
    wire [127:0] bump_data;
    wire [34:0]  block_major;
    wire [3:0]   block_minor;
    wire         mask_write;
    wire [15:0]  mask_next;

    mie_ctr_bump u_bump (
        .entry_tag      (compare_entry[125:99]),
        .major          (compare_entry[98:64]),
        .minors         (compare_entry[63:0]),
        .minor          (compare_minor),
        .major_plus_one (compare_major_plus_one),
        .major_full     (compare_major_full),
        .address        (compare_addr),
        .evict          (compare_evict),
        .rekey_region   (old_region),
        .rekey_major    (old_major),
        .rekey_minors   (old_minors),
        .rekey_mask     (mask),
        .rekey_open     (rekey_active),
        .retry          (retry),
        .exhausted      (exhausted),
        .rekey_start    (rekey_start),
        .write          (bump),
        .write_data     (bump_data),
        .block_major    (block_major),
        .block_minor    (block_minor),
        .mask_write     (mask_write),
        .mask_next      (mask_next)
    );

    // the oldest lookup retires on a hit with room for its block, a miss or a full buffer replays it and everything younger
    wire buffer_full;
    wire refused = retry | exhausted;
    wire miss_detect = compare_valid & core_rst_n & ~compare_hit;
    wire replay_full = compare_valid & core_rst_n & compare_hit & buffer_full;
    wire bump_write = retire & bump;
    wire victim_dirty = compare_entry[127] & compare_entry[126];

    assign retire = compare_valid & core_rst_n & compare_hit & ~buffer_full;
    assign kill = miss_detect | replay_full;

    // issue, held while the read would miss an older evict's write to its row or meet that write on the port
    wire sweep_active = sweep_state != SWEEP_DONE;
    wire hold_row = read_valid & read_evict & (read_addr[12:4] == issue_addr[12:4]);
    wire hold_bank = compare_valid & compare_evict & (compare_addr[4] == issue_addr[4]);

    assign issue = issue_valid & core_rst_n & ~sweep_active & (miss_state == MISS_IDLE) & ~buffer_full & ~hold_row & ~hold_bank;

    // stage valids
    always @(posedge clk) begin
        if (!core_rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue & ~kill;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            compare_valid <= 1'b0;
        end else begin
            compare_valid <= read_valid & ~kill;
        end
    end

    // read stage
    wire read_clk;

    mie_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (issue | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_addr <= issue_addr;
        read_evict <= issue_evict;
    end

    // compare stage
    wire compare_clk;

    mie_clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (read_valid | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    always @(posedge compare_clk) begin
        compare_addr <= read_addr;
        compare_evict <= read_evict;
    end

    // read data register, loaded only in the cycle after a read because the macro output is undefined otherwise
    // the tag compare, the minor select and the major increment are done here to keep them out of the bump cycle
    wire         sweep_capture = sweep_state == SWEEP_CAPTURE;
    wire         capture_bank = sweep_capture ? sweep_index[0] : read_addr[4];
    wire [127:0] read_entry = capture_bank ? ram1_read_data : ram0_read_data;
    wire [63:0]  read_minors = read_entry[63:0];
    wire [34:0]  read_major = read_entry[98:64];
    wire [34:0]  read_major_plus_one;

    // increment with one AND reduction per bit, since a ripple carry after the macro output does not fit the cycle
    assign read_major_plus_one[0] = ~read_major[0];

    genvar b;
    generate
        for (b = 1; b < 35; b = b + 1) begin : g_increment
            assign read_major_plus_one[b] = read_major[b] ^ (&read_major[b - 1:0]);
        end
    endgenerate

    wire entry_clk;

    mie_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (read_valid | sweep_capture | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        compare_entry <= read_entry;
        compare_hit <= read_entry[127] & (read_entry[125:99] == read_addr[39:13]);
        compare_minor <= read_minors[{read_addr[3:0], 2'b00} +: 4];
        compare_major_plus_one <= read_major_plus_one;
        compare_major_full <= &read_major;
    end

    // counter block buffer
    wire [82:0] block_push;
    wire        block_valid;
    wire [82:0] block_data;

    assign block_push[82] = refused;
    assign block_push[81:47] = refused ? 35'd0 : block_major;
    assign block_push[46:7] = refused ? 40'd0 : compare_addr;
    assign block_push[6:3] = refused ? 4'd0 : block_minor;
    assign block_push[2] = retry;
    assign block_push[1] = exhausted;
    assign block_push[0] = rekey_start;

    mie_ctr_block_buffer u_block_buffer (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (core_rst_n),
        .push      (retire),
        .push_data (block_push),
        .full      (buffer_full),
        .out_valid (block_valid),
        .out_ready (cph_ctr_ready),
        .out_data  (block_data)
    );

    // valid and ready outputs are ANDed with the reset so that the ports close in the first cycle of a reset
    assign cph_ctr_valid = block_valid & core_rst_n;
    assign cph_ctr_block = {block_data[82], 48'd0, block_data[81:3]};
    assign status_valid = cph_ctr_valid & cph_ctr_ready;
    assign status_retry = block_data[2];
    assign status_exhausted = block_data[1];
    assign status_rekey = block_data[0];

    // rekey register, kept through a core reset
    wire mask_clk;
    wire old_counters_clk;

    mie_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      ((retire & mask_write) | ~cold_rst_n),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
    );

    mie_clock_gate u_old_counters_gate (
        .clk         (clk),
        .enable      ((retire & rekey_start) | ~cold_rst_n),
        .test_enable (scan_en),
        .gated_clk   (old_counters_clk)
    );

    // the active flag repeats the OR of the mask in a flop to shorten the bump cycle
    always @(posedge mask_clk) begin
        if (!cold_rst_n) begin
            mask <= 16'd0;
            rekey_active <= 1'b0;
        end else begin
            mask <= mask_next;
            rekey_active <= |mask_next;
        end
    end

    always @(posedge old_counters_clk) begin
        if (!cold_rst_n) begin
            old_region <= 36'd0;
            old_major <= 35'd0;
            old_minors <= 64'd0;
        end else begin
            old_region <= compare_addr[39:4];
            old_major <= compare_entry[98:64];
            old_minors <= compare_entry[63:0];
        end
    end

    assign rekey_open = rekey_active;
    assign rekey_region = old_region;
    assign rekey_mask = mask;

    // metadata links
    wire wb_fire = mdc_wb_valid & mdc_wb_ready;
    wire rd_fire = mdc_rd_valid & mdc_rd_ready;
    wire fill_fire = mdc_fill_valid & mdc_fill_ready;
    wire fill_match = fill_valid & ~sweep_active & (miss_state == MISS_WAIT) & fill_entry[127] & ~fill_entry[126] & (fill_entry[125:99] == miss_region[35:9]);
    wire install = fill_match & core_rst_n;
    wire sweep_check = sweep_state == SWEEP_CHECK;
    wire sweep_victim = sweep_check & compare_entry[127] & compare_entry[126];
    wire wb_load = (miss_detect & victim_dirty) | (sweep_victim & core_rst_n);

    assign mdc_fill_ready = fill_ready & core_rst_n;
    assign mdc_rd_valid = rd_valid & core_rst_n;
    assign mdc_rd_addr = miss_region;
    assign mdc_wb_valid = wb_valid & core_rst_n;
    assign mdc_wb_addr = wb_addr;
    assign mdc_wb_data = wb_data;

    // miss sequence
    always @(posedge clk) begin
        if (!core_rst_n) begin
            miss_state <= MISS_IDLE;
        end else if (miss_detect) begin
            miss_state <= victim_dirty ? MISS_WRITE : MISS_READ;
        end else if ((miss_state == MISS_WRITE) & wb_fire) begin
            miss_state <= MISS_READ;
        end else if ((miss_state == MISS_READ) & rd_fire) begin
            miss_state <= MISS_WAIT;
        end else if (install) begin
            miss_state <= MISS_IDLE;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            rd_valid <= 1'b0;
        end else if ((miss_detect & ~victim_dirty) | ((miss_state == MISS_WRITE) & wb_fire)) begin
            rd_valid <= 1'b1;
        end else if (rd_fire) begin
            rd_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            wb_valid <= 1'b0;
        end else if (wb_load) begin
            wb_valid <= 1'b1;
        end else if (wb_fire) begin
            wb_valid <= 1'b0;
        end
    end

    // one fill answers each read, so any fill ends the outstanding read, and only a cold reset forgets it
    always @(posedge clk) begin
        if (!cold_rst_n) begin
            outstanding <= 1'b0;
        end else if (rd_fire) begin
            outstanding <= 1'b1;
        end else if (fill_fire) begin
            outstanding <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!core_rst_n) begin
            fill_ready <= 1'b0;
            fill_valid <= 1'b0;
        end else begin
            fill_ready <= 1'b1;
            fill_valid <= fill_fire;
        end
    end

    wire miss_clk;
    wire wb_clk;
    wire fill_clk;

    mie_clock_gate u_miss_gate (
        .clk         (clk),
        .enable      (miss_detect | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (miss_clk)
    );

    mie_clock_gate u_wb_gate (
        .clk         (clk),
        .enable      (wb_load | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (wb_clk)
    );

    mie_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_fire | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    always @(posedge miss_clk) begin
        if (!core_rst_n) begin
            miss_region <= 36'd0;
        end else begin
            miss_region <= compare_addr[39:4];
        end
    end

    always @(posedge wb_clk) begin
        if (!core_rst_n) begin
            wb_addr <= 36'd0;
            wb_data <= 128'd0;
        end else if (sweep_check) begin
            wb_addr <= {compare_entry[125:99], sweep_index};
            wb_data <= compare_entry;
        end else begin
            wb_addr <= {compare_entry[125:99], compare_addr[12:4]};
            wb_data <= compare_entry;
        end
    end

    always @(posedge fill_clk) begin
        fill_entry <= mdc_fill_data;
    end

    // sweep after every core reset, blind zero writes to both banks while the cold flag is set
    wire sweep_cold = sweep_state == SWEEP_COLD;
    wire sweep_read = sweep_state == SWEEP_READ;
    wire sweep_zero = sweep_cold | (sweep_check & ~sweep_victim) | (sweep_state == SWEEP_ZERO);
    wire sweep_last = sweep_cold ? sweep_index[8:1] == 8'hff : sweep_index == 9'h1ff;
    wire sweep_finish = (sweep_state == SWEEP_DRAIN) & ~outstanding;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            sweep_state <= SWEEP_START;
        end else begin
            case (sweep_state)
                SWEEP_START: sweep_state <= cold ? SWEEP_COLD : SWEEP_READ;
                SWEEP_COLD: sweep_state <= sweep_last ? SWEEP_DRAIN : SWEEP_COLD;
                SWEEP_READ: sweep_state <= SWEEP_CAPTURE;
                SWEEP_CAPTURE: sweep_state <= SWEEP_CHECK;
                SWEEP_CHECK: sweep_state <= sweep_victim ? SWEEP_WRITEBACK : sweep_last ? SWEEP_DRAIN : SWEEP_READ;
                SWEEP_WRITEBACK: sweep_state <= wb_fire ? SWEEP_ZERO : SWEEP_WRITEBACK;
                SWEEP_ZERO: sweep_state <= sweep_last ? SWEEP_DRAIN : SWEEP_READ;
                SWEEP_DRAIN: sweep_state <= sweep_finish ? SWEEP_DONE : SWEEP_DRAIN;
                default: sweep_state <= SWEEP_DONE;
            endcase
        end
    end

    wire sweep_index_clk;

    mie_clock_gate u_sweep_index_gate (
        .clk         (clk),
        .enable      (sweep_zero | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (sweep_index_clk)
    );

    always @(posedge sweep_index_clk) begin
        if (!core_rst_n) begin
            sweep_index <= 9'd0;
        end else if (sweep_cold) begin
            sweep_index <= sweep_index + 9'd2;
        end else begin
            sweep_index <= sweep_index + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (!cold_rst_n) begin
            cold <= 1'b1;
        end else if (sweep_finish & core_rst_n) begin
            cold <= 1'b0;
        end
    end

    assign sweep_busy = sweep_active | ~core_rst_n;
    assign cold_flag = cold;

    // counter cache banks, bank 0 holds the even regions
    wire         read0 = (issue & ~issue_addr[4]) | (sweep_read & ~sweep_index[0]);
    wire         read1 = (issue & issue_addr[4]) | (sweep_read & sweep_index[0]);
    wire         sweep_write = sweep_zero & core_rst_n;
    wire         write0 = (bump_write & ~compare_addr[4]) | (install & ~miss_region[0]) | (sweep_write & (sweep_cold | ~sweep_index[0]));
    wire         write1 = (bump_write & compare_addr[4]) | (install & miss_region[0]) | (sweep_write & (sweep_cold | sweep_index[0]));
    wire [7:0]   read_row = sweep_active ? sweep_index[8:1] : issue_addr[12:5];
    wire [7:0]   write_row = sweep_active ? sweep_index[8:1] : install ? miss_region[8:1] : compare_addr[12:5];
    wire [127:0] write_data = sweep_active ? 128'd0 : install ? fill_entry : bump_data;

    mie_sram_sp256x128 u_ctr_ram0 (
        .clk          (clk),
        .chip_enable  (read0 | write0),
        .write_enable (write0),
        .address      (write0 ? write_row : read_row),
        .write_data   (write_data),
        .read_data    (ram0_read_data)
    );

    mie_sram_sp256x128 u_ctr_ram1 (
        .clk          (clk),
        .chip_enable  (read1 | write1),
        .write_enable (write1),
        .address      (write1 ? write_row : read_row),
        .write_data   (write_data),
        .read_data    (ram1_read_data)
    );

    // status and events
    reg hit_event;
    reg miss_event;
    reg writeback_event;
    reg fill_drop_event;
    reg retry_event;
    reg exhausted_event;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            hit_event <= 1'b0;
            miss_event <= 1'b0;
            writeback_event <= 1'b0;
            retry_event <= 1'b0;
            exhausted_event <= 1'b0;
        end else begin
            hit_event <= retire;
            miss_event <= miss_detect;
            writeback_event <= wb_fire;
            retry_event <= retire & retry;
            exhausted_event <= retire & exhausted;
        end
    end

    // A fill taken at the last edge before a core reset is judged in the first
    // cycle of the reset, where it is not installed, so every fill that is not
    // installed is dropped and its flag is cleared by a cold reset alone.
    always @(posedge clk) begin
        if (!cold_rst_n) begin
            fill_drop_event <= 1'b0;
        end else begin
            fill_drop_event <= fill_valid & ~install;
        end
    end

    assign event_hit = hit_event;
    assign event_miss = miss_event;
    assign event_writeback = writeback_event;
    assign event_fill_drop = fill_drop_event;
    assign event_retry = retry_event;
    assign event_exhausted = exhausted_event;

    assign counter_idle = queue_empty & ~block_valid & (miss_state == MISS_IDLE);

endmodule
