# clocks
set core_period 1111
set bus_period 3333
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $bus_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# functional operation: scan flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its arcs and checks get 10%. Both its
# setup and hold requirements grow, since a smaller hold check would help.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# camera
set camera_inputs [get_ports {cam_valid cam_first cam_last cam_data[*]}]
set_input_delay {*}$core_outside -max 500 $camera_inputs
set_input_delay {*}$core_outside -min 0 $camera_inputs
set_output_delay {*}$core_outside -max 500 [get_ports cam_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cam_ready]

# pose
set pose_inputs [get_ports {pose_valid pose_last pose_data[*]}]
set_input_delay {*}$core_outside -max 610 $pose_inputs
set_input_delay {*}$core_outside -min 0 $pose_inputs
set_output_delay {*}$core_outside -max 610 [get_ports pose_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pose_ready]

# overlay
set overlay_inputs [get_ports {ovl_valid ovl_first ovl_last ovl_data[*]}]
set_input_delay {*}$core_outside -max 560 $overlay_inputs
set_input_delay {*}$core_outside -min 0 $overlay_inputs
set_output_delay {*}$core_outside -max 560 [get_ports ovl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ovl_ready]

# display
set display_outputs [get_ports {disp_valid disp_first disp_last disp_data[*]}]
set_output_delay {*}$core_outside -max 450 $display_outputs
set_output_delay {*}$core_outside -min 0 $display_outputs
set_input_delay {*}$core_outside -max 450 [get_ports disp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports disp_ready]

# ahb
# hresetn is the bus reset and gates ahb_hreadyout and ahb_hresp, so it takes
# the bus input budget. That leaves 100 ps from pin to pin through the gate.
set bus_inputs [get_ports {hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus_outside -max 1600 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1600 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# scan
# Chains end on core clock flops, so the scan ports are timed against clk_core.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# resets
# rst_core_n is launched by clk_core at the pin, so that the bound below
# applies to a timed path. hresetn is timed with the bus inputs above, and its
# path to its synchronizer is an ordinary hclk path.
set reset_inputs [get_ports {rst_core_n hresetn}]
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
# The core reset pin ends on a two-flop synchronizer, so only the wire to the
# registers is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -to [all_registers -data_pins]
# no hold check on an asynchronous reset pin at a register
set_false_path -hold -from $reset_inputs -to [all_registers -data_pins]

# clock crossings
# asynchronous crossing into a synchronizer or handshake-held data: one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# asynchronous crossing into a synchronizer or handshake-held data: one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
