// Descriptor intake. The port is registered on both sides, checked, and each
// good descriptor is written to the open bank at the next free slot of its
// layer. A last flag closes the bank (even on a rejected descriptor), and the
// other bank takes over at once if it is free. Because desc_ready comes from a
// register, one descriptor can still arrive after the intake has decided to
// stop, and the skid register holds it until a bank opens. The same register
// drives wr_data, since it always holds the descriptor checked last.
module desc_intake #(
    parameter DESC_PER_LAYER = 32
) (
    input         clk,
    input         rst_n,

    input         desc_valid,
    input  [63:0] desc_data,
    output        desc_ready,

    output        wr_en,
    output        wr_bank,
    output [3:0]  wr_layer,
    output [4:0]  wr_slot,
    output [63:0] wr_data,

    output [1:0]  bank_closed,
    input         load_bank,
    input  [3:0]  load_layer,
    output [5:0]  load_count,
    output [3:0]  load_symbol,
    input         release_valid,
    input         release_bank,
    output        fill_open,

    output        err_start,
    output        err_length,
    output        err_end,
    output        err_full,
    output        accepted,
    output        rejected
);

    // port registers, with the ready that the sender saw at the same edge
    reg        port_valid;
    reg [63:0] port_data;
    reg        port_ready;
    reg        ready_q;

    always @(posedge clk) begin
        port_valid <= desc_valid;
        port_data <= desc_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            port_ready <= 1'b0;
        else
            port_ready <= ready_q;
    end

    wire port_taken = port_valid && port_ready;

    // range checks of the port descriptor
    wire [12:0] port_end = {1'b0, port_data[11:0]} + {1'b0, port_data[23:12]};
    wire [2:0]  port_bad;

    assign port_bad[0] = port_data[11:0] > 12'd3275;
    assign port_bad[1] = port_data[23:12] == 12'd0;
    assign port_bad[2] = port_end > 13'd3276;

    // The skid register keeps the range checks of its descriptor, so one adder
    // serves both.
    reg        skid_full;
    reg [63:0] skid_data;
    reg [2:0]  skid_bad;

    wire candidate_valid = skid_full || port_taken;

    wire [3:0] layer = skid_full ? skid_data[43:40] : port_data[43:40];
    wire [3:0] symbol = skid_full ? skid_data[51:48] : port_data[51:48];
    wire       last = skid_full ? skid_data[52] : port_data[52];
    wire [2:0] bad = skid_full ? skid_bad : port_bad;

    // bank state
    reg       fill_bank;
    reg [1:0] closed;
    reg [3:0] symbol_q [0:1];
    reg [5:0] count_q [0:31];

    wire open = !closed[fill_bank];
    wire commit = candidate_valid && open;
    wire close = commit && last;

    // checks, first cause wins
    wire [5:0] fill_count = count_q[{fill_bank, layer}];

    wire bad_start = bad[0];
    wire bad_length = bad[1];
    wire bad_end = bad[2];
    wire bad_full = fill_count >= DESC_PER_LAYER[5:0];

    wire in_range = commit && !bad_start && !bad_length && !bad_end;
    wire store = in_range && !bad_full;

    wire cause_start = bad_start;
    wire cause_length = !bad_start && bad_length;
    wire cause_end = !bad_start && !bad_length && bad_end;
    wire cause_full = !bad_start && !bad_length && !bad_end && bad_full;

    // skid
    wire skid_next = candidate_valid && !open;

    always @(posedge clk) begin
        if (!rst_n)
            skid_full <= 1'b0;
        else
            skid_full <= skid_next;
    end

    always @(posedge clk) begin
        if (!skid_full) begin
            skid_data <= port_data;
            skid_bad <= port_bad;
        end
    end

    // bank open, close and release
    reg [1:0] closed_next;

    always @(*) begin
        closed_next = closed;
        if (release_valid)
            closed_next[release_bank] = 1'b0;
        if (close)
            closed_next[fill_bank] = 1'b1;
    end

    wire fill_bank_next = fill_bank ^ close;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_bank <= 1'b0;
            closed <= 2'b00;
            ready_q <= 1'b0;
        end else begin
            fill_bank <= fill_bank_next;
            closed <= closed_next;
            ready_q <= !closed_next[fill_bank_next] && !skid_next;
        end
    end

    always @(posedge clk) begin
        if (close)
            symbol_q[fill_bank] <= symbol;
    end

    // Slot counters, cleared when the bank is released. Each counter increments
    // and stops at the limit by itself, to keep the selected count off its path.
    genvar c;
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_count
            localparam integer BANK = c / 16;
            localparam integer LAYER = c % 16;

            always @(posedge clk) begin
                if (!rst_n || (release_valid && release_bank == BANK[0]))
                    count_q[c] <= 6'd0;
                else if (in_range && fill_bank == BANK[0] && layer == LAYER[3:0] &&
                         count_q[c] != DESC_PER_LAYER[5:0])
                    count_q[c] <= count_q[c] + 6'd1;
            end
        end
    endgenerate

    // write and event registers
    reg        store_q;
    reg        reject_q;
    reg [3:0]  cause_q;
    reg        wr_bank_q;
    reg [3:0]  wr_layer_q;
    reg [4:0]  wr_slot_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            store_q <= 1'b0;
            reject_q <= 1'b0;
            cause_q <= 4'd0;
        end else begin
            store_q <= store;
            reject_q <= commit && !store;
            cause_q <= commit ? {cause_full, cause_end, cause_length, cause_start} : 4'd0;
        end
    end

    always @(posedge clk) begin
        wr_bank_q <= fill_bank;
        wr_layer_q <= layer;
        wr_slot_q <= fill_count[4:0];
    end

    assign desc_ready = ready_q;
    assign wr_en = store_q;
    assign wr_bank = wr_bank_q;
    assign wr_layer = wr_layer_q;
    assign wr_slot = wr_slot_q;
    assign wr_data = skid_data;
    assign bank_closed = closed;
    assign load_count = count_q[{load_bank, load_layer}];
    assign load_symbol = symbol_q[load_bank];
    assign fill_open = open;
    assign err_start = cause_q[0];
    assign err_length = cause_q[1];
    assign err_end = cause_q[2];
    assign err_full = cause_q[3];
    assign accepted = store_q;
    assign rejected = reject_q;

endmodule
