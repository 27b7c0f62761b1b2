=============================
Ivory-SCH Integration Notes
=============================

Ivory-SCH is delivered as one hard block, ``ivory_sch``, and the NIC carries
two instances of it, one for each port. Each instance takes enqueues on its
west edge from the host queue manager, which abuts it, and hands grants on its
east edge to the DMA descriptor fetch engine across a routing channel. The
register port on the north edge runs on a separate clock, and clocks, resets
and scan enter on the south edge. The ports, handshakes and register map are
given in the interface document, and the behaviour and its bounds in the
specification.

The measured figures below come from run N of the run record "Register Access
and Pick Repairs, and Their Layout", the layout of the repaired RTL, and from
the views that ``make views`` built from its final database, which are the
views kept in ``views/``. Limits and budgets are those of the specification.

1. Hand-off views
=================

``make views`` builds the hand-off views from the routed database of the
finishing stage into ``build/views/``. The abstract, the two timing models and
the clock summary are also kept in ``views/`` and are refreshed from a build
with ``make views-update``. The layout, netlists, parasitics, resolved
constraints and clock reports are built only, because the repository holds no
layout, netlist or parasitics. The files are listed below.

================================  ====================================================  =========
File in ``build/views/``          Content                                               In views/
================================  ====================================================  =========
``ivory_sch.gds``                 routed layout, as the finishing stage streams it      no
``ivory_sch.v``                   netlist with scan chains, without physical-only       no
                                  cells
``ivory_sch.pg.v``                netlist with supply connections and physical-only     no
                                  cells
``ivory_sch.lef``                 abstract: outline, pins, supply straps, obstructions  yes
``ivory_sch_SS.spef``, TT, FF     extracted parasitics, one extraction for all corners  no
``ivory_sch_func.sdc``, shift     mode constraints as the timer holds them              no
``ivory_sch_SS.lib``              timing model for setup at the top                     yes
``ivory_sch_FF.lib``              timing model for hold at the top                      yes
``clock_layers.txt``              wire length by layer of each clock trunk net          no
``clock_sinks_SS.txt``, TT, FF    clock arrival at each sink                            no
``clock_summary.txt``             skew, insertion and trunk layers on one page          yes
================================  ====================================================  =========

The kit has one set of extraction rules, so the three parasitic files carry the
same wires. In the resolved constraints each port budget names the register
clock pin that it counts from.

1.1 Timing models
-----------------

Each model is written by ``write_timing_model`` in a separate session with only
the libraries of its corner loaded, because with several corners loaded the
fast model would take the slow clock-to-output times. The functional
constraints are read without driving cells, port budgets or loads, since the
tool would otherwise count the driving cell of the clock pin into each arc. The
arcs therefore start from an ideal edge at the pin, and output arcs are tables
over load. The tool leaves timing derates out, so each arc is measured again
with the long-life derates and replaced. Shift mode is not modelled.

The two models differ as follows.

====================  =================  ===============  ===============  ========  ======
Model                 Corner             Late cell delay  Early clock      Clock to  Serves
                                                          cell delay       output
====================  =================  ===============  ===============  ========  ======
``ivory_sch_SS.lib``  SS, 0.63 V, 100 C  1.11 (5% OCV,    0.92 (5% OCV,    latest    setup
                                         6% end of life)  3% hold derate)
``ivory_sch_FF.lib``  FF, 0.77 V, 0 C    1.05 (5% OCV)    0.92 (5% OCV,    earliest  hold
                                                          3% hold derate)
====================  =================  ===============  ===============  ========  ======

At both corners early data cell delays take 0.95, and wires take 1.05 late and
0.95 early.

The SRAM macro (``fakeregfile_128x64``) has a single typical Liberty view
(0.7 V, 25 C) with one value in each table. It is read unchanged at all corners and
widened by SRAM derates of 1.16 late at SS, 1.10 late at FF and 0.90 early. No
port path starts or ends at an SRAM pin, so no arc of the models contains an
SRAM arc. The SRAM clock pins do load the clock tree with the typical view's
capacitance, however, and the internal paths through an SRAM, the power and the
IR drop of the block rest on that view and are estimates.

1.2 Model check
---------------

``make views-check`` times the routed block at the corner of each model, with
the same ideal port drive as the model. It compares the setup and hold slack of
each input and the clock-to-output time of each output through the model
against those of the block, and each item must agree within 1.0 ps. Ports that
are untimed in function (the resets, ``test_mode``, ``scan_en`` and
``scan_out``) are listed and not compared. ``make views-check-bad`` shows the
check failing on a model with two arcs shifted by 20 ps and stopping on a cut
report. The check gave the following results.

======  ==============  ================================================  =======
Model   Items compared  Largest difference                                Verdict
======  ==============  ================================================  =======
SS      228             -0.35 ps, clock to output of ``grant_bytes[7]``   PASS
FF      228             -0.30 ps, clock to output of ``grant_bytes[7]``   PASS
======  ==============  ================================================  =======

2. Outline and placement
========================

2.1 Outline
-----------

The outline was fixed at RTL freeze from a starting utilization of 52% in a
rectangle twice as wide as tall, and the locked limits hold it. The abstract
describes it as follows.

============================  ===========================================================
Item                          Value
============================  ===========================================================
Outline                       203.04 x 101.52 um, origin at the south-west corner
Area                          20,612.6 um^2
Core rows                     198.72 x 97.20 um, 2.16 um inside the outline on each side
Symmetry                      X and Y
Obstructions                  M1 to M7 over the whole outline, cut back around each pin
Signal pins                   M4 on the west and east edges, M5 on the north and south
Supply pins                   VDD and VSS straps on M8 and M9
============================  ===========================================================

2.2 Orientation
---------------

Both instances must keep the enqueue port on the west edge, against the queue
manager, and the grant port on the east edge, towards the DMA engine. The
abstract allows mirroring in X and Y and no rotation. The orientations are
allowed as follows.

=================  =====================  =====================  ===========
Orientation        Enqueue, grant edges   Register, clock edges  Use
=================  =====================  =====================  ===========
N                  west, east             north, south           allowed
FS (mirror in X)   west, east             south, north           allowed
FN (mirror in Y)   east, west             north, south           not allowed
S                  east, west             south, north           not allowed
rotated            ..                     ..                     not allowed
=================  =====================  =====================  ===========

A mirrored copy (FS) keeps the enqueue and grant pins in the middle of their
edges, but reverses their order along each edge, so the abutting queue manager
pins of that instance must follow the reversed order. It also swaps the
register and clock edges. Two instances stacked one above the other in N and FS
therefore face each other with their register ports, or with their clock and
scan pins, depending on which one is on top. Mirroring changes no wire of the
block, so the timing models and the sign-off figures hold for both
orientations.

2.3 Keep-outs and supply straps
-------------------------------

The abstract obstructs M1 to M7 over the whole outline and leaves only the pin
access open, so chip signals route around the block. The supply straps of the
block take M8 and M9 over it, and the chip grid must join them. The abstract
carries no placement halo, and no cell of the block lies outside its core rows,
so the queue manager can abut the west edge.

The straps are laid out as follows, in orientation N. Positions are those of
the left or lower edge of each strap from the block's origin, and the last
column counts the straps of each net.

=====  ==========  ======  =======  =====================  =====================  ==========
Layer  Direction   Width   Pitch    VDD, k from 0          VSS, k from 0          VDD / VSS
=====  ==========  ======  =======  =====================  =====================  ==========
M9     vertical    1.6 um  10.8 um  x = 10.76 + 10.8 k um  x = 5.36 + 10.8 k um   18 / 19
M8     horizontal  1.6 um  10.8 um  y = 10.76 + 10.8 k um  y = 5.36 + 10.8 k um   9 / 9
=====  ==========  ======  =======  =====================  =====================  ==========

The M9 straps run from y = 2.151 to 99.369 um. In FS they keep their columns,
so one set of chip M9 columns serves two instances placed at the same x, while
the M8 straps mirror about the horizontal centre line of the block.

3. Pins
=======

The signal pins are shapes of 0.024 x 0.084 um at the outline, placed on a
pitch of 0.192 um in the middle of each edge and sorted by name. Their order in
the abstract is as follows, from the south end of the west and east edges and
from the west end of the north and south edges, in orientation N.

=====  =====  =====  ============================================  ===========================
Edge   Layer  Pins   Order                                         Pin centres
=====  =====  =====  ============================================  ===========================
west   M4     26     ``enq_bytes[0]`` to ``[13]``, ``enq_ready``,  y = 48.348 to 53.148 um
                     ``enq_tenant[0]`` to ``[9]``, ``enq_valid``
east   M4     25     ``grant_bytes[0]`` to ``[12]``,               y = 48.444 to 53.052 um
                     ``grant_ready``, ``grant_tenant[0]`` to
                     ``[9]``, ``grant_valid``
north  M5     83     ``reg_ack``, ``reg_addr[0]`` to ``[15]``,     x = 93.612 to 109.356 um
                     ``reg_rdata[0]`` to ``[31]``, ``reg_req``,
                     ``reg_wdata[0]`` to ``[31]``, ``reg_write``
south  M5     24     ``clk_core``, ``clk_reg``, ``rst_core_n``,    x = 99.276 to 103.692 um
                     ``rst_reg_n``, ``test_mode``, ``scan_en``,
                     ``scan_in[0]`` to ``[8]``, ``scan_out[0]``
                     to ``[8]``
=====  =====  =====  ============================================  ===========================

In FS the west and east orders run from the north end, and the north and south
rows change edges.

4. Port timing
==============

4.1 Budgets
-----------

The block is closed against the external delays below, counted from the rising
edge of the port's clock. Minimum delays are zero, each input is driven by a
``BUFx2_ASAP7_75t_R`` cell, and each output drives the load given.

========  =================================  ========  ======  ===========  ============  ======
Group     Pins                               Clock     Mode    Input delay  Output delay  Load
========  =================================  ========  ======  ===========  ============  ======
enqueue   ``enq_*``                          clk_core  func    500 ps       500 ps        2 fF
grant     ``grant_*``                        clk_core  func    625 ps       625 ps        4 fF
register  ``reg_*``                          clk_reg   func    4,000 ps     4,000 ps      3 fF
scan      chains 0 to 7, ``scan_en``         clk_core  shift   3,000 ps     3,000 ps      3 fF
scan      chain 8, ``scan_en``               clk_reg   shift   3,000 ps     3,000 ps      3 fF
========  =================================  ========  ======  ===========  ============  ======

The reset inputs are asynchronous. The block bounds the path from each reset
pin to its synchronizer to 1,250 ps and checks no removal, so the chip needs no
timing relation between a reset and either clock. ``test_mode`` is static.

The budgets count from the mean clock arrival at the block's registers, taken
at the register clock pin nearest that mean. The models' arcs count from the
clock pin and include the block's clock insertion, so a top that times the
models against these budgets adds the mean arrival of its corner to each
budget. The mean arrivals are as follows.

==========  ========  ========
Clock       SS        FF
==========  ========  ========
clk_core    257.7 ps  153.7 ps
clk_reg     74.3 ps   48.7 ps
==========  ========  ========

4.2 What the block uses
-----------------------

The models require the following at the pins. Setup and hold are the largest
over each group and count from the edge at the block's clock pin. Clock to
output is the latest of each group in the SS model and the earliest in the FF
model, at the loads of section 4.1.

==================  ===============  ========  ========
Group               Arc              SS        FF
==================  ===============  ========  ========
enqueue inputs      setup            148.5 ps  57.3 ps
enqueue inputs      hold             150.1 ps  99.8 ps
``grant_ready``     setup            119.3 ps  41.6 ps
``grant_ready``     hold             175.8 ps  107.5 ps
register inputs     setup            120.5 ps  53.3 ps
register inputs     hold             34.8 ps   25.1 ps
``enq_ready``       clock to output  762.8 ps  215.5 ps
grant outputs       clock to output  758.7 ps  202.5 ps
register outputs    clock to output  400.8 ps  102.8 ps
==================  ===============  ========  ========

The hold requirements include the clock insertion of the block. They are met
when the launching registers of the queue manager and the DMA engine are
clocked near the block's mean arrival, as the budgets assume.

Timed at its budgets, the block itself leaves the following worst slack, setup
at SS and hold at FF.

==================  ===========  ========  ========================================
Group               Setup, SS    Hold, FF  Worst pins
==================  ===========  ========  ========================================
enqueue inputs      278.6 ps     32.7 ps   ``enq_valid``, ``enq_tenant[9]``
``enq_ready``       240.0 ps     67.1 ps   ``enq_ready``
``grant_ready``     182.8 ps     25.0 ps   ``grant_ready``
grant outputs       119.0 ps     54.2 ps   ``grant_valid``, ``grant_tenant[2]``
register inputs     5,761.1 ps   11.2 ps   ``reg_req``, ``reg_wdata[5]``
register outputs    5,647.3 ps   50.7 ps   ``reg_ack``, ``reg_rdata[19]``
==================  ===========  ========  ========================================

``enq_ready`` and ``grant_valid`` are gated by the core domain reset
(specification, section 10.1). They have the longest clock-to-output times of
their ports, and the worst ``grant_valid`` path starts at the output flop of
the reset synchronizer.

5. Clocks
=========

The block has two clocks, asynchronous to each other. The transition limit
applies from each clock pin inwards, so the chip must deliver each clock within
it. The constraints are as follows.

==========  ========  =========  ===================  ==================
Clock       Function  Shift      Uncertainty          Clock transition
==========  ========  =========  ===================  ==================
clk_core    800 MHz   100 MHz    35 ps setup, 8 ps    at most 60 ps
                                 hold
clk_reg     100 MHz   100 MHz    35 ps setup, 8 ps    at most 60 ps
                                 hold
==========  ========  =========  ===================  ==================

The clock insertion at each ``clk_core`` sink, register clock pins and SRAM
clock pins alike, was measured on the extracted wires with the functional
constraints and the late derates of each corner. The targets of 80 ps of skew
and 350 ps of insertion are judged at SS, where insertion is largest, and TT
and FF are given for reference.

======  =====================  =====================  =======  =========  =======
Corner  Register clock pins    SRAM clock pins        Skew     Insertion  Verdict
======  =====================  =====================  =======  =========  =======
SS      282.3 to 337.0 ps      305.4 to 316.6 ps      54.7 ps  337.0 ps   PASS
TT      197.2 to 243.8 ps      214.8 to 224.0 ps      46.5 ps  243.8 ps   PASS
FF      157.1 to 200.1 ps      171.5 to 179.3 ps      43.0 ps  200.1 ps   PASS
======  =====================  =====================  =======  =========  =======

The models carry the insertion of both clocks as clock-tree arcs on the clock
pins, for the rising edge as follows. They count from an ideal edge at the pin,
whereas the sink figures above include the drive of a ``BUFx2_ASAP7_75t_R``
cell at the pin, and the minimum takes the early clock derate.

==========  ========  ========  ========  ========
Clock       SS min    SS max    FF min    FF max
==========  ========  ========  ========  ========
clk_core    211.9 ps  319.5 ps  126.8 ps  192.2 ps
clk_reg     61.9 ps   96.1 ps   41.7 ps   62.1 ps
==========  ========  ========  ========  ========

6. Resets and the register port
===============================

6.1 Reset sequence
------------------

Each reset is an active-low asynchronous input that resets one clock domain
alone. It passes a separate synchronizer, whose first two flops are cleared by
the input and whose output flop drives the domain reset, so the domain reset
changes only at edges of the domain clock. Each clock must therefore run for
its reset to take effect. The timing is as follows.

===========================  ================================================
Event                        Domain reset
===========================  ================================================
reset input falls            asserted at the 1st edge after the fall
reset input rises            released at the 3rd edge after the rise
pulse shorter than a cycle   asserted at the next edge, held for 2 cycles
``test_mode`` = 1            follows the reset input directly
===========================  ================================================

``rst_core_n`` resets the ``clk_core`` domain, except the core side of the
register handshake. ``enq_ready`` and ``grant_valid`` fall at the edge at which
the domain reset is asserted. After the release the init sweep writes the reset
word to all rows of all banks, and it ends at most 130 edges after the release
edge, when STATUS.init_done is set and ``enq_ready`` can rise. Backlogs,
credits, configuration and the grants queued or in flight are lost. The
``clk_reg`` domain keeps a pending request, which the core completes once,
before the reset took effect or after it.

``rst_reg_n`` resets the register bridge, so ``reg_ack`` falls and a pending
access is abandoned without an acknowledge. The core keeps scheduling, and its
registers keep their values. The register port takes a new access from the
first ``clk_reg`` edge after the domain is released.

At power-up, and after a scan test, both reset inputs must be low together for
at least 3 ``clk_reg`` cycles (30 ns) while both clocks run, so that the core
side of the register handshake is cleared. After that each reset
can be asserted alone, and the two can be released in either order. The
rate-class table resets to zero, so no tenant receives guaranteed credit and
all traffic is surplus until software writes it. The outcome at each port
around a reset is given in the interface document, section 6.

6.2 Register port crossing
--------------------------

The register port is timed on ``clk_reg`` alone, and the crossing into
``clk_core`` lies inside the block. The signals cross as follows.

======================  ========  ========  ==========================================
Signal                  From      To        Crossing
======================  ========  ========  ==========================================
request flag            clk_reg   clk_core  two-flop synchronizer
address and write data  clk_reg   clk_core  held, copied under the synchronized
                                            request
acknowledge flag        clk_core  clk_reg   two-flop synchronizer
read data               clk_core  clk_reg   held, sampled under the synchronized
                                            acknowledge
register-domain reset   clk_reg   clk_core  two-flop synchronizer
======================  ========  ========  ==========================================

The held words sit in flops without reset, and the block bounds their paths to
one core period (1,250 ps) with no hold check, so they settle before the flag
is seen. The models hold no arc between the two clocks, so the crossing needs
no chip constraint. The bridge raises a new request only once the synchronized
acknowledge is low, and one access is outstanding at a time. A tenant access
completes within 12 ``clk_reg`` cycles and a direct register access within 7 at
the default epoch length (specification, section 12.6).

The 4 ns budgets of the register port are timed against the clock at the
``clk_reg`` pin. The register master must therefore run on that clock, or on a
clock in phase with it at the block's boundary. Where the chip divides another
clock down to make the register clock, the divided clock is the one that must
enter ``clk_reg``.

7. Operating rules
==================

The following rules are kept by the blocks and software around each instance.

- The queue manager must keep the bytes that it has enqueued but not yet seen
  granted below 16 MiB for every tenant, because the backlog saturates at
  16,777,215 bytes. A saturating enqueue loses bytes, which ERROR and SAT_COUNT
  report but do not undo.
- Once it raises ``enq_valid``, the queue manager must hold it and its fields
  until ``enq_ready`` takes them.
- The block is built with 512 tenants, so tenant IDs must be 0 to 511. An
  enqueue to a higher ID transfers, is dropped, sets ERROR.range and is counted
  in SAT_COUNT.
- The DMA engine sees one grant per cycle only while it holds ``grant_ready``
  high. Once ``grant_valid`` is high, the grant holds until it is taken or a
  core reset drops it.
- Software must keep EPOCH_LEN at or above 72 (``ROWS`` + 8 at 512 tenants),
  and at or above 192 (3 x ``ROWS``) where the enqueue wait bound of the
  specification, section 12.4, is relied on.
- In function ``test_mode`` and ``scan_en`` must be 0.
- Both reset inputs must be held at 1 through scan shift and capture, and test
  patterns must not drive them. With ``test_mode`` at 1 the domain resets
  follow these inputs in place of the reset synchronizers, whose flops are on
  no chain, so those flops cannot reset a domain during capture.

8. Power
========

Power is taken from sign-off at TT in functional mode, with the activity of the
bench's workload run counted over a 10,000 ns window. The activity comes from a
simulation without cell delays, so glitch power is left out. The SRAM figure is
the power of the typical view plus the specification's allowance of 2 mW for
each SRAM with both ports active in every cycle, so it is an estimate. One
instance draws the following.

=================  ==========
Group              Power
=================  ==========
SRAM macros        51.50 mW
clock network      1.97 mW
sequential         1.83 mW
combinational      2.12 mW
total              57.42 mW
=================  ==========

9. IR drop
==========

The specification holds the static IR drop to 2% of the supply on each rail.
The drops of the block and of the chip grid add, so the limit is shared between
the two levels. The drop of the block alone was analysed at 0.7 V with the
workload power of section 8 and with the supply held ideal at each M9 strap pin
of the block. The chip grid may therefore drop the remainder below, between the
chip's supply and each M9 strap of an instance, at the same power.

=====  ==================  ======================  ==================  =====================
Rail   Block drop          Worst point             Limit               Left for the chip
=====  ==================  ======================  ==================  =====================
VDD    1.195% (8.36 mV)    SRAM of bank 4          2% (14.0 mV)        0.805% (5.64 mV)
VSS    0.994% (6.96 mV)    SRAM of bank 5          2% (14.0 mV)        1.006% (7.04 mV)
=====  ==================  ======================  ==================  =====================

10. Known weaknesses
====================

The open points that matter at the chip level have the following figures.

=========================================================  ==============================
Item                                                       Figure
=========================================================  ==============================
clock trunk nets with wire below M6 beyond the via stacks  102 of 282, 1 of them on
                                                           clk_reg
the same, ``clk_core`` alone                               101 of 276
excess below M6 per failing ``clk_core`` net               0.95 um at the median,
                                                           6.75 um at most
largest excess on a ``clk_reg`` trunk net                  0.87 um
DRC windows checked by sign-off                            47 of 231
=========================================================  ==============================

- The specification requires each clock trunk net to route on M6 and M7 only.
  The routed block misses this rule on both clocks. The detailed router lands
  via stacks with short jogs and routes the short nets between a clock gate or
  delay buffer and the buffers that it drives on M2 to M4 alone, off the route
  guides, which pass. Timing, skew and insertion were measured on the wires as
  routed.
- ``views/clock_summary.txt`` counts the trunk nets of both clocks together,
  although its text names ``clk_core`` alone.
- The issue rate falls below one grant per cycle when the eligible tenants
  lie in one bank: 0.700 at 512 tenants and 0.600 at 1,024 with twelve
  tenants of one bank kept backlogged by enqueues, and 0.875 and 0.750 with no
  enqueues while measured, against 1.0 on the workload spread over the banks
  (workload run at commit 2480068, specification, section 12.2). A bank starts
  one operation per cycle, and its sweep and enqueues take the slots that its
  grants would need. This is a miss of the requirement of one grant per cycle
  whenever eight or more tenants are eligible. A bank hold can also leave a
  pick group with no offer while it holds an eligible tenant in another bank,
  so the DMA engine can see a cycle without a grant in other cases too.
- The SRAM has only a typical Liberty view, so paths through it, the power and
  the IR drop are estimates (section 1.1).
- Sign-off's DRC ran on the windows that it drew, and the other windows have
  not been checked.
