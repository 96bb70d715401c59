// Loop engine: carrier and code loops of every channel, sleep save and wake propagation.
module loop_engine #(
    parameter int NUM_CHANNELS = 6
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [NUM_CHANNELS-1:0] epoch_evt,

    // pair-bus master
    output logic                    eng_req,
    output logic                    eng_write,
    output logic [3:0]              eng_chan,
    output logic                    eng_code,
    output logic [7:0]              eng_addr,
    output logic [31:0]             eng_wdata,
    input  logic [31:0]             eng_rdata,
    input  logic                    eng_ack,

    // samples and power
    input  logic                    smp_tick,
    output logic                    hold,
    input  logic                    rx_en,
    output logic                    fe_en,
    output logic [NUM_CHANNELS-1:0] chan_sleep,

    // registers
    input  logic                    loop_enable,
    input  logic [31:0]             loop_gain,
    input  logic [4:0]              ratio_log2,
    input  logic [31:0]             sleep_limit,
    input  logic [3:0]              sym_chan,
    input  logic [9:0]              chan_start,
    input  logic [9:0]              reacq_clear,
    output logic [31:0]             ratio_cycles,
    output logic [31:0]             sleep_cycles,
    output logic [9:0]              reacq,
    output logic [9:0]              lock_phase,
    output logic [9:0]              lock_code,
    output logic [9:0]              valid_flags,

    // symbol path
    output logic                    sym_valid,
    output logic [20:0]             sym_value,
    output logic                    sync_clear,

    input  logic                    scan_en
);

    localparam logic [3:0] LAST_CHANNEL = 4'(NUM_CHANNELS - 1);

    assign eng_code = 1'b0;

    // CHANNEL MASKS
    logic [9:0] epoch_wide;
    logic [9:0] start_wide;
    logic [9:0] present;
    logic [9:0] chan_sleep_wide;
    logic [9:0] reacq_all;
    logic [9:0] lock_phase_all;
    logic [9:0] lock_code_all;
    logic [9:0] valid_all;

    assign present    = 10'((11'd1 << NUM_CHANNELS) - 11'd1);
    assign epoch_wide = 10'(epoch_evt);
    assign start_wide = chan_start & present;

    assign chan_sleep  = chan_sleep_wide[NUM_CHANNELS-1:0];
    assign reacq       = reacq_all & present;
    assign lock_phase  = lock_phase_all & present;
    assign lock_code   = lock_code_all & present;
    assign valid_flags = valid_all & present;

    // CHANNEL-STATE MEMORY
    logic        mem_read;
    logic        mem_write;
    logic [7:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic [1:0]  mem_mask;
    logic        pin_men;
    logic        pin_wen;
    logic        pin_ren;
    logic [7:0]  pin_addr;
    logic [63:0] pin_din;
    logic [63:0] mem_bm;
    logic [63:0] pin_bm;
    logic [63:0] pin_dout;
    logic        read_pending;
    logic        read_valid;
    logic [63:0] read_data;

    // The pins are clocked from an access until its read data is taken. Between accesses the
    // address, data and mask pins hold, which the macro ignores with A_MEN low.
    logic pin_enable;
    logic pin_clk;

    assign pin_enable = mem_read | mem_write | pin_men | read_pending | read_valid;

    clock_gate u_pin_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (pin_enable),
        .test_enable (scan_en),
        .gclk        (pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_men  <= 1'b0;
            pin_wen  <= 1'b0;
            pin_ren  <= 1'b0;
            pin_addr <= '0;
            pin_din  <= '0;
            pin_bm   <= '0;
        end else begin
            pin_men  <= mem_read | mem_write;
            pin_wen  <= mem_write;
            pin_ren  <= mem_read;
            pin_addr <= mem_addr;
            pin_din  <= mem_wdata;
            pin_bm   <= mem_bm;
        end
    end

    // Bit mask: whole word, low half, high half or bit 0. It is decoded ahead
    // of the pin register, one flop per mask pin like the data, so that the
    // memory's hold padding sits on a one-flop, one-pin path.
    always_comb begin
        case (mem_mask)
            2'd0:    mem_bm = '1;
            2'd1:    mem_bm = {32'd0, 32'hFFFF_FFFF};
            2'd2:    mem_bm = {32'hFFFF_FFFF, 32'd0};
            default: mem_bm = 64'd1;
        endcase
    end

    ram_256x64 u_state (
        .clk  (clk),
        .men  (pin_men),
        .wen  (pin_wen),
        .ren  (pin_ren),
        .addr (pin_addr),
        .din  (pin_din),
        .bm   (pin_bm),
        .dout (pin_dout)
    );

    // The read data register takes the macro output with no logic in front of it
    always_ff @(posedge pin_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_valid   <= 1'b0;
        end else begin
            read_pending <= pin_ren;
            read_valid   <= read_pending;
        end
    end

    logic read_enable;
    logic read_clk;

    assign read_enable = read_pending;

    clock_gate u_read_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= pin_dout;
    end

    // SCHEDULER
    logic       service_ready;
    logic [3:0] service_chan;
    logic       start_ready;
    logic [3:0] start_chan;
    logic       take_service;
    logic       take_start;
    logic       accept_events;
    logic [9:0] start_block;

    loop_scheduler u_scheduler (
        .clk           (clk),
        .rst_n         (rst_n),
        .epoch_evt     (epoch_wide),
        .chan_start    (start_wide),
        .accept        (accept_events),
        .block         (start_block),
        .take_service  (take_service),
        .take_start    (take_start),
        .service_ready (service_ready),
        .service_chan  (service_chan),
        .start_ready   (start_ready),
        .start_chan    (start_chan),
        .scan_en       (scan_en)
    );

    // SLEEP UNIT
    logic       hold_set;
    logic       timer_force;
    logic       measure;
    logic       waking;
    logic       release_ready;
    logic       cold_release;
    logic       wake_tick;
    logic       restarted;
    logic       over_limit;
    logic [4:0] ratio_log2_used;

    loop_sleep u_sleep (
        .clk             (clk),
        .rst_n           (rst_n),
        .smp_tick        (smp_tick),
        .ratio_log2      (ratio_log2),
        .sleep_limit     (sleep_limit),
        .measure         (measure),
        .hold_set        (hold_set),
        .timer_force     (timer_force),
        .waking          (waking),
        .release_ready   (release_ready),
        .cold_release    (cold_release),
        .hold            (hold),
        .wake_tick       (wake_tick),
        .restarted       (restarted),
        .over_limit      (over_limit),
        .sleep_cycles    (sleep_cycles),
        .ratio_cycles    (ratio_cycles),
        .ratio_log2_used (ratio_log2_used),
        .scan_en         (scan_en)
    );

    // SEQUENCER
    logic sleep_clear;

    loop_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (rst_n),
        .last_channel    (LAST_CHANNEL),
        .service_ready   (service_ready),
        .service_chan    (service_chan),
        .start_ready     (start_ready),
        .start_chan      (start_chan),
        .take_service    (take_service),
        .take_start      (take_start),
        .accept_events   (accept_events),
        .start_block     (start_block),
        .eng_req         (eng_req),
        .eng_write       (eng_write),
        .eng_chan        (eng_chan),
        .eng_addr        (eng_addr),
        .eng_wdata       (eng_wdata),
        .eng_rdata       (eng_rdata),
        .eng_ack         (eng_ack),
        .mem_read        (mem_read),
        .mem_write       (mem_write),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .mem_mask        (mem_mask),
        .read_valid      (read_valid),
        .read_data       (read_data),
        .hold_set        (hold_set),
        .timer_force     (timer_force),
        .measure         (measure),
        .waking          (waking),
        .release_ready   (release_ready),
        .cold_release    (cold_release),
        .wake_tick       (wake_tick),
        .restarted       (restarted),
        .over_limit      (over_limit),
        .sleep_cycles    (sleep_cycles),
        .ratio_cycles    (ratio_cycles),
        .ratio_log2_used (ratio_log2_used),
        .rx_en           (rx_en),
        .loop_enable     (loop_enable),
        .loop_gain       (loop_gain[27:0]),
        .sym_chan        (sym_chan),
        .reacq_clear     (reacq_clear),
        .fe_en           (fe_en),
        .chan_sleep      (chan_sleep_wide),
        .valid_flags     (valid_all),
        .lock_phase      (lock_phase_all),
        .lock_code       (lock_code_all),
        .reacq           (reacq_all),
        .sym_valid       (sym_valid),
        .sym_value       (sym_value),
        .sleep_clear     (sleep_clear),
        .scan_en         (scan_en)
    );

    // SYNC CLEAR
    logic [3:0] sym_chan_last;
    logic       sync_enable;
    logic       sync_clk;

    assign sync_enable = sleep_clear | sync_clear | (sym_chan != sym_chan_last);

    clock_gate u_sync_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (sync_enable),
        .test_enable (scan_en),
        .gclk        (sync_clk)
    );

    always_ff @(posedge sync_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_chan_last <= '0;
            sync_clear    <= 1'b0;
        end else begin
            sym_chan_last <= sym_chan;
            sync_clear    <= sleep_clear | (sym_chan != sym_chan_last);
        end
    end

endmodule
