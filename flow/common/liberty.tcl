# constraints without set_driving_cell, the files they source copied alike
proc copy_without_driver {file folder} {
    set channel [open $file]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        if {[regexp {^(\s*source\s+)(constraints/\S+)\s*$} $line -> command included]} {
            set line "$command[copy_without_driver $included $folder]"
        }
        lappend lines $line
    }
    close $channel
    set copy $folder/[file tail $file]
    set channel [open $copy w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    return $copy
}

# Both writers escape the brackets of bus bits, so that the top's netlist, whose slice ports are
# vectors, matches neither view. The brackets are restored, and the timing model's bits, which it
# writes as pins of their own, are grouped into buses again.
proc read_unescaped {file} {
    set channel [open $file]
    set text [string map [list "\\\[" "\[" "\\\]" "\]"] [read $channel]]
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# index of the brace that closes the group opened at or after start
proc group_end {text start} {
    set depth 0
    for {set end $start} {$end < [string length $text]} {incr end} {
        set character [string index $text $end]
        if {$character eq "\{"} {
            incr depth
        } elseif {$character eq "\}"} {
            incr depth -1
            if {$depth == 0} break
        }
    }
    return $end
}

proc group_buses {file} {
    set text [read_unescaped $file]

    # A slice with bus ports gets its buses from the writer, and a second grouping would break them.
    if {[regexp {\n\s*bus\("} $text]} {
        write_text $file $text
        return
    }

    set pins {}
    set position 0
    while {[regexp -indices -start $position {pin\("([^"]+)"\)\s*\{} $text match name]} {
        set end [group_end $text [lindex $match 1]]
        lappend pins [list [lindex $match 0] $end [string range $text {*}$name]]
        set position [expr {$end + 1}]
    }

    set widths {}
    foreach pin $pins {
        if {[regexp {^(.+)\[(\d+)\]$} [lindex $pin 2] -> base index]} {
            set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
            dict set widths $base [expr {max($width, $index + 1)}]
        }
    }

    set result ""
    set position 0
    set bus ""
    foreach pin $pins {
        lassign $pin start end name
        append result [string range $text $position [expr {$start - 1}]]
        set base ""
        regexp {^(.+)\[\d+\]$} $name -> base
        if {$bus ne "" && $base ne $bus} {
            append result "\}\n    "
            set bus ""
        }
        if {$base ne "" && $bus eq ""} {
            append result "bus(\"$base\") \{\n      bus_type : bus_$base;\n    "
            set bus $base
        }
        append result [string range $text $start $end]
        set position [expr {$end + 1}]
    }
    if {$bus ne ""} {
        append result "\n    \}"
    }
    append result [string range $text $position end]

    set types ""
    dict for {base width} $widths {
        append types "  type (bus_$base) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : $width;\n"
        append types "    bit_from : [expr {$width - 1}];\n    bit_to : 0;\n    downto : true;\n  \}\n"
    }
    set cell [string first "  cell (" $result]
    set result "[string range $result 0 [expr {$cell - 1}]]$types\n[string range $result $cell end]"

    write_text $file $result
}

# The model's arcs count from the clock pins, while the port budgets of the level count from the
# mean arrival at its registers. The library's comment gives that arrival for each clock, so that
# the budgets can be carried over to the pins. Clocks must be propagated and parasitics read.
proc state_reference {file clocks} {
    set notes {}
    foreach clock $clocks {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4} {
            error "$file: $clock reaches no register through a built tree"
        }
        lappend notes [format "Port delays on %s count from its mean arrival at the registers, %.1f ps after its source edge (reference pin %s)." \
            $clock [mean_clock_arrival $clock] [get_full_name [lindex $words 3]]]
    }
    set text [read_unescaped $file]
    if {![regsub {\n(\s*)comment\s*:\s*"[^"\n]*"\s*;} $text "\n\\1comment : \"[join $notes { }]\";" text]} {
        error "$file has no comment attribute to state the clock in"
    }
    write_text $file $text
}
