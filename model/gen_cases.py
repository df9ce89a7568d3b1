import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vpc_model import (CTRL, GROUP_BEATS, LINE_EN, LINES, POWER_FLOOR, RESET_SET, TONE_BEATS, combine,
                       config_data, first_order, join_word, run_stream, tone_coefficients)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# MATRICES

def quantize(value):
    return max(-32768, min(32767, int(math.floor(value * 32768 + 0.5))))


def random_tone(rng, diagonal=(0.4, 0.95), off=0.06):
    tone = []
    for i in range(LINES):
        row = []
        for j in range(LINES):
            if i == j:
                magnitude = diagonal[0] + (diagonal[1] - diagonal[0]) * rng.random()
                phase = 2 * math.pi * rng.random()
                row.append((quantize(magnitude * math.cos(phase)), quantize(magnitude * math.sin(phase))))
            else:
                row.append((quantize(off * (2 * rng.random() - 1)), quantize(off * (2 * rng.random() - 1))))
        tone.append(row)
    return tone


def random_word(rng):
    return int(rng.random() * (1 << 32))


# A diagonal whose normalized magnitude has its top 17 bits set rounds to x = 0x10000, which clamps to 0xFFFF.
def rounds_to_one(hr, hi):
    d2 = hr * hr + hi * hi
    if d2 < 1 << 16:
        return False
    p = d2.bit_length() - 1
    return (d2 << (31 - p)) >> 15 == 0x1FFFF


def saturating_diagonal(p, choice):
    top = 1 << (p + 1)
    found = []
    for hr in range(math.isqrt(top - 1) + 1):
        low = top - (top >> 17) - hr * hr
        high = top - 1 - hr * hr
        hi = 0 if low <= 0 else math.isqrt(low - 1) + 1
        if hi * hi <= high and hi < 32768:
            found.append((hr, hi))
    hr, hi = found[choice % len(found)]
    assert rounds_to_one(hr, hi)
    return hr, hi


def first_row_under(tone, mask_floor, first_set):
    a = first_order(tone, *mask_floor)
    a[0] = first_order(tone, *first_set)[0]
    return combine(a)


def signed_variant(entry, number):
    hr, hi = entry
    if number & 1:
        hr, hi = hi, hr
    return (-hr if number & 2 else hr), (-hi if number & 4 else hi)


# CASE BUILDER

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.beats = []
        self.tones = []
        self.sets = []

    def config(self, address, value, good=True, first=0, group=0, spare=0):
        return (1, first, group, config_data(address, value, good, spare))

    def write_config(self, address, value, good=True, first=0, group=0, spare=0):
        self.beats.append(self.config(address, value, good, first, group, spare))

    def tone(self, **options):
        return random_tone(self.rng, **options)

    def group(self, number, tones=None, count=GROUP_BEATS, inserts=None, expect=None):
        if tones is None:
            tones = (self.tone(), self.tone())
        words = [join_word(*tone[n // LINES][n % LINES]) for tone in tones for n in range(TONE_BEATS)]
        for n in range(count):
            for beat in (inserts or {}).get(n, []):
                self.beats.append(beat)
            self.beats.append((0, 1 if n == 0 else 0, number, words[n]))
        if count == GROUP_BEATS:
            self.tones.append(tones)
            self.sets.append(expect)

    def drop(self, count):
        for _ in range(count):
            self.beats.append((0, 0, int(self.rng.random() * 2048), random_word(self.rng)))

    # The intended set of each released group is checked against the model, and a change of set
    # must alter row 15 of the odd tone before it, so that a set applied one row early is caught.
    # Where neither set enables line 15, row 15 is the identity row under both, and an early set is harmless.
    # Row 0 of the even tone is scaled on the group's first beat, with a set that the first beat
    # selects for itself. With first_sensitive, that row must show the reset values and the set of
    # the group before wherever they differ from the group's own.
    def check_sets(self, released, row_sensitive, first_sensitive):
        for index, (number, words) in enumerate(released):
            mask_floor = self.sets[index]
            if mask_floor is None:
                continue
            even, odd = self.tones[index]
            assert words == tone_coefficients(even, *mask_floor) + tone_coefficients(odd, *mask_floor), \
                f"{self.name}: group {number} does not use set {mask_floor}"
            if first_sensitive:
                others = {RESET_SET, self.sets[index - 1] if index > 0 else None} - {None, mask_floor}
                for other in sorted(others):
                    assert first_row_under(even, mask_floor, other) != words[:TONE_BEATS], \
                        f"{self.name}: group {number:03x} is blind to set {other[0]:04x} {other[1]:04x} on its first beat"
            if row_sensitive and index + 1 < len(released):
                following = self.sets[index + 1]
                if following is not None and following != mask_floor and (mask_floor[0] | following[0]) & 0x8000:
                    row = slice(TONE_BEATS - LINES, TONE_BEATS)
                    early = tone_coefficients(odd, *following)[row]
                    assert early != words[TONE_BEATS:][row], f"{self.name}: row 15 of group {number} is blind"

    def write(self, row_sensitive=False, first_sensitive=False, errors=0):
        released, found = run_stream(self.beats)
        assert found == errors, f"{self.name}: {found} erroneous group starts, {errors} intended"
        self.check_sets(released, row_sensitive, first_sensitive)

        expect = [f"{number:03x} {beat:03x} {word:08x}" for number, words in released for beat, word in enumerate(words)]
        stream = [f"{cfg:x} {first:x} {group:03x} {data:08x}" for cfg, first, group, data in self.beats]
        base = os.path.join(CASES, self.name)
        with open(base + ".stream", "w") as handle:
            handle.write("\n".join(stream) + "\n")
        with open(base + ".expect", "w") as handle:
            handle.write("\n".join(expect) + "\n")
        with open(base + ".meta", "w") as handle:
            handle.write(f"{len(stream)} {len(expect)} {found}\n")

        numbers = " ".join(f"{number:03x}" for number, _ in released)
        print(f"{self.name}: {len(stream)} stream, {len(expect)} expect, {found} cfg_err, groups {numbers}")


# CASES

def workload():
    case = Case("workload", 101)
    for number in range(6):
        case.group(number)
    case.write()


def stalls():
    case = Case("stalls", 102)
    case.group(0x7FF)
    case.write_config(POWER_FLOOR, 0x0200)
    case.write_config(CTRL, 0x0000, spare=0x1ABC)
    case.group(0x123)
    case.write_config(LINE_EN, 0xEFFF)
    case.group(0x400)
    case.write_config(LINE_EN, 0xFFFF)
    case.write_config(POWER_FLOOR, 0x0040)
    case.write_config(CTRL, 0x0006)
    case.group(0x001)
    case.write()


def config():
    case = Case("config", 103)

    # Row 0 of every even tone and row 15 of every odd tone get a diagonal of 0.1, which lies between the
    # floors 0x0040 and 0x0800.
    def tones():
        even = case.tone()
        odd = case.tone()
        even[0][0] = (quantize(-0.08), quantize(0.06))
        odd[15][15] = (quantize(0.06), quantize(-0.08))
        return even, odd

    case.group(0x010, tones(), expect=RESET_SET)
    case.write_config(LINE_EN, 0xFFF7)

    inserts = {
        37: [case.config(LINE_EN, 0xFFFF)],
        200: [case.config(CTRL, 0x0000, first=1, group=0x011)],
        300: [case.config(POWER_FLOOR, 0x0800)],
    }
    case.group(0x011, tones(), inserts=inserts, expect=(0xFFF7, 0x0040))
    case.group(0x012, tones(), expect=(0xFFFF, 0x0800))
    case.write_config(CTRL, 0x0001)
    case.write_config(LINE_EN, 0x7FFE)

    inserts = {400: [case.config(CTRL, 0x8000), case.config(POWER_FLOOR, 0x0040)]}
    case.group(0x013, tones(), inserts=inserts, expect=(0xFFFF, 0x0800))
    case.write_config(3, 0x0000, first=1, group=0x7FF)
    case.group(0x014, tones(), inserts={511: [case.config(LINE_EN, 0xFFFF)]}, expect=(0x7FFE, 0x0040))
    case.group(0x015, tones(), expect=(0xFFFF, 0x0040))

    # A wrong register gives its group the reset values from the first beat on, while the working set has
    # first a mask without line 0 and then the high floor. Every word stands right before an in_first beat.
    case.write_config(LINE_EN, 0xFFFE)
    case.write_config(POWER_FLOOR, 0x0800)
    case.group(0x016, tones(), expect=(0xFFFE, 0x0800))
    case.write_config(LINE_EN, 0x0001, good=False)
    case.group(0x017, tones(), expect=RESET_SET)
    case.write_config(LINE_EN, 0xEFFF)
    case.group(0x018, tones(), expect=(0xEFFF, 0x0800))
    case.write_config(POWER_FLOOR, 0x0040, good=False)
    case.group(0x019, tones(), expect=RESET_SET)
    case.write_config(POWER_FLOOR, 0x0040)
    case.group(0x01A, tones(), expect=(0xEFFF, 0x0040))
    case.write(row_sensitive=True, first_sensitive=True, errors=2)


def parity():
    case = Case("parity", 104)

    # Row 0 of every even tone and row 15 of every odd tone get a diagonal of 0.045, which lies between
    # the floors 0x0040 and 0x0100.
    def tones():
        even = case.tone()
        odd = case.tone()
        even[0][0] = (quantize(0.027), quantize(0.036))
        odd[15][15] = (quantize(-0.036), quantize(0.027))
        return even, odd

    # Row 0 of the even tone gets a diagonal of 0.02 instead, below every floor here, so that row 0 shows the
    # floor as well as the mask.
    def low_tones():
        even, odd = tones()
        even[0][0] = (quantize(0.012), quantize(-0.016))
        assert tone_coefficients(even, 0xFFFF, 0x0000) != tone_coefficients(even, *RESET_SET)
        return even, odd

    # HOLD at the first start after reset, which gives the reset values from the working set
    case.write_config(CTRL, 0x0001)
    case.group(0x0EF, low_tones(), expect=RESET_SET)
    case.write_config(CTRL, 0x0000)

    # error while the working set holds the reset values
    case.write_config(LINE_EN, 0x0FF0, good=False)
    case.group(0x0F0, low_tones(), expect=RESET_SET)
    case.write_config(LINE_EN, 0x00FF)
    case.group(0x100, tones(), expect=(0x00FF, 0x0040))
    case.write_config(CTRL, 0x0001)
    case.group(0x101, tones(), expect=(0x00FF, 0x0040))

    # hold with an error, then a repair under hold
    case.write_config(POWER_FLOOR, 0x0100, good=False)
    case.group(0x102, tones(), expect=RESET_SET)
    case.write_config(POWER_FLOOR, 0x0100)
    case.group(0x103, tones(), expect=(0x00FF, 0x0040))

    # no hold, error stays until rewritten
    case.write_config(CTRL, 0x0002)
    case.write_config(LINE_EN, 0xF0F0, good=False)
    case.group(0x104, tones(), expect=RESET_SET)
    case.group(0x105, tones(), expect=RESET_SET)
    case.write_config(LINE_EN, 0xF0F0)

    # CTRL is wrong while HOLD reads 0, and LINE_EN and POWER_FLOOR are right and differ from the working
    # set, so a set choice that left CTRL's parity out would take them.
    case.write_config(CTRL, 0x0000, good=False)
    case.group(0x10D, tones(), expect=RESET_SET)

    # Bit 0 of this word matches the parity bit, but the unstored bit 1 makes the word wrong.
    case.write_config(CTRL, 0x0003, good=False)
    case.group(0x106, tones(), expect=RESET_SET)
    case.write_config(CTRL, 0x0000)
    case.group(0x107, tones(), expect=(0xF0F0, 0x0100))

    # A register goes wrong inside an abandoned group, and erroneous starts follow, two of them abandoned.
    # The last two in_first beats follow each other.
    case.write_config(LINE_EN, 0xBFFD)
    case.group(0x108, tones(), count=300, inserts={100: [case.config(POWER_FLOOR, 0x0400, good=False)]})
    case.group(0x109, tones(), count=200)
    case.group(0x10A, tones(), count=1)
    case.group(0x10B, tones(), expect=RESET_SET)
    case.write_config(POWER_FLOOR, 0x0040)
    case.group(0x10C, tones(), expect=(0xBFFD, 0x0040))

    # The error groups below come out differently under the reset values and under the working set
    # (0x00FF, 0x0400) in most beats, since lines 8 to 15 and the floor of row 0 both change.
    def low_tones_apart(working):
        even, odd = low_tones()
        reset_words = tone_coefficients(even, *RESET_SET) + tone_coefficients(odd, *RESET_SET)
        working_words = tone_coefficients(even, *working) + tone_coefficients(odd, *working)
        apart = sum(1 for reset_word, working_word in zip(reset_words, working_words) if reset_word != working_word)
        assert apart >= 480, f"parity: only {apart} beats tell the reset values from {working}"
        return even, odd

    # error without hold after a correct set
    case.write_config(LINE_EN, 0x00FF)
    case.write_config(POWER_FLOOR, 0x0400)
    case.write_config(CTRL, 0x0000)
    case.group(0x001, low_tones(), expect=(0x00FF, 0x0400))
    case.write_config(POWER_FLOOR, 0x0400, good=False)
    case.group(0x002, low_tones_apart((0x00FF, 0x0400)), expect=RESET_SET)

    # error under hold, a repair under hold that still uses the held set, then a release of the hold
    case.write_config(LINE_EN, 0x00FF)
    case.write_config(POWER_FLOOR, 0x0400)
    case.write_config(CTRL, 0x0000)
    case.group(0x011, low_tones(), expect=(0x00FF, 0x0400))
    case.write_config(CTRL, 0x0001)
    case.write_config(POWER_FLOOR, 0x0800, good=False)
    case.group(0x012, low_tones_apart((0x00FF, 0x0400)), expect=RESET_SET)
    case.write_config(POWER_FLOOR, 0x0800)
    case.group(0x013, low_tones(), expect=(0x00FF, 0x0400))
    case.write_config(CTRL, 0x0000)
    case.group(0x014, low_tones(), expect=(0x00FF, 0x0800))

    # A wrong LINE_EN that differs from the working set, without hold, must not enter the working set, which
    # only a held start can show. The error group keeps the reset values through a repair inside it. A second
    # word follows the repair, because a set that wrongly followed the registers would see them correct only
    # on a later edge.
    repair = {300: [case.config(LINE_EN, 0x0FF0), case.config(POWER_FLOOR, 0x0800)]}
    case.write_config(LINE_EN, 0x0FF0, good=False)
    case.group(0x015, low_tones(), inserts=repair, expect=RESET_SET)
    case.write_config(CTRL, 0x0001)
    case.group(0x016, low_tones(), expect=(0x00FF, 0x0800))
    case.write(row_sensitive=True, first_sensitive=True, errors=12)


def mask():
    case = Case("mask", 105)
    for number, line_enable in enumerate((0x7FFE, 0x0100, 0x8001, 0x5AC3)):
        case.write_config(LINE_EN, line_enable)
        case.group(0x200 + number, expect=(line_enable, 0x0040))
    case.write()


def zerodiag():
    case = Case("zerodiag", 106)
    case.write_config(POWER_FLOOR, 0x0000)

    # zero and sub-floor diagonals, floor taken as one LSB
    even = case.tone()
    odd = case.tone()
    for row in (0, 5, 15):
        even[row][row] = (0, 0)
    even[3][3] = (1, 0)
    even[9][9] = (0, -3)
    even[12][12] = (-100, 50)
    odd[5] = [(0, 0)] * LINES
    odd[7][7] = (0, 0)
    odd[8][8] = (-127, 0)
    odd[10][10] = (128, 0)
    odd[11][11] = (90, -90)
    case.group(0x300, (even, odd), expect=(0xFFFF, 0x0000))

    even = case.tone(diagonal=(0.0, 0.004), off=0.004)
    odd = case.tone()
    odd[0][0] = (0, 0)
    odd[15][15] = (-1, -1)
    odd[3][3] = signed_variant(saturating_diagonal(19, 0), 5)
    odd[9][9] = signed_variant(saturating_diagonal(19, 1), 2)
    case.group(0x301, (even, odd), expect=(0xFFFF, 0x0000))

    # sub-floor diagonals with a written floor
    case.write_config(POWER_FLOOR, 0x0100)
    even = case.tone(diagonal=(0.0, 0.06))
    odd = case.tone()
    odd[2][2] = (0, 0)
    odd[4][4] = (1000, 1000)
    odd[6][6] = (2048, 0)
    odd[13][13] = (2047, -1)
    case.group(0x302, (even, odd), expect=(0xFFFF, 0x0100))
    case.write()


def saturate():
    case = Case("saturate", 107)
    extremes = (-32768, -32767, 32767, 0)

    # large crosstalk over small diagonals
    case.group(0x3F0, (case.tone(diagonal=(0.02, 0.05), off=0.9), case.tone(diagonal=(0.0, 0.01), off=1.0)))

    # extreme values, diagonals at full scale and at the floor
    even = [[(-32768, -32768)] * LINES for _ in range(LINES)]
    diagonals = [(-32768, -32768), (-32768, 0), (0, -32768), (32767, 32767), (1, 0), (0, 0), (-32768, 32767), (32767, -32768)]
    for i in range(LINES):
        even[i][i] = diagonals[i % len(diagonals)]
    odd = []
    for i in range(LINES):
        row = []
        for _ in range(LINES):
            row.append((extremes[int(case.rng.random() * 4)], extremes[int(case.rng.random() * 4)]))
        row[i] = (int(400 * case.rng.random()) - 200, int(400 * case.rng.random()) - 200)
        odd.append(row)
    case.group(0x3F1, (even, odd))

    # full-scale entries, no dominance
    case.group(0x3F2, (case.tone(diagonal=(0.0, 1.0), off=1.0), case.tone(diagonal=(0.0, 1.0), off=1.0)))

    # diagonals that round up to x = 1.0 over every shift the default floor allows
    rounded_even = case.tone()
    rounded_odd = case.tone()
    for i in range(LINES):
        rounded_even[i][i] = signed_variant(saturating_diagonal(20 + i % 10, 3 * i), i)
    for i in range(0, LINES, 3):
        rounded_odd[i][i] = signed_variant(saturating_diagonal(29 - i // 3, 7 * i + 1), i + 3)
    case.group(0x3F4, (rounded_even, rounded_odd))

    # largest floor
    case.write_config(POWER_FLOOR, 0xFFFF)
    case.group(0x3F3, (even, case.tone(diagonal=(0.0, 1.0), off=1.0)), expect=(0xFFFF, 0xFFFF))
    case.write()


def reset():
    case = Case("reset", 108)
    for number in range(18):
        case.group(0x500 + 3 * number)
    case.write()


def midfirst():
    case = Case("midfirst", 109)
    case.drop(7)

    # aborts in the even tone, at the odd tone start and in the odd tone
    case.group(0x005, count=100)
    case.group(0x006, count=256, inserts={40: [case.config(CTRL, 0x0000, first=1, group=0x006)]})
    case.group(0x007, count=384)
    case.group(0x005, expect=RESET_SET)
    case.drop(20)

    # The working set is taken at the start of an abandoned group too, and the hold keeps it.
    case.write_config(LINE_EN, 0xFFFE)
    case.group(0x006, count=511, inserts={300: [case.config(CTRL, 0x0001)]})
    case.write_config(LINE_EN, 0xFFFF)
    case.group(0x006, expect=(0xFFFE, 0x0040))
    case.drop(300)
    case.write_config(CTRL, 0x0000)
    case.group(0x007, expect=(0xFFFF, 0x0040))
    case.write()


os.makedirs(CASES, exist_ok=True)
for build in (workload, stalls, config, parity, mask, zerodiag, saturate, reset, midfirst):
    build()
