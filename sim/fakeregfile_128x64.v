// Simulation model of the fakeregfile_128x64 1R1W macro with the pins of its LEF
// and Liberty views. A read registers its address at the rising edge of rclk and
// drives the word after that edge. The Liberty view says nothing about a read
// of the word being written at the same edge, or about rdata_out after a cycle
// without a read, so the model returns X in both cases and the design must not
// depend on either. rclk and wclk are assumed to be the same clock.
module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,

    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    integer word;

    // write port, a mask bit of 1 writes that bit
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (word = 0; word < 128; word = word + 1) begin
                memory[word] <= {64{1'bx}};
            end
        end
    end

    // read port
    always @(posedge rclk) begin
        if (ren_in !== 1'b1)
            rdata_out <= {64{1'bx}};
        else if (^raddr_in === 1'bx)
            rdata_out <= {64{1'bx}};
        else if (wen_in !== 1'b0 && waddr_in == raddr_in)
            rdata_out <= {64{1'bx}};
        else
            rdata_out <= memory[raddr_in];
    end

endmodule
