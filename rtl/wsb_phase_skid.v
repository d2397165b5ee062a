// Phase alignment of a two-beat stream into the bank-facing register
//
// A beat 0 may enter the output register only at an edge where beat0_slot is
// high, so that it reaches the bank input on its SRAM phase. A beat 0 that
// comes a cycle early waits in the skid register, and every beat after it then
// passes through the skid until the stream has a gap. The output register holds
// a valid bit for each bank, and next_valid is its next state. Its last and
// data fields are held twice, one copy for banks 0 and 1 (south) and one for
// banks 2 and 3 (north), so that each copy can sit beside its pair's pins. The
// skid and the output fields run on a clock gated by in_valid or skid_valid, so
// they stand still between streams.
module wsb_phase_skid #(
  parameter integer WIDTH = 8
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             scan_en,
  input  wire             beat0_slot,
  input  wire             in_valid,
  input  wire             in_last,
  input  wire [1:0]       in_bank,
  input  wire [WIDTH-1:0] in_data,
  output wire [3:0]       next_valid,
  output reg  [3:0]       out_valid,
  output reg              out_last_south,
  output reg  [WIDTH-1:0] out_data_south,
  output reg              out_last_north,
  output reg  [WIDTH-1:0] out_data_north
);

  reg skid_valid;
  reg skid_last;
  reg [1:0] skid_bank;
  reg [WIDTH-1:0] skid_data;

  // path choice
  wire wait_in = in_valid & (skid_valid | (~in_last & ~beat0_slot));
  wire send = skid_valid | (in_valid & ~wait_in);
  wire send_last = skid_valid ? skid_last : in_last;
  wire [1:0] send_bank = skid_valid ? skid_bank : in_bank;
  wire [WIDTH-1:0] send_data = skid_valid ? skid_data : in_data;

  assign next_valid[0] = send & (send_bank == 2'd0);
  assign next_valid[1] = send & (send_bank == 2'd1);
  assign next_valid[2] = send & (send_bank == 2'd2);
  assign next_valid[3] = send & (send_bank == 2'd3);

  // The gate opens for the edge after any cycle with a beat at the input or
  // in the skid. Its clock pin sees the clock about 150 ps before its
  // registers do, so the enable is the OR of two register outputs with
  // nothing else on it.
  wire data_clk;

  wsb_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid | skid_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // skid register
  always @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= wait_in;
    end
  end

  // The skid loads at every edge of the gated clock, since its contents count
  // only while skid_valid is set, and that is set only when a beat waits, which
  // needs in_valid. A load enable would hang the wide register on wait_in,
  // which comes from phase.
  always @(posedge data_clk) begin
    skid_last <= in_last;
    skid_bank <= in_bank;
    skid_data <= in_data;
  end

  // bank-facing register
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 4'd0;
    end else begin
      out_valid <= next_valid;
    end
  end

  // A beat 0 about to wait in the skid also loads here, harmlessly. The gate's
  // enable is exactly this register's load condition, so it needs no other.
  // The two pair copies load the same value and are kept apart in synthesis.
  (* keep *)
  always @(posedge data_clk) begin
    out_last_south <= send_last;
    out_data_south <= send_data;
  end

  (* keep *)
  always @(posedge data_clk) begin
    out_last_north <= send_last;
    out_data_north <= send_data;
  end

`ifndef SYNTHESIS
  // Registers start unknown, so the checks wait until the reset has been held for eight cycles
  bit [3:0] reset_run;
  bit checking;

  initial begin
    reset_run = 4'd0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (!reset)
      reset_run <= 4'd0;
    else if (reset_run != 4'd8)
      reset_run <= reset_run + 4'd1;
    if (reset_run == 4'd8)
      checking <= 1'b1;
  end

  always @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(send && !send_last && !beat0_slot)) else $error("wsb_phase_skid: beat 0 sent on the wrong phase");
    end
  end
  // gated clock: an edge at the end of each cycle with its enable or scan_en high, and no other
  int unsigned gated_edges;
  int unsigned gated_edges_judged;
  bit gated_due;
  bit gated_judged;

  initial begin
    gated_edges = 0;
    gated_edges_judged = 0;
    gated_due = 1'b0;
    gated_judged = 1'b0;
  end

  always @(posedge data_clk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    gated_due <= (in_valid | skid_valid) | scan_en;
    gated_judged <= checking;
  end

  always @(negedge clk) begin
    if (gated_judged) begin
      assert (!gated_due || gated_edges != gated_edges_judged) else $error("wsb_phase_skid: gated clock stopped at an edge that its enable asks for");
      assert (gated_due || gated_edges == gated_edges_judged) else $error("wsb_phase_skid: gated clock ran at an edge that its enable leaves out");
    end
    gated_edges_judged = gated_edges;
  end
`endif

endmodule
