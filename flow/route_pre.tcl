source [file join [file dirname [info script]] spare_cells.tcl]
spare_tie_padding
