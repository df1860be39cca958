#!/bin/bash
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tools/eco_diff.sh WORK OLD_NETLIST NEW_NETLIST" >&2
    exit 2
fi

# register inputs of the new synthesis that differ from the old one, registers paired by name;
# the job runs in the resolved work folder with its inputs one folder below, as eqcheck wants
work=$1
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp "$2" "$work/in/old.v"
cp "$3" "$work/in/new.v"

libs=(--lib "$LIB_SLOW")
for lib in $SRAM_LIBS; do
    libs+=(--lib "$(realpath "$lib")")
done
clocks=()
for port in $CLOCK_PORTS; do
    clocks+=(--clock "$port")
done

cd "$work"
eqcheck in/old.v in/new.v --top "$DESIGN_TOP" "${libs[@]}" --paired "${clocks[@]}" \
    --threads "$EQUIV_THREADS" --wall "$EQUIV_WALL_S" --report report.json --log eqcheck.log
status=$?

# 0 and 1 are answers, the list of differences is in the report; anything else is none
if [ $status -gt 1 ]; then
    echo "eco_diff: no answer from the equivalence check (exit $status)" >&2
    exit 1
fi
exit 0
