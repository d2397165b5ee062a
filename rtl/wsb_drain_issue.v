// Drain requests: input register, beat tracking, issue and entry delay line
//
// Beats are taken into the input register at the south pins and pass the phase
// skid into the issue register, whose fields have a south copy for the drain
// pins of banks 0 and 1 and a north copy for those of banks 2 and 3. As on
// ingest, the cycle after a beat 0 is the beat 1 slot and a stray beat 1 is
// dropped. The entry of each issued beat is delayed to meet the coded beat
// that the bank returns for it, and a valid bit beside it tells the return mux
// a cycle ahead when a coded beat will arrive.
module wsb_drain_issue (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         online_next,
  input  wire         phase,
  input  wire         mc_drn_valid,
  input  wire         mc_drn_last,
  input  wire [9:0]   mc_drn_entry,
  input  wire [255:0] mc_drn_old,
  output reg          mc_drn_ready,
  output wire [3:0]   next_valid,
  output wire [3:0]   drn_valid,
  output wire         drn_last_south,
  output wire [7:0]   drn_index_south,
  output wire [255:0] drn_old_south,
  output wire         drn_last_north,
  output wire [7:0]   drn_index_north,
  output wire [255:0] drn_old_north,
  output wire [9:0]   response_entry,
  output wire         response_next
);

  // Edges from the issue register to the bank's coded beat register: bank
  // input, SRAM, merge, coded beat out
  localparam integer BANK_DELAY = 4;

  reg expect_beat1;
  reg port_ready;
  reg old_load;
  reg beat_valid;
  reg beat_last;
  reg [9:0] beat_entry;
  reg [255:0] beat_old;
  reg [9:0] entry_delay [0:BANK_DELAY-1];
  reg [BANK_DELAY-2:0] issued;
  wire [9:0] issue_entry_south;
  wire [9:0] issue_entry_north;

  // port handshake
  wire take = mc_drn_valid & port_ready;
  wire take_beat0 = take & ~expect_beat1 & ~mc_drn_last;
  wire load_beat = take_beat0 | expect_beat1;

  always @(posedge clk) begin
    if (reset) begin
      expect_beat1 <= 1'b0;
    end else begin
      expect_beat1 <= take_beat0;
    end
  end

  // The ready is held in three equal registers, kept apart in synthesis: one
  // drives the pin alone, one the handshake and one the wide data enable.
  (* keep *)
  always @(posedge clk) begin
    mc_drn_ready <= online_next;
  end

  (* keep *)
  always @(posedge clk) begin
    port_ready <= online_next;
  end

  (* keep *)
  always @(posedge clk) begin
    old_load <= online_next;
  end

  // input register
  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load_beat;
    end
  end

  always @(posedge clk) begin
    if (load_beat) begin
      beat_last <= expect_beat1;
    end
  end

  always @(posedge clk) begin
    if (take_beat0) begin
      beat_entry <= mc_drn_entry;
    end
  end

  // Old data loads whenever the port is ready, so that the wide enable does
  // not wait for mc_drn_valid.
  always @(posedge clk) begin
    if (old_load) begin
      beat_old <= mc_drn_old;
    end
  end

  // phase skid and issue register
  wsb_phase_skid #(
    .WIDTH(266)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .beat0_slot(phase),
    .in_valid(beat_valid),
    .in_last(beat_last),
    .in_bank(beat_entry[9:8]),
    .in_data({beat_entry, beat_old}),
    .next_valid(next_valid),
    .out_valid(drn_valid),
    .out_last_south(drn_last_south),
    .out_data_south({issue_entry_south, drn_old_south}),
    .out_last_north(drn_last_north),
    .out_data_north({issue_entry_north, drn_old_north})
  );

  assign drn_index_south = issue_entry_south[7:0];
  assign drn_index_north = issue_entry_north[7:0];

  // Synthesis drops the north copy's bank bits, which nothing reads.
  wire unused_north_bank = |issue_entry_north[9:8];

  // Entry delay line, fed from the south copy because the response leaves at
  // the south pins
  integer stage;

  always @(posedge clk) begin
    entry_delay[0] <= issue_entry_south;
    for (stage = 1; stage < BANK_DELAY; stage = stage + 1) begin
      entry_delay[stage] <= entry_delay[stage - 1];
    end
  end

  assign response_entry = entry_delay[BANK_DELAY-1];

  // issued beats, in step with the entries
  always @(posedge clk) begin
    issued <= {issued[BANK_DELAY-3:0], |drn_valid};
  end

  assign response_next = issued[BANK_DELAY-2];

endmodule
