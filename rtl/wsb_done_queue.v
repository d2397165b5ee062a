// Done responses, done-taken events and acknowledges
//
// Tag results from the banks queue up for lnk_done_*. A place is promised to
// every completion when it issues, and given back when its done response is
// taken or when the bank drops it, so every tag read in flight always has a
// place. Each done handshake and each acknowledge goes to its bank through a
// register at the north pins and then the bank-facing register, both paths the
// same length, so the done-taken event always reaches the bank first. The
// bank-facing index has one copy for banks 0 and 1 and one for banks 2 and 3.
module wsb_done_queue (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        issue,
  input  wire        done_valid,
  input  wire [9:0]  done_entry,
  input  wire [15:0] done_tag,
  input  wire        done_err,
  input  wire        dropped,
  output wire        done_room,
  output wire        lnk_done_valid,
  input  wire        lnk_done_ready,
  output wire [15:0] lnk_done_tag,
  output wire [9:0]  lnk_done_entry,
  output wire        lnk_done_err,
  input  wire        lnk_online,
  input  wire        lnk_ack_valid,
  input  wire [9:0]  lnk_ack_entry,
  output wire [3:0]  dne_next_valid,
  output reg  [3:0]  dne_valid,
  output reg  [7:0]  dne_index_south,
  output reg  [7:0]  dne_index_north,
  output wire [3:0]  ack_next_valid,
  output reg  [3:0]  ack_valid,
  output reg  [7:0]  ack_index_south,
  output reg  [7:0]  ack_index_north
);

  localparam integer PLACES = 16;
  localparam [4:0] ALL_PLACES = PLACES[4:0];

  reg [4:0] counted;
  reg taken_valid;
  reg taken_late;
  reg [9:0] taken_entry;
  reg acknowledge_valid;
  reg [9:0] acknowledge_entry;

  wire pop = lnk_done_valid & lnk_done_ready;

  // The array writes only on a push, so its clock is gated by the push, the
  // OR of two register outputs of the return mux.
  wire store_clk;

  wsb_clock_gate u_gate (
    .clk(clk),
    .enable(done_valid),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  wsb_fifo #(
    .WIDTH(27),
    .DEPTH(PLACES)
  ) u_queue (
    .clk(clk),
    .store_clk(store_clk),
    .reset(reset),
    .push(done_valid),
    .push_data({done_tag, done_entry, done_err}),
    .pop(pop),
    .out_valid(lnk_done_valid),
    .out_data({lnk_done_tag, lnk_done_entry, lnk_done_err})
  );

  // Places promised. The count sits at the spine centre with the completion
  // issue, and a pop is taken off it two cycles late, from taken_late, since
  // lnk_done_ready arrives at the north pins. Until then the count holds up to
  // two places too many, so the room flag can come straight from its top bit.
  wire [4:0] counted_next = counted + {4'd0, issue} - {4'd0, dropped} - {4'd0, taken_late};

  always @(posedge clk) begin
    if (reset) begin
      counted <= 5'd0;
    end else begin
      counted <= counted_next;
    end
  end

  assign done_room = ~counted[4];

  // done taken, north pins then bank-facing register
  always @(posedge clk) begin
    if (reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= pop;
    end
  end

  always @(posedge clk) begin
    taken_entry <= lnk_done_entry;
  end

  (* keep *)
  always @(posedge clk) begin
    if (reset) begin
      taken_late <= 1'b0;
    end else begin
      taken_late <= taken_valid;
    end
  end

  assign dne_next_valid[0] = taken_valid & (taken_entry[9:8] == 2'd0);
  assign dne_next_valid[1] = taken_valid & (taken_entry[9:8] == 2'd1);
  assign dne_next_valid[2] = taken_valid & (taken_entry[9:8] == 2'd2);
  assign dne_next_valid[3] = taken_valid & (taken_entry[9:8] == 2'd3);

  always @(posedge clk) begin
    if (reset) begin
      dne_valid <= 4'd0;
    end else begin
      dne_valid <= dne_next_valid;
    end
  end

  // index copies for the two bank pairs
  (* keep *)
  always @(posedge clk) begin
    if (taken_valid) begin
      dne_index_south <= taken_entry[7:0];
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (taken_valid) begin
      dne_index_north <= taken_entry[7:0];
    end
  end

  // Acknowledges while lnk_online is low are ignored, since the link must
  // have discarded every done response it held.
  always @(posedge clk) begin
    if (reset) begin
      acknowledge_valid <= 1'b0;
    end else begin
      acknowledge_valid <= lnk_ack_valid & lnk_online;
    end
  end

  always @(posedge clk) begin
    acknowledge_entry <= lnk_ack_entry;
  end

  assign ack_next_valid[0] = acknowledge_valid & (acknowledge_entry[9:8] == 2'd0);
  assign ack_next_valid[1] = acknowledge_valid & (acknowledge_entry[9:8] == 2'd1);
  assign ack_next_valid[2] = acknowledge_valid & (acknowledge_entry[9:8] == 2'd2);
  assign ack_next_valid[3] = acknowledge_valid & (acknowledge_entry[9:8] == 2'd3);

  always @(posedge clk) begin
    if (reset) begin
      ack_valid <= 4'd0;
    end else begin
      ack_valid <= ack_next_valid;
    end
  end

  // index copies for the two bank pairs
  (* keep *)
  always @(posedge clk) begin
    if (acknowledge_valid) begin
      ack_index_south <= acknowledge_entry[7:0];
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (acknowledge_valid) begin
      ack_index_north <= acknowledge_entry[7:0];
    end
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
      assert (!(issue && counted - {4'd0, taken_valid} - {4'd0, taken_late} == ALL_PLACES)) else $error("wsb_done_queue: completion issued with every place promised");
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
    gated_due <= done_valid | scan_en;
    gated_judged <= checking;
  end

  always @(negedge clk) begin
    if (gated_judged) begin
      assert (!gated_due || gated_edges != gated_edges_judged) else $error("wsb_done_queue: gated clock stopped at an edge that its enable asks for");
      assert (gated_due || gated_edges == gated_edges_judged) else $error("wsb_done_queue: gated clock ran at an edge that its enable leaves out");
    end
    gated_edges_judged = gated_edges;
  end
`endif

endmodule
