# Tynset-NLU

Tynset-NLU is the softmax and layer-normalization unit of an automotive
transformer NPU. Rows of up to 2,048 BF16 elements arrive from the matrix
engine on a 128-bit valid/ready stream and are normalized in two passes over
ping-pong row buffers. A shadow checker tests every output row and reports to
the chip's fault collector, and a register port on its own clock sets the
mode and tolerances. The block is implemented flat on ASAP7 at 900 MHz (SS,
0.63 V, 100 C) with eight `fakeram_256x64` macros, under the product's
manufacturability rules.

<img src="runs/placed.png" width="120" alt="placed block, registers of each unit in colour">

The picture is the placed block of run1 (commit `4c21637`): the row buffer
in the west column, gamma and beta in the east column.

## Targets and results

Figures are from run1 at commit `4c21637` (`runs/placed_lanes2.rst`) and
from the sign-off function checks at commit `e9e8c85`, unless the row says
otherwise. Timing is at placement with ideal clocks, so it is an estimate.

| Target | Required | Measured | State |
|---|---|---|---|
| core clock at SS, func setup | 1.111 ns, WNS within 55 ps at placement | worst slack +96.2 ps | met at placement |
| shift setup at SS | 10 ns | worst slack +851 ps | met at placement |
| hold, uncertainty 8 ps | no negative slack | +8.8 ps (ideal clocks) | not judged before the clock tree |
| row rate at LANES = 2 | 1,024 cycles a 2,048-element row | `FIGURE row_cycles 1024` | met (bench) |
| verdict after the last beat | at most 7 cycles | 4 cycles | met (bench) |
| cells | about 48,000 as placed | 95,073 as placed (96,327 synthesized) | missed, listed in `signoff/pending` |
| starting utilization | 52% | 51.98% | met |
| outline | 1:4 | 94.824 x 379.350 um (4.000) | met |
| SLVT share | at most 28% | 7.8% at placement | met so far |
| bench, coverage, mutants | every run passes, 90% lines and branches, 85% and 70% of mutants | all pass | met |
| early sign-off on the placed database | lock, sdc, constrained, exceptions, taps | PARTIAL, all five pass | met |
| skew, insertion, routing, IR drop, DRC, LVS, rule check | see the specification | not run yet | open |

## Closed and open

Closed: specification, interface and review table, bit-exact reference model
and vectors, the whole RTL at LANES = 2 with all eight macros, the testbench
with its eleven runs, constraints for both modes, the flow through detailed
placement with its floorplan, pins, power grid and manufacturability rules,
and CI.

Open: the block is about twice the planned cell count; the clock tree,
routing, GDS and the full sign-off have not been run (a first look with the
stock clock tree and global routing is in `runs/cts_first_look.rst`); the
rule-check script on the routed database does not exist yet. The block is
not signed off.

The scan chains are stitched by location after global placement (eight
chains, chain 7 for `reg_clk`), and `make scan-sim` shifts a pattern through
every chain of the stitched netlist (`make scan-selftest` shows it failing
on a broken chain). Neither runs in CI, because the netlist simulation takes
about three minutes.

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

Other targets: `make bench` (testbench under sign-off), `make vectors`,
`make fourstate`, `make scan-sim`, `make scan-selftest`,
`make -f flow/Makefile place` (through detailed placement) and
`make -f flow/Makefile test_checks` (the flow's checks on damaged
databases).
