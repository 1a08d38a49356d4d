# clocks, both from the tester at 200 MHz
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# the kit gives both macros a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# shift mode: scan_en is left free, so that its changes between shift and
# capture are timed at the tester clock, setup and hold, through its buffer
# tree to every scan flop's SE pin and every clock gate's test enable. The
# paths of the capture cycle are timed here at the tester period as well.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# scan chains, half the tester period: chains 0 to 6 run on clk_core and chain 7 on clk_cfg
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# functional ports and resets
# The tester holds these steady through a shift and strobes none of the outputs. They get
# half the tester period against their own clock instead of a false path, so that every
# path that reaches them stays timed in this mode as well.
set core_inputs [get_ports {rst_core_n l2_req_valid l2_req_op* l2_req_slot* l2_req_addr* l2_req_data* l2_req_mask* l2_req_tag* cph_ctr_ready cph_pad_* mdc_rd_ready mdc_fill_valid mdc_fill_data* mdc_wb_ready}]
set core_outputs [get_ports {l2_req_ready l2_rsp_* cph_ctr_valid cph_ctr_block* mdc_rd_valid mdc_rd_addr* mdc_fill_ready mdc_wb_valid mdc_wb_addr* mdc_wb_data*}]
set cfg_inputs [get_ports {rst_cfg_n s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max 2500 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2500 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
