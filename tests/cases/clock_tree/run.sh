#!/bin/sh
# Clock insertion and skew on the small two-level case: the balanced blocks pass, a block whose
# clock passes eight delay cells misses both limits, and a root that creates no clock fails. The
# forwarded clock leaves through one buffer beside the port registers, and it misses its phase
# behind six delay cells or beside the late block.
set -u
cd "$(dirname "$0")/../../.."
flat=tests/cases/flat_timing
cases=tests/cases/clock_tree
scratch=${TMPDIR:-/tmp}/clock_tree_cases.$$
mkdir -p "$scratch"
trap '[ -n "${KEEP:-}" ] || rm -rf "$scratch"' EXIT
failed=0

# session NAME CORNER ROOT BLOCK_NETLIST BLOCK_PARASITICS, with the top in $top, the forwarded
# clock's port in $forwarded and its ports in $ports
top=$flat/top
forwarded=clk_fwd
ports='din dout'
session() {
    make -s -f flow/signoff_checks.mk clock-tree-$2 CHECKS="$scratch/$1" ASAP7_USE_VT=RVT \
        FLAT_TOP=top CLOCK_MODE=case FLAT_SDC_case=$flat/top.sdc CLOCK_ROOT="$3" \
        FLAT_NETLISTS="$top.v $4" FLAT_PARASITICS="$top.spef u_block0=$5 u_block1=$5" \
        FLAT_MACRO_LIBS_slow=views/srf_pll_ss.lib FLAT_MACRO_LIBS_fast=views/srf_pll_ff.lib \
        FLAT_TYPICAL_CELLS= CLOCK_FORWARDED="$forwarded" CLOCK_PORTS="$ports" > "$scratch/$1.log" 2>&1
}

# expect_pass NAME CORNER ROOT BLOCK_NETLIST BLOCK_PARASITICS MESSAGE...
expect_pass() {
    name=$1
    if ! session "$1" "$2" "$3" "$4" "$5"; then
        echo "FAIL $name should pass"; cat "$scratch/$name.log"; failed=1; return
    fi
    shift 5
    echo "ok   $name passes"
    for message in "$@"; do
        if grep -qF "$message" "$scratch/$name.log"; then
            echo "ok   $name: $message"
        else
            echo "FAIL $name does not report: $message"; cat "$scratch/$name.log"; failed=1
        fi
    done
}

# expect_fail NAME CORNER ROOT BLOCK_NETLIST BLOCK_PARASITICS MESSAGE...
expect_fail() {
    name=$1
    if session "$1" "$2" "$3" "$4" "$5"; then
        echo "FAIL $name should fail"; cat "$scratch/$name.log"; failed=1; return
    fi
    shift 5
    for message in "$@"; do
        if grep -qF "$message" "$scratch/$name.log"; then
            echo "ok   $name: $message"
        else
            echo "FAIL $name does not report: $message"; cat "$scratch/$name.log"; failed=1
        fi
    done
}

expect_pass good slow root/Y $flat/block.v $flat/block.spef "CLOCK TREE PASS top case slow" "root net clk_root" \
    "port registers: 2 on the 2 ports din dout" "phase of clk_fwd to the port registers"
expect_pass good_fast fast root/Y $flat/block.v $flat/block.spef "CLOCK TREE PASS top case fast"
expect_fail late slow root/Y $cases/block_late.v $cases/block_late.spef \
    "FAIL insertion" "is over 595 ps" "FAIL skew" "is over 100 ps" "FAIL clk_fwd leaves its port"
expect_fail late_fast fast root/Y $cases/block_late.v $cases/block_late.spef \
    "insertion and skew limits are judged at the slow corner" "FAIL clk_fwd leaves its port" \
    "CLOCK TREE FAIL top case fast: 1 findings"
expect_fail wrong_root slow in_reg/QN $flat/block.v $flat/block.spef \
    "FAIL no clock of the SDC is created on in_reg/QN"
top=$cases/top_forward_late
expect_fail forward_late fast root/Y $flat/block.v $flat/block.spef \
    "FAIL clk_fwd leaves its port" "CLOCK TREE FAIL top case fast: 1 findings"
top=$flat/top
forwarded=dout
expect_fail not_forwarded slow root/Y $flat/block.v $flat/block.spef \
    "FAIL no generated clock of the SDC is created on dout"
forwarded=clk_fwd
ports='scan*'
expect_fail no_port_registers slow root/Y $flat/block.v $flat/block.spef \
    "FAIL no register of clk_core captures or launches at a port of scan*"
ports='din dout'

if [ $failed -ne 0 ]; then
    echo "clock tree cases: FAIL"
    exit 1
fi
echo "clock tree cases: PASS"
