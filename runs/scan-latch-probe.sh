#!/bin/bash
# Probe of the scan stage's chain trace, run by hand on a build after the level's place stage;
# the flow and CI do not run it. It runs the level's scan stage on the build's placed database
# from a copy of flow/LEVEL/scan.tcl whose clear_branch_end puts a synchronizer's first stage last
# in each clock branch that holds one: the bad input that relayout-3's top met by chance, where
# u_test_access.u_status_sync.meta[1] fed scan_lockup_0_1. The stage must stop at its trace with
# a first stage feeding a lockup latch. Where no register of the level matches the exclusions
# (the slice holds no synchronizer), no bad input can be made and it says so, exit code 3.
# Writes only under build/probes.
#   runs/scan-latch-probe.sh slice|top
set -euo pipefail
level=$1
case $level in slice|top) ;; *) echo "usage: $0 slice|top" >&2; exit 2;; esac
work=build/probes/scan-latch-$level
rm -rf $work
mkdir -p $work/build/reports
cp flow/common/scan.tcl $work/scan_common.tcl
cat >> $work/scan_common.tcl <<'TCL'

# the probe's bad input: the first excluded register of a branch moves to its end
proc clear_branch_end {points patterns} {
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {[matches_any [lindex $points $index 0] $patterns]} {
            puts "probe: moved last [plain [[lindex $points $index 0] getName]]"
            return [concat [lreplace $points $index $index] [list [lindex $points $index]]]
        }
    }
    return $points
}
TCL
sed "s|^source flow/common/scan.tcl$|source $work/scan_common.tcl|" flow/$level/scan.tcl > $work/scan.tcl
if cmp -s flow/$level/scan.tcl $work/scan.tcl; then
    echo "FAIL probe: flow/$level/scan.tcl does not source flow/common/scan.tcl"
    exit 1
fi
ln -s "$(realpath build/macsec_$level/place.odb)" $work/build/place.odb
if env FLOW_TOP_BUILD=$work/build FLOW_SLICE_BUILD=$work/build FLOW_THREADS=4 \
    openroad -exit -no_init -no_splash -threads 4 -log $work/scan.log $work/scan.tcl > $work/scan.out 2>&1; then
    if ! grep -q "^probe: moved last" $work/scan.out; then
        echo "NO PROBE: no register of the $level matches its chain end exclusions, so no bad input could be made"
        exit 3
    fi
    echo "FAIL probe: the $level's scan stage passed with a synchronizer's first stage last in its branches"
    exit 1
fi
if ! grep -h "a synchronizer's first stage, feeds the lockup latch" $work/scan.log $work/scan.out | head -1; then
    echo "FAIL probe: the $level's scan stage stopped for another reason:"
    tail -5 $work/scan.out
    exit 1
fi
echo "PASS probe: the $level's trace stopped on a lockup latch fed by a synchronizer's first stage"
