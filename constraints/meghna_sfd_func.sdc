# Meghna-SFD functional mode

# Core clock
create_clock -name clk -period 7.35 [get_ports clk]

# AXI clock, clk divided by two at the source
# Both waveforms start at 0, so every rising edge of axi_clk meets a rising edge of clk.
create_clock -name axi_clk -period 14.7 -waveform {0 7.35} [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip delivers clk and axi_clk with up to 100 ps of skew between the ports. An inter-clock
# uncertainty replaces the clock's own, so these figures carry the 0.2 and 0.05 ns plus that skew.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 0.3
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 0.3
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 0.15
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 0.15

# Scan mode is off in functional use, so the reset synchronisers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable is held low in functional use, so every flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Port budgets
set symbol_budget 2.8
set report_budget 3.1
set axi_budget 6.9
set scan_budget [expr {0.4 * 7.35}]
source constraints/meghna_sfd_common.sdc

# Reset ports, launched by their own domain's clock
set_input_delay {*}$core_arrival 0.0 [get_ports rst_n]
set_input_delay {*}$axi_arrival 0.0 [get_ports axi_rst_n]

# rst_n may change at any time, and only the first stage of the core reset synchroniser samples it. Its path
# there is bounded to one core clock period, so that the synchroniser sees each change within a cycle.
set_max_delay 7.35 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins core_reset_sync/first_stage*/D]
# An asynchronous input has no hold requirement; the synchroniser resolves any arrival.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise reaches only the first stage of the AXI reset synchroniser, bounded to one AXI clock period.
set_max_delay 14.7 -ignore_clock_latency -from [get_ports axi_rst_n] -to [get_pins axi_reset_sync/first_stage*/D]
# An asynchronous input has no hold requirement; the synchroniser resolves any arrival.
set_false_path -hold -from [get_ports axi_rst_n]
