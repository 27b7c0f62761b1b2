=======================
Ivory-SCH Design Review
=======================

The implementation plan was reviewed before design work, from the requirements
and the plan alone, by working concrete cases through it. Findings O1 to O5
concern ordinary operation, L1 to L5 limits, errors and mode changes, and B1 to
B5 budgets. Findings R1 to R4 came from a second review of the revised plan.
Section numbers refer to the specification.

1. Findings
===========

Each finding is listed below with its failing case, its severity, the change
made or the reason for none, and the test or run that covers it. The last
column names the coverage only. Results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 32 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - With tenants 0 and 1 eligible, a first pick level that masks only the
       last winner picks 0, then 1, then 0 again while its first grant is
       still in flight.
     - high
     - P1 and P2 each mask the winner registered at the start of their cycle,
       and P1 keeps two candidates per group (section 4).
     - ``review_pick``, pick assertion
   * - O2
     - Surplus shares followed the sweep's refill, so weights 3 and 1 split
       1 : 1 under half-load guaranteed traffic, and a surplus tenant without
       credit waited up to a whole epoch.
     - high
     - A surplus grant is a round-robin visit with an allowance of
       ``deficit + (weight << shift)``, and the sweep refills credit only
       (sections 3 and 7).
     - ``review_share``, ``latency`` (surplus-only tenant)
   * - O3
     - A read-modify-write of a tenant word over the register port puts back
       the credit and backlog it read, undoing grants made in between, so
       bytes are granted twice.
     - high
     - Register writes change one field, merged in B2. ``backlog`` is never
       written from the register port (sections 3 and 5).
     - ``review_share``, ``registers``
   * - O4
     - The plan counted two spare stages where one remained, and eight queue
       entries give 8/9 of a grant per cycle once two route stages are added.
     - medium
     - The pick has two stages and the baseline has no route stage. The
       latency is 11, the loop 6, and the queue depth one more than the
       pick-to-release span (section 12).
     - ``latency``, ``workload``
   * - O5
     - With a 20-bit backlog, 70 enqueues of 16,000 bytes to one tenant lose
       71,425 bytes without notice.
     - medium
     - The backlog is 24 bits wide. A saturation sets a sticky error with the
       tenant and is counted, and the integration notes bound the queue
       manager's outstanding bytes (section 3).
     - ``limits``
   * - L1
     - The synchronous reset cannot load registers behind a closed clock gate,
       so the bitmaps are unknown after power-up and keep stale bits after a
       reset in mid-traffic.
     - high
     - The domain reset is ORed into every clock-gate enable (section 10).
     - ``reset_core``, four-state reset simulation (``scripts/reset_xcheck``)
   * - L2
     - Across a register-domain reset alone, a queued tenant write completes
       afterwards with cleared address and data, and its acknowledge is taken
       for the next read.
     - high
     - Crossing address and data flops have no reset. The register-domain
       reset is synchronized into ``clk_core``, where the pending access is
       abandoned, and the bridge raises a new request only once the
       synchronized acknowledge is low (sections 9 and 10).
     - ``reset_reg``
   * - L3
     - The ports go on accepting transfers for up to three cycles after a
       reset input falls, and a short register-reset pulse between two edges
       resets nothing.
     - medium
     - ``reset_sync`` catches short pulses in asynchronous-clear flops, and its
       output gates the port handshake signals. After R2, the ports stop at
       the first clock edge after the input falls (section 10).
     - ``reset_core``, ``reset_reg``
   * - L4
     - Round robin among a bank's requesters gives a sweep visit the slot
       ahead of an enqueue and costs a cycle of the latency margin.
     - medium
     - Fixed priority, with the sweep ahead of an enqueue only when it is
       behind its pace (section 5.3).
     - ``latency``
   * - L5
     - A scripted trunk with leaves from the tree builder leaves gated
       branches unbalanced, 84 ps with 72 gates on this kit, against 80 ps of
       skew and the skew check at port registers.
     - medium
     - Every gated net is named to the tree builder, gated branches are
       balanced after the tree, and port registers stay on ungated leaves
       (sections 11 and 14).
     - ``scripts/clock_skew.tcl``, ``signoff`` clocks check
   * - B1
     - The centre third of the core would hold 35,500 cells in 5,163 um^2,
       86% before scan and repair.
     - high
     - The regions are resized, and each region is held to 60% density at the
       start of placement (section 13).
     - ``scripts/check_floorplan.py`` (region density)
   * - B2
     - The sign-off cell ceiling of 98,000 lets a synthesized netlist of up to
       147,000 cells pass.
     - \-
     - None. The value is the command's ceiling on the synthesized netlist. The
       size requirement is met by setting ``TENANTS`` at the first synthesis,
       and the placed count is reported against 49,000.
     - synthesis cell report
   * - B3
     - Upper clock levels built by the tree builder are trunks too, and would
       route on M4 and M5.
     - high
     - Every clock net that drives a buffer, an inverter or a clock gate
       routes on M6 and M7 only (section 14).
     - ``scripts/clock_layers.tcl``
   * - B4
     - The skew and insertion targets are not in the locked limits.
     - \-
     - None. The command's clock figures count registers and the bounding box
       only, while the targets include SRAM clock pins, so the project's own
       script measures them.
     - ``scripts/clock_skew.tcl``
   * - B5
     - The cycle budget was about 100 ps too generous, and a one-cycle pick
       over 1,024 bits does not fit in RVT.
     - medium
     - The budget is restated at about 915 ps, and the pick has two stages of
       about 12 gate stages each (sections 4 and 15).
     - placed timing at the slow corner
   * - R1
     - Surplus grants can keep one bank busy for milliseconds while its
       tenants keep surplus backlog, so its sweep and its enqueues starve.
     - high
     - The pick skips a bank while its enqueue head has been refused, its
       sweep is urgent or its register access is urgent, which bounds every
       wait (sections 5.3 and 12).
     - ``review_hazards``
   * - R2
     - The reset input gated the ports and clock-gate enables directly, so its
       fall drove asynchronous edges into port outputs and gate enables.
     - high
     - The ``reset_sync`` output flop changes only at clock edges, and the
       ports stop at the same edge as the logic. A transfer at the first edge
       is taken and then lost (section 10). This replaces part of L3's fix.
     - ``reset_core``, ``reset_reg`` (ports change only at clock edges)
   * - R3
     - A register write of weight 0 racing a surplus pick produced a grant of
       zero bytes.
     - medium
     - Every grant whose size is 0 is dropped and counted (section 3).
     - ``review_hazards``
   * - R4
     - The bank logic between the two macros of a pair sat in rows about
       12 um long, too short for a well tap.
     - high
     - The gap within a pair is at least 14 um plus the halos, taken from the
       centre region, so every row segment that holds cells has a tap
       (section 13.2).
     - ``scripts/check_floorplan.py`` (taps), tap rule of ``signoff run
       --early``

The testbench runs named above are selected with ``+test=NAME``.
