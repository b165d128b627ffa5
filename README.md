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

This is release 1.2. It adds the collector's ducting end word (plan,
Collector) as a metal-only change of release 1.1's routed top: 25 spare
cells, one of them a flop on scan chain 6, wired in the metal layers with
no cell added, removed, moved or resized (`runs/ducting_end.rst`). Run R6,
`make signoff` from a clean clone of commit c37b701 beside the project,
rebuilt both levels, showed release 1.1's top byte for byte equal to run
R3's, built the change from it, and gave SIGNOFF PASS with `--release` for
the slice and for the changed top, with every own check passing:
`signoff: 19 passed, 0 open, 0 failed`, in 2 h 20 min (`runs/release_1_2.rst`).
The figures below are R6's unless the last column names another run;
release 1.1's are in `runs/release_1_1.rst`.

![The changed region of the top: the 57 nets of the ducting end over the cells around the collector](runs/images/ducting_end.png)

## Targets and results

Figures come from run R6 (release 1.2) unless the last column names another run.
`runs/runs.rst` gives the commit of each run and a record of what each
run decided.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 677.9 ps (1.475 GHz), slice | setup at SS, hold at SS, TT and FF, all four modes | setup +37.4 ps, hold +8.0 ps, every mode at SS, TT and FF | R3 |
| Core clock, top | as above | setup +10.9 ps, hold +1.1 ps, every mode at SS, TT and FF, the changed top | R6 |
| Configuration clock and TCK | 737.5 MHz divided from the core clock, TCK 50 MHz asynchronous | constrained as such in every mode; sign-off's clock and constraint checks pass | R3 |
| Uncertainty | 20 ps setup, 8 ps hold | applied to every clock in every mode | R3 |
| I/O budgets | RE 270 ps, report 340 ps, AXI4-Lite 680 ps, TAP and scan 10 ns | met in every mode at SS, TT and FF in sign-off's slack check, budgets counted from the mean clock arrival at the port registers | R3 |
| Insertion and skew, slice | at most 380 ps and 60 ps | 254.0 ps and 28.0 ps at SS | R3 |
| Insertion and skew, top | at most 646 ps (765 ps divided) and 120 ps | 513.5 ps and 79.7 ps at SS with the slices' views; divided clock 531.4 ps; the spare flop on its own leaf | R6 |
| SLVT share | at most 32% of cells | slice 24.62%, top 18.97%, unused spares apart | R6 |
| Hold buffers | under 7% of cell area | slice 4.10%, top 3.89% | R6 |
| RE rate, one cell | at least 4,400 M RE/s | 4,424.8 (slice bench), 4,425 (top bench, slowest cell) | R3 |
| REs per lane per cycle | at least 0.98 | 0.9999 | R3 |
| Slice floorplan | about 1:1.6, 63% at the floorplan, pins on the short edge | 124.200 x 198.720 um (1:1.600), held at its RTL-freeze size, 63.13%, every pin on the north edge | R3 |
| Top floorplan | two rows of four slices, channels at most 12 um, pin sides | 540.864 x 494.910 um, channels 8.6 to 8.9 um, pins on their edges | R3 |
| Die area goals | slice at most 24,800 um2, top at most 269,000 um2 | 24,681 um2 and 267,679 um2 | R3 |
| Layers | slices M1 to M6, top up to M7, M8 and M9 for power | as specified; sign-off's routing check passes | R3 |
| IR drop | within 3% at 1.25 times full load; 0.4% to the slice and 2.0% to the top at full load | slice 0.286%, top 1.32% (worst rail) | R6 |
| Scan | full scan through every clock gate, chains balanced within 1%, lockup latches | slice 8 chains of 1,165 flops (0.00%), top 8 chains of 10,338 or 10,339 flops through all slices (0.01%), chain 6 through the used spare flop; every chain shifts on the final netlists; unused spare flops apart | R6 |
| Memory BIST | all 64 macros through the TAP | March C- passes on all 64 macros through the TAP on the final netlists, and a stuck bit is caught | R6 |
| Flat timing, top with slices | no negative slack in any mode or corner | passes in all four modes at SS, TT and FF; worst setup +4.5 ps, worst hold +3.5 ps; 507.3 ps insertion and 74.6 ps skew at SS over all 82,384 flops | R6 |
| Spare cells | about 1% of each level's placed cells, every standard-cell area within about 25 um | slice 42 clusters, 462 cells (1.0%), farthest 21.7 um; top 65 clusters, 715 cells (1.6%), farthest 21.5 um; release 1.2 uses 25 of the top's, 690 left | R3, R6 |
| DRC windows | sign-off's sample, and further draws at the release | every draw clean. Slice: five draws cover 126 of 260 windows (R3, D1). Top: sign-off's draw of 550 of 2,750 windows; the changed top's rerouted wires (59 nets, two of them touched by the router alone) lie in 32 windows, which sign-off's draw and two further draws on the same layout cover together, all clean | R3, D1, R6, D2 |
| Sign-off, slice | SIGNOFF PASS in all four modes | SIGNOFF PASS with `--release` (29 checks passed; mutants 93.3%, control logic 95%, coverage 99.6% of lines) | R6 |
| Sign-off, top | SIGNOFF PASS in all four modes | SIGNOFF PASS with `--release` for the changed top (31 checks passed; mutants 96.7%, control logic 100%, coverage 98.9% of lines), frozen base layers, pins and outline, no cell added, removed, moved or resized | R6 |

## Size

Placed cells are the standard cells after the ECO, hold and repair buffers
included, without taps and fillers. Unused spare cells are counted apart;
the top's 25 spares in use count as its logic, and its synthesized count is
that of the patched RTL (run R6).

| Level | Planned | Synthesized | Placed logic | Spares | Copies | Placed in all |
|---|---|---|---|---|---|---|
| `ise_slice` | 37,000 | 40,442 | 48,047 | 462 | 8 | 388,072 |
| `ise_top` | 25,000 | 29,285 | 42,659 | 690 | 1 | 43,349 |
| Total | 321,000 | 352,821 | | | | 431,421 |

The slice runs 3 lanes, where the plan's 4 would have given 44,155 cells
at synthesis (run S1). The top's own logic, the column hubs, the collector
and 1,728 RE ingress flops with their register slices, came out larger than
the planned 25,000 cells, and its hold buffers for the RE inputs add more.

## Building

The project needs the installed tools named in `tools/README.rst`: a
synthesis tool, a place-and-route tool with OpenROAD's commands, a
simulator, an equivalence checker, Verilator, OpenROAD, KLayout and
SymbiYosys with Yices, the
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

- Slice mutant 102 (`'!(|upd_valid)'` stuck at 1 in `u_mbist.banks_idle`) survives sign-off's mutant check, and no test can catch it. The own check `check-formal-quiet` proves by k-induction, over the RTL of the pool, the four banks and the BIST with every other input left free, that the BIST's quiet window ends in the same cycle without the term (`runs/slice_mutant_102.rst`, run R6). Survivor 12 remains. Survivor 13 (`&bank_idle` held at 1 in the same line) is not equivalent: the harness's `bank` task, run by hand, ends the mutant's window three cycles early after a bank's last request, so BIST would start that much sooner. The slice bench times BIST against the drain that each run measures and does not see this, and no test pins the cycles from the last beat to the banks' idle.
- Mutants: at the top only survivor 18 remains in sign-off's draw, which cannot reach an output (`runs/top_mutants.rst`), and that draw put no mutant on the ducting end's new lines. Three further draws held to the collector (`signoff/ise_top_collector_mutants.toml`, seeds 1 to 3) put one there, caught by the ducting end test; they also left 12, 11 and 15 survivors in the collector's older merge-table logic, and their runs fail on that count. No test for these survivors is in the bench yet. A directed merge-table test must fit within sign-off's limits for the bench, 12 runs and 40 s for all runs together. Carrier 3 never reaches the collector from the slices, so the ducting end's carrier term cannot be tested at the top.
- DRC windows of the change: the 59 rerouted nets, two of them touched by the router alone, lie in 32 windows, all checked clean by sign-off's draw in run R6 and two further draws made in the project's build on the same layout (run D2, `runs/release_1_2.rst`).
- The top's sign-off margins are thin: setup +10.9 ps at SS and hold +1.1 ps at FF (run R6). The ECO keeps 2 ps of setup and 3 ps of hold in its own timing; on the RE inputs its hold read 2.4 ps better than sign-off's (run SP5).
- DRC is judged on sign-off's samples of windows. In the slice five draws covered 126 of 260 windows, all clean (runs R3, D1). The top's four further whole-die draws of release 1.1 were not run. The kit has no LVS deck.
- Macro timing and power rest on typical-only fakeram views, so the macro paths, the power and the drop are estimates.
- The top's equivalence proof runs with the control rule off; glitches and crossings are left to sign-off's crossings check. For the changed top it pairs the spare flop with `u_collector.ducting_end_q` by a rename of its copy of the netlist.
- The ducting end's flag loads in every cycle. The own check `check-formal-ducting-end` proves on the patched collector's RTL, with every input free, that each read takes its look-up's value (run R6); the gate-level netlist is tied to that RTL by eqcheck, not by the proof.
- The test that catches the top's mutant 107 drives one bank in each cell, so each bank is driven in two of the eight cells.
- The top's Liberty model carries no credit for the divided clock's shared path, so the AXI4-Lite output hold reads short through it at TT and FF (`doc/integration.rst`, Hand-off views).
- Spare cells are 1.6% of the top's placed cells rather than about 1%, because 62 clusters are needed to bring the long spine within 22 um of a spare.
- `runs/signoff.csv` was renewed only for placement, routing and size, with `--only`; its other figures are those of runs R1 and R2. The changed top is recorded under the name `ise_top`, so release 1.2's record check compares it with release 1.1's figures.
- The slice and top came out at 48,509 and 43,349 placed cells, spares included, against the planned 37,000 and 25,000.
