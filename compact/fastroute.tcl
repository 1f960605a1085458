source [file join [file dirname [info script]] .. flow fastroute.tcl]

# Release 3.0's denser rows left the channel's nets a few tracks short round
# the history block with 65% of Metal2 kept back for pin access, so 60% is
# kept. Detailed routing stays clean.
set_global_routing_layer_adjustment Metal2 0.60
