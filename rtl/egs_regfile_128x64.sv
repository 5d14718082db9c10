// Two-port 128 x 64 register file on the fakeregfile_128x64 macro.
module egs_regfile_128x64 (
    input  logic        clk,
    input  logic        rd,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata,
    input  logic        wr,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask
);

    // Both ports run on the core clock.
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (rd),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wr),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule
