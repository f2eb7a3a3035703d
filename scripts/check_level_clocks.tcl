# Clock skew and insertion delay across the levels

set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set offset_limit $::env(LEVEL_OFFSET_NS)
set window $::env(LEVEL_WINDOW_NS)
puts "clocks: clk_core across the levels at the $corner corner"

# Read the kit's views of the corner, both levels' netlists and their parasitics
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
set_thread_count $::env(NUM_CORES)
read_verilog $::env(QUAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
# The cell names are revision 02's unless the caller gives a derivative's
set top_module [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : "lsm_top"}]
set quad_module [expr {[info exists ::env(QUAD_MODULE)] ? $::env(QUAD_MODULE) : "lsm_quad"}]
link_design $top_module
set quads [get_cells -filter "ref_name == $quad_module" *]
if {[llength $quads] != 4} { error "clocks: $top_module holds [llength $quads] instances of $quad_module, not 4" }
read_spef $::env(TOP_SPEF)
foreach quad $quads { read_spef -path [get_full_name $quad] $::env(QUAD_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_EXTRA)]} {
    puts "clocks: sourcing $::env(FLAT_EXTRA)"
    source $::env(FLAT_EXTRA)
}

# A driver whose net has no load has nothing to time and no wire to extract: the spare cells' open outputs
# and an input port that nothing reads
proc net_loads {name} {
    set port [get_ports -quiet $name]
    set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
    if {![llength $net]} { return 0 }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# Refuse a run where a driven and loaded net has no parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text]} { error "clocks: the parasitics report was not understood" }
set missing {}
foreach line [lsearch -all -inline -regexp [split $text \n] {^\s+\S}] {
    if {[net_loads [string trim $line]]} { lappend missing [string trim $line] }
}
if {[llength $missing]} {
    puts [join [lrange $missing 0 9] \n]
    error "clocks: parasitics are missing on [llength $missing] nets"
}

# Measure the rising arrival at every flip-flop of clk_core, midway between early and late
# Clock gates and SRAMs are no flip-flops; the SRAMs are listed on their own.
set arrivals {}
set srams {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match sg13g2_slgcp* $cell]} continue
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clocks: no rising arrival of clk_core at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_quad[0-3])/} $name -> quad] ? $quad : "lsm_top"}]
    set time [expr {($early + $late) / 2}]
    if {[string match RM_IHPSG13_* $cell]} {
        dict lappend srams $level $time
    } else {
        dict lappend arrivals $level $time
    }
}
if {[dict size $arrivals] != 5} { error "clocks: flip-flops found in [dict size $arrivals] levels, not 5" }

# Report each level's insertion delay, and its mean against the top's
set channel [open $report w]
set all {}
dict for {level times} $arrivals { lappend all {*}$times }
set overall [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set top_mean [expr {[tcl::mathop::+ {*}[dict get $arrivals lsm_top]] / [llength [dict get $arrivals lsm_top]]}]
set faults 0
foreach level [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $level]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "clocks: %s %-8s %5d flip-flops, insertion %.3f to %.3f ns, mean %.3f ns, %+.3f ns from the top" \
        $corner $level [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [expr {$mean - $top_mean}]]
    if {[dict exists $srams $level]} {
        set sram [dict get $srams $level]
        append line [format ", SRAMs %.3f to %.3f ns" [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
    }
    puts $line
    puts $channel $line
    if {abs($mean - $top_mean) > $offset_limit} {
        puts "clocks: $level is [format %.3f [expr {$mean - $top_mean}]] ns from the top's mean, over $offset_limit ns"
        incr faults
    }
}

# Report the skew over both levels and the flip-flops outside the window around their mean
set early [tcl::mathfunc::min {*}$all]
set late [tcl::mathfunc::max {*}$all]
set outside 0
foreach time $all { if {abs($time - $overall) > $window} { incr outside } }
set line [format "clocks: %s %d flip-flops, skew %.3f ns (%.3f to %.3f), mean %.3f ns, %d outside %.3f ns of the mean" \
    $corner [llength $all] [expr {$late - $early}] $early $late $overall $outside $window]
puts $line
puts $channel $line
close $channel
if {$outside} { incr faults }
if {$faults} {
    puts "clocks: FAIL, the levels' clocks are out of step at the $corner corner"
    exit 1
}
puts "clocks: PASS at the $corner corner"
