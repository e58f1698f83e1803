# Supply connections

# Tie the supply pins of the cells added since the grid was built.
global_connect
