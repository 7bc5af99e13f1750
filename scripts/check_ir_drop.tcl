source flow/common/asap7.tcl
source flow/common/openroad.tcl
source flow/slice/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc worst_drop {text} {
    if {[regexp {Worstcase IR drop:\s+([-0-9.eE+]+)\s*V} $text -> drop]} {
        return $drop
    }
    return ""
}

proc fail {message} {
    puts "FAIL ir drop: $message"
    exit 1
}

set slice_db [setting CHECK_SLICE_DB $build_dir/final.odb]
set slice_signoff [setting CHECK_SLICE_SIGNOFF build/signoff/macsec_slice]
set slice_limits [setting CHECK_SLICE_LIMITS signoff/macsec_slice.limits.toml]
set top_reports [setting CHECK_TOP_REPORTS build/macsec_top/reports]
set top_settings [setting CHECK_TOP_SETTINGS flow/top/settings.tcl]
set work [setting CHECK_WORK build/checks/ir]
# shares at 1.25 times full-rate power, from the specification's power grid table
set limit_total_pct 3.0
set limit_slice_pct 0.5
set limit_top_pct 2.5
set problems {}

# the top's load, supply and strap pitch, read apart from the slice's settings
set top [interp create]
if {[catch {$top eval [list source $top_settings]} message]} {
    fail "can't read $top_settings: $message"
}
foreach name {supply_voltage pdn_ir_load_scale pdn_m7_pitch pdn_m7_width pdn_m7_spacing} {
    if {![$top eval [list info exists $name]]} {
        fail "$top_settings sets no $name"
    }
    set $name [$top eval [list set $name]]
}
interp delete $top
if {abs($floorplan_memory_feed_pitch - $pdn_m7_pitch) > 1e-6} {
    lappend problems "the slice's memories stand on a pitch of $floorplan_memory_feed_pitch um, the top's M7 pairs on $pdn_m7_pitch um"
}

# top's share, from its own analysis at the same scaled load
foreach net {VDD VSS} {
    set file $top_reports/ir_$net.rpt
    set top_drop($net) ""
    if {![file exists $file]} {
        lappend problems "$file does not exist"
        continue
    }
    set channel [open $file]
    set top_drop($net) [worst_drop [read $channel]]
    close $channel
    if {$top_drop($net) eq ""} {
        lappend problems "no worst drop in $file"
    }
}

if {![file exists $slice_db]} {
    fail [join [concat $problems [list "$slice_db does not exist"]] {; }]
}
file mkdir $work
read_db $slice_db

# Read no Liberty. analyze_power_grid adds the timer's own power estimate to every power set
# below and prints only the set figure, so the kit's resistances are put into the technology
# instead (setRC.tcl gives kilohms a micron or a cut, the solver reads ohms a square or a cut).
set tech [ord::get_db_tech]
set channel [open $platform_dir/setRC.tcl]
set layers [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} [read $channel]]
close $channel
if {![llength $layers]} {
    fail "no layer resistance in $platform_dir/setRC.tcl"
}
foreach {-> kind name kohms} $layers {
    set layer [$tech findLayer $name]
    set ohms [expr {1000.0 * $kohms}]
    if {$kind eq "layer"} {
        set ohms [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
    $layer setResistance $ohms
}

# load from sign-off's power run
foreach file [list $slice_limits $slice_signoff/report.json $slice_signoff/power/instances.tsv] {
    if {![file readable $file]} {
        fail "$file does not exist"
    }
}

set channel [open $slice_limits]
set text [read $channel]
close $channel
if {![regexp -line {^\s*macro_mw\s*=\s*\{([^\}]*)\}} $text -> entries]} {
    fail "$slice_limits sets no macro_mw"
}
set macro_mw [dict create]
foreach entry [split $entries ,] {
    if {![regexp {^\s*"?([A-Za-z0-9_]+)"?\s*=\s*([0-9.eE+-]+)\s*$} $entry -> master milliwatts] || ![string is double -strict $milliwatts]} {
        fail "unparsed macro_mw entry '[string trim $entry]' in $slice_limits"
    }
    dict set macro_mw $master $milliwatts
}

set channel [open $slice_signoff/report.json]
set text [read $channel]
close $channel
if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $text -> signoff_mw] || ![string is double -strict $signoff_mw]} {
    fail "no power_mw in $slice_signoff/report.json"
}

# Each memory's row gets the limits' macro_mw added, as in sign-off's run, so that the sum must
# equal its power_mw. A row that doesn't parse, or a name that the layout lacks, stops the check.
set report $slice_signoff/power/instances.tsv
set channel [open $report]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$report does not start with sign-off's header"
}
set watts [dict create]
set memory_watts 0.0
set row_number 1
foreach line [lrange $lines 1 end] {
    incr row_number
    set fields [split $line \t]
    lassign $fields name cell - - - total
    if {[llength $fields] != 6 || ![string is double -strict $total] || $total < 0} {
        fail "unparsed line $row_number of $report: '$line'"
    }
    if {[string match fake* $cell]} {
        if {![dict exists $macro_mw $cell]} {
            fail "$slice_limits gives no macro_mw for $cell ($name)"
        }
        set total [expr {$total + [dict get $macro_mw $cell] / 1000.0}]
        set memory_watts [expr {$memory_watts + $total}]
    }
    dict set watts $name $total
}
set report_watts [tcl::mathop::+ 0.0 {*}[dict values $watts]]
if {abs(1000 * $report_watts - $signoff_mw) > 0.001 * $signoff_mw} {
    fail [format "%s sums to %.3f mW with macro_mw, sign-off's power_mw is %.3f mW" $report [expr {1000 * $report_watts}] $signoff_mw]
}

set block [ord::get_db_block]
set memories 0
set unlisted {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        lappend unlisted $name
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        incr memories
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $watts $name] * $pdn_ir_load_scale}]
    dict unset watts $name
}
if {[llength $unlisted] || [dict size $watts]} {
    fail "$report and $slice_db differ: [llength $unlisted] instances without a row (first [lrange $unlisted 0 2]), [dict size $watts] rows without an instance (first [lrange [dict keys $watts] 0 2])"
}
if {$memories != 6} {
    fail "$slice_db holds $memories memories with a power row, not 6"
}

# Sources where the top's M7 straps cross the slice's M6 pins. The top stands a VDD and VSS
# pair astride the middle of every slice and repeats it at its M7 pitch.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set half_pair [expr {($pdn_m7_width + $pdn_m7_spacing) / 2.0}]
set strap_start [dict create VDD [expr {$middle - $half_pair}] VSS [expr {$middle + $half_pair}]]
set volts [dict create VDD $supply_voltage VSS 0.0]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "$slice_db has no $net pin"
    }
    set first [dict get $strap_start $net]
    set first [expr {$first - floor($first / $pdn_m7_pitch) * $pdn_m7_pitch}]
    set points 0
    set channel [open $work/sources_$net.loc w]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set x_min [expr {[$box xMin] / double($dbu)}]
            set x_max [expr {[$box xMax] / double($dbu)}]
            for {set x $first} {$x < $x_max} {set x [expr {$x + $pdn_m7_pitch}]} {
                if {$x < $x_min} continue
                puts $channel [format "%.3f, %.3f, %.3f, %.2f" $x $y $pdn_m7_width [dict get $volts $net]]
                incr points
            }
        }
    }
    close $channel
    if {!$points} {
        fail "no source point on the $net pins"
    }
    set source_points($net) $points
}

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    utl::teeStringBegin
    analyze_power_grid -net $net -vsrc $work/sources_$net.loc -voltage_file $work/slice_$net.csv
    set log [utl::teeStringEnd]
    set slice_drop($net) [worst_drop $log]
    if {$slice_drop($net) eq ""} {
        lappend problems "no worst drop in the analysis of the slice's $net"
    }
    if {![regexp {Total power\s*:\s+([-0-9.eE+]+)\s*W} $log -> slice_power($net)]} {
        set slice_power($net) 0
        lappend problems "no total power in the analysis of the slice's $net"
    } elseif {abs(1000 * $slice_power($net) - $signoff_mw * $pdn_ir_load_scale) > 0.005 * $signoff_mw * $pdn_ir_load_scale} {
        lappend problems [format "the analysis of the slice's %s drew %.2f mW, not %.2f mW" $net [expr {1000 * $slice_power($net)}] [expr {$signoff_mw * $pdn_ir_load_scale}]]
    }
}

puts [format "%-5s %16s %16s %16s %8s" rail "slice (mV, %)" "top (mV, %)" "sum (mV, %)" "limit"]
set worst 0.0
foreach net {VDD VSS} {
    set figures {}
    foreach level {slice top} {
        set drop [set ${level}_drop($net)]
        lappend figures [expr {$drop eq "" ? "-" : [format "%6.2f %5.2f%%" [expr {1000 * $drop}] [expr {100.0 * $drop / $supply_voltage}]]}]
    }
    if {$slice_drop($net) ne "" && $top_drop($net) ne ""} {
        set sum [expr {$slice_drop($net) + $top_drop($net)}]
        set worst [expr {max($worst, $sum)}]
        lappend figures [format "%6.2f %5.2f%%" [expr {1000 * $sum}] [expr {100.0 * $sum / $supply_voltage}]]
        if {100.0 * $sum / $supply_voltage > $limit_total_pct} {
            lappend problems [format "%s %.2f%% over %.1f%% with both levels" $net [expr {100.0 * $sum / $supply_voltage}] $limit_total_pct]
        }
    } else {
        lappend figures -
    }
    puts [format "%-5s %16s %16s %16s %7.1f%%" $net {*}$figures $limit_total_pct]
    foreach level {slice top} limit [list $limit_slice_pct $limit_top_pct] {
        set drop [set ${level}_drop($net)]
        if {$drop ne "" && 100.0 * $drop / $supply_voltage > $limit} {
            lappend problems [format "%s %s %.2f%% over its share of %.1f%%" $level $net [expr {100.0 * $drop / $supply_voltage}] $limit]
        }
    }
}
puts [format "slice load %.2f mW, %.2f times sign-off's %.2f mW (memories %.2f mW); %d and %d source points; supply %.2f V" \
    [expr {1000 * $slice_power(VDD)}] $pdn_ir_load_scale $signoff_mw [expr {1000 * $memory_watts}] \
    $source_points(VDD) $source_points(VSS) $supply_voltage]

if {[llength $problems]} {
    fail [join $problems {; }]
}
puts [format "PASS ir drop: worst rail %.2f%% with both levels added, limit %.1f%% (slice %.1f%%, top %.1f%%)" \
    [expr {100.0 * $worst / $supply_voltage}] $limit_total_pct $limit_slice_pct $limit_top_pct]
