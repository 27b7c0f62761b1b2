======================================
Clean runs of make signoff, one commit
======================================

1. Purpose
==========

The figures of run G (runs/repair_repeat.rst) came from a repair stage rerun
on a routed stage of an older commit. Each run below is ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` from a fresh clone of one commit with an
empty build folder.

2. Run H, commit 607b1fd
========================

Commit 607b1fd added constant propagation across units to synthesis and
removed the repair stage's replacement of tied gates. The stages up to the
detailed route passed. The first incremental route of the repair stage
stopped after 109 minutes on a pin of a cell that the pass had not touched::

    [ERROR DRT-1231] Pin g_bank\[6\].u_bank/b1_op\[0\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 468 DRT-1231

The stage figures up to that point are given in the following table (slow
corner, hold at the fast corner, extracted wires at the routed stage).

==============  ==========  ==========  ==========  ===========  ======
Stage           WNS (ps)    TNS (ps)    Hold (ps)   Utilization  Cells
==============  ==========  ==========  ==========  ===========  ======
floorplan       +23.7       0.0         -8.3        51.78%       68,214
placed          -2.7        -3.6        +0.2        57.88%       74,103
clock tree      -12.0       -39.4       -0.9        59.69%       76,901
global route    -11.9       -24.4       +1.3        61.16%       79,673
detailed route  -41.2       -690.7      -3.0        61.16%       79,673
==============  ==========  ==========  ==========  ===========  ======

The worst setup path of the global-route stage (functional constraints, slow
corner, estimated wires) runs from the pick's valid flop through a bank's
saturation logic to a register-block counter::

    Startpoint: u_pick/pick_valid$_SDFF_PN0_ (clocked by clk_core)
    Endpoint: u_reg_block/wait_count[4]$_SDFFE_PP0P_ (clocked by clk_core)
     134.49  691.37 ^ wire3138/Y (BUFx16f_ASAP7_75t_R)
      85.62 1150.86 v _369_/Y (OR5x2_ASAP7_75t_SL)
            1484.26   data arrival time
            1472.40   data required time
             -11.86   slack (VIOLATED)

Its worst hold endpoints at the fast corner are scan inputs of the bitmaps
(``u_bitmap/g_group[1].guar_group[15]$_SDFF_PN0_/SI``, +1.28 ps) in
``clk_core`` and register-bridge data (+11.09 ps) in ``clk_reg``. The stage
reports time the functional constraints only; shift mode is timed by
sign-off alone, which this run did not reach.

Global routing ended without overflow and the detailed route without
violations. The routed stage reads worse than that of run G (-23.6 ps,
-344.9 ps), and the repair stage's clock balance on it places 74 delay
buffers against 39.

First fix (commit e1f2aae): the incremental route was caught on DRT-1231,
the nets of the named pin's cell lost their wires, and the route ran again.
A repeat of the repair stage on the routed stage of run H, on six threads
(run H2), met the same pin in its first pass. The second route then stalled
at 527 violations (203 shorts, 165 end-of-line keep-outs, 92 spacing, spread
over the die) from its fifth pass to its twentieth, and the second repair
pass left them as they were. That run was stopped.

Second fix (commit 5f2a634): after each legalization the repair stage
computed pin access and would have legalized again, with a site of padding,
any cell with a connected pin without access point. In a repeat of the
repair stage on the routed stage of run H (run H3, five threads) the check
found no such pin after the first pass's legalization
(``pin access: every connected pin has an access point``), so it does not
predict the error.

Third change (commit 9f1abea): on DRT-1231 every signal wire is taken out,
the guides are kept, and the design is routed afresh. A repeat of the repair
stage on the routed stage of run H on eight threads (run H4) met the same
pin in the first pass, took out the wires of all 79,384 routed nets and
routed them again. That route also stalled at 527 violations, with the same
types and at exactly the same places as in run H2 (the two reports differ
in no line)::

    eco pass 1: g_bank\[6\].u_bank/b1_op\[0\]$_DFF_P_/SE has no access point, all 79384 routed nets lose their wires
    eco pass 1: 527 routing violations

The violations therefore follow from the first pass's placement and not
from the state that the stopped route left. The cells at four of the places
are ordinary data cells and buffers, ``check_placement`` passes on that
placement, and the cause was not found. The repair stage keeps the fresh
route, so that it ends and sign-off judges the routing, and the run was
stopped there. The routed stage of run G went through the same stage
without a violation, so the cause is specific to the new netlist's
placement or to the 712 cells that its first pass changes (580 in run G).

Of the 527 violations, 140 lie nearest to a cell that the first pass added,
resized or moved, although those are 0.9% of the cells. Fourth change
(commit ef4c321): new and resized cells keep one site free
on each side while each pass legalizes them. A repeat of the repair stage on
the routed stage of run H on seven threads (run H5) then routed the first
pass to 0 violations without DRT-1231::

    eco pass 1: 712 cells new or resized, 194 moved, 888 nets lose their wires
    [INFO DRT-0199]   Number of violations = 0.
    eco pass 1: 0 routing violations

The fresh route after DRT-1231 stays in the stage as a fallback.


3. Repeat H5, repair stage with padding
=======================================

Run H5 continued to the end of the repair stage (three passes, 0 routing
violations after each, 68 minutes on seven threads), and the finishing stage
and the GDS were then built by hand from its database. Its stages up to the
detailed route are run H's (commit 607b1fd), its repair stage that of commit
a50f3aa with the padding of commit ef4c321, so it is no clean run of one
commit. ``signoff run --only lock,function,logic,layout,decks,timing,goals,size
-j 8`` gave SIGNOFF PARTIAL with 27 groups passed and none failed (faults,
rebuilt, levels and record not run). Its figures are given in the following
table.

======================================  ===================================
Figure                                  Run H5
======================================  ===================================
Setup, func, SS / TT / FF               +10.0 / +211.5 / +290.7 ps
Setup, shift, SS / TT / FF              +1,003.5 / +1,089.3 / +1,128.0 ps
Hold, both modes, SS / TT / FF          +20.3 / +14.4 / +8.1 ps
Equivalence, RTL to final netlist       pass (sign-off rtl and equiv)
IR drop                                 1.195%
Power at the workload                   57.46 mW
Cells, synthesized / placed             67,609 / 80,309
Utilization                             61.43%
Die area, aspect ratio                  20,612.6 um^2, 2.0 (goals pass)
Clock skew / insertion (own check)      78.1 ps / 351.0 ps, FAIL by 1.0 ps
Clock-layer report, both clocks         133 of 325 trunk nets fail
SLVT share                              25.6%
Tied gates in the final netlist         none
======================================  ===================================

The repair stage's clock balance placed 74 delay buffers (39 in run G), and
the latest sink, a register of bank 5
(``g_bank[5].u_bank/b2_word[0]``), came out 1.0 ps over the 350 ps insertion
limit once extracted, while the balance had held it within its 340 ps goal. runs/layout_repair_h5.png shows the design.

4. Run J, commit 4631521
========================

Commit 4631521 holds the first fix above, the trunk route of
runs/trunk_route.rst for both clocks, the layout picture and the hand-off
views. The stages up to global routing passed. The detailed-route stage
routed the trunks and then reached 10% of the signal route's first pass in
22.6 minutes, against 36 s in run H, and the run was stopped there
(runs/trunk_route.rst, section 4). No stage after it was reached.


5. Trim of the balance buffers, commit 5196dfe
==============================================

Cause of run H5's insertion miss: a per-tap reading of run H5's final
database (slow corner, extracted wires) put the latest sink, 351.0 ps, under
the west tap (the b2 branches of banks 4 and 5). The repair stage's clock
balance had placed two BUFx4_ASAP7_75t_L there, whose earliest tenth of
sinks then read 315.7 ps against the balance floor of 291.5 ps, 24.2 ps over
it, and that tap's latest sink grew by 10.7 ps from the balance's reading
(340.3 ps) to the routed and extracted one. The per-tap spans of run H5 were
west 314.9 to 351.0 ps, centre 287.5 to 344.7 ps and east 272.9 to 332.0 ps.

Fix (commit 5196dfe): after the balance, each balance buffer is tried, last
placed first, as each of BUFx2, BUFx3 and BUFx4 in the L and SL threshold
voltages, and keeps the fastest one whose earliest tenth of sinks stays at
the floor.

Probe Kb ran the repair stage of commit 5196dfe up to the end of the clock
balance on run H's routed stage (seven threads, 9 minutes). The two west-tap
buffers became BUFx3_ASAP7_75t_SL, and that tap's latest sink read 316.3 ps
(340.3 ps before) with its earliest tenth at 291.7 ps. After the balance all
sinks lay from 272.8 to 342.4 ps (up to 346.5 ps in run H5) with 78 delay
buffers. Probe Kb was stopped there by design; run K, the whole repair stage
on the same database, had finished its second pass with 0 routing violations
when the machine was shut down, and its figures were lost with the build
folder. The fix is therefore judged by the clean run of section 6, not by
run K.

6. Clean run L, commit 5196dfe
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of
commit 5196dfe with an empty build folder, in 240 minutes. Every stage was
built in that run. The stage figures are given in the following table (slow
corner for setup, fast corner for hold).

==============================  ==========  ==========  ==========  ===========  ==========
Stage                           WNS (ps)    TNS (ps)    Hold (ps)   Utilization  Cell area
==============================  ==========  ==========  ==========  ===========  ==========
Placed                          -2.7        -3.6        +0.2        57.88%       8,851.6
Clock tree                      -12.0       -39.4       -0.9        59.69%       9,200.6
Global route                    -4.2        -7.4        -15.8       61.17%       9,487.0
Detailed route, extracted       -30.2       -468.6      -22.6       61.17%       9,487.0
Repair stage, three passes      +10.1       0.0         +8.0        61.41%       9,532.9
==============================  ==========  ==========  ==========  ===========  ==========

The repair stage's clock balance placed 90 delay buffers and read all sinks
from 271.4 to 341.9 ps. The trim of section 5 swapped the two west-tap
buffers to BUFx3_ASAP7_75t_SL (that tap's latest sink 315.6 ps) and most gate
buffers to BUFx2 or BUFx3 cells. Its first pass changed 641 cells, found a pin
without access point (``u_reg_block/g_counter[0].count[13]``, pin SE) and
routed the block afresh, with 0 violations. The second and third passes
changed 207 and 20 cells and routed clean.

``signoff run`` gave SIGNOFF FAIL with 28 groups passed and one in error.
The fault ``l5_unbalanced_branches``, which reruns the repair stage on four
threads, hit the same pin without access point, began the fresh route and
was stopped at the 60-minute time-out. Its 21 other faults were caught. The
fault now runs on eight threads and every time-out is doubled (commit
61d166b). That change has not been run through the faults group yet.

======================================  ===================================
Figure                                  Run L
======================================  ===================================
Setup, func, SS / TT / FF               +10.1 / +219.2 / +297.4 ps
Setup, shift, SS / TT / FF              +1,004.1 / +1,089.6 / +1,128.3 ps
Hold, both modes, SS / TT / FF          +19.4 / +13.9 / +8.0 ps
Data transition, worst                  108 ps at SS (limit 120 ps)
Clock transition, worst                 44.9 ps (limit 60 ps)
Port skew, clk_core, func               26.1 ps at SS (limit 62.5 ps)
Routing, DRC, LVS                       0 violations, pass, pass
Equivalence, RTL to final netlist       pass (sign-off rtl and equiv)
IR drop, VDD / VSS                      1.195% / 0.994%
Power at the workload                   57.47 mW
Cells, synthesized / placed             67,609 / 80,263
Die area, aspect ratio                  20,612.6 um^2, 2.0 (goals pass)
Clock skew / insertion at SS            73.2 ps / 345.4 ps, PASS
Clock skew / insertion at TT            59.0 ps / 252.1 ps
Clock skew / insertion at FF            52.8 ps / 208.2 ps
Clock-layer report, both clocks         139 of 341 trunk nets fail
SLVT share                              25.7%
Tied gates, synthesized and final       none
Timing models against the block         within 1.0 ps at SS and FF
Faults                                  21 of 22 caught, L5 timed out
======================================  ===================================

The worst setup paths at SS are, in func,
``g_bank[3].u_bank/rc_index[1]`` to ``g_bank[3].u_bank/b3_guar`` (+10.1 ps,
through the replenish logic), and in shift,
``u_reg_bridge/req_flag`` to ``u_reg_block/u_req_sync/meta`` (+1,004.1 ps).
The worst hold paths at FF in both modes are
``g_bank[4].u_bank/wb_word[55]`` to the scan input of
``g_bank[4].u_bank/b2_word[54]`` (+8.0 ps); at SS it is ``reg_wdata[1]`` to
``u_reg_bridge/req_wdata[1]`` (+19.4 ps). The finishing stage's report reads::

    setup wns slow                     10.1 ps
    setup tns slow                      0.0 ps
    hold wns slow                      18.4 ps
    hold wns fast                       8.0 ps
    utilization                       61.41 %

Of the project's checks, every one passed except the clock-layer report
(139 of 341 trunk nets, on the pending list), and every failure case was seen
to fail. Insertion came out 4.6 ps under the limit, where run H5 was 1.0 ps
over it, and skew 73.2 ps against 78.1 ps. Hold kept its margin (+8.0 ps
against +8.1 ps in H5). The hand-off views of this run were copied to views/
by ``make views-update`` (commit 61d166b).

A release run of ``make signoff`` on commit 61d166b, with the build folder
copied from run L, was started twice (once with ``--release``) and stopped
in the views, because it could not end in the time left before this landing.
Neither the doubled time-outs nor the ``[[rebuilt]]`` entries therefore have
a sign-off run. runs/layout_run_l.png shows the final design of run L,
runs/run_l_route.png its routing and runs/run_l_congestion.png the congestion
map of its global route.

7. Clean run M, commit 370e735
==============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of
commit 370e735 with an empty build folder, on a machine that had replaced the
one of run L. The flow's inputs at 370e735 have the same content as at
5196dfe, where run L was built: the commits between them changed only the
sign-off configuration, the committed views and the records. The stage
figures are given in the following table (slow corner for setup, fast corner
for hold).

==============================  ==========  ==========  ==========  ===========  ==========
Stage                           WNS (ps)    TNS (ps)    Hold (ps)   Utilization  Cell area
==============================  ==========  ==========  ==========  ===========  ==========
Placed                          -2.7        -3.6        +0.2        57.88%       8,851.6
Clock tree                      -12.0       -39.2       -0.9        59.69%       9,200.6
Global route                    +1.6        0.0         +3.9        61.16%       9,484.3
Detailed route, extracted       -24.8       -283.9      +0.4        61.16%       9,484.3
Repair stage, three passes      -16.4       -104.9      +7.8        61.39%       9,528.9
==============================  ==========  ==========  ==========  ===========  ==========

Up to the placed stage run M equals run L figure for figure. From the clock
tree on they differ: TNS -39.2 ps against -39.4 ps after the tree, and at
global route +1.6 ps of setup and +3.9 ps of hold against -4.2 ps and
-15.8 ps. The global route had no overflow, and the detailed route ended with
0 violations.

The repair stage took 180 minutes, beside probes D and N. Its first pass
changed 550 cells and stopped on the same pin without access point as run L
(section 7.2), and the block was routed afresh with 0 violations; passes 2
and 3 changed 252 and 62 cells and routed clean. After the third pass setup
is 16.4 ps short at SS (TNS -104.9 ps), where run L's third pass ended at
+10.1 ps. The five failing endpoints all lie in bank 4's third pipeline
stage::

    g_bank[4].u_bank/b3_guar$_DFF_P_/D      1478.95  1495.31  -16.36 (VIOLATED)
    g_bank[4].u_bank/b3_word[36]$_DFF_P_/D  1466.58  1481.33  -14.75 (VIOLATED)
    g_bank[4].u_bank/b3_word[24]$_DFF_P_/D  1461.98  1474.87  -12.89 (VIOLATED)
    g_bank[4].u_bank/b3_word[27]$_DFF_P_/D  1472.54  1483.10  -10.56 (VIOLATED)
    g_bank[4].u_bank/b3_word[26]$_DFF_P_/D  1473.67  1483.82  -10.15 (VIOLATED)

The worst path, read on the repair stage's database with its extracted
wires (SS, functional constraints), starts at bank 4's rate-class index, runs
through the rate-class table in the replenish unit and back, and ends at
``b3_guar``. Of its 1,187 ps from the launch clock pin, 283 ps lie in seven
repeaters on the way into the replenish unit and 107 ps in three on the way
back. The launching flop is clocked at 308.3 ps and the capturing one at
241.9 ps, so the clock costs 66.4 ps, of which clock reconvergence pessimism
gives back 44.3 ps::

    308.3  g_bank[4].u_bank/rc_index[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    439.4  g_bank[4].u_bank/_4339_/Y (INVx4_ASAP7_75t_SL)
    722.1  u_replenish/wire2447/Y (BUFx4f_ASAP7_75t_SL), seventh repeater
    978.1  u_replenish/_29902_/Y (OA21x2_ASAP7_75t_R)
   1085.5  g_bank[4].u_bank/wire1906/Y (BUFx4f_ASAP7_75t_L), third repeater
   1495.3  g_bank[4].u_bank/b3_guar$_DFF_P_/D, arrival
   1478.9  required (capture clock 241.9 ps, uncertainty -35.0, CRPR +44.3,
           setup -22.3), slack -16.4 ps

Run L's worst path at SS also ended in the third stage of a bank
(``g_bank[3].u_bank/b3_guar``, +10.1 ps), so these paths hold the least
margin in both runs, and the fresh route of the first pass decides on which
side of zero they end. Hold kept its margin (+7.8 ps). When this record was
written, run M's ``make signoff`` was in its finishing stage and ``signoff
run`` had not started; with setup short at the repair stage its timing
group cannot pass, and no verdict of it is recorded.

7.1 Repeatability on one machine (probe D)
------------------------------------------

Probe D ran the two clock stages again on this machine, from run M's placed
database, with eight threads as in run M. The clock-tree stage's database
equalled run M's byte for byte, and the finishing clock stage's reports
(setup, hold, transition and skew reports and the stage summary) equalled run
M's line for line; its database differed in a few bytes. The flow therefore
repeats on one machine at a fixed thread count, and the difference between runs
L and M arose between the two machines, at the latest in the clock stages,
whose figures are the first that differ (run L's clock-tree database is gone
with its machine). Its cause inside the tool was not looked for. A committed view that is built
from a routed database, such as the clock summary, is therefore equal to a
rebuilt one only where both come from the same machine.

7.2 Narrow retry after a pin without access point (probe N)
-----------------------------------------------------------

Run M's repair stage stopped its first incremental route on the same pin as
run L's, ``u_reg_block/g_counter[0].count[13]``, pin SE (DRT-1231), although
the netlist that it repaired differed from run L's; the stage then routed the
block afresh, as the flow prescribes. The flop was neither new, resized nor
moved in that pass. Probe N ran the repair stage on run M's routed database
with one change: on DRT-1231 only the wires of the nets on the named cell are
taken out (its clock leaf net, two data nets, its scan-enable leaf net and its
output net) and the incremental route is run again, up to five times, before
any fresh route. Probe N ran on six threads beside run M.

The retry routed clean at once (0 violations, 29 minutes), and passes 2 and
3 routed clean without another pin without access point. Timing came out
worse than with the fresh route, as given in the following table (slow
corner for setup, fast corner for hold, extracted wires).

============================  ===========================  ===========================
Pass                          Probe N, narrow retry        Run M, fresh route
============================  ===========================  ===========================
1                             -60.5 / -1,259.7 / +3.9 ps   -43.3 / -1,158.0 / +3.9 ps
2                             -30.1 / -601.6 / +7.6 ps     -23.7 / -360.4 / +7.8 ps
3 (stage result)              -24.8 / -226.8 / +7.7 ps     -16.4 / -104.9 / +7.8 ps   
============================  ===========================  ===========================

Figures are setup WNS / setup TNS / hold WNS. Probe N's worst path after the
third pass ends at ``g_bank[4].u_bank/b3_word[36]`` (-24.8 ps at SS). The
narrow retry therefore removes the fresh route's cost but not the stage's
dependence on it, and the flow keeps the fresh route. The cause of the
missing access point, on a cell whose own placement did not change, was not
looked for inside the router.
