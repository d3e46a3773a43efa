# Kangaroo-SRF top, functional mode (ps, fF)

# Clocks
create_clock -name clk_ref -period 8000 [get_ports ref_clk]
create_clock -name clk_core -period 888.9 [get_pins u_pll/clk_out]
create_clock -name clk_reg -period 5000 [get_ports reg_clk]

# Forwarded core clock
# core_clk_out leaves the core tree at the port registers' insertion, and the outside times its
# side of every synchronous port from this pin. It is a clock and carries no port budget of its own.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode is 0 in functional use, which holds the clock muxes on the PLL and reg_clk.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional use. It is timed in shift, where it is left free so that both its
# shift and capture values are timed against test_clk.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The PLL's views are written from one set of figures, as a typical-only view is, so the PLL
# takes the wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */srf_pll]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */srf_pll]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# Clusters and sequencer
set cluster_inputs [get_ports -filter "direction == input" {cl* seq_*}]
set cluster_outputs [get_ports -filter "direction == output" {cl* seq_*}]
set_input_delay {*}$core -max 355 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 355 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# Memory engine
set memory_inputs [get_ports -filter "direction == input" mem_*]
set memory_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core -max 445 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 445 $memory_outputs
set_output_delay {*}$core -min 0 $memory_outputs

# Register port
# reg_clk is the clock's own port, so it takes no input delay.
set register_inputs {}
foreach port [get_ports -filter "direction == input" reg_*] {
  if {[get_full_name $port] ne "reg_clk"} {
    lappend register_inputs $port
  }
}
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg -max 2250 $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs
set_output_delay {*}$reg -max 2250 $register_outputs
set_output_delay {*}$reg -min 0 $register_outputs

# Asynchronous inputs
# Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
# domain, so only the delay to the synchronizers is bounded, to one core cycle, and hold is not checked.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n rst_ref_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n rst_ref_n}]

# The PLL's lock output is asynchronous to every domain that reads it. Each synchronizes it, and it
# also releases the core's reset synchronizer, so only its delay is bounded. The PLL's view starts
# lock on a reference edge only so that the timer has a start point; the reference domain's own
# reader is the two-flop synchronizer u_pll_control.u_lock_sync, whose structure the sign-off
# crossing check proves (the synchroniser entry of u_pll.lock), so its hold is not checked either.
set_max_delay 888.9 -ignore_clock_latency -through [get_pins u_pll/lock]
set_false_path -hold -through [get_pins u_pll/lock]

# The chains are static in functional use and shift only on test_clk, where shift
# times them against their port budget. Here they are bounded to one core cycle from pin to flop.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 888.9 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# A partition's scan_out reaches, at the top, only the lockup latch that opens the chain's top
# segment, and that latch only the scan input of the segment's first flop (the stitch stage
# fails on any other load of either). With scan_en held at 0 here, no flop takes its scan input,
# so nothing through these pins is observed. The partitions spend up to a core cycle inside on
# them, so timed here they came out 440 ps short; shift times them at test_clk.
set_false_path -through [get_pins {u_srf0/scan_out* u_srf1/scan_out* u_srf2/scan_out* u_srf3/scan_out* u_switch/scan_out*}]

# Clock crossings
# The register port and the core trade toggle requests with held data, each toggle through a
# two-flop synchronizer. The held data is bounded to one core cycle, less than the synchronizer's two.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# PLL control loads its configuration from the register port by a toggle with held data.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_ref]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_reg]

# The PLL output has no fixed phase to its reference once lock can drop, so the core reset request
# and its acknowledgement cross between clk_ref and clk_core through synchronizers.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_core]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]
