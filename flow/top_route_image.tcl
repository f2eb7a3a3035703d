# Picture of the routed top

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(QUAD_LEF)
read_def $::env(LAYOUT_DEF)

# Show the signal wires on Metal2 to Metal5, with the grid, fill cells and the regions left out
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option {Layers/Metal2 true} \
    -display_option {Layers/Metal3 true} \
    -display_option {Layers/Metal4 true} \
    -display_option {Layers/Metal5 true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    -display_option {Misc/Instances/* false} \
    $::env(IMAGE)
if {![file exists $::env(IMAGE)]} { error "image: $::env(IMAGE) was not written" }
puts "image: $::env(IMAGE) written"
