// Group-state register file cut open for the harness: read data comes from the harness's input.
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

    // The claims are about the write port only, so any word may come back.
    assign rdata = group_state_props.regfile_rdata;

endmodule
