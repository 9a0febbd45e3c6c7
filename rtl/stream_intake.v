// Stream beats are registered at the west port and carried east in two more
// stages to the FIFOs, while credit pulses travel the same three registers west.
// We count the credits outstanding at the port for each stream and drop, with an
// overrun pulse, a beat that arrives without one. Beats seen in reset are dropped.
module stream_intake (
    input              clk,
    input              rst_n,

    input              strm_valid,
    input      [2:0]   strm_tag,
    input      [127:0] strm_data,
    output reg [7:0]   strm_credit,

    output reg [7:0]   wr_valid,
    output reg [127:0] wr_data,
    input      [7:0]   credit_return,
    output reg         err_overrun
);

    // port registers
    reg         port_valid;
    reg [2:0]   port_tag;
    reg [127:0] port_data;

    always @(posedge clk) begin
        port_valid <= strm_valid;
        port_tag   <= strm_tag;
        port_data  <= strm_data;
    end

    // A beat captured in the last cycle of reset is dropped without an error.
    reg port_open;

    always @(posedge clk) begin
        port_open <= rst_n;
    end

    // credits outstanding at the port
    wire [7:0] has_credit;
    wire [7:0] tag_onehot;
    wire       accept;

    assign tag_onehot = 8'b0000_0001 << port_tag;
    assign accept     = port_valid & port_open & has_credit[port_tag];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_stream
            reg  [7:0] outstanding;
            wire       spend;

            assign spend         = accept & tag_onehot[g];
            assign has_credit[g] = outstanding != 8'd0;

            always @(posedge clk) begin
                if (!rst_n)
                    outstanding <= 8'd0;
                else if (strm_credit[g] & ~spend)
                    outstanding <= outstanding + 8'd1;
                else if (~strm_credit[g] & spend)
                    outstanding <= outstanding - 8'd1;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            err_overrun <= 1'b0;
        else
            err_overrun <= port_valid & port_open & ~has_credit[port_tag];
    end

    // eastward stages
    reg         middle_valid;
    reg [2:0]   middle_tag;
    reg [127:0] middle_data;

    always @(posedge clk) begin
        if (!rst_n)
            middle_valid <= 1'b0;
        else
            middle_valid <= accept;
    end

    always @(posedge clk) begin
        middle_tag  <= port_tag;
        middle_data <= port_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            wr_valid <= 8'd0;
        else
            wr_valid <= {8{middle_valid}} & (8'b0000_0001 << middle_tag);
    end

    always @(posedge clk) begin
        wr_data <= middle_data;
    end

    // westward credit stages
    reg [7:0] credit_east;
    reg [7:0] credit_middle;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_east   <= 8'd0;
            credit_middle <= 8'd0;
            strm_credit   <= 8'd0;
        end else begin
            credit_east   <= credit_return;
            credit_middle <= credit_east;
            strm_credit   <= credit_middle;
        end
    end

endmodule
