// March C- controller for the eight retained-copy SRAMs. A rising edge of the
// synchronized TDR start bit runs the six march elements over all 256 rows,
// first on a solid background and then on a checkerboard, one operation per
// cycle on every SRAM whose mask bit was set at the start. Commands leave in
// registers and each collar compares its own reads, and once the last compare
// has landed the collars' fail bits are loaded into the status for the TDR.
// DONE changes at least two cycles apart from BUSY and from FAIL, and the TDR
// captures FAIL only with DONE, so a tck synchronizer can take the status.
module xru_mbist_ctrl
  import xru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // from the TDR, synchronized
  input  logic                  start_sync,
  input  logic [PARTS-1:0]      mask_sync,

  // busy for the sequencer, and the status for the TDR
  output logic                  busy,
  output logic                  status_busy,
  output logic                  status_done,
  output logic [PARTS-1:0]      status_fail,

  // commands to the collars
  output logic                  bist_active,
  output logic [PARTS-1:0]      bist_enable,
  output logic                  bist_clear,
  output logic                  bist_we,
  output logic [RET_ADDR_W-1:0] bist_addr,
  output logic                  bist_even,
  output logic                  bist_odd,

  // collars' sticky fail bits
  input  logic [PARTS-1:0]      collar_fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // A test starts on a 0-to-1 change. The history flop resets to 1 so that a
  // start bit parked at 1 through a core reset never starts a test.
  logic start_history;
  logic start_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_history <= 1'b1;
    end else begin
      start_history <= start_sync;
    end
  end

  assign start_pulse = start_sync & ~start_history & ~busy;

  // The sequence and command registers only move during a test, so they run
  // on a gated clock. Busy, done and the start history stay on the free clock.
  logic                  running;
  logic                  test_clk;

  xru_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start_pulse | running | bist_active | bist_clear | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // sequence state
  logic                  checkerboard;
  logic [2:0]            element;
  logic                  second_op;
  logic [RET_ADDR_W-1:0] index;
  logic                  two_ops;
  logic                  last_op;
  logic                  last_row;
  logic                  last_element;

  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign last_op = second_op || !two_ops;
  assign last_row = &index;
  assign last_element = element == LAST_ELEMENT;

  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      index <= '0;
    end else if (start_pulse) begin
      running <= 1'b1;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      index <= '0;
    end else if (running) begin
      second_op <= !last_op;
      if (last_op) begin
        index <= index + 1'b1;
        if (last_row) begin
          if (last_element) begin
            element <= 3'd0;
            checkerboard <= 1'b1;
            running <= !checkerboard;
          end else begin
            element <= element + 1'b1;
          end
        end
      end
    end
  end

  // Elements 3 and 4 run down. The first op of every element but element 0 is
  // a read, and odd elements read 0 and write 1.
  logic                  op_read;
  logic                  op_value;
  logic [RET_ADDR_W-1:0] op_row;

  assign op_read = (element != 3'd0) && !second_op;
  assign op_value = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign op_row = (element == 3'd3 || element == 3'd4) ? ~index : index;

  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_active <= running;
      bist_clear <= start_pulse;
    end
  end

  // MASK is taken one cycle after the start, with the clear, so that a mask
  // bit written together with START may settle a cycle later than START
  always_ff @(posedge test_clk) begin
    if (bist_clear) begin
      bist_enable <= mask_sync;
    end
  end

  always_ff @(posedge test_clk) begin
    bist_we <= !op_read;
    bist_addr <= op_row;
    bist_even <= op_value ^ (checkerboard & op_row[0]);
    bist_odd <= op_value ^ (checkerboard & ~op_row[0]);
  end

  // The collars register the commands and compare in two stages and then set
  // their fail bits, so the last read's result lands four cycles after its
  // command leaves here.
  logic [2:0] drain;
  logic       finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      drain <= {drain[1:0], bist_active};
    end
  end

  assign finish = busy & ~running & ~bist_active & ~|drain;

  // busy until the last read has been compared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start_pulse) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // Status for the TDR. Each bit is synchronized on its own, so FAIL is loaded
  // two cycles before DONE rises and cleared two cycles after DONE falls, and
  // BUSY never changes within two cycles of DONE. Two cycles keep the changes
  // apart at the synchronizer, since each path may take up to one core period.
  logic [1:0] finished;
  logic       done_late;
  logic       fail_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
    end else begin
      finished <= {finished[0], finish};
      status_busy <= busy & ~finish & ~done_late;
      status_done <= (status_done | (finished[1] & ~busy)) & ~start_pulse;
    end
  end

  // not reset, so that it holds DONE from before in the first cycle of a core
  // reset
  always_ff @(posedge clk) begin
    done_late <= status_done;
  end

  // A core reset clears the fail bits only two cycles after DONE is 0, as a
  // start does.
  assign fail_clear = ~status_done & ~done_late & (~rst_n | (busy & ~finish));

  always_ff @(posedge clk) begin
    if (fail_clear) begin
      status_fail <= '0;
    end else if (rst_n && finish) begin
      status_fail <= collar_fail;
    end
  end

endmodule
