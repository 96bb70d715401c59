    // FRONT END MODEL
    // The RF front end runs its sample clock while fe_en is high, starting fe_start_delay after
    // fe_en rises. Its oscillator keeps counting periods while the clock is stopped, so a test
    // can compare the chip's sleep estimate with the true number of sample periods.
    localparam real SAMPLE_DATA_DELAY = 10.0;   // pads change 10 ns after the edge
    localparam int  FIFO_FIRST_EDGE   = 3;      // first edge that writes after a sample reset
    localparam int  SOURCE_NOISE      = 0;
    localparam int  SOURCE_STREAM     = 1;

    real        smp_period     = 61.09;
    real        smp_ppm        = 0.0;
    real        fe_start_delay = 400.0;
    bit         bench_ready    = 1'b0;
    bit         fe_running     = 1'b0;
    longint     smp_ticks      = 0;
    longint     fe_edges       = 0;             // edges since the front end last started
    int         fe_starts      = 0;
    int         fe_stops       = 0;             // fe_starts when the front end last stopped
    int         fe_start_index = 0;             // stream index on the pads at that start

    int         smp_source     = SOURCE_NOISE;
    logic [3:0] stream_samples [];
    int         stream_next    = 0;             // index of the sample on the pads
    int         stream_stop_at = -1;            // clock held before sending this index
    longint     edge_tick [int];                // oscillator period of each stream index sent

    function automatic logic [3:0] source_sample(int index);
        logic [31:0] noise;
        if (smp_source == SOURCE_STREAM && index >= 0 && index < stream_samples.size()) begin
            return stream_samples[index];
        end
        noise = random_word();
        return noise[3:0];
    endfunction

    task automatic present_sample();
        logic [3:0] sample;
        sample = source_sample(stream_next);
        smp_i = sample[3:2];
        smp_q = sample[1:0];
    endtask

    // The switch waits for the low half of the sample clock, away from the data change after
    // an edge that advances the stream index.
    task automatic use_stream(const ref logic [3:0] samples [], input int first = 0);
        wait (smp_clk === 1'b0);
        stream_samples = samples;
        smp_source = SOURCE_STREAM;
        stream_next = first;
        present_sample();
    endtask

    function automatic bit stream_held();
        return smp_source == SOURCE_STREAM && stream_next == stream_stop_at;
    endfunction

    // Holds the sample clock before the given stream index and waits until the chip has taken
    // every sample sent.
    task automatic stop_stream_at(int index);
        if (stream_next > index) begin
            fail($sformatf("stream already at %0d, past %0d", stream_next, index));
            return;
        end
        stream_stop_at = index;
        wait (stream_next == index);
        #(3 * smp_period);
    endtask

    task automatic release_stream();
        stream_stop_at = -1;
    endtask

    task automatic wait_stream(int index);
        wait (stream_next >= index);
    endtask

    initial begin : front_end_clock
        real half;
        real data_delay;

        wait (bench_ready);
        #(0.001 * real'(random_below(61000)));
        forever begin
            half = smp_period * (1.0 + smp_ppm * 1.0e-6) / 2.0;
            data_delay = SAMPLE_DATA_DELAY < half / 2.0 ? SAMPLE_DATA_DELAY : half / 2.0;
            if (fe_running && !stream_held()) begin
                smp_clk = 1'b1;
                fe_edges++;
                if (smp_source == SOURCE_STREAM) begin
                    edge_tick[stream_next] = smp_ticks;
                end
                #(data_delay);
                stream_next++;
                present_sample();
                #(half - data_delay);
                smp_clk = 1'b0;
            end else begin
                #(half);
            end
            smp_ticks++;
            #(half);
        end
    end

    always begin
        @(posedge fe_en);
        #(fe_start_delay);
        if (fe_en === 1'b1 && !fe_running) begin
            fe_running = 1'b1;
            fe_edges = 0;
            fe_starts++;
            fe_start_index = stream_next;
        end
    end

    always @(negedge fe_en) begin
        fe_running = 1'b0;
        fe_stops = fe_starts;
    end

    // Waits for the front end to start again after its last stop.
    task automatic wait_restart(real limit_us);
        realtime deadline;
        #(1.0);
        deadline = $realtime + limit_us * 1000.0;
        while (fe_starts == fe_stops && $realtime < deadline) begin
            #(100.0);
        end
        check_true("front end started again", fe_starts != fe_stops);
    endtask

    // Stream index of the k-th sample (1 = first) written into the FIFO after the last start.
    function automatic int fifo_sample_index(int k);
        return fe_start_index + FIFO_FIRST_EDGE - 1 + k - 1;
    endfunction
