export DESIGN_NAME = pdaf_top
export PLATFORM = sky130hd

export START_UTILIZATION = 0.45
export MACRO_HALO = 20 6

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
