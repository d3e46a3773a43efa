#!/bin/sh
# Usage: scripts/check_floorplan.sh LEVEL DATABASE [LEF...]
# Holds a placed database (.odb, or .def with its LEFs) and the flow settings that it records to
# the floorplan and scan targets. For a routed database, PLACED names the placed .odb of the same
# design, which the utilization targets hold.
set -eu
[ $# -ge 2 ] || { echo "usage: $0 LEVEL DATABASE [LEF...]" >&2; exit 2; }
level=$1
database=$2
shift 2
[ -f "$database" ] || { echo "FAIL missing input $database" >&2; exit 1; }
LEVEL=$level DB=$database LEFS="$*" \
    openroad -no_init -no_splash -exit "$(dirname "$0")/check_floorplan.tcl"
