# Global route set-up

# Connect the supply pins of cells added by the tree and its repairs
source flow/scripts/supplies.tcl

# Keep Metal2 and Metal3 free for pin access
# Crowded Metal2 makes detailed routing slow at this size, so global routing
# gives it and Metal3 less capacity than the layers above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Antenna diodes on every net across an SRAM macro's edge, legalized with every other cell in place
source flow/scripts/macro_diodes.tcl
macro_diodes::insert grt
macro_diodes::legalize
