// RE beats from the crossbar wait in an eight-entry queue and leave through the
// re_ data port register, which has a skid register behind it. The queue hands
// over a beat whenever the skid register is empty, so only the load enables of
// the port and skid registers see re_ready. Each beat that leaves the queue
// returns one output credit to the resolver.
module re_output (
    input              clk,
    input              rst_n,
    input              test_mode,

    input              beat_valid,
    input      [127:0] beat_data,
    input      [3:0]   beat_layer,
    input      [3:0]   beat_symbol,
    output reg         out_credit,

    input              re_ready,
    output reg         re_valid,
    output reg [127:0] re_data,
    output reg [3:0]   re_layer,
    output reg [3:0]   re_symbol
);

    integer k;

    // D4 queue
    reg  [3:0]   write_ptr;
    reg  [3:0]   read_ptr;
    wire [135:0] entry [0:7];
    wire [7:0]   write_onehot;
    wire [7:0]   entry_load;
    wire [7:0]   entry_clk;

    assign write_onehot = 8'b0000_0001 << write_ptr[2:0];
    assign entry_load   = write_onehot & {8{beat_valid}};

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_entry
            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_load[g]),
                .test_enable (test_mode),
                .gated_clk   (entry_clk[g])
            );

            reg [135:0] word;

            always @(posedge entry_clk[g]) begin
                word <= {beat_symbol, beat_layer, beat_data};
            end

            assign entry[g] = word;
        end
    endgenerate

    // head of queue
    reg  [135:0] head;
    wire [7:0]   read_onehot;
    wire         queue_valid;

    assign read_onehot = 8'b0000_0001 << read_ptr[2:0];
    assign queue_valid = write_ptr != read_ptr;

    always @(*) begin
        head = 136'd0;
        for (k = 0; k < 8; k = k + 1) begin
            head = head | ({136{read_onehot[k]}} & entry[k]);
        end
    end

    // hand-over to the port side
    reg  skid_valid;
    wire take;

    assign take = queue_valid & ~skid_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr  <= 4'd0;
            read_ptr   <= 4'd0;
            out_credit <= 1'b0;
        end else begin
            write_ptr  <= write_ptr + {3'd0, beat_valid};
            read_ptr   <= read_ptr + {3'd0, take};
            out_credit <= take;
        end
    end

    // D5 port and skid registers
    reg  [135:0] skid_data;
    wire         port_load;

    assign port_load = re_ready | ~re_valid;

    always @(posedge clk) begin
        if (!skid_valid)
            skid_data <= head;
    end

    always @(posedge clk) begin
        if (!rst_n)
            skid_valid <= 1'b0;
        else
            skid_valid <= (skid_valid | queue_valid) & re_valid & ~re_ready;
    end

    always @(posedge clk) begin
        if (!rst_n)
            re_valid <= 1'b0;
        else if (port_load)
            re_valid <= skid_valid | queue_valid;
    end

    always @(posedge clk) begin
        if (port_load)
            {re_symbol, re_layer, re_data} <= skid_valid ? skid_data : head;
    end

endmodule
