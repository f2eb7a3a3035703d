# Routed partition picture

source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ADDITIONAL_LEFS)
read_def $::env(LAYOUT_DEF)

# Show the routing layers and the macros, with fill and decap cells hidden
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Pin Markers" visible true
save_image -resolution 2.0 $::env(IMAGE)
