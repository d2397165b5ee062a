// Drain issue as written against a copy with old_load stuck, both behind the core reset controller
module old_load_miter #(
  parameter integer OLD_BITS = 256
) (
  input wire rst_n,
  input wire mc_drn_valid,
  input wire mc_drn_last,
  input wire [9:0] mc_drn_entry,
  input wire [OLD_BITS-1:0] mc_drn_old
);

  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;

  wire online_next;
  wire gate_force;
  wire spine_reset;
  wire bank_reset;
  wire link_up;
  wire lnk_online;
  wire mc_online;

  wsb_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .online_next(online_next),
    .gate_force(gate_force),
    .spine_reset(spine_reset),
    .bank_reset(bank_reset),
    .link_up(link_up),
    .lnk_online(lnk_online),
    .mc_online(mc_online)
  );

  reg drain_phase;
  always @(posedge clk) drain_phase <= spine_reset ? 1'b0 : ~drain_phase;

  wire ready_a, ready_b, next_response_a, next_response_b;
  wire last_south_a, last_south_b, last_north_a, last_north_b;
  wire [3:0] next_a, next_b, valid_a, valid_b;
  wire [7:0] index_south_a, index_south_b, index_north_a, index_north_b;
  wire [OLD_BITS-1:0] old_south_a, old_south_b, old_north_a, old_north_b;
  wire [9:0] entry_a, entry_b;

  drain_issue_written written (
    .clk(clk), .reset(spine_reset), .scan_en(1'b0), .online_next(online_next), .phase(drain_phase),
    .mc_drn_valid(mc_drn_valid), .mc_drn_last(mc_drn_last), .mc_drn_entry(mc_drn_entry), .mc_drn_old(mc_drn_old),
    .mc_drn_ready(ready_a), .next_valid(next_a), .drn_valid(valid_a),
    .drn_last_south(last_south_a), .drn_index_south(index_south_a), .drn_old_south(old_south_a),
    .drn_last_north(last_north_a), .drn_index_north(index_north_a), .drn_old_north(old_north_a),
    .response_entry(entry_a), .response_next(next_response_a));

  drain_issue_stuck stuck (
    .clk(clk), .reset(spine_reset), .scan_en(1'b0), .online_next(online_next), .phase(drain_phase),
    .mc_drn_valid(mc_drn_valid), .mc_drn_last(mc_drn_last), .mc_drn_entry(mc_drn_entry), .mc_drn_old(mc_drn_old),
    .mc_drn_ready(ready_b), .next_valid(next_b), .drn_valid(valid_b),
    .drn_last_south(last_south_b), .drn_index_south(index_south_b), .drn_old_south(old_south_b),
    .drn_last_north(last_north_b), .drn_index_north(index_north_b), .drn_old_north(old_north_b),
    .response_entry(entry_b), .response_next(next_response_b));

  // power-up: rst_n low for 16 cycles
  reg [4:0] age = 5'd0;
  always @(posedge clk) if (age != 5'd31) age <= age + 5'd1;
  always @* if (age < 5'd16) assume (!rst_n);

  // a bank returns the coded beat of an issued beat four edges later, with its entry
  reg [3:0] issued = 4'd0;
  always @(posedge clk) issued <= {issued[2:0], (age >= 5'd8) && (|valid_a)};

  // everything that a bank or the return mux reads
  always @(posedge clk) begin
    if (age >= 5'd8) begin
      assert (ready_a == ready_b);
      assert (next_a == next_b);
      assert (valid_a == valid_b);
      if (valid_a[1:0] != 2'd0) begin
        assert (last_south_a == last_south_b);
        assert (index_south_a == index_south_b);
        assert (old_south_a == old_south_b);
      end
      if (valid_a[3:2] != 2'd0) begin
        assert (last_north_a == last_north_b);
        assert (index_north_a == index_north_b);
        assert (old_north_a == old_north_b);
      end
      if (issued[3]) assert (entry_a == entry_b);
    end
    if (age >= 5'd12) assert (next_response_a == next_response_b);
  end

endmodule
