`timescale 1ns / 1ps

module xcheck_monitor;

  localparam int REPORT_LIMIT = 10;

  // Outputs are sampled at the rising edge of their own clock, where the
  // bench's inputs have settled for half a period.
  wire clk = nerja_egs_tb.dut.clk;
  wire pclk = nerja_egs_tb.dut.pclk;
  wire rst_n = nerja_egs_tb.dut.rst_n;
  wire presetn = nerja_egs_tb.dut.presetn;

  // RESET SEEN
  // Checking starts once both reset ports have been low and are released.
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;
  bit armed = 1'b0;
  time armed_at;

  always @(posedge clk) if (rst_n === 1'b0) core_reset_seen <= 1'b1;
  always @(posedge pclk) if (presetn === 1'b0) apb_reset_seen <= 1'b1;

  always @(posedge clk or posedge pclk)
    if (!armed && core_reset_seen && apb_reset_seen && rst_n === 1'b1 && presetn === 1'b1) begin
      armed <= 1'b1;
      armed_at <= $time;
    end

  // CHECKS
  // APB3 gives read data a meaning only when a read completes. With
  // +xcheck_write_data it is checked at write completions too.
  int samples = 0;
  int unknown = 0;
  bit write_data = 1'b0;

  initial write_data = $test$plusargs("xcheck_write_data");

  // The run stops at the report limit, so that a broken reset does not keep
  // the bench busy until its watchdog.
  function automatic void note(string name, logic [31:0] value);
    unknown++;
    $display("XCHECK X [%0t] %s = %h", $time, name, value);
    if (unknown == REPORT_LIMIT) $finish;
  endfunction

  always @(posedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(nerja_egs_tb.dut.map_req_ready)) note("map_req_ready", 32'(nerja_egs_tb.dut.map_req_ready));
      if ($isunknown(nerja_egs_tb.dut.map_grant_valid)) note("map_grant_valid", 32'(nerja_egs_tb.dut.map_grant_valid));
      if ($isunknown(nerja_egs_tb.dut.enq_ready)) note("enq_ready", 32'(nerja_egs_tb.dut.enq_ready));
      if (nerja_egs_tb.dut.map_grant_valid === 1'b1 && $isunknown(nerja_egs_tb.dut.map_grant_data))
        note("map_grant_data", 32'(nerja_egs_tb.dut.map_grant_data));
    end
  end

  always @(posedge pclk) begin
    if (armed) begin
      samples++;
      if ($isunknown(nerja_egs_tb.dut.apb_pready)) note("apb_pready", 32'(nerja_egs_tb.dut.apb_pready));
      if ($isunknown(nerja_egs_tb.dut.apb_pslverr)) note("apb_pslverr", 32'(nerja_egs_tb.dut.apb_pslverr));
      if (nerja_egs_tb.dut.apb_pready === 1'b1 && (nerja_egs_tb.dut.apb_pwrite === 1'b0 || write_data) &&
          $isunknown(nerja_egs_tb.dut.apb_prdata))
        note("apb_prdata", nerja_egs_tb.dut.apb_prdata);
    end
  end

  // VERDICT
  final begin
    if (!armed)
      $error("XCHECK FAIL resets never released");
    else if (unknown != 0)
      $error("XCHECK FAIL %0d unknown values in %0d samples after %0t", unknown, samples, armed_at);
    else
      $display("XCHECK PASS %0d samples from %0t, no unknown control output", samples, armed_at);
  end

endmodule
