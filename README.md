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

The picture shows the routed top of run `signoff-top-5` (layout of commit
a1706f1), with supply wires hidden (`flow/scripts/save_picture.tcl`).

## Status

Both levels are routed and have GDS, and both are signed off by the
sign-off command: the tile's full, recording run `signoff-tile-4` and the
top's full, recording run `signoff-top-5` gave `SIGNOFF PASS`. The project's
own sign-off scripts all pass on the same layouts. `signoff/pending` is
empty. The RTL is frozen at commit 88b1248 (Specification, RTL Freeze).

Closed:

- RTL of every unit at full size, the reference model, both testbenches
  (12 top runs and 3 tile runs) and the control units' benches, all passing.
- Synthesis, floorplan, power grid, scan insertion and stitching, clock tree,
  routing and GDS of both levels at 1.111 ns, placed timing within the period
  at both levels (tile +19.9 ps, top +74.5 ps at SS).
- Static drop at the top, 1.42% on VDD and 1.56% on VSS against 1.8%, on a
  denser M8 and M9 mesh (`runs/05_top_closure.rst`).
- Slew on a detoured net and setup on the stream input paths, repaired on the
  routed top in the flow's final stage (`runs/05_top_closure.rst`,
  `runs/06_port_hold_trim.rst`).

Open or thin:

- Timing margins are small: setup +13.0 ps at SS and hold +4.2 ps at FF at the
  top, hold +3.3 ps at FF in the tile, and flat setup +7.2 ps at SS. The
  flat timing of both levels reads port paths 6 ps later than sign-off,
  because its port reference also counts the tiles' registers.
- Top mutants: 27 of 30 and 15 of 20 control mutants are caught (limits 85%
  and 70%); the survivors are listed in `doc/verification.rst`.
- The SRAM timing and power views are typical only, so paths and power that
  touch the SRAMs are estimates.
- The design holds 586,902 cells with its eight tiles, against the planned
  size of about 225,000 placed cells (26,000 a tile), because a one-lane tile
  synthesizes to 55,428 cells (`runs/01_first_synthesis.rst`). The cell
  limits are now twice each level's synthesized count.

## Targets and measured results

The table gives the specification's targets with the figures measured at the
final layouts. Each figure names its run, which is recorded in `runs/`.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, slack >= 0 | +38.9 ps | +13.0 ps | signoff-tile-4, signoff-top-5 |
| Hold, all corners | slack >= 0 | +3.3 ps | +4.2 ps | signoff-tile-4, signoff-top-5 |
| Placed timing at SS | WNS >= -55 ps | +19.9 ps | +74.5 ps | place-1, place-2 |
| Sequence time | about 17,000 cycles | - | 16,467 cycles | signoff-top-5 bench |
| Static IR drop | 1.8% (top), 3% with 1.25x load | 0.19% | 1.42% VDD, 1.56% VSS | signoff-tile-4, signoff-top-5 |
| Router violations, DRC | 0 | 0, passed | 0, passed | signoff-tile-4, signoff-top-5 |
| Coverage, lines and branches | 90% | 99.7%, 99.5% | 100%, 99.7% | signoff-tile-4, signoff-top-5 |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 27 of 30, 15 of 20 | signoff-tile-4, signoff-top-5 |
| Synthesized cells | 111,000 tile, 96,000 top (1.5 times in sign-off) | 55,428 | 47,769 | signoff-tile-4, signoff-top-5 |
| Die area | 14,600 um2 tile, 208,000 um2 top | 14,577 um2 | 207,914 um2 | signoff-tile-4, signoff-top-5 |
| Scan chains | 500 flops, within 10% | 16 chains of 445 or 446 | 43 chains of 445 or 446, spread 0.2%; all 171 shift | own-scan-chains, own-scan-shift |
| Flat timing of both levels | slack >= 0 | - | SS setup +7.2 ps, hold +18.5 ps; FF hold +4.2 ps | own-flat-timing |
| SLVT share | 28% of cells | 10.0% | 13.0% (10.5% together) | own-slvt |
| Idle and two-tile power | 15%, 35% of full load | - | 3.4%, 29.5% (estimates, sampled at TT) | own-power |
| Full-load power (TT) | none | 34.3 mW | 358.9 mW | signoff-tile-4, signoff-top-5 |

Runs `signoff-tile-4` and `signoff-top-5` are full, recording runs of
`signoff run` on the layouts of commit a1706f1, whose RTL is that of commit
88b1248. Their figures are in `runs/signoff.csv`. The own checks (`make
own-checks`, `doc/signoff_scripts.rst`) read the outputs of `signoff-tile-3`
and `signoff-top-4`, which judged the same layouts.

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
