// ============================================================================
// eepp_reset_handshake_tb.sv : core reset notice in three harder cases
// ============================================================================
//
// Specification, section 3.1. Three groups of cases, each with both resets
// long released, no transfer in flight and the feed idle, and ID reads
// issued back to back, each setup phase starting at an apb_clk edge:
//
// stopped  apb_clk is stopped low, rst_n is low for three clk cycles, and
//          apb_clk runs again a set time after rst_n rose, the reads
//          starting at its first edge. The APB side must see the notice at
//          its second edge, so the read set up at the first edge must end
//          with PSLVERR, and no read set up later than 7 clk and 7 apb_clk
//          periods after the first edge may.
// second   rst_n is low for three clk cycles, and again for three a set
//          time after it rose, while the notice handshake of the first is
//          under way. No read set up later than 7 clk and 7 apb_clk periods
//          after the second rise may end with PSLVERR.
// apb      rst_n is low for three clk cycles, and apb_rst_n a set time
//          after it rose, for three cycles of the slower clock, during the
//          handshake. The reads stop while apb_rst_n is low, and an access
//          in flight when it falls is abandoned. Section 3.2 gives no bound
//          here, so the group checks that the handshake ends: no read set
//          up later than 20 clk and 20 apb_clk periods after apb_rst_n
//          rose may end with PSLVERR.
//
// In every group an OKAY read must return the ID value, every read must be
// answered within 100 apb_clk cycles, and three OKAY reads in a row must
// follow the window within 200 reads.

`timescale 1ns / 1ps

module eepp_reset_handshake_tb;

  localparam int          PAIRS    = 9;
  localparam int          DELAYS   = 4;
  localparam int          OFFSETS  = 6;
  localparam logic [11:0] ADDR_ID  = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h4545_5006;
  localparam int          WAIT_MAX = 100;
  localparam int          OKAY_RUN = 3;
  localparam real         ROUNDING = 0.05;

  // Clock pairs in ns, and restart times after rst_n rises in ns
  real CLK_PERIODS    [PAIRS]  = '{0.889, 3.0, 4.9, 6.988, 8.658, 8.9, 4.9, 8.9, 0.889};
  real APB_PERIODS    [PAIRS]  = '{4.0, 4.0, 4.3, 4.886, 7.771, 7.8, 7.8, 4.3, 7.8};
  real RESTART_DELAYS [DELAYS] = '{20.3, 41.7, 88.0, 150.9};

  // Second reset of the groups second and apb, after the first rise, as a
  // share of the first reset's window of 7 clk and 7 apb_clk periods. The
  // two groups run on the first five clock pairs and the last.
  real SECOND_SHARES  [OFFSETS] = '{0.03, 0.11, 0.23, 0.41, 0.62, 0.87};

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
  // completes the transfer, and the task returns just after that edge. An
  // APB reset abandons the access: the task then waits for the reset to
  // end and returns just after the next edge, with aborted set.
  task automatic read_id(output bit error, output bit answered, output bit aborted, output logic [31:0] data);
    int waits;
    aborted  = 1'b0;
    answered = 1'b0;
    error    = 1'b0;
    data     = '0;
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
    end while (apb_pready !== 1'b1 && apb_rst_n === 1'b1 && waits < WAIT_MAX);
    if (apb_rst_n !== 1'b1) begin
      aborted     = 1'b1;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      wait (apb_rst_n === 1'b1);
    end else begin
      answered = apb_pready === 1'b1;
      error    = apb_pslverr !== 1'b0;
      data     = apb_prdata;
    end
    @(posedge apb_clk);
    #0.01;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Three cycles of the slower clock, from an apb_clk falling edge
  task automatic apb_reset_pulse();
    realtime width;
    width = 3.0 * (clk_period > apb_period ? clk_period : apb_period);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    #(width);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Read loop
  // ==========================================================================

  // Set by the reset process of a case: the time from which no read may be
  // refused, once its resets are done.
  bit      resets_done = 1'b0;
  realtime window_end  = 0.0;

  int      cases_run    = 0;
  realtime widest       = 0.0;
  realtime widest_ratio = 0.0;
  string   widest_case  = "";

  // Reads back to back from just after an edge, until the resets are done
  // and three reads in a row set up after window_end have ended OKAY.
  // reference is the time the figures count from; window the allowed span.
  // Returns the last refused setup (edge and time after reference).
  task automatic read_loop(input string where, input realtime reference, input longint reference_count,
                           input realtime window, input bit first_refused,
                           output int last_refused_edge, output realtime last_refused);
    realtime setup_time;
    int      setup_edge;
    int      reads;
    int      okay_run;
    bit      error;
    bit      answered;
    bit      aborted;
    logic [31:0] data;

    last_refused      = -1.0;
    last_refused_edge = 0;
    reads    = 0;
    okay_run = 0;
    while (!resets_done || okay_run < OKAY_RUN) begin
      if (apb_rst_n !== 1'b1) begin
        wait (apb_rst_n === 1'b1);
        @(posedge apb_clk);
        #0.01;
      end
      setup_edge = apb_edges - reference_count;
      setup_time = apb_edge_time - reference;
      read_id(error, answered, aborted, data);
      reads++;
      if (reads > 200) begin
        fail($sformatf("%s: no run of %0d OKAY reads after the window in 200 reads", where, OKAY_RUN));
        return;
      end
      if (aborted) begin
        okay_run = 0;
        continue;
      end
      if (!answered) begin
        fail($sformatf("%s: read set up at edge %0d not answered in %0d cycles", where, setup_edge, WAIT_MAX));
        return;
      end
      if (first_refused && reads == 1 && !error)
        fail($sformatf("%s: the read set up at the first edge ended OKAY, so the reset notice was not seen",
                       where));
      if (error) begin
        okay_run = 0;
        if (setup_time > last_refused) begin
          last_refused      = setup_time;
          last_refused_edge = setup_edge;
        end
        if (resets_done && setup_time + reference > window_end + ROUNDING)
          fail($sformatf("%s: read set up at edge %0d, %0.3f ns after the reference, ended with PSLVERR (window %0.3f ns)",
                         where, setup_edge, setup_time, window));
      end else begin
        if (data !== ID_VALUE)
          fail($sformatf("%s: read set up at edge %0d returned 0x%08h in place of 0x%08h", where, setup_edge,
                         data, ID_VALUE));
        if (resets_done && setup_time + reference > window_end)
          okay_run++;
      end
    end
  endtask

  task automatic report_case(input string where, input int last_refused_edge, input realtime last_refused,
                             input realtime window);
    $display("case %-72s last refused setup at edge %3d, %7.3f ns (window %7.3f ns)",
             where, last_refused_edge, last_refused, window);
    if (last_refused / window > widest_ratio) begin
      widest       = last_refused;
      widest_ratio = last_refused / window;
      widest_case  = where;
    end
    cases_run++;
  endtask

  // ==========================================================================
  // Group stopped
  // ==========================================================================

  task automatic run_stopped(input int pair, input int delay);
    realtime first_edge;
    realtime window;
    realtime last_refused;
    longint  first_count;
    int      last_refused_edge;
    string   where;

    where = $sformatf("stopped: clk %0.3f ns, apb_clk %0.3f ns, restart %0.1f ns after rst_n rose",
                      CLK_PERIODS[pair], APB_PERIODS[pair], RESTART_DELAYS[delay]);

    // apb_clk is stopped low just after an edge with no transfer in flight.
    @(posedge apb_clk);
    #0.01 apb_run = 1'b0;
    #(2.0 * apb_period + 1.0);

    core_reset_pulse();

    // apb_clk runs again, and the figures count from its first edge
    #(RESTART_DELAYS[delay]);
    first_count = apb_edges;
    apb_run     = 1'b1;
    @(posedge apb_clk);
    first_edge  = $realtime;
    window      = 7.0 * clk_period + 7.0 * apb_period;
    window_end  = first_edge + window;
    resets_done = 1'b1;
    #0.01;

    // The first read is set up at edge 1, so edges count from first_count.
    read_loop(where, first_edge, first_count, window, 1'b1, last_refused_edge, last_refused);
    report_case(where, last_refused_edge, last_refused, window);
  endtask

  // ==========================================================================
  // Groups second and apb
  // ==========================================================================

  // The resets run beside the reads. The figures count from the last
  // release: the second rise of rst_n, or the rise of apb_rst_n.
  task automatic run_second(input int pair, input int offset, input bit apb_second);
    realtime first_window;
    realtime window;
    realtime release_time;
    realtime last_refused;
    longint  release_count;
    int      last_refused_edge;
    string   where;

    first_window = 7.0 * clk_period + 7.0 * apb_period;
    window       = apb_second ? 20.0 * clk_period + 20.0 * apb_period : first_window;
    where = $sformatf("%s: clk %0.3f ns, apb_clk %0.3f ns, %s %0.1f ns after rst_n rose",
                      apb_second ? "apb" : "second", CLK_PERIODS[pair], APB_PERIODS[pair],
                      apb_second ? "apb_rst_n falls" : "rst_n falls again",
                      SECOND_SHARES[offset] * first_window);

    resets_done = 1'b0;
    @(posedge apb_clk);
    #0.01;
    fork
      begin
        core_reset_pulse();
        #(SECOND_SHARES[offset] * first_window);
        if (apb_second)
          apb_reset_pulse();
        else
          core_reset_pulse();
        release_time  = $realtime;
        release_count = apb_edges;
        window_end    = release_time + window;
        resets_done   = 1'b1;
      end
      read_loop(where, 0.0, 0, window, 1'b0, last_refused_edge, last_refused);
    join

    // Figures after the last release, or -1 if no read set up after it
    // was refused
    if (last_refused < release_time) begin
      last_refused      = -1.0;
      last_refused_edge = 0;
    end else begin
      last_refused      = last_refused - release_time;
      last_refused_edge = last_refused_edge - int'(release_count);
    end
    report_case(where, last_refused_edge, last_refused, window);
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
  task automatic wait_ready(output bit ready);
    bit          error;
    bit          answered;
    bit          aborted;
    logic [31:0] data;
    int          tries;
    @(posedge apb_clk);
    #0.01;
    tries = 0;
    do begin
      read_id(error, answered, aborted, data);
      tries++;
    end while ((!answered || error) && tries < 50);
    ready = answered && !error;
    if (!ready)
      fail($sformatf("no OKAY read in %0d tries at clk %0.3f ns, apb_clk %0.3f ns", tries, clk_period, apb_period));
    else if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h in place of 0x%08h", data, ID_VALUE));
  endtask

  task automatic set_clocks(input int pair);
    bit ready;
    clk_period = CLK_PERIODS[pair];
    apb_period = APB_PERIODS[pair];
    repeat (20) @(negedge apb_clk);
    wait_ready(ready);
    // Without a ready core no case can run.
    if (!ready) begin
      $display("RESET HANDSHAKE FAIL");
      $finish;
    end
  endtask

  int expected_cases;

  initial begin
    release_resets();
    expected_cases = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      set_clocks(pair);
      for (int delay = 0; delay < DELAYS; delay++) begin
        run_stopped(pair, delay);
        expected_cases++;
        repeat (10) @(negedge apb_clk);
      end
      if (pair < 5 || pair == PAIRS - 1)
        for (int group = 0; group < 2; group++)
          for (int offset = 0; offset < OFFSETS; offset++) begin
            run_second(pair, offset, group == 1);
            expected_cases++;
            repeat (10) @(negedge apb_clk);
          end
    end

    $display("%0d of %0d cases run; latest refused setup %0.3f ns after the reference, %0.0f%% of its window (%s)",
             cases_run, expected_cases, widest, 100.0 * widest_ratio, widest_case);
    if (cases_run != expected_cases)
      fail("not every case ran to its end");
    if (failures == 0)
      $display("RESET HANDSHAKE PASS");
    else
      $display("RESET HANDSHAKE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #500000;
    $display("ERROR watchdog: the cases did not finish within 500 us");
    $display("RESET HANDSHAKE FAIL");
    $finish;
  end

endmodule
