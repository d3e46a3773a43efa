# Small top (ps, fF)
create_clock -name clk_core -period 500 [get_pins root/Y]
create_clock -name clk_ref -period 8000 [get_ports ref_clk]
create_generated_clock -name clk_fwd -source [get_pins root/Y] -divide_by 1 [get_ports clk_fwd]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports din]
set_load 1 [all_outputs]
set_input_delay -clock clk_core 50 [get_ports din]
set_output_delay -clock clk_core 50 [get_ports dout]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
