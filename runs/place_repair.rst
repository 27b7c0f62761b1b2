=================================
Run record: repair and placement
=================================

1. Run
======

The placement stage (``flow/place.tcl``: port buffers, ``repair_design``,
``repair_timing -setup``, detailed placement) ran on the 512-tenant global
placement of runs/place_first.rst, eight threads. An earlier trial of this
stage stopped in detailed placement:

::

    [ERROR DPL-0017] cannot place instance u_pick/g_search_map\[1\].g_search_group\[0\].u_ffs/_452_.

Repair buffers join the group of a cell they drive, wherever repair puts them,
so some lay outside their group's region, where the legalizer could not place
them. ``join_regions`` now moves every cell that lies outside its group's
region into the group of the region it lies in before legalization. The stage
then completed.

2. Figures
==========

Slack is at the slow corner with the long-life derates and ideal clocks, wires
estimated from placement.

==========================  ================  ================
Figure                      Global placement  Placed, repaired
==========================  ================  ================
Setup WNS (ps)              -990.3            -34.6
Setup TNS (ps)              -810,784          -161.0
Hold WNS, slow corner (ps)  -6.5              +11.8
Hold WNS, fast corner (ps)  -9.3              -1.6
Cells                       68,084            74,183
Buffers                     7,489             13,588
Utilization                 54.4%             57.7%
Density west, centre, east  50%, 51%, 54%     54%, 55%, 57%
Cells inside macro halos    3,538             0
==========================  ================  ================

``repair_design`` fixed 2,861 slew and 2 capacitance violations with 5,937
buffers, which took the worst slack to -231 ps. ``repair_timing`` then reached
-18.3 ps on its estimate, and legalization left -34.6 ps, against the limit of
-62 ps (5% of the period) for this stage.

3. Worst path
=============

The five worst endpoints are B2 results of banks 0, 7 and 1. The worst path
runs from bank 0's registered rate class, across the die to the rate-class
table in replenish and back into bank 0's B2:

::

     99.91   99.91 v g_bank[0].u_bank/rc_index[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    118.82  278.28 ^ u_replenish/_33398_/Y (BUFx4f_ASAP7_75t_SL)
     50.08  476.17 v u_replenish/_34992_/Y (OR3x1_ASAP7_75t_R)
     22.96  578.97 v u_replenish/_35011_/Y (OA21x2_ASAP7_75t_SL)
     32.41  714.89 v g_bank[0].u_bank/load_slew852/Y (BUFx3_ASAP7_75t_SL)
         1220.40   data arrival time, slack -34.58

The table read and its wires take about 600 ps of the cycle. Bank 0 sits in
the north-west corner, the farthest from the centre.

4. Not checked
==============

No clock tree, so clock skew, the OCV share of the unshared clock path and
scan-flop hold repair are not in these figures. The scan check of the
floorplan script now traces chain links through repair buffers, since repair
buffered 231 links whose flop outputs also feed logic.
