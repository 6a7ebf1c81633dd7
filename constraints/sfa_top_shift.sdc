# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# MODE
# Shift mode leaves scan_en free, so that its network to every scan flop's SE pin and
# every clock gate's test enable is timed against the tester's budget below. Each scan
# flop is then timed through its functional input too, which the shift period covers
# with room and functional mode checks at its own period.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {px_* rec_*}]

# CLOCK DOMAIN CROSSINGS
# The fabric and compute clocks are asynchronous. Every crossing is a synchronized
# request and acknowledge with held data, so its paths are bounded to one compute
# period, without clock latency, instead of being timed between the clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks; the synchronizers take the data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The compute side samples hresetn through a synchronizer of its own. That path starts
# at the port's 1600 ps fabric input delay, so it is bounded one compute period later.
set_max_delay -ignore_clock_latency 2600 -from [get_ports hresetn] -to [get_clocks clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Subfield and reference streams, west
set_input_delay {*}$compute -max 450 [get_ports {sf_valid sf_data[*] sf_id[*] ref_valid ref_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {sf_valid sf_data[*] sf_id[*] ref_valid ref_data[*]}]
set_output_delay {*}$compute -max 450 [get_ports {sf_ready ref_ready}]
set_output_delay {*}$compute -min 0 [get_ports {sf_ready ref_ready}]

# Pixels and offset records, east
set_output_delay {*}$compute -max 550 [get_ports {px_valid px_data[*] rec_valid rec_data[*]}]
set_output_delay {*}$compute -min 0 [get_ports {px_valid px_data[*] rec_valid rec_data[*]}]

# AHB-Lite slave, north
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1600 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1600 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata[*]}]

# Compute reset
# rst_n reaches only the reset synchronizer's clear pins, asynchronously to clk, so its
# assertion is bounded to one compute period from its own edge at the pin instead of
# timed against clk, and the synchronizer's two stages take its release. Its
# input delay is set against the clock source, not the registers' mean clock arrival:
# counted from the mean arrival, the tree's insertion (about 1.1 ns) fell inside the
# bound, which no wire can meet (-501 ps in run 6).
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# Its release is synchronized, so hold is not checked from the pin.
set_false_path -hold -from [get_ports rst_n]

# Scan
# Chains 0 to 7 shift on clk and chain 8 on hclk. The tester side gets 4000 ps of the
# 10000 ps shift cycle at each scan port, scan_en among them.
set scan_share 4000
# scan_en reaches the scan flops and clock gates of both clocks without a synchronizer,
# and the tester drives it and both shift clocks from one timing set. It therefore gets
# the tester's budget against each clock, and each domain's SE pins and test enables are
# timed, setup and hold, against their own clock's launch.
set_input_delay {*}$compute -max $scan_share [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $scan_share -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
# The launch against the other clock is the same tester edge seen across the asynchronous
# clocks. Like every crossing it keeps a bound without clock latency and no hold check
# (the false holds above); the bound is one shift period, since the tester's share alone
# exceeds the crossings' one compute period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks clk]
set_input_delay {*}$compute -max $scan_share [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$compute -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$compute -max $scan_share [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$compute -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric -max $scan_share [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max $scan_share [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
