Ocarina-XRU design plan
=======================

The exchange check-and-replay unit (XRU) sits between sixteen compute tiles and
the processor's exchange. It adds a SEC-DED (72,64) code to every word that the
tiles send, picks out of the sixteen exchange buses the words that each tile's
schedule names, delivers them at their scheduled cycle with single errors
corrected, and repeats a whole exchange phase from its own copy when any
receiver on the chip sees a double error. It is built in ASAP7 for 943 ps
(1.06 GHz) at the slow corner (SS, 0.63 V, 100 C) and moves one 64-bit word per
lane per cycle in each direction.

What the unit shows at its pins and registers is given in the Ocarina-XRU
interface specification. This plan explains how the unit is built and where its
sizes and budgets come from. Figures marked as estimates come from our own
counts, and the first synthesis and layout replace them (see Measured sizes).

Levels
------

The unit is eight hardened copies of one partition, ``xru_part``, under the
unit top, ``xru_top``. Partition ``k`` serves tile lanes ``2k`` and ``2k+1``,
and exchange bus ``b`` carries the words of send lane ``b``. Partitions 0 to 3
form the lower row and 4 to 7 the upper row, west to east.

========  ==================  =============================================  ==================
Level     Instances           Contents                                       Cells (estimate)
========  ==================  =============================================  ==================
xru_part  u_part0 to u_part7  two send lanes with their half of the          13,000
                              retained-copy logic, capture of the sixteen
                              buses, two receive lanes
xru_top   the unit            exchange port registers and broadcast, eight   17,000, before port
                              SRAMs in collars, replay sequencer, event      buffers and repeaters
                              counters, AXI4-Lite register file, memory
                              BIST controller, test data register
========  ==================  =============================================  ==================

The SRAMs, clock gates and synchronizers stand behind wrapper modules
(``xru_ret_ram``, ``xru_clock_gate``, ``xru_sync``). The alignment buffer depth
``ALIGN_DEPTH`` and the sync distances live in the package ``xru_pkg``, so the
top instantiates the partition with no parameter override.

Send path
---------

A send lane is two registers deep inside the partition, and the top adds one
port register at the east end of the spine. For a word that the tile offers in
cycle ``t``:

=====  =====  ==========  ===========================================================
Stage  Cycle  Place       Work
=====  =====  ==========  ===========================================================
S1     t+1    north edge  valid (``tile_tx_valid`` and the lane's enable) and the data,
                          from the tile or, in a repeat, from the prefetch buffer
S2     t+2    south edge  SEC-DED encode into the 72-bit send register, which drives
                          the partition's ``xchg_out``
port   t+3    east end    the top's register on the unit's ``xchg_out``
=====  =====  ==========  ===========================================================

The encoder is the extended Hamming (72,64) code of the interface
specification. Each check bit is the XOR of at most 35 data bits, and ``c[0]``
can be formed from the data bits directly, so no tree is deeper than seven XOR2
levels, well inside one cycle. S1 data and S2 are clock-gated. A lane that does
not send holds its last word, and the exchange sees that word again.

Retained copy
-------------

Each partition keeps the words that its two lanes send in the current phase in
one ``fakeram_256x128`` (256 rows of 128 bits, one port, no write mask) in the
spine, behind the top's collar. A row holds two consecutive words of one lane,
so lane ``L`` of the partition owns rows ``128L`` to ``128L+127`` and its word
``n`` goes to row ``128L + n/2``, even words in the low half. The SRAM keeps
the 64-bit data, and a repeat encodes it again in S2. Because the rows belong
to a lane and not to a cycle, any phase of at most 256 words per lane fits,
whatever cycles the words are sent in.

Writing
~~~~~~~

An even word waits in the lane's ``first`` register. When the odd word is in
S1, the pair loads the partition's write register at the same edge as S2, and
the SRAM writes it at the next edge. The write register drives ``ret_*`` and,
through the collar's BIST mux, the SRAM pins with no other logic, because the
path from the partition's register to ``wd_in``, top-level wire included, has
one cycle.

When both lanes complete a pair on the same edge, lane 0 takes the write
register and lane 1's pair waits one cycle in a pending register. A lane
completes at most one pair every second cycle, so the pending register is
always empty again before the next collision. For example, with both lanes
sending every cycle from cycle 0, the SRAM writes rows 0, 128, 1, 129 and so
on, one row per cycle, and the workload run writes every SRAM on every cycle of
its window.

When a phase ends, a lane with an odd count still holds its last word in
``first`` and writes it as a half row. The two lanes' half rows go one per
cycle behind any pending row, and the last one is in the SRAM five cycles
after ``sync_end``, long before ``sync_done``. The end of the phase is held in
the partition with a flush flag per lane, because a one-cycle end pulse would
flush only one of the two half rows. A lane that offers a 257th word still
sends it on the exchange, but no row is written for it, and the partition
reports the phase as not replayable until the next phase starts. Without that
rule the 257th word of lane 0 would be flushed as a half row into row 128, the
first row of lane 1.

Reading in a repeat
~~~~~~~~~~~~~~~~~~~

In a repeated phase the tiles rerun their static ``tile_tx_valid`` schedule
from cycle 0 and the unit ignores ``tile_tx_data``. S1 takes each lane's next
stored word from a prefetch buffer of six words per lane, so every S2 load
falls on the same cycle of the phase and carries the same word as the first
time. Read slots alternate between the two lanes every cycle. A lane reads in
its slot when it has rows left and its buffer has room for two more words,
counting the reads still in flight. A row reaches the buffer two cycles after
its read is issued and S1 can take it one cycle later. For a
``sync_replay_ack`` in cycle ``a``:

======  ==============================================================================
Cycle   Event
======  ==============================================================================
a       ``sync_replay_ack`` at the unit pin
a+1     ``ctl_replay`` at the partitions, and the read pointers return to each lane's
        first row
a+2     first address registered at the end of the cycle, then one read per slot
        while the buffers have room
a+4     first row in lane 0's buffer at the end of the cycle, both buffers full
        (six words) by the end of a+9
a+16    cycle 0 of the repeat, the tiles' first valid can arrive and S1 pops the
        first stored word at the end of the cycle, ``tile_replay`` asserted
a+19    the first repeated word on ``xchg_out``, for a lane that sends in cycle 0
======  ==============================================================================

The buffer is six words deep because a lane that sends on every cycle pops one
word a cycle and gets two words every second cycle, so the buffer has to cover
the read latency and the wait for the lane's slot. With four words, the room
check lets the next read go only after two pops, and that row arrives three
cycles later, one cycle after the fifth word is due. The room check does not
count a pop on the same edge, which keeps ``tile_tx_valid`` out of the read
request path, and with that rule five words fail too. The pipeline model
underflows with four and five words and passes with six.

In a repeat, a bus differs from the first pass only before the lane's first
word of the phase, where it still shows the word that the lane sent last.
Receive schedules take no word there. A phase whose repeated valid schedule
differs from the first is outside the Ocarina-XRU interface specification.

Receive path
------------

Every partition registers all sixteen 72-bit buses and selects two of them per
cycle, one for each of its receive lanes. The tile gives ``tile_rx_take``,
``tile_rx_sel`` and ``tile_rx_hold`` in the cycle ``c`` in which the word is
at the partition's ``xchg_in`` pins, one cycle after it was at the unit pins.
For a word taken in cycle ``c`` with hold ``h``:

=====  =======  ==============================================================
Stage  Cycle    Work
=====  =======  ==============================================================
R1     c+1      capture all sixteen buses (1,152 flops, no enable) and the codes
R2     c+2      four 4:1 selects per lane, by ``sel[1:0]`` within groups of four
R3     c+3      final 4:1 select by ``sel[3:2]``
R4     c+4+h    alignment buffer write, and read of the slot that falls due, or
                bypass for hold 0
R5     c+5+h    syndrome and correction
R6     c+6+h    tile-side output registers (``tile_rx_*``)
=====  =======  ==============================================================

The latency from the partition pin to the output register is 6 + ``h`` cycles,
so a hold-0 word meets the 6-cycle bound of the compiler's schedule with
nothing to spare. An extra stage anywhere in R1 to R6 would break the schedule,
so timing has to be met within these six.

The ``xchg_in`` pins are interleaved by bit, with bit ``j`` of buses 0 to 15
side by side. The sixteen R1 flops and the first 4:1 selects of one bit then
sit under their own pins, and the 1,152-bit broadcast narrows to 576 bits
within a few microns of the edge. Both lanes' selects share the R1 flops. Each
``sel[1:0]`` pair drives 288 select inputs, so it gets a buffer tree in R2's
cycle.

The alignment buffer is a ring of ``ALIGN_DEPTH`` slots per lane, written by
slot and read through one ``ALIGN_DEPTH``-to-1 mux. Its slot, conflict and
delivery rules are in the Ocarina-XRU interface specification, section Receive
path. The decoder forms the seven syndrome bits and the overall parity in seven
XOR2 levels, decodes the error position and flips one bit, about 350 ps at the
slow corner (estimate).

Sync handshake and replay
-------------------------

The unit takes part in the chip's sync barrier, so the decision to repeat is
made once for the whole chip after every word of the phase has been checked.
The events and their cycles are in the Ocarina-XRU interface specification,
section Sync handshake and replay. The top registers each sync input once at
the east edge and passes it to the partitions as ``ctl_phase_start``,
``ctl_phase_end`` and ``ctl_replay``, one cycle after the unit pin.

Vote
~~~~

At ``sync_done`` every unit votes. ``sync_replay_req`` asks for a repeat when a
double error was delivered in the phase or in the current repeat, or when a
core reset has happened since the phase started. ``sync_replay_ok`` offers the
repeat when no lane went past 256 words and the copy is complete. The network
repeats only when some unit asks and none vetoes, and it keeps the retry count
and its limit. The register file holds no retry limit.

The copy is incomplete after a core reset and while memory BIST runs, because
either one can leave rows that are not the phase's words. A ``sync_start`` that
finds BIST idle makes it complete again. For example, a lane sends 100 words
and ``core_rst_n`` alone is pulsed after word 50. The unit then asks for a
repeat and vetoes it at the next ``sync_done``, and the network aborts, so the
phase is reported as lost instead of being repeated from a copy that holds only
the later words.

A reset's request holds until the next ``sync_start`` and is not cleared when a
repeat starts. A unit that is reset after it voted, and then misses or
mishandles the acknowledge, therefore asks and vetoes again at the end of the
repeat. For the same reason a unit whose copy becomes incomplete during a
repeat also asks at its end, since the rows it sent may have been overwritten.
The message model checks both cases.

Sync distances
~~~~~~~~~~~~~~

``SYNC_DONE_DELAY`` follows from the last word that the phase can deliver.
``sync_end`` in cycle ``e`` means that no take falls in cycle ``e`` or later.
A word taken in cycle ``e-1`` with the largest hold, ``ALIGN_DEPTH - 1``, is
delivered in cycle ``e + ALIGN_DEPTH + 4``, and its ``err_uncorrectable`` is at
the partition pin in the same cycle. The top then needs three registers: one
beside the partition, the sequencer's phase flags in the middle of the spine,
and the sync outputs at the east edge. That gives ``e + ALIGN_DEPTH + 7``. We
fix ``sync_done`` at ``ALIGN_DEPTH + 8`` cycles after ``sync_end`` (20 with
the chosen 12 slots), which leaves the top one spare stage for the 300 um from the sequencer
to the sync pins. The copy is final earlier than that, since the last half
row is in the SRAM at ``e + 5``.

``REPLAY_START_DELAY`` must cover the read pipeline and enough prefetch for a
lane that sends on every cycle. The pipeline model passes with the repeat
starting six cycles after the acknowledge and underflows at five. We fix it at
16 cycles. That leaves ten cycles for a retiming stage on the acknowledge's run
from the east edge to partition 0 and keeps the distance independent of
``ALIGN_DEPTH``. Both figures live in ``xru_pkg``. A change of ``ALIGN_DEPTH``
moves ``SYNC_DONE_DELAY``, and the Ocarina-XRU interface specification has to
follow.

Models
~~~~~~

The replay rules were model-checked in Murphi before the sequencer and the
retained-copy RTL were written (``make model``). What the two models cover,
what they leave out and what they found is described in Replay models.

Register file
-------------

The AXI4-Lite slave runs on ``axi_clk``. Its registers are listed in the
interface specification, section Register file. Every register that an event
sets (counters, syndrome capture, interrupt status) lives in the ``core_clk``
domain, so no one-cycle event can fall between two ``axi_clk`` edges.

=========  ========  ========================================================
Step       Clock     Work
=========  ========  ========================================================
accept     axi_clk   address and data taken in one cycle or one after the other,
                     the first held in the slave
write      core_clk  one-cycle pulse in the core cycle after the accepting edge,
                     the register bank updates
read       axi_clk   the read data register samples the core registers through
                     the read mux at the accepting edge
=========  ========  ========================================================

Because the rising edges are aligned, a core register that changes at the same
edge as the read is sampled is not yet seen, and the read mux has one core
period (943 ps), not one AXI period, to settle. These crossings are timed with
30 ps more uncertainty in each direction for the skew between the two clock
ports (58 ps for setup and 38 ps for hold).

Memory BIST
-----------

BIST runs March C- with a solid and then a checkerboard background on every
SRAM that the mask selects, one operation per cycle. That is ten operations per
row, 2,560 per background and about 5,200 cycles (5 us) in all. The controller
in the middle of the spine sends registered commands (address, enables, data
code, compare enable and expected code) to the collars, which expand the
128-bit pattern locally.

=====  ==================  ===================================================
Step   Place               Work
=====  ==================  ===================================================
B1     spine, middle       controller state and command register
B2     collar              command register, then the BIST side of the mux
B3     SRAM                read or write
B4     collar              compare ``rd_out`` with the expected pattern, sticky
                           fail bit
=====  ==================  ===================================================

The test data register sits at the west end on ``tck``. START and MASK cross
into ``core_clk`` through two-flop synchronizers, and MASK is qualified by the
synchronized START. BUSY, DONE and FAIL cross back through one synchronizer
from status registers in the controller, which load FAIL from the collars two
cycles before DONE rises and clear it two cycles after DONE falls, at a start
and at a core reset alike. DONE then changes at least two cycles apart from
BUSY and from FAIL, and FAIL is captured only with DONE, so no capture pairs
DONE 1 with another test's FAIL. The
core side starts a test only on a 0-to-1 change of the synchronized START,
with its history flop reset to 1, so a START that powers up as 1 never starts a
test in mission mode.

Clocks and resets
-----------------

The core clock enters at the west edge. The plan was an unbranched run to a
root at the centre of the spine and a tree matched in wire length from there.
The tree builder instead grows one tree from the pin, whose first levels run
east along the spine as a chain of large buffers, over the partition clock
pins, the east-end register bank and the top's other registers. The SRAM clock
pins are taken off before the tree is built and hung on the nearest leaf that
clocks their own collar. ASAP7 has one RC set, so wire delay does not shrink
at the fast corner, and the spread between the spine's two ends is checked at
both corners against its 60 ps budget. Each partition clock pin gets delay
buffers for the gap between the top's mean arrival and the partition's own
insertion delay, taken from its timing views, and the west column's pins come
40 ps later still, because the broadcast to them is the top's longest path.

========  =======================  ============================================
Clock     Root                     Reaches
========  =======================  ============================================
core_clk  centre of the spine      partitions, SRAMs, port registers, sequencer,
                                   counters, BIST
axi_clk   west end                 AXI slave and its read data register
tck       west end                 test data register
========  =======================  ============================================

The ``axi_clk`` tree clocks only the register file at the west end and came
out 131 ps shorter than ``core_clk``'s. Every AXI write into the core side is
a path of half an ``axi_clk`` period, whose hold repair then took that much
delay, so delay buffers at the ``axi_clk`` root bring its mean arrival to
``core_clk``'s at SS. The register-file crossings then see only the mismatch
of the two trees and the port skew. ``tck`` is asynchronous and its small tree
is not balanced with the others.

Resets are synchronous and active low, one per domain. ``core_rst_n`` is
registered twice in the top, and the second stage feeds both the top's logic
and the partitions, which register it once more. The AXI slave also takes
the pin itself on an ``axi_clk`` edge, so that its readies fall before the
register bank enters reset (a timed path between the related clocks, under
the pin's ``core_clk`` budget). ``axi_rst_n`` and
``tap_rst_n`` are registered on entry in their own domains. Only control state
is reset, not the wide data registers. The minimum lengths and what each reset
clears are in the Ocarina-XRU interface specification, section Resets.

Modes
~~~~~

=====  ======================================  ==========================================
Mode   Clocks                                  Case analysis
=====  ======================================  ==========================================
func   core_clk 943 ps, axi_clk 1,886 ps       ``scan_en`` 0, ``scan_mode`` 0
       (divided by 2, edges aligned),
       tck 40 ns
shift  every clock port as its own 10 ns       ``scan_en`` 1, ``scan_mode`` 1
       clock, 100 ps skew between ports
bist   as func                                 ``scan_en`` 0, ``scan_mode`` 0, collar
                                               select held on the BIST side
=====  ======================================  ==========================================

Clock gating uses the ASAP7 ICG cell behind ``xru_clock_gate``, with its test
enable driven by ``scan_en``.

Scan
~~~~

The design is full scan with mux-D flops, which the flow swaps in after the
floorplan and stitches by location after a first global placement. Each
partition has 16 chains and the top has 16 of its own. Unit chain ``i`` runs
through chain ``i`` of the partitions in the order 0, 1, 2, 3, 7, 6, 5, 4 and
then through the top's chain ``i`` to ``scan_out[i]``, about 3,200 flops long,
which takes about 32 us per load at 100 MHz. The first plan put the top's
chain ahead of the partitions. Partition 0's scan inputs would then have come
from top flops instead of the ``scan_in`` pins, and the equivalence proofs of
the top, which compare every partition input with the RTL while ``scan_en`` is
0, failed on them. With the top's chains last, only the unit's ``scan_out``
pins change, and those are declared as added by the layout. The TDR's 48 flops
on ``tck`` stay off the chains, because the TDR is itself a shift register
between ``tap_tdi`` and ``tap_tdo`` and is tested through the TAP.

The scan flop's Liberty times SI whatever SE holds, so every hop of a chain is
also a mission-mode path of one core period, and a chain may not cross the
unit in one hop. Each top chain therefore starts at partition 4's scan output
and ends at its ``scan_out`` pin, both at the west end. The spine's
``core_clk`` flops are cut by height into 32 strips and the east end's into 16
slices, and chain ``i`` runs east along strip ``2i``, snakes through east slice
``i`` and comes back west along strip ``2i + 1``. The last chain takes the 68
``axi_clk`` flops of the register file near its west end, ahead of its last
eight ``core_clk`` flops, because a chain that ended on ``axi_clk`` would give
``scan_out`` half a core period in mission mode.

A lock-up latch (``DLLx1``, transparent while its clock is low, clocked by the
launching flop's clock net) is placed wherever a chain passes from a flop on
one clock port to a flop on another. The next flop then sees a new bit only
after the launching clock falls, so such a crossing keeps about half the 10 ns
shift period for setup and hold. With the order above, the top has two, both
in the last chain: one from ``core_clk`` to ``axi_clk`` and one back. Chains
between partitions and into the top stay on ``core_clk`` and are timed like
any other path of the top. The scan shift check runs ``core_clk`` 100 ps after
``axi_clk``, the skew that integration allows between clock ports in shift
mode.

Floorplan
---------

The two partition rows face each other across a central spine. The lower row
is placed mirrored about the x axis (MX) and the upper row as drawn (R0), so
every partition's south edge, with the exchange and SRAM pins, faces the spine.
Tile pins sit on the unit's north and south edges straight over each
partition's own tile pins. The exchange pins take the whole east edge, with the
port registers and buffers beside them, and the sync pins join them there. The
register file, the test data register, the scan ports and the clock and reset
pins are at the west end. The requirement's "upper row mirrored" is read as one
row mirrored so that every south edge faces the spine, the only arrangement in
which both of its statements hold.

The eight SRAMs (16.72 x 84 um) stand upright in the spine as one back-to-back
pair per partition column, R0 or MY so that their M4 pins stay on track. The
left one (pins west) serves the lower partition and the right one (pins east)
the upper. The sequencer and the BIST controller sit in the middle of the
spine, between the second and third columns.

================  =================================  ===============================
Item              Plan (estimate)                    Basis
================  =================================  ===============================
partition         135 x 40 um core, 54% utilization  cells, then the south pins
channel           8 um between partitions in a row   at most 10 um, routing only
SRAM pin channel  8 um on each side of a pair        266 wires to the SRAM pins
spine             150 um high                        2,450 long wires at the east
                                                     column
west end          24 um                              register file, TDR, scan ports
east end          at least 30 um                     2,304 port registers and buffers
unit              about 630 x 235 um, rounded up     the items above; the chip's
                  to the 50 um bump pitch            bump grid
================  =================================  ===============================

The unit is repeated along the exchange, so its outline is rounded up to
multiples of the bump pitch, and every copy then sees the same bumps. The
width that the rounding adds goes to the east end, and the height to the
spine. The east fence, which holds the exchange port registers and their
buffers, starts 15 um east of the last partition column. That strip is where
every outbound wire meets the last column's own exchange pins and where the
broadcast trunks leave the fence, and the global route overflowed there
without it.

Partitions route M1 to M6 with their supply pins on M6, and the top routes to
M7. M8 and M9 carry power from a bump array at 50 um pitch over the whole unit,
alternating VDD and VSS, with M7 straps down to the partitions' M6 pins and the
top's own grid. M8 and M9 run as VDD and VSS pairs of 2 um straps (the kit's
widest, 1 um apart) every 6.25 um, one pair centred on each bump row and column, and each bump's 16 um
pad feeds the straps of its net under it. With one pair every 25 um on M9 the
top's VDD drop was 4.94%. Inside a partition, M5 and M6 straps at 2.7 um pitch
feed the M1 rails. The top's own cells have M5 straps at 2.7 um pitch too,
since at 5.4 um the rails and via stacks under the broadcast's trunk buffers
took the top over its VSS limit (runs/release_1_2.rst).

Sizes and margins
-----------------

Partition cells
~~~~~~~~~~~~~~~

We count the flops from the pipeline above, with ``ALIGN_DEPTH`` at 8 and six
prefetch words per lane, and the logic from the muxes, codecs and counters that
sit between them. All figures in this section are estimates.

=================================================  =====  ===========
Group                                              Flops  Logic cells
=================================================  =====  ===========
S1, S2 and ``first``, two lanes                      400
write and pending registers, counters, flags         300
prefetch buffers and read control                    800
R1, sixteen buses and codes                        1,170
R2 and R3                                            740
R4 slots, tags and output registers                1,390
R5, R6 and event registers                           390
4:1 selects in R2 and R3                                  2,300
alignment buffer read and control                         1,150
SEC-DED decoders and encoders                             1,700
send and prefetch muxes, write register source            1,950
counters, control and clock gates                           450
total                                              5,190  7,550
=================================================  =====  ===========

Flops and logic together come to about 13,000 cells. At 0.36 um2 for a scan
flop and about 0.11 um2 for an average logic cell, and with the 6% that timing
repair adds to earlier ASAP7 blocks, the partition needs about 2,900 um2.
``ALIGN_DEPTH`` changes each lane by 72 flops per slot and a wider read mux,
about 12,000 cells at 4 slots and 14,000 at 12. Even at 12 slots the estimate
stays well under the requirement's 22,000 cells per partition, so we expect the
first synthesis to correct the planned size rather than fill it. The top comes
to about 4,900 flops (2,304 exchange port registers, 51 counters of 32 bits,
event registers, AXI slave, collars, BIST and TDR) and 17,000 cells, plus about
4,700 port buffers and several thousand repeaters on the spine buses. The unit
as placed then comes to about 140,000 cells against the planned 192,000.

Partition outline
~~~~~~~~~~~~~~~~~

At 54% utilization the 2,900 um2 of cells need a core of about 5,400 um2, which
at 3:1 is 127 x 42 um. The south edge then decides. It holds about 1,620 pins
(1,152 ``xchg_in``, 144 ``xchg_out``, 266 ``ret_*``, the ``ctl_*`` and
``err_*`` ports and the clock). M3 and M5 at two-track spacing give a slot
every 72 and 96 nm, 24.3 slots per um, and we let pins take at most half of
them so that the router can still reach every pin from the core. That needs 133
um of slots and a core 135 um wide, so the partition comes out at about 135 x
40 um, or 3.4:1. The floorplan script widens the outline this way by itself. A
partition with more than about 3,300 um2 of cells would reach 3:1 with the pins
inside the same share.

The north edge holds 284 tile pins and the west edge 37 (``cfg_*``, ``scan_*``
and ``core_rst_n``), both far below their slots.

Unit outline, channels and spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit is 24 um at the west end, four partitions with three 8 um channels
between them, and 30 um at the east end, about 630 um wide. It is two
partitions and the spine high, about 235 um.

The channels between partitions carry only the 37 west-edge wires of one
partition and the M7 straps, which need under 2 um of tracks. We keep them free
of cells, because rows that narrow beside a macro get no tap cells, and 8 um
leaves room for the wires, the straps and the partitions' halos within the
10 um limit. The SRAM pin channels are also 8 um. There, 266 wires per SRAM
come down from the partition and turn onto the M4 pins along the SRAM's 84 um
edge, and M3, M5 and M7 give about 510 vertical tracks in 8 um, half of them
used.

The spine is sized at the east column, where the most wires cross. There the
1,152 broadcast wires, up to 1,152 outbound wires and about 150 control wires
(``ctl_*``, ``err_*``, scan, reset and BIST commands) all run east to west,
about 2,450 in all. The horizontal layers are M4 (48 nm pitch) and M6 (64 nm).
Over the 84 um of SRAM, M1 to M4 are blocked, and about a tenth of M6 goes to
straps. At 70% use of the remaining tracks, a spine of height ``H`` gives 0.7 x
((H - 84)/0.048 + 0.9 x H/0.064) tracks, which is about 2,440 at ``H`` = 150
um. The top's global routing with the real buses sets the final height.

Each broadcast bit runs as one trunk from its register in the east fence,
in the band of the spine above or below the SRAM pairs that is nearer its
register, with a buffer at each partition column and one midway between,
about 70 um apart. At a column the trunk buffer drives two drop buffers, one
for each row's partition pin. The drop for the row in the bit's own band
stands beside the trunk, and the drop for the far row stands at that row's
pin, because the 130 um across the SRAM pairs gave the pin a 198 ps edge
when the drop stood at the trunk, and the partition's input setup time
follows that edge. The broadcast switches on every cycle of the virus load
and takes 59% of the top's own power, so the trunks of a band take turns on
five lines across the middle 45% of the band, rather than one line ten
rows deep, which carried the top's worst drop.

Pins of the unit
~~~~~~~~~~~~~~~~

The east edge holds 2,311 pins (``xchg_in``, ``xchg_out`` and the seven sync
pins). On about 235 um, M4 and M6 at two-track spacing give 4,280 slots, so the
pins use 54% of them, or 27% of the tracks. That is a little over the share
that we allow at the partition edges, and the port registers beside the pins
keep every wire to a few microns. The 284 tile pins over each partition and the
about 160 west-edge pins need no more than a few percent of their edges.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's ports are timed against budgets of our own, derived from the
wire that the top puts outside each port. The longest run is from the east-end
registers to partition 0's farthest ``xchg_in`` pin, about 590 um along the
spine and 75 um across it. From the platform's layer figures (M4 about 20 ohm
and 0.19 fF per um, M6 about 12 ohm) and the slow corner's buffer tables, a
repeated wire costs about 0.9 ps per um on M4 with ``BUFx4`` repeaters and
about 0.5 on M6 with larger ones (estimates).

==========================  =======  =======  ==========================================
Ports                       Outside  Minimum  Basis
==========================  =======  =======  ==========================================
``xchg_in``                 700 ps   40 ps    east-end register and up to 670 um of
                                              trunk; at least a register and a buffer
``xchg_out``                800 ps   0 ps     the same run back to the east end
``ctl_*``, ``err_*``        600 ps   0 ps     port register and the spine
``cfg_*``, ``core_rst_n``   600 ps   0 ps     a run of the same length from the west end
``scan_*``                  600 ps   0 ps     chains run partition to partition
                                              through the top
``tile_*``                  425 ps   -35 ps   the unit's 377 ps, the top's port buffer
                                              (45 ps) and under 10 um of wire
``ret_*`` outputs           100 ps   0 ps     SRAM setup (50 ps), 60 um of wire and the
                                              collar's mux
``ret_rdata``               240 ps   0 ps     ``rd_out`` 218 ps after the SRAM clock,
                                              and 60 um
==========================  =======  =======  ==========================================

The first top placement timed the broadcast to partitions 0 and 4 at up to
660 ps and the outbound run at 775 ps, so ``xchg_in`` moved from the planned
600 ps outside to 700 ps and ``xchg_out`` to 800 ps. Inside the partition,
pin to R1 then has 943 - 28 - 700 = 215 ps and needs about 60 ps (port buffer,
a few microns and setup), and S2 to the pin has 115 ps, which the send
registers' useful skew of up to 20 ps serves. The minimum delays matter for
hold. A minimum of 0 ps on ``xchg_in`` cost three hold buffers a bit, about
110 ps at SS, which the top's longest path could not spare. The tile inputs'
-35 ps covers the top's tree reaching some partitions 12 ps late at FF and the
15 ps by which the two-corner repair session reads input hold better than
sign-off does. The SRAM figures rest on the kit's abstract model, which has
typical timing only, and are estimates. Its 50 ps hold requirement holds at
the fast corner too, so the write register's path to the SRAM gets hold
buffers.

Port budgets count from the mean clock arrival at the port registers, the
sign-off convention, at both levels. The insertion delay is then not part of
any budget, and the chip's clock tree balances it. For the unit's ``xchg_out``
this leaves 943 - 472 - 28 = 443 ps for the east-end register's offset from the
mean, its clock-to-output, a few microns and the port buffer, about 140 ps. For
``xchg_in`` it leaves 491 ps for the port buffer and setup.

Clock insertion and spread
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the west pin to the root is about 315 um, and from the root to the
east-end bank or to partition 0's clock pin another 300 um. At 0.6 to 0.8 ps
per um of buffered clock wire, plus the last levels and the partitions' own
trees (about 100 ps), the unit's insertion delay comes to about 550 ps at the
slow corner (estimate). At the fast corner it is smaller, but less so than cell
delays, because wire delay does not shrink there.

The spread of arrivals between the two ends of the spine is budgeted at 60 ps
at both corners. Sign-off requires the registers on port paths to sit within
30 ps of the mean arrival, or 5% of the period (47 ps). Centred on the mean, a
spread of 60 ps keeps every end within 30 ps, which meets the rule whichever
of the two limits applies.
On the boundary paths inside the unit the same 60 ps costs little. The
broadcast and outbound buses keep more than 200 ps of setup margin inside the
partition, and the shortest of them, into the east column, need 68 ps of data
delay plus the flop's hold, which their port buffers and a few hold buffers
give. Clock-pin slew is held to 60 ps at the typical corner, the sign-off
limit for ASAP7.

IR drop
~~~~~~~

Static IR drop is limited to 3% per rail at 1.25 times the power-virus power.
Drop scales with current, so at the virus power, which sign-off simulates, the
limit is 3% / 1.25 = 2.4%. The drops of the two levels add along the path from
a bump to a cell. The partition takes 0.6% from its M6 pins to its cells, and
the top takes 1.8% from the bumps through M9, M8 and M7 to those pins and to
its own cells. The split gives the top three quarters, because a partition's
current runs at most a few microns to its nearest M6 strap, while the top
carries the whole unit's current sideways from bumps up to 50 um away. At 50 um
pitch about 60 bumps cover the unit, half of them VDD (estimate). Each SRAM is
counted with its abstract Liberty's power and 4 mW more (estimate, since the
SRAM is an abstract model).

Measured sizes
--------------

The first synthesis and placement replaced the estimates below. Cell counts
are the synthesized netlists at SS with registers kept (``make part-synth``,
``make top-synth``), and the outlines are the floorplan scripts' results. The
synthesis figures come from commit ``a4942b7``, the routed figures from commits
``0ec4285`` (partition) and ``733a9eb`` (top); the routed cell counts,
clock arrivals and added cells below are of the release layout, commit
``a42059b``.

==========================================  ==================  ==================
Figure                                      Plan (estimate)     Measured
==========================================  ==================  ==================
partition cells at ALIGN_DEPTH 4, 8, 12     12,000, 13,000,     10,738, 11,656,
                                            14,000              12,977
partition flops at the chosen depth         5,200               5,725
partition cell area                         2,900 um2           2,459 um2
                                                                synthesized,
                                                                3,261 um2 routed
top cells, without partitions               17,000              17,823
chosen ALIGN_DEPTH                          8                   12
partition outline                           135 x 40 um         137.43 x 45.90 um
unit outline                                630 x 235 um        650 x 250 um
                                                                (162,500 um2)
routed cells, partition and top             not estimated       16,754 and 68,009
routed cells, unit                          192,000 (the        202,041
                                            requirement's)
core_clk insertion delay, slow corner       550 ps              mean arrival
                                                                421 ps at the
                                                                top's registers
core_clk insertion delay, fast corner       under 550 ps        mean arrival 268 ps
spread between the spine's ends             60 ps at most       18.5 ps at SS,
                                                                3.8 ps at FF
==========================================  ==================  ==================

The requirement asks for about 22,000 cells per partition and lets the
alignment buffer move between 4 and 12 slots to get there. Even at 12 slots
the partition has about 13,000 cells, so ``ALIGN_DEPTH`` is set to 12, the
nearest the design can come, and the planned size is corrected to the measured
one rather than padded. With 12 slots ``SYNC_DONE_DELAY`` is 20 cycles and a
hold of 12 to 15 is a schedule conflict. The routed unit holds 8 x 16,754
partition cells plus 68,009 top cells, 202,041 in all (layout of ``a42059b``),
most of the top's share
being repeaters on the broadcast, port buffers and hold buffers.

``make top-cell-kinds`` sorts the cells that the top's flow adds after
synthesis by the names that each stage gives them, and fails on a cell of
no known kind. On the layout of commit ``a42059b`` the top holds 68,025 cells
without taps and fill. 17,822 of the 17,823 synthesized cells remain, and the
flow added 50,203:

=========================  ======  ======
Kind                       Cells   Share
=========================  ======  ======
broadcast repeaters        19,584  39.0%
setup repair               14,692  29.3%
hold buffers               9,897   19.7%
port buffers               4,090   8.1%
electrical repair          979     2.0%
scan                       626     1.2%
clock tree                 300     0.6%
long-wire slew buffers     31      0.1%
column buffers             4       0.0%
tie cells                  0       0%
added after synthesis      50,203  100%
=========================  ======  ======

The broadcast takes 17 buffers for each of its 1,152 bits (one at the east
fence, then a relay, a trunk buffer and two drop buffers at each of the four
columns). The clock tree row holds the tree builder's buffers, the delay
buffers on the partitions' clock pins and at the ``axi_clk`` root, and the
SRAMs' own clock buffers. The scan row holds two lock-up latches, the
``scan_en`` buffer and the 623 repair buffers of the ``scan_en`` and
``scan_mode`` trees. Given the partition's synthesized netlist in place of the
top's, the report failed as it should, with 17,804 added cells of no kind.

The hold buffers are mostly on the broadcast inputs (3,759, or 3.3 a bit).
The input budget's minimum is 0 ps from the mean clock arrival, so each
input needs its register's hold time and the 8 ps of uncertainty from its
own wire, and they keep 11.2 ps of hold at least. Before, the repair on the
global routes read the east end's clock about 45 ps later than the routed
tree has it, and put 6.5 buffers on every bit (run record of the top's
closure).

The outline follows from the partitions at 54% and the floorplan. Four
partitions of 137.43 um with three 8 um channels, 24 um at the west end and
at least 30 um at the east end come to 627.72 um, rounded up to 650 um on the
bump pitch. Two partitions of 45.90 um, two 2.7 um edge strips and the 150 um
spine come to 247.2 um, rounded up to 250 um, which leaves the spine 152.8 um
high.
