# ECO 1 on the routed top

source flow/settings.tcl
source flow/top_settings.tcl
source flow/top_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $::env(BASE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $results/eco_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the router's own antenna cure from its hooks where it has one
# A diode is a cell, so antennas on the new wires are cured by jumpers to another layer alone.
proc router_eco_antennas {} { repair_antennas -jumper_only }
proc router_eco_route_options {} { return {} }
if {[info exists ::env(ECO_HOOKS)]} { source $::env(ECO_HOOKS) }

# Time release 1.2's top on its own extraction
set ::clock_tree_built 1
read_scenes [file rootname $::env(BASE_DB)]
set_propagated_clock [all_clocks]

# Helpers on the database
proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc iterm_of {pin} {
    set slash [string last / $pin]
    set iterm [[inst_of [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: no pin $pin" }
    return $iterm
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc midpoint {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# Return the nearest pin of a net to a point
proc nearest_pin {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set d [distance [center [$iterm getInst]] $point]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d [center [$iterm getInst]]] }
    }
    return $best
}

# Return the one register whose name matches
proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] registers match $pattern" }
    return [lindex $found 0]
}

# Return a register's output net and its copies through buffers and inverters, each with its polarity
proc copies {pattern} {
    set net [[[register $pattern] findITerm Q] getNet]
    set found [list [list $net 0]]
    for {set index 0} {$index < [llength $found]} {incr index} {
        lassign [lindex $found $index] net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                set output [[$iterm getInst] findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
                lappend found [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
            }
        }
    }
    return $found
}

# Spare cells, free while every input stays on its group's tie net
set free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_\d+_low_\d+$} [$net getName]]} { set free 0 }
    }
    if {$free} { lappend free_spares $inst }
}
puts "eco: [llength $free_spares] free spare cells"

# Take the free spare of a kind nearest to a point
set used {}
proc take_spare {master point purpose} {
    set best ""
    foreach inst $::free_spares {
        if {[[$inst getMaster] getName] ne $master} continue
        set d [distance [center $inst] $point]
        if {$best eq "" || $d < [lindex $best 0] || ($d == [lindex $best 0] && [string compare [$inst getName] [[lindex $best 1] getName]] < 0)} {
            set best [list $d $inst]
        }
    }
    if {$best eq ""} { error "eco: no free $master left for $purpose" }
    set inst [lindex $best 1]
    set ::free_spares [lsearch -all -inline -not -exact $::free_spares $inst]
    lappend ::used [list [$inst getName] $master $purpose [format %.1f [expr {[lindex $best 0] / double($::dbu)}]]]
    return $inst
}

# Move a pin onto a net, and note both nets as touched
set touched {}
# Spares and their tie nets are dont_touch, which is lifted for the edit alone.
proc attach {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
    foreach {object flag} $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
    foreach {object flag} $held { $object setDoNotTouch $flag }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    lappend ::touched $name
    return $net
}

# Nearest copy of a signal to a point, with room for more loads under the fanout limit of 8
proc pick_copy {candidates point room} {
    set best ""
    foreach candidate $candidates {
        lassign $candidate net inverted
        if {[loads $net] + $room > 8} continue
        set d [lindex [nearest_pin $net $point] 0]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net $inverted] }
    }
    return [lrange $best 1 2]
}

# Route as the release's global route did
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Lock flags at the header beat, where the beat's bit 7 is built
set beat_driver [[net_of $eco(beat_n)] getITerms]
set anchor ""
foreach iterm $beat_driver {
    if {[$iterm isOutputSignal]} { set anchor [center [$iterm getInst]] }
}
if {$anchor eq ""} { error "eco: $eco(beat_n) has no driver" }

# Lock flag of each link and its copies, and the pin of a copy nearest the header logic
for {set link 0} {$link < 16} {incr link} {
    set flags($link) [lsearch -all -inline -index 1 [copies [format {^u_spine%d\.locked\\?\[%d\\?\]\$} [expr {$link / 4}] [expr {$link % 4}]]] 0]
    set tap_point($link) [lindex [nearest_pin [lindex [pick_copy $flags($link) $anchor 1] 0] $anchor] 1]
}

# Select lines of the 16-to-1 tree, the level with most multiplexers first
# A level whose select has no copy with room gets a spare buffer from the register.
set levels {}
set bits_left {0 1 2 3}
foreach width {8 4 2 1} {
    set best ""
    foreach bit $bits_left {
        foreach candidate [copies [format {^u_drain_arb\.fmt_link\\?\[%d\\?\]\$} $bit]] {
            lassign $candidate net inverted
            set room [expr {8 - [loads $net]}]
            if {$best eq "" || $room > [lindex $best 0]} { set best [list $room $bit $net $inverted] }
        }
    }
    lassign $best room bit net inverted
    set bits_left [lsearch -all -inline -not -exact $bits_left $bit]
    lappend levels [list $width $bit $net $inverted [expr {$room < $width}]]
}

# Links under a node of the tree: the bits of its level and below are free
proc links_under {level index} {
    set links [list $index]
    for {set k 0} {$k <= $level} {incr k} {
        set bit [lindex $::levels $k 1]
        foreach link $links { lappend links [expr {$link | (1 << $bit)}] }
    }
    return [lsort -unique -integer $links]
}

# Place the tree from the root, each spare nearest the middle of its parent and its links' taps
# Placing from the root keeps the last levels, which carry every link's path, close to the header logic.
set nodes [list [list 0 $anchor]]
for {set level 3} {$level >= 0} {incr level -1} {
    set bit [lindex $levels $level 1]
    set next {}
    foreach node $nodes {
        lassign $node index parent
        set target [midpoint [list $parent [midpoint [lmap link [links_under $level $index] { set tap_point($link) }]]]]
        set inst [take_spare sg13g2_mux2_1 $target "lock select, bit $bit"]
        set tree($level,$index) $inst
        lappend next [list $index [center $inst]] [list [expr {$index | (1 << $bit)}] [center $inst]]
    }
    set nodes $next
}

# Wire the tree, each leaf tapping the copy of its flag nearest to it
proc wire {level index} {
    set inst $::tree($level,$index)
    lassign [lindex $::levels $level] width bit select inverted
    foreach side {low high} value [list $index [expr {$index | (1 << $bit)}]] {
        if {$level == 0} {
            set net($side) [lindex [pick_copy $::flags($value) [center $inst] 1] 0]
            if {$net($side) eq ""} { error "eco: no copy of link $value's lock flag has room for a load" }
        } else {
            set net($side) [wire [expr {$level - 1}] $value]
        }
    }
    if {$inverted} { lassign [list $net(high) $net(low)] net(low) net(high) }
    attach [$inst findITerm A0] $net(low)
    attach [$inst findITerm A1] $net(high)
    lappend ::select_pins($bit) [$inst findITerm S]
    set out [new_net eco1_lock_[$inst getName]]
    attach [$inst findITerm X] $out
    return $out
}
set lock [wire 3 0]
set lock_point [center $tree(3,0)]

# Drive each select, through spare buffers of four loads each where its register has no room
# One buffer for all eight leaves of the widest level exceeded the cell's 300 fF load limit.
foreach level $levels {
    lassign $level width bit select inverted buffered
    set pins [lsort -command {apply {{a b} { expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]} }}} $select_pins($bit)]
    if {!$buffered} {
        foreach pin $pins { attach $pin $select }
        puts "eco: select bit $bit on [$select getName], [llength $pins] multiplexers"
        continue
    }
    set candidates [lsearch -all -inline -index 1 [copies [format {^u_drain_arb\.fmt_link\\?\[%d\\?\]\$} $bit]] $inverted]
    for {set first 0} {$first < [llength $pins]} {incr first 4} {
        set group [lrange $pins $first [expr {$first + 3}]]
        set buffer [take_spare sg13g2_buf_1 [midpoint [lmap pin $group { center [$pin getInst] }]] "select buffer, bit $bit"]
        set source [lindex [pick_copy $candidates [center $buffer] 1] 0]
        if {$source eq ""} { error "eco: no copy of select bit $bit has room for a buffer" }
        attach [$buffer findITerm A] $source
        set select [new_net eco1_select_${bit}_[expr {$first / 4}]]
        attach [$buffer findITerm X] $select
        foreach pin $group { attach $pin $select }
        puts "eco: select bit $bit on [$select getName], [llength $group] multiplexers, buffered from [$source getName]"
    }
}

# Force the beat's bit 7 to the flag in the header state: beat_n & !(header & lock)
set inverter [take_spare sg13g2_inv_1 $anchor "beat bit 7"]
set gate [take_spare sg13g2_a21oi_1 [midpoint [list $anchor $lock_point]] "header flag"]
set beat [new_net eco1_beat]
attach [$inverter findITerm A] [net_of $eco(beat_n)]
attach [$inverter findITerm Y] $beat
attach [$gate findITerm A1] [net_of $eco(header)]
attach [$gate findITerm A2] $lock
attach [$gate findITerm B1] $beat
set flagged [new_net eco1_beat_n]
attach [$gate findITerm Y] $flagged
foreach pin $eco(beat_loads) { attach [iterm_of $pin] $flagged }

# Take the ID term out of read data bit 0: tie its pin low on the nearest spare tie net with room
set pin [iterm_of $eco(id_bit0_pin)]
set best ""
foreach net [$block getNets] {
    if {![regexp {^spare_\d+_low_\d+$} [$net getName]] || [loads $net] >= 8} continue
    set d [lindex [nearest_pin $net [center [$pin getInst]]] 0]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $net] }
}
attach $pin [lindex $best 1]
puts "eco: $eco(id_bit0_pin) tied low on [[lindex $best 1] getName]"

# Join the ID term into read data bit 1 on its latest-free term: term & !id, the spare's A1 left tied low
set best ""
foreach term $eco(read1_terms) {
    set slack [get_property [get_pins $term] slack_max]
    if {$best eq "" || $slack > [lindex $best 0]} { set best [list $slack $term] }
}
lassign $best slack term
set pin [iterm_of $term]
set join [take_spare sg13g2_mux2_1 [center [$pin getInst]] "ID bit 1"]
set identity [lindex [pick_copy [lmap net $eco(id) { list [net_of $net] 0 }] [center $join] 1] 0]
attach [$join findITerm S] $identity
attach [$join findITerm A0] [$pin getNet]
set joined [new_net eco1_id_bit1]
attach [$join findITerm X] $joined
attach $pin $joined
puts "eco: ID joined into read data bit 1 at $term, setup slack $slack ns before"

# Record the spares taken
set channel [open $reports/eco1_spares.rpt w]
foreach entry $used {
    puts $channel [format "%-12s %-16s %-28s %7s um" {*}$entry]
    puts [format "eco: spare %-12s %-16s %-28s %7s um" {*}$entry]
}
close $channel
puts "eco: [llength $used] spare cells used, [llength $free_spares] left free"

# Take up the wires of every touched net and route them again
set touched [lsort -unique $touched]
foreach name $touched {
    set net [net_of $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $reports/eco1_nets.rpt w]
puts $channel [join $touched \n]
close $channel
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
router_eco_antennas
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route {*}[router_eco_route_options] -output_drc $reports/eco1_drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)

# Refuse a layout that is not clean
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco1_antenna.rpt]
check_placement -verbose
puts "eco: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} { error "eco: $violations routing and $antennas antenna violations" }

# Write the final database, DEF and netlist
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
puts "eco: wrote 6_final.odb, .def and .v"
