=====================================================
Register Access and Pick Repairs, and Their Layout
=====================================================

Three defects of the RTL, a rule on the reset inputs in test mode and a
measurement of the grant rate with all eligible tenants in one bank were taken
up together, so that the block is laid out once for all of them. The findings
are H1 to H8 of doc/design_review.rst.

1. Bench runs before and after
==============================

Each repair got a bench run that fails on the RTL as it stood (commit 75ccce8)
and passes on the repaired RTL. The bench now has the 12 runs that sign-off
allows, so the sweep of register accesses cut by a core reset runs at the end
of ``reset_core``.

=====================================  ============================================  ==============
Run                                    Before the repair (75ccce8)                   After (f68bab5)
=====================================  ============================================  ==============
``reset_core``, reads and writes       68 errors: a read cut at edge 13 to 28        pass, 33 points
cut at each of 33 ``clk_core``         returns 0x00000000, 16.8 ns after the         (21 complete,
edges after ``reg_req``                release at edge 13; the SURPLUS_SHIFT         12 performed
                                       write that follows reads back 5               after the reset)
``pick_order``, five cases             10 errors: winner 223 then 227 grants 261     pass
                                       in place of 251; with no later group the
                                       slot at edge 25 has no grant
=====================================  ============================================  ==============

Lines from the runs on the RTL before the repair, when the sweep still ran on
its own as ``reg_reset``::

    ERROR 19736.210 ns [reg_reset] tenant read cut at edge 13: reg_rdata 0x00000000 with
      reg_ack 16.835 ns from the core reset release, before the end of the init sweep,
      expected 0x000003e8
    ERROR 20476.210 ns [reg_reset] deficit write cut at edge 13, SURPLUS_SHIFT written next:
      read 0x00000005 from 0x0010, expected 0x00000002
    winner 223: edge 25 grants tenant 261 (23 bytes), expected tenant 251 (22 bytes)
    winner 223, no later group: edge 25 has no grant, expected tenant 251 (22 bytes)

The same runs were made at 1,024 tenants in a copy of the bench with the top
parameter changed, with the same result before and after. The reference model
kept the last winner as its pointer too. Its pick now starts at the winner
plus 1, and five new unit tests cover the change. The directed cases that it
generates are unchanged.

With the bench on commit f68bab5 and one fault patch applied, ``reset_core``
fails with 16 errors under ``h1_read_data_reset_term`` and 60 errors under
``h2_handshake_core_reset``, and ``pick_order`` fails with 10 errors under
``h3_pick_group_end``.

On commit 6a36666, ``signoff run --only lock,design,bench,coverage,mutants``
passed every group: 16 of 16 bench items, 97.2% of lines and 96.5% of
branches, and every mutant of the first draw caught, control mutants
included. The four-state reset check passed on the RTL and on the synthesized
netlist. ``make check-pick-timing`` at commit 428e235 gives +124.9 ps in the
worst pick stage at 1,024 tenants, against +132.6 ps before.

2. Grant rate in one bank
=========================

The workload run now also measures twelve tenants of one bank, with weight
31, ``SURPLUS_SHIFT`` = 7 and ``grant_ready`` high, over 6,000 cycles in which
at least 8 of them are eligible, and prints the lowest rate as its figure.

==========================================  ============  ==============
Eligible set                                512 tenants   1,024 tenants
==========================================  ============  ==============
Workload, every bank and group              1.0000        1.0000
One bank, backlog loaded, no enqueues       0.8753        0.7498
One bank, kept backlogged by enqueues       0.7000        0.6000
==========================================  ============  ==============

At 512 tenants this is the bench at commit 2480068. The 1,024 column comes
from a separate simulation with the top parameter changed. The bench power-up
was then lengthened to the 30 ns reset overlap that the interface now asks
for, and the figure at commit f68bab5 is 0.6997. A bank starts one operation
per cycle, and its replenish sweep (64 of every 512 cycles at 512 tenants)
and the enqueues of its tenants take slots that its grants would need. No
change was found that meets 1.0 within one bank, so the miss is listed in
signoff/pending and in the specification, section 12.2.

3. Review of the repaired handshake
===================================

The repaired register handshake was reviewed from the plan and the changed
sections of the specification, with a behavioural model of the core side run
with the unchanged bridge, synchronizers and reset synchronizers under Icarus.
Nineteen cases passed, among them 4 x 4,000 tagged writes with about 1,000
core resets each at random lengths and phases, with no access performed twice
and no acknowledge given to the wrong access. Three findings followed (H4 to
H6). The one rated high, a power-up state that survives a reset overlap of
8 ns, led to one more RTL change at commit 428e235: a core reset alone drops a
captured access that has no request flag behind it, and clears the
acknowledge of IDLE. The power-up rule of 30 ns is now stated at the pins.

4. Run N, layout of the repaired RTL
====================================

Run N ran the flow of commit 428e235 from an empty build folder on the machine that replaced run M's, on 8 threads to the clock tree and on 12 from global
routing on. Setup is read at SS and hold at FF.

The stage figures are given in the following table. Run L's figures, on
the RTL before the repairs and another machine, are given beside them.

==================  ==========  ==========  =========  ===========  ==========  ====================
Stage               WNS (ps)    TNS (ps)    Hold (ps)  Utilization  Cell area   Run L, WNS / hold
==================  ==========  ==========  =========  ===========  ==========  ====================
Placed              +2.7        0.0         -0.1       58.22%       8,917.0     -2.7 / +0.2
Clock tree          -8.4        -8.4        +3.4       60.16%       9,292.1     -12.0 / -0.9
Global route        +4.0        0.0         -1.4       61.65%       9,578.8     -4.2 / -15.8
Detailed route,     -18.2       -193.2      -0.2       61.65%       9,578.8     -30.2 / -22.6
extracted
Repair pass 1       -24.2       -196.3      +6.0       61.77%       9,603.6     n/a
Repair pass 2       +9.5        0.0         +7.4       61.81%       9,609.5     n/a
Repair stage        +9.7        0.0         +7.7       61.81%       9,610.6     +10.1 / +8.0
==================  ==========  ==========  =========  ===========  ==========  ====================

Global routing ended with no overflow (37.15% of the routing resource used)
and all 252 clock trunk guides on M6 and M7. The stages took 1,310 s
(placement), 269 s and 1,284 s (clock tree), 1,975 s (global route) and
3,159 s (detailed route, 0 violations). The detailed-route figures are those
that the repair stage reads on extracted wires before its first change.

After placement and after the clock tree the worst setup paths run again from
a bank's rate-class index through the replenish unit and back to that bank's
``b3_guar``, as in runs L and M. At the clock tree the path of bank 0 launches
at 331.1 ps of clock insertion and is captured at 257.9 ps.

The placed design is shown in runs/place_run_n.png, drawn by
flow/place_image.py from the placed DEF of run N.

The repair stage was first run by hand with openroad on flow/eco.tcl, since
a make call would have run synthesis again first. Its first pass changed 420
cells, moved 106 and routed the 532 nets that lost their wires with 0
violations in 44 minutes. No pin without access point (DRT-1231) was met, so
the block was not routed afresh. Setup read -24.2 ps after that pass, as the
first pass of run M read worse than its routed stage too. That session ended
during the second pass.

In the next session on the same machine and build folder, ``make -j4
views-update THREADS=12`` followed by ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` ran the repair stage again from the routed stage; the
synthesized netlist came out with the same content, so no earlier stage was
redone. The first pass repeated the hand run exactly (420 cells changed, 106
moved, 532 nets routed again, 0 violations). In each pass the setup repair
reads about +10 ps at its end, with the nets it changed taken as wires of no
length, and the extracted wires of the rerouted nets then decide the result:

=======  ==================  =====  =====  ===========  ==============  ==========
Pass     Repair's own WNS    Cells  Moved  Nets routed  Route result    Extracted
=======  ==================  =====  =====  ===========  ==============  ==========
1        -29.1 to +10.4 ps   420    106    532          0 violations    -24.2 ps
2        -24.2 to +10.1 ps   121    56     188          0 violations    +9.5 ps
3        n/a                 16     3      18           0 violations    +9.7 ps
=======  ==================  =====  =====  ===========  ==============  ==========

After the first pass the worst paths were again those of one bank, bank 5:
from ``rc_index[1]`` through four buffers to the replenish unit's rate-class
mux and back through two more to ``b3_guar`` and ``b3_word``, 1,177 ps of
data against a capture clock 21 ps earlier than the launch clock past their
common buffer (report of the pass-1 database, read with the slow corner). The
second pass's setup repair resized 42 cells (12 to a larger size, 30 to a
faster threshold voltage) and its hold repair inserted 21 buffers; the setup repair could not buffer the
``rc_index`` nets (RSZ-0075 for their drivers, 76 times in the stage's log).
The repair stage took 5,325 s on 12 threads and the finishing stage 207 s.

The finished layout is shown in runs/layout_run_n.png (flow/layout_image.py),
the routed view in runs/run_n_route.png and the congestion map of the global
route in runs/run_n_congestion.png, all drawn by ``make signoff`` from run N's
final database.

5. Sign-off of run N
====================

``make signoff`` ran ``signoff run signoff/ivory_sch.toml -j 12 --record`` on
run N's build after the views. The figures it gave are listed in the
following table, with those of run L beside them.

==============================  ==========================  ==========================
Item                            Run N                       Run L
==============================  ==========================  ==========================
Setup, func, SS / TT / FF       +9.7 / +259.5 / +325.2 ps   +10.1 / +219.2 / +297.4 ps
Hold, func, SS / TT / FF        +20.2 / +14.5 / +7.7 ps     +19.4 / +13.9 / +8.0 ps
Worst data transition           107.7 ps                    108 ps
Clock transition (TT)           51.0 ps                     44.9 ps
Static IR drop, VDD / VSS       1.195% / 0.994%             1.195% / 0.994%
Power at the workload (TT)      57.42 mW                    57.47 mW
Placed cells                    81,115                      80,263
Routed wire                     590,974 um                  587,672 um
Faults                          25 of 25 caught             L5 at its time-out
Verdict                         SIGNOFF OPEN                SIGNOFF FAIL
==============================  ==========================  ==========================

Every group passed except two. The goals were open on the pending grant rate
(0.6997). The faults group caught 22 of its 25 faults, the L5 fault included,
whose build reran one repair pass on eight threads in the copy of the
project. The other three, the new faults H1 to H3, stopped in error::

    error h1_read_data_reset_term: tests/cases/faults/h1_read_data_reset_term.patch must say in its first lines that it is a deliberate test bug
    SIGNOFF FAIL ivory_sch (not signed off): 28 passed; failed: faults; open: goals; not applicable: frozen, antenna, levels, record

Commit 28795fb gives each of the three patches a first paragraph that names
it a deliberate test bug, and commits the views that ``make views-update``
had written from run N. ``signoff run signoff/ivory_sch.toml -j 12 --record``
then ran again on the same build. It passed the faults group, 25
of 25 in 4,280 s, and every other group as before::

    PASS  faults       25 of 25 items passed, 4280 s
    SIGNOFF OPEN ivory_sch (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Only the goals are open, on the pending grant rate, so run N is not signed
off.

The project's own checks of the finished design, run by the same ``make
signoff``, all passed but the clock-layer rule: 102 of 282 trunk nets leave
M6 and M7 (pending; 252 of 252 route guides pass). Clock skew at SS is 54.7 ps
and insertion 337.0 ps, the SLVT share 26.0%, and the timing models agree with
the block within 0.35 ps at SS and 0.30 ps at FF on 228 items each.

6. Not run
==========

No ``signoff run --release`` was made, since the grant rate in one bank is
pending and the release bars allow nothing open. Run N was not repeated from
an empty build folder after the repair stage, so its figures come from one
build that was made over two sessions on one machine, with the repair stage
run again from the routed stage by make.
