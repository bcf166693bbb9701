ECO 1 run: DERR_LANES on the routed 1.0 top
============================================

ECO 1 adds the ``DERR_LANES`` register (doc/eco1.rst) to the routed top of
release 1.0 without moving any of its cells. The edit, the detailed route and
the final views take about five minutes in all, so the ideas below were
judged on full runs of the stage rather than on estimates. Figures named
"flow" come from the layout tool's own timing on the extracted routes (one
corner a session, as for 1.0), and the 1.0 column is the same report on the
1.0 top rebuilt from its frozen scripts.

First edit
----------

The first edit joined the new cones straight to the 1.0 nets that they read
and repaired the new cells and every net that the ECO touched on the global
routes. Electrical repair of the touched 1.0 nets inserted 1,689 buffers in
1,487 nets, most of them around the partitions' edges, so the 1.0 nets were
marked dont_touch for the repair. The routed top then read -23.1 ps at SS::

    Startpoint: g_event[6].u_event_port.uncorrectable[0]$_SDFF_PP0_
    Endpoint: u_regs.u_derr.lane_offset[9]$_DFF_P_      -23.1
    Startpoint: u_core_reset.rst_n_stage[1]$_DFF_P_
    Endpoint: u_regs.lane_en[7]$_SDFFE_PP1P_            -10.7

Both are 1.0 paths whose start flops' nets had gained far loads (the second
is 1.0's worst path, which the review had named), and two register nets that
dont_touch kept from repair reached 470 ps of slew at SS against 320.

Fix: each 1.0 net that gains loads now reaches them through a buffer of its
own placed beside its driver (924 buffers), so the 1.0 paths see one small
pin more and no long wire, and the new nets behind the buffers can be
repaired. The new flops were also placed at the flop that they join rather
than at the mean of their data pins, which had put them 66 to 78 um from
their clock leaf.

Second and third edits
----------------------

With the buffers, no pin was over the slew limit, and the routed top read
+5.4 ps at SS on a new path, ``u_regs.write_seen`` to
``u_regs.derr_lanes[1]``, behind six hold buffers that hold repair had put at
the flop's D pin for the paths from the ``axi_clk`` write registers. The
global routes had read that path 40 ps better. Hold repair now keeps the
setup margin of 50 ps as well, and the routed top read +16.4 ps at SS, on
1.0's own worst path.

=======================================  =============  =============
Figure (flow, routed)                    1.0            ECO 1
=======================================  =============  =============
cells (no fill or taps)                  68,009         69,427
cell area                                10,027.7 um2   10,142.2 um2
setup, SS                                +25.6 ps       +16.4 ps
hold, SS                                 +43.4 ps       +44.3 ps
setup, FF                                +244.3 ps      +244.2 ps
hold, FF                                 +12.4 ps       +12.4 ps
clock spread between spine ends, SS/FF   18.6 / 3.1 ps  18.7 / 3.0 ps
route check markers                      0              0
=======================================  =============  =============

On the global routes the whole top read setup +10.6 ps and hold +10.9 ps for
1.0, -35.8 and -32.3 ps after the edit, and +10.6 and +7.8 ps after the repair.
The AXI read path (to ``u_axi.axi_rdata``) read -35.8 ps before the repair,
from ``axi_araddr[9]`` through the new address decode, and +237.6 ps after
it. Hold repair left endpoints within its 20 ps margin but none below 0
(RSZ-0064 on the global routes; +12.4 ps at FF routed). The incremental
global routes left 105 tracks of overflow on 94 gcell edges around the
register file (1.0 had 84 tracks on its own global routes), all of which the
detailed router cleared in 20 seconds.

Sign-off runs
-------------

``make signoff`` ran from a clean clone of ``1f9bd2c`` with ``build`` a link
to an empty folder (``THREADS=8 PART_SIGNOFF_FLAGS=--release``). The partition
flow took 4 minutes and its ``--release`` run 12 minutes, with SIGNOFF PASS
(28 checks) and every figure equal to release 1.0's but the simulator's run
time. The 1.0 top then rebuilt from its frozen scripts, and its synthesized
netlist, routed and final databases, final DEF and netlist equal those of the
release 1.0 build byte for byte. The ECO's stages took 4 minutes.

The ECO'd top's whole run (``--record`` and ``--release`` together are
refused, since a release compares with the record) was started with
``make eco1-signoff THREADS=10 ECO1_SIGNOFF_FLAGS=--record`` and stopped after
63 minutes, once these had failed (runs/excerpts/eco1_first_signoff.txt)::

    FAIL  parasitics   0 of 3 items passed, 3589 s
            fail SS: 40 of 76775 loaded nets have no or partial parasitics
            (unrouted or open?): _02160_, clknet_leaf_56_core_clk, eco1_n00183,
            eco1_n00184, eco1_n00185 and 35 more
    ERROR power        0 of 1 items passed, 3790 s
            error run: the parasitics do not fit the layout (net
            u_regs.derr_lanes\[10\]$_SDFF_PP0_ not found)

The 40 nets are those on the pins of the sixteen new flops. The database
holds the brackets of 1.0's flop names escaped (``u_regs.irq_status\[0\]``),
as the netlist reader stored them, and the edit had created the new flops
with plain brackets, which reached the DEF in a form that sign-off's
extraction and power read as other names. The flow's routed figures are the
same before and after the fix. ``95196ab`` creates them escaped; the
layout is otherwise the same, and a ``--only parasitics`` run on it passed
(3 of 3). The other 13 checks that had finished in the first run passed,
``frozen`` among them (7 of 7 items; figures ``cells_added=1863
cells_removed=445 cells_resized=0 cells_moved=0 nets_rerouted=4795``).

The clone was then brought to ``95196ab`` and the same command run again;
make redid the ECO's stages alone. It gave SIGNOFF PASS in 174 minutes (31
checks passed; antenna not applicable, since the kit has no antenna rules;
rebuilt and record not applicable, the record being written by this run),
and ``make eco1-own-checks`` then passed (runs/excerpts/eco1_signoff.txt).
``[frozen]`` passed 7 of 7 items, with 445 removed cells and 16 new clock
sinks matched by its exceptions, and every goal held (1,863 cells added,
445 removed, 0 moved, 0 resized, 4,795 nets rerouted). The six faults of the
new register were caught. The draw of control mutants left one survivor in
the partition's control logic (19 of 20); the ``codec`` run of ``fb4b039``
catches it (doc/testbench.rst, Release 1.1), and the release run of
``fb4b039`` caught all 20, with every other figure equal to this run's
(runs/release_1_1.rst).

Before and after, from the whole runs (1.0: ``a42059b``, the layout of
release 1.0; ECO 1: ``95196ab``). Setup and hold are the worst of the func
and bist modes, which read the same; shift setup is over 4.4 ns in both.

=====================================  ============  ============
Figure                                 1.0           ECO 1
=====================================  ============  ============
cells placed (top)                     68,009        69,427
cells synthesized (top)                17,807        17,964
registers                              5,043         5,059
setup, SS                              +26.1 ps      +16.8 ps
setup, TT                              +205.0 ps     +205.5 ps
setup, FF                              +247.7 ps     +248.3 ps
hold, SS                               +43.4 ps      +44.2 ps
hold, TT                               +27.2 ps      +27.2 ps
hold, FF                               +8.5 ps       +9.2 ps
IR drop at the virus load, VDD         1.71%         1.71%
IR drop at the virus load, VSS         1.78%         1.78%
unit at 1.25 times the load, VDD/VSS   2.40/2.45%    2.40/2.45%
power of the unit                      370.7 mW      370.9 mW
clock pin slew at TT                   38.1 ps       38.1 ps
port registers from the mean, worst    24.3 ps       24.7 ps
flat timing, setup SS / hold FF        +26.0/+6.5    +16.7/+6.5
scan flops on the unit's chains        50,811        50,827
=====================================  ============  ============

The setup at SS lost 9.3 ps on 1.0's own worst path
(``u_core_reset.rst_n_stage[1]`` to ``u_regs.lane_en[7]``), which the
buffers on the 1.0 nets did not fully keep: the reset net's driver sees one
buffer pin more, and nets that the sweep left with a load fewer were rerouted.

The change
----------

=================================  =====================================
Item                               ECO 1
=================================  =====================================
gates of the new cones             550
new flops (SDFH)                   16, on ``clknet_leaf_56_core_clk``
buffers on 1.0 nets                924
repair cells                       373 (267 slew, 105 hold, 1 length)
cells added                        1,863
gates swept                        445
1.0 cells moved or resized         0
fill cells taken out, put back     50,342 out; 2,652,963 fill after
nets rerouted                      4,795
=================================  =====================================

The scan chain of ``u_regs.irq_status[0]`` now runs from
``g_event[3].u_event_port.conflict[1]`` through ``u_regs.derr_lanes[0]`` to
``[15]`` and on to ``u_regs.irq_status[0]``.

Layers. The ECO adds cells, so the base layers and M1 change under them, and
fill is redrawn around them. The rerouted nets changed wires or vias on every
signal layer (``make eco1-final`` writes ``build/xru_top_eco1/final/report/layers.txt``):

=====  ============  ======
Layer  Nets changed  Shapes
=====  ============  ======
M1     4,229         12,330
M2     4,589         51,056
M3     4,581         37,414
M4     3,342         19,595
M5     2,094         13,755
M6     1,262         5,278
M7     641           1,070
=====  ============  ======

The supply nets (M1 rails to M9 straps) are unchanged.

.. image:: xru_top_eco1.png

The register file's side of the spine (x 20 to 235 um, y 95 to 205 um):
1.0 cells grey, the ECO's new cells red, the sixteen new flops blue, and the
places of the swept gates as orange outlines. The SRAM pair ``u_ret0`` and
``u_ret4`` is the blank block in the lower middle.
