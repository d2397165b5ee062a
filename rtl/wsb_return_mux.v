// Bank outputs into the spine: return registers and the response output
//
// Every bank output is registered once for its bank pair, in a south register
// for banks 0 and 1 and a north register for banks 2 and 3, so that each can
// sit beside its own pair's pins. The acknowledge result stays one bit per
// bank. Only one bank can drive a coded beat, a tag result or a staged notice
// in any cycle, so each pair register is an AND-OR of its two banks' outputs
// qualified by their valids, and every consumer takes the OR of the two pair
// registers. The coded beat is the plain OR of the pair's data, because a
// bank holds rsp_data at zero while its rsp_valid is low, outside its own
// reset, and one valid qualifying 288 bits took a buffer tree longer than the
// spine's share of the hop. The coded beat is registered again at the south
// pins with its entry, which comes from the drain issue delay line, and its
// data is masked there through a reset. The entry and data of both response stages run on a gated clock,
// opened for each coded beat that the drain issue has sent to a bank and
// through every core reset.
module wsb_return_mux (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,
  input  wire [3:0]    rsp_valid,
  input  wire [3:0]    rsp_last,
  input  wire [3:0]    rsp_err,
  input  wire [1151:0] rsp_data,
  input  wire [9:0]    response_entry,
  input  wire          response_next,
  input  wire [3:0]    drn_bad,
  input  wire [3:0]    tag_valid,
  input  wire [31:0]   tag_index,
  input  wire [63:0]   tag_tag,
  input  wire [3:0]    tag_err,
  input  wire [3:0]    cmp_drop,
  input  wire [3:0]    stg_valid,
  input  wire [31:0]   stg_index,
  input  wire [63:0]   stg_tag,
  input  wire [3:0]    stg_full,
  input  wire [3:0]    stg_err,
  input  wire [3:0]    ack_ok,
  input  wire [3:0]    ack_err,
  output reg           mc_rsp_valid,
  output reg           mc_rsp_last,
  output reg           mc_rsp_err,
  output reg  [9:0]    mc_rsp_entry,
  output reg  [287:0]  mc_rsp_data,
  output wire          notice_valid,
  output wire [9:0]    notice_entry,
  output wire [15:0]   notice_tag,
  output wire          notice_full,
  output wire          notice_err,
  output wire          done_valid,
  output wire [9:0]    done_entry,
  output wire [15:0]   done_tag,
  output wire          done_err,
  output wire          returned_drn_bad,
  output wire          returned_cmp_drop,
  output reg  [3:0]    returned_ack_ok,
  output wire          returned_ack_err
);

  reg [287:0] rsp_data_south;
  reg [287:0] rsp_data_north;
  reg [7:0] tag_index_south;
  reg [7:0] tag_index_north;
  reg [15:0] tag_tag_south;
  reg [15:0] tag_tag_north;
  reg [7:0] stg_index_south;
  reg [7:0] stg_index_north;
  reg [15:0] stg_tag_south;
  reg [15:0] stg_tag_north;
  integer bank;

  // AND-OR of the banks of each pair
  always @(*) begin
    rsp_data_south = 288'd0;
    rsp_data_north = 288'd0;
    tag_index_south = 8'd0;
    tag_index_north = 8'd0;
    tag_tag_south = 16'd0;
    tag_tag_north = 16'd0;
    stg_index_south = 8'd0;
    stg_index_north = 8'd0;
    stg_tag_south = 16'd0;
    stg_tag_north = 16'd0;
    for (bank = 0; bank < 2; bank = bank + 1) begin
      rsp_data_south = rsp_data_south | rsp_data[bank*288 +: 288];
      rsp_data_north = rsp_data_north | rsp_data[(bank+2)*288 +: 288];
      tag_index_south = tag_index_south | (tag_index[bank*8 +: 8] & {8{tag_valid[bank]}});
      tag_index_north = tag_index_north | (tag_index[(bank+2)*8 +: 8] & {8{tag_valid[bank+2]}});
      tag_tag_south = tag_tag_south | (tag_tag[bank*16 +: 16] & {16{tag_valid[bank]}});
      tag_tag_north = tag_tag_north | (tag_tag[(bank+2)*16 +: 16] & {16{tag_valid[bank+2]}});
      stg_index_south = stg_index_south | (stg_index[bank*8 +: 8] & {8{stg_valid[bank]}});
      stg_index_north = stg_index_north | (stg_index[(bank+2)*8 +: 8] & {8{stg_valid[bank+2]}});
      stg_tag_south = stg_tag_south | (stg_tag[bank*16 +: 16] & {16{stg_valid[bank]}});
      stg_tag_north = stg_tag_north | (stg_tag[(bank+2)*16 +: 16] & {16{stg_valid[bank+2]}});
    end
  end

  wire rsp_any_south = rsp_valid[0] | rsp_valid[1];
  wire rsp_any_north = rsp_valid[2] | rsp_valid[3];

  // response clock gate
  // The enable is registered a cycle ahead from the drain issue's count of the
  // bank latency, because rsp_valid reaches the spine too late for a gate that
  // sees the clock about 150 ps before its registers. It stays on for two edges
  // after each coded beat, so that both stages load the zero fields that
  // follow it, and through the reset, which clears them.
  reg [1:0] response_seen;
  reg response_enable;
  wire response_clk;

  always @(posedge clk) begin
    response_seen <= {response_seen[0], response_next};
    response_enable <= reset | response_next | response_seen[0] | response_seen[1];
  end

  wsb_clock_gate u_gate (
    .clk(clk),
    .enable(response_enable),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  // coded beat return registers
  reg return_rsp_valid_south;
  reg return_rsp_valid_north;
  reg return_rsp_last_south;
  reg return_rsp_last_north;
  reg return_rsp_err_south;
  reg return_rsp_err_north;
  reg [9:0] return_rsp_entry_south;
  reg [9:0] return_rsp_entry_north;
  reg [287:0] return_rsp_data_south;
  reg [287:0] return_rsp_data_north;

  always @(posedge clk) begin
    if (reset) begin
      return_rsp_valid_south <= 1'b0;
      return_rsp_valid_north <= 1'b0;
    end else begin
      return_rsp_valid_south <= rsp_any_south;
      return_rsp_valid_north <= rsp_any_north;
    end
  end

  // Fields are zero between responses, because every bank output is
  // qualified by its valid or held at zero by the bank outside its reset, so
  // they need no reset.
  always @(posedge clk) begin
    return_rsp_last_south <= |(rsp_valid[1:0] & rsp_last[1:0]);
    return_rsp_last_north <= |(rsp_valid[3:2] & rsp_last[3:2]);
    return_rsp_err_south <= |(rsp_valid[1:0] & rsp_err[1:0]);
    return_rsp_err_north <= |(rsp_valid[3:2] & rsp_err[3:2]);
  end

  // The entry comes from the drain issue, but it is zeroed by the banks'
  // valids, so it is split by pair as well. One register would collect
  // rsp_valid from all four banks again.
  always @(posedge response_clk) begin
    return_rsp_entry_south <= rsp_any_south ? response_entry : 10'd0;
    return_rsp_entry_north <= rsp_any_north ? response_entry : 10'd0;
    return_rsp_data_south <= rsp_data_south;
    return_rsp_data_north <= rsp_data_north;
  end

  // staged notice
  reg notice_valid_south;
  reg notice_valid_north;
  reg notice_odd_south;
  reg notice_odd_north;
  reg [7:0] notice_index_south;
  reg [7:0] notice_index_north;
  reg [15:0] notice_tag_south;
  reg [15:0] notice_tag_north;
  reg notice_full_south;
  reg notice_full_north;
  reg notice_err_south;
  reg notice_err_north;

  always @(posedge clk) begin
    if (reset) begin
      notice_valid_south <= 1'b0;
      notice_valid_north <= 1'b0;
    end else begin
      notice_valid_south <= |stg_valid[1:0];
      notice_valid_north <= |stg_valid[3:2];
    end
  end

  always @(posedge clk) begin
    notice_odd_south <= stg_valid[1];
    notice_odd_north <= stg_valid[3];
    notice_index_south <= stg_index_south;
    notice_index_north <= stg_index_north;
    notice_tag_south <= stg_tag_south;
    notice_tag_north <= stg_tag_north;
    notice_full_south <= |(stg_valid[1:0] & stg_full[1:0]);
    notice_full_north <= |(stg_valid[3:2] & stg_full[3:2]);
    notice_err_south <= |(stg_valid[1:0] & stg_err[1:0]);
    notice_err_north <= |(stg_valid[3:2] & stg_err[3:2]);
  end

  // Entry bit 9 is the north valid and bit 8 the odd bank of either pair.
  // The entry is read only with notice_valid, so the valid's reset does not
  // matter there.
  assign notice_valid = notice_valid_south | notice_valid_north;
  assign notice_entry = {notice_valid_north, notice_odd_south | notice_odd_north, notice_index_south | notice_index_north};
  assign notice_tag = notice_tag_south | notice_tag_north;
  assign notice_full = notice_full_south | notice_full_north;
  assign notice_err = notice_err_south | notice_err_north;

  // tag result
  reg done_valid_south;
  reg done_valid_north;
  reg done_odd_south;
  reg done_odd_north;
  reg [7:0] done_index_south;
  reg [7:0] done_index_north;
  reg [15:0] done_tag_south;
  reg [15:0] done_tag_north;
  reg done_err_south;
  reg done_err_north;

  always @(posedge clk) begin
    if (reset) begin
      done_valid_south <= 1'b0;
      done_valid_north <= 1'b0;
    end else begin
      done_valid_south <= |tag_valid[1:0];
      done_valid_north <= |tag_valid[3:2];
    end
  end

  always @(posedge clk) begin
    done_odd_south <= tag_valid[1];
    done_odd_north <= tag_valid[3];
    done_index_south <= tag_index_south;
    done_index_north <= tag_index_north;
    done_tag_south <= tag_tag_south;
    done_tag_north <= tag_tag_north;
    done_err_south <= |(tag_valid[1:0] & tag_err[1:0]);
    done_err_north <= |(tag_valid[3:2] & tag_err[3:2]);
  end

  assign done_valid = done_valid_south | done_valid_north;
  assign done_entry = {done_valid_north, done_odd_south | done_odd_north, done_index_south | done_index_north};
  assign done_tag = done_tag_south | done_tag_north;
  assign done_err = done_err_south | done_err_north;

  // error and acknowledge events
  reg returned_drn_bad_south;
  reg returned_drn_bad_north;
  reg returned_cmp_drop_south;
  reg returned_cmp_drop_north;
  reg returned_ack_err_south;
  reg returned_ack_err_north;

  always @(posedge clk) begin
    if (reset) begin
      returned_drn_bad_south <= 1'b0;
      returned_drn_bad_north <= 1'b0;
      returned_cmp_drop_south <= 1'b0;
      returned_cmp_drop_north <= 1'b0;
      returned_ack_ok <= 4'd0;
      returned_ack_err_south <= 1'b0;
      returned_ack_err_north <= 1'b0;
    end else begin
      returned_drn_bad_south <= |drn_bad[1:0];
      returned_drn_bad_north <= |drn_bad[3:2];
      returned_cmp_drop_south <= |cmp_drop[1:0];
      returned_cmp_drop_north <= |cmp_drop[3:2];
      returned_ack_ok <= ack_ok;
      returned_ack_err_south <= |ack_err[1:0];
      returned_ack_err_north <= |ack_err[3:2];
    end
  end

  assign returned_drn_bad = returned_drn_bad_south | returned_drn_bad_north;
  assign returned_cmp_drop = returned_cmp_drop_south | returned_cmp_drop_north;
  assign returned_ack_err = returned_ack_err_south | returned_ack_err_north;

  // response output at the south pins
  always @(posedge clk) begin
    if (reset) begin
      mc_rsp_valid <= 1'b0;
    end else begin
      mc_rsp_valid <= return_rsp_valid_south | return_rsp_valid_north;
    end
  end

  always @(posedge clk) begin
    mc_rsp_last <= return_rsp_last_south | return_rsp_last_north;
    mc_rsp_err <= return_rsp_err_south | return_rsp_err_north;
  end

  // Response data masked through a bank reset
  // A bank's reset clears rsp_valid but not rsp_data, so a drain beat caught
  // in its pipeline by a core reset leaves as coded data with rsp_valid low
  // at the two edges after the bank's reset, which follows the spine reset
  // by two edges. The output stage zeroes the data from four edges after the
  // spine reset rises to four edges after it falls, as the valid did before.
  reg [3:0] bank_reset_seen;

  always @(posedge clk) begin
    bank_reset_seen <= {bank_reset_seen[2:0], reset};
  end

  always @(posedge response_clk) begin
    mc_rsp_entry <= return_rsp_entry_south | return_rsp_entry_north;
    mc_rsp_data <= (return_rsp_data_south | return_rsp_data_north) & {288{~bank_reset_seen[3]}};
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

  bit [1:0] response_history;
  bit reset_before;

  initial begin
    response_history = 2'd0;
    reset_before = 1'b0;
  end

  always @(posedge clk) begin
    response_history <= {response_history[0], |rsp_valid};
  end

  always @(posedge response_clk) begin
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk) begin
    gated_due <= (|rsp_valid | response_history[0] | response_history[1]) | reset_before | scan_en;
    reset_before <= reset;
    gated_judged <= checking;
  end

  // bank data held at zero while its valid is low, outside the masked cycles
  // A bank netlist shifts its chains while scan_en is high, so its data is
  // chain data from then until a reset has flushed it (the shift at the end
  // of the latency run, in sign-off's gate-level runs of the bank). The flag
  // clears only while the spine reset is still high, because the mask's last
  // stage stays high for two edges after the bank's own last reset edge.
  bit shift_seen;

  initial shift_seen = 1'b0;

  always @(posedge clk) begin
    if (scan_en)
      shift_seen <= 1'b1;
    else if (reset && bank_reset_seen[3])
      shift_seen <= 1'b0;
  end

  always @(negedge clk) begin
    if (checking && !scan_en && !shift_seen)
      for (int unsigned source_bank = 0; source_bank < 4; source_bank++)
        assert (rsp_valid[source_bank] || bank_reset_seen[2] || rsp_data[source_bank*288 +: 288] == 288'd0) else $error("wsb_return_mux: bank %0d drives rsp_data while rsp_valid is low", source_bank);
  end

  always @(negedge clk) begin
    if (gated_judged) begin
      assert (!gated_due || gated_edges != gated_edges_judged) else $error("wsb_return_mux: gated clock stopped at an edge that its enable asks for");
      assert (gated_due || gated_edges == gated_edges_judged) else $error("wsb_return_mux: gated clock ran at an edge that its enable leaves out");
    end
    gated_edges_judged = gated_edges;
  end
`endif

endmodule
