// Batcher odd-even merge sort of one layer's records, ascending on the whole
// 18-bit record {invalid, start, slot}, one register per comparator level. The
// network is always built for 32 lanes, and lanes from LANES up carry the
// all-ones record, so synthesis drops every comparator and flop that sees only
// constants. The pad is the largest record and never moves below a real one, so
// a comparator that meets it keeps a constant order. A wave enters on in_valid,
// moves one level a cycle with its tag and stays at the output until the next
// wave arrives.
module sort_network #(
    parameter LANES = 32
) (
    input                   clk,
    input                   rst_n,
    input                   test_mode,
    input                   in_valid,
    input  [LANES*18-1:0]   in_records,
    input  [8:0]            in_tag,
    output                  out_valid,
    output [LANES*18-1:0]   out_records,
    output [8:0]            out_tag
);

    localparam WIDTH = 18;
    localparam FULL = 32;
    localparam STAGES = 5;
    localparam LEVELS = STAGES * (STAGES + 1) / 2;
    localparam BUS = FULL * WIDTH;

    // Level l reads slice l and writes slice l + 1. The pad lanes of the
    // last slice have no load.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [(LEVELS+1)*BUS-1:0] level_records;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [(LEVELS+1)*9-1:0]   level_tag;
    wire [LEVELS:0]           level_valid;

    generate
        if (LANES < FULL) begin : g_pad
            assign level_records[BUS-1:LANES*WIDTH] = {(FULL-LANES)*WIDTH{1'b1}};
        end
    endgenerate

    assign level_records[LANES*WIDTH-1:0] = in_records;
    assign level_tag[8:0] = in_tag;
    assign level_valid[0] = in_valid;

    // Merge stage s merges sorted runs of p = 2^s lanes into runs of 2p, in
    // s + 1 levels with distance k = p, p/2, ..., 1 (the iterative form of the
    // odd-even merge in "Implementation of a General Purpose Sorter on FPGA",
    // section III.B). At k = p lane w meets w + p; below that, the lanes
    // k mod p + 2km + i (i < k) meet the lane k above them, as long as both
    // lie in the same run of 2p.
    genvar s;
    genvar t;
    genvar w;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : g_stage
            for (t = 0; t <= s; t = t + 1) begin : g_level
                localparam LEVEL = s * (s + 1) / 2 + t;
                localparam P = 1 << s;
                localparam K = 1 << (s - t);
                localparam OFFSET = K % P;

                wire [BUS-1:0] current = level_records[LEVEL*BUS +: BUS];
                wire [BUS-1:0] exchanged;

                for (w = 0; w < FULL; w = w + 1) begin : g_lane
                    localparam LOW = (w >= OFFSET) && (((w - OFFSET) % (2 * K)) < K) &&
                                     ((w / (2 * P)) == ((w + K) / (2 * P)));
                    localparam HIGH = (w >= K + OFFSET) && (((w - K - OFFSET) % (2 * K)) < K) &&
                                      (((w - K) / (2 * P)) == (w / (2 * P)));
                    if (LOW) begin : g_compare
                        compare_exchange u_compare (
                            .in_a    (current[w*WIDTH +: WIDTH]),
                            .in_b    (current[(w+K)*WIDTH +: WIDTH]),
                            .out_min (exchanged[w*WIDTH +: WIDTH]),
                            .out_max (exchanged[(w+K)*WIDTH +: WIDTH])
                        );
                    end else if (!HIGH) begin : g_pass
                        assign exchanged[w*WIDTH +: WIDTH] = current[w*WIDTH +: WIDTH];
                    end
                end

                // level register, clocked only while a wave enters it
                wire level_clk;

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (level_valid[LEVEL]),
                    .test_enable (test_mode),
                    .gated_clk   (level_clk)
                );

                reg [BUS-1:0] records_q;
                reg [8:0]     tag_q;
                reg           valid_q;

                always @(posedge level_clk) begin
                    records_q <= exchanged;
                    tag_q <= level_tag[LEVEL*9 +: 9];
                end

                always @(posedge clk) begin
                    if (!rst_n)
                        valid_q <= 1'b0;
                    else
                        valid_q <= level_valid[LEVEL];
                end

                assign level_records[(LEVEL+1)*BUS +: BUS] = records_q;
                assign level_tag[(LEVEL+1)*9 +: 9] = tag_q;
                assign level_valid[LEVEL+1] = valid_q;
            end
        end
    endgenerate

    assign out_valid = level_valid[LEVELS];
    assign out_records = level_records[LEVELS*BUS +: LANES*WIDTH];
    assign out_tag = level_tag[LEVELS*9 +: 9];

endmodule
