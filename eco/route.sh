#!/bin/sh
# Routing of the changed nets, started again while the router lets held neighbours go (at most three sessions)
set -u
rm -f "$ECO_OUT/released_nets.txt"
for attempt in 1 2 3; do
    openroad -exit -no_init -threads 8 eco/route.tcl
    status=$?
    [ $status -eq 3 ] || exit $status
    echo "eco/route.sh: session $attempt let held nets go, routing again"
done
echo "eco/route.sh: held nets still in the way after three sessions"
exit 1
