// Bank clock gate, its enable and the last reset tree stage of one bank
//
// The enable is registered a cycle ahead of the bank edge it opens. Any event
// loaded into the spine registers that feed the bank sets it, and a hold
// counter keeps it set for HOLD_CYCLES more bank edges so that the bank's own
// pipeline drains and its output pulses end.
module wsb_bank_gate (
  input  wire clk,
  input  wire reset,
  input  wire scan_en,
  input  wire gate_force,
  input  wire event_next,
  input  wire bank_reset,
  output wire bank_clk,
  output reg  bank_rst_n
);

  localparam [3:0] HOLD_CYCLES = 4'd8;

  reg [3:0] hold_count;
  reg gate_enable;

  always @(posedge clk) begin
    if (reset) begin
      hold_count <= 4'd0;
    end else if (event_next) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  always @(posedge clk) begin
    gate_enable <= gate_force | event_next | (hold_count != 4'd0);
  end

  wsb_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // last reset stage, on the bank clock
  always @(posedge bank_clk) begin
    bank_rst_n <= ~bank_reset;
  end

`ifndef SYNTHESIS
  // Registers start unknown, so the checks wait until the reset has been held for eight cycles
  bit [3:0] reset_run;
  bit checking;
  bit judged;
  bit edge_due;
  bit [8:0] event_history;
  bit [3:0] reset_age;
  bit [3:0] reset_age_next;
  int unsigned bank_edges;
  int unsigned bank_edges_judged;

  initial begin
    reset_run = 4'd0;
    checking = 1'b0;
    judged = 1'b0;
    edge_due = 1'b0;
    event_history = 9'd0;
    reset_age = 4'd15;
    bank_edges = 0;
    bank_edges_judged = 0;
  end

  always @(posedge clk) begin
    if (!reset)
      reset_run <= 4'd0;
    else if (reset_run != 4'd8)
      reset_run <= reset_run + 4'd1;
    if (reset_run == 4'd8)
      checking <= 1'b1;
  end

  // Gating rule. The bank clock has an edge while scan_en is high, through the core reset and nine
  // edges after it (8 after bank_reset, which is one edge behind), and from the edge that loads an
  // event into the bank inputs to 8 edges after that. It has no other edge. An event offered while
  // the spine is in reset never reaches the bank.
  always @(posedge bank_clk) begin
    bank_edges <= bank_edges + 1;
  end

  always @(posedge clk) begin
    reset_age_next = bank_reset ? 4'd0 : (reset_age == 4'd15 ? 4'd15 : reset_age + 4'd1);
    edge_due <= scan_en | (reset_age_next <= 4'd8) | (|event_history);
    event_history <= {event_history[7:0], event_next & ~reset};
    reset_age <= reset_age_next;
    judged <= checking;
  end

  always @(negedge clk) begin
    if (judged) begin
      assert (!edge_due || bank_edges != bank_edges_judged)
        else $error("wsb_bank_gate: bank clock stopped at an edge that the gating rule needs");
      assert (edge_due || bank_edges == bank_edges_judged)
        else $error("wsb_bank_gate: bank clock ran at an edge that the gating rule leaves out");
    end
    bank_edges_judged = bank_edges;
  end
`endif

endmodule
