Release 1.2 run
===============

Release 1.2 mends two faults of release 1.1 in the RTL and lays the top out
again from it. An AXI write whose address and data beats came in different
cycles was taken and forgotten, and its master waited for ever. A TDR capture
two ``tck`` cycles after the update that starts a test, or just after a core
reset, read DONE 1 with FAIL 0 after a test that had found a faulty SRAM. The
``DERR_LANES`` register of ECO 1 is now in the RTL, and ECO 1's scripts,
patches and configuration stay in the tree outside the build; they run at
``fb4b039``. The partition did not change. The top's first layout
(``14650fc``) missed the static IR-drop limit on VSS; with the top's M5
straps at 2.7 um pitch the layout of ``4dbfdef`` met it, and that is release
1.2's layout.

The tests
---------

The ``registers`` run now writes with the data beat first and with the
address beat first, the second raised two ``axi_clk`` cycles after the first
is taken, and both again with ``axi_bready`` held 0 for six cycles. The
``bist_fault`` run restarts a test whose SRAM 7 fails and captures at U+2
(Update-DR at ``tck`` rise U, the shortest TAP path), and captures again right
after an 8-cycle core reset (doc/testbench.rst). Built against the release
1.1 RTL, both runs failed on exactly those checks and the other ten runs
passed::

    registers   write to 00c with its data first: wready 1 while a data beat is held
                ... 0 of 1 writes answered (address beats 10, data beats 10 taken)
                IRQ_ENABLE after a write with its data beat first is 0000001f, expected 0000000d
    bist_fault  capture two tck cycles after a start: DONE 1 with FAIL 00, expected DONE 0 or FAIL 80
                capture straight after a core reset: DONE 1 with FAIL 00, expected DONE 0 or FAIL 80

On the mended RTL all twelve runs pass. Sign-off plants both release 1.1
behaviours as faults (``tests/cases/axi_lone_beat_lost.patch``,
``tests/cases/tdr_fail_unsynchronized.patch``), with the six faults of
``DERR_LANES``, and the bench caught all eight (``signoff run --only
lock,design,bench,mutants,faults``, the checks of ``make ci``).

The layout
----------

The top's flow of release 1.0 was run on the new RTL. Four things had to
change before it met timing, each seen in a run below (``runs/runs.csv``).

============================  ==========  ========  ======  =======  ========
Run                           Stage       Setup SS  TNS     Hold FF  Cells
============================  ==========  ========  ======  =======  ========
top_1_2_trial                 final       -20.8     -40.9   +8.9     66,234
top_1_2_reset                 final       +34.1     0       -5.9     68,772
top_1_2_hold                  final       +34.1     0       +2.7     68,946
top_1_2_rtl_split             global rt.  -160.7
top_1_2_rtl_move              global rt.  -93.5     -1836   +3.7
top_1_2_rtl                   final       -13.1             +11.5
top_1_2_relays                final       +36.8     0       +4.4     66,692
top_1_2, ``14650fc``          final       +36.8     0       +9.9     66,787
top_1_2_m5m6 (4 threads)      final       +20.3     0       +9.6     68,958
top_1_2_m5, ``4dbfdef``       final       +37.9     0       +12.6    67,965
============================  ==========  ========  ======  =======  ========

(The flow's own routed timing on the open extractor's parasitics, func mode.
The first three ran on the release 1.1 RTL with ``DERR_LANES`` merged, the
rest on the release 1.2 RTL. The last two are those of The drop on VSS below.)

Core reset. In ``top_1_2_trial`` the worst path ran from
``u_core_reset.rst_n_stage[1]`` to ``u_regs.lane_en[4]`` at -20.8 ps: the
stage sits at x = 162 um, but the inverter between it and the partitions'
reset pins was placed at x = 565 um among its loads, so the reset went 400 um
east and back to the register file at x = 165 um, through 14 buffers and the
inverter. The
placement now moves the gates between the stage and the partitions' reset
pins to the stage after the final global placement, and repair builds the
tree from there (+34.1 ps). On the new RTL the stage's own net had more than
64 loads and was split by column, and the gates that were moved included the
column buffer, so the reset to ``u_part4`` missed by 160.7 ps
(``top_1_2_rtl_split``). The stage's nets are now kept out of the split. Taken
before the placement, the walk found only the inverter, and that run missed by
93.5 ps on broadcast paths into ``u_part0`` with the east end's clock about
60 ps later than before (``top_1_2_rtl_move``); it was stopped at global route
and not analysed further. The gates are taken after the placement.

Hold of the exchange inputs. The tree stage repairs the 1,152 ``xchg_in``
registers' hold on the placement's estimates, and the global-route stage
leaves them alone because its estimates read the east end's clock 45 ps late.
In ``top_1_2_reset`` the routed clock reached some east-end port registers
later than the tree stage had seen, and 32 inputs missed hold at FF (worst
-5.9 ps). A new stage on the routed database (``flow/top_hold.tcl``) times the
extracted routes at FF and gives each register input within the margin of
missing hold one ``BUFx2`` for each 10 ps of shortfall, legalizes them with
every other cell locked and reroutes their nets. At a 3 ps margin it added
174 buffers (+2.7 ps). Sign-off had read 1.0's hold at FF 3.9 ps below the
flow's (+8.5 against +12.4 ps), so the margin is 10 ps: on the release layout
95 inputs got a buffer, and the flow reads +9.9 ps.

Long scan hops. With the new RTL, one top chain went from the east fence
into a strip that holds only register-file flops, about 500 um in one hop.
The scan flop's Liberty times SI in mission mode too, and repair had left the
hop as 20 small buffers, -13.1 ps at SS into ``u_regs.g_lane[3].u_corr_count``
(``top_1_2_rtl``). Every hop longer than 70 um now runs through trunk buffers
at the broadcast trunks' spacing, kept from repair (168 buffers), and the
routed top met setup by +36.8 ps after 399 Vt swaps (``top_1_2_relays``).

First sign-off, layout of 14650fc
---------------------------------

The layout of ``14650fc`` was judged in the working checkout at
``04d1ee6``, whose build inputs equal that commit's by their content stamps::

    make top-signoff THREADS=10 TOP_SIGNOFF_FLAGS=--record
    make part-signoff THREADS=2 PART_SIGNOFF_FLAGS=--release   (beside it)
    make own-checks THREADS=2

==============================  ==================================================
Run                             Result
==============================  ==================================================
xru_part, ``--release``         SIGNOFF PASS, 28 checks, every figure as in 1.0
                                and 1.1 (runs/excerpts/release_1_2_xru_part.txt)
xru_top, ``--record``           SIGNOFF FAIL, 29 checks passed, ``ir`` failed on
                                VSS (runs/excerpts/release_1_2_14650fc_xru_top.txt),
                                175 minutes
own checks                      all pass
                                (runs/excerpts/release_1_2_14650fc_own_checks.txt)
==============================  ==================================================

The top's static drop at the virus load is 1.70% on VDD, at
``_09247__relay3`` (549.2, 180.6), and 1.85% on VSS, 13.0 mV at
``_09300__trunk3`` (554.9, 192.2), against 1.8%::

    FAIL  ir           1 of 2 items passed, 9196 s
            fail drop/VSS: 1.8546 % (at most 1.8), 13 mV at _09300__trunk3 (554.85, 192.24)
    SIGNOFF FAIL xru_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, record

Release 1.1's layout read 1.78% on VSS at the same kind of cell. The worst
cells are the broadcast's trunk buffers of the east partition column in the
upper band, which in a 30 x 24 um window around the spot draw 5.9 mW of the
top's 210.4 mW in the virus window. The cells that this release adds there
draw nothing that counts: the 168 scan relay buffers take 0.35 mW in all
(7.8 uW within that window) and the 95 hold buffers 0.07 mW, and the top's
cells draw 210.4 mW against 214 to 218 mW in the closure runs of 1.0
(runs/top_closure.rst). The trunks' places follow
each bit's register and pins, which the new placement moved, so the drop
moved by 0.5 mV. The miss stood in signoff/pending until the layout of
``4dbfdef``.

=====================================  ==================  ==================
Figure                                 xru_top, 1.1        xru_top, 14650fc
=====================================  ==================  ==================
setup at SS / TT / FF                  +16.8 / +205.5 /    +36.9 / +147.1 /
                                       +248.3 ps           +195.6 ps
hold at SS / TT / FF                   +44.2 / +27.2 /     +32.5 / +19.9 /
                                       +9.2 ps             +9.8 ps
shift setup at SS                      over 4.4 ns         4.46 ns
pins over the slew limit (320 ps)      0                   0 (worst 262.8 ps)
clock pin slew at TT (60 ps limit)     38.1 ps             30.8 ps
IR drop VDD / VSS (1.8% limit)         1.71 / 1.78%        1.70 / 1.85%
unit power at the virus load           370.9 mW            368.1 mW
cells synthesized / routed             17,964 / 69,427     18,062 / 66,787
DRC judged markers, LVS                0, clean            0, clean (0 of
                                                           74,165 nets open)
mutants, control mutants               30 of 30, 20 of 20  30 of 30, 20 of 20
faults planted and caught              6 of 6              8 of 8
=====================================  ==================  ==================

Setup and hold are the worst of the func and bist modes, which read the same
apart from setup at SS (+46.6 ps in bist).

A trial for the drop
--------------------

In a clone of ``04d1ee6`` with only ``trunk_lines`` 6 and
``trunk_band_share`` 0.5625 in flow/top_settings.tcl (six trunk lines at the
spacing of the five, spread over more of each band), the top's flow gave
setup +27.2 ps at SS with no Vt swap, and the hold stage found 1,000 inputs
under its margin (worst -11.1 ps), the most that it takes in a run, so hold
at FF stayed at +6.4 ps after 1,405 buffers (run ``top_1_2_lines6``).
``signoff run --only power,ir`` on it, with each partition given its 15.7 mW
as the whole run gives it, read VDD 1.63% and VSS 1.797% at
``_09108__trunk_east`` (609.4, 221.4), passing by 0.003%, and 371.9 mW for
the unit. The change is not in the flow: it leaves almost no margin, and no
whole run has been made on it.

The drop on VSS
---------------

The VSS map of the whole run on ``14650fc`` (``build/signoff/xru_top/ir``)
shows where the 13.0 mV came from. Around the worst cell, at x = 555 um in the
upper band, the rows that hold trunk buffers read 11 to 13 mV and the rows
between them 6 to 7 mV, 2 um away: about half of the drop lies between a cell
and the M5 strap that feeds its rail. The broadcast's trunk buffers and relays
draw 7 to 16 uW each at the virus load (10 to 23 uA), and in a 30 x 24 um
window there stand 104 trunk buffers and 273 relays. The currents of that run show the
stacks of vias from the M2 rails to M5, 5.4 um apart along each VSS rail,
carrying up to 0.145 mA each (vias of 1 x 3, 1 x 2 and 1 x 2 cuts), and each
rail carrying the current of up to 2.7 um of cells to them over 18 nm of M1
and M2.

The partition has M5 and M6 straps at 2.7 um pitch for the same reason. Two
layouts were made with the top's straps that dense, and judged with
``signoff run --only power,ir`` and each partition at the 15.7 mW of its own
run, as in the six-line trial:

==================  ===========  =====  =====  ========  =========  ==========
Run                 Straps       VDD    VSS    Power     Setup SS   Hold buff.
==================  ===========  =====  =====  ========  =========  ==========
top_1_2 (before)    M5 5.4 um    1.70%  1.85%  368.1 mW  +36.8 ps   95
top_1_2_m5          M5 2.7 um    1.62%  1.65%  372.5 mW  +37.9 ps   1
top_1_2_m5m6        M5, M6 2.7   1.62%  1.65%  384.8 mW  +20.3 ps   1,021
==================  ===========  =====  =====  ========  =========  ==========

(``top_1_2`` is the whole run's figure; ``top_1_2_m5m6`` ran at four threads.)

With M5 at 2.7 um the top's own cells read at most 7.9 mV on VDD and 9.6 mV
on VSS, at the east fence's trunk buffers, where they read 11.9 and 13.0 mV
before; the worst of the unit is now at the partitions' supply pins, 11.35 mV
on VDD at ``u_part2`` and 11.56 mV on VSS at ``u_part3``, as in the run of
``14650fc`` (11.37 and 11.57 mV). Dense M6 straps as well took 18% of M6's tracks,
the top's busiest layer, and gave the same drop with worse timing, so the flow
takes M5 only (``4dbfdef``). M5's use at global route stays at 22%.

The routed hold stage of that run found one input under its margin. It now
searches with room for every register data pin and stops if the search fills
it (seen to stop with a room of two paths), so the cap of 1,000 endpoints that
the six-line trial met is gone (``04de822``).

Sign-off of the layout of 4dbfdef
---------------------------------

In a clone at ``4dbfdef`` (the top built there by ``make top-final
THREADS=8``, the partition's build and its release run taken over from the
checkout of ``04d1ee6``, whose partition inputs equal ``4dbfdef``'s by their
content stamps)::

    make top-signoff THREADS=10 TOP_SIGNOFF_FLAGS=--record
    signoff run signoff/xru_top.toml --only drc --seed 2 --out build/signoff/drc_seed2 -j 2   (beside it)
    signoff run signoff/xru_top.toml --only drc --seed 3 --out build/signoff/drc_seed3 -j 2   (beside it)
    make own-checks THREADS=2
    make handoff THREADS=4

A first start of the whole run was stopped after 28 minutes, when the power
and IR trial showed that the pending VSS row would fail as "nothing fails";
the row was taken out and the run started again.

==============================  ==================================================
Run                             Result
==============================  ==================================================
xru_part, ``--release``         SIGNOFF PASS, 28 checks, the run of the first
                                sign-off above (runs/excerpts/release_1_2_xru_part.txt)
xru_top, ``--record``           SIGNOFF PASS, 30 checks, 170 minutes
                                (runs/excerpts/release_1_2_xru_top.txt)
DRC draws, seeds 2 and 3        PASS, 0 judged markers in each, on 325 windows
                                that each seed drew, 107 and 108 minutes at 2 cores
                                (runs/excerpts/release_1_2_drc_seeds.txt)
own checks                      all pass (runs/excerpts/release_1_2_own_checks.txt)
``make handoff``                exit 0, 70 files; every read-back check passes but
                                the listed miss (The hand-off, below), 23 minutes
                                (runs/excerpts/release_1_2_handoff.txt)
==============================  ==================================================

::

    PASS  ir           2 of 2 items passed, 9290 s
    SIGNOFF PASS xru_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

=====================================  ==================  ==================
Figure                                 xru_top, 14650fc    xru_top, 4dbfdef
=====================================  ==================  ==================
setup at SS / TT / FF                  +36.9 / +147.1 /    +38.1 / +207.0 /
                                       +195.6 ps           +239.1 ps
hold at SS / TT / FF                   +32.5 / +19.9 /     +37.5 / +19.9 /
                                       +9.8 ps             +6.2 ps
shift setup at SS                      4.46 ns             4.35 ns
pins over the slew limit (320 ps)      0 (worst 262.8 ps)  0 (worst 269.4 ps)
clock pin slew at TT (60 ps limit)     30.8 ps             35.1 ps
port registers from the mean arrival   16.5 ps             20.3 ps (47.2 allowed)
IR drop VDD / VSS (1.8% limit)         1.70 / 1.85%        1.62 / 1.65%
unit power at the virus load           368.1 mW            372.5 mW
cells synthesized / routed             18,062 / 66,787     18,062 / 67,965
DRC judged markers, LVS                0, clean (0 of      0, clean (0 of
                                       74,165 nets open)   75,343 nets open)
mutants, control mutants               30 of 30, 20 of 20  30 of 30, 20 of 20
faults planted and caught              8 of 8              8 of 8
=====================================  ==================  ==================

Setup and hold are the worst of the func, shift and bist modes; setup at SS
is +38.1 ps in func and bist alike. The worst drop is now at the partitions'
supply pins (11.3 mV on VDD at ``u_part2``, 11.6 mV on VSS at ``u_part3``).
The run wrote its figures to runs/signoff.csv; against the first sign-off,
cell area rose 2.5% (10,170.8 um2) and power 1.2%.

Hold at FF is +6.2 ps in sign-off, from ``scan_in[2]`` to the scan input of
``u_part0``, where the flow's own timing read +12.6 ps at its worst. That pin
is a partition input, which the routed hold stage does not buffer: the stage
treats register inputs of the top only. The project's flat timing check reads
that path at +0.2 ps at FF (``flat_hold_crossing_FF_ps``), and the top's
``xchg_in`` paths at +3.1 ps, because its port paths start from the mean clock
arrival that the constraints take over the flat unit's registers, 12 ps
earlier at FF than the top's own (244.2 against 256.1 ps). Both pass, with the
8 ps hold uncertainty of the constraints inside them, but the margin is
thinner than on the first layout (+9.8 ps in sign-off, +13.1 ps flat).

The hand-off
------------

``make handoff`` first stopped at the func SDC of TT: written out without the
reference register, it read 193.3 ps of setup against 207.0 ps with the
mode's own constraints, on the output ``sync_done``. The script wrote each
output budget with the reference register's early clock arrival for -max and
its late one for -min, while the timer counts the late one for -max and the
early one for -min at both ends of a path (344.0 and 297.7 ps at TT at one
register), so every output budget came out tighter by the spread between
the two. The releases 1.0 and 1.1 hand-offs were written by the same rule;
there the output paths were not the worst of any mode and corner, so the
check passed. With the rule mended (``2028d3b``) the hand-off ran through:
every SDC of the three modes and three corners reads within 0.6 ps of the
mode's own constraints, the partition's and the unit's views read alone, the
power views give the top's own cells 188.98 mW, within 0.5% of sign-off's in
each group, and the listed miss of every release stands (157,754 of 196,774
activity entries taken with the timing views). The manifest records the
gathering at ``2028d3b`` with the new IR maps not yet committed.

What was not run
----------------

- The top's run under the release bars (``--release``) on the layout of
  ``4dbfdef``. It needs the recorded figures of a whole run, which the run
  above wrote; it is left for the next release step.
- A whole sign-off run on the six-line trial or the M5 and M6 trial, which
  were judged by ``power`` and ``ir`` only.
