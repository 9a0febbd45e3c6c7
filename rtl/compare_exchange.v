// Compare-exchange cell of the sort network: the smaller record to out_min.
module compare_exchange (
    input  [17:0] in_a,
    input  [17:0] in_b,
    output [17:0] out_min,
    output [17:0] out_max
);

    wire swap = in_a > in_b;

    assign out_min = swap ? in_b : in_a;
    assign out_max = swap ? in_a : in_b;

endmodule
