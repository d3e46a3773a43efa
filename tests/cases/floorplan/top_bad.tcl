# Top with faults the floorplan check must find: u_srf3 shifted west (channels of 2 and 16 um),
# u_srf2 unmirrored, a buffer in the PLL's ring, a memory pin on the east edge, a flop of the
# reference clock on a scan chain and a register-port pin on M8
source [file dirname [info script]]/build.tcl

outline kangaroo_srf 810.000 185.000
place u_srf0 srf_part 6.000 10.080
place u_srf1 srf_part 183.984 10.080
place u_switch cs_switch 361.968 10.080
place u_srf2 srf_part 403.944 10.080
place u_srf3 srf_part 571.928 10.080 MY
place u_pll srf_pll 762.000 147.000
routing M7
place ring_buffer BUFx2_ASAP7_75t_R 758.0 160.0

for {set cluster 0} {$cluster < 8} {incr cluster} {
    set x [expr {[lindex {6.000 183.984 403.944 571.928} [expr {$cluster / 2}]] + 40 + 80 * ($cluster % 2)}]
    pin cl${cluster}_wr_valid INPUT south $x
}
pin seq_stall OUTPUT west 60.0 M4
pin mem_ld_valid INPUT east 90.0 M4
pin reg_req INPUT north 700.0
pin reg_ack OUTPUT north 720.0 M8
foreach {name direction y} {ref_clk INPUT 120 scan_in[0] INPUT 100 scan_out[0] OUTPUT 98} {
    pin $name $direction east $y M4
}

set first [place chain0 SDFHx1_ASAP7_75t_R 760.0 50.0]
set second [place chain1 SDFHx1_ASAP7_75t_R 760.0 51.08]
set clock_buffer [place clock_buffer BUFx2_ASAP7_75t_R 760.0 52.16]
connect $clock_buffer A ref_clk
connect $clock_buffer Y ref_clk_buffered
connect $first SI scan_in[0]
connect $first QN chain0_qn
connect $second SI chain0_qn
connect $second QN scan_out[0]
connect $first CLK ref_clk_buffered
connect $second CLK ref_clk_buffered
write_db $::env(OUT)
