# hwq_stop, MBIST at speed (ps, fF)

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MBIST mode: SRAM inputs from the registered MBIST command
set_case_analysis 1 [get_ports bist_mode]
# Scan is off in an MBIST run
set_case_analysis 0 [get_ports scan_mode]
