// Dromore-LBS top

module dromore #(
  parameter int TREE_LEAVES = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // ingress, west
  input  logic         ing0_valid,
  input  logic [127:0] ing0_data,
  output logic         ing0_ready,
  input  logic         ing1_valid,
  input  logic [127:0] ing1_data,
  output logic         ing1_ready,

  // completion return, north
  input  logic         cpl0_valid,
  input  logic [31:0]  cpl0_data,
  output logic         cpl0_ready,
  input  logic         cpl1_valid,
  input  logic [31:0]  cpl1_data,
  output logic         cpl1_ready,

  // dispatch, east
  output logic         dsp0_valid,
  output logic [127:0] dsp0_data,
  input  logic         dsp0_ready,
  output logic         dsp1_valid,
  output logic [127:0] dsp1_data,
  input  logic         dsp1_ready,

  // test, south
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         shift_clk0,
  input  logic         shift_clk1,
  input  logic         shift_clk2,
  input  logic         shift_clk3,
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [31:0]  scan_out
);

  import dromore_pkg::*;

  // scan is stitched by the flow
  assign scan_out = '0;

  // reset
  logic port_reset;
  logic reset_root;
  logic clear_done;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_reset (port_reset),
    .reset_root (reset_root)
  );

  // ingress and configuration
  logic [1:0]                 lane_valid;
  work_t [1:0]                lane_work;
  logic [1:0]                 lane_pop;
  logic [1:0]                 config_valid;
  config_packet_t [1:0]       config_packet;
  logic [1:0]                 config_ready;
  logic [1:0]                 work_dropped;
  config_t                    configuration;
  logic                       core_write_valid;
  logic [5:0]                 core_write_core;
  logic [5:0]                 core_write_size;
  logic                       epoch;
  logic [1:0]                 response_valid;
  dispatch_word_t [1:0]       response_word;
  logic [1:0]                 response_ready;
  logic [1:0]                 return_dropped;

  ingress u_ingress (
    .clk           (clk),
    .reset_root    (reset_root),
    .port_reset    (port_reset),
    .clear_done    (clear_done),
    .accept        (configuration.accept),
    .ing0_valid    (ing0_valid),
    .ing0_data     (ing0_data),
    .ing0_ready    (ing0_ready),
    .ing1_valid    (ing1_valid),
    .ing1_data     (ing1_data),
    .ing1_ready    (ing1_ready),
    .lane_valid    (lane_valid),
    .lane_work     (lane_work),
    .lane_pop      (lane_pop),
    .config_valid  (config_valid),
    .config_packet (config_packet),
    .config_ready  (config_ready),
    .work_dropped  (work_dropped)
  );

  // per-core state
  logic [63:0][5:0]  credits;
  logic [63:0][7:0]  depth;
  logic [63:0][10:0] load;
  logic [63:0]       eligible;
  logic [63:0]       eligible_spare;
  logic [63:0][2:0]  load_room;
  logic [1:0]        previous_win_valid;
  logic [1:0][5:0]   previous_win_core;
  logic              turn;
  logic [1:0]        win_valid;
  logic [1:0][5:0]   win_core;
  logic [1:0]        lane_stuck;
  logic [1:0]        completion_valid;
  logic [1:0][5:0]   completion_core;
  logic [1:0][3:0]   completion_count;
  logic [1:0]        credit_valid;
  logic [1:0][5:0]   credit_core;
  logic [1:0][3:0]   credit_count;

  config_regs u_config (
    .clk              (clk),
    .reset_root       (reset_root),
    .packet_valid     (config_valid),
    .packet           (config_packet),
    .packet_ready     (config_ready),
    .configuration    (configuration),
    .core_write_valid (core_write_valid),
    .core_write_core  (core_write_core),
    .core_write_size  (core_write_size),
    .credits          (credits),
    .depth            (depth),
    .work_dropped     (work_dropped),
    .return_dropped   (return_dropped),
    .epoch            (epoch),
    .response_valid   (response_valid),
    .response_word    (response_word),
    .response_ready   (response_ready)
  );

  core_state #(
    .TREE_LEAVES (TREE_LEAVES)
  ) u_core_state (
    .clk                (clk),
    .reset_root         (reset_root),
    .configuration      (configuration),
    .core_write_valid   (core_write_valid),
    .core_write_core    (core_write_core),
    .core_write_size    (core_write_size),
    .win_valid          (win_valid),
    .win_core           (win_core),
    .lane_stuck         (lane_stuck),
    .completion_valid   (completion_valid),
    .completion_core    (completion_core),
    .completion_count   (completion_count),
    .credit_valid       (credit_valid),
    .credit_core        (credit_core),
    .credit_count       (credit_count),
    .credits            (credits),
    .depth              (depth),
    .load               (load),
    .load_room          (load_room),
    .eligible           (eligible),
    .eligible_spare     (eligible_spare),
    .previous_win_valid (previous_win_valid),
    .previous_win_core  (previous_win_core),
    .turn               (turn)
  );

  // lane signals
  logic [1:0]              score_valid;
  logic [1:0]              score_entry_valid;
  logic [1:0][5:0]         score_last_core;
  logic [1:0][2:0]         score_last_domain;
  logic [1:0]              fetch_valid;
  logic [1:0][12:0]        fetch_index;
  logic [1:0]              fetch_entry_valid;
  logic [1:0][5:0]         fetch_last_core;
  logic [1:0][2:0]         fetch_last_domain;
  logic [1:0][63:0]        fetch_last_select;
  logic [1:0][59:0]        head_payload;
  logic [1:0]              table_clear_done;
  logic [1:0][3:0]         survivor_valid;
  logic [1:0][3:0][5:0]    survivor_core;
  logic [1:0]              final_valid;
  logic [1:0][12:0]        final_index;
  logic [1:0]              replay;
  logic [1:0]              retire;
  logic [1:0][3:0][12:0]   slot_index;
  logic [1:0][3:0]         slot_went;
  logic [1:0]              park_valid;
  logic [1:0][1:0]         park_slot;
  logic [1:0][59:0]        park_payload;
  logic [1:0]              release_done;
  logic [1:0]              writeback_valid;
  logic [1:0][12:0]        writeback_index;
  logic [1:0][5:0]         writeback_core;
  logic [1:0][2:0]         writeback_domain;
  logic [1:0]              increment_valid;
  logic [1:0][12:0]        increment_index;
  logic [1:0]              place_valid;
  dispatch_word_t [1:0]    place_word;
  logic [1:0]              place_stall;
  logic [1:0]              release_valid;
  logic [1:0][1:0]         release_slot;
  logic [1:0][59:0]        release_payload;
  logic [1:0]              check_valid;
  logic [1:0][12:0]        check_index;
  logic [1:0]              check_done;
  logic [1:0]              check_zero;

  // lane 0
  flow_table u_flow_table0 (
    .clk               (clk),
    .reset_root        (reset_root),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid[0]),
    .lane_work         (lane_work[0]),
    .lane_pop          (lane_pop[0]),
    .release_pending   (release_valid[0]),
    .final_valid       (final_valid[0]),
    .final_bank        (final_index[0][11]),
    .replay            (replay[0]),
    .retire            (retire[0]),
    .writeback_valid   (writeback_valid[0]),
    .writeback_index   (writeback_index[0][11:0]),
    .writeback_core    (writeback_core[0]),
    .writeback_domain  (writeback_domain[0]),
    .score_valid       (score_valid[0]),
    .score_entry_valid (score_entry_valid[0]),
    .score_last_core   (score_last_core[0]),
    .score_last_domain (score_last_domain[0]),
    .fetch_valid       (fetch_valid[0]),
    .fetch_index       (fetch_index[0]),
    .fetch_entry_valid (fetch_entry_valid[0]),
    .fetch_last_core   (fetch_last_core[0]),
    .fetch_last_domain (fetch_last_domain[0]),
    .fetch_last_select (fetch_last_select[0]),
    .head_payload      (head_payload[0]),
    .clear_done        (table_clear_done[0])
  );

  score_lane #(
    .TREE_LEAVES (TREE_LEAVES),
    .LANE        (0)
  ) u_score_lane0 (
    .clk            (clk),
    .reset_root     (reset_root),
    .hold           (1'b0),
    .in_valid       (score_valid[0]),
    .in_entry_valid (score_entry_valid[0]),
    .in_last_core   (score_last_core[0]),
    .in_last_domain (score_last_domain[0]),
    .load           (load),
    .eligible       (eligible),
    .eligible_spare (eligible_spare),
    .turn           (turn),
    .configuration  (configuration),
    .survivor_valid (survivor_valid[0]),
    .survivor_core  (survivor_core[0])
  );

  final_select #(
    .TREE_LEAVES (TREE_LEAVES),
    .LANE        (0)
  ) u_final_select0 (
    .clk               (clk),
    .reset_root        (reset_root),
    .scan_en           (scan_en),
    .configuration     (configuration),
    .epoch             (epoch),
    .credits           (credits),
    .load              (load),
    .load_room         (load_room),
    .lane_win_valid    (win_valid),
    .lane_win_core     (win_core),
    .previous_win_valid (previous_win_valid),
    .previous_win_core  (previous_win_core),
    .turn              (turn),
    .credit_valid      (credit_valid),
    .credit_core       (credit_core),
    .credit_count      (credit_count),
    .core_write_valid  (core_write_valid),
    .core_write_core   (core_write_core),
    .core_write_size   (core_write_size),
    .fetch_valid       (fetch_valid[0]),
    .fetch_index       (fetch_index[0]),
    .fetch_entry_valid (fetch_entry_valid[0]),
    .fetch_last_core   (fetch_last_core[0]),
    .fetch_last_domain (fetch_last_domain[0]),
    .fetch_last_select (fetch_last_select[0]),
    .survivor_valid    (survivor_valid[0]),
    .survivor_core     (survivor_core[0]),
    .head_payload      (head_payload[0]),
    .release_valid     (release_valid[0]),
    .release_slot      (release_slot[0]),
    .release_payload   (release_payload[0]),
    .place_stall       (place_stall[0]),
    .win_valid         (win_valid[0]),
    .win_core          (win_core[0]),
    .lane_stuck        (lane_stuck[0]),
    .final_valid       (final_valid[0]),
    .final_index       (final_index[0]),
    .replay            (replay[0]),
    .retire            (retire[0]),
    .slot_index        (slot_index[0]),
    .slot_went         (slot_went[0]),
    .park_valid        (park_valid[0]),
    .park_slot         (park_slot[0]),
    .park_payload      (park_payload[0]),
    .release_done      (release_done[0]),
    .writeback_valid   (writeback_valid[0]),
    .writeback_index   (writeback_index[0]),
    .writeback_core    (writeback_core[0]),
    .writeback_domain  (writeback_domain[0]),
    .increment_valid   (increment_valid[0]),
    .increment_index   (increment_index[0]),
    .place_valid       (place_valid[0]),
    .place_word        (place_word[0])
  );

  parking u_parking0 (
    .clk             (clk),
    .reset_root      (reset_root),
    .scan_en         (scan_en),
    .park_valid      (park_valid[0]),
    .park_slot       (park_slot[0]),
    .park_payload    (park_payload[0]),
    .release_done    (release_done[0]),
    .slot_index      (slot_index[0]),
    .slot_went       (slot_went[0]),
    .check_valid     (check_valid[0]),
    .check_index     (check_index[0]),
    .check_done      (check_done[0]),
    .check_zero      (check_zero[0]),
    .release_valid   (release_valid[0]),
    .release_slot    (release_slot[0]),
    .release_payload (release_payload[0])
  );

  // lane 1
  flow_table u_flow_table1 (
    .clk               (clk),
    .reset_root        (reset_root),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid[1]),
    .lane_work         (lane_work[1]),
    .lane_pop          (lane_pop[1]),
    .release_pending   (release_valid[1]),
    .final_valid       (final_valid[1]),
    .final_bank        (final_index[1][11]),
    .replay            (replay[1]),
    .retire            (retire[1]),
    .writeback_valid   (writeback_valid[1]),
    .writeback_index   (writeback_index[1][11:0]),
    .writeback_core    (writeback_core[1]),
    .writeback_domain  (writeback_domain[1]),
    .score_valid       (score_valid[1]),
    .score_entry_valid (score_entry_valid[1]),
    .score_last_core   (score_last_core[1]),
    .score_last_domain (score_last_domain[1]),
    .fetch_valid       (fetch_valid[1]),
    .fetch_index       (fetch_index[1]),
    .fetch_entry_valid (fetch_entry_valid[1]),
    .fetch_last_core   (fetch_last_core[1]),
    .fetch_last_domain (fetch_last_domain[1]),
    .fetch_last_select (fetch_last_select[1]),
    .head_payload      (head_payload[1]),
    .clear_done        (table_clear_done[1])
  );

  score_lane #(
    .TREE_LEAVES (TREE_LEAVES),
    .LANE        (1)
  ) u_score_lane1 (
    .clk            (clk),
    .reset_root     (reset_root),
    .hold           (1'b0),
    .in_valid       (score_valid[1]),
    .in_entry_valid (score_entry_valid[1]),
    .in_last_core   (score_last_core[1]),
    .in_last_domain (score_last_domain[1]),
    .load           (load),
    .eligible       (eligible),
    .eligible_spare (eligible_spare),
    .turn           (turn),
    .configuration  (configuration),
    .survivor_valid (survivor_valid[1]),
    .survivor_core  (survivor_core[1])
  );

  final_select #(
    .TREE_LEAVES (TREE_LEAVES),
    .LANE        (1)
  ) u_final_select1 (
    .clk               (clk),
    .reset_root        (reset_root),
    .scan_en           (scan_en),
    .configuration     (configuration),
    .epoch             (epoch),
    .credits           (credits),
    .load              (load),
    .load_room         (load_room),
    .lane_win_valid    (win_valid),
    .lane_win_core     (win_core),
    .previous_win_valid (previous_win_valid),
    .previous_win_core  (previous_win_core),
    .turn              (turn),
    .credit_valid      (credit_valid),
    .credit_core       (credit_core),
    .credit_count      (credit_count),
    .core_write_valid  (core_write_valid),
    .core_write_core   (core_write_core),
    .core_write_size   (core_write_size),
    .fetch_valid       (fetch_valid[1]),
    .fetch_index       (fetch_index[1]),
    .fetch_entry_valid (fetch_entry_valid[1]),
    .fetch_last_core   (fetch_last_core[1]),
    .fetch_last_domain (fetch_last_domain[1]),
    .fetch_last_select (fetch_last_select[1]),
    .survivor_valid    (survivor_valid[1]),
    .survivor_core     (survivor_core[1]),
    .head_payload      (head_payload[1]),
    .release_valid     (release_valid[1]),
    .release_slot      (release_slot[1]),
    .release_payload   (release_payload[1]),
    .place_stall       (place_stall[1]),
    .win_valid         (win_valid[1]),
    .win_core          (win_core[1]),
    .lane_stuck        (lane_stuck[1]),
    .final_valid       (final_valid[1]),
    .final_index       (final_index[1]),
    .replay            (replay[1]),
    .retire            (retire[1]),
    .slot_index        (slot_index[1]),
    .slot_went         (slot_went[1]),
    .park_valid        (park_valid[1]),
    .park_slot         (park_slot[1]),
    .park_payload      (park_payload[1]),
    .release_done      (release_done[1]),
    .writeback_valid   (writeback_valid[1]),
    .writeback_index   (writeback_index[1]),
    .writeback_core    (writeback_core[1]),
    .writeback_domain  (writeback_domain[1]),
    .increment_valid   (increment_valid[1]),
    .increment_index   (increment_index[1]),
    .place_valid       (place_valid[1]),
    .place_word        (place_word[1])
  );

  parking u_parking1 (
    .clk             (clk),
    .reset_root      (reset_root),
    .scan_en         (scan_en),
    .park_valid      (park_valid[1]),
    .park_slot       (park_slot[1]),
    .park_payload    (park_payload[1]),
    .release_done    (release_done[1]),
    .slot_index      (slot_index[1]),
    .slot_went       (slot_went[1]),
    .check_valid     (check_valid[1]),
    .check_index     (check_index[1]),
    .check_done      (check_done[1]),
    .check_zero      (check_zero[1]),
    .release_valid   (release_valid[1]),
    .release_slot    (release_slot[1]),
    .release_payload (release_payload[1])
  );

  // in-flight counts and completion ports
  inflight u_inflight (
    .clk              (clk),
    .reset_root       (reset_root),
    .port_reset       (port_reset),
    .scan_en          (scan_en),
    .table_clear_done (table_clear_done),
    .clear_done       (clear_done),
    .accept           (configuration.accept),
    .epoch            (epoch),
    .cpl0_valid       (cpl0_valid),
    .cpl0_data        (cpl0_data),
    .cpl0_ready       (cpl0_ready),
    .cpl1_valid       (cpl1_valid),
    .cpl1_data        (cpl1_data),
    .cpl1_ready       (cpl1_ready),
    .increment_valid  (increment_valid),
    .increment_index  (increment_index),
    .check_valid      (check_valid),
    .check_index      (check_index),
    .check_done       (check_done),
    .check_zero       (check_zero),
    .completion_valid (completion_valid),
    .completion_core  (completion_core),
    .completion_count (completion_count),
    .credit_valid     (credit_valid),
    .credit_core      (credit_core),
    .credit_count     (credit_count),
    .return_dropped   (return_dropped)
  );

  // dispatch streams
  dispatch u_dispatch (
    .clk            (clk),
    .reset_root     (reset_root),
    .port_reset     (port_reset),
    .place_valid    (place_valid),
    .place_word     (place_word),
    .place_stall    (place_stall),
    .response_valid (response_valid),
    .response_word  (response_word),
    .response_ready (response_ready),
    .dsp0_valid     (dsp0_valid),
    .dsp0_data      (dsp0_data),
    .dsp0_ready     (dsp0_ready),
    .dsp1_valid     (dsp1_valid),
    .dsp1_data      (dsp1_data),
    .dsp1_ready     (dsp1_ready)
  );

endmodule
