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

set slice_db [setting CHECK_SLICE_DB $build_dir/final.odb]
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
    puts "FAIL ir drop: can't read $top_settings: $message"
    exit 1
}
foreach name {supply_voltage pdn_ir_load_scale pdn_ir_slice_power pdn_m7_pitch} {
    if {![$top eval [list info exists $name]]} {
        puts "FAIL ir drop: $top_settings sets no $name"
        exit 1
    }
    set $name [$top eval [list set $name]]
}
interp delete $top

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
    puts "FAIL ir drop: [join [concat $problems [list "$slice_db does not exist"]] {; }]"
    exit 1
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
    puts "FAIL ir drop: no layer resistance in $platform_dir/setRC.tcl"
    exit 1
}
foreach {-> kind name kohms} $layers {
    set layer [$tech findLayer $name]
    set ohms [expr {1000.0 * $kohms}]
    if {$kind eq "layer"} {
        set ohms [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
    $layer setResistance $ohms
}

# Memories at 1.5 mW each, the rest of the slice's planned power spread over the logic by cell
# area, all scaled to the target load. Activity from the timer is not used, because the top's
# analysis, which this one adds to, takes the same planned figure for every slice.
set block [ord::get_db_block]
set memory_power 0.0015
set memories {}
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend memories $inst
    } elseif {![string match FILLER* $name] && ![string match TAPCELL* $name] && ![string match DECAP* $name]} {
        lappend logic $inst
        set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
    }
}
if {[llength $memories] != 6 || ![llength $logic]} {
    puts "FAIL ir drop: $slice_db holds [llength $memories] memories and [llength $logic] logic cells"
    exit 1
}
set logic_power [expr {$pdn_ir_slice_power - [llength $memories] * $memory_power}]
foreach inst $memories {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$memory_power * $pdn_ir_load_scale}]
}
foreach inst $logic {
    set master [$inst getMaster]
    set share [expr {[$master getWidth] * [$master getHeight] / $logic_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_power * $share * $pdn_ir_load_scale}]
}

# Sources where the top's M7 straps cross the slice's M6 pins. The straps' offset depends on
# the slice's place in the top, so the points start half a pitch in from the pin's end.
set dbu [$block getDbUnitsPerMicron]
set volts [dict create VDD $supply_voltage VSS 0.0]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        puts "FAIL ir drop: $slice_db has no $net pin"
        exit 1
    }
    set points 0
    set channel [open $work/sources_$net.loc w]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set x_max [expr {[$box xMax] / double($dbu)}]
            for {set x [expr {[$box xMin] / double($dbu) + $pdn_m7_pitch / 2}]} {$x < $x_max} {set x [expr {$x + $pdn_m7_pitch}]} {
                puts $channel [format "%.3f, %.3f, 0.544, %.2f" $x $y [dict get $volts $net]]
                incr points
            }
        }
    }
    close $channel
    if {!$points} {
        puts "FAIL ir drop: no source point on the $net pins"
        exit 1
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
puts [format "slice load %.2f mW, %.2f times the planned %.1f mW; %d and %d source points; supply %.2f V" \
    [expr {1000 * $slice_power(VDD)}] $pdn_ir_load_scale [expr {1000 * $pdn_ir_slice_power}] \
    $source_points(VDD) $source_points(VSS) $supply_voltage]

if {[llength $problems]} {
    puts "FAIL ir drop: [join $problems {; }]"
    exit 1
}
puts [format "PASS ir drop: worst rail %.2f%% with both levels added, limit %.1f%% (slice %.1f%%, top %.1f%%)" \
    [expr {100.0 * $worst / $supply_voltage}] $limit_total_pct $limit_slice_pct $limit_top_pct]
