# Picture of the area that ECO 1 changed

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(QUAD_LEF)
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Keep the wires of the nets routed again, and take up all other signal wires for the picture
set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
foreach name $names {
    if {[$block findNet $name] eq "NULL"} { error "image: no net $name" }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $names} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set channel [open $::env(ECO_SPARES)]
set boxes {}
foreach line [split [string trim [read $channel]] \n] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} { error "image: no instance [lindex $line 0]" }
    lappend boxes [$inst getBBox]
}
close $channel

# Frame the spares taken, with a margin
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
save_image -width $::env(IMAGE_WIDTH) -area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] \
    -display_option {Layers/* false} \
    -display_option {Layers/Metal2 true} \
    -display_option {Layers/Metal3 true} \
    -display_option {Layers/Metal4 true} \
    -display_option {Layers/Metal5 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    $::env(IMAGE)
if {![file exists $::env(IMAGE)]} { error "image: $::env(IMAGE) was not written" }
puts "image: $::env(IMAGE) written"
