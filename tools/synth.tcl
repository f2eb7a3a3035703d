# Synthesis of one level

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    set option($key) $value
}
foreach key {top out sdc files threads cell_lib sram_lib tech_lef cell_lef sram_lef} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set out $option(out)
file mkdir $out

# Read the slow corner, the SRAM last so the cells set the units
read_liberty $option(cell_lib)
read_liberty $option(sram_lib)
read_lef $option(tech_lef) $option(cell_lef) $option(sram_lef)
set_thread_count $option(threads)

# Keep the flip-flops to the one cell that the scan swap expects
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_buf_16 sg13g2_inv_16}

# Pair every register with its RTL name for the equivalence checker
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, leaving hardened partitions as boxes
set boxes {}
if {[info exists option(blackbox)] && $option(blackbox) ne ""} {
    set boxes [split $option(blackbox) ,]
}
set rtl_options [list -top $option(top)]
foreach box $boxes { lappend rtl_options -blackbox $box }
read_rtl {*}$rtl_options {*}[split $option(files) ,]
link_design

# Keep instantiated clock gates, even where an enable is constant
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} continue
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} { lappend gates $cell }
}
puts "synth: [llength $gates] clock gates instantiated"
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir constraints -read_dir /opt/signoff $option(sdc)

synthesize -effort high -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
report_estimate > $out/estimate.txt

write_netlist $out/synth.v
write_register_record $out/registers.tsv
