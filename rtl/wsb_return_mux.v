// Bank outputs into the spine: return registers and the response output
//
// Every bank output is registered once at the spine centre. Only one bank can
// drive a coded beat, a tag result or a staged notice in any cycle, so each
// group is an AND-OR of the banks' outputs qualified by their valids. The
// coded beat is registered again at the south pins with its entry, which comes
// from the drain issue delay line. The entry and data of both response stages
// run on a gated clock, opened for each coded beat that the drain issue has
// sent to a bank and through every core reset.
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
  output reg           notice_valid,
  output reg  [9:0]    notice_entry,
  output reg  [15:0]   notice_tag,
  output reg           notice_full,
  output reg           notice_err,
  output reg           done_valid,
  output reg  [9:0]    done_entry,
  output reg  [15:0]   done_tag,
  output reg           done_err,
  output reg           returned_drn_bad,
  output reg           returned_cmp_drop,
  output reg  [3:0]    returned_ack_ok,
  output reg           returned_ack_err
);

  reg [287:0] rsp_data_any;
  reg [7:0] tag_index_any;
  reg [15:0] tag_tag_any;
  reg [7:0] stg_index_any;
  reg [15:0] stg_tag_any;
  integer bank;

  // AND-OR of the banks
  always @(*) begin
    rsp_data_any = 288'd0;
    tag_index_any = 8'd0;
    tag_tag_any = 16'd0;
    stg_index_any = 8'd0;
    stg_tag_any = 16'd0;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      rsp_data_any = rsp_data_any | (rsp_data[bank*288 +: 288] & {288{rsp_valid[bank]}});
      tag_index_any = tag_index_any | (tag_index[bank*8 +: 8] & {8{tag_valid[bank]}});
      tag_tag_any = tag_tag_any | (tag_tag[bank*16 +: 16] & {16{tag_valid[bank]}});
      stg_index_any = stg_index_any | (stg_index[bank*8 +: 8] & {8{stg_valid[bank]}});
      stg_tag_any = stg_tag_any | (stg_tag[bank*16 +: 16] & {16{stg_valid[bank]}});
    end
  end

  wire [1:0] tag_bank = {tag_valid[3] | tag_valid[2], tag_valid[3] | tag_valid[1]};
  wire [1:0] stg_bank = {stg_valid[3] | stg_valid[2], stg_valid[3] | stg_valid[1]};
  wire rsp_any = |rsp_valid;

  // response clock gate
  // The enable is registered a cycle ahead from the drain issue's count of the
  // bank latency, because rsp_valid reaches the spine centre too late for a
  // gate that sees the clock about 150 ps before its registers. It stays on for
  // two edges after each coded beat, so that both stages load the zero fields
  // that follow it, and through the reset, which clears them.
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

  // return registers at the spine centre
  reg return_rsp_valid;
  reg return_rsp_last;
  reg return_rsp_err;
  reg [9:0] return_rsp_entry;
  reg [287:0] return_rsp_data;

  always @(posedge clk) begin
    if (reset) begin
      return_rsp_valid <= 1'b0;
    end else begin
      return_rsp_valid <= rsp_any;
    end
  end

  // Fields are zero between responses, because every bank output is
  // qualified by its valid, so they need no reset.
  always @(posedge clk) begin
    return_rsp_last <= |(rsp_valid & rsp_last);
    return_rsp_err <= |(rsp_valid & rsp_err);
  end

  always @(posedge response_clk) begin
    return_rsp_entry <= rsp_any ? response_entry : 10'd0;
    return_rsp_data <= rsp_data_any;
  end

  always @(posedge clk) begin
    if (reset) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= |stg_valid;
    end
  end

  always @(posedge clk) begin
    notice_entry <= {stg_bank, stg_index_any};
    notice_tag <= stg_tag_any;
    notice_full <= |(stg_valid & stg_full);
    notice_err <= |(stg_valid & stg_err);
  end

  always @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= |tag_valid;
    end
  end

  always @(posedge clk) begin
    done_entry <= {tag_bank, tag_index_any};
    done_tag <= tag_tag_any;
    done_err <= |(tag_valid & tag_err);
  end

  always @(posedge clk) begin
    if (reset) begin
      returned_drn_bad <= 1'b0;
      returned_cmp_drop <= 1'b0;
      returned_ack_ok <= 4'd0;
      returned_ack_err <= 1'b0;
    end else begin
      returned_drn_bad <= |drn_bad;
      returned_cmp_drop <= |cmp_drop;
      returned_ack_ok <= ack_ok;
      returned_ack_err <= |ack_err;
    end
  end

  // response output at the south pins
  always @(posedge clk) begin
    if (reset) begin
      mc_rsp_valid <= 1'b0;
    end else begin
      mc_rsp_valid <= return_rsp_valid;
    end
  end

  always @(posedge clk) begin
    mc_rsp_last <= return_rsp_last;
    mc_rsp_err <= return_rsp_err;
  end

  always @(posedge response_clk) begin
    mc_rsp_entry <= return_rsp_entry;
    mc_rsp_data <= return_rsp_data;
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

  always @(negedge clk) begin
    if (gated_judged) begin
      assert (!gated_due || gated_edges != gated_edges_judged) else $error("wsb_return_mux: gated clock stopped at an edge that its enable asks for");
      assert (gated_due || gated_edges == gated_edges_judged) else $error("wsb_return_mux: gated clock ran at an edge that its enable leaves out");
    end
    gated_edges_judged = gated_edges;
  end
`endif

endmodule
