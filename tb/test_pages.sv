    // BRING-UP
    // Releases the power-on reset with rx_en at the given level and, when awake, waits until the
    // front end runs. The first frame after rst_n reads the ID register.
    task automatic bring_up(bit awake);
        bench_ready = 1'b1;
        rx_en = awake;
        #(RESET_PULSE_NS);
        rst_n = 1'b1;
        forget_channel_select();
        #(200.0);
        reg_expect(ID, ID_VALUE, "ID in the first frame after rst_n");
        detect_channels();
        if (awake) begin
            wait_front_end(30.0);
        end
    endtask

    // Also waits for the edges that take the sample domain out of reset, so that a stream held
    // right after it starts with its first sample.
    task automatic wait_front_end(real limit_us);
        realtime deadline;
        deadline = $realtime + limit_us * 1000.0;
        while (!(fe_running && fe_edges > 2 * FIFO_FIRST_EDGE) && $realtime < deadline) begin
            #(100.0);
        end
        check_true("front end started", fe_running);
    endtask

    // Holds the front end before the first sample of a case stream, so the chip sees the stream
    // from its first sample on.
    task automatic hold_stream_start(const ref logic [3:0] samples []);
        stream_stop_at = 0;
        use_stream(samples);
        #(5 * smp_period);
    endtask

    // PAGES THROUGH THE TEST FEED
    task automatic test_pages();
        run_page_case("pages");
        busy_decoder();
    endtask

    // The sample clock runs below its nominal rate here, so that the first symbols of a part are
    // written in the same cycles as the decoder reads the part before, which only the two
    // deinterleaver banks keep apart.
    task automatic test_page_errors();
        smp_period = 63.0;
        run_page_case("page_errors");
    endtask

    task automatic test_sync_sleep();
        run_page_case("sync_sleep");
    endtask

    // The stream runs through the test feed. A case may hold it once (pause_at) for a sync
    // clear by a change of SYM_CHAN (clear_at) or for a sleep (sleep_at), where the clear
    // falls between symbols as the model assumes.
    task automatic run_page_case(string name);
        logic [3:0]  samples [];
        logic [31:0] data;
        int          accepted;
        int          pause_at;
        bit          sleep;
        int          handled;
        bit          pause_pending;

        read_case({"tests/cases/", name, ".txt"});
        case_samples("samples", samples);
        accepted = case_value("accepted", 0);
        sleep = case_count.exists("sleep_at");
        pause_at = -1;
        if (case_count.exists("clear_at")) begin
            pause_at = case_value("clear_at", 0);
        end else if (sleep) begin
            pause_at = case_value("sleep_at", 0);
        end

        bring_up(1'b1);
        reg_write(BEACON_ID_LO, case_value("beacon_id", 0));
        reg_write(BEACON_ID_HI, case_value("beacon_id", 1));
        reg_write(IRQ_ENABLE, MSG_READY);
        if (case_count.exists("engine_at")) begin
            reg_write(CODE_ADDR, {17'h0, 7'd126, 8'h00});
            for (int w = 0; w < 4; w++) begin
                reg_write(CODE_DATA, case_value("engine_code", w));
            end
            reg_write(SYM_CTRL, 32'h3000 | (case_value("engine_shift", 0) << 4));
        end
        hold_stream_start(samples);
        reg_write(CONTROL, TEST_FEED);
        if (case_count.exists("engine_at")) begin
            engine_symbol();
        end
        pause_pending = pause_at >= 0;
        stream_stop_at = pause_pending ? pause_at : samples.size();
        note($sformatf("%s: %0d symbols, %0d messages expected", name, samples.size(), accepted));

        handled = 0;
        while (handled < accepted || pause_pending) begin
            wait (irq === 1'b1 || (pause_pending && stream_next == pause_at) || stream_next == samples.size());
            if (irq === 1'b1) begin
                check_message(handled);
                handled++;
            end else if (pause_pending && stream_next == pause_at) begin
                #(5000.0);
                if (sleep) begin
                    sleep_in_page();
                end else begin
                    reg_write(SYM_CTRL, 32'h3081);
                    reg_write(SYM_CTRL, 32'h3080);
                    #(1000.0);
                    stream_stop_at = samples.size();
                end
                pause_pending = 1'b0;
                note($sformatf("sync cleared before symbol %0d", pause_at));
            end else begin
                #(20000.0);
                if (irq !== 1'b1) begin
                    fail($sformatf("%s: %0d of %0d messages seen at the end of the stream", name,
                                   handled, accepted));
                    break;
                end
            end
        end

        // Results at the end of the stream
        wait (stream_next == samples.size());
        #(20000.0);
        check_true("no message beyond the expected ones", irq === 1'b0);
        reg_expect(PAGE_COUNT, case_value("page_count", 0), "PAGE_COUNT");
        reg_read(STATUS, data);
        check_word("STATUS.ID_MISMATCH", (data & ID_MISMATCH) != 0, case_value("mismatched", 0) != 0);
        check_word("STATUS.PAGE_BAD", (data & PAGE_BAD) != 0, 1'b1);
        check_word("STATUS.SYNC", (data & SYNC) != 0, case_value("sync_end", 0));
        reg_write(MSG_INDEX, 3);
        reg_expect(MSG_DATA, accepted, "message count");
    endtask

    // One symbol from the loop engine. At engine_at the test feed is turned off and channel 0
    // runs on the samples that follow to its first epoch, whose prompt I value, shifted and
    // saturated, is the next symbol.
    task automatic engine_symbol();
        logic [31:0] data;
        int          at;
        at = case_value("engine_at", 0);
        stop_stream_at(at);
        reg_write(CONTROL, LOOP_ENABLE);
        program_channel(0, "engine_nco");
        stop_stream_at(at + case_value("engine_at", 1));
        reg_read(VALID, data);
        check_word("VALID[0] after the engine symbol", data[0], 1'b1);
        reg_write(CONTROL, TEST_FEED);
        chan_write(0, CTRL, 0);
        note($sformatf("engine symbol at %0d", at));
    endtask

    // Sleep with page sync held, on a held stream; the wake lets the stream run on.
    task automatic sleep_in_page();
        logic [31:0] data;
        reg_read(STATUS, data);
        check_word("STATUS.SYNC before the sleep", (data & SYNC) != 0, 1'b1);
        rx_en = 1'b0;
        wait (fe_en === 1'b0);
        reg_read(STATUS, data);
        check_word("STATUS.SYNC while asleep", (data & SYNC) != 0, 1'b0);
        check_word("STATUS.AWAKE while asleep", (data & AWAKE) != 0, 1'b0);
        check_word("STATUS.PAGE_BAD after the sync was dropped", (data & PAGE_BAD) != 0, 1'b1);
        #(20000.0);
        release_stream();
        stream_stop_at = stream_samples.size();
        rx_en = 1'b1;
        wait_restart(30.0);
        check_word("first symbol after the wake", fifo_sample_index(1), case_value("sleep_at", 0) + 2);
    endtask

    task automatic check_message(int k);
        string       list;
        logic [31:0] data;
        list = $sformatf("message_%0d", k);
        for (int w = 0; w < 4; w++) begin
            reg_write(MSG_INDEX, w);
            reg_expect(MSG_DATA, case_value(list, w), $sformatf("message %0d word %0d", k, w));
        end
        reg_write(MSG_INDEX, 4);
        reg_expect(MSG_DATA, 0, "MSG_DATA index 4");
        reg_write(STATUS, MSG_READY);
        reg_read(STATUS, data);
        check_word($sformatf("STATUS.MSG_READY cleared after message %0d", k), (data & MSG_READY) != 0, 1'b0);
        wait (irq === 1'b0);
        note($sformatf("message %0d read and cleared", k));
    endtask
