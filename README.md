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

The design is **not signed off**. Both levels are placed, the slice is
routed to GDS with no router marker, and every level's full-size RTL passes
its testbench. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.rst` gives
the commit of each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 677.9 ps at SS | slice routed: setup WNS PLACEHOLDER | PLACEHOLDER |
| RE rate, one cell | at least 4,400 M RE/s | 4,424.8 (slice bench), 4,425 (top bench) | S2 |
| REs per lane per cycle | at least 0.98 | 1.000 | S2 |
| Slice cells | 37,000 planned | PLACEHOLDER | PLACEHOLDER |
| Top cells | 25,000 planned | PLACEHOLDER | PLACEHOLDER |
| Slice utilization at floorplan | 63% | PLACEHOLDER | PLACEHOLDER |
| Slice outline | about 1:1.6 | PLACEHOLDER | PLACEHOLDER |
| Top channels | at most 12 um | PLACEHOLDER | PLACEHOLDER |
| Insertion delay, slice | at most 380 ps | PLACEHOLDER | PLACEHOLDER |
| Skew, slice | at most 60 ps | PLACEHOLDER | PLACEHOLDER |
| Insertion and skew, top | 646 ps (765 ps divided), 120 ps | not built yet | |
| SLVT share | at most 32% of cells | PLACEHOLDER | PLACEHOLDER |
| Hold buffers | under 7% of cell area | PLACEHOLDER | PLACEHOLDER |
| Scan chains | balanced within 1% | slice 0.09%, top 0.01% | S3, T1 |
| IR drop | 0.4% slice, 2.0% top | not measured by sign-off yet | |
| Sign-off, all four modes | SIGNOFF PASS at every level | not run whole yet | |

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

PLACEHOLDER
