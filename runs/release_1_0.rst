Release 1.0 run
===============

Release 1.0 has not gone out. Its run, ``make signoff`` from a clean clone of
commit ``0c389dc``, finished the partition but not the top, so neither the
unit's verdict nor ``make handoff`` exists for it. This record gives what
was run on that commit's layout, what ended and what did not.

Commands
--------

All from a clean clone of ``0c389dc`` with ``build`` a link to an empty
folder::

    make signoff THREADS=8 PART_SIGNOFF_FLAGS=--record TOP_SIGNOFF_FLAGS=--record
    signoff run signoff/xru_part.toml --release --out build/signoff/xru_part_release -j 4

and, once the top's whole run had stopped, on the same build::

    signoff run signoff/xru_top.toml --only crossings --out build/signoff/top_crossings -j 4
    signoff run signoff/xru_top.toml --only slack,electrical --out build/signoff/top_slack -j 4
    signoff run signoff/xru_top.toml --only clocks --out build/signoff/top_clocks -j 4
    signoff run signoff/xru_top_eval.toml --only power,ir --out build/signoff/top_ir -j 4

``xru_top_eval.toml`` is an uncommitted copy of the top's configuration with
``macro_mw.xru_part = 15.716``, the partition's power from its own whole run,
because a run of single checks has no partition run to take it from. The DRC
draws ran from the working tree's build of the same commit, whose DEF is the
clone's byte for byte::

    signoff run signoff/xru_top.toml --only drc --seed 2 --out build/signoff/drc_seed2 -j 2
    signoff run signoff/xru_top.toml --only drc --seed 3 --out build/signoff/drc_seed3 -j 2

What happened
-------------

The partition's flow took a minute and its whole run 17 minutes (SIGNOFF
PASS, 27 checks, figures recorded), and its ``--release`` run 26 minutes
beside other runs (SIGNOFF PASS, 28 checks, the record included). The top's flow took 8 minutes. The
top's whole run then stopped after 46 minutes with grid, LVS and placement
passed: the machine's out-of-memory killer ended the sign-off command, which
held 20 GB, while a second whole run of the top (commit ``03d5f22``) and two
DRC draws shared the machine. That second run had been stopped the same way
20 minutes earlier, about two hours in. A whole run of the top needs the
machine to itself.

Results on the layout of 0c389dc
--------------------------------

==============================  ==================================================
Check                           Result
==============================  ==================================================
xru_part, whole run             SIGNOFF PASS, 27 checks; with ``--release`` 28
xru_top, whole run until it     lock, size, structure, design, equivalence, RTL
stopped                         proof, bench, coverage, placement, gatesim (memory
                                BIST through TCK on the final netlist), mutants,
                                LVS and grid PASS
xru_top crossings               PASS, 7 of 7 (the chain-end miss of ``03d5f22`` is
                                gone)
xru_top slack, electrical       slack PASS (54 items): setup +20.6 ps at SS,
                                hold +6.7 ps at FF, every mode. electrical
                                FAIL: 43 scan-enable pins at 371.8 ps against
                                320 ps at SS (signoff/pending)
xru_top clocks                  not finished when this record was written
xru_top power and IR drop       PASS: VDD 1.698%, VSS 1.769% against 1.8%,
                                with each partition at 15.7 mW; 370.8 mW
xru_top DRC, seeds 2 and 3      PASS each, 325 of 1,625 windows a draw, no
                                judged marker (326,063 and 328,690 markers in
                                rules that stock blocks break too)
own checks                      scan shift, four-state, flat timing, clock
                                spread, utilization and SLVT pass;
                                ``check-ir-hierarchy`` cannot run without the
                                top's whole-run report, so it fails
==============================  ==================================================

The whole run of ``03d5f22`` (the same flow but for the scan chain order at
the west end) had passed lock, size, structure, design, equivalence,
coverage, RTL proof, bench, gatesim (memory BIST through TCK on the final
netlist included), mutants, LVS, placement, DRC (default draw), grid, power,
parasitics, electrical, slack (+17.3 ps setup at SS, +4.5 ps hold at FF in
every mode), corners and macros before it stopped, and failed crossings
(runs/excerpts/xru_top_signoff.txt). The lines of the release run and of
the single checks are in runs/excerpts/xru_top_release_signoff.txt.

Not run or not finished: the top's whole run on ``0c389dc``, with its
rebuilt, levels, goals, sdc, constrained, exceptions, routing and record
checks; ``signoff run --release`` on the top; ``make handoff``. The README
says that the unit is not signed off.
