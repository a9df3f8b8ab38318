# Jellyfish-TDEC

Jellyfish-TDEC (`tdec`) is the receive turbo decoder of a broadband powerline
modem, for IHP SG13G2 at 120 MHz. It takes two carriers per beat from the FFT
block, demaps them into channel LLRs up to 1024-QAM, decodes a duo-binary
8-state turbo code with two max-log-MAP SISO cores, re-estimates each
carrier's channel and noise between two outer passes, marks impulse-hit
carriers for erasure, and sends 2,048 decoded bits a block to the MAC. It is
one flat block with ten SRAM macros, a register ring on its own clock, and
eight scan chains.

![Routed tdec, release 1.0.1](runs/routed_kit2.png)

The RTL at this commit mends faults that release 1.0.1 holds. A
block cut in its data phase, or a block after an early end of the
re-estimation sweep, no longer hangs the decoder. The channel estimate is
held in units of 2^-F sample units, F set by each carrier's loading
(interface, FFT beats), so 1024-QAM decodes on gains that are not whole
numbers of sample units, and 256-QAM blocks that pass 1 decodes keep their
clean carrier-symbols in pass 2. An FFT block for this RTL therefore sends
its estimate in those units, where one for release 1.0.1 sends whole units.
The shift mode is timed with both shift clocks on one waveform and the
resets held released (integration guide, Scan). The layout of this RTL is
the same flow and ECO line, from synthesis through `closing2` to `kit2`,
and `make signoff` builds it; run record Layout of the mended RTL records how far it has
come. Until its sign-off, the figures below are those of release 1.0.1 on
the earlier RTL, except where a row names a run of this RTL.

Release 1.0.1 is the block taken through the kit update after freeze: the
flow variant `kit2`, the second pass of the kit ECO on the signed-off base
`closing2`, judged by `signoff/tdec_eco.toml`. The picture shows its routed
final database (macros light green, Metal2 to Metal5 wiring over the band).
It is the design of release 1.0, rebuilt from a clean checkout by
`make signoff` in one piece and equal to it byte for byte. Its release run,
`release-eco-2`, passed 30 checks under the release bars, among them
setup (+0.010 ns) and hold (+0.034 ns) in both modes at every corner,
electrical, lvs, rtl, the frozen outline and pins, IR with the chip's
assumed feed and DRC, and ended SIGNOFF FAIL on the mutant shortfall alone.
The base `closing2`, judged by `signoff/tdec.toml`, ended the same way in its
release run `release-base-2`. Neither configuration is signed off (only
SIGNOFF PASS is), and every open item stands in `signoff/pending` or in the
list under Status. The demapper fix ECO on release 1.0.1's `kit2` (variant
`kit3`, run record Demapper fix ECO) is outside the build, since the RTL now carries
its change. Its patch (`eco/demapper_done.patch`), script
(`flow/scripts/eco_fix.tcl`) and configuration (`eco/tdec_fix.toml`, then
`signoff/tdec_fix.toml`) run at commit 355cacb with `make signoff-fix`.

## Release 1.0.1

Release 1.0.1 is commit f36845d, the commit at which both of its release
runs ran. Releases are named by commit, and no tag is kept in the
repository. Its design, RTL, constraints, flow and configurations are those
of release 1.0 (3426ead). What 1.0.1 adds:

- `make signoff` rebuilds both designs from a clean checkout in one piece.
  Each call of the stock flow runs its steps in order whatever `-j` its
  caller has, each stage's thread count is pinned in `flow/flow.mk`, and
  each stage records the SHA-256 of its outputs, which `make rebuild-compare`
  compares with those of the signed-off line in `runs/stage_digests.sha256`
  (run record Rebuild from a clean checkout).
- The bench case `symbol0_notch` and seven checks of what the interface
  document defines, the own proofs of the surviving mutants
  (`make proofs`), and a run of the mutants check at patience 32
  (verification guide, Mutants).
- The IR-drop check fed from the chip's assumed TopMetal2 straps
  (`make chip-feed`, run record Static IR drop with the chip's feed), and the largest TopMetal2 pitch in
  the integration guide.

Its runs, all on this machine:

| Run | Command | Commit | Result |
| --- | --- | --- | --- |
| `release-eco-2` | `signoff run signoff/tdec_eco.toml -j 8 --release --out build/signoff/tdec_eco_release` on `kit2` as `make signoff` rebuilt it | f36845d | SIGNOFF FAIL: 30 checks passed, mutants failed (24 of 30), 2,650 s |
| `release-base-2` | `signoff run signoff/tdec.toml -j 6 --release --out build/signoff/tdec_release` on `closing2` as `make signoff` rebuilt it | f36845d | SIGNOFF FAIL: 29 checks passed, mutants failed (24 of 30), 3,386 s |
| `rebuild-1` to `rebuild-3` | `make signoff` on a clean clone with an empty build folder, resumed through its stamps in three sessions | 3993f98, 438c711 | every stage rebuilt; `make rebuild-compare`: 26 outputs compared, none differs; both sign-off parts SIGNOFF OPEN on mutants alone with every rule set of DRC, their own checks passed; `make signoff: base 0`, `eco 0` |
| `handoff-5` | `make -j4 handoff` and `make handoff-check` on the rebuilt `kit2` | f36845d | 24 of 24 arcs within 0.08 ns; views equal to release 1.0's but the SPEF dates |

The own checks on the same databases ran inside `make signoff`: on
`closing2` the scan shift (8 of 8 chains), four-state simulation, targets
check (open on its two pending rows only) and `make proofs`; on `kit2`
`make kit-check`, `make eco-check` (905 touched cells, 0.58%) and the scan
shift (8 of 8 chains). The one-piece run rebuilt `closing2` and `kit2` equal
to release 1.0's databases, so the figures of release 1.0's runs below hold
for them as well.

## Release 1.0

Release 1.0 is commit 3426ead, the commit at which `release-eco-1` ran. Releases are named by commit, and no tag is kept in the repository; the commits after it add records and documents only. Its runs, all on this machine:

| Run | Command | Commit | Result |
| --- | --- | --- | --- |
| `release-eco-1` | `signoff run signoff/tdec_eco.toml -j 8 --release --out build/signoff/tdec_eco_release` on `kit2` | 3426ead | SIGNOFF FAIL: 30 checks passed, mutants failed (24 of 30), 2,827 s |
| `release-base-1` | `signoff run signoff/tdec.toml -j 6 --release --out build/signoff/tdec_release` on `closing2` | bd9d337 | SIGNOFF FAIL: 29 checks passed, mutants failed (24 of 30), 2,982 s |
| `signoff-eco-5` | `signoff run signoff/tdec_eco.toml -j 8 --record` on `kit2` | 3be0576 | SIGNOFF OPEN: 29 checks passed, mutants open (pending row), DRC with every rule set, 10,359 s |
| `signoff-9` | `make signoff-base` on `closing2` | 6b84bb1 | SIGNOFF OPEN: 28 checks passed, mutants open, DRC with every rule set |
| `handoff-4` | `make -j2 handoff` and `make handoff-check` on `kit2` | 3be0576 | 24 of 24 arcs within 0.08 ns |
| `kit2-1` | `make eco-kit2-run` (the kit ECO's second pass) | 29f17f5 | 193 cells touched, routed with 0 violations; `make eco-check` PASS, 905 touched cells (0.58%) |
| `eco-kit-5` | `make eco-kit KIT_BASE=closing2b` (first pass) | 2a7a62e | 27,200 barred instances replaced, 0 left |
| `closing2-3` | `make eco-closing2` (the base) | 2a7a62e | byte-identical to `closing2b` |

The stage settings and scripts that built `closing2`, `kit` and `kit2` are
the same at every commit from 2a7a62e to 1.0, the second pass's script
having been added at 29f17f5. The commits after it changed the sign-off's
default variant, the pending rows, the lock between sign-off runs, the
hand-off's abstract, the own checks' shared code and the records.
`release-base-1` ran at bd9d337, and of what it reads only the text of the
two own pending rows of the SRAM targets and the `tdec_eco` rows of
`runs/signoff.csv` changed up to 1.0.

What 1.0 holds: the RTL frozen at 79f29ed with one reasoned change
(e96bc65); constraints for `func` and `shift`; the flow from synthesis to
GDS and both passes of the closing ECO; the updated kit written by script
and both passes of the kit ECO, with no barred instance left and 0.58% of
the base's cells touched; the hand-off views (`make handoff`) and the
integration guide; both sign-off configurations and
the own checks (scan shift, four-state, targets, kit and ECO checks,
hand-off check). What it leaves open is listed under Status.

## Targets and results

Figures of the released design come from its release run `release-eco-2`
(commit f36845d) on `kit2` as `make signoff` rebuilt it, and those of the
base from `release-base-2` (f36845d) on `closing2`, or from the own checks
named in the Run column. The one-piece run rebuilt both databases equal to
release 1.0's byte for byte, so a figure that no run of 1.0.1 measures names
the earlier run on the same database that does.

| Target | Specification | Released design `kit2` | Base `closing2` | Run |
| --- | --- | --- | --- | --- |
| Block of 2,048 bits, slowest tone map measured | at most 11,000 cycles | 10,741, on maps with nearly every carrier at 10 bits; the bench run `workload` gives 10,628 | the same | `dense-map-1` (run record Slowest tone map); `workload` in each run's `figures` line |
| Bench runs on RTL, synthesized and final netlists | every run passes | 16 of 16 bench items; 24 of 24 gate-level items | the same | `release-eco-2`, `release-base-2` (bench, gatesim) |
| Coverage | 90% of lines and of branches | passed; 99.91% of lines and 98.97% of branches in `signoff-4` | passed | `release-eco-2`, `release-base-2`, `signoff-4` (coverage) |
| Mutants | 26 of 30, 14 of 20 in control | 24 of 30: missed; 16 of 20 | the same | `release-eco-2`, `release-base-2` (mutants), again with the added interface checks (`bench-mutants-2`) and at patience 32 (`mutants-patience32`); own proofs: 5, 15, 25, 28 and 30 change no output, 12 is not equivalent and has neither a test nor a proof (`make proofs` at 3048a52) |
| Placed setup, slow corner, ideal clock | WNS no worse than -0.42 ns | | -0.22 ns, TNS -6.72 ns (calibrated wire RC) | `place-5` (run record Closure) |
| Setup, every mode, slow corner, routed | met | met; +0.010 ns in `func` | met; +0.208 ns | `release-eco-2`, `release-base-2` (slack, 39 of 39) |
| Hold, every mode, fast corner, routed | met | met; +0.034 ns | met; +0.039 ns | same |
| Recovery and removal, every mode | met | met; recovery +3.288 ns in `func` and +1.246 ns in `shift` at slow | met; +3.669 ns and +1.373 ns | same (slack); the sign-off's `sta.tsv` of each mode |
| Slew, capacitance, fanout | Liberty and SDC limits | met, 19 of 19 items | met, 19 of 19 | same (electrical) |
| Synthesized cells | about 34,000 (estimate); the size check allows 1.5 times | 142,718: missed | 142,718: missed | same (size), `synth_cells` |
| Outline | 5,689,000 to 5,690,000 um2 | 5,689,530 um2 (4,748.16 by 1,198.26 um), frozen | the same | `signoff-4` (goals); `release-eco-2` (frozen) |
| Starting utilization | 52% | 52.77%; 53.29% with the mended RTL: missed | 52.77%; 53.29% with the mended RTL: missed | `make targets-check`; floorplan check of `place-6` |
| Static IR drop, fed from the chip's assumed TopMetal2 straps (10 um, 150 um per net, 504 points a rail) | 3% per rail | passed; 0.059% (VDD, 0.71 mV) and 0.090% (VSS, 1.08 mV) | passed; 0.058% (0.70 mV) and 0.087% (1.05 mV) | `release-eco-2`, `release-base-2` (ir) |
| Static IR drop with fewer chip straps | 3% per rail | at most 0.74% (8.84 mV) with one strap per net at either end | | `ir-feed-2`, `ir-feed-3` (run record Static IR drop with the chip's feed) |
| Power, workload at typical | reported | 138.78 mW | 135.68 mW | `release-eco-2`, `release-base-2` (power) |
| DRC | clean | passed: main rule sets (590 rules) in `release-eco-2`, every rule set in `rebuild-3`'s sign-off of the same GDS, 0 markers | passed: main rule sets in `release-base-2`, every rule set in `rebuild-2`'s sign-off | `release-eco-2`, `release-base-2`, `rebuild-2`, `rebuild-3` (drc) |
| LVS, antennas, routing | clean | passed, lvs 13 of 13, routing 7 of 7 | passed, lvs 13 of 13 | `release-eco-2`, `release-base-2` |
| Equivalence, final to synthesized | proved | passed | passed | same (equiv) |
| Final netlist to RTL | proved | 7 of 7 | 7 of 7 | same (rtl) |
| Clock-domain crossings | listed schemes | passed | passed | same (crossings) |
| Netlist structure | no undriven or fighting nets | 7 of 7 | 7 of 7 | same (structure) |
| SRAM clock lead (R3) | 0.8 to 1.0 ns at slow, at least 0.3 ns at fast | 0.726 to 1.088 ns at slow (three pins outside) and 0.270 to 0.439 ns at fast (two under): missed | 0.711 to 1.065 ns (four outside), 0.266 to 0.433 ns (two under): missed | `make targets-check` with each design's sign-off extraction (`signoff-eco-4`'s for `kit2`, equal to `signoff-eco-5`'s but for the date) |
| Hold buffers on SRAM inputs | none | 2: missed | 2: missed | same |
| Zone C local density (R4) | below 65% | 63.0% | 62.6% | same |
| Port register skew | within the clock's setup uncertainty | 0.101 ns (`fft_*`), 0.047 ns (`mac_*`), 0.011 ns (`ring_*`) at slow | 0.088, 0.045 and 0.011 ns | same |
| Scan chains shift | every chain | 8 of 8 | 8 of 8 | `make scan-shift` in `rebuild-3`'s and `rebuild-2`'s sign-off parts |
| Control outputs after reset, four-state | never X or Z | none at 4,589 `clk` and 956 `ring_clk` edges (synthesized netlist, common to both) | | `tests/four_state/run.sh` |
| Kit update: barred cells | none left | 0 of 27,200 | | `make eco-check` on the rebuilt `kit2` in `rebuild-3` |
| Kit update: touched cells | under 4% of the base's instances | 905, 0.58% of 155,328 | | same |
| Kit update: macros, pins, outline | unchanged | unchanged | | `make eco-check`; `release-eco-2` (frozen) |
| Hand-off views against the sign-off | agree with the sign-off's timing | 24 of 24 arcs within the check's 0.08 ns; largest 0.069 ns in `handoff-4`, whose views equal these but the SPEF dates | | `handoff-5` (run record Hand-off views) |

The mended RTL at this commit has these figures so far, from runs of its
own; the layout's sign-off has not run (run record Layout of the mended RTL):

| Target | Specification | Mended RTL | Run |
| --- | --- | --- | --- |
| Bench runs on RTL | every run passes | 16 of 16 bench items, the new `cuts` run and the fractional cases included | `mutants-1` (bench) |
| Coverage | 90% of lines and of branches | passed | `mutants-1` (coverage) |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30: missed; 17 of 20 | `mutants-1`; own proofs 24 of 24 runs as expected (`proofs-3`) |
| Synthesized cells | about 34,000 (estimate); the size check allows 1.5 times | 145,122: missed | size check at 13f8b55 |
| Starting utilization | 52% | 53.29%: missed | floorplan check of `place-6` |
| Placed setup, slow corner, ideal clock | WNS no worse than -0.42 ns | -0.08 ns, TNS -0.12 ns | `place-6` |
| Routing | no overflow, clean | no global-route overflow; 0 routing and 0 antenna violations (flow) | `route-3`, `layout-2` (equal) |
| Setup and hold on the sign-off's extraction, before the closing ECO | met | setup +0.10 ns, hold -0.11 ns (the closing ECO's start) | `layout-2` |
| Base `closing2` after both closing ECO passes | met at sign-off | +0.155 ns and +0.042 ns on the ECO's own reading of the sign-off's extraction of `closing`; its sign-off has not run | `layout-2` |
| Instances that the closing ECO touched | listed in the hand-off | 317 cells (0.20%), 655 rows with the reconnected ones | `make closing-touched` on `closing2` |
| Constraints before routing | sign-off's early checks | sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 | `early-3` |

Timing across the block is the sign-off's own flat timing, since `tdec` is a
single flat level with no partition. Both configurations take the feed points
of the chip's assumed TopMetal2 straps (`make chip-feed`); with a single strap
per net at either end the drop stays at most 0.74% (run record Static IR drop with the chip's feed). Setup
on `kit2` is met by 0.010 ns only, in the re-estimator's even lane
(run record Kit-update ECO on the routed database).

## Status

Closed: the specification, interface and integration notes; the bit-exact
reference model and its vectors; the full RTL at `CORES` = 2, frozen at
79f29ed with the reasoned changes since listed in the specification
(Outline and RTL freeze); the self-checking testbench; constraints for `func` and
`shift`; the flow from synthesis to GDS with the own floorplan, pins, power
grid, scan chains, clock tree with early SRAM clocks, and routing; the
two-pass closing ECO (run record Closure); the updated kit written by script
(run record Kit update after freeze); the two-pass kit ECO, which replaced every barred
instance and repaired setup, hold and every electrical item under the
updated extraction (run record Kit-update ECO on the routed database); setup, hold, electrical, lvs, DRC,
IR and every other check of the sign-off but mutants on both designs; the
hand-off views and their check (run record Hand-off views); the release runs
(run record Release runs). The outline is frozen at 4,748.16 by 1,198.26 um
(specification, Outline and RTL freeze).

Closed in 1.0.1: `make signoff` from an empty build folder on a clean
checkout. It first stopped in its first minute, because the stock flow
started the steps of one call together under the caller's `-j2`; every
stock-flow call now runs its steps in order, and `make -j4 synth` on a
clean checkout passes (run record Rebuild from a clean checkout). Its one-piece run, `rebuild-1`
on a clean clone of 3993f98, resumed through its stamps as `rebuild-2` and
`rebuild-3` at 438c711 with no stage run by hand, rebuilt every stage of
the signed-off line byte for byte: `make rebuild-compare` found all 26
recorded outputs equal, `closing2` and `kit2` included (each GDS equal by
KLayout's `strmcmp`, its digest other by its write dates). Both sign-off
parts ended SIGNOFF OPEN on the mutant shortfall alone with every DRC rule
set and their own checks passed, and `make signoff` ended with `base 0` and
`eco 0`. The release runs at the release commit f36845d on the rebuilt
databases, `release-eco-2` and `release-base-2`, ended SIGNOFF FAIL on the
mutant shortfall alone, and the hand-off check on the rebuilt `kit2` passed
(`handoff-5`). The IR drop with the chip's assumed feed and the largest
TopMetal2 pitch are in the integration guide.

Open, each with its figure in `signoff/pending` or the table above:

- Size: the synthesized netlist has 142,718 cells in release 1.0.1
  (`release-eco-2`, `release-base-2`) and 145,122 with the mended RTL, 4.2
  and 4.3 times the requirements' estimate of about 34,000, which is the
  plan; the size check allows 1.5 times the plan, so it fails in every
  configuration and stands in `signoff/pending`. The cells go to
  the arithmetic of the SISO cores, the demapper and the re-estimator
  (specification, Size).
- Mutants: 24 of 30 (26 needed) in both configurations, so neither release
  run passes. The sign-off's prover left all six survivors undecided, and
  its limits (20 s and 36 s of CPU time) do not grow with `patience`. Seven
  checks of what the interface document defines and a block with a notched
  map after an overfull symbol 0 (`symbol0_notch`) were added to the bench,
  and none catches a survivor. The own proofs (`make proofs`, 24 runs as
  expected in 13 min at 3048a52) show that mutants 5, 15, 25, 28 and 30
  change no output under the interface's rules. Mutant 12 is not
  equivalent: after an overfull symbol 0 and a notch of 7 or more unloaded
  pairs it delays pass 2 and the output by 11 to 14 cycles with the same
  words and status, which no check of the interface document can see,
  since it bounds the decoding time and does not fix it (verification
  guide, Mutants). The rows are therefore not the tool's alone.
- The layout of the mended RTL: `make signoff` builds it through the same
  stages as release 1.0.1, and run record Layout of the mended RTL gives the stages
  reached and their figures: the base `closing2` is built, and its touched
  instances are listed (`make closing-touched`). Its sign-off and own
  checks, the kit ECO with its touched instances (`make eco-check`), the
  kit line's sign-off and the hand-off views are still to come, so no
  figure of the targets table comes from it yet.
- Starting utilization: the mended RTL fills 53.29% of the frozen core
  (`place-6`), outside the floorplan check's band of 52% plus or minus 1,
  since the mends add 25,500 um2 of cells and the outline, pins and macros
  stay frozen (own rows `floorplan-start-utilization` and
  `targets-start-utilization`).
- The shift mode's constraints time chain 7's hop with clock latency and
  hold the resets by case analysis. They were checked on a clock-tree
  database of the earlier RTL with placement parasitics (setup +14.3 ns and
  hold +23.7 ns on the hop at slow), not yet by a sign-off run
  (integration guide, Scan).
- SRAM clock leads (R3): on `kit2` three pins lie outside the window at slow
  (`u_ext1` A 0.726 ns, B 1.088 ns, `u_llr1` 0.758 ns) and two under 0.3 ns
  at fast (`u_ext1` A 0.270 ns, `u_llr1` 0.292 ns), and 2 hold buffers
  still drive SRAM inputs. The closing ECO's retap estimated its moves before
  rerouting, and no later pass moved a tap. Zone C meets R4.
- The kit ECO's first pass reroutes about 48,000 nets. A trial that kept
  the wires of inverters widened in place (38,000 nets rerouted) did not
  shorten the route, whose time is in whole-block work per router call; the
  two antenna rounds (about an hour) are the share that could be cut
  (run record Rebuild from a clean checkout). No cut is made yet: the mended RTL's line reruns
  both kit ECO passes with their scripts as they are.
- The sign-off's rtl check rests 26 of 46,668 compare points on `closing2`
  and 25 on `kit2`, in the re-estimator's even lane, on 20,000 random cycles
  rather than a full proof (`release-base-2`, `release-eco-2`).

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
| `make signoff` | the flow from a clean checkout to GDS, both passes of the closing ECO (variant `closing2`) and both passes of the kit ECO (variant `kit2`); the complete sign-off of `closing2` under `signoff/tdec.toml` with the own checks below, `make proofs` and `make closing-touched` (`make signoff-base`), beside the kit ECO, then that of `kit2` under `signoff/tdec_eco.toml` with `make kit-check eco-check` and the scan shift of `kit2` (`make signoff-eco`), each with `--record`; a lock holds every sign-off run apart from the others; fails if any part does |
| `make scan-shift` | shifts a stream through each scan chain of the final database, variant `closing2` unless `FINAL_VARIANT` names another (`tests/scan_shift/run.sh`) |
| `make four-state` | four-state simulation of the synthesized netlist through reset and idle (`tests/four_state/run.sh`) |
| `make targets-check` | utilization, zone C density, SRAM clock lead, hold buffers on SRAM inputs and port-register clocks of the final database, timed with the sign-off's extraction in `SIGNOFF_RC` (`tests/targets_check.py`) |
| `make worst-paths` | the worst path of the ten worst endpoints in each path group, setup at slow and hold at fast, timed with the sign-off's extraction in `SIGNOFF_RC` (`tests/worst_paths/summary.py`) |
| `make eco-closing` | the closing ECO's first pass on the flow's final database, timed with the sign-off's own extraction of it, as the variant `closing` |
| `make eco-closing2` | the closing ECO's second pass on `closing`, timed with the sign-off's extraction of `closing`, as the variant `closing2`, which `signoff/tdec.toml` judges by default (`flow/scripts/eco_finish.tcl`) |
| `make eco-timing`, `make eco-close` | the two ECO stages of the earlier line on the routed `base` variant, as `closed` and `closed2` (run record Timing ECOs on the routed database) |
| `make routed-picture` | the routed picture in runs/ from the flow's final report: `runs/routed.png` of the base, `runs/routed_kit2.png` with `PICTURE_VARIANT=kit2` |
| `make handoff` | the hand-off views of the released design (`HANDOFF_VARIANT`, default `kit2`) in `build/tdec/handoff/<variant>`: GDS, abstract LEF, netlist, SPEF and Liberty at each corner (the kit variants with the updated kit's rules of each corner), the SDC of each mode, the sign-off report of the database (`tdec_signoff.json`) and, for the kit variants, the touched instances of the kit ECO and of the closing ECO (`tdec_touched.csv`, `tdec_touched_closing2.csv`) and the sign-off report of `closing2` (`tdec_signoff_closing2.json`), each corner in a session of its own (16 minutes with one job; integration guide) |
| `make handoff-check` | one clock-to-output and one setup arc of each port group and corner of the Liberty views against the sign-off run in `HANDOFF_SIGNOFF` (`build/signoff/tdec_eco` for the kit variants), the touched lists' form, and each handed-off sign-off report against the present digest of the database that it judged (`tests/handoff_check.py`) |
| `make kit` | the updated kit of the requirements' kit update in `build/kit`: technology LEF and extraction rules with 12% more wire capacitance, and the barred cell list (`flow/scripts/kit_update.py`) |
| `make eco-check` | barred cells, macro places and touched cells of the kit-update ECO (`ECO`, default the variant `KIT_FINAL`) against its base (`BASE`), beside `signoff/tdec_eco.toml`, and the touched instances by set, pin-swapped cells included, in `build/signoff/touched_<variant>.csv` (`tests/eco_check.py`) |
| `make closing-touched` | the instances that the closing ECO touched in `closing2` against the flow's final database, by set, in `build/signoff/touched_closing2.csv` (`tests/eco_check.py --lists-only`) |
| `make eco-kit` | the kit-update ECO's first pass on `KIT_BASE` (default `closing2`, built first), timed with the sign-off's extraction under `signoff/tdec_eco.toml`, as the variant `kit`, with its own pinned thread count (6), then `make kit-check eco-check` on it (run record Kit-update ECO on the routed database) |
| `make eco-kit2` | the kit ECO's second pass on `kit`, timed with the sign-off's extraction of `kit`, as the variant `kit2`, which `make signoff` signs off as `tdec_eco` (`flow/scripts/eco_kit_finish.tcl`) |
| `make kit-check` | every net of the kit ECO's base keeps its name, and every port its net, in the variant `KIT_FINAL` (default `kit2`; `flow/scripts/kit_check.tcl`) |
| `make proofs` | the own equivalence proofs of the surviving mutants, each with its variant that must fail, with SymbiYosys (`tests/formal/run.sh`, about 8 minutes on one core) |
| `make early-end` | the gaps run with seeds 1 to 10 on a block that ends its re-estimation sweep early followed by a block with a single estimate beat (`tests/early_end/run.sh`, about 9 minutes with 3 jobs) |
| `make cap-study` | times `STUDY_DB` at slow and fast with the kit's and the raised extraction (`tests/cap_study/run.sh`) |
| `make chip-feed` | feed points of assumed chip TopMetal2 straps (`CHIP_FEED_PITCH`, `CHIP_FEED_WIDTH`, `CHIP_FEED_OFFSET` in um) on the TopMetal1 straps of `KIT_FINAL`, written to `signoff/chip_feed.toml` for the sign-off's ir check (`flow/scripts/chip_feed.tcl`, run record Static IR drop with the chip's feed) |

The test command is `make ci`.

Each flow stage reruns only when the content of its own settings
(`flow/stages/*.mk`), its scripts or the stage before it changes, never on
dates, so a fresh checkout over a kept build folder redoes nothing. A stopped
`make signoff` therefore resumes from its last finished stage. Each of its
two sign-off parts is stamped the same way, on every committed file but the
records in `runs/`, the documents and this README, and on the databases,
netlist and kit that it judges; the stamp is written only when the sign-off
ends PASS or OPEN and the part's own checks pass. A finished part is kept,
and a stopped or failed one starts again from its beginning. Each stage runs with the thread count
that made the signed-off databases, pinned in `flow/flow.mk` and part of its
stamp, and records its wall time (`build/tdec/stamps/times.log`) and the
SHA-256 of its outputs; `make rebuild-compare` compares them with those of
the signed-off line in `runs/stage_digests.sha256` (run record Rebuild from a clean checkout). The
stages' wall times, in brackets those of the one-piece run (`rebuild-1`
and its resumptions `rebuild-2` and `rebuild-3`):

| Stage | Threads | Wall time | Run |
| --- | --- | --- | --- |
| Synthesis | 7 | 7 min (4 min in `rebuild-1`) | e96bc65 |
| Floorplan | 7 | 6.5 min (5 min) | e96bc65 |
| Placement | 7 | 52 min (38 min) | e96bc65 |
| Clock tree | 8 | 23 min (19 min) | e96bc65 |
| Routing (global 44 min, detailed with its antenna round the rest) | 8 | 2 h 31 min (1 h 43 min) | ab51a4c |
| Final report and GDS | 8 | 27 min (17 min) | ab51a4c |
| Closing ECO, first pass | 8 | 1 h 59 min (1 h 28 min) | cb7a79e |
| Closing ECO, second pass | 8 | 1 h 6 min (48 min) | `closing2-3` |
| Kit ECO, first pass (2 h 34 min of it rerouting 48,000 nets) | 6 | 3 h 21 min (3 h 8 min in `rebuild-2`, beside the base's sign-off) | `eco-kit-5` |
| Kit ECO, second pass (three antenna rounds of about 14 min each) | 6 | 2 h 50 min (2 h 42 min in `rebuild-3`) | `kit2-1` |
| Sign-off of `closing2`, with every DRC rule set | 8 | 3 h 20 min (3 h 37 min with its own checks in `rebuild-2`) | `signoff-9` |
| Sign-off of `kit2`, with every DRC rule set | 8 | 2 h 53 min (2 h 42 min with its own checks in `rebuild-3`) | `signoff-eco-5` |
| Release run of `closing2` (main DRC rule sets) | 6 | 50 min (56 min in `release-base-2`, beside the kit ECO) | `release-base-1` |
| Release run of `kit2` (main DRC rule sets) | 8 | 47 min (44 min in `release-eco-2`, alone) | `release-eco-1` |
| Own checks after each sign-off | 1 to 3 | about 20 min, and 8.5 min of `make proofs` after the bases | `signoff-9`, `proofs-2` |

The kit ECO runs beside the base's sign-off, so `make signoff` from an
empty build folder takes about 14 hours on its longest chain (13 h 55 min in
`rebuild-1` to `rebuild-3`, 17 h 32 min of stage time in all), and up to 3
hours 20 minutes more when the base's sign-off takes the lock ahead of the
kit ECO's first extraction. It spans three sessions of this machine, and
resumes through its stamps (run record Rebuild from a clean checkout).

`build/` is where every result goes. Make it a link to a folder under
`/var/cache` on a work machine (`ln -s /var/cache/tdec/build build`); CI starts
with an empty one.

## Tools

The project needs the installed `signoff` command (the sign-off: only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`), SymbiYosys with ABC and Yices (`make proofs`), Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the IHP
SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2`. `.ci/run` installs the Python
packages it uses.

## Documents

`doc/specification.rst` (the plan, with the algorithm to the bit),
`doc/interface.rst` (ports, beats, registers, resets), `doc/microarchitecture.rst`,
`doc/floorplan.rst`, `doc/model.rst`, `doc/verification.rst`,
`doc/design_review.rst` and `doc/integration.rst`.
