// Block whose cpl1_ready register has no reset

module dromore (
  input          clk,
  input          rst_n,
  input          ing0_valid,
  input  [127:0] ing0_data,
  output         ing0_ready,
  input          ing1_valid,
  input  [127:0] ing1_data,
  output         ing1_ready,
  input          cpl0_valid,
  input  [31:0]  cpl0_data,
  output         cpl0_ready,
  input          cpl1_valid,
  input  [31:0]  cpl1_data,
  output         cpl1_ready,
  output         dsp0_valid,
  output [127:0] dsp0_data,
  input          dsp0_ready,
  output         dsp1_valid,
  output [127:0] dsp1_data,
  input          dsp1_ready,
  input          shift_clk0,
  input          shift_clk1,
  input          shift_clk2,
  input          shift_clk3,
  input  [31:0]  scan_in,
  input          scan_en,
  input          test_mode,
  output [31:0]  scan_out
);

  reg [2:0] reset_pipe;
  reg [11:0] clear_count;
  reg ready;
  wire held_ready;
  wire held_ready_n;

  // reset synchronizer and clear
  always @(posedge clk) begin
    reset_pipe <= {reset_pipe[1:0], !rst_n};
    if (reset_pipe[2]) begin
      clear_count <= 12'd0;
      ready <= 1'b0;
    end else if (clear_count != 12'd2050) begin
      clear_count <= clear_count + 12'd1;
    end else begin
      ready <= 1'b1;
    end
  end

  // set only by a completion, never by reset
  DFFHQNx1_ASAP7_75t_L u_held_ready (
    .CLK (clk),
    .D   (held_ready | cpl1_valid),
    .QN  (held_ready_n)
  );
  assign held_ready = !held_ready_n;

  assign ing0_ready = ready && !reset_pipe[2];
  assign ing1_ready = ready && !reset_pipe[2];
  assign cpl0_ready = ready && !reset_pipe[2];
  assign cpl1_ready = held_ready;
  assign dsp0_valid = 1'b0;
  assign dsp1_valid = 1'b0;
  assign dsp0_data = 128'd0;
  assign dsp1_data = 128'd0;
  assign scan_out = 32'd0;

endmodule
