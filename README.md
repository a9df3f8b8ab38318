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

The design is not signed off, and release 1.0 has not been made. The picture
shows the routed final database of the flow after both passes of its closing
ECO (variant `closing2`; macros light green, Metal2 to Metal5 wiring over
the band), which `signoff/tdec.toml` judges. Its complete sign-off run,
`signoff-9`, passed 28 checks, among them setup and hold in both modes at
every corner, electrical, lvs, rtl and DRC with all three rule sets, and
ended SIGNOFF OPEN with the mutant shortfall as its only open item.

The kit update after freeze is taken in by an ECO on that database. Its
first pass (variant `kit`) replaced all 27,200 barred instances and touched
715 other cells (0.46% of the base), but its sign-off (`signoff-eco-1`
under `signoff/tdec_eco.toml`) read setup -0.070 ns at 4 endpoints, hold
-0.021 ns at one input port, and 7 slew and capacitance pins over their
limits, before the machine's out-of-memory killer stopped it ahead of DRC
and lvs. A second pass (variant `kit2`) repairs them from the sign-off's own
extraction. Its first run (`kit2-1`, 193 cells touched, routed with 0
violations and no antenna net) meets every timing and electrical item of
the sign-off (`signoff-eco-2`, four checks: setup +0.010 ns, hold +0.034
ns, electrical 19 of 19) and passes lvs (13 of 13), routing, antenna,
equivalence and the frozen outline and pins (`signoff-eco-3`), as well as
the own ECO checks (no barred instance, macros unchanged, 905 touched cells
or 0.58% of the base). Its complete sign-off, DRC included, has yet to run. The hand-off views of `kit`
agree with its sign-off within 0.069 ns on all 24 arcs compared
(`handoff-2`). Each open item
stands in `signoff/pending` or in the list below.

## Targets and results

Figures come from `signoff run signoff/tdec.toml` as named in the Run column,
or from the project's own checks. `signoff-9` is the complete run on the
flow's final database after both passes of the closing ECO (variant
`closing2`, `make signoff-base` at commit 6b84bb1, flow scripts of 578ff74).
Where it gives no figure, the row names the run that does: `signoff-8` is
`--only structure,parasitics,slack,electrical` on `closing2b`, which is
byte-identical to `closing2`; `signoff-4` ran every check but DRC on the
closing ECO of the earlier line (variant `closed2`, commit a30f5c5), and
`signoff-2` is the last complete run with DRC on the first ECO of that line
(variant `closed`, commit c07a2a5). `signoff-eco-1` is
`signoff run signoff/tdec_eco.toml` on the kit ECO's first pass (variant
`kit`, commit 6b84bb1).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Block of 2,048 bits, worst tone map | at most 11,000 cycles | 10,628 | bench run `workload`, `signoff-4` (goals) |
| Bench runs on RTL, synthesized and final netlists | every run passes | 16 of 16 bench items; 24 of 24 gate-level items | `signoff-9` (bench, gatesim) |
| Coverage | 90% of lines and of branches | passed; 99.91% of lines and 98.97% of branches in `signoff-4` | `signoff-9`, `signoff-4` (coverage) |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30: missed (open, 1 of 2 items); 16 of 20 | `signoff-9`, `signoff-4` (mutants); the prover left all six survivors undecided |
| Placed setup, slow corner, ideal clock | WNS no worse than -0.42 ns | -0.22 ns, TNS -6.72 ns (calibrated wire RC) | `place-5` (runs/closure.rst) |
| Setup, every mode, slow corner, routed | met | met; +0.208 ns in `func` | `signoff-9` (slack, 39 of 39), `signoff-8` (figure) |
| Hold, every mode, fast corner, routed | met | met; +0.039 ns | `signoff-9` (slack), `signoff-8` (figure) |
| Recovery and removal, every mode | met | met; +3.669 ns at slow | `signoff-9` (slack), `make worst-paths` (runs/worst_paths.rst) |
| Slew, capacitance, fanout | Liberty and SDC limits | met, 19 of 19 items | `signoff-9` (electrical) |
| Synthesized cells | at most 1.5 times the 268,000 planned | 133,960 | `signoff-9` (size) |
| Outline | 5,689,000 to 5,690,000 um2 | 5,689,530 um2 (4,748.16 by 1,198.26 um) | `signoff-4` (goals) |
| Starting utilization | 52% | 52.77% | `make targets-check` on `closing2` |
| Static IR drop | 3% per rail | passed; 0.05% (VDD) and 0.09% (VSS), fed at every TopMetal1 pin | `signoff-9` (ir) |
| Power, workload at typical | reported | 135.7 mW | `signoff-9` (power) |
| DRC | clean | passed, 3 of 3 rule sets (the sign-off notes that density was not checked) | `signoff-9` (drc) |
| LVS, antennas, routing | clean | passed, lvs 13 of 13 | `signoff-9` (lvs, antenna, routing) |
| Equivalence, final to synthesized | proved | passed | `signoff-9` (equiv) |
| Final netlist to RTL | proved | 7 of 7 | `signoff-9` (rtl) |
| Clock-domain crossings | listed schemes | passed | `signoff-9` (crossings) |
| Netlist structure | no undriven or fighting nets | 7 of 7 | `signoff-9` (structure) |
| SRAM clock lead (R3) | 0.8 to 1.0 ns at slow, at least 0.3 ns at fast | 0.711 to 1.065 ns at slow (four pins outside) and 0.266 to 0.433 ns at fast (two under): missed | `make targets-check` with `signoff-9`'s extraction |
| Hold buffers on SRAM inputs | none | 2: missed | same |
| Zone C local density (R4) | below 65% | 62.6% | same |
| Scan chains shift | every chain | 8 of 8, 1,806 or 1,807 flops each | `make scan-shift` on `closing2` |
| Control outputs after reset, four-state | never X or Z | none at 4,589 `clk` and 956 `ring_clk` edges | `tests/four_state/run.sh` on the synthesized netlist |
| Port register skew | within the clock's setup uncertainty | 0.088 ns (`fft_*`), 0.045 ns (`mac_*`), 0.011 ns (`ring_*`) at slow | `make targets-check` on `closing2` |
| Kit update: 12% more wire capacitance | reported before choosing the base's margin | setup -0.163 ns at 26 endpoints on the earlier `closed2`; -0.053 ns on `closing2` as the kit ECO read it | `cap-study-1` (runs/kit_update.rst), `eco-kit-5` |
| ECO on the updated kit: barred cells | none left | 0 of 27,200 | `make eco-check` on `kit2` (`kit2-1`) and on `kit` (`eco-kit-5`) |
| ECO on the updated kit: touched cells | under 4% of the base's instances | 905, 0.58% of 155,328 (715 after the first pass) | same |
| ECO on the updated kit: sign-off | as the base | on `kit2`: setup +0.010 ns, hold +0.034 ns, electrical 19 of 19, structure 7 of 7, lvs 13 of 13, routing, antenna, equiv and frozen passed; DRC, rtl, IR, gatesim, power and mutants not yet run. On `kit`: setup -0.070 ns, hold -0.021 ns, electrical 15 of 19 | `signoff-eco-2`, `signoff-eco-3` (9 checks), `signoff-eco-1` |
| Hand-off views against the sign-off | | 24 of 24 arcs within 0.08 ns on `kit` | `handoff-2` (runs/handoff.rst) |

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
stages carry the wire RC calibrated to the sign-off's extraction, zone C's
own placement density, the reset trees, the scan port buffers and the clock
fanout limit; the two-pass closing ECO, whose second pass repairs by sizing,
pin swaps and useful skew from the sign-off's extraction of the first and
touched 19 cells (runs/closure.rst); setup, hold and every electrical item
of the base in the sign-off; the derived kit of the kit update, the kit
ECO's first pass with no barred cell left, its own checks, and the hand-off
views and their check. The outline is frozen at 4,748.16 by 1,198.26 um
(specification, Outline and RTL freeze).

Open, each with its figure in `signoff/pending` or the table above:

- Mutants: 24 of 30 (26 needed). The prover left all six survivors
  undecided, and each changes no output under the interface's rules
  (verification guide, Mutants).
- SRAM clock leads (R3): the closing ECO's first pass moved 4 taps on the
  routed leads, but its estimates were made before rerouting, and on
  `closing2` four pins still lie outside the window at slow (0.711 to 1.065
  ns) and two under 0.3 ns at fast. 2 hold buffers still drive SRAM inputs.
  Zone C meets R4 (62.6%).
- The kit ECO (`tdec_eco`): its first pass `kit` missed setup, hold and 7
  electrical pins in the sign-off (runs/eco_kit.rst), because it repairs on
  estimates before its hold buffers and the reroute of 48,000 nets. The
  second pass `kit2` (`make eco-kit2`) repairs from the sign-off's
  extraction of `kit`, and `signoff-eco-2` met every timing and electrical
  item on it, setup by only 0.010 ns. Its complete sign-off, DRC included,
  has yet to run. `kit` was made from `closing2b`, which is byte-identical
  to `closing2`, so `make eco-kit` runs once more from `closing2` (its
  stamp holds the base's path), and `make eco-kit2` after it; both results
  are to match.
- The hand-off views and the integration guide are of `kit` (`handoff-2`);
  the released views are to be written from `kit2` once it is signed off.
  Release 1.0 (`signoff run --release` on both configurations) has not been
  run.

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
| `make signoff` | the flow from a clean checkout to GDS, both passes of the closing ECO (variant `closing2`) and both passes of the kit ECO (variant `kit2`); then, side by side, the complete sign-off of `closing2` under `signoff/tdec.toml` with the three own checks below (`make signoff-base`) and of `kit2` under `signoff/tdec_eco.toml` with `make kit-check eco-check` (`make signoff-eco`), each with `--record`; fails if either does |
| `make scan-shift` | shifts a stream through each scan chain of the final database, variant `closing2` unless `FINAL_VARIANT` names another (`tests/scan_shift/run.sh`) |
| `make four-state` | four-state simulation of the synthesized netlist through reset and idle (`tests/four_state/run.sh`) |
| `make targets-check` | utilization, zone C density, SRAM clock lead, hold buffers on SRAM inputs and port-register clocks of the final database, timed with the sign-off's extraction in `SIGNOFF_RC` (`tests/targets_check.py`) |
| `make worst-paths` | the worst path of the ten worst endpoints in each path group, setup at slow and hold at fast, timed with the sign-off's extraction in `SIGNOFF_RC` (`tests/worst_paths/summary.py`) |
| `make eco-closing` | the closing ECO's first pass on the flow's final database, timed with the sign-off's own extraction of it, as the variant `closing` |
| `make eco-closing2` | the closing ECO's second pass on `closing`, timed with the sign-off's extraction of `closing`, as the variant `closing2`, which `signoff/tdec.toml` judges by default (`flow/scripts/eco_finish.tcl`) |
| `make eco-timing`, `make eco-close` | the two ECO stages of the earlier line on the routed `base` variant, as `closed` and `closed2` (runs/eco.rst) |
| `make routed-picture` | the routed picture in runs/ from the flow's final report |
| `make handoff` | the hand-off views of the variant `FINAL_VARIANT` in `build/tdec/handoff/<variant>`: GDS, abstract LEF, netlist, SPEF and Liberty at each corner (the kit variants with the updated kit's rules of each corner), and the SDC of each mode, each corner in a session of its own (about 11 minutes with `-j2`; doc/integration.rst) |
| `make handoff-check` | one clock-to-output and one setup arc of each port group and corner of the Liberty views against the sign-off run in `HANDOFF_SIGNOFF` (`tests/handoff_check.py`) |
| `make kit` | the updated kit of the requirements' kit update in `build/kit`: technology LEF and extraction rules with 12% more wire capacitance, and the barred cell list (`flow/scripts/kit_update.py`) |
| `make eco-check` | barred cells, macro places and touched cells of the kit-update ECO (`ECO`, default the variant `KIT_FINAL`) against its base (`BASE`), beside `signoff/tdec_eco.toml` (`tests/eco_check.py`) |
| `make eco-kit` | the kit-update ECO's first pass on `KIT_BASE` (default `closing2`, built first), timed with the sign-off's extraction under `signoff/tdec_eco.toml`, as the variant `kit`, with its own pinned `KIT_THREADS` (6), then `make kit-check eco-check` on it (runs/eco_kit.rst) |
| `make eco-kit2` | the kit ECO's second pass on `kit`, timed with the sign-off's extraction of `kit`, as the variant `kit2`, which `make signoff` signs off as `tdec_eco` (`flow/scripts/eco_kit_finish.tcl`) |
| `make kit-check` | every net of the kit ECO's base keeps its name, and every port its net, in the variant `KIT_FINAL` (default `kit2`; `flow/scripts/kit_check.tcl`) |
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
first pass took 1 hour 59 minutes (cb7a79e) and its second 1 hour 6 minutes
(`closing2-3`), each with the sign-off's extraction of its input and the
final report and GDS. The kit ECO's first pass took 3 hours 21 minutes at 6
threads beside other runs (`eco-kit-5`, 2 hours 34 minutes of it in
rerouting 48,000 nets with two antenna rounds); its second pass is shorter,
since it reroutes a few hundred nets. The complete sign-off of `closing2`
took 3 hours 20 minutes with `-j 8`, 48 minutes of it before DRC
(`signoff-9`), and the own checks about 20 minutes more. With the two
sign-offs side by side, `make signoff` from an empty build folder takes
about 17 hours and spans three sessions of this machine; `signoff-9` came
from `make signoff-base` over a build folder in which every stage had
already run, so only the sign-off and the own checks ran.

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
