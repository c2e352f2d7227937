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

The picture shows the routed top at commit d01833b, with supply wires hidden
(`flow/scripts/save_picture.tcl`).

## Status

Both levels are routed and have GDS. The tile is signed off: its full,
recording run `signoff-tile-2` gave `SIGNOFF PASS` on the layout of commit
d01833b. The top's full sign-off `signoff-top-1` is `SIGNOFF FAIL`, and every
miss is listed in `signoff/pending`. The top is not signed off.

Closed:

- RTL of every unit at full size, the reference model, and both testbenches
  (12 top runs and 3 tile runs, all passing).
- Synthesis, floorplan, power grid, scan insertion and stitching, clock tree,
  routing and GDS of both levels at 1.111 ns.
- Tile sign-off: `SIGNOFF PASS` in run `signoff-tile-2`.
- Top setup and hold at every corner and mode: 42 of 42 items passed in run
  `signoff-top-only-1` (`--only structure,crossings,slack,exceptions`, commit
  7f97b50).

Open:

- Top static IR drop: 3.68% on VDD and 3.94% on VSS against 1.8% in the
  top's limits, worst over the north tile row (run `signoff-top-1`). The M8 and
  M9 mesh is the suspect. A wider M8 strap was refused by the router's width
  limit of 2 um, and no wider grid has been run.
- Top crossings: once functional mode times the scan inputs for hold only
  (commit 7f97b50), 128 paths from `scan_in` to the tiles' scan inputs count as
  asynchronous and need an entry or a budget of their own
  (`signoff-top-only-1`).
- Top structure: `ckpt_tuser` is read by no register (`signoff-top-only-1`).
- Top electrical: `apb_presetn` and `core_rst_n` reach their synchronizers with
  no input buffer.
- RTL freeze is not declared.

## Targets and measured results

The table gives the specification's targets with the figures measured so far.
Each figure names its run, which is recorded in `runs/`.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, slack >= 0 | +38.9 ps | met (-1.338 ns through scan ports before commit 7f97b50) | signoff-tile-2, signoff-top-only-1 |
| Hold, all corners | slack >= 0 | +3.3 ps | +6.0 ps | signoff-tile-2, signoff-top-1 |
| Sequence time | about 17,000 cycles | - | 16,467 cycles | signoff-top-1 bench |
| Static IR drop | 1.8% (top), 3% with 1.25x load | 0.19% | 3.68% VDD, 3.94% VSS | signoff-tile-2, signoff-top-1 |
| Router violations, DRC | 0 | 0, passed | 0, passed | signoff-tile-2, signoff-top-1 |
| Coverage, lines and branches | 90% | 99.7%, 99.5% | passed | signoff-tile-2, signoff-top-1 |
| Synthesized cells | 78,000 tile, 51,000 top | 55,428 | 47,792 | signoff-tile-2, signoff-top-1 |
| Scan chains | 500 flops, within 10% | 16 chains of 445 or 446 | 43 chains of 445 or 446, spread 0.2%; all 171 shift | own-scan-chains, own-scan-shift at 029e74d |
| Flat timing of both levels | slack >= 0 | - | SS setup +18.4 ps, hold +29.2 ps; FF hold +6.0 ps | own-flat-timing at 029e74d |
| SLVT share | 28% of cells | 10.0% | 11.7% (10.3% together) | own-slvt at 029e74d |
| Idle and two-tile power | 15%, 35% of full load | - | 2.7%, 28.9% (estimates, sampled at TT) | own-power at 029e74d |
| Full-load power (TT) | none | 34.3 mW | 358.3 mW | signoff-tile-2, signoff-top-1 |

Runs `signoff-tile-2` and `signoff-top-1` are full, recording runs of
`signoff run` on the layouts of commit d01833b, whose RTL is that of commit
88b1248. Their figures are in `runs/signoff.csv`.

## Building and testing

The build needs the installed tools listed in `tools/README.rst`, which also
says which tool runs each step, and the sign-off command `signoff`, which is
the project's sign-off. Every result is rebuilt by `make` from the committed
files. `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, mutants, the tile through global placement with its floorplan check, equivalence, and the early sign-off of both levels |
| `make synth` | netlists of both levels |
| `make tile-final tile-views` | routed tile, GDS and its LEF and Liberty views, one corner a session |
| `make top-final` | routed top and its merged GDS |
| `make signoff` | full sign-off of both levels, then the project's own scripts |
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
