// First-in first-out queue with a registered head
//
// The oldest word always sits in the output register, so the queue can drive
// a port directly. DEPTH counts every place, the head register included, and
// the other DEPTH - 1 words wait in an array behind it. The owner must never
// push into a full queue unless it pops in the same cycle. The array has a
// clock of its own, which an owner may gate with push.
module wsb_fifo #(
  parameter integer WIDTH = 8,
  parameter integer DEPTH = 4
) (
  input  wire             clk,
  input  wire             store_clk,
  input  wire             reset,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data
);

  function integer width_of;
    input integer value;
    integer remaining;
    begin
      width_of = 1;
      remaining = value;
      while (remaining > 1) begin
        width_of = width_of + 1;
        remaining = remaining / 2;
      end
    end
  endfunction

  localparam integer STORE = DEPTH - 1;
  localparam integer POINTER_BITS = width_of(STORE - 1);
  localparam integer COUNT_BITS = width_of(STORE);
  localparam integer LAST_INDEX = STORE - 1;
  localparam [POINTER_BITS-1:0] LAST_PLACE = LAST_INDEX[POINTER_BITS-1:0];
  localparam [COUNT_BITS-1:0] ONE = 1;

  reg [WIDTH-1:0] store [0:STORE-1];
  reg [POINTER_BITS-1:0] read_pointer;
  reg [POINTER_BITS-1:0] write_pointer;
  reg [COUNT_BITS-1:0] stored;

  // Array writes never depend on pop, which often comes late from a port.
  // A push while the head is full goes to the array, and if the head empties
  // in the same cycle it takes the pushed word straight from the input.
  wire stored_any = stored != {COUNT_BITS{1'b0}};
  wire write = push & (out_valid | stored_any);
  wire head_free = ~out_valid | pop;
  wire take = head_free & (stored_any | write);

  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= stored_any | push;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      out_data <= {WIDTH{1'b0}};
    end else if (head_free) begin
      out_data <= stored_any ? store[read_pointer] : push_data;
    end
  end

  // array behind the head
  always @(posedge store_clk) begin
    if (write) begin
      store[write_pointer] <= push_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= {POINTER_BITS{1'b0}};
    end else if (write) begin
      write_pointer <= (write_pointer == LAST_PLACE) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
    end
  end

  // take depends on pop, so it only picks between values formed without it
  wire [POINTER_BITS-1:0] read_next = (read_pointer == LAST_PLACE) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
  wire [COUNT_BITS-1:0] stored_kept = write ? stored + ONE : stored;
  wire [COUNT_BITS-1:0] stored_taken = write ? stored : stored - ONE;

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= {POINTER_BITS{1'b0}};
    end else if (take) begin
      read_pointer <= read_next;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      stored <= {COUNT_BITS{1'b0}};
    end else begin
      stored <= take ? stored_taken : stored_kept;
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
      assert (!(write && !take && stored == STORE[COUNT_BITS-1:0])) else $error("wsb_fifo: push into a full queue");
    end
  end
`endif

endmodule
