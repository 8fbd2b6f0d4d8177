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

The picture is the routed block of run3: the row buffer in the west
column, gamma and beta in the east column, the scalar unit and the hub
between them, the lanes north and south.

## Targets and results

Figures are from run3, the first pass to GDS (`runs/run3.rst`), built from
commits `0395795` (through placement) and `e3fde7b` (clock tree and
routing) on the RTL of commit `97418b8`, and from the sign-off run on its
database at commit `66f1974`, unless the row says otherwise. Timing is
sign-off's, with parasitics extracted from the routed layout.

| Target | Required | Measured | State |
|---|---|---|---|
| core clock, func setup | 1.111 ns at SS, FF and TT | worst slack +26.1 ps (SS) | met |
| shift setup | 10 ns | worst slack +846.2 ps (SS) | met |
| hold, func | 8 ps uncertainty, no negative slack | -0.2 ps at FF, one endpoint | missed |
| hold, shift | 8 ps uncertainty, no negative slack | -163.9 ps at SS, reset bypass paths | missed |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | 7 scan-enable pins at 329 ps over 320 ps, 8 scan_out ports unbuffered | missed |
| clk insertion delay | at most 350 ps | 342.7 ps at SS, 236.3 ps at FF | met |
| clk skew | at most 80 ps | 39.9 ps at SS, 32.8 ps at FF | met |
| reg_clk insertion and skew | 350 ps and 80 ps | 94.7 ps and 4.3 ps | met |
| clock budget split | trunk 130, branch 40, gate 35, local 110 ps | 144.2, 29.0, 15.2, 154.3 ps | missed (trunk, local tree) |
| clock trunks on M6 and M7 | none below M6 apart from vias | 109 short pieces on M4 and M5 | missed |
| reserved M6 and M7 tracks | no block wire on them | none | met |
| padding | one site beside every flop and 4-pin cell | no violation | met |
| routing | no open, short or spacing fault | 6 M4 spacing faults at macro joints | missed |
| DRC | no class of error beyond a stock block's | 1,936 V6 spacing faults in the grid's via stacks | missed |
| static IR drop | at most 3% per rail, 2 mW per macro | 0.89% (6.2 mV), ideal supplies at the M9 pins | met |
| row rate at LANES = 2 | 1,024 cycles a 2,048-element row | `FIGURE row_cycles 1024` | met (bench) |
| verdict after the last beat | at most 7 cycles | 4 cycles | met (bench) |
| cells | about 48,000 as placed | 100,578 as placed | missed, listed in `signoff/pending` |
| starting utilization | 52% | 52.00% | met |
| outline | 1:4 | 95.094 x 380.430 um (4.0006), core 92.93 x 378.27 um | met |
| SLVT share | at most 28% | 8.6% (8,617 of 100,578) | met |
| scan shift of every chain | no mismatch | 8 chains, 0 mismatches | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, routing, drc, slack and electrical fail | missed |
| LVS, gate simulation, equivalence, crossings, structure, grid, clocks | sign-off | pass | met |

## Closed and open

Closed: specification, interface and review table, bit-exact reference
model and vectors, the whole RTL at LANES = 2 with all eight macros, the
testbench with its eleven runs, constraints for both modes, the flow from
synthesis to GDS with its floorplan, pins, power grid, manufacturability
rules, scan stitching and designed clock trunk, the rule check, the clock
report, the hand-off views, and CI.

The RTL is frozen: `rtl/` is as it was at commit `97418b8`, and the
freeze was declared at commit `ea5e2ef`. After it, an RTL change needs a
reason from a report, a review or a failing test.

Open: the block is about twice the planned cell count. The first pass to
GDS misses hold in both modes, the slew limit on seven scan-enable pins,
the port buffers on `scan_out`, six M4 spacing faults where the macros of
a column abut, 1,936 V6 spacing faults in the power grid's via stacks,
109 short pieces of clock trunk below M6, and the plan's split of the
insertion budget (`runs/run3.rst`). These misses stand in
`signoff/pending` with their figures. The ECO stage (`make -f
flow/Makefile eco`) exists but has not been run on the routed block. The
block is not signed off.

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
flow from synthesis to GDS (`make -f flow/Makefile finish`, about three
hours on 8 to 10 threads, 33 GB at detailed routing), then
`signoff run signoff/tynset.toml`, and then the project's own checks on
the final database: scan shift through every chain, the four-state
simulation, the clock report, the floorplan check and the rule check. It
passes only on SIGNOFF PASS and a pass of every own check. It runs outside
CI. run3 was built stage by stage with the same settings, not by one
`make signoff`.

Other targets: `make bench` (testbench under sign-off), `make vectors`,
`make fourstate`, `make scan-sim`, `make scan-selftest`, `make views`
(hand-off views, `doc/integration.rst`), `make -f flow/Makefile place`,
`cts`, `route`, `finish`, `eco`, `clock_report`, `rule_check`,
`final_floorplan`, and `make -f flow/Makefile test_checks
test_clock_report test_rule_check` (the checks on damaged databases).
