#!/bin/bash
# Timing ECO of a routed level: flow/common/eco.sh LEVEL FOLDER [STEP...]
# OPENROAD and OPENROAD_ROUTE come from make. STEP is a level's own command, run after the
# setup repair and the clock's slew repair, before hold repair (the top's clock trim and its
# TAP's hold lists).
#
# The order keeps the clock fixed from the last measurement of it to the end of the stage:
#   1. setup: drive steps, splits of long nets and sizing (flow/LEVEL/eco.tcl), routed and extracted
#   2. the clock's slew: clock nets over the ECO's clock slew limit get a stronger driver or are
#      routed again, in rounds (flow/common/eco_clock.tcl)
#   3. the level's steps; the top's clock trim measures and balances the slices on the clock as
#      it now stands, with the clock's slew judged again after each round of its edits
#   4. hold repair on that clock (flow/LEVEL/eco_hold.tcl), which changes no clock net
#   5. rounds of slew splits on signal nets (flow/common/eco_slew.tcl)
#   6. the clock check (flow/common/eco_clock_check.tcl): every clock net of the result is as it
#      was at the trim's last measurement and at hold repair. Where one differs, steps 3 to 6 run
#      again on the result, and the stage stops with an error when eco_clock_passes are spent.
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

# Rounds of the clock's slew repair on the database of the given stage (eco or trim), each routed
# and extracted, until a round finds nothing to mend. The label names the logs apart.
clock_slew() {
    local stage=$1 label=$2 round=1
    while true; do
        FLOW_LEVEL=$level FLOW_CLOCK_STAGE=$stage FLOW_CLOCK_ROUND=$round FLOW_CLOCK_LABEL=$label \
            $OPENROAD -log $folder/logs/eco_clock_${label}_$round.log flow/common/eco_clock.tcl
        if [ "$(cat $folder/eco_clock_edited.txt)" = 0 ]; then
            break
        fi
        route clock_${label}_$round
        if [ $stage != eco ]; then
            mv $folder/eco.odb $folder/$stage.odb
        fi
        extract $stage
        round=$((round + 1))
    done
}

extract route
cp $folder/route.odb $folder/eco.odb
cp $folder/route.spef $folder/eco.spef
rm -f $folder/reports/eco_rounds.rpt $folder/reports/eco_clock.rpt $folder/reports/eco_clock_check.rpt \
    $folder/eco_clock_rerouted.txt $folder/reports/clock_measured.sig $folder/reports/clock_hold.sig

$OPENROAD -log $folder/logs/eco.log flow/$level/eco.tcl
route setup
extract eco
clock_slew eco setup

passes=$(echo "source flow/$level/settings.tcl; puts \$eco_clock_passes" | tclsh)
pass=1
while true; do
    export FLOW_ECO_PASS=$pass
    for step in "$@"; do
        eval "$step"
    done
    $OPENROAD -log $folder/logs/eco_hold_$pass.log flow/$level/eco_hold.tcl
    route hold_$pass

    # The reroute can take a net to other layers, so every round judges slew on the extracted
    # result and splits what is over sign-off's limit, until a round finds nothing.
    round=1
    while true; do
        extract eco
        FLOW_LEVEL=$level FLOW_ECO_ROUND=$round $OPENROAD -log $folder/logs/eco_slew_${pass}_$round.log flow/common/eco_slew.tcl
        if [ "$(cat $folder/eco_reroute.txt)" = 0 ]; then
            break
        fi
        route round_${pass}_$round
        round=$((round + 1))
    done

    FLOW_LEVEL=$level $OPENROAD -log $folder/logs/eco_clock_check_$pass.log flow/common/eco_clock_check.tcl
    changed=$(cat $folder/eco_clock_changed.txt)
    if [ "$changed" = 0 ]; then
        break
    fi
    if [ $pass -ge $passes ]; then
        echo "eco: $changed clock nets changed after the clock's last measurement or hold repair in pass $pass of $passes" >&2
        exit 1
    fi
    pass=$((pass + 1))
done
unset FLOW_ECO_PASS
