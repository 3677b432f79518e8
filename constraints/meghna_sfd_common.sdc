# Meghna-SFD boundary and derates

# Drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# Loads
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axi_arrival [at_mean_arrival axi_clk]

# Symbol input
set symbol_inputs [get_ports {sym_valid sym_i[*] sym_q[*] sym_tag[*]}]
set_input_delay {*}$core_arrival -max $symbol_budget $symbol_inputs
set_input_delay {*}$core_arrival -min 0.0 $symbol_inputs
set_output_delay {*}$core_arrival -max $symbol_budget [get_ports sym_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports sym_ready]

# Report output
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_arrival -max $report_budget $report_outputs
set_output_delay {*}$core_arrival -min 0.0 $report_outputs
set_input_delay {*}$core_arrival -max $report_budget [get_ports rpt_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports rpt_ready]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
    s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$axi_arrival -max $axi_budget $axi_inputs
set_input_delay {*}$axi_arrival -min 0.0 $axi_inputs
set_output_delay {*}$axi_arrival -max $axi_budget $axi_outputs
set_output_delay {*}$axi_arrival -min 0.0 $axi_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_arrival -max $scan_budget $scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_inputs
set_output_delay {*}$core_arrival -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]
