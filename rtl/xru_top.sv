// Unit top of the exchange check-and-replay unit. It holds the eight lane
// partitions and their SRAM collars, the exchange port registers at the east
// end of the spine, the sync handshake and replay sequencer, the event
// registers and the AXI4-Lite register file, and the memory BIST controller
// with its TCK test data register.
module xru_top
  import xru_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  // tile lanes
  input  logic [LANES*DATA_W-1:0] tile_tx_data,
  input  logic [LANES-1:0]        tile_tx_valid,
  input  logic [LANES-1:0]        tile_rx_take,
  input  logic [LANES*SEL_W-1:0]  tile_rx_sel,
  input  logic [LANES*HOLD_W-1:0] tile_rx_hold,
  output logic [LANES*DATA_W-1:0] tile_rx_data,
  output logic [LANES-1:0]        tile_rx_valid,
  output logic [LANES-1:0]        tile_rx_corrected,
  output logic [LANES-1:0]        tile_rx_uncorrectable,
  output logic [LANES-1:0]        tile_replay,

  // exchange
  output logic [BUS_W-1:0]        xchg_out,
  input  logic [BUS_W-1:0]        xchg_in,

  // sync network
  input  logic                    sync_start,
  input  logic                    sync_end,
  input  logic                    sync_replay_ack,
  input  logic                    sync_replay_abort,
  output logic                    sync_done,
  output logic                    sync_replay_req,
  output logic                    sync_replay_ok,

  // AXI4-Lite, whose prot inputs, byte offsets and upper data half are not used
  input  logic                    axi_clk,
  input  logic                    axi_rst_n,
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             axi_awaddr,
  input  logic [2:0]              axi_awprot,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             axi_araddr,
  input  logic [2:0]              axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    axi_irq,

  // test access
  input  logic                    tck,
  input  logic                    tap_rst_n,
  input  logic                    tap_sel,
  input  logic                    tap_capture,
  input  logic                    tap_shift,
  input  logic                    tap_update,
  input  logic                    tap_tdi,
  output logic                    tap_tdo,

  // scan
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,
  input  logic                    scan_en,
  input  logic                    scan_mode
);

  // core reset, whose second stage drives our logic and the partitions
  logic rst_n;

  xru_reset_pipe #(
    .STAGES (2)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (rst_n)
  );

  // exchange port registers
  logic [BUS_W-1:0] xchg_broadcast;
  logic [BUS_W-1:0] part_xchg_out;

  xru_xchg_regs u_xchg (
    .clk            (core_clk),
    .xchg_in        (xchg_in),
    .xchg_broadcast (xchg_broadcast),
    .part_xchg_out  (part_xchg_out),
    .xchg_out       (xchg_out)
  );

  // sync handshake and replay
  logic phase_start;
  logic phase_end;
  logic replay;
  logic abort;
  logic not_ok;
  logic any_uncorrectable;
  logic any_not_replayable;
  logic bist_busy;

  xru_replay_seq u_seq (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .sync_start        (sync_start),
    .sync_end          (sync_end),
    .sync_replay_ack   (sync_replay_ack),
    .sync_replay_abort (sync_replay_abort),
    .sync_done         (sync_done),
    .sync_replay_req   (sync_replay_req),
    .sync_replay_ok    (sync_replay_ok),
    .phase_start       (phase_start),
    .phase_end         (phase_end),
    .replay            (replay),
    .uncorrectable     (any_uncorrectable),
    .not_replayable    (any_not_replayable),
    .bist_busy         (bist_busy),
    .abort             (abort),
    .not_ok            (not_ok)
  );

  // partition events, registered once
  logic [PARTS-1:0][PART_LANES-1:0]    err_corrected;
  logic [PARTS-1:0][PART_LANES-1:0]    err_uncorrectable;
  logic [PARTS-1:0][PART_LANES-1:0]    err_conflict;
  logic [PARTS-1:0][8*PART_LANES-1:0]  err_syndrome;
  logic [PARTS-1:0][16*PART_LANES-1:0] err_offset;
  logic [PARTS-1:0]                    err_not_replayable;

  logic [LANES-1:0]    corrected;
  logic [LANES-1:0]    uncorrectable;
  logic [LANES-1:0]    conflict;
  logic [8*LANES-1:0]  syndrome;
  logic [16*LANES-1:0] offset;
  logic [PARTS-1:0]    not_replayable;

  for (genvar k = 0; k < PARTS; k++) begin : g_event
    xru_event_port u_event_port (
      .clk                (core_clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .err_corrected      (err_corrected[k]),
      .err_uncorrectable  (err_uncorrectable[k]),
      .err_conflict       (err_conflict[k]),
      .err_syndrome       (err_syndrome[k]),
      .err_offset         (err_offset[k]),
      .err_not_replayable (err_not_replayable[k]),
      .corrected          (corrected[PART_LANES*k +: PART_LANES]),
      .uncorrectable      (uncorrectable[PART_LANES*k +: PART_LANES]),
      .conflict           (conflict[PART_LANES*k +: PART_LANES]),
      .syndrome           (syndrome[8*PART_LANES*k +: 8*PART_LANES]),
      .offset             (offset[16*PART_LANES*k +: 16*PART_LANES]),
      .not_replayable     (not_replayable[k])
    );
  end

  assign any_uncorrectable = |uncorrectable;
  assign any_not_replayable = |not_replayable;

  // register file
  logic        write_request;
  logic [9:0]  write_index;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic [9:0]  read_index;
  logic [31:0] read_data;
  logic        irq_level;
  logic [LANES-1:0] lane_en;

  xru_axi_slave u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .core_rst_n    (rst_n),
    .core_rst_pin_n (core_rst_n),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr[11:2]),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata[15:0]),
    .axi_wstrb     (axi_wstrb[1:0]),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr[11:2]),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_request (write_request),
    .write_index   (write_index),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_index    (read_index),
    .read_data     (read_data),
    .irq_level     (irq_level),
    .axi_irq       (axi_irq)
  );

  xru_regs u_regs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_request  (write_request),
    .write_index    (write_index),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_index     (read_index),
    .read_data      (read_data),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable),
    .conflict       (conflict),
    .syndrome       (syndrome),
    .offset         (offset),
    .repeat_started (replay),
    .abort          (abort),
    .not_ok         (not_ok),
    .lane_en        (lane_en),
    .irq            (irq_level)
  );

  // memory BIST
  logic                  tdr_start;
  logic [PARTS-1:0]      tdr_mask;
  logic                  start_sync;
  logic [PARTS-1:0]      mask_sync;
  logic                  status_busy;
  logic                  status_done;
  logic [PARTS-1:0]      status_fail;
  logic [PARTS-1:0]      bist_fail;
  logic                  bist_active;
  logic [PARTS-1:0]      bist_enable;
  logic                  bist_clear;
  logic                  bist_we;
  logic [RET_ADDR_W-1:0] bist_addr;
  logic                  bist_even;
  logic                  bist_odd;

  xru_tdr u_tdr (
    .tck         (tck),
    .tap_rst_n   (tap_rst_n),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .scan_en     (scan_en),
    .start       (tdr_start),
    .mask        (tdr_mask),
    .bist_busy   (status_busy),
    .bist_done   (status_done),
    .bist_fail   (status_fail)
  );

  // MASK is static while a test is started and is only taken with the
  // synchronized START, so its bits may settle in different cycles
  xru_sync #(
    .WIDTH (PARTS + 1)
  ) u_start_sync (
    .clk      (core_clk),
    .async_in ({tdr_mask, tdr_start}),
    .sync_out ({mask_sync, start_sync})
  );

  xru_mbist_ctrl u_mbist (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start_sync  (start_sync),
    .mask_sync   (mask_sync),
    .busy        (bist_busy),
    .status_busy (status_busy),
    .status_done (status_done),
    .status_fail (status_fail),
    .bist_active (bist_active),
    .bist_enable (bist_enable),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .collar_fail (bist_fail)
  );

  // Partitions and their SRAM collars. Unit scan chain i runs through chain i
  // of the lower row west to east and back along the upper row (partitions
  // 0, 1, 2, 3, 7, 6, 5, 4), so no hop crosses the unit and the chain ends at
  // the west edge beside scan_out.
  logic [PARTS:0][SCAN_CHAINS-1:0]     chain;
  logic [PARTS-1:0][RET_ADDR_W-1:0]    ret_addr;
  logic [PARTS-1:0]                    ret_ce;
  logic [PARTS-1:0]                    ret_we;
  logic [PARTS-1:0][RET_DATA_W-1:0]    ret_wdata;
  logic [PARTS-1:0][RET_DATA_W-1:0]    ret_rdata;

  assign chain[0] = scan_in;
  assign scan_out = chain[PARTS];

  xru_part u_part0 (
    .core_clk              (core_clk),
    .core_rst_n            (rst_n),
    .scan_in               (chain[0]),
    .scan_out              (chain[1]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .tile_tx_data          (tile_tx_data[127:0]),
    .tile_tx_valid         (tile_tx_valid[1:0]),
    .tile_rx_take          (tile_rx_take[1:0]),
    .tile_rx_sel           (tile_rx_sel[7:0]),
    .tile_rx_hold          (tile_rx_hold[7:0]),
    .tile_rx_data          (tile_rx_data[127:0]),
    .tile_rx_valid         (tile_rx_valid[1:0]),
    .tile_rx_corrected     (tile_rx_corrected[1:0]),
    .tile_rx_uncorrectable (tile_rx_uncorrectable[1:0]),
    .tile_replay           (tile_replay[1:0]),
    .xchg_in               (xchg_broadcast),
    .xchg_out              (part_xchg_out[143:0]),
    .ret_addr              (ret_addr[0]),
    .ret_ce                (ret_ce[0]),
    .ret_we                (ret_we[0]),
    .ret_wdata             (ret_wdata[0]),
    .ret_rdata             (ret_rdata[0]),
    .ctl_phase_start       (phase_start),
    .ctl_phase_end         (phase_end),
    .ctl_replay            (replay),
    .cfg_lane_en           (lane_en[1:0]),
    .err_corrected         (err_corrected[0]),
    .err_uncorrectable     (err_uncorrectable[0]),
    .err_syndrome          (err_syndrome[0]),
    .err_offset            (err_offset[0]),
    .err_conflict          (err_conflict[0]),
    .err_not_replayable    (err_not_replayable[0])
  );

  xru_ret_ram u_ret0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .ret_addr    (ret_addr[0]),
    .ret_ce      (ret_ce[0]),
    .ret_we      (ret_we[0]),
    .ret_wdata   (ret_wdata[0]),
    .ret_rdata   (ret_rdata[0]),
    .bist_active (bist_active),
    .bist_enable (bist_enable[0]),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .bist_fail   (bist_fail[0])
  );

  xru_part u_part1 (
    .core_clk              (core_clk),
    .core_rst_n            (rst_n),
    .scan_in               (chain[1]),
    .scan_out              (chain[2]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .tile_tx_data          (tile_tx_data[255:128]),
    .tile_tx_valid         (tile_tx_valid[3:2]),
    .tile_rx_take          (tile_rx_take[3:2]),
    .tile_rx_sel           (tile_rx_sel[15:8]),
    .tile_rx_hold          (tile_rx_hold[15:8]),
    .tile_rx_data          (tile_rx_data[255:128]),
    .tile_rx_valid         (tile_rx_valid[3:2]),
    .tile_rx_corrected     (tile_rx_corrected[3:2]),
    .tile_rx_uncorrectable (tile_rx_uncorrectable[3:2]),
    .tile_replay           (tile_replay[3:2]),
    .xchg_in               (xchg_broadcast),
    .xchg_out              (part_xchg_out[287:144]),
    .ret_addr              (ret_addr[1]),
    .ret_ce                (ret_ce[1]),
    .ret_we                (ret_we[1]),
    .ret_wdata             (ret_wdata[1]),
    .ret_rdata             (ret_rdata[1]),
    .ctl_phase_start       (phase_start),
    .ctl_phase_end         (phase_end),
    .ctl_replay            (replay),
    .cfg_lane_en           (lane_en[3:2]),
    .err_corrected         (err_corrected[1]),
    .err_uncorrectable     (err_uncorrectable[1]),
    .err_syndrome          (err_syndrome[1]),
    .err_offset            (err_offset[1]),
    .err_conflict          (err_conflict[1]),
    .err_not_replayable    (err_not_replayable[1])
  );

  xru_ret_ram u_ret1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .ret_addr    (ret_addr[1]),
    .ret_ce      (ret_ce[1]),
    .ret_we      (ret_we[1]),
    .ret_wdata   (ret_wdata[1]),
    .ret_rdata   (ret_rdata[1]),
    .bist_active (bist_active),
    .bist_enable (bist_enable[1]),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .bist_fail   (bist_fail[1])
  );

  xru_part u_part2 (
    .core_clk              (core_clk),
    .core_rst_n            (rst_n),
    .scan_in               (chain[2]),
    .scan_out              (chain[3]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .tile_tx_data          (tile_tx_data[383:256]),
    .tile_tx_valid         (tile_tx_valid[5:4]),
    .tile_rx_take          (tile_rx_take[5:4]),
    .tile_rx_sel           (tile_rx_sel[23:16]),
    .tile_rx_hold          (tile_rx_hold[23:16]),
    .tile_rx_data          (tile_rx_data[383:256]),
    .tile_rx_valid         (tile_rx_valid[5:4]),
    .tile_rx_corrected     (tile_rx_corrected[5:4]),
    .tile_rx_uncorrectable (tile_rx_uncorrectable[5:4]),
    .tile_replay           (tile_replay[5:4]),
    .xchg_in               (xchg_broadcast),
    .xchg_out              (part_xchg_out[431:288]),
    .ret_addr              (ret_addr[2]),
    .ret_ce                (ret_ce[2]),
    .ret_we                (ret_we[2]),
    .ret_wdata             (ret_wdata[2]),
    .ret_rdata             (ret_rdata[2]),
    .ctl_phase_start       (phase_start),
    .ctl_phase_end         (phase_end),
    .ctl_replay            (replay),
    .cfg_lane_en           (lane_en[5:4]),
    .err_corrected         (err_corrected[2]),
    .err_uncorrectable     (err_uncorrectable[2]),
    .err_syndrome          (err_syndrome[2]),
    .err_offset            (err_offset[2]),
    .err_conflict          (err_conflict[2]),
    .err_not_replayable    (err_not_replayable[2])
  );

  xru_ret_ram u_ret2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .ret_addr    (ret_addr[2]),
    .ret_ce      (ret_ce[2]),
    .ret_we      (ret_we[2]),
    .ret_wdata   (ret_wdata[2]),
    .ret_rdata   (ret_rdata[2]),
    .bist_active (bist_active),
    .bist_enable (bist_enable[2]),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .bist_fail   (bist_fail[2])
  );

  xru_part u_part3 (
    .core_clk              (core_clk),
    .core_rst_n            (rst_n),
    .scan_in               (chain[3]),
    .scan_out              (chain[4]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .tile_tx_data          (tile_tx_data[511:384]),
    .tile_tx_valid         (tile_tx_valid[7:6]),
    .tile_rx_take          (tile_rx_take[7:6]),
    .tile_rx_sel           (tile_rx_sel[31:24]),
    .tile_rx_hold          (tile_rx_hold[31:24]),
    .tile_rx_data          (tile_rx_data[511:384]),
    .tile_rx_valid         (tile_rx_valid[7:6]),
    .tile_rx_corrected     (tile_rx_corrected[7:6]),
    .tile_rx_uncorrectable (tile_rx_uncorrectable[7:6]),
    .tile_replay           (tile_replay[7:6]),
    .xchg_in               (xchg_broadcast),
    .xchg_out              (part_xchg_out[575:432]),
    .ret_addr              (ret_addr[3]),
    .ret_ce                (ret_ce[3]),
    .ret_we                (ret_we[3]),
    .ret_wdata             (ret_wdata[3]),
    .ret_rdata             (ret_rdata[3]),
    .ctl_phase_start       (phase_start),
    .ctl_phase_end         (phase_end),
    .ctl_replay            (replay),
    .cfg_lane_en           (lane_en[7:6]),
    .err_corrected         (err_corrected[3]),
    .err_uncorrectable     (err_uncorrectable[3]),
    .err_syndrome          (err_syndrome[3]),
    .err_offset            (err_offset[3]),
    .err_conflict          (err_conflict[3]),
    .err_not_replayable    (err_not_replayable[3])
  );

  xru_ret_ram u_ret3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .ret_addr    (ret_addr[3]),
    .ret_ce      (ret_ce[3]),
    .ret_we      (ret_we[3]),
    .ret_wdata   (ret_wdata[3]),
    .ret_rdata   (ret_rdata[3]),
    .bist_active (bist_active),
    .bist_enable (bist_enable[3]),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .bist_fail   (bist_fail[3])
  );

  xru_part u_part4 (
    .core_clk              (core_clk),
    .core_rst_n            (rst_n),
    .scan_in               (chain[7]),
    .scan_out              (chain[8]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .tile_tx_data          (tile_tx_data[639:512]),
    .tile_tx_valid         (tile_tx_valid[9:8]),
    .tile_rx_take          (tile_rx_take[9:8]),
    .tile_rx_sel           (tile_rx_sel[39:32]),
    .tile_rx_hold          (tile_rx_hold[39:32]),
    .tile_rx_data          (tile_rx_data[639:512]),
    .tile_rx_valid         (tile_rx_valid[9:8]),
    .tile_rx_corrected     (tile_rx_corrected[9:8]),
    .tile_rx_uncorrectable (tile_rx_uncorrectable[9:8]),
    .tile_replay           (tile_replay[9:8]),
    .xchg_in               (xchg_broadcast),
    .xchg_out              (part_xchg_out[719:576]),
    .ret_addr              (ret_addr[4]),
    .ret_ce                (ret_ce[4]),
    .ret_we                (ret_we[4]),
    .ret_wdata             (ret_wdata[4]),
    .ret_rdata             (ret_rdata[4]),
    .ctl_phase_start       (phase_start),
    .ctl_phase_end         (phase_end),
    .ctl_replay            (replay),
    .cfg_lane_en           (lane_en[9:8]),
    .err_corrected         (err_corrected[4]),
    .err_uncorrectable     (err_uncorrectable[4]),
    .err_syndrome          (err_syndrome[4]),
    .err_offset            (err_offset[4]),
    .err_conflict          (err_conflict[4]),
    .err_not_replayable    (err_not_replayable[4])
  );

  xru_ret_ram u_ret4 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .ret_addr    (ret_addr[4]),
    .ret_ce      (ret_ce[4]),
    .ret_we      (ret_we[4]),
    .ret_wdata   (ret_wdata[4]),
    .ret_rdata   (ret_rdata[4]),
    .bist_active (bist_active),
    .bist_enable (bist_enable[4]),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .bist_fail   (bist_fail[4])
  );

  xru_part u_part5 (
    .core_clk              (core_clk),
    .core_rst_n            (rst_n),
    .scan_in               (chain[6]),
    .scan_out              (chain[7]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .tile_tx_data          (tile_tx_data[767:640]),
    .tile_tx_valid         (tile_tx_valid[11:10]),
    .tile_rx_take          (tile_rx_take[11:10]),
    .tile_rx_sel           (tile_rx_sel[47:40]),
    .tile_rx_hold          (tile_rx_hold[47:40]),
    .tile_rx_data          (tile_rx_data[767:640]),
    .tile_rx_valid         (tile_rx_valid[11:10]),
    .tile_rx_corrected     (tile_rx_corrected[11:10]),
    .tile_rx_uncorrectable (tile_rx_uncorrectable[11:10]),
    .tile_replay           (tile_replay[11:10]),
    .xchg_in               (xchg_broadcast),
    .xchg_out              (part_xchg_out[863:720]),
    .ret_addr              (ret_addr[5]),
    .ret_ce                (ret_ce[5]),
    .ret_we                (ret_we[5]),
    .ret_wdata             (ret_wdata[5]),
    .ret_rdata             (ret_rdata[5]),
    .ctl_phase_start       (phase_start),
    .ctl_phase_end         (phase_end),
    .ctl_replay            (replay),
    .cfg_lane_en           (lane_en[11:10]),
    .err_corrected         (err_corrected[5]),
    .err_uncorrectable     (err_uncorrectable[5]),
    .err_syndrome          (err_syndrome[5]),
    .err_offset            (err_offset[5]),
    .err_conflict          (err_conflict[5]),
    .err_not_replayable    (err_not_replayable[5])
  );

  xru_ret_ram u_ret5 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .ret_addr    (ret_addr[5]),
    .ret_ce      (ret_ce[5]),
    .ret_we      (ret_we[5]),
    .ret_wdata   (ret_wdata[5]),
    .ret_rdata   (ret_rdata[5]),
    .bist_active (bist_active),
    .bist_enable (bist_enable[5]),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .bist_fail   (bist_fail[5])
  );

  xru_part u_part6 (
    .core_clk              (core_clk),
    .core_rst_n            (rst_n),
    .scan_in               (chain[5]),
    .scan_out              (chain[6]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .tile_tx_data          (tile_tx_data[895:768]),
    .tile_tx_valid         (tile_tx_valid[13:12]),
    .tile_rx_take          (tile_rx_take[13:12]),
    .tile_rx_sel           (tile_rx_sel[55:48]),
    .tile_rx_hold          (tile_rx_hold[55:48]),
    .tile_rx_data          (tile_rx_data[895:768]),
    .tile_rx_valid         (tile_rx_valid[13:12]),
    .tile_rx_corrected     (tile_rx_corrected[13:12]),
    .tile_rx_uncorrectable (tile_rx_uncorrectable[13:12]),
    .tile_replay           (tile_replay[13:12]),
    .xchg_in               (xchg_broadcast),
    .xchg_out              (part_xchg_out[1007:864]),
    .ret_addr              (ret_addr[6]),
    .ret_ce                (ret_ce[6]),
    .ret_we                (ret_we[6]),
    .ret_wdata             (ret_wdata[6]),
    .ret_rdata             (ret_rdata[6]),
    .ctl_phase_start       (phase_start),
    .ctl_phase_end         (phase_end),
    .ctl_replay            (replay),
    .cfg_lane_en           (lane_en[13:12]),
    .err_corrected         (err_corrected[6]),
    .err_uncorrectable     (err_uncorrectable[6]),
    .err_syndrome          (err_syndrome[6]),
    .err_offset            (err_offset[6]),
    .err_conflict          (err_conflict[6]),
    .err_not_replayable    (err_not_replayable[6])
  );

  xru_ret_ram u_ret6 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .ret_addr    (ret_addr[6]),
    .ret_ce      (ret_ce[6]),
    .ret_we      (ret_we[6]),
    .ret_wdata   (ret_wdata[6]),
    .ret_rdata   (ret_rdata[6]),
    .bist_active (bist_active),
    .bist_enable (bist_enable[6]),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .bist_fail   (bist_fail[6])
  );

  xru_part u_part7 (
    .core_clk              (core_clk),
    .core_rst_n            (rst_n),
    .scan_in               (chain[4]),
    .scan_out              (chain[5]),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .tile_tx_data          (tile_tx_data[1023:896]),
    .tile_tx_valid         (tile_tx_valid[15:14]),
    .tile_rx_take          (tile_rx_take[15:14]),
    .tile_rx_sel           (tile_rx_sel[63:56]),
    .tile_rx_hold          (tile_rx_hold[63:56]),
    .tile_rx_data          (tile_rx_data[1023:896]),
    .tile_rx_valid         (tile_rx_valid[15:14]),
    .tile_rx_corrected     (tile_rx_corrected[15:14]),
    .tile_rx_uncorrectable (tile_rx_uncorrectable[15:14]),
    .tile_replay           (tile_replay[15:14]),
    .xchg_in               (xchg_broadcast),
    .xchg_out              (part_xchg_out[1151:1008]),
    .ret_addr              (ret_addr[7]),
    .ret_ce                (ret_ce[7]),
    .ret_we                (ret_we[7]),
    .ret_wdata             (ret_wdata[7]),
    .ret_rdata             (ret_rdata[7]),
    .ctl_phase_start       (phase_start),
    .ctl_phase_end         (phase_end),
    .ctl_replay            (replay),
    .cfg_lane_en           (lane_en[15:14]),
    .err_corrected         (err_corrected[7]),
    .err_uncorrectable     (err_uncorrectable[7]),
    .err_syndrome          (err_syndrome[7]),
    .err_offset            (err_offset[7]),
    .err_conflict          (err_conflict[7]),
    .err_not_replayable    (err_not_replayable[7])
  );

  xru_ret_ram u_ret7 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .ret_addr    (ret_addr[7]),
    .ret_ce      (ret_ce[7]),
    .ret_we      (ret_we[7]),
    .ret_wdata   (ret_wdata[7]),
    .ret_rdata   (ret_rdata[7]),
    .bist_active (bist_active),
    .bist_enable (bist_enable[7]),
    .bist_clear  (bist_clear),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .bist_fail   (bist_fail[7])
  );

endmodule
