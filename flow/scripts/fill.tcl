# Fill before detailed routing

# Fill the rows before detailed routing, so the router sees the fill cells' Metal1 and routes clean around them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
