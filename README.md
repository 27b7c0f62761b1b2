# Ivory-SCH

Ivory-SCH is the transmit bandwidth-guarantee scheduler of one port of a dual-port 400 Gb/s NIC.
It takes enqueues of byte counts from the host queue manager, keeps each tenant's backlog,
guaranteed credit and surplus deficit in eight 128 x 64 SRAM banks, and issues up to one grant per
`clk_core` cycle to the DMA descriptor fetch engine. Guaranteed picks win over surplus picks, and
surplus bandwidth is shared by weighted round robin on deficit. The block is closed flat as
`ivory_sch` on ASAP7 at 800 MHz under the long-life derates.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst and the integration notes are doc/integration.rst.

![Final layout of clean run L: cells by unit, SRAM macros, regions and clock trunk](runs/layout_run_l.png)

The picture, drawn by flow/layout_image.py from the final database of clean run L
(runs/clean_run.rst, section 6), shows the placed cells coloured by unit, the eight
SRAM macros in pairs flush with the north and south edges of the outer
regions, the region outlines, and the clock trunk wires on M6 and M7. The
ingress and the grant queue sit in strips of their own at the west and east
edges, bank logic in the channels and in front of the pin edges, and the
bitmaps, pick trees and replenish in the centre. The routed view and the
congestion map of the same run are runs/run_l_route.png and
runs/run_l_congestion.png.

## Status

The design is not signed off, and release 1.0 has not been made.

The RTL has three repairs since the last layout (section RTL freeze below,
doc/design_review.rst, H1 to H3): register reads and writes that meet a core
reset now end in exactly one of the two outcomes of the interface, section 6,
and the pick no longer passes over a tenant after a winner at the end of its
group. Each repair has a bench run that failed before it and passes after it,
and a fault that takes it out again. The reset inputs must now be held at 1
through scan shift and capture (interface, section 4). The grant rate with all
eligible tenants in one bank is measured and listed as a miss: 0.700 at 512
tenants against the limit of 1.0 (signoff/pending). On commit 6a36666 the
bench passes 16 of 16 items, coverage is 97.2% of lines and 96.5% of branches,
and the mutants of the first draw are all caught
(`signoff run --only lock,design,bench,coverage,mutants`).

Run N lays out the repaired RTL (commit 428e235) from an empty build folder on
the machine that replaced run M's (runs/repair_layout.rst). Global routing
ended with +4.0 ps of setup at SS, -1.4 ps of hold at FF and no overflow, and
the detailed route with 0 violations and, on extracted wires, -18.2 ps of
setup (TNS -193.2 ps) and -0.2 ps of hold, ahead of runs L and M at the same
stage. The first of the three repair passes routed clean without a pin lacking
an access point and read -24.2 ps of setup and +6.0 ps of hold, and the
stage had not ended at commit time. No sign-off run has been made on the
repaired RTL, so the layout figures in the table below
are still those of clean run L, on the RTL before the repairs, and the
hand-off views in views/ are run L's.

Open: a clean `make signoff` of the repaired RTL, the grant rate with the
eligible tenants in one bank (pending), the clock-layer rule (139 of 341 trunk
nets of run L, pending), setup closure of the banks' third stage on a new
machine (run M), the `[[rebuilt]]` views, release 1.0 with its `--release`
verdict, the cell count (66% over the first estimate at 512 tenants), and the
items of Known weaknesses.

The layout and sign-off figures below come from clean run L at commit 5196dfe, on the RTL before the
repairs; the bench figures come from the commit named in their row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Grant rate with at least eight eligible tenants, lowest of the workload and one-bank runs | 1.0 | 0.700 (workload 1.0), pending | bench, commit 6a36666 |
| Enqueue to first grant, idle tenant | at most 13 cycles | 11 cycles | sign-off bench, run L |
| Bench runs | all pass | 16 of 16 items | bench, commit 6a36666 |
| Coverage of lines and branches | 90% | 97.2% of lines, 96.5% of branches | coverage, commit 6a36666 |
| Mutants, all / control | 26 of 30, 14 of 20 | 100%, 100% | mutants, commit 6a36666 |
| Mutants, second draw (`--seed 2`), all / control | n/a | 29 of 30, 20 of 20; the survivor proved equivalent | `signoff run --only mutants --seed 2` with the tests of commit 6af9228; tests/proofs/run.py |
| Gates whose inputs are all tied | none | 0 in the synthesized and final netlists | scripts/tied_gates.py, run L |
| Review fixes removed one at a time | each caught | 21 of 22 caught, L5 stopped at its time-out; the three new faults H1 to H3 fail their runs | sign-off faults, run L; bench with each patch at f68bab5 |
| Setup, func, SS / TT / FF | 0 ps | +10.1 / +219.2 / +297.4 ps | sign-off slack, run L |
| Hold, func, SS / TT / FF | 0 ps | +19.4 / +13.9 / +8.0 ps | sign-off slack, run L |
| Setup, shift, SS / TT / FF | 0 ps | +1,004.1 / +1,089.6 / +1,128.3 ps | sign-off slack, run L |
| Hold, shift, SS / TT / FF | 0 ps | +19.4 / +13.9 / +8.0 ps | sign-off slack, run L |
| Data transition | 120 ps | no pin over at SS, TT or FF (worst 108 ps) | sign-off electrical, run L |
| Ports behind a buffer | every port | pass | sign-off electrical, run L |
| Clock transition, port skew | 60 ps, 62.5 ps | 44.9 ps, 26.1 ps | sign-off clocks, run L |
| Clock skew at every sink, SRAM pins included, SS | 80 ps | 73.2 ps | scripts/clock_skew.tcl, extracted, run L |
| Clock insertion at every sink, SS | 350 ps | 345.4 ps | scripts/clock_skew.tcl, extracted, run L |
| Clock trunks on M6 and M7, routed | no length below M6 | 139 of 341 trunk nets of both clocks leave M6 and M7 (1.05 um median, 5.52 um at most) | scripts/clock_layers.tcl, run L |
| Clock trunks on M6 and M7, route guides | no run below M6 | 251 of 251 pass | scripts/clock_layers.tcl, guides, run L |
| Static IR drop, VDD / VSS | 2% | 1.195% / 0.994% | sign-off ir, run L |
| SLVT share | at most 35% | 25.7% of instances | scripts/slvt_share.py, run L |
| Routing | no violation | pass, 0 violations after the detailed route and each repair pass | sign-off routing, run L |
| DRC | clean | pass | sign-off drc, run L |
| LVS | clean | pass | sign-off lvs, run L |
| Scan chains | 8 + 1, within one flop | 747 (x2), 746 (x6), 85; flush passes | scripts/scan_flush, run L |
| No unknown control output after reset | none | RTL, synthesized and final netlists pass | scripts/reset_xcheck, run L |
| Pick stage logic depth, RVT, slow corner | within the cycle budget | +124.9 ps at 1,024 tenants | scripts/pick_timing, commit 428e235 |
| Timing models against the block | within 1.0 ps | 228 of 228 items at SS and at FF | make views-check, run L |
| Cells, 1,024 tenants, synthesized | plan about 49,000 | 88,595 | runs/synth_tenants.rst |
| Cells, 512 tenants (built), synthesized | plan about 49,000 | 67,902 | sign-off size, commit 6a36666 |
| Cells, placed and repaired | plan about 49,000 | 80,263 | views netlist, run L |
| Die area, aspect ratio | 20,612 to 20,613 um2, 1.99 to 2.01 | 20,612.6 um2, 2.0 | sign-off goals, run L |
| Utilization, repaired | n/a | 61.41% | repair stage, run L |
| Power at the workload | n/a | 57.47 mW | sign-off power, run L |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL, 28 groups passed, faults in error (L5 time-out) | run L |

The last SIGNOFF PASS was run G of runs/repair_repeat.rst (29 groups
passed), a repair stage rerun on the routed stage of an older commit. Since
run G, synthesis leaves no gate whose inputs are all tied, the silent mutants
of the second draw are proved equivalent in `make test`, `make views` builds
the hand-off views, and the repair stage pads the cells it adds and trims the
clock balance buffers.

## RTL freeze

The RTL in rtl/ was frozen at commit 842c881, and later changes need a reason from a report, a
review or a failing test. Three repairs have been made since, each with a run of the bench that
failed before it (doc/design_review.rst, H1 to H3): the held read data of the register port is
no longer reloaded during a core reset, the core side of the register handshake outlives a core
reset alone so that each access ends exactly once, and the pick searches from the winner plus 1
after a winner at the end of its group. The RTL stands at commit 428e235.

The die outline follows from the 52% starting utilization of the frozen netlist, as the
floorplan stage derives it:

| Figure | Value |
|---|---|
| die_area_um2 | 20,612.6 |
| Die width | 203.04 um |
| Die height | 101.52 um |
| Core | 198.72 x 97.20 um, 2.16 um margin |

## Known weaknesses

- Clock trunk layers fail the specification's rule: 139 of 341 trunk nets of both clocks in
  run L (1.05 um median, 5.52 um at most). In run G, 116 of 286 `clk_core` trunk
  nets kept wire below M6 beyond the via stack allowance (1.1 um at the median, 5.8 um at most),
  and 3 of 6 `clk_reg` trunk nets, which the report left out until the review of the trunk
  route (doc/design_review.rst, T5); the guides of both clocks are now lifted, and all 251
  pass on the global-route stage of run J. The detailed router leaves the lifted guides for
  short runs on M2 and M3 even with no other net routed (79 of 247 trunk nets). Three
  attempts: lifted guides (the flow since the second full pass); the failing nets routed again
  with the routing range M6 to M7, which stops with DRT-0255; and the trunks routed first,
  alone, with M2 to M5 blocked outside a window at each pin, which left 37 of 245 failing on
  the trunks alone and slowed the signal route after it about 37 times, so it was taken out
  again (runs/trunk_route.rst).
- Setup closure rests on the route: with the same flow inputs, run L's repair stage ended at
  +10.1 ps and run M's, on another machine, at -16.4 ps, both limited by the third pipeline
  stage of a bank. The repair stage's fresh route after the pin without access point of its
  first pass decides the outcome; a narrow retry of that pass (probe N) routed clean in 29
  minutes but ended at -24.8 ps (runs/clean_run.rst, section 7.2).
- The hand-off views in views/ come from run L, and a run on another machine builds
  different ones (probe D), so the `[[rebuilt]]` entries hold only for a build on run L's
  machine, which is gone.
- No `make signoff` of one commit has passed since run G. Clean run L (commit 5196dfe) built
  every stage and passed every sign-off group but the faults, whose L5 fault reruns the
  repair stage and was stopped at its 60-minute time-out, because the stage's first pass
  found a pin without access point (`u_reg_block/g_counter[0].count[13]`, pin SE, DRT-1231)
  and routed the whole block afresh. The same pin stopped the first pass of run L's own
  repair stage. The cause of the missing access point after that pass is not found yet, and
  the fresh route is most of the repair stage's 71 minutes in run L.
- The routed stage of the netlist with constants propagated reads -30.2 ps of setup and
  -22.6 ps of hold before the repair stage in run L, against -23.6 ps and -4.9 ps in run G,
  and the clock balance places 90 delay buffers against 39.
- The grant rate misses one grant per cycle when the eligible tenants lie in one bank: 0.700
  at 512 tenants with twelve tenants of one bank kept backlogged by enqueues, and 0.875 with
  no enqueues while measured (0.600 and 0.750 at 1,024 tenants), against 1.0 on the
  workload spread over the banks (specification, section 12.2; signoff/pending). A bank
  starts one operation per cycle, and its sweep and enqueues take the slots that its grants
  would need.
- Power-up and the end of a scan test need both reset inputs low together for 30 ns with
  both clocks running (interface, section 1.4). The four-state reset check reads an unknown
  state as no reset, so it does not show a shorter overlap.
- Both reset inputs must be held at 1 through scan shift and capture, so ATPG cannot test the
  reset paths; no mode times the reset inputs through the test bypass.
- The second mutant draw (`--seed 2`) now catches 29 of 30 and 20 of 20. The survivor, the
  clock gate of counter 4 with its test pin inverted, changes no output, which
  tests/proofs/run.py proves; it also proves the bank init-guard mutant, which the sign-off's
  own proof decides only on some runs.
- The faults run is not part of `make test`. It runs in `make signoff`, where the B3 fault
  reruns the global-route stage, the L5 fault the repair stage (now on eight
  threads, since on four it ran past its 60-minute time-out in run L) and the R4 fault the floorplan stages.
- Sign-off's DRC ran on 47 of the die's 231 windows, as the tool draws them. The other windows
  have not been checked.
- The repair stage sees the nets that it changes without wires, and `repair_design` judges a
  repair with its own wire estimate. It therefore runs three passes and buffers, by its own
  rule, the loads that the timer reads over the limit on extracted wires
  (runs/repair_repeat.rst).
- The RTL carries the 10-bit tenant numbers of 1,024 tenants. At 512 tenants the top bit is
  0, and synthesis now propagates that constant across the units (62 gates with tied inputs
  alone before); `scripts/tied_gates.py` checks the synthesized and final netlists.
- The hand-off views in views/ come from run L's final database and are held equal to the
  rebuilt ones by `[[rebuilt]]`, which no sign-off run has judged yet. The integration notes
  still give run G's figures where they name run G.
- Insertion at SS is 345.4 ps against the 350 ps limit in run L. The trim of the balance
  buffers gained it (run H5 read 351.0 ps), and 4.6 ps is all the margin left.

## Test command

    make -j4 test THREADS=8

`make test` runs the reference model's tests, `signoff run signoff/ivory_sch.toml --only
lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run
--early` on the placed database, every floorplan check on the legalized placement (taps in
every row segment included), the pick-stage timing check, the equivalence proofs of the two
silent mutants and the failure cases of the project's own checks. Under `-j4` the bench runs on
six cores beside the flow on eight.
CI calls it through `.ci/run`.

    make signoff

`make signoff` builds every result from the checkout, through detailed routing, the repair
stage on extracted wires, filler, the final netlists and the GDS, then runs `signoff run
signoff/ivory_sch.toml` (every group, faults included) and the project's own checks of the
finished design with their failure cases: scan flush, the four-state reset check on the RTL and
both netlists, SLVT share, clock skew and insertion at every sink, the clock-layer report on
the routed wires and on the route guides (both clocks), the pick-stage timing check, the
tied-gate check on both netlists, the equivalence proofs, the floorplan check, and the hand-off
views with the check of their timing models. It takes about four hours on eight threads, and
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv.

    make views

`make views` writes the hand-off views of the finished block into build/views/: the GDS, the
final netlist with and without physical-only cells, SPEF at SS, TT and FF, the SDC of each mode,
the abstract LEF, timing models at the derated SS and FF corners, and the clock reports. The
integration notes describe each view.

## Tools

The project needs the installed tools below. Nothing is copied from them into the repository.

| Tool | Use |
|---|---|
| `signoff` | sign-off of the block; only SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) | synthesis |
| OpenROAD | the project's own floorplan, power grid, scan, placement, clock, routing, repair and finishing stages, and wire extraction |
| Yosys with read_slang | synthesis front end, the pick-stage timing check, the tied-gate check and the equivalence proofs |
| OpenSTA (`sta`) | the pick-stage timing check and the timing-model check |
| Verilator, Icarus Verilog | bench, four-state reset check, scan flush |
| KLayout | layout pictures and the GDS |
| Python 3 | model, case generator, project checks |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | behavioural models of the SRAM macro and of two kit cells, for simulation only |
| tb/ | self-checking top-level testbench |
| model/ | Python transaction-level model and its tests |
| tests/ | generator of the directed cases, equivalence proofs of two mutants, and the cases and bad inputs in tests/cases/ |
| constraints/ | SDC per mode and the derate script |
| flow/ | synthesis settings and the project's own OpenROAD stages |
| scripts/ | project checks beside the sign-off command |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | run table and run records |
| views/ | abstract LEF, timing models and clock summary of the block, written by `make views` |
| doc/ | specification, interface, review table, integration notes |
