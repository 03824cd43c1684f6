// Candidate fetch and final decision

module final_select #(
  parameter int TREE_LEAVES = 64,
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          reset_root,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dromore_pkg::config_t          configuration,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          epoch,

  // per-core registers
  input  logic [63:0][5:0]              credits,
  input  logic [63:0][10:0]             load,
  input  logic [63:0][2:0]              load_room,
  input  logic [1:0]                    lane_win_valid,
  input  logic [1:0][5:0]               lane_win_core,
  input  logic [1:0]                    previous_win_valid,
  input  logic [1:0][5:0]               previous_win_core,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          turn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                    credit_valid,
  input  logic [1:0][5:0]               credit_core,
  input  logic [1:0][3:0]               credit_count,
  input  logic                          core_write_valid,
  input  logic [5:0]                    core_write_core,
  input  logic [5:0]                    core_write_size,

  // descriptor at F0
  input  logic                          fetch_valid,
  input  logic [12:0]                   fetch_index,
  input  logic                          fetch_entry_valid,
  input  logic [5:0]                    fetch_last_core,
  input  logic [2:0]                    fetch_last_domain,
  input  logic [63:0]                   fetch_last_select,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    survivor_valid,
  input  logic [3:0][5:0]               survivor_core,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [59:0]                   head_payload,

  // parked head
  input  logic                          release_valid,
  input  logic [1:0]                    release_slot,
  input  logic [59:0]                   release_payload,
  input  logic                          place_stall,

  // decision at F, to the per-core registers
  output logic                          win_valid,
  output logic [5:0]                    win_core,
  output logic                          lane_stuck,

  // registered state for the lane
  output logic                          final_valid,
  output logic [12:0]                   final_index,
  output logic                          replay,
  output logic                          retire,
  output logic [3:0][12:0]              slot_index,
  output logic [3:0]                    slot_went,
  output logic                          park_valid,
  output logic [1:0]                    park_slot,
  output logic [59:0]                   park_payload,
  output logic                          release_done,

  // stage D0
  output logic                          writeback_valid,
  output logic [12:0]                   writeback_index,
  output logic [5:0]                    writeback_core,
  output logic [2:0]                    writeback_domain,
  output logic                          increment_valid,
  output logic [12:0]                   increment_index,
  output logic                          place_valid,
  output dromore_pkg::dispatch_word_t   place_word
);

  import dromore_pkg::*;

  localparam int CANDIDATES = 5;
  localparam int LAST = 4;
  localparam int FIRST_LEAF = (LANE == 0) ? 0 : CORES - TREE_LEAVES;
  localparam int PARKING = 64;

  // A candidate can win once a lane per cycle, and twice a cycle only where the
  // two lanes search the same cores.
  localparam bit SHARED_CORES = TREE_LEAVES > CORES / 2;
  localparam int VARIANTS = SHARED_CORES ? 3 : 2;

  // With 32 leaves or fewer every core that a lane can choose lies in its own
  // half, so the winners of the other lane are left out of the compares.
  localparam logic [1:0] WINNER_LANES = SHARED_CORES ? 2'b11 : 2'(1 << LANE);

  // register the reset
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  // count winners on a core
  function automatic logic [1:0] taken_count(input logic [CORE_BITS-1:0] core,
                                             input logic [1:0] valid,
                                             input logic [1:0][CORE_BITS-1:0] winner);
    logic first;
    logic second;
    first = valid[0] && (winner[0] == core);
    second = valid[1] && (winner[1] == core);
    return {first && second, first ^ second};
  endfunction

  // pick the credit check for this turn
  // Bit n of a credit check is credits > n, so the holder of the turn needs bit
  // taken and the other lane bit taken + 1.
  function automatic logic credit_ok(input logic [3:0] check, input logic [1:0] taken, input logic holder);
    logic [1:0] level;
    level = taken + {1'b0, !holder};
    return check[level];
  endfunction

  // compare credits against one to four
  // Credit returns and core writes of this cycle land in the registers at the
  // same edge, so they are added here to judge the core by current figures.
  function automatic logic [3:0] credit_levels(input logic [CREDIT_BITS-1:0] core_credits,
                                               input logic [CORE_BITS-1:0] core,
                                               input logic [1:0] returned_valid,
                                               input logic [1:0][CORE_BITS-1:0] returned_core,
                                               input logic [1:0][COUNT_BITS-1:0] returned_count,
                                               input logic written,
                                               input logic [CORE_BITS-1:0] written_core,
                                               input logic [CREDIT_BITS-1:0] written_size);
    logic [7:0] total;
    total = {2'b00, core_credits};
    for (int stream = 0; stream < 2; stream++) begin
      if (returned_valid[stream] && (returned_core[stream] == core)) begin
        total += {4'd0, returned_count[stream]};
      end
    end
    if (written && (written_core == core)) begin
      total = {2'b00, written_size};
    end
    for (int level = 0; level < 4; level++) begin
      credit_levels[level] = total > 8'(level);
    end
  endfunction

  // select one core by a one-hot vector
  function automatic logic [CREDIT_BITS-1:0] pick_credits(input logic [63:0] select,
                                                          input logic [63:0][CREDIT_BITS-1:0] value);
    pick_credits = '0;
    for (int core = 0; core < CORES; core++) begin
      pick_credits |= select[core] ? value[core] : '0;
    end
  endfunction

  function automatic logic [LOAD_BITS-1:0] pick_load(input logic [63:0] select,
                                                     input logic [63:0][LOAD_BITS-1:0] value);
    pick_load = '0;
    for (int core = 0; core < CORES; core++) begin
      pick_load |= select[core] ? value[core] : '0;
    end
  endfunction

  function automatic logic [DOMAIN_BITS-1:0] pick_domain_of(input logic [63:0] select,
                                                            input logic [63:0][DOMAIN_BITS-1:0] value);
    pick_domain_of = '0;
    for (int core = 0; core < CORES; core++) begin
      pick_domain_of |= select[core] ? value[core] : '0;
    end
  endfunction

  function automatic logic [2:0] pick_room(input logic [63:0] select,
                                            input logic [63:0][2:0] value);
    pick_room = '0;
    for (int core = 0; core < CORES; core++) begin
      pick_room |= select[core] ? value[core] : '0;
    end
  endfunction

  // lower a load for more dispatches, then add an offset
  // Each dispatch takes one credit and raises the depth term while the depth is
  // below 63, and the load stops at zero.
  function automatic logic [SCORE_BITS:0] lowered(input logic [LOAD_BITS-1:0] core_load,
                                                  input logic [2:0] room,
                                                  input logic [2:0] dispatches,
                                                  input logic [3:0] credit_weight,
                                                  input logic [3:0] depth_weight,
                                                  input logic [SCORE_BITS:0] offset);
    logic [2:0] steps;
    logic [6:0] drop;
    steps = (dispatches < room) ? dispatches : room;
    drop = 7'({4'd0, dispatches} * {3'd0, credit_weight}) + 7'({4'd0, steps} * {3'd0, depth_weight});
    if ({4'd0, drop} >= core_load) begin
      return offset;
    end
    return offset + {1'b0, core_load} - {5'd0, drop};
  endfunction

  // map a winner count to its precomputed variant
  function automatic int pick_variant(input logic [1:0] taken);
    return (int'(taken) < VARIANTS) ? int'(taken) : VARIANTS - 1;
  endfunction

  // gather the F0 candidates
  // Groups of 16 cores outside the lane's search window never have a survivor.
  logic [CANDIDATES-1:0][CORE_BITS-1:0] fetch_core;
  logic [CANDIDATES-1:0]                fetch_present;

  for (genvar group = 0; group < 4; group++) begin : g_survivor
    if ((16 * group < FIRST_LEAF + TREE_LEAVES) && (16 * group + 16 > FIRST_LEAF)) begin : g_searched
      assign fetch_core[group] = {2'(group), survivor_core[group][3:0]};
      assign fetch_present[group] = fetch_valid && survivor_valid[group];
    end else begin : g_outside
      assign fetch_core[group] = {2'(group), 4'd0};
      assign fetch_present[group] = 1'b0;
    end
  end

  assign fetch_core[LAST] = fetch_last_core;
  assign fetch_present[LAST] = fetch_valid && fetch_entry_valid;

  // fetch scores and credit checks at F0
  // The registered load lags the counters by a cycle, so each score is lowered
  // here for the winners of the cycle before, and for each count of this
  // cycle's winners, which then picks one. Credit checks are exact once F
  // corrects them for the winners of the cycle before.
  logic [CANDIDATES-1:0][LOAD_BITS-1:0]   fetch_load;
  logic [CANDIDATES-1:0][2:0]             fetch_room;
  logic [CANDIDATES-1:0][1:0]             fetch_before;
  logic [LAST-1:0][VARIANTS-1:0][SCORE_BITS-1:0] fetch_score;
  logic [CANDIDATES-1:0][3:0]             fetch_credit;
  logic [CANDIDATES-1:0]                  fetch_enable;
  logic [CANDIDATES-1:0][DOMAIN_BITS-1:0] fetch_domain;
  logic [CANDIDATES-1:0][1:0]             fetch_taken;
  logic [LAST-1:0][SCORE_BITS-1:0]        fetch_score_now;

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_fetch
    logic [CREDIT_BITS-1:0] core_credits;

    // read the core registers
    if (candidate < LAST) begin : g_group
      logic [3:0] member;

      assign member = fetch_core[candidate][3:0];
      assign core_credits = credits[{2'(candidate), member}];
      assign fetch_load[candidate] = load[{2'(candidate), member}];
      assign fetch_room[candidate] = load_room[{2'(candidate), member}];
      assign fetch_enable[candidate] = configuration.enable[{2'(candidate), member}];
      assign fetch_domain[candidate] = configuration.domain[{2'(candidate), member}];
    end else begin : g_last
      assign core_credits = pick_credits(fetch_last_select, credits);
      assign fetch_load[candidate] = pick_load(fetch_last_select, load);
      assign fetch_room[candidate] = pick_room(fetch_last_select, load_room);
      assign fetch_enable[candidate] = |(fetch_last_select & configuration.enable);
      assign fetch_domain[candidate] = pick_domain_of(fetch_last_select, configuration.domain);
    end

    // count the winners of the cycle before on the candidate
    assign fetch_before[candidate] = taken_count(fetch_core[candidate], previous_win_valid & WINNER_LANES, previous_win_core);

    // add either bonus to the load lowered for each winner count
    if (candidate < LAST) begin : g_score
      logic                  core_match;
      logic                  domain_match;
      logic [7:0]            bonus;

      assign core_match = fetch_entry_valid && (fetch_core[candidate] == fetch_last_core);
      assign domain_match = fetch_entry_valid && (fetch_domain[candidate] == fetch_last_domain);
      assign bonus = core_match ? configuration.core_bonus : (domain_match ? configuration.domain_bonus : 8'd0);

      for (genvar variant = 0; variant < VARIANTS; variant++) begin : g_variant
        logic [SCORE_BITS:0] score;

        assign score = lowered(fetch_load[candidate], fetch_room[candidate],
                               3'(fetch_before[candidate]) + 3'(variant),
                               configuration.credit_weight, configuration.depth_weight, {4'd0, bonus});
        assign fetch_score[candidate][variant] = score[SCORE_BITS-1:0];
      end
    end

    assign fetch_credit[candidate] = credit_levels(core_credits, fetch_core[candidate],
                                                   credit_valid, credit_core, credit_count,
                                                   core_write_valid, core_write_core, core_write_size);

    // count this cycle's winners on the candidate
    // The count is registered for the credit check, so the late winners never reach the F logic.
    assign fetch_taken[candidate] = taken_count(fetch_core[candidate], lane_win_valid & WINNER_LANES, lane_win_core);

    // select the score for this cycle's winners
    // The winners arrive late, so only this select sits between them and the
    // F registers, and the loop through F keeps its compare from registers.
    if (candidate < LAST) begin : g_now
      assign fetch_score_now[candidate] = fetch_score[candidate][pick_variant(fetch_taken[candidate])];
    end
  end

  // add the hysteresis to the last core
  // Add the bonus to the hysteresis first, because both are ready long before
  // the fetched load.
  logic [SCORE_BITS:0]                    limit_offset;
  logic [VARIANTS-1:0][SCORE_BITS:0]      fetch_limit;

  assign limit_offset = {1'b0, configuration.hysteresis} + {4'd0, fetch_entry_valid ? configuration.core_bonus : 8'd0};

  for (genvar variant = 0; variant < VARIANTS; variant++) begin : g_limit
    assign fetch_limit[variant] = lowered(fetch_load[LAST], fetch_room[LAST], 3'(fetch_before[LAST]) + 3'(variant),
                                          configuration.credit_weight, configuration.depth_weight, limit_offset);
  end

  // register stage F
  logic                                   stage_valid;
  logic [INDEX_BITS-1:0]                  stage_index;
  logic                                   stage_entry_valid;
  logic [DOMAIN_BITS-1:0]                 stage_last_domain;
  logic [CANDIDATES-1:0][CORE_BITS-1:0]   stage_core;
  logic [CANDIDATES-1:0]                  stage_present;
  logic [CANDIDATES-1:0]                  stage_enable;
  logic [CANDIDATES-1:0][DOMAIN_BITS-1:0] stage_domain;
  logic [LAST-1:0][SCORE_BITS-1:0]        stage_score;
  logic [CANDIDATES-1:0][3:0]             stage_credit;
  logic [CANDIDATES-1:0][1:0]             stage_taken;
  logic [SCORE_BITS:0]                    stage_limit;
  logic                                   fail;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= fetch_valid && !fail;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= fetch_index;
    stage_entry_valid <= fetch_entry_valid;
    stage_last_domain <= fetch_last_domain;
    stage_core <= fetch_core;
    stage_present <= fetch_present;
    stage_enable <= fetch_enable;
    stage_domain <= fetch_domain;
    stage_score <= fetch_score_now;
    stage_credit <= fetch_credit;
    stage_taken <= fetch_taken;
    stage_limit <= fetch_limit[pick_variant(fetch_taken[LAST])];
  end

  assign final_valid = stage_valid;
  assign final_index = stage_index;

  // find the eligible candidates
  logic                  holds_turn;
  logic [CANDIDATES-1:0] eligible;
  logic                  any_eligible;

  // Each lane holds the turn for its own cores where the searches are disjoint.
  // Where they overlap, g_shared_turn below judges the candidates.
  assign holds_turn = (TREE_LEAVES <= CORES / 2) || (turn == 1'(LANE));

  if (!SHARED_CORES) begin : g_own_eligible
    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_eligible
      assign eligible[candidate] = stage_present[candidate] && stage_enable[candidate]
                                 && credit_ok(stage_credit[candidate], stage_taken[candidate], holds_turn);
    end
  end

  assign any_eligible = |eligible;

  // pick among the eligible candidates
  // The last core competes with its score plus the hysteresis and wins ties, so
  // it is picked exactly when the flow stays. Otherwise the pick is the best
  // eligible core. Survivors are in core order, so the lower candidate wins a
  // tie. Every pair is compared from registers to keep the loop shallow.
  logic [CANDIDATES-1:0][SCORE_BITS:0] rank;
  logic [CANDIDATES-1:0]               pick;
  logic                                stay;

  for (genvar candidate = 0; candidate < LAST; candidate++) begin : g_rank
    assign rank[candidate] = {1'b0, stage_score[candidate]};
  end

  assign rank[LAST] = stage_limit;

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_pick
    logic [CANDIDATES-1:0] beats;

    for (genvar other = 0; other < CANDIDATES; other++) begin : g_other
      if (other == candidate) begin : g_self
        assign beats[other] = 1'b1;
      end else if (candidate == LAST) begin : g_last
        assign beats[other] = (rank[candidate] >= rank[other]) || !eligible[other];
      end else if (other == LAST || other < candidate) begin : g_after
        assign beats[other] = (rank[candidate] > rank[other]) || !eligible[other];
      end else begin : g_before
        assign beats[other] = (rank[candidate] >= rank[other]) || !eligible[other];
      end
    end

    assign pick[candidate] = eligible[candidate] && (&beats);
  end

  assign stay = pick[LAST];

  logic [CORE_BITS-1:0]   pick_core;
  logic [DOMAIN_BITS-1:0] pick_domain;

  always_comb begin
    pick_core = '0;
    pick_domain = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      pick_core |= pick[candidate] ? stage_core[candidate] : '0;
      pick_domain |= pick[candidate] ? stage_domain[candidate] : '0;
    end
  end

  // match the migration slots
  logic [SLOTS-1:0]                   slot_valid;
  logic [SLOTS-1:0][CORE_BITS-1:0]    slot_target;
  logic [SLOTS-1:0][DOMAIN_BITS-1:0]  slot_domain;
  logic [SLOTS-1:0][6:0]              slot_count;
  logic [SLOTS-1:0]                   slot_match;
  logic                               any_match;
  logic [1:0]                         match_slot;
  logic                               any_free;
  logic [1:0]                         free_slot;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign slot_match[slot] = slot_valid[slot] && (slot_index[slot] == stage_index);
  end

  assign any_match = |slot_match;
  assign any_free = !(&slot_valid);

  always_comb begin
    match_slot = '0;
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_match[slot]) begin
        match_slot = 2'(slot);
      end
      if (!slot_valid[slot]) begin
        free_slot = 2'(slot);
      end
    end
  end

  // count the parked descriptors
  logic [6:0] parked;
  logic       parking_full;

  assign parking_full = (parked == 7'(PARKING));

  // decide the new descriptor
  logic dispatch_new;
  logic park_new;
  logic move_new;

  assign move_new = stage_entry_valid && !stay && any_eligible && any_free;
  assign dispatch_new = stage_valid && !any_match && !place_stall && (stage_entry_valid ? stay : any_eligible);
  assign park_new = stage_valid && !parking_full && (any_match || move_new);
  assign fail = stage_valid && !dispatch_new && !park_new;

  // resolve the entry that the decision leaves
  logic [CORE_BITS-1:0]   decide_core;
  logic [DOMAIN_BITS-1:0] decide_domain;
  logic [1:0]             park_to;

  assign decide_core = any_match ? slot_target[match_slot] : pick_core;
  assign decide_domain = any_match ? slot_domain[match_slot] : pick_domain;
  assign park_to = any_match ? match_slot : free_slot;

  // register the parked head
  // Parking learns of a release a cycle late and offers the same head once
  // more, so the offer is dropped while the release is still being reported.
  logic                   release_seen;
  logic [1:0]             release_seen_slot;
  logic [63:0]            release_seen_select;
  logic                   release_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_seen <= 1'b0;
    end else begin
      release_seen <= release_valid && !release_fire && !release_done;
    end
  end

  always_ff @(posedge clk) begin
    release_seen_slot <= release_slot;
    release_seen_select <= 64'(1) << slot_target[release_slot];
  end

  // fetch the target of the parked head
  // The fetch takes one cycle here, so F only picks the credit check.
  logic                   release_ready;
  logic [1:0]             release_from;
  logic [CORE_BITS-1:0]   release_core;
  logic [DOMAIN_BITS-1:0] release_domain;
  logic [3:0]             release_credit;
  logic [1:0]             release_taken;
  logic [INDEX_BITS-1:0]  release_index;
  logic [CORE_BITS-1:0]   release_target;

  assign release_target = slot_target[release_seen_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      release_ready <= 1'b0;
    end else begin
      release_ready <= release_seen && !release_fire;
    end
  end

  always_ff @(posedge clk) begin
    release_from <= release_seen_slot;
    release_core <= release_target;
    release_domain <= pick_domain_of(release_seen_select, configuration.domain);
    release_index <= slot_index[release_seen_slot];
    release_taken <= taken_count(release_target, lane_win_valid & WINNER_LANES, lane_win_core);
    release_credit <= credit_levels(pick_credits(release_seen_select, credits), release_target,
                                    credit_valid, credit_core, credit_count,
                                    core_write_valid, core_write_core, core_write_size);
  end

  // release the parked head
  // A released descriptor needs the credits of the turn but not the enable.
  // It takes F only when no new descriptor is there.
  if (!SHARED_CORES) begin : g_own_release
    assign release_fire = release_ready && !stage_valid && !place_stall
                        && credit_ok(release_credit, release_taken, holds_turn);
  end

  // drive the winner to the per-core registers
  assign win_valid = dispatch_new || release_fire;
  assign win_core = stage_valid ? pick_core : release_core;

  // keep the turn while a descriptor waits for the last credit of a core
  // Waits of any other kind pass the turn, because holding it would only keep
  // the other lane from the cores that have a single credit.
  logic [CANDIDATES-1:0] short_of_credit;
  logic                  credit_fail;
  logic                  waiting;

  // Without the turn nothing reads lane_stuck, so the plain rule stays.
  if (!SHARED_CORES) begin : g_own_wait
    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_short
      assign short_of_credit[candidate] = stage_present[candidate] && stage_enable[candidate]
                                        && !credit_ok(stage_credit[candidate], stage_taken[candidate], holds_turn);
    end

    assign credit_fail = fail && !place_stall && !any_match && (|short_of_credit);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
    end else if (stage_valid) begin
      waiting <= credit_fail;
    end
  end

  if (!SHARED_CORES) begin : g_own_stuck
    assign lane_stuck = credit_fail || (waiting && !stage_valid)
                      || (release_ready && !stage_valid && !place_stall && !release_fire);
  end

  // judge credits and waits where both lanes search some cores
  // A lane needs one credit on a core that the other lane never searches, and
  // it keeps the turn only while it waits for the credit of a shared core. A
  // search that found no live leaf waits for credit when it passed over an
  // enabled shared core for want of credit, none for the lane that held the
  // turn at S1 and at most one for the other. These flags are registered as
  // eligible is and follow the descriptor from S1 to F0 beside the tree. A flow
  // whose last core lacks credit waits for it only when no other candidate is
  // eligible, because otherwise it waits for a slot or for room to park, and a
  // flow that must move also needs a free slot and room to park.
  if (SHARED_CORES) begin : g_shared_turn
    logic [CANDIDATES-1:0] stage_shared;
    logic                  release_shared;
    logic [CORES-1:0]      none_core;
    logic [CORES-1:0]      single_core;
    logic [1:0]            credit_low;
    logic [3:1]            search_short;
    logic                  stage_short;
    logic                  move_wait;

    // tell the cores that both lanes search
    // Lane 0 alone searches the cores below CORES - TREE_LEAVES and lane 1
    // alone those from TREE_LEAVES up.
    function automatic logic shared_core(input logic [CORE_BITS-1:0] core);
      return (int'(core) >= CORES - TREE_LEAVES) && (int'(core) < TREE_LEAVES);
    endfunction

    // register the shared flags of the candidates and the release target
    always_ff @(posedge clk) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        stage_shared[candidate] <= shared_core(fetch_core[candidate]);
      end
      release_shared <= shared_core(release_target);
    end

    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
      assign eligible[candidate] = stage_present[candidate] && stage_enable[candidate]
                                 && credit_ok(stage_credit[candidate], stage_taken[candidate],
                                              holds_turn || !stage_shared[candidate]);
      assign short_of_credit[candidate] = stage_present[candidate] && stage_enable[candidate]
                                        && stage_shared[candidate]
                                        && !credit_ok(stage_credit[candidate], stage_taken[candidate], holds_turn);
    end

    assign release_fire = release_ready && !stage_valid && !place_stall
                        && credit_ok(release_credit, release_taken, holds_turn || !release_shared);

    // flag the shared cores short of credit
    for (genvar core = 0; core < CORES; core++) begin : g_core
      if (core >= CORES - TREE_LEAVES && core < TREE_LEAVES) begin : g_shared
        assign none_core[core] = configuration.enable[core] && (credits[core] == '0);
        assign single_core[core] = configuration.enable[core] && (credits[core] <= CREDIT_BITS'(1));
      end else begin : g_alone
        assign none_core[core] = 1'b0;
        assign single_core[core] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      credit_low <= {|single_core, |none_core};
      search_short <= {search_short[2:1], credit_low[turn != 1'(LANE)]};
      stage_short <= fetch_valid && !(|fetch_present[LAST-1:0]) && search_short[3];
    end

    // decide whether the failure waits for credit
    assign move_wait = ((|short_of_credit[LAST-1:0]) || stage_short)
                     && (!stage_entry_valid || (any_free && !parking_full));
    assign credit_fail = fail && !place_stall && !any_match && !any_eligible
                       && (short_of_credit[LAST] || move_wait);

    assign lane_stuck = credit_fail || (waiting && !stage_valid)
                      || (release_ready && release_shared && !stage_valid && !place_stall && !release_fire);
  end

  // track the migration slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic start;
    logic join_slot;
    logic leave;

    assign start = park_new && !any_match && (free_slot == 2'(slot));
    assign join_slot = park_new && any_match && (match_slot == 2'(slot));
    assign leave = release_fire && (release_from == 2'(slot));

    // free the slot with its last parked descriptor
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[slot] <= 1'b0;
      end else if (start) begin
        slot_valid[slot] <= 1'b1;
      end else if (leave && (slot_count[slot] == 7'd1)) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        slot_index[slot] <= stage_index;
        slot_target[slot] <= pick_core;
        slot_domain[slot] <= pick_domain;
        slot_count[slot] <= 7'd1;
        slot_went[slot] <= 1'b0;
      end else if (join_slot) begin
        slot_count[slot] <= slot_count[slot] + 7'd1;
      end else if (leave) begin
        slot_count[slot] <= slot_count[slot] - 7'd1;
        slot_went[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parked <= '0;
    end else begin
      parked <= parked + 7'(park_new) - 7'(release_fire);
    end
  end

  // skip write-backs that change nothing
  // The descriptor carries every earlier decision of its flow, so an unchanged
  // entry is already in the table or on its way there.
  logic entry_changed;

  assign entry_changed = !stage_entry_valid
                       || (decide_core != stage_core[LAST])
                       || (decide_domain != stage_last_domain);

  // register the D0 controls
  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid <= 1'b0;
      writeback_valid <= 1'b0;
      park_valid <= 1'b0;
      release_done <= 1'b0;
      replay <= 1'b0;
      retire <= 1'b0;
    end else begin
      place_valid <= win_valid;
      writeback_valid <= (dispatch_new || park_new) && entry_changed;
      park_valid <= park_new;
      release_done <= release_fire;
      replay <= fail;
      retire <= dispatch_new || park_new;
    end
  end

  // register the D0 word
  logic                    word_enable;
  logic                    word_clock;
  logic [PAYLOAD_BITS-1:0] word_payload;
  logic [CORE_BITS-1:0]    word_core;
  logic [DOMAIN_BITS-1:0]  word_domain;
  logic [INDEX_BITS-1:0]   word_index;

  assign word_enable = stage_valid || release_ready;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_payload <= stage_valid ? head_payload : release_payload;
    word_core <= stage_valid ? decide_core : release_core;
    word_domain <= stage_valid ? decide_domain : release_domain;
    word_index <= stage_valid ? stage_index : release_index;
    park_slot <= park_to;
  end

  // form the D0 outputs
  assign writeback_index = word_index;
  assign writeback_core = word_core;
  assign writeback_domain = word_domain;
  assign increment_valid = place_valid;
  assign increment_index = word_index;
  assign park_payload = word_payload;

  always_comb begin
    place_word = '0;
    place_word.opcode = RSP_PLACEMENT;
    place_word.payload = word_payload;
    place_word.core = word_core;
    place_word.domain = word_domain;
    place_word.index = word_index;
    place_word.epoch = epoch;
  end

endmodule
