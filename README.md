# Ivory-SCH

Ivory-SCH is the transmit bandwidth-guarantee scheduler of one port of a dual-port 400 Gb/s NIC.
It takes enqueues of byte counts from the host queue manager, keeps each tenant's backlog,
guaranteed credit and surplus deficit in eight 128 x 64 SRAM banks, and issues up to one grant per
`clk_core` cycle to the DMA descriptor fetch engine. Guaranteed picks win over surplus picks, and
surplus bandwidth is shared by weighted round robin on deficit. The block is closed flat as
`ivory_sch` on ASAP7 at 800 MHz under the long-life derates.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst and the integration notes are doc/integration.rst.

![Routed layout of the first full pass](runs/full_pass_route.png)

The picture shows the routed design of the first full pass (runs/full_pass.rst):
eight SRAM macros in pairs flush with the north and south edges of the outer
regions, the ingress and the grant queue in strips of their own at the west and
east edges, bank logic in the channels and in front of the pin edges, and the
bitmaps and pick trees in the centre.

## Status

The block is not signed off. `make signoff` ran once from a clean checkout
through the GDS, `signoff run` and the project's own checks
(runs/full_pass.rst). The verdict was SIGNOFF FAIL with 27 checks passed and
two failed, slack and electrical. Every miss stands in signoff/pending. The RTL
is frozen at commit 842c881 (section RTL freeze below).

The figures below come from that run, whose stages were built at commit
52c5964 and finished at 878c744, unless another run record is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Grant rate with at least eight eligible tenants | 1.0 | 1.0 | sign-off bench |
| Enqueue to first grant, idle tenant | at most 13 cycles | 11 cycles | sign-off bench |
| Bench runs | all pass | 15 of 15 items | sign-off bench |
| Coverage of lines and branches | 90% | 98.0% of lines, 97.0% of branches | sign-off coverage |
| Mutants, all / control | 26 of 30, 14 of 20 | 100%, 100% | sign-off mutants |
| Review fixes removed one at a time | each caught | 15 of 15 faults | sign-off faults, doc/design_review.rst |
| Setup, func, SS / TT / FF | 0 ps | -33.6 / +195.9 / +276.3 ps (TNS -1,098 ps at SS) | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +23.3 / +14.1 / +1.3 ps | sign-off slack |
| Setup, shift, SS / TT / FF | 0 ps | +976.2 / +1,077.4 / +1,123.5 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +21.3 / +11.3 / -4.7 ps | sign-off slack |
| Data transition | 120 ps | 2,510 / 84 / 15 pins over at SS / TT / FF, worst 318 ps | sign-off electrical |
| Clock transition | 60 ps | 58.4 ps | sign-off clocks |
| Clock skew at every sink, SRAM pins included | 80 ps | 57.6 ps | scripts/clock_skew.tcl, extracted |
| Clock insertion at every sink | 350 ps | 252.4 ps | scripts/clock_skew.tcl, extracted |
| Clock trunks on M6 and M7 | no length below M6 | 96 of 237 trunk nets leave M6 and M7 | scripts/clock_layers.tcl |
| Static IR drop, VDD / VSS | 2% | 1.195% / 0.994% | sign-off ir |
| SLVT share | at most 35% | 26.1% of instances | scripts/slvt_share.py |
| Routing | no violation | 0 violations, 0 opens, 0 shorts | sign-off routing |
| DRC | clean | 0 judged markers on the 47 drawn windows | sign-off drc |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 8 + 1, within one flop | 747 (x4), 746 (x4), 85; flush passes | scripts/scan_flush |
| No unknown control output after reset | none | RTL and synthesized pass; final netlist fails on scan_out | scripts/reset_xcheck |
| Cells, 1,024 tenants, synthesized | plan about 49,000 | 88,595 | runs/synth_tenants.rst |
| Cells, 512 tenants (built), synthesized | plan about 49,000 | 67,574 | sign-off size |
| Cells, placed and routed | plan about 49,000 | 78,174 | sign-off size |
| Starting utilization | 52% | 51.6% | floorplan stage |
| Region density placed (west, centre, east) | at most 60% at start | 58.0%, 55.0%, 58.7% | runs/place_macro_groups.rst |
| Utilization, routed | n/a | 60.1% | sign-off |
| Power at the workload | n/a | 57.26 mW, 51.50 mW of it in the SRAMs | sign-off power |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical | runs/full_pass.rst |

What is closed: the specification, the interface, the review table with a fault
for each high and medium finding, the reference model, the full RTL, the bench,
coverage and mutants, constraints for both modes, synthesis, the floorplan,
placement, the clock trunk and tree, routing without violation, the GDS, DRC,
LVS, IR drop, clock skew and insertion, SLVT share and the scan flush. What is
open: setup at the slow corner in functional mode (the rate-class lookup round
trip), hold in shift mode on the scan enable, data transition, the trunk nets'
short runs below M6, and unknown scan outputs after reset in the final netlist.
The routed cell count is 60% over the plan at 512 tenants, mainly in the banks
and the rate-class read ports (runs/synth_tenants.rst).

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
- The faults run is not part of `make test`. It runs in `make signoff` (407 s there).
- Review findings L5, B3 and B5 and R4 have no fault, for the reasons given in the review table.
- Sign-off's DRC ran on 47 of the die's 231 windows, as the tool draws them. The other windows
  have not been checked.
- The flow repairs on estimated wires only. Extracted wires at sign-off gave slews up to 15%
  higher and setup 21 ps worse than the global-route stage, and there is no repair stage on the
  routed database yet.
- The flow repairs hold in functional mode only. Shift-mode hold on the scan enable tree is
  left to sign-off, which found 26 endpoints short by up to 4.7 ps.
- Trunk nets between a clock gate and the root buffer of its tree are about 1 um long and route
  on M2 to M4 alone, and many trunk via stacks land with short jogs below M6.

## Test command

    make -j4 test THREADS=8

`make test` runs the reference model's tests, `signoff run signoff/ivory_sch.toml --only
lock,design,bench,coverage,mutants`, synthesis and the flow through placement, `signoff run
--early` on the placed database, every floorplan check on the legalized placement (taps in
every row segment included), the pick-stage timing check and the failure cases of the
project's own checks. Under `-j4` the bench runs on six cores beside the flow on eight.
CI calls it through `.ci/run`.

    make signoff

`make signoff` builds every result from the checkout, through detailed routing, the repair
stage on extracted wires, filler, the final netlists and the GDS, then runs `signoff run
signoff/ivory_sch.toml` (every group, faults included) and the project's own checks of the
finished design with their failure cases: scan flush, the four-state reset check on the RTL and
both netlists, SLVT share, clock skew and insertion at every sink, the clock-layer report on
the routed wires and on the route guides, the pick-stage timing check and the floorplan check.
It takes about three and a half hours on eight threads, and `make signoff
SIGNOFF_ARGS=--record` renews runs/signoff.csv.

## Tools

The project needs the installed tools below. Nothing is copied from them into the repository.

| Tool | Use |
|---|---|
| `signoff` | sign-off of the block; only SIGNOFF PASS counts as signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) | synthesis |
| OpenROAD | the project's own floorplan, power grid, scan, placement, clock, routing, repair and finishing stages, and wire extraction |
| Yosys with read_slang | synthesis front end, and the pick-stage timing check |
| OpenSTA (`sta`) | the pick-stage timing check |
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
