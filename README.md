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

This is release 1.2 in progress: the power and area recovery of release 1.1,
built from RTL, with the TLAST error record of release 1.1 (ID 0x544D4202)
now part of the RTL. **Release 1.2 is not signed off.** Released versions are
1.0 (tag `v1.0`) and 1.1 (tag `v1.1`); `doc/integration.rst`, section 14,
says how each is built.

<img src="doc/images/tmb_top_repair.png" width="1000" alt="Merged baseline top with its repair buffers highlighted">

The picture is the routed top of the merged baseline (commit e962ad1, release
1.1's flow settings) with the repair buffers highlighted by origin, from the
run record *Power and Cell Breakdown of the 1.2 Baseline*. No layout of
release 1.2's own settings routes clean yet, so none is shown.

## Targets and measured results

The figures come from the merged baseline's build at e962ad1 (sign-off runs
of tmb_tile and tmb_top with `--record`, and the own scripts on that build),
unless a trial is named. Trials are in `runs/12_recovery.rst`.

| Target | Limit | Measured | Met |
|---|---|---|---|
| Power at TT, full load, top with its tiles (sign-off) | at most 331 mW | 363.05 mW (baseline); tile 33.43 mW a copy with the delay buffers (trial tile_power), 34.56 before | no |
| Placed cells of the top's own logic | at most 85,000 | 111,274 (baseline); 79,171 at global route with the crosstalk buffering off (trial t1_noise, not routed clean) | no |
| Setup at SS / hold at FF, tile sign-off | +15 / +10 ps | +31.2 / +16.7 ps (PASS); +34.0 / +15.6 ps with the delay buffers (tile_power) | yes |
| Setup at SS / hold at FF, top sign-off | +15 / +10 ps | +31.2 / +10.5 ps, but the top fails on routing | no |
| Flat setup at SS / hold at FF (own script) | +10 / +10 ps | +27.4 / +10.4 ps (baseline) | yes |
| SLVT share of all cells | at most 10.8% (28% a level) | 10.7% (tile 10.5%, top 11.4%) | yes |
| Static IR drop at full load | tile 0.6%, top 1.8% | passed in both baseline sign-offs | yes |
| Idle / two-tile standard-cell power | 15% / 35% of full load | 3.3% / 29.4% | yes |
| Scan chains | at most 500 flops, within 10% | 445 to 446 flops, 0.2% spread | yes |
| Router violations and shorts at the top | 0 | 258 violations, 65 shorts in the channel between the tile rows | no |
| Throughput (locked bench) | FIGURE cycles | 16,467 cycles a sequence | as release 1.1 |

## Closed and open

Closed in release 1.2 so far:
- ECO 1's RTL and bench changes are ordinary RTL and bench; the bench is
  release 1.1's, locked. The ECO's stage and configuration left the main line.
- The breakdown of power and cells (`runs/11_recovery_breakdown.rst`).
- The lane's operand delay lines are write-once circular buffers: tile
  power 34.56 to 33.43 mW a copy, tile bench, coverage, mutants and top bench
  passing (design review, finding P1).
- Design repair at the top no longer adds the router's crosstalk buffers, and
  the final stage buffers only hold endpoints under its margin.

Open (each stands in `signoff/pending` with its figure):
- The merged top's channel between the tile rows does not route clean in any
  trial (119 to 899 violations), so the top fails routing, DRC, LVS and
  electrical, and has no signed-off power or cell figure with the new
  settings.
- The power target lacks about 14 mW beyond the measured fixes; the cell
  target is met at global route only.
- No release run from a clean checkout, no `--release` run and no tag v1.2.
- SRAM timing and power views are typical only, so their figures are
  estimates.

## Building and testing

The build needs the installed tools listed in `tools/README.rst`, which also
says which tool runs each step, and the sign-off command `signoff`, which is
the project's sign-off. Only `SIGNOFF PASS` is signed off. Every result is
rebuilt by `make` from the committed files; `build/` may be a link to a cache
folder.

| Command | Result |
|---|---|
| `make ci` | the test command: lock, design and bench checks of both levels, coverage, mutants, the control units' benches, the tile through global placement with its floorplan check, equivalence, and the early sign-off of both levels |
| `make synth` | netlists of both levels |
| `make tile-final tile-views` | routed tile, GDS and its LEF and Liberty views, one corner a session |
| `make top-final` | routed top and its merged GDS |
| `make signoff` | full sign-off of the tile and the top, then the project's own scripts (`SIGNOFF_FLAGS=--record` records the figures) |
| `make views` | the hand-off views of both levels into `build/views/` |
| `make units` | the control units' benches in the simulator |
| `make proofs` | the induction proof of the exp shift mutant |

`.ci/run` installs what CI needs and calls `make ci`; on a clean clone of 9837ed1 with an empty HOME and nothing else running it passed in 773 s.

## Documents

- `doc/specification.rst`: design, arithmetic, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and stream beats
- `doc/integration.rst`: integration notes and releases
- `doc/verification.rst`: testbenches and test plan
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/signoff_scripts.rst`: the project's own sign-off scripts
- `runs/`: table and records of the runs
