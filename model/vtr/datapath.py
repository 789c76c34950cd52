WORD_BITS = 128
SAMPLE_BITS = 8
OUTPUT_BITS = 10
LANES = 4
CHANNELS = 4
OUTPUTS = LANES * CHANNELS
TAPS = 4
ADDRESSES = 512
RANKS = 4
COLUMNS = 2
RANK_ROWS = 128
COLUMN_BITS = 64
STAGES = 6
COEFF_WIDTH = 13
ACC_WIDTH = 16
DEPTH_LAG = 7            # registers from the DEPTH shadow to the read address


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def check_range(value, width, what):
    if value != signed(value, width):
        raise OverflowError(f"{what} = {value} does not fit {width} signed bits")
    return value


def sample(word, lane, channel):
    return signed(word >> ((lane * CHANNELS + channel) * SAMPLE_BITS), SAMPLE_BITS)


# FARROW ARITHMETIC

def farrow_coefficients(x, order):
    """Coefficients C0 .. CP in C units (4 times the real ones)."""
    x0, x1, x2, x3 = x
    if order == 2:
        table = [4 * x1,
                 2 * (-x0 - x1 + 3 * x2 - x3),
                 2 * (x0 - x1 - x2 + x3)]
    elif order == 3:
        table = [4 * x1,
                 2 * (x2 - x0),
                 4 * x0 - 10 * x1 + 8 * x2 - 2 * x3,
                 -2 * x0 + 6 * x1 - 6 * x2 + 2 * x3]
    elif order == 4:
        table = [4 * x1,
                 2 * (x2 - x0),
                 5 * x0 - 11 * x1 + 7 * x2 - x3,
                 -4 * x0 + 8 * x1 - 4 * x2,
                 x0 - x1 - x2 + x3]
    else:
        raise ValueError(f"FARROW_ORDER {order} is not 2, 3 or 4")
    return [check_range(c, COEFF_WIDTH, f"C{i}") for i, c in enumerate(table)]


def horner_step(acc, coeff, mu):
    total = check_range(acc + 4 * coeff, ACC_WIDTH, "A + 4 Ci")
    return check_range((total * mu) >> 8, ACC_WIDTH, "A")


def horner_first(coeff, mu):
    return check_range((coeff * mu) >> 6, ACC_WIDTH, "A")


def horner_round(acc, coeff0):
    total = check_range(acc + 4 * coeff0 + 2, ACC_WIDTH, "A + 4 C0 + 2")
    return sat(total >> 2, OUTPUT_BITS)


def farrow_point(x, mu, order):
    """One output sample from taps x0 .. x3 (signed ints) and the 8-bit fraction M."""
    coeff = farrow_coefficients(x, order)
    acc = horner_first(coeff[order], mu)
    for i in range(order - 1, 0, -1):
        acc = horner_step(acc, coeff[i], mu)
    return horner_round(acc, coeff[0])


def tap_field(taps, lane, channel, tap):
    shift = (((lane * CHANNELS + channel) * TAPS) + tap) * SAMPLE_BITS
    return signed(taps >> shift, SAMPLE_BITS)


# INPUT STAGE

class InputStage:
    """vtr_input_stage. step() takes the inputs present before a rising edge of
    dsp_clk and returns the registered outputs after it, as do the other units.
    Words are ints in the in_data bit map."""

    def __init__(self):
        self.started = 0
        self.port_data = 0
        self.port_valid = 0
        self.port_index = 0
        self.write_data = 0
        self.write_valid = 0
        self.write_index = 0

    def outputs(self):
        return dict(port_data=self.port_data, port_valid=self.port_valid,
                    port_index=self.port_index, write_data=self.write_data,
                    write_valid=self.write_valid, write_index=self.write_index)

    def step(self, rst, in_data, in_valid):
        accept = in_valid and not rst

        write_data = self.port_data
        write_valid = 0 if rst else self.port_valid
        write_index = self.port_index

        if accept:
            port_data = in_data
        else:
            port_data = self.port_data
        port_valid = 1 if accept else 0
        if rst or not self.started:
            port_index = 0
        else:
            port_index = (self.port_index + 1) & 0x3FF
        started = 0 if rst else (self.started or accept)

        self.started = 1 if started else 0
        self.port_data = port_data
        self.port_valid = port_valid
        self.port_index = port_index
        self.write_data = write_data
        self.write_valid = write_valid
        self.write_index = write_index
        return self.outputs()


# MACRO

class RegisterFile:
    """fakeregfile_128x64: a read and a write of one address at one edge return the old word."""

    def __init__(self, rows=RANK_ROWS, width=COLUMN_BITS):
        self.mask = (1 << width) - 1
        self.memory = [0] * rows
        self.read_data = 0

    def step(self, write_enable, write_address, write_data, write_mask, read_enable, read_address):
        if read_enable:
            read_data = self.memory[read_address]
        else:
            read_data = self.read_data
        if write_enable:
            old = self.memory[write_address]
            self.memory[write_address] = (write_data & write_mask) | (old & ~write_mask & self.mask)
        self.read_data = read_data
        return read_data


# DELAY LINE

def window_taps(middle, newest, incoming, offset):
    """Window-and-shift register contents for the new window (W1, W2, incoming word)."""
    taps = 0
    for lane in range(LANES):
        for channel in range(CHANNELS):
            row = [sample(word, position, channel)
                   for word in (middle, newest, incoming) for position in range(LANES)]
            for tap in range(TAPS):
                value = row[offset + lane + tap] & 0xFF
                taps |= value << ((((lane * CHANNELS + channel) * TAPS) + tap) * SAMPLE_BITS)
    return taps


class DelayLine:
    def __init__(self):
        self.ram = [[RegisterFile() for _ in range(COLUMNS)] for _ in range(RANKS)]
        self.valid_store = [0] * ADDRESSES
        self.depth_lag = [0] * DEPTH_LAG
        self.read_index = 0
        self.read_valid = 0
        self.read_rank = 0
        self.read_start = 0
        self.capture = [[0] * COLUMNS for _ in range(RANKS)]
        self.capture_valid = 0
        self.capture_rank = 0
        self.capture_start = 0
        self.mux_data = 0
        self.mux_valid = 0
        self.mux_start = 0
        self.middle = 0
        self.newest = 0
        self.newest_start = 0
        self.taps = 0
        self.tap_mu = 0
        self.tap_valid = 0
        self.tap_start = 0

    def outputs(self):
        return dict(read_index=self.read_index, read_valid=self.read_valid,
                    taps=self.taps, tap_mu=self.tap_mu, tap_valid=self.tap_valid,
                    tap_start=self.tap_start)

    def step(self, rst, write_data, write_valid, write_index, port_index, depth, dist_k, dist_mu):
        # DEPTH reaches the read address through DEPTH_LAG registers, which all
        # take the shadow in reset
        depth_words = max(self.depth_lag[-1], 1)
        depth_lag = [depth] + [depth if rst else self.depth_lag[s - 1] for s in range(1, DEPTH_LAG)]
        read_address = self.read_index & (ADDRESSES - 1)
        write_address = write_index & (ADDRESSES - 1)

        # read capture and rank mux, from the registers before this edge
        capture = [[self.ram[rank][column].read_data for column in range(COLUMNS)]
                   for rank in range(RANKS)]
        capture_valid = 0 if rst else self.read_valid
        selected = self.capture[self.capture_rank]
        mux_data = selected[0] | (selected[1] << COLUMN_BITS)
        mux_valid = 0 if rst else self.capture_valid

        # read address and read stage
        read_index = (port_index - depth_words) & 0x3FF
        read_valid = 0 if rst else self.valid_store[read_address]
        read_rank = read_address >> 7
        read_start = 1 if (self.read_index & 0xFF) == 0 else 0

        # window and shift, on the gated clock
        if self.mux_valid or rst:
            offset = dist_k if dist_k < 5 else 5
            taps = window_taps(self.middle, self.newest, self.mux_data, offset)
            tap_mu = dist_mu
            tap_start = self.newest_start
            if rst:
                window = (0, 0, 0)
            else:
                window = (self.newest, self.mux_data, self.mux_start)
        else:
            taps, tap_mu, tap_start = self.taps, self.tap_mu, self.tap_start
            window = (self.middle, self.newest, self.newest_start)
        tap_valid = 0 if rst else self.mux_valid

        # macros and valid store, a read at the edge of a write returns the old contents
        for rank in range(RANKS):
            for column in range(COLUMNS):
                self.ram[rank][column].step(
                    write_address >> 7 == rank, write_address & (RANK_ROWS - 1),
                    (write_data >> (COLUMN_BITS * column)) & ((1 << COLUMN_BITS) - 1),
                    (1 << COLUMN_BITS) - 1,
                    read_rank == rank, read_address & (RANK_ROWS - 1))
        if rst:
            self.valid_store = [0] * ADDRESSES
        else:
            self.valid_store[write_address] = write_valid

        mux_start = self.capture_start
        capture_rank = self.read_rank
        capture_start = self.read_start

        self.depth_lag = depth_lag
        self.read_index = read_index
        self.read_valid = read_valid
        self.read_rank = read_rank
        self.read_start = read_start
        self.capture = capture
        self.capture_valid = capture_valid
        self.capture_rank = capture_rank
        self.capture_start = capture_start
        self.mux_data = mux_data
        self.mux_valid = mux_valid
        self.mux_start = mux_start
        self.middle, self.newest, self.newest_start = window
        self.taps = taps
        self.tap_mu = tap_mu
        self.tap_start = tap_start
        self.tap_valid = tap_valid
        return self.outputs()


# FARROW INTERPOLATOR

class FarrowStage:
    def __init__(self, order):
        self.coeff = [[0] * (order + 1) for _ in range(OUTPUTS)]
        self.acc = [0] * OUTPUTS
        self.y = [0] * OUTPUTS
        self.mu = 0


class Farrow:
    """vtr_farrow. The stage contents follow the specification's table. The RTL
    adds each next coefficient one stage earlier, inside the multiply, which
    changes no output."""

    def __init__(self, order=3):
        if order not in (2, 3, 4):
            raise ValueError(f"FARROW_ORDER {order} is not 2, 3 or 4")
        self.order = order
        self.stage = [FarrowStage(order) for _ in range(STAGES + 1)]
        self.valid = [0] * (STAGES + 1)
        self.start = [0] * (STAGES + 1)
        self.out_data = 0
        self.out_valid = 0
        self.out_start = 0

    def interp_data(self):
        word = 0
        for output, y in enumerate(self.stage[STAGES].y):
            word |= (y & ((1 << OUTPUT_BITS) - 1)) << (output * OUTPUT_BITS)
        return word

    def outputs(self):
        return dict(interp_data=self.interp_data(), interp_valid=self.valid[STAGES],
                    out_data=self.out_data, out_valid=self.out_valid, out_start=self.out_start)

    def load(self, number, previous, taps, tap_mu):
        order = self.order
        stage = FarrowStage(order)
        if number == 1:
            stage.mu = tap_mu
            for output in range(OUTPUTS):
                lane, channel = divmod(output, CHANNELS)
                x = [tap_field(taps, lane, channel, tap) for tap in range(TAPS)]
                stage.coeff[output] = farrow_coefficients(x, order)
            return stage
        stage.mu = previous.mu
        stage.coeff = [list(c) for c in previous.coeff]
        for output in range(OUTPUTS):
            coeff = previous.coeff[output]
            if number == 2:
                stage.acc[output] = horner_first(coeff[order], previous.mu)
            elif number <= order + 1:
                stage.acc[output] = horner_step(previous.acc[output], coeff[order + 2 - number],
                                                previous.mu)
            elif number == order + 2:
                stage.y[output] = horner_round(previous.acc[output], coeff[0])
            else:
                stage.y[output] = previous.y[output]
        return stage

    def step(self, rst, taps, tap_mu, tap_valid, tap_start):
        # each stage loads on its incoming valid bit, and in reset, through its clock gate
        incoming_valid = [tap_valid] + self.valid[1:STAGES]
        incoming_start = [tap_start] + self.start[1:STAGES]
        stage = list(self.stage)
        for number in range(1, STAGES + 1):
            if incoming_valid[number - 1] or rst:
                stage[number] = self.load(number, self.stage[number - 1], taps, tap_mu)

        # output port register, never gated
        last_valid = self.valid[STAGES]
        if rst:
            self.out_data = 0
        elif last_valid:
            self.out_data = self.interp_data()
        self.out_valid = 0 if rst else last_valid
        self.out_start = 0 if rst else last_valid & self.start[STAGES]

        self.stage = stage
        self.valid = [0] + [0 if rst else valid for valid in incoming_valid]
        self.start = [0] + incoming_start
        return self.outputs()
