// Enqueue skid buffer that dispatches words to the banks' queues against credits.
module egs_enq #(
    parameter int NUM_BANKS = 16
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 enable,
    input  logic                 hold,

    // Enqueue port
    input  logic                 enq_valid,
    output logic                 enq_ready,
    input  logic [15:0]          enq_data,

    // Bank queues
    output logic [NUM_BANKS-1:0] push,
    output logic [7:0]           push_row,
    output logic [4:0]           push_count,
    input  logic [NUM_BANKS-1:0] credit_pop,
    input  logic [NUM_BANKS-1:0] credit_merge,
    output logic [NUM_BANKS-1:0] drained,

    output logic                 invalid_enq
);

    localparam int CREDITS = 4;
    localparam int DEPTH = 2;

    typedef struct packed {
        logic [7:0] row;
        logic [4:0] count;
        logic [3:0] bank;
    } enq_word_t;

    // INTAKE
    logic [3:0] in_index;
    logic [7:0] in_row;
    logic [8:0] in_bank_sum;
    logic       in_id_valid;
    logic       accept;
    logic       take;
    enq_word_t  in_word;

    assign in_index = enq_data[3:0];
    assign in_row = enq_data[11:4];
    assign in_id_valid = int'(in_index) < NUM_BANKS;
    assign in_bank_sum = {1'b0, in_row} + {5'b0, in_index};

    assign in_word.row = in_row;
    assign in_word.count = (enq_data[15:12] == 4'd0) ? 5'd16 : {1'b0, enq_data[15:12]};
    assign in_word.bank = 4'(int'(in_bank_sum) % NUM_BANKS);

    assign accept = enq_valid & enq_ready;
    assign take = accept & in_id_valid;

    // SKID BUFFER
    enq_word_t    skid [DEPTH];
    logic [1:0]   fill;
    logic [1:0]   fill_kept;
    logic [1:0]   fill_next;
    enq_word_t    skid_next [DEPTH];
    logic         dispatch;

    logic [2:0]   credit [NUM_BANKS];
    logic [2:0]   credit_next [NUM_BANKS];
    logic [NUM_BANKS-1:0] has_credit;

    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            has_credit[b] = credit[b] != 3'd0;
        end
    end

    assign dispatch = (fill != 2'd0) & has_credit[skid[0].bank];
    assign fill_kept = fill - {1'b0, dispatch};
    assign fill_next = fill_kept + {1'b0, take};

    always_comb begin
        skid_next = skid;
        if (dispatch) begin
            skid_next[0] = skid[1];
        end
        if (take) begin
            skid_next[fill_kept[0]] = in_word;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill <= '0;
            enq_ready <= 1'b0;
        end else begin
            fill <= fill_next;
            enq_ready <= enable & !hold & (fill_next < 2'(DEPTH));
        end
    end

    always_ff @(posedge clk) begin
        skid <= skid_next;
    end

    // CREDITS
    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            credit_next[b] = credit[b]
                           - {2'b0, dispatch && skid[0].bank == 4'(b)}
                           + {2'b0, credit_pop[b]}
                           + {2'b0, credit_merge[b]};
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            if (rst) begin
                credit[b] <= 3'(CREDITS);
            end else begin
                credit[b] <= credit_next[b];
            end
        end
    end

    // DRAINED
    // Taken from the next state, so a word accepted at an edge already clears its
    // bank's flag after that edge, ahead of any flow access the bank could start.
    always_ff @(posedge clk) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            if (rst) begin
                drained[b] <= 1'b1;
            end else begin
                drained[b] <= credit_next[b] == 3'(CREDITS)
                            && !(fill_next > 2'd0 && skid_next[0].bank == 4'(b))
                            && !(fill_next > 2'd1 && skid_next[1].bank == 4'(b));
            end
        end
    end

    // DISPATCH
    always_ff @(posedge clk) begin
        if (rst) begin
            push <= '0;
            invalid_enq <= 1'b0;
        end else begin
            for (int b = 0; b < NUM_BANKS; b++) begin
                push[b] <= dispatch && skid[0].bank == 4'(b);
            end
            invalid_enq <= accept & !in_id_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (dispatch) begin
            push_row <= skid[0].row;
            push_count <= skid[0].count;
        end
    end

endmodule
