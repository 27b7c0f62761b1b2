=============================
Ivory-SCH Integration Notes
=============================

Ivory-SCH is delivered as one hardened block, ``ivory_sch``, and the NIC
carries two instances, one per port. The enqueue port on the west edge abuts
the host queue manager, and the grant port on the east edge faces the DMA
descriptor fetch engine across a routing channel. The ports, handshakes and
register map are given in the interface document, and the behaviour and
bounds in the specification.

1. Queue manager
================

The queue manager must keep the bytes it has enqueued but not yet seen granted
below 16 MiB for every tenant, because the backlog saturates at the limit of
the specification, section 2. A saturating enqueue loses bytes, which is
reported through ERROR and SAT_COUNT but not undone. Once it raises
``enq_valid``, the queue manager must hold it and its fields until
``enq_ready`` takes them.

Software must keep EPOCH_LEN at or above the floor of the specification,
section 12.5, and at or above 3 x ``ROWS`` where the enqueue wait of section
12.4 is relied on.

2. Clocks and resets
====================

``clk_core`` runs at 800 MHz and ``clk_reg`` at 100 MHz, asynchronous to each
other, and both run at 100 MHz in scan shift. Both clocks enter on the south
edge. Each reset is an asynchronous, active-low input that resets its own
domain alone, and the two can be asserted and released in any order. After
``rst_core_n`` is released, the block is ready when ``enq_ready`` rises or
STATUS.init_done reads 1. The register port can be used from the first
``clk_reg`` cycle after ``rst_reg_n`` is released.

3. Latency and rate
===================

An enqueue of an idle tenant is granted within the 13 cycles that the
firmware's doorbell-to-wire budget allows, and the block issues one grant per
``clk_core`` cycle, 800 M grants per second, against the 595 Mpps of
minimum-size 400GbE. The exact conditions are those of the specification,
section 12. The DMA engine sees full rate only while it holds ``grant_ready``
high.

4. Port budgets
===============

The external delays of every port are listed in the interface document,
section 1. They assume the drivers and loads below at the chip level.

==============  ==================  =======
Port group      Input driver        Load
==============  ==================  =======
enqueue         BUFx2_ASAP7_75t_R   2 fF
grant           BUFx2_ASAP7_75t_R   4 fF
register        BUFx2_ASAP7_75t_R   3 fF
scan            BUFx2_ASAP7_75t_R   3 fF
==============  ==================  =======

The block's static IR-drop limit applies at its own power pins. The drop of
the chip grid adds to it, so the chip's limit is shared between the two
levels.

5. Hand-off views
=================

The Makefile builds the views below from the routed database.

================  =========================================================
View              Content
================  =========================================================
GDS               routed layout of the block
LEF               abstract with pins, blockages and the M8 and M9 straps
Liberty           timing model at the derated slow corner
netlist           final Verilog netlist with scan chains
SPEF              extracted parasitics of the routed block
SDC               constraints of the modes ``func`` and ``shift``
clock layers      length of every clock trunk net by routing layer
================  =========================================================

The SRAM macros have a typical-only Liberty view, so every timing figure that
passes through them, including those of the block's Liberty model, is an
estimate.
