source flow/common/asap7.tcl
source flow/common/openroad.tcl
# the level (slice or top) names its settings, which set build_dir
set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/common/names.tcl
source flow/common/eco.tcl

# The ECO's clock check, its last step: every clock net of the result (eco.odb) must be as it was
# when the clock was last measured and when hold repair read it, each written down by that
# session (reports/clock_measured.sig by the top's clock trim, reports/clock_hold.sig by hold
# repair). A net that differs, or that only one side holds, is listed in
# reports/eco_clock_check.rpt, and its count goes to eco_clock_changed.txt, on which the stage
# runs the measurement and hold repair again or stops. A missing record is an error, never a pass.
# FLOW_ECO_CHECK_DB names another database to check, for a trial on a bad input.
set db $build_dir/eco.odb
if {[info exists ::env(FLOW_ECO_CHECK_DB)]} {
    set db $::env(FLOW_ECO_CHECK_DB)
}
read_db $db
rename_nets_apart_from_cells

set records [list hold $build_dir/reports/clock_hold.sig]
if {$level eq "top"} {
    lappend records measured $build_dir/reports/clock_measured.sig
}
set pass [expr {[info exists ::env(FLOW_ECO_PASS)] ? $::env(FLOW_ECO_PASS) : "-"}]
set names {}
set channel [open $build_dir/reports/eco_clock_check.rpt a]
puts $channel "pass $pass, [file tail $db]:"
foreach {kind file} $records {
    if {![file exists $file]} {
        close $channel
        error "no record of the clock at $kind: $file"
    }
    lassign [eco_clock_changes $file] before now changed
    if {!$before || !$now} {
        close $channel
        error "a clock record with no net: $before nets at $kind, $now in [file tail $db]"
    }
    puts $channel "  against the clock at $kind ([file tail $file], $before nets): $now nets, [llength $changed] changed"
    foreach name [lrange $changed 0 49] {
        puts $channel "    $name"
    }
    if {[llength $changed] > 50} {
        puts $channel "    and [expr {[llength $changed] - 50}] more"
    }
    foreach name $changed {
        dict set names $name 1
    }
}
set total [dict size $names]
puts $channel [expr {$total ? "  FAIL: a clock net changed after the clock was measured or hold repaired" : "  PASS"}]
close $channel
set channel [open $build_dir/eco_clock_changed.txt w]
puts $channel $total
close $channel
