// Layer loader. For each layer in turn (bank 0 first, both banks alternating
// after layer 15) it waits until the bank is closed and the previous list has
// been taken, reads the layer's descriptors one a cycle and builds one sort
// record per slot. Slot s goes to lane s as {0, start, s}. Unused lanes hold
// {1, 0, lane}, so they sort after every real record and all records differ.
module layer_loader #(
    parameter DESC_PER_LAYER = 32
) (
    input                             clk,
    input                             rst_n,
    input                             test_mode,

    input  [1:0]                      bank_closed,
    output                            load_bank,
    output [3:0]                      load_layer,
    input  [5:0]                      load_count,
    input  [3:0]                      load_symbol,

    output                            load_req,
    output [4:0]                      load_slot,
    // only the start field is read
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]                     load_rdata,
    /* verilator lint_on UNUSEDSIGNAL */

    output                            sort_valid,
    output [DESC_PER_LAYER*18-1:0]    sort_records,
    output [8:0]                      sort_tag,
    input                             list_taken
);

    reg       bank_q;
    reg [3:0] layer_q;
    reg       busy;
    reg       waiting;
    reg [5:0] count_q;
    reg [3:0] symbol_q;

    // load_req comes from a register, so the first read of a bank reaches its
    // macro a cycle after the bank's last write.
    wire start = !busy && !waiting && bank_closed[bank_q];

    // reads
    reg       request_q;
    reg [4:0] request_slot;
    reg [2:0] returning;
    reg [5:0] capture_slot;

    wire capture = returning[2];
    wire done = busy && (capture_slot == count_q);
    wire [5:0] next_slot = {1'b0, request_slot} + 6'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            returning <= 3'd0;
        end else begin
            if (start)
                request_q <= (load_count != 6'd0);
            else if (request_q)
                request_q <= (next_slot != count_q);
            returning <= {returning[1:0], request_q};
        end
    end

    always @(posedge clk) begin
        if (start)
            request_slot <= 5'd0;
        else if (request_q)
            request_slot <= next_slot[4:0];
    end

    always @(posedge clk) begin
        if (start)
            capture_slot <= 6'd0;
        else if (capture)
            capture_slot <= capture_slot + 6'd1;
    end

    // layer sequence
    reg       sort_valid_q;
    reg [8:0] tag_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_q <= 1'b0;
            layer_q <= 4'd0;
            busy <= 1'b0;
            waiting <= 1'b0;
            sort_valid_q <= 1'b0;
        end else begin
            sort_valid_q <= done;
            if (start)
                busy <= 1'b1;
            else if (done)
                busy <= 1'b0;
            if (done)
                waiting <= 1'b1;
            else if (list_taken)
                waiting <= 1'b0;
            if (done) begin
                layer_q <= layer_q + 4'd1;
                if (layer_q == 4'd15)
                    bank_q <= !bank_q;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            count_q <= load_count;
            symbol_q <= load_symbol;
        end
        if (done)
            tag_q <= {symbol_q, bank_q, layer_q};
    end

    // record registers, clocked only while a layer is cleared or filled
    wire record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (start || capture),
        .test_enable (test_mode),
        .gated_clk   (record_clk)
    );

    genvar lane;
    generate
        for (lane = 0; lane < DESC_PER_LAYER; lane = lane + 1) begin : g_lane
            localparam integer SLOT = lane;

            reg        invalid_q;
            reg [11:0] start_q;

            always @(posedge record_clk) begin
                if (start) begin
                    invalid_q <= 1'b1;
                    start_q <= 12'd0;
                end else if (capture && capture_slot == SLOT[5:0]) begin
                    invalid_q <= 1'b0;
                    start_q <= load_rdata[11:0];
                end
            end

            assign sort_records[lane*18 +: 18] = {invalid_q, start_q, SLOT[4:0]};
        end
    endgenerate

    assign load_bank = bank_q;
    assign load_layer = layer_q;
    assign load_req = request_q;
    assign load_slot = request_slot;
    assign sort_valid = sort_valid_q;
    assign sort_tag = tag_q;

endmodule
