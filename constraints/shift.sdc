# CLOCKS
# Every flop shifts on clk_shift through its controller's mux.
create_clock -name clk_shift -period 10000.0 [get_ports clk_shift]
set_clock_uncertainty -setup 300.0 [get_clocks clk_shift]
set_clock_uncertainty -hold 10.0 [get_clocks clk_shift]

# MODE
# Test mode on, scan enable live
set_case_analysis 1 [get_ports test_mode]

# The controllers' muxes are held on the clk_shift branch at their cells,
# so that the scan-enable tree is timed against clk_shift.
set_case_analysis 1 [get_pins {*.u_mux.u_mux/B2 *.u_mux.u_select_inv/A}]

# The PLL clocks and clk_fab are stopped at the controllers in this mode.
# Their own controller flops are timed in func and capture.
set_case_analysis 0 [get_ports {clk_tx clk_trn clk_fab}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 5.0 [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk_shift]

# clk_shift: test pins, at 40% of the shift period
set_input_delay {*}$shift_outside -max 4000.0 [get_ports {test_se test_si[*] test_tx_trigger test_trn_trigger}]
set_input_delay {*}$shift_outside -min 0.0 [get_ports {test_se test_si[*] test_tx_trigger test_trn_trigger}]
set_output_delay {*}$shift_outside -max 4000.0 [get_ports {test_so[*]}]
set_output_delay {*}$shift_outside -min 0.0 [get_ports {test_so[*]}]

# FUNCTIONAL PINS
# The functional inputs are timed from the clk_shift edge and then bounded
# below.
set_input_delay 0.0 -clock clk_shift [get_ports {s_axis_* obs_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]

# The tester holds the functional inputs through shift, and the outputs are
# not sampled then, so each keeps a bound of one shift period.
set_max_delay -ignore_clock_latency 10000.0 -from [get_ports {s_axis_* obs_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
# Held functional inputs have no hold check.
set_false_path -hold -from [get_ports {s_axis_* obs_* ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
# Functional outputs are bounded by one shift period, as above.
set_max_delay -ignore_clock_latency 10000.0 -to [get_ports {m_axis_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
# Functional outputs are not sampled in shift and have no hold check.
set_false_path -hold -to [get_ports {m_axis_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# RESETS
# The resets are timed from the shift clock edge and then bounded as
# asynchronous inputs below.
set_input_delay 0.0 -clock clk_shift [get_ports {rst_tx_n rst_trn_n rst_fab_n}]

# The resets are asynchronous and reach only the first stage of their
# synchronizers, so they keep a bound of the shift period.
set_max_delay -ignore_clock_latency 10000.0 -from [get_ports {rst_tx_n rst_trn_n rst_fab_n}]
# Asynchronous resets have no hold check.
set_false_path -hold -from [get_ports {rst_tx_n rst_trn_n rst_fab_n}]
