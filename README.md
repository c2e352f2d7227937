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
part of the RTL, and two repairs: after a TLAST error no grad beat uses the
offending beat or a beat accepted after it (Interface of the Engine,
section 3.6), and the final stage's slew repair keeps each driver's
threshold class. **Release 1.2 is not signed off**: the tile reports
`SIGNOFF PASS`, and the top fails only its goals: power and hold margin.
Released versions are 1.0 (tag `v1.0`) and 1.1 (tag `v1.1`);
`doc/integration.rst`, section 14, says how each is built.

<img src="doc/images/tmb_top_13.png" width="1000" alt="Routed top of commit 5591e04">

The picture is the routed top of commit 5591e04 (supply wires hidden), drawn
by `flow/scripts/save_picture.tcl` from the final DEF. The channel between
the tile rows holds no cells but the north tiles' root gates.

## Targets and measured results

The figures come from the sign-off runs of commit 5591e04 with `--record`
(tile `SIGNOFF PASS`; top `SIGNOFF FAIL`, 28 checks passed and only goals
failed, on power, hold margin and the setup row that the pending list then
still held; figures in `runs/signoff.csv`) and from
the own scripts on that build; the code of the current main line builds the
same layout. The baseline is the merged RTL with release 1.1's settings
(commit e962ad1). The run records *Power and Area Recovery 1.2* and *TLAST
Stop, Final-Stage Buffers and Layout* hold every trial.

| Target | Limit | Baseline | Measured at 5591e04 | Met |
|---|---|---|---|---|
| Power at TT, full load, top with its tiles (sign-off) | at most 331 mW | 363.05 mW | 343.43 mW (tile 32.64 mW a copy) | no |
| Placed cells of the top's own logic | at most 85,000 | 111,274 | 80,555 | yes |
| Setup at SS / hold at FF, tile sign-off | +15 / +10 ps | +31.2 / +16.7 ps | +18.5 / +16.0 ps | yes |
| Setup at SS / hold at FF, top sign-off | +15 / +10 ps | +31.2 / +10.5 ps (top failed routing) | +26.6 / +8.9 ps (every path meets) | setup yes, hold no |
| Flat setup at SS / hold at FF (own script) | +10 / +10 ps | +27.4 / +10.4 ps | +10.5 / +8.8 ps (hold: tile 4's bank write data) | setup yes, hold no |
| SLVT share of all cells | at most 10.8% | 10.7% | 1.0% (tile 0.0%, top 7.0%) | yes |
| Router violations, DRC, LVS at the top | 0 | 258 violations, 65 shorts | 0, passed | yes |
| Static IR drop at full load (sign-off) | tile 0.6%, top 1.8% | passed | tile 0.22%, top 1.49% | yes |
| Idle / two-tile standard-cell power (own script) | 15% / 35% of full load | 3.3% / 29.4% | 3.3% / 29.2% | yes |
| Scan chains (own scripts) | at most 500 flops, within 10%, every chain shifts | passed | 445 to 457 flops, 2.6% spread; 16 of 16 tile and 171 of 171 top chains shift | yes |
| Throughput (locked bench) | at most 17,000 cycles a sequence | 16,467 cycles | 16,467 cycles | yes |

## Closed and open

Closed in release 1.2 so far:
- ECO 1's RTL and bench changes are ordinary RTL and bench; the bench is
  release 1.1's, locked. The ECO's stage and configuration left the main line.
- The breakdown of power and cells (`runs/11_recovery_breakdown.rst`).
- The lane's operand delay lines are write-once circular buffers (design
  review, finding P1): tile 34.56 to 33.43 mW a copy.
- The tile's layout uses no SLVT cell, aims its tree's leaves at 60 ps and
  mends hold on the extracted wires: 33.43 to 32.64 mW a copy, SLVT 13.0% to
  0%. Its LEF keeps outline, pins and routing obstructions but loses its SLVT
  implant obstructions.
- Design repair at the top no longer adds the router's crosstalk buffers,
  and the final stage buffers only hold endpoints under its margin.
- The channel between the tile rows is a hard placement blockage, so the top
  routes clean (258 violations in the baseline).
- After a TLAST error the sequencer starts no slot and issues no token
  (design review, finding E4); the unit bench `tmb_tlast_stop_tb` fails on
  the old sequencer and passes on the new one.
- The final stage gives a slew driver the strongest buffer of its own
  threshold class, which its level loads, and takes a near-critical path's
  surplus hold buffers out, scan data pins included.
- The new top netlist routes: the north tiles' staging and parameter
  registers of columns 1 to 3 are held beside the row channel under their
  tile, the row channel keeps all its global-routing tracks, and no clock
  run of a scan chain ends on a reset synchronizer's first stage.

Open (each stands in `signoff/pending` with its figure):
- Power: 343.43 mW against 331 mW. The rest needs RTL changes, for example
  write-once buffers for the lane's short delay lines (register clock pins
  take 7.9 mW a tile at the full clock).
- The top's hold margin (+8.9 ps) is under its goal of +10 ps, and flat
  timing misses its 10 ps floor on hold (+8.8 ps at FF, tile 4's bank write
  data to its SRAM).
- The final stage judges port budgets against a reference register taken
  over both corners, and sign-off against one taken at SS, so it saw the
  checkpoint-stream port paths at least 29 ps better than sign-off; its
  60 ps target covers the difference here, which was not measured directly.
- No release run from a clean checkout, no `--release` run, no views and no
  tag v1.2 for release 1.2.
- SRAM timing and power views are typical only, so their figures are
  estimates.

No ECO or metal-change script is needed by the current layout, and none is
kept outside the build.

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

`.ci/run` installs what CI needs and calls `make ci`; on a clean clone of afb9579 with an empty HOME and nothing else running it passed in 731 s (910 s on 5591e04 beside the top's sign-off and the own scripts).

## Documents

- `doc/specification.rst`: design, arithmetic, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and stream beats
- `doc/integration.rst`: integration notes and releases
- `doc/verification.rst`: testbenches and test plan
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/signoff_scripts.rst`: the project's own sign-off scripts
- `runs/`: table and records of the runs
