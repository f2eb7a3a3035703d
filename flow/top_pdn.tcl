# Top power grid

source flow/settings.tcl
source flow/kit.tcl
source flow/top_settings.tcl

read_lef $::env(QUAD_LEF)
set results $::env(RESULTS_DIR)
read_db $results/2_2_scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
proc to_um {value} { expr {$value / double($::dbu)} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

# Join the supply pins of the cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Read the outline from the floorplan
set die [$block getDieArea]
set die_width [to_um [$die xMax]]
set die_height [to_um [$die yMax]]
set core [$block getCoreArea]
set core_bottom [to_um [$core yMin]]
set core_top [to_um [$core yMax]]
set halo [expr {$::env(TOP_CHANNEL) / 2}]

# Find the partitions, u_quad0 first
set quads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lsm_quad"} { lappend quads $inst }
}
set quads [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $quads]
set quad [lindex $quads 0]
foreach inst $quads {
    if {[$inst getOrient] ne "R0"} { error "pdn: [$inst getName] is not in R0" }
}
set quad_x [lindex [$quad getLocation] 0]
set quad_west [to_um $quad_x]
set quad_east [to_um [expr {$quad_x + [[$quad getMaster] getWidth]}]]
set strip_top [expr {[to_um [[[lindex $quads end] getBBox] yMin]] - $halo}]

# Collect the partition's TopMetal1 supply straps in die coordinates
set straps {}
foreach mterm [[$quad getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $tm1} { continue }
            if {[$box yMax] - [$box yMin] < [[$quad getMaster] getHeight]} { continue }
            lappend straps [list [to_um [expr {$quad_x + ([$box xMin] + [$box xMax]) / 2}]] $net]
        }
    }
}
set straps [lsort -real -index 0 -unique $straps]
if {[llength $straps] < 4} { error "pdn: lsm_quad shows only [llength $straps] full-height TopMetal1 straps" }

# Take the strap pitch of one rail from the partition
set vdd_straps [lsearch -all -inline -index 1 $straps VDD]
set pitch [expr {[lindex $vdd_straps 1 0] - [lindex $vdd_straps 0 0]}]
puts "pdn: lsm_quad has [llength $straps] TopMetal1 straps at a pitch of [format %.2f $pitch] um a rail"

# Put a trunk over every partition strap and carry the pattern east over the spine
set trunk_width $::env(TOP_TRUNK_WIDTH)
set edge_clearance $::env(TOP_EDGE_CLEARANCE)
set trunks $straps
set last_pair [lrange $straps end-1 end]
for {set step 1} {1} {incr step} {
    set added 0
    foreach strap $last_pair {
        lassign $strap x net
        set x [expr {$x + $step * $pitch}]
        if {$x + $trunk_width / 2 > $die_width - $edge_clearance} { continue }
        lappend trunks [list $x $net]
        set added 1
    }
    if {!$added} { break }
}

# Give the west margin a narrow pair of its own
set margin_width $::env(TOP_MARGIN_TRUNK_WIDTH)
set tm2_gap $::env(TOP_TM2_WIDE_GAP)
set margin_east [expr {$quad_west - $halo}]
lappend trunks [list [expr {$edge_clearance + $margin_width / 2}] VDD]
lappend trunks [list [expr {$edge_clearance + 1.5 * $margin_width + $::env(TOP_MARGIN_TRUNK_GAP)}] VSS]
set trunks [lsort -real -index 0 $trunks]
puts "pdn: [llength $trunks] trunks"

# Return a trunk's width from where it stands
proc trunk_width {x} {
    expr {$x < $::margin_east ? $::margin_width : $::trunk_width}
}

# Lay out the bars in each band, the outer one on VSS
set bar_gap $::env(TOP_BAR_GAP)
set core_gap $::env(TOP_CORE_GAP)
set bar_width [expr {floor(($core_bottom - $edge_clearance - $bar_gap - $core_gap) / 2 * 2) / 2}]
set bar_south(VSS) [list $edge_clearance [expr {$edge_clearance + $bar_width}]]
set bar_south(VDD) [list [expr {$core_bottom - $core_gap - $bar_width}] [expr {$core_bottom - $core_gap}]]
foreach net {VDD VSS} {
    lassign $bar_south($net) y0 y1
    set bar_north($net) [list [expr {$die_height - $y1}] [expr {$die_height - $y0}]]
}
puts "pdn: bars [format %.1f $bar_width] um wide in [format %.2f $core_bottom] um bands"

# Draw a supply rectangle as a special wire of its net
proc draw {net layer x0 y0 x1 y1} {
    set object [[ord::get_db_block] findNet $net]
    set wires [$object getSWires]
    if {[llength $wires] == 0} { set wire [odb::dbSWire_create $object ROUTED] } else { set wire [lindex $wires 0] }
    odb::dbSBox_create $wire $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] STRIPE
}

# Draw the bars
foreach net {VDD VSS} {
    lassign $bar_south($net) y0 y1
    draw $net $tm1 $edge_clearance $y0 [expr {$die_width - $edge_clearance}] $y1
    lassign $bar_north($net) y0 y1
    draw $net $tm1 $edge_clearance $y0 [expr {$die_width - $edge_clearance}] $y1
}

# Draw the trunks across both bands, over both bars; only their own rail's bar gets vias
foreach trunk $trunks {
    lassign $trunk x net
    set half [expr {[trunk_width $x] / 2}]
    draw $net $tm2 [expr {$x - $half}] $edge_clearance [expr {$x + $half}] [expr {$die_height - $edge_clearance}]
}

# Draw the top's own TopMetal1 straps under the trunks, in the strip, and full height where they clear
# the partitions, in the margin and the spine
# The straps run just past the core edge, so that the outermost rails get their vias.
set strap_width $::env(TOP_TM1_STRAP_WIDTH)
set rail_cover 1.0
foreach trunk $trunks {
    lassign $trunk x net
    set width [expr {min($strap_width, [trunk_width $x] - 2)}]
    set top $strip_top
    if {$x + $width / 2 < $quad_west - $edge_clearance || $x - $width / 2 > $quad_east + $edge_clearance} {
        set top [expr {$core_top + $rail_cover}]
    }
    draw $net $tm1 [expr {$x - $width / 2}] [expr {$core_bottom - $rail_cover}] [expr {$x + $width / 2}] $top
}

# Pick three trunks of each rail to carry the taps, near the middle of each third of the edge,
# VDD a pitch west of it and VSS a pitch east, so that no two taps stand side by side
set tap_trunks {}
foreach net {VDD VSS} side {-1 1} {
    for {set k 0} {$k < 3} {incr k} {
        set target [expr {(2 * $k + 1) * $die_width / 6 + $side * $pitch}]
        set best -1
        set best_distance 1e9
        set index 0
        foreach trunk $trunks {
            lassign $trunk x trunk_net
            if {$trunk_net eq $net && $x > $margin_east && abs($x - $target) < $best_distance} {
                set best $index
                set best_distance [expr {abs($x - $target)}]
            }
            incr index
        }
        lappend tap_trunks $best
    }
}

# Return the room beside a tap towards one neighbour, halved where the neighbour is a tap too
proc tap_room {index side} {
    set x [lindex $::trunks $index 0]
    set other [expr {$index + $side}]
    set neighbour [lindex $::trunks $other 0]
    set distance [expr {abs($neighbour - $x) - $::tm2_gap}]
    if {$other in $::tap_trunks} { return [expr {$distance / 2}] }
    expr {$distance - [trunk_width $neighbour] / 2}
}

# Widen each tap trunk out to the die edge, as far as its neighbours allow, and make it a pin
foreach index $tap_trunks {
    lassign [lindex $trunks $index] x net
    set object [$block findNet $net]
    set port [$block findBTerm $net]
    if {$port eq "NULL"} { set port [odb::dbBTerm_create $object $net] }
    $port setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $port setIoType INOUT
    set half [expr {min([tap_room $index -1], [tap_room $index 1])}]
    foreach {y0 y1} [list 0 [lindex $bar_south($net) 1] [lindex $bar_north($net) 0] $die_height] {
        draw $net $tm2 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $tm2 [to_dbu [expr {$x - $half}]] [to_dbu $y0] [to_dbu [expr {$x + $half}]] [to_dbu $y1]
        $pin setPlacementStatus FIRM
    }
    puts "pdn: $net taps at x = [format %.2f $x] um, [format %.1f [expr {2 * $half}]] um wide"
}

# Build the rails and Metal5 straps of the top's own rows
define_pdn_grid -name cells -voltage_domains Core
add_pdn_stripe -grid cells -layer Metal1 -width $::env(TOP_RAIL_WIDTH) -followpins
add_pdn_stripe -grid cells -layer Metal5 -width $::env(TOP_M5_WIDTH) -pitch $::env(TOP_M5_PITCH) -offset $::env(TOP_M5_OFFSET)
add_pdn_connect -grid cells -layers {Metal1 TopMetal1}
add_pdn_connect -grid cells -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 straps to the trunks
define_pdn_grid -macro -name quads -cells {^lsm_quad$} -grid_over_boundary
add_pdn_connect -grid quads -layers {TopMetal1 TopMetal2}

# Join the drawn bars, straps and trunks
# The taps are the only pins: the grid's ends at the core edge must not become ports.
define_pdn_grid -existing -name drawn
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# Keep the top's own grid below TopMetal1 out of the partitions
# The grid's Metal5 straps cross a partition wherever its abstract shows no Metal5 at that height, and
# there they pass within 0.42 um of the partition's Metal5 fill (M5Fil.c in the merged GDS). Each supply
# shape below TopMetal1 that comes within the clearance of a partition is cut back to its edge plus the
# clearance; no via of the top may stand there.
set quad_clearance $::env(TOP_QUAD_GRID_CLEARANCE)
set keep_outs {}
foreach inst $quads {
    set box [$inst getBBox]
    set c [to_dbu $quad_clearance]
    lappend keep_outs [list [expr {[$box xMin] - $c}] [expr {[$box yMin] - $c}] [expr {[$box xMax] + $c}] [expr {[$box yMax] + $c}]]
}
set tm1_level [$tm1 getRoutingLevel]
set cut 0
set kept 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            foreach keep_out $keep_outs {
                lassign $keep_out kx0 ky0 kx1 ky1
                if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1} { continue }
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [[$via getBottomLayer] getRoutingLevel]
                    if {$layer >= $tm1_level} { break }
                    error "pdn: a $net via of the top stands within $quad_clearance um of a partition at\
                        ([to_um $x0], [to_um $y0])"
                }
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] >= $tm1_level} { break }
                # Keep the pieces west and east of the keep-out, and those south and north of it
                set pieces {}
                if {$x0 < $kx0} { lappend pieces [list $x0 $y0 $kx0 $y1] }
                if {$x1 > $kx1} { lappend pieces [list $kx1 $y0 $x1 $y1] }
                if {$y0 < $ky0} { lappend pieces [list [expr {max($x0, $kx0)}] $y0 [expr {min($x1, $kx1)}] $ky0] }
                if {$y1 > $ky1} { lappend pieces [list [expr {max($x0, $kx0)}] $ky1 [expr {min($x1, $kx1)}] $y1] }
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                incr cut
                foreach piece $pieces {
                    lassign $piece px0 py0 px1 py1
                    if {min($px1 - $px0, $py1 - $py0) < [$layer getWidth]} { continue }
                    odb::dbSBox_create $wire $layer $px0 $py0 $px1 $py1 $type
                    incr kept
                }
                break
            }
        }
    }
}
puts "pdn: cut $cut supply shapes below TopMetal1 back to [format %.1f $quad_clearance] um off the partitions,\
    kept $kept pieces"
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] >= $tm1_level} { continue }
            foreach keep_out $keep_outs {
                lassign $keep_out kx0 ky0 kx1 ky1
                if {[$box xMax] > $kx0 && [$box xMin] < $kx1 && [$box yMax] > $ky0 && [$box yMin] < $ky1} {
                    error "pdn: a $net shape on [[$box getTechLayer] getName] is still within $quad_clearance um\
                        of a partition at ([to_um [$box xMin]], [to_um [$box yMin]])"
                }
            }
        }
    }
}

# Measure TM2.bR on the drawn TopMetal2: lines wider than 5 um that run side by side
# for more than 50 um must stand at least the wide gap apart
set lines {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tm2} { continue }
            lappend lines [list $net [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
        }
    }
}
set narrowest 1e9
set faults 0
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $lines $j] net_b bx0 by0 bx1 by1
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$dx < 0 && $dy < 0} {
            if {$net_a ne $net_b} { puts "pdn: $net_a and $net_b overlap on TopMetal2 at x [format %.2f $ax0]"; incr faults }
            continue
        }
        if {$dx >= 0 && $dy < 0} {
            lassign [list $dx [expr {-$dy}]] gap run
        } elseif {$dy >= 0 && $dx < 0} {
            lassign [list $dy [expr {-$dx}]] gap run
        } else {
            continue
        }
        set wide [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0)) > 5.0}]
        if {!$wide || $run <= 50.0} { continue }
        if {$gap < $narrowest} { set narrowest $gap }
        if {$gap < $tm2_gap} {
            puts "pdn: TM2.bR fault, $net_a near x [format %.2f $ax0] and $net_b near x [format %.2f $bx0] run [format %.1f $run] um side by side [format %.2f $gap] um apart"
            incr faults
        }
    }
}
if {$faults} { error "pdn: $faults TopMetal2 pairs closer than $tm2_gap um" }
puts "pdn: TM2.bR met, narrowest gap between wide TopMetal2 lines [format %.2f $narrowest] um"

# Check that each supply net is one piece from its taps
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $results/2_3_pdn.odb
write_def $results/2_3_pdn.def
