=================================================
Run record: one balance target and the ingress path
=================================================

1. Cause
========

After global routing the first clock tree of runs/cts_first.rst missed setup
by 111.8 ps. Two causes showed in the worst path.

- Each tap's register tree had been delayed to the mean of that tap's own
  gated registers, so the taps ended 50 to 70 ps apart. The pick register in
  the centre was clocked at 324 ps and the ingress register at the west edge
  at 253 ps.
- The ingress took its acknowledge from the OR of the eight banks' enqueue
  decisions. The path ran from the pick register in the centre to the
  arbitration of bank 3 in the east region and back across the die to the
  skid buffer at the west edge, 1,231 ps of data at the slow corner.

Hold repair had also been allowed to break setup, and put hold buffers on
paths of the ingress that then missed setup.

2. Fix
======

- ``flow/cts.tcl`` takes the latest tap's gated registers as one target.
  Buffers ahead of a tap delay the whole tap until its gated registers reach
  it, and buffers ahead of the register tree's root then delay the free
  registers and the SRAM pins. Hold repair keeps setup slack.
- ``enq_ingress`` decides the head's acceptance itself, from the inputs that
  the head's bank arbitrates on (pick register, urgent sweep, urgent register
  access, init sweep). An assertion in ``ivory_sch`` holds the ingress
  decision equal to the OR of the banks' decisions in every cycle. The fault
  ``enq_ack_sweep`` (the ingress blind to an urgent sweep) fails the
  assertion in the ``reset_reg``, ``limits``, ``review_hazards`` and
  ``directed`` runs.

3. Figures
==========

The balancing was first run on the old RTL and the placement of
runs/place_edges.rst, four threads. Slack is at the slow corner with the
long-life derates and propagated clocks.

==========================  ==============  ==============
Figure                      First tree      One target
==========================  ==============  ==============
Setup WNS, tree (ps)        -39.6           -3.6
Setup TNS, tree (ps)        -1,154          -15.6
Hold WNS, fast, tree (ps)   +4.5            +4.5
Hold buffers                3,272           2,809
Setup WNS, global (ps)      -111.8          -48.2
Setup TNS, global (ps)      -8,034          -3,412
Hold WNS, fast, global (ps) -8.4            -1.5
==========================  ==============  ==============

The tap delays (0 to 1 buffer) and register-tree delays (1 to 3 buffers)
left the taps' gated means within 21 ps of the target. With one target the
worst path after global routing is still the ingress path, by 48.2 ps:

::

    u_enq/tail_bytes[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1464.97 1513.18  -48.21 (VIOLATED)

With the new RTL the bench passes all 15 items, coverage is 98.0% of lines
and 97.0% of branches, and the mutants check catches 30 of 30 and 20 of 20.
The whole flow then ran again from synthesis, four threads up to the clock
tree and six for global routing.

==========================  ==============  ==============
Figure                      Old RTL         New RTL
==========================  ==============  ==============
Cells, synthesized          67,520          67,582
Setup WNS, placed (ps)      -16.6           -1.9
Setup TNS, placed (ps)      -32.3           -1.9
Setup WNS, tree (ps)        -3.6            -13.9
Setup TNS, tree (ps)        -15.6           -14.3
Hold WNS, slow, tree (ps)   +16.4           +20.5
Hold WNS, fast, tree (ps)   +4.5            +3.6
Cells after the tree        78,209          78,747
Setup WNS, global (ps)      -48.2           -66.4
Setup TNS, global (ps)      -3,412          -5,198
Hold WNS, fast, global (ps) -1.5            -21.8
==========================  ==============  ==============

With the new RTL the worst path after the tree is the rate-class lookup of
bank 0 (``b3_guar``, -13.9 ps), and only two endpoints miss. The ingress
paths no longer show among the worst. After global routing the rate-class
lookups of banks 0, 3 and 4 miss by 53 to 66 ps. The bank's rate class,
read from its SRAM word at B1, crosses to the table in the centre and its
increment and cap come back for B2, so the wires of both ways fall in one
cycle. Hold misses by 21.8 ps at the fast corner once the wires of the
global routes are in, and no repair runs after global routing yet.

::

    g_bank[3].u_bank/b3_word[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1494.00 1560.40  -66.40 (VIOLATED)
    g_bank[4].u_bank/b3_word[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1452.90 1506.07  -53.17 (VIOLATED)
    g_bank[0].u_bank/b3_guar$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1466.58 1519.67  -53.09 (VIOLATED)

``scripts/clock_skew.tcl`` on the new RTL's tree, slow corner with late
derates and wires estimated from placement with the platform's clock wire
values, gives 86.9 ps of skew (earliest 344.3 ps at a pick register, latest
431.3 ps at a bank 7 register) and 431.3 ps of insertion. Both miss the
specification's 80 ps and 350 ps. Balancing to the latest tap raises every
sink towards that tap's insertion. ``scripts/slvt_share.py`` gives 25.8%.

4. RTL freeze
=============

The RTL is frozen as it stands at commit 842c881, the commit of the ingress
change. The floorplan stage sizes the core of its netlist at the 52%
starting utilization to the same outline as before: a die of 203.04 x
101.52 um (20,612.6 um2) with a core of 198.72 x 97.20 um and a 2.16 um
margin, at a starting utilization of 51.6%.
