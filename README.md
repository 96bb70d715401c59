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

## Release 1.0.1

This is release 1.0.1. Its figures come from commit 1b73ebf, where one `make signoff` in a fresh
clone with an empty `build/` built all three designs, gave SIGNOFF PASS on each, passed every
project check on both chip databases, and ended with its verdict step
([record](runs/2026-12-21-release-1.0.1.rst)):

    track_pair: SIGNOFF PASS track_pair: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    tiller_rlr: SIGNOFF PASS tiller_rlr: 30 passed; not applicable: lock, frozen, rebuilt, faults
    tiller_rlr_eco: SIGNOFF PASS tiller_rlr_eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGN-OFF OF ALL THREE DESIGNS AND CHECKS: PASS

The lock check has nothing to compare in a bare clone. On the same build, `make release` (the
sign-off command with its release bars) gave SIGNOFF PASS on all three, with the same counts; the
two chips' runs note that the kit's extra rules are not run for a release of over 10,000 cells,
and `make extra-drc` ran them separately. Since release 1.0 (commit 7e619a1,
[record](runs/2026-12-21-clean-signoff.rst)):

- `make signoff` builds every database before any sign-off run and judges all three verdicts and
  every project check in a last step; in a clean run of 1.0 two makes had raced on one stamp and
  the ECO was never judged ([record](runs/2026-12-21-release-review.rst)).
- The testbench has directed checks for a sample FIFO overflow, a page part that ends during a
  traceback and a wake whose first sample comes late, and the interface specification states
  what the ports and registers show in the first two
  ([record](runs/2026-12-21-mutant-survivors.rst)).
- The chip fill meets the kit's extra filler rules, which ran once on both chips, and a strict
  antenna deck found no gate over the limit ([record](runs/2026-12-21-extra-drc-and-antenna.rst)).

No placement or routing script changed, and the layouts give release 1.0's cell counts, wire length and
slack to the picosecond; every timing, clock, drop and size figure is unchanged.

## Targets and measured results

Slow corner (1.08 V, 125 C) with 5% derates and 0.2 ns setup uncertainty unless said otherwise,
from the sign-off command or, where marked, the project's own scripts. Every figure comes from
one `make signoff` in a clean checkout of commit 1b73ebf
([its record](runs/2026-12-21-release-1.0.1.rst)); the commits after it change documents,
records and the exit status of the `extra-drc` review target only. The run records are in [runs/](runs/runs.rst).

| target | requirement | `track_pair` | closed chip `tiller_rlr` | ECO `tiller_rlr_eco` |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| core clock setup, slow corner | 140 MHz (7.142 ns), slack >= 0 | +0.553 ns | func +0.150 ns, shift +1.495 ns | func +0.103 ns, shift +1.511 ns |
| setup, typical / fast corner | slack >= 0 | +0.798 / +0.947 ns | func +1.915 / +2.356 ns | func +1.909 / +2.351 ns |
| hold, fast corner (both modes) | slack >= 0, 0.05 ns uncertainty | +0.045 ns | +0.087 ns | +0.091 ns |
| flat timing across both levels (own script) | slack >= 0, both modes, slow and fast | | setup +0.150 ns, hold +0.045 ns | setup +0.103 ns, hold +0.045 ns |
| clock insertion, pad to any flop or SRAM (own script, flat) | at most 3.5 ns | 1.05 ns inside | 3.133 ns | 3.135 ns |
| clock skew (own script, flat) | at most 0.6 ns | 0.07 ns inside | 0.588 ns | 0.588 ns |
| static IR drop | 3% per rail: 1% partition + 2% top | 0.04% | 0.49%; levels added 0.52% VDD, 0.28% VSS | 0.49%; added 0.52% VDD |
| DC electromigration (own script, whole grid) | within the kit's DC limits | under 12% | worst 54.8% (Metal1 cell pin), rails 43.7%, every other layer under 5% | same as closed |
| DRC / LVS / router violations / antennas | clean | 0 / clean / 0 / 0 | 0 / clean / 0 / 0 | 0 / clean / 0 / 0 |
| kit's extra DRC rules (review run) | clean | clean (in every run) | Pad.dR only (recommended, 48 pads) | Pad.dR only |
| strict antenna ratio (review run) | under 200 | 194.4 | 199.4 | 199.4 |
| outline | square core at 53%, fixed at RTL freeze | 766.56 x 767.34 um | core 1,784.16 um at 53.0% flat, die 2,456 um | unchanged |
| size | about 31,000 cells, `NUM_CHANNELS` 6 to 10 | 12,453 logic cells | 25,980 logic cells; 63,339 in all levels at 6 channels | 27,032; 64,391 in all levels |
| late change | at most 3% of other cells moved | | | 1,085 cells added, 99 removed, 0 moved (limit 989); 1,706 nets routed anew |
| scan | four chains within 5% | segments of 1,319 and 1,320 | 3,044 to 3,045 flops, shift passes | 3,044 to 3,127 flops (2.7%), shift passes |
| throughput | at least 116 samples per thousand core cycles | | 116.91 | 116.91 |
| power at the workload | | 6.6 mW | 45.0 mW | 45.0 mW |
| mutants caught (all / control) | 85% / 70% | 27/30, 16/20 | 28/30, 20/20 | 29/30, 20/20 |
| coverage (lines / branches) | 90% | 100% / 100% | 99.4% / 98.9% | 99.4% / 98.9% |

## Status

Closed: the specification with the late change, the reference model, the full RTL at six
channels, the testbench (eleven runs, and a twelfth for the long message on the ECO revision),
the constraints of both modes, the partition, the closed chip and the ECO, each signed off with
SIGNOFF PASS from one clean `make signoff`, and the project's own checks on both chip databases.
The main figures of all three designs are recorded in `runs/signoff.csv`. `signoff/pending` holds
one row of the project's own, the kit's recommended pad-to-seal-ring space, which no sign-off
check runs. Every row of the review table but DR-29 is passed or fixed.

The power grid as built: Metal1 rails reach vertical TopMetal1 straps through via stacks,
TopMetal2 straps cross them, a ring on both top metals joins the core supply pads, and Metal5
straps run only over the SRAMs, where they cross the macros' Metal4 supply pins. The plan's
Metal5 straps across the core were not added: with the grid as built the worst drop of both
levels added is 0.52% and every layer but Metal1 stays under 5% of its DC limit, and Metal5 stays
free for signals ([plan, power grid](doc/plan.rst)).

The late change was laid on the closed routed database: 1,085 cells added and 99 removed in the
extractor's region and on the register bank's read path, no closed cell moved, 1,706 nets routed
anew, with the outline, pad ring, macro placement and pins unchanged (sign-off's frozen check).

Open, or weaker than it looks:
- DR-29: a whole page lost while the symbol stream stops (loops disabled for exactly 500 epochs)
  is not reported; the specification leaves it to software to clear page sync after such a stop,
  in both the closed design and the ECO.
- The flat clock skew is 0.588 ns against the 0.6 ns limit on both chips, 12 ps to spare.
- Every input of the top's memories still carries hold delay, up to 0.57 ns on the state memory,
  because their clock pins sit late in the tree; hold passes at the fast corner.
- The ECO's frozen table lists its 99 removed cells by gate name, which a rebuild of the closed
  top repeats exactly at a fixed thread count; a changed closed layout needs the list taken anew.
- The ECO rebuilt ten cells of the core's reset logic in an equal form (listed under `[frozen]`).
- The partition's clock latency is 1.05 ns against its 0.8 ns budget; the flat figures above
  include it.
- Pad.dR, a recommended rule of the kit's extra set: every bond pad opening stands 7.7 um from
  the seal ring, against 25 um recommended and 7.5 um required (Pad.d). The pinout is a
  wire-bonded QFN; the recommended space needs a new pad ring 17.3 um further in.
- Mutant survivors: at the top, the extractor's `assembly` register without its reset (proof
  inconclusive); in the partition, seven mutants that only samples faster than the chip's FIFO
  gives, the first cycle of a reset, or unused memory reads can show, none of them proved; in a
  draw from the ECO's extractor alone, an odd SYM_SHIFT that no run uses and a reset-cycle
  difference ([record](runs/2026-12-21-mutant-survivors.rst)).
- Two of the new directed checks drive inputs beyond normal operation: the core clock stopped
  while samples arrive, and test-feed symbols at 125 Msps.
- The ECO's twelve bench runs simulate 46.8 s together, over the 40 s that the sign-off command
  asks for; its gate-level and mutant runs are slower for it.
- The closed top's worst strict antenna ratio is 199.4 against the limit of 200, on a loop-engine
  gate.

## Building

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage, mutants) on both
levels, the four-state simulation, the partition's flow through placement with its netlist proved
equal to the RTL, the top's placement, the floorplan and scan checks and the early constraint
checks of both levels, and the ECO revision's function checks on its patched copy. CI builds
under `build/ci`, but for the ECO revision's patched copy and its function checks, which go to
`build/eco` and `build/signoff`. A clean-checkout run took about 25 minutes on 8 threads.

`make signoff` rebuilds everything from a clean checkout: the partition to GDS and its views, the
closed chip and the ECO on it to chip GDS, the sign-off command's whole run on each of the three
designs, and the project's own checks on both chip databases (flat timing in both modes at the
slow and fast corners, flat clock insertion and skew, IR drop of both levels added, DC
electromigration of both grids, the pad list, scan shift through every chain, and the four-state
simulation). Its last step, `signoff-verdict`, prints every verdict and check and fails unless
all three designs end SIGNOFF PASS and every check passed. `make handoff` builds the hand-off views of the partition, the closed chip and the
ECO into `build/handoff` (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode); they
are never committed. `make release` runs the sign-off command with its release bars on all three.
Review runs outside sign-off: `make extra-drc` (the kit's extra DRC rules on both chips), `make
strict-antenna` (a strict copy of the kit's antenna deck on the partition and both chips),
`make eco-extractor-mutants` (a mutant draw from the ECO's extractor alone), and the mutant proofs
in `tools/`.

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
