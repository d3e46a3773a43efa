#!/usr/bin/env bash
# Sequential equivalence of the memory port with its RTL at a reference commit
set -euo pipefail

reference=1c184f6
rtl=rtl
work=build/sim_checks/mem_port_equiv
while [ $# -gt 0 ]; do
    case $1 in
        --reference) reference=$2; shift 2 ;;
        --rtl) rtl=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "MEM PORT EQUIV FAIL unknown argument $1"; exit 1 ;;
    esac
done

rm -rf "$work"
mkdir -p "$work"

# Reference module under its own name
if ! git show "$reference:rtl/srf_mem_port.sv" > "$work/reference.sv"; then
    echo "MEM PORT EQUIV FAIL no rtl/srf_mem_port.sv at commit $reference"
    exit 1
fi
sed -i 's/^module srf_mem_port (/module srf_mem_port_reference (/' "$work/reference.sv"
if ! grep -q '^module srf_mem_port_reference (' "$work/reference.sv"; then
    echo "MEM PORT EQUIV FAIL could not rename the module at commit $reference"
    exit 1
fi
git show "$reference:rtl/srf_store_lane.sv" > "$work/reference_lane.sv"

# Registers are matched by name, and the ones only one side has are proved from the two cycles
# before. Memories are mapped to flops so that the lanes' entries match as well.
cat > "$work/equiv.ys" <<YOSYS
read_slang $work/reference_lane.sv $work/reference.sv --top srf_mem_port_reference
hierarchy -top srf_mem_port_reference
proc; flatten; memory_map; opt_clean
rename srf_mem_port_reference gold
design -stash gold
read_slang $rtl/srf_store_lane.sv $rtl/srf_mem_port.sv --top srf_mem_port
hierarchy -top srf_mem_port
proc; flatten; memory_map; opt_clean
rename srf_mem_port gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YOSYS

if ! TMPDIR=/tmp yosys -q -l "$work/equiv.log" "$work/equiv.ys" > "$work/yosys.out" 2>&1; then
    echo "MEM PORT EQUIV FAIL $rtl/srf_mem_port.sv against commit $reference:"
    grep -E "ERROR|unproven" "$work/equiv.log" "$work/yosys.out" | tail -5
    exit 1
fi
summary=$(grep -E "Of those cells [0-9]+ are proven and 0 are unproven" "$work/equiv.log" | tail -1)
if [ -z "$summary" ]; then
    echo "MEM PORT EQUIV FAIL no equivalence summary in $work/equiv.log"
    exit 1
fi
echo "MEM PORT EQUIV PASS $rtl/srf_mem_port.sv equals commit $reference cycle for cycle:$summary"
