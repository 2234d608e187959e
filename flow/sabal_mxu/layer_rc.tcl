# ============================================================================
# layer_rc.tcl : wire estimates of the top and supply layer resistance
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wires (51 ohm/um) are close to three times as resistive
# as M5 (19 ohm/um), on which the tree is routed, and would overstate its slew
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
