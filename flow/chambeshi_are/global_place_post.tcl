# After global placement: the transmit ring's box is freed, then the scan
# chains are stitched by location
source [file join $::env(DESIGN_DIR) release_rings.tcl]
source [file join $::env(DESIGN_DIR) scan_stitch.tcl]
