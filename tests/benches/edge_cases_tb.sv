`timescale 1ns/1ps

module edge_cases_tb;

    // PADS
    logic       clk       = 1'b0;
    logic       smp_clk   = 1'b0;
    logic [1:0] smp_i     = 2'b00;
    logic [1:0] smp_q     = 2'b00;
    logic       rst_n     = 1'b1;
    logic       rx_en     = 1'b0;
    logic       spi_sclk  = 1'b0;
    logic       spi_cs_n  = 1'b0;
    logic       spi_mosi  = 1'b0;
    logic [3:0] scan_in   = 4'b0000;
    logic       scan_en   = 1'b0;
    logic       test_mode = 1'b0;
    wire        spi_miso;
    wire        irq;
    wire        epoch;
    wire  [1:0] status;
    wire        fe_en;
    wire        fe_gain;
    wire  [3:0] scan_out;

    tiller_rlr dut (
        .clk       (clk),
        .smp_clk   (smp_clk),
        .smp_i     (smp_i),
        .smp_q     (smp_q),
        .rst_n     (rst_n),
        .rx_en     (rx_en),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .epoch     (epoch),
        .status    (status),
        .fe_en     (fe_en),
        .fe_gain   (fe_gain),
        .scan_in   (scan_in),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_out  (scan_out)
    );

    `include "bench_support.sv"
    `include "spi_master.sv"
    `include "front_end.sv"
    `include "slow_output_check.sv"
    `include "registers.sv"
    `include "extra_pages.svh"

    // POWER-ON
    // As in the main testbench, the reset starts with a short SPI frame and four sample clock
    // edges, so that registers held in reset from time 0 see an edge.
    initial begin
        #(2.0);
        rst_n = 1'b0;
        repeat (2) begin
            #(spi_half) spi_sclk = 1'b1;
            #(spi_half) spi_sclk = 1'b0;
        end
        #(spi_half) spi_cs_n = 1'b1;
        repeat (4) begin
            #(smp_period / 2.0) smp_clk = 1'b1;
            #(smp_period / 2.0) smp_clk = 1'b0;
        end
    end

    // BRING-UP
    task automatic bring_up(bit awake);
        bench_ready = 1'b1;
        rx_en = awake;
        #(RESET_PULSE_NS);
        rst_n = 1'b1;
        forget_channel_select();
        #(200.0);
        reg_expect(ID, ID_VALUE, "ID after rst_n");
        if (awake) begin
            wait_front_end(30.0);
        end
    endtask

    task automatic wait_front_end(real limit_us);
        realtime deadline;
        deadline = $realtime + limit_us * 1000.0;
        while (!(fe_running && fe_edges > 2 * FIFO_FIRST_EDGE) && $realtime < deadline) begin
            #(100.0);
        end
        check_true("front end started", fe_running);
    endtask

    // WEAK PAGES AND AN ALERT PAGE
    // Every part carries full-scale symbols in row 1 only and inverted weak symbols elsewhere,
    // so it decodes only when all 240 symbols reach the decoder from either memory. The second
    // page of the first message is an alert page with a good CRC, which must break that message.
    task automatic test_weak_pages();
        logic [3:0]  samples [];
        logic [31:0] data;
        int          messages;

        samples = new[PAGE_SAMPLES];
        foreach (samples[k]) begin
            samples[k] = PAGE_STREAM[k];
        end

        bring_up(1'b1);
        reg_write(BEACON_ID_LO, PAGE_BEACON_ID[31:0]);
        reg_write(BEACON_ID_HI, 32'(PAGE_BEACON_ID[59:32]));
        reg_write(IRQ_ENABLE, MSG_READY);
        stream_stop_at = 0;
        use_stream(samples);
        #(5 * smp_period);
        reg_write(CONTROL, TEST_FEED);
        stream_stop_at = samples.size();

        messages = 0;
        while (stream_next < samples.size()) begin
            wait (irq === 1'b1 || stream_next == samples.size());
            if (irq === 1'b1) begin
                messages++;
                reg_write(STATUS, MSG_READY);
                wait (irq === 1'b0);
            end
        end
        #(20000.0);
        if (irq === 1'b1) begin
            messages++;
        end

        check_word("messages signalled on irq", messages, PAGE_MESSAGES);
        reg_expect(PAGE_COUNT, {16'(PAGE_BAD_COUNT), 16'(PAGE_GOOD)}, "PAGE_COUNT bad and good pages");
        reg_write(MSG_INDEX, 3);
        reg_expect(MSG_DATA, PAGE_MESSAGES, "message count");
        for (int w = 0; w < 3; w++) begin
            reg_write(MSG_INDEX, w);
            reg_expect(MSG_DATA, PAGE_STORED[w], $sformatf("stored message word %0d", w));
        end
        reg_read(STATUS, data);
        check_word("STATUS.PAGE_BAD", (data & PAGE_BAD) != 0, 1'b1);
        check_word("STATUS.ID_MISMATCH", (data & ID_MISMATCH) != 0, 1'b0);
        release_stream();
        smp_source = SOURCE_NOISE;
    endtask

    // SPI FRAME IN TEST MODE
    // With test_mode high the frame logic runs on the clk pad, so a write frame is clocked by
    // clk with spi_sclk idle. The frame is opened in functional mode, and test_mode changes
    // only while clk is low to give the frame logic clean edges.
    localparam logic [31:0] ID_BEFORE   = 32'h1234_5678;
    localparam logic [31:0] ID_IN_TEST  = 32'hA5C3_0F96;
    localparam int          TEST_CYCLES = 120;

    task automatic test_mode_frame();
        logic [39:0] frame;
        logic [31:0] data;

        bring_up(1'b0);
        reg_write(BEACON_ID_LO, ID_BEFORE);
        reg_expect(BEACON_ID_LO, ID_BEFORE, "BEACON_ID_LO before test mode");

        frame = {1'b0, BEACON_ID_LO, ID_IN_TEST};
        wait (!spi_busy);
        spi_busy = 1'b1;
        #(spi_gap);
        spi_mosi = frame[39];
        spi_cs_n = 1'b0;
        #(spi_lead);
        @(negedge clk);
        test_mode = 1'b1;
        for (int k = 38; k >= -1; k--) begin
            @(posedge clk);
            @(negedge clk);
            spi_mosi = (k >= 0) ? frame[k] : 1'b0;
        end
        repeat (TEST_CYCLES) begin
            @(negedge clk);
            check_true("slow outputs low in test mode", {irq, epoch, status, fe_en, fe_gain} === 6'b0);
        end
        test_mode = 1'b0;
        #(spi_half);
        spi_cs_n = 1'b1;
        spi_cs_raised = $realtime;
        spi_busy = 1'b0;

        reg_expect(BEACON_ID_LO, ID_IN_TEST, "BEACON_ID_LO written by a frame on clk in test mode");
        reg_expect(ID, ID_VALUE, "ID after test mode");
        reg_write(BEACON_ID_LO, ID_BEFORE);
        reg_read(BEACON_ID_LO, data);
        check_word("BEACON_ID_LO written after test mode", data, ID_BEFORE);
    endtask

    // FREEZE ON A SAMPLE
    // After rst_n the engine wakes without a saved state and measures at once. Each attempt
    // drops rx_en at another offset from a sample clock edge, so that across the attempts a
    // sample reaches the engine in every cycle around the freeze. The 2^20-sample window never
    // ends in so short a run, so RATIO_CYCLES must stay 0 through every freeze.
    localparam int FREEZE_ATTEMPTS = 24;

    task automatic test_freeze_window();
        logic [31:0] data;
        real         offset;

        bring_up(1'b1);
        for (int attempt = 0; attempt < FREEZE_ATTEMPTS; attempt++) begin
            if (attempt > 0) begin
                rx_en = 1'b1;
                pulse_rst_n();
                #(200.0);
                wait_front_end(30.0);
            end
            repeat (4 + attempt % 3) @(posedge smp_clk);
            offset = smp_period * real'(attempt) / real'(FREEZE_ATTEMPTS);
            #(offset);
            rx_en = 1'b0;
            wait (fe_en === 1'b0);
            reg_read(RATIO_CYCLES, data);
            check_word($sformatf("RATIO_CYCLES after freeze %0d (offset %0.1f ns)", attempt, offset), data, 0);
            reg_read(STATUS, data);
            check_word("STATUS.AWAKE after the freeze", (data & AWAKE) != 0, 1'b0);
        end
    endtask

    // CHANNEL REGISTERS AT THEIR RESET VALUES
    // Every register of every channel window reads the reset value of the interface
    // specification's channel window table, taken while the receiver is awake: STATUS then shows
    // a clear sleeping flag and an epoch count of 0. With CARR_FREQ and CODE_FREQ at 0 the phases
    // stand still while samples run, and no channel is enabled, so the values hold until software
    // writes them. The dumps are read only when with_dumps is set.
    task automatic channel_reset_values(string when, bit with_dumps);
        logic [31:0] data;
        string       names [11] = '{"CTRL", "CARR_FREQ", "CODE_FREQ", "CARR_PHASE", "CODE_CHIP",
                                    "CODE_FRAC", "CARR_FREQ_NEXT", "CODE_FREQ_NEXT", "CODE_ADJ",
                                    "NEXT_VALID", "STATUS"};

        reg_read(STATUS, data);
        check_word($sformatf("STATUS.AWAKE for the channel reads %s", when), (data & AWAKE) != 0, 1'b1);
        for (int c = 0; c < num_channels; c++) begin
            for (int r = CTRL; r <= CHAN_STATUS; r++) begin
                chan_read(c, 6'(r), data);
                check_word($sformatf("channel %0d %s %s", c, names[r], when), data, 0);
            end
            for (int w = 0; w < (with_dumps ? DUMP_WORDS : 0); w++) begin
                chan_read(c, DUMP + 6'(w), data);
                check_word($sformatf("channel %0d %s %s", c, tap_name(w), when), data, 0);
            end
        end
    endtask

    // RESET VALUES AFTER rst_n AND AFTER A SOFT RESET
    // Every channel register and dump after rst_n; then every channel runs from written phases
    // and rates, with samples flowing, until a soft reset, after which every window register must
    // read its reset value again.
    task automatic test_reset_values();
        logic [31:0] data;
        nco_t        nco;

        bring_up(1'b1);
        detect_channels();
        channel_reset_values("after rst_n", 1'b1);

        for (int c = 0; c < num_channels; c++) begin
            nco.carr_freq  = random_word() | 32'h0100_0000;
            nco.code_freq  = 32'h2000_0000 + 32'(c);
            nco.carr_phase = random_word() | 32'h1;
            nco.code_chip  = 32'(100 + 37 * c);
            nco.code_frac  = random_word() | 32'h1;
            write_nco(c, nco);
            chan_write(c, CTRL, ENABLE);
        end
        #(100 * smp_period);
        chan_read(num_channels - 1, CODE_FRAC, data);
        check_true("the last channel's code fraction moves before the soft reset", data != nco.code_frac);
        reg_write(CONTROL, SOFT_RESET);
        forget_channel_select();
        reg_expect(CONTROL, 0, "CONTROL after soft reset");
        wait_front_end(30.0);
        channel_reset_values("after the soft reset", 1'b0);
    endtask

    // TEST SELECTION
    initial begin
        string name;

        if (!$value$plusargs("test=%s", name)) begin
            name = "weak_pages";
        end
        start_bench(name);

        case (name)
            "weak_pages":  test_weak_pages();
            "test_mode":   test_mode_frame();
            "freeze":      test_freeze_window();
            "reset_values": test_reset_values();
            default:       fail($sformatf("unknown test %s", name));
        endcase

        finish_bench();
    end

endmodule
