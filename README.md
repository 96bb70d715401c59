# Tiller-RLR

Tiller-RLR is the Galileo return-link receiver of a second-generation distress beacon, built as
a 48-pad IHP SG13G2 chip at 140 MHz. Samples from an external RF front end (2-bit I and Q at
16.368 Msps) pass a sample FIFO into six tracking channels, which correlate them against BOC(1,1)
replicas of the E1-B signal in eight complex taps each. A shared loop engine closes the carrier
and code loops once per 4 ms epoch of each channel and carries every channel's NCO state across
sleep. The prompt output of one channel feeds the I/NAV symbol path (page sync, deinterleaver,
Viterbi decoder, CRC-24Q), and the extractor assembles the return-link message, compares the
beacon identifier and raises an interrupt. A microcontroller reads and writes every register
over SPI.

The channels sit in hardened `track_pair` partitions, two channels and their code memory each;
the top `tiller_rlr` holds everything else and the pad ring. The closed chip takes the short
(80-bit) message. The late change, an ECO on the closed database, adds the 160-bit long message
over eight pages; its RTL, model and testbench changes are patches in `eco/`.

![Routed chip with pad ring, seal ring and fill](doc/images/tiller_rlr_chip.png)

The routed closed chip (`make chip-picture LEVEL=tiller_rlr`). The ECO's new cells lie in the
extractor's region between the two deinterleaver memories on the east side
([picture of that region](doc/images/tiller_rlr_eco_region.png), `make eco-picture LEVEL=tiller_rlr`).

## Bump-jumping repair

The loop engine's bump-jumping was repaired after release 1.2 (commit 55619fa): the service
after a bump jump counts no evidence for either side, since its dumps were taken before the jump
took effect, and a jump flag in bit 21 of record word 0 marks it
([loop engine, Bump-jumping](doc/units/loop_engine.rst)). The bench's bump run failed before the
change and passes after it. This changed the closed chip's RTL, so the closed top was laid out
anew and the late change laid on it again. The flow changes that the new layout needed are in
commits f7335af and 669dccd ([record](runs/2026-12-23-bump-jump-repair.rst)); the second gives
back, on the extracted routes, the balance buffers of clock groups that overshot the latest
unbalanced group (insertion 3.191 to 3.063 ns, skew 0.512 to 0.395 ns), and gives the late change
a routed hold stage at the fast corner alone.

## Channel registers at reset

The second bench's run reset_values (`tests/benches/edge_cases_tb.sv`) reads every window
register and dump of every channel after `rst_n`, then runs every channel from written phases and
rates with samples flowing, takes a soft reset, and reads every window register again, each
against the interface specification's channel window table. The main bench (`tb/`) is locked for
release 1.2 and stays as locked; the sign-off command's bench check runs the main bench alone,
and the second bench's runs count in its coverage and mutant checks, each of which fails when a
run fails on the RTL as it is. `make bench-faults`, run by CI, holds the benches to the one-line
faults of the RTL listed in `tests/cases/bench_faults.txt`, each run on a copy of the RTL and
each to be caught by its named bench, run and check. The one listed, a channel's CODE_FRAC
leaving reset at all ones instead of 0, is caught by reset_values with 12 errors, the first
"channel 0 CODE_FRAC after rst_n is 0xffffffff, expected 0x0"; on a copy with the fault the
sign-off command's coverage check of the top fails on that run. On the RTL as it is, reset_values
passes 476 checks in 1,454 us simulated. `make bench-faults-bad` shows the check failing on the
same fault under a run that reads no channel register after a reset
([record](runs/2026-12-24-reset-values-second-bench.rst)).

## Hold cells at the top

The hold repair on the global routes pads every path that misses hold on estimated wires at both
corners, and the top's hold stage then gives back, on the extracted routes, what the layout does
not need: each chain of hold cells gives back its cells of least delay while the worst hold
through it keeps 0.08 ns at the fast corner. Chains on paths from the chip's inputs are judged
with the inputs that the tester drives at the clock edge read 0.12 ns early, since the flow's
extraction reads their capture clocks that much early. A removed cell leaves a merged net that
keeps the extracted wires of only one of its parts, so chains give back in rounds, each from
routes extracted anew, and in a round only chains that share no path with one already shortened
(commit 930bbb0, [plan, hold](doc/plan.rst), [record](runs/2026-12-24-hold-cells.rst)). On the
current layout four rounds give back 719 cells and leave 593 hold cells at the top (release
1.2's target at most 729): 550 placed by hold repair, 398 of them ahead of memory inputs only,
and 43 delay cells at the edge inputs' pads.

The late change on that top: the limit repair buffers the nets ahead of reset pins every 50 to
100 um against coupling, and on the rebuilt reset logic's route from the core reset's
synchronizer to the decoder's reset tree that string of new buffers left a recovery path 0.83 ns
short. The change step now takes the new buffers on paths that still fail after the setup repair
on the global routes out and repairs setup again (commit b12bd73).

## Sign-off

The chip is **signed off at commit b40a627**: one `make signoff` in a fresh worktree of that
commit, with an empty `build/` and an empty `HOME` and the lock beside it (21:13 to 22:47 UTC),
built all three designs, gave SIGNOFF PASS on each with the lock compared, passed every project
check on both chip databases, the two-cycle path checks included, and ended with its verdict step
([record](runs/2026-12-24-hold-cells.rst)):

    track_pair: SIGNOFF PASS track_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    tiller_rlr: SIGNOFF PASS tiller_rlr: 31 passed; not applicable: frozen, rebuilt, faults
    tiller_rlr_eco: SIGNOFF PASS tiller_rlr_eco: 32 passed; not applicable: rebuilt, faults
    SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: PASS

`make power-breakdown` on that build counts 593 hold cells at the top of the closed chip and 593
under the late change. Its layouts have the same digests as those of the whole runs with
`--record` on the same flow, on whose build `make strict-antenna` and `make extra-drc` ran. The
commits after b40a627 change documents, pictures and the reason text of a pending row only.

## Release 1.2

Release 1.2 is a power release: the chip's registers sit behind clock gates, with the function
unchanged, and the power at the workload falls from 45.07 mW to 10.96 mW (target at most 22 mW).
It is **signed off at commit 8dd134c**: one `make signoff` in a fresh worktree of that commit,
with an empty `build/` and an empty `HOME`, built all three designs, gave SIGNOFF PASS on each,
passed every project check on both chip databases and ended with its verdict step
([record](runs/2026-12-23-release-1.2-change-signed-off.rst)):

    track_pair: SIGNOFF PASS track_pair: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    tiller_rlr: SIGNOFF PASS tiller_rlr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    tiller_rlr_eco: SIGNOFF PASS tiller_rlr_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: PASS

The lock check has nothing to compare in a bare checkout. The verdict step lists sixteen project
checks, the two-cycle path checker on the closed RTL and on the late change's copy among them.
`make power-breakdown`, `make strict-antenna`, `make extra-drc`, `make handoff` and `make
lockstep` ran on the same build or sources; their results are in the record and below. Release
1.2 stays buildable from commit 8dd134c; the bump-jumping repair above changed its RTL and layout.

- **Plan and review.** The plan's Power section gives every unit's gated groups, their enables
  and the expected power, and its clock tree section the gated branches. An independent review
  worked six cases through it (DR-39 to DR-52 in the [review table](doc/design_review.rst)).
- **RTL.** 110 clock gates at the top (3 in 1.1) and 43 in each partition (4), each gate's
  enable the only enable of its registers but in the groups that the plan lists; every gate also
  opens while its unit's reset is asserted, a term that sits in the clock gate wrapper. The loop
  sequencer decodes its next state into one register per state, so that no select or enable
  decodes the 5-bit state, the cause of the worst setup path of 1.0.1 and 1.1. The page sync
  history has four gates of a quarter each.
- **Function.** The bench passes at both levels and on the late change's copy. The lock-step
  simulation of 1.1 and 1.2 over the bench's eleven runs (`make lockstep`, on the sources of
  8dd134c) ends LOCKSTEP PASS: every output and memory equal in every cycle, the registers that
  differ all listed with the reason that they are not read then. A second bench of the top
  (`tests/benches`, counted by the sign-off command for coverage and mutants but not at a
  release) answers three mutant survivors of the gated RTL: with it the top's draw caught 26 of
  30, with the bench alone 23 of 30.
- **Partition.** Latency at the top, by the flat clock report, 1.010 to 1.208 ns at the slow
  corner, with one gate level.
- **Chip.** Closing the gated top ([record](runs/2026-12-22-release-1.2-closing.rst)) found four
  causes and mended each in the flow or the constraints: the legalizer after the global-route
  repair moved tree buffers; repair stopped at the scan_en paths that it cannot mend; pair
  outputs drove the top's long nets; and the loop sequencer's two-cycle paths from its tap
  magnitudes were timed in one. That exception is in the constraints with its reason, and a
  checker bound into the loop sequencer runs with every run of the bench on the closed RTL and on
  the late change's patched copy, in CI and in `make signoff` (`make multicycle-check`, `make
  eco-multicycle-check`; `make multicycle-check-bad` fails on a broken copy). The clock tree
  stage splits every gate whose registers span more than 400 um and balances the gated groups on
  the global routes; the hold stage gives back the hold cells that the routed layout does not
  need (889 to 577).
- **Late change.** The netlist update on the gated top removes what the new synthesis does not
  hold: the split gate copies, the buffers that share their enables, and the logic that it
  rebuilds in an equal form, whose inputs it takes from any copy of the signal. The change step
  puts the copies and their enable buffers back, takes each new gate's inputs from the nearest
  copy, hangs the new tail gate beside the head's with as many levels below it, and places the
  rebuilt reset logic by its pins ([plan, late change](doc/plan.rst);
  [record](runs/2026-12-23-release-1.2-change-signed-off.rst)): 643 cells added, 99 removed, none
  moved (limit 909), flat skew 0.521 ns.

Release 1.1 (b539607) against release 1.2 (8dd134c), each from a clean `make signoff`; power from
`make power-breakdown` at the workload's activity, typical corner, on each build; the late change
in parentheses where it differs:

| figure | 1.1 | 1.2 |
|---|---|---|
| sign-off, partition / top / change | PASS / PASS / PASS | PASS / PASS / PASS |
| power at the workload, chip | 45.07 mW (45.09) | 10.96 mW (11.00), target at most 22 |
| partition's power at the workload | 6.61 mW | 1.38 mW |
| clock network: tree cells + register clock pins | 43.88 mW: 12.96 + 30.92 | 9.94 mW: 6.81 + 3.13 (ECO 9.98: 6.84 + 3.14); register clock pins target at most 12 |
| clock gates' power, count and area, all levels | | 0.639 mW, 284 cells (155 at the top with the 45 split copies, 43 in each pair), 8,760 um2 |
| memories' power | | 0.0016 mW (7 macros) |
| hold cells: top / all levels, their power | 729 / 813, 2.3 uW | 577 / 691, 2.3 uW |
| clock tree cells, all levels | 2,267, 39,075 um2 | 3,650, 102,907 um2 (gates included) |
| synthesized cells, partition / top | 13,026 / 27,124 | 12,067 / 23,980 (ECO 24,826) |
| cell area, partition / top | 285,020 / 542,012 um2 | 285,193 / 560,340 um2 (ECO 575,400) |
| setup, slow corner, top (partition) | +0.189 (+0.553) ns | +0.360 (+0.512) ns, ECO +0.288 ns; flat +0.261 ns (ECO +0.251) |
| hold, fast corner, top (partition) | +0.059 (+0.045) ns | +0.058 (+0.073) ns, ECO +0.053; flat +0.058 (ECO +0.053) |
| flat insertion / skew (own report) | 3.114 / 0.541 ns (3.119 / 0.543) | 3.044 / 0.519 ns (3.047 / 0.521); targets at most 3.2 / 0.55 |
| static IR drop, levels added, VDD / VSS | 0.52% / 0.29% | 0.164% / 0.096% (ECO 0.164% / 0.097%) |
| throughput, samples per thousand core cycles | 116.91 | 116.91 |
| mutants, top (second bench counted) | 28/30, 20/20 | 26/30, 20/20 (23/30 by the bench alone); ECO the same |
| coverage, top lines / branches | 99.4 / 98.9% | 99.3 / 99.0% |

## Release 1.1

Release 1.1 stays buildable from commit b539607 (`git checkout b539607`, then `make signoff`). Its figures come from that commit, where one `make signoff` in a fresh
clone with an empty `build/` built all three designs, gave SIGNOFF PASS on each, passed every
project check on both chip databases, and ended with its verdict step
([record](runs/2026-12-21-release-1.1.rst)):

    track_pair: SIGNOFF PASS track_pair: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    tiller_rlr: SIGNOFF PASS tiller_rlr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    tiller_rlr_eco: SIGNOFF PASS tiller_rlr_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: PASS

The lock check has nothing to compare in a bare clone. `make extra-drc`, `make strict-antenna`
and `make handoff` then ran once on the same build. The commits after b539607 change documents,
records, the pending list and the recorded figures in `runs/signoff.csv` only.

Release 1.1 is a layout release on the RTL, testbench and model of 1.0.1. Since then:

- The clock tree is rebuilt as the plan's clocking section describes: the trunk from the
  south-west pad on Metal4 and Metal5, every tree net that drives no register kept on those
  layers, the memories on their read registers' leaf, the pairs' pins balanced by the tree
  builder to the routed partition's latency, and no hold repair before routing. Each reset net of
  more than 16 register pins is a balanced tree, and the inputs that the tester drives at the
  clock edge get one chain of delay cells at their pads instead of one in every branch
  ([trials](runs/2026-12-21-clock-trials.rst)).
- The pad ring stands 17.5 um further in, with the die and the core unchanged, so that every bond
  pad opening is 25.2 um from the seal ring ([plan, floorplan](doc/plan.rst)).
- Each partition carries its own fill in its GDS, checked by its own DRC run, and the top's fill
  keeps out of the partitions' outlines, so every shape of the chip GDS lies where a counted DRC
  run checks it ([record](runs/2026-12-21-partition-fill.rst)).
- The ECO ran anew on the new closed layout, with its list of removed cells and its moved-cell
  goal written by `make eco-frozen` from the ECO's own change list.
- `make power-breakdown` splits each chip's power at the workload's activity into the clock
  network and the hold cells.

Before and after, closed chip (ECO in parentheses where it differs); 1.0.1 from commit 1b73ebf,
1.1 from commit b539607, both from a clean `make signoff`, power from `make power-breakdown` on
each build:

| figure | target of 1.1 | 1.0.1 | 1.1 |
|---|---|---|---|
| flat core clock skew, slow corner (own script) | at most 0.45 ns (requirements 0.6) | 0.588 ns (0.588) | 0.541 ns (0.543), target missed |
| insertion, pad to any flop or SRAM, slow corner | at most 3.2 ns (limit 3.5) | 3.133 ns (3.135) | 3.114 ns (3.119) |
| hold cells at the top (named by hold repair) | at most 200 | 903 (899), 12,545 um2 | 729 (729), 10,315 um2, target missed |
| hold cells in all levels | | 987 | 813 |
| most added hold delay on a memory input, fast corner | at most 0.15 ns | state 0.567, deinterleavers 0.502 / 0.384, survivor 0.519, pair code 0.261 ns | state 0.526, deinterleavers 0.537 / 0.521, survivor 0.651, pair code 0.261 ns, target missed |
| hold, both modes, every corner | slack >= 0 | top +0.087 (+0.091), flat +0.045 | top +0.059 (+0.059), flat +0.045 |
| setup, every mode and corner | at least +0.10 ns | top +0.150 (+0.103) | top +0.189 (+0.189), flat +0.189 |
| partition's clock latency (routed, slow corner) | within the plan's budget | 1.05 ns against 0.8 | 0.96 to 1.13 ns against 1.15 |
| pairs' registers against the top's flops (flat, slow) | balanced | | pairs 2.48 to 2.92 ns inside the flops' 2.41 to 3.11 ns; the timing view gives 0.03 to 0.11 ns less than the routed tree |
| power at the workload | before and after | 45.06 mW (45.08) | 45.07 mW (45.09) |
| clock network: tree cells + register clock pins | | 43.91 mW: 12.99 + 30.92 | 43.88 mW: 12.96 + 30.92 |
| clock tree cells, all levels | | 2,294, 40,510 um2 | 2,267, 39,075 um2 (ECO 2,291, 40,164 um2) |
| hold cells' power | | 3.3 uW | 2.3 uW |
| top's fill inside the pairs | checked by a counted DRC run | drawn by the top, not checked (black box) | none; each pair's own fill checked by its run, density included on the chips |
| Pad.dR, bond pad opening to seal ring | at least 25 um | 7.7 um (48 markers) | 25.2 um by the plan's arithmetic; no marker on either chip |
| logic cells, top / all levels | about 31,000 cells, `NUM_CHANNELS` 6 to 10 | 25,980 / 63,339 | 25,980 / 63,339 (ECO 27,032 / 64,391) |
| cell area, top | | 545,430 um2 (564,003) | 542,012 um2 (561,680) |
| ECO: cells added / removed / moved | moved at most 3% | 1,085 / 99 / 0 of 32,996 (limit 989) | 1,191 / 99 / 0 of 33,108 (limit 993) |

Three well-founded attempts at each missed target are recorded in the
[clock trials](runs/2026-12-21-clock-trials.rst), and each missed target stands in
`signoff/pending` with its figure. The worst setup path of 1.0.1 started at the loop sequencer's
`state[3]`; in 1.1 the worst path starts there too, through minimum-size inverters with about
1 ns of slew, at +0.189 ns. A flow-only slew limit on data nets, tried at its cause twice (the
second time with the partitions' and memories' outputs left out), moved the placement so far that
the skew passed the requirements' 0.6 ns both times, and was dropped; that driver sizing stays
open.

Release 1.0.1 stays buildable from its commit 1b73ebf (`git checkout 1b73ebf`, then
`make signoff`); its record is [here](runs/2026-12-21-release-1.0.1.rst). Rebuilt so in a fresh
clone on the machine of the 1.1 run, it gave SIGNOFF PASS on all three designs, passed its
verdict step and repeated its recorded insertion, skew, slack and memory figures exactly; the
1.0.1 power and hold cell figures above come from that build.

## Targets and measured results

Slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty unless said otherwise,
from the sign-off command or, where marked, the project's own scripts. Every figure comes from
the one `make signoff` in a clean worktree of commit b40a627 (the hold stage's rounds,
[its record](runs/2026-12-24-hold-cells.rst)), the hold cells and register clock pin power from
`make power-breakdown`, and the review rows from the review runs, each on a build whose layouts
that run reproduced. Release 1.2's figures are in
[its record](runs/2026-12-23-release-1.2-change-signed-off.rst) and release 1.1's in
[its record](runs/2026-12-21-release-1.1.rst). The run records are in [runs/](runs/runs.rst).

| target | requirement | `track_pair` | closed chip `tiller_rlr` | ECO `tiller_rlr_eco` |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| core clock setup, slow corner | 140 MHz (7.142 ns), slack >= 0 (release target +0.10 ns) | +0.512 ns | func +0.388 ns, shift +1.149 ns | func +0.319 ns, shift +0.983 ns |
| setup, typical / fast corner | slack >= 0 | +0.767 / +0.914 ns | func +1.885 / +2.318 ns | func +1.876 / +2.308 ns |
| hold, fast corner (both modes) | slack >= 0, 0.05 ns uncertainty | +0.073 ns | +0.046 ns | +0.042 ns |
| flat timing across both levels (own script) | slack >= 0, both modes, slow and fast | | setup +0.385 ns, hold +0.046 ns | setup +0.298 ns, hold +0.042 ns |
| clock insertion, pad to any flop or SRAM (own script, flat) | at most 3.5 ns (release target 3.2 ns) | 1.010 to 1.208 ns inside | 3.068 ns | 3.119 ns |
| clock skew (own script, flat) | at most 0.6 ns (release target 0.55 ns) | | 0.385 ns | 0.429 ns (0.415 ns with the pairs' own trees) |
| static IR drop | 3% per rail: 1% partition + 2% top | VDD 0.029%, VSS 0.026% | VDD 0.157%, VSS 0.104%; levels added 0.185% / 0.130% | VDD 0.157%, VSS 0.105%; added 0.186% / 0.130% |
| DC electromigration (own script, whole grid) | within the kit's DC limits | worst 7.1% (Metal1 cell pin) | worst 28.3% (Metal1 cell pin) | worst 28.4% (Metal1 cell pin) |
| DRC / LVS / router violations / antennas | clean | clean (sign-off) | clean (sign-off) | clean (sign-off) |
| kit's extra DRC rules (review run) | clean | clean (in every whole run) | clean (667 Pad.fR markers inside the kit's pad cells not counted) | clean (the same 667 not counted) |
| strict antenna ratio (review run) | under 200 | 178.4 | 199.9 | 199.9 |
| outline | square core, fixed at RTL freeze | 0.577 mm2 outline | core 3.076 mm2, die 5.886 mm2 | unchanged |
| size | about 31,000 cells, `NUM_CHANNELS` 6 to 10 | 11,629 logic cells | 23,252 logic cells; 58,139 in all levels at 6 channels | 23,622; 58,509 in all levels |
| late change | at most 3% of other cells moved | | | 617 cells added, 69 removed, 0 moved (limit 916); 1,084 nets routed anew by the change step |
| scan | four chains within 5% | | 3,057 to 3,058 flops, shift passes | 3,057 to 3,141 flops (2.7%), shift passes |
| throughput | at least 116 samples per thousand core cycles | 116.91 | 116.91 | 116.91 |
| power at the workload | release target at most 22 mW | 1.38 mW | 11.80 mW | 11.85 mW |
| register clock pin power (`make power-breakdown`) | release target at most 12 mW | 0.43 mW a pair | 3.13 mW | 3.14 mW |
| hold cells at the top (`make power-breakdown`) | release target at most 729 | 114 in all three | 593, 9,359 um2 | 593 |
| mutants caught (all / control) | 85% / 70% | 29/30, 14/20 | 26/30, 20/20 (23/30 by the bench alone) | 26/30, 19/20 (23/30 by the bench alone) |
| coverage (lines / branches) | 90% | 100% / 100% | 99.3% / 99.0% | 99.3% / 99.0% |

## Status

Closed at commit b40a627: the specification with the late change, the reference model, the gated
RTL at six channels with its power plan and review, the testbench (eleven runs, and a twelfth for
the long message on the ECO revision) with a second bench of four runs, the constraints of both
modes, the partition, the closed chip and the ECO, each signed off with SIGNOFF PASS from one
clean `make signoff`, and the project's own checks on both chip databases, the two-cycle path
checker included. Met: power 11.80 mW (at most 22), register clock pin power 3.13 mW (at most
12), 593 hold cells at the top (at most 729), flat skew 0.385 ns (ECO 0.429 ns; release 1.2's 0.55 ns
and release 1.1's 0.45 ns), insertion 3.068 ns (ECO 3.119 ns; at most 3.2), setup at least +0.10 ns
and hold met in every mode and corner, flat included, throughput 116.91. The main figures of all
three designs are recorded in `runs/signoff.csv`. `signoff/pending` holds rows of the project's
own only: the memory input hold delay target that the layout misses, the partition's density
rule that only the top can meet, and the top's mutant draw. Every row of the review table is
passed or fixed but DR-29 and DR-32.

The power grid as built: Metal1 rails reach vertical TopMetal1 straps through via stacks,
TopMetal2 straps cross them, a ring on both top metals joins the core supply pads, and Metal5
straps run only over the SRAMs, where they cross the macros' Metal4 supply pins. The plan's
Metal5 straps across the core were not added: with the grid as built the worst drop of both
levels added is 0.185% and every layer but Metal1 stays under 5% of its DC limit, and Metal5
stays free for signals ([plan, power grid](doc/plan.rst)).

The late change was laid on the closed routed database: 617 cells added and 69 removed in the
extractor's region, on the register bank's read path and in the reset logic that the netlist
update rebuilt, no closed cell moved, 1,084 nets routed anew by the change step, with the
outline, pad ring, macro placement and pins unchanged (sign-off's frozen check).

Open, or weaker than it looks:
- Release 1.2: the flat clock report reads the pairs' latency at the top as 1.010 to 1.208 ns at
  the slow corner, over the plan's budget of 1.15 ns for the partition; the insertion and skew
  that it feeds are met.
- Release 1.2: this flow's timer and the sign-off command's disagree on the long routes of the
  congested strips round pair 2 (one path read 0.40 ns apart, a memory input's slew 14%), so the
  flow's repairs keep margin there.
- Release 1.2: in the late change, one rebuilt OR gate of the sample FIFO's read reset takes an
  input from a copy of its signal about 900 um west of the reset tree that it drives, and the
  legalizer put it 527 um from its mean place; its recovery path meets with +1.39 ns over 20
  repair buffers. The sign-off command's clocks check passed a layout of the change whose flat
  skew was 1.731 ns; only the project's clock report, with the requirements' limits, failed it
  ([record](runs/2026-12-23-release-1.2-change-signed-off.rst)).
- Release 1.2: the top's and the ECO's mutant bar of 26 of 30 is met (26 of 30, control 20 of
  20, in the clean run of 8dd134c) only with the second bench, which the sign-off command does not
  count at a release (23 of 30 with the bench alone). Three survivors are believed equivalent and
  are not proved (the divider's `multiplying` and the multiplier's `product` never reset, a
  gate's test pin stuck at 1), and one shows only when a ratio window's last sample lands in the
  first cycle of a sleep freeze, which the specification does not decide.
- Release 1.2: a broken term in a channel window gate's enable passes the bench's eleven runs;
  only the lock-step comparison with release 1.1 sees it. Since the bump-jumping repair that
  comparison differs in the bump run by design (release 1.1 keeps the fault), so it now vouches
  only for the other ten runs, and `make lockstep` ends LOCKSTEP FAIL.
- The memories' input hold delay target of release 1.1 (at most 0.15 ns) is missed, in
  `signoff/pending`: every input of the top's memories carries hold delay, up to 0.723 ns on the state memory at the
  fast corner, because their clock pins sit on their read registers' leaf. Clocking them ahead
  broke the requirements' skew (DR-32). Release 1.1's target of 200 hold cells at the top stands
  superseded by release 1.2's 729, which is met (593); 398 of the 550 cells that hold repair
  places pad memory inputs only.
- The late change's hold stage repairs with `scan_en` and `scan_in` 0.12 ns early, and the
  closed top's hold stage gives back cells with the edge inputs 0.12 ns early, because the flow's
  extraction puts the capture clock early; the 0.12 ns rests on one path (0.114 ns apart from the
  sign-off command). The late change is sensitive to the closed layout under it: on this top its
  limit repair strung 15 to 17 buffers against coupling on the rebuilt reset logic's route, which
  the step that takes new buffers off failing paths now undoes; the coupling that those buffers
  were meant to guard against is not checked by the sign-off command or by the project.
- The worst setup path of 1.0.1 and 1.1, from the loop sequencer's `state[3]`, is gone with the
  state decode of 1.2; the top's worst path now runs from the loop sequencer's `integrator[42]`
  to the loop engine's `pin_din[42]` (+0.388 ns), the ECO's from the core reset's synchronizer
  through the rebuilt reset logic to pair 0's `rst_n` (+0.319 ns).
- DR-29: a whole page lost while the symbol stream stops (loops disabled for exactly 500 epochs)
  is not reported; the specification leaves it to software to clear page sync after such a stop,
  in both the closed design and the ECO.
- The partition's own sign-off run checks no density, the command's default: with density on,
  only TM2.c fails, since the partition has no TopMetal2 and the top owns that layer over it.
  The chips' density runs count the partitions' shapes and pass.
- The ECO's frozen table lists its 69 removed cells by gate name, written by `make eco-frozen`
  from the ECO's change list; a rebuild of the closed top repeats them exactly at a fixed thread
  count, and any changed closed layout needs the list written anew.
- The ECO's netlist update rebuilt a few cells of the reset and gate enable logic in an equal form
  (listed under `[frozen]`).
- Mutant survivors: at the top, the extractor's `assembly` register without its reset (proof
  inconclusive); in the partition, seven mutants that only samples faster than the chip's FIFO
  gives, the first cycle of a reset, or unused memory reads can show, none of them proved; in a
  draw from the ECO's extractor alone, an odd SYM_SHIFT that no run uses and a reset-cycle
  difference ([record](runs/2026-12-21-mutant-survivors.rst)).
- The restart run ends BENCH FAIL under the project's simulator, on the RTL as it is: channel
  5's staged CODE_FREQ_NEXT reads as unknown in its four-state arithmetic ("channel 5 old
  CODE_FREQ_NEXT 0xxxxxxxxx equal to the new CODE_FREQ"); the sign-off command's two-state bench
  passes it. The two-cycle path check, which runs every bench run under that simulator, judges a
  run by its exit status, 0 after BENCH FAIL, so it passes with restart failing and vouches only
  for its own checker's lines. Where the unknown value comes from was not traced
  ([record](runs/2026-12-24-channel-reset-values.rst)).
- Two of the new directed checks drive inputs beyond normal operation: the core clock stopped
  while samples arrive, and test-feed symbols at 125 Msps.
- The bench runs simulate 92 s (partition), 97 s (closed chip) and 133 s (the ECO's twelve)
  together in the clean run of b40a627, which shared the machine with review runs (48, 47 and
  67 s in the clean run of 66b4e6b), over the 40 s that the sign-off command asks for; the
  gate-level and mutant runs are slower for it, and the clean run took 94 minutes against 50 for
  66b4e6b's. The main bench is as at 66b4e6b, so the rise is not the bench's; its cause was not
  traced.
- The late change's control mutant of the loop sequencer's `staged_slot` without its reset,
  proved equivalent in the closed top's draws, is left undecided on the late change's copy in
  some clean runs and decided in others (control 19 of 20 in the clean run of b40a627, 20 of 20
  in that of d3cf28b): the proof sits near the sign-off command's time limit for it.
- The closed top's and the ECO's worst strict antenna ratio is 199.9 against the limit of 200,
  on a Metal4 gate at (1559, 1333) um; the partition's is 178.4.

## Building

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on both
levels, the four-state simulation, the partition's flow through placement with its netlist proved
equal to the RTL, the top's placement, the floorplan and scan checks and the early constraint
checks of both levels, the ECO revision's function checks on its patched copy, and the checker
of the loop sequencer's two-cycle paths over every run of the bench on the closed RTL and on the
patched copy, and `make bench-faults` (each listed one-line fault of the RTL caught by its named
bench, run and check). CI builds
under `build/ci`, but for the ECO revision's patched copy and its function checks, which go to
`build/eco` and `build/signoff`. `.ci/run` on commit d3cf28b, in a fresh worktree with an empty
`HOME` on this machine, passed in 51 minutes (15:04 to 15:55 UTC, beside a clean `make signoff`
of the same commit), the two mutant checks taking 1,286 s and 1,278 s; the continuous
integration's run of 02159d1 took 1,536 s. Both are over the aim of 20 minutes. The second
bench's reset_values run adds 9 s of simulation to every pass of the top's benches.

`make signoff` rebuilds everything from a clean checkout: the partition to GDS and its views, the
closed chip and the ECO on it to chip GDS, the sign-off command's whole run on each of the three
designs, and the project's own checks on both chip databases (flat timing in both modes at the
slow and fast corners, flat clock insertion and skew, IR drop of both levels added, DC
electromigration of both grids, the pad list, scan shift through every chain, the four-state
simulation, and the two-cycle path checker over every run of the bench on the closed RTL and on the
ECO's patched copy). Its last step, `signoff-verdict`, prints every verdict and check and fails unless
all three designs end SIGNOFF PASS and every check passed. `make handoff` builds the hand-off views of the partition, the closed chip and the
ECO into `build/handoff` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode); they
are never committed. `make release` runs the sign-off command with its release bars on all three.
Review runs outside sign-off: `make extra-drc` (the kit's extra DRC rules on both chips), `make
strict-antenna` (a strict copy of the kit's antenna deck on the partition and both chips),
`make eco-extractor-mutants` (a mutant draw from the ECO's extractor alone), `make
power-breakdown` (each chip's power split into the clock network, with the clock gates, the
memories and the hold cells, from the whole sign-off runs; `BUILD_ROOT` names another build),
`make lockstep` (releases 1.1 and 1.2 side by side on the bench's runs; `make lockstep-bad` shows
it failing on a copy with a broken gate enable), `make multicycle-check-bad` (the two-cycle path
check failing on a copy whose discriminator loads behind the magnitudes, and on runs that serve no
channel), `make bench-faults-bad` (the fault check failing on a fault under a run that cannot
see it), and the mutant and gate-enable proofs in `tools/`. The
top's routed stages after the detailed route are the setup repair (`5_2_repair`), the hold
repair at the fast corner (`5_3_hold`) and the last fixes of setup, load and slew ends
(`5_4_fix`), and the late change's are its setup repair at the slow corner (`5_2_repair`) and
its hold repair at the fast corner (`5_3_hold`); in `make signoff` the top and the late change are laid out at 7 threads
(`SIGNOFF_TOP_THREADS`), the partition at 8, and each repeats exactly at its count. After
a change to the closed layout, `make LEVEL=tiller_rlr eco-layout` and then `make eco-frozen`
write the ECO's list of removed cells and its moved-cell goal anew, `make chip-fill-bad`
shows the chip's GDS merge failing on a partition GDS without fill of its own, and `make
LEVEL=tiller_rlr seal-ring-bad` shows the seal ring step failing on a die too small for it.

Other targets, per level (`LEVEL=track_pair` or `LEVEL=tiller_rlr`): `synth`, `floorplan`,
`place`, `cts`, `route`, `final`, `views` (the partition), `chip`, `check`, `early`, `fit`,
`chip-checks`, `bad-inputs`, `eco-layout`, `eco-chip`. `NUM_CHANNELS` is a make variable (default
6). Each stage is redone only when the content of its inputs changes.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD's flow scripts under `$FLOW_HOME` for the
platform's views, KLayout, Verilator and Python 3 with NumPy. The synthesis, layout, simulation
and equivalence tools, their versions and the step each runs are in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, which is the specification, with the late change
- [doc/interface.rst](doc/interface.rst): ports, registers, SPI frame, code loading, message readout
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/pads.rst](doc/pads.rst): the pad list
- [doc/integration.rst](doc/integration.rst): integration notes for the partition, the chip and the ECO
