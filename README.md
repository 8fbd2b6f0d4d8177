# Tynset-NLU

Tynset-NLU is the softmax and layer-normalization unit of an automotive
transformer NPU. Rows of up to 2,048 BF16 elements arrive from the matrix
engine on a 128-bit valid/ready stream and are normalized in two passes over
ping-pong row buffers. A shadow checker tests every output row and reports to
the chip's fault collector, and a register port on its own clock sets the
mode and tolerances. The block is implemented flat on ASAP7 at 900 MHz (SS,
0.63 V, 100 C) with eight `fakeram_256x64` macros, under the product's
manufacturability rules.

<img src="runs/routed.png" width="120" alt="routed block, registers of each unit in colour">

The picture is the routed block of run6: the row buffer in the west
column, gamma and beta in the east column, the scalar unit and the hub
between them, the lanes north and south.

## Targets and results

Release 1.0 is the database of run6 (`runs/run6.rst`), a `make signoff`
from a clean clone of commit `5e0115a` with the frozen RTL of commit
`97418b8`. Its sign-off gave SIGNOFF PASS, and its figures are in
`runs/signoff.csv` (commit `e76aa6b`). The release run (`signoff run
signoff/tynset.toml -D variant=eco --release`) on the same database at
commit `e76aa6b` gave SIGNOFF PASS with 29 checks, and the release note is
`doc/release.rst`; the tag is `v1.0`. The rule check is not clean and the
clock trunk is over its share of the insertion budget, so the block does
not yet meet every target (see Closed and open). Timing is sign-off's,
with parasitics extracted from the routed layout and 5% derates. The trunk
pieces are run10's (`runs/run10.rst`, commit `436693a`), the first run
with the clock trunk pre-route; every other figure is run6's.

| Target | Required | Measured | State |
|---|---|---|---|
| core clock, func setup | 1.111 ns at SS, FF and TT | worst slack +44.1 ps (SS) | met |
| shift setup | 10 ns | worst slack +850.5 ps (SS) | met |
| hold, func and shift | 8 ps uncertainty, no negative slack | +3.1 ps (FF), +24.1 ps at SS | met |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | worst slew 238 ps at SS against 320, capacitance 15.3 fF against 23.0 | met |
| clk insertion delay | at most 350 ps | 291.8 ps at SS, 202.6 ps at FF | met |
| clk skew | at most 80 ps | 40.3 ps at SS, 31.2 ps at FF | met |
| reg_clk insertion and skew | 350 ps and 80 ps | 93.3 ps and 4.9 ps at SS | met |
| clock budget split | trunk 130, branch 40, gate 35, local 110 ps | 151.1, 37.2, 24.1, 79.4 ps | missed (trunk), listed |
| clock trunks on M6 and M7 | none below M6 apart from vias | 31 pieces on M2 to M5 away from pins (run10, routed database; 189 in run6) | missed, listed |
| reserved M6 and M7 tracks | no block wire on them | none | met |
| padding | one site beside every flop and 4-pin cell | no violation | met |
| routing | no open, short or spacing fault | none | met |
| DRC | no class of error beyond a stock block's | none | met |
| static IR drop | at most 3% per rail, 2 mW per macro | 1.47% on VDD (10.3 mV), 1.30% on VSS, ideal supplies at the M9 pins | met |
| row rate at LANES = 2 | 1,024 cycles a 2,048-element row | `FIGURE row_cycles 1024` | met (bench) |
| verdict after the last beat | at most 7 cycles | 4 cycles | met (bench) |
| cells | about 48,000 as placed (an estimate) | 103,093 as placed | missed, listed |
| starting utilization | 52% | 52.00% | met |
| outline | 1:4, die at most 36,200 um2 | 95.094 x 380.430 um (4.0006), 36,176.6 um2 | met |
| SLVT share | at most 28% | 9.2% (9,440 of 103,093) | met |
| scan shift of every chain | no mismatch | 8 chains, 0 mismatches (run by hand, see below) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | met |
| power | (no limit) | 64.8 mW over the workload at TT | recorded |

## Closed and open

Closed: specification, interface and review table, bit-exact reference
model and vectors, the whole RTL at LANES = 2 with all eight macros, the
testbench with its eleven runs, constraints for both modes, the flow from
synthesis to GDS with its floorplan, pins, power grid, manufacturability
rules, scan stitching, designed clock trunk, shift-mode repair and ECO
stage, the rule check, the clock report, the hand-off views with their
read-back, and CI. Run6 passes sign-off (SIGNOFF PASS) with every check of
the command, and its own checks pass the scan shift, the four-state
simulation and the floorplan check.

The RTL is frozen: `rtl/` is as it was at commit `97418b8`, and the
freeze was declared at commit `ea5e2ef`. After it, an RTL change needs a
reason from a report, a review or a failing test.

Open, each in `signoff/pending` with its figure:

- The clock trunk takes 151.1 ps against its 130 ps share of the
  insertion budget. The insertion itself (291.8 ps) and the skew are within
  their limits. Its four BUFx16f stages and the taps cost about 37 ps each,
  and neither four bands nor two taps per band shortened it
  (`runs/closure_fixes.rst`).
- The rule check finds 31 pieces of clock nets above the leaf level on M2
  to M5, away from their pins, on run10's routed database (189 in run6 and
  run7). The detailed router has no per-net layer range and joins close
  pins of one trunk net below M6 even with no other net present (run7's
  clock-only study), so the flow now routes the trunk nets first, with M2
  to M5 blocked outside a window at each pin, and keeps them as fixed wires
  (`flow/clock_preroute.tcl`). Most of the 31 join two pins whose windows
  touched at a row edge. The cut for touching windows is in the flow at the
  head of `main` and has not yet been run.
- The block has about twice the cells that the requirements estimated.
- run7 (`runs/run7.rst`), a `make signoff` from a clean clone of commit
  `b93e728`, gave SIGNOFF PASS with run6's figures, and its scan shift,
  four-state and floorplan checks passed; its clock report (trunk 151.1
  against 130 ps) and rule check (189 trunk pieces) failed. Routing the
  clock nets alone left 195 pieces, so they are the router's own joins and
  not detours around other nets.
- run10 (`runs/run10.rst`) is not a clean `make signoff`: detailed routing
  stopped twice on faults of the new pre-route script, and after the fixes
  the run went on from its own global-routed database. Its flow reached GDS with 0
  routing violations, and the run was stopped in its ECO stage at the session end, so it has
  no sign-off verdict.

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
runs outside CI, for about 100 min on 12 threads on this machine (run7:
83 min, and the clock trunk pre-route adds about 18 min at 23 GB), with
33 GB at detailed routing.

Other targets: `make bench` (testbench under sign-off), `make vectors`,
`make fourstate`, `make scan-sim`, `make scan-selftest`, `make formal`
(the proof that mutant 14 is equivalent, with a broken case that must
fail), `make views` (hand-off views with their read-back,
`doc/integration.rst`), `make -f flow/Makefile place`, `cts`, `route`,
`finish`, `eco`, `clock_report`, `rule_check`, `final_floorplan`, and
`make -f flow/Makefile test_checks test_clock_report test_rule_check
test_views` (the checks on damaged databases and views).
