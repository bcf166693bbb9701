// AXI4-Lite slave in axi_clk, with at most one write and one read in progress.
// The address and data beats of a write are taken together or in either order,
// the first one is held, and the write is accepted at the edge that takes the
// second and reaches the core-side register bank as a request held for one
// axi_clk cycle. A read samples the bank's mux at the accepting edge, across the
// timed 2:1 path from core_clk. No ready depends on a valid, and the readies
// stay 0 while either reset is applied.
module xru_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        core_rst_pin_n,
  input  logic        scan_en,

  // write channels
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:2] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  // no register has a writable field above bit 15
  input  logic [15:0] axi_wdata,
  input  logic [1:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  // read channels
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:2] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core-side register bank
  output logic        write_request,
  output logic [9:0]  write_index,
  output logic [15:0] write_data,
  output logic [1:0]  write_strobe,
  output logic [9:0]  read_index,
  input  logic [31:0] read_data,
  input  logic        irq_level,
  output logic        axi_irq
);

  // The core reset is taken on an axi_clk edge at the pin as well as after its
  // pipeline, so that the readies fall before the register bank enters reset
  // and rise only after it has left. Both are timed paths between the two
  // related clocks.
  logic rst_n;
  logic core_in_reset;

  always_ff @(posedge axi_clk) begin
    rst_n <= axi_rst_n;
    core_in_reset <= !(core_rst_n & core_rst_pin_n);
  end

  // The raw axi_rst_n also holds the readies and valids at 0, so that nothing
  // is accepted or answered in the first cycle of a reset.
  logic accepting;
  logic address_held;
  logic data_held;
  logic bvalid;
  logic rvalid;

  assign accepting = axi_rst_n & rst_n & ~core_in_reset;
  assign axi_awready = accepting & ~bvalid & ~address_held;
  assign axi_wready = accepting & ~bvalid & ~data_held;
  assign axi_arready = accepting & ~rvalid;
  assign axi_bvalid = axi_rst_n & bvalid;
  assign axi_rvalid = axi_rst_n & rvalid;
  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // write beats
  logic address_take;
  logic data_take;
  logic write_accept;

  assign address_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;
  assign write_accept = (address_take | address_held) & (data_take | data_held) & (address_take | data_take);

  // A beat held across a core reset completes its write once the reset has
  // ended, since the master may already be waiting for its response.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid <= 1'b0;
      write_request <= 1'b0;
    end else begin
      address_held <= (address_held | address_take) & ~write_accept;
      data_held <= (data_held | data_take) & ~write_accept;
      bvalid <= write_accept | (bvalid & ~axi_bready);
      write_request <= write_accept;
    end
  end

  // address and data registers, each loaded by its own beat
  logic address_clk;
  logic data_clk;

  xru_clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (address_take),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  xru_clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (data_take),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    write_index <= axi_awaddr;
  end

  always_ff @(posedge data_clk) begin
    write_data <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // read
  logic read_accept;

  assign read_accept = axi_arvalid & axi_arready;
  assign read_index = axi_araddr;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= read_accept | (rvalid & ~axi_rready);
    end
  end

  logic read_clk;

  xru_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_data;
  end

  // interrupt
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= irq_level;
    end
  end

endmodule
