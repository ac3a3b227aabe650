Runs c1 to c4: the CI flow and its gate
=======================================

``make ci-flow`` at eight threads: synthesis, floorplan and global placement,
then the gate on the flow, func and shift constraints, the early check and the
floorplan check. Each run took 38 to 45 minutes on a machine shared with other
runs.

Run c1 (RTL of commit efc0beb with the slot counter change) failed in the gate.
Its netlist was stale, because the scan chain count
went from 24 to 32 while it ran, and in shift the SE pins of the scan flops were
unconstrained, since the gate held ``scan_en`` at the clock gates only. The gate
now holds it at the scan flops' SE pins for ``check_setup``.

Run c2 passed the gate and failed the early check on the shift budgets of the
reset ports (as run e1 did). Its fix bounded the resets through the
synchronizers' bypass outputs. Run c3 then failed the shift gate, because
OpenSTA takes no inner pin as the end of a maximum delay:

::

   STA-1551 'u_csr/_2958_/A' is not a valid endpoint

That left ``u_csr/core_running/D`` unconstrained in shift. The final shift
constraints time ``rst_core_n`` and ``presetn`` as clocked inputs with 40% of the
period. On the global placement of c3, the shift gate, the early check (run e6:
SIGNOFF PARTIAL, nothing failing, 6 minutes at seven threads) and the floorplan
check then passed, each run alone. Run c4 then ran ``.ci/run`` on a clean
checkout of commit 554be2e with an empty HOME, on a machine shared with a
detailed route. It passed in 61 minutes: sign-off's lock (not applicable there),
design, bench and mutants in 14 minutes, the four-state check and its bad case,
synthesis and floorplan in 13 minutes, global placement in 20, the gate in all
three SDCs, the early check (PARTIAL, nothing failing), the floorplan check and
every bad case.

One weakness is left. In shift, ``rst_core_n`` also reaches every lane's write
side through the bypass, a ``clk_core`` to ``rx_clk`` crossing bounded at
1,000 ps, which an input budget of 4,000 ps cannot meet. The whole sign-off run
will show it, and the fix belongs in the RTL's reset bypass.
