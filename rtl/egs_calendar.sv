// Ping-pong level-1 calendar with swap control and register access.
module egs_calendar (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable,

    input  logic        sched_rd,
    input  logic [7:0]  sched_slot,
    output logic [31:0] sched_data,

    input  logic        swap_req,
    output logic        active_copy,
    output logic        swap_pending,
    output logic        swap_done,

    input  logic        acc_req,
    input  logic        acc_write,
    input  logic        acc_copy,
    input  logic [7:0]  acc_slot,
    input  logic [31:0] acc_wdata,
    output logic        acc_done,
    output logic [31:0] acc_rdata,
    output logic        acc_err
);

    // SWAP CONTROL
    // While disabled no calendar cycle is running, so a pending or new swap flips at once.
    wire swap_at_slot = enable && swap_pending && sched_rd && sched_slot == 8'd0;
    wire swap_at_once = !enable && (swap_pending || swap_req);
    wire swap = swap_at_slot || swap_at_once;
    wire read_copy = active_copy ^ swap;

    always_ff @(posedge clk) begin
        if (rst) begin
            active_copy <= 1'b0;
            swap_pending <= 1'b0;
            swap_done <= 1'b0;
        end else begin
            if (swap) begin
                active_copy <= !active_copy;
            end
            if (swap) begin
                swap_pending <= 1'b0;
            end else if (swap_req) begin
                swap_pending <= 1'b1;
            end
            if (swap) begin
                swap_done <= 1'b1;
            end else if (swap_req) begin
                swap_done <= 1'b0;
            end
        end
    end

    // ACCESS ARBITRATION
    wire waiting = acc_req && !acc_done;
    wire refused = acc_write && enable && acc_copy == active_copy;
    wire both = acc_write && !enable;
    wire blocked = sched_rd && (both || acc_copy == read_copy);
    wire access = waiting && !refused && !blocked;
    wire finish = waiting && (refused || !blocked);

    // COPIES
    wire sched_0 = sched_rd && !read_copy;
    wire sched_1 = sched_rd && read_copy;
    wire access_0 = access && (both || !acc_copy);
    wire access_1 = access && (both || acc_copy);

    logic [31:0] rdata_0;
    logic [31:0] rdata_1;

    egs_sram_256x32 u_copy_0 (
        .clk   (clk),
        .ce    (sched_0 || access_0),
        .we    (access_0 && acc_write),
        .addr  (sched_0 ? sched_slot : acc_slot),
        .wdata (acc_wdata),
        .rdata (rdata_0)
    );

    egs_sram_256x32 u_copy_1 (
        .clk   (clk),
        .ce    (sched_1 || access_1),
        .we    (access_1 && acc_write),
        .addr  (sched_1 ? sched_slot : acc_slot),
        .wdata (acc_wdata),
        .rdata (rdata_1)
    );

    // READ DATA
    logic sched_copy;
    logic access_copy;

    always_ff @(posedge clk) begin
        sched_copy <= read_copy;
        access_copy <= acc_copy;
        if (rst) begin
            acc_done <= 1'b0;
            acc_err <= 1'b0;
        end else begin
            acc_done <= finish;
            acc_err <= finish && refused;
        end
    end

    assign sched_data = sched_copy ? rdata_1 : rdata_0;
    assign acc_rdata = access_copy ? rdata_1 : rdata_0;

endmodule
