# the stage has read the platform's wire values again
source $::env(LAYER_PARASITICS_FILE)

source [file join [file dirname [info script]] spare_cells.tcl]
spare_tie_padding

# legalizing moves the repaired cells, so setup is repaired once more on legal cells
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring

# chains ordered again on the legal cells, so that the tree and hold repair see short scan links
source [file join [file dirname [info script]] scan_stitch.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
utl::info FLW 950 "placement violations after the second repair: [check_placement -verbose]"
estimate_parasitics -placement

# spare groups last, so that neither the stitch nor its sweep meets them
source [file join [file dirname [info script]] spares.tcl]
