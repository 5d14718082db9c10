// The grade's enqueue unit beside banks that return a credit only for a word they hold.
module enq_props (
    input  logic        clk,
    input  logic        enable,
    input  logic        hold,
    input  logic        enq_valid,
    input  logic [15:0] enq_data,
    input  logic [11:0] pop_offered,
    input  logic [11:0] merge_offered
);

    localparam int NUM_BANKS = 12;
    localparam int CREDITS = 4;

    // RESET
    // A core reset flushes the unit, so traces with a later reset add nothing.
    logic rst = 1'b1;

    always_ff @(posedge clk) begin
        rst <= 1'b0;
    end

    // UNIT
    logic                 enq_ready;
    logic [NUM_BANKS-1:0] push;
    logic [7:0]           push_row;
    logic [4:0]           push_count;
    logic [NUM_BANKS-1:0] credit_pop;
    logic [NUM_BANKS-1:0] credit_merge;
    logic [NUM_BANKS-1:0] drained;
    logic                 invalid_enq;

    egs_enq #(.NUM_BANKS(NUM_BANKS)) u_enq (
        .clk            (clk),
        .rst            (rst),
        .rst_registered (rst),
        .enable         (enable),
        .hold           (hold),
        .enq_valid      (enq_valid),
        .enq_ready      (enq_ready),
        .enq_data       (enq_data),
        .push           (push),
        .push_row       (push_row),
        .push_count     (push_count),
        .credit_pop     (credit_pop),
        .credit_merge   (credit_merge),
        .drained        (drained),
        .invalid_enq    (invalid_enq)
    );

    function automatic logic [3:0] bank_of(input logic [7:0] row, input logic [3:0] index);
        logic [8:0] sum;
        sum = {1'b0, row} + {5'b0, index};
        bank_of = 4'(int'(sum) % NUM_BANKS);
    endfunction

    // WORD COUNTS
    // A word waits from the edge that accepts it until the end of its push cycle, and the
    // bank then holds it until a pop or a merge returns its credit.
    logic       accepted;
    logic [3:0] accepted_bank;
    logic [2:0] waiting [NUM_BANKS];
    logic [2:0] held [NUM_BANKS];

    assign accepted = enq_valid & enq_ready & (int'(enq_data[3:0]) < NUM_BANKS);
    assign accepted_bank = bank_of(enq_data[11:4], enq_data[3:0]);

    // A bank pops and merges at most one word each per cycle, and only words it holds.
    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            credit_pop[b] = pop_offered[b] & (held[b] != 3'd0);
            credit_merge[b] = merge_offered[b] & (held[b] > 3'(credit_pop[b]));
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            if (rst) begin
                waiting[b] <= '0;
                held[b] <= '0;
            end else begin
                waiting[b] <= waiting[b] + 3'(accepted && accepted_bank == 4'(b)) - 3'(push[b]);
                held[b] <= held[b] + 3'(push[b]) - 3'(credit_pop[b]) - 3'(credit_merge[b]);
            end
        end
    end

    // CLAIMS
    // A drained flag clears the bank's enqueue path: nothing for it at the port, in the
    // unit, on the push or held by the bank.
    always_comb begin
        if (!rst) begin
            assert (!(u_enq.take && u_enq.fill_kept == 2'd3));
            for (int b = 0; b < NUM_BANKS; b++) begin
                assert (!drained[b] || !(accepted && accepted_bank == 4'(b)));
                assert (!drained[b] || waiting[b] == 3'd0);
                assert (!drained[b] || held[b] == 3'd0);
                assert (4'(push[b]) + 4'(held[b]) <= 4'(CREDITS));
            end
        end
    end

    // INDUCTION INVARIANTS
    // The unit's state accounts for every waiting word and every credit out.
    always_comb begin
        if (!rst) begin
            assert ({1'b0, u_enq.fill} + {2'b0, u_enq.stage_valid} + {2'b0, enq_ready} <= 3'd3);
            for (int b = 0; b < NUM_BANKS; b++) begin
                assert (4'(waiting[b]) == 4'(u_enq.take && bank_of(u_enq.stage.row, u_enq.stage.index) == 4'(b))
                                        + 4'(u_enq.fill > 2'd0 && u_enq.skid_bank[0] == 4'(b))
                                        + 4'(u_enq.fill > 2'd1 && u_enq.skid_bank[1] == 4'(b))
                                        + 4'(u_enq.fill > 2'd2 && u_enq.skid_bank[2] == 4'(b))
                                        + 4'(push[b]));
                assert (4'(u_enq.credit[b]) + 4'(push[b]) + 4'(held[b]) == 4'(CREDITS));
            end
        end
    end

endmodule
