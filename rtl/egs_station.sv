// One gated register stage on a candidate or verdict bus.
module egs_station #(
    parameter int WIDTH = 44
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

    logic data_clock;

    egs_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (in_valid),
        .scan_en (scan_en),
        .gclk    (data_clock)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge data_clock) begin
        out_data <= in_data;
    end

endmodule
