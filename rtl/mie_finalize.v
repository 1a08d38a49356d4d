module mie_finalize (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        core_rst_n,
    input  wire        cold_rst_n,

    input  wire        alloc,
    input  wire        alloc_evict,
    input  wire [8:0]  alloc_slot,
    output wire [4:0]  alloc_index,
    output wire        queue_room,
    output wire        queue_empty,

    input  wire        value_write,
    input  wire [4:0]  value_index,
    input  wire [63:0] value,

    input  wire        status_valid,
    input  wire        status_retry,
    input  wire        status_exhausted,
    input  wire        status_rekey,

    input  wire        pad_valid,
    input  wire [63:0] pad_data,

    output wire        l2_rsp_valid,
    output wire        l2_rsp_op,
    output wire [8:0]  l2_rsp_slot,
    output wire        l2_rsp_pass,
    output wire        l2_rsp_rekey,
    output wire        l2_rsp_retry,
    output wire [63:0] l2_rsp_tag,

    output wire        event_fill_pass,
    output wire        event_fill_fail,
    output wire        event_evict,
    output wire        event_pad_drop
);

    localparam ENTRIES = 32;

    reg  [5:0]    tail;
    reg  [5:0]    status_pointer;
    reg  [5:0]    head;
    reg  [ENTRIES-1:0] head_select;
    reg           pad_pending;
    reg  [63:0]   pad_value;

    reg           response_valid;
    reg           response_op;
    reg  [8:0]    response_slot;
    reg           response_pass;
    reg           response_rekey;
    reg           response_retry;
    reg  [63:0]   response_tag;

    reg           fill_pass_flag;
    reg           fill_fail_flag;
    reg           evict_flag;
    reg           pad_drop_flag;

    wire [5:0]    occupancy;
    wire          outstanding;
    wire          release_head;
    wire          tail_clk;
    wire          status_pointer_clk;
    wire          head_clk;
    wire          pad_clk;
    wire          response_clk;

    wire [ENTRIES-1:0]    entry_evict;
    wire [ENTRIES*9-1:0]  entry_slot;
    wire [ENTRIES*64-1:0] entry_value;
    wire [ENTRIES-1:0]    entry_retry;
    wire [ENTRIES-1:0]    entry_exhausted;
    wire [ENTRIES-1:0]    entry_rekey;

    reg           head_evict;
    reg  [8:0]    head_slot;
    reg  [63:0]   head_value;
    reg           head_retry;
    reg           head_exhausted;
    reg           head_rekey;
    wire          head_refused;
    integer       k;
    wire [63:0]   difference;
    wire          match;

    // entries
    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            localparam [4:0] INDEX = i;
            wire alloc_clk;
            wire value_clk;
            wire status_clk;
            reg        evict_bit;
            reg  [8:0] slot;
            reg [63:0] stored_value;
            reg        retry_bit;
            reg        exhausted_bit;
            reg        rekey_bit;

            mie_clock_gate u_alloc_gate (
                .clk         (clk),
                .enable      ((alloc & (tail[4:0] == INDEX)) | ~core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (alloc_clk)
            );

            always @(posedge alloc_clk) begin
                evict_bit <= alloc_evict;
                slot <= alloc_slot;
            end

            mie_clock_gate u_value_gate (
                .clk         (clk),
                .enable      ((value_write & (value_index == INDEX)) | ~core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (value_clk)
            );

            always @(posedge value_clk) begin
                stored_value <= value;
            end

            mie_clock_gate u_status_gate (
                .clk         (clk),
                .enable      ((status_valid & (status_pointer[4:0] == INDEX)) | ~core_rst_n),
                .test_enable (scan_en),
                .gated_clk   (status_clk)
            );

            always @(posedge status_clk) begin
                retry_bit <= status_retry;
                exhausted_bit <= status_exhausted;
                rekey_bit <= status_rekey;
            end

            assign entry_evict[i] = evict_bit;
            assign entry_slot[9*i+8:9*i] = slot;
            assign entry_value[64*i+63:64*i] = stored_value;
            assign entry_retry[i] = retry_bit;
            assign entry_exhausted[i] = exhausted_bit;
            assign entry_rekey[i] = rekey_bit;
        end
    endgenerate

    // occupancy and room
    assign occupancy = tail - head;
    assign queue_empty = (tail == head);
    assign alloc_index = tail[4:0];

    // alloc arrives late from the request port, so it only steers the final select
    assign queue_room = alloc ? (release_head ? (occupancy <= 6'd30) : (occupancy <= 6'd29))
                              : (release_head ? (occupancy <= 6'd31) : (occupancy <= 6'd30));

    // tail
    mie_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (alloc | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        if (!core_rst_n) begin
            tail <= 6'd0;
        end else begin
            tail <= tail + 6'd1;
        end
    end

    // status pointer
    mie_clock_gate u_status_pointer_gate (
        .clk         (clk),
        .enable      (status_valid | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (status_pointer_clk)
    );

    always @(posedge status_pointer_clk) begin
        if (!core_rst_n) begin
            status_pointer <= 6'd0;
        end else begin
            status_pointer <= status_pointer + 6'd1;
        end
    end

    // pad register
    always @(posedge clk) begin
        if (!core_rst_n) begin
            pad_pending <= 1'b0;
        end else begin
            pad_pending <= pad_valid;
        end
    end

    mie_clock_gate u_pad_gate (
        .clk         (clk),
        .enable      (pad_valid | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (pad_clk)
    );

    always @(posedge pad_clk) begin
        pad_value <= pad_data;
    end

    // head entry and compare
    // a pad is matched only to an entry whose counter block has left, so a stray pad is dropped
    assign outstanding = (status_pointer != head);
    assign release_head = pad_pending & outstanding;

    // the head is also kept one-hot, so the entry read is a single AND-OR level
    always @(*) begin
        head_evict = 1'b0;
        head_slot = 9'd0;
        head_value = 64'd0;
        head_retry = 1'b0;
        head_exhausted = 1'b0;
        head_rekey = 1'b0;
        for (k = 0; k < ENTRIES; k = k + 1) begin
            head_evict = head_evict | (entry_evict[k] & head_select[k]);
            head_slot = head_slot | (entry_slot[9*k +: 9] & {9{head_select[k]}});
            head_value = head_value | (entry_value[64*k +: 64] & {64{head_select[k]}});
            head_retry = head_retry | (entry_retry[k] & head_select[k]);
            head_exhausted = head_exhausted | (entry_exhausted[k] & head_select[k]);
            head_rekey = head_rekey | (entry_rekey[k] & head_select[k]);
        end
    end

    assign head_refused = head_retry | head_exhausted;

    assign difference = head_value ^ pad_value;
    assign match = (difference == 64'd0);

    // head
    mie_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (release_head | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (!core_rst_n) begin
            head <= 6'd0;
            head_select <= {{(ENTRIES-1){1'b0}}, 1'b1};
        end else begin
            head <= head + 6'd1;
            head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
        end
    end

    // response
    always @(posedge clk) begin
        if (!core_rst_n) begin
            response_valid <= 1'b0;
        end else begin
            response_valid <= release_head;
        end
    end

    mie_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (release_head | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        if (!core_rst_n) begin
            response_op <= 1'b0;
            response_slot <= 9'd0;
            response_pass <= 1'b0;
            response_rekey <= 1'b0;
            response_retry <= 1'b0;
            response_tag <= 64'd0;
        end else begin
            response_op <= head_evict;
            response_slot <= head_slot;
            response_pass <= head_evict ? ~head_refused : match;
            response_rekey <= head_evict & head_rekey;
            response_retry <= head_evict & head_retry;
            response_tag <= (head_evict & ~head_refused) ? difference : 64'd0;
        end
    end

    assign l2_rsp_valid = response_valid & core_rst_n;
    assign l2_rsp_op = response_op;
    assign l2_rsp_slot = response_slot;
    assign l2_rsp_pass = response_pass;
    assign l2_rsp_rekey = response_rekey;
    assign l2_rsp_retry = response_retry;
    assign l2_rsp_tag = response_tag;

    // events
    always @(posedge clk) begin
        if (!core_rst_n) begin
            fill_pass_flag <= 1'b0;
            fill_fail_flag <= 1'b0;
            evict_flag <= 1'b0;
        end else begin
            fill_pass_flag <= release_head & ~head_evict & match;
            fill_fail_flag <= release_head & ~head_evict & ~match;
            evict_flag <= release_head & head_evict & ~head_refused;
        end
    end

    // A pad taken at the last edge before a core reset is judged in the first
    // cycle of the reset, so its drop flag is cleared by a cold reset alone.
    always @(posedge clk) begin
        if (!cold_rst_n) begin
            pad_drop_flag <= 1'b0;
        end else begin
            pad_drop_flag <= pad_pending & ~outstanding;
        end
    end

    assign event_fill_pass = fill_pass_flag;
    assign event_fill_fail = fill_fail_flag;
    assign event_evict = evict_flag;
    assign event_pad_drop = pad_drop_flag;

endmodule
