# Top laid out as planned: partitions in a row, PLL in the northeast corner over its logic column
source [file dirname [info script]]/build.tcl

outline kangaroo_srf 810.000 185.000
place u_srf0 srf_part 6.000 10.080
place u_srf1 srf_part 183.984 10.080
place u_switch cs_switch 361.968 10.080
place u_srf2 srf_part 403.944 10.080 MY
place u_srf3 srf_part 581.928 10.080 MY
place u_pll srf_pll 762.000 147.000
routing M7

# Pins by group
for {set cluster 0} {$cluster < 8} {incr cluster} {
    set x [expr {[lindex {6.000 183.984 403.944 581.928} [expr {$cluster / 2}]] + 40 + 80 * ($cluster % 2)}]
    pin cl${cluster}_wr_valid INPUT south $x
    pin cl${cluster}_rd0_valid OUTPUT south [expr {$x + 1}]
}
pin seq_stall OUTPUT west 60.0 M4
pin mem_ld_valid INPUT north 300.0
pin mem_st_ready INPUT north 500.0
pin reg_req INPUT north 700.0

# A supply pin on M9, where the bumps land, is above the routing layers and allowed.
pin VDD INOUT north 400.0 M9
[[$block findBTerm VDD] getNet] setSigType POWER
[$block findBTerm VDD] setSigType POWER
foreach {name direction y} {ref_clk INPUT 120 reg_clk INPUT 118 test_clk INPUT 116 rst_core_n INPUT 110
                            rst_reg_n INPUT 108 rst_ref_n INPUT 106 test_mode INPUT 104 scan_en INPUT 102
                            scan_in[0] INPUT 100 scan_out[0] OUTPUT 98 core_clk_out OUTPUT 96} {
    pin $name $direction east $y M4
}

# A short chain on the register clock, in the logic column
set first [place chain0 SDFHx1_ASAP7_75t_R 760.0 50.0]
set second [place chain1 SDFHx1_ASAP7_75t_R 760.0 51.08]
connect $first SI scan_in[0]
connect $first QN chain0_qn
connect $second SI chain0_qn
connect $second QN scan_out[0]
connect $first CLK reg_clk
connect $second CLK reg_clk
write_db $::env(OUT)
