# CLOCKS
create_clock -name clk_tx -period 813.8 [get_ports clk_tx]
set_clock_uncertainty -setup 24.41 [get_clocks clk_tx]
set_clock_uncertainty -hold 10.0 [get_clocks clk_tx]

create_clock -name clk_trn -period 1017.2 [get_ports clk_trn]
set_clock_uncertainty -setup 30.52 [get_clocks clk_trn]
set_clock_uncertainty -hold 10.0 [get_clocks clk_trn]

create_clock -name clk_fab -period 2500.0 [get_ports clk_fab]
set_clock_uncertainty -setup 75.0 [get_clocks clk_fab]
set_clock_uncertainty -hold 10.0 [get_clocks clk_fab]

# clk_shift clocks only the controllers' pulse-count segment in this mode.
create_clock -name clk_shift -period 10000.0 [get_ports clk_shift]
set_clock_uncertainty -setup 300.0 [get_clocks clk_shift]
set_clock_uncertainty -hold 10.0 [get_clocks clk_shift]

# MODE
# Test mode off selects the PLL branch of every controller.
set_case_analysis 0 [get_ports test_mode]

# The timer's clock network does not follow the constant select, so the
# clk_shift arc of each controller mux is cut as well. Without it every
# register reads as clocked by two clocks.
set_disable_timing -from B1 -to Y [get_cells {u_occ_tx.u_mux.u_mux u_occ_trn.u_mux.u_mux u_occ_fab.u_mux.u_mux}]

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

# clk_tx: west stream in, east stream out, observation stream in
set tx_outside [at_mean_arrival clk_tx]
set_input_delay {*}$tx_outside -max 370.0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$tx_outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay {*}$tx_outside -max 410.0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$tx_outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_input_delay {*}$tx_outside -max 330.0 [get_ports {obs_tdata[*] obs_tuser obs_tvalid}]
set_input_delay {*}$tx_outside -min 0.0 [get_ports {obs_tdata[*] obs_tuser obs_tvalid}]

# clk_fab: AHB-Lite
set fab_outside [at_mean_arrival clk_fab]
set_input_delay {*}$fab_outside -max 1250.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab_outside -max 1250.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# clk_shift: scan outputs, at 40% of the shift period
set shift_outside [at_mean_arrival clk_shift]
set_output_delay {*}$shift_outside -max 4000.0 [get_ports {test_so[*]}]
set_output_delay {*}$shift_outside -min 0.0 [get_ports {test_so[*]}]

# TEST INPUTS
# Scan inputs and controller triggers are timed from the clk_shift edge and
# then bounded as asynchronous inputs below.
set_input_delay 0.0 -clock clk_shift [get_ports {test_si[*] test_tx_trigger test_trn_trigger}]

# Scan inputs and controller triggers are asynchronous to the running
# clocks in this mode, so they keep a bound of the clk_tx period.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports {test_si[*] test_tx_trigger test_trn_trigger}]
# Asynchronous test inputs have no hold check.
set_false_path -hold -from [get_ports {test_si[*] test_tx_trigger test_trn_trigger}]

# test_se is free in this mode. Test mode low holds the scan-enable gate and
# the controllers' mux selects at 0, so it reaches only the controllers'
# synchronizers, and it is timed and bounded as the triggers are.
set_input_delay 0.0 -clock clk_shift [get_ports test_se]

# test_se is asynchronous to the running clocks, so it keeps a bound of the
# clk_tx period.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports test_se]
# test_se, as an asynchronous test input, has no hold check.
set_false_path -hold -from [get_ports test_se]

# RESETS
# Each reset is timed from its own domain's clock edge and then bounded as
# an asynchronous input below.
set_input_delay 0.0 -clock clk_tx [get_ports rst_tx_n]
set_input_delay 0.0 -clock clk_trn [get_ports rst_trn_n]
set_input_delay 0.0 -clock clk_fab [get_ports rst_fab_n]

# rst_tx_n is asynchronous and reaches only the first stage of its
# synchronizer, which is bounded by the clk_tx period.
set_max_delay -ignore_clock_latency 813.8 -from [get_ports rst_tx_n]
# rst_trn_n, as rst_tx_n, bounded by the clk_trn period
set_max_delay -ignore_clock_latency 1017.2 -from [get_ports rst_trn_n]
# rst_fab_n, as rst_tx_n, bounded by the clk_fab period
set_max_delay -ignore_clock_latency 2500.0 -from [get_ports rst_fab_n]
# Asynchronous resets have no hold check.
set_false_path -hold -from [get_ports {rst_tx_n rst_trn_n rst_fab_n}]

# CLOCK CROSSINGS
# The clocks are asynchronous. Every crossing ends in a two-flop
# synchronizer or is data held stable behind a synchronized handshake, so
# each keeps a bound of the capturing clock's period.
set_max_delay -ignore_clock_latency 813.8 -from [get_clocks {clk_trn clk_fab}] -to [get_clocks clk_tx]
# Crossings into clk_trn, bounded by its period as above
set_max_delay -ignore_clock_latency 1017.2 -from [get_clocks {clk_tx clk_fab}] -to [get_clocks clk_trn]
# Crossings into clk_fab, bounded by its period as above
set_max_delay -ignore_clock_latency 2500.0 -from [get_clocks {clk_tx clk_trn}] -to [get_clocks clk_fab]
# The pulse counts on clk_shift change only in shift, while the PLL
# domains are idle, so crossings from clk_shift keep a bound of one shift period.
set_max_delay -ignore_clock_latency 10000.0 -from [get_clocks clk_shift] -to [get_clocks {clk_tx clk_trn clk_fab}]
# Chain tails reach the scan outputs, which the tester samples only in
# shift, so paths into clk_shift keep a bound of one shift period.
set_max_delay -ignore_clock_latency 10000.0 -from [get_clocks {clk_tx clk_trn clk_fab}] -to [get_clocks clk_shift]
# Crossings into clk_tx have no hold check, because the clocks have no fixed phase.
set_false_path -hold -from [get_clocks {clk_trn clk_fab clk_shift}] -to [get_clocks clk_tx]
# Crossings into clk_trn, no hold check as above
set_false_path -hold -from [get_clocks {clk_tx clk_fab clk_shift}] -to [get_clocks clk_trn]
# Crossings into clk_fab, no hold check as above
set_false_path -hold -from [get_clocks {clk_tx clk_trn clk_shift}] -to [get_clocks clk_fab]
# Crossings into clk_shift, no hold check as above
set_false_path -hold -from [get_clocks {clk_tx clk_trn clk_fab}] -to [get_clocks clk_shift]
