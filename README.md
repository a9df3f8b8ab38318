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

The design is not signed off. The placed layout above is the furthest stage
whose figures are in this repository; routing, the full sign-off run and the
kit-update ECO are still open (see Status).

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Block of 2,048 bits, worst tone map | at most 11,000 cycles | FIGURE_CYCLES | bench run `workload` (BENCH_COMMIT) |
| Setup at the slow corner, placed, ideal clock | WNS no worse than -0.42 ns at placement | PLACE_WNS | PLACE_RUN |
| Starting utilization | 52% | 51.9% | floorplan of the first synthesis (doc/floorplan.rst) |
| SRAM clock lead | 0.8 to 1.0 ns at slow, at least 0.3 ns at fast | CTS_LEAD | CTS_RUN |
| Hold buffers on SRAM inputs | none needed | 0 | CTS_RUN |
| Synthesized cells | planned 68,000 (limit 1.5 times) | SYNTH_CELLS | flow synthesis (runs/) |
| Setup and hold in every mode with OCV, routed | met | not yet run | |
| Static IR drop | 3% per rail | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |
| ECO on the updated kit | under 4% of instances touched | not yet run | |

## Status

Closed: the specification and interface, the bit-exact reference model and its
vectors, the full RTL at `CORES` = 2, the self-checking testbench, constraints
for `func` and `shift`, and the flow through placement and clock tree with the
own floorplan, pins, power grid, scan and memory clock scripts.

Open items stand in `signoff/pending`, each with its figure and cause. The
synthesized design is about twice the planned size, because the demapper and
the re-estimator carry far more arithmetic than the plan estimated; the
function was neither cut nor padded.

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
| `make signoff` | every level from a clean checkout to GDS, then the full sign-off |

The test command is `make ci`.

`build/` is where every result goes. Make it a link to a folder under
`/var/cache` on a work machine (`ln -s /var/cache/tdec/build build`); CI starts
with an empty one.

## Tools

The project needs the installed `signoff` command (the sign-off: only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`), Verilator, Python 3 with NumPy and pytest, and the IHP
SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs the Python
packages it uses.

## Documents

`doc/specification.rst` (the plan, with the algorithm to the bit),
`doc/interface.rst` (ports, beats, registers, resets), `doc/microarchitecture.rst`,
`doc/floorplan.rst`, `doc/model.rst`, `doc/verification.rst`,
`doc/design_review.rst` and `doc/integration.rst`.
