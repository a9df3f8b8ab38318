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

The design is not signed off. The picture shows the routed design after the
closing ECO (variant `closed2`; macros light green, Metal2 to Metal5 wiring
over the band). The latest complete sign-off run, `signoff-2`, ran every
check on the first ECO's database (variant `closed`) and ended SIGNOFF FAIL:
the rtl check failed, and slack, electrical, size and mutants were open. The
closing ECO then met setup and hold at every corner in `signoff-3`, which ran
every check but DRC on `closed2` (runs/signoff.rst). Each miss stands in
`signoff/pending`.

## Targets and results

Figures come from `signoff run signoff/tdec.toml` as named in the Run
column. `signoff-2` is the complete run on variant `closed` (commit c07a2a5),
and `signoff-3` ran every check but DRC on variant `closed2` (commit 1827be3).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Block of 2,048 bits, worst tone map | at most 11,000 cycles | 10,628 | bench run `workload`, `signoff-2` |
| Bench runs on RTL, synthesized and final netlists | every run passes | 12 of 12 on RTL; 24 of 24 gate-level items | `signoff-2` (bench, gatesim) |
| Coverage | 90% of lines and of branches | 99.91% of lines, 98.97% of branches | `signoff-2` (coverage) |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30: missed; 16 of 20 | `signoff run --only lock,design,bench,coverage,mutants` at d6e7ae7 |
| Placed setup, slow corner, ideal clock | WNS no worse than -0.42 ns | -0.00 ns, TNS -0.01 ns | `place-4` (runs/placement.rst) |
| Setup, every mode, slow corner, routed | met | -0.036 ns, 1 endpoint (`closed`); +0.046 ns (`closed2`) | `signoff-2`, `signoff-3` (slack) |
| Hold, every mode, fast corner, routed | met | -0.001 ns at `fft_data[56]` (`closed`); +0.032 ns (`closed2`) | `signoff-2`, `signoff-3` (slack) |
| Recovery and removal, every mode | met | met | `signoff-2`, `signoff-3` (slack) |
| Slew, capacitance, fanout | Liberty and SDC limits | 51 capacitance and 5 slew pins over (`closed`); one flop output at 311.4 fF against 300 (`closed2`): missed | `signoff-2`, `signoff-3` (electrical) |
| Synthesized cells | at most 1.5 times the 68,000 planned | 133,803 without buffers and ties: missed | `signoff-2` (size) |
| Starting utilization | 52% | 52.75% | `tests/targets_check.py` on `closed2` |
| Static IR drop | 3% per rail | 0.067% (VDD), 0.060% (VSS), fed at every TopMetal1 pin | `signoff-2` (ir) |
| Power, workload at typical | reported | 133.8 mW | `signoff-2` (power) |
| DRC | clean | 0 errors in every rule set (about 4 hours) | `signoff-2` (drc); not run on `closed2` |
| LVS, antennas, routing | clean | passed | `signoff-2`, `signoff-3` (lvs, antenna, routing) |
| Equivalence, final to synthesized | proved | passed | `signoff-2`, `signoff-3` (equiv) |
| Final netlist to RTL | proved | failed in `signoff-2` after the check retried under load (see signoff/pending); 7 of 7 on `closed2` | `signoff-2`, `signoff-3` (rtl) |
| Clock-domain crossings | listed schemes | passed | `signoff-2` (crossings) |
| SRAM clock lead | 0.8 to 1.0 ns at slow, at least 0.3 ns at fast | 0.78 to 1.08 ns at slow (two pins outside), 0.31 to 0.43 ns at fast: missed | `tests/targets_check.py` on `closed2` |
| Hold buffers on SRAM inputs | none | 5: missed | `tests/targets_check.py` on `closed2` |
| Zone C local density | below 65% | 62.9% placed, 74.1% after the ECOs: missed | `tests/floorplan_check.py`, `tests/targets_check.py` on `closed2` |
| Scan chains shift | every chain | 8 of 8, 1,806 flops each (`closed`); the testbench does not build on `closed2` (see Status) | `tests/scan_shift/run.sh` |
| Control outputs after reset, four-state | never X or Z | none at 4,589 `clk` and 956 `ring_clk` edges | `tests/four_state/run.sh` on the synthesized netlist |
| Port register skew | within the clock's setup uncertainty | 0.195 ns (`fft_*`), 0.026 ns (`mac_*`), 0.318 ns (`ring_*`) at slow | `tests/targets_check.py` on `closed2` |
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
grid, scan chains, clock tree with early SRAM clocks, and routing; two ECO
stages on the routed database (runs/eco.rst); the first complete sign-off
run with a verdict (`signoff-2`, DRC clean); and the own scan-shift,
four-state and targets checks. The outline is frozen at 4,748.16 by
1,198.26 um (specification, Outline and RTL freeze).

Open, each with its figure in `signoff/pending` or the table above:

- The closing ECO of this session (commit 1518b3f) left the nets behind the
  new scan-input buffers with the ports' names, so the netlist written from
  `closed2` drives `scan_in[2]` to `scan_in[4]` from those buffers. The
  sign-off's structure check and the scan shift build both fail on it. The
  script now keeps each port's name on the port's net and buffers drivers
  from 95% of the capacitance limit, and `make eco-close` will rebuild
  `closed2` with it (about two hours). DRC has not run on `closed2`.
- Size: 133,803 logic cells against at most 102,000. The demapper and the
  re-estimator carry far more arithmetic than the plan estimated, and the
  function was neither cut nor padded.
- Mutants: 24 of 30 (26 needed). The six survivors change no output under
  the interface's rules (verification guide, Mutants).
- SRAM clock leads, hold buffers on SRAM inputs and zone C density after the
  tree and repair (own targets check).
- The rtl check of `signoff-2` failed after retrying under load. With
  patience 8 it passed 7 of 7 on `closed2` in `signoff-3`.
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
| `make signoff` | the level from a clean checkout to GDS and through both ECO stages, then the full sign-off run on `closed2` and the three own checks below |
| `make scan-shift` | shifts a stream through each scan chain of the final database, variant `closed2` unless `FINAL_VARIANT` names another (`tests/scan_shift/run.sh`) |
| `make four-state` | four-state simulation of the synthesized netlist through reset and idle (`tests/four_state/run.sh`) |
| `make targets-check` | utilization, zone C density, SRAM clock lead and port-register clocks of the final database (`tests/targets_check.py`) |
| `make eco-timing` | the first routed-database ECO, as the flow variant `closed` |
| `make eco-close` | the closing ECO on `closed`, timed with the sign-off's extraction, as the variant `closed2`, which `signoff/tdec.toml` judges by default |
| `make routed-picture` | the routed picture in runs/ from the flow's final report |
| `make handoff` | GDS, abstract LEF, netlist, SPEF, SDC and a Liberty model for each corner in `build/tdec/handoff` |
| `make kit` | the updated kit of the requirements' kit update in `build/kit`: technology LEF and extraction rules with 12% more wire capacitance, and the barred cell list (`flow/scripts/kit_update.py`) |
| `make eco-check` | barred cells, macro places and touched cells of the kit-update ECO (`ECO`) against its base (`BASE`), beside `signoff/tdec_eco.toml` (`tests/eco_check.py`) |
| `make eco-kit` | the kit-update ECO on `KIT_BASE` (default `closed2`), timed with the sign-off's extraction under `signoff/tdec_eco.toml`, as the variant `kit`, then `make kit-check` and `make eco-check` (runs/eco_kit.rst) |
| `make kit-check` | every net of the kit ECO's base keeps its name, and every port its net, in the variant `kit` (`flow/scripts/kit_check.tcl`) |
| `make cap-study` | times `STUDY_DB` at slow and fast with the kit's and the raised extraction (`tests/cap_study/run.sh`) |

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
