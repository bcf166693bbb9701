Top closure: clock-pin slew, parasitics and the worst paths
===========================================================

Runs ``top_closure_tree`` to ``top_closure_lines5``, commits ``600336e`` to
``03d5f22``, on the partition of runs/part_route_second.rst (its layout is
unchanged; its timing views are now written from the new parasitics).

The whole sign-off of 733a9eb failed one check, the clock-pin slew at TT
(77.9 ps against 60 ps on 45 pins), and passed setup by 1.5 ps. This pass
fixed the slew, found why the flow read 17 ps better than sign-off, and
cleared the paths that the corrected figures then showed.

Clock-pin slew
--------------

The 45 pins sat behind two kinds of leaf. Collar 0's leaf buffer (BUFx4) was
sized by the tree for its 13 registers, and the flow then hung the SRAM's
25 fF clock pin on it. The east end's leaf buffers (BUFx16f, 38 registers
each) stood outside the east fence, because the tree's buffers join no fence,
about 30 um west of their registers, and their wires reached 66 ps.

Each SRAM now gets a clock buffer of its own beside its pin, fed from the net
that feeds its collar's leaf, and takes the size of the tree's buffers that
puts its arrival nearest the mean of its collar's registers at SS. Leaf
buffers whose registers all stand in one fence join that fence.

============================  ==========  =========
Clock pins at TT              733a9eb     4a514c7
============================  ==========  =========
worst slew                    78.6 ps     43.3 ps
pins over 60 ps               47          0
SRAM clock pins, worst        61.0 ps     26.1 ps
SRAM against collar, SS       +3 to +43   -3 to +11
============================  ==========  =========

(Slews from a probe with the TT Liberty on the extracted layout; it read
78.6 ps and 47 pins where sign-off read 77.9 ps and 45. Arrivals from
``build/xru_top/cts/sram_clocks.txt``.)

Flow against sign-off
---------------------

On the layout of 733a9eb the flow's final timing read +18.8 ps at SS and
sign-off +1.5 ps. The worst endpoints were not the same path. The flow's was
``u_xchg.xchg_broadcast[1098]`` (sign-off +35.7 ps there) and sign-off's was
the broadcast into ``u_part0/xchg_in[290]`` (flow +21.4 ps there). The AXI
read path ``axi_araddr[11]`` to ``u_axi.axi_rdata[19]``, which the earlier
notes named, read +51.7 ps in the flow and +70.0 ps in sign-off.

The constraints, derates, the partition's views and the SRAM's 10% derate are
the same files in both, so the candidates were the parasitics and the port
references. Timing the flow's layout in the flow's own timer with sign-off's
parasitics (``build/signoff/base_timing/parasitics/SS.spef``, a ``--only
slack,clocks`` run) answers both:

============================================  =============  ============  ==============
100 worst endpoints of sign-off, func         flow's own     sign-off's    sign-off
(flow minus sign-off, ps)                     parasitics     parasitics
============================================  =============  ============  ==============
SS setup, mean                                -4.3           -2.5
SS setup, range                               -18.3 to 24.8  -12.6 to 0.1
FF hold, mean                                 0.5            0.0
FF hold, range                                -1.2 to 1.7    -0.1 to 0.1
worst SS endpoint, ``u_part0/xchg_in[290]``   21.4           1.2           1.5
============================================  =============  ============  ==============

The layout tool's own extraction is the cause of the gap. With the same rules
file it gives other wire segments and capacitances than the open extractor
that sign-off runs, and it is optimistic on the long spine wires. The rest,
up to 12.5 ps, is on the exchange inputs only. The flow's timer takes the
mean-arrival reference register for the port budgets itself, and it falls
12.5 ps later at SS than sign-off's, so those input paths read worse in the
flow. That is pessimistic and was left.

The flow now extracts with the open extractor (``flow/extract.tcl``) from the
final DEF of each level and from the top's routed DEF ahead of the Vt swaps.
On 733a9eb its parasitics equal sign-off's line for line, apart from the
header. The repair margins then had to grow, because the global routes read
the spine's longest wires up to 90 ps faster than the extracted routes.

On the layout of 03d5f22, the first whole run after the change, the flow's
final timing and sign-off's agree within the 5 ps that repair must be able to
aim at:

=================  =========  ========
Figure             Flow       Sign-off
=================  =========  ========
setup at SS        +17.3 ps   +17.3 ps
hold at FF         +0.3 ps    +4.5 ps
=================  =========  ========

(Sign-off in every mode; the flow times the functional mode. Both worst
hold endpoints are the broadcast input ``xchg_in[284]`` into its register,
and the 4.2 ps between them is the port reference, which the flow's timer
takes from another register than sign-off's.)

Worst paths
-----------

Sign-off's worst path on 733a9eb went from the east-end register of bit 290
through nine trunk buffers (600 um, about 640 ps) to the drop buffer, and
then over 134 um of wire to the lower partition's pin, 65 ps with a 198 ps
edge. The trunk of that bit runs in the upper band, so the lower row's drop
crossed the SRAM pairs. The partition's input setup time follows the edge
(34 ps of margin at a 198 ps edge against 64 ps at a sharp one). The far
row's drop buffer now stands at its pin, and the trunk buffer drives the
long wire. No broadcast path is among the 40 worst endpoints since.

With the true parasitics three more classes showed. Every collar's fail bit
and the gates ahead of it were placed at the west end beside the TDR, 560 um
from the comparator, and the compare path missed by 74.7 ps. The fail bits
and their input gates now go back to their collars after placement, since
the TDR's capture has a whole core period without clock latency. The
outbound wires from the west partitions to the east end came out of repair
as chains of RVT BUFx4 that missed by 69 ps on the extracted routes; with a
setup margin of 50 ps they are repaired in LVT. The register file's event
counters (a 24-level carry chain) stay between +8 and +30 ps.

========================  =========  ========  ======  =======  ========
Run                       Commit     Setup SS  TNS     Hold FF  Cells
========================  =========  ========  ======  =======  ========
top_route_final           733a9eb    +18.8*    0       +6.9     72,574
top_closure_tree          600336e    +22.1*    0       +8.7     71,972
top_closure_extract       uncommit.  -74.7     -74.7   +1.3     65,726
top_closure_margins       4a514c7    +21.0     0       +2.7     70,582
top_closure_lines3        e6b215c    +34.6     0       +9.7     69,316
top_closure_lines5        03d5f22    +17.3     0       +0.3     65,458
========================  =========  ========  ======  =======  ========

(* the layout tool's own parasitics; the other rows are on the open
extractor's. top_closure_extract had the drop and fail-bit moves but the old
margins, and needed 710 Vt swaps on the routed database to reach +17.3 ps.
top_closure_margins reads +6.9 ps before its 26 swaps, top_closure_lines3
-36.6 ps before 374 and top_closure_lines5 -51.0 ps before 238. The lines
belong to the next section.)

Added cells and hold buffers
----------------------------

Most hold buffers sat on the 1,152 broadcast inputs (7,539, 6.5 a bit). The
routed tree does not skew the east end (its mean arrival lies 2 ps from the
unit's at FF), but the global routes read the east end's clock about 45 ps
late, and the repair there added buffers for that, on top of a 25 ps input
allowance that an earlier comparison had called for. With the true
parasitics that allowance was wrong the other way (the routed inputs had
62 ps of hold left), so it was removed, and the global-route repair leaves
those inputs to the tree stage. They now keep 3.4 buffers a bit and 11.2 ps
of hold at least. The plan's Measured sizes has the table by kind.

IR drop at the virus load
-------------------------

Neither sign-off configuration named the workload's window, so power and IR
drop had been averaged over the whole workload run, reset and barriers
included. Both now take the sending window that the run prints
(``window_start_ns`` to ``window_end_ns``, 668.6 to 901.6 ns), the virus load
that the plan states. The partition's power went from 12.1 mW to 15.7 mW and
its drop to 0.21% (VDD) and 0.19% (VSS), against its 0.6%.

At the top the broadcast's trunk, relay and drop buffers take 125 to 128 mW
of the top cells' 214 to 218 mW in the window, because every broadcast bit
switches on every cycle of the virus load. The worst drop sat on them, on the
one line of each band where the trunks of 576 bits stood about ten rows
deep. The maps showed two lines along the spine, one in each band. The runs
below are ``signoff run --only power,ir`` in the window. Those without the
partitions' power count each partition at 0 mW, because a partial run has no
partition run to take it from. The last column gives each partition its
15.7 mW through ``macro_mw``, as the whole run does.

=====================================  ==========  ==========  ==============
Layout (top's share is 1.8%)           VDD         VSS         VDD, with
                                                               partitions
=====================================  ==========  ==========  ==============
one trunk line a band, 4a514c7         2.30%       2.44%
three lines, 2 um M8 and M9, e6b215c   1.74%       1.80%       1.81%
five lines, 2 um M8 and M9, 03d5f22    1.55%       1.69%
=====================================  ==========  ==========  ==============

The worst cells are still broadcast buffers: ``_09103__trunk3`` at the east
column's trunk line with three lines, and with five lines ``_09865__trunk1``
(VDD) and the east fence's first trunk buffer ``_09257__trunk_east`` (VSS).
Eight lines over most of the band crowded the spine, and the top then needed
13,415 more electrical repair buffers and missed setup and hold, so it was
dropped before its drop was measured.

Scan-enable slew
----------------

Run ``top_scan_slew``, commit ``a42059b``. On the layout of ``0c389dc``
sign-off's electrical check failed 43 pins at 371.8 ps against 320 ps at SS:
the scan-enable pins of 36 register-file counter flops and five buffers of the
scan-enable tree, all on one net driven by ``rebuffer5216``, a BUFx2 that setup
repair had put in after placement (the placement DEF marks it as a timing
repair's). Setup repair runs with ``scan_en`` and ``scan_mode`` held by case
analysis, and with them held the timer gives their nets no slew, so nothing
after it saw the net. A probe on that layout read 374.7 ps on the placement
estimate and 371.6 ps on the extracted routes, so the estimate was not the
cause.

The global-route stage now walks the two trees from their ports through
buffers and inverters after its last timing repair, while the scan controls
are still free, and steps each driver whose pins read over 288 ps (the limit
less the 10% slew margin) up the buffer sizes, keeping its Vt. On the new
layout it upsized three drivers: ``rebuffer5216`` to BUFx3 (384.3 ps on the
global routes before), and ``rebuffer25908``, a long net, from BUFx8 to
BUFx16f, where the global routes still read 323.9 ps.

============================  ============  ============
Figure                        0c389dc       a42059b
============================  ============  ============
pins over 320 ps at SS        43            0
pins over 288 ps at SS        43            0
electrical (sign-off)         FAIL          PASS, 19 of 19
setup at SS (sign-off)        +20.6 ps      +26.1 ps
hold at FF (sign-off)         +6.7 ps       +8.5 ps
clocks (sign-off)             not finished  PASS, 33 of 33
IR drop VDD / VSS             1.70 / 1.77%  1.71 / 1.78%
power of the unit             370.8 mW      370.7 mW
routed top cells              68,113        68,009
Vt swaps on the routes        44            34
============================  ============  ============

(Pins over the limits from a probe with the SS Liberty on each layout's
extracted routes, scan controls free. The sign-off figures of ``a42059b`` are
from ``signoff run --only slack,electrical,clocks`` and ``--only power,ir``
(with each partition at its 15.7 mW) on a build from the same commit whose
DEF equals the release run's byte for byte.)

What was not run
----------------

On the layouts of ``4a514c7`` to ``03d5f22``, ``signoff run --only
clocks,slack`` before the whole run was left out for time (it took 45 minutes
for slack alone on 733a9eb); on ``a42059b`` it was run (above). The counters' carry chains and the register file's
hold on its scan inputs (+2.7 ps at FF, a 38 ps skew between two counter
bits that the tree gives for their setup) are the thinnest margins left.
