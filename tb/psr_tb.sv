// ----------------------------------------------------------------
// psr_tb.sv  Self-checking top-level testbench of Barite-PSR
// ----------------------------------------------------------------

`timescale 1ns/1ps

module psr_tb;

  // ==============================================================
  // Constants
  // ==============================================================

  localparam int MAX_BEATS     = 131072;
  localparam int MAX_LISTS     = 8192;
  localparam int MAX_RESULTS   = 8192;
  localparam int MAX_CONFIG    = 256;
  localparam int MAX_FRAMES    = 256;

  localparam int LATENCY            = 14;
  localparam int JUDGE_LAG          = 65;
  localparam int SLOT_CYCLES        = 16;
  localparam int LIST_LEAD          = 16;
  localparam int HOLD_CYCLES        = 2 * 64 * 16;
  localparam int IDLE_LIMIT         = 20000;
  localparam int DRAIN_LIMIT        = 40000;
  localparam int SWEEP_OFFSETS      = 41;
  localparam int BEATS_BEFORE_RESET = 40;
  localparam int LIST_STALL_LIMIT   = 256;
  localparam int COLUMNS            = 64;
  localparam int LATE_LISTS_RESUME  = 2200;
  localparam int LATE_REUSE_RESUME  = 4180;
  localparam int SOF_SLOT           = 10;
  localparam int SOF_LATER_SLOT     = 40;

  localparam longint RESET_PS     = 100000;
  localparam longint PCLK_HALF_PS = 10000;
  localparam longint EDGE_MARGIN_PS = 200;
  localparam real    APB_DRIVE_NS = 2.0;
  localparam real    SNAPSHOT_NS  = 2000.0;
  localparam real    SIM_LIMIT_NS = 20.0e6;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_THRESH_ADJ  = 12'h004;
  localparam logic [11:0] ADDR_THRESH_DIAG = 12'h008;
  localparam logic [11:0] ADDR_MIN_SUPPORT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS    = 12'h020;

  localparam logic [31:0] ID_VALUE    = 32'h0150_5352;
  localparam logic [31:0] ADJ_RESET   = 32'h0000_0020;
  localparam logic [31:0] DIAG_RESET  = 32'h0000_0030;
  localparam logic [31:0] MIN_RESET   = 32'h0000_0002;
  localparam logic [31:0] ADJ_MASK    = 32'h0000_07FF;
  localparam logic [31:0] DIAG_MASK   = 32'h0000_07FF;
  localparam logic [31:0] MIN_MASK    = 32'h0000_000F;

  localparam logic [31:0] STOPPED_ADJ  = 32'h0000_07FF;
  localparam logic [31:0] STOPPED_DIAG = 32'h0000_0010;
  localparam logic [31:0] STOPPED_MIN  = 32'h0000_000F;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;
  localparam int READY_TRICKLE = 3;

  localparam int RNG_HIST  = 0;
  localparam int RNG_CAND  = 1;
  localparam int RNG_READY = 2;
  localparam int RNG_TEST  = 3;

  // ==============================================================
  // Ports of the design
  // ==============================================================

  logic        clk          = 1'b0;
  logic        pclk         = 1'b0;
  logic        rst_n        = 1'b1;
  logic        presetn      = 1'b1;

  logic        hist_valid   = 1'b0;
  logic        hist_ready;
  logic [63:0] hist_data    = '0;
  logic        hist_sof     = 1'b0;
  logic        hist_eof     = 1'b0;

  logic        cand_valid   = 1'b0;
  logic        cand_ready;
  logic [63:0] cand_data    = '0;
  logic        cand_sof     = 1'b0;

  logic        res_valid;
  logic        res_ready    = 1'b1;
  logic [63:0] res_data;
  logic        res_sof;
  logic        res_eof;

  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  logic [3:0]  apb_pstrb    = '0;
  logic [2:0]  apb_pprot    = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [7:0]  scan_in      = '0;
  logic [7:0]  scan_out;

  barite_psr dut (
    .hist_valid  (hist_valid),
    .hist_ready  (hist_ready),
    .hist_data   (hist_data),
    .hist_sof    (hist_sof),
    .hist_eof    (hist_eof),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data),
    .cand_sof    (cand_sof),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_sof     (res_sof),
    .res_eof     (res_eof),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==============================================================
  // Run options and bookkeeping
  // ==============================================================

  string       test_name       = "";
  string       case_dir        = "tests/cases";
  int unsigned seed            = 1;
  real         clk_period_ns   = 7.2338;
  longint      clk_half_ps     = 3617;
  longint      pclk_phase_ps   = 3300;
  real         core_drive_ns   = 0.9;
  bit          clk_run         = 1'b1;
  bit          pclk_run        = 1'b1;

  int unsigned rng_state [4];

  int          error_count     = 0;
  bit          run_over        = 1'b0;
  event        never;
  bit          checks_armed    = 1'b0;

  bit          opt_random_flow = 1'b0;
  int          opt_ready_mode  = READY_HIGH;
  bit          opt_timing      = 1'b0;
  bit          opt_spacing     = 1'b0;
  bit          figures_valid   = 1'b1;
  bit          expect_first_beat = 1'b0;

  longint      cpp_cycles      = 0;
  longint      cpp_beats       = 0;
  int          worst_latency   = -1;
  int          timed_results   = 0;
  int          timer_slots     = 0;
  int          hist_waits      = 0;
  int          list_waits      = 0;
  int          result_waits    = 0;

  // ==============================================================
  // Error reporting
  // ==============================================================

  // Each paced part of a test starts a fresh budget of printed errors.
  int errors_shown = 0;

  function automatic void fail(input string message);
    if (run_over)
      return;
    error_count++;
    errors_shown++;
    if (errors_shown <= 40)
      $display("BENCH FAIL [%0.3f ns] %s", $realtime, message);
    if (errors_shown == 40)
      $display("BENCH FAIL further errors are counted but not printed");
  endfunction

  // Verdicts of a whole part are printed whatever the budget.
  function automatic void fail_always(input string message);
    if (run_over)
      return;
    error_count++;
    $display("BENCH FAIL [%0.3f ns] %s", $realtime, message);
  endfunction

  // The calling process runs on after $finish in this simulator, so
  // the verdict line is kept last by muting every later report.
  task automatic finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (figures_valid && cpp_beats > 0) begin
      $display("FIGURE cycles_per_pixel %0.4f", real'(cpp_cycles) * 16.0 / real'(cpp_beats));
    end
    if (figures_valid && timed_results > 0) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    $display("INFO test %s: %0d clk edges, %0d timer slots, %0d results, stalled cycles: %0d histogram, %0d list, %0d result",
             test_name, clk_edges, timer_slots, results_taken, hist_waits, list_waits, result_waits);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  task automatic fatal(input string message);
    fail(message);
    figures_valid = 1'b0;
    finish_run();
    @(never);
  endtask

  function automatic void fatal_in_monitor(input string message);
    fail(message);
    figures_valid = 1'b0;
    run_over = 1'b1;
    $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  // ==============================================================
  // Random numbers
  // ==============================================================

  // A private generator per stream keeps each stream's choices
  // independent of process order, so a run repeats exactly.
  function automatic int unsigned random_word(input int stream);
    int unsigned x;
    x = rng_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  // ==============================================================
  // Time and clock edges
  // ==============================================================

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  task automatic wait_until_ps(input longint target_ps);
    longint now;
    now = now_ps();
    if (target_ps > now)
      #(real'(target_ps - now) / 1000.0);
  endtask

  function automatic bit clear_of_edges(input longint t_ps);
    longint core_phase;
    longint apb_phase;
    core_phase = t_ps % clk_half_ps;
    apb_phase  = (t_ps - pclk_phase_ps) % PCLK_HALF_PS;
    if (core_phase < EDGE_MARGIN_PS || clk_half_ps - core_phase < EDGE_MARGIN_PS)
      return 1'b0;
    if (apb_phase < EDGE_MARGIN_PS || PCLK_HALF_PS - apb_phase < EDGE_MARGIN_PS)
      return 1'b0;
    return 1'b1;
  endfunction

  // Resets are asserted late in the high phase of clk, after the
  // drivers have moved and before the monitor samples at the falling
  // edge, and are released 100 ns later; both moments stay clear of
  // every edge of either clock.
  function automatic longint reset_start_after(input longint from_ps);
    longint t;
    longint phase;
    t = from_ps;
    repeat (20000) begin
      phase = t % (2 * clk_half_ps);
      if (phase >= clk_half_ps + clk_half_ps / 2 && phase <= 2 * clk_half_ps - EDGE_MARGIN_PS &&
          clear_of_edges(t) && clear_of_edges(t + RESET_PS))
        return t;
      t = t + 20;
    end
    return -1;
  endfunction

  function automatic longint clear_time_after(input longint from_ps);
    longint t;
    t = from_ps;
    while (!clear_of_edges(t))
      t = t + 20;
    return t;
  endfunction

  real core_aligned_at = -1.0;

  task automatic core_step();
    @(posedge clk);
    #(core_drive_ns);
    core_aligned_at = $realtime;
  endtask

  // Stream inputs change only at the drive point after a rising edge
  // of clk, so that the monitor sees every transfer.
  task automatic core_align();
    if ($realtime != core_aligned_at)
      core_step();
  endtask

  task automatic core_steps(input int count);
    repeat (count) core_step();
  endtask

  longint clk_edges          = 0;
  int     core_release_edges = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 1000000)
      core_release_edges <= core_release_edges + 1;
  end

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  // ==============================================================
  // Case files
  // ==============================================================

  logic [67:0] hist_mem   [MAX_BEATS];
  logic [71:0] cand_mem   [MAX_LISTS];
  logic [65:0] expect_mem [MAX_RESULTS];
  logic [31:0] config_mem [MAX_CONFIG];
  logic [31:0] counts_mem [3];

  string case_name      = "";
  int    hist_total     = 0;
  int    cand_total     = 0;
  int    expect_total   = 0;
  int    set_total      = 0;
  int    case_frames    = 0;
  int    result_frames  = 0;
  int    frame_beat_start   [MAX_FRAMES];
  int    frame_result_start [MAX_FRAMES];

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("case file %s cannot be opened", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string base;
    base = {case_dir, "/", name, "/"};
    require_file({base, "counts.hex"});
    require_file({base, "hist.hex"});
    require_file({base, "cand.hex"});
    require_file({base, "expect.hex"});
    require_file({base, "config.hex"});

    counts_mem[0] = '0;
    counts_mem[1] = '0;
    counts_mem[2] = '0;
    $readmemh({base, "counts.hex"}, counts_mem);
    hist_total   = int'(counts_mem[0]);
    cand_total   = int'(counts_mem[1]);
    expect_total = int'(counts_mem[2]);
    if (hist_total <= 0 || hist_total > MAX_BEATS || cand_total < 0 || cand_total > MAX_LISTS ||
        expect_total <= 0 || expect_total > MAX_RESULTS)
      fatal($sformatf("case %s: counts %0d %0d %0d out of range", name, hist_total, cand_total, expect_total));

    for (int i = 0; i < MAX_CONFIG; i++)
      config_mem[i] = 32'hFFFF_FFFF;
    $readmemh({base, "hist.hex"}, hist_mem, 0, hist_total - 1);
    if (cand_total > 0)
      $readmemh({base, "cand.hex"}, cand_mem, 0, cand_total - 1);
    $readmemh({base, "expect.hex"}, expect_mem, 0, expect_total - 1);
    $readmemh({base, "config.hex"}, config_mem);
    set_total = int'(config_mem[0]);
    if (set_total < 0 || set_total > 60 || config_mem[7 + 3 * set_total] === 32'hFFFF_FFFF)
      fatal($sformatf("case %s: config.hex is incomplete", name));

    case_frames = 0;
    for (int i = 0; i < hist_total; i++) begin
      if (hist_mem[i][65] && case_frames < MAX_FRAMES) begin
        frame_beat_start[case_frames] = i;
        case_frames++;
      end
    end
    result_frames = 0;
    for (int i = 0; i < expect_total; i++) begin
      if (expect_mem[i][65] && result_frames < MAX_FRAMES) begin
        frame_result_start[result_frames] = i;
        result_frames++;
      end
    end
    case_name = name;
    $display("INFO case %s: %0d beats, %0d lists, %0d results, %0d frames, %0d threshold sets",
             name, hist_total, cand_total, expect_total, case_frames, set_total);
  endtask

  function automatic logic [31:0] set_field(input int set_index, input int field);
    return config_mem[1 + 3 * set_index + field];
  endfunction

  function automatic logic [31:0] expected_counter(input int index);
    return config_mem[1 + 3 * set_total + index];
  endfunction

  // ==============================================================
  // APB master
  // ==============================================================

  bit  apb_busy       = 1'b0;
  real apb_aligned_at = -1.0;

  task automatic apb_step();
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_aligned_at = $realtime;
  endtask

  // The access phase is sampled at the falling edge of pclk, where
  // ready, data and error are settled for the completing rising edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waits;
    while (apb_busy)
      apb_step();
    apb_busy = 1'b1;
    if ($realtime != apb_aligned_at)
      apb_step();

    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : random_word(RNG_TEST);
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'(random_word(RNG_TEST));
    apb_step();

    apb_penable = 1'b1;
    @(negedge pclk);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 8) begin
      apb_step();
      @(negedge pclk);
      waits++;
    end
    if (waits > 0)
      fail($sformatf("APB %s of 0x%03h took %0d wait states", write ? "write" : "read", address, waits));
    read_data = apb_prdata;
    error     = apb_pslverr;
    apb_step();

    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_busy    = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit expect_error);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, strobe, unused, error);
    if (error !== expect_error)
      fail($sformatf("APB write of 0x%08h to 0x%03h (pstrb %b): pslverr %b, expected %0d",
                     data, address, strobe, error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, value, error);
    if (error !== 1'b0)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected 0", address, error));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                            input string what);
    logic [31:0] value;
    logic        error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, value, error);
    if (error !== expect_error)
      fail($sformatf("APB read of %s (0x%03h): pslverr %b, expected %0d", what, address, error, expect_error));
    if (value !== expected)
      fail($sformatf("APB read of %s (0x%03h): 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic write_set(input logic [31:0] adjacent, input logic [31:0] diagonal, input logic [31:0] minimum);
    reg_write(ADDR_THRESH_ADJ, adjacent, 4'hF, 1'b0);
    reg_write(ADDR_THRESH_DIAG, diagonal, 4'hF, 1'b0);
    reg_write(ADDR_MIN_SUPPORT, minimum, 4'hF, 1'b0);
  endtask

  task automatic program_case_set(input int set_index);
    write_set(set_field(set_index, 0), set_field(set_index, 1), set_field(set_index, 2));
  endtask

  task automatic expect_reset_registers(input string when);
    reg_expect(ADDR_ID, ID_VALUE, 1'b0, {"ID ", when});
    reg_expect(ADDR_THRESH_ADJ, ADJ_RESET, 1'b0, {"THRESH_ADJ ", when});
    reg_expect(ADDR_THRESH_DIAG, DIAG_RESET, 1'b0, {"THRESH_DIAG ", when});
    reg_expect(ADDR_MIN_SUPPORT, MIN_RESET, 1'b0, {"MIN_SUPPORT ", when});
  endtask

  // ==============================================================
  // Counters
  // ==============================================================

  logic [31:0] counter_values   [7];
  logic [31:0] counter_baseline [7];

  function automatic string counter_name(input int index);
    case (index)
      0: return "REJECT_RANK0";
      1: return "REJECT_RANK1";
      2: return "REJECT_RANK2";
      3: return "REJECT_RANK3";
      4: return "MISSING_LISTS";
      5: return "HIST_FRAMING_ERRORS";
      default: return "CAND_FRAMING_ERRORS";
    endcase
  endfunction

  task automatic read_counters();
    for (int i = 0; i < 7; i++)
      reg_read(ADDR_COUNTERS + 12'(4 * i), counter_values[i]);
  endtask

  // Waits long enough for a fresh snapshot, then keeps the values.
  task automatic take_baseline();
    #(SNAPSHOT_NS);
    read_counters();
    for (int i = 0; i < 7; i++)
      counter_baseline[i] = counter_values[i];
  endtask

  task automatic expect_zero_baseline(input string when);
    for (int i = 0; i < 7; i++)
      if (counter_baseline[i] !== 32'h0)
        fail($sformatf("%s reads %0d %s, expected 0", counter_name(i), counter_baseline[i], when));
  endtask

  task automatic check_counters();
    logic [31:0] expected;
    #(SNAPSHOT_NS);
    read_counters();
    for (int i = 0; i < 7; i++) begin
      expected = counter_baseline[i] + expected_counter(i);
      if (counter_values[i] !== expected)
        fail($sformatf("case %s: %s reads %0d, expected %0d (%0d before the case)", case_name,
                       counter_name(i), counter_values[i], expected, counter_baseline[i]));
    end
  endtask

  // ==============================================================
  // Segment of traffic
  // ==============================================================

  int  seg_beat_first     = 0;
  int  seg_beat_last      = 0;
  int  seg_list_line [$];
  int  seg_list_wait [$];
  int  seg_sof_needs      [MAX_FRAMES];
  bit  seg_set_needed     [MAX_FRAMES];
  bit  seg_set_written    [MAX_FRAMES];
  int  seg_frame_first    = 0;
  int  seg_frame_count    = 0;
  int  seg_result_first   = 0;
  int  seg_result_last    = 0;
  bit  seg_results_active = 1'b0;

  int     seg_beats_taken  = 0;
  int     seg_lists_taken  = 0;
  int     seg_sofs_taken   = 0;
  int     seg_frame_pixels [MAX_FRAMES];
  longint seg_sof_edge     [MAX_FRAMES];
  longint seg_eof_edge     [MAX_FRAMES];
  longint list_edge        [MAX_LISTS];
  longint seg_first_edge   = -1;
  longint seg_last_edge    = -1;

  bit  seg_lead_lists     = 1'b0;
  bit  lists_held         = 1'b0;

  // Directed pacing of a segment, all off unless a test sets it
  int  pause_beat   [$];
  int  pause_cycles [$];
  int  pause_results      = 0;
  int  late_resume        = -1;
  int  late_kept          = -1;
  int  held_frame         = -1;
  int  list_stall_limit   = 0;
  int  list_stall_run     = 0;
  int  list_stall_worst   = 0;
  int  late_list_used     = 0;
  int  kept_list_lost     = 0;
  int  sof_slot           = -1;
  int  sof_list           = -1;
  int  sof_beats          = -1;
  longint sof_edge        = -1;

  int  result_index       = 0;
  int  results_taken      = 0;
  bit  abort_traffic      = 1'b0;
  bit  traffic_active     = 1'b0;

  // Frames [first, last) of the loaded case; last = case_frames
  // includes any beats before the first hist_sof.
  task automatic plan_segment(input int first, input int last);
    int wait_index;

    seg_frame_first = first;
    seg_frame_count = last - first;
    seg_beat_first  = (first == 0) ? 0 : frame_beat_start[first];
    seg_beat_last   = (last >= case_frames) ? hist_total : frame_beat_start[last];

    seg_list_line.delete();
    seg_list_wait.delete();
    for (int i = 0; i < MAX_FRAMES; i++) begin
      seg_sof_needs[i]    = 0;
      seg_set_needed[i]   = 1'b0;
      seg_set_written[i]  = 1'b0;
      seg_frame_pixels[i] = 0;
    end
    for (int i = 0; i < cand_total; i++) begin
      wait_index = int'(cand_mem[i][71:65]);
      if (wait_index >= first && (wait_index < last || last >= case_frames)) begin
        seg_list_line.push_back(i);
        seg_list_wait.push_back(wait_index - first);
        if (cand_mem[i][64]) begin
          for (int r = wait_index - first + 1; r < MAX_FRAMES; r++)
            seg_sof_needs[r] = seg_list_line.size();
        end
      end
    end

    if (first == 0 && last >= case_frames) begin
      seg_result_first = 0;
      seg_result_last  = expect_total;
    end else begin
      if (result_frames != case_frames)
        fatal($sformatf("case %s: %0d result frames for %0d histogram frames, cannot split it",
                        case_name, result_frames, case_frames));
      seg_result_first = frame_result_start[first];
      seg_result_last  = (last >= case_frames) ? expect_total : frame_result_start[last];
    end
  endtask

  task automatic reset_segment_counts();
    seg_beats_taken = 0;
    seg_lists_taken = 0;
    seg_sofs_taken  = 0;
    seg_first_edge  = -1;
    seg_last_edge   = -1;
    result_index    = seg_result_first;
  endtask

  function automatic int hist_gap(input bit frame_start);
    int roll;
    roll = random_range(RNG_HIST, 0, 999);
    if (frame_start && roll < 400)
      return random_range(RNG_HIST, 100, 1600);
    if (roll < 200)
      return random_range(RNG_HIST, 1, 6);
    if (roll < 215)
      return random_range(RNG_HIST, 20, 150);
    return 0;
  endfunction

  function automatic int list_gap();
    int roll;
    roll = random_range(RNG_CAND, 0, 999);
    if (roll < 200)
      return random_range(RNG_CAND, 1, 5);
    if (roll < 215)
      return random_range(RNG_CAND, 40, 500);
    if (roll < 222)
      return random_range(RNG_CAND, 800, 2500);
    return 0;
  endfunction

  task automatic drive_idle_histogram();
    hist_valid = 1'b0;
    if (opt_random_flow) begin
      hist_data = {random_word(RNG_HIST), random_word(RNG_HIST)};
      hist_sof  = 1'(random_word(RNG_HIST));
      hist_eof  = 1'(random_word(RNG_HIST));
    end else begin
      hist_sof  = 1'b0;
      hist_eof  = 1'b0;
    end
  endtask

  task automatic drive_idle_list();
    cand_valid = 1'b0;
    if (opt_random_flow) begin
      cand_data = {random_word(RNG_CAND), random_word(RNG_CAND)};
      cand_sof  = 1'(random_word(RNG_CAND));
    end else begin
      cand_sof  = 1'b0;
    end
  endtask

  // With gaps on the candidate port, a pixel's first beat waits until
  // the list of the pixel 65 places before it is 16 cycles old, and a
  // frame's last beat until all its lists are, so that no list comes
  // too late for its gather. Only whole-pixel cases run this way.
  function automatic bit list_in_time(input int list_index);
    if (list_index < 0)
      return 1'b1;
    if (seg_lists_taken <= list_index)
      return 1'b0;
    return clk_edges + 1 - list_edge[list_index] >= longint'(LIST_LEAD);
  endfunction

  task automatic drive_histograms();
    int sofs_sent;
    int gap;
    int pixel;
    logic [67:0] beat;
    sofs_sent  = 0;
    for (int i = seg_beat_first; i < seg_beat_last && !abort_traffic; i++) begin
      beat = hist_mem[i];
      if (beat[65] && sofs_sent > 0) begin
        while (!abort_traffic && (seg_lists_taken < seg_sof_needs[sofs_sent] ||
               (seg_set_needed[sofs_sent] && !seg_set_written[sofs_sent])))
          core_step();
      end
      if (seg_lead_lists) begin
        pixel = (i - seg_beat_first) / 16;
        while (!abort_traffic && (((i - seg_beat_first) % 16 == 0 && !list_in_time(pixel - JUDGE_LAG)) ||
                                  (beat[64] && !list_in_time(pixel))))
          core_step();
      end
      if (late_kept >= 0) begin
        pixel = (i - seg_beat_first) / 16;
        while (!abort_traffic && (i - seg_beat_first) % 16 == 0 && pixel >= late_kept + JUDGE_LAG &&
               !list_in_time(pixel - JUDGE_LAG))
          core_step();
      end
      if (pause_beat.size() > 0 && i - seg_beat_first == pause_beat[0]) begin
        drive_idle_histogram();
        for (int c = 0; c < pause_cycles[0] && !abort_traffic; c++)
          core_step();
        pause_beat.pop_front();
        pause_cycles.pop_front();
        pause_results = result_index - seg_result_first;
      end
      if (opt_random_flow) begin
        gap = hist_gap(beat[65]);
        if (gap > 0) begin
          drive_idle_histogram();
          while (gap > 0 && !abort_traffic) begin
            core_step();
            gap--;
          end
        end
      end
      if (abort_traffic)
        break;
      if (beat[65])
        sofs_sent++;
      hist_valid = 1'b1;
      hist_sof   = beat[65];
      hist_eof   = beat[64];
      hist_data  = beat[63:0];
      while (!abort_traffic && seg_beats_taken <= i - seg_beat_first)
        core_step();
      drive_idle_histogram();
    end
    drive_idle_histogram();
  endtask

  function automatic int beat_frame(input int beat);
    int frame;
    frame = -1;
    for (int f = 0; f < case_frames; f++)
      if (frame_beat_start[f] <= beat)
        frame = f;
    return frame;
  endfunction

  // Holds the list of pixel p back until the first beat of pixel p + 64
  // is taken, and up to three cycles more. Its place is then the next one
  // to be judged, and the prefetch read of that place may still be in
  // flight. A list whose pixel p + 64 is in a later frame is not held,
  // because that frame's hist_sof may be waiting for it.
  task automatic hold_list_late(input int list_index);
    int beat;
    beat = 16 * (list_index + JUDGE_LAG - 1);
    if (seg_beat_first + beat >= seg_beat_last ||
        beat_frame(seg_beat_first + 16 * list_index) != beat_frame(seg_beat_first + beat))
      return;
    while (!abort_traffic && seg_beats_taken <= beat)
      core_step();
    core_steps(random_range(RNG_CAND, 0, 3));
  endtask

  // A late list goes out only once the pixel 65 places on has begun, and
  // not before the list source resumes.
  task automatic hold_list_past_gather(input int list_index);
    int pixel;
    pixel = list_index + JUDGE_LAG;
    if (pixel < late_resume)
      pixel = late_resume;
    while (!abort_traffic && seg_beats_taken <= 16 * pixel)
      core_step();
  endtask

  // Frame 1's cand_sof is offered for the edge after the first beat of
  // its pixel (0, sof_slot), counted from frame 0's hist_eof at full rate.
  // The beats taken by then are kept, so the verdict can tell a drift of
  // the histograms from a late acceptance.
  task automatic hold_sof_for_slot(input int list_index);
    sof_edge = seg_eof_edge[0] + 1 + longint'(SLOT_CYCLES * sof_slot) + 1;
    while (!abort_traffic && clk_edges + 1 < sof_edge)
      core_step();
    sof_list  = list_index;
    sof_beats = seg_beats_taken - (frame_beat_start[1] - seg_beat_first);
  endtask

  task automatic drive_lists();
    int gap;
    logic [71:0] line;
    for (int j = 0; j < seg_list_line.size() && !abort_traffic; j++) begin
      line = cand_mem[seg_list_line[j]];
      while (!abort_traffic && (seg_sofs_taken <= seg_list_wait[j] || lists_held))
        core_step();
      if (seg_lead_lists && !line[64] && random_range(RNG_CAND, 0, 3) == 0)
        hold_list_late(j);
      if (late_kept >= 0 && j >= COLUMNS && j < late_kept)
        hold_list_past_gather(j);
      if (seg_list_wait[j] == held_frame)
        while (!abort_traffic && result_index < frame_result_start[seg_frame_first + held_frame + 1])
          core_step();
      if (sof_slot >= 0 && line[64] && seg_list_wait[j] == 1)
        hold_sof_for_slot(j);
      if (opt_random_flow) begin
        gap = list_gap();
        if (gap > 0) begin
          drive_idle_list();
          while (gap > 0 && !abort_traffic) begin
            core_step();
            gap--;
          end
        end
      end
      if (abort_traffic)
        break;
      cand_valid = 1'b1;
      cand_sof   = line[64];
      cand_data  = line[63:0];
      while (!abort_traffic && seg_lists_taken <= j)
        core_step();
      drive_idle_list();
    end
    drive_idle_list();
  endtask

  // Set r + 1 goes out once pixel 65 of frame r has been accepted.
  task automatic write_frame_sets();
    for (int r = 1; r < seg_frame_count && !abort_traffic; r++) begin
      if (!seg_set_needed[r])
        continue;
      while (!abort_traffic && !(seg_sofs_taken == r && seg_frame_pixels[r - 1] >= JUDGE_LAG + 1))
        core_step();
      if (abort_traffic)
        break;
      program_case_set(seg_frame_first + r);
      seg_set_written[r] = 1'b1;
    end
  endtask

  // Runs frames [first, last) of the loaded case and waits for every
  // result. With program_sets, the case's own sets are written: the
  // first before any traffic, later ones during the frame before.
  task automatic run_segment(input int first, input int last, input bit program_sets);
    int waited;
    plan_segment(first, last);
    if (program_sets && set_total > first) begin
      program_case_set(first);
      for (int r = 1; r < seg_frame_count; r++)
        seg_set_needed[r] = (first + r < set_total);
    end
    seg_lead_lists = opt_random_flow && (seg_beat_last - seg_beat_first == 16 * seg_list_line.size());
    core_align();
    reset_segment_counts();
    abort_traffic      = 1'b0;
    seg_results_active = 1'b1;
    traffic_active     = 1'b1;

    fork
      drive_histograms();
      drive_lists();
      write_frame_sets();
    join

    waited = 0;
    while (!abort_traffic && result_index < seg_result_last && waited < DRAIN_LIMIT) begin
      core_step();
      waited++;
    end
    if (abort_traffic) begin
      traffic_active = 1'b0;
      return;
    end
    if (result_index < seg_result_last)
      fail($sformatf("case %s: %0d of %0d results arrived, the next expected is result %0d",
                     case_name, result_index - seg_result_first, seg_result_last - seg_result_first,
                     result_index));
    core_steps(64);
    traffic_active = 1'b0;
    if (opt_ready_mode == READY_HIGH && !opt_random_flow && seg_first_edge >= 0) begin
      cpp_cycles += seg_last_edge - seg_first_edge + 1;
      cpp_beats  += longint'(seg_beats_taken);
    end
  endtask

  // ==============================================================
  // Result ready
  // ==============================================================

  task automatic drive_result_ready();
    int run_left;
    int hold_left;
    bit hold_done;
    run_left  = 0;
    hold_left = 0;
    hold_done = 1'b0;
    forever begin
      core_step();
      case (opt_ready_mode)
        READY_RANDOM: begin
          if (run_left == 0) begin
            res_ready = ~res_ready;
            if (res_ready)
              run_left = random_range(RNG_READY, 1, 60);
            else if (random_range(RNG_READY, 0, 9) == 0)
              run_left = random_range(RNG_READY, 100, 600);
            else
              run_left = random_range(RNG_READY, 1, 40);
          end
          run_left--;
        end
        READY_HOLD: begin
          if (hold_left > 0) begin
            hold_left--;
            res_ready = (hold_left == 0);
            if (hold_left == 0)
              hold_done = 1'b1;
          end else if (!hold_done && results_taken > 0) begin
            hold_left = HOLD_CYCLES;
            res_ready = 1'b0;
          end else begin
            res_ready = 1'b1;
          end
        end
        READY_TRICKLE: res_ready = (random_range(RNG_READY, 0, 39) == 0);
        default: res_ready = 1'b1;
      endcase
    end
  endtask

  // ==============================================================
  // Slot tracker
  // ==============================================================

  // Follows the framing rules on the accepted beats and times every
  // judgement. Each complete pixel takes a line-buffer place, and so does
  // a timer slot that starts with no frame open. A pixel writing place w
  // judges place w - 65 unless the timer slots have already judged it. A
  // timer slot judges the oldest place not yet judged, and runs sixteen
  // cycles from a slot boundary at which no pixel or hist_sof beat is
  // accepted: with no frame open while a pixel lies among the last 65
  // places, with a frame open while an ended frame still owes judgements.
  bit     track_in_frame    = 1'b0;
  int     track_beat        = 0;
  int     track_column      = 0;
  int     track_timer       = 0;
  int     track_last_pixel  = -1000;
  int     track_ended_pixel = -1000;
  int     track_judge_place = -JUDGE_LAG;
  bit     place_is_pixel [$];
  longint judge_end      [$];
  int     track_pixels      = 0;
  int     timed_index       = 0;

  function automatic void track_clear();
    track_in_frame    = 1'b0;
    track_beat        = 0;
    track_column      = 0;
    track_timer       = 0;
    track_last_pixel  = -1000;
    track_ended_pixel = -1000;
    track_judge_place = -JUDGE_LAG;
    place_is_pixel.delete();
    judge_end.delete();
    track_pixels      = 0;
    timed_index       = 0;
  endfunction

  // An empty place gives no result, so only pixels are timed.
  function automatic void judge_oldest(input longint slot_last_edge);
    int place;
    place = track_judge_place;
    if (place >= 0 && place < place_is_pixel.size() && place_is_pixel[place])
      judge_end.push_back(slot_last_edge);
    track_judge_place++;
  endfunction

  function automatic void track_pixel(input longint edge_now);
    int place;
    place = place_is_pixel.size();
    place_is_pixel.push_back(1'b1);
    track_last_pixel = place;
    track_pixels++;
    if (track_judge_place == place - JUDGE_LAG)
      judge_oldest(edge_now);
    if (seg_sofs_taken >= 1 && seg_sofs_taken <= MAX_FRAMES)
      seg_frame_pixels[seg_sofs_taken - 1]++;
  endfunction

  function automatic void track_beat_taken(input longint edge_now);
    if (hist_sof) begin
      if (seg_sofs_taken < MAX_FRAMES)
        seg_sof_edge[seg_sofs_taken] = edge_now;
      if (track_in_frame)
        track_ended_pixel = track_last_pixel;
      track_in_frame = 1'b1;
      track_beat     = 0;
      track_column   = 0;
      seg_sofs_taken++;
    end
    if (!track_in_frame)
      return;
    if (track_beat == 15)
      track_pixel(edge_now);
    if (hist_eof) begin
      if (seg_sofs_taken >= 1 && seg_sofs_taken <= MAX_FRAMES)
        seg_eof_edge[seg_sofs_taken - 1] = edge_now;
      track_in_frame    = 1'b0;
      track_ended_pixel = track_last_pixel;
    end else if (track_beat == 15) begin
      track_beat   = 0;
      track_column = (track_column + 1) % 64;
    end else begin
      track_beat++;
    end
  endfunction

  function automatic void track_edge(input longint edge_now, input bit take);
    bit boundary;
    bit pending;
    bit first_beat;
    if (track_timer > 0) begin
      if (opt_timing && hist_ready)
        fail($sformatf("case %s: hist_ready high at edge %0d, cycle %0d of a timer slot",
                       case_name, edge_now, SLOT_CYCLES + 1 - track_timer));
      if (take)
        track_beat_taken(edge_now);
      track_timer--;
    end else begin
      if (opt_timing && !hist_ready && core_release_edges >= 2)
        fail($sformatf("case %s: hist_ready low at edge %0d outside a timer slot, with res_ready high",
                       case_name, edge_now));
      boundary   = !track_in_frame || track_beat == 0;
      first_beat = take && (hist_sof || (track_in_frame && track_beat == 0));
      if (track_in_frame)
        pending = track_judge_place <= track_ended_pixel;
      else
        pending = track_last_pixel + JUDGE_LAG >= place_is_pixel.size();
      if (boundary && pending && hist_ready && !first_beat) begin
        track_timer = SLOT_CYCLES - 1;
        timer_slots++;
        if (!track_in_frame)
          place_is_pixel.push_back(1'b0);
        judge_oldest(edge_now + SLOT_CYCLES - 1);
      end
      if (take)
        track_beat_taken(edge_now);
    end
  endfunction

  // ==============================================================
  // Result checker
  // ==============================================================

  bit          res_open       = 1'b0;
  bit          res_was_stall  = 1'b0;
  logic [65:0] res_held       = '0;
  longint      last_offer     = -1;

  function automatic string result_place(input int index);
    int frame;
    frame = 0;
    for (int f = 0; f < result_frames; f++)
      if (frame_result_start[f] <= index)
        frame = f;
    if (result_frames == 0)
      return $sformatf("result %0d", index);
    return $sformatf("result %0d (frame %0d, pixel %0d)", index, frame, index - frame_result_start[frame]);
  endfunction

  function automatic void compare_field(input string place, input string field, input longint edge_now,
                                        input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("case %s %s edge %0d: %s 0x%0h, expected 0x%0h", case_name, place, edge_now,
                     field, seen, expected));
  endfunction

  function automatic void compare_result(input longint edge_now);
    logic [65:0] expected;
    logic [65:0] seen;
    string       place;
    expected = expect_mem[result_index];
    seen     = {res_sof, res_eof, res_data};
    if (seen === expected)
      return;
    place = result_place(result_index);
    if (seen[47] !== expected[47]) begin
      late_list_used += int'(expected[47] === 1'b1);
      kept_list_lost += int'(expected[47] === 1'b0);
    end
    compare_field(place, "res_sof", edge_now, 64'(seen[65]), 64'(expected[65]));
    compare_field(place, "res_eof", edge_now, 64'(seen[64]), 64'(expected[64]));
    compare_field(place, "return 0", edge_now, 64'(seen[15:0]), 64'(expected[15:0]));
    compare_field(place, "return 1", edge_now, 64'(seen[31:16]), 64'(expected[31:16]));
    compare_field(place, "support 0", edge_now, 64'(seen[35:32]), 64'(expected[35:32]));
    compare_field(place, "support 1", edge_now, 64'(seen[39:36]), 64'(expected[39:36]));
    compare_field(place, "rank 0", edge_now, 64'(seen[41:40]), 64'(expected[41:40]));
    compare_field(place, "rank 1", edge_now, 64'(seen[43:42]), 64'(expected[43:42]));
    compare_field(place, "rejected", edge_now, 64'(seen[46:44]), 64'(expected[46:44]));
    compare_field(place, "missing", edge_now, 64'(seen[47]), 64'(expected[47]));
    compare_field(place, "column", edge_now, 64'(seen[53:48]), 64'(expected[53:48]));
    compare_field(place, "reserved", edge_now, 64'(seen[55:54]), 64'(expected[55:54]));
    compare_field(place, "ambient", edge_now, 64'(seen[63:56]), 64'(expected[63:56]));
  endfunction

  function automatic void time_result(input longint edge_now);
    longint slot_last;
    longint latency;
    int     index;
    if (timed_index >= track_pixels) begin
      if (opt_timing)
        fail($sformatf("case %s %s edge %0d: offered with no complete pixel behind it",
                       case_name, result_place(result_index), edge_now));
      return;
    end
    index = timed_index;
    timed_index++;
    if (opt_spacing && last_offer >= 0 && edge_now - last_offer != longint'(SLOT_CYCLES))
      fail($sformatf("case %s %s: offered at edge %0d, %0d cycles after the previous result, expected %0d",
                     case_name, result_place(result_index), edge_now, edge_now - last_offer, SLOT_CYCLES));
    last_offer = edge_now;
    if (!opt_timing)
      return;
    if (index >= judge_end.size() || judge_end[index] >= edge_now) begin
      fail($sformatf("case %s %s: offered at edge %0d before its judgement slot ended",
                     case_name, result_place(result_index), edge_now));
      return;
    end
    slot_last = judge_end[index];
    latency   = edge_now - slot_last;
    timed_results++;
    if (int'(latency) > worst_latency)
      worst_latency = int'(latency);
    if (latency != longint'(LATENCY))
      fail($sformatf("case %s %s: offered at edge %0d, %0d cycles after its judgement slot ended at edge %0d, expected %0d",
                     case_name, result_place(result_index), edge_now, latency, slot_last, LATENCY));
  endfunction

  function automatic void check_result_port(input longint edge_now);
    if (res_was_stall) begin
      if (!res_valid)
        fail($sformatf("case %s edge %0d: res_valid dropped before the beat was taken", case_name, edge_now));
      else if ({res_sof, res_eof, res_data} !== res_held)
        fail($sformatf("case %s edge %0d: result beat changed from 0x%0h to 0x%0h while stalled", case_name,
                       edge_now, res_held, {res_sof, res_eof, res_data}));
    end
    if (res_valid) begin
      if (!res_open) begin
        res_open = 1'b1;
        if (!seg_results_active || result_index >= seg_result_last)
          fail($sformatf("case %s edge %0d: unexpected result beat 0x%0h", case_name, edge_now,
                         {res_sof, res_eof, res_data}));
        else
          time_result(edge_now);
      end
      if (res_ready) begin
        if (seg_results_active && result_index < seg_result_last) begin
          compare_result(edge_now);
          result_index++;
        end
        results_taken++;
        res_open = 1'b0;
      end
    end
    res_was_stall = res_valid && !res_ready;
    res_held      = {res_sof, res_eof, res_data};
  endfunction

  // ==============================================================
  // Core-side monitor
  // ==============================================================

  // Everything is sampled at the falling edge of clk: the values then
  // are the ones that the next rising edge takes.
  int idle_cycles = 0;

  always @(negedge clk) begin : monitor
    longint edge_now;
    bit     hist_take;
    bit     list_take;
    bit     result_take;
    edge_now = clk_edges + 1;

    if (checks_armed && (!rst_n || core_release_edges < 2)) begin
      if (hist_ready !== 1'b0)
        fail($sformatf("hist_ready %b at edge %0d, during or within two edges of rst_n", hist_ready, edge_now));
      if (cand_ready !== 1'b0)
        fail($sformatf("cand_ready %b at edge %0d, during or within two edges of rst_n", cand_ready, edge_now));
      if (res_valid !== 1'b0)
        fail($sformatf("res_valid %b at edge %0d, during or within two edges of rst_n", res_valid, edge_now));
    end
    if (checks_armed && rst_n && core_release_edges == 2) begin
      if (hist_ready !== 1'b1 || cand_ready !== 1'b1)
        fail($sformatf("hist_ready %b cand_ready %b at edge %0d, the first cycle after rst_n, expected 1 1",
                       hist_ready, cand_ready, edge_now));
      if (expect_first_beat && !(hist_valid && hist_ready))
        fail($sformatf("first beat after rst_n not accepted at edge %0d", edge_now));
      expect_first_beat = 1'b0;
    end

    if (!rst_n || !checks_armed) begin
      track_clear();
      res_open      = 1'b0;
      res_was_stall = 1'b0;
      last_offer    = -1;
      idle_cycles   = 0;
    end else begin
      hist_take   = hist_valid && hist_ready;
      list_take   = cand_valid && cand_ready;
      result_take = res_valid && res_ready;

      track_edge(edge_now, hist_take);
      if (hist_take) begin
        seg_beats_taken++;
        if (seg_first_edge < 0)
          seg_first_edge = edge_now;
        seg_last_edge = edge_now;
      end
      if (list_take) begin
        if (seg_lists_taken < MAX_LISTS)
          list_edge[seg_lists_taken] = edge_now;
        seg_lists_taken++;
      end
      hist_waits   += int'(hist_valid && !hist_ready);
      list_waits   += int'(cand_valid && !cand_ready);

      // The paced cases never fill the store for long, whether a list is
      // offered or not. A port stopped with a list offered holds both streams
      // for good, so the segment is ended and the test goes on.
      if (list_stall_limit > 0 && traffic_active && !cand_ready)
        list_stall_run++;
      else
        list_stall_run = 0;
      if (list_stall_run > list_stall_worst)
        list_stall_worst = list_stall_run;
      if (list_stall_limit > 0 && list_stall_run >= list_stall_limit && cand_valid && !abort_traffic) begin
        fail_always($sformatf("case %s: cand_ready low for %0d cycles in a row with list %0d offered (beat %0d, result %0d taken); the candidate port has stopped",
                              case_name, list_stall_run, seg_lists_taken, seg_beats_taken, result_index - seg_result_first));
        abort_traffic = 1'b1;
      end else if (list_stall_limit > 0 && list_stall_run == list_stall_limit && !cand_valid) begin
        fail_always($sformatf("case %s: cand_ready low for %0d cycles in a row with no list offered and %0d taken (beat %0d, result %0d taken)",
                              case_name, list_stall_run, seg_lists_taken, seg_beats_taken, result_index - seg_result_first));
      end
      result_waits += int'(res_valid && !res_ready);
      check_result_port(edge_now);

      if (traffic_active && !(hist_take || list_take || result_take))
        idle_cycles++;
      else
        idle_cycles = 0;
      if (idle_cycles > IDLE_LIMIT && !run_over)
        fatal_in_monitor($sformatf("watchdog: case %s made no progress for %0d cycles (beat %0d, list %0d, result %0d)",
                        case_name, IDLE_LIMIT, seg_beat_first + seg_beats_taken, seg_lists_taken, result_index));
    end
  end

  // ==============================================================
  // APB-side monitor
  // ==============================================================

  always @(negedge pclk) begin
    if (checks_armed && !presetn && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b while presetn is asserted", apb_pready));
  end

  // ==============================================================
  // Resets
  // ==============================================================

  // Both resets fall only after three rising edges of pclk, and so of
  // clk, with both released. Each reset synchroniser then holds 1 and
  // its output falls with the reset pin. An output that powered up at 0
  // would make no falling edge, and a register with an asynchronous
  // reset behind a closed clock gate would keep its power-up value.
  task automatic power_up();
    longint start;
    repeat (3) @(posedge pclk);
    start = reset_start_after(now_ps());
    if (start < 0)
      fatal("no reset moment clear of the clock edges");
    wait_until_ps(start);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #60.0;
    checks_armed = 1'b1;
    wait_until_ps(clear_time_after(now_ps() + 140000));
    rst_n = 1'b1;
    wait_until_ps(clear_time_after(now_ps() + 3000));
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    core_step();
  endtask

  // Asserts rst_n for exactly 100 ns at the first reset moment after
  // from_ps, then returns at the drive point after the second rising
  // edge of clk that follows the release.
  bit          apb_in_reset      = 1'b0;
  bit          apb_in_reset_done = 1'b0;
  logic [31:0] apb_in_reset_minimum;

  task automatic access_during_core_reset();
    logic [31:0] value;
    reg_write(ADDR_MIN_SUPPORT, apb_in_reset_minimum, 4'hF, 1'b0);
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h during rst_n, CORE_RESET expected 1", value));
    apb_in_reset_done = 1'b1;
  endtask

  task automatic pulse_core_reset(input longint from_ps);
    longint start;
    start = reset_start_after(from_ps);
    if (start < 0)
      fatal("no reset moment clear of the clock edges");
    wait_until_ps(start);
    abort_traffic      = 1'b1;
    seg_results_active = 1'b0;
    rst_n = 1'b0;
    if (apb_in_reset) begin
      apb_in_reset_done = 1'b0;
      fork
        access_during_core_reset();
      join_none
    end
    wait_until_ps(start + RESET_PS);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #(core_drive_ns);
    core_aligned_at = $realtime;
  endtask

  // Same pulse with the streams left running through it, so that the
  // upstream carries on across the reset
  task automatic pulse_core_reset_in_traffic();
    longint start;
    start = reset_start_after(now_ps());
    if (start < 0)
      fatal("no reset moment clear of the clock edges");
    wait_until_ps(start);
    rst_n = 1'b0;
    wait_until_ps(start + RESET_PS);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #(core_drive_ns);
    core_aligned_at = $realtime;
  endtask

  // Same pulse with pclk halted from the release on, before the APB
  // side can see the core leave reset
  task automatic pulse_core_reset_stop_pclk();
    longint start;
    start = reset_start_after(now_ps());
    if (start < 0)
      fatal("no reset moment clear of the clock edges");
    wait_until_ps(start);
    rst_n = 1'b0;
    wait_until_ps(start + RESET_PS);
    pclk_run = 1'b0;
    rst_n    = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #(core_drive_ns);
    core_aligned_at = $realtime;
  endtask

  // Asserts presetn for exactly 100 ns; returns aligned for an APB
  // setup phase in the first pclk cycle after the synchroniser.
  task automatic pulse_apb_reset(input longint from_ps, input bit try_access);
    longint start;
    while (apb_busy)
      apb_step();
    apb_busy = 1'b1;
    start = reset_start_after(from_ps > now_ps() ? from_ps : now_ps());
    if (start < 0)
      fatal("no reset moment clear of the clock edges");
    wait_until_ps(start);
    presetn = 1'b0;
    if (try_access) begin
      apb_step();
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_paddr   = ADDR_ID;
      apb_step();
      apb_penable = 1'b1;
      @(negedge pclk);
      if (apb_pready !== 1'b0)
        fail("apb_pready high in an access phase during presetn");
      apb_step();
      @(negedge pclk);
      if (apb_pready !== 1'b0)
        fail("apb_pready high in an access phase during presetn");
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
    wait_until_ps(start + RESET_PS);
    presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_aligned_at = $realtime;
    apb_busy = 1'b0;
  endtask

  // Returns a reset moment inside the current clk cycle, found once
  // the histogram, candidate and result streams all hold a beat.
  task automatic busy_reset_moment(input int min_pixels, output longint start);
    forever begin
      core_step();
      if (seg_frame_pixels[0] >= min_pixels && hist_valid && cand_valid && res_valid) begin
        start = reset_start_after(now_ps());
        if (start >= 0 && start < now_ps() + clk_half_ps)
          break;
      end
    end
  endtask

  // ==============================================================
  // Tests
  // ==============================================================

  task automatic set_flow(input bit random_flow, input int ready_mode, input bit timing);
    opt_random_flow = random_flow;
    opt_ready_mode  = ready_mode;
    opt_timing      = timing;
    if (ready_mode != READY_HIGH)
      figures_valid = 1'b0;
  endtask

  task automatic run_whole_case(input string name);
    load_case(name);
    take_baseline();
    run_segment(0, case_frames, 1'b1);
    check_counters();
  endtask

  // Register reset values and cleared counters after power-up, for the
  // runs that start from a random state
  task automatic check_power_up();
    expect_reset_registers("after power-up");
    take_baseline();
    expect_zero_baseline("after power-up");
  endtask

  task automatic test_workload();
    set_flow(1'b0, READY_HIGH, 1'b1);
    opt_spacing = 1'b1;
    load_case("workload");
    take_baseline();
    expect_zero_baseline("after power-up");
    run_segment(0, case_frames, 1'b1);
    check_counters();
    if (cpp_cycles != cpp_beats)
      fail($sformatf("case workload: %0d beats took %0d cycles, expected one beat per cycle",
                     cpp_beats, cpp_cycles));
  endtask

  task automatic test_stalls();
    set_flow(1'b1, READY_RANDOM, 1'b0);
    run_whole_case("random");
  endtask

  task automatic test_edges();
    set_flow(1'b0, READY_HIGH, 1'b1);
    run_whole_case("edges");
  endtask

  task automatic test_oneline();
    set_flow(1'b0, READY_HOLD, 1'b0);
    run_whole_case("oneline");
  endtask

  // Lists past the end of the last frame, offered with the core idle.
  // Nothing is stored or read then, so each list must be taken at once.
  task automatic offer_extra_lists(input int count);
    int low_cycles;
    bit taken;
    core_align();
    low_cycles = 0;
    for (int i = 0; i < count && low_cycles < IDLE_LIMIT; i++) begin
      cand_valid = 1'b1;
      cand_sof   = 1'b0;
      cand_data  = {random_word(RNG_TEST), random_word(RNG_TEST)} | 64'h8000_8000_8000_8000;
      do begin
        @(negedge clk);
        taken = (cand_ready === 1'b1);
        low_cycles += int'(!taken);
        core_step();
      end while (!taken && low_cycles < IDLE_LIMIT);
    end
    drive_idle_list();
    $display("INFO case %s: %0d extra lists offered with the core idle, cand_ready low in %0d cycles",
             case_name, count, low_cycles);
    if (low_cycles > 0)
      fail($sformatf("case %s: cand_ready low in %0d cycles while extra lists were offered to an idle core",
                     case_name, low_cycles));
    core_steps(64);
  endtask

  task automatic test_framing();
    set_flow(1'b0, READY_HIGH, 1'b1);
    run_whole_case("framing");

    // extra lists of the last frame
    offer_extra_lists(256);
    check_counters();
  endtask

  task automatic test_thresholds();
    set_flow(1'b0, READY_HIGH, 1'b1);
    load_case("thresholds");
    if (set_total < 2)
      fatal("case thresholds holds fewer than two threshold sets");
    take_baseline();
    run_segment(0, case_frames, 1'b1);
    check_counters();
  endtask

  // Register map, access rules and counters under traffic
  task automatic expect_status(input logic [31:0] expected, input string when);
    reg_expect(ADDR_STATUS, expected, 1'b0, {"STATUS ", when});
  endtask

  // CORE_RESET is left out here: its value right after presetn alone
  // is not specified.
  task automatic expect_set_busy(input string when);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1 || value[31:2] !== '0)
      fail($sformatf("STATUS 0x%08h %s, SET_BUSY expected 1 while the reset-value set is in flight",
                     value, when));
  endtask

  task automatic check_field_write(input logic [11:0] address, input logic [31:0] mask, input string name);
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] byte_mask;
    reg_read(address, value);
    for (int i = 0; i < 24; i++) begin
      data   = random_word(RNG_TEST);
      strobe = (i < 8) ? 4'hF : 4'(random_word(RNG_TEST));
      if (i == 8)
        strobe = 4'h0;
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      reg_write(address | 12'(random_range(RNG_TEST, 0, 3)), data, strobe, 1'b0);
      value = ((value & ~byte_mask) | (data & byte_mask)) & mask;
      reg_expect(address | 12'(random_range(RNG_TEST, 0, 3)), value, 1'b0,
                 $sformatf("%s after writing 0x%08h with pstrb %b", name, data, strobe));
    end
    reg_write(address, 32'hFFFF_FFFF, 4'hF, 1'b0);
    reg_expect(address, mask, 1'b0, {name, " all ones"});
    reg_write(address, 32'h0000_0000, 4'h2, 1'b0);
    reg_expect(address, mask & 32'h0000_00FF, 1'b0, {name, " byte 1 cleared"});
    reg_write(address, 32'h0000_0000, 4'hF, 1'b0);
    reg_expect(address, 32'h0, 1'b0, {name, " cleared"});
  endtask

  task automatic check_read_only(input logic [11:0] address, input logic [31:0] expected, input string name);
    reg_write(address, ~expected, 4'hF, 1'b1);
    reg_expect(address, expected, 1'b0, {name, " after a write attempt"});
  endtask

  logic [31:0] traffic_reads [7];
  bit          traffic_reader_stop = 1'b0;
  int          traffic_read_rounds = 0;
  int          traffic_changes     = 0;

  task automatic read_counters_during_traffic();
    for (int i = 0; i < 7; i++)
      traffic_reads[i] = counter_baseline[i];
    while (!traffic_reader_stop) begin
      #(1700.0);
      if (traffic_reader_stop)
        break;
      read_counters();
      traffic_read_rounds++;
      for (int i = 0; i < 7; i++) begin
        if (counter_values[i] < traffic_reads[i] ||
            counter_values[i] > counter_baseline[i] + expected_counter(i))
          fail($sformatf("%s read %0d during traffic, after %0d, final value %0d", counter_name(i),
                         counter_values[i], traffic_reads[i], counter_baseline[i] + expected_counter(i)));
        if (counter_values[i] != traffic_reads[i])
          traffic_changes++;
        traffic_reads[i] = counter_values[i];
      end
    end
  endtask

  task automatic test_apb();
    logic [11:0] unused_addresses [8];
    unused_addresses = '{12'h014, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    set_flow(1'b0, READY_HIGH, 1'b1);
    #(SNAPSHOT_NS);

    // reset values
    expect_reset_registers("after power-up");
    expect_status(32'h0, "after power-up");
    for (int i = 0; i < 7; i++)
      reg_expect(ADDR_COUNTERS + 12'(4 * i), 32'h0, 1'b0, {counter_name(i), " after power-up"});
    for (int b = 1; b < 4; b++)
      reg_expect(ADDR_ID | 12'(b), ID_VALUE, 1'b0, $sformatf("ID at byte offset %0d", b));

    // unused addresses
    foreach (unused_addresses[i]) begin
      reg_expect(unused_addresses[i], 32'h0, 1'b1, "an unused address");
      reg_write(unused_addresses[i], 32'hFFFF_FFFF, 4'hF, 1'b1);
    end
    expect_reset_registers("after writes to unused addresses");

    // read-only registers
    check_read_only(ADDR_ID, ID_VALUE, "ID");
    check_read_only(ADDR_STATUS, 32'h0, "STATUS");
    for (int i = 0; i < 7; i++)
      check_read_only(ADDR_COUNTERS + 12'(4 * i), 32'h0, counter_name(i));
    expect_reset_registers("after writes to read-only registers");

    // read-back and strobes
    check_field_write(ADDR_THRESH_ADJ, ADJ_MASK, "THRESH_ADJ");
    check_field_write(ADDR_THRESH_DIAG, DIAG_MASK, "THRESH_DIAG");
    check_field_write(ADDR_MIN_SUPPORT, MIN_MASK, "MIN_SUPPORT");

    // set transfer
    #(SNAPSHOT_NS);
    expect_status(32'h0, "with no set in flight");
    reg_write(ADDR_THRESH_ADJ, 32'h155, 4'hF, 1'b0);
    expect_status(32'h2, "right after a threshold write");
    #(SNAPSHOT_NS);
    expect_status(32'h0, "2 us after a threshold write");
    reg_write(ADDR_MIN_SUPPORT, 32'h0, 4'h0, 1'b0);
    expect_status(32'h2, "right after a write with no strobes");
    reg_expect(ADDR_MIN_SUPPORT, 32'h0, 1'b0, "MIN_SUPPORT after a write with no strobes");
    #(SNAPSHOT_NS);

    // accesses with clk stopped
    clk_run = 1'b0;
    #(200.0);
    reg_expect(ADDR_ID, ID_VALUE, 1'b0, "ID with clk stopped");
    reg_write(ADDR_THRESH_DIAG, 32'h2AA, 4'hF, 1'b0);
    reg_expect(ADDR_THRESH_DIAG, 32'h2AA, 1'b0, "THRESH_DIAG with clk stopped");
    #(1000.0);
    expect_status(32'h2, "with clk stopped after a threshold write");
    clk_run = 1'b1;
    #(SNAPSHOT_NS);
    expect_status(32'h0, "after clk restarted");
    core_step();

    // counters under traffic
    load_case("random");
    take_baseline();
    expect_zero_baseline("before traffic");
    traffic_reader_stop = 1'b0;
    fork
      begin
        run_segment(0, case_frames, 1'b1);
        traffic_reader_stop = 1'b1;
      end
      read_counters_during_traffic();
    join
    check_counters();
    if (traffic_read_rounds < 5 || traffic_changes == 0)
      fail($sformatf("counters read %0d times during traffic and changed %0d times",
                     traffic_read_rounds, traffic_changes));
  endtask

  // Core reset in mid-traffic, with APB accesses during it, a core
  // reset between a frame's hist_sof and its cand_sof, then a core
  // reset with pclk stopped
  task automatic test_reset_core();
    longint start;
    int     hist_stalls;
    int     list_stalls;
    int     results_before;
    longint cycles_before;
    longint beats_before;
    set_flow(1'b0, READY_HIGH, 1'b1);
    load_case("random");
    if (set_total < 1 || (set_field(0, 0) == ADJ_RESET && set_field(0, 1) == DIAG_RESET &&
                          set_field(0, 2) == MIN_RESET))
      fatal("case random does not program a non-default threshold set");
    check_power_up();
    fork
      run_segment(0, case_frames, 1'b1);
      begin
        busy_reset_moment(100, start);
        apb_in_reset         = 1'b1;
        apb_in_reset_minimum = set_field(0, 2);
        expect_first_beat    = 1'b1;
        pulse_core_reset(start);
        apb_in_reset         = 1'b0;
      end
    join
    if (!apb_in_reset_done)
      fail("APB accesses during rst_n did not finish within the reset");

    run_segment(0, case_frames, 1'b0);
    for (int i = 0; i < 7; i++)
      counter_baseline[i] = 32'h0;
    check_counters();
    expect_status(32'h0, "after the core reset");
    reg_expect(ADDR_MIN_SUPPORT, set_field(0, 2), 1'b0, "MIN_SUPPORT after the core reset");

    // reset after hist_sof of frame 0, before its cand_sof
    if (result_frames != case_frames || case_frames < 3)
      fatal("case random cannot be split by frame");
    results_before = results_taken;
    cycles_before  = cpp_cycles;
    beats_before   = cpp_beats;
    lists_held     = 1'b1;
    fork
      run_segment(0, case_frames, 1'b0);
      begin
        // The segment counts are stale until run_segment clears them, so
        // the beats are counted only once the traffic is active.
        wait (traffic_active);
        while (seg_beats_taken < BEATS_BEFORE_RESET)
          core_step();
        seg_result_first  = frame_result_start[1];
        result_index      = seg_result_first;
        expect_first_beat = 1'b1;
        pulse_core_reset_in_traffic();
        lists_held = 1'b0;

        // Frame 1's lists wait for its hist_sof, so up to that beat only
        // frame 0's lists are offered and the store stays empty.
        hist_stalls = 0;
        list_stalls = 0;
        while (traffic_active && seg_sofs_taken < 2) begin
          @(negedge clk);
          hist_stalls += int'(hist_valid && !hist_ready);
          list_stalls += int'(cand_valid && !cand_ready);
        end
        if (hist_stalls > 0 || list_stalls > 0)
          fail($sformatf("case %s: hist_ready low in %0d cycles, cand_ready low in %0d cycles while frame 0 was discarded after rst_n",
                         case_name, hist_stalls, list_stalls));
      end
    join

    // The reset gap would distort the throughput figure, so this
    // segment is taken out of it.
    cpp_cycles = cycles_before;
    cpp_beats  = beats_before;

    #(SNAPSHOT_NS);
    read_counters();
    for (int i = 4; i < 7; i++)
      if (counter_values[i] !== 32'h0)
        fail($sformatf("case %s: %s reads %0d after a reset before cand_sof of frame 0, expected 0",
                       case_name, counter_name(i), counter_values[i]));
    if (results_taken - results_before != expect_total - frame_result_start[1])
      fail($sformatf("case %s: %0d results after a reset before cand_sof of frame 0, expected %0d of frames 1 and 2",
                     case_name, results_taken - results_before, expect_total - frame_result_start[1]));

    // pclk stopped from the release of rst_n, so the set is not sent again
    // and the core judges with the reset values
    load_case("defaults");
    if (set_total > 0 && (set_field(0, 0) != ADJ_RESET || set_field(0, 1) != DIAG_RESET ||
                          set_field(0, 2) != MIN_RESET))
      fatal("case defaults is not judged with the reset-value set");
    write_set(STOPPED_ADJ, STOPPED_DIAG, STOPPED_MIN);
    #(SNAPSHOT_NS);
    pulse_core_reset_stop_pclk();
    run_segment(0, case_frames, 1'b0);

    pclk_run = 1'b1;
    for (int i = 0; i < 7; i++)
      counter_baseline[i] = 32'h0;
    check_counters();
    expect_status(32'h0, "after pclk restarted");
    reg_expect(ADDR_THRESH_DIAG, STOPPED_DIAG, 1'b0, "THRESH_DIAG after pclk restarted");

    // STATUS right after rst_n alone, with no write pending
    for (int i = 0; i < 3; i++)
      check_set_busy_after_core_reset(RESET_PS + longint'(i) * 50000);

    // rst_n in each cycle in which a result is in flight
    load_case("random");
    for (int d = 0; d < LATENCY; d++)
      reset_in_flight(d);
  endtask

  // A result is in flight from the edge t that accepts the last beat of
  // pixel p+65 until edge t+14, where res_valid for pixel p is first
  // sampled high (interface 4.2). rst_n is asserted in the cycle after
  // edge t+d; the first pixel whose cycle t+d has a reset moment clear of
  // both clocks is taken. Results in flight are lost (interface 4.2 and
  // 7.1): no beat may be offered once rst_n is asserted, until traffic
  // resumes, and every counter must read 0, since rst_n clears them and
  // nothing is judged after it.
  task automatic reset_in_flight(input int d);
    longint start;
    longint edge_ps;
    longint target;
    int     first;
    int     judged;
    int     pixel;
    int     results_before;
    if (d < 0 || d >= LATENCY)
      fatal($sformatf("reset_in_flight: cycle %0d is not inside the %0d-cycle latency", d, LATENCY));
    fork
      run_segment(0, case_frames, 1'b1);
      begin
        wait (traffic_active);
        first  = judge_end.size();
        judged = first;
        start  = -1;
        while (start < 0) begin
          wait (judge_end.size() > judged || !traffic_active);
          if (!traffic_active)
            fatal($sformatf("case %s: no pixel judged with a reset moment in cycle t+%0d", case_name, d));
          target = judge_end[judged] + longint'(d);
          wait (clk_edges >= target);
          if (clk_edges == target) begin
            edge_ps = now_ps();
            start   = reset_start_after(edge_ps);
            if (start >= edge_ps + 2 * clk_half_ps)
              start = -1;
          end
          judged++;
        end
        pixel          = judged - 1 - first;
        results_before = results_taken;
        if (result_index - seg_result_first != pixel)
          fatal($sformatf("case %s: %0d results taken before the reset in cycle t+%0d, expected %0d, so pixel %0d is not the one in flight",
                          case_name, result_index - seg_result_first, d, pixel, pixel));
        pulse_core_reset(start);
      end
    join
    core_steps(2 * LATENCY);
    if (results_taken != results_before)
      fail($sformatf("case %s: %0d result beats taken after rst_n asserted in cycle t+%0d of judged pixel %0d, expected none",
                     case_name, results_taken - results_before, d, pixel));
    #(SNAPSHOT_NS);
    read_counters();
    for (int i = 0; i < 7; i++)
      if (counter_values[i] !== 32'h0)
        fail($sformatf("case %s: %s reads %0d after rst_n asserted in cycle t+%0d of judged pixel %0d, expected 0",
                       case_name, counter_name(i), counter_values[i], d, pixel));
  endtask

  // APB reset in mid-traffic; the core keeps its set for the frame
  task automatic test_reset_apb();
    longint start;
    set_flow(1'b0, READY_HIGH, 1'b1);
    load_case("random");
    if (set_total < 1 || (set_field(0, 0) == ADJ_RESET && set_field(0, 1) == DIAG_RESET &&
                          set_field(0, 2) == MIN_RESET))
      fatal("case random does not program a non-default threshold set");
    check_power_up();
    fork
      run_segment(0, 1, 1'b1);
      begin
        busy_reset_moment(JUDGE_LAG + 8, start);
        pulse_apb_reset(start, 1'b1);
        expect_set_busy("in the first cycle after presetn");
        reg_expect(ADDR_THRESH_ADJ, ADJ_RESET, 1'b0, "THRESH_ADJ after presetn");
        expect_reset_registers("after presetn");
      end
    join
    take_baseline();
    expect_status(32'h0, "2 us after presetn");

    load_case("defaults");
    if (set_total > 0 && (set_field(0, 0) != ADJ_RESET || set_field(0, 1) != DIAG_RESET ||
                          set_field(0, 2) != MIN_RESET))
      fatal("case defaults is not judged with the reset-value set");
    run_segment(0, case_frames, 1'b0);
    check_counters();
  endtask

  // Both resets from a random state
  task automatic test_reset_both();
    longint core_start;
    longint apb_start;
    int     order;
    set_flow(1'b1, READY_RANDOM, 1'b0);
    load_case("random");
    check_power_up();
    fork
      run_segment(0, case_frames, 1'b1);
      begin
        core_steps(random_range(RNG_TEST, 200, 9000));
        if (random_range(RNG_TEST, 0, 1) == 1) begin
          write_set(32'(random_word(RNG_TEST)), 32'(random_word(RNG_TEST)), 32'(random_word(RNG_TEST)));
          core_steps(random_range(RNG_TEST, 0, 30));
        end
        order      = random_range(RNG_TEST, 0, 1);
        core_start = reset_start_after(now_ps() + (order == 0 ? 0 : longint'(random_range(RNG_TEST, 0, 40000))));
        apb_start  = reset_start_after(now_ps() + (order == 1 ? 0 : longint'(random_range(RNG_TEST, 0, 40000))));
        $display("INFO resets: rst_n at %0.3f ns, presetn at %0.3f ns", core_start / 1000.0, apb_start / 1000.0);
        fork
          begin
            wait_until_ps(core_start);
            abort_traffic      = 1'b1;
            seg_results_active = 1'b0;
            rst_n = 1'b0;
            wait_until_ps(core_start + RESET_PS);
            rst_n = 1'b1;
          end
          begin
            wait_until_ps(apb_start);
            abort_traffic = 1'b1;
            presetn = 1'b0;
            wait_until_ps(apb_start + RESET_PS);
            presetn = 1'b1;
          end
        join
        repeat (3) @(posedge pclk);
        core_step();
      end
    join

    set_flow(1'b0, READY_HIGH, 1'b1);
    figures_valid = 1'b0;
    expect_reset_registers("after both resets");
    #(SNAPSHOT_NS);
    expect_status(32'h0, "after both resets");
    read_counters();
    for (int i = 0; i < 7; i++)
      if (counter_values[i] !== 32'h0)
        fail($sformatf("%s reads %0d after both resets, expected 0", counter_name(i), counter_values[i]));

    load_case("defaults");
    for (int i = 0; i < 7; i++)
      counter_baseline[i] = 32'h0;
    run_segment(0, case_frames, 1'b0);
    check_counters();
  endtask

  // Threshold write followed by a reset at every offset
  function automatic int pick_distinct_set();
    int best;
    best = -1;
    for (int i = 0; i < set_total; i++) begin
      if (set_field(i, 0) != ADJ_RESET && set_field(i, 1) != DIAG_RESET && set_field(i, 2) != MIN_RESET)
        return i;
      if (best < 0 && (set_field(i, 0) != ADJ_RESET || set_field(i, 1) != DIAG_RESET ||
                       set_field(i, 2) != MIN_RESET))
        best = i;
    end
    return best;
  endfunction

  task automatic test_reset_crossing();
    int          frame;
    logic [31:0] adjacent;
    logic [31:0] diagonal;
    logic [31:0] minimum;
    longint      access_edge;

    set_flow(1'b0, READY_HIGH, 1'b1);
    load_case("thresholds");
    frame = pick_distinct_set();
    if (frame < 0 || frame >= case_frames)
      fatal("case thresholds has no frame with a non-default set");
    adjacent = set_field(frame, 0);
    diagonal = set_field(frame, 1);
    minimum  = set_field(frame, 2);
    $display("INFO crossing: frame %0d of case thresholds, set 0x%0h 0x%0h 0x%0h",
             frame, adjacent, diagonal, minimum);

    // core reset sweep: the register set is sent again, so the new set holds
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      write_set(ADJ_RESET, DIAG_RESET, MIN_RESET);
      #(300.0);
      write_set(adjacent, diagonal, minimum);
      access_edge = longint'((apb_aligned_at - APB_DRIVE_NS) * 1000.0 + 0.5);
      pulse_core_reset(access_edge + longint'(offset) * 2 * clk_half_ps);
      run_segment(frame, frame + 1, 1'b0);
    end

    // APB reset sweep: the reset-value set follows presetn
    load_case("defaults");
    if (set_total > 0 && (set_field(0, 0) != ADJ_RESET || set_field(0, 1) != DIAG_RESET ||
                          set_field(0, 2) != MIN_RESET))
      fatal("case defaults is not judged with the reset-value set");
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      write_set(adjacent, diagonal, minimum);
      access_edge = longint'((apb_aligned_at - APB_DRIVE_NS) * 1000.0 + 0.5);
      pulse_apb_reset(access_edge + longint'(offset) * 2 * clk_half_ps, 1'b0);
      expect_set_busy("in the first cycle after presetn");
      reg_expect(ADDR_THRESH_ADJ, ADJ_RESET, 1'b0, "THRESH_ADJ after presetn");
      reg_expect(ADDR_THRESH_DIAG, DIAG_RESET, 1'b0, "THRESH_DIAG after presetn");
      reg_expect(ADDR_MIN_SUPPORT, MIN_RESET, 1'b0, "MIN_SUPPORT after presetn");
      core_step();
      run_segment(0, 1, 1'b0);
    end
  endtask

  // ==============================================================
  // Paced traffic
  // ==============================================================

  longint paced_cycles_before = 0;
  longint paced_beats_before  = 0;

  // Every part starts from a core reset with every pacing option off.
  task automatic start_paced_case(input string name);
    pause_beat.delete();
    pause_cycles.delete();
    errors_shown     = 0;
    pause_results    = 0;
    late_resume      = -1;
    late_kept        = -1;
    held_frame       = -1;
    list_stall_limit = 0;
    list_stall_worst = 0;
    late_list_used   = 0;
    kept_list_lost   = 0;
    sof_slot         = -1;
    sof_list         = -1;
    sof_beats        = -1;
    sof_edge         = -1;
    set_flow(1'b0, READY_HIGH, 1'b1);
    pulse_core_reset(now_ps());
    load_case(name);
    take_baseline();
    expect_zero_baseline($sformatf("after the core reset before case %s", name));
    paced_cycles_before = cpp_cycles;
    paced_beats_before  = cpp_beats;
  endtask

  // Pauses would distort the throughput figure, so paced segments are
  // left out of it. A segment that the stall check ended leaves the core
  // stopped, and its counters are not compared.
  task automatic run_paced_case();
    run_segment(0, case_frames, 1'b1);
    cpp_cycles = paced_cycles_before;
    cpp_beats  = paced_beats_before;
    if (list_stall_limit > 0)
      $display("INFO case %s: cand_ready low for at most %0d cycles in a row", case_name, list_stall_worst);
    if (abort_traffic)
      return;
    check_counters();
  endtask

  task automatic add_pause(input int beat, input int cycles);
    pause_beat.push_back(beat);
    pause_cycles.push_back(cycles);
  endtask

  // The first kept list is the first pixel after line 0 with a list.
  task automatic plan_late_lists(input int resume);
    late_resume = resume;
    late_kept   = -1;
    for (int i = COLUMNS; i < expect_total && late_kept < 0; i++)
      if (expect_mem[i][47] === 1'b0)
        late_kept = i;
    if (case_frames != 1 || cand_total != expect_total || late_kept < resume - JUDGE_LAG)
      fatal($sformatf("case %s does not fit a list source that resumes at pixel %0d", case_name, resume));
    $display("INFO case %s: lists %0d to %0d offered late from pixel %0d on, lists from %0d on in time",
             case_name, COLUMNS, late_kept - 1, resume, late_kept);
  endtask

  task automatic check_list_use();
    if (late_list_used > 0)
      fail_always($sformatf("case %s: %0d pixels judged with a list that came too late, expected an empty list",
                            case_name, late_list_used));
    if (kept_list_lost > 0)
      fail_always($sformatf("case %s: %0d pixels judged with an empty list although their list came in time",
                            case_name, kept_list_lost));
  endtask

  // The edges are checked as well as the results, because a part whose
  // cand_sof drifted out of its cycle would pass without testing it.
  task automatic check_sof_after_slot();
    longint eof_edge;
    eof_edge = seg_eof_edge[0];
    if (abort_traffic)
      return;
    $display("INFO case %s: hist_eof of frame 0 at edge %0d, cand_sof of frame 1 taken at edge %0d, slot %0d",
             case_name, eof_edge, sof_list >= 0 ? list_edge[sof_list] : -1, sof_slot);
    if (seg_sof_edge[1] != eof_edge + 1)
      fail_always($sformatf("case %s: hist_sof of frame 1 taken at edge %0d, expected %0d, right after frame 0's hist_eof",
                            case_name, seg_sof_edge[1], eof_edge + 1));
    if (sof_beats != SLOT_CYCLES * sof_slot + 1)
      fail_always($sformatf("case %s: %0d beats of frame 1 taken by edge %0d, expected %0d at full rate",
                            case_name, sof_beats, sof_edge - 1, SLOT_CYCLES * sof_slot + 1));
    if (sof_list < 0 || list_edge[sof_list] != sof_edge)
      fail_always($sformatf("case %s: cand_sof of frame 1 taken at edge %0d, expected %0d, the cycle after the first beat of its pixel (0, %0d)",
                            case_name, sof_list >= 0 ? list_edge[sof_list] : -1, sof_edge, sof_slot));
    if (late_list_used > 0)
      fail_always($sformatf("case %s: %0d pixels without a list judged with a stored list, expected an empty list, after frame 1's cand_sof was taken in the cycle after the first beat of its pixel (0, %0d)",
                            case_name, late_list_used, sof_slot));
    if (kept_list_lost > 0)
      fail_always($sformatf("case %s: %0d pixels judged with an empty list although their list came in time",
                            case_name, kept_list_lost));
  endtask

  task automatic expect_tail_in_pause(input string how);
    int owed;
    owed = frame_result_start[1];
    if (!abort_traffic && pause_results != owed)
      fail_always($sformatf("case %s: %0d of frame 0's %0d results out by the end of frame 1's pause (%s), expected all; the frame-end slots must go on while the next frame is open",
                            case_name, pause_results, owed, how));
  endtask

  typedef enum int {
    PART_PAUSE_AFTER_EOF,
    PART_PAUSE_IN_SLOT,
    PART_PAUSE_INSIDE_PIXEL,
    PART_PAUSE_TRICKLE,
    PART_CUT_FRAMES,
    PART_EXTRA_LISTS,
    PART_UNLISTED,
    PART_LATE_LISTS,
    PART_LATE_REUSE,
    PART_SOF_AFTER_SLOT,
    PART_SOF_AFTER_LATER_SLOT
  } part_t;

  task automatic run_paced_part(input part_t part);
    string name;
    int    second;
    case (part)
      PART_CUT_FRAMES:  name = "cut_frames";
      PART_EXTRA_LISTS: name = "extra_lists";
      PART_UNLISTED:    name = "unlisted";
      PART_LATE_LISTS:  name = "late_lists";
      PART_LATE_REUSE:  name = "late_reuse";
      PART_SOF_AFTER_SLOT, PART_SOF_AFTER_LATER_SLOT: name = "sof_after_slot";
      default:          name = "pause";
    endcase
    start_paced_case(name);
    if (name != "pause")
      list_stall_limit = LIST_STALL_LIMIT;

    // pacing
    second = frame_beat_start[case_frames > 1 ? 1 : 0];
    case (part)
      PART_PAUSE_AFTER_EOF: begin
        add_pause(second + 3 * 16, 3000);
      end
      PART_PAUSE_IN_SLOT: begin
        add_pause(second, 5 * SLOT_CYCLES);
        add_pause(second + 2 * 16, 2000);
      end
      PART_PAUSE_INSIDE_PIXEL: begin
        add_pause(second + 16 + 7, 500);
        add_pause(second + 3 * 16, 1500);
      end
      PART_PAUSE_TRICKLE: begin
        set_flow(1'b0, READY_TRICKLE, 1'b0);
        add_pause(second + 3 * 16, 3000);
      end
      PART_EXTRA_LISTS: held_frame = 1;
      PART_LATE_LISTS:  plan_late_lists(LATE_LISTS_RESUME);
      PART_LATE_REUSE:  plan_late_lists(LATE_REUSE_RESUME);
      PART_SOF_AFTER_SLOT:       sof_slot = SOF_SLOT;
      PART_SOF_AFTER_LATER_SLOT: sof_slot = SOF_LATER_SLOT;
      default: ;
    endcase

    run_paced_case();

    // verdicts of the part
    case (part)
      PART_PAUSE_AFTER_EOF: begin
        expect_tail_in_pause("hist_sof right after the last beat, 3,000 cycles after pixel (0, 2)");
      end
      PART_PAUSE_IN_SLOT: begin
        expect_tail_in_pause("hist_sof 80 cycles after the last beat, 2,000 cycles after pixel (0, 1)");
        if (!abort_traffic && seg_sof_edge[1] != seg_eof_edge[0] + 1 + 5 * SLOT_CYCLES)
          fail($sformatf("case %s: hist_sof of frame 1 taken at edge %0d, expected %0d, the first cycle of frame 0's sixth frame-end slot",
                         case_name, seg_sof_edge[1], seg_eof_edge[0] + 1 + 5 * SLOT_CYCLES));
      end
      PART_PAUSE_INSIDE_PIXEL: begin
        expect_tail_in_pause("500 cycles inside pixel (0, 1), 1,500 cycles after pixel (0, 2)");
      end
      PART_CUT_FRAMES: ;
      PART_SOF_AFTER_SLOT, PART_SOF_AFTER_LATER_SLOT: check_sof_after_slot();
      default: check_list_use();
    endcase
  endtask

  // Parts that follow a run's own test. Verilator elaborates every task
  // call in the main process as a copy of its own, so the parts are run
  // from this one place to keep the bench quick to build.
  task automatic run_paced_parts();
    part_t parts [$];
    case (test_name)
      "edges":      parts = '{PART_PAUSE_AFTER_EOF, PART_PAUSE_IN_SLOT, PART_PAUSE_INSIDE_PIXEL};
      "oneline":    parts = '{PART_UNLISTED, PART_LATE_LISTS, PART_PAUSE_TRICKLE};
      "framing":    parts = '{PART_CUT_FRAMES, PART_EXTRA_LISTS, PART_SOF_AFTER_SLOT, PART_SOF_AFTER_LATER_SLOT};
      "thresholds": parts = '{PART_LATE_REUSE};
      default:      parts = '{};
    endcase
    foreach (parts[i])
      run_paced_part(parts[i]);
  endtask

  // SET_BUSY after rst_n alone, with STATUS read back to back from the
  // first pclk cycle after the release. The first read must have SET_BUSY
  // set, and the reads may only step down from 0x3 to 0x2 to 0x0.
  task automatic check_set_busy_after_core_reset(input longint low_ps);
    longint start;
    longint release_ps;
    real    after_ns;
    logic [31:0] value;
    int     stage;
    int     last_stage;
    int     reads;

    #(SNAPSHOT_NS);
    start = reset_start_after(now_ps());
    if (start < 0)
      fatal("no reset moment clear of the clock edges");
    wait_until_ps(start);
    rst_n = 1'b0;
    release_ps = clear_time_after(start + low_ps);
    wait_until_ps(release_ps);
    rst_n = 1'b1;

    last_stage = 0;
    reads      = 0;
    while (now_ps() < release_ps + 2 * longint'(SNAPSHOT_NS * 1000.0)) begin
      reg_read(ADDR_STATUS, value);
      after_ns = real'(now_ps() - release_ps) / 1000.0;
      case (value)
        32'h3:   stage = 0;
        32'h2:   stage = 1;
        32'h0:   stage = 2;
        default: stage = 3;
      endcase
      if (reads == 0 && value[1] !== 1'b1)
        fail_always($sformatf("STATUS 0x%08h in the first access after rst_n ended (%0d ns low), SET_BUSY expected 1 until the set sent again reaches the core",
                              value, low_ps / 1000));
      else if (stage == 3 || stage < last_stage)
        fail($sformatf("STATUS 0x%08h %0.0f ns after rst_n ended (%0d ns low), after 0x%08h; expected 0x3, 0x2 and 0x0 in that order",
                       value, after_ns, low_ps / 1000, last_stage == 0 ? 32'h3 : last_stage == 1 ? 32'h2 : 32'h0));
      else if (after_ns > 1100.0 && value !== 32'h0)
        fail($sformatf("STATUS 0x%08h %0.0f ns after rst_n ended, expected 0 once the set has reached the core",
                       value, after_ns));
      if (stage < 3 && stage > last_stage)
        last_stage = stage;
      reads++;
    end
    core_step();
  endtask

  // ==============================================================
  // Main sequence
  // ==============================================================

  initial begin : main
    int unsigned seed_mix;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("period_ns=%f", clk_period_ns) == 0)
      clk_period_ns = 7.2338;
    clk_half_ps   = longint'(clk_period_ns * 500.0 + 0.5);
    core_drive_ns = real'(clk_half_ps) / 4000.0;

    seed_mix = seed * 32'h9E37_79B9 + 32'h2545_F491;
    for (int s = 0; s < 4; s++) begin
      rng_state[s] = seed_mix ^ (32'h6A09_E667 * (s + 1));
      if (rng_state[s] == 0)
        rng_state[s] = 32'h1234_5678;
      void'(random_word(s));
    end
    if (test_name == "reset_both")
      pclk_phase_ps = 1000 + longint'(random_range(RNG_TEST, 0, 18000));
    $display("INFO test %s, seed %0d, clk %0d ps half period, pclk phase %0d ps",
             test_name, seed, clk_half_ps, pclk_phase_ps);

    fork
      forever begin
        #(real'(clk_half_ps) / 1000.0);
        if (clk)
          clk = 1'b0;
        else if (clk_run)
          clk = 1'b1;
      end
      begin
        #(real'(pclk_phase_ps) / 1000.0);
        forever begin
          if (pclk_run)
            pclk = 1'b1;
          #(real'(PCLK_HALF_PS) / 1000.0);
          pclk = 1'b0;
          #(real'(PCLK_HALF_PS) / 1000.0);
        end
      end
      begin
        #(SIM_LIMIT_NS);
        fatal("watchdog: simulation time limit reached");
      end
      drive_result_ready();
    join_none

    power_up();

    case (test_name)
      "workload":       test_workload();
      "stalls":         test_stalls();
      "edges":          test_edges();
      "oneline":        test_oneline();
      "framing":        test_framing();
      "apb":            test_apb();
      "thresholds":     test_thresholds();
      "reset_core":     test_reset_core();
      "reset_apb":      test_reset_apb();
      "reset_both":     test_reset_both();
      "reset_crossing": test_reset_crossing();
      default:          fatal($sformatf("unknown test %s", test_name));
    endcase
    run_paced_parts();

    finish_run();
  end

endmodule
