// The grade's register file and group state under the bridge's handshake and core resets at any edge.
module group_state_props (
    input  logic        clk,
    input  logic        rst_offered,
    input  logic        req_offered,
    input  logic        write_offered,
    input  logic [15:0] addr_offered,
    input  logic [31:0] wdata_offered,
    input  logic        sched_rd,
    input  logic        sched_wr,
    input  logic        cal_acc_done,
    input  logic        cal_acc_err,
    input  logic [31:0] cal_acc_rdata,
    input  logic [11:0] bank_acc_done,
    input  logic [63:0] regfile_rdata
);

    localparam int NUM_BANKS = 12;

    // RESET
    // Power-up is a core reset. Test mode takes the reset straight from the port,
    // so a later one may come and go at any edge.
    logic first = 1'b1;
    logic rst;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    assign rst = first | rst_offered;

    // BRIDGE
    // The request rises only while the acknowledge is low and stays up until the
    // core acknowledges, with write, address and data held. The APB reset of a
    // master that leaves an access early is not modelled.
    logic        core_req = 1'b0;
    logic        core_write;
    logic [15:0] core_addr;
    logic [31:0] core_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        core_err;

    always_ff @(posedge clk) begin
        if (!core_req) begin
            core_req <= req_offered & !core_ack;
            core_write <= write_offered;
            core_addr <= addr_offered;
            core_wdata <= wdata_offered;
        end else if (core_ack) begin
            core_req <= req_offered;
        end
    end

    // REGISTER FILE AND GROUP STATE
    logic        gs_acc_req;
    logic        gs_acc_write;
    logic [6:0]  gs_acc_addr;
    logic        gs_acc_state;
    logic [31:0] gs_acc_wdata;
    logic        gs_acc_done;
    logic [63:0] gs_acc_rdata;

    logic                    unused_enable;
    logic                    unused_lookahead_off;
    logic                    unused_swap_req;
    logic                    unused_cal_req;
    logic                    unused_cal_write;
    logic                    unused_cal_copy;
    logic [7:0]              unused_cal_slot;
    logic [31:0]             unused_cal_wdata;
    logic [NUM_BANKS-1:0]    unused_bank_req;
    logic                    unused_bank_write;
    logic [7:0]              unused_bank_row;
    logic [63:0]             unused_bank_wdata;
    logic [63:0]             unused_bank_wmask;
    logic                    unused_enq_hold;
    logic [63:0]             unused_sched_rdata;

    egs_csr #(.NUM_BANKS(NUM_BANKS)) u_csr (
        .clk             (clk),
        .rst             (rst),
        .core_req        (core_req),
        .core_write      (core_write),
        .core_addr       (core_addr),
        .core_wdata      (core_wdata),
        .core_ack        (core_ack),
        .core_rdata      (core_rdata),
        .core_err        (core_err),
        .enable          (unused_enable),
        .lookahead_off   (unused_lookahead_off),
        .swap_req        (unused_swap_req),
        .active_copy     (1'b0),
        .swap_pending    (1'b0),
        .swap_done       (1'b0),
        .pos_break       (1'b0),
        .depth_underflow ('0),
        .depth_overflow  ('0),
        .invalid_period  ('0),
        .invalid_enq     (1'b0),
        .idle_fill       (1'b0),
        .cal_acc_req     (unused_cal_req),
        .cal_acc_write   (unused_cal_write),
        .cal_acc_copy    (unused_cal_copy),
        .cal_acc_slot    (unused_cal_slot),
        .cal_acc_wdata   (unused_cal_wdata),
        .cal_acc_done    (cal_acc_done),
        .cal_acc_rdata   (cal_acc_rdata),
        .cal_acc_err     (cal_acc_err),
        .gs_acc_req      (gs_acc_req),
        .gs_acc_write    (gs_acc_write),
        .gs_acc_addr     (gs_acc_addr),
        .gs_acc_state    (gs_acc_state),
        .gs_acc_wdata    (gs_acc_wdata),
        .gs_acc_done     (gs_acc_done),
        .gs_acc_rdata    (gs_acc_rdata),
        .bank_acc_req    (unused_bank_req),
        .bank_acc_write  (unused_bank_write),
        .bank_acc_row    (unused_bank_row),
        .bank_acc_wdata  (unused_bank_wdata),
        .bank_acc_wmask  (unused_bank_wmask),
        .bank_acc_done   (bank_acc_done),
        .bank_acc_rdata  ('0),
        .enq_hold        (unused_enq_hold)
    );

    egs_group_state u_group_state (
        .clk         (clk),
        .rst         (rst),
        .sched_rd    (sched_rd),
        .sched_raddr (7'd0),
        .sched_rdata (unused_sched_rdata),
        .sched_wr    (sched_wr),
        .sched_waddr (7'd0),
        .sched_wdata ('0),
        .sched_wmask ('0),
        .acc_req     (gs_acc_req),
        .acc_write   (gs_acc_write),
        .acc_addr    (gs_acc_addr),
        .acc_state   (gs_acc_state),
        .acc_wdata   (gs_acc_wdata),
        .acc_done    (gs_acc_done),
        .acc_rdata   (gs_acc_rdata)
    );

    // WRITES PER ACCESS
    // Register writes of the group state since the request rose, counted at the edge.
    logic       gs_write;
    logic       gs_address;
    logic       gs_target;
    logic [1:0] written;

    assign gs_write = u_group_state.access_write;
    assign gs_address = core_addr[15:9] == 7'd2 || core_addr[15:9] == 7'd3;
    assign gs_target = core_write & gs_address;

    always_ff @(posedge clk) begin
        if (!core_req) begin
            written <= '0;
        end else if (gs_write && written != 2'd3) begin
            written <= written + 2'd1;
        end
    end

    // CLAIMS
    // The group state is written only for an access that waits for its answer, at
    // most once, and an answer with an error means that the access wrote nothing.
    // A GROUP_CFG or GROUP_STATE write answered without an error wrote once.
    always_comb begin
        if (!first) begin
            assert (!gs_write || (core_req && !core_ack && gs_target));
            assert (written <= 2'd1);
            if (core_req && core_ack) begin
                assert (!core_err || written == 2'd0);
                assert (core_err || !gs_target || written == 2'd1);
            end
        end
    end

    // INDUCTION INVARIANTS
    // The register file's state follows the handshake and the write count. A
    // mutant breaks these first, so its check leaves them out (CLAIMS_ONLY) and
    // fails on a claim.
`ifndef CLAIMS_ONLY
    localparam logic [2:0] IDLE = 3'd0;       // egs_csr's state_t
    localparam logic [2:0] CAL_WAIT = 3'd2;
    localparam logic [2:0] GS_WAIT = 3'd3;
    localparam logic [2:0] BANK_HOLD = 3'd4;
    localparam logic [2:0] BANK_WAIT = 3'd5;
    localparam logic [2:0] RESPOND = 3'd6;
    localparam logic [2:0] ACKED = 3'd7;

    logic idle;
    logic busy;

    assign idle = 3'(u_csr.state) == IDLE;
    assign busy = !idle && 3'(u_csr.state) != ACKED;

    always_comb begin
        if (!first) begin
            assert (gs_acc_req == (3'(u_csr.state) == GS_WAIT));
            assert (core_ack == (3'(u_csr.state) == ACKED));
            assert (!u_csr.req_pending || (idle && core_req));
            assert (!gs_acc_done || (3'(u_csr.state) == GS_WAIT && written == 2'(gs_acc_write)));
            if (busy) begin
                assert (core_req && !u_csr.dropped);
                assert (u_csr.access_write == core_write);
                assert (u_csr.access_addr[15:2] == core_addr[15:2]);
            end
            if (3'(u_csr.state) == GS_WAIT) begin
                assert (gs_address && !core_err);
            end
            if (3'(u_csr.state) == CAL_WAIT || 3'(u_csr.state) == BANK_HOLD || 3'(u_csr.state) == BANK_WAIT) begin
                assert (!gs_address);
            end
            if (idle || (busy && 3'(u_csr.state) != RESPOND && !gs_acc_done)) begin
                assert (written == 2'd0);
            end
            if (3'(u_csr.state) == RESPOND) begin
                assert (written == 2'(gs_target));
                assert (!gs_target || !core_err);
            end
        end
    end

`endif

endmodule
