# Partition floorplan

source flow/settings.tcl
source flow/kit.tcl

set results $::env(RESULTS_DIR)
read_verilog $results/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_um {value} { expr {$value / double($::dbu)} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Find the SRAMs and the standard-cell area
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
if {[llength $srams] != 4} { error "floorplan: expected 4 SRAMs, found [llength $srams]" }
set srams [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $srams]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [to_um [$sram_master getWidth]]
set sram_height [to_um [$sram_master getHeight]]
puts "floorplan: [llength $srams] SRAMs of $sram_width x $sram_height um, standard cells [format %.0f $cell_area] um2"

# Size the core: two SRAMs and their gap across, the routed cell area at the target utilization below
set sizing_area $::env(QUAD_ROUTED_CELL_AREA)
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} { set site $found }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set core_width [snap_up [expr {2 * $sram_width + $::env(SRAM_ROW_GAP)}] $site_width]
set placeable [expr {$sizing_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [snap_up [expr {(4 * $sram_width * $sram_height + $placeable) / $core_width}] $row_height]
lassign $::env(QUAD_CORE_MARGIN) margin_bottom margin_top margin_left margin_right
set core_lx $margin_left
set core_ly $margin_bottom
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin_right}]
set die_uy [expr {$core_uy + $margin_top}]
puts "floorplan: sized from [format %.0f $sizing_area] um2 of routed cells at $::env(CORE_UTILIZATION)%"
puts "floorplan: die [format %.2f $die_ux] x [format %.2f $die_uy] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the SRAMs with their pin edges facing the corridor
# Lanes 0 and 1 sit north in R0, lanes 2 and 3 south in MX; the pins are on the macro's bottom edge.
set west_x $core_lx
set east_x [expr {$core_ux - $sram_width}]
set north_y [expr {$core_uy - $sram_height}]
set south_y $core_ly
set spots [list [list $west_x $north_y R0] [list $east_x $north_y R0] \
               [list $west_x $south_y MX] [list $east_x $south_y MX]]
foreach inst $srams spot $spots {
    lassign $spot x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at ($x, $y) $orientation"
}

# Keep cells out of the halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst $srams {
    set box [$inst getBBox]
    set halo [list [expr {max($core_lx, [to_um [$box xMin]] - $halo_x)}] \
                   [expr {max($core_ly, [to_um [$box yMin]] - $halo_y)}] \
                   [expr {min($core_ux, [to_um [$box xMax]] + $halo_x)}] \
                   [expr {min($core_uy, [to_um [$box yMax]] + $halo_y)}]]
    create_blockage -region $halo
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Place the pins between the SRAM rows
set corridor_low [expr {$south_y + $sram_height + $halo_y}]
set corridor_high [expr {$north_y - $halo_y}]
set middle [expr {($corridor_low + $corridor_high) / 2}]
set pin_layer $::env(IO_PLACER_H)
proc bit_order {ports} {
    set keyed {}
    foreach port $ports {
        set name [get_name $port]
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend keyed [list [regsub {\[\d+\]$} $name {}] $index $name]
    }
    lmap entry [lsort -index 1 -integer [lsort -index 0 $keyed]] { lindex $entry 2 }
}
proc spread {names edge_x top bottom} {
    set count [llength $names]
    set pitch [expr {($top - $bottom) / max(1, $count)}]
    set y [expr {$top - $pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $::pin_layer -location [list $edge_x $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
    return $pitch
}

# Put the raw links on the west edge, link 0 at the north
set raw [list]
for {set bit 0} {$bit < 160} {incr bit} { lappend raw "rx_data\[$bit\]" }
set pitch [spread $raw 0 $corridor_high $corridor_low]
puts "floorplan: west edge, [llength $raw] raw-link pins at [format %.2f $pitch] um"

# Put the decoded links on the east edge with the spine, clock and test pins between links 1 and 2
proc decoded {link} {
    set names {}
    for {set bit [expr {32 * $link}]} {$bit < 32 * ($link + 1)} {incr bit} { lappend names "dec_data\[$bit\]" }
    for {set bit [expr {4 * $link}]} {$bit < 4 * ($link + 1)} {incr bit} { lappend names "dec_k\[$bit\]" }
    lappend names "dec_valid\[$link\]" "dec_err\[$link\]"
}
set spine_out [bit_order [get_ports {sp_rd_data* sp_locked* sp_error* sp_filled* sp_state* sp_bist_fail*}]]
set spine_in [bit_order [get_ports {sp_rst_n sp_bx* sp_pre* sp_freeze* sp_stop* sp_rd_valid sp_rd_link* sp_rd_type* sp_rd_offset* sp_bist_en sp_bist_addr* sp_bist_bg sp_bist_value sp_bist_write sp_bist_read}]]
set test [bit_order [get_ports {scan_en test_mode scan_in* scan_out*}]]
set north [concat [decoded 0] [decoded 1] $spine_out]
set south [concat $spine_in $test [decoded 2] [decoded 3]]
set gap 2.0
set north_pitch [spread $north $die_ux $corridor_high [expr {$middle + $gap}]]
place_pin -pin_name clk_core -layer $pin_layer -location [list $die_ux $middle] -force_to_die_boundary
set south_pitch [spread $south $die_ux [expr {$middle - $gap}] $corridor_low]
puts "floorplan: east edge, [llength $north] pins north of clk_core at [format %.2f $north_pitch] um, [llength $south] south at [format %.2f $south_pitch] um"

# Refuse a port that no rule placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place" }
}

set core_area [expr {$core_width * $core_height}]
set sram_area [expr {4 * $sram_width * $sram_height}]
puts "floorplan: utilization at synthesis [format %.1f [expr {100 * $cell_area / ($core_area - $sram_area)}]]%, after routing at the sizing area [format %.1f [expr {100 * $sizing_area / ($core_area - $sram_area)}]]%"

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
