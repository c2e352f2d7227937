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

The picture shows the routed top of run make-signoff-1 (commit 24c23d1),
with supply wires hidden (`flow/scripts/save_picture.tcl`).

## Status

Both levels are signed off. One `make signoff` from an empty build folder
(run make-signoff-1, commit 24c23d1) rebuilt synthesis, both layouts and the
tile's views from the committed files, and gave `SIGNOFF PASS` at the tile
(`signoff-tile-5`) and at the top (`signoff-top-6`), with every own script
passing (`runs/07_clean_signoff.rst`). `signoff/pending` is empty. The RTL is
frozen at commit 88b1248 (Specification, RTL Freeze). The same command at
commit 8d30be8, after which only run records and this README changed (run make-signoff-2, `signoff-tile-6` and
`signoff-top-7`), again from an empty build folder, passed with the same
figures and byte-identical GDS at both levels.

Closed:

- RTL of every unit at full size, the reference model, both testbenches
  (12 top runs and 3 tile runs) and the control units' benches, all passing.
- Synthesis, floorplan, power grid, scan insertion and stitching, clock tree,
  routing and GDS of both levels at 1.111 ns, inside the frozen outlines
  (die-area goals of 14,600 um2 and 208,000 um2).
- Static drop at the top, 1.43% on VDD and 1.58% on VSS against 1.8%, on the
  M8 and M9 mesh (`runs/05_top_closure.rst`).
- Hold margins: the tile's repair keeps 20 ps, and the top's final stage
  repairs hold on the extracted routed wires, which took hold from +3.3 to
  +16.7 ps in the tile and from +4.2 to +11.9 ps at the top.
- Repeatable builds: each level's stamp counts only its own inputs and every
  GDS has one fixed header date. Three builds of the tile and two of the top
  gave byte-identical GDS, DEF and netlists.
- Every mutant survivor of the sign-off command has a unit bench that fails
  on it, a March C- order check in the top bench, an induction proof
  (`make proofs`), or an argument with the check that shows its premise
  (`doc/verification.rst`, section 6).

Open or thin:

- The SRAM timing and power views are typical only, so paths and power that
  touch the SRAMs are estimates.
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

## Targets and measured results

The table gives the specification's targets with the figures of run
make-signoff-1 at commit 24c23d1. Its sign-off figures are in
`runs/signoff.csv`, and its record is `runs/07_clean_signoff.rst`.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, slack >= 0 | +31.2 ps | +23.9 ps | signoff-tile-5, signoff-top-6 |
| Hold, all corners | slack >= 0 | +16.7 ps | +11.9 ps | signoff-tile-5, signoff-top-6 |
| Sequence time | about 17,000 cycles | - | 16,467 cycles | signoff-top-6 bench |
| Static IR drop | 1.8% (top), 3% with 1.25x load | 0.19% VDD, 0.20% VSS | 1.43% VDD, 1.58% VSS | signoff-tile-5, signoff-top-6 |
| Router violations, DRC | 0 | 0, passed | 0, passed | signoff-tile-5, signoff-top-6 |
| Coverage, lines and branches | 90% | 99.7%, 99.5% | 100%, 99.7% | signoff-tile-5, signoff-top-6 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 15 of 20 | signoff-tile-5, signoff-top-6 |
| Synthesized cells | 111,000 tile, 96,000 top (1.5 times in sign-off) | 55,428 | 47,769 | signoff-tile-5, signoff-top-6 |
| Die area | 14,600 um2 tile, 208,000 um2 top | 14,577 um2 | 207,914 um2 | signoff-tile-5, signoff-top-6 |
| Scan chains | 500 flops, within 10% | 16 chains of 445 or 446 | 43 chains of 445 or 446, spread 0.2%; all 171 shift | own-scan-chains, own-scan-shift |
| Flat timing of both levels | slack >= 0 | - | SS setup +19.2 ps, hold +20.0 ps; FF hold +11.9 ps | own-flat-timing |
| SLVT share | 28% of cells | 10.5% | 12.1% (10.8% together) | own-slvt |
| Idle and two-tile power | 15%, 35% of full load | - | 3.6%, 29.6% (estimates, sampled at TT) | own-power |
| Full-load power (TT) | none | 34.6 mW | 362.3 mW | signoff-tile-5, signoff-top-6 |
| CI time | about 20 minutes | - | 697 s for `.ci/run` on a clean clone of 24c23d1 | CI measurement |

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
| `make signoff` | full sign-off of both levels, then the project's own scripts (`SIGNOFF_FLAGS=--record` records the figures); about 105 minutes |
| `make units` | the control units' benches in the simulator |
| `make proofs` | the induction proof of the exp shift mutant (about a minute) |
| `make views` | the hand-off views of both levels |

`.ci/run` installs what CI needs and calls `make ci`.

## Documents

- `doc/specification.rst`: design, arithmetic, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and stream beats
- `doc/integration.rst`: integration notes
- `doc/verification.rst`: testbenches and test plan
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/signoff_scripts.rst`: the project's own sign-off scripts
- `runs/`: table and records of the runs
