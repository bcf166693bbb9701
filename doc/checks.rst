Own checks
==========

Sign-off judges each level of the unit on its own, so a few targets of the
requirements fall between the levels or outside its checks. The scripts in
``checks/`` cover them: scan shift through every chain, control outputs after
reset in four states, flat timing and clock arrival across the hierarchy, the
partition's utilization with the channels between partitions, and the SLVT
share. ``make own-checks`` runs all of them and fails if any fails, and each
has its own target. Every script prints its figures as ``FIGURE name value``
lines and exits non-zero on a miss or on any missing input, so a check that
cannot run fails.

They read the routed views of both levels, ``build/xru_part/final`` and
``build/xru_top/final``, by default. Each path is a make variable
(``CHECK_PART_NETLIST``, ``CHECK_TOP_DEF`` and so on), so a check can also be
pointed at another build, such as the placed top. The faulty inputs that
each check was seen to fail on were copies made under ``build/checks/bad``
and given to the same targets through these variables.

Results
-------

The figures below come from ``make own-checks`` on the layout of commit
``22e5f56``, release 1.3, as the last step of its ``make signoff`` run
(runs/release_1_3.rst, runs/excerpts/release_1_3_own_checks.txt). Every
check passed. Those of releases 1.0 to 1.2 are in their release records.

==================  ===========================  ===============  ========
Target              Figure                       Limit            Measured
==================  ===========================  ===============  ========
check-scan-shift    scan_chain_flops, partition  every scan flop  5,725
check-scan-shift    scan_chain_flops, unit       every scan flop  50,842
check-scan-shift    scan_broken_chains           0                0
check-four-state    four_state_unknown_samples   0                0
check-flat-timing   flat_setup_inside_SS_ps      0 or more        70.0
check-flat-timing   flat_setup_crossing_SS_ps    0 or more        78.8
check-flat-timing   flat_setup_top_SS_ps         0 or more        31.8
check-flat-timing   flat_setup_unit_SS_ps        0 or more        31.8
check-flat-timing   flat_hold_inside_FF_ps       0 or more        6.5
check-flat-timing   flat_hold_crossing_FF_ps     0 or more        6.7
check-flat-timing   flat_hold_top_FF_ps          0 or more        7.4
check-skew          clock_spine_spread_SS_ps     60 or less       47.4
check-skew          clock_spine_spread_FF_ps     60 or less       20.7
check-skew          clock_insertion_max_SS_ps    none             488.4
check-skew          clock_insertion_max_FF_ps    none             306.7
check-utilization   partition_utilization_pct    52 to 56         55.5
check-utilization   channel_width_max_um         10 or less       8.01
check-slvt          slvt_share_unit_pct          28 or less       0.0
check-ir-hierarchy  ir_drop_unit_VDD_pct         3 or less        2.297
check-ir-hierarchy  ir_drop_unit_VSS_pct         3 or less        2.301
==================  ===========================  ===============  ========

Flat hold at FF is +6.5 ps at worst, inside the partitions, and +6.7 ps
across their boundary. Flat timing takes the ports' reference arrival over
the flat unit's registers, earlier at FF than the top's own timing does, so
port paths read a few picoseconds worse here than in sign-off (+9.9 ps).

The earlier routed runs failed two of these. Flat setup at SS missed by up to
234 ps on the broadcast into partitions 0 and 4, which the partition's hold
buffers on ``xchg_in`` caused, and the partition sat at 59.8% utilization for
the same reason (runs/part_route_second.rst). The utilization check reads
55.5% where the flow's own figure is 55.1%, because it counts tap cells.

Scan shift
----------

``checks/scan_shift_tb.sv`` holds ``scan_en`` and ``scan_mode`` at 1, runs
the clock ports from one 100 MHz clock, and shifts a random pattern of its own
into each of the 16 chains for twice the balanced chain length (1,432 cycles
for the partition, 12,704 for the unit). It then searches, for each chain, the
delay at which ``scan_out`` repeats that chain's own pattern. Every SDFH has
only ``QN``, so a chain of ``n`` flops gives its input back ``n`` cycles later,
inverted when ``n`` is odd, and the bench only accepts that polarity. A
lock-up latch passes its input on while its clock is low and adds neither a
cycle nor an inversion. The check fails when a chain returns no pattern,
returns another chain's pattern, or when the chain lengths do not add up to
the SDFH and SDFL flops in the netlists.

It runs on the partition's routed netlist (``check-scan-shift-part``) and on
the top's routed netlist over eight copies of it (``check-scan-shift-unit``).
For the unit, ``core_clk`` comes 100 ps after ``axi_clk`` and ``tck``, the skew
that integration allows between clock ports in shift mode, so a chain that
passes from ``axi_clk`` to ``core_clk`` without its lock-up latch loses a bit.
Each partition chain is 358 flops long (chain 15 is 355), and each unit chain
3,176 (chain 15, which also holds the 68 ``axi_clk`` flops, is 3,202).

The cells simulate from the kit's Verilog models for the logic cells, with
specify blocks removed. The kit's flop, latch and clock gate models take
their clock from nets that only timing checks drive, so ``checks/cells.v``
has small models of our own for them, each with 10 ps from clock to output
so that a zero-delay clock tree cannot race the data. ``checks/cell_library.py``
copies both into one library for every drive strength and flavour (R, L and
SL) under ``build/checks/cells``.

It was seen to fail on two copies of the partition netlist. With the inputs
of chains 3 and 5 swapped at their port buffers, it reported that chain 3
carries the pattern of ``scan_in[5]`` and chain 5 that of ``scan_in[3]``. With
one flop's ``SI`` tied to 0, chain 11 gave back no pattern. On a copy of the
routed top in which chain 15's lock-up latch from ``axi_clk`` back to
``core_clk`` is a buffer, chain 15 gave back no pattern within 6,352 flops.

The floorplan check that CI runs on the placed top traces the same chains in
the layout: every flop but the TDR's is an SDFH on exactly one chain from the
last partition's ``scan_out[i]`` to the unit's ``scan_out[i]``, every change of
clock passes a lock-up latch on the launching clock, and ``scan_en`` reaches
every ``SE``. On a copy of the placed DEF with that latch taken out it failed
with "chain 15 ends in a change from axi_clk to core_clk ... without a
lock-up latch". The partition's floorplan check traces its chains from
``scan_in[i]`` with the same script, and both checks fail on a latch that
stands on no chain. A chain must not end on a synchronizer's first stage,
which would then drive ``scan_out`` in mission mode. The placed top of commit
``03d5f22`` ended chain 9 on ``u_start_sync.stage1[1]``, which sign-off's
crossing check failed, and the floorplan check, given this rule afterwards,
failed on that placement with "chain 9 ends on the synchronizer's first
stage".

Four-state reset
----------------

``checks/four_state_tb.sv`` starts the unit with every register unknown,
holds every input at 0 and applies the three resets together at their
minimum lengths (8 ``core_clk``, 4 ``axi_clk`` and 2 ``tck`` cycles). From
the first core cycle after the last release it samples the control outputs
for 256 core cycles and fails on any X or Z. The outputs are
``tile_rx_valid``, ``tile_rx_corrected``, ``tile_rx_uncorrectable``,
``tile_replay``, ``sync_done``, ``sync_replay_req``, ``sync_replay_ok``,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid``, ``axi_irq`` and ``tap_tdo``. The bench also fails if none of
them is unknown at the first falling edge, because a run from known
registers would prove nothing.

It runs three times: on the RTL, on the RTL top over the routed partition
netlist, and on both routed netlists, and every control output was known in
all three. The SRAM is the testbench's own model. It was seen to fail on a
copy of the RTL in which the TDR's shift register keeps its value in reset.
``tap_tdo`` then stayed unknown in all 256 samples.

Flat timing
-----------

``checks/flat_timing.tcl`` reads both routed netlists, links the top with
every partition as its netlist (never its timing view), reads the top's
parasitics and the partition's for each of the eight instances, and applies
the top's functional constraints with propagated clocks. One session runs
for each corner, SS and FF, in the layout tool (``checks/flat_load.tcl``
does the reading for this check and the next). It reports the worst setup
and hold slack of three classes of path:

=========  ==============================================================
Class      Paths
=========  ==============================================================
inside     start and end in the same partition
crossing   start in a partition and end outside it, or the reverse,
           including paths from one partition into another
top        start and end in the top
=========  ==============================================================

The SRAMs count as part of the top, so the one-cycle path from a partition's
write register to its SRAM and the read path back are crossing paths.

Every class must have 0 ps of slack or more, and so must the worst path of the
whole unit. A corner takes well under a minute. Before the top was routed the
check failed as it should, on the missing netlist and parasitics of the top,
and it now fails on the setup miss above. The partition's parasitics leave the
top side of its 1,941 port nets to the top's, and the warning that a session
without them gives (loads not joined to a driver) is gone once both are read.

Clock arrival
-------------

``checks/clock_skew.tcl`` loads the same flat design and takes the arrival
of ``core_clk`` at the clock pin of every register, partition and top alike,
midway between its early and late arrival so that the derates do not count
as skew. It prints the range and mean for each partition, for the top, for
the west end (partitions 0 and 4) and for the east-end register bank (the
exchange port registers, ``u_xchg``), and the figures
``clock_insertion_max``, ``clock_insertion_mean``, ``clock_skew`` (all
registers) and ``clock_spine_spread`` for each corner. The spread is the
difference between the mean arrivals at the two ends of the spine, and must
be 60 ps or less at SS and at FF. On the routed unit the west end's mean is
462.5 ps and the east bank's 423.2 ps at SS (284.1 and 277.2 ps at FF), and
the arrivals over all registers span 78.2 ps at SS and 43.8 ps at FF. It was
seen to fail on a copy of the top's constraints that sets the 65 clock
buffers driving the east bank to 80 ps each, which gave a spread of 77.4 ps
at SS and 97.4 ps at FF.

Utilization and channels
------------------------

``checks/utilization.tcl`` reads the routed partition DEF and divides the
area of every cell except fill and decap cells (tap cells included, because
they take sites in every row) by the core area. The target is 54%, with a
tolerance of 2 points either side. The tree, hold buffers and timing repair
add cells after the outline is fixed, and ordinary flow settings such as port
budgets and hold margins move the routed figure by more than a point, so a
tighter tolerance would judge the settings rather than the outline. A
partition further above the target holds more than its outline was sized
for, and one further below carries unused area in every one of its 640
copies. The routed partition passes at 55.5%, and an earlier one failed at
59.8%.

``checks/channels.tcl`` reads the top's DEF with the partition's abstract,
sorts the eight partitions into their two rows and measures each gap between
neighbours, which must be 10 um or less (and not negative). Every channel of
the routed top is 8.01 um. It was seen to fail on a copy of the placed top's
DEF with ``u_part1`` moved 3 um east, which widened one channel to 11.01 um.

SLVT share
----------

``checks/slvt_share.tcl`` counts the kit's cells in each routed netlist by
flavour, leaving out tap, fill and decap cells and the macros, and reports
the share of SLVT cells (names ending in ``_SL``) for the partition, the top
and the unit (eight partitions and the top). Each must be 28% or less. Neither
level uses SLVT cells (layout of ``a42059b``).
It was seen to fail on a copy of the partition netlist with every RVT buffer
renamed to SLVT, which gave 30.4%.

IR drop across the hierarchy
----------------------------

Sign-off judges the static drop of each level against that level's own share
at the virus power: the partition's 0.6% from its M6 pins to its cells, and
the top's 1.8% from the bumps to those pins and to its own cells. A cell
inside a partition sees both drops. ``checks/ir_hierarchy.py`` therefore
adds the two levels' drops for each rail, scales the sum by 1.25 to the
requirement's load, and fails if a rail comes to more than 3%. It reads the
drop of each rail from the ``drop/VDD`` and ``drop/VSS`` items of the ir
check in both levels' ``report.json`` (``CHECK_PART_SIGNOFF`` and
``CHECK_TOP_SIGNOFF``), and the SRAM power from the top's locked limits. It
prints that each SRAM counts with the power of its abstract Liberty and 4 mW
more from the limits, an estimate. (The runs quoted below printed an earlier
wording of that line, which said that the model has no power. Its Liberty has
pin power and leakage: about 3.2 mW an SRAM at the virus load, which sign-off
adds to the 4 mW.) A missing or unreadable report, a report of the other
level, an ir check that did not run, a missing rail or a drop that it cannot
read fails the check. Adding the worst drop of each level is pessimistic,
since the partition's worst cell need not lie under the top's worst pin.

In ``make signoff`` from a clean clone of commit ``a42059b`` the check read
both whole runs' reports and passed:

.. code-block:: text

   check: VDD partition 0.210%, top 1.712%, 2.403% at 1.25 times the virus power
   check: VSS partition 0.186%, top 1.775%, 2.451% at 1.25 times the virus power
   check: each SRAM counts at 4 mW, an estimate, because its abstract model has no power
   check: IR drop at most 3% on every rail at 1.25 times the virus power

Before that run there was no whole-run report of the top on the final layout,
and the check failed as it could not run:

.. code-block:: text

   check: FAIL cannot run, cannot read build/signoff/xru_top/report.json: No such file or directory

With a stand-in top report (``tests/cases/ir_hierarchy/top_last_run.json``)
that holds the drops of the whole top run of ``733a9eb``, which averaged the
whole workload run rather than its sending window, the check passes:

=====  =========  ====================  ===================  =====
Rail   Partition  Top (commit 733a9eb)  Unit at 1.25 times   Limit
=====  =========  ====================  ===================  =====
VDD    0.154%     1.58%                 2.167%               3%
VSS    0.181%     1.72%                 2.376%               3%
=====  =========  ====================  ===================  =====

It was seen to fail on ``tests/cases/ir_hierarchy/top_over.json``, a top
report with 2.3% on VSS:

.. code-block:: text

   $ make check-ir-hierarchy CHECK_TOP_SIGNOFF=tests/cases/ir_hierarchy/top_over.json
   check: VDD partition 0.154%, top 1.580%, 2.167% at 1.25 times the virus power
   FIGURE ir_drop_unit_VDD_pct 2.167
   check: VSS partition 0.181%, top 2.300%, 3.101% at 1.25 times the virus power
   FIGURE ir_drop_unit_VSS_pct 3.101
   check: each SRAM counts at 4 mW, an estimate, because its abstract model has no power
   check: FAIL IR drop over 3% at 1.25 times the virus power: VSS 3.101%

The other cases in that folder fail as they should: a report without the ir
check (``top_no_ir.json``), one without the VSS item (``top_no_vss.json``)
and one whose VSS item holds no figure (``top_unread.json``).

Clock-pin slew
--------------

No constraint file in ``constraints/`` limits the slew on clock paths
(``set_max_transition -clock_path``), so there is no script for it. Sign-off
holds clock pins to its own 60 ps limit at the typical corner.

IR-drop maps
------------

``make ir-maps`` draws the top's static drop per rail from the per-pin
voltages of the last whole sign-off run (``checks/ir_map.py``, 2 um pixels,
the colour scale ending at the top's 1.8% budget) into
``runs/xru_top_ir_VDD.png`` and ``runs/xru_top_ir_VSS.png``. It judges
nothing, and it stops with an error on a missing or empty voltage file.

Hand-off read-back
------------------

``make handoff`` reads every handed-off view back into a bare OpenSTA 3.1.0
session (``sta``, with none of this repository's scripts) through
``flow/handoff_check.tcl``, with only the hand-off's files and the kit's cell
and SRAM Liberty. Each run prints ``FIGURE`` lines and one ``check: PASS`` or
``check: FAIL`` line per miss, and make passes it only on its PASS line. The
logs are in ``build/handoff/check/``.

- Views: the partition's netlist with both levels' Liberty at every corner and
  its SPEF; every driver of a loaded net must have parasitics.
- SDC, for each of the three modes at each corner: no ``source`` and no
  sign-off SDC procedure; not one warning while it is read; and its worst
  setup and hold slack within 10 ps of the same timer reading the mode's own
  constraints.
- Activity, for each level with the timing views: every pin and port of the
  netlist has an entry, and every entry holds on its pin or port (OpenSTA
  reports it with the origin ``user``). At the unit this is a listed miss:
  OpenSTA keeps a set activity only where its own propagation from the
  netlist's roots arrives, which passes no clock-to-output arc, so 39,678 of
  the 196,181 entries, on the macros' outputs and the logic that only they
  drive, do not hold. ``make handoff`` still runs it, prints the miss and goes
  on, and stops if it ever passes while listed (``HANDOFF_LISTED_MISSES``).
- Power: with the power views of the partition and the SRAM
  (``flow/power_view.py``: the Liberty without its timing groups, so that
  each macro output is a root), the unit's activity, ``xru_top_func_TT.sdc``
  and the SPEF, every entry must hold, and the sequential, combinational and
  clock power of the unit's own cells must each lie within 0.5% of the
  figures of sign-off's power check.

These faulty inputs were seen to fail, on the hand-off views of the layout of
``a42059b``:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``tests/cases/handoff_sdc_source.sdc`` after the func SDC at SS
     - FAIL on its ``source`` line and on its ``at_mean_arrival`` budget
   * - ``tests/cases/handoff_sdc_missing.sdc`` after the func SDC at SS
     - FAIL on three warnings: a port and a pin that the unit does not have, and a path with no valid endpoint
   * - the unit's activity with every tenth entry dropped
     - FAIL: 176,563 entries for the 196,181 pins and ports
   * - the unit's activity with every density but the clocks' scaled by 0.8, through the power check
     - FAIL: sequential 9.459 mW against sign-off's 10.427, combinational 138.401 against 172.958
   * - ``tests/cases/power_view_unclosed.lib`` given to ``power_view.py``
     - FAIL: a group is not closed
   * - the partition's power view given again to ``power_view.py``
     - FAIL: it has no timing group

The power check alone does not notice dropped entries: with every tenth
entry dropped, OpenSTA's propagation filled in the missing pins and the unit's
own cells came to 187.205 mW against 187.173 mW. The entry count is the part
of the check that catches it.
