Release 1.0 run
===============

Release 1.0 is commit ``5d949e4``, the layout of commit ``a42059b``. Its
``make signoff``, from a clean clone, gave SIGNOFF PASS at both levels and
passed the project's own checks, and both levels pass ``signoff run
--release``; the hand-off is not complete (below). Commit ``5d949e4`` adds
only the top's recorded figures (runs/signoff.csv) from that run; the release
runs below ran from it, on the same build. This record gives what was run, how
long it took and what came out.

Commands
--------

All from a clean clone of ``a42059b`` with ``build`` a link to an empty
folder::

    make signoff THREADS=8 PART_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record

then, with the clone moved on to ``5d949e4``::

    signoff run signoff/xru_part.toml --release --out build/signoff/xru_part_release -j 4
    signoff run signoff/xru_top.toml --release --out build/signoff/xru_top_release -j 8
    make top-abstract THREADS=8
    make handoff THREADS=4
    signoff run signoff/xru_top.toml --only drc --seed 2 --out build/signoff/drc_seed2 -j 2
    signoff run signoff/xru_top.toml --only drc --seed 3 --out build/signoff/drc_seed3 -j 2

The partition's ``--release`` run started once ``make signoff`` had finished
the partition, beside the top's whole run; the DRC draws ran beside the top's
runs, one at a time. ``make handoff`` ran with ``flow/handoff_sdc.tcl`` of
the commit that follows this record's figures, which writes the port budgets
as numbers (see below); it reads the layout and runs and changes neither.

While ``make signoff`` built and judged the partition and began the top's
whole run, the same commit's layout, built in a second folder whose DEF
equals the clean clone's byte for byte, was judged by single checks: ``--only slack,electrical,clocks`` (slack and electrical PASS in 40
minutes, clocks PASS in 104) and ``--only power,ir`` with each partition at
its 15.7 mW (PASS, VDD 1.712%, VSS 1.775%, 35 minutes).

Time
----

=============================================  =======================================
Step                                           Wall clock
=============================================  =======================================
``make signoff``, in all                       177 minutes
partition flow and whole run (in the above)    12 minutes
top flow (in the above)                        6 minutes
top whole run (in the above)                   157 minutes (9,429 s to its last check)
own checks (in the above)                      1 minute
partition ``--release``                        22 minutes
top ``--release``                              151 minutes
DRC draw, seed 2                               89 minutes at 2 cores
DRC draw, seed 3                               88 minutes at 2 cores
=============================================  =======================================

A whole run of the top held about 20 GB of memory on the earlier attempt
(below), so only one whole top run ran at a time.

Verdicts
--------

==============================  ==================================================
Run                             Result
==============================  ==================================================
xru_part, whole run             SIGNOFF PASS, 27 checks, figures recorded
xru_part, ``--release``         SIGNOFF PASS, 28 checks (the record included)
xru_top, whole run              SIGNOFF PASS, 29 checks, figures recorded
xru_top, ``--release``          SIGNOFF PASS, 30 checks (the record included)
own checks                      all pass, ``check-ir-hierarchy`` included
xru_top DRC, seed 2             PASS, 325 of 1,625 windows, no judged marker
                                (325,753 markers in 16 rules that stock blocks
                                break too)
xru_top DRC, seed 3             PASS, 325 of 1,625 windows, no judged marker
                                (328,466 markers in 14 rules that stock blocks
                                break too)
``make handoff``                stops at the top's activity check (below)
==============================  ==================================================

Figures
-------

====================================  ==============  ==============
Figure                                xru_part        xru_top
====================================  ==============  ==============
setup at SS, every mode               +22.1 ps        +26.1 ps
hold at FF, every mode                +2.2 ps         +8.5 ps
hold at SS / TT                       +14.0 / +16.3   +43.4 / +27.2
shift setup at SS                     +9.08 ns        +4.46 ns
clock-pin slew at TT, worst           36.2 ps         38.1 ps
worst signal slew at SS               under 320 ps    250.2 ps
DRC, judged markers                   0               0
LVS                                   clean           clean, 75,387 nets
IR drop VDD / VSS                     0.21 / 0.19%    1.71 / 1.78%
power over the virus window           15.7 mW         370.7 mW (unit)
placed cells                          16,754          68,009
====================================  ==============  ==============

Across the hierarchy at 1.25 times the virus power (``check-ir-hierarchy``):
VDD 2.403%, VSS 2.451%, against 3%. The logs of both whole runs and of both
``--release`` runs are in runs/excerpts/.

Hand-off
--------

``make handoff`` confirmed that the GDS and DEF of each level are the files
that the whole runs judged, gathered the unit GDS, both levels' LEF,
Liberty at SS, TT and FF, netlists and SPEF, and read each into a bare
OpenSTA session. Every mode's SDC (func, shift, bist) at every corner read
alone with no warning and timed within 10 ps of the mode's own constraints
(worst difference 2.9 ps, setup at FF). The partition's activity file took
on all 72,911 of its pins.

The first attempt failed the shift-mode SDC at SS: the hand-off SDC read
4,887 ps of setup slack against 4,636 ps with the mode's own constraints. In
shift mode ``scan_en`` holds the test enable of the clock gates ahead of the
TDR and of the AXI read data at 1, OpenSTA then passes no rising edge through
them, and the budgets written against those registers as reference pins lost
every path from the TAP and AXI ports. The budgets are now written as numbers
that include the reference register's arrival, and the shift SDC reads
4,637.1 ps against 4,635.8 ps.

The top's activity file does not pass: in a bare OpenSTA session 39,678 of
its 196,181 entries do not take, although every entry names a pin or port of
the netlist (``get_property activity`` reports them unknown, even after
``set_power_activity`` on the pin). Sorted by the netlist, they are the
partitions' and SRAMs' own pins, 31,478 of the 31,487 pins on buffer and
inverter chains that those macros' outputs drive (such as ``rebuffer7605``
to ``rebuffer7607`` behind a partition's ``ret_we``), and 1,040 pins behind
other logic; every pin on chains from the unit's input ports takes. So
OpenSTA keeps no user activity on what the cells with timing views only
drive through buffers; the 1,040 pins behind other logic are not explained.
It matters for power: read into OpenSTA with the hand-off netlist, SPEF, TT
views and func SDC, the file gives the top's own cells 157.8 mW, against the
187.2 mW that sign-off's power check gives them (370.7 mW less the 183.5 mW
it counts for the macros), so a bare OpenSTA session reads the unit's power
low with this file. The check stays as it is and fails, so the IR maps, the
manifest and the hand-off are not complete, and release 1.0, commit
``5d949e4``, is not handed off. The IR maps in runs/ were drawn from the
top's whole run with ``make ir-maps``.

Earlier attempt
---------------

The release run of ``0c389dc`` finished the partition but not the top: the
machine's out-of-memory killer stopped the top's sign-off command, which held
20 GB, while a second whole run of the top and two DRC draws shared the
machine. Its checks run alone then passed crossings, slack, power and IR,
and failed electrical on 43 scan-enable pins at 371.8 ps against 320 ps,
which ``a42059b`` fixed (runs/top_closure.rst).
