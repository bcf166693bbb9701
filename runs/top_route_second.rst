Top, second pass to routing: scan, outline, grid and the last setup misses
==========================================================================

Runs ``top_route_scan`` to ``top_route_final``, commits ``fb42cf0`` to
``733a9eb``, on the partition of runs/part_route_second.rst.

The first routed top failed setup by 99 ps, shift-mode hold by 340 ps, the
scan-enable slew (3.8 ns), VDD drop (4.94%) and had no scan chains of its own.
This pass added the chains and fixed those, and each later run turned up the
next miss.

Scan and constraints
--------------------

The top's 5,011 flops on ``core_clk`` and ``axi_clk`` became SDFH in a stage
of their own (``flow/top_scan.tcl``) and are stitched after placement into 16
chains (plan, Scan). The shift-mode hold miss came from the synchronizers'
first stages: the scan flop's Liberty times D and SI whatever SE holds, so
``u_tdr.mask`` into ``u_start_sync.stage1`` stayed a timed path between the
shift clocks, with ``tck``'s 68 ps tree against ``core_clk``'s 440 ps. The
shift constraints now bound the TCK crossings as mission mode does, on the D
pins only, because bounding whole cells had also put a 943 ps limit on a
chain's first hop from ``scan_in``. The scan-enable tree was missing because
the timer neither estimates nor reports a net that case analysis holds
constant, so repair never saw its slew (3.8 ns). The scan controls are now
freed and their nets estimated again before electrical and hold repair.

A first order, with the top's chains ahead of the partitions, failed the
equivalence proofs on partition 0's 16 scan inputs, and chains that ended on
``axi_clk`` gave ``scan_out[15]`` half a core period. The chains now follow the
partitions and end on ``core_clk``.

Outline and grid
----------------

The unit is now 650 x 250 um, rounded up to the 50 um bump pitch. The M8 and
M9 pairs went from 12.5 and 25 um pitch to 6.25 um, and each bump feeds the M9
straps of its net under its 16 um pad at five points each.

=========  ========  =======
Rail       Before    After
=========  ========  =======
VDD drop   4.94%     1.80%
VSS drop   not read  1.71%
=========  ========  =======

(``signoff run --only ir`` on commit ``fb42cf0``; 1.8% is the top's share.)

Congestion and the last misses
------------------------------

The congestion map put nearly all of the overflow in one column of gcells at
the east fence's edge, where the 576 first trunk buffers of each band stood on
one spot. Standing them level with their registers took the overflow from
1,396 to 143 tracks. Fencing every repair buffer that stood inside the east
fence (2,329) and moving the east leaf clock buffers into it (1,628) both made
it worse again and were dropped. A 15 um gap between the last partition
column and the fence, where the outbound wires meet that column's own
exchange pins, kept it near 120.

The routed slews over the 320 ps limit (75 pins at sign-off) were wires of
200 to 310 um between setup repair's buffers, routed largely on M2 along the
crowded trunk bands, where the placement estimates had them under the limit.
Electrical repair on the global routes over the whole top overflowed the
spine (50,699 tracks), and a repair on the extracted routes with an
incremental detailed route left 3,231 route violations, so both were dropped.
What stayed is a targeted split on the global routes: a wire of 60 um or more
whose slew there reaches 45% of the limit gets one buffer halfway, with every
other cell locked (695 wires).

The broadcast path missed again by 25 ps. Each bit's register drives the
trunk through an inverter that the first placement had left in the spine
among the partition pins, so the bit ran out to it and back. The inverter now
joins the east fence at its register:

::

   before  u_xchg.xchg_broadcast[1013] to u_part4/xchg_in[1013]   -25.0 ps
   after   worst routed setup at SS                              +22.8 ps

The AXI writes into the core-side counters are half-period paths whose hold
(38 ps of inter-clock uncertainty) had been repaired twice, once behind the
tree and once on the global routes, with 13 hold buffers on one path. Hold is
now repaired with no margin behind the tree and 10 ps on the global routes,
and the broadcast inputs are held 25 ps early for repair, because the
two-corner repair session read their hold 22 ps better at FF than sign-off.
Repair keeps a 25 ps setup margin.

The last run left one path 5.9 ps short on the extracted routes, from a
broadcast register into partition 4. A scripted stage on the routed database
(``flow/top_eco.tcl``) swaps the RVT cells on paths within 5 ps of missing
setup at SS for their LVT twins, which share footprint and pins, so no cell
moves and no wire changes. It swapped that one register.

A whole sign-off run of that layout (commit ``2106ac7``) passed every check
up to DRC, slack and electrical included, and failed DRC on two
``V0.M1.AUX.3`` markers in cells ``_28906_`` (OAI21x1) and ``_30725_`` (OR2x2),
as the first routed top had. The router's short M1 wires over those cells'
pins met the cells' own V0 at another width. The router now starts at M2, as
the kit's stock flow does, and reaches the M1 pins by vias only. Splitting
long wires from 35% of the slew limit, with M2 as the lowest routing layer,
left no routed slew violation, and the Vt-swap stage's margin is now given in
the timer's units (it had acted only on negative slack).

=============================  ===========  ===========
Figure (flow, one corner)      First route  This pass
=============================  ===========  ===========
setup at SS                    -68.3 ps     +18.8 ps
hold at FF                     +10.4 ps     +6.9 ps
route violations               2            0
global-route overflow          1,095        128
cells                          71,679       72,574
outline                        627.75 x     650 x 250 um
                               247.32 um
=============================  ===========  ===========

Sign-off's clock check fails clock-pin slew at TT: 77.9 ps against 60 ps on
45 of 5,045 pins on the final layout (77.8 ps on 71 pins on ``2106ac7``), all
behind the leaves that also clock an SRAM. The tree
builder sizes each collar's leaf buffer for its registers (a ``BUFx4`` on
``clknet_leaf_15_core_clk``, 13 loads), and the flow then hangs the SRAM's
clock pin on that leaf, whose 25 fF doubles the load. The fix, not yet made,
is to give each SRAM clock pin a buffer of its own on the leaf's parent, or to
resize the leaf after the hook-up. Port registers sit within sign-off's window
around the mean arrival in every mode and corner.

The final layout (run ``top_route_final``, commit ``733a9eb``) was rebuilt
from a clean clone, with results equal to the working build's, and its whole
sign-off run is recorded in runs/signoff.csv and
runs/excerpts/xru_top_signoff.txt.
