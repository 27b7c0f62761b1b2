=====================================
First full pass from a clean checkout
=====================================

1. Run
======

``make signoff THREADS=8`` ran in a fresh clone with an empty build folder,
from synthesis to the GDS, then ``signoff run signoff/ivory_sch.toml -j 8
--record`` and the project's own checks. The stages were built at commit
52c5964, and the finishing stage, the GDS and the sign-off run at commit
878c744, which renames nets that shared a name with their instance (section
4). The earlier stages were current at that commit, so make reran only the
finishing stage and what follows it.

The table below gives each stage's figures from its own report: slack at the
slow corner with the long-life derates, hold at both corners, and wires
estimated from placement or from the global routes.

==============  ========  =========  ==========  ==========  ===========  ======  =======
Stage           Time (s)  WNS (ps)   TNS (ps)    Hold SS     Hold FF      Util.   Cells
==============  ========  =========  ==========  ==========  ===========  ======  =======
3_1_global      325       n/a        n/a         n/a         n/a          54.4%   68,128
3_place         1,111     +2.5       0.0         +12.1       +0.3         57.9%   74,241
4_1_tree        307       n/a        n/a         n/a         n/a          n/a     n/a
4_cts           1,340     +0.7       0.0         +17.4       -0.8         59.9%   77,730
5_1_grt, first  n/a       -42.2      -2,846      +0.1        -6.4         59.9%   77,730
5_1_grt         1,090     -12.3      -136.1      +26.6       +6.8         60.1%   78,174
5_2_route       3,597     n/a        n/a         n/a         n/a          60.1%   78,174
6_final         267       -16.7      -177.2      +6.5        -3.0         60.1%   78,174
==============  ========  =========  ==========  ==========  ===========  ======  =======

Global routing had no overflow. The detailed route converged without a cap:

::

    [INFO DRT-0199]   Number of violations = 27020.
    [INFO DRT-0199]   Number of violations = 6284.
    [INFO DRT-0199]   Number of violations = 5723.
    [INFO DRT-0199]   Number of violations = 178.
    [INFO DRT-0199]   Number of violations = 4.
    ...
    [INFO DRT-0199]   Number of violations = 0.

2. Sign-off
===========

The verdict was:

::

    SIGNOFF FAIL ivory_sch (not signed off): 27 passed; failed: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, record

Slack by mode and corner, from the sign-off reports:

=====  ======  ===========  ==========
Mode   Corner  Setup (ps)   Hold (ps)
=====  ======  ===========  ==========
func   SS      -33.6        +23.3
func   TT      +195.9       +14.1
func   FF      +276.3       +1.3
shift  SS      +976.2       +21.3
shift  TT      +1,077.4     +11.3
shift  FF      +1,123.5     -4.7
=====  ======  ===========  ==========

Setup missed at 114 of 12,837 endpoints (TNS -1,098 ps), all on the rate-class
lookup from a bank's ``rc_index`` through the replenish table back to its b3
stage. Hold in shift mode missed at 26 endpoints from ``scan_en`` through its
buffer tree to synchronizer SE pins. The flow repairs hold in functional mode
only, where ``scan_en`` is held at 0.

::

    Startpoint: g_bank[1].u_bank/rc_index[0]$_DFF_P_
    Endpoint: g_bank[1].u_bank/b3_guar$_DFF_P_
         1   13.2866    0.0430    0.0420    1.0929 v g_bank[1].u_bank/wire1247/Y (BUFx3_ASAP7_75t_SL)
         1    1.6557    0.0148    0.0282    1.5173 v g_bank[1].u_bank/_4801_/Y (OA21x2_ASAP7_75t_SL)
                                            1.5175   data arrival time
                                            1.4839   data required time
                                           -0.0336   slack (VIOLATED)

    Startpoint: scan_en (input port clocked by clk_reg)
    Endpoint: u_reg_block/u_req_sync/q$_SDFF_PN0_
        32   33.3413    0.0313    0.0351    0.2130 v scan_en_leaf878/Y (BUFx8_ASAP7_75t_R)
                                            0.2142   data arrival time
                                            0.2189   data required time
                                           -0.0047   slack (VIOLATED)

The electrical check found 2,510 pins over the 120 ps transition limit at the
slow corner, 84 at the typical and 15 at the fast one, the same in both modes.
Of those at the slow corner, 2,147 lie below 140 ps, mostly in the pick tree,
the bitmaps and the replenish unit, where extracted wires came out heavier
than the global-route estimates that repair had used. The worst, up to 318 ps,
are constant bank outputs that a buffer behind a tie cell carries across the
die, and which repair skips as constant nets.

Every other group passed. The figures that matter most:

======================  ===========================================================
Check                   Result
======================  ===========================================================
routing                 0 violations, 0 opens, 0 shorts, 583,395 um of wire
drc                     0 judged markers on 47 of 231 windows (sampled by the tool)
lvs                     pass, 0 shorts, 0 opens
ir                      VDD 1.195%, VSS 0.994% (limit 2%)
clocks                  clock slew 58.4 ps at TT (limit 60), port skew within limits
power                   57.26 mW, of which 51.50 mW in the SRAMs
equiv, structure, rtl   pass on the final netlist
crossings               10 of 10
faults                  15 of 15 caught
bench, coverage         15 of 15; 98.0% of lines, 97.0% of branches
mutants                 100% and 100% of control mutants
======================  ===========================================================

3. Own checks
=============

The project's checks ran on the final database and netlist. Those that need
the finished design are listed below, and each one's failure case ran as well.

=====================  ======  ===============================================
Check                  Result  Figure
=====================  ======  ===============================================
Scan flush             pass    9 chains (747, 747, 747, 747, 746 x4, 85)
Reset, RTL             pass
Reset, synthesized     pass
Reset, final netlist   FAIL    scan_out unknown after reset (26 reports)
SLVT share             pass    26.1% (limit 35%)
Clock skew, insertion  pass    57.6 ps skew, 252.4 ps insertion (extracted)
Clock trunk layers     FAIL    96 of 237 trunk nets leave M6 and M7
Floorplan, final       pass    60.1% utilization; west 62.2%, centre 57.2%,
                               east 62.0% of region rows
=====================  ======  ===============================================

The floorplan check counted filler as cell area in this run and gave 95% and
full regions. The figures above come from the check run again on the same
DEF once filler was left out (commit d20fddc).

The final netlist drives each ``scan_out`` from the last flop of its chain,
and those flops have no reset, so the output is unknown in functional mode
after a reset. The RTL and the synthesized netlist tie ``scan_out`` low and
pass. Ending every chain on a flop with a reset would cure it.

The trunk guides hold every trunk net's long runs on M6 and M7, but the router
lands many via stacks with short jogs on M2 to M5, and clock gate to root
buffer nets of about 1 um route on the lower layers alone.

4. Failures on the way
======================

- The first sign-off run of this database stopped its netlist checks with a
  Yosys error: the clock stages give some buffers and their output nets one
  name (``clk_core_sram_0``, ``clk_core_tap_west`` and 9 more), which Verilog
  does not allow, and the same nets lacked parasitics. The finishing stage now
  renames such nets.
- The earlier stages of this commit rest on the fixes of
  ``place_macro_groups.rst`` and the power-grid stacks held to eight rows,
  which cleared the M6.W.2 and V7.M7.EN.1 markers of ``route_standin.rst``.

5. Pictures
===========

``full_pass_route.png`` shows the routed layout and
``full_pass_congestion.png`` the global-route usage of the last global route.

6. Open
=======

Every miss stands in ``signoff/pending`` with its figure and cause. Not run:
DRC on the windows that the tool did not draw, an extracted-wire repair
after routing, and hold repair in shift mode.

Correction
==========

The clock skew and insertion above (57.6 ps and 252.4 ps) are wrong. The
skew script extracted the routed clock but never read the result back, so it
timed a clock with no wires. The script now reads its extraction back
(commit fde48cf). On the routed database of the second pass it gave 125.1 ps
of skew before the repair stage, with the 13 trunk nets that shared their
instance's name read without wires, and 90.0 ps with 372.2 ps of insertion
on the final design (runs/full_pass_2.rst). The first pass's database was not
measured again.
