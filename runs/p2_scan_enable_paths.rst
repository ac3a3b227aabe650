Run p2: placement stopped on scan enable paths
==============================================

The first placement on the new outline (RTL of commit 57b4028, 32 tracker
entries). Global placement took 969 s and put in 5,093 buffers, and repair
after it started far from the target:

::

   0* | ... | -109.242 | -88145.4 | -102935.9 | 4905 | u_wcb/g_entry\[14\].mask_field\[21\]$_SDFFE_PP0P_/SE

After 660 iterations it was still at -30.991 ps with 4,905 violating endpoints,
and we stopped it.

Every worst endpoint was the SE pin of a scan flop. The flow's SDC timed
``scan_en``, an input with a 500 ps budget on ``clk_core``, into all 23,677
SE pins at 1.25 ns, and into the lane and register bank flops under the 1,000 ps
crossing bound. Those paths are false in both sign-off modes, which hold
``scan_en`` at 0 in func and at 1 in shift.

The fix went into the flow's SDC only: the paths from ``scan_en`` are false
there, with the reason written above the exception, and the net is still
buffered for slew, load and fanout. The stock metrics reports, which took more
than five minutes a stage, were also switched off (``SKIP_REPORT_METRICS``).
Run p3 followed.

The same SDC had an older fault, the cause of the -3.65 ns of run p1: with
``scan_mode`` free, the path from ``scan_mode`` through the register bank's
reset bypass to ``apb_pready`` fell under the 1,000 ps bound from ``clk_core``
to ``pclk``, whose required time after the 4 ns output budget was -3,000 ps.
The flow now holds ``scan_mode`` at 0, as the functional mode does.
