// Bank SRAM cut open for the miter: read data comes from the miter's input.
module egs_sram_256x64 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // Both banks of the miter read the same free word. Their port pins are
    // compared, so as long as they agree the two SRAMs would hold the same words.
    assign rdata = bank_miter.sram_rdata;

endmodule
