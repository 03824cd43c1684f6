// Per-core depth and credits

module core_state #(
  parameter int TREE_LEAVES = 64
) (
  input  logic                   clk,
  input  logic                   reset_root,
  // Only the weights and the enables are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  dromore_pkg::config_t   configuration,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   core_write_valid,
  input  logic [5:0]             core_write_core,
  input  logic [5:0]             core_write_size,
  input  logic [1:0]             win_valid,
  input  logic [1:0][5:0]        win_core,
  // The turn reads the stuck flags only where the lanes search shared cores.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             lane_stuck,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]             completion_valid,
  input  logic [1:0][5:0]        completion_core,
  input  logic [1:0][3:0]        completion_count,
  input  logic [1:0]             credit_valid,
  input  logic [1:0][5:0]        credit_core,
  input  logic [1:0][3:0]        credit_count,
  output logic [63:0][5:0]       credits,
  output logic [63:0][7:0]       depth,
  output logic [63:0][10:0]      load,
  output logic [63:0][2:0]       load_room,
  output logic [63:0]            eligible,
  output logic [63:0]            eligible_spare,
  output logic [1:0]             previous_win_valid,
  output logic [1:0][5:0]        previous_win_core,
  output logic                   turn
);

  import dromore_pkg::*;

  // Lane 0 searches the lowest TREE_LEAVES cores and lane 1 the highest. A flow's
  // last core and its migration target come from its own lane's decisions, so with
  // 32 leaves or fewer no core can win in both lanes in one cycle, and the
  // two-winner candidates and the credit turn are built only above that.
  localparam bit SHARED_CORES = TREE_LEAVES > CORES / 2;

  // Stage F corrects a fetched load for the winners of two cycles, at most one a
  // lane per cycle, so it needs to know how many more dispatches raise the depth term.
  localparam int ROOM_LIMIT = SHARED_CORES ? 4 : 2;

  // clamp a signed depth sum to 0..255
  function automatic logic [DEPTH_BITS-1:0] clamp_depth(input logic signed [9:0] value);
    if (value < 0) begin
      return '0;
    end
    if (value > 10'sd255) begin
      return '1;
    end
    return value[DEPTH_BITS-1:0];
  endfunction

  // clamp a signed credit sum to 0..63
  function automatic logic [CREDIT_BITS-1:0] clamp_credits(input logic signed [7:0] value);
    if (value < 0) begin
      return '0;
    end
    if (value > 8'sd63) begin
      return '1;
    end
    return value[CREDIT_BITS-1:0];
  endfunction

  // register the reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // decode returns and core writes
  logic [1:0][CORES-1:0] completion_hit;
  logic [1:0][CORES-1:0] credit_hit;
  logic [CORES-1:0]      write_hit;
  logic [4:0]            completed_both;
  logic [4:0]            returned_both;

  for (genvar stream = 0; stream < 2; stream++) begin : g_return
    assign completion_hit[stream] = completion_valid[stream] ? (CORES'(1) << completion_core[stream]) : '0;
    assign credit_hit[stream] = credit_valid[stream] ? (CORES'(1) << credit_core[stream]) : '0;
  end

  assign write_hit = core_write_valid ? (CORES'(1) << core_write_core) : '0;

  // sum both streams once for all cores
  assign completed_both = {1'b0, completion_count[0]} + {1'b0, completion_count[1]};
  assign returned_both = {1'b0, credit_count[0]} + {1'b0, credit_count[1]};

  // decode the winners
  // The winners come out of the stage F compare late in the cycle. They are
  // decoded by halves, and their reset gate has a flop of its own, inverted so
  // that synthesis cannot merge it into the heavily loaded reset flop.
  logic                  win_allow;
  logic [1:0]            win_enable;
  logic [1:0][7:0]       win_low;
  logic [1:0][7:0]       win_high;
  logic [1:0][CORES-1:0] win_hit;

  always_ff @(posedge clk) begin
    win_allow <= !reset_root;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_win
    assign win_enable[lane] = win_valid[lane] && win_allow;
    assign win_low[lane] = win_enable[lane] ? (8'd1 << win_core[lane][2:0]) : '0;
    assign win_high[lane] = 8'd1 << win_core[lane][5:3];

    for (genvar core = 0; core < CORES; core++) begin : g_hit
      assign win_hit[lane][core] = win_low[lane][core % 8] && win_high[lane][core / 8];
    end
  end

  // per-core counters
  for (genvar core = 0; core < CORES; core++) begin : g_core
    logic [4:0]             completed_one;
    logic [4:0]             completed;
    logic [4:0]             returned_one;
    logic [4:0]             returned;
    logic signed [9:0]      depth_sum;
    logic signed [7:0]      credit_sum;
    logic [DEPTH_BITS-1:0]  depth_next;
    logic [CREDIT_BITS-1:0] credits_next;

    // The candidates and the one-hot winner selects are kept as nets so that
    // synthesis cannot pull the late select back into the adders. Only one
    // AND-OR level then sits between the selects and the flops.
    (* keep *) logic        win_none;
    (* keep *) logic        win_single;
    (* keep *) logic [DEPTH_BITS-1:0]  depth_none;
    (* keep *) logic [DEPTH_BITS-1:0]  depth_one;
    (* keep *) logic [CREDIT_BITS-1:0] credits_none;
    (* keep *) logic [CREDIT_BITS-1:0] credits_one;

    // pick this core's returns
    assign completed_one = completion_hit[0][core] ? {1'b0, completion_count[0]} : 5'd0;
    assign completed = completion_hit[1][core] ? (completion_hit[0][core] ? completed_both : {1'b0, completion_count[1]}) : completed_one;
    assign returned_one = credit_hit[0][core] ? {1'b0, credit_count[0]} : 5'd0;
    assign returned = credit_hit[1][core] ? (credit_hit[0][core] ? returned_both : {1'b0, credit_count[1]}) : returned_one;

    // apply the returns
    assign depth_sum = $signed({2'b00, depth[core]}) - $signed({5'b00000, completed});
    assign credit_sum = $signed({2'b00, credits[core]}) + $signed({3'b000, returned});

    // precompute zero and one dispatches
    // Each candidate is clamped on its own because the bounds apply to the net
    // change of the cycle, not to each term in turn.
    assign depth_none = reset ? '0 : clamp_depth(depth_sum);
    assign depth_one = clamp_depth(depth_sum + 10'sd1);

    assign credits_none = reset ? '0 : (write_hit[core] ? core_write_size : clamp_credits(credit_sum));
    assign credits_one = write_hit[core] ? core_write_size : clamp_credits(credit_sum - 8'sd1);

    // select by the late winners
    assign win_none = !(win_hit[0][core] || win_hit[1][core]);

    if (SHARED_CORES) begin : g_shared
      (* keep *) logic                   win_both;
      (* keep *) logic [DEPTH_BITS-1:0]  depth_two;
      (* keep *) logic [CREDIT_BITS-1:0] credits_two;

      // precompute two dispatches
      assign depth_two = clamp_depth(depth_sum + 10'sd2);
      assign credits_two = write_hit[core] ? core_write_size : clamp_credits(credit_sum - 8'sd2);

      assign win_single = win_hit[0][core] ^ win_hit[1][core];
      assign win_both = win_hit[0][core] && win_hit[1][core];

      assign depth_next = ({DEPTH_BITS{win_none}} & depth_none)
                        | ({DEPTH_BITS{win_single}} & depth_one)
                        | ({DEPTH_BITS{win_both}} & depth_two);
      assign credits_next = ({CREDIT_BITS{win_none}} & credits_none)
                          | ({CREDIT_BITS{win_single}} & credits_one)
                          | ({CREDIT_BITS{win_both}} & credits_two);
    end else begin : g_own
      assign win_single = win_hit[0][core] || win_hit[1][core];

      assign depth_next = ({DEPTH_BITS{win_none}} & depth_none)
                        | ({DEPTH_BITS{win_single}} & depth_one);
      assign credits_next = ({CREDIT_BITS{win_none}} & credits_none)
                          | ({CREDIT_BITS{win_single}} & credits_one);
    end

    // register counters
    always_ff @(posedge clk) begin
      depth[core] <= depth_next;
      credits[core] <= credits_next;
    end

    // load score and eligibility
    // Load is not reset, because it follows the cleared counters one cycle later.
    always_ff @(posedge clk) begin
      load[core] <= load_score(credits[core], depth[core], configuration.credit_weight, configuration.depth_weight);
    end

    // count the dispatches that still raise the depth term of the load
    logic [2:0] room;

    assign room = (depth[core] >= 8'(63 - ROOM_LIMIT)) ? 3'(8'd63 - ((depth[core] > 8'd63) ? 8'd63 : depth[core])) : 3'(ROOM_LIMIT);

    if (SHARED_CORES) begin : g_room_wide
      always_ff @(posedge clk) begin
        load_room[core] <= room;
      end
    end else begin : g_room
      always_ff @(posedge clk) begin
        load_room[core][1:0] <= room[1:0];
      end

      assign load_room[core][2] = 1'b0;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        eligible[core] <= 1'b0;
      end else begin
        eligible[core] <= configuration.enable[core] && (credits[core] != '0);
      end
    end

    // Where both lanes search a core, the lane without the turn needs two credits.
    if (SHARED_CORES && core >= CORES - TREE_LEAVES && core < TREE_LEAVES) begin : g_spare
      always_ff @(posedge clk) begin
        if (reset) begin
          eligible_spare[core] <= 1'b0;
        end else begin
          eligible_spare[core] <= configuration.enable[core] && (credits[core] > CREDIT_BITS'(1));
        end
      end
    end else begin : g_no_spare
      assign eligible_spare[core] = eligible[core];
    end
  end

  // register the winners
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_win_valid <= '0;
    end else begin
      previous_win_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_win_core <= win_core;
  end

  // pass the credit turn
  if (SHARED_CORES) begin : g_turn
    always_ff @(posedge clk) begin
      if (reset) begin
        turn <= 1'b0;
      end else if (!lane_stuck[turn]) begin
        turn <= !turn;
      end
    end
  end else begin : g_no_turn
    assign turn = 1'b0;
  end

endmodule
