`timescale 1ns / 1ps

interface nerja_egs_ports (input logic clk, input logic pclk);
  logic rst_n;
  logic presetn;
  logic map_req_valid;
  logic map_req_ready;
  logic [23:0] map_req_data;
  logic map_grant_valid;
  logic map_grant_ready;
  logic [19:0] map_grant_data;
  logic enq_valid;
  logic enq_ready;
  logic [15:0] enq_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
endinterface

import egs_model_pkg::*;

// LIMITS
localparam int GRANT_LATENCY = 10;
localparam int LATENCY_BOUND = 13;
localparam int ROUND_TRIP_BOUND = 9;
localparam int APB_LIMIT = 4000;           // pclk cycles before an access counts as hung
localparam int WAIT_LIMIT = 200000;        // clk cycles for any wait on the design
localparam int HOT_APB_BOUND = 24;         // pclk cycles for a flow access to a bank that is kept busy
localparam int HOT_ENQUEUE_BOUND = 96;     // clk cycles of enq_ready low while a word waits
localparam int ERROR_LIMIT = 25;
localparam longint WATCHDOG_NS = 64'd400_000;

typedef struct {
  bit [7:0] slot;
  int gap;
  int jump;
} request_t;

typedef struct {
  longint taken;
  bit [15:0] position;
  bit [7:0] slot;
} accepted_t;

typedef struct {
  longint request_edge;
  longint grant_edge;
  bit [15:0] position;
  bit [7:0] slot;
  grant_t grant;
  int group;
  bit [15:0] now;
  bit [7:0] row;
  bit [3:0] rotation;
} placement_t;

typedef struct {
  bit [11:0] flow;
  bit [3:0] count;
} enqueue_t;

// The bench runs as a class, because the simulator inlines module tasks at every call.
class nerja_bench;

  virtual nerja_egs_ports ports;
  real period_ns = 1.1765;
  egs_model model;
  string test_name = "";
  int seed = 1;
  int errors = 0;
  string first_error = "";
  longint cycle = 0;

  // Requests
  request_t request_plan [$];
  request_t request_current;
  bit request_offered = 1'b0;
  bit hold_slot_zero = 1'b0;
  bit [15:0] next_position = 16'd0;
  longint last_request_edge = -100;
  longint first_request_edge = -1;
  longint request_count = 0;
  longint request_gap_max = 0;
  bit require_request_rate = 1'b0;
  accepted_t accepted [$];

  // Grants
  int backpressure_percent = 0;
  longint last_backpressure_edge = -1000;
  bit grant_pending = 1'b0;
  longint grant_seen_edge = 0;
  bit grant_stalled = 1'b0;
  bit [19:0] grant_stalled_data = 20'd0;
  bit strict_latency = 1'b1;
  placement_t placement_log [$];
  longint grant_count = 0;

  // Enqueues
  enqueue_t enqueue_plan [$];
  enqueue_t enqueue_current;
  bit enqueue_offered = 1'b0;
  longint enqueue_stall = 0;
  longint enqueue_stall_max = 0;
  longint enqueue_accepted = 0;
  longint last_enqueue_edge = -1;
  longint enqueue_edges [NUM_BANKS][$];
  bit [11:0] stream_flows [$];
  int stream_interval = 0;
  int stream_index = 0;
  longint stream_last_edge = 0;
  bit expect_enqueue_blocked = 1'b0;
  enqueue_t timed_words [$];
  longint timed_edges [$];

  // Withheld candidates
  bit [15:0] hot_banks = 16'd0;
  bit [15:0] hot_ring [256];

  // Core reset window
  bit reset_window = 1'b0;
  longint reset_fall_edge = 0;
  bit reset_done = 1'b0;
  bit out_of_reset = 1'b0;

  // Disable under traffic
  bit disable_watch = 1'b0;
  longint disable_start_edge = 0;
  longint disable_done_edge = 64'h7FFF_FFFF_FFFF_FFFF;

  // APB
  bit apb_flow_pending = 1'b0;
  longint apb_flow_start_edge = 0;
  int apb_flow_bank = 0;
  int apb_last_cycles = 0;
  int apb_flow_cycles_max = 0;
  bit flow_registers_known = 1'b0;
  bit flow_known [NUM_FLOWS];

  // REPORTING
  function void fail(string text);
    errors++;
    if (first_error == "") first_error = text;
    if (errors <= ERROR_LIMIT) $display("[%0t] ERROR %s: %s", $time, test_name, text);
  endfunction

  function void note(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endfunction

  task finish_run();
    if (model != null && model.ambiguities != 0)
      fail($sformatf("model could not decide %0d examinations, first: %s", model.ambiguities, model.ambiguity_text));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $error("BENCH FAIL %s: %s", test_name, first_error);
      $finish;
    end
  endtask

  function int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // PER-CYCLE DRIVER
  // Inputs change at the falling edge of clk and outputs are sampled a quarter period later, so each
  // transfer is known before the rising edge that performs it.
  task run_driver();
    forever begin
      @(negedge ports.clk);
      drive_cycle();
      #(period_ns / 4.0);
      sample_cycle();
    end
  endtask

  task run_counter();
    forever begin
      @(posedge ports.clk);
      cycle++;
    end
  endtask

  task run_watchdog();
    #(WATCHDOG_NS * 1.0);
    fail("watchdog expired");
    finish_run();
  endtask

  task drive_cycle();
    longint upcoming;
    upcoming = cycle + 1;

    // Requests
    if (!request_offered && request_plan.size() > 0) begin
      request_t item;
      item = request_plan[0];
      if (upcoming - last_request_edge >= longint'(item.gap) && !(hold_slot_zero && item.slot == 8'd0)) begin
        void'(request_plan.pop_front());
        request_current = item;
        next_position = next_position + 16'(item.jump);
        request_offered = 1'b1;
      end
    end
    ports.map_req_valid = request_offered;
    ports.map_req_data = request_offered ? {next_position, request_current.slot} : 24'd0;

    // Grant back-pressure
    if (!out_of_reset) begin
      ports.map_grant_ready = 1'b0;
    end else if (backpressure_percent == 0) begin
      ports.map_grant_ready = 1'b1;
    end else begin
      ports.map_grant_ready = (random_range(0, 99) >= backpressure_percent);
    end
    if (!ports.map_grant_ready) last_backpressure_edge = upcoming;

    // Enqueue stream
    if (stream_interval > 0 && stream_flows.size() > 0 && enqueue_plan.size() == 0 && !enqueue_offered &&
        upcoming - stream_last_edge >= longint'(stream_interval)) begin
      enqueue_t word;
      word.flow = stream_flows[stream_index % stream_flows.size()];
      word.count = 4'(random_range(1, 15));
      stream_index++;
      stream_last_edge = upcoming;
      enqueue_plan.push_back(word);
    end
    if (!enqueue_offered && timed_words.size() > 0 && upcoming >= timed_edges[0]) begin
      enqueue_current = timed_words.pop_front();
      void'(timed_edges.pop_front());
      enqueue_offered = 1'b1;
    end
    if (!enqueue_offered && enqueue_plan.size() > 0) begin
      enqueue_current = enqueue_plan.pop_front();
      enqueue_offered = 1'b1;
    end
    ports.enq_valid = enqueue_offered;
    ports.enq_data = enqueue_offered ? {enqueue_current.count, enqueue_current.flow} : 16'd0;
  endtask

  function bit [15:0] enqueue_hot_banks(longint upcoming);
    bit [15:0] mask;
    mask = 16'd0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      while (enqueue_edges[bank].size() > 0 && upcoming - enqueue_edges[bank][0] > 64) void'(enqueue_edges[bank].pop_front());
      if (enqueue_edges[bank].size() >= 4) mask[bank] = 1'b1;
    end
    return mask;
  endfunction

  task sample_cycle();
    longint upcoming;
    bit [15:0] hot;
    upcoming = cycle + 1;
    if (!out_of_reset) return;

    // Reset window: no port may accept while the core is held in reset
    if (reset_window) begin
      if (cycle >= reset_fall_edge + 4 && cycle <= reset_fall_edge + 46) begin
        if (ports.map_req_ready !== 1'b0) fail($sformatf("map_req_ready %b during core reset", ports.map_req_ready));
        if (ports.map_grant_valid !== 1'b0) fail($sformatf("map_grant_valid %b during core reset", ports.map_grant_valid));
        if (ports.enq_ready !== 1'b0) fail($sformatf("enq_ready %b during core reset", ports.enq_ready));
      end
      if (cycle == reset_fall_edge + 46) begin
        accepted.delete();
        grant_pending = 1'b0;
        grant_stalled = 1'b0;
        model.core_reset();
        flow_registers_known = 1'b0;
        expect_enqueue_blocked = 1'b1;
        reset_window = 1'b0;
        reset_done = 1'b1;
      end
    end

    if (out_of_reset && !reset_window) begin
      if ($isunknown({ports.map_req_ready, ports.map_grant_valid, ports.enq_ready}))
        fail($sformatf("unknown handshake output: req_ready %b grant_valid %b enq_ready %b", ports.map_req_ready,
                       ports.map_grant_valid, ports.enq_ready));
      if (ports.map_grant_valid === 1'b1 && $isunknown(ports.map_grant_data)) fail("unknown map_grant_data while valid");
    end

    if (expect_enqueue_blocked && ports.enq_ready === 1'b1) fail("enq_ready high while the block is disabled");

    // Withheld candidates possible at this edge
    hot = hot_banks;
    if (upcoming - last_enqueue_edge <= 64) hot |= enqueue_hot_banks(upcoming);
    if (apb_flow_pending && upcoming - apb_flow_start_edge >= 32) hot[apb_flow_bank] = 1'b1;
    hot_ring[upcoming & 255] = hot;

    // Requests
    if (last_request_edge == cycle && ports.map_req_ready === 1'b1)
      fail("map_req_ready high in the cycle after an accepted request");
    if (require_request_rate && request_offered && last_request_edge != cycle && ports.map_req_ready !== 1'b1)
      fail($sformatf("map_req_ready low at edge %0d without a reason", upcoming));
    if (request_offered && ports.map_req_ready === 1'b1) begin
      accepted_t entry;
      entry.taken = upcoming;
      entry.position = next_position;
      entry.slot = request_current.slot;
      accepted.push_back(entry);
      if (first_request_edge < 0) first_request_edge = upcoming;
      if (request_count > 0 && upcoming - last_request_edge > request_gap_max)
        request_gap_max = upcoming - last_request_edge;
      request_count++;
      last_request_edge = upcoming;
      next_position = next_position + 16'd1;
      request_offered = 1'b0;
    end

    // Grants
    if (ports.map_grant_valid === 1'b1) begin
      if (grant_stalled && ports.map_grant_data !== grant_stalled_data)
        fail($sformatf("map_grant_data changed from %h to %h while stalled", grant_stalled_data, ports.map_grant_data));
      if (!grant_pending) begin
        grant_pending = 1'b1;
        grant_seen_edge = cycle;
      end
      if (ports.map_grant_ready) begin
        take_grant(ports.map_grant_data, grant_seen_edge);
        grant_pending = 1'b0;
        grant_stalled = 1'b0;
      end else begin
        grant_stalled = 1'b1;
        grant_stalled_data = ports.map_grant_data;
      end
    end else if (grant_stalled && out_of_reset && !reset_window) begin
      fail("map_grant_valid dropped before the transfer");
      grant_stalled = 1'b0;
      grant_pending = 1'b0;
    end
    if (accepted.size() > 8) fail($sformatf("%0d grants outstanding, more than the grant FIFO holds", accepted.size()));

    // Enqueues
    if (enqueue_offered) begin
      if (ports.enq_ready === 1'b1) begin
        model.enqueue(enqueue_current.flow, enqueue_current.count, upcoming);
        if (flow_valid(enqueue_current.flow)) enqueue_edges[bank_of(enqueue_current.flow)].push_back(upcoming);
        enqueue_accepted++;
        last_enqueue_edge = upcoming;
        enqueue_offered = 1'b0;
        enqueue_stall = 0;
      end else begin
        enqueue_stall++;
        if (enqueue_stall > enqueue_stall_max && !expect_enqueue_blocked) enqueue_stall_max = enqueue_stall;
      end
    end
  endtask

  task take_grant(bit [19:0] data, longint seen_edge);
    accepted_t request;
    grant_t seen;
    grant_t expected;
    placement_t entry;
    bit [15:0] allowed;
    bit matched;
    longint latency;

    if (accepted.size() == 0) begin
      fail($sformatf("grant %h without a request", data));
      return;
    end
    request = accepted.pop_front();
    seen.kind = data[19:18];
    seen.flow = data[17:6];
    grant_count++;
    if (data[5:0] != request.position[5:0])
      fail($sformatf("grant echoes position %0d, request had %0d", data[5:0], request.position[5:0]));
    latency = seen_edge - request.taken;
    if (strict_latency && last_backpressure_edge < request.taken - 24 && latency != GRANT_LATENCY)
      fail($sformatf("grant valid %0d cycles after the request at edge %0d, not %0d", latency, request.taken,
                     GRANT_LATENCY));

    allowed = 16'd0;
    for (longint step = request.taken - 8; step <= request.taken + 10; step++) allowed |= hot_ring[step & 255];

    if (disable_watch && model.enable) begin
      if (request.taken > disable_done_edge || (request.taken >= disable_start_edge && seen.kind == KIND_IDLE_DISABLED))
        void'(model.reg_write(ADDR_CTRL, {30'd0, model.lookahead_off, 1'b0}));
    end

    matched = model.place(request.position, request.slot, request.taken, allowed, seen, expected);
    if (!matched) begin
      fail($sformatf("placement at edge %0d (pos %0d slot %0d, now %0d): design gave %s, model %s", request.taken,
                     request.position, request.slot, model.last_now, grant_text(seen), grant_text(expected)));
      if (errors <= ERROR_LIMIT) begin
        if (expected.kind <= KIND_EXCESS) $display("    model flow 0x%03h: %s", expected.flow, flow_text(model.flow_word[expected.flow]));
        if (seen.kind <= KIND_EXCESS) $display("    model flow 0x%03h: %s", seen.flow, flow_text(model.flow_word[seen.flow]));
      end
    end
    entry.request_edge = request.taken;
    entry.grant_edge = seen_edge;
    entry.position = request.position;
    entry.slot = request.slot;
    entry.grant = seen;
    entry.group = model.last_group;
    entry.now = model.last_now;
    entry.row = model.last_row;
    entry.rotation = model.last_rotation;
    placement_log.push_back(entry);
  endtask

  // WAITS
  task wait_cycles(int count);
    repeat (count) @(negedge ports.clk);
  endtask

  task wait_requests_taken();
    int waited;
    waited = 0;
    while ((request_plan.size() > 0 || request_offered) && waited < WAIT_LIMIT) begin
      @(negedge ports.clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) fail("requests not taken");
  endtask

  task wait_grants();
    int waited;
    wait_requests_taken();
    waited = 0;
    while (accepted.size() > 0 && waited < WAIT_LIMIT) begin
      @(negedge ports.clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) fail($sformatf("%0d grants missing", accepted.size()));
  endtask

  task wait_enqueues();
    int waited;
    waited = 0;
    while ((enqueue_plan.size() > 0 || enqueue_offered) && waited < WAIT_LIMIT) begin
      @(negedge ports.clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) fail("enqueue words not taken");
  endtask

  // Queues and verdicts settle within a few edges once the ports are quiet.
  task wait_quiet();
    stream_interval = 0;
    wait_grants();
    wait_enqueues();
    wait_cycles(32);
    model.flush_verdicts();
    model.settle();
  endtask

  // REQUEST PLANS
  task request(int slot, int gap = 1, int jump = 0);
    request_t item;
    item.slot = 8'(slot);
    item.gap = gap;
    item.jump = jump;
    request_plan.push_back(item);
  endtask

  task request_cycle(int first_slot, int slot_count, int count, int gap = 1);
    for (int i = 0; i < count; i++) request(first_slot + (i % slot_count), gap);
  endtask

  task enqueue(bit [11:0] flow, int count);
    enqueue_t word;
    word.flow = flow;
    word.count = 4'(count);
    enqueue_plan.push_back(word);
  endtask

  // APB MASTER
  task apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                  output bit [31:0] rdata, output bit error, output bit aborted, input bit immediate = 1'b0);
    int waited;
    rdata = 32'd0;
    error = 1'b0;
    aborted = 1'b0;
    if (!immediate) @(negedge ports.pclk);
    if (!ports.presetn) begin
      aborted = 1'b1;
      return;
    end
    ports.apb_psel = 1'b1;
    ports.apb_penable = 1'b0;
    ports.apb_pwrite = write;
    ports.apb_paddr = address;
    ports.apb_pwdata = wdata;
    if (write && address == ADDR_FLOW_CMD && flow_valid(model.flow_id)) begin
      apb_flow_pending = 1'b1;
      apb_flow_start_edge = cycle;
      apb_flow_bank = bank_of(model.flow_id);
    end
    waited = 0;
    @(negedge ports.pclk);
    ports.apb_penable = 1'b1;
    forever begin
      #1;
      if (!ports.presetn) begin
        aborted = 1'b1;
        break;
      end
      if (ports.apb_pready === 1'b1) begin
        rdata = ports.apb_prdata;
        error = ports.apb_pslverr;
        @(posedge ports.pclk);
        if (!ports.presetn) aborted = 1'b1;
        break;
      end
      @(negedge ports.pclk);
      waited++;
      if (waited > APB_LIMIT) begin
        fail($sformatf("APB access to %h hangs", address));
        aborted = 1'b1;
        break;
      end
    end
    #1;
    ports.apb_psel = 1'b0;
    ports.apb_penable = 1'b0;
    apb_last_cycles = waited + 2;
    if (apb_flow_pending) begin
      if (apb_last_cycles > apb_flow_cycles_max) apb_flow_cycles_max = apb_last_cycles;
      apb_flow_pending = 1'b0;
    end
  endtask

  // Register access through the model: writes apply to it when they complete.
  task reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit expected_error;
    apb_access(1'b1, address, data, rdata, error, aborted);
    if (aborted) begin
      fail($sformatf("APB write to %h aborted", address));
      return;
    end
    expected_error = model.reg_write(address, data, cycle);
    if (error !== expected_error) fail($sformatf("APB write to %h: pslverr %b, expected %b", address, error, expected_error));
  endtask

  task reg_read(bit [15:0] address, output bit [31:0] data, output bit error);
    bit aborted;
    apb_access(1'b0, address, 32'd0, data, error, aborted);
    if (aborted) fail($sformatf("APB read of %h aborted", address));
  endtask

  task reg_check(bit [15:0] address);
    bit [31:0] data;
    bit error;
    bit [31:0] expected;
    bit [31:0] mask;
    bit expected_error;
    reg_read(address, data, error);
    model.reg_read(address, expected, mask, expected_error);
    if (error !== expected_error)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expected_error));
    else if (((data ^ expected) & mask) != 32'd0)
      fail($sformatf("APB read of %h gave %h, model %h (bits %h)", address, data, expected, mask));
  endtask

  task flow_registers(bit [11:0] flow, bit [63:0] word, bit [63:0] mask);
    if (!flow_registers_known || model.flow_id != flow) reg_write(ADDR_FLOW_ID, {20'd0, flow});
    if (!flow_registers_known || model.flow_wdata[31:0] != word[31:0]) reg_write(ADDR_FLOW_WDATA_LO, word[31:0]);
    if (!flow_registers_known || model.flow_wdata[63:32] != word[63:32]) reg_write(ADDR_FLOW_WDATA_HI, word[63:32]);
    if (!flow_registers_known || model.flow_wmask[31:0] != mask[31:0]) reg_write(ADDR_FLOW_WMASK_LO, mask[31:0]);
    if (!flow_registers_known || model.flow_wmask[63:32] != mask[63:32]) reg_write(ADDR_FLOW_WMASK_HI, mask[63:32]);
    flow_registers_known = 1'b1;
  endtask

  // A write that enables a flow sets empty only if the flow was disabled, and the SRAMs start with any
  // content. The first write of a flow therefore sets empty itself.
  task flow_write(bit [11:0] flow, bit [63:0] word, bit [63:0] mask = 64'hFFFF_FFFF_FFFF_FFFF);
    if (!flow_known[flow] && word[58] && mask[58] && mask[59]) word[59] = 1'b1;
    if (mask == 64'hFFFF_FFFF_FFFF_FFFF) flow_known[flow] = 1'b1;
    flow_registers(flow, word, mask);
    reg_write(ADDR_FLOW_CMD, FLOW_CMD_WRITE);
  endtask

  task flow_read(bit [11:0] flow, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    bit error;
    if (!flow_registers_known || model.flow_id != flow) begin
      reg_write(ADDR_FLOW_ID, {20'd0, flow});
    end
    reg_write(ADDR_FLOW_CMD, FLOW_CMD_READ);
    reg_read(ADDR_FLOW_RDATA_LO, low, error);
    if (error) fail("FLOW_RDATA_LO read ended with pslverr");
    reg_read(ADDR_FLOW_RDATA_HI, high, error);
    if (error) fail("FLOW_RDATA_HI read ended with pslverr");
    word = {high, low};
  endtask

  task flow_check(bit [11:0] flow);
    bit [63:0] word;
    flow_read(flow, word);
    if (word !== model.flow_word[flow])
      fail($sformatf("flow 0x%03h word %h (%s), model %h (%s)", flow, word, flow_text(word), model.flow_word[flow],
                     flow_text(model.flow_word[flow])));
  endtask

  task rows_check(int base, int rows);
    for (int offset = 0; offset < rows; offset++)
      for (int bank = 0; bank < NUM_BANKS; bank++) flow_check(flow_at((base + offset) % NUM_ROWS, bank));
  endtask

  task counters_check();
    reg_check(ADDR_CTRL);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_POS_BREAKS);
    reg_check(ADDR_DEPTH_UNDERFLOWS);
    reg_check(ADDR_DEPTH_OVERFLOWS);
    reg_check(ADDR_INVALID_PERIODS);
    reg_check(ADDR_INVALID_ENQUEUES);
  endtask

  task group_check(int group);
    reg_check(ADDR_GROUP_CFG + 16'(4 * group));
    reg_check(ADDR_GROUP_STATE + 16'(4 * group));
  endtask

  // SET-UP
  task start_block();
    bit [31:0] data;
    bit error;
    model = new();
    foreach (flow_known[f]) flow_known[f] = 1'b0;
    ports.rst_n = 1'b0;
    ports.presetn = 1'b0;
    repeat (8) @(negedge ports.pclk);
    @(negedge ports.clk);
    ports.rst_n = 1'b1;
    ports.presetn = 1'b1;
    wait_cycles(80);
    out_of_reset = 1'b1;
    flow_registers_known = 1'b0;
    reg_read(ADDR_STATUS, data, error);
    model.active_copy = data[0];
    model.swap_pending = data[1];
    model.swap_done = data[2];
    reg_check(ADDR_CTRL);
  endtask

  // No reset clears the group state, so each container gets its scan state while it is disabled. Counts
  // near the top of their range make now wrap during a run.
  task setup_group(int group, int base, int rows, bit enable = 1'b1, int count_value = -1);
    bit [15:0] count;
    int chance;
    chance = random_range(0, 99);
    if (chance < 40) count = 16'(random_range(0, 4000));
    else if (chance < 70) count = 16'(65535 - random_range(0, 600));
    else count = 16'(random_range(0, 65535));
    if (count_value >= 0) count = 16'(count_value);
    reg_write(ADDR_GROUP_CFG + 16'(4 * group), {15'd0, 1'b0, 8'(rows - 1), 8'(base)});
    reg_write(ADDR_GROUP_STATE + 16'(4 * group), {count, 4'd0, 4'(random_range(0, 15)), 8'(random_range(0, rows + 1))});
    reg_check(ADDR_GROUP_STATE + 16'(4 * group));
    if (enable) reg_write(ADDR_GROUP_CFG + 16'(4 * group), {15'd0, 1'b1, 8'(rows - 1), 8'(base)});
  endtask

  task map_slot(int slot, int group, bit valid = 1'b1, bit copy = 1'b0);
    reg_write((copy ? ADDR_CAL1 : ADDR_CAL0) + 16'(4 * slot), {valid, 24'd0, 7'(group)});
  endtask

  task clear_rows(int base, int rows);
    for (int offset = 0; offset < rows; offset++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        flow_write(flow_at((base + offset) % NUM_ROWS, bank), 64'd0);
  endtask

  function bit [23:0] due_at(int group, int offset);
    return {16'(int'(model.group_now(group)) + offset), 8'd0};
  endfunction

  function bit [23:0] due_fraction(int group, int offset_units);
    return 24'({model.group_now(group), 8'd0} + 24'(offset_units));
  endfunction

  // Fills every flow of a container's rows with a backlogged flow, each row within the booking rule. Period
  // and depth are shared by a row, so only the due time changes from one flow write to the next.
  task fill_rows(int group, real booking, int depth_low, int depth_high);
    int rows;
    rows = model.group_rows(group);
    for (int offset = 0; offset < rows; offset++) begin
      int period;
      int depth;
      period = int'(real'(NUM_BANKS * rows * 256) / booking * (1.0 + real'(random_range(0, 200)) / 100.0));
      depth = random_range(depth_low, depth_high);
      for (int bank = 0; bank < NUM_BANKS; bank++)
        flow_write(flow_at((model.group_base(group) + offset) % NUM_ROWS, bank),
                   make_flow_word(due_fraction(group, -random_range(0, period)), 20'(period), depth, 1'b1));
    end
  endtask

  task config_check();
    string report;
    int violations;
    violations = model.check_booking(report);
    if (violations != 0) fail($sformatf("configuration breaks the booking rule: %s", report));
  endtask

  task enable_block(bit lookahead_off = 1'b0);
    expect_enqueue_blocked = 1'b0;
    reg_write(ADDR_CTRL, {30'd0, lookahead_off, 1'b1});
  endtask

  task disable_block();
    reg_write(ADDR_CTRL, 32'd0);
    wait_cycles(8);
    expect_enqueue_blocked = 1'b1;
  endtask

  // CORE RESET
  task core_reset_pulse(int width);
    @(negedge ports.clk);
    strict_latency = 1'b0;
    ports.rst_n = 1'b0;
    reset_fall_edge = cycle;
    reset_done = 1'b0;
    reset_window = 1'b1;
    repeat (width) @(negedge ports.clk);
    ports.rst_n = 1'b1;
  endtask

  task wait_reset_done();
    int waited;
    waited = 0;
    while (!reset_done && waited < 1000) begin
      @(negedge ports.clk);
      waited++;
    end
    if (!reset_done) fail("core reset window did not close");
  endtask

  // STATISTICS
  function int count_grants(bit [11:0] flow, bit [1:0] kind);
    int count;
    count = 0;
    foreach (placement_log[i])
      if (placement_log[i].grant.flow == flow && placement_log[i].grant.kind == kind) count++;
    return count;
  endfunction

  function int count_kind(bit [1:0] kind);
    int count;
    count = 0;
    foreach (placement_log[i]) if (placement_log[i].grant.kind == kind) count++;
    return count;
  endfunction

  // TESTS
  task test_workload();
    int bases [4];
    int sizes [4];
    int pattern [8];
    bit [11:0] flows [$];
    longint span;
    longint taken;
    int figure;
    bases = '{16, 20, 24, 32};
    sizes = '{2, 1, 4, 1};
    pattern = '{1, 3, 2, 3, 1, 3, 4, 3};
    start_block();
    for (int group = 0; group < 4; group++) begin
      setup_group(group + 1, bases[group], sizes[group]);
      fill_rows(group + 1, 0.85, 300, 600);
      for (int offset = 0; offset < sizes[group]; offset++)
        for (int bank = 0; bank < NUM_BANKS; bank++) flows.push_back(flow_at(bases[group] + offset, bank));
    end
    for (int slot = 0; slot < 64; slot++) map_slot(slot, pattern[slot % 8]);
    config_check();
    enable_block();

    // Placements with enqueues alongside
    stream_flows = flows;
    stream_interval = 3;
    first_request_edge = -1;
    request_count = 0;
    require_request_rate = 1'b1;
    request_cycle(0, 64, 1200);
    wait_requests_taken();
    require_request_rate = 1'b0;
    span = last_request_edge - first_request_edge;
    taken = request_count;
    wait_quiet();

    for (int i = 0; i < flows.size(); i += 4) flow_check(flows[i]);
    for (int group = 1; group <= 4; group++) group_check(group);
    counters_check();
    figure = int'((span * 1000 + (taken - 1) / 2) / (taken - 1));
    note($sformatf("%0d placements in %0d cycles: %0d due, %0d excess, %0d idle; %0d enqueue words",
                   taken, span, count_kind(KIND_DUE), count_kind(KIND_EXCESS), count_kind(KIND_IDLE),
                   enqueue_accepted));
    if (figure > 2000) fail($sformatf("%0d cycles per 1,000 placements, above 2,000", figure));
    $display("FIGURE cycles_per_kplacement %0d", figure);
  endtask

  task test_latency();
    bit [11:0] flow;
    int worst;
    int round_trip;
    bit [3:0] kinds_seen;
    start_block();
    setup_group(5, 64, 1);
    setup_group(6, 66, 2);
    setup_group(7, 70, 1, 1'b0);
    clear_rows(64, 1);
    clear_rows(70, 1);
    fill_rows(6, 0.8, 50, 60);
    flow = flow_at(64, 0);
    flow_write(flow, make_flow_word(due_at(5, 0), 20'(100 * 256), 1000, 1'b1));
    map_slot(1, 5);
    map_slot(2, 6);
    map_slot(3, 6, 1'b0);
    map_slot(4, 7);
    config_check();
    enable_block();

    // Request to grant
    placement_log.delete();
    for (int i = 0; i < 24; i++) request(i % 4 + 1, 40);
    wait_quiet();
    worst = 0;
    kinds_seen = 4'd0;
    foreach (placement_log[i]) begin
      int latency;
      latency = int'(placement_log[i].grant_edge - placement_log[i].request_edge);
      if (latency > worst) worst = latency;
      kinds_seen[placement_log[i].grant.kind] = 1'b1;
    end
    if (placement_log.size() != 24) fail($sformatf("%0d grants for 24 requests", placement_log.size()));
    if (kinds_seen != 4'b1011) fail($sformatf("grant kinds seen %b, expected due, excess and idle_disabled", kinds_seen));
    if (worst > LATENCY_BOUND) fail($sformatf("request to grant %0d cycles, above %0d", worst, LATENCY_BOUND));
    $display("FIGURE request_grant_cycles %0d", worst);

    // Bank round trip
    reg_write(ADDR_CTRL, 32'd3);
    round_trip = 0;
    for (int spacing = 2; spacing <= 12; spacing++) begin
      flow_write(flow, make_flow_word(due_at(5, 0), 20'd0, 0, 1'b0), 64'hFF_FFFF);
      placement_log.delete();
      request(1, 40);
      request(1, spacing);
      wait_quiet();
      if (placement_log.size() != 2) begin
        fail("round trip pair lost a grant");
        continue;
      end
      if (placement_log[1].request_edge - placement_log[0].request_edge != longint'(spacing))
        fail($sformatf("requests taken %0d cycles apart, not %0d",
                       placement_log[1].request_edge - placement_log[0].request_edge, spacing));
      if (placement_log[0].grant.kind != KIND_DUE || placement_log[0].grant.flow != flow)
        fail($sformatf("first grant of the pair is %s", grant_text(placement_log[0].grant)));
      note($sformatf("spacing %0d: second grant %s", spacing, kind_text(placement_log[1].grant.kind)));
      if (placement_log[1].grant.kind == KIND_EXCESS && placement_log[1].grant.flow == flow) begin
        if (round_trip == 0) round_trip = spacing + 1;
      end else if (placement_log[1].grant.kind == KIND_DUE && placement_log[1].grant.flow == flow) begin
        if (round_trip != 0) fail($sformatf("due grant again at spacing %0d after an excess grant", spacing));
      end else begin
        fail($sformatf("second grant of the pair is %s", grant_text(placement_log[1].grant)));
      end
    end
    if (round_trip == 0) fail("the second grant never became excess up to a spacing of 12");
    else if (round_trip > ROUND_TRIP_BOUND)
      fail($sformatf("bank round trip %0d cycles, above %0d", round_trip, ROUND_TRIP_BOUND));
    $display("FIGURE bank_round_trip_cycles %0d", round_trip);
    rows_check(64, 1);
    counters_check();
  endtask

  task test_hot_bank();
    bit [11:0] hot_flows [$];
    bit [11:0] miss_flows [$];
    bit [11:0] other_flows [$];
    bit [11:0] far_flow;
    bit [63:0] read_words [$];
    longint read_first [$];
    longint read_last [$];
    int stall_one_bank;
    int stall_mixed;
    int stall_full;
    int apb_full;
    longint withheld_before;
    start_block();
    setup_group(10, 80, 8);
    clear_rows(80, 8);
    for (int offset = 0; offset < 8; offset++) begin
      miss_flows.push_back(flow_at(88 + offset, 5));
      miss_flows.push_back(flow_at(104 + offset, 5));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) if (bank != 5) other_flows.push_back(flow_at(100, bank));
    far_flow = flow_at(112, 5);
    foreach (miss_flows[i]) flow_write(miss_flows[i], 64'd0);
    foreach (other_flows[i]) flow_write(other_flows[i], 64'd0);
    flow_write(far_flow, 64'd0);
    for (int offset = 0; offset < 8; offset++) begin
      hot_flows.push_back(flow_at(80 + offset, 5));
      flow_write(hot_flows[offset], make_flow_word(due_at(10, 0), 20'(8 * 256), 400, 1'b1));
    end
    map_slot(1, 10);
    config_check();
    enable_block();
    hot_banks = 16'(1 << 5);
    foreach (hot_flows[i]) model.watch(hot_flows[i], cycle);

    // One bank wins every placement
    placement_log.delete();
    stream_flows = hot_flows;
    stream_interval = 2;
    request_cycle(1, 1, 1100);
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      bit [63:0] word;
      longint first;
      first = cycle;
      flow_read(hot_flows[(i * 3) % 8], word);
      read_words.push_back(word);
      read_first.push_back(first);
      read_last.push_back(cycle);
    end
    wait_requests_taken();
    wait_quiet();
    for (int i = 0; i < read_words.size(); i++)
      if (!model.read_matches_history(hot_flows[(i * 3) % 8], read_words[i], read_first[i], read_last[i]))
        fail($sformatf("APB read of flow 0x%03h under traffic gave %s, a word it never held", hot_flows[(i * 3) % 8],
                       flow_text(read_words[i])));
    foreach (placement_log[i]) begin
      if (!(placement_log[i].grant.kind == KIND_IDLE ||
            (placement_log[i].grant.kind == KIND_DUE && bank_of(placement_log[i].grant.flow) == 5)))
        fail($sformatf("hot bank placement gave %s", grant_text(placement_log[i].grant)));
    end
    note($sformatf("bank 5 won %0d of %0d placements", count_kind(KIND_DUE), placement_log.size()));
    if (read_last[read_last.size() - 1] > placement_log[placement_log.size() - 1].request_edge)
      fail("APB reads outlasted the hot-bank traffic");
    foreach (hot_flows[i]) flow_check(hot_flows[i]);

    // Enqueues to one bank
    request_cycle(1, 1, 900);
    enqueue_stall_max = 0;
    for (int i = 0; i < 200; i++) enqueue((i % 2) ? hot_flows[i % 8] : miss_flows[i % 16], 0);
    wait_enqueues();
    stall_one_bank = int'(enqueue_stall_max);
    enqueue_stall_max = 0;
    for (int i = 0; i < 120; i++) begin
      enqueue(hot_flows[i % 8], 9);
      enqueue(other_flows[i % other_flows.size()], 4);
    end
    wait_enqueues();
    stall_mixed = int'(enqueue_stall_max);
    wait_quiet();
    foreach (hot_flows[i]) flow_check(hot_flows[i]);
    foreach (miss_flows[i]) flow_check(miss_flows[i]);
    foreach (other_flows[i]) flow_check(other_flows[i]);

    // Full queue of table misses
    withheld_before = model.withheld_wins;
    request_cycle(1, 1, 600);
    wait_cycles(30);
    enqueue_stall_max = 0;
    for (int i = 0; i < 48; i++) enqueue(miss_flows[i % 16], 3);
    wait_cycles(20);
    flow_check(far_flow);
    apb_full = apb_last_cycles;
    wait_enqueues();
    stall_full = int'(enqueue_stall_max);
    wait_quiet();
    foreach (miss_flows[i]) flow_check(miss_flows[i]);
    foreach (hot_flows[i]) flow_check(hot_flows[i]);
    note($sformatf("longest enq_ready wait: one bank %0d, mixed %0d, full queue %0d cycles; hot APB access %0d pclk cycles; %0d placements withheld",
                   stall_one_bank, stall_mixed, stall_full, apb_full, model.withheld_wins));
    if (stall_one_bank > HOT_ENQUEUE_BOUND || stall_mixed > HOT_ENQUEUE_BOUND || stall_full > HOT_ENQUEUE_BOUND)
      fail($sformatf("an enqueue waited more than %0d cycles", HOT_ENQUEUE_BOUND));
    if (apb_flow_cycles_max > HOT_APB_BOUND)
      fail($sformatf("a flow access took %0d pclk cycles, above %0d", apb_flow_cycles_max, HOT_APB_BOUND));

    // Every bank hot in turn
    // The flow of a row that nothing else touches is read while back-to-back placements hold four table
    // entries, so the access needs an auxiliary entry beside them. Spacing of 2, 2 and 3 cycles and then of
    // random 2 or 3 cycles makes verdicts meet bank reads, while the enqueue stream changes entries between
    // examination and verdict, which keeps the table close to full.
    foreach (hot_flows[i]) flow_write(hot_flows[i], 64'd0, 64'd1 << 58);
    apb_flow_cycles_max = 0;
    enqueue_stall_max = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bit [11:0] turn_flows [$];
      bit [11:0] outside_flow;
      outside_flow = flow_at(113, bank);
      flow_write(outside_flow, make_flow_word(24'(bank * 4099), 20'(300 * 256), 50 + bank, 1'b0));
      for (int offset = 0; offset < 8; offset++) begin
        turn_flows.push_back(flow_at(80 + offset, bank));
        flow_write(turn_flows[offset], make_flow_word(due_at(10, 0), 20'(8 * 256), 200, 1'b1));
      end
      hot_banks = 16'(1 << bank);
      request_cycle(1, 1, 300);
      for (int i = 0; i < 300; i++) request(1, (i % 3 == 2) ? 3 : 2);
      for (int i = 0; i < 300; i++) request(1, random_range(2, 3));
      wait_cycles(40);
      flow_check(outside_flow);
      stream_flows = turn_flows;
      stream_interval = 3;
      wait_requests_taken();
      wait_quiet();
      foreach (turn_flows[i]) flow_check(turn_flows[i]);
      foreach (turn_flows[i]) flow_write(turn_flows[i], 64'd0, 64'd1 << 58);
    end
    hot_banks = 16'd0;
    note($sformatf("every bank in turn: longest enq_ready wait %0d cycles, longest flow access %0d pclk cycles",
                   enqueue_stall_max, apb_flow_cycles_max));
    if (enqueue_stall_max > HOT_ENQUEUE_BOUND)
      fail($sformatf("an enqueue waited %0d cycles with every bank hot in turn", enqueue_stall_max));
    if (apb_flow_cycles_max > HOT_APB_BOUND)
      fail($sformatf("a flow access took %0d pclk cycles with every bank hot in turn", apb_flow_cycles_max));

    // Table at its limit in every bank
    table_setup();
    for (int bank = 0; bank < NUM_BANKS; bank++) table_bank(bank);
    age_order_case();
    group_check(10);
    group_check(26);
    counters_check();
  endtask

  task test_one_row();
    bit [11:0] row_flows [$];
    bit [11:0] other_flows [$];
    bit [11:0] fast_flow;
    bit [11:0] pair [3];
    int stall_one_row;
    start_block();
    setup_group(20, 120, 1);
    setup_group(21, 130, 1);
    setup_group(22, 140, 1);
    fill_rows(20, 0.8, 400, 500);
    clear_rows(121, 4);
    clear_rows(130, 1);
    clear_rows(140, 1);
    fast_flow = flow_at(130, 3);
    flow_write(fast_flow, make_flow_word(due_at(21, 0), 20'(256), 100, 1'b1));
    for (int slot = 0; slot < 64; slot++) map_slot(slot, 21);
    map_slot(100, 20);
    map_slot(101, 22);
    config_check();
    enable_block();

    // One-row container with side traffic
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      row_flows.push_back(flow_at(120, bank));
      for (int offset = 1; offset <= 4; offset++) other_flows.push_back(flow_at(120 + offset, bank));
    end
    foreach (other_flows[i]) begin
      stream_flows.push_back(other_flows[i]);
      stream_flows.push_back(row_flows[i % NUM_BANKS]);
    end
    stream_interval = 2;
    apb_flow_cycles_max = 0;
    enqueue_stall_max = 0;
    request_cycle(100, 1, 800);
    wait_cycles(20);
    for (int i = 0; i < 16; i++)
      flow_write(other_flows[(i * 7) % other_flows.size()], {3'(i), 37'd0, 24'(i * 4099)}, {3'b111, 37'd0, 24'hFF_FFFF});
    wait_requests_taken();
    stall_one_row = int'(enqueue_stall_max);
    wait_quiet();
    note($sformatf("one-row traffic: longest enq_ready wait %0d cycles, longest flow access %0d pclk cycles",
                   stall_one_row, apb_flow_cycles_max));
    if (stall_one_row > HOT_ENQUEUE_BOUND) fail($sformatf("enq_ready low for %0d cycles", stall_one_row));
    if (apb_flow_cycles_max > HOT_APB_BOUND) fail($sformatf("flow access took %0d pclk cycles", apb_flow_cycles_max));
    foreach (row_flows[i]) flow_check(row_flows[i]);
    foreach (other_flows[i]) flow_check(other_flows[i]);

    // Period 1.0 over 64 slots
    placement_log.delete();
    for (int slot = 0; slot < 64; slot++) request(slot, 2);
    wait_quiet();
    if (count_grants(fast_flow, KIND_DUE) != 64)
      fail($sformatf("period 1.0 flow won %0d of 64 positions", count_grants(fast_flow, KIND_DUE)));
    flow_check(fast_flow);

    // Two and three due flows
    pair[0] = flow_at(140, 0);
    pair[1] = flow_at(140, 7);
    pair[2] = flow_at(140, 11);
    for (int i = 0; i < 2; i++) flow_write(pair[i], make_flow_word(due_at(22, 0), 20'(2 * 256), 200, 1'b1));
    config_check();
    placement_log.delete();
    request_cycle(101, 1, 64);
    wait_quiet();
    for (int i = 0; i < 2; i++)
      if (count_grants(pair[i], KIND_DUE) != 32)
        fail($sformatf("flow 0x%03h of two won %0d of 64", pair[i], count_grants(pair[i], KIND_DUE)));
    for (int i = 0; i < 3; i++) flow_write(pair[i], make_flow_word(due_at(22, 0), 20'(3 * 256), 200, 1'b1));
    config_check();
    placement_log.delete();
    request_cycle(101, 1, 96);
    wait_quiet();
    for (int i = 0; i < 3; i++)
      if (count_grants(pair[i], KIND_DUE) != 32)
        fail($sformatf("flow 0x%03h of three won %0d of 96", pair[i], count_grants(pair[i], KIND_DUE)));
    rows_check(140, 1);
    for (int group = 20; group <= 22; group++) group_check(group);
    counters_check();
  endtask

  task test_credit();
    bit [11:0] idle_flow;
    bit [11:0] empty_flow;
    bit [11:0] toggle_flow;
    bit [11:0] zero_flow;
    bit [11:0] held_flow;
    bit [11:0] short_flow;
    bit [15:0] last_now;
    bit [23:0] held_due;
    int grants;
    int held_grants;
    bit [63:0] word;
    bit found;
    start_block();
    setup_group(30, 150, 2);
    setup_group(31, 160, 1);
    setup_group(32, 170, 1);
    fill_rows(30, 0.7, 100, 120);
    clear_rows(160, 1);
    fill_rows(32, 0.5, 2000, 3000);
    toggle_flow = flow_at(150, 4);
    short_flow = flow_at(150, 8);
    zero_flow = flow_at(151, 6);
    held_flow = flow_at(151, 10);
    idle_flow = flow_at(160, 2);
    empty_flow = flow_at(160, 9);
    flow_write(short_flow, make_flow_word(due_at(30, 0), 20'(4000 * 256), 10, 1'b1));
    flow_write(zero_flow, make_flow_word(due_at(30, 0), 20'd0, 10, 1'b1));
    flow_write(held_flow, make_flow_word(due_at(30, -20000), 20'(20 * 256), 50, 1'b1));
    flow_write(idle_flow, make_flow_word(due_at(31, 0), 20'(10 * 256), 0, 1'b1, 1'b1));
    flow_write(empty_flow, make_flow_word(due_at(31, 0), 20'(55 * 256), 0, 1'b1, 1'b1));
    setup_group(34, 171, 1);
    map_slot(1, 30);
    map_slot(2, 31);
    map_slot(3, 32);
    map_slot(4, 34);
    config_check();
    enable_block();

    // Flow held far behind
    held_due = model.flow_word[held_flow][23:0];
    placement_log.delete();
    request_cycle(1, 1, 40);
    wait_quiet();
    held_grants = 0;
    foreach (placement_log[i]) begin
      if (placement_log[i].grant.flow == held_flow && placement_log[i].grant.kind == KIND_DUE) begin
        if ($signed(held_due - {placement_log[i].now, 8'd0}) < -$signed(24'(16384 * 256)))
          held_due = {placement_log[i].now, 8'd0} - 24'(16384 * 256);
        held_due = held_due + 24'(20 * 256);
        held_grants++;
      end
    end
    flow_read(held_flow, word);
    if (held_grants == 0) fail("flow held 20,000 positions behind got no grant");
    else if (word[23:0] != held_due)
      fail($sformatf("held flow due %0d.%0d after %0d grants, expected %0d.%0d", word[23:8], word[7:0], held_grants,
                     held_due[23:8], held_due[7:0]));
    flow_check(held_flow);

    // Flow that empties at every grant
    placement_log.delete();
    for (int i = 0; i < 9; i++) begin
      enqueue(empty_flow, 1);
      wait_quiet();
      request_cycle(2, 1, 50);
      wait_quiet();
    end
    grants = 0;
    found = 1'b0;
    foreach (placement_log[i]) begin
      if (placement_log[i].grant.flow == empty_flow && placement_log[i].grant.kind == KIND_DUE) begin
        if (found && placement_log[i].now - last_now < 16'd55)
          fail($sformatf("flow that empties at every grant got a due grant %0d positions after its last one",
                         placement_log[i].now - last_now));
        last_now = placement_log[i].now;
        found = 1'b1;
      end
      if (placement_log[i].grant.flow == empty_flow && placement_log[i].grant.kind <= KIND_EXCESS) grants++;
    end
    if (grants != 9) fail($sformatf("flow that empties at every grant won %0d times for 9 frames", grants));
    note($sformatf("flow that empties at every grant: %0d due and %0d excess grants", count_grants(empty_flow, KIND_DUE),
                   count_grants(empty_flow, KIND_EXCESS)));
    flow_check(empty_flow);

    // Flow back after 39,000 positions
    // The idle time is set through the due time, which leaves the word with the same difference as a flow
    // that emptied 50 positions ahead of its due time and stayed away that long.
    flow_write(idle_flow, make_flow_word(due_at(31, 50 - 39000), 20'(10 * 256), 0, 1'b1, 1'b1));
    enqueue(idle_flow, 3);
    wait_quiet();
    placement_log.delete();
    request(2, 1);
    wait_quiet();
    if (placement_log.size() != 1 || placement_log[0].grant.kind != KIND_DUE || placement_log[0].grant.flow != idle_flow)
      fail("flow idle for 39,000 positions was not due at once");
    flow_check(idle_flow);
    flow_check(empty_flow);

    // Disable and enable
    request_cycle(1, 1, 60);
    wait_quiet();
    request_cycle(3, 1, 60);
    flow_write(toggle_flow, 64'd0, 64'd1 << 58);
    wait_quiet();
    flow_check(toggle_flow);
    word = model.flow_word[toggle_flow];
    request_cycle(1, 1, 200);
    wait_quiet();
    flow_check(toggle_flow);
    if (model.flow_word[toggle_flow] != word) fail("model changed a disabled flow");
    request_cycle(3, 1, 60);
    flow_write(toggle_flow, 64'd1 << 58, 64'd1 << 58);
    wait_quiet();
    flow_check(toggle_flow);
    placement_log.delete();
    request_cycle(1, 1, 40);
    wait_quiet();
    if (count_grants(toggle_flow, KIND_DUE) == 0) fail("re-enabled backlogged flow was not granted in 40 positions");
    flow_check(toggle_flow);

    // Shrink and restore a container
    request_cycle(3, 1, 60);
    reg_write(ADDR_GROUP_CFG + 16'(4 * 30), {15'd0, 1'b1, 8'd0, 8'd150});
    wait_quiet();
    placement_log.delete();
    request_cycle(1, 1, 300);
    wait_quiet();
    foreach (placement_log[i])
      if (placement_log[i].row != 8'd150) fail($sformatf("shrunk container placed row %0d", placement_log[i].row));
    request_cycle(3, 1, 60);
    reg_write(ADDR_GROUP_CFG + 16'(4 * 30), {15'd0, 1'b1, 8'd1, 8'd150});
    wait_quiet();
    placement_log.delete();
    request_cycle(1, 1, 8);
    wait_quiet();
    found = 1'b0;
    foreach (placement_log[i]) begin
      if (!found && placement_log[i].row == 8'd151) begin
        found = 1'b1;
        if (placement_log[i].grant.kind != KIND_DUE) fail("restored row did not give a due grant at once");
      end
    end
    if (!found) fail("restored row was not placed");

    // Period cut from 4,000 to 10
    if ($signed(model.flow_word[short_flow][23:0] - {model.group_now(30), 8'd0}) < $signed(24'(3000 * 256)))
      fail("flow with period 4,000 was not granted before the change");
    request_cycle(3, 1, 60);
    flow_write(short_flow, {20'd0, 20'(10 * 256), 24'd0}, {20'd0, 20'hF_FFFF, 24'd0});
    wait_quiet();
    request_cycle(1, 1, 2);
    wait_quiet();
    flow_read(short_flow, word);
    if ($signed(word[23:0] - {model.group_now(30), 8'd0}) > $signed(24'(10 * 256)))
      fail($sformatf("shortened flow due %0d.%0d is more than one period ahead", word[23:8], word[7:0]));

    // Period 0
    if (model.invalid_periods == 16'd0) fail("period 0 flow was never examined");

    // Periods below 1.0 in every bank
    for (int bank = 0; bank < NUM_BANKS; bank++)
      flow_write(flow_at(171, bank), make_flow_word(due_at(34, -bank), 20'(bank * 21), 100, 1'b1));
    placement_log.delete();
    request_cycle(4, 1, 24);
    wait_quiet();
    if (count_kind(KIND_IDLE) != 24) fail($sformatf("a row of periods below 1.0 gave %0d idle grants of 24", count_kind(KIND_IDLE)));
    reg_check(ADDR_INVALID_PERIODS);
    rows_check(171, 1);

    // Depth saturation
    flow_write(flow_at(161, 0), make_flow_word(24'd0, 20'(8 * 256), 16370, 1'b0));
    enqueue(flow_at(161, 0), 0);
    wait_quiet();
    enqueue(flow_at(161, 0), 5);
    wait_quiet();
    flow_check(flow_at(161, 0));
    if (model.depth_overflows != 16'd2 || !model.flow_word[flow_at(161, 0)][60])
      fail("model did not saturate the depth");
    rows_check(150, 2);
    rows_check(160, 1);
    for (int group = 30; group <= 32; group++) group_check(group);
    group_check(34);
    counters_check();
  endtask

  // A model of one container of equal flows, numbered row by row, for the booking check alone
  function egs_model booking_model(int flows, int per_row, int period);
    egs_model container;
    container = new();
    container.enable = 1'b1;
    container.calendar[0][0] = {1'b1, 24'd0, 7'd2};
    container.group_word[2][7:0] = 8'd60;
    container.group_word[2][15:8] = 8'((flows + per_row - 1) / per_row - 1);
    container.group_word[2][16] = 1'b1;
    for (int i = 0; i < flows; i++)
      container.flow_word[flow_at(60 + i / per_row, i % per_row)] = make_flow_word(24'd0, 20'(period), 16000, 1'b1);
    return container;
  endfunction

  // Due grants of each flow of a booking model over a run of positions
  function void booking_grants(egs_model container, int flows, int per_row, int positions, ref int counts [$]);
    grant_t seen;
    grant_t expected;
    counts.delete();
    for (int i = 0; i < flows; i++) counts.push_back(0);
    seen.kind = KIND_IDLE;
    seen.flow = 12'd0;
    for (int position = 0; position < positions; position++) begin
      void'(container.place(16'(position), 8'd0, longint'(position) * 2, 16'd0, seen, expected));
      for (int i = 0; i < flows; i++)
        if (expected.kind == KIND_DUE && expected.flow == flow_at(60 + i / per_row, i % per_row)) counts[i]++;
    end
  endfunction

  task test_rotation();
    bit [15:0] winners [NUM_BANKS];
    egs_model uneven;
    egs_model packed_model;
    string report;
    int violations;
    int lowest;
    int counts [$];
    int periods [4];
    int expected_violations [4];
    int rates_met;
    bit [31:0] data;
    bit error;
    start_block();
    setup_group(40, 168, NUM_BANKS);
    for (int offset = 0; offset < NUM_BANKS; offset++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        flow_write(flow_at(168 + offset, bank), make_flow_word(due_at(40, -100), 20'(256 * 256), 5, 1'b1));
    map_slot(1, 40);
    config_check();
    enable_block();

    // Twelve passes of twelve rows
    placement_log.delete();
    request_cycle(1, 1, NUM_BANKS * NUM_BANKS);
    wait_quiet();
    foreach (winners[i]) winners[i] = 16'd0;
    foreach (placement_log[i]) begin
      int offset;
      int bank;
      offset = int'(placement_log[i].row) - 168;
      bank = bank_of(placement_log[i].grant.flow);
      if (placement_log[i].grant.kind != KIND_DUE || offset < 0 || offset >= NUM_BANKS) begin
        fail($sformatf("rotation placement gave %s", grant_text(placement_log[i].grant)));
        continue;
      end
      if (bank != int'(placement_log[i].rotation))
        fail($sformatf("row %0d won by bank %0d with the window starting at bank %0d", placement_log[i].row, bank,
                       placement_log[i].rotation));
      winners[offset][bank] = 1'b1;
    end
    foreach (winners[i])
      if (winners[i] != 16'((1 << NUM_BANKS) - 1)) fail($sformatf("row %0d started only at banks %b", 168 + i, winners[i]));
    group_check(40);
    rows_check(168, 1);
    rows_check(168 + NUM_BANKS - 1, 1);
    counters_check();

    // Rotation out of range
    // A stored rotation of 12 to 15 reads back as written, then the next placement starts the window at bank 0
    // and writes back 0, or 1 when the pointer wraps there. Every flow of the placed row is due, so the window
    // start alone picks the winner.
    for (int value = NUM_BANKS; value < 16; value++) begin
      for (int wrap = 0; wrap < 2; wrap++) begin
        int pointer;
        bit [15:0] count;
        pointer = (wrap == 1) ? NUM_BANKS - 1 : value - 9;
        count = 16'(65530 + value + wrap);
        reg_write(ADDR_GROUP_CFG + 16'(4 * 40), {15'd0, 1'b0, 8'(NUM_BANKS - 1), 8'd168});
        reg_write(ADDR_GROUP_STATE + 16'(4 * 40), {count, 4'd0, 4'(value), 8'(pointer)});
        reg_read(ADDR_GROUP_STATE + 16'(4 * 40), data, error);
        if (error || data != {count, 4'd0, 4'(value), 8'(pointer)})
          fail($sformatf("GROUP_STATE written with rotation %0d reads %h (pslverr %b)", value, data, error));
        for (int bank = 0; bank < NUM_BANKS; bank++)
          flow_write(flow_at(168 + pointer, bank), {40'd0, due_at(40, -100)}, 64'hFF_FFFF);
        reg_write(ADDR_GROUP_CFG + 16'(4 * 40), {15'd0, 1'b1, 8'(NUM_BANKS - 1), 8'd168});
        placement_log.delete();
        request(1, 1);
        wait_quiet();
        if (placement_log.size() != 1 || placement_log[0].grant.kind != KIND_DUE ||
            bank_of(placement_log[0].grant.flow) != 0 || placement_log[0].row != 8'(168 + pointer))
          fail($sformatf("placement with stored rotation %0d and pointer %0d gave %s", value, pointer,
                         (placement_log.size() == 1) ? grant_text(placement_log[0].grant) : "no grant"));
        reg_read(ADDR_GROUP_STATE + 16'(4 * 40), data, error);
        if (error || data != {count + 16'd1, 4'd0, 4'(wrap), 8'((wrap == 1) ? 0 : pointer + 1)})
          fail($sformatf("stored rotation %0d, pointer %0d: GROUP_STATE after the placement reads %h", value, pointer,
                         data));
        group_check(40);
      end
    end
    rows_check(168, NUM_BANKS);

    // Booking check on 18 flows in rows of 12 and 6
    uneven = booking_model(18, NUM_BANKS, 18 * 256);
    violations = uneven.check_booking(report);
    note($sformatf("configuration check on 18 flows in rows of 12 and 6: %0d violation(s): %s", violations, report));
    if (violations != 1) fail("the configuration check did not report the 18-flow case");
    booking_grants(uneven, 18, NUM_BANKS, 3600, counts);
    lowest = counts[0];
    for (int i = 0; i < NUM_BANKS; i++) if (counts[i] < lowest) lowest = counts[i];
    note($sformatf("in 3,600 positions the first row's flows got at least %0d due grants of 200", lowest));
    if (lowest >= 199) fail("the first row of the 18-flow case kept its rate");

    // Packing rule for 13 flows in rows of 7 and 6
    // The row of 7 gets half the positions, so the container holds at most 13/14 of its rate (period 14.0).
    periods = '{3503, 3583, 3584, 3617};
    expected_violations = '{1, 1, 0, 0};
    foreach (periods[k]) begin
      int needed;
      packed_model = booking_model(13, 7, periods[k]);
      violations = packed_model.check_booking(report);
      note($sformatf("13 flows in rows of 7 and 6 booked at %0.2f%%: %0d violation(s) %s", 13.0 * 25600.0 / real'(periods[k]),
                     violations, report));
      if (violations != expected_violations[k])
        fail($sformatf("configuration check on 13 flows of period %0.3f gave %0d violations, not %0d",
                       real'(periods[k]) / 256.0, violations, expected_violations[k]));
      booking_grants(packed_model, 13, 7, 4800, counts);
      needed = 4799 * 256 / periods[k] + 1;
      rates_met = 0;
      foreach (counts[i]) if (counts[i] >= needed - 1) rates_met++;
      note($sformatf("  due grants in 4,800 positions: %0d of 13 flows within one of their %0d", rates_met, needed));
      if (k == 0 && rates_met == 13) fail("13 flows booked at 95% all kept their rate");
      if (k >= 2 && rates_met != 13) fail($sformatf("13 flows of period %0.3f lost their rate", real'(periods[k]) / 256.0));
    end
  endtask

  // Each access cut by a core reset must complete once, or end with pslverr and no effect.
  task reset_against_access(int kind, int width, int offset, ref int completed, ref int refused);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit [15:0] address;
    bit [31:0] previous;
    bit [31:0] value;
    bit [31:0] data;
    bit read_error;
    address = ADDR_GROUP_CFG + 16'(4 * 51);
    previous = {15'd0, model.group_word[51][16:0]};
    value = {15'd0, 17'(previous + 32'h0_0101 + 32'(offset))};
    if (kind == 0) expect_enqueue_blocked = 1'b0;
    fork
      begin
        case (kind)
          0: apb_access(1'b1, ADDR_CTRL, 32'd1, rdata, error, aborted);
          1: apb_access(1'b1, address, value, rdata, error, aborted);
          default: apb_access(1'b0, address, 32'd0, rdata, error, aborted);
        endcase
      end
      begin
        wait_cycles(offset);
        core_reset_pulse(width);
      end
    join
    wait_reset_done();
    wait_cycles(120);
    if (aborted) fail("APB access aborted without an APB reset");
    if (error) refused++;
    else completed++;

    reg_read(ADDR_CTRL, data, read_error);
    if (read_error || data[1:0] != 2'd0)
      fail($sformatf("CTRL %h (pslverr %b) after a core reset during access kind %0d, width %0d, offset %0d", data,
                     read_error, kind, width, offset));
    reg_read(address, data, read_error);
    if (read_error) fail("GROUP_CFG read ended with pslverr well after core reset");
    case (kind)
      1: begin
        if (!error && data[16:0] != value[16:0])
          fail($sformatf("GROUP_CFG write completed but reads %h, not %h (width %0d, offset %0d)", data, value, width,
                         offset));
        if (error && data[16:0] != previous[16:0])
          fail($sformatf("GROUP_CFG write ended with pslverr but took effect (width %0d, offset %0d)", width, offset));
      end
      2: begin
        if (!error && rdata[16:0] != previous[16:0])
          fail($sformatf("GROUP_CFG read completed with %h, not %h (width %0d, offset %0d)", rdata, previous, width, offset));
        if (data[16:0] != previous[16:0]) fail("GROUP_CFG changed by a read");
      end
      default: ;
    endcase
    model.group_word[51][16:0] = data[16:0];
  endtask

  task test_core_reset();
    bit [11:0] flows [$];
    bit [11:0] late_flow;
    bit [31:0] data;
    bit error;
    bit [31:0] rdata;
    bit aborted;
    bit [31:0] previous;
    bit access_error;
    int completed [3];
    int refused [3];
    start_block();
    setup_group(50, 200, 2);
    setup_group(51, 0, 1, 1'b0);
    fill_rows(50, 0.8, 300, 400);
    map_slot(1, 50);
    for (int offset = 0; offset < 2; offset++)
      for (int bank = 0; bank < NUM_BANKS; bank++) flows.push_back(flow_at(200 + offset, bank));
    late_flow = flow_at(200, 3);
    config_check();
    enable_block();

    // Core reset in mid-traffic
    stream_flows = flows;
    stream_interval = 3;
    request_cycle(1, 1, 400);
    wait_cycles(300);
    stream_interval = 0;
    wait_enqueues();
    core_reset_pulse(3);
    wait_cycles(8);
    enqueue(late_flow, 7);
    wait_reset_done();
    placement_log.delete();
    wait_grants();
    foreach (placement_log[i])
      if (placement_log[i].grant.kind != KIND_IDLE_DISABLED)
        fail($sformatf("request after core reset gave %s", grant_text(placement_log[i].grant)));
    if (placement_log.size() == 0) fail("no request was answered after core reset");
    strict_latency = 1'b1;
    flow_registers_known = 1'b0;
    counters_check();
    reg_read(ADDR_STATUS, data, error);
    model.active_copy = data[0];
    model.swap_pending = data[1];
    model.swap_done = data[2];
    setup_group(50, 200, 2);
    fill_rows(50, 0.8, 300, 400);
    map_slot(1, 50);
    if (!enqueue_offered) fail("enqueue offered after core reset was taken before enable");
    enable_block();
    wait_enqueues();
    request_cycle(1, 1, 200);
    wait_quiet();
    rows_check(200, 2);
    group_check(50);
    counters_check();

    // Reset pulses against accesses
    disable_block();
    foreach (completed[i]) begin
      completed[i] = 0;
      refused[i] = 0;
    end
    for (int kind = 0; kind < 3; kind++)
      for (int width = 1; width <= 4; width++)
        for (int offset = 0; offset <= 64; offset += 8)
          reset_against_access(kind, width, offset, completed[kind], refused[kind]);
    note($sformatf("accesses cut by core reset: CTRL write %0d completed %0d refused, GROUP_CFG write %0d/%0d, read %0d/%0d",
                   completed[0], refused[0], completed[1], refused[1], completed[2], refused[2]));
    for (int kind = 0; kind < 3; kind++)
      if (completed[kind] == 0 || refused[kind] == 0) fail($sformatf("access kind %0d did not meet both outcomes", kind));

    // First cycle after reset
    flow_registers_known = 1'b0;
    previous = {15'd0, model.group_word[51][16:0]};
    fork
      begin
        core_reset_pulse(2);
        wait_cycles(8);
        request(1, 1);
      end
      begin
        wait (ports.rst_n === 1'b0);
        wait (ports.rst_n === 1'b1);
        @(negedge ports.pclk);
        apb_access(1'b1, ADDR_GROUP_CFG + 16'(4 * 51), 32'h0_0155, rdata, access_error, aborted, 1'b1);
      end
    join
    wait_reset_done();
    placement_log.delete();
    wait_grants();
    wait_cycles(120);
    if (placement_log.size() != 1 || placement_log[0].grant.kind != KIND_IDLE_DISABLED)
      fail("request in the first cycle after core reset was not answered idle_disabled");
    reg_read(ADDR_GROUP_CFG + 16'(4 * 51), data, error);
    if (error) fail("GROUP_CFG read ended with pslverr well after core reset");
    if (data[16:0] != ((aborted || access_error) ? previous[16:0] : 17'h0_0155))
      fail($sformatf("access in the first cycle after core reset: pslverr %b, GROUP_CFG now %h", access_error, data));
    model.group_word[51][16:0] = data[16:0];
    reg_write(ADDR_GROUP_CFG + 16'(4 * 51), 32'h0_0A0B);
    group_check(51);
    reg_check(ADDR_CTRL);
  endtask

  // APB reset at a chosen pclk cycle of a write
  task apb_reset_during(bit [15:0] address, bit [31:0] value, int offset);
    bit [31:0] rdata;
    bit error;
    bit aborted;
    fork
      apb_access(1'b1, address, value, rdata, error, aborted);
      begin
        repeat (offset + 1) @(negedge ports.pclk);
        ports.presetn = 1'b0;
        repeat (2) @(negedge ports.pclk);
        ports.presetn = 1'b1;
      end
    join
    flow_registers_known = 1'b0;
  endtask

  // Access held after APB reset
  // The APB side leaves reset at the third rising pclk edge after presetn rises, and an access starts at
  // an edge after that. One set up in the first or second pclk cycle after the rise therefore takes 2 or
  // 1 cycles more than an idle access; from the third cycle on it is idle.
  task apb_hold_case(int offset, bit write, bit [31:0] value, output int cycles);
    int pulses;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit done;
    if (!write) reg_write(ADDR_FLOW_WDATA_LO, value);
    repeat (4) @(negedge ports.pclk);
    ports.presetn = 1'b0;
    repeat (3) @(negedge ports.pclk);
    ports.presetn = 1'b1;
    repeat (offset) @(negedge ports.pclk);

    // Timed access and its completions
    pulses = 0;
    done = 1'b0;
    fork
      begin
        apb_access(write, ADDR_FLOW_WDATA_LO, value, rdata, error, aborted, 1'b1);
        cycles = apb_last_cycles;
        repeat (6) @(negedge ports.pclk);
        done = 1'b1;
      end
      while (!done) begin
        @(negedge ports.pclk);
        if (ports.apb_pready === 1'b1) pulses++;
      end
    join
    if (aborted || error)
      fail($sformatf("access set up %0d pclk cycles after APB reset: aborted %b, pslverr %b", offset, aborted, error));
    if (pulses != 1) fail($sformatf("access set up %0d pclk cycles after APB reset completed %0d times", offset, pulses));
    if (write) begin
      void'(model.reg_write(ADDR_FLOW_WDATA_LO, value, cycle));
      reg_check(ADDR_FLOW_WDATA_LO);
    end else if (rdata !== value) begin
      fail($sformatf("read set up %0d pclk cycles after APB reset gave %h, expected %h", offset, rdata, value));
    end
    flow_registers_known = 1'b0;
  endtask

  // The clk phase at the starting edge moves the time of an access by up to one pclk cycle. The idle
  // accesses, set up 2 to 5 cycles after the rise before and after the held ones, give the shortest time.
  // A held access may take one cycle more than that plus its wait.
  task apb_hold_check();
    int offsets [6] = '{2, 3, 0, 1, 4, 5};
    int cycles [4][6];
    int idle_min;
    int idle_max;
    int extra;
    idle_min = APB_LIMIT;
    idle_max = 0;
    for (int round = 0; round < 4; round++) begin
      foreach (offsets[i]) begin
        apb_hold_case(offsets[i], round[0], 32'hA5C0_0000 | 32'(round << 8) | 32'(offsets[i]), cycles[round][i]);
        if (offsets[i] >= 2 && cycles[round][i] < idle_min) idle_min = cycles[round][i];
        if (offsets[i] >= 2 && cycles[round][i] > idle_max) idle_max = cycles[round][i];
      end
      note($sformatf("APB reset hold round %0d (%0s): set up 0 to 5 pclk cycles after the rise, accesses took %0d %0d %0d %0d %0d %0d cycles",
                     round, round[0] ? "writes" : "reads", cycles[round][2], cycles[round][3], cycles[round][0],
                     cycles[round][1], cycles[round][4], cycles[round][5]));
    end
    if (idle_max - idle_min > 1)
      fail($sformatf("idle accesses after APB reset took %0d to %0d pclk cycles, more than one apart", idle_min, idle_max));
    for (int round = 0; round < 4; round++)
      foreach (offsets[i]) begin
        if (offsets[i] >= 2) continue;
        extra = 2 - offsets[i];
        if (cycles[round][i] < idle_min + extra || cycles[round][i] > idle_min + 1 + extra)
          fail($sformatf("access set up %0d pclk cycles after APB reset took %0d cycles, expected %0d to %0d (idle %0d to %0d)",
                         offsets[i], cycles[round][i], idle_min + extra, idle_min + 1 + extra, idle_min, idle_max));
      end
  endtask

  task test_apb_reset();
    bit [11:0] flows [$];
    bit [11:0] target;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit [63:0] word;
    bit [63:0] previous;
    bit [63:0] first_word;
    start_block();
    setup_group(70, 210, 2);
    setup_group(71, 0, 1, 1'b0);
    fill_rows(70, 0.8, 400, 500);
    clear_rows(220, 1);
    map_slot(1, 70);
    for (int offset = 0; offset < 2; offset++)
      for (int bank = 0; bank < NUM_BANKS; bank++) flows.push_back(flow_at(210 + offset, bank));
    config_check();
    enable_block();

    // APB resets under traffic
    stream_flows = flows;
    stream_interval = 4;
    request_cycle(1, 1, 7000);
    wait_cycles(100);
    request_gap_max = 0;
    for (int offset = 0; offset < 8; offset++) begin
      apb_reset_during(ADDR_GROUP_CFG + 16'(4 * 71), {15'd0, 17'(32'h0_1300 + offset)}, offset);
      apb_access(1'b1, ADDR_GROUP_CFG + 16'(4 * 71), {15'd0, 17'(32'h0_0200 + offset)}, rdata, error, aborted, 1'b1);
      if (error || aborted) fail($sformatf("access in the first pclk cycle after APB reset failed (offset %0d)", offset));
      model.group_word[71][16:0] = 17'(32'h0_0200 + offset);
      reg_check(ADDR_GROUP_CFG + 16'(4 * 71));

      target = flow_at(220, offset);
      previous = model.flow_word[target];
      first_word = {3'd5, 1'b0, 1'b0, 1'b0, 14'(offset + 1), 20'(offset * 300 + 256), 24'(offset * 77)};
      flow_registers(target, first_word, 64'hFFFF_FFFF_FFFF_FFFF);
      apb_reset_during(ADDR_FLOW_CMD, FLOW_CMD_WRITE, offset);
      flow_read(target, word);
      if (word != previous && word != first_word)
        fail($sformatf("flow write cut by APB reset left %h, neither %h nor %h", word, previous, first_word));
      model.flow_word[target] = word;
      flow_write(target, {3'd2, 1'b0, 1'b0, 1'b0, 14'(offset + 9), 20'(512), 24'(offset)});
      flow_check(target);
      fork
        apb_access(1'b0, ADDR_GROUP_STATE + 16'(4 * 70), 32'd0, rdata, error, aborted);
        begin
          repeat (2) @(negedge ports.pclk);
          ports.presetn = 1'b0;
          @(negedge ports.pclk);
          ports.presetn = 1'b1;
        end
      join
      reg_check(ADDR_GROUP_CFG + 16'(4 * 71));
    end
    wait_requests_taken();
    if (request_gap_max > 2) fail($sformatf("requests stalled %0d cycles during APB resets", request_gap_max));
    wait_quiet();

    // Hold after APB reset
    apb_hold_check();
    rows_check(210, 2);
    rows_check(220, 1);
    group_check(70);
    group_check(71);
    counters_check();
  endtask

  task test_races();
    bit [11:0] race_flow;
    bit [11:0] queued_flow;
    bit [63:0] word;
    bit [31:0] data;
    bit error;
    bit [31:0] rdata;
    bit aborted;
    bit [15:0] underflows;
    int outcomes [3];
    longint done_edge;
    longint taken_edge;
    start_block();
    setup_group(80, 230, 1);
    setup_group(81, 232, 8);
    clear_rows(230, 1);
    clear_rows(232, 9);
    race_flow = flow_at(230, 1);
    queued_flow = flow_at(240, 9);
    for (int offset = 0; offset < 8; offset++)
      flow_write(flow_at(232 + offset, 9), make_flow_word(due_at(81, 0), 20'(8 * 256), 3000, 1'b1));
    map_slot(1, 80);
    map_slot(2, 81);
    config_check();
    enable_block();

    // Depth write racing a grant
    foreach (outcomes[i]) outcomes[i] = 0;
    for (int offset = -24; offset <= 40; offset += 2) begin
      bit granted;
      flow_write(race_flow, make_flow_word(due_at(80, 0), 20'(4 * 256), 1, 1'b1));
      flow_registers(race_flow, 64'd0, 64'h3FFF << 44);
      underflows = model.depth_underflows;
      placement_log.delete();
      hot_banks = 16'(1 << bank_of(race_flow));
      fork
        begin
          if (offset < 0) begin
            request(1, 1);
            wait_cycles(-offset);
          end
          apb_access(1'b1, ADDR_FLOW_CMD, FLOW_CMD_WRITE, rdata, error, aborted);
          if (error || aborted) fail("racing depth write failed");
        end
        begin
          if (offset >= 0) begin
            wait_cycles(offset);
            request(1, 1);
          end
        end
      join
      wait_quiet();
      hot_banks = 16'd0;
      granted = (placement_log.size() == 1 && placement_log[0].grant.kind == KIND_DUE &&
                 placement_log[0].grant.flow == race_flow);
      flow_read(race_flow, word);
      reg_read(ADDR_DEPTH_UNDERFLOWS, data, error);
      if (flow_depth(word) != 0) fail($sformatf("racing depth write left depth %0d", flow_depth(word)));
      if (word != {model.flow_word[race_flow][63:58], 14'd0, model.flow_word[race_flow][43:0]})
        fail($sformatf("racing depth write at offset %0d left %s, model %s", offset, flow_text(word),
                       flow_text(model.flow_word[race_flow])));
      if (data[15:0] != underflows && (!granted || data[15:0] != underflows + 16'd1))
        fail($sformatf("underflow count went from %0d to %0d (granted %b)", underflows, data[15:0], granted));
      if (!granted) outcomes[0]++;
      else if (data[15:0] != underflows) outcomes[1]++;
      else outcomes[2]++;
      model.flow_word[race_flow] = word;
      model.depth_underflows = data[15:0];
    end
    note($sformatf("depth write racing a grant: %0d before the read, %0d underflows, %0d after the verdict",
                   outcomes[0], outcomes[1], outcomes[2]));
    foreach (outcomes[i]) if (outcomes[i] == 0) fail($sformatf("race outcome %0d never seen", i));

    // Enqueue before a depth write
    hot_banks = 16'(1 << 9);
    request_cycle(2, 1, 3000);
    wait_cycles(40);
    for (int i = 0; i < 4; i++) begin
      flow_registers(queued_flow, {6'd0, 14'(20 + i), 44'd0}, 64'h3FFF << 44);
      enqueue(queued_flow, 5 + i);
      wait_enqueues();
      reg_write(ADDR_FLOW_CMD, FLOW_CMD_WRITE);
      flow_check(queued_flow);
    end

    // Enqueue during a depth write
    for (int i = 0; i < 4; i++) begin
      flow_registers(queued_flow, {6'd0, 14'(40 + i), 44'd0}, 64'h3FFF << 44);
      fork
        begin
          apb_access(1'b1, ADDR_FLOW_CMD, FLOW_CMD_WRITE, rdata, error, aborted);
          done_edge = cycle;
          if (error || aborted) fail("depth write failed");
        end
        begin
          wait_cycles(4 + 6 * i);
          enqueue(queued_flow, 3);
          wait_enqueues();
          taken_edge = last_enqueue_edge;
        end
      join
      flow_read(queued_flow, word);
      if (taken_edge > done_edge) begin
        if (flow_depth(word) != 43 + i) fail($sformatf("enqueue after the depth write gave depth %0d", flow_depth(word)));
      end else if (flow_depth(word) != 40 + i && flow_depth(word) != 43 + i) begin
        fail($sformatf("enqueue during the depth write gave depth %0d", flow_depth(word)));
      end
      model.flow_word[queued_flow] = word;
      model.settle();
    end
    wait_requests_taken();
    wait_quiet();
    hot_banks = 16'd0;

    // Disable racing the verdicts in flight, in every bank
    // A flow of period 1.0 wins every placement of the one-row container. With requests three cycles apart,
    // two to four verdicts are in flight at the edge where the write lands, and none of them may change the
    // disabled word. The write sets enable, due and spare but not depth, so only the depth depends on that
    // edge.
    flow_write(race_flow, 64'd0);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bit [11:0] flow;
      bit [63:0] parked;
      bit [63:0] mask;
      int grants;
      flow = flow_at(230, bank);
      flow_write(flow, make_flow_word(due_at(80, 0), 20'(256), 500, 1'b1));
      parked = make_flow_word(due_at(80, 50), 20'd0, 0, 1'b0, 1'b0, 1'b0, 3'(bank));
      mask = 64'hE400_0000_00FF_FFFF;
      flow_registers(flow, parked, mask);
      placement_log.delete();
      hot_banks = 16'(1 << bank);
      request_cycle(1, 1, 80, 3);
      wait_cycles(30);
      reg_write(ADDR_FLOW_CMD, FLOW_CMD_WRITE);
      wait_quiet();
      hot_banks = 16'd0;
      grants = count_grants(flow, KIND_DUE);
      if (grants == 0 || count_kind(KIND_IDLE) == 0)
        fail($sformatf("disable in bank %0d landed outside the placements (%0d due grants)", bank, grants));
      flow_read(flow, word);
      if ((word & mask) != parked || word[43:24] != 20'(256))
        fail($sformatf("flow 0x%03h disabled under traffic holds %s, written %s", flow, flow_text(word),
                       flow_text(parked)));
      if (flow_depth(word) < 500 - grants || flow_depth(word) > 504 - grants)
        fail($sformatf("flow 0x%03h disabled under traffic: depth %0d after %0d grants", flow, flow_depth(word), grants));
      model.flow_word[flow] = word;
    end

    flow_check(queued_flow);
    for (int offset = 0; offset < 8; offset++) flow_check(flow_at(232 + offset, 9));
    for (int group = 80; group <= 81; group++) group_check(group);
    counters_check();
  endtask

  // Word after an examination with frames and the grant it may win, by the entry, ahead and floor rules
  function bit [63:0] examined_word(bit [63:0] word, bit [15:0] now, grant_t grant, bit [11:0] flow);
    bit [23:0] now_fixed;
    int difference;
    int period;
    now_fixed = {now, 8'd0};
    difference = int'($signed(word[23:0] - now_fixed));
    period = int'(word[43:24]);
    if (!word[58] || period < PERIOD_ONE) return word;
    if (word[59] && flow_depth(word) != 0) begin
      word[59] = 1'b0;
      if (difference < 0 || difference > period) word[23:0] = now_fixed;
    end else if (difference > period) begin
      word[23:0] = now_fixed;
    end
    if (grant.flow != flow || grant.kind > KIND_EXCESS) return word;
    if (grant.kind == KIND_DUE) begin
      if (int'($signed(word[23:0] - now_fixed)) < -(1 << 22)) word[23:0] = now_fixed - 24'(1 << 22);
      word[23:0] = word[23:0] + 24'(period);
    end
    word[57:44] = 14'(flow_depth(word) - 1);
    if (flow_depth(word) == 0) word[59] = 1'b1;
    return word;
  endfunction

  // Reads a row after its only placement and compares each word with its state before that placement
  task row_examined(int row, bit [63:0] start_words [NUM_BANKS], string label);
    int found;
    int placed;
    int kept;
    int rebased;
    grant_t none;
    found = -1;
    placed = 0;
    kept = 0;
    rebased = 0;
    none.kind = KIND_IDLE;
    none.flow = 12'd0;
    foreach (placement_log[i]) begin
      if (placement_log[i].row == 8'(row) && placement_log[i].grant.kind != KIND_IDLE_DISABLED) begin
        found = i;
        placed++;
      end
    end
    if (placed != 1) begin
      fail($sformatf("%s: row %0d was not placed exactly once", label, row));
      return;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bit [11:0] flow;
      bit [63:0] word;
      bit [63:0] expected;
      bit [63:0] examined;
      flow = flow_at(row, bank);
      flow_read(flow, word);
      expected = examined_word(start_words[bank], placement_log[found].now, placement_log[found].grant, flow);
      examined = examined_word(start_words[bank], placement_log[found].now, none, flow);
      if (examined[23:0] == start_words[bank][23:0]) kept++;
      else rebased++;
      if (word !== expected)
        fail($sformatf("%s: flow 0x%03h at now %0d holds %s, expected %s", label, flow, placement_log[found].now,
                       flow_text(word), flow_text(expected)));
      if (word !== model.flow_word[flow])
        fail($sformatf("%s: flow 0x%03h holds %s, model %s", label, flow, flow_text(word),
                       flow_text(model.flow_word[flow])));
    end
    note($sformatf("%s: %0d due times kept, %0d set to now %0d, %s", label, kept, rebased, placement_log[found].now,
                   grant_text(placement_log[found].grant)));
  endtask

  task test_calendar();
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit standby;
    int rotated_base;
    start_block();
    setup_group(90, 100, 2);
    setup_group(91, 104, 1);
    setup_group(92, 108, 3);
    setup_group(93, 112, 1, 1'b0);
    setup_group(94, 124, 2, 1'b1, 30000);
    setup_group(95, 126, 1, 1'b1, 30100);
    setup_group(96, 127, 1, 1'b1, 50100);
    clear_rows(124, 4);
    for (int offset = 0; offset < 3; offset++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        flow_write(flow_at(124 + offset, bank), make_flow_word(due_fraction((offset == 2) ? 95 : 94, -random_range(0, 40 * 256)),
                                                               20'(160 * 256), random_range(20, 40), 1'b1));
    fill_rows(90, 0.7, 200, 300);
    fill_rows(91, 0.7, 200, 300);
    fill_rows(92, 0.7, 200, 300);
    clear_rows(112, 1);

    // Writes and swap while disabled
    for (int slot = 0; slot < 32; slot++) begin
      int group;
      group = (slot == 29) ? 93 : ((slot % 2) ? 91 : 90);
      map_slot(slot, group, slot != 28, slot % 2);
    end
    for (int group = 94; group <= 96; group++) map_slot(group - 54, group);
    for (int slot = 0; slot < 32; slot += 3) begin
      reg_check(ADDR_CAL0 + 16'(4 * slot));
      reg_check(ADDR_CAL1 + 16'(4 * slot));
    end
    reg_write(ADDR_SWAP, 32'd1);
    reg_check(ADDR_STATUS);
    if (!model.swap_done) fail("model kept a swap pending while disabled");
    config_check();
    enable_block();

    // Active and standby copies
    standby = ~model.active_copy;
    map_slot(5, 92, 1'b1, ~standby);
    reg_check((standby ? ADDR_CAL0 : ADDR_CAL1) + 16'(4 * 5));
    for (int slot = 0; slot < 32; slot++) begin
      int group;
      group = (slot == 29) ? 93 : ((slot % 3 == 0) ? 92 : ((slot % 3 == 1) ? 90 : 91));
      map_slot(slot, group, slot != 30, standby);
    end
    for (int slot = 0; slot < 32; slot += 4) reg_check((standby ? ADDR_CAL1 : ADDR_CAL0) + 16'(4 * slot));
    request_cycle(0, 32, 96);
    wait_quiet();

    // Swap under traffic
    request(0);
    wait_requests_taken();
    hold_slot_zero = 1'b1;
    request_cycle(1, 31, 31);
    request_cycle(0, 32, 64);
    wait_cycles(4);
    reg_write(ADDR_SWAP, 32'd1);
    reg_check(ADDR_STATUS);
    if (!model.swap_pending) fail("swap requested while enabled is not pending");
    hold_slot_zero = 1'b0;
    wait_quiet();
    reg_check(ADDR_STATUS);
    if (model.active_copy != standby) fail("swap did not take effect at slot 0");

    // Container moved under traffic
    rotated_base = 116;
    for (int offset = 0; offset < 3; offset++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        flow_write(flow_at(rotated_base + offset, bank),
                   make_flow_word(due_at(90, -random_range(0, 40)), 20'(160 * 256), random_range(50, 80), 1'b1));
    request_cycle(2, 1, 80);
    reg_write(ADDR_GROUP_CFG + 16'(4 * 90), {15'd0, 1'b1, 8'd2, 8'(rotated_base)});
    wait_quiet();
    config_check();
    placement_log.delete();
    request_cycle(1, 1, 12);
    wait_quiet();
    foreach (placement_log[i])
      if (placement_log[i].row < 8'(rotated_base) || placement_log[i].row > 8'(rotated_base + 2))
        fail($sformatf("container placed row %0d after its base moved to %0d", placement_log[i].row, rotated_base));

    // Invalid slots and disabled containers
    placement_log.delete();
    request(29);
    request(30);
    wait_quiet();
    foreach (placement_log[i])
      if (placement_log[i].grant.kind != KIND_IDLE_DISABLED)
        fail($sformatf("slot %0d gave %s", placement_log[i].slot, grant_text(placement_log[i].grant)));
    group_check(93);

    // Position breaks
    request(3, 1, 5);
    request(4);
    request(5, 1, 100);
    request(6, 1, -1);
    request(7);
    wait_quiet();
    if (model.pos_breaks != 16'd3) fail($sformatf("model counted %0d position breaks", model.pos_breaks));
    reg_check(ADDR_POS_BREAKS);

    // Invalid ids
    // Index 12 of a row lands in the bank of index 0 under the bank formula, so a fault that folds the index
    // would show in the words of the same row, which are read back whole.
    for (int index = NUM_BANKS; index < 16; index++) enqueue({8'(rotated_base), 4'(index)}, index);
    enqueue(flow_at(rotated_base, 3), 2);
    for (int index = NUM_BANKS; index < 16; index++) enqueue({8'(rotated_base + 1), 4'(index)}, 0);
    wait_quiet();
    if (model.invalid_enqueues != 16'(2 * (16 - NUM_BANKS)))
      fail($sformatf("model counted %0d invalid enqueues", model.invalid_enqueues));
    reg_check(ADDR_INVALID_ENQUEUES);
    flow_check(flow_at(rotated_base, 3));
    reg_check(ADDR_FLOW_RDATA_LO);
    reg_check(ADDR_FLOW_RDATA_HI);
    request_cycle(1, 1, 40);
    for (int index = NUM_BANKS; index < 16; index++) begin
      bit odd;
      odd = (index % 2 == 1);
      flow_registers({8'(rotated_base + int'(odd)), 4'(index)}, 64'hFFFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF);
      reg_write(ADDR_FLOW_CMD, odd ? FLOW_CMD_READ : FLOW_CMD_WRITE);
      reg_write(ADDR_FLOW_CMD, odd ? FLOW_CMD_WRITE : FLOW_CMD_READ);
    end
    wait_quiet();
    reg_check(ADDR_FLOW_ID);
    reg_check(ADDR_FLOW_RDATA_LO);
    reg_check(ADDR_FLOW_RDATA_HI);
    rows_check(rotated_base, 2);

    // Row moved between containers
    // Row 125 goes from container 94 to container 95 with its flows disabled for the move, so their first
    // examination with frames keeps a due time only within one period ahead of the new now. Row 126 then goes
    // on to container 96, about 20,000 positions ahead, with its flows enabled: the due times stay as written,
    // and a due grant starts from now minus 2^14. One flow of row 126 is set more than a period ahead with no
    // frames, so the ahead rule shows and the grant goes to a flow held back.
    begin
      bit [63:0] start_words [NUM_BANKS];
      int offsets [8];
      bit [15:0] now;
      int behind;
      request_cycle(40, 1, 40);
      request_cycle(41, 1, 10);
      wait_quiet();
      for (int bank = 0; bank < NUM_BANKS; bank++) flow_write(flow_at(125, bank), 64'd0, 64'd1 << 58);
      now = model.group_now(95);
      offsets = '{-20000 * 256, -1, 0, 1, 80 * 256, 160 * 256 - 1, 160 * 256, 160 * 256 + 1};
      foreach (offsets[i]) flow_write(flow_at(125, i), {40'd0, 24'({now, 8'd0} + offsets[i])}, 64'hFF_FFFF);
      flow_write(flow_at(125, 8), {40'd0, 24'({now, 8'd0} - 50 * 256)}, 64'h3FFF << 44 | 64'hFF_FFFF);
      reg_write(ADDR_GROUP_CFG + 16'(4 * 94), {15'd0, 1'b1, 8'd0, 8'd124});
      reg_write(ADDR_GROUP_CFG + 16'(4 * 95), {15'd0, 1'b1, 8'd1, 8'd125});
      for (int bank = 0; bank < NUM_BANKS; bank++) flow_write(flow_at(125, bank), 64'd1 << 58, 64'd1 << 58);
      config_check();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        flow_read(flow_at(125, bank), start_words[bank]);
        if (!start_words[bank][59]) fail($sformatf("enabling flow 0x%03h did not set empty", flow_at(125, bank)));
      end
      placement_log.delete();
      request_cycle(41, 1, 2);
      wait_quiet();
      row_examined(125, start_words, "row moved with its flows disabled");

      // The flow without frames keeps its word until an enqueue brings it back
      enqueue(flow_at(125, 8), 3);
      wait_quiet();
      for (int bank = 0; bank < NUM_BANKS; bank++) flow_read(flow_at(125, bank), start_words[bank]);
      placement_log.delete();
      request_cycle(41, 1, 2);
      wait_quiet();
      row_examined(125, start_words, "flow back after the move");

      now = model.group_now(96);
      flow_write(flow_at(126, 5), {40'd0, 24'({now, 8'd0} + 2 * 160 * 256)}, 64'h3FFF << 44 | 64'hFF_FFFF);
      for (int bank = 0; bank < NUM_BANKS; bank++) flow_read(flow_at(126, bank), start_words[bank]);
      behind = int'($signed(start_words[0][23:0] - {now, 8'd0})) / 256;
      if (behind > -16384 || behind < -32767) fail($sformatf("row 126 is %0d positions from the now of container 96", behind));
      reg_write(ADDR_GROUP_CFG + 16'(4 * 95), {15'd0, 1'b1, 8'd0, 8'd125});
      reg_write(ADDR_GROUP_CFG + 16'(4 * 96), {15'd0, 1'b1, 8'd1, 8'd126});
      config_check();
      placement_log.delete();
      request_cycle(42, 1, 2);
      wait_quiet();
      row_examined(126, start_words, "row moved with its flows enabled");
      foreach (placement_log[i])
        if (placement_log[i].row == 8'd126 && (placement_log[i].grant.kind != KIND_DUE || placement_log[i].grant.flow == flow_at(126, 5)))
          fail($sformatf("row 126 in container 96 gave %s, not a due grant to a flow held back", grant_text(placement_log[i].grant)));
      request_cycle(40, 3, 90);
      wait_quiet();
      rows_check(124, 4);
      for (int group = 94; group <= 96; group++) group_check(group);
    end

    // Disable under traffic
    placement_log.delete();
    request_cycle(1, 27, 240);
    wait_cycles(60);
    disable_done_edge = 64'h7FFF_FFFF_FFFF_FFFF;
    disable_start_edge = cycle;
    disable_watch = 1'b1;
    apb_access(1'b1, ADDR_CTRL, 32'd0, rdata, error, aborted);
    disable_done_edge = cycle;
    if (error || aborted) fail("CTRL write failed");
    wait_quiet();
    if (model.enable) void'(model.reg_write(ADDR_CTRL, 32'd0));
    disable_watch = 1'b0;
    expect_enqueue_blocked = 1'b1;
    if (count_kind(KIND_IDLE_DISABLED) == 0 || count_kind(KIND_IDLE_DISABLED) == placement_log.size())
      fail("disable under traffic did not split the placements");
    if (placement_log[placement_log.size() - 1].grant.kind != KIND_IDLE_DISABLED)
      fail("placement after the disable completed was not idle_disabled");

    // Register readback and unmapped addresses
    flow_check(flow_at(104, 3));
    reg_write(ADDR_FLOW_ID, 32'h0000_0A5C);
    reg_write(ADDR_FLOW_WDATA_LO, 32'h1234_5678);
    reg_write(ADDR_FLOW_WDATA_HI, 32'h9ABC_DEF0);
    reg_write(ADDR_FLOW_WMASK_LO, 32'hF0F0_0F0F);
    reg_write(ADDR_FLOW_WMASK_HI, 32'h0FF0_FF00);
    flow_registers_known = 1'b1;
    reg_check(ADDR_FLOW_ID);
    reg_check(ADDR_FLOW_WDATA_LO);
    reg_check(ADDR_FLOW_WDATA_HI);
    reg_check(ADDR_FLOW_WMASK_LO);
    reg_check(ADDR_FLOW_WMASK_HI);
    reg_check(ADDR_FLOW_RDATA_LO);
    reg_check(ADDR_FLOW_RDATA_HI);
    reg_check(16'h000C);
    reg_check(16'h0030);
    reg_check(16'h0800);
    reg_check(16'h1800);
    reg_write(16'h0024, 32'hFFFF_FFFF);
    reg_write(16'h0FFC, 32'hFFFF_FFFF);

    // Writes and swap while disabled again
    map_slot(7, 92, 1'b1, 1'b0);
    reg_check(ADDR_CAL1 + 16'(4 * 7));
    map_slot(9, 91, 1'b1, 1'b1);
    reg_check(ADDR_CAL0 + 16'(4 * 9));
    reg_write(ADDR_SWAP, 32'd1);
    reg_check(ADDR_STATUS);
    rows_check(rotated_base, 1);
    rows_check(104, 1);
    rows_check(108, 1);
    for (int group = 90; group <= 93; group++) group_check(group);
    read_only_writes();
    counters_check();
  endtask

  // Rows 40 to 47 of container 50 are also the single rows of containers 60 to 67, so a shadow request
  // re-reads the row that container 50 placed three requests before. Spacing of 2, 2 and 3 cycles brings
  // that read to the edge at which the first read's verdict arrives. Only bank 0 has flows in these rows,
  // and an enqueue stream to them keeps up to four of its entries dirty, so the seventh entry is taken and
  // re-read.
  task test_entries();
    bit [11:0] row_flows [$];
    bit [11:0] outside_flow;
    bit [11:0] low_flow;
    int pointer;
    int shadows;
    int shadow_wins;
    start_block();
    setup_group(50, 40, 8);
    for (int offset = 0; offset < 8; offset++) setup_group(60 + offset, 40 + offset, 1);
    clear_rows(40, 8);
    outside_flow = flow_at(113, 0);
    low_flow = flow_at(0, 0);
    flow_write(outside_flow, make_flow_word(24'd4099, 20'(300 * 256), 50, 1'b0));
    // A write-back for which the age order selects no entry writes a zero word to row 0, so row 0 holds a
    // known flow.
    flow_write(low_flow, make_flow_word(24'h5A_5A5A, 20'(77 * 256), 1234, 1'b0));
    for (int offset = 0; offset < 8; offset++) begin
      row_flows.push_back(flow_at(40 + offset, 0));
      flow_write(row_flows[offset], make_flow_word(due_at(50, 0), 20'(8 * 256), 2000, 1'b1));
      map_slot(10 + offset, 60 + offset);
    end
    map_slot(1, 50);
    config_check();
    enable_block();
    hot_banks = 16'd1;

    // Shadow reads under a full table
    pointer = int'(model.group_word[50][24:17]);
    if (pointer >= 8) pointer = 0;
    shadows = 0;
    placement_log.delete();
    for (int round = 0; round < 2000; round++) begin
      int first;
      first = pointer;
      request(1, random_range(2, 3));
      request(1, 2);
      request(1, 2);
      pointer = (pointer + 3) % 8;
      if (random_range(0, 99) < 40) begin
        request(10 + first, 3);
        shadows++;
      end
    end
    wait_cycles(40);
    flow_check(outside_flow);
    // An enqueue every third cycle with seed 3 once ran bank 0 out of free entries, before enqueue changes
    // waited for the dirty entries to drain; +enqueue_interval=3 repeats that traffic.
    stream_flows = row_flows;
    stream_interval = 4;
    void'($value$plusargs("enqueue_interval=%d", stream_interval));
    wait_requests_taken();
    wait_quiet();
    hot_banks = 16'd0;
    shadow_wins = 0;
    foreach (placement_log[i])
      if (placement_log[i].slot >= 8'd10 && placement_log[i].grant.kind <= KIND_EXCESS) shadow_wins++;
    note($sformatf("%0d placements, %0d shadow reads, %0d won", placement_log.size(), shadows, shadow_wins));
    if (shadow_wins == 0) fail("no shadow read was won");

    // Rows read back
    rows_check(40, 8);
    flow_check(low_flow);
    flow_check(outside_flow);
    placement_log.delete();
    request_cycle(1, 1, 16, 8);
    for (int offset = 0; offset < 8; offset++) request(10 + offset, 8);
    wait_quiet();
    foreach (row_flows[i]) flow_check(row_flows[i]);
    group_check(50);
    counters_check();
  endtask

  // TABLE AT ITS LIMIT
  // One bank holds the only flows of rows 120 to 125 (container 26) and of the side rows 130 to 134
  // (containers 27 to 31), all of them always due, so the bank wins every placement and at a spacing of two
  // cycles its SRAM port is busy at every edge. A word that reaches a side row at the edge its entry goes
  // idle takes the entry over, and the entry stays dirty. A three-cycle gap behind another side row leaves
  // that entry dirty too, and a last word then holds an idle entry while it waits for the dirty limit. With
  // four entries in flight the table is full, so each placement takes the entry released at its own edge.
  // Re-reads through containers 32 to 37 follow, one of them at the edge of the first read's verdict. The
  // side rows are shifted over four passes so that the waiting entries take other places in the table.
  // Rows 120 to 125 start 16,000 positions behind the now of container 26, which the re-reading containers
  // start level with and fall behind by fewer positions than that over all banks, so the rows stay due in
  // both.
  task table_setup();
    setup_group(26, 120, 6, 1'b1, 1000);
    for (int k = 0; k < 5; k++) setup_group(27 + k, 130 + k, 1);
    for (int k = 0; k < 6; k++) setup_group(32 + k, 120 + k, 1, 1'b1, 1000);
    clear_rows(120, 6);
    clear_rows(130, 5);
    for (int bank = 0; bank < NUM_BANKS; bank++)
      flow_write(flow_at(0, bank), make_flow_word(24'h5A_5A5A + 24'(bank), 20'(77 * 256), 1234, 1'b0));
    disable_block();
    map_slot(20, 26);
    for (int k = 0; k < 5; k++) map_slot(21 + k, 27 + k);
    for (int k = 0; k < 6; k++) map_slot(26 + k, 32 + k);
    enable_block();
  endtask

  task table_pass(int bank, int shift, bit [11:0] side_flows [5]);
    int side [5];
    int pairs [4][2];
    int pointer;
    int mains;
    pairs = '{'{36, 79}, '{37, 78}, '{39, 76}, '{40, 77}};
    side = '{30, 34, pairs[shift][0], pairs[shift][1], pairs[shift][1] + 4};
    pointer = int'(model.group_word[26][24:17]);
    if (pointer >= 6) pointer = 0;
    mains = 0;
    for (int i = 0; i < side[4] + 80; i++) begin
      int slot;
      int gap;
      slot = 20;
      gap = 1;
      for (int k = 0; k < 5; k++) if (side[k] == i) slot = 21 + k;
      if (i == side[2] + 1) gap = 3;
      if (i > side[4] + 8 && i < side[4] + 40 && (i - side[4]) % 4 == 0) slot = 26 + (pointer + mains - 1) % 6;
      if (i == side[4] + 50) begin
        slot = 26 + (pointer + mains - 3) % 6;
        gap = 3;
      end
      if (slot == 20) mains++;
      request(slot, gap);
    end

    // Words seven cycles after the side placements, when those entries go idle
    placement_log.delete();
    request_count = 0;
    for (int k = 0; k < 5; k++) begin
      enqueue_t word;
      if (k == 2) continue;
      while (request_count <= side[k]) @(negedge ports.clk);
      word.flow = side_flows[k];
      word.count = 4'd1;
      timed_words.push_back(word);
      timed_edges.push_back(last_request_edge + 7);
    end
    wait_requests_taken();
    wait_quiet();
    foreach (placement_log[i])
      if (placement_log[i].grant.kind != KIND_DUE || bank_of(placement_log[i].grant.flow) != bank) begin
        fail($sformatf("bank %0d at its table limit lost placement %0d (slot %0d, now %0d): %s", bank, i,
                       placement_log[i].slot, placement_log[i].now, grant_text(placement_log[i].grant)));
        break;
      end
  endtask

  task table_bank(int bank);
    bit [11:0] row_flows [6];
    bit [11:0] side_flows [5];
    for (int offset = 0; offset < 6; offset++) begin
      row_flows[offset] = flow_at(120 + offset, bank);
      flow_write(row_flows[offset], make_flow_word(due_at(26, -16000), 20'(6 * 256), 2000, 1'b1));
      flow_write(row_flows[offset], 64'd0, 64'd1 << 59);
    end
    for (int k = 0; k < 5; k++) begin
      side_flows[k] = flow_at(130 + k, bank);
      flow_write(side_flows[k], make_flow_word(due_at(27 + k, -1000), 20'(4 * 256), 2000, 1'b1));
      flow_write(side_flows[k], 64'd0, 64'd1 << 59);
    end
    config_check();
    for (int shift = 0; shift < 4; shift++) table_pass(bank, shift, side_flows);
    foreach (row_flows[i]) flow_check(row_flows[i]);
    foreach (side_flows[i]) flow_check(side_flows[i]);
    flow_check(flow_at(0, bank));
    foreach (row_flows[i]) flow_write(row_flows[i], 64'd0, 64'd1 << 58);
    foreach (side_flows[i]) flow_write(side_flows[i], 64'd0, 64'd1 << 58);
  endtask

  // AGE ORDER OF DIRTY ENTRIES
  // A table pass of bank 4 (containers 100 to 111) fills the table. Containers 112 to 117 place rows 120
  // to 125 20,000 positions behind container 100, so each of their examinations makes its entry dirty
  // without a port edge. Their placements leave entries 3, 0 and 6 dirty in that order and still read at
  // a free edge. A bank that loses the age bit between entries 3 and 6 then finds no oldest entry and
  // writes a word of zeros to row 0, which flow 0x004 must show.
  task group_at(int group, int base, int rows, int count);
    setup_group(group, base, rows, 1'b0, count);
    reg_write(ADDR_GROUP_STATE + 16'(4 * group), {16'(count), 16'd0});
    reg_write(ADDR_GROUP_CFG + 16'(4 * group), {15'd0, 1'b1, 8'(rows - 1), 8'(base)});
  endtask

  task age_order_case();
    int side [5];
    int late [6];
    int mains;
    bit [11:0] sentinel;
    late = '{4, 0, 5, 2, 0, 5};
    side = '{30, 34, 37, 78, 82};
    sentinel = flow_at(0, 4);
    disable_block();
    group_at(100, 120, 6, 1000);
    for (int k = 0; k < 5; k++) group_at(101 + k, 130 + k, 1, 5000 + 700 * k);
    for (int k = 0; k < 6; k++) group_at(106 + k, 120 + k, 1, 1000);
    for (int k = 0; k < 6; k++) group_at(112 + k, 120 + k, 1, 1000 - 20000);
    clear_rows(120, 6);
    clear_rows(130, 5);
    for (int k = 0; k < 6; k++) begin
      flow_write(flow_at(120 + k, 4), make_flow_word(due_at(100, -16000), 20'(6 * 256), 2000, 1'b1));
      flow_write(flow_at(120 + k, 4), 64'd0, 64'd1 << 59);
    end
    for (int k = 0; k < 5; k++) begin
      flow_write(flow_at(130 + k, 4), make_flow_word(due_at(101 + k, -1000), 20'(4 * 256), 2000, 1'b1));
      flow_write(flow_at(130 + k, 4), 64'd0, 64'd1 << 59);
    end
    flow_write(sentinel, make_flow_word(24'h5A_5A5A, 20'(77 * 256), 1234, 1'b0));
    map_slot(40, 100);
    for (int k = 0; k < 5; k++) map_slot(41 + k, 101 + k);
    for (int k = 0; k < 6; k++) map_slot(46 + k, 106 + k);
    for (int k = 0; k < 6; k++) map_slot(52 + k, 112 + k);
    config_check();
    enable_block();

    // Table pass up to the re-reads
    mains = 0;
    for (int i = 0; i < 112; i++) begin
      int slot;
      slot = 40;
      for (int k = 0; k < 5; k++) if (side[k] == i) slot = 41 + k;
      if (i > 90 && (i - 82) % 4 == 0) slot = 46 + (mains - 1) % 6;
      if (slot == 40) mains++;
      request(slot, (i == side[2] + 1) ? 3 : 1);
    end

    // Late placements
    for (int i = 0; i < 6; i++) request(52 + late[i], (i == 4) ? 3 : 1);

    // Words at the edges at which side entries go idle
    placement_log.delete();
    request_count = 0;
    for (int k = 0; k < 5; k++) begin
      enqueue_t word;
      if (k == 2) continue;
      while (request_count <= side[k]) @(negedge ports.clk);
      word.flow = flow_at(130 + k, 4);
      word.count = 4'd1;
      timed_words.push_back(word);
      timed_edges.push_back(last_request_edge + 7);
    end
    wait_requests_taken();
    wait_quiet();

    foreach (placement_log[i])
      if (placement_log[i].grant.kind > KIND_EXCESS || bank_of(placement_log[i].grant.flow) != 4) begin
        fail($sformatf("age order case lost placement %0d (slot %0d): %s", i, placement_log[i].slot,
                       grant_text(placement_log[i].grant)));
        break;
      end
    flow_check(sentinel);
    rows_check(120, 6);
    rows_check(130, 5);
    for (int group = 100; group <= 117; group++) group_check(group);
  endtask

  task test_age_order();
    start_block();
    age_order_case();
    counters_check();
  endtask

  // Random flows within the booking rule
  task fill_random(int group);
    int rows;
    rows = model.group_rows(group);
    for (int offset = 0; offset < rows; offset++) begin
      int row;
      real budget;
      int weights [NUM_BANKS];
      bit enabled [NUM_BANKS];
      int total;
      int invalid_bank;
      row = (model.group_base(group) + offset) % NUM_ROWS;
      budget = real'(random_range(20, 100)) / 100.0 / real'(rows);
      total = 0;
      invalid_bank = (random_range(0, 99) < 20) ? random_range(0, NUM_BANKS - 1) : -1;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        enabled[bank] = (random_range(0, 99) < 75);
        weights[bank] = random_range(1, 10);
        if (bank != invalid_bank) total += weights[bank];
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        int period;
        int depth;
        bit [63:0] word;
        int chance;
        if (bank == invalid_bank) begin
          period = random_range(0, 255);
        end else begin
          real ideal;
          ideal = 256.0 * real'(total) / (real'(weights[bank]) * budget);
          period = (ideal > 1048575.0) ? 1048575 : int'(ideal) + 1;
        end
        chance = random_range(0, 99);
        depth = (chance < 25) ? 0 : ((chance < 55) ? random_range(1, 3) : random_range(4, 40));
        word = make_flow_word(due_fraction(group, random_range(-2 * period, 2 * period)), 20'(period), depth,
                              enabled[bank] || bank == invalid_bank,
                              (depth == 0) ? (random_range(0, 1) == 1) : (random_range(0, 99) < 15),
                              random_range(0, 9) == 0, 3'(random_range(0, 7)));
        flow_write(flow_at(row, bank), word);
      end
    end
  endtask

  function bit row_has_invalid(int row);
    for (int index = 0; index < NUM_BANKS; index++) begin
      bit [63:0] word;
      word = model.flow_word[{8'(row), 4'(index)}];
      if (word[58] && int'(word[43:24]) < PERIOD_ONE) return 1'b1;
    end
    return 1'b0;
  endfunction

  task test_random();
    int group_count;
    int groups [$];
    int bases [$];
    int sizes [$];
    int spare_group;
    bit [11:0] flows [$];
    int row;
    int slot;
    int choices [4];
    choices = '{0, 0, 15, 40};
    start_block();
    group_count = random_range(2, 3);
    row = random_range(0, 40);
    for (int i = 0; i < group_count; i++) begin
      int group;
      group = 10 * i + random_range(1, 9);
      groups.push_back(group);
      sizes.push_back(random_range(1, 3));
      bases.push_back(row);
      setup_group(group, row, sizes[i]);
      fill_random(group);
      for (int offset = 0; offset < sizes[i]; offset++)
        for (int bank = 0; bank < NUM_BANKS; bank++) flows.push_back(flow_at(row + offset, bank));
      row += sizes[i] + random_range(0, 3);
    end
    spare_group = 100 + random_range(0, 20);
    setup_group(spare_group, row, 1, 1'b0);
    clear_rows(row, 1);
    for (int s = 0; s < 64; s++) begin
      int chance;
      chance = random_range(0, 99);
      if (chance < 5) map_slot(s, groups[0], 1'b0);
      else if (chance < 10) map_slot(s, spare_group);
      else map_slot(s, groups[random_range(0, group_count - 1)]);
    end
    config_check();
    enable_block(random_range(0, 99) < 25);

    slot = 0;
    for (int phase = 0; phase < 6; phase++) begin
      int count;

      // Placements
      backpressure_percent = choices[random_range(0, 3)];
      stream_flows.delete();
      foreach (flows[i])
        if (flow_depth(model.flow_word[flows[i]]) >= 40 && !model.flow_word[flows[i]][59]) stream_flows.push_back(flows[i]);
      stream_interval = (stream_flows.size() > 0) ? 6 : 0;
      count = random_range(60, 160);
      for (int i = 0; i < count; i++) begin
        request(slot % 64, (random_range(0, 99) < 60) ? 1 : random_range(2, 7));
        slot++;
      end
      wait_quiet();
      backpressure_percent = 0;

      // Enqueues at a quiet point
      for (int i = 0; i < 8; i++) enqueue(flows[random_range(0, flows.size() - 1)], random_range(0, 15));
      wait_quiet();

      // Changes at a quiet point
      for (int i = 0; i < 3; i++) begin
        bit [11:0] flow;
        bit [63:0] word;
        int period;
        flow = flows[random_range(0, flows.size() - 1)];
        word = model.flow_word[flow];
        period = int'(word[43:24]);
        case (random_range(0, 4))
          0: flow_write(flow, ~word, 64'd1 << 58);
          1: flow_write(flow, {40'd0, word[23:0] + 24'(random_range(-3 * period, 3 * period))}, 64'hFF_FFFF);
          2: flow_write(flow, {6'd0, 14'(random_range(0, 5)), 44'd0}, 64'h3FFF << 44);
          3: if (period >= PERIOD_ONE && period < 500000) flow_write(flow, {20'd0, 20'(period * 2), 24'd0}, 64'hF_FFFF << 24);
          default: if (!row_has_invalid(int'(flow[11:4]))) flow_write(flow, {20'd0, 20'(random_range(0, 255)), 24'd0}, 64'hF_FFFF << 24);
        endcase
      end
      if (random_range(0, 99) < 30) begin
        int pick;
        pick = random_range(0, group_count - 1);
        reg_write(ADDR_GROUP_CFG + 16'(4 * groups[pick]),
                  {15'd0, 1'b1, 8'(random_range(1, sizes[pick]) - 1), 8'(bases[pick])});
      end
      if (random_range(0, 99) < 25) reg_write(ADDR_CTRL, {30'd0, ~model.lookahead_off, 1'b1});
      config_check();
      for (int i = 0; i < 4; i++) flow_check(flows[random_range(0, flows.size() - 1)]);
    end
    wait_quiet();
    for (int i = random_range(0, 2); i < flows.size(); i += 3) flow_check(flows[i]);
    foreach (groups[i]) group_check(groups[i]);
    group_check(spare_group);
    counters_check();
    note($sformatf("%0d placements: %0d due, %0d excess, %0d idle, %0d idle_disabled", grant_count,
                   count_kind(KIND_DUE), count_kind(KIND_EXCESS), count_kind(KIND_IDLE), count_kind(KIND_IDLE_DISABLED)));
  endtask

  // READ-ONLY REGISTERS
  // A write to a read-only register ends without apb_pslverr and changes nothing. Each is written with the
  // complement of its content at a quiet point, and every one of them must then read as before.
  task read_only_writes();
    bit [15:0] addresses [$];
    bit [31:0] content [$];
    bit [31:0] data;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit model_error;
    addresses = '{ADDR_STATUS, ADDR_POS_BREAKS, ADDR_DEPTH_UNDERFLOWS, ADDR_DEPTH_OVERFLOWS, ADDR_INVALID_PERIODS,
                  ADDR_INVALID_ENQUEUES, ADDR_FLOW_RDATA_LO, ADDR_FLOW_RDATA_HI};
    foreach (addresses[i]) begin
      reg_check(addresses[i]);
      reg_read(addresses[i], data, error);
      content.push_back(data);
    end

    foreach (addresses[i]) begin
      apb_access(1'b1, addresses[i], ~content[i], rdata, error, aborted);
      model_error = model.reg_write(addresses[i], ~content[i], cycle);
      if (aborted) fail($sformatf("APB write to read-only %h aborted", addresses[i]));
      else if (error !== 1'b0 || model_error)
        fail($sformatf("APB write of %h to read-only %h: pslverr %b, model %b, expected 0", ~content[i], addresses[i],
                       error, model_error));
      foreach (addresses[k]) begin
        reg_read(addresses[k], data, error);
        if (error || data !== content[k])
          fail($sformatf("read-only %h gave %h (pslverr %b) after the write to %h, %h before", addresses[k], data, error,
                         addresses[i], content[k]));
      end
    end

    foreach (addresses[i]) reg_check(addresses[i]);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_FLOW_ID);
  endtask

  task test_ro_writes();
    bit [11:0] flow;
    bit [11:0] full_flow;
    start_block();
    setup_group(12, 20, 1);
    clear_rows(20, 1);
    flow = flow_at(20, 0);
    full_flow = flow_at(20, 5);
    flow_write(flow, make_flow_word(due_at(12, 0), 20'(100 * 256), 1, 1'b1));
    flow_write(flow_at(20, 3), make_flow_word(due_at(12, 0), 20'd100, 50, 1'b1));
    flow_write(full_flow, make_flow_word(24'd0, 20'(8 * 256), 16380, 1'b0));
    map_slot(1, 12);
    map_slot(2, 12, 1'b0);
    reg_write(ADDR_SWAP, 32'd1);
    config_check();
    request_cycle(1, 1, 3, 20);
    wait_quiet();

    // Every counter above zero
    // With LOOKAHEAD_OFF the second of two placements two cycles apart does not see the first grant, so a
    // flow of depth 1 is granted twice and underflows.
    enable_block(1'b1);
    request(1, 40);
    request(1, 2);
    request(1, 40, 7);
    request(2, 20);
    enqueue({8'd20, 4'd13}, 2);
    enqueue(full_flow, 8);
    wait_quiet();
    if (model.pos_breaks == 16'd0 || model.depth_underflows == 16'd0 || model.depth_overflows == 16'd0 ||
        model.invalid_periods == 16'd0 || model.invalid_enqueues == 16'd0 || !model.swap_done)
      fail($sformatf("a read-only register was left at 0: %h %h %h %h %h, swap done %b", model.pos_breaks,
                     model.depth_underflows, model.depth_overflows, model.invalid_periods, model.invalid_enqueues,
                     model.swap_done));
    flow_check(full_flow);
    disable_block();

    read_only_writes();
    rows_check(20, 1);
    group_check(12);
    counters_check();
  endtask

  task run();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      run_counter();
      run_driver();
      run_watchdog();
    join_none
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hot_bank": test_hot_bank();
      "one_row": test_one_row();
      "credit": test_credit();
      "rotation": test_rotation();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "races": test_races();
      "calendar": test_calendar();
      "entries": test_entries();
      "random": test_random();
      "ro_writes": test_ro_writes();
      "age_order": test_age_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

endclass


module nerja_egs_tb;

  // CLOCKS
  real period_ns = 1.1765;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  nerja_egs_ports ports (.clk(clk), .pclk(pclk));
  logic [15:0] scan_out;

  // INPUT DRIVERS
  // The bench class writes the inputs through its virtual interface, and this
  // process copies them into plain variables of the module, which alone drive
  // the design. Verilator 5.046 evaluates logic fed only by members that a class
  // writes through a virtual interface at time zero and never again; a
  // continuous copy (always_comb) is merged into that logic and meets the same
  // fault, so the copy is a process that waits on the members' events.
  logic        rst_n_pin;
  logic        map_req_valid_pin;
  logic [23:0] map_req_data_pin;
  logic        map_grant_ready_pin;
  logic        enq_valid_pin;
  logic [15:0] enq_data_pin;
  logic        presetn_pin;
  logic        apb_psel_pin;
  logic        apb_penable_pin;
  logic        apb_pwrite_pin;
  logic [15:0] apb_paddr_pin;
  logic [31:0] apb_pwdata_pin;

  initial begin
    forever begin
      rst_n_pin = ports.rst_n;
      map_req_valid_pin = ports.map_req_valid;
      map_req_data_pin = ports.map_req_data;
      map_grant_ready_pin = ports.map_grant_ready;
      enq_valid_pin = ports.enq_valid;
      enq_data_pin = ports.enq_data;
      presetn_pin = ports.presetn;
      apb_psel_pin = ports.apb_psel;
      apb_penable_pin = ports.apb_penable;
      apb_pwrite_pin = ports.apb_pwrite;
      apb_paddr_pin = ports.apb_paddr;
      apb_pwdata_pin = ports.apb_pwdata;
      @(ports.rst_n or ports.map_req_valid or ports.map_req_data or ports.map_grant_ready
        or ports.enq_valid or ports.enq_data or ports.presetn or ports.apb_psel
        or ports.apb_penable or ports.apb_pwrite or ports.apb_paddr or ports.apb_pwdata);
    end
  end

  nerja_egs dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .map_req_valid(map_req_valid_pin),
    .map_req_ready(ports.map_req_ready),
    .map_req_data(map_req_data_pin),
    .map_grant_valid(ports.map_grant_valid),
    .map_grant_ready(map_grant_ready_pin),
    .map_grant_data(ports.map_grant_data),
    .enq_valid(enq_valid_pin),
    .enq_ready(ports.enq_ready),
    .enq_data(enq_data_pin),
    .pclk(pclk),
    .presetn(presetn_pin),
    .apb_psel(apb_psel_pin),
    .apb_penable(apb_penable_pin),
    .apb_pwrite(apb_pwrite_pin),
    .apb_paddr(apb_paddr_pin),
    .apb_pwdata(apb_pwdata_pin),
    .apb_prdata(ports.apb_prdata),
    .apb_pready(ports.apb_pready),
    .apb_pslverr(ports.apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // RUN
  initial begin
    nerja_bench bench;
    ports.rst_n = 1'b0;
    ports.presetn = 1'b0;
    ports.map_req_valid = 1'b0;
    ports.map_req_data = 24'd0;
    ports.map_grant_ready = 1'b0;
    ports.enq_valid = 1'b0;
    ports.enq_data = 16'd0;
    ports.apb_psel = 1'b0;
    ports.apb_penable = 1'b0;
    ports.apb_pwrite = 1'b0;
    ports.apb_paddr = 16'd0;
    ports.apb_pwdata = 32'd0;
    bench = new();
    bench.ports = ports;
    void'($value$plusargs("period_ns=%f", bench.period_ns));
    bench.run();
  end

endmodule
