# Router hooks for the layout stages

# Price wires by the platform's extraction rules
# Estimates that follow set_wire_rc alone read hold at the SRAM inputs 50 ps better than extraction
# does after routing, so repair at placement and global route left too little margin.
proc router_estimates {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Bound the skew of the tree builder, which spends skew on data paths unless it is bounded
proc router_cts_options {} {
    return [list -max_skew $::env(CTS_MAX_SKEW)]
}
