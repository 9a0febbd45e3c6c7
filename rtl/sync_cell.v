// Two-flop synchronizer built from kit flops. Each flop has only an inverted
// output, so the pair is wired QN to D: the first stage feeds the second and
// nothing else, and the two inversions cancel.
module sync_cell (
    input  clk,
    input  d,
    output q
);

    wire stage1_n;

    DFFHQNx1_ASAP7_75t_L u_stage1 (
        .CLK (clk),
        .D   (d),
        .QN  (stage1_n)
    );

    DFFHQNx1_ASAP7_75t_L u_stage2 (
        .CLK (clk),
        .D   (stage1_n),
        .QN  (q)
    );

endmodule
