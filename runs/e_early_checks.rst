Runs e1 to e3: sign-off's early check on the floorplan and placement
====================================================================

``signoff run --early`` with one thread: run e1 on the floorplan of run p2, run
e2 on the floorplan of run p3 and run e3 on the global placement of run p3.

Run e1 (13 minutes) passed the lock, the taps, the exceptions and the
constrained check, and failed one item of the sdc check:

::

   fail input_delay/shift: presetn, rst_core_n: [0, 0] ns as written at SS (min at most 0, max at least 4)

In the shift mode the reset ports are ordinary inputs of their domains, so they
need the 40% budget there. We first gave them that budget on their own clock and
false paths to the other clocks. Run e2 then failed two items:

::

   fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/maia_mmb.sdc:246, ...:249
   fail crossings/shift: clk_core to rx_clk_0: no bound on the paths to u_lane0/after_marker$_SDFFE_PN0P_/D, ...

The false paths overrode the crossing bounds. The resets now keep the bound of
the functional mode in both modes (a maximum delay to the registers and no hold
check), and in shift an extra bound runs through the synchronizers' bypass
outputs to the registers, so the asynchronous part is bounded and the paths on to
the ready outputs are timed as clocked paths. Run e3 (11 minutes) gave SIGNOFF
PARTIAL with no failing item: exceptions 3 of 3, constrained 19 of 19, sdc 27 of
27.
