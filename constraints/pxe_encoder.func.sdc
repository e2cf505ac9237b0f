source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_net -period 8.000 [get_ports clk_net]
create_clock -name clk_reg -period 20.000 [get_ports clk_reg]

set_clock_uncertainty -setup 0.255 [get_clocks clk_core]
set_clock_uncertainty -setup 0.240 [get_clocks clk_net]
set_clock_uncertainty -setup 0.600 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.050 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
set_case_analysis 0 [get_ports scan_en] ;# scan muxes on functional data
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in circuit

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_net clk_reg}]
set_load 0.020 [all_outputs]

# AXI READ MASTER (clk_core)
set core_edge [at_mean_arrival clk_core]
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*]
                            m_axi_arcache[*] m_axi_arprot[*] m_axi_rready}]
set_input_delay {*}$core_edge -max 3.4 $axi_inputs
set_input_delay {*}$core_edge -min 0.0 $axi_inputs
set_output_delay {*}$core_edge -max 3.4 $axi_outputs
set_output_delay {*}$core_edge -min 0.0 $axi_outputs

# BUDGET AND STREAM (clk_net)
set net_edge [at_mean_arrival clk_net]
set budget_inputs [get_ports {budget_valid budget_bytes[*]}]
set_input_delay {*}$net_edge -max 4.2 $budget_inputs
set_input_delay {*}$net_edge -min 0.0 $budget_inputs
set_input_delay {*}$net_edge -max 3.6 [get_ports stream_ready]
set_input_delay {*}$net_edge -min 0.0 [get_ports stream_ready]
set stream_outputs [get_ports {stream_valid stream_data[*] stream_last}]
set_output_delay {*}$net_edge -max 3.6 $stream_outputs
set_output_delay {*}$net_edge -min 0.0 $stream_outputs

# REGISTER PORT (clk_reg)
set reg_edge [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 10.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 10.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# RESETS
# Each reset pin is asserted asynchronously and released through its own synchronizer. The input delays only
# give the pins a clock. The release is bounded to one clk_net period and its hold check is removed.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$net_edge 0.0 [get_ports rst_net_n]
set_input_delay {*}$reg_edge 0.0 [get_ports rst_reg_n]
set reset_ports [get_ports {rst_core_n rst_net_n rst_reg_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports ;# asynchronous assertion, synchronized release
set_false_path -hold -from $reset_ports ;# release is retimed by the synchronizer

# SCAN PORTS
# Scan ports carry data only in shift mode, whose constraints give them their budget. Here each takes the clock
# of its chain, and its setup paths are only bounded, so that the first and last flop of every chain stay timed
# without a functional budget. Hold is still checked.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_edge 0.0 $core_scan_in
set_output_delay {*}$core_edge 0.0 $core_scan_out
set_input_delay {*}$net_edge 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$net_edge 0.0 [get_ports {scan_out[14]}]
set_input_delay {*}$reg_edge 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_edge 0.0 [get_ports {scan_out[15]}]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_in[*]}] ;# shift data, held still in this mode
set_max_delay 8.0 -ignore_clock_latency -to [get_ports {scan_out[*]}] ;# observed only in shift mode

# CROSSINGS
# The three clocks are asynchronous, and each crossing is a synchronizer, a Gray pointer or a word held through
# a handshake. Every bound is one clk_net period, so the bits of a pointer or held word land within one capture
# cycle. Hold is left to the synchronizers on every crossing.
# Gray write pointer, budget acknowledge toggle and the core reset indication into the network side
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_net]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_net] ;# synchronized, no hold relation
# Gray read pointer, budget request toggle and held budget word into the core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_net] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_net] -to [get_clocks clk_core] ;# synchronized, no hold relation
# Register request, held address and write data into the core
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core] ;# synchronized, no hold relation
# Register acknowledge and held read data back to the register port
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg] ;# synchronized, no hold relation
