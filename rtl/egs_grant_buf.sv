// Grant FIFO toward the mapper and the request credit that keeps it from overflowing.
module egs_grant_buf (
    input  logic        clk,
    input  logic        rst,

    input  logic        req_accept,

    input  logic        grant_valid,
    input  logic [19:0] grant_data,

    output logic        map_grant_valid,
    input  logic        map_grant_ready,
    output logic [19:0] map_grant_data,

    output logic        req_credit
);

    localparam int DEPTH = 8;
    localparam int STORE_DEPTH = DEPTH - 1;     // behind the output register

    // OUTPUT REGISTER AND STORE
    // The store has a spare entry so that the pointers wrap as plain 3-bit counters.
    logic [19:0] store [8];
    logic [2:0]  head;
    logic [2:0]  tail;
    logic [2:0]  stored;

    wire pop = map_grant_valid && map_grant_ready;
    wire output_free = !map_grant_valid || pop;
    wire from_store = output_free && stored != 3'd0;
    wire direct = output_free && stored == 3'd0 && grant_valid;
    wire push = grant_valid && !direct;

    wire [2:0] head_next = head + 3'd1;
    wire [2:0] tail_next = tail + 3'd1;

    always_ff @(posedge clk) begin
        if (from_store) begin
            map_grant_data <= store[head];
        end else if (direct) begin
            map_grant_data <= grant_data;
        end
        if (push) begin
            store[tail] <= grant_data;
        end
        if (rst) begin
            map_grant_valid <= 1'b0;
            head <= 3'd0;
            tail <= 3'd0;
            stored <= 3'd0;
        end else begin
            if (output_free) begin
                map_grant_valid <= from_store || direct;
            end
            if (from_store) begin
                head <= head_next;
            end
            if (push) begin
                tail <= tail_next;
            end
            stored <= stored + 3'(push) - 3'(from_store);
        end
    end

    // REQUEST CREDIT
    // Every request taken and not yet popped holds a place, so a grant always finds room.
    logic [3:0] outstanding;

    wire [3:0] outstanding_next = outstanding + 4'(req_accept) - 4'(pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            outstanding <= 4'd0;
            req_credit <= 1'b1;
        end else begin
            outstanding <= outstanding_next;
            req_credit <= outstanding_next < 4'(DEPTH);
        end
    end

    // INVARIANTS
    a_store_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(push && !from_store && stored == 3'(STORE_DEPTH)));
    a_grants_owed: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        outstanding_next <= 4'(DEPTH));

endmodule
