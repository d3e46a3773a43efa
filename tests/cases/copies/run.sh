#!/bin/sh
# Kept copies on a small design built with the project's srf_pipe: its own synthesis passes, the
# same synthesis with the keep attributes removed merges the copies and fails, and so do a missing
# netlist and an RTL with no kept register.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/copies
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
scratch=${TMPDIR:-/tmp}/copies_cases.$$
mkdir -p "$scratch"
trap '[ -n "${KEEP:-}" ] || rm -rf "$scratch"' EXIT
failed=0

# build NAME STRIP: the design as synthesis reads it, and its mapped netlist
build() {
    strip=""
    [ "$2" = strip ] && strip="setattr -unset keep;"
    TMPDIR=/tmp yosys -q -p "read_slang rtl/srf_pipe.sv $cases/copies.sv --top copies_case --keep-hierarchy; \
        hierarchy -top copies_case; $strip write_rtlil $scratch/$1.il; \
        synth -flatten -top copies_case; rename -wire; \
        dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
        abc -liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz; opt_clean -purge; \
        write_verilog -noexpr $scratch/$1.v" > "$scratch/$1.build.log" 2>&1 \
        || { echo "FAIL case $1 does not build"; cat "$scratch/$1.build.log"; failed=1; }
}
build kept keep
build merged strip

# expect STATUS NAME RTLIL NETLIST MESSAGE...: STATUS is pass or fail
expect() {
    want=$1 name=$2
    if python3 scripts/check_copies.py copies_case "$3" "$4" > "$scratch/$name.log" 2>&1; then
        got=pass
    else
        got=fail
    fi
    if [ $got != "$want" ]; then
        echo "FAIL $name should $want"; cat "$scratch/$name.log"; failed=1; return
    fi
    shift 4
    for message in "$@"; do
        if grep -qF "$message" "$scratch/$name.log"; then
            echo "ok   $name: $message"
        else
            echo "FAIL $name does not report: $message"; cat "$scratch/$name.log"; failed=1
        fi
    done
}

expect pass kept "$scratch/kept.il" "$scratch/kept.v" \
    "COPIES PASS copies_case" "kept registers 4, rtl bits 16, netlist flops 16"
expect fail merged "$scratch/kept.il" "$scratch/merged.v" \
    "kept registers 4, rtl bits 16, netlist flops 8" \
    "COPIES FAIL 2 kept registers of copies_case have fewer flops"
expect fail missing "$scratch/kept.il" "$scratch/absent.v" "COPIES FAIL missing input $scratch/absent.v"
expect fail unkept "$scratch/merged.il" "$scratch/merged.v" "COPIES FAIL no register of copies_case is marked keep"

if [ $failed -ne 0 ]; then
    echo "copies cases: FAIL"
    exit 1
fi
echo "copies cases: PASS"
