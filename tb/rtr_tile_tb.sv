`timescale 1ns/1ps

// Self-checking testbench of the Clarion-RTR tile against the reference model.
module rtr_tile_tb;

  import rtr_pkg::*;
  import rtr_model_pkg::*;

  `include "hash_vectors.svh"
  `include "tag_deltas.svh"

  `include "rtr_tile_env.svh"

  // CLOCKS AND RESETS
  real    period_ns;
  real    tbase_period_ns;
  real    tbase_phase_ns;
  logic   clk;
  logic   tbase_clk;
  logic   rst_n;
  logic   tbase_rst_n;
  longint cycle;                          // rising edges of clk so far
  longint tbase_ticks;                    // rising edges of tbase_clk so far
  bit     configured = 0;
  int     tbase_request_periods = 0;
  real    tbase_request_delay;
  real    tbase_request_fraction;

  // DUT SIGNALS
  logic                   desc_valid [4];
  logic                   desc_ready [4];
  logic [DESC_WIDTH-1:0]  desc_data [4];
  logic                   dec_valid [4];
  logic                   dec_ready [4];
  logic [DEC_WIDTH-1:0]   dec_data [4];
  logic                   qd_valid;
  logic [QD_WIDTH-1:0]    qd_depth;
  logic                   ntf_valid;
  logic                   ntf_ready;
  logic [NTF_WIDTH-1:0]   ntf_data;
  logic                   cfg_valid;
  logic                   cfg_ready;
  logic [63:0]            cfg_data;
  logic                   cfg_last;
  logic                   cfg_rsp_valid;
  logic [63:0]            cfg_rsp_data;
  logic                   scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  // DUT
  rtr_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_ready   (desc_ready[0]),
    .desc0_data    (desc_data[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_ready   (desc_ready[1]),
    .desc1_data    (desc_data[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_ready   (desc_ready[2]),
    .desc2_data    (desc_data[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_ready   (desc_ready[3]),
    .desc3_data    (desc_data[3]),
    .dec0_valid    (dec_valid[0]),
    .dec0_ready    (dec_ready[0]),
    .dec0_data     (dec_data[0]),
    .dec1_valid    (dec_valid[1]),
    .dec1_ready    (dec_ready[1]),
    .dec1_data     (dec_data[1]),
    .dec2_valid    (dec_valid[2]),
    .dec2_ready    (dec_ready[2]),
    .dec2_data     (dec_data[2]),
    .dec3_valid    (dec_valid[3]),
    .dec3_ready    (dec_ready[3]),
    .dec3_data     (dec_data[3]),
    .qd_valid      (qd_valid),
    .qd_depth      (qd_depth),
    .ntf_valid     (ntf_valid),
    .ntf_ready     (ntf_ready),
    .ntf_data      (ntf_data),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_data      (cfg_data),
    .cfg_last      (cfg_last),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_data  (cfg_rsp_data),
    .tbase_clk     (tbase_clk),
    .tbase_rst_n   (tbase_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  rtr_tile_env   env;
  string         test_name;
  int            seed;
  longint        watchdog_cycle;
  bit            running;

  function automatic void sample_outputs();
    for (int p = 0; p < 4; p++) begin
      env.seen_desc_ready[p] = desc_ready[p];
      env.seen_dec_valid[p]  = dec_valid[p];
      env.seen_dec_data[p]   = dec_data[p];
    end
    env.seen_ntf_ready = ntf_ready;
    env.seen_cfg_ready = cfg_ready;
    env.seen_rsp_valid = cfg_rsp_valid;
    env.seen_rsp_data  = cfg_rsp_data;
  endfunction

  function automatic void drive_pins();
    for (int p = 0; p < 4; p++) begin
      desc_valid[p] = env.drv_desc_valid[p];
      desc_data[p]  = env.out_desc_data[p];
      dec_ready[p]  = env.drv_dec_ready[p];
    end
    ntf_valid = env.drv_ntf_valid;
    ntf_data  = env.out_ntf_data;
    qd_valid  = env.drv_qd_valid;
    qd_depth  = env.drv_qd_depth;
    cfg_valid = env.drv_cfg_valid;
    cfg_data  = env.out_cfg_data;
    cfg_last  = env.out_cfg_last;
  endfunction

  // EDGE COUNTERS
  always @(posedge clk) begin
    cycle++;
    env.record_edge(cycle, tbase_ticks, rst_n);
    if (cycle > watchdog_cycle) begin
      $display("[cycle %0d] watchdog: test %s did not finish", cycle, test_name);
      env.fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge tbase_clk)
    tbase_ticks++;

  always @(negedge clk)
    if (running) begin
      env.resolve_edge();
      sample_outputs();
      env.drive_inputs();
      drive_pins();
    end

  // TEST SEQUENCING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(cfg_packet packet);
    while (!packet.done)
      @(posedge clk);
  endtask

  task automatic wait_cfg_idle();
    while (env.cfg_queue.size() > 0 || env.response_wait.size() > 0 || env.route_wait != null)
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    while (!env.traffic_idle())
      @(posedge clk);
    wait_cycles(20);
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++)
      env.generator_on[p] = 0;
    env.ntf_generator_on = 0;
    env.cfg_reader_on    = 0;
    env.qd_period        = 0;
  endtask

  task automatic wait_reset_over();
    while (env.reset_holding || env.reset_fall >= 0)
      @(posedge clk);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
  endtask

  task automatic tbase_reset(int periods, real fraction);
    @(posedge tbase_clk);
    #(tbase_period_ns * fraction);
    tbase_rst_n = 0;
    env.disturb_begin(cycle + 1);
    repeat (periods) @(posedge tbase_clk);
    #(tbase_period_ns * fraction);
    tbase_rst_n = 1;
    env.disturb_finish(cycle + TBASE_SETTLE);
  endtask

  // Reads the partitions' STATUS and sizes the model from it.
  task automatic size_model();
    cfg_packet status [4];
    int        count;
    for (int p = 0; p < 4; p++)
      status[p] = env.cfg_read(p, int'(PREG_STATUS));
    for (int p = 0; p < 4; p++)
      wait_done(status[p]);
    count = int'(status[0].response[6:4]);
    if (count < 2 || count > 6)
      env.fail($sformatf("STATUS gives %0d candidates, outside 2 to 6", count));
    env.model.set_candidates(count);
    for (int p = 0; p < 4; p++)
      if (status[p].response[8] || status[p].response[1:0] != 2'(p) ||
          int'(status[p].response[6:4]) != count)
        env.fail($sformatf("partition %0d STATUS reads %h", p, status[p].response));
  endtask

  task automatic program_routes(logic [7:0] groups [$], int valid_percent);
    logic [63:0] word_a;
    logic [63:0] word_b;
    cfg_packet   packet;
    foreach (groups[i])
      for (int p = 0; p < 4; p++) begin
        env.make_route(groups[i], valid_percent, word_a, word_b);
        packet = env.cfg_route(p, groups[i], word_a, word_b);
      end
    wait_done(packet);
  endtask

  task automatic write_all_parts(int address, logic [63:0] data);
    cfg_packet packet;
    for (int p = 0; p < 4; p++)
      packet = env.cfg_write(p, address, data);
    for (int p = 0; p < 4; p++)
      packet = env.cfg_read(p, address);
    wait_done(packet);
  endtask

  task automatic expect_counter(int part, int address, int unsigned value);
    cfg_packet packet;
    packet = env.cfg_read(part, address);
    wait_done(packet);
    if (packet.response != 64'(value))
      env.fail($sformatf("partition %0d counter 0x%02h reads %0d, the test expects %0d", part,
                     address, packet.response, value));
  endtask

  task automatic start_tile();
    rst_n       = 0;
    tbase_rst_n = 0;
    running     = 1;
    repeat (8) @(posedge tbase_clk);
    #(tbase_period_ns * 0.3);
    tbase_rst_n = 1;
    wait_cycles(4);
    #(period_ns * 0.3);
    rst_n = 1;
    wait_cycles(2);
    env.qd_pending.push_back('0);
    wait_reset_over();
    size_model();
  endtask

  task automatic finish_test();
    longint      limit;
    int unsigned totals [6];
    stop_traffic();
    limit = cycle + 2000;
    while ((!env.traffic_idle() || env.cfg_queue.size() > 0 || env.response_wait.size() > 0 ||
            env.route_wait != null) && cycle < limit)
      @(posedge clk);
    for (int p = 0; p < 4; p++)
      if (env.expected[p].size() > 0)
        env.fail($sformatf("port %0d: %0d descriptors without a decision at the end", p,
                       env.expected[p].size()));
    if (env.response_wait.size() > 0 || env.route_wait != null)
      env.fail("configuration packets without a response at the end");
    wait_cycles(20);
    for (int p = 0; p < 4; p++)
      if (dec_valid[p] !== 1'b0)
        env.fail($sformatf("dec%0d_valid high with nothing in flight", p));
    for (int i = 0; i < 6; i++)
      totals[i] = env.delivered[0][i] + env.delivered[1][i] + env.delivered[2][i] +
                  env.delivered[3][i];
    $display("test %s: %0d decisions, %0d notifications, largest latency %0d cycles", test_name,
             totals[0], env.ntf_accepted, env.latency_max);
    $display("flags: %0d new, %0d collision, %0d corrected, %0d uncorrectable, %0d no route",
             totals[1], totals[2], totals[3], totals[4], totals[5]);
    if (env.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "rtr_tile_tests.svh"

  // MAIN
  initial begin
    logic [167:0] vector;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    tbase_period_ns = 3.2;
    // keep tbase_clk edges off both clk edges
    tbase_phase_ns = 0.2 * $urandom_range(15) + 0.02 + 0.06 * $urandom_range(1) + 0.1 +
                     0.001 * $urandom_range(30);

    env            = new();
    cycle          = 0;
    tbase_ticks    = 0;
    watchdog_cycle = 150000;
    running        = 0;
    for (int p = 0; p < 4; p++) begin
      desc_valid[p] = 0;
      desc_data[p]  = '0;
      dec_ready[p]  = 0;
    end
    qd_valid       = 0;
    qd_depth       = '0;
    ntf_valid      = 0;
    ntf_data       = '0;
    cfg_valid      = 0;
    cfg_data       = '0;
    cfg_last       = 0;
    scan_en        = 0;
    scan_in        = '0;
    rst_n          = 0;
    tbase_rst_n    = 0;
    clk            = 0;
    tbase_clk      = 0;

    // model hash against the generated vectors
    for (int i = 0; i < HASH_VECTORS; i++) begin
      vector = HASH_VECTOR[i];
      if (flow_hash(vector[167:64]) != vector[63:0])
        env.fail($sformatf("model hash of %h is %h, the vector gives %h", vector[167:64],
                       flow_hash(vector[167:64]), vector[63:0]));
    end

    configured = 1;
    run_test();
  end

  // CLOCK GENERATORS
  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (configured);
    #(tbase_phase_ns);
    forever #(tbase_period_ns / 2.0) tbase_clk = ~tbase_clk;
  end

  // Time-base resets requested by a test run beside its own steps.
  initial
    forever begin
      wait (tbase_request_periods > 0);
      #(tbase_request_delay);
      tbase_reset(tbase_request_periods, tbase_request_fraction);
      tbase_request_periods = 0;
    end

endmodule
