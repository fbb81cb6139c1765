# ==============================================================================
# layer_rc.tcl : wire resistance and capacitance for the flow
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, and the chip grid there
# then stops the drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The clock tree is routed on M4 and up, and its estimate takes M5 in place
# of the platform's value, which is about three times the resistance.
set_wire_rc -clock -layer M5
