# CLOCKS
# The compute clock runs at 130 MHz (7.69 ns), the speed grade of release 1.4. The same layout is also signed off
# at release 1.3's 117.5 MHz: that configuration sets CLK_PERIOD_NS to 8.51, and every bound below that follows
# the compute period follows it.
if {[info exists ::env(CLK_PERIOD_NS)]} {
  set clk_period $::env(CLK_PERIOD_NS)
} else {
  set clk_period 7.69
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional operation holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# The registers take their resets from the synchronizers, not from the raw reset ports.
set_case_analysis 0 [get_ports scan_mode]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_clk]

# COMPUTE CLOCK: WAVE STREAMS
set wave_inputs [get_ports {wave_in_valid wave_in_line wave_in_wave0[*] wave_in_wave1[*] wave_out_ready}]
set wave_outputs [get_ports {wave_in_ready wave_out_valid wave_out_line wave_out_wave0[*] wave_out_wave1[*]}]
set_input_delay {*}$clk_arrival -max 4.3 $wave_inputs
set_input_delay {*}$clk_arrival -min 0.0 $wave_inputs
set_output_delay {*}$clk_arrival -max 4.3 $wave_outputs
set_output_delay {*}$clk_arrival -min 0.0 $wave_outputs

# COMPUTE CLOCK: GATE CAPTURE
set gate_inputs [get_ports {gate_in[*] gate_strobe}]
set_input_delay {*}$clk_arrival -max 3.4 $gate_inputs
set_input_delay {*}$clk_arrival -min 0.0 $gate_inputs

# COMPUTE CLOCK: PROBE
set probe_outputs [get_ports {probe_valid probe_data[*]}]
set_output_delay {*}$clk_arrival -max 3.8 $probe_outputs
set_output_delay {*}$clk_arrival -min 0.0 $probe_outputs

# COMPUTE CLOCK: RESET AND SCAN
set clk_quarter [expr {0.25 * $clk_period}]
set clk_test_inputs [get_ports {rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_arrival -max $clk_quarter $clk_test_inputs
set_input_delay {*}$clk_arrival -min 0.0 $clk_test_inputs
set_output_delay {*}$clk_arrival -max $clk_quarter $clk_test_outputs
set_output_delay {*}$clk_arrival -min 0.0 $clk_test_outputs

# APB CLOCK: APB4
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 9.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 9.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# APB CLOCK: RESET AND SCAN
set apb_quarter [expr {0.25 * 20.0}]
set apb_test_inputs [get_ports {apb_rst_n scan_in[7]}]
set_input_delay {*}$apb_arrival -max $apb_quarter $apb_test_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_test_inputs
set_input_delay {*}$apb_arrival -max $apb_quarter -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb_arrival -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$apb_arrival -max $apb_quarter [get_ports {scan_out[7]}]
set_output_delay {*}$apb_arrival -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# The APB request and its response cross between the asynchronous clocks through synchronizers, with their data held until acknowledged, so each path is bounded to one compute clock period instead of a clocked check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Same bound for the acknowledge and the read data going back to the APB clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so a hold check across the crossing has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# Same for the crossing back to the APB clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
