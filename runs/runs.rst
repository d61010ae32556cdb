Runs
====

One row for each run that decided something. Timing is at the slow corner;
before the clock tree it uses estimated parasitics and ideal clocks. In the
DRC column, n/r marks a run that stopped before DRC or left it out; "met" marks a slack
that the sign-off command passed without the figure being copied here.
From run eco-1 on, the hold column gives release 1.1; signoff-7 gave
+0.060 ns for release 1.0. From run synth-area-1 on, the rows give the
compact derivative, and synth-area-1 gives the chosen mapping's trial
placement in the 1.0 floorplan. From run speed-1 on, the rows give the speed
grade, timed at 7.5 ns, except compact-4 and release-7, which give the
compact, and the rows that name their configuration. "dev sign" marks a
sign-off run on a build folder outside a clean make signoff; compact-4
wrote the compact's rows with ``--record``.

================  =======  =========  ========  ========  =======  ========  ===  =============  ============
run               commit   stage      WNS (ns)  TNS (ns)  hold     overflow  DRC  core (um)      record
================  =======  =========  ========  ========  =======  ========  ===  =============  ============
synth sizing      468ba48  synthesis  n/a       n/a       n/a      n/a       n/a  n/a            synth-sizing
place-1 (N=9)     468ba48  placement  -0.124    -0.652    -0.267   not run   n/a  2334.7x1459.1  place-1
place-2 (N=6)     2d5a4b1  placement  -0.399    -4.415    not run  not run   n/a  2310.2x1444.0  place-2
grt-1 (N=6)       d9b7810  global rt  +0.099    0.000     +0.049   0         n/a  2310.2x1444.0  grt-1
route-1 (N=6)     a7ac162  GDS        +0.252    0.000     +0.009   0         0    2310.2x1444.0  route-1
signoff-1         a27a021  sign-off   +0.038    0.000     -0.018   0         0    2316.5x1447.7  signoff-1
signoff-2         45abef1  sign-off   met       0.000     met      0         n/r  2316.5x1447.7  signoff-2
signoff-3         716c58d  sign-off   met       0.000     met      0         n/r  2316.5x1447.7  signoff-3
signoff-4         d31a01a  sign-off   +0.060    0.000     +0.049   0         0    2316.5x1447.7  signoff-4
place-3           c506d2f  global rt  +0.140    0.000     +0.082   0         n/a  2316.5x1447.7  place-3
cts-1             c757aaa  GDS        +0.026    0.000     +0.065   0         0    2316.5x1447.7  cts-1
sram-1            2a21c55  GDS        +0.097    0.000     +0.050   0         0    2316.5x1447.7  sram-1
signoff-5         2a21c55  sign-off   +0.191    0.000     +0.060   0         0    2316.5x1447.7  signoff-5
signoff-6         fa12ca8  sign-off   +0.191    0.000     +0.060   0         0    2316.5x1447.7  signoff-6
release-1         fa12ca8  release    +0.191    0.000     +0.060   0         0    2316.5x1447.7  release-1
eco-1             88dfec2  1.1 ECO    +0.191    0.000     +0.059   0         0    2316.5x1447.7  eco-1
metal-1           88dfec2  trial      not run   not run   not run  n/a       n/r  2316.5x1447.7  metal-1
signoff-7         88dfec2  sign-off   +0.191    0.000     +0.059   0         0    2316.5x1447.7  signoff-7
release-2         88dfec2  release    +0.191    0.000     +0.059   0         0    2316.5x1447.7  release-2
synth-area-1      16aefce  placement  +0.157    0.000     not run  not run   n/a  2310.2x1444.0  synth-area-1
compact-1         b14aab4  global rt  +0.094    0.000     +0.086   0         n/a  2268.0x1417.5  compact-1
compact-2         579a556  global rt  +0.003    0.000     +0.097   0         n/a  2268.0x1417.5  compact-2
signoff-8         579a556  sign-off   +0.484    0.000     +0.048   0         0    2268.0x1417.5  signoff-8
signoff-9         82bf29d  sign-off   +0.037    0.000     +0.056   0         0    2268.0x1417.5  signoff-9
compact-3         3a529d2  dev sign   +0.464    0.000     +0.070   0         0    2268.0x1417.5  compact-3
signoff-10        3a529d2  sign-off   +0.464    0.000     +0.070   0         0    2268.0x1417.5  signoff-10
release-3         3a529d2  release    +0.464    0.000     +0.070   0         0    2268.0x1417.5  release-3
speed-1           a837138  placement  -0.575    -8.957    not run  not run   n/a  2268.0x1417.5  speed-1
speed-2           a837138  global rt  -0.183    -5.015    +0.079   0         n/a  2274.2x1421.3  speed-2
speed-3           b29841e  grid       n/a       n/a       n/a      n/a       n/a  2280.0x1425.1  speed-3
speed-4           cb25320  dev sign   +0.225    0.000     +0.068   0         0    2280.0x1425.1  speed-4
signoff-11        03c60ea  sign-off   +0.225    0.000     +0.068   0         0    2280.0x1425.1  signoff-11
release-4         03c60ea  release    +0.225    0.000     +0.068   0         0    2280.0x1425.1  release-4
signoff-12        185ab77  sign-off   +0.225    0.000     +0.068   0         0    2280.0x1425.1  signoff-12
release-5         185ab77  release    +0.225    0.000     +0.068   0         0    2280.0x1425.1  release-5
signoff-13        7ab99a6  sign-off   +0.270    0.000     +0.051   0         0    2286.2x1428.8  signoff-13
release-6         7ab99a6  release    +0.270    0.000     +0.051   0         0    2286.2x1428.8  release-6
signoff-14        2bf40db  sign-off   +0.270    0.000     +0.051   0         0    2286.2x1428.8  signoff-14
compact-4         24c4077  dev sign   +0.474    0.000     +0.051   0         0    2268.0x1417.5  compact-4
release-7         f3c9b19  release    +0.474    0.000     +0.051   0         0    2268.0x1417.5  release-7
signoff-15        ac4e292  sign-off   +0.270    0.000     +0.051   0         0    2286.2x1428.8  signoff-15
antenna-1 (1.0)   af89495  sign-off   -0.083    -0.083    met      0         n/r  2316.5x1447.7  antenna-1
signoff-16 1.1c   af89495  sign-off   +0.398    0.000     +0.043   0         0    2268.0x1417.5  signoff-16
signoff-16        c5e35df  sign-off   +0.270    0.000     +0.051   0         0    2286.2x1428.8  signoff-16
signoff-17 (1.0)  5ae1de4  sign-off   +0.191    0.000     +0.069   0         0    2316.5x1447.7  signoff-17
signoff-17 1.1c   5ae1de4  sign-off   +0.452    0.000     +0.054   0         0    2268.0x1417.5  signoff-17
signoff-17        5ae1de4  sign-off   +0.237    0.000     +0.053   0         0    2286.2x1428.8  signoff-17
================  =======  =========  ========  ========  =======  ========  ===  =============  ============
