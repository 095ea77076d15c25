source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 to M6, and M5 is the layer that
# its trunks mostly take (19 ohm/um).
set_wire_rc -clock -layer M5
