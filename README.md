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

![Top level after placement](runs/images/ise_top_place.png)

The design is **not signed off**. The slice has passed a whole sign-off
run in all four modes (SIGNOFF PASS, run SO2). The top is routed to GDS at
full size with the slices merged, and its whole sign-off run gives SIGNOFF
OPEN: every check passes but the top's IR drop (3.13% against 2.0%), which
is listed (run SOT2). The RTL is frozen. The open items are listed in
`signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` gives
the commit of each and a record of what each run decided.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 677.9 ps, slice | met at SS and FF in all four modes | setup +28.4 ps, hold +8.5 ps (sign-off) | SO2 |
| Core clock, top | met in all four modes | sign-off's slack check passes in all four modes at SS, TT and FF; flow setup +7.8 ps, hold +4.2 ps; no router marker | T7 |
| RE rate, one cell | at least 4,400 M RE/s | 4,424.8 (slice bench), 4,425 (top bench, slowest cell) | S2 |
| REs per lane per cycle | at least 0.98 | 0.9999 | S2 |
| Slice cells | 37,000 planned | 39,859 synthesized (LANES = 3; 44,155 at 4) | S3, S1 |
| Top cells | 25,000 planned | 29,413 synthesized, slices as macros | T2 |
| Slice utilization at floorplan | 63% | 63.02% | S3 |
| Slice outline | about 1:1.6 | 124.200 x 198.720 um (1:1.600) | S4 |
| Top outline, channels | two rows of four, channels at most 12 um | 540.864 x 494.910 um, channels 8.6 to 8.9 um, spine 80.19 um | T2 |
| Insertion delay, slice | at most 380 ps | 252.1 ps at SS | S4 |
| Skew, slice | at most 60 ps | 29.0 ps at SS | S4 |
| Insertion and skew, top | 646 ps (765 ps divided), 120 ps | 501.3 ps and 72.6 ps at SS with the slices' views, 500.3 ps and 72.5 ps flat over all 82,383 flops; divided clock 530.9 ps | T7, FT1 |
| SLVT share | at most 32% of cells | slice 23.5%; top 19.4% | S4, T7 |
| Hold buffers | under 7% of cell area | slice 3.13%; top 3.95% | S4, T7 |
| Scan chains | balanced within 1% | slice 8 chains, 0.09%; top 8 chains through all slices, 0.01% | S3, T2 |
| Flat timing, top with slices | no negative slack in any mode or corner | passes at TT; func passes at SS and FF; mbist -8.0 ps at SS and shift and capture -10.6 ps at FF (listed) | FT1 |
| IR drop, slice | at most 0.4% | 0.267% VDD, 0.287% VSS (estimate: macro power as stated) | S4 |
| IR drop, top | at most 2.0% | 3.13% VDD, 3.17% VSS, worst at the slices' supply terminals (listed) | SOT2 |
| Sign-off, slice | SIGNOFF PASS in all four modes | SIGNOFF PASS, 29 checks | SO2 |
| Sign-off, top | SIGNOFF PASS in all four modes | SIGNOFF OPEN: 28 checks pass (setup +3.4 ps, hold +0.9 ps), ir listed | SOT2 |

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

- The top's static IR drop is 3.13% (VDD) and 3.17% (VSS) against 2.0%,
  worst at the slices' supply terminals. The top grid into the slices' M6
  pins needs more straps or bumps.
- Flat timing across the hierarchy misses mbist setup by 8.0 ps at SS
  inside the slices, where the slice's own sign-off passes by 28.4 ps, and
  shift and capture hold by 10.6 ps at FF on the RE inputs, which the top's
  sign-off passes. The causes are not shown.
- DRC is judged on sign-off's sample of windows (550 of 2,750 at the top, 52
  of 260 in the slice).
- The top's equivalence proof runs with the control rule off, so glitches
  on clocks and resets and the crossings are left to sign-off's crossings
  check.
- The slice and top came out at 39,859 and 29,413 cells against the 37,000
  and 25,000 planned; the plan gives the corrected sizes.
- The block of RTL that makes each module's assertions wait for the first
  reset is repeated in nine files.
- The top testbench has not been run in the four-state simulator since its
  last change; sign-off's gate-level runs of the top pass.
