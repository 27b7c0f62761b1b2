# Ivory-SCH

Ivory-SCH is the transmit bandwidth-guarantee scheduler of one port of a dual-port 400 Gb/s NIC.
It takes enqueues of byte counts from the host queue manager, keeps each tenant's backlog,
guaranteed credit and surplus deficit in eight 128 x 64 SRAM banks, and issues up to one grant per
`clk_core` cycle to the DMA descriptor fetch engine. Guaranteed picks win over surplus picks, and
surplus bandwidth is shared by weighted round robin on deficit. The block is closed flat as
`ivory_sch` on ASAP7 at 800 MHz under the long-life derates.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst and the integration notes are doc/integration.rst.

![Final layout of run G: cells by unit, SRAM macros, regions and clock trunk](runs/layout_run_g.png)

The picture, drawn by flow/layout_image.py from the final database of run G
(runs/repair_repeat.rst), shows the placed cells coloured by unit, the eight
SRAM macros in pairs flush with the north and south edges of the outer
regions, the region outlines, and the clock trunk wires on M6 and M7. The
ingress and the grant queue sit in strips of their own at the west and east
edges, bank logic in the channels and in front of the pin edges, and the
bitmaps, pick trees and replenish in the centre. The routed view and the
congestion map of the same run are runs/repair_repeat_route.png and
runs/full_pass_2_congestion.png.

## Status

The design at this commit is not signed off. The last SIGNOFF PASS is run G
of runs/repair_repeat.rst (29 groups passed), a repair stage rerun on the
routed stage of the second full pass, and its figures are given below. No
clean `make signoff` of one commit has passed since (runs/clean_run.rst).
Run H (commit 607b1fd), the first with constants propagated across units in
synthesis, stopped in the repair stage on a pin without access point
(DRT-1231). Run J (commit 4631521), with the clock trunks routed first
through pin windows, was stopped in the detailed-route stage, whose signal
route ran about 37 times slower than without the trunk wires in place; that
trunk route has been taken out again (runs/trunk_route.rst). The repair
stage now keeps a site free beside every cell that a repair pass adds or
resizes. Without it, the first pass on the new netlist left a pin without
access point and 527 violations that no reroute removed; with it, a repeat
of run H's repair stage routed every pass clean (run H5 of
runs/clean_run.rst: run H's stages to the detailed route with this repair
stage, not a clean run). Sign-off on H5 without its faults passed all 27
groups that ran (setup +10.0 ps, hold +8.1 ps, RTL equivalence, DRC, LVS),
and of the project's checks insertion came out 1.0 ps over the 350 ps limit
(skew 78.1 ps) and 133 of 325 trunk nets fail the clock-layer report. The
design as built at this commit has had no full run of one commit.

Open: the clock-layer rule (119 of 292 trunk nets of run G fail once the
`clk_reg` trunk is counted; three attempts recorded), a clean run of one
commit, the cell count (66% over the first estimate at 512 tenants), and the
items of Known weaknesses. The RTL is frozen at commit 842c881 (section RTL
freeze below).

The figures below come from run G: stages up to detailed routing built at
commit 253d821 (the second full pass, runs/full_pass_2.rst), the repair
stage, the finishing stage and the GDS at commit ab7adda, and `signoff run
-j 8 --record` and the project's checks at 6db16a4, unless another run is
named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Grant rate with at least eight eligible tenants | 1.0 | 1.0 | sign-off bench |
| Enqueue to first grant, idle tenant | at most 13 cycles | 11 cycles | sign-off bench |
| Bench runs | all pass | 15 of 15 items | sign-off bench |
| Coverage of lines and branches | 90% | 98.0% of lines, 97.0% of branches | sign-off coverage |
| Mutants, all / control | 26 of 30, 14 of 20 | 100%, 100% | sign-off mutants |
| Mutants, second draw (`--seed 2`), all / control | n/a | 29 of 30, 20 of 20; the survivor proved equivalent | `signoff run --only mutants --seed 2` with the tests of commit 6af9228; tests/proofs/run.py |
| Gates whose inputs are all tied | none | 0 in the synthesized netlist of run H (67,684 cells, 9 scan-output placeholders) | scripts/tied_gates.py |
| Review fixes removed one at a time | each caught | 19 of 19 faults | sign-off faults, doc/design_review.rst |
| Setup, func, SS / TT / FF | 0 ps | +3.7 / +221.4 / +289.5 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +26.3 / +18.0 / +7.7 ps | sign-off slack |
| Setup, shift, SS / TT / FF | 0 ps | +981.6 / +1,074.8 / +1,116.9 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +26.3 / +18.0 / +7.7 ps | sign-off slack |
| Data transition | 120 ps | no pin over at SS, TT or FF | sign-off electrical |
| Ports behind a buffer | every port | pass | sign-off electrical |
| Clock transition, port skew | as limited | pass | sign-off clocks |
| Clock skew at every sink, SRAM pins included | 80 ps | 66.2 ps | scripts/clock_skew.tcl, extracted |
| Clock insertion at every sink | 350 ps | 343.2 ps | scripts/clock_skew.tcl, extracted |
| Clock trunks on M6 and M7, routed | no length below M6 | 116 of 286 `clk_core` trunk nets leave M6 and M7; 119 of 292 with `clk_reg` | scripts/clock_layers.tcl |
| Clock trunks on M6 and M7, route guides | no run below M6 | 247 of 247 pass | scripts/clock_layers.tcl, guides |
| Static IR drop, VDD / VSS | 2% | 1.196% / 0.994% | sign-off ir |
| SLVT share | at most 35% | 25.5% of instances | scripts/slvt_share.py |
| Routing | no violation | pass, 0 violations after the detailed route and each repair pass | sign-off routing |
| DRC | clean | pass | sign-off drc |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 8 + 1, within one flop | 747 (x4), 746 (x4), 85; flush passes | scripts/scan_flush |
| No unknown control output after reset | none | RTL, synthesized and final netlists pass | scripts/reset_xcheck |
| Pick stage logic depth, RVT, slow corner | within the cycle budget | +132.6 ps at 1,024 tenants | scripts/pick_timing, runs/review_faults.rst |
| Cells, 1,024 tenants, synthesized | plan about 49,000 | 88,595 | runs/synth_tenants.rst |
| Cells, 512 tenants (built), synthesized | plan about 49,000 | 67,574 | sign-off size |
| Cells, placed / routed and repaired | plan about 49,000 | 74,219 / 81,280 | stage reports |
| Starting utilization | 52% | 51.7% | floorplan stage |
| Region density placed (west, centre, east) | at most 60% at start | 58.3%, 55.0%, 58.9% | placement stage, runs/full_pass_2.rst |
| Utilization, repaired | n/a | 61.71% | repair stage |
| Power at the workload | n/a | 57.45 mW | sign-off power |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 groups passed | runs/repair_repeat.rst |

In run G, closed were the specification, the interface, the review table
with a fault for every high and medium finding (19 of 19 caught), the
reference model, the RTL, the bench, coverage and mutants, constraints for
both modes, synthesis, the floorplan, placement, the clock trunk and tree,
routing without violation, the GDS, and every group of `signoff run`. Of the
project's checks, clock skew and insertion, SLVT share, the scan flush, the
four-state reset check on every netlist, the trunk guides, the pick timing
and the floorplan passed there. Since run G, synthesis leaves no gate whose
inputs are all tied (check on the synthesized and final netlists), the
silent mutants of the second draw are proved equivalent in `make test`, and
`make views` builds the hand-off views.

## RTL freeze

The RTL in rtl/ is frozen as it stands at commit 842c881. The last change before the freeze
(runs/cts_balance.rst) lets the ingress decide its own acknowledge, because the path through
the far bank missed setup by 111.8 ps after global routing. Later RTL changes need a reason from
a report, a review or a failing test.

The die outline follows from the 52% starting utilization of the frozen netlist, as the
floorplan stage derives it:

| Figure | Value |
|---|---|
| die_area_um2 | 20,612.6 |
| Die width | 203.04 um |
| Die height | 101.52 um |
| Core | 198.72 x 97.20 um, 2.16 um margin |

## Known weaknesses

- Clock trunk layers fail the specification's rule. In run G, 116 of 286 `clk_core` trunk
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
- No full `make signoff` of one commit has passed since the routed stage of run G was built.
  Run H stopped in the repair stage on DRT-1231. Routing again after it stalled at the same
  527 violations, which clustered round the cells that the pass had changed. The repair stage
  now pads new and resized cells by a site on each side, which routed every pass clean in a
  repeat of the stage (run H5). That repeat leaves insertion 1.0 ps over the limit, with 74
  delay buffers from the clock balance where run G had 39 (runs/clean_run.rst).
- The routed stage of the netlist with constants propagated reads -41.2 ps of setup before
  the repair stage, against -23.6 ps in run G, and the clock balance places 74 delay buffers
  against 39.
- A bank hold can cost a pick slot while eight or more tenants are eligible (specification,
  section 12.2), so the grant rate of 1.0 is measured on the workload, not guaranteed in
  every cycle.
- The second mutant draw (`--seed 2`) now catches 29 of 30 and 20 of 20. The survivor, the
  clock gate of counter 4 with its test pin inverted, changes no output, which
  tests/proofs/run.py proves; it also proves the bank init-guard mutant, which the sign-off's
  own proof decides only on some runs.
- The faults run is not part of `make test`. It runs in `make signoff`, where the B3 fault
  reruns the global-route stage, the L5 fault the repair stage (about 40 minutes on four
  threads) and the R4 fault the floorplan stages.
- Sign-off's DRC ran on 47 of the die's 231 windows, as the tool draws them. The other windows
  have not been checked.
- The repair stage sees the nets that it changes without wires, and `repair_design` judges a
  repair with its own wire estimate. It therefore runs three passes and buffers, by its own
  rule, the loads that the timer reads over the limit on extracted wires
  (runs/repair_repeat.rst).
- The RTL carries the 10-bit tenant numbers of 1,024 tenants. At 512 tenants the top bit is
  0, and synthesis now propagates that constant across the units (62 gates with tied inputs
  alone before); `scripts/tied_gates.py` checks the synthesized and final netlists.
- The hand-off views in views/ were built from run G's final database and the integration
  notes give run G's figures. `make signoff` builds the views and checks the timing models,
  but the committed copies are not held equal to the rebuilt ones until they are refreshed
  from a signed-off build.
- The repair stage's clock balance leaves the west tap and the west register tree root
  undelayed, since the west SRAM clock pins below them are near the insertion goal.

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
