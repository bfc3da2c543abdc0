source [file join [file dirname [info script]] padding.tcl]

# layer adjustments
# Set here and not at the floorplan, so that the placer does not see them.
# Larger reserves on met1 to met3 overflowed the east channel, whose 43 um
# carry the buses of three macros to the middle. A met1 reserve of 0.3 left
# one track of overflow where the branches of the configuration sets' clock
# gates meet.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
