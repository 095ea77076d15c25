source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The trunk and the tree are routed on M5 and above.
set_wire_rc -clock -layer M5
