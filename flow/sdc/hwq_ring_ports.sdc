# hwq_ring drivers, loads, derates and port budgets, read after the mode's clocks (ps, fF)

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {client_wr_ready client_rd_ready client_rsp_valid client_rsp_empty client_rsp_data}]
set_load 10 [get_ports {noc_in_ready noc_out_valid noc_out_queue noc_out_data}]
set_load 4 [get_ports {reg_ack reg_rdata}]
set_load 4 [get_ports scan_out]

# Slew limit: the kit's cells carry 320 ps, the stops' timing views none. Without a limit on the stops' input
# pins, placement left the 1,100 um scan wire to stop 0 unbuffered (5,979 ps at the pin).
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# Client ports, abutted clusters
set clk_outside [at_mean_arrival clk]
set client_inputs [get_ports {client_wr_valid client_wr_queue client_wr_data client_rd_valid client_rd_queue client_rsp_ready}]
set client_outputs [get_ports {client_wr_ready client_rd_ready client_rsp_valid client_rsp_empty client_rsp_data}]
set_input_delay {*}$clk_outside -max 400 $client_inputs
set_input_delay {*}$clk_outside -min 0 $client_inputs
set_output_delay {*}$clk_outside -max 400 $client_outputs
set_output_delay {*}$clk_outside -min 0 $client_outputs

# NoC gateway, router across a channel
set noc_inputs [get_ports {noc_in_valid noc_in_queue noc_in_data noc_out_ready}]
set noc_outputs [get_ports {noc_in_ready noc_out_valid noc_out_queue noc_out_data}]
set_input_delay {*}$clk_outside -max 500 $noc_inputs
set_input_delay {*}$clk_outside -min 0 $noc_inputs
set_output_delay {*}$clk_outside -max 500 $noc_outputs
set_output_delay {*}$clk_outside -min 0 $noc_outputs

# Register port on ctl_clk
set ctl_outside [at_mean_arrival ctl_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set reg_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$ctl_outside -max 2000 $reg_inputs
set_input_delay {*}$ctl_outside -min 0 $reg_inputs
set_output_delay {*}$ctl_outside -max 2000 $reg_outputs
set_output_delay {*}$ctl_outside -min 0 $reg_outputs

# Scan ports, at the mode's scan_port_delay
# Chain 64 begins on the register bridge's ctl_clk flops, so its input counts from ctl_clk. Against clk it would
# meet the 1,000 ps bound between the clocks with the whole clk latency in front of it.
set ctl_scan_input [get_ports {scan_in[64]}]
set scan_inputs [get_ports scan_en]
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne [get_full_name $ctl_scan_input]} {
    lappend scan_inputs $port
  }
}
set_input_delay {*}$clk_outside -max $scan_port_delay $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_input_delay {*}$ctl_outside -max $scan_port_delay $ctl_scan_input
set_input_delay {*}$ctl_outside -min 0 $ctl_scan_input
set_output_delay {*}$clk_outside -max $scan_port_delay [get_ports scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out]

# Configuration requests
# The bus's address, write bit and write data registers load with the broadcast and hold until the next request,
# while each stop's select passes a second register on its way along the strip. A stop therefore captures them two
# cycles after they leave, and the bench asserts that they are unchanged in the cycle before every select. The
# exception passes through the stops' pins, so that it holds with the stops' timing views and in flat timing alike.
set cfg_request_pins [get_pins {u_stop*/cfg_req_addr[*] u_stop*/cfg_req_wdata[*] u_stop*/cfg_req_write}]
set_multicycle_path 2 -setup -through $cfg_request_pins
# Hold stays on the launch edge
set_multicycle_path 1 -hold -through $cfg_request_pins

# Resets
# rst_n is asynchronous at the pin and enters a reset synchronizer in the top and in every stop. One clk
# period bounds its spread along the strip, so all nine synchronizers see it within the same cycle or the next.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Hold on an asynchronous pin is covered by the synchronizers
set_false_path -hold -from [get_ports rst_n]
# ctl_rst_n is asynchronous at the pin and enters the bridge's ctl_clk reset synchronizer. It gets the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ctl_rst_n]
# Hold on an asynchronous pin is covered by the synchronizer
set_false_path -hold -from [get_ports ctl_rst_n]
