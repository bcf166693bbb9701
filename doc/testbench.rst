Ocarina-XRU testbench
=====================

The testbench ``xru_tb`` drives ``xru_top`` at its ports and checks every
core-domain output in every cycle against a reference model, written from
the interface specification alone. The model (``xru_model_pkg``) holds the
SEC-DED code, the bus select, the alignment buffer with its conflict rules,
the retained copy and its repeat, the sync vote, the counters and the capture
registers. The bench plays the chip's sync network and the sixteen tiles, and
it reaches the register file and the test data register through their own
ports only.

How it runs
-----------

The core clock takes its period from ``+period_ns`` (0.943 for sign-off).
``axi_clk`` is divided from the same process, so its rising edges fall on
every second core rising edge. ``tck`` runs at 40 ns from an odd offset of
7.31 ns, so it has no fixed phase to the core clock.

A single process runs at every falling edge of ``core_clk``. It samples the
outputs (their value in the current cycle), compares them with the model,
then puts the inputs for the current cycle on the pins and gives them to the
model. Test code sets the next cycle's inputs between two falling edges. AXI
inputs change only in the half of the ``axi_clk`` period after its rising
edge, and a handshake is judged from the outputs sampled just before the
edge that takes it. A write puts its address and data up together, and
each valid falls at its own handshake, since the slave may take the two
beats at different edges. The TAP signals change on falling edges of
``tck`` and ``tap_tdo`` is read there too.

The model follows the specification's cycle numbers. A word offered in cycle
``t`` is on ``xchg_out`` from ``t+3``, a word taken in cycle ``u+1`` is
delivered in ``u+7+h``, ``sync_done`` comes ``ALIGN_DEPTH + 8`` cycles after
``sync_end`` and a repeat starts 16 cycles after ``sync_replay_ack``. The
model takes ``ALIGN_DEPTH`` from the shared package, which is where the
specification's value lives. For a core reset from cycle ``f`` to ``r`` it
takes sync events up to ``f+1`` and tile words up to ``f+2``, expects the
reset values from ``f+4`` to ``r+3``, and takes sync events again from
``r+3`` and tile words from ``r+4``. Nothing is judged before the first
core reset has acted, so a run may start from any state.

Register values depend on when an event reaches its counter, which the
specification leaves open. The bench reads registers only when the unit has
been quiet for some cycles, except in the ``crossing`` run, which measures
that delay through the read rule and then places events on the exact core
cycle of a clear.

Runs
----

Each run is one ``+test=NAME`` entry, and ``bist_fault`` adds
``+sram_stuck=7``. A run ends with ``BENCH PASS`` or
``BENCH FAIL`` and stops with a watchdog after 200,000 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Four phases of 256 sending cycles, each started in the cycle after
       the previous ``sync_done``. Every lane sends a word and its
       complement on alternate cycles. ``xchg_out`` is looped back to
       ``xchg_in`` with one bit flipped on every bus in every cycle, and
       every lane takes a word every cycle with hold 0.
     - Every bus word, delivery and flag against the model, and no repeat
       request. Prints the figures below.
     - power-virus load, throughput and receive latency
   * - ``replay``
     - A dense 256-word phase with a double error, asked for and repeated.
       A gather (lane ``n`` sends in cycles ``20n`` to ``20n+19`` of 320),
       repeated on an acknowledge that the unit did not ask for. Two
       257-word phases (one with a double error) and an abort of a
       replayable phase. A phase with a double error, a core reset after
       the unit voted ok, then the acknowledge and the repeat.
     - The repeated ``xchg_out`` of every lane equals the first pass cycle
       for cycle from its first word. ``sync_replay_ok`` is 0 for 257 words.
       The repeat after the core reset ends with request 1 and ok 0. The
       vote, the counts and the interrupt status.
     - review findings 1, 3 and 4
   * - ``replay_sparse``
     - Both lanes of every partition on even cycles 0 to 34. Lane ``2k`` in
       cycles 0 to 199 and lane ``2k+1`` in 200 to 399. Odd word counts
       (lane ``n`` sends ``n+1`` words, and phases in which one or both
       lanes of a partition end on an odd word) with a double error in the
       last word taken, at hold ``ALIGN_DEPTH-1``. Its repeat has a double error of its
       own and is repeated again. Every lane sending one word in cycle 0
       with ``sync_end`` in cycle 1, and every lane sending words 0 and 1 in
       cycles 0 and 1, each repeated. Before each repeat the tiles take words
       with the deepest hold.
     - Cycle-for-cycle repeats, ``sync_replay_req`` at ``sync_done``,
       ``tile_replay`` in cycle ``a+16`` only, and no word taken before it
       delivered after it.
     - review findings 2, 3, 4 and 10
   * - ``align``
     - Bus words from the bench. Every bus select, every hold from 0 to 15,
       directed conflicts, 400 cycles of random takes with single errors,
       and lanes switched off in ``LANE_EN`` while they send and take.
     - Deliveries and conflicts against the model, ``CONFLICT_COUNT``.
     - review finding 9 (hold 7 then hold 0 seven cycles later), a slot
       still full, two holds landing on one cycle, holds of
       ``ALIGN_DEPTH`` and more
   * - ``codec``
     - A single error at every position of every bus (check bits and
       ``c[0]`` included), clean and extreme words, double errors on two
       lanes in one cycle, random double errors, syndromes 72 to 127 with odd
       parity, random patterns of up to four flips.
     - Data and flags of every delivery, ``DERR_INFO`` (lowest lane on a
       tie, first error kept until cleared) and ``DERR_OFFSET``.
     - SEC-DED code table
   * - ``registers``
     - AXI reads and writes of every register, unlisted offsets, address
       bits 1:0 and ``prot``, byte strobes, known event counts per lane,
       every counter above 0 before single counters are cleared, a
       core reset in mid-phase, an empty phase repeated unasked, and a read
       and a write of one register presented together. Writes with the data
       beat first and with the address beat first, the second beat raised
       two ``axi_clk`` cycles after the first is taken. Both orders again
       with ``axi_bready`` held 0 for six cycles of a waiting response,
       while the next write waits on both channels.
     - Reset values (written out in the bench), access types, RC and W1C
       rules, ``axi_irq``, the old value for a read taken at the edge of a
       write. For the split writes, the value read back, one response per
       write and none before the cycle after the later beat, ``axi_bvalid``
       held until ``axi_bready``, and no ready on a channel whose beat is
       held until the write is answered.
     - register file table and rules, write beats in either order
   * - ``crossing``
     - Single events on both core phases of an ``axi_clk`` period, and a
       clear of ``CORR_COUNT``, ``IRQ_STATUS`` and ``DERR_INFO`` with an
       event two cycles before to two cycles after the clear's core cycle.
       Uncorrectable words on two lanes in one cycle, on both phases.
     - No event is lost. An event in the clear's cycle survives, one a cycle
       earlier does not.
     - review finding 6
   * - ``reset_core``
     - A core reset of 10 cycles in mid-phase under full traffic and
       AXI reads, a core reset with an AXI read waiting, and a phase started
       in cycle ``r+3``.
     - The reset windows above, ``sync_replay_req`` 1 and
       ``sync_replay_ok`` 0 after the reset, AXI readies 0 during the reset
       and a read taken within eight cycles of its end.
     - core reset rules
   * - ``reset_ports``
     - ``axi_rst_n`` with a write response and read data pending, and
       ``tap_rst_n`` in the middle of a TDR shift, both while a dense phase
       runs.
     - The phase is unaffected, responses are dropped, ``axi_irq`` is 0 by
       the end of the reset, a read presented at the release is taken within
       two ``axi_clk`` cycles, the registers keep their values, and a
       capture in the first ``tck`` cycle after ``tap_rst_n`` reads the
       reset values.
     - AXI and TAP reset rules
   * - ``reset_min``
     - Starts with no state set. Core and AXI resets at their minimum
       lengths with the TDR never reset, then ``tap_rst_n`` alone, all three
       together, the core alone in mid-phase, AXI alone, and a core reset
       starting in each of the four core cycles around an AXI write and
       read. Then six core resets of 8 cycles under back-to-back AXI
       traffic, described below.
     - No test starts from the TDR's start state, reset values, the vote
       after a core reset, a response to every transfer. No address, data
       or read beat at the edges that end cycles ``f+2`` to ``r+2``.
     - minimum lengths, review finding 5, AXI slave in a core reset
   * - ``bist``
     - A test with all SRAMs started during a phase, a phase started while
       it runs, polling until DONE, START held at 1 through a core reset, a
       phase with a double error whose repeat sees a test with MASK 0x5A
       start (with ``tap_rst_n`` during the test), and a phase with a double
       error with a test started between ``sync_done`` and the acknowledge,
       which a core reset then stops.
     - BUSY, DONE, FAIL (0) and MASK, ``sync_replay_ok`` 0 for phases that
       overlap a test and 1 after it, request and veto at the end of both
       repeats and the aborts that follow, no test from a START held at 1, a
       test stopped by a core reset.
     - review finding 5, BIST rules
   * - ``bist_fault``
     - Runs with ``+sram_stuck=7``. One phase stays open for 65,600 cycles.
       Inside it, three tests: MASK 0xFF with START written to 0 and back
       to 1 while BUSY, MASK 0x7F and MASK 0x80. Then a test with MASK 0xFF
       polled until DONE, and a restart read in the shortest TAP path
       (Update-DR at ``tck`` rise U, Select-DR-Scan at U+1, Capture-DR at
       U+2). Then a double error taken after phase cycle 0xFFFF. After the
       phase, a core reset of 8 cycles with a scan started as it ends.
     - FAIL is 0x80, 0x00 and 0x80. Each of these tests is BUSY 400 cycles
       before 5,120 cycles from its start and DONE 200 cycles after, so the
       second START is ignored. The capture at U+2 and the one after the
       core reset read DONE 0, or DONE 1 with FAIL 0x80. The restarted test
       is BUSY 2,000 cycles in and ends with FAIL 0x80, and the reset leaves
       DONE and FAIL at 0. ``DERR_OFFSET`` reads 0xFFFF, and the phase asks
       and vetoes.
     - BIST fail path, MASK to the SRAMs, START during a test, status
       captured just after a start and a core reset, ``DERR_OFFSET`` limit

AXI traffic across a core reset
-------------------------------

The last part of ``reset_min`` keeps the AXI slave busy through a core reset
of 8 cycles (``f`` to ``r``). A read is offered at every ``axi_clk`` edge, the
next one going up as soon as the last is taken, with ``axi_bready`` and
``axi_rready`` at 1. Seven writes run on the write channels, each raised once
the one before it is accepted: three before the reset (beats together,
address first and data first), the write under test (``IRQ_ENABLE``), and
three after it. Every handshake is recorded with the core cycle that its
edge ends. We call ``L`` the last edge before cycle ``f+2``. It is ``f``
when ``f`` ends at an ``axi_clk`` edge and ``f+1`` when it does not, so the
first edge of the window is ``f+2`` or ``f+3``.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Write under test
     - Timing
     - Read back after the reset
   * - 0x13, beats together
     - raised just after ``L``, so its beats are first offered at the first
       edge of the window
     - ``IRQ_ENABLE`` 0x13
   * - 0x16, address first
     - address taken at ``L``, data raised just after it
     - ``IRQ_ENABLE`` 0x16
   * - 0x0A, data first
     - data taken at ``L``, address raised just after it
     - ``IRQ_ENABLE`` 0x0A

Each of the three runs with ``f`` at an ``axi_clk`` edge and with ``f``
between two edges, six resets in all. A run fails on any beat taken at an
edge that ends cycles ``f+2`` to ``r+2``, on a response to no accepted write
or read, on a write or read left unanswered, and on a first beat after the
reset later than ``r+8``. Reads taken before ``f`` or after ``r+2`` (and
every read of ``ID``) must return the model's value. After the stream,
``IRQ_ENABLE`` and ``LANE_EN`` (0x0F0F) are compared with the written values
in both the unit and the model, and every register is compared with the
model. The writes before the reset are lost with it, so the values read
back come only from writes taken after it. The run also fails when the
write under test did not reach the slave at ``L`` as planned, since the
window would then go untested.

On the mended slave the first beat after the reset is taken at ``r+5`` when
``f`` ends at an edge and at ``r+6`` when it does not.

Cases from the replay models
----------------------------

The replay models and their counterexamples give the cases below, and
each one is a bench case.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Run
     - Expected
   * - A phase with a double error is acknowledged and BIST starts during
       the repeat
     - ``bist``
     - request 1, ok 0, abort
   * - The same with BIST started between ``sync_done`` and the
       acknowledge
     - ``bist``
     - request 1, ok 0, abort
   * - Both lanes of every partition send in every cycle from cycle 0, 256
       words each
     - ``replay``
     - repeat equal cycle for cycle
   * - Lanes 0 and 1 of a partition send one word each in cycle 0, with
       ``sync_end`` in cycle 1
     - ``replay_sparse``
     - both half rows repeated
   * - Both lanes send words 0 and 1 in cycles 0 and 1
     - ``replay_sparse``
     - repeat equal cycle for cycle
   * - A double error in the last word delivered between ``sync_end`` and
       ``sync_done``
     - ``replay_sparse``
     - request 1
   * - A 257-word lane in this unit while the network would repeat
     - ``replay``
     - ok 0, abort
   * - A core reset after the unit voted ok and before the acknowledge
     - ``replay``
     - request 1 and ok 0 at the repeat's ``sync_done``

During a repeat that follows a core reset, or that starts while BIST runs,
the unit sends words that are not the phase's, so the model does not judge
those bus words and the tiles do not take them.

Workload figures
----------------

The ``workload`` run prints these figures, which sign-off reads from it.
Words are counted over the sending windows of the last three phases (256
cycles each), since the barrier between phases belongs to the sync network.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Meaning
     - Last run
   * - ``tx_words_per_lane_cycle``
     - new words on ``xchg_out``, per lane and cycle
     - 1.0000
   * - ``rx_words_per_lane_cycle``
     - deliveries of words taken in the windows, per lane and cycle
     - 1.0000
   * - ``rx_latency_cycles``
     - largest delay from a take at hold 0 to its delivery
     - 6
   * - ``window_start_ns``
     - start of the third phase's power window
     - 668.644
   * - ``window_end_ns``
     - end of the same window
     - 901.565

The power window starts eight cycles into the phase's sending window, when
every pipeline stage and every SRAM write port is busy, and ends with its
last sending cycle.

Running it
----------

``make bench`` builds the bench with Verilator and runs every test from the
project root, with ``+period_ns=0.943`` last as sign-off gives it. A run
passes when its last line of its own is ``BENCH PASS``. The lines that the
simulator's runtime prints after ``$finish`` start with ``- `` and are not
read. An entry of ``BENCH_TESTS`` is a test name with any plusargs of its
own appended (``bist_fault+sram_stuck=7``). ``make bench-four-state
TEST=NAME SEED=N PLUSARGS=...`` runs one test in four states in the simulator
that ``tools/`` names, and ``make bench-random-start SEED=N`` runs
``reset_min`` from a random state of ``xru_top``. Every run takes
``+seed=N`` (default 1) and ``+report=N``, the number of mismatches printed
(default 40).

All twelve runs together take about 9 s of Verilator run time and the
build about 50 s on four threads. The slowest run is ``bist_fault`` at
about 2 s, followed by ``replay`` and ``workload`` at 1 to 1.5 s each.

Faulty SRAM
-----------

Our model of ``fakeram_256x128`` takes ``+sram_stuck=K``. The instance that
belongs to partition ``K``, the one whose path holds ``u_ret`` followed by
``K`` (``xru_tb.dut.u_ret7.u_sram``), then reads bit 37 of every row as 1.
The path is matched as plain text, so the same plusarg works on netlists
whose SRAM instances carry flattened or escaped names. Without the plusarg
the model behaves as the macro.

The bench reads the same plusarg to know which FAIL bit to expect. It judges
the length of a test from the March C- itself: ten operations a row over 256
rows on two backgrounds, 5,120 cycles. A test must still be BUSY 400 cycles
before that figure and DONE 200 cycles after it, counted from the return of
the TDR write that started it. A test that restarted on a second START would
end about 7,000 cycles after the first one.

Checking the bench
------------------

Each change below was made to a copy of the RTL outside the repository, and
the bench was run against it. Every one was caught.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Change
     - Run
     - First mismatch
   * - A counter clear wins over an event in the same cycle
     - ``crossing``
     - ``CORR_COUNT`` reads 0 after a same-cycle event
   * - A hold-0 word bypasses a slot that falls due
     - ``align``
     - ``CONFLICT_COUNT`` one short
   * - Syndrome 71 treated as uncorrectable
     - ``codec``
     - flags of a single error at c[71]
   * - BIST start history reset to 0
     - ``bist``
     - BUSY after a core reset with START at 1
   * - Retained-copy row halves swapped
     - ``replay``
     - repeated ``xchg_out`` word
   * - ``sync_done`` one cycle late
     - ``workload``
     - ``sync_done`` timing
   * - Alignment buffers not flushed at a repeat
     - ``replay_sparse``
     - a delivery after the repeat started
   * - Highest lane captured on a tie
     - ``codec``
     - ``DERR_INFO`` lane
   * - W1C without its byte strobe
     - ``registers``
     - ``IRQ_STATUS``
   * - ``tile_replay`` one cycle early
     - ``replay``
     - ``tile_replay`` in cycle ``a+15``
   * - No request at the end of a repeat with an incomplete copy
     - ``bist``
     - ``sync_replay_req`` 0
   * - A counter clear of one lane reaching all three groups
     - ``registers``
     - ``CONFLICT_COUNT[3]`` cleared by a write to ``CORR_COUNT[3]``
   * - The flush of lane 1's odd last word blocked by a pending pair
     - ``replay_sparse``
     - repeated ``xchg_out`` word
   * - A START change from 0 to 1 restarts a running test
     - ``bist_fault``
     - BUSY 1 and DONE 0 at 5,320 cycles, FAIL cleared
   * - MASK bit 7 held at 0 on the core side of the synchronizer
     - ``bist_fault``
     - FAIL 0x00 with MASK 0xFF
   * - The collar's sticky fail bit never set
     - ``bist_fault``
     - FAIL 0x00 with MASK 0xFF
   * - No saturation of the capture offset past 0xFFFF
     - ``bist_fault``
     - ``DERR_OFFSET`` reads 0x001B
   * - The copy counted complete again at a repeat's start
     - ``replay``
     - ok 1 at the repeat after the core reset
   * - Only a BIST start inside an open phase or repeat marks the copy
     - ``bist``
     - ok 1 at the repeat acknowledged after BIST started
   * - The flush request of a phase end held for one cycle only
     - ``replay_sparse``
     - repeated word of lane 1 in the one-word phase (also caught earlier
       in the run)
   * - No pending register, so lane 1 loses its row when both lanes
       complete a pair together
     - ``replay_sparse``
     - repeated words 0 and 1 of lane 1 in the two-word phase (also caught
       earlier in the run)
   * - Write beats taken only together, while each ready stays 1 for a beat
       alone (the slave of release 1.1)
     - ``registers``
     - ``wready`` 1 while a data beat is held, then no response to the
       write with its data first
   * - ``axi_bvalid`` held for one cycle whatever ``axi_bready`` does
     - ``registers``
     - ``axi_bvalid`` fell before ``axi_bready``
   * - ``axi_bvalid`` raised at the edge that accepts the write
     - ``registers``
     - ``axi_bvalid`` with no accepted write waiting for it
   * - Readies that ignore a waiting response
     - ``registers``
     - a second address beat taken while one is held
   * - FAIL let into the capture straight from the collars while the
       synchronized DONE is 1 (the TDR of release 1.1)
     - ``bist_fault``
     - DONE 1 with FAIL 0x00 in the capture at U+2, and again in the
       capture after the core reset
   * - DONE kept through a core reset
     - ``bist_fault``
     - DONE 1 after the core reset that followed a finished test
   * - The readies held at 0 only by the pipelined core reset (the slave
       of release 1.2)
     - ``reset_min``
     - address and data beats of the write of 0x13 to ``IRQ_ENABLE`` taken
       at the edge that ends ``f+2``, and ``f+3`` in the other phase, then
       ``IRQ_ENABLE`` reads 0x00000001
   * - The readies held at 0 for three ``axi_clk`` cycles more after a core
       reset
     - ``reset_min``
     - first beat after the reset at ``r+11``
   * - A beat held by the slave dropped during a core reset
     - ``reset_min``
     - a read of ``IRQ_ENABLE`` returns 0x00000001 after the write of 0x16
       with its address first, whose data beat then pairs with the next
       write's address, and two writes are left unanswered
   * - A start ignored while DONE is 1
     - ``bist_fault``
     - BUSY 0 and DONE 1 near the end of the test with MASK 0x7F, and
       2,000 cycles into the restarted test

Known misses
------------

None. Every run passes, and ``make bench-random-start`` passes with
seeds 1 and 2. Sign-off's mutant draw leaves no survivor (30 of 30, and 20
of 20 in control logic).

Not covered
-----------

Sign-off's coverage run reaches every line and branch of the RTL with the
twelve runs. The bench leaves out the following.

* Counters at 0xFFFFFFFF, which need billions of events.
* FAIL while a test runs, which the specification defines only once DONE is
  set.
* A master that holds ``axi_rready`` low for long, beyond the pending read
  in ``reset_ports``. ``axi_bready`` is held 0 for six cycles in
  ``registers`` only.
* A beat taken at the same edge as the response of the write before it,
  which the specification rules out. The bench accepts it.
* The core cycle in which a write with split beats takes effect. The bench
  reads the register back some cycles later.
* A start in the two cycles between BUSY falling and DONE rising.
* A capture just after a start or a core reset that shows DONE 0 is not
  judged further, and the check tells the two FAIL values apart only with
  ``+sram_stuck``, since the finished test's FAIL is otherwise 0 as well.
* The AXI readies in cycles ``f+1`` and ``f+2`` of a core reset, which are
  judged only through the beats at the edges of the window. The traffic
  across a core reset runs at the minimum length of 8 cycles only.
* A sync event in the first two cycles of a core reset and a tile word in the
  first three, which the specification says may still be taken. The model
  takes them.
* Faults other than one stuck bit in one SRAM, and a fault in more than
  one SRAM at a time.
* Scan, since ``scan_en`` and ``scan_mode`` stay 0.
* MASK bits 0 to 6 as seen by the SRAMs. Only the faulty SRAM's bit
  changes FAIL, so the other bits are seen through good SRAMs alone, which
  the ports cannot tell apart from untested ones.
* The cycle in which a counter, status bit or capture register takes an
  event is measured by ``crossing`` (one cycle after the delivery), not
  checked against a figure, since the specification gives none.
* Takes between ``sync_end`` and cycle 0 of a repeat fall outside the
  protocol. The bench takes words there only with the deepest hold, so that
  none of them conflict, and checks that none is delivered after the repeat
  starts.

The DERR_LANES register
-----------------------

``DERR_LANES`` came with release 1.1, whose bench was that of 1.0 with
``eco/eco1_bench.patch`` applied to a copy. The patch is part of the bench
since release 1.2. The model keeps ``DERR_LANES``: bit ``n`` is set on exactly the delivery that counts in
``UNCORR_COUNT[n]``, a write clears ``bits & ~(data[15:0] & strobes)``, and
a core reset clears it. Every full register comparison reads it too, so every
run checks it. The runs stay the same twelve.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - New checks of ``DERR_LANES``
   * - ``codec``
     - 0 after clean and corrected words; 0x0890 after a double error that
       reaches lanes 4, 7 and 11 in one cycle; each lane alone, sixteen
       times (a double error beside a corrected word on the next lane and a
       conflicting take of the same word), reading exactly ``1 << n`` and
       cleared by a write of ``1 << n``.
   * - ``registers``
     - 0 after reset; 0xFFFF with every lane hit in one cycle; writes of
       0xFFFFFFFF with no strobe, of 0 with all strobes and of 0xFFFFFFFF with
       the strobes of bytes 3 and 2 leave 0xFFFF; 0x3CA5 with byte 0's strobe
       gives 0xFF5A and 0xC3FF with byte 1's gives 0x3C5A; a write at 0x02B
       clears bit 1 (address bits 1:0 ignored); writes to 0x02C, 0x428,
       0x828, 0xC28, lane 10's counters, ``DERR_OFFSET``, ``DERR_INFO`` and
       ``IRQ_STATUS`` leave it. Every read compares all 32 bits, so bits
       31:16 must read 0. The loop over unlisted offsets now uses 0x02C.
   * - ``crossing``
     - The delay from a delivery to ``UNCORR_COUNT[14]`` and to
       ``DERR_LANES`` is one cycle, so the effect holds from cycle ``d+2``.
       A clear of bits 14, 9 and 1 meets an event on bit 14 from two cycles
       before to two cycles after the clear's core cycle: bits 9 and 1
       always clear, and bit 14 stays set exactly when its event falls in or
       after the clear's cycle. The two-lane case on both ``axi_clk`` phases
       expects 0x2040.
   * - ``reset_core``
     - 0xFFFF in mid-traffic, then a 10-cycle core reset under traffic with a
       read of ``DERR_LANES`` waiting, which is taken in the first cycle
       that the slave accepts after the reset (within eight cycles of its
       end) and reads 0.
   * - ``reset_min``
     - A bit set before an AXI reset alone is still set after it.

Twenty-one changes to the register's RTL, each made to a copy of
``xru_regs.sv`` outside the repository, were all caught: the set
taken from corrected words, no set, lanes rotated, a set only while
``DERR_INFO`` is clear, a set one cycle late (``crossing``), each byte cleared
by the other byte's strobe, without its strobe or without data, byte 1
cleared from data byte 0, an event lost to a clear, a clear lost to an event,
the clear applied after the event (``crossing``), a reset to all ones, no
reset, the bits repeated in 31:16, the read or the write at 0x02C, a write
decode on index bits 3:0 only, a clear by writes to ``IRQ_STATUS``, and a
clear held for the whole two-cycle write request (``crossing``). Six of
them stand as faults of ``signoff/xru_top.toml``, which sign-off plants in
the RTL, because its draw of mutants over the whole top may take none of the
register's bits.

The ``codec`` run also aims one uncorrectable capture at each partition
where ``DERR_OFFSET``'s upper bits come from the count less one: on lanes 0,
3, 4, 7, 8, 11, 12 and 15 in turn, each capture cleared before the next, a
word taken with hold 0 at an offset of 28, 29, 30 and 31 modulo 32 in turn.
Such a word leaves the receive stage in the first cycles of the next block of
32, where the low five bits of the offset borrow. The run checks that the
model captured that lane at that offset, then compares ``DERR_INFO`` and
``DERR_OFFSET`` with the model. It answers the survivor that the whole
sign-off run of ``95196ab`` left in its draw of control mutants,
``'phase_counting && phase_low_last'`` stuck at 1 in
``u_part2.u_control.phase_high_less`` (``xru_part_control.sv``, line 115),
which moves those offsets by 32 and which no capture of the 1.0 bench met.
Sign-off's mutants check with this bench (``--only
mutants``, 380 s) then caught it in ``codec``, and all 30 and 20 drawn
mutants.

The bench's event timing is now checked against a figure for
``UNCORR_COUNT`` and ``DERR_LANES``. The other counters and capture
registers keep the 1.0 check of the ``crossing`` run.

A weakness of the 1.0 bench is kept as it is: the ``registers`` step that
brings every counter of every lane above 0 takes its double errors with
holds of ``ALIGN_DEPTH`` or more, so each of them is a conflict, and
``UNCORR_COUNT`` stays at 0 there for every lane but 3 and 12. The new
``codec`` checks raise every lane's ``UNCORR_COUNT`` and compare it with the
model.
