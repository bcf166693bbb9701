Release 1.0 run
===============

Release 1.0 is commit ``1848930``. From a clean clone of it, ``make
signoff`` gave SIGNOFF PASS at both levels under the release bars and passed
the project's own checks, two further DRC draws passed, and ``make handoff``
gathered and checked every view. Its layout is that of commit ``a42059b``,
which was signed off first (the earlier runs below): the rebuilt DEF,
netlists, abstracts and timing views of both levels equal that build's byte
for byte, and the GDS files differ only in the dates that their library and
cell records carry. Every figure of both levels' runs equals that build's,
except the simulator's run time. This record gives what was run, how long it
took and what came out.

Commands
--------

All from a clean clone of ``1848930`` with ``build`` a link to an empty
folder::

    make signoff THREADS=8 PART_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--release
    make top-abstract
    signoff run signoff/xru_top.toml --only drc --seed 2 --out build/signoff/drc_seed2 -j 2
    signoff run signoff/xru_top.toml --only drc --seed 3 --out build/signoff/drc_seed3 -j 2
    make handoff THREADS=4

``make signoff`` ran each level's whole sign-off run with ``--release``, which
runs every check and adds the release bars (the recorded figures checked, and
nothing open), so one run per level is both the whole run of ``make
signoff`` and the level's ``signoff run --release``. ``make top-abstract``
and the two DRC draws, one after the other, ran beside the top's run once its
layout was done; ``make handoff`` ran after ``make signoff``. (At ``1848930``
``make handoff`` does not make the unit's abstract itself; the next commit
makes it do so.)

Time
----

=============================================  =======================================
Step                                           Wall clock
=============================================  =======================================
``make signoff``, in all                       201 minutes
partition flow (in the above)                  1 minute
partition ``--release`` run (in the above)     12 minutes
top flow (in the above)                        5 minutes
top ``--release`` run (in the above)           182 minutes, with the DRC draws beside it
own checks (in the above)                      1 minute
``make top-abstract``                          1 minute
DRC draw, seed 2                               103 minutes at 2 cores
DRC draw, seed 3                               113 minutes at 2 cores
``make handoff``                               23 minutes
=============================================  =======================================

Verdicts
--------

==============================  ==================================================
Run                             Result
==============================  ==================================================
xru_part, ``--release``         SIGNOFF PASS, 28 checks (the record included)
xru_top, ``--release``          SIGNOFF PASS, 30 checks (the record included)
own checks                      all pass, ``check-ir-hierarchy`` included
xru_top DRC, seed 2             PASS, 325 of 1,625 windows, no judged marker
                                (325,753 markers in 16 rules that stock blocks
                                break too)
xru_top DRC, seed 3             PASS, 325 of 1,625 windows, no judged marker
                                (328,466 markers in 14 rules that stock blocks
                                break too)
``make handoff``                passes, 31 files; one listed miss (OpenSTA with
                                the timing views keeps 156,503 of the unit's
                                196,181 activity entries), below
==============================  ==================================================

The logs are in runs/excerpts/release_1_0_*.txt. The top's whole run drew
the default DRC windows (325 of 1,625, 334,974 markers in 15 rules that
stock blocks break too, none judged), so three draws of 325 windows each
have passed on this layout.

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
VDD 2.403%, VSS 2.451%, against 3%.

Hand-off
--------

``make handoff`` (23 minutes, exit 0) confirmed that the GDS and DEF of each
level are the files that the ``--release`` runs judged, gathered the views and
read every view back into a bare OpenSTA 3.1.0
session (doc/checks.rst, Hand-off read-back). Its ``build/handoff`` holds 31
files and the read-back logs, listed with their commands, commits and sums in
``manifest.rst``:

- ``xru_top.gds``: the unit with the eight partitions merged in (the SRAMs are
  black boxes);
- ``xru_part.lef`` and ``xru_part_SS.lib``, ``_TT.lib``, ``_FF.lib``: the
  partition abstract;
- ``xru_top.lef`` and ``xru_top_SS.lib``, ``_TT.lib``, ``_FF.lib``: the
  unit's abstract;
- ``xru_part.v`` and ``xru_top.v``: the final netlists;
- ``xru_part.spef`` and ``xru_top.spef``: one per level, since sign-off's
  extractions for the slow, typical and fast corners are identical;
- ``xru_top_{func,shift,bist}_{SS,TT,FF}.sdc``: nine SDC files that stand
  alone, with the port budgets as numbers;
- ``xru_part_virus_activity.tcl`` and ``xru_top_virus_activity.tcl``: the
  virus activity that power and IR drop used, counted from 668.644 to
  901.565 ns of the workload run's 1,426.35 ns;
- ``xru_part_TT_power.lib`` and ``fakeram_256x128_power.lib``: power views
  for reading that activity in OpenSTA;
- ``xru_top_ir_VDD.png``, ``xru_top_ir_VSS.png`` and their
  ``.voltage.csv`` files: the IR maps per rail;
- ``manifest.rst``.

Every mode's SDC at every corner read alone without a warning and timed within
10 ps of the mode's own constraints in the same timer (worst difference
2.9 ps, setup at FF). Each level's activity file has one entry for every pin
and port (72,911 and 196,181). The partition's entries all hold with its
timing view. At the unit, the check with the timing views fails as a listed
miss: OpenSTA keeps 156,503 of the 196,181 entries, since its activity
propagation passes no clock-to-output arc and it keeps a set activity only
where that propagation arrives, so the macros' outputs and the logic that
only they drive lose theirs. With the power views (the same Liberty without
timing groups) every entry holds, and with ``xru_top_func_TT.sdc`` and the
SPEF OpenSTA gives the unit's own cells 187.202 mW against sign-off's
187.173 mW (sequential 10.428 against 10.427, combinational 172.985 against
172.958, clock 3.789 against 3.789), which passes the 0.5% bound of each
group. The IR maps that ``make ir-maps`` drew from the top's run equal the
committed pictures in runs/ byte for byte.

Earlier runs of the same layout
-------------------------------

Commit ``a42059b`` was signed off first, and commit ``5d949e4``, which adds
only the top's recorded figures, passed ``signoff run --release`` at both
levels. Its hand-off stopped at the activity check that is now a listed miss.
Those runs follow as they were recorded.

Commands of the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Time of the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~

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

Verdicts of the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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

Hand-off attempt of the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

First attempt
~~~~~~~~~~~~~

The release run of ``0c389dc`` finished the partition but not the top: the
machine's out-of-memory killer stopped the top's sign-off command, which held
20 GB, while a second whole run of the top and two DRC draws shared the
machine. Its checks run alone then passed crossings, slack, power and IR,
and failed electrical on 43 scan-enable pins at 371.8 ps against 320 ps,
which ``a42059b`` fixed (runs/top_closure.rst).
