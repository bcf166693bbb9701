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
SRAM pairs upright in the spine with the broadcast trunks beside them, and the
exchange port registers in the east fence.

**The design is not signed off.** The partition gives SIGNOFF PASS in the
release run, `make signoff` from a clean clone. The top's whole run of that
release run, on commit `03d5f22`, failed the crossing check: top scan chain 9
ended on a synchronizer's first stage (`u_start_sync.stage1[1]`), which then
drove `scan_out[9]`. Commit `0c389dc` moves every such flop away from a
chain's end and makes the floorplan check fail on one. Its whole run from a
clean clone is in progress, and the README will give its verdict. On
`03d5f22` the top's setup was +17.3 ps at SS and hold +4.5 ps at FF in every
mode, DRC and LVS passed, and power and IR drop are now taken over the
workload's sending window, the virus load (runs/top_closure.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 943 ps, setup at SS and hold at FF | setup +22.1 ps, hold +2.2 ps (sign-off, routed) | `make part-signoff`, runs/part_route_second.rst |
| Core clock, top | 943 ps, setup at SS and hold at FF, every mode | setup +1.5 ps (worst, `axi_araddr[11]` into the AXI read data register), hold +6.8 ps, in func, shift and bist at SS, TT and FF (sign-off, routed) | `make top-signoff`, runs/top_route_second.rst |
| Flat timing across the hierarchy | no negative slack | setup +19.7 ps at SS, hold +6.9 ps at FF | `make check-flat-timing` |
| Spread of clock arrival between the spine's ends | at most 60 ps at SS and FF | 39.3 ps at SS, 6.9 ps at FF | `make check-skew` |
| Send and receive throughput | 1 word per lane per cycle | 1.0000 and 1.0000 | bench `+test=workload` |
| Receive latency, pin to tile register | at most 6 cycles | 6 | bench `+test=workload` |
| Partition utilization | 54% | 55.5% routed | `make check-utilization` |
| Channels between partitions | at most 10 um | 8.01 um | `make check-utilization` |
| SLVT share | at most 28% of cells | 0% | `make check-slvt` |
| Static IR drop, partition | 0.6% of the 3% (at the virus load) | VDD 0.15%, VSS 0.18% | `make part-signoff` |
| Static IR drop, top | 1.8% of the 3% | VDD 1.58%, VSS 1.72% (runs/xru_top_ir_VDD.png, runs/xru_top_ir_VSS.png) | `make top-signoff`, `make ir-maps` |
| Memory BIST through TCK | passes on the final netlist | passes in sign-off's gate-level runs of the bench's `bist` and `bist_fault` runs on the top's synthesized and final netlists | `make top-signoff` (gatesim) |
| Scan | every flop on a chain, chains intact | 50,811 flops on 16 unit chains, shifted with `core_clk` 100 ps behind `axi_clk` | `make check-scan-shift` |
| Cells per partition | 22,000 (estimate) | 12,977 synthesized at `ALIGN_DEPTH` 12, 16,754 routed | `make part-synth`, `make part-final` |
| Cells at the top | 16,000 (estimate) | 17,806 synthesized, 72,574 routed | `make top-final` |
| Mutants and coverage | 85% and 70% caught; 90% lines and branches | 30 of 30 and 20 of 20; 100% and 100% | `make ci`, sign-off |

Figures come from commit `0ec4285` (the partition) and `733a9eb` (the
top) unless a row says otherwise. SRAM power is counted at 4 mW each in the
IR-drop figures, an estimate, because the SRAM's abstract model has no power,
and paths through the SRAMs rest on its typical-only timing view.

The partition comes out near 13,000 cells even with the alignment buffer at
its largest accepted depth, so the planned 22,000 cells per partition are
corrected to what the design needs rather than padded. The routed unit holds
206,606 cells against the requirement's estimate of 192,000, the top's
share being trunk repeaters, port buffers and hold buffers (plan, Measured
sizes).

## RTL freeze

The RTL is frozen at commit `357e585` (runs/rtl_freeze.rst). The unit's
outline at freeze is 650 x 250 um (162,500 um2) with partitions of 137.43 x
45.90 um. From here on an RTL change needs a reason from a report, a review
or a failing test, named in its commit.

## Closed and open

Closed: the specification (doc/interface.rst, doc/plan.rst), the replay
protocol model-checked in Murphi (`make model`), the whole RTL (frozen), the
self-checking testbench with its reference model (twelve runs, all passing,
catching 30 of 30 and 20 of 20 drawn mutants, with 100% line and branch
coverage), constraints by mode for both levels, the flow of both levels to
GDS with scan chains and lock-up latches, both netlists proved equal to the
RTL, the partition's sign-off, and the project's own checks (`make
own-checks`: scan shift through every chain, four-state reset, flat timing,
clock spread, utilization and channels, SLVT share), all passing on the
routed unit. All 18 rows of doc/design_review.rst are closed.

Open: the top's whole sign-off run on `0c389dc` (the chain-end fix), and with
it the release. The clock-pin slew of the earlier row is fixed in the tree
stage (runs/top_closure.rst). The hand-off (`make handoff`) waits for that
run.

## Using it

The checks that every landing must pass run with

    make ci

which runs `signoff run --only lock,design,bench` on both levels (with
mutants on the top, which holds every module), the partition's flow through
global placement with its floorplan and scan checks, equivalence of that
netlist with the RTL, and `signoff run --early` on both levels, and the top's
flow through placement with its floorplan and scan checks. `.ci/run` calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off command on each (one at a time) and then the project's own
checks. From a clean clone on this machine, the partition's flow took under a
minute, its sign-off 10 minutes and the top's flow 2 minutes. The top's whole sign-off took about two and a half hours beside other runs on this machine, an hour of it the timing audit of the three modes.
The top's sign-off needs about 11 GB of memory. `make handoff` gathers the
views that chip integration takes (GDS, LEF, Liberty for SS, TT and FF,
netlists, SPEF and the SDC of the three modes) in `build/handoff`, and `make
ir-maps` draws the top's IR-drop maps from the last sign-off run. `make model`
runs the Murphi models, and `make bench` the testbench alone.

The project needs the installed `signoff` command (only its SIGNOFF PASS
counts as signed off), the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, OpenROAD and KLayout for the pictures and the GDS merge,
Verilator, Rumur (for `make model`) and the synthesis, layout, simulation and
equivalence tools listed in tools/README.rst, which also says which tool runs
each step. Build products go to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `xru_pkg.sv` holds the sizes |
| tb/ | testbench, reference model, simulation models of the ICG cell and the SRAM |
| murphi/ | replay protocol models |
| constraints/ | SDC by level and mode |
| flow/ | one layout script per stage, make rules per level |
| tools/ | the tools' own scripts, make include and versions |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | sources and bench per level for sign-off |
| doc/ | specification, plan, design review, integration notes, test plan, own checks |
| checks/ | the project's own checks of targets that sign-off does not measure |
| runs/ | run table, run records, sign-off excerpts and pictures |
