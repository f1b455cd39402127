# setup repair on the placed design, so that placement ends within the period before the tree is built;
# hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
