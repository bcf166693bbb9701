Ocarina-XRU design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it, from area and pin counts against the floorplan to timing budgets
across boundaries and corners, the clock and power plans and the design's own
hazards, and only faults that could be shown with a failing case were kept.
Each row below gives that case, the fix now in the plan, and the test or run
that covers it. A row stays open until its test or run has landed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1. Each unit decided alone whether to replay. Unit A has a lane that sent
       a 257th word and unit B asks for a repeat. Both get the acknowledge, A
       holds its last S2 words with valid check bits, and every receiver of A's
       buses takes stale words with no flag.
     - serious
     - Every unit votes with ``sync_replay_req`` and ``sync_replay_ok`` at
       ``sync_done``. The network repeats only when some unit asks and none
       vetoes, else it aborts. The retry count and limit belong to the network,
       and the register file holds no limit.
     - message model, and the bench's ``replay`` run (a 257-word phase vetoed
       and aborted, an abort, an acknowledge that the unit did not ask for)
     - closed
   * - 2. A double error near the end of a phase was reported after the next
       phase had overwritten the copy. With back-to-back phases and a double
       error in the last word at hold 7, the request rose about 17 cycles
       later, after phase N+1 had written rows 0 to 16.
     - serious
     - The network sends ``sync_end`` at the barrier, the unit answers with
       ``sync_done`` 16 cycles later once the last taken word is decoded, and
       the next phase starts only after every unit's ``sync_done``.
     - message model, and the ``replay`` run's double error in the last word
       at hold ``ALIGN_DEPTH - 1``
     - closed
   * - 3. A copy indexed by cycle refused phases of 256 words or fewer. In a
       gather, 16 lanes send 20 words each over 320 cycles, so lane 15 sends at
       offsets 300 to 319 and the phase was called not replayable.
     - serious
     - Rows belong to a lane, two consecutive words a row, so any phase of at
       most 256 words per lane is kept. The first fix, a row pointer with a gap
       log, was replaced (second review, case 13).
     - ``replay`` run: gather, dense 256-word and 257-word phases
     - closed
   * - 4. A repeat could not start on the cycle after the acknowledge. Word 0
       must be in S2 in cycle 0 of the repeat, so the SRAM has to be read
       several cycles earlier, and a unit that did not ask has no warning.
     - serious
     - Cycle 0 of a repeat is 16 cycles after ``sync_replay_ack``, and the
       tiles' repeated phase starts in the same cycle.
     - pipeline model, and the ``replay`` and ``replay_sparse`` runs, which
       compare the repeated ``xchg_out`` with the first pass cycle for cycle
     - closed
   * - 5. Memory BIST could start in mission mode. With TCK parked at power-up
       the START bit powers up as 1 or X, and once ``core_rst_n`` ends the
       controller takes the SRAMs and overwrites the copy under traffic.
     - serious
     - The core side starts a test only on a 0-to-1 change of the synchronized
       START, with the history flop reset to 1. The Ocarina-XRU interface
       specification gives the TCK cycles that ``tap_rst_n`` needs.
     - ``reset_min`` and ``bist`` runs (START held at 1 through a core reset
       starts nothing), and the random-start run of ``make bench-random-
       start``
     - closed
   * - 6. Events were lost in the timed 2:1 crossing. A one-cycle core event on
       the core edge between two ``axi_clk`` edges was never sampled, and an AXI
       clear lasting two core cycles wiped an event in its second cycle.
     - serious
     - Every register that an event sets lives in ``core_clk``, and each AXI
       write becomes one core-cycle pulse. A clear and an event in the same
       cycle act as clear, then event.
     - ``crossing`` run: events on both core phases of an ``axi_clk`` period
       and a clear in the cycle of an event
     - closed
   * - 7. The spine could not route past the SRAM pairs at 130 um. About 2,170
       to 2,450 wires cross the east pair, where M1 to M4 are blocked over
       84 um, against about 2,030 to 2,240 usable tracks on M4 and M6.
     - serious
     - The spine starts at 150 um, and the top's global routing with the real
       buses sets its height. The exchange pins use the whole east edge.
     - top global route with the real buses, recorded in the first top
       placement's run record: overflow only against the capacity derated by
       25%, none against the raw tracks, so the spine stays at 150 um
     - closed
   * - 8. A core clock fed from the west end could not hold the two ends of the
       spine together. Partition 0's tap and the east-end port registers are
       about 480 um apart, about 240 ps of arrival difference at SS and 150 ps
       at FF, since wire delay does not shrink at the fast corner.
     - serious
     - The tree's first levels run along the spine as a chain of large
       buffers, the partition clock pins get delay buffers for their own
       insertion, and 60 ps of spread is budgeted at both corners. The plan's
       root at the spine's centre was not built, since the tree builder grows
       the tree from the pin.
     - the routed top's clock report and ``make check-skew``: 39.3 ps at SS
       and 6.9 ps at FF between the spine's ends
     - closed
   * - 9. A hold-0 word could collide unseen with a slot falling due. Word A
       taken in cycle 10 with hold 7 and word B taken in cycle 17 with hold 0
       both need R5 in one cycle, and B wrote no slot, so no conflict was
       counted.
     - minor
     - Hold 0 writes the slot that is due now under the same full check. The
       earlier take is delivered and the later one is counted as a conflict.
     - ``align`` run: this collision and two holds landing on one cycle
     - closed
   * - 10. Idle cycles of a repeat carried old data. With rows written only when
       a lane was valid, the repeat loaded S2 from rows of an older phase where
       the original had held its last word.
     - minor
     - In a repeat the tiles rerun their ``tile_tx_valid`` schedule and S2
       loads only on those cycles, so it holds through idle cycles as in the
       first pass.
     - the cycle-for-cycle check of the ``replay`` and ``replay_sparse`` runs
     - closed
   * - 11. The east-edge pins were too dense. 2,304 exchange pins on 130 um of
       M4 and M6 took 97% of the slots at two-track spacing.
     - minor
     - The exchange pins use the whole east edge, about 235 um, which brings
       the share to 54%.
     - top floorplan check (``make top-check-floorplan``): pin sides and
       spacing
     - closed
   * - 12. The planned partition size did not match its own logic. The pipeline
       counted about 3,900 scan flops and 11,000 cells (2,200 um2), so the
       planned 128 x 43 um outline sat near 38% utilization.
     - minor
     - The outline comes from the first synthesis and the sizing parameter is
       set after it. If the design is still off at the parameter's limit, the
       planned size is corrected, never padded. The plan now estimates 13,000
       cells.
     - first synthesis: 12,977 cells at 12 slots, in the Ocarina-XRU design
       plan, section Measured sizes, and ``runs/part_place_first.rst``
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 13. The gap log refused phases well within 256 words per lane. When both
       lanes of a partition send on even cycles 0 to 34, 18 words per lane
       leave 17 gaps and overflow the 16-entry log. When lane 0 sends in cycles
       0 to 199 and lane 1 in 200 to 399, 400 rows are needed for 400 words
       that fill only 25,600 of the SRAM's 32,768 bits. One double error then
       loses the phase.
     - serious
     - Each row holds two consecutive words of one lane (rows ``128L`` to
       ``128L+127``) and the gap log is dropped. In a repeat the tiles rerun
       their ``tile_tx_valid`` schedule and S1 takes the stored words from a
       prefetch buffer of six words per lane.
     - pipeline model, and the ``replay_sparse`` run with both examples
       repeated
     - closed
   * - 14. After a core reset or BIST within a phase, the damaged copy was still
       offered. A lane sends 100 words and ``core_rst_n`` is pulsed after word
       50. The later words fill rows from 0, ``sync_replay_ok`` is 1, and a
       repeat sends only the later words, freshly encoded and at the wrong
       cycles. A BIST run during a phase replays March patterns with valid
       check bits in the same way.
     - serious
     - A copy-incomplete flag, set by core reset and while BIST runs and
       cleared by a ``sync_start`` that finds BIST idle, holds
       ``sync_replay_ok`` at 0. A core reset also asks for a repeat until the
       next ``sync_start``, and a unit whose copy becomes incomplete during a
       repeat asks at its end, so the network aborts.
     - message model, the ``reset_core`` run (core reset in mid-phase gives
       request 1 and ok 0), the ``replay`` run (core reset after the vote)
       and the ``bist`` run (BIST during a phase, during a repeat and between
       ``sync_done`` and the acknowledge)
     - closed
   * - 15. Scan chains crossed clock ports without lock-up latches. The top's
       chains hold ``axi_clk`` and ``tck`` flops and continue into partition
       0's ``core_clk`` flops. If ``core_clk`` arrives 100 ps after ``tck``, a
       crossing that just meets hold in shift mode fails by about 92 ps, and a
       simulation with aligned clocks passes.
     - serious
     - A lock-up latch (``DLLx1``, clocked by the launching domain) is placed
       wherever a chain changes clock port. The top's chains follow the
       partitions' and end on ``core_clk``, and the TDR's ``tck`` flops stay off
       the chains, so the top has two such latches. Integration keeps the skew
       between clock ports within 100 ps in shift mode.
     - sign-off's shift-mode timing at SS, TT and FF on the routed top, the scan
       shift check through all 16 unit chains with ``core_clk`` 100 ps behind
       ``axi_clk``, and the same check failing with one latch replaced by a
       buffer (doc/checks.rst)
     - closed
   * - 16. Timed ``core_clk`` to ``axi_clk`` paths allowed nothing for skew
       between the two ports. With ``axi_clk`` 40 ps after ``core_clk``, a
       counter-to-read path that just meets hold fails by 32 ps, and a counter
       stepping from 0x0FFF to 0x1000 can read as 0x1FFF.
     - serious
     - Integration keeps the skew between the two ports within 30 ps. The
       constraints add it to the uncertainty between the two clocks in both
       directions (58 ps setup, 38 ps hold).
     - sign-off timing of the routed top in ``func`` and ``bist`` at SS, TT
       and FF (runs/top_route_second.rst)
     - closed
   * - 17. The ``xchg_out`` budget seemed to leave no room for clock insertion.
       943 - 472 - 28 = 443 ps from the ``core_clk`` port would have to hold
       about 300 to 570 ps of insertion as well as the flop and port buffer.
     - none
     - The case does not hold under the sign-off convention, in which port
       budgets count from the mean clock arrival at the port registers. The
       443 ps then holds only the register's offset from the mean, its
       clock-to-output, a few microns and the port buffer. The port registers
       sit in the east fence beside the pins, and the integration notes give
       the measured mean arrival (426 ps at SS, 274 ps at FF) for the chip's
       tree to balance.
     - sign-off's port-budget (sdc) and port-register (clocks) items on the
       routed top, which passed in every mode and corner, and the unit's
       timing views
     - closed

Retained-copy change
--------------------

Packing two words of one lane into each row and prefetching in a repeat
changed the architecture, so the change was reviewed in the same way. Both
lanes completing a pair on the same edge held, because lane 1's pair waits one
cycle in the pending register and neither lane can complete again within two
cycles. The other three cases failed.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 18. Three cases failed. (a) Both lanes end on an odd count, with one
       word each in cycle 0 and ``sync_end`` in cycle 1. A one-cycle end pulse
       flushes lane 0's half row, and lane 1's is lost. (b) Lane 0 sends a
       257th word, and its half row is flushed into row 128, which is lane 1's
       first row. (c) A lane sends in every cycle of a repeat with four
       prefetch words. The next read may go only after two pops, its row
       arrives three cycles later, and the fifth pop finds the buffer empty.
     - serious
     - (a) The end of the phase is held in the partition with a flush flag per
       lane. (b) No row is written for words past a lane's 256. (c) Six
       prefetch words per lane, with a room check that does not count the pop
       of the same edge. Four and five words underflow in the model.
     - pipeline model, the ``replay_sparse`` run (one word and two words on
       both lanes, then a repeat) and the ``replay`` run (257-word lane); the
       word count stops at 256, so no row past a lane's own is written
     - closed

ECO 1 review
------------

The plan of ECO 1 (the ``DERR_LANES`` register, doc/eco1.rst) was read
against the interface specification and the routed 1.0 top, with the RTL
patch and the first edit script, by a reviewer who had no part in them. The
RTL patch was found to meet the specification (set in cycle ``d+2``, a clear
and an event on one bit, byte strobes, bits 31:16, reset, a read in the first
cycle after reset), only the two listed register groups change their cones,
the sweep removes nothing that bits 31:16 share, and the scan splice joins two
``core_clk`` flops of one leaf with an even count. Eight faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 19. The new reset inverter joins ``u_core_reset.rst_n_stage[1]``, which
       starts the top's worst 1.0 path (``u_regs.lane_en[7]``, +26.1 ps at SS
       in sign-off), and its first place lies 66 um away, about six times the
       net's present 2.4 fF. 1.0 cells may not be resized and only the read
       path was to be timed. Joined directly, the routed path read -10.7 ps,
       and two register nets that dont_touch kept from repair reached 470 ps
       of slew.
     - serious
     - Every 1.0 net that gains loads reaches them through a buffer of its own
       beside its driver (924 buffers). The routed path reads +16.4 ps in the
       flow, and no pin is over the slew limit.
     - routed timing and electrical reports of ``make eco1-final``; sign-off's
       slack and electrical checks of the ECO'd top
     - closed
   * - 20. The plan timed one path, on global routes only, and quoted figures
       of an older layout (the read path now has +252 ps at SS). Joined at the
       leaves' own nets, the new cones bypass the hold buffers that 1.0 needed
       on the write crossing, and global routes read the spine up to 90 ps
       optimistic.
     - serious
     - The whole top is timed on the global routes before and after repair,
       with 1.0 on its own global routes as the baseline; the repair keeps
       the 1.0 margins, hold repair keeps the setup margin, and the routed top
       is extracted and timed at SS and FF. Sign-off then times every mode.
     - ``build/xru_top_eco1/edit`` reports, routed timing, sign-off's slack check
     - closed
   * - 21. Placed at the mean of their pins, the new flops land 66 to 78 um
       from ``clknet_leaf_56_core_clk``, whose 23 sinks lie within 8.6 um of
       its buffer, and the scan enable net of ``u_regs.irq_status[0]`` gains
       16 far loads. 1.0 missed the clock pin slew limit with leaf wires of
       about 30 um.
     - serious
     - The new flops start on ``u_regs.irq_status[0]`` and are legalized
       beside it (x 179.8 to 187.2 um, y 146.6 to 151.2 um).
     - sign-off's clocks check (clock pin slew, port registers), ``make
       check-skew`` on the ECO'd layout
     - closed
   * - 22. The project's own checks read the 1.0 top's views, so a dropped or
       reversed hop of the scan splice would pass the whole ECO sign-off
       (equivalence holds ``scan_en`` at 0).
     - serious
     - ``make eco1-own-checks`` runs every own check on the ECO'd views and the
       patched RTL, and ``make signoff`` runs it.
     - ``make eco1-own-checks`` (scan shift through every chain)
     - closed
   * - 23. The first places span x 28 to 191 um, a window of about 337,000
       fill cells, and goals taken from the ECO's own record are circular.
     - minor
     - Fill is taken out only around each new cell's first place. The goals
       bound the change by the record's figures, and any later edit that
       grows it fails them.
     - sign-off's frozen and goals checks
     - closed
   * - 24. As first written, a new flop read by another cone was not a leaf
       that the database holds, which stops the stage.
     - minor
     - New flops are leaves of their own kind, joined to their new QN nets.
     - ``make eco1-edit``
     - closed
   * - 25. The plan said that the sweep removes hold buffers on the old D nets;
       every ``axi_rdata`` D pin is driven directly by a gate.
     - minor
     - The plan is corrected.
     - doc/eco1.rst
     - closed
   * - 26. The 1.0 design file names the frozen RTL and testbench, so the bench,
       gate simulation and rtl checks would judge 1.0 and never
       ``DERR_LANES``, and the 1.0 configuration cannot be included because
       its files would clash.
     - minor
     - ``designs/xru_top_eco1.json`` names the patched copy, and
       ``signoff/xru_top_eco1.toml`` carries the 1.0 entries with its own files.
     - ``signoff validate``; sign-off's design, bench, gatesim and rtl checks
     - closed

Release 1.2 review
------------------

The changes of release 1.2 to the write slave and the BIST status crossing
were read against the interface specification and the plan, with the RTL, by
a reviewer who had no part in them, and driven in the reviewer's own
simulations: 18,000 writes with random beat order, gaps, ``axi_bready`` and
resets of both domains, and 2,400 tests with random MASK and SRAM faults and
a core reset or a quick restart around each end. No beat was lost or
answered twice, no ready followed a valid, and DONE 1 always came with the
finished test's FAIL, the status bits changing at least two core cycles
apart. ``DERR_LANES`` equals the register of ECO 1. Two faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 27. A synchronized START that rises in one of the two cycles between
       BUSY falling and DONE rising starts the next test, and the finished
       test's DONE never rises, against "DONE rises two ``core_clk`` cycles
       after BUSY falls".
     - minor
     - The specification says that such a start begins the next test and
       that the finished test's DONE and FAIL are then not shown. A test
       program restarts only after it has seen DONE.
     - interface specification, Test data register and memory BIST; a known
       miss of the testbench
     - closed
   * - 28. A write whose beats are taken at the edge that ends cycle ``f+2``
       of a core reset reaches the register bank while it is in reset, and
       is answered but lost, so a port accepts a transfer while the logic
       behind it is in reset. The slave took the reset only after the reset
       pipeline, so its readies fell in ``f+3`` or ``f+4``.
     - minor
     - The slave's reset flop takes ``core_rst_n`` at the pin beside the
       pipelined reset, so the readies are 0 from ``f+1`` or ``f+2`` and no
       beat is taken at the edges that end ``f+2`` to ``r+2``. No ready gains
       a path from a ``core_clk`` flop.
     - testbench ``reset_min`` (AXI beats across a core reset in both phases
       of ``axi_clk``), sign-off fault ``axi_beat_in_core_reset``
     - closed

Release 1.3 review
------------------

The mend of finding 28 in the AXI slave and the changed sentences of the
specification were read against the interface specification and the plan,
with the RTL, by a reviewer who had no part in them, and driven in the
reviewer's own simulations of the whole top: 20,000 to 30,000 core resets a
run in both phases of ``axi_clk``, with random beat order, ``axi_bready``,
``axi_rready`` and ``axi_rst_n``. No beat was taken at an edge where the
register bank was in reset, the readies were 0 from ``f+1`` or ``f+2``
through ``r+3``, and every write acted once. The ``tile_replay`` sentence and
the three texts on the BIST status bits were found exactly true. Three faults
were shown.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 20 8

   * - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 29. With the slave's old reset line put back, every reset and
       register run of the testbench still passed. The loop of
       ``reset_min`` never offered a beat at ``f+2``, and its check of
       ``IRQ_ENABLE`` took either value.
     - serious
     - ``reset_min`` now drives AXI traffic back to back across six core
       resets and fails on any beat at the edges that end ``f+2`` to
       ``r+2`` (doc/testbench.rst, AXI traffic across a core reset).
     - testbench ``reset_min``, sign-off fault ``axi_beat_in_core_reset``
     - closed
   * - 30. The plan's resets paragraph gave only the pipelined core reset,
       not the slave's own path from the pin to an ``axi_clk`` flop.
     - minor
     - The plan now names that path and its budget.
     - plan, Clocks and resets
     - closed
   * - 31. A START whose synchronized bit rises in cycles ``f+2`` to
       ``r+3`` of a core reset starts no test, since the history flop
       leaves the reset at 1, and the specification did not say so.
     - minor
     - No RTL change: the TDR is not in reset, keeps START and shows it,
       and the history flop is reset to 1 so that a START that powers up
       as 1 never starts a test. The specification now says that START
       must be written to 0 and then to 1 after such a reset.
     - interface specification, Test data register and memory BIST
     - closed
