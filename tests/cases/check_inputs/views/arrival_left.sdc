# Quad port budgets, one of them through the measured mean arrival

create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Quad input
set quad_in [get_ports {quad_valid quad_color[*] quad_header[*]}]
set_input_delay {*}$core -max 470 $quad_in
set_input_delay -clock clk -min [mean_clock_arrival clk] $quad_in
