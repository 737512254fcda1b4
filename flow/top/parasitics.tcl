# ============================================================================
# parasitics.tcl : layer and wire estimates for placement timing
# ============================================================================

source $platform/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5, not at the platform's mixed 51 ohm/um.
set_wire_rc -clock -layer M5
