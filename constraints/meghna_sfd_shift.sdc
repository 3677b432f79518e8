# Meghna-SFD scan shift mode

# Clocks at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip delivers clk and axi_clk with up to 100 ps of skew between the ports. An inter-clock
# uncertainty replaces the clock's own, so these figures carry the 0.2 and 0.05 ns plus that skew.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -setup 0.3
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -setup 0.3
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axi_clk] -hold 0.15
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks clk] -hold 0.15

# Scan mode is on while the tester shifts, so each reset port drives its domain's reset directly.
# Scan enable stays a timed input, so that shift and capture are both covered.
set_case_analysis 1 [get_ports scan_mode]

# Port budgets, 40% of the period for the tester
set symbol_budget 16.0
set report_budget 16.0
set axi_budget 16.0
set scan_budget 16.0
source constraints/meghna_sfd_common.sdc

# Resets, timed inputs while scan bypasses the synchronisers
set_input_delay {*}$core_arrival -max 16.0 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi_arrival -max 16.0 [get_ports axi_rst_n]
set_input_delay {*}$axi_arrival -min 0.0 [get_ports axi_rst_n]
