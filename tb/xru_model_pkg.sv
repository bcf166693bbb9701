// Reference model of the exchange check-and-replay unit at its ports
package xru_model_pkg;

  localparam int LANES = 16;
  localparam int ALIGN_DEPTH = xru_pkg::ALIGN_DEPTH;
  localparam int TX_LATENCY = 3;
  localparam int RX_LATENCY = 6;
  localparam int DONE_DELAY = ALIGN_DEPTH + 8;
  localparam int REPEAT_DELAY = 16;
  localparam int LANE_WORDS = 256;
  localparam int RING = 32;

  localparam logic [31:0] ID_VALUE = 32'h58520100;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LANE_EN = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_REPLAY_COUNT = 12'h010;
  localparam logic [11:0] REG_ABORT_COUNT = 12'h014;
  localparam logic [11:0] REG_NOT_REPLAYABLE_COUNT = 12'h018;
  localparam logic [11:0] REG_DERR_INFO = 12'h020;
  localparam logic [11:0] REG_DERR_OFFSET = 12'h024;
  localparam logic [11:0] REG_DERR_LANES = 12'h028;
  localparam logic [11:0] REG_CORR_COUNT = 12'h040;
  localparam logic [11:0] REG_UNCORR_COUNT = 12'h080;
  localparam logic [11:0] REG_CONFLICT_COUNT = 12'h0C0;

  // interrupt status bits
  localparam int IRQ_ABORT = 0;
  localparam int IRQ_UNCORRECTABLE = 1;
  localparam int IRQ_NOT_OK = 2;
  localparam int IRQ_CONFLICT = 3;
  localparam int IRQ_REPEAT = 4;

  typedef struct packed {
    logic [63:0] data;
    logic corrected;
    logic uncorrectable;
    logic [7:0] syndrome;
  } decoded_t;

  // SEC-DED (72,64)
  function automatic bit is_check_position(int k);
    return (k & (k - 1)) == 0;
  endfunction

  function automatic logic [71:0] secded_encode(logic [63:0] data);
    logic [71:0] code;
    int j;
    code = '0;
    j = 0;
    for (int k = 1; k < 72; k++) begin
      if (!is_check_position(k)) begin
        code[k] = data[j];
        j++;
      end
    end
    for (int i = 0; i < 7; i++) begin
      logic parity;
      parity = 1'b0;
      for (int k = 1; k < 72; k++) begin
        if (((k >> i) & 1) == 1 && !is_check_position(k)) parity ^= code[k];
      end
      code[1 << i] = parity;
    end
    code[0] = ^code[71:1];
    return code;
  endfunction

  function automatic logic [63:0] secded_data(logic [71:0] code);
    logic [63:0] data;
    int j;
    data = '0;
    j = 0;
    for (int k = 1; k < 72; k++) begin
      if (!is_check_position(k)) begin
        data[j] = code[k];
        j++;
      end
    end
    return data;
  endfunction

  function automatic logic [6:0] secded_syndrome(logic [71:0] code);
    logic [6:0] syndrome;
    syndrome = '0;
    for (int k = 1; k < 72; k++) begin
      if (code[k]) syndrome ^= 7'(k);
    end
    return syndrome;
  endfunction

  function automatic decoded_t secded_decode(logic [71:0] code);
    decoded_t result;
    logic [6:0] syndrome;
    logic parity;
    logic [71:0] fixed;
    syndrome = secded_syndrome(code);
    parity = ^code;
    fixed = code;
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    if (parity && syndrome <= 7'd71) begin
      fixed[syndrome] = ~fixed[syndrome];
      result.corrected = 1'b1;
    end else if (parity || syndrome != 0) begin
      result.uncorrectable = 1'b1;
    end
    result.data = secded_data(fixed);
    result.syndrome = {parity, syndrome};
    return result;
  endfunction

  // bus select
  function automatic logic [71:0] bus_word(logic [1151:0] buses, int bus);
    return buses[72 * bus +: 72];
  endfunction

  // Outputs that the model expects in one core cycle. A clear care bit
  // means the port may show anything in that cycle.
  typedef struct packed {
    logic active;
    logic [15:0] rx_care;
    logic [15:0] rx_valid;
    logic [15:0] rx_corrected;
    logic [15:0] rx_uncorrectable;
    logic [15:0] rx_data_care;
    logic [1023:0] rx_data;
    logic [15:0] bus_care;
    logic [1151:0] bus;
    logic replay;
    logic sync_done;
    logic sync_replay_req;
    logic sync_replay_ok;
  } expect_t;

  class xru_model;

    // register file
    logic [15:0] lane_en;
    logic [4:0] irq_enable;
    logic [4:0] irq_status;
    logic [31:0] corr_count[LANES];
    logic [31:0] uncorr_count[LANES];
    logic [31:0] conflict_count[LANES];
    logic [31:0] replay_count;
    logic [31:0] abort_count;
    logic [31:0] not_replayable_count;
    logic derr_valid;
    logic [3:0] derr_lane;
    logic [7:0] derr_syndrome;
    logic [15:0] derr_offset;
    bit derr_offset_known;
    logic [15:0] derr_lanes;

    // reset tracking
    bit started;
    int checked_from;
    bit in_reset;
    int reset_first;
    int quiet_until;
    int sync_from;
    int tile_from;

    // send side: words in flight to xchg_out, and the bus as it stands
    bit tx_pending[LANES][RING];
    int tx_cycle[LANES][RING];
    logic [71:0] tx_word[LANES][RING];
    bit tx_word_known[LANES][RING];
    logic [71:0] bus_value[LANES];
    bit bus_known[LANES];

    // receive side: alignment buffer entries, indexed by due cycle
    bit rx_pending[LANES][RING];
    int rx_due[LANES][RING];
    int rx_take[LANES][RING];
    logic [71:0] rx_code[LANES][RING];
    logic [1151:0] previous_buses;
    logic [63:0] rx_last_data[LANES];
    bit rx_last_known[LANES];

    // phase and retained copy
    bit in_phase;
    bit in_repeat;
    int phase_start;
    int phase_words[LANES];
    logic [63:0] copy[LANES][$];
    int repeat_index[LANES];
    bit error_seen;
    bit reset_seen;
    bit complete;
    bit bist_active;
    int done_at;
    int repeat_at;

    // Loop bounds are variables, to keep the simulator from unrolling the lane loops.
    int lane_count;
    int ring_size;

    // statistics for the bench
    int delivered;
    int conflicts;

    function new();
      lane_count = LANES;
      ring_size = RING;
      started = 0;
      checked_from = 32'h7FFFFFFF;
      in_reset = 0;
      reset_first = -100;
      quiet_until = -1;
      sync_from = 0;
      tile_from = 0;
      previous_buses = '0;
      bist_active = 0;
      delivered = 0;
      conflicts = 0;
      for (int lane = 0; lane < lane_count; lane++) begin
        bus_known[lane] = 0;
        bus_value[lane] = '0;
        rx_last_known[lane] = 0;
        rx_last_data[lane] = '0;
        for (int i = 0; i < ring_size; i++) begin
          tx_pending[lane][i] = 0;
          tx_cycle[lane][i] = 0;
          tx_word[lane][i] = '0;
          tx_word_known[lane][i] = 0;
          rx_pending[lane][i] = 0;
          rx_due[lane][i] = 0;
          rx_take[lane][i] = 0;
          rx_code[lane][i] = '0;
        end
      end
      reset_state();
    endfunction

    // Core reset: registers and sync state to their reset values
    function void reset_state();
      lane_en = 16'hFFFF;
      irq_enable = 5'h01;
      irq_status = '0;
      for (int lane = 0; lane < lane_count; lane++) begin
        corr_count[lane] = '0;
        uncorr_count[lane] = '0;
        conflict_count[lane] = '0;
        phase_words[lane] = 0;
        repeat_index[lane] = 0;
        copy[lane].delete();
      end
      replay_count = '0;
      abort_count = '0;
      not_replayable_count = '0;
      derr_valid = 0;
      derr_lane = '0;
      derr_syndrome = '0;
      derr_offset = '0;
      derr_offset_known = 1;
      derr_lanes = '0;
      in_phase = 0;
      in_repeat = 0;
      phase_start = -1;
      error_seen = 0;
      reset_seen = 1;
      complete = 0;
      done_at = -1;
      repeat_at = -1;
    endfunction

    function bit registers_frozen(int cycle);
      return in_reset || cycle <= quiet_until;
    endfunction

    function logic [31:0] saturate(logic [31:0] value);
      return (value == 32'hFFFFFFFF) ? value : value + 1;
    endfunction

    function void bist_started();
      bist_active = 1;
      complete = 0;
    endfunction

    function void bist_stopped();
      bist_active = 0;
    endfunction

    // Outputs in cycle t. Deliveries, sync_done and the repeat start act on
    // the model's state here, before the inputs of the same cycle.
    function expect_t outputs(int cycle);
      expect_t result;
      bit quiet;
      result = '0;
      result.active = cycle >= checked_from;
      quiet = started && cycle >= reset_first + 4 && (in_reset || cycle <= quiet_until);

      // send buses
      for (int lane = 0; lane < lane_count; lane++) begin
        int slot;
        slot = cycle % RING;
        if (tx_pending[lane][slot] && tx_cycle[lane][slot] == cycle) begin
          tx_pending[lane][slot] = 0;
          bus_value[lane] = tx_word[lane][slot];
          bus_known[lane] = tx_word_known[lane][slot];
        end
        result.bus_care[lane] = bus_known[lane];
        result.bus[72 * lane +: 72] = bus_value[lane];
      end

      // repeat start flushes the alignment buffers
      if (repeat_at == cycle) begin
        result.replay = 1'b1;
        for (int lane = 0; lane < lane_count; lane++) begin
          for (int i = 0; i < ring_size; i++) begin
            if (rx_pending[lane][i] && rx_due[lane][i] + RX_LATENCY > cycle) rx_pending[lane][i] = 0;
          end
        end
      end

      // deliveries
      result.rx_care = '1;
      for (int lane = 0; lane < lane_count; lane++) begin
        int slot;
        slot = (cycle - RX_LATENCY) % RING;
        if (rx_pending[lane][slot] && rx_due[lane][slot] + RX_LATENCY == cycle) begin
          decoded_t word;
          rx_pending[lane][slot] = 0;
          word = secded_decode(rx_code[lane][slot]);
          result.rx_valid[lane] = 1'b1;
          result.rx_corrected[lane] = word.corrected;
          result.rx_uncorrectable[lane] = word.uncorrectable;
          rx_last_data[lane] = word.data;
          rx_last_known[lane] = 1;
          delivered++;
          if (repeat_at == cycle) begin
            result.rx_care[lane] = 1'b0;
            rx_last_known[lane] = 0;
          end
          if (!registers_frozen(cycle)) begin
            if (word.corrected) corr_count[lane] = saturate(corr_count[lane]);
            if (word.uncorrectable) begin
              uncorr_count[lane] = saturate(uncorr_count[lane]);
              derr_lanes[lane] = 1'b1;
              irq_status[IRQ_UNCORRECTABLE] = 1'b1;
              error_seen = 1;
              if (!derr_valid) begin
                int offset;
                offset = rx_take[lane][slot] - phase_start;
                derr_valid = 1;
                derr_lane = 4'(lane);
                derr_syndrome = word.syndrome;
                derr_offset = (offset > 16'hFFFF) ? 16'hFFFF : 16'(offset);
                derr_offset_known = phase_start >= 0;
              end
            end
          end
        end
        result.rx_data_care[lane] = rx_last_known[lane];
        result.rx_data[64 * lane +: 64] = rx_last_data[lane];
      end

      // barrier answer
      if (done_at == cycle) begin
        bit ok;
        ok = complete && !bist_active;
        for (int lane = 0; lane < lane_count; lane++) begin
          if (phase_words[lane] > LANE_WORDS) ok = 0;
        end
        result.sync_done = 1'b1;
        result.sync_replay_req = error_seen || reset_seen || (in_repeat && !ok);
        result.sync_replay_ok = ok;
        if (!ok) begin
          not_replayable_count = saturate(not_replayable_count);
          irq_status[IRQ_NOT_OK] = 1'b1;
        end
        done_at = -1;
      end

      // reset window: every core output at its reset value
      if (quiet) begin
        result.rx_valid = '0;
        result.rx_corrected = '0;
        result.rx_uncorrectable = '0;
        result.rx_care = '1;
        result.replay = 1'b0;
        result.sync_done = 1'b0;
        result.sync_replay_req = 1'b0;
        result.sync_replay_ok = 1'b0;
      end
      return result;
    endfunction

    // Inputs sampled at the edge that ends cycle t
    function void inputs(int cycle, logic reset_n, logic [15:0] tx_valid, logic [1023:0] tx_data,
                         logic [15:0] take, logic [63:0] select, logic [63:0] hold,
                         logic [1151:0] buses, logic start, logic finish, logic ack, logic abort_event);
      bit sync_open;
      bit tile_open;

      // Core reset. It is pipelined, so the ports still take sync events in
      // the first two cycles and tile words in the first three.
      if (reset_n !== 1'b1) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_first = cycle;
          if (!started) checked_from = cycle + 4;
          started = 1;
          for (int lane = 0; lane < lane_count; lane++) begin
            for (int i = 0; i < ring_size; i++) begin
              if (rx_pending[lane][i] && rx_due[lane][i] + RX_LATENCY >= cycle + 4) rx_pending[lane][i] = 0;
            end
          end
          done_at = -1;
          repeat_at = -1;
        end
      end else if (in_reset) begin
        in_reset = 0;
        quiet_until = cycle + 2;
        sync_from = cycle + 2;
        tile_from = cycle + 3;
      end
      if (in_reset || cycle <= quiet_until) reset_state();
      sync_open = started && (in_reset ? cycle < reset_first + 2 : cycle >= sync_from);
      tile_open = started && (in_reset ? cycle < reset_first + 3 : cycle >= tile_from);

      // sync events
      if (sync_open && start) begin
        in_phase = 1;
        in_repeat = 0;
        phase_start = cycle;
        error_seen = 0;
        reset_seen = 0;
        complete = !bist_active;
        for (int lane = 0; lane < lane_count; lane++) begin
          phase_words[lane] = 0;
          copy[lane].delete();
        end
      end
      if (sync_open && finish) begin
        in_phase = 0;
        done_at = cycle + DONE_DELAY;
      end
      if (sync_open && ack) begin
        replay_count = saturate(replay_count);
        irq_status[IRQ_REPEAT] = 1'b1;
        repeat_at = cycle + REPEAT_DELAY;
      end
      if (sync_open && abort_event) begin
        abort_count = saturate(abort_count);
        irq_status[IRQ_ABORT] = 1'b1;
      end
      if (repeat_at == cycle) begin
        in_phase = 1;
        in_repeat = 1;
        phase_start = cycle;
        error_seen = 0;
        for (int lane = 0; lane < lane_count; lane++) repeat_index[lane] = 0;
      end

      // send lanes
      for (int lane = 0; lane < lane_count; lane++) begin
        if (tile_open && tx_valid[lane] && lane_en[lane]) begin
          int slot;
          slot = (cycle + TX_LATENCY) % RING;
          tx_pending[lane][slot] = 1;
          tx_cycle[lane][slot] = cycle + TX_LATENCY;
          if (in_repeat) begin
            // A repeat from an incomplete copy (core reset or BIST) sends words that are not the phase's.
            if (complete && repeat_index[lane] < copy[lane].size()) begin
              tx_word[lane][slot] = secded_encode(copy[lane][repeat_index[lane]]);
              tx_word_known[lane][slot] = 1;
            end else begin
              tx_word_known[lane][slot] = 0;
            end
            repeat_index[lane]++;
          end else begin
            tx_word[lane][slot] = secded_encode(tx_data[64 * lane +: 64]);
            tx_word_known[lane][slot] = 1;
            if (in_phase) begin
              phase_words[lane]++;
              if (copy[lane].size() < LANE_WORDS) copy[lane].push_back(tx_data[64 * lane +: 64]);
            end
          end
        end
      end

      // receive lanes
      for (int lane = 0; lane < lane_count; lane++) begin
        if (tile_open && !in_reset && take[lane] && lane_en[lane]) begin
          int delay;
          int due;
          int slot;
          delay = int'(hold[4 * lane +: 4]);
          due = cycle + delay;
          slot = due % RING;
          if (delay >= ALIGN_DEPTH || (rx_pending[lane][slot] && rx_due[lane][slot] == due)) begin
            conflicts++;
            conflict_count[lane] = saturate(conflict_count[lane]);
            irq_status[IRQ_CONFLICT] = 1'b1;
          end else begin
            rx_pending[lane][slot] = 1;
            rx_due[lane][slot] = due;
            rx_take[lane][slot] = cycle;
            rx_code[lane][slot] = bus_word(previous_buses, int'(select[4 * lane +: 4]));
          end
        end
      end
      previous_buses = buses;
    endfunction

    // Register file as the AXI side sees it
    function logic [31:0] read_register(logic [11:0] address);
      logic [11:0] offset;
      offset = {address[11:2], 2'b00};
      if (offset == REG_ID) return ID_VALUE;
      if (offset == REG_LANE_EN) return {16'h0, lane_en};
      if (offset == REG_IRQ_STATUS) return {27'h0, irq_status};
      if (offset == REG_IRQ_ENABLE) return {27'h0, irq_enable};
      if (offset == REG_REPLAY_COUNT) return replay_count;
      if (offset == REG_ABORT_COUNT) return abort_count;
      if (offset == REG_NOT_REPLAYABLE_COUNT) return not_replayable_count;
      if (offset == REG_DERR_INFO) return {derr_valid, 11'h0, derr_lane, 8'h0, derr_syndrome};
      if (offset == REG_DERR_OFFSET) return {16'h0, derr_offset};
      if (offset == REG_DERR_LANES) return {16'h0, derr_lanes};
      if (offset >= REG_CORR_COUNT && offset < REG_CORR_COUNT + 64) return corr_count[(offset - REG_CORR_COUNT) >> 2];
      if (offset >= REG_UNCORR_COUNT && offset < REG_UNCORR_COUNT + 64) return uncorr_count[(offset - REG_UNCORR_COUNT) >> 2];
      if (offset >= REG_CONFLICT_COUNT && offset < REG_CONFLICT_COUNT + 64) return conflict_count[(offset - REG_CONFLICT_COUNT) >> 2];
      return '0;
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [11:0] offset;
      logic [31:0] mask;
      offset = {address[11:2], 2'b00};
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      if (offset == REG_LANE_EN) lane_en = (lane_en & ~mask[15:0]) | (data[15:0] & mask[15:0]);
      if (offset == REG_IRQ_ENABLE) irq_enable = (irq_enable & ~mask[4:0]) | (data[4:0] & mask[4:0]);
      if (offset == REG_IRQ_STATUS) irq_status = irq_status & ~(data[4:0] & mask[4:0]);
      if (offset == REG_DERR_LANES) derr_lanes = derr_lanes & ~(data[15:0] & mask[15:0]);
      if (offset == REG_REPLAY_COUNT) replay_count = '0;
      if (offset == REG_ABORT_COUNT) abort_count = '0;
      if (offset == REG_NOT_REPLAYABLE_COUNT) not_replayable_count = '0;
      if (offset == REG_DERR_INFO) begin
        derr_valid = 0;
        derr_lane = '0;
        derr_syndrome = '0;
        derr_offset = '0;
      end
      if (offset >= REG_CORR_COUNT && offset < REG_CORR_COUNT + 64) corr_count[(offset - REG_CORR_COUNT) >> 2] = '0;
      if (offset >= REG_UNCORR_COUNT && offset < REG_UNCORR_COUNT + 64) uncorr_count[(offset - REG_UNCORR_COUNT) >> 2] = '0;
      if (offset >= REG_CONFLICT_COUNT && offset < REG_CONFLICT_COUNT + 64) conflict_count[(offset - REG_CONFLICT_COUNT) >> 2] = '0;
    endfunction

    function logic irq_level();
      return |(irq_status & irq_enable);
    endfunction

  endclass

endpackage
