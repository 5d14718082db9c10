`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int TRAILER = 200;                       // pattern bits checked at each output
  localparam int CYCLES = LONGEST_CHAIN + TRAILER;
  localparam int WINDOW = 64;                         // bits compared when the length is searched

  // CLOCKS
  // Both clocks shift at 10 ns, in phase. No chain mixes clocks, so the phase does not matter.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #5.0 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // DESIGN
  logic [CHAIN_COUNT-1:0] scan_in;
  wire [CHAIN_COUNT-1:0] scan_out;
  wire map_req_ready;
  wire map_grant_valid;
  wire [19:0] map_grant_data;
  wire enq_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  nerja_egs dut (
    .clk(clk),
    .rst_n(1'b1),
    .map_req_valid(1'b0),
    .map_req_ready(map_req_ready),
    .map_req_data(24'd0),
    .map_grant_valid(map_grant_valid),
    .map_grant_ready(1'b0),
    .map_grant_data(map_grant_data),
    .enq_valid(1'b0),
    .enq_ready(enq_ready),
    .enq_data(16'd0),
    .pclk(pclk),
    .presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // Each chain gets its own maximal-length sequence, so a chain of the wrong
  // length or one joined to another chain shows a different stream.
  bit stream [CHAIN_COUNT][CYCLES];
  logic seen [CHAIN_COUNT][CYCLES + 1];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h1F3B);
      if (state == 16'd0) state = 16'd1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        stream[chain][cycle] = state[0];
        state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
      end
    end
  end

  // SHIFT
  // After the k-th rising edge a chain of L flops shows bit k - L of its
  // stream, inverted when the chain holds an odd number of inversions.
  int errors = 0;

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = stream[chain][0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < CYCLES) scan_in[chain] = stream[chain][cycle];
      end
    end
    report();
  end

  // Searches the offset at which the output repeats the stream, in either
  // polarity, which is the length that the chain shows in simulation.
  function automatic int shown_length(int chain, output bit inverts);
    for (int length = 0; length + WINDOW <= CYCLES; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit found = 1'b1;
        for (int cycle = CYCLES - WINDOW + 1; cycle <= CYCLES && found; cycle++)
          if (seen[chain][cycle] !== (stream[chain][cycle - length] ^ polarity[0])) found = 1'b0;
        if (found) begin
          inverts = polarity[0];
          return length;
        end
      end
    end
    inverts = 1'b0;
    return -1;
  endfunction

  task automatic report();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int mismatches = 0;
      int first = -1;
      int length = CHAIN_LENGTH[chain];
      bit shown_inverts;
      int shown = shown_length(chain, shown_inverts);
      string polarity = shown_inverts ? "inverting" : "not inverting";
      for (int cycle = length; cycle <= CYCLES; cycle++) begin
        if (seen[chain][cycle] !== (stream[chain][cycle - length] ^ CHAIN_INVERTS[chain])) begin
          mismatches++;
          if (first < 0) first = cycle;
        end
      end
      if (mismatches == 0 && shown == length && shown_inverts == CHAIN_INVERTS[chain])
        $display("chain %2d length %4d shown %4d %s: %0d bits match", chain, length, shown, polarity,
                 CYCLES - length + 1);
      else begin
        errors++;
        if (shown < 0) polarity = "nothing of its stream";
        $display("chain %2d length %4d shown %4d %s: %0d of %0d bits wrong, first at shift %0d", chain, length,
                 shown, polarity, mismatches, CYCLES - length + 1, first);
      end
    end
    if (errors == 0) $display("SCAN PASS %0d chains, %0d shifts", CHAIN_COUNT, CYCLES);
    else $error("SCAN FAIL %0d of %0d chains", errors, CHAIN_COUNT);
    $finish;
  endtask

endmodule
