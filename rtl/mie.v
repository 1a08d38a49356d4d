// Lane count: 3 for the block (release 1.1), 4 for the four-lane derivative,
// whose design file and synthesis define MIE_LANES.
`ifndef MIE_LANES
`define MIE_LANES 3
`endif

module mie #(
    parameter LANES = `MIE_LANES
) (
    input  wire         clk_core,
    input  wire         clk_cfg,
    input  wire         rst_core_n,
    input  wire         rst_cfg_n,

    input  wire         l2_req_valid,
    output wire         l2_req_ready,
    input  wire [1:0]   l2_req_op,
    input  wire [8:0]   l2_req_slot,
    input  wire [39:0]  l2_req_addr,
    input  wire [255:0] l2_req_data,
    input  wire [31:0]  l2_req_mask,
    input  wire [63:0]  l2_req_tag,

    output wire         l2_rsp_valid,
    output wire         l2_rsp_op,
    output wire [8:0]   l2_rsp_slot,
    output wire         l2_rsp_pass,
    output wire         l2_rsp_rekey,
    output wire         l2_rsp_retry,
    output wire [63:0]  l2_rsp_tag,

    output wire         cph_ctr_valid,
    input  wire         cph_ctr_ready,
    output wire [127:0] cph_ctr_block,
    input  wire         cph_pad_valid,
    input  wire [127:0] cph_pad_data,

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

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [11:0]  s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // resets
    wire         core_rst_n;
    wire         cfg_rst_n;
    wire         cold_rst_n;

    // register file
    wire         engine_enable;
    wire         clear_pulse;
    wire [7:0]   key_write;
    wire [31:0]  key_wdata;
    wire         idle;

    // front end to hash path and finalize
    wire         alloc;
    wire         alloc_evict;
    wire [8:0]   alloc_slot;
    wire [4:0]   alloc_index;
    wire         queue_room;
    wire         queue_empty;
    wire         lookup_push;
    wire         lookup_evict;
    wire [39:0]  lookup_addr;
    wire         request_valid;
    wire [1:0]   request_op;
    wire [8:0]   request_slot;
    wire [39:0]  request_addr;
    wire [255:0] request_data;
    wire [31:0]  request_mask;
    wire [63:0]  request_tag;
    wire [4:0]   request_index;
    wire         request_take;
    wire         request_stall_next;

    // hash path
    wire         bank_valid;
    wire [1:0]   bank_op;
    wire [8:0]   bank_slot;
    wire [63:0]  lane_sum;
    wire [255:0] bank_result;
    wire         value_write;
    wire [4:0]   value_index;
    wire [63:0]  value;
    wire         hash_busy;

    // counter path
    wire         status_valid;
    wire         status_retry;
    wire         status_exhausted;
    wire         status_rekey;
    wire         sweep_busy;
    wire         counter_idle;
    wire         cold_flag;
    wire         rekey_open;
    wire [35:0]  rekey_region;
    wire [15:0]  rekey_mask;

    // events
    wire         event_miss;
    wire         event_writeback;
    wire         event_fill_drop;
    wire         event_retry;
    wire         event_exhausted;
    wire         event_fill_pass;
    wire         event_fill_fail;
    wire         event_evict;
    wire         event_pad_drop;
    wire         event_protocol_error;
    wire [287:0] counter_values;
    wire         exhausted_error;

    mie_reset_ctrl u_reset (
        .clk_core   (clk_core),
        .clk_cfg    (clk_cfg),
        .rst_core_n (rst_core_n),
        .rst_cfg_n  (rst_cfg_n),
        .core_rst_n (core_rst_n),
        .cfg_rst_n  (cfg_rst_n),
        .cold_rst_n (cold_rst_n)
    );

    mie_req_frontend u_frontend (
        .clk                  (clk_core),
        .core_rst_n           (core_rst_n),
        .cold_rst_n           (cold_rst_n),
        .scan_en              (scan_en),
        .engine_enable        (engine_enable),
        .sweep_busy           (sweep_busy),
        .queue_room           (queue_room),
        .l2_req_valid         (l2_req_valid),
        .l2_req_ready         (l2_req_ready),
        .l2_req_op            (l2_req_op),
        .l2_req_slot          (l2_req_slot),
        .l2_req_addr          (l2_req_addr),
        .l2_req_data          (l2_req_data),
        .l2_req_mask          (l2_req_mask),
        .l2_req_tag           (l2_req_tag),
        .alloc                (alloc),
        .alloc_evict          (alloc_evict),
        .alloc_slot           (alloc_slot),
        .alloc_index          (alloc_index),
        .lookup_push          (lookup_push),
        .lookup_evict         (lookup_evict),
        .lookup_addr          (lookup_addr),
        .request_valid        (request_valid),
        .request_op           (request_op),
        .request_slot         (request_slot),
        .request_addr         (request_addr),
        .request_data         (request_data),
        .request_mask         (request_mask),
        .request_tag          (request_tag),
        .request_index        (request_index),
        .request_take         (request_take),
        .request_stall_next   (request_stall_next),
        .event_protocol_error (event_protocol_error)
    );

    mie_gf_array #(
        .LANES (LANES)
    ) u_gf_array (
        .clk_core           (clk_core),
        .clk_cfg            (clk_cfg),
        .cold_rst_n         (cold_rst_n),
        .scan_en            (scan_en),
        .key_write          (key_write),
        .key_wdata          (key_wdata),
        .request_valid      (request_valid),
        .request_op         (request_op),
        .request_slot       (request_slot),
        .request_addr       (request_addr),
        .request_data       (request_data),
        .request_mask       (request_mask),
        .request_tag        (request_tag),
        .request_index      (request_index),
        .request_take       (request_take),
        .request_stall_next (request_stall_next),
        .bank_valid         (bank_valid),
        .bank_op            (bank_op),
        .bank_slot          (bank_slot),
        .lane_sum           (lane_sum),
        .bank_result        (bank_result),
        .value_write        (value_write),
        .value_index        (value_index),
        .value              (value),
        .hash_busy          (hash_busy)
    );

    mie_acc_bank #(
        .BANK (0)
    ) u_acc_bank0 (
        .clk        (clk_core),
        .cold_rst_n (cold_rst_n),
        .scan_en    (scan_en),
        .bank_valid (bank_valid),
        .bank_op    (bank_op),
        .bank_slot  (bank_slot),
        .lane_sum   (lane_sum),
        .result     (bank_result[63:0])
    );

    mie_acc_bank #(
        .BANK (1)
    ) u_acc_bank1 (
        .clk        (clk_core),
        .cold_rst_n (cold_rst_n),
        .scan_en    (scan_en),
        .bank_valid (bank_valid),
        .bank_op    (bank_op),
        .bank_slot  (bank_slot),
        .lane_sum   (lane_sum),
        .result     (bank_result[127:64])
    );

    mie_acc_bank #(
        .BANK (2)
    ) u_acc_bank2 (
        .clk        (clk_core),
        .cold_rst_n (cold_rst_n),
        .scan_en    (scan_en),
        .bank_valid (bank_valid),
        .bank_op    (bank_op),
        .bank_slot  (bank_slot),
        .lane_sum   (lane_sum),
        .result     (bank_result[191:128])
    );

    mie_acc_bank #(
        .BANK (3)
    ) u_acc_bank3 (
        .clk        (clk_core),
        .cold_rst_n (cold_rst_n),
        .scan_en    (scan_en),
        .bank_valid (bank_valid),
        .bank_op    (bank_op),
        .bank_slot  (bank_slot),
        .lane_sum   (lane_sum),
        .result     (bank_result[255:192])
    );

    mie_ctr_cache u_ctr_cache (
        .clk              (clk_core),
        .scan_en          (scan_en),
        .core_rst_n       (core_rst_n),
        .cfg_rst_n        (cfg_rst_n),
        .cold_rst_n       (cold_rst_n),
        .lookup_push      (lookup_push),
        .lookup_evict     (lookup_evict),
        .lookup_addr      (lookup_addr),
        .cph_ctr_valid    (cph_ctr_valid),
        .cph_ctr_ready    (cph_ctr_ready),
        .cph_ctr_block    (cph_ctr_block),
        .status_valid     (status_valid),
        .status_retry     (status_retry),
        .status_exhausted (status_exhausted),
        .status_rekey     (status_rekey),
        .mdc_rd_valid     (mdc_rd_valid),
        .mdc_rd_ready     (mdc_rd_ready),
        .mdc_rd_addr      (mdc_rd_addr),
        .mdc_fill_valid   (mdc_fill_valid),
        .mdc_fill_ready   (mdc_fill_ready),
        .mdc_fill_data    (mdc_fill_data),
        .mdc_wb_valid     (mdc_wb_valid),
        .mdc_wb_ready     (mdc_wb_ready),
        .mdc_wb_addr      (mdc_wb_addr),
        .mdc_wb_data      (mdc_wb_data),
        .sweep_busy       (sweep_busy),
        .counter_idle     (counter_idle),
        .cold_flag        (cold_flag),
        .rekey_open       (rekey_open),
        .rekey_region     (rekey_region),
        .rekey_mask       (rekey_mask),
        .event_hit        (),
        .event_miss       (event_miss),
        .event_writeback  (event_writeback),
        .event_fill_drop  (event_fill_drop),
        .event_retry      (event_retry),
        .event_exhausted  (event_exhausted)
    );

    mie_finalize u_finalize (
        .clk              (clk_core),
        .scan_en          (scan_en),
        .core_rst_n       (core_rst_n),
        .cold_rst_n       (cold_rst_n),
        .alloc            (alloc),
        .alloc_evict      (alloc_evict),
        .alloc_slot       (alloc_slot),
        .alloc_index      (alloc_index),
        .queue_room       (queue_room),
        .queue_empty      (queue_empty),
        .value_write      (value_write),
        .value_index      (value_index),
        .value            (value),
        .status_valid     (status_valid),
        .status_retry     (status_retry),
        .status_exhausted (status_exhausted),
        .status_rekey     (status_rekey),
        .pad_valid        (cph_pad_valid),
        .pad_data         (cph_pad_data[63:0]),
        .l2_rsp_valid     (l2_rsp_valid),
        .l2_rsp_op        (l2_rsp_op),
        .l2_rsp_slot      (l2_rsp_slot),
        .l2_rsp_pass      (l2_rsp_pass),
        .l2_rsp_rekey     (l2_rsp_rekey),
        .l2_rsp_retry     (l2_rsp_retry),
        .l2_rsp_tag       (l2_rsp_tag),
        .event_fill_pass  (event_fill_pass),
        .event_fill_fail  (event_fill_fail),
        .event_evict      (event_evict),
        .event_pad_drop   (event_pad_drop)
    );

    assign idle = ~hash_busy & queue_empty & counter_idle & ~sweep_busy;

    mie_regfile #(
        .LANES (LANES)
    ) u_regfile (
        .clk             (clk_cfg),
        .scan_en         (scan_en),
        .cfg_rst_n       (cfg_rst_n),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .idle            (idle),
        .sweep_busy      (sweep_busy),
        .exhausted_error (exhausted_error),
        .rekey_open      (rekey_open),
        .cold_flag       (cold_flag),
        .rekey_region    (rekey_region),
        .rekey_mask      (rekey_mask),
        .counter_values  (counter_values),
        .engine_enable   (engine_enable),
        .clear_pulse     (clear_pulse),
        .key_write       (key_write),
        .key_wdata       (key_wdata)
    );

    mie_event_counters u_events (
        .clk                  (clk_core),
        .scan_en              (scan_en),
        .cold_rst_n           (cold_rst_n),
        .clear_pulse          (clear_pulse),
        .event_fill_pass      (event_fill_pass),
        .event_fill_fail      (event_fill_fail),
        .event_evict          (event_evict),
        .event_retry          (event_retry),
        .event_miss           (event_miss),
        .event_writeback      (event_writeback),
        .event_fill_drop      (event_fill_drop),
        .event_pad_drop       (event_pad_drop),
        .event_protocol_error (event_protocol_error),
        .event_exhausted      (event_exhausted),
        .counter_values       (counter_values),
        .exhausted_error      (exhausted_error)
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule
