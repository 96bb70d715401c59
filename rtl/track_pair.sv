// Hardened pair of tracking channels sharing one code memory.
module track_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [1:0]  smp_i,
    input  logic [1:0]  smp_q,
    input  logic        bus_req,
    input  logic        bus_write,
    input  logic [8:0]  bus_addr,
    input  logic [31:0] bus_wdata,
    input  logic [1:0]  bus_sleep,
    output logic [31:0] bus_rdata,
    output logic        bus_ack,
    output logic [1:0]  epoch_evt,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,
    input  logic        scan_en,
    input  logic        test_mode
);

    logic        sample_valid;
    logic [1:0]  sample_i;
    logic [1:0]  sample_q;
    logic [1:0]  channel_sleep;
    logic [1:0]  channel_clk;
    logic [1:0]  write_strobe;
    logic [5:0]  write_register;
    logic [31:0] write_data;
    logic [31:0] load_prev;
    logic [31:0] load_cur;
    logic [31:0] load_next;
    logic [5:0]  read_register;
    logic [31:0] read_data_0;
    logic [31:0] read_data_1;
    logic [1:0]  channel_epoch;
    logic        fetch_req_0;
    logic        fetch_req_1;
    logic [6:0]  fetch_word_0;
    logic [6:0]  fetch_word_1;
    logic [1:0]  fetch_valid;
    logic [6:0]  fetch_tag;
    logic        code_req;
    logic        code_write;
    logic [7:0]  code_addr;
    logic [31:0] code_wdata;
    logic        code_grant;
    logic [31:0] code_rdata;

    // Chains are stitched after synthesis
    assign scan_out = 2'b00;

    // BUS AND PARTITION EDGE
    pair_bus u_bus (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .bus_req        (bus_req),
        .bus_write      (bus_write),
        .bus_addr       (bus_addr),
        .bus_wdata      (bus_wdata),
        .bus_sleep      (bus_sleep),
        .bus_rdata      (bus_rdata),
        .bus_ack        (bus_ack),
        .epoch_evt      (epoch_evt),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .channel_sleep  (channel_sleep),
        .write_strobe   (write_strobe),
        .write_register (write_register),
        .write_data     (write_data),
        .load_prev      (load_prev),
        .load_cur       (load_cur),
        .load_next      (load_next),
        .read_register  (read_register),
        .read_data_0    (read_data_0),
        .read_data_1    (read_data_1),
        .channel_epoch  (channel_epoch),
        .code_req       (code_req),
        .code_write     (code_write),
        .code_addr      (code_addr),
        .code_wdata     (code_wdata),
        .code_grant     (code_grant),
        .code_rdata     (code_rdata),
        .scan_en        (scan_en)
    );

    // CODE MEMORY
    code_port u_port (
        .clk           (clk),
        .rst_n         (rst_n),
        .channel_sleep (channel_sleep),
        .fetch_req_0   (fetch_req_0),
        .fetch_word_0  (fetch_word_0),
        .fetch_req_1   (fetch_req_1),
        .fetch_word_1  (fetch_word_1),
        .fetch_valid   (fetch_valid),
        .fetch_tag     (fetch_tag),
        .bus_req       (code_req),
        .bus_write     (code_write),
        .bus_addr      (code_addr),
        .bus_wdata     (code_wdata),
        .bus_grant     (code_grant),
        .read_data     (code_rdata),
        .scan_en       (scan_en)
    );

    // CHANNEL FLAG CLOCKS
    // Each channel's groups have gates of their own on clk, enabled only while it is awake, so
    // that no register sits behind two gates. This gate clocks the rest of its flags.
    clock_gate u_gate_0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (!channel_sleep[0]),
        .test_enable (scan_en),
        .gclk        (channel_clk[0])
    );

    clock_gate u_gate_1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (!channel_sleep[1]),
        .test_enable (scan_en),
        .gclk        (channel_clk[1])
    );

    // CHANNELS
    track_channel u_channel_0 (
        .clk            (clk),
        .awake_clk      (channel_clk[0]),
        .awake          (!channel_sleep[0]),
        .rst_n          (rst_n),
        .smp_valid      (sample_valid),
        .smp_i          (sample_i),
        .smp_q          (sample_q),
        .write_strobe   (write_strobe[0]),
        .write_register (write_register),
        .write_data     (write_data),
        .load_prev      (load_prev),
        .load_cur       (load_cur),
        .load_next      (load_next),
        .read_register  (read_register),
        .read_data      (read_data_0),
        .fetch_req      (fetch_req_0),
        .fetch_word     (fetch_word_0),
        .fetch_valid    (fetch_valid[0]),
        .fetch_tag      (fetch_tag),
        .fetch_data     (code_rdata),
        .test_enable    (scan_en),
        .epoch          (channel_epoch[0])
    );

    track_channel u_channel_1 (
        .clk            (clk),
        .awake_clk      (channel_clk[1]),
        .awake          (!channel_sleep[1]),
        .rst_n          (rst_n),
        .smp_valid      (sample_valid),
        .smp_i          (sample_i),
        .smp_q          (sample_q),
        .write_strobe   (write_strobe[1]),
        .write_register (write_register),
        .write_data     (write_data),
        .load_prev      (load_prev),
        .load_cur       (load_cur),
        .load_next      (load_next),
        .read_register  (read_register),
        .read_data      (read_data_1),
        .fetch_req      (fetch_req_1),
        .fetch_word     (fetch_word_1),
        .fetch_valid    (fetch_valid[1]),
        .fetch_tag      (fetch_tag),
        .fetch_data     (code_rdata),
        .test_enable    (scan_en),
        .epoch          (channel_epoch[1])
    );

endmodule
