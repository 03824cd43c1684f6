// Ingress streams and lane queues

module ingress
  import dromore_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_root,
  input  logic                              port_reset,
  input  logic                              clear_done,
  input  logic                              accept,
  input  logic                              ing0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                      ing0_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              ing0_ready,
  input  logic                              ing1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                      ing1_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              ing1_ready,
  output logic [1:0]                        lane_valid,
  output dromore_pkg::work_t [1:0]          lane_work,
  input  logic [1:0]                        lane_pop,
  output logic [1:0]                        config_valid,
  output dromore_pkg::config_packet_t [1:0] config_packet,
  input  logic [1:0]                        config_ready,
  output logic [1:0]                        work_dropped
);

  // Two stage entries carry a stream at full rate behind a registered ready.
  // Work and configuration packets have stage entries of their own, so that a
  // packet never waits behind work that its lane cannot take.
  localparam int STAGE_DEPTH = 2;
  localparam int LANE_DEPTH = 6;
  localparam int LANE_COUNT_BITS = $clog2(LANE_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(LANE_DEPTH);

  // hashed word waiting in a stream
  // The mark counts the work words for the same lane that the other stream had taken in before it.
  typedef struct packed {
    work_t work;
    logic [1:0] mark;
  } staged_t;

  logic reset;
  logic open;
  logic [1:0] port_valid;
  logic [1:0] port_ready;
  logic [1:0][127:0] port_data;
  logic [1:0][1:0] port_opcode;
  logic [1:0] transfer;

  staged_t [1:0] incoming;
  logic [1:0] incoming_work;
  logic [1:0] incoming_config;
  logic [1:0] incoming_lane;
  config_packet_t [1:0] incoming_packet;

  logic [1:0] stage_write;
  logic [1:0] stage_read;
  logic [1:0][1:0] stage_held;
  logic [1:0] packet_write;
  logic [1:0] packet_read;
  logic [1:0][1:0] packet_held;
  logic [1:0][1:0][1:0] lane_written;
  logic [1:0][1:0][1:0] lane_taken;
  logic [1:0] head_valid;
  staged_t [1:0] head;
  logic [1:0] head_work;
  logic [1:0] head_lane;
  logic [1:0] head_clear;
  logic [1:0] head_next;
  logic [1:0] drop;
  logic [1:0] to_config;
  logic [1:0] to_lane;
  logic [1:0] pop;

  logic [1:0][1:0] wants;
  logic [1:0][1:0] sends;
  logic [1:0] room_one;
  logic [1:0] room_two;

  // local reset
  always_ff @(posedge clk) begin
    reset <= reset_root;
  end

  assign open = !reset && clear_done;

  // gather the two streams
  assign port_valid = {ing1_valid, ing0_valid};
  assign port_data = {ing1_data, ing0_data};
  assign transfer = port_valid & port_ready;
  assign ing0_ready = port_ready[0];
  assign ing1_ready = port_ready[1];

  // hash on the way into the stage entry
  for (genvar s = 0; s < 2; s++) begin : g_hash
    assign port_opcode[s] = port_data[s][127:126];
    assign incoming[s].work.index = flow_index(port_data[s][63:0]);
    assign incoming[s].work.tag = flow_tag(port_data[s][63:0]);
    assign incoming[s].work.payload = port_data[s][125:66];
    assign incoming_work[s] = transfer[s] && port_opcode[s] == OP_WORK;
    assign incoming_config[s] = transfer[s] && port_opcode[s] != OP_WORK;
    assign incoming_lane[s] = incoming[s].work.index[INDEX_BITS-1];
    assign incoming_packet[s].opcode = port_opcode[s];
    assign incoming_packet[s].address = incoming[s].work.payload[43:32];
    assign incoming_packet[s].data = incoming[s].work.payload[31:0];
  end

  // An ing0 word taken in the same cycle counts as older than the ing1 word.
  assign incoming[0].mark = lane_written[1][incoming_lane[0]];
  assign incoming[1].mark = lane_written[0][incoming_lane[1]]
                          + 2'(incoming_work[0] && incoming_lane[0] == incoming_lane[1]);

  // stage buffers, which are also the port registers
  for (genvar s = 0; s < 2; s++) begin : g_stage
    staged_t [STAGE_DEPTH-1:0] entry;
    config_packet_t [STAGE_DEPTH-1:0] packet;
    logic [1:0] used;
    logic [1:0] packets_used;

    assign head_valid[s] = stage_held[s] != '0;
    assign head[s] = entry[stage_read[s]];

    for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (incoming_work[s] && stage_write[s] == 1'(i)) begin
          entry[i] <= incoming[s];
        end
      end

      always_ff @(posedge clk) begin
        if (incoming_config[s] && packet_write[s] == 1'(i)) begin
          packet[i] <= incoming_packet[s];
        end
      end
    end

    assign config_valid[s] = packet_held[s] != '0;
    assign config_packet[s] = packet[packet_read[s]];
    assign to_config[s] = config_valid[s] && config_ready[s];

    // move the pointers and the lane counts
    always_ff @(posedge clk) begin
      if (reset) begin
        stage_write[s] <= 1'b0;
        stage_read[s] <= 1'b0;
        stage_held[s] <= '0;
        packet_write[s] <= 1'b0;
        packet_read[s] <= 1'b0;
        packet_held[s] <= '0;
        lane_written[s] <= '0;
        lane_taken[s] <= '0;
      end else begin
        stage_write[s] <= stage_write[s] ^ incoming_work[s];
        stage_read[s] <= stage_read[s] ^ pop[s];
        stage_held[s] <= stage_held[s] - 2'(pop[s]) + 2'(incoming_work[s]);
        packet_write[s] <= packet_write[s] ^ incoming_config[s];
        packet_read[s] <= packet_read[s] ^ to_config[s];
        packet_held[s] <= packet_held[s] - 2'(to_config[s]) + 2'(incoming_config[s]);
        if (incoming_work[s]) begin
          lane_written[s][incoming_lane[s]] <= lane_written[s][incoming_lane[s]] + 2'd1;
        end
        if (pop[s] && head_work[s]) begin
          lane_taken[s][head_lane[s]] <= lane_taken[s][head_lane[s]] + 2'd1;
        end
      end
    end

    // Admit a word only if it still fits, whatever its kind, when nothing leaves after this cycle.
    // port_reset enters directly, so ready clears at the fourth reset edge.
    assign used = stage_held[s] - 2'(pop[s]) + 2'(port_ready[s]);
    assign packets_used = packet_held[s] - 2'(to_config[s]) + 2'(port_ready[s]);

    always_ff @(posedge clk) begin
      if (reset) begin
        port_ready[s] <= 1'b0;
      end else begin
        port_ready[s] <= open && !port_reset && used < 2'(STAGE_DEPTH) && packets_used < 2'(STAGE_DEPTH);
      end
    end
  end

  // decode the stream heads
  // A work head is clear once the other stream has passed on every older word for its lane.
  for (genvar s = 0; s < 2; s++) begin : g_head
    logic [1:0] other_taken;

    assign head_work[s] = head_valid[s];
    assign head_lane[s] = head[s].work.index[INDEX_BITS-1];
    assign other_taken = lane_taken[1-s][head_lane[s]];
    assign head_clear[s] = head[s].mark == other_taken;
    assign head_next[s] = head[s].mark == other_taken + 2'd1;

    assign drop[s] = head_work[s] && !accept && head_clear[s];
    assign to_lane[s] = sends[0][s] || sends[1][s];
    assign pop[s] = drop[s] || to_lane[s];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      work_dropped <= '0;
    end else begin
      work_dropped <= drop;
    end
  end

  // lane queues, circular buffer behind a head register
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    work_t [LANE_DEPTH-1:0] entry;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] second_pointer;
    logic [LANE_COUNT_BITS-1:0] stored;
    logic [1:0] clear_now;
    logic [1:0] follow;
    logic second_first;
    logic [1:0] pushes;
    logic even_first;
    logic even_from_one;
    logic odd_from_one;
    work_t even_word;
    work_t odd_word;
    logic refill;

    // choose the words for this lane
    // Only the older head can be clear, and the younger joins it when that head is its last blocker.
    assign wants[lane][0] = head_work[0] && accept && head_lane[0] == lane[0];
    assign wants[lane][1] = head_work[1] && accept && head_lane[1] == lane[0];
    assign clear_now = wants[lane] & head_clear;
    assign follow[0] = wants[lane][0] && head_next[0] && clear_now[1];
    assign follow[1] = wants[lane][1] && head_next[1] && clear_now[0];
    assign second_first = clear_now[1];

    always_comb begin
      if (room_two[lane]) begin
        sends[lane] = clear_now | follow;
      end else if (room_one[lane]) begin
        sends[lane] = clear_now;
      end else begin
        sends[lane] = 2'b00;
      end
    end

    // Judge the room from the registered count alone. An entry that the head takes this
    // cycle shows as room one cycle later, which keeps lane_pop off the entry enables.
    assign room_one[lane] = stored <= LANE_COUNT_BITS'(LANE_DEPTH - 1);
    assign room_two[lane] = stored <= LANE_COUNT_BITS'(LANE_DEPTH - 2);
    assign pushes = 2'(sends[lane][0]) + 2'(sends[lane][1]);

    // write the buffer in place
    // Two words in one cycle land in entries of opposite parity, so each parity takes one stream head.
    // The depth must stay even so that the parity alternates across the wrap.
    assign even_first = !write_pointer[0];
    assign even_from_one = even_first ? second_first : !second_first;
    assign odd_from_one = even_first ? !second_first : second_first;
    assign even_word = even_from_one ? head[1].work : head[0].work;
    assign odd_word = odd_from_one ? head[1].work : head[0].work;
    assign second_pointer = (write_pointer == POINTER_BITS'(LANE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;

    for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_entry
      logic write;

      assign write = (pushes != '0 && write_pointer == POINTER_BITS'(i))
                  || (pushes == 2'd2 && second_pointer == POINTER_BITS'(i));

      always_ff @(posedge clk) begin
        if (write) begin
          entry[i] <= (i % 2 == 0) ? even_word : odd_word;
        end
      end
    end

    // refill the head register from the buffer
    assign refill = (!lane_valid[lane] || lane_pop[lane]) && stored != '0;

    always_ff @(posedge clk) begin
      if (refill) begin
        lane_work[lane] <= entry[read_pointer];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[lane] <= 1'b0;
        stored <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (!lane_valid[lane] || lane_pop[lane]) begin
          lane_valid[lane] <= stored != '0;
        end
        stored <= stored - LANE_COUNT_BITS'(refill) + LANE_COUNT_BITS'(pushes);
        if (pushes == 2'd1) begin
          write_pointer <= second_pointer;
        end else if (pushes == 2'd2) begin
          write_pointer <= (second_pointer == POINTER_BITS'(LANE_DEPTH - 1)) ? '0 : second_pointer + 1'b1;
        end
        if (refill) begin
          read_pointer <= (read_pointer == POINTER_BITS'(LANE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
      end
    end
  end

endmodule
