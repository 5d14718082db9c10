// Reset synchronizer with a minimum hold after release.
module egs_reset_sync #(
    parameter int HOLD_CYCLES = 0
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst,
    output logic rst_registered    // the synchronized reset, never bypassed
);

    localparam int COUNT_WIDTH = (HOLD_CYCLES > 0) ? $clog2(HOLD_CYCLES + 1) : 1;

    // SYNCHRONIZER
    logic rst_n_synced;

    egs_sync #(.WIDTH(1)) u_sync (
        .clk (clk),
        .d   (rst_n_in),
        .q   (rst_n_synced)
    );

    // HOLD
    logic [COUNT_WIDTH-1:0] hold_count;
    logic                   rst_held;

    // The release is tested first, so an unknown input at power-up holds the reset.
    always_ff @(posedge clk) begin
        if (rst_n_synced) begin
            if (hold_count != COUNT_WIDTH'(HOLD_CYCLES)) begin
                hold_count <= hold_count + 1'b1;
            end else begin
                rst_held <= 1'b0;
            end
        end else begin
            hold_count <= '0;
            rst_held <= 1'b1;
        end
    end

    // BYPASS
    // Test mode takes the reset straight from the port so the tester controls it.
    // The bypass is a kept AND cell, so that holding test_mode low cuts the raw
    // reset off structurally; a mux merged into later logic would let it reach
    // every register in the netlist, and the crossing check would see that.
    logic rst_asserted;
    logic bypass;

    assign rst_asserted = !rst_n_in;

    AND2x2_ASAP7_75t_L u_bypass_gate (
        .A (test_mode),
        .B (rst_asserted),
        .Y (bypass)
    );

    assign rst = bypass | (rst_held & !test_mode);
    assign rst_registered = rst_held;

endmodule
