Ocarina-XRU integration notes
=============================

The XRU is a hard block of 650 x 250 um, and the chip places 80 of them along
the exchange, one for every sixteen compute tiles. Its tile pins are on the
north and south edges straight over the partition that serves them, its
exchange and sync pins on the east edge, and its register, test, clock and
reset pins on the west edge. The abstract obstructs M1 to M9 over the whole
outline, so the chip routes nothing across the unit, and the unit takes its
supply on M8 and M9 from the bumps above it. What the unit does at its pins is
given in the Ocarina-XRU interface specification.

Release 1.3 is laid out anew from the RTL, whose AXI slave now takes no beat
while the register bank is in a core reset. Its outline, clocks, port
budgets, grid and bumps are those of 1.2; its pins and clock insertion delays
come from the new layout, as the generated tables below give them (Sign-off
status below). The pin placer put ``core_rst_n`` beside the AXI pins, since
the slave now takes it: it moved along the west edge from 113.9 to 169.9 um,
and some other west and east pins moved along their edges by up to about 20 um.

Pins
----

The tables below are generated from the unit's LEF abstract by
``flow/integration_pins.py``, which fails on a LEF that it cannot read or on a
pin that it cannot place on exactly one edge. The lower partition row (0 to 3)
has its tile pins on the south edge and carries lanes 0 to 7, and the upper row
(4 to 7) has lanes 8 to 15 on the north edge. Partition ``k`` serves lanes
``2k`` and ``2k+1``, so each run of tile pins holds two lanes, west to east.
The ``xchg_in`` and ``xchg_out`` pins are interleaved along the whole east edge.

.. include:: integration_pins.rst

Clocks
------

============  ========  ========================================================
Clock         Period    What the chip must provide
============  ========  ========================================================
``core_clk``  943 ps    the core clock
``axi_clk``   1,886 ps  ``core_clk`` divided by two from the same source, rising
                        edges aligned
``tck``       40 ns     the TAP's clock, asynchronous to both
============  ========  ========================================================

Paths between ``core_clk`` and ``axi_clk`` are timed inside the unit, not
synchronized. The functional constraints add 30 ps of port skew to the
uncertainty between the two clocks in both directions (58 ps for setup and
38 ps for hold), so the chip must keep the ``core_clk`` and ``axi_clk`` ports
within 30 ps of each other at every corner. Crossings with ``tck`` go through
synchronizers, and ``tck`` has no skew requirement in mission mode.

Port budgets count from the mean clock arrival at the unit's port registers,
which is also how sign-off checks them, so the insertion delay inside the unit
is not part of any budget. The chip's clock tree must balance it, so that the
chip's registers on these paths see the unit's port registers on the same edge.
The unit's timing views carry the insertion delay below, which
``flow/integration_pins.py`` reads from their clock tree path tables at 40 ps
of slew on the clock pin. The views hold the figures for other slews as well.
The fast corner's figures shrink less than cell delays do, because ASAP7 has
one set of wire parasitics for every corner.

.. include:: integration_clocks.rst

Port budgets
------------

The exchange and sync registers sit at the east end beside their pins, and
the tile ports are registered in the partitions directly under their pins.
The test data register stands at the west end beside the TAP pins. The AXI
slave and the register file sit in the spine between the first two partition
columns, about 160 um from the west edge, which the AXI budget of 755 ps
leaves room for.

================================  =========  ======  =======
Ports                             Clock      Input   Output
================================  =========  ======  =======
``xchg_in``, ``xchg_out``         core_clk   424 ps  472 ps
``tile_*``                        core_clk   377 ps  377 ps
``sync_*``, ``core_rst_n``        core_clk   377 ps  377 ps
``scan_in``, ``scan_out``         core_clk   377 ps  377 ps
``axi_*``, ``axi_rst_n``          axi_clk    755 ps  755 ps
``tap_*``, ``tap_rst_n``          tck        20 ns   20 ns
================================  =========  ======  =======

The budgets are the delay outside the unit, measured from the mean clock
arrival, with 0 ps as the minimum. Every input is modeled as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF. In shift mode the
TAP ports get 5 ns, and every other port keeps its functional budget.

Resets
------

Each clock domain has its own synchronous, active-low reset. What each reset
clears and how the ports behave around it are given in the Ocarina-XRU
interface specification, section Resets.

==============  ============  ==============
Reset           Clock         Minimum length
==============  ============  ==============
``core_rst_n``  ``core_clk``  8 cycles
``axi_rst_n``   ``axi_clk``   4 cycles
``tap_rst_n``   ``tck``       2 cycles
==============  ============  ==============

Because the resets are synchronous, the clock must run for the whole minimum
length. The resets may be applied alone or together, in any order. The chip's
reset tree and sync network must not reset a unit's core from the cycle of
``sync_end`` to the cycle of its ``sync_done`` (interface specification,
section Sync handshake and replay). The TAP's Test-Logic-Reset decode meets
the ``tap_rst_n`` length whenever the controller stays in that state for two
``tck`` cycles or more.

Sync network and TAP
--------------------

The unit takes part in the chip's sync barrier through seven one-cycle pulses
on ``core_clk`` at its east edge. The rules that the network must keep, which
the unit does not check, are in the interface specification, section Sync
handshake and replay.

The 19-bit test data register sits behind one instruction of the chip's IEEE
1149.1 TAP controller, which is outside the unit. The chip drives ``tap_sel``
while that instruction is selected, and ``tap_capture``, ``tap_shift`` and
``tap_update`` as the TAP's Capture-DR, Shift-DR and Update-DR decodes.
``tap_tdo`` changes only after a rising edge of ``tck``, so the TAP retimes it
onto TDO as usual. A BIST run takes about 5,200 ``core_clk`` cycles (5 us),
about 125 ``tck`` cycles at 25 MHz. A run during traffic takes the SRAMs from
the partitions, so the phase it overlaps cannot be repeated.

Scan
----

In shift mode ``scan_en`` and ``scan_mode`` are 1 and every clock port runs as
its own 100 MHz clock. The unit has 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Unit chain ``i`` runs through chain ``i`` of the partitions in
the order 0, 1, 2, 3, 7, 6, 5, 4 and then through the top's chain ``i`` to
``scan_out[i]``. The partition and unit chain lengths below are the scan shift
check's figures (Own checks, section Scan shift), and the top's chains hold the
rest, 50,842 scan flops in all.

========================  ==============  ========
Segment                   Chains 0 to 14  Chain 15
========================  ==============  ========
each partition's chain    358             355
top's chain               312             362
unit chain                3,176           3,202
========================  ==============  ========

The longest chain takes 3,202 shift cycles, about 32 us per load at 100 MHz.

Chain 15 holds the 68 ``axi_clk`` flops of the register file, followed by the
top's last eight ``core_clk`` flops, because a chain that ended on ``axi_clk``
would leave ``scan_out[15]`` only half a core period in mission mode. Where
the chain passes from ``core_clk`` to ``axi_clk`` and back, it goes through a
lock-up latch (``DLLx1``, clocked by the launching flop's clock and transparent
while that clock is low). These two latches are the only ones in the unit.
The next flop then sees a new bit only after the launching clock falls, so
each of the two crossings keeps about half the 10 ns shift period for setup
and hold, whichever clock port comes first.

The chip must keep the ``core_clk``, ``axi_clk`` and ``tck`` ports within
100 ps of each other in shift mode. The shift constraints time the three
clocks with their rising edges aligned, and the scan shift check runs the
routed netlists with ``core_clk`` 100 ps after ``axi_clk`` and ``tck``. The
check does not run ``core_clk`` early.

The 48 ``tck`` flops of the test data register stay off the chains. The
register is itself a shift register between ``tap_tdi`` and ``tap_tdo``, and
the chip tests it through the TAP.

Power
-----

The chip's bump grid has a 50 um pitch with 16 um pads, and VDD and VSS
alternate in both directions, starting with a VDD bump 25 um from the unit's
lower-left corner in x and y. The outline is a multiple of the bump pitch, so
every copy of the unit sees the same bumps: 65 of them, 33 VDD and 32 VSS.
Under them, M8 and M9 run as VDD and VSS pairs of 2 um straps at 6.25 um
pitch, one pair centred on each bump row and column, and each pad feeds the
M9 straps of its own net under it. M7 straps at 10.8 um pitch reach the
partitions' M6 supply pins and the top's own grid, whose M6 straps run at
5.4 um pitch and M5 straps at 2.7 um pitch over M1 and M2 rails. Sign-off feeds the grid at the bump points
that the top's sign-off configuration lists (``signoff/xru_top.toml``, 495
VDD and 480 VSS points, five along each strap under a pad).

Sign-off measures 370.7 mW for the whole unit at TT (0.70 V) over the
sending window of the testbench's workload run, the power virus, which comes
to the currents below. Each partition counts with the 15.7 mW of its own run,
and each SRAM with the power of its abstract Liberty (3.17 to 3.27 mW at the
virus load in OpenSTA with the hand-off's power views) and 4 mW more from the
sign-off limits. The requirements count each SRAM at 4 mW in all, so the unit's
figure holds about 26 mW more than their count, and the currents below are
that much higher. The figure is from the top's whole run on the
layout of commit ``a42059b`` (runs/release_1_0.rst).

==========================  ==============  ===================
Current                     At virus power  At 1.25 times
==========================  ==============  ===================
per rail (VDD, VSS)         530 mA          662 mA
per VDD bump, on average    16.0 mA         20.1 mA
per VSS bump, on average    16.6 mA         20.7 mA
==========================  ==============  ===================

Static IR drop is limited to 3% per rail at 1.25 times the virus power, which
is 2.4% at the virus power. The top takes 1.8% of that, from the bumps to the
partitions' M6 pins and its own cells, and the partition takes 0.6%, from its
M6 pins to its cells. The unit uses the 3% in full, so the chip may add
nothing. The requirement holds only if the chip delivers the full supply at
every bump, which is how sign-off analyses the unit.

SRAMs
-----

The eight SRAMs (``fakeram_256x128``) are the kit's abstract memories. Their
Liberty is a typical view only, with pin power and 129 uW of leakage that no
characterised memory stands behind, so every power, IR-drop and timing figure
that involves them is an estimate. Each SRAM counts with its Liberty's power
and 4 mW more from the sign-off limits, and the constraints of every mode derate its timing arcs by 10% each way
(0.90 early, 1.10 late) at every corner. The unit's GDS has no layout for
them, and the chip supplies its own.

Hand-off views
--------------

``make handoff`` gathers these views in ``build/handoff`` from the layouts
that ``make signoff`` judged and from its two runs; it makes the unit's
abstract from the final layout and rebuilds nothing else. It stops when an
input is missing, when a GDS or DEF is not the file that its run judged, or
when a read-back check fails that is not a listed miss, and ``manifest.rst``
there lists every file with the command and commit that made it, and every
check's verdict.

=================  ============================================================
View               Contents
=================  ============================================================
GDS                the unit with its partitions merged in, without SRAM layout
LEF                the unit's and the partition's abstracts
Liberty            timing views of the unit and of the partition at SS, TT and
                   FF
netlist            the final Verilog of the top and of the partition
SPEF               one file per level, since ASAP7 has one set of extraction
                   rules for every corner
SDC                one file per mode (``func``, ``shift``, ``bist``) and corner,
                   with the port references written out as numbers (an
                   input's budget gains, an output's loses, the reference
                   register's late clock arrival for -max and its early one
                   for -min, as the timer counts a reference pin), each read
                   back into a bare OpenSTA session with the views above
activity           the virus activity of each level, over the window that
                   power and IR drop used
power views        the partition's TT view and the SRAM's Liberty without
                   their timing groups, for reading the activity in OpenSTA
IR maps            the top's drop per rail, as pictures and as the voltage of
                   every segment and pin
=================  ============================================================

Reading the virus activity
--------------------------

Each activity file sets, for every pin and port of its level's netlist, the
transitions per second and the share of time high, and ends with the loop that
sets each entry on its pin once the design is linked. OpenSTA (3.1.0, and
OpenROAD's timer alike) keeps such an activity only where its own propagation
from the netlist's roots arrives, and that propagation passes no
clock-to-output arc. Read with the timing views of the partitions and SRAMs,
39,678 of the unit's 196,181 entries therefore do not hold: the macros' outputs
and the logic that only they drive, which then count as idle, and the unit's
own cells come to about 157 mW (an OpenSTA session of the hand-off's files with
the func SDC at TT and the SPEF, outside the hand-off's checks). With the power views in their place each macro
output is a root, every entry holds, and OpenSTA gives sign-off's figures::

    read_liberty <the kit's TT cell Liberty, RVT and LVT>
    read_liberty fakeram_256x128_power.lib
    read_liberty xru_part_TT_power.lib
    read_verilog xru_top.v
    link_design xru_top
    source xru_top_virus_activity.tcl
    read_sdc xru_top_func_TT.sdc
    read_spef xru_top.spef
    report_power

The unit's own cells then take 187.20 mW (sequential 10.43, combinational
172.99, clock 3.79) against sign-off's 187.17 mW, and the eight SRAMs 25.82 mW
by their Liberty. Sign-off's 370.7 mW for the unit adds to that each
partition's 15.72 mW from its own run and each SRAM's 4 mW from its limits.
The power views time nothing: use them for power only.

Sign-off status
---------------

Release 1.1 is commit ``fb4b039``, and release 1.0 is commit ``1848930``.
From a clean clone of either, ``make signoff`` with each level's run under the
release bars gives SIGNOFF PASS at both levels, the project's own checks pass,
and ``make handoff`` gathers every view above and passes its read-back
checks, with the one listed miss on reading the activity with the timing
views (see Reading the virus activity). Their figures are in their release
records.

Release 1.3's layout is that of commit ``22e5f56``. One ``make signoff``
run from a clean clone, with each level's run under the release bars, gave
SIGNOFF PASS for the partition (28 checks) and the top (31 checks), and the
project's own checks passed. At the top, setup at SS is +32.0 ps and hold at
FF +9.9 ps in every mode, and the static IR drop at the virus load is 1.63%
on VDD and 1.66% on VSS. ``make handoff`` gathered its views and passed every
read-back check but the listed miss of every release (Reading the virus
activity). The generated tables on this page come from the abstract views of
that layout, and the README and the release record give the details and what
is still open. Release 1.2 (``4dbfdef``) passed the top's whole run but was
not run under the release bars.
