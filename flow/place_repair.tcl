# Setup repair after placement, at both corners
#
# The stock flow repairs only slew, capacitance and fanout at this stage. We
# repair setup here as well, so that placed timing can be judged and fed back
# to the RTL before the clock tree, and detailed placement then legalizes what
# moved. Hold waits for the clock tree, since clocks are still ideal.

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
global_connect
