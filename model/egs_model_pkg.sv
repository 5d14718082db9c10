package egs_model_pkg;

  // SIZES
  localparam int NUM_BANKS = 12;
  localparam int NUM_ROWS = 256;
  localparam int NUM_FLOWS = 4096;
  localparam int NUM_GROUPS = 128;
  localparam int NUM_SLOTS = 256;
  localparam int SEEN_DISTANCE = 6;
  localparam int HOLD_LIMIT = 1 << 22;
  localparam int SLACK_MAX = 4095;
  localparam int DEPTH_MAX = 16383;
  localparam int PERIOD_ONE = 256;

  // GRANT KINDS
  localparam bit [1:0] KIND_DUE = 2'd0;
  localparam bit [1:0] KIND_EXCESS = 2'd1;
  localparam bit [1:0] KIND_IDLE = 2'd2;
  localparam bit [1:0] KIND_IDLE_DISABLED = 2'd3;

  // REGISTER ADDRESSES
  localparam bit [15:0] ADDR_CTRL = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_SWAP = 16'h0008;
  localparam bit [15:0] ADDR_POS_BREAKS = 16'h0010;
  localparam bit [15:0] ADDR_DEPTH_UNDERFLOWS = 16'h0014;
  localparam bit [15:0] ADDR_DEPTH_OVERFLOWS = 16'h0018;
  localparam bit [15:0] ADDR_INVALID_PERIODS = 16'h001C;
  localparam bit [15:0] ADDR_INVALID_ENQUEUES = 16'h0020;
  localparam bit [15:0] ADDR_FLOW_ID = 16'h0040;
  localparam bit [15:0] ADDR_FLOW_CMD = 16'h0044;
  localparam bit [15:0] ADDR_FLOW_WDATA_LO = 16'h0048;
  localparam bit [15:0] ADDR_FLOW_WDATA_HI = 16'h004C;
  localparam bit [15:0] ADDR_FLOW_WMASK_LO = 16'h0050;
  localparam bit [15:0] ADDR_FLOW_WMASK_HI = 16'h0054;
  localparam bit [15:0] ADDR_FLOW_RDATA_LO = 16'h0058;
  localparam bit [15:0] ADDR_FLOW_RDATA_HI = 16'h005C;
  localparam bit [15:0] ADDR_GROUP_CFG = 16'h0400;
  localparam bit [15:0] ADDR_GROUP_STATE = 16'h0600;
  localparam bit [15:0] ADDR_CAL0 = 16'h1000;
  localparam bit [15:0] ADDR_CAL1 = 16'h1400;

  localparam bit [31:0] FLOW_CMD_READ = 32'd1;
  localparam bit [31:0] FLOW_CMD_WRITE = 32'd2;

  typedef struct packed {
    bit [1:0] kind;
    bit [11:0] flow;
  } grant_t;

  typedef struct {
    longint cycle;
    bit [11:0] flow;
    bit [1:0] kind;
    bit [15:0] now;
  } verdict_t;

  typedef struct {
    bit present;
    bit [11:0] flow;
    bit due;
    int slack;
    bit backlog;
  } candidate_t;

  typedef struct {
    longint cycle;
    bit [63:0] word;
    int pending;
    bit enqueue;
  } history_t;

  // FLOW WORD FIELDS
  function automatic bit [23:0] flow_due(bit [63:0] word);
    return word[23:0];
  endfunction

  function automatic bit [19:0] flow_period(bit [63:0] word);
    return word[43:24];
  endfunction

  function automatic int flow_depth(bit [63:0] word);
    return int'(word[57:44]);
  endfunction

  function automatic bit [63:0] make_flow_word(bit [23:0] due, bit [19:0] period, int depth, bit enable,
                                               bit empty = 1'b0, bit overflow = 1'b0, bit [2:0] spare = 3'd0);
    bit [63:0] word;
    word[23:0] = due;
    word[43:24] = period;
    word[57:44] = 14'(depth);
    word[58] = enable;
    word[59] = empty;
    word[60] = overflow;
    word[63:61] = spare;
    return word;
  endfunction

  function automatic string flow_text(bit [63:0] word);
    return $sformatf("due %0d.%0d period %0d.%0d depth %0d en %0d empty %0d ovf %0d spare %0d",
                     word[23:8], word[7:0], word[43:32], word[31:24], word[57:44], word[58], word[59],
                     word[60], word[63:61]);
  endfunction

  function automatic int bank_of(bit [11:0] flow);
    return (int'(flow[3:0]) + int'(flow[11:4])) % NUM_BANKS;
  endfunction

  function automatic bit [11:0] flow_at(int row, int bank);
    return {8'(row), 4'(((bank - row) % NUM_BANKS + NUM_BANKS) % NUM_BANKS)};
  endfunction

  // Ids are sparse: the index runs from 0 to NUM_BANKS - 1 and the rest of the 4-bit field is invalid.
  function automatic bit flow_valid(bit [11:0] flow);
    return int'(flow[3:0]) < NUM_BANKS;
  endfunction

  function automatic string kind_text(bit [1:0] kind);
    case (kind)
      KIND_DUE: return "due";
      KIND_EXCESS: return "excess";
      KIND_IDLE: return "idle";
      default: return "idle_disabled";
    endcase
  endfunction

  function automatic string grant_text(grant_t grant);
    return $sformatf("%s flow 0x%03h (row %0d bank %0d)", kind_text(grant.kind), grant.flow, grant.flow[11:4],
                     bank_of(grant.flow));
  endfunction

  class egs_model;

    // STATE
    bit [63:0] flow_word [NUM_FLOWS];
    int pending_frames [NUM_FLOWS];
    bit [63:0] group_word [NUM_GROUPS];
    bit [31:0] calendar [2][NUM_SLOTS];
    bit active_copy;
    bit swap_pending;
    bit swap_done;
    bit enable;
    bit lookahead_off;
    bit position_armed;
    bit [15:0] position_expected;

    // COUNTERS
    bit [15:0] pos_breaks;
    bit [15:0] depth_underflows;
    bit [15:0] depth_overflows;
    bit [15:0] invalid_periods;
    bit [15:0] invalid_enqueues;

    // FLOW ACCESS REGISTERS
    bit [11:0] flow_id;
    bit [63:0] flow_wdata;
    bit [63:0] flow_wmask;
    bit [63:0] flow_rdata;

    // IN FLIGHT AND DIAGNOSTICS
    verdict_t in_flight [$];
    int ambiguities;
    string ambiguity_text;
    longint placements;
    longint withheld_wins;
    bit watched [NUM_FLOWS];
    history_t history [NUM_FLOWS][$];
    bit [15:0] last_now;
    bit [7:0] last_row;
    bit [3:0] last_rotation;
    int last_group;

    function new();
      foreach (flow_word[f]) begin
        flow_word[f] = 64'd0;
        pending_frames[f] = 0;
        watched[f] = 1'b0;
      end
      foreach (group_word[c]) group_word[c] = 64'd0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        calendar[0][s] = 32'd0;
        calendar[1][s] = 32'd0;
      end
      active_copy = 1'b0;
      swap_pending = 1'b0;
      swap_done = 1'b0;
      enable = 1'b0;
      lookahead_off = 1'b0;
      position_armed = 1'b0;
      position_expected = 16'd0;
      clear_counters();
      flow_id = 12'd0;
      flow_wdata = 64'd0;
      flow_wmask = 64'd0;
      flow_rdata = 64'd0;
      ambiguities = 0;
      ambiguity_text = "";
      placements = 0;
      withheld_wins = 0;
      last_now = 16'd0;
      last_row = 8'd0;
      last_rotation = 4'd0;
      last_group = -1;
    endfunction

    function void clear_counters();
      pos_breaks = 16'd0;
      depth_underflows = 16'd0;
      depth_overflows = 16'd0;
      invalid_periods = 16'd0;
      invalid_enqueues = 16'd0;
    endfunction

    static function bit [15:0] saturate_increment(bit [15:0] count);
      return (count == 16'hFFFF) ? count : count + 16'd1;
    endfunction

    // CORE RESET
    // Tables, queues and placements in flight are dropped. SRAM contents stay, but the bench reloads them.
    function void core_reset();
      in_flight.delete();
      foreach (pending_frames[f]) pending_frames[f] = 0;
      enable = 1'b0;
      lookahead_off = 1'b0;
      swap_pending = 1'b0;
      position_armed = 1'b0;
      clear_counters();
    endfunction

    // GROUP STATE FIELDS
    function int group_base(int group);
      return int'(group_word[group][7:0]);
    endfunction

    function int group_rows(int group);
      return int'(group_word[group][15:8]) + 1;
    endfunction

    function bit [15:0] group_now(int group);
      return group_word[group][40:25];
    endfunction

    function void load_group_state(int group, bit [31:0] state);
      group_word[group][24:17] = state[7:0];
      group_word[group][44:41] = state[11:8];
      group_word[group][40:25] = state[31:16];
    endfunction

    function bit [31:0] group_state_register(int group);
      return {group_word[group][40:25], 4'd0, group_word[group][44:41], group_word[group][24:17]};
    endfunction

    // HISTORY OF WATCHED FLOWS
    function void note(bit [11:0] flow, longint cycle, bit enqueue = 1'b0);
      history_t entry;
      if (!watched[flow]) return;
      entry.cycle = cycle;
      entry.word = flow_word[flow];
      entry.pending = pending_frames[flow];
      entry.enqueue = enqueue;
      history[flow].push_back(entry);
    endfunction

    function void watch(bit [11:0] flow, longint cycle);
      watched[flow] = 1'b1;
      history[flow].delete();
      note(flow, cycle);
    endfunction

    // A read under traffic must return a due time that the flow held during the access, and a depth between
    // the lowest and highest it can have had. Notes are taken when the model processes a placement, which is
    // later than their cycle, so an enqueue note carries the depth alone.
    function bit read_matches_history(bit [11:0] flow, bit [63:0] seen, longint first_cycle, longint last_cycle);
      bit [63:0] fixed_bits;
      longint start_cycle;
      bit due_seen;
      int low;
      int high;
      fixed_bits = ~((64'h3FFF << 44) | 64'hFF_FFFF);
      if ((seen & fixed_bits) != (flow_word[flow] & fixed_bits)) return 1'b0;
      start_cycle = -1;
      for (int i = 0; i < history[flow].size(); i++)
        if (!history[flow][i].enqueue && history[flow][i].cycle < first_cycle && history[flow][i].cycle > start_cycle)
          start_cycle = history[flow][i].cycle;
      due_seen = 1'b0;
      low = DEPTH_MAX + 1;
      high = -1;
      for (int i = 0; i < history[flow].size(); i++) begin
        history_t entry;
        entry = history[flow][i];
        if (entry.cycle < start_cycle || entry.cycle > last_cycle) continue;
        if (!entry.enqueue && entry.word[23:0] == seen[23:0]) due_seen = 1'b1;
        if (flow_depth(entry.word) - entry.pending < low) low = flow_depth(entry.word) - entry.pending;
        if (flow_depth(entry.word) > high) high = flow_depth(entry.word);
      end
      return due_seen && flow_depth(seen) >= low && flow_depth(seen) <= high;
    endfunction

    // ENQUEUE
    // The bank applies a word at a free port edge, so the frames stay pending until the bench settles them.
    function void enqueue(bit [11:0] flow, bit [3:0] count, longint cycle);
      int frames;
      int depth;
      bit [63:0] word;
      if (!flow_valid(flow)) begin
        invalid_enqueues = saturate_increment(invalid_enqueues);
        return;
      end
      frames = (count == 4'd0) ? 16 : int'(count);
      word = flow_word[flow];
      depth = flow_depth(word) + frames;
      if (depth > DEPTH_MAX) begin
        if (pending_frames[flow] != 0) ambiguous($sformatf("enqueue saturates flow 0x%03h behind pending frames", flow));
        depth = DEPTH_MAX;
        word[60] = 1'b1;
        depth_overflows = saturate_increment(depth_overflows);
      end
      word[57:44] = 14'(depth);
      flow_word[flow] = word;
      pending_frames[flow] += frames;
      note(flow, cycle, 1'b1);
    endfunction

    function void settle();
      foreach (pending_frames[f]) pending_frames[f] = 0;
    endfunction

    function int pending_total();
      int total;
      total = 0;
      foreach (pending_frames[f]) total += pending_frames[f];
      return total;
    endfunction

    function void ambiguous(string text);
      ambiguities++;
      if (ambiguity_text == "") ambiguity_text = text;
    endfunction

    // VERDICTS
    function void apply_verdict(verdict_t verdict, longint cycle);
      bit [63:0] word;
      bit [23:0] now_fixed;
      bit [23:0] due;
      int depth;
      word = flow_word[verdict.flow];
      if (!word[58]) return;
      now_fixed = {verdict.now, 8'd0};
      due = word[23:0];
      if (verdict.kind == KIND_DUE) begin
        if (int'($signed(due - now_fixed)) < -HOLD_LIMIT) due = now_fixed - 24'(HOLD_LIMIT);
        due = due + 24'(word[43:24]);
      end
      depth = flow_depth(word);
      if (depth == 0) begin
        depth_underflows = saturate_increment(depth_underflows);
      end else begin
        depth = depth - 1;
      end
      if (pending_frames[verdict.flow] != 0 && depth - pending_frames[verdict.flow] <= 0)
        ambiguous($sformatf("grant of flow 0x%03h may empty it before pending frames", verdict.flow));
      if (depth == 0) word[59] = 1'b1;
      word[23:0] = due;
      word[57:44] = 14'(depth);
      flow_word[verdict.flow] = word;
      note(verdict.flow, verdict.cycle + 11);
    endfunction

    function void apply_seen_verdicts(longint cycle);
      while (in_flight.size() > 0 && cycle - in_flight[0].cycle >= longint'(SEEN_DISTANCE)) begin
        apply_verdict(in_flight[0], cycle);
        void'(in_flight.pop_front());
      end
    endfunction

    function void flush_verdicts();
      while (in_flight.size() > 0) begin
        apply_verdict(in_flight[0], in_flight[0].cycle + 11);
        void'(in_flight.pop_front());
      end
    endfunction

    // EXAMINATION
    function candidate_t examine(bit [11:0] flow, bit [15:0] now, longint cycle, ref bit invalid_seen);
      candidate_t candidate;
      bit [63:0] word;
      bit [23:0] now_fixed;
      int d;
      int p;
      int e;
      int depth;
      int wins;
      int due_wins;
      int ahead;
      candidate.present = 1'b0;
      candidate.flow = flow;
      candidate.due = 1'b0;
      candidate.slack = 0;
      candidate.backlog = 1'b0;
      word = flow_word[flow];
      if (!word[58]) return candidate;
      p = int'(word[43:24]);
      if (p < PERIOD_ONE) begin
        invalid_seen = 1'b1;
        return candidate;
      end
      now_fixed = {now, 8'd0};
      d = int'($signed(word[23:0] - now_fixed));
      depth = flow_depth(word);
      if (pending_frames[flow] != 0 && depth - pending_frames[flow] < 3)
        ambiguous($sformatf("flow 0x%03h examined with %0d pending frames at depth %0d", flow, pending_frames[flow],
                            depth));

      // Entry and ahead rules
      if (word[59] && depth != 0) begin
        word[59] = 1'b0;
        if (!(d >= 0 && d <= p)) word[23:0] = now_fixed;
      end else if (d > p) begin
        word[23:0] = now_fixed;
      end
      if (word != flow_word[flow]) begin
        flow_word[flow] = word;
        note(flow, cycle + 6);
      end
      e = int'($signed(word[23:0] - now_fixed));

      // Wins not yet seen by the bank
      wins = 0;
      due_wins = 0;
      if (!lookahead_off) begin
        foreach (in_flight[i]) begin
          if (in_flight[i].flow == flow) begin
            wins++;
            if (in_flight[i].kind == KIND_DUE) due_wins++;
          end
        end
      end

      ahead = e + due_wins * p;
      candidate.present = 1'b1;
      candidate.due = (ahead <= 0);
      candidate.slack = candidate.due ? 0 : ((ahead >>> 8) > SLACK_MAX ? SLACK_MAX : (ahead >>> 8));
      candidate.backlog = (depth > wins);
      return candidate;
    endfunction

    // TOURNAMENT
    static function grant_t tournament(candidate_t candidates [NUM_BANKS], bit [3:0] rotation, bit [15:0] excluded);
      grant_t grant;
      int best_slack;
      grant.kind = KIND_IDLE;
      grant.flow = 12'd0;
      for (int rank = 0; rank < NUM_BANKS; rank++) begin
        int bank;
        bank = (int'(rotation) + rank) % NUM_BANKS;
        if (excluded[bank] || !candidates[bank].present || !candidates[bank].backlog) continue;
        if (candidates[bank].due) begin
          grant.kind = KIND_DUE;
          grant.flow = candidates[bank].flow;
          return grant;
        end
      end
      best_slack = -1;
      for (int rank = 0; rank < NUM_BANKS; rank++) begin
        int bank;
        bank = (int'(rotation) + rank) % NUM_BANKS;
        if (excluded[bank] || !candidates[bank].present || !candidates[bank].backlog) continue;
        if (candidates[bank].slack > best_slack) begin
          best_slack = candidates[bank].slack;
          grant.kind = KIND_EXCESS;
          grant.flow = candidates[bank].flow;
        end
      end
      return grant;
    endfunction

    // PLACEMENT
    // Returns 1 when the grant seen at the port is the model's, or one that a withheld bank of the given set
    // explains. The model then follows the grant that was accepted.
    function bit place(bit [15:0] position, bit [7:0] slot, longint cycle, bit [15:0] withheld_banks,
                       grant_t seen, output grant_t expected);
      bit [31:0] entry;
      int group;
      bit [63:0] state;
      int rows;
      int pointer;
      bit [3:0] rotation;
      bit [15:0] now;
      int row;
      candidate_t candidates [NUM_BANKS];
      bit invalid_seen;
      bit [15:0] excluded;
      grant_t grant;
      bit matched;

      placements++;
      last_group = -1;

      // Position check
      if (!position_armed) begin
        position_armed = 1'b1;
      end else if (position != position_expected) begin
        pos_breaks = saturate_increment(pos_breaks);
      end
      position_expected = position + 16'd1;

      expected.kind = KIND_IDLE_DISABLED;
      expected.flow = 12'd0;
      if (!enable) return seen == expected;

      // Calendar, with a pending swap applied at slot 0
      if (slot == 8'd0 && swap_pending) begin
        active_copy = ~active_copy;
        swap_pending = 1'b0;
        swap_done = 1'b1;
      end
      entry = calendar[active_copy][slot];
      group = int'(entry[6:0]);
      if (!entry[31] || !group_word[group][16]) return seen == expected;

      // Group state
      state = group_word[group];
      rows = int'(state[15:8]) + 1;
      pointer = int'(state[24:17]);
      if (pointer >= rows) pointer = 0;
      row = (int'(state[7:0]) + pointer) % NUM_ROWS;
      now = state[40:25];
      rotation = state[44:41];
      if (int'(rotation) >= NUM_BANKS) rotation = 4'd0;
      state[44:41] = rotation;
      if (pointer == rows - 1) begin
        state[24:17] = 8'd0;
        state[44:41] = 4'((int'(rotation) + 1) % NUM_BANKS);
      end else begin
        state[24:17] = 8'(pointer + 1);
      end
      state[40:25] = now + 16'd1;
      group_word[group] = state;
      last_group = group;
      last_now = now;
      last_row = 8'(row);
      last_rotation = rotation;

      // Banks
      apply_seen_verdicts(cycle);
      invalid_seen = 1'b0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        candidates[bank] = examine(flow_at(row, bank), now, cycle, invalid_seen);
      end
      if (invalid_seen) invalid_periods = saturate_increment(invalid_periods);

      // Tournament, then the same without each withheld winner in turn
      excluded = 16'd0;
      expected = tournament(candidates, rotation, excluded);
      grant = expected;
      matched = (grant == seen);
      while (!matched && grant.kind <= KIND_EXCESS && withheld_banks[bank_of(grant.flow)] &&
             !excluded[bank_of(grant.flow)]) begin
        excluded[bank_of(grant.flow)] = 1'b1;
        grant = tournament(candidates, rotation, excluded);
        matched = (grant == seen);
      end
      if (matched && excluded != 16'd0) withheld_wins++;
      if (!matched) grant = expected;

      if (grant.kind <= KIND_EXCESS) begin
        verdict_t verdict;
        verdict.cycle = cycle;
        verdict.flow = grant.flow;
        verdict.kind = grant.kind;
        verdict.now = now;
        in_flight.push_back(verdict);
      end
      return matched;
    endfunction

    // REGISTERS
    // Writes return the expected pslverr. The bench applies them at points where their order against
    // placements in flight does not matter.
    function bit reg_write(bit [15:0] address, bit [31:0] data, longint cycle = 0);
      bit [15:0] word_address;
      int offset;
      word_address = {address[15:2], 2'b00};
      offset = int'(word_address);
      if (word_address == ADDR_CTRL) begin
        if (data[0] && !enable) position_armed = 1'b0;
        enable = data[0];
        lookahead_off = data[1];
        return 1'b0;
      end
      if (word_address == ADDR_SWAP) begin
        if (data[0]) begin
          swap_done = 1'b0;
          if (enable) begin
            swap_pending = 1'b1;
          end else begin
            active_copy = ~active_copy;
            swap_pending = 1'b0;
            swap_done = 1'b1;
          end
        end
        return 1'b0;
      end
      if (word_address == ADDR_FLOW_ID) begin
        flow_id = data[11:0];
        return 1'b0;
      end
      // Read-only registers
      if (word_address inside {ADDR_STATUS, ADDR_POS_BREAKS, ADDR_DEPTH_UNDERFLOWS, ADDR_DEPTH_OVERFLOWS,
                               ADDR_INVALID_PERIODS, ADDR_INVALID_ENQUEUES, ADDR_FLOW_RDATA_LO, ADDR_FLOW_RDATA_HI})
        return 1'b0;
      if (word_address == ADDR_FLOW_WDATA_LO) begin
        flow_wdata[31:0] = data;
        return 1'b0;
      end
      if (word_address == ADDR_FLOW_WDATA_HI) begin
        flow_wdata[63:32] = data;
        return 1'b0;
      end
      if (word_address == ADDR_FLOW_WMASK_LO) begin
        flow_wmask[31:0] = data;
        return 1'b0;
      end
      if (word_address == ADDR_FLOW_WMASK_HI) begin
        flow_wmask[63:32] = data;
        return 1'b0;
      end
      if (word_address == ADDR_FLOW_CMD) begin
        if (!flow_valid(flow_id)) return 1'b1;
        if (data == FLOW_CMD_READ) begin
          flow_rdata = flow_word[flow_id];
        end else if (data == FLOW_CMD_WRITE) begin
          bit [63:0] word;
          word = (flow_word[flow_id] & ~flow_wmask) | (flow_wdata & flow_wmask);
          if (word[58] && !flow_word[flow_id][58]) word[59] = 1'b1;
          flow_word[flow_id] = word;
          note(flow_id, cycle);
        end
        return 1'b0;
      end
      if (word_address >= ADDR_GROUP_CFG && word_address < ADDR_GROUP_STATE) begin
        group_word[(offset - int'(ADDR_GROUP_CFG)) / 4][16:0] = data[16:0];
        return 1'b0;
      end
      if (word_address >= ADDR_GROUP_STATE && word_address < ADDR_GROUP_STATE + 16'h0200) begin
        load_group_state((offset - int'(ADDR_GROUP_STATE)) / 4, data);
        return 1'b0;
      end
      if (word_address >= ADDR_CAL0 && word_address < ADDR_CAL1 + 16'h0400) begin
        bit copy;
        int slot;
        copy = (word_address >= ADDR_CAL1);
        slot = (offset - int'(copy ? ADDR_CAL1 : ADDR_CAL0)) / 4;
        if (enable) begin
          if (copy == active_copy) return 1'b1;
          calendar[copy][slot] = data;
        end else begin
          calendar[0][slot] = data;
          calendar[1][slot] = data;
        end
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Reads give the expected data, the bits that the specification defines, and the expected pslverr.
    function void reg_read(bit [15:0] address, output bit [31:0] data, output bit [31:0] mask, output bit error);
      bit [15:0] word_address;
      int offset;
      word_address = {address[15:2], 2'b00};
      offset = int'(word_address);
      data = 32'd0;
      mask = 32'hFFFF_FFFF;
      error = 1'b0;
      case (word_address)
        ADDR_CTRL: begin
          data = {30'd0, lookahead_off, enable};
          mask = 32'h3;
        end
        ADDR_STATUS: begin
          data = {29'd0, swap_done, swap_pending, active_copy};
          mask = 32'h7;
        end
        ADDR_POS_BREAKS: begin
          data = {16'd0, pos_breaks};
          mask = 32'hFFFF;
        end
        ADDR_DEPTH_UNDERFLOWS: begin
          data = {16'd0, depth_underflows};
          mask = 32'hFFFF;
        end
        ADDR_DEPTH_OVERFLOWS: begin
          data = {16'd0, depth_overflows};
          mask = 32'hFFFF;
        end
        ADDR_INVALID_PERIODS: begin
          data = {16'd0, invalid_periods};
          mask = 32'hFFFF;
        end
        ADDR_INVALID_ENQUEUES: begin
          data = {16'd0, invalid_enqueues};
          mask = 32'hFFFF;
        end
        ADDR_FLOW_ID: begin
          data = {20'd0, flow_id};
          mask = 32'hFFF;
        end
        ADDR_FLOW_WDATA_LO: data = flow_wdata[31:0];
        ADDR_FLOW_WDATA_HI: data = flow_wdata[63:32];
        ADDR_FLOW_WMASK_LO: data = flow_wmask[31:0];
        ADDR_FLOW_WMASK_HI: data = flow_wmask[63:32];
        ADDR_FLOW_RDATA_LO: data = flow_rdata[31:0];
        ADDR_FLOW_RDATA_HI: data = flow_rdata[63:32];
        default: begin
          if (word_address >= ADDR_GROUP_CFG && word_address < ADDR_GROUP_STATE) begin
            data = {15'd0, group_word[(offset - int'(ADDR_GROUP_CFG)) / 4][16:0]};
            mask = 32'h1_FFFF;
          end else if (word_address >= ADDR_GROUP_STATE && word_address < ADDR_GROUP_STATE + 16'h0200) begin
            data = group_state_register((offset - int'(ADDR_GROUP_STATE)) / 4);
            mask = 32'hFFFF_0FFF;
          end else if (word_address >= ADDR_CAL0 && word_address < ADDR_CAL1 + 16'h0400) begin
            bit copy;
            copy = (word_address >= ADDR_CAL1);
            data = calendar[copy][(offset - int'(copy ? ADDR_CAL1 : ADDR_CAL0)) / 4];
            mask = 32'h8000_007F;
          end else begin
            mask = 32'd0;
            error = 1'b1;
          end
        end
      endcase
    endfunction

    // CONFIGURATION CHECK
    // No row of an enabled container may be booked above 1/rows of the container's positions.
    function int check_booking(output string report);
      int violations;
      violations = 0;
      report = "";
      for (int group = 0; group < NUM_GROUPS; group++) begin
        int rows;
        if (!group_word[group][16]) continue;
        rows = group_rows(group);
        for (int offset = 0; offset < rows; offset++) begin
          int row;
          real booked;
          row = (group_base(group) + offset) % NUM_ROWS;
          booked = 0.0;
          for (int index = 0; index < NUM_BANKS; index++) begin
            bit [63:0] word;
            word = flow_word[{8'(row), 4'(index)}];
            if (word[58] && int'(word[43:24]) >= PERIOD_ONE) booked += real'(PERIOD_ONE) / real'(word[43:24]);
          end
          if (booked > 1.0 / real'(rows) + 1.0e-9) begin
            violations++;
            report = {report, $sformatf("container %0d row %0d booked %0.4f above 1/%0d; ", group, row, booked, rows)};
          end
        end
      end
      return violations;
    endfunction

  endclass

endpackage
