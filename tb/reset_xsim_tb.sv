// Four-state reset testbench

`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam int RESET_EDGES = 8;
  localparam int DEFINED_EDGE = 4;
  localparam int CLEAR_CYCLES = 2048;
  localparam int READY_LIMIT = 2060;
  localparam int TAIL_CYCLES = 300;
  localparam int LAST_EDGE = RESET_EDGES + READY_LIMIT + TAIL_CYCLES;
  localparam int REPORT_LIMIT = 20;
  localparam int CONTROLS = 38;

  // idle inputs, functional mode
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ing0_valid = 1'b0;
  logic [127:0] ing0_data = '0;
  logic ing0_ready;
  logic ing1_valid = 1'b0;
  logic [127:0] ing1_data = '0;
  logic ing1_ready;
  logic cpl0_valid = 1'b0;
  logic [31:0] cpl0_data = '0;
  logic cpl0_ready;
  logic cpl1_valid = 1'b0;
  logic [31:0] cpl1_data = '0;
  logic cpl1_ready;
  logic dsp0_valid;
  logic [127:0] dsp0_data;
  logic dsp0_ready = 1'b1;
  logic dsp1_valid;
  logic [127:0] dsp1_data;
  logic dsp1_ready = 1'b1;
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

  // core clock, 1.111 ns
  always #0.5555 clk = !clk;

  // ready, valid and scan_out, bit 0 first
  logic [CONTROLS-1:0] control;
  assign control = {scan_out, dsp1_valid, dsp0_valid, cpl1_ready, cpl0_ready, ing1_ready, ing0_ready};

  int unknown_count = 0;
  int error_count = 0;
  int checked_count = 0;
  int start_unknown = 0;
  int unknown_samples [CONTROLS];
  int ready_edge [4] = '{0, 0, 0, 0};
  int ready_cycles [4];

  function automatic string control_name(input int index);
    case (index)
      0: return "ing0_ready";
      1: return "ing1_ready";
      2: return "cpl0_ready";
      3: return "cpl1_ready";
      4: return "dsp0_valid";
      5: return "dsp1_valid";
      default: return $sformatf("scan_out[%0d]", index - 6);
    endcase
  endfunction

  task automatic report_error(input string text, input int edge_number);
    error_count++;
    if (error_count <= REPORT_LIMIT) begin
      $display("reset_xsim: edge %0d: %s", edge_number, text);
    end
  endtask

  function automatic int unknown_bits(input logic [127:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // Sample every output at the falling edge, half a cycle after the edge that set it.
  initial begin
    foreach (unknown_samples[index]) begin
      unknown_samples[index] = 0;
    end
    $display("reset_xsim: rst_n low for %0d edges, checks from edge %0d to edge %0d", RESET_EDGES, DEFINED_EDGE, LAST_EDGE);
    for (int edge_number = 1; edge_number <= LAST_EDGE; edge_number++) begin
      @(negedge clk);

      // release the reset between edges
      if (edge_number == RESET_EDGES) begin
        rst_n = 1'b1;
        $display("reset_xsim: rst_n released after edge %0d", edge_number);
      end

      // count what is still unknown before the outputs are defined
      if (edge_number == 1) begin
        for (int index = 0; index < 6; index++) begin
          start_unknown += (control[index] !== 1'b0 && control[index] !== 1'b1);
        end
        $display("reset_xsim: edge 1: %0d of 6 ready and valid outputs unknown", start_unknown);
      end
      if (edge_number < DEFINED_EDGE) begin
        continue;
      end

      // control outputs must be known
      for (int index = 0; index < CONTROLS; index++) begin
        checked_count++;
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          unknown_count++;
          unknown_samples[index]++;
          if (unknown_count <= REPORT_LIMIT) begin
            $display("reset_xsim: edge %0d: %s is %b", edge_number, control_name(index), control[index]);
          end
        end
      end

      // no dispatch without input
      if (dsp0_valid === 1'b1 || dsp1_valid === 1'b1) begin
        report_error("dsp valid raised with idle inputs", edge_number);
      end

      // ready only after the clear, and within its limit
      for (int port = 0; port < 4; port++) begin
        if (control[port] === 1'b1 && ready_edge[port] == 0) begin
          ready_edge[port] = edge_number;
          $display("reset_xsim: %s rises at edge %0d, %0d cycles after the release", control_name(port), edge_number, edge_number - RESET_EDGES);
          if (edge_number - RESET_EDGES < CLEAR_CYCLES) begin
            report_error($sformatf("%s rises before the clear can be done", control_name(port)), edge_number);
          end
        end
        if (ready_edge[port] == 0 && edge_number - RESET_EDGES == READY_LIMIT) begin
          report_error($sformatf("%s still low %0d cycles after the release", control_name(port), READY_LIMIT), edge_number);
        end
      end

      if (edge_number % 500 == 0) begin
        $display("reset_xsim: edge %0d, %0d unknown samples so far", edge_number, unknown_count);
        $fflush;
      end
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("UNKNOWN %s %0d %0d", control_name(index), unknown_samples[index], control[index] !== 1'b0 && control[index] !== 1'b1);
      end
    end
    for (int port = 0; port < 4; port++) begin
      ready_cycles[port] = ready_edge[port] == 0 ? -1 : ready_edge[port] - RESET_EDGES;
    end
    $display("RESULT edges %0d checked %0d unknown %0d errors %0d start_unknown %0d ready %0d %0d %0d %0d data_unknown %0d %0d",
      LAST_EDGE, checked_count, unknown_count, error_count, start_unknown,
      ready_cycles[0], ready_cycles[1], ready_cycles[2], ready_cycles[3],
      unknown_bits(dsp0_data), unknown_bits(dsp1_data));
    $finish;
  end

endmodule
