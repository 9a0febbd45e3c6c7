// Four-lane gather from the eight stream heads in two register stages. Lane k
// takes an RE at offset 0 to k of its stream's head window, because its offset
// counts only the lanes below it, so stage D2 selects the stream for each lane and
// keeps just those k+1 REs. Stage D3 then picks the lane's offset, or zero.
module gather_xbar (
    input               clk,
    input               rst_n,

    input               issue_valid,
    input      [3:0]    lane_hit,
    input      [11:0]   lane_stream,
    // Lane 0 always takes offset 0, so lane_offset[1:0] is not read.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [7:0]    lane_offset,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [3:0]    issue_layer,
    input      [3:0]    issue_symbol,

    input      [1023:0] head_res,

    output reg          beat_valid,
    output reg [127:0]  beat_data,
    output reg [3:0]    beat_layer,
    output reg [3:0]    beat_symbol
);

    integer k;
    integer j;
    integer s;

    // D1, in step with head_res
    reg        d1_valid;
    reg [3:0]  d1_hit;
    reg [11:0] d1_stream;
    reg [5:0]  d1_offset;
    reg [3:0]  d1_layer;
    reg [3:0]  d1_symbol;

    always @(posedge clk) begin
        if (!rst_n)
            d1_valid <= 1'b0;
        else
            d1_valid <= issue_valid;
    end

    always @(posedge clk) begin
        d1_hit    <= lane_hit;
        d1_stream <= lane_stream;
        d1_offset <= lane_offset[7:2];
        d1_layer  <= issue_layer;
        d1_symbol <= issue_symbol;
    end

    // D2 stream select
    reg  [31:0]  stream_select;
    reg  [319:0] lane_candidates;
    reg  [319:0] d2_candidates;
    reg          d2_valid;
    reg  [3:0]   d2_hit;
    reg  [5:0]   d2_offset;
    reg  [3:0]   d2_layer;
    reg  [3:0]   d2_symbol;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            stream_select[8*k +: 8] = 8'b0000_0001 << d1_stream[3*k +: 3];
        end
    end

    // Lane k's candidates start at RE k*(k+1)/2 of lane_candidates.
    always @(*) begin
        lane_candidates = 320'd0;
        for (k = 0; k < 4; k = k + 1) begin
            for (j = 0; j <= k; j = j + 1) begin
                for (s = 0; s < 8; s = s + 1) begin
                    lane_candidates[32*(k*(k+1)/2 + j) +: 32] = lane_candidates[32*(k*(k+1)/2 + j) +: 32]
                        | ({32{stream_select[8*k + s]}} & head_res[128*s + 32*j +: 32]);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            d2_valid <= 1'b0;
        else
            d2_valid <= d1_valid;
    end

    always @(posedge clk) begin
        d2_candidates <= lane_candidates;
        d2_hit        <= d1_hit;
        d2_offset     <= d1_offset;
        d2_layer      <= d1_layer;
        d2_symbol     <= d1_symbol;
    end

    // D3 offset select or zero
    reg [127:0] lane_data;
    reg [1:0]   offset;

    always @(*) begin
        lane_data = 128'd0;
        for (k = 0; k < 4; k = k + 1) begin
            offset = (k == 0) ? 2'd0 : d2_offset[2*k-2 +: 2];
            for (j = 0; j <= k; j = j + 1) begin
                if (d2_hit[k] && offset == j[1:0])
                    lane_data[32*k +: 32] = d2_candidates[32*(k*(k+1)/2 + j) +: 32];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= d2_valid;
    end

    always @(posedge clk) begin
        beat_data   <= lane_data;
        beat_layer  <= d2_layer;
        beat_symbol <= d2_symbol;
    end

endmodule
