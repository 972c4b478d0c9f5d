# hwq_stop, functional mode (ps, fF)

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mission mode: SRAM inputs from the queue logic, clock gates under their enables
set_case_analysis 0 [get_ports bist_mode]
# Scan is off, but scan_en stays free so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_mode]
