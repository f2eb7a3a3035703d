# Picture of the area that ECO 1 changed

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(QUAD_LEF)
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Highlight the nets routed again and the spares taken
set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "image: no net $name" }
    if {![string match spare_*_low_* $name]} { lappend nets $net }
}
gui::select_objects $nets
set channel [open $::env(ECO_SPARES)]
foreach line [split [string trim [read $channel]] \n] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} { error "image: no instance [lindex $line 0]" }
    gui::highlight_inst [$inst getName] 1
}
close $channel

# Frame the strip east of the register bank, where the new logic lies
set dbu [$block getDbUnitsPerMicron]
lassign $::env(IMAGE_AREA) x0 y0 x1 y1
save_image -width $::env(IMAGE_WIDTH) -area [list $x0 $y0 $x1 $y1] \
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
