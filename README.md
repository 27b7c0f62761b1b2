# Ivory-SCH

Ivory-SCH is the transmit bandwidth-guarantee scheduler of one port of a dual-port 400 Gb/s NIC.
It takes enqueues of byte counts from the host queue manager, keeps each tenant's backlog,
guaranteed credit and surplus deficit in eight 128 x 64 SRAM banks, and issues up to one grant per
`clk_core` cycle to the DMA descriptor fetch engine. Guaranteed picks win over surplus picks, and
surplus bandwidth is shared by weighted round robin on deficit. The block is closed flat as
`ivory_sch` on ASAP7 at 800 MHz under the long-life derates.

The specification is doc/spec.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst and the integration notes are doc/integration.rst.

![Routed layout of the second full pass](runs/full_pass_2_route.png)

The picture shows the routed design of the second full pass (runs/full_pass_2.rst):
eight SRAM macros in pairs flush with the north and south edges of the outer
regions, the ingress and the grant queue in strips of their own at the west and
east edges, bank logic in the channels and in front of the pin edges, and the
bitmaps and pick trees in the centre.

## Status

The block is not signed off. `make signoff` has run twice. The first full pass
(runs/full_pass.rst) gave SIGNOFF FAIL on slack and electrical. The second pass
(runs/full_pass_2.rst) adds local tie cells, gated scan outputs, hold repair of
the scan paths and a repair stage on extracted wires, and its sign-off run
fails on the same two groups by far smaller margins: setup by 1.3 ps at two
endpoints, data transition on 31 pins, and a new miss, the scan output ports
without a buffer. The project's own checks fail on clock skew and insertion
and on the trunk layers, both made worse by the repair stage, which rerouted
the spine nets that it delayed without the trunk layer range. Every miss
stands in signoff/pending. The RTL is frozen at commit 842c881 (section RTL
freeze below).

The figures below come from the second pass, whose stages up to detailed
routing were built at commit 253d821 and whose repair stage, finishing stage,
GDS and sign-off run ran at 95f3f20, unless another run record is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Grant rate with at least eight eligible tenants | 1.0 | 1.0 | sign-off bench |
| Enqueue to first grant, idle tenant | at most 13 cycles | 11 cycles | sign-off bench |
| Bench runs | all pass | 15 of 15 items | sign-off bench |
| Coverage of lines and branches | 90% | 98.0% of lines, 97.0% of branches | sign-off coverage |
| Mutants, all / control | 26 of 30, 14 of 20 | 100%, 100% | sign-off mutants |
| Review fixes removed one at a time | each caught | 18 of 18 faults | sign-off faults, doc/design_review.rst |
| Setup, func, SS / TT / FF | 0 ps | -1.3 / +227.8 / +296.1 ps (TNS -2.3 ps at SS, 2 endpoints) | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +26.2 / +18.0 / +7.7 ps | sign-off slack |
| Setup, shift, SS / TT / FF | 0 ps | +981.6 / +1,074.8 / +1,116.9 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +26.2 / +18.0 / +7.7 ps | sign-off slack |
| Data transition | 120 ps | 31 / 19 / 7 pins over at SS / TT / FF, worst 231 ps | sign-off electrical |
| Ports behind a buffer | every port | 8 scan outputs driven by their gate directly | sign-off electrical |
| Clock transition, port skew | as limited | pass | sign-off clocks |
| Clock skew at every sink, SRAM pins included | 80 ps | 90.0 ps | scripts/clock_skew.tcl, extracted |
| Clock insertion at every sink | 350 ps | 372.2 ps | scripts/clock_skew.tcl, extracted |
| Clock trunks on M6 and M7, routed | no length below M6 | 101 of 255 trunk nets leave M6 and M7 | scripts/clock_layers.tcl |
| Clock trunks on M6 and M7, route guides | no run below M6 | 247 of 247 pass | scripts/clock_layers.tcl, guides |
| Static IR drop, VDD / VSS | 2% | 1.195% / 0.994% | sign-off ir |
| SLVT share | at most 35% | 25.5% of instances | scripts/slvt_share.py |
| Routing | no violation | pass, 0 violations after the detailed route and each repair pass | sign-off routing |
| DRC | clean | pass | sign-off drc |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 8 + 1, within one flop | 747 (x4), 746 (x4), 85; flush passes | scripts/scan_flush |
| No unknown control output after reset | none | RTL, synthesized and final netlists pass | scripts/reset_xcheck |
| Pick stage logic depth, RVT, slow corner | within the cycle budget | +132.6 ps at 1,024 tenants | scripts/pick_timing, runs/review_faults.rst |
| Cells, 1,024 tenants, synthesized | plan about 49,000 | 88,595 | runs/synth_tenants.rst |
| Cells, 512 tenants (built), synthesized | plan about 49,000 | 67,574 | sign-off size |
| Cells, placed / routed and repaired | plan about 49,000 | 74,219 / 81,126 | stage reports |
| Starting utilization | 52% | 51.7% | floorplan stage |
| Region density placed (west, centre, east) | at most 60% at start | 58.3%, 55.0%, 58.9% | placement stage |
| Utilization, repaired | n/a | 61.7% | repair stage |
| Power at the workload | n/a | 57.39 mW | sign-off power |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical | runs/full_pass_2.rst |

What is closed: the specification, the interface, the review table with a
fault for each high and medium finding but L5, the reference model, the full
RTL, the bench, coverage and mutants, constraints for both modes, synthesis,
the floorplan, placement, the clock trunk and tree, routing without
violation, the GDS, DRC, LVS, IR drop, hold in both modes, SLVT share, the
scan flush and the four-state reset check on every netlist. What is open:
setup at the slow corner in functional mode by 1.3 ps (the rate-class lookup
round trip), data transition on 31 pins, a buffer at 8 scan output ports,
clock skew and insertion at the sinks, the trunk nets' runs below M6, and a
fault for review finding L5. The routed cell count is 66% over the plan at
512 tenants, mainly in the banks and the rate-class read ports
(runs/synth_tenants.rst).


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
- The faults run is not part of `make test`. It runs in `make signoff`, where the B3 fault
  reruns the global-route stage and the R4 fault the floorplan stages.
- Review finding L5 has no fault, for the reason given in the review table.
- Sign-off's DRC ran on 47 of the die's 231 windows, as the tool draws them. The other windows
  have not been checked.
- The repair stage sees the nets that it changes without wires. Its first pass reported
  +10.1 ps of setup slack, which the next extraction read as -27.4 ps, so it repairs twice.
- The repair stage reroutes the clock nets that its balance touches without the trunk layer
  range or the lifted guides of the global-route stage. Both spine nets then ran on M3 to M5,
  which raised skew and insertion at the sinks beyond the figures that the balance had aimed at.
- The scan output gate is placed after the port buffers are inserted, so 8 of the 9 scan
  outputs have no buffer at their port.
- Up to the first full pass the skew script extracted the clock without reading the result
  back and timed a clock with no wires. Its earlier figures (57.6 ps of skew, 252.4 ps of
  insertion) were wrong, and the first full pass record says so.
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
