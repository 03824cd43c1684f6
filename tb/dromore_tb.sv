// Dromore-LBS top-level testbench

`timescale 1ns / 1ps

module dromore_tb;

  import dromore_tb_pkg::*;

  // connect the block
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ing0_valid;
  logic [127:0] ing0_data;
  logic ing0_ready;
  logic ing1_valid;
  logic [127:0] ing1_data;
  logic ing1_ready;
  logic cpl0_valid;
  logic [31:0] cpl0_data;
  logic cpl0_ready;
  logic cpl1_valid;
  logic [31:0] cpl1_data;
  logic cpl1_ready;
  logic dsp0_valid;
  logic [127:0] dsp0_data;
  logic dsp0_ready;
  logic dsp1_valid;
  logic [127:0] dsp1_data;
  logic dsp1_ready;
  logic shift_clk0 = 1'b0;
  logic shift_clk1 = 1'b0;
  logic shift_clk2 = 1'b0;
  logic shift_clk3 = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  dromore dut (
    .clk(clk),
    .rst_n(rst_n),
    .ing0_valid(ing0_valid),
    .ing0_data(ing0_data),
    .ing0_ready(ing0_ready),
    .ing1_valid(ing1_valid),
    .ing1_data(ing1_data),
    .ing1_ready(ing1_ready),
    .cpl0_valid(cpl0_valid),
    .cpl0_data(cpl0_data),
    .cpl0_ready(cpl0_ready),
    .cpl1_valid(cpl1_valid),
    .cpl1_data(cpl1_data),
    .cpl1_ready(cpl1_ready),
    .dsp0_valid(dsp0_valid),
    .dsp0_data(dsp0_data),
    .dsp0_ready(dsp0_ready),
    .dsp1_valid(dsp1_valid),
    .dsp1_data(dsp1_data),
    .dsp1_ready(dsp1_ready),
    .shift_clk0(shift_clk0),
    .shift_clk1(shift_clk1),
    .shift_clk2(shift_clk2),
    .shift_clk3(shift_clk3),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scoreboard model = new();
  // Keep queue handling in class methods, because Verilator inlines every module task call.
  stimulus stim = new();

  // select the run
  string test_name = "workload";
  int seed = 1;
  int leaves = 32;
  real period_ns = 1.111;
  longint cycle = 0;
  longint max_cycles = 400000;
  int stall_limit = 12000;
  bit checking = 1'b0;
  // Loop over core_count rather than CORES, so that Verilator does not unroll the
  // configuration loops into every run and multiply the build time.
  int core_count = CORES;

  // track the reset
  int reset_edges = 0;
  longint since_release = 64'd1 << 40;
  logic [3:0] ready_seen = '0;
  int edge4_transfers = 0;
  longint progress_cycle = 0;

  // measure the intake of configuration packets
  // A packet's gap counts from the previous word taken on its stream, or from the cycle before it
  // was first offered if the stream was idle in between.
  bit cfg_measure = 1'b0;
  int cfg_takes [2] = '{0, 0};
  int cfg_gap_max [2] = '{0, 0};
  bit cfg_gap_judged [2] = '{1'b1, 1'b1};
  int cfg_gap_worst = 0;
  int cfg_latency_worst = 0;
  longint ing_last_take [2] = '{0, 0};
  longint ing_offer [2] = '{0, 0};
  bit ing_offered [2] = '{1'b0, 1'b0};

  // log configuration takes and placements for the steady-state intake
  bit intake_log = 1'b0;
  longint intake_takes [2][$];
  longint intake_placements [2][$];
  int intake_gap_worst = 0;

  // drive the streams
  logic ing_valid [2] = '{1'b0, 1'b0};
  logic [127:0] ing_word [2] = '{'0, '0};
  bit ing_exact [2] = '{1'b0, 1'b0};
  bit ing_taken [2] = '{1'b0, 1'b0};

  logic cpl_valid [2] = '{1'b0, 1'b0};
  logic [31:0] cpl_word [2] = '{'0, '0};
  int cpl_tag [2] = '{0, 0};
  bit cpl_taken [2] = '{1'b0, 1'b0};
  bit cpl_on = 1'b0;
  int cpl_rate = 100;

  logic dsp_ready_drive [2] = '{1'b1, 1'b1};
  int dsp_mode [2] = '{0, 0};
  int dsp_rate [2] = '{100, 100};
  int dsp_stall_left [2] = '{0, 0};
  logic dsp_stalled_before [2] = '{1'b0, 1'b0};
  logic [127:0] dsp_word_before [2] = '{'0, '0};

  // hold the configuration to write
  int cfg_queue [CORES];
  logic [2:0] cfg_domain [CORES];
  logic [63:0] cfg_enable = '1;
  logic [23:0] cfg_weights = 24'h08_20_11;
  int cfg_hysteresis = 64;

  assign ing0_valid = ing_valid[0];
  assign ing1_valid = ing_valid[1];
  assign ing0_data = ing_word[0];
  assign ing1_data = ing_word[1];
  assign cpl0_valid = cpl_valid[0];
  assign cpl1_valid = cpl_valid[1];
  assign cpl0_data = cpl_word[0];
  assign cpl1_data = cpl_word[1];
  assign dsp0_ready = dsp_ready_drive[0];
  assign dsp1_ready = dsp_ready_drive[1];

  // drive the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // check every rising edge
  always @(posedge clk) begin
    logic [3:0] readies;
    logic [1:0] valids;
    logic dsp_valid_now [2];
    logic [127:0] dsp_data_now [2];
    logic dsp_ready_now [2];
    logic ing_ready_now [2];
    logic cpl_ready_now [2];
    int s;
    int gap;

    cycle++;
    readies = {cpl1_ready, cpl0_ready, ing1_ready, ing0_ready};
    valids = {dsp1_valid, dsp0_valid};
    dsp_valid_now[0] = dsp0_valid;
    dsp_valid_now[1] = dsp1_valid;
    dsp_data_now[0] = dsp0_data;
    dsp_data_now[1] = dsp1_data;
    dsp_ready_now[0] = dsp0_ready;
    dsp_ready_now[1] = dsp1_ready;
    ing_ready_now[0] = ing0_ready;
    ing_ready_now[1] = ing1_ready;
    cpl_ready_now[0] = cpl0_ready;
    cpl_ready_now[1] = cpl1_ready;

    // check outputs in reset and clear
    if (!rst_n) begin
      reset_edges++;
      since_release = 0;
      if (reset_edges >= 5 && (readies != '0 || valids != '0))
        model.fail($sformatf("reset edge %0d: ready %b, dispatch valid %b", reset_edges, readies, valids));
    end else begin
      if (reset_edges > 0) begin
        if (reset_edges < 8)
          $display("NOTE [cycle %0d] reset pulse of %0d edges", cycle, reset_edges);
        ready_seen = '0;
      end
      reset_edges = 0;
      since_release++;
      ready_seen |= readies;
      if (checking && since_release <= 2048 && (readies != '0 || valids != '0))
        model.fail($sformatf("clear, edge %0d after release: ready %b, dispatch valid %b",
                             since_release, readies, valids));
      if (checking && since_release == 2060 && ready_seen != 4'hf)
        model.fail($sformatf("ready %b still low 2060 edges after release", ~ready_seen));
    end

    // Take dispatches before returns, because a return in the same cycle cannot have informed that decision.
    if (checking && reset_edges <= 4) begin
      model.cycle = cycle;
      for (s = 0; s < 2; s++) begin
        if (dsp_stalled_before[s] && rst_n &&
            (!dsp_valid_now[s] || dsp_data_now[s] !== dsp_word_before[s]))
          model.fail($sformatf("dsp%0d: word withdrawn or changed before its transfer", s));
        if (dsp_valid_now[s] && dsp_ready_now[s]) begin
          model.on_dispatch(s, dsp_data_now[s]);
          if (intake_log && dsp_data_now[s][127:126] == RSP_PLACEMENT)
            intake_placements[s].push_back(cycle);
        end
        dsp_stalled_before[s] = dsp_valid_now[s] && !dsp_ready_now[s];
        dsp_word_before[s] = dsp_data_now[s];
      end
      for (s = 0; s < 2; s++) begin
        if (ing_valid[s] && !ing_offered[s]) begin
          ing_offered[s] = 1'b1;
          ing_offer[s] = cycle;
        end
        if (ing_valid[s] && ing_ready_now[s]) begin
          if (ing_word[s][127:126] == OP_WORK) begin
            model.on_work(s, ing_word[s]);
          end else begin
            model.on_config(s, ing_word[s], ing_exact[s]);
            if (intake_log)
              intake_takes[s].push_back(cycle);
            if (cfg_measure) begin
              gap = int'(cycle - (ing_offer[s] - 1 > ing_last_take[s] ? ing_offer[s] - 1 : ing_last_take[s]));
              if (gap > cfg_gap_max[s])
                cfg_gap_max[s] = gap;
              cfg_takes[s]++;
            end
          end
          ing_last_take[s] = cycle;
          ing_offered[s] = 1'b0;
        end
      end
      for (s = 0; s < 2; s++)
        if (cpl_valid[s] && cpl_ready_now[s])
          model.on_return(cpl_word[s], cpl_tag[s]);
    end else begin
      dsp_stalled_before[0] = 1'b0;
      dsp_stalled_before[1] = 1'b0;
    end
    for (s = 0; s < 2; s++) begin
      if (ing_valid[s] && ing_ready_now[s])
        ing_taken[s] = 1'b1;
      if (cpl_valid[s] && cpl_ready_now[s])
        cpl_taken[s] = 1'b1;
    end
    if (checking && reset_edges == 4)
      for (s = 0; s < 2; s++)
        edge4_transfers += int'(ing_valid[s] && ing_ready_now[s]) + int'(cpl_valid[s] && cpl_ready_now[s]) +
                           int'(dsp_valid_now[s] && dsp_ready_now[s]);

    // Clear the model only after the transfers of edge 4, because they still complete.
    if (reset_edges == 4) begin
      model.cycle = cycle;
      model.reset_state();
      checking = 1'b1;
    end
    model.tick(cycle);

    // stop a stalled run
    if (model.pending_total == 0 || model.last_placement_cycle == cycle)
      progress_cycle = cycle;
    if (checking && cycle - progress_cycle > stall_limit) begin
      model.fail($sformatf("watchdog: %0d descriptors waiting, no placement for %0d cycles",
                           model.pending_total, stall_limit));
      conclude();
    end
    if (cycle > max_cycles) begin
      model.fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      conclude();
    end
  end

  // change inputs on the falling edge
  always @(negedge clk) begin
    int s;
    logic [31:0] word;
    int tag;
    for (s = 0; s < 2; s++) begin

      // present ingress words
      if (ing_taken[s]) begin
        ing_valid[s] = 1'b0;
        ing_taken[s] = 1'b0;
      end
      if (!ing_valid[s]) begin
        if (stim.ing_queue[s].size() > 0) begin
          ing_word[s] = stim.ing_queue[s].pop_front();
          ing_exact[s] = stim.ing_queue_exact[s].pop_front();
          ing_valid[s] = 1'b1;
        end else if (stim.traffic[s] != 0 && $urandom_range(99, 0) < stim.traffic_rate[s]) begin
          ing_word[s] = stim.next_work(s);
          ing_exact[s] = 1'b0;
          ing_valid[s] = 1'b1;
        end
      end

      // present completions and credit returns
      if (cpl_taken[s]) begin
        cpl_valid[s] = 1'b0;
        cpl_taken[s] = 1'b0;
      end
      if (!cpl_valid[s] && cpl_on && $urandom_range(99, 0) < cpl_rate) begin
        if (model.next_return(s == 0, word, tag)) begin
          cpl_word[s] = word;
          cpl_tag[s] = tag;
          cpl_valid[s] = 1'b1;
        end
      end

      // drive dispatch ready
      case (dsp_mode[s])
        0: dsp_ready_drive[s] = 1'b1;
        1: dsp_ready_drive[s] = $urandom_range(99, 0) < dsp_rate[s];
        2: begin
          if (dsp_stall_left[s] == 0) begin
            dsp_ready_drive[s] = !dsp_ready_drive[s];
            dsp_stall_left[s] = dsp_ready_drive[s] ? $urandom_range(120, 10) : $urandom_range(400, 30);
          end
          dsp_stall_left[s]--;
        end
        default: dsp_ready_drive[s] = 1'b0;
      endcase
    end
  end

  // check the end state and print the verdict
  task automatic conclude();
    if (model.errors == 0 || model.errors < 40) begin
      model.final_check();
    end
    $display("placements %0d (dsp0 %0d, dsp1 %0d), responses %0d, moves %0d, moves to disabled targets %0d",
             model.placements, model.placements_lane[0], model.placements_lane[1], model.responses_seen,
             model.moves, model.moves_disabled_target);
    $display("descriptors lost in resets %0d, transfers at reset edge 4 %0d, words dropped since the last reset %0d",
             model.lost_in_reset, edge4_transfers, model.dropped);
    $display("exact choices %0d, decided by core bonus %0d, domain bonus %0d, hysteresis %0d, depth clamp %0d, zero clamp %0d",
             model.choices_checked, model.choices_decided[1], model.choices_decided[2], model.choices_decided[3],
             model.choices_decided[4], model.choices_decided[5]);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // Keep the test sequences in class methods, because Verilator inlines module tasks into their
  // caller, and one initial block holding every run takes most of the build time.
  class test_sequences;

    task automatic clocks(int count);
      repeat (count) @(negedge clk);
    endtask

    // hold rst_n low for exactly length rising edges, from a random phase
    task automatic apply_reset(int length);
      real phase;
      @(negedge clk);
      phase = real'($urandom_range(45, 5)) / 100.0;
      #(period_ns * phase);
      rst_n = 1'b0;
      #(period_ns * length);
      rst_n = 1'b1;
      $display("[cycle %0d] reset of %0d cycles released", cycle, length);
    endtask

    task automatic wait_ready();
      int waited;
      waited = 0;
      while (!(ing0_ready && ing1_ready && cpl0_ready && cpl1_ready) && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 3000)
        model.fail("block never became ready after reset");
    endtask

    task automatic send(int s, logic [127:0] word, bit exact = 1'b0);
      stim.send(s, word, exact);
    endtask

    task automatic send_work(int s, logic [63:0] key);
      stim.send_work(s, key);
    endtask

    task automatic write_register(int s, logic [11:0] address, logic [31:0] data, bit exact = 1'b0);
      stim.write_register(s, address, data, exact);
    endtask

    task automatic read_register(int s, logic [11:0] address, bit exact = 1'b0);
      stim.read_register(s, address, exact);
    endtask

    // wait for every queued packet and its response
    task automatic wait_config(int limit = 4000);
      int waited;
      waited = 0;
      while (!(stim.queues_empty() && model.responses_done()) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        model.fail($sformatf("configuration responses missing after %0d cycles", limit));
    endtask

    // start measuring configuration packets against the rate limits
    task automatic rate_open();
      cfg_takes = '{0, 0};
      cfg_gap_max = '{0, 0};
      cfg_gap_judged = '{1'b1, 1'b1};
      model.response_latency_max = '{0, 0};
      cfg_measure = 1'b1;
    endtask

    // Wait up to limit cycles for the responses, then judge every packet taken since rate_open.
    // A packet still unanswered counts with its age, so a response that never comes fails too.
    task automatic rate_close(string name, int expected_takes, int limit);
      int waited;
      int s;
      int latency;
      waited = 0;
      while (!(stim.queues_empty() && !(ing_valid[0] && ing_word[0][127:126] != OP_WORK) &&
               !(ing_valid[1] && ing_word[1][127:126] != OP_WORK) && model.responses_done()) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      cfg_measure = 1'b0;
      for (s = 0; s < 2; s++) begin
        latency = model.response_latency_max[s];
        foreach (model.responses[s][i])
          if (int'(cycle - model.responses[s][i].ingress_cycle) > latency)
            latency = int'(cycle - model.responses[s][i].ingress_cycle);
        if (cfg_takes[s] == 0)
          continue;
        $display("[cycle %0d] %s: ing%0d took %0d packets, gap at most %0d cycles%s, response within %0d cycles%s",
                 cycle, name, s, cfg_takes[s], cfg_gap_max[s], cfg_gap_judged[s] ? "" : " (not judged)", latency,
                 model.responses[s].size() == 0 ? "" : $sformatf(", %0d still unanswered", model.responses[s].size()));
        if (cfg_gap_judged[s] && cfg_gap_max[s] > cfg_gap_worst)
          cfg_gap_worst = cfg_gap_max[s];
        if (latency > cfg_latency_worst)
          cfg_latency_worst = latency;
        if (cfg_gap_judged[s] && cfg_gap_max[s] > CONFIG_GAP_LIMIT)
          model.fail($sformatf("%s: ing%0d took a configuration packet %0d cycles after the word before it, limit %0d",
                               name, s, cfg_gap_max[s], CONFIG_GAP_LIMIT));
        if (latency > CONFIG_LATENCY_LIMIT && model.responses[s].size() == 0)
          model.fail($sformatf("%s: dsp%0d answered a configuration packet %0d cycles after its take, limit %0d",
                               name, s, latency, CONFIG_LATENCY_LIMIT));
        else if (latency > CONFIG_LATENCY_LIMIT)
          model.fail($sformatf("%s: dsp%0d answered a configuration packet %0d cycles after its take or not yet, limit %0d",
                               name, s, latency, CONFIG_LATENCY_LIMIT));
      end
      if (expected_takes >= 0 && cfg_takes[0] + cfg_takes[1] != expected_takes)
        model.fail($sformatf("%s: %0d of %0d configuration packets taken", name, cfg_takes[0] + cfg_takes[1],
                             expected_takes));
    endtask

    // judge the logged takes of one stream from the end of the warm-up on
    task automatic check_intake(int s);
      int gap;
      int worst;
      int placed;
      longint first;
      longint last;
      if (intake_takes[s].size() != INTAKE_READS) begin
        model.fail($sformatf("ing%0d: %0d of %0d reads taken behind waiting placements", s,
                             intake_takes[s].size(), INTAKE_READS));
        return;
      end
      first = intake_takes[s][INTAKE_WARMUP];
      last = intake_takes[s][INTAKE_READS - 1];
      worst = 0;
      for (int i = INTAKE_WARMUP + 1; i < INTAKE_READS; i++) begin
        gap = int'(intake_takes[s][i] - intake_takes[s][i - 1]);
        if (gap > worst)
          worst = gap;
      end
      placed = 0;
      foreach (intake_placements[s][i])
        if (intake_placements[s][i] >= first && intake_placements[s][i] <= last)
          placed++;
      $display("[cycle %0d] ing%0d: reads %0d to %0d taken in %0d cycles, gap at most %0d cycles, %0d placements on dsp%0d",
               cycle, s, INTAKE_WARMUP + 1, INTAKE_READS, last - first, worst, placed, s);
      if (worst > intake_gap_worst)
        intake_gap_worst = worst;

      // Fail the case when too few placements compete with the responses to be sure of the figure.
      if (placed * 4 < int'(last - first))
        model.fail($sformatf("testbench: only %0d placements on dsp%0d in %0d cycles of reads", placed, s,
                             last - first));
      if (worst > INTAKE_GAP)
        model.fail($sformatf("ing%0d took a read %0d cycles after the one before it behind waiting placements, design figure %0d",
                             s, worst, INTAKE_GAP));
    endtask

    // wait until every accepted descriptor has left
    task automatic wait_placed(int limit = 6000);
      int waited;
      waited = 0;
      while (!(stim.queues_empty() && !ing_valid[0] && !ing_valid[1] && model.pending_total == 0) &&
             waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        model.fail($sformatf("%0d descriptors still waiting after %0d cycles", model.pending_total, limit));
    endtask

    // wait until all work has been placed and answered
    task automatic wait_idle(int limit = 20000);
      int waited;
      waited = 0;
      while (!(model.idle() && stim.queues_empty() && !ing_valid[0] && !ing_valid[1] && !cpl_valid[0] &&
               !cpl_valid[1]) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        model.fail($sformatf("block not idle after %0d cycles: %0d descriptors waiting, returns idle %0d",
                             limit, model.pending_total, model.returns_idle()));
      clocks(40);
    endtask

    // wait until only held returns remain and the block has been quiet for 10 cycles
    task automatic settle(int limit = 3000);
      int waited;
      waited = 0;
      while (!(model.returns_settled() && stim.queues_empty() && !ing_valid[0] && !ing_valid[1] && !cpl_valid[0] &&
               !cpl_valid[1] && model.pending_total == 0 && model.responses_done()) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        model.fail($sformatf("block not settled after %0d cycles: %0d descriptors waiting", limit,
                             model.pending_total));
      clocks(10);
    endtask

    // read depth and credits of every core in a quiet block
    task automatic sweep_cores();
      int c;
      settle();
      for (c = 0; c < core_count; c++)
        read_register(c % 2, ADDR_CORE + 12'(c), 1'b1);
      wait_config();
    endtask

    // configure the block from cfg_* after a reset
    task automatic configure();
      int c;
      read_register(0, ADDR_CONTROL);
      wait_config();
      for (c = 0; c < core_count; c++)
        write_register(c < core_count / 2 ? 0 : 1, ADDR_CORE + 12'(c), {21'd0, cfg_domain[c], 2'd0, 6'(cfg_queue[c])});
      write_register(0, ADDR_WEIGHTS, {8'd0, cfg_weights});
      write_register(1, ADDR_HYSTERESIS, 32'(cfg_hysteresis));
      write_register(0, ADDR_ENABLE_LOW, cfg_enable[31:0]);
      write_register(1, ADDR_ENABLE_HIGH, cfg_enable[63:32]);
      wait_config();
      write_register(0, ADDR_CONTROL, 32'd1);
      wait_config();
      $display("[cycle %0d] configured, epoch %0d", cycle, model.epoch);
    endtask

    task automatic write_enables(int s, logic [63:0] enable);
      write_register(s, ADDR_ENABLE_LOW, enable[31:0]);
      write_register(s, ADDR_ENABLE_HIGH, enable[63:32]);
    endtask

    task automatic set_profile(int queue, logic [63:0] enable, logic [23:0] weights, int hysteresis);
      int c;
      for (c = 0; c < core_count; c++) begin
        cfg_queue[c] = queue;
        cfg_domain[c] = 3'(c / 8);
      end
      cfg_enable = enable;
      cfg_weights = weights;
      cfg_hysteresis = hysteresis;
    endtask

    task automatic set_delays(int credit_min, int credit_max, int done_min, int done_max);
      model.credit_delay_min = credit_min;
      model.credit_delay_max = credit_max;
      model.done_delay_min = done_min;
      model.done_delay_max = done_max;
    endtask

    task automatic release_holds();
      int c;
      for (c = 0; c < core_count; c++) begin
        model.hold_credit_core[c] = 1'b0;
        model.hold_done_core[c] = 1'b0;
      end
    endtask

    // pick a key of a lane and bank whose index has not been used since reset
    function logic [63:0] fresh_key(int lane, int bank);
      logic [63:0] key;
      do
        key = make_key({1'(lane), 1'(bank), 11'($urandom)}, 26'($urandom), 25'($urandom));
      while (model.accepted_cycle[key_index(key)] >= 0);
      return key;
    endfunction

    // send an alias ahead cycles early, then two descriptors gap cycles apart, all to one core
    task automatic send_pair(int s, logic [63:0] key, int ahead, int gap);
      int index;
      index = int'(key_index(key));
      model.stay[index] = 1'b1;
      if (ahead > 0) begin
        send_work(s, make_key(key_index(key), ~key_tag(key), 25'($urandom)));
        clocks(ahead);
      end
      send_work(s, key);
      clocks(gap);
      send_work(s, key);
      wait_placed(400);
      if (model.accepted_gap[index] != gap)
        model.fail($sformatf("testbench: index %h taken %0d cycles apart, not %0d", index,
                             model.accepted_gap[index], gap));
      model.stay[index] = 1'b0;
    endtask

    // feed one flow into the chosen streams until they stall for 16 cycles
    task automatic fill_until_stalled(logic [63:0] key, bit use_ing0, bit use_ing1);
      int stalled;
      int waited;
      stalled = 0;
      waited = 0;
      while (stalled < 16 && waited < 2000) begin
        if (use_ing0 && stim.ing_queue[0].size() == 0)
          send_work(0, key);
        if (use_ing1 && stim.ing_queue[1].size() == 0)
          send_work(1, key);
        clocks(1);
        waited++;
        if ((!use_ing0 || (ing_valid[0] && !ing0_ready)) && (!use_ing1 || (ing_valid[1] && !ing1_ready)))
          stalled++;
        else
          stalled = 0;
      end
      if (waited >= 2000)
        model.fail("testbench: ingress never stalled");

      // Drop the words queued behind the stalled heads, since the block has not seen them.
      stim.ing_queue[0].delete();
      stim.ing_queue_exact[0].delete();
      stim.ing_queue[1].delete();
      stim.ing_queue_exact[1].delete();
    endtask

    // return the credits of one core one at a time until every descriptor has left
    task automatic trickle_credits(int core);
      int waited;
      waited = 0;
      while (model.pending_total != 0 && waited < 4000) begin
        if (model.owed_credit[core] > 0)
          model.direct_credit(core, 1);
        clocks(3);
        waited += 3;
      end
      model.hold_credit_core[core] = 1'b0;
      wait_placed();
    endtask

    // reset from power-up and configure
    task automatic start(int queue, logic [63:0] enable, logic [23:0] weights, int hysteresis);
      set_profile(queue, enable, weights, hysteresis);
      boot();
    endtask

    task automatic boot();
      rst_n = 1'b0;
      clocks(12);
      rst_n = 1'b1;
      wait_ready();
      cpl_on = 1'b1;
      configure();
    endtask

    // load depth on chosen cores with one held flow each
    task automatic load_depth(int core_low, int core_high, int count);
      logic [63:0] low_key;
      logic [63:0] high_key;
      // Load one core at a time where the lanes share cores, because a flow could otherwise move
      // to the other core, and its parked work would wait for the held completions.
      write_enables(0, (64'h1 << core_low) | (TREE_LEAVES > CORES / 2 ? 64'h0 : 64'h1 << core_high));
      wait_config();
      low_key = fresh_key(0, $urandom_range(1, 0));
      high_key = fresh_key(1, $urandom_range(1, 0));
      if (TREE_LEAVES > CORES / 2) begin
        repeat (count)
          send_work(0, low_key);
        wait_placed();
        write_enables(0, 64'h1 << core_high);
        wait_config();
        repeat (count)
          send_work(1, high_key);
      end else begin
        repeat (count) begin
          send_work(0, low_key);
          send_work(1, high_key);
        end
      end
      wait_placed();
      settle();
    endtask

    // send a flow again, after completing its work unless it is sure to stay
    task automatic revisit(int lane, logic [63:0] key);
      int index;
      int previous;
      int owed;
      index = int'(key_index(key));
      previous = model.last_core[index];
      owed = model.owed_done.exists(previous * INDEXES + index) ? model.owed_done[previous * INDEXES + index] : 0;
      if (owed != model.outstanding[index])
        return;
      if (owed > 0 && ($urandom_range(1, 0) == 0 || model.predict(lane, index, 1, RULES_ALL) != previous ||
                       model.predict(lane, index, 2, RULES_ALL) != previous)) begin
        while (owed > 0) begin
          model.direct_completion(previous, index, owed > 15 ? 15 : owed);
          owed -= owed > 15 ? 15 : owed;
        end
      end
      settle();
      send_work($urandom_range(1, 0), key);
    endtask

    // check the core of isolated descriptors against the scores in a quiet block
    task automatic check_choices(int rounds);
      logic [63:0] flows [2][$];
      logic [63:0] enable;
      int round;
      int lane;
      int c;
      int step;
      int kind;
      int heavy [2];
      logic [63:0] heavy_mask;
      int queue;
      longint checked_before;
      $display("[cycle %0d] exact choices in a quiet block, %0d rounds", cycle, rounds);
      wait_idle();
      set_delays(2, 6, 2, 8);
      checked_before = model.choices_checked;
      for (round = 0; round < rounds; round++) begin
        kind = round % 3;
        flows[0].delete();
        flows[1].delete();
        for (c = 0; c < core_count; c++)
          model.hold_done_core[c] = 1'b1;

        // give every core its own queue size and domain, or one size to all for tied walks
        queue = $urandom_range(63, 20);
        for (c = 0; c < core_count; c++)
          write_register(c % 2, ADDR_CORE + 12'(c),
                         {21'd0, kind == 1 ? 3'($urandom) : 3'($urandom_range(kind + 1, 0)), 2'd0,
                          6'(kind == 2 ? queue : $urandom_range(63, kind == 1 ? 48 : 0))});
        wait_config();

        // pile depth on a few cores of each half, some of them past 63
        heavy_mask = '0;
        if (kind == 1)
          for (step = 0; step < 3; step++) begin
            heavy[0] = lane_core(0, $urandom_range(TREE_LEAVES - 1, 0));
            heavy[1] = lane_core(1, $urandom_range(TREE_LEAVES - 1, 0));
            heavy_mask |= (64'h1 << heavy[0]) | (64'h1 << heavy[1]);
            load_depth(heavy[0], heavy[1], step < 2 ? $urandom_range(75, 60) : $urandom_range(90, 30));
          end

        // set weights, bonuses and hysteresis
        if (kind == 1)
          write_register(0, ADDR_WEIGHTS, {8'($urandom), 8'($urandom), 4'(round % 2 == 1 ? 15 : $urandom_range(6, 2)),
                                           4'($urandom_range(3, 0))});
        else if (kind == 2)
          write_register(0, ADDR_WEIGHTS, {8'($urandom), 8'($urandom), 4'd1, 4'($urandom_range(15, 1))});
        else
          write_register(0, ADDR_WEIGHTS, {8'($urandom), 8'($urandom), 4'($urandom_range(15, 1)),
                                           4'($urandom_range(15, 1))});
        write_register(1, ADDR_HYSTERESIS, kind == 2 ? $urandom_range(40, 0) : $urandom_range(300, 0));
        enable = {32'($urandom), 32'($urandom)} | {32'($urandom), 32'($urandom)} | {32'($urandom), 32'($urandom)};
        // Enable only the loaded cores in a heavy round, so that clamped loads decide.
        write_enables($urandom_range(1, 0), kind == 1 ? heavy_mask : enable);
        settle();
        $display("[cycle %0d] choice round %0d, weights %h, hysteresis %0d", cycle, round, model.weights,
                 model.hysteresis);

        // walk new flows over each half
        for (step = 0; step < (kind == 2 ? 40 : 24); step++) begin
          for (lane = 0; lane < 2; lane++) begin
            flows[lane].push_back(fresh_key(lane, $urandom_range(1, 0)));
            send_work((lane + step) % 2, flows[lane][$]);
            // Lanes that share cores take turns, so that each choice meets a quiet block.
            if (TREE_LEAVES > CORES / 2) begin
              wait_placed();
              settle();
            end
          end
          wait_placed();
          settle();
        end

        // send earlier flows again, some of them free to move
        for (step = 0; step < 16; step++) begin
          if (step == 8) begin
            write_register(0, ADDR_WEIGHTS, {8'($urandom_range(255, 64)), 8'd0, model.weights[7:0]});
            write_register(1, ADDR_HYSTERESIS, 32'd0);
            settle();
          end
          for (lane = 0; lane < 2; lane++) begin
            revisit(lane, flows[lane][$urandom_range(flows[lane].size() - 1, 0)]);
            // Keep the next revisit's completions away from this decision where the lanes share cores.
            if (TREE_LEAVES > CORES / 2)
              wait_placed();
          end
          wait_placed();
          settle();
        end

        // read every counter, then drain the held completions
        sweep_cores();
        release_holds();
        sweep_cores();
      end
      if (model.choices_checked - checked_before < rounds * 60)
        model.fail($sformatf("only %0d exact choices checked", model.choices_checked - checked_before));
      write_enables(0, '1);
      wait_config();
    endtask

    task automatic finish_run();
      stim.traffic[0] = 0;
      stim.traffic[1] = 0;
      dsp_mode[0] = 0;
      dsp_mode[1] = 0;
      cpl_rate = 100;
      release_holds();
      model.stale_release = 1'b1;
      wait_idle();
      sweep_cores();
      conclude();
    endtask

    // place uniform flows, then the peak load for power
    task automatic run_workload();
      longint first_count;
      longint first_cycle;
      real rate;
      set_delays(8, 40, 16, 96);
      start(63, '1, 24'h08_20_11, 64);
      stim.fill_pool(1024);

      // measure the uniform phase
      $display("[cycle %0d] uniform flows on both streams", cycle);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      clocks(800);
      first_count = model.placements;
      first_cycle = cycle;
      clocks(3000);
      rate = real'(model.placements - first_count) / real'(cycle - first_cycle);
      $display("FIGURE placements_per_cycle %0.3f", rate);

      // load both lanes with alternating banks
      write_register(0, ADDR_HYSTERESIS, 32'd2047);
      wait_config();
      stim.fill_peak_pools(32);
      $display("[cycle %0d] peak load", cycle);
      stim.traffic[0] = 2;
      stim.traffic[1] = 2;
      clocks(500);
      first_count = model.placements;
      first_cycle = cycle;
      $display("FIGURE peak_start_ns %0.3f", $realtime);
      clocks(3000);
      $display("FIGURE peak_end_ns %0.3f", $realtime);
      rate = real'(model.placements - first_count) / real'(cycle - first_cycle);
      $display("peak placements per cycle %0.3f", rate);
      finish_run();
    endtask

    // send one descriptor at a time into an idle block
    task automatic run_latency();
      logic [63:0] keys [4];
      int streams [6] = '{0, 1, 0, 1, 0, 1};
      int lanes [6] = '{0, 1, 1, 0, 0, 1};
      int worst;
      int trial;
      set_delays(4, 16, 8, 32);
      start(63, '1, 24'h08_20_11, 64);
      clocks(50);
      worst = 0;
      for (trial = 0; trial < 6; trial++) begin
        if (trial < 4)
          keys[trial] = stim.key_in_lane(lanes[trial]);
        send_work(streams[trial], keys[trial % 4]);
        wait_placed(200);
        $display("[cycle %0d] ing%0d to dsp%0d: %0d cycles", cycle, streams[trial], lanes[trial],
                 model.latency_last);
        if (model.latency_last > worst)
          worst = model.latency_last;
        clocks(60);
      end
      $display("FIGURE idle_latency_cycles %0d", worst);
      if (worst > 14)
        model.fail($sformatf("idle latency %0d cycles, limit 14", worst));
      check_choices(9);
      finish_run();
    endtask

    // send bursts of one flow through migrations, and new flows back to back
    task automatic run_migrate();
      logic [63:0] key;
      logic [63:0] other;
      int count;
      int lane;
      int gap;
      int stream;
      set_delays(2, 6, 2, 12);
      start(8, both_lanes(32'hffff), 24'h00_00_ff, 0);

      // send one flow on both streams
      $display("[cycle %0d] back-to-back bursts of one flow", cycle);
      repeat (12) begin
        key = stim.random_key();
        repeat (16) begin
          send_work(0, key);
          send_work(1, key);
        end
        wait_placed();
      end

      // send short bursts of new flows
      $display("[cycle %0d] short bursts of new flows", cycle);
      repeat (40) begin
        key = stim.random_key();
        other = stim.random_key();
        count = $urandom_range(6, 2);
        repeat (count) begin
          send_work(0, key);
          send_work(1, key);
          send_work(1, other);
          send_work(0, other);
        end
        wait_placed();
      end

      // space descriptors a few cycles apart, with completions almost at once
      $display("[cycle %0d] migrations right after a dispatch of the same flow", cycle);
      set_delays(1, 3, 1, 3);
      repeat (8) begin
        key = stim.random_key();
        repeat (40) begin
          send_work($urandom_range(1, 0), key);
          clocks($urandom_range(4, 1));
        end
        wait_placed();
      end

      // run few flows at full rate
      $display("[cycle %0d] 24 flows at full rate", cycle);
      set_delays(2, 8, 2, 24);
      stim.fill_pool(24);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      clocks(2500);
      stim.traffic[0] = 0;
      stim.traffic[1] = 0;
      wait_placed();
      $display("[cycle %0d] %0d migrations, %0d of them one cycle behind a dispatched descriptor of the flow", cycle,
               model.moves, model.moves_adjacent);
      if (model.moves < 50 || model.moves_adjacent == 0)
        model.fail($sformatf("only %0d migrations exercised, %0d right behind a dispatch", model.moves,
                             model.moves_adjacent));

      // C1: send the second descriptor of a new flow 1 to 10 cycles behind its first
      $display("[cycle %0d] C1: new flows with a second descriptor 1 to 10 cycles behind", cycle);
      write_register(0, ADDR_HYSTERESIS, 32'd2047);
      wait_config();
      for (lane = 0; lane < 2; lane++)
        for (gap = 1; gap <= 10; gap++)
          send_pair((lane + gap) % 2, fresh_key(lane, gap % 2), 0, gap);

      // C2: keep the bank reading so that the first write-back waits in the write buffer
      $display("[cycle %0d] C2: second descriptor 8 to 16 cycles behind, bank busy", cycle);
      for (lane = 0; lane < 2; lane++)
        for (gap = 8; gap <= 16; gap++) begin
          stream = (lane + gap) % 2;
          other = fresh_key(lane, gap % 2);
          send_work(1 - stream, other);
          wait_placed(200);
          model.stay[key_index(other)] = 1'b1;
          repeat (gap + 12)
            send_work(1 - stream, other);
          clocks(4);
          key = fresh_key(lane, gap % 2);
          send_pair(stream, key, 0, gap);
          model.stay[key_index(other)] = 1'b0;
        end

      // C6: hold the credits of core 2, the only one lane 0 may use, and fill lane 0 from ing0
      $display("[cycle %0d] C6: flow A on ing1, then on ing0 a cycle later, lane 0 full", cycle);
      write_enables(0, (64'h1 << lane_core(1, 2)) | 64'h4);
      wait_config();
      wait_idle();
      model.hold_credit_core[2] = 1'b1;
      fill_until_stalled(fresh_key(0, 0), 1'b1, 1'b0);
      key = fresh_key(0, 1);
      model.watch[key_index(key)] = 1'b1;
      send_work(1, key);
      clocks(1);
      send_work(0, key);
      trickle_credits(2);

      // fill lane 0 with flow A from both streams in every cycle
      $display("[cycle %0d] C6: flow A on both streams in each cycle until lane 0 is full", cycle);
      model.hold_credit_core[2] = 1'b1;
      key = fresh_key(0, 1);
      model.watch[key_index(key)] = 1'b1;
      fill_until_stalled(key, 1'b1, 1'b1);
      trickle_credits(2);

      // fill lane 0 with flow A from ing1 while ing0 passes lane 1 work, then A
      $display("[cycle %0d] C6: flow A stalled on ing1, ing0 sends lane 1 work and then A", cycle);
      model.hold_credit_core[2] = 1'b1;
      key = fresh_key(0, 1);
      model.watch[key_index(key)] = 1'b1;
      fill_until_stalled(key, 1'b0, 1'b1);
      send_work(0, fresh_key(1, 0));
      send_work(0, key);
      trickle_credits(2);
      write_enables(0, '1);
      wait_config();

      // C9: new flow A0 one or two cycles behind new flow C0 must see C0's dispatch
      // Cores 0 and 16 of the lane share a domain with queues of eight. C0 takes core 0 on a tie
      // at 520, which leaves core 0 at 511, so A0 must take core 16 at 520.
      wait_idle();
      write_register(0, ADDR_WEIGHTS, 32'h10_10_81);
      write_register(1, ADDR_HYSTERESIS, 32'd0);
      for (lane = 0; lane < 2; lane++)
        for (gap = 1; gap <= 2; gap++) begin
          $display("[cycle %0d] C9: lane %0d, A0 %0d cycles behind C0 on ing0", cycle, lane, gap);
          write_register(lane, ADDR_CORE + 12'(lane_core(lane, 0)), {21'd0, cfg_domain[lane_core(lane, 0)], 2'd0, 6'd8});
          write_register(lane, ADDR_CORE + 12'(lane_core(lane, 16)), {21'd0, cfg_domain[lane_core(lane, 0)], 2'd0, 6'd8});
          write_enables(lane, (64'h1 << lane_core(lane, 0)) | (64'h1 << lane_core(lane, 16)));
          wait_config();
          settle();
          model.hold_done_core[lane_core(lane, 0)] = 1'b1;
          model.hold_done_core[lane_core(lane, 16)] = 1'b1;
          model.hold_credit_core[lane_core(lane, 0)] = 1'b1;
          model.hold_credit_core[lane_core(lane, 16)] = 1'b1;
          key = fresh_key(lane, gap % 2);
          other = fresh_key(lane, gap % 2);
          model.expect_core_for[key_index(key)] = lane_core(lane, 0);
          model.expect_core_for[key_index(other)] = lane_core(lane, 16);
          send_work(0, key);
          clocks(gap);
          send_work(0, other);
          wait_placed(200);
          $display("[cycle %0d] C9: C0 placed on core %0d, A0 on core %0d", cycle, model.last_core[key_index(key)],
                   model.last_core[key_index(other)]);
          if (model.accepted_cycle[key_index(other)] - model.accepted_cycle[key_index(key)] != gap)
            model.fail($sformatf("testbench: C9: A0 taken %0d cycles behind C0, not %0d",
                                 model.accepted_cycle[key_index(other)] - model.accepted_cycle[key_index(key)], gap));
          model.expect_core_for[key_index(key)] = -1;
          model.expect_core_for[key_index(other)] = -1;
          release_holds();
          wait_idle();
          write_register(lane, ADDR_CORE + 12'(lane_core(lane, 16)),
                         {21'd0, cfg_domain[lane_core(lane, 16)], 2'd0, 6'(cfg_queue[lane_core(lane, 16)])});
        end
      write_enables(0, '1);
      wait_config();
      finish_run();
    endtask

    // disable a loaded core with every migration slot taken
    task automatic run_disable();
      logic [63:0] flows [2][6];
      logic [63:0] late [2][2];
      logic [63:0] crowded [2][2][3];
      int parked [2][3] = '{'{40, 4, 2}, '{2, 12, 5}};
      int total;
      int waited;
      int round;
      int lane;
      int flow;
      int repeat_index;
      longint disabled_before;
      logic [63:0] release_key;
      longint full_before;
      longint full_cycle;
      int release_first = 0;
      set_delays(4, 16, 8, 40);
      start(63, both_lanes(32'h2), 24'h04_10_11, 2047);

      // C4: place five flows a lane on core 1 and hold their completions
      $display("[cycle %0d] C4: five flows a lane placed on core 1, completions held", cycle);
      for (lane = 0; lane < 2; lane++)
        model.hold_done_core[lane_core(lane, 1)] = 1'b1;
      for (flow = 0; flow < 5; flow++)
        for (lane = 0; lane < 2; lane++) begin
          flows[lane][flow] = fresh_key(lane, flow % 2);
          model.expect_core_for[key_index(flows[lane][flow])] = lane_core(lane, 1);
          send_work(lane, flows[lane][flow]);
        end
      wait_placed();

      // park flow 0 first, take the other slots with flows 1 to 3, and leave flow 4 waiting
      $display("[cycle %0d] C4: core 1 disabled, flow 0 parked first, flow 4 finds no free slot", cycle);
      write_enables(0, both_lanes(32'h1));
      wait_config();
      for (flow = 0; flow < 5; flow++) begin
        for (lane = 0; lane < 2; lane++) begin
          model.expect_core_for[key_index(flows[lane][flow])] = lane_core(lane, 0);
          send_work(lane, flows[lane][flow]);
        end
        clocks(30);
      end
      clocks(100);
      if (model.pending_total != 10)
        model.fail($sformatf("%0d of 10 descriptors left while core 1 held their flows", 10 - model.pending_total));

      // complete flow 0 alone, so that its parked descriptor must pass the waiting flow 4
      for (lane = 0; lane < 2; lane++)
        model.direct_completion(lane_core(lane, 1), int'(key_index(flows[lane][0])), 1);
      clocks(200);
      for (lane = 0; lane < 2; lane++)
        if (model.pending[key_index(flows[lane][0])].size() != 0)
          model.fail($sformatf("parked descriptor of index %h never left while a later flow waited",
                               key_index(flows[lane][0])));
      if (model.pending_total != 8)
        model.fail($sformatf("%0d descriptors left with flows 1 to 4 still on core 1", 10 - model.pending_total));

      // release the other completions, and flow 4 must follow
      $display("[cycle %0d] C4: flow 0 left, completions of flows 1 to 4 released", cycle);
      for (lane = 0; lane < 2; lane++)
        model.hold_done_core[lane_core(lane, 1)] = 1'b0;
      wait_placed();
      for (flow = 0; flow < 5; flow++)
        for (lane = 0; lane < 2; lane++)
          model.expect_core_for[key_index(flows[lane][flow])] = -1;
      wait_idle();

      // C5: place twelve flows on core 3
      $display("[cycle %0d] C5: twelve flows placed on core 3, completions held", cycle);
      write_enables(0, both_lanes(32'h8));
      wait_config();
      for (lane = 0; lane < 2; lane++)
        model.hold_done_core[lane_core(lane, 3)] = 1'b1;
      for (flow = 0; flow < 6; flow++)
        for (lane = 0; lane < 2; lane++) begin
          flows[lane][flow] = fresh_key(lane, flow % 2);
          model.expect_core_for[key_index(flows[lane][flow])] = lane_core(lane, 3);
          for (repeat_index = 0; repeat_index < 3; repeat_index++)
            send_work((lane + repeat_index) % 2, flows[lane][flow]);
        end
      wait_placed();

      // fill four slots a lane with migrations to core 4
      $display("[cycle %0d] C5: core 3 disabled, core 4 enabled", cycle);
      write_enables(0, both_lanes(32'h10));
      wait_config();
      for (flow = 0; flow < 6; flow++)
        for (lane = 0; lane < 2; lane++) begin
          model.expect_core_for[key_index(flows[lane][flow])] = lane_core(lane, flow < 4 ? 4 : 5);
          for (repeat_index = 0; repeat_index < (flow < 4 ? 3 : 2); repeat_index++)
            send_work((lane + repeat_index) % 2, flows[lane][flow]);
        end
      for (flow = 0; flow < 2; flow++)
        for (lane = 0; lane < 2; lane++) begin
          late[lane][flow] = fresh_key(lane, flow);
          model.expect_core_for[key_index(late[lane][flow])] = lane_core(lane, 5);
          send_work(lane, late[lane][flow]);
        end
      clocks(300);
      if (model.pending_total != 36)
        model.fail($sformatf("%0d of 36 descriptors left while every slot waited on core 3",
                             36 - model.pending_total));

      // disable the target before the parked descriptors are released
      $display("[cycle %0d] C5: core 4 disabled, core 5 enabled, completions of core 3 released", cycle);
      write_enables(1, both_lanes(32'h20));
      wait_config();
      disabled_before = model.moves_disabled_target;
      for (lane = 0; lane < 2; lane++)
        model.hold_done_core[lane_core(lane, 3)] = 1'b0;
      wait_placed(4000);
      if (model.moves_disabled_target - disabled_before < 8)
        model.fail($sformatf("%0d of 8 migrations reached their disabled target",
                             model.moves_disabled_target - disabled_before));

      // park three flows a lane at once, with 2 to 40 descriptors each, so that three slots fill
      for (round = 0; round < 2; round++) begin
        $display("[cycle %0d] %0d, %0d and %0d descriptors of three flows parked a lane, target core 7", cycle,
                 parked[round][0], parked[round][1], parked[round][2]);
        write_enables(0, both_lanes(32'h40));
        wait_config();
        wait_idle();
        for (lane = 0; lane < 2; lane++) begin
          model.hold_done_core[lane_core(lane, 6)] = 1'b1;
          for (flow = 0; flow < 3; flow++) begin
            crowded[round][lane][flow] = fresh_key(lane, flow % 2);
            model.expect_core_for[key_index(crowded[round][lane][flow])] = lane_core(lane, 6);
            send_work(lane, crowded[round][lane][flow]);
          end
        end
        wait_placed();
        write_enables(1, both_lanes(32'h80));
        wait_config();
        total = 0;
        for (flow = 0; flow < 3; flow++)
          for (lane = 0; lane < 2; lane++) begin
            model.expect_core_for[key_index(crowded[round][lane][flow])] = lane_core(lane, 7);
            repeat (parked[round][flow])
              send_work($urandom_range(1, 0), crowded[round][lane][flow]);
            total += parked[round][flow];
          end
        waited = 0;
        while (!(stim.queues_empty() && !ing_valid[0] && !ing_valid[1]) && waited < 4000) begin
          clocks(1);
          waited++;
        end
        clocks(100);
        $display("[cycle %0d] %0d descriptors taken in %0d cycles", cycle, total, waited);
        if (model.pending_total != total)
          model.fail($sformatf("%0d of %0d parked descriptors left before their flows completed",
                               total - model.pending_total, total));
        for (lane = 0; lane < 2; lane++)
          model.hold_done_core[lane_core(lane, 6)] = 1'b0;
        wait_placed();
      end

      // move every flow again, and each must start a migration of its own
      $display("[cycle %0d] core 7 disabled, every crowded flow moves to core 8", cycle);
      write_enables(0, both_lanes(32'h100));
      wait_config();
      for (round = 0; round < 2; round++)
        for (flow = 0; flow < 3; flow++)
          for (lane = 0; lane < 2; lane++) begin
            model.expect_core_for[key_index(crowded[round][lane][flow])] = lane_core(lane, 8);
            send_work(lane, crowded[round][lane][flow]);
          end
      wait_placed(2000);
      for (round = 0; round < 2; round++)
        for (flow = 0; flow < 3; flow++)
          for (lane = 0; lane < 2; lane++)
            model.expect_core_for[key_index(crowded[round][lane][flow])] = -1;
      write_enables(0, both_lanes(32'h20));
      wait_config();

      // move the flows left on disabled core 4
      $display("[cycle %0d] flows on disabled core 4 move to core 5", cycle);
      for (flow = 0; flow < 4; flow++)
        for (lane = 0; lane < 2; lane++) begin
          model.expect_core_for[key_index(flows[lane][flow])] = lane_core(lane, 5);
          send_work(1 - lane, flows[lane][flow]);
        end
      wait_placed();

      // R1: a release behind a full ingress stream (pipeline model, release_wait)
      // Flow A holds work on core 1 of lane 0 and parks three descriptors for core 2. Both streams
      // then offer lane 0 a new descriptor in every cycle, so that L0 has work for every issue slot,
      // and A's work completes. The releases take F only in cycles without a new descriptor, so L0
      // must leave them a gap; without one they would wait for as long as the stream runs.
      $display("[cycle %0d] R1: three parked descriptors released behind a full ingress stream", cycle);
      write_enables(0, both_lanes(32'h2));
      wait_config();
      wait_idle();
      model.hold_done_core[lane_core(0, 1)] = 1'b1;
      release_key = fresh_key(0, 0);
      model.expect_core_for[key_index(release_key)] = lane_core(0, 1);
      send_work(0, release_key);
      wait_placed();
      write_enables(0, both_lanes(32'h4));
      wait_config();
      model.expect_core_for[key_index(release_key)] = lane_core(0, 2);
      repeat (3)
        send_work(1, release_key);
      clocks(100);
      if (model.pending[key_index(release_key)].size() != 3)
        model.fail($sformatf("R1: %0d of 3 descriptors parked", model.pending[key_index(release_key)].size()));
      stim.pool.delete();
      repeat (256)
        stim.pool.push_back(fresh_key(0, $urandom_range(1, 0)));
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      clocks(300);
      full_before = model.placements_lane[0];
      full_cycle = cycle;
      model.direct_completion(lane_core(0, 1), int'(key_index(release_key)), 1);
      waited = 0;
      while (model.pending[key_index(release_key)].size() != 0 && waited < 400) begin
        clocks(1);
        waited++;
        if (model.pending[key_index(release_key)].size() == 2 && release_first == 0)
          release_first = waited;
      end
      $display("[cycle %0d] R1: first parked descriptor left %0d cycles after the completion", cycle, release_first);
      if (release_first == 0 || release_first > RELEASE_FIRST_LIMIT)
        model.fail($sformatf("R1: first parked descriptor left %0d cycles after its flow completed, limit %0d",
                             release_first, RELEASE_FIRST_LIMIT));
      $display("[cycle %0d] R1: parked descriptors left %0d cycles after the completion, %0.2f placements a cycle on dsp0",
               cycle, waited, real'(model.placements_lane[0] - full_before) / real'(cycle - full_cycle));
      if (waited > RELEASE_LIMIT)
        model.fail($sformatf("R1: parked descriptors still waiting %0d cycles after their flow completed, limit %0d",
                             waited, RELEASE_LIMIT));
      if (real'(model.placements_lane[0] - full_before) < 0.8 * real'(cycle - full_cycle))
        model.fail("testbench: R1: the ingress stream did not keep lane 0 full");
      stim.traffic[0] = 0;
      stim.traffic[1] = 0;
      model.hold_done_core[lane_core(0, 1)] = 1'b0;
      model.expect_core_for[key_index(release_key)] = -1;
      wait_placed();
      write_enables(0, '1);
      wait_config();
      finish_run();
    endtask

    // send configuration packets against loaded lanes
    task automatic run_config();
      int waited;
      int round;
      longint flooded;
      logic [11:0] unlisted [6] = '{12'h006, 12'h0ff, 12'h140, 12'hfff, 12'h802, 12'h904};
      int stalled_counts [11] = '{4, 12, 16, 17, 18, 19, 20, 21, 22, 24, 37};
      int spacings [3] = '{0, 2, 4};
      int measured;
      int lead;
      set_delays(4, 24, 8, 48);
      start(32, '1, 24'h08_20_22, 64);
      stim.fill_pool(512);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      stim.traffic_rate[0] = 90;
      stim.traffic_rate[1] = 90;
      dsp_mode[0] = 1;
      dsp_mode[1] = 1;
      dsp_rate[0] = 85;
      dsp_rate[1] = 85;
      clocks(300);

      // write, write and read one register on each stream
      $display("[cycle %0d] write, write and read under load", cycle);
      for (round = 0; round < 24; round++) begin
        write_register(0, ADDR_HYSTERESIS, $urandom_range(2046, 0));
        write_register(0, ADDR_HYSTERESIS, {$urandom_range(2097151, 0), 11'($urandom)});
        read_register(0, ADDR_HYSTERESIS);
        write_register(1, ADDR_WEIGHTS, $urandom);
        write_register(1, ADDR_WEIGHTS, $urandom);
        read_register(1, ADDR_WEIGHTS);
        if (round % 3 == 0) begin
          write_register(1, ADDR_ENABLE_HIGH, $urandom | 32'h1);
          read_register(1, ADDR_ENABLE_HIGH);
        end
        read_register(0, ADDR_CORE + 12'($urandom_range(63, 0)));
        read_register(round % 2, ADDR_CONTROL);
        clocks($urandom_range(40, 5));
      end
      write_register(1, ADDR_ENABLE_HIGH, 32'hffff_ffff);
      write_register(0, ADDR_HYSTERESIS, 32'd64);
      wait_config();

      // measure the configuration rate under load (interface, Configuration)
      // Each case offers reads and core writes back to back on the measured streams while both lanes
      // take work, with both dispatch streams ready in every cycle. Core writes go to cores 31 and 63,
      // which are disabled and idle, so that their credits stay true.
      write_register(0, ADDR_ENABLE_LOW, 32'h7fff_ffff);
      write_register(1, ADDR_ENABLE_HIGH, 32'h7fff_ffff);
      wait_config();
      clocks(50);
      waited = 0;
      while ((model.occupancy[31] != 0 || model.occupancy[63] != 0) && waited < 2000) begin
        clocks(1);
        waited++;
      end
      if (waited >= 2000)
        model.fail("testbench: cores 31 and 63 never became idle");
      for (round = 0; round < 3; round++) begin
        $display("[cycle %0d] reads and core writes back to back on %0s, work on %0s", cycle,
                 round == 2 ? "both streams" : (round == 0 ? "ing0" : "ing1"),
                 round == 2 ? "both streams behind them" : (round == 0 ? "ing1" : "ing0"));
        dsp_mode[0] = 0;
        dsp_mode[1] = 0;
        stim.traffic[0] = round == 0 ? 0 : 1;
        stim.traffic[1] = round == 1 ? 0 : 1;
        stim.traffic_rate[0] = 100;
        stim.traffic_rate[1] = 100;
        clocks(200);
        wait_config();

        // Stop the work on both streams until each lane holds at most six descriptors, the depth of
        // its queue, because a packet that waits behind two work descriptors for lane room is
        // outside the gap limit. The work resumes behind the packets.
        if (round == 2) begin
          stim.traffic[0] = 0;
          stim.traffic[1] = 0;
          waited = 0;
          while ((model.pending_lane[0] > 6 || model.pending_lane[1] > 6) && waited < 2000) begin
            clocks(1);
            waited++;
          end
          if (waited >= 2000)
            model.fail("testbench: lanes never drained to their queues");
        end
        rate_open();
        for (int packet = 0; packet < 48; packet++) begin
          if (round != 1) begin
            if (packet % 3 == 1)
              write_register(0, ADDR_CORE + 12'd31, {21'd0, cfg_domain[31], 2'd0, 6'(cfg_queue[31])});
            else
              read_register(0, round == 2 ? ADDR_WEIGHTS : ADDR_HYSTERESIS);
          end
          if (round != 0) begin
            if (packet % 3 == (round == 2 ? 2 : 1))
              write_register(1, ADDR_CORE + 12'd63, {21'd0, cfg_domain[63], 2'd0, 6'(cfg_queue[63])});
            else
              read_register(1, ADDR_ENABLE_LOW);
          end
        end
        stim.traffic[0] = round == 0 ? 0 : 1;
        stim.traffic[1] = round == 1 ? 0 : 1;
        rate_close($sformatf("rate round %0d", round), round == 2 ? 96 : 48, 1000);
      end

      // drive core writes back to back on one stream against core writes on the other
      // After each core write the unit takes nothing for three cycles, so with core writes waiting on
      // both streams it serves each stream once in 8 cycles. Work for the measured stream's lane
      // between the other stream's writes keeps placements waiting on its dispatch stream, so
      // responses alternate with them. The other stream starts lead cycles late. Its gaps are not
      // judged when it carries work, because a packet there can wait behind two work descriptors
      // for a full lane queue, a wait that the gap limit leaves out.
      stim.traffic[0] = 0;
      stim.traffic[1] = 0;
      for (round = 0; round < 12; round++) begin
        measured = round % 2;
        lead = round / 2 % 2 == 0 ? 0 : 3;
        $display("[cycle %0d] core writes on ing%0d, on ing%0d from %0d cycles later, %0d lane %0d descriptors after each",
                 cycle, measured, 1 - measured, lead, spacings[round / 4], measured);
        wait_placed();
        wait_config();
        clocks(20);
        rate_open();
        cfg_gap_judged[1 - measured] = spacings[round / 4] == 0;
        for (int packet = 0; packet < 32; packet++)
          write_register(measured, ADDR_CORE + 12'(measured == 0 ? 31 : 63),
                         {21'd0, cfg_domain[measured == 0 ? 31 : 63], 2'd0, 6'(cfg_queue[measured == 0 ? 31 : 63])});
        clocks(lead);
        for (int packet = 0; packet < 32; packet++) begin
          write_register(1 - measured, ADDR_CORE + 12'(measured == 0 ? 63 : 31),
                         {21'd0, cfg_domain[measured == 0 ? 63 : 31], 2'd0, 6'(cfg_queue[measured == 0 ? 63 : 31])});
          repeat (spacings[round / 4])
            send_work(1 - measured, stim.key_in_lane(measured));
        end
        rate_close($sformatf("core write round %0d", round), 64, 2000);
      end

      // read back to back on one stream while its lane's placements wait on the same dispatch stream
      // Work for the lane comes on the other stream and alternates banks, so that the lane places at
      // its full rate. The take gap is then held to the design's own figure, which is stricter than
      // the interface's bound and depends on the depth of the unit's response queue.
      for (measured = 0; measured < 2; measured++) begin
        $display("[cycle %0d] reads back to back on ing%0d, lane %0d placements waiting on dsp%0d", cycle,
                 measured, measured, measured);
        wait_placed();
        wait_config();
        clocks(20);
        intake_takes[measured].delete();
        intake_placements[measured].delete();
        intake_log = 1'b1;
        rate_open();
        waited = 0;
        while ((waited <= 30 || stim.ing_queue[measured].size() != 0 || ing_valid[measured]) && waited < 2000) begin
          if (waited == 30)
            repeat (INTAKE_READS)
              read_register(measured, measured == 0 ? ADDR_HYSTERESIS : ADDR_ENABLE_LOW);
          if (stim.ing_queue[1 - measured].size() < 2)
            send_work(1 - measured, fresh_key(measured, waited % 2));
          clocks(1);
          waited++;
        end
        intake_log = 1'b0;
        rate_close($sformatf("reads behind lane %0d placements", measured), INTAKE_READS, 1000);
        check_intake(measured);
      end
      $display("FIGURE config_read_gap_behind_placements %0d", intake_gap_worst);
      write_register(0, ADDR_ENABLE_LOW, 32'hffff_ffff);
      write_register(1, ADDR_ENABLE_HIGH, 32'hffff_ffff);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      stim.traffic_rate[0] = 90;
      stim.traffic_rate[1] = 90;
      dsp_mode[0] = 1;
      dsp_mode[1] = 1;
      wait_config();

      // fill the response queues while dispatch is stopped
      $display("[cycle %0d] response queues filled behind stopped dispatch streams", cycle);
      dsp_mode[0] = 3;
      dsp_mode[1] = 3;
      for (round = 0; round < 20; round++) begin
        read_register(0, ADDR_CORE + 12'(round));
        read_register(1, round % 2 == 0 ? ADDR_WEIGHTS : ADDR_ENABLE_LOW);
      end
      clocks(300);
      dsp_mode[0] = 1;
      dsp_mode[1] = 1;
      dsp_rate[0] = 30;
      dsp_rate[1] = 30;
      wait_config();

      // toggle dispatch ready while placements and responses both wait
      $display("[cycle %0d] placements and responses against a toggling dispatch ready", cycle);
      for (round = 0; round < 40; round++) begin
        read_register(round % 2, ADDR_HYSTERESIS);
        read_register(1 - round % 2, ADDR_CONTROL);
        clocks($urandom_range(12, 2));
      end
      wait_config();

      // flood one dispatch stream with responses while the other ingress stream feeds its lane
      // Order between the two kinds is free, but placements must still get through.
      dsp_mode[0] = 0;
      dsp_mode[1] = 0;
      for (round = 0; round < 2; round++) begin
        $display("[cycle %0d] lane %0d placements during a flood of responses on dsp%0d", cycle, round, round);
        wait_config();
        clocks(50);
        flooded = model.placements_lane[round];
        repeat (160) begin
          read_register(round, round == 0 ? ADDR_WEIGHTS : ADDR_HYSTERESIS);
          send_work(1 - round, stim.key_in_lane(round));
        end
        while (stim.ing_queue[round].size() > 20)
          clocks(1);
        flooded = model.placements_lane[round] - flooded;
        $display("[cycle %0d] dsp%0d: %0d placements during the flood", cycle, round, flooded);
        if (flooded < 40)
          model.fail($sformatf("dsp%0d: %0d placements during 140 responses", round, flooded));
      end
      wait_config();
      dsp_mode[0] = 1;
      dsp_mode[1] = 1;
      dsp_rate[0] = 85;
      dsp_rate[1] = 85;

      // try the edges of the register map
      $display("[cycle %0d] unlisted addresses, read-only bits and the reserved opcode", cycle);
      write_register(0, ADDR_CONTROL, 32'hffff_fff9);
      write_register(0, ADDR_DROPPED, 32'h0000_1234, 1'b1);
      read_register(0, ADDR_DROPPED, 1'b1);
      foreach (unlisted[i]) begin
        read_register(i % 2, unlisted[i]);
        write_register(i % 2, unlisted[i], $urandom);
      end
      send(0, config_word(OP_RESERVED, ADDR_HYSTERESIS, 32'h7ff, stim.noise()));
      send(1, config_word(OP_RESERVED, ADDR_ENABLE_LOW, 32'h0, stim.noise()));
      read_register(0, ADDR_HYSTERESIS);
      read_register(1, ADDR_ENABLE_LOW);
      read_register(1, ADDR_WEIGHTS);
      read_register(0, ADDR_CONTROL);
      wait_config();

      // stall both lanes on core 0 while ing1 carries only configuration
      $display("[cycle %0d] responses while both lanes wait for credits", cycle);
      stim.traffic[1] = 0;
      dsp_mode[0] = 0;
      dsp_mode[1] = 0;
      while (ing_valid[1])
        clocks(1);
      model.hold_credit_core[0] = 1'b1;
      write_register(0, ADDR_ENABLE_LOW, 32'h1);
      write_register(0, ADDR_ENABLE_HIGH, 32'h0);
      wait_config();
      waited = 0;
      while (cycle - model.last_placement_cycle < 100 && waited < 4000) begin
        clocks(1);
        waited++;
      end
      clocks(50);
      read_register(1, ADDR_CONTROL);
      waited = 0;
      while ((stim.ing_queue[1].size() != 0 || ing_valid[1] || model.responses[1].size() != 0) && waited < 300) begin
        clocks(1);
        waited++;
      end
      if (waited >= 300)
        model.fail("read on ing1 not answered while the lanes waited");
      else
        $display("[cycle %0d] read answered after %0d cycles with %0d descriptors waiting", cycle, waited,
                 model.pending_total);
      write_register(1, ADDR_ENABLE_LOW, 32'hffff_ffff);
      write_register(1, ADDR_ENABLE_HIGH, 32'hffff_ffff);
      release_holds();
      wait_config();
      stim.traffic[0] = 0;
      wait_idle();

      // read behind lane 0 work with every core of lane 0 disabled
      // Run this only at 32 leaves, because above that lane 0 also searches cores 32 to 63, which
      // stay enabled, so its work leaves.
      if (TREE_LEAVES == CORES / 2) begin
        $display("[cycle %0d] read of CONTROL behind 16 lane 0 descriptors, cores 0 to 31 disabled", cycle);
        write_register(0, ADDR_ENABLE_LOW, 32'h0);
        wait_config();
        rate_open();
        repeat (16)
          send_work(0, fresh_key(0, $urandom_range(1, 0)));
        read_register(0, ADDR_CONTROL);
        rate_close("read behind a lane without enabled cores", 1, 300);
        write_register(1, ADDR_ENABLE_LOW, 32'hffff_ffff);
        wait_config();
        wait_placed();
      end else begin
        $display("[cycle %0d] read behind a lane without enabled cores skipped at %0d leaves", cycle, TREE_LEAVES);
      end

      // reads behind lane 1 work while dsp1 is stopped
      foreach (stalled_counts[i]) begin
        $display("[cycle %0d] three reads behind %0d lane 1 descriptors on ing0, dsp1 stopped", cycle,
                 stalled_counts[i]);
        dsp_mode[1] = 3;
        rate_open();
        repeat (stalled_counts[i])
          send_work(0, fresh_key(1, $urandom_range(1, 0)));
        repeat (3)
          read_register(0, ADDR_CONTROL);
        // A long burst fills lane 1, and the stream may then hold the reads behind it untaken.
        rate_close($sformatf("reads behind %0d descriptors of a stopped lane", stalled_counts[i]),
                   stalled_counts[i] <= 12 ? 3 : -1, 300);
        dsp_mode[1] = 0;
        wait_config();
        wait_placed();
      end

      // re-enable the cores of lane 0 through ing1 while ing0 is stalled on lane 0 work
      // This also needs a lane without enabled cores, so it runs only at 32 leaves.
      if (TREE_LEAVES == CORES / 2) begin
        $display("[cycle %0d] ing0 stalled on lane 0 work with cores 0 to 31 disabled, enable written on ing1", cycle);
        write_register(0, ADDR_ENABLE_LOW, 32'h0);
        wait_config();
        fill_until_stalled(fresh_key(0, 0), 1'b1, 1'b0);
        rate_open();
        read_register(1, ADDR_CONTROL);
        write_register(1, ADDR_ENABLE_LOW, 32'hffff_ffff);
        read_register(1, ADDR_ENABLE_LOW);
        rate_close("enable on ing1 against a stalled ing0", 3, 300);
        wait_placed(2000);
      end else begin
        $display("[cycle %0d] enable on ing1 against a stalled ing0 skipped at %0d leaves", cycle, TREE_LEAVES);
      end
      $display("FIGURE config_take_gap_max %0d", cfg_gap_worst);
      $display("FIGURE config_response_max %0d", cfg_latency_worst);

      // write core registers at idle with read-only fields set
      wait_idle();
      $display("[cycle %0d] core register at idle", cycle);
      write_register(0, ADDR_CORE + 12'd5, 32'hff_ff_fe_14, 1'b1);
      read_register(0, ADDR_CORE + 12'd5, 1'b1);
      write_register(1, ADDR_CORE + 12'd40, 32'h00_00_02_3f, 1'b1);
      read_register(1, ADDR_CORE + 12'd40, 1'b1);
      read_register(1, ADDR_DROPPED, 1'b1);
      wait_config();
      stim.fill_pool(64);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      clocks(400);
      finish_run();
    endtask

    // send keys with one index and different tags
    task automatic run_alias();
      logic [12:0] index;
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] buffered [12];
      int lane;
      int gap;
      set_delays(4, 24, 8, 48);
      start(63, '1, 24'h04_10_11, 2047);
      stim.fill_alias_pool(48, 3);

      // keep every alias on the core of its entry
      $display("[cycle %0d] aliases with the hysteresis at its maximum", cycle);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      dsp_mode[0] = 1;
      dsp_mode[1] = 1;
      dsp_rate[0] = 90;
      dsp_rate[1] = 90;
      clocks(2500);
      stim.traffic[0] = 0;
      stim.traffic[1] = 0;
      repeat (20) begin
        index = 13'($urandom);
        first = make_key(index, 26'($urandom), 25'($urandom));
        second = make_key(index, 26'($urandom), 25'($urandom));
        repeat (4) begin
          send_work(0, first);
          send_work(1, second);
        end
      end
      wait_placed();
      if (model.moves != 0)
        model.fail($sformatf("%0d moves with the hysteresis at its maximum", model.moves));

      // C3: send an alias ahead of a new flow whose second descriptor follows 1 to 10 cycles later
      $display("[cycle %0d] C3: alias 1 to 3 cycles ahead of a new flow, second descriptor 1 to 10 behind",
               cycle);
      dsp_mode[0] = 0;
      dsp_mode[1] = 0;
      for (lane = 0; lane < 2; lane++)
        for (gap = 1; gap <= 10; gap++)
          send_pair((lane + gap) % 2, fresh_key(lane, gap % 2), 1 + gap % 3, gap);
      dsp_mode[0] = 1;
      dsp_mode[1] = 1;

      // keep one bank reading while its write-backs wait, then read them back
      $display("[cycle %0d] twelve flows of one bank a lane from both streams, entries read from the write buffer",
               cycle);
      dsp_mode[0] = 0;
      dsp_mode[1] = 0;
      for (lane = 0; lane < 2; lane++) begin
        for (gap = 0; gap < 12; gap++) begin
          buffered[gap] = fresh_key(lane, 0);
          model.stay[key_index(buffered[gap])] = 1'b1;
        end
        repeat (12)
          for (gap = 0; gap < 12; gap++) begin
            send_work(0, buffered[gap]);
            send_work(1, buffered[(gap + 5) % 12]);
          end
        wait_placed();
        for (gap = 0; gap < 12; gap++)
          model.stay[key_index(buffered[gap])] = 1'b0;
      end
      dsp_mode[0] = 1;
      dsp_mode[1] = 1;

      // force migrations among aliases
      $display("[cycle %0d] aliases with migrations", cycle);
      write_register(0, ADDR_WEIGHTS, 32'h00_00_ff);
      write_register(0, ADDR_HYSTERESIS, 32'd0);
      wait_config();
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      clocks(2500);
      if (model.moves == 0)
        model.fail("no migrations among aliases");
      finish_run();
    endtask

    // stall both dispatch streams
    task automatic run_backpressure();
      int phase;
      set_delays(4, 24, 8, 48);
      start(32, '1, 24'h08_20_22, 64);
      stim.fill_pool(1024);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      cpl_rate = 70;
      for (phase = 0; phase < 4; phase++) begin
        case (phase)
          0: begin
            $display("[cycle %0d] random ready at 50%%", cycle);
            dsp_mode[0] = 1;
            dsp_mode[1] = 1;
            dsp_rate[0] = 50;
            dsp_rate[1] = 50;
          end
          1: begin
            $display("[cycle %0d] long stalls on both streams", cycle);
            dsp_mode[0] = 2;
            dsp_mode[1] = 2;
          end
          2: begin
            $display("[cycle %0d] dsp0 stopped", cycle);
            dsp_mode[0] = 3;
            dsp_mode[1] = 0;
          end
          default: begin
            $display("[cycle %0d] dsp1 stopped", cycle);
            dsp_mode[0] = 0;
            dsp_mode[1] = 3;
          end
        endcase
        repeat (phase < 2 ? 25 : 6) begin
          read_register($urandom_range(1, 0), ADDR_HYSTERESIS);
          clocks(100);
        end
      end
      finish_run();
    endtask

    // drive counters and queues to their limits
    task automatic run_limits();
      logic [63:0] key;
      logic [63:0] other;
      int index;
      int remaining;
      longint earlier [2];
      longint total;
      int enables;
      logic [63:0] banked [2];
      int bank;
      int lane;
      logic [63:0] stayers [2][2];
      int stay_index [2][2];
      int stay_core [2];
      longint placed_before [2];
      longint placed_cycle [2][$];
      int waited;
      set_delays(1, 3, 2, 8);
      start(1, both_lanes(32'h1), 24'h04_10_11, 64);
      stim.fill_pool(64);

      // share queues of one entry between the lanes
      for (enables = 0; enables < 2; enables++) begin
        $display("[cycle %0d] %0d cores a lane with a queue of one entry, both lanes loaded", cycle,
                 enables == 0 ? 1 : 3);
        if (enables == 1) begin
          write_enables(0, both_lanes(32'h7));
          wait_config();
        end
        earlier[0] = model.placements_lane[0];
        earlier[1] = model.placements_lane[1];
        stim.traffic[0] = 1;
        stim.traffic[1] = 1;
        clocks(2500);
        stim.traffic[0] = 0;
        stim.traffic[1] = 0;
        total = model.placements_lane[0] + model.placements_lane[1] - earlier[0] - earlier[1];
        $display("[cycle %0d] dsp0 %0d, dsp1 %0d placements", cycle, model.placements_lane[0] - earlier[0],
                 model.placements_lane[1] - earlier[1]);
        if (model.placements_lane[0] - earlier[0] < total / 4 || model.placements_lane[1] - earlier[1] < total / 4)
          model.fail("one lane starved on queues of one entry");
        wait_placed();
      end
      wait_idle();

      // keep flows on their last core with one credit left, and on its last two credits back to back
      // The second core of each pair has 40 entries. It outscores the last core, so that the tree
      // does not pass the last core on as a survivor, but stays within the hysteresis, so that only a
      // wrong credit check on the last core can move a flow.
      if (TREE_LEAVES == CORES / 2) begin
        $display("[cycle %0d] flows stay on cores 24 and 56 with one credit left", cycle);
        for (lane = 0; lane < 2; lane++) begin
          stay_core[lane] = lane_core(lane, 24);
          write_register(lane, ADDR_CORE + 12'(stay_core[lane]), {21'd0, cfg_domain[stay_core[lane]], 2'd0, 6'd1});
          write_register(lane, ADDR_CORE + 12'(stay_core[lane] + 1),
                         {21'd0, cfg_domain[stay_core[lane] + 1], 2'd0, 6'd40});
        end

        // place two flows of each lane alone on the last core, one after the other, and complete them
        for (int flow = 0; flow < 2; flow++) begin
          write_enables(0, both_lanes(32'h1 << 24));
          wait_config();
          for (lane = 0; lane < 2; lane++) begin
            stayers[flow][lane] = fresh_key(lane, flow);
            stay_index[flow][lane] = int'(key_index(stayers[flow][lane]));
            model.expect_core_for[stay_index[flow][lane]] = stay_core[lane];
            send_work(lane, stayers[flow][lane]);
          end
          wait_placed();
          wait_idle();
          write_enables(1, both_lanes(32'h3 << 24));
          wait_config();
        end

        // send the first flow again on the last credit of its core
        for (lane = 0; lane < 2; lane++) begin
          if (model.credit_shadow[stay_core[lane]] != 1 || model.outstanding[stay_index[0][lane]] != 0 ||
              model.predict(lane, stay_index[0][lane], 1, RULES_ALL) != stay_core[lane] ||
              model.predict(lane, stay_index[0][lane], 2, RULES_ALL) == stay_core[lane] ||
              model.core_score(stay_core[lane] + 1, stay_index[0][lane], RULES_ALL) <=
              model.core_score(stay_core[lane], stay_index[0][lane], RULES_ALL))
            model.fail($sformatf("testbench: core %0d is not left with one credit that decides the flow",
                                 stay_core[lane]));
          send_work(lane, stayers[0][lane]);
        end
        wait_placed();
        wait_idle();

        // send both flows back to back on the last two credits
        // The lane spaces two descriptors of one flow by three cycles, so a second flow stands in
        // for the flow's own previous descriptor as the winner of the cycle before.
        $display("[cycle %0d] two flows back to back on the last two credits of cores 24 and 56", cycle);
        for (lane = 0; lane < 2; lane++)
          write_register(lane, ADDR_CORE + 12'(stay_core[lane]), {21'd0, cfg_domain[stay_core[lane]], 2'd0, 6'd2});
        wait_config();
        clocks(10);
        for (lane = 0; lane < 2; lane++) begin
          placed_before[lane] = model.placements_lane[lane];
          placed_cycle[lane].delete();
          send_work(lane, stayers[1][lane]);
          send_work(lane, stayers[0][lane]);
        end
        waited = 0;
        while ((placed_cycle[0].size() < 2 || placed_cycle[1].size() < 2) && waited < 400) begin
          clocks(1);
          waited++;
          for (lane = 0; lane < 2; lane++)
            if (model.placements_lane[lane] != placed_before[lane]) begin
              placed_cycle[lane].push_back(model.dispatch_last[lane]);
              placed_before[lane] = model.placements_lane[lane];
            end
        end
        wait_placed();

        // Fail the case unless both pairs left in consecutive cycles, because only then did the
        // second decision see the first one's winner from the cycle before.
        for (lane = 0; lane < 2; lane++) begin
          if (placed_cycle[lane].size() != 2 || placed_cycle[lane][1] - placed_cycle[lane][0] != 1)
            model.fail($sformatf("testbench: lane %0d flows not placed in consecutive cycles", lane));
          model.expect_core_for[stay_index[0][lane]] = -1;
          model.expect_core_for[stay_index[1][lane]] = -1;
        end
        wait_idle();
      end else begin
        $display("[cycle %0d] flows on the last credits of their core skipped at %0d leaves", cycle, TREE_LEAVES);
      end

      // return credits at 63 and completions at depth 0
      $display("[cycle %0d] credits at 63 and depth at 0 stay put", cycle);
      write_register(0, ADDR_CORE + 12'd10, 32'h0000_013f);
      wait_config();
      model.forge(1'b1, model.epoch, 10, 0, 15);
      model.forge(1'b0, model.epoch, 10, 13'h0abc, 15);
      clocks(60);
      read_register(0, ADDR_CORE + 12'd10, 1'b1);
      wait_config();

      // use every credit of core 11
      $display("[cycle %0d] credits at 0", cycle);
      write_register(0, ADDR_CORE + 12'd11, 32'h0000_0105);
      write_enables(0, 64'h800);
      wait_config();
      model.hold_credit_core[11] = 1'b1;
      model.hold_done_core[11] = 1'b1;
      key = stim.key_in_lane(0);
      repeat (5)
        send_work(1, key);
      wait_placed();
      clocks(60);
      read_register(0, ADDR_CORE + 12'd11, 1'b1);
      wait_config();
      send_work(0, key);
      clocks(200);
      if (model.pending_total != 1)
        model.fail("core 11 took a descriptor without a credit");
      model.hold_credit_core[11] = 1'b0;
      wait_placed();
      model.hold_done_core[11] = 1'b0;
      wait_idle();

      // hold 255 dispatches of one flow on core 12
      $display("[cycle %0d] 255 descriptors of one flow outstanding on core 12", cycle);
      write_register(0, ADDR_CORE + 12'd12, 32'h0000_013f);
      write_register(0, ADDR_CORE + 12'd13, 32'h0000_013f);
      write_register(1, ADDR_ENABLE_LOW, 32'h1000);
      wait_config();
      model.hold_done_core[12] = 1'b1;
      key = stim.key_in_lane(0);
      index = int'(key_index(key));
      model.expect_core_for[index] = 12;
      repeat (127) begin
        send_work(0, key);
        send_work(1, key);
      end
      send_work(0, key);

      // saturate the depth of core 12 with one more flow
      do
        other = fresh_key(0, 0);
      while (key_index(other) == key_index(key));
      model.expect_core_for[key_index(other)] = 12;
      send_work(1, other);
      wait_placed();
      clocks(60);
      read_register(0, ADDR_CORE + 12'd12, 1'b1);
      write_register(1, ADDR_ENABLE_LOW, 32'h2000);
      wait_config();
      model.expect_core_for[key_index(other)] = -1;

      // complete all but one, and the migration must still wait
      model.expect_core_for[index] = 13;
      send_work(0, key);
      clocks(300);
      if (model.pending_total != 1)
        model.fail("descriptor left core 12 with 255 dispatches outstanding");
      for (remaining = 254; remaining > 0; remaining -= remaining > 15 ? 15 : remaining)
        model.direct_completion(12, index, remaining > 15 ? 15 : remaining);
      clocks(200);
      if (model.pending_total != 1)
        model.fail("descriptor left core 12 with one dispatch outstanding");
      else
        $display("[cycle %0d] migration still parked with one dispatch outstanding", cycle);
      model.direct_completion(12, index, 1);
      wait_placed(300);
      model.hold_done_core[12] = 1'b0;
      wait_idle();
      read_register(0, ADDR_CORE + 12'd12, 1'b1);
      wait_config();
      model.expect_core_for[index] = -1;

      // hold 200 dispatches of one flow in each in-flight bank, one bank a lane at a time
      // Park one flow a lane in each pass, because a parked head hides the counts of the flows behind it.
      write_register(0, ADDR_CORE + 12'd14, 32'h0000_013f);
      write_register(0, ADDR_CORE + 12'd15, 32'h0000_013f);
      write_register(1, ADDR_CORE + 12'd46, 32'h0000_053f);
      write_register(1, ADDR_CORE + 12'd47, 32'h0000_053f);
      wait_config();
      model.hold_done_core[14] = 1'b1;
      model.hold_done_core[46] = 1'b1;
      for (bank = 0; bank < 4; bank++) begin
        $display("[cycle %0d] 200 descriptors outstanding in in-flight banks %0d and %0d", cycle, bank, bank + 4);
        write_enables(1, (64'h1 << 14) | (64'h1 << 46));
        wait_config();
        for (lane = 0; lane < 2; lane++) begin
          do
            banked[lane] = make_key({1'(lane), 2'(bank), 10'($urandom)}, 26'($urandom), 25'($urandom));
          while (model.accepted_cycle[key_index(banked[lane])] >= 0);
          model.expect_core_for[key_index(banked[lane])] = lane_core(lane, 14);
        end
        repeat (200) begin
          send_work(0, banked[0]);
          send_work(1, banked[1]);
        end
        wait_placed();

        // start both migrations, then complete all but one dispatch, one at a time so that every count is passed
        write_enables(1, (64'h1 << 15) | (64'h1 << 47));
        wait_config();
        for (lane = 0; lane < 2; lane++) begin
          model.expect_core_for[key_index(banked[lane])] = lane_core(lane, 15);
          send_work(lane, banked[lane]);
        end
        clocks(100);
        repeat (199)
          for (lane = 0; lane < 2; lane++)
            model.direct_completion(lane_core(lane, 14), int'(key_index(banked[lane])), 1);
        while (model.directed_words.size() != 0)
          clocks(1);
        clocks(100);
        if (model.pending_total != 2)
          model.fail($sformatf("%0d flows left their core with dispatches outstanding", 2 - model.pending_total));
        for (lane = 0; lane < 2; lane++)
          model.direct_completion(lane_core(lane, 14), int'(key_index(banked[lane])), 1);
        wait_placed(400);
        for (lane = 0; lane < 2; lane++)
          model.expect_core_for[key_index(banked[lane])] = -1;
      end
      model.hold_done_core[14] = 1'b0;
      model.hold_done_core[46] = 1'b0;
      wait_idle();

      // dispatch, complete and return credits on one core in the same cycles
      $display("[cycle %0d] dispatches, completions and credit returns together on cores 20 and 52", cycle);
      write_register(0, ADDR_CORE + 12'd20, 32'h0000_003f);
      write_register(1, ADDR_CORE + 12'd52, 32'h0000_003f);
      write_enables(0, (64'h1 << 20) | (64'h1 << 52));
      wait_config();
      set_delays(1, 2, 1, 2);
      stim.fill_pool(32);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      clocks(600);
      stim.traffic[0] = 0;
      stim.traffic[1] = 0;
      wait_placed();
      sweep_cores();

      // drop words until DROPPED stops
      $display("[cycle %0d] dropped words up to the limit of DROPPED", cycle);
      write_register(0, ADDR_CONTROL, 32'd0);
      wait_config();
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      while (model.dropped < DROPPED_MAX) begin
        if (model.directed_words.size() < 64)
          repeat (64)
            model.forge($urandom_range(1, 0), model.epoch, $urandom_range(63, 0), $urandom_range(8191, 0),
                        $urandom_range(15, 0));
        clocks(16);
      end
      stim.traffic[0] = 0;
      stim.traffic[1] = 0;
      model.directed_words.delete();
      model.directed_tags.delete();
      clocks(100);
      read_register(1, ADDR_DROPPED, 1'b1);
      write_register(0, ADDR_CONTROL, 32'd1);
      wait_config();
      finish_run();
    endtask

    // present a read and a work descriptor while the block is in reset
    task automatic present_during_reset();
      while (reset_edges < 4)
        clocks(1);
      stim.traffic[0] = 0;
      stim.traffic[1] = 0;
      read_register(0, ADDR_CONTROL);
      send_work(1, stim.random_key());
    endtask

    // write everything but accept
    task automatic configure_cores();
      int c;
      for (c = 0; c < core_count; c++)
        write_register(c < core_count / 2 ? 0 : 1, ADDR_CORE + 12'(c), {21'd0, cfg_domain[c], 2'd0, 6'(cfg_queue[c])});
      write_register(0, ADDR_WEIGHTS, {8'd0, cfg_weights});
      write_register(1, ADDR_HYSTERESIS, 32'(cfg_hysteresis));
      write_register(0, ADDR_ENABLE_LOW, cfg_enable[31:0]);
      write_register(1, ADDR_ENABLE_HIGH, cfg_enable[63:32]);
      wait_config();
    endtask

    // reset the block alone in mid-traffic
    task automatic run_reset();
      int c;
      set_delays(4, 24, 200, 500);
      start(32, '1, 24'h08_20_22, 64);
      stim.fill_pool(256);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      dsp_mode[0] = 1;
      dsp_mode[1] = 1;
      dsp_rate[0] = 80;
      dsp_rate[1] = 80;
      clocks(1500 + $urandom_range(300, 0));

      // reset with late completions outstanding
      $display("[cycle %0d] reset in mid-traffic, %0d descriptors waiting", cycle, model.pending_total);
      fork
        apply_reset(8);
        present_during_reset();
      join
      dsp_mode[0] = 0;
      dsp_mode[1] = 0;
      wait_ready();
      wait_config();
      clocks(60);
      read_register(0, ADDR_DROPPED, 1'b1);
      wait_config();
      $display("[cycle %0d] %0d old returns held, DROPPED %0d", cycle, model.stale_words.size(), model.dropped);

      // reset again, then send the returns from before both resets
      $display("[cycle %0d] second reset before any configuration", cycle);
      fork
        apply_reset(8);
        present_during_reset();
      join
      wait_ready();
      wait_config();
      configure_cores();
      $display("[cycle %0d] %0d returns of the old epoch sent before accept", cycle, model.stale_words.size());
      model.stale_release = 1'b1;
      while (model.stale_words.size() != 0 || cpl_valid[0] || cpl_valid[1])
        clocks(1);
      clocks(60);
      for (c = 0; c < 4; c++)
        read_register(c % 2, ADDR_CORE + 12'(c * 17), 1'b1);
      read_register(0, ADDR_DROPPED, 1'b1);
      write_register(1, ADDR_CONTROL, 32'd1);
      wait_config();

      // send returns of the other epoch after accept
      $display("[cycle %0d] returns of the other epoch after accept", cycle);
      repeat (10) begin
        model.forge(1'b1, !model.epoch, $urandom_range(63, 0), 0, $urandom_range(15, 1));
        model.forge(1'b0, !model.epoch, $urandom_range(63, 0), $urandom_range(8191, 0), $urandom_range(15, 1));
      end
      clocks(80);
      for (c = 0; c < 4; c++)
        read_register(c % 2, ADDR_CORE + 12'(c * 17), 1'b1);
      read_register(0, ADDR_DROPPED, 1'b1);
      wait_config();

      // reset a third time at a random point
      set_delays(4, 24, 8, 64);
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      clocks(1200 + $urandom_range(400, 0));
      $display("[cycle %0d] third reset at a random point", cycle);
      fork
        apply_reset(8);
        present_during_reset();
      join
      wait_ready();
      wait_config();
      configure_cores();
      model.stale_release = 1'b1;
      write_register(0, ADDR_CONTROL, 32'd1);
      wait_config();
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      clocks(1000);
      finish_run();
    endtask

    // reset in each cycle of a descriptor's way through the block
    task automatic run_reset_transfer();
      int offset;
      logic [63:0] key;
      longint placed_before;
      set_delays(2, 6, 4, 12);
      start(16, both_lanes(32'hff), 24'h08_20_22, 64);
      for (offset = 0; offset < 16; offset++) begin
        key = stim.key_in_lane(offset % 2);
        placed_before = model.placements;
        send_work(offset % 2, key);
        read_register(1 - offset % 2, ADDR_HYSTERESIS);
        model.forge(1'b0, model.epoch, offset, 13'h1fff, 1);
        clocks(offset);
        fork
          apply_reset(8);
          present_during_reset();
        join
        $display("[cycle %0d] reset %0d cycles after the descriptor was sent: %0s", cycle, offset,
                 model.placements != placed_before ? "placed before reset" : "lost in reset");
        wait_ready();
        wait_config();
        configure_cores();
        model.stale_release = 1'b1;
        write_register(0, ADDR_CONTROL, 32'd1);
        wait_config();
        send_work(offset % 2, key);
        send_work(1 - offset % 2, stim.key_in_lane(1 - offset % 2));
        wait_placed(200);
        if (model.latency_last > 14)
          model.fail($sformatf("%0d cycles to place after reset", model.latency_last));
      end
      finish_run();
    endtask

    // wait until the flow's descriptor taken from cycle since on, and every one before it, has left
    // The limit counts from the call.
    task automatic wait_flow(logic [63:0] key, longint since, int limit, string name);
      int index;
      int waited;
      index = int'(key_index(key));
      waited = 0;
      while ((model.accepted_cycle[index] < since || model.pending[index].size() != 0) && waited < limit) begin
        clocks(1);
        waited++;
      end
      if (waited >= limit)
        model.fail($sformatf("%s: index %h still waiting after %0d cycles, limit %0d", name, index, waited, limit));
      else
        $display("[cycle %0d] %s: index %h left on core %0d after %0d cycles", cycle, name, index,
                 model.last_core[index], waited);
    endtask

    // tell the cores that a lane searches and those that both lanes search
    function logic [63:0] window(int lane);
      logic [63:0] low;
      low = TREE_LEAVES >= CORES ? '1 : (64'h1 << TREE_LEAVES) - 64'h1;
      return lane == 0 ? low : low << (CORES - TREE_LEAVES);
    endfunction

    function bit shared(int core);
      return core >= CORES - TREE_LEAVES && core < TREE_LEAVES;
    endfunction

    // pick a core that one lane alone searches, counted from the lane's outer end
    function int own_core(int lane, int offset);
      int limit;
      limit = CORES - TREE_LEAVES - 1;
      if (offset > limit)
        offset = limit;
      return lane == 0 ? offset : CORES - 1 - offset;
    endfunction

    // restart the block in start-up order with one core set apart
    task automatic start_up(int queue, int core, int core_queue, logic [63:0] enable);
      int c;
      read_register(0, ADDR_CONTROL);
      write_register(0, ADDR_WEIGHTS, 32'h10_10_81);
      write_register(1, ADDR_HYSTERESIS, 32'd2047);
      for (c = 0; c < core_count; c++)
        write_register(c % 2, ADDR_CORE + 12'(c), {21'd0, cfg_domain[c], 2'd0, 6'(c == core ? core_queue : queue)});
      wait_config();
      write_enables(0, enable);
      wait_config();
      write_register(0, ADDR_CONTROL, 32'd1);
      wait_config();
      settle();
    endtask

    // offer work of both lanes for 2000 cycles while one core frees an entry every period cycles
    // A lane whose bit of again is set sends its flow again, the other sends new flows.
    task automatic feed_core(int core, int period, bit [1:0] again, logic [63:0] flow [2]);
      int oldest [$];
      int lane;
      int step;
      for (step = 0; step < 2000; step++) begin
        // keep work of each lane on offer
        for (lane = 0; lane < 2; lane++)
          while (stim.ing_queue[lane].size() < 2)
            send_work(lane, again[lane] ? flow[lane] : stim.key_in_lane(lane));

        // note placements on the core in the order they leave
        // Read the dispatch ports half a cycle ahead of the transfer, since dsp*_ready stays high.
        if (dsp0_valid && dsp0_data[127:126] == RSP_PLACEMENT && int'(dsp0_data[65:60]) == core)
          oldest.push_back(int'(dsp0_data[56:44]));
        if (dsp1_valid && dsp1_data[127:126] == RSP_PLACEMENT && int'(dsp1_data[65:60]) == core)
          oldest.push_back(int'(dsp1_data[56:44]));

        // return one credit and complete the oldest descriptor
        if (cycle % period == 0 && model.owed_credit[core] > 0 && oldest.size() > 0) begin
          model.direct_credit(core, 1);
          model.direct_completion(core, oldest.pop_front(), 1);
        end
        clocks(1);
      end
    endtask

    // lanes that share cores, where the credit turn decides who takes a last credit
    // Cores are derived from TREE_LEAVES, so that each phase finds the shared or own cores that it
    // needs at any leaf count.
    task automatic run_turn();
      logic [63:0] stalled [8];
      logic [63:0] key;
      logic [63:0] waiting;
      logic [63:0] moved [5];
      logic [63:0] later [6];
      logic [63:0] flow [2];
      logic [63:0] repeated [2];
      logic [63:0] mask;
      string offer;
      bit [1:0] again;
      int lane;
      int other;
      int variant;
      int core_a;
      int core_b;
      int core_t;
      int single;
      int base;
      int spread;
      int plenty;
      int c;
      int trial;
      longint sent;
      int index;
      int period;
      int queue_size;
      longint earlier [2];
      longint placed [2];
      longint total;
      longint minimum;
      if (TREE_LEAVES <= CORES / 2) begin
        model.fail($sformatf("testbench: +test=turn needs +leaves above %0d and a design built with that many, got %0d",
                             CORES / 2, TREE_LEAVES));
        conclude();
      end

      // Raise the watchdog, because the sweeps of T5 and T6 alone run for about 300,000 cycles.
      max_cycles = 1000000;
      set_delays(2, 6, 2, 8);
      start(1, '1, 24'h08_20_11, 2047);

      // a lane stalled by its dispatch stream must not keep the turn
      // Disable the other lane's own cores, so that its flow needs the turn for a shared core, and
      // give two entries to the stalled lane's own cores, so that its descriptors take those first.
      for (lane = 1; lane >= 0; lane--) begin
        $display("[cycle %0d] T1: dsp%0d stopped with 8 lane %0d descriptors, new lane %0d flow on ing1, queues of one",
                 cycle, lane, lane, 1 - lane);
        wait_idle();
        mask = window(lane);
        for (c = 0; c < core_count; c++)
          if (mask[c] && !shared(c))
            write_register(c % 2, ADDR_CORE + 12'(c), {21'd0, cfg_domain[c], 2'd0, 6'd2});
        write_enables(0, mask);
        wait_config();
        dsp_mode[lane] = 3;
        for (trial = 0; trial < 8; trial++) begin
          stalled[trial] = fresh_key(lane, trial % 2);
          send_work(0, stalled[trial]);
        end
        clocks(120);
        key = fresh_key(1 - lane, 0);
        sent = cycle;
        send_work(1, key);
        wait_flow(key, sent, TURN_LIMIT, $sformatf("T1: lane %0d flow beside stopped dsp%0d", 1 - lane, lane));
        dsp_mode[lane] = 0;
        wait_placed();
      end

      // a release must get the target's single credit while the other lane has no enabled core
      core_a = 5;
      core_t = TREE_LEAVES - 1 < 40 ? TREE_LEAVES - 1 : 40;
      $display("[cycle %0d] T2: flow X migrates from core %0d to core %0d, then every core disabled", cycle, core_a, core_t);
      wait_idle();
      write_register(0, ADDR_CORE + 12'(core_a), 32'h0000_0008);
      write_register(1, ADDR_CORE + 12'(core_t), 32'h0000_0008);
      write_register(0, ADDR_WEIGHTS, 32'h10_10_81);
      write_register(1, ADDR_HYSTERESIS, 32'd0);
      write_enables(0, (64'h1 << core_a) | (64'h1 << core_t));
      wait_config();
      settle();
      model.hold_done_core[core_a] = 1'b1;
      key = fresh_key(0, 0);
      model.expect_core_for[key_index(key)] = core_a;
      send_work(0, key);
      wait_placed(200);
      model.expect_core_for[key_index(key)] = core_t;
      send_work(0, key);
      clocks(60);
      if (model.pending[key_index(key)].size() != 1)
        model.fail("testbench: T2: the second descriptor of flow X is not parked");
      write_register(1, ADDR_CORE + 12'(core_t), 32'h0000_0001);
      write_enables(1, '0);
      wait_config();
      waiting = fresh_key(1, 0);
      send_work(1, waiting);
      clocks(60);
      model.direct_completion(core_a, int'(key_index(key)), 1);
      wait_flow(key, 0, TURN_LIMIT, "T2: parked descriptor of flow X released to a single credit");
      model.expect_core_for[key_index(key)] = -1;
      write_enables(0, (64'h1 << core_a) | (64'h1 << core_t));
      release_holds();
      wait_idle();

      // one lane waits for a migration slot while the other needs a core with two credits
      // Lane 1 fills core A, the first core it searches, and flow X of lane 0 sits on core B, the
      // next one, so that X needs the turn for the single credit of B. Core T, the last core that
      // lane 0 searches, has 40 credits for either lane.
      core_a = lane_core(1, 0);
      core_b = lane_core(1, 1);
      core_t = TREE_LEAVES - 1 > core_b ? TREE_LEAVES - 1 : CORES - 1;
      $display("[cycle %0d] T3: five lane 1 flows on core %0d, core %0d disabled, flow X on core %0d", cycle, core_a,
               core_a, core_b);
      for (c = 0; c < core_count; c++)
        write_register(c % 2, ADDR_CORE + 12'(c), (c == core_a || c == core_t) ? 32'h0000_0028 : 32'h0000_0001);
      write_register(0, ADDR_WEIGHTS, 32'h00_04_00);
      write_enables(1, '1);
      wait_config();
      settle();
      model.hold_done_core[core_a] = 1'b1;
      for (trial = 0; trial < 5; trial++) begin
        moved[trial] = fresh_key(1, trial % 2);
        model.expect_core_for[key_index(moved[trial])] = core_a;
        send_work(trial % 2, moved[trial]);
      end
      wait_placed(200);
      for (trial = 0; trial < 5; trial++)
        model.expect_core_for[key_index(moved[trial])] = -1;

      // Enable core B alone for X, so that X is placed there whatever the turn.
      write_enables(0, 64'h1 << core_b);
      wait_config();
      key = fresh_key(0, 0);
      model.expect_core_for[key_index(key)] = core_b;
      send_work(0, key);
      wait_placed(200);
      model.expect_core_for[key_index(key)] = -1;
      write_enables(0, ~(64'h1 << core_a));
      wait_config();
      settle();

      // four lane 1 flows take every slot and the fifth waits for one
      $display("[cycle %0d] T3: lane 1 flows leave disabled core %0d, the fifth waits for a slot", cycle, core_a);
      for (trial = 0; trial < 5; trial++)
        send_work(1, moved[trial]);
      clocks(100);
      if (model.pending_total != 5)
        model.fail($sformatf("testbench: T3: %0d of 5 lane 1 descriptors left with core %0d holding their flows",
                             5 - model.pending_total, core_a));
      // Leave lane 0 only shared cores of one credit, so that X must take the single credit of core B
      // with the turn, which the lane 1 descriptor that waits for a slot must pass.
      write_enables(0, window(1) & ~((64'h1 << core_a) | (64'h1 << core_t)));
      wait_config();
      $display("[cycle %0d] T3: flow X again, then new lane 0 flows", cycle);
      sent = cycle;
      model.expect_core_for[key_index(key)] = core_b;
      send_work(0, key);
      wait_flow(key, sent, TURN_LIMIT, "T3: flow X with one credit on its last core");
      model.expect_core_for[key_index(key)] = -1;
      sent = cycle;
      for (trial = 0; trial < 6; trial++) begin
        later[trial] = fresh_key(0, trial % 2);
        send_work(trial % 2, later[trial]);
      end
      for (trial = 0; trial < 6; trial++)
        wait_flow(later[trial], sent, TURN_LIMIT, $sformatf("T3: new lane 0 flow %0d", trial));
      model.hold_done_core[core_a] = 1'b0;
      wait_placed();
      wait_idle();

      // a core with one credit must not hide a better core of its group of 16
      // The single core has one credit and the plenty core eight, both shared, idle at 512 and in one
      // group. Core A, a shared core of another group, has depth one at 504. A new flow goes to the
      // single core while its lane holds the turn, else to the plenty core, never to core A.
      single = CORES - TREE_LEAVES > 27 ? CORES - TREE_LEAVES : 27;
      plenty = single < 30 ? 30 : single + 1;
      core_a = CORES - TREE_LEAVES < 16 ? CORES - TREE_LEAVES : TREE_LEAVES - 1;
      if (plenty / 16 != single / 16 || !shared(plenty)) begin
        $display("[cycle %0d] T4: does not apply at %0d tree leaves, because no group of 16 holds two shared cores",
                 cycle, TREE_LEAVES);
      end else begin
        $display("[cycle %0d] T4: new flows against core %0d with one credit and core %0d with eight", cycle, single,
                 plenty);
        write_register(0, ADDR_CORE + 12'(single), 32'h0000_0001);
        write_register(1, ADDR_CORE + 12'(plenty), 32'h0000_0008);
        write_register(0, ADDR_CORE + 12'(core_a), 32'h0000_0028);
        write_register(0, ADDR_WEIGHTS, 32'h00_00_80);
        write_enables(1, 64'h1 << core_a);
        wait_config();
        settle();
        model.hold_done_core[core_a] = 1'b1;
        key = fresh_key(0, 0);
        model.expect_core_for[key_index(key)] = core_a;
        send_work(0, key);
        wait_placed(200);
        write_enables(1, (64'h1 << core_a) | (64'h1 << single) | (64'h1 << plenty));
        wait_config();
        for (trial = 0; trial < 16; trial++) begin
          settle();
          clocks($urandom_range(3, 0));
          key = fresh_key(trial % 2, $urandom_range(1, 0));
          send_work($urandom_range(1, 0), key);
          wait_placed(200);
          if (model.last_core[key_index(key)] != single && model.last_core[key_index(key)] != plenty)
            model.fail($sformatf("T4: lane %0d new flow on core %0d, cores %0d and %0d score 512 and core %0d has 8 credits",
                                 trial % 2, model.last_core[key_index(key)], single, plenty, plenty));
        end
        $display("[cycle %0d] T4: 16 new flows placed", cycle);
      end
      write_enables(0, '1);
      wait_config();

      // both lanes share core B alone, which frees one entry every period cycles
      // Each lane must place at least 40% of a case's placements. With a queue of one entry every
      // placement waits for a whole credit loop, so a case needs only one placement in 32 + 4 * period
      // cycles, which a core that stops placing still misses.
      core_b = TREE_LEAVES - 1 < 45 ? TREE_LEAVES - 1 : 45;
      $display("[cycle %0d] T5: both lanes feed core %0d alone, one credit back every P cycles, queues of Q", cycle,
               core_b);
      release_holds();

      // clear the expected cores of earlier phases, since new flows may reuse their indexes
      for (index = 0; index < INDEXES; index++)
        model.expect_core_for[index] = -1;

      // sweep the return period and the queue size
      for (period = 1; period <= 8; period++)
        for (queue_size = 1; queue_size <= 3; queue_size++) begin
          wait_idle();
          start_up(queue_size, core_b, queue_size, 64'h1 << core_b);

          // owe each return of core B from its dispatch on and send none unasked
          set_delays(0, 0, 0, 0);
          model.hold_credit_core[core_b] = 1'b1;
          model.hold_done_core[core_b] = 1'b1;
          earlier[0] = model.placements_lane[0];
          earlier[1] = model.placements_lane[1];
          feed_core(core_b, period, 2'b00, flow);

          // judge the shares
          placed[0] = model.placements_lane[0] - earlier[0];
          placed[1] = model.placements_lane[1] - earlier[1];
          total = placed[0] + placed[1];
          minimum = 2000 / (32 + 4 * period);
          $display("[cycle %0d] T5: P %0d, Q %0d: lane 0 placed %0d, lane 1 placed %0d in 2000 cycles", cycle,
                   period, queue_size, placed[0], placed[1]);
          if (total < minimum || placed[0] * 10 < total * 4 || placed[1] * 10 < total * 4)
            model.fail($sformatf("T5: P %0d, Q %0d: lane 0 placed %0d and lane 1 %0d, limits 40%% each and %0d in all",
                                 period, queue_size, placed[0], placed[1], minimum));

          // drain through the model's own returns
          release_holds();
          set_delays(2, 6, 2, 8);
        end

      // a wait for a core that the waiting lane alone searches must pass the turn
      // Lane W keeps offering work for its own core A, which holds its one descriptor, while lane O
      // feeds its own core B as T5 does. B needs one credit whatever the turn, so lane O alone must
      // place the total that T5 asks of both lanes.
      if (TREE_LEAVES == CORES) begin
        $display("[cycle %0d] T6: does not apply at %0d tree leaves, because both lanes search every core", cycle,
                 TREE_LEAVES);
      end else begin
        for (lane = 0; lane < 2; lane++) begin
          // Pick the repeated flow before the lane's sweeps, so that it meets no entry or one that
          // holds core A. A flow that had to migrate to A would park its later descriptors.
          repeated[lane] = fresh_key(lane, 0);
          for (variant = 0; variant < 2; variant++) begin
            other = 1 - lane;
            core_a = own_core(lane, 5);
            core_b = own_core(other, 8);
            offer = variant == 0 ? "new flows" : "one flow";
            $display("[cycle %0d] T6: lane %0d offers %s for core %0d, lane %0d feeds core %0d, one credit back every P cycles, queue of Q",
                     cycle, lane, offer, core_a, other, core_b);
            for (period = 1; period <= 8; period++)
              for (queue_size = 1; queue_size <= 3; queue_size++) begin
                wait_idle();
                start_up(1, core_b, queue_size, (64'h1 << core_a) | (64'h1 << core_b));

                // hold every return of core A and owe those of core B from each dispatch on
                set_delays(0, 0, 0, 0);
                model.hold_credit_core[core_a] = 1'b1;
                model.hold_done_core[core_a] = 1'b1;
                model.hold_credit_core[core_b] = 1'b1;
                model.hold_done_core[core_b] = 1'b1;
                flow[lane] = repeated[lane];
                again = variant == 0 ? 2'b00 : 2'(1 << lane);
                earlier[0] = model.placements_lane[0];
                earlier[1] = model.placements_lane[1];
                feed_core(core_b, period, again, flow);

                // judge lane O
                placed[0] = model.placements_lane[0] - earlier[0];
                placed[1] = model.placements_lane[1] - earlier[1];
                minimum = 2000 / (32 + 4 * period);
                $display("[cycle %0d] T6: W %0d, %s, P %0d, Q %0d: lane 0 placed %0d, lane 1 placed %0d in 2000 cycles",
                         cycle, lane, offer, period, queue_size, placed[0], placed[1]);
                if (placed[other] < minimum)
                  model.fail($sformatf("T6: W %0d, %s, P %0d, Q %0d: lane %0d placed %0d on core %0d, limit %0d",
                                       lane, offer, period, queue_size, other, placed[other], core_b, minimum));

                // drain through the model's own returns
                release_holds();
                set_delays(2, 6, 2, 8);
              end
          end
        end
      end

      // a wait for a migration slot must pass the turn
      // Four flows of lane W park for core B and hold every slot, and a fifth waits for a slot while
      // its last core A has no credit. A new flow of lane O then needs the single credit of B.
      spread = 2 * TREE_LEAVES - CORES - 2;
      core_a = CORES - TREE_LEAVES + (spread < 5 ? spread : 5);
      core_b = TREE_LEAVES - 1 - (spread < 8 ? spread : 8);
      for (lane = 0; lane < 2; lane++) begin
        other = 1 - lane;
        $display("[cycle %0d] T7: five lane %0d flows on core %0d, four park for core %0d, the fifth waits for a slot",
                 cycle, lane, core_a, core_b);
        wait_idle();
        start_up(1, core_a, 5, 64'h1 << core_a);
        for (c = 0; c < core_count; c++) begin
          model.hold_credit_core[c] = 1'b1;
          model.hold_done_core[c] = 1'b1;
        end

        // place five new flows on core A, which then has no credit
        base = $urandom;
        for (trial = 0; trial < 5; trial++) begin
          moved[trial] = make_key({1'(lane), 12'(base + trial)}, 26'($urandom), 25'($urandom));
          model.expect_core_for[key_index(moved[trial])] = core_a;
          send_work(lane, moved[trial]);
        end
        wait_placed(400);
        write_enables(0, (64'h1 << core_a) | (64'h1 << core_b));
        wait_config();

        // park four flows for core B
        for (trial = 0; trial < 4; trial++) begin
          model.expect_core_for[key_index(moved[trial])] = core_b;
          send_work(lane, moved[trial]);
        end
        clocks(60);
        if (model.pending_total != 4)
          model.fail($sformatf("testbench: T7: %0d of 4 second descriptors of lane %0d left, none should before the completions",
                               4 - model.pending_total, lane));

        // let the fifth wait for a slot, then offer a new flow of the other lane
        model.expect_core_for[key_index(moved[4])] = -1;
        send_work(lane, moved[4]);
        clocks(60);
        key = stim.key_in_lane(other);
        model.expect_core_for[key_index(key)] = core_b;
        sent = cycle;
        send_work(other, key);
        wait_flow(key, sent, TURN_LIMIT, $sformatf("T7: lane %0d flow beside a lane %0d flow that waits for a slot",
                                                   other, lane));

        // Judge the core only within the limit, since a late flow may find core A free again.
        if (model.pending[key_index(key)].size() != 0)
          model.pending[key_index(key)][0].expect_core = -1;

        // complete the work of core A and drain the parked descriptors
        release_holds();
        wait_idle();
        for (trial = 0; trial < 5; trial++)
          model.expect_core_for[key_index(moved[trial])] = -1;
        model.expect_core_for[key_index(key)] = -1;
      end
      write_enables(0, '1);
      wait_config();
      finish_run();
    endtask

    // randomize configuration, traffic and back-pressure
    task automatic run_random();
      int c;
      int phase;
      logic [63:0] mask;
      set_profile(1, '1, 24'($urandom), 0);
      for (c = 0; c < core_count; c++) begin
        cfg_queue[c] = $urandom_range(3, 0) == 0 ? $urandom_range(4, 1) : $urandom_range(63, 8);
        cfg_domain[c] = 3'($urandom);
      end
      cfg_hysteresis = $urandom_range(2, 0) == 0 ? 2047 : $urandom_range(255, 0);
      set_delays($urandom_range(4, 1), $urandom_range(40, 5), $urandom_range(8, 1), $urandom_range(120, 10));
      boot();
      if ($urandom_range(1, 0) == 0) begin
        stim.fill_pool($urandom_range(2048, 8));
      end else begin
        stim.pool.delete();
        repeat ($urandom_range(200, 8))
          stim.pool.push_back(make_key({1'($urandom), 6'($urandom), 6'd0}, 26'($urandom), 25'($urandom)));
      end
      stim.traffic[0] = 1;
      stim.traffic[1] = 1;
      for (phase = 0; phase < 10; phase++) begin
        stim.traffic_rate[0] = $urandom_range(100, 40);
        stim.traffic_rate[1] = $urandom_range(100, 40);
        dsp_mode[0] = $urandom_range(2, 0);
        dsp_mode[1] = $urandom_range(2, 0);
        dsp_rate[0] = $urandom_range(100, 30);
        dsp_rate[1] = $urandom_range(100, 30);
        cpl_rate = $urandom_range(100, 50);
        case ($urandom_range(4, 0))
          0: write_register($urandom_range(1, 0), ADDR_WEIGHTS, $urandom);
          1: write_register($urandom_range(1, 0), ADDR_HYSTERESIS,
                            $urandom_range(1, 0) == 0 ? 2047 : $urandom_range(300, 0));
          2: begin
            mask = {32'($urandom), 32'($urandom)} | (64'h1 << $urandom_range(63, 0));
            write_register(0, ADDR_ENABLE_LOW, mask[31:0]);
            write_register(0, ADDR_ENABLE_HIGH, mask[63:32]);
          end
          3: begin
            for (c = 0; c < core_count; c++)
              model.hold_credit_core[c] = $urandom_range(7, 0) == 0;
          end
          default: read_register($urandom_range(1, 0), ADDR_CORE + 12'($urandom_range(63, 0)));
        endcase
        $display("[cycle %0d] random phase %0d", cycle, phase);
        clocks(1200);
        release_holds();
      end
      write_register(0, ADDR_ENABLE_LOW, 32'hffff_ffff);
      write_register(1, ADDR_ENABLE_HIGH, 32'hffff_ffff);
      wait_config();
      stim.traffic[0] = 0;
      stim.traffic[1] = 0;
      dsp_mode[0] = 0;
      dsp_mode[1] = 0;
      release_holds();
      check_choices(3);
      finish_run();
    endtask

  endclass

  test_sequences sequences = new();

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("leaves=%d", leaves))
      TREE_LEAVES = leaves;
    void'($urandom(seed));
    $display("dromore_tb: test %s, seed %0d, period %0.3f ns, %0d tree leaves", test_name, seed, period_ns,
             TREE_LEAVES);
    case (test_name)
      "workload": sequences.run_workload();
      "latency": sequences.run_latency();
      "migrate": sequences.run_migrate();
      "disable": sequences.run_disable();
      "config": sequences.run_config();
      "alias": sequences.run_alias();
      "backpressure": sequences.run_backpressure();
      "limits": sequences.run_limits();
      "turn": sequences.run_turn();
      "reset": sequences.run_reset();
      "reset_transfer": sequences.run_reset_transfer();
      "random": sequences.run_random();
      default: begin
        model.fail($sformatf("unknown test %s", test_name));
        conclude();
      end
    endcase
  end

endmodule
