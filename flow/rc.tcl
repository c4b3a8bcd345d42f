# wire parasitics before extraction
# The platform's layer values, with clock wires estimated on CLOCK_RC_LAYER: the platform's own clock
# figure is about 2.5 times the resistance of the layers that the tree is routed on.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
