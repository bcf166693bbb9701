Release 1.3 run
===============

Release 1.3 mends the AXI slave of release 1.2, which took address, data and
read beats in the first cycles of a core reset, and lays the top out again
from the new RTL. The slave held its readies at 0 from a flop that took the
reset after its two-stage pipeline, the same ``rst_n`` that resets the
register bank, so the readies could first fall in cycle ``f+3`` or ``f+4``
while the bank was in reset from ``f+2``. A write presented in the
``axi_clk`` cycle that spans ``f+1`` and ``f+2`` was taken at the edge that
ends ``f+2``, answered OKAY and lost (design review, finding 28). The flop
now takes ``core_rst_n`` at the pin as well (``22e5f56``), so the readies
are 0 from ``f+1`` or ``f+2`` in the two phases of ``axi_clk`` and no beat
is taken at the edges that end ``f+2`` to ``r+2``. The partition did not
change.

The tests
---------

``reset_min`` now keeps the slave busy with writes and reads back to back
across six core resets of 8 cycles, with ``f`` at an ``axi_clk`` edge and
between two, and fails on any beat at the edges that end ``f+2`` to ``r+2``
(doc/testbench.rst, AXI traffic across a core reset). Built against the
release 1.2 RTL, with ``workload`` and ``reset_core`` beside it (both
passed), it failed on exactly that in all six resets::

    MISMATCH cycle 5184: core reset in cycles 5182 to 5189, f    at an axi_clk edge: address beat of write 3 (awaddr 00c, wdata 00000013, together) taken at the axi_clk edge that ends cycle 5184 (f+2)
    MISMATCH cycle 5230: IRQ_ENABLE after write 3 (awaddr 00c, wdata 00000013, together) written across a core reset is 00000001, expected 00000013
    MISMATCH cycle 6156: core reset in cycles 6153 to 6160, f between axi_clk edges: address beat of write 3 (awaddr 00c, wdata 00000013, together) taken at the axi_clk edge that ends cycle 6156 (f+3)

On the mended RTL all twelve runs pass, and the first beat after the reset
is taken at ``r+5`` or ``r+6``. Sign-off plants the 1.2 slave as a fault
(``tests/cases/axi_beat_in_core_reset.patch``), beside the two 1.1 faults
and the six of ``DERR_LANES``; ``signoff run --only
lock,design,bench,mutants,faults`` on ``1265618`` caught all nine, and the
mutants passed. The review of the change (doc/design_review.rst, Release 1.3
review) ran its own simulations of the top and found the change sound; its
three findings are closed.

The layout
----------

The top's flow ran unchanged on the new RTL. A clean clone of ``1e7f07b``
with a new, empty build folder built the partition (``make part-final``,
whose inputs are the same at ``22e5f56``), was brought forward to
``22e5f56`` and built the top (``make top-final``), at 8 layout threads.
Synthesis gave 18,052 cells
where 1.2 had 18,062, and the layout kept the floorplan, grid and clock
structure of 1.2 (``runs/runs.csv``, ``top_1_3``). The pin placer, which
places each port by the cells it connects, put ``core_rst_n`` beside the AXI
pins (west edge, 169.9 um, was 113.9 um), and some other west and east pins
moved along their edges by up to about 20 um (doc/integration_pins.rst).

==========================  =============  =============
Flow figure                 1.2, 4dbfdef   1.3, 22e5f56
==========================  =============  =============
setup at SS, routed         +37.9 ps       +31.8 ps
hold at FF, routed          +12.6 ps       +10.0 ps
hold buffers, routed stage  1              19
global route overflow       140 tracks     124 tracks
cells, routed               67,965         68,583
cell area                   10,170.8 um2   10,223.8 um2
==========================  =============  =============

The routed hold stage found 19 endpoints under its 10 ps margin and gave
each a buffer: 12 ``xchg_in`` port registers and seven scan inputs of
``u_part0`` (the worst at +6.2 ps). The stage searches every endpoint, the
partitions' input pins among them. On 1.2 the flow read the worst of those
pins at +12.6 ps, above the margin, while sign-off read it at +6.2 ps.

Sign-off
--------

In that clone, brought forward to ``90a6392`` (the layout's commit with the
tests and documents that followed it; nothing that the layout reads changed
between the two, and ``make part-final top-final`` found every stage
current) and with no other change in its tree::

    make signoff THREADS=12 PART_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release
    signoff run signoff/xru_top.toml --only drc --seed 2 --out /var/cache/r13_drc_seed2 -j 3   (after it)
    signoff run signoff/xru_top.toml --only drc --seed 3 --out /var/cache/r13_drc_seed3 -j 3   (after it)
    make handoff THREADS=4                                                                      (after it)

The two DRC draws and the hand-off ran side by side once ``make signoff``
had ended, the clone then at ``1523e2f``, which only names the release in
the hand-off's manifest.

``make signoff`` ran the partition's and the top's whole runs under the
release bars, which check the recorded figures of runs/signoff.csv and allow
nothing open, and then ``make own-checks``. It took 123 minutes: the
partition's run 6, the top's 116 and the own checks 1.

==============================  ==================================================
Run                             Result
==============================  ==================================================
xru_part, ``--release``         SIGNOFF PASS, 28 checks
                                (runs/excerpts/release_1_3_xru_part.txt)
xru_top, ``--release``          SIGNOFF PASS, 31 checks, the record among them
                                (runs/excerpts/release_1_3_xru_top.txt)
own checks                      all pass (runs/excerpts/release_1_3_own_checks.txt)
DRC draws, seeds 2 and 3        PASS, 0 judged markers in each, on 325 windows
                                that each seed drew, 48 minutes each at 3 cores
                                (runs/excerpts/release_1_3_drc_seeds.txt)
``make handoff``                exit 0, 71 files; every read-back check passes but
                                the listed miss (The hand-off, below), 13 minutes
                                (runs/excerpts/release_1_3_handoff.txt)
==============================  ==================================================

::

    PASS  faults       9 of 9 items passed, 276 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS xru_top: 31 passed; not applicable: frozen, antenna, rebuilt

=====================================  ==================  ==================
Figure                                 xru_top, 1.2        xru_top, 1.3
                                       (4dbfdef)           (22e5f56)
=====================================  ==================  ==================
setup at SS / TT / FF                  +38.1 / +207.0 /    +32.0 / +185.6 /
                                       +239.1 ps           +221.0 ps
hold at SS / TT / FF                   +37.5 / +19.9 /     +30.4 / +24.3 /
                                       +6.2 ps             +9.9 ps
shift setup at SS                      4.35 ns             4.33 ns
pins over the slew limit (320 ps)      0 (worst 269.4 ps)  0 (worst 271.4 ps)
clock pin slew at TT (60 ps limit)     35.1 ps             33.5 ps
port registers from the mean arrival   20.3 ps             21.2 ps (47.2 allowed)
IR drop VDD / VSS (1.8% limit)         1.62 / 1.65%        1.63 / 1.66%
unit power at the virus load           372.5 mW            373.4 mW
cells synthesized / routed             18,062 / 67,965     18,052 / 68,583
DRC judged markers, LVS                0, clean (0 of      0, clean (0 of
                                       75,343 nets open)   75,961 nets open)
mutants, control mutants               30 of 30, 20 of 20  30 of 30, 20 of 20
faults planted and caught              8 of 8              9 of 9
=====================================  ==================  ==================

The 1.2 column is the whole run with ``--record`` (runs/release_1_2.rst);
the record check of the 1.3 run found each of the 21 recorded figures within
2% of it, so runs/signoff.csv was not written again. Setup at SS is now on
the path from ``u_axi.write_index[5]`` to a conflict counter of the register
bank. Hold at FF is +9.9 ps from ``xchg_in[359]`` to its port register in
every mode, and the new path from the ``core_rst_n`` pin to
``u_axi.core_in_reset`` is the worst hold path at SS (+30.4 ps). The worst
drop is at the partitions' supply pins, 11.4 mV on VDD at ``u_part2`` and
11.6 mV on VSS at ``u_part3``.

The partition's run read what its run of 1.2 read on the same layout (its
DEF and synthesis netlist are equal byte for byte): setup +22.1, +112.4 and
+158.5 ps at SS, TT and FF, and hold +14.0, +16.3 and +2.2 ps. The README
gave +51.5 and +66.4 ps for setup at TT and FF, figures of neither run; it
now gives these.

The project's own checks all passed. Flat hold at FF reads +6.5 ps inside
the partitions, +6.7 ps across their boundary and +7.4 ps at the top (1.2:
+6.5, +0.2 and +3.1), since the hold stage now buffered the scan inputs of
``u_part0``. Flat setup at SS is +31.8 ps. The clock spine spreads 47.4 ps at
SS and 20.7 ps at FF (60 ps allowed), and the unit's drop at 1.25 times the
virus load is 2.30% on either rail.

The hand-off
------------

``make handoff`` (13 minutes, exit 0) gathered 71 files from the layouts and
the two runs above and passed every read-back check but the listed miss of
every release (runs/excerpts/release_1_3_handoff.txt). Each SDC of the three
modes and three corners reads within 0.5 ps of the mode's own constraints
(hold at FF 9.7 ps against 9.6, sign-off 9.9). Read with the power views, the
activity gives the top's own cells 189.87 mW against sign-off's 189.85 mW.
Read with the timing views, 158,980 of the 197,996 activity entries hold, the
listed miss. The manifest records the gathering at ``1523e2f`` with the two
new IR maps not yet committed; they are committed with this record.

What was not run
----------------

- A whole run with ``--record``: the figures of this layout lie within 2% of
  those that 1.2 recorded, so the record check passed and runs/signoff.csv
  still holds 1.2's.
