# Jellyfish-TDEC

Jellyfish-TDEC (`tdec`) is the receive turbo decoder of a broadband powerline
modem, for IHP SG13G2 at 120 MHz. It takes two carriers per beat from the FFT
block, demaps them into channel LLRs up to 1024-QAM, decodes a duo-binary
8-state turbo code with two max-log-MAP SISO cores, re-estimates each
carrier's channel and noise between two outer passes, marks impulse-hit
carriers for erasure, and sends 2,048 decoded bits a block to the MAC. It is
one flat block with ten SRAM macros, a register ring on its own clock, and
eight scan chains.

![Routed tdec, base closing2 of the mended RTL with the antenna diodes](runs/routed.png)

The design at this commit is the layout of the mended RTL with an antenna
diode beside each SRAM macro input and beside each gate that a macro output
drives. The sign-off's antenna checks cannot see the macros' own metal and
gates, so `make antenna-check` stands in: a strict copy of the kit's
KLayout antenna deck on the whole GDS (own row `antenna-strict` of
`signoff/pending`; run record Antenna diodes at the SRAM macros). Its base
`closing2` is the flow's routed database after both passes of the closing
ECO, judged by `signoff/tdec.toml`, and the block handed over is `kit2`,
the second pass of the kit-update ECO on that base, judged by
`signoff/tdec_eco.toml`. The picture shows the routed `closing2-6`
(macros light green, Metal2 to Metal5 wiring over the band). `make
signoff` builds both from a clean checkout and signs them off with their
own checks.

The RTL mends three faults that release 1.0.1 holds. A block cut in its
data phase, or a block after an early end of the re-estimation sweep, no
longer hangs the decoder, since every sweep of the demapper now starts
with no carrier of an earlier sweep inside. The channel estimate is held in
units of 2^-F sample units, F set by each carrier's loading (interface, FFT
beats), so 1024-QAM decodes on gains that are not whole numbers of sample
units, and 256-QAM blocks that pass 1 decodes keep their clean
carrier-symbols in pass 2. An FFT block for this layout therefore sends its
estimate in those units, where one for release 1.0.1 sends whole units
(integration guide, Channel estimate unit). The shift mode is timed with
both shift clocks on one waveform and the resets held released
(integration guide, Scan).

Where this commit stands. `closing2-6` is the base built with the diodes
and the mended closing ECO (flow at ab89bf2, first closing pass
`closing-6` at 3b6f558, second `closing2-6` at 376af74, with the same
ECO scripts). Its whole sign-off, `signoff-11` (`make signoff-base`), ended
SIGNOFF OPEN on mutants and size, which `signoff/pending` lists, with
every other check passed, electrical among them (the largest SRAM output
load 61.82 fF against 64 at slow), and the strict antenna check passed on
it (`antenna-3`), with no gate over a limit. The `kit2` with the diodes,
`kit2-3`, has been built on it (`eco-kit-7`, `kit2-3`) and passed the
sign-off's parasitics, electrical and slack groups (`kit2-quick-1`, setup
+0.133 ns, hold +0.041 ns), but fails the strict antenna check
(`antenna-4`): two gates under one flop's scan-data pin
(`u_reestimator/u_odd/m2_product_im[2]`, on a net that no SRAM touches)
read 200.61 against 200 at Metal4, where OpenROAD's antenna check reads
6.97 for that pin. A step that puts a diode where the strict check
fails now follows each ECO variant (Status, below). The whole sign-off
of `kit2-3` has not run. The `kit2` figures
below are therefore still those of `kit2-2`, the layout before the diodes
(`signoff-eco-6`, SIGNOFF OPEN on mutants and size), which the strict
antenna check has not judged. Neither design is signed off (only SIGNOFF
PASS is). No release run has judged this layout: the last release is 1.0.1 (commit f36845d),
which holds the earlier RTL (Releases, below).

The demapper fix ECO on release 1.0.1's `kit2` (variant `kit3`, run record
Demapper fix ECO) is outside the build, since the RTL now carries its
change. Its patch (`eco/demapper_done.patch`), script
(`flow/scripts/eco_fix.tcl`) and configuration (`eco/tdec_fix.toml`, then
`signoff/tdec_fix.toml`) run at commit 355cacb with `make signoff-fix`.

## Targets and results

Figures of the base come from `closing2-6`, the base with the antenna
diodes: its whole sign-off `signoff-11` (`make signoff-base` at 376af74)
and the own checks that it ran. Figures of `kit2` are
of `kit2-2`, the layout before the diodes, from `signoff-eco-6` (`make
signoff-eco` at 1368446) and its own checks, or from the run named in the
Run column.

| Target | Specification | Handed-over design `kit2` (`kit2-2`, before the diodes) | Base `closing2` (`closing2-6`, with the diodes) | Run |
| --- | --- | --- | --- | --- |
| Block of 2,048 bits, slowest tone map measured | at most 11,000 cycles | 10,741, on maps with nearly every carrier at 10 bits; the bench run `workload` gives 10,628 | the same RTL | `dense-map-1` (run record Slowest tone map); `workload` in `signoff-eco-6` and `signoff-11` |
| Bench runs on RTL, synthesized and final netlists | every run passes | 16 of 16 bench items, among them `cuts` and the fractional cases; 24 of 24 gate-level items | 16 of 16 bench items; 24 of 24 gate-level items | `signoff-eco-6`; `signoff-11` |
| Coverage | 90% of lines and of branches | 99.83% of lines, 98.87% of branches | 99.83% of lines, 98.87% of branches | `signoff-eco-6`, `signoff-11` (coverage) |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30: missed; 17 of 20 | 24 of 30: missed; 17 of 20 (mutant 15, proved equivalent by the sign-off in its earlier runs on the same RTL and bench, survived in this one) | same (mutants); own proofs: 5, 25, 28 and 31 change no output, 12 is not equivalent and has neither a test nor a proof (`make proofs` inside `signoff-11`, every run as expected) |
| Placed setup, slow corner, ideal clock | WNS no worse than -0.42 ns | | -0.08 ns, TNS -0.12 ns (calibrated wire RC) | `place-6` (run record Layout of the mended RTL); `cts-7` rebuilt the same databases |
| Setup, every mode, slow corner, routed | met | met; +0.173 ns in `func`, +15.196 ns in `shift` | met; +0.165 ns in `func`, +15.251 ns in `shift` | `signoff-eco-6`; `signoff-11` (slack) |
| Hold, every mode, fast corner, routed | met | met; +0.040 ns in both modes | met; +0.035 ns in both modes | same |
| Recovery and removal | met in `func`; the resets are held released in `shift` | met; recovery +3.677 ns and removal +0.640 ns at slow, removal +0.225 ns at fast | met; recovery +3.671 ns and removal +0.632 ns at slow, removal +0.225 ns at fast | same (slack) |
| Scan hop of chain 7 (`clk` to `ring_clk`), shift mode | timed with clock latency, met | setup +15.196 ns at slow, hold +21.218 ns at fast | setup +15.251 ns at slow, hold +21.189 ns at fast | same, the sign-off's `sta.tsv` of `shift` |
| Slew, capacitance, fanout | Liberty and SDC limits | met, 19 of 19 items | met, 19 of 19 items; the largest SRAM output load 61.82 fF (`u_carrier0` A_DOUT[50], at most 64) at slow | same (electrical) |
| Synthesized cells | about 34,000 (estimate); the size check allows 1.5 times | 145,122: missed | 145,122: missed | same (size), `synth_cells` |
| Outline | 5,689,000 to 5,690,000 um2 | 5,689,530 um2 (4,748.16 by 1,198.26 um), frozen | the same | `signoff-11` (goals); `signoff-eco-6` (frozen) |
| Starting utilization | 52% | 53.29%: missed | 53.29%: missed | targets check on `closing2-6`; floorplan check of `place-6` |
| Static IR drop, fed from the chip's assumed TopMetal2 straps (10 um, 150 um per net, 504 points a rail) | 3% per rail | passed; 0.052% (VDD, 0.62 mV) and 0.061% (VSS, 0.73 mV) | passed; 0.053% (VDD, 0.64 mV) and 0.059% (VSS, 0.71 mV) | `signoff-eco-6`; `signoff-11` (ir) |
| Power, workload at typical | reported | 138.37 mW | 135.47 mW | same (power) |
| DRC | clean | passed, every rule set, 0 markers (5,684 s) | passed, 3 of 3 items (6,376 s; its notes: the SRAMs are the kit's black boxes, density not checked) | `signoff-eco-6`; `signoff-11` (drc) |
| LVS, antennas, routing | clean | passed; lvs 13 of 13, routing 7 of 7, 0 router violations | passed; lvs 13 of 13, antenna 1 of 1, routing 6 of 6 (0 opens, shorts or rule violations) | `signoff-eco-6`; `signoff-11` |
| Antennas with the SRAM macros' own metal and gates (strict copy of the kit's deck, own check) | no gate over the kit's limits (200 for metal, 20 for vias) | `kit2-2` not judged; `kit2-3`, with the diodes: failed, 2 gates at 200.61 (Metal4) under the SCD pin of `u_reestimator/u_odd/m2_product_im[2]` | no gate over a limit | `antenna-4`; `antenna-3` (`make antenna-check` inside `signoff-11`) |
| Equivalence, final to synthesized | proved | passed | passed | `signoff-eco-6`; `signoff-11` (equiv) |
| Final netlist to RTL | proved | 7 of 7; 34 of 47,355 compare points rest on 20,000 random cycles | 7 of 7; 34 of 47,355 compare points rest on 20,000 random cycles | same (rtl) |
| Clock-domain crossings | listed schemes | passed, 7 of 7 | passed, 7 of 7 | same (crossings) |
| Netlist structure | no undriven or fighting nets | 7 of 7 | 7 of 7 | same (structure) |
| SRAM clock lead (design review, R3) | 0.8 to 1.0 ns at slow, at least 0.3 ns at fast | 0.688 to 0.942 ns at slow (`u_carrier0` 0.688, `u_carrier1` 0.730, `u_ext1` A 0.763 ns under 0.8) and 0.264 to 0.418 ns at fast (the same three under 0.3): missed | 0.754 to 0.922 ns at slow (`u_carrier1` 0.754 and `u_ext1` A 0.772 ns under 0.8) and 0.303 to 0.404 ns at fast: missed at slow | targets check with each design's sign-off extraction |
| Hold buffers on SRAM inputs | none | 2 (LLR bank 1, A_DIN[2] and A_DIN[9]): missed | 2 (the same two): missed | same |
| Zone C local density (design review, R4) | below 65% | 63.4% | 61.2% | same |
| Port register skew | within the clock's setup uncertainty | 0.173 ns (`fft_*`), 0.045 ns (`mac_*`), 0.016 ns (`ring_*`) at slow | 0.162 ns (`fft_*`), 0.034 ns (`mac_*`), 0.023 ns (`ring_*`) at slow | same |
| Scan chains shift | every chain | 8 of 8 | 8 of 8 | `make scan-shift` on each design |
| Control outputs after reset, four-state | never X or Z | | none at 4,589 `clk` and 956 `ring_clk` edges (synthesized netlist, common to both, equal in `cts-7`) | `make four-state` inside `signoff-11` |
| Kit update: barred cells | none left | 0 of 27,485 (25,295 swapped in place, 2,190 removed) | | `make eco-check` on `kit2` (`kit2-2`) |
| Kit update: touched cells | under 4% of the base's instances | 509, 0.32% of 157,023 | | same |
| Kit update: macros, pins, outline | unchanged | unchanged | | `make eco-check`; `signoff-eco-6` (frozen) |
| Instances that each ECO touched | listed in the hand-off | 32,574 rows against `closing2` of `signoff-10` (`tdec_touched.csv`) | 692 rows, 345 cells (0.22%), against the flow's final database (`make closing-touched`) | `make eco-check`, `make closing-touched` |
| Hand-off views against the sign-off | agree with the sign-off's timing | 24 of 24 arcs within the check's 0.08 ns, largest 0.071 ns; both handed-off sign-off reports judge their databases as they are | | `handoff-7` (run record Hand-off views) |

Timing across the block is the sign-off's own flat timing, since `tdec` is a
single flat level with no partition. Both configurations take the feed points
of the chip's assumed TopMetal2 straps (`make chip-feed`); with a single strap
per net at either end the drop of release 1.0.1's `kit2` stayed at most
0.74% (run record Static IR drop with the chip's feed).

## Status

Closed: the specification, interface and integration notes; the bit-exact
reference model and its vectors; the full RTL at `CORES` = 2, frozen at
79f29ed with the reasoned changes since listed in the specification
(Outline and RTL freeze), the mends of the three faults among them; the
self-checking testbench, with the runs that fail on the RTL before the
mends (`cuts`, the fractional 256-QAM and 1024-QAM cases, `make
early-end`); constraints for `func` and `shift`, the shift mode timed as
the tester runs it; the flow from synthesis to GDS with the own floorplan,
pins, power grid, scan chains, clock tree with early SRAM clocks, and
routing; the two-pass closing ECO (run record Closure); the updated kit
written by script (run record Kit update after freeze); the two-pass kit
ECO, which replaced every barred instance and repaired setup, hold and
every electrical item under the updated extraction (run record Kit-update
ECO on the routed database); the lists of the instances that each ECO
touched, and the sign-off reports, in the hand-off; setup, hold,
electrical, lvs, DRC, IR and every other check of the sign-off but mutants
and size on both designs of the mended layout before the antenna diodes
(run record Layout of the mended RTL); the antenna diodes at the SRAM
macros, with the base built with them (`closing2-6`) through its whole
sign-off, open on mutants and size only, and the strict antenna check
passed on it and on the flow's final database (run record Antenna diodes
at the SRAM macros). The outline is frozen at 4,748.16 by 1,198.26 um
(specification, Outline and RTL freeze).

Open, each with its figure in `signoff/pending` or the table above:

- The line with the diodes is not through. `closing2-6` ended its whole
  sign-off SIGNOFF OPEN on mutants and size and passed the strict antenna
  check (`signoff-11`, `antenna-3`).
  `kit2-3`, the `kit2` with the diodes, fails the strict antenna check on
  two gates of one flop's SCD pin at 200.61 against 200 (`antenna-4`; run
  record Antenna diodes at the SRAM macros): the flow's diodes go only to
  SRAM nets, and the ECO's antenna rounds run on OpenROAD's check, which
  reads 6.97 for that pin. The flow now follows each of `closing2` and
  `kit2` with an antenna fix step (`make antenna-fix-closing2`, `make
  antenna-fix-kit2`), which puts a diode beside each gate that the strict
  check finds over a limit and routes its net again; on `closing2-6` it
  ended after 0 rounds, and its OpenROAD part, run by hand on a copy of
  `kit2-3` (`antenna-fix-1`), put a diode on that pin's net and routed it
  with no violation, and the strict check then passed that copy (no gate
  over a limit). The step has not run
  on `kit2` itself. `make signoff` at this commit therefore runs it and the
  kit line's whole sign-off, and the base's sign-off again, since the flow's
  files changed; none of these has run, and no hand-off views have been
  written from `kit2-3`.
- The sign-off cannot judge antennas across an SRAM macro's edge (own row
  `antenna-strict`, reason starting 'tool:'): its antenna check reads the
  macros' abstracts, and the kit's deck counts a driver or diode for every
  layer once any joins it. `make antenna-check` stands in. `kit2-2`, the
  handed-over design of the table, has no diodes at the macros and has not
  been judged by it.
- Size: the synthesized netlist has 145,122 cells (`signoff-11`), 4.3 times
  the requirements' estimate of about 34,000, which is the plan; the size
  check allows 1.5 times the plan, so it fails in every configuration and
  stands in `signoff/pending`. The cells go to the arithmetic of the SISO
  cores, the demapper and the re-estimator (specification, Size).
- Mutants: 25 of 30 (26 needed) in both configurations in the runs before
  this machine (`signoff-10`, `signoff-eco-6`), 24 of 30 in `signoff-11`,
  where mutant 15 (a register of the forward normalization left without
  reset), which the sign-off had proved equivalent, survived. The own proofs
  (`make proofs`) show that mutants 5, 25, 28 and 31 change no output under
  the interface's rules. Mutant 12 is not equivalent: after an overfull
  symbol 0 and a notch of 7 or more unloaded pairs it delays pass 2 and the
  output by 11 to 14 cycles with the same words and status, which no check
  of the interface document can see, since it bounds the decoding time and
  does not fix it (verification guide, Mutants). It has neither a test nor
  a proof, and the rows are therefore not the tool's alone.
- Starting utilization: the mended RTL fills 53.29% of the frozen core,
  outside the floorplan check's band of 52% plus or minus 1, since the
  mends add 25,500 um2 of cells and the outline, pins and macros stay
  frozen (own rows `floorplan-start-utilization` and
  `targets-start-utilization`).
- SRAM clock leads (design review, R3): on `closing2-6` two clock pins
  lie under 0.8 ns at slow (`u_carrier1` 0.754 ns, `u_ext1` A 0.772 ns)
  and every pin reaches 0.3 ns at fast; on `kit2-2` three pins read 0.688,
  0.730 and 0.763 ns at slow and 0.264, 0.287 and 0.297 ns at fast. 2 hold
  buffers drive LLR bank 1's inputs of each design. The closing ECO's
  first pass moves memory clock taps by estimates made before rerouting,
  and no later pass moves one. Zone C meets R4.
- No release run has judged the mended layout, so the last release is
  1.0.1, on the earlier RTL. `signoff-11` and `signoff-eco-6` are whole
  sign-off runs with `--record`, not runs under the release bars, which
  would fail on the two misses above.
- The kit ECO's first pass reroutes about 48,700 nets (5,596 s in
  `eco-kit-7`). The two antenna rounds are the share that could be cut
  (run record Rebuild from a clean checkout); no cut is made.
- The sign-off's rtl check rests 34 of 47,355 compare points on
  `closing2-6` (33 on the base of `signoff-10`) and 34 on `kit2-2`, in the
  re-estimator's even lane, on 20,000 random cycles rather than a full
  proof (`signoff-11`, `signoff-10`, `signoff-eco-6`).
- The testbench's weaknesses: the early-end hang is reproduced only under
  the input gaps of seeds 4, 6 and 8 (`make early-end` runs ten seeds); the
  cut-block trials expect the carriers that a short estimate phase leaves
  out to keep the estimates of the block before, which the interface
  document does not state; the top bench allows 24 and 16 ring clocks for
  the configuration and status crossings, where the interface bounds them
  at 6 and 8, and only the ring unit bench measures them (verification
  guide, Interface checks added).

## Releases

The releases so far hold the earlier RTL, before the three mends, and take the
channel estimate in whole sample units. Their runs were made on the machine
of that time, whose stage times stand in the table under Using the
repository.

### Release 1.0.1

Release 1.0.1 is commit f36845d, the commit at which both of its release
runs ran. Releases are named by commit, and no tag is kept in the
repository. Its design, RTL, constraints, flow and configurations are those
of release 1.0 (3426ead). What 1.0.1 adds:

- `make signoff` rebuilds both designs from a clean checkout in one piece.
  Each call of the stock flow runs its steps in order whatever `-j` its
  caller has, each stage's thread count is pinned in `flow/flow.mk`, and
  each stage records the SHA-256 of its outputs, which `make rebuild-compare`
  compares with those of the signed-off line, then release 1.0's
  (run record Rebuild from a clean checkout).
- The bench case `symbol0_notch` and seven checks of what the interface
  document defines, the own proofs of the surviving mutants
  (`make proofs`), and a run of the mutants check at patience 32
  (verification guide, Mutants).
- The IR-drop check fed from the chip's assumed TopMetal2 straps
  (`make chip-feed`, run record Static IR drop with the chip's feed), and the largest TopMetal2 pitch in
  the integration guide.

Its runs, all on the machine of that time:

| Run | Command | Commit | Result |
| --- | --- | --- | --- |
| `release-eco-2` | `signoff run signoff/tdec_eco.toml -j 8 --release --out build/signoff/tdec_eco_release` on `kit2` as `make signoff` rebuilt it | f36845d | SIGNOFF FAIL: 30 checks passed, mutants failed (24 of 30), 2,650 s |
| `release-base-2` | `signoff run signoff/tdec.toml -j 6 --release --out build/signoff/tdec_release` on `closing2` as `make signoff` rebuilt it | f36845d | SIGNOFF FAIL: 29 checks passed, mutants failed (24 of 30), 3,386 s |
| `rebuild-1` to `rebuild-3` | `make signoff` on a clean clone with an empty build folder, resumed through its stamps in three parts | 3993f98, 438c711 | every stage rebuilt; `make rebuild-compare`: 26 outputs compared, none differs; both sign-off parts SIGNOFF OPEN on mutants alone with every rule set of DRC, their own checks passed; `make signoff: base 0`, `eco 0` |
| `handoff-5` | `make -j4 handoff` and `make handoff-check` on the rebuilt `kit2` | f36845d | 24 of 24 arcs within 0.08 ns; views equal to release 1.0's but the SPEF dates |

The own checks on the same databases ran inside `make signoff`: on
`closing2` the scan shift (8 of 8 chains), four-state simulation, targets
check (open on its two pending rows only) and `make proofs`; on `kit2`
`make kit-check`, `make eco-check` (905 touched cells, 0.58%) and the scan
shift (8 of 8 chains). The one-piece run rebuilt `closing2` and `kit2` equal
to release 1.0's databases, so the figures of release 1.0's runs below hold
for them as well.

What release 1.0.1 closed: `make signoff` from an empty build folder on a clean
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

### Release 1.0

Release 1.0 is commit 3426ead, the commit at which `release-eco-1` ran. Releases are named by commit, and no tag is kept in the repository; the commits after it add records and documents only. Its runs, all on the machine of that time:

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
hand-off check). What it left open is listed under Status at its commit.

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
| `make signoff` | the flow from a clean checkout to GDS, both passes of the closing ECO (variant `closing2`) and both passes of the kit ECO (variant `kit2`), each variant followed by its antenna fix step (`make antenna-fix-closing2`, `make antenna-fix-kit2`); the complete sign-off of `closing2` under `signoff/tdec.toml` with the own checks below, `make proofs`, `make closing-touched` and `make antenna-check` (`make signoff-base`), beside the kit ECO, then that of `kit2` under `signoff/tdec_eco.toml` with `make kit-check eco-check`, the scan shift and the antenna check of `kit2` (`make signoff-eco`), each with `--record` and `-j $(SIGNOFF_JOBS)` (8); a lock holds every sign-off run apart from the others; fails if any part does |
| `make scan-shift` | shifts a stream through each scan chain of the final database, variant `closing2` unless `FINAL_VARIANT` names another (`tests/scan_shift/run.sh`) |
| `make four-state` | four-state simulation of the synthesized netlist through reset and idle (`tests/four_state/run.sh`) |
| `make antenna-check` | the strict antenna check of the final GDS of `FINAL_VARIANT` (`closing2` unless named), the SRAM macros' own metal and gates included, by a copy of the kit's KLayout antenna deck, written at run time, that counts a driver or diode only from the metal layer that joins it (`tests/antenna/antenna_check.py`, about 45 minutes with `ANTENNA_THREADS` = 4); stamped on the GDS, database, script and deck |
| `make antenna-cases` | the same check on three small layouts, two of which must fail (part of `make ci`) |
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
| `make antenna-fix-closing2`, `make antenna-fix-kit2` | after the ECO stage that wrote the variant, `make antenna-check` on it and, while it fails, a diode beside each gate under its markers with the nets rerouted and the final report and GDS written again, at most two rounds (`flow/scripts/antenna_fix.sh`, `flow/scripts/antenna_fix.tcl`); it starts from the ECO stage's recorded outputs (kept in `<variant>/before_antenna_fix`), edits the variant in place and fails if the check still fails; the kit ECO starts from `closing2` after it |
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
and a stopped or failed one starts again from its beginning. Each stage runs with a thread count
pinned in `flow/flow.mk` and part of its stamp (routing and the final stage
12, each closing pass 10 since the line with the diodes, which ran them
alone; 8 before), and records its wall time (`build/tdec/stamps/times.log`)
and the SHA-256 of its outputs; `make rebuild-compare` compares them with
those in `runs/stage_digests.sha256`, which holds the mended line before
the diodes (run record Rebuild from a clean checkout). The line with the
diodes has the same outputs up to the clock tree (`cts-7`). The stages' wall
times on the mended line, on the machine that built it, and on release
1.0.1's line, on the slower machine of that time (in brackets its one-piece
run `rebuild-1` to `rebuild-3`):

| Stage | Threads | Mended line | Run | Release line | Run | With the diodes, this machine (threads) | Run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Synthesis | 7 | 1.8 min | `layout-2` | 7 min (4 min) | e96bc65 | 3.0 min (7) | `cts-7` |
| Floorplan | 7 | 1.8 min | `layout-2` | 6.5 min (5 min) | e96bc65 | 3.2 min (7) | `cts-7` |
| Placement | 7 | 16 min | `layout-2` | 52 min (38 min) | e96bc65 | 25 min (7) | `cts-7` |
| Clock tree | 8 | 6.5 min | `layout-2` | 23 min (19 min) | e96bc65 | 11 min (8) | `cts-7` |
| Routing with its antenna round | 8 | 58 min | `layout-2` | 2 h 31 min (1 h 43 min) | ab51a4c | 1 h 16 min (12), with two antenna rounds | `route-4` |
| Final report and GDS | 8 | 8 min | `layout-2` | 27 min (17 min) | ab51a4c | 12 min (12) | `route-4` |
| Closing ECO, first pass | 8 | 33 min | `layout-2` | 1 h 59 min (1 h 28 min) | cb7a79e | 54 min (10) | `closing-6` |
| Closing ECO, second pass | 8 | 23 min | `closing2-4` | 1 h 6 min (48 min) | `closing2-3` | 41 min (10) | `closing2-6` |
| Kit ECO, first pass (most of it rerouting about 48,000 nets) | 6 | 1 h 34 min, beside the base's sign-off | `eco-kit-6` | 3 h 21 min (3 h 8 min) | `eco-kit-5` | 1 h 33 min (6), beside the base's sign-off | `eco-kit-7` |
| Kit ECO, second pass (with its antenna rounds) | 6 | 45 min | `kit2-2` | 2 h 50 min (2 h 42 min) | `kit2-1` | 1 h 32 min (6), its extraction 18 min behind the base's sign-off lock | `kit2-3` |
| Sign-off of `closing2`, every DRC rule set, with its own checks | 8 | 1 h 50 min (DRC 1 h 38 min) | `signoff-10` | 3 h 20 min (3 h 37 min) | `signoff-9` | 1 h 46 min (DRC 1 h 46 min; 8 jobs, beside the kit ECO), then its own checks 46 min, the strict antenna check 34 min of them | `signoff-11` |
| Sign-off of `kit2`, every DRC rule set, with its own checks | 8 | 1 h 37 min (DRC 1 h 35 min) | `signoff-eco-6` | 2 h 53 min (2 h 42 min) | `signoff-eco-5` | not run | |
| Release run of `closing2` (main DRC rule sets) | 6 | not run | | 50 min (56 min) | `release-base-1` | not run | |
| Release run of `kit2` (main DRC rule sets) | 8 | not run | | 47 min (44 min) | `release-eco-1` | not run | |

The kit ECO runs beside the base's sign-off, so the longest chain of `make
signoff` from an empty build folder is the flow, the closing ECO, both kit
ECO passes with their extractions and the kit line's sign-off: about 6 h 30 min
on the mended line's machine (on this machine the flow to `closing2` alone
took 3 h 49 min), and 13 h 55 min for release 1.0.1's line
(`rebuild-1` to `rebuild-3`, 17 h 32 min of stage time in all). A part that
waits on the lock for another's sign-off takes that much longer: on the
mended line the kit ECO's second pass was started by hand without the
lock, beside the end of the base's sign-off (run record Layout of the
mended RTL). `make signoff` resumes through its stamps when it is stopped
(run record Rebuild from a clean checkout).

`build/` is where every result goes. Make it a link to a folder under
`/var/cache` on a work machine (`ln -s /var/cache/tdec/build build`); CI starts
with an empty one.

## Tools

The project needs the installed `signoff` command (the sign-off: only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`), SymbiYosys with ABC and Yices (`make proofs`), Verilator, Icarus Verilog, KLayout with its Python module
(`make antenna-check`, `make antenna-cases`), Python 3 with NumPy and pytest, and the IHP
SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2`, whose KLayout antenna deck the antenna check copies at run time. `.ci/run` installs the Python
packages it uses.

## Documents

`doc/specification.rst` (the plan, with the algorithm to the bit),
`doc/interface.rst` (ports, beats, registers, resets), `doc/microarchitecture.rst`,
`doc/floorplan.rst`, `doc/model.rst`, `doc/verification.rst`,
`doc/design_review.rst` and `doc/integration.rst`.
