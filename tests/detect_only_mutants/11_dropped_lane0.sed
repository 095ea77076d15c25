# rtl/csr_block.v: DROPPED counts only hits of lane 0
s/|verdict_lane_mask, verdict_examined/verdict_lane_mask[0], verdict_examined/
