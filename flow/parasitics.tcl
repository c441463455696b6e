# Wire parasitics for every stage: the platform's, with two corrections
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# M8 carries the supply straps and has no resistance in the platform, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
