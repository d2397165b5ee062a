// Reset synchronizer, asserted at once and released on the second clock edge
module wsb_reset_sync (
  input  wire clk,
  input  wire reset_n,
  output wire q
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
