// Register file of the core, with calendar, container and flow word access.
module egs_csr #(
    parameter int NUM_BANKS = 12
) (
    input  logic                      clk,
    input  logic                      rst,

    // Access from the bridge
    input  logic                      core_req,
    input  logic                      core_write,
    input  logic [15:0]               core_addr,
    input  logic [31:0]               core_wdata,
    output logic                      core_ack,
    output logic [31:0]               core_rdata,
    output logic                      core_err,

    // Control and status
    output logic                      enable,
    output logic                      lookahead_off,
    output logic                      swap_req,
    input  logic                      active_copy,
    input  logic                      swap_pending,
    input  logic                      swap_done,

    // Counter events
    input  logic                      pos_break,
    input  logic [NUM_BANKS-1:0]      depth_underflow,
    input  logic [NUM_BANKS-1:0]      depth_overflow,
    input  logic [NUM_BANKS-1:0]      invalid_period,
    input  logic                      invalid_enq,

    // Calendar
    output logic                      cal_acc_req,
    output logic                      cal_acc_write,
    output logic                      cal_acc_copy,
    output logic [7:0]                cal_acc_slot,
    output logic [31:0]               cal_acc_wdata,
    input  logic                      cal_acc_done,
    input  logic [31:0]               cal_acc_rdata,
    input  logic                      cal_acc_err,

    // Group state
    output logic                      gs_acc_req,
    output logic                      gs_acc_write,
    output logic [6:0]                gs_acc_addr,
    output logic                      gs_acc_state,
    output logic [31:0]               gs_acc_wdata,
    input  logic                      gs_acc_done,
    input  logic [63:0]               gs_acc_rdata,

    // Flow banks
    output logic [NUM_BANKS-1:0]      bank_acc_req,
    output logic                      bank_acc_write,
    output logic [7:0]                bank_acc_row,
    output logic [63:0]               bank_acc_wdata,
    output logic [63:0]               bank_acc_wmask,
    input  logic [NUM_BANKS-1:0]      bank_acc_done,
    input  logic [NUM_BANKS*64-1:0]   bank_acc_rdata,
    output logic                      enq_hold
);

    // ADDRESS MAP
    localparam logic [15:0] ADDR_CTRL             = 16'h0000;
    localparam logic [15:0] ADDR_STATUS           = 16'h0004;
    localparam logic [15:0] ADDR_SWAP             = 16'h0008;
    localparam logic [15:0] ADDR_POS_BREAKS       = 16'h0010;
    localparam logic [15:0] ADDR_DEPTH_UNDERFLOWS = 16'h0014;
    localparam logic [15:0] ADDR_DEPTH_OVERFLOWS  = 16'h0018;
    localparam logic [15:0] ADDR_INVALID_PERIODS  = 16'h001C;
    localparam logic [15:0] ADDR_INVALID_ENQUEUES = 16'h0020;
    localparam logic [15:0] ADDR_FLOW_ID          = 16'h0040;
    localparam logic [15:0] ADDR_FLOW_CMD         = 16'h0044;
    localparam logic [15:0] ADDR_FLOW_WDATA_LO    = 16'h0048;
    localparam logic [15:0] ADDR_FLOW_WDATA_HI    = 16'h004C;
    localparam logic [15:0] ADDR_FLOW_WMASK_LO    = 16'h0050;
    localparam logic [15:0] ADDR_FLOW_WMASK_HI    = 16'h0054;
    localparam logic [15:0] ADDR_FLOW_RDATA_LO    = 16'h0058;
    localparam logic [15:0] ADDR_FLOW_RDATA_HI    = 16'h005C;

    localparam logic [1:0] FLOW_CMD_READ  = 2'd1;
    localparam logic [1:0] FLOW_CMD_WRITE = 2'd2;

    // REQUEST EDGE
    // req_seen comes out of reset set, so a request that is already high when the
    // reset ends is ignored until it falls.
    logic req_seen;
    logic req_pending;
    logic capture;
    logic dropped;        // the request fell after capture, so no answer is given

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        CAL_WAIT,
        GS_WAIT,
        BANK_HOLD,
        BANK_WAIT,
        RESPOND,
        ACKED
    } state_t;

    state_t state;

    assign capture = (state == IDLE) & req_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            req_seen <= 1'b1;
            req_pending <= 1'b0;
            dropped <= 1'b0;
        end else begin
            req_seen <= core_req;
            req_pending <= (req_pending | (core_req & !req_seen)) & !capture;
            if (capture) begin
                dropped <= 1'b0;
            end else if (!core_req) begin
                dropped <= 1'b1;
            end
        end
    end

    // CAPTURED ACCESS
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;

    always_ff @(posedge clk) begin
        if (capture) begin
            access_write <= core_write;
            access_addr <= {core_addr[15:2], 2'b00};
            access_wdata <= core_wdata;
        end
    end

    // DECODE
    logic       hit_group_cfg;
    logic       hit_group_state;
    logic       hit_calendar;
    logic [3:0] flow_index;
    logic [7:0] flow_row;
    logic       flow_id_valid;
    logic [3:0] flow_bank;
    logic [8:0] flow_bank_sum;

    logic [11:0] flow_id;
    logic [63:0] flow_wdata;
    logic [63:0] flow_wmask;
    logic [63:0] flow_rdata;

    assign hit_group_cfg = access_addr[15:9] == 7'd2;
    assign hit_group_state = access_addr[15:9] == 7'd3;
    assign hit_calendar = access_addr[15:11] == 5'd2;

    assign flow_index = flow_id[3:0];
    assign flow_row = flow_id[11:4];
    assign flow_id_valid = int'(flow_index) < NUM_BANKS;
    assign flow_bank_sum = {1'b0, flow_row} + {5'b0, flow_index};
    assign flow_bank = 4'(int'(flow_bank_sum) % NUM_BANKS);

    // EVENT COUNTERS
    logic        pos_break_seen;
    logic        underflow_seen;
    logic        invalid_period_seen;
    logic        invalid_enq_seen;
    logic [4:0]  overflow_events;
    logic [15:0] pos_breaks;
    logic [15:0] depth_underflows;
    logic [15:0] depth_overflows;
    logic [15:0] invalid_periods;
    logic [15:0] invalid_enqueues;
    logic [16:0] depth_overflows_sum;

    // Flags arrive from all over the die, so they are registered before counting.
    always_ff @(posedge clk) begin
        if (rst) begin
            pos_break_seen <= 1'b0;
            underflow_seen <= 1'b0;
            invalid_period_seen <= 1'b0;
            invalid_enq_seen <= 1'b0;
            overflow_events <= '0;
        end else begin
            pos_break_seen <= pos_break;
            underflow_seen <= |depth_underflow;
            invalid_period_seen <= |invalid_period;
            invalid_enq_seen <= invalid_enq;
            overflow_events <= 5'($countones(depth_overflow));
        end
    end

    assign depth_overflows_sum = {1'b0, depth_overflows} + {12'b0, overflow_events};

    always_ff @(posedge clk) begin
        if (rst) begin
            pos_breaks <= '0;
            depth_underflows <= '0;
            depth_overflows <= '0;
            invalid_periods <= '0;
            invalid_enqueues <= '0;
        end else begin
            if (pos_break_seen && pos_breaks != 16'hFFFF) begin
                pos_breaks <= pos_breaks + 1'b1;
            end
            if (underflow_seen && depth_underflows != 16'hFFFF) begin
                depth_underflows <= depth_underflows + 1'b1;
            end
            if (invalid_period_seen && invalid_periods != 16'hFFFF) begin
                invalid_periods <= invalid_periods + 1'b1;
            end
            if (invalid_enq_seen && invalid_enqueues != 16'hFFFF) begin
                invalid_enqueues <= invalid_enqueues + 1'b1;
            end
            depth_overflows <= depth_overflows_sum[16] ? 16'hFFFF : depth_overflows_sum[15:0];
        end
    end

    // BANK READ DATA
    logic [NUM_BANKS-1:0] bank_select;
    logic [63:0]          bank_rdata_selected;
    logic                 bank_done;

    always_comb begin
        bank_rdata_selected = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
            bank_rdata_selected |= bank_acc_rdata[64*b +: 64] & {64{bank_select[b]}};
        end
    end

    assign bank_done = |(bank_acc_done & bank_select);

    // ACCESS SEQUENCE
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            core_ack <= 1'b0;
            enable <= 1'b0;
            lookahead_off <= 1'b0;
            swap_req <= 1'b0;
            cal_acc_req <= 1'b0;
            gs_acc_req <= 1'b0;
            bank_acc_req <= '0;
            enq_hold <= 1'b0;
        end else begin
            swap_req <= 1'b0;
            case (state)
                IDLE: begin
                    if (capture) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    core_rdata <= '0;
                    core_err <= 1'b0;
                    state <= RESPOND;
                    if (hit_calendar) begin
                        cal_acc_req <= 1'b1;
                        state <= CAL_WAIT;
                    end else if (hit_group_cfg || hit_group_state) begin
                        gs_acc_req <= 1'b1;
                        state <= GS_WAIT;
                    end else begin
                        case (access_addr)
                            ADDR_CTRL: begin
                                core_rdata <= {30'b0, lookahead_off, enable};
                                if (access_write) begin
                                    enable <= access_wdata[0];
                                    lookahead_off <= access_wdata[1];
                                end
                            end
                            ADDR_STATUS: begin
                                core_rdata <= {29'b0, swap_done, swap_pending, active_copy};
                            end
                            ADDR_SWAP: begin
                                swap_req <= access_write & access_wdata[0];
                            end
                            ADDR_POS_BREAKS: begin
                                core_rdata <= {16'b0, pos_breaks};
                            end
                            ADDR_DEPTH_UNDERFLOWS: begin
                                core_rdata <= {16'b0, depth_underflows};
                            end
                            ADDR_DEPTH_OVERFLOWS: begin
                                core_rdata <= {16'b0, depth_overflows};
                            end
                            ADDR_INVALID_PERIODS: begin
                                core_rdata <= {16'b0, invalid_periods};
                            end
                            ADDR_INVALID_ENQUEUES: begin
                                core_rdata <= {16'b0, invalid_enqueues};
                            end
                            ADDR_FLOW_ID: begin
                                core_rdata <= {20'b0, flow_id};
                            end
                            ADDR_FLOW_CMD: begin
                                if (access_write) begin
                                    if (!flow_id_valid || access_wdata[31:2] != '0 ||
                                        (access_wdata[1:0] != FLOW_CMD_READ && access_wdata[1:0] != FLOW_CMD_WRITE)) begin
                                        core_err <= 1'b1;
                                    end else begin
                                        enq_hold <= 1'b1;
                                        state <= BANK_HOLD;
                                    end
                                end
                            end
                            ADDR_FLOW_WDATA_LO: begin
                                core_rdata <= flow_wdata[31:0];
                            end
                            ADDR_FLOW_WDATA_HI: begin
                                core_rdata <= flow_wdata[63:32];
                            end
                            ADDR_FLOW_WMASK_LO: begin
                                core_rdata <= flow_wmask[31:0];
                            end
                            ADDR_FLOW_WMASK_HI: begin
                                core_rdata <= flow_wmask[63:32];
                            end
                            ADDR_FLOW_RDATA_LO: begin
                                core_rdata <= flow_rdata[31:0];
                            end
                            ADDR_FLOW_RDATA_HI: begin
                                core_rdata <= flow_rdata[63:32];
                            end
                            default: begin
                                core_err <= 1'b1;
                            end
                        endcase
                    end
                end

                CAL_WAIT: begin
                    if (cal_acc_done) begin
                        cal_acc_req <= 1'b0;
                        core_rdata <= cal_acc_rdata;
                        core_err <= cal_acc_err;
                        state <= RESPOND;
                    end
                end

                GS_WAIT: begin
                    if (gs_acc_done) begin
                        gs_acc_req <= 1'b0;
                        if (hit_group_state) begin
                            core_rdata <= {gs_acc_rdata[40:25], 4'b0, gs_acc_rdata[44:41], gs_acc_rdata[24:17]};
                        end else begin
                            core_rdata <= {15'b0, gs_acc_rdata[16:0]};
                        end
                        state <= RESPOND;
                    end
                end

                // enq_ready falls one edge before the bank sees the request, so every
                // enqueue word accepted ahead of the access is already in the banks' view.
                BANK_HOLD: begin
                    bank_acc_req <= bank_select;
                    state <= BANK_WAIT;
                end

                BANK_WAIT: begin
                    if (bank_done) begin
                        bank_acc_req <= '0;
                        enq_hold <= 1'b0;
                        state <= RESPOND;
                    end
                end

                RESPOND: begin
                    if (core_req && !dropped) begin
                        core_ack <= 1'b1;
                        state <= ACKED;
                    end else begin
                        state <= IDLE;
                    end
                end

                ACKED: begin
                    if (!core_req) begin
                        core_ack <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // FLOW ACCESS REGISTERS
    logic flow_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            flow_id <= '0;
        end else if (state == DECODE && access_write && access_addr == ADDR_FLOW_ID) begin
            flow_id <= access_wdata[11:0];
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE && access_write) begin
            case (access_addr)
                ADDR_FLOW_WDATA_LO: flow_wdata[31:0] <= access_wdata;
                ADDR_FLOW_WDATA_HI: flow_wdata[63:32] <= access_wdata;
                ADDR_FLOW_WMASK_LO: flow_wmask[31:0] <= access_wdata;
                ADDR_FLOW_WMASK_HI: flow_wmask[63:32] <= access_wdata;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECODE) begin
            flow_write <= access_wdata[1:0] == FLOW_CMD_WRITE;
            for (int b = 0; b < NUM_BANKS; b++) begin
                bank_select[b] <= flow_bank == 4'(b);
            end
        end
        if (state == BANK_WAIT && bank_done && !flow_write) begin
            flow_rdata <= bank_rdata_selected;
        end
    end

    // TABLE ACCESS OUTPUTS
    assign cal_acc_write = access_write;
    assign cal_acc_copy = access_addr[10];
    assign cal_acc_slot = access_addr[9:2];
    assign cal_acc_wdata = {access_wdata[31], 24'b0, access_wdata[6:0]};

    assign gs_acc_write = access_write;
    assign gs_acc_addr = access_addr[8:2];
    assign gs_acc_state = hit_group_state;
    assign gs_acc_wdata = access_wdata;

    assign bank_acc_write = flow_write;
    assign bank_acc_row = flow_row;
    assign bank_acc_wdata = flow_wdata;
    assign bank_acc_wmask = flow_wmask;

endmodule
