# The planned SRF partition after routing: tree and hold buffers take its utilization 6 points past
# the target, and one net carries a wire
source [file dirname [info script]]/build.tcl

outline srf_part 165.984 130.140
sram_row 130.140
routing M6
pin clk INPUT north 103.6
pin sw0_cw_valid OUTPUT east 20.0 M4
pin sw1_ex_pop INPUT east 24.0 M4
pin lane0_rd0_valid OUTPUT south 10.0
pin lane1_ix0_addr[0] INPUT south 90.0
pin lane0_index[0] INPUT south 12.0
pin lane1_busy[0] OUTPUT south 14.0
pin mem0_ld_valid INPUT south 40.0
pin cmd_valid INPUT south 60.0
pin rst_n INPUT south 62.0
pin scan_en INPUT south 64.0
pin scan_in[0] INPUT south 66.0
pin scan_out[0] OUTPUT south 68.0
pin test_mode INPUT south 70.0

for {set index 0} {$index < 3000} {incr index} {
    place buffer$index BUFx24_ASAP7_75t_R [expr {1.62 * ($index % 100)}] [expr {0.27 * ($index / 100)}]
}

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [net cmd_valid]]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [dbu 60.0] [dbu 0.05]
$encoder addPoint [dbu 80.0] [dbu 0.05]
$encoder end
write_db $::env(OUT)
