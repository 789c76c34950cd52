import math

LANES = 4
POLARIZATIONS = 2
DETECTOR_WORDS = 8
DETECTOR_STAGES = 5
RECORD_BITS = 16


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def sample(word, width, lane, pol, part):
    return signed(word >> (width * (4 * lane + 2 * pol + part)), width)


# TIMING-ERROR DETECTOR

# Output shift of both detectors, chosen by model/study_detector.py. The bins
# are trimmed by four bits more than the product needs at 8 bits and the shift
# is four bits less, so the scale of the record is that of an untrimmed product
# shifted by 5.
DETECTOR_SCALE = 1


def default_trim(width):
    return 4 if width > 8 else 2


def band_edge(word, width):
    """Upper and lower band-edge contributions (U, V) of each polarization as
    (real, imaginary) pairs."""
    out = []
    for pol in range(POLARIZATIONS):
        i = [sample(word, width, lane, pol, 0) for lane in range(LANES)]
        q = [sample(word, width, lane, pol, 1) for lane in range(LANES)]
        upper = (i[0] + q[1] - i[2] - q[3], q[0] - i[1] - q[2] + i[3])
        lower = (i[0] - q[1] - i[2] + q[3], q[0] + i[1] - q[2] - i[3])
        out.append((upper, lower))
    return out


class TimingDetector:
    """vtr_timing_detector: band-edge Godard detector, stages T1 to T5. An
    output left out of the build (RECORD_OUTPUT or ERROR_OUTPUT 0) reads 0, and
    so does out_index without the record."""

    def __init__(self, width, trim=None, scale=None, words=DETECTOR_WORDS,
                 record_output=True, error_output=True):
        self.width = width
        self.trim = default_trim(width) if trim is None else trim
        self.scale = DETECTOR_SCALE if scale is None else scale
        self.words = words
        self.record_output = record_output
        self.error_output = error_output
        self.reset()

    def reset(self):
        self.valid = [0] * DETECTOR_STAGES
        self.index = [0] * DETECTOR_STAGES
        self.contribution = [((0, 0), (0, 0))] * POLARIZATIONS
        self.history = [[((0, 0), (0, 0))] * POLARIZATIONS for _ in range(self.words)]
        self.bins = [((0, 0), (0, 0))] * POLARIZATIONS
        self.products = [(0, 0, 0, 0)] * POLARIZATIONS
        self.product = [(0, 0)] * POLARIZATIONS
        self.record = 0
        self.error = 0

    def product_bins(self):
        return self.bins

    def outputs(self):
        return {"record": self.record if self.record_output else 0,
                "error": self.error if self.error_output else 0,
                "out_valid": self.valid[4],
                "out_index": self.index[4] if self.record_output else 0}

    def step(self, rst, data, valid, index):
        if rst:
            self.reset()
            return self.outputs()

        # T5 outputs
        if self.valid[3]:
            fields = []
            for pol in range(POLARIZATIONS):
                real, imag = self.product[pol]
                fields += [sat(real >> self.scale, RECORD_BITS), sat(imag >> self.scale, RECORD_BITS)]
            self.record = sum(unsigned(v, RECORD_BITS) << (RECORD_BITS * n) for n, v in enumerate(fields))
            total = self.product[0][1] + self.product[1][1]
            self.error = unsigned(sat(total >> self.scale, RECORD_BITS), RECORD_BITS)

        # T4 X conj(Z)
        if self.valid[2]:
            self.product = [(rr + ii, ir - ri) for rr, ii, ir, ri in self.products]

        # T3 real products
        if self.valid[1]:
            products = []
            for (x, z) in self.product_bins():
                xr, xi = x[0] >> self.trim, x[1] >> self.trim
                zr, zi = z[0] >> self.trim, z[1] >> self.trim
                products.append((xr * zr, xi * zi, xi * zr, xr * zi))
            self.products = products

        # T2 sliding sums
        if self.valid[0]:
            oldest = self.history[-1]
            bins = []
            for pol in range(POLARIZATIONS):
                (x, z), (u, v), (ou, ov) = self.bins[pol], self.contribution[pol], oldest[pol]
                bins.append(((x[0] + u[0] - ou[0], x[1] + u[1] - ou[1]),
                             (z[0] + v[0] - ov[0], z[1] + v[1] - ov[1])))
            self.bins = bins
            self.history = [self.contribution] + self.history[:-1]

        # T1 band-edge bins of the word
        if valid:
            self.contribution = band_edge(data, self.width)

        self.valid = [valid] + self.valid[:-1]
        self.index = [index] + self.index[:-1]
        return self.outputs()


# LOOP FILTER AND ACCUMULATOR

DELAY_BITS = 24
DELAY_MAX = 6 * (1 << 21) - 1
DELAY_MIDDLE = 3 * (1 << 21)
STEER_BITS = 20
STEER_FIRST = 16             # first window after a reset that steers
STEER_SUM_BITS = 32


WRAP_LOW = 1 << 21                 # a stays within 1 .. 5 samples
WRAP_HIGH = 5 * (1 << 21)
WRAP_STEP = 1 << 22                # one unit interval
FREQUENCY_BITS = 22                # |f| below one sample per word, so one wrap suffices


def clamp_delay(value):
    return min(max(value, 0), DELAY_MAX), not 0 <= value <= DELAY_MAX


def wrap_delay(value):
    if value < WRAP_LOW:
        return value + WRAP_STEP, True
    if value >= WRAP_HIGH:
        return value - WRAP_STEP, True
    return value, False


class LoopFilter:
    """vtr_loop_filter: PI filter, pre-add, accumulator, distribution and steering."""

    def __init__(self):
        self.reset(0x600000)

    def reset(self, delay_init):
        self.stage_valid = [0, 0]
        self.proportional = [0, 0]
        self.integral_step = 0
        self.integrator = 0
        self.frequency = 0
        self.frequency_copy = 0
        self.frequency_ff = 0
        self.delay = delay_init
        self.distribution = 0
        self.dist_valid = 0
        self.dist_k = 0
        self.dist_mu = 0
        self.delay_limit = 0
        self.last_position = 0
        self.steer_windows = 0
        self.steer_valid_stage = [0, 0, 0]
        self.distance = 0
        self.distance_i = 0
        self.distance_p = 0
        self.steer_sum = 0
        self.steer_word = 0
        self.steer_valid = 0

    def outputs(self):
        return {"dist_k": self.dist_k, "dist_mu": self.dist_mu,
                "status_delay": self.delay, "status_freq": unsigned(self.integrator, DELAY_BITS),
                "delay_limit": self.delay_limit,
                "steer_word": unsigned(self.steer_word, STEER_BITS), "steer_valid": self.steer_valid}

    def step(self, rst, error, error_valid, read_valid, ff_delay, write_index,
             loop_enable, steer_enable, kp, ki, skp, ski, delay_init):
        if rst:
            self.reset(delay_init)
            return self.outputs()
        e = signed(error, 16) << 8
        c = signed(ff_delay, DELAY_BITS)

        # steering: word, integral, shifts, distance
        if not steer_enable:
            self.steer_word = 0
        elif self.steer_valid_stage[2]:
            self.steer_word = sat((-(self.distance_p + self.steer_sum)) >> 8, STEER_BITS)
        self.steer_valid = self.steer_valid_stage[2]
        if not steer_enable:
            self.steer_sum = 0
        elif self.steer_valid_stage[1]:
            self.steer_sum = sat(self.steer_sum + self.distance_i, STEER_SUM_BITS)
        if self.steer_valid_stage[0]:
            self.distance_i = self.distance >> ski
            self.distance_p = self.distance >> skp
        position = write_index & 0xFF
        boundary = position == 0 and self.last_position == 0xFF
        event = int(boundary and self.steer_windows == STEER_FIRST - 1)
        if boundary and not event:
            self.steer_windows += 1
        if event:
            self.distance = self.delay - DELAY_MIDDLE
        self.steer_valid_stage = [event] + self.steer_valid_stage[:2]
        self.last_position = position

        # distribution
        if self.dist_valid:
            self.dist_k = self.distribution >> 21
            self.dist_mu = (self.distribution >> 13) & 0xFF
        self.dist_valid = read_valid

        # accumulator
        if read_valid:
            delay, delay_wrapped = wrap_delay(self.delay + self.frequency_copy)
            distribution, distribution_clamped = clamp_delay(self.delay + self.frequency_ff)
            self.distribution = distribution
            if distribution_clamped or (loop_enable and delay_wrapped):
                self.delay_limit = 1
            if loop_enable:
                self.delay = delay
        if not loop_enable:
            self.delay = delay_init

        # pre-add
        self.frequency_copy = self.frequency
        self.frequency_ff = self.frequency + c

        # L3, L2, L1
        if not loop_enable:
            self.frequency = 0
        elif self.stage_valid[1]:
            self.frequency = sat(self.proportional[1] + self.integrator, FREQUENCY_BITS)
        if not loop_enable:
            self.integrator = 0
        elif self.stage_valid[0]:
            self.integrator = sat(self.integrator + self.integral_step, DELAY_BITS)
        if self.stage_valid[0]:
            self.proportional[1] = self.proportional[0]

        if error_valid:
            self.proportional[0] = e >> kp
            # rounded, floor((e + 2^(KI-1)) / 2^KI), and e itself at KI 0
            self.integral_step = ((e << 1 >> ki) + 1) >> 1
        self.stage_valid = [error_valid, self.stage_valid[0]]
        return self.outputs()


# JITTER ESTIMATOR

WINDOW = 256
CORDIC_ITERATIONS = 14
CORDIC_STAGES = 13
TABLE_SCALE = 127
TABLE_SHIFT = 7              # the table's full scale is 2^7 - 1
FIT_SHIFT = 14               # S >>> (14 + GA) is half the error at GA 1
DEAD_BAND_SHIFT = 16         # frequency dead band of +-M 2^16
ATAN = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 65536 + 0.5))
        for i in range(CORDIC_ITERATIONS)]
COSINE = [int(math.floor(TABLE_SCALE * math.cos(2 * math.pi * n / WINDOW) + 0.5))
          for n in range(WINDOW)]
PHASE_BITS = 24
AMPLITUDE_BITS = 16
FF_INDEX_OFFSET = 5          # j = port_index + 5 - D is the index of read_index - 1
START_SKIPPED = 7            # live records after reset left out of the start vector
START_RECORDS = 256          # live records in the start vector

# Write pass: E1 sums, E2 to E14 CORDIC, E15 products, E16 sums and bank
# access, E17 steps, E18 update. Read pass: E17 angle from the bank, E19
# products, E21 residual, E22 product, E23 sums, E24 update.
WRITE_PHASE_STAGE = 10
WRITE_LENGTH = 15
READ_FIRST = 16
READ_LAST = 22


def frequency_word(frequency_mhz, cycle_rate=1.1e9):
    """Tone frequency word: turns per dsp_clk cycle times 2^24."""
    return int(round(frequency_mhz * 1e6 / cycle_rate * (1 << PHASE_BITS))) & ((1 << PHASE_BITS) - 1)


def cordic_angle(x, y):
    """Angle of (x, y) as a 16-bit phase word, by the vectoring CORDIC."""
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 0x8000
    x <<= 2
    y <<= 2
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ATAN[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ATAN[i]
    return angle & 0xFFFF


def record_fields(record):
    return [signed(record >> (16 * n), 16) for n in range(4)]


def record_angle(record):
    """(x, y) of a record, the two polarizations added."""
    real_x, imag_x, real_y, imag_y = record_fields(record)
    return real_x + real_y, imag_x + imag_y


class JitterEstimator:
    """vtr_jitter_estimator: write-pass fit, read-pass frequency refinement and
    feedforward synthesis, register by register."""

    def __init__(self):
        self.banks = [[0] * WINDOW for _ in range(2)]
        self.bank_data = [0, 0]
        # registers without reset: their contents are never used before they are loaded
        self.write_x = self.write_y = 0
        self.write_angle = [0] * (CORDIC_STAGES + 2)     # E2 to E13, unrotated angle
        self.write_residual = 0
        self.write_phase = [0, 0]
        self.write_cos = {s: [0, 0] for s in range(11, 15)}
        self.write_sin = {s: [0, 0] for s in range(11, 15)}
        self.predict_product = [0] * 4
        self.predict_c0 = 0
        self.theta_hat = 0
        self.residual_product = [0] * 4
        self.residual_copy = 0
        self.sum0 = 0
        self.sum_tone = [0] * 4
        self.c0_step = 0
        self.amplitude_step = [0] * 4
        self.theta_hat_copy = 0
        self.write_theta = 0
        self.read_theta = {s: 0 for s in range(17, 21)}
        self.read_phase = [0, 0]
        self.read_cos = [0, 0]
        self.read_sin = [0, 0]
        self.read_product = [0] * 8
        self.read_c0 = 0
        self.read_theta_hat = 0
        self.template = {20: [0, 0], 21: [0, 0]}
        self.read_residual = 0
        self.frequency_product = [0, 0]
        self.frequency_sum = [0, 0]
        self.read_magnitude = [0, 0]
        self.ff_entry = [(0, 0), (0, 0)]
        self.ff_amplitude = [0] * 4
        self.ff_cos = [0, 0]
        self.ff_sin = [0, 0]
        self.ff_product = [0] * 4
        self.ff_total = 0
        self.shadow_copy = (0, 0, 0, 0, 0, 0, 0, 0)
        self.reset([0, 0])

    def reset(self, tone_freq):
        self.running = 0
        self.have_previous = 0
        self.pending = [0, 0]
        self.omega = list(tone_freq)
        self.start_phase = [0, 0]
        self.start_omega = [0, 0]
        self.table_phase = [[0, 0] for _ in range(4)]
        self.table_omega = [[0, 0] for _ in range(4)]
        self.c0 = 0
        self.amplitude = [0] * 4                         # A1, B1, A2, B2
        self.table_amplitude = [[0] * 4 for _ in range(4)]
        self.table_c0 = [0] * 4
        self.complete = [0] * 4
        self.write_live = [0] * (WRITE_LENGTH + 1)       # index s is stage Es
        self.read_request = [0] * (WRITE_LENGTH + 1)
        self.write_index = [0] * (WRITE_LENGTH + 1)
        self.update = 0
        self.update_window = 0
        self.commit = 0
        self.commit_window = 0
        self.read_on = [0] * (READ_LAST + 1)             # index s is stage Es
        self.read_live = [0] * (READ_LAST + 1)
        self.read_position = [0] * (READ_LAST + 1)
        self.whole = 0
        self.sums_final = 0
        self.read_update = 0
        self.frequency_sign = [0, 0]
        self.c0_started = 0
        self.start_count = 0
        self.start_x = 0
        self.start_y = 0
        self.start_pending = 0
        self.start_mark = [0] * (WRITE_LENGTH + 1)       # index s is stage Es
        self.predict_started = [0] * (WRITE_LENGTH + 1)  # index s is stage Es, from E12
        self.use_previous = 0
        self.ff_index = 0
        self.ff_window = {1: 0, 2: 0}
        self.ff_position = {1: 0, 2: 0}
        self.ff_first = 0
        self.ff_phase = [0, 0]
        self.ff_delay = 0

    def outputs(self):
        a1, b1, a2, b2 = (unsigned(v, AMPLITUDE_BITS) for v in self.amplitude)
        return {"ff_delay": unsigned(self.ff_delay, DELAY_BITS),
                "amp1": (b1 << 16) | a1, "amp2": (b2 << 16) | a2,
                "omega1": self.omega[0], "omega2": self.omega[1],
                "phase": unsigned(self.c0, AMPLITUDE_BITS)}

    def step(self, rst, record, record_valid, record_index, port_index, depth,
             ff_enable, freq_track, ga, fs, tone1_freq, tone2_freq, tone_freq_load):
        # SHADOW COPIES
        # Every shadow is used from a local copy one edge behind it, except the
        # reset load of OMEGA, which takes the tone words straight.
        shadows = (depth, ff_enable, freq_track, ga, fs, tone1_freq, tone2_freq, tone_freq_load)
        depth, ff_enable, freq_track, ga, fs, tone1_freq, tone2_freq, tone_freq_load = self.shadow_copy
        tone_freq = [tone1_freq, tone2_freq]
        strobe = [(tone_freq_load >> t) & 1 for t in range(2)]
        position = record_index & 0xFF
        window = record_index >> 8
        n = {}                                           # register values after the edge

        # WINDOW START
        window_start = position == 0 and bool(self.running or record_valid)
        previous_ok = self.running if position == 0 else self.have_previous
        omega_next = [tone_freq[t] if (self.pending[t] or strobe[t]) else self.omega[t] for t in range(2)]
        start_phase_next = [unsigned(self.start_phase[t] + (self.start_omega[t] << 8), PHASE_BITS)
                            for t in range(2)]
        n["running"] = int(self.running or record_valid)
        n["have_previous"] = previous_ok
        pending = list(self.pending)
        omega = list(self.omega)
        start_phase = list(self.start_phase)
        start_omega = list(self.start_omega)
        table_phase = [list(e) for e in self.table_phase]
        table_omega = [list(e) for e in self.table_omega]
        frequency_update = self.read_update and freq_track
        for t in range(2):
            if window_start:
                pending[t] = 0
                omega[t] = omega_next[t]
                start_phase[t] = start_phase_next[t]
                start_omega[t] = omega_next[t]
                table_phase[window][t] = start_phase_next[t]
                table_omega[window][t] = omega_next[t]
            else:
                pending[t] = int(self.pending[t] or strobe[t])
                if not self.running:
                    omega[t] = tone_freq[t]
                elif frequency_update:
                    omega[t] = unsigned(self.omega[t] + (1 << fs) * self.frequency_sign[t], PHASE_BITS)
        n.update(pending=pending, omega=omega, start_phase=start_phase, start_omega=start_omega,
                 table_phase=table_phase, table_omega=table_omega)

        # MEMORY
        # angle and live bit of the record in E15; the other bank is read
        address = self.write_index[WRITE_LENGTH] & 0xFF
        bank = (self.write_index[WRITE_LENGTH] >> 8) & 1
        bank_data = list(self.bank_data)
        if not rst and self.read_request[WRITE_LENGTH]:
            bank_data[1 - bank] = self.banks[1 - bank][address]
        if not rst and self.running:
            self.banks[bank][address] = (self.write_live[WRITE_LENGTH] << 16) | self.write_theta
        n["bank_data"] = bank_data

        # WRITE PASS CONTROL
        live = list(self.write_live)
        index = list(self.write_index)
        request = [0] + [int(previous_ok and freq_track)] + self.read_request[1:WRITE_LENGTH]
        inject = int(record_valid and self.start_pending)
        mark = [0, inject] + self.start_mark[1:WRITE_LENGTH]
        live[1] = record_valid
        live[2] = int(self.write_live[1] and (self.write_x != 0 or self.write_y != 0)
                      and not self.start_mark[1])
        index[1] = record_index
        for s in range(3, WRITE_LENGTH + 1):
            live[s] = self.write_live[s - 1]
        n["start_mark"] = mark

        # START VECTOR
        # live records 8 to 263 after reset are added up in E2, and the next
        # valid record to enter E1 carries their mean instead of its own sums
        first_live = bool(self.write_live[1] and (self.write_x != 0 or self.write_y != 0)
                          and not self.start_mark[1])
        if first_live and self.start_count < START_SKIPPED + START_RECORDS:
            n["start_count"] = self.start_count + 1
            if self.start_count >= START_SKIPPED:
                n["start_x"] = self.start_x + self.write_x
                n["start_y"] = self.start_y + self.write_y
            if self.start_count == START_SKIPPED + START_RECORDS - 1:
                n["start_pending"] = 1
        if inject:
            n["start_pending"] = 0
        for s in range(2, WRITE_LENGTH + 1):
            index[s] = self.write_index[s - 1]
        n.update(write_live=live, write_index=index, read_request=request)

        # WRITE PASS DATA
        if rst or record_valid or any(self.write_live[1:WRITE_LENGTH]):
            if inject:
                x, y = self.start_x >> 8, self.start_y >> 8
            else:
                x, y = record_angle(record)
            n.update(write_x=x, write_y=y)
            n["write_angle"] = [0, 0, cordic_angle(self.write_x, self.write_y)] + self.write_angle[2:-1]
            n["write_residual"] = unsigned(self.write_angle[13] - self.theta_hat, 16)
            n["write_cos"] = {11: [COSINE[(p >> 16) & 0xFF] for p in self.write_phase]}
            n["write_sin"] = {11: [COSINE[((p >> 16) - 64) & 0xFF] for p in self.write_phase]}
            for s in range(12, 15):
                n["write_cos"][s] = self.write_cos[s - 1]
                n["write_sin"][s] = self.write_sin[s - 1]
            a = self.amplitude
            cos, sin = self.write_cos[11], self.write_sin[11]
            n["predict_product"] = [a[0] * cos[0], a[1] * sin[0], a[2] * cos[1], a[3] * sin[1]]
            n["predict_c0"] = self.c0
            n["theta_hat"] = unsigned(self.predict_c0 + (sum(self.predict_product) >> TABLE_SHIFT), 16)
            r = signed(self.write_residual, 16)
            cos, sin = self.write_cos[14], self.write_sin[14]
            n["residual_product"] = [r * cos[0], r * sin[0], r * cos[1], r * sin[1]]
            n["residual_copy"] = r
            n["theta_hat_copy"] = self.theta_hat
            n["write_theta"] = unsigned(self.write_residual + self.theta_hat_copy, 16)

        stage = self.write_index[WRITE_PHASE_STAGE - 1]
        n["write_phase"] = [
            self.table_phase[stage >> 8][t] if stage & 0xFF == 0
            else unsigned(self.write_phase[t] + self.table_omega[stage >> 8][t], PHASE_BITS)
            for t in range(2)]

        # C0 START
        # C0 starts at the residual of the start vector's slot; the records up
        # to it and those predicted before C0 started are left out of the sums
        c0_start = self.start_mark[WRITE_LENGTH]
        n["c0_started"] = int(self.c0_started or c0_start)
        n["predict_started"] = [0] * 12 + [self.c0_started] + self.predict_started[12:WRITE_LENGTH]

        # E16 WINDOW SUMS
        sum_first = self.write_index[WRITE_LENGTH] & 0xFF == 0
        sum_live = self.write_live[WRITE_LENGTH] and self.predict_started[WRITE_LENGTH]
        if sum_first:
            n["sum0"] = self.residual_copy if sum_live else 0
            n["sum_tone"] = list(self.residual_product) if sum_live else [0] * 4
        elif sum_live:
            n["sum0"] = self.sum0 + self.residual_copy
            n["sum_tone"] = [self.sum_tone[k] + self.residual_product[k] for k in range(4)]

        # E17 STEPS, E18 UPDATE
        n["update"] = int(self.write_index[WRITE_LENGTH] & 0xFF == 0xFF)
        n["update_window"] = self.write_index[WRITE_LENGTH] >> 8
        n["commit"] = self.update
        n["commit_window"] = self.update_window
        if self.update:
            shift = FIT_SHIFT + ga
            n["c0_step"] = signed(self.sum0 >> 8, 16)
            n["amplitude_step"] = [self.sum_tone[k] >> shift for k in range(4)]
        if self.commit:
            c0 = signed(self.c0 + self.c0_step, 16)
            amplitude = [sat(self.amplitude[k] + self.amplitude_step[k], AMPLITUDE_BITS)
                         for k in range(4)]
            table_amplitude = [list(e) for e in self.table_amplitude]
            table_c0 = list(self.table_c0)
            complete = list(self.complete)
            table_amplitude[self.commit_window] = list(amplitude)
            table_c0[self.commit_window] = c0
            complete[self.commit_window] = 1
            complete[(self.commit_window + 2) & 3] = 0
            n.update(c0=c0, amplitude=amplitude, table_amplitude=table_amplitude,
                     table_c0=table_c0, complete=complete)
        if c0_start:
            n["c0"] = self.residual_copy

        # READ PASS CONTROL
        on = list(self.read_on)
        live = list(self.read_live)
        place = list(self.read_position)
        on[READ_FIRST] = int(not rst and self.read_request[WRITE_LENGTH])
        place[READ_FIRST] = self.write_index[WRITE_LENGTH]
        for s in range(READ_FIRST + 1, READ_LAST + 1):
            on[s] = self.read_on[s - 1]
            place[s] = self.read_position[s - 1]
        word = self.bank_data[1 - ((self.read_position[READ_FIRST] >> 8) & 1)]
        live[READ_FIRST + 1] = int(self.read_on[READ_FIRST] and (word >> 16) & 1)
        for s in range(READ_FIRST + 2, READ_LAST + 1):
            live[s] = self.read_live[s - 1]
        n.update(read_on=on, read_live=live, read_position=place)

        # READ PASS DATA
        if rst or any(self.read_on[READ_FIRST:READ_LAST]):
            n["read_theta"] = {17: word & 0xFFFF}
            for s in range(18, 21):
                n["read_theta"][s] = self.read_theta[s - 1]
            n["read_cos"] = [COSINE[(p >> 16) & 0xFF] for p in self.read_phase]
            n["read_sin"] = [COSINE[((p >> 16) - 64) & 0xFF] for p in self.read_phase]
            table_window = ((self.read_position[18] >> 8) - 2) & 3
            a1, b1, a2, b2 = self.table_amplitude[table_window]
            n["read_magnitude"] = [max(abs(a), abs(b)) + (min(abs(a), abs(b)) >> 1) for a, b in ((a1, b1), (a2, b2))]
            cos, sin = self.read_cos, self.read_sin
            n["read_product"] = [a1 * cos[0], b1 * sin[0], a2 * cos[1], b2 * sin[1],
                                 b1 * cos[0], a1 * sin[0], b2 * cos[1], a2 * sin[1]]
            n["read_c0"] = self.table_c0[table_window]
            p = self.read_product
            n["read_theta_hat"] = unsigned(self.read_c0 + (sum(p[0:4]) >> TABLE_SHIFT), 16)
            n["template"] = {20: [(p[4] - p[5]) >> TABLE_SHIFT, (p[6] - p[7]) >> TABLE_SHIFT],
                             21: self.template[20]}
            n["read_residual"] = signed(self.read_theta[20] - self.read_theta_hat, 16)
            n["frequency_product"] = [self.read_residual * t for t in self.template[21]]

        stage = self.read_position[READ_FIRST]
        stage_window = ((stage >> 8) - 1) & 3
        n["read_phase"] = [
            self.table_phase[stage_window][t] if stage & 0xFF == 0
            else unsigned(self.read_phase[t] + self.table_omega[stage_window][t], PHASE_BITS)
            for t in range(2)]

        # E23 FREQUENCY SUMS, E24 UPDATE CONTROL
        frequency_first = self.read_position[READ_LAST] & 0xFF == 0
        frequency_live = self.read_live[READ_LAST]
        if frequency_first:
            n["frequency_sum"] = list(self.frequency_product) if frequency_live else [0, 0]
        elif frequency_live:
            n["frequency_sum"] = [self.frequency_sum[t] + self.frequency_product[t] for t in range(2)]
        on_last = self.read_on[READ_LAST]
        n["whole"] = int(on_last if frequency_first else (self.whole and on_last))
        n["sums_final"] = int(self.read_position[READ_LAST] & 0xFF == 0xFF)

        # E24 SIGN
        n["read_update"] = int(self.sums_final and self.whole)
        # the dead band of +-M 2^16 around zero
        band = [m << DEAD_BAND_SHIFT for m in self.read_magnitude]
        n["frequency_sign"] = [(f > band[t]) - (f < -band[t]) for t, f in enumerate(self.frequency_sum)]

        # FEEDFORWARD
        ff_depth = max(depth, 1)
        n["ff_index"] = (port_index + FF_INDEX_OFFSET - ff_depth) & 0x3FF
        j = self.ff_index
        n["ff_window"] = {1: j >> 8, 2: self.ff_window[1]}
        n["ff_position"] = {1: j & 0xFF, 2: self.ff_position[1]}
        n["ff_first"] = int(j & 0xFF == 0)
        n["ff_entry"] = [(self.table_phase[j >> 8][t], self.table_omega[j >> 8][t]) for t in range(2)]
        n["ff_phase"] = [phase if self.ff_first else unsigned(self.ff_phase[t] + omega, PHASE_BITS)
                         for t, (phase, omega) in enumerate(self.ff_entry)]
        lookup = [p >> 16 for p in self.ff_phase]
        n["ff_cos"] = [COSINE[i] for i in lookup]
        n["ff_sin"] = [COSINE[(i - 64) & 0xFF] for i in lookup]
        # the choice sees the flags and the table as they are after this edge
        complete = n.get("complete", self.complete)
        table = n.get("table_amplitude", self.table_amplitude)
        use_previous = (1 - complete[self.ff_window[2]]) if self.ff_position[2] == 0 \
            else self.use_previous
        n["use_previous"] = use_previous
        n["ff_amplitude"] = list(table[(self.ff_window[2] - use_previous) & 3])
        a1, b1, a2, b2 = self.ff_amplitude
        n["ff_product"] = [a1 * self.ff_cos[0], b1 * self.ff_sin[0], a2 * self.ff_cos[1], b2 * self.ff_sin[1]]
        n["ff_total"] = (1 << TABLE_SHIFT) - 1 - sum(self.ff_product)
        n["ff_delay"] = sat((self.ff_total >> TABLE_SHIFT) << 6, DELAY_BITS) if ff_enable else 0

        # COMMIT
        for name, value in n.items():
            setattr(self, name, value)
        if rst:
            self.reset(shadows[5:7])
        self.shadow_copy = shadows
        return self.outputs()
