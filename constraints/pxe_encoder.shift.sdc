source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives all three clock pins from one 25 MHz source in shift mode, so the clocks are timed together
# and need no crossing bounds. Every chain stays within one clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_net -period 40.0 [get_ports clk_net]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
set_case_analysis 1 [get_ports scan_en] ;# scan muxes on scan data, macros disabled
set_case_analysis 1 [get_ports test_mode] ;# reset synchronizers bypassed

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_net clk_reg}]
set_load 0.020 [all_outputs]

# CORE DOMAIN PORTS (clk_core)
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast rst_core_n
                            scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*]
                             m_axi_arcache[*] m_axi_arprot[*] m_axi_rready scan_out[0] scan_out[1] scan_out[2]
                             scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# NETWORK DOMAIN PORTS (clk_net)
set net_edge [at_mean_arrival clk_net]
set net_inputs [get_ports {budget_valid budget_bytes[*] stream_ready rst_net_n scan_in[14]}]
set net_outputs [get_ports {stream_valid stream_data[*] stream_last scan_out[14]}]
set_input_delay {*}$net_edge -max 10.0 $net_inputs
set_input_delay {*}$net_edge -min 0.0 $net_inputs
set_output_delay {*}$net_edge -max 10.0 $net_outputs
set_output_delay {*}$net_edge -min 0.0 $net_outputs

# REGISTER DOMAIN PORTS (clk_reg)
set reg_edge [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$reg_edge -max 10.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 10.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs
