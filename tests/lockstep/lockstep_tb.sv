// Lockstep harness: the released wsb_top (as ref_wsb_top) beside the working tree's
`timescale 1ps/1ps

module lockstep_tb;
  import tsdm_env::*;

  // The two clocks never share an edge: clk edges fall on even picoseconds and
  // reg_clk edges on odd ones. reg_clk runs 4 ps a cycle slower than three clk
  // cycles, so its phase against clk walks through a whole clk cycle.
  localparam integer CLK_HALF = 444;
  localparam integer REG_CLK_HALF = 1334;
  localparam integer REG_CLK_OFFSET = 111;
  localparam integer PORTS = 24;

  bit clk = 1'b0;
  bit reg_clk = 1'b0;

  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #(REG_CLK_OFFSET);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // inputs, shared by both tops
  logic         lnk_wr_valid = 1'b0;
  logic [255:0] lnk_wr_data = '0;
  logic [31:0]  lnk_wr_mask = '0;
  logic [15:0]  lnk_wr_tag = '0;
  logic         lnk_wr_last = 1'b0;
  logic         lnk_done_ready = 1'b0;
  logic         lnk_ack_valid = 1'b0;
  logic [9:0]   lnk_ack_entry = '0;
  logic         mc_stg_ready = 1'b0;
  logic         mc_drn_valid = 1'b0;
  logic         mc_drn_last = 1'b0;
  logic [9:0]   mc_drn_entry = '0;
  logic [255:0] mc_drn_old = '0;
  logic         mc_cmp_valid = 1'b0;
  logic [9:0]   mc_cmp_entry = '0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;

  // outputs of each top
  `define OUTPUTS(side) \
    wire         side``_lnk_wr_ready; \
    wire         side``_lnk_done_valid; \
    wire [15:0]  side``_lnk_done_tag; \
    wire [9:0]   side``_lnk_done_entry; \
    wire         side``_lnk_done_err; \
    wire         side``_lnk_crd_valid; \
    wire         side``_lnk_online; \
    wire         side``_mc_stg_valid; \
    wire [9:0]   side``_mc_stg_entry; \
    wire [15:0]  side``_mc_stg_tag; \
    wire         side``_mc_stg_full; \
    wire         side``_mc_stg_err; \
    wire         side``_mc_drn_ready; \
    wire         side``_mc_rsp_valid; \
    wire         side``_mc_rsp_last; \
    wire         side``_mc_rsp_err; \
    wire [9:0]   side``_mc_rsp_entry; \
    wire [287:0] side``_mc_rsp_data; \
    wire         side``_mc_cmp_ready; \
    wire         side``_mc_online; \
    wire         side``_reg_ack; \
    wire [31:0]  side``_reg_rdata; \
    wire         side``_reg_err; \
    wire [19:0]  side``_scan_out;

  `OUTPUTS(ref)
  `OUTPUTS(new)

  `define CONNECT(side) \
    .*, \
    .lnk_wr_ready(side``_lnk_wr_ready), \
    .lnk_done_valid(side``_lnk_done_valid), \
    .lnk_done_tag(side``_lnk_done_tag), \
    .lnk_done_entry(side``_lnk_done_entry), \
    .lnk_done_err(side``_lnk_done_err), \
    .lnk_crd_valid(side``_lnk_crd_valid), \
    .lnk_online(side``_lnk_online), \
    .mc_stg_valid(side``_mc_stg_valid), \
    .mc_stg_entry(side``_mc_stg_entry), \
    .mc_stg_tag(side``_mc_stg_tag), \
    .mc_stg_full(side``_mc_stg_full), \
    .mc_stg_err(side``_mc_stg_err), \
    .mc_drn_ready(side``_mc_drn_ready), \
    .mc_rsp_valid(side``_mc_rsp_valid), \
    .mc_rsp_last(side``_mc_rsp_last), \
    .mc_rsp_err(side``_mc_rsp_err), \
    .mc_rsp_entry(side``_mc_rsp_entry), \
    .mc_rsp_data(side``_mc_rsp_data), \
    .mc_cmp_ready(side``_mc_cmp_ready), \
    .mc_online(side``_mc_online), \
    .reg_ack(side``_reg_ack), \
    .reg_rdata(side``_reg_rdata), \
    .reg_err(side``_reg_err), \
    .scan_out(side``_scan_out)

  ref_wsb_top u_ref (`CONNECT(ref));
  wsb_top u_new (`CONNECT(new));

  // The RTL banks never shift, so the bank data assertion judges the scan
  // bursts too
  initial force u_new.u_return_mux.shift_seen = 1'b0;

  // run settings
  int unsigned seed = 1;
  int unsigned cycles = 200000;

  // xorshift64*, so that a seed gives the same run on any simulator
  longint unsigned state;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (state == 0) state = 1;
  end

  function automatic longint unsigned draw();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic bit chance(int unsigned per_mille);
    return (draw() % 1000) < per_mille;
  endfunction

  function automatic int unsigned pick(int unsigned count);
    return int'(draw() % count);
  endfunction

  // The words are drawn one by one, because the order in which a
  // concatenation's operands are evaluated is left to the simulator.
  function automatic logic [255:0] wide();
    logic [63:0] first, second, third, fourth;
    first = draw();
    second = draw();
    third = draw();
    fourth = draw();
    return {first, second, third, fourth};
  endfunction

  // comparison
  int unsigned cycle = 0;
  int unsigned reg_cycle = 0;
  longint unsigned samples = 0;
  bit mismatch = 1'b0;

  `define COMPARE(port) \
    if (ref_``port !== new_``port) begin \
      $display("lockstep: MISMATCH seed %0d, cycle %0d (%s edge, %0t ps), port %s: release %h, working tree %h", \
               seed, cycle, domain, $time, `"port`", ref_``port, new_``port); \
      mismatch = 1'b1; \
    end

  // Release 1.0 takes reg_rst_n into the port through a two-edge synchronizer, and the working tree takes the
  // port as soon as reg_rst_n falls. So only the release can hold or put out reg_ack, with its answer on
  // reg_rdata and reg_err, from the fall to the second rising reg_clk edge after it, and only the working tree
  // has cleared reg_rdata and reg_err at the first two edges. At the third both ports are in reset.
  int unsigned reg_edges_since_fall = 3;
  longint unsigned reg_ack_excused_samples = 0;
  longint unsigned reg_data_excused_samples = 0;
  wire reg_ack_excused = reg_edges_since_fall inside {0, 1, 2} && ref_reg_ack === 1'b1 && new_reg_ack === 1'b0;
  wire reg_data_excused = reg_edges_since_fall inside {1, 2} && new_reg_ack === 1'b0 &&
                          new_reg_rdata === 32'd0 && new_reg_err === 1'b0;

  always @(negedge reg_rst_n) reg_edges_since_fall = 0;
  always @(posedge reg_clk) if (reg_edges_since_fall < 3) reg_edges_since_fall++;

  task automatic compare_outputs(string domain);
    `COMPARE(lnk_wr_ready)
    `COMPARE(lnk_done_valid)
    `COMPARE(lnk_done_tag)
    `COMPARE(lnk_done_entry)
    `COMPARE(lnk_done_err)
    `COMPARE(lnk_crd_valid)
    `COMPARE(lnk_online)
    `COMPARE(mc_stg_valid)
    `COMPARE(mc_stg_entry)
    `COMPARE(mc_stg_tag)
    `COMPARE(mc_stg_full)
    `COMPARE(mc_stg_err)
    `COMPARE(mc_drn_ready)
    `COMPARE(mc_rsp_valid)
    `COMPARE(mc_rsp_last)
    `COMPARE(mc_rsp_err)
    `COMPARE(mc_rsp_entry)
    `COMPARE(mc_rsp_data)
    `COMPARE(mc_cmp_ready)
    `COMPARE(mc_online)
    if (reg_ack_excused) begin
      reg_ack_excused_samples++;
    end else if (reg_data_excused) begin
      `COMPARE(reg_ack)
      if (ref_reg_rdata !== new_reg_rdata || ref_reg_err !== new_reg_err) reg_data_excused_samples++;
    end else begin
      `COMPARE(reg_ack)
      `COMPARE(reg_rdata)
      `COMPARE(reg_err)
    end
    `COMPARE(scan_out)
    samples++;
    if (mismatch) begin
      report();
      $display("lockstep: FAIL seed %0d", seed);
      $fatal(1, "outputs differ");
    end
  endtask

  // traffic figures
  int unsigned lnk_wr_beats = 0;
  int unsigned lnk_done_taken = 0;
  int unsigned lnk_acks = 0;
  int unsigned credits = 0;
  int unsigned mc_stg_taken = 0;
  int unsigned mc_drn_beats = 0;
  int unsigned mc_rsp_beats = 0;
  int unsigned mc_cmp_taken = 0;
  int unsigned reg_accesses = 0;
  int unsigned core_resets = 0;
  int unsigned reg_resets = 0;
  int unsigned scan_bursts = 0;
  int unsigned mc_rsp_errors = 0;
  int unsigned lnk_done_errors = 0;
  int unsigned fewest_free = 1024;

  function automatic void report();
    $display("lockstep: seed %0d: %0d clk cycles, %0d samples of %0d ports (%0d values) compared",
             seed, cycle, samples, PORTS, samples * PORTS);
    $display("lockstep: seed %0d: handshakes lnk_done_valid %0d, mc_stg_valid %0d, mc_rsp_valid %0d beats",
             seed, lnk_done_taken, mc_stg_taken, mc_rsp_beats);
    $display("lockstep: seed %0d: lnk_wr beats %0d, credits %0d, acknowledges %0d, mc_drn beats %0d, completions %0d, register accesses %0d",
             seed, lnk_wr_beats, credits, lnk_acks, mc_drn_beats, mc_cmp_taken, reg_accesses);
    $display("lockstep: seed %0d: mc_rsp_err beats %0d, lnk_done_err %0d, fewest entries free while online %0d",
             seed, mc_rsp_errors, lnk_done_errors, fewest_free);
    $display("lockstep: seed %0d: core resets %0d, register port resets %0d, scan_en bursts %0d",
             seed, core_resets, reg_resets, scan_bursts);
    $display("lockstep: seed %0d: after a register port reset, reg_ack excused in %0d samples and cleared reg_rdata or reg_err in %0d",
             seed, reg_ack_excused_samples, reg_data_excused_samples);
  endfunction

  // Entries seen at the outputs, offered back so that lines go through every
  // state. A random entry is offered too, now and then.
  localparam integer STAGED = 0;
  localparam integer DRAINED = 1;
  localparam integer NOTIFIED = 2;
  localparam integer KEPT = 64;

  bit [9:0] kept[3][KEPT];
  int unsigned kept_count[3];

  function automatic void remember(int list, bit [9:0] entry);
    if (kept_count[list] == KEPT) begin
      for (int place = 1; place < KEPT; place++) kept[list][place - 1] = kept[list][place];
      kept_count[list]--;
    end
    kept[list][kept_count[list]] = entry;
    kept_count[list]++;
  endfunction

  function automatic bit [9:0] recall(int list, int unsigned per_mille);
    int unsigned place;
    bit [9:0] entry;
    if (kept_count[list] == 0 || !chance(per_mille)) return 10'(draw());
    place = pick(kept_count[list]);
    entry = kept[list][place];
    if (chance(800)) begin
      kept_count[list]--;
      kept[list][place] = kept[list][kept_count[list]];
    end
    return entry;
  endfunction

  // Rates in per mille, drawn again for each phase of 1,000 to 4,000 cycles,
  // so that runs hold both a full buffer and an idle one.
  int unsigned phase_left = 0;
  int unsigned write_rate;
  int unsigned done_ready_rate;
  int unsigned stg_ready_rate;
  int unsigned drain_rate;
  int unsigned cmp_rate;
  int unsigned ack_rate;

  function automatic int unsigned rate();
    case (pick(5))
      0: return 30;
      1: return 300;
      2: return 700;
      default: return 950;
    endcase
  endfunction

  // outputs at the last sample, which the edge since then acted on
  bit seen_lnk_wr_ready = 1'b0;
  bit seen_lnk_done_valid = 1'b0;
  bit [9:0] seen_lnk_done_entry = '0;
  bit seen_lnk_done_err = 1'b0;
  bit seen_lnk_online = 1'b0;
  bit seen_mc_stg_valid = 1'b0;
  bit [9:0] seen_mc_stg_entry = '0;
  bit seen_mc_drn_ready = 1'b0;
  bit seen_mc_cmp_ready = 1'b0;
  bit seen_mc_online = 1'b0;

  bit line_open = 1'b0;
  bit drain_open = 1'b0;
  int unsigned reset_left = 0;
  int unsigned scan_left = 0;

  // core side: compare after each rising clk edge, then drive the next inputs
  always @(negedge clk) begin
    cycle++;

    // transfers at the edge just passed
    if (lnk_wr_valid && seen_lnk_wr_ready) begin
      lnk_wr_beats++;
      line_open = !lnk_wr_last && !line_open;
    end
    if (seen_lnk_done_valid && lnk_done_ready) begin
      lnk_done_taken++;
      lnk_done_errors += seen_lnk_done_err;
      remember(NOTIFIED, seen_lnk_done_entry);
    end
    if (lnk_ack_valid && seen_lnk_online) lnk_acks++;
    if (seen_mc_stg_valid && mc_stg_ready) begin
      mc_stg_taken++;
      remember(STAGED, seen_mc_stg_entry);
    end
    if (mc_drn_valid && seen_mc_drn_ready) begin
      mc_drn_beats++;
      drain_open = !mc_drn_last && !drain_open;
    end
    if (mc_cmp_valid && seen_mc_cmp_ready) mc_cmp_taken++;

    compare_outputs("clk");

    if (ref_lnk_crd_valid && ref_lnk_online) credits++;
    // free_total is read from the release copy, whose names never change
    if (ref_lnk_online && u_ref.free_total < fewest_free) fewest_free = u_ref.free_total;
    if (ref_mc_rsp_valid) begin
      mc_rsp_beats++;
      mc_rsp_errors += ref_mc_rsp_err;
      if (ref_mc_rsp_last && !ref_mc_rsp_err) remember(DRAINED, ref_mc_rsp_entry);
    end
    seen_lnk_wr_ready = ref_lnk_wr_ready;
    seen_lnk_done_valid = ref_lnk_done_valid;
    seen_lnk_done_entry = ref_lnk_done_entry;
    seen_lnk_done_err = ref_lnk_done_err;
    seen_lnk_online = ref_lnk_online;
    seen_mc_stg_valid = ref_mc_stg_valid;
    seen_mc_stg_entry = ref_mc_stg_entry;
    seen_mc_drn_ready = ref_mc_drn_ready;
    seen_mc_cmp_ready = ref_mc_cmp_ready;
    seen_mc_online = ref_mc_online;

    if (cycle >= cycles) begin
      report();
      $display("lockstep: PASS seed %0d", seed);
      $finish;
    end

    // traffic phase
    if (phase_left == 0) begin
      phase_left = 1000 + pick(3000);
      write_rate = rate();
      done_ready_rate = rate();
      stg_ready_rate = rate();
      drain_rate = rate();
      cmp_rate = rate();
      ack_rate = rate();
    end
    phase_left--;

    // core reset, 20 cycles at power-up, then a pulse of 1 to 40 cycles now
    // and then (at least one a run)
    if (cycle <= 20) begin
      rst_n = 1'b0;
    end else if (reset_left > 0) begin
      reset_left--;
      rst_n = reset_left == 0;
    end else if (chance(1) && chance(250) || (cycle == cycles / 2 && core_resets == 0)) begin
      core_resets++;
      reset_left = 1 + pick(40);
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
    end

    // scan shift bursts of 1 to 6 cycles
    if (scan_left > 0) begin
      scan_left--;
    end else if (chance(1) && chance(400)) begin
      scan_bursts++;
      scan_left = 1 + pick(6);
    end
    scan_en = scan_left > 0;
    scan_in = 20'(draw());

    // sensor reading
    if (chance(3)) begin
      temp_code = 12'h300 + pick(12'hb00);
      droop_count = pick(256);
    end

    // Link: a partner that mostly keeps the rules. While lnk_online is low it
    // forgets every line and done response, and mostly withdraws its beat.
    if (!seen_lnk_online) begin
      line_open = 1'b0;
      kept_count[NOTIFIED] = 0;
    end
    if (lnk_wr_valid && !seen_lnk_wr_ready && seen_lnk_online && chance(900)) begin
      // beat held until taken
    end else if (line_open ? chance(950) : (seen_lnk_online || chance(100)) && chance(write_rate)) begin
      lnk_wr_valid = 1'b1;
      lnk_wr_last = line_open ? !chance(30) : chance(30);
      lnk_wr_data = wide();
      lnk_wr_mask = chance(400) ? '1 : chance(100) ? '0 : 32'(draw());
      if (!line_open || chance(50)) lnk_wr_tag = 16'(draw());
    end else begin
      lnk_wr_valid = 1'b0;
      lnk_wr_data = wide();
    end
    lnk_done_ready = chance(done_ready_rate);
    lnk_ack_valid = (seen_lnk_online || chance(100)) && chance(kept_count[NOTIFIED] > 0 ? ack_rate : ack_rate / 10);
    lnk_ack_entry = lnk_ack_valid ? recall(NOTIFIED, 900) : 10'(draw());

    // Memory controller, in the same way: it drains staged entries and
    // completes drained ones, and forgets them while mc_online is low.
    if (!seen_mc_online) begin
      drain_open = 1'b0;
      kept_count[STAGED] = 0;
      kept_count[DRAINED] = 0;
    end
    mc_stg_ready = chance(stg_ready_rate);
    if (mc_drn_valid && !seen_mc_drn_ready && seen_mc_online && chance(900)) begin
      // beat held until taken
    end else if (drain_open ? chance(950) : (seen_mc_online || chance(100)) && chance(drain_rate)) begin
      mc_drn_valid = 1'b1;
      mc_drn_last = drain_open ? !chance(30) : chance(30);
      mc_drn_entry = drain_open ? 10'(draw()) : recall(STAGED, 850);
      mc_drn_old = wide();
    end else begin
      mc_drn_valid = 1'b0;
      mc_drn_old = wide();
    end
    if (mc_cmp_valid && !seen_mc_cmp_ready && seen_mc_online && chance(900)) begin
      // completion held until taken
    end else begin
      mc_cmp_valid = (seen_mc_online || chance(100)) && chance(cmp_rate);
      mc_cmp_entry = mc_cmp_valid ? recall(DRAINED, 850) : 10'(draw());
    end
  end

  // Register port: a master that mostly waits for reg_ack, and now and then
  // abandons an access or has its port reset.
  int unsigned reg_reset_left = 0;

  always @(negedge reg_clk) begin
    reg_cycle++;
    compare_outputs("reg_clk");

    if (reg_cycle <= 6) begin
      reg_rst_n = 1'b0;
    end else if (reg_reset_left > 0) begin
      reg_reset_left--;
      reg_rst_n = reg_reset_left == 0;
    end else if (chance(1) && chance(300)) begin
      reg_resets++;
      reg_reset_left = 1 + pick(5);
      reg_rst_n = 1'b0;
    end else begin
      reg_rst_n = 1'b1;
    end

    if (reg_req) begin
      if (ref_reg_ack) begin
        reg_accesses++;
        reg_req = 1'b0;
      end else if (chance(3)) begin
        reg_req = 1'b0;
      end
    end else if (chance(300)) begin
      reg_req = 1'b1;
      reg_write = chance(400);
      reg_addr = chance(850) ? 8'(pick(10)) : 8'(draw());
      reg_wdata = 32'(draw());
      case (reg_addr)
        8'h01: reg_wdata[15:0] = 16'(pick(40));
        8'h02: reg_wdata[15:0] = chance(100) ? 16'd0 : 16'(4 + pick(300));
        8'h03: reg_wdata[15:0] = 16'(12'h300 + pick(12'hb00));
        default: ;
      endcase
    end
  end

endmodule
