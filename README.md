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

The picture shows the repaired and legalized placement of runs/place_repair.rst: eight SRAM
macros in pairs flush with the north and south edges of the outer regions, bank logic in the
18 um channels and in front of the pin edges, and the bitmaps and pick trees in the centre.

## Status

The block is not signed off. It has been synthesized, placed and repaired; the clock tree,
routing, GDS and the sign-off run have not been done. The figures below
come from commit 97c25ef and the runs named. The bench, coverage and mutant figures are
from `make test` on a clean checkout (17 min 40 s).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Grant rate with at least eight eligible tenants | 1.0 | 1.0 | bench `workload` (signoff bench) |
| Enqueue to first grant, idle tenant | at most 13 cycles | 11 cycles | bench `latency` (signoff bench) |
| Bench runs | all pass | 11 of 11 | `signoff run --only lock,design,bench` |
| Coverage of lines and branches | 90% | 97.6% of lines, 96.3% of branches | `signoff run --only coverage` |
| Mutants, all / control | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run --only mutants` |
| Cells, 1,024 tenants, synthesized | plan about 49,000 | 88,595 | runs/synth_tenants.rst |
| Cells, 512 tenants (built), synthesized | plan about 49,000 | 67,520 | runs/synth_tenants.rst |
| Cells, 512 tenants, globally placed | plan about 49,000 | 68,084 | runs/place_first.rst |
| Cells, 512 tenants, placed and repaired | plan about 49,000 | 74,183 | runs/place_repair.rst |
| Starting utilization | 52% | 51.7% | runs/place_first.rst |
| Region density at placement start | at most 60% | 50.0%, 50.9%, 54.3% | runs/place_first.rst |
| Region density placed (west, centre, east) | reported | 54.4%, 55.1%, 57.3% | runs/place_repair.rst |
| Setup at SS, 800 MHz, derated, placed | -62 ps or better at this stage | -34.6 ps WNS, -161 ps TNS (ideal clocks) | runs/place_repair.rst |
| Setup at SS, signed off | clean | not run | needs the clock tree and routing |
| Hold at both corners, placed | clean | +11.8 ps at SS, -1.6 ps at FF (ideal clocks) | runs/place_repair.rst |
| SLVT share | at most 35% | 26.9% of placed cells | scripts/slvt_share.py on runs/place_repair.rst |
| Clock skew, insertion | 80 ps, 350 ps | not built | no clock tree yet |
| Clock trunks on M6 and M7 | no length below M6 | not built | no routing yet |
| Static IR drop per rail | 2% | not run | no routed database |
| Scan chains | 8 + 1, balanced within one flop | 747 (x4), 746 (x4), 85 | runs/place_first.rst |
| Constraints and taps (`signoff --early`) | pass | PARTIAL, every item passed | `make test-flow` |
| Sign-off (`signoff run`) | SIGNOFF PASS | not run | needs a routed database |

What is closed: the specification, the interface, the review table, the reference model, the
full RTL, the bench with both figures met, coverage, mutants, constraints for both modes,
synthesis, the floorplan, macro and pin placement, taps, the power-grid stage, scan swap and
stitching, placement with repair, and placed timing within -62 ps at the slow corner. What is
open: the remaining -34.6 ps (the rate-class table read across the die), the -1.6 ps hold at an
SRAM input, the clock tree, routing, GDS, the sign-off run and the project's checks that need them (scan
flush on the final netlist, clock skew and layers, IR drop). The cell count is 38% over the
plan at 512 tenants, mainly in the banks and the rate-class read ports (runs/synth_tenants.rst).

Known weaknesses:

- A second mutant draw (`--seed 2`) catches 27 of 30 and 18 of 20. Two pick-tree survivors show
  only while a bank hold is raised as a group's second candidate is used, where the specification
  does not fix the pick order. A bitmap survivor needs another bank's write in the same group of
  32 tenants within three cycles of a pick clear. A clock-gate survivor and an init-sweep survivor
  are probably equivalent, and their proofs did not finish.
- The review table names a covering test for every high and medium row, but removing each fix and
  seeing its test fail has been done only through the mutant draws, not row by row.
- The macro halos are not placement blockages, so global placement leaves cells inside them and
  legalization clears them (none left in runs/place_repair.rst). The keep-out check therefore runs
  on the legalized placement only (`make check-floorplan`), not in `make test`, which stops at
  global placement.

## Test command

    make test

`make test` runs the reference model's tests, `signoff run signoff/ivory_sch.toml --only
lock,design,bench` (with mutants), synthesis and the flow through placement, `signoff run --early`
on the placed database, the floorplan check and the failure cases of the project's own checks.
CI calls it through `.ci/run`.

## Tools

The project needs the installed tools below. Nothing is copied from them into the repository.

| Tool | Use |
|---|---|
| `signoff` | sign-off of the block; only SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) | synthesis |
| OpenROAD | the project's own floorplan, power grid, scan and placement stages |
| Yosys with read_slang | synthesis front end |
| Verilator, Icarus Verilog | bench, four-state reset check, scan flush |
| KLayout | layout picture |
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
