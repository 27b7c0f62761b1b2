=================================
Run record: first synthesis sizes
=================================

1. Purpose
==========

The first synthesis at full size sets ``TENANTS``. The specification plans
about 49,000 placed cells and allows 512 to 1,024 tenants.

2. Runs
=======

Both runs used ``make synth`` (OpenROAD-flow-scripts synthesis, corner WC, RVT
first with LVT and SLVT, empty adder map, ``-noabc``, hierarchical), four
cores. The counts below include buffers and inverters and exclude the eight
SRAM macros.

======================  ==========  ==========
Unit                    1,024       512
                        tenants     tenants
======================  ==========  ==========
Banks (8)               22,845      22,461
Eligibility bitmaps     14,203      7,157
Pick trees              28,218      14,502
Replenish               19,425      19,216
Register block, bridge  2,623       2,634
Ingress, queue, top     1,281       1,550
Total                   88,595      67,520
======================  ==========  ==========

The 1,024 run had 7,535 flops and the 512 run 6,059, plus four reset
synchronizer flops and 101 clock gates. Clock gates are counted with their
unit in the 1,024 column and with the top in the 512 column.

3. Diagnosis
============

The plan's unit estimates are low for the banks (22,845 against 9,000), the
pick trees (28,218 against 16,000) and replenish (19,425 against 9,500).
About 18,300 cells of the 1,024 run are buffers and inverters. In replenish,
the eight 32-entry read ports of the rate-class table cost about 16,000 cells.
In the pick trees, the 64 first-and-second searches cost about 9,800.

4. Decision
===========

``TENANTS`` is set to 512, the value of the allowed range nearest the planned
49,000. Even at 512 the count is 38% above the plan. The reduction of the
rate-class read ports or of the second search in the pick is an architecture
change, and it was not made in this run.
