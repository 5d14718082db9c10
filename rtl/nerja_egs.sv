// OSU egress scheduler of one 400G line.
module nerja_egs #(
    parameter int NUM_BANKS = 12
) (
    input  logic        clk,
    input  logic        rst_n,

    // Mapper requests and grants
    input  logic        map_req_valid,
    output logic        map_req_ready,
    input  logic [23:0] map_req_data,
    output logic        map_grant_valid,
    input  logic        map_grant_ready,
    output logic [19:0] map_grant_data,

    // Buffer manager enqueue
    input  logic        enq_valid,
    output logic        enq_ready,
    input  logic [15:0] enq_data,

    // APB3
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [15:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // The chains are stitched in the layout, which drives scan_out from then on.
    assign scan_out = '0;

    // RESETS
    logic rst;
    logic rst_registered;
    logic prst;

    egs_reset_sync #(.HOLD_CYCLES(48)) u_reset_sync_core (
        .clk            (clk),
        .rst_n_in       (rst_n),
        .test_mode      (test_mode),
        .rst            (rst),
        .rst_registered (rst_registered)
    );

    egs_reset_sync #(.HOLD_CYCLES(0)) u_reset_sync_apb (
        .clk            (pclk),
        .rst_n_in       (presetn),
        .test_mode      (test_mode),
        .rst            (prst),
        .rst_registered ()    // the APB side gates no output by it
    );

    // CONTROL
    logic enable;
    logic lookahead_off;
    logic swap_req;
    logic active_copy;
    logic swap_pending;
    logic swap_done;

    // FRONT END
    logic        req_credit;
    logic        req_accept;
    logic        pos_break;
    logic        cal_rd;
    logic [7:0]  cal_slot;
    logic [31:0] cal_data;
    logic        gs_rd;
    logic [6:0]  gs_raddr;
    logic [63:0] gs_rdata;
    logic        gs_wr;
    logic [6:0]  gs_waddr;
    logic [63:0] gs_wdata;
    logic [63:0] gs_wmask;
    logic        win_valid;
    logic        win_read;
    logic [7:0]  win_row;
    logic [15:0] win_now;
    logic        plc_valid;
    logic        plc_read;
    logic [7:0]  plc_row;
    logic [3:0]  plc_rot;
    logic [1:0]  plc_seq;
    logic [5:0]  plc_pos;

    egs_req_front #(.NUM_BANKS(NUM_BANKS)) u_front (
        .clk            (clk),
        .rst            (rst),
        .rst_registered (rst_registered),
        .enable         (enable),
        .map_req_valid  (map_req_valid),
        .map_req_ready  (map_req_ready),
        .map_req_data   (map_req_data),
        .req_credit     (req_credit),
        .req_accept     (req_accept),
        .cal_rd         (cal_rd),
        .cal_slot       (cal_slot),
        .cal_data       (cal_data),
        .gs_rd          (gs_rd),
        .gs_raddr       (gs_raddr),
        .gs_rdata       (gs_rdata),
        .gs_wr          (gs_wr),
        .gs_waddr       (gs_waddr),
        .gs_wdata       (gs_wdata),
        .gs_wmask       (gs_wmask),
        .win_valid      (win_valid),
        .win_read       (win_read),
        .win_row        (win_row),
        .win_now        (win_now),
        .plc_valid      (plc_valid),
        .plc_read       (plc_read),
        .plc_row        (plc_row),
        .plc_rot        (plc_rot),
        .plc_seq        (plc_seq),
        .plc_pos        (plc_pos),
        .pos_break      (pos_break)
    );

    // CALENDAR
    logic        cal_acc_req;
    logic        cal_acc_write;
    logic        cal_acc_copy;
    logic [7:0]  cal_acc_slot;
    logic [31:0] cal_acc_wdata;
    logic        cal_acc_done;
    logic [31:0] cal_acc_rdata;
    logic        cal_acc_err;

    egs_calendar u_calendar (
        .clk          (clk),
        .rst          (rst),
        .enable       (enable),
        .sched_rd     (cal_rd),
        .sched_slot   (cal_slot),
        .sched_data   (cal_data),
        .swap_req     (swap_req),
        .active_copy  (active_copy),
        .swap_pending (swap_pending),
        .swap_done    (swap_done),
        .acc_req      (cal_acc_req),
        .acc_write    (cal_acc_write),
        .acc_copy     (cal_acc_copy),
        .acc_slot     (cal_acc_slot),
        .acc_wdata    (cal_acc_wdata),
        .acc_done     (cal_acc_done),
        .acc_rdata    (cal_acc_rdata),
        .acc_err      (cal_acc_err)
    );

    // GROUP STATE
    logic        gs_acc_req;
    logic        gs_acc_write;
    logic [6:0]  gs_acc_addr;
    logic        gs_acc_state;
    logic [31:0] gs_acc_wdata;
    logic        gs_acc_done;
    logic [63:0] gs_acc_rdata;

    egs_group_state u_group_state (
        .clk         (clk),
        .rst         (rst),
        .sched_rd    (gs_rd),
        .sched_raddr (gs_raddr),
        .sched_rdata (gs_rdata),
        .sched_wr    (gs_wr),
        .sched_waddr (gs_waddr),
        .sched_wdata (gs_wdata),
        .sched_wmask (gs_wmask),
        .acc_req     (gs_acc_req),
        .acc_write   (gs_acc_write),
        .acc_addr    (gs_acc_addr),
        .acc_state   (gs_acc_state),
        .acc_wdata   (gs_acc_wdata),
        .acc_done    (gs_acc_done),
        .acc_rdata   (gs_acc_rdata)
    );

    // BANKS AND STATIONS
    logic [6:0]              verdict;
    logic [NUM_BANKS*45-1:0] cand_bus;

    logic [NUM_BANKS-1:0]    enq_push;
    logic [7:0]              enq_push_row;
    logic [4:0]              enq_push_count;
    logic [NUM_BANKS-1:0]    enq_credit_pop;
    logic [NUM_BANKS-1:0]    enq_credit_merge;
    logic [NUM_BANKS-1:0]    enq_drained;

    logic [NUM_BANKS-1:0]    bank_acc_req;
    logic                    bank_acc_write;
    logic [7:0]              bank_acc_row;
    logic [63:0]             bank_acc_wdata;
    logic [63:0]             bank_acc_wmask;
    logic [NUM_BANKS-1:0]    bank_acc_done;
    logic [NUM_BANKS*64-1:0] bank_acc_rdata;

    logic [NUM_BANKS-1:0]    depth_underflow;
    logic [NUM_BANKS-1:0]    depth_overflow;
    logic [NUM_BANKS-1:0]    invalid_period;

    // Each bank is written out by number, because the floorplan finds a bank's
    // macro and stations by the number in their instance names.
`define EGS_BANK(b) \
    logic [44:0] bank_cand_``b; \
    logic [6:0]  bank_verdict_``b; \
    \
    egs_bank #( \
        .BANK_INDEX (b), \
        .NUM_BANKS  (NUM_BANKS) \
    ) u_bank_``b ( \
        .clk              (clk), \
        .rst              (rst), \
        .win_valid        (win_valid), \
        .win_read         (win_read), \
        .win_row          (win_row), \
        .win_now          (win_now), \
        .cand             (bank_cand_``b), \
        .vrd              (bank_verdict_``b), \
        .enq_push         (enq_push[b]), \
        .enq_row          (enq_push_row), \
        .enq_count        (enq_push_count), \
        .enq_credit_pop   (enq_credit_pop[b]), \
        .enq_credit_merge (enq_credit_merge[b]), \
        .enq_drained      (enq_drained[b]), \
        .acc_req          (bank_acc_req[b]), \
        .acc_write        (bank_acc_write), \
        .acc_row          (bank_acc_row), \
        .acc_wdata        (bank_acc_wdata), \
        .acc_wmask        (bank_acc_wmask), \
        .acc_done         (bank_acc_done[b]), \
        .acc_rdata        (bank_acc_rdata[64*(b) +: 64]), \
        .depth_underflow  (depth_underflow[b]), \
        .depth_overflow   (depth_overflow[b]), \
        .invalid_period   (invalid_period[b]) \
    ); \
    \
    egs_station #(.WIDTH(44)) u_cand_station_``b ( \
        .clk       (clk), \
        .rst       (rst), \
        .in_valid  (bank_cand_``b[0]), \
        .in_data   (bank_cand_``b[44:1]), \
        .out_valid (cand_bus[45*(b)]), \
        .out_data  (cand_bus[45*(b)+1 +: 44]) \
    ); \
    \
    egs_station #(.WIDTH(6)) u_verdict_station_``b ( \
        .clk       (clk), \
        .rst       (rst), \
        .in_valid  (verdict[0]), \
        .in_data   (verdict[6:1]), \
        .out_valid (bank_verdict_``b[0]), \
        .out_data  (bank_verdict_``b[6:1]) \
    );

    `EGS_BANK(0)
    `EGS_BANK(1)
    `EGS_BANK(2)
    `EGS_BANK(3)
    `EGS_BANK(4)
    `EGS_BANK(5)
    `EGS_BANK(6)
    `EGS_BANK(7)
    `EGS_BANK(8)
    `EGS_BANK(9)
    `EGS_BANK(10)
    `EGS_BANK(11)

    if (NUM_BANKS > 12) begin : gen_bank_12
        `EGS_BANK(12)
    end

    if (NUM_BANKS > 13) begin : gen_bank_13
        `EGS_BANK(13)
    end

    if (NUM_BANKS > 14) begin : gen_bank_14
        `EGS_BANK(14)
    end

    if (NUM_BANKS > 15) begin : gen_bank_15
        `EGS_BANK(15)
    end

`undef EGS_BANK

    // TOURNAMENT
    logic        grant_valid;
    logic [19:0] grant_data;

    egs_tournament #(.NUM_BANKS(NUM_BANKS)) u_tournament (
        .clk           (clk),
        .rst           (rst),
        .lookahead_off (lookahead_off),
        .plc_valid     (plc_valid),
        .plc_read      (plc_read),
        .plc_row       (plc_row),
        .plc_rot       (plc_rot),
        .plc_seq       (plc_seq),
        .plc_pos       (plc_pos),
        .cand          (cand_bus),
        .grant_valid   (grant_valid),
        .grant_data    (grant_data),
        .vrd           (verdict)
    );

    // GRANTS
    egs_grant_buf u_grant_buf (
        .clk             (clk),
        .rst             (rst),
        .req_accept      (req_accept),
        .grant_valid     (grant_valid),
        .grant_data      (grant_data),
        .map_grant_valid (map_grant_valid),
        .map_grant_ready (map_grant_ready),
        .map_grant_data  (map_grant_data),
        .req_credit      (req_credit)
    );

    // ENQUEUE
    logic enq_hold;
    logic invalid_enq;

    egs_enq #(.NUM_BANKS(NUM_BANKS)) u_enq (
        .clk          (clk),
        .rst          (rst),
        .enable       (enable),
        .hold         (enq_hold),
        .enq_valid    (enq_valid),
        .enq_ready    (enq_ready),
        .enq_data     (enq_data),
        .push         (enq_push),
        .push_row     (enq_push_row),
        .push_count   (enq_push_count),
        .credit_pop   (enq_credit_pop),
        .credit_merge (enq_credit_merge),
        .drained      (enq_drained),
        .invalid_enq  (invalid_enq)
    );

    // APB
    logic        core_req;
    logic        core_write;
    logic [15:0] core_addr;
    logic [31:0] core_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic        core_err;

    egs_apb_bridge u_apb_bridge (
        .pclk          (pclk),
        .prst          (prst),
        .clk           (clk),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .core_req      (core_req),
        .core_write    (core_write),
        .core_addr     (core_addr),
        .core_wdata    (core_wdata),
        .core_ack      (core_ack),
        .core_rdata    (core_rdata),
        .core_err      (core_err),
        .core_in_reset (rst)
    );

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
        .enable          (enable),
        .lookahead_off   (lookahead_off),
        .swap_req        (swap_req),
        .active_copy     (active_copy),
        .swap_pending    (swap_pending),
        .swap_done       (swap_done),
        .pos_break       (pos_break),
        .depth_underflow (depth_underflow),
        .depth_overflow  (depth_overflow),
        .invalid_period  (invalid_period),
        .invalid_enq     (invalid_enq),
        .cal_acc_req     (cal_acc_req),
        .cal_acc_write   (cal_acc_write),
        .cal_acc_copy    (cal_acc_copy),
        .cal_acc_slot    (cal_acc_slot),
        .cal_acc_wdata   (cal_acc_wdata),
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
        .bank_acc_req    (bank_acc_req),
        .bank_acc_write  (bank_acc_write),
        .bank_acc_row    (bank_acc_row),
        .bank_acc_wdata  (bank_acc_wdata),
        .bank_acc_wmask  (bank_acc_wmask),
        .bank_acc_done   (bank_acc_done),
        .bank_acc_rdata  (bank_acc_rdata),
        .enq_hold        (enq_hold)
    );

endmodule
