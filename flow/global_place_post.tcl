# After global placement

# Add the spare pool ahead of stitching, so that its flops join the nearest chains
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
