#!/bin/sh
# Stream depth check on planted faults: each must fail.
set -u
cd "$(dirname "$0")/../../.."
scratch=${SCRATCH:-build/sim_checks/stream_depth_cases}
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

# expect_fail NAME RTL: the check on that RTL must fail and say why
expect_fail() {
    if scripts/check_stream_depth.sh --rtl "$2" --work "$scratch/$1/work" > "$scratch/$1.log" 2>&1; then
        echo "FAIL case $1 passed the check"
        failed=1
    elif grep -q "STREAM DEPTH FAIL" "$scratch/$1.log"; then
        echo "ok   case $1: $(grep "STREAM DEPTH FAIL" "$scratch/$1.log" | head -1)"
    else
        echo "FAIL case $1 does not report a failure"
        tail -5 "$scratch/$1.log"
        failed=1
    fi
}

# The bank without its refusal accepts any depth
mkdir -p "$scratch/no_refusal/rtl"
cp rtl/*.sv "$scratch/no_refusal/rtl/"
sed -i '/begin : g_depth_refused/,/^    end$/d' "$scratch/no_refusal/rtl/srf_bank.sv"
if grep -q g_depth_refused "$scratch/no_refusal/rtl/srf_bank.sv" || cmp -s rtl/srf_bank.sv "$scratch/no_refusal/rtl/srf_bank.sv"; then
    echo "FAIL case no_refusal: its edit no longer applies to rtl/srf_bank.sv"
    failed=1
else
    expect_fail no_refusal "$scratch/no_refusal/rtl"
fi

# A refusal that stops depth 3 as well
mkdir -p "$scratch/refuses_all/rtl"
cp rtl/*.sv "$scratch/refuses_all/rtl/"
sed -i 's/if (STREAM_DEPTH != 3) begin : g_depth_refused/if (STREAM_DEPTH > 0) begin : g_depth_refused/' "$scratch/refuses_all/rtl/srf_bank.sv"
if cmp -s rtl/srf_bank.sv "$scratch/refuses_all/rtl/srf_bank.sv"; then
    echo "FAIL case refuses_all: its edit no longer applies to rtl/srf_bank.sv"
    failed=1
else
    expect_fail refuses_all "$scratch/refuses_all/rtl"
fi

# No sources
mkdir -p "$scratch/no_sources/rtl"
expect_fail no_sources "$scratch/no_sources/rtl"

exit $failed
