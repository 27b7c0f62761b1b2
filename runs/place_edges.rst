=====================================
Run record: edge regions and M5 straps
=====================================

1. Run
======

The flow from the floorplan through the placement stage ran with eight
threads on the 512-tenant netlist after three changes to the floorplan and
the grid. The run of runs/place_repair.rst had left -34.6 ps at the slow
corner, on paths from the ingress and the grant queue that the legalizer had
spread along the outer regions, and repair buffers outside their regions.

- The ingress and the grant queue get regions of their own, 10.4 um wide at
  the west and east core edges, as wide as the outer macro column and its
  halo. Their only rows are the band between the flush macros in the middle
  of each edge, next to their pins.
- The M8 and M9 straps stand at a pitch of 10.8 um instead of 21.6 um, with
  M5 straps every 5.4 um under them. The rails reach the mesh through the
  M5 straps, which also cross the SRAMs' M4 supply pins.
- Placement repair runs a second round of ``repair_timing`` after the first
  legalization, and ``join_regions`` pulls each cell 0.1 um inside its
  region's edges.

The scan stitching was changed in the same run. Synthesis ties each
``scan_out`` bit low through a buffer, and the stitch left that buffer and
its tie cell driving a net without a port. Written out as Verilog, the net
took the port's name and drove it beside the chain's last flop, which the
sign-off structure check reported as nine nets with fighting drivers. The
stitch now removes the buffer and the tie cell with their nets (18 cells).

2. Figures
==========

Slack is at the slow corner with the long-life derates and ideal clocks,
wires estimated from placement. The drop is the flow's static estimate at
the slow corner's supply and default activity, not the sign-off figure.

=============================  ================  ==============
Figure                         place_repair.rst  This run
=============================  ================  ==============
Setup WNS (ps)                 -34.6             -16.6
Setup TNS (ps)                 -161.0            -32.3
Hold WNS, slow corner (ps)     +11.8             +12.5
Hold WNS, fast corner (ps)     -1.6              +0.6
Cells                          74,183            73,964
Utilization                    57.7%             57.6%
Density west, centre, east     54%, 55%, 57%     58%, 55%, 58%
Density west and east edges    n/a               17%, 51%
Drop VDD, VSS (estimate)       n/a               1.03%, 1.19%
=============================  ================  ==============

The worst paths end at ``b3_guar`` and ``b3_word`` of banks 0, 4 and 7, the
rate-class lookup from the bank to the replenish table in the centre and
back:

::

    g_bank[7].u_bank/b3_guar$_DFF_P_/D      1186.17 1202.74  -16.57 (VIOLATED)
    g_bank[7].u_bank/b3_word[40]$_DFF_P_/D  1174.89 1181.95   -7.07 (VIOLATED)
    g_bank[0].u_bank/b3_guar$_DFF_P_/D      1185.79 1190.52   -4.73 (VIOLATED)

3. Not checked
==============

The slack is with ideal clocks. The floorplan script
(``scripts/check_floorplan.py``, every check) passes on this placement, with
no cell inside the 2 um macro halos. It was run by hand here, since
continuous integration stops at global placement.

.. image:: place.png
