// Overlap resolver.
// We sweep each layer four subcarriers a cycle, holding up to eight live
// descriptors that are admitted one a cycle from the fetch queue in sorted
// order. Each lane goes to the covering slot of highest priority, earlier
// admission winning a tie, and a group issues only when every winning stream
// holds the REs it takes and an output credit is left.
//
// The advance loop is one register stage:
//   slot_cover (per slot and lane, for the current group), slot_order,
//   slot_stream -> winner per lane -> demand per stream -> compare with
//   available -> issue -> select hold or advance -> slot_cover, available,
//   credits, group, phase.
// Everything the advance needs that does not depend on issue is formed from
// registers beside the select: the end group compared with group_next, the
// mask bits of the next phase, the head of the queue against group and
// group_next, and the RE counts topped up by word_ready.
module resolver (
    input             clk,
    input             rst_n,

    input             queue_valid,
    input             queue_sentinel,
    input      [11:0] queue_start,
    input      [11:0] queue_end,
    input      [2:0]  queue_stream,
    input      [11:0] queue_mask,
    input      [2:0]  queue_priority,
    input      [3:0]  queue_layer,
    input      [3:0]  queue_symbol,
    output            queue_pop,

    input      [7:0]  word_ready,
    input             out_credit,

    output reg        issue_valid,
    output reg [3:0]  lane_hit,
    output reg [11:0] lane_stream,
    output reg [7:0]  lane_offset,
    output reg [23:0] pop_count,
    output reg        symbol_end,
    output reg [3:0]  issue_layer,
    output reg [3:0]  issue_symbol,
    output reg        err_no_slot,
    output reg        underflow,
    output reg        symbol_done,
    output reg        sweeping
);

    localparam SLOTS      = 8;
    localparam STREAMS    = 8;
    localparam PAIRS      = SLOTS * (SLOTS - 1) / 2;
    localparam LAST_GROUP = 10'd818;

    genvar i;
    genvar j;
    genvar k;
    genvar s;

    // lanes at or above a start lane, and at or below an end lane
    function [3:0] lanes_from;
        input [1:0] lane;
        begin
            lanes_from = {1'b1, lane != 2'd3, lane[1] == 1'b0, lane == 2'd0};
        end
    endfunction

    function [3:0] lanes_to;
        input [1:0] lane;
        begin
            lanes_to = {lane == 2'd3, lane[1], lane != 2'd0, 1'b1};
        end
    endfunction

    // sweep position
    reg [9:0] group;
    reg [9:0] group_next;
    reg [2:0] phase;
    reg       group_last;
    reg       layer_closed;
    reg [3:0] layer;
    reg [3:0] symbol;
    reg [3:0] credits;

    // slots
    reg [SLOTS-1:0]    slot_valid;
    reg [SLOTS*4-1:0]  slot_cover;
    reg [SLOTS-1:0]    slot_waiting;
    reg [SLOTS-1:0]    slot_ending;
    reg [SLOTS*2-1:0]  slot_first_lane;
    reg [SLOTS*10-1:0] slot_end_group;
    reg [SLOTS*2-1:0]  slot_last_lane;
    reg [SLOTS*12-1:0] slot_mask;
    reg [SLOTS*3-1:0]  slot_priority;
    reg [SLOTS*3-1:0]  slot_stream;
    reg [PAIRS-1:0]    slot_order;

    // REs readable per stream
    reg [STREAMS*5-1:0] available;

    // queue head against the sweep
    wire [9:0] head_group     = queue_start[11:2];
    wire [9:0] head_end_group = queue_end[11:2];

    wire head_live  = queue_valid & ~layer_closed;
    wire head_desc  = head_live & ~queue_sentinel;
    wire head_now   = head_desc & (head_group <= group);
    wire head_soon  = head_desc & (head_group <= group_next);
    wire slot_free  = ~&slot_valid;
    wire admit      = head_soon & slot_free;
    wire drop       = head_now & ~slot_free;
    wire close      = head_live & queue_sentinel;
    wire head_known = queue_valid | layer_closed;
    wire head_clear = head_known & ~head_now;

    assign queue_pop = admit | drop | close;

    wire [SLOTS-1:0] free_pick = ~slot_valid & (slot_valid + 8'd1);
    wire [SLOTS-1:0] alloc     = {SLOTS{admit}} & free_pick;

    wire [3:0] layer_now  = head_live ? queue_layer : layer;
    wire [3:0] symbol_now = head_live ? queue_symbol : symbol;

    wire symbol_last = group_last & (&layer_now);

    // head coverage for the current group and for the next one
    wire [3:0] head_mask_now = ({4{phase[0]}} & queue_mask[3:0]) |
                               ({4{phase[1]}} & queue_mask[7:4]) |
                               ({4{phase[2]}} & queue_mask[11:8]);
    wire [3:0] head_mask_adv = ({4{phase[0]}} & queue_mask[7:4]) |
                               ({4{phase[1]}} & queue_mask[11:8]) |
                               ({4{phase[2]}} & queue_mask[3:0]);

    wire head_start_now = head_group == group;
    wire head_end_now   = head_end_group == group;
    wire head_end_adv   = head_end_group == group_next;

    wire [3:0] head_cover_now = (head_start_now ? lanes_from(queue_start[1:0]) : 4'hf) &
                                (head_end_now ? lanes_to(queue_end[1:0]) : 4'hf) &
                                head_mask_now;
    wire [3:0] head_cover_adv = lanes_from(queue_start[1:0]) &
                                (head_end_adv ? lanes_to(queue_end[1:0]) : 4'hf) &
                                head_mask_adv;

    // beats matrix, row i beats column j; only the upper half is stored
    wire [SLOTS*SLOTS-1:0] beats;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_row
            for (j = 0; j < SLOTS; j = j + 1) begin : g_col
                if (i == j) begin : g_self
                    assign beats[SLOTS*i+j] = 1'b1;
                end else if (i < j) begin : g_upper
                    assign beats[SLOTS*i+j] = slot_order[i*(2*SLOTS-i-1)/2+j-i-1];
                end else begin : g_lower
                    assign beats[SLOTS*i+j] = ~slot_order[j*(2*SLOTS-j-1)/2+i-j-1];
                end
            end
        end
    endgenerate

    // winner per lane
    wire [SLOTS*STREAMS-1:0] stream_hot;
    wire [STREAMS*4-1:0]     want;
    wire [3:0]               hit;
    wire [11:0]              lane_stream_now;

    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_hot
            for (s = 0; s < STREAMS; s = s + 1) begin : g_stream
                assign stream_hot[STREAMS*i+s] = slot_stream[3*i +: 3] == s;
            end
        end

        for (k = 0; k < 4; k = k + 1) begin : g_lane
            wire [SLOTS-1:0] cover_lane;
            wire [SLOTS-1:0] win_lane;

            for (i = 0; i < SLOTS; i = i + 1) begin : g_cover
                assign cover_lane[i] = slot_cover[4*i+k];
            end

            for (i = 0; i < SLOTS; i = i + 1) begin : g_win
                assign win_lane[i] = cover_lane[i] & (&(~cover_lane | beats[SLOTS*i +: SLOTS]));
            end

            for (s = 0; s < STREAMS; s = s + 1) begin : g_want
                wire [SLOTS-1:0] in_stream;
                for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
                    assign in_stream[i] = stream_hot[STREAMS*i+s];
                end
                assign want[4*s+k] = |(win_lane & in_stream);
            end

            for (j = 0; j < 3; j = j + 1) begin : g_bit
                wire [SLOTS-1:0] stream_bit;
                for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
                    assign stream_bit[i] = slot_stream[3*i+j];
                end
                assign lane_stream_now[3*k+j] = |(win_lane & stream_bit);
            end

            assign hit[k] = |cover_lane;
        end
    endgenerate

    // lanes below in the same stream
    wire [STREAMS-1:0] want_lane0;
    wire [STREAMS-1:0] want_lane1;
    wire [STREAMS-1:0] want_lane2;
    wire [STREAMS-1:0] want_lane3;

    generate
        for (s = 0; s < STREAMS; s = s + 1) begin : g_want_lane
            assign want_lane0[s] = want[4*s];
            assign want_lane1[s] = want[4*s+1];
            assign want_lane2[s] = want[4*s+2];
            assign want_lane3[s] = want[4*s+3];
        end
    endgenerate

    wire same_01 = |(want_lane0 & want_lane1);
    wire same_02 = |(want_lane0 & want_lane2);
    wire same_12 = |(want_lane1 & want_lane2);
    wire same_03 = |(want_lane0 & want_lane3);
    wire same_13 = |(want_lane1 & want_lane3);
    wire same_23 = |(want_lane2 & want_lane3);

    wire [7:0] lane_offset_now = {{1'b0, same_03} + {1'b0, same_13} + {1'b0, same_23},
                                  {1'b0, same_02} + {1'b0, same_12},
                                  {1'b0, same_01},
                                  2'd0};

    // stream demand against the RE counts
    wire [STREAMS*3-1:0] demand;
    wire [STREAMS*5-1:0] demand_exact;
    wire [STREAMS-1:0]   stream_ok;

    generate
        for (s = 0; s < STREAMS; s = s + 1) begin : g_demand
            wire [3:0] lanes       = want[4*s +: 4];
            wire       one_lane    = |lanes;
            wire       two_lanes   = (lanes[0] & lanes[1]) | (lanes[2] & lanes[3]) |
                                     ((lanes[0] | lanes[1]) & (lanes[2] | lanes[3]));
            wire       three_lanes = (lanes[0] & lanes[1] & (lanes[2] | lanes[3])) |
                                     (lanes[2] & lanes[3] & (lanes[0] | lanes[1]));
            wire       four_lanes  = &lanes;

            wire [4:0] count     = available[5*s +: 5];
            // A word_ready pulse now means four more REs by the time this
            // decision reaches the FIFO head, which covers any demand.
            wire       has_four  = word_ready[s] | (|count[4:2]);
            wire       has_three = has_four | (count[1] & count[0]);
            wire       has_two   = has_four | count[1];
            wire       has_one   = has_four | count[1] | count[0];

            assign stream_ok[s] = ~((one_lane & ~has_one) | (two_lanes & ~has_two) |
                                    (three_lanes & ~has_three) | (four_lanes & ~has_four));

            assign demand_exact[5*s +: 5] = {four_lanes,
                                             three_lanes & ~four_lanes,
                                             two_lanes & ~three_lanes,
                                             one_lane & ~two_lanes,
                                             ~one_lane};

            assign demand[3*s +: 3] = {four_lanes,
                                       two_lanes & ~four_lanes,
                                       (one_lane & ~two_lanes) | (three_lanes & ~four_lanes)};
        end
    endgenerate

    wire credit_ok = |credits;
    wire issue     = head_clear & credit_ok & (&stream_ok);
    wire layer_end = issue & group_last;

    // group pointer
    always @(posedge clk) begin
        if (!rst_n) begin
            group      <= 10'd0;
            group_next <= 10'd1;
            phase      <= 3'b001;
            group_last <= 1'b0;
        end else if (layer_end) begin
            group      <= 10'd0;
            group_next <= 10'd1;
            phase      <= 3'b001;
            group_last <= 1'b0;
        end else if (issue) begin
            group      <= group_next;
            group_next <= group_next + 10'd1;
            phase      <= {phase[1:0], phase[2]};
            group_last <= group_next == LAST_GROUP;
        end
    end

    // The sentinel leaves the queue as soon as it reaches the head, so the
    // next layer's entries can line up behind it. layer_closed then keeps
    // them out of this layer.
    always @(posedge clk) begin
        if (!rst_n)
            layer_closed <= 1'b0;
        else if (layer_end)
            layer_closed <= 1'b0;
        else if (close)
            layer_closed <= 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            layer  <= 4'd0;
            symbol <= 4'd0;
        end else begin
            layer  <= layer_now;
            symbol <= symbol_now;
        end
    end

    // output credits
    wire [3:0] credits_hold = out_credit ? credits + 4'd1 : credits;
    wire [3:0] credits_step = out_credit ? credits : credits - 4'd1;

    always @(posedge clk) begin
        if (!rst_n)
            credits <= 4'd8;
        else if (issue)
            credits <= credits_step;
        else
            credits <= credits_hold;
    end

    // slot state
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
            wire [11:0] mask     = slot_mask[12*i +: 12];
            wire [3:0]  mask_adv = ({4{phase[0]}} & mask[7:4]) |
                                   ({4{phase[1]}} & mask[11:8]) |
                                   ({4{phase[2]}} & mask[3:0]);
            wire        end_adv  = slot_end_group[10*i +: 10] == group_next;
            wire        stays    = slot_valid[i] & ~slot_ending[i];
            wire [3:0]  cover_adv = {4{stays}} &
                                    (slot_waiting[i] ? lanes_from(slot_first_lane[2*i +: 2]) : 4'hf) &
                                    (end_adv ? lanes_to(slot_last_lane[2*i +: 2]) : 4'hf) &
                                    mask_adv;

            // hold and advance values, so that issue makes the last choice
            wire [3:0] cover_hold   = alloc[i] ? (head_now ? head_cover_now : 4'd0) :
                                                 slot_cover[4*i +: 4];
            wire [3:0] cover_step   = group_last ? 4'd0 :
                                      alloc[i] ? head_cover_adv : cover_adv;
            wire       valid_hold   = slot_valid[i] | alloc[i];
            wire       valid_step   = ~group_last & (alloc[i] | stays);
            wire       waiting_hold = alloc[i] ? ~head_now : slot_waiting[i];
            wire       ending_hold  = alloc[i] ? head_now & head_end_now : slot_ending[i];
            wire       ending_step  = ~group_last & (alloc[i] ? head_end_adv : end_adv);

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot_valid[i]        <= 1'b0;
                    slot_cover[4*i +: 4] <= 4'd0;
                    slot_waiting[i]      <= 1'b0;
                    slot_ending[i]       <= 1'b0;
                end else if (issue) begin
                    slot_valid[i]        <= valid_step;
                    slot_cover[4*i +: 4] <= cover_step;
                    slot_waiting[i]      <= 1'b0;
                    slot_ending[i]       <= ending_step;
                end else begin
                    slot_valid[i]        <= valid_hold;
                    slot_cover[4*i +: 4] <= cover_hold;
                    slot_waiting[i]      <= waiting_hold;
                    slot_ending[i]       <= ending_hold;
                end
            end

            always @(posedge clk) begin
                if (alloc[i]) begin
                    slot_first_lane[2*i +: 2]  <= queue_start[1:0];
                    slot_end_group[10*i +: 10] <= head_end_group;
                    slot_last_lane[2*i +: 2]   <= queue_end[1:0];
                    slot_mask[12*i +: 12]      <= queue_mask;
                    slot_priority[3*i +: 3]    <= queue_priority;
                    slot_stream[3*i +: 3]      <= queue_stream;
                end
            end
        end
    endgenerate

    // A newly admitted slot beats an older one only with a higher priority.
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_order_row
            for (j = i + 1; j < SLOTS; j = j + 1) begin : g_order_col
                always @(posedge clk) begin
                    if (alloc[i])
                        slot_order[i*(2*SLOTS-i-1)/2+j-i-1] <= queue_priority > slot_priority[3*j +: 3];
                    else if (alloc[j])
                        slot_order[i*(2*SLOTS-i-1)/2+j-i-1] <= slot_priority[3*i +: 3] >= queue_priority;
                end
            end
        end
    endgenerate

    // RE counts; a word counts from its word_ready pulse on.
    // The count after a group is picked from the five possible demands so
    // that no subtraction waits for the winner select.
    generate
        for (s = 0; s < STREAMS; s = s + 1) begin : g_count
            wire [4:0] count  = available[5*s +: 5];
            wire       room   = ~(count[4] & count[3] & count[2]);
            wire [4:0] topped = (word_ready[s] & room) ? count + 5'd4 : count;
            wire [4:0] exact  = demand_exact[5*s +: 5];
            wire [4:0] spent;

            for (k = 0; k < 5; k = k + 1) begin : g_take
                wire [4:0] left = topped - k;
                // Counts stay a multiple of four below the REs taken in the
                // symbol, so clearing the low bits drops a partly used beat.
                wire [4:0] settled = symbol_last ? {left[4:2], 2'b00} : left;
            end

            assign spent = ({5{exact[0]}} & g_take[0].settled) |
                           ({5{exact[1]}} & g_take[1].settled) |
                           ({5{exact[2]}} & g_take[2].settled) |
                           ({5{exact[3]}} & g_take[3].settled) |
                           ({5{exact[4]}} & g_take[4].settled);

            always @(posedge clk) begin
                if (!rst_n)
                    available[5*s +: 5] <= 5'd0;
                else if (issue)
                    available[5*s +: 5] <= spent;
                else
                    available[5*s +: 5] <= topped;
            end
        end
    endgenerate

    // decision register D0
    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            lane_hit    <= 4'd0;
            pop_count   <= 24'd0;
            symbol_end  <= 1'b0;
            symbol_done <= 1'b0;
            err_no_slot <= 1'b0;
            underflow   <= 1'b0;
            sweeping    <= 1'b0;
        end else begin
            issue_valid <= issue;
            lane_hit    <= issue ? hit : 4'd0;
            pop_count   <= issue ? demand : 24'd0;
            symbol_end  <= issue & symbol_last;
            symbol_done <= issue & symbol_last;
            err_no_slot <= drop;
            underflow   <= head_clear & ~(&stream_ok);
            if (issue)
                sweeping <= ~symbol_last;
        end
    end

    always @(posedge clk) begin
        lane_stream  <= lane_stream_now;
        lane_offset  <= lane_offset_now;
        issue_layer  <= layer_now;
        issue_symbol <= symbol_now;
    end

endmodule
