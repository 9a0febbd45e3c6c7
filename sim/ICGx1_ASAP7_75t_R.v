// Behavioural model of the kit's ICGx1 clock gate for the project's own
// simulations: a latch open while CLK is low, ANDed with CLK.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
