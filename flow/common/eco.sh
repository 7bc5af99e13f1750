#!/bin/bash
# Timing ECO of a routed level: flow/common/eco.sh LEVEL FOLDER [STEP...]
# OPENROAD and OPENROAD_ROUTE come from make. STEP is a level's own command, run after the
# first extraction.
set -eo pipefail
level=$1
folder=$2
shift 2

extract() {
    FLOW_LEVEL=$level FLOW_EXTRACT_STAGE=$1 $OPENROAD -log $folder/logs/extract_$1.log flow/common/extract.tcl
}

# The router can stop on a pin without an access point (DRT-1231) on a net that the edits never
# touched. The pin's cell is then listed and the routing starts again with the wires around every
# listed cell removed.
route() {
    rm -f $folder/eco_access.txt
    for attempt in 1 2 3 4 5 6; do
        if FLOW_LEVEL=$level $OPENROAD_ROUTE -log $folder/logs/eco_route_$1_$attempt.log flow/common/eco_route.tcl \
            > $folder/logs/eco_route_$1_$attempt.out 2>&1; then
            return 0
        fi
        pins=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\)\/[^/ ]* does not have access point.*/\1/p' \
            $folder/logs/eco_route_$1_$attempt.out)
        if [ -z "$pins" ]; then
            return 1
        fi
        echo "$pins" >> $folder/eco_access.txt
    done
    return 1
}

extract route
for step in "$@"; do
    eval "$step"
done
$OPENROAD -log $folder/logs/eco.log flow/$level/eco.tcl
route edit

# The reroute can take a net to other layers, so every round judges slew on the extracted
# result and splits what is over sign-off's limit, until a round finds nothing.
rm -f $folder/reports/eco_rounds.rpt
round=1
while true; do
    extract eco
    FLOW_LEVEL=$level FLOW_ECO_ROUND=$round $OPENROAD -log $folder/logs/eco_slew_$round.log flow/common/eco_slew.tcl
    if [ "$(cat $folder/eco_reroute.txt)" = 0 ]; then
        break
    fi
    route round_$round
    round=$((round + 1))
done
