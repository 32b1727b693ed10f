# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# mode
# scan shift is off, so the scan flops load their functional data and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# drivers
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# loads and output slew
set_load 10 [get_ports {l1_*_req_ready l1_*_rsp_*}]
set_load 10 [get_ports {reg_ack reg_rdata* reg_error}]
set_load 20 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_load 5 [get_ports bus_out*]
set_load 10 [get_ports scan_out*]
set_max_transition 200 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# l1 ports, north edge
set l1_inputs [get_ports {l1_*_req_valid l1_*_req_vpn* l1_*_req_ctx* l1_*_req_tag*}]
set l1_outputs [get_ports {l1_*_req_ready l1_*_rsp_*}]
set_input_delay {*}$core -max 640 $l1_inputs
set_input_delay {*}$core -min 0 $l1_inputs
set_output_delay {*}$core -max 640 $l1_outputs
set_output_delay {*}$core -min 0 $l1_outputs

# axi read port, south edge
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_input_delay {*}$core -max 470 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 470 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# through-bus, west in and east out
set_input_delay {*}$core -max 410 [get_ports bus_in*]
set_input_delay {*}$core -min 0 [get_ports bus_in*]
set_output_delay {*}$core -max 410 [get_ports bus_out*]
set_output_delay {*}$core -min 0 [get_ports bus_out*]

# scan ports of chains 0 to 14 sit with the l1 ports and are timed like them
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 640 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 640 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# register port, north edge
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay {*}$cfg -max 4000 $reg_inputs
set_input_delay {*}$cfg -min 0 $reg_inputs
set_output_delay {*}$cfg -max 4000 $reg_outputs
set_output_delay {*}$cfg -min 0 $reg_outputs

# chain 15 holds the cfg_clk flops, so its scan ports go with the register port
set_input_delay {*}$cfg -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]

# resets
# The resets assert asynchronously and reach the first two stages of their synchronizers, and core_rst_n
# also forces the core ports' handshakes low through the clear pin of the second stage. One core cycle
# bounds these paths from the pin, output delay included. The timer follows a clear pin only when told
# to, as make reset-ports does. The synchronizers take care of the release.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] 1176
# removal is not timed, since the release reaches the logic only through the synchronizers
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# crossings between core_clk and cfg_clk
# The register request passes a two-flop synchronizer into core_clk, and its write, address and data
# stay stable while it is high. One core cycle is less than the synchronizer's delay and bounds every path.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 1176
# the two clocks are asynchronous, so no edge pair gives a hold requirement
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The done level passes a two-flop synchronizer into cfg_clk, and the read data and error stay stable
# while it is high, so the same bound of one core cycle holds.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 1176
# as above, asynchronous clocks give no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
