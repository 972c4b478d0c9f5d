# hwq_ring, scan shift at 100 MHz (ps, fF)

# Shift clocks
# The tester drives both clock pins in phase at 100 MHz, so clk and ctl_clk are timed together here. A chain
# passes from ctl_clk flops to clk flops through a lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ctl_clk}]

# Test inputs
# Scan mode opens every clock gate
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# MBIST is off during shift
set_case_analysis 0 [get_ports bist_mode]

# Scan ports, half the shift period outside
set scan_port_delay 5000
