# hwq_stop derates, drivers and port budgets, read after the mode's clock

set period [get_property [get_clocks clk] period]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file macro has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Client port: the cluster abuts the north edge and keeps 400 ps of each cycle
set client_inputs [get_ports {client_wr_valid client_wr_queue* client_wr_data* client_rd_valid client_rd_queue* client_rsp_ready}]
set client_outputs [get_ports {client_wr_ready client_rd_ready client_rsp_valid client_rsp_empty client_rsp_data*}]
set_input_delay {*}$outside -max 400 $client_inputs
set_input_delay {*}$outside -min 0 $client_inputs
set_output_delay {*}$outside -max 400 $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs

# Ring: one cycle from a stop's ring register to the next stop's, across about
# 135 um. The ring register drives ring_out_flit directly and gets a quarter of
# the cycle (250 ps at 1 GHz) to reach the east edge. The rest belongs to the
# next stop's station.
set ring_register_share [expr {0.25 * $period}]
set_input_delay {*}$outside -max $ring_register_share [get_ports ring_in_flit*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_flit*]
set_output_delay {*}$outside -max [expr {$period - $ring_register_share}] [get_ports ring_out_flit*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_flit*]

# Configuration bus, MBIST command and scan chains: the top's stages in the
# south strip sit under these pins, and the stop registers them at its south
# edge (scan chains start and end on a flop), so 60% of the cycle is left
# outside
set south_share [expr {0.6 * $period}]
set south_inputs [get_ports {cfg_req_valid cfg_req_write cfg_req_addr* cfg_req_wdata* bist_mode bist_cmd_* scan_mode scan_in*}]
set south_outputs [get_ports {cfg_rsp_valid cfg_rsp_rdata* scan_out*}]
set_input_delay {*}$outside -max $south_share $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_share $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# scan_en is not registered: it fans out to every scan flop through its own
# buffer tree, which gets 70% of the cycle
set_input_delay {*}$outside -max [expr {0.3 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The top ties stop_id to constants at the pins. It feeds the station's
# destination compare, so it gets a small nominal delay rather than a share.
set_input_delay {*}$outside -max 100 [get_ports stop_id*]
set_input_delay {*}$outside -min 0 [get_ports stop_id*]

# rst_n is asynchronous and feeds only the first stage of its synchronizer
set_input_delay {*}$outside 0 [get_ports rst_n]
# Half a functional cycle of wire at most keeps the synchronizer near the pin
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# The second synchronizer stage makes a hold check on the first one moot
set_false_path -hold -from [get_ports rst_n]
