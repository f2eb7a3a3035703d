# Partition power grid

source flow/settings.tcl
source flow/kit.tcl

set results $::env(RESULTS_DIR)
read_db $results/2_2_scan.odb
set block [ord::get_db_block]

# Join the supply pins of cells and SRAMs
# VDDARRAY! feeds the SRAM bit cells and shares the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Lay the core grid: Metal1 rails, Metal5 straps, TopMetal1 straps as the supply pins
# The Metal5 straps lie between two rails, a whole number of rows apart, so they never cover the
# rail vias of the other net.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
    -spacing $::env(PDN_M5_SPACING) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
    -offset [expr {$::env(PDN_TM1_PITCH) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Drop vias from the Metal5 straps onto the SRAMs' Metal4 supply pins
define_pdn_grid -name sram -macro -cells {^RM_IHPSG13_1P_256x48_c2_bm_bist$} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# Refuse a supply pin left off its net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            incr open
        }
    }
}
if {$open} { error "pdn: $open supply pins are not connected" }

# Refuse an SRAM supply pin that no via reaches
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set reached 0
        set pin_boxes {}
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] eq "Metal4"} { lappend pin_boxes $box }
        }
        foreach swire [[$iterm getNet] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                if {[[$via getBottomLayer] getName] ne "Metal4"} continue
                foreach box $pin_boxes {
                    if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                        [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} { set reached 1; break }
                }
                if {$reached} break
            }
            if {$reached} break
        }
        if {!$reached} { error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no via from Metal5" }
    }
}
puts "pdn: every SRAM supply pin has a via from Metal5"

# Check that each supply net is one piece from its pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $results/2_3_pdn.odb
write_def $results/2_3_pdn.def
