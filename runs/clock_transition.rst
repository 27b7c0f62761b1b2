==========================================
Clock Transition at Every Clock Pin
==========================================

The SDC limits the transition on clock paths to 60 ps in both modes. The
sign-off command installed here judges that limit only at the register clock
pins at TT (51.0 ps in run N). Read at every pin of the clock networks, the
layout of commit 9bf6360 (run N's flow) had 108 pins over the limit at SS, 19
at TT and 9 at FF in each mode, the worst 89.7 ps at the output of the SRAM
clock buffer ``clk_core_sram_0`` (a BUFx8 driving the macro's two 25 fF
clock pins) and, at TT and FF, 73.7 ps and 72.2 ps at the input of a leaf
buffer of bitmap group 5.

1. Own check
============

scripts/clock_transition.tcl walks the networks of ``clk_core`` and
``clk_reg`` from their ports, reads the rise and fall transition of every pin
from the timer, and holds each pin to the clock-path limit that the SDC gives
for its clock. The timer itself holds propagated clock pins to the data
limit of 120 ps in its own transition report, so that report cannot serve.
``make check-clock-transition`` runs it for both modes at SS, TT and FF on
extracted wires. Its failure case, a BUFx2 driving twelve flops spread over
13 x 6.5 um (tests/cases/clock_transition_bad.def), fails with 13 of 20 pins
over 60.0 ps, the worst 101.4 ps, and constraints without the limit stop it
(exit 2).

2. Repair in the flow
=====================

flow/clock_slew.tcl reads the same pins at the slow corner and mends the
nets with a pin over a target below the limit, in rounds:

* the driver gets the next stronger cell of its kind (BUFx4, BUFx8, BUFx12f,
  BUFx16f, BUFx24; ICGx1 to ICGx5);
* a buffer that is already a BUFx24 gets a twin on the same input net, which
  takes the half of the loads on one side of the net's longer axis, each
  buffer placed at the centre of its half (run P);
* a net whose driver takes no twin (a clock gate, a trunk tap or repeater, a
  register-tree root) and that is still over the limit itself gets a buffer
  in front of the half of its loads on the far side of their longer axis,
  halfway to their centre (by distance alone up to run R; in run O, every
  strongest driver);
* a clock net driven by its port gets a buffer at the pin (``clk_reg``).

The tree stage repairs on wires estimated on M5, to 48 ps at the sinks and
36 ps at the pins of clock buffers and gates (since run R). The repair stage
only resizes drivers (since run R), to 52 ps on extracted wires, before the
clock balance and at the start of each pass. The SRAM clock buffers are
BUFx24.

A repair on the global routes, between the two global routes of that stage,
was tried for run P and taken out again: after it had added twin buffers by
database edits, the design repair that follows stopped with EST-0104
(inconsistent parasitics state), also when the design was routed globally
once more in between.

3. Run O
========

Run O ran the flow of commit 358aef6 from an empty build folder on 12
threads, with the repair at the tree stage and in the repair stage only. The
tree stage left 25 pins over 48 ps on its estimates, the worst 59.4 ps. At the
start of the repair stage the extracted wires read 89 pins over 52 ps, the
worst 92.4 ps, mostly at the inputs of the leaf buffers of the bitmap groups,
below a root buffer that drives eight of them over about 30 x 30 um. Their
drivers went to BUFx24 and four nets were split. Each incremental route then
gave some of the resized and new clock nets long detours on M6 and M7 (one
two-load net of 25 um span carried 25 fF of wire), and the next pass read
them much worse::

    clock slews eco round 1: 89 pins over 52.0 ps, worst 92.4 ps; 11 drivers stronger, 0 nets split
    clock slews pass round 1: 51 pins over 52.0 ps, worst 228.3 ps; 3 drivers stronger, 3 nets split
    clock slews pass round 1: 39 pins over 52.0 ps, worst 116.7 ps; 9 drivers stronger, 2 nets split
    clock slews final: 27 pins over 52.0 ps left, worst 116.3 ps

The 17 split buffers, each a stage deeper than the sinks around it, and the
last pass's new wires also cost the timing: the repair stage ended at
-14.7 ps of setup at SS and -32.5 ps of hold at FF, on the scan inputs of
bitmap groups 1 and 2, against +9.7 ps and +7.7 ps in run N.

===================  ==========  ==========  =========  ===========  ==========
Stage                WNS (ps)    TNS (ps)    Hold (ps)  Utilization  Cell area
===================  ==========  ==========  =========  ===========  ==========
Clock tree           -8.5        -8.5        +4.1       60.55%       9,367.8
Global route         -17.1       -47.1       +5.1       62.02%       9,651.1
Detailed route,      -32.6       -399.1      +2.6       62.02%       9,651.1
extracted
Repair pass 1        -47.1       -947.2      -57.6      62.15%       9,677.0
Repair pass 2        -14.8       -18.1       -30.7      62.27%       9,698.7
Repair stage         -14.7       -14.7       -32.5      62.37%       9,719.3
===================  ==========  ==========  =========  ===========  ==========

The own check on run O's finished design:

=====  ==============================  ==============================
Mode   SS / TT / FF, pins over 60 ps   Worst (SS)
=====  ==============================  ==============================
func   8 / 5 / 5 of 7,897              116.3 ps, bitmap group 0 leaf
shift  8 / 5 / 5 of 7,897              116.3 ps, bitmap group 0 leaf
=====  ==============================  ==============================

The worst pins read about the same at TT and FF (113 ps), so the wires and
not the drivers set them. Run O was not signed off. Its lessons went into
run P: the twin buffer in place of the split for buffers, and no twin for a
buffer fed from a port (a twin of the clock root put the port's net across
the trunk and, with the port buffer that followed, 33 ps more insertion in a
trial of the tree stage).

4. Run P
========

Run P ran the flow of commit d665914 from run O's placed stage, with the
twin buffers. The tree stage left 5 pins over 48 ps on its estimates (59.1 ps
at most), with twins of four buffers, and the global routes read 11 clock
pins over 60 ps (64.2 ps at most, at register clock pins of the replenish
unit) against 12 (77.9 ps) in run O. The routed stage read -19.6 ps of setup
and -1.3 ps of hold before repair, and the repair stage's first reading on
extracted wires left one pin over 52 ps (66.8 ps), against 29 in run O::

    clock slews eco round 1: 71 pins over 52.0 ps, worst 85.4 ps; 9 drivers stronger, 1 cloned
    clock slews eco: 1 pins over 52.0 ps left, worst 66.8 ps
    clock balance: 5991 sinks, earliest 210.6 ps, latest 437.1 ps, floor 382.1 ps

The tree stage, however, had given twins to the register-tree roots of the
west and east taps. Its balance delays the free registers and the SRAM pins
through buffers ahead of the one root that it knows of, so the twin's SRAM
pins stayed early and the root's SRAM pins came behind eight delay buffers.
On extracted wires the SRAM pins spread from 210.6 ps (``g_bank[0]``, five
repeaters) to 437.1 ps (``g_bank[7]``, thirteen), 226.5 ps of skew and
437.1 ps of insertion against 80 ps and 350 ps. The run was stopped in the
repair stage. The trunk's taps and repeaters and the register-tree roots
below the taps now take no twin.

===================  ==========  ==========  =========  ===========  ==========
Stage                WNS (ps)    TNS (ps)    Hold (ps)  Utilization  Cell area
===================  ==========  ==========  =========  ===========  ==========
Clock tree           -6.3        -6.3        +2.8       60.86%       9,427.9
Global route         +0.6        0.0         +4.3       62.33%       9,711.1
Detailed route,      -19.6       -180.9      -1.3       62.33%       9,711.1
extracted
===================  ==========  ==========  =========  ===========  ==========

5. Run Q
========

Run Q ran the flow of commit 2e355ba from the same placed stage as runs O and
P, to global routing. The tree stage gave twins to two buffers below the
taps, left 13 pins over 48 ps on its estimates (59.2 ps at most), and balanced
to a mean arrival of 336.9 ps with every tap within 6 ps of it, as in run O
(343.9 ps and up to 41.9 ps short in run P). On the global routes:

===============================  ==================  ==================
Figure                           Run O               Run Q
===============================  ==================  ==================
Clock pins over 60 ps, SS, func  12, worst 77.9 ps   none, worst 59.8 ps
Clock skew, every sink, SS       n/a                 59.2 ps
Clock insertion, SS              n/a                 288.4 ps
Setup, SS                        -17.1 ps            -2.6 ps
Hold, FF                         +5.1 ps             +0.2 ps
Overflow                         0                   0
===============================  ==================  ==================

The clock figures are scripts/clock_transition.tcl and scripts/clock_skew.tcl
on the global-route stage, with wires estimated from the global routes.

Run Q was then routed in detail with the same flow (0 violations, 1,527 s)
and taken into the repair stage. On extracted wires 65 clock pins read over
52 ps, 24 of them over 60 ps, the worst 77.4 ps: the inputs of the leaf
buffers below the centre tap's first buffer (75.5 to 77.4 ps) and of the
leaf buffers of bitmap groups 5, 7 and 10 (60.4 to 70.9 ps), whose root
buffers drive eight leaf buffers each. The pins that read over 56 ps once
routed had read from 37.6 ps (up to 54.6 ps) on the tree stage's M5
estimates, whereas the sinks read at most 46.3 ps there and 53.0 ps once
routed. The repair stage resized 13 drivers and gave 5 twins;
each pass's incremental route gave the new nets long wires (the net from
the clock gate of bitmap group 10 to its root buffer and that buffer's twin
carried 19.9 fF of wire over a span of 25 um), and each pass read more and
worse pins than the one before::

    clock slews eco round 1: 65 pins over 52.0 ps, worst 77.4 ps; 10 drivers stronger, 1 cloned
    clock slews pass round 1: 56 pins over 52.0 ps, worst 127.7 ps; 10 drivers stronger, 1 cloned
    clock slews pass round 1: 48 pins over 52.0 ps, worst 178.2 ps; 7 drivers stronger, 2 cloned, 2 nets split
    clock slews pass: 20 pins over 52.0 ps left, worst 103.2 ps

===================  ==========  ==========  =========  ===========  ==========
Stage                WNS (ps)    TNS (ps)    Hold (ps)  Utilization  Cell area
===================  ==========  ==========  =========  ===========  ==========
Detailed route,      -22.7       -350.6      +4.5       62.01%       9,649.4
extracted
Repair pass 1        -33.0       -404.1      -21.5      62.25%       9,695.5
Repair pass 2        -25.3       -350.0      -53.8      62.40%       9,725.5
===================  ==========  ==========  =========  ===========  ==========

The third pass's legalization then stopped the stage (DPL-0033): drivers
that had taken a twin had been moved to the centre of their half of the
loads, kept their cell and so were locked, and stood off the site grid.
Run Q has no finished design. Since then the repair stage only resizes
clock drivers, and the tree stage holds the pins of clock buffers and clock
gates to 36 ps on its estimates.

6. Run R
========

Run R ran the flow of commit 5ad3111 from an empty build folder on 12
threads. Synthesis, floorplan and placement gave the same placed stage as
runs O to Q. The tree stage held the pins of clock buffers and clock gates
to 36 ps and the sinks to 48 ps on its M5 estimates::

    clock slews tree (inner pins 36.0 ps) round 1: 479 pins over 48.0 ps, worst 95.3 ps; 76 drivers stronger, 8 cloned, 0 nets split, 1 ports buffered
    clock slews tree (inner pins 36.0 ps) round 6: 28 pins over 48.0 ps, worst 57.4 ps; 1 drivers stronger, 1 cloned, 0 nets split, 0 ports buffered
    clock slews tree (inner pins 36.0 ps): 23 pins over 48.0 ps left, worst 57.4 ps

On the global routes no clock pin read over 60 ps (59.8 ps at most, at an
SRAM clock pin), but the skew at every sink was 103.1 ps against 80 ps
(223.7 to 326.7 ps). The sinks of bitmap groups 3, 4, 6, 12 and 13 came
about 45 ps after the others, through one buffer more. That buffer split
the net of the centre tap's first register-tree buffer, a BUFx24 that may
take no twin, and it took the half of the loads farthest from the driver by
distance alone: one leaf buffer 26 um west of the driver and three 17 to
44 um east of it, so the new buffer stood 9 um east of the driver and the
west leaf's branch ran east and back.

The detailed route ended with 0 violations. On extracted wires at the start
of the repair stage, 7 clock pins read over 52 ps and none over 60 ps (58.5 ps
at most), and none of their drivers had a stronger cell left::

    clock slews eco round 1: 7 pins over 52.0 ps, worst 58.5 ps; 0 drivers stronger, 0 cloned, 0 nets split, 0 ports buffered
    clock balance: 5991 sinks, earliest 246.7 ps, latest 370.8 ps, floor 315.8 ps
    clock balance: 111 delay buffers, sinks from 294.7 to 370.8 ps

The balance brought the skew within 80 ps (76.1 ps), but the late groups
set the insertion at 370.8 ps against 350 ps. The first repair pass's
incremental route then stopped on a scan-enable pin without access point
(DRT-1231, ``u_replenish/g_class[23].entry[13]``, whose only new neighbour
was a hold buffer in the row below), and the stage's fallback, which takes
every signal wire out and routes again in the same session, read 5,305
violations after the first tenth of its first iteration, the count at which
the stopped route had ended, and 5,306 after 20 iterations; the detailed
route stage, in a session of its own, had routed the whole block to 0
violations. The second pass kept the 5,306. The run
was stopped in the third pass and has no finished design.

===================  ==========  ==========  =========  ===========  ==========
Stage                WNS (ps)    TNS (ps)    Hold (ps)  Utilization  Cell area
===================  ==========  ==========  =========  ===========  ==========
Clock tree           -16.2       -23.0       +4.0       60.86%       9,427.3
Global route         -4.0        -8.9        +6.0       62.26%       9,697.7
Detailed route,      -26.9       -417.6      +6.1       62.26%       9,697.7
extracted
Repair pass 1        -28.9       -176.5      -1.8       62.44%       9,732.2
===================  ==========  ==========  =========  ===========  ==========

Since run R, a split buffer takes the half of the loads on one side of the
longer axis of their bounding box, as a twin does.

7. Run S
========

Run S ran the flow with the split buffer on one side of the loads' longer
axis, from run R's placed stage on 12 threads. The tree stage gave the same
figures as run R's (21 pins over 48 ps left on its estimates, 57.4 ps at
most), with 9,402.0 um2 of cells against 9,427.3. On the global routes no
clock pin read over 60 ps (59.8 ps at most), the skew at every sink was
68.8 ps and the insertion 305.5 ps, against 103.1 ps and 326.7 ps in run R.
The detailed route ended with 0 violations.

scripts/clock_transition.tcl on the routed database at the start of the
repair stage (``5_3_eco.start.odb``, wires extracted, before any repair),
both clocks, 7,831 clock pins:

=====  ======================  ======================  ======================
Mode   SS                      TT                      FF
=====  ======================  ======================  ======================
func   0 over 60 ps, 56.9 ps   0 over 60 ps, 52.1 ps   0 over 60 ps, 51.6 ps
shift  0 over 60 ps, 56.9 ps   0 over 60 ps, 52.1 ps   0 over 60 ps, 51.6 ps
=====  ======================  ======================  ======================

The worst pin at each corner is the input of a leaf buffer of bitmap
group 7. On the same database scripts/clock_skew.tcl read 83.5 ps of skew
(249.0 to 332.5 ps), which the repair stage's balance brought to 67.1 ps with 22
delay buffers (265.4 to 332.5 ps)::

    clock slews eco round 1: 7 pins over 52.0 ps, worst 56.9 ps; 0 drivers stronger, 0 cloned, 0 nets split, 0 ports buffered
    clock balance: 5991 sinks, earliest 249.0 ps, latest 332.5 ps, floor 277.5 ps
    clock balance: 22 delay buffers, sinks from 265.4 to 332.5 ps

The first repair pass's route stopped on the same pin as in run R
(DRT-1231, ``u_replenish/g_class[23].entry[13]``, pin SE), although no cell
next to it was new or moved in run S, and a session of its own stopped on
it too. With the wires taken off the five nets of that cell, a session of
its own routed the pass to 0 violations in 6 minutes 44 seconds (5,930
violations after the first iteration, 511 after the second). The repair
stage now does so (flow/eco_run.sh, flow/eco_reroute.tcl). In run S this
step and the resumed stage after it were run by hand, with the same scripts
and settings, since the stage had been started before the step existed.

The second and third passes routed in the stage's own session, each to 0
violations. The repair stage ended at -10.5 ps of setup at SS, on the third
pipeline stage of bank 1 (``b3_word[37]``), and +5.7 ps of hold at FF. The
first pass read -119.9 ps on extracted wires after its route, the second
-48.4 ps. No clock driver had a stronger cell left in any pass::

    clock slews pass: 11 pins over 52.0 ps left, worst 56.9 ps
    clock slews pass: 11 pins over 52.0 ps left, worst 56.8 ps
    clock slews final: 11 pins over 52.0 ps left, worst 56.8 ps

===================  ==========  ==========  =========  ===========  ==========
Stage                WNS (ps)    TNS (ps)    Hold (ps)  Utilization  Cell area
===================  ==========  ==========  =========  ===========  ==========
Clock tree           -16.2       -23.0       +4.0       60.73%       9,402.0
Global route         -12.7       -50.7       +6.2       62.13%       9,673.1
Detailed route,      -43.9       -694.6      +1.8       62.13%       9,673.1
extracted
Repair pass 1        -119.9      -1,942.3    +7.5       62.23%       9,692.4
Repair pass 2        -48.4       -638.0      +7.5       62.26%       9,697.6
Repair stage         -10.5       -69.8       +5.7       62.28%       9,700.7
===================  ==========  ==========  =========  ===========  ==========

The project's own checks on the finished design (``6_final.odb``):

=====  ======================  ======================  ======================
Mode   SS                      TT                      FF
=====  ======================  ======================  ======================
func   0 over 60 ps, 56.8 ps   0 over 60 ps, 52.0 ps   0 over 60 ps, 51.5 ps
shift  0 over 60 ps, 56.8 ps   0 over 60 ps, 52.0 ps   0 over 60 ps, 51.5 ps
=====  ======================  ======================  ======================

scripts/clock_skew.tcl read 57.9 ps of skew and 333.3 ps of insertion at
every sink at SS (limits 80 ps and 350 ps), and the clock-layer report of
the hand-off views 115 of 293 trunk nets leaving M6 and M7.

``signoff run signoff/ivory_sch.toml -j 12 --only`` with every group but
the faults, on commit 4669ad4's flow and run S's build, with the hand-off
views rebuilt from run S (not committed; views/ holds run N's):

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 196 s
            fail slew/func/SS: 11 pins over; worst u_pick/_06754_/A2 0.1445 ns (at most 0.12), u_pick/_06738_/A2 0.1444 ns (at most 0.12)
            fail slew/shift/SS: 11 pins over; worst u_pick/_06754_/A2 0.1445 ns (at most 0.12), u_pick/_06738_/A2 0.1444 ns (at most 0.12)
    FAIL  slack        38 of 39 items passed, 198 s
            fail setup/func/SS: -0.010528 ns (at least 0), g_bank[1].u_bank/rc_index[0]$_DFF_P_/QN to g_bank[1].u_bank/b3_word[37]$_DFF_P_/D; 11 of 12837 endpoints miss, by 0.06977 ns in all
    PASS  clocks       16 of 16 items passed, 378 s
    PASS  drc          3 of 3 items passed, 527 s
    PASS  lvs          7 of 7 items passed, 235 s
    PASS  routing      6 of 6 items passed, 583 s
    OPEN  goals        5 of 6 items passed, 0 s
    SIGNOFF FAIL ivory_sch (not signed off): 26 passed; failed: slack, electrical; open: goals; not applicable: frozen, antenna, levels; not run: faults, record

The pictures of run S's final database are runs/layout_run_s.png
(flow/layout_image.py), runs/run_s_route.png and runs/run_s_congestion.png
(global-route stage).

The data pins over 120 ps were not over it in run N (107.7 ps at most); the
setup miss lies on the path that has set the repair stage's result since run
L. Run S is therefore no sign-off candidate, though its clock networks meet
the 60 ps limit everywhere.

8. Not run
==========

The own check has not read run N's layout. The faults group of the sign-off
command was not run on run S. The repair stage with flow/eco_run.sh has not
run from its start to its end in one ``make``: in run S its first pass was
routed and the stage resumed by hand, as above.
