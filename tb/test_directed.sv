    // SAMPLE FIFO OVERFLOW
    // Channel 2 counts the samples it takes in CARR_PHASE (CARR_FREQ = 1). The core clock stops
    // while twelve samples arrive, so the FIFO keeps the first eight and drops four. Once the
    // core has read them, the write side still drops two edges while its synchronizer takes the
    // new read pointer.
    localparam int OVERFLOW_SAMPLES = 12;
    localparam int FIFO_ENTRIES     = 8;
    localparam int REFILL_SAMPLES   = 20;

    task automatic fifo_overflow();
        logic [3:0]  samples [];
        logic [31:0] data;
        int          first;

        samples = new[OVERFLOW_SAMPLES + REFILL_SAMPLES + 8];
        foreach (samples[n]) begin
            samples[n] = random_word();
        end
        hold_stream_start(samples);
        chan_write(2, CTRL, 0);
        chan_write(2, CARR_FREQ, 1);
        chan_write(2, CARR_PHASE, 0);
        chan_read(2, CARR_PHASE, data);
        check_word("channel 2 samples taken before the overflow", data, 0);
        reg_write(STATUS, 32'h7F);

        core_held = 1'b1;
        wait (clk === 1'b0);
        #(core_period);
        first = stream_next;
        stop_stream_at(first + OVERFLOW_SAMPLES);
        core_held = 1'b0;
        #(20.0 * core_period);
        chan_read(2, CARR_PHASE, data);
        check_word("samples taken from a FIFO that overflowed", data, FIFO_ENTRIES);

        stop_stream_at(first + OVERFLOW_SAMPLES + REFILL_SAMPLES);
        chan_read(2, CARR_PHASE, data);
        check_word("samples taken after the overflow", data, FIFO_ENTRIES + REFILL_SAMPLES - 2);
        reg_read(STATUS, data);
        check_word("sticky STATUS bits after a FIFO overflow", data & (MSG_READY | PAGE_BAD | ID_MISMATCH | WRITE_DROPPED), 0);
        release_stream();
        smp_source = SOURCE_NOISE;
    endtask

    // WAKE WITH A LATE FRONT END
    // The front end starts its clock 100 us after fe_en rises, so the engine waits that long for
    // the first sample after the wake. The channels are awake from the wake on.
    localparam real LATE_FRONT_END_NS = 100000.0;

    task automatic wake_late_front_end();
        logic [31:0] data;
        real         delay;

        rx_en = 1'b0;
        wait (fe_en === 1'b0);
        #(20000.0);
        delay = fe_start_delay;
        fe_start_delay = LATE_FRONT_END_NS;
        rx_en = 1'b1;
        wait (fe_en === 1'b1);
        #(2000.0);
        reg_read(STATUS, data);
        check_word("STATUS.AWAKE before the first sample after a wake", (data & AWAKE) != 0, 1'b1);
        for (int c = 0; c < num_channels; c++) begin
            chan_read(c, CHAN_STATUS, data);
            check_word($sformatf("channel %0d sleeping flag before the first sample after a wake", c), data[16], 1'b0);
        end
        check_true("front end still stopped during the reads", !fe_running);
        wait_restart(150.0);
        fe_start_delay = delay;
    endtask

    // PAGE PART DURING A TRACEBACK
    // One odd part comes at 125 Msps, so it ends while the decoder still traces back its even
    // part. The part is dropped without a report, the next even part then finds an even part
    // held and reports PAGE_BAD, and the next message is taken as usual.
    localparam real FAST_SAMPLE_PERIOD = 8.0;

    task automatic busy_decoder();
        logic [3:0]  samples [];
        logic [31:0] data;
        real         period;
        int          fast_from;
        int          fast_to;
        int          accepted;
        int          handled;

        case_pool.delete();
        case_offset.delete();
        case_count.delete();
        read_case("tests/cases/busy_decoder.txt");
        case_samples("samples", samples);
        accepted = case_value("accepted", 0);

        rst_n = 1'b0;
        smp_source = SOURCE_NOISE;
        stream_stop_at = -1;
        bring_up(1'b1);
        reg_write(BEACON_ID_LO, case_value("beacon_id", 0));
        reg_write(BEACON_ID_HI, case_value("beacon_id", 1));
        reg_write(IRQ_ENABLE, MSG_READY);
        hold_stream_start(samples);
        reg_write(CONTROL, TEST_FEED);

        // Reports so far, inside the even part
        stop_stream_at(case_value("holds", 0));
        #(10000.0);
        reg_expect(PAGE_COUNT, case_value("held_count", 0), "PAGE_COUNT ahead of the fast part");
        reg_write(STATUS, MSG_READY | PAGE_BAD | ID_MISMATCH);

        period = smp_period;
        fast_from = case_value("fast", 0);
        fast_to = case_value("fast", 1);
        stream_stop_at = case_value("holds", 1);
        wait (stream_next == fast_from);
        smp_period = FAST_SAMPLE_PERIOD;
        wait (stream_next == fast_to);
        smp_period = period;
        stop_stream_at(case_value("holds", 1));
        #(10000.0);
        reg_expect(PAGE_COUNT, case_value("held_count", 0), "PAGE_COUNT after a part that ended during the traceback");
        reg_read(STATUS, data);
        check_word("STATUS [2:0] after a part that ended during the traceback", data & 32'h7, 0);

        // The rest of the stream at the usual rate
        stream_stop_at = samples.size();
        handled = 0;
        while (handled < accepted) begin
            wait (irq === 1'b1 || stream_next == samples.size());
            if (irq === 1'b1) begin
                check_message(handled);
                handled++;
            end else begin
                #(20000.0);
                if (irq !== 1'b1) begin
                    fail($sformatf("busy decoder: %0d of %0d messages seen", handled, accepted));
                    break;
                end
            end
        end
        wait (stream_next == samples.size());
        #(20000.0);
        check_true("no message beyond the expected one", irq === 1'b0);
        reg_expect(PAGE_COUNT, case_value("page_count", 0), "PAGE_COUNT at the end");
        reg_read(STATUS, data);
        check_word("STATUS.ID_MISMATCH", (data & ID_MISMATCH) != 0, 1'b0);
        check_word("STATUS.PAGE_BAD", (data & PAGE_BAD) != 0, 1'b1);
        check_word("STATUS.SYNC", (data & SYNC) != 0, case_value("sync_end", 0));
        reg_write(MSG_INDEX, 3);
        reg_expect(MSG_DATA, accepted, "message count");
    endtask
