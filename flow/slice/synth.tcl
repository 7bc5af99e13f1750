yosys -import
package require json
source flow/common/asap7.tcl
source flow/slice/settings.tcl

set channel [open $::env(FLOW_DESIGN_JSON)]
set description [json::json2dict [read $channel]]
close $channel
set slang_args [list --top $design]
foreach dir [dict get $description inc] {
    lappend slang_args -I $dir
}
if {[dict exists $description defines]} {
    foreach define [dict get $description defines] {
        lappend slang_args -D $define
    }
}

# memories as black boxes from their Liberty views
set libs [cell_libs slow $vts]
foreach lib [concat $libs [memory_libs]] {
    read_liberty -lib $lib
}
foreach master $memory_masters {
    lappend slang_args --blackboxed-module $master
}

read_slang {*}$slang_args {*}[dict get $description files]
hierarchy -check -top $design
synth -top $design -flatten -noabc
opt_clean -purge

lassign $synth_clock_gate gate_cell gate_pins gate_test
# the excluded registers' enables become multiplexers first, so that no gate takes them
foreach pattern $synth_clock_gate_exclude {
    dffunmap -ce-only w:$pattern {%ci1:+[Q]}
}
clockgate -pos $gate_cell $gate_pins -tie_lo $gate_test -min_net_size $synth_clock_gate_min_registers

# Name each register after its output, for equivalence. The command needs its yosys prefix,
# since Tcl's own rename shadows it.
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
# flops from the first flavour
dfflibmap -liberty [lindex $libs 0] {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $synth_abc_driver"
puts $channel "set_load $synth_abc_load"
close $channel
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc -D $synth_period -constr $constraint_file {*}$liberty_args {*}$dont_use_args

setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_pass_buffer
opt_clean -purge

check -assert -mapped
set stat_args $liberty_args
foreach lib [memory_libs] {
    lappend stat_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.rpt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
