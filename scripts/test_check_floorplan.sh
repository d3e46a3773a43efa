#!/bin/sh
# Runs the floorplan check on its cases: the planned layouts must pass, and each planted fault
# and a missing database must fail with its own message.
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/floorplan
scratch=${TMPDIR:-/tmp}/check_floorplan.$$
mkdir -p "$scratch"
trap 'rm -rf "$scratch"' EXIT
failed=0

build() {
    OUT=$scratch/$1.odb openroad -no_init -no_splash -exit "$cases/$1.tcl" > "$scratch/$1.build.log" 2>&1 \
        || { echo "FAIL case $1 does not build"; cat "$scratch/$1.build.log"; failed=1; }
}

expect_pass() {
    if scripts/check_floorplan.sh "$1" "$scratch/$2.odb" > "$scratch/$2.log" 2>&1; then
        echo "ok   $2 passes"
    else
        echo "FAIL $2 should pass"; cat "$scratch/$2.log"; failed=1
    fi
}

# expect_fail LEVEL CASE MESSAGE...: the check fails and prints every message
expect_fail() {
    level=$1; name=$2; shift 2
    if scripts/check_floorplan.sh "$level" "$scratch/$name.odb" > "$scratch/$name.log" 2>&1; then
        echo "FAIL $name should fail"; cat "$scratch/$name.log"; failed=1; return
    fi
    for message in "$@"; do
        if grep -qF "$message" "$scratch/$name.log"; then
            echo "ok   $name: $message"
        else
            echo "FAIL $name does not report: $message"; failed=1
        fi
    done
}

for name in srf_part_good srf_part_bad srf_part_routed top_good top_bad; do
    build $name
done

expect_pass srf_part srf_part_good
expect_pass kangaroo_srf top_good
expect_fail srf_part srf_part_bad \
    "signals route up to M7" \
    "utilization 43.5% is off the target" \
    "not a whole number of M5 pitches" \
    "port cmd_valid is on the west edge" \
    "SRAM ram3, number 3 from the west, is MY, not R0" \
    "over no pin channel" \
    "holds 1501 flops, over 1500"
expect_fail kangaroo_srf top_bad \
    "u_srf2 is R0, not MY" \
    "ring_buffer (BUFx2_ASAP7_75t_R) lies in the PLL's 8 um ring" \
    "the channel east of u_srf3 is 16.09 um wide" \
    "port mem_ld_valid is on the east edge" \
    "flop chain0 on clk_ref is on the chain" \
    "pin reg_ack is on M8, above M7"
expect_fail srf_part missing_database "FAIL missing input"

# A routed partition is held to the utilization of its placed database and reports its own.
expect_fail srf_part srf_part_routed "is routed, and no placed database (PLACED) gives the utilization at placement"
export PLACED=$scratch/srf_part_good.odb
expect_pass srf_part srf_part_routed
if grep -q "routed utilization 58" "$scratch/srf_part_routed.log" && grep -q "pass utilization at placement 52" "$scratch/srf_part_routed.log"; then
    echo "ok   srf_part_routed reports its routed figure and passes at placement"
else
    echo "FAIL srf_part_routed does not report both figures"; cat "$scratch/srf_part_routed.log"; failed=1
fi
export PLACED=$scratch/srf_part_bad.odb
expect_fail srf_part srf_part_routed "not this design"
unset PLACED

if [ $failed -ne 0 ]; then
    echo "floorplan check cases: FAIL"
    exit 1
fi
echo "floorplan check cases: PASS"
