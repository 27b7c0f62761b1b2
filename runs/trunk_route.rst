==============================================
Clock trunks routed first, through pin windows
==============================================

1. Cause
========

The specification's rule (section 14) keeps every clock net that drives a
buffer, an inverter or a clock gate on M6 and M7, with via stacks at its
pins. On run G (runs/repair_repeat.rst) 116 of 286 ``clk_core`` trunk nets
failed the clock-layer report on the routed wires, and 88 of 247 already on
the routed stage before the repair stage. Two tries had not closed it:
lifting the guides to M6 and M7 (the flow since the second full pass), and
routing the failing nets again alone with the routing range M6 to M7
(DRT-0255).

The failing nets of run G fall into two groups, read from their pins:

==================================================  =====  ================
Kind                                                Nets   Pin span (um)
==================================================  =====  ================
Two pins: delay buffer to clock gate or buffer      22     0.8 to 2.2
Two pins: clock gate to the root of its tree        14     0.8 to 1.6
Two pins: buffer to buffer                          6      1.1 to 5.9
Three to 13 pins, most wire on M6 and M7            74     5 to 87
==================================================  =====  ================

Pins in the same or neighbouring routing cells (0.57 um) do not explain the
failures: 30 failing and 116 passing nets have such a pair. Among nets of two
pins, 97 of 104 under 1 um apart pass, and 24 of 30 between 1 and 2 um fail.
The guides of those nets hold only M6 and M7 between the pin cells, so the
detailed router leaves its guides for a short run on M2 or M3 rather than
climb to M6.

2. Trials
=========

Each trial below ran the detailed router on the trunk nets alone, with the
guides of every other net held back, on four threads. The count is the
clock-layer report on the result. Trials 1 to 3 used the global-route stage
of run G (``clk_core`` only, 247 trunk nets), 4 and 5 that of the clean run
at commit 607b1fd (run H, 245 trunk nets).

=====  ============================================================  ==========  ==============
Trial  Trunk route                                                   Violations  Nets failing
=====  ============================================================  ==========  ==============
--     routing range M6 to M7, ``-via_access_layer`` M5 or M6         n/a         DRT-0255, stops
1      all layers, lifted guides                                      0           79 of 247
2      M2 to M5 blocked outside a window of 0.35 um at every pin      0           38 of 247
3      as 2, windows of two pins of one net narrowed to keep a        19          28 of 247
       0.12 um gap, at least 0.10 um wide
4      as 2, only the side facing another pin of the net narrowed     9           37 of 245
5      as 4, sides facing a pin of any trunk net narrowed             1,054       stopped after
                                                                                  four passes
=====  ============================================================  ==========  ==============

With a routing range that starts at M6, the router finds no path from the
M1 pins, also with ``-via_access_layer`` set (``[ERROR DRT-0255] Maze Route
cannot find path of net ... Failed to find a path between pin and source
aps``). Routed alone on all layers, the trunk still takes M2 and M3 between
nearby pins (trial 1), so the detour is the router's choice and not
congestion. Blocking M2 to M5 outside the pin windows halves the count
(trial 2). What remains is wire that runs low from one window into another
where windows touch. Keeping the windows of one net apart helps (trials 3
and 4). Keeping every pair of windows apart leaves the stacks no room
(trial 5).

A trial on the repaired design of run G, with the 50 trunk nets touched by
the repair stage's delay buffers rerouted this way and every other net
routed, logged 754,345 violations in the first pass: the blockages lie over
the signal wires already there. The repair stage therefore routes its
trunk nets as before.

Trial 4 went into the flow for both clocks (``flow/trunk_route.tcl``, called
by ``flow/detail_route.tcl`` before the signal route, commits a98f147 to
4631521).

3. Review
=========

The change had one review from the requirements, the plan and the scripts
(doc/design_review.rst, findings T1 to T5). It found that a net can run low
through another net's window (T1), that a narrowed window under a pair of
M5 straps leaves a stack no room (T2), that the signal route and the repair
stage's routes can move trunk wires again (T3), that the repair stage
cannot block M2 to M5 over a routed design (T4), and that the ``clk_reg``
trunk was outside both the flow's trunk steps and the report (T5): 3 of 6
``clk_reg`` trunk nets of run G fail, which brings run G to 119 of 292.

4. Full run
===========

The clean run of commit 4631521 (run J of runs/clean_run.rst) built the
flow to the detailed-route stage. The trunk route took 251 trunk nets of both
clocks and ended with 7 violations. The signal route after it then reached
10% of its first pass in 22.6 minutes, where the same stage of run H, with
no wire in place, took 36 s::

    trunk route: 251 trunk nets, 1096 pin windows, 45440 blockages on M2 M3 M4 M5
    trunk route: 7 violations, 0 trunk nets left unrouted
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 7 violations.
        elapsed time = 00:22:34, memory = 8729.56 (MB).

At that rate the stage would have taken hours, and the run was stopped. The
router treats a design that already holds wires as an incremental route,
which appears to explain the slowdown, but this was not confirmed. The trunk
route was taken out of the flow again (commit 9f1abea). The clock-layer
report of the routed stage of run J was not reached.

5. Result
=========

The third attempt closes the rule on the trunks routed alone no better than
37 of 245 failing nets, and a flow with it does not finish in a working
day. The rule stays open in signoff/pending. What this attempt leaves for
the next one: routing the trunks in rounds so that touching windows are
never open together (T1), and a signal route that does not slow down when
the trunk wires are in place, for example with the trunk nets held as
special nets during the signal route and returned to ordinary wiring after
it.
