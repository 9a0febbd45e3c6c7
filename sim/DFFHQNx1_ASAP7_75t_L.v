// Behavioural model of the kit's DFFHQNx1 flop for the project's own
// simulations: rising edge, inverted output only.
module DFFHQNx1_ASAP7_75t_L (
    output reg QN,
    input      D,
    input      CLK
);

    always @(posedge CLK) begin
        QN <= ~D;
    end

endmodule
