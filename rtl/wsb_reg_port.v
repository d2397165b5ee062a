// An access is taken into held registers and offered to the core end as a request level. When the
// synchronized answer level rises, the port pulses reg_ack with the answer's data, drops the request,
// and takes no new access until the answer level has fallen again. reg_rst_n is asserted at once,
// released through a synchronizer and stretched here, and the core end's own reset is driven from this side.
module wsb_reg_port (
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [15:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         reg_err,
  output reg         request,
  output reg         request_write,
  output reg  [7:0]  request_addr,
  output reg  [15:0] request_wdata,
  output reg         core_end_hold,
  input  wire        answer,
  input  wire [31:0] answer_rdata,
  input  wire        answer_error
);

  localparam [3:0] HOLD_CYCLES = 4'd4;
  localparam [3:0] RESET_CYCLES = 4'd8;

  wire reset_n_synced;
  wire answer_synced;
  wire port_in_reset;
  wire take;
  wire load;

  reg port_reset;
  reg [3:0] reset_count;
  reg request_seen;

  // reset and answer synchronizers
  // The reset takes the port as soon as reg_rst_n falls. Were it seen only at the synchronizer's output, an
  // access answered in the two edges before that would put its reg_ack out after a short pulse, where a
  // master reset with the port takes it as the end of its next access.
  wsb_reset_sync u_reset_sync (
    .clk(reg_clk),
    .reset_n(reg_rst_n),
    .q(reset_n_synced)
  );

  wsb_sync u_answer_sync (
    .clk(reg_clk),
    .clear(1'b0),
    .d(answer),
    .q(answer_synced)
  );

  // The port's own registers are reset asynchronously by the synchronizer's output, so none of them samples
  // reg_rst_n as data. It falls at once with reg_rst_n and rises on a reg_clk edge. The stretch then holds
  // the port for eight more cycles, so that the core end is always reset and released behind it, whatever
  // the length of the pulse.
  always @(posedge reg_clk or negedge reset_n_synced) begin
    if (!reset_n_synced) begin
      port_reset <= 1'b1;
      reset_count <= 4'd0;
    end else if (port_reset) begin
      reset_count <= reset_count + 4'd1;
      if (reset_count == RESET_CYCLES - 4'd1)
        port_reset <= 1'b0;
    end
  end

  assign port_in_reset = port_reset;

  // The hold ends four cycles before the port takes accesses again, which lets the core end leave reset with
  // its answer low even with clk as slow as reg_clk.
  always @(posedge reg_clk or negedge reset_n_synced) begin
    if (!reset_n_synced)
      core_end_hold <= 1'b1;
    else
      core_end_hold <= port_in_reset && reset_count < HOLD_CYCLES;
  end

  // reg_req must be high at two edges in a row, so the access is loaded at the first and taken at the second
  always @(posedge reg_clk) begin
    request_seen <= reg_req;
  end

  // An answer level left over from an access before the reset would complete the next access with stale
  // data, so nothing is taken or acknowledged until the stretch has run and the core end has been reset.
  assign take = !port_in_reset && !request && !answer_synced && request_seen && reg_req;

  always @(posedge reg_clk or negedge reset_n_synced) begin
    if (!reset_n_synced) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else if (port_in_reset) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (take)
        request <= 1'b1;
      if (request && answer_synced) begin
        request <= 1'b0;
        reg_ack <= 1'b1;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (port_in_reset) begin
      reg_rdata <= 32'd0;
      reg_err <= 1'b0;
    end else if (request && answer_synced) begin
      reg_rdata <= answer_rdata;
      reg_err <= answer_error;
    end
  end

  // The access is held from the edge before the take, so it has settled for a whole reg_clk cycle when
  // the request level rises, and it stays until the request has fallen.
  assign load = !request && reg_req && !take;

  always @(posedge reg_clk) begin
    if (load) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

endmodule
