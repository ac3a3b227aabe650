# Cells added by this stage join the supply nets by the grid's rules
global_connect
