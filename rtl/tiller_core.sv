// Receiver core: track pairs, loop engine, symbol path, extractor and their glue.
module tiller_core #(
    parameter int NUM_CHANNELS = 6
) (
    input  logic       clk,
    input  logic       smp_clk,
    input  logic [1:0] smp_i,
    input  logic [1:0] smp_q,
    input  logic       rst_n,
    input  logic       rx_en,
    input  logic       spi_sclk,
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       irq,
    output logic       epoch,
    output logic [1:0] status,
    output logic       fe_en,
    output logic       fe_gain,
    input  logic [3:0] scan_in,
    input  logic       scan_en,
    input  logic       test_mode,
    output logic [3:0] scan_out
);

    localparam int NUM_PAIRS = NUM_CHANNELS / 2;

    // CLOCKS AND RESETS
    logic clk_core;
    logic clk_smp;
    logic clk_spi;
    logic rst_hard_n;
    logic rst_core_n;
    logic rst_smp_n;
    logic rst_fifo_read_n;
    logic rst_spi_n;
    logic rst_frame_n;
    logic rx_en_sync;
    logic soft_reset;
    logic engine_fe_en;

    clock_reset u_clock_reset (
        .clk             (clk),
        .smp_clk         (smp_clk),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .rst_n           (rst_n),
        .rx_en           (rx_en),
        .test_mode       (test_mode),
        .soft_reset      (soft_reset),
        .fe_en           (engine_fe_en),
        .clk_core        (clk_core),
        .clk_smp         (clk_smp),
        .clk_spi         (clk_spi),
        .rst_hard_n      (rst_hard_n),
        .rst_core_n      (rst_core_n),
        .rst_smp_n       (rst_smp_n),
        .rst_fifo_read_n (rst_fifo_read_n),
        .rst_spi_n       (rst_spi_n),
        .rst_frame_n     (rst_frame_n),
        .rx_en_sync      (rx_en_sync)
    );

    // SAMPLE PATH
    logic       fifo_valid;
    logic [3:0] fifo_data;
    logic       hold;
    logic       dist_valid;
    logic [1:0] dist_i;
    logic [1:0] dist_q;

    sample_fifo u_sample_fifo (
        .clk_smp    (clk_smp),
        .rst_smp_n  (rst_smp_n),
        .smp_i      (smp_i),
        .smp_q      (smp_q),
        .clk        (clk_core),
        .rst_n      (rst_fifo_read_n),
        .scan_en    (scan_en),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data)
    );

    sample_dist u_sample_dist (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .fifo_valid (fifo_valid),
        .fifo_data  (fifo_data),
        .hold       (hold),
        .dist_valid (dist_valid),
        .dist_i     (dist_i),
        .dist_q     (dist_q)
    );

    // TRACK PAIRS
    logic [NUM_PAIRS-1:0]        bus_req;
    logic                        bus_write;
    logic [8:0]                  bus_addr;
    logic [31:0]                 bus_wdata;
    logic [NUM_PAIRS-1:0][31:0]  bus_rdata;
    logic [NUM_PAIRS-1:0]        bus_ack;
    logic [NUM_CHANNELS-1:0]     chan_sleep;
    logic [NUM_CHANNELS-1:0]     epoch_evt;
    logic [NUM_PAIRS-1:0][1:0]   pair_scan_out_unused;

    for (genvar k = 0; k < NUM_PAIRS; k++) begin : g_pair
        track_pair u_pair (
            .clk       (clk_core),
            .rst_n     (rst_core_n),
            .smp_valid (dist_valid),
            .smp_i     (dist_i),
            .smp_q     (dist_q),
            .bus_req   (bus_req[k]),
            .bus_write (bus_write),
            .bus_addr  (bus_addr),
            .bus_wdata (bus_wdata),
            .bus_sleep (chan_sleep[2*k+1:2*k]),
            .bus_rdata (bus_rdata[k]),
            .bus_ack   (bus_ack[k]),
            .epoch_evt (epoch_evt[2*k+1:2*k]),
            .scan_in   (2'b00),
            .scan_out  (pair_scan_out_unused[k]),
            .scan_en   (scan_en),
            .test_mode (test_mode)
        );
    end

    // PAIR BUS
    logic        eng_req;
    logic        eng_write;
    logic [3:0]  eng_chan;
    logic        eng_code;
    logic [7:0]  eng_addr;
    logic [31:0] eng_wdata;
    logic [31:0] eng_rdata;
    logic        eng_ack;
    logic        reg_req;
    logic        reg_write;
    logic [3:0]  reg_chan;
    logic        reg_code;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_ack;

    pair_arbiter #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_pair_arbiter (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .scan_en   (scan_en),
        .eng_req   (eng_req),
        .eng_write (eng_write),
        .eng_chan  (eng_chan),
        .eng_code  (eng_code),
        .eng_addr  (eng_addr),
        .eng_wdata (eng_wdata),
        .eng_rdata (eng_rdata),
        .eng_ack   (eng_ack),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_chan  (reg_chan),
        .reg_code  (reg_code),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_rdata (reg_rdata),
        .reg_ack   (reg_ack),
        .bus_req   (bus_req),
        .bus_write (bus_write),
        .bus_addr  (bus_addr),
        .bus_wdata (bus_wdata),
        .bus_rdata (bus_rdata),
        .bus_ack   (bus_ack)
    );

    // LOOP ENGINE
    logic        loop_enable;
    logic [31:0] loop_gain;
    logic [4:0]  ratio_log2;
    logic [31:0] sleep_limit;
    logic [3:0]  sym_chan;
    logic [9:0]  chan_start;
    logic [9:0]  reacq_clear;
    logic [31:0] ratio_cycles;
    logic [31:0] sleep_cycles;
    logic [9:0]  reacq;
    logic [9:0]  lock_phase;
    logic [9:0]  lock_code;
    logic [9:0]  valid_flags;
    logic        sym_valid;
    logic [20:0] sym_value;
    logic        sync_clear;

    loop_engine #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_loop_engine (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .epoch_evt    (epoch_evt),
        .eng_req      (eng_req),
        .eng_write    (eng_write),
        .eng_chan     (eng_chan),
        .eng_code     (eng_code),
        .eng_addr     (eng_addr),
        .eng_wdata    (eng_wdata),
        .eng_rdata    (eng_rdata),
        .eng_ack      (eng_ack),
        .smp_tick     (fifo_valid),
        .hold         (hold),
        .rx_en        (rx_en_sync),
        .fe_en        (engine_fe_en),
        .chan_sleep   (chan_sleep),
        .loop_enable  (loop_enable),
        .loop_gain    (loop_gain),
        .ratio_log2   (ratio_log2),
        .sleep_limit  (sleep_limit),
        .sym_chan     (sym_chan),
        .chan_start   (chan_start),
        .reacq_clear  (reacq_clear),
        .ratio_cycles (ratio_cycles),
        .sleep_cycles (sleep_cycles),
        .reacq        (reacq),
        .lock_phase   (lock_phase),
        .lock_code    (lock_code),
        .valid_flags  (valid_flags),
        .sym_valid    (sym_valid),
        .sym_value    (sym_value),
        .sync_clear   (sync_clear),
        .scan_en      (scan_en)
    );

    // SYMBOL PATH AND EXTRACTOR
    logic        test_feed;
    logic [4:0]  sym_shift;
    logic [3:0]  sync_fail_limit;
    logic        page_good;
    logic [21:0] sar;
    logic        page_bad;
    logic        sync;
    logic [59:0] beacon_id;
    logic [2:0]  msg_index;
    logic [31:0] msg_data;
    logic        msg_ready;
    logic        id_mismatch;

    symbol_path u_symbol_path (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .sym_valid       (sym_valid),
        .sym_value       (sym_value),
        .sym_shift       (sym_shift),
        .test_feed       (test_feed),
        .fifo_valid      (fifo_valid),
        .fifo_data       (fifo_data),
        .sync_clear      (sync_clear),
        .sync_fail_limit (sync_fail_limit),
        .page_good       (page_good),
        .sar             (sar),
        .page_bad        (page_bad),
        .sync            (sync),
        .scan_en         (scan_en)
    );

    rlm_extractor u_rlm_extractor (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .page_good   (page_good),
        .sar         (sar),
        .page_bad    (page_bad),
        .beacon_id   (beacon_id),
        .msg_index   (msg_index),
        .msg_data    (msg_data),
        .msg_ready   (msg_ready),
        .id_mismatch (id_mismatch)
    );

    // SPI AND REGISTERS
    logic        req_valid;
    logic        req_write;
    logic [6:0]  req_addr;
    logic [31:0] req_wdata;
    logic        rd_valid;
    logic [31:0] rd_data;
    logic        fe_gain_req;
    logic        irq_req;
    logic        epoch_req;
    logic [1:0]  status_req;

    spi_slave u_spi_slave (
        .clk_spi     (clk_spi),
        .rst_frame_n (rst_frame_n),
        .rst_spi_n   (rst_spi_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .clk         (clk_core),
        .rst_hard_n  (rst_hard_n),
        .rst_n       (rst_core_n),
        .scan_en     (scan_en),
        .req_valid   (req_valid),
        .req_write   (req_write),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data)
    );

    reg_bank #(
        .NUM_CHANNELS (NUM_CHANNELS)
    ) u_reg_bank (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .scan_en         (scan_en),
        .req_valid       (req_valid),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_chan        (reg_chan),
        .reg_code        (reg_code),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_ack         (reg_ack),
        .soft_reset      (soft_reset),
        .test_feed       (test_feed),
        .fe_gain         (fe_gain_req),
        .loop_enable     (loop_enable),
        .chan_start      (chan_start),
        .reacq_clear     (reacq_clear),
        .beacon_id       (beacon_id),
        .msg_index       (msg_index),
        .sym_chan        (sym_chan),
        .sym_shift       (sym_shift),
        .sync_fail_limit (sync_fail_limit),
        .loop_gain       (loop_gain),
        .ratio_log2      (ratio_log2),
        .sleep_limit     (sleep_limit),
        .msg_data        (msg_data),
        .msg_ready       (msg_ready),
        .id_mismatch     (id_mismatch),
        .page_good       (page_good),
        .page_bad        (page_bad),
        .sync            (sync),
        .fe_en           (engine_fe_en),
        .chan_sleep      (chan_sleep),
        .epoch_evt       (epoch_evt),
        .ratio_cycles    (ratio_cycles),
        .sleep_cycles    (sleep_cycles),
        .reacq           (reacq),
        .lock_phase      (lock_phase),
        .lock_code       (lock_code),
        .valid_flags     (valid_flags),
        .irq_req         (irq_req),
        .epoch_req       (epoch_req),
        .status_req      (status_req)
    );

    // SLOW OUTPUTS
    slow_outputs u_slow_outputs (
        .clk         (clk_core),
        .rst_n       (rst_hard_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .irq_req     (irq_req),
        .epoch_req   (epoch_req),
        .status_req  (status_req),
        .fe_en_req   (engine_fe_en),
        .fe_gain_req (fe_gain_req),
        .irq         (irq),
        .epoch       (epoch),
        .status      (status),
        .fe_en       (fe_en),
        .fe_gain     (fe_gain)
    );

    // SCAN
    // Chains are stitched after synthesis; until then the scan pins carry nothing.
    logic [3:0] scan_in_unused;

    assign scan_in_unused = scan_in;
    assign scan_out = 4'b0000;

endmodule
