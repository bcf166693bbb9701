Ocarina-XRU interface specification
===================================

The exchange check-and-replay unit (XRU) sits between sixteen compute tiles
and the processor's exchange. Each tile lane hands it one 64-bit word per
cycle to send, and the unit puts the word on the exchange as a 72-bit SEC-DED
codeword. On the receive side the unit captures all sixteen exchange buses,
picks the bus that each tile's schedule names, holds the word until its
scheduled cycle, corrects single errors and flags double errors. Every word
sent in the current exchange phase is kept in an SRAM, so that a phase in
which any receiver on the chip saw a double error can be repeated exactly.

This page is what the unit shows at its ports and registers. A testbench
written from it alone must be able to check the unit cycle for cycle. Cycle
numbers count ``core_clk`` rising edges at the unit's ports: "in cycle t"
means that a signal is sampled at the rising edge that ends cycle t, and a
registered output that changes "in cycle t" holds its new value between the
edge that starts cycle t and the edge that ends it.

Clocks
------

============  =============  ==========================================================
Clock         Period         Notes
============  =============  ==========================================================
core_clk      943 ps         1.06 GHz. Everything but the AXI interface and the TDR.
axi_clk       1,886 ps       Divided by two from the same source as ``core_clk``, rising
                             edges aligned. Crossings between the two are timed.
tck           40 ns          From the chip's IEEE 1149.1 TAP, asynchronous to both.
============  =============  ==========================================================

The integration must keep the skew between the ``core_clk`` and ``axi_clk``
ports within 30 ps. The unit's constraints add this skew to the uncertainty of
every path between the two clocks, on top of 28 ps for setup and 8 ps for
hold.

Port list
---------

Lane ``n`` (0 to 15) occupies bits ``[64n+63:64n]`` of a 64-bit field,
``[72n+71:72n]`` of a 72-bit field and ``[4n+3:4n]`` of a 4-bit field.
Partition ``k`` serves lanes ``2k`` and ``2k+1``. Exchange bus ``b`` carries
the words of send lane ``b``.

=====================  =====  ======  ===========================================
Port                   Dir    Width   Function
=====================  =====  ======  ===========================================
core_clk               in     1       core clock
core_rst_n             in     1       core reset, synchronous, active low
tile_tx_data           in     1024    word to send, per lane
tile_tx_valid          in     16      send the lane's word in this cycle
tile_rx_take           in     16      take a word for the lane in this cycle
tile_rx_sel            in     64      bus to take from, per lane
tile_rx_hold           in     64      extra cycles to hold the word, per lane
tile_rx_data           out    1024    delivered word, per lane
tile_rx_valid          out    16      a word is delivered in this cycle
tile_rx_corrected      out    16      the delivered word had a single error, corrected
tile_rx_uncorrectable  out    16      the delivered word had a double error
tile_replay            out    16      discard the phase received so far
xchg_out               out    1152    the sixteen send buses
xchg_in                in     1152    the sixteen receive buses
sync_start             in     1       cycle 0 of a new exchange phase
sync_end               in     1       every tile is at the barrier
sync_replay_ack        in     1       repeat the phase
sync_replay_abort      in     1       the phase is lost
sync_done              out    1       the unit has checked every word of the phase
sync_replay_req        out    1       the unit asks for a repeat (valid with sync_done)
sync_replay_ok         out    1       the unit can repeat the phase (valid with sync_done)
axi_clk                in     1       AXI4-Lite clock
axi_rst_n              in     1       AXI reset, synchronous, active low
axi_*                  both           AXI4-Lite slave, 12-bit address, 32-bit data
axi_irq                out    1       interrupt, level, ``axi_clk`` domain
tck                    in     1       test clock
tap_rst_n              in     1       TDR reset, synchronous to ``tck``, active low
tap_sel                in     1       the TAP's instruction selects this TDR
tap_capture            in     1       TAP in Capture-DR
tap_shift              in     1       TAP in Shift-DR
tap_update             in     1       TAP in Update-DR
tap_tdi                in     1       serial data in
tap_tdo                out    1       serial data out
scan_in                in     16      scan chain inputs
scan_out               out    16      scan chain outputs
scan_en                in     1       scan shift enable
scan_mode              in     1       test mode
=====================  =====  ======  ===========================================

The AXI4-Lite ports are ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_awprot[2:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``,
``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``.
In mission mode ``scan_en`` and ``scan_mode`` are 0.

SEC-DED code
------------

A 64-bit word ``d[63:0]`` is sent as the 72-bit codeword ``c[71:0]`` of an
extended Hamming code. Positions 1, 2, 4, 8, 16, 32 and 64 hold check bits.
The data bits fill the other positions from 3 to 71 in ascending order, so
``d[0]`` is ``c[3]``, ``d[1]`` is ``c[5]``, ``d[2]`` is ``c[6]``, ``d[3]`` is
``c[7]`` and ``d[4]`` is ``c[9]``. Check bit ``c[2^i]`` makes the XOR of all
``c[k]``, for ``k`` from 1 to 71 with bit ``i`` of ``k`` set, equal to 0.
``c[0]`` is the XOR of ``c[71:1]``.

On receive, the syndrome ``s[6:0]`` is the XOR of the positions ``k`` (1 to 71)
at which ``c[k]`` is 1, and ``p`` is the XOR of all 72 bits.

=====  =========  ==========================================================
p      s          Outcome
=====  =========  ==========================================================
0      0          clean, delivered as received
1      0 to 71    single error at position ``s`` (``s`` = 0 is ``c[0]``),
                  corrected; delivered with ``tile_rx_corrected``
1      72 to 127  uncorrectable; delivered uncorrected with ``tile_rx_uncorrectable``
0      not 0      double error, uncorrectable, as above
=====  =========  ==========================================================

An error in a check bit leaves the data unchanged and still counts as
corrected. The syndrome byte in the registers is ``{p, s[6:0]}``.

Send path
---------

A word that the tile offers with ``tile_tx_valid`` in cycle ``t`` appears on
``xchg_out`` of its lane in cycle ``t+3`` and stays there until the lane's
next word replaces it. A lane that does not send holds its last word, so the
exchange sees it again. One word per lane per cycle is accepted, with no
backpressure. A lane whose bit in ``LANE_EN`` is 0 ignores ``tile_tx_valid``.
A lane's bus is undefined from power-up until the lane's first word, and a
reset does not change it.

Every word that a lane sends in a phase is kept in the retained copy, up to
256 words per lane. A lane that offers a 257th word in one phase still sends
it on the exchange, but the phase is then not replayable.

Receive path
------------

A word that is on ``xchg_in`` in cycle ``u`` reaches the partitions in cycle
``u+1``. The tile takes it by asserting ``tile_rx_take`` in cycle ``u+1``,
with ``tile_rx_sel`` naming the bus (0 to 15) and ``tile_rx_hold`` the extra
cycles ``h`` (0 to 15). The word is delivered on the lane's ``tile_rx_*``
outputs in cycle ``u+7+h``, that is ``6+h`` cycles after the take. A lane can
take one word per cycle. Words that no lane takes are never decoded or
counted. A lane whose bit in ``LANE_EN`` is 0 ignores ``tile_rx_take``, and
words that it took before are still delivered.

In the cycle of a delivery ``tile_rx_valid`` is 1 and ``tile_rx_data`` holds
the word, corrected where the code allows. ``tile_rx_corrected`` and
``tile_rx_uncorrectable`` are 1 only in a delivery cycle, as the table above
gives. Between deliveries ``tile_rx_data`` holds the last delivered word
(undefined before the first one) and the three flags are 0.

Each receive lane holds its words in an alignment buffer of ``ALIGN_DEPTH``
slots (12 in this design). A free-running count ``t`` (modulo
``ALIGN_DEPTH``) advances every cycle. A word taken with hold ``h`` goes into
slot ``(t + h) mod ALIGN_DEPTH`` and leaves when the count reaches that slot.
In every cycle the slot that falls due is emptied and its word delivered. A
take is a schedule conflict, and its word is dropped and counted in
``CONFLICT_COUNT`` for the lane, when any of the following holds:

* ``h`` is ``ALIGN_DEPTH`` or more;
* the slot ``(t + h) mod ALIGN_DEPTH`` still holds a word;
* ``h`` is 0 and a word taken earlier is due in the same cycle (a hold-0 word
  uses the slot that is due now).

In every case the stored word is delivered as scheduled and the new one is
lost. Two takes with different holds that fall due in the same cycle are
therefore resolved in favour of the earlier take. For example, a word taken
in cycle 10 with hold 7 and a word taken in cycle 17 with hold 0 both fall
due in the same cycle. The first is delivered in cycle 23 and the second is
a conflict.

Sync handshake and replay
-------------------------

The unit takes part in the chip's sync barrier. Every event below is a
one-cycle pulse.

==================  =====  ===================================================
Event               Dir    Meaning
==================  =====  ===================================================
sync_start          in     Cycle 0 of a new phase. Send and receive entries of
                           the phase may start in this same cycle.
sync_end            in     Every tile is at the barrier. Tiles send and take
                           nothing from here until cycle 0 of the next phase
                           or repeat.
sync_done           out    Exactly 20 cycles after ``sync_end``
                           (``ALIGN_DEPTH + 8``), once every word taken in the
                           phase has been decoded.
sync_replay_req     out    Valid only with ``sync_done``: the unit asks for a
                           repeat.
sync_replay_ok      out    Valid only with ``sync_done``: the unit can repeat
                           the phase.
sync_replay_ack     in     The phase is repeated by every unit. Cycle 0 of the
                           repeated phase is exactly 16 cycles later.
sync_replay_abort   in     The phase is lost.
==================  =====  ===================================================

Outside the cycle of ``sync_done`` both ``sync_replay_req`` and
``sync_replay_ok`` are 0.

``sync_replay_req`` is 1 when the unit delivered a word with
``tile_rx_uncorrectable`` in the phase (or in the current repeat of it), when
a core reset happened after the phase started, since received words were then
lost, and at the end of a repeat during which the retained copy was
incomplete, since the unit then sent words that were not the phase's. In the
last two cases ``sync_replay_ok`` is 0 as well, so the network aborts. The
buses of a repeat that runs from an incomplete copy are undefined.

``sync_replay_ok`` is 1 when every lane sent at most 256 words in the phase
and the retained copy is complete. The copy is incomplete after a core reset
and while memory BIST runs, and it becomes complete again at the next
``sync_start`` that finds BIST idle. A unit that is not ok vetoes the repeat.

The network sends ``sync_start`` only after every unit's ``sync_done`` (no
earlier than the cycle after it), so the retained copy is never overwritten
before the decision. After ``sync_done`` it sends exactly one of
``sync_start`` (no unit asked), ``sync_replay_ack`` (some unit asked, every
unit is ok and the chip's retry limit is not reached) or
``sync_replay_abort``. The unit does not check these rules. It answers every
``sync_end`` that it takes with a ``sync_done``, and a core reset between
``sync_end`` and ``sync_done`` loses that ``sync_done``, so the network must
not reset the unit from the cycle of ``sync_end`` to the cycle of
``sync_done``, and it sends no sync event in cycles ``f+2`` to ``r+2`` of a
core reset (see Resets).

On ``sync_replay_ack`` in cycle ``a`` every unit repeats the phase, whether
it asked or not. Cycle 0 of the repeated phase is cycle ``a+16``, and the
tiles' repeated phase starts in that cycle:

* Every lane re-sends its words from the retained copy. The tiles repeat
  their ``tile_tx_valid`` schedule exactly, cycle for cycle from cycle 0, and
  the unit ignores ``tile_tx_data`` until the next ``sync_start``. Every bus
  then carries the same words in the same cycles of the phase as the first
  time. A bus shows a lane's previous word until the lane's first word of the
  repeat, so the cycles before a lane's first word may differ.
* ``tile_replay`` is 1 on every lane in cycle ``a+16`` only. The tiles discard
  what they received in the phase and run their receive schedule again from
  cycle 0. Takes of the repeat may start in cycle ``a+16``. A core reset
  whose cycle ``f+4`` (see Resets) falls in cycles ``a+1`` to ``a+16``
  cancels that ``tile_replay`` pulse.
* A repeated phase ends with ``sync_end`` and ``sync_done`` like the first,
  and may itself be repeated or aborted. The retained copy is not changed by
  a repeat.

The unit counts repeats (``REPLAY_COUNT``), aborts (``ABORT_COUNT``) and
phases that it reported as not ok (``NOT_REPLAYABLE_COUNT``, counted at
``sync_done``), and sets the interrupt status of each.

Limits of the retained copy. The SRAM of a partition has 256 rows of 128
bits, one port and no write mask, and each row holds two consecutive words of
one lane. A lane therefore stores up to 256 words in any pattern of cycles,
and every phase of at most 256 words per lane can be repeated. A phase in
which the tiles' repeated ``tile_tx_valid`` schedule differs from the first,
or in which ``LANE_EN`` changes between the phase and its repeats, is outside
this specification.

Register file
-------------

The AXI4-Lite slave has a 4 KB window. Registers are 32 bits wide at
word-aligned offsets; ``axi_awaddr[1:0]``, ``axi_araddr[1:0]`` and both
``prot`` inputs are ignored. Every response is OKAY. Offsets that the table
does not list read as 0 and ignore writes. Bits outside the listed fields
read 0 and ignore writes.

=======  ======================  ======  ==========  =========================================
Offset   Name                    Access  Reset       Fields
=======  ======================  ======  ==========  =========================================
0x000    ID                      RO      0x58520100  unit identifier
0x004    LANE_EN                 RW      0x0000FFFF  [15:0] lane enables
0x008    IRQ_STATUS              W1C     0           [0] abort, [1] uncorrectable word,
                                                     [2] not ok at ``sync_done``,
                                                     [3] schedule conflict, [4] repeat acknowledged
0x00C    IRQ_ENABLE              RW      0x00000001  [4:0] as IRQ_STATUS
0x010    REPLAY_COUNT            RC      0           repeats acknowledged
0x014    ABORT_COUNT             RC      0           aborts received
0x018    NOT_REPLAYABLE_COUNT    RC      0           ``sync_done`` cycles with ok 0
0x020    DERR_INFO               RC      0           [31] valid, [19:16] lane, [7:0] syndrome
0x024    DERR_OFFSET             RO      0           [15:0] phase cycle of the take
0x028    DERR_LANES              W1C     0           [15:0] lane ``n`` delivered an uncorrectable
                                                     word (new in release 1.1)
0x040    CORR_COUNT[n]           RC      0           corrected words of lane n, at 0x040 + 4n
0x080    UNCORR_COUNT[n]         RC      0           uncorrectable words of lane n, at 0x080 + 4n
0x0C0    CONFLICT_COUNT[n]       RC      0           schedule conflicts of lane n, at 0x0C0 + 4n
=======  ======================  ======  ==========  =========================================

Counters are 32 bits and stop at 0xFFFFFFFF. RC means that any write clears
the register, whatever its data and strobes. A W1C bit clears when the write
has a 1 in it and its byte strobe set. RW fields take each byte whose strobe
is set.

``DERR_INFO`` and ``DERR_OFFSET`` capture the first uncorrectable word since
they were last cleared: its lane, its syndrome byte, and the cycle of the
phase in which it was taken (cycle 0 of the phase, or of the repeat, is 0;
the figure stops at 0xFFFF). While ``valid`` is 1 later uncorrectable words
change neither register. A write to ``DERR_INFO`` clears both. When two lanes
deliver uncorrectable words in the same cycle, the lower lane number is
captured.

``DERR_LANES`` (new in release 1.1; it reads 0 in release 1.0) keeps every
lane that delivered an uncorrectable word since its bit was last cleared, so
that firmware can tell a failing link, which hits the lanes that read one
bus, from a failing tile. Bit ``n`` is set by exactly the event that counts
in ``UNCORR_COUNT[n]``, with the same timing, and several lanes in one cycle
set their bits together. A write clears each bit of 15:0 that has a 1 in its
data and its byte strobe set, and leaves the others.

Every register that an event sets lives in the ``core_clk`` domain, so no
event is lost between two ``axi_clk`` edges. The rules where requests meet:

* A delivery in cycle ``d`` counts as an event in cycle ``d+1``, and the
  counters, ``IRQ_STATUS`` and the capture registers hold its effect from
  cycle ``d+2``. A schedule conflict of a take in cycle ``c`` counts in
  cycle ``c+5``, and a ``sync_done`` with ``sync_replay_ok`` 0 counts in its
  own cycle. The other events count in the cycle after the port event that
  causes them.
* An event and a clear of the same register in the same core cycle: the
  clear acts first, then the event, so a counter reads 1 and a status bit
  stays set.
* Two lanes' events never share a counter. Several status events in one
  cycle set their bits together.
* A write accepted at the ``axi_clk`` edge that ends core cycle ``E`` acts in
  cycle ``E+1``: the register holds the new value, and ``LANE_EN`` gates tile
  words and takes, from cycle ``E+2``. A read returns the register as it stood just before
  the edge at which the read is accepted. A read accepted at the same edge
  as a write to the same register therefore returns the old value, and a read
  accepted at any later edge returns the new one.
* Read and write channels are independent. The slave holds at most one write
  and one read in progress. It takes the address and the data of a write in
  one cycle or in different cycles, in either order, and holds the beat that
  comes first. A write is accepted at the edge at which the later of its two
  beats is taken, and is answered with ``axi_bvalid`` no earlier than the next
  cycle. No further address or data beat is taken until the edge after the one
  that takes the write's response. It answers a read with ``axi_rvalid`` no
  earlier than the next cycle. No ready depends on a valid of the same cycle,
  and a master may wait any time for a ready.

``axi_irq`` is 1 while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is 1. It is
registered in the ``axi_clk`` domain, so it follows the status within two
``axi_clk`` cycles. It is 0 from the third ``axi_clk`` cycle of
``axi_rst_n``.

Test data register and memory BIST
----------------------------------

Memory BIST tests the eight SRAMs at ``core_clk`` speed. It is started and
read through a 19-bit test data register (TDR) that the chip's TAP selects
with ``tap_sel``. The TAP controller lies outside the unit and gives its
state decodes on ``tap_capture``, ``tap_shift`` and ``tap_update``, which the
TDR samples on rising edges of ``tck`` while ``tap_sel`` is 1.

=====  ========  ======  =====  ==============================================
Bits   Name      Access  Reset  Function
=====  ========  ======  =====  ==============================================
0      START     RW      0      a change from 0 to 1 starts a test
8:1    MASK      RW      0xFF   the SRAMs to test, bit ``i`` for partition ``i``
9      BUSY      RO      0      a test runs
10     DONE      RO      0      the last test finished; results are valid
18:11  FAIL      RO      0      sticky fail bit of each SRAM in the last test
=====  ========  ======  =====  ==============================================

Capture loads the shift register with the fields above. Shift moves it one
bit towards bit 0, with ``tap_tdi`` entering bit 18, and ``tap_tdo`` shows
bit 0. Update copies bits 0 to 8 into START and MASK. ``tap_tdo`` changes
only after a rising edge of ``tck``, and the TAP controller retimes it. The
TDR takes capture, shift and update from the first ``tck`` cycle after
``tap_rst_n`` rises.

The core side synchronizes START and starts a test only on a change from 0 to
1 of the synchronized bit. The flop that remembers the previous value is
reset to 1 by ``core_rst_n``, so a START that powers up as 1 (``tck`` parked
and no ``tap_rst_n``), or stays 1 across a core reset, never starts a test.
Nor does a START whose synchronized bit rises in cycles ``f+2`` to ``r+3`` of
a core reset (see Resets), so START written to 1 during a core reset must be
written to 0 and then to 1 once the reset has ended. A
second test needs START written to 0 and then to 1. A change from 0 to 1
while a test runs is ignored, and MASK is taken when a test starts. START
passes a two-flop synchronizer, so a test starts within four ``core_clk``
cycles of the update. BUSY, DONE and FAIL pass one together, so BUSY and DONE
reach a capture within three ``tck`` cycles of changing, and a capture that
shows DONE 1 shows the FAIL of the test that finished, also just after a
start or a core reset.

A test runs March C- on every SRAM whose MASK bit is set, first with a solid
background (all 0) and then with a checkerboard (bit ``j`` of row ``r`` is
``(j + r) mod 2``), one operation a cycle: 5,120 ``core_clk`` cycles plus a
few of pipeline. BUSY is 1 while it runs, and FAIL is undefined then. At the
end DONE is set and FAIL holds one bit per SRAM, set if any read of that SRAM
differed from the expected data. BUSY and DONE are never 1 together. DONE
rises two ``core_clk`` cycles after BUSY falls, so a capture in between can
show both at 0, and a test program polls DONE. A start in those two cycles
begins the next test at once, and the finished test's DONE and FAIL are then
not shown. DONE and FAIL stay stable until
the next test starts, which clears them. BIST takes the SRAMs from the
partitions for its whole run, so a phase that overlaps it is not
replayable.

Resets
------

Each clock domain has its own synchronous, active-low reset. The table gives
each reset's minimum length and what it clears. Port cycles are counted at
the pins.

============  ==================  ===========================================================
Reset         Minimum length      Clears
============  ==================  ===========================================================
core_rst_n    8 ``core_clk``      Every core register: send and receive pipelines, alignment
              cycles              buffers, counters, status, LANE_EN and IRQ_ENABLE (to their
                                  reset values), the sync state (copy incomplete, and a
                                  request for a repeat that holds until the next
                                  ``sync_start``), and BIST (a running test stops, BUSY, DONE
                                  and FAIL return to 0).
axi_rst_n     4 ``axi_clk``       The AXI interface: transfers in progress are dropped,
              cycles              ``axi_bvalid``, ``axi_rvalid`` and ``axi_irq`` go to 0. The
                                  registers keep their values.
tap_rst_n     2 ``tck`` cycles    The TDR: START 0, MASK 0xFF, shift register 0. A running test
                                  goes on, and its results remain readable.
============  ==================  ===========================================================

The resets may be applied alone or together, in any order.

The core reset is pipelined inside the unit, so it reaches the ports a few
cycles after the pin. Let ``f`` be the first and ``r`` the last cycle in which
``core_rst_n`` is 0. Sync events in cycles ``f+2`` to ``r+2`` and tile words
offered in cycles ``f+3`` to ``r+3`` are ignored, and events and words before
that are taken. Tile words and takes before cycle ``f+3`` see ``LANE_EN`` as it
stood before the reset. The sync ports accept events again from cycle
``r+3`` and the tile ports take words from cycle ``r+4``. From cycle ``f+4``
until the ports accept again, every output of the core domain holds its reset
value: ``tile_rx_valid``, the flags, ``tile_replay`` and the ``sync_*``
outputs are 0, ``tile_rx_data`` holds its last word, and ``xchg_out`` holds
once the last word taken before the reset has reached it (cycle ``f+5`` at
the latest). Words
taken before the reset whose delivery falls in or after that window are lost.

While the core domain is in reset the AXI slave accepts no transfer:
``axi_awready``, ``axi_wready`` and ``axi_arready`` are 0 from cycle ``f+1``
(if cycle ``f`` ends at an ``axi_clk`` edge) or ``f+2`` (if it does not)
until at least cycle ``r+3``, so no beat is taken at the edges that end
cycles ``f+2`` to ``r+2``, and a transfer is accepted again no later than
eight core cycles after ``core_rst_n`` rises. A transfer accepted before the reset reached the AXI
side still gets its response, and its effect on the registers may or may not
survive the reset. A write whose first beat was taken before then takes its
other beat, and acts, once the reset has ended. While ``axi_rst_n`` is 0 and for at most two ``axi_clk``
cycles after it, the slave accepts nothing and drives ``axi_bvalid`` and
``axi_rvalid`` to 0.

While ``tap_rst_n`` is 0 the TDR ignores ``tap_capture``, ``tap_shift`` and
``tap_update``.

Partition boundary
------------------

The partition ``xru_part`` is hardened and used eight times. Its ports carry
the unit's signals for its two lanes as above (``tile_*`` with lanes 0 and 1
of the partition, ``xchg_in`` the whole broadcast, ``xchg_out[143:0]`` its
two buses), and the following to and from the top. The top registers the
unit's sync inputs once, and its register file drives ``cfg_lane_en``.

================  =====  ===========================================================
Port              Dir    Function
================  =====  ===========================================================
ctl_phase_start   in     one cycle after ``sync_start`` at the unit pin
ctl_phase_end     in     one cycle after ``sync_end``
ctl_replay        in     one cycle after ``sync_replay_ack``
cfg_lane_en[1:0]  in     the two lanes' bits of LANE_EN
ret_*             both   the SRAM port: ``ret_addr[7:0]``, ``ret_ce``, ``ret_we``,
                         ``ret_wdata[127:0]`` from registers, ``ret_rdata[127:0]``
                         one cycle after the address
err_*             out    events for the counters, the capture registers and the
                         sync decision (corrected, uncorrectable with syndrome and
                         offset, conflict, not replayable)
================  =====  ===========================================================

Words ``2k`` and ``2k+1`` of lane ``L`` of a phase are kept in row
``128L + k`` of the partition's SRAM, word ``2k`` in bits ``[63:0]``.
