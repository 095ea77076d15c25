# TIMING REPAIR ON EXTRACTED WIRES
# The tile's hold is repaired only here, on the routed and extracted design, with the flow's hold margin, and
# routed again where cells were added.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
