// Bikaner-WSB top: spine logic, four banks and the thermal sensor
module wsb_top (
  // link
  input  wire         lnk_wr_valid,
  output wire         lnk_wr_ready,
  input  wire [255:0] lnk_wr_data,
  input  wire [31:0]  lnk_wr_mask,
  input  wire [15:0]  lnk_wr_tag,
  input  wire         lnk_wr_last,
  output wire         lnk_done_valid,
  input  wire         lnk_done_ready,
  output wire [15:0]  lnk_done_tag,
  output wire [9:0]   lnk_done_entry,
  output wire         lnk_done_err,
  input  wire         lnk_ack_valid,
  input  wire [9:0]   lnk_ack_entry,
  output wire         lnk_crd_valid,
  output wire         lnk_online,

  // memory controller
  output wire         mc_stg_valid,
  input  wire         mc_stg_ready,
  output wire [9:0]   mc_stg_entry,
  output wire [15:0]  mc_stg_tag,
  output wire         mc_stg_full,
  output wire         mc_stg_err,
  input  wire         mc_drn_valid,
  output wire         mc_drn_ready,
  input  wire         mc_drn_last,
  input  wire [9:0]   mc_drn_entry,
  input  wire [255:0] mc_drn_old,
  output wire         mc_rsp_valid,
  output wire         mc_rsp_last,
  output wire         mc_rsp_err,
  output wire [9:0]   mc_rsp_entry,
  output wire [287:0] mc_rsp_data,
  input  wire         mc_cmp_valid,
  output wire         mc_cmp_ready,
  input  wire [9:0]   mc_cmp_entry,
  output wire         mc_online,

  // register port, clocks, resets and test
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  output wire         reg_err,
  input  wire         scan_en,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // resets and online
  wire online_next;
  wire gate_force;
  wire spine_reset;
  wire bank_reset;
  wire link_up;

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

  // SRAM slot phase
  // Ingest and drain each get their own copy, kept apart in synthesis, because
  // one register at the spine centre was late at both skids.
  reg ingest_phase;
  reg drain_phase;

  (* keep *)
  always @(posedge clk) begin
    if (spine_reset) begin
      ingest_phase <= 1'b0;
    end else begin
      ingest_phase <= ~ingest_phase;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (spine_reset) begin
      drain_phase <= 1'b0;
    end else begin
      drain_phase <= ~drain_phase;
    end
  end

  // bank-facing registers
  // Fields that reach more than one bank come in a south copy for banks 0 and
  // 1 and a north copy for banks 2 and 3.
  wire [3:0] ing_next_valid;
  wire [3:0] ing_valid;
  wire ing_last_south;
  wire ing_last_north;
  wire [255:0] ing_data_south;
  wire [255:0] ing_data_north;
  wire [31:0] ing_mask_south;
  wire [31:0] ing_mask_north;
  wire [15:0] ing_tag_south;
  wire [15:0] ing_tag_north;
  wire [3:0] drn_next_valid;
  wire [3:0] drn_valid;
  wire drn_last_south;
  wire drn_last_north;
  wire [7:0] drn_index_south;
  wire [7:0] drn_index_north;
  wire [255:0] drn_old_south;
  wire [255:0] drn_old_north;
  wire [3:0] cmp_next_valid;
  wire [3:0] cmp_valid;
  wire [7:0] cmp_index_south;
  wire [7:0] cmp_index_north;
  wire [3:0] dne_next_valid;
  wire [3:0] dne_valid;
  wire [7:0] dne_index_south;
  wire [7:0] dne_index_north;
  wire [3:0] ack_next_valid;
  wire [3:0] ack_valid;
  wire [7:0] ack_index_south;
  wire [7:0] ack_index_north;

  // bank outputs
  wire [3:0] rsp_valid;
  wire [3:0] rsp_last;
  wire [3:0] rsp_err;
  wire [1151:0] rsp_data;
  wire [3:0] drn_bad;
  wire [3:0] tag_valid;
  wire [31:0] tag_index;
  wire [63:0] tag_tag;
  wire [3:0] tag_err;
  wire [3:0] cmp_drop;
  wire [3:0] stg_valid;
  wire [31:0] stg_index;
  wire [63:0] stg_tag;
  wire [3:0] stg_full;
  wire [3:0] stg_err;
  wire [3:0] ack_ok;
  wire [3:0] ack_err;

  // return registers
  wire [9:0] response_entry;
  wire response_next;
  wire notice_valid;
  wire [9:0] notice_entry;
  wire [15:0] notice_tag;
  wire notice_full;
  wire notice_err;
  wire done_valid;
  wire [9:0] done_entry;
  wire [15:0] done_tag;
  wire done_err;
  wire returned_drn_bad;
  wire returned_cmp_drop;
  wire [3:0] returned_ack_ok;
  wire returned_ack_err;

  wsb_return_mux u_return_mux (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .rsp_valid(rsp_valid),
    .rsp_last(rsp_last),
    .rsp_err(rsp_err),
    .rsp_data(rsp_data),
    .response_entry(response_entry),
    .response_next(response_next),
    .drn_bad(drn_bad),
    .tag_valid(tag_valid),
    .tag_index(tag_index),
    .tag_tag(tag_tag),
    .tag_err(tag_err),
    .cmp_drop(cmp_drop),
    .stg_valid(stg_valid),
    .stg_index(stg_index),
    .stg_tag(stg_tag),
    .stg_full(stg_full),
    .stg_err(stg_err),
    .ack_ok(ack_ok),
    .ack_err(ack_err),
    .mc_rsp_valid(mc_rsp_valid),
    .mc_rsp_last(mc_rsp_last),
    .mc_rsp_err(mc_rsp_err),
    .mc_rsp_entry(mc_rsp_entry),
    .mc_rsp_data(mc_rsp_data),
    .notice_valid(notice_valid),
    .notice_entry(notice_entry),
    .notice_tag(notice_tag),
    .notice_full(notice_full),
    .notice_err(notice_err),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_tag(done_tag),
    .done_err(done_err),
    .returned_drn_bad(returned_drn_bad),
    .returned_cmp_drop(returned_cmp_drop),
    .returned_ack_ok(returned_ack_ok),
    .returned_ack_err(returned_ack_err)
  );

  // ingest
  wire line_take;
  wire [1:0] take_bank;
  wire line_room;
  wire notice_room;
  wire beat0_taken;
  wire [10:0] free_total;

  wsb_allocator u_allocator (
    .clk(clk),
    .reset(spine_reset),
    .take(line_take),
    .ack_ok(returned_ack_ok),
    .take_bank(take_bank),
    .line_room(line_room),
    .free_total(free_total)
  );

  wsb_ingest_steer u_ingest_steer (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .online_next(online_next),
    .phase(ingest_phase),
    .notice_room(notice_room),
    .line_room(line_room),
    .take_bank(take_bank),
    .lnk_wr_valid(lnk_wr_valid),
    .lnk_wr_data(lnk_wr_data),
    .lnk_wr_mask(lnk_wr_mask),
    .lnk_wr_tag(lnk_wr_tag),
    .lnk_wr_last(lnk_wr_last),
    .lnk_wr_ready(lnk_wr_ready),
    .beat0_taken(beat0_taken),
    .line_take(line_take),
    .next_valid(ing_next_valid),
    .ing_valid(ing_valid),
    .ing_last_south(ing_last_south),
    .ing_data_south(ing_data_south),
    .ing_mask_south(ing_mask_south),
    .ing_tag_south(ing_tag_south),
    .ing_last_north(ing_last_north),
    .ing_data_north(ing_data_north),
    .ing_mask_north(ing_mask_north),
    .ing_tag_north(ing_tag_north)
  );

  // staged notices
  wsb_staged_queue u_staged_queue (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .beat0_taken(beat0_taken),
    .notice_valid(notice_valid),
    .notice_entry(notice_entry),
    .notice_tag(notice_tag),
    .notice_full(notice_full),
    .notice_err(notice_err),
    .mc_stg_ready(mc_stg_ready),
    .mc_stg_valid(mc_stg_valid),
    .mc_stg_entry(mc_stg_entry),
    .mc_stg_tag(mc_stg_tag),
    .mc_stg_full(mc_stg_full),
    .mc_stg_err(mc_stg_err),
    .notice_room(notice_room)
  );

  // drain
  wsb_drain_issue u_drain_issue (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .online_next(online_next),
    .phase(drain_phase),
    .mc_drn_valid(mc_drn_valid),
    .mc_drn_last(mc_drn_last),
    .mc_drn_entry(mc_drn_entry),
    .mc_drn_old(mc_drn_old),
    .mc_drn_ready(mc_drn_ready),
    .next_valid(drn_next_valid),
    .drn_valid(drn_valid),
    .drn_last_south(drn_last_south),
    .drn_index_south(drn_index_south),
    .drn_old_south(drn_old_south),
    .drn_last_north(drn_last_north),
    .drn_index_north(drn_index_north),
    .drn_old_north(drn_old_north),
    .response_entry(response_entry),
    .response_next(response_next)
  );

  // completion, done response and acknowledge
  wire issue;
  wire done_room;

  wsb_completion_queue u_completion_queue (
    .clk(clk),
    .reset(spine_reset),
    .online_next(online_next),
    .mc_cmp_valid(mc_cmp_valid),
    .mc_cmp_entry(mc_cmp_entry),
    .mc_cmp_ready(mc_cmp_ready),
    .done_room(done_room),
    .ingest_beat1(ing_valid & {ing_last_north, ing_last_north, ing_last_south, ing_last_south}),
    .issue(issue),
    .next_valid(cmp_next_valid),
    .cmp_valid(cmp_valid),
    .cmp_index_south(cmp_index_south),
    .cmp_index_north(cmp_index_north)
  );

  wsb_done_queue u_done_queue (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .issue(issue),
    .done_valid(done_valid),
    .done_entry(done_entry),
    .done_tag(done_tag),
    .done_err(done_err),
    .dropped(returned_cmp_drop),
    .done_room(done_room),
    .lnk_done_valid(lnk_done_valid),
    .lnk_done_ready(lnk_done_ready),
    .lnk_done_tag(lnk_done_tag),
    .lnk_done_entry(lnk_done_entry),
    .lnk_done_err(lnk_done_err),
    .lnk_online(link_up),
    .lnk_ack_valid(lnk_ack_valid),
    .lnk_ack_entry(lnk_ack_entry),
    .dne_next_valid(dne_next_valid),
    .dne_valid(dne_valid),
    .dne_index_south(dne_index_south),
    .dne_index_north(dne_index_north),
    .ack_next_valid(ack_next_valid),
    .ack_valid(ack_valid),
    .ack_index_south(ack_index_south),
    .ack_index_north(ack_index_north)
  );

  // credits
  wire over_temp;
  wire [15:0] throttle;

  wsb_credit_return u_credit_return (
    .clk(clk),
    .reset(spine_reset),
    .online_next(online_next),
    .lnk_online(link_up),
    .freed(|returned_ack_ok),
    .over_temp(over_temp),
    .throttle(throttle),
    .lnk_crd_valid(lnk_crd_valid)
  );

  // registers and sensor
  wire sample_req;
  wire sensor_valid;
  wire [11:0] sensor_temp;
  wire [7:0] sensor_droop;

  wsb_regs u_regs (
    .clk(clk),
    .core_reset(spine_reset),
    .core_ready(link_up),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .throttle(throttle),
    .over_temp(over_temp),
    .sample_req(sample_req),
    .sensor_valid(sensor_valid),
    .sensor_temp(sensor_temp),
    .sensor_droop(sensor_droop),
    .free_entries(free_total),
    .drain_error(returned_drn_bad),
    .completion_error(returned_cmp_drop),
    .ack_error(returned_ack_err),
    .tag_error(notice_valid & notice_err)
  );

  tsdm u_tsdm (
    .clk(clk),
    .sample_req(sample_req),
    .temp_code(sensor_temp),
    .droop_count(sensor_droop),
    .valid(sensor_valid)
  );

  // bank clocks and resets
  wire [3:0] bank_event_next = ing_next_valid | drn_next_valid | cmp_next_valid | dne_next_valid | ack_next_valid;
  wire [3:0] bank_clk;
  wire [3:0] bank_rst_n;

  wsb_bank_gate u_bank_gate0 (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .event_next(bank_event_next[0]),
    .bank_reset(bank_reset),
    .bank_clk(bank_clk[0]),
    .bank_rst_n(bank_rst_n[0])
  );

  wsb_bank_gate u_bank_gate1 (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .event_next(bank_event_next[1]),
    .bank_reset(bank_reset),
    .bank_clk(bank_clk[1]),
    .bank_rst_n(bank_rst_n[1])
  );

  wsb_bank_gate u_bank_gate2 (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .event_next(bank_event_next[2]),
    .bank_reset(bank_reset),
    .bank_clk(bank_clk[2]),
    .bank_rst_n(bank_rst_n[2])
  );

  wsb_bank_gate u_bank_gate3 (
    .clk(clk),
    .reset(spine_reset),
    .scan_en(scan_en),
    .gate_force(gate_force),
    .event_next(bank_event_next[3]),
    .bank_reset(bank_reset),
    .bank_clk(bank_clk[3]),
    .bank_rst_n(bank_rst_n[3])
  );

  // banks
  wsb_bank u_bank0 (
    .clk(bank_clk[0]),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .ing_valid(ing_valid[0]),
    .ing_last(ing_last_south),
    .ing_data(ing_data_south),
    .ing_mask(ing_mask_south),
    .ing_tag(ing_tag_south),
    .drn_valid(drn_valid[0]),
    .drn_last(drn_last_south),
    .drn_index(drn_index_south),
    .drn_old(drn_old_south),
    .rsp_valid(rsp_valid[0]),
    .rsp_last(rsp_last[0]),
    .rsp_err(rsp_err[0]),
    .rsp_data(rsp_data[287:0]),
    .drn_bad(drn_bad[0]),
    .cmp_valid(cmp_valid[0]),
    .cmp_index(cmp_index_south),
    .tag_valid(tag_valid[0]),
    .tag_index(tag_index[7:0]),
    .tag_tag(tag_tag[15:0]),
    .tag_err(tag_err[0]),
    .cmp_drop(cmp_drop[0]),
    .stg_valid(stg_valid[0]),
    .stg_index(stg_index[7:0]),
    .stg_tag(stg_tag[15:0]),
    .stg_full(stg_full[0]),
    .stg_err(stg_err[0]),
    .dne_valid(dne_valid[0]),
    .dne_index(dne_index_south),
    .ack_valid(ack_valid[0]),
    .ack_index(ack_index_south),
    .ack_ok(ack_ok[0]),
    .ack_err(ack_err[0])
  );

  wsb_bank u_bank1 (
    .clk(bank_clk[1]),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .ing_valid(ing_valid[1]),
    .ing_last(ing_last_south),
    .ing_data(ing_data_south),
    .ing_mask(ing_mask_south),
    .ing_tag(ing_tag_south),
    .drn_valid(drn_valid[1]),
    .drn_last(drn_last_south),
    .drn_index(drn_index_south),
    .drn_old(drn_old_south),
    .rsp_valid(rsp_valid[1]),
    .rsp_last(rsp_last[1]),
    .rsp_err(rsp_err[1]),
    .rsp_data(rsp_data[575:288]),
    .drn_bad(drn_bad[1]),
    .cmp_valid(cmp_valid[1]),
    .cmp_index(cmp_index_south),
    .tag_valid(tag_valid[1]),
    .tag_index(tag_index[15:8]),
    .tag_tag(tag_tag[31:16]),
    .tag_err(tag_err[1]),
    .cmp_drop(cmp_drop[1]),
    .stg_valid(stg_valid[1]),
    .stg_index(stg_index[15:8]),
    .stg_tag(stg_tag[31:16]),
    .stg_full(stg_full[1]),
    .stg_err(stg_err[1]),
    .dne_valid(dne_valid[1]),
    .dne_index(dne_index_south),
    .ack_valid(ack_valid[1]),
    .ack_index(ack_index_south),
    .ack_ok(ack_ok[1]),
    .ack_err(ack_err[1])
  );

  wsb_bank u_bank2 (
    .clk(bank_clk[2]),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .ing_valid(ing_valid[2]),
    .ing_last(ing_last_north),
    .ing_data(ing_data_north),
    .ing_mask(ing_mask_north),
    .ing_tag(ing_tag_north),
    .drn_valid(drn_valid[2]),
    .drn_last(drn_last_north),
    .drn_index(drn_index_north),
    .drn_old(drn_old_north),
    .rsp_valid(rsp_valid[2]),
    .rsp_last(rsp_last[2]),
    .rsp_err(rsp_err[2]),
    .rsp_data(rsp_data[863:576]),
    .drn_bad(drn_bad[2]),
    .cmp_valid(cmp_valid[2]),
    .cmp_index(cmp_index_north),
    .tag_valid(tag_valid[2]),
    .tag_index(tag_index[23:16]),
    .tag_tag(tag_tag[47:32]),
    .tag_err(tag_err[2]),
    .cmp_drop(cmp_drop[2]),
    .stg_valid(stg_valid[2]),
    .stg_index(stg_index[23:16]),
    .stg_tag(stg_tag[47:32]),
    .stg_full(stg_full[2]),
    .stg_err(stg_err[2]),
    .dne_valid(dne_valid[2]),
    .dne_index(dne_index_north),
    .ack_valid(ack_valid[2]),
    .ack_index(ack_index_north),
    .ack_ok(ack_ok[2]),
    .ack_err(ack_err[2])
  );

  wsb_bank u_bank3 (
    .clk(bank_clk[3]),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .ing_valid(ing_valid[3]),
    .ing_last(ing_last_north),
    .ing_data(ing_data_north),
    .ing_mask(ing_mask_north),
    .ing_tag(ing_tag_north),
    .drn_valid(drn_valid[3]),
    .drn_last(drn_last_north),
    .drn_index(drn_index_north),
    .drn_old(drn_old_north),
    .rsp_valid(rsp_valid[3]),
    .rsp_last(rsp_last[3]),
    .rsp_err(rsp_err[3]),
    .rsp_data(rsp_data[1151:864]),
    .drn_bad(drn_bad[3]),
    .cmp_valid(cmp_valid[3]),
    .cmp_index(cmp_index_north),
    .tag_valid(tag_valid[3]),
    .tag_index(tag_index[31:24]),
    .tag_tag(tag_tag[63:48]),
    .tag_err(tag_err[3]),
    .cmp_drop(cmp_drop[3]),
    .stg_valid(stg_valid[3]),
    .stg_index(stg_index[31:24]),
    .stg_tag(stg_tag[63:48]),
    .stg_full(stg_full[3]),
    .stg_err(stg_err[3]),
    .dne_valid(dne_valid[3]),
    .dne_index(dne_index_north),
    .ack_valid(ack_valid[3]),
    .ack_index(ack_index_north),
    .ack_ok(ack_ok[3]),
    .ack_err(ack_err[3])
  );

  // The spine's own chains are stitched after synthesis.
  assign scan_out[19:16] = 4'd0;

  wire unused_spine_scan_in = |scan_in[19:16];

endmodule
