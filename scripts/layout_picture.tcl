# Runs without a display under QT_QPA_PLATFORM=offscreen.
source [file join [file dirname [info script]] read_layout.tcl]

set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "layout.png"}]
save_image -width 1600 $image
puts "Picture: $image"
