// One flow bank with its word store, in-flight table, enqueue queue and credit update.
module egs_bank #(
    parameter int BANK_INDEX = 0,
    parameter int NUM_BANKS  = 12
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        win_valid,
    input  logic        win_read,
    input  logic [7:0]  win_row,
    input  logic [15:0] win_now,
    output logic [44:0] cand,
    input  logic [6:0]  vrd,

    input  logic        enq_push,
    input  logic [7:0]  enq_row,
    input  logic [4:0]  enq_count,
    output logic        enq_credit_pop,
    output logic        enq_credit_merge,
    input  logic        enq_drained,

    input  logic        acc_req,
    input  logic        acc_write,
    input  logic [7:0]  acc_row,
    input  logic [63:0] acc_wdata,
    input  logic [63:0] acc_wmask,
    output logic        acc_done,
    output logic [63:0] acc_rdata,

    output logic        depth_underflow,
    output logic        depth_overflow,
    output logic        invalid_period
);

    localparam int ENTRIES = 7;
    localparam int PLACES  = 4;
    localparam int RECORDS = 3;
    localparam logic [3:0] BANK = 4'(BANK_INDEX);

    typedef struct packed {
        logic [2:0]  spare;
        logic        overflow;
        logic        empty;
        logic        enable;
        logic [13:0] depth;
        logic [19:0] period;
        logic [23:0] due;
    } flow_word_t;

    typedef struct packed {
        logic        read;
        logic [2:0]  entry;
        logic [15:0] now;
    } record_t;

    function automatic flow_word_t select_word(input logic [ENTRIES-1:0] select,
                                               input flow_word_t words [ENTRIES]);
        select_word = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            select_word = select_word | (words[i] & {64{select[i]}});
        end
    endfunction

    function automatic logic [7:0] select_row(input logic [ENTRIES-1:0] select,
                                              input logic [7:0] rows [ENTRIES]);
        select_row = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            select_row = select_row | (rows[i] & {8{select[i]}});
        end
    endfunction

    // Slack in whole positions
    function automatic logic [11:0] whole_positions(input logic [15:0] value);
        if (value[15]) begin
            whole_positions = '0;
        end else if (value[14:12] != '0) begin
            whole_positions = '1;
        end else begin
            whole_positions = value[11:0];
        end
    endfunction

    function automatic logic at_or_below_zero(input logic [23:0] value);
        at_or_below_zero = value[23] | (value == '0);
    endfunction

    // TABLE STATE
    logic [ENTRIES-1:0] entry_valid;
    logic [ENTRIES-1:0] entry_aux;      // taken by an enqueue or APB access
    logic [ENTRIES-1:0] entry_dirty;
    logic [ENTRIES-1:0] fill_select;    // filled from the SRAM at the coming edge
    logic [7:0]         entry_row   [ENTRIES];
    logic [2:0]         entry_reads [ENTRIES];  // placements read, verdict pending
    flow_word_t         entry_word  [ENTRIES];

    logic [ENTRIES-1:0] reusable;       // empty, or released at the coming edge
    logic [ENTRIES-1:0] first_free;
    logic               free_any;
    logic [2:0]         aux_total;
    logic               aux_room;
    logic [2:0]         dirty_total;
    logic               dirty_room;
    logic [ENTRIES-1:0] held;
    logic [ENTRIES-1:0] oldest;         // next dirty entry to write back

    // FREE ENTRIES
    // An entry released at an edge is allocated at that same edge, because the
    // scheduler has no entry to spare for the release.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            reusable[i] = !entry_valid[i] |
                          (!entry_dirty[i] & (entry_reads[i] == '0) & !fill_select[i] & !held[i]);
        end
    end

    always_comb begin
        first_free = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (reusable[i]) begin
                first_free = '0;
                first_free[i] = 1'b1;
            end
        end
    end

    assign free_any = reusable != '0;

    // Auxiliary count
    always_comb begin
        aux_total = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            aux_total = aux_total + {2'b0, entry_valid[i] & entry_aux[i]};
        end
    end

    assign aux_room = aux_total < 3'd2;

    // Dirty count
    // An enqueue or APB change may not make a clean entry dirty while two entries
    // wait for write-back. Enqueue hits need no port, so a stream of them could
    // otherwise keep entries dirty faster than the free port edges write them back
    // and leave a placement without a free entry.
    always_comb begin
        dirty_total = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            dirty_total = dirty_total + {2'b0, entry_dirty[i]};
        end
    end

    assign dirty_room = dirty_total < 3'd2;

    // P4 LOOKUP
    logic               placement_read;
    logic [ENTRIES-1:0] lookup_hit;
    logic [ENTRIES-1:0] sched_alloc;

    assign placement_read = win_valid & win_read;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            lookup_hit[i] = placement_read & entry_valid[i] & (entry_row[i] == win_row);
        end
    end

    assign sched_alloc = (placement_read && lookup_hit == '0) ? first_free : '0;

    // Placement registers
    logic               p4_strobe;      // placement registered at P4
    logic               p5_strobe;      // evaluation cycle
    logic               p4_read;
    logic [ENTRIES-1:0] p4_select;
    logic [15:0]        p4_now;

    always_ff @(posedge clk) begin
        if (rst) begin
            p4_strobe <= 1'b0;
            p5_strobe <= 1'b0;
        end else begin
            p4_strobe <= win_valid;
            p5_strobe <= p4_strobe;
        end
        if (win_valid) begin
            p4_read <= win_read;
            p4_select <= lookup_hit | sched_alloc;
        end
    end

    always_ff @(posedge clk) begin
        if (win_valid) begin
            p4_now <= win_now;
        end
    end

    // RECORD FIFO
    // The record is written from the P4 registers one edge after the read and
    // leaves at the verdict, so slot 0 always holds the next verdict's placement.
    record_t            record      [RECORDS];
    record_t            record_next [RECORDS];
    logic [RECORDS-1:0] record_valid;
    logic [RECORDS-1:0] record_kept;
    logic [RECORDS-1:0] record_load;
    logic               record_push;
    logic               record_pop;
    record_t            record_new;

    // Push and pop
    assign record_push = p4_strobe;
    assign record_pop = vrd[0];

    always_comb begin
        record_new.read = p4_read;
        record_new.now = p4_now;
        record_new.entry = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (p4_select[i]) begin
                record_new.entry = record_new.entry | 3'(i);
            end
        end
    end

    // Shift toward slot 0
    assign record_kept = record_pop ? (record_valid >> 1) : record_valid;
    assign record_load = {RECORDS{record_push}} & ~record_kept & {record_kept[RECORDS-2:0], 1'b1};

    always_comb begin
        for (int s = 0; s < RECORDS - 1; s++) begin
            record_next[s] = record_load[s] ? record_new : record[s + 1];
        end
        record_next[RECORDS-1] = record_new;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            record_valid <= '0;
        end else begin
            record_valid <= record_kept | record_load;
        end
    end

    for (genvar s = 0; s < RECORDS; s++) begin : g_record
        record_t slot;

        always_ff @(posedge clk) begin
            if (record_pop | record_load[s]) begin
                slot <= record_next[s];
            end
        end

        assign record[s] = slot;
    end

    // P6 EVALUATION
    flow_word_t  eval_word;
    flow_word_t  exam_word;
    logic        examine;
    logic        eval_ok;
    logic [23:0] now_due;
    logic [23:0] gap;                 // due - now
    logic signed [23:0] gap_beyond;   // due - now - period - 1
    logic [23:0] gap_one;             // due - now + period
    logic [23:0] gap_two;             // due - now + 2 periods
    logic        returning;
    logic        ahead;
    logic        rule_due;
    logic        exam_due;
    logic        exam_empty;
    logic        withhold;
    logic [2:0]  due_flags;
    logic [2:0]  backlog;
    logic [11:0] slack_zero;
    logic [11:0] slack_one;
    logic [11:0] slack_two;
    logic [1:0]  vcount;

    assign eval_word = select_word(p4_select, entry_word);
    assign examine = p5_strobe & p4_read;
    assign eval_ok = eval_word.enable & (eval_word.period[19:8] != '0);
    assign now_due = {p4_now, 8'h00};

    // Every difference is taken straight from the word so the adders run side by side.
    assign gap = {eval_word.due[23:8] - p4_now, eval_word.due[7:0]};
    assign gap_beyond = eval_word.due - now_due - {4'h0, eval_word.period} - 24'd1;
    assign gap_one = eval_word.due - now_due + {4'h0, eval_word.period};
    assign gap_two = eval_word.due - now_due + {3'h0, eval_word.period, 1'b0};

    // Entry and ahead rules
    assign returning = eval_word.empty & (eval_word.depth != '0);
    assign ahead = !gap[23] & (gap_beyond >= 0);
    assign rule_due = ahead | (returning & gap[23]);
    assign exam_due = examine & eval_ok & rule_due;
    assign exam_empty = examine & eval_ok & returning;

    always_comb begin
        exam_word = eval_word;
        if (exam_due) begin
            exam_word.due = now_due;
        end
        if (exam_empty) begin
            exam_word.empty = 1'b0;
        end
    end

    // Results for 0, 1 and 2 unseen wins
    assign due_flags[0] = rule_due | at_or_below_zero(gap);
    assign due_flags[1] = !rule_due & at_or_below_zero(gap_one);
    assign due_flags[2] = !rule_due & at_or_below_zero(gap_two);

    assign slack_zero = rule_due ? 12'd0 : whole_positions(gap[23:8]);
    assign slack_one = rule_due ? eval_word.period[19:8] : whole_positions(gap_one[23:8]);
    assign slack_two = !rule_due ? whole_positions(gap_two[23:8]) :
                       eval_word.period[19] ? 12'hfff : eval_word.period[18:7];

    assign backlog[0] = eval_word.depth != '0;
    assign backlog[1] = eval_word.depth[13:1] != '0;
    assign backlog[2] = (eval_word.depth[13:2] != '0) | (&eval_word.depth[1:0]);

    // CANDIDATE
    logic        cand_valid;
    logic [43:0] cand_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            cand_valid <= 1'b0;
            invalid_period <= 1'b0;
        end else begin
            cand_valid <= examine & eval_ok & !withhold;
            invalid_period <= examine & eval_word.enable & (eval_word.period[19:8] == '0);
        end
    end

    always_ff @(posedge clk) begin
        if (examine) begin
            cand_data <= {vcount, slack_two, slack_one, slack_zero, backlog, due_flags};
        end
    end

    assign cand = {cand_data, cand_valid};

    // P11 VERDICT
    logic [ENTRIES-1:0] record_select;
    logic [ENTRIES-1:0] verdict_target;
    logic [ENTRIES-1:0] verdict_change;
    flow_word_t         verdict_word;
    flow_word_t         granted_word;
    logic [7:0]         verdict_row;
    logic               verdict_here;
    logic               verdict_win;
    logic [15:0]        floor_now;     // now - 2^14 positions
    logic signed [15:0] floor_margin;
    logic signed [15:0] exam_margin;
    logic [23:0]        grant_due;
    logic [23:0]        grant_floor;
    logic [23:0]        grant_now;
    logic               exam_same;
    logic               clear_same;

    // Target entry
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            record_select[i] = record_valid[0] & record[0].read & (record[0].entry == 3'(i));
        end
    end

    assign verdict_word = select_word(record_select, entry_word);
    assign verdict_row = select_row(record_select, entry_row);
    assign verdict_here = vrd[0] & vrd[1] & (vrd[6:3] == BANK);

    // A disabled flow is never changed, also when it was disabled after its examination.
    assign verdict_win = verdict_here & verdict_word.enable;
    assign verdict_target = {ENTRIES{vrd[0]}} & record_select;
    assign verdict_change = {ENTRIES{verdict_win}} & record_select;

    // Grant arithmetic
    assign floor_now = record[0].now - 16'h4000;
    assign floor_margin = verdict_word.due[23:8] - floor_now;
    assign exam_margin = p4_now - floor_now;
    assign grant_due = verdict_word.due + {4'h0, verdict_word.period};
    assign grant_floor = {floor_now + {4'h0, verdict_word.period[19:8]}, verdict_word.period[7:0]};
    assign grant_now = {p4_now + {4'h0, verdict_word.period[19:8]}, verdict_word.period[7:0]};

    // An examination write to the same entry at this edge is applied first, so
    // the grant is charged against the examined word.
    assign exam_same = exam_due & ((p4_select & record_select) != '0);
    assign clear_same = exam_empty & ((p4_select & record_select) != '0);

    always_comb begin
        granted_word = verdict_word;
        if (vrd[2]) begin
            if (exam_same) begin
                granted_word.due = (exam_margin < 0) ? grant_floor : grant_now;
            end else begin
                granted_word.due = (floor_margin < 0) ? grant_floor : grant_due;
            end
        end else if (exam_same) begin
            granted_word.due = now_due;
        end
        granted_word.depth = (verdict_word.depth == '0) ? '0 : verdict_word.depth - 14'd1;
        granted_word.empty = (verdict_word.depth <= 14'd1) | (verdict_word.empty & !clear_same);
    end

    // Verdict count and underflow
    always_ff @(posedge clk) begin
        if (rst) begin
            vcount <= '0;
            depth_underflow <= 1'b0;
        end else begin
            vcount <= vcount + {1'b0, vrd[0]};
            depth_underflow <= verdict_win & (verdict_word.depth == '0);
        end
    end

    // ENQUEUE QUEUE
    logic              arrival_valid;
    logic [7:0]        arrival_row;
    logic [4:0]        arrival_count;
    logic [PLACES-1:0] queue_valid;
    logic [PLACES-1:0] queue_last;     // youngest word of its row
    logic [7:0]        queue_row   [PLACES];
    logic [7:0]        queue_count [PLACES];
    logic [1:0]        queue_head;
    logic [2:0]        queue_used;
    logic [1:0]        queue_tail;
    logic [PLACES-1:0] queue_match;
    logic [8:0]        merged_count [PLACES];
    logic [PLACES-1:0] merge_into;
    logic [PLACES-1:0] append_at;
    logic              append;
    logic              head_valid;
    logic [7:0]        head_row;
    logic [7:0]        head_count;
    logic              enq_apply;

    // Arrival register
    always_ff @(posedge clk) begin
        if (rst) begin
            arrival_valid <= 1'b0;
        end else begin
            arrival_valid <= enq_push;
        end
        if (enq_push) begin
            arrival_row <= enq_row;
            arrival_count <= enq_count;
        end
    end

    // Head and tail
    assign queue_tail = queue_head + queue_used[1:0];
    assign head_valid = queue_used != '0;
    assign head_row = queue_row[queue_head];
    assign head_count = queue_count[queue_head];

    // A word merges only into the youngest word of its row, and never into a head
    // that leaves at this edge.
    always_comb begin
        for (int s = 0; s < PLACES; s++) begin
            queue_match[s] = queue_valid[s] & queue_last[s] & (queue_row[s] == arrival_row);
            merged_count[s] = {1'b0, queue_count[s]} + {4'b0, arrival_count};
            merge_into[s] = arrival_valid & queue_match[s] & !merged_count[s][8] &
                            !(enq_apply & (queue_head == 2'(s)));
        end
    end

    assign append = arrival_valid & (merge_into == '0);

    always_comb begin
        for (int s = 0; s < PLACES; s++) begin
            append_at[s] = append & (queue_tail == 2'(s));
        end
    end

    // Places
    always_ff @(posedge clk) begin
        if (rst) begin
            queue_valid <= '0;
            queue_head <= '0;
            queue_used <= '0;
        end else begin
            for (int s = 0; s < PLACES; s++) begin
                queue_valid[s] <= append_at[s] |
                                  (queue_valid[s] & !(enq_apply & (queue_head == 2'(s))));
            end
            queue_head <= queue_head + {1'b0, enq_apply};
            queue_used <= queue_used + {2'b0, append} - {2'b0, enq_apply};
        end
        for (int s = 0; s < PLACES; s++) begin
            queue_last[s] <= append_at[s] | (queue_last[s] & !(append & queue_match[s]));
        end
    end

    for (genvar s = 0; s < PLACES; s++) begin : g_place
        logic [7:0] row;
        logic [7:0] count;

        always_ff @(posedge clk) begin
            if (append_at[s]) begin
                row <= arrival_row;
                count <= {3'b0, arrival_count};
            end else if (merge_into[s]) begin
                count <= merged_count[s][7:0];
            end
        end

        assign queue_row[s] = row;
        assign queue_count[s] = count;
    end

    // Credits
    always_ff @(posedge clk) begin
        if (rst) begin
            enq_credit_pop <= 1'b0;
            enq_credit_merge <= 1'b0;
        end else begin
            enq_credit_pop <= enq_apply;
            enq_credit_merge <= merge_into != '0;
        end
    end

    // APB ACCESS
    logic       acc_active;
    logic       acc_served;
    logic       acc_pending;
    logic       acc_open;
    logic       acc_perform;
    logic [5:0] acc_wait;

    assign acc_pending = acc_active & !acc_served;

    // Behind every earlier enqueue word
    assign acc_open = acc_pending & enq_drained & !head_valid & !arrival_valid &
                      ((fill_select & entry_aux) == '0);

    // Request, wait and completion
    always_ff @(posedge clk) begin
        if (rst) begin
            acc_active <= 1'b0;
            acc_served <= 1'b0;
            acc_wait <= '0;
            acc_done <= 1'b0;
        end else begin
            acc_active <= acc_req;
            acc_served <= acc_active & (acc_served | acc_perform);
            acc_wait <= acc_pending ? acc_wait + {5'b0, !acc_wait[5]} : '0;
            acc_done <= acc_perform;
        end
    end

    // Hot bank
    assign withhold = (queue_used == 3'd4) | acc_wait[5];

    // TABLE ACCESS
    // The queue head and an APB access share one row compare, because an access
    // starts only on an empty queue.
    logic [7:0]         access_row;
    logic [ENTRIES-1:0] access_hit;
    logic               access_any;
    logic [ENTRIES-1:0] exam_target;
    logic [ENTRIES-1:0] takeover;       // a clean idle entry becomes auxiliary
    logic [ENTRIES-1:0] may_change;
    logic               access_ready;
    logic [ENTRIES-1:0] access_change;
    flow_word_t         access_word;
    flow_word_t         changed_word;
    logic [14:0]        depth_sum;
    logic               depth_saturates;

    assign access_row = head_valid ? head_row : acc_row;

    // The entry next in line for write-back takes no change, so that its write-back
    // is not spent on a word that is dirty again at once.
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            access_hit[i] = entry_valid[i] & (entry_row[i] == access_row);
            exam_target[i] = examine & p4_select[i];
            takeover[i] = (entry_reads[i] == '0) & !entry_aux[i] & !entry_dirty[i];
            may_change[i] = !fill_select[i] & !exam_target[i] & !oldest[i] &
                            (!takeover[i] | aux_room) & (entry_dirty[i] | dirty_room);
        end
    end

    assign access_any = access_hit != '0;

    // Changes share the update bus with a winning verdict, so they wait for an edge without one.
    assign access_ready = !verdict_win & ((access_hit & may_change) != '0);
    assign enq_apply = head_valid & access_ready;
    assign acc_perform = acc_open & (acc_write ? access_ready
                                               : ((access_hit & ~fill_select) != '0));
    assign access_change = access_hit & {ENTRIES{enq_apply | (acc_perform & acc_write)}};
    assign access_word = select_word(access_hit, entry_word);

    // Enqueue or masked write
    assign depth_sum = {1'b0, access_word.depth} + {7'b0, head_count};
    assign depth_saturates = depth_sum[14];

    always_comb begin
        if (head_valid) begin
            changed_word = access_word;
            changed_word.depth = depth_saturates ? 14'h3fff : depth_sum[13:0];
            changed_word.overflow = access_word.overflow | depth_saturates;
        end else begin
            changed_word = (access_word & ~acc_wmask) | (acc_wdata & acc_wmask);
            if (!access_word.enable & changed_word.enable) begin
                changed_word.empty = 1'b1;
            end
        end
    end

    // Overflow and read data
    always_ff @(posedge clk) begin
        if (rst) begin
            depth_overflow <= 1'b0;
        end else begin
            depth_overflow <= enq_apply & depth_saturates;
        end
    end

    always_ff @(posedge clk) begin
        if (acc_perform & !acc_write) begin
            acc_rdata <= access_word;
        end
    end

    // PORT SCHEDULE
    // P4 read, verdict write-through, oldest dirty entry, APB access, queue head
    logic               dirty_any;
    logic               write_through;
    logic               flush_ready;
    logic               verdict_flush;
    logic               flush_write;
    logic               write_back;
    logic               port_spare;
    logic               acc_miss;
    logic               enq_miss;
    logic               aux_read;
    logic [ENTRIES-1:0] aux_alloc;
    logic [7:0]         oldest_row;
    flow_word_t         oldest_word;
    logic               sram_ce;
    logic               sram_we;
    logic [7:0]         sram_addr;
    logic [63:0]        sram_wdata;
    logic [63:0]        sram_rdata;

    assign dirty_any = entry_dirty != '0;
    assign write_through = verdict_win & !placement_read;

    // A lost last verdict on a dirty entry writes that entry back at once, so a
    // dirty entry seldom outlives its placements and holds no place in the table.
    always_comb begin
        flush_ready = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            flush_ready = flush_ready |
                          (record_select[i] & entry_dirty[i] & (entry_reads[i] == 3'd1));
        end
    end

    assign verdict_flush = vrd[0] & !verdict_win & flush_ready;
    assign flush_write = verdict_flush & !placement_read;
    assign write_back = dirty_any & !placement_read & !verdict_win & !verdict_flush;
    assign port_spare = !placement_read & !verdict_win & !dirty_any;

    // Auxiliary reads
    assign acc_miss = acc_open & !access_any & aux_room & free_any;
    assign enq_miss = head_valid & !access_any & aux_room & free_any;
    assign aux_read = port_spare & (acc_miss | enq_miss);
    assign aux_alloc = aux_read ? first_free : '0;

    // SRAM port
    assign oldest_row = select_row(oldest, entry_row);
    assign oldest_word = select_word(oldest, entry_word);

    // The port rests in reset, so the SRAM keeps its contents through a core reset.
    assign sram_ce = !rst & (placement_read | verdict_win | dirty_any | acc_miss | enq_miss);
    assign sram_we = !placement_read & (verdict_win | dirty_any);
    assign sram_addr = placement_read                ? win_row :
                       (verdict_win | verdict_flush) ? verdict_row :
                       dirty_any                     ? oldest_row : access_row;
    assign sram_wdata = verdict_win   ? granted_word :
                        verdict_flush ? verdict_word : oldest_word;

    egs_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
    );

    // TABLE UPDATE
    logic [ENTRIES-1:0] update_target;   // verdict or access change, from the update bus
    logic [ENTRIES-1:0] exam_write;      // examination, from the examined word
    logic [ENTRIES-1:0] release_entry;
    logic [ENTRIES-1:0] dirty_next;
    logic [ENTRIES-1:0] became_dirty;
    flow_word_t         update_word;

    assign update_target = verdict_change | access_change;
    assign exam_write = exam_target & ~verdict_change;
    assign update_word = verdict_win ? granted_word : changed_word;

    // Release and dirty state
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            held[i] = access_hit[i] & (head_valid | acc_open) & (entry_aux[i] | aux_room);
            release_entry[i] = entry_valid[i] & !entry_dirty[i] & (entry_reads[i] == '0) &
                               !fill_select[i] & !held[i] & !lookup_hit[i];
            if (verdict_change[i]) begin
                dirty_next[i] = !write_through;
            end else begin
                dirty_next[i] = (entry_dirty[i] & !(write_back & oldest[i]) &
                                 !(flush_write & record_select[i])) |
                                (exam_target[i] & (exam_due | exam_empty)) | access_change[i];
            end
        end
    end

    assign became_dirty = dirty_next & ~entry_dirty;

    // Entry control
    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
            entry_dirty <= '0;
            fill_select <= '0;
            for (int i = 0; i < ENTRIES; i++) begin
                entry_reads[i] <= '0;
            end
        end else begin
            entry_valid <= sched_alloc | aux_alloc | (entry_valid & ~release_entry);
            entry_dirty <= dirty_next;
            fill_select <= sched_alloc | aux_alloc;
            for (int i = 0; i < ENTRIES; i++) begin
                if ((lookup_hit[i] | sched_alloc[i]) & !verdict_target[i]) begin
                    entry_reads[i] <= entry_reads[i] + 3'd1;
                end else if (!(lookup_hit[i] | sched_alloc[i]) & verdict_target[i]) begin
                    entry_reads[i] <= entry_reads[i] - 3'd1;
                end
            end
        end
        for (int i = 0; i < ENTRIES; i++) begin
            entry_aux[i] <= aux_alloc[i] |
                            (!lookup_hit[i] & !sched_alloc[i] &
                             (entry_aux[i] | (access_change[i] & takeover[i])));
            if (sched_alloc[i]) begin
                entry_row[i] <= win_row;
            end else if (aux_alloc[i]) begin
                entry_row[i] <= access_row;
            end
        end
    end

    // Fill, update bus and examined word never select the same entry at one edge,
    // so each word bit is a single AND-OR.
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        flow_word_t word;

        always_ff @(posedge clk) begin
            if (fill_select[i] | update_target[i] | exam_write[i]) begin
                word <= (sram_rdata & {64{fill_select[i]}}) |
                        (update_word & {64{update_target[i]}}) |
                        (exam_word & {64{exam_write[i]}});
            end
        end

        assign entry_word[i] = word;
    end

    // DIRTY AGE
    // older[i][j] (i < j) is set while entry i has been dirty longer than entry j.
    logic [ENTRIES-1:0] older [ENTRIES];

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            for (int j = i + 1; j < ENTRIES; j++) begin
                if (became_dirty[i] & became_dirty[j]) begin
                    older[i][j] <= 1'b1;
                end else if (became_dirty[i]) begin
                    older[i][j] <= 1'b0;
                end else if (became_dirty[j]) begin
                    older[i][j] <= 1'b1;
                end
            end
        end
    end

    // Dirty entries that no placement holds any more are written back first,
    // because each of them keeps an entry from the scheduler.
    logic [ENTRIES-1:0] idle_dirty;
    logic [ENTRIES-1:0] write_candidate;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            idle_dirty[i] = entry_dirty[i] & (entry_reads[i] == '0);
        end
    end

    assign write_candidate = (idle_dirty != '0) ? idle_dirty : entry_dirty;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            oldest[i] = write_candidate[i];
            for (int j = 0; j < ENTRIES; j++) begin
                if (j < i) begin
                    oldest[i] = oldest[i] & !(write_candidate[j] & older[j][i]);
                end else if (j > i) begin
                    oldest[i] = oldest[i] & !(write_candidate[j] & !older[i][j]);
                end
            end
        end
    end

    // INVARIANTS
    a_free_entry: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(placement_read && lookup_hit == '0) || free_any);
    a_one_entry_per_row: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !placement_read || (lookup_hit & (lookup_hit - 1'b1)) == '0);
    a_record_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(record_push && !record_pop && record_valid[RECORDS-1]));
    a_record_present: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !record_pop || record_valid[0]);
    a_aux_limit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        aux_total <= 3'd2);
    a_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(append && queue_used == 3'd4));
    a_one_source: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (fill_select & (update_target | exam_write)) == '0 && (update_target & exam_write) == '0);
    a_verdict_bank: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(vrd[0] && vrd[1]) || 32'(vrd[6:3]) < NUM_BANKS);

endmodule
