# Tynset-NLU

Tynset-NLU is the softmax and layer-normalization unit of an automotive
transformer NPU. Rows of up to 2,048 BF16 elements arrive from the matrix
engine on a 128-bit valid/ready stream and are normalized in two passes over
ping-pong row buffers. A shadow checker tests every output row and reports to
the chip's fault collector, and a register port on its own clock sets the
mode and tolerances. The block is implemented flat on ASAP7 at 900 MHz (SS,
0.63 V, 100 C) with eight `fakeram_256x64` macros, under the product's
manufacturability rules.

<img src="runs/run15_routed.png" width="120" alt="routed block, registers of each unit in colour">

The picture is the routed block of run15 after its ECO (run16 rerouted one
net of it): the row buffer in
the west column, gamma and beta in the east column, the scalar unit and
the hub between them, the lanes north and south.

## Targets and results

The figures below are run16's (`runs/run16.rst`), unless a row names
another run: run15's database (`runs/run15.rst`, a `make signoff` from a
clean clone of commit `b36d7c0` with the frozen RTL of commit `97418b8`)
taken through the ECO's new route repair round of commit `085bde9`, then
signed off. run15's own sign-off gave SIGNOFF FAIL on one corner-spacing
marker on M2 that the router had not reported; the round rerouted that one
net, and the sign-off of run16 gave SIGNOFF PASS with every check of the
command. run16 is not a clean `make signoff`: its stages before the round
are run15's, unchanged. Its clock report fails on the trunk's and the
gate's shares of the insertion budget and its rule check on six clock
trunk pieces, so the block does not yet meet every target (see Closed and
open). Timing is sign-off's, with parasitics extracted from the routed
layout and 5% derates.

The last SIGNOFF PASS from a clean checkout is run12's (`runs/run12.rst`,
commit `88d21a0`: setup +51.6 ps at SS, hold +2.0 ps at FF, 24 trunk
pieces, trunk 151.3 ps). Release 1.0 (tag `v1.0`) is the database of run6
(`runs/run6.rst`, commit `5e0115a`): SIGNOFF PASS, figures in
`runs/signoff.csv` (commit `e76aa6b`), release note `doc/release.rst`.

| Target | Required | Measured | State |
|---|---|---|---|
| core clock, func setup | 1.111 ns at SS, FF and TT | worst slack +51.1 ps (SS) | met |
| shift setup | 10 ns | worst slack +850.1 ps (SS) | met |
| hold, func and shift | 8 ps uncertainty, no negative slack | +4.0 ps (FF), +25.9 ps at SS | met |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | worst slew 266.7 ps at FF, 259.7 at SS, against 320; capacitance 15.0 fF against 23.0 | met |
| clk insertion delay | at most 350 ps | 282.2 ps at SS, 192.7 ps at FF | met |
| clk skew | at most 80 ps | 33.9 ps at SS, 27.9 ps at FF | met |
| reg_clk insertion and skew | 350 ps and 80 ps | 93.3 ps and 4.2 ps at SS | met |
| clock budget split | trunk 130, branch 40, gate 35, local 110 ps | 148.4, 37.8, 37.2, 58.8 ps | missed (trunk, gate), listed |
| clock trunks on M6 and M7 | none below M6 apart from vias | 6 pieces on M2 to M5 away from pins (24 in run12, 189 in run6) | missed, listed |
| reserved M6 and M7 tracks | no block wire on them | none | met |
| padding | one site beside every flop and 4-pin cell | no violation | met |
| routing | no open, short or spacing fault | none (run15 before the route repair round: 1 corner-spacing marker on M2) | met |
| DRC | no class of error beyond a stock block's | none | met |
| static IR drop | at most 3% per rail, 2 mW per macro | 1.47% on VDD (10.3 mV), 1.30% on VSS, ideal supplies at the M9 pins | met |
| row rate at LANES = 2 | 1,024 cycles a 2,048-element row | `FIGURE row_cycles 1024` | met (bench) |
| verdict after the last beat | at most 7 cycles | 4 cycles | met (bench) |
| cells | about 48,000 as placed (an estimate) | 102,991 as placed | missed, listed |
| starting utilization | 52% | 52.00% | met |
| outline | 1:4, die at most 36,200 um2 | 95.094 x 380.430 um (4.0006), 36,176.6 um2 | met |
| SLVT share | at most 28% | 9.2% (9,440 of 102,991) | met |
| scan shift of every chain | no mismatch | 8 chains, 0 mismatches | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS on run16's database (run15 before the round: SIGNOFF FAIL on routing; last clean `make signoff` with SIGNOFF PASS: run12) | met on run16; a clean `make signoff` of the head is still to run |
| power | (no limit) | 64.6 mW over the workload at TT | recorded |

## Closed and open

Closed: specification, interface and review table, bit-exact reference
model and vectors, the whole RTL at LANES = 2 with all eight macros, the
testbench with its eleven runs, constraints for both modes, the flow from
synthesis to GDS with its floorplan, pins, power grid, manufacturability
rules, scan stitching, designed clock trunk and its pre-route, shift-mode
repair and ECO stage, the rule check, the clock report, the hand-off views
with their read-back, and CI. run12, one `make signoff` from a clean
checkout of commit `88d21a0`, passed sign-off (SIGNOFF PASS) with every
check of the command, and its own checks passed the scan shift, the
four-state simulation and the floorplan check. run16, run15's database
through the route repair round, passed every check of the command
(SIGNOFF PASS) and the same own checks.

The RTL is frozen: `rtl/` is as it was at commit `97418b8`, and the
freeze was declared at commit `ea5e2ef`. After it, an RTL change needs a
reason from a report, a review or a failing test.

Open, each in `signoff/pending` with its figure:

- No clean `make signoff` of the head has run yet: run16 took run15's
  stages as they were and ran only the new route repair round and
  sign-off. The round costs about 20 min of checking and, where it finds
  a marker, a reroute whose first two iterations sweep the whole die
  (55 min for one net in run16); on this machine a full run with it would
  take about five and a half to six and a half hours (estimated from
  run15's 290 min and run16's round, not run). The clock tree change of commit `456ca05` (below) is
  not yet in any routed run.
- The clock trunk takes 148.4 ps against its 130 ps share of the
  insertion budget, on BUFx12f (run12: 151.3 ps on BUFx16f); 87.1 ps are
  its cells and 51.7 ps its wires. Neither four bands nor two taps per band
  shortened it, and the smaller cells gained less than their what-if as the
  wires grew (`runs/closure_fixes.rst`). run15's latest path also runs
  through a free-sink root whose 37.2 ps exceed the gate level's 35 ps
  share; the tree now puts the tree builder's root buffer back behind such
  roots (commit `456ca05`, insertion 286.0 ps and skew 28.9 ps at the tree
  on run15's placement), not yet routed. The insertion itself (282.2 ps)
  and the skew are within their limits.
- The rule check finds 6 pieces of clock nets above the leaf level on M2
  to M5, away from their pins, on run15's routed database (24 in run12,
  189 in run6 and run7). The detailed router has no per-net layer range,
  so the flow routes the trunk nets first, with M2 to M5 blocked outside a
  window at each pin, and keeps them as fixed wires
  (`flow/clock_preroute.tcl`); in run15 all 258 trunk nets were fixed with
  no violation, and the six pieces are the pre-route's own short steps.
- The block has about twice the cells that the requirements estimated.
- run14 (`runs/run14.rst`), a `make signoff` from a clean clone of commit
  `0504af7`, reached its ECO's database, and the machine was replaced
  while its sign-off ran: it has no verdict and no kept reports.

Known weaknesses that fail no check: the rule check admits short pieces
within 1 um of a clock pin (395 um in all in run15, 678 um in run6, `doc/spec.rst`); the
grid's M6 and M7 via-stack pads stand 52 to 63 nm from a reserved track's
wire, against 72 nm in the technology LEF's table for wide metal
(`doc/integration.rst`, Limits); the global router plans no route over the
abstract; and mutant 11 of the sign-off draw (bit 18 of the fault count)
survives because no bench run fails 2^18 rows (`doc/verification.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the behavioural model of `fakeram_256x64` |
| `model/` | reference model, constant tables and the vector generator |
| `tests/cases/` | generated vectors and the scripts that damage databases for the checks |
| `constraints/` | SDC for the flow and for the `func` and `shift` modes |
| `flow/` | ORFS settings and the block's Tcl: kit rules, outline, macros, pins, power grid, scan, checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and pictures |

## Tools and tests

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit,
Yosys with `read_slang`, OpenROAD, Verilator, Python 3, Tcl and the
machine's `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS is signed off.

The test command is

    bash .ci/run

which checks the tools, regenerates the vectors and compares them, runs the
four-state Icarus simulation after reset and its self-test, tests the
route repair's reader of the router's reports on good and damaged reports,
runs
`signoff run signoff/tynset.toml --only lock,design,bench,coverage,mutants`,
takes the flow through global placement with its own checks, runs
`signoff run --early` on the placed database, and runs the floorplan check.

The full sign-off is `make signoff`. It empties the flow folder, runs the
flow from synthesis to GDS (`make -f flow/Makefile finish`, with the shift
hold repair after the tree and after global routing), runs the ECO stage on
the routed database (`make -f flow/Makefile eco`, its own extraction, with
the database of the flow signed off instead if the ECO fails; its last
round, `flow/route_repair.tcl`, runs the detailed router's checker over the
die and reroutes each signal net that a marker found on three checker grids
names, since the router's own count can miss a marker), then
`signoff run signoff/tynset.toml -D variant=eco`, and then the project's
own checks on the signed-off database: scan shift through every chain, the
four-state simulation, the clock report, the floorplan check and the rule
check. It passes only on SIGNOFF PASS and a pass of every own check. It
runs outside CI, for about 140 min on 12 threads (run12: 137 min, of which
the clock trunk pre-route took 17 min at 23 GB and the ECO's incremental
reroutes 32 min), with 33 GB at detailed routing and up to 35 GB in the
ECO's reroute. On a slower machine run15 took 290 min.

Other targets: `make bench` (testbench under sign-off), `make vectors`,
`make fourstate`, `make scan-sim`, `make scan-selftest`, `make formal`
(the proof that mutant 14 is equivalent, with a broken case that must
fail), `make views` (hand-off views with their read-back,
`doc/integration.rst`), `make -f flow/Makefile place`, `cts`, `route`,
`finish`, `eco`, `eco_route` (the route repair alone, on `REPAIR_INPUT`),
`clock_report`, `rule_check`, `final_floorplan`, and
`make -f flow/Makefile test_checks test_clock_report test_rule_check
test_views test_drc_markers` (the checks on damaged databases and views,
and the route repair's reader of the checker's reports on damaged
reports; the last runs in CI).
