# Bad case for the four-state check: the freeze register keeps its unknown
# start value through the core reset.
s/freeze <= 1'b0;/freeze <= freeze;/
