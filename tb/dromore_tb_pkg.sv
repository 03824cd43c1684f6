// Dromore-LBS testbench model

package dromore_tb_pkg;

  localparam int CORES = 64;
  localparam int INDEXES = 8192;
  localparam int WHEEL = 1024;
  localparam int MAX_HYSTERESIS = 2047;
  localparam int DROPPED_MAX = 65535;
  localparam int MAX_OUTSTANDING = 255;

  // cores that each lane searches, set from +leaves to match the design's parameter
  int TREE_LEAVES = 32;

  // register addresses
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h001;
  localparam logic [11:0] ADDR_HYSTERESIS = 12'h002;
  localparam logic [11:0] ADDR_DROPPED = 12'h003;
  localparam logic [11:0] ADDR_ENABLE_LOW = 12'h004;
  localparam logic [11:0] ADDR_ENABLE_HIGH = 12'h005;
  localparam logic [11:0] ADDR_CORE = 12'h100;

  // ingress opcodes
  localparam logic [1:0] OP_WORK = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // dispatch opcodes
  localparam logic [1:0] RSP_PLACEMENT = 2'd0;
  localparam logic [1:0] RSP_WRITE = 2'd1;
  localparam logic [1:0] RSP_READ = 2'd2;
  localparam logic [1:0] RSP_ERROR = 2'd3;

  // score rules that an exact choice can be checked without
  localparam int RULES_ALL = 0;
  localparam int NO_CORE_BONUS = 1;
  localparam int NO_DOMAIN_BONUS = 2;
  localparam int NO_HYSTERESIS = 3;
  localparam int NO_DEPTH_CLAMP = 4;
  localparam int NO_ZERO_CLAMP = 5;

  // return word tags
  localparam int TAG_FORGED = -1;

  // limits that the bench checks at the ports
  // RELEASE_LIMIT: cycles from a directed completion to the last of three released descriptors
  // behind a full ingress stream. CONFIG_GAP_LIMIT: cycles from the previous word taken on a
  // stream to a configuration packet taken behind it, while the stream does not wait for lane
  // room. CONFIG_LATENCY_LIMIT: cycles from the take of a configuration packet to its response's
  // transfer on a ready dispatch stream. Both are reached with core writes back to back on both
  // streams, which the unit then serves once in 8 cycles each.
  // TURN_LIMIT: cycles within which a descriptor that waits on the credit turn must leave.
  localparam int RELEASE_LIMIT = 80;
  localparam int RELEASE_FIRST_LIMIT = 40;
  localparam int CONFIG_GAP_LIMIT = 8;
  localparam int CONFIG_LATENCY_LIMIT = 21;
  localparam int TURN_LIMIT = 200;

  // figures of the design that the bench holds
  // INTAKE_GAP: cycles between the takes of reads back to back on one stream while placements of
  // its lane wait on the same dispatch stream, from the take after INTAKE_WARMUP on. It is the
  // design's own figure, reached with a response queue of two entries, and stricter than
  // CONFIG_GAP_LIMIT, which any design must meet.
  localparam int INTAKE_READS = 40;
  localparam int INTAKE_WARMUP = 8;
  localparam int INTAKE_GAP = 3;

  // fold a key into its index and tag
  function automatic logic [12:0] key_index(input logic [63:0] key);
    return key[12:0] ^ key[25:13] ^ key[38:26] ^ key[51:39] ^ {1'b0, key[63:52]};
  endfunction

  function automatic logic [25:0] key_tag(input logic [63:0] key);
    return key[63:38];
  endfunction

  // build a key that folds to a chosen index and tag
  function automatic logic [63:0] make_key(input logic [12:0] index, input logic [25:0] tag,
                                           input logic [24:0] spare);
    logic [63:0] key;
    key = {tag, spare, 13'd0};
    key[12:0] = index ^ key[25:13] ^ key[38:26] ^ key[51:39] ^ {1'b0, key[63:52]};
    return key;
  endfunction

  // place a core among those that a lane searches
  function automatic int lane_core(int lane, int offset);
    return lane == 0 ? offset : CORES - TREE_LEAVES + offset;
  endfunction

  function automatic logic [63:0] both_lanes(logic [31:0] offsets);
    return 64'(offsets) | (64'(offsets) << (CORES - TREE_LEAVES));
  endfunction

  // build port words
  function automatic logic [127:0] work_word(input logic [59:0] payload, input logic [63:0] key,
                                             input logic [1:0] spare);
    return {OP_WORK, payload, spare, key};
  endfunction

  function automatic logic [127:0] config_word(input logic [1:0] opcode, input logic [11:0] address,
                                               input logic [31:0] data, input logic [81:0] noise);
    return {opcode, noise[81:66], address, data, noise[65:64], noise[63:0]};
  endfunction

  function automatic logic [31:0] return_word(input logic kind, input logic epoch, input int core,
                                              input int index, input int count, input logic [6:0] noise);
    return {kind, epoch, 6'(core), 13'(index), 4'(count), noise};
  endfunction

  // one accepted work descriptor
  typedef struct {
    logic [59:0] payload;
    longint ingress_cycle;
    bit fresh;
    bit quiet;
    int stream;
    int expect_core;
  } pending_t;

  // one dispatched descriptor on its core
  typedef struct {
    int core;
    int index;
  } job_t;

  // one expected configuration response
  typedef struct {
    logic [1:0] opcode;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    bit learn_epoch;
    logic [63:0] disabling;
    logic [63:0] enabling;
    int domain_core;
    bit hysteresis_max;
    longint ingress_cycle;
  } response_t;

  class scoreboard;

    // Loop over core_count rather than CORES, so that Verilator does not unroll the per-core loops.
    int core_count;
    longint cycle;
    int errors;
    int generation;

    // epoch as read from CONTROL
    bit epoch;
    bit epoch_known;
    bit epoch_before;
    bit epoch_before_known;

    // register model
    bit accept;
    logic [23:0] weights;
    logic [10:0] hysteresis;
    logic [63:0] enable;
    int queue_size[CORES];
    logic [2:0] domain[CORES];
    int dropped;

    // per-core tracking
    int occupancy[CORES];
    int credit_shadow[CORES];
    int depth_shadow[CORES];
    int pending_disable[CORES];
    int pending_enable[CORES];
    longint enabled_last[CORES];
    longint unsure_last[CORES];
    longint credit_low_last[CORES];
    logic [2:0] domain_before[CORES];
    longint domain_settled[CORES];
    longint sticky_from;

    // quiet periods for exact choices
    longint activity_last;
    longint dispatch_last[2];
    int pending_lane[2];
    int choices_checked;
    int choices_decided[6];

    // per-flow tracking
    pending_t pending[INDEXES][$];
    int last_core[INDEXES];
    int entry_domain[INDEXES];
    longint last_ingress[INDEXES];
    int outstanding[INDEXES];
    int expect_core_for[INDEXES];
    bit stay[INDEXES];
    bit watch[INDEXES];
    longint accepted_cycle[INDEXES];
    longint accepted_gap[INDEXES];
    int pending_total;

    // configuration responses of each stream
    response_t responses[2][$];

    // core model
    job_t credit_wheel[WHEEL][$];
    job_t done_wheel[WHEEL][$];
    int jobs_scheduled;
    int credit_delay_min;
    int credit_delay_max;
    int done_delay_min;
    int done_delay_max;
    int owed_credit[CORES];
    int credit_list[$];
    int owed_done[int];
    int done_list[$];
    bit hold_credit_core[CORES];
    bit hold_done_core[CORES];
    logic [31:0] stale_words[$];
    int stale_tags[$];
    bit stale_release;
    logic [31:0] directed_words[$];
    int directed_tags[$];

    // statistics
    longint placements;
    longint placements_lane[2];
    longint responses_seen;
    longint moves;
    longint moves_disabled_target;
    longint moves_adjacent;
    longint last_placement_cycle;
    int latency_last;
    int response_latency_max[2];
    int lost_in_reset;

    function new();
      int c;
      core_count = CORES;
      cycle = 0;
      errors = 0;
      generation = 0;
      epoch = 0;
      epoch_known = 0;
      epoch_before = 0;
      epoch_before_known = 0;
      credit_delay_min = 4;
      credit_delay_max = 32;
      done_delay_min = 8;
      done_delay_max = 64;
      jobs_scheduled = 0;
      stale_release = 0;
      placements = 0;
      placements_lane[0] = 0;
      placements_lane[1] = 0;
      responses_seen = 0;
      moves = 0;
      moves_disabled_target = 0;
      moves_adjacent = 0;
      last_placement_cycle = 0;
      latency_last = 0;
      response_latency_max = '{0, 0};
      lost_in_reset = 0;
      choices_checked = 0;
      for (c = 0; c < 6; c++)
        choices_decided[c] = 0;
      for (c = 0; c < core_count; c++) begin
        hold_credit_core[c] = 0;
        hold_done_core[c] = 0;
        owed_credit[c] = 0;
      end
      clear_registers();
      clear_flows();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR [cycle %0d] %s", cycle, message);
      if (errors == 40)
        $display("ERROR further errors not printed");
    endfunction

    // load reset values into the register model
    function void clear_registers();
      int c;
      accept = 0;
      weights = '0;
      hysteresis = '0;
      enable = '0;
      dropped = 0;
      sticky_from = 64'h7fff_ffff_ffff_ffff;
      activity_last = cycle;
      dispatch_last[0] = cycle;
      dispatch_last[1] = cycle;
      for (c = 0; c < core_count; c++) begin
        queue_size[c] = 0;
        domain[c] = '0;
        domain_before[c] = '0;
        domain_settled[c] = 0;
        occupancy[c] = 0;
        credit_shadow[c] = 0;
        depth_shadow[c] = 0;
        pending_disable[c] = 0;
        pending_enable[c] = 0;
        enabled_last[c] = -1000;
        unsure_last[c] = cycle;
        credit_low_last[c] = cycle;
      end
    endfunction

    function void clear_flows();
      int i;
      for (i = 0; i < INDEXES; i++) begin
        lost_in_reset += pending[i].size();
        pending[i].delete();
        last_core[i] = -1;
        entry_domain[i] = -1;
        last_ingress[i] = 0;
        outstanding[i] = 0;
        expect_core_for[i] = -1;
        stay[i] = 1'b0;
        watch[i] = 1'b0;
        accepted_cycle[i] = -1;
        accepted_gap[i] = -1;
      end
      pending_total = 0;
      pending_lane[0] = 0;
      pending_lane[1] = 0;
    endfunction

    // turn old work into stale return words once the reset has acted
    function void reset_state();
      int c;
      int slot;
      int count;
      int key;
      int credit_owed[CORES];
      int done_owed[int];
      for (c = 0; c < core_count; c++)
        credit_owed[c] = owed_credit[c];
      foreach (owed_done[k])
        done_owed[k] = owed_done[k];
      for (slot = 0; slot < WHEEL; slot++) begin
        foreach (credit_wheel[slot][j])
          credit_owed[credit_wheel[slot][j].core]++;
        foreach (done_wheel[slot][j]) begin
          key = done_wheel[slot][j].core * INDEXES + done_wheel[slot][j].index;
          if (done_owed.exists(key))
            done_owed[key]++;
          else
            done_owed[key] = 1;
        end
        credit_wheel[slot].delete();
        done_wheel[slot].delete();
      end
      for (c = 0; c < core_count; c++) begin
        while (credit_owed[c] > 0) begin
          count = credit_owed[c] > 15 ? 15 : credit_owed[c];
          stale_words.push_back(return_word(1'b1, epoch, c, 0, count, 7'($urandom)));
          stale_tags.push_back(generation);
          credit_owed[c] -= count;
        end
        owed_credit[c] = 0;
      end
      foreach (done_owed[k]) begin
        count = done_owed[k];
        while (count > 0) begin
          stale_words.push_back(return_word(1'b0, epoch, k / INDEXES, k % INDEXES,
                                            count > 15 ? 15 : count, 7'($urandom)));
          stale_tags.push_back(generation);
          count -= count > 15 ? 15 : count;
        end
      end
      owed_done.delete();
      credit_list.delete();
      done_list.delete();
      directed_words.delete();
      directed_tags.delete();
      jobs_scheduled = 0;
      responses[0].delete();
      responses[1].delete();
      generation++;
      epoch_before = epoch;
      epoch_before_known = epoch_known;
      epoch_known = 0;
      clear_registers();
      clear_flows();
    endfunction

    // count one dropped word
    function void count_drop();
      if (dropped < DROPPED_MAX)
        dropped++;
    endfunction

    // A disable counts from its response and an enable from its request, so that no
    // check fails inside the window in which the block may apply either.
    function bit possibly_enabled(int c);
      return enable[c] || pending_disable[c] > 0;
    endfunction

    // update per-cycle state and mature scheduled returns
    function void tick(longint now);
      int c;
      int slot;
      int key;
      cycle = now;
      for (c = 0; c < core_count; c++) begin
        if (possibly_enabled(c))
          enabled_last[c] = cycle;
        if (!enable[c] || pending_disable[c] > 0 || pending_enable[c] > 0)
          unsure_last[c] = cycle;
        if (queue_size[c] - occupancy[c] < 24)
          credit_low_last[c] = cycle;
      end
      slot = int'(cycle % WHEEL);
      foreach (credit_wheel[slot][j]) begin
        c = credit_wheel[slot][j].core;
        if (owed_credit[c] == 0)
          credit_list.push_back(c);
        owed_credit[c]++;
      end
      credit_wheel[slot].delete();
      foreach (done_wheel[slot][j]) begin
        key = done_wheel[slot][j].core * INDEXES + done_wheel[slot][j].index;
        if (!owed_done.exists(key) || owed_done[key] == 0) begin
          owed_done[key] = 0;
          done_list.push_back(key);
        end
        owed_done[key]++;
        jobs_scheduled--;
      end
      done_wheel[slot].delete();
    endfunction

    // accept a work descriptor
    function void on_work(int stream, logic [127:0] word);
      pending_t entry;
      int index;
      if (!accept) begin
        count_drop();
        return;
      end
      index = key_index(word[63:0]);
      entry.payload = word[125:66];
      entry.ingress_cycle = cycle;
      entry.fresh = pending[index].size() == 0;
      entry.quiet = pending_lane[index / 4096] == 0;
      pending_lane[index / 4096]++;
      entry.stream = stream;
      entry.expect_core = expect_core_for[index];
      accepted_gap[index] = accepted_cycle[index] < 0 ? -1 : cycle - accepted_cycle[index];
      accepted_cycle[index] = cycle;
      if (watch[index])
        $display("[cycle %0d] index %h taken from ing%0d", cycle, index, stream);
      pending[index].push_back(entry);

      // Lanes that share cores take each other's credits, so a choice is exact only with both idle.
      if (TREE_LEAVES > CORES / 2 && pending_lane[1 - index / 4096] != 0)
        pending[index][$].quiet = 0;
      pending_total++;
    endfunction

    // look up the value and the known bits of one register
    function void register_value(logic [11:0] address, bit exact, output logic [31:0] value,
                                 output logic [31:0] mask, output bit listed);
      int c;
      listed = 1;
      mask = '1;
      value = '0;
      if (address == ADDR_CONTROL) begin
        value = {29'd0, 1'b1, epoch, accept};
        if (!epoch_known)
          mask[1] = 1'b0;
      end else if (address == ADDR_WEIGHTS) begin
        value = {8'd0, weights};
      end else if (address == ADDR_HYSTERESIS) begin
        value = {21'd0, hysteresis};
      end else if (address == ADDR_DROPPED) begin
        value = 32'(dropped);
        if (!exact)
          mask = '0;
      end else if (address == ADDR_ENABLE_LOW) begin
        value = enable[31:0];
      end else if (address == ADDR_ENABLE_HIGH) begin
        value = enable[63:32];
      end else if (address >= ADDR_CORE && address < ADDR_CORE + CORES) begin
        c = int'(address - ADDR_CORE);
        value = {8'(depth_shadow[c]), 2'd0, 6'(credit_shadow[c]), 5'd0, domain[c], 2'd0, 6'(queue_size[c])};
        if (!exact)
          mask = 32'h0000_ffff;
      end else begin
        listed = 0;
      end
    endfunction

    // execute a configuration packet and expect its response
    function void on_config(int stream, logic [127:0] word, bit exact);
      response_t expected;
      logic [1:0] opcode;
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] mask;
      logic [63:0] enable_new;
      bit listed;
      int c;
      opcode = word[127:126];
      address = word[109:98];
      data = word[97:66];
      if (opcode != OP_READ)
        activity_last = cycle;
      expected.address = address;
      expected.learn_epoch = 0;
      expected.disabling = '0;
      expected.enabling = '0;
      expected.domain_core = -1;
      expected.hysteresis_max = 0;
      expected.ingress_cycle = cycle;
      register_value(address, exact, value, mask, listed);
      if (opcode == OP_RESERVED || !listed) begin
        expected.opcode = RSP_ERROR;
        expected.data = '0;
        expected.mask = '1;
      end else if (opcode == OP_READ) begin
        expected.opcode = RSP_READ;
        expected.data = value;
        expected.mask = mask;
      end else begin
        expected.opcode = RSP_WRITE;
        enable_new = enable;
        if (address == ADDR_CONTROL) begin
          accept = data[0];
        end else if (address == ADDR_WEIGHTS) begin
          weights = data[23:0];
        end else if (address == ADDR_HYSTERESIS) begin
          hysteresis = data[10:0];
          if (hysteresis == 11'(MAX_HYSTERESIS))
            expected.hysteresis_max = 1;
          else
            sticky_from = 64'h7fff_ffff_ffff_ffff;
        end else if (address == ADDR_ENABLE_LOW) begin
          enable_new[31:0] = data;
        end else if (address == ADDR_ENABLE_HIGH) begin
          enable_new[63:32] = data;
        end else if (address >= ADDR_CORE && address < ADDR_CORE + CORES) begin
          c = int'(address - ADDR_CORE);
          queue_size[c] = int'(data[5:0]);
          credit_shadow[c] = int'(data[5:0]);
          if (domain[c] != data[10:8]) begin
            domain_before[c] = domain[c];
            domain[c] = data[10:8];
            domain_settled[c] = 64'h7fff_ffff_ffff_ffff;
            expected.domain_core = c;
          end
        end
        for (c = 0; c < core_count; c++) begin
          if (enable[c] && !enable_new[c]) begin
            expected.disabling[c] = 1'b1;
            pending_disable[c]++;
          end
          if (!enable[c] && enable_new[c]) begin
            expected.enabling[c] = 1'b1;
            pending_enable[c]++;
          end
        end
        enable = enable_new;
        register_value(address, exact, value, mask, listed);
        expected.data = value;
        expected.mask = mask;
      end
      if (expected.opcode != RSP_ERROR && address == ADDR_CONTROL && !epoch_known)
        expected.learn_epoch = 1;
      responses[stream].push_back(expected);
    endfunction

    // check a configuration response
    function void on_response(int stream, logic [127:0] word);
      response_t expected;
      logic [31:0] data;
      int c;
      responses_seen++;
      if (word[127:126] != RSP_READ)
        activity_last = cycle;
      if (responses[stream].size() == 0) begin
        fail($sformatf("dsp%0d: unexpected response %h", stream, word));
        return;
      end
      expected = responses[stream].pop_front();
      if (int'(cycle - expected.ingress_cycle) > response_latency_max[stream])
        response_latency_max[stream] = int'(cycle - expected.ingress_cycle);
      data = word[97:66];
      if (word[127:126] != expected.opcode)
        fail($sformatf("dsp%0d: response opcode %0d, expected %0d (address %h)", stream,
                       word[127:126], expected.opcode, expected.address));
      if (word[109:98] != expected.address)
        fail($sformatf("dsp%0d: response address %h, expected %h", stream, word[109:98],
                       expected.address));
      if ((data & expected.mask) != (expected.data & expected.mask))
        fail($sformatf("dsp%0d: response to %h carries %h, expected %h (mask %h)", stream,
                       expected.address, data, expected.data, expected.mask));
      if (word[125:110] != '0 || word[65:44] != '0 || word[42:0] != '0)
        fail($sformatf("dsp%0d: response has nonzero fields %h", stream, word));
      if (expected.learn_epoch) begin
        if (word[43] != data[1])
          fail($sformatf("dsp%0d: response epoch %0d, CONTROL epoch %0d", stream, word[43], data[1]));
        if (!epoch_known) begin
          epoch = data[1];
          epoch_known = 1;
          if (epoch_before_known && epoch == epoch_before)
            fail($sformatf("epoch stayed %0d across reset", epoch));
        end
      end else if (epoch_known && word[43] != epoch) begin
        fail($sformatf("dsp%0d: response epoch %0d, expected %0d", stream, word[43], epoch));
      end
      for (c = 0; c < core_count; c++) begin
        if (expected.disabling[c])
          pending_disable[c]--;
        if (expected.enabling[c])
          pending_enable[c]--;
      end
      if (expected.domain_core >= 0)
        domain_settled[expected.domain_core] = cycle;
      if (expected.hysteresis_max && hysteresis == 11'(MAX_HYSTERESIS) && sticky_from > cycle)
        sticky_from = cycle;
    endfunction

    // check a placement
    function void on_placement(int lane, logic [127:0] word);
      pending_t head;
      int index;
      int core;
      int previous;
      int position;
      int delay;
      job_t job;
      index = int'(word[56:44]);
      core = int'(word[65:60]);
      placements++;
      placements_lane[lane]++;
      last_placement_cycle = cycle;
      if (word[42:0] != '0)
        fail($sformatf("dsp%0d: placement has nonzero low bits %h", lane, word));
      if (epoch_known && word[43] != epoch)
        fail($sformatf("dsp%0d: placement epoch %0d, expected %0d", lane, word[43], epoch));
      if (index[12] != lane[0])
        fail($sformatf("dsp%0d: placement of index %h belongs to lane %0d", lane, index, index[12]));
      if (core < lane_core(lane, 0) || core >= lane_core(lane, TREE_LEAVES))
        fail($sformatf("dsp%0d: core %0d lies outside the cores that lane %0d searches", lane, core, lane));
      if (pending[index].size() == 0) begin
        fail($sformatf("dsp%0d: placement of index %h payload %h was never accepted or is a duplicate",
                       lane, index, word[125:66]));
        return;
      end
      head = pending[index][0];
      if (head.payload != word[125:66]) begin
        position = -1;
        foreach (pending[index][j])
          if (pending[index][j].payload == word[125:66])
            position = j;
        if (position < 0)
          fail($sformatf("dsp%0d: placement of index %h payload %h was never accepted or is a duplicate",
                         lane, index, word[125:66]));
        else
          fail($sformatf("dsp%0d: index %h payload %h left ahead of %0d earlier descriptors",
                         lane, index, word[125:66], position));
        return;
      end
      void'(pending[index].pop_front());
      pending_total--;
      pending_lane[lane]--;
      latency_last = int'(cycle - head.ingress_cycle);

      // check the domain as configured
      if (word[59:57] != domain[core] &&
          !(word[59:57] == domain_before[core] && head.ingress_cycle <= domain_settled[core]))
        fail($sformatf("dsp%0d: core %0d sent with domain %0d, configured %0d", lane, core,
                       word[59:57], domain[core]));

      // check room in the core queue
      if (occupancy[core] >= queue_size[core])
        fail($sformatf("dsp%0d: core %0d has no credit (%0d of %0d entries taken)", lane, core,
                       occupancy[core], queue_size[core]));

      // leave out exact choices that the other lane's decisions may have changed
      if (TREE_LEAVES > CORES / 2 && (pending_lane[1 - lane] != 0 || dispatch_last[1 - lane] > head.ingress_cycle - 8))
        head.quiet = 0;

      // check that a new choice went to an enabled core
      previous = last_core[index];
      if ((head.fresh || core != previous) && !possibly_enabled(core) &&
          enabled_last[core] < head.ingress_cycle)
        fail($sformatf("dsp%0d: index %h newly placed on core %0d, disabled since cycle %0d",
                       lane, index, core, enabled_last[core]));

      // check the move rule and stickiness
      if (previous >= 0 && core != previous) begin
        moves++;
        if (!possibly_enabled(core))
          moves_disabled_target++;
        if (head.ingress_cycle - last_ingress[index] <= 1)
          moves_adjacent++;
        if (outstanding[index] != 0)
          fail($sformatf("dsp%0d: index %h moved from core %0d to %0d with %0d dispatches not completed",
                         lane, index, previous, core, outstanding[index]));
        // The bench sees credits ahead of the block, so a move counts as wrong only when the
        // last core stayed enabled and kept 24 free entries over the whole wait.
        if (sticky_from <= head.ingress_cycle && unsure_last[previous] < head.ingress_cycle &&
            credit_low_last[previous] < head.ingress_cycle - 16)
          fail($sformatf("dsp%0d: index %h left core %0d for %0d although core %0d stayed eligible",
                         lane, index, previous, core, previous));
      end
      if (head.expect_core >= 0 && core != head.expect_core)
        fail($sformatf("dsp%0d: index %h placed on core %0d, expected core %0d", lane, index, core,
                       head.expect_core));
      if (stay[index] && previous >= 0 && core != previous)
        fail($sformatf("dsp%0d: index %h placed on core %0d, the descriptor before it went to core %0d",
                       lane, index, core, previous));

      // check the exact choice of a descriptor that met a quiet block
      if (head.quiet && activity_last <= head.ingress_cycle - 8 && dispatch_last[lane] <= head.ingress_cycle - 8)
        check_choice(lane, index, core);
      dispatch_last[lane] = cycle;

      // queue the descriptor on its core
      last_core[index] = core;
      entry_domain[index] = int'(word[59:57]);
      last_ingress[index] = head.ingress_cycle;
      outstanding[index]++;
      if (outstanding[index] > MAX_OUTSTANDING)
        fail($sformatf("testbench: index %h has %0d descriptors outstanding, more than the block can count",
                       index, outstanding[index]));
      occupancy[core]++;
      if (credit_shadow[core] > 0)
        credit_shadow[core]--;
      if (depth_shadow[core] < 255)
        depth_shadow[core]++;
      job.core = core;
      job.index = index;
      delay = $urandom_range(credit_delay_max, credit_delay_min);
      credit_wheel[int'((cycle + delay) % WHEEL)].push_back(job);
      delay += $urandom_range(done_delay_max, done_delay_min);
      if (delay >= WHEEL)
        delay = WHEEL - 1;
      done_wheel[int'((cycle + delay) % WHEEL)].push_back(job);
      jobs_scheduled++;
    endfunction

    // score one core for a flow, with one rule left out unless rules is RULES_ALL
    function int core_score(int c, int index, int rules);
      int load;
      int depth;
      depth = depth_shadow[c] > 63 && rules != NO_DEPTH_CLAMP ? 63 : depth_shadow[c];
      load = 512 + int'(weights[3:0]) * credit_shadow[c] - int'(weights[7:4]) * depth;
      if (load < 0 && rules != NO_ZERO_CLAMP)
        load = 0;
      if (last_core[index] < 0)
        return load;
      if (c == last_core[index])
        return rules == NO_CORE_BONUS ? load : load + int'(weights[15:8]);
      if (int'(domain[c]) == entry_domain[index] && rules != NO_DOMAIN_BONUS)
        return load + int'(weights[23:16]);
      return load;
    endfunction

    // predict the core of a descriptor in a quiet block, for a lane that needs need credits
    function int predict(int lane, int index, int need, int rules);
      int c;
      int best;
      int best_score;
      int score;
      int previous;
      best = -1;
      best_score = -1;
      for (c = lane_core(lane, 0); c < lane_core(lane, TREE_LEAVES); c++) begin
        if (!enable[c] || credit_shadow[c] < need)
          continue;
        score = core_score(c, index, rules);
        if (score > best_score) begin
          best = c;
          best_score = score;
        end
      end
      previous = last_core[index];
      if (previous >= 0 && enable[previous] && credit_shadow[previous] >= need &&
          best_score <= core_score(previous, index, rules) + (rules == NO_HYSTERESIS ? 0 : int'(hysteresis)))
        return previous;
      return best;
    endfunction

    // The credit turn is not visible at the ports, so a core with one credit may count either way.
    function bit choice_allowed(int lane, int index, int core, int rules);
      return core == predict(lane, index, 1, rules) || core == predict(lane, index, 2, rules);
    endfunction

    // Count the choices that a block without one of the rules would have got wrong.
    function void check_choice(int lane, int index, int core);
      int rules;
      choices_checked++;
      if (!choice_allowed(lane, index, core, RULES_ALL)) begin
        fail($sformatf("dsp%0d: index %h placed on core %0d, the scores give core %0d (last core %0d)", lane,
                       index, core, predict(lane, index, 2, RULES_ALL), last_core[index]));
        return;
      end
      for (rules = NO_CORE_BONUS; rules <= NO_ZERO_CLAMP; rules++)
        if (!choice_allowed(lane, index, core, rules))
          choices_decided[rules]++;
    endfunction

    // sort a dispatch word
    function void on_dispatch(int lane, logic [127:0] word);
      if (word[127:126] == RSP_PLACEMENT)
        on_placement(lane, word);
      else
        on_response(lane, word);
    endfunction

    // pick the next return word for one completion stream
    function bit next_return(bit prefer_credit, output logic [31:0] word, output int tag);
      int tries;
      int c;
      int key;
      int count;
      bit use_credit;
      if (directed_words.size() > 0) begin
        word = directed_words.pop_front();
        tag = directed_tags.pop_front();
        return 1;
      end
      if (stale_release && stale_words.size() > 0) begin
        word = stale_words.pop_front();
        tag = stale_tags.pop_front();
        return 1;
      end
      for (tries = 0; tries < 2; tries++) begin
        use_credit = (tries == 0) ? prefer_credit : !prefer_credit;
        if (use_credit) begin
          repeat (credit_list.size()) begin
            c = credit_list.pop_front();
            if (owed_credit[c] == 0)
              continue;
            if (hold_credit_core[c]) begin
              credit_list.push_back(c);
              continue;
            end
            count = owed_credit[c] > 15 ? 15 : owed_credit[c];
            owed_credit[c] -= count;
            if (owed_credit[c] > 0)
              credit_list.push_back(c);
            word = return_word(1'b1, epoch, c, $urandom_range(8191, 0), count,
                               7'($urandom));
            tag = generation;
            return 1;
          end
        end else begin
          repeat (done_list.size()) begin
            key = done_list.pop_front();
            if (!owed_done.exists(key) || owed_done[key] == 0)
              continue;
            if (hold_done_core[key / INDEXES]) begin
              done_list.push_back(key);
              continue;
            end
            count = owed_done[key] > 15 ? 15 : owed_done[key];
            owed_done[key] -= count;
            if (owed_done[key] > 0)
              done_list.push_back(key);
            else
              owed_done.delete(key);
            word = return_word(1'b0, epoch, key / INDEXES, key % INDEXES, count,
                               7'($urandom));
            tag = generation;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // send a chosen completion ahead of the others
    function void direct_completion(int core, int index, int count);
      int key;
      key = core * INDEXES + index;
      if (!owed_done.exists(key) || owed_done[key] < count) begin
        fail($sformatf("testbench: no %0d completions owed for core %0d index %h", count, core, index));
        return;
      end
      owed_done[key] -= count;
      directed_words.push_back(return_word(1'b0, epoch, core, index, count, 7'($urandom)));
      directed_tags.push_back(generation);
    endfunction

    // return chosen credits ahead of the others
    function void direct_credit(int core, int count);
      if (owed_credit[core] < count) begin
        fail($sformatf("testbench: no %0d credits owed for core %0d", count, core));
        return;
      end
      owed_credit[core] -= count;
      directed_words.push_back(return_word(1'b1, epoch, core, 0, count, 7'($urandom)));
      directed_tags.push_back(generation);
    endfunction

    // send a word that no dispatch asked for
    function void forge(logic kind, logic word_epoch, int core, int index, int count);
      directed_words.push_back(return_word(kind, word_epoch, core, index, count, 7'($urandom)));
      directed_tags.push_back(TAG_FORGED);
    endfunction

    // account for a completion or credit return
    function void on_return(logic [31:0] word, int tag);
      int core;
      int index;
      int count;
      core = int'(word[29:24]);
      index = int'(word[23:11]);
      count = int'(word[10:7]);
      activity_last = cycle;
      if (!accept || !epoch_known || word[30] != epoch) begin
        count_drop();
        return;
      end
      if (word[31]) begin
        credit_shadow[core] = credit_shadow[core] + count > 63 ? 63 : credit_shadow[core] + count;
        if (tag == generation)
          occupancy[core] -= count;
      end else begin
        depth_shadow[core] = depth_shadow[core] - count < 0 ? 0 : depth_shadow[core] - count;
        if (tag == generation) begin
          outstanding[index] -= count;
        end
      end
      if (tag != generation && tag != TAG_FORGED)
        fail($sformatf("testbench: word %h of an earlier reset was sent while accepted", word));
    endfunction

    // report whether anything is owed, scheduled or expected
    function bit returns_idle();
      int c;
      if (jobs_scheduled != 0 || credit_list.size() != 0 || done_list.size() != 0)
        return 0;
      if (directed_words.size() != 0)
        return 0;
      for (c = 0; c < core_count; c++)
        if (owed_credit[c] != 0)
          return 0;
      return 1;
    endfunction

    // report whether every return is sent, except those of held cores
    function bit returns_settled();
      int c;
      if (jobs_scheduled != 0 || directed_words.size() != 0)
        return 0;
      for (c = 0; c < core_count; c++)
        if (owed_credit[c] != 0 && !hold_credit_core[c])
          return 0;
      foreach (owed_done[k])
        if (owed_done[k] != 0 && !hold_done_core[k / INDEXES])
          return 0;
      return 1;
    endfunction

    function bit responses_done();
      return responses[0].size() == 0 && responses[1].size() == 0;
    endfunction

    function bit idle();
      return pending_total == 0 && returns_idle() && responses[0].size() == 0 &&
             responses[1].size() == 0;
    endfunction

    // check the end state
    function void final_check();
      int i;
      int c;
      int shown;
      shown = 0;
      for (i = 0; i < INDEXES; i++) begin
        if (pending[i].size() != 0) begin
          if (shown < 8)
            fail($sformatf("index %h: %0d accepted descriptors never dispatched (first payload %h)",
                           i, pending[i].size(), pending[i][0].payload));
          shown++;
        end
        if (outstanding[i] != 0 && pending_total == 0)
          fail($sformatf("index %h: %0d dispatches never completed", i, outstanding[i]));
      end
      for (c = 0; c < 2; c++)
        if (responses[c].size() != 0)
          fail($sformatf("dsp%0d: %0d configuration responses missing", c, responses[c].size()));
      for (c = 0; c < core_count; c++)
        if (occupancy[c] != 0)
          fail($sformatf("core %0d: %0d queue entries never returned", c, occupancy[c]));
    endfunction

  endclass

  // ingress words waiting to be sent, and the traffic generator
  class stimulus;

    logic [127:0] ing_queue [2][$];
    bit ing_queue_exact [2][$];
    int traffic [2];
    int traffic_rate [2];
    logic [63:0] pool [$];
    logic [63:0] peak_pool [2][2][$];
    bit peak_bank [2];
    int serial;

    function new();
      traffic[0] = 0;
      traffic[1] = 0;
      traffic_rate[0] = 100;
      traffic_rate[1] = 100;
      peak_bank[0] = 0;
      peak_bank[1] = 0;
      serial = 0;
    endfunction

    function void send(int stream, logic [127:0] word, bit exact);
      ing_queue[stream].push_back(word);
      ing_queue_exact[stream].push_back(exact);
    endfunction

    function logic [127:0] new_work(logic [63:0] key);
      serial++;
      return work_word({28'($urandom), 32'(serial)}, key, 2'($urandom));
    endfunction

    function void send_work(int stream, logic [63:0] key);
      send(stream, new_work(key), 1'b0);
    endfunction

    function void write_register(int stream, logic [11:0] address, logic [31:0] data, bit exact);
      send(stream, config_word(OP_WRITE, address, data, noise()), exact);
    endfunction

    function void read_register(int stream, logic [11:0] address, bit exact);
      send(stream, config_word(OP_READ, address, '0, noise()), exact);
    endfunction

    function bit queues_empty();
      return ing_queue[0].size() == 0 && ing_queue[1].size() == 0;
    endfunction

    function logic [81:0] noise();
      return {18'($urandom), 32'($urandom), 32'($urandom)};
    endfunction

    function logic [63:0] random_key();
      return {32'($urandom), 32'($urandom)};
    endfunction

    function logic [63:0] key_in_lane(int lane);
      return make_key({1'(lane), 12'($urandom)}, 26'($urandom), 25'($urandom));
    endfunction

    function void fill_pool(int count);
      pool.delete();
      repeat (count) pool.push_back(random_key());
    endfunction

    // fill the peak pools of each lane and bank
    function void fill_peak_pools(int count);
      int lane;
      int bank;
      for (lane = 0; lane < 2; lane++)
        for (bank = 0; bank < 2; bank++)
          repeat (count)
            peak_pool[lane][bank].push_back(make_key({1'(lane), 1'(bank), 11'($urandom)}, 26'($urandom),
                                                     25'($urandom)));
    endfunction

    // fill the pool with groups of keys that share one index
    function void fill_alias_pool(int indexes, int tags);
      logic [12:0] index;
      pool.delete();
      repeat (indexes) begin
        index = 13'($urandom);
        repeat (tags)
          pool.push_back(make_key(index, 26'($urandom), 25'($urandom)));
      end
    endfunction

    // next descriptor of the generator: pool 1 is uniform, 2 alternates banks of the stream's lane
    function logic [127:0] next_work(int stream);
      logic [63:0] key;
      int bank;
      if (traffic[stream] == 2) begin
        bank = int'(peak_bank[stream]);
        key = peak_pool[stream][bank][$urandom_range(peak_pool[stream][bank].size() - 1, 0)];
        peak_bank[stream] = !peak_bank[stream];
      end else begin
        key = pool[$urandom_range(pool.size() - 1, 0)];
      end
      return new_work(key);
    endfunction

  endclass

endpackage
