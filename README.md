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

Both levels have passed a whole sign-off run in all four modes on the
final layouts. The slice gave SIGNOFF PASS in run R1, `make signoff` from a
clean checkout of commit f8a5ff1. In that run the top's sign-off failed on a
testbench fault (a report-port check that ran before the first reset), which
was fixed at commit 39fd160. The top then gave SIGNOFF PASS in run R2, its
whole sign-off at that commit on the layout that R1 had built. Every own
check of R1 passed but the hand-off read-back, whose list of expected model
shortfalls was refreshed at commit d596464 and which then passed on R1's
build. This is release 1.0. No single `make signoff` of the final commit has
given SIGNOFF PASS at both levels in one run, so the design is not signed off
in the sense of one clean run. `signoff/pending` is empty.

## Targets and results

Figures come from the runs named in the last column. `runs/runs.rst` gives
the commit of each run and a record of what each run decided. Run R1 is
`make signoff` from a clean checkout of commit f8a5ff1, which rebuilt
both levels to GDS, their ECOs included, and ran the slice's whole
sign-off, the top's until it failed, and every own check. Run R2 is the
top's whole sign-off on R1's layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 677.9 ps (1.475 GHz), slice | setup at SS, hold at SS, TT and FF, all four modes | setup +28.4 ps, hold +8.5 ps, every mode at SS, TT and FF | R1 |
| Core clock, top | as above | setup +3.9 ps, hold +0.6 ps, every mode at SS, TT and FF | R2 |
| Configuration clock and TCK | 737.5 MHz divided from the core clock, TCK 50 MHz asynchronous | constrained as such in every mode; sign-off's clock and constraint checks pass | R1, R2 |
| Uncertainty | 20 ps setup, 8 ps hold | applied to every clock in every mode | R1, R2 |
| I/O budgets | RE 270 ps, report 340 ps, AXI4-Lite 680 ps, TAP and scan 10 ns | met in every mode at SS, TT and FF in sign-off's slack check, budgets counted from the mean clock arrival at the port registers | R2 |
| Insertion and skew, slice | at most 380 ps and 60 ps | 251.8 ps and 29.4 ps at SS | R1 |
| Insertion and skew, top | at most 646 ps (765 ps divided) and 120 ps | 499.0 ps and 61.0 ps at SS with the slices' views, 494.2 ps and 53.4 ps flat over all 82,383 flops; divided clock 561.8 ps | R1, FT3 |
| SLVT share | at most 32% of cells | slice 23.46%, top 17.83% | R1 |
| Hold buffers | under 7% of cell area | slice 3.13%, top 5.29% | R1 |
| RE rate, one cell | at least 4,400 M RE/s | 4,424.8 (slice bench), 4,425 (top bench, slowest cell) | R1, R2 |
| REs per lane per cycle | at least 0.98 | 0.9999 | R1 |
| Slice floorplan | about 1:1.6, 63% at the floorplan, pins on the short edge | 124.200 x 198.720 um (1:1.600), 63.02%, every pin on the north edge | S3, R1 |
| Top floorplan | two rows of four slices, channels at most 12 um, pin sides | 540.864 x 494.910 um, channels 8.6 to 8.9 um, pins on their edges | T2, R1 |
| Die area goals | slice at most 24,800 um2, top at most 269,000 um2 | 24,681 um2 and 267,679 um2 | R1, R2 |
| Layers | slices M1 to M6, top up to M7, M8 and M9 for power | as specified; sign-off's routing check passes | R1, R2 |
| IR drop | within 3% at 1.25 times full load; 0.4% to the slice and 2.0% to the top at full load | slice 0.287%, top 1.04% (VDD) and 1.39% (VSS); with the slice's, 2.1% at 1.25 times full load | R1, R2 |
| Scan | full scan through every clock gate, chains balanced within 1%, lockup latches | slice 8 chains of 1,165 flops (0.00%), top 8 chains of 10,338 or 10,339 flops through all slices (0.01%); every chain shifts on the final netlists | R1 |
| Memory BIST | all 64 macros through the TAP | March C- passes on all 64 macros through the TAP on the final netlists, and a stuck bit is caught | R1 |
| Flat timing, top with slices | no negative slack in any mode or corner | passes in all four modes at SS, TT and FF; worst setup +4.5 ps, worst hold +1.8 ps | R1 |
| Sign-off, slice | SIGNOFF PASS in all four modes | SIGNOFF PASS, 27 checks (mutants 90%, coverage 99.6% of lines) | R1 |
| Sign-off, top | SIGNOFF PASS in all four modes | SIGNOFF PASS, 28 checks (mutants 96.7%, control logic 100%, coverage 98.8% of lines) | R2 |

## Size

Placed cells are the standard cells after the ECO, hold and repair buffers
included, without taps and fillers.

| Level | Planned | Synthesized | Placed | Copies | Placed in all |
|---|---|---|---|---|---|
| `ise_slice` | 37,000 | 39,851 | 45,807 | 8 | 366,456 |
| `ise_top` | 25,000 | 29,330 | 44,166 | 1 | 44,166 |
| Total | 321,000 | 348,138 | | | 410,622 |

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
make signoff                  # both levels to GDS, a whole sign-off at each and every own check
make handoff                  # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, with a manifest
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

- No single `make signoff` of the final commit has run; runs R1 and R2
  together cover it (`runs/release.rst`).
- The top's margins are thin in sign-off: setup +3.9 ps at SS and hold
  +0.6 ps at FF (run R2).
- DRC is judged on sign-off's sample of windows (550 of 2,750 at the top, 52
  of 260 in the slice), and the kit has no LVS deck.
- Macro timing and power rest on typical-only fakeram views, so the macro
  paths, the power and the drop are estimates.
- The top's equivalence proof runs with the control rule off, since with
  the rule on it gave no answer in 11 to 14 minutes; glitches and crossings
  are left to sign-off's crossings check.
- One mutant of the top survives (18, the report port's turn bit), which
  cannot reach an output (`runs/top_mutants.rst`).
- The top's Liberty model carries no credit for the divided clock's shared
  path, so two AXI4-Lite output hold checks read short through it while the
  top meets them (`doc/integration.rst`, Hand-off views).
- The slice and top came out at 45,807 and 44,166 placed cells against the
  planned 37,000 and 25,000.
