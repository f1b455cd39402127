# legalizing moves the repaired cells, so setup is repaired once more on legal cells
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 950 "placement violations after the second repair: [check_placement -verbose]"
estimate_parasitics -placement
