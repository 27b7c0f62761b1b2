# Ivory-SCH

Ivory-SCH is the transmit bandwidth-guarantee scheduler of one port of a dual-port 400 Gb/s NIC.
It takes enqueues of byte counts from the host queue manager, keeps each tenant's backlog,
guaranteed credit and surplus deficit in eight 128 x 64 SRAM banks, and issues up to one grant per
`clk_core` cycle to the DMA descriptor fetch engine. Guaranteed picks win over surplus picks, and
surplus bandwidth is shared by weighted round robin on deficit. The block is closed flat as
`ivory_sch` on ASAP7 at 800 MHz under the long-life derates.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst and the integration notes are doc/integration.rst.

![Placed layout of the 512-tenant netlist](runs/place.png)

The picture shows the repaired and legalized placement of runs/place_edges.rst: eight SRAM
macros in pairs flush with the north and south edges of the outer regions, the ingress and the
grant queue in strips of their own at the west and east edges, bank logic in the 18 um channels
and in front of the pin edges, and the bitmaps and pick trees in the centre.

## Status

The block is not signed off. The flow runs from synthesis through the clock tree and global
routing. The first detailed route did not converge within its session, so there is no GDS and
no run of `signoff run` on a finished design yet. The RTL is frozen at commit 842c881 (section
RTL freeze below).

The figures below come from this commit's RTL and flow unless a run record of an older flow is
named. The bench, coverage and mutant figures are from `signoff run --only
lock,design,bench,coverage,mutants` on this RTL, and `make test` passes on a clean checkout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Grant rate with at least eight eligible tenants | 1.0 | 1.0 | bench `workload` |
| Enqueue to first grant, idle tenant | at most 13 cycles | 11 cycles | bench `latency` |
| Bench runs | all pass | 15 of 15 items | `signoff run --only lock,design,bench` |
| Coverage of lines and branches | 90% | 98.0% of lines, 97.0% of branches | `signoff run --only coverage` |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run --only mutants` |
| Review fixes removed one at a time | each caught | 14 of 14, and the ingress assertion fault | `signoff run --only faults`, doc/design_review.rst |
| Cells, 1,024 tenants, synthesized | plan about 49,000 | 88,595 | runs/synth_tenants.rst |
| Cells, 512 tenants (built), synthesized | plan about 49,000 | 67,582 | synthesis of this RTL |
| Cells, placed and repaired | plan about 49,000 | 74,111 | placement stage of this RTL |
| Cells after the clock tree | plan about 49,000 | 78,747 | clock stages of this RTL |
| Starting utilization | 52% | 51.6% | floorplan stage of this RTL |
| Region density placed (west, centre, east) | at most 60% at start | 57.9%, 54.9%, 58.2% | placement stage of this RTL |
| Setup at SS, 800 MHz, derated, placed | -62 ps or better at this stage | -1.9 ps WNS, -1.9 ps TNS (ideal clocks) | placement stage of this RTL |
| Hold at both corners, placed | clean | +11.5 ps at SS, +0.1 ps at FF (ideal clocks) | placement stage of this RTL |
| Setup at SS after the clock tree | clean | -13.9 ps WNS, -14.3 ps TNS (wires estimated from placement) | runs/cts_balance.rst |
| Hold after the clock tree | clean | +20.5 ps at SS, +3.6 ps at FF | runs/cts_balance.rst |
| Setup at SS after global routing | clean | -66.4 ps WNS, -5,198 ps TNS; hold -8.8 ps at SS, -21.8 ps at FF | runs/cts_balance.rst |
| Global routing overflow | none | 0 | runs/cts_first.rst, runs/cts_balance.rst |
| Detailed routing violations | none | 1,037 after 11 iterations, not converged | runs/route_first.rst (first clock tree) |
| Setup and hold, both modes, signed off | clean | not run | needs a finished design |
| SLVT share | at most 35% | 25.8% of cells (taps and macros excluded) | scripts/slvt_share.py after the clock tree |
| Clock skew, insertion | 80 ps, 350 ps | 86.9 ps skew, 431.3 ps insertion (slow corner, late derates) | scripts/clock_skew.tcl after the clock tree, estimated wires |
| Clock trunks on M6 and M7 | no length below M6 | global routes on M6 and M7 but for pin access; detailed routes not checked | runs/cts_first.rst |
| Static IR drop per rail | 2% | 1.03% VDD, 1.19% VSS (flow estimate at placement); sign-off not run | runs/place_edges.rst |
| Scan chains | 8 + 1, balanced within one flop | 747 (x4), 746 (x4), 85 | global placement stage |
| Constraints and taps (`signoff --early`) | pass | PARTIAL, every item passed | `make test-flow` |
| Floorplan check on the placement | pass | pass, keep-outs included | `make test-flow` |
| Sign-off (`signoff run`) | SIGNOFF PASS | not run | needs a finished design |

What is closed: the specification, the interface, the review table with a fault for each high
and medium finding, the reference model, the full RTL, the bench with both figures met,
coverage, mutants, constraints for both modes, synthesis, the floorplan, macro and pin
placement, taps, the power grid, scan swap and stitching, placement with repair within -62 ps,
the clock trunk and tree with balanced branches, global routing without overflow, and the
routing, finishing and GDS stages as scripts. What is open: setup after global routing, the
insertion delay, detailed routing (it did not converge on the first clock tree, with its
violations in bank 6's logic in the south-east region), GDS, the full sign-off run in both modes
at all corners, `runs/signoff.csv`, and the project's checks that need the finished design (scan
flush and the four-state check on the final netlist, clock skew and layers after routing,
SLVT share, IR drop). The cell count is 38% over the plan at 512 tenants, mainly in the banks and
the rate-class read ports (runs/synth_tenants.rst).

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

- A second mutant draw (`--seed 2`) caught 27 of 30 and 18 of 20 on the RTL before the freeze.
  Two pick-tree survivors show only while a bank hold is raised as a group's second candidate is
  used, where the specification does not fix the pick order. A bitmap survivor needs another
  bank's write in the same group of 32 tenants within three cycles of a pick clear. A clock-gate
  survivor and an init-sweep survivor are probably equivalent, and their proofs did not finish.
- The faults run takes about 11 minutes with four cores and is not part of `make test`. It runs
  in `make signoff`.
- Review findings L5, B3 and B5 and R4 have no fault, for the reasons given in the review table.
- The clock skew and insertion figures are estimates from placement with the platform's clock
  wire values. The insertion delay misses 350 ps in that estimate.
- On a stand-in without a clock tree (runs/route_standin.rst) the routing stages reach a clean
  route and a GDS that passes the sign-off routing and LVS checks, but DRC finds 195 markers on
  the power grid's M5 to M8 via stacks. The router's clock layer range skips clock nets that also
  reach register pins, so the trunk rule is not yet held by the flow, and the scan enable drives
  6,159 loads through one buffer.
- The first detailed route stalled at about 1,000 violations, most of them on nets of bank 6 in
  the south-east region, whose front rows and channel hold 70 to 87% cell area in 10 um bins.

## Test command

    make test

`make test` runs the reference model's tests, `signoff run signoff/ivory_sch.toml --only
lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run
--early` on the placed database, every floorplan check on the legalized placement and the
failure cases of the project's own checks.
CI calls it through `.ci/run`.

    make signoff

`make signoff` builds every result from the checkout, through detailed routing, filler, the
final netlists and the GDS, then runs `signoff run signoff/ivory_sch.toml` (every group, faults
included) and the project's own checks of the finished design with their failure cases: scan
flush, the four-state reset check on the RTL and both netlists, SLVT share, clock skew and
insertion at every sink, the clock-layer report and the floorplan check. It has not yet been run
to its end.

## Tools

The project needs the installed tools below. Nothing is copied from them into the repository.

| Tool | Use |
|---|---|
| `signoff` | sign-off of the block; only SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) | synthesis |
| OpenROAD | the project's own floorplan, power grid, scan, placement, clock, routing and finishing stages |
| Yosys with read_slang | synthesis front end |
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
| tests/ | generator of the directed cases, and the cases and bad inputs in tests/cases/ |
| constraints/ | SDC per mode and the derate script |
| flow/ | synthesis settings and the project's own OpenROAD stages |
| scripts/ | project checks beside the sign-off command |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| runs/ | run table and run records |
| doc/ | specification, interface, review table, integration notes |
