source [file join [file dirname [info script]] padding.tcl]

# layer adjustments
# Set here and not at the floorplan, so that the placer does not see them.
# Larger reserves on met1 to met3 overflowed the east channel, whose 43 um
# carry the buses of three macros to the middle. With the spare groups beside
# lanes 0 and 47 and the search's last stage, reserves of 0.25 on met1 and
# met2 and 0.1 on met4 and met5 left one track of overflow at the centre of
# the lane array, where the 48 lane sums meet the minimum search, and 0.2 on
# met1 and met2 did too. met4 and met5 carry a quarter and a fiftieth of the
# demand, and a reserve of 0.1 took one of the two met5 tracks of a gcell, so
# they keep none; detailed routing ends clean with these.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0
set_global_routing_layer_adjustment met5 0
