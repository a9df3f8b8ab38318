# Jellyfish-TDEC

Jellyfish-TDEC (`tdec`) is the receive turbo decoder of a broadband powerline
modem, for IHP SG13G2 at 120 MHz. It takes two carriers per beat from the FFT
block, demaps them into channel LLRs up to 1024-QAM, decodes a duo-binary
8-state turbo code with two max-log-MAP SISO cores, re-estimates each
carrier's channel and noise between two outer passes, marks impulse-hit
carriers for erasure, and sends 2,048 decoded bits a block to the MAC. It is
one flat block with ten SRAM macros, a register ring on its own clock, and
eight scan chains.

![Placed tdec](runs/placed.png)

The design is not signed off. The picture shows the placed design, coloured by
unit (re-estimator cyan, demapper blue, crossbar green, core 0 red, core 1
orange, macros grey). Routing, the full sign-off run and the kit-update ECO
are still open (see Status).

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Block of 2,048 bits, worst tone map | at most 11,000 cycles | 10,628 | bench run `workload`, `signoff run --only design,bench` at 976925a |
| Setup at the slow corner, placed, ideal clock | WNS no worse than -0.42 ns (5% of the period) | -0.43 ns in `place-1` (RTL d326e75), -7.87 ns in `place-3` (current RTL): missed | runs/placement.rst |
| Starting utilization | 52% | 51.9% in `synth-1`, 52.75% at 20251a5 | floorplan of `synth-1` (doc/floorplan.rst), `tests/targets_check.py` |
| SRAM clock lead | 0.8 to 1.0 ns at slow, at least 0.3 ns at fast | 0.81 to 0.98 ns at slow, 0.30 to 0.43 ns at fast in `place-1`; 0.78 to 1.08 ns at slow (two pins missed), 0.31 to 0.43 ns at fast at 20251a5, routed | `place-1` clock tree (runs/clock_tree.rst), `tests/targets_check.py` on `6_final.odb` |
| Hold buffers on SRAM inputs | none needed | 0 in `place-1` (1,038 hold buffers elsewhere), 5 at 20251a5, routed: missed | `place-1` clock tree, `tests/targets_check.py` on `6_final.odb` |
| Bench runs | every run passes | 12 of 12 | `signoff run --only design,bench` at 976925a |
| Mutants | 85% of 30, 70% of 20 in control | 77% (23 of 30), 70% (14 of 20): missed | `signoff run --only mutants` at 992b93d |
| Synthesized cells | planned 68,000 (limit 1.5 times) | 140,247 (131,965 without buffers): missed | `synth-1` (runs/synthesis.rst) |
| Global route overflow | none | 0 on every layer, WNS -0.60 ns with the tree | `place-1` |
| Detailed routing and antennas | no violation | 0 and 0 after repair, GDS written; finish WNS +0.07 ns (flow report, not sign-off) | `place-1` (RTL d326e75) |
| Zone C local density | below 65% | 67.1 to 69.3% at placement density 0.60 in earlier runs; 62.9% placed and 72.4% routed at 20251a5: missed | flow runs, `tests/floorplan_check.py`, `tests/targets_check.py` |
| Scan chains shift | every chain | 8 of 8, 1,806 or 1,807 flops each | `tests/scan_shift/run.sh` on the placed, clock-tree and routed databases of 20251a5 |
| Control outputs after reset, four-state | never X or Z | none at 4,589 `clk` and 956 `ring_clk` edges | `tests/four_state/run.sh` on the synthesized and placed netlists of 20251a5 |
| Port register skew | within the clock's setup uncertainty | 0.195 ns (`fft_*`), 0.027 ns (`mac_*`), 0.034 ns (`ring_*`) at slow | `tests/targets_check.py` on `6_final.odb` of 20251a5 |
| Setup and hold in every mode with OCV, routed | met | not yet run | |
| Static IR drop | 3% per rail | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |
| ECO on the updated kit | under 4% of instances touched | not yet run | |

## Status

Closed: the specification and interface, the bit-exact reference model and its
vectors, the full RTL at `CORES` = 2, the self-checking testbench (all twelve
runs pass), constraints for `func` and `shift`, and the flow through placement,
clock tree and global routing with the own floorplan, pins, power grid, scan
chains and early SRAM clocks. CI runs the model tests, the bench and mutants,
the flow through placement with its own checks, the early sign-off run and the
floorplan check.

Open:

- The synthesized design is about twice the 68,000 cells of the limits (four
  times the 34,000 of the plan), because the demapper and the re-estimator
  carry far more arithmetic than the plan estimated. The function was neither
  cut nor padded, and the size check will fail until the arithmetic is
  shared.
- Placed setup slack: the first placement met -0.43 ns against -0.42 ns, but
  later placements of the same SISO RTL end at -8 to -9 ns. The cause is in
  the paths: the cores' window selects drive over a thousand loads each and
  become long buffer chains. Copying those registers (79f29ed) took the
  placed TNS from -38,812 to -18,447 ns but the WNS only to -7.87 ns
  (runs/placement.rst).
- Mutants: 23 of 30 caught over all modules (26 needed).
- A routed GDS exists only for the older RTL of `place-1`; the full `signoff run`, coverage, RTL
  freeze and the kit-update ECO. On the routed database of 20251a5 the
  own scan shift passes, and the targets check misses two SRAM clock pins at
  the slow corner, zone C and the hold buffers on SRAM inputs.

Misses that CI sees stand in `signoff/pending` with their figures.

## Using the repository

| Command | What it does |
| --- | --- |
| `make model` | tests of the reference model |
| `make cases` | writes the testbench vectors from the model |
| `make unit` | unit testbenches of the SISO core, demapper, re-estimator, ring and top |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make place` | synthesis, floorplan and placement under `build/tdec` |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | what CI runs on every landing (the test command) |
| `make signoff` | the level from a clean checkout to GDS, then the full sign-off run and the three own checks below |
| `make scan-shift` | shifts a stream through each scan chain of `build/tdec/final.odb` (`tests/scan_shift/run.sh`) |
| `make four-state` | four-state simulation of the synthesized netlist through reset and idle (`tests/four_state/run.sh`) |
| `make targets-check` | utilization, zone C density, SRAM clock lead and port-register clocks of the final database (`tests/targets_check.py`) |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, SDC and a Liberty model for each corner in `build/tdec/handoff` |

The test command is `make ci`.

`build/` is where every result goes. Make it a link to a folder under
`/var/cache` on a work machine (`ln -s /var/cache/tdec/build build`); CI starts
with an empty one.

## Tools

The project needs the installed `signoff` command (the sign-off: only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`), Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the IHP
SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs the Python
packages it uses.

## Documents

`doc/specification.rst` (the plan, with the algorithm to the bit),
`doc/interface.rst` (ports, beats, registers, resets), `doc/microarchitecture.rst`,
`doc/floorplan.rst`, `doc/model.rst`, `doc/verification.rst`,
`doc/design_review.rst` and `doc/integration.rst`.
