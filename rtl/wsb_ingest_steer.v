// Link ingest: input register, beat tracking, ready and bank steering
//
// Beats are taken into the input register at the north pins, where a beat 0
// gets its bank from the allocator, and then pass the phase skid into the
// steering register. Its fields have a south copy for the ingest pins of banks
// 0 and 1 and a north copy for those of banks 2 and 3. The cycle after a beat 0
// is always the beat 1 slot, and a beat 1 offered anywhere else is dropped. If
// the link leaves the slot empty, the line is closed with an empty beat 1 (no
// mask bits) so that the bank always sees both beats.
module wsb_ingest_steer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         online_next,
  input  wire         phase,
  input  wire         notice_room,
  input  wire         line_room,
  input  wire [1:0]   take_bank,
  input  wire         lnk_wr_valid,
  input  wire [255:0] lnk_wr_data,
  input  wire [31:0]  lnk_wr_mask,
  input  wire [15:0]  lnk_wr_tag,
  input  wire         lnk_wr_last,
  output reg          lnk_wr_ready,
  output wire         beat0_taken,
  output wire         line_take,
  output wire [3:0]   next_valid,
  output wire [3:0]   ing_valid,
  output wire         ing_last_south,
  output wire [255:0] ing_data_south,
  output wire [31:0]  ing_mask_south,
  output wire [15:0]  ing_tag_south,
  output wire         ing_last_north,
  output wire [255:0] ing_data_north,
  output wire [31:0]  ing_mask_north,
  output wire [15:0]  ing_tag_north
);

  reg expect_beat1;
  reg port_ready;
  reg data_load;
  reg beat_valid;
  reg beat_last;
  reg [255:0] beat_data;
  reg [31:0] beat_mask;
  reg [15:0] beat_tag;
  reg [1:0] line_bank;

  // port handshake
  wire take = lnk_wr_valid & port_ready;
  wire load_beat = beat0_taken | expect_beat1;

  assign beat0_taken = take & ~expect_beat1 & ~lnk_wr_last;

  always @(posedge clk) begin
    if (reset) begin
      expect_beat1 <= 1'b0;
    end else begin
      expect_beat1 <= beat0_taken;
    end
  end

  // The beat 1 slot is open whenever the link may send a beat 0, so the
  // ready only has to look ahead for the next line. It is held in three equal
  // registers, kept apart in synthesis: one drives the pin alone, one the
  // handshake and one the wide data enable.
  wire ready_next = online_next & (beat0_taken | (line_room & notice_room));

  (* keep *)
  always @(posedge clk) begin
    lnk_wr_ready <= ready_next;
  end

  (* keep *)
  always @(posedge clk) begin
    port_ready <= ready_next;
  end

  (* keep *)
  always @(posedge clk) begin
    data_load <= ready_next;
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

  // The data loads whenever the port is ready, so that the wide enable does
  // not wait for lnk_wr_valid, which arrives late in the cycle. An empty beat 1
  // slot keeps the tag of beat 0 and clears the mask.
  always @(posedge clk) begin
    if (data_load) begin
      beat_data <= lnk_wr_data;
      beat_mask <= lnk_wr_valid ? lnk_wr_mask : 32'd0;
      beat_tag <= (expect_beat1 & ~lnk_wr_valid) ? beat_tag : lnk_wr_tag;
    end
  end

  // bank of the line
  assign line_take = beat_valid & ~beat_last;

  always @(posedge clk) begin
    if (line_take) begin
      line_bank <= take_bank;
    end
  end

  // phase skid and steering register
  wsb_phase_skid #(
    .WIDTH(304)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .beat0_slot(~phase),
    .in_valid(beat_valid),
    .in_last(beat_last),
    .in_bank(beat_last ? line_bank : take_bank),
    .in_data({beat_tag, beat_mask, beat_data}),
    .next_valid(next_valid),
    .out_valid(ing_valid),
    .out_last_south(ing_last_south),
    .out_data_south({ing_tag_south, ing_mask_south, ing_data_south}),
    .out_last_north(ing_last_north),
    .out_data_north({ing_tag_north, ing_mask_north, ing_data_north})
  );

endmodule
