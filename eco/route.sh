#!/bin/sh
# Routing of the changed nets, started again while the router lets held neighbours go (status 3)
# or the antenna check flags pins, which then get diodes (status 4): at most five sessions
set -u
rm -f "$ECO_OUT/released_nets.txt" "$ECO_OUT/antenna_pins.txt" "$ECO_OUT/reports/diodes.txt"
cp "$ECO_OUT/edit.def" "$ECO_OUT/placed.def" || exit 1
for attempt in 1 2 3 4 5; do
    openroad -exit -no_init -threads 8 eco/route.tcl
    status=$?
    case $status in
    3) echo "eco/route.sh: session $attempt let held nets go, routing again" ;;
    4) echo "eco/route.sh: session $attempt left pins over the antenna ratio, diodes beside them, routing again"
       openroad -exit -no_init -threads 8 eco/diodes.tcl || exit 1 ;;
    *) exit $status ;;
    esac
done
echo "eco/route.sh: not routed clean after five sessions"
exit 1
