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

This is release 1.3. It mends seven faults of release 1.2 (the RE port
gating around memory BIST, the banks' configuration timing, TRST*, a write
held back by reads on AXI4-Lite, the TAP's update edge, its reset on a
scan chain, and a BIST_STATUS capture that showed neither DONE nor BUSY),
takes release 1.2's ducting end word into the RTL, and lays out both levels
again from the RTL with the outlines, macro places and pins of release 1.1
(`runs/release_1_3.rst`). Run R9, `make signoff` with 9 threads from a
clean clone of commit fd9cc6d beside the project, with an empty build
folder, rebuilt both levels (the top's DEF equal to run R8's) and gave
SIGNOFF PASS with `--release` for the slice (29 checks) and for the top
(30 checks), with every own check and the hand-off passing:
`signoff: 15 passed, 0 open, 0 failed`, in 4 h 34 min. Before the top's
record check ran, the clone was moved on to commit 1b24528, which changed
only the top's rows of `runs/signoff.csv` (renewed by run C1 on R8's
layout). The metal-only change of
release 1.2 (`flow/ise_top/ducting_end.mk` and its patches and
configuration) stays in the tree outside the build and CI, and runs at
commit c37b701; release 1.2's records are in `runs/release_1_2.rst`.

## Targets and results

Figures come from run R8 (release 1.3) unless the last column names another
run; R9 rebuilt the same layouts and gave the same sign-off figures, and L2
is the same layout in the project's own build. `runs/runs.rst`
gives the commit of each run and a record of what each run decided.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 677.9 ps (1.475 GHz), slice | setup at SS, hold at SS, TT and FF, all four modes | setup +29.1 ps, hold +7.3 ps, every mode at SS, TT and FF | R8 |
| Core clock, top | as above | setup +4.8 ps, hold +0.7 ps, every mode at SS, TT and FF | R8 |
| Configuration clock and TCK | 737.5 MHz divided from the core clock, TCK 50 MHz asynchronous | constrained as such in every mode; sign-off's clock and constraint checks pass | R8 |
| Uncertainty | 20 ps setup, 8 ps hold | applied to every clock in every mode | R8 |
| I/O budgets | RE 270 ps, report 340 ps, AXI4-Lite 680 ps, TAP and scan 10 ns | met in every mode at SS, TT and FF in sign-off's slack check, budgets counted from the mean clock arrival at the port registers, with `tdo` counted to the falling edge of TCK. **Not met for `tdo` against the rising edge at which IEEE 1149.1 captures it**: 9.46 ns before that edge at SS, where 10 ns are asked, because `tdo` launches on the falling edge (listed in `signoff/pending`) | R8 |
| Insertion and skew, slice | at most 380 ps and 60 ps | 267.1 ps and 34.6 ps at SS | R8 |
| Insertion and skew, top | at most 646 ps (765 ps divided) and 120 ps | 516.0 ps and 71.3 ps at SS with the slices' views; divided clock 529.5 ps | R8 |
| SLVT share | at most 32% of cells | slice 23.35%, top 23.78%, unused spares apart | R8 |
| Hold buffers | under 7% of cell area | slice 4.22%, top 5.88% | R8 |
| RE rate, one cell | at least 4,400 M RE/s | 4,424.8 (slice bench), 4,425 (top bench, slowest cell) | R8 |
| REs per lane per cycle | at least 0.98 | 0.9999 | R8 |
| Slice floorplan | about 1:1.6, 63% at the floorplan, pins on the short edge | 124.200 x 198.720 um (1:1.600), held at its RTL-freeze size, 63.62%, every pin on the north edge | R8 |
| Top floorplan | two rows of four slices, channels at most 12 um, pin sides | 540.864 x 494.910 um, channels 8.6 to 8.9 um, pins on their edges | R8 |
| Die area goals | slice at most 24,800 um2, top at most 269,000 um2 | 24,681 um2 and 267,679 um2 | R8 |
| Layers | slices M1 to M6, top up to M7, M8 and M9 for power | as specified; sign-off's routing check passes | R8 |
| IR drop | within 3% at 1.25 times full load; 0.4% to the slice and 2.0% to the top at full load | slice 0.283%, top 1.31% at full load, with the slices' power counted | R8 |
| Scan | full scan through every clock gate, chains balanced within 1%, lockup latches | slice 8 chains of 1,198 or 1,199 flops (0.08%), top 8 chains of 10,602 to 10,611 flops through all slices (0.08%); every chain shifts on the final netlists; the TAP, its reset included, and unused spare flops apart | R8 |
| Memory BIST | all 64 macros through the TAP | March C- passes on all 64 macros through the TAP on the final netlists, and a stuck bit is caught | R8 |
| Flat timing, top with slices | no negative slack in any mode or corner | passes in all four modes at SS, TT and FF; worst setup +5.1 ps, worst hold +3.1 ps; 509.7 ps insertion and 64.8 ps skew at SS over all 84,512 flops | R8 |
| Spare cells | about 1% of each level's placed cells, every standard-cell area within about 25 um | slice 42 clusters, 462 cells (1.0%), farthest 21.5 um; top 65 clusters, 715 cells (1.6%), none in use | R8 |
| DRC windows | sign-off's sample, and further draws at the release | sign-off's draw at each level, clean (52 of 260 windows in the slice, 550 of 2,750 at the top); no further draws were made for release 1.3 | R8 |
| Sign-off, slice | SIGNOFF PASS in all four modes | SIGNOFF PASS with `--release` (29 checks passed; mutants 96.7%, control logic 95%, coverage 99.6% of lines) | R9 |
| Sign-off, top | SIGNOFF PASS in all four modes | SIGNOFF PASS with `--release` (30 checks passed, among them all four timing audits, slack, electrical, DRC, LVS, IR and the record; mutants 96.7%, control logic 95%, coverage 98.9% of lines) | R9 |

## Size

Placed cells are the standard cells after the ECO, hold and repair buffers
included, without taps and fillers. Spare cells, none of them in use, are
counted apart. Synthesized counts are sign-off's (run R8).

| Level | Planned | Synthesized | Placed logic | Spares | Copies | Placed in all |
|---|---|---|---|---|---|---|
| `ise_slice` | 37,000 | 40,851 | 47,631 | 462 | 8 | 384,744 |
| `ise_top` | 25,000 | 29,416 | 44,256 | 715 | 1 | 44,971 |
| Total | 321,000 | 356,224 | | | | 429,715 |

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

- `tdo` is valid 9.46 ns before the rising edge of TCK at which IEEE 1149.1 captures it (run R8, SS, the top's hand-off read-back), where the TAP pin budget asks 10 ns. It launches on the falling edge, as the standard requires, so the full budget before the rising edge cannot be met; the constraints count its budget to the falling edge, where it is met. The miss is listed in `signoff/pending`.
- Slice mutants: survivor 102 (`'!(|upd_valid)'` stuck at 1 in `u_mbist.banks_idle`) cannot be caught by any test; `check-formal-quiet` proves by k-induction that the BIST's quiet window ends in the same cycle without the term (`runs/slice_mutant_102.rst`), and the proof passes on the release 1.3 RTL with the RE port term in the window. R7's and R8's draws also leave survivor 13 (the clock pin of `u_dump.u_record[0].u_gate` inverted), which no test catches. The earlier survivor 13 (`&bank_idle` held at 1 in `banks_idle`) is not equivalent and still has no test that pins the cycles from a bank's last request to the BIST's start.
- Top mutants: R9's draw leaves survivors 18 and 102 (96.7%). R8's draw left survivor 2 (`bist_ctrl[0]` held at 1 in the BUSY term of `u_tap.status_shift`; commit c78dbc0 adds a test with `core_clk` stopped that kills it, and sign-off's bench, coverage and mutants on that commit (run M4, project build) gave 96.7% with survivors 18 and 102 alone), survivor 18 (`u_report.collector_turn`, which cannot reach an output, `runs/top_mutants.rst`) and survivor 102 (`u_slice7.accept` stuck at 1, so dump reads would go on during BIST); no top test starts a dump while BIST runs. The held collector draws (`signoff/ise_top_collector_mutants.toml`, seeds 1 to 3) were made on release 1.2's patched RTL and left 12, 11 and 15 survivors in the merge-table logic; that configuration includes the metal-only change's and runs at commit c37b701. Carrier 3 never reaches the collector from the slices, so the ducting end's carrier term cannot be tested at the top.
- The top's bench takes 44 s for its 12 runs in sign-off's bench check (run R8), over the 40 s that sign-off advises for gatesim and mutants.
- The top's timing audits take about 70 minutes a mode, one single-threaded timer each, so the top's sign-off takes about 3.4 hours; `signoff/ise_top.toml` sets `patience = 6`, and in R8 the audits ended after about 3.5 hours of the top's 3.8-hour sign-off. In run R7, with the default patience, the capture and BIST audits ran past the time-out and the top failed on that alone (`runs/release_1_3.rst`).
- The top's sign-off margins are thin: setup +4.8 ps at SS and hold +0.7 ps at FF (run R8). The ECO keeps 2 ps of setup and 3 ps of hold in its own timing, and its hold figure was 3.0 ps where sign-off gives 0.7 ps, on RE inputs in the scan modes, whose input delay sign-off counts from another reference register; the difference was not traced further.
- DRC is judged on sign-off's samples of windows (52 of 260 in the slice, 550 of 2,750 at the top, run R8), all clean; no further draws were made for release 1.3. The kit has no LVS deck.
- `trst_n` is now an asynchronous reset of the TAP. Its port buffer sits at its pin, but no check of crosstalk on its net was made; the router's repair flagged a swing of 0.69 of the supply while the buffer lay 142 um from the pin (run T10).
- Macro timing and power rest on typical-only fakeram views, so the macro paths, the power and the drop are estimates.
- The top's equivalence proof runs with the control rule off; glitches and crossings are left to sign-off's crossings check.
- The test that catches the top's mutant 107 drives one bank in each cell, so each bank is driven in two of the eight cells.
- The top's Liberty model carries no credit for the divided clock's shared path, so the AXI4-Lite output hold can read short through it at TT and FF (`doc/integration.rst`, Hand-off views).
- Spare cells are 1.6% of the top's placed cells rather than about 1%, because 62 clusters are needed to bring the long spine within 22 um of a spare.
- `runs/signoff.csv` was renewed with `--only`: the slice's rows from run L1 (commit ab4aaae), the top's power from run L2 (commit fc1be1f), and the top's endpoint counts, synthesized cells, cell area, setup and hold from run C1 on R8's layout (commit 1b24528). The top's wire length keeps the value of runs R1 and R2 (820,057 um; R9 measured 817,112 um, within the record's bounds).
- The slice and top came out at 48,093 and 44,971 placed cells, spares included (run R8), against the planned 37,000 and 25,000.
