"""Reference model of the lanes, the projection and the accumulation, bit-exact to the specification."""

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

LANES = 6
PASSES = 6
RUNNING_SLOTS = PASSES * LANES
SAMPLES_PER_WORD = 16
WORDS_PER_BLOCK = 1023
SAMPLES_PER_BLOCK = 16368
CHIPS = 1023

REGION_REGS = 0x0
REGION_SB = 0x1
REGION_CTX = 0x2
REGION_ACC = 0x3
REGION_HIST = 0x4
REGION_PRED = 0x5

REG_ID = 0x00
REG_CONTROL = 0x01
REG_RESET = 0x02
REG_CHAN_ENABLE = 0x03
REG_CHAN_AIDING = 0x04
REG_VEL_XY = 0x06
REG_VEL_Z_DRIFT = 0x07
REG_COMMIT = 0x08
REG_RATE_BASE = 0x09
REG_RATE_SCALE = 0x0A
REG_PPS_TIME = 0x0B
REG_STATUS = 0x10
REG_IRQ_STATUS = 0x11
REG_IRQ_ENABLE = 0x12
REG_TIMING_MAX = 0x13
REG_TIME_NOW = 0x14
REG_INS_STAMP = 0x15
REG_ACC_VALID = 0x20
REG_ACC_STATUS = 0x21
REG_ACC_OVERFLOW = 0x22
REG_ACC_CONFIG = 0x23

CHIP_ID = (0x57414253 << 32) | (0x0001 << 16) | LANES

# carrier table, index cp[31:29]
COS_TABLE = (2, 1, -1, -2, -2, -1, 1, 2)
SIN_TABLE = (1, 2, 2, 1, -1, -2, -2, -1)

# 2-bit sign and magnitude code to value
SAMPLE_VALUE = (1, 3, -1, -3)


def region_address(region, word):
    return (region << 20) | word


def ctx_address(word, slot):
    return region_address(REGION_CTX, (word << 6) | slot)


def acc_address(bank, slot, tap):
    return region_address(REGION_ACC, (bank << 8) | (slot << 2) | tap)


def hist_address(slot_index, slot):
    return region_address(REGION_HIST, (slot_index << 6) | slot)


def pred_address(epoch):
    return region_address(REGION_PRED, epoch)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Code generator

def step_g1(g1):
    feedback = ((g1 >> 2) ^ (g1 >> 9)) & 1
    return ((g1 << 1) & 0x3FF) | feedback


def step_g2(g2):
    feedback = ((g2 >> 1) ^ (g2 >> 2) ^ (g2 >> 5) ^ (g2 >> 7) ^ (g2 >> 8) ^ (g2 >> 9)) & 1
    return ((g2 << 1) & 0x3FF) | feedback


def tap_bit(g2, tap):
    if 1 <= tap <= 10:
        return (g2 >> (tap - 1)) & 1
    return 0


def code_bit(g1, g2, tap_a, tap_b):
    return ((g1 >> 9) & 1) ^ tap_bit(g2, tap_a) ^ tap_bit(g2, tap_b)


# G2 phase selector taps of the GPS C/A codes, PRN 1 to 32
PRN_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9),
    16: (9, 10), 17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9),
    23: (1, 3), 24: (4, 6), 25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6),
    30: (2, 7), 31: (3, 8), 32: (4, 9),
}


def generator_state(chip):
    """G1 and G2 at a chip count, from all ones at chip 0."""
    g1 = 0x3FF
    g2 = 0x3FF
    for _ in range(chip % CHIPS):
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    return g1, g2


def prn_chips(prn, count=CHIPS):
    tap_a, tap_b = PRN_TAPS[prn]
    g1 = 0x3FF
    g2 = 0x3FF
    chips = []
    for _ in range(count):
        chips.append(code_bit(g1, g2, tap_a, tap_b))
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    return chips


class CodeWord:
    """Context word 2 fields."""

    def __init__(self, g1=0x3FF, g2=0x3FF, chip=0, ms=0, epoch=0, tap_a=0, tap_b=0,
                 half=0, prompt=0, late=0, reserved=0):
        self.g1 = g1
        self.g2 = g2
        self.chip = chip
        self.ms = ms
        self.epoch = epoch
        self.tap_a = tap_a
        self.tap_b = tap_b
        self.half = half
        self.prompt = prompt
        self.late = late
        self.reserved = reserved

    @classmethod
    def unpack(cls, word):
        return cls(
            g1=word & 0x3FF,
            g2=(word >> 10) & 0x3FF,
            chip=(word >> 20) & 0x3FF,
            ms=(word >> 30) & 0x1F,
            epoch=(word >> 35) & 0x3FF,
            tap_a=(word >> 45) & 0xF,
            tap_b=(word >> 49) & 0xF,
            half=(word >> 53) & 1,
            prompt=(word >> 54) & 1,
            late=(word >> 55) & 1,
            reserved=(word >> 56) & 0xFF,
        )

    def pack(self):
        return (
            (self.g1 & 0x3FF)
            | (self.g2 & 0x3FF) << 10
            | (self.chip & 0x3FF) << 20
            | (self.ms & 0x1F) << 30
            | (self.epoch & 0x3FF) << 35
            | (self.tap_a & 0xF) << 45
            | (self.tap_b & 0xF) << 49
            | (self.half & 1) << 53
            | (self.prompt & 1) << 54
            | (self.late & 1) << 55
            | (self.reserved & 0xFF) << 56
        )


def code_word_at(prn, half_chips, ms=0, epoch=0, reserved=0):
    """Word 2 for a channel whose early replica is half_chips half-chips into the code.

    The prompt and late bits are the code bits half a chip and one chip earlier, as a lane
    that had been running would hold them.
    """
    tap_a, tap_b = PRN_TAPS[prn]
    chips = prn_chips(prn)
    chip = (half_chips // 2) % CHIPS
    half = half_chips & 1
    g1, g2 = generator_state(chip)

    def bit_at(position):
        return chips[(position // 2) % CHIPS]

    prompt = bit_at(half_chips - 1)
    late = bit_at(half_chips - 2)
    return CodeWord(g1, g2, chip, ms, epoch, tap_a, tap_b, half, prompt, late, reserved).pack()


# Lane

class Dump:
    """One channel's dump of one pass."""

    def __init__(self, slot, part_a, part_b, epochs, epoch_a, epoch_b, ms_start):
        self.slot = slot
        self.part_a = part_a
        self.part_b = part_b
        self.epochs = epochs
        self.epoch_a = epoch_a
        self.epoch_b = epoch_b
        self.ms_start = ms_start

    def __repr__(self):
        return (f"Dump(slot={self.slot}, A={self.part_a}, B={self.part_b}, epochs={self.epochs}, "
                f"epoch_a={self.epoch_a}, epoch_b={self.epoch_b}, ms_start={self.ms_start})")


# wiped values for each {sample, carrier index}
_WIPE = []
for _sample in range(16):
    _i = SAMPLE_VALUE[(_sample >> 2) & 3]
    _q = SAMPLE_VALUE[_sample & 3]
    for _k in range(8):
        _WIPE.append((_i * COS_TABLE[_k] + _q * SIN_TABLE[_k], _q * COS_TABLE[_k] - _i * SIN_TABLE[_k]))


def run_pass(slot, word0, word1, word2, samples):
    """One lane pass over a block. Returns (word1, word2, dump) after the last sample."""
    carrier_rate = word0 & MASK32
    code_rate = (word0 >> 32) & MASK32
    cp = word1 & MASK32
    kp = (word1 >> 32) & MASK32
    code = CodeWord.unpack(word2)
    g1 = code.g1
    g2 = code.g2
    chip = code.chip
    ms = code.ms
    epoch = code.epoch
    tap_a = code.tap_a
    tap_b = code.tap_b
    half = code.half
    prompt = code.prompt
    late = code.late

    ms_start = ms
    epoch_a = epoch
    epoch_b = epoch
    epochs = 0
    part_a = (0, 0, 0, 0, 0, 0)

    early = code_bit(g1, g2, tap_a, tap_b)
    ei = eq = pi = pq = li = lq = 0
    wipe = _WIPE
    for sample in samples:
        wi, wq = wipe[(sample << 3) | (cp >> 29)]
        if early:
            ei -= wi
            eq -= wq
        else:
            ei += wi
            eq += wq
        if prompt:
            pi -= wi
            pq -= wq
        else:
            pi += wi
            pq += wq
        if late:
            li -= wi
            lq -= wq
        else:
            li += wi
            lq += wq

        cp = (cp + carrier_rate) & MASK32
        kp += code_rate
        if kp > MASK32:
            kp &= MASK32
            late = prompt
            prompt = early
            if half:
                half = 0
                g1 = step_g1(g1)
                g2 = step_g2(g2)
                if chip >= CHIPS - 1:
                    chip = 0
                    epochs += 1
                    ms += 1
                    if ms > 19:
                        ms = 0
                        epoch = (epoch + 1) & 0x3FF
                    if epochs == 1:
                        epoch_b = epoch
                        part_a = (ei, eq, pi, pq, li, lq)
                        ei = eq = pi = pq = li = lq = 0
                else:
                    chip += 1
                early = code_bit(g1, g2, tap_a, tap_b)
            else:
                half = 1

    part_b = (ei, eq, pi, pq, li, lq)
    epochs = min(epochs, 2)
    code.g1 = g1
    code.g2 = g2
    code.chip = chip
    code.ms = ms
    code.epoch = epoch
    code.half = half
    code.prompt = prompt
    code.late = late
    new_word1 = (kp << 32) | cp
    dump = Dump(slot, part_a, part_b, epochs, epoch_a, epoch_b, ms_start)
    return new_word1, code.pack(), dump


# Projection

def projection(velocity, drift, geometry, carrier_base, code_base, carrier_scale, code_scale):
    """Word 0 of one aided slot. velocity (vx, vy, vz) and the scales are signed integers."""
    los_x = signed(geometry, 16)
    los_y = signed(geometry >> 16, 16)
    los_z = signed(geometry >> 32, 16)
    range_rate = signed(geometry >> 48, 16)
    vx, vy, vz = velocity
    dot = (vx * los_x + vy * los_y + vz * los_z) >> 15
    s = dot + (range_rate << 4) + drift
    carrier = (carrier_base + ((s * carrier_scale) >> 16)) & MASK32
    code = (code_base + ((s * code_scale) >> 16)) & MASK32
    return (code << 32) | carrier


# Accumulation

def saturate8(value):
    return max(-128, min(127, value))


def strip_sums(dump, prediction_a, prediction_b):
    """The three taps' (sum_i, sum_q) of one dump with the predicted bits applied."""
    sign_a = -1 if prediction_a else 1
    sign_b = -1 if prediction_b else 1
    sums = []
    for tap in range(3):
        sum_i = sign_a * dump.part_a[2 * tap] + sign_b * dump.part_b[2 * tap]
        sum_q = sign_a * dump.part_a[2 * tap + 1] + sign_b * dump.part_b[2 * tap + 1]
        sums.append((sum_i, sum_q))
    return sums


def history_update(old_word, dump, hist_shift):
    lane = dump.ms_start % 4
    prompt_i = dump.part_a[2] + dump.part_b[2]
    prompt_q = dump.part_a[3] + dump.part_b[3]
    value_i = saturate8(prompt_i >> hist_shift) & 0xFF
    value_q = saturate8(prompt_q >> hist_shift) & 0xFF
    field = (value_q << 8) | value_i
    shift = 16 * lane
    return (old_word & ~(0xFFFF << shift) & MASK64) | (field << shift)


class Chip:
    """Memories and host-visible state that the correlation results depend on."""

    def __init__(self):
        self.ctx = [0] * 256
        self.acc = [0] * 512
        self.hist = [0] * 512
        self.pred = [0] * 1024
        self.reset_registers()

    def reset_registers(self):
        self.run = 0
        self.chan_enable = 0
        self.chan_aiding = 0
        self.vel_xy = 0
        self.vel_z_drift = 0
        self.rate_base = 0
        self.rate_scale = 0
        self.pps_time = 0
        self.interval = 0
        self.hist_shift = 0
        self.live_bank = 0
        self.working_valid = 0
        self.acc_valid = 0
        self.intervals_done = 0
        self.interval_blocks = 0
        self.store_mask = set()
        self.irq_status = 0
        self.irq_enable = 0

    def core_reset(self):
        self.reset_registers()

    # host accesses through the memory windows and registers

    def host_write(self, address, data):
        region = (address >> 20) & 0xF
        word = address & 0xFFFFF
        data &= MASK64
        if region == REGION_CTX:
            index = word & 0xFF
            self.ctx[index] = data
            if (index >> 6) in (1, 2):
                self.store_mask.add(index)
        elif region == REGION_ACC:
            self.acc[word & 0x1FF] = data
        elif region == REGION_HIST:
            self.hist[word & 0x1FF] = data
        elif region == REGION_PRED:
            self.pred[word & 0x3FF] = data
        elif region == REGION_REGS:
            self.write_register(word & 0xFF, data)

    def write_register(self, register, data):
        if register == REG_CONTROL:
            self.run = data & 1
        elif register == REG_CHAN_ENABLE:
            self.chan_enable = data
        elif register == REG_CHAN_AIDING:
            self.chan_aiding = data
        elif register == REG_VEL_XY:
            self.vel_xy = data
        elif register == REG_VEL_Z_DRIFT:
            self.vel_z_drift = data
        elif register == REG_COMMIT:
            self.reload()
        elif register == REG_RATE_BASE:
            self.rate_base = data
        elif register == REG_RATE_SCALE:
            self.rate_scale = data
        elif register == REG_PPS_TIME:
            self.pps_time = data
        elif register == REG_ACC_CONFIG:
            self.interval = data & 0xFFFF
            self.hist_shift = (data >> 16) & 0xF
        elif register == REG_IRQ_STATUS:
            self.irq_status &= ~data
        elif register == REG_IRQ_ENABLE:
            self.irq_enable = data & 0xF

    def host_read(self, address):
        region = (address >> 20) & 0xF
        word = address & 0xFFFFF
        if region == REGION_CTX:
            return self.ctx[word & 0xFF]
        if region == REGION_ACC:
            return self.acc[word & 0x1FF]
        if region == REGION_HIST:
            return self.hist[word & 0x1FF]
        if region == REGION_PRED:
            return self.pred[word & 0x3FF]
        if region == REGION_REGS:
            return self.read_register(word & 0xFF)
        if region == REGION_SB:
            raise ValueError(f"model has no value for address {address:06x}")
        return 0

    def read_register(self, register):
        values = {
            REG_ID: CHIP_ID,
            REG_CONTROL: self.run,
            REG_RESET: 0,
            REG_CHAN_ENABLE: self.chan_enable,
            REG_CHAN_AIDING: self.chan_aiding,
            REG_VEL_XY: self.vel_xy & 0x00FFFFFF00FFFFFF,
            REG_VEL_Z_DRIFT: self.vel_z_drift & 0xFFFFFFFF00FFFFFF,
            REG_RATE_BASE: self.rate_base,
            REG_RATE_SCALE: self.rate_scale & 0x00FFFFFF00FFFFFF,
            REG_PPS_TIME: self.pps_time & ((1 << 49) - 1),
            REG_IRQ_STATUS: self.irq_status,
            REG_IRQ_ENABLE: self.irq_enable,
            REG_ACC_VALID: self.acc_valid,
            REG_ACC_STATUS: self.live_bank | (self.intervals_done & MASK32) << 16,
            REG_ACC_OVERFLOW: 0,
            REG_ACC_CONFIG: self.interval | self.hist_shift << 16,
        }
        if register in (REG_STATUS, REG_TIMING_MAX, REG_TIME_NOW, REG_INS_STAMP):
            raise ValueError(f"model has no value for register {register:02x}")
        return values.get(register, 0)

    # projection

    def reload(self):
        vx = signed(self.vel_xy, 24)
        vy = signed(self.vel_xy >> 32, 24)
        vz = signed(self.vel_z_drift, 24)
        drift = signed(self.vel_z_drift >> 32, 32)
        carrier_base = self.rate_base & MASK32
        code_base = (self.rate_base >> 32) & MASK32
        carrier_scale = signed(self.rate_scale, 24)
        code_scale = signed(self.rate_scale >> 32, 24)
        for slot in range(64):
            if (self.chan_aiding >> slot) & 1:
                self.ctx[slot] = projection((vx, vy, vz), drift, self.ctx[(3 << 6) | slot],
                                            carrier_base, code_base, carrier_scale, code_scale)

    # lanes

    def load(self, slot):
        """A lane's load of words 0, 1 and 2, which clears their store mask bits."""
        words = [self.ctx[(word << 6) | slot] for word in range(3)]
        for word in (1, 2):
            self.store_mask.discard((word << 6) | slot)
        return words

    def store(self, slot, word1, word2):
        for word, value in ((1, word1), (2, word2)):
            index = (word << 6) | slot
            if index in self.store_mask:
                continue
            self.ctx[index] = value

    # accumulation

    def accumulate(self, dump):
        slot = dump.slot
        prediction_a = (self.pred[dump.epoch_a] >> slot) & 1
        prediction_b = (self.pred[dump.epoch_b] >> slot) & 1
        sums = strip_sums(dump, prediction_a, prediction_b)
        first = not (self.working_valid >> slot) & 1
        for tap, (sum_i, sum_q) in enumerate(sums):
            index = (self.live_bank << 8) | (slot << 2) | tap
            if first:
                low = sum_i & MASK32
                high = sum_q & MASK32
            else:
                old = self.acc[index]
                low = ((old & MASK32) + sum_i) & MASK32
                high = ((old >> 32) + sum_q) & MASK32
            self.acc[index] = (high << 32) | low
        self.working_valid |= 1 << slot
        hist_index = ((dump.ms_start // 4) << 6) | slot
        self.hist[hist_index] = history_update(self.hist[hist_index], dump, self.hist_shift)

    def block_accumulated(self):
        """A block's dumps are all in; counts towards the interval while RUN is 1."""
        if not self.run:
            return False
        self.interval_blocks += 1
        if self.interval_blocks >= max(self.interval, 1):
            self.interval_blocks = 0
            self.acc_valid = self.working_valid
            self.working_valid = 0
            self.live_bank ^= 1
            self.intervals_done += 1
            self.irq_status |= 1
            return True
        return False


def pass_slots(pass_index, lanes=LANES):
    return [pass_index * lanes + lane for lane in range(lanes)]


def pack_samples(samples):
    words = []
    for start in range(0, len(samples), SAMPLES_PER_WORD):
        word = 0
        for k, sample in enumerate(samples[start:start + SAMPLES_PER_WORD]):
            word |= (sample & 0xF) << (4 * k)
        words.append(word)
    return words
