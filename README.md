# gironde-tmb

The time-mixing recurrence backward engine runs the reverse-time pass of the
token-shifted key-value recurrence for one HBM stack of the training
accelerator. It is built in ASAP7 for a 900 MHz core clock (1.111 ns at SS,
0.63 V, 100 C). The top level `tmb_top` holds three AXI4-Stream inputs, the
gradient output stream, the sequencer, the APB3 registers, four 256x128
checkpoint SRAMs and sixteen 256x64 bank SRAMs. It contains eight copies of
the hardened, logic-only partition `tmb_tile`, each with one lane. The design
is specified in `doc/specification.rst` and its ports and registers in
`doc/interface.rst`.

![Routed top level with its eight tiles](doc/images/tmb_top.png)

The picture shows the routed top of the release build (run release-2 at
commit cbdee82), with supply wires hidden (`flow/scripts/save_picture.tcl`).

## Release 1.1 (ECO 1)

Release 1.1 is commit f7440ca (tag `v1.1`). It adds the read-only register
`TLAST_INFO` at 0x01C, which records the streams and the beat of the first
transfer that breaks the TLAST rule, and raises `ID` to 0x544D4202
(`doc/interface.rst`, sections 3.6 and 5.2). It is made as an ECO on the
routed top of release 1.0: the 1.0 RTL, bench, scripts and tile stay as they
are, the RTL and bench changes are patches in `eco/` that make applies to
copies, and the scripted stage `make eco1-layout` (`flow/scripts/eco1.tcl`)
puts the patched synthesis's new cones into the routed top without moving a
start cell, hangs them on the start's buffer chains where the old cones read
their signals, and routes them with the start's other nets fixed but for
those with wires on the new cells (`doc/specification.rst`, section 11;
records `runs/09_eco1.rst` and `runs/10_release_1_1.rst`).

![ECO 1's added cells in the routed top](doc/images/tmb_top_eco1.png)

The picture shows the cells that the ECO added (highlighted) in the lower
left of the routed top, from the stage at commit fa970d8 (run eco1-21, the
same DEF as the release run; `make eco1-picture`): most stand by the read
path at the left and by the sequencer, with few along the channel between
them, since the new cones read the start's buffer chains there.

The release run of 1.1 (run release-4) is one clean checkout of commit
f7440ca with `build/` linked to an empty cache folder, running
`make signoff views SIGNOFF_FLAGS=--record` (142 min, exit status 0), then
`signoff run --release` at both levels. It rebuilt both 1.0 layouts to the
bytes of release 1.0 and the ECO's top to the bytes of the stage's earlier
runs, and gave:

- `tmb_tile`: `SIGNOFF PASS` (signoff-tile-10) and `--release` PASS
  (release-tile-4).
- `tmb_top_eco1`: `SIGNOFF PASS` (eco1-full-6), 30 checks passed: frozen
  (no start cell moved or resized, 728 cells added, 202 removed), the ECO's
  four goals (1,600 nets routed again against 1,748), equivalence with the
  patched synthesis, clocks, slack (+20.5 ps setup at SS, +11.9 ps hold at
  FF), DRC, LVS, IR and the patched bench's coverage and mutants.
  `--release` PASS (release-eco1-2, 31 passed).
- Every own script passed on the ECO's top, and `make views` built the
  views of release 1.1 with the manifest.

The earlier release run release-3 (commit fbed839) had ended OPEN on the
`nets_rerouted` goal alone (2,099); the stage now keeps the start's buffer
chains and frees fewer held nets (`runs/09_eco1.rst`, section 4).

## Release 1.0

Release 1.0 is commit cbdee82 (tag `v1.0`). One clean checkout of that
commit, with `build/` linked to an empty cache folder, ran
`make signoff views` (run release-2): it rebuilt synthesis, both layouts and
all views from the committed files, gave `SIGNOFF PASS` at the tile
(`signoff-tile-8`) and at the top (`signoff-top-9`), passed every own script
and built every hand-off view. `signoff run --release` then passed at both
levels on that build (`release-tile-2`, `release-top-1`). The record is
`runs/08_release.rst`, and the views and how each is made are in
`doc/integration.rst`, section 12.

## Status

Release 1.0 (tag `v1.0`) and release 1.1 (tag `v1.1`) are signed off at
both levels, each by one `make signoff views` from an empty build folder and
`--release` at both levels; `signoff/pending` is empty. The RTL is frozen
at commit 88b1248 (Specification, RTL Freeze). The release build of 1.0
gave the same figures and byte-identical GDS as the two closure runs before
it (make-signoff-1 at 24c23d1 and make-signoff-2 at 8d30be8), and that of 1.1
rebuilt both 1.0 GDS to the bytes of release 1.0.

Closed:

- ECO 1 (release 1.1): the TLAST_INFO record put into the routed top by a
  scripted stage, with no start cell moved or resized, its [frozen] checks
  and four goals met, and two runs of the stage giving the same bytes.
- RTL of every unit at full size, the reference model, both testbenches
  (12 top runs and 3 tile runs) and the control units' benches, all passing.
- Synthesis, floorplan, power grid, scan insertion and stitching, clock tree,
  routing and GDS of both levels at 1.111 ns, inside the frozen outlines
  (die-area goals of 14,600 um2 and 208,000 um2).
- Static drop at the top, 1.43% on VDD and 1.58% on VSS against 1.8%, on the
  M8 and M9 mesh (`runs/05_top_closure.rst`).
- Hold margins: the tile's repair keeps 20 ps, and the top's final stage
  repairs hold on the extracted routed wires.
- Repeatable builds: each level's stamp counts only its own inputs and every
  GDS has one fixed header date. The four full builds from an empty folder
  since make-signoff-1 gave byte-identical GDS at both levels.
- Hand-off views of both levels from one build: GDS, netlists, SPEF,
  constraints of both modes, LEF and Liberty at three corners (one session a
  corner, without port driving cells), pin order tables checked against the
  interface, power and drop reports, and a manifest (`make views`).
- Every mutant survivor of the sign-off command has a unit bench that fails
  on it, a March C- order check in the top bench, an induction proof
  (`make proofs`), or an argument with the check that shows its premise
  (`doc/verification.rst`, section 6).

Open or thin:

- In release 1.1 the ECO's route moved the wires (not the pins) of 270
  start nets in its last round, 86 clock nets among them; the clocks check
  passed (worst slew 52.7 ps). The handshake fanout took no load, and its
  worst setup path at SS reads +21.2 ps (release 1.0: +23.8 ps); the ECO
  top's worst path is a rebuilt read-answer path at +20.5 ps
  (`runs/10_release_1_1.rst`, section 3).
- The SRAM timing and power views are typical only, so paths and power that
  touch the SRAMs are estimates. The kit's SRAMs have no layout, so the top's
  GDS holds empty SRAM cells that the chip's merge must fill.
- The design holds 608,768 placed cells with its eight tiles (61,995 a tile
  and 112,808 in the top, without tap, fill and decap cells), against the
  first plan of about 225,000 placed cells (26,000 a tile), because a
  one-lane tile synthesizes to 55,428 cells (`runs/01_first_synthesis.rst`).
  The cell limits are twice each level's synthesized count.
- The sign-off command counts only its own benches, so the top's survivors
  caught by unit benches still count: 28 of 30 and 15 of 20 (bars 26 and 14).
- The tightest class is the top's handshake fanout, `fwd_tvalid` and
  `rev_tvalid` to the column slices, at +23.8 ps at SS
  (`runs/07_worst_paths.txt`).
- The shift constraints keep the two clocks asynchronous, so sign-off leaves
  the two scan lockup paths from `core_clk` to `apb_pclk` untimed. An own
  script times them (`make own-lockup-timing`).

## Targets and measured results

The table gives the specification's targets with the figures of run
release-2 at commit cbdee82. Its sign-off figures are in `runs/signoff.csv`,
and its record is `runs/08_release.rst`.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, slack >= 0 | +31.2 ps | +23.9 ps | signoff-tile-8, signoff-top-9 |
| Hold, all corners | slack >= 0 | +16.7 ps | +11.9 ps | signoff-tile-8, signoff-top-9 |
| Sequence time | about 17,000 cycles | - | 16,467 cycles | signoff-top-9 bench |
| Static IR drop | 1.8% (top), 3% with 1.25x load | 0.19% VDD, 0.20% VSS | 1.43% VDD, 1.58% VSS | signoff-tile-8, signoff-top-9 |
| Router violations, DRC | 0 | 0, passed | 0, passed | signoff-tile-8, signoff-top-9 |
| Coverage, lines and branches | 90% | 99.7%, 99.5% | 100%, 99.7% | signoff-tile-8, signoff-top-9 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 15 of 20 | signoff-tile-8, signoff-top-9 |
| Synthesized cells | 111,000 tile, 96,000 top (1.5 times in sign-off) | 55,428 | 47,769 | signoff-tile-8, signoff-top-9 |
| Die area | 14,600 um2 tile, 208,000 um2 top | 14,577 um2 | 207,914 um2 | signoff-tile-8, signoff-top-9 |
| Scan chains | 500 flops, within 10% | 16 chains of 445 or 446 | 43 chains of 445 or 446, spread 0.2%; all 171 shift | own-scan-chains, own-scan-shift |
| Flat timing of both levels | slack >= 0 | - | SS setup +19.2 ps, hold +20.0 ps; FF hold +11.9 ps | own-flat-timing |
| Scan lockup paths in shift | slack >= 0 | - | setup +4.2 ns, hold +5.3 ns | own-lockup-timing |
| SLVT share | 28% of cells | 10.5% | 12.1% (10.8% together) | own-slvt |
| Idle and two-tile power | 15%, 35% of full load | - | 3.6%, 29.6% (estimates, sampled at TT) | own-power |
| Full-load power (TT) | none | 34.6 mW | 362.3 mW | signoff-tile-8, signoff-top-9 |
| Release bars | nothing open | passed | passed | release-tile-2, release-top-1 |
| CI time | about 20 minutes | - | 1,019 s for `.ci/run` on a clean clone of 0ae9ed7 with an empty HOME and nothing else running, the two tops' bench runs at 6 threads each (1,241 s at 1542192 with 4 threads each; 786 s at e181f6b before the patched bench was added) | CI measurement |

### Release 1.1

The table gives the targets with the figures of run release-4 at commit
f7440ca (`runs/10_release_1_1.rst`). The tile is that of release 1.0, with
the same figures as above (signoff-tile-10, release-tile-4); the top is the
ECO's (eco1-full-6).

| Target | Limit | Top after ECO 1 | Run |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, slack >= 0 | +20.5 ps (new flops +39.6 ps; handshake fanout +21.2 ps) | eco1-full-6 |
| Hold, all corners | slack >= 0 | +11.9 ps (new flops +26.5 ps at FF) | eco1-full-6 |
| Sequence time | about 17,000 cycles | 16,467 cycles | eco1-full-6 bench |
| Static IR drop | 1.8% | 1.43% VDD, 1.58% VSS | eco1-full-6 |
| Router violations, DRC, LVS | 0 | 0, passed, passed | eco1-full-6 |
| Coverage, lines and branches | 90% | 100%, 99.7% | eco1-full-6 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | eco1-full-6 |
| Frozen start (pins, pin order, outline, placement, clock tree) | unchanged but for listed exceptions | passed; 0 cells moved or resized | eco1-full-6 |
| ECO goals: cells added, removed, moved | 2,622, 1,748, 0 | 728, 202, 0 | eco1-full-6 |
| ECO goal: nets routed again | 1,748 | 1,600 | eco1-full-6 |
| Scan chains | 500 flops, within 10% | 43 chains of 445 or 446; all 171 shift | own-scan-chains, own-scan-shift |
| Flat timing of both levels | slack >= 0 | SS setup +17.1 ps, hold +19.8 ps; FF hold +11.9 ps | own-flat-timing |
| Idle and two-tile power | 15%, 35% of full load | 3.6%, 29.6% (estimates, sampled at TT) | own-power |
| Full-load power (TT) | none | 362.4 mW | eco1-full-6 |
| Release bars | nothing open | passed (31 passed) | release-eco1-2 |

## Building and testing

The build needs the installed tools listed in `tools/README.rst`, which also
says which tool runs each step, and the sign-off command `signoff`, which is
the project's sign-off. Every result is rebuilt by `make` from the committed
files. `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, coverage, mutants, the control units' benches, the tile through global placement with its floorplan check, equivalence, and the early sign-off of both levels |
| `make synth` | netlists of both levels |
| `make tile-final tile-views` | routed tile, GDS and its LEF and Liberty views, one corner a session |
| `make top-final` | routed top and its merged GDS |
| `make signoff` | full sign-off of the tile and of the top after ECO 1, then the project's own scripts on that top (`SIGNOFF_FLAGS=--record` records the figures); about 2 hours (run release-3) |
| `make eco1-layout` | the ECO 1 stage on the routed 1.0 top, from the patched copies' synthesis |
| `make units` | the control units' benches in the simulator |
| `make proofs` | the induction proof of the exp shift mutant (about a minute) |
| `make views` | the hand-off views of both levels into `build/views/`, running the sign-off and the power check first where their reports are missing or were made on other GDS |
| `make own-lockup-timing` | one own script alone (every own script has its target, see `doc/signoff_scripts.rst`) |

`.ci/run` installs what CI needs and calls `make ci`.

## Documents

- `doc/specification.rst`: design, arithmetic, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and stream beats
- `doc/integration.rst`: integration notes
- `doc/verification.rst`: testbenches and test plan
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/signoff_scripts.rst`: the project's own sign-off scripts
- `runs/`: table and records of the runs, release 1.0 in `runs/08_release.rst`, ECO 1 in `runs/09_eco1.rst`, the release run of 1.1 in `runs/10_release_1_1.rst`
