# Port timing of lsm_top, from its view or flat over both levels

set source $::env(ARC_SOURCE)
set corner $::env(ARC_CORNER)
puts "arcs: $source timing at the $corner corner"
foreach lib $::env(ARC_LIBS) { read_liberty $lib }
set_thread_count $::env(NUM_CORES)

# Read the view behind a wrapper, or both levels' netlists and parasitics
if {$source eq "model"} {
    read_verilog $::env(ARC_WRAPPER)
    link_design lsm_top_model
} else {
    read_verilog $::env(QUAD_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design lsm_top
    set quads [get_cells -filter "ref_name == lsm_quad" *]
    if {[llength $quads] != 4} { error "arcs: lsm_top holds [llength $quads] instances of lsm_quad, not 4" }
    read_spef $::env(TOP_SPEF)
    foreach quad $quads { read_spef -path [get_full_name $quad] $::env(QUAD_SPEF) }
}

# Time every port from the ideal clock edge at the port, with no budget and no uncertainty
# The flat run takes the functional mode's derates, and the view's run takes them where ARC_DERATES is 1,
# as an integrator's constraints would apply them to the view's arcs.
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]
set_propagated_clock [all_clocks]

# Write the insertion delay and spread of each clock at the registers' clock pins, before the derates
# The flat run reaches every register of both levels and the SRAMs' clock pins.
if {$source eq "flat" && [info exists ::env(ARC_CLOCKS)]} {
    set channel [open $::env(ARC_CLOCKS) w]
    puts $channel "clock registers earliest_ns mean_ns latest_ns spread_ns"
    foreach clock {clk_core clk_ahb} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        if {![llength $arrivals]} { error "arcs: no register of $clock is timed" }
        set arrivals [lsort -real $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $channel [format "%s %d %.3f %.3f %.3f %.3f" $clock [llength $arrivals] [lindex $arrivals 0] $mean \
            [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    close $channel
    puts "arcs: clock arrivals in $::env(ARC_CLOCKS)"
}
if {$source eq "flat" || $::env(ARC_DERATES)} { source constraints/clocks/derates.sdc }
set_case_analysis 0 [get_ports {scan_en test_mode mbist_en}]
set_load 0.010 [all_outputs]
set ahb_names {}
set core_inputs {}
set core_outputs {}
set ahb_inputs {}
set ahb_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_ahb}} continue
    set ahb [regexp {^(ahb_|rst_ahb_n$|scan_(in|out)\[19\]$)} $name]
    if {$ahb} { lappend ahb_names $name }
    lappend [expr {$ahb ? "ahb" : "core"}]_[expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
}
set_input_delay 0 -clock clk_core $core_inputs
set_output_delay 0 -clock clk_core $core_outputs
set_input_delay 0 -clock clk_ahb $ahb_inputs
set_output_delay 0 -clock clk_ahb $ahb_outputs
set_false_path -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -from [get_clocks clk_ahb] -to [get_clocks clk_core]

# Write each port's setup and hold, or its latest and earliest output time
# With no budget, setup is the period less the slack, hold the negated hold slack, and an output's
# times are the period less its setup slack and its hold slack.
array set period {clk_core 7.2727 clk_ahb 20.0}
set channel [open $::env(ARC_TABLE) w]
puts $channel "port direction clock setup hold out_max out_min"
set timed 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_core clk_ahb}} continue
    set direction [get_property $port direction]
    set clock [expr {$name in $ahb_names ? "clk_ahb" : "clk_core"}]
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    set values {- - - -}
    if {$direction eq "input"} {
        if {$late < 1e9} { lset values 0 [format %.4f [expr {$period($clock) - $late}]] }
        if {$early < 1e9} { lset values 1 [format %.4f [expr {-$early}]] }
    } else {
        if {$late < 1e9} { lset values 2 [format %.4f [expr {$period($clock) - $late}]] }
        if {$early < 1e9} { lset values 3 [format %.4f $early] }
    }
    if {$values ne {- - - -}} { incr timed }
    puts $channel "$name $direction $clock [join $values]"
}
close $channel
puts "arcs: $timed ports timed, table in $::env(ARC_TABLE)"
if {$timed == 0} { error "arcs: no port is timed" }
