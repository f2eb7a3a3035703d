# Scan flip-flop swap

source flow/settings.tcl
source flow/kit.tcl

set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $::env(SCAN_CELL)]
if {$scan_master eq "NULL"} { error "scan: no master $::env(SCAN_CELL)" }

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} { error "scan: the design has no scan_en port" }
set enable_net [$enable_port getNet]

# Collect the plain flip-flops by master
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $name]} { lappend flops $inst }
    if {[string match sg13g2_dl* $name] || [string match sg13g2_sdf* $name]} {
        error "scan: [$inst getName] is a $name, which the swap does not cover"
    }
}
puts "scan: [llength $flops] flip-flops to swap for $::env(SCAN_CELL)"

# Swap each for the scan cell, keeping its name and nets
# The shift input SCD stays open here and is stitched by location after global placement.
foreach inst $flops {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    foreach pin [dict keys $nets] {
        if {$pin ni {CLK D RESET_B Q}} { error "scan: [$inst getName] uses pin $pin" }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $enable_net
}

set left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "scan: $left plain flip-flops left" }
puts "scan: [llength $flops] scan flip-flops, SCE on [$enable_net getName]"

write_db $results/2_2_scan.odb
write_def $results/2_2_scan.def
