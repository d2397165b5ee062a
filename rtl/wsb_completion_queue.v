// Completion queue and completion issue
//
// Completions are taken into the input register at the south pins and queued,
// and the oldest is issued into the register that drives the banks' completion
// pins, whose index has one copy for banks 0 and 1 and one for banks 2 and 3.
// It waits while the done queue has no place for its tag result, and for one
// cycle when an ingest beat 1 of the same bank is in the steering register,
// because the bank writes its tag SRAM in the cycle after that beat.
module wsb_completion_queue (
  input  wire       clk,
  input  wire       reset,
  input  wire       online_next,
  input  wire       mc_cmp_valid,
  input  wire [9:0] mc_cmp_entry,
  output reg        mc_cmp_ready,
  input  wire       done_room,
  input  wire [3:0] ingest_beat1,
  output wire       issue,
  output wire [3:0] next_valid,
  output reg  [3:0] cmp_valid,
  output reg  [7:0] cmp_index_south,
  output reg  [7:0] cmp_index_north
);

  localparam integer PLACES = 8;
  localparam [3:0] LAST_PLACE = PLACES[3:0] - 4'd1;

  reg entry_valid;
  reg [9:0] entry;
  reg [3:0] held;
  wire head_valid;
  wire [9:0] head_entry;

  // port handshake and input register
  wire take = mc_cmp_valid & mc_cmp_ready;

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= take;
    end
  end

  always @(posedge clk) begin
    if (mc_cmp_ready) begin
      entry <= mc_cmp_entry;
    end
  end

  // Completions in the input register or the queue. The ready also counts the
  // one being taken now, so a completion taken in the next cycle still fits.
  always @(posedge clk) begin
    if (reset) begin
      held <= 4'd0;
    end else if (take & ~issue) begin
      held <= held + 4'd1;
    end else if (issue & ~take) begin
      held <= held - 4'd1;
    end
  end

  always @(posedge clk) begin
    mc_cmp_ready <= online_next & ((held < LAST_PLACE) | ((held == LAST_PLACE) & ~take));
  end

  wsb_fifo #(
    .WIDTH(10),
    .DEPTH(PLACES)
  ) u_queue (
    .clk(clk),
    .store_clk(clk),
    .reset(reset),
    .push(entry_valid),
    .push_data(entry),
    .pop(issue),
    .out_valid(head_valid),
    .out_data(head_entry)
  );

  // issue
  wire [1:0] head_bank = head_entry[9:8];

  assign issue = head_valid & done_room & ~ingest_beat1[head_bank];
  assign next_valid[0] = issue & (head_bank == 2'd0);
  assign next_valid[1] = issue & (head_bank == 2'd1);
  assign next_valid[2] = issue & (head_bank == 2'd2);
  assign next_valid[3] = issue & (head_bank == 2'd3);

  always @(posedge clk) begin
    if (reset) begin
      cmp_valid <= 4'd0;
    end else begin
      cmp_valid <= next_valid;
    end
  end

  // index copies for the two bank pairs
  (* keep *)
  always @(posedge clk) begin
    if (issue) begin
      cmp_index_south <= head_entry[7:0];
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (issue) begin
      cmp_index_north <= head_entry[7:0];
    end
  end

endmodule
