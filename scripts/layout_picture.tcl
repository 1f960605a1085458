source [file join [file dirname [info script]] read_layout.tcl]

# PICTURE
# The supply straps would hide the cells, so they are left out. Without a
# display this needs QT_QPA_PLATFORM=offscreen.
set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "layout.png"}]
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
puts "Picture: $image"
