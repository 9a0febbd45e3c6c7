// Pitchstone-REM downlink resource-element mapper.
// Descriptors are sorted per layer and swept four subcarriers a cycle; each
// subcarrier takes the next RE of its winning descriptor's stream, or zero.
module rem_top #(
    parameter DESC_PER_LAYER = 24
) (
    input          clk,
    input          rst_n,
    input          reg_clk,
    input          reg_rst_n,

    input          desc_valid,
    input  [63:0]  desc_data,
    output         desc_ready,

    input          strm_valid,
    input  [2:0]   strm_tag,
    input  [127:0] strm_data,
    output [7:0]   strm_credit,

    input          re_ready,
    output         re_valid,
    output [127:0] re_data,
    output [3:0]   re_layer,
    output [3:0]   re_symbol,

    input          reg_req,
    input          reg_we,
    input  [11:0]  reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,

    input          scan_en,
    input          test_mode,
    input  [16:0]  scan_in,
    output [16:0]  scan_out
);

    localparam RECORD_BITS = 18;

    // resets
    wire core_rst_n;
    wire port_rst_n;
    wire cdc_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_port_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (port_rst_n)
    );

    // The core half of the register handshake follows reg_rst_n, not rst_n.
    reset_sync u_cdc_reset (
        .clk       (clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (cdc_rst_n)
    );

    // descriptor intake and banks
    wire        wr_en;
    wire        wr_bank;
    wire [3:0]  wr_layer;
    wire [4:0]  wr_slot;
    wire [63:0] wr_data;
    wire [1:0]  bank_closed;
    wire        load_bank;
    wire [3:0]  load_layer;
    wire [5:0]  load_count;
    wire [3:0]  load_symbol;
    wire        release_valid;
    wire        release_bank;
    wire        err_start;
    wire        err_length;
    wire        err_end;
    wire        err_full;
    wire        desc_accepted;
    wire        desc_rejected;
    wire        fill_open;

    desc_intake #(
        .DESC_PER_LAYER (DESC_PER_LAYER)
    ) u_desc_intake (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .desc_valid    (desc_valid),
        .desc_data     (desc_data),
        .desc_ready    (desc_ready),
        .wr_en         (wr_en),
        .wr_bank       (wr_bank),
        .wr_layer      (wr_layer),
        .wr_slot       (wr_slot),
        .wr_data       (wr_data),
        .bank_closed   (bank_closed),
        .load_bank     (load_bank),
        .load_layer    (load_layer),
        .load_count    (load_count),
        .load_symbol   (load_symbol),
        .release_valid (release_valid),
        .release_bank  (release_bank),
        .fill_open     (fill_open),
        .err_start     (err_start),
        .err_length    (err_length),
        .err_end       (err_end),
        .err_full      (err_full),
        .accepted      (desc_accepted),
        .rejected      (desc_rejected)
    );

    wire        load_req;
    wire [4:0]  load_slot;
    wire [63:0] load_rdata;
    wire        fetch_req;
    wire        fetch_bank;
    wire [3:0]  fetch_layer;
    wire [4:0]  fetch_slot;
    wire [63:0] fetch_rdata;

    desc_buffer u_desc_buffer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .wr_en       (wr_en),
        .wr_bank     (wr_bank),
        .wr_layer    (wr_layer),
        .wr_slot     (wr_slot),
        .wr_data     (wr_data),
        .load_req    (load_req),
        .load_bank   (load_bank),
        .load_layer  (load_layer),
        .load_slot   (load_slot),
        .load_rdata  (load_rdata),
        .fetch_req   (fetch_req),
        .fetch_bank  (fetch_bank),
        .fetch_layer (fetch_layer),
        .fetch_slot  (fetch_slot),
        .fetch_rdata (fetch_rdata)
    );

    // load and sort
    wire                                  sort_in_valid;
    wire [DESC_PER_LAYER*RECORD_BITS-1:0] sort_in_records;
    wire [8:0]                            sort_in_tag;
    wire                                  sort_out_valid;
    wire [DESC_PER_LAYER*RECORD_BITS-1:0] sort_out_records;
    wire [8:0]                            sort_out_tag;
    wire                                  list_taken;

    layer_loader #(
        .DESC_PER_LAYER (DESC_PER_LAYER)
    ) u_layer_loader (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .bank_closed  (bank_closed),
        .load_bank    (load_bank),
        .load_layer   (load_layer),
        .load_count   (load_count),
        .load_symbol  (load_symbol),
        .load_req     (load_req),
        .load_slot    (load_slot),
        .load_rdata   (load_rdata),
        .sort_valid   (sort_in_valid),
        .sort_records (sort_in_records),
        .sort_tag     (sort_in_tag),
        .list_taken   (list_taken)
    );

    sort_network #(
        .LANES (DESC_PER_LAYER)
    ) u_sort_network (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .in_valid    (sort_in_valid),
        .in_records  (sort_in_records),
        .in_tag      (sort_in_tag),
        .out_valid   (sort_out_valid),
        .out_records (sort_out_records),
        .out_tag     (sort_out_tag)
    );

    // payload fetch in sorted order
    wire        queue_valid;
    wire        queue_sentinel;
    wire [11:0] queue_start;
    wire [11:0] queue_end;
    wire [2:0]  queue_stream;
    wire [11:0] queue_mask;
    wire [2:0]  queue_priority;
    wire [3:0]  queue_layer;
    wire [3:0]  queue_symbol;
    wire        queue_pop;

    desc_fetch #(
        .DESC_PER_LAYER (DESC_PER_LAYER)
    ) u_desc_fetch (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .list_valid     (sort_out_valid),
        .list_records   (sort_out_records),
        .list_tag       (sort_out_tag),
        .list_taken     (list_taken),
        .fetch_req      (fetch_req),
        .fetch_bank     (fetch_bank),
        .fetch_layer    (fetch_layer),
        .fetch_slot     (fetch_slot),
        .fetch_rdata    (fetch_rdata),
        .release_valid  (release_valid),
        .release_bank   (release_bank),
        .queue_valid    (queue_valid),
        .queue_sentinel (queue_sentinel),
        .queue_start    (queue_start),
        .queue_end      (queue_end),
        .queue_stream   (queue_stream),
        .queue_mask     (queue_mask),
        .queue_priority (queue_priority),
        .queue_layer    (queue_layer),
        .queue_symbol   (queue_symbol),
        .queue_pop      (queue_pop)
    );

    // sweep
    wire [7:0]  word_ready;
    wire        out_credit;
    wire        issue_valid;
    wire [3:0]  lane_hit;
    wire [11:0] lane_stream;
    wire [7:0]  lane_offset;
    wire [23:0] pop_count;
    wire        symbol_end;
    wire [3:0]  issue_layer;
    wire [3:0]  issue_symbol;
    wire        err_no_slot;
    wire        underflow;
    wire        symbol_done;
    wire        sweeping;

    resolver u_resolver (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .queue_valid    (queue_valid),
        .queue_sentinel (queue_sentinel),
        .queue_start    (queue_start),
        .queue_end      (queue_end),
        .queue_stream   (queue_stream),
        .queue_mask     (queue_mask),
        .queue_priority (queue_priority),
        .queue_layer    (queue_layer),
        .queue_symbol   (queue_symbol),
        .queue_pop      (queue_pop),
        .word_ready     (word_ready),
        .out_credit     (out_credit),
        .issue_valid    (issue_valid),
        .lane_hit       (lane_hit),
        .lane_stream    (lane_stream),
        .lane_offset    (lane_offset),
        .pop_count      (pop_count),
        .symbol_end     (symbol_end),
        .issue_layer    (issue_layer),
        .issue_symbol   (issue_symbol),
        .err_no_slot    (err_no_slot),
        .underflow      (underflow),
        .symbol_done    (symbol_done),
        .sweeping       (sweeping)
    );

    // stream input and FIFOs
    wire [7:0]    fifo_wr_valid;
    wire [127:0]  fifo_wr_data;
    wire [7:0]    credit_return;
    wire          err_overrun;
    wire [1023:0] head_res;

    stream_intake u_stream_intake (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .strm_valid    (strm_valid),
        .strm_tag      (strm_tag),
        .strm_data     (strm_data),
        .strm_credit   (strm_credit),
        .wr_valid      (fifo_wr_valid),
        .wr_data       (fifo_wr_data),
        .credit_return (credit_return),
        .err_overrun   (err_overrun)
    );

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_stream
            stream_fifo u_stream_fifo (
                .clk           (clk),
                .rst_n         (core_rst_n),
                .test_mode     (test_mode),
                .wr_valid      (fifo_wr_valid[s]),
                .wr_data       (fifo_wr_data),
                .credit_return (credit_return[s]),
                .issue_valid   (issue_valid),
                .pop_count     (pop_count[3*s +: 3]),
                .symbol_end    (symbol_end),
                .word_ready    (word_ready[s]),
                .head_res      (head_res[128*s +: 128])
            );
        end
    endgenerate

    // gather and output
    wire         beat_valid;
    wire [127:0] beat_data;
    wire [3:0]   beat_layer;
    wire [3:0]   beat_symbol;

    gather_xbar u_gather_xbar (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .issue_valid  (issue_valid),
        .lane_hit     (lane_hit),
        .lane_stream  (lane_stream),
        .lane_offset  (lane_offset),
        .issue_layer  (issue_layer),
        .issue_symbol (issue_symbol),
        .head_res     (head_res),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_layer   (beat_layer),
        .beat_symbol  (beat_symbol)
    );

    re_output u_re_output (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_layer  (beat_layer),
        .beat_symbol (beat_symbol),
        .out_credit  (out_credit),
        .re_ready    (re_ready),
        .re_valid    (re_valid),
        .re_data     (re_data),
        .re_layer    (re_layer),
        .re_symbol   (re_symbol)
    );

    // register port
    wire        host_req;
    wire        host_we;
    wire [11:0] host_addr;
    wire [31:0] host_wdata;
    wire        host_ack;
    wire [31:0] host_rdata;
    wire        core_access;
    wire        core_we;
    wire [11:0] core_addr;
    wire [31:0] core_wdata;
    wire [31:0] core_rdata;

    reg_port u_reg_port (
        .reg_clk    (reg_clk),
        .rst_n      (port_rst_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .host_req   (host_req),
        .host_we    (host_we),
        .host_addr  (host_addr),
        .host_wdata (host_wdata),
        .host_ack   (host_ack),
        .host_rdata (host_rdata)
    );

    reg_cdc u_reg_cdc (
        .reg_clk     (reg_clk),
        .port_rst_n  (port_rst_n),
        .clk         (clk),
        .cdc_rst_n   (cdc_rst_n),
        .core_rst_n  (core_rst_n),
        .host_req    (host_req),
        .host_we     (host_we),
        .host_addr   (host_addr),
        .host_wdata  (host_wdata),
        .host_ack    (host_ack),
        .host_rdata  (host_rdata),
        .core_access (core_access),
        .core_we     (core_we),
        .core_addr   (core_addr),
        .core_wdata  (core_wdata),
        .core_rdata  (core_rdata)
    );

    rem_regs #(
        .DESC_PER_LAYER (DESC_PER_LAYER)
    ) u_rem_regs (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .access      (core_access),
        .we          (core_we),
        .addr        (core_addr),
        .wdata       (core_wdata),
        .rdata       (core_rdata),
        .err_start   (err_start),
        .err_length  (err_length),
        .err_end     (err_end),
        .err_full    (err_full),
        .err_no_slot (err_no_slot),
        .err_overrun (err_overrun),
        .accepted    (desc_accepted),
        .rejected    (desc_rejected),
        .symbol_done (symbol_done),
        .underflow   (underflow),
        .status      ({sweeping, bank_closed, fill_open})
    );

    // Scan chains are stitched in the layout; the RTL only reserves the ports.
    assign scan_out = 17'd0;

endmodule
