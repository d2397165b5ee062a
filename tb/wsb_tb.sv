// Bikaner-WSB top-level testbench
`timescale 1ns/1ps

module wsb_tb;

  import wsb_model::*;
  import tsdm_env::*;

  `include "wsb_params.vh"

  // Clocks, resets and test
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  // Link
  logic lnk_wr_valid = 1'b0;
  wire lnk_wr_ready;
  logic [255:0] lnk_wr_data = '0;
  logic [31:0] lnk_wr_mask = '0;
  logic [15:0] lnk_wr_tag = '0;
  logic lnk_wr_last = 1'b0;
  wire lnk_done_valid;
  logic lnk_done_ready = 1'b0;
  wire [15:0] lnk_done_tag;
  wire [9:0] lnk_done_entry;
  wire lnk_done_err;
  logic lnk_ack_valid = 1'b0;
  logic [9:0] lnk_ack_entry = '0;
  wire lnk_crd_valid;
  wire lnk_online;

  // Memory controller
  wire mc_stg_valid;
  logic mc_stg_ready = 1'b0;
  wire [9:0] mc_stg_entry;
  wire [15:0] mc_stg_tag;
  wire mc_stg_full;
  wire mc_stg_err;
  logic mc_drn_valid = 1'b0;
  wire mc_drn_ready;
  logic mc_drn_last = 1'b0;
  logic [9:0] mc_drn_entry = '0;
  logic [255:0] mc_drn_old = '0;
  wire mc_rsp_valid;
  wire mc_rsp_last;
  wire mc_rsp_err;
  wire [9:0] mc_rsp_entry;
  wire [287:0] mc_rsp_data;
  logic mc_cmp_valid = 1'b0;
  wire mc_cmp_ready;
  logic [9:0] mc_cmp_entry = '0;
  wire mc_online;

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_err;

  wsb_top dut (
    .lnk_wr_valid(lnk_wr_valid),
    .lnk_wr_ready(lnk_wr_ready),
    .lnk_wr_data(lnk_wr_data),
    .lnk_wr_mask(lnk_wr_mask),
    .lnk_wr_tag(lnk_wr_tag),
    .lnk_wr_last(lnk_wr_last),
    .lnk_done_valid(lnk_done_valid),
    .lnk_done_ready(lnk_done_ready),
    .lnk_done_tag(lnk_done_tag),
    .lnk_done_entry(lnk_done_entry),
    .lnk_done_err(lnk_done_err),
    .lnk_ack_valid(lnk_ack_valid),
    .lnk_ack_entry(lnk_ack_entry),
    .lnk_crd_valid(lnk_crd_valid),
    .lnk_online(lnk_online),
    .mc_stg_valid(mc_stg_valid),
    .mc_stg_ready(mc_stg_ready),
    .mc_stg_entry(mc_stg_entry),
    .mc_stg_tag(mc_stg_tag),
    .mc_stg_full(mc_stg_full),
    .mc_stg_err(mc_stg_err),
    .mc_drn_valid(mc_drn_valid),
    .mc_drn_ready(mc_drn_ready),
    .mc_drn_last(mc_drn_last),
    .mc_drn_entry(mc_drn_entry),
    .mc_drn_old(mc_drn_old),
    .mc_rsp_valid(mc_rsp_valid),
    .mc_rsp_last(mc_rsp_last),
    .mc_rsp_err(mc_rsp_err),
    .mc_rsp_entry(mc_rsp_entry),
    .mc_rsp_data(mc_rsp_data),
    .mc_cmp_valid(mc_cmp_valid),
    .mc_cmp_ready(mc_cmp_ready),
    .mc_cmp_entry(mc_cmp_entry),
    .mc_online(mc_online),
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam real REG_PERIOD_NS = 10.0;
  localparam int TOTAL = 4 * ENTRIES_PER_BANK;
  localparam int COMPLETION_PLACES = 8;
  localparam int DONE_PLACES = 16;
  localparam int SAMPLE_SPACING_MIN = 11;

  // Run settings
  real period_ns = 0.8888;
  string test_name = "workload";
  longint unsigned seed = 1;
  longint unsigned random_state = 64'h9e3779b97f4a7c15;
  longint unsigned noise_state = 64'hd1b54a32d192ed03;
  reference model;

  longint cycle = 0;
  int errors = 0;
  int max_errors = 5;
  real watchdog_us = 200.0;

  // Random numbers (xorshift64*), so that runs repeat on every simulator
  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  // Values of data inputs that no valid qualifies, from their own generator so that each seed's traffic is unchanged
  function automatic int unsigned noise32();
    noise_state ^= noise_state >> 12;
    noise_state ^= noise_state << 25;
    noise_state ^= noise_state >> 27;
    return 32'((noise_state * 64'h2545f4914f6cdd1d) >> 32);
  endfunction

  function automatic logic [255:0] noise256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = noise32();
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic string first_difference(logic [287:0] seen, logic [287:0] expected);
    for (int w = 0; w < 4; w++) begin
      if (seen[72 * w +: 72] !== expected[72 * w +: 72]) begin
        return $sformatf("code word %0d is %018h, expected %018h", w, seen[72 * w +: 72], expected[72 * w +: 72]);
      end
    end
    return "";
  endfunction

  // Partner settings, changed by the tests at the falling clock edge

  // Both partners
  bit input_noise = 1;
  bit bubbles = 0;

  // Link
  bit link_enable = 0;
  int link_rate = 100;
  int link_line_limit = -1;
  int full_percent = 100;
  int sparse_percent = 0;
  int mismatch_percent = 0;
  int tag_base = 0;
  int tag_pool = 4096;
  int done_stall_percent = 0;
  int done_stall_burst = 1;
  bit done_force_low = 0;
  int ack_delay_min = 1;
  int ack_delay_max = 1;
  longint ack_hold_cycles = 0;
  bit ack_park = 0;
  bit link_first_offer = 0;
  int link_wait_limit = 400;
  int beat1_gap_percent = 0;
  int stray_percent = 0;

  // Memory controller
  int stg_ready_percent = 100;
  bit stg_force_low = 0;
  bit drain_enable = 0;
  int drain_percent = 100;
  int drain_policy = 0;
  int drain_min_backlog = 1;
  int drain_bank_mask = 4'hf;
  int drain_limit = -1;
  int replay_percent = 0;
  int replay_back_to_back_percent = 0;
  int dram_delay_min = 20;
  int dram_delay_max = 20;
  bit auto_complete = 1;
  int completion_bubble_percent = 0;
  bit controller_first_offer = 0;
  logic [9:0] first_drain_entry = '0;
  logic [9:0] first_completion_entry = '0;

  // Figures and checks of single tests
  int drain_latency_max = 0;
  int drain_latency_count[16];
  bit throttle_possible = 0;
  bit throttle_check = 0;
  int throttle_gap = 1;
  bit mismatch_pattern[256];

  localparam int POLICY_FIFO = 0;
  localparam int POLICY_RANDOM = 1;

  // Clocks

  task automatic run_clocks();
    fork
      begin
        longint edges = 0;
        forever begin
          edges++;
          #(edges * period_ns / 2.0 - $realtime);
          clk = ~clk;
        end
      end
      begin
        #3.1;
        forever begin
          #(REG_PERIOD_NS / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none
  endtask

  // Scoreboard state

  typedef enum int {RESETTING, OFFLINE, ONLINE} phase_t;
  phase_t phase = RESETTING;
  longint reset_fall_cycle = 0;
  int reset_latency = 17;
  int reset_unjudged = 16;
  longint online_rise_cycle = 0;
  int offline_samples = 0;
  bit online_seen = 0;

  // Handshakes seen at this edge
  bit wr_fire = 0;
  bit drn_fire = 0;
  bit cmp_fire = 0;
  bit done_fire = 0;
  bit stg_fire = 0;

  // Ingest
  bit ingest_beat1_due = 0;
  logic [255:0] ingest_data0 = '0;
  logic [31:0] ingest_mask0 = '0;
  logic [15:0] ingest_tag0 = '0;
  longint ingest_cycle0 = 0;
  int lines_accepted = 0;
  longint line_beat0_cycles[$];
  int ready_low_run = 0;
  longint recent_notices[$];
  int link_valid_wait = 0;

  // Drain and response
  typedef struct {
    logic [9:0] entry;
    logic err;
    logic [287:0] beat0;
    logic [287:0] beat1;
    longint cycle;
    bit legit;
  } response_t;
  response_t responses[$];
  bit response_beat1_due = 0;
  logic response_err0 = 1'b0;
  logic [287:0] response_data0 = '0;
  bit drain_beat1_due = 0;
  logic [9:0] drain_entry0 = '0;
  bit drain_served0 = 0;
  bit drain_legit0 = 0;
  logic [255:0] drain_old0 = '0;
  longint drain_cycle0 = 0;
  int drain_valid_wait = 0;
  int drains_seen = 0;
  longint last_drain_cycle = 0;

  // Completion, done and acknowledge
  longint done_accept_cycles[$];
  int done_wait = 0;
  int notice_wait = 0;
  int completion_valid_wait = 0;
  int dones_max_pending = 0;

  // Output stability while a valid waits
  bit stg_waiting = 0;
  logic [28:0] stg_waiting_value = '0;
  bit done_waiting = 0;
  logic [26:0] done_waiting_value = '0;

  // Credits
  longint last_credit_cycle = -1;
  longint credits_home_cycle = 0;
  int credit_run_expected = 0;
  int credit_min_gap = 1 << 30;

  // Measurement window
  longint window_start = -1;
  longint window_end = -1;
  int window_ingest_beats = 0;
  int window_drain_beats = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  int same_bank_overlaps = 0;
  int drain_bank_history[16];
  longint drain_cycle_history[16];

  // Reset checks
  bit reset_line_between_beats = 0;
  int reset_between_beats_hits = 0;
  bit reset_beat0_seen = 0;
  int outstanding_acks_at_reset = 0;
  bit first_line_taken = 0;
  bit first_drain_taken = 0;
  bit first_completion_taken = 0;

  // Link partner state

  typedef enum int {LINK_IDLE, LINK_BEAT0, LINK_BEAT1, LINK_STRAY_WAIT, LINK_STRAY} link_state_t;
  link_state_t link_state = LINK_IDLE;
  int stray_wait = 0;
  bit stray_send = 0;
  int empty_slots = 0;
  int stray_beats = 0;
  int link_credits = 0;
  int lines_started = 0;
  logic [511:0] link_data = '0;
  logic [63:0] link_mask = '0;
  logic [15:0] link_tag0 = '0;
  logic [15:0] link_tag1 = '0;
  bit tag_busy[65536];
  longint tag_beat0_cycle[65536];
  int stall_left = 0;

  typedef struct {
    longint due;
    logic [9:0] entry;
    logic [15:0] tag;
    bit legit;
  } ack_t;
  ack_t ack_queue[$];
  ack_t parked_acks[$];
  bit ack_presented_legit = 0;

  typedef struct {
    longint at;
    logic [63:0] mask;
    logic [15:0] tag0;
    logic [15:0] tag1;
  } directed_line_t;
  directed_line_t directed_lines[$];

  // Memory controller state

  typedef struct {
    logic [9:0] entry;
    logic [15:0] tag;
    logic full;
    logic err;
  } staged_t;
  staged_t staged_list[$];
  logic [15:0] entry_tag[ENTRY_NUMBERS];
  logic entry_full[ENTRY_NUMBERS];
  logic [511:0] entry_old[ENTRY_NUMBERS];
  int drains_out[ENTRY_NUMBERS];
  int replays[ENTRY_NUMBERS];
  int drains_started = 0;
  bit backlog_reached = 0;

  typedef struct {
    longint at;
    logic [9:0] entry;
    logic [511:0] old;
    bit legit;
  } drain_request_t;
  drain_request_t drain_queue[$];

  typedef enum int {DRAIN_IDLE, DRAIN_BEAT0, DRAIN_BEAT1} drain_state_t;
  drain_state_t drain_state = DRAIN_IDLE;
  logic [511:0] drain_old_now = '0;
  bit drain_legit_now = 0;

  typedef struct {
    longint due;
    logic [9:0] entry;
    bit legit;
  } completion_t;
  completion_t completion_queue[$];
  completion_t parked_completions[$];
  bit completion_active = 0;
  bit completion_legit_now = 0;

  logic [511:0] dram[logic [15:0]];
  int dram_writes = 0;

  function automatic logic [511:0] dram_initial(logic [15:0] tag);
    logic [511:0] line;
    for (int i = 0; i < 16; i++) line[32 * i +: 32] = (32'(tag) * 32'h9e3779b1) ^ (32'(i) * 32'h85ebca77) ^ 32'h5bd1e995;
    return line;
  endfunction

  // Read with an if: both arms of ?: are evaluated here, and a read of a missing key adds it
  function automatic logic [511:0] dram_read(logic [15:0] tag);
    if (dram.exists(tag)) return dram[tag];
    return dram_initial(tag);
  endfunction

  // Scoreboard

  function automatic void enter_offline();
    model.reset();
    responses.delete();
    response_beat1_due = 0;
    drain_beat1_due = 0;
    ingest_beat1_due = 0;
    done_accept_cycles.delete();
    recent_notices.delete();
    line_beat0_cycles.delete();
    lines_accepted = 0;
    offline_samples = 0;
    stg_waiting = 0;
    done_waiting = 0;
    ready_low_run = 0;
    notice_wait = 0;
    done_wait = 0;
    last_credit_cycle = -1;
    credit_run_expected = 0;
    phase = OFFLINE;
  endfunction

  // Called at every rising clk edge before the partners move
  task automatic observe();
    wr_fire = lnk_wr_valid && lnk_wr_ready;
    drn_fire = mc_drn_valid && mc_drn_ready;
    cmp_fire = mc_cmp_valid && mc_cmp_ready;
    done_fire = lnk_done_valid && lnk_done_ready;
    stg_fire = mc_stg_valid && mc_stg_ready;

    if (!lnk_online && lnk_crd_valid && cycle > 16) fail("lnk_crd_valid high while lnk_online is low");

    case (phase)
      RESETTING: begin
        if (reset_line_between_beats && !wr_fire && lnk_wr_valid && lnk_wr_last) reset_between_beats_hits++;
        reset_line_between_beats = wr_fire && !lnk_wr_last;

        // At power-up every register starts unknown until rst_n has been low for 16 cycles
        if (cycle - reset_fall_cycle <= reset_unjudged) begin
        end else if (!lnk_online && !mc_online) begin
          enter_offline();
          if (lnk_wr_ready || mc_drn_ready || mc_cmp_ready) begin
            fail($sformatf("readies %0d %0d %0d did not fall with the online outputs", lnk_wr_ready, mc_drn_ready, mc_cmp_ready));
          end
        end else if (cycle - reset_fall_cycle >= reset_latency) begin
          fail($sformatf("lnk_online %0d mc_online %0d still high %0d cycles after rst_n fell", lnk_online, mc_online,
                         cycle - reset_fall_cycle));
          enter_offline();
        end
      end
      OFFLINE: begin
        if (lnk_online || mc_online) begin
          if (!(lnk_online && mc_online && lnk_wr_ready && mc_drn_ready && mc_cmp_ready)) begin
            fail($sformatf("online outputs and readies did not rise together: lnk_online %0d mc_online %0d lnk_wr_ready %0d mc_drn_ready %0d mc_cmp_ready %0d",
                           lnk_online, mc_online, lnk_wr_ready, mc_drn_ready, mc_cmp_ready));
          end
          if (offline_samples < 16) fail($sformatf("core out of reset after %0d cycles, not at least 16", offline_samples));
          if (!rst_n) fail("online outputs rose while rst_n is low");
          phase = ONLINE;
          online_seen = 1;
          online_rise_cycle = cycle;
          reset_latency = 4;
          reset_unjudged = 0;
          first_line_taken = link_first_offer && wr_fire;
          first_drain_taken = controller_first_offer && drn_fire;
          first_completion_taken = controller_first_offer && cmp_fire;
        end else begin
          // Valids may lag the online outputs by two cycles
          if (offline_samples >= 1 && (mc_rsp_valid || mc_stg_valid || lnk_done_valid)) begin
            fail($sformatf("mc_rsp_valid %0d mc_stg_valid %0d lnk_done_valid %0d in offline cycle %0d",
                           mc_rsp_valid, mc_stg_valid, lnk_done_valid, offline_samples + 2));
          end
          offline_samples++;
          if (lnk_wr_ready || mc_drn_ready || mc_cmp_ready) fail("a ready is high while the core is offline");
        end
      end
      default: ;
    endcase

    if (phase == ONLINE) begin
      if (!lnk_online || !mc_online) fail($sformatf("lnk_online %0d mc_online %0d fell without a core reset", lnk_online, mc_online));
      observe_notices();
      observe_dones();
      observe_acks();
      observe_completions();
      observe_drains();
      observe_ingest();
      observe_credits();
      observe_responses();
      observe_progress();
    end
  endtask

  task automatic observe_notices();
    if (stg_waiting && !(mc_stg_valid && {mc_stg_entry, mc_stg_tag, mc_stg_full, mc_stg_err} == stg_waiting_value)) begin
      fail("staged notice changed or withdrawn before it was taken");
    end
    if (stg_fire) begin
      string problem;
      longint beat0_cycle;
      beat0_cycle = (model.lines.size() > 0) ? model.lines[0].cycle : -1;
      problem = model.staged(mc_stg_entry, mc_stg_tag, mc_stg_full, mc_stg_err);
      if (problem != "") fail({"staged notice: ", problem});
      recent_notices.push_back(cycle);
      count_same_bank(int'(mc_stg_entry[9:8]), beat0_cycle);
      controller_notice(mc_stg_entry, mc_stg_tag, mc_stg_full, mc_stg_err);
    end
    stg_waiting = mc_stg_valid && !mc_stg_ready;
    stg_waiting_value = {mc_stg_entry, mc_stg_tag, mc_stg_full, mc_stg_err};
    while (recent_notices.size() > 0 && cycle - recent_notices[0] > 3) void'(recent_notices.pop_front());
  endtask

  task automatic observe_dones();
    if (done_waiting && !(lnk_done_valid && {lnk_done_tag, lnk_done_entry, lnk_done_err} == done_waiting_value)) begin
      fail("done response changed or withdrawn before it was taken");
    end
    if (done_fire) begin
      string problem;
      problem = model.done_taken(lnk_done_entry, lnk_done_tag, lnk_done_err);
      if (problem != "") fail(problem);
      if (done_accept_cycles.size() > 0) void'(done_accept_cycles.pop_front());
      link_done_taken(lnk_done_entry, lnk_done_tag);
    end
    done_waiting = lnk_done_valid && !lnk_done_ready;
    done_waiting_value = {lnk_done_tag, lnk_done_entry, lnk_done_err};
    if (model.dones.size() > dones_max_pending) dones_max_pending = model.dones.size();
  endtask

  task automatic observe_acks();
    if (lnk_ack_valid) begin
      bit freed;
      freed = model.acknowledge(lnk_ack_entry, cycle);
      if (freed != ack_presented_legit) begin
        fail($sformatf("acknowledge of entry %03h %s by the model, but the link sent it as %s", lnk_ack_entry,
                       freed ? "frees it" : "is an error", ack_presented_legit ? "legal" : "an error case"));
      end
    end
  endtask

  task automatic observe_completions();
    if (cmp_fire) begin
      bit accepted;
      accepted = model.completion(mc_cmp_entry);
      if (accepted) done_accept_cycles.push_back(cycle);
      if (accepted != completion_legit_now) begin
        fail($sformatf("completion of entry %03h %s by the model, but the controller sent it as %s", mc_cmp_entry,
                       accepted ? "accepted" : "dropped", completion_legit_now ? "legal" : "an error case"));
      end
    end
  endtask

  task automatic observe_drains();
    if (drain_beat1_due) begin
      drain_beat1_due = 0;
      if (!(drn_fire && mc_drn_last)) begin
        fail($sformatf("drain beat 1 of entry %03h not taken in the cycle after beat 0 (mc_drn_ready %0d)", drain_entry0, mc_drn_ready));
      end else begin
        response_t expected;
        expected.entry = drain_entry0;
        expected.cycle = drain_cycle0;
        expected.legit = drain_legit0;
        if (drain_served0) begin
          model.drain_response(drain_entry0, {mc_drn_old, drain_old0}, expected.beat0, expected.beat1);
          expected.err = model.mismatch[drain_entry0];
        end else begin
          expected.beat0 = '0;
          expected.beat1 = '0;
          expected.err = 1'b1;
        end
        responses.push_back(expected);
      end
    end else if (drn_fire) begin
      if (mc_drn_last) fail("testbench: drain beat 1 without beat 0");
      drain_served0 = model.drain(mc_drn_entry);
      if (drain_served0 != drain_legit_now) begin
        fail($sformatf("drain of entry %03h %s by the model, but the controller sent it as %s", mc_drn_entry,
                       drain_served0 ? "served" : "an error", drain_legit_now ? "legal" : "an error case"));
      end
      drain_beat1_due = 1;
      drain_entry0 = mc_drn_entry;
      drain_legit0 = drain_legit_now;
      drain_old0 = mc_drn_old;
      drain_cycle0 = cycle;
      drains_seen++;
      last_drain_cycle = cycle;
      drain_bank_history[cycle % 16] = int'(mc_drn_entry[9:8]);
      drain_cycle_history[cycle % 16] = cycle;
    end
  endtask

  task automatic observe_ingest();
    // Whatever is taken in the cycle after beat 0 is its beat 1. An empty slot closes the line with
    // no mask bits in its upper half and the tag of beat 0
    if (ingest_beat1_due) begin
      ingest_beat1_due = 0;
      if (!lnk_wr_ready) fail($sformatf("lnk_wr_ready low in the cycle after beat 0 (lnk_wr_valid %0d)", lnk_wr_valid));
      if (wr_fire) begin
        model.line_accepted({lnk_wr_data, ingest_data0}, {lnk_wr_mask, ingest_mask0}, ingest_tag0, lnk_wr_tag, ingest_cycle0);
      end else begin
        model.line_accepted({256'd0, ingest_data0}, {32'd0, ingest_mask0}, ingest_tag0, ingest_tag0, ingest_cycle0);
        empty_slots++;
      end
      lines_accepted++;
      line_beat0_cycles.push_back(ingest_cycle0);
    end else if (wr_fire && lnk_wr_last) begin
      // A beat 1 where a beat 0 is expected is taken and discarded
      if (link_state != LINK_STRAY) fail("testbench: beat 1 without beat 0");
      stray_beats++;
    end else if (wr_fire) begin
      ingest_beat1_due = 1;
      ingest_data0 = lnk_wr_data;
      ingest_mask0 = lnk_wr_mask;
      ingest_tag0 = lnk_wr_tag;
      model.beat0_accepted();
      ingest_cycle0 = cycle;
    end
    if (cycle >= window_start && cycle < window_end) begin
      if (wr_fire) window_ingest_beats++;
      if (mc_rsp_valid) window_drain_beats++;
    end
    if (cycle == window_start) window_start_ns = $realtime;
    if (cycle == window_end) window_end_ns = $realtime;

    // lnk_wr_ready may be low for one cycle without a reason the ports can show, never for two
    if (!lnk_wr_ready && cycle > online_rise_cycle) begin
      int unbound;
      unbound = model.lines.size() + int'(ingest_beat1_due);
      if (unbound + recent_notices.size() <= 14 && $countones(model.certain_free) - unbound >= 1) ready_low_run++;
      else ready_low_run = 0;
      if (ready_low_run >= 2) begin
        fail($sformatf("lnk_wr_ready low for %0d cycles with %0d entries free and %0d notices owed", ready_low_run,
                       $countones(model.certain_free), unbound));
        ready_low_run = 0;
      end
    end else begin
      ready_low_run = 0;
    end
  endtask

  task automatic observe_credits();
    if (lnk_crd_valid) begin
      string problem;
      problem = model.credit();
      if (problem != "") fail(problem);
      if (last_credit_cycle >= 0) begin
        int gap;
        gap = int'(cycle - last_credit_cycle);
        if (throttle_check && gap < throttle_gap) fail($sformatf("credits %0d cycles apart while over temperature, THROTTLE allows %0d", gap, throttle_gap));
        if (throttle_check && gap < credit_min_gap) credit_min_gap = gap;
      end
      last_credit_cycle = cycle;
      if (model.credits == TOTAL) credits_home_cycle = cycle;
    end

    // The first credits after a reset come one a cycle
    if (model.credits > 0 && model.credits < TOTAL && !lnk_crd_valid && !throttle_possible) begin
      fail($sformatf("credit return paused after %0d of %0d credits", model.credits, TOTAL));
    end
    if (model.credits == 0 && cycle - online_rise_cycle > 8) fail("no credit returned within 8 cycles of lnk_online rising");
  endtask

  task automatic observe_responses();
    // The response stages hold zero fields in every cycle without a coded beat
    if (!mc_rsp_valid && (mc_rsp_entry !== 10'd0 || mc_rsp_data !== 288'd0)) begin
      fail($sformatf("mc_rsp_entry %03h and mc_rsp_data not zero without a coded beat, %s", mc_rsp_entry,
                     first_difference(mc_rsp_data, '0)));
    end
    if (mc_rsp_valid) begin
      if (responses.size() == 0) begin
        fail($sformatf("coded beat for entry %03h with no drain outstanding", mc_rsp_entry));
      end else if (!response_beat1_due) begin
        response_t head;
        int latency;
        string problem;
        head = responses[0];
        latency = int'(cycle - head.cycle);
        if (latency != 8 && latency != 9) fail($sformatf("coded beat 0 of entry %03h came %0d cycles after its drain, not 8 or 9", head.entry, latency));
        if (latency > drain_latency_max) drain_latency_max = latency;
        if (latency < 16) drain_latency_count[latency]++;
        problem = first_difference(mc_rsp_data, head.beat0);
        if (mc_rsp_last || mc_rsp_entry !== head.entry || mc_rsp_err !== head.err || problem != "") begin
          fail($sformatf("coded beat 0 entry %03h last %0d err %0d, expected entry %03h last 0 err %0d %s", mc_rsp_entry, mc_rsp_last,
                         mc_rsp_err, head.entry, head.err, problem));
        end
        response_beat1_due = 1;
        response_err0 = mc_rsp_err;
        response_data0 = mc_rsp_data;
      end else begin
        response_t head;
        string problem;
        head = responses.pop_front();
        response_beat1_due = 0;
        problem = first_difference(mc_rsp_data, head.beat1);
        if (!mc_rsp_last || mc_rsp_entry !== head.entry || mc_rsp_err !== head.err || problem != "") begin
          fail($sformatf("coded beat 1 entry %03h last %0d err %0d, expected entry %03h last 1 err %0d %s", mc_rsp_entry, mc_rsp_last,
                         mc_rsp_err, head.entry, head.err, problem));
        end
        controller_response(head, response_err0 || mc_rsp_err, {decode_beat(mc_rsp_data), decode_beat(response_data0)});
      end
    end else if (response_beat1_due) begin
      response_t head;
      head = responses.pop_front();
      response_beat1_due = 0;
      fail($sformatf("coded beat 1 of entry %03h missing in the cycle after beat 0", head.entry));
    end else if (responses.size() > 0 && cycle - responses[0].cycle > 9) begin
      response_t head;
      head = responses.pop_front();
      fail($sformatf("no coded beat for the drain of entry %03h 9 cycles after it", head.entry));
    end
  endtask

  task automatic observe_progress();
    longint oldest;
    if (model.lines.size() > 0 && mc_stg_ready && !mc_stg_valid) notice_wait++;
    else notice_wait = 0;
    if (notice_wait > 40) begin
      fail("no staged notice for 40 cycles with a line staged and mc_stg_ready high");
      notice_wait = 0;
    end
    if (model.dones.size() > 0 && lnk_done_ready && !lnk_done_valid) done_wait++;
    else done_wait = 0;
    if (done_wait > 60) begin
      fail($sformatf("no done response for 60 cycles with completion of entry %03h accepted", model.dones[0].entry));
      done_wait = 0;
    end
    // Credits for acknowledges may queue behind the first 1,024 and behind each other
    oldest = model.oldest_owed_cycle();
    if (oldest >= 0 && oldest < credits_home_cycle) oldest = credits_home_cycle;
    if (oldest >= 0 && oldest < last_credit_cycle) oldest = last_credit_cycle;
    if (oldest >= 0 && !throttle_possible && cycle - oldest > 100) begin
      fail($sformatf("no credit for 100 cycles with %0d owed, the oldest for entry %03h", model.owed.size(), model.owed[0].entry));
      void'(model.owed.pop_front());
      model.credits++;
    end
    if (lnk_wr_valid && !lnk_wr_ready) link_valid_wait++;
    else link_valid_wait = 0;
    if (link_valid_wait > link_wait_limit) begin
      fail($sformatf("beat 0 waited %0d cycles at lnk_wr_ready", link_valid_wait));
      link_valid_wait = 0;
    end
    if (mc_drn_valid && !mc_drn_ready) drain_valid_wait++;
    else drain_valid_wait = 0;
    if (drain_valid_wait > 50) begin
      fail("drain beat 0 waited 50 cycles at mc_drn_ready");
      drain_valid_wait = 0;
    end
    if (mc_cmp_valid && !mc_cmp_ready) completion_valid_wait++;
    else completion_valid_wait = 0;
    if (completion_valid_wait > 3000) begin
      fail("completion waited 3000 cycles at mc_cmp_ready");
      completion_valid_wait = 0;
    end
  endtask

  // Drains and lines that meet in one bank, for the workload report
  function automatic void count_same_bank(int bank, longint beat0_cycle);
    if (beat0_cycle < 0) return;
    for (longint c = beat0_cycle - 1; c <= beat0_cycle + 2; c++) begin
      if (c >= 0 && drain_cycle_history[c % 16] == c && drain_bank_history[c % 16] == bank) begin
        same_bank_overlaps++;
        return;
      end
    end
  endfunction

  // Link partner

  function automatic logic [15:0] free_tag();
    int start;
    start = random_range(0, tag_pool - 1);
    for (int i = 0; i < tag_pool; i++) begin
      int candidate = tag_base + (start + i) % tag_pool;
      if (!tag_busy[candidate]) return 16'(candidate);
    end
    return 16'hffff;
  endfunction

  function automatic logic [63:0] random_mask();
    int kind;
    kind = random_range(0, 99);
    if (kind < full_percent) return '1;
    if (kind < full_percent + sparse_percent) return {random32() & random32() & random32(), random32() & random32() & random32()};
    case (random_range(0, 5))
      0: return '0;
      1: return {32'd0, 32'hffffffff};
      2: return {32'hffffffff, 32'd0};
      3: return ~(64'd1 << random_range(0, 63));
      default: return {random32(), random32()};
    endcase
  endfunction

  function automatic void make_line(logic [63:0] mask, logic [15:0] tag0, logic [15:0] tag1);
    for (int i = 0; i < 16; i++) link_data[32 * i +: 32] = random32();
    link_mask = mask;
    link_tag0 = tag0;
    link_tag1 = tag1;
    tag_busy[tag1] = 1;
  endfunction

  task automatic present_beat0();
    lnk_wr_valid <= 1'b1;
    lnk_wr_last <= 1'b0;
    lnk_wr_data <= link_data[255:0];
    lnk_wr_mask <= link_mask[31:0];
    lnk_wr_tag <= link_tag0;
    link_state = LINK_BEAT0;
  endtask

  function automatic void clear_tags();
    for (int t = 0; t < 65536; t++) tag_busy[t] = 0;
  endfunction

  function automatic void link_done_taken(logic [9:0] entry, logic [15:0] tag);
    ack_t ack;
    int position;
    ack.due = cycle + random_range(ack_delay_min, ack_delay_max);
    if (ack_hold_cycles > 0 && tag_beat0_cycle[tag] + ack_hold_cycles > ack.due) ack.due = tag_beat0_cycle[tag] + ack_hold_cycles;
    ack.entry = entry;
    ack.tag = tag;
    ack.legit = 1;
    if (ack_park) begin
      parked_acks.push_back(ack);
      return;
    end
    position = ack_queue.size();
    while (position > 0 && ack_queue[position - 1].due > ack.due) position--;
    ack_queue.insert(position, ack);
  endfunction

  // Data inputs while the valid is low
  task automatic link_noise();
    logic [31:0] bits;
    if (!input_noise) return;
    bits = noise32();
    lnk_wr_last <= bits[0];
    lnk_wr_tag <= bits[31:16];
    lnk_wr_mask <= noise32();
    lnk_wr_data <= noise256();
  endtask

  task automatic drive_link();
    // Offline: the link withdraws its beat and drops its credits, its part-sent line, its done responses and acknowledges
    if (!lnk_online) begin
      if (link_credits != 0 || link_state != LINK_IDLE || ack_queue.size() > 0 || parked_acks.size() > 0) begin
        if (ack_queue.size() + parked_acks.size() > outstanding_acks_at_reset) outstanding_acks_at_reset = ack_queue.size() + parked_acks.size();
        link_credits = 0;
        link_state = LINK_IDLE;
        ack_queue.delete();
        parked_acks.delete();
        clear_tags();
      end
      lnk_wr_valid <= 1'b0;
      lnk_ack_valid <= 1'b0;
      lnk_done_ready <= 1'b0;
      link_noise();
      return;
    end

    if (lnk_crd_valid) link_credits++;

    // Ingest
    case (link_state)
      LINK_BEAT0: begin
        if (wr_fire) begin
          link_credits--;
          tag_beat0_cycle[link_tag1] = cycle;
          if (beat1_gap_percent > 0 && link_tag0 == link_tag1 && chance(beat1_gap_percent)) begin
            // Against the rule, the beat 1 slot is left empty, and beat 1 may come later as a stray
            lnk_wr_valid <= 1'b0;
            stray_wait = random_range(0, 5);
            stray_send = chance(stray_percent);
            link_state = LINK_STRAY_WAIT;
          end else begin
            lnk_wr_last <= 1'b1;
            lnk_wr_data <= link_data[511:256];
            lnk_wr_mask <= link_mask[63:32];
            lnk_wr_tag <= link_tag1;
            link_state = LINK_BEAT1;
          end
        end
      end
      LINK_BEAT1, LINK_STRAY: begin
        if (wr_fire) begin
          lnk_wr_valid <= 1'b0;
          link_state = LINK_IDLE;
        end
      end
      LINK_STRAY_WAIT: begin
        if (stray_wait > 0) begin
          stray_wait--;
        end else if (!stray_send) begin
          link_state = LINK_IDLE;
        end else begin
          lnk_wr_valid <= 1'b1;
          lnk_wr_last <= 1'b1;
          lnk_wr_data <= link_data[511:256];
          lnk_wr_mask <= link_mask[63:32];
          lnk_wr_tag <= link_tag1;
          link_state = LINK_STRAY;
        end
      end
      default: ;
    endcase
    if (link_state == LINK_IDLE) begin
      if (directed_lines.size() > 0 && directed_lines[0].at <= cycle + 1) begin
        directed_line_t line;
        line = directed_lines.pop_front();
        make_line(line.mask, line.tag0, line.tag1);
        lines_started++;
        present_beat0();
      end else if (link_enable && link_credits > 0 && (link_line_limit < 0 || lines_started < link_line_limit) && chance(link_rate)) begin
        logic [15:0] tag1;
        tag1 = free_tag();
        if (tag1 != 16'hffff) begin
          logic [15:0] tag0;
          tag0 = chance(mismatch_percent) ? tag1 ^ 16'(random_range(1, 65535)) : tag1;
          make_line(random_mask(), tag0, tag1);
          lines_started++;
          present_beat0();
        end
      end
    end
    if (link_state == LINK_IDLE || link_state == LINK_STRAY_WAIT) link_noise();

    // Done responses
    if (done_force_low) begin
      lnk_done_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      lnk_done_ready <= 1'b0;
    end else if (chance(done_stall_percent)) begin
      stall_left = (bubbles ? random_range(1, done_stall_burst) : done_stall_burst) - 1;
      lnk_done_ready <= 1'b0;
    end else begin
      lnk_done_ready <= 1'b1;
    end

    // Acknowledges, one a cycle
    if (ack_queue.size() > 0 && ack_queue[0].due <= cycle + 1) begin
      ack_t ack;
      ack = ack_queue.pop_front();
      lnk_ack_valid <= 1'b1;
      lnk_ack_entry <= ack.entry;
      ack_presented_legit = ack.legit;
      if (ack.legit) tag_busy[ack.tag] = 0;
    end else begin
      lnk_ack_valid <= 1'b0;
      lnk_ack_entry <= 10'(random32());
    end
  endtask

  // Memory controller partner

  function automatic void controller_notice(logic [9:0] entry, logic [15:0] tag, logic full, logic err);
    staged_t staged;
    staged.entry = entry;
    staged.tag = tag;
    staged.full = full;
    staged.err = err;
    staged_list.push_back(staged);
    entry_tag[entry] = tag;
    entry_full[entry] = full;
    drains_out[entry] = 0;
    replays[entry] = 0;
  endfunction

  function automatic void schedule_completion(logic [9:0] entry, longint due, bit legit);
    completion_t completion;
    int position;
    completion.due = due;
    completion.entry = entry;
    completion.legit = legit;
    position = completion_queue.size();
    while (position > 0 && completion_queue[position - 1].due > due) position--;
    completion_queue.insert(position, completion);
  endfunction

  function automatic void controller_response(response_t response, logic err, logic [511:0] line);
    if (!response.legit) return;
    drains_out[response.entry]--;

    // The DRAM model takes only beats without mc_rsp_err
    if (!err) begin
      dram[entry_tag[response.entry]] = line;
      dram_writes++;
    end
    if (drains_out[response.entry] == 0) begin
      if (replays[response.entry] < 2 && chance(replay_percent)) begin
        drain_request_t replay;
        replay.at = 0;
        replay.entry = response.entry;
        replay.old = entry_old[response.entry];
        replay.legit = 1;
        drain_queue.push_back(replay);
        replays[response.entry]++;
        drains_out[response.entry]++;
      end else if (auto_complete) begin
        schedule_completion(response.entry, cycle + random_range(dram_delay_min, dram_delay_max), 1);
      end else begin
        completion_t parked;
        parked.due = 0;
        parked.entry = response.entry;
        parked.legit = 1;
        parked_completions.push_back(parked);
      end
    end
  endfunction

  function automatic int choose_staged();
    int candidates[$];
    if (staged_list.size() == 0) return -1;
    foreach (staged_list[i]) begin
      if (drain_bank_mask[staged_list[i].entry[9:8]]) begin
        if (drain_policy == POLICY_FIFO) return i;
        candidates.push_back(i);
        if (candidates.size() >= 16) break;
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  task automatic present_drain(logic [9:0] entry, logic [511:0] old, bit legit);
    mc_drn_valid <= 1'b1;
    mc_drn_last <= 1'b0;
    mc_drn_entry <= entry;
    mc_drn_old <= old[255:0];
    drain_old_now = old;
    drain_legit_now = legit;
    drain_state = DRAIN_BEAT0;
  endtask

  // Beat 1 of a drain needs no entry, and nothing is held while the valid is low
  task automatic controller_noise();
    logic [31:0] bits;
    if (!input_noise) return;
    bits = noise32();
    if (drain_state == DRAIN_IDLE) begin
      mc_drn_last <= bits[0];
      mc_drn_entry <= bits[10:1];
      mc_drn_old <= noise256();
    end
    if (!completion_active) mc_cmp_entry <= bits[20:11];
  endtask

  task automatic drive_controller();
    // Offline: the controller withdraws its offers and drops what it knows of the entries
    if (!mc_online) begin
      staged_list.delete();
      drain_queue.delete();
      completion_queue.delete();
      parked_completions.delete();
      drain_state = DRAIN_IDLE;
      completion_active = 0;
      backlog_reached = 0;
      mc_drn_valid <= 1'b0;
      mc_cmp_valid <= 1'b0;
      mc_stg_ready <= 1'b0;
      controller_noise();
      return;
    end

    mc_stg_ready <= !stg_force_low && chance(stg_ready_percent);

    // Drains
    case (drain_state)
      DRAIN_BEAT0: begin
        if (drn_fire) begin
          mc_drn_last <= 1'b1;
          mc_drn_old <= drain_old_now[511:256];
          if (input_noise) mc_drn_entry <= 10'(noise32());
          drain_state = DRAIN_BEAT1;
        end
      end
      DRAIN_BEAT1: begin
        if (drn_fire) begin
          mc_drn_valid <= 1'b0;
          drain_state = DRAIN_IDLE;
        end
      end
      default: ;
    endcase
    if (drain_state == DRAIN_IDLE) begin
      if (staged_list.size() >= drain_min_backlog) backlog_reached = 1;
      if (drain_queue.size() > 0 && drain_queue[0].at <= cycle + 1) begin
        drain_request_t request;
        request = drain_queue.pop_front();
        present_drain(request.entry, request.old, request.legit);
      end else if (drain_enable && backlog_reached && (drain_limit < 0 || drains_started < drain_limit) && chance(drain_percent)) begin
        int chosen;
        chosen = choose_staged();
        if (chosen >= 0) begin
          staged_t staged;
          logic [511:0] old;
          staged = staged_list[chosen];
          staged_list.delete(chosen);
          if (staged.full) begin
            for (int i = 0; i < 16; i++) old[32 * i +: 32] = random32();
          end else begin
            old = dram_read(staged.tag);
          end
          entry_old[staged.entry] = old;
          drains_out[staged.entry]++;
          drains_started++;
          present_drain(staged.entry, old, 1);
          if (chance(replay_back_to_back_percent)) begin
            drain_request_t replay;
            replay.at = 0;
            replay.entry = staged.entry;
            replay.old = old;
            replay.legit = 1;
            drain_queue.push_front(replay);
            drains_out[staged.entry]++;
            replays[staged.entry]++;
          end
        end
      end
    end

    // Completions
    if (completion_active && cmp_fire) begin
      completion_active = 0;
      mc_cmp_valid <= 1'b0;
    end
    if (!completion_active && completion_queue.size() > 0 && completion_queue[0].due <= cycle + 1 &&
        !(completion_bubble_percent > 0 && chance(completion_bubble_percent))) begin
      completion_t completion;
      completion = completion_queue.pop_front();
      mc_cmp_valid <= 1'b1;
      mc_cmp_entry <= completion.entry;
      completion_legit_now = completion.legit;
      completion_active = 1;
    end

    controller_noise();
  endtask

  // Transfers offered in the first cycle of the readies: raised as soon as the online outputs rise,
  // so that the partners never offer while offline
  always @(posedge lnk_online) begin
    if (link_first_offer) begin
      #(0.1 * period_ns);
      make_line(random_mask(), 16'h7000 + 16'(lines_started), 16'h7000 + 16'(lines_started));
      lines_started++;
      lnk_wr_valid = 1'b1;
      lnk_wr_last = 1'b0;
      lnk_wr_data = link_data[255:0];
      lnk_wr_mask = link_mask[31:0];
      lnk_wr_tag = link_tag0;
      link_state = LINK_BEAT0;
    end
  end

  always @(posedge mc_online) begin
    if (controller_first_offer) begin
      #(0.1 * period_ns);
      drain_old_now = {16{random32()}};
      drain_legit_now = 0;
      drain_state = DRAIN_BEAT0;
      mc_drn_valid = 1'b1;
      mc_drn_last = 1'b0;
      mc_drn_entry = first_drain_entry;
      mc_drn_old = drain_old_now[255:0];
      completion_legit_now = 0;
      completion_active = 1;
      mc_cmp_valid = 1'b1;
      mc_cmp_entry = first_completion_entry;
    end
  end

  // Sensor readings stamped with the cycle
  bit sensor_timestamps = 0;
  always @(negedge clk) begin
    if (sensor_timestamps) begin
      temp_code = 32'(cycle[19:8]);
      droop_count = 32'(cycle[7:0]);
    end
  end

  // Every rising edge: check, then move the partners
  bit shifting = 0;
  always @(posedge clk) begin
    cycle++;
    if (!shifting) begin
      observe();
      drive_link();
      drive_controller();
    end
  end

  // Register master on reg_clk

  // A reset of the master with the port ends the access that it has started. Counting the resets, rather than
  // holding a flag, lets a new access start while the cut one still waits for its next edge.
  int reg_master_resets = 0;
  bit reg_busy = 0;
  logic reg_ack_at_edge = 1'b0;
  logic [32:0] reg_answer_at_edge = '0;

  // A master at_edge takes reg_ack, reg_rdata and reg_err as sampled at the reg_clk edge, as a flop would,
  // rather than 1 ns after it, so it sees an acknowledge that the port put out at the edge where it raised
  // reg_req
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit err, output bit done, input bit at_edge = 0);
    int waited;
    int resets;
    data = '0;
    err = 1'b0;
    done = 0;
    waited = 0;
    resets = reg_master_resets;
    // Register port inputs change, and outputs are read, 1 ns after each reg_clk edge, clear of the edge
    @(posedge reg_clk);
    #1;
    if (reg_master_resets != resets) return;
    reg_busy = 1;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= value;
    forever begin
      @(posedge reg_clk);
      #1;
      if (reg_master_resets != resets) return;
      if (at_edge ? reg_ack_at_edge : reg_ack) break;
      waited++;
      if (waited > 64) begin
        fail($sformatf("no reg_ack in 64 reg_clk cycles for %s of register %02h", write ? "write" : "read", address));
        reg_req <= 1'b0;
        reg_busy = 0;
        return;
      end
    end
    {data, err} = at_edge ? reg_answer_at_edge : {reg_rdata, reg_err};
    done = 1;
    reg_req <= 1'b0;
    @(posedge reg_clk);
    #1;
    if (reg_master_resets == resets) begin
      reg_busy = 0;
      if (at_edge ? reg_ack_at_edge : reg_ack) fail("reg_ack high for more than one reg_clk cycle");
    end
    if (write && !err) model.register_write(address, value);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data, output bit err);
    bit done;
    reg_access(0, address, '0, data, err, done);
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit err;
    bit done;
    reg_access(1, address, value, data, err, done);
    if (done && err) fail($sformatf("write of register %02h ended with reg_err", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit err;
    reg_read(address, data, err);
    if (err || data !== expected) fail($sformatf("%s: register %02h read %08h err %0d, expected %08h", what, address, data, err, expected));
  endtask

  // Register port reset. The master is reset with it and drops its request, unless it holds the request
  // through the pulse.
  task automatic reg_reset_fall(bit master_too);
    reg_rst_n = 1'b0;
    if (master_too) begin
      reg_master_resets++;
      reg_req = 1'b0;
      reg_busy = 0;
    end
  endtask

  task automatic reg_reset_pulse(real width_ns, bit master_too = 1);
    reg_reset_fall(master_too);
    #(width_ns);
    reg_rst_n = 1'b1;
  endtask

  // The port is in reset from the first reg_clk edge after reg_rst_n falls to the 10th edge after it rises
  // (two synchronizer edges and the 8-cycle stretch), and reg_ack put out at those edges must be low. The
  // reset may clear reg_rdata and reg_err at the edges before reg_rst_n has risen. A fall also withdraws a
  // reg_ack put out just before it, so the withdrawn answer may first be seen at the edge after the fall.
  // Outputs seen at an edge were put out at the edge before, so each edge's state is kept for the next one.
  localparam int REG_RESET_EDGES_AFTER_RISE = 10;
  bit reg_reset_fell = 0;
  int reg_edges_since_rise = 0;
  bit reg_edge_in_reset = 1;
  bit reg_edge_clears = 1;
  bit reg_edge_busy = 0;
  logic [32:0] reg_answer_held = '0;

  always @(negedge reg_rst_n) reg_reset_fell = 1;

  // reg_ack answers a request, and reg_rdata and reg_err hold between acknowledges
  always @(posedge reg_clk) begin
    reg_ack_at_edge = reg_ack;
    reg_answer_at_edge = {reg_rdata, reg_err};
    if (reg_ack && $realtime > 100.0) begin
      if (reg_edge_in_reset) fail("reg_ack high during a register port reset");
      if (!reg_edge_busy) fail("reg_ack without a request");
    end
    if (reg_ack || reg_edge_clears || reg_reset_fell) begin
      reg_answer_held = {reg_rdata, reg_err};
    end else if ({reg_rdata, reg_err} !== reg_answer_held) begin
      fail($sformatf("reg_rdata %08h reg_err %0d changed without reg_ack, from %08h %0d", reg_rdata, reg_err,
                     reg_answer_held[32:1], reg_answer_held[0]));
      reg_answer_held = {reg_rdata, reg_err};
    end

    reg_edge_clears = !reg_rst_n || reg_reset_fell;
    if (!reg_rst_n) reg_edges_since_rise = 0;
    else if (reg_reset_fell) reg_edges_since_rise = 1;
    else if (reg_edges_since_rise <= REG_RESET_EDGES_AFTER_RISE) reg_edges_since_rise++;
    reg_reset_fell = 0;
    reg_edge_in_reset = reg_edges_since_rise <= REG_RESET_EDGES_AFTER_RISE;
    reg_edge_busy = reg_busy;
  end

  // Counters and STATUS, read when nothing is in flight
  task automatic check_counters(input string what);
    reg_expect(REG_DRAIN_ERRORS, model.register_value(REG_DRAIN_ERRORS), {what, ", DRAIN_ERRORS"});
    reg_expect(REG_COMPLETION_ERRORS, model.register_value(REG_COMPLETION_ERRORS), {what, ", COMPLETION_ERRORS"});
    reg_expect(REG_ACK_ERRORS, model.register_value(REG_ACK_ERRORS), {what, ", ACK_ERRORS"});
    reg_expect(REG_TAG_ERRORS, model.register_value(REG_TAG_ERRORS), {what, ", TAG_ERRORS"});
    reg_expect(REG_STATUS, {15'd0, 1'b1, 5'd0, 11'(model.free_count())}, {what, ", STATUS"});
  endtask

  // Common test steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_online(int limit);
    int waited = 0;
    while (phase != ONLINE) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("core did not come out of reset");
        return;
      end
    end
  endtask

  function automatic bit settled();
    return model.lines.size() == 0 && responses.size() == 0 && !response_beat1_due && drain_state == DRAIN_IDLE &&
           drain_queue.size() == 0 && completion_queue.size() == 0 && !completion_active && ack_queue.size() == 0 &&
           !lnk_ack_valid && (model.dones.size() == 0 || done_force_low) && model.owed_credits() == 0 &&
           link_state == LINK_IDLE && directed_lines.size() == 0 && !ingest_beat1_due && !drain_beat1_due;
  endfunction

  // The first credit return after a reset is not counted against the limit
  task automatic wait_settled(int limit, string what);
    int waited = 0;
    while (!settled()) begin
      @(negedge clk);
      if (model.credits >= TOTAL) waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not settled after %0d cycles (lines %0d responses %0d completions %0d dones %0d acks %0d credits owed %0d)",
                       what, limit, model.lines.size(), responses.size(), completion_queue.size(), model.dones.size(),
                       ack_queue.size(), model.owed_credits()));
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_all_free(int limit, string what);
    int waited = 0;
    while (!(settled() && model.free_count() == TOTAL && staged_list.size() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d entries still in use after %0d cycles", what, TOTAL - model.free_count(), limit));
        return;
      end
    end
    wait_cycles(20);
  endtask

  // Power-up: both resets low for longer than 16 clk and 4 reg_clk cycles
  task automatic start_up();
    while ($realtime < 65.0) @(negedge clk);
    #(0.3 * period_ns);
    reg_rst_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_online(200);
  endtask

  // Core reset falling at a given fraction of the cycle after a rising edge
  task automatic core_reset(real low_ns, real phase_fraction);
    @(posedge clk);
    #(phase_fraction * period_ns);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    phase = RESETTING;
    reset_line_between_beats = 0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  function automatic void directed_drain(logic [9:0] entry, bit legit, longint at);
    drain_request_t request;
    request.at = at;
    request.entry = entry;
    for (int i = 0; i < 16; i++) request.old[32 * i +: 32] = random32();
    if (legit && !entry_full[entry]) request.old = dram_read(entry_tag[entry]);
    request.legit = legit;
    if (legit) begin
      entry_old[entry] = request.old;
      drains_out[entry]++;
      foreach (staged_list[i]) begin
        if (staged_list[i].entry == entry) begin
          staged_list.delete(i);
          break;
        end
      end
    end
    drain_queue.push_back(request);
  endfunction

  function automatic void directed_ack(logic [9:0] entry, bit legit, longint at);
    ack_t ack;
    int position;
    ack.due = at;
    ack.entry = entry;
    ack.tag = '0;
    ack.legit = legit;
    position = ack_queue.size();
    while (position > 0 && ack_queue[position - 1].due > ack.due) position--;
    ack_queue.insert(position, ack);
  endfunction

  function automatic void directed_line(logic [63:0] mask, logic [15:0] tag0, logic [15:0] tag1, longint at);
    directed_line_t line;
    line.at = at;
    line.mask = mask;
    line.tag0 = tag0;
    line.tag1 = tag1;
    directed_lines.push_back(line);
  endfunction

  function automatic void release_acks();
    foreach (parked_acks[i]) begin
      parked_acks[i].due = cycle + 1 + i;
      ack_queue.push_back(parked_acks[i]);
    end
    parked_acks.delete();
  endfunction

  function automatic void release_completions(int spacing = 0);
    foreach (parked_completions[i]) schedule_completion(parked_completions[i].entry, cycle + 1 + spacing * i, 1);
    parked_completions.delete();
  endfunction

  function automatic void random_traffic();
    link_enable = 1;
    link_rate = 60;
    full_percent = 40;
    sparse_percent = 20;
    tag_base = 0;
    tag_pool = 2048;
    done_stall_percent = 10;
    done_stall_burst = 3;
    ack_delay_min = 1;
    ack_delay_max = 60;
    stg_ready_percent = 85;
    drain_enable = 1;
    drain_percent = 70;
    drain_policy = POLICY_RANDOM;
    replay_percent = 15;
    replay_back_to_back_percent = 8;
    dram_delay_min = 5;
    dram_delay_max = 80;

    // Bubbles on every valid and stalls on every ready that the partners own, and now and then
    // an empty beat 1 slot with a stray beat 1 after it
    if (bubbles) begin
      link_rate = 50;
      beat1_gap_percent = 6;
      stray_percent = 50;
      done_stall_percent = 30;
      done_stall_burst = 6;
      ack_delay_max = 40;
      stg_ready_percent = 60;
      drain_percent = 50;
      completion_bubble_percent = 30;
    end
  endfunction

  function automatic void quiet_partners();
    link_enable = 0;
    drain_enable = 0;
  endfunction

  function automatic real gbyte_per_s(longint beats, longint cycles);
    return (32.0 * beats) / (cycles * period_ns);
  endfunction

  // Shift mode at the end of a run, where scan_en must open every clock gate, as the gates' own
  // checks see. Two edges only, and no output is judged from the first, because a scan netlist
  // shifts its registers at them.
  task automatic shift_edges();
    quiet_partners();
    wait_cycles(16);
    shifting = 1;
    scan_en = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
    #(0.25 * period_ns);
  endtask

  // Tests

  // Full-rate ingest and drain at once, each line held 1.8 us from beat 0 to its freeing acknowledge
  task automatic test_workload();
    longint hold;
    real ingest_rate;
    real drain_rate;
    real idle_start_ns;
    // Hold the inputs still between transfers here, because this run's windows give the load and idle power
    input_noise = 0;
    start_up();
    hold = longint'($ceil(1800.0 / period_ns));
    link_enable = 1;
    link_rate = 100;
    full_percent = 75;
    sparse_percent = 10;
    tag_pool = 4096;
    ack_hold_cycles = hold;
    stg_ready_percent = 100;
    drain_enable = 1;
    drain_policy = POLICY_FIFO;
    drain_min_backlog = 4;
    dram_delay_min = 64;
    dram_delay_max = 64;
    window_start = online_rise_cycle + hold + 600;
    window_end = window_start + 4096;
    while (cycle < window_end + 1) @(negedge clk);
    link_enable = 0;
    ingest_rate = gbyte_per_s(window_ingest_beats, window_end - window_start);
    drain_rate = gbyte_per_s(window_drain_beats, window_end - window_start);
    $display("workload: %0d beats taken and %0d coded beats in %0d cycles, each line held %0d cycles, %0d drains met ingest in their bank",
             window_ingest_beats, window_drain_beats, window_end - window_start, hold, same_bank_overlaps);
    if (window_ingest_beats != window_end - window_start) fail($sformatf("ingest below full rate: %0d beats in %0d cycles", window_ingest_beats, window_end - window_start));
    if (window_drain_beats != window_end - window_start) fail($sformatf("drain below full rate: %0d coded beats in %0d cycles", window_drain_beats, window_end - window_start));
    wait_all_free(hold + 4000, "workload");
    check_counters("after the workload");
    wait_cycles(64);
    idle_start_ns = $realtime;
    wait_cycles(2048);
    $display("FIGURE ingest_gbyte_per_s %0.3f", ingest_rate);
    $display("FIGURE drain_gbyte_per_s %0.3f", drain_rate);
    $display("FIGURE load_start_ns %0.1f", window_start_ns);
    $display("FIGURE load_end_ns %0.1f", window_end_ns);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // Drains with nothing else in flight, at both clock phases
  task automatic test_latency();
    logic [9:0] entries[$];
    start_up();
    link_enable = 1;
    link_rate = 30;
    link_line_limit = 96;
    full_percent = 50;
    while (lines_started < 96) @(negedge clk);
    wait_settled(2000, "latency staging");
    foreach (staged_list[i]) entries.push_back(staged_list[i].entry);
    foreach (entries[i]) begin
      wait_cycles(random_range(12, 40));
      directed_drain(entries[i], 1, 0);
      wait_settled(400, "latency drain");
    end
    drain_enable = 1;
    wait_all_free(3000, "latency");
    $display("latency: %0d drains, %0d at 8 cycles and %0d at 9", drains_seen, drain_latency_count[8], drain_latency_count[9]);
    if (drain_latency_count[8] == 0 || drain_latency_count[9] == 0) fail("drains did not meet both clock phases");
    $display("FIGURE drain_latency_cycles %0d", drain_latency_max);
    shift_edges();
  endtask

  // Partial lines with random masks, full lines and replayed drains
  task automatic test_masks();
    start_up();
    random_traffic();
    full_percent = 30;
    sparse_percent = 25;
    tag_pool = 300;
    replay_percent = 25;
    replay_back_to_back_percent = 15;
    link_line_limit = 2500;
    while (lines_started < 2500) @(negedge clk);
    link_enable = 0;
    wait_all_free(6000, "masks");
    $display("masks: %0d lines, %0d drains, %0d DRAM writes", lines_accepted, drains_seen, dram_writes);
    check_counters("after random masks");

    // Every entry filled, then drained twice back to back
    // Mismatches follow a random pattern by index and then its inverse, with the last entry of each bank
    // mismatched in both passes, so a flag overwritten by a later line of the bank shows in one of them
    replay_percent = 0;
    replay_back_to_back_percent = 100;
    for (int index = 0; index < ENTRIES_PER_BANK; index++) mismatch_pattern[index] = chance(50);
    mismatch_pattern[ENTRIES_PER_BANK - 1] = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      drain_enable = 0;
      for (int line = 0; line < TOTAL; line++) begin
        logic [15:0] tag;
        bit mismatched;
        tag = 16'(16'h8000 + pass * TOTAL + line);
        mismatched = mismatch_pattern[line / 4] ^ (pass == 1 && line / 4 != ENTRIES_PER_BANK - 1);
        directed_line(random_mask(), mismatched ? tag ^ 16'(random_range(1, 65535)) : tag, tag, 0);
      end
      wait_settled(4000, "every entry staged");
      for (int entry = 0; entry < ENTRY_NUMBERS; entry++) begin
        bit expected;
        if (!model.exists(10'(entry))) continue;
        expected = mismatch_pattern[entry % 256] ^ (pass == 1 && entry % 256 != ENTRIES_PER_BANK - 1);
        if (model.state[entry] != STAGED || model.mismatch[entry] != expected) begin
          fail($sformatf("testbench: entry %03h is %s with mismatch %0d, not the pattern's %0d", entry,
                         state_name(model.state[entry]), model.mismatch[entry], expected));
        end
      end
      drain_enable = 1;
      wait_all_free(12000, "every entry drained twice");
    end
    check_counters("after every entry");
  endtask

  // Drains, completions and acknowledges of entries in every wrong state, and a tag mismatch
  task automatic test_errors();
    logic [9:0] entry;
    logic [9:0] staged_entries[$];
    logic [511:0] dram_before0;
    logic [511:0] dram_before1;
    int predicted;
    start_up();
    quiet_partners();
    ack_delay_min = 2;
    ack_delay_max = 10;
    full_percent = 50;

    // FREE
    directed_drain(10'h005, 0, 0);
    schedule_completion(10'h106, 0, 0);
    directed_ack(10'h207, 0, 0);
    wait_settled(200, "errors of free entries");

    // Indices that do not exist
    if (ENTRIES_PER_BANK < 256) begin
      for (int bank = 0; bank < 4; bank++) begin
        directed_drain({2'(bank), 8'(ENTRIES_PER_BANK)}, 0, 0);
        schedule_completion({2'(bank), 8'hff}, 0, 0);
        directed_ack({2'(bank), 8'(ENTRIES_PER_BANK + bank)}, 0, 0);
        wait_settled(200, "errors of missing entries");
      end
    end
    check_counters("errors of free entries");

    // A few staged lines fix the round robin
    for (int i = 0; i < 6; i++) directed_line(random_mask(), 16'(100 + i), 16'(100 + i), 0);
    wait_settled(200, "staging");

    // FILL: the event meets beat 0 of the line that takes the entry
    for (int kind = 0; kind < 3; kind++) begin
      longint at;
      predicted = model.predicted_entry();
      at = cycle + 6;
      directed_line(random_mask(), 16'(200 + kind), 16'(200 + kind), at);
      case (kind)
        0: directed_drain(10'(predicted), 0, at);
        1: schedule_completion(10'(predicted), at, 0);
        default: directed_ack(10'(predicted), 0, at);
      endcase
      wait_settled(200, "errors of a filling entry");
      if (staged_list[staged_list.size() - 1].entry != 10'(predicted)) fail($sformatf("line took entry %03h, not the predicted %03h", staged_list[staged_list.size() - 1].entry, predicted));
    end
    check_counters("errors of a filling entry");

    // STAGED
    entry = staged_list[0].entry;
    schedule_completion(entry, 0, 0);
    wait_settled(200, "completion of a staged entry");
    directed_ack(entry, 0, 0);
    wait_settled(200, "acknowledge of a staged entry");

    // DRAINED
    auto_complete = 0;
    directed_drain(entry, 1, 0);
    wait_settled(200, "drain");
    directed_ack(entry, 0, 0);
    wait_settled(200, "acknowledge of a drained entry");
    check_counters("errors of staged and drained entries");

    // COMPLETE: the done response waits at lnk_done_ready
    done_force_low = 1;
    release_completions();
    while (!(lnk_done_valid && lnk_done_entry == entry)) @(negedge clk);
    wait_cycles(4);
    directed_drain(entry, 0, 0);
    wait_settled(200, "drain of a complete entry");
    schedule_completion(entry, 0, 0);
    wait_settled(200, "completion of a complete entry");
    directed_ack(entry, 0, 0);
    wait_settled(200, "acknowledge of a complete entry");
    check_counters("errors of a complete entry");

    // NOTIFIED: the link holds its acknowledge
    ack_park = 1;
    done_force_low = 0;
    wait_settled(200, "done response");
    directed_drain(entry, 0, 0);
    wait_settled(200, "drain of a notified entry");
    schedule_completion(entry, 0, 0);
    wait_settled(200, "completion of a notified entry");
    ack_park = 0;
    release_acks();
    wait_settled(200, "acknowledge");
    directed_ack(entry, 0, 0);
    wait_settled(200, "second acknowledge");
    check_counters("errors of a notified entry");

    // Tag mismatch: the beats are flagged and never reach the DRAM model
    dram_before0 = dram_read(16'h0a55);
    dram_before1 = dram_read(16'h0aaa);
    directed_line(64'h00ff_00ff_f0f0_0f0f, 16'h0a55, 16'h0aaa, 0);
    wait_settled(200, "staging a mismatched line");
    auto_complete = 1;
    replay_percent = 100;
    drain_enable = 1;
    wait_all_free(2000, "mismatched line");
    drain_enable = 0;
    replay_percent = 0;
    if (dram_read(16'h0a55) !== dram_before0 || dram_read(16'h0aaa) !== dram_before1 || dram.exists(16'h0aaa)) fail("a mismatched line reached the DRAM model");
    check_counters("after a tag mismatch");

    // An acknowledge in the cycle after its done response
    ack_delay_max = 1;
    ack_delay_min = 1;
    for (int i = 0; i < 8; i++) directed_line(random_mask(), 16'(300 + i), 16'(300 + i), 0);
    drain_enable = 1;
    wait_all_free(2000, "quick acknowledges");

    // DRAIN_ERRORS, COMPLETION_ERRORS and ACK_ERRORS saturate together
    for (int i = 0; i < 65540; i++) begin
      directed_drain(10'h1f1, 0, 0);
      schedule_completion(10'h2f2, cycle + 2 + i, 0);
      directed_ack(10'h3f0, 0, cycle + 2 + i);
    end
    wait_settled(135000, "saturating the error counters");
    check_counters("saturated counters");

    // Counters clear on a write
    reg_write_value(REG_DRAIN_ERRORS, 32'h1);
    reg_write_value(REG_COMPLETION_ERRORS, 32'h0);
    reg_write_value(REG_ACK_ERRORS, 32'hffffffff);
    reg_write_value(REG_TAG_ERRORS, 32'h5);
    check_counters("after clearing the counters");
  endtask

  // Back-to-back lines and drains in one bank, the others full
  task automatic test_same_bank();
    int bubbles;
    longint first;
    longint last;
    int drained;
    start_up();
    link_enable = 1;
    link_rate = 100;
    full_percent = 20;
    sparse_percent = 30;
    tag_pool = 4096;
    link_line_limit = TOTAL;
    ack_delay_min = 1;
    ack_delay_max = 4;
    dram_delay_min = 4;
    dram_delay_max = 12;
    while (!(lines_started == TOTAL && settled())) @(negedge clk);
    wait_cycles(20);
    check_counters("buffer full");

    // Free half of bank 0
    drain_enable = 1;
    drain_policy = POLICY_FIFO;
    drain_bank_mask = 4'b0001;
    drain_limit = ENTRIES_PER_BANK / 2;
    while (!(model.free_count() == ENTRIES_PER_BANK / 2 && settled())) @(negedge clk);
    wait_cycles(20);

    // Lines into bank 0 and drains of bank 0 together, both at full rate
    drained = drains_seen;
    first = cycle + 2;
    link_line_limit = TOTAL + ENTRIES_PER_BANK / 2;
    drain_limit = ENTRIES_PER_BANK;
    auto_complete = 0;
    while (lines_started < link_line_limit || drains_started < drain_limit) @(negedge clk);
    wait_settled(400, "bank 0 at full rate");
    last = line_beat0_cycles[line_beat0_cycles.size() - 1];
    bubbles = int'(last - first) / 2 - (ENTRIES_PER_BANK / 2 - 1);
    $display("same bank: %0d lines from cycle %0d to %0d, %0d drains up to cycle %0d", ENTRIES_PER_BANK / 2, first, last,
             drains_seen - drained, last_drain_cycle);
    if (bubbles > 1) fail($sformatf("lines into one bank lost %0d line slots while it drained", bubbles));
    bubbles = int'(last_drain_cycle - first) / 2 - (ENTRIES_PER_BANK / 2 - 1);
    if (drains_seen - drained != ENTRIES_PER_BANK / 2 || bubbles > 1) fail($sformatf("drains of one bank lost %0d slots while it took lines", bubbles));

    // Release every entry
    auto_complete = 1;
    release_completions();
    drain_bank_mask = 4'hf;
    drain_limit = -1;
    wait_all_free(8000, "same bank");
    check_counters("after one bank");
  endtask

  // Done response stalls under full load. The backlog must clear and ingest stay at full rate
  task automatic test_done_stalls();
    int spacings[2] = '{0, 3};
    longint hold;
    longint stall_end;
    real rate;
    start_up();
    hold = longint'($ceil(1800.0 / period_ns));
    link_enable = 1;
    link_rate = 100;
    full_percent = 75;
    tag_pool = 4096;
    ack_hold_cycles = hold;
    drain_enable = 1;
    drain_policy = POLICY_FIFO;
    drain_min_backlog = 4;
    dram_delay_min = 40;
    dram_delay_max = 90;
    while (cycle < online_rise_cycle + hold + 200) @(negedge clk);
    for (int i = 0; i < 30; i++) begin
      done_force_low = 1;
      wait_cycles(20);
      done_force_low = 0;
      wait_cycles(40);
    end
    stall_end = cycle;
    wait_cycles(300);
    dones_max_pending = 0;
    window_start = cycle + 1;
    window_end = window_start + 2048;
    while (cycle < window_end + 1) @(negedge clk);
    link_enable = 0;
    rate = gbyte_per_s(window_ingest_beats, window_end - window_start);
    $display("done stalls: %0d beats in %0d cycles after the stalls, at most %0d done responses waiting", window_ingest_beats,
             window_end - window_start, dones_max_pending);
    $display("FIGURE stalled_ingest_gbyte_per_s %0.3f", rate);
    if (window_ingest_beats != window_end - window_start) fail("ingest below full rate after done response stalls");
    if (dones_max_pending > 12) fail($sformatf("done response backlog of %0d did not clear after the stalls", dones_max_pending));
    wait_all_free(hold + 4000, "done stalls");
    check_counters("after done stalls");

    // Completions with every done response held, back to back and then with gaps
    // The done queue takes 16 and the completion queue 8, and none may be lost. The gaps leave a cycle
    // with 7 queued and none taken, where mc_cmp_ready must stay high for the eighth
    ack_hold_cycles = 0;
    ack_delay_min = 1;
    ack_delay_max = 3;
    foreach (spacings[k]) begin
      auto_complete = 0;
      for (int i = 0; i < 40; i++) directed_line(random_mask(), 16'(16'ha000 + i), 16'(16'ha000 + i), 0);
      while (parked_completions.size() < 40) @(negedge clk);
      done_force_low = 1;
      release_completions(spacings[k]);
      wait_cycles(150);
      for (int i = 0; i < 3; i++) begin
        if (model.dones.size() != DONE_PLACES + COMPLETION_PLACES || mc_cmp_ready || !mc_cmp_valid) begin
          fail($sformatf("%0d completions accepted with every done response held (mc_cmp_ready %0d), expected %0d",
                         model.dones.size(), mc_cmp_ready, DONE_PLACES + COMPLETION_PLACES));
        end
        wait_cycles(100);
      end
      done_force_low = 0;
      auto_complete = 1;
      wait_all_free(2000, "completion queue full");
    end
    check_counters("after a full completion queue");
  endtask

  // Residence just over what 1,024 entries cover at full rate
  task automatic test_capacity();
    longint hold;
    longint loop_cycles;
    real rate;
    start_up();
    hold = longint'($ceil(1900.0 / period_ns));
    link_enable = 1;
    link_rate = 100;
    full_percent = 100;
    tag_pool = 4096;
    ack_hold_cycles = hold;
    drain_enable = 1;
    drain_policy = POLICY_FIFO;
    dram_delay_min = 40;
    dram_delay_max = 40;
    while (line_beat0_cycles.size() < 3 * TOTAL + 1) @(negedge clk);
    link_enable = 0;
    loop_cycles = line_beat0_cycles[3 * TOTAL] - line_beat0_cycles[TOTAL];
    rate = (64.0 * 2 * TOTAL) / (loop_cycles * period_ns);
    $display("capacity: 2 x %0d lines in %0d cycles with each line held %0d cycles", TOTAL, loop_cycles, hold);
    $display("FIGURE credit_limited_gbyte_per_s %0.3f", rate);
    if (loop_cycles < 2 * hold || loop_cycles > 2 * (hold + 64)) fail($sformatf("a line came back every %0d cycles, not within 64 of %0d", loop_cycles / 2, hold));
    if (rate >= 36.0) fail("ingest beat the credit limit");
    wait_all_free(hold + 4000, "capacity");
    check_counters("after capacity");

    // TAG_ERRORS saturates under mismatched lines at full rate
    ack_hold_cycles = 0;
    ack_delay_min = 1;
    ack_delay_max = 4;
    dram_delay_min = 4;
    dram_delay_max = 12;
    mismatch_percent = 100;
    link_line_limit = lines_started + 65540;
    link_enable = 1;
    while (lines_started < link_line_limit) @(negedge clk);
    link_enable = 0;
    wait_all_free(4000, "mismatched lines");
    check_counters("saturated TAG_ERRORS");
  endtask

  // Core resets in traffic, between the beats of a line, and with an idle link
  task automatic test_core_reset();
    real lengths[4] = '{1.0, 7.0, 40.0, 300.0};
    real idle_lengths[4] = '{1.0, 1.0, 500.0, 18.0};
    real idle_phases[4] = '{0.25, 0.7, 0.4, 0.9};
    logic [31:0] data;
    bit err;
    start_up();

    // In traffic, with acknowledges outstanding
    random_traffic();
    ack_delay_min = 100;
    ack_delay_max = 400;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(900);
      core_reset(lengths[i] * period_ns, 0.1 + 0.2 * i);
      wait_online(2000);
    end
    if (outstanding_acks_at_reset == 0) fail("no reset met an outstanding acknowledge");

    // In full-rate streams of coded beats, notices and done responses
    link_rate = 100;
    full_percent = 50;
    done_stall_percent = 0;
    ack_delay_min = 1;
    ack_delay_max = 8;
    stg_ready_percent = 100;
    drain_percent = 100;
    drain_policy = POLICY_FIFO;
    drain_min_backlog = 8;
    replay_percent = 0;
    replay_back_to_back_percent = 0;
    dram_delay_min = 2;
    dram_delay_max = 6;
    for (int i = 0; i < 6; i++) begin
      int streams;
      wait_cycles(300 + i);
      streams = 0;
      while (streams < 3) begin
        @(negedge clk);
        streams = int'(responses.size() > 0) + int'(model.lines.size() > 0) + int'(model.dones.size() > 0);
      end
      core_reset((i % 2 == 0 ? 2.0 : 30.0) * period_ns, 0.15 * i);
      wait_online(2000);
    end
    drain_min_backlog = 1;

    // Between the two beats of a line
    quiet_partners();
    wait_all_free(3000, "traffic before resets");
    for (int offset = 0; offset < 5; offset++) begin
      while (link_credits < 4) @(negedge clk);
      directed_line(random_mask(), 16'(500 + offset), 16'(500 + offset), cycle + 2 + offset);
      core_reset(20.0 * period_ns, 0.5);
      wait_online(2000);
      wait_settled(400, "after a reset between beats");
    end
    $display("core reset: %0d resets met a line between its beats, %0d acknowledges outstanding", reset_between_beats_hits, outstanding_acks_at_reset);
    if (reset_between_beats_hits == 0) fail("no reset fell between the beats of a line");

    // Idle link, then a transfer on every port in the first cycle that its ready is high
    for (int i = 0; i < 4; i++) begin
      drain_enable = 1;
      wait_all_free(3000, "before an idle reset");
      drain_enable = 0;
      wait_cycles(200);
      fork
        core_reset(idle_lengths[i] * period_ns, idle_phases[i]);
        begin
          while (phase != OFFLINE) @(negedge clk);
          link_first_offer = 1;
          controller_first_offer = 1;
          first_drain_entry = 10'(random_range(0, TOTAL - 1));
          first_completion_entry = 10'(random_range(0, TOTAL - 1));
          while (phase != ONLINE) @(negedge clk);
          link_first_offer = 0;
          controller_first_offer = 0;
        end
        begin
          while (phase == ONLINE) @(posedge reg_clk);
          while (phase != ONLINE) @(posedge reg_clk);
          reg_read(REG_THROTTLE, data, err);
          if (err || data !== 32'd16) fail($sformatf("first register read after a core reset: %08h err %0d", data, err));
        end
      join
      if (!(first_line_taken && first_drain_taken && first_completion_taken)) begin
        fail($sformatf("transfers offered in the first cycle of ready not taken: line %0d drain %0d completion %0d",
                       first_line_taken, first_drain_taken, first_completion_taken));
      end
      wait_settled(400, "after an idle reset");
      check_counters("after an idle reset");
    end
    drain_enable = 1;
    wait_all_free(3000, "core reset");
  endtask

  // Register port resets in traffic, short pulses during a write, and accesses across core resets
  task automatic test_reg_reset();
    real widths[3] = '{11.0, 15.0, 40.0};
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    bit err;
    bit done;
    int iteration;
    start_up();

    // In traffic: the core keeps its registers and its traffic
    random_traffic();
    reg_write_value(REG_THROTTLE, 32'h0123);
    reg_write_value(REG_TEMP_LIMIT, 32'h0e01);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(random_range(50, 300));
      fork
        reg_access(0, REG_ID, '0, data, err, done);
        begin
          #(random_range(0, 120) * 1.0 + 0.37);
          reg_reset_pulse(random_range(11, 100) * 1.0);
        end
      join
      if (done && (err || data !== model.register_value(REG_ID))) fail($sformatf("ID read %08h err %0d", data, err));
      reg_expect(REG_THROTTLE, model.register_value(REG_THROTTLE), "THROTTLE through a register port reset");
      reg_expect(REG_TEMP_LIMIT, model.register_value(REG_TEMP_LIMIT), "TEMP_LIMIT through a register port reset");
    end
    link_enable = 0;
    wait_all_free(4000, "traffic with register resets");
    check_counters("after register resets in traffic");

    // Short pulses at many phases of a write, never performed twice or late
    iteration = 0;
    foreach (widths[w]) begin
      for (int offset = 0; offset < 10; offset++) begin
        previous = model.register_value(REG_THROTTLE);
        value = 32'(16'h1000 + iteration);
        fork
          reg_access(1, REG_THROTTLE, value, data, err, done);
          begin
            @(posedge reg_clk);
            #(offset * 10.3 + 0.5);
            reg_reset_pulse(widths[w]);
          end
        join
        if (done && err) fail("write ended with reg_err before a register port reset");

        // First access in the first reg_clk cycle after the reset
        if (iteration % 2 == 0) begin
          reg_read(REG_THROTTLE, data, err);
          if (err || (data !== previous && data !== value) || (done && data !== value)) begin
            fail($sformatf("THROTTLE %08h err %0d after a write of %08h cut by a %0.0f ns reset, was %08h", data, err, value, widths[w], previous));
          end
          model.throttle = data[15:0];
        end else begin
          reg_write_value(REG_THROTTLE, 32'(16'h2000 + iteration));
        end
        repeat (30) @(posedge reg_clk);
        reg_expect(REG_THROTTLE, model.register_value(REG_THROTTLE), $sformatf("THROTTLE after a %0.0f ns register reset at %0d", widths[w], offset));
        reg_expect(REG_TEMP_LIMIT, model.register_value(REG_TEMP_LIMIT), "TEMP_LIMIT untouched");
        reg_expect(REG_SAMPLE_INTERVAL, model.register_value(REG_SAMPLE_INTERVAL), "SAMPLE_INTERVAL untouched");
        iteration++;
      end
    end

    // Accesses across core resets: refused with reg_err and no effect, or performed once
    for (int k = 0; k < 14; k++) begin
      real offset_ns;
      real low_ns;
      real request_ns;
      real answer_ns;
      real reset_ns;
      bit write;
      bit access_err;
      offset_ns = -55.0 + 12.5 * k;
      low_ns = (k % 3 == 2) ? 400.0 : 100.0;
      write = (k % 2 == 0);
      value = write ? 32'(12'h100 + k) : 32'(16'h3000 + k);
      if (!write) reg_write_value(REG_THROTTLE, value);
      previous = model.register_value(REG_TEMP_LIMIT);
      fork
        begin
          repeat (6) @(posedge reg_clk);
          request_ns = $realtime + REG_PERIOD_NS;
          reg_access(write, write ? REG_TEMP_LIMIT : REG_THROTTLE, value, data, access_err, done);
          answer_ns = $realtime - REG_PERIOD_NS;
        end
        begin
          @(posedge reg_clk);
          #(60.0 + offset_ns + 0.21);
          reset_ns = $realtime;
          rst_n = 1'b0;
          reset_fall_cycle = cycle;
          phase = RESETTING;
          #(low_ns);
          rst_n = 1'b1;
        end
      join
      wait_online(1000);
      wait_cycles(20);
      if (!done) fail("register access across a core reset did not end");
      if (request_ns > reset_ns + 10.0 && answer_ns < reset_ns + low_ns && !access_err) begin
        fail($sformatf("%s requested %0.1f ns into a core reset and answered inside it ended without reg_err", write ? "write" : "read",
                       request_ns - reset_ns));
      end
      if (write) begin
        logic [31:0] after;
        reg_read(REG_TEMP_LIMIT, after, err);
        if (err || (after !== 32'hc00 && after !== value) || (after === value && access_err)) begin
          fail($sformatf("TEMP_LIMIT %08h after a write of %08h across a core reset that ended with reg_err %0d", after, value, access_err));
        end
        model.temp_limit = after[11:0];
      end else if (!access_err && data !== value && data !== 32'd16) begin
        fail($sformatf("THROTTLE read %08h across a core reset, expected %08h or the reset value", data, value));
      end
    end
    check_counters("after core resets");
  endtask

  // A write of THROTTLE cut by a reg_rst_n pulse that falls fall_ns after edge F + fall_edge and rises rise_ns
  // after edge F + rise_edge, where F is the first reg_clk edge at which reg_req is high. A master reset with
  // the port writes another value from the first reg_clk cycle after the pulse, and one that is not holds its
  // write through it. The write left standing must end with its own reg_ack, and THROTTLE must read its value.
  int cut_writes = 0;
  int ack_edge_first = 1000;
  int ack_edge_last = 0;

  task automatic cut_write(int fall_edge, real fall_ns, int rise_edge, real rise_ns, bit master_reset);
    logic [31:0] cut_value;
    logic [31:0] next_value;
    logic [31:0] expected;
    logic [31:0] data;
    logic [31:0] next_data;
    bit err;
    bit next_err;
    bit done;
    bit next_done;
    real first_ns;
    real rise_at_ns;
    int ack_edge;
    string how;
    string what;
    cut_value = {16'd0, 8'(cut_writes), 8'hac};
    next_value = {16'd0, 8'(cut_writes), 8'hea};
    if (master_reset) how = "cut by";
    else how = "held through";
    what = $sformatf("write of %04h %s reg_rst_n low from %0.1f ns after F+%0d to %0.1f ns after F+%0d", cut_value[15:0], how,
                     fall_ns, fall_edge, rise_ns, rise_edge);
    cut_writes++;
    next_done = 0;
    next_err = 0;
    rise_at_ns = 0.0;

    fork
      reg_access(1, REG_THROTTLE, cut_value, data, err, done, 1);
      begin
        @(posedge reg_clk);
        first_ns = $realtime + REG_PERIOD_NS;
        #(first_ns + fall_edge * REG_PERIOD_NS + fall_ns - $realtime);
        reg_reset_fall(master_reset);
        #(first_ns + rise_edge * REG_PERIOD_NS + rise_ns - $realtime);
        reg_rst_n = 1'b1;
        rise_at_ns = $realtime;
        if (master_reset) reg_access(1, REG_THROTTLE, next_value, next_data, next_err, next_done, 1);
      end
    join

    if (master_reset) begin
      if (done) fail({what, ": the cut write ended with reg_ack"});
      if (!next_done || next_err) fail($sformatf("%s: the next write ended with done %0d err %0d", what, next_done, next_err));
      expected = next_value;
    end else begin
      if (!done || err) fail($sformatf("%s: the write ended with done %0d err %0d", what, done, err));
      expected = cut_value;
    end
    // The access returns 1 ns after the second edge after the one that put out its reg_ack. The port is in
    // reset through the 10th edge after reg_rst_n rises, takes the write left standing at the 11th, with reg_req
    // high at the 10th and 11th, and puts out reg_ack 3 edges after the take, as for any access.
    ack_edge = int'($ceil(($realtime - 1.0 - 2.0 * REG_PERIOD_NS - rise_at_ns) / REG_PERIOD_NS));
    if (ack_edge < ack_edge_first) ack_edge_first = ack_edge;
    if (ack_edge > ack_edge_last) ack_edge_last = ack_edge;
    if (ack_edge != REG_RESET_EDGES_AFTER_RISE + 4) fail($sformatf("%s: reg_ack at edge %0d after reg_rst_n rose, expected %0d", what, ack_edge, REG_RESET_EDGES_AFTER_RISE + 4));

    reg_read(REG_THROTTLE, data, err);
    if (err || data !== expected) fail($sformatf("%s: THROTTLE read %08h err %0d, expected %08h", what, data, err, expected));
    repeat (random_range(0, 3)) @(posedge reg_clk);
  endtask

  // Writes cut by register port resets at each edge of the access, with core traffic running
  task automatic test_reg_reset_abort();
    real phases[7] = '{0.2, 1.5, 3.3, 5.0, 6.7, 8.5, 9.8};
    real held_phases[3] = '{0.2, 5.0, 9.8};
    real short_phases[3] = '{0.2, 2.5, 4.7};
    start_up();
    random_traffic();

    // A TEMP_LIMIT above every reading keeps the THROTTLE values written here out of the credit return
    reg_write_value(REG_TEMP_LIMIT, 32'h0fff);

    // Pulses of about one period, each spanning one edge from F+1 to F+4
    for (int span = 1; span <= 4; span++) begin
      foreach (phases[p]) begin
        real rise_ns;
        rise_ns = phases[p] + random_range(-15, 15) / 10.0;
        if (rise_ns < 0.2) rise_ns = 0.2;
        if (rise_ns > 9.8) rise_ns = 9.8;
        cut_write(span - 1, phases[p], span, rise_ns, 1);
      end
      foreach (held_phases[p]) cut_write(span - 1, held_phases[p], span, held_phases[p], 0);
    end

    // Pulses of 1 to 5 ns between two edges, from F to F+4
    for (int gap = 0; gap < 4; gap++) begin
      foreach (short_phases[p]) cut_write(gap, short_phases[p], gap, short_phases[p] + random_range(10, 50) / 10.0, 1);
      cut_write(gap, 3.0, gap, 3.0 + random_range(10, 50) / 10.0, 0);
    end

    $display("reg_reset_abort: %0d writes cut or held, the write left standing acknowledged at reg_clk edge %0d to %0d after reg_rst_n rose",
             cut_writes, ack_edge_first, ack_edge_last);
    link_enable = 0;
    wait_all_free(4000, "register port resets in traffic");
    check_counters("after register port resets");
  endtask

  // Register map, sensor readings and the over-temperature throttle
  task automatic test_registers();
    logic [7:0] missing[6] = '{8'h0a, 8'h0f, 8'h10, 8'h55, 8'h80, 8'hff};
    logic [31:0] data;
    bit err;
    bit done;
    longint spacing;
    start_up();

    // Reset values. The first sensor reading may already have been taken
    reg_read(REG_SENSOR, data, err);
    if (err || (data !== 32'd0 && data !== {1'b1, 10'd0, 1'b0, 8'h00, 12'h400})) fail($sformatf("SENSOR read %08h err %0d after reset", data, err));
    for (int address = 0; address <= 9; address++) begin
      if (address == int'(REG_SENSOR)) continue;
      if (address == int'(REG_STATUS)) reg_expect(REG_STATUS, {15'd0, 1'b1, 5'd0, 11'(TOTAL)}, "STATUS after reset");
      else reg_expect(8'(address), model.register_value(8'(address)), "reset value");
    end
    foreach (missing[i]) begin
      reg_read(missing[i], data, err);
      if (!err || data !== 32'd0) fail($sformatf("register %02h is not in the map but read %08h err %0d", missing[i], data, err));
      reg_access(1, missing[i], 32'hffffffff, data, err, done);
      if (!err) fail($sformatf("write of register %02h, not in the map, ended without reg_err", missing[i]));
    end

    // Read-only registers ignore writes
    reg_write_value(REG_ID, 32'hffffffff);
    reg_write_value(REG_SENSOR, 32'hffffffff);
    reg_write_value(REG_STATUS, 32'h0);
    reg_expect(REG_ID, model.register_value(REG_ID), "ID after a write");
    reg_expect(REG_STATUS, {15'd0, 1'b1, 5'd0, 11'(TOTAL)}, "STATUS after a write");

    // Field widths
    reg_write_value(REG_THROTTLE, 32'hffffffff);
    reg_expect(REG_THROTTLE, 32'h0000ffff, "THROTTLE field");
    reg_write_value(REG_SAMPLE_INTERVAL, 32'hffffffff);
    reg_expect(REG_SAMPLE_INTERVAL, 32'h0000ffff, "SAMPLE_INTERVAL field");
    reg_write_value(REG_TEMP_LIMIT, 32'hffffffff);
    reg_expect(REG_TEMP_LIMIT, 32'h00000fff, "TEMP_LIMIT field");
    reg_write_value(REG_THROTTLE, 32'h16);
    reg_write_value(REG_TEMP_LIMIT, 32'hc00);

    // Sensor readings
    temp_code = 12'h3a5;
    droop_count = 9'h117;
    reg_write_value(REG_SAMPLE_INTERVAL, 32'd50);
    wait_cycles(200);
    reg_expect(REG_SENSOR, {1'b1, 10'd0, 1'b0, 8'h17, 12'h3a5}, "SENSOR reading");
    temp_code = 12'hbff;
    droop_count = 8'h42;
    wait_cycles(200);
    reg_expect(REG_SENSOR, {1'b1, 10'd0, 1'b0, 8'h42, 12'hbff}, "SENSOR just below the limit");

    // Interval 0 stops sampling
    reg_write_value(REG_SAMPLE_INTERVAL, 32'd0);
    wait_cycles(20);
    temp_code = 12'hfff;
    wait_cycles(400);
    reg_expect(REG_SENSOR, {1'b1, 10'd0, 1'b0, 8'h42, 12'hbff}, "SENSOR with sampling stopped");

    // Counted errors, then a write clears them
    for (int i = 0; i < 3; i++) directed_drain(10'(i), 0, 0);
    schedule_completion(10'h010, 0, 0);
    directed_ack(10'h020, 0, 0);
    directed_ack(10'h021, 0, 0);
    wait_settled(200, "counted errors");
    check_counters("counted errors");
    reg_write_value(REG_DRAIN_ERRORS, 32'd0);
    reg_write_value(REG_ACK_ERRORS, 32'd0);
    check_counters("cleared errors");

    // Over temperature at the limit itself
    reg_write_value(REG_TEMP_LIMIT, 32'h800);
    temp_code = 12'h800;
    reg_write_value(REG_SAMPLE_INTERVAL, 32'd32);
    throttle_possible = 1;
    wait_cycles(100);
    reg_expect(REG_SENSOR, {1'b1, 10'd0, 1'b1, 8'h42, 12'h800}, "SENSOR over temperature");
    for (int setting = 0; setting < 4; setting++) begin
      logic [15:0] throttle;
      throttle = (setting == 0) ? 16'h16 : (setting == 1) ? 16'd40 : (setting == 2) ? 16'd0 : 16'd3;
      reg_write_value(REG_THROTTLE, 32'(throttle));
      throttle_gap = (throttle == 0) ? 1 : int'(throttle);
      throttle_check = 1;
      credit_min_gap = 1 << 30;
      burst_of_credits(48);
      throttle_check = 0;
      $display("throttle %0d: closest credits %0d cycles apart", throttle, credit_min_gap);
      // THROTTLE is the least spacing, so owed credits should come close to it
      if (credit_min_gap < throttle_gap || credit_min_gap > throttle_gap + 4) begin
        fail($sformatf("with THROTTLE %0d the closest credits were %0d cycles apart", throttle, credit_min_gap));
      end
    end

    // Cool again: credits at full speed
    temp_code = 12'h100;
    wait_cycles(120);
    reg_expect(REG_SENSOR, {1'b1, 10'd0, 1'b0, 8'h42, 12'h100}, "SENSOR cooled");
    throttle_possible = 0;
    credit_min_gap = 1 << 30;
    throttle_check = 1;
    throttle_gap = 1;
    burst_of_credits(32);
    throttle_check = 0;
    if (credit_min_gap != 1) fail($sformatf("credits still %0d cycles apart below the temperature limit", credit_min_gap));

    // STATUS with entries in use
    directed_line('1, 16'h0100, 16'h0100, 0);
    directed_line('0, 16'h0101, 16'h0101, 0);
    directed_line(64'hf, 16'h0102, 16'h0102, 0);
    wait_settled(200, "three staged lines");
    check_counters("three entries in use");
    drain_enable = 1;
    wait_all_free(1000, "registers");
    check_counters("registers");

    // Sample spacing
    sample_spacing(1, spacing);
    if (spacing < SAMPLE_SPACING_MIN) fail($sformatf("SAMPLE_INTERVAL 1: readings %0d cycles apart", spacing));
    sample_spacing(10, spacing);
    if (spacing < SAMPLE_SPACING_MIN) fail($sformatf("SAMPLE_INTERVAL 10: readings %0d cycles apart", spacing));
    sample_spacing(37, spacing);
    if (spacing != 37) fail($sformatf("SAMPLE_INTERVAL 37: readings %0d cycles apart", spacing));
  endtask

  // Spacing of sensor samples at one SAMPLE_INTERVAL, as the greatest common divisor of the distances
  // between readings that carry the cycle in which the sensor answered
  task automatic sample_spacing(input int interval, output longint spacing);
    logic [31:0] data;
    bit err;
    longint first;
    reg_write_value(REG_SAMPLE_INTERVAL, 32'(interval));
    sensor_timestamps = 1;
    wait_cycles(100);
    first = -1;
    spacing = 0;
    for (int i = 0; i < 12; i++) begin
      longint stamp;
      reg_read(REG_SENSOR, data, err);
      stamp = longint'({data[11:0], data[19:12]});
      if (err || !data[31]) fail($sformatf("SENSOR read %08h err %0d while sampling", data, err));
      if (first < 0) first = stamp;
      else spacing = greatest_divisor(spacing, stamp - first);
      wait_cycles(random_range(0, 100));
    end
    sensor_timestamps = 0;
    if (spacing == 0) fail($sformatf("SAMPLE_INTERVAL %0d: one reading in %0d reads", interval, 12));
  endtask

  function automatic longint greatest_divisor(longint a, longint b);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a < 0 ? -a : a;
  endfunction

  // Sample spacing at a few long intervals and every SAMPLE_INTERVAL from 24 down
  task automatic test_sensor();
    int intervals[$] = '{100, 64, 40};
    longint spacing;
    start_up();
    for (int interval = 24; interval >= 1; interval--) intervals.push_back(interval);
    foreach (intervals[i]) begin
      int expected;
      expected = intervals[i] < SAMPLE_SPACING_MIN ? SAMPLE_SPACING_MIN : intervals[i];
      sample_spacing(intervals[i], spacing);
      $display("sensor: SAMPLE_INTERVAL %0d, readings %0d cycles apart", intervals[i], spacing);
      if (spacing != expected) fail($sformatf("SAMPLE_INTERVAL %0d: readings %0d cycles apart, expected %0d", intervals[i], spacing, expected));
    end
  endtask

  // Many entries freed at once, so that credits queue behind the throttle
  task automatic burst_of_credits(int count);
    link_enable = 1;
    link_rate = 100;
    link_line_limit = lines_started + count;
    auto_complete = 0;
    drain_enable = 1;
    while (lines_started < link_line_limit) @(negedge clk);
    while (parked_completions.size() < count) @(negedge clk);
    link_enable = 0;
    ack_delay_min = 1;
    ack_delay_max = 1;
    auto_complete = 1;
    release_completions();
    wait_all_free(count * 80 + 2000, "credit burst");
    drain_enable = 0;
  endtask

  // Credits, a line sent without one, and staged notices held back
  task automatic test_credits();
    int taken;
    logic [9:0] freed;
    start_up();

    // Fill every entry
    link_enable = 1;
    link_rate = 100;
    full_percent = 60;
    link_line_limit = TOTAL;
    while (!(lines_started == TOTAL && settled())) @(negedge clk);
    wait_cycles(20);
    check_counters("every entry in use");

    // A line without a credit waits while no entry is free
    link_wait_limit = 100000;
    directed_line('1, 16'h9000, 16'h9000, 0);
    wait_cycles(300);
    if (!(lnk_wr_valid && !lnk_wr_ready)) fail("a line without a credit was taken with no entry free");
    freed = staged_list[0].entry;
    ack_delay_min = 1;
    ack_delay_max = 1;
    directed_drain(freed, 1, 0);
    wait_settled(400, "line without a credit");
    if (staged_list[staged_list.size() - 1].entry != freed) fail($sformatf("waiting line took entry %03h, not the freed %03h", staged_list[staged_list.size() - 1].entry, freed));
    link_wait_limit = 400;

    // Free everything, then a line without a credit while entries are free
    drain_enable = 1;
    drain_policy = POLICY_RANDOM;
    wait_all_free(12000, "emptying the buffer");
    drain_enable = 0;
    link_credits = 0;
    directed_line(64'h0f0f, 16'h9001, 16'h9001, 0);
    wait_settled(200, "line without a credit, entries free");
    link_credits = TOTAL - model.lines.size() - staged_list.size();
    drain_enable = 1;
    wait_all_free(1000, "after lines without credits");

    // Staged notices held back for longer than 1,024 lines take
    stg_force_low = 1;
    drain_enable = 0;
    link_enable = 1;
    link_line_limit = -1;
    link_wait_limit = 100000;
    taken = lines_accepted;
    wait_cycles(2200);
    taken = lines_accepted - taken;
    $display("credits: %0d lines taken with mc_stg_ready low", taken);
    if (taken != 16) fail($sformatf("%0d lines taken while mc_stg_ready was low, the notice queue holds 16", taken));
    link_enable = 0;
    stg_force_low = 0;
    wait_settled(400, "notices held back");
    link_wait_limit = 400;

    // Notices under random backpressure for more than 1,024 lines
    random_traffic();
    stg_ready_percent = 35;
    link_line_limit = lines_started + 1100;
    while (lines_started < link_line_limit) @(negedge clk);
    link_enable = 0;
    wait_all_free(8000, "notice backpressure");
    check_counters("after credits");
  endtask

  // Run

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "masks": test_masks();
      "errors": test_errors();
      "same_bank": test_same_bank();
      "done_stalls": test_done_stalls();
      "capacity": test_capacity();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reg_reset_abort": test_reg_reset_abort();
      "registers": test_registers();
      "credits": test_credits();
      "sensor": test_sensor();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Watchdog on every run
  initial begin
    #(watchdog_us * 1000.0);
    $display("ERROR: watchdog, test %s still running after %0.0f us", test_name, watchdog_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    bubbles = $test$plusargs("bubbles");
    random_state = 64'h9e3779b97f4a7c15 ^ (seed * 64'hbf58476d1ce4e5b9);
    noise_state ^= seed * 64'h94d049bb133111eb;
    repeat (8) void'(random32());
    for (int t = 0; t < 65536; t++) begin
      tag_busy[t] = 0;
      tag_beat0_cycle[t] = 0;
    end
    for (int e = 0; e < ENTRY_NUMBERS; e++) begin
      entry_tag[e] = '0;
      entry_full[e] = 1'b0;
      entry_old[e] = '0;
      drains_out[e] = 0;
      replays[e] = 0;
    end
    for (int i = 0; i < 16; i++) begin
      drain_latency_count[i] = 0;
      drain_bank_history[i] = -1;
      drain_cycle_history[i] = -1;
    end
    temp_code = 12'h400;
    droop_count = 0;
    model = new(ENTRIES_PER_BANK);
    $display("test %s, seed %0d, clk period %0.4f ns, %0d entries a bank", test_name, seed, period_ns, ENTRIES_PER_BANK);
    run_clocks();

    // A run may chain tests, with commas between their names, because sign-off allows twelve runs
    for (int start = 0, i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (errors == 0 && lines_accepted + drains_seen == 0 && test_name != "registers" && test_name != "sensor") fail("no traffic was checked");
    if (bubbles) begin
      $display("bubbles: %0d empty beat 1 slots, %0d stray beats 1 discarded", empty_slots, stray_beats);
      if (empty_slots == 0 || stray_beats == 0) fail("bubbles: no empty beat 1 slot or no stray beat 1");
    end
    $display("%0d cycles, %0d lines taken, %0d drains, %0d errors", cycle, lines_accepted, drains_seen, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
