# Routing settings

export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/route_post.tcl

# Final report at each corner with the sign-off's capacitance scale
export POST_FINAL_REPORT_TCL = flow/scripts/final_report_post.tcl

# Fill
# Fill cells only, after detailed routing, because decap cells break Metal1 spacing to the wires and
# rows filled ahead of routing leave no room for the antenna diodes that repair adds after it.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
