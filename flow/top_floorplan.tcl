# Top floorplan

source flow/settings.tcl
source flow/kit.tcl
source flow/top_settings.tcl

# Read the partition's abstract and the netlist
read_lef $::env(QUAD_LEF)
read_liberty $::env(QUAD_LIB_SLOW)
set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Find the partitions, u_quad0 first
set quads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lsm_quad"} { lappend quads $inst }
}
set quads [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $quads]
if {[llength $quads] != 4} { error "floorplan: expected 4 instances of lsm_quad, found [llength $quads]" }
set quad_master [[lindex $quads 0] getMaster]
set quad_width [to_um [$quad_master getWidth]]
set quad_height [to_um [$quad_master getHeight]]
puts "floorplan: lsm_quad is $quad_width x $quad_height um"

# Size the outline around the stack
set site_width 0.48
set row_height 3.78
set west_margin $::env(TOP_WEST_MARGIN)
set channel $::env(TOP_CHANNEL)
set spine_width $::env(TOP_SPINE_WIDTH)
set strip_height $::env(TOP_STRIP_HEIGHT)
set halo [expr {$channel / 2}]

# Round the power bands to whole rows, since the core starts on the row grid
set band_height [snap $::env(TOP_BAND_HEIGHT) $row_height]

# Step the partitions by whole rows, so that their pins land on the top's tracks
set quad_step [snap [expr {$quad_height + $channel}] $row_height]
set die_width [snap [expr {$west_margin + $quad_width + $channel + $spine_width}] $site_width]
set stack_height [expr {4 * $quad_step - $channel}]
set core_height [snap [expr {$strip_height + $channel + $stack_height}] $row_height]
set die_height [expr {$core_height + 2 * $band_height}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, bands [format %.2f $band_height] um"

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $band_height $die_width [expr {$band_height + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS)

# Stack the partitions north to south from the core's north edge
set stack_top [expr {$band_height + $core_height}]
set quad_x [snap $west_margin $site_width]
set index 0
foreach inst $quads {
    set y [expr {$stack_top - [snap $quad_height $row_height] - $index * $quad_step}]
    place_macro -macro_name [$inst getName] -location [list $quad_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set quad_y([$inst getName]) $y
    puts "floorplan: [$inst getName] at ([format %.2f $quad_x], [format %.2f $y]) R0"
    incr index
}

# Keep rows out of the channels, and a few microns off the partitions' pin edges
# The rows come within reach of the first TopMetal1 strap beside each partition, which feeds the
# buffers that gather along the spine's west edge.
cut_rows -halo_width_x $::env(TOP_ROW_HALO_X) -halo_width_y $halo

# Return the partition pin that a top port's net reaches
proc partition_pin {port} {
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "lsm_quad"} { return $iterm }
    }
    return ""
}

# Place the link pins level with the partition pins that they feed
set link_pins 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^(rx_data|dec_data|dec_k|dec_valid|dec_err)\[} $name]} { continue }
    set iterm [partition_pin $port]
    if {$iterm eq ""} { error "floorplan: $name reaches no partition pin" }
    set box [$iterm getBBox]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match rx_* $name]} {
        set x 0.5
    } else {
        set x [expr {$die_width - 0.5}]
    }
    place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $x $y] -pin_size {1.0 0.2}
    incr link_pins
}
puts "floorplan: $link_pins link pins on the west and east edges"

# Refuse links out of order: on both edges link 0 must lie north of link 1, and so on
foreach {bus width} {rx_data 40 dec_data 32} {
    set previous 1e12
    for {set link 0} {$link < 16} {incr link} {
        set sum 0.0
        for {set bit 0} {$bit < $width} {incr bit} {
            set pin [lindex [[$block findBTerm "$bus\[[expr {$link * $width + $bit}]\]"] getBPins] 0]
            set box [lindex [$pin getBoxes] 0]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set middle [expr {$sum / $width}]
        if {$middle >= $previous} { error "floorplan: link $link of $bus does not lie south of link [expr {$link - 1}]" }
        set previous $middle
    }
}
puts "floorplan: raw and decoded links in order, link 0 at the north"

# Order the south edge west to east: register port, test, timing word, core clock and reset, readout
# Each group starts under the logic that it serves, and the readout group ends 20 um from the east corner.
set south_pitch $::env(TOP_SOUTH_PIN_PITCH)
set spine_x [expr {$die_width - $spine_width}]
set south_groups [list \
    ahb  {ahb_* clk_ahb rst_ahb_n}                      20.0 \
    test {scan_en test_mode scan_in* scan_out* mbist_*}  [expr {0.25 * $die_width}] \
    tmg  {tmg_*}                                         [expr {0.45 * $die_width}] \
    core {rst_core_n clk_core}                           [expr {$spine_x + 10}] \
    daq  {daq_*}                                         east]
foreach {group patterns start} $south_groups {
    set names {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    if {$start eq "east"} { set start [expr {$die_width - 20 - [llength $names] * $south_pitch}] }
    set x [snap $start $site_width]
    foreach name [lsort -dictionary $names] {
        place_pin -pin_name $name -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0}
        set x [expr {$x + $south_pitch}]
    }
    puts "floorplan: [llength $names] $group pins on the south edge from x = [format %.2f [snap $start $site_width]] um"
}

# Refuse a port that no rule placed
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$port getName] has no place" }
}

# Make an empty placement region; the placement script fills it after the scan swap
proc add_region {name box} {
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    puts "floorplan: region $name at {[format {%.2f %.2f %.2f %.2f} {*}$box]}"
}

# Hold each spine register group level with its partition, in a column along the partition's pin edge
# The rest of the spine stays free for the decoded-link buffers and the repeaters of the long buses.
set spine_x0 [expr {$quad_x + $quad_width + $halo}]
set spine_x1 [snap [expr {$spine_x0 + $::env(TOP_SPINE_REGISTER_WIDTH)}] $site_width]
for {set index 0} {$index < 4} {incr index} {
    set y0 $quad_y(u_quad$index)
    add_region spine$index [list $spine_x0 [expr {$y0 - $halo}] $spine_x1 [expr {$y0 + $quad_height + $halo}]]
}

# Keep the top's own logic in the south strip under the stack
set strip_top [expr {$quad_y(u_quad3) - $halo}]
add_region strip [list 0 $band_height $die_width $strip_top]

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
