# Supply connections

# Connect the supply pins of cells that repair and buffering added since the grid was made
global_connect
