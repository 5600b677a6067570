# spares first, so that the chains take their flops
source flow/spares.tcl
source flow/scan_stitch.tcl
