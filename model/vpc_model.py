LINES = 16
TONE_BEATS = LINES * LINES
GROUP_BEATS = 2 * TONE_BEATS

LINE_EN = 0
POWER_FLOOR = 1
CTRL = 2
RESET_REGISTERS = (0xFFFF, 0x0040, 0x0000)
RESET_SET = (RESET_REGISTERS[LINE_EN], RESET_REGISTERS[POWER_FLOOR])


# NARROWING

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat_signed(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def sat_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def split_word(word):
    return to_signed16(word >> 16), to_signed16(word)


def join_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def parity_of(value):
    return bin(value).count("1") & 1


# RECIPROCAL

def seed(index):
    # floor(2^16 * 512 / (256.5 + index) + 0.5), kept in integers
    divisor = 513 + 2 * index
    return ((1 << 27) + divisor) // (2 * divisor)


SEED = [seed(index) for index in range(256)]


def newton(x):
    y = SEED[(x >> 7) & 0xFF]
    for _ in range(2):
        t = (1 << 33) - x * y
        t16 = sat_unsigned(rnd(t, 16), 17)
        y = sat_unsigned(rnd(y * t16, 16), 17)
    return y


def reciprocal(hr, hi, floor):
    d2 = hr * hr + hi * hi
    f = 1 if floor == 0 else floor
    dc = max(d2, f << 14)

    p = dc.bit_length() - 1
    m = dc << (31 - p)
    x = sat_unsigned(rnd(m, 16), 16)
    y = newton(x)

    cr = sat_signed(rnd(hr * y, 15), 18)
    ci = sat_signed(rnd(-hi * y, 15), 18)
    return cr, ci, p


# NORMALIZER

def normalize(hr, hi, cr, ci, p):
    tr = hr * cr - hi * ci
    ti = hr * ci + hi * cr
    s = p - 12
    return sat_signed(rnd(-tr, s), 16), sat_signed(rnd(-ti, s), 16)


def first_order(h, mask, floor):
    a = [[(0, 0)] * LINES for _ in range(LINES)]
    for i in range(LINES):
        cr, ci, p = reciprocal(*h[i][i], floor)
        for j in range(LINES):
            if j == i:
                continue
            if not (mask >> i) & 1 or not (mask >> j) & 1:
                continue
            a[i][j] = normalize(*h[i][j], cr, ci, p)
    return a


# PRODUCT AND COMBINER

def combine(a):
    words = []
    for i in range(LINES):
        for j in range(LINES):
            acc_re = 0
            acc_im = 0
            for k in range(LINES):
                ar1, ai1 = a[i][k]
                ar2, ai2 = a[k][j]
                acc_re += ar1 * ar2 - ai1 * ai2
                acc_im += ar1 * ai2 + ai1 * ar2

            sre = acc_re + (a[i][j][0] << 14) + ((1 << 28) if i == j else 0)
            sim = acc_im + (a[i][j][1] << 14)
            words.append(join_word(sat_signed(rnd(sre, 14), 16), sat_signed(rnd(sim, 14), 16)))
    return words


def tone_coefficients(h, mask, floor):
    return combine(first_order(h, mask, floor))


def tone_from_words(words):
    return [[split_word(words[i * LINES + j]) for j in range(LINES)] for i in range(LINES)]


# CONFIGURATION

def config_data(address, value, good=True, spare=0):
    parity = parity_of(value) ^ (0 if good else 1)
    return (address << 30) | ((spare & 0x1FFF) << 17) | (parity << 16) | (value & 0xFFFF)


def stored_register(address, data):
    value = data & 0xFFFF
    parity = (data >> 16) & 1
    if address == CTRL:
        parity ^= parity_of(value >> 1)
        value &= 1
    return value, parity


# STREAM

def run_stream(beats):
    registers = [(value, parity_of(value)) for value in RESET_REGISTERS]
    working = RESET_SET
    released = []
    errors = 0
    current = None

    for cfg, first, group, data in beats:
        # configuration word
        if cfg:
            address = (data >> 30) & 3
            if address != 3:
                registers[address] = stored_register(address, data)
            continue

        # group start
        if first:
            good = all(parity_of(value) == parity for value, parity in registers)

            # A wrong register gives this group the reset values and leaves the working set as it was.
            if good and not registers[CTRL][0]:
                working = (registers[LINE_EN][0], registers[POWER_FLOOR][0])
            if good:
                group_set = working
            else:
                group_set = RESET_SET
                errors += 1
            current = (group & 0x7FF, group_set, [])
        elif current is None:
            continue

        # matrix beat
        current[2].append(data)
        if len(current[2]) == GROUP_BEATS:
            number, (mask, floor), words = current
            output = []
            for tone in range(2):
                h = tone_from_words(words[tone * TONE_BEATS:(tone + 1) * TONE_BEATS])
                output += tone_coefficients(h, mask, floor)
            released.append((number, output))
            current = None

    return released, errors
