# Settings that break the floorplan rules, for the floorplan check's own test
export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
