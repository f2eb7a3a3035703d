# Top timing report on the extracted layout

source flow/settings.tcl
source flow/top_settings.tcl
source flow/top_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
set stage $::env(REPORT_STAGE)
read_db $results/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract, then read the constraints as sign-off reads them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_scenes
set_propagated_clock [all_clocks]

# Report slack in every scene, the worst paths, electrical limits and skew
report_scenes $stage $reports/${stage}_timing.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/${stage}_paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 5 -digits 3 >> $reports/${stage}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_clock_skew -digits 3 > $reports/${stage}_skew.rpt
report_design_area > $reports/${stage}_area.rpt
report_cell_usage >> $reports/${stage}_area.rpt
