=========================================
Run record: routing stages on a stand-in
=========================================

1. Run
======

The routing, finishing and GDS stages ran end to end on a stand-in, the
placed database of runs/place_edges.rst copied in place of the clock-tree
stage's output, six threads on a machine busy with other runs. The stand-in
has no clock tree, so its timing means nothing. It served to try the scripts
and the sign-off layout and deck checks before a routed design with a tree
exists.

==============  ========  ==============================================
Stage           Time      Result
==============  ========  ==============================================
Global route    27 min    no overflow; M2 56%, M3 53%, M4 47% used
Detailed route  155 min   0 violations (30,872 after the first iteration)
Finishing       9 min     placement clean, VDD and VSS connected
GDS             30 s      V1 to V6 cuts equal the router's vias
==============  ========  ==============================================

The antenna check on the global routes took 17 minutes on one thread and
found nothing. Sign-off reports antennas as not applicable, since the kit
states no antenna rules.

2. Sign-off checks
==================

``signoff run`` with a copy of the configuration that names the stand-in's
files gave the following.

========================  =======  ================================================
Check                     Result   Note
========================  =======  ================================================
placement, grid, macros   PASS
routing                   PASS     0 violations, 0 opens, 0 shorts, 587,775 um of wire
lvs                       PASS     3.5 min
drc                       FAIL     158 M6.W.2 and 37 V7.M7.EN.1 markers, 13 min
========================  =======  ================================================

Every DRC marker lies on the M5 strap pitch under the M8 straps, on the via
stacks from M5 to M8 of the power grid, and none on a signal wire:

::

    M6.W.2 155.025 21.592 155.079 23.128
    M6.W.2 160.425 21.592 160.479 23.128

3. Findings
===========

- The power grid's M5 to M8 via stacks break M6.W.2 and V7.M7.EN.1. The
  stack needs a smaller via array or a strap level on M7.
- ``set_routing_layers -clock M6-M7`` holds only clock nets that reach no
  register clock pin. A net that drives a buffer or a clock gate next to
  registers is routed as a signal. After the balanced tree of
  runs/cts_balance.rst, 394 of 837 clock nets were of that kind, and 44 of
  the others still got global routes on M3 to M5, among them the spine. The
  trunk rule needs a tree without such mixed nets and another way to hold
  the trunks on M6 and M7.
- The buffered scan enable drives 6,159 loads, with a slew of 160 ns on the
  stand-in, which the electrical check in shift mode would fail.
- The filler placer stops (DPL-0050) with RVT filler alone, so the finishing
  stage places the filler of every flavour in use.

.. image:: route_standin.png

.. image:: congestion_standin.png

The congestion picture shows the global routes' usage by tile. The tiles in
front of the SRAM pin edges and in the pair channels run hottest, and a
vertical band in the west part of the centre region.
