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

**Release 1.1 is commit `fb4b039`: signed off and handed off. It is the
signed-off release.** Release 1.1 is release 1.0 with ECO 1, which adds one
register, `DERR_LANES` at offset 0x028, as a scripted ECO on the routed 1.0
top (doc/eco1.rst, runs/eco1.rst): the RTL and testbench of 1.0 stay frozen,
the change is a patch in `eco/`, and every placed cell, pin and clock-tree
cell of 1.0 stays where it is. In a clean clone of `fb4b039`, on a copy of
the build folder in which a clean clone of `1f9bd2c` had built the
partition, the 1.0 top (byte for byte release 1.0's) and the ECO from
nothing (its ECO stages made again at `95196ab`), `make signoff`
ran each level's whole sign-off run with `--release` and gave SIGNOFF PASS
for the partition (28 checks) and for the ECO'd top (32 checks, `[frozen]`,
the goals and the faults of the new register among them), and the project's
own checks passed on the ECO'd layout, in 200 minutes; two more DRC draws of
the ECO'd top passed, and `make handoff` gathered the views of the ECO'd
layout and passed its read-back checks, with the listed miss of 1.0 in how
OpenSTA reads the activity file (runs/release_1_1.rst).

Release 1.0, commit `1848930`, was signed off and handed off the same way
(runs/release_1_0.rst); its top stays buildable byte for byte from its
frozen scripts, its sign-off stays runnable (`make top-signoff`) and its
views come from `make handoff HANDOFF_RELEASE=1.0`.

## Targets and results

The 1.0 column is of the layout of commit `a42059b`, from the whole runs of
its `make signoff` in a clean clone, unless its row names another run; the
release runs of commit `1848930`, on the same layout, gave every figure again
unchanged (runs/release_1_0.rst, runs/excerpts/). The 1.1 column is of the
release runs of commit `fb4b039` (the partition's and the ECO'd top's
`--release` runs and `make eco1-own-checks`; runs/release_1_1.rst,
runs/excerpts/release_1_1_*.txt). The partition's figures did not change. The
1.1 figures replace the 1.0 figures of the rows on the top and the unit: the
top's timing, clock pins, flat timing, the spine's clock spread, the top's IR
drop and power, scan, DRC and LVS, the top's and the unit's cells, and the
top's mutants; the unit's IR drop across the hierarchy is unchanged. The ECO'd
top's whole run of `95196ab` with `--record` had given the same figures,
save one survivor among the control mutants (runs/eco1.rst). "Same" means the
figure did not change.

| Target | Limit | 1.0 | 1.1 | Run |
|---|---|---|---|---|
| Partition, core clock | 943 ps (1.06 GHz at SS), 28 ps setup and 8 ps hold uncertainty | setup +22.1 ps at SS, +51.5 at TT, +66.4 at FF; hold +14.0 at SS, +16.3 at TT, +2.2 at FF; func and shift alike | same | partition whole run, SIGNOFF PASS |
| Top, core and AXI clocks | 943 ps and 1,886 ps, same uncertainty, every mode | setup +26.1 ps at SS, +205.0 at TT, +247.7 at FF; hold +43.4 at SS, +27.2 at TT, +8.5 at FF; the same in func and bist, and shift setup over 4.4 ns (54 items) | setup +16.8 ps at SS, +205.5 at TT, +248.3 at FF; hold +44.2 at SS, +27.2 at TT, +9.2 at FF; the same in func and bist, shift setup over 4.4 ns (54 items) | top whole run, SIGNOFF PASS |
| Top, slew, capacitance and fanout | Liberty's limits (320 ps slew) | 0 pins over; worst slew 250.2 ps at SS on a register-file scan-enable pin | 0 pins over (19 of 19 items) | top whole run |
| Top, clock pins | slew at most 60 ps at TT, port registers near the mean arrival | 38.1 ps at worst of 5,045 pins; port registers within 22.6 ps of the mean (47.2 allowed) | 38.1 ps at worst of 5,061 pins; port registers within 24.7 ps of the mean at worst over the corners (24.3 ps in 1.0, counted the same way) | top whole run |
| Flat timing across the hierarchy | no negative slack | setup +26.0 ps at SS, hold +6.5 ps at FF | setup +16.7 ps at SS, hold +6.5 ps at FF | `make check-flat-timing` |
| Spread of clock arrival between the spine's ends | at most 60 ps at SS and FF | 18.5 ps at SS, 3.8 ps at FF | 18.6 ps at SS, 3.7 ps at FF | `make check-skew` |
| Port budgets | xchg 424/472 ps, tile 377 ps, AXI 755 ps, TCK 20 ns | in the constraints of every mode; sign-off's sdc and constrained checks pass at both levels | same | whole runs |
| Send and receive throughput | 1 word per lane per cycle | 1.0000 and 1.0000 | same | testbench `+test=workload` (whole runs) |
| Receive latency, pin to tile register | at most 6 cycles | 6 | same | testbench `+test=workload` |
| Partition utilization | 54% | 55.5% routed | same | `make check-utilization` |
| Channels between partitions | at most 10 um | 8.01 um | same | `make check-utilization` |
| SLVT share | at most 28% of cells | 0% at both levels | same | `make check-slvt` |
| Static IR drop, partition | 0.6% per rail at the virus load | VDD 0.21%, VSS 0.19%; 15.7 mW | same | partition whole run |
| Static IR drop, top | 1.8% per rail at the virus load | VDD 1.71%, VSS 1.78%; 370.7 mW for the unit | VDD 1.71%, VSS 1.78% (runs/xru_top_ir_VDD.png, runs/xru_top_ir_VSS.png); 370.9 mW for the unit | top whole run |
| Static IR drop of the unit | 3% per rail at 1.25 times the virus load | VDD 2.40%, VSS 2.45% | same | `make check-ir-hierarchy` on both whole runs |
| Memory BIST through TCK | passes on the final netlist | passes: the testbench's `bist` and `bist_fault` runs on the top's final netlist in sign-off's gatesim (24 of 24 items) | same | top whole run |
| Scan | every flop on a chain | 50,811 flops on 16 unit chains, shifted with `core_clk` 100 ps behind `axi_clk` | 50,827 flops | `make check-scan-shift` |
| DRC | no marker beyond a stock block's | 0 judged markers at both levels; LVS clean (0 shorts, 0 of 75,387 nets open at the top) | 0 judged markers; LVS clean (0 shorts, 0 of 76,805 nets open) | whole runs; seeds 2 and 3 pass as well for each release, 325 of 1,625 windows a draw (runs/release_1_0.rst, runs/release_1_1.rst) |
| Cells, partition | 22,000 (estimate) | 12,977 synthesized at `ALIGN_DEPTH` 12, 16,754 routed | same | partition whole run |
| Cells, top | 16,000 (estimate) | 17,807 synthesized, 68,009 routed | 17,964 synthesized, 69,427 routed (1,863 added, 445 removed) | top whole run |
| Cells, unit | 192,000 (estimate) | 202,041 routed | 203,459 routed | both whole runs |
| Mutants and coverage | 85% and 70% caught; 90% lines and branches | 93% and 90% (partition), 100% lines and branches | top: 100% and 100% (30 of 30, 20 of 20), 100% lines and branches; six faults of the new register caught | whole runs |

The requirements count each SRAM at 4 mW, an estimate, taking its abstract
model to have no power. Its Liberty does carry pin power and leakage, about
3.2 mW at the virus load, and sign-off adds the 4 mW of its limits to that, so
each SRAM counts at about 7.2 mW in the power and IR-drop figures, and the
unit's 370.7 mW holds about 26 mW more than the requirements' count. Paths through
the SRAMs rest on its typical-only timing view, which the constraints derate
by 10% each way. Power and IR drop are taken over one phase's sending window
of the workload run, the virus load.

The partition comes out near 13,000 cells even with the alignment buffer at
its largest accepted depth, so the planned 22,000 cells per partition are
corrected to what the design needs rather than padded. Most of the top's
routed cells are the broadcast's repeaters, setup repair and hold buffers
(plan, Measured sizes).

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the replay
protocol model-checked in Murphi (`make model`), the RTL (frozen at
`357e585`), the self-checking testbench with its reference model, constraints
by mode for both levels, the flow of both levels to GDS with scan chains and
lock-up latches, sign-off of both levels from one clean `make signoff` with
the figures recorded in runs/signoff.csv, the project's own checks on the
final layout (scan shift through every chain, four-state reset, flat timing,
clock spread, utilization and channels, SLVT share, IR drop across the
hierarchy), every row of doc/design_review.rst, and release 1.0 with its
hand-off: `make signoff` under the release bars and `make handoff` from a clean
clone of `1848930`, with three DRC draws of the top passed on that layout.
Closed for release 1.1: the specification of `DERR_LANES`, the RTL and
bench patches (the bench caught 21 changes of the new register, six of which
stand as sign-off faults that CI plants, and a capture aimed at each
partition answers the one control mutant that the ECO'd top's first draw
left), the review of the ECO plan by a reviewer who had no part in it, the
scripted ECO on the routed 1.0 top with its own sign-off configuration
(`[frozen]`, goals, faults), the rebuild of the 1.0 top from its frozen
scripts, byte for byte, every row of the ECO 1 review, and release 1.1 with
its hand-off: `make signoff` under the release bars and `make handoff` in a
clean clone of `fb4b039`, with three DRC draws of the ECO'd top passed. The
flow extracts its parasitics with the same open extractor as sign-off; on the
final 1.0 layout its routed setup at SS reads +25.6 ps against sign-off's
+26.1 ps (runs/top_closure.rst), and on the ECO'd layout +16.4 ps against
+16.8 ps. The last electrical miss of 1.0, 43 scan-enable pins at 371.8 ps on
`0c389dc`, was fixed at its cause in the global-route stage.

Open:

- ECO 1 cost 9.3 ps of setup at SS on 1.0's own worst path
  (`u_core_reset.rst_n_stage[1]` to `u_regs.lane_en[7]`, +16.8 ps against
  +26.1 ps; runs/eco1.rst); it is met, with less margin than 1.0.
- One listed miss of the hand-off, in both releases: read with the timing
  views of the partitions and SRAMs, OpenSTA (3.1.0, and OpenROAD's timer
  alike) keeps 159,666 of the 1.1 unit activity file's 199,344 entries
  (1.0: 156,503 of 196,181), because its activity propagation passes no
  clock-to-output arc and it keeps a set activity only where that
  propagation arrives; the macros' outputs and the logic that only they
  drive lose theirs, and the unit's own cells then read low (about 157 mW in
  an OpenSTA session of 1.0's files, outside the checks). The file is
  complete (an entry for every pin and port), and with the handed-off power
  views (the same Liberty without timing groups) OpenSTA keeps every entry
  and gives the unit's own cells 187.39 mW against sign-off's 187.36 mW
  (1.0: 187.20 against 187.17). `make handoff` still runs the failing check
  and reports it.
- Each SRAM counts at about 7.2 mW rather than the requirements' 4 mW (see
  above): sign-off adds the limits' 4 mW to the power that the SRAM's
  abstract Liberty gives.
- Found by the 1.0 review and left for later work: the top adds 50,203 cells
  after synthesis (19,584 broadcast repeaters, 14,692 setup-repair cells and
  9,897 hold buffers), whose own power is about half of the unit's, and the
  partition's hold at FF is +2.2 ps.

signoff/pending is empty: no check is known to fail on either release.

## Rebuilding

The checks that every landing must pass run with

    make ci

which runs `signoff run --only lock,design,bench` on both levels and on the
ECO'd top, with mutants and the faults of the new register on the ECO'd top
(the 1.0 top's RTL and bench are frozen, and the ECO's patched copy holds
every module), the partition's flow through global placement with its
floorplan and scan checks, equivalence of that netlist with the RTL,
`signoff run --early` on both levels, and the top's flow through placement
with its floorplan and scan checks. `.ci/run` calls it (about 18 minutes).

`make signoff` rebuilds from a clean checkout the partition, the 1.0 top and
ECO 1 on it (`make eco1-final`: the patched copy, its synthesis, the edit
with global routes and repair, detailed route, fill and GDS), runs the whole
sign-off command on the partition and then on the ECO'd top, and then the
project's own checks on the ECO'd layout (`make eco1-own-checks`).
`PART_SIGNOFF_FLAGS=--release` and `ECO1_SIGNOFF_FLAGS=--release` make those
runs release runs, and `ECO1_SIGNOFF_FLAGS=--record` writes the ECO'd top's
figures to runs/signoff.csv. The 1.0 top stays buildable and its sign-off
runnable: `make top-final`, `make top-signoff` and `make own-checks`. `make
handoff` gathers the views that chip integration takes in `build/handoff`
from the ECO'd layout and the runs (`HANDOFF_RELEASE=1.0` for 1.0's), checks
each by reading it back, and lists them in `build/handoff/manifest.rst`
(doc/integration.rst). `make ir-maps` draws the top's IR-drop maps from the
last sign-off run, `make top-cell-kinds` counts the top's added cells by
kind, `make model` runs the Murphi models, `make bench` the 1.0 testbench and
`make eco1-bench` the patched one. Build products go to `build/`. A stage
is redone when the content of its inputs changes (sums kept beside its
products in `build/`), not when a checkout gives its scripts new dates, so a
fresh clone on a built folder rebuilds nothing. The top's
whole sign-off needs about 20 GB of memory and two to three hours; run
nothing else heavy beside it.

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
| eco/ | ECO 1's patches to the RTL and to the testbench |
| murphi/ | replay protocol models |
| constraints/ | SDC by level and mode |
| flow/ | one layout script per stage, shared scripts of both levels, make rules per level, hand-off scripts |
| tools/ | the tools' own scripts, make include and versions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | sources and bench per level for sign-off |
| doc/ | specification, plan, design review, integration notes, test plan, own checks |
| checks/ | the project's own checks of targets that sign-off does not measure |
| tests/cases/ | inputs on which the project's own checks were seen to fail, and the faults of ECO 1's register |
| runs/ | run table, run records, sign-off excerpts and pictures |
