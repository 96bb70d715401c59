    // WAKE PROPAGATION
    // The model's arithmetic, needed here because the sleep length is only known in the run.
    // check_propagation holds it to the model's own results first.
    localparam longint unsigned CODE_SPAN = 64'd4092 << 32;
    localparam int              WAKE_LEAD = 1024;

    function automatic longint unsigned elapsed_samples(longint unsigned sleep_cycles,
                                                        longint unsigned ratio_cycles, int ratio_log2);
        int shift;
        shift = ratio_log2 < 8 ? 8 : ratio_log2 > 20 ? 20 : ratio_log2;
        if (ratio_cycles == 0) begin
            return 0;
        end
        return (sleep_cycles << shift) / ratio_cycles;
    endfunction

    function automatic nco_t advance(nco_t start, longint unsigned count);
        nco_t            moved;
        longint unsigned code;
        moved = start;
        moved.carr_phase = start.carr_phase + 32'(longint'(start.carr_freq) * count);
        code = (longint'(start.code_chip) << 32) + longint'(start.code_frac) + longint'(start.code_freq) * count;
        moved.code_chip = 32'((code >> 32) % 4092);
        moved.code_frac = code[31:0];
        return moved;
    endfunction

    task automatic check_propagation();
        for (int v = 0; v < case_size("propagation") / 12; v++) begin
            nco_t            start;
            nco_t            moved;
            longint unsigned elapsed;
            int              base;
            base = 12 * v;
            start.carr_phase = case_value("propagation", base);
            start.carr_freq  = case_value("propagation", base + 1);
            start.code_chip  = case_value("propagation", base + 2);
            start.code_frac  = case_value("propagation", base + 3);
            start.code_freq  = case_value("propagation", base + 4);
            elapsed = elapsed_samples(case_value("propagation", base + 5), case_value("propagation", base + 6),
                                      case_value("propagation", base + 7));
            check_word($sformatf("bench G of vector %0d", v), elapsed, case_value("propagation", base + 8));
            moved = advance(start, elapsed + WAKE_LEAD);
            check_word($sformatf("bench carrier of vector %0d", v), moved.carr_phase, case_value("propagation", base + 9));
            check_word($sformatf("bench chip of vector %0d", v), moved.code_chip, case_value("propagation", base + 10));
            check_word($sformatf("bench fraction of vector %0d", v), moved.code_frac, case_value("propagation", base + 11));
        end
    endtask

    // Samples from one NCO state to another, found from the code phase and confirmed on the
    // carrier; -1 when no whole number of samples fits. The code phase turns every 8,184
    // samples, so a few turns are tried.
    function automatic longint samples_between(nco_t from, nco_t to);
        longint unsigned distance;
        distance = ((longint'(to.code_chip) << 32) + to.code_frac + CODE_SPAN
                    - (longint'(from.code_chip) << 32) - from.code_frac) % CODE_SPAN;
        for (int turn = 0; turn < 64; turn++) begin
            longint unsigned span;
            span = distance + longint'(turn) * CODE_SPAN;
            if (span % from.code_freq == 0 && advance(from, span / from.code_freq) == to) begin
                return span / from.code_freq;
            end
        end
        return -1;
    endfunction

    // SLEEP STATE
    nco_t   reference [MAX_CHANNELS];     // NCO state at stream index reference_index
    int     reference_index;
    nco_t   frozen [MAX_CHANNELS];
    bit     frozen_known [MAX_CHANNELS];
    real    ratio_true;

    // Reads the three phases of a channel; the frequencies come from base.
    task automatic read_phases(input int channel, input nco_t base, output nco_t nco);
        logic [31:0] data;
        nco = base;
        chan_read(channel, CARR_PHASE, data);
        nco.carr_phase = data;
        chan_read(channel, CODE_CHIP, data);
        nco.code_chip = data;
        chan_read(channel, CODE_FRAC, data);
        nco.code_frac = data;
    endtask

    // Programs every channel from the case file on a held stream of random samples.
    task automatic start_sleep_channels(int count);
        logic [3:0] samples [];
        samples = new[count];
        foreach (samples[n]) begin
            samples[n] = random_word();
        end
        hold_stream_start(samples);
        for (int c = 0; c < num_channels; c++) begin
            string list;
            list = $sformatf("nco_%0d", c);
            reference[c].carr_freq  = case_value(list, 0);
            reference[c].code_freq  = case_value(list, 1);
            reference[c].carr_phase = case_value(list, 2);
            reference[c].code_chip  = case_value(list, 3);
            reference[c].code_frac  = case_value(list, 4);
            write_nco(c, reference[c]);
            chan_write(c, CTRL, c % 2 == 0 ? ENABLE | CLEAR : CLEAR);
        end
        reference_index = 0;
        release_stream();
    endtask

    task automatic check_ratio();
        logic [31:0] data;
        reg_read(RATIO_CYCLES, data);
        ratio_true = 1024.0 * smp_period * (1.0 + smp_ppm * 1.0e-6) / core_period;
        check_true($sformatf("RATIO_CYCLES %0d against %0.1f at %0.0f ppm", data, ratio_true, smp_ppm),
                   real'(data) > ratio_true - 2.0 && real'(data) < ratio_true + 2.0);
    endtask

    // Sleep with rx_en low for the given time. While asleep the channels' held phases are read
    // (the first `reads` channels), a code word is loaded and read back and a window write is
    // dropped. The wake is checked by check_wake.
    task automatic sleep_for(real sleep_us, int reads);
        logic [31:0] data;
        logic [31:0] word;
        realtime     fall;

        fall = $realtime;
        rx_en = 1'b0;
        wait (fe_en === 1'b0);
        for (int c = 0; c < num_channels; c++) begin
            frozen_known[c] = c < reads;
            if (c < reads) begin
                read_phases(c, reference[c], frozen[c]);
            end
        end
        if (reads > 0) begin
            chan_read(0, CHAN_STATUS, data);
            check_word("channel 0 sleeping flag", data[16], 1'b1);

            // Code load and a dropped window write while asleep
            word = random_word();
            reg_write(CODE_ADDR, {17'h0, 7'd10, 4'h0, 4'd5});
            reg_write(CODE_DATA, word);
            reg_write(CODE_ADDR, {17'h0, 7'd10, 4'h0, 4'd5});
            reg_expect(CODE_DATA, word, "code word written while asleep");
            chan_write(2, CARR_FREQ, 32'h1234_5678);
            chan_read(2, CARR_FREQ, data);
            check_word("CARR_FREQ written while asleep", data, reference[2].carr_freq);
            reg_read(STATUS, data);
            check_word("STATUS.WRITE_DROPPED", (data & WRITE_DROPPED) != 0, 1'b1);
            reg_write(STATUS, WRITE_DROPPED);
        end
        if ($realtime < fall + sleep_us * 1000.0) begin
            #(fall + sleep_us * 1000.0 - $realtime);
        end
        wake_with_access();
    endtask

    // rx_en rises so that an access reaches the core a few cycles after the synchronized
    // rx_en, where the channels leave sleep: a code write (hand-off at R40) or a read of
    // channel 0's CODE_CHIP (hand-off at R8), by turns, each a cycle later than the last.
    int wake_offset = 0;

    task automatic wake_with_access();
        logic [31:0] word;
        logic [31:0] data;
        bit          read;
        read = wake_offset % 2 == 1;
        word = random_word();
        if (read) begin
            select_channel(0);
        end else begin
            reg_write(CODE_ADDR, {17'h0, 7'd11, 4'h0, 4'd4});
        end
        #(spi_gap + 10.0);
        fork
            if (read) begin
                spi_read({1'b1, CODE_CHIP}, data);
            end else begin
                reg_write(CODE_DATA, word);
            end
            begin
                wait (spi_cs_n === 1'b0);
                #(spi_edge_time(read ? 8 : 40) - $realtime - real'(wake_offset) * core_period);
                rx_en = 1'b1;
            end
        join
        if (read) begin
            if (frozen_known[0]) begin
                check_word("channel 0 CODE_CHIP read at the wake", data, frozen[0].code_chip);
            end
        end else begin
            reg_write(CODE_ADDR, {17'h0, 7'd11, 4'h0, 4'd4});
            reg_expect(CODE_DATA, word, "code word written at the wake");
        end
        wake_offset = (wake_offset + 1) % 6;
    endtask

    // After a wake: the phases restored during the wake lead against the model, the sample
    // count against the true gap, and after the restart exactly one step per fresh sample.
    task automatic check_wake(bit reacq_expected, bit from_reference);
        logic [31:0]     data;
        longint unsigned sleep_cycles;
        longint unsigned ratio_cycles;
        longint unsigned elapsed;
        int              first_index;
        nco_t            restored [MAX_CHANNELS];
        localparam int   HOLD_READ = 600;
        localparam int   RESTART_READ = 1400;

        wait_restart(30.0);
        first_index = fifo_sample_index(1);
        stop_stream_at(fifo_sample_index(HOLD_READ + 1));
        reg_read(SLEEP_CYCLES, data);
        sleep_cycles = data;
        reg_read(RATIO_CYCLES, data);
        ratio_cycles = data;
        elapsed = elapsed_samples(sleep_cycles, ratio_cycles, 10);
        note($sformatf("wake: SLEEP_CYCLES %0d, RATIO_CYCLES %0d, G %0d", sleep_cycles, ratio_cycles, elapsed));

        for (int c = 0; c < num_channels; c++) begin
            read_phases(c, reference[c], restored[c]);
            if (frozen_known[c]) begin
                nco_t expected;
                expected = advance(frozen[c], elapsed + WAKE_LEAD);
                if (expected != restored[c]) begin
                    note($sformatf("channel %0d restored %0d samples after the frozen state, G + 1024 is %0d",
                                   c, samples_between(frozen[c], restored[c]), elapsed + WAKE_LEAD));
                end
                check_word($sformatf("channel %0d restored CARR_PHASE", c), restored[c].carr_phase, expected.carr_phase);
                check_word($sformatf("channel %0d restored CODE_CHIP", c), restored[c].code_chip, expected.code_chip);
                check_word($sformatf("channel %0d restored CODE_FRAC", c), restored[c].code_frac, expected.code_frac);
            end
            if (from_reference) begin
                longint total;
                total = samples_between(reference[c], restored[c]);
                check_true($sformatf("channel %0d restored carrier and code agree on one sample count", c), total >= 0);
                if (c == 0 && total >= 0) begin
                    longint freeze_index;
                    longint gap;
                    freeze_index = reference_index + total - longint'(elapsed) - WAKE_LEAD;
                    if (edge_tick.exists(int'(freeze_index)) && edge_tick.exists(first_index)) begin
                        gap = edge_tick[first_index] - edge_tick[int'(freeze_index)];
                        note($sformatf("freeze at sample %0d, true gap %0d sample periods", freeze_index, gap));
                        check_true($sformatf("G %0d against the true gap %0d", elapsed, gap),
                                   longint'(elapsed) >= gap - 1 && longint'(elapsed) <= gap + 1);
                    end else begin
                        fail($sformatf("freeze sample %0d not in the stream", freeze_index));
                    end
                end
            end
        end
        chan_read(0, CTRL, data);
        check_word("channel 0 ENABLE kept over sleep", data, ENABLE);
        chan_read(1, CTRL, data);
        check_word("channel 1 ENABLE kept over sleep", data, 0);
        chan_read(0, CHAN_STATUS, data);
        check_word("channel 0 sleeping flag after wake", data[16], 1'b0);
        reg_read(REACQ, data);
        check_word("REACQ after the wake", data, reacq_expected ? channel_mask() : 32'h0);
        reg_read(STATUS, data);
        check_word("STATUS.REACQ", (data & REACQ_ANY) != 0, reacq_expected);
        if (reacq_expected) begin
            reg_write(REACQ, channel_mask());
            reg_expect(REACQ, 0, "REACQ cleared");
        end

        // The restart takes fresh samples only, one NCO step each
        stop_stream_at(fifo_sample_index(RESTART_READ + 1));
        for (int c = 0; c < num_channels; c++) begin
            nco_t expected;
            nco_t running;
            expected = advance(restored[c], RESTART_READ - WAKE_LEAD);
            read_phases(c, reference[c], running);
            check_word($sformatf("channel %0d CARR_PHASE after the restart", c), running.carr_phase, expected.carr_phase);
            check_word($sformatf("channel %0d CODE_CHIP after the restart", c), running.code_chip, expected.code_chip);
            check_word($sformatf("channel %0d CODE_FRAC after the restart", c), running.code_frac, expected.code_frac);
            reference[c] = running;
        end
        reference_index = fifo_sample_index(RESTART_READ + 1);
        release_stream();
    endtask

    // The ratio window takes RATIO_LOG2 when it starts, so the register is written before the
    // first wake after reset.
    task automatic wake_for_ratio();
        bring_up(1'b0);
        reg_write(RATIO_LOG2, 10);
        reg_write(SLEEP_LIMIT, 50000);
        rx_en = 1'b1;
        wait_front_end(30.0);
    endtask

    // SLEEP AND WAKE
    task automatic test_sleep();
        read_case("tests/cases/sleep.txt");
        check_propagation();
        smp_ppm = 1500.0;
        wake_for_ratio();
        start_sleep_channels(40000);
        #(150000.0);
        check_ratio();

        // Within the limit, then beyond it
        sleep_for(300.0, num_channels);
        check_wake(1'b0, 1'b1);
        #(20000.0);
        sleep_for(450.0, num_channels);
        check_wake(1'b1, 1'b1);
    endtask

    task automatic test_sleep_limits();
        read_case("tests/cases/sleep.txt");
        smp_ppm = -1500.0;
        wake_for_ratio();
        start_sleep_channels(40000);
        #(150000.0);
        check_ratio();

        // A short high pulse of rx_en during the save is lost
        rx_en = 1'b0;
        #(1500.0);
        rx_en = 1'b1;
        #(300.0);
        rx_en = 1'b0;
        wait (fe_en === 1'b0);
        #(20000.0);
        check_true("still asleep after a short rx_en pulse during the save", fe_en === 1'b0);
        for (int c = 0; c < num_channels; c++) begin
            frozen_known[c] = c < 4;
            if (c < 4) begin
                read_phases(c, reference[c], frozen[c]);
            end
        end
        wake_with_access();
        check_wake(1'b0, 1'b1);

        // rx_en back high while the channels are being saved
        rx_en = 1'b0;
        #(1500.0);
        rx_en = 1'b1;
        foreach (frozen_known[c]) begin
            frozen_known[c] = 1'b0;
        end
        wait (fe_en === 1'b0);
        note("asleep after a save that rx_en interrupted");
        check_wake(1'b0, 1'b1);

        // rx_en low while the phases are propagated, back high later
        rx_en = 1'b0;
        wait (fe_en === 1'b0);
        #(10000.0);
        rx_en = 1'b1;
        wait (fe_running && fe_edges >= FIFO_FIRST_EDGE);
        #(150.0);
        rx_en = 1'b0;
        note("rx_en low during the propagation");
        wait (fe_en === 1'b0);
        note("asleep again after the restart");
        for (int c = 0; c < num_channels; c++) begin
            frozen_known[c] = c < 4;
            if (c < 4) begin
                read_phases(c, reference[c], frozen[c]);
            end
        end
        wake_with_access();
        check_wake(1'b0, 1'b0);

        // rx_en low again before the first sample after a wake: asleep at once, the timer runs on
        rx_en = 1'b0;
        wait (fe_en === 1'b0);
        for (int c = 0; c < num_channels; c++) begin
            frozen_known[c] = c < 4;
            if (c < 4) begin
                read_phases(c, reference[c], frozen[c]);
            end
        end
        #(10000.0);
        rx_en = 1'b1;
        wait (fe_en === 1'b1);
        #(100.0);
        rx_en = 1'b0;
        #(2000.0);
        check_true("asleep again after rx_en fell before the first sample", fe_en === 1'b0);
        #(10000.0);
        wake_with_access();
        check_wake(1'b0, 1'b1);

        wake_late_front_end();
    endtask

    // BUMP JUMPS ACROSS A SLEEP
    // Channel 0 wins early before the sleep and after it, which makes a jump. The next service
    // counts nothing, since its dumps were taken before the jump took effect, although they show
    // a late win. Then two late wins make a jump back. The stream is held for the sleep and
    // RATIO_CYCLES is still 0, so the model knows which sample the channel restarts on and where.
    task automatic test_bump();
        logic [31:0] words [];
        logic [3:0]  samples [];
        nco_t        nco;
        int          hold;

        read_case("tests/cases/bump.txt");
        case_samples("samples", samples);
        case_words("code", words);
        hold = case_value("points", 0);
        bring_up(1'b0);
        load_code(0, words);
        reg_write(LOOP_GAIN, case_value("loop_gain", 0));
        reg_expect(LOOP_GAIN, case_value("loop_gain", 0), "LOOP_GAIN with its reserved bits set");
        rx_en = 1'b1;
        wait_front_end(30.0);
        hold_stream_start(samples);
        program_channel(0, "nco");
        reg_write(CONTROL, LOOP_ENABLE);
        stop_stream_at(hold);
        check_update(0, "update_1", "the service before the sleep");

        // Sleep on the held stream
        rx_en = 1'b0;
        wait (fe_en === 1'b0);
        #(20000.0);
        release_stream();
        stream_stop_at = case_value("points", 1);
        rx_en = 1'b1;
        wait_restart(30.0);
        check_word("first sample after the wake", fifo_sample_index(1), hold + 2);
        stop_stream_at(case_value("points", 1));
        reg_expect(RATIO_CYCLES, 0, "RATIO_CYCLES before any measurement");
        reg_expect(REACQ, channel_mask(), "REACQ after a wake without a ratio");
        check_update(0, "update_2", "the first service after the wake");

        // Dumps from before the jump, then two late wins
        stop_stream_at(case_value("points", 2));
        check_update(0, "update_3", "the service after the jump");
        check_dumps(0, "dumps_3", "channel 0 dumps taken before the jump took effect");
        stop_stream_at(case_value("points", 3));
        check_update(0, "update_4", "the first late win");
        stop_stream_at(case_value("points", 4));
        check_update(0, "update_5", "the second late win");
        read_nco(0, nco);
        check_word("channel 0 final CARR_FREQ", nco.carr_freq, case_value("final", 0));
        check_word("channel 0 final CODE_FREQ", nco.code_freq, case_value("final", 1));
        check_word("channel 0 final CARR_PHASE", nco.carr_phase, case_value("final", 2));
        check_word("channel 0 final CODE_CHIP", nco.code_chip, case_value("final", 3));
        check_word("channel 0 final CODE_FRAC", nco.code_frac, case_value("final", 4));
    endtask
