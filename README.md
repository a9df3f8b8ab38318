# Jellyfish-TDEC

Jellyfish-TDEC (`tdec`) is the receive turbo decoder of a broadband powerline
modem, for IHP SG13G2 at 120 MHz. It takes two carriers per beat from the FFT
block, demaps them into channel LLRs up to 1024-QAM, decodes a duo-binary
8-state turbo code with two max-log-MAP SISO cores, re-estimates each
carrier's channel and noise between two outer passes, marks impulse-hit
carriers for erasure, and sends 2,048 decoded bits a block to the MAC. It is
one flat block with ten SRAM macros, a register ring on its own clock, and
eight scan chains.

![Routed tdec](runs/routed.png)

The design is not signed off. The picture shows the routed design of
`route-1` (macros light green, Metal2 to Metal5 wiring over the band). The
first full sign-off run, `signoff-1`, had failing checks and was stopped
while its DRC still ran, so it gave no verdict. Its misses are listed below
and in `signoff/pending`.

## Targets and results

Figures of `signoff-1` come from `signoff run signoff/tdec.toml` on the routed
database of `route-1` (RTL 79f29ed, flow 47703d5), unless the row names
another run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Block of 2,048 bits, worst tone map | at most 11,000 cycles | 10,628 | bench run `workload`, `signoff-1` |
| Bench runs on RTL, synthesized and final netlists | every run passes | 12 of 12 on RTL; 24 of 24 gate-level items | `signoff-1` (bench, gatesim) |
| Coverage | 90% of lines and of branches | 99.91% of lines, 98.97% of branches | `signoff run --only coverage` at 0e6a233; passes again at e96bc65 |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30: missed; 15 of 20 | `signoff-1` (mutants) |
| Placed setup, slow corner, ideal clock | WNS no worse than -0.42 ns | -0.00 ns, TNS -0.01 ns | `place-4` (runs/placement.rst) |
| Setup, `func`, slow corner, routed | met | -0.197 ns, 20 of 29,815 endpoints: missed | `signoff-1` (slack) |
| Hold, fast corner, routed | met | -0.0001 ns at `fft_data[56]`, 1 endpoint: missed | `signoff-1` (slack) |
| Recovery, `shift`, slow corner | met | -0.52 ns on the raw `rst_n` through the synchronizer bypass: missed | `signoff-1` (slack) |
| Slew, capacitance, fanout | Liberty and SDC limits | 35 slew and 76 capacitance pins over at slow, one ring clock buffer with 16 loads: missed | `signoff-1` (electrical) |
| Synthesized cells | at most 1.5 times the 68,000 planned | 133,803 without buffers and ties: missed | `signoff-1` (size) |
| Starting utilization | 52% | 52.75% | `tests/targets_check.py` on `route-1` |
| Static IR drop | 3% per rail | 0.07% (VDD), 0.06% (VSS), fed at every TopMetal1 pin | `signoff-1` (ir) |
| DRC | clean | no verdict: the deck sets finished so far (main, front, wells and three extra sets) report 0 errors, three extra sets were still running at stop | `signoff-1` (drc) |
| LVS, antennas, routing | clean | passed | `signoff-1` (lvs, antenna, routing) |
| Equivalence, final to synthesized and to RTL | proved | passed (RTL after e96bc65) | `signoff-1` (equiv), `signoff run --only rtl` at e96bc65 |
| Clock-domain crossings | listed schemes | passed once listed | `signoff run --only structure,crossings` at the allow and crossing entries |
| SRAM clock lead | 0.8 to 1.0 ns at slow, at least 0.3 ns at fast | 0.78 to 1.08 ns at slow (two pins outside), 0.31 to 0.43 ns at fast: missed | `tests/targets_check.py` on `route-1` |
| Hold buffers on SRAM inputs | none | 5: missed | `tests/targets_check.py` on `route-1` |
| Zone C local density | below 65% | 62.9% placed, 72.4% routed: missed | `tests/floorplan_check.py`, `tests/targets_check.py` |
| Scan chains shift | every chain | 8 of 8, 1,806 or 1,807 flops each | `tests/scan_shift/run.sh` on `route-1` |
| Control outputs after reset, four-state | never X or Z | none at 4,589 `clk` and 956 `ring_clk` edges | `tests/four_state/run.sh` on the synthesized netlist |
| Port register skew | within the clock's setup uncertainty | 0.195 ns (`fft_*`), 0.027 ns (`mac_*`), 0.034 ns (`ring_*`) at slow | `tests/targets_check.py` on `route-1` |
| ECO on the updated kit | under 4% of instances touched | not started | |

Timing across the block is the sign-off's own flat timing, since `tdec` is a
single flat level with no partition. The IR-drop figure assumes a feed at
every TopMetal1 pin shape, so it is an optimistic estimate until the chip's
feed points are given to the sign-off as sources.

## Status

Closed: the specification, interface and integration notes; the bit-exact
reference model and its vectors; the full RTL at `CORES` = 2, frozen at
79f29ed with one reasoned change since (e96bc65, listed in the
specification); the self-checking testbench; constraints for `func` and
`shift`; the flow from synthesis to GDS with the own floorplan, pins, power
grid, scan chains, clock tree with early SRAM clocks, and routing; the first
full sign-off run; and the own scan-shift, four-state and targets checks.
The outline is frozen at 4,748.16 by 1,198.26 um (specification, Outline and
RTL freeze).

Open, each with its figure in `signoff/pending` or the table above:

- Setup, hold, recovery and electrical misses of `signoff-1`. The routed-database
  ECO (`make eco-timing`, variant `closed`) repairs slew and capacitance
  with margins for the maximum RC, upsizes the core reset tree, splits the
  ring clock root and repairs setup and hold (runs/signoff.rst).
- Size: 133,803 logic cells against at most 102,000. The demapper and the
  re-estimator carry far more arithmetic than the plan estimated, and the
  function was neither cut nor padded.
- Mutants: 23 of 30 (26 needed). Six survivors change no output.
- SRAM clock leads, hold buffers on SRAM inputs and zone C density after the
  tree and repair (own targets check).
- The kit-update ECO (`tdec_eco`) is not started.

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
| `make eco-timing` | the routed-database ECO for the last timing and electrical misses, as the flow variant `closed`; judge it with `signoff run signoff/tdec.toml -D variant=closed` |
| `make routed-picture` | the routed picture in runs/ from the flow's final report |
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
