    // TRAFFIC
    // Three channels at one chip per sample and the loop engine serving their epochs, so the
    // pair bus and the engine are busy while a test works on the registers.
    task automatic start_traffic();
        int channels [3];
        channels = '{0, 1, num_channels - 1};
        foreach (channels[k]) begin
            chan_write(channels[k], CODE_FREQ, 32'hFFFF_0000 - 32'(k) * 32'h10_0000);
            chan_write(channels[k], CARR_FREQ, random_word());
            chan_write(channels[k], CODE_CHIP, 32'(random_below(4092)));
            chan_write(channels[k], CTRL, ENABLE | CLEAR);
        end
        reg_write(CONTROL, LOOP_ENABLE);
    endtask

    // FRAMES AGAINST RST_N
    // rst_n rises at the given offset from rising edge Rk of a frame. The SPI side leaves reset
    // two SCLK edges later, so the hand-off (R8 of a read, R40 of a write) is kept only when
    // rst_n rose before R(hand-off - 2).
    task automatic reset_during_frame(bit read, int k, real offset);
        logic [31:0] value;
        logic [31:0] data;
        int          hand_off;
        bit          kept;
        real         planned;
        real         frame_delay;
        real         reset_delay;

        hand_off = read ? 8 : 40;
        kept = offset < 0.0 && k <= hand_off - 2;
        value = random_word() | 32'h1;
        #(spi_gap + 10.0);
        planned = spi_lead + real'(k - 1) * 2.0 * spi_half + offset;
        frame_delay = 0.0;
        reset_delay = planned - RESET_PULSE_NS;
        if (reset_delay < 0.0) begin
            frame_delay = -reset_delay;
            reset_delay = 0.0;
        end
        fork
            begin
                #(frame_delay);
                if (read) begin
                    spi_read(ID, data);
                end else begin
                    spi_write(BEACON_ID_LO, value);
                end
            end
            begin
                #(reset_delay);
                rst_n = 1'b0;
                wait (spi_cs_n === 1'b0);
                #(spi_edge_time(k) + offset - $realtime);
                rst_n = 1'b1;
            end
        join
        forget_channel_select();
        if (read) begin
            check_word($sformatf("ID read with rst_n rising %0.0f ns from R%0d", offset, k), data,
                       kept ? ID_VALUE : 32'h0);
        end else begin
            reg_expect(BEACON_ID_LO, kept ? value : 32'h0,
                       $sformatf("write with rst_n rising %0.0f ns from R%0d", offset, k));
        end
        reg_expect(ID, ID_VALUE, "ID after the reset");
    endtask

    // SOFT RESET AS THE FIRST FRAME
    // The request toggle is odd after it, so a soft reset that cleared the core's last-seen bit
    // would take the same frame again, and again after that.
    task automatic soft_reset_first_frame();
        int          falls;
        logic [31:0] value;

        pulse_rst_n();
        #(300.0);
        falls = slow_changes[4] - slow_rises[4];
        reg_write(CONTROL, SOFT_RESET);
        value = random_word();
        reg_write(BEACON_ID_LO, value);
        reg_expect(BEACON_ID_LO, value, "first write after a soft reset");
        #(40000.0);
        reg_expect(BEACON_ID_LO, value, "BEACON_ID_LO 40 us after the soft reset");
        falls = slow_changes[4] - slow_rises[4] - falls;
        check_true($sformatf("fe_en fell %0d times after one soft reset", falls), falls <= 1);
        wait_front_end(30.0);
    endtask

    // SOFT RESET IN MID-TRAFFIC
    // Channel 0 is started on a held stream so that its first epoch falls on a known sample. The
    // soft-reset frame ends about 300 ns after that epoch pulse starts, while status shows the pad
    // test value and the CONTROL write also requests fe_gain for two cycles. Every slow output
    // must still hold each level for 1 us.
    task automatic soft_reset_in_traffic();
        logic [31:0] words [];
        logic [31:0] data;
        logic [3:0]  samples [];
        localparam int  START_CHIP  = 4000;
        localparam int  EPOCH_INDEX = 2 * (4092 - START_CHIP) + 8;
        realtime first_edge;
        realtime epoch_edge;
        realtime epoch_rise;

        words = new[8];
        reg_write(CODE_ADDR, 0);
        foreach (words[w]) begin
            words[w] = random_word();
            reg_write(CODE_DATA, words[w]);
        end
        reg_write(BEACON_ID_LO, 32'h1234_5678);
        reg_write(SYM_CTRL, 32'h1155);
        reg_write(RATIO_LOG2, 10);
        reg_write(STATUS_SEL, 3);
        reg_write(EPOCH_SEL, 0);
        chan_write(3, CARR_FREQ, 32'h0BAD_CAFE);

        samples = new[EPOCH_INDEX + 400];
        foreach (samples[n]) begin
            samples[n] = random_word();
        end
        hold_stream_start(samples);
        chan_write(0, CODE_FREQ, 32'h8000_0000);
        chan_write(0, CODE_FRAC, 0);
        chan_write(0, CODE_CHIP, START_CHIP);
        chan_write(0, CTRL, ENABLE | CLEAR);
        stream_stop_at = samples.size();
        @(posedge smp_clk);
        first_edge = $realtime;
        epoch_edge = first_edge + real'(EPOCH_INDEX) * smp_period;
        #(epoch_edge - 3600.0 - $realtime);
        fork
            reg_write(CONTROL, SOFT_RESET | FE_GAIN);
            begin
                @(posedge epoch);
                epoch_rise = $realtime;
            end
        join
        check_true($sformatf("epoch rose %0.1f ns after the edge of its sample", epoch_rise - epoch_edge),
                   epoch_rise > epoch_edge + 3.0 * core_period && epoch_rise < epoch_edge + 40.0 * core_period);
        check_true("soft reset came after the epoch pulse started", spi_edge_time(40) > epoch_rise);
        forget_channel_select();

        // Top registers back at their reset values, the code memory kept
        reg_expect(BEACON_ID_LO, 0, "BEACON_ID_LO after soft reset");
        reg_expect(SYM_CTRL, 32'h3080, "SYM_CTRL after soft reset");
        reg_expect(RATIO_LOG2, 20, "RATIO_LOG2 after soft reset");
        reg_expect(SLEEP_LIMIT, 210_000_000, "SLEEP_LIMIT after soft reset");
        reg_expect(STATUS_SEL, 0, "STATUS_SEL after soft reset");
        reg_expect(CONTROL, 0, "CONTROL after soft reset");
        reg_expect(VALID, 0, "VALID after soft reset");
        chan_read(3, CARR_FREQ, data);
        check_word("channel 3 CARR_FREQ after soft reset", data, 0);
        check_code(0, words, 0, 8);
        check_true("fe_gain gave its pulse", slow_rises[5] > 0);
        wait_front_end(30.0);
    endtask

    task automatic test_core_resets();
        bring_up(1'b1);
        start_traffic();

        // rst_n against write and read frames
        reset_during_frame(1'b0, 37, -25.0);
        reset_during_frame(1'b0, 38, -25.0);
        reset_during_frame(1'b0, 38, 25.0);
        reset_during_frame(1'b0, 39, 25.0);
        reset_during_frame(1'b0, 40, 25.0);
        reset_during_frame(1'b1, 6, -25.0);
        reset_during_frame(1'b1, 6, 25.0);
        reset_during_frame(1'b1, 8, 25.0);

        soft_reset_first_frame();
        soft_reset_in_traffic();
        fifo_overflow();
    endtask

    // SPI FRAMES
    task automatic test_spi_frames();
        logic [31:0] value;
        logic [31:0] data;
        int          cut_edges [6] = '{1, 7, 8, 9, 24, 39};

        bring_up(1'b1);
        start_traffic();

        // Back to back at the minimum lead and gap, on top and window registers
        for (int k = 0; k < 8; k++) begin
            value = random_word();
            reg_write(BEACON_ID_LO, value);
            reg_expect(BEACON_ID_LO, value, "BEACON_ID_LO back to back");
            chan_write(3, CARR_FREQ_NEXT, ~value);
            chan_read(3, CARR_FREQ_NEXT, data);
            check_word("channel 3 CARR_FREQ_NEXT back to back", data, 32'(~value));
        end

        // Wider timing
        spi_lead = 430.0;
        spi_gap = 1500.0;
        value = random_word();
        reg_write(BEACON_ID_LO, value);
        reg_expect(BEACON_ID_LO, value, "BEACON_ID_LO with a long lead and gap");
        spi_lead = 50.0;
        spi_gap = 200.0;

        // Write frames cut short write nothing, and the next frame starts afresh
        foreach (cut_edges[k]) begin
            spi_write_cut(BEACON_ID_LO, ~value, cut_edges[k]);
            reg_expect(BEACON_ID_LO, value, $sformatf("BEACON_ID_LO after a write cut at R%0d", cut_edges[k]));
        end

        // A read frame makes its read at R8: cut after it, the CODE_DATA read still advances
        reg_write(CODE_ADDR, {17'h0, 7'd5, 4'h0, 4'd2});
        spi_read_cut(CODE_DATA, 7);
        reg_expect(CODE_ADDR, {17'h0, 7'd5, 4'h0, 4'd2}, "CODE_ADDR after a read cut at R7");
        spi_read_cut(CODE_DATA, 12);
        reg_expect(CODE_ADDR, {17'h0, 7'd6, 4'h0, 4'd2}, "CODE_ADDR after a read cut at R12");
        reg_write(CODE_ADDR, {17'h0, 7'd127, 4'h0, 4'd2});
        reg_read(CODE_DATA, data);
        reg_expect(CODE_ADDR, {17'h0, 7'd0, 4'h0, 4'd2}, "CODE_ADDR wraps from 127 to 0");

        // Extra edges after the data are ignored
        begin
            logic [47:0] received;
            spi_frame(48, {1'b0, BEACON_ID_LO, 32'h0F0F_1234, 8'hFF}, received);
            reg_expect(BEACON_ID_LO, 32'h0F0F_1234, "write frame with eight extra edges");
            spi_frame(40, {8'h00, 1'b0, BEACON_ID_LO, 32'h5A5A_0F0F}, received, 70);
            reg_expect(BEACON_ID_LO, 32'h5A5A_0F0F, "write frame of 70 edges");
        end

        // Unused addresses
        reg_write(7'h18, 32'hFFFF_FFFF);
        reg_expect(7'h18, 0, "address 0x18");
        reg_write(7'h3F, 32'hFFFF_FFFF);
        reg_expect(7'h3F, 0, "address 0x3F");
        reg_write(CHAN_SEL, num_channels);
        reg_write({1'b1, CARR_FREQ}, 32'h5555_5555);
        reg_expect({1'b1, CARR_FREQ}, 0, "window of a channel beyond the last");
        forget_channel_select();
        check_true("MISO low between frames", spi_miso === 1'b0);
    endtask
