// Memory BIST test data register in the tck domain. Capture loads START, MASK
// and the BIST status into the 19-bit shift register, shift moves it towards
// tap_tdo, and update copies the low nine bits into START and MASK. BUSY, DONE
// and FAIL pass one synchronizer, which the core drives in an order that never
// pairs DONE 1 with another test's FAIL, and FAIL is captured as 0 while DONE
// is 0.
module xru_tdr
  import xru_pkg::*;
(
  input  logic             tck,
  input  logic             tap_rst_n,
  input  logic             tap_sel,
  input  logic             tap_capture,
  input  logic             tap_shift,
  input  logic             tap_update,
  input  logic             tap_tdi,
  output logic             tap_tdo,
  input  logic             scan_en,

  // TDR fields
  output logic             start,
  output logic [PARTS-1:0] mask,

  // BIST status from core_clk
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [PARTS-1:0] bist_fail
);

  localparam int TDR_W = 2 * PARTS + 3;

  // status from core_clk
  logic             busy_sync;
  logic             done_sync;
  logic [PARTS-1:0] fail_sync;

  xru_sync #(
    .WIDTH (PARTS + 2)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({bist_fail, bist_done, bist_busy}),
    .sync_out ({fail_sync, done_sync, busy_sync})
  );

  // tap_rst_n comes from the TAP controller on tck and is used as it arrives,
  // with no entry register, so that the TDR ignores the TAP from the first tck
  // cycle of a reset and captures again in the first cycle after it.
  logic selected;
  logic capture;
  logic shift;
  logic update;

  assign selected = tap_sel & tap_rst_n;
  assign capture = selected & tap_capture;
  assign shift = selected & tap_shift;
  assign update = selected & tap_update;

  logic tdr_clk;

  xru_clock_gate u_clock_gate (
    .clk         (tck),
    .enable      (capture | shift | update | !tap_rst_n),
    .test_enable (scan_en),
    .gated_clk   (tdr_clk)
  );

  // shift register
  logic [TDR_W-1:0] shift_reg;
  logic [PARTS-1:0] fail_qualified;

  assign fail_qualified = fail_sync & {PARTS{done_sync}};

  always_ff @(posedge tdr_clk) begin
    if (!tap_rst_n) begin
      shift_reg <= '0;
    end else if (capture) begin
      shift_reg <= {fail_qualified, done_sync, busy_sync, mask, start};
    end else if (shift) begin
      shift_reg <= {tap_tdi, shift_reg[TDR_W-1:1]};
    end
  end

  assign tap_tdo = shift_reg[0];

  // update register
  always_ff @(posedge tdr_clk) begin
    if (!tap_rst_n) begin
      start <= 1'b0;
      mask <= '1;
    end else if (update) begin
      start <= shift_reg[0];
      mask <= shift_reg[PARTS:1];
    end
  end

endmodule
