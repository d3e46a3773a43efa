#!/usr/bin/env bash
# srf_part elaborates at a stream depth of 3 and refuses every other depth
set -u

rtl=rtl
work=build/sim_checks/stream_depth
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "STREAM DEPTH FAIL unknown argument $1"; exit 1 ;;
    esac
done

command -v verilator > /dev/null || { echo "STREAM DEPTH FAIL verilator is not installed"; exit 1; }
rm -rf "$work"
mkdir -p "$work" || { echo "STREAM DEPTH FAIL cannot make $work"; exit 1; }
files=$(python3 flow/rtl_files.py srf_part --rtl "$rtl") && [ -n "$files" ] \
    || { echo "STREAM DEPTH FAIL no srf_part sources in $rtl"; exit 1; }

# The SRAM is left out, so a missing module is no error here. Lint and style warnings are off,
# and every other warning stops the elaboration.
elaborate() {
    timeout 300 verilator --lint-only -Wno-lint -Wno-style -Wno-MODMISSING --top-module srf_part \
        -GSTREAM_DEPTH="$1" $files > "$work/depth_$1.log" 2>&1
}

failed=0
if elaborate 3; then
    echo "ok   depth 3 elaborates"
else
    echo "STREAM DEPTH FAIL depth 3 does not elaborate: $(grep -m1 -E '%(Error|Warning)' "$work/depth_3.log")"
    failed=1
fi
for depth in 1 2 4; do
    if elaborate "$depth"; then
        echo "STREAM DEPTH FAIL depth $depth elaborates"
        failed=1
    elif grep -q "USERFATAL.*STREAM_DEPTH is $depth" "$work/depth_$depth.log"; then
        echo "ok   depth $depth refused: $(grep -m1 -o 'srf_bank: STREAM_DEPTH.*' "$work/depth_$depth.log")"
    else
        echo "STREAM DEPTH FAIL depth $depth stops for another reason: $(grep -m1 -E '%(Error|Warning)' "$work/depth_$depth.log")"
        failed=1
    fi
done
[ $failed -eq 0 ] && echo "STREAM DEPTH PASS"
exit $failed
