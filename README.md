# Ivory-SCH

Ivory-SCH is the transmit bandwidth-guarantee scheduler of one port of a dual-port 400 Gb/s NIC.
It takes enqueues of byte counts from the host queue manager, keeps each tenant's backlog,
guaranteed credit and surplus deficit in eight 128 x 64 SRAM banks, and issues up to one grant per
`clk_core` cycle to the DMA descriptor fetch engine. Guaranteed picks win over surplus picks, and
surplus bandwidth is shared by weighted round robin on deficit. The block is closed flat as
`ivory_sch` on ASAP7 at 800 MHz under the long-life derates.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst and the integration notes are doc/integration.rst.

![Final layout of run N: cells by unit, SRAM macros, regions and clock trunk](runs/layout_run_n.png)

The picture, drawn by flow/layout_image.py from the final database of run N
(runs/repair_layout.rst, section 4), shows the placed cells coloured by unit, the eight
SRAM macros in pairs flush with the north and south edges of the outer
regions, the region outlines, and the clock trunk wires on M6 and M7. The
ingress and the grant queue sit in strips of their own at the west and east
edges, bank logic in the channels and in front of the pin edges, and the
bitmaps, pick trees and replenish in the centre. The routed view and the
congestion map of the same run are runs/run_n_route.png and
runs/run_n_congestion.png.

## Status

The design is not signed off (SIGNOFF OPEN), and release 1.0 has not been made: the grant
rate with all eligible tenants in one bank misses its limit (0.700 against 1.0,
signoff/pending), so `signoff run --release` cannot pass, the clock trunks
leave M6 and M7 on 102 of 282 nets (pending), and clock pins exceed the SDC's
clock transition limit (Known issues).

Run N lays out the RTL of commit 428e235, with the three repairs of the
register handshake and the pick (doc/design_review.rst, H1 to H3), from an
empty build folder. On commit 6462917, `make views-update` and `make signoff
THREADS=12 SIGNOFF_ARGS=--record` ran its repair and finishing stages, the
hand-off views and the sign-off. The repair stage ended at +9.7 ps of setup at SS and +7.7 ps of hold
at FF, with 0 routing violations after each of its three passes. Every
sign-off group passed except the goals, which are open on the pending grant
rate, and the faults, which stopped three new fault patches in error because
their first lines did not call them deliberate test bugs, so the verdict was
SIGNOFF FAIL. Commit 28795fb adds those lines and the views of run N, and
`signoff run signoff/ivory_sch.toml -j 12 --record` on that commit and the same
build gave SIGNOFF OPEN: 29 groups passed, the faults 25 of 25, and only the
goals are open, on the pending grant rate.

The SDC limits the transition on clock paths to 60 ps in both modes. The
sign-off command installed here judges that limit only at the register clock
pins at TT (51.0 ps in run N), and run N's layout breaks it elsewhere on the
clock networks (Known issues). The flow of this commit sizes the clock drivers
against that limit in the tree stage (36 ps at the pins of clock buffers and
gates, 48 ps at the sinks, on estimated wires) and resizes them in the repair
stage, and scripts/clock_transition.tcl reads every pin of both clock
networks in each mode at each corner. Run S, the first finished layout of
this flow (runs/clock_transition.rst, section 7), reads no clock pin over
60 ps in either mode at SS, TT or FF (56.8 ps at most, at SS), with 57.9 ps
of skew and 333.3 ps of insertion. Run S is not signed off: its repair stage
ended at -10.5 ps of setup at SS (third pipeline stage of bank 1) with 11
data pins over the 120 ps transition limit at SS (144.5 ps at most, in the
pick unit), and its first repair pass was routed in a session of its own
and the stage resumed by hand. `signoff run` without the faults group on
run S (flow of commit 4669ad4) gave SIGNOFF FAIL: 26 groups passed, slack
and electrical failed on those two misses, and the goals are open on the
pending grant rate. `make signoff-checks` on run S passed every own check
and failure case except the clock-layer rule (115 of 293 trunk nets leave M6
and M7, pending).

The project's own checks of the finished design in the same `make signoff`
all passed except the clock-layer rule (pending): scan flush, the four-state
reset check on the RTL and both netlists, SLVT share, clock skew and
insertion, the route guides of the clock trunks, pick-stage timing, tied
gates, the equivalence proofs, the floorplan check, the timing models of the
views, and the failure case of each.

Open: the grant rate with the eligible tenants in one bank (pending), the
clock-layer rule (pending), the clock transition at every clock pin in a
signed-off layout (Known issues), setup and data transition in the layout of
the current flow (run S), a signed-off layout of the current flow, release
1.0 with its `--release` verdict, the cell count (66% over the first
estimate at 512 tenants), and the items of Known weaknesses.

The layout and sign-off figures below come from run N (RTL of commit 428e235,
flow of commit 6462917), except where a row names run S (flow of commit
4669ad4); the bench figures come from the commit named in their row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Grant rate with at least eight eligible tenants, lowest of the workload and one-bank runs | 1.0 | 0.700 (workload 1.0), pending | bench, commit 6a36666; sign-off goals, run N |
| Enqueue to first grant, idle tenant | at most 13 cycles | 11 cycles | sign-off bench, run N |
| Bench runs | all pass | 16 of 16 items | bench, commit 6a36666; sign-off bench, run N |
| Coverage of lines and branches | 90% | 97.2% of lines, 96.5% of branches | coverage, commit 6a36666; sign-off coverage, run N |
| Mutants, all / control | 26 of 30, 14 of 20 | 100%, 100% | mutants, commit 6a36666; sign-off mutants, run N |
| Mutants, second draw (`--seed 2`), all / control | n/a | 29 of 30, 20 of 20; the survivor proved equivalent | `signoff run --only mutants --seed 2` with the tests of commit 6af9228; tests/proofs/run.py |
| Gates whose inputs are all tied | none | 0 in the synthesized and final netlists | scripts/tied_gates.py, run N |
| Review fixes removed one at a time | each caught | 25 of 25 caught | sign-off faults, run N, commit 28795fb |
| Setup, func, SS / TT / FF | 0 ps | +9.7 / +259.5 / +325.2 ps | sign-off slack, run N |
| Hold, func, SS / TT / FF | 0 ps | +20.2 / +14.5 / +7.7 ps | sign-off slack, run N |
| Setup, shift, SS / TT / FF | 0 ps | +1,015.3 / +1,101.6 / +1,140.4 ps | sign-off slack, run N |
| Hold, shift, SS / TT / FF | 0 ps | +20.2 / +14.5 / +7.7 ps | sign-off slack, run N |
| Data transition | 120 ps | no pin over at SS, TT or FF (worst 107.7 ps) | sign-off electrical, run N |
| Ports behind a buffer | every port | pass | sign-off electrical, run N |
| Clock transition at register clock pins (TT), port skew (func, SS, `clk_core`) | 60 ps, 62.5 ps | 51.0 ps, 15.0 ps | sign-off clocks, run N |
| Clock transition at every pin of both clock networks, func and shift, pins over at SS / TT / FF | 60 ps | run N: 108 / 19 / 9 (89.7 ps at SS); run S: 0 / 0 / 0 of 7,831 (56.8 / 52.0 / 51.5 ps) | run N: report on commit 9bf6360 (Known issues); run S: scripts/clock_transition.tcl, flow of commit 4669ad4 |
| Run S: setup / hold, func, SS / FF | 0 ps | -10.5 ps (11 endpoints, bank 1 third stage) / +5.7 ps | sign-off slack, run S, without the faults group |
| Run S: data transition, SS | 120 ps | 11 pins over, 144.5 ps at most (`u_pick/_06754_/A2`) | sign-off electrical, run S |
| Run S: clock skew / insertion at every sink, SS | 80 ps / 350 ps | 57.9 ps / 333.3 ps | scripts/clock_skew.tcl, extracted, run S |
| Clock skew at every sink, SRAM pins included, SS | 80 ps | 54.7 ps | scripts/clock_skew.tcl, extracted, run N |
| Clock insertion at every sink, SS | 350 ps | 337.0 ps | scripts/clock_skew.tcl, extracted, run N |
| Clock trunks on M6 and M7, routed | no length below M6 | 102 of 282 trunk nets of both clocks leave M6 and M7 (0.94 um median, 6.75 um at most), pending | scripts/clock_layers.tcl, run N |
| Clock trunks on M6 and M7, route guides | no run below M6 | 252 of 252 pass | scripts/clock_layers.tcl, guides, run N |
| Static IR drop, VDD / VSS | 2% | 1.195% / 0.994% | sign-off ir, run N |
| SLVT share | at most 35% | 26.0% of instances | scripts/slvt_share.py, run N |
| Routing | no violation | pass, 0 violations after the detailed route and each repair pass | sign-off routing, run N |
| DRC | clean | pass | sign-off drc, run N |
| LVS | clean | pass | sign-off lvs, run N |
| Scan chains | 8 + 1, within one flop | 747 (x4), 746 (x4), 85; flush passes | scripts/scan_flush, run N |
| No unknown control output after reset | none | RTL, synthesized and final netlists pass | scripts/reset_xcheck, run N |
| Pick stage logic depth, RVT, slow corner | within the cycle budget | +124.9 ps at 1,024 tenants | scripts/pick_timing, run N |
| Timing models against the block | within 1.0 ps | 228 of 228 items at SS and at FF (largest -0.35 ps) | make views-check, run N |
| Cells, 1,024 tenants, synthesized | plan about 49,000 | 88,595 | runs/synth_tenants.rst |
| Cells, 512 tenants (built), synthesized | plan about 49,000 | 67,902 | sign-off size, run N |
| Cells, placed and repaired | plan about 49,000 | 81,115 | sign-off placement figures, run N |
| Die area, aspect ratio | 20,612 to 20,613 um2, 1.99 to 2.01 | 20,612.6 um2, 2.0 | sign-off goals, run N |
| Utilization, repaired | n/a | 61.81% | repair stage, run N |
| Power at the workload | n/a | 57.42 mW | sign-off power, run N |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF OPEN, 29 groups passed, goals open on the pending grant rate | run N, commit 28795fb |

The last SIGNOFF PASS was run G of runs/repair_repeat.rst (29 groups
passed), a repair stage rerun on the routed stage of an older commit, before
the grant rate in one bank was measured and listed as pending.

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

## Known issues

The following items break the SDC's limit on clock paths (60 ps at every
clock pin) in the layout of commit 9bf6360, which is run N's, as reported by
a sign-off command newer than the one installed here. The installed command
does not judge them, and the project's own check scripts/clock_transition.tcl
was written after run N's build was gone, so it has not read that layout.

| Item | Figure, run N | Figure, run S (own check) |
|---|---|---|
| ivory_sch:electrical:slew/func/SS | 108 pins over; worst clk_core_sram_0/Y 89.73 ps, clk_core_sram_6/Y 89.52 ps | 0 over; worst 56.8 ps |
| ivory_sch:electrical:slew/func/TT | 19 pins over; worst clkbuf_3_6__f_u_bitmap/g_group[5].group_clock/A 73.66 ps | 0 over; worst 52.0 ps |
| ivory_sch:electrical:slew/func/FF | 9 pins over; worst clkbuf_3_6__f_u_bitmap/g_group[5].group_clock/A 72.19 ps | 0 over; worst 51.5 ps |
| ivory_sch:electrical:slew/shift/SS | 108 pins over; worst clk_core_sram_0/Y 89.73 ps | 0 over; worst 56.8 ps |
| ivory_sch:electrical, two further items | not named in the report | not known |

Run S, the layout of the current flow, meets the limit at every clock pin
in both modes at SS, TT and FF by the own check, but it misses setup by
10.5 ps and the data transition limit at 11 pins, so it is not signed off,
and the items above stay listed until a layout that meets them is.

## Known weaknesses

- Clock trunk layers fail the specification's rule: 102 of 282 trunk nets of both clocks in
  run N (0.94 um median, 6.75 um at most), 115 of 293 in run S, 139 of 341 in run L. The guides of both clocks
  are lifted to M6 and M7, and all 252 pass on the global-route stage of run N, but the
  detailed router leaves the lifted guides for short runs on lower layers even with no other
  net routed (79 of 247 trunk nets in an earlier trial). Three attempts: lifted guides (the
  flow since the second full pass); the failing nets routed again with the routing range M6
  to M7, which stops with DRT-0255; and the trunks routed first, alone, with M2 to M5
  blocked outside a window at each pin, which left 37 of 245 failing on the trunks alone and
  slowed the signal route after it about 37 times, so it was taken out again
  (runs/trunk_route.rst).
- Setup closure rests on the route and on the repair stage's second pass. With the same flow
  inputs, the repair stage ended at +10.1 ps in run L and at -16.4 ps in run M, and at
  +9.7 ps in run N on the repaired RTL, each limited by the third pipeline stage of a bank
  (rate-class index through the replenish unit and back to `b3_guar`). In run N the first
  pass read -24.2 ps on extracted wires and the second +9.5 ps. The repair sees the nets
  that it changes without wires, and it cannot buffer the rate-class index nets
  (RSZ-0075), so a pass can read some 35 ps better than its extracted result
  (runs/repair_layout.rst, section 4). Run S ended at -10.5 ps on the same path in bank 1,
  after -43.9 ps on the routed stage and -119.9 ps and -48.4 ps after its first two passes.
- The views in views/ come from run N's final database and pass `[[rebuilt]]` on the machine
  that built them. A run on another machine builds different ones (probe D of
  runs/clean_run.rst), so after a machine change `make views-update` must be run again.
- A repair pass's route can stop on a scan-enable pin without access point (DRT-1231):
  `u_reg_block/g_counter[0].count[13]` in run L, `u_replenish/g_class[23].entry[13]` in the
  first pass of runs R and S, although no cell next to it was new or moved in run S. A
  second route in the same session starts from the stopped route's results (5,306
  violations left in run R), so flow/eco_run.sh routes that pass in a session of its own
  with the nets of the pin's cell unrouted, which routed run S's pass to 0 violations. The
  cause of the missing access point was not found, the wrapper has not yet run a whole
  repair stage in one `make` (run S's stage was resumed by hand after that step), and a
  fault case that runs flow/eco.tcl alone keeps the same-session route.
- Run S left 11 data pins over the 120 ps transition limit at SS (144.5 ps at most, at
  `u_pick/_06754_/A2`), which its repair passes did not buffer.
- The routed stage reads -18.2 ps of setup and -0.2 ps of hold before the repair stage in
  run N, -30.2 ps and -22.6 ps in run L and -23.6 ps and -4.9 ps in run G.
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
  reruns the global-route stage, the L5 fault one pass of the repair stage on eight threads
  and the R4 fault the floorplan stages. The whole group took 4,280 s in the second sign-off
  run of run N, within the doubled time-outs.
- Sign-off's DRC ran on 47 of the die's 231 windows, as the tool draws them. The other windows
  have not been checked.
- The repair stage sees the nets that it changes without wires, and `repair_design` judges a
  repair with its own wire estimate. It therefore runs three passes and buffers, by its own
  rule, the loads that the timer reads over the limit on extracted wires
  (runs/repair_repeat.rst).
- The RTL carries the 10-bit tenant numbers of 1,024 tenants. At 512 tenants the top bit is
  0, and synthesis now propagates that constant across the units (62 gates with tied inputs
  alone before); `scripts/tied_gates.py` checks the synthesized and final netlists.
- The integration notes give the figures of the run that they name.
- Insertion at SS is 337.0 ps against the 350 ps limit in run N (345.4 ps in run L). The
  trim of the balance buffers gained it (run H5 read 351.0 ps).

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
both netlists, SLVT share, clock skew and insertion at every sink, the clock transition at
every pin of both clock networks in each mode and at each corner, the clock-layer report on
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
