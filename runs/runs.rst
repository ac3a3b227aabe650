Runs
====

One row a run of the flow, newest last. Figures are at the slow corner (SS)
unless a column says otherwise, and a dash means that the run did not reach the
stage that gives the figure. Runs that decided something have a record beside
this table.

=====  =========  ===============  =========  =========  ============  =========  =====  =====  ==========  =====================================
Run    Commit     Stage reached    WNS (ns)   TNS (ns)   Hold (ns)     Overflow   DRC    Cells  Area (um2)  Decision
=====  =========  ===============  =========  =========  ============  =========  =====  =====  ==========  =====================================
s1     before     synthesis        \-         \-         \-            \-         \-     133k   17,617      gate the link units, 32 entries,
       f81dad4                                                                                              correct the planned size (s1 record)
p1     before     3_4 repair       -3.65      \-         \-            \-         \-     \-     \-          stopped; path into ``apb_pready``
       f81dad4    (stopped)                                                                                 (p1 record)
s2     57b4028    synthesis        \-         \-         \-            \-         \-     113k   15,503      outline from this area
p2     57b4028    3_4 repair       -0.031     \-         \-            \-         \-     \-     \-          stopped; ``scan_en`` paths false
                  (stopped)                                                                                 in the flow (p2 record)
p3     efc0beb    3_5 detailed     -0.004     -0.004     -0.012        \-         \-     108k   16,893      placed target met; slot counter
                  placement                              (FF, ideal)                                        retimed (p3 record)
e1     57b4028    early check      \-         \-         \-            \-         \-     \-     \-          shift reset budgets (e record)
e2     efc0beb    early check      \-         \-         \-            \-         \-     \-     \-          reset bounds kept in shift
e3     efc0beb    early check      \-         \-         \-            \-         \-     \-     \-          PARTIAL, no failing item
c1     efc0beb    gate             \-         \-         \-            \-         \-     \-     \-          stale netlist, unconstrained SE pins
c2     57d9af4    early check      \-         \-         \-            \-         \-     \-     \-          shift reset budgets (c record)
c3     57d9af4    gate (shift)     \-         \-         \-            \-         \-     \-     \-          no bound may end on an inner pin
p4     57d9af4    3_5 detailed     +0.0096    0          -0.012        \-         \-     109k   16,904      placed result of record
                  placement                              (FF, ideal)                                        (p4 record)
r1     efc0beb    5_2 detailed     met (SS)   0          -0.038        0          \-     130k   19,015      tree misses 320 ps and 80 ps;
                  route (stopped)                        (FF)                                               gates need one level (r1 record)
c4     554be2e    make ci, clean   \-         \-         \-            \-         \-     \-     \-          CI passes in 61 min (c record)
                  checkout
t1     57d9af4    4_1 clock tree   \-         \-         \-            \-         \-     \-     \-          free branches, cloned gates, no
                  (trials)                                                                                  delay chains (t1 record)
p5     5f92e0a    3_5 detailed     +0.0075    0          -0.012        \-         \-     109k   16,945      placement of the frozen RTL
                  placement                              (FF, ideal)                                        (p5 record)
r2     5f92e0a    5_2 detailed     +0.0001    0          +0.010        0          51.8k  118k   18,150      tree 357.5 ps / 73.4 ps; detailed
                  route (stopped)  (GRT)                 (FF, GRT)                first         (tree)      route too slow (r2 record)
r3     c72a5f4    GDS and whole    -0.0335    -0.703     -0.0074       0          42.7k  118k   18,219      routed for one iteration of the
                  sign-off run     (routed)              (FF, routed)             first         (routed)    detailed router; sign-off FAIL
                  (120743c)                                                                                 in 9 checks (r3 record)
s3     797ee2e    synthesis        \-         \-         \-            \-         \-     117k   15,802      ABC's area script: more cells, not
                                                                                                            placed (s3 record)
r4     6d44485    5_2 detailed     +0.0182    0          +0.0100       0          16.9k  119k   18,960      padding: pin access 20 times faster,
                  route (stopped   (GRT)                 (FF, GRT)                (60%)         (GRT)       first iteration as r3's (r4 record)
                  at 60%)
r5     6d44485    5_2 detailed     +0.0201    0          +0.0100       0          17.1k  119k   19,012      doubled M7 straps: drop 2.0% and 2.6%
                  route (stopped   (GRT)                 (FF, GRT)                (60%)         (GRT)       estimated; saved at global route
                  at 60%)                                                                                   (r5 record)
r6     1d36898    5_2 detailed     +0.0134    0          +0.0100       0          32.6k  114k   19,379      six complex gates out: 24% fewer
                  route (first     (GRT)                 (FF, GRT)                first         (GRT)       violations after the first
                  iteration)                                                                                iteration (r6 record)
r3c    c72a5f4    5_2 detailed     \-         \-         \-            \-         \-     \-     \-          router started again on r3's
                  route (stopped)                                                                           route: it starts over (r8 record)
r7     1d36898    5_1 global       +0.0190    0          +0.0100       0          \-     114k   19,362      root nets on the default rule;
                  route            (GRT)                 (FF, GRT)                              (GRT)       not routed (r8 record)
r8     672fd20    GDS and whole    -0.0080    -0.021     +0.0035       0          0      114k   19,360      clean route in 33 minutes, five
                  sign-off run     (routed)              (FF, routed)                           (GRT)       router iterations (r8 record)
                  (no ECO)
r8e    ab05146    GDS (ECO         -0.0004    -0.0005    +0.0054       0          0      114k   19,362      ECO rounds route the whole block
                  rounds)          (routed)              (FF, routed)                           (routed)    again; setup margin needed (r8 record)
r8f    d71663c    GDS and sign-    +0.0138    0          +0.0054       0          0      114k   19,362      VT swap, 0.64 um M7 straps
                  off, layout      (routed)              (FF, routed)                           (routed)    (r8 record)
                  checks
r10    dbcf971    4_1 clock tree   +0.0158    0          +0.0080       \-         \-     114k   19,281      leaf clusters within 25 um
                                   (tree)                (FF, tree)                             (tree)      (r8 record)
r8g    64df2bc    GDS              +0.0120    0          +0.0054       0          0      114k   19,362      VT swaps made by odb: no net
                                   (routed)              (FF, routed)                           (routed)    loses its wires (r8 record)
r10m   649ee40    4_1 clock tree   \-         \-         \-            \-         \-     114k   \-          298 leaf buffers moved to their
                  (estimate)                                                                                sinks; latency within 1 ps (r11 record)
r11    50ffb16    5_1 global       \-         \-         \-            0          \-     114k   19,275      clean checkout; global route's hold
                  route (stopped)                                                               (tree)      repair stalls (r11 record)
r11n   before     4_1 clock tree   \-         \-         \-            \-         \-     114k   \-          spread 109.4 ps from one gate and
       caf3d05                                                                                              two macros on a trunk net (r11 record)
r11m   before     5_1 global       \-         \-         \-            \-         \-     114k   \-          macro-crossing leaves moved; hold
       caf3d05    route (stopped)                                                                           repair stalls again (r11 record)
r11e   caf3d05    5_1 global       +0.0185    \-         -0.0060       0          \-     114k   19,284      early gates delayed: spread 67.0 ps;
                  route            (GRT)                 (GRT, no                               (tree)      setup alone repaired at GRT (r11 record)
                                                         hold repair)
r11    caf3d05    GDS and whole    +0.0129    0          +0.0027       0          0      114k   19,343      SIGNOFF PASS in both modes; own
                  sign-off run     (routed)              (FF, routed)                           (routed)    clock report misses clk_core 352.4 /
                  (clean                                                                                    84.6 ps (r11 record)
                  checkout)
r12    f1744a7    GDS and whole    +0.0081    0          +0.0006       0          0      114k   19,337      gate leaves split: gate slew 46.4 ps,
                  sign-off run     (routed)              (FF, routed)                           (routed)    clk_core 340.9 / 80.7 ps; SIGNOFF FAIL
                  (clean                                                                                    on one flop's clock slew (r12 record)
                  checkout)
r13    9045896    GDS (clean       +0.0051    0          +0.0040       0          0      114k   19,332      sinks across a macro moved: register
                  checkout)        (routed)              (FF, routed)                           (routed)    clock slew 47.5 ps, clk_core 331.4 /
                                                                                                            70.5 ps; WCB macro clock pins 73.5 ps
                                                                                                            (r13 record)
r14    dc78e07    GDS and whole    +0.0079    0          +0.0040       0          0      114k   19,337      a buffer per macro clock pin: 47.7 ps;
                  sign-off run     (routed)              (FF, routed)                           (routed)    clk_core 337.2 / 72.8 ps; SIGNOFF PASS,
                  (from r13's                                                                               run of record (r13 record)
                  placement)
r15    8113596    make signoff     +0.0079    0          +0.0040       0          0      114k   19,337      equals r14 in every figure and view;
                  end to end                                                                                SIGNOFF PASS, own scripts pass, 4 h 37
                  (clean                                                                                    min (r15 record)
                  checkout)                                                                                 release run SIGNOFF PASS (30 passed);
                                                                                                            release 1.0.1's release run on it
                                                                                                            SIGNOFF PASS (30 passed)
r16    e273b7d    make signoff     +0.0079    0          +0.0040       0          0      114k   19,337      release 1.0.1 rebuilt: record and
                  end to end                                                                                rebuilt checks pass, 17 checksums
                  (clean                                                                                    match; SIGNOFF PASS, 6 h 10 min on a
                  checkout)                                                                                 shared machine (r16 record)
x1     48d4418    ECO on r15's     +0.0074    0          +0.0040       \-         0      114k   \-          release 1.1 ECO, 29 cells; SIGNOFF
                  database,        (sign-                (FF)                                               FAIL (equiv, gatesim, rtl, goals,
                  GDS and          off)                                                                     record); patch must reuse only
                  sign-off                                                                                  trusted nets, size new cells (x1
                                                                                                            record)
x2     0745d69    ECO on the       +0.0077    0          +0.0040       \-         0      114k   19,347      release 1.1 ECO, 152 cells added, 41
                  base rebuilt,                                                                             removed; incremental synthesis;
                  GDS and whole                                                                             AXI4 in +25.5 ps (x2 record)
                  sign-off run
x3     6b8049b    make signoff     +0.0132    0          +0.0040       \-         0      114k   19,347      release 1.1 rebuilt: record and
                  end to end       (sign-                (FF)                                               rebuilt checks pass, 17 checksums
                  (clean           off)                                                                     match; SIGNOFF PASS, 2 h 51 min on
                  checkout)                                                                                 a shared machine (x3 record)
r17    a838510    GDS and whole    +0.0064    0          +0.0040       0          0      114k   19,437      release 1.2 laid out from its RTL;
                  sign-off run     (sign-                (FF)                                   (routed)    one slew swap; SIGNOFF PASS
                                   off)                                                                     (r17 record)
=====  =========  ===============  =========  =========  ============  =========  =====  =====  ==========  =====================================
