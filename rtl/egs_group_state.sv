// Group-state register file shared by the scheduler and register access.
module egs_group_state (
    input  logic        clk,
    input  logic        rst,

    input  logic        sched_rd,
    input  logic [6:0]  sched_raddr,
    output logic [63:0] sched_rdata,
    input  logic        sched_wr,
    input  logic [6:0]  sched_waddr,
    input  logic [63:0] sched_wdata,
    input  logic [63:0] sched_wmask,

    input  logic        acc_req,
    input  logic        acc_write,
    input  logic [6:0]  acc_addr,
    input  logic        acc_state,           // GROUP_STATE rather than GROUP_CFG
    input  logic [31:0] acc_wdata,
    output logic        acc_done,
    output logic [63:0] acc_rdata
);

    // PORT ARBITRATION
    wire waiting = acc_req && !acc_done;
    wire access_read = waiting && !acc_write && !sched_rd;
    wire access_write = waiting && acc_write && !sched_wr;

    // A configuration write masks off the scan state, so it never meets the scheduler's update.
    // Software writes the scan state only while the container is disabled and never placed.
    wire [63:0] config_wdata = {47'd0, acc_wdata[16:0]};
    wire [63:0] config_wmask = {47'd0, {17{1'b1}}};
    wire [63:0] state_wdata = {19'd0, acc_wdata[11:8], acc_wdata[31:16], acc_wdata[7:0], 17'd0};
    wire [63:0] state_wmask = {19'd0, {28{1'b1}}, 17'd0};
    wire [63:0] access_wdata = acc_state ? state_wdata : config_wdata;
    wire [63:0] access_wmask = acc_state ? state_wmask : config_wmask;

    // REGISTER FILE
    logic [63:0] rdata;

    egs_regfile_128x64 u_regfile (
        .clk   (clk),
        .rd    (sched_rd || access_read),
        .raddr (sched_rd ? sched_raddr : acc_addr),
        .rdata (rdata),
        .wr    (sched_wr || access_write),
        .waddr (sched_wr ? sched_waddr : acc_addr),
        .wdata (sched_wr ? sched_wdata : access_wdata),
        .wmask (sched_wr ? sched_wmask : access_wmask)
    );

    // COMPLETION
    // The read register of the macro holds the word through the cycle of acc_done.
    always_ff @(posedge clk) begin
        if (rst) begin
            acc_done <= 1'b0;
        end else begin
            acc_done <= access_read || access_write;
        end
    end

    assign sched_rdata = rdata;
    assign acc_rdata = rdata;

endmodule
