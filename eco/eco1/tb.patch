diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-21 21:01:49.452546760 +0000
+++ b/tb/README.rst	2026-12-21 21:01:49.454121719 +0000
@@ -12,10 +12,13 @@
 
 The model holds a word for each of the 4,096 ids of the 12-bit flow field, the
 128 group-state words, both calendar copies, the control registers and the
-counters. Only the 3,072 ids with an index of 0 to 11 are flows. An enqueue
-for any other id is dropped and counted in ``INVALID_ENQUEUES``, and a
-``FLOW_CMD`` access to one ends with ``apb_pslverr`` and changes nothing. A
-write to a read-only register ends without ``apb_pslverr`` and changes nothing.
+counters. ``IDLE_FILLS`` (release 1.1) counts the grants of kinds 2 and 3 as
+the bench transfers them, wraps at 2^32 and is cleared by core reset alone.
+Only the 3,072 ids with an index of 0 to 11 are flows. An enqueue for any
+other id is dropped and counted in ``INVALID_ENQUEUES``, and a ``FLOW_CMD``
+access to one ends with ``apb_pslverr`` and changes nothing. A write to a
+read-only register, ``IDLE_FILLS`` among them, ends without ``apb_pslverr``
+and changes nothing.
 
 The model processes placements in request order and takes the cycle in which
 each request was taken, because a bank sees the verdict of an earlier
@@ -59,6 +62,14 @@
 the grant that the model gives without that bank's candidate, and the model
 follows the one seen.
 
+``IDLE_FILLS`` is read exactly at quiet points, after the last grant has been
+transferred. A read at ``clk`` edge t returns the grants without a flow
+transferred up to edge t - 3 (Nerja-EGS interface specification, Registers).
+From the ports t lies somewhere in the access, so a read under traffic must lie
+between the model's counts three edges before the access is set up and three
+edges before it completes. The runs ``idle_lag`` and ``idle_wrap`` see t
+itself (below).
+
 Flow words are read through ``FLOW_CMD`` at quiet points and must equal the
 model's. Reads taken under traffic must return a due time that the flow held
 during the access.
@@ -96,7 +107,9 @@
    * - ``workload``
      - 1,200 back-to-back placements over four containers with backlogged
        flows and enqueues alongside, every cycle that ``map_req_ready``
-       allows; prints ``cycles_per_kplacement``
+       allows; prints ``cycles_per_kplacement``. 40 requests before the
+       enable give ``IDLE_FILLS`` a count, which four reads under the
+       placements must find unchanged
      -
    * - ``latency``
      - isolated requests of every kind (``request_grant_cycles``); the bank
@@ -135,13 +148,17 @@
      - core reset in mid-traffic, with requests answered ``idle_disabled``
        and an enqueue held until enable; reset pulses of 1 to 4 cycles at
        each phase of a ``CTRL`` write, a ``GROUP_CFG`` write and a read; a
-       request and an access in the first cycle after reset
+       request and an access in the first cycle after reset; ``IDLE_FILLS``
+       counting invalid slots before the mid-traffic reset and cleared by
+       it, and read in the first ``pclk`` cycle after a reset (below)
      - R10, R12, M2
    * - ``apb_reset``
      - APB reset during accesses while placements run at full rate; an
        access in the first ``pclk`` cycle after it; no access performed
        twice or lost; accesses set up 0 to 5 ``pclk`` cycles after
-       ``presetn`` rises, the first two held until the reset ends (below)
+       ``presetn`` rises, the first two held until the reset ends (below);
+       ``IDLE_FILLS`` read in the first ``pclk`` cycle after eight more APB
+       resets, with every fourth request for an invalid slot, still counting
      -
    * - ``races``
      - a depth write racing each stage of a grant; an enqueue taken before,
@@ -156,9 +173,11 @@
        disabled containers; position breaks; enqueues and ``FLOW_CMD`` reads
        and writes for indices 12 to 15; a row moved between containers with
        its flows disabled for the move and then with them enabled; disable
-       under traffic; unmapped addresses; a write to every read-only register
-       (below)
-     - M1, M3, B3, B5
+       under traffic; unmapped addresses; a write to every read-only register;
+       ``IDLE_FILLS`` read and written; grants held by back-pressure; 96 of
+       256 slots invalid with backlogged flows, with the block disabled and
+       enabled (below)
+     - M1, M3, B3, B5, E1, E4
    * - ``entries`` (seed 3, an enqueue every third cycle)
      - 6,000 placements over an eight-row container whose only flows are in
        bank 0, at spacings of 2, 2 and 3 cycles, under an enqueue stream and
@@ -169,7 +188,8 @@
      - R1
    * - ``random`` (seeds 1, 2)
      - random containers, flows, periods, depths, spacing, back-pressure and
-       ``LOOKAHEAD_OFF``, with changes at quiet points, checked exactly
+       ``LOOKAHEAD_OFF``, with changes at quiet points, checked exactly;
+       ``IDLE_FILLS`` read under the placements of each phase
      - M4
    * - ``ro_writes``
      - every counter, ``STATUS`` and ``FLOW_RDATA`` away from 0, then the
@@ -178,11 +198,24 @@
    * - ``age_order``
      - the age-order case of ``hot_bank`` alone
      - F7
+   * - ``idle_lag``
+     - reads of ``IDLE_FILLS`` at the edge of an increment, with grants
+       transferred three, two, one and no edges before the read's edge; this
+       run reaches inside the design (below)
+     -
+   * - ``idle_wrap``
+     - presets the count of ``IDLE_FILLS`` inside the design and in the
+       model, then reads back every bit, counts across bit 15, bit 31 and the
+       wrap at 2^32, also at the edge of a read, and clears 2^32 - 1 by core
+       reset (below)
+     -
 
 R8 and R9 are floorplan and power-grid findings and are covered by the layout
 flow, not by the bench. The sign-off bench holds twelve runs at most, so
 ``ro_writes`` and ``age_order`` run from ``tb/run.sh`` alone, and the sign-off
-bench reaches their cases at the end of ``calendar`` and ``hot_bank``.
+bench reaches their cases at the end of ``calendar`` and ``hot_bank``. The
+runs other than ``idle_lag`` and ``idle_wrap`` check ``IDLE_FILLS`` with the
+other counters wherever they read them.
 
 Cases for 12 banks
 ------------------
@@ -242,18 +275,18 @@
 that the waiting entries take other places in the table. Every placement of
 a pass must be a due grant of that bank.
 
-Read-only registers (F6). ``STATUS``, the five counters and
-``FLOW_RDATA_LO`` and ``_HI`` are read only. A write to a read-only counter
-ends without ``apb_pslverr`` and has no effect (Nerja-EGS interface
+Read-only registers (F6). ``STATUS``, the six counters (``IDLE_FILLS`` among
+them) and ``FLOW_RDATA_LO`` and ``_HI`` are read only. A write to a read-only
+counter ends without ``apb_pslverr`` and has no effect (Nerja-EGS interface
 specification, Registers). The other three are mapped, so a write to them ends
-without ``apb_pslverr`` as well, and the register file treats all eight alike.
-At a quiet point each register is read, written with the complement of what
-it holds and checked against the expected answer, and all eight must then read
-as before and as the model gives. In ``ro_writes`` every counter is away from
-0 first: a position break, a flow of depth 1 granted twice under
+without ``apb_pslverr`` as well, and the register file treats all nine alike.
+At a quiet point each register is read, written with the complement of what it
+holds and checked against the expected answer, and all nine must then read as
+before and as the model gives. In ``ro_writes`` every counter is away from 0
+first: a position break, a flow of depth 1 granted twice under
 ``LOOKAHEAD_OFF`` (an underflow), an enqueue that saturates a depth, a flow
-with a period below 1.0 and an enqueue for an invalid id, and ``STATUS`` shows
-a swap done.
+with a period below 1.0, an enqueue for an invalid id and requests answered
+``idle_disabled`` before the enable, and ``STATUS`` shows a swap done.
 
 Age order of dirty entries (F7). Bank 4 holds the only flows of rows 120 to
 125 and of the side rows 130 to 134, and its first 112 placements are those of
@@ -272,6 +305,66 @@
 of flow 0x004 must read back as it was written. We found the order with a
 simulation of bank 4 alone that ran the table pass with random endings.
 
+Cases for IDLE_FILLS
+--------------------
+
+Grants without a flow (E1). At the end of the calendar run 96 of the 256
+slots are left invalid and the others go to containers 90 to 92, whose flows
+are backlogged. With the block disabled all 256 requests are answered
+``idle_disabled``, and enabled, 512 requests under 40% back-pressure give 192
+``idle_disabled`` grants. The count must equal the model's after each part and
+lie within the model's bounds at reads under the requests. A counter of
+``idle`` grants (kind 2) alone would read nothing here.
+
+Back-pressure. Before that, with ``map_grant_ready`` held low, four
+``idle_disabled`` grants wait at the port for 200 cycles. The count must not
+have moved, and it must rise by four once they are transferred.
+
+Access (E4). 0x0024 was unmapped in release 1.0 and is ``IDLE_FILLS`` now. In
+the calendar run it is read, written with all ones and with zero, and read
+again while its count is not zero. Every access must end without
+``apb_pslverr`` and the count must stay. The unmapped-address case moves to
+0x0028.
+
+Resets. In the core_reset run every fourth request of the mid-traffic part is
+for an invalid slot, so the count is read above zero before the reset and
+must hold only the ``idle_disabled`` grants given after it. At the end of the
+run a read set up in the first ``pclk`` cycle after ``rst_n`` rises must end
+with ``apb_pslverr``, because the core stays in reset for at least 48 ``clk``
+cycles (Nerja-EGS integration notes, Reset). Reads are repeated, as software
+does at start-up, and the first to complete without ``apb_pslverr`` must read
+0, although six grants had been counted before the reset. In the apb_reset
+run a read set up in the first ``pclk`` cycle after each of eight further APB
+resets must complete without ``apb_pslverr`` and lie within the model's
+bounds, which include every grant counted before the reset.
+
+The edge of a read (``idle_lag``). This run and ``idle_wrap`` see inside the
+design through a probe module, ``tb/nerja_egs_probe.sv``, which is bound into
+the bench module and drives an interface of the bench. They run from
+``tb/run.sh`` alone: the sign-off bench keeps to the ports, so that it also
+runs on netlists. The read's edge t is the edge that ends ``DECODE`` in the
+register file, where it captures the read data. The block is disabled and
+``map_grant_ready`` is held low, so ``idle_disabled`` grants wait at the port.
+A read without a transfer first gives the distance from the edge at which its
+request reaches the first synchronizer stage to t, four edges in the RTL.
+For each following read the bench sets ``map_grant_ready`` for two chosen
+edges as soon as it sees that stage rise, and checks afterwards that the
+grants were transferred at exactly those edges. With transfers at t - 3 and
+t - 2 the read must count the first and not the second; with transfers at
+t - 2 and t - 1, or t - 1 and t, it must count neither. Every read of the run
+must also equal the model's count at t - 3. The cases are repeated in four
+rounds at other phases of ``pclk``.
+
+Preset and wrap (``idle_wrap``). This run presets the count: at quiet points
+the probe forces the design's counter to a value between two ``clk`` edges
+and releases it, and the model takes the same value. Patterns of alternate
+bits, all ones and 1 are read back. From 0x0000_FFF8, 0x7FFF_FFF8 and
+0xFFFF_FFE0, 48 grants carry out of bit 15, out of bit 31 and across the
+wrap to 0, with a read under the grants. Then counts of 0x0000_FFFF and
+0xFFFF_FFFF get a grant at t - 3 and one at t - 2 of a read, which must read
+0x0001_0000 and 0 with all 32 bits taken at that edge. A core reset must
+clear a count of 0xFFFF_FFFF.
+
 Cases seen to fail
 ------------------
 
@@ -336,6 +429,41 @@
 mutation check: mutants 23, 99, 101 and 110 below are caught by
 ``hot_bank`` and ``credit``.
 
+The ``IDLE_FILLS`` cases (release 1.1) were run against fifteen broken copies
+of the release 1.1 sources, made from the patches in
+``tests/cases/eco1_bench_bad``, whose README gives every run that failed. Each
+case failed on at least one of them:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Patches that it caught
+   * - quiet reads with the other counters, every run
+     - ``idle_every_grant``, ``idle_no_decode``, ``idle_kind2_only`` (where
+       the run has invalid slots or a disabled block)
+   * - reads under the workload and under each ``random`` phase
+     - ``idle_every_grant``, ``idle_kind2_only``, ``idle_no_decode``;
+       ``idle_ready_ungated`` in ``random``
+   * - invalid slots and the disabled block (E1)
+     - ``idle_kind2_only``
+   * - grants held by back-pressure
+     - ``idle_ready_ungated``
+   * - access (E4)
+     - ``idle_no_decode``, ``idle_write_loads``
+   * - core reset in mid-traffic, first read after a core reset
+     - ``idle_core_reset_kept``; ``idle_in_reset_read_ok`` (the bridge ends a
+       read during core reset without ``apb_pslverr``)
+   * - first read after an APB reset
+     - ``idle_apb_reset_clears``
+   * - ``idle_lag``
+     - ``idle_lag_four``, ``idle_lag_two``, ``idle_ready_ungated``,
+       ``idle_kind2_only``
+   * - ``idle_wrap``
+     - ``idle_count_16``, ``idle_saturates``, ``idle_read_bit16``,
+       ``idle_torn_read``, ``idle_reset_low_half``, ``idle_core_reset_kept``,
+       and the two lag patches
+
 Bounds of the bench
 -------------------
 
@@ -378,7 +506,10 @@
 -------
 
 ``tb/run.sh`` builds the bench with Verilator from ``tb/nerja_egs_tb.f`` and
-runs all fifteen runs, twelve of which the sign-off bench also runs. Names
+the probe ``tb/nerja_egs_probe.sv``, and runs all seventeen runs. The sign-off
+bench runs twelve of them, all but ``entries``, ``ro_writes``, ``age_order``,
+``idle_lag`` and ``idle_wrap``; it holds twelve runs at most and may not reach
+inside the design. Names
 given as arguments (``tb/run.sh calendar rotation``) pick runs from the list.
 ``BENCH_BUILD`` names the build folder, and ``BENCH_PATCH`` applies a patch to
 copies of the sources in that folder. Each run ends with ``BENCH PASS`` or
@@ -421,8 +552,16 @@
    * - all fifteen
      - 16.7
 
-The sign-off bench measured 14.1 s of simulation for its twelve runs. The
-table phase takes about 5 s of ``hot_bank`` and the age-order case about 1 s.
+Release 1.1 took 0.6 s for ``workload``, 0.3 for ``latency``, 5.0 for
+``hot_bank``, 0.9 for ``one_row``, 0.5 for ``credit``, 1.6 for ``rotation``,
+1.0 for ``core_reset``, 0.6 for ``apb_reset``, 1.0 for ``races``, 1.7 for
+``calendar``, 0.9 for ``entries``, 0.6 and 0.6 for ``random``, 0.2 for
+``ro_writes``, 0.9 for ``age_order``, and 0.06 and 0.04 for ``idle_lag`` and
+``idle_wrap``: 16.8 s for all seventeen.
+
+The sign-off bench measured 14.1 s of simulation for its twelve runs, and
+11.2 s in a sign-off run of release 1.1. The table phase takes about
+5 s of ``hot_bank`` and the age-order case about 1 s.
 
 Mutation check
 --------------
@@ -481,3 +620,12 @@
   placement left without an entry needs the same full table as mutant 17.
 
 With these three the draw exceeds its bar of 26 by one.
+
+Release 1.1 draws the same mutants, at the lines that the ECO moved in
+``egs_csr.sv`` and ``egs_grant_buf.sv``. Before the age-order case it caught
+26 of 30 over all modules (bar 26) and 20 of 20 in control logic (bar 14),
+one of them proved equivalent and replaced, with the four survivors of
+release 1.0 at that time. No mutant of the draw falls in the ``IDLE_FILLS``
+logic; the patches of ``tests/cases/eco1_bench_bad`` stand in for that.
+Coverage of the twelve sign-off runs was 99.8% of lines and 98.7% of
+branches, with every line and branch of the ``IDLE_FILLS`` logic reached.
diff -ruN a/tb/nerja_egs_probe.sv b/tb/nerja_egs_probe.sv
--- a/tb/nerja_egs_probe.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/nerja_egs_probe.sv	2026-12-21 21:01:49.461986297 +0000
@@ -0,0 +1,26 @@
+`timescale 1ns / 1ps
+
+// Internal view of the design for the runs idle_lag and idle_wrap (the testbench's README, Runs). It is
+// bound into the bench module and reaches inside the design, so it works on the RTL alone, and only
+// tb/run.sh builds it in.
+module nerja_egs_probe;
+
+  initial nerja_egs_tb.probe.present = 1'b1;
+
+  always_comb begin
+    nerja_egs_tb.probe.request_first = nerja_egs_tb.dut.u_apb_bridge.u_req_sync.first_stage;
+    nerja_egs_tb.probe.decode = (nerja_egs_tb.dut.u_csr.state == nerja_egs_tb.dut.u_csr.DECODE);
+    nerja_egs_tb.probe.idle_fills = nerja_egs_tb.dut.u_csr.idle_fills;
+  end
+
+  // A preset forces the counter between two clk edges and releases it at once, so the register keeps the
+  // value and counts on from it.
+  always @(posedge nerja_egs_tb.probe.preset) begin
+    force nerja_egs_tb.dut.u_csr.idle_fills = nerja_egs_tb.probe.preset_value;
+    #0.01;
+    release nerja_egs_tb.dut.u_csr.idle_fills;
+  end
+
+endmodule
+
+bind nerja_egs_tb nerja_egs_probe u_probe ();
diff -ruN a/tb/nerja_egs_tb.sv b/tb/nerja_egs_tb.sv
--- a/tb/nerja_egs_tb.sv	2026-12-21 21:01:49.455647417 +0000
+++ b/tb/nerja_egs_tb.sv	2026-12-21 21:01:49.457260688 +0000
@@ -22,6 +22,20 @@
   logic apb_pslverr;
 endinterface
 
+// INTERNAL VIEW
+// The runs idle_lag and idle_wrap time reads against the register file and preset IDLE_FILLS, which the
+// ports cannot do. The probe module of nerja_egs_probe.sv, which tb/run.sh builds in, drives this interface
+// from inside the design. The sign-off bench keeps to the ports, so its build leaves the interface undriven,
+// and those two runs then stop with BENCH FAIL at once.
+interface nerja_egs_probe_ports;
+  logic present = 1'b0;            // set by the probe
+  logic request_first;             // first stage of the core's synchronizer of the bridge's request
+  logic decode;                    // the register file is in DECODE, so it captures the read data at the next edge
+  logic [31:0] idle_fills;         // the counter behind IDLE_FILLS
+  logic preset = 1'b0;             // set by the bench: the probe deposits preset_value into the counter
+  logic [31:0] preset_value = '0;
+endinterface
+
 import egs_model_pkg::*;
 
 // LIMITS
@@ -33,6 +47,7 @@
 localparam int HOT_APB_BOUND = 24;         // pclk cycles for a flow access to a bank that is kept busy
 localparam int HOT_ENQUEUE_BOUND = 96;     // clk cycles of enq_ready low while a word waits
 localparam int ERROR_LIMIT = 25;
+localparam int IDLE_LAG = 3;               // a read at clk edge t counts the grants transferred up to edge t - 3
 localparam longint WATCHDOG_NS = 64'd400_000;
 
 typedef struct {
@@ -68,6 +83,7 @@
 class nerja_bench;
 
   virtual nerja_egs_ports ports;
+  virtual nerja_egs_probe_ports probe;
   real period_ns = 1.1765;
   egs_model model;
   string test_name = "";
@@ -99,6 +115,21 @@
   bit strict_latency = 1'b1;
   placement_t placement_log [$];
   longint grant_count = 0;
+  bit ready_hold = 1'b0;           // map_grant_ready low except at the edges in ready_edges
+  longint ready_edges [$];
+
+  // IDLE_FILLS
+  // The model's count after each edge at which it changed, so that a read is checked against the grants
+  // transferred before its edge.
+  longint idle_edges [$];
+  bit [31:0] idle_counts [$];
+  longint idle_transfers [$];      // edges of the grants without a flow, for the lag runs
+  bit request_first_seen = 1'b0;
+  longint request_first_edge = -1;
+  longint decode_edge = -1;
+  bit lag_armed = 1'b0;
+  int lag_delay = 0;
+  int lag_offsets [$];
 
   // Enqueues
   enqueue_t enqueue_plan [$];
@@ -212,9 +243,28 @@
     ports.map_req_valid = request_offered;
     ports.map_req_data = request_offered ? {next_position, request_current.slot} : 24'd0;
 
+    // Internal view: the edge at which the request reached the first synchronizer stage. A read armed for the
+    // lag cases gets its grant transfers placed from it, lag_delay edges being the distance from that edge to
+    // the read's edge.
+    if (probe.present === 1'b1) begin
+      if (probe.request_first === 1'b1 && !request_first_seen) request_first_edge = cycle;
+      request_first_seen = (probe.request_first === 1'b1);
+      if (lag_armed && request_first_edge == cycle) begin
+        lag_armed = 1'b0;
+        foreach (lag_offsets[i]) begin
+          if (cycle + lag_delay + lag_offsets[i] < upcoming)
+            fail($sformatf("a transfer at read edge %0d cannot be placed from edge %0d", lag_offsets[i], cycle));
+          ready_edges.push_back(cycle + lag_delay + lag_offsets[i]);
+        end
+      end
+    end
+
     // Grant back-pressure
     if (!out_of_reset) begin
       ports.map_grant_ready = 1'b0;
+    end else if (ready_hold) begin
+      while (ready_edges.size() > 0 && ready_edges[0] < upcoming) void'(ready_edges.pop_front());
+      ports.map_grant_ready = (ready_edges.size() > 0 && ready_edges[0] == upcoming);
     end else if (backpressure_percent == 0) begin
       ports.map_grant_ready = 1'b1;
     end else begin
@@ -273,6 +323,7 @@
         grant_pending = 1'b0;
         grant_stalled = 1'b0;
         model.core_reset();
+        idle_note(upcoming);
         flow_registers_known = 1'b0;
         expect_enqueue_blocked = 1'b1;
         reset_window = 1'b0;
@@ -289,6 +340,9 @@
 
     if (expect_enqueue_blocked && ports.enq_ready === 1'b1) fail("enq_ready high while the block is disabled");
 
+    // Internal view: the register file captures the read data at the edge that ends DECODE
+    if (probe.present === 1'b1 && probe.decode === 1'b1) decode_edge = upcoming;
+
     // Withheld candidates possible at this edge
     hot = hot_banks;
     if (upcoming - last_enqueue_edge <= 64) hot |= enqueue_hot_banks(upcoming);
@@ -387,6 +441,8 @@
     end
 
     matched = model.place(request.position, request.slot, request.taken, allowed, seen, expected);
+    if (seen.kind[1]) idle_transfers.push_back(cycle + 1);
+    idle_note(cycle + 1);
     if (!matched) begin
       fail($sformatf("placement at edge %0d (pos %0d slot %0d, now %0d): design gave %s, model %s", request.taken,
                      request.position, request.slot, model.last_now, grant_text(seen), grant_text(expected)));
@@ -618,6 +674,75 @@
     reg_check(ADDR_DEPTH_OVERFLOWS);
     reg_check(ADDR_INVALID_PERIODS);
     reg_check(ADDR_INVALID_ENQUEUES);
+    reg_check(ADDR_IDLE_FILLS);
+  endtask
+
+  // IDLE_FILLS
+  // Quiet reads are exact through reg_check. A read under traffic performed at edge t returns the grants
+  // without a flow transferred up to edge t - 3 (Nerja-EGS interface specification, Registers). From the
+  // ports t lies between the edge at which the access is set up and the edge at which it completes, so
+  // the value must lie between the model's counts at the ends of that span.
+  function void idle_note(longint at_edge);
+    if (idle_counts.size() > 0 && idle_counts[idle_counts.size() - 1] == model.idle_fills) return;
+    idle_edges.push_back(at_edge);
+    idle_counts.push_back(model.idle_fills);
+  endfunction
+
+  function bit [31:0] idle_count_at(longint at_edge);
+    for (int i = idle_edges.size() - 1; i >= 0; i--)
+      if (idle_edges[i] <= at_edge) return idle_counts[i];
+    return 32'd0;
+  endfunction
+
+  function void idle_history_start();
+    idle_edges.delete();
+    idle_counts.delete();
+    idle_transfers.delete();
+    idle_note(-1);
+  endfunction
+
+  task idle_check_during(string where);
+    longint first;
+    bit [31:0] data;
+    bit error;
+    bit [31:0] low;
+    bit [31:0] high;
+    first = cycle;
+    reg_read(ADDR_IDLE_FILLS, data, error);
+    low = idle_count_at(first + 1 - longint'(IDLE_LAG));
+    high = idle_count_at(cycle - longint'(IDLE_LAG));
+    if (error) fail($sformatf("IDLE_FILLS read %s ended with pslverr", where));
+    else if (data - low > high - low)
+      fail($sformatf("IDLE_FILLS read %s gave %0d, the model counted %0d to %0d over the access", where, data, low,
+                     high));
+  endtask
+
+  // Internal view: the read's edge t is known, and the value must be the model's count at t - 3 exactly.
+  task idle_check_at_edge(string where, output longint read_edge, output bit [31:0] data);
+    bit error;
+    bit [31:0] expected;
+    decode_edge = -1;
+    reg_read(ADDR_IDLE_FILLS, data, error);
+    read_edge = decode_edge;
+    expected = idle_count_at(read_edge - longint'(IDLE_LAG));
+    if (read_edge < 0) fail($sformatf("IDLE_FILLS read %s: the register file was not seen in DECODE", where));
+    else if (error) fail($sformatf("IDLE_FILLS read %s ended with pslverr", where));
+    else if (data !== expected)
+      fail($sformatf("IDLE_FILLS read %s at edge %0d gave %0d (%h), the model counted %0d (%h) up to edge %0d", where,
+                     read_edge, data, data, expected, expected, read_edge - longint'(IDLE_LAG)));
+  endtask
+
+  // Internal view: the counter is loaded between two clk edges, at a quiet point, and the model with it.
+  task idle_preset(bit [31:0] value);
+    @(negedge ports.clk);
+    probe.preset_value = value;
+    probe.preset = 1'b1;
+    #(period_ns / 8.0);
+    probe.preset = 1'b0;
+    model.idle_fills = value;
+    idle_note(cycle);
+    wait_cycles(2);
+    if (probe.idle_fills !== value) fail($sformatf("IDLE_FILLS counter holds %h after a preset to %h", probe.idle_fills, value));
   endtask
 
   task group_check(int group);
@@ -630,6 +755,7 @@
     bit [31:0] data;
     bit error;
     model = new();
+    idle_history_start();
     foreach (flow_known[f]) flow_known[f] = 1'b0;
     ports.rst_n = 1'b0;
     ports.presetn = 1'b0;
@@ -774,15 +900,25 @@
     end
     for (int slot = 0; slot < 64; slot++) map_slot(slot, pattern[slot % 8]);
     config_check();
+
+    // Requests before the enable get idle_disabled grants, so IDLE_FILLS holds a count that the placements
+    // below, all due or excess, must leave as it is.
+    request_cycle(0, 64, 40);
+    wait_grants();
+    reg_check(ADDR_IDLE_FILLS);
     enable_block();
 
-    // Placements with enqueues alongside
+    // Placements with enqueues alongside, and IDLE_FILLS read under them
     stream_flows = flows;
     stream_interval = 3;
     first_request_edge = -1;
     request_count = 0;
     require_request_rate = 1'b1;
     request_cycle(0, 64, 1200);
+    for (int i = 0; i < 4; i++) begin
+      wait_cycles(400);
+      idle_check_during("during the workload");
+    end
     wait_requests_taken();
     require_request_rate = 1'b0;
     span = last_request_edge - first_request_edge;
@@ -1510,6 +1646,7 @@
     setup_group(51, 0, 1, 1'b0);
     fill_rows(50, 0.8, 300, 400);
     map_slot(1, 50);
+    map_slot(2, 50, 1'b0);
     for (int offset = 0; offset < 2; offset++)
       for (int bank = 0; bank < NUM_BANKS; bank++) flows.push_back(flow_at(200 + offset, bank));
     late_flow = flow_at(200, 3);
@@ -1517,10 +1654,15 @@
     enable_block();
 
     // Core reset in mid-traffic
+    // Every fourth request is for slot 2, whose entry is invalid, so IDLE_FILLS counts before the reset. The
+    // reset must clear it: after the reset it counts only the idle_disabled grants given since.
     stream_flows = flows;
     stream_interval = 3;
-    request_cycle(1, 1, 400);
-    wait_cycles(300);
+    for (int i = 0; i < 400; i++) request((i % 4 == 3) ? 2 : 1);
+    wait_cycles(200);
+    idle_check_during("before the core reset");
+    if (model.idle_fills == 32'd0) fail("no idle_disabled grant was counted before the core reset");
+    wait_cycles(100);
     stream_interval = 0;
     wait_enqueues();
     core_reset_pulse(3);
@@ -1597,6 +1739,42 @@
     reg_write(ADDR_GROUP_CFG + 16'(4 * 51), 32'h0_0A0B);
     group_check(51);
     reg_check(ADDR_CTRL);
+
+    // IDLE_FILLS read in the first pclk cycle after core reset
+    // The core stays in reset for at least 48 clk cycles after rst_n rises (Nerja-EGS integration notes,
+    // Reset), so the read meets it in reset and must end with apb_pslverr (Nerja-EGS interface
+    // specification, Registers). Reads repeated until one completes without apb_pslverr, as software does
+    // at start-up, must then read 0, although idle_disabled grants had been counted before the reset.
+    request_cycle(1, 1, 6);
+    wait_grants();
+    reg_check(ADDR_IDLE_FILLS);
+    if (model.idle_fills == 32'd0) fail("no idle_disabled grant was counted before the core reset");
+    fork
+      core_reset_pulse(2);
+      begin
+        wait (ports.rst_n === 1'b0);
+        wait (ports.rst_n === 1'b1);
+        @(negedge ports.pclk);
+        apb_access(1'b0, ADDR_IDLE_FILLS, 32'd0, rdata, access_error, aborted, 1'b1);
+      end
+    join
+    if (aborted || access_error !== 1'b1)
+      fail($sformatf("IDLE_FILLS read in the first pclk cycle after core reset: aborted %b, pslverr %b, expected pslverr 1",
+                     aborted, access_error));
+    begin
+      int polls;
+      polls = 0;
+      do begin
+        reg_read(ADDR_IDLE_FILLS, data, error);
+        polls++;
+      end while (error && polls < 40);
+      if (error) fail("IDLE_FILLS reads still end with pslverr 40 reads after core reset");
+      else if (data != 32'd0) fail($sformatf("first IDLE_FILLS read completed after core reset gave %0d, not 0", data));
+      note($sformatf("after core reset, %0d IDLE_FILLS reads until one completed without pslverr", polls));
+    end
+    wait_reset_done();
+    wait_cycles(20);
+    reg_check(ADDR_IDLE_FILLS);
   endtask
 
   // APB reset at a chosen pclk cycle of a write
@@ -1708,15 +1886,17 @@
     fill_rows(70, 0.8, 400, 500);
     clear_rows(220, 1);
     map_slot(1, 70);
+    map_slot(2, 70, 1'b0);
     for (int offset = 0; offset < 2; offset++)
       for (int bank = 0; bank < NUM_BANKS; bank++) flows.push_back(flow_at(210 + offset, bank));
     config_check();
     enable_block();
 
     // APB resets under traffic
+    // Every fourth request is for slot 2, whose entry is invalid, so IDLE_FILLS counts through the resets.
     stream_flows = flows;
     stream_interval = 4;
-    request_cycle(1, 1, 7000);
+    for (int i = 0; i < 7000; i++) request((i % 4 == 3) ? 2 : 1);
     wait_cycles(100);
     request_gap_max = 0;
     for (int offset = 0; offset < 8; offset++) begin
@@ -1726,6 +1906,29 @@
       model.group_word[71][16:0] = 17'(32'h0_0200 + offset);
       reg_check(ADDR_GROUP_CFG + 16'(4 * 71));
 
+      // A read of IDLE_FILLS in the first pclk cycle after an APB reset alone completes as usual, with every
+      // grant counted before the reset
+      repeat (offset % 3 + 1) @(negedge ports.pclk);
+      ports.presetn = 1'b0;
+      repeat (2) @(negedge ports.pclk);
+      ports.presetn = 1'b1;
+      begin
+        longint first;
+        bit [31:0] low;
+        bit [31:0] high;
+        first = cycle;
+        apb_access(1'b0, ADDR_IDLE_FILLS, 32'd0, rdata, error, aborted, 1'b1);
+        low = idle_count_at(first + 1 - longint'(IDLE_LAG));
+        high = idle_count_at(cycle - longint'(IDLE_LAG));
+        if (error || aborted)
+          fail($sformatf("IDLE_FILLS read in the first pclk cycle after APB reset: aborted %b, pslverr %b", aborted, error));
+        else if (rdata - low > high - low)
+          fail($sformatf("IDLE_FILLS read in the first pclk cycle after APB reset gave %0d, the model counted %0d to %0d",
+                         rdata, low, high));
+        if (low == 32'd0) fail("no idle_disabled grant was counted before the APB reset");
+      end
+      flow_registers_known = 1'b0;
+
       target = flow_at(220, offset);
       previous = model.flow_word[target];
       first_word = {3'd5, 1'b0, 1'b0, 1'b0, 14'(offset + 1), 20'(offset * 300 + 256), 24'(offset * 77)};
@@ -2216,12 +2419,23 @@
     reg_check(ADDR_FLOW_RDATA_LO);
     reg_check(ADDR_FLOW_RDATA_HI);
     reg_check(16'h000C);
+    reg_check(16'h0028);
     reg_check(16'h0030);
     reg_check(16'h0800);
     reg_check(16'h1800);
-    reg_write(16'h0024, 32'hFFFF_FFFF);
+    reg_write(16'h0028, 32'hFFFF_FFFF);
     reg_write(16'h0FFC, 32'hFFFF_FFFF);
 
+    // IDLE_FILLS access (E4)
+    // 0x0024 is read only: a read and a write end without apb_pslverr, and writes of all ones and of zero
+    // leave the count, which the disable above made nonzero, as it was.
+    if (model.idle_fills == 32'd0) fail("no idle_disabled grant was counted before the IDLE_FILLS writes");
+    reg_check(ADDR_IDLE_FILLS);
+    reg_write(ADDR_IDLE_FILLS, 32'hFFFF_FFFF);
+    reg_check(ADDR_IDLE_FILLS);
+    reg_write(ADDR_IDLE_FILLS, 32'd0);
+    reg_check(ADDR_IDLE_FILLS);
+
     // Writes and swap while disabled again
     map_slot(7, 92, 1'b1, 1'b0);
     reg_check(ADDR_CAL1 + 16'(4 * 7));
@@ -2229,6 +2443,53 @@
     reg_check(ADDR_CAL0 + 16'(4 * 9));
     reg_write(ADDR_SWAP, 32'd1);
     reg_check(ADDR_STATUS);
+
+    // Grants held by back-pressure
+    // With map_grant_ready low, four idle_disabled grants wait at the port for 200 cycles and are not counted.
+    // Each counts once when it is transferred.
+    ready_hold = 1'b1;
+    ready_edges.delete();
+    request_cycle(0, 1, 4);
+    wait_requests_taken();
+    wait_cycles(200);
+    if (ports.map_grant_valid !== 1'b1) fail("no grant is waiting at the port under back-pressure");
+    reg_check(ADDR_IDLE_FILLS);
+    ready_hold = 1'b0;
+    wait_grants();
+    wait_cycles(8);
+    reg_check(ADDR_IDLE_FILLS);
+
+    // Invalid slots with backlogged flows, and the block disabled (E1)
+    // 96 of the 256 slots are left invalid and the rest go to containers 90 to 92, whose flows are
+    // backlogged. Disabled, the block gives an idle_disabled grant for every slot; enabled, for the invalid
+    // slots, under 40% back-pressure. A counter of idle grants (kind 2) alone would stay put.
+    for (int slot = 0; slot < NUM_SLOTS; slot++) map_slot(slot, 90 + slot % 3, slot % 8 >= 3);
+    placement_log.delete();
+    request_cycle(0, NUM_SLOTS, NUM_SLOTS);
+    wait_cycles(200);
+    idle_check_during("with the block disabled");
+    wait_quiet();
+    if (count_kind(KIND_IDLE_DISABLED) != NUM_SLOTS)
+      fail($sformatf("%0d of %0d grants of the disabled block were idle_disabled", count_kind(KIND_IDLE_DISABLED), NUM_SLOTS));
+    reg_check(ADDR_IDLE_FILLS);
+    config_check();
+    enable_block();
+    placement_log.delete();
+    backpressure_percent = 40;
+    request_cycle(0, NUM_SLOTS, 2 * NUM_SLOTS);
+    for (int i = 0; i < 3; i++) begin
+      wait_cycles(300);
+      idle_check_during("with 96 slots invalid");
+    end
+    wait_quiet();
+    backpressure_percent = 0;
+    disable_block();
+    note($sformatf("96 invalid slots of 256: %0d idle_disabled, %0d idle, %0d due and excess grants; IDLE_FILLS %0d",
+                   count_kind(KIND_IDLE_DISABLED), count_kind(KIND_IDLE), count_kind(KIND_DUE) + count_kind(KIND_EXCESS),
+                   model.idle_fills));
+    if (count_kind(KIND_IDLE_DISABLED) != 192) fail($sformatf("%0d idle_disabled grants for 192 invalid slots",
+                                                              count_kind(KIND_IDLE_DISABLED)));
+    reg_check(ADDR_IDLE_FILLS);
     rows_check(rotated_base, 1);
     rows_check(104, 1);
     rows_check(108, 1);
@@ -2608,6 +2869,8 @@
         request(slot % 64, (random_range(0, 99) < 60) ? 1 : random_range(2, 7));
         slot++;
       end
+      wait_cycles(40);
+      idle_check_during($sformatf("in phase %0d", phase));
       wait_quiet();
       backpressure_percent = 0;
 
@@ -2650,6 +2913,157 @@
                    count_kind(KIND_DUE), count_kind(KIND_EXCESS), count_kind(KIND_IDLE), count_kind(KIND_IDLE_DISABLED)));
   endtask
 
+  // IDLE_FILLS AT THE EDGE OF AN INCREMENT
+  // These runs use the internal view (INTERNAL VIEW above). The block is disabled, so every grant is
+  // idle_disabled, and map_grant_ready is held low so that grants wait at the port until the bench
+  // transfers them at chosen edges.
+  function bit probe_missing();
+    if (probe.present === 1'b1) return 1'b0;
+    fail("this run needs the internal view of nerja_egs_probe.sv, which tb/run.sh builds in");
+    return 1'b1;
+  endfunction
+
+  task idle_hold_grants(int count);
+    ready_hold = 1'b1;
+    ready_edges.delete();
+    request_cycle(0, 1, count);
+    wait_requests_taken();
+    wait_cycles(20);
+    if (ports.map_grant_valid !== 1'b1) fail("no grant waits at the port for the lag cases");
+  endtask
+
+  // A read with no transfer gives the distance from the edge at which the request reaches the first
+  // synchronizer stage to the read's edge t, the edge that ends DECODE. In the RTL it is 4: the second
+  // stage, the request edge, DECODE, and the capture.
+  task idle_lag_calibrate();
+    longint read_edge;
+    bit [31:0] data;
+    request_first_edge = -1;
+    idle_check_at_edge("with no transfer", read_edge, data);
+    if (request_first_edge < 0 || read_edge < 0) begin
+      fail("the read's request or its DECODE state was not seen");
+      lag_delay = 0;
+    end else begin
+      lag_delay = int'(read_edge - request_first_edge);
+    end
+  endtask
+
+  // A read whose edge t has grant transfers at t + first and t + second. The value must be the count before
+  // plus the transfers at or before t - 3.
+  task idle_lag_case(int first, int second);
+    longint read_edge;
+    bit [31:0] count_before;
+    bit [31:0] data;
+    int counted;
+    string where;
+    where = $sformatf("with transfers at t%0d and t%0d", first, second);
+    count_before = model.idle_fills;
+    counted = int'(first <= -IDLE_LAG) + int'(second <= -IDLE_LAG);
+    lag_offsets.delete();
+    lag_offsets.push_back(first);
+    lag_offsets.push_back(second);
+    idle_transfers.delete();
+    request_first_edge = -1;
+    lag_armed = 1'b1;
+    idle_check_at_edge(where, read_edge, data);
+    if (lag_armed) fail($sformatf("read %s: the request was not seen", where));
+    lag_armed = 1'b0;
+    if (idle_transfers.size() != 2 || idle_transfers[0] != read_edge + first || idle_transfers[1] != read_edge + second)
+      fail($sformatf("read %s at edge %0d: %0d grants transferred, the first at edge %0d", where, read_edge,
+                     idle_transfers.size(), (idle_transfers.size() > 0) ? idle_transfers[0] : -1));
+    else if (data != count_before + 32'(counted))
+      fail($sformatf("read %s gave %0d, expected %0d (%0d before, %0d at or before t-%0d)", where, data,
+                     count_before + 32'(counted), count_before, counted, IDLE_LAG));
+    wait_cycles(8);
+  endtask
+
+  // Observed in the RTL: the request reaches the first stage at edge f, DECODE lasts from edge f + 3 to edge
+  // f + 4 = t, and the bench sets map_grant_ready for the edges t - 3 = f + 1 and t - 2 = f + 2 when it sees
+  // the first stage high after edge f. The grant at t - 3 has its event registered at t - 3 and t - 2 and is
+  // counted at t - 1, before the capture at t; the one at t - 2 is counted at t, too late for it.
+  task test_idle_lag();
+    start_block();
+    if (probe_missing()) return;
+    request_cycle(0, 1, 5);
+    wait_grants();
+    wait_cycles(8);
+    reg_check(ADDR_IDLE_FILLS);
+    for (int round = 0; round < 4; round++) begin
+      idle_hold_grants(6);
+      idle_lag_calibrate();
+      note($sformatf("round %0d: the read's edge is %0d edges after its request reaches the first synchronizer stage",
+                     round, lag_delay));
+      idle_lag_case(-3, -2);
+      idle_lag_case(-2, -1);
+      idle_lag_case(-1, 0);
+      ready_hold = 1'b0;
+      wait_grants();
+      wait_cycles(8 + 7 * round);
+      reg_check(ADDR_IDLE_FILLS);
+    end
+    counters_check();
+  endtask
+
+  // IDLE_FILLS PRESET AND WRAP
+  // This run presets the count through the internal view: it deposits a value into the design's counter
+  // and the same value into the model, at quiet points. It reads back patterns of every bit, counts across
+  // the carries from bits 15, 31 and from 2^32 - 1 to 0, also at the edge of a read, and clears a count of
+  // 2^32 - 1 by core reset.
+  task test_idle_wrap();
+    bit [31:0] patterns [4];
+    bit [31:0] starts [3];
+    start_block();
+    if (probe_missing()) return;
+    request_cycle(0, 1, 3);
+    wait_grants();
+    wait_cycles(8);
+    reg_check(ADDR_IDLE_FILLS);
+
+    // Every bit read back at 0 and at 1
+    patterns = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0001};
+    foreach (patterns[i]) begin
+      idle_preset(patterns[i]);
+      reg_check(ADDR_IDLE_FILLS);
+    end
+
+    // Carries, with reads under the grants
+    starts = '{32'h0000_FFF8, 32'h7FFF_FFF8, 32'hFFFF_FFE0};
+    foreach (starts[i]) begin
+      idle_preset(starts[i]);
+      request_cycle(0, 1, 48);
+      wait_cycles(30);
+      idle_check_during($sformatf("counting on from %h", starts[i]));
+      wait_grants();
+      wait_cycles(8);
+      reg_check(ADDR_IDLE_FILLS);
+    end
+
+    // Carries at the edge of a read: the grant at t - 3 takes the count to 0x0001_0000 and from 2^32 - 1 to
+    // 0, and all 32 bits must show it at the read's edge
+    idle_hold_grants(6);
+    idle_lag_calibrate();
+    idle_preset(32'h0000_FFFF);
+    idle_lag_case(-3, -2);
+    idle_preset(32'hFFFF_FFFF);
+    idle_lag_case(-3, -2);
+    ready_hold = 1'b0;
+    wait_grants();
+    wait_cycles(8);
+    reg_check(ADDR_IDLE_FILLS);
+
+    // Core reset clears all 32 bits
+    idle_preset(32'hFFFF_FFFF);
+    core_reset_pulse(2);
+    wait_reset_done();
+    wait_cycles(120);
+    strict_latency = 1'b1;
+    reg_check(ADDR_IDLE_FILLS);
+    request_cycle(0, 1, 2);
+    wait_grants();
+    wait_cycles(8);
+    counters_check();
+  endtask
+
   // READ-ONLY REGISTERS
   // A write to a read-only register ends without apb_pslverr and changes nothing. Each is written with the
   // complement of its content at a quiet point, and every one of them must then read as before.
@@ -2662,7 +3076,7 @@
     bit aborted;
     bit model_error;
     addresses = '{ADDR_STATUS, ADDR_POS_BREAKS, ADDR_DEPTH_UNDERFLOWS, ADDR_DEPTH_OVERFLOWS, ADDR_INVALID_PERIODS,
-                  ADDR_INVALID_ENQUEUES, ADDR_FLOW_RDATA_LO, ADDR_FLOW_RDATA_HI};
+                  ADDR_INVALID_ENQUEUES, ADDR_IDLE_FILLS, ADDR_FLOW_RDATA_LO, ADDR_FLOW_RDATA_HI};
     foreach (addresses[i]) begin
       reg_check(addresses[i]);
       reg_read(addresses[i], data, error);
@@ -2719,10 +3133,11 @@
     enqueue(full_flow, 8);
     wait_quiet();
     if (model.pos_breaks == 16'd0 || model.depth_underflows == 16'd0 || model.depth_overflows == 16'd0 ||
-        model.invalid_periods == 16'd0 || model.invalid_enqueues == 16'd0 || !model.swap_done)
-      fail($sformatf("a read-only register was left at 0: %h %h %h %h %h, swap done %b", model.pos_breaks,
+        model.invalid_periods == 16'd0 || model.invalid_enqueues == 16'd0 || model.idle_fills == 32'd0 ||
+        !model.swap_done)
+      fail($sformatf("a read-only register was left at 0: %h %h %h %h %h %h, swap done %b", model.pos_breaks,
                      model.depth_underflows, model.depth_overflows, model.invalid_periods, model.invalid_enqueues,
-                     model.swap_done));
+                     model.idle_fills, model.swap_done));
     flow_check(full_flow);
     disable_block();
 
@@ -2756,6 +3171,8 @@
       "random": test_random();
       "ro_writes": test_ro_writes();
       "age_order": test_age_order();
+      "idle_lag": test_idle_lag();
+      "idle_wrap": test_idle_wrap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -2782,6 +3199,7 @@
 
   // DESIGN
   nerja_egs_ports ports (.clk(clk), .pclk(pclk));
+  nerja_egs_probe_ports probe ();
   logic [15:0] scan_out;
 
   // INPUT DRIVERS
@@ -2869,6 +3287,7 @@
     ports.apb_pwdata = 32'd0;
     bench = new();
     bench.ports = ports;
+    bench.probe = probe;
     void'($value$plusargs("period_ns=%f", bench.period_ns));
     bench.run();
   end
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-21 21:01:49.458842540 +0000
+++ b/tb/run.sh	2026-12-21 21:01:49.460450622 +0000
@@ -24,7 +24,9 @@
 fi
 
 # BUILD
-if ! verilator --binary --timing -j 4 -Wno-fatal --top-module nerja_egs_tb -f "$list" \
+# The probe gives the runs idle_lag and idle_wrap their view inside the design. It is bound into the bench
+# module and is not part of the sign-off bench.
+if ! verilator --binary --timing -j 4 -Wno-fatal --top-module nerja_egs_tb -f "$list" tb/nerja_egs_probe.sv \
     -Mdir "$build/obj" -o nerja_egs_tb > "$build/build.log" 2>&1; then
   echo "testbench build failed, see $build/build.log"
   exit 1
@@ -48,6 +50,8 @@
   "+test=random +seed=2"
   "+test=ro_writes"
   "+test=age_order"
+  "+test=idle_lag"
+  "+test=idle_wrap"
 )
 passed=0
 failed=0
