// Payload fetch in sorted order.
// We copy the slot order of a sorted list once its predecessor's reads are all
// issued, re-read each payload from the playing bank and decode it into an
// eight-entry queue, with a sentinel after the last descriptor of every layer.
// Reads are limited by credit so that reads in flight plus queue entries never
// exceed eight, and the bank is released once the sentinel of layer 15 lands.
module desc_fetch #(
    parameter DESC_PER_LAYER = 32
) (
    input                           clk,
    input                           rst_n,

    input                           list_valid,
    // Record starts and the payload's own layer and symbol are not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [DESC_PER_LAYER*18-1:0]  list_records,
    input  [8:0]                    list_tag,
    output reg                      list_taken,

    output reg                      fetch_req,
    output reg                      fetch_bank,
    output reg [3:0]                fetch_layer,
    output reg [4:0]                fetch_slot,
    input  [63:0]                   fetch_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg                      release_valid,
    output reg                      release_bank,

    output                          queue_valid,
    output                          queue_sentinel,
    output [11:0]                   queue_start,
    output [11:0]                   queue_end,
    output [2:0]                    queue_stream,
    output [11:0]                   queue_mask,
    output [2:0]                    queue_priority,
    output [3:0]                    queue_layer,
    output [3:0]                    queue_symbol,
    input                           queue_pop
);

    localparam LANES       = DESC_PER_LAYER;
    localparam DEPTH       = 8;
    localparam ENTRY_BITS  = 51;
    localparam READ_STAGES = 4;

    genvar i;

    // list state
    reg                 pending;
    reg                 active;
    reg [LANES-1:0]     list_live;
    reg [LANES*5-1:0]   list_slot;
    reg                 list_bank;
    reg [3:0]           list_layer;
    reg [3:0]           list_symbol;

    // reads in flight plus queue entries
    reg [3:0]           used;

    wire take       = pending & ~active;
    wire issue      = active & ~used[3];
    wire issue_read = issue & list_live[0];
    wire issue_end  = issue & ~list_live[0];

    wire [LANES-1:0]   record_live;
    wire [LANES*5-1:0] record_slot;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_record
            assign record_live[i]         = ~list_records[18*i+17];
            assign record_slot[5*i +: 5]  = list_records[18*i +: 5];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            pending    <= 1'b0;
            active     <= 1'b0;
            list_taken <= 1'b0;
        end else begin
            pending    <= list_valid | (pending & ~take);
            active     <= take | (active & ~issue_end);
            list_taken <= take;
        end
    end

    // Valid records sort below invalid ones, so the list is read from lane 0
    // up and the first dead lane ends it.
    always @(posedge clk) begin
        if (take) begin
            list_live   <= record_live;
            list_slot   <= record_slot;
            list_bank   <= list_tag[4];
            list_layer  <= list_tag[3:0];
            list_symbol <= list_tag[8:5];
        end else if (issue_read) begin
            list_live   <= {1'b0, list_live[LANES-1:1]};
            list_slot   <= {5'd0, list_slot[LANES*5-1:5]};
        end
    end

    // read request
    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_req   <= 1'b0;
            fetch_bank  <= 1'b0;
            fetch_layer <= 4'd0;
            fetch_slot  <= 5'd0;
        end else begin
            fetch_req <= issue_read;
            if (issue_read) begin
                fetch_bank  <= list_bank;
                fetch_layer <= list_layer;
                fetch_slot  <= list_slot[4:0];
            end
        end
    end

    // Tokens travel beside the read so that a sentinel lands in order after
    // the last payload of its layer. Stage 0 is the request cycle and the data
    // is valid in stage 3.
    reg [READ_STAGES-1:0] token_valid;
    reg [READ_STAGES-1:0] token_end;
    reg [READ_STAGES-1:0] token_bank;
    reg [READ_STAGES*4-1:0] token_layer;
    reg [READ_STAGES*4-1:0] token_symbol;

    always @(posedge clk) begin
        if (!rst_n)
            token_valid <= {READ_STAGES{1'b0}};
        else
            token_valid <= {token_valid[READ_STAGES-2:0], issue};
    end

    always @(posedge clk) begin
        token_end    <= {token_end[READ_STAGES-2:0], ~list_live[0]};
        token_bank   <= {token_bank[READ_STAGES-2:0], list_bank};
        token_layer  <= {token_layer[READ_STAGES*4-5:0], list_layer};
        token_symbol <= {token_symbol[READ_STAGES*4-5:0], list_symbol};
    end

    wire       landing        = token_valid[READ_STAGES-1];
    wire       landing_end    = token_end[READ_STAGES-1];
    wire [3:0] landing_layer  = token_layer[READ_STAGES*4-1 -: 4];
    wire [3:0] landing_symbol = token_symbol[READ_STAGES*4-1 -: 4];

    // bank release after the last read of layer 15
    always @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_bank  <= 1'b0;
        end else begin
            release_valid <= landing & landing_end & (&landing_layer);
            if (landing & landing_end)
                release_bank <= token_bank[READ_STAGES-1];
        end
    end

    // payload decode
    wire [11:0] payload_start  = fetch_rdata[11:0];
    wire [11:0] payload_length = fetch_rdata[23:12];
    wire [11:0] payload_end    = payload_start + payload_length - 12'd1;

    wire [ENTRY_BITS-1:0] new_entry = landing_end ?
        {1'b1, 12'hfff, 12'hfff, 3'd0, 12'd0, 3'd0, landing_layer, landing_symbol} :
        {1'b0, payload_start, payload_end, fetch_rdata[38:36], fetch_rdata[35:24],
         fetch_rdata[46:44], landing_layer, landing_symbol};

    // Queue as a shift register so that the head comes straight from flops.
    // The entry count is a thermometer, entry i is full when entry_full[i].
    reg [DEPTH-1:0]            entry_full;
    reg [DEPTH*ENTRY_BITS-1:0] entry;

    wire pop = queue_pop & entry_full[0];

    wire [DEPTH-1:0] full_below = {entry_full[DEPTH-2:0], 1'b1};
    wire [DEPTH-1:0] full_above = {1'b0, entry_full[DEPTH-1:1]};
    wire [DEPTH-1:0] write_here;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            assign write_here[i] = landing & (pop ? (entry_full[i] & ~full_above[i]) :
                                                    (full_below[i] & ~entry_full[i]));

            if (i == DEPTH - 1) begin : g_top
                always @(posedge clk) begin
                    if (write_here[i])
                        entry[ENTRY_BITS*i +: ENTRY_BITS] <= new_entry;
                end
            end else begin : g_lower
                always @(posedge clk) begin
                    if (write_here[i])
                        entry[ENTRY_BITS*i +: ENTRY_BITS] <= new_entry;
                    else if (pop)
                        entry[ENTRY_BITS*i +: ENTRY_BITS] <= entry[ENTRY_BITS*(i+1) +: ENTRY_BITS];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_full <= {DEPTH{1'b0}};
            used       <= 4'd0;
        end else begin
            if (landing & ~pop)
                entry_full <= {entry_full[DEPTH-2:0], 1'b1};
            else if (pop & ~landing)
                entry_full <= {1'b0, entry_full[DEPTH-1:1]};

            if (issue & ~pop)
                used <= used + 4'd1;
            else if (pop & ~issue)
                used <= used - 4'd1;
        end
    end

    // head
    wire [ENTRY_BITS-1:0] head = entry[ENTRY_BITS-1:0];

    assign queue_valid    = entry_full[0];
    assign queue_sentinel = head[50];
    assign queue_start    = head[49:38];
    assign queue_end      = head[37:26];
    assign queue_stream   = head[25:23];
    assign queue_mask     = head[22:11];
    assign queue_priority = head[10:8];
    assign queue_layer    = head[7:4];
    assign queue_symbol   = head[3:0];

endmodule
