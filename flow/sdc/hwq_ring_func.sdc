# hwq_ring, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Control clock
create_clock -name ctl_clk -period 5000 [get_ports ctl_clk]
set_clock_uncertainty -setup 150 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# Crossings between clk and ctl_clk
# The two clocks are asynchronous and only the register bridge crosses. Its request level enters a two-flop
# synchronizer in clk, and the held request is sampled only after that level has been seen, at least one clk
# period after it was launched. One clk period therefore bounds every path from ctl_clk to clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
# Hold between asynchronous clocks is covered by the synchronizers, the bound above stands for it
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
# Back to ctl_clk, the acknowledge level is synchronized and qualifies the read data held in clk. The same bound
# keeps every such path well inside one ctl_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
# Hold between asynchronous clocks is covered by the synchronizers, the bound above stands for it
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

# Static test inputs
# Functional mode: the stops' SRAM inputs take their own logic
set_case_analysis 0 [get_ports bist_mode]
# Clock gates follow their enables, scan is off
set_case_analysis 0 [get_ports scan_mode]

# Scan ports
# The design has no at-speed capture mode, so scan_en is held low here and the tester drives the chains only in
# shift. A tester pin at the boundary takes a tenth of the period. Each scan_out pin leaves an AND gate with
# scan_en (flow/common/ring_scan.tcl), so with scan_en at 0 the outputs are constant and carry no path here.
set_case_analysis 0 [get_ports scan_en]
set scan_port_delay 100
# The case above does not reach into the stops, whose timing views keep their scan arcs for shift mode. Inside a
# stop each scan_in pin reaches only scan inputs of flops whose scan enable is the stop's scan_en pin, through
# buffers alone (scripts/scan_paths.py proves it on the stop's final netlist), so with scan_en at 0 no path
# through these pins is sensitized.
set_false_path -through [get_pins {u_stop*/scan_in[*]}]
