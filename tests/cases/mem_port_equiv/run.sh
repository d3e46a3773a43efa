#!/bin/sh
# Memory port equivalence on planted faults: each must fail.
set -u
cd "$(dirname "$0")/../../.."
scratch=${SCRATCH:-build/sim_checks/mem_port_equiv_cases}
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

# planted NAME SED: a copy of the RTL with one edit to srf_mem_port.sv, which must fail the check
planted() {
    name=$1
    mkdir -p "$scratch/$name/rtl"
    cp rtl/*.sv "$scratch/$name/rtl/"
    sed -i "$2" "$scratch/$name/rtl/srf_mem_port.sv"
    if cmp -s rtl/srf_mem_port.sv "$scratch/$name/rtl/srf_mem_port.sv"; then
        echo "FAIL case $name: its edit no longer applies to rtl/srf_mem_port.sv"
        failed=1
    elif scripts/mem_port_equiv.sh --rtl "$scratch/$name/rtl" --work "$scratch/$name/work" \
            > "$scratch/$name.log" 2>&1; then
        echo "FAIL case $name passed the check"
        failed=1
    elif grep -q "MEM PORT EQUIV FAIL" "$scratch/$name.log"; then
        echo "ok   case $name: $(grep "MEM PORT EQUIV FAIL" "$scratch/$name.log" | head -1)"
    else
        echo "FAIL case $name does not report a failure"
        tail -5 "$scratch/$name.log"
        failed=1
    fi
}

# A lane with one record and a push reads as empty after the beat's pop
planted move_ready 's/st_push_q\[l\] ? !avail_zero_q\[l\] : !avail_one_q\[l\]/st_push_q[l] ? !avail_one_q[l] : !avail_one_q[l]/'

# The last beat's flag taken from the count before the move
planted last_flag 's/st_last_q <= valid_move \&\& beats_two_q;/st_last_q <= valid_move \&\& beats_one_q;/'

# A reference commit that does not exist
if scripts/mem_port_equiv.sh --reference 0000000 --work "$scratch/no_reference" > "$scratch/no_reference.log" 2>&1; then
    echo "FAIL case no_reference passed the check"
    failed=1
else
    echo "ok   case no_reference: $(grep "MEM PORT EQUIV FAIL" "$scratch/no_reference.log" | head -1)"
fi

exit $failed
