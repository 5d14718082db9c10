// Enqueue skid buffer that dispatches words to the banks' queues against credits.
module egs_enq #(
    parameter int NUM_BANKS = 12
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
        logic [3:0] count;      // 0 stands for 16
        logic [7:0] row;
        logic [3:0] index;
    } enq_word_t;

    function automatic logic [3:0] bank_of(input logic [7:0] row, input logic [3:0] index);
        logic [8:0] sum;
        sum = {1'b0, row} + {5'b0, index};
        bank_of = 4'(int'(sum) % NUM_BANKS);
    endfunction

    // INTAKE
    // The word is stored as it arrives and decoded behind the skid registers, because
    // the simulator can leave a net fed by enq_data alone at its time-zero value when the
    // testbench drives the port through a virtual interface.
    enq_word_t  in_word;
    logic       in_id_valid;
    logic       accept;
    logic       take;

    assign in_word = enq_data;
    assign in_id_valid = int'(in_word.index) < NUM_BANKS;

    assign accept = enq_valid & enq_ready;
    assign take = accept & in_id_valid;

    // SKID BUFFER
    enq_word_t    skid [DEPTH];
    logic [1:0]   fill;
    logic [1:0]   fill_kept;
    logic [1:0]   fill_next;
    enq_word_t    skid_next [DEPTH];
    logic         dispatch;

    logic [3:0]   skid_bank [DEPTH];
    logic [3:0]   skid_next_bank [DEPTH];

    logic [2:0]   credit [NUM_BANKS];
    logic [2:0]   credit_next [NUM_BANKS];
    logic [NUM_BANKS-1:0] has_credit;

    always_comb begin
        for (int k = 0; k < DEPTH; k++) begin
            skid_bank[k] = bank_of(skid[k].row, skid[k].index);
            skid_next_bank[k] = bank_of(skid_next[k].row, skid_next[k].index);
        end
    end

    always_comb begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            has_credit[b] = credit[b] != 3'd0;
        end
    end

    assign dispatch = (fill != 2'd0) & has_credit[skid_bank[0]];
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
                           - {2'b0, dispatch && skid_bank[0] == 4'(b)}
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
                            && !(fill_next > 2'd0 && skid_next_bank[0] == 4'(b))
                            && !(fill_next > 2'd1 && skid_next_bank[1] == 4'(b));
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
                push[b] <= dispatch && skid_bank[0] == 4'(b);
            end
            invalid_enq <= accept & !in_id_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (dispatch) begin
            push_row <= skid[0].row;
            push_count <= (skid[0].count == 4'd0) ? 5'd16 : {1'b0, skid[0].count};
        end
    end

endmodule
