#!/bin/sh
# Crossing name check: the good configuration passes, and a pattern of generated names, a name
# that matches nothing, a configuration without crossings and a missing netlist fail.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/crossing_names
failed=0

# expect STATUS NAME NETLIST CONFIG MESSAGE: STATUS is pass or fail
expect() {
    output=$(python3 scripts/check_crossing_names.py "$3" "$4" 2>&1)
    status=$?
    if [ "$1" = pass ] && [ $status -eq 0 ]; then
        echo "ok   case $2 passes"
    elif [ "$1" = fail ] && [ $status -ne 0 ] && echo "$output" | grep -q "$5"; then
        echo "ok   case $2: $(echo "$output" | grep -m1 "$5")"
    else
        echo "FAIL case $2 (status $status, expected $1): $output"
        failed=1
    fi
}

expect pass good $cases/top.v $cases/good.toml
expect fail generated $cases/top.v $cases/generated.toml "_\*: matches generated names"
expect fail stale $cases/top.v $cases/stale.toml "u_source.stale_q: matches nothing"
expect fail no_crossing $cases/top.v $cases/no_crossing.toml "has no crossing entries"
expect fail no_netlist $cases/absent.v $cases/good.toml "cannot read the netlist"
exit $failed
