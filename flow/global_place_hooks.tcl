source $::env(FLOW_SOURCE)/place_anchors.tcl
source $::env(FLOW_SOURCE)/scan_stitch.tcl
source $::env(FLOW_SOURCE)/spares.tcl
