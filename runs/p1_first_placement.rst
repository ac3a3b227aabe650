Run p1: first placement, stopped in repair
==========================================

The netlist of run s1 was placed on the first floorplan (266.652 x 191.700 um of
die) to try the hooks. Global placement finished, and timing repair after it
stopped improving at a worst slack of -3.65 ns, with every worst path ending at
``apb_pready``. We stopped the run there.

A slack of several nanoseconds on a 10 ns clock is no logic depth. It showed a
path from a ``clk_core`` register through logic to ``apb_pready`` that the
constraints timed against ``pclk`` under a maximum delay, so the cause is in the
register bank's handshake or in its constraints, not in placement. The next
placement run is judged on that path first.

The logs of this run were not kept.
