# clocks
# The tester drives both clocks from one source in shift, so they are timed
# together at one period with no crossing exception.
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name hclk -period $shift_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan shift: scan flops take SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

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
set budget [expr {0.3 * $shift_period}]

# core ports
set core_inputs [get_ports {rst_core_n cam_valid cam_first cam_last cam_data[*] pose_valid pose_last pose_data[*]
  ovl_valid ovl_first ovl_last ovl_data[*] disp_ready}]
set core_outputs [get_ports {cam_ready pose_ready ovl_ready disp_valid disp_first disp_last disp_data[*]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# bus ports
set bus_inputs [get_ports {hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus_outside -max $budget $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max $budget $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max $budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_input_delay {*}$bus_outside -max $budget -add_delay $scan_inputs
set_input_delay {*}$bus_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max $budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set_output_delay {*}$bus_outside -max $budget -add_delay $scan_outputs
set_output_delay {*}$bus_outside -min 0 -add_delay $scan_outputs
