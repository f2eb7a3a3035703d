# Parasitics of one level at one extraction corner

source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
if {[info exists ::env(QUAD_LEF)] && $::env(DESIGN_NAME) eq "lsm_top"} { read_lef $::env(QUAD_LEF) }
set_thread_count $::env(NUM_CORES)

set corner $::env(EXTRACT_CORNER)
set rules $::env(EXTRACT_RULES)
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract with the corner's rules and write the parasitics under the corner's name
puts "extract: $::env(DESIGN_NAME) at the $corner corner with [file tail $rules]"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
