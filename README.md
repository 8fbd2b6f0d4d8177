# Tynset-NLU

Tynset-NLU is the softmax and layer-normalization unit of an automotive
transformer NPU. Rows of up to 2,048 BF16 elements arrive from the matrix
engine on a 128-bit valid/ready stream and are normalized in two passes over
ping-pong row buffers. A shadow checker tests every output row and reports to
the chip's fault collector, and a register port on its own clock sets the
mode and tolerances. The block is implemented flat on ASAP7 at 900 MHz (SS,
0.63 V, 100 C) with eight `fakeram_256x64` macros, under the product's
manufacturability rules.

<img src="runs/run14_routed.png" width="120" alt="routed block, registers of each unit in colour">

The picture is the routed block of run14 after its ECO: the row buffer in
the west column, gamma and beta in the east column, the scalar unit and
the hub between them, the lanes north and south.

## Targets and results

The figures below are run12's (`runs/run12.rst`), a `make signoff` from a
clean clone of commit `88d21a0` with the frozen RTL of commit `97418b8`,
unless a row names another run. Its sign-off gave SIGNOFF PASS with 28
checks; its clock report failed on the trunk's share of the insertion
budget and its rule check on clock trunk pieces, so the block does not yet
meet every target (see Closed and open). Timing is sign-off's, with
parasitics extracted from the routed layout and 5% derates.

Release 1.0 (tag `v1.0`) is the database of run6 (`runs/run6.rst`,
commit `5e0115a`): SIGNOFF PASS, figures in `runs/signoff.csv` (commit
`e76aa6b`), release note `doc/release.rst`.

| Target | Required | Measured | State |
|---|---|---|---|
| core clock, func setup | 1.111 ns at SS, FF and TT | worst slack +51.6 ps (SS) | met |
| shift setup | 10 ns | worst slack +850.4 ps (SS) | met |
| hold, func and shift | 8 ps uncertainty, no negative slack | +2.0 ps (FF), +25.4 ps at SS | met |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | worst slew 243.5 ps at SS against 320, capacitance 14.9 fF against 23.0 | met |
| clk insertion delay | at most 350 ps | 289.7 ps at SS, 200.2 ps at FF | met |
| clk skew | at most 80 ps | 38.8 ps at SS, 28.7 ps at FF | met |
| reg_clk insertion and skew | 350 ps and 80 ps | 93.3 ps and 4.9 ps at SS (run6) | met |
| clock budget split | trunk 130, branch 40, gate 35, local 110 ps | 151.3, 36.9, 24.2, 77.3 ps | missed (trunk), listed |
| clock trunks on M6 and M7 | none below M6 apart from vias | 24 pieces on M2 to M5 away from pins (189 in run6) | missed, listed |
| reserved M6 and M7 tracks | no block wire on them | none | met |
| padding | one site beside every flop and 4-pin cell | no violation | met |
| routing | no open, short or spacing fault | none | met |
| DRC | no class of error beyond a stock block's | none | met |
| static IR drop | at most 3% per rail, 2 mW per macro | 1.47% on VDD (10.3 mV), 1.30% on VSS, ideal supplies at the M9 pins | met |
| row rate at LANES = 2 | 1,024 cycles a 2,048-element row | `FIGURE row_cycles 1024` | met (bench) |
| verdict after the last beat | at most 7 cycles | 4 cycles | met (bench) |
| cells | about 48,000 as placed (an estimate) | 103,095 as placed | missed, listed |
| starting utilization | 52% | 52.00% | met |
| outline | 1:4, die at most 36,200 um2 | 95.094 x 380.430 um (4.0006), 36,176.6 um2 | met |
| SLVT share | at most 28% | 9.2% (9,440 of 103,095) | met |
| scan shift of every chain | no mismatch | 8 chains, 0 mismatches | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met |
| power | (no limit) | 64.7 mW over the workload at TT | recorded |

## Closed and open

Closed: specification, interface and review table, bit-exact reference
model and vectors, the whole RTL at LANES = 2 with all eight macros, the
testbench with its eleven runs, constraints for both modes, the flow from
synthesis to GDS with its floorplan, pins, power grid, manufacturability
rules, scan stitching, designed clock trunk and its pre-route, shift-mode
repair and ECO stage, the rule check, the clock report, the hand-off views
with their read-back, and CI. run12, one `make signoff` from a clean
checkout, passes sign-off (SIGNOFF PASS) with every check of the command,
and its own checks pass the scan shift, the four-state simulation and the
floorplan check.

The RTL is frozen: `rtl/` is as it was at commit `97418b8`, and the
freeze was declared at commit `ea5e2ef`. After it, an RTL change needs a
reason from a report, a review or a failing test.

Open, each in `signoff/pending` with its figure:

- The clock trunk takes 151.3 ps (run12) against its 130 ps share of the
  insertion budget. The insertion itself (289.7 ps) and the skew are within
  their limits. On run10's routed database the trunk was 95.6 ps of its
  four BUFx16f stages, 46.3 ps of wire and 9.4 ps at the port; neither four
  bands nor two taps per band shortened it, and a what-if of the trunk's
  cells gave 142.3 ps on BUFx12f, which the flow now uses and which no full
  run has yet measured (`runs/closure_fixes.rst`).
- The rule check finds 24 pieces of clock nets above the leaf level on M2
  to M5, away from their pins, on run12's routed database (189 in run6 and
  run7). The detailed router has no per-net layer range, so the flow
  routes the trunk nets first, with M2 to M5 blocked outside a window at
  each pin, and keeps them as fixed wires (`flow/clock_preroute.tcl`).
  run14 brought the count to 12 on its routed database before its ECO,
  with 16 nets left to the signal route where the cut between windows of
  different nets came up to their pins; the cut now keeps 0.072 um around
  each pin (commit `b36d7c0`), not yet run.
- The block has about twice the cells that the requirements estimated.
- run14 (`runs/run14.rst`), a `make signoff` from a clean clone of commit
  `0504af7`, reached its ECO's database, and the machine was replaced
  while its sign-off ran: it has no verdict and no kept reports.

Known weaknesses that fail no check: the rule check admits short pieces
within 1 um of a clock pin (about 438 um in all in run10, 678 um in run6, `doc/spec.rst`); the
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
four-state Icarus simulation after reset and its self-test, runs
`signoff run signoff/tynset.toml --only lock,design,bench,coverage,mutants`,
takes the flow through global placement with its own checks, runs
`signoff run --early` on the placed database, and runs the floorplan check.

The full sign-off is `make signoff`. It empties the flow folder, runs the
flow from synthesis to GDS (`make -f flow/Makefile finish`, with the shift
hold repair after the tree and after global routing), runs the ECO stage on
the routed database (`make -f flow/Makefile eco`, its own extraction, with
the database of the flow signed off instead if the ECO fails), then
`signoff run signoff/tynset.toml -D variant=eco`, and then the project's
own checks on the signed-off database: scan shift through every chain, the
four-state simulation, the clock report, the floorplan check and the rule
check. It passes only on SIGNOFF PASS and a pass of every own check. It
runs outside CI, for about 140 min on 12 threads on this machine (run12:
137 min, of which the clock trunk pre-route took 17 min at 23 GB and the
ECO's incremental reroutes 32 min), with 33 GB at detailed routing.

Other targets: `make bench` (testbench under sign-off), `make vectors`,
`make fourstate`, `make scan-sim`, `make scan-selftest`, `make formal`
(the proof that mutant 14 is equivalent, with a broken case that must
fail), `make views` (hand-off views with their read-back,
`doc/integration.rst`), `make -f flow/Makefile place`, `cts`, `route`,
`finish`, `eco`, `clock_report`, `rule_check`, `final_floorplan`, and
`make -f flow/Makefile test_checks test_clock_report test_rule_check
test_views` (the checks on damaged databases and views).
