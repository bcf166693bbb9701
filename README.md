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

**Release 1.3, whose layout is that of commit `22e5f56`, is signed off:
one `make signoff` run from a clean clone, with each level's run under the
release bars, gave SIGNOFF PASS for the partition (28 checks) and for the
top (31 checks, the recorded figures among them), and the project's own
checks passed (runs/release_1_3.rst).** Release 1.3 mends the AXI slave,
which took address, data and read beats in the first cycles of a core reset,
so that a write presented there reached the register bank in reset and was
answered but lost (design review finding 28, now closed): the slave now takes `core_rst_n` at the pin as well as
after the reset pipeline, and takes no beat while the bank is in reset. The
top is laid out anew from that RTL by its own flow; the partition did not
change.

Release 1.2 (layout of `4dbfdef`, runs/release_1_2.rst) mended two faults of
release 1.1 (a write whose address and data beats came in different cycles,
and a TDR capture just after a start or a core reset) and moved the
`DERR_LANES` register of ECO 1 into the RTL. Its top passed the whole
sign-off run with `--record`, whose figures runs/signoff.csv holds, but was
never run under the release bars; release 1.3 replaces it.

Release 1.1 (runs/release_1_1.rst) and release 1.0 (commit `1848930`,
runs/release_1_0.rst) were signed off under the release bars and handed
off. They build and run their sign-off at their own commits. ECO 1's
scripts, patches and configuration (doc/eco1.rst, `eco/`, `flow/eco1.mk`,
`flow/top_eco1_*.tcl`, `signoff/xru_top_eco1.toml`) stay in the tree outside
the build and CI, and run at `fb4b039`.

## Targets and results

The figures are of release 1.3's layout (commit `22e5f56`), from the
`make signoff` run listed in runs/release_1_3.rst, with excerpts in
runs/excerpts/release_1_3_*.txt. The partition's figures are those of every
release since 1.0, unchanged. Release 1.2's figures are set beside them in
runs/release_1_3.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition, core clock | 943 ps (1.06 GHz at SS), 28 ps setup and 8 ps hold uncertainty | setup +22.1 ps at SS, +112.4 at TT, +158.5 at FF; hold +14.0 at SS, +16.3 at TT, +2.2 at FF; func and shift alike | partition's run under the release bars, SIGNOFF PASS |
| Top, core and AXI clocks | 943 ps and 1,886 ps, same uncertainty, every mode | setup +32.0 ps at SS, +185.6 at TT, +221.0 at FF; hold +30.4 at SS, +24.3 at TT, +9.9 at FF (from `xchg_in[359]` to its port register); the same in func, shift and bist, and shift setup 4.33 ns (54 items) | top's run under the release bars, `slack` passes |
| Top, slew, capacitance and fanout | Liberty's limits (320 ps slew) | 0 pins over; worst slew 271.4 ps at SS on a scan-enable pin of an exchange port register (19 of 19 items) | top's run |
| Top, clock pins | slew at most 60 ps at TT, port registers near the mean arrival | 33.5 ps at worst of 5,092 pins; port registers within 21.2 ps of the mean (47.2 allowed) | top's run |
| Flat timing across the hierarchy | no negative slack | setup +31.8 ps at SS, hold +6.5 ps at FF (inside the partitions; +6.7 across their boundary, +7.4 at the top) | `make check-flat-timing` |
| Spread of clock arrival between the spine's ends | at most 60 ps at SS and FF | 47.4 ps at SS, 20.7 ps at FF | `make check-skew` |
| Port budgets | xchg 424/472 ps, tile 377 ps, AXI 755 ps, TCK 20 ns | in the constraints of every mode; sign-off's sdc and constrained checks pass at both levels | both runs |
| Send and receive throughput | 1 word per lane per cycle | 1.0000 and 1.0000 | testbench `+test=workload` (both runs) |
| Receive latency, pin to tile register | at most 6 cycles | 6 | testbench `+test=workload` |
| Partition utilization | 54% | 55.5% routed | `make check-utilization` |
| Channels between partitions | at most 10 um | 8.01 um | `make check-utilization` |
| SLVT share | at most 28% of cells | 0% at both levels | `make check-slvt` |
| Static IR drop, partition | 0.6% per rail at the virus load | VDD 0.21%, VSS 0.19%; 15.7 mW | partition's run |
| Static IR drop, top | 1.8% per rail at the virus load | VDD 1.63%, VSS 1.66% (11.4 and 11.6 mV, at the partitions' supply pins); 373.4 mW for the unit | top's run |
| Static IR drop of the unit | 3% per rail at 1.25 times the virus load | VDD 2.30%, VSS 2.30% | `make check-ir-hierarchy` on both runs |
| Memory BIST through TCK | passes on the final netlist | passes: the testbench's `bist` and `bist_fault` runs on the top's final netlist in sign-off's gatesim (24 of 24 items) | top's run |
| Scan | every flop on a chain | 50,842 flops on 16 unit chains, shifted with `core_clk` 100 ps behind `axi_clk` | `make check-scan-shift` |
| DRC | no marker beyond a stock block's | 0 judged markers at both levels (325 of 1,625 windows at the top, and 0 in each of two draws of 325 more with seeds 2 and 3); LVS clean (0 shorts, 0 of 75,961 nets open at the top) | both runs |
| Cells, partition | 22,000 (estimate) | 12,977 synthesized at `ALIGN_DEPTH` 12, 16,754 routed | partition's run |
| Cells, top | 16,000 (estimate) | 18,052 synthesized, 68,583 routed | top's run |
| Cells, unit | 192,000 (estimate) | 202,615 routed | both runs |
| Mutants and coverage | 85% and 70% caught; 90% lines and branches | 93% and 90% (partition), 100% and 100% (top, 30 of 30 and 20 of 20), nine planted faults caught (the release 1.2 slave, the two release 1.1 behaviours and six of `DERR_LANES`); 100% lines and branches at both levels | both runs |

The requirements count each SRAM at 4 mW, an estimate, taking its abstract
model to have no power. Its Liberty does carry pin power and leakage, about
3.2 mW at the virus load, and sign-off adds the 4 mW of its limits to that, so
each SRAM counts at about 7.2 mW in the power and IR-drop figures, and the
unit's 373.4 mW holds about 26 mW more than the requirements' count.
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
protocol model-checked in Murphi (`make model`), the RTL with the mends of
releases 1.2 and 1.3, the self-checking testbench with its reference model
and the tests of each mend (each failed on the RTL before it, and sign-off
plants the three earlier behaviours as faults that the bench catches),
constraints by mode for both levels, the flow of both levels to GDS with
scan chains and lock-up latches, one `make signoff` run from a clean clone
on the 1.3 layout with both levels under the release bars (SIGNOFF PASS) and
the project's own checks on it (scan shift through every chain, four-state
reset, flat timing, clock spread, utilization and channels, SLVT share, IR
drop across the hierarchy), two DRC draws with other seeds, `make handoff`
of the 1.3 views (every read-back check passes but the listed miss below),
every closed row of doc/design_review.rst, the reviews of the RTL changes of
releases 1.2 and 1.3 by reviewers who had no part in them, and releases 1.0
and 1.1 with their hand-offs.

Open:

- Hold at FF is +9.9 ps in sign-off, from `xchg_in[359]` to its port
  register, with the 8 ps hold uncertainty of the constraints inside it, and
  flat timing reads +6.5 ps inside the partitions. The routed hold stage
  keeps a 10 ps margin by the flow's own timing, which read the partitions'
  scan inputs up to 6 ps better than sign-off on the 1.2 layout.
- The hand-off SDC of releases 1.0 and 1.1 wrote each output budget with the
  reference register's early clock arrival for -max and its late one for
  -min, the opposite of how the timer counts a reference pin, so their
  output budgets are tighter than the ones signed off by the spread between
  the two (46 ps at TT on the 1.2 layout). The hand-offs since 1.2 write them
  as the timer counts them; the earlier hand-offs were not made again.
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

signoff/pending is empty: sign-off knows no miss on the 1.3 layout.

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
about two hours at 12 cores (116 minutes for release 1.3); run nothing else heavy beside it.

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
