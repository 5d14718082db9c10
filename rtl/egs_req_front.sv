// Request intake, position check and the calendar and group-state steps of each placement.
module egs_req_front #(
    parameter int NUM_BANKS = 12
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_registered,
    input  logic        enable,

    input  logic        map_req_valid,
    output logic        map_req_ready,
    input  logic [23:0] map_req_data,
    input  logic        req_credit,
    output logic        req_accept,

    output logic        cal_rd,
    output logic [7:0]  cal_slot,
    input  logic [31:0] cal_data,

    output logic        gs_rd,
    output logic [6:0]  gs_raddr,
    input  logic [63:0] gs_rdata,
    output logic        gs_wr,
    output logic [6:0]  gs_waddr,
    output logic [63:0] gs_wdata,
    output logic [63:0] gs_wmask,

    output logic        win_valid,
    output logic        win_read,
    output logic [7:0]  win_row,
    output logic [15:0] win_now,

    output logic        plc_valid,
    output logic        plc_read,
    output logic [7:0]  plc_row,
    output logic [3:0]  plc_rot,
    output logic [1:0]  plc_seq,
    output logic [5:0]  plc_pos,

    output logic        pos_break
);

    // REQUEST INTAKE (P0)
    logic        taken;         // a request was taken at the last edge
    logic [23:0] request;
    logic        enable_seen;
    logic        armed;
    logic        check;

    // The ready output is gated by the registered reset rather than by rst, whose
    // test-mode bypass would make a combinational path from rst_n to the port.
    assign map_req_ready = !rst_registered && req_credit && !taken;
    assign req_accept = map_req_valid && map_req_ready;

    wire enable_rise = enable && !enable_seen;

    // The request bus goes straight into flops, and the qualifier follows it.
    always_ff @(posedge clk) begin
        request <= map_req_data;
        if (rst) begin
            taken <= 1'b0;
            enable_seen <= 1'b0;
            armed <= 1'b0;
            check <= 1'b0;
        end else begin
            taken <= req_accept;
            enable_seen <= enable;
            if (req_accept) begin
                armed <= 1'b1;
                check <= armed && !enable_rise;
            end else if (enable_rise) begin
                armed <= 1'b0;
            end
        end
    end

    wire [15:0] request_pos = request[23:8];

    // POSITION CHECK
    logic [15:0] expected_pos;

    always_ff @(posedge clk) begin
        if (taken) begin
            expected_pos <= request_pos + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pos_break <= 1'b0;
        end else begin
            pos_break <= taken && check && request_pos != expected_pos;
        end
    end

    // CALENDAR READ (P1)
    logic       p1_valid;
    logic       p1_read;
    logic [5:0] p1_pos;

    assign cal_rd = taken && enable_seen;
    assign cal_slot = request[7:0];

    always_ff @(posedge clk) begin
        p1_pos <= request_pos[5:0];
        if (rst) begin
            p1_valid <= 1'b0;
            p1_read <= 1'b0;
        end else begin
            p1_valid <= taken;
            p1_read <= cal_rd;
        end
    end

    // GROUP STATE READ (P2)
    logic       p2_valid;
    logic       p2_read;
    logic [6:0] p2_container;
    logic [5:0] p2_pos;

    assign gs_rd = p1_read && cal_data[31];
    assign gs_raddr = cal_data[6:0];

    always_ff @(posedge clk) begin
        p2_container <= cal_data[6:0];
        p2_pos <= p1_pos;
        if (rst) begin
            p2_valid <= 1'b0;
            p2_read <= 1'b0;
        end else begin
            p2_valid <= p1_valid;
            p2_read <= gs_rd;
        end
    end

    // SCAN STEP
    wire [7:0]  base = gs_rdata[7:0];
    wire [7:0]  last_pointer = gs_rdata[15:8];
    wire        group_enable = gs_rdata[16];
    wire [7:0]  stored_pointer = gs_rdata[24:17];
    wire [15:0] count = gs_rdata[40:25];
    wire [3:0]  stored_rotation = gs_rdata[44:41];

    // Scan state is never initialized by software, so out-of-range values restart at 0.
    wire       pointer_over = stored_pointer > last_pointer;
    wire [7:0] pointer = pointer_over ? 8'd0 : stored_pointer;
    wire [3:0] rotation = (32'(stored_rotation) >= NUM_BANKS) ? 4'd0 : stored_rotation;

    wire        wrap = pointer_over ? last_pointer == 8'd0 : stored_pointer == last_pointer;
    wire [7:0]  pointer_next = wrap ? 8'd0 : pointer + 8'd1;
    wire [3:0]  rotation_step = (32'(rotation) == NUM_BANKS - 1) ? 4'd0 : rotation + 4'd1;
    wire [3:0]  rotation_next = wrap ? rotation_step : rotation;
    wire [15:0] count_next = count + 16'd1;

    wire placement_read = p2_read && group_enable;

    // WRITE-BACK (P3)
    assign gs_wr = placement_read;
    assign gs_waddr = p2_container;
    assign gs_wdata = {19'd0, rotation_next, count_next, pointer_next, 17'd0};
    assign gs_wmask = {19'd0, {28{1'b1}}, 17'd0};

    // WINDOW AND PLACEMENT (P3)
    logic [1:0] placements;       // placements since reset

    always_ff @(posedge clk) begin
        win_row <= base + pointer;
        win_now <= count;
        plc_rot <= rotation;
        plc_seq <= placements;
        plc_pos <= p2_pos;
        if (rst) begin
            win_valid <= 1'b0;
            win_read <= 1'b0;
            placements <= 2'd0;
        end else begin
            win_valid <= p2_valid;
            win_read <= placement_read;
            if (p2_valid) begin
                placements <= placements + 2'd1;
            end
        end
    end

    assign plc_valid = win_valid;
    assign plc_read = win_read;
    assign plc_row = win_row;

endmodule
