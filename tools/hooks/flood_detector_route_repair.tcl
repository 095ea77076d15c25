# TIMING REPAIR ON EXTRACTED WIRES
# Hold at the fast corner moves by several picoseconds from the global route's estimate to extraction, most
# on the pass-through inputs, whose M7 wires cross the NW tile. The routed design is therefore extracted and
# repaired once more, and routed again where cells were added, with the flow's hold margin.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
