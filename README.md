# Hibonite-ISE

Hibonite-ISE is the uplink interference statistics engine of a 5G NR
baseband SoC, in ASAP7 at 1.475 GHz. Eight copies of one hardened slice
(`ise_slice`, one per cell, 8 SRAM macros each) sit under the top level
`ise_top`, which holds the RE ingress, the column hubs, the collector, the
report port, the AXI4-Lite register file, clocking, resets and the TAP. Each
slice squares and sums the REs of every PRB and stream in three power lanes,
pools the log codes across streams, and keeps fast and slow power averages,
a narrowband persistence count and a 16-bin histogram per PRB in four
banks, with a least-squares power slope per carrier and slot.

![The routed top: eight slices around the spine, with the RE buses entering from the west](runs/images/ise_top_route.png)

This is release 1.1. Run R3, `make signoff` from a clean clone of commit
07c399d beside the project, rebuilt both levels from the RTL to GDS with
their spare cells and ECOs, ran each level's whole sign-off with
`--release`, and ran every own check. Both levels gave SIGNOFF PASS in all
four modes (the slice with 29 checks passed, the top with 30), and every
own check passed: `signoff: 15 passed, 0 open, 0 failed`, in 2 h 19 min.
`signoff/pending` is empty. Release 1.1 adds spare cells to both levels,
puts the BIST mode on a pin that the RTL names, writes the hand-off
constraints as plain SDC and catches the top's mutant 107 at any seed
(`runs/release_1_1.rst`).

## Targets and results

Figures come from run R3 unless the last column names another run.
`runs/runs.rst` gives the commit of each run and a record of what each
run decided.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 677.9 ps (1.475 GHz), slice | setup at SS, hold at SS, TT and FF, all four modes | setup +37.4 ps, hold +8.0 ps, every mode at SS, TT and FF | R3 |
| Core clock, top | as above | setup +11.0 ps, hold +1.1 ps, every mode at SS, TT and FF | R3 |
| Configuration clock and TCK | 737.5 MHz divided from the core clock, TCK 50 MHz asynchronous | constrained as such in every mode; sign-off's clock and constraint checks pass | R3 |
| Uncertainty | 20 ps setup, 8 ps hold | applied to every clock in every mode | R3 |
| I/O budgets | RE 270 ps, report 340 ps, AXI4-Lite 680 ps, TAP and scan 10 ns | met in every mode at SS, TT and FF in sign-off's slack check, budgets counted from the mean clock arrival at the port registers | R3 |
| Insertion and skew, slice | at most 380 ps and 60 ps | 254.0 ps and 28.0 ps at SS | R3 |
| Insertion and skew, top | at most 646 ps (765 ps divided) and 120 ps | 513.5 ps and 79.7 ps at SS with the slices' views; divided clock 531.3 ps | R3 |
| SLVT share | at most 32% of cells | slice 24.62%, top 18.98%, spares apart | R3 |
| Hold buffers | under 7% of cell area | slice 4.10%, top 3.90% | R3 |
| RE rate, one cell | at least 4,400 M RE/s | 4,424.8 (slice bench), 4,425 (top bench, slowest cell) | R3 |
| REs per lane per cycle | at least 0.98 | 0.9999 | R3 |
| Slice floorplan | about 1:1.6, 63% at the floorplan, pins on the short edge | 124.200 x 198.720 um (1:1.600), held at its RTL-freeze size, 63.13%, every pin on the north edge | R3 |
| Top floorplan | two rows of four slices, channels at most 12 um, pin sides | 540.864 x 494.910 um, channels 8.6 to 8.9 um, pins on their edges | R3 |
| Die area goals | slice at most 24,800 um2, top at most 269,000 um2 | 24,681 um2 and 267,679 um2 | R3 |
| Layers | slices M1 to M6, top up to M7, M8 and M9 for power | as specified; sign-off's routing check passes | R3 |
| IR drop | within 3% at 1.25 times full load; 0.4% to the slice and 2.0% to the top at full load | slice 0.286%, top 1.32% (worst rail); with the slice's, 2.0% at 1.25 times full load | R3 |
| Scan | full scan through every clock gate, chains balanced within 1%, lockup latches | slice 8 chains of 1,165 flops (0.00%), top 8 chains of 10,338 or 10,339 flops through all slices (0.01%); every chain shifts on the final netlists; spare flops apart | R3 |
| Memory BIST | all 64 macros through the TAP | March C- passes on all 64 macros through the TAP on the final netlists, and a stuck bit is caught | R3 |
| Flat timing, top with slices | no negative slack in any mode or corner | passes in all four modes at SS, TT and FF; worst setup +4.6 ps, worst hold +3.5 ps; 507.3 ps insertion and 74.6 ps skew at SS over all 82,383 flops | R3 |
| Spare cells | about 1% of each level's placed cells, every standard-cell area within about 25 um | slice 42 clusters, 462 cells (1.0%), farthest 21.7 um; top 65 clusters, 715 cells (1.6%), farthest 21.5 um | R3 |
| DRC windows | sign-off's sample, and four further draws at the release | every draw clean: slice, five draws cover 126 of 260 windows; top, one draw of 550 of 2,750 windows (the four further top draws were not run) | R3, D1 |
| Sign-off, slice | SIGNOFF PASS in all four modes | SIGNOFF PASS with `--release`, 29 checks (mutants 90%, control logic 95%, coverage 99.6% of lines) | R3 |
| Sign-off, top | SIGNOFF PASS in all four modes | SIGNOFF PASS with `--release`, 30 checks (mutants 96.7%, control logic 100%, coverage 98.8% of lines) | R3 |

## Size

Placed cells are the standard cells after the ECO, hold and repair buffers
included, without taps and fillers. Spare cells are counted apart.

| Level | Planned | Synthesized | Placed logic | Spares | Copies | Placed in all |
|---|---|---|---|---|---|---|
| `ise_slice` | 37,000 | 40,442 | 48,047 | 462 | 8 | 388,072 |
| `ise_top` | 25,000 | 29,162 | 42,634 | 715 | 1 | 43,349 |
| Total | 321,000 | 352,698 | | | | 431,421 |

The slice runs 3 lanes, where the plan's 4 would have given 44,155 cells
at synthesis (run S1). The top's own logic, the column hubs, the collector
and 1,728 RE ingress flops with their register slices, came out larger than
the planned 25,000 cells, and its hold buffers for the RE inputs add more.

## Building

The project needs the installed tools named in `tools/README.rst`: a
synthesis tool, a place-and-route tool with OpenROAD's commands, a
simulator, an equivalence checker, Verilator, OpenROAD and KLayout, the
ASAP7 platform under `$FLOW_HOME`, and the sign-off command `signoff`,
which is this project's sign-off. Only its SIGNOFF PASS counts as signed
off.

```
make ci-flow ci-flow-top      # both levels at full size, as far as the flow reaches
make check-floorplan check-scan own-checks
signoff run signoff/ise_slice.toml --only lock,design,bench --out build/signoff/slice_bench
bash .ci/run                  # what CI runs
make signoff                  # both levels to GDS, a whole release sign-off at each and every own check
make signoff-record           # renew runs/signoff.csv after a change that moves the figures
make drc-draws                # the drc check of each level with four further window draws
make handoff                  # GDS, LEF, Liberty, netlist, SPEF, plain SDC and spare lists, with a manifest
```

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | testbenches, the reference model, test cases and own test benches |
| `constraints/` | SDC by level and mode, arranged by clock and interface |
| `flow/`, `scripts/`, `Makefile` | the layout flow library and stages, own checks |
| `tools/` | tool settings, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | the plan (specification), interface note, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- The top's sign-off margins are thin: setup +11.0 ps at SS and hold +1.1 ps at FF (run R3). The ECO keeps 2 ps of setup and 3 ps of hold in its own timing; on the RE inputs its hold read 2.4 ps better than sign-off's (run SP5).
- DRC is judged on sign-off's samples of windows. In the slice five draws (the release run's and four further seeds) covered 126 of 260 windows, all clean (runs R3, D1). At the top only the release run's draw ran, 550 of 2,750 windows, clean; the four further draws were not run, since one takes about four hours on four threads. The kit has no LVS deck.
- Macro timing and power rest on typical-only fakeram views, so the macro paths, the power and the drop are estimates.
- The top's equivalence proof runs with the control rule off, since with the rule on it gave no answer in 11 to 14 minutes; glitches and crossings are left to sign-off's crossings check.
- Mutant survivors: at the top only 18, which cannot reach an output (`runs/top_mutants.rst`). In the slice 12, 13 and 28, and in control logic 102 (`'!(|upd_valid)'` stuck at 1 in `u_mbist.banks_idle`), new with the release's RTL change; a test for 102 is open.
- The test that catches the top's mutant 107 drives one bank in each cell, so each bank is driven in two of the eight cells.
- The top's Liberty model carries no credit for the divided clock's shared path, so the AXI4-Lite output hold reads short through it at TT and FF (0.8 and 7.9 ps) while the top meets it by 58.3 and 38.1 ps (`doc/integration.rst`, Hand-off views).
- Spare cells are 1.6% of the top's placed cells rather than about 1%, because 62 clusters are needed to bring the long spine within 22 um of a spare.
- `runs/signoff.csv` was renewed only for placement, routing and size, with `--only`; its other figures are those of runs R1 and R2, which R3's record check found within 2%.
- The slice and top came out at 48,509 and 43,349 placed cells, spares included, against the planned 37,000 and 25,000.
