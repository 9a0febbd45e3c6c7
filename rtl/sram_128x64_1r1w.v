// One fakeregfile_128x64 macro with its read and write ports on one clock.
module sram_128x64_1r1w (
    input         clk,

    input         read_enable,
    input  [6:0]  read_addr,
    output [63:0] read_data,

    input         write_enable,
    input  [6:0]  write_addr,
    input  [63:0] write_data
);

    // Every write is a full word. The bit mask follows the write enable, a
    // flop, rather than 64 tie cells per macro.
    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{write_enable}})
    );

endmodule
