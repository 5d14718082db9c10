// APB3 slave that hands each access to the core clock by a four-phase handshake.
module egs_apb_bridge (
    input  logic        pclk,
    input  logic        prst,
    input  logic        clk,

    // APB3
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [15:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Core side
    output logic        core_req,
    output logic        core_write,
    output logic [15:0] core_addr,
    output logic [31:0] core_wdata,
    input  logic        core_ack,
    input  logic [31:0] core_rdata,
    input  logic        core_err,
    input  logic        core_in_reset
);

    // SYNCHRONIZERS
    logic request;        // pclk flop, held for the whole handshake
    logic ack_synced;
    logic in_reset_synced;

    egs_sync #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .d   (request),
        .q   (core_req)
    );

    egs_sync #(.WIDTH(1)) u_ack_sync (
        .clk (pclk),
        .d   (core_ack),
        .q   (ack_synced)
    );

    egs_sync #(.WIDTH(1)) u_reset_flag_sync (
        .clk (pclk),
        .d   (core_in_reset),
        .q   (in_reset_synced)
    );

    // HANDSHAKE
    logic access_phase;
    logic waiting;        // an APB access waits for the answer
    logic launch;

    assign access_phase = apb_psel & apb_penable & !apb_pready;
    assign launch = access_phase & !prst & !waiting & !request & !ack_synced & !in_reset_synced;

    // The APB reset leaves a raised request up until the core answers it, because a late
    // answer would otherwise complete the next access in its place. Only the core reset
    // clears it, and the core drops the request then anyway.
    always_ff @(posedge pclk) begin
        if (in_reset_synced || ack_synced) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= 1'b1;
        end
    end

    // RESPONSE
    always_ff @(posedge pclk) begin
        if (prst) begin
            waiting <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            if (waiting) begin
                // A master that leaves the access phase early was reset before this
                // bridge saw it, so the answer is dropped. A finished access wins over a
                // reset flag seen in the same cycle.
                if (!access_phase) begin
                    waiting <= 1'b0;
                end else if (ack_synced) begin
                    waiting <= 1'b0;
                    apb_pready <= 1'b1;
                    apb_pslverr <= core_err;
                end else if (in_reset_synced) begin
                    waiting <= 1'b0;
                    apb_pready <= 1'b1;
                    apb_pslverr <= 1'b1;
                end
            end else if (access_phase && in_reset_synced) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
            end else if (launch) begin
                waiting <= 1'b1;
            end
        end
    end

    // HELD ACCESS
    // Address and data stay still while the request is up, so the core samples them
    // as qualified data after its synchronizer.
    always_ff @(posedge pclk) begin
        if (launch) begin
            core_write <= apb_pwrite;
            core_addr <= apb_paddr;
            core_wdata <= apb_pwdata;
        end
    end

    // READ DATA
    always_ff @(posedge pclk) begin
        if (waiting && access_phase && ack_synced) begin
            apb_prdata <= core_rdata;
        end
    end

endmodule
