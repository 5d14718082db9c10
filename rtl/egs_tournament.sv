// Win lookahead and two-stage choice of the grant among the window candidates.
module egs_tournament #(
    parameter int NUM_BANKS = 12
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    lookahead_off,

    input  logic                    plc_valid,
    input  logic                    plc_read,
    input  logic [7:0]              plc_row,
    input  logic [3:0]              plc_rot,
    input  logic [1:0]              plc_seq,
    input  logic [5:0]              plc_pos,

    input  logic [NUM_BANKS*45-1:0] cand,

    output logic                    grant_valid,
    output logic [19:0]             grant_data,
    output logic [6:0]              vrd
);

    localparam int GROUPS = (NUM_BANKS + 3) / 4;
    localparam int PAIRS = (NUM_BANKS + 1) / 2;
    localparam int PIPE_WIDTH = 23;

    // PLACEMENT PIPE (P4 TO P7)
    wire [3:0] row_residue = 4'(plc_row % 8'(NUM_BANKS));

    logic [3:0]            pipe_valid;
    logic [PIPE_WIDTH-1:0] pipe [4];
    logic [1:0]            pipe_seq [3];

    always_ff @(posedge clk) begin
        pipe[0] <= {plc_read, plc_row, row_residue, plc_rot, plc_pos};
        pipe_seq[0] <= plc_seq;
        for (int stage = 1; stage < 4; stage++) begin
            pipe[stage] <= pipe[stage - 1];
        end
        for (int stage = 1; stage < 3; stage++) begin
            pipe_seq[stage] <= pipe_seq[stage - 1];
        end
        if (rst) begin
            pipe_valid <= 4'd0;
        end else begin
            pipe_valid <= {pipe_valid[2:0], plc_valid};
        end
    end

    wire [7:0] p6_row = pipe[2][21:14];
    wire [1:0] p6_seq = pipe_seq[2];

    wire       p7_valid = pipe_valid[3];
    wire       p7_read = pipe[3][22];
    wire [7:0] p7_row = pipe[3][21:14];
    wire [3:0] p7_residue = pipe[3][13:10];
    wire [3:0] p7_rot = pipe[3][9:6];
    wire [5:0] p7_pos = pipe[3][5:0];

    // Verdict counts that leave one or two earlier placements unseen, decoded a cycle
    // early so the sequence number does not fan out to every bank in stage 1.
    logic [3:0] behind_one;
    logic [3:0] behind_two;

    always_ff @(posedge clk) begin
        for (int count = 0; count < 4; count++) begin
            behind_one[count] <= p6_seq - 2'(count) != 2'd0;
            behind_two[count] <= p6_seq - 2'(count) >= 2'd2;
        end
    end

    // HISTORY OF THE LAST TWO PLACEMENTS
    logic [1:0] history_won;
    logic [1:0] history_due;
    logic [3:0] history_bank [2];
    logic [7:0] history_row [2];

    // Flows of the history that the placement at P7 would see, one bit per bank
    logic [NUM_BANKS-1:0] match_0;
    logic [NUM_BANKS-1:0] match_1;

    // WIN LOOKAHEAD (STAGE 1)
    logic [NUM_BANKS-1:0] eligible;
    logic [NUM_BANKS-1:0] due;
    logic [NUM_BANKS-1:0] late;         // bank below the rotation, so it ranks after the others
    logic [11:0]          slack [NUM_BANKS];

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
        wire [44:0] word = cand[45*b +: 45];

        wire       hit_0 = match_0[b] && behind_one[word[44:43]];
        wire       hit_1 = match_1[b] && behind_two[word[44:43]];
        wire [1:0] wins = {1'b0, hit_0} + {1'b0, hit_1};
        wire [1:0] due_wins = {1'b0, hit_0 && history_due[0]} + {1'b0, hit_1 && history_due[1]};

        logic backlogged;
        logic due_then;

        always_comb begin
            case (wins)
                2'd0: backlogged = word[4];
                2'd1: backlogged = word[5];
                default: backlogged = word[6];
            endcase
            case (due_wins)
                2'd0: due_then = word[1];
                2'd1: due_then = word[2];
                default: due_then = word[3];
            endcase
            case (due_wins)
                2'd0: slack[b] = word[18:7];
                2'd1: slack[b] = word[30:19];
                default: slack[b] = word[42:31];
            endcase
        end

        assign eligible[b] = word[0] && backlogged;
        assign due[b] = eligible[b] && due_then;
        if (b == NUM_BANKS - 1) begin : g_last
            assign late[b] = 1'b0;
        end else begin : g_other
            assign late[b] = 4'(b) < p7_rot;
        end
    end

    // PARTIAL REDUCTIONS (P8)
    logic              p8_valid;
    logic              p8_read;
    logic [7:0]        p8_row;
    logic [3:0]        p8_residue;
    logic [5:0]        p8_pos;

    always_ff @(posedge clk) begin
        p8_read <= p7_read;
        p8_row <= p7_row;
        p8_residue <= p7_residue;
        p8_pos <= p7_pos;
        if (rst) begin
            p8_valid <= 1'b0;
        end else begin
            p8_valid <= p7_valid;
        end
    end

    // First due in groups of four: early members in bank order, then late ones
    logic [GROUPS-1:0] group_due_early;
    logic [GROUPS-1:0] group_due;
    logic [1:0]        group_due_member [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int FIRST = 4 * g;
        localparam int MEMBERS = (NUM_BANKS - FIRST < 4) ? NUM_BANKS - FIRST : 4;

        wire [MEMBERS-1:0] member_due = due[FIRST +: MEMBERS];
        wire [MEMBERS-1:0] member_late = late[FIRST +: MEMBERS];
        wire [MEMBERS-1:0] due_early = member_due & ~member_late;
        wire [MEMBERS-1:0] due_order = (due_early != '0) ? due_early : member_due;

        logic [1:0] due_member;

        always_comb begin
            due_member = 2'd0;
            for (int i = MEMBERS - 1; i >= 0; i--) begin
                if (due_order[i]) begin
                    due_member = 2'(i);
                end
            end
        end

        always_ff @(posedge clk) begin
            group_due_early[g] <= due_early != '0;
            group_due[g] <= member_due != '0;
            group_due_member[g] <= due_member;
        end
    end

    // Most slack in pairs, ties to the lower rank
    // Eligibility is compared apart from the slack and ahead of it. A station that has
    // never held a valid candidate keeps unwritten data, which one wide compare would
    // turn into an unknown winner in four-state simulation.
    logic [PAIRS-1:0] pair_eligible;
    logic [11:0]      pair_slack [PAIRS];
    logic [PAIRS-1:0] pair_late;
    logic [PAIRS-1:0] pair_upper;       // the odd bank of the pair leads

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        localparam int LOWER = 2 * p;

        if (LOWER + 1 < NUM_BANKS) begin : g_two
            wire [12:0] lower_rank = {slack[LOWER], !late[LOWER]};
            wire [12:0] upper_rank = {slack[LOWER + 1], !late[LOWER + 1]};
            wire        upper = (eligible[LOWER] != eligible[LOWER + 1]) ? eligible[LOWER + 1]
                                                                          : upper_rank > lower_rank;

            logic        eligible_q;
            logic [11:0] slack_q;
            logic        late_q;
            logic        upper_q;

            always_ff @(posedge clk) begin
                eligible_q <= eligible[LOWER] || eligible[LOWER + 1];
                slack_q <= upper ? slack[LOWER + 1] : slack[LOWER];
                late_q <= upper ? late[LOWER + 1] : late[LOWER];
                upper_q <= upper;
            end

            assign pair_eligible[p] = eligible_q;
            assign pair_slack[p] = slack_q;
            assign pair_late[p] = late_q;
            assign pair_upper[p] = upper_q;
        end else begin : g_one
            logic        eligible_q;
            logic [11:0] slack_q;
            logic        late_q;

            always_ff @(posedge clk) begin
                eligible_q <= eligible[LOWER];
                slack_q <= slack[LOWER];
                late_q <= late[LOWER];
            end

            assign pair_eligible[p] = eligible_q;
            assign pair_slack[p] = slack_q;
            assign pair_late[p] = late_q;
            assign pair_upper[p] = 1'b0;
        end
    end

    // FINAL CHOICE (STAGE 2)
    wire any_due = group_due != '0;
    wire any_eligible = pair_eligible != '0;
    wire [GROUPS-1:0] due_order = (group_due_early != '0) ? group_due_early : group_due;

    logic [3:0] due_bank;

    always_comb begin
        due_bank = 4'd0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
            if (due_order[g]) begin
                due_bank = {2'(g), group_due_member[g]};
            end
        end
    end

    // Every pair of pairs compared at once
    logic [12:0]      pair_rank [PAIRS];
    logic [PAIRS-1:0] pair_ahead [PAIRS];
    logic [PAIRS-1:0] pair_best;
    logic [3:0]       slack_bank;

    always_comb begin
        for (int p = 0; p < PAIRS; p++) begin
            pair_rank[p] = {pair_slack[p], !pair_late[p]};
        end
        for (int p = 0; p < PAIRS; p++) begin
            for (int q = 0; q < PAIRS; q++) begin
                pair_ahead[p][q] = (p < q) && ((pair_eligible[p] != pair_eligible[q]) ? pair_eligible[p]
                                                                                      : pair_rank[p] >= pair_rank[q]);
            end
        end
        for (int p = 0; p < PAIRS; p++) begin
            pair_best[p] = 1'b1;
            for (int q = 0; q < PAIRS; q++) begin
                if (q < p) begin
                    pair_best[p] = pair_best[p] && !pair_ahead[q][p];
                end else if (q > p) begin
                    pair_best[p] = pair_best[p] && pair_ahead[p][q];
                end
            end
        end
        slack_bank = 4'd0;
        for (int p = 0; p < PAIRS; p++) begin
            if (pair_best[p]) begin
                slack_bank = slack_bank | {3'(p), pair_upper[p]};
            end
        end
    end

    wire [3:0] win_bank = any_due ? due_bank : slack_bank;
    wire       won = p8_read && (any_due || any_eligible);
    wire       due_grant = p8_read && any_due;

    logic [1:0] kind;

    always_comb begin
        if (!p8_read) begin
            kind = 2'd3;
        end else if (any_due) begin
            kind = 2'd0;
        end else if (any_eligible) begin
            kind = 2'd1;
        end else begin
            kind = 2'd2;
        end
    end

    // Index of the winner within its row
    wire [4:0] offset = {1'b0, win_bank} - {1'b0, p8_residue};
    wire [3:0] index = offset[4] ? 4'(offset + 5'(NUM_BANKS)) : offset[3:0];
    wire [11:0] flow = won ? {p8_row, index} : 12'd0;

    // GRANT AND VERDICT (P9)
    always_ff @(posedge clk) begin
        grant_data <= {kind, flow, p8_pos};
        vrd[6:1] <= {win_bank, due_grant, won};
        if (rst) begin
            grant_valid <= 1'b0;
            vrd[0] <= 1'b0;
        end else begin
            grant_valid <= p8_valid;
            vrd[0] <= p8_valid;
        end
    end

    // MATCH PRECOMPUTE
    // The rows and banks are compared one cycle early, against the history as it stands
    // after this edge, to keep them out of stage 1.
    wire       next_won_0 = p8_valid ? won : history_won[0];
    wire       next_won_1 = p8_valid ? history_won[0] : history_won[1];
    wire [3:0] next_bank_0 = p8_valid ? win_bank : history_bank[0];
    wire [3:0] next_bank_1 = p8_valid ? history_bank[0] : history_bank[1];
    wire [7:0] next_row_0 = p8_valid ? p8_row : history_row[0];
    wire [7:0] next_row_1 = p8_valid ? history_row[0] : history_row[1];
    wire       next_seen_0 = !lookahead_off && next_won_0 && next_row_0 == p6_row;
    wire       next_seen_1 = !lookahead_off && next_won_1 && next_row_1 == p6_row;

    always_ff @(posedge clk) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
            match_0[b] <= next_seen_0 && next_bank_0 == 4'(b);
            match_1[b] <= next_seen_1 && next_bank_1 == 4'(b);
        end
    end

    // History moves at the P9 edge of every placement, which is the P7 edge of the next
    // one at the closest request spacing.
    always_ff @(posedge clk) begin
        if (p8_valid) begin
            history_due <= {history_due[0], due_grant};
            history_bank[0] <= win_bank;
            history_bank[1] <= history_bank[0];
            history_row[0] <= p8_row;
            history_row[1] <= history_row[0];
        end
        if (rst) begin
            history_won <= 2'd0;
        end else if (p8_valid) begin
            history_won <= {history_won[0], won};
        end
    end

endmodule
