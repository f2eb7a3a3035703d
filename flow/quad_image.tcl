# Placed partition picture

source flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(ADDITIONAL_LEFS)
read_def $::env(RESULTS_DIR)/3_place.def

# Show cells, macros and pins, with the grid's Metal5 and TopMetal1 straps faint
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Pin Markers" visible true
save_image -resolution 2.0 $::env(IMAGE)
