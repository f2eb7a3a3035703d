# Router hooks for the metal-only ECO

# Cure antennas in the detailed route with metal bridges alone
# The router's repair_antennas on global routes leaves bridges to the detailed route, and its detailed
# route otherwise cures with diodes or repeaters, which are cells.
proc router_eco_antennas {} {}
proc router_eco_route_options {} { return {-bridge_antennas} }
