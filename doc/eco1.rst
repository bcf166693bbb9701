ECO 1: the DERR_LANES register
==============================

Release 1.1 adds one register, ``DERR_LANES`` at offset 0x028, as specified in
the interface specification (Register file). Bit ``n`` is set by the event
that counts in ``UNCORR_COUNT[n]`` and is cleared by a write of 1 with its
byte strobe. Nothing else changes at the ports or in the other registers.
Release 1.0 has no spare cells, so the change is made as a functional ECO on
the routed 1.0 top: the partitions, SRAMs, outline, pins, power grid, clock
tree and every placed cell of 1.0 stay where they are, and the new cells go
into free sites of the rows around the register file.

The RTL, testbench and scripts of 1.0 stay frozen, and make still rebuilds the
1.0 top database from them. The change to the RTL and to the testbench is a
pair of patches in ``eco/``, which make applies to a copy of ``rtl/`` and
``tb/`` in ``build/xru_top_eco1/src``.

What changes
------------

The RTL patch touches ``xru_regs`` only. It adds sixteen flops
(``u_regs.derr_lanes``), their set and clear logic, the offset decode and
one more entry of the read mux.

Two groups of registers change their next-state function:

==============================  =====  ==============================================
Registers                       Count  Change
==============================  =====  ==============================================
``u_regs.derr_lanes[15:0]``     16     new; set by ``uncorrectable[n]``, cleared by a
                                       write to 0x028 with data and strobe
``u_axi.axi_rdata[15:0]``       16     the read data mux gains the 0x028 entry
==============================  =====  ==============================================

Bits 31:16 of the read data read 0 at 0x028 as at every unlisted offset in
1.0, so ``axi_rdata[31:16]`` keep their function. The stage that reads the
cones also lists every register whose cone reads other registers or ports in
the two synthesized netlists, and that list holds exactly the sixteen
``axi_rdata`` bits. Sign-off's equivalence check then proves the final
netlist against the resynthesized patched RTL, register by register.

How the database is edited
--------------------------

No tool computes a functional patch, so the ECO stage does it from the
synthesized netlist of the patched RTL, which is made with the 1.0 top's
synthesis settings. Register names are kept by synthesis, so they match
between that netlist and the routed database. Gate and net names do not.

1. ``flow/eco_cones.py`` reads each changed register's fan-in cone from the
   new netlist back to its leaves: registers of 1.0, the new flops, input
   ports, and the partitions' and SRAMs' outputs. A cone that reaches a clock
   gate, or a net without a driver, stops the stage. For ECO 1 the cones hold
   550 gates and read 924 nets of 1.0.
2. ``flow/top_eco1_edit.tcl`` creates the gates under an ``eco1_`` prefix,
   with new nets, and the new flops as their mux-D scan twins (SDFH, as in
   1.0). An input port is read behind its port buffer, as the 1.0 logic reads
   it. Each of the 924 nets of 1.0 reaches its new loads through a buffer of
   its own placed beside its driver, so the 1.0 paths through it see one more
   pin and no new wire. The D pins of ``u_axi.axi_rdata[15:0]`` move to the
   new cones.
3. Starting from the nets that those D pins left, every gate whose output
   then drives nothing is removed, and so on back through its inputs. This
   takes out the old read mux of bits 15:0 (445 gates) where bits 31:16 do
   not share it. Flops, clock gates, ties and macros are never swept.

Clock, reset and scan
---------------------

The new flops are clocked from ``clknet_leaf_56_core_clk``, the leaf that
clocks ``u_regs.irq_status[0]``, so the clock tree gains sixteen sinks and no
cell. The reset reaches them through their D cone from the register file's
reset flop, as in 1.0. Their SE pins take the scan enable net of
``u_regs.irq_status[0]``, and they join that flop's chain just ahead of it:
the flop that fed ``u_regs.irq_status[0]``
(``g_event[3].u_event_port.conflict[1]``) now feeds ``derr_lanes[0]``, and
``derr_lanes[15]`` feeds ``u_regs.irq_status[0]``. Both ends are ``core_clk``
flops on the same leaf, so no lock-up latch is needed. Sixteen SDFH add an
even number of inversions, so the chain's polarity is unchanged, and the
chain grows by 16 flops.

Placement and routing
---------------------

The new flops start on ``u_regs.irq_status[0]``, inside its clock leaf's
reach, and each new gate at the mean of the placed pins on its nets. Fill is
taken out only within 3 um across and two rows up and down of each new
cell's first place, and the detailed placer then legalizes the new cells
with every 1.0 cell locked. The wires of every net whose pins changed are
removed, and incremental global routing routes them anew.

On those global routes the whole top is timed before and after repair, with
the 1.0 top on its own global routes as the baseline. The repair may only
size the new cells and buffer the new nets: every 1.0 cell and net is
marked dont_touch. It uses the 1.0 top's margins (50 ps for setup, 20 ps for
hold), and hold repair keeps the setup margin too, because the global routes
read the new paths about 40 ps better than the routes. The detailed router
then routes the changed nets, the rows are refilled, and the GDS is written as
for 1.0. The routed top is extracted and timed at SS and FF.

Sign-off
--------

``signoff/xru_top_eco1.toml`` includes the locked limits of the top
unchanged, with the 1.0 top's modes, macros, crossings and power sources, and
its own design file for the patched copy. Its ``[frozen]`` table is taken
against the DEF of the routed 1.0 top, since sign-off's timer cannot read the
database revision that the layout tool writes. It keeps ports, pins, pin
order, outline, placement and clock tree. Its exceptions are the sixteen new
flops (new sinks of the clock tree) and the 445 swept gates (removed from
the placement). Its goals bound the added, removed, moved and resized cells
and the rerouted nets by the figures of the ECO's record.

The stages are ``make eco1-src``, ``eco1-synth``, ``eco1-edit``,
``eco1-route`` and ``eco1-final``. ``make eco1-signoff`` runs the whole
sign-off of the ECO'd top, and ``make eco1-own-checks`` the project's own
checks on its layout.
