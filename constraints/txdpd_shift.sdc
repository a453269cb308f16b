# txdpd scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Mode
# scan_en is left free here, so this mode times both the shift and the capture cycle at the tester's
# clock, and the scan enable itself from its port through its buffer tree to every scan multiplexer and
# clock-gate test enable. A case value on it would leave that tree untimed in every mode.

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. In shift every port has the
# tester's budget of 3000 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TX in
set tx_in [get_ports {tx_in_tdata[*] tx_in_tvalid tx_in_tuser tx_in_tlast}]
set_input_delay {*}$outside -max 3000 $tx_in
set_input_delay {*}$outside -min 0 $tx_in
set_output_delay {*}$outside -max 3000 [get_ports tx_in_tready]
set_output_delay {*}$outside -min 0 [get_ports tx_in_tready]

# TX out
set tx_out [get_ports {tx_out_data[*] tx_out_valid}]
set_output_delay {*}$outside -max 3000 $tx_out
set_output_delay {*}$outside -min 0 $tx_out

# Loopback
set lb_in [get_ports {lb_in_data[*] lb_in_valid}]
set_input_delay {*}$outside -max 3000 $lb_in
set_input_delay {*}$outside -min 0 $lb_in

# Status
set status [get_ports {status_data[*] status_valid status_last}]
set_output_delay {*}$outside -max 3000 $status
set_output_delay {*}$outside -min 0 $status

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous to clk and feeds only the reset synchronizer. It takes the common budget so that
# the timer sees it clocked, and the bound below takes the place of its setup check.
set_input_delay {*}$outside -max 3000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n may change at any time relative to clk, so its path to the synchronizer is bounded to one period
# from the outside instead of being timed against an edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# The synchronizer resolves any arrival of rst_n, so its path has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
