// Top-level testbench of xru_top, checked cycle for cycle against the reference model
module xru_tb;
  import xru_model_pkg::*;

  // clocks
  real period_ns;
  int high_ps;
  int low_ps;
  logic core_clk;
  logic axi_clk;
  logic tck;
  realtime last_rise;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    #(1ns);
    forever begin
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      last_rise = $realtime;
      #(high_ps * 1ps);
      core_clk = 1'b0;
      #(low_ps * 1ps);
    end
  end

  // The TAP clock is asynchronous, so it starts at an odd offset.
  initial begin
    tck = 1'b0;
    #(7.31ns);
    forever #(20ns) tck = ~tck;
  end

  // design ports
  logic core_rst_n;
  logic [1023:0] tile_tx_data;
  logic [15:0] tile_tx_valid;
  logic [15:0] tile_rx_take;
  logic [63:0] tile_rx_sel;
  logic [63:0] tile_rx_hold;
  logic [1023:0] tile_rx_data;
  logic [15:0] tile_rx_valid;
  logic [15:0] tile_rx_corrected;
  logic [15:0] tile_rx_uncorrectable;
  logic [15:0] tile_replay;
  logic [1151:0] xchg_out;
  logic [1151:0] xchg_in;
  logic sync_start;
  logic sync_end;
  logic sync_replay_ack;
  logic sync_replay_abort;
  logic sync_done;
  logic sync_replay_req;
  logic sync_replay_ok;
  logic axi_rst_n;
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_irq;
  logic tap_rst_n;
  logic tap_sel;
  logic tap_capture;
  logic tap_shift;
  logic tap_update;
  logic tap_tdi;
  logic tap_tdo;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_en;
  logic scan_mode;

  xru_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tile_tx_data(tile_tx_data),
    .tile_tx_valid(tile_tx_valid),
    .tile_rx_take(tile_rx_take),
    .tile_rx_sel(tile_rx_sel),
    .tile_rx_hold(tile_rx_hold),
    .tile_rx_data(tile_rx_data),
    .tile_rx_valid(tile_rx_valid),
    .tile_rx_corrected(tile_rx_corrected),
    .tile_rx_uncorrectable(tile_rx_uncorrectable),
    .tile_replay(tile_replay),
    .xchg_out(xchg_out),
    .xchg_in(xchg_in),
    .sync_start(sync_start),
    .sync_end(sync_end),
    .sync_replay_ack(sync_replay_ack),
    .sync_replay_abort(sync_replay_abort),
    .sync_done(sync_done),
    .sync_replay_req(sync_replay_req),
    .sync_replay_ok(sync_replay_ok),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_irq(axi_irq),
    .tck(tck),
    .tap_rst_n(tap_rst_n),
    .tap_sel(tap_sel),
    .tap_capture(tap_capture),
    .tap_shift(tap_shift),
    .tap_update(tap_update),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // run control
  string test_name;
  int seed;
  int max_cycles;
  int errors;
  int report_limit;
  int lane_count;
  int tdr_bits;
  int cycle;
  xru_model model;
  event cycle_done;

  // Inputs for the coming core cycle. The tests set them after cycle_done
  // and the cycle process puts them on the pins at the next falling edge.
  logic stim_core_rst_n;
  logic [15:0] stim_tx_valid;
  logic [1023:0] stim_tx_data;
  logic [15:0] stim_take;
  logic [63:0] stim_sel;
  logic [63:0] stim_hold;
  logic stim_loop;
  logic [1151:0] stim_bus;
  logic [1151:0] stim_flip;
  logic stim_start;
  logic stim_end;
  logic stim_ack;
  logic stim_abort;

  // AXI master, put on the pins only after an axi_clk rising edge
  logic stim_axi_rst_n;
  logic master_awvalid;
  logic [11:0] master_awaddr;
  logic master_wvalid;
  logic [31:0] master_wdata;
  logic [3:0] master_wstrb;
  logic master_bready;
  logic master_arvalid;
  logic [11:0] master_araddr;
  logic master_rready;
  bit axi_tolerant;
  bit write_pending;
  logic [11:0] write_pending_address;
  logic [31:0] write_pending_data;
  logic [3:0] write_pending_strobe;

  // Outputs sampled in the middle of the current core cycle
  bit axi_before_edge;
  logic sample_awready;
  logic sample_wready;
  logic sample_arready;
  logic sample_bvalid;
  logic [1:0] sample_bresp;
  logic sample_rvalid;
  logic [31:0] sample_rdata;
  logic [1:0] sample_rresp;
  logic sample_irq;
  logic [1151:0] sample_xchg_out;

  // xchg_out traces of a phase and of its repeat
  int trace_mode;
  int trace_base;
  logic [71:0] trace_first[LANES][520];
  logic [71:0] trace_second[LANES][520];

  // workload measurements
  int measure_from;
  int measure_to;
  int tx_words;
  int rx_words;
  int rx_latency_max;
  int hold0_takes[LANES][$];
  logic [71:0] previous_bus[LANES];

  function void mismatch(string what);
    errors++;
    if (errors <= report_limit) $display("MISMATCH cycle %0d: %s", cycle, what);
  endfunction

  // outputs against the model
  task automatic check_cycle();
    expect_t expected;
    expected = model.outputs(cycle);
    if (!expected.active) return;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (expected.rx_care[lane]) begin
        if (tile_rx_valid[lane] !== expected.rx_valid[lane]
            || tile_rx_corrected[lane] !== expected.rx_corrected[lane]
            || tile_rx_uncorrectable[lane] !== expected.rx_uncorrectable[lane])
          mismatch($sformatf("lane %0d rx valid/corrected/uncorrectable %b%b%b, expected %b%b%b", lane,
                             tile_rx_valid[lane], tile_rx_corrected[lane], tile_rx_uncorrectable[lane],
                             expected.rx_valid[lane], expected.rx_corrected[lane], expected.rx_uncorrectable[lane]));
        if (expected.rx_data_care[lane] && tile_rx_data[64 * lane +: 64] !== expected.rx_data[64 * lane +: 64])
          mismatch($sformatf("lane %0d tile_rx_data %h, expected %h%s", lane, tile_rx_data[64 * lane +: 64],
                             expected.rx_data[64 * lane +: 64], expected.rx_valid[lane] ? "" : " (held)"));
      end
      if (expected.bus_care[lane] && xchg_out[72 * lane +: 72] !== expected.bus[72 * lane +: 72])
        mismatch($sformatf("lane %0d xchg_out %h, expected %h", lane, xchg_out[72 * lane +: 72],
                           expected.bus[72 * lane +: 72]));
    end
    if (tile_replay !== {16{expected.replay}})
      mismatch($sformatf("tile_replay %h, expected %b", tile_replay, expected.replay));
    if (sync_done !== expected.sync_done || sync_replay_req !== expected.sync_replay_req
        || sync_replay_ok !== expected.sync_replay_ok)
      mismatch($sformatf("sync done/req/ok %b%b%b, expected %b%b%b", sync_done, sync_replay_req, sync_replay_ok,
                         expected.sync_done, expected.sync_replay_req, expected.sync_replay_ok));
  endtask

  // workload figures, from the ports alone
  task automatic measure_cycle();
    for (int lane = 0; lane < lane_count; lane++) begin
      if (cycle >= measure_from + TX_LATENCY && cycle < measure_to + TX_LATENCY
          && xchg_out[72 * lane +: 72] !== previous_bus[lane])
        tx_words++;
      previous_bus[lane] = xchg_out[72 * lane +: 72];
      if (tile_rx_valid[lane] === 1'b1 && hold0_takes[lane].size() > 0) begin
        int take;
        take = hold0_takes[lane].pop_front();
        if (cycle - take > rx_latency_max) rx_latency_max = cycle - take;
        if (take >= measure_from && take < measure_to) rx_words++;
      end
    end
  endtask

  task automatic trace_cycle();
    int index;
    index = cycle - trace_base;
    if (index < 0 || index >= 520) return;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (trace_mode == 1) trace_first[lane][index] = xchg_out[72 * lane +: 72];
      if (trace_mode == 2) trace_second[lane][index] = xchg_out[72 * lane +: 72];
    end
  endtask

  // core cycle process
  always @(negedge core_clk) begin
    logic [1151:0] buses;
    cycle = cycle + 1;
    axi_before_edge = (axi_clk == 1'b0);

    // sample
    sample_awready = axi_awready;
    sample_wready = axi_wready;
    sample_arready = axi_arready;
    sample_bvalid = axi_bvalid;
    sample_bresp = axi_bresp;
    sample_rvalid = axi_rvalid;
    sample_rdata = axi_rdata;
    sample_rresp = axi_rresp;
    sample_irq = axi_irq;
    sample_xchg_out = xchg_out;

    // An accepted write acts in the core cycle after its axi_clk edge.
    if (write_pending) begin
      write_pending = 0;
      if (!model.registers_frozen(cycle)) model.write_register(write_pending_address, write_pending_data,
                                                               write_pending_strobe);
    end
    check_cycle();
    measure_cycle();
    if (trace_mode != 0) trace_cycle();

    // drive
    if (stim_core_rst_n !== core_rst_n && cycle > 1)
      $display("NOTE core_rst_n %s in cycle %0d", stim_core_rst_n ? "high" : "low", cycle);
    core_rst_n = stim_core_rst_n;
    tile_tx_valid = stim_tx_valid;
    tile_tx_data = stim_tx_data;
    tile_rx_take = stim_take;
    tile_rx_sel = stim_sel;
    tile_rx_hold = stim_hold;
    sync_start = stim_start;
    sync_end = stim_end;
    sync_replay_ack = stim_ack;
    sync_replay_abort = stim_abort;
    buses = (stim_loop ? sample_xchg_out : stim_bus) ^ stim_flip;
    xchg_in = buses;
    if (!axi_before_edge) begin
      axi_rst_n = stim_axi_rst_n;
      axi_awvalid = master_awvalid;
      axi_awaddr = master_awaddr;
      axi_wvalid = master_wvalid;
      axi_wdata = master_wdata;
      axi_wstrb = master_wstrb;
      axi_bready = master_bready;
      axi_arvalid = master_arvalid;
      axi_araddr = master_araddr;
      axi_rready = master_rready;
    end
    model.inputs(cycle, stim_core_rst_n, stim_tx_valid, stim_tx_data, stim_take, stim_sel, stim_hold, buses,
                 stim_start, stim_end, stim_ack, stim_abort);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (stim_core_rst_n === 1'b1 && stim_take[lane] && model.lane_en[lane] && stim_hold[4 * lane +: 4] == 0)
        hold0_takes[lane].push_back(cycle);
    end
    stim_start = 1'b0;
    stim_end = 1'b0;
    stim_ack = 1'b0;
    stim_abort = 1'b0;

    if (cycle > max_cycles) begin
      $display("MISMATCH cycle %0d: watchdog, test %s still running", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    ->cycle_done;
  end

  // basic steps
  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  // The RTL's own assertions hold only once the core reset has reached every
  // register, three stages in, so a random start state cannot trip them.
  initial begin
    $assertoff;
    wait (stim_core_rst_n === 1'b0);
    tick(4);
    $asserton;
  end

  task automatic idle_tiles();
    stim_tx_valid = '0;
    stim_take = '0;
    stim_sel = '0;
    stim_hold = '0;
    stim_flip = '0;
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [71:0] single_flip(int position);
    logic [71:0] mask;
    mask = '0;
    mask[position] = 1'b1;
    return mask;
  endfunction

  task automatic expect_bit(logic seen, logic wanted, string what);
    if (seen !== wanted) mismatch($sformatf("%s is %b, expected %b", what, seen, wanted));
  endtask

  task automatic expect_value(logic [31:0] seen, logic [31:0] wanted, string what);
    if (seen !== wanted) mismatch($sformatf("%s is %h, expected %h", what, seen, wanted));
  endtask

  // AXI master
  task automatic axi_wait_edge();
    @(cycle_done);
    while (!axi_before_edge) @(cycle_done);
  endtask

  task automatic serve_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output int accepted);
    int waited;
    bit address_taken;
    bit data_taken;
    master_awaddr = address;
    master_wdata = data;
    master_wstrb = strobe;
    master_awvalid = 1'b1;
    master_wvalid = 1'b1;
    accepted = -1;
    address_taken = 0;
    data_taken = 0;
    waited = 0;

    // The slave may take the two beats at different edges, so each valid
    // falls at its own handshake.
    forever begin
      axi_wait_edge();
      if (axi_awvalid === 1'b1 && sample_awready === 1'b1) begin
        address_taken = 1;
        master_awvalid = 1'b0;
      end
      if (axi_wvalid === 1'b1 && sample_wready === 1'b1) begin
        data_taken = 1;
        master_wvalid = 1'b0;
      end
      if (address_taken && data_taken) break;
      waited++;
      if (waited > 60) begin
        if (!axi_tolerant) mismatch($sformatf("write to %h not accepted", address));
        master_awvalid = 1'b0;
        master_wvalid = 1'b0;
        return;
      end
    end
    accepted = cycle;
    write_pending = 1;
    write_pending_address = address;
    write_pending_data = data;
    write_pending_strobe = strobe;
    waited = 0;
    forever begin
      axi_wait_edge();
      if (sample_bvalid === 1'b1 && axi_bready === 1'b1) break;
      waited++;
      if (waited > 60) begin
        if (!axi_tolerant) mismatch($sformatf("no write response from %h", address));
        return;
      end
    end
    if (sample_bresp !== 2'b00) mismatch($sformatf("write response %b from %h", sample_bresp, address));
  endtask

  task automatic serve_read(input logic [11:0] address, output logic [31:0] data, output logic [31:0] modelled,
                            output int accepted);
    int waited;
    master_araddr = address;
    master_arvalid = 1'b1;
    accepted = -1;
    data = 'x;
    modelled = 'x;
    waited = 0;
    forever begin
      axi_wait_edge();
      if (axi_arvalid === 1'b1 && sample_arready === 1'b1) break;
      waited++;
      if (waited > 60) begin
        if (!axi_tolerant) mismatch($sformatf("read of %h not accepted", address));
        master_arvalid = 1'b0;
        return;
      end
    end
    accepted = cycle;
    modelled = model.read_register(address);
    master_arvalid = 1'b0;
    waited = 0;
    forever begin
      axi_wait_edge();
      if (sample_rvalid === 1'b1 && axi_rready === 1'b1) break;
      waited++;
      if (waited > 60) begin
        if (!axi_tolerant) mismatch($sformatf("no read data from %h", address));
        return;
      end
    end
    data = sample_rdata;
    if (sample_rresp !== 2'b00) mismatch($sformatf("read response %b from %h", sample_rresp, address));
  endtask

  // One process serves each AXI channel, so that the transfer code exists
  // once. A caller posts its request and waits until it is served.
  bit write_request;
  logic [11:0] write_request_address;
  logic [31:0] write_request_data;
  logic [3:0] write_request_strobe;
  int write_request_accepted;
  bit read_request;
  logic [11:0] read_request_address;
  logic [31:0] read_request_data;
  logic [31:0] read_request_modelled;
  int read_request_accepted;

  initial begin
    write_request = 0;
    forever begin
      wait (write_request);
      serve_write(write_request_address, write_request_data, write_request_strobe, write_request_accepted);
      write_request = 0;
    end
  end

  initial begin
    read_request = 0;
    forever begin
      wait (read_request);
      serve_read(read_request_address, read_request_data, read_request_modelled, read_request_accepted);
      read_request = 0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int accepted);
    write_request_address = address;
    write_request_data = data;
    write_request_strobe = strobe;
    write_request = 1;
    wait (!write_request);
    accepted = write_request_accepted;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [31:0] modelled,
                          output int accepted);
    read_request_address = address;
    read_request = 1;
    wait (!read_request);
    data = read_request_data;
    modelled = read_request_modelled;
    accepted = read_request_accepted;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int accepted;
    axi_write(address, data, strobe, accepted);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [31:0] modelled;
    int accepted;
    axi_read(address, data, modelled, accepted);
  endtask

  // read a register and compare it with the model, at a quiet time
  task automatic check_register(logic [11:0] address);
    logic [31:0] data;
    logic [31:0] modelled;
    int accepted;
    axi_read(address, data, modelled, accepted);
    if (accepted < 0) return;
    if (address == REG_DERR_OFFSET && !model.derr_offset_known) return;
    if (data !== modelled) mismatch($sformatf("register %h reads %h, expected %h", address, data, modelled));
  endtask

  function automatic logic [11:0] listed_register(int index);
    case (index)
      0: return REG_ID;
      1: return REG_LANE_EN;
      2: return REG_IRQ_STATUS;
      3: return REG_IRQ_ENABLE;
      4: return REG_REPLAY_COUNT;
      5: return REG_ABORT_COUNT;
      6: return REG_NOT_REPLAYABLE_COUNT;
      7: return REG_DERR_INFO;
      8: return REG_DERR_OFFSET;
      9: return REG_DERR_LANES;
      default: return REG_CORR_COUNT + 12'(4 * (index - 10));
    endcase
  endfunction

  task automatic check_all_registers();
    int count;
    count = 10 + 3 * lane_count;
    for (int index = 0; index < count; index++) check_register(listed_register(index));
    check_irq();
  endtask

  // a register against a value written out, and the model against the same value
  task automatic check_written(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    logic [31:0] modelled;
    int accepted;
    axi_read(address, data, modelled, accepted);
    if (accepted < 0) return;
    expect_value(data, value, what);
    expect_value(modelled, value, {what, " in the model"});
  endtask

  task automatic check_lanes(logic [15:0] lanes, string what);
    check_written(REG_DERR_LANES, {16'h0, lanes}, what);
  endtask

  // axi_irq follows the status within two axi_clk cycles
  task automatic check_irq();
    repeat (3) axi_wait_edge();
    if (sample_irq !== model.irq_level())
      mismatch($sformatf("axi_irq %b, expected %b (status %h, enable %h)", sample_irq, model.irq_level(),
                         model.irq_status, model.irq_enable));
  endtask

  // test data register through the TAP
  logic tdr_start;
  logic [7:0] tdr_mask;

  task automatic tdr_scan(input logic [18:0] shift_in, input bit update, output logic [18:0] shift_out);
    @(negedge tck);
    tap_sel = 1'b1;
    tap_capture = 1'b1;
    @(negedge tck);
    tap_capture = 1'b0;
    for (int i = 0; i < tdr_bits; i++) begin
      shift_out[i] = tap_tdo;
      tap_shift = 1'b1;
      tap_tdi = shift_in[i];
      @(negedge tck);
    end
    tap_shift = 1'b0;
    tap_tdi = 1'b0;
    tap_update = update;
    @(negedge tck);
    tap_update = 1'b0;
    tap_sel = 1'b0;
  endtask

  task automatic tdr_write(logic start, logic [7:0] mask, output logic [18:0] fields);
    tdr_scan({10'h0, mask, start}, 1, fields);
    tdr_start = start;
    tdr_mask = mask;
  endtask

  task automatic tdr_read(output logic [18:0] fields);
    tdr_scan({10'h0, tdr_mask, tdr_start}, 1, fields);
  endtask

  task automatic tap_reset();
    @(negedge tck);
    tap_rst_n = 1'b0;
    repeat (2) @(negedge tck);
    tap_rst_n = 1'b1;
    tdr_start = 1'b0;
    tdr_mask = 8'hFF;
  endtask

  // resets
  task automatic reset_all();
    stim_core_rst_n = 1'b0;
    stim_axi_rst_n = 1'b0;
    fork
      tap_reset();
      tick(16);
    join
    stim_core_rst_n = 1'b1;
    stim_axi_rst_n = 1'b1;
    tick(12);
  endtask

  task automatic core_reset(int length);
    stim_core_rst_n = 1'b0;
    tick(length);
    stim_core_rst_n = 1'b1;
  endtask

  // Phase schedules. Every lane takes the bus ahead of it by the phase
  // cycle, from buses that have carried a word.
  localparam int PHASE_DENSE = 0;
  localparam int PHASE_GATHER = 1;
  localparam int PHASE_EVEN = 2;
  localparam int PHASE_SPLIT = 3;
  localparam int PHASE_OVER = 4;
  localparam int PHASE_STAGGER = 5;
  localparam int PHASE_ODD = 6;
  localparam int PHASE_MIXED = 7;
  localparam int PHASE_SINGLE = 8;
  localparam int PHASE_PAIR = 9;

  function automatic bit sends(int kind, int lane, int offset);
    case (kind)
      PHASE_DENSE: return offset < 256;
      PHASE_GATHER: return offset >= 20 * lane && offset < 20 * lane + 20;
      PHASE_EVEN: return offset <= 34 && offset % 2 == 0;
      PHASE_SPLIT: return (lane % 2 == 0) ? offset < 200 : (offset >= 200 && offset < 400);
      PHASE_OVER: return (lane == 5) ? offset < 257 : offset < 256;
      PHASE_STAGGER: return offset >= 3 * lane && offset < 4 * lane + 1;
      PHASE_ODD: return offset < 2 * (lane % 4) + 3;
      PHASE_MIXED: return offset < 14 - lane % 2;
      PHASE_SINGLE: return offset == 0;
      PHASE_PAIR: return offset < 2;
      default: return 0;
    endcase
  endfunction

  function automatic int phase_length(int kind);
    case (kind)
      PHASE_DENSE: return 256;
      PHASE_GATHER: return 320;
      PHASE_EVEN: return 36;
      PHASE_SPLIT: return 400;
      PHASE_OVER: return 257;
      PHASE_STAGGER: return 64;
      PHASE_ODD: return 12;
      PHASE_MIXED: return 16;
      PHASE_SINGLE: return 1;
      PHASE_PAIR: return 2;
      default: return 16;
    endcase
  endfunction

  function automatic int first_send(int kind, int lane);
    for (int offset = 0; offset < 512; offset++) begin
      if (sends(kind, lane, offset)) return offset;
    end
    return -1;
  endfunction

  // error injections on xchg_in, by phase cycle
  int inject_count;
  int inject_offset[16];
  int inject_bus[16];
  logic [71:0] inject_mask[16];
  int special_lane;
  int special_offset;
  int special_hold;
  int phase_extra;

  task automatic clear_injections();
    inject_count = 0;
    special_lane = -1;
  endtask

  task automatic add_injection(int offset, int bus, logic [71:0] mask);
    inject_offset[inject_count] = offset;
    inject_bus[inject_count] = bus;
    inject_mask[inject_count] = mask;
    inject_count++;
  endtask

  // One phase, or its repeat, from cycle 0 to sync_end, which may come some
  // idle cycles after the last entry. The repeat's cycle 0 must be the cycle
  // after the caller's last tick.
  task automatic run_phase(int kind, bit repeat_pass);
    int length;
    length = phase_length(kind);
    trace_base = cycle + 1;
    trace_mode = repeat_pass ? 2 : 1;
    for (int offset = 0; offset <= length + phase_extra; offset++) begin
      stim_start = (offset == 0) && !repeat_pass;
      stim_end = (offset == length + phase_extra);
      stim_flip = '0;
      for (int lane = 0; lane < lane_count; lane++) begin
        int bus;
        stim_tx_valid[lane] = (offset < length) && sends(kind, lane, offset);
        stim_tx_data[64 * lane +: 64] = random_word();
        bus = (lane + offset) % LANES;
        stim_take[lane] = (offset < length) && model.bus_known[bus];
        stim_sel[4 * lane +: 4] = 4'(bus);
        stim_hold[4 * lane +: 4] = (lane == special_lane && offset == special_offset) ? 4'(special_hold) : 4'd0;
      end
      for (int i = 0; i < inject_count; i++) begin
        if (inject_offset[i] == offset) stim_flip[72 * inject_bus[i] +: 72] ^= inject_mask[i];
      end
      tick();
    end
    idle_tiles();
  endtask

  // wait for sync_done and return the vote
  task automatic wait_done(output logic request, output logic ok);
    for (int waited = 0; waited < 40; waited++) begin
      tick();
      if (sync_done === 1'b1) begin
        request = sync_replay_req;
        ok = sync_replay_ok;
        return;
      end
    end
    mismatch("no sync_done");
    request = 1'bx;
    ok = 1'bx;
  endtask

  // Acknowledge a repeat and run it. Words taken between the acknowledge and
  // the repeat's cycle 0 may arrive before it, and never after it. They are
  // taken with the deepest hold so that none of them conflict.
  task automatic repeat_phase(int kind, bit takes_before);
    stim_ack = 1'b1;
    tick();
    for (int i = 1; i < REPEAT_DELAY; i++) begin
      idle_tiles();
      if (takes_before && i < 15) begin
        for (int lane = 0; lane < lane_count; lane++) begin
          stim_take[lane] = model.bus_known[lane];
          stim_sel[4 * lane +: 4] = 4'(lane);
          stim_hold[4 * lane +: 4] = 4'(ALIGN_DEPTH - 1);
        end
      end
      tick();
    end
    idle_tiles();
    run_phase(kind, 1);
  endtask

  // the repeat's buses against the first pass, cycle for cycle
  task automatic compare_traces(int kind);
    int length;
    int first;
    int differences;
    length = phase_length(kind);
    differences = 0;
    for (int lane = 0; lane < lane_count; lane++) begin
      first = first_send(kind, lane);
      if (first < 0 || !model.lane_en[lane]) continue;
      for (int offset = first + TX_LATENCY; offset <= length + TX_LATENCY; offset++) begin
        if (trace_second[lane][offset] !== trace_first[lane][offset]) begin
          differences++;
          if (differences <= 4)
            mismatch($sformatf("repeat of lane %0d differs at phase cycle %0d: %h, first pass %h", lane, offset,
                               trace_second[lane][offset], trace_first[lane][offset]));
        end
      end
    end
    if (differences > 0) mismatch($sformatf("%0d repeated bus cycles differ", differences));
  endtask

  // tests
  task automatic test_workload();
    int phase_count;
    logic request;
    logic ok;
    realtime window_start;
    realtime window_end;
    logic [63:0] pattern[LANES];
    phase_count = 4;
    reset_all();
    stim_loop = 1'b1;
    for (int lane = 0; lane < lane_count; lane++) pattern[lane] = random_word();
    for (int phase = 0; phase < phase_count; phase++) begin
      if (phase > 0) begin
        measure_from = cycle + 1;
        measure_to = measure_from + 256;
      end
      stim_start = 1'b1;
      for (int offset = 0; offset <= 256; offset++) begin
        stim_end = (offset == 256);
        stim_flip = '0;
        for (int lane = 0; lane < lane_count; lane++) begin
          int bus;
          stim_tx_valid[lane] = offset < 256;
          stim_tx_data[64 * lane +: 64] = offset % 2 == 0 ? pattern[lane] : ~pattern[lane];
          bus = (lane + offset) % LANES;
          stim_take[lane] = offset < 256 && model.bus_known[bus];
          stim_sel[4 * lane +: 4] = 4'(bus);
          stim_hold[4 * lane +: 4] = 4'd0;
          stim_flip[72 * lane + (offset * 7 + lane * 5) % 72] = 1'b1;
        end
        if (phase == 2 && offset == 8) window_start = last_rise + (high_ps + low_ps) * 1ps;
        if (phase == 2 && offset == 255) window_end = last_rise + (high_ps + low_ps) * 1ps;
        tick();
      end
      idle_tiles();
      wait_done(request, ok);
      expect_bit(request, 1'b0, "workload sync_replay_req");
      expect_bit(ok, 1'b1, "workload sync_replay_ok");
    end
    tick(20);
    check_all_registers();
    $display("FIGURE tx_words_per_lane_cycle %0.4f", real'(tx_words) / real'(LANES * 256 * (phase_count - 1)));
    $display("FIGURE rx_words_per_lane_cycle %0.4f", real'(rx_words) / real'(LANES * 256 * (phase_count - 1)));
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    $display("FIGURE window_start_ns %0.3f", window_start / 1ns);
    $display("FIGURE window_end_ns %0.3f", window_end / 1ns);
  endtask

  // replay with the network's three answers
  task automatic test_replay();
    logic request;
    logic ok;
    int bus;
    reset_all();
    stim_loop = 1'b1;

    // dense 256-word phase with a double error, asked and repeated
    clear_injections();
    add_injection(100, 6, single_flip(17) | single_flip(40));
    run_phase(PHASE_DENSE, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b1, "dense phase with a double error, sync_replay_req");
    expect_bit(ok, 1'b1, "dense 256-word phase, sync_replay_ok");
    clear_injections();
    repeat_phase(PHASE_DENSE, 1);
    wait_done(request, ok);
    compare_traces(PHASE_DENSE);
    expect_bit(request, 1'b0, "clean repeat, sync_replay_req");
    expect_bit(ok, 1'b1, "clean repeat, sync_replay_ok");

    // gather, repeated on an acknowledge this unit did not ask for
    run_phase(PHASE_GATHER, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b0, "gather, sync_replay_req");
    expect_bit(ok, 1'b1, "gather, sync_replay_ok");
    repeat_phase(PHASE_GATHER, 0);
    wait_done(request, ok);
    compare_traces(PHASE_GATHER);
    expect_bit(ok, 1'b1, "gather repeat, sync_replay_ok");

    // 257 words and a double error, vetoed by the unit itself
    bus = 11;
    add_injection(60, bus, single_flip(3) | single_flip(70));
    run_phase(PHASE_OVER, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b1, "257-word phase with a double error, sync_replay_req");
    expect_bit(ok, 1'b0, "257-word phase, sync_replay_ok");
    clear_injections();
    stim_abort = 1'b1;
    tick(3);

    // another unit asks, this one vetoes
    run_phase(PHASE_OVER, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b0, "257-word phase, sync_replay_req");
    expect_bit(ok, 1'b0, "257-word phase, sync_replay_ok");
    stim_abort = 1'b1;
    tick(3);

    // abort of a replayable phase (the chip's retry limit)
    run_phase(PHASE_STAGGER, 0);
    wait_done(request, ok);
    expect_bit(ok, 1'b1, "staggered phase, sync_replay_ok");
    stim_abort = 1'b1;
    tick(20);
    check_all_registers();
    expect_value(model.replay_count, 2, "model REPLAY_COUNT");
    expect_value(model.abort_count, 3, "model ABORT_COUNT");
    expect_value(model.not_replayable_count, 2, "model NOT_REPLAYABLE_COUNT");

    // A core reset after an ok vote leaves the copy incomplete. The repeat
    // still runs on the acknowledge, and its sync_done asks again and vetoes.
    add_injection(30, 4, single_flip(12) | single_flip(50));
    run_phase(PHASE_STAGGER, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b1, "staggered phase with a double error, sync_replay_req");
    expect_bit(ok, 1'b1, "staggered phase with a double error, sync_replay_ok");
    clear_injections();
    tick(2);
    core_reset(8);
    tick(4);
    repeat_phase(PHASE_STAGGER, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b1, "repeat after a core reset, sync_replay_req");
    expect_bit(ok, 1'b0, "repeat after a core reset, sync_replay_ok");
    stim_abort = 1'b1;
    tick(20);
    check_all_registers();
    expect_value(model.abort_count, 1, "model ABORT_COUNT after the core reset");
    expect_value(model.not_replayable_count, 1, "model NOT_REPLAYABLE_COUNT after the core reset");
  endtask

  // sparse and split schedules, errors at the end and in a repeat
  task automatic test_replay_sparse();
    logic request;
    logic ok;
    reset_all();
    stim_loop = 1'b1;
    clear_injections();

    // both lanes of every partition on even cycles 0 to 34
    run_phase(PHASE_EVEN, 0);
    wait_done(request, ok);
    expect_bit(ok, 1'b1, "even-cycle phase, sync_replay_ok");
    repeat_phase(PHASE_EVEN, 1);
    wait_done(request, ok);
    compare_traces(PHASE_EVEN);

    // lane 2k in cycles 0 to 199, lane 2k+1 in 200 to 399
    run_phase(PHASE_SPLIT, 0);
    wait_done(request, ok);
    expect_bit(ok, 1'b1, "split phase, sync_replay_ok");
    repeat_phase(PHASE_SPLIT, 0);
    wait_done(request, ok);
    compare_traces(PHASE_SPLIT);

    // odd last words of one or both lanes of a partition
    run_phase(PHASE_ODD, 0);
    wait_done(request, ok);
    repeat_phase(PHASE_ODD, 0);
    wait_done(request, ok);
    compare_traces(PHASE_ODD);
    run_phase(PHASE_MIXED, 0);
    wait_done(request, ok);
    repeat_phase(PHASE_MIXED, 0);
    wait_done(request, ok);
    compare_traces(PHASE_MIXED);

    // One word on every lane in cycle 0 with sync_end in cycle 1, then words 0
    // and 1 in cycles 0 and 1. Both half rows of every partition must replay.
    run_phase(PHASE_SINGLE, 0);
    wait_done(request, ok);
    expect_bit(ok, 1'b1, "one-word phase, sync_replay_ok");
    repeat_phase(PHASE_SINGLE, 0);
    wait_done(request, ok);
    compare_traces(PHASE_SINGLE);
    run_phase(PHASE_PAIR, 0);
    wait_done(request, ok);
    expect_bit(ok, 1'b1, "two-word phase, sync_replay_ok");
    repeat_phase(PHASE_PAIR, 0);
    wait_done(request, ok);
    compare_traces(PHASE_PAIR);

    // odd word counts, double error in the last word taken
    special_lane = 9;
    special_offset = phase_length(PHASE_STAGGER) - 1;
    special_hold = ALIGN_DEPTH - 1;
    add_injection(special_offset - 1, (9 + special_offset) % LANES, single_flip(0) | single_flip(33));
    run_phase(PHASE_STAGGER, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b1, "double error in the last word at hold ALIGN_DEPTH-1, sync_replay_req");
    expect_bit(ok, 1'b1, "staggered phase, sync_replay_ok");

    // the repeat has a double error of its own and is asked for again
    clear_injections();
    add_injection(40, 2, single_flip(8) | single_flip(9));
    repeat_phase(PHASE_STAGGER, 1);
    wait_done(request, ok);
    compare_traces(PHASE_STAGGER);
    expect_bit(request, 1'b1, "double error in a repeat, sync_replay_req");
    expect_bit(ok, 1'b1, "repeat, sync_replay_ok");
    clear_injections();
    repeat_phase(PHASE_STAGGER, 0);
    wait_done(request, ok);
    compare_traces(PHASE_STAGGER);
    expect_bit(request, 1'b0, "clean second repeat, sync_replay_req");
    run_phase(PHASE_EVEN, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b0, "phase after the repeats, sync_replay_req");
    tick(20);
    check_all_registers();
  endtask

  // fresh encoded words on every bus, driven by the bench
  task automatic fresh_buses();
    for (int bus = 0; bus < lane_count; bus++) stim_bus[72 * bus +: 72] = secded_encode(random_word());
  endtask

  task automatic take(int lane, int bus, int hold);
    stim_take[lane] = 1'b1;
    stim_sel[4 * lane +: 4] = 4'(bus);
    stim_hold[4 * lane +: 4] = 4'(hold);
  endtask

  // alignment buffer, bus select and lane enables
  task automatic test_align();
    logic request;
    logic ok;
    logic [31:0] conflicts_before[6];
    reset_all();
    stim_loop = 1'b0;
    stim_start = 1'b1;

    // every bus select
    for (int step = 0; step < 2 * LANES; step++) begin
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) take(lane, (lane + step) % LANES, 0);
      tick();
    end

    // every hold, one take every 16 cycles
    for (int round = 0; round < 16; round++) begin
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) take(lane, lane, (lane + round) % 16);
      tick();
      idle_tiles();
      for (int wait_cycle = 1; wait_cycle < 16; wait_cycle++) begin
        fresh_buses();
        tick();
      end
    end

    // directed conflicts
    for (int lane = 0; lane < 6; lane++) conflicts_before[lane] = model.conflict_count[lane];
    for (int step = 0; step < 16; step++) begin
      idle_tiles();
      fresh_buses();
      if (step == 0) take(0, 1, 5);
      if (step == 1) take(0, 2, 4);
      if (step == 0) take(1, 3, 7);
      if (step == 7) take(1, 4, 0);
      if (step == 0) take(2, 5, 3);
      if (step == 2) take(2, 6, 1);
      if (step == 0) take(3, 7, 2);
      if (step == 3) take(3, 8, 0);
      if (step == 4) take(3, 9, 7);
      if (step == 11) take(3, 10, 0);
      if (step == 12) take(3, 11, 0);
      if (step == 0) take(4, 12, 15);
      if (step == 0) take(5, 13, ALIGN_DEPTH);
      tick();
    end
    idle_tiles();
    tick(16);
    for (int lane = 0; lane < 6; lane++)
      expect_value(model.conflict_count[lane] - conflicts_before[lane], 1, $sformatf("model conflicts on lane %0d", lane));
    check_register(REG_CONFLICT_COUNT);
    check_register(REG_CONFLICT_COUNT + 4);
    check_register(REG_CONFLICT_COUNT + 8);
    check_register(REG_CONFLICT_COUNT + 12);

    // random schedule
    for (int step = 0; step < 400; step++) begin
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) begin
        if ($urandom_range(9) < 7) take(lane, $urandom_range(15), $urandom_range(ALIGN_DEPTH + 1));
      end
      if ($urandom_range(7) == 0) stim_flip[72 * $urandom_range(15) + $urandom_range(71)] = 1'b1;
      tick();
    end
    idle_tiles();
    stim_end = 1'b1;
    tick();
    wait_done(request, ok);
    stim_start = 1'b1;
    tick(2);

    // lanes switched off ignore both takes and sends
    write_register(REG_LANE_EN, 32'h0000A55A);
    tick(10);
    for (int step = 0; step < 60; step++) begin
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) begin
        stim_tx_valid[lane] = 1'($urandom_range(1));
        stim_tx_data[64 * lane +: 64] = random_word();
        take(lane, $urandom_range(15), $urandom_range(3));
      end
      tick();
    end
    idle_tiles();
    tick(10);
    write_register(REG_LANE_EN, 32'h0000FFFF);
    tick(10);
    stim_end = 1'b1;
    tick();
    wait_done(request, ok);
    tick(10);
    check_all_registers();
  endtask

  // SEC-DED decoding of every kind of error
  task automatic test_codec();
    logic request;
    logic ok;
    reset_all();
    stim_loop = 1'b0;
    stim_start = 1'b1;

    // single error at every position of every bus
    for (int step = 0; step < 72; step++) begin
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) begin
        take(lane, lane, 0);
        stim_flip[72 * lane + (step + lane) % 72] = 1'b1;
      end
      tick();
    end

    // clean words and extreme data
    for (int step = 0; step < 8; step++) begin
      idle_tiles();
      for (int bus = 0; bus < lane_count; bus++) begin
        case (step % 4)
          0: stim_bus[72 * bus +: 72] = secded_encode(64'h0);
          1: stim_bus[72 * bus +: 72] = secded_encode(64'hFFFFFFFFFFFFFFFF);
          2: stim_bus[72 * bus +: 72] = secded_encode(64'h1 << (bus + 16 * step));
          default: stim_bus[72 * bus +: 72] = secded_encode(random_word());
        endcase
      end
      for (int lane = 0; lane < lane_count; lane++) take(lane, (lane + step) % LANES, 0);
      tick();
    end
    idle_tiles();
    tick(12);
    check_lanes(16'h0000, "DERR_LANES after corrected and clean words");

    // first double error, on two lanes in one cycle
    idle_tiles();
    fresh_buses();
    stim_flip[72 * 4 + 10] = 1'b1;
    stim_flip[72 * 4 + 20] = 1'b1;
    stim_flip[72 * 11 + 1] = 1'b1;
    stim_flip[72 * 11 + 2] = 1'b1;
    tick();
    idle_tiles();
    take(11, 4, 0);
    take(4, 11, 0);
    take(7, 11, 0);
    tick();
    idle_tiles();
    tick(12);
    check_register(REG_DERR_INFO);
    check_register(REG_DERR_OFFSET);
    expect_value(32'(model.derr_lane), 4, "model DERR lane");
    check_lanes(16'h0890, "DERR_LANES after double errors on lanes 4, 7 and 11 in one cycle");

    // each lane alone, beside a corrected word and a conflicting take
    write_register(REG_DERR_LANES, 32'h0000FFFF);
    check_lanes(16'h0000, "DERR_LANES after a write of FFFF");
    for (int lane = 0; lane < lane_count; lane++) begin
      int bus;
      bus = (lane + 5) % LANES;
      idle_tiles();
      fresh_buses();
      stim_flip[72 * bus + 2] = 1'b1;
      stim_flip[72 * bus + 67] = 1'b1;
      stim_flip[72 * ((bus + 1) % LANES) + 9] = 1'b1;
      tick();
      idle_tiles();
      take(lane, bus, 0);
      take((lane + 1) % LANES, (bus + 1) % LANES, 0);
      take((lane + 2) % LANES, bus, ALIGN_DEPTH);
      tick();
      idle_tiles();
      tick(10);
      check_lanes(16'(1 << lane), $sformatf("DERR_LANES after a double error on lane %0d alone", lane));
      check_register(REG_UNCORR_COUNT + 12'(4 * lane));
      write_register(REG_DERR_LANES, 32'(1 << lane));
    end
    check_lanes(16'h0000, "DERR_LANES after each bit was written alone");

    // later errors leave the capture alone until it is cleared
    for (int step = 0; step < 100; step++) begin
      int first;
      int second;
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) begin
        first = $urandom_range(71);
        second = (first + 1 + $urandom_range(70)) % 72;
        stim_flip[72 * lane + first] = 1'b1;
        stim_flip[72 * lane + second] = 1'b1;
        take(lane, lane, 0);
      end
      tick();
    end
    idle_tiles();
    tick(12);
    check_register(REG_DERR_INFO);
    write_register(REG_DERR_INFO, 32'h0);
    tick(4);
    check_register(REG_DERR_INFO);
    check_register(REG_DERR_OFFSET);

    // syndromes 72 to 127 with odd parity: c[64], c[s-64] and c[0]
    for (int syndrome = 72; syndrome < 128; syndrome++) begin
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) begin
        stim_flip[72 * lane + 64] = 1'b1;
        stim_flip[72 * lane + syndrome - 64] = 1'b1;
        stim_flip[72 * lane] = 1'b1;
        take((lane + syndrome) % LANES, lane, 0);
      end
      tick();
    end
    idle_tiles();
    tick(12);
    check_register(REG_DERR_INFO);
    check_register(REG_DERR_OFFSET);

    // DERR_OFFSET where the take offset's low five bits borrow from the
    // upper bits: an uncorrectable word taken at offsets 28 to 31 modulo 32
    // (hold 0) leaves the receive stage in the first cycles of the next
    // 32-cycle block, where the offset's upper bits come from the count less
    // one. One capture on each partition, each offset of the four in turn.
    for (int part = 0; 2 * part < lane_count; part++) begin
      int lane;
      int target;
      lane = 2 * part + part % 2;
      target = 28 + part % 4;
      write_register(REG_DERR_INFO, 32'h0);
      tick(4);
      check_register(REG_DERR_INFO);
      idle_tiles();
      // stimulus set now acts in the next core cycle: the word goes on the
      // bus one cycle ahead of its take
      while ((cycle + 2 - model.phase_start) % 32 != target) tick();
      fresh_buses();
      stim_flip[72 * lane + (3 + part) % 72] = 1'b1;
      stim_flip[72 * lane + (40 + part) % 72] = 1'b1;
      tick();
      idle_tiles();
      take(lane, lane, 0);
      tick();
      idle_tiles();
      tick(12);
      expect_value(32'(model.derr_lane), 32'(lane), "model DERR lane of the borrow capture");
      expect_value(32'(model.derr_offset % 32), 32'(target), "model DERR offset modulo 32 of the borrow capture");
      expect_bit(model.derr_offset_known, 1'b1, "model DERR offset known for the borrow capture");
      check_register(REG_DERR_INFO);
      check_register(REG_DERR_OFFSET);
    end

    // random patterns of up to four flips
    for (int step = 0; step < 60; step++) begin
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) begin
        repeat ($urandom_range(4)) begin
          int position;
          position = 72 * lane + $urandom_range(71);
          stim_flip[position] = ~stim_flip[position];
        end
        take(lane, lane, $urandom_range(3));
      end
      tick();
    end
    idle_tiles();
    stim_end = 1'b1;
    tick();
    wait_done(request, ok);
    expect_bit(request, 1'b1, "phase with double errors, sync_replay_req");
    stim_abort = 1'b1;
    tick(10);
    check_all_registers();
  endtask

  // register file over AXI
  // A write whose address and data beats come apart, watched at every
  // axi_clk edge. The second beat goes up gap edges after the first one is
  // taken. With hold above 0, bready stays 0 for hold edges of a waiting
  // bvalid while the beats of a second write wait on both channels.
  task automatic split_write(logic [11:0] address, logic [31:0] data, bit data_first, int gap, int hold,
                             logic [11:0] next_address, logic [31:0] next_data);
    int writes;
    int answered;
    int first_taken;
    int held_edges;
    int quiet;
    bit address_taken[2];
    bit data_taken[2];
    bit accepted[2];
    bit address_handshake;
    bit data_handshake;
    bit response_handshake;
    bit address_reported;
    bit data_reported;
    bit response_waiting;
    string name;
    writes = (hold > 0) ? 2 : 1;
    answered = 0;
    first_taken = -1;
    held_edges = 0;
    quiet = 0;
    address_taken = '{0, 0};
    data_taken = '{0, 0};
    accepted = '{0, 0};
    address_reported = 0;
    data_reported = 0;
    response_waiting = 0;
    name = $sformatf("write to %h with its address first", address);
    if (data_first) name = $sformatf("write to %h with its data first", address);

    // first beat
    master_bready = (hold == 0);
    master_awaddr = address;
    master_wdata = data;
    master_wstrb = 4'hF;
    if (data_first) master_wvalid = 1'b1;
    else master_awvalid = 1'b1;

    for (int edge_index = 0; edge_index < 100 && quiet < 4; edge_index++) begin
      int address_write;
      int data_write;
      int pending;
      axi_wait_edge();
      address_handshake = axi_awvalid === 1'b1 && sample_awready === 1'b1;
      data_handshake = axi_wvalid === 1'b1 && sample_wready === 1'b1;
      response_handshake = sample_bvalid === 1'b1 && axi_bready === 1'b1;
      address_write = address_taken[0] ? 1 : 0;
      data_write = data_taken[0] ? 1 : 0;
      pending = int'(accepted[0]) + int'(accepted[1]) - answered;

      // A beat that is held blocks its channel until the write is answered.
      // A beat taken at the edge of the answer is allowed.
      if (!response_handshake && !address_reported && sample_awready === 1'b1
          && ((address_taken[0] && answered == 0) || (address_taken[1] && answered == 1))) begin
        if (address_handshake) mismatch($sformatf("%s: a second address beat taken while one is held", name));
        else mismatch($sformatf("%s: awready 1 while an address beat is held", name));
        address_reported = 1;
      end
      if (!response_handshake && !data_reported && sample_wready === 1'b1
          && ((data_taken[0] && answered == 0) || (data_taken[1] && answered == 1))) begin
        if (data_handshake) mismatch($sformatf("%s: a second data beat taken while one is held", name));
        else mismatch($sformatf("%s: wready 1 while a data beat is held", name));
        data_reported = 1;
      end

      // exactly one response per write, after its acceptance, held until bready
      if (sample_bvalid === 1'b1 && pending == 0)
        mismatch($sformatf("%s: axi_bvalid with no accepted write waiting for it", name));
      if (response_waiting && sample_bvalid !== 1'b1 && pending > 0)
        mismatch($sformatf("%s: axi_bvalid fell before bready", name));
      response_waiting = sample_bvalid === 1'b1 && !response_handshake;
      if (response_handshake && pending > 0) begin
        answered++;
        if (sample_bresp !== 2'b00) mismatch($sformatf("%s: write response %b", name, sample_bresp));
      end

      // beats taken
      if (address_handshake) begin
        address_taken[address_write] = 1;
        master_awvalid = 1'b0;
      end
      if (data_handshake) begin
        data_taken[data_write] = 1;
        master_wvalid = 1'b0;
      end
      if (first_taken < 0 && (address_taken[0] || data_taken[0])) first_taken = edge_index;
      for (int write = 0; write < writes; write++) begin
        if (!accepted[write] && address_taken[write] && data_taken[write]) begin
          accepted[write] = 1;
          write_pending = 1;
          write_pending_address = (write == 0) ? address : next_address;
          write_pending_data = (write == 0) ? data : next_data;
          write_pending_strobe = 4'hF;
          $display("NOTE %s: write %0d accepted at cycle %0d", name, write, cycle);
        end
      end

      // second beat, gap edges after the first
      if (first_taken >= 0 && edge_index == first_taken + gap) begin
        if (data_first) master_awvalid = 1'b1;
        else master_wvalid = 1'b1;
      end

      // the next write waits on both channels from the edge after the acceptance
      if (writes == 2 && accepted[0] && !address_taken[1] && !data_taken[1] && master_awvalid !== 1'b1
          && master_wvalid !== 1'b1 && answered == 0) begin
        master_awaddr = next_address;
        master_wdata = next_data;
        master_awvalid = 1'b1;
        master_wvalid = 1'b1;
      end

      // bready after hold edges of a waiting response
      if (sample_bvalid === 1'b1 && !response_handshake) held_edges++;
      if (held_edges >= hold) master_bready = 1'b1;
      if (answered == writes) quiet++;
    end

    if (answered < writes)
      mismatch($sformatf("%s: %0d of %0d writes answered (address beats %b%b, data beats %b%b taken)", name,
                         answered, writes, address_taken[0], address_taken[1], data_taken[0], data_taken[1]));
    master_awvalid = 1'b0;
    master_wvalid = 1'b0;
    master_bready = 1'b1;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] modelled;
    logic request;
    logic ok;
    int write_edge;
    int read_edge;
    reset_all();
    stim_loop = 1'b0;

    // reset values, written out rather than taken from the model
    read_register(REG_ID, data);
    expect_value(data, 32'h58520100, "ID");
    read_register(REG_LANE_EN, data);
    expect_value(data, 32'h0000FFFF, "LANE_EN after reset");
    read_register(REG_IRQ_ENABLE, data);
    expect_value(data, 32'h00000001, "IRQ_ENABLE after reset");
    read_register(REG_DERR_LANES, data);
    expect_value(data, 32'h00000000, "DERR_LANES after reset");
    check_all_registers();

    // core reset in mid-phase, then an abort
    stim_start = 1'b1;
    tick(20);
    core_reset(8);
    tick(6);
    stim_end = 1'b1;
    wait_done(request, ok);
    expect_bit(request, 1'b1, "sync_replay_req after a core reset in mid-phase");
    expect_bit(ok, 1'b0, "sync_replay_ok after a core reset in mid-phase");
    stim_abort = 1'b1;
    tick(2);

    // an empty phase, repeated unasked
    stim_start = 1'b1;
    tick(8);
    stim_end = 1'b1;
    wait_done(request, ok);
    expect_bit(ok, 1'b1, "empty phase, sync_replay_ok");
    stim_ack = 1'b1;
    tick(REPEAT_DELAY + 4);
    stim_end = 1'b1;
    wait_done(request, ok);
    tick(4);
    check_all_registers();

    // offsets that the table does not list
    for (int i = 0; i < 9; i++) begin
      logic [11:0] offset;
      case (i)
        0: offset = 12'h01C;
        1: offset = 12'h02C;
        2: offset = 12'h03C;
        3: offset = 12'h100;
        4: offset = 12'h104;
        5: offset = 12'h200;
        6: offset = 12'h7FC;
        7: offset = 12'h800;
        default: offset = 12'hFFC;
      endcase
      write_register(offset, 32'hFFFFFFFF);
      check_register(offset);
    end

    // address bits [1:0] and prot are ignored
    axi_awprot = 3'b111;
    axi_arprot = 3'b111;
    write_register(REG_LANE_EN | 12'h2, 32'hFFFF1234);
    check_register(REG_LANE_EN | 12'h1);
    check_register(REG_LANE_EN | 12'h3);
    axi_awprot = 3'b000;
    axi_arprot = 3'b000;

    // byte strobes of the RW registers
    write_register(REG_LANE_EN, 32'h0000FFFF);
    write_register(REG_LANE_EN, 32'h12345678, 4'b0001);
    check_register(REG_LANE_EN);
    write_register(REG_LANE_EN, 32'h00000000, 4'b1100);
    check_register(REG_LANE_EN);
    write_register(REG_LANE_EN, 32'h0000A5C3, 4'b0010);
    check_register(REG_LANE_EN);
    write_register(REG_LANE_EN, 32'h0000FFFF, 4'b0000);
    check_register(REG_LANE_EN);
    write_register(REG_LANE_EN, 32'h0000FFFF);
    write_register(REG_IRQ_ENABLE, 32'hFFFFFFFF, 4'b1110);
    check_register(REG_IRQ_ENABLE);
    write_register(REG_IRQ_ENABLE, 32'hFFFFFFFF, 4'b0001);
    check_register(REG_IRQ_ENABLE);

    // read-only registers
    write_register(REG_ID, 32'h0);
    check_register(REG_ID);
    write_register(REG_DERR_OFFSET, 32'hFFFF);
    check_register(REG_DERR_OFFSET);

    // known event counts per lane
    stim_start = 1'b1;
    for (int step = 0; step < 20; step++) begin
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) begin
        if (step >= 1 && step <= lane + 1) take(lane, lane, 0);
        if (step <= lane) stim_flip[72 * lane + (step * 5 + lane) % 72] = 1'b1;
      end
      if (step == 17 || step == 19) begin
        take(3, 0, 0);
        take(12, 1, 0);
      end
      if (step == 16 || step == 18) begin
        stim_flip[72 * 0 + 4] = 1'b1;
        stim_flip[72 * 0 + 5] = 1'b1;
        stim_flip[72 * 1 + 70] = 1'b1;
        stim_flip[72 * 1 + 71] = 1'b1;
      end
      if (step >= 17) take(7, 2, 9);
      tick();
    end
    idle_tiles();
    stim_end = 1'b1;
    wait_done(request, ok);
    tick(4);
    check_all_registers();

    // every counter of every lane above 0, so that a clear reaching the wrong one shows
    stim_start = 1'b1;
    for (int step = 0; step < 3; step++) begin
      idle_tiles();
      fresh_buses();
      for (int lane = 0; lane < lane_count; lane++) begin
        if (step == 0) stim_flip[72 * lane + lane] = 1'b1;
        if (step == 1) begin
          take(lane, lane, 0);
          stim_flip[72 * lane + lane] = 1'b1;
          stim_flip[72 * lane + 71 - lane] = 1'b1;
        end
        if (step == 2) take(lane, lane, 0);
        if (step == 2) stim_hold[4 * lane +: 4] = 4'(ALIGN_DEPTH + lane % 2);
      end
      tick();
    end
    idle_tiles();
    stim_end = 1'b1;
    wait_done(request, ok);
    tick(4);
    check_all_registers();

    // any write clears a counter, whatever its data and strobes
    write_register(REG_CORR_COUNT + 20, 32'hFFFFFFFF, 4'b0000);
    write_register(REG_UNCORR_COUNT + 12, 32'h0);
    write_register(REG_CONFLICT_COUNT + 28, 32'h5);
    write_register(REG_CORR_COUNT + 12, 32'h0);
    write_register(REG_CONFLICT_COUNT + 48, 32'h0);
    write_register(REG_REPLAY_COUNT, 32'h0, 4'b0001);
    write_register(REG_ABORT_COUNT, 32'h0);
    write_register(REG_NOT_REPLAYABLE_COUNT, 32'h0);
    check_all_registers();

    // W1C needs both the bit and its strobe
    write_register(REG_IRQ_ENABLE, 32'h0);
    check_irq();
    write_register(REG_IRQ_ENABLE, 32'h2);
    check_irq();
    write_register(REG_IRQ_STATUS, 32'h2, 4'b0000);
    check_register(REG_IRQ_STATUS);
    write_register(REG_IRQ_STATUS, 32'hFFFFFFFD);
    check_register(REG_IRQ_STATUS);
    check_irq();
    write_register(REG_IRQ_STATUS, 32'h2);
    check_register(REG_IRQ_STATUS);
    check_irq();
    write_register(REG_IRQ_ENABLE, 32'h1F);
    check_irq();
    write_register(REG_IRQ_STATUS, 32'h1F);
    check_irq();

    // DERR_LANES set by every lane in one cycle
    stim_start = 1'b1;
    idle_tiles();
    fresh_buses();
    for (int bus = 0; bus < lane_count; bus++) begin
      stim_flip[72 * bus + bus] = 1'b1;
      stim_flip[72 * bus + 40 + bus] = 1'b1;
    end
    tick();
    idle_tiles();
    for (int lane = 0; lane < lane_count; lane++) take(lane, (lane + 3) % LANES, 0);
    tick();
    idle_tiles();
    stim_end = 1'b1;
    wait_done(request, ok);
    expect_bit(request, 1'b1, "phase with a double error on every lane, sync_replay_req");
    stim_abort = 1'b1;
    tick(4);
    check_lanes(16'hFFFF, "DERR_LANES after a double error on every lane in one cycle");

    // DERR_LANES clears a bit only for a 1 in the data under a set byte strobe
    write_register(REG_DERR_LANES, 32'hFFFFFFFF, 4'b0000);
    check_lanes(16'hFFFF, "DERR_LANES after FFFFFFFF with no strobe");
    write_register(REG_DERR_LANES, 32'h00000000);
    check_lanes(16'hFFFF, "DERR_LANES after 00000000");
    write_register(REG_DERR_LANES, 32'hFFFFFFFF, 4'b1100);
    check_lanes(16'hFFFF, "DERR_LANES after FFFFFFFF with the strobes of bytes 3 and 2");
    write_register(REG_DERR_LANES, 32'h00003CA5, 4'b0001);
    check_lanes(16'hFF5A, "DERR_LANES after 00003CA5 with the strobe of byte 0");
    write_register(REG_DERR_LANES, 32'h0000C3FF, 4'b0010);
    check_lanes(16'h3C5A, "DERR_LANES after 0000C3FF with the strobe of byte 1");

    // writes to other offsets, its neighbours and aliases, leave it alone
    write_register(12'h02C, 32'hFFFFFFFF);
    write_register(12'h428, 32'hFFFFFFFF);
    write_register(12'h828, 32'hFFFFFFFF);
    write_register(12'hC28, 32'hFFFFFFFF);
    write_register(REG_CORR_COUNT + 40, 32'hFFFFFFFF);
    write_register(REG_UNCORR_COUNT + 40, 32'hFFFFFFFF);
    write_register(REG_CONFLICT_COUNT + 40, 32'hFFFFFFFF);
    write_register(REG_DERR_OFFSET, 32'hFFFFFFFF);
    write_register(REG_DERR_INFO, 32'hFFFFFFFF);
    write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
    check_register(12'h02C);
    check_register(12'h428);
    check_register(12'h828);
    check_register(12'hC28);
    check_lanes(16'h3C5A, "DERR_LANES after writes to other offsets");

    // address bits 1:0 ignored, then every bit cleared
    write_register(REG_DERR_LANES | 12'h3, 32'h00000002);
    check_register(REG_DERR_LANES | 12'h2);
    check_lanes(16'h3C58, "DERR_LANES after 00000002 at offset 02B");
    write_register(REG_DERR_LANES, 32'h0000FFFF);
    check_lanes(16'h0000, "DERR_LANES after 0000FFFF");
    check_all_registers();

    // a read and a write of one register accepted at one edge
    write_register(REG_LANE_EN, 32'h0000FFFF);
    fork
      axi_write(REG_LANE_EN, 32'h00003C3C, 4'hF, write_edge);
      axi_read(REG_LANE_EN, data, modelled, read_edge);
    join
    if (write_edge == read_edge) expect_value(data, 32'h0000FFFF, "LANE_EN read at the edge of its write");
    else if (data !== modelled) mismatch($sformatf("LANE_EN read %h, expected %h", data, modelled));
    $display("NOTE read accepted at cycle %0d, write at cycle %0d", read_edge, write_edge);
    check_register(REG_LANE_EN);
    write_register(REG_LANE_EN, 32'h0000FFFF);
    check_register(REG_CORR_COUNT + 60);
    count_before = model.corr_count[15];
    fork
      axi_write(REG_CORR_COUNT + 60, 32'h0, 4'hF, write_edge);
      axi_read(REG_CORR_COUNT + 60, data, modelled, read_edge);
    join
    if (write_edge == read_edge) expect_value(data, count_before, "CORR_COUNT[15] read at the edge of its clear");
    else if (data !== modelled) mismatch($sformatf("CORR_COUNT[15] read %h, expected %h", data, modelled));
    check_all_registers();

    // address and data beats apart, in either order
    split_write(REG_IRQ_ENABLE, 32'h0000000D, 1, 2, 0, 12'h0, 32'h0);
    check_written(REG_IRQ_ENABLE, 32'h0000000D, "IRQ_ENABLE after a write with its data beat first");
    split_write(REG_IRQ_ENABLE, 32'h00000012, 0, 2, 0, 12'h0, 32'h0);
    check_written(REG_IRQ_ENABLE, 32'h00000012, "IRQ_ENABLE after a write with its address beat first");

    // the same with the response held off and the next write waiting behind it
    split_write(REG_IRQ_ENABLE, 32'h00000007, 1, 2, 6, REG_LANE_EN, 32'h0000C3A5);
    check_written(REG_IRQ_ENABLE, 32'h00000007, "IRQ_ENABLE after a write with its data beat first and bready 0");
    check_written(REG_LANE_EN, 32'h0000C3A5, "LANE_EN written while the response before it waited");
    split_write(REG_LANE_EN, 32'h00001234, 0, 2, 6, REG_IRQ_ENABLE, 32'h00000019);
    check_written(REG_LANE_EN, 32'h00001234, "LANE_EN after a write with its address beat first and bready 0");
    check_written(REG_IRQ_ENABLE, 32'h00000019, "IRQ_ENABLE written while the response before it waited");
    write_register(REG_LANE_EN, 32'h0000FFFF);
    write_register(REG_IRQ_ENABLE, 32'h00000001);
    check_all_registers();
  endtask

  // Deliver one word on a lane in a given cycle, taken with hold 0 from the
  // lane's own bus. Kind 0 is clean, 1 corrected, 2 uncorrectable.
  task automatic deliver(int lane, int at_cycle, int kind);
    int take_cycle;
    take_cycle = at_cycle - RX_LATENCY;
    while (cycle + 1 < take_cycle - 1) tick();
    if (cycle + 1 != take_cycle - 1) begin
      mismatch($sformatf("delivery for cycle %0d scheduled too late", at_cycle));
      return;
    end
    stim_bus[72 * lane +: 72] = secded_encode(random_word());
    case (kind)
      1: stim_flip[72 * lane +: 72] = single_flip(lane + 5);
      2: stim_flip[72 * lane +: 72] = single_flip(lane) | single_flip(lane + 30);
      default: stim_flip[72 * lane +: 72] = '0;
    endcase
    tick();
    stim_flip[72 * lane +: 72] = '0;
    stim_take[lane] = 1'b1;
    stim_sel[4 * lane +: 4] = 4'(lane);
    stim_hold[4 * lane +: 4] = 4'd0;
    tick();
    stim_take[lane] = 1'b0;
  endtask

  task automatic wait_for_cycle(int target);
    while (cycle < target) tick();
  endtask

  // next cycle at which axi_clk is about to rise, at least some cycles ahead
  function automatic int next_axi_cycle(int ahead);
    int target;
    target = cycle + ahead;
    if ((target - cycle) % 2 != 0) target++;
    if (!axi_before_edge) target++;
    return target;
  endfunction

  // Core cycle, counted from a delivery, in which its event updates a register.
  // A read accepted at the edge that ends cycle c sees an update made in cycle
  // u when c > u, so the first read that sees the event gives the delay.
  task automatic event_delay(logic [11:0] address, logic [31:0] clear_data, logic [31:0] field, int lane, int kind,
                             output int delay);
    logic [31:0] data;
    logic [31:0] modelled;
    int accepted;
    int start;
    int delivery;
    delay = 99;
    for (int lead = -2; lead <= 8; lead++) begin
      write_register(address, clear_data);
      tick(12);
      start = next_axi_cycle(20);
      delivery = start + 2 - lead;
      fork
        deliver(lane, delivery, kind);
        begin
          wait_for_cycle(start);
          axi_read(address, data, modelled, accepted);
        end
      join
      if (accepted != start + 2) mismatch($sformatf("read accepted in cycle %0d, planned %0d", accepted, start + 2));
      if ((data & field) != 0 && accepted - delivery - 1 < delay) delay = accepted - delivery - 1;
      if ((data & field) == 0 && accepted - delivery - 1 >= delay)
        mismatch($sformatf("register %h misses an event %0d cycles after its delivery", address, accepted - delivery));
      tick(12);
      read_register(address, data);
      if ((data & field) == 0)
        mismatch($sformatf("register %h lost an event delivered in cycle %0d (%s axi_clk phase)", address, delivery,
                           (delivery % 2 == 0) ? "one" : "the other"));
    end
    if (delay == 99) mismatch($sformatf("register %h never showed the event", address));
    $display("NOTE register %h takes an event %0d cycles after its delivery", address, delay);
  endtask

  // An event in the core cycle of a clear survives it, one a cycle earlier does not.
  task automatic clear_race(logic [11:0] address, logic [31:0] clear_data, logic [31:0] field, int lane, int kind,
                            int delay);
    logic [31:0] data;
    int accepted;
    int start;
    int delivery;
    for (int offset = -2; offset <= 2; offset++) begin
      write_register(address, clear_data);
      tick(4);
      start = next_axi_cycle(32);
      deliver(lane, start - 12, kind);
      delivery = start + 3 + offset - delay;
      fork
        deliver(lane, delivery, kind);
        begin
          wait_for_cycle(start);
          axi_write(address, clear_data, 4'hF, accepted);
        end
      join
      if (accepted != start + 2) mismatch($sformatf("write accepted in cycle %0d, planned %0d", accepted, start + 2));
      tick(16);
      read_register(address, data);
      if (((data & field) != 0) != (delivery + delay >= accepted + 1))
        mismatch($sformatf("register %h reads %h after a clear acting in cycle %0d and an event in cycle %0d",
                           address, data, accepted + 1, delivery + delay));
    end
  endtask

  // A clear of three DERR_LANES bits meets an event on one of them. The clear
  // acts first, so the event's bit stays set from the clear's cycle on, and
  // the other two bits clear.
  task automatic lanes_clear_race(int lane, int second, int third, int delay);
    logic [31:0] data;
    logic [31:0] bits;
    int accepted;
    int start;
    int delivery;
    bits = (32'h1 << lane) | (32'h1 << second) | (32'h1 << third);
    for (int offset = -2; offset <= 2; offset++) begin
      write_register(REG_DERR_LANES, 32'h0000FFFF);
      tick(4);
      start = next_axi_cycle(32);
      fork
        deliver(lane, start - 12, 2);
        deliver(second, start - 12, 2);
        deliver(third, start - 12, 2);
      join
      delivery = start + 3 + offset - delay;
      fork
        deliver(lane, delivery, 2);
        begin
          wait_for_cycle(start);
          axi_write(REG_DERR_LANES, bits, 4'hF, accepted);
        end
      join
      if (accepted != start + 2) mismatch($sformatf("write accepted in cycle %0d, planned %0d", accepted, start + 2));
      tick(16);
      read_register(REG_DERR_LANES, data);
      expect_value(data, (delivery + delay >= accepted + 1) ? 32'h1 << lane : 32'h0,
                   $sformatf("DERR_LANES after a clear acting in cycle %0d and an event in cycle %0d", accepted + 1,
                             delivery + delay));
    end
  endtask

  // events against clears in the timed 2:1 crossing
  task automatic test_crossing();
    int delay;
    reset_all();
    stim_loop = 1'b0;
    stim_start = 1'b1;
    tick(2);
    event_delay(REG_CORR_COUNT + 8, 32'h0, 32'hFFFFFFFF, 2, 1, delay);
    clear_race(REG_CORR_COUNT + 8, 32'h0, 32'hFFFFFFFF, 2, 1, delay);
    event_delay(REG_IRQ_STATUS, 32'h1F, 32'h2, 5, 2, delay);
    clear_race(REG_IRQ_STATUS, 32'h1F, 32'h2, 5, 2, delay);
    event_delay(REG_DERR_INFO, 32'h0, 32'h80000000, 9, 2, delay);
    clear_race(REG_DERR_INFO, 32'h0, 32'h80000000, 9, 2, delay);

    // DERR_LANES takes its event in the cycle in which UNCORR_COUNT does,
    // one cycle after the delivery
    event_delay(REG_UNCORR_COUNT + 56, 32'h0, 32'hFFFFFFFF, 14, 2, delay);
    expect_value(32'(delay), 1, "cycles from a delivery to its UNCORR_COUNT event");
    event_delay(REG_DERR_LANES, 32'h0000FFFF, 32'h00004000, 14, 2, delay);
    expect_value(32'(delay), 1, "cycles from a delivery to its DERR_LANES event");
    lanes_clear_race(14, 9, 1, delay);

    // every counter back to the model's count
    write_register(REG_CORR_COUNT + 8, 32'h0);
    write_register(REG_UNCORR_COUNT + 20, 32'h0);
    write_register(REG_UNCORR_COUNT + 36, 32'h0);
    write_register(REG_IRQ_STATUS, 32'h1F);
    write_register(REG_DERR_INFO, 32'h0);
    write_register(REG_DERR_LANES, 32'h0000FFFF);
    tick(8);

    // uncorrectable words on two lanes in one cycle, on both axi_clk phases
    for (int phase = 0; phase < 2; phase++) begin
      int at_cycle;
      at_cycle = next_axi_cycle(20) + phase;
      fork
        deliver(13, at_cycle, 2);
        deliver(6, at_cycle, 2);
      join
      tick(12);
      check_register(REG_DERR_INFO);
      check_register(REG_DERR_OFFSET);
      expect_value(32'(model.derr_lane), 6, "model DERR lane");
      check_lanes(16'h2040, $sformatf("DERR_LANES after lanes 6 and 13 in cycle %0d", at_cycle));
      write_register(REG_DERR_INFO, 32'h0);
      write_register(REG_DERR_LANES, 32'h0000FFFF);
      tick(4);
    end
    stim_end = 1'b1;
    tick(24);
    check_all_registers();
  endtask

  // workload traffic, with an optional core reset inside
  task automatic traffic(int cycles, int reset_at, int reset_length);
    for (int offset = 0; offset < cycles; offset++) begin
      if (offset == reset_at) stim_core_rst_n = 1'b0;
      if (offset == reset_at + reset_length) stim_core_rst_n = 1'b1;
      for (int lane = 0; lane < lane_count; lane++) begin
        int bus;
        stim_tx_valid[lane] = 1'b1;
        stim_tx_data[64 * lane +: 64] = random_word();
        bus = (lane + offset) % LANES;
        stim_take[lane] = model.bus_known[bus];
        stim_sel[4 * lane +: 4] = 4'(bus);
        stim_hold[4 * lane +: 4] = 4'((lane + offset) % 3);
      end
      tick();
    end
    idle_tiles();
    stim_core_rst_n = 1'b1;
  endtask

  // AXI reads of ID over and over, for the accept times around a core reset
  int reset_rise;
  int first_accept_after_rise;

  task automatic background_reads(int count);
    logic [31:0] data;
    logic [31:0] modelled;
    int accepted;
    for (int i = 0; i < count; i++) begin
      axi_read(REG_ID, data, modelled, accepted);
      if (accepted >= 0 && data !== ID_VALUE) mismatch($sformatf("ID reads %h", data));
      if (reset_rise >= 0 && accepted > reset_rise && first_accept_after_rise < 0) first_accept_after_rise = accepted;
    end
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    logic request;
    logic ok;
    logic [31:0] data;
    logic [31:0] modelled;
    int accepted;
    int reset_cycle;
    reset_all();
    stim_loop = 1'b1;
    reset_rise = -1;
    first_accept_after_rise = -1;
    axi_tolerant = 1;

    // a phase with a core reset inside it, AXI reads all along
    stim_start = 1'b1;
    reset_cycle = cycle + 101;
    fork
      traffic(200, 100, 10);
      background_reads(30);
    join
    reset_rise = reset_cycle + 10;
    first_accept_after_rise = -1;
    axi_tolerant = 0;
    stim_end = 1'b1;
    wait_done(request, ok);
    expect_bit(request, 1'b1, "sync_replay_req after a core reset in mid-phase");
    expect_bit(ok, 1'b0, "sync_replay_ok after a core reset in mid-phase");
    stim_abort = 1'b1;
    tick(4);

    // DERR_LANES set by double errors on bus 5 in mid-traffic, then a core
    // reset under traffic, with a read of it waiting as the reset ends
    stim_start = 1'b1;
    reset_cycle = cycle + 71;
    fork
      traffic(120, 70, 10);
      begin
        tick(10);
        stim_flip[72 * 5 + 3] = 1'b1;
        stim_flip[72 * 5 + 40] = 1'b1;
        tick(30);
        stim_flip = '0;
        tick(16);
        check_lanes(16'hFFFF, "DERR_LANES in mid-traffic before a core reset");
        wait_for_cycle(reset_cycle + 5);
        axi_read(REG_DERR_LANES, data, modelled, accepted);
        $display("NOTE DERR_LANES read accepted in cycle %0d, core_rst_n rose in cycle %0d", accepted,
                 reset_cycle + 10);
        if (accepted < 0 || accepted > reset_cycle + 18)
          mismatch($sformatf("DERR_LANES read accepted in cycle %0d, core_rst_n rose in cycle %0d", accepted,
                             reset_cycle + 10));
        expect_value(data, 32'h0, "DERR_LANES read as the core reset ends");
        expect_value(modelled, 32'h0, "DERR_LANES in the model as the core reset ends");
      end
    join
    stim_end = 1'b1;
    wait_done(request, ok);
    expect_bit(request, 1'b1, "sync_replay_req after a core reset in mid-traffic");
    expect_bit(ok, 1'b0, "sync_replay_ok after a core reset in mid-traffic");
    stim_abort = 1'b1;
    tick(4);
    check_lanes(16'h0000, "DERR_LANES after a core reset in mid-traffic");

    // reset between phases, with an AXI read waiting at its end
    reset_rise = -1;
    first_accept_after_rise = -1;
    axi_tolerant = 1;
    fork
      begin
        core_reset(8);
        reset_rise = cycle;
      end
      background_reads(4);
      begin
        tick(4);
        stim_start = 1'b1;
      end
    join
    axi_tolerant = 0;
    if (first_accept_after_rise < 0 || first_accept_after_rise > reset_rise + 8)
      mismatch($sformatf("AXI read accepted in cycle %0d, core_rst_n rose in cycle %0d", first_accept_after_rise,
                         reset_rise));

    // The sync_start inside that reset was ignored, so there is no phase to repeat.
    stim_end = 1'b1;
    wait_done(request, ok);
    expect_bit(request, 1'b1, "sync_start during a core reset ignored, sync_replay_req");
    expect_bit(ok, 1'b0, "sync_start during a core reset ignored, sync_replay_ok");
    stim_abort = 1'b1;
    tick(2);

    // sync_start in the first cycle the sync ports accept again
    reset_rise = -1;
    core_reset(8);
    tick(2);
    run_phase(PHASE_STAGGER, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b0, "phase started right after a core reset, sync_replay_req");
    expect_bit(ok, 1'b1, "phase started right after a core reset, sync_replay_ok");
    tick(4);
    check_all_registers();
  endtask

  // TDR scan with tap_rst_n asserted after some shifts. The capture of a full
  // read follows in the first tck cycle after the reset.
  task automatic tdr_scan_reset(logic [18:0] shift_in, int shifts, output logic [18:0] fields);
    @(negedge tck);
    tap_sel = 1'b1;
    tap_capture = 1'b1;
    @(negedge tck);
    tap_capture = 1'b0;
    for (int i = 0; i < shifts; i++) begin
      tap_shift = 1'b1;
      tap_tdi = shift_in[i];
      @(negedge tck);
    end
    tap_rst_n = 1'b0;
    tap_update = 1'b1;
    repeat (2) @(negedge tck);
    tap_rst_n = 1'b1;
    tap_shift = 1'b0;
    tap_update = 1'b0;
    tap_capture = 1'b1;
    tdr_start = 1'b0;
    tdr_mask = 8'hFF;
    @(negedge tck);
    tap_capture = 1'b0;
    for (int i = 0; i < tdr_bits; i++) begin
      fields[i] = tap_tdo;
      tap_shift = 1'b1;
      tap_tdi = i == 0 ? 1'b0 : (i <= 8 ? 1'b1 : 1'b0);
      @(negedge tck);
    end
    tap_shift = 1'b0;
    tap_update = 1'b1;
    @(negedge tck);
    tap_update = 1'b0;
    tap_sel = 1'b0;
  endtask

  task automatic expect_tdr(logic [18:0] fields, logic start, logic [7:0] mask, logic busy, logic done,
                            logic [7:0] fail, string what);
    if (fields !== {fail, done, busy, mask, start})
      mismatch($sformatf("%s: TDR reads START %b MASK %h BUSY %b DONE %b FAIL %h, expected %b %h %b %b %h", what,
                         fields[0], fields[8:1], fields[9], fields[10], fields[18:11], start, mask, busy, done, fail));
  endtask

  // AXI and TAP resets alone, while traffic flows
  task automatic test_reset_ports();
    logic request;
    logic ok;
    logic [18:0] fields;
    logic [31:0] data;
    int waited;
    int accepted;
    reset_all();
    stim_loop = 1'b1;

    // status bit 0 set and enabled, so axi_irq is 1
    stim_start = 1'b1;
    tick(4);
    stim_end = 1'b1;
    wait_done(request, ok);
    stim_abort = 1'b1;
    tick(4);
    check_irq();

    fork
      begin
        run_phase(PHASE_DENSE, 0);
        wait_done(request, ok);
        expect_bit(request, 1'b0, "phase across AXI and TAP resets, sync_replay_req");
        expect_bit(ok, 1'b1, "phase across AXI and TAP resets, sync_replay_ok");
      end
      begin
        // responses pending when axi_rst_n falls
        write_register(REG_IRQ_ENABLE, 32'h1F);
        master_bready = 1'b0;
        master_rready = 1'b0;
        master_awaddr = REG_LANE_EN;
        master_wdata = 32'h0000FFFF;
        master_wstrb = 4'hF;
        master_awvalid = 1'b1;
        master_wvalid = 1'b1;
        master_araddr = REG_IRQ_ENABLE;
        master_arvalid = 1'b1;
        waited = 0;
        do begin
          axi_wait_edge();
          waited++;
        end while (!(sample_awready === 1'b1 && sample_wready === 1'b1 && sample_arready === 1'b1) && waited < 20);
        if (waited >= 20) mismatch("AXI slave not ready before axi_rst_n");
        master_awvalid = 1'b0;
        master_wvalid = 1'b0;
        master_arvalid = 1'b0;
        axi_wait_edge();
        stim_axi_rst_n = 1'b0;
        for (int edge_count = 0; edge_count < 4; edge_count++) begin
          axi_wait_edge();
          if (edge_count > 0 && (sample_bvalid !== 1'b0 || sample_rvalid !== 1'b0 || (edge_count == 3 && sample_irq !== 1'b0)))
            mismatch($sformatf("during axi_rst_n bvalid %b rvalid %b axi_irq %b", sample_bvalid, sample_rvalid,
                               sample_irq));
        end
        master_bready = 1'b1;
        master_rready = 1'b1;
        stim_axi_rst_n = 1'b1;

        // read presented at the release
        master_araddr = REG_IRQ_ENABLE;
        master_arvalid = 1'b1;
        waited = 0;
        do begin
          axi_wait_edge();
          waited++;
          if (sample_bvalid !== 1'b0 || sample_rvalid !== 1'b0)
            mismatch("a response from before axi_rst_n came after it");
        end while (!(sample_arready === 1'b1) && waited < 20);
        if (waited > 3) mismatch($sformatf("read after axi_rst_n accepted at its %0d-th axi_clk edge", waited));
        master_arvalid = 1'b0;
        do begin
          axi_wait_edge();
        end while (sample_rvalid !== 1'b1);
        expect_value(sample_rdata, 32'h1F, "IRQ_ENABLE after axi_rst_n");
        check_all_registers();
      end
      begin
        // tap_rst_n in the middle of a TDR shift
        tdr_write(1'b0, 8'h3C, fields);
        tdr_scan_reset(19'h7FFFF, 9, fields);
        expect_tdr(fields, 1'b0, 8'hFF, 1'b0, 1'b0, 8'h00, "after tap_rst_n in a shift");
      end
    join
    tick(4);
    check_all_registers();
  endtask

  // AXI traffic back to back across a core reset of minimum length
  localparam int BEATS_TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;
  // The last axi_clk edge before the window, counted from the stream's first edge
  localparam int STREAM_OPEN = 32;

  int stream_count;
  logic [11:0] stream_address[8];
  logic [31:0] stream_data[8];
  int stream_order[8];
  int stream_gap[8];
  int stream_raise[8];

  // A write goes up no earlier than raise cycles after the stream's first
  // edge, and once the write before it is accepted. Its second beat goes up
  // gap axi_clk edges after the first one is taken.
  task automatic add_stream_write(logic [11:0] address, logic [31:0] data, int order, int gap, int raise);
    stream_address[stream_count] = address;
    stream_data[stream_count] = data;
    stream_order[stream_count] = order;
    stream_gap[stream_count] = gap;
    stream_raise[stream_count] = raise;
    stream_count++;
  endtask

  function automatic string stream_name(int index);
    string order;
    order = "together";
    if (stream_order[index] == ADDRESS_FIRST) order = "address first";
    if (stream_order[index] == DATA_FIRST) order = "data first";
    return $sformatf("write %0d (awaddr %h, wdata %h, %s)", index, stream_address[index], stream_data[index], order);
  endfunction

  // The core reset is placed so that edge L, STREAM_OPEN cycles in, is the
  // last one before cycle f+2. With between set f is L-1 and ends between two
  // axi_clk edges, otherwise f is L. The key write is the one under test.
  task automatic stream_across_reset(bit between, int key);
    int start;
    int open;
    int first;
    int last;
    int edge_cycle;
    int current;
    int accepted;
    int answered;
    int quiet;
    int first_after;
    int address_edge[8];
    int data_edge[8];
    int raised_edge[8];
    int accept_edge[8];
    int answer_edge[8];
    int read_index;
    logic [11:0] read_up;
    logic [11:0] read_address[$];
    logic [31:0] read_expected[$];
    bit read_judged[$];
    int read_edge[$];
    bit address_handshake;
    bit data_handshake;
    bit read_handshake;
    bit response_handshake;
    bit read_returned;
    bit reading;
    string name;

    axi_wait_edge();
    start = cycle;
    open = start + STREAM_OPEN;
    first = between ? open - 1 : open;
    last = first + 7;
    name = $sformatf("core reset in cycles %0d to %0d, f %s", first, last,
                     between ? "between axi_clk edges" : "at an axi_clk edge");
    for (int index = 0; index < stream_count; index++) begin
      address_edge[index] = -1;
      data_edge[index] = -1;
      raised_edge[index] = -1;
      accept_edge[index] = -1;
      answer_edge[index] = -1;
    end
    current = 0;
    accepted = 0;
    answered = 0;
    quiet = 0;
    first_after = -1;
    read_index = 0;
    reading = 1;
    master_bready = 1'b1;
    master_rready = 1'b1;

    fork
      begin
        wait_for_cycle(first - 1);
        core_reset(8);
      end
      for (int edge_index = 0; edge_index < 160 && quiet < 4; edge_index++) begin
        if (edge_index > 0) axi_wait_edge();
        edge_cycle = cycle;
        address_handshake = axi_awvalid === 1'b1 && sample_awready === 1'b1;
        data_handshake = axi_wvalid === 1'b1 && sample_wready === 1'b1;
        read_handshake = axi_arvalid === 1'b1 && sample_arready === 1'b1;
        response_handshake = sample_bvalid === 1'b1 && axi_bready === 1'b1;
        read_returned = sample_rvalid === 1'b1 && axi_rready === 1'b1;

        // no beat at the edges that end cycles f+2 to r+2
        if (edge_cycle >= first + 2 && edge_cycle <= last + 2) begin
          if (address_handshake)
            mismatch($sformatf("%s: address beat of %s taken at the axi_clk edge that ends cycle %0d (f+%0d)", name,
                               stream_name(current), edge_cycle, edge_cycle - first));
          if (data_handshake)
            mismatch($sformatf("%s: data beat of %s taken at the axi_clk edge that ends cycle %0d (f+%0d)", name,
                               stream_name(current), edge_cycle, edge_cycle - first));
          if (read_handshake)
            mismatch($sformatf("%s: read of %h taken at the axi_clk edge that ends cycle %0d (f+%0d)", name, read_up,
                               edge_cycle, edge_cycle - first));
        end
        if (edge_cycle > last + 2 && first_after < 0 && (address_handshake || data_handshake || read_handshake))
          first_after = edge_cycle;

        // one response per accepted write, never at the edge that accepts it
        if (response_handshake) begin
          if (answered >= accepted) begin
            mismatch($sformatf("%s: axi_bvalid at the edge that ends cycle %0d with no accepted write waiting", name,
                               edge_cycle));
          end else begin
            answer_edge[answered] = edge_cycle;
            if (sample_bresp !== 2'b00)
              mismatch($sformatf("%s: response %b to %s", name, sample_bresp, stream_name(answered)));
            answered++;
          end
        end

        // one data beat per accepted read
        if (read_returned) begin
          if (read_address.size() == 0) begin
            mismatch($sformatf("%s: axi_rvalid at the edge that ends cycle %0d with no accepted read waiting", name,
                               edge_cycle));
          end else begin
            logic [11:0] address;
            logic [31:0] expected;
            int taken;
            address = read_address.pop_front();
            expected = read_expected.pop_front();
            taken = read_edge.pop_front();
            if (read_judged.pop_front() && sample_rdata !== expected)
              mismatch($sformatf("%s: read of %h taken at the edge that ends cycle %0d returns %h, expected %h", name,
                                 address, taken, sample_rdata, expected));
            if (sample_rresp !== 2'b00) mismatch($sformatf("%s: read response %b from %h", name, sample_rresp, address));
          end
        end

        // write beats
        if (address_handshake) begin
          address_edge[current] = edge_cycle;
          master_awvalid = 1'b0;
        end
        if (data_handshake) begin
          data_edge[current] = edge_cycle;
          master_wvalid = 1'b0;
        end
        if (current < stream_count && address_edge[current] >= 0 && data_edge[current] >= 0) begin
          accept_edge[current] = edge_cycle;
          accepted++;
          write_pending = 1;
          write_pending_address = stream_address[current];
          write_pending_data = stream_data[current];
          write_pending_strobe = 4'hF;
          current++;
        end

        // second beat of a split write
        if (current < stream_count && stream_order[current] != BEATS_TOGETHER) begin
          int taken;
          taken = (stream_order[current] == ADDRESS_FIRST) ? address_edge[current] : data_edge[current];
          if (taken >= 0 && edge_cycle >= taken + 2 * stream_gap[current]) begin
            if (stream_order[current] == ADDRESS_FIRST) master_wvalid = 1'b1;
            else master_awvalid = 1'b1;
          end
        end

        // next write, which may go up before the one ahead of it is answered
        if (current < stream_count && raised_edge[current] < 0 && edge_cycle >= start + stream_raise[current]) begin
          raised_edge[current] = edge_cycle;
          master_awaddr = stream_address[current];
          master_wdata = stream_data[current];
          master_wstrb = 4'hF;
          master_awvalid = stream_order[current] != DATA_FIRST;
          master_wvalid = stream_order[current] != ADDRESS_FIRST;
        end

        // reads, a new one up as soon as the last is taken
        if (read_handshake) begin
          read_address.push_back(read_up);
          read_expected.push_back(model.read_register(read_up));
          read_judged.push_back(read_up == REG_ID || edge_cycle < first || edge_cycle > last + 2);
          read_edge.push_back(edge_cycle);
          master_arvalid = 1'b0;
        end
        if (reading && answered == stream_count && edge_cycle > last + 16) reading = 0;
        if (reading && master_arvalid !== 1'b1) begin
          case (read_index % 4)
            0: read_up = REG_ID;
            1: read_up = REG_IRQ_ENABLE;
            2: read_up = REG_LANE_EN;
            default: read_up = REG_DERR_LANES;
          endcase
          read_index++;
          master_araddr = read_up;
          master_arvalid = 1'b1;
        end
        if (!reading && master_arvalid !== 1'b1 && read_address.size() == 0) quiet++;
      end
    join

    // nothing hangs
    for (int index = 0; index < stream_count; index++) begin
      if (answer_edge[index] < 0)
        mismatch($sformatf("%s: %s not answered (address beat at %0d, data beat at %0d)", name, stream_name(index),
                           address_edge[index], data_edge[index]));
    end
    if (read_address.size() > 0)
      mismatch($sformatf("%s: read of %h taken at %0d never answered", name, read_address[0], read_edge[0]));
    if (reading || master_arvalid === 1'b1 || master_awvalid === 1'b1 || master_wvalid === 1'b1)
      mismatch($sformatf("%s: stream still running at cycle %0d", name, cycle));
    master_awvalid = 1'b0;
    master_wvalid = 1'b0;
    master_arvalid = 1'b0;

    // The reset rises in cycle r+1, and a transfer must be taken within eight cycles.
    if (first_after < 0 || first_after > last + 8)
      mismatch($sformatf("%s: first beat after the reset taken at the edge that ends cycle %0d, later than r+8",
                         name, first_after));

    // The key write is only a test of the window if it reached the slave as planned.
    if (stream_order[key] == BEATS_TOGETHER && raised_edge[key] != open)
      mismatch($sformatf("%s: %s went up after the edge that ends cycle %0d, not after L (%0d)", name,
                         stream_name(key), raised_edge[key], open));
    if (stream_order[key] == ADDRESS_FIRST && address_edge[key] > open)
      mismatch($sformatf("%s: first beat of %s taken at %0d, after L (%0d)", name, stream_name(key),
                         address_edge[key], open));
    if (stream_order[key] == DATA_FIRST && data_edge[key] > open)
      mismatch($sformatf("%s: first beat of %s taken at %0d, after L (%0d)", name, stream_name(key), data_edge[key],
                         open));
    $display("NOTE %s, L %0d: %s address beat at %0d, data beat at %0d, answered at %0d, first beat after the reset at %0d",
             name, open, stream_name(key), address_edge[key], data_edge[key], answer_edge[key], first_after);
  endtask

  // One stream per case and phase. The writes before the key write are lost
  // in the reset, and the key write and those after it must act.
  task automatic reset_streams();
    for (int between = 0; between < 2; between++) begin
      for (int order = BEATS_TOGETHER; order <= DATA_FIRST; order++) begin
        logic [31:0] key_data;
        key_data = (order == BEATS_TOGETHER) ? 32'h13 : (order == ADDRESS_FIRST) ? 32'h16 : 32'h0A;
        stream_count = 0;
        add_stream_write(REG_IRQ_ENABLE, 32'h1F, BEATS_TOGETHER, 0, 0);
        add_stream_write(REG_LANE_EN, 32'h00FF, ADDRESS_FIRST, 1, 0);
        add_stream_write(REG_IRQ_ENABLE, 32'h07, DATA_FIRST, 1, 0);
        add_stream_write(REG_IRQ_ENABLE, key_data, order, 0, (order == BEATS_TOGETHER) ? STREAM_OPEN : STREAM_OPEN - 2);
        add_stream_write(REG_LANE_EN, 32'h0F0F, BEATS_TOGETHER, 0, 0);
        add_stream_write(12'h030, 32'hFFFFFFFF, ADDRESS_FIRST, 1, 0);
        add_stream_write(REG_IRQ_STATUS, 32'h1F, DATA_FIRST, 0, 0);
        stream_across_reset(bit'(between), 3);
        tick(8);
        check_written(REG_IRQ_ENABLE, key_data, $sformatf("IRQ_ENABLE after %s written across a core reset",
                                                          stream_name(3)));
        check_written(REG_LANE_EN, 32'h0F0F, "LANE_EN written after a core reset");
        check_all_registers();
      end
    end
  endtask

  // the resets at their minimum lengths, together and alone, from any state
  task automatic test_reset_min();
    logic request;
    logic ok;
    logic [18:0] fields;
    logic [31:0] data;
    logic [31:0] modelled;
    int write_edge;
    int read_edge;
    int start;

    // Core and AXI together from the first cycle, and no TAP reset, so the
    // TDR keeps its start state. Whatever START holds, no test may start.
    fork
      core_reset(8);
      begin
        stim_axi_rst_n = 1'b0;
        while (axi_before_edge) tick();
        tick(8);
        stim_axi_rst_n = 1'b1;
      end
    join
    tick(12);
    check_all_registers();
    stim_loop = 1'b1;
    run_phase(PHASE_STAGGER, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b0, "first phase, sync_replay_req");
    expect_bit(ok, 1'b1, "first phase with the TDR never reset, sync_replay_ok");

    // TAP alone
    tap_reset();
    tdr_read(fields);
    expect_tdr(fields, 1'b0, 8'hFF, 1'b0, 1'b0, 8'h00, "after tap_rst_n of minimum length");

    // all three together
    tdr_write(1'b0, 8'h81, fields);
    fork
      core_reset(8);
      begin
        while (axi_before_edge) tick();
        stim_axi_rst_n = 1'b0;
        tick(8);
        stim_axi_rst_n = 1'b1;
      end
      tap_reset();
    join
    tick(12);
    check_all_registers();
    tdr_read(fields);
    expect_tdr(fields, 1'b0, 8'hFF, 1'b0, 1'b0, 8'h00, "after all three resets");
    run_phase(PHASE_STAGGER, 0);
    wait_done(request, ok);
    expect_bit(ok, 1'b1, "phase after all three resets, sync_replay_ok");

    // core alone, in mid-phase
    stim_start = 1'b1;
    traffic(60, 30, 8);
    stim_end = 1'b1;
    wait_done(request, ok);
    expect_bit(request, 1'b1, "core reset of minimum length in mid-phase, sync_replay_req");
    expect_bit(ok, 1'b0, "core reset of minimum length in mid-phase, sync_replay_ok");
    stim_abort = 1'b1;
    tick(2);

    // AXI alone, with a DERR_LANES bit set before it
    stim_start = 1'b1;
    deliver(10, cycle + 10, 2);
    tick(4);
    stim_end = 1'b1;
    wait_done(request, ok);
    stim_abort = 1'b1;
    tick(2);
    check_lanes(16'h0400, "DERR_LANES before axi_rst_n");
    while (axi_before_edge) tick();
    stim_axi_rst_n = 1'b0;
    tick(8);
    stim_axi_rst_n = 1'b1;
    check_all_registers();
    check_lanes(16'h0400, "DERR_LANES after axi_rst_n alone");

    // core reset starting in each core cycle of an AXI write and read crossing
    for (int offset = -1; offset <= 2; offset++) begin
      start = next_axi_cycle(12);
      fork
        begin
          wait_for_cycle(start);
          fork
            axi_write(REG_IRQ_ENABLE, 32'h1F, 4'hF, write_edge);
            axi_read(REG_ID, data, modelled, read_edge);
          join
        end
        begin
          wait_for_cycle(start + 1 + offset);
          core_reset(8);
        end
      join
      $display("NOTE core reset from cycle %0d, write accepted at %0d, read at %0d", start + 2 + offset,
               write_edge, read_edge);
      tick(12);
      read_register(REG_IRQ_ENABLE, data);
      if (data !== 32'h01 && data !== 32'h1F) mismatch($sformatf("IRQ_ENABLE reads %h after a crossing reset", data));
      write_register(REG_IRQ_ENABLE, 32'h01);
      check_all_registers();
    end

    // AXI writes and reads back to back across a core reset, in both phases
    reset_streams();
  endtask

  // memory BIST through the TAP
  task automatic test_bist();
    logic request;
    logic ok;
    logic [18:0] fields;
    int started;
    int finished;
    reset_all();
    stim_loop = 1'b1;
    tdr_read(fields);
    expect_tdr(fields, 1'b0, 8'hFF, 1'b0, 1'b0, 8'h00, "after reset");

    // a test over a phase makes it not replayable, and the next phase too
    stim_start = 1'b1;
    tick(2);
    tdr_write(1'b0, 8'hFF, fields);
    tdr_write(1'b1, 8'hFF, fields);
    model.bist_started();
    started = cycle;
    stim_end = 1'b1;
    wait_done(request, ok);
    expect_bit(ok, 1'b0, "phase overlapping BIST, sync_replay_ok");
    run_phase(PHASE_EVEN, 0);
    wait_done(request, ok);
    expect_bit(ok, 1'b0, "phase started during BIST, sync_replay_ok");
    tdr_read(fields);
    expect_tdr(fields, 1'b1, 8'hFF, 1'b1, 1'b0, 8'h00, "while BIST runs");
    wait_for_cycle(started + 4600);
    for (int poll = 0; poll < 8; poll++) begin
      tdr_read(fields);
      if (fields[10] === 1'b1) break;
    end
    finished = cycle;
    expect_tdr(fields, 1'b1, 8'hFF, 1'b0, 1'b1, 8'h00, "at the end of BIST");
    model.bist_stopped();
    $display("NOTE BIST done seen %0d cycles after START", finished - started);

    // START stays 1 through a core reset and starts nothing
    core_reset(8);
    tick(300);
    tdr_read(fields);
    expect_tdr(fields, 1'b1, 8'hFF, 1'b0, 1'b0, 8'h00, "START held at 1 through a core reset");

    // A phase with a double error is repeated, and a test with a subset of
    // the SRAMs starts during the repeat, which then asks again and vetoes.
    clear_injections();
    add_injection(20, 3, single_flip(5) | single_flip(6));
    run_phase(PHASE_EVEN, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b1, "phase after BIST with a double error, sync_replay_req");
    expect_bit(ok, 1'b1, "phase after BIST, sync_replay_ok");
    clear_injections();
    tdr_write(1'b0, 8'h5A, fields);
    phase_extra = 1200;
    fork
      repeat_phase(PHASE_EVEN, 0);
      begin
        tdr_write(1'b1, 8'h5A, fields);
        model.bist_started();
        started = cycle;
      end
    join
    phase_extra = 0;
    wait_done(request, ok);
    expect_bit(request, 1'b1, "repeat during which BIST started, sync_replay_req");
    expect_bit(ok, 1'b0, "repeat during which BIST started, sync_replay_ok");
    stim_abort = 1'b1;

    // MASK 5A, with tap_rst_n in the middle of the test
    tick(300);
    tdr_read(fields);
    expect_tdr(fields, 1'b1, 8'h5A, 1'b1, 1'b0, 8'h00, "MASK 5A while BIST runs");
    tap_reset();
    tdr_read(fields);
    expect_tdr(fields, 1'b0, 8'hFF, 1'b1, 1'b0, 8'h00, "after tap_rst_n while BIST runs");
    wait_for_cycle(started + 4600);
    for (int poll = 0; poll < 8; poll++) begin
      tdr_read(fields);
      if (fields[10] === 1'b1) break;
    end
    expect_tdr(fields, 1'b0, 8'hFF, 1'b0, 1'b1, 8'h00, "at the end of BIST with MASK 5A");
    model.bist_stopped();

    // A test started between sync_done and the acknowledge. The repeat sends
    // whatever BIST leaves on the read port, then asks again and vetoes.
    add_injection(20, 3, single_flip(40) | single_flip(41));
    run_phase(PHASE_EVEN, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b1, "phase before the second BIST, sync_replay_req");
    expect_bit(ok, 1'b1, "phase before the second BIST, sync_replay_ok");
    clear_injections();
    tdr_write(1'b1, 8'h0F, fields);
    model.bist_started();
    repeat_phase(PHASE_EVEN, 0);
    wait_done(request, ok);
    expect_bit(request, 1'b1, "repeat acknowledged after BIST started, sync_replay_req");
    expect_bit(ok, 1'b0, "repeat acknowledged after BIST started, sync_replay_ok");
    stim_abort = 1'b1;
    tick(4);
    check_register(REG_ABORT_COUNT);
    expect_value(model.abort_count, 2, "model ABORT_COUNT after two vetoed repeats");

    // a core reset stops a running test
    core_reset(8);
    model.bist_stopped();
    tick(300);
    tdr_read(fields);
    expect_tdr(fields, 1'b1, 8'h0F, 1'b0, 1'b0, 8'h00, "after a core reset during BIST");
    run_phase(PHASE_EVEN, 0);
    wait_done(request, ok);
    expect_bit(ok, 1'b1, "phase after BIST stopped by a core reset, sync_replay_ok");
    tick(4);
    check_all_registers();
  endtask

  // March C- makes ten operations a row over 256 rows, on two backgrounds.
  localparam int BIST_CYCLES = 2 * 10 * 256;

  // One test through the TAP, read back just before and just after its
  // length. With restart set, START goes to 0 and back to 1 while BUSY, which
  // must neither restart the test nor clear its FAIL bits.
  task automatic bist_check(logic [7:0] mask, logic [7:0] fail, bit restart);
    logic [18:0] fields;
    int started;
    tdr_write(1'b0, mask, fields);
    tdr_write(1'b1, mask, fields);
    model.bist_started();
    started = cycle;
    if (restart) begin
      tick(200);
      tdr_write(1'b0, mask, fields);
      expect_bit(fields[9], 1'b1, "BUSY before START is written to 0");
      tdr_write(1'b1, mask, fields);
    end
    wait_for_cycle(started + BIST_CYCLES - 400);
    tdr_read(fields);
    if (fields[10:9] !== 2'b01)
      mismatch($sformatf("BUSY %b DONE %b near the end of a test with MASK %h", fields[9], fields[10], mask));
    wait_for_cycle(started + BIST_CYCLES + 200);
    tdr_read(fields);
    expect_tdr(fields, 1'b1, mask, 1'b0, 1'b1, fail, $sformatf("end of a test with MASK %h%s", mask,
                                                             restart ? " and START rewritten" : ""));
    model.bist_stopped();
  endtask

  // A capture that shows DONE 1 must show the FAIL of the finished test,
  // even while the status is on its way through the synchronizer.
  task automatic expect_status_race(logic [18:0] fields, logic [7:0] fail, string what);
    $display("NOTE %s: BUSY %b DONE %b FAIL %h", what, fields[9], fields[10], fields[18:11]);
    if (fields[8:0] !== {tdr_mask, tdr_start})
      mismatch($sformatf("%s: START %b MASK %h, expected %b %h", what, fields[0], fields[8:1], tdr_start, tdr_mask));
    if (fields[10] === 1'b0) return;
    if (fields[10] !== 1'b1 || fields[18:11] !== fail)
      mismatch($sformatf("%s: DONE %b with FAIL %h, expected DONE 0 or FAIL %h", what, fields[10], fields[18:11],
                         fail));
  endtask

  // status read back straight after a start, with the last test's FAIL set
  task automatic bist_restart(logic [7:0] fail);
    logic [18:0] fields;
    int started;
    tdr_write(1'b0, 8'hFF, fields);
    tdr_write(1'b1, 8'hFF, fields);
    model.bist_started();
    started = cycle;
    wait_for_cycle(started + 4600);
    for (int poll = 0; poll < 8; poll++) begin
      tdr_read(fields);
      if (fields[10] === 1'b1) break;
    end
    expect_tdr(fields, 1'b1, 8'hFF, 1'b0, 1'b1, fail, "end of a test with MASK FF before a restart");
    model.bist_stopped();

    // The read follows the write with no tck cycle between, so Update-DR is
    // at rise U, Select-DR-Scan at U+1 and Capture-DR at U+2.
    tdr_write(1'b0, 8'hFF, fields);
    tdr_write(1'b1, 8'hFF, fields);
    model.bist_started();
    started = cycle;
    tdr_read(fields);
    expect_status_race(fields, fail, "capture two tck cycles after a start");

    tick(2000);
    tdr_read(fields);
    if (fields[10:9] !== 2'b01)
      mismatch($sformatf("BUSY %b DONE %b while the test started before that capture runs", fields[9], fields[10]));
    wait_for_cycle(started + BIST_CYCLES + 200);
    tdr_read(fields);
    expect_tdr(fields, 1'b1, 8'hFF, 1'b0, 1'b1, fail, "end of the test started before that capture");
    model.bist_stopped();
  endtask

  // memory BIST with one faulty SRAM, inside a phase long enough to saturate DERR_OFFSET
  task automatic test_bist_fault();
    logic request;
    logic ok;
    logic [18:0] fields;
    int faulty;
    logic [7:0] fault;
    logic [7:0] alone;
    reset_all();
    stim_loop = 1'b0;
    if (!$value$plusargs("sram_stuck=%d", faulty)) faulty = -1;
    fault = (faulty >= 0 && faulty < 8) ? 8'(1 << faulty) : 8'h00;
    alone = (fault != 0) ? fault : 8'h80;
    $display("NOTE faulty SRAM mask %h", fault);

    stim_start = 1'b1;
    tick();
    bist_check(8'hFF, fault, 1);
    bist_check(~alone, 8'h00, 0);
    bist_check(alone, fault, 0);
    bist_restart(fault);

    // a double error taken after the phase cycle count has stopped
    wait_for_cycle(model.phase_start + 32'h10030);
    deliver(5, cycle + 10, 2);
    tick(12);
    check_register(REG_DERR_INFO);
    check_register(REG_DERR_OFFSET);
    expect_value(32'(model.derr_offset), 32'hFFFF, "model DERR_OFFSET");
    stim_end = 1'b1;
    wait_done(request, ok);
    expect_bit(request, 1'b1, "long phase with a double error, sync_replay_req");
    expect_bit(ok, 1'b0, "long phase overlapping BIST, sync_replay_ok");
    stim_abort = 1'b1;
    tick(4);
    check_all_registers();

    // status read back straight after a core reset of minimum length
    tdr_read(fields);
    expect_tdr(fields, 1'b1, 8'hFF, 1'b0, 1'b1, fault, "before a core reset");
    // The scan starts as the reset ends, so its capture falls one or two tck
    // rises after the status changed, while the synchronizer still holds the old one.
    core_reset(8);
    tdr_read(fields);
    expect_status_race(fields, fault, "capture straight after a core reset");
    tick(300);
    tdr_read(fields);
    expect_tdr(fields, 1'b1, 8'hFF, 1'b0, 1'b0, 8'h00, "after a core reset that followed a finished test");
    check_all_registers();
  endtask

  initial begin
    errors = 0;
    lane_count = LANES;
    tdr_bits = 19;
    cycle = 0;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("report=%d", report_limit)) report_limit = 40;
    void'($urandom(seed));
    max_cycles = 200000;
    stim_core_rst_n = 1'b0;
    stim_axi_rst_n = 1'b0;
    stim_loop = 1'b0;
    stim_bus = '0;
    stim_tx_data = '0;
    stim_start = 1'b0;
    stim_end = 1'b0;
    stim_ack = 1'b0;
    stim_abort = 1'b0;
    idle_tiles();
    master_awvalid = 1'b0;
    master_awaddr = '0;
    master_wvalid = 1'b0;
    master_wdata = '0;
    master_wstrb = '0;
    master_bready = 1'b1;
    master_arvalid = 1'b0;
    master_araddr = '0;
    master_rready = 1'b1;
    axi_tolerant = 0;
    write_pending = 0;
    axi_awprot = 3'b000;
    axi_arprot = 3'b000;
    tap_rst_n = 1'b0;
    tap_sel = 1'b0;
    tap_capture = 1'b0;
    tap_shift = 1'b0;
    tap_update = 1'b0;
    tap_tdi = 1'b0;
    tdr_start = 1'b0;
    tdr_mask = 8'hFF;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    trace_mode = 0;
    trace_base = 0;
    measure_from = 32'h7FFFFFF0;
    measure_to = 32'h7FFFFFF0;
    tx_words = 0;
    rx_words = 0;
    rx_latency_max = 0;
    for (int lane = 0; lane < lane_count; lane++) previous_bus[lane] = '0;
    clear_injections();
    phase_extra = 0;

    case (test_name)
      "workload": test_workload();
      "replay": test_replay();
      "replay_sparse": test_replay_sparse();
      "align": test_align();
      "codec": test_codec();
      "registers": test_registers();
      "crossing": test_crossing();
      "reset_core": test_reset_core();
      "reset_ports": test_reset_ports();
      "reset_min": test_reset_min();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase

    tick(4);
    $display("NOTE %0d deliveries and %0d conflicts checked", model.delivered, model.conflicts);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
