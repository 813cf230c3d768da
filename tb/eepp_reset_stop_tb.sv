// ============================================================================
// eepp_reset_stop_tb.sv : core reset while apb_clk is stopped
// ============================================================================
//
// Specification, section 3.1: if apb_clk is stopped during a core reset,
// the APB side sees the reset notice at the second edge after apb_clk runs
// again, and an access whose setup phase starts within 7 clk cycles and
// 7 apb_clk cycles after that first edge may end with PSLVERR.
//
// Each case, with both resets long released and no transfer in flight:
//   1. apb_clk is stopped low;
//   2. rst_n is driven low for three clk cycles and released;
//   3. apb_clk runs again a set time after rst_n rose, and from its first
//      edge ID reads are issued back to back, each setup phase starting at
//      an apb_clk edge, until three reads in a row have completed with OKAY
//      after the end of the window.
// A case fails if
//   - the read whose setup phase starts at the first edge does not end with
//     PSLVERR (the notice was not seen),
//   - a read whose setup phase starts later than 7 clk and 7 apb_clk
//     periods after the first edge ends with PSLVERR,
//   - an OKAY read does not return the ID value, or
//   - a read is not answered within 100 apb_clk cycles.
// The cases sweep clock pairs across the ratios that section 3 allows and
// restart times that fall at different clk phases.

`timescale 1ns / 1ps

module eepp_reset_stop_tb;

  localparam int          PAIRS    = 9;
  localparam int          DELAYS   = 4;
  localparam logic [11:0] ADDR_ID  = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4545_5006;
  localparam int          WAIT_MAX = 100;
  localparam int          OKAY_RUN = 3;
  localparam real         ROUNDING = 0.05;

  // Clock pairs in ns, and restart times after rst_n rises in ns
  real CLK_PERIODS    [PAIRS]  = '{0.889, 3.0, 4.9, 6.988, 8.658, 8.9, 4.9, 8.9, 0.889};
  real APB_PERIODS    [PAIRS]  = '{4.0, 4.0, 4.3, 4.886, 7.771, 7.8, 7.8, 4.3, 7.8};
  real RESTART_DELAYS [DELAYS] = '{20.3, 41.7, 88.0, 150.9};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic [40:0] feed_in     = '0;
  logic [40:0] feed_out;
  logic        corr_valid;
  logic [3:0]  corr_bits;
  logic        corr_sos;
  logic        corr_eos;
  logic        apb_clk     = 1'b0;
  logic        apb_rst_n   = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en     = 1'b0;
  logic [8:0]  scan_in     = '0;
  logic [8:0]  scan_out;

  eepp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .feed_in     (feed_in),
    .feed_out    (feed_out),
    .corr_valid  (corr_valid),
    .corr_bits   (corr_bits),
    .corr_sos    (corr_sos),
    .corr_eos    (corr_eos),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period = 0.889;
  real apb_period = 4.0;

  initial
    forever #(clk_period / 2.0) clk = ~clk;

  // apb_clk runs while apb_run is set. Cleared, it ends its current period
  // low and waits; set again, its first rising edge comes at once.
  bit      apb_run       = 1'b1;
  int      apb_edges     = 0;
  realtime apb_edge_time = 0.0;

  initial begin
    #1.3;
    forever begin
      if (!apb_run) begin
        apb_clk = 1'b0;
        wait (apb_run);
      end
      apb_clk = 1'b1;
      #(apb_period / 2.0) apb_clk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  always @(posedge apb_clk) begin
    apb_edges++;
    apb_edge_time = $realtime;
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    $display("ERROR %s", text);
  endfunction

  // Called just after an apb_clk edge, which starts the setup phase. The
  // response is sampled in the middle of the cycle before the edge that
  // completes the transfer, and the task returns just after that edge.
  task automatic read_id(output bit error, output bit answered, output logic [31:0] data);
    int waits;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = ADDR_ID;
    @(posedge apb_clk);
    #0.01 apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < WAIT_MAX);
    answered = apb_pready === 1'b1;
    error    = apb_pslverr !== 1'b0;
    data     = apb_prdata;
    @(posedge apb_clk);
    #0.01;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  int      cases_run = 0;
  realtime widest    = 0.0;
  realtime widest_ratio = 0.0;

  task automatic run_case(input int pair, input int delay);
    realtime rise_time;
    realtime first_edge;
    realtime setup_time;
    realtime window;
    realtime last_refused;
    int      first_count;
    int      setup_edge;
    int      last_refused_edge;
    int      reads;
    int      okay_run;
    bit      error;
    bit      answered;
    logic [31:0] data;
    string   where;

    where = $sformatf("clk %0.3f ns, apb_clk %0.3f ns, restart %0.1f ns after rst_n rose",
                      CLK_PERIODS[pair], APB_PERIODS[pair], RESTART_DELAYS[delay]);

    // apb_clk is stopped low just after an edge with no transfer in flight.
    @(posedge apb_clk);
    #0.01 apb_run = 1'b0;
    #(2.0 * apb_period + 1.0);

    // Core reset of three clk cycles
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    rise_time = $realtime;

    // apb_clk runs again
    #(RESTART_DELAYS[delay]);
    first_count = apb_edges;
    apb_run     = 1'b1;
    @(posedge apb_clk);
    first_edge = $realtime;
    window     = 7.0 * clk_period + 7.0 * apb_period;
    #0.01;

    last_refused      = -1.0;
    last_refused_edge = 0;
    reads    = 0;
    okay_run = 0;
    while (okay_run < OKAY_RUN) begin
      setup_edge = apb_edges - first_count;
      setup_time = apb_edge_time - first_edge;
      read_id(error, answered, data);
      reads++;
      if (!answered) begin
        fail($sformatf("%s: read set up at edge %0d not answered in %0d cycles", where, setup_edge, WAIT_MAX));
        return;
      end
      if (setup_edge == 1 && !error)
        fail($sformatf("%s: the read set up at the first edge ended OKAY, so the reset notice was not seen",
                       where));
      if (error) begin
        last_refused      = setup_time;
        last_refused_edge = setup_edge;
        okay_run          = 0;
        if (setup_time > window + ROUNDING)
          fail($sformatf("%s: read set up at edge %0d, %0.3f ns after the first edge, ended with PSLVERR (window %0.3f ns)",
                         where, setup_edge, setup_time, window));
      end else begin
        if (data !== ID_VALUE)
          fail($sformatf("%s: read set up at edge %0d returned 0x%08h in place of 0x%08h", where, setup_edge,
                         data, ID_VALUE));
        if (setup_time > window)
          okay_run++;
      end
      if (reads > 200) begin
        fail($sformatf("%s: no run of %0d OKAY reads after the window in 200 reads", where, OKAY_RUN));
        return;
      end
    end

    $display("case %-66s last refused setup at edge %2d, %6.3f ns after the first edge (window %7.3f ns)",
             where, last_refused_edge, last_refused, window);
    if (last_refused > widest) begin
      widest       = last_refused;
      widest_ratio = last_refused / window;
    end
    cases_run++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic release_resets();
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
  endtask

  // Reads until one ends with OKAY, after the power-up reset or a change
  // of clocks
  task automatic wait_ready();
    bit          error;
    bit          answered;
    logic [31:0] data;
    int          tries;
    @(posedge apb_clk);
    #0.01;
    tries = 0;
    do begin
      read_id(error, answered, data);
      tries++;
    end while ((!answered || error) && tries < 50);
    if (!answered || error)
      fail($sformatf("no OKAY read in %0d tries at clk %0.3f ns, apb_clk %0.3f ns", tries, clk_period, apb_period));
    else if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h in place of 0x%08h", data, ID_VALUE));
  endtask

  initial begin
    release_resets();
    for (int pair = 0; pair < PAIRS; pair++) begin
      clk_period = CLK_PERIODS[pair];
      apb_period = APB_PERIODS[pair];
      repeat (20) @(negedge apb_clk);
      wait_ready();
      for (int delay = 0; delay < DELAYS; delay++) begin
        run_case(pair, delay);
        repeat (10) @(negedge apb_clk);
      end
    end

    $display("%0d of %0d cases run; latest refused setup %0.3f ns after the first edge (%0.0f%% of its window)",
             cases_run, PAIRS * DELAYS, widest, 100.0 * widest_ratio);
    if (cases_run != PAIRS * DELAYS)
      fail("not every case ran to its end");
    if (failures == 0)
      $display("RESET STOP PASS");
    else
      $display("RESET STOP FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("ERROR watchdog: the cases did not finish within 200 us");
    $display("RESET STOP FAIL");
    $finish;
  end

endmodule
