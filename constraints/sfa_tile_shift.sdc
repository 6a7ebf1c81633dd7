# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode leaves scan_en free, so that its network to every scan flop's SE pin and
# every clock gate's test enable is timed. Each scan flop is then timed through its
# functional input too, which the shift period covers with room and functional mode
# checks at its own period.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {px_* rec_*}]

# PORT BUDGETS
# Every tile port is registered at the tile boundary, so the top keeps 600 ps of each
# cycle for its side (SRAM access, wires, muxes and hold buffers) and the tile keeps
# 370 ps for a clock-to-output or a setup through its own pin wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share 600

# Feeder
set_input_delay {*}$outside -max $top_share [get_ports {job_valid job_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {job_valid job_id[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {job_free sf_free ref_free}]
set_output_delay {*}$outside -min 0 [get_ports {job_free sf_free ref_free}]

# SRAM read ports
set_input_delay {*}$outside -max $top_share [get_ports {sfm_rdata[*] rfm_rdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sfm_rdata[*] rfm_rdata[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {sfm_rd sfm_addr[*] rfm_rd rfm_addr[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sfm_rd sfm_addr[*] rfm_rd rfm_addr[*]}]

# Result stream to the merge
set_input_delay {*}$outside -max $top_share [get_ports px_ready]
set_input_delay {*}$outside -min 0 [get_ports px_ready]
set_output_delay {*}$outside -max $top_share [get_ports {px_valid px_data[*] rec_valid rec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {px_valid px_data[*] rec_valid rec_data[*]}]

# Reset and scan
# The top share stays 600 ps at the 10000 ps shift period, so the chains that the top
# threads between tiles keep more than 9 ns. scan_en comes from the tester through the
# top, so it arrives after the tester's 4000 ps and the top's share.
set_input_delay {*}$outside -max $top_share [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -max [expr {4000 + $top_share}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
