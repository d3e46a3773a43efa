#!/bin/sh
# Flat timing on the small two-level case: it passes at both corners and in two modes of which
# one leaves an output untimed, and each bad input fails with its own message. The case's PLL
# takes its configuration from one reference-clock register through two hold buffers.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/flat_timing
scratch=${TMPDIR:-/tmp}/flat_timing_cases.$$
mkdir -p "$scratch"
trap '[ -n "${KEEP:-}" ] || rm -rf "$scratch"' EXIT
failed=0

# session NAME SDC NETLISTS PARASITICS: runs the flat-timing target of mode NAME at both corners,
# with the PLL's configuration pins in $config
config='u_pll/cfg[*]'
pll_views="FLAT_MACRO_LIBS_slow=views/srf_pll_ss.lib FLAT_MACRO_LIBS_fast=views/srf_pll_ff.lib"
session() {
    make -s -f flow/signoff_checks.mk flat-timing CHECKS="$scratch/$1" ASAP7_USE_VT=RVT \
        FLAT_TOP=top FLAT_MODES="$1" FLAT_SDC_$1="$2" FLAT_NETLISTS="$3" FLAT_PARASITICS="$4" \
        $pll_views FLAT_TYPICAL_CELLS= FLAT_PLL_CONFIG="$config" > "$scratch/$1.log" 2>&1
}

netlists="$cases/top.v $cases/block.v"
parasitics="$cases/top.spef u_block0=$cases/block.spef u_block1=$cases/block.spef"

expect_pass() {
    if session "$@"; then
        echo "ok   $1 passes"
    else
        echo "FAIL $1 should pass"; cat "$scratch/$1.log"; failed=1
    fi
}

# expect_fail NAME SDC NETLISTS PARASITICS MESSAGE...
expect_fail() {
    name=$1
    if session "$1" "$2" "$3" "$4"; then
        echo "FAIL $name should fail"; cat "$scratch/$name.log"; failed=1; return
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

expect_pass good "$cases/top.sdc" "$netlists" "$parasitics"
for check in setup hold; do
    if grep -qE "^$check +16 +[0-9.]+ " "$scratch/good.log"; then
        echo "ok   good: $check of 16 PLL configuration pins"
    else
        echo "FAIL good does not report the $check of 16 PLL configuration pins"; failed=1
    fi
done
expect_fail tight "$cases/tight.sdc" "$netlists" "$parasitics" \
    "FAIL setup misses at" "FLAT TIMING FAIL top tight slow"
expect_fail unconstrained "$cases/unconstrained.sdc" "$netlists" "$parasitics" \
    "FAIL 1 endpoints and register clock pins are untimed in every mode:" "endpoint dout"
expect_fail unmatched "$cases/unmatched.sdc" "$netlists" "$parasitics" \
    "FAIL SDC $cases/unmatched.sdc does not read cleanly"
expect_fail unannotated "$cases/top.sdc" "$netlists" \
    "$cases/top.spef u_block0=$cases/block.spef u_block1=$cases/block_unannotated.spef" \
    "FAIL 1 loaded drivers lack parasitics, first: u_block1/invert/Y (unannotated)"
expect_fail unlinked "$cases/top.sdc" "$cases/top_unlinked.v $cases/block.v" "$parasitics" \
    "FAIL link of top does not read cleanly"
expect_fail no_copy "$cases/top.sdc" "$netlists" "$parasitics u_block9=$cases/block.spef" \
    "FAIL no instance u_block9"
expect_fail missing "$cases/top.sdc" "$netlists $cases/absent.v" "$parasitics" \
    "FAIL missing input $cases/absent.v"
expect_fail config_tight "$cases/config_tight.sdc" "$netlists" "$parasitics" \
    "FAIL PLL configuration setup misses by" "FLAT TIMING FAIL top config_tight slow"
expect_fail config_false "$cases/config_false.sdc" "$netlists" "$parasitics" \
    "FAIL 16 of 16 PLL configuration pins have no setup check" \
    "FAIL 16 of 16 PLL configuration pins have no hold check"
config='u_pll9/cfg[*]'
expect_fail no_pll "$cases/top.sdc" "$netlists" "$parasitics" \
    "FAIL no pin matches u_pll9/cfg[*], so the PLL configuration is not timed"
config='u_pll/cfg[*]'

# An endpoint that one mode leaves untimed passes when another mode times it.
if make -s -f flow/signoff_checks.mk flat-timing CHECKS="$scratch/two_modes" ASAP7_USE_VT=RVT \
        FLAT_TOP=top FLAT_MODES="good unconstrained" FLAT_SDC_good=$cases/top.sdc \
        FLAT_SDC_unconstrained=$cases/unconstrained.sdc FLAT_NETLISTS="$netlists" FLAT_PARASITICS="$parasitics" \
        $pll_views FLAT_TYPICAL_CELLS= FLAT_PLL_CONFIG="$config" > "$scratch/two_modes.log" 2>&1 \
        && grep -qF "FLAT TIMING PASS top: modes good unconstrained at corners slow fast" "$scratch/two_modes.log"; then
    echo "ok   two_modes passes: dout is timed in mode good"
else
    echo "FAIL two_modes should pass"; cat "$scratch/two_modes.log"; failed=1
fi

if [ $failed -ne 0 ]; then
    echo "flat timing cases: FAIL"
    exit 1
fi
echo "flat timing cases: PASS"
