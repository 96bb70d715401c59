import math

# CONSTANTS
CHIPS_PER_CODE = 4092
WAKE_LEAD = 1024
RECORD_WORDS = 16
CODE_RATIO = 1540                       # carrier cycles per code chip on E1
BUMP_STEP = 0x7FFF_FFFF                 # 0.5 chip less 2^-32
CORDIC_STEPS = 14
ATAN_TABLE = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(CORDIC_STEPS))
LOOP_GAIN_RESET = 0x086E_15DB

# pair registers
REG_CTRL = 0x00
REG_CARR_FREQ = 0x01
REG_CODE_FREQ = 0x02
REG_CARR_PHASE = 0x03
REG_CODE_CHIP = 0x04
REG_CODE_FRAC = 0x05
REG_CARR_FREQ_NEXT = 0x06
REG_CODE_FREQ_NEXT = 0x07
REG_CODE_ADJ = 0x08
REG_DUMP = 0x10

# taps
TAP_VE = 0
TAP_E = 2
TAP_P = 3
TAP_L = 4
TAP_VL = 6
TAP_N = 7


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# LOOP_GAIN FIELDS
def gains(loop_gain):
    return {
        "pll_kp": loop_gain & 0x3F,
        "pll_ki": (loop_gain >> 6) & 0x3F,
        "fll_kf": (loop_gain >> 12) & 0x3F,
        "dll_kd": (loop_gain >> 18) & 0x3F,
        "bump_limit": (loop_gain >> 24) & 0xF,
    }


# CORDIC VECTORING
def cordic(x, y):
    """Magnitude (gain 1.6468) and two-quadrant angle in 2^-16 cycles of a 22-bit vector."""
    assert -(1 << 21) <= x < (1 << 21) and -(1 << 21) <= y < (1 << 21)
    if x < 0:
        x, y = -x, -y
    z = 0
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    return x, z


# RECORD
def unpack_record(words):
    w = list(words)
    return {
        "fll_valid": w[0] & 1,
        "phase_count": (w[0] >> 1) & 0xF,
        "code_count": (w[0] >> 5) & 0xF,
        "early_count": (w[0] >> 9) & 0x1F,
        "late_count": (w[0] >> 14) & 0x1F,
        "phase_lock": (w[0] >> 19) & 1,
        "code_lock": (w[0] >> 20) & 1,
        "jumped": (w[0] >> 21) & 1,
        "carrier_integrator": signed(w[1], 48),
        "carr_freq_start": wrap(w[2], 32),
        "code_freq_start": wrap(w[2] >> 32, 32),
        "prompt_i": signed(w[3], 21),
        "prompt_q": signed(w[3] >> 32, 21),
        "filter_i": signed(w[4], 22),
        "filter_q": signed(w[4] >> 32, 22),
        "filter_p": signed(w[5], 24),
        "filter_n": signed(w[5] >> 32, 24),
    }


def pack_record(r):
    return [
        r["fll_valid"] | r["phase_count"] << 1 | r["code_count"] << 5 | r["early_count"] << 9
        | r["late_count"] << 14 | r["phase_lock"] << 19 | r["code_lock"] << 20 | r["jumped"] << 21,
        wrap(r["carrier_integrator"], 48),
        r["carr_freq_start"] | r["code_freq_start"] << 32,
        wrap(r["prompt_i"], 21) | wrap(r["prompt_q"], 21) << 32,
        wrap(r["filter_i"], 22) | wrap(r["filter_q"], 22) << 32,
        wrap(r["filter_p"], 24) | wrap(r["filter_n"], 24) << 32,
    ]


def start_record(carr_freq, code_freq):
    carr_freq = wrap(carr_freq, 32)
    return {
        "fll_valid": 0, "phase_count": 0, "code_count": 0, "early_count": 0, "late_count": 0,
        "phase_lock": 0, "code_lock": 0, "jumped": 0,
        "carrier_integrator": signed(carr_freq, 32) << 16,
        "carr_freq_start": carr_freq, "code_freq_start": wrap(code_freq, 32),
        "prompt_i": 0, "prompt_q": 0, "filter_i": 0, "filter_q": 0, "filter_p": 0, "filter_n": 0,
    }


def count_step(count, up, top):
    if up:
        return min(count + 1, top)
    return max(count - 1, 0)


def lock_step(count, lock):
    if count == 15:
        return 1
    if count == 0:
        return 0
    return lock


# ONE SERVICE
def service(dumps, record, carr_freq, code_freq, loop_gain=LOOP_GAIN_RESET):
    """dumps: the 16 dump register words (0x10..0x1F); record: 6 words, or None for a clear valid flag.

    Returns the pair-register writes in bus order, the new record words and the outputs.
    """
    g = gains(loop_gain)
    tap_i = [signed(dumps[2 * k], 21) for k in range(8)]
    tap_q = [signed(dumps[2 * k + 1], 21) for k in range(8)]
    r = start_record(carr_freq, code_freq) if record is None else unpack_record(record)

    # magnitudes and prompt phase
    mag = {}
    for tap in (TAP_P, TAP_E, TAP_L, TAP_VE, TAP_VL, TAP_N):
        mag[tap], angle = cordic(tap_i[tap], tap_q[tap])
        if tap == TAP_P:
            phase_error = angle
    prompt_i, prompt_q = tap_i[TAP_P], tap_q[TAP_P]

    # FLL discriminator on prompts scaled alike into 11 bits
    freq_error = 0
    if r["fll_valid"]:
        shift = 0
        while not all(-1024 <= v >> shift < 1024
                      for v in (r["prompt_i"], r["prompt_q"], prompt_i, prompt_q)):
            shift += 1
        last_i, last_q = r["prompt_i"] >> shift, r["prompt_q"] >> shift
        this_i, this_q = prompt_i >> shift, prompt_q >> shift
        cross = last_i * this_q - last_q * this_i
        dot = last_i * this_i + last_q * this_q
        freq_error = cordic(dot, cross)[1]

    # DLL discriminator
    difference = mag[TAP_E] - mag[TAP_L]
    total = mag[TAP_E] + mag[TAP_L]
    quotient = (abs(difference) << 15) // total if total else 0
    code_error = -quotient if difference < 0 else quotient

    # carrier filter
    integrator = r["carrier_integrator"]
    integrator += (phase_error * g["pll_ki"]) << 4
    integrator += (freq_error * g["fll_kf"]) << 6
    integrator = signed(integrator, 48)
    carrier_mean = integrator >> 16
    carr_next = wrap(carrier_mean + ((phase_error * g["pll_kp"]) >> 8), 32)

    # code filter with carrier aiding
    doppler = saturate(carrier_mean - signed(r["carr_freq_start"], 32), 24)
    aiding = abs(doppler) // CODE_RATIO
    if doppler < 0:
        aiding = -aiding
    code_next = wrap(r["code_freq_start"] + aiding + ((code_error * g["dll_kd"]) >> 12), 32)

    # bump-jumping; the dumps of the service after a jump were taken before the jump took effect,
    # so they count for neither side
    early_wins = mag[TAP_VE] > mag[TAP_P] and mag[TAP_VE] > mag[TAP_VL]
    late_wins = mag[TAP_VL] > mag[TAP_P] and mag[TAP_VL] > mag[TAP_VE]
    early_count, late_count = r["early_count"], r["late_count"]
    if not r["jumped"]:
        early_count = count_step(early_count, early_wins, 31)
        late_count = count_step(late_count, late_wins, 31)
    code_adj = 0
    if g["bump_limit"] and early_count >= g["bump_limit"]:
        code_adj = BUMP_STEP
    elif g["bump_limit"] and late_count >= g["bump_limit"]:
        code_adj = wrap(-BUMP_STEP, 32)
    if code_adj:
        early_count = late_count = 0

    # lock detection
    filter_i = r["filter_i"] + ((abs(prompt_i) - r["filter_i"]) >> 3)
    filter_q = r["filter_q"] + ((abs(prompt_q) - r["filter_q"]) >> 3)
    filter_p = r["filter_p"] + ((mag[TAP_P] - r["filter_p"]) >> 3)
    filter_n = r["filter_n"] + ((mag[TAP_N] - r["filter_n"]) >> 3)
    phase_count = count_step(r["phase_count"], 2 * filter_i > 3 * filter_q, 15)
    code_count = count_step(r["code_count"], filter_p > 2 * filter_n, 15)
    phase_lock = lock_step(phase_count, r["phase_lock"])
    code_lock = lock_step(code_count, r["code_lock"])

    new = dict(r)
    new.update({
        "fll_valid": 1, "phase_count": phase_count, "code_count": code_count,
        "early_count": early_count, "late_count": late_count, "jumped": int(code_adj != 0),
        "phase_lock": phase_lock, "code_lock": code_lock,
        "carrier_integrator": integrator, "prompt_i": prompt_i, "prompt_q": prompt_q,
        "filter_i": filter_i, "filter_q": filter_q, "filter_p": filter_p, "filter_n": filter_n,
    })
    writes = [(REG_CARR_FREQ_NEXT, carr_next), (REG_CODE_FREQ_NEXT, code_next)]
    if code_adj:
        writes.append((REG_CODE_ADJ, code_adj))
    return {
        "writes": writes,
        "record": pack_record(new),
        "phase_lock": phase_lock,
        "code_lock": code_lock,
        "symbol": prompt_i,
        "detail": {
            "magnitudes": mag, "phase_error": phase_error, "freq_error": freq_error,
            "code_error": code_error, "aiding": aiding,
        },
    }


# SLEEP AND WAKE
def clamp_log2(ratio_log2):
    return min(max(ratio_log2, 8), 20)


def save_words(carr_phase, carr_freq, code_chip, code_frac, code_freq, ctrl):
    """Record words 6 to 8 written by the sleep save."""
    return [
        wrap(carr_phase, 32) | wrap(carr_freq, 32) << 32,
        wrap(code_frac, 32) | wrap(code_freq, 32) << 32,
        wrap(code_chip, 12) | (ctrl & 1) << 16,
    ]


def elapsed_samples(sleep_cycles, ratio_cycles, ratio_log2):
    """G; ratio_log2 is the value that the RATIO_CYCLES measurement was taken with."""
    if ratio_cycles == 0:
        return 0
    return (sleep_cycles << clamp_log2(ratio_log2)) // ratio_cycles


def propagate(carr_phase, carr_freq, code_chip, code_frac, code_freq, elapsed):
    """Phases at the restart sample, WAKE_LEAD samples after the first sample after wake."""
    count = elapsed + WAKE_LEAD
    carr_phase = wrap(carr_phase + carr_freq * count, 32)
    code = (code_chip << 32) + code_frac + code_freq * count
    return {
        "carr_phase": carr_phase,
        "code_chip": (code >> 32) % CHIPS_PER_CODE,
        "code_frac": wrap(code, 32),
        "count": count,
    }


def wake_writes(saved_words, elapsed):
    """Pair-register writes of one channel's propagation, in bus order."""
    carr_phase = wrap(saved_words[0], 32)
    carr_freq = wrap(saved_words[0] >> 32, 32)
    code_frac = wrap(saved_words[1], 32)
    code_freq = wrap(saved_words[1] >> 32, 32)
    code_chip = wrap(saved_words[2], 12)
    enable = (saved_words[2] >> 16) & 1
    p = propagate(carr_phase, carr_freq, code_chip, code_frac, code_freq, elapsed)
    return [
        (REG_CARR_PHASE, p["carr_phase"]),
        (REG_CODE_FRAC, p["code_frac"]),
        (REG_CODE_CHIP, p["code_chip"]),
        (REG_CTRL, 2 | enable),
    ]
