# FUNCTIONAL CONSTRAINTS
source constraints/func.sdc

# SCAN
# The flow releases the scan enable and test mode, so that hold repair also covers the shift paths and the
# raw reset bypass. Sign-off times each mode with its own case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]

# The scan enable changes only between shift and capture, and shift runs at 40 ns, so its paths are bounded
# to 30 ns. The port also carries an APB clock delay, and this bound overrides that clock crossing's one
# compute period.
# The test mode is static in every mode.
set_max_delay 30.0 -from [get_ports {scan_en scan_mode}]

# APB CROSSING
# The APB request registers reach the register clock-gate enables in u_regs through 25 gates of address decode.
# With the fitted wire estimate, these paths still read up to 0.36 ns kinder at global route than at sign-off on
# run 10's layout (0.16 ns spread), so the flow repairs them to a bound 0.4 ns inside the compute period that
# func.sdc sets as theirs ($clk_period, 7.69 ns for release 1.4).
set_max_delay [expr {$clk_period - 0.4}] -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]

# SLEW TARGET
# Weak gates on long nets were 0.6 ns slower after extraction at maximum RC than at global route, so the flow
# keeps every signal slew under 0.75 ns. Sign-off holds only the cells' own limits.
set_max_transition 0.75 [current_design]
