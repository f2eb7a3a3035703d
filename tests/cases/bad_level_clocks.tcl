# Bad input for the cross-level clock check: the tree inside u_quad3 made 60% slower
set_timing_derate -early -clock -cell_delay 1.6 [get_cells u_quad3/*]
set_timing_derate -late -clock -cell_delay 1.6 [get_cells u_quad3/*]
