# hwq_stop, scan shift at 100 MHz (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan mode opens every clock gate through its test enable
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
