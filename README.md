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

The design is not signed off. The picture shows the routed final database of
the rebuilt flow after both passes of its closing ECO (variant `closing2`;
macros light green, Metal2 to Metal5 wiring over the band), which
`signoff/tdec.toml` and `make signoff` judge. Its complete sign-off run,
`signoff-7`, passed every class that had reported when this page was
written (structure, electrical, equivalence, gate-level simulation, clocks,
constraints, routing, power, IR, lvs, rtl and the rest), but failed setup
by 0.477 ns at 2 endpoints in the re-estimator's odd lane, behind a chain of
29 buffers that the closing ECO's own repair put on a side path
(runs/closure.rst), and left mutants open. Its DRC was still running. A
third run of that ECO pass, which repairs by sizing, pin swaps and useful
skew only, met every timing and electrical item of the sign-off on its trial
database (`signoff-8` on variant `closing2b`: setup +0.208 ns, hold +0.039
ns); `make signoff` has yet to rebuild `closing2` with it and run the
complete sign-off. Each open item stands in `signoff/pending`.

## Targets and results

Figures come from `signoff run signoff/tdec.toml` as named in the Run column,
or from the project's own checks. `signoff-7` is the complete run on the
rebuilt flow's final database after both passes of the closing ECO (variant
`closing2`, `make signoff` at commit a1af51c); where it had not reported a
figure when this page was written, the row names the earlier run:
`signoff-4` ran every check but DRC on the closing ECO of the earlier line
(variant `closed2`, run at commit a30f5c5), and `signoff-2` is the last
complete run with DRC on the first ECO of that line (variant `closed`,
commit c07a2a5).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Block of 2,048 bits, worst tone map | at most 11,000 cycles | 10,628 | bench run `workload`, `signoff-4` (goals) |
| Bench runs on RTL, synthesized and final netlists | every run passes | 16 of 16 bench items; 24 of 24 gate-level items | `signoff-7` (bench, gatesim) |
| Coverage | 90% of lines and of branches | passed; 99.91% of lines and 98.97% of branches in `signoff-4` | `signoff-7`, `signoff-4` (coverage) |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30: missed (open in `signoff-7`, 1 of 2 items); 16 of 20 | `signoff-7`, `signoff-4` (mutants); the prover left all six survivors undecided |
| Placed setup, slow corner, ideal clock | WNS no worse than -0.42 ns | -0.22 ns, TNS -6.72 ns (calibrated wire RC) | `place-5` (runs/closure.rst) |
| Setup, every mode, slow corner, routed | met | -0.477 ns at 2 endpoints in `func` on `closing2`: missed; every other setup item met. On the trial `closing2b` of the pass's third run, +0.208 ns, every item met | `signoff-7`, `signoff-8` (slack) |
| Hold, every mode, fast corner, routed | met | met; +0.041 ns in `clk` at fast on `closing2` | `signoff-7` (slack), `make worst-paths` with its extraction |
| Recovery and removal, every mode | met | met | `signoff-7` (slack) |
| Slew, capacitance, fanout | Liberty and SDC limits | met, 19 of 19 items | `signoff-7` (electrical) |
| Synthesized cells | at most 1.5 times the 268,000 planned | 133,960 | `signoff-7` (size) |
| Outline | 5,689,000 to 5,690,000 um2 | 5,689,530 um2 (4,748.16 by 1,198.26 um) | `signoff-4` (goals) |
| Starting utilization | 52% | 52.77% | `make targets-check` on `closing2` |
| Static IR drop | 3% per rail | passed on `closing2`; 0.066% on `closed2`, fed at every TopMetal1 pin | `signoff-7`, `signoff-4` (ir) |
| Power, workload at typical | reported | power passed on `closing2`; 133.8 mW on `closed2` | `signoff-7`, `signoff-4` (power) |
| DRC | clean | 0 errors in every rule set on `closed` (about 4 hours); running on `closing2` in `signoff-7` | `signoff-2` (drc) |
| LVS, antennas, routing | clean | passed on `closing2`, lvs 13 of 13 | `signoff-7` (lvs, antenna, routing) |
| Equivalence, final to synthesized | proved | passed | `signoff-7` (equiv) |
| Final netlist to RTL | proved | 7 of 7 | `signoff-7` (rtl) |
| Clock-domain crossings | listed schemes | passed | `signoff-7` (crossings) |
| Netlist structure | no undriven or fighting nets | 7 of 7 | `signoff-7` (structure) |
| SRAM clock lead (R3) | 0.8 to 1.0 ns at slow, at least 0.3 ns at fast | on `closing2` 0.709 to 1.067 ns at slow (four pins outside) and 0.266 to 0.432 ns at fast (two under): missed | `make targets-check` with `signoff-7`'s extraction |
| Hold buffers on SRAM inputs | none | 2 on `closing2` (4 before the closing ECO): missed | same |
| Zone C local density (R4) | below 65% | 62.6% on `closing2`; 74.7% on `closed2` | same |
| Scan chains shift | every chain | 8 of 8, 1,806 or 1,807 flops each | `make scan-shift` on `closing2` |
| Control outputs after reset, four-state | never X or Z | none at 4,589 `clk` and 956 `ring_clk` edges | `tests/four_state/run.sh` on the synthesized netlist |
| Port register skew | within the clock's setup uncertainty | 0.088 ns (`fft_*`), 0.045 ns (`mac_*`), 0.011 ns (`ring_*`) at slow | `make targets-check` on `closing2` |
| Kit update: 12% more wire capacitance | reported before choosing the base's margin | setup -0.163 ns at 26 endpoints on the earlier `closed2` | `cap-study-1` (runs/kit_update.rst) |
| ECO on the updated kit | under 4% of instances touched, no barred cell | no routed result yet; trial `eco-kit-4` read -0.168 ns setup after its repair, before routing | runs/eco_kit.rst |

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
grid, scan chains, clock tree with early SRAM clocks, and routing, whose
stages now carry the wire RC calibrated to the sign-off's extraction, zone C's
own placement density, the reset trees, the scan port buffers and the clock
fanout limit; the two-pass closing ECO with retapping of the SRAM clocks on
the routed leads; the derived kit of the kit update, its sign-off configuration
(`signoff/tdec_eco.toml`) and own ECO check; the hand-off views and their
check against the sign-off; and the own scan-shift, four-state, targets and
worst-path report. The outline is frozen at 4,748.16 by 1,198.26 um
(specification, Outline and RTL freeze).

Open, each with its figure in `signoff/pending` or the table above:

- Setup on the final database. The closing ECO now runs in two passes on
  the rebuilt flow's routed database: the first (`closing`) moved 4 SRAM
  clock taps and touched 222 cells; the second (`closing2`) repairs what the
  sign-off's extraction of the first still shows. Both passes read the
  sign-off's SPEF but, until the second pass's second run, timed every net
  that a repair changed with wire load models (`EST-0027`), so their repairs
  were judged on optimistic delays; and the second run's own buffering then
  strung 29 single-load buffers on a side path of the re-estimator's odd
  lane, which `signoff-7` reads as -0.477 ns at 2 endpoints. A third run of
  the pass repairs by sizing and pin swaps only and delays the clock of the
  two odd-lane flops that still miss (useful skew); on its trial database
  (variant `closing2b`) the sign-off's slack and electrical checks met every
  item (`signoff-8`: setup +0.208 ns, hold +0.039 ns), and `make signoff`
  has to rebuild `closing2` with it and run the complete sign-off, DRC
  included (runs/closure.rst). The first pass still lacks the estimate source, which
  the next rebuild of that pass takes in.
- `signoff-7`'s DRC had not reported when this page was written (its
  rule sets take about four hours); lvs (13 of 13), rtl (7 of 7) and IR
  passed, and mutants stayed open at the shortfall below.
- Mutants: 24 of 30 (26 needed). The prover left all six survivors
  undecided, and each changes no output under the interface's rules
  (verification guide, Mutants).
- SRAM clock leads (R3): the closing ECO's first pass moved 4 taps on the
  routed leads, but its estimates were made before rerouting, and on
  `closing2` four pins still lie outside the window at slow (0.709 to 1.067
  ns) and two under 0.3 ns at fast. 2 hold buffers still drive SRAM inputs.
  Zone C meets R4 on `closing2` (62.6%).
- The kit-update ECO (`tdec_eco`) has a scripted stage (`make eco-kit`).
  Four trials have run, none to a database: the latest (`eco-kit-4`, from
  the first `closing2`) routed 48,568 nets in 1 h 12 min to 0 violations
  and was stopped in its first antenna round, and its setup repair stopped
  at -0.168 ns on the same odd lane (runs/eco_kit.rst). The final ECO starts
  from the database that closure signs off. The hand-off views were built
  and checked on `closed2` (runs/handoff.rst), and the released views will
  come from the kit-update ECO's database.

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
| `make signoff` | the flow from a clean checkout to GDS and through both passes of the closing ECO (variant `closing2`), then the full sign-off run on it with `--record` and the three own checks below |
| `make scan-shift` | shifts a stream through each scan chain of the final database, variant `closing2` unless `FINAL_VARIANT` names another (`tests/scan_shift/run.sh`) |
| `make four-state` | four-state simulation of the synthesized netlist through reset and idle (`tests/four_state/run.sh`) |
| `make targets-check` | utilization, zone C density, SRAM clock lead, hold buffers on SRAM inputs and port-register clocks of the final database, timed with the sign-off's extraction in `SIGNOFF_RC` (`tests/targets_check.py`) |
| `make worst-paths` | the worst path of the ten worst endpoints in each path group, setup at slow and hold at fast, timed with the sign-off's extraction in `SIGNOFF_RC` (`tests/worst_paths/summary.py`) |
| `make eco-closing` | the closing ECO's first pass on the flow's final database, timed with the sign-off's own extraction of it, as the variant `closing` |
| `make eco-closing2` | the closing ECO's second pass on `closing`, timed with the sign-off's extraction of `closing`, as the variant `closing2`, which `signoff/tdec.toml` judges by default (`flow/scripts/eco_finish.tcl`) |
| `make eco-timing`, `make eco-close` | the two ECO stages of the earlier line on the routed `base` variant, as `closed` and `closed2` (runs/eco.rst) |
| `make routed-picture` | the routed picture in runs/ from the flow's final report |
| `make handoff` | the hand-off views of the final database in `build/tdec/handoff/<variant>`: GDS, abstract LEF, netlist, SPEF and Liberty at each corner, and the SDC of each mode (about 11 minutes with `-j2`; doc/integration.rst) |
| `make handoff-check` | one clock-to-output and one setup arc of each port group and corner of the Liberty views against the sign-off run in `HANDOFF_SIGNOFF` (`tests/handoff_check.py`) |
| `make kit` | the updated kit of the requirements' kit update in `build/kit`: technology LEF and extraction rules with 12% more wire capacitance, and the barred cell list (`flow/scripts/kit_update.py`) |
| `make eco-check` | barred cells, macro places and touched cells of the kit-update ECO (`ECO`) against its base (`BASE`), beside `signoff/tdec_eco.toml` (`tests/eco_check.py`) |
| `make eco-kit` | the kit-update ECO on `KIT_BASE` (default `closing2`), timed with the sign-off's extraction under `signoff/tdec_eco.toml`, as the variant `kit`, then `make kit-check` and `make eco-check` (runs/eco_kit.rst) |
| `make kit-check` | every net of the kit ECO's base keeps its name, and every port its net, in the variant `kit` (`flow/scripts/kit_check.tcl`) |
| `make cap-study` | times `STUDY_DB` at slow and fast with the kit's and the raised extraction (`tests/cap_study/run.sh`) |

The test command is `make ci`.

Each flow stage reruns only when the content of its own settings
(`flow/stages/*.mk`), its scripts or the stage before it changes, never on
dates, so a fresh checkout over a kept build folder redoes nothing. A stopped
`make signoff` therefore resumes from its last finished stage. The stages'
wall times at 7 and 8 threads (`build/tdec/stamps/times.log`, run of
e96bc65 and ab51a4c): synthesis 7 minutes, floorplan 6.5, placement 52, clock
tree 23, routing 2 hours 31 (global route 44 minutes, detailed routing with
its antenna round the rest), final report and GDS 27. The closing ECO's
first pass took 1 hour 59 minutes (cb7a79e) and its second 1 hour 33
minutes (5acfc5c), each with the sign-off's extraction of its input and the
final report and GDS. A complete sign-off takes about 67 minutes without
DRC and about four hours with it. The whole of `make signoff` therefore
takes about 12 hours and spans two sessions of this machine. `signoff-7`
came from `make signoff` over a build folder in which the stages had run
before, some in an earlier session: every stage was skipped as unchanged,
and only the sign-off and the own checks ran.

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
