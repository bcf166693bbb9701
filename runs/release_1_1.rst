Release 1.1 run
===============

Release 1.1 is commit ``fb4b039``: release 1.0 with ECO 1 (the
``DERR_LANES`` register, doc/eco1.rst, runs/eco1.rst) made on its routed top.
In a clone of it, ``make signoff`` gave SIGNOFF PASS under the release bars
for the partition (28 checks) and for the ECO'd top (32 checks, ``[frozen]``,
the goals and the record among them), the project's own checks passed on the
ECO'd layout, two further DRC draws passed, and ``make handoff`` gathered and
checked the views of the ECO'd layout. This record gives what was run, how
long it took and what came out.

The layout
----------

The layout that these runs judged was built from nothing in the build folder
of a clean clone of ``1f9bd2c``: the partition, the 1.0 top (whose synthesis
netlist, routed and final databases, DEF and netlist equal release 1.0's byte
for byte) and ECO 1 on it. That clone, brought to ``95196ab``, redid the
ECO's stages and gave the whole run with ``--record`` whose figures
runs/signoff.csv holds (runs/eco1.rst). Between ``95196ab`` and ``fb4b039``
only the ECO's testbench patch changed, besides the records (a capture aimed
at each partition in ``codec``, doc/testbench.rst, Release 1.1); the RTL,
its patch, the constraints, the flow and the sign-off configurations are the
same.

The release clone is a clean clone of ``fb4b039`` with ``build`` a link to a
copy of that folder, without its sign-off runs and hand-off. Make found every
stage's content stamps current, so nothing was placed, routed or repaired
again; but at ``fb4b039`` extraction, routed timing, GDS writing and the
partition abstract followed their scripts' dates, which the clone renewed,
so they ran again (7 minutes, before ``make signoff``), and so did the 1.0
top's Vt-swap stage on its routed database. Every database, DEF, netlist,
Liberty view and LEF came out equal to the folder's byte for byte; the SPEF
files differ only in their ``*DATE`` line and the GDS files only in the dates
of their library and cell records (3,127,981 and 32,986,458 records compared
with the dates left out). Commit ``42b975d`` puts those steps behind content
stamps too, and a fresh clone on a built folder then rebuilt nothing.

Commands
--------

In the release clone::

    make part-final eco1-final top-final THREADS=10
    make signoff THREADS=10 PART_SIGNOFF_FLAGS=--release ECO1_SIGNOFF_FLAGS=--release
    signoff run signoff/xru_top_eco1.toml --only drc --seed 2 --out build/signoff/drc_seed2 -j 2
    signoff run signoff/xru_top_eco1.toml --only drc --seed 3 --out build/signoff/drc_seed3 -j 2
    make handoff THREADS=4

``make signoff`` ran the partition's and the ECO'd top's whole sign-off runs
with ``--release``, which runs every check and adds the release bars (the
recorded figures checked, and nothing open), so one run per level is both the
whole run of ``make signoff`` and the level's ``signoff run --release``; it
then ran ``make eco1-own-checks``. The two DRC draws ran one after the other
beside the top's run and the hand-off; ``make handoff`` ran after ``make
signoff``.

Time
----

=============================================  =======================================
Step                                           Wall clock
=============================================  =======================================
extraction, timing, GDS, abstract (dates)      7 minutes
``make signoff``, in all                       200 minutes
partition ``--release`` run (in the above)     10 minutes
ECO'd top ``--release`` run (in the above)     189 minutes, with the DRC draws beside it
own checks (in the above)                      1 minute
DRC draw, seed 2                               104 minutes at 2 cores
DRC draw, seed 3                               100 minutes at 2 cores
``make handoff``                               20 minutes
=============================================  =======================================

Verdicts
--------

==============================  ==================================================
Run                             Result
==============================  ==================================================
xru_part, ``--release``         SIGNOFF PASS, 28 checks (the record included)
xru_top_eco1, ``--release``     SIGNOFF PASS, 32 checks (``[frozen]``, goals,
                                faults and the record included)
own checks                      all pass, ``check-ir-hierarchy`` included
xru_top_eco1 DRC, seed 2        PASS, 325 of 1,625 windows, no judged marker
                                (331,207 markers in 16 rules that stock blocks
                                break too)
xru_top_eco1 DRC, seed 3        PASS, 325 of 1,625 windows, no judged marker
                                (331,301 markers in 14 rules that stock blocks
                                break too)
``make handoff``                passes, 31 files; one listed miss, as in 1.0
                                (OpenSTA with the timing views keeps 159,666 of
                                the unit's 199,344 activity entries), below
==============================  ==================================================

The logs are in runs/excerpts/release_1_1_*.txt. The top's run drew the
default DRC windows (325 of 1,625, 339,405 markers in 15 rules that stock
blocks break too, none judged), so three draws of 325 windows each have
passed on the ECO'd layout.

Every figure of both runs equals that of the runs before them (the
partition's ``--release`` run of ``1f9bd2c`` and the ECO'd top's whole run of
``95196ab``), all 133 of the top's and all of the partition's, except the
simulator's run time and one: the ECO'd top's share of control mutants caught
is 100% (20 of 20), where the run of ``95196ab`` left one survivor (95%),
which the bench of ``fb4b039`` catches. All 30 mutants of the general draw
were caught, as before, and the six faults of the new register.

Figures
-------

Setup and hold are the worst of the func and bist modes, which read the
same. The partition's figures are release 1.0's, unchanged; the 1.0 column
of the top is release 1.0's (runs/release_1_0.rst).

====================================  ==================  ==================  ==================
Figure                                xru_part            xru_top, 1.0        xru_top, 1.1
====================================  ==================  ==================  ==================
setup at SS                           +22.1 ps            +26.1 ps            +16.8 ps
setup at TT / FF                      +51.5 / +66.4 ps    +205.0 / +247.7 ps  +205.5 / +248.3 ps
hold at SS / TT / FF                  +14.0 / +16.3 /     +43.4 / +27.2 /     +44.2 / +27.2 /
                                      +2.2 ps             +8.5 ps             +9.2 ps
shift setup at SS                     +9.08 ns            +4.46 ns            +4.45 ns
clock-pin slew at TT, worst           36.2 ps             38.1 ps             38.1 ps
port registers from the mean, worst   not a figure        24.3 ps             24.7 ps
DRC, judged markers                   0                   0                   0
LVS                                   clean               clean, 75,387 nets  clean, 76,805 nets
IR drop VDD / VSS                     0.21 / 0.19%        1.71 / 1.78%        1.71 / 1.78%
power over the virus window           15.7 mW             370.7 mW (unit)     370.9 mW (unit)
placed cells                          16,754              68,009              69,427
registers                             5,725               5,043               5,059
====================================  ==================  ==================  ==================

Across the hierarchy at 1.25 times the virus power (``check-ir-hierarchy``):
VDD 2.403%, VSS 2.451%, against 3%, as in 1.0. Flat timing across the
hierarchy: setup +16.7 ps at SS, hold +6.5 ps at FF. Spread of the clock
between the spine's ends: 18.6 ps at SS, 3.7 ps at FF. Scan: 50,827 flops on
the unit's 16 chains, shifted through.

``[frozen]`` against the 1.0 routed DEF passed 7 of 7 items (ports, pins,
pin order, outline, placement, clock tree and the rest of its list), with
445 removed cells and 16 new clock sinks matched by its exceptions. The
goals held: 1,863 cells added (at most 1,900), 445 removed (at most 445), 0
moved, 0 resized, 4,795 nets rerouted (at most 4,800).

Hand-off
--------

``make handoff`` (20 minutes, exit 0) made the ECO'd top's abstract (each
corner in a session of its own), confirmed that the GDS and DEF of each level
are the files that the ``--release`` runs judged, gathered the views and read
every view back into a bare OpenSTA 3.1.0 session (doc/checks.rst, Hand-off
read-back). Its ``build/handoff`` holds the same 31 files as 1.0's, now of the
ECO'd layout, and the read-back logs, listed with their commands, commits and
sums in ``manifest.rst``, which names ``fb4b039`` for both levels and
release 1.1.

Every mode's SDC at every corner read alone without a warning and timed within
10 ps of the mode's own constraints in the same timer (worst difference
3.5 ps, setup at FF in func mode; 2.9 ps in 1.0). The partition's activity
file has an entry for each of its 72,911 pins and ports, and all hold with its
timing view. The unit's has one for each of its 199,344 pins and ports (1.0:
196,181), and the check with the timing views fails as the listed miss of
1.0: OpenSTA keeps 159,666 of them (1.0: 156,503), for the cause given in
runs/release_1_0.rst. With the power views, every entry holds, and with
``xru_top_func_TT.sdc`` and the SPEF OpenSTA gives the unit's own cells
187.392 mW against sign-off's 187.364 mW (sequential 10.450 against 10.449,
combinational 173.137 against 173.109, clock 3.805 against 3.805), within the
0.5% bound of each group. ``make handoff`` redrew the IR maps from the
ECO'd top's run into runs/ (worst drop 1.71% on VDD and 1.78% on VSS): the
committed maps are now those of release 1.1.

The pin and clock tables of doc/integration.rst, generated again from the
abstract that this hand-off made, equal the committed ones apart from the
commit in their headers, so they were left as they are.
