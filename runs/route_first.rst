===============================
Run record: first detailed route
===============================

1. Run
======

``flow/detail_route.tcl`` ran on the global routes of the first clock tree
(runs/cts_first.rst, before the RTL freeze), ten threads, with the router's
default end of 64 iterations. The run was stopped in its twelfth
iteration at the end of the session, so no routed database, filler, GDS or
sign-off run came from it.

2. Progress
===========

Pin access took 7 minutes. The violations after each iteration were as
follows.

=========  ==========  ============
Iteration  Violations  Time (min)
=========  ==========  ============
0          35,268      17.6
1          13,332      20.2
2          12,839      17.6
3          3,739       15.4
4          2,477       8.2
5          1,749       6.8
6          1,576       6.7
7          1,387       5.4
8          1,244       8.5
9          1,118       13.2
10         1,037       25.1
=========  ==========  ============

From the fifth iteration the count fell by about a tenth an iteration, with
one to three of the ten threads busy. At that rate it would not reach zero
within the 64 iterations.

3. Cause
========

The report of the fifth iteration holds 1,749 markers. Their nets are mostly
bank 6's (2,419 of the sources named), then bank 7's (351) and bank 4's (258),
and 1,454 of the markers lie in the south-east corner, x 140 to 200 um and
y 0 to 40 um. There the cells fill 71 to 75% of the 10 um bins in front of
bank 6's pin edge and 86 to 87% in the channel between banks 6 and 7, against
about 55% in the centre. The east region is the densest of the three, 62.8%
after the clock tree. Shorts and end-of-line spacing on M2 to M4 dominate:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0    185     11     85      1     63      1     11
    eolKeepOut           0    165      0    110      0    224      0     57

4. Next
=======

The placement in front of the south-east macros and in the east channels
needs room before the next route: a lower target density for the outer
regions, or padding for the hold buffers at the SRAM inputs. The route stage
keeps its database when violations remain, so that the sign-off routing
check can report them.
