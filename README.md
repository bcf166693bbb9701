# Ocarina-XRU

Ocarina-XRU is the exchange check-and-replay unit of a bulk-synchronous AI
training processor. It sits between sixteen compute tiles and the chip's
exchange, sends each tile word as a SEC-DED (72,64) codeword, delivers
received words to the tiles at their scheduled cycle with single errors
corrected and double errors flagged, and keeps a copy of every word sent in
the current exchange phase, so that a phase in which any receiver on the chip
saw a double error can be repeated exactly. It is built in ASAP7 for 943 ps
(1.06 GHz at SS, 0.63 V, 100 C) as eight hardened copies of one partition,
`xru_part`, under a top, `xru_top`, that holds eight 256 x 128 SRAMs, the
replay sequencer, an AXI4-Lite register file and memory BIST started through
TCK.

![xru_top after routing](runs/xru_top_routed.png)

The routed unit (650 x 250 um): two rows of four hardened partitions, the
lower row mirrored so that every partition's south edge faces the spine, the
SRAM pairs upright in the spine with the broadcast trunks in the bands beside
them, and the exchange port registers in the east fence.

**Release 1.2, whose layout is that of commit `4dbfdef`, is signed off:
the top's whole sign-off run gave SIGNOFF PASS (30 checks) and the
partition's run under the release bars SIGNOFF PASS (28 checks). The top's
run under the release bars has not been made yet; release 1.1, commit
`fb4b039`, is the last release signed off under those bars and handed off.**
Release 1.2 mends two faults of release 1.1 in the RTL: an AXI
write whose address and data beats came in different cycles was lost and its
master hung, and a TDR capture just after a start or a core reset could read
DONE 1 with FAIL 0 after a failed test. The `DERR_LANES` register that ECO 1
added to release 1.1 is now in the RTL, and the top is laid out anew from it
by the top's own flow (runs/release_1_2.rst). The partition did not change.
The top's first layout (`14650fc`) missed the static IR-drop limit on VSS
(1.85% against 1.8%); with its M5 straps at 2.7 um pitch, as in the
partition, the layout of `4dbfdef` reads 1.62% on VDD and 1.65% on VSS. On
that layout the top's whole run (with `--record`, which wrote its figures to
runs/signoff.csv) passed every check, two DRC draws with other seeds passed,
and the project's own checks passed. signoff/pending is empty.

Release 1.1 (runs/release_1_1.rst) and release 1.0 (commit `1848930`,
runs/release_1_0.rst) were signed off under the release bars and handed
off. They build and run their sign-off at their own commits. ECO 1's
scripts, patches and configuration (doc/eco1.rst, `eco/`, `flow/eco1.mk`,
`flow/top_eco1_*.tcl`, `signoff/xru_top_eco1.toml`) stay in the tree outside
the build and CI, and run at `fb4b039`.

## Targets and results

The figures are of release 1.2's layout (commit `4dbfdef`), from the whole
sign-off runs and `make own-checks` listed in runs/release_1_2.rst (Sign-off
of the layout of 4dbfdef), with excerpts in runs/excerpts/release_1_2_*.txt. The partition's figures are
those of releases 1.0 and 1.1, unchanged. Release 1.1's figures are in
runs/release_1_1.rst, and the two are set side by side in
runs/release_1_2.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition, core clock | 943 ps (1.06 GHz at SS), 28 ps setup and 8 ps hold uncertainty | setup +22.1 ps at SS, +51.5 at TT, +66.4 at FF; hold +14.0 at SS, +16.3 at TT, +2.2 at FF; func and shift alike | partition whole run, SIGNOFF PASS |
| Top, core and AXI clocks | 943 ps and 1,886 ps, same uncertainty, every mode | setup +38.1 ps at SS, +207.0 at TT, +239.1 at FF; hold +37.5 at SS, +19.9 at TT, +6.2 at FF (from `scan_in[2]` into `u_part0`); the same in func, shift and bist, and shift setup 4.35 ns (54 items) | top whole run, `slack` passes |
| Top, slew, capacitance and fanout | Liberty's limits (320 ps slew) | 0 pins over; worst slew 269.4 ps at SS on a scan-enable pin of an event port (19 of 19 items) | top whole run |
| Top, clock pins | slew at most 60 ps at TT, port registers near the mean arrival | 35.1 ps at worst of 5,092 pins; port registers within 20.3 ps of the mean (47.2 allowed) | top whole run |
| Flat timing across the hierarchy | no negative slack | setup +37.9 ps at SS, hold +0.2 ps at FF (`scan_in[2]` into `u_part0`) | `make check-flat-timing` |
| Spread of clock arrival between the spine's ends | at most 60 ps at SS and FF | 35.7 ps at SS, 8.0 ps at FF | `make check-skew` |
| Port budgets | xchg 424/472 ps, tile 377 ps, AXI 755 ps, TCK 20 ns | in the constraints of every mode; sign-off's sdc and constrained checks pass at both levels | whole runs |
| Send and receive throughput | 1 word per lane per cycle | 1.0000 and 1.0000 | testbench `+test=workload` (whole runs) |
| Receive latency, pin to tile register | at most 6 cycles | 6 | testbench `+test=workload` |
| Partition utilization | 54% | 55.5% routed | `make check-utilization` |
| Channels between partitions | at most 10 um | 8.01 um | `make check-utilization` |
| SLVT share | at most 28% of cells | 0% at both levels | `make check-slvt` |
| Static IR drop, partition | 0.6% per rail at the virus load | VDD 0.21%, VSS 0.19%; 15.7 mW | partition whole run |
| Static IR drop, top | 1.8% per rail at the virus load | VDD 1.62%, VSS 1.65% (11.3 and 11.6 mV, at the partitions' supply pins); 372.5 mW for the unit | top whole run |
| Static IR drop of the unit | 3% per rail at 1.25 times the virus load | VDD 2.29%, VSS 2.30% | `make check-ir-hierarchy` on both whole runs |
| Memory BIST through TCK | passes on the final netlist | passes: the testbench's `bist` and `bist_fault` runs on the top's final netlist in sign-off's gatesim (24 of 24 items) | top whole run |
| Scan | every flop on a chain | 50,842 flops on 16 unit chains, shifted with `core_clk` 100 ps behind `axi_clk` | `make check-scan-shift` |
| DRC | no marker beyond a stock block's | 0 judged markers at both levels (325 of 1,625 windows at the top, and 0 in each of two draws of 325 more with seeds 2 and 3); LVS clean (0 shorts, 0 of 75,343 nets open at the top) | whole runs |
| Cells, partition | 22,000 (estimate) | 12,977 synthesized at `ALIGN_DEPTH` 12, 16,754 routed | partition whole run |
| Cells, top | 16,000 (estimate) | 18,062 synthesized, 67,965 routed | top whole run |
| Cells, unit | 192,000 (estimate) | 201,997 routed | both whole runs |
| Mutants and coverage | 85% and 70% caught; 90% lines and branches | 93% and 90% (partition), 100% and 100% (top, 30 of 30 and 20 of 20), eight planted faults caught (the two release 1.1 behaviours and six of `DERR_LANES`); 100% lines and branches at both levels | whole runs |

The requirements count each SRAM at 4 mW, an estimate, taking its abstract
model to have no power. Its Liberty does carry pin power and leakage, about
3.2 mW at the virus load, and sign-off adds the 4 mW of its limits to that, so
each SRAM counts at about 7.2 mW in the power and IR-drop figures, and the
unit's 372.5 mW holds about 26 mW more than the requirements' count.
Paths through the SRAMs rest on its typical-only timing view, which the
constraints derate by 10% each way. Power and IR drop are taken over one
phase's sending window of the workload run, the virus load.

The partition comes out near 13,000 cells even with the alignment buffer at
its largest accepted depth, so the planned 22,000 cells per partition are
corrected to what the design needs rather than padded. Most of the top's
routed cells are the broadcast's repeaters, setup repair and hold buffers
(plan, Measured sizes).

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the replay
protocol model-checked in Murphi (`make model`), the RTL with the two mends
of release 1.2, the self-checking testbench with its reference model and the
tests of both mends (each failed on the release 1.1 RTL, and sign-off plants
both 1.1 behaviours as faults that the bench catches), constraints by mode
for both levels, the flow of both levels to GDS with scan chains and lock-up
latches, the partition's release run and the top's whole sign-off run on the
1.2 layout (SIGNOFF PASS), with the figures recorded in runs/signoff.csv,
two DRC draws with other seeds, the project's own checks on that layout
(scan shift through every chain, four-state reset, flat timing, clock
spread, utilization and channels, SLVT share, IR drop across the hierarchy),
`make handoff` of the 1.2 views (every read-back check passes but the listed
miss below), every closed row of doc/design_review.rst, the review of
release 1.2's RTL changes by a reviewer who had no part in them, and
releases 1.0 and 1.1 with their hand-offs.

Open:

- The top's run under the release bars (`TOP_SIGNOFF_FLAGS=--release`) on
  the 1.2 layout has not been made. It compares the figures that the whole
  run recorded and needs about three hours.
- Hold at FF is thinner than on the first 1.2 layout: +6.2 ps in sign-off
  (was +9.8), on `scan_in[2]` into the scan input of `u_part0`, a partition
  input that the top's routed hold stage does not buffer, and +0.2 ps on that
  path in the project's flat timing (runs/release_1_2.rst).
- The hand-off SDC of releases 1.0 and 1.1 wrote each output budget with the
  reference register's early clock arrival for -max and its late one for
  -min, the opposite of how the timer counts a reference pin, so their
  output budgets are tighter than the ones signed off by the spread between
  the two (46 ps at TT on the 1.2 layout). The 1.2 hand-off writes them as
  the timer counts them; the earlier hand-offs were not made again.
- Found by the 1.2 review (doc/design_review.rst, finding 28), since release
  1.0: a write whose beats are taken at the edge that ends cycle `f+2` of a
  core reset reaches the register bank in reset and is answered but lost. The
  specification allows it, and the requirements say that no port accepts a
  transfer while the logic behind it is in reset.
- One listed miss of the hand-off, in every release: read with the timing
  views of the partitions and SRAMs, OpenSTA keeps only about 80% of the
  unit's activity entries (159,666 of 199,344 for 1.1), because its activity
  propagation passes no clock-to-output arc; with the handed-off power views
  it keeps every entry and matches sign-off's power (runs/release_1_1.rst).
- Each SRAM counts at about 7.2 mW rather than the requirements' 4 mW (see
  above).
- Found by the 1.0 review and left for later work: the top adds about 50,000
  cells after synthesis (broadcast repeaters, setup repair and hold buffers),
  whose own power is about half of the unit's, and the partition's hold at FF
  is +2.2 ps.

signoff/pending is empty: sign-off knows no miss on the 1.2 layout.

## Rebuilding

The checks that every landing must pass run with

    make ci

which runs `signoff run --only lock,design,bench` on both levels, with the
mutants and faults of the top, the partition's flow through global placement
with its floorplan and scan checks, equivalence of that netlist with the RTL,
`signoff run --early` on both levels, and the top's flow through placement
with its floorplan and scan checks. `.ci/run` calls it (about 20 minutes).

`make signoff` rebuilds both levels from a clean checkout, runs the whole
sign-off command on the partition and then on the top, and then the
project's own checks on the final layout (`make own-checks`).
`PART_SIGNOFF_FLAGS=--release` and `TOP_SIGNOFF_FLAGS=--release` make those
runs release runs, and `TOP_SIGNOFF_FLAGS=--record` writes the top's figures
to runs/signoff.csv. `make handoff` gathers the views that chip integration
takes in `build/handoff` from the layouts and the runs, checks each by
reading it back, and lists them in `build/handoff/manifest.rst`
(doc/integration.rst). `make ir-maps` draws the top's IR-drop maps from the
last sign-off run, `make top-cell-kinds` counts the top's added cells by
kind, `make model` runs the Murphi models and `make bench` the testbench.
Build products go to `build/`. A stage is redone when the content of its
inputs changes (sums kept beside its products in `build/`), not when a
checkout gives its scripts new dates, so a fresh clone on a built folder
rebuilds nothing. The top's whole sign-off needs about 20 GB of memory and
about three hours; run nothing else heavy beside it.

The project needs the installed `signoff` command (only its SIGNOFF PASS
counts as signed off), the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD (extraction and pictures), OpenSTA (the hand-off
checks), KLayout (GDS merge), Verilator, Rumur (for `make model`) and the
synthesis, layout, simulation and equivalence tools listed in
tools/README.rst, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `xru_pkg.sv` holds the sizes |
| tb/ | testbench, reference model, simulation models of the ICG cell and the SRAM |
| eco/ | ECO 1's patches to the release 1.0 RTL and testbench (release 1.1, outside the build) |
| murphi/ | replay protocol models |
| constraints/ | SDC by level and mode |
| flow/ | one layout script per stage, shared scripts of both levels, make rules per level, hand-off scripts |
| tools/ | the tools' own scripts, make include and versions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | sources and bench per level for sign-off |
| doc/ | specification, plan, design review, integration notes, test plan, own checks |
| checks/ | the project's own checks of targets that sign-off does not measure |
| tests/cases/ | inputs on which the project's own checks were seen to fail, and the faults that sign-off plants |
| runs/ | run table, run records, sign-off excerpts and pictures |
