// Register bank of the AXI4-Lite register file, in core_clk. Every register
// that an event sets lives here, so no single-cycle event can fall between two
// axi_clk edges. An accepted AXI write arrives as a request held for one
// axi_clk cycle and acts here as a single-cycle pulse in the first core cycle
// after the accepting edge. Reads are a plain mux that the AXI side samples
// at its accepting edge.
module xru_regs
  import xru_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // write request from the AXI side
  input  logic                write_request,
  input  logic [9:0]          write_index,
  input  logic [15:0]         write_data,
  input  logic [1:0]          write_strobe,

  // read mux
  input  logic [9:0]          read_index,
  output logic [31:0]         read_data,

  // events
  input  logic [LANES-1:0]    corrected,
  input  logic [LANES-1:0]    uncorrectable,
  input  logic [LANES-1:0]    conflict,
  input  logic [8*LANES-1:0]  syndrome,
  input  logic [16*LANES-1:0] offset,
  input  logic                repeat_started,
  input  logic                abort,
  input  logic                not_ok,

  // configuration and interrupt
  output logic [LANES-1:0]    lane_en,
  output logic                irq
);

  localparam logic [31:0] UNIT_ID = 32'h5852_0100;

  localparam logic [9:0] INDEX_LANE_EN = 10'h001;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'h002;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] INDEX_REPLAY = 10'h004;
  localparam logic [9:0] INDEX_ABORT = 10'h005;
  localparam logic [9:0] INDEX_NOT_REPLAYABLE = 10'h006;
  localparam logic [9:0] INDEX_DERR_INFO = 10'h008;
  localparam logic [9:0] INDEX_DERR_LANES = 10'h00A;

  localparam logic [1:0] GROUP_CORR = 2'd1;
  localparam logic [1:0] GROUP_UNCORR = 2'd2;
  localparam logic [1:0] GROUP_CONFLICT = 2'd3;

  // The write pulse's seen flop resets to 1 so that a request still held when
  // a core reset ends is not taken as a new write.
  logic write_seen;
  logic write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 1'b1;
    end else begin
      write_seen <= write_request;
    end
  end

  assign write = write_request & ~write_seen;

  // LANE_EN
  logic lane_en_write;
  logic lane_en_clk;

  assign lane_en_write = write && write_index == INDEX_LANE_EN && |write_strobe[1:0];

  xru_clock_gate u_lane_en_gate (
    .clk         (clk),
    .enable      (lane_en_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_en_clk)
  );

  always_ff @(posedge lane_en_clk) begin
    if (!rst_n) begin
      lane_en <= '1;
    end else begin
      if (write_strobe[0]) begin
        lane_en[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        lane_en[15:8] <= write_data[15:8];
      end
    end
  end

  // IRQ_ENABLE
  logic       irq_enable_write;
  logic       irq_enable_clk;
  logic [4:0] irq_enable;

  assign irq_enable_write = write && write_index == INDEX_IRQ_ENABLE && write_strobe[0];

  xru_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (irq_enable_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!rst_n) begin
      irq_enable <= 5'b00001;
    end else begin
      irq_enable <= write_data[4:0];
    end
  end

  // IRQ_STATUS, write 1 to clear, events after the clear
  logic [4:0] irq_status;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  assign irq_events = {repeat_started, |conflict, not_ok, |uncorrectable, abort};
  assign irq_clear = (write && write_index == INDEX_IRQ_STATUS && write_strobe[0]) ? write_data[4:0] : 5'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // sync counters
  logic [31:0] replay_count;
  logic [31:0] abort_count;
  logic [31:0] not_replayable_count;

  xru_event_counter u_replay_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (write && write_index == INDEX_REPLAY),
    .event_in (repeat_started),
    .count    (replay_count)
  );

  xru_event_counter u_abort_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (write && write_index == INDEX_ABORT),
    .event_in (abort),
    .count    (abort_count)
  );

  xru_event_counter u_not_replayable_count (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (write && write_index == INDEX_NOT_REPLAYABLE),
    .event_in (not_ok),
    .count    (not_replayable_count)
  );

  // lane counters
  logic [LANES-1:0][31:0] corr_count;
  logic [LANES-1:0][31:0] uncorr_count;
  logic [LANES-1:0][31:0] conflict_count;
  logic                   lane_write;

  assign lane_write = write && write_index[9:6] == 4'd0;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic index_match;

    assign index_match = lane_write && write_index[3:0] == 4'(n);

    xru_event_counter u_corr_count (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (index_match && write_index[5:4] == GROUP_CORR),
      .event_in (corrected[n]),
      .count    (corr_count[n])
    );

    xru_event_counter u_uncorr_count (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (index_match && write_index[5:4] == GROUP_UNCORR),
      .event_in (uncorrectable[n]),
      .count    (uncorr_count[n])
    );

    xru_event_counter u_conflict_count (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (index_match && write_index[5:4] == GROUP_CONFLICT),
      .event_in (conflict[n]),
      .count    (conflict_count[n])
    );
  end

  // first uncorrectable word
  logic        derr_valid;
  logic [3:0]  derr_lane;
  logic [7:0]  derr_syndrome;
  logic [15:0] derr_offset;

  xru_event_capture u_derr (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (write && write_index == INDEX_DERR_INFO),
    .uncorrectable (uncorrectable),
    .syndrome      (syndrome),
    .offset        (offset),
    .valid         (derr_valid),
    .lane          (derr_lane),
    .lane_syndrome (derr_syndrome),
    .lane_offset   (derr_offset)
  );

  // DERR_LANES, write 1 to clear by byte, events after the clear
  logic [LANES-1:0] derr_lanes;
  logic [LANES-1:0] derr_lanes_clear;
  logic             derr_lanes_write;

  assign derr_lanes_write = write && write_index == INDEX_DERR_LANES;
  assign derr_lanes_clear[7:0] = (derr_lanes_write && write_strobe[0]) ? write_data[7:0] : 8'd0;
  assign derr_lanes_clear[15:8] = (derr_lanes_write && write_strobe[1]) ? write_data[15:8] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derr_lanes <= '0;
    end else begin
      derr_lanes <= (derr_lanes & ~derr_lanes_clear) | uncorrectable;
    end
  end

  // read mux
  logic [31:0] small_data;

  always_comb begin
    small_data = '0;
    case (read_index[3:0])
      4'h0: small_data = UNIT_ID;
      4'h1: small_data = {16'd0, lane_en};
      4'h2: small_data = {27'd0, irq_status};
      4'h3: small_data = {27'd0, irq_enable};
      4'h4: small_data = replay_count;
      4'h5: small_data = abort_count;
      4'h6: small_data = not_replayable_count;
      4'h8: small_data = derr_valid ? {1'b1, 11'd0, derr_lane, 8'd0, derr_syndrome} : '0;
      4'h9: small_data = derr_valid ? {16'd0, derr_offset} : '0;
      4'hA: small_data = {16'd0, derr_lanes};
      default: small_data = '0;
    endcase
  end

  always_comb begin
    read_data = '0;
    if (read_index[9:6] == 4'd0) begin
      case (read_index[5:4])
        2'd0: read_data = small_data;
        2'd1: read_data = corr_count[read_index[3:0]];
        2'd2: read_data = uncorr_count[read_index[3:0]];
        default: read_data = conflict_count[read_index[3:0]];
      endcase
    end
  end

endmodule
