// Demoter block testbench

`timescale 1ns/1ps

module mlfq_tb;
  import mlfq_pkg::*;

  // vector geometry
  localparam int MAX_CYCLES = 131072;
  localparam int MAX_REG_OPS = 4096;
  localparam int PARAM_WORDS = 64;
  localparam int DESC_SLOT = DESC_BITS + 1;
  localparam int RESULT_SLOT = RESULT_BITS + 1;
  localparam int STIM_BITS = PARTITIONS * DESC_SLOT + 1;
  localparam int EXPECT_BITS = PARTITIONS * RESULT_SLOT + 1;
  localparam int HANDLES = 65536;

  // bench limits
  localparam real MGMT_PERIOD_NS = 8.0;
  localparam real MGMT_FIRST_EDGE_NS = 3.001;
  localparam int RESET_CYCLES = 4;
  localparam int ACK_BOUND = 64;
  localparam int DRAIN_CYCLES = 16;
  localparam int PROGRESS_CYCLES = 5000;
  localparam int MAX_WINDOWS = 16;
  localparam int DEFAULT_TRANSFER = 6;
  localparam int HOLD_OFF_CYCLES = 48;
  localparam int PHASE_STEPS = 9;

  // release 2.1's REVISION: base revision 1, metal revision 0
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0100;

  // run kinds of params.hex word 3
  localparam int KIND_CAPACITY = 1;
  localparam int KIND_WORKLOAD = 2;
  localparam int KIND_RESET_CORE = 4;
  localparam int KIND_RESET_MGMT = 5;
  localparam int KIND_RESET_BOTH = 6;

  typedef enum int {CUT_NONE, CUT_MGMT, CUT_CORE, CUT_BOTH, CUT_STIM} cut_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic stim_core_rst_n = 1'b1;
  logic bench_core_rst_n = 1'b1;
  wire core_rst_n = stim_core_rst_n & bench_core_rst_n;
  logic mgmt_rst_n = 1'b1;
  real core_period_ns = 0.952;

  // descriptor and result ports
  logic [PARTITIONS-1:0] desc_valid = '0;
  logic [PARTITIONS-1:0][DESC_BITS-1:0] desc_data = '0;
  wire [PARTITIONS-1:0] result_valid;
  wire [PARTITIONS-1:0][RESULT_BITS-1:0] result_data;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // scan held off
  wire [SCAN_CHAINS-1:0] scan_out;

  mlfq_demoter dut (
    .core_clk      (core_clk),
    .mgmt_clk      (mgmt_clk),
    .core_rst_n    (core_rst_n),
    .mgmt_rst_n    (mgmt_rst_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_data    (desc_data[3]),
    .result0_valid (result_valid[0]),
    .result0_data  (result_data[0]),
    .result1_valid (result_valid[1]),
    .result1_data  (result_data[1]),
    .result2_valid (result_valid[2]),
    .result2_data  (result_data[2]),
    .result3_valid (result_valid[3]),
    .result3_data  (result_data[3]),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // vectors
  logic [STIM_BITS-1:0] stim_mem [MAX_CYCLES];
  logic [EXPECT_BITS-1:0] expect_mem [MAX_CYCLES];
  logic [127:0] regs_mem [MAX_REG_OPS];
  logic [31:0] params_mem [PARAM_WORDS];
  string test_name = "";
  string case_dir = "";
  int num_cycles = 0;
  int window_first = 0;
  int window_last = 0;
  int run_kind = 0;
  int num_reg_ops = 0;
  int second_first = 0;
  int second_last = 0;
  int flow_count = 0;
  int window_count = 0;
  int window_line [MAX_WINDOWS];
  int window_length [MAX_WINDOWS];
  logic [15:0] scratch_address = '0;
  logic [31:0] scratch_reset = '0;
  bit loaded = 1'b0;

  // run state
  int core_edge = -1;
  int mgmt_edge = -1;
  bit stim_done = 1'b0;
  bit mgmt_done = 1'b0;
  bit bench_over = 1'b0;
  bit core_started = 1'b0;
  bit core_reset_acted = 1'b0;
  bit mgmt_reset_acted = 1'b0;
  bit bench_core_busy = 1'b0;
  bit cut_expected = 1'b0;
  int core_low_edges = 0;
  int mgmt_low_edges = 0;
  int reg_op_index = -1;
  logic previous_ack = 1'b0;

  // result bookkeeping
  int offered_edge [PARTITIONS][HANDLES];
  int offered_total = 0;
  int offered_window [PARTITIONS];
  int results_window [PARTITIONS];
  int old_flows_second [PARTITIONS];
  int results_total = 0;
  int latency_min = 0;
  int latency_max = 0;
  int checked_lines = 0;
  int mismatches = 0;
  int max_mismatches = 1;
  int reg_transfers = 0;
  int reg_checks = 0;
  int cut_transfers = 0;
  int shortest_transfer = 0;
  int latest_start = 0;
  int offered_in_mgmt_reset = 0;
  int checked_in_mgmt_reset = 0;
  int revision_reads = 0;

  // end of run
  task automatic finish_run(input bit pass);
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("%s", pass ? "BENCH PASS" : "BENCH FAIL");
      $finish(0);
    end
  endtask

  function automatic void note(input string message);
    if (!bench_over) $display("%s", message);
  endfunction

  task automatic fail(input string message);
    if (!bench_over) begin
      $display("ERROR: %s (core cycle %0d, mgmt cycle %0d, %0.3f ns)", message, core_edge, mgmt_edge, $realtime);
      finish_run(1'b0);
    end
  endtask

  function automatic real plusarg_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.952;
    return period;
  endfunction

  // core clock, first rising edge at half a period
  initial begin
    core_period_ns = plusarg_period();
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // assert both resets before the first edges, so that their asynchronous clears act
  initial begin
    #(plusarg_period() / 4.0);
    stim_core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
  end

  // management clock, first rising edge at 3.001 ns
  initial begin
    #(MGMT_FIRST_EDGE_NS);
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD_NS / 2.0);
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD_NS / 2.0);
    end
  end

  // load one vector file, checking that it exists
  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Take the vectors from the copy that holds this source, two folders up from it. A patched
  // copy of the sources is run from the project root, where tests/cases holds the release's
  // own vectors.
  function automatic string source_root();
    string source;
    int slashes;
    source = `__FILE__;
    slashes = 0;
    for (int i = source.len() - 1; i >= 0; i--) begin
      if (source[i] == "/") slashes++;
      if (slashes == 2) return source.substr(0, i);
    end
    return "";
  endfunction

  task automatic load_vectors();
    string path;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("max_mismatches=%d", max_mismatches)) max_mismatches = 1;
    case_dir = {source_root(), "tests/cases/", test_name, "/"};
    foreach (params_mem[i]) params_mem[i] = '0;

    // read the run parameters
    path = {case_dir, "params.hex"};
    if (!readable(path)) begin
      fail({"cannot open ", path});
      return;
    end
    $readmemh(path, params_mem);
    num_cycles = int'(params_mem[0]);
    window_first = int'(params_mem[1]);
    window_last = int'(params_mem[2]);
    run_kind = int'(params_mem[3]);
    if (num_cycles < 1 || num_cycles > MAX_CYCLES - 1) begin
      fail($sformatf("params.hex gives %0d core cycles, outside 1 to %0d", num_cycles, MAX_CYCLES - 1));
      return;
    end
    if (window_first > window_last || window_last >= num_cycles) begin
      fail($sformatf("params.hex window %0d to %0d does not lie inside %0d cycles", window_first, window_last, num_cycles));
      return;
    end

    // read stimulus and expected results, marking the line past the end
    path = {case_dir, "stim.hex"};
    if (!readable(path)) begin
      fail({"cannot open ", path});
      return;
    end
    stim_mem[num_cycles - 1] = '1;
    stim_mem[num_cycles] = '1;
    $readmemh(path, stim_mem);
    if (stim_mem[num_cycles - 1] === '1 || stim_mem[num_cycles] !== '1) begin
      fail($sformatf("stim.hex does not hold exactly %0d lines", num_cycles));
      return;
    end
    path = {case_dir, "expect.hex"};
    if (!readable(path)) begin
      fail({"cannot open ", path});
      return;
    end
    expect_mem[num_cycles - 1] = '1;
    expect_mem[num_cycles] = '1;
    $readmemh(path, expect_mem);
    if (expect_mem[num_cycles - 1] === '1 || expect_mem[num_cycles] !== '1) begin
      fail($sformatf("expect.hex does not hold exactly %0d lines", num_cycles));
      return;
    end

    // read register operations up to the end line
    path = {case_dir, "regs.hex"};
    if (!readable(path)) begin
      fail({"cannot open ", path});
      return;
    end
    foreach (regs_mem[i]) regs_mem[i] = {32'hFFFF_FFFF, 96'h0};
    $readmemh(path, regs_mem);
    num_reg_ops = -1;
    for (int i = 0; i < MAX_REG_OPS; i++) begin
      if (regs_mem[i] === '1) begin
        num_reg_ops = i;
        break;
      end
      if (regs_mem[i] === {32'hFFFF_FFFF, 96'h0} || $isunknown(regs_mem[i])) break;
    end
    if (num_reg_ops < 0) begin
      fail("regs.hex has no end line");
      return;
    end

    // capacity: second pass and flows per partition
    if (run_kind == KIND_CAPACITY) begin
      second_first = int'(params_mem[4]);
      second_last = int'(params_mem[5]);
      flow_count = int'(params_mem[6]);
      if (flow_count < 1 || second_first > second_last || second_last >= num_cycles) begin
        fail("params.hex gives no second pass or flow count for the capacity run");
        return;
      end
    end

    // reset runs: reset windows and the register that cut transfers may write
    if (run_kind == KIND_RESET_CORE || run_kind == KIND_RESET_MGMT || run_kind == KIND_RESET_BOTH) begin
      window_count = int'(params_mem[4]);
      if (window_count < 1 || window_count > MAX_WINDOWS) begin
        fail($sformatf("params.hex gives %0d reset windows", window_count));
        return;
      end
      for (int i = 0; i < window_count; i++) begin
        window_line[i] = int'(params_mem[5 + 2 * i]);
        window_length[i] = int'(params_mem[6 + 2 * i]);
        if (window_line[i] < 1 || window_line[i] + window_length[i] >= num_cycles) begin
          fail($sformatf("params.hex window %0d at line %0d does not lie inside the run", i, window_line[i]));
          return;
        end
        for (int line = window_line[i] - 1; line <= window_line[i] + window_length[i]; line++) begin
          bit in_reset;
          in_reset = line >= window_line[i] && line < window_line[i] + window_length[i] && run_kind != KIND_RESET_MGMT;
          if (stim_mem[line][STIM_BITS-1] !== !in_reset) begin
            fail($sformatf("stim.hex line %0d has core_rst_n %b, which does not match reset window %0d", line, stim_mem[line][STIM_BITS-1], i));
            return;
          end
        end
      end
      scratch_address = 16'(params_mem[5 + 2 * window_count]);
      if (scratch_address >= REG_QUANTILE && scratch_address < REG_QUANTILE + 16'(4 * THRESHOLD_SLOTS) && scratch_address[1:0] == 2'b00) begin
        scratch_reset = 32'(reset_quantile(int'((scratch_address - REG_QUANTILE) >> 2) % THRESHOLDS));
      end else begin
        fail($sformatf("params.hex names 0x%04h for cut writes, which is not a QUANTILE register", scratch_address));
        return;
      end
    end

    note($sformatf("test %s: %0d core cycles, window %0d to %0d, kind %0d, %0d register operations, core period %0.3f ns, vectors in %s",
             test_name, num_cycles, window_first, window_last, run_kind, num_reg_ops, core_period_ns, case_dir));
    loaded = 1'b1;
  endtask

  // clear bookkeeping
  initial begin
    foreach (offered_edge[p, h]) offered_edge[p][h] = -1;
    foreach (offered_window[p]) begin
      offered_window[p] = 0;
      results_window[p] = 0;
      old_flows_second[p] = 0;
    end
  end

  // drive stimulus after the falling edge
  always @(negedge core_clk) begin
    if (loaded && !bench_over) begin
      if (core_edge >= 0 && core_edge < num_cycles) begin
        logic [STIM_BITS-1:0] line;
        line = stim_mem[core_edge];
        stim_core_rst_n = line[STIM_BITS-1];
        for (int p = 0; p < PARTITIONS; p++) begin
          desc_valid[p] = line[p * DESC_SLOT + DESC_BITS];
          desc_data[p] = line[p * DESC_SLOT +: DESC_BITS];
          if (desc_valid[p]) begin
            offered_edge[p][desc_data[p][15:0]] = core_edge + 1;
            offered_total++;
            if (core_edge >= window_first && core_edge <= window_last) offered_window[p]++;
            if (mgmt_rst_n === 1'b0) offered_in_mgmt_reset++;
          end
        end
      end else if (core_edge >= num_cycles) begin
        stim_core_rst_n = 1'b1;
        desc_valid = '0;
        desc_data = '0;
      end
    end
  end

  // compare results at the rising edge
  always @(posedge core_clk) begin
    core_edge++;
    if (loaded && !bench_over) begin
      int cycle;
      logic [EXPECT_BITS-1:0] line;
      cycle = core_edge - 1;

      // no result from the second edge inside a core reset
      if (core_low_edges >= 2) begin
        core_reset_acted = 1'b1;
        if (result_valid !== '0)
          fail($sformatf("result_valid %b while core_rst_n has been low for %0d edges", result_valid, core_low_edges));
      end
      if (core_reset_acted && $isunknown(result_valid))
        fail($sformatf("result_valid is %b after reset", result_valid));
      if (core_rst_n === 1'b0) core_low_edges++;
      else core_low_edges = 0;

      // expected results
      if (cycle >= 0 && cycle < num_cycles) begin
        line = expect_mem[cycle];
        if (line[EXPECT_BITS-1]) begin
          if (!core_reset_acted) fail($sformatf("expect.hex checks cycle %0d before the core reset has acted", cycle));
          checked_lines++;
          if (mgmt_rst_n === 1'b0) checked_in_mgmt_reset++;
          for (int p = 0; p < PARTITIONS; p++) begin
            logic want_valid;
            logic [RESULT_BITS-1:0] want_data;
            want_valid = line[p * RESULT_SLOT + RESULT_BITS];
            want_data = line[p * RESULT_SLOT +: RESULT_BITS];
            if (result_valid[p] !== want_valid) begin
              mismatches++;
              note($sformatf("MISMATCH at cycle %0d: result%0d_valid expected %b, got %b (result%0d_data 0x%06h)",
                             cycle, p, want_valid, result_valid[p], p, result_data[p]));
            end else if (want_valid && result_data[p] !== want_data) begin
              mismatches++;
              note($sformatf("MISMATCH at cycle %0d: result%0d_data expected 0x%06h, got 0x%06h (handle, queue, class, new, finished, error: expected %0d %0d %0d %0d %0d %0d, got %0d %0d %0d %0d %0d %0d)",
                             cycle, p, want_data, result_data[p],
                             want_data[15:0], want_data[18:16], want_data[20:19], want_data[21], want_data[22], want_data[23],
                             result_data[p][15:0], result_data[p][18:16], result_data[p][20:19], result_data[p][21], result_data[p][22], result_data[p][23]));
            end
          end
          if (mismatches >= max_mismatches) fail($sformatf("%0d result mismatches", mismatches));
        end
      end
      if (cycle == num_cycles - 1) stim_done = 1'b1;

      // latency and window counts
      if (core_reset_acted) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          if (result_valid[p] === 1'b1) begin
            int sampled;
            int latency;
            sampled = offered_edge[p][result_data[p][15:0]];
            if ($isunknown(result_data[p])) begin
              fail($sformatf("result%0d_data is 0x%06h while result%0d_valid is 1", p, result_data[p], p));
            end else if (sampled < 0) begin
              fail($sformatf("result%0d for handle 0x%04h, which was never offered", p, result_data[p][15:0]));
            end else begin
              latency = core_edge - sampled;
              if (results_total == 0 || latency < latency_min) latency_min = latency;
              if (results_total == 0 || latency > latency_max) latency_max = latency;
              results_total++;
              if (sampled - 1 >= window_first && sampled - 1 <= window_last) results_window[p]++;
              if (sampled - 1 >= second_first && sampled - 1 <= second_last && !result_data[p][RESULT_NEW_FLOW])
                old_flows_second[p]++;
            end
          end
        end
      end

      if (core_edge > 0 && core_edge % PROGRESS_CYCLES == 0)
        note($sformatf("cycle %0d%s: %0d lines checked, %0d results, %0d register transfers",
                       core_edge, stim_done ? " (stimulus done)" : $sformatf(" of %0d", num_cycles),
                       checked_lines, results_total, reg_transfers));
    end
  end

  // register port rules at the management edge
  always @(posedge mgmt_clk) begin
    mgmt_edge++;
    if (!bench_over) begin
      if (mgmt_low_edges >= 1 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b while mgmt_rst_n is low", reg_ack));
      if (mgmt_reset_acted && mgmt_low_edges == 0 && mgmt_rst_n === 1'b1) begin
        if ($isunknown(reg_ack)) fail("reg_ack is unknown");
        if (reg_ack === 1'b1 && previous_ack === 1'b0 && reg_req !== 1'b1) fail("reg_ack rose with no request");
        if (reg_ack === 1'b0 && previous_ack === 1'b1 && reg_req !== 1'b0) fail("reg_ack fell while reg_req is still high");
      end
      if (mgmt_rst_n === 1'b0) mgmt_low_edges++;
      else mgmt_low_edges = 0;
      if (mgmt_low_edges >= 1) mgmt_reset_acted = 1'b1;
      previous_ack = reg_ack;
    end
  end

  always @(posedge reg_ack) begin
    if (mgmt_reset_acted && mgmt_rst_n !== 1'b1) fail("reg_ack rose while mgmt_rst_n is low");
  end

  // management reset pulse, released after 4 sampled edges
  task automatic mgmt_reset_pulse();
    mgmt_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (RESET_CYCLES) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
  endtask

  // core reset pulse, released after 4 sampled edges
  task automatic core_reset_pulse();
    bench_core_busy = 1'b1;
    bench_core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    bench_core_rst_n = 1'b1;
    bench_core_busy = 1'b0;
  endtask

  task automatic core_reset_after(input int cycles);
    bench_core_busy = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_reset_pulse();
  endtask

  // one four-phase transfer, started just after a falling edge
  task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              input cut_t cut, input int offset,
                              output logic [31:0] rdata, output bit acked, output bit was_cut);
    int waited;
    int phase;
    int length;
    bit core_reset_seen;
    string kind;
    kind = "read";
    if (write) kind = "write";
    waited = 0;
    phase = 0;
    length = 0;
    core_reset_seen = 1'b0;
    acked = 1'b0;
    was_cut = 1'b0;
    rdata = '0;
    if (mgmt_rst_n !== 1'b1) fail("register transfer started while mgmt_rst_n is low");
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_transfers++;
    if (cut == CUT_CORE) begin
      bench_core_busy = 1'b1;
      fork
        core_reset_after(offset);
      join_none
    end

    forever begin
      // cut the transfer with the management reset
      if ((cut == CUT_MGMT || cut == CUT_BOTH) && length == offset) begin
        cut_expected = 1'b1;
        if (cut == CUT_BOTH) begin
          bench_core_busy = 1'b1;
          fork
            core_reset_pulse();
          join_none
        end
        mgmt_reset_pulse();
        cut_expected = 1'b0;
        was_cut = 1'b1;
        return;
      end

      @(posedge mgmt_clk);
      if (core_rst_n !== 1'b1) core_reset_seen = 1'b1;
      if (mgmt_rst_n !== 1'b1) begin
        if (!cut_expected) begin
          fail($sformatf("register %s of 0x%04h cut by a management reset that the run did not plan", kind, address));
          return;
        end
        wait (mgmt_rst_n === 1'b1);
        was_cut = 1'b1;
        return;
      end
      if (phase == 0 && reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        phase = 1;
        if (!write && $isunknown(rdata)) fail($sformatf("reg_rdata is 0x%08h for a read of 0x%04h", rdata, address));
      end else if (phase == 2 && reg_ack === 1'b0) begin
        phase = 3;
      end else if (core_rst_n === 1'b1) begin
        waited++;
        if (waited > ACK_BOUND) begin
          if (phase == 0)
            fail($sformatf("watchdog: register %s of 0x%04h not acknowledged within %0d mgmt cycles", kind, address, ACK_BOUND));
          else
            fail($sformatf("watchdog: register %s of 0x%04h kept reg_ack high for %0d mgmt cycles after the request fell", kind, address, ACK_BOUND));
          return;
        end
      end

      @(negedge mgmt_clk);
      length++;
      if (phase == 1) begin
        reg_req = 1'b0;
        phase = 2;
      end else if (phase == 3) begin
        if (cut == CUT_NONE && !core_reset_seen && (shortest_transfer == 0 || length < shortest_transfer))
          shortest_transfer = length;
        return;
      end
    end
  endtask

  // plain transfer that must complete
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit acked;
    bit was_cut;
    reg_transfer(write, address, wdata, CUT_NONE, 0, rdata, acked, was_cut);
  endtask

  // transfer length used for the cut offsets
  function automatic int transfer_cycles();
    return shortest_transfer > 0 ? shortest_transfer : DEFAULT_TRANSFER;
  endfunction

  // mgmt cycle whose falling edge is the last one before a time
  function automatic int mgmt_cycle_before(input real time_ns);
    return int'($floor((time_ns - MGMT_FIRST_EDGE_NS - MGMT_PERIOD_NS / 2.0) / MGMT_PERIOD_NS));
  endfunction

  // time of the falling edge that drives stim line c
  function automatic real line_time(input int line);
    return real'(line + 1) * core_period_ns;
  endfunction

  task automatic wait_mgmt_cycle(input int cycle);
    while (mgmt_edge < cycle || mgmt_rst_n !== 1'b1) @(negedge mgmt_clk);
  endtask

  // read REVISION and check its fixed value
  task automatic check_revision(input string label);
    logic [31:0] rdata;
    reg_access(1'b0, REG_REVISION, '0, rdata);
    reg_checks++;
    revision_reads++;
    if (rdata !== REVISION_VALUE)
      fail($sformatf("register mismatch after %s: REVISION expected 0x%08h, got 0x%08h", label, REVISION_VALUE, rdata));
  endtask

  // access in the first mgmt cycle after a reset, then the identity
  task automatic check_recovery(input string label);
    logic [31:0] rdata;
    @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    check_revision(label);
    reg_access(1'b0, REG_ID, '0, rdata);
    reg_checks++;
    if (rdata !== BLOCK_ID) fail($sformatf("register mismatch after %s: ID expected 0x%08h, got 0x%08h", label, BLOCK_ID, rdata));
  endtask

  // A core reset alone, released k core cycles after a mgmt falling edge, and REVISION read from
  // the first mgmt cycle after the release. The release is driven at a falling core edge, so e1
  // comes half a period later. The register file applies nothing before e3 + 48, and the
  // acknowledge then needs one whole mgmt period through its synchronizer, so an earlier
  // acknowledge fails. The crossing may take longer, so a hold-off a few cycles short passes.
  function automatic real earliest_answer_ns();
    return (real'(HOLD_OFF_CYCLES + 2) + 0.5) * core_period_ns + MGMT_PERIOD_NS;
  endfunction

  task automatic revision_after_core_reset(input int k);
    realtime released;
    realtime answered;
    string label;
    @(negedge mgmt_clk);
    repeat (k) @(negedge core_clk);
    core_reset_pulse();
    released = $realtime;
    @(negedge mgmt_clk);
    label = $sformatf("a core reset released %0.3f ns before the read", $realtime - released);
    fork
      begin
        @(posedge reg_ack);
        answered = $realtime;
      end
    join_none
    check_revision(label);
    if (answered - released < earliest_answer_ns())
      fail($sformatf("REVISION read acknowledged %0.3f ns after the core reset ended, before the %0.3f ns that the %0d-cycle hold-off allows",
                     answered - released, earliest_answer_ns(), HOLD_OFF_CYCLES));
    note($sformatf("REVISION read from the first mgmt cycle after %s: acknowledged %0.1f core cycles after the release",
                   label, (answered - released) / core_period_ns));
  endtask

  // check a cut value against the one before the cut and the written one
  task automatic check_cut_value(input string label, input logic [31:0] previous, input logic [31:0] written,
                                 output logic [31:0] now);
    reg_access(1'b0, scratch_address, '0, now);
    reg_checks++;
    if (now !== previous && now !== written)
      fail($sformatf("register mismatch after %s: 0x%04h expected 0x%08h or 0x%08h, got 0x%08h",
                     label, scratch_address, previous, written, now));
  endtask

  // write and read back the scratch register, timing the write
  task automatic measure_transfer(output int length, output logic [31:0] value);
    logic [31:0] rdata;
    int started;
    value = 32'h0000_5A5A;
    started = mgmt_edge;
    reg_access(1'b1, scratch_address, value, rdata);
    length = mgmt_edge - started;
    reg_access(1'b0, scratch_address, '0, rdata);
    reg_checks++;
    if (rdata !== value) fail($sformatf("register mismatch: 0x%04h expected 0x%08h, got 0x%08h", scratch_address, value, rdata));
    note($sformatf("an uncut write takes %0d mgmt cycles", length));
  endtask

  // management reset in mid-traffic with no transfer
  task automatic mgmt_reset_in_traffic();
    int offered_before;
    int checked_before;
    offered_before = offered_in_mgmt_reset;
    checked_before = checked_in_mgmt_reset;
    mgmt_reset_pulse();
    if (offered_in_mgmt_reset == offered_before || checked_in_mgmt_reset == checked_before)
      fail("no descriptor was offered and checked during the mid-traffic mgmt reset");
    note($sformatf("mgmt reset in mid-traffic at core cycle %0d: %0d descriptors offered, %0d lines checked while it was low",
                   core_edge, offered_in_mgmt_reset - offered_before, checked_in_mgmt_reset - checked_before));
    check_recovery("the mid-traffic mgmt reset");
  endtask

  // management reset at cycle k of a write
  task automatic mgmt_cut_write(input int k, inout logic [31:0] value);
    logic [31:0] rdata;
    logic [31:0] written;
    bit acked;
    bit was_cut;
    string label;
    written = 32'h0000_1000 + 32'(k);
    label = $sformatf("a mgmt reset at cycle %0d of a write", k);
    reg_transfer(1'b1, scratch_address, written, CUT_MGMT, k, rdata, acked, was_cut);
    cut_transfers++;
    check_recovery(label);
    check_cut_value(label, value, written, value);
  endtask

  // management reset at cycle k of a read
  task automatic mgmt_cut_read(input int k);
    logic [31:0] rdata;
    bit acked;
    bit was_cut;
    reg_transfer(1'b0, REG_ID, '0, CUT_MGMT, k, rdata, acked, was_cut);
    cut_transfers++;
    if (acked && rdata !== BLOCK_ID) fail($sformatf("register mismatch: ID read before a mgmt reset gave 0x%08h", rdata));
    check_recovery($sformatf("a mgmt reset at cycle %0d of a read", k));
  endtask

  // Run the mgmt reset items that end inside the window. The others run after the stimulus.
  int mgmt_item = 0;
  logic [31:0] scratch_value = '0;

  task automatic mgmt_items(input real end_ns);
    int length;
    length = transfer_cycles();
    while (mgmt_item <= 2 * length && !bench_over) begin
      int cycles;
      cycles = mgmt_item == 0 ? 2 * length + 8 : 4 * length + 12;
      if ($realtime + real'(cycles) * MGMT_PERIOD_NS > end_ns) begin
        note($sformatf("%0d mgmt reset items do not fit in the window and run after the stimulus", 2 * length + 1 - mgmt_item));
        break;
      end
      if (mgmt_item == 0) begin
        mgmt_reset_in_traffic();
        reg_access(1'b0, scratch_address, '0, scratch_value);
      end else if (mgmt_item <= length) begin
        mgmt_cut_write(mgmt_item - 1, scratch_value);
      end else begin
        mgmt_cut_read(mgmt_item - length - 1);
      end
      mgmt_item++;
    end
  endtask

  // Start a register write k mgmt cycles before a core reset of the stimulus, which reset_both
  // pairs with a management reset.
  function automatic int stim_cut_offset(input int index);
    if (run_kind == KIND_RESET_CORE) return (3 * index + 1) % transfer_cycles();
    return index % transfer_cycles();
  endfunction

  task automatic stim_reset_cut(input int index);
    logic [31:0] rdata;
    logic [31:0] written;
    logic [31:0] value;
    bit acked;
    bit was_cut;
    int start;
    string label;
    string outcome;
    start = mgmt_cycle_before(line_time(window_line[index])) - stim_cut_offset(index);
    if (mgmt_edge > start + stim_cut_offset(index)) begin
      fail($sformatf("the register list ran past the reset of line %0d, so its cut transfer cannot start", window_line[index]));
      return;
    end
    wait_mgmt_cycle(start);
    written = 32'h0000_4000 + 32'(index);
    label = $sformatf("the reset of line %0d, %0d mgmt cycles into a write", window_line[index], mgmt_cycle_before(line_time(window_line[index])) - mgmt_edge);
    cut_expected = 1'b1;
    reg_transfer(1'b1, scratch_address, written, CUT_STIM, 0, rdata, acked, was_cut);
    cut_transfers++;
    if (run_kind == KIND_RESET_CORE && !acked) fail($sformatf("write not acknowledged around %s", label));
    wait (core_edge > window_line[index] + window_length[index] && mgmt_rst_n === 1'b1);
    cut_expected = 1'b0;
    check_recovery(label);
    check_cut_value(label, scratch_reset, written, value);
    outcome = "acknowledged";
    if (was_cut) outcome = "no reg_ack";
    else if (!acked) outcome = "not acknowledged";
    note($sformatf("write cut by %s: %s, reads 0x%08h", label, outcome, value));
  endtask

  // first mgmt cycle of a window's bench item
  function automatic int window_start(input int index);
    if (run_kind == KIND_RESET_MGMT) return mgmt_cycle_before(line_time(window_line[index])) + 1;
    return mgmt_cycle_before(line_time(window_line[index])) - stim_cut_offset(index);
  endfunction

  // Leave out a reset_core window cut that would delay the next operation of the list, because
  // the list's writes must land where the vectors expect them.
  task automatic run_window(input int index, input int next_op);
    if (run_kind == KIND_RESET_MGMT) begin
      wait_mgmt_cycle(window_start(index));
      mgmt_items(line_time(window_line[index] + window_length[index]));
      if (mgmt_item == 0) fail("the mgmt reset window is too short for one reset in mid-traffic");
    end else if (run_kind == KIND_RESET_CORE && next_op >= 0 && window_start(index) + 4 * transfer_cycles() + 12 > next_op) begin
      note($sformatf("no bench write cut at the core reset of line %0d, which the register list uses", window_line[index]));
    end else begin
      stim_reset_cut(index);
    end
  endtask

  // run regs.hex, with the bench's own items of the reset windows in time order
  task automatic run_register_list();
    int window;
    int due;
    int previous_end;
    window = 0;
    previous_end = 0;
    for (int i = 0; i < num_reg_ops && !bench_over; i++) begin
      logic [127:0] op;
      logic [31:0] rdata;
      op = regs_mem[i];
      while (window < window_count && window_start(window) <= int'(op[127:96]) && !bench_over) begin
        run_window(window, int'(op[127:96]));
        window++;
      end
      reg_op_index = i;
      due = int'(op[127:96]) > previous_end ? int'(op[127:96]) : previous_end;
      wait_mgmt_cycle(int'(op[127:96]));
      if (op[93] && mgmt_edge != int'(op[127:96])) begin
        fail($sformatf("edge-exact operation %0d started at mgmt cycle %0d, not at %0d", i, mgmt_edge, int'(op[127:96])));
        break;
      end
      if (mgmt_edge - due > latest_start) latest_start = mgmt_edge - due;
      reg_access(op[95], op[79:64], op[63:32], rdata);
      previous_end = mgmt_edge;
      if (op[94] && !op[95]) begin
        reg_checks++;
        if (rdata !== op[31:0])
          fail($sformatf("register mismatch: operation %0d reads 0x%04h, expected 0x%08h, got 0x%08h", i, op[79:64], op[31:0], rdata));
      end
    end
    reg_op_index = -1;
    while (window < window_count && !bench_over) begin
      run_window(window, -1);
      window++;
    end
  endtask

  // core reset at each core cycle of a write
  task automatic cut_writes_core();
    int length;
    logic [31:0] value;
    int core_cycles;
    measure_transfer(length, value);
    core_cycles = int'($ceil(real'(length) * MGMT_PERIOD_NS / core_period_ns)) + 2;
    for (int j = 0; j < core_cycles && !bench_over; j++) begin
      logic [31:0] rdata;
      logic [31:0] written;
      bit acked;
      bit was_cut;
      string label;
      written = 32'h0000_2000 + 32'(j);
      label = $sformatf("a core reset %0d core cycles into a write", j);
      reg_transfer(1'b1, scratch_address, written, CUT_CORE, j, rdata, acked, was_cut);
      cut_transfers++;
      if (!acked) fail($sformatf("write not acknowledged around %s", label));
      wait (!bench_core_busy);
      check_recovery(label);
      check_cut_value(label, scratch_reset, written, value);
    end

    // a read cut by the core reset returns the identity, or 0 once the held data is cleared
    for (int j = 0; j < core_cycles && !bench_over; j += 3) begin
      logic [31:0] rdata;
      bit acked;
      bit was_cut;
      reg_transfer(1'b0, REG_ID, '0, CUT_CORE, j, rdata, acked, was_cut);
      cut_transfers++;
      reg_checks++;
      if (!acked || (rdata !== BLOCK_ID && rdata !== '0))
        fail($sformatf("register mismatch: ID read %0d core cycles before a core reset gave 0x%08h", j, rdata));
      wait (!bench_core_busy);
      check_recovery($sformatf("a core reset %0d core cycles into a read", j));
    end
  endtask

  // both resets at each mgmt cycle of a write
  task automatic cut_writes_both();
    int length;
    logic [31:0] value;
    measure_transfer(length, value);
    for (int k = 0; k < length && !bench_over; k++) begin
      logic [31:0] rdata;
      logic [31:0] written;
      bit acked;
      bit was_cut;
      string label;
      written = 32'h0000_3000 + 32'(k);
      label = $sformatf("both resets at cycle %0d of a write", k);
      reg_transfer(1'b1, scratch_address, written, CUT_BOTH, k, rdata, acked, was_cut);
      cut_transfers++;
      wait (!bench_core_busy);
      check_recovery(label);
      check_cut_value(label, scratch_reset, written, value);
    end
  endtask

  // pair a management reset with every core reset of the stimulus after the first
  task automatic pair_resets();
    forever begin
      @(negedge stim_core_rst_n);
      if (core_started && !stim_done) begin
        if (reg_req === 1'b1 && !cut_expected)
          fail($sformatf("register operation %0d in flight at the core reset of line %0d", reg_op_index, core_edge));
        note($sformatf("both resets at line %0d", core_edge));
        mgmt_reset_pulse();
      end
    end
  endtask

  always @(posedge stim_core_rst_n) core_started = 1'b1;

  // management side of the run
  task automatic run_mgmt();
    repeat (RESET_CYCLES) @(posedge mgmt_clk);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;

    if (run_kind == KIND_RESET_BOTH) begin
      fork
        pair_resets();
      join_none
    end

    run_register_list();
    note($sformatf("register list done at mgmt cycle %0d: %0d transfers, %0d reads checked, started up to %0d mgmt cycles late",
                   mgmt_edge, reg_transfers, reg_checks, latest_start));

    // resets that the stimulus leaves to the bench, after its last line
    if (run_kind == KIND_RESET_CORE || run_kind == KIND_RESET_MGMT || run_kind == KIND_RESET_BOTH) begin
      wait (stim_done);
      repeat (DRAIN_CYCLES) @(posedge core_clk);
      @(negedge mgmt_clk);
      if (run_kind == KIND_RESET_CORE) begin
        cut_writes_core();
        for (int k = 0; k < PHASE_STEPS && !bench_over; k++) revision_after_core_reset(k);
      end
      if (run_kind == KIND_RESET_MGMT) mgmt_items(1.0e12);
      if (run_kind == KIND_RESET_BOTH) cut_writes_both();
      note($sformatf("bench-driven resets done: %0d transfers cut, %0d reads checked, %0d of them REVISION", cut_transfers, reg_checks, revision_reads));
    end
    mgmt_done = 1'b1;
  endtask

  // figures of the run
  task automatic report_figures();
    real window_us;
    int lowest;
    window_us = real'(window_last - window_first + 1) * core_period_ns / 1000.0;

    note($sformatf("FIGURE cycles %0d", num_cycles));
    if (offered_total > 0 && results_total == 0) fail("descriptors were offered but no result appeared");
    if (results_total > 0) begin
      note($sformatf("FIGURE latency_min_cycles %0d", latency_min));
      note($sformatf("FIGURE latency_max_cycles %0d", latency_max));
    end

    if (run_kind == KIND_WORKLOAD) begin
      real lowest_pct;
      lowest = results_window[0];
      lowest_pct = 100.0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (offered_window[p] == 0) fail($sformatf("partition %0d offered no descriptor in the window", p));
        if (results_window[p] < lowest) lowest = results_window[p];
        if (100.0 * results_window[p] / offered_window[p] < lowest_pct) lowest_pct = 100.0 * results_window[p] / offered_window[p];
        note($sformatf("partition %0d: %0d offered and %0d results in the window", p, offered_window[p], results_window[p]));
      end
      note($sformatf("FIGURE mdesc_per_s %0.1f", real'(lowest) / window_us));
      note($sformatf("FIGURE accept_pct %0.2f", lowest_pct));
    end

    if (run_kind == KIND_CAPACITY) begin
      lowest = old_flows_second[0];
      for (int p = 0; p < PARTITIONS; p++) begin
        if (old_flows_second[p] < lowest) lowest = old_flows_second[p];
        note($sformatf("partition %0d: %0d of %0d second packets found their flow", p, old_flows_second[p], flow_count));
      end
      note($sformatf("FIGURE capacity_pct %0.2f", 100.0 * lowest / flow_count));
    end
  endtask

  // watchdog over the whole run
  task automatic watchdog();
    real limit_ns;
    limit_ns = real'(num_cycles + 40000) * core_period_ns + 20000.0;
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
  endtask

  initial begin
    load_vectors();
    if (loaded) begin
      fork
        watchdog();
        run_mgmt();
      join_none
      wait (stim_done && mgmt_done);
      repeat (DRAIN_CYCLES) @(posedge core_clk);
      note($sformatf("%0d lines checked, %0d mismatches, %0d results, %0d register transfers, %0d register reads checked",
                     checked_lines, mismatches, results_total, reg_transfers, reg_checks));
      report_figures();
      finish_run(mismatches == 0);
    end
  end

endmodule
