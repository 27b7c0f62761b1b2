=======================
Ivory-SCH Design Review
=======================

The implementation plan was reviewed before design work, from the requirements
and the plan alone, by working concrete cases through it. Findings O1 to O5
concern ordinary operation, L1 to L5 limits, errors and mode changes, and B1 to
B5 budgets. Findings R1 to R4 came from a second review of the revised plan,
and T1 to T5 from a review of a trunk route that the detailed-route stage
gained later and lost again (runs/trunk_route.rst). Findings H1 to H8 concern
register accesses across a core reset, the pick order after a group's last
tenant and the reset inputs in test mode. H1 to H3, H7 and H8 were found on
the built design, and H4 to H6 by a review of the repaired register handshake, made
from the requirements, the plan and the changed sections of the specification.
Section numbers refer to the specification.

1. Findings
===========

Each finding is listed below with its failing case, its severity, the change
made or the reason for none, the test or run that covers it, and the fault
that takes the fix out again to show that this test needs it (section 2).
Results are recorded with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 28 15 11

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Fault
   * - O1
     - With tenants 0 and 1 eligible, a first pick level that masks only the
       last winner picks 0, then 1, then 0 again while its first grant is
       still in flight.
     - high
     - P1 and P2 each mask the winner registered at the start of their cycle,
       and P1 keeps two candidates per group (section 4).
     - ``review_pick``, pick assertion
     - ``o1_p1_winner_mask``
   * - O2
     - Surplus shares followed the sweep's refill, so weights 3 and 1 split
       1 : 1 under half-load guaranteed traffic, and a surplus tenant without
       credit waited up to a whole epoch.
     - high
     - A surplus grant is a round-robin visit with an allowance of
       ``deficit + (weight << shift)``, and the sweep refills credit only
       (sections 3 and 7).
     - ``review_share``, ``latency`` (surplus-only tenant)
     - ``o2_surplus_visit``
   * - O3
     - A read-modify-write of a tenant word over the register port puts back
       the credit and backlog it read, undoing grants made in between, so
       bytes are granted twice.
     - high
     - Register writes change one field, merged in B2. ``backlog`` is never
       written from the register port (sections 3 and 5).
     - ``review_share``, ``registers``
     - ``o3_field_write_merge``
   * - O4
     - The plan counted two spare stages where one remained, and eight queue
       entries give 8/9 of a grant per cycle once two route stages are added.
     - medium
     - The pick has two stages and the baseline has no route stage. The
       latency is 11, the loop 6, and the queue depth one more than the
       pick-to-release span (section 12).
     - ``latency``, ``workload``
     - ``o4_queue_depth``
   * - O5
     - With a 20-bit backlog, 70 enqueues of 16,000 bytes to one tenant lose
       71,425 bytes without notice.
     - medium
     - The backlog is 24 bits wide. A saturation sets a sticky error with the
       tenant and is counted, and the integration notes bound the queue
       manager's outstanding bytes (section 3).
     - ``limits``
     - ``o5_backlog_saturation``
   * - L1
     - The synchronous reset cannot load registers behind a closed clock gate,
       so the bitmaps are unknown after power-up and keep stale bits after a
       reset in mid-traffic.
     - high
     - The domain reset is ORed into every clock-gate enable (section 10).
     - ``reset_core``, four-state reset simulation (``scripts/reset_xcheck``)
     - ``l1_gate_reset``, ``l1_gate_reset_four_state``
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
     - ``l2_register_reset``
   * - L3
     - The ports go on accepting transfers for up to three cycles after a
       reset input falls, and a short register-reset pulse between two edges
       resets nothing.
     - medium
     - ``reset_sync`` catches short pulses in asynchronous-clear flops, and its
       output gates the port handshake signals. After R2, the ports stop at
       the first clock edge after the input falls (section 10).
     - ``reset_core``, ``reset_reg``
     - ``l3_reset_capture``
   * - L4
     - Round robin among a bank's requesters gives a sweep visit the slot
       ahead of an enqueue and costs a cycle of the latency margin.
     - medium
     - Fixed priority, with the sweep ahead of an enqueue only when it is
       behind its pace (section 5.3).
     - ``latency`` (pairs of enqueues in one bank)
     - ``l4_sweep_turn``
   * - L5
     - A scripted trunk with leaves from the tree builder leaves gated
       branches unbalanced, 84 ps with 72 gates on this kit, against 80 ps of
       skew and the skew check at port registers.
     - medium
     - Every gated net is named to the tree builder, gated branches are
       balanced after the tree, and port registers stay on ungated leaves
       (sections 11 and 14).
     - ``scripts/clock_skew.tcl``, ``signoff`` clocks check
     - ``l5_unbalanced_branches``
   * - B1
     - The centre third of the core would hold 35,500 cells in 5,163 um^2,
       86% before scan and repair.
     - high
     - The regions are resized, and each region is held to 60% density at the
       start of placement (section 13).
     - ``scripts/check_floorplan.py`` (region density)
     - ``b1_centre_region``
   * - B2
     - The sign-off cell ceiling of 98,000 lets a synthesized netlist of up to
       147,000 cells pass.
     - \-
     - None. The value is the command's ceiling on the synthesized netlist. The
       size requirement is met by setting ``TENANTS`` at the first synthesis,
       and the placed count is reported against 49,000.
     - synthesis cell report
     - \-
   * - B3
     - Upper clock levels built by the tree builder are trunks too, and would
       route on M4 and M5.
     - high
     - Every clock net that drives a buffer, an inverter or a clock gate
       routes on M6 and M7 only (section 14).
     - ``scripts/clock_layers.tcl`` on the routed database and on the global
       route guides
     - ``b3_trunk_layers``
   * - B4
     - The skew and insertion targets are not in the locked limits.
     - \-
     - None. The command's clock figures count registers and the bounding box
       only, while the targets include SRAM clock pins, so the project's own
       script measures them.
     - ``scripts/clock_skew.tcl``
     - \-
   * - B5
     - The cycle budget was about 100 ps too generous, and a one-cycle pick
       over 1,024 bits does not fit in RVT.
     - medium
     - The budget is restated at about 915 ps, and the pick has two stages of
       about 12 gate stages each (sections 4 and 15).
     - ``scripts/pick_timing`` (``make check-pick-timing``), placed timing at
       the slow corner
     - ``b5_one_stage_pick``
   * - R1
     - Surplus grants can keep one bank busy for milliseconds while its
       tenants keep surplus backlog, so its sweep and its enqueues starve.
     - high
     - The pick skips a bank while its enqueue head has been refused, its
       sweep is urgent or its register access is urgent, which bounds every
       wait (sections 5.3 and 12).
     - ``review_hazards``
     - ``r1_bank_hold``
   * - R2
     - The reset input gated the ports and clock-gate enables directly, so its
       fall drove asynchronous edges into port outputs and gate enables.
     - high
     - The ``reset_sync`` output flop changes only at clock edges, and the
       ports stop at the same edge as the logic. A transfer at the first edge
       is taken and then lost (section 10). This replaces part of L3's fix.
     - ``reset_core``, ``reset_reg`` (ports change only at clock edges)
     - ``r2_reset_output_flop``
   * - R3
     - A register write of weight 0 racing a surplus pick produced a grant of
       zero bytes.
     - medium
     - Every grant whose size is 0 is dropped and counted (section 3).
     - ``review_hazards``
     - ``r3_zero_grant``
   * - R4
     - The bank logic between the two macros of a pair sat in rows about
       12 um long, too short for a well tap.
     - high
     - The gap within a pair is at least 14 um plus the halos, taken from the
       centre region, so every row segment that holds cells has a tap
       (section 13.2).
     - ``scripts/check_floorplan.py`` (pair gap, a tap in every row segment),
       tap rule of ``signoff run --early``
     - ``r4_pair_gap``

   * - T1
     - One window set serves every trunk net, and windows are kept apart only
       between pins of one net, so a net runs low through another net's
       window: all 33 low segments of trial 3 lie in or across such windows.
     - high
     - None yet. Windows kept apart between all nets left the stacks no room
       (1,054 violations). Routing the trunks in rounds, with the windows of
       one round open at a time, is the next step.
     - ``scripts/clock_layers.tcl`` on the routed wires (signoff/pending)
     - none, since the report fails on the clean design too
   * - T2
     - A window narrowed to 0.10 um between two pins 0.3 um apart under a
       pair of M5 straps leaves no room for the M5 landing of a stack
       (``clknet_0_g_bank[3].u_bank/b1_clk``, trial 3).
     - medium
     - Only the side of a window that faces the other pin is narrowed, and the
       far side keeps 0.35 um (trial 4: 9 violations against 19).
     - trunk route's violation count in the routed-stage log
     - none, since the count is a log figure and not a check
   * - T3
     - The signal route and the repair stage's incremental routes take every
       net in a worker's box, so they can move trunk wires again: between the
       routed and repaired stages of run G, 7 untouched trunk nets gained wire
       on M2 to M5.
     - high
     - None yet. The clock-layer report runs on the final database, which
       holds the result of every route.
     - ``scripts/clock_layers.tcl`` on the final database
     - none, since the report fails on the clean design too
   * - T4
     - Blocking M2 to M5 in the repair stage, over a routed design, puts the
       blockages on the signal wires already there (754,345 violations in the
       first pass).
     - high
     - The repair stage routes its trunk nets with the other nets, as before,
       and does not call the trunk route. The trunk route itself was later
       taken out of the flow, because the signal route after it ran about 37
       times slower (runs/trunk_route.rst).
     - the repair stage of every full run
     - none, since the fix is the absence of the step
   * - T5
     - The ``clk_reg`` trunk follows the same rule (section 14), but the guide
       lift, the trunk route and the clock-layer report walked ``clk_core``
       only: 3 of 6 ``clk_reg`` trunk nets of run G fail.
     - high
     - Every trunk step and the report walk both clocks.
     - ``scripts/clock_layers.tcl``, failure case
       ``tests/cases/clock_layers_reg_bad.def``
     - none, since the report fails on the clean design too
   * - H1
     - A read of TENANT_WORD_LO is acknowledged by the core, and the core
       reset falls 1 to 2 cycles later. The held read data reloads in each
       reset cycle, because the reset was ORed into the enable of its clock
       gate, and ``reg_ack`` returns 0 in the middle of the init sweep.
     - high
     - The held read data and the command copy have clock gates without the
       reset term, and load only at the acknowledge and at capture (sections
       9 and 11).
     - ``reset_core``
     - ``h1_read_data_reset_term``
   * - H2
     - A TENANT_DEFICIT write is acknowledged, and the core reset clears the
       acknowledge flag about 3 ns after it rose. The bridge completes the
       write from the short flag, the core performs it again after the reset,
       and that second acknowledge completes the next access, a SURPLUS_SHIFT
       write that is never performed.
     - high
     - The request synchronizer, access state and acknowledge flag are not
       cleared by the core reset alone. An acknowledge that has risen stays
       high until the request flag falls, an access not yet acknowledged
       returns to DECODE, and no access completes at an edge at which the core
       domain reset is asserted (section 10.3).
     - ``reset_core``
     - ``h2_handshake_core_reset``
   * - H3
     - Surplus winner 223, the last tenant of group 6, then 227, with 231 in
       a held bank and 251 eligible in group 7. The head search after a
       winner at index 31 covered no tenant, so P2 registered 261 of group 8,
       or no winner at all when no later group had an offer.
     - medium
     - The pointer is the winner plus 1. After a winner at index 31 the head
       search covers the whole next group, group 0 after the last tenant and
       after reset, selected from the decoded group so that P1 gains no
       increment (section 4.2).
     - ``pick_order``, ``scripts/pick_timing``
     - ``h3_pick_group_end``
   * - H4
     - With the core side kept through a core reset, the acknowledge rises in
       the core up to four ``clk_reg`` cycles before ``reg_ack``. A read
       acknowledged at the last edge before the core domain reset returns the
       value read before the reset, although ``rst_core_n`` fell before
       ``reg_ack`` rose.
     - medium
     - Either outcome is allowed while ``rst_core_n`` falls with ``reg_req``
       high and ``reg_ack`` low (interface, section 6).
     - ``reset_core``
     - none, since the fix is in the interface
   * - H5
     - Both reset inputs low together for 8 ns at power-up, with both clocks
       running. No ``clk_core`` edge sees both domain resets asserted, and a
       power-up state of DECODE with an arbitrary command copy performs a
       write after the reset.
     - high
     - A core reset alone drops a captured access that has no request flag
       behind it, and clears the acknowledge of IDLE. Power-up and the end of
       a scan test need both reset inputs low together for 30 ns with both
       clocks running (section 10.5).
     - bench power-up, ``scripts/reset_xcheck``. The four-state check reads an
       unknown state as no reset, so it does not show a short overlap.
     - none
   * - H6
     - A register-domain reset pulse of 0.8 ns that the core misses would let
       the bridge take a new request while an old tenant access is still in
       the core, if the core sampled the reset input.
     - low
     - The core samples the register domain reset, the output of its
       ``reset_sync``, which is held for at least two ``clk_reg`` cycles
       (section 9).
     - sign-off crossings, whose register-reset crossing starts at the
       domain reset flop
     - none, since the design already samples the domain reset
   * - H7
     - While ``test_mode`` is 1 each reset input drives its domain reset
       directly, but the shift constraints hold both inputs at 1 and the
       functional constraints hold ``test_mode`` at 0, so no mode times the
       reset inputs through the bypass.
     - medium
     - Both reset inputs are held at 1 through scan shift and capture, so
       test patterns never drive them (interface, section 4). The bypass keeps
       the synchronizer flops, which are on no chain, from resetting a domain
       during capture.
     - shift constraints, case analysis on both reset inputs
     - none, since the fix is in the interface
   * - H8
     - Twelve tenants of one bank eligible and kept backlogged by enqueues
       get 0.700 grants per cycle at 512 tenants, against one per cycle.
     - high
     - None. A bank starts one operation per cycle, and its sweep and
       enqueues take slots that its grants would need. The miss is listed
       (section 12.2).
     - ``workload``, one-bank phases
     - none

The testbench runs named above are selected with ``+test=NAME``.

2. Faults
=========

2.1 Faults planted
------------------

Every high and medium finding whose fix can be taken out again has a fault. Its
patch in ``tests/cases/faults/`` restores the failing case of the finding and leaves
the design otherwise working, and its entry in ``signoff/faults.toml`` names
the run that must then fail. ``signoff run --only faults`` plants each fault in
a copy of the project and runs that one item, which must pass on a clean copy
and fail on the faulted one. The faults and the runs that they fail are listed
below.

=====  ==============================  ================================================  ==================
ID     Fault                           Patch                                             Fails
=====  ==============================  ================================================  ==================
O1     ``o1_p1_winner_mask``           P1 masks no winner                                ``review_pick``
O2     ``o2_surplus_visit``            a visit spends the deficit alone, and the sweep   ``review_share``
                                       refills it by ``weight << shift``
O3     ``o3_field_write_merge``        a field write merges into the word as read,       ``review_share``
                                       without forwarding
O4     ``o4_queue_depth``              5 queue entries, one fewer than one pick per      ``workload``
                                       cycle needs
O5     ``o5_backlog_saturation``       saturation at 2^20 - 1, with no error or count    ``limits``
L1     ``l1_gate_reset``               no reset term in the clock-gate enable            ``reset_core``
L1     ``l1_gate_reset_four_state``    the same patch                                    four-state reset
                                                                                         check
L2     ``l2_register_reset``           held request flops reset, no register-domain      ``reset_reg``
                                       reset in the core, no wait for the acknowledge
                                       to fall
L3     ``l3_reset_capture``            plain three-flop synchronizer, ports not gated    ``reset_core``
L4     ``l4_sweep_turn``               the sweep and the other requesters take turns     ``latency``
L5     ``l5_unbalanced_branches``      no delay buffers in the repair stage, so the      skew check on the
                                       gated branches and taps keep the balance of the   repaired design
                                       clock-tree stage on estimated wires
B1     ``b1_centre_region``            centre region a third of the core                 floorplan check,
                                                                                         regions
R1     ``r1_bank_hold``                bank hold tied low                                ``review_hazards``
R2     ``r2_reset_output_flop``        domain reset taken from the second capture flop   ``reset_core``
R3     ``r3_zero_grant``               surplus grant whenever backlog is left            ``review_hazards``
B3     ``b3_trunk_layers``             trunk nets routed on the signal layers, guides    clock-layer report
                                       left where the global router put them             on the guides
B5     ``b5_one_stage_pick``           P1 registers made wires, so the pick takes one    pick stage timing
                                       cycle from the bitmaps to the winner register     check
R4     ``r4_pair_gap``                 12 um of rows between the halos of a pair         floorplan check,
                                                                                         macros
H1     ``h1_read_data_reset_term``     reset term back in the gate of the held read      ``reset_core``
                                       data
H2     ``h2_handshake_core_reset``     access state and acknowledge cleared by the       ``reset_core``
                                       core reset alone
H3     ``h3_pick_group_end``           no move to the next group after a winner at       ``pick_order``
                                       index 31
=====  ==============================  ================================================  ==================

``b1_centre_region`` patches the flow settings, reruns the floorplan stage and
fails the region density check of ``scripts/check_floorplan.py``. Its clean
copy is checked on the flow's own floorplan, so the flow must have built that
first.

``b5_one_stage_pick`` is caught by the pick stage timing check, which
synthesizes ``pick_tree`` alone at 1,024 tenants onto RVT cells at the slow
corner and times it with the budget of the specification, section 15, with
an ideal clock and no wires. It measures logic depth only, and wires are left
to placed timing. The two-stage pick meets the budget with +124.9 ps of slack
in its worst stage (``make check-pick-timing`` at commit 428e235), and the one-stage pick of the fault misses it by 275.9 ps
(runs/review_faults.rst).

``b3_trunk_layers`` reruns the global-route stage from the built clock tree
and fails the clock-layer report read on the route guides, which the
detailed router follows. The report on the routed wires is not used for this
fault, because the detailed routes of the clean design still leave short
runs below M6 beside via stacks (signoff/pending).

``l5_unbalanced_branches`` reruns the repair stage from the routed design with
its delay buffers taken out and one repair pass, and fails the skew check on
the repaired design. It leaves the balance of the clock-tree stage in, which
works on estimated wires, and takes out the second balance, on extracted
wires, on which the routed figures rest. By hand at commit 99be37c, from the
routed stage of the second full pass, the faulted sinks lay 113.7 ps apart,
over the 80 ps limit (runs/review_faults.rst).
The clean design of the same stage passes that check with 66.2 ps of skew
and 343.2 ps of insertion (run G of runs/repair_repeat.rst, commit ab7adda).

``r4_pair_gap`` patches the flow settings, reruns the stages from the
floorplan to the taps and fails the pair-gap bar of
``scripts/check_floorplan.py``, which is fixed at the specification's 14 um of
rows plus the halos rather than taken from the flow setting. The tap check
passes on the faulted floorplan, because the flow uses the tap cell as the
end cap of every row segment, so each segment holds a tap at both ends.

A fault is caught by one run, while a finding may name more. The surplus-only
tenants of ``latency`` are not slowed by ``o2_surplus_visit``, because the
short epoch of that run refills their deficit before each enqueue. The
workload run needs 6 queue entries, and depths of 6 and 7 still give a grant
rate of 1.0 with ``grant_ready`` always high. The two entries above 6 serve
stalls of ``grant_ready``, which that run does not apply, so
``o4_queue_depth`` cuts the queue below 6. ``l2_register_reset`` takes out the
three parts of the L2 fix together.

Two runs contain a step for their fault. ``reset_reg`` ends with a tenant read
that the init sweep holds in the core after a short core reset, cut by a
register reset, so that the next request reaches the core while the old one
is still there. ``latency`` ends with pairs of idle tenants of one bank,
enqueued at consecutive edges, and holds every first grant of a pair to the
11 cycles of the specification, section 12.1. A lost arbitration slot costs
one cycle, which the bound of 13 would not show.
