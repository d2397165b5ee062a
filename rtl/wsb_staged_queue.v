// Staged notice queue with a place reserved for every line in flight
//
// A place is reserved when beat 0 of a line is taken at the link port and
// released when the notice of that line leaves on mc_stg_*. Ingest may start a
// new line only while fewer than PLACES are reserved, so the queue can never
// overflow however long mc_stg_ready stays low.
module wsb_staged_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        beat0_taken,
  input  wire        notice_valid,
  input  wire [9:0]  notice_entry,
  input  wire [15:0] notice_tag,
  input  wire        notice_full,
  input  wire        notice_err,
  input  wire        mc_stg_ready,
  output wire        mc_stg_valid,
  output wire [9:0]  mc_stg_entry,
  output wire [15:0] mc_stg_tag,
  output wire        mc_stg_full,
  output wire        mc_stg_err,
  output wire        notice_room
);

  localparam integer PLACES = 16;
  localparam [4:0] ALL_PLACES = PLACES[4:0];

  reg [4:0] counted;
  reg popped;
  wire [4:0] reserved;
  wire pop = mc_stg_valid & mc_stg_ready;

  // The array writes only on a push, so its clock is gated by the push, the
  // OR of two register outputs of the return mux.
  wire store_clk;

  wsb_clock_gate u_gate (
    .clk(clk),
    .enable(notice_valid),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  wsb_fifo #(
    .WIDTH(28),
    .DEPTH(PLACES)
  ) u_queue (
    .clk(clk),
    .store_clk(store_clk),
    .reset(reset),
    .push(notice_valid),
    .push_data({notice_entry, notice_tag, notice_full, notice_err}),
    .pop(pop),
    .out_valid(mc_stg_valid),
    .out_data({mc_stg_entry, mc_stg_tag, mc_stg_full, mc_stg_err})
  );

  // Reservations. A pop is only registered here and taken off the count a
  // cycle later, because mc_stg_ready arrives late at the south pins and the
  // count feeds the link ready at the north pins. The places reserved are the
  // count less a pop still to be taken off.
  assign reserved = counted - {4'd0, popped};

  wire [4:0] reserved_up = reserved + 5'd1;

  always @(posedge clk) begin
    if (reset) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      counted <= 5'd0;
    end else begin
      counted <= beat0_taken ? reserved_up : reserved;
    end
  end

  // Room is read from the registers without the subtraction, since it feeds
  // the link ready.
  wire full_counted = (counted == ALL_PLACES) & ~popped;
  wire full_popping = (counted == ALL_PLACES + 5'd1) & popped;

  assign notice_room = ~full_counted & ~full_popping;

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
      assert (!(beat0_taken && !pop && reserved == ALL_PLACES)) else $error("wsb_staged_queue: line taken with every place reserved");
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

  always @(posedge store_clk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    gated_due <= notice_valid | scan_en;
    gated_judged <= checking;
  end

  always @(negedge clk) begin
    if (gated_judged) begin
      assert (!gated_due || gated_edges != gated_edges_judged) else $error("wsb_staged_queue: gated clock stopped at an edge that its enable asks for");
      assert (gated_due || gated_edges == gated_edges_judged) else $error("wsb_staged_queue: gated clock ran at an edge that its enable leaves out");
    end
    gated_edges_judged = gated_edges;
  end
`endif

endmodule
