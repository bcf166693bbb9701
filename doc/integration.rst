Ocarina-XRU integration notes
=============================

The XRU is a hard block of 650 x 250 um, and the chip places
80 of them along the exchange, one for every sixteen compute tiles. Its
exchange and sync pins are on the east edge, its tile pins on the north and
south edges straight over the partition that serves them, and its register,
test, clock and reset pins on the west edge. It routes signals on M1 to M7 and
takes its supply on M8 and M9 from the bumps above it. What the unit does at
its pins is given in the Ocarina-XRU interface specification.

Clocks
------

============  ========  ========================================================
Clock         Period    What the chip must provide
============  ========  ========================================================
``core_clk``  943 ps    the core clock, balanced for the unit's insertion delay
``axi_clk``   1,886 ps  ``core_clk`` divided by two from the same source, rising
                        edges aligned, within 30 ps of ``core_clk`` at the ports
``tck``       40 ns     the TAP's clock, asynchronous to both
============  ========  ========================================================

Paths between ``core_clk`` and ``axi_clk`` are timed inside the unit, not
synchronized. The unit's constraints add the 30 ps to the uncertainty between
the two clocks in both directions, so the skew between the two ports must stay
within 30 ps at every corner and in every mode. Crossings with ``tck`` go
through synchronizers.

Port budgets count from the mean clock arrival at the unit's port registers,
which is also how sign-off checks them. The insertion delay inside the unit is
therefore not part of any budget, and the chip's clock tree must balance it, so
that the chip's own registers on these paths see the unit's registers on the
same edge. On the routed unit (commit ``733a9eb``) the mean ``core_clk``
arrival at the top's registers is 426 ps at SS and 274 ps at FF. The fast
corner's figure shrinks less than the cell delays do, because wire delay does
not shrink there. The ``axi_clk`` tree gets delay buffers at its root to meet
the same mean arrival at SS. The unit's timing views (``make handoff``) carry
these latencies.

The registers behind the ports sit next to their pins. The exchange and sync
registers are at the east end, the tile ports are registered in the
partitions directly under their pins, and the AXI slave and the test data
register are at the west end.

=========================  =========  ======  =======
Ports                      Clock      Input   Output
=========================  =========  ======  =======
``xchg_in``, ``xchg_out``  core_clk   424 ps  472 ps
``tile_*``                 core_clk   377 ps  377 ps
``sync_*``                 core_clk   377 ps  377 ps
``axi_*``                  axi_clk    755 ps  755 ps
``tap_*``                  tck        20 ns   20 ns
=========================  =========  ======  =======

The budgets are the delay outside the unit, measured from the mean clock
arrival. Every input is modeled as driven by a ``BUFx4_ASAP7_75t_R`` and every
output as loaded with 5 fF.

Scan shift
----------

In shift mode every clock port runs as its own 10 ns clock, with ``scan_en``
and ``scan_mode`` at 1. The unit has 16 chains from ``scan_in[i]`` to
``scan_out[i]``, 3,175 flops long (chain 15 is 3,186), through the eight
partitions and then the top. A chain that passes from one clock port to
another goes through a lock-up latch, so the crossings do not depend on the
clock ports being aligned. The chip must still keep the skew between the
``core_clk``, ``axi_clk`` and ``tck`` ports within 100 ps in shift mode. The
scan ports keep the tile budget of 377 ps against ``core_clk``. The test data
register is not on the chains, and is tested through the TAP.

Resets
------

Each clock domain has its own synchronous, active-low reset (``core_rst_n``,
``axi_rst_n``, ``tap_rst_n``). The minimum lengths and what each reset clears
are given in the Ocarina-XRU interface specification, section Resets. Because
the resets are synchronous, the minimum length is counted in edges of the
reset's own clock, and that clock must run for the whole of it. The resets may
be applied alone or together, in any order.

The unit's ports accept nothing while the logic behind them is in reset, with
the bounds given in the Ocarina-XRU interface specification. A core reset loses
the current phase for this unit. At the next ``sync_done`` it asks for a repeat
and vetoes it, so the network aborts the phase.

Sync network
------------

The unit takes part in the chip's sync barrier through seven one-cycle pulses
on ``core_clk`` at its east edge. The network must keep these rules, which the
unit does not check:

* ``sync_start`` marks cycle 0 of a phase. It comes no earlier than the cycle
  after the last unit's ``sync_done`` of the previous phase, so no copy is
  overwritten before the decision.
* ``sync_end`` comes only when every tile is at the barrier, so that no send
  or receive entry of the phase falls in its cycle or later.
* Every unit answers ``sync_end`` with ``sync_done`` exactly 16 cycles later,
  with its ``sync_replay_req`` and ``sync_replay_ok`` valid in that cycle.
* After every unit's ``sync_done`` the network sends exactly one of
  ``sync_start`` (no unit asked), ``sync_replay_ack`` (some unit asked, every
  unit is ok and the retry limit is not reached) or ``sync_replay_abort``.
  The retry count and its limit belong to the network, and the unit holds
  neither.
* The network must not reset a unit's core from the cycle of ``sync_end`` to
  the cycle of its ``sync_done``, both included. A reset there loses the
  ``sync_done``, and the network would wait for it indefinitely.
* After ``sync_replay_ack`` in cycle ``a``, cycle 0 of the repeated phase is
  cycle ``a+16`` for every unit, and the network releases the tiles' repeated
  phase in that cycle. The tiles must rerun their ``tile_tx_valid`` schedule
  exactly, cycle for cycle from cycle 0, while the unit supplies the stored
  words and ignores ``tile_tx_data``. They discard what they received in the
  phase (``tile_replay`` is asserted in cycle ``a+16``) and run their receive
  schedule again from cycle 0.

TAP connection
--------------

The test data register is 19 bits long and sits behind one instruction of the
chip's IEEE 1149.1 TAP controller, which is outside the unit. The chip drives
``tap_sel`` while that instruction is selected, and ``tap_capture``,
``tap_shift`` and ``tap_update`` as the TAP's Capture-DR, Shift-DR and
Update-DR state decodes. The unit samples them on rising edges of ``tck``.
``tap_tdo`` is bit 0 of the shift register and changes only after a rising
edge, so the TAP retimes it onto TDO as usual.

``tap_rst_n`` needs at least the two ``tck`` cycles that the interface
specification gives, with ``tck`` running. The TAP's Test-Logic-Reset decode
meets this whenever the controller stays in that state for two cycles or
more. If ``tck`` is parked at power-up and the test data register is never
reset, the core side still cannot start a test, because it acts only on a
0-to-1 change of START.

A BIST run takes about 5,200 ``core_clk`` cycles (5 us), about 125 ``tck``
cycles at 25 MHz, and the test program then reads DONE and FAIL. A run during
traffic takes the SRAMs from the partitions, so the phase it overlaps cannot
be repeated.

Power
-----

The unit is fed from a bump array at 50 um pitch over its whole area,
alternating VDD and VSS, through M9 and M8. The unit's outline is a multiple
of the bump pitch, so that every copy sees the same bumps, and the analysis
assumes the grid's first bump, a VDD one, 25 um from the unit's lower-left
corner in both directions, with a 16 um pad that feeds every M9 strap of its
net under it. The M8 and M9 straps come in VDD and VSS pairs every 6.25 um,
one pair centred on each bump row and column. Static IR drop inside the unit is
limited to 3% per rail at 1.25 times the power-virus power, which is 2.4% at
the virus power. The partition takes 0.6% of that, from its M6 supply pins to
its cells, and the top takes 1.8%, from the bumps to the partition pins and its
own cells. The chip's drop up to the bumps is outside this budget. The virus
activity comes from the testbench's workload run (``+test=workload``), in
which every lane sends complementing words, every received word has one
corrected bit and every SRAM writes on every cycle.

Hand-off views
--------------

The Makefile builds these views from the signed-off layout.

==========  ===================================================================
View        Contents
==========  ===================================================================
GDS         the unit with its partitions merged in (the SRAMs are the kit's
            abstract memories without layout, and the chip supplies its own)
LEF         the unit's abstract with its outline, pins, routing obstructions
            and supply pins
Liberty     timing views of the unit at the slow and fast corners
netlist     the final Verilog of the top and the partition
SPEF        parasitics extracted from the final layout, for each corner
SDC         the constraints of the three modes (``func``, ``shift``, ``bist``)
==========  ===================================================================

Estimates
---------

The unit's outline and its clock insertion delay are estimates until layout
and clock tree synthesis, and the plan's cell counts until the first
synthesis. Every figure that involves the SRAMs stays an estimate, because
their model is an abstract with typical timing only and no power. Each SRAM is
counted at 4 mW in the IR analysis, so the unit's IR figures are estimates as
well.
