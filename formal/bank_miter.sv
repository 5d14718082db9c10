// Two flow banks, one of them mutated, under the inputs that the rest of the block can give them.
module bank_miter #(
    parameter int BANK_INDEX = 0
) (
    input  logic        clk,

    // Window broadcast
    input  logic        win_offered,
    input  logic        win_read,
    input  logic [7:0]  win_row,
    input  logic [15:0] win_now,

    // Verdict
    input  logic        verdict_offered,
    input  logic        verdict_due_offered,
    input  logic [3:0]  verdict_bank_offered,

    // Enqueue port, and the queue of a second bank that takes words at will
    input  logic        enq_valid,
    input  logic [15:0] enq_data,
    input  logic        other_pop_offered,

    // Flow access from the register file
    input  logic        access_start,
    input  logic        access_write,
    input  logic [7:0]  access_row,
    input  logic [63:0] access_wdata,
    input  logic [63:0] access_wmask,

    // Read data of both SRAMs
    input  logic [63:0] sram_rdata
);

    localparam int NUM_BANKS = 12;
    localparam int READ_TO_VERDICT = 7;    // P4 to P11
    localparam int CAND_TO_VERDICT = 4;    // candidate registered at P6, seen at P11

    // RESET
    // A core reset flushes every table, queue and pipeline, so a trace with a
    // later reset is a trace from a new start.
    logic rst = 1'b1;

    always_ff @(posedge clk) begin
        rst <= 1'b0;
    end

    // BANK OUTPUTS
    logic [44:0] cand [2];
    logic [1:0]  credit_pop;
    logic [1:0]  credit_merge;
    logic [1:0]  acc_done;
    logic [63:0] acc_rdata [2];
    logic [1:0]  underflow;
    logic [1:0]  overflow;
    logic [1:0]  invalid_period;

    // INPUT RULES
    // Each rule is built into the logic rather than assumed, so that every
    // value of the miter's inputs gives a trace that the block allows.

    // Placements
    // A placement starts at most every second cycle (Nerja-EGS specification,
    // Placement pipeline). Row and now are free, because one-row containers can
    // put any row in any window and now differs between containers.
    logic win_valid;
    logic win_last;

    assign win_valid = win_offered & !rst & !win_last;

    always_ff @(posedge clk) begin
        win_last <= win_valid;
    end

    // Verdicts
    // Every placement sends a verdict to every bank exactly 7 cycles after its
    // read, whether or not it had a window. Only a placement with a window can
    // have a winner, and a bank wins only with a candidate that it offered (a
    // withheld bank, a disabled flow and an invalid period offer none). A due
    // grant is a won grant.
    logic [READ_TO_VERDICT-1:0] valid_pipe;
    logic [READ_TO_VERDICT-1:0] read_pipe;
    logic [CAND_TO_VERDICT-1:0] cand_pipe;
    logic                       verdict_won;
    logic                       verdict_due;
    logic [3:0]                 verdict_bank;
    logic [6:0]                 vrd;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
            cand_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[READ_TO_VERDICT-2:0], win_valid};
            cand_pipe <= {cand_pipe[CAND_TO_VERDICT-2:0], cand[0][0]};
        end
        read_pipe <= {read_pipe[READ_TO_VERDICT-2:0], win_valid & win_read};
    end

    assign verdict_bank = (32'(verdict_bank_offered) < NUM_BANKS) ? verdict_bank_offered : 4'd0;
    assign verdict_won = verdict_offered & valid_pipe[READ_TO_VERDICT-1] & read_pipe[READ_TO_VERDICT-1] &
                         ((verdict_bank != 4'(BANK_INDEX)) | cand_pipe[CAND_TO_VERDICT-1]);
    assign verdict_due = verdict_due_offered & verdict_won;
    assign vrd = {verdict_bank, verdict_due, verdict_won, valid_pipe[READ_TO_VERDICT-1]};

    // Enqueue
    // The block's own skid buffer sends the words, here for two banks. The
    // second one stands for the other eleven: it returns a credit whenever it
    // holds a word, so its words at the head of the buffer hold this bank's
    // words back for any time, as a bank without room does. The block is taken
    // as enabled throughout, because disabling it only holds words back.
    logic       other_pop;
    logic [1:0] enq_push;
    logic [7:0] enq_row;
    logic [4:0] enq_count;
    logic [1:0] enq_drained;
    logic       enq_ready;
    logic       enq_hold;
    logic       unused_invalid;

    egs_enq #(.NUM_BANKS(2)) u_enq (
        .clk          (clk),
        .rst          (rst),
        .enable       (1'b1),
        .hold         (enq_hold),
        .enq_valid    (enq_valid),
        .enq_ready    (enq_ready),
        .enq_data     (enq_data),
        .push         (enq_push),
        .push_row     (enq_row),
        .push_count   (enq_count),
        .credit_pop   ({other_pop, credit_pop[0]}),
        .credit_merge ({1'b0, credit_merge[0]}),
        .drained      (enq_drained),
        .invalid_enq  (unused_invalid)
    );

    assign other_pop = other_pop_offered & (u_enq.credit[1] < 3'd4);

    // Flow access
    // As the register file does it: the enqueue hold rises, the request follows
    // an edge later with its row, data and mask held, and both fall at the edge
    // at which the bank reports the access done. The register file then answers
    // the bridge and decodes the next access, which takes at least three edges.
    logic        acc_req;
    logic        acc_write;
    logic [7:0]  acc_row;
    logic [63:0] acc_wdata;
    logic [63:0] acc_wmask;
    logic [1:0]  acc_gap;

    always_ff @(posedge clk) begin
        if (rst) begin
            enq_hold <= 1'b0;
            acc_req <= 1'b0;
            acc_gap <= '0;
        end else if (acc_req) begin
            if (acc_done[0]) begin
                enq_hold <= 1'b0;
                acc_req <= 1'b0;
                acc_gap <= '0;
            end
        end else if (enq_hold) begin
            acc_req <= 1'b1;
        end else if (acc_gap != 2'd3) begin
            acc_gap <= acc_gap + 2'd1;
        end else if (access_start) begin
            enq_hold <= 1'b1;
            acc_write <= access_write;
            acc_row <= access_row;
            acc_wdata <= access_wdata;
            acc_wmask <= access_wmask;
        end
    end

    // BANKS
    egs_bank #(
        .BANK_INDEX (BANK_INDEX),
        .NUM_BANKS  (NUM_BANKS)
    ) u_original (
        .clk              (clk),
        .rst              (rst),
        .win_valid        (win_valid),
        .win_read         (win_read),
        .win_row          (win_row),
        .win_now          (win_now),
        .cand             (cand[0]),
        .vrd              (vrd),
        .enq_push         (enq_push[0]),
        .enq_row          (enq_row),
        .enq_count        (enq_count),
        .enq_credit_pop   (credit_pop[0]),
        .enq_credit_merge (credit_merge[0]),
        .enq_drained      (enq_drained[0]),
        .acc_req          (acc_req),
        .acc_write        (acc_write),
        .acc_row          (acc_row),
        .acc_wdata        (acc_wdata),
        .acc_wmask        (acc_wmask),
        .acc_done         (acc_done[0]),
        .acc_rdata        (acc_rdata[0]),
        .depth_underflow  (underflow[0]),
        .depth_overflow   (overflow[0]),
        .invalid_period   (invalid_period[0])
    );

    egs_bank_mutant #(
        .BANK_INDEX (BANK_INDEX),
        .NUM_BANKS  (NUM_BANKS)
    ) u_mutant (
        .clk              (clk),
        .rst              (rst),
        .win_valid        (win_valid),
        .win_read         (win_read),
        .win_row          (win_row),
        .win_now          (win_now),
        .cand             (cand[1]),
        .vrd              (vrd),
        .enq_push         (enq_push[0]),
        .enq_row          (enq_row),
        .enq_count        (enq_count),
        .enq_credit_pop   (credit_pop[1]),
        .enq_credit_merge (credit_merge[1]),
        .enq_drained      (enq_drained[0]),
        .acc_req          (acc_req),
        .acc_write        (acc_write),
        .acc_row          (acc_row),
        .acc_wdata        (acc_wdata),
        .acc_wmask        (acc_wmask),
        .acc_done         (acc_done[1]),
        .acc_rdata        (acc_rdata[1]),
        .depth_underflow  (underflow[1]),
        .depth_overflow   (overflow[1]),
        .invalid_period   (invalid_period[1])
    );

    // OUTPUTS
    // The tournament and the stations read candidate data only while it is
    // valid, and the register file takes the read data only with the done flag
    // of a read. Every other output counts in every cycle, and so do the SRAM
    // pins that change what an SRAM holds or returns.
    always_comb begin
        if (!rst) begin
            assert (cand[0][0] == cand[1][0]);
            if (cand[0][0]) begin
                assert (cand[0] == cand[1]);
            end
            assert (credit_pop[0] == credit_pop[1]);
            assert (credit_merge[0] == credit_merge[1]);
            assert (acc_done[0] == acc_done[1]);
            if (acc_done[0] & !acc_write) begin
                assert (acc_rdata[0] == acc_rdata[1]);
            end
            assert (underflow[0] == underflow[1]);
            assert (overflow[0] == overflow[1]);
            assert (invalid_period[0] == invalid_period[1]);

            assert (u_original.sram_ce == u_mutant.sram_ce);
            if (u_original.sram_ce) begin
                assert (u_original.sram_we == u_mutant.sram_we);
                assert (u_original.sram_addr == u_mutant.sram_addr);
                if (u_original.sram_we) begin
                    assert (u_original.sram_wdata == u_mutant.sram_wdata);
                end
            end
        end
    end

endmodule
