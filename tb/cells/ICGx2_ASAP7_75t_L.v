// Simulation model of the ASAP7 integrated clock gating cell.
module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latch;

    // Open while CLK is low, so the enable is frozen for the high phase.
    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
