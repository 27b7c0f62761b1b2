=============================
Run record: first clock tree
=============================

1. Run
======

The clock stages ran on the placement of runs/place_edges.rst, ten threads.
``flow/clock_tree.tcl`` builds the ``clk_core`` trunk by script and leaves the
leaves to the tree builder. ``flow/cts.tcl`` balances the branches, reads the
constraints again with the built tree and repairs setup and hold.

- A root buffer (BUFx16f) stands at the south pin. Its spine feeds three tap
  buffers (BUFx12f), one at the centroid of the registers of each outer
  region and of the centre, counting the registers behind each clock gate.
- Every sink of ``clk_core`` moves to the tap of its region, 113, 755 and
  111 sinks. The tree builder gets the three tap nets, the 101 gated nets
  and ``clk_reg`` by name. The clock gates are sized up from ICGx1 to ICGx4.
- The tree builder puts a root buffer right behind each tap buffer, which
  the script takes out. The SRAM clock pins leave the net before the tree
  is built and hang on a buffer (BUFx8) of their own in front of each macro,
  driven from the register tree of the nearest tap.
- Below each tap, the register tree's root gets delay buffers until the free
  registers' mean arrival lies within half a buffer of the gated registers'.

2. Failed attempts
==================

Three attempts were stopped and their cause fixed before this run.

- The tree builder rejected the list of nets (``CTS-0056``). It splits the
  list at spaces and looks each word up as it stands, so a Tcl list with
  braced names failed. The names now go as one plain string.
- Legalization after hold repair stopped (``DPL-0017 cannot place instance
  g_bank[3].u_bank/u_ram/hold7257``). Repair puts a hold buffer at the SRAM
  pin it serves, on the macro edge inside the halo, where no row is.
  ``flow/legalize.tcl`` now moves such cells out in front of the pin edge
  before every legalization. 38 and 55 cells moved in this run.
- A root buffer at the middle of the die, to shorten the spine, left the
  port's 50 um net with a slew of 76 ps against the 60 ps clock limit. Taking
  out the tree builder's root buffers behind the clock gates as well gave
  71 to 82 ps at the gates' outputs. Both were reverted.

3. Figures
==========

Slack is at the slow corner with the long-life derates and propagated
clocks. Skew and insertion are from ``scripts/clock_skew.tcl`` at the slow
corner with late derates, every register and SRAM clock pin, wires estimated
from placement with the platform's clock wire values (51 ohm/um).

================================  ==============  ============  ===========
Figure                            Placed (ideal)  Tree built    Global route
================================  ==============  ============  ===========
Setup WNS (ps)                    -16.6           -39.6         -111.8
Setup TNS (ps)                    -32.3           -1,154        -8,034
Hold WNS, slow corner (ps)        +12.5           +16.8         +2.8
Hold WNS, fast corner (ps)        +0.6            +4.5          -8.4
Cells                             73,964          78,567        78,567
Utilization                       57.6%           60.3%         60.3%
Clock skew (ps)                   n/a             67.6          not run
Clock insertion, latest (ps)      n/a             407.8         not run
================================  ==============  ============  ===========

Hold repair added 3,272 buffers (+2.1% area), most of them on the SRAM
inputs. Global routing ended with no overflow (M2 56%, M3 54% used).

The worst setup path after global routing runs from the pick register in the
centre to bank 3 in the east region, whose arbitration acknowledges the
enqueue head, and on to the ingress skid buffer at the west edge (1,231 ps
of data). The launching register is clocked at 324 ps from the centre tap,
the capturing one at 253 ps from the west tap, so the taps' register trees
were balanced each to its own gated registers rather than to one target.

::

    u_enq/tail_bytes[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1443.40 1555.25 -111.85 (VIOLATED)
    u_enq/tail_tenant[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1443.62 1553.75 -110.13 (VIOLATED)

4. Open
=======

- The insertion delay misses the specification's 350 ps by about 58 ps in
  the estimate. The spine and tap stage alone takes 116 to 123 ps.
- Hold repair ran with setup violations allowed and put hold buffers on
  paths that then missed setup.
- The trunk nets' global routes use M2 to M5 only at their pins, in the
  router's report. Their detailed routes are judged by
  ``scripts/clock_layers.tcl`` on the finished database.
