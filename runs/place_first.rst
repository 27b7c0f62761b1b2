=======================================
Run record: first placements
=======================================

1. Runs
=======

Two runs took the flow from the synthesized netlist through global placement.
The first used the 1,024-tenant netlist and the region widths of the plan.
The second used the 512-tenant netlist (``make test-flow``, six threads), with
outer regions sized from their macro columns, the pair channel, the halos and
the front rows. Both report slack before repair, with ideal clocks and wires
estimated from placement.

==========================  ==============  ==============
Figure                      1,024 tenants   512 tenants
==========================  ==============  ==============
Core (um)                   220.3 x 108.0   198.7 x 97.2
Starting utilization        51.4%           51.7%
Outer region width (um)     52.6            48.8
Density west, centre, east  84%, 54%, 41%   50%, 51%, 54%
Placed cells                98,508          68,084
Setup WNS (ps)              -1,960.2        -990.3
Setup TNS (ps)              -1,470,824      -810,784
Hold WNS, fast corner (ps)  -0.2            -9.3
Scan chain lengths          931 and 85      747 and 85
==========================  ==============  ==============

2. Diagnosis
============

At 1,024 tenants the west region was filled to 84%, over the 60% budget. The
eight banks had been taken at the plan's 9,000 cells and the outer regions at
the plan's share of the width, while synthesis gave 22,845 bank cells. At 512
tenants the centre shrinks by half and the same outer width holds the banks at
50% and 54%.

The worst paths of the 512 run are unbuffered high-fanout nets, which global
placement leaves to repair. The worst starts at ``u_replenish/init_done``:

::

    29   79.7 1241.3  601.7  601.7 ^ u_replenish/init_done$_SDFF_PN0_/QN
     6    7.3  397.6  453.9 1055.6 v g_bank[3].u_bank/_4242_/Y (INVx1_ASAP7_75t_R)

The enqueue hold and the register wait counters follow the same pattern.

The floorplan check then found the west macro pairs 17.992 um apart, under
the 18 um of channel and halos, because the inner column was rounded down to
the site grid. It is now rounded up, and all four pairs are 18.046 um apart.

3. Open
=======

Repair and legalization are recorded in runs/place_repair.rst. The macro halos
are not blockages, so global placement leaves 3,538 cells inside them, which
legalization clears. The keep-out check runs on the legalized placement only.
