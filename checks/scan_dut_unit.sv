// The unit under the scan shift bench
module scan_dut (
  input  logic        clock,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Shift mode runs every clock port from one shift clock. Integration may
  // skew the clock ports by up to 100 ps, so core_clk comes that much after
  // axi_clk and tck, and a chain passing from axi_clk to core_clk without its
  // lock-up latch loses a bit. Functional inputs are held at 0 and the resets
  // inactive.
  logic core_clock;

  assign #0.1 core_clock = clock;

  xru_top u_top (
    .core_clk              (core_clock),
    .core_rst_n            (1'b1),
    .tile_tx_data          (1024'b0),
    .tile_tx_valid         (16'b0),
    .tile_rx_take          (16'b0),
    .tile_rx_sel           (64'b0),
    .tile_rx_hold          (64'b0),
    .tile_rx_data          (),
    .tile_rx_valid         (),
    .tile_rx_corrected     (),
    .tile_rx_uncorrectable (),
    .tile_replay           (),
    .xchg_out              (),
    .xchg_in               (1152'b0),
    .sync_start            (1'b0),
    .sync_end              (1'b0),
    .sync_replay_ack       (1'b0),
    .sync_replay_abort     (1'b0),
    .sync_done             (),
    .sync_replay_req       (),
    .sync_replay_ok        (),
    .axi_clk               (clock),
    .axi_rst_n             (1'b1),
    .axi_awvalid           (1'b0),
    .axi_awready           (),
    .axi_awaddr            (12'b0),
    .axi_awprot            (3'b0),
    .axi_wvalid            (1'b0),
    .axi_wready            (),
    .axi_wdata             (32'b0),
    .axi_wstrb             (4'b0),
    .axi_bvalid            (),
    .axi_bready            (1'b0),
    .axi_bresp             (),
    .axi_arvalid           (1'b0),
    .axi_arready           (),
    .axi_araddr            (12'b0),
    .axi_arprot            (3'b0),
    .axi_rvalid            (),
    .axi_rready            (1'b0),
    .axi_rdata             (),
    .axi_rresp             (),
    .axi_irq               (),
    .tck                   (clock),
    .tap_rst_n             (1'b1),
    .tap_sel               (1'b0),
    .tap_capture           (1'b0),
    .tap_shift             (1'b0),
    .tap_update            (1'b0),
    .tap_tdi               (1'b0),
    .tap_tdo               (),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .scan_en               (1'b1),
    .scan_mode             (1'b1)
  );

endmodule
