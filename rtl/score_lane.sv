// Leaf scores and comparator tree

module score_lane #(
  parameter int TREE_LEAVES = 64,
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   reset_root,
  input  logic                   hold,
  input  logic                   in_valid,
  input  logic                   in_entry_valid,
  input  logic [5:0]             in_last_core,
  input  logic [2:0]             in_last_domain,
  // Leaves outside the lane's window and most configuration fields are not read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0][10:0]      load,
  input  logic [63:0]            eligible,
  input  logic [63:0]            eligible_spare,
  input  logic                   turn,
  input  dromore_pkg::config_t   configuration,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             survivor_valid,
  output logic [3:0][5:0]        survivor_core
);

  import dromore_pkg::*;

  // A rank is the live bit above the score, so one unsigned compare orders
  // live leaves by score and puts every dead leaf below every live one.
  localparam int RANK_BITS = SCORE_BITS + 1;

  // register the reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // S1 leaf scores
  // Leaf c is core c. Lane 0 searches the lowest TREE_LEAVES cores and lane 1
  // the highest. Leaves outside that window hold a constant dead rank and their
  // compares fold away, so with 32 leaves only two survivors can be valid.
  localparam int FIRST_LEAF = (LANE == 0) ? 0 : CORES - TREE_LEAVES;

  // Where both lanes search every core, a core with a single credit is live only
  // for the lane that holds the credit turn, because stage F refuses it to the
  // other lane and it would hide the rest of its group.
  localparam bit SHARED_CORES = TREE_LEAVES > CORES / 2;

  logic [CORES-1:0][RANK_BITS-1:0] leaf_rank;
  logic [CORES-1:0]                live;

  if (SHARED_CORES) begin : g_live_turn
    assign live = eligible_spare | (eligible & {CORES{turn == 1'(LANE)}});
  end else begin : g_live
    assign live = eligible;
  end

  for (genvar core = 0; core < CORES; core++) begin : g_leaf
    if (core >= FIRST_LEAF && core < FIRST_LEAF + TREE_LEAVES) begin : g_searched
      logic                  core_match;
      logic                  domain_match;
      logic [7:0]            bonus;
      logic [SCORE_BITS-1:0] score;

      // pick the affinity bonus
      assign core_match = in_entry_valid && (in_last_core == CORE_BITS'(core));
      assign domain_match = in_entry_valid && (configuration.domain[core] == in_last_domain);
      assign bonus = core_match ? configuration.core_bonus : (domain_match ? configuration.domain_bonus : 8'd0);

      // add it to the load
      assign score = load[core] + {3'b000, bonus};

      // register rank
      always_ff @(posedge clk) begin
        if (reset) begin
          leaf_rank[core][RANK_BITS-1] <= 1'b0;
        end else if (!hold) begin
          leaf_rank[core][RANK_BITS-1] <= in_valid && live[core];
        end
      end

      always_ff @(posedge clk) begin
        if (!hold) begin
          leaf_rank[core][SCORE_BITS-1:0] <= score;
        end
      end
    end else begin : g_unsearched
      assign leaf_rank[core] = '0;
    end
  end

  // pick the best of four, ties low
  // All six compares run side by side, so each stage costs one compare and a
  // select. Two levels of pairwise compares did not fit the cycle.
  function automatic logic [1:0] best_of_four(input logic [3:0][RANK_BITS-1:0] rank);
    logic above_01;
    logic above_02;
    logic above_03;
    logic above_12;
    logic above_13;
    logic above_23;

    // compare every pair
    above_01 = rank[1] > rank[0];
    above_02 = rank[2] > rank[0];
    above_03 = rank[3] > rank[0];
    above_12 = rank[2] > rank[1];
    above_13 = rank[3] > rank[1];
    above_23 = rank[3] > rank[2];

    // take the one that no other beats
    if (above_03 && above_13 && above_23) begin
      return 2'd3;
    end
    if (above_02 && above_12 && !above_23) begin
      return 2'd2;
    end
    if (above_01 && !above_12 && !above_13) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // S2 tree, 64 to 16
  logic [15:0][RANK_BITS-1:0] quad_rank_next;
  logic [15:0][1:0]           quad_index_next;
  logic [15:0][RANK_BITS-1:0] quad_rank;
  logic [15:0][1:0]           quad_index;

  for (genvar quad = 0; quad < 16; quad++) begin : g_quad
    logic [3:0][RANK_BITS-1:0] entrant;

    assign entrant = leaf_rank[4*quad +: 4];
    assign quad_index_next[quad] = best_of_four(entrant);
    assign quad_rank_next[quad] = entrant[quad_index_next[quad]];

    // register quad
    always_ff @(posedge clk) begin
      if (reset) begin
        quad_rank[quad][RANK_BITS-1] <= 1'b0;
      end else if (!hold) begin
        quad_rank[quad][RANK_BITS-1] <= quad_rank_next[quad][RANK_BITS-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!hold) begin
        quad_rank[quad][SCORE_BITS-1:0] <= quad_rank_next[quad][SCORE_BITS-1:0];
        quad_index[quad] <= quad_index_next[quad];
      end
    end
  end

  // S3 tree, 16 to 4
  logic [3:0]      group_valid_next;
  logic [3:0][3:0] group_index_next;
  logic [3:0][3:0] group_index;

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [3:0][RANK_BITS-1:0] entrant;
    logic [3:0][1:0]           entrant_index;
    logic [1:0]                pick;
    logic [RANK_BITS-1:0]      best;

    assign entrant = quad_rank[4*group +: 4];
    assign entrant_index = quad_index[4*group +: 4];
    assign pick = best_of_four(entrant);
    assign best = entrant[pick];
    assign group_valid_next[group] = best[RANK_BITS-1];
    assign group_index_next[group] = {pick, entrant_index[pick]};
  end

  // register survivors
  always_ff @(posedge clk) begin
    if (reset) begin
      survivor_valid <= '0;
    end else if (!hold) begin
      survivor_valid <= group_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      group_index <= group_index_next;
    end
  end

  // form core numbers
  for (genvar group = 0; group < 4; group++) begin : g_survivor
    assign survivor_core[group] = {2'(group), group_index[group]};
  end

endmodule
