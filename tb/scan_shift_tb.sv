// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int GROUPS = 4;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_CHECKED = 16;
  localparam real PERIOD_NS = 10.0;
  localparam real STAGGER_NS = 2.5;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real SAMPLE_LEAD_NS = 0.5;

  logic [GROUPS-1:0] shift_clk = '0;
  // Start the inputs unknown, so that a chain stays unknown until it has shifted in driven data.
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;

  dromore dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .shift_clk0(shift_clk[0]),
    .shift_clk1(shift_clk[1]),
    .shift_clk2(shift_clk[2]),
    .shift_clk3(shift_clk[3]),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing0_valid(1'b0),
    .ing0_data(128'd0),
    .ing0_ready(),
    .ing1_valid(1'b0),
    .ing1_data(128'd0),
    .ing1_ready(),
    .cpl0_valid(1'b0),
    .cpl0_data(32'd0),
    .cpl0_ready(),
    .cpl1_valid(1'b0),
    .cpl1_data(32'd0),
    .cpl1_ready(),
    .dsp0_valid(),
    .dsp0_data(),
    .dsp0_ready(1'b0),
    .dsp1_valid(),
    .dsp1_data(),
    .dsp1_ready(1'b0)
  );

  logic [31:0] chain_table [3 * CHAINS];
  int chain_group [CHAINS];
  int chain_length [CHAINS];
  logic chain_inverted [CHAINS];
  logic [MAX_CYCLES-1:0] driven [CHAINS];
  logic [MAX_CYCLES-1:0] sampled [CHAINS];
  int cycles;
  int seed;
  bit two_state;
  bit configured = 0;
  logic [GROUPS-1:0] finished = '0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // read the chain table
  initial begin
    string table_file;
    if (!$value$plusargs("chains=%s", table_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: FAIL, +chains and +cycles are required");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    two_state = $test$plusargs("two_state");
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: FAIL, %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    for (int c = 0; c < 3 * CHAINS; c++) chain_table[c] = 'x;
    $readmemh(table_file, chain_table);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown({chain_table[3 * c], chain_table[3 * c + 1], chain_table[3 * c + 2]})) begin
        $display("scan_shift_tb: FAIL, chain %0d missing from %s", c, table_file);
        $finish;
      end
      chain_group[c] = chain_table[3 * c];
      chain_length[c] = chain_table[3 * c + 1];
      chain_inverted[c] = chain_table[3 * c + 2][0];
    end
    $display("scan_shift_tb: %0d cycles, seed %0d, %0s simulation", cycles, seed, two_state ? "two-state" : "four-state");
    $fflush();
    configured = 1;
  end

  // shift clocks and random scan data
  // Each group's inputs change shortly after its own clock rises, and its outputs are
  // sampled shortly before that clock's next rise.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [31:0] random_state;
    initial begin
      wait (configured);
      random_state = 32'h9e3779b9 ^ (seed * 32'd2654435761) ^ (g + 1);
      if (random_state == 0) random_state = 1;
      #(g * STAGGER_NS);
      for (int n = 0; n < cycles; n++) begin
        shift_clk[g] = 1'b1;
        #(DRIVE_DELAY_NS);
        random_state = next_random(random_state);
        for (int c = 0; c < CHAINS; c++) begin
          if (chain_group[c] == g) begin
            scan_in[c] = random_state[c];
            driven[c][n] = random_state[c];
          end
        end
        #(PERIOD_NS / 2 - DRIVE_DELAY_NS);
        shift_clk[g] = 1'b0;
        #(PERIOD_NS / 2 - SAMPLE_LEAD_NS);
        for (int c = 0; c < CHAINS; c++) begin
          if (chain_group[c] == g) sampled[c][n] = scan_out[c];
        end
        #(SAMPLE_LEAD_NS);
      end
      finished[g] = 1'b1;
    end
  end

  // dump a window of shift activity
  initial begin
    string vcd_file;
    int window_start;
    int window_cycles;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("window_start=%d", window_start)) window_start = 0;
      if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 10;
      wait (configured);
      #(window_start * PERIOD_NS);
      $dumpfile(vcd_file);
      $dumpvars(2, dut);
      $display("scan_shift_tb: dumping %s", vcd_file);
      #(window_cycles * PERIOD_NS);
      $dumpoff;
      $dumpflush;
      $display("shift_window_start_ns=%0.1f, shift_window_end_ns=%0.1f",
               window_start * PERIOD_NS, (window_start + window_cycles) * PERIOD_NS);
    end
  end

  // report progress
  initial begin
    wait (configured);
    forever begin
      #(100 * PERIOD_NS);
      if (finished != '1) $display("scan_shift_tb: cycle %0d", int'($realtime / PERIOD_NS));
      $fflush();
    end
  end

  // check every chain
  // scan_out sampled at the end of cycle n holds what scan_in carried in cycle n - length,
  // inverted once per SDFH stage and per inverter.
  initial begin
    int passed;
    wait (configured);
    wait (finished == '1);
    passed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int first_bad;
      int checked;
      string reason;
      logic expected;
      logic value;
      length = chain_length[c];
      first_bad = -1;
      checked = 0;
      reason = "";
      for (int n = 0; n < cycles && first_bad < 0; n++) begin
        value = sampled[c][n];
        if (n < length) begin
          // A known value before the chain is full means it is shorter than the map says.
          if (!two_state && !$isunknown(value)) begin
            first_bad = n;
            reason = $sformatf("scan_out is %b before the chain can be full", value);
          end
        end else begin
          expected = driven[c][n - length] ^ chain_inverted[c];
          if ($isunknown(value)) begin
            first_bad = n;
            reason = $sformatf("scan_out is %b", value);
          end else if (value !== expected) begin
            first_bad = n;
            reason = $sformatf("scan_out is %b, expected %b", value, expected);
          end else begin
            checked++;
          end
        end
      end
      if (first_bad < 0 && checked < MIN_CHECKED) begin
        first_bad = cycles;
        reason = $sformatf("only %0d cycles could be checked", checked);
      end
      if (first_bad < 0) begin
        passed++;
        $display("chain %0d group %0d: PASS length %0d, %0s, %0d cycles checked",
                 c, chain_group[c], length, chain_inverted[c] ? "inverting" : "not inverting", checked);
      end else begin
        $display("chain %0d group %0d: FAIL at cycle %0d, %0s (map: length %0d, %0s; %0s)",
                 c, chain_group[c], first_bad, reason, length,
                 chain_inverted[c] ? "inverting" : "not inverting", observed(c));
      end
    end
    $display("scan_shift_tb: done, %0d of %0d chains pass", passed, CHAINS);
    $finish;
  end

  // Find the length and inversion that scan_out does follow, to tell a length error from
  // a parity error.
  // The search avoids returning from inside its loops, which crashes Icarus Verilog 13.
  function automatic string observed(int c);
    string result;
    result = "scan_out follows scan_in at no length";
    for (int length = cycles - MIN_CHECKED - 1; length >= 0; length--) begin
      for (int inverted = 1; inverted >= 0; inverted--) begin
        bit fits;
        fits = 1;
        for (int n = length; n < cycles; n++) begin
          if (sampled[c][n] !== (driven[c][n - length] ^ inverted[0])) fits = 0;
        end
        if (fits) begin
          result = $sformatf("scan_out follows scan_in at length %0d, %0s", length,
                             inverted ? "inverting" : "not inverting");
        end
      end
    end
    return result;
  endfunction

endmodule
