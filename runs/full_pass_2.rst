=======================================================
Second full pass: local ties, repair on extracted wires
=======================================================

1. Changes
==========

The first full pass (runs/full_pass.rst) missed setup by 33.6 ps at the slow
corner, had 2,510 pins over the transition limit on extracted wires and
missed shift-mode hold by 4.7 ps. Its scan outputs were unknown after reset
in the final netlist. The second pass changed the flow as follows.

- Placement takes out the buffers behind tie cells and gives every constant
  load a tie cell of its own (49 buffers removed, 638 tie cells inserted).
  One such buffer had carried a bank's constant outputs across the die at up
  to 318 ps of transition.
- Each scan chain ends in an AND gate with ``test_mode``, so ``scan_out``
  stays at 0 in function as in the RTL.
- The outer clock taps are fed through a repeater halfway along the trunk,
  and the tree builder clusters clock gates by eight within 30 um.
- Hold repair runs with the case on ``scan_en`` lifted and the enable at its
  shift-mode minimum arrival, so scan-in pins and the enable tree are
  repaired too.
- Repair after global routing keeps 25 ps of setup margin and 20% of slew
  margin.
- A new stage, ``5_3_eco``, extracts the routed wires in a session of its
  own, balances the clock sinks on them and repairs design rules, setup and
  hold twice, each pass followed by incremental global and detailed routing
  of the touched nets and a fresh extraction.

2. Run
======

The stages up to detailed routing were built at commit 253d821 in a fresh
clone with eight threads (placement rebuilt there, synthesis and the
floorplan copied from a build of the same inputs). The repair stage, the
finishing stage, the GDS and the sign-off run ran at commit 95f3f20. A first
run of the repair stage at 7f0090b gave the same figures but left the macros
and taps placed rather than fixed, which stopped the finishing stage. Each stage's figures come from
its own report, at the slow corner with the long-life derates and hold at
both corners. Wires are estimated from placement or the global routes up to
``5_1_grt`` and extracted from ``5_2_route`` on.

==================  ========  =========  ==========  ==========  ===========  ======  =======
Stage               Time (s)  WNS (ps)   TNS (ps)    Hold SS     Hold FF      Util.   Cells
==================  ========  =========  ==========  ==========  ===========  ======  =======
3_1_global          98        n/a        n/a         n/a         n/a          54.4%   68,137
3_place             736       -2.2       -2.6        +12.1       +0.3         57.8%   74,219
4_1_tree            200       n/a        n/a         n/a         n/a          n/a     n/a
4_cts               925       +1.0       0.0         +16.9       -0.2         60.0%   78,008
5_1_grt, first      n/a       -45.7      -3,060      +8.4        -3.7         60.0%   78,008
5_1_grt             1,258     -5.6       -10.7       +26.5       +4.7         61.5%   80,796
5_2_route           1,968     -23.6      -344.9      +11.6       -4.9         61.5%   80,796
5_3_eco, pass 1     n/a       -27.4      -292.6      +2.1        -6.8         61.6%   81,037
5_3_eco             2,735     -1.3       -2.3        +25.6       +7.7         61.7%   81,126
==================  ========  =========  ==========  ==========  ===========  ======  =======

Global routing had no overflow, and 17 trunk nets had their guide runs
below M6 lifted (539.2 um). The detailed route converged to 0 violations
in 33 minutes (27,028 after the first iteration), and each repair pass
routed its nets to 0 violations as well.

3. Repair on extracted wires
============================

On the extracted wires of ``5_2_route`` the design missed setup by 23.6 ps
(TNS -344.9 ps, 108 endpoints), hold at the fast corner by 4.9 ps, and 87
pins were over the transition limit. The worst of these (383 ps) sat on
``test_mode``, which now reaches the gate at every chain end and which
repair had skipped as a constant. Repair in this stage lifts its case.

Repair sees the nets that it changes without wires. The first pass reported
+10.1 ps of setup slack, and the wires extracted after it gave -27.4 ps, so
a second pass repairs again on those. After the second pass:

::

    stage                        5_3_eco
    setup wns slow                     -1.3 ps
    setup tns slow                     -2.3 ps
    hold wns slow                      25.6 ps
    hold wns fast                       7.7 ps

The pins over the transition limit fell from 87 to 31, most of them in the
pick tree (worst ``u_pick/_11423_/B1`` at 176 ps).

4. Clock balance
================

The skew script had extracted the routed clock without reading the result
back, so it had timed a clock with no wires (57.6 ps of skew in the first
pass). It now reads the SPEF back. On extracted wires the centre tap, with
over half of the sinks, arrives about 50 ps after the outer taps, and the
write-back group of bank 4, whose clock gate the tree builder hung one level
higher than the rest, about 40 ps before its bank. The repair stage puts
delay buffers ahead of each tap, clock gate and register tree whose earliest
tenth of sinks lies more than 65 ps before the latest sink:

::

    clock balance: 5991 sinks, earliest 229.7 ps, latest 342.8 ps, floor 277.8 ps
    clock balance: clk_core_tap_west/A                 1369 sinks, 1 buffers, earliest tenth at 295.5 ps
    clock balance: clk_core_tap_east/A                 1521 sinks, 1 buffers, earliest tenth at 288.5 ps
    clock balance: g_bank\[4\].u_bank/u_wb_gate/u_icg/CLK  70 sinks, 2 buffers, earliest tenth at 303.3 ps
    clock balance: 8 delay buffers, sinks from 281.4 to 347.8 ps

These figures are the repair session's, before the touched clock nets were
routed again. The finished design's figures are those of the skew script in
section 6.

5. Sign-off
===========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran ``signoff run
signoff/ivory_sch.toml -j 8 --record`` on the finished design. The verdict
was:

::

    SIGNOFF FAIL ivory_sch (not signed off): 27 passed; failed: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, record

Slack by mode and corner, from the sign-off reports:

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      -1.3         +26.2
func   TT      +227.8       +18.0
func   FF      +296.1       +7.7
shift  SS      +981.6       +26.2
shift  TT      +1,074.8     +18.0
shift  FF      +1,116.9     +7.7
=====  ======  ===========  ==========

Setup misses at 2 of 12,837 endpoints by 2.3 ps in all, on the rate-class
lookup of bank 1:

::

    fail setup/func/SS: -0.001308 ns (at least 0), g_bank[1].u_bank/rc_index[0]$_DFF_P_/QN
      to g_bank[1].u_bank/b3_word[37]$_DFF_P_/D; 2 of 12837 endpoints miss, by 0.002277 ns in all

Hold passes in both modes, shift included, where the first pass missed by
4.7 ps. The electrical check found 31 / 19 / 7 pins over 120 ps at SS / TT /
FF (2,510 / 84 / 15 in the first pass), the worst at 231 ps on the
saturation tenant net that runs from an OR5 in the west region to
``reg_block``, which no repair pass buffered, and the rest in the pick tree.
It also found a new miss:

::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[1],
      scan_out[2], scan_out[3], scan_out[4], scan_out[5] and 3 more

The gate at each chain end is added when the chains are stitched, and
placement's port buffering then skips the ports, whose nets are constant in
function. Every other group passed or had nothing to judge. DRC again ran on
47 of the 231 windows that the tool draws.

The other figures that matter most:

======================  ===========================================================
Check                   Result
======================  ===========================================================
routing                 0 violations, 0 opens, 0 shorts, 583,989 um of wire
drc                     0 judged markers on 47 of 231 windows (sampled by the tool)
lvs                     pass
ir                      VDD 1.195%, VSS 0.994% (limit 2%)
clocks                  pass
power                   57.39 mW at the workload
equiv, structure, rtl   pass on the final netlist
crossings               10 of 10
faults                  18 of 18 caught, b3_trunk_layers, b5_one_stage_pick and
                        r4_pair_gap included (runs/review_faults.rst)
bench, coverage         15 of 15; 98.0% of lines, 97.0% of branches
mutants                 100% and 100% of control mutants
======================  ===========================================================

``runs/signoff.csv`` holds this run's recorded figures.

6. Own checks
=============

The project's checks ran on the final database and netlist, and each one's
failure case ran as well.

=====================  ======  ===============================================
Check                  Result  Figure
=====================  ======  ===============================================
Scan flush             pass    9 chains (747 x4, 746 x4, 85)
Reset, RTL             pass
Reset, synthesized     pass
Reset, final netlist   pass    the gated scan outputs stay at 0
SLVT share             pass    25.5% (limit 35%)
Clock skew, insertion  FAIL    90.0 ps skew, 372.2 ps insertion (extracted)
Clock trunk layers     FAIL    101 of 255 trunk nets leave M6 and M7
Trunk guides           pass    247 trunk nets on M6 and M7 after global routing
Pick stage timing      pass    +132.6 ps at 1,024 tenants
Floorplan, final       pass    61.7% utilization; west 63.2%, centre 59.4%,
                               east 64.1% of region rows
=====================  ======  ===============================================

The repair stage had balanced the sinks to 66.4 ps on its own extraction.
It then rerouted the spine nets that it delayed without the trunk layer
range of the global-route stage and without lifting their guides, and both
spine nets came back on M3 to M5 with about 73 um each below M6. That route
raised skew and insertion beyond the figures that the balance had aimed at.
The repair stage must keep the trunk layers for the clock nets that it
touches, which is the next change to the flow.

7. Not run
==========

DRC on the windows that the tool did not draw, a fault for review finding
L5, and a third repair pass were not run. The repair stage's figures for
its own passes come from wires extracted in that stage, and the sign-off
figures from the sign-off run's own extraction.
