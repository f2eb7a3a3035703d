# Worst slacks of one mode's constraints on the final top, and their reference pins

source flow/settings.tcl
source flow/top_settings.tcl

# Read one corner's views, the partition's among them
set corner $::env(SDC_CORNER)
array set libraries [list \
    slow [concat $::env(LIB_FILES) [list $::env(QUAD_LIB_SLOW)]] \
    typ [concat $::env(TYP_LIB_FILES) [list $::env(QUAD_LIB_TYP)]] \
    fast [concat $::env(FAST_LIB_FILES) [list $::env(QUAD_LIB_FAST)]]]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_lef $::env(QUAD_LEF)
foreach lib $libraries($corner) { read_liberty $lib }
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(SDC_SPEF)

# Read the constraints on the built trees, telling the standalone ones the corner
set ::clock_tree_built 1
set ::lsm_corner $corner
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write each register clock pin's arrival, the mean of its early and late one, beside the mean over the
# clock's registers that the port budgets count from
if {[info exists ::env(SDC_ARRIVALS)]} {
    set channel [open $::env(SDC_ARRIVALS) w]
    foreach clock {clk_core clk_ahb} {
        puts $channel "mean $clock [mean_clock_arrival $clock]"
        foreach pin [all_registers -clock $clock -clock_pins] {
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {$late eq "" || $early eq ""} continue
            puts $channel "pin $clock [expr {($late + $early) / 2}] [get_full_name $pin]"
        }
    }
    close $channel
    puts "sdc: arrivals written to $::env(SDC_ARRIVALS)"
}

# Print the worst setup and hold slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "sdc: %s %s %s setup %.4f hold %.4f" [file tail $::env(SDC_FILE)] $::env(SDC_MODE) $corner $setup $hold]
