# rtl/csr_block.v: DROPPED counts only verdicts that hit in all four lanes
s/|verdict_lane_mask, verdict_examined/\&verdict_lane_mask, verdict_examined/
