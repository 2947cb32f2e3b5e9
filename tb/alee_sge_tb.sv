// =============================================================================
// alee_sge_tb.sv
// Self-checking top-level testbench of Alee-SGE
// =============================================================================

`timescale 1ns/1ps

module alee_sge_tb;

  // ===========================================================================
  // Sizes, timing and case file codes
  // ===========================================================================

  localparam int  COMMANDS       = 4096;
  localparam int  JOBS           = 2048;
  localparam int  FRAGMENTS      = 8192;
  localparam int  MEASURES       = 16;
  localparam int  MAX_ERRORS     = 20;
  localparam int  MAX_OUTSTANDING = 128;

  localparam real ENG_HIGH_NS    = 0.472;
  localparam real ENG_LOW_NS     = 0.471;
  localparam real MESH_HALF_NS   = 0.500;
  localparam real RING_HALF_NS   = 2.000;
  localparam real DRIVE_NS       = 0.100;
  localparam real RELEASE_NS     = 0.050;
  localparam real ENG_PERIOD_NS  = ENG_HIGH_NS + ENG_LOW_NS;
  localparam real RING_PERIOD_NS = 2.0 * RING_HALF_NS;
  localparam real RACE_MARGIN_NS = 0.200;

  localparam int  PROGRESS_LIMIT = 20000;
  localparam int  RING_LIMIT     = 400;
  localparam int  LOST_GRACE     = 16;
  localparam int  REWIND_READS   = 10;
  localparam int  REWIND_WALK    = 3;

  localparam logic [7:0] OP_END     = 8'd0;
  localparam logic [7:0] OP_SET     = 8'd1;
  localparam logic [7:0] OP_JOB     = 8'd2;
  localparam logic [7:0] OP_DESC    = 8'd3;
  localparam logic [7:0] OP_WAIT    = 8'd4;
  localparam logic [7:0] OP_ARM     = 8'd5;
  localparam logic [7:0] OP_RESET   = 8'd6;
  localparam logic [7:0] OP_RING    = 8'd7;
  localparam logic [7:0] OP_MEASURE = 8'd8;
  localparam logic [7:0] OP_STALL   = 8'd9;
  localparam logic [7:0] OP_DISARM  = 8'd10;

  localparam int SET_LATENCY   = 1;
  localparam int SET_REQ_READY = 2;
  localparam int SET_WA_READY  = 3;
  localparam int SET_WB_READY  = 4;
  localparam int SET_CPL_READY = 5;
  localparam int SET_SEED      = 6;

  localparam int MEASURE_READ       = 0;
  localparam int MEASURE_ENGINE     = 1;
  localparam int MEASURE_INTERLEAVE = 2;

  localparam int WAIT_ALL       = 0;
  localparam int WAIT_TAG       = 1;
  localparam int WAIT_CYCLES    = 2;
  localparam int WAIT_RESPONSES = 3;
  localparam int WAIT_QUIET     = 4;

  localparam int STATE_FREE     = 0;
  localparam int STATE_QUEUED   = 1;
  localparam int STATE_ACCEPTED = 2;
  localparam int STATE_DONE     = 3;
  localparam int STATE_LOST     = 4;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_ABORT = 2'd2;

  // Completion bound, descriptor port watch, fence across resets
  localparam int SET_BOUND      = 7;
  localparam int SET_READY_JOBS = 8;
  localparam int QUEUE_ENTRIES  = 128;
  localparam int READY_MARGIN   = 8;
  localparam int READY_SLACK    = 32;
  localparam int FENCE_GRACE    = 8;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic           eng_clk        = 1'b0;
  logic           mesh_clk       = 1'b0;
  logic           ring_clk       = 1'b0;
  logic           scan_clk       = 1'b0;
  logic           eng_rst_n      = 1'b1;
  logic           mesh_rst_n     = 1'b1;
  logic           ring_rst_n     = 1'b1;
  logic           test_mode      = 1'b0;
  logic           scan_en        = 1'b0;
  logic [63:0]    scan_in        = '0;
  logic [63:0]    scan_out;

  logic           desc_valid     = 1'b0;
  logic           desc_ready;
  logic [255:0]   desc_data      = '0;
  logic           cpl_valid;
  logic           cpl_ready      = 1'b0;
  logic [79:0]    cpl_data;

  logic           fr_req_valid;
  logic           fr_req_ready   = 1'b0;
  logic [42:0]    fr_req_addr;
  logic           fr_rsp_valid   = 1'b0;
  logic           fr_rsp_ready;
  logic [255:0]   fr_rsp_data    = '0;
  logic           fr_rsp_fault   = 1'b0;

  logic           wa_valid;
  logic           wa_ready       = 1'b0;
  logic [42:0]    wa_addr;
  logic [255:0]   wa_data;
  logic [31:0]    wa_strb;
  logic           wb_valid;
  logic           wb_ready       = 1'b0;
  logic [42:0]    wb_addr;
  logic [255:0]   wb_data;
  logic [31:0]    wb_strb;

  logic [511:0]   pt_in_data     = '0;
  logic [31:0]    pt_in_ctrl     = '0;
  logic [511:0]   pt_out_data;
  logic [31:0]    pt_out_ctrl;

  logic           ring_in_valid  = 1'b0;
  logic [31:0]    ring_in_data   = '0;
  logic           ring_out_valid;
  logic [31:0]    ring_out_data;

  alee_sge dut (
    .eng_clk        (eng_clk),
    .mesh_clk       (mesh_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .eng_rst_n      (eng_rst_n),
    .mesh_rst_n     (mesh_rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .fr_req_valid   (fr_req_valid),
    .fr_req_ready   (fr_req_ready),
    .fr_req_addr    (fr_req_addr),
    .fr_rsp_valid   (fr_rsp_valid),
    .fr_rsp_ready   (fr_rsp_ready),
    .fr_rsp_data    (fr_rsp_data),
    .fr_rsp_fault   (fr_rsp_fault),
    .wa_valid       (wa_valid),
    .wa_ready       (wa_ready),
    .wa_addr        (wa_addr),
    .wa_data        (wa_data),
    .wa_strb        (wa_strb),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .wb_strb        (wb_strb),
    .pt_in_data     (pt_in_data),
    .pt_in_ctrl     (pt_in_ctrl),
    .pt_out_data    (pt_out_data),
    .pt_out_ctrl    (pt_out_ctrl),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // The three functional clocks start at unrelated phases, and scan_clk is
  // held low because test_mode stays 0.

  realtime eng_edge_time = 0.0;

  initial begin
    #0.13;
    forever begin
      eng_clk = 1'b1;
      eng_edge_time = $realtime;
      #(ENG_HIGH_NS);
      eng_clk = 1'b0;
      #(ENG_LOW_NS);
    end
  end

  initial begin
    #0.37;
    forever begin
      mesh_clk = 1'b1;
      #(MESH_HALF_NS);
      mesh_clk = 1'b0;
      #(MESH_HALF_NS);
    end
  end

  initial begin
    #1.21;
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // ===========================================================================
  // Run state
  // ===========================================================================

  string        test_name        = "";
  string        case_path        = "";
  logic [319:0] commands [COMMANDS];
  int           errors           = 0;
  bit           finished         = 1'b0;

  int unsigned  fabric_latency   = 20;
  int unsigned  req_ready_pct    = 100;
  int unsigned  wa_ready_pct     = 100;
  int unsigned  wb_ready_pct     = 100;
  int unsigned  cpl_ready_pct    = 100;
  logic [31:0]  data_seed        = 32'h0;

  longint       eng_cycle        = 0;
  int           eng_release_edge = 0;
  longint       mesh_cycle       = 0;
  longint       ring_cycle       = 0;
  longint       last_progress    = 0;

  // Jobs and their fragments
  int           job_count        = 0;
  int           job_state        [JOBS];
  logic [79:0]  job_expected     [JOBS];
  int unsigned  job_start        [JOBS];
  int unsigned  job_length       [JOBS];
  bit           job_must_run     [JOBS];
  bit           job_may_abort    [JOBS];
  logic [7:0]   job_tag          [JOBS];
  logic [47:0]  job_base         [2][JOBS];
  bit           job_fence        [JOBS];
  bit           job_fence_seen   [JOBS];
  int           job_order        [JOBS];
  int           job_first_frag   [JOBS];
  int           job_frags        [JOBS];
  int unsigned  job_written      [2][JOBS];
  int unsigned  job_reset_bytes  [2][JOBS];
  int           job_top_offset   [2][JOBS];
  logic [42:0]  job_last_beat    [2][JOBS];
  bit           job_wrote        [2][JOBS];
  int           job_cursor       [2][JOBS];
  int           job_measure      [JOBS];
  int           job_engine       [JOBS];
  int           job_read_frag    [JOBS];
  int           job_read_beat    [JOBS];
  bit           job_read_rewind  [JOBS];
  logic [1:0]   job_end_status   [JOBS];

  int           frag_count       = 0;
  logic [47:0]  frag_source      [FRAGMENTS];
  int unsigned  frag_length      [FRAGMENTS];
  int unsigned  frag_offset      [FRAGMENTS];

  logic [15:0]  enable_mask      = 16'h00FF;

  int           active_jobs [$];
  int           lost_jobs   [$];
  int           accept_count     = 0;
  int           completions      = 0;
  int           ended_abnormally = 0;
  int           faults_seen      = 0;
  int           aborts_seen      = 0;
  int           jobs_lost        = 0;

  // Descriptor stream
  typedef struct {
    int           job;
    logic [255:0] word;
    int unsigned  stall;
  } descriptor_t;

  descriptor_t  desc_queue [$];
  int           open_job         = -1;
  int unsigned  stall_next       = 0;
  bit           stall_done       = 1'b0;
  int unsigned  presented_cycles = 0;

  // Fabric
  typedef struct {
    logic [42:0]  addr;
    bit           fault;
    longint       due;
  } read_t;

  read_t        read_queue [$];
  int           armed [logic [42:0]];
  longint       responses        = 0;
  longint       requests         = 0;
  int           fenced_active    = 0;

  // Write ports
  int           empty_beats      [2];
  longint       lost_since       = -1;
  int           lost_late_beats  [2];

  // Resets as the bench saw them at the last edge of each domain
  bit           eng_reset_seen   = 1'b0;
  bit           mesh_reset_seen  = 1'b0;
  bit           ring_reset_seen  = 1'b0;
  longint       mesh_reset_edge  = -100;

  // Ring
  logic [31:0]  ring_words [$];
  bit           ring_waiting     = 1'b0;
  bit           ring_ignore      = 1'b0;
  realtime      ring_released    = -1.0;

  // Measurements
  int           read_measure_state   = 0;
  int unsigned  read_measure_delay   = 0;
  int unsigned  read_measure_window  = 0;
  int           read_measure_figure  = 0;
  longint       read_measure_mark    = 0;
  longint       read_measure_count   = 0;
  real          read_measure_start   = 0.0;

  int           engine_measures      = 0;
  logic [7:0]   engine_tag           [MEASURES];
  int unsigned  engine_low           [MEASURES];
  int unsigned  engine_high          [MEASURES];
  int           engine_job           [MEASURES];
  longint       engine_cycle_low     [MEASURES];
  longint       engine_cycle_high    [MEASURES];
  int unsigned  engine_bytes_low     [MEASURES];
  int unsigned  engine_bytes_high    [MEASURES];
  int           engine_phase         [MEASURES];

  // Two jobs on engines of one merge column, interleaved on each write port
  bit           pair_on              = 1'b0;
  logic [7:0]   pair_tag             [2];
  int           pair_job             [2];
  int unsigned  pair_max_run         = 0;
  int unsigned  pair_min_beats       = 0;
  int           pair_last            [2];
  int unsigned  pair_run             [2];
  int unsigned  pair_beats           [2];

  // Pass-through history, indexed by mesh cycle
  logic [511:0] pt_data_history [4];
  logic [31:0]  pt_ctrl_history [4];
  bit           pt_history_valid [4];

  // Completion bound, descriptor port watch, fence across resets
  int unsigned  bound_cycles         = 0;
  int unsigned  job_bound            [JOBS];
  longint       job_due              [JOBS];
  bit           job_late             [JOBS];
  int           job_taken            [JOBS];
  logic [7:0]   hold_mask            = 8'h00;

  int unsigned  ready_jobs           = 0;
  int unsigned  ready_low            = 0;

  int unsigned  read_measure_minimum = 0;
  int           read_measure_open    = -1;

  int           fence_pending [$];
  int           fence_waiting [$];
  string        fence_what    [$];
  longint       fence_deadline       = 0;

  string        next_name            = "";

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s (time %0.3f ns)", test_name, message, $realtime);
    $error("%s", message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish(0);
    end
  endtask

  // ===========================================================================
  // Source memory and expected bytes
  // ===========================================================================

  function automatic logic [7:0] source_byte(input logic [47:0] address);
    logic [31:0] value;
    value = address[31:0] ^ {16'h0, address[47:32]} ^ data_seed;
    value = value * 32'h9E37_79B1;
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    return value[7:0];
  endfunction

  function automatic logic [255:0] source_beat(input logic [42:0] beat);
    logic [255:0] data;
    for (int lane = 0; lane < 32; lane++) begin
      data[8*lane +: 8] = source_byte({beat, lane[4:0]});
    end
    return data;
  endfunction

  // Fragment walk from the port's cursor; writes of one job come in order
  function automatic logic [47:0] stream_source(input int port, input int job,
                                                input int unsigned offset);
    int index;
    index = job_cursor[port][job];
    if (index >= job_frags[job] || frag_offset[job_first_frag[job] + index] > offset) begin
      index = 0;
    end
    while (index < job_frags[job]) begin
      int fragment;
      fragment = job_first_frag[job] + index;
      if (offset < frag_offset[fragment] + frag_length[fragment]) begin
        job_cursor[port][job] = index;
        return frag_source[fragment] + 48'(offset - frag_offset[fragment]);
      end
      index++;
    end
    return '1;
  endfunction

  // Each job's reads come in its own beat order: fragment by fragment, each
  // beat once.
  function automatic int fragment_beats(input int fragment);
    return (int'(frag_source[fragment][4:0]) + int'(frag_length[fragment]) + 31) / 32;
  endfunction

  function automatic bit next_read(input int job, output logic [42:0] beat);
    int fragment;
    if (job_read_frag[job] >= job_frags[job]) return 1'b0;
    fragment = job_first_frag[job] + job_read_frag[job];
    beat = frag_source[fragment][47:5] + 43'(job_read_beat[job]);
    return 1'b1;
  endfunction

  task automatic advance_read(input int job);
    job_read_beat[job]++;
    if (job_read_beat[job] >= fragment_beats(job_first_frag[job] + job_read_frag[job])) begin
      job_read_frag[job]++;
      job_read_beat[job] = 0;
    end
  endtask

  // After a mesh_clk reset the reads of a record not yet sent are issued
  // again. The scheduler may have issued REWIND_READS reads that the port
  // never showed, and holds REWIND_WALK records ahead of the one it reads,
  // so the first record not yet sent lies at most REWIND_WALK fragments past
  // the one that holds the read REWIND_READS beats on.
  function automatic int rewind_limit(input int job);
    int fragment;
    int beat;
    fragment = job_read_frag[job];
    beat = job_read_beat[job] + REWIND_READS;
    while (fragment < job_frags[job] && beat >= fragment_beats(job_first_frag[job] + fragment)) begin
      beat -= fragment_beats(job_first_frag[job] + fragment);
      fragment++;
    end
    return fragment + REWIND_WALK;
  endfunction

  function automatic int rewind_point(input int job, input logic [42:0] beat);
    if (!job_read_rewind[job]) return -1;
    for (int index = 0; index <= rewind_limit(job) && index < job_frags[job]; index++) begin
      if (frag_source[job_first_frag[job] + index][47:5] == beat) return index;
    end
    return -1;
  endfunction

  // ===========================================================================
  // Job bookkeeping
  // ===========================================================================

  function automatic bit job_open(input int job);
    return job_state[job] == STATE_QUEUED || job_state[job] == STATE_ACCEPTED;
  endfunction

  task automatic remove_active(input int job);
    foreach (active_jobs[index]) begin
      if (active_jobs[index] == job) begin
        active_jobs.delete(index);
        return;
      end
    end
  endtask

  task automatic register_job(input logic [255:0] data);
    int job;
    if (job_count >= JOBS) begin
      fail("job table full");
      return;
    end
    job = job_count;
    job_count++;
    job_state[job]      = STATE_QUEUED;
    job_expected[job]   = data[79:0];
    job_start[job]      = data[111:80];
    job_length[job]     = data[143:112];
    job_must_run[job]   = data[144];
    job_may_abort[job]  = 1'b0;
    job_tag[job]        = data[7:0];
    job_fence[job]      = 1'b0;
    job_fence_seen[job] = 1'b0;
    job_order[job]      = -1;
    job_first_frag[job] = frag_count;
    job_frags[job]      = 0;
    job_measure[job]    = -1;
    job_engine[job]     = -1;
    job_read_frag[job]  = 0;
    job_read_beat[job]  = 0;
    job_read_rewind[job] = 1'b0;
    job_end_status[job] = STATUS_OK;
    for (int port = 0; port < 2; port++) begin
      job_written[port][job]     = 0;
      job_reset_bytes[port][job] = 0;
      job_top_offset[port][job]  = -1;
      job_last_beat[port][job]   = '0;
      job_wrote[port][job]       = 1'b0;
      job_cursor[port][job]      = 0;
    end
    for (int side = 0; side < 2; side++) begin
      if (pair_on && pair_job[side] < 0 && pair_tag[side] == data[7:0]) begin
        pair_job[side] = job;
        break;
      end
    end
    for (int index = 0; index < engine_measures; index++) begin
      if (engine_job[index] < 0 && engine_tag[index] == data[7:0]) begin
        engine_job[index] = job;
        job_measure[job]  = index;
        break;
      end
    end
    watch_register(job);
    active_jobs.push_back(job);
    open_job = job;
  endtask

  task automatic add_descriptor(input logic [255:0] word);
    int job;
    descriptor_t entry;
    job = open_job;
    if (job < 0 || frag_count >= FRAGMENTS) begin
      fail("case file: descriptor outside a job");
      return;
    end
    if (word[168]) begin
      job_base[0][job] = word[111:64];
      job_base[1][job] = word[159:112];
      job_fence[job]   = word[170];
      if (word[170]) fenced_active++;
    end
    frag_source[frag_count] = word[47:0];
    frag_length[frag_count] = word[63:48];
    frag_offset[frag_count] = 0;
    if (job_frags[job] > 0) begin
      frag_offset[frag_count] = frag_offset[frag_count - 1] + frag_length[frag_count - 1];
    end
    frag_count++;
    job_frags[job]++;
    entry.job   = job;
    entry.word  = word;
    entry.stall = stall_next;
    stall_next  = 0;
    desc_queue.push_back(entry);
    if (word[169]) open_job = -1;
  endtask

  task automatic close_job(input int job, input int state, input logic [1:0] status);
    if (job_fence[job] && job_open(job)) fenced_active--;
    job_end_status[job] = status;
    job_state[job] = state;
    remove_active(job);
  endtask

  // Every job accepted before a fenced job must have completed before the
  // fenced job's first read or write is seen. A completion can wait for
  // cpl_ready after its engine has released the fence, so a job whose bytes
  // have all been taken on both ports counts as completed here.
  function automatic bit bytes_out(input int job);
    int unsigned done_bytes;
    done_bytes = (job_expected[job][9:8] == STATUS_OK) ? job_length[job]
                                                       : job_expected[job][79:48] - job_start[job];
    if (job_may_abort[job]) begin
      return job_reset_bytes[0][job] == done_bytes && job_reset_bytes[1][job] == done_bytes &&
             job_top_offset[0][job] + 1 == int'(done_bytes) &&
             job_top_offset[1][job] + 1 == int'(done_bytes);
    end
    return job_written[0][job] == done_bytes && job_written[1][job] == done_bytes &&
           job_top_offset[0][job] + 1 == int'(done_bytes) &&
           job_top_offset[1][job] + 1 == int'(done_bytes);
  endfunction

  task automatic check_fence(input int job, input string what);
    bit deferred;
    if (!job_fence[job] || job_fence_seen[job]) return;
    job_fence_seen[job] = 1'b1;
    deferred = 1'b0;
    for (int other = 0; other < job_count; other++) begin
      if (job_order[other] >= 0 && job_order[other] < job_order[job] && job_open(other) &&
          !bytes_out(other)) begin
        if (fence_may_wait(other)) begin
          deferred = 1'b1;
          continue;
        end
        fail($sformatf("fenced job tag %02x: %s before job tag %02x, accepted earlier, completed",
                       job_tag[job], what, job_tag[other]));
      end
    end
    if (deferred) fence_defer(job, what);
  endtask

  // ===========================================================================
  // Completion bound, descriptor port watch and fence across resets
  // ===========================================================================

  function automatic int job_of_tag(input logic [7:0] tag);
    for (int index = job_count - 1; index >= 0; index--) begin
      if (job_tag[index] == tag) return index;
    end
    return -1;
  endfunction

  function automatic int beats_total(input int job);
    int count;
    count = 0;
    for (int index = 0; index < job_frags[job]; index++) count += fragment_beats(job_first_frag[job] + index);
    return count;
  endfunction

  function automatic int beats_read(input int job);
    int count;
    count = job_read_beat[job];
    for (int index = 0; index < job_read_frag[job] && index < job_frags[job]; index++) begin
      count += fragment_beats(job_first_frag[job] + index);
    end
    return count;
  endfunction

  function automatic string held_engines();
    string text;
    text = "";
    for (int engine = 0; engine < 8; engine++) begin
      if (hold_mask[engine]) text = {text, $sformatf(" %0d", engine)};
    end
    return (text == "") ? "" : {" while CONTROL.hold is set on engine", text};
  endfunction

  task automatic watch_register(input int job);
    job_bound[job] = bound_cycles;
    job_due[job]   = -1;
    job_late[job]  = 1'b0;
    job_taken[job] = 0;
  endtask

  task automatic watch_accept(input int job, input bit first);
    job_taken[job]++;
    if (first && job_bound[job] != 0) job_due[job] = eng_cycle + longint'(job_bound[job]);
  endtask

  // CONTROL.hold of an engine, as its node acknowledged the write
  task automatic hold_step(input logic [31:0] request, input logic [31:0] response);
    if (request[31:30] == 2'd1 && request[29:26] >= 4'd1 && request[29:26] <= 4'd8 &&
        request[25:20] == 6'h01 && response[31:30] == 2'd3) begin
      hold_mask[int'(request[29:26]) - 1] = response[0];
    end
  endtask

  function automatic int jobs_outstanding();
    int count;
    count = 0;
    foreach (active_jobs[index]) begin
      if (job_state[active_jobs[index]] == STATE_ACCEPTED) count++;
    end
    return count;
  endfunction

  // Every queue entry holds a descriptor of a job that has not completed
  function automatic int descriptors_held();
    int count;
    count = 0;
    foreach (active_jobs[index]) begin
      if (job_state[active_jobs[index]] == STATE_ACCEPTED) count += job_taken[active_jobs[index]];
    end
    return count;
  endfunction

  // An earlier job that a mesh_clk reset may have aborted, and that has
  // written nothing since, may have retired before the fence was released
  // while its ABORT completion still waits in the completion FIFO. The
  // check is kept open while completions leave, and the job must then be
  // gone without having written a byte.
  function automatic bit fence_may_wait(input int job);
    return job_may_abort[job] && job_reset_bytes[0][job] == 0 && job_reset_bytes[1][job] == 0;
  endfunction

  task automatic fence_defer(input int job, input string what);
    for (int other = 0; other < job_count; other++) begin
      if (job_order[other] >= 0 && job_order[other] < job_order[job] && job_open(other) &&
          !bytes_out(other) && fence_may_wait(other)) begin
        fence_pending.push_back(job);
        fence_waiting.push_back(other);
        fence_what.push_back(what);
      end
    end
    if (fence_deadline < eng_cycle + FENCE_GRACE) fence_deadline = eng_cycle + FENCE_GRACE;
  endtask

  task automatic watch_step();
    // Completion bound
    foreach (active_jobs[index]) begin
      int job;
      job = active_jobs[index];
      if (job_due[job] >= 0 && !job_late[job] && eng_cycle > job_due[job]) begin
        job_late[job] = 1'b1;
        fail($sformatf("job tag %02x not completed within %0d eng_clk cycles of its acceptance%s: %0d of %0d beats read, %0d of %0d bytes taken on A and %0d on B, %0d reads outstanding at the fabric",
                       job_tag[job], job_bound[job], held_engines(), beats_read(job), beats_total(job),
                       job_written[0][job], job_length[job], job_written[1][job], read_queue.size()));
      end
    end

    // desc_ready low with an engine enabled, room in the queue and fewer
    // jobs outstanding than the stall limit
    if (ready_jobs != 0 && eng_release_edge >= 3 && desc_valid && desc_ready !== 1'b1 &&
        enable_mask[7:0] != 8'h00 && jobs_outstanding() < int'(ready_jobs) &&
        descriptors_held() <= QUEUE_ENTRIES - READY_MARGIN) begin
      ready_low++;
      if (ready_low == READY_SLACK) begin
        fail($sformatf("desc_ready low for %0d eng_clk cycles with a descriptor offered, %0d jobs outstanding (stall at %0d) and at most %0d of %0d queue entries in use",
                       READY_SLACK, jobs_outstanding(), ready_jobs, descriptors_held(), QUEUE_ENTRIES));
      end
    end else begin
      ready_low = 0;
    end

    // Deferred fence checks
    if (cpl_valid === 1'b1 && !cpl_ready) fence_deadline = eng_cycle + FENCE_GRACE;
    if (fence_pending.size() != 0 && eng_cycle > fence_deadline) begin
      while (fence_pending.size() != 0) begin
        int job;
        int other;
        string what;
        job   = fence_pending.pop_front();
        other = fence_waiting.pop_front();
        what  = fence_what.pop_front();
        if (job_open(other) || job_reset_bytes[0][other] != 0 || job_reset_bytes[1][other] != 0) begin
          fail($sformatf("fenced job tag %02x: %s before job tag %02x, accepted earlier, completed",
                         job_tag[job], what, job_tag[other]));
        end
      end
    end
  endtask

  task automatic read_window_check(input real percent);
    int job;
    if (read_measure_figure > 1) begin
      $display("NOTE %s: read port %0.1f beats per 100 mesh_clk cycles from %0.0f to %0.0f ns",
               test_name, percent, read_measure_start, $realtime);
    end
    if (read_measure_minimum != 0 && percent < real'(read_measure_minimum)) begin
      fail($sformatf("read port took %0.1f beats per 100 mesh_clk cycles in the window, expected at least %0d",
                     percent, read_measure_minimum));
    end
    if (read_measure_open >= 0) begin
      job = job_of_tag(read_measure_open[7:0]);
      if (job < 0 || !job_open(job)) begin
        fail($sformatf("job tag %02x ended before the read rate window closed", read_measure_open[7:0]));
      end
    end
  endtask

  // ===========================================================================
  // Chained case
  // ===========================================================================
  // A run may take a second case file (+then=NAME). It starts from all three
  // resets and the bench's default settings, and counts its own responses.

  task automatic restart();
    fabric_latency       = 20;
    req_ready_pct        = 100;
    wa_ready_pct         = 100;
    wb_ready_pct         = 100;
    cpl_ready_pct        = 100;
    bound_cycles         = 0;
    ready_jobs           = 0;
    stall_next           = 0;
    pair_on              = 1'b0;
    read_measure_state   = 0;
    read_measure_minimum = 0;
    read_measure_open    = -1;
    responses            = 0;

    // Each reset falls just after an edge of its own clock, as in a reset
    // run, so that no edge meets it at the instant it falls
    @(posedge eng_clk);
    #(RELEASE_NS);
    eng_rst_n    = 1'b0;
    @(posedge mesh_clk);
    #(RELEASE_NS);
    mesh_rst_n   = 1'b0;
    @(posedge ring_clk);
    #(RELEASE_NS);
    ring_rst_n   = 1'b0;
    accept_count = 0;
    enable_mask  = 16'h00FF;
    hold_mask    = 8'h00;
    repeat (12) @(posedge ring_clk);
    @(posedge eng_clk);
    #(RELEASE_NS);
    eng_rst_n = 1'b1;
    @(posedge mesh_clk);
    #(RELEASE_NS);
    mesh_rst_n = 1'b1;
    @(posedge ring_clk);
    #(RELEASE_NS);
    ring_rst_n    = 1'b1;
    ring_released = $realtime;
    wait_eng(20);
  endtask

  task automatic run_next();
    string path;
    if (read_measure_state != 0 && read_measure_state != 4) begin
      fail("read rate window did not finish inside the case");
    end
    restart();
    test_name = next_name;
    path = {"tests/cases/", next_name, ".hex"};
    for (int index = 0; index < COMMANDS; index++) commands[index] = '0;
    $readmemh(path, commands);
    if (commands[0] == '0) fail($sformatf("case file %s is missing or empty", path));
    $display("NOTE %s: case file %s", test_name, path);
    run_commands();
    while (!all_done()) @(posedge eng_clk);
    wait_eng(200);
  endtask

  // ===========================================================================
  // Descriptor port and completion sink (eng_clk)
  // ===========================================================================

  task automatic accept_descriptor();
    descriptor_t entry;
    if (desc_queue.size() == 0) begin
      fail("descriptor accepted while the bench offered none");
      return;
    end
    entry = desc_queue.pop_front();
    watch_accept(entry.job, entry.word[168]);
    if (entry.stall != 0 && presented_cycles < entry.stall) begin
      fail($sformatf("descriptor accepted after %0d cycles, expected no acceptance within %0d",
                     presented_cycles, entry.stall));
    end
    if (entry.word[168]) begin
      job_state[entry.job] = STATE_ACCEPTED;
      job_order[entry.job] = accept_count;
      accept_count++;

      // With one engine enabled the job's engine is known
      if (enable_mask[7:0] != 0 && (enable_mask[7:0] & (enable_mask[7:0] - 8'd1)) == 0) begin
        for (int engine = 0; engine < 8; engine++) begin
          if (enable_mask[engine]) job_engine[entry.job] = engine;
        end
      end
    end
    presented_cycles = 0;
    last_progress = eng_cycle;
  endtask

  task automatic take_completion(input logic [79:0] data);
    int job;
    logic [79:0] expected;
    int unsigned done_bytes;
    job = -1;
    foreach (active_jobs[index]) begin
      if (job_state[active_jobs[index]] == STATE_ACCEPTED && job_tag[active_jobs[index]] == data[7:0]) begin
        job = active_jobs[index];
        break;
      end
    end
    completions++;
    last_progress = eng_cycle;
    fence_deadline = eng_cycle + FENCE_GRACE;
    if (job < 0) begin
      fail($sformatf("completion %020x for tag %02x with no job outstanding", data, data[7:0]));
      return;
    end

    // Jobs of one engine complete in their order
    if (job_engine[job] >= 0) begin
      foreach (active_jobs[index]) begin
        int other;
        other = active_jobs[index];
        if (job_engine[other] == job_engine[job] && job_state[other] == STATE_ACCEPTED &&
            job_order[other] < job_order[job]) begin
          fail($sformatf("completion tag %02x on engine %0d before tag %02x, accepted earlier on that engine",
                         data[7:0], job_engine[job], job_tag[other]));
        end
      end
    end

    expected = job_expected[job];
    if (data[15:10] != 6'd0) begin
      fail($sformatf("completion tag %02x: bits 15:10 are %02x", data[7:0], data[15:10]));
    end
    if (data[9:8] == STATUS_ABORT && expected[9:8] != STATUS_ABORT) begin
      if (!job_may_abort[job]) begin
        fail($sformatf("completion tag %02x: ABORT, no reset could have aborted it", data[7:0]));
      end else if (job_must_run[job]) begin
        fail($sformatf("completion tag %02x: ABORT, but the job had no read issued and must run",
                       data[7:0]));
      end else if (data[79:16] != '0) begin
        fail($sformatf("completion tag %02x: ABORT with crc %08x bytes %0d, expected zero",
                       data[7:0], data[47:16], data[79:48]));
      end
      for (int port = 0; port < 2; port++) begin
        if (job_reset_bytes[port][job] != 0) begin
          fail($sformatf("completion tag %02x: ABORT, but port %s took %0d of its bytes after the mesh_clk reset",
                         data[7:0], port ? "B" : "A", job_reset_bytes[port][job]));
        end
      end
      ended_abnormally++;
      aborts_seen++;
      close_job(job, STATE_DONE, STATUS_ABORT);
      return;
    end

    if (data !== expected) begin
      fail($sformatf("completion tag %02x: status %0d crc %08x bytes %0d, expected status %0d crc %08x bytes %0d",
                     data[7:0], data[9:8], data[47:16], data[79:48],
                     expected[9:8], expected[47:16], expected[79:48]));
    end

    if (expected[9:8] == STATUS_OK && job_read_frag[job] != job_frags[job]) begin
      fail($sformatf("completion tag %02x: OK before every beat of the job was read", data[7:0]));
    end

    // Every byte of the job must have left both ports before the completion
    done_bytes = (expected[9:8] == STATUS_OK) ? job_length[job] : expected[79:48] - job_start[job];
    for (int port = 0; port < 2; port++) begin
      if (job_written[port][job] != done_bytes || job_top_offset[port][job] + 1 != int'(done_bytes)) begin
        fail($sformatf("completion tag %02x: port %s had taken %0d bytes up to offset %0d, expected %0d before the completion",
                       data[7:0], port ? "B" : "A", job_written[port][job],
                       job_top_offset[port][job], done_bytes));
      end
    end
    if (expected[9:8] != STATUS_OK) begin
      ended_abnormally++;
      faults_seen++;
    end
    close_job(job, STATE_DONE, expected[9:8]);
  endtask

  logic         cpl_valid_before = 1'b0;
  logic [79:0]  cpl_data_before  = '0;
  bit           cpl_taken_before = 1'b0;

  initial begin
    forever begin
      @(posedge eng_clk);
      eng_cycle++;

      // Outputs are judged only once reset has acted at an edge
      if (eng_cycle == 1) begin
        eng_reset_seen = !eng_rst_n;
        continue;
      end

      // The logic leaves reset two cycles after the release, so desc_ready
      // stays low up to the third edge
      if (eng_reset_seen) begin
        eng_release_edge = 1;
      end else if (eng_release_edge < 3) begin
        eng_release_edge++;
        if (desc_ready !== 1'b0) begin
          fail($sformatf("desc_ready high at eng_clk edge %0d after the release", eng_release_edge));
        end
      end

      // Nothing is accepted or offered while eng_clk was in reset at the last edge
      if (eng_reset_seen) begin
        if (desc_ready !== 1'b0) fail("desc_ready not low in eng_clk reset");
        if (cpl_valid !== 1'b0) fail("cpl_valid not low in eng_clk reset");
      end else begin
        if (desc_valid && desc_ready === 1'b1) accept_descriptor();
        if (eng_rst_n && cpl_valid_before && !cpl_taken_before &&
            (cpl_valid !== 1'b1 || cpl_data !== cpl_data_before)) begin
          fail("cpl_valid or cpl_data changed before the transfer");
        end
        if (cpl_valid === 1'b1 && cpl_ready) take_completion(cpl_data);
        watch_step();
      end

      cpl_valid_before = !eng_reset_seen && cpl_valid === 1'b1;
      cpl_data_before  = cpl_data;
      cpl_taken_before = cpl_ready;
      eng_reset_seen   = !eng_rst_n;

      #(DRIVE_NS);
      cpl_ready = ($urandom_range(99) < cpl_ready_pct);
      if (desc_queue.size() != 0) begin
        desc_valid = 1'b1;
        desc_data  = desc_queue[0].word;
        presented_cycles++;
        if (desc_queue[0].stall != 0 && presented_cycles >= desc_queue[0].stall) stall_done = 1'b1;
      end else begin
        desc_valid = 1'b0;
        desc_data  = '0;
      end
    end
  end

  // ===========================================================================
  // Fabric: read port, write sinks and pass-through (mesh_clk)
  // ===========================================================================

  task automatic accept_request(input logic [42:0] addr);
    read_t entry;
    int owner;
    int fragment;
    requests++;
    last_progress = eng_cycle;
    entry.addr  = addr;
    entry.fault = armed.exists(addr);
    entry.due   = mesh_cycle + fabric_latency;
    if (entry.fault) armed[addr]++;
    read_queue.push_back(entry);
    if (read_queue.size() > MAX_OUTSTANDING) begin
      fail($sformatf("%0d reads outstanding, more than %0d", read_queue.size(), MAX_OUTSTANDING));
    end

    // Owner: the open job whose next read this is, else a closed one
    owner = -1;
    foreach (active_jobs[index]) begin
      logic [42:0] beat;
      if (next_read(active_jobs[index], beat) && beat == addr) begin
        owner = active_jobs[index];
        break;
      end
    end
    if (owner < 0) begin
      foreach (active_jobs[index]) begin
        int point;
        point = rewind_point(active_jobs[index], addr);
        if (point >= 0) begin
          owner = active_jobs[index];
          job_read_frag[owner]   = point;
          job_read_beat[owner]   = 0;
          job_read_rewind[owner] = 1'b0;
          break;
        end
      end
    end
    if (owner >= 0) begin
      advance_read(owner);
      check_fence(owner, "read issued");
      return;
    end

    for (int job = job_count - 1; job >= 0; job--) begin
      logic [42:0] beat;
      if (!job_open(job) && next_read(job, beat) && beat == addr) begin
        owner = job;
        break;
      end
    end
    // A job reads nothing after its OK or FAULT completion. An aborted
    // job's reads may be issued again after the flush.
    if (owner < 0) begin
      fail($sformatf("read request for beat %011x, which is no job's next read", addr));
      return;
    end
    fragment = job_read_frag[owner];
    advance_read(owner);
    if (job_state[owner] == STATE_LOST) begin
      if (mesh_cycle > lost_since + LOST_GRACE) begin
        fail($sformatf("read request for beat %011x of job tag %02x, lost to the eng_clk reset, after the flush",
                       addr, job_tag[owner]));
      end
    end else if (job_end_status[owner] != STATUS_ABORT) begin
      fail($sformatf("read request for beat %011x of job tag %02x, fragment %0d, after its %s completion",
                     addr, job_tag[owner], fragment, job_end_status[owner] == STATUS_OK ? "OK" : "FAULT"));
    end
  endtask

  task automatic write_beat(input int port, input logic [42:0] addr, input logic [255:0] data,
                            input logic [31:0] strb);
    int job;
    int lane;
    bit lost;
    logic [47:0] first_byte;
    string name;
    name = port ? "B" : "A";

    // An empty beat is no progress: an engine caught in a loop of ends sends nothing else
    if (strb == '0) begin
      empty_beats[port]++;
      return;
    end
    last_progress = eng_cycle;
    lane = 0;
    while (!strb[lane]) lane++;
    first_byte = {addr, lane[4:0]};

    // Owner: the open job, or a job lost to an eng_clk reset, whose range holds the first byte
    job = -1;
    lost = 1'b0;
    foreach (active_jobs[index]) begin
      int candidate;
      candidate = active_jobs[index];
      if (first_byte >= job_base[port][candidate] + 48'(job_start[candidate]) &&
          first_byte <  job_base[port][candidate] + 48'(job_start[candidate] + job_length[candidate])) begin
        job = candidate;
        break;
      end
    end
    if (job < 0) begin
      foreach (lost_jobs[index]) begin
        int candidate;
        candidate = lost_jobs[index];
        if (first_byte >= job_base[port][candidate] + 48'(job_start[candidate]) &&
            first_byte <  job_base[port][candidate] + 48'(job_start[candidate] + job_length[candidate])) begin
          job = candidate;
          lost = 1'b1;
          break;
        end
      end
    end
    if (job < 0) begin
      fail($sformatf("port %s beat %011x strobes %08x: no open job's destination holds byte %012x",
                     name, addr, strb, first_byte));
      return;
    end
    if (lost && mesh_cycle > lost_since + LOST_GRACE) begin
      lost_late_beats[port]++;
      if (lost_late_beats[port] > 1) begin
        fail($sformatf("port %s: beat %011x of a job lost to the eng_clk reset, after the flush",
                       name, addr));
      end
    end
    if (!lost) check_fence(job, "write issued");

    if (job_wrote[port][job] && addr <= job_last_beat[port][job]) begin
      fail($sformatf("port %s tag %02x: beat %011x after beat %011x", name, job_tag[job], addr,
                     job_last_beat[port][job]));
    end
    job_wrote[port][job]     = 1'b1;
    job_last_beat[port][job] = addr;
    if (!lost) interleave_step(port, job);

    for (int index = 0; index < 32; index++) begin
      logic [47:0] byte_address;
      logic [47:0] offset;
      logic [47:0] source;
      if (!strb[index]) continue;
      byte_address = {addr, index[4:0]};
      offset = byte_address - job_base[port][job] - 48'(job_start[job]);
      if (byte_address < job_base[port][job] + 48'(job_start[job]) || offset >= 48'(job_length[job])) begin
        fail($sformatf("port %s tag %02x: strobe on byte %012x outside the job's destination",
                       name, job_tag[job], byte_address));
        continue;
      end
      source = stream_source(port, job, int'(offset));
      if (data[8*index +: 8] !== source_byte(source)) begin
        fail($sformatf("port %s tag %02x: byte %012x (stream byte %0d, source %012x) is %02x, expected %02x",
                       name, job_tag[job], byte_address, job_start[job] + offset, source,
                       data[8*index +: 8], source_byte(source)));
      end
      job_written[port][job]++;
      job_reset_bytes[port][job]++;
      if (int'(offset) > job_top_offset[port][job]) job_top_offset[port][job] = int'(offset);
    end

    if (port == 0 && job_measure[job] >= 0) measure_engine_step(job);
  endtask

  // A beat of one job of the pair while the other has begun on the port and
  // still has bytes to write counts toward a run. The merge column shares
  // its grants between both engines, so a long run means one engine starved.
  task automatic interleave_step(input int port, input int job);
    int side;
    int other;
    if (!pair_on || (job != pair_job[0] && job != pair_job[1])) return;
    side  = (job == pair_job[1]) ? 1 : 0;
    other = pair_job[1 - side];
    if (other < 0 || !job_wrote[port][other] || job_written[port][other] >= job_length[other]) begin
      pair_last[port] = -1;
      return;
    end
    if (pair_last[port] == side) begin
      pair_run[port]++;
    end else begin
      pair_run[port] = 1;
    end
    pair_last[port] = side;
    pair_beats[port]++;
    if (pair_run[port] > pair_max_run) begin
      fail($sformatf("port %s: %0d beats of tag %02x in a row while tag %02x waited to write",
                     port ? "B" : "A", pair_run[port], job_tag[job], job_tag[other]));
    end
  endtask

  task automatic measure_engine_step(input int job);
    int index;
    index = job_measure[job];
    if (engine_phase[index] == 0 && job_written[0][job] >= engine_low[index]) begin
      engine_phase[index]      = 1;
      engine_cycle_low[index]  = eng_cycle;
      engine_bytes_low[index]  = job_written[0][job];
    end else if (engine_phase[index] == 1 && job_written[0][job] >= engine_high[index]) begin
      engine_phase[index]      = 2;
      engine_cycle_high[index] = eng_cycle;
      engine_bytes_high[index] = job_written[0][job];
    end
  endtask

  task automatic read_measure_step(input bit response);
    case (read_measure_state)
      1: if (response) begin
           read_measure_state = 2;
           read_measure_mark  = mesh_cycle + read_measure_delay;
         end
      2: if (mesh_cycle >= read_measure_mark) begin
           read_measure_state = 3;
           read_measure_mark  = mesh_cycle + read_measure_window;
           read_measure_count = 0;
           read_measure_start = $realtime;
         end
      3: begin
           if (mesh_cycle >= read_measure_mark) begin
             real percent;
             percent = 100.0 * real'(read_measure_count) / real'(read_measure_window);
             read_measure_state = 4;
             if (read_measure_figure == 0) begin
               $display("FIGURE read_beats_pct %0.1f", percent);
               $display("FIGURE steady_start_ns %0.0f", read_measure_start);
               $display("FIGURE steady_end_ns %0.0f", $realtime);
             end else if (read_measure_figure == 1) begin
               $display("FIGURE long_job_read_beats_pct %0.1f", percent);
             end
             read_window_check(percent);
           end else if (response) begin
             read_measure_count++;
           end
         end
      default: ;
    endcase
  endtask

  logic         req_valid_before  = 1'b0;
  logic [42:0]  req_addr_before   = '0;
  bit           req_taken_before  = 1'b0;
  logic         wa_valid_before   = 1'b0;
  logic [330:0] wa_beat_before    = '0;
  bit           wa_taken_before   = 1'b0;
  logic         wb_valid_before   = 1'b0;
  logic [330:0] wb_beat_before    = '0;
  bit           wb_taken_before   = 1'b0;

  initial begin
    for (int index = 0; index < 4; index++) pt_history_valid[index] = 1'b0;
    empty_beats[0] = 0;
    empty_beats[1] = 0;
    lost_late_beats[0] = 0;
    lost_late_beats[1] = 0;

    forever begin
      bit response;
      @(posedge mesh_clk);
      mesh_cycle++;
      response = 1'b0;
      if (mesh_cycle == 1) begin
        mesh_reset_seen = !mesh_rst_n;
        continue;
      end

      // Pass-through: two stages, control cleared in reset
      if (mesh_cycle >= 4 && pt_history_valid[int'((mesh_cycle - 3) % 4)]) begin
        logic [511:0] data;
        logic [31:0]  ctrl;
        data = pt_data_history[int'((mesh_cycle - 3) % 4)];
        ctrl = pt_ctrl_history[int'((mesh_cycle - 3) % 4)];
        if (pt_out_data !== data) begin
          fail($sformatf("pt_out_data is not pt_in_data of two cycles before"));
        end
        if (mesh_reset_seen) begin
          if (pt_out_ctrl !== 32'h0) fail($sformatf("pt_out_ctrl %08x in mesh_clk reset", pt_out_ctrl));
        end else if (mesh_cycle - mesh_reset_edge <= 8) begin
          if (pt_out_ctrl !== ctrl && pt_out_ctrl !== 32'h0) begin
            fail($sformatf("pt_out_ctrl %08x after mesh_clk reset, expected %08x or zero",
                           pt_out_ctrl, ctrl));
          end
        end else if (pt_out_ctrl !== ctrl) begin
          fail($sformatf("pt_out_ctrl %08x, expected %08x", pt_out_ctrl, ctrl));
        end
      end

      if (mesh_reset_seen) begin
        if (fr_req_valid !== 1'b0) fail("fr_req_valid not low in mesh_clk reset");
        if (fr_rsp_ready !== 1'b0) fail("fr_rsp_ready not low in mesh_clk reset");
        if (wa_valid !== 1'b0) fail("wa_valid not low in mesh_clk reset");
        if (wb_valid !== 1'b0) fail("wb_valid not low in mesh_clk reset");
        mesh_reset_edge = mesh_cycle;
      end else begin

        // Read responses: the block must take every response it asked for
        if (fr_rsp_valid) begin
          if (fr_rsp_ready === 1'b1) begin
            void'(read_queue.pop_front());
            responses++;
            response = 1'b1;
            last_progress = eng_cycle;
          end else if (mesh_cycle - mesh_reset_edge > 4) begin
            fail("fr_rsp_ready low with a response outstanding");
          end
        end

        // A reset asserted since the last edge may drop a beat not yet taken
        if (mesh_rst_n && req_valid_before && !req_taken_before &&
            (fr_req_valid !== 1'b1 || fr_req_addr !== req_addr_before)) begin
          fail("fr_req_valid or fr_req_addr changed before the transfer");
        end
        if (fr_req_valid === 1'b1 && fr_req_ready) accept_request(fr_req_addr);

        if (mesh_rst_n && wa_valid_before && !wa_taken_before &&
            (wa_valid !== 1'b1 || {wa_addr, wa_data, wa_strb} !== wa_beat_before)) begin
          fail("port A beat changed before the transfer");
        end
        if (mesh_rst_n && wb_valid_before && !wb_taken_before &&
            (wb_valid !== 1'b1 || {wb_addr, wb_data, wb_strb} !== wb_beat_before)) begin
          fail("port B beat changed before the transfer");
        end
        if (wa_valid === 1'b1 && wa_ready) write_beat(0, wa_addr, wa_data, wa_strb);
        if (wb_valid === 1'b1 && wb_ready) write_beat(1, wb_addr, wb_data, wb_strb);
      end

      read_measure_step(response);

      req_valid_before = !mesh_reset_seen && fr_req_valid === 1'b1;
      req_addr_before  = fr_req_addr;
      req_taken_before = fr_req_ready;
      wa_valid_before  = !mesh_reset_seen && wa_valid === 1'b1;
      wa_beat_before   = {wa_addr, wa_data, wa_strb};
      wa_taken_before  = wa_ready;
      wb_valid_before  = !mesh_reset_seen && wb_valid === 1'b1;
      wb_beat_before   = {wb_addr, wb_data, wb_strb};
      wb_taken_before  = wb_ready;
      mesh_reset_seen  = !mesh_rst_n;

      // The fabric shares mesh_rst_n and drops its outstanding reads
      if (!mesh_rst_n) read_queue.delete();

      #(DRIVE_NS);
      for (int word = 0; word < 16; word++) pt_in_data[32*word +: 32] = $urandom;
      pt_in_ctrl = $urandom;
      pt_data_history[int'(mesh_cycle % 4)]  = pt_in_data;
      pt_ctrl_history[int'(mesh_cycle % 4)]  = pt_in_ctrl;
      pt_history_valid[int'(mesh_cycle % 4)] = 1'b1;

      if (!mesh_rst_n) begin
        fr_req_ready = 1'b0;
        wa_ready     = 1'b0;
        wb_ready     = 1'b0;
        fr_rsp_valid = 1'b0;
        fr_rsp_fault = 1'b0;
      end else begin
        fr_req_ready = ($urandom_range(99) < req_ready_pct);
        wa_ready     = ($urandom_range(99) < wa_ready_pct);
        wb_ready     = ($urandom_range(99) < wb_ready_pct);
        if (read_queue.size() != 0 && read_queue[0].due <= mesh_cycle) begin
          if (!fr_rsp_valid || response) begin
            fr_rsp_valid = 1'b1;
            fr_rsp_fault = read_queue[0].fault;
            fr_rsp_data  = read_queue[0].fault ? {8{32'hDEAD_BEEF}} : source_beat(read_queue[0].addr);
          end
        end else begin
          fr_rsp_valid = 1'b0;
          fr_rsp_fault = 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Register ring (ring_clk)
  // ===========================================================================

  initial begin
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      if (ring_cycle == 1) begin
        ring_reset_seen = !ring_rst_n;
        continue;
      end
      if (ring_reset_seen) begin
        if (ring_out_valid !== 1'b0) fail("ring_out_valid not low in ring_clk reset");
      end else if (ring_out_valid === 1'b1) begin
        if (ring_waiting) begin
          ring_words.push_back(ring_out_data);
        end else if (!ring_ignore) begin
          fail($sformatf("ring word %08x with no request outstanding", ring_out_data));
        end
      end
      ring_reset_seen = !ring_rst_n;
    end
  end

  task automatic ring_transaction(input logic [31:0] request, input logic [31:0] expected,
                                  input logic [55:0] flags, input logic [31:0] alternate);
    // A request that follows a ring reset goes out in the first cycle after it
    if ($realtime == ring_released) begin
      #(DRIVE_NS - RELEASE_NS);
    end else begin
      @(posedge ring_clk);
      #(DRIVE_NS);
    end
    ring_ignore   = 1'b0;
    ring_words.delete();
    ring_waiting  = !flags[0];
    ring_in_valid = 1'b1;
    ring_in_data  = request;
    @(posedge ring_clk);
    #(DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    if (flags[0]) begin
      ring_ignore = 1'b1;
      return;
    end
    ring_response(request, expected, flags, alternate);
  endtask

  task automatic ring_response(input logic [31:0] request, input logic [31:0] expected,
                               input logic [55:0] flags, input logic [31:0] alternate);
    longint deadline;
    deadline = ring_cycle + RING_LIMIT;
    while (ring_words.size() == 0 && ring_cycle < deadline) @(posedge ring_clk);
    #(DRIVE_NS);
    ring_waiting = 1'b0;
    if (ring_words.size() == 0) begin
      if (flags[1]) begin
        $display("NOTE %s: ring request %08x in the first cycle after the ring reset got no response",
                 test_name, request);
      end else begin
        fail($sformatf("ring request %08x: no response in %0d ring cycles", request, RING_LIMIT));
      end
      return;
    end
    if (ring_words[0] !== expected && !(flags[2] && ring_words[0] === alternate)) begin
      fail($sformatf("ring request %08x: response %08x, expected %08x", request, ring_words[0],
                     expected));
    end else if (request[31:20] == {2'd1, 4'd0, 6'd0}) begin
      enable_mask = request[15:0];
    end else begin
      hold_step(request, ring_words[0]);
    end
    if (ring_words.size() > 1) fail($sformatf("ring request %08x: %0d words came back", request,
                                              ring_words.size()));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // A ring request that reaches an engine node in the first eng_clk cycle
  // after eng_rst_n rises meets a node whose ring side is still in reset.
  // The request goes out on a ring edge that puts its arrival away from any
  // eng_clk edge, and the release follows the last eng_clk edge before it.
  task automatic release_eng_racing(input logic [31:0] request, input logic [31:0] expected,
                                    input logic [31:0] alternate);
    realtime taken;
    realtime phase;
    forever begin
      @(posedge ring_clk);
      taken = $realtime + RING_PERIOD_NS * real'(int'(request[29:26]) + 1);
      phase = taken - eng_edge_time;
      phase = phase - ENG_PERIOD_NS * $floor(phase / ENG_PERIOD_NS);
      if (phase > RACE_MARGIN_NS && phase < ENG_PERIOD_NS - RACE_MARGIN_NS) break;
    end

    #(DRIVE_NS);
    ring_ignore   = 1'b0;
    ring_words.delete();
    ring_waiting  = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data  = request;
    @(posedge ring_clk);
    #(DRIVE_NS);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    forever begin
      @(posedge eng_clk);
      if ($realtime + ENG_PERIOD_NS > taken) break;
    end
    #(RELEASE_NS);
    eng_rst_n = 1'b1;
    ring_response(request, expected, 56'd4, alternate);
  endtask

  task automatic pulse_reset(input int domain, input int unsigned cycles,
                             input logic [31:0] race_request, input logic [31:0] race_expected,
                             input logic [31:0] race_alternate);
    case (domain)
      0: begin
           @(posedge eng_clk);
           #(RELEASE_NS);
           eng_rst_n = 1'b0;

           // Every open job is lost and gives no completion
           foreach (active_jobs[index]) begin
             int job;
             job = active_jobs[index];
             if (job_fence[job]) fenced_active--;
             job_state[job] = STATE_LOST;
             lost_jobs.push_back(job);
             ended_abnormally++;
             jobs_lost++;
           end
           active_jobs.delete();
           lost_since = mesh_cycle;
           lost_late_beats[0] = 0;
           lost_late_beats[1] = 0;
           accept_count = 0;
           enable_mask  = 16'h00FF;
           hold_mask    = 8'h00;
           repeat (cycles) @(posedge eng_clk);
           if (race_request != '0) begin
             release_eng_racing(race_request, race_expected, race_alternate);
           end else begin
             #(RELEASE_NS);
             eng_rst_n = 1'b1;
           end
         end
      1: begin
           @(posedge mesh_clk);
           #(RELEASE_NS);
           mesh_rst_n = 1'b0;
           // An aborted job writes nothing but its empty end beats from here on
           foreach (active_jobs[index]) begin
             job_may_abort[active_jobs[index]]      = 1'b1;
             job_read_rewind[active_jobs[index]]    = 1'b1;
             job_reset_bytes[0][active_jobs[index]] = 0;
             job_reset_bytes[1][active_jobs[index]] = 0;
           end
           repeat (cycles) @(posedge mesh_clk);
           #(RELEASE_NS);
           mesh_rst_n = 1'b1;
         end
      default: begin
           @(posedge ring_clk);
           #(RELEASE_NS);
           ring_rst_n = 1'b0;
           repeat (cycles) @(posedge ring_clk);
           #(RELEASE_NS);
           ring_rst_n    = 1'b1;
           ring_released = $realtime;
         end
    endcase
  endtask

  // ===========================================================================
  // Short mesh_clk resets
  // ===========================================================================

  localparam logic [7:0] OP_PULSE = 8'd20;

  localparam real EDGE_MARGIN_NS = 0.050;
  localparam real OFFSET_STEP_NS = 0.010;

  realtime      mesh_edge_at     = 0.0;
  realtime      ring_edge_at     = 0.0;
  int           short_pulses     = 0;

  always @(posedge mesh_clk) mesh_edge_at = $realtime;
  always @(posedge ring_clk) ring_edge_at = $realtime;

  // Rising edge in [start - margin, finish + margin]
  function automatic bit edge_within(input realtime start, input realtime finish,
                                     input realtime last_edge, input real period,
                                     input real margin);
    real phase;
    phase = (start - margin) - last_edge;
    phase = phase - period * $floor(phase / period);
    return phase == 0.0 || period - phase <= (finish - start) + 2.0 * margin;
  endfunction

  // No edge of the bench sees a pulse between two mesh_clk edges, so the
  // fabric drops its reads and readies here, as it does for a reset seen at
  // an edge. A ready left high would take, at the next edge, a request or
  // beat that the design's port register still holds from before the pulse.
  task automatic pulse_mesh_short(input bit quiet, input real offset, input real width);
    real start_offset;
    bit  eng_inside;
    bit  ring_inside;
    if (offset <= DRIVE_NS || offset + width > 2.0 * MESH_HALF_NS - EDGE_MARGIN_NS) begin
      fail($sformatf("case file: pulse of %0.3f ns at %0.3f ns crosses a mesh_clk edge", width, offset));
      return;
    end
    forever begin
      @(posedge mesh_clk);
      start_offset = offset;
      if (!quiet) break;
      while (start_offset + width <= 2.0 * MESH_HALF_NS - EDGE_MARGIN_NS &&
             (edge_within(mesh_edge_at + start_offset, mesh_edge_at + start_offset + width,
                          eng_edge_time, ENG_PERIOD_NS, EDGE_MARGIN_NS) ||
              edge_within(mesh_edge_at + start_offset, mesh_edge_at + start_offset + width,
                          ring_edge_at, RING_PERIOD_NS, EDGE_MARGIN_NS))) begin
        start_offset += OFFSET_STEP_NS;
      end
      if (start_offset + width <= 2.0 * MESH_HALF_NS - EDGE_MARGIN_NS) break;
    end

    #(start_offset);
    mesh_rst_n = 1'b0;
    short_pulses++;
    foreach (active_jobs[index]) begin
      job_may_abort[active_jobs[index]]      = 1'b1;
      job_read_rewind[active_jobs[index]]    = 1'b1;
      job_reset_bytes[0][active_jobs[index]] = 0;
      job_reset_bytes[1][active_jobs[index]] = 0;
    end
    read_queue.delete();
    fr_req_ready     = 1'b0;
    wa_ready         = 1'b0;
    wb_ready         = 1'b0;
    fr_rsp_valid     = 1'b0;
    fr_rsp_fault     = 1'b0;
    req_valid_before = 1'b0;
    wa_valid_before  = 1'b0;
    wb_valid_before  = 1'b0;
    mesh_reset_edge  = mesh_cycle;
    eng_inside  = edge_within($realtime, $realtime + width, eng_edge_time, ENG_PERIOD_NS, 0.0);
    ring_inside = edge_within($realtime, $realtime + width, ring_edge_at, RING_PERIOD_NS, 0.0);
    #(width);
    mesh_rst_n = 1'b1;

    // The port registers clear at the first edge after the pulse, so a
    // request or beat that they hold there may drop without a transfer
    @(posedge mesh_clk);
    #(DRIVE_NS / 2.0);
    req_valid_before = 1'b0;
    wa_valid_before  = 1'b0;
    wb_valid_before  = 1'b0;
    $display("NOTE %s: mesh_rst_n pulse %0d of %0.3f ns at %0.3f ns after the mesh_clk edge, %0s eng_clk edge, %0s ring_clk edge, %0d jobs open",
             test_name, short_pulses, width, start_offset, eng_inside ? "an" : "no",
             ring_inside ? "a" : "no", active_jobs.size());
  endtask

  // ===========================================================================
  // Ring requests in an eng_clk reset
  // ===========================================================================

  localparam logic [7:0] OP_RETRY = 8'd21;

  bit           retry_sent       = 1'b0;

  // A request that comes back unchanged from a node that exists found the
  // node busy or its logic in reset, and is sent again. An answer carries
  // the register's value, after the write for a write.
  task automatic ring_retry(input logic [31:0] request, input logic [31:0] expected);
    longint deadline;
    int     returns;
    bit     in_reset;
    returns  = 0;
    deadline = ring_cycle + RING_LIMIT;
    forever begin
      @(posedge ring_clk);
      #(DRIVE_NS);
      ring_ignore   = 1'b0;
      ring_words.delete();
      ring_waiting  = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data  = request;
      retry_sent    = 1'b1;
      @(posedge ring_clk);
      #(DRIVE_NS);
      ring_in_valid = 1'b0;
      ring_in_data  = '0;
      while (ring_words.size() == 0 && ring_cycle < deadline) @(posedge ring_clk);
      #(DRIVE_NS);
      ring_waiting = 1'b0;
      in_reset     = !eng_rst_n;
      if (ring_words.size() == 0) begin
        fail($sformatf("ring request %08x: no answer in %0d ring cycles, %0d times returned",
                       request, RING_LIMIT, returns));
        return;
      end
      if (ring_words.size() > 1) begin
        fail($sformatf("ring request %08x: %0d words came back", request, ring_words.size()));
      end
      if (ring_words[0] !== request) break;
      returns++;
    end

    if (ring_words[0] !== expected) begin
      fail($sformatf("ring request %08x: answer %08x %s, expected %08x, the register's value, or the request back unanswered",
                     request, ring_words[0], in_reset ? "while eng_rst_n was low" : "with eng_rst_n high",
                     expected));
    end else if (request[31:20] == {2'd1, 4'd0, 6'd0}) begin
      enable_mask = request[15:0];
    end
    if (returns != 0) begin
      $display("NOTE %s: ring request %08x returned %0d times before its answer", test_name,
               request, returns);
    end
  endtask

  // Release hold ring_clk cycles after the request first goes out
  task automatic ring_in_eng_reset(input logic [31:0] request, input logic [31:0] expected,
                                   input int unsigned delay, input int unsigned hold);
    if (active_jobs.size() != 0) begin
      fail("case file: ring request in an eng_clk reset with jobs open");
      return;
    end
    @(posedge eng_clk);
    #(RELEASE_NS);
    eng_rst_n    = 1'b0;
    accept_count = 0;
    enable_mask  = 16'h00FF;
    repeat (delay) @(posedge eng_clk);

    retry_sent = 1'b0;
    fork
      ring_retry(request, expected);
      begin
        wait (retry_sent);
        repeat (hold) @(posedge ring_clk);
        #(RELEASE_NS);
        eng_rst_n = 1'b1;
      end
    join
  endtask

  // ===========================================================================
  // Case file
  // ===========================================================================

  task automatic wait_eng(input int unsigned cycles);
    repeat (cycles) @(posedge eng_clk);
  endtask

  function automatic bit all_done();
    return desc_queue.size() == 0 && active_jobs.size() == 0;
  endfunction

  task automatic wait_tag(input logic [7:0] tag);
    int job;
    job = -1;
    for (int index = job_count - 1; index >= 0; index--) begin
      if (job_tag[index] == tag) begin
        job = index;
        break;
      end
    end
    if (job < 0) begin
      fail($sformatf("case file: wait for tag %02x, which no job has", tag));
      return;
    end
    while (job_open(job) && !job_late[job]) @(posedge eng_clk);
  endtask

  task automatic run_commands();
    int pc;
    pc = 0;
    forever begin
      logic [319:0] word;
      logic [7:0]   op;
      logic [55:0]  arg;
      logic [255:0] data;
      if (pc >= COMMANDS) begin
        fail("case file has no end");
        return;
      end
      word = commands[pc];
      pc++;
      if ($isunknown(word)) begin
        fail($sformatf("case file word %0d is unknown", pc));
        return;
      end
      op   = word[7:0];
      arg  = word[63:8];
      data = word[319:64];

      case (op)
        OP_END: return;

        OP_SET: begin
          case (int'(arg))
            SET_LATENCY:   fabric_latency = data[31:0];
            SET_REQ_READY: req_ready_pct  = data[31:0];
            SET_WA_READY:  wa_ready_pct   = data[31:0];
            SET_WB_READY:  wb_ready_pct   = data[31:0];
            SET_CPL_READY: cpl_ready_pct  = data[31:0];
            SET_SEED:      data_seed      = data[31:0];
            SET_BOUND:     bound_cycles   = data[31:0];
            SET_READY_JOBS: ready_jobs     = data[31:0];
            default:       fail($sformatf("case file: unknown setting %0d", arg));
          endcase
        end

        OP_JOB: register_job(data);

        OP_DESC: begin
          bit stalled;
          stalled = stall_next != 0;
          add_descriptor(data);
          if (stalled) begin
            stall_done = 1'b0;
            while (!stall_done && errors == 0) @(posedge eng_clk);
          end
        end

        OP_STALL: stall_next = data[31:0];

        OP_WAIT: begin
          case (int'(arg))
            WAIT_ALL:       while (!all_done()) @(posedge eng_clk);
            WAIT_TAG:       wait_tag(data[7:0]);
            WAIT_CYCLES:    wait_eng(data[31:0]);
            WAIT_RESPONSES: while (responses < longint'(data[31:0])) @(posedge mesh_clk);
            WAIT_QUIET: begin
              int earlier;
              earlier = completions;
              wait_eng(data[31:0]);
              if (completions != earlier) begin
                fail($sformatf("%0d completions came while none could", completions - earlier));
              end
            end
            default: fail($sformatf("case file: unknown wait %0d", arg));
          endcase
        end

        OP_ARM: if (!armed.exists(data[42:0])) armed[data[42:0]] = 0;

        OP_DISARM: begin
          if (!armed.exists(data[42:0])) begin
            fail($sformatf("case file: beat %011x is not armed", data[42:0]));
          end else begin
            if (armed[data[42:0]] == 0) fail($sformatf("armed beat %011x was never read", data[42:0]));
            armed.delete(data[42:0]);
          end
        end

        OP_RESET: begin
          while (desc_queue.size() != 0) @(posedge eng_clk);
          pulse_reset(int'(arg), data[31:0], data[63:32], data[95:64], data[127:96]);
        end

        OP_RING: ring_transaction(data[31:0], data[63:32], arg, data[95:64]);

        OP_MEASURE: begin
          if (arg == MEASURE_READ) begin
            read_measure_delay  = data[31:0];
            read_measure_window = data[63:32];
            read_measure_figure = data[71:64];
            read_measure_minimum = data[79:72];
            read_measure_open    = data[88] ? int'(data[87:80]) : -1;
            read_measure_state  = 1;
          end else if (arg == MEASURE_INTERLEAVE) begin
            pair_on        = 1'b1;
            pair_tag[0]    = data[7:0];
            pair_tag[1]    = data[15:8];
            pair_max_run   = data[63:32];
            pair_min_beats = data[95:64];
            for (int side = 0; side < 2; side++) pair_job[side] = -1;
            for (int port = 0; port < 2; port++) begin
              pair_last[port]  = -1;
              pair_run[port]   = 0;
              pair_beats[port] = 0;
            end
          end else if (engine_measures < MEASURES) begin
            engine_tag[engine_measures]   = data[7:0];
            engine_low[engine_measures]   = data[63:32];
            engine_high[engine_measures]  = data[95:64];
            engine_job[engine_measures]   = -1;
            engine_phase[engine_measures] = 0;
            engine_measures++;
          end
        end

        OP_PULSE: begin
          while (desc_queue.size() != 0) @(posedge eng_clk);
          pulse_mesh_short(arg[0], real'(data[31:0]) / 1000.0, real'(data[63:32]) / 1000.0);
        end

        OP_RETRY: begin
          if (arg[0]) begin
            ring_in_eng_reset(data[31:0], data[63:32], data[95:64], data[127:96]);
          end else begin
            ring_retry(data[31:0], data[63:32]);
          end
        end

        default: begin
          fail($sformatf("case file word %0d: unknown operation %0d", pc, op));
          return;
        end
      endcase
    end
  endtask

  task automatic report_figures();
    real lowest;
    lowest = -1.0;
    for (int index = 0; index < engine_measures; index++) begin
      real rate;
      if (engine_phase[index] != 2) begin
        fail($sformatf("engine measurement of tag %02x did not finish", engine_tag[index]));
        continue;
      end
      rate = real'(engine_bytes_high[index] - engine_bytes_low[index]) /
             real'(engine_cycle_high[index] - engine_cycle_low[index]);
      $display("NOTE %s: tag %02x fragments of %0d bytes: %0d bytes in %0d eng_clk cycles, %0.2f bytes per cycle",
               test_name, engine_tag[index], frag_length[job_first_frag[engine_job[index]]],
               engine_bytes_high[index] - engine_bytes_low[index],
               engine_cycle_high[index] - engine_cycle_low[index], rate);
      if (lowest < 0.0 || rate < lowest) lowest = rate;
    end
    if (lowest >= 0.0) $display("FIGURE engine_bytes_per_cycle %0.2f", lowest);
    if (read_measure_state != 0 && read_measure_state != 4) begin
      fail("read rate window did not finish inside the run");
    end
  endtask

  task automatic final_checks();
    if (pair_on) begin
      for (int port = 0; port < 2; port++) begin
        if (pair_beats[port] < pair_min_beats) begin
          fail($sformatf("port %s: %0d beats of tags %02x and %02x while both wrote, expected at least %0d",
                         port ? "B" : "A", pair_beats[port], pair_tag[0], pair_tag[1], pair_min_beats));
        end
      end
    end
    foreach (armed[addr]) begin
      fail($sformatf("beat %011x is still armed at the end", addr));
    end
    for (int port = 0; port < 2; port++) begin
      if (empty_beats[port] > ended_abnormally) begin
        fail($sformatf("port %s: %0d empty beats for %0d jobs that ended without OK",
                       port ? "B" : "A", empty_beats[port], ended_abnormally));
      end
    end
    if (read_queue.size() != 0) fail($sformatf("%0d reads still outstanding at the end", read_queue.size()));
    report_figures();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    for (int job = 0; job < JOBS; job++) job_state[job] = STATE_FREE;
    for (int index = 0; index < COMMANDS; index++) commands[index] = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_path)) case_path = {"tests/cases/", test_name, ".hex"};
    $readmemh(case_path, commands);
    if (commands[0] == '0) begin
      fail($sformatf("case file %s is missing or empty", case_path));
    end
    $display("NOTE %s: case file %s", test_name, case_path);

    // All three resets fall before the first clock edge, so that the
    // synchronizers see an edge, and are released one after another
    #0.01;
    eng_rst_n  = 1'b0;
    mesh_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (12) @(posedge ring_clk);
    @(posedge eng_clk);
    #(RELEASE_NS);
    eng_rst_n = 1'b1;
    @(posedge mesh_clk);
    #(RELEASE_NS);
    mesh_rst_n = 1'b1;
    @(posedge ring_clk);
    #(RELEASE_NS);
    ring_rst_n = 1'b1;
    wait_eng(20);

    run_commands();
    while (!all_done()) @(posedge eng_clk);
    wait_eng(200);
    if ($value$plusargs("then=%s", next_name)) run_next();
    final_checks();
    finished = 1'b1;
    if (errors == 0) begin
      $display("NOTE %s: %0d jobs, %0d completions (%0d FAULT, %0d ABORT), %0d lost, %0d read beats, %0d eng_clk cycles",
               test_name, job_count, completions, faults_seen, aborts_seen, jobs_lost, responses,
               eng_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish(0);
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  real timeout_ns = 400000.0;

  initial begin
    if ($value$plusargs("timeout_ns=%f", timeout_ns)) ;
    forever begin
      @(posedge eng_clk);
      if (!finished && $realtime > timeout_ns) begin
        fail($sformatf("watchdog: the run passed %0.0f ns", timeout_ns));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish(0);
      end
      if (!finished && eng_cycle - last_progress > PROGRESS_LIMIT && active_jobs.size() != 0) begin
        foreach (active_jobs[index]) begin
          int job;
          job = active_jobs[index];
          $display("NOTE %s: open job tag %02x state %0d, %0d of %0d bytes on A, %0d on B",
                   test_name, job_tag[job], job_state[job], job_written[0][job], job_length[job],
                   job_written[1][job]);
        end
        fail($sformatf("watchdog: no progress for %0d eng_clk cycles", PROGRESS_LIMIT));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish(0);
      end
    end
  end

endmodule
