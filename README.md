# Tynset-NLU

Tynset-NLU is the softmax and layer-normalization unit of an automotive
transformer NPU. Rows of up to 2,048 BF16 elements arrive from the matrix
engine on a 128-bit valid/ready stream and are normalized in two passes over
ping-pong row buffers. A shadow checker tests every output row and reports to
the chip's fault collector, and a register port on its own clock sets the
mode and tolerances. The block is implemented flat on ASAP7 at 900 MHz (SS,
0.63 V, 100 C) with eight `fakeram_256x64` macros, under the product's
manufacturability rules.

<img src="runs/run19_routed.png" width="120" alt="routed block, registers of each unit in colour">

The picture is the routed block of run19: the row buffer in the west
column, gamma and beta in the east column, the scalar unit and the hub
between them, the lanes north and south.

## Targets and results

The figures below are run19's (`runs/run19.rst`), a `make signoff` from a
clean clone of commit `1bcaf9c`, with its sign-off repeated on the same
database at commit `9c6aa0c`, which adds only the bench sweeps, vectors and
documents. It is the layout of the RTL as repaired after the freeze (a
configuration write after both resets, a header at a MODE write that
clears enable, the row rate at `LANES = 8`, and a configuration write
around a short core reset). Both sign-offs gave SIGNOFF PASS with every
check of the command. The clock report fails on the trunk's share of the
insertion budget and the rule check on four clock trunk pieces, and the
clock trunks also miss their target near the pins, so the block does not
yet meet every target (see Closed and open). Timing is sign-off's, with
parasitics extracted from the routed layout and 5% derates. The commits
after `9c6aa0c` change only documents, the open items and run records.

`runs/signoff.csv` holds run19's sign-off figures, as `signoff run
--record` wrote them. Release 1.0 (tag `v1.0`) is the database of run6
(`runs/run6.rst`, commit `5e0115a`): SIGNOFF PASS, figures in
`runs/signoff.csv` at commit `e76aa6b`, release note `doc/release.rst`.

| Target | Required | Measured | State |
|---|---|---|---|
| core clock, func setup | 1.111 ns at SS, FF and TT | worst slack +38.5 ps (SS) | met |
| shift setup | 10 ns | worst slack +836.3 ps (SS) | met |
| hold, func and shift | 8 ps uncertainty, no negative slack | +5.1 ps (FF), +27.0 ps at SS | met |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | worst slew 238.3 ps at SS, 192.7 at FF, against 320; capacitance 13.2 fF against 23.0 | met |
| clk insertion delay | at most 350 ps | 283.3 ps at SS, 187.2 ps at FF | met |
| clk skew | at most 80 ps | 35.1 ps at SS, 27.1 ps at FF | met |
| reg_clk insertion and skew | 350 ps and 80 ps | 94.6 ps and 5.3 ps at SS | met |
| clock budget split | trunk 130, branch 40, gate 35, local 110 ps | 135.9, 35.7, 18.9, 92.8 ps | missed (trunk), listed |
| clock trunks on M6 and M7 | none below M6 apart from vias | 4 pieces on M5 away from pins, and 2,456 pieces (404.0 um) within 1 um of pins, which the rule check lets pass | missed, listed |
| reserved M6 and M7 tracks | no block wire on them | none | met |
| padding | one site beside every flop and 4-pin cell | no violation | met |
| routing | no open, short or spacing fault | none (route repair round: 0 markers on all three grids) | met |
| DRC | no class of error beyond a stock block's | none | met |
| static IR drop | at most 3% per rail, 2 mW per macro | 1.47% on VDD (10.3 mV), 1.30% on VSS, ideal supplies at the M9 pins | met |
| row rate at LANES = 2 | 1,024 cycles a 2,048-element row | `FIGURE row_cycles 1024` | met (bench) |
| row rate at LANES = 8 | 256 cycles a 2,048-element row | 257 (`make bench-lanes8`, the specification's rate with a cycle for each header) | missed by one cycle; 8 is not a sign-off size |
| verdict after the last beat | at most 7 cycles | 4 cycles | met (bench) |
| cells | about 48,000 as placed (an estimate) | 100,950 as placed | missed, listed |
| starting utilization | 52% | 51.99% | met |
| outline | 1:4 at 52% from the synthesized area, die at most 36,200 um2 (the freeze's) | 94.554 x 378.270 um (4.0006), 35,767 um2 | met |
| SLVT share | at most 28% | 7.9% (8,020 of 100,950) | met |
| scan shift of every chain | no mismatch | 8 chains, 0 mismatches | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, from a clean `make signoff` and again at `9c6aa0c` | met |
| power | (no limit) | 64.07 mW over the workload at TT | recorded |

## Closed and open

Closed: specification, interface and review table, bit-exact reference
model and vectors, the whole RTL at LANES = 2 with all eight macros, the
testbench with its twelve sign-off runs and `make bench-lanes8`,
constraints for both modes, the flow from synthesis to GDS with its
floorplan, pins, power grid, manufacturability rules, scan stitching,
designed clock trunk and its pre-route, shift-mode repair and ECO stage
with its route repair round, the rule check, the clock report, the
hand-off views with their read-back, and CI. run19, one `make signoff` from
a clean checkout of commit `1bcaf9c`, passed sign-off (SIGNOFF PASS) with
every check of the command, and again with the bench of commit `9c6aa0c`.
Its own checks passed the scan shift, the four-state simulation and the
floorplan check. The die, sized from the synthesis at 52% starting
utilization, stays within the freeze die's area.

The RTL was frozen at commit `97418b8` (declared at `ea5e2ef`). Commits
`4009305`, `089b34a`, `74d791b` and `1bcaf9c` changed it after the freeze,
each for a bench run that failed before it and passes after it
(`reset_both`, `mode_edge`, `rate8` and the short-reset sweeps of
`reset_both`, `doc/verification.rst`). Since `1bcaf9c` a configuration
write made while `rst_n` holds the core in reset is acknowledged only
once the core has left reset (`doc/interface.rst`, Register port).

Open, each in `signoff/pending` with its figure:

- The clock trunk takes 135.9 ps against its 130 ps share of the
  insertion budget (run17: 161.6 ps on another placement of the same tree
  scripts). The branch, gate and local levels are within their shares, and
  the insertion (283.3 ps) and the skew (35.1 ps) within their limits.
  Three attempts on the trunk have missed (`runs/closure_fixes.rst`), and
  the trunk's wire delay varies by about 20 ps between placements
  (`runs/run19.rst`).
- The rule check finds 4 pieces of clock nets above the leaf level on M5
  away from their pins (5 in run17, 24 in run12). The detailed router has
  no per-net layer range, so the flow routes the trunk nets first, with
  M2 to M5 blocked outside a window at each pin, and keeps them as fixed
  wires (`flow/clock_preroute.tcl`); the pieces are the pre-route's own
  short steps.
- The clock trunks also miss their target at the pins: 2,456 pieces of
  trunk nets on M1 to M5 within 1 um of a pin, 404.0 um in all, are wires
  and not vias. The rule check lets them pass under the specification's
  allowance for pieces near a pin, which is weaker than the requirement;
  this target is missed.
- The block has about twice the cells that the requirements estimated.

Known weaknesses that fail no check: the grid's M6 and M7 via-stack pads
stand 52 to 63 nm from a reserved track's wire, against 72 nm in the
technology LEF's table for wide metal (`doc/integration.rst`, Limits); the
global router plans no route over the abstract; no bench run fails 2^18
rows, so bit 18 and above of the fault count are never set by the bench
(`doc/verification.rst`); `rate8` runs only under `make bench-lanes8`,
since sign-off builds the design at its own `LANES`; and no bench run fails
without the core's acknowledgement, without applying, of a configuration
request already high after its reset, which commit `1bcaf9c` added beside
the register side's repair (`runs/run19.rst`, Not checked).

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
four-state Icarus simulation after reset and its self-test, builds and
runs the bench at `LANES = 8` (`make bench-lanes8`), tests the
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
runs outside CI, for about 150 min on 12 threads (run17: 148 min, of which
the clock trunk pre-route took 18.5 min at 26 GB, detailed routing 44 min
at 34 GB, the ECO stage 43 min and sign-off 14 min), with up to 35 GB in
the ECO's reroute. On a slower machine run15 took 290 min.

Other targets: `make bench` (testbench under sign-off), `make bench-lanes8`,
`make vectors`,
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
