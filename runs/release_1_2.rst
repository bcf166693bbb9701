Release 1.2 run
===============

Release 1.2 mends two faults of release 1.1 in the RTL and lays the top out
again from it. An AXI write whose address and data beats came in different
cycles was taken and forgotten, and its master waited for ever. A TDR capture
two ``tck`` cycles after the update that starts a test, or just after a core
reset, read DONE 1 with FAIL 0 after a test that had found a faulty SRAM. The
``DERR_LANES`` register of ECO 1 is now in the RTL, and ECO 1's scripts,
patches and configuration stay in the tree outside the build; they run at
``fb4b039``. The partition did not change.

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
============================  ==========  ========  ======  =======  ========

(The flow's own routed timing on the open extractor's parasitics, func mode.
The first three ran on the release 1.1 RTL with ``DERR_LANES`` merged, the
rest on the release 1.2 RTL.)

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

Sign-off
--------

The layout of ``14650fc`` was signed off in the working checkout at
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
                                VSS (runs/excerpts/release_1_2_xru_top.txt), 175
                                minutes
own checks                      all pass (runs/excerpts/release_1_2_own_checks.txt)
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
moved by 0.5 mV. The miss stands in signoff/pending.

=====================================  ==================  ==================
Figure                                 xru_top, 1.1        xru_top, 1.2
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

What was not run
----------------

- The top's run under the release bars, which needs a passing whole run
  first, and DRC draws with seeds other than the default.
- ``make handoff`` of the 1.2 layout, which is not signed off.
- A whole sign-off run on a layout that meets the drop on VSS (the trial
  above passed ``power`` and ``ir`` only).
