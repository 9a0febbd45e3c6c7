// One stream's FIFO: 128 beats in two 1R1W macros (low and high 64 bits), read
// ahead into a ring of four beat slots so that the stream can give a whole beat
// every cycle. A read lands in its slot three cycles after it is decided, loaded
// straight from the macro outputs, and the head window reads the slots.
// word_ready is raised the cycle before a beat reaches its slot, and a beat's
// credit returns as soon as it is read out.
module stream_fifo (
    input              clk,
    input              rst_n,
    input              test_mode,

    input              wr_valid,
    input      [127:0] wr_data,
    output reg         credit_return,

    input              issue_valid,
    input      [2:0]   pop_count,
    input              symbol_end,
    output reg         word_ready,
    output reg [127:0] head_res
);

    integer k;
    integer j;

    // write side
    reg [7:0] write_ptr;

    always @(posedge clk) begin
        if (!rst_n)
            write_ptr <= 8'd0;
        else if (wr_valid)
            write_ptr <= write_ptr + 8'd1;
    end

    // read position and pops
    reg  [1:0] read_slot;
    reg  [1:0] read_offset;
    wire [2:0] offset_sum;
    wire       crossed;
    wire       skip;
    wire [1:0] freed;

    assign offset_sum = {1'b0, read_offset} + (issue_valid ? pop_count : 3'd0);
    assign crossed    = offset_sum[2];
    assign skip       = issue_valid & symbol_end & (offset_sum[1:0] != 2'd0);
    assign freed      = {1'b0, crossed} + {1'b0, skip};

    always @(posedge clk) begin
        if (!rst_n) begin
            read_slot   <= 2'd0;
            read_offset <= 2'd0;
        end else begin
            read_slot   <= read_slot + freed;
            read_offset <= skip ? 2'd0 : offset_sum[1:0];
        end
    end

    // read issue
    // A slot stays reserved from the read that fills it until the read
    // position leaves it, so a landing beat always finds its slot free. The
    // pops arrive late in the cycle, so the storage count is kept as a pointer
    // pair that needs no adder behind read_issue.
    reg  [7:0] issue_ptr;
    reg  [2:0] reserved;
    reg        read_enable;
    reg  [6:0] read_addr;
    wire       read_issue;

    assign read_issue = (write_ptr != issue_ptr) & (~reserved[2] | (freed != 2'd0));

    always @(posedge clk) begin
        if (!rst_n)
            issue_ptr <= 8'd0;
        else if (read_issue)
            issue_ptr <= issue_ptr + 8'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            reserved <= 3'd0;
        else
            reserved <= reserved - {1'b0, freed} + {2'd0, read_issue};
    end

    always @(posedge clk) begin
        if (!rst_n)
            read_enable <= 1'b0;
        else
            read_enable <= read_issue;
    end

    always @(posedge clk) begin
        read_addr <= issue_ptr[6:0];
    end

    // storage
    wire [127:0] read_data;

    sram_128x64_1r1w u_low (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data[63:0]),
        .write_enable (wr_valid),
        .write_addr   (write_ptr[6:0]),
        .write_data   (wr_data[63:0])
    );

    sram_128x64_1r1w u_high (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_data    (read_data[127:64]),
        .write_enable (wr_valid),
        .write_addr   (write_ptr[6:0]),
        .write_data   (wr_data[127:64])
    );

    // beat slots
    // Each slot has its own gate and no load mux, so the macro outputs go
    // straight into the slot flops.
    reg  [1:0]   fill_slot;
    wire [3:0]   fill_onehot;
    wire [3:0]   slot_clk;
    wire [127:0] slot_data [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            word_ready <= 1'b0;
            fill_slot  <= 2'd0;
        end else begin
            word_ready <= read_enable;
            fill_slot  <= fill_slot + {1'b0, word_ready};
        end
    end

    assign fill_onehot = 4'b0001 << fill_slot;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_slot
            reg [127:0] beat;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (word_ready & fill_onehot[g]),
                .test_enable (test_mode),
                .gated_clk   (slot_clk[g])
            );

            always @(posedge slot_clk[g]) begin
                beat <= read_data;
            end

            assign slot_data[g] = beat;
        end
    endgenerate

    // head window
    reg  [127:0] current_beat;
    reg  [95:0]  next_beat;
    reg  [223:0] pair;
    reg  [127:0] window;
    wire [1:0]   next_slot;
    wire [3:0]   read_onehot;
    wire [3:0]   next_onehot;

    assign next_slot   = read_slot + 2'd1;
    assign read_onehot = 4'b0001 << read_slot;
    assign next_onehot = 4'b0001 << next_slot;

    always @(*) begin
        current_beat = 128'd0;
        next_beat    = 96'd0;
        for (k = 0; k < 4; k = k + 1) begin
            current_beat = current_beat | ({128{read_onehot[k]}} & slot_data[k]);
            next_beat    = next_beat | ({96{next_onehot[k]}} & slot_data[k][95:0]);
        end
        pair = {next_beat, current_beat};
    end

    always @(*) begin
        for (j = 0; j < 4; j = j + 1) begin
            case (read_offset)
                2'd0:    window[32*j +: 32] = pair[32*j +: 32];
                2'd1:    window[32*j +: 32] = pair[32*(j+1) +: 32];
                2'd2:    window[32*j +: 32] = pair[32*(j+2) +: 32];
                default: window[32*j +: 32] = pair[32*(j+3) +: 32];
            endcase
        end
    end

    // D1 head register
    wire head_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (issue_valid & (pop_count != 3'd0)),
        .test_enable (test_mode),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_res <= window;
    end

    // credits
    reg  [7:0] credit_owed;
    wire       credit_due;

    assign credit_due = credit_owed != 8'd0;

    always @(posedge clk) begin
        if (!rst_n)
            credit_owed <= 8'd128;
        else if (read_issue & ~credit_due)
            credit_owed <= 8'd1;
        else if (~read_issue & credit_due)
            credit_owed <= credit_owed - 8'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            credit_return <= 1'b0;
        else
            credit_return <= credit_due;
    end

endmodule
