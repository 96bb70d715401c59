// One tracking channel with carrier and code NCOs, replica delay line and eight complex taps.
module track_channel (
    input  logic        clk,
    input  logic        awake_clk,         // the channel's own gated clock, for its flags
    input  logic        awake,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic [1:0]  smp_i,
    input  logic [1:0]  smp_q,

    input  logic        write_strobe,
    input  logic [5:0]  write_register,
    input  logic [31:0] write_data,
    input  logic [31:0] load_prev,
    input  logic [31:0] load_cur,
    input  logic [31:0] load_next,

    input  logic [5:0]  read_register,
    output logic [31:0] read_data,

    output logic        fetch_req,
    output logic [6:0]  fetch_word,
    input  logic        fetch_valid,
    input  logic [6:0]  fetch_tag,
    input  logic [31:0] fetch_data,

    input  logic        test_enable,
    output logic        epoch
);

    localparam logic [5:0] REG_CTRL           = 6'h00;
    localparam logic [5:0] REG_CARR_FREQ      = 6'h01;
    localparam logic [5:0] REG_CODE_FREQ      = 6'h02;
    localparam logic [5:0] REG_CARR_PHASE     = 6'h03;
    localparam logic [5:0] REG_CODE_CHIP      = 6'h04;
    localparam logic [5:0] REG_CODE_FRAC      = 6'h05;
    localparam logic [5:0] REG_CARR_FREQ_NEXT = 6'h06;
    localparam logic [5:0] REG_CODE_FREQ_NEXT = 6'h07;
    localparam logic [5:0] REG_CODE_ADJ       = 6'h08;
    localparam logic [5:0] REG_NEXT_VALID     = 6'h09;
    localparam logic [5:0] REG_STATUS         = 6'h0A;

    localparam logic [11:0] LAST_CHIP = 12'd4091;

    // REGISTERS
    logic               enable;
    logic [31:0]        carr_freq;
    logic [31:0]        code_freq;
    logic [31:0]        carr_phase;
    logic [11:0]        chip;
    logic [31:0]        frac;
    logic [31:0]        carr_freq_next;
    logic [31:0]        code_freq_next;
    logic [31:0]        code_adj;
    logic [2:0]         next_valid;
    logic [33:0]        epoch_step;        // CODE_FREQ + CODE_ADJ as the epoch step will use them
    logic               first;             // current sample is the first after a wrap
    logic               rewound;           // wrap crossed backwards, next forward crossing is no epoch
    logic [31:0]        window_prev;
    logic [31:0]        window_cur;
    logic [31:0]        window_next;
    logic               prev_ready;
    logic               next_ready;
    logic [31:0]        replica_line;
    logic [7:0]         first_line;

    logic               mix_valid;         // an accepted sample or a clear slot is in the mix register
    logic               mix_epoch;
    logic               mix_clear;
    logic signed [4:0]  mix_i;
    logic signed [4:0]  mix_q;
    logic [7:0]         mix_taps;

    logic               product_valid;     // a slot is in the product register
    logic               product_epoch;
    logic               product_clear;
    logic signed [4:0]  product_i [8];
    logic signed [4:0]  product_q [8];

    logic               clear_accumulators;
    logic [7:0]         restart;           // one copy per tap, the accumulators restart with this slot
    logic signed [20:0] accumulator_i [8];
    logic signed [20:0] accumulator_q [8];
    logic signed [20:0] dump_i [8];
    logic signed [20:0] dump_q [8];
    logic [15:0]        epoch_count;

    // WRITE DECODE
    logic write_ctrl;
    logic write_carr_freq;
    logic write_code_freq;
    logic write_carr_phase;
    logic write_code_chip;
    logic write_code_frac;
    logic write_carr_freq_next;
    logic write_code_freq_next;
    logic write_code_adj;
    logic write_next_valid;
    logic clear;

    assign write_ctrl           = write_strobe && write_register == REG_CTRL;
    assign write_carr_freq      = write_strobe && write_register == REG_CARR_FREQ;
    assign write_code_freq      = write_strobe && write_register == REG_CODE_FREQ;
    assign write_carr_phase     = write_strobe && write_register == REG_CARR_PHASE;
    assign write_code_chip      = write_strobe && write_register == REG_CODE_CHIP;
    assign write_code_frac      = write_strobe && write_register == REG_CODE_FRAC;
    assign write_carr_freq_next = write_strobe && write_register == REG_CARR_FREQ_NEXT;
    assign write_code_freq_next = write_strobe && write_register == REG_CODE_FREQ_NEXT;
    assign write_code_adj       = write_strobe && write_register == REG_CODE_ADJ;
    assign write_next_valid     = write_strobe && write_register == REG_NEXT_VALID;
    assign clear                = write_ctrl && write_data[1];

    // Chips 4092 to 4095 are taken modulo 4092
    logic [11:0] written_chip;

    assign written_chip = (write_data[11:2] == 10'h3FF) ? {10'd0, write_data[1:0]} : write_data[11:0];

    // SAMPLE DECODE AND CARRIER MIX
    logic signed [2:0] sample_i;
    logic signed [2:0] sample_q;
    logic signed [2:0] carrier_cos;
    logic signed [2:0] carrier_sin;
    logic signed [4:0] mixed_i;
    logic signed [4:0] mixed_q;

    assign sample_i = smp_i[1] ? (smp_i[0] ? -3'sd3 : -3'sd1) : (smp_i[0] ? 3'sd3 : 3'sd1);
    assign sample_q = smp_q[1] ? (smp_q[0] ? -3'sd3 : -3'sd1) : (smp_q[0] ? 3'sd3 : 3'sd1);

    always_comb begin
        case (carr_phase[31:29])
            3'd0: {carrier_cos, carrier_sin} = {3'sd2, 3'sd1};
            3'd1: {carrier_cos, carrier_sin} = {3'sd1, 3'sd2};
            3'd2: {carrier_cos, carrier_sin} = {-3'sd1, 3'sd2};
            3'd3: {carrier_cos, carrier_sin} = {-3'sd2, 3'sd1};
            3'd4: {carrier_cos, carrier_sin} = {-3'sd2, -3'sd1};
            3'd5: {carrier_cos, carrier_sin} = {-3'sd1, -3'sd2};
            3'd6: {carrier_cos, carrier_sin} = {3'sd1, -3'sd2};
            default: {carrier_cos, carrier_sin} = {3'sd2, -3'sd1};
        endcase
    end

    assign mixed_i = 5'(sample_i) * 5'(carrier_cos) + 5'(sample_q) * 5'(carrier_sin);
    assign mixed_q = 5'(sample_q) * 5'(carrier_cos) - 5'(sample_i) * 5'(carrier_sin);

    // REPLICA AND TAPS
    logic       replica;
    logic [7:0] taps;
    logic       epoch_sample;

    assign replica      = window_cur[chip[4:0]] ^ frac[31];
    assign taps         = {replica_line[31], replica_line[15], replica_line[11], replica_line[9],
                           replica_line[7], replica_line[5], replica_line[3], replica};
    assign epoch_sample = smp_valid && enable && first_line[7];

    // CARRIER NCO
    logic [31:0] carr_step;

    assign carr_step = (epoch_sample && next_valid[0]) ? carr_freq_next : carr_freq;

    // CODE NCO
    // The step is added whatever smp_valid says, since the NCO registers are clocked only
    // for a sample or a write. Every other user of the step qualifies it with smp_valid.
    logic [33:0] code_step;
    logic [33:0] code_sum;

    assign code_step = epoch_sample ? epoch_step : {2'b00, code_freq};

    assign code_sum = {2'b00, frac} + code_step;

    // Chip candidates
    logic        wrap_one;
    logic        wrap_two;
    logic        wrap_back;
    logic [11:0] chip_plus_one;
    logic [11:0] chip_plus_two;
    logic [11:0] chip_minus_one;
    logic        advance_one;
    logic        advance_two;
    logic        retreat_one;

    assign wrap_one       = chip == LAST_CHIP;
    assign wrap_two       = chip >= LAST_CHIP - 12'd1;
    assign wrap_back      = chip == 12'd0;
    assign chip_plus_one  = wrap_one ? 12'd0 : chip + 12'd1;
    assign chip_plus_two  = wrap_two ? chip - (LAST_CHIP - 12'd1) : chip + 12'd2;
    assign chip_minus_one = wrap_back ? LAST_CHIP : chip - 12'd1;
    assign advance_one    = (&chip[4:0]) || wrap_one;
    assign advance_two    = (&chip[4:1]) || wrap_two;
    assign retreat_one    = chip[4:0] == 5'd0;

    // Chip step, code_sum[33:32] is the chip move modulo 4
    logic [11:0] stepped_chip;
    logic        wrap_forward;
    logic        wrap_backward;
    logic        move_forward;
    logic        move_back;

    always_comb begin
        case (code_sum[33:32])
            2'b01: begin
                stepped_chip  = chip_plus_one;
                wrap_forward  = wrap_one;
                wrap_backward = 1'b0;
                move_forward  = advance_one;
                move_back     = 1'b0;
            end
            2'b10: begin
                stepped_chip  = chip_plus_two;
                wrap_forward  = wrap_two;
                wrap_backward = 1'b0;
                move_forward  = advance_two;
                move_back     = 1'b0;
            end
            2'b11: begin
                stepped_chip  = chip_minus_one;
                wrap_forward  = 1'b0;
                wrap_backward = wrap_back;
                move_forward  = 1'b0;
                move_back     = retreat_one;
            end
            default: begin
                stepped_chip  = chip;
                wrap_forward  = 1'b0;
                wrap_backward = 1'b0;
                move_forward  = 1'b0;
                move_back     = 1'b0;
            end
        endcase
    end

    // NEXT STATE OF THE STEP REGISTERS
    // The epoch step is added up from the values these registers take on the same edge.
    logic [31:0] code_freq_d;
    logic [31:0] code_freq_next_d;
    logic [31:0] code_adj_d;
    logic [2:0]  next_valid_d;
    logic [33:0] epoch_freq_d;
    logic [33:0] epoch_adj_d;

    always_comb begin
        code_freq_d      = code_freq;
        code_freq_next_d = code_freq_next;
        code_adj_d       = code_adj;
        next_valid_d     = next_valid;

        // Staged values taken on the epoch sample
        if (epoch_sample) begin
            if (next_valid[1]) begin
                code_freq_d = code_freq_next;
            end
            next_valid_d = 3'b000;
        end

        // Writes win over the epoch
        if (write_code_freq) begin
            code_freq_d = write_data;
        end
        if (write_carr_freq_next) begin
            next_valid_d[0] = 1'b1;
        end
        if (write_code_freq_next) begin
            code_freq_next_d = write_data;
            next_valid_d[1]  = 1'b1;
        end
        if (write_code_adj) begin
            code_adj_d      = write_data;
            next_valid_d[2] = 1'b1;
        end
        if (write_next_valid) begin
            next_valid_d = write_data[2:0];
        end
    end

    assign epoch_freq_d = next_valid_d[1] ? {2'b00, code_freq_next_d} : {2'b00, code_freq_d};
    assign epoch_adj_d  = next_valid_d[2] ? {{2{code_adj_d[31]}}, code_adj_d} : 34'd0;

    // CONTROL FLAGS
    always_ff @(posedge awake_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable     <= 1'b0;
            next_valid <= '0;
        end else begin
            if (write_ctrl) begin
                enable <= write_data[0];
            end
            next_valid <= next_valid_d;
        end
    end

    // CARRIER FREQUENCY
    logic carr_freq_enable;
    logic carr_freq_clk;

    assign carr_freq_enable = (epoch_sample && next_valid[0]) || write_carr_freq;

    clock_gate u_carr_freq_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && carr_freq_enable),
        .test_enable (test_enable),
        .gclk        (carr_freq_clk)
    );

    always_ff @(posedge carr_freq_clk or negedge rst_n) begin
        if (!rst_n) begin
            carr_freq <= '0;
        end else begin
            carr_freq <= write_carr_freq ? write_data : carr_freq_next;
        end
    end

    // CODE FREQUENCY
    logic code_freq_enable;
    logic code_freq_clk;

    assign code_freq_enable = (epoch_sample && next_valid[1]) || write_code_freq;

    clock_gate u_code_freq_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && code_freq_enable),
        .test_enable (test_enable),
        .gclk        (code_freq_clk)
    );

    always_ff @(posedge code_freq_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_freq <= '0;
        end else begin
            code_freq <= write_code_freq ? write_data : code_freq_next;
        end
    end

    // STAGED CARRIER FREQUENCY
    logic carr_freq_next_enable;
    logic carr_freq_next_clk;

    assign carr_freq_next_enable = write_carr_freq_next;

    clock_gate u_carr_freq_next_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && carr_freq_next_enable),
        .test_enable (test_enable),
        .gclk        (carr_freq_next_clk)
    );

    always_ff @(posedge carr_freq_next_clk or negedge rst_n) begin
        if (!rst_n) begin
            carr_freq_next <= '0;
        end else begin
            carr_freq_next <= write_data;
        end
    end

    // STAGED CODE FREQUENCY
    logic code_freq_next_enable;
    logic code_freq_next_clk;

    assign code_freq_next_enable = write_code_freq_next;

    clock_gate u_code_freq_next_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && code_freq_next_enable),
        .test_enable (test_enable),
        .gclk        (code_freq_next_clk)
    );

    always_ff @(posedge code_freq_next_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_freq_next <= '0;
        end else begin
            code_freq_next <= write_data;
        end
    end

    // STAGED CODE ADJUSTMENT
    logic code_adj_enable;
    logic code_adj_clk;

    assign code_adj_enable = write_code_adj;

    clock_gate u_code_adj_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && code_adj_enable),
        .test_enable (test_enable),
        .gclk        (code_adj_clk)
    );

    always_ff @(posedge code_adj_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_adj <= '0;
        end else begin
            code_adj <= write_data;
        end
    end

    // EPOCH STEP
    // Clocked on every load of the registers it is added up from.
    logic epoch_step_enable;
    logic epoch_step_clk;

    assign epoch_step_enable = epoch_sample || write_code_freq || write_code_freq_next
                            || write_code_adj || write_next_valid;

    clock_gate u_epoch_step_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && epoch_step_enable),
        .test_enable (test_enable),
        .gclk        (epoch_step_clk)
    );

    always_ff @(posedge epoch_step_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_step <= '0;
        end else begin
            epoch_step <= epoch_freq_d + epoch_adj_d;
        end
    end

    // CARRIER PHASE
    logic carr_phase_enable;
    logic carr_phase_clk;

    assign carr_phase_enable = smp_valid || write_carr_phase;

    clock_gate u_carr_phase_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && carr_phase_enable),
        .test_enable (test_enable),
        .gclk        (carr_phase_clk)
    );

    always_ff @(posedge carr_phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            carr_phase <= '0;
        end else begin
            carr_phase <= write_carr_phase ? write_data : carr_phase + carr_step;
        end
    end

    // CODE FRACTION
    logic frac_enable;
    logic frac_clk;

    assign frac_enable = smp_valid || write_code_frac;

    clock_gate u_frac_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && frac_enable),
        .test_enable (test_enable),
        .gclk        (frac_clk)
    );

    always_ff @(posedge frac_clk or negedge rst_n) begin
        if (!rst_n) begin
            frac <= '0;
        end else begin
            frac <= write_code_frac ? write_data : code_sum[31:0];
        end
    end

    // CODE CHIP
    logic chip_enable;
    logic chip_clk;

    assign chip_enable = smp_valid || write_code_chip;

    clock_gate u_chip_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && chip_enable),
        .test_enable (test_enable),
        .gclk        (chip_clk)
    );

    always_ff @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip <= '0;
        end else begin
            chip <= write_code_chip ? written_chip : stepped_chip;
        end
    end

    // WRAP FLAGS
    always_ff @(posedge awake_clk or negedge rst_n) begin
        if (!rst_n) begin
            first   <= 1'b0;
            rewound <= 1'b0;
        end else begin
            if (write_code_chip || clear) begin
                first   <= 1'b0;
                rewound <= 1'b0;
            end else if (smp_valid) begin
                first <= wrap_forward && !rewound;
                if (wrap_backward) begin
                    rewound <= 1'b1;
                end else if (wrap_forward) begin
                    rewound <= 1'b0;
                end
            end
        end
    end

    // CODE WINDOW
    // Each word has a gate of its own, opened only on the edges that change it.
    // A fetch response that meets a window move or a CODE_CHIP write is dropped.
    logic [6:0] word_index;
    logic [6:0] prev_index;
    logic [6:0] next_index;
    logic       window_forward;
    logic       window_back;
    logic       prev_fill;
    logic       next_fill;

    assign word_index     = chip[11:5];
    assign prev_index     = word_index - 7'd1;
    assign next_index     = word_index + 7'd1;
    assign window_forward = smp_valid && move_forward;
    assign window_back    = smp_valid && move_back;
    assign prev_fill      = fetch_valid && !prev_ready && fetch_tag == prev_index
                         && !write_code_chip && !window_forward && !window_back;
    assign next_fill      = fetch_valid && !next_ready && fetch_tag == next_index
                         && !write_code_chip && !window_forward && !window_back;

    always_ff @(posedge awake_clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_ready <= 1'b1;
            next_ready <= 1'b1;
        end else if (write_code_chip) begin
            prev_ready <= 1'b1;
            next_ready <= 1'b1;
        end else if (window_forward) begin
            prev_ready <= 1'b1;
            next_ready <= 1'b0;
        end else if (window_back) begin
            prev_ready <= 1'b0;
            next_ready <= 1'b1;
        end else begin
            if (next_fill) begin
                next_ready <= 1'b1;
            end
            if (prev_fill) begin
                prev_ready <= 1'b1;
            end
        end
    end

    assign fetch_req  = !next_ready || !prev_ready;
    assign fetch_word = next_ready ? prev_index : next_index;

    // Word before the current one
    logic window_prev_enable;
    logic window_prev_clk;

    assign window_prev_enable = write_code_chip || window_forward || prev_fill;

    clock_gate u_window_prev_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && window_prev_enable),
        .test_enable (test_enable),
        .gclk        (window_prev_clk)
    );

    always_ff @(posedge window_prev_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_prev <= '0;
        end else if (write_code_chip) begin
            window_prev <= load_prev;
        end else if (window_forward) begin
            window_prev <= window_cur;
        end else begin
            window_prev <= fetch_data;
        end
    end

    // Current word
    logic window_cur_enable;
    logic window_cur_clk;

    assign window_cur_enable = write_code_chip || window_forward || window_back;

    clock_gate u_window_cur_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && window_cur_enable),
        .test_enable (test_enable),
        .gclk        (window_cur_clk)
    );

    always_ff @(posedge window_cur_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_cur <= '0;
        end else if (write_code_chip) begin
            window_cur <= load_cur;
        end else if (window_forward) begin
            window_cur <= window_next;
        end else begin
            window_cur <= window_prev;
        end
    end

    // Word after the current one
    logic window_next_enable;
    logic window_next_clk;

    assign window_next_enable = write_code_chip || window_back || next_fill;

    clock_gate u_window_next_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && window_next_enable),
        .test_enable (test_enable),
        .gclk        (window_next_clk)
    );

    always_ff @(posedge window_next_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_next <= '0;
        end else if (write_code_chip) begin
            window_next <= load_next;
        end else if (window_back) begin
            window_next <= window_cur;
        end else begin
            window_next <= fetch_data;
        end
    end

    // DELAY LINE
    logic line_enable;
    logic line_clk;

    assign line_enable = smp_valid || clear;

    clock_gate u_line_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && line_enable),
        .test_enable (test_enable),
        .gclk        (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_line <= '0;
            first_line   <= '0;
        end else if (clear) begin
            replica_line <= '0;
            first_line   <= '0;
        end else begin
            replica_line <= {replica_line[30:0], replica};
            first_line   <= {first_line[6:0], first};
        end
    end

    // MIX REGISTER (CYCLE 3)
    // The pipeline moves only for an accepted sample. A clear also sends a slot one cycle
    // behind it, empty unless an accepted sample arrives in that cycle, so that the restart
    // it carries always comes with a product to add.
    logic accepted;
    logic mix_enable;
    logic mix_clk;

    assign accepted   = smp_valid && enable;
    assign mix_enable = accepted || mix_clear;

    always_ff @(posedge awake_clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_valid <= 1'b0;
            mix_epoch <= 1'b0;
            mix_clear <= 1'b0;
        end else begin
            mix_valid <= mix_enable;
            mix_epoch <= epoch_sample;
            mix_clear <= clear;
        end
    end

    clock_gate u_mix_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && mix_enable),
        .test_enable (test_enable),
        .gclk        (mix_clk)
    );

    always_ff @(posedge mix_clk or negedge rst_n) begin
        if (!rst_n) begin
            mix_i    <= '0;
            mix_q    <= '0;
            mix_taps <= '0;
        end else begin
            mix_i    <= accepted ? mixed_i : 5'sd0;
            mix_q    <= accepted ? mixed_q : 5'sd0;
            mix_taps <= taps;
        end
    end

    // PRODUCT REGISTER (CYCLE 4)
    logic product_enable;
    logic product_clk;

    assign product_enable = mix_valid;

    always_ff @(posedge awake_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_epoch <= 1'b0;
            product_clear <= 1'b0;
        end else begin
            product_valid <= mix_valid;
            product_epoch <= mix_epoch;
            product_clear <= mix_clear;
        end
    end

    clock_gate u_product_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && product_enable),
        .test_enable (test_enable),
        .gclk        (product_clk)
    );

    // The restart flag is copied per tap to keep its fan-out out of the carry path
    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            restart <= '0;
            for (int k = 0; k < 8; k++) begin
                product_i[k] <= '0;
                product_q[k] <= '0;
            end
        end else begin
            restart <= {8{mix_epoch || product_clear}};
            for (int k = 0; k < 8; k++) begin
                product_i[k] <= mix_taps[k] ? -mix_i : mix_i;
                product_q[k] <= mix_taps[k] ? -mix_q : mix_q;
            end
        end
    end

    // ACCUMULATORS (CYCLE 5)
    // CLEAR arrives here one cycle after the last sample ahead of it, together with the first sample behind it.
    logic signed [20:0] base_i [8];
    logic signed [20:0] base_q [8];
    logic               accumulator_enable;
    logic               accumulator_clk;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            base_i[k] = restart[k] ? 21'sd0 : accumulator_i[k];
            base_q[k] = restart[k] ? 21'sd0 : accumulator_q[k];
        end
    end

    assign accumulator_enable = product_valid;

    always_ff @(posedge awake_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_accumulators <= 1'b0;
        end else begin
            clear_accumulators <= product_clear;
        end
    end

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && accumulator_enable),
        .test_enable (test_enable),
        .gclk        (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 8; k++) begin
                accumulator_i[k] <= '0;
                accumulator_q[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 8; k++) begin
                accumulator_i[k] <= base_i[k] + 21'(product_i[k]);
                accumulator_q[k] <= base_q[k] + 21'(product_q[k]);
            end
        end
    end

    // DUMPS AND EPOCH COUNT
    logic dump_enable;
    logic dump_clk;

    assign dump_enable = product_epoch || clear_accumulators;

    clock_gate u_dump_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (awake && dump_enable),
        .test_enable (test_enable),
        .gclk        (dump_clk)
    );

    always_ff @(posedge dump_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_count <= '0;
            for (int k = 0; k < 8; k++) begin
                dump_i[k] <= '0;
                dump_q[k] <= '0;
            end
        end else begin
            epoch_count <= clear_accumulators ? {15'd0, product_epoch} : epoch_count + 16'd1;
            for (int k = 0; k < 8; k++) begin
                dump_i[k] <= clear_accumulators ? 21'sd0 : accumulator_i[k];
                dump_q[k] <= clear_accumulators ? 21'sd0 : accumulator_q[k];
            end
        end
    end

    assign epoch = product_epoch;

    // REGISTER READ
    always_comb begin
        read_data = '0;
        case (read_register)
            REG_CTRL:           read_data = {31'd0, enable};
            REG_CARR_FREQ:      read_data = carr_freq;
            REG_CODE_FREQ:      read_data = code_freq;
            REG_CARR_PHASE:     read_data = carr_phase;
            REG_CODE_CHIP:      read_data = {20'd0, chip};
            REG_CODE_FRAC:      read_data = frac;
            REG_CARR_FREQ_NEXT: read_data = carr_freq_next;
            REG_CODE_FREQ_NEXT: read_data = code_freq_next;
            REG_CODE_ADJ:       read_data = code_adj;
            REG_NEXT_VALID:     read_data = {29'd0, next_valid};
            REG_STATUS:         read_data = {16'd0, epoch_count};
            default: begin
                if (read_register[5:4] == 2'b01) begin
                    if (read_register[0]) begin
                        read_data = 32'(dump_q[read_register[3:1]]);
                    end else begin
                        read_data = 32'(dump_i[read_register[3:1]]);
                    end
                end
            end
        endcase
    end

endmodule
